#!/usr/bin/env python3
# ============================================================================
# prs_model.py : Duisburg-PRS bit-exact reference model
# ============================================================================
"""Bit-exact reference model of the Duisburg-PRS output for one stripe.

Pixel files are hex text with one pixel per line in raster order. Input lines
hold the 18-bit tdata value {mask[7:0], luma[9:0]} (5 digits), output lines
the luma (3 digits). A table file holds the 96 ring entries in register order.
"""

import argparse
import sys

import numpy as np

# ============================================================================
# Constants and defaults
# ============================================================================

RING_OF_DISTANCE = {0: 0, 1: 1, 2: 2, 4: 3, 5: 4, 8: 5}
NINTH = 7282

RA = np.array([(2**20 + 64 + m) // (2 * (64 + m)) for m in range(64)],
              dtype=np.int64)
RB = np.array([(2**24 + 128 + f) // (2 * (128 + f)) for f in range(128)],
              dtype=np.int64)

REGISTER_FIELDS = ("enable", "strength", "var_thresh", "eps",
                   "range_shift", "gain_shift", "mean_shift", "width", "height")

# The base revision has no mean term, and its MEAN_SHIFT bits read zero.
REVISIONS = ("base", "eco")


def default_regs():
    return {
        "enable":      1,
        "strength":    256,
        "var_thresh":  200,
        "eps":         1296,
        "range_shift": 2,
        "gain_shift":  2,
        "mean_shift":  0,
        "width":       1536,
        "height":      1080,
    }


def default_tables():
    return np.array([[(256 - 16 * i) >> (ring >> 1) for i in range(16)]
                     for ring in range(6)], dtype=np.int64)


# ============================================================================
# Helpers
# ============================================================================

def floor_log2(values):
    exponent = np.zeros_like(values)
    for bit in range(1, 40):
        exponent += values >= (1 << bit)
    return exponent


def window_taps(image, radius):
    padded = np.pad(image, radius, mode="edge")
    rows, cols = image.shape
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            yield dy, dx, padded[radius + dy:radius + dy + rows,
                                 radius + dx:radius + dx + cols]


def box_sum(image):
    total = np.zeros_like(image)
    for _, _, tap in window_taps(image, 1):
        total += tap
    return total


# ============================================================================
# Quarter scale
# ============================================================================

def decimate(image):
    rows, cols = image.shape
    blocks = image.reshape(rows // 4, 4, cols // 4, 4).sum(axis=(1, 3))
    return (blocks + 8) >> 4


def guided_filter(quarter_luma, quarter_mask, eps):
    guide = quarter_luma >> 2
    sum_i = box_sum(guide)
    sum_p = box_sum(quarter_mask)
    sum_ii = box_sum(guide * guide)
    sum_ip = box_sum(guide * quarter_mask)

    var81 = 9 * sum_ii - sum_i * sum_i
    cov81 = 9 * sum_ip - sum_i * sum_p
    v = var81 + eps

    exponent = floor_log2(v)
    mantissa = ((v << 6) >> exponent) & 63
    a = np.clip((cov81 * RA[mantissa]) >> (exponent + 5), -512, 511)
    a = np.where(v == 0, 0, a)

    mean_i = (sum_i * NINTH + 32768) >> 16
    mean_p = (sum_p * NINTH + 32768) >> 16
    b = mean_p - ((a * mean_i) >> 8)

    mean_a = (box_sum(a) * NINTH + 32768) >> 16
    mean_b = (box_sum(b) * NINTH + 32768) >> 16
    return mean_a, mean_b


def base_filter(quarter_luma, tables, range_shift):
    sum_w = np.zeros_like(quarter_luma)
    sum_wx = np.zeros_like(quarter_luma)
    for dy, dx, x in window_taps(quarter_luma, 2):
        ring = RING_OF_DISTANCE[dy * dy + dx * dx]
        index = np.minimum(15, np.abs(x - quarter_luma) >> range_shift)
        weight = tables[ring][index]
        sum_w += weight
        sum_wx += weight * x

    exponent = floor_log2(sum_w)
    fraction = ((sum_w << 7) >> exponent) & 127
    rounding = np.left_shift(1, exponent + 15)
    base = np.minimum(1023, (sum_wx * RB[fraction] + rounding)
                      >> (exponent + 16))
    return np.where(sum_w == 0, quarter_luma, base)


# ============================================================================
# Full resolution
# ============================================================================

def upsample_axis(length, quarter_length):
    offset = np.arange(length) - 2
    first = offset >> 2
    phase = offset & 3
    indices = (np.clip(first, 0, quarter_length - 1),
               np.clip(first + 1, 0, quarter_length - 1))
    weights = (7 - 2 * phase, 1 + 2 * phase)
    return indices, weights


def upsample(field, rows, cols):
    row_index, row_weight = upsample_axis(rows, field.shape[0])
    col_index, col_weight = upsample_axis(cols, field.shape[1])
    total = np.zeros((rows, cols), dtype=np.int64)
    for vertical in range(2):
        for horizontal in range(2):
            weight = np.outer(row_weight[vertical], col_weight[horizontal])
            total += weight * field[np.ix_(row_index[vertical],
                                           col_index[horizontal])]
    return (total + 32) >> 6


def blend(luma, base_up, a_up, b_up, regs, revision="base"):
    guide = luma >> 2
    mask = np.clip(((a_up * guide + 128) >> 8) + b_up, 0, 255)

    low = np.zeros_like(luma)
    for dy, dx, tap in window_taps(luma, 1):
        low += (2 - abs(dy)) * (2 - abs(dx)) * tap
    low = (low + 8) >> 4

    sum_1 = np.zeros_like(luma)
    sum_2 = np.zeros_like(luma)
    for _, _, tap in window_taps(guide, 2):
        sum_1 += tap
        sum_2 += tap * tap
    threshold = regs["var_thresh"]
    if revision == "eco":
        threshold = threshold + ((sum_1 >> 3) >> regs["mean_shift"])
    detail = ((25 * sum_2 - sum_1 * sum_1) >> 8) > threshold
    target = np.where(detail, 0, (regs["strength"] * mask) >> 8)

    # Row recursion, vectorized across rows
    gain = np.empty_like(target)
    gain[:, 0] = target[:, 0]
    for col in range(1, luma.shape[1]):
        step = (target[:, col] - gain[:, col - 1]) >> regs["gain_shift"]
        gain[:, col] = np.clip(gain[:, col - 1] + step, 0, 511)

    return np.clip(luma - ((gain * (low - base_up)) >> 8), 0, 1023)


# ============================================================================
# Stripe
# ============================================================================

def process_stripe(luma, mask, regs, tables, revision="base"):
    luma = np.asarray(luma, dtype=np.int64)
    mask = np.asarray(mask, dtype=np.int64)
    tables = np.asarray(tables, dtype=np.int64)
    rows, cols = luma.shape
    if mask.shape != luma.shape or tables.shape != (6, 16):
        raise ValueError("luma, mask and tables do not match")
    if (rows, cols) != (regs["height"], regs["width"]):
        raise ValueError("image is %d x %d, registers give %d x %d"
                         % (cols, rows, regs["width"], regs["height"]))
    if cols % 8 or not 64 <= cols <= 1536 or rows % 4 or not 16 <= rows <= 4092:
        raise ValueError("invalid stripe size %d x %d" % (cols, rows))
    if revision not in REVISIONS:
        raise ValueError("unknown revision %s" % revision)
    if revision == "base" and regs.get("mean_shift", 0):
        raise ValueError("MEAN_SHIFT %d in the base revision" % regs["mean_shift"])

    if not regs["enable"]:
        return luma.copy()

    quarter_luma = decimate(luma)
    quarter_mask = decimate(mask)
    mean_a, mean_b = guided_filter(quarter_luma, quarter_mask, regs["eps"])
    base = base_filter(quarter_luma, tables, regs["range_shift"])

    base_up = upsample(base, rows, cols)
    a_up = upsample(mean_a, rows, cols)
    b_up = upsample(mean_b, rows, cols)
    return blend(luma, base_up, a_up, b_up, regs, revision)


# ============================================================================
# Command line
# ============================================================================

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Duisburg-PRS reference model")
    parser.add_argument("--in", dest="input", required=True,
                        help="input pixels, {mask, luma} in hex")
    parser.add_argument("--out", dest="output", required=True,
                        help="output luma in hex")
    parser.add_argument("--tables", help="96 ring entries in hex, ring major")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, or eco with the mean term of MEAN_SHIFT")
    parser.add_argument("--set", nargs="*", default=[], metavar="FIELD=VALUE",
                        help="register fields, for example width=64 height=16")
    args = parser.parse_args(argv)

    regs = default_regs()
    for item in args.set:
        field, _, value = item.partition("=")
        if field not in REGISTER_FIELDS:
            parser.error("unknown register field %s" % field)
        regs[field] = int(value, 0)

    tables = default_tables()
    if args.tables:
        tables = np.array(read_hex(args.tables), dtype=np.int64).reshape(6, 16)

    pixels = np.array(read_hex(args.input), dtype=np.int64)
    if pixels.size != regs["width"] * regs["height"]:
        parser.error("%s holds %d pixels, expected %d x %d"
                     % (args.input, pixels.size, regs["width"], regs["height"]))
    pixels = pixels.reshape(regs["height"], regs["width"])

    result = process_stripe(pixels & 0x3FF, (pixels >> 10) & 0xFF, regs, tables,
                            args.revision)
    with open(args.output, "w") as stream:
        stream.writelines("%03x\n" % value for value in result.ravel())
    return 0


if __name__ == "__main__":
    sys.exit(main())
