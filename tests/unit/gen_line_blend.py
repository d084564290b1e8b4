#!/usr/bin/env python3
# ============================================================================
# gen_line_blend.py : stimulus and golden data for the window and blend test
# ============================================================================
"""Cycle vectors, coefficient words and expected pixels for prs_line_blend_tb."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import prs_model  # noqa: E402

# ============================================================================
# Layout shared with the testbench
# ============================================================================

PAIRS = 256
RESET_CYCLES = 6
VECTOR_FIELDS = (
    ("in_valid", 1), ("in_luma", 10), ("in_col", 11), ("in_last_col", 1),
    ("in_line_slot", 4),
    ("out_valid", 1), ("out_row", 12), ("out_col", 11), ("out_first", 1),
    ("out_last_col", 1), ("out_width", 11), ("out_height", 12),
    ("out_line_base", 4), ("out_par_base", 1), ("out_enable", 1),
    ("out_strength", 9), ("out_var_thresh", 16), ("out_gain_shift", 3),
    ("row_id", 16),
)


def pack(values):
    word, shift = 0, 0
    for name, width in VECTOR_FIELDS:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    return word


# ============================================================================
# Stripe content
# ============================================================================

def random_luma(rng, rows, cols):
    y, x = np.mgrid[0:rows, 0:cols]
    image = 300 + 200 * x / cols + 30 * np.sin(y / 5.0)
    amplitude = rng.choice([0, 0, 2, 6, 12, 40, 300], size=(rows // 4 + 1, cols // 8 + 1))
    image += rng.normal(0, 1, (rows, cols)) * np.kron(amplitude, np.ones((4, 8)))[:rows, :cols]
    image[rng.random((rows, cols)) < 0.02] = 1023
    image[rng.random((rows, cols)) < 0.02] = 0
    return np.clip(np.rint(image), 0, 1023).astype(np.int64)


def stripe_data(rng, spec):
    rows, cols = spec["height"], spec["width"]
    luma = random_luma(rng, rows, cols)
    regs = prs_model.default_regs()
    regs.update({key: spec[key] for key in ("enable", "strength", "var_thresh", "gain_shift")})
    regs.update(width=cols, height=rows)
    if spec["coef"] == "model":
        mask = rng.integers(0, 256, (rows, cols))
        quarter_luma = prs_model.decimate(luma)
        quarter_mask = prs_model.decimate(mask)
        mean_a, mean_b = prs_model.guided_filter(quarter_luma, quarter_mask, regs["eps"])
        base = prs_model.base_filter(quarter_luma, prs_model.default_tables(), regs["range_shift"])
    else:
        shape = (rows // 4, cols // 4)
        mean_a = rng.integers(-512, 512, shape)
        mean_b = rng.integers(-1024, 1024, shape)
        base = rng.integers(0, 1024, shape)
    if regs["enable"]:
        expected = prs_model.blend(luma, prs_model.upsample(base, rows, cols),
                                   prs_model.upsample(mean_a, rows, cols),
                                   prs_model.upsample(mean_b, rows, cols), regs)
    else:
        expected = luma.copy()
    return luma, (mean_a, mean_b, base), expected


def result_field(coef, n, k):
    mean_a, mean_b, base = coef
    return ((int(base[n, k]) & 0x3FF) << 21) | ((int(mean_b[n, k]) & 0x7FF) << 10) \
        | (int(mean_a[n, k]) & 0x3FF)


# ============================================================================
# Schedule
# ============================================================================

# Slot (r, c) comes with input pixel (r + 14, c). The flush replays the last
# 14 rows at one slot per clock while the next stripe may already arrive.
def build(specs, seed, gap_probability):
    rng = np.random.default_rng(seed)
    inputs, slots, expected = {}, {}, []
    coef_words = [{}, {}]
    cycle = RESET_CYCLES + 2
    global_row = 0
    row_id = 0
    previous_width = None
    for index, spec in enumerate(specs):
        luma, coef, result = stripe_data(rng, spec)
        rows, cols = luma.shape
        gap = spec.get("gap", 0)
        if previous_width is not None and cols < previous_width:
            gap = max(gap, 14 * (previous_width - cols))
        cycle += gap
        context = dict(out_width=cols, out_height=rows, out_line_base=global_row % 16,
                       out_par_base=(global_row // 4) % 2, out_enable=spec["enable"],
                       out_strength=spec["strength"], out_var_thresh=spec["var_thresh"],
                       out_gain_shift=spec["gain_shift"])

        def add_slot(at, row, col):
            assert at not in slots, "slot collision at %d" % at
            slots[at] = dict(context, out_row=row, out_col=col, out_first=int(row == 0 and col == 0),
                             out_last_col=int(col == cols - 1), row_id=row_id + row)

        for row in range(rows):
            for col in range(cols):
                while rng.random() < gap_probability:
                    cycle += 1
                inputs[cycle] = dict(in_valid=1, in_luma=int(luma[row, col]), in_col=col,
                                     in_last_col=int(col == cols - 1),
                                     in_line_slot=(global_row + row) % 16)
                if row >= 14:
                    add_slot(cycle, row - 14, col)
                cycle += 1
        for flush in range(14 * cols):
            add_slot(cycle + flush, rows - 14 + flush // cols, flush % cols)

        # coefficient words seen by each output row
        quarter_rows = rows // 4
        for row in range(rows):
            top = (row - 2) >> 2
            needed = {min(max(top, 0), quarter_rows - 1), min(max(top + 1, 0), quarter_rows - 1)}
            for pair in range(PAIRS):
                for sram in range(2):
                    word = int(rng.integers(0, 1 << 62)) | (int(rng.integers(0, 1 << 42)) << 62)
                    holder = [n for n in needed if (context["out_par_base"] + n) % 2 == sram]
                    if holder and 2 * pair + 1 < cols // 4:
                        word = (word >> 62) << 62
                        word |= result_field(coef, holder[0], 2 * pair)
                        word |= result_field(coef, holder[0], 2 * pair + 1) << 31
                    coef_words[sram][(row_id + row) * PAIRS + pair] = word

        for row in range(rows):
            for col in range(cols):
                expected.append((int(row == 0 and col == 0) << 11) | (int(col == cols - 1) << 10)
                                | int(result[row, col]))
        global_row += rows
        row_id += rows
        previous_width = cols

    last = max(max(slots), max(inputs)) + 40
    vectors = []
    held = {}
    for at in range(last):
        values = {}
        if at in slots:
            held = {key: value for key, value in slots[at].items() if key.startswith("out_") and key not in
                    ("out_valid", "out_first", "out_last_col", "out_row", "out_col")}
            held["row_id"] = slots[at]["row_id"]
            values.update(slots[at])
            values["out_valid"] = 1
        else:
            values.update(held)
        if at in inputs:
            values.update(inputs[at])
        vectors.append(pack(values))
    return vectors, coef_words, expected, row_id


# ============================================================================
# Cases
# ============================================================================

def stripe(width, height, coef="model", enable=1, strength=256, var_thresh=200, gain_shift=2, gap=0):
    return dict(width=width, height=height, coef=coef, enable=enable, strength=strength,
                var_thresh=var_thresh, gain_shift=gain_shift, gap=gap)


CASES = {
    "basic": (1, 0.3, [stripe(64, 16)]),
    "widths": (2, 0.1, [stripe(72, 20, "random", strength=511, var_thresh=400, gain_shift=0),
                        stripe(80, 16, "random", strength=300, var_thresh=1000, gain_shift=7),
                        stripe(64, 24, "model", strength=100, var_thresh=30, gain_shift=1)]),
    "overlap": (3, 0.0, [stripe(96, 20, "random", gain_shift=3),
                         stripe(96, 16, "model", enable=0),
                         stripe(64, 28, "random", strength=400, var_thresh=65535, gain_shift=5),
                         stripe(88, 16, "model", strength=256, var_thresh=120, gain_shift=2, gap=3)]),
    "queue": (5, 0.0, [stripe(80, 16, "random", gap=gap) for gap in range(8)]
                      + [stripe(104, 16, "random", gap=gap) for gap in (0, 5, 11, 17)]),
    "wide": (4, 0.05, [stripe(1536, 16, "random", strength=350, var_thresh=300, gain_shift=4),
                       stripe(64, 16, "random", strength=200, var_thresh=60, gain_shift=6)]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    args = parser.parse_args()
    seed, gap_probability, specs = CASES[args.case]
    vectors, coef_words, expected, rows = build(specs, seed, gap_probability)
    os.makedirs(args.directory, exist_ok=True)
    with open(os.path.join(args.directory, "vectors.hex"), "w") as stream:
        stream.writelines("%032x\n" % value for value in vectors)
    for sram in range(2):
        with open(os.path.join(args.directory, "coef%d.hex" % sram), "w") as stream:
            stream.writelines("%026x\n" % coef_words[sram][index] for index in range(rows * PAIRS))
    with open(os.path.join(args.directory, "expected.hex"), "w") as stream:
        stream.writelines("%03x\n" % value for value in expected)
    with open(os.path.join(args.directory, "counts.hex"), "w") as stream:
        stream.write("%08x\n%08x\n%08x\n" % (len(vectors), len(expected), rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
