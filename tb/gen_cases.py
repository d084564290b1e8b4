#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : generates the testbench stimulus and expected outputs
# ============================================================================
"""Writes tests/cases/CASE_{stripes,configs,expected}.hex for every run.

The input images are not stored. The testbench computes each pixel with the
same integer function as image() below, and only the expected outputs come
from the reference model. Every choice is seeded, so the files are the same
on every run of this script.
"""

import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import prs_model  # noqa: E402

CASES = ROOT / "tests" / "cases"

# ============================================================================
# Record layout
# ============================================================================

QUIET = 0xFFFFFFFF

# flags
EXACT        = 1 << 0
REFUSED      = 1 << 1
TUSER_MIDDLE = 1 << 2
TLAST_EARLY  = 1 << 3
TLAST_MISSED = 1 << 4
STRAY        = 1 << 5
CHECK_STATUS = 1 << 6

# pause word
def pauses(mid=0, row=0, longest=1):
    return mid | (row << 8) | (longest << 16)


# image kinds, of which HIGHLIGHT is drawn by the changed revision's testbench only
PORTRAIT, NOISE, EXTREMES, IMPULSES, HIGHLIGHT = range(5)

# ============================================================================
# Images
# ============================================================================

MASK32 = 0xFFFFFFFF


def mix(x):
    x = x & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def image(kind, seed, rows, cols):
    """(luma, mask) of rows x cols, equal to pixel_of() in prs_tb.sv."""
    r = np.arange(rows, dtype=np.int64)[:, None] + np.zeros((1, cols), dtype=np.int64)
    c = np.arange(cols, dtype=np.int64)[None, :] + np.zeros((rows, 1), dtype=np.int64)
    key = (seed * 0x9E3779B1) & MASK32
    h = mix(key ^ (r << 11) ^ c)

    if kind == PORTRAIT:
        row = r + (seed * 37) % 300
        dx = c - (600 + (seed * 53) % 400)
        dy = row - 300
        e = dx * dx // 2756 + dy * dy // 4225
        skin_luma = 560 + (dx >> 4) - (dy >> 3) - 3 * e + (h & 31) - 16
        skin_luma = skin_luma - np.where(((h >> 8) & 63) == 0, 90, 0)
        skin_mask = np.where(e < 48, 228, 228 - (e - 48) * 12) + ((h >> 16) & 15) - 8
        strand = (c * 13 + row * 5) % 17 < 4
        hair_luma = np.where(strand, 90 + ((h >> 4) & 63), 260 + ((h >> 4) & 127))
        hair_mask = 20 + ((h >> 16) & 15)
        back_luma = 300 + (c >> 2) + (row >> 1) + ((h >> 4) & 63) - 32
        back_mask = (h >> 16) & 15
        luma = np.where(e < 64, skin_luma, np.where(e < 96, hair_luma, back_luma))
        mask = np.where(e < 64, skin_mask, np.where(e < 96, hair_mask, back_mask))
    elif kind == NOISE:
        luma = h & 1023
        mask = (h >> 10) & 255
    elif kind == EXTREMES:
        block = mix(key ^ ((r >> 1) << 11) ^ (c >> 1))
        luma = np.where(block & 1, 1023, np.where((block >> 1) & 1, 0, (block >> 2) & 1023))
        mask = np.where((block >> 12) & 1, 255, np.where((block >> 13) & 1, 0, (block >> 14) & 255))
    elif kind == HIGHLIGHT:
        # Bright skin with sparse pores whose depths spread evenly over
        # 2 to 480 on a log scale
        level = 1012 - 5 * (((r >> 1) + (c >> 3) + seed) & 63)
        depth = ((8 + ((h >> 17) & 7)) << ((h >> 14) & 7)) >> 2
        luma = level + (h & 3) - np.where(((h >> 9) & 31) == 0, depth, 0)
        mask = 200 + ((h >> 20) & 31)
    else:
        impulse = (h & 31) == 0
        luma = np.where(impulse, np.where((h >> 5) & 1, 1023, 0), 512 + ((h >> 6) & 7))
        mask = 128 + ((h >> 16) & 127)
    return np.clip(luma, 0, 1023), np.clip(mask, 0, 255)


# ============================================================================
# Configurations
# ============================================================================

def default_tables():
    return [[int(v) for v in row] for row in prs_model.default_tables()]


class Config:
    def __init__(self, width=1536, height=1080, enable=1, strength=256, var_thresh=200,
                 eps=1296, range_shift=2, gain_shift=2, mean_shift=0, tables=None):
        self.regs = dict(enable=enable, strength=strength, var_thresh=var_thresh, eps=eps,
                         range_shift=range_shift, gain_shift=gain_shift, mean_shift=mean_shift,
                         width=width, height=height)
        self.tables = tables if tables is not None else default_tables()

    def words(self):
        regs = self.regs
        words = [regs["enable"],
                 regs["width"] | (regs["height"] << 16),
                 regs["strength"],
                 regs["var_thresh"],
                 regs["eps"],
                 regs["range_shift"] | (regs["gain_shift"] << 4) | (regs["mean_shift"] << 8)]
        return words + [entry for ring in self.tables for entry in ring]

    def key(self):
        return tuple(self.words())


def random_tables(rng, style):
    if style == "zero":
        return [[0] * 16 for _ in range(6)]
    if style == "full":
        return [[511] * 16 for _ in range(6)]
    if style == "sparse":
        return [[rng.choice((0, 0, 0, rng.randrange(512))) for _ in range(16)] for _ in range(6)]
    if style == "falling":
        return [sorted((rng.randrange(512) for _ in range(16)), reverse=True) for _ in range(6)]
    return [[rng.randrange(512) for _ in range(16)] for _ in range(6)]


def filled_tables(step, offset):
    """Distinct entries, equal to fill_idle_bank() in prs_tb.sv."""
    return [[((16 * ring + index) * step + offset) & 511 for index in range(16)] for ring in range(6)]


def random_config(rng, width, height, enable=1, tables_style="random"):
    return Config(width=width, height=height, enable=enable,
                  strength=rng.choice((0, 511, rng.randrange(512), rng.randrange(512))),
                  var_thresh=rng.choice((0, 65535, rng.randrange(400), rng.randrange(65536))),
                  eps=rng.choice((0, 65535, rng.randrange(4096), rng.randrange(65536))),
                  range_shift=rng.randrange(8), gain_shift=rng.randrange(8),
                  tables=random_tables(rng, tables_style))


# ============================================================================
# Cases
# ============================================================================

class Stripe:
    def __init__(self, config, kind=PORTRAIT, seed=1, gap=0, pause=0, flags=0,
                 rows_sent=0, error_at=(0, 0)):
        self.config = config
        self.kind = kind
        self.seed = seed
        self.gap = gap
        self.pause = pause
        self.flags = flags
        self.rows_sent = rows_sent
        self.error_at = error_at


class Case:
    def __init__(self, name):
        self.name = name
        self.configs = [Config()]
        self.stripes = []

    def config(self, config):
        keys = [known.key() for known in self.configs]
        if config.key() in keys:
            return keys.index(config.key())
        self.configs.append(config)
        return len(self.configs) - 1

    def add(self, config, **fields):
        self.stripes.append(Stripe(self.config(config), **fields))

    def write(self, folder=CASES, revision="base", generator="tb/gen_cases.py"):
        header = "// Generated by %s from the reference model; do not edit.\n" % generator
        expected = []
        records = []
        for stripe in self.stripes:
            config = self.configs[stripe.config]
            width, height = config.regs["width"], config.regs["height"]
            rows = stripe.rows_sent or height
            if stripe.flags & REFUSED:
                base = QUIET
            else:
                base = len(expected)
                regs = dict(config.regs, height=rows)
                luma, mask = image(stripe.kind, stripe.seed, rows, width)
                output = prs_model.process_stripe(luma, mask, regs, config.tables, revision).ravel()
                output = np.concatenate([output, np.zeros((-len(output)) % 3, dtype=np.int64)])
                packed = output[0::3] | (output[1::3] << 10) | (output[2::3] << 20)
                expected.extend(int(word) for word in packed)
            records += [width, height, (stripe.kind << 16) | stripe.seed, stripe.config, base,
                        stripe.gap, stripe.pause, stripe.flags, stripe.rows_sent,
                        (stripe.error_at[0] << 16) | stripe.error_at[1]]

        def dump(suffix, words):
            text = header + "".join("%08x\n" % word for word in words)
            (folder / ("%s_%s.hex" % (self.name, suffix))).write_text(text)

        dump("stripes", [len(self.stripes), len(self.configs)] + records)
        dump("configs", [word for config in self.configs for word in config.words()])
        dump("expected", expected)
        return len(expected) * 3


def workload():
    case = Case("workload")
    config = Config(width=1536, height=16)
    for index in range(4):
        case.add(config, kind=PORTRAIT, seed=11 + index,
                 gap=QUIET if index == 0 else 0, flags=0 if index == 0 else EXACT)
    return case


def edges():
    case = Case("edges")
    seed = iter(range(100, 200))

    # Heights of every residue, back to back. The 20-row stripe has an odd
    # quarter-row count and a smooth image, so its flush rows show a new
    # stripe that picks the wrong coefficient SRAM.
    kinds = (NOISE, IMPULSES, PORTRAIT, NOISE)
    for index, height in enumerate((16, 20, 24, 28)):
        case.add(Config(width=64, height=height), kind=kinds[index], seed=next(seed),
                 gap=QUIET if index == 0 else 0, flags=0 if index == 0 else EXACT)

    # widest after narrowest, then narrowest at the minimum gap
    case.add(Config(width=1536, height=16), kind=PORTRAIT, seed=next(seed), flags=EXACT)
    case.add(Config(width=64, height=16), kind=NOISE, seed=next(seed),
             gap=14 * (1536 - 64), flags=EXACT)

    # pauses inside rows and between rows
    case.add(Config(width=64, height=16), kind=PORTRAIT, seed=next(seed),
             pause=pauses(mid=32, row=96, longest=5))
    case.add(Config(width=128, height=16), kind=EXTREMES, seed=next(seed), gap=5,
             pause=pauses(mid=8, row=160, longest=9))

    # narrower at the minimum gap, then wider again
    case.add(Config(width=64, height=20), kind=NOISE, seed=next(seed),
             gap=14 * (128 - 64), flags=EXACT)
    case.add(Config(width=128, height=16), kind=IMPULSES, seed=next(seed), flags=EXACT)

    # one cycle short of the gap: refused, then taken after a pause
    case.add(Config(width=64, height=16), kind=NOISE, seed=next(seed),
             gap=14 * (128 - 64) - 1, flags=EXACT | REFUSED)
    case.add(Config(width=64, height=16), kind=PORTRAIT, seed=next(seed), gap=QUIET,
             flags=CHECK_STATUS)
    return case


def framing():
    case = Case("framing")
    narrow = Config(width=64, height=16)
    seed = iter(range(200, 300))

    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET)
    case.add(narrow, kind=NOISE, seed=next(seed), flags=TUSER_MIDDLE, error_at=(5, 20))
    case.add(narrow, kind=PORTRAIT, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)
    case.add(narrow, kind=NOISE, seed=next(seed), gap=3, flags=TLAST_EARLY, error_at=(3, 10))
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)
    case.add(narrow, kind=NOISE, seed=next(seed), flags=TLAST_MISSED, error_at=(7, 63))
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)

    # a stray pixel during the flush, then one while idle
    case.add(narrow, kind=EXTREMES, seed=next(seed), gap=40, flags=STRAY)
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET, flags=STRAY)
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)

    # tuser inside a stripe while a commit is pending must not take the commit
    case.add(Config(width=64, height=16, strength=500, var_thresh=1000), kind=PORTRAIT,
             seed=next(seed), gap=QUIET, flags=TUSER_MIDDLE, error_at=(12, 0))
    case.add(Config(width=128, height=16), kind=PORTRAIT, seed=next(seed), gap=0)

    # a refused stripe, its pixels up to the next tuser, and recovery
    case.add(narrow, kind=NOISE, seed=next(seed), gap=14 * 64 - 1, flags=EXACT | REFUSED)
    case.add(narrow, kind=IMPULSES, seed=next(seed), gap=QUIET, flags=CHECK_STATUS)
    case.add(Config(width=64, height=20), kind=NOISE, seed=next(seed), gap=0)
    return case


def overlap():
    case = Case("overlap")
    seed = iter(range(300, 400))
    narrow = Config(width=64, height=16, strength=300)
    wide = Config(width=128, height=16, strength=300)

    # every offset modulo 24, with pauses in the later half
    case.add(narrow, kind=NOISE, seed=next(seed), gap=QUIET)
    for gap in range(24):
        pause = pauses(mid=20, row=64, longest=4) if gap >= 12 else 0
        case.add(narrow, kind=NOISE if gap % 2 else PORTRAIT, seed=next(seed), gap=gap,
                 pause=pause, flags=EXACT if not pause else 0)

    # late offsets: the last flush slot and the first cycle after the flush
    for gap in (100, 450, 14 * 64 - 1, 14 * 64):
        case.add(narrow, kind=NOISE, seed=next(seed), gap=gap, flags=EXACT)

    # wider stripes during the flush
    case.add(wide, kind=EXTREMES, seed=next(seed), gap=7)
    for gap in (1, 13, 22):
        case.add(wide, kind=NOISE, seed=next(seed), gap=gap, flags=EXACT,
                 pause=0 if gap != 13 else pauses(mid=0, row=0))
    case.add(Config(width=1536, height=16, strength=300), kind=PORTRAIT, seed=next(seed), gap=17)

    # Slightly wider, then slightly narrower at the minimum gap: the new
    # stripe's rows 3 and 7 arrive while the flush's own-timer jobs run.
    case.add(narrow, kind=IMPULSES, seed=next(seed), gap=QUIET)
    case.add(Config(width=72, height=16, strength=300), kind=PORTRAIT, seed=next(seed), flags=EXACT)
    case.add(wide, kind=IMPULSES, seed=next(seed), gap=QUIET)
    case.add(Config(width=120, height=16, strength=300), kind=PORTRAIT, seed=next(seed),
             gap=14 * (128 - 120), flags=EXACT)
    return case


def commit():
    case = Case("commit")
    rng = random.Random(5)
    first = Config(width=64, height=16)
    second = random_config(rng, 64, 16)
    second.regs["enable"] = 1
    third_tables = default_tables()
    for index in range(8):
        third_tables[index % 6][rng.randrange(16)] = rng.randrange(512)
    third = Config(width=64, height=16, strength=320, var_thresh=80, tables=third_tables)
    tall = Config(width=64, height=28, strength=second.regs["strength"],
                  var_thresh=second.regs["var_thresh"], eps=second.regs["eps"],
                  range_shift=second.regs["range_shift"], gain_shift=second.regs["gain_shift"],
                  tables=second.tables)

    # s0, s1 with the first set; s2 and s3 with the second; s4 with the third
    case.add(first, kind=PORTRAIT, seed=501, gap=QUIET)
    case.add(first, kind=NOISE, seed=502, flags=EXACT)
    case.add(second, kind=PORTRAIT, seed=503, flags=EXACT)
    case.add(tall, kind=NOISE, seed=504)
    case.add(third, kind=PORTRAIT, seed=505)

    # commit while idle takes the next start
    case.add(Config(width=128, height=16, enable=0), kind=NOISE, seed=506, gap=QUIET)

    # every entry of the idle bank written and used
    case.add(Config(width=64, height=16, strength=400, range_shift=0, tables=filled_tables(29, 3)),
             kind=PORTRAIT, seed=507, gap=QUIET)

    # New ring tables at every start of back-to-back 64 x 16 stripes. Between
    # COMMIT clearing at the end of a flush and the next start there are only
    # two rows, so each set changes three entries of the set that the idle
    # bank then holds: the one of two stripes earlier, or for the second
    # stripe the set of s6.
    race = dict(width=64, height=16, strength=511, var_thresh=65535, range_shift=5, gain_shift=1)
    sets = [random_tables(rng, "random")]
    for index in range(1, RACE_STRIPES):
        before = sets[index - 2] if index >= 2 else filled_tables(29, 3)
        tables = [ring[:] for ring in before]
        for ring, entry in rng.sample(RACE_ENTRIES, 3):
            tables[ring][entry] = (tables[ring][entry] + 128 + rng.randrange(256)) % 512
        sets.append(tables)
    for index, tables in enumerate(sets):
        case.add(Config(tables=tables, **race), kind=NOISE, seed=510 + index,
                 gap=QUIET if index == 0 else 0, flags=0 if index == 0 else EXACT)
    check_race(Config(**race).regs, sets, seeds=range(510, 510 + RACE_STRIPES))
    return case


# Entries that noise images at RANGE_SHIFT 5 use often
RACE_STRIPES = 6
RACE_ENTRIES = [(0, 0)] + [(ring, entry) for ring in range(1, 6) for entry in range(4)]


def check_race(regs, sets, seeds):
    """Each race stripe must show a stale set, a missed commit and an early write.

    A stripe is compared with the set that it replaces in the idle bank and
    with its predecessor's set. The last eight rows of the stripe two earlier,
    whose flush still reads that bank when the host writes it, are compared
    with the new set.
    """
    def output(index, tables):
        luma, mask = image(NOISE, seeds[index], regs["height"], regs["width"])
        return prs_model.process_stripe(luma, mask, regs, tables)

    for index in range(2, len(sets)):
        own = output(index, sets[index])
        stale = np.count_nonzero(own != output(index, sets[index - 2]))
        missed = np.count_nonzero(own != output(index, sets[index - 1]))
        early = np.count_nonzero((output(index - 2, sets[index - 2]) != output(index - 2, sets[index]))[8:])
        if min(stale, missed, early) < 32:
            sys.exit("commit race stripe %d: only %d, %d and %d pixels differ" % (index, stale, missed, early))


def randomized():
    case = Case("random")
    rng = random.Random(6)
    styles = ("random", "zero", "full", "sparse", "falling", "random", "random")
    previous_width = 1536
    for index in range(10):
        width = rng.choice((64, 72, 96, 128, 136, 256))
        height = rng.choice((16, 20, 24, 28, 32))
        config = random_config(rng, width, height, enable=0 if index == 3 else 1,
                               tables_style=styles[index % len(styles)])
        gap = QUIET if index == 0 else max(rng.choice((0, 0, 3, 50)), 14 * (previous_width - width))
        case.add(config, kind=rng.choice((PORTRAIT, NOISE, EXTREMES, IMPULSES)), seed=600 + index, gap=gap)
        previous_width = width
    return case


def registers():
    case = Case("registers")

    # Both banks filled with distinct entries by the testbench. A range
    # shift of 0 spreads the taps over most entries of every ring.
    first = Config(width=64, height=16, strength=400, range_shift=0, tables=filled_tables(37, 11))
    second = Config(width=64, height=16, strength=400, range_shift=0, tables=filled_tables(53, 7))
    case.add(first, kind=PORTRAIT, seed=701, gap=QUIET)
    case.add(first, kind=PORTRAIT, seed=702)
    case.add(second, kind=PORTRAIT, seed=703, gap=QUIET)
    return case


def resets(name, seed, alternate=True):
    """Small stripes to interrupt, then full-width ones started by a reset's end.

    The last three keep the reset value of STRIPE (1,536 x 1,080), because
    nothing can be programmed between a reset and the first cycle after it.
    Only their first 16 rows are sent, which settle output rows 0 and 1.
    """
    case = Case(name)
    rng = random.Random(seed)
    small = random_config(rng, 64, 16)
    small.regs["enable"] = 1
    other = Config(width=64, height=20, strength=450, var_thresh=300)
    for index in range(12):
        case.add(other if alternate and index % 2 else small, kind=rng.choice((PORTRAIT, NOISE)),
                 seed=seed * 100 + index, gap=rng.choice((0, 5, QUIET)))
    for index in range(3):
        case.add(Config(), kind=PORTRAIT, seed=seed * 100 + 50 + index, rows_sent=16)
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    cases = [workload(), edges(), framing(), overlap(), commit(), randomized(), registers(),
             resets("reset_core", 8), resets("reset_axi", 9, alternate=False), resets("reset_both", 10)]
    for case in cases:
        pixels = case.write()
        print("%-11s %3d stripes %2d configs %7d expected pixels"
              % (case.name, len(case.stripes), len(case.configs), pixels))


if __name__ == "__main__":
    main()
