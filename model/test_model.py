# -----------------------------------------------------------------------------
# test_model.py  Self-tests of the reference model
# -----------------------------------------------------------------------------

import random
import unittest

import numpy

import aes
import channel
import gen_cases
import sts_model


FIPS_KEY        = "000102030405060708090a0b0c0d0e0f"
FIPS_PLAINTEXT  = "00112233445566778899aabbccddeeff"
FIPS_CIPHERTEXT = "69c4e0d86a7b0430d8cdb78070b4c55a"

# AES-128 of a zero block under the zero key
ZERO_CIPHERTEXT = "66e94bd4ef8a2c3b884cfa59ca342b2e"


def hand_cir(energies):
    """CIR with Q = 0, so that every tap magnitude equals its I value."""
    return numpy.array(energies, dtype=numpy.int64), numpy.zeros(len(energies), dtype=numpy.int64)


class AesTest(unittest.TestCase):

    def test_fips197_c1(self):
        result = aes.encrypt(bytes.fromhex(FIPS_KEY), bytes.fromhex(FIPS_PLAINTEXT))
        self.assertEqual(result.hex(), FIPS_CIPHERTEXT)

    def test_sbox_corners(self):
        self.assertEqual(aes.SBOX[0x00], 0x63)
        self.assertEqual(aes.SBOX[0x53], 0xED)


class BankTest(unittest.TestCase):

    def test_block_zero_of_fips_vector(self):
        blocks = sts_model.drbg_blocks(int(FIPS_KEY, 16), int(FIPS_PLAINTEXT, 16))
        self.assertEqual(blocks[0], int(FIPS_CIPHERTEXT, 16))

        banks = sts_model.bank_contents(blocks)
        self.assertEqual(banks[0][3], 0x69C4E0D8)
        self.assertEqual(banks[0][2], 0x6A7B0430)
        self.assertEqual(banks[0][1], 0xD8CDB780)
        self.assertEqual(banks[0][0], 0x70B4C55A)

        # 0x5A: pulse 0 is -1, pulse 1 is +1
        polarity = sts_model.polarities(banks[0])
        self.assertEqual(list(polarity[:8]), [-1, 1, -1, 1, 1, -1, 1, -1])

    def test_block_placement(self):
        blocks = [0] * sts_model.BLOCKS
        blocks[64 * 5 + 7] = 0x11111111_22222222_33333333_44444444
        banks = sts_model.bank_contents(blocks)
        self.assertEqual(banks[5][28:32], [0x44444444, 0x33333333, 0x22222222, 0x11111111])
        self.assertEqual(sum(sum(bank) for n, bank in enumerate(banks) if n != 5), 0)
        self.assertEqual(sum(banks[5][:28]) + sum(banks[5][32:]), 0)

    def test_counter_wraps(self):
        key = int(FIPS_KEY, 16)
        blocks = sts_model.drbg_blocks(key, sts_model.MASK128)
        expected = aes.encrypt(bytes.fromhex(FIPS_KEY), bytes(16))
        self.assertEqual(blocks[1], int.from_bytes(expected, "big"))

    def test_tx_transfers(self):
        banks = [[0] * sts_model.BANK_WORDS for _ in range(8)]
        banks[4][0] = 0xABCD1234
        banks[5][255] = 0x00018000
        transfers = sts_model.tx_transfers(banks, 2)
        self.assertEqual(len(transfers), 1024)
        self.assertEqual(transfers[:2], [0x1234, 0xABCD])
        self.assertEqual(transfers[-2:], [0x8000, 0x0001])


class CorrelationTest(unittest.TestCase):

    def test_direct_sum(self):
        rng = random.Random(7)
        taps = 48
        start = 13
        length = start + sts_model.SLOT * sts_model.PULSES + taps
        samples_i = numpy.array([rng.randint(-32, 31) for _ in range(length)])
        samples_q = numpy.array([rng.randint(-32, 31) for _ in range(length)])
        polarity = numpy.array([rng.choice((-1, 1)) for _ in range(sts_model.PULSES)])

        cir_i, cir_q, _, _ = sts_model.correlate(samples_i, samples_q, start, polarity, taps)

        list_i = samples_i.tolist()
        list_q = samples_q.tolist()
        signs = polarity.tolist()
        for l in range(taps):
            sum_i = 0
            sum_q = 0
            for p in range(sts_model.PULSES):
                n = start + 16 * p + l
                sum_i += signs[p] * list_i[n]
                sum_q += signs[p] * list_q[n]
            self.assertEqual(cir_i[l], sum_i)
            self.assertEqual(cir_q[l], sum_q)

    def test_fold_words(self):
        self.assertEqual(sts_model.fold_word(63, True), 63)
        self.assertEqual(sts_model.fold_word(64, False), 0)
        self.assertEqual(sts_model.fold_word(71, True), 15)

    def test_partials_cover_segment(self):
        rng = random.Random(3)
        terms = numpy.array([[rng.randint(-32, 32) for _ in range(72)] for _ in range(sts_model.PULSES)])
        for tap, quadrature in ((0, False), (37, True), (70, False), (70, True)):
            partials = sts_model.fold_partials(terms, tap, quadrature)
            self.assertEqual(sum(partials), int(terms[:, tap].sum()))
            self.assertLessEqual(len(partials), sts_model.PULSES // 64 + 1)


class FirstPathTest(unittest.TestCase):

    def test_verdict_fields(self):
        energies = [0] * 48
        energies[2] = 300
        energies[5] = 30000
        energies[6] = 100000
        energies[9] = 70000
        for l in range(32, 48):
            energies[l] = 100
        cir_i, cir_q = hand_cir(energies)

        result = sts_model.first_path(cir_i, cir_q, sts_model.RESET_THRESHOLDS)
        self.assertEqual(result["peak"], 100000)
        self.assertEqual(result["peak_index"], 6)
        self.assertEqual(result["noise_floor"], 100)
        self.assertEqual(result["threshold"], 25000)
        self.assertEqual(result["first_path"], 5)
        self.assertEqual(result["sidelobe"], 300)
        self.assertFalse(result["early"])

        # One count above four times the noise floor
        energies[2] = 401
        result = sts_model.first_path(*hand_cir(energies), sts_model.RESET_THRESHOLDS)
        self.assertTrue(result["early"])

    def test_noise_threshold_and_no_path(self):
        energies = [1000] * 64
        energies[20] = 5000
        result = sts_model.first_path(*hand_cir(energies), sts_model.RESET_THRESHOLDS)
        self.assertEqual(result["threshold"], 6000)
        self.assertEqual(result["first_path"], 20)
        self.assertEqual(result["sidelobe"], 1000)

    def test_magnitude(self):
        self.assertEqual(sts_model.magnitude(-7, 4), 9)
        self.assertEqual(sts_model.magnitude(3, -3), 4)
        self.assertEqual(sts_model.magnitude(-(1 << 19), -(1 << 19)), (1 << 19) + (1 << 18))

    def test_verdict_packet(self):
        segments = []
        for path in (7, 13):
            energies = [0] * 48
            energies[path] = 50000
            energies[0] = 900
            for l in range(32, 48):
                energies[l] = 200
            segments.append(sts_model.first_path(*hand_cir(energies), sts_model.RESET_THRESHOLDS))
        verdict = sts_model.round_verdict(segments, sts_model.RESET_THRESHOLDS)
        self.assertEqual(verdict, {"first_path": 7, "spread": 6, "flags": 0x7})

        words = sts_model.verdict_packet(2, 48, sts_model.STATUS_OK, segments, verdict)
        self.assertEqual([w for w, _ in words], [
            0x82020700, 0x00070630,
            0x07070100, 50000, 200, 900,
            0x0D0D0101, 50000, 200, 900])
        self.assertEqual([last for _, last in words], [False] * 9 + [True])

        short = sts_model.verdict_packet(3, 64, 6)
        self.assertEqual(short, [(0x82030006, False), (0x40, True)])

    def test_spread_at_threshold(self):
        segments = [{"first_path": 7, "early": False}, {"first_path": 10, "early": False}]
        verdict = sts_model.round_verdict(segments, sts_model.RESET_THRESHOLDS)
        self.assertEqual(verdict["flags"], 0)


class PacketTest(unittest.TestCase):

    def test_config_packets(self):
        words = sts_model.config_packets(0x00112233_44556677_8899AABB_CCDDEEFF, 5, 2, 6400,
                                         sts_model.RESET_THRESHOLDS, 0x1000)
        self.assertEqual(len(words), 25)
        self.assertEqual(words[:2], [(0x01000000, False), (0x00112233, True)])
        self.assertEqual(words[14:16], [(0x01000007, False), (5, True)])
        self.assertEqual(words[-1], (0x02000001, True))

    def test_cir_packet(self):
        words = sts_model.cir_packet(3, numpy.array([-1] * 48), numpy.array([262144] * 48), 48)
        self.assertEqual(len(words), 97)
        self.assertEqual(words[0], (0x81030030, False))
        self.assertEqual(words[1], (0xFFFFFFFF, False))
        self.assertEqual(words[-1], (0x00040000, True))


class RegisterTest(unittest.TestCase):

    KEY = 0x2B7E1516_28AED2A6_ABF71588_09CF4F3C
    COUNTER = 0x00000001_00000002_00000003_00000004

    def written(self):
        registers = sts_model.Registers()
        for n in range(4):
            registers.write(sts_model.REG_KEY0 + n, self.KEY >> (96 - 32 * n))
            registers.write(sts_model.REG_CTR0 + n, self.COUNTER >> (96 - 32 * n))
        return registers

    def test_id_word(self):
        self.assertEqual(sts_model.id_word(48), 0x53540430)
        self.assertEqual(sts_model.id_word(72), 0x53540448)

    def test_power_down_clears_key(self):
        registers = self.written()
        self.assertEqual(registers.key, self.KEY)
        self.assertTrue(registers.power_down())
        self.assertEqual(registers.key, 0)
        self.assertEqual(registers.counter, self.COUNTER)

        # Again with the domain already off
        registers.write(sts_model.REG_KEY0, 0x12345678)
        self.assertTrue(registers.power_down())
        self.assertEqual(registers.key, 0)

    def test_refused_power_down_keeps_key(self):
        for reason in ("round_busy", "start_pending", "tx_pending"):
            registers = self.written()
            self.assertFalse(registers.power_down(**{reason: True}))
            self.assertEqual(registers.key, self.KEY)

    def test_data_word_on_key3_address(self):
        # POWER_DOWN's code equals ADDR_KEY3, behind a CTR3 write
        registers = self.written()
        registers.write(sts_model.REG_CTR3, 0xC3A55A3C)
        self.assertEqual(sts_model.CMD_POWER_DOWN, sts_model.REG_KEY3)
        self.assertTrue(registers.power_down())
        self.assertEqual(registers.key, 0)
        self.assertEqual(registers.counter & sts_model.MASK32, 0xC3A55A3C)

    def test_key3_alone_after_clear(self):
        registers = self.written()
        registers.power_down()
        registers.write(sts_model.REG_KEY3, 0x6A09E667)
        self.assertEqual(registers.key, 0x6A09E667)

    def test_zero_key_round(self):
        blocks = sts_model.drbg_blocks(0, 0)
        self.assertEqual(blocks[0], int(ZERO_CIPHERTEXT, 16))
        banks = sts_model.bank_contents(blocks)
        self.assertEqual(banks[0][0], 0xCA342B2E)


class GeneratorTest(unittest.TestCase):

    def test_cir_overflow_detected(self):
        cir = numpy.zeros(48, dtype=numpy.int64)
        terms = numpy.zeros((sts_model.PULSES, 48), dtype=numpy.int64)
        self.assertEqual(sts_model.check_widths(cir, cir, terms, terms), (0, 0))

        wide = cir.copy()
        wide[5] = 1 << 19
        with self.assertRaises(OverflowError):
            sts_model.check_widths(wide, cir, terms, terms)

    def test_partial_overflow_detected(self):
        cir = numpy.zeros(48, dtype=numpy.int64)
        terms = numpy.zeros((sts_model.PULSES, 48), dtype=numpy.int64)
        terms[100:164, 36] = 64
        with self.assertRaises(OverflowError):
            sts_model.check_widths(cir, cir, terms, terms)

    def test_saturation(self):
        banks = [[0xFFFFFFFF] * sts_model.BANK_WORDS for _ in range(8)]
        segments = [channel.Segment(4, [channel.Path(0, 1.0, -1.0)])]
        samples_i, samples_q, clipped = channel.make_burst(1, 64, segments, banks, 100.0, 0.5)
        self.assertEqual(samples_i.max(), 31)
        self.assertEqual(samples_q.min(), -32)
        self.assertGreaterEqual(clipped, 2 * sts_model.PULSES)

    def test_sample_words(self):
        samples_i = numpy.array([1, -1, 0, 0, 0, 0, 0, -32])
        samples_q = numpy.array([2, 0, 0, 0, 0, 0, 0, 31])
        words = channel.sample_words(samples_i, samples_q)
        self.assertEqual(words, ["81f" + "000" * 5 + "fc0" + "042"])

    def test_ratio_band_check(self):
        # Peak 100,000 at tap 8: the peak ratio term is 25,000, the noise
        # term 600
        energies = [0] * 48
        energies[8] = 100000
        for l in range(32, 48):
            energies[l] = 100
        case = gen_cases.Case("band", 1, 6400, [], 24, 2.0, 0, ratio_band=True)

        def round_of(first):
            energies[5] = first
            return {"segments": [sts_model.first_path(*hand_cir(energies), case.thresholds)]}

        gen_cases.check_ratio_band(case, 48, round_of(25000))
        gen_cases.check_ratio_band(case, 48, round_of(49999))
        for first in (24999, 50000, 0):
            with self.assertRaises(SystemExit):
                gen_cases.check_ratio_band(case, 48, round_of(first))

        # The noise term above the ratio term
        for l in range(32, 48):
            energies[l] = 5000
        with self.assertRaises(SystemExit):
            gen_cases.check_ratio_band(case, 48, round_of(40000))

    def test_burst_covers_last_window(self):
        for segments in range(1, 5):
            length = channel.burst_length(6400, segments)
            self.assertGreater(length, sts_model.last_sample(6400, segments, sts_model.MAX_TAPS))


if __name__ == "__main__":
    unittest.main()
