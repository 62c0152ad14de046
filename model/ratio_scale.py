#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ratio_scale.py  Round output of every case with the peak ratio term of the
#                 first-path threshold at its scale and at twice that scale
# -----------------------------------------------------------------------------
#
# Run from the repository root: python3 model/ratio_scale.py
#
# For each case and each tap count from 48 to 72, the round's output stream is
# formed twice: with the thresholds of the case, and with fp_ratio doubled,
# which gives the same threshold term as the product shifted right by 7
# instead of 8. The table gives the tap counts at which the two streams
# differ, whether every first path is the peak tap, the first path's
# magnitude over the peak, and the largest tap ahead of the first path over
# the peak. The script exits with 1 if fp_ratio cannot be doubled in its
# 8-bit field.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import gen_cases
import sts_model


def main():
    first_path = sts_model.first_path

    def doubled(cir_i, cir_q, thresholds):
        ratio = sts_model.unpack_thresholds(thresholds)["fp_ratio"]
        return first_path(cir_i, cir_q, (thresholds & ~0xFF) | (2 * ratio))

    for case in gen_cases.CASES:
        if 2 * sts_model.unpack_thresholds(case.thresholds)["fp_ratio"] > 0xFF:
            print(f"{case.name}: fp_ratio cannot be doubled in 8 bits")
            return 1
        banks = sts_model.round_banks(case.key, case.counter)
        samples_i, samples_q, _ = channel.make_burst(case.seed, case.window, case.channels, banks,
                                                     case.amplitude, case.noise_sigma, case.attack_seed)
        differ = 0
        at_peak = True
        first = []
        earlier = []
        for taps in range(sts_model.MIN_TAPS, sts_model.MAX_TAPS + 1):
            try:
                sts_model.first_path = first_path
                kept = sts_model.run_round(samples_i, samples_q, banks, case.segments, case.window,
                                           case.thresholds, taps)
                sts_model.first_path = doubled
                moved = sts_model.run_round(samples_i, samples_q, banks, case.segments, case.window,
                                            case.thresholds, taps)
            finally:
                sts_model.first_path = first_path
            differ += kept["stream"] != moved["stream"]
            for s in kept["segments"]:
                path = s["first_path"]
                at_peak = at_peak and path == s["peak_index"]
                first.append(s["energy"][path] / s["peak"])
                earlier.append(max(s["energy"][:path]) / s["peak"] if path else 0.0)
        count = sts_model.MAX_TAPS - sts_model.MIN_TAPS + 1
        print(f"{case.name:11s} other output at {differ:2d} of {count} tap counts   "
              f"first path at the peak: {'yes' if at_peak else 'no ':3s}   "
              f"first path / peak {min(first):.3f} .. {max(first):.3f}   "
              f"largest earlier tap / peak {max(earlier):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
