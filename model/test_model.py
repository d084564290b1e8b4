#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the Duisburg-PRS reference model
# ============================================================================

import sys
from fractions import Fraction

import numpy as np

import prs_model

# ============================================================================
# Scalar implementation
# ============================================================================

RING = {(dy, dx): ring
        for ring, distances in enumerate(((0,), (1,), (2,), (4,), (5,), (8,)))
        for dy in range(-2, 3) for dx in range(-2, 3)
        if dy * dy + dx * dx in distances}

RECIPROCAL_A = [round(Fraction(2**19, 64 + m)) for m in range(64)]
RECIPROCAL_B = [round(Fraction(2**23, 128 + f)) for f in range(128)]


def clamp(value, low, high):
    return max(low, min(high, value))


def at(image, row, col):
    return image[clamp(row, 0, len(image) - 1)][clamp(col, 0, len(image[0]) - 1)]


def ninth(total):
    return (total * 7282 + 32768) // 2**16


def scalar_quarter(luma, mask, regs, tables):
    quarter_rows, quarter_cols = len(luma) // 4, len(luma[0]) // 4
    quarter = [(n, k) for n in range(quarter_rows) for k in range(quarter_cols)]
    around3 = [(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

    # Decimation
    qy = [[0] * quarter_cols for _ in range(quarter_rows)]
    qm = [[0] * quarter_cols for _ in range(quarter_rows)]
    for n, k in quarter:
        block = [(4 * n + i, 4 * k + j) for i in range(4) for j in range(4)]
        qy[n][k] = (sum(luma[r][c] for r, c in block) + 8) // 16
        qm[n][k] = (sum(mask[r][c] for r, c in block) + 8) // 16

    # Guided filter coefficients
    a = [[0] * quarter_cols for _ in range(quarter_rows)]
    b = [[0] * quarter_cols for _ in range(quarter_rows)]
    for n, k in quarter:
        g = [at(qy, n + dy, k + dx) // 4 for dy, dx in around3]
        p = [at(qm, n + dy, k + dx) for dy, dx in around3]
        si, sp = sum(g), sum(p)
        sii = sum(x * x for x in g)
        sip = sum(x * y for x, y in zip(g, p))
        v = 9 * sii - si * si + regs["eps"]
        cov = 9 * sip - si * sp
        if v == 0:
            a[n][k] = 0
        else:
            e = v.bit_length() - 1
            m = (v * 64 // 2**e) % 64
            a[n][k] = clamp(cov * RECIPROCAL_A[m] // 2**(e + 5), -512, 511)
        b[n][k] = ninth(sp) - a[n][k] * ninth(si) // 256

    # Box means and base
    mean_a = [[0] * quarter_cols for _ in range(quarter_rows)]
    mean_b = [[0] * quarter_cols for _ in range(quarter_rows)]
    base = [[0] * quarter_cols for _ in range(quarter_rows)]
    for n, k in quarter:
        mean_a[n][k] = ninth(sum(at(a, n + dy, k + dx) for dy, dx in around3))
        mean_b[n][k] = ninth(sum(at(b, n + dy, k + dx) for dy, dx in around3))
        centre = qy[n][k]
        sw = swx = 0
        for (dy, dx), ring in RING.items():
            x = at(qy, n + dy, k + dx)
            w = tables[ring][min(15, abs(x - centre) // 2**regs["range_shift"])]
            sw += w
            swx += w * x
        if sw == 0:
            base[n][k] = centre
        else:
            e = sw.bit_length() - 1
            f = (sw * 128 // 2**e) % 128
            base[n][k] = min(1023, (swx * RECIPROCAL_B[f] + 2**(15 + e))
                             // 2**(16 + e))
    return mean_a, mean_b, base


def scalar_stripe(luma, mask, regs, tables, revision="base"):
    rows, cols = len(luma), len(luma[0])
    if not regs["enable"]:
        return [list(line) for line in luma]
    mean_a, mean_b, base = scalar_quarter(luma, mask, regs, tables)
    around3 = [(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

    out = [[0] * cols for _ in range(rows)]
    for r in range(rows):
        n0, j = (r - 2) // 4, (r - 2) % 4
        gain = 0
        for c in range(cols):
            k0, i = (c - 2) // 4, (c - 2) % 4
            taps = [(n0, 7 - 2 * j, k0, 7 - 2 * i), (n0, 7 - 2 * j, k0 + 1, 1 + 2 * i),
                    (n0 + 1, 1 + 2 * j, k0, 7 - 2 * i), (n0 + 1, 1 + 2 * j, k0 + 1, 1 + 2 * i)]

            def up(field):
                return (sum(wv * wh * at(field, n, k) for n, wv, k, wh in taps) + 32) // 64

            y = luma[r][c]
            refined = clamp((up(mean_a) * (y // 4) + 128) // 256 + up(mean_b), 0, 255)
            low = (sum((2 - abs(dy)) * (2 - abs(dx)) * at(luma, r + dy, c + dx)
                       for dy, dx in around3) + 8) // 16
            window = [at(luma, r + dy, c + dx) // 4
                      for dy in range(-2, 3) for dx in range(-2, 3)]
            s1 = sum(window)
            s2 = sum(x * x for x in window)
            threshold = regs["var_thresh"]
            if revision == "eco":
                threshold += s1 // 8 // 2**regs["mean_shift"]
            if (25 * s2 - s1 * s1) // 256 > threshold:
                target = 0
            else:
                target = regs["strength"] * refined // 256
            if c == 0:
                gain = target
            else:
                gain = clamp(gain + (target - gain) // 2**regs["gain_shift"], 0, 511)
            out[r][c] = clamp(y - gain * (low - up(base)) // 256, 0, 1023)
    return out


# ============================================================================
# Stimulus
# ============================================================================

def random_image(rng, rows, cols, maximum):
    kind = rng.integers(0, 4)
    if kind == 0:
        return maximum * rng.integers(0, 2, size=(rows, cols))
    if kind == 1:
        return maximum - rng.integers(0, 12, size=(rows, cols))
    coarse = rng.integers(0, maximum + 1, size=(rows // 4 + 2, cols // 4 + 2))
    smooth = np.kron(coarse, np.ones((4, 4), dtype=np.int64))[:rows, :cols]
    amplitude = int(rng.choice([0, 2, 8, 40, maximum]))
    noise = rng.integers(-amplitude, amplitude + 1, size=(rows, cols))
    return np.clip(smooth + noise, 0, maximum)


def highlight_image(rng, rows, cols):
    level = 1023 - rng.integers(0, 200) - rng.integers(0, 8, size=(rows, cols))
    pores = rng.integers(0, 20, size=(rows, cols)) == 0
    depth = np.exp2(rng.uniform(2, 9, size=(rows, cols))).astype(np.int64)
    return np.clip(level - np.where(pores, depth, 0), 0, 1023)


def random_regs(rng, rows, cols):
    return {
        "enable":      1,
        "strength":    int(rng.integers(0, 512)),
        "var_thresh":  int(rng.choice([0, rng.integers(0, 400), rng.integers(0, 65536)])),
        "eps":         int(rng.choice([0, rng.integers(0, 4096), rng.integers(0, 65536)])),
        "range_shift": int(rng.integers(0, 8)),
        "gain_shift":  int(rng.integers(0, 8)),
        "width":       cols,
        "height":      rows,
    }


# ============================================================================
# Checks
# ============================================================================

def check_flat(rng):
    # Index-0 ring entries in multiples of 64 keep SW within 8 significant
    # bits, so the normalizer is exact. Other tables bias the base upward by
    # up to 1/128, and a flat image then changes.
    exact_tables = rng.integers(0, 512, size=(6, 16))
    exact_tables[:, 0] = 64 * rng.integers(0, 8, size=6)
    table_sets = (prs_model.default_tables(), np.zeros((6, 16), dtype=np.int64),
                  exact_tables)
    for level in (0, 1, 255, 512, 1000, 1023):
        for tables in table_sets:
            regs = random_regs(rng, 16, 64)
            luma = np.full((16, 64), level, dtype=np.int64)
            mask = rng.integers(0, 256, size=(16, 64))
            result = prs_model.process_stripe(luma, mask, regs, tables)
            if not np.array_equal(result, luma):
                return "level %d changed with %s" % (level, regs)
    return None


def check_disabled(rng):
    for rows, cols in ((16, 64), (20, 72), (64, 1536)):
        regs = random_regs(rng, rows, cols)
        regs["enable"] = 0
        luma = rng.integers(0, 1024, size=(rows, cols))
        mask = rng.integers(0, 256, size=(rows, cols))
        tables = rng.integers(0, 512, size=(6, 16))
        if not np.array_equal(prs_model.process_stripe(luma, mask, regs, tables), luma):
            return "output differs from input with ENABLE clear"
    return None


def check_scalar(rng):
    for case in range(16):
        rows, cols = ((16, 64), (20, 72))[case % 2]
        regs = random_regs(rng, rows, cols)
        tables = rng.integers(0, 512, size=(6, 16))
        if case == 0:
            regs = prs_model.default_regs()
            regs.update(width=cols, height=rows)
            tables = prs_model.default_tables()
        luma = random_image(rng, rows, cols, 1023)
        mask = random_image(rng, rows, cols, 255)

        quarter_luma = prs_model.decimate(luma)
        quarter_mask = prs_model.decimate(mask)
        mean_a, mean_b = prs_model.guided_filter(quarter_luma, quarter_mask, regs["eps"])
        base = prs_model.base_filter(quarter_luma, tables, regs["range_shift"])
        output = prs_model.process_stripe(luma, mask, regs, tables)
        vector = (mean_a, mean_b, base, output)
        scalar = scalar_quarter(luma.tolist(), mask.tolist(), regs, tables.tolist())
        scalar += (scalar_stripe(luma.tolist(), mask.tolist(), regs, tables.tolist()),)

        # Quarter results first, because the output hides most mask errors
        for name, left, right in zip(("mean_a", "mean_b", "base", "output"),
                                     vector, scalar):
            mismatch = np.argwhere(left != np.array(right))
            if mismatch.size:
                r, c = mismatch[0]
                return ("case %d (%d x %d): %s differs at %d points, first "
                        "(%d, %d) model %d, scalar %d, registers %s"
                        % (case, cols, rows, name, len(mismatch), r, c,
                           left[r, c], right[r][c], regs))
    return None


def check_quarter(rng):
    for case in range(8):
        rows, cols = 64, 1536
        regs = random_regs(rng, rows, cols)
        tables = rng.integers(0, 512, size=(6, 16))
        luma = random_image(rng, rows, cols, 1023)
        mask = random_image(rng, rows, cols, 255)

        quarter_luma = prs_model.decimate(luma)
        quarter_mask = prs_model.decimate(mask)
        mean_a, mean_b = prs_model.guided_filter(quarter_luma, quarter_mask, regs["eps"])
        base = prs_model.base_filter(quarter_luma, tables, regs["range_shift"])
        scalar = scalar_quarter(luma.tolist(), mask.tolist(), regs, tables.tolist())
        for name, left, right in zip(("mean_a", "mean_b", "base"),
                                     (mean_a, mean_b, base), scalar):
            mismatch = np.argwhere(left != np.array(right))
            if mismatch.size:
                return "case %d: %s differs at %d points" % (case, name, len(mismatch))
    return None


def check_mean(rng):
    # Every MEAN_SHIFT value against the scalar form, on highlights with
    # pores, where the term decides many detail tests.
    for shift in range(8):
        rows, cols = ((16, 64), (20, 72))[shift % 2]
        regs = random_regs(rng, rows, cols)
        regs.update(strength=400, var_thresh=int(rng.integers(0, 8)),
                    gain_shift=int(rng.integers(0, 3)), mean_shift=shift)
        tables = rng.integers(0, 512, size=(6, 16))
        luma = highlight_image(rng, rows, cols)
        mask = 200 + rng.integers(0, 56, size=(rows, cols))
        eco = prs_model.process_stripe(luma, mask, regs, tables, "eco")
        scalar = np.array(scalar_stripe(luma.tolist(), mask.tolist(), regs,
                                        tables.tolist(), "eco"))
        if not np.array_equal(eco, scalar):
            return ("MEAN_SHIFT %d: %d pixels differ from the scalar form"
                    % (shift, np.count_nonzero(eco != scalar)))
        base = prs_model.process_stripe(luma, mask, dict(regs, mean_shift=0), tables)
        if np.array_equal(eco, base):
            return "MEAN_SHIFT %d: the mean term changed no pixel" % shift

    # The base revision has no field, and a flat image keeps its level
    try:
        prs_model.process_stripe(luma, mask, regs, tables)
        return "the base revision took MEAN_SHIFT %d" % regs["mean_shift"]
    except ValueError:
        pass
    flat = np.full((16, 64), 1000, dtype=np.int64)
    regs = dict(prs_model.default_regs(), width=64, height=16)
    if not np.array_equal(prs_model.process_stripe(flat, flat >> 2, regs,
                                                   prs_model.default_tables(), "eco"), flat):
        return "a flat highlight changed"
    return None


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = np.random.default_rng(seed)
    failures = 0
    for name, check in (("flat", check_flat), ("disabled", check_disabled),
                        ("scalar", check_scalar),
                        ("quarter", check_quarter), ("mean", check_mean)):
        error = check(rng)
        print("%-8s %s" % (name, "PASS" if error is None else "FAIL " + error))
        failures += error is not None
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
