# -----------------------------------------------------------------------------
# sts_model.py  Reference model of the STS correlator round
# -----------------------------------------------------------------------------

import numpy

import aes


# ---- Constants ---------------------------------------------------------------

PULSES           = 8192
SLOT             = 16
GAP_SLOTS        = 64
SEGMENT_STRIDE   = (PULSES + GAP_SLOTS) * SLOT
BLOCKS           = 512
BLOCKS_PER_BANK  = 64
BANK_WORDS       = 256
FOLD_PULSES      = 64
MIN_TAPS         = 48
MAX_TAPS         = 72
NOISE_TAPS       = 16

PARTIAL_BITS     = 13
CIR_BITS         = 20
MAGNITUDE_BITS   = 20

RESET_THRESHOLDS = 0x03101840
REVISION         = 0x04

OP_WRITE         = 0x01
OP_COMMAND       = 0x02
OP_CIR           = 0x81
OP_VERDICT       = 0x82

CMD_ROUND_START  = 0x01
CMD_POWER_DOWN   = 0x03

REG_KEY0         = 0x00
REG_KEY3         = 0x03
REG_CTR0         = 0x04
REG_CTR3         = 0x07
REG_SEGMENTS     = 0x08
REG_WINDOW       = 0x09
REG_THRESHOLDS   = 0x0A
REG_TIMEOUT      = 0x0B

STATUS_OK        = 0

FLAG_ATTACK      = 0x1
FLAG_SPREAD      = 0x2
FLAG_EARLY       = 0x4

MASK32           = 0xFFFFFFFF
MASK128          = (1 << 128) - 1


# ---- DRBG and banks ----------------------------------------------------------

def drbg_blocks(key, counter):
    """AES-128 counter mode: block i encrypts (counter + i) mod 2^128."""
    round_keys = aes.expand_key(key.to_bytes(16, "big"))
    blocks = []
    for i in range(BLOCKS):
        plaintext = ((counter + i) & MASK128).to_bytes(16, "big")
        blocks.append(int.from_bytes(aes.encrypt_block(round_keys, plaintext), "big"))
    return blocks


def bank_contents(blocks):
    """Eight banks of 256 words; block i lands in bank i/64, words 4k..4k+3."""
    banks = [[0] * BANK_WORDS for _ in range(8)]
    for i, block in enumerate(blocks):
        bank = i // BLOCKS_PER_BANK
        k = i % BLOCKS_PER_BANK
        for j in range(4):
            banks[bank][4 * k + j] = (block >> (32 * j)) & MASK32
    return banks


def polarities(bank_words):
    """Polarity of every pulse of one bank, +1 for a set bit and -1 otherwise."""
    bits = numpy.zeros(PULSES, dtype=numpy.int64)
    for word_index, word in enumerate(bank_words):
        for bit in range(32):
            bits[32 * word_index + bit] = (word >> bit) & 1
    return 2 * bits - 1


def tx_transfers(banks, segments):
    """tx_data words of a round, 512 per transmit segment."""
    transfers = []
    for t in range(segments):
        for word in banks[4 + t]:
            transfers.append(word & 0xFFFF)
            transfers.append(word >> 16)
    return transfers


# ---- Correlation -------------------------------------------------------------

def segment_start(window, segment):
    return window + segment * SEGMENT_STRIDE


def last_sample(window, segments, taps):
    """Index of the last sample that the round needs (the last window)."""
    return segment_start(window, segments - 1) + SLOT * (PULSES - 1) + taps - 1


def contributions(samples, start, polarity, taps):
    """Signed contribution of every pulse to every tap, shape (PULSES, taps)."""
    index = start + SLOT * numpy.arange(PULSES)[:, None] + numpy.arange(taps)[None, :]
    return polarity[:, None] * samples[index]


def correlate(samples_i, samples_q, start, polarity, taps):
    terms_i = contributions(samples_i, start, polarity, taps)
    terms_q = contributions(samples_q, start, polarity, taps)
    return terms_i.sum(axis=0), terms_q.sum(axis=0), terms_i, terms_q


def fold_word(tap, quadrature):
    """CIR bank word that carries one component of a tap."""
    if tap < 64:
        return tap
    return 2 * (tap - 64) + (1 if quadrature else 0)


def fold_partials(terms, tap, quadrature):
    """Partial sums handed to the fold for one tap component, in fold order.

    A component folds on every pulse j with j mod 64 equal to its word, taking
    the previous pulses since its last fold, and the end of the segment
    flushes the remainder.
    """
    word = fold_word(tap, quadrature)
    bounds = [0] + list(range(word, PULSES, FOLD_PULSES)) + [PULSES]
    running = numpy.concatenate(([0], numpy.cumsum(terms[:, tap])))
    return [int(running[b] - running[a]) for a, b in zip(bounds[:-1], bounds[1:])]


def check_widths(cir_i, cir_q, terms_i, terms_q):
    """Largest partial and CIR magnitudes, raising if either width overflows."""
    partial_limit = 1 << (PARTIAL_BITS - 1)
    cir_limit = 1 << (CIR_BITS - 1)
    largest_partial = 0
    for tap in range(len(cir_i)):
        for quadrature, terms in ((False, terms_i), (True, terms_q)):
            for partial in fold_partials(terms, tap, quadrature):
                largest_partial = max(largest_partial, abs(partial))
                if not -partial_limit <= partial < partial_limit:
                    raise OverflowError(f"tap {tap} partial {partial} exceeds {PARTIAL_BITS} bits")
    for value in list(cir_i) + list(cir_q):
        if not -cir_limit <= value < cir_limit:
            raise OverflowError(f"CIR value {value} exceeds {CIR_BITS} bits")
    largest_cir = int(max(numpy.abs(cir_i).max(), numpy.abs(cir_q).max()))
    return largest_partial, largest_cir


# ---- First-path checker ------------------------------------------------------

def unpack_thresholds(word):
    return {
        "fp_ratio":   word & 0xFF,
        "noise_mult": (word >> 8) & 0xFF,
        "early_mult": (word >> 16) & 0xFF,
        "spread":     (word >> 24) & 0xFF,
    }


def magnitude(i, q):
    a = abs(int(i))
    b = abs(int(q))
    return max(a, b) + (min(a, b) >> 1)


def first_path(cir_i, cir_q, thresholds):
    fields = unpack_thresholds(thresholds)
    taps = len(cir_i)
    energy = [magnitude(i, q) for i, q in zip(cir_i, cir_q)]
    for value in energy:
        if value >= 1 << MAGNITUDE_BITS:
            raise OverflowError(f"magnitude {value} exceeds {MAGNITUDE_BITS} bits")

    peak = max(energy)
    peak_index = energy.index(peak)
    noise_floor = sum(energy[taps - NOISE_TAPS:]) >> 4
    threshold = max((peak * fields["fp_ratio"]) >> 8,
                    (noise_floor * fields["noise_mult"]) >> 2)

    path = peak_index
    for l in range(peak_index + 1):
        if energy[l] >= threshold:
            path = l
            break

    sidelobe = max(energy[:path]) if path > 0 else 0
    early = sidelobe > ((noise_floor * fields["early_mult"]) >> 2)
    return {
        "energy":      energy,
        "peak":        peak,
        "peak_index":  peak_index,
        "noise_floor": noise_floor,
        "threshold":   threshold,
        "first_path":  path,
        "sidelobe":    sidelobe,
        "early":       early,
    }


def round_verdict(segment_results, thresholds):
    fields = unpack_thresholds(thresholds)
    paths = [r["first_path"] for r in segment_results]
    spread = max(paths) - min(paths)
    spread_flag = len(paths) > 1 and spread > fields["spread"]
    early_flag = any(r["early"] for r in segment_results)
    flags = 0
    if spread_flag:
        flags |= FLAG_SPREAD
    if early_flag:
        flags |= FLAG_EARLY
    if spread_flag or early_flag:
        flags |= FLAG_ATTACK
    return {"first_path": min(paths), "spread": spread, "flags": flags}


# ---- Packets -----------------------------------------------------------------

def header(opcode, low):
    return ((opcode & 0xFF) << 24) | (low & 0xFFFFFF)


def framed(words):
    """Mark the last word of a packet, as (data, last) pairs."""
    return [(w & MASK32, i == len(words) - 1) for i, w in enumerate(words)]


def write_packet(address, value):
    return framed([header(OP_WRITE, address), value])


def command_packet(code):
    return framed([header(OP_COMMAND, code)])


def config_packets(key, counter, segments, window, thresholds, timeout):
    words = []
    for n in range(4):
        words += write_packet(REG_KEY0 + n, key >> (96 - 32 * n))
    for n in range(4):
        words += write_packet(REG_CTR0 + n, counter >> (96 - 32 * n))
    words += write_packet(REG_SEGMENTS, segments)
    words += write_packet(REG_WINDOW, window)
    words += write_packet(REG_THRESHOLDS, thresholds)
    words += write_packet(REG_TIMEOUT, timeout)
    words += command_packet(CMD_ROUND_START)
    return words


def cir_packet(segment, cir_i, cir_q, taps):
    words = [header(OP_CIR, (segment << 16) | taps)]
    for i, q in zip(cir_i, cir_q):
        words.append(int(i) & MASK32)
        words.append(int(q) & MASK32)
    return framed(words)


def verdict_packet(segments, taps, status, segment_results=None, verdict=None):
    if status != STATUS_OK:
        return framed([header(OP_VERDICT, (segments << 16) | status), taps])

    words = [header(OP_VERDICT, (segments << 16) | (verdict["flags"] << 8) | status),
             (verdict["first_path"] << 16) | (verdict["spread"] << 8) | taps]
    for s, r in enumerate(segment_results):
        early = 1 if r["early"] else 0
        words.append((r["first_path"] << 24) | (r["peak_index"] << 16) | (early << 8) | s)
        words.append(r["peak"])
        words.append(r["noise_floor"])
        words.append(r["sidelobe"])
    return framed(words)


# ---- Registers ---------------------------------------------------------------

def id_word(taps):
    return (0x53 << 24) | (0x54 << 16) | (REVISION << 8) | taps


class Registers:
    """KEY and CTR words as the MAC leaves them between rounds."""

    def __init__(self):
        self.key_words = [0] * 4
        self.counter_words = [0] * 4

    def write(self, address, value):
        if REG_KEY0 <= address <= REG_KEY3:
            self.key_words[address - REG_KEY0] = value & MASK32
        elif REG_CTR0 <= address <= REG_CTR3:
            self.counter_words[address - REG_CTR0] = value & MASK32

    def power_down(self, round_busy=False, start_pending=False, tx_pending=False):
        """Returns whether POWER_DOWN is accepted. An accepted one clears the
        key whether the domain is on, off or in its off sequence."""
        if round_busy or start_pending or tx_pending:
            return False
        self.key_words = [0] * 4
        return True

    @property
    def key(self):
        return sum(word << (96 - 32 * n) for n, word in enumerate(self.key_words))

    @property
    def counter(self):
        return sum(word << (96 - 32 * n) for n, word in enumerate(self.counter_words))


# ---- Round -------------------------------------------------------------------

def round_banks(key, counter):
    return bank_contents(drbg_blocks(key, counter))


def run_round(samples_i, samples_q, banks, segments, window, thresholds, taps):
    """Expected pkt_out stream of a round with status OK, plus the details."""
    if not MIN_TAPS <= taps <= MAX_TAPS:
        raise ValueError(f"NUM_TAPS {taps} outside {MIN_TAPS}..{MAX_TAPS}")
    if not 1 <= segments <= 4:
        raise ValueError(f"segment count {segments} outside 1..4")
    if len(samples_i) <= last_sample(window, segments, taps):
        raise ValueError("burst ends before the last window")

    stream = []
    results = []
    widths = []
    for s in range(segments):
        cir_i, cir_q, terms_i, terms_q = correlate(
            samples_i, samples_q, segment_start(window, s), polarities(banks[s]), taps)
        widths.append(check_widths(cir_i, cir_q, terms_i, terms_q))
        results.append(first_path(cir_i, cir_q, thresholds))
        stream += cir_packet(s, cir_i, cir_q, taps)

    verdict = round_verdict(results, thresholds)
    stream += verdict_packet(segments, taps, STATUS_OK, results, verdict)
    return {
        "stream":   stream,
        "segments": results,
        "verdict":  verdict,
        "widths":   widths,
    }
