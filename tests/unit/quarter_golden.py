#!/usr/bin/env python3
# ============================================================================
# quarter_golden.py : stimulus and expected coefficients for tb_quarter_path
# ============================================================================
"""Writes two stripes, ring tables and the expected coefficient fields.

The expected means and base come from the reference model. The first-stage
a and b are recomputed from the model's box sums and checked against its
means before they are written.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import prs_model  # noqa: E402

# ============================================================================
# Stimulus
# ============================================================================


def make_image(rng, height, width, pattern):
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    if pattern == "noise":
        luma = rng.integers(0, 1024, (height, width))
        mask = rng.integers(0, 256, (height, width))
    elif pattern == "extreme":
        blocks = rng.integers(0, 2, (height // 4 + 1, width // 4 + 1))
        luma = 1023 * np.kron(blocks, np.ones((4, 4), dtype=np.int64))[:height, :width]
        mask = 255 * ((rows // 3 + cols // 5) % 2) + 0 * cols
    elif pattern == "flat":
        luma = np.full((height, width), 612)
        mask = np.full((height, width), 200)
    else:
        luma = (300 + 2 * cols + 5 * rows + rng.integers(-40, 41, (height, width)))
        luma = np.where((cols // 24 + rows // 16) % 3 == 0, luma + 250, luma)
        mask = (rows * 7 + cols * 3 + rng.integers(0, 60, (height, width))) % 256
    luma = np.clip(luma, 0, 1023).astype(np.int64)
    mask = np.clip(mask, 0, 255).astype(np.int64)
    return luma, mask


def make_tables(rng, pattern):
    banks = []
    for bank in range(2):
        if pattern == "flat" and bank == 1:
            tables = np.zeros((6, 16), dtype=np.int64)
        elif bank == 0 and pattern != "noise":
            tables = prs_model.default_tables()
        else:
            tables = rng.integers(0, 512, (6, 16))
            tables[:, 8:] = rng.integers(0, 8, (6, 8))
        banks.append(np.asarray(tables, dtype=np.int64))
    return banks


# ============================================================================
# Expected coefficients
# ============================================================================


def first_stage(quarter_luma, quarter_mask, eps):
    guide = quarter_luma >> 2
    sum_i = prs_model.box_sum(guide)
    sum_p = prs_model.box_sum(quarter_mask)
    sum_ii = prs_model.box_sum(guide * guide)
    sum_ip = prs_model.box_sum(guide * quarter_mask)
    v = 9 * sum_ii - sum_i * sum_i + eps
    cov = 9 * sum_ip - sum_i * sum_p
    exponent = prs_model.floor_log2(v)
    mantissa = ((v << 6) >> exponent) & 63
    a = np.clip((cov * prs_model.RA[mantissa]) >> (exponent + 5), -512, 511)
    a = np.where(v == 0, 0, a)
    mean_i = (sum_i * prs_model.NINTH + 32768) >> 16
    mean_p = (sum_p * prs_model.NINTH + 32768) >> 16
    b = mean_p - ((a * mean_i) >> 8)
    return a, b


def expected_words(luma, mask, eps, tables, range_shift):
    quarter_luma = prs_model.decimate(luma)
    quarter_mask = prs_model.decimate(mask)
    mean_a, mean_b = prs_model.guided_filter(quarter_luma, quarter_mask, eps)
    base = prs_model.base_filter(quarter_luma, tables, range_shift)
    a, b = first_stage(quarter_luma, quarter_mask, eps)
    if not np.array_equal((prs_model.box_sum(a) * prs_model.NINTH + 32768) >> 16, mean_a):
        raise SystemExit("first stage disagrees with the model")
    result = (base << 21) | ((mean_b & 0x7FF) << 10) | (mean_a & 0x3FF)
    coefficients = ((b & 0x7FF) << 10) | (a & 0x3FF)
    return (coefficients << 31) | result


# ============================================================================
# Files
# ============================================================================


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        stream.writelines("%0*x\n" % (digits, int(value)) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", default="scene",
                        choices=("scene", "noise", "extreme", "flat"))
    parser.add_argument("--width", type=int, nargs=2, default=(96, 128))
    parser.add_argument("--height", type=int, nargs=2, default=(24, 20))
    parser.add_argument("--gap", type=int, default=20, help="input gap percent")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    banks = make_tables(rng, args.pattern)
    eps = (0, 0) if args.pattern == "flat" else tuple(int(x) for x in rng.integers(0, 4000, 2))
    range_shift = tuple(int(x) for x in rng.integers(0, 8, 2))
    slot_base = int(rng.integers(0, 5))
    par_base = int(rng.integers(0, 2))

    for index, name in enumerate("ab"):
        luma, mask = make_image(rng, args.height[index], args.width[index], args.pattern)
        write_hex(os.path.join(args.out, "pixels_%s.hex" % name), ((mask << 10) | luma).ravel(), 5)
        words = expected_words(luma, mask, eps[index], banks[index], range_shift[index])
        write_hex(os.path.join(args.out, "expect_%s.hex" % name), words.ravel(), 13)

    write_hex(os.path.join(args.out, "tables.hex"), np.concatenate([t.ravel() for t in banks]), 3)
    params = [args.width[0], args.height[0], args.width[1], args.height[1], eps[0], eps[1],
              range_shift[0], range_shift[1], slot_base, par_base, args.gap]
    write_hex(os.path.join(args.out, "params.hex"), params, 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
