#!/usr/bin/env python3
# ============================================================================
# gen_eco_cases.py : stimulus and expected outputs of the changed revision
# ============================================================================
"""Writes tests/cases/eco/CASE_{stripes,configs,expected}.hex.

The cases of tb/gen_cases.py are written again for the changed revision, and
every configuration but the reset one gets a MEAN_SHIFT of its own. The case
mean_shift is added for the field itself.
"""

import random
import sys

import numpy as np

import gen_cases
from gen_cases import EXACT, HIGHLIGHT, QUIET, Case, Config, image, prs_model

FOLDER = gen_cases.CASES / "eco"
GENERATOR = "tb/gen_eco_cases.py"

# Fewest output pixels that a wrong MEAN_SHIFT must change in a stripe
SENSITIVITY = 32

# ============================================================================
# Base cases with the field
# ============================================================================

# Values 1 to 7 only, so that a context left over from a reset differs from
# the reset value 0. Configurations with equal registers keep equal values,
# because the commit race changes only the tables.
def with_mean_shift(case, seed):
    rng = random.Random(seed)
    values = {}
    for config in case.configs[1:]:
        key = tuple(sorted(config.regs.items()))
        config.regs["mean_shift"] = values.setdefault(key, rng.randrange(1, 8))
    return case


def output(config, stripe, mean_shift):
    regs = dict(config.regs, mean_shift=mean_shift)
    if stripe.rows_sent:
        regs["height"] = stripe.rows_sent
    luma, mask = image(stripe.kind, stripe.seed, regs["height"], regs["width"])
    return prs_model.process_stripe(luma, mask, regs, config.tables, "eco")


def differing(config, stripe, mean_shift, rows=None):
    own = output(config, stripe, config.regs["mean_shift"])[:rows]
    return np.count_nonzero(own != output(config, stripe, mean_shift)[:rows])


# A stripe on the reset configuration after a core reset settles output
# rows 0 and 1, which must show every value that a stale context could hold.
def check_reset_value(case):
    for index, stripe in enumerate(case.stripes):
        if stripe.config != 0:
            continue
        for value in range(1, 8):
            count = differing(case.configs[0], stripe, value, rows=2)
            if count < SENSITIVITY:
                sys.exit("%s stripe %d: MEAN_SHIFT 0 against %d changes only %d pixels of rows 0 and 1"
                         % (case.name, index, value, count))


# ============================================================================
# Mean term
# ============================================================================

def mean_shift():
    """Stripes 0 to 7 take every value, with a new one at every start, and
    run back to back from stripe 1 on. Stripe 8 keeps the active value while
    the host has written the next one, which stripe 9 takes with a commit
    alone. Stripe 10 runs on the reset configuration after a core reset.
    """
    case = Case("mean_shift")
    fields = dict(width=128, height=16, strength=400, var_thresh=6, gain_shift=1)
    for index, value in enumerate((0, 7, 1, 6, 2, 5, 3, 4, 4, 1)):
        case.add(Config(mean_shift=value, **fields), kind=HIGHLIGHT, seed=800 + index,
                 gap=QUIET if index == 0 else 0, flags=EXACT if 1 <= index <= 7 else 0)
    case.add(Config(), kind=HIGHLIGHT, seed=810, gap=QUIET, rows_sent=16)
    check_neighbours(case)
    check_reset_value(case)
    return case


# A stripe must change when it runs with the value of the stripe before or
# after it.
def check_neighbours(case):
    stripes = [stripe for stripe in case.stripes if stripe.config != 0]
    for index, stripe in enumerate(stripes):
        config = case.configs[stripe.config]
        own = config.regs["mean_shift"]
        for other in stripes[max(0, index - 1):index] + stripes[index + 1:index + 2]:
            value = case.configs[other.config].regs["mean_shift"]
            if value == own:
                continue
            count = differing(config, stripe, value)
            if count < SENSITIVITY:
                sys.exit("%s stripe %d: MEAN_SHIFT %d against %d changes only %d pixels"
                         % (case.name, index, own, value, count))


# ============================================================================
# Main
# ============================================================================

def main():
    FOLDER.mkdir(parents=True, exist_ok=True)
    cases = [gen_cases.workload(), gen_cases.edges(), gen_cases.framing(), gen_cases.overlap(),
             gen_cases.commit(), gen_cases.randomized(), gen_cases.registers(),
             gen_cases.resets("reset_core", 8), gen_cases.resets("reset_axi", 9, alternate=False),
             gen_cases.resets("reset_both", 10)]
    cases = [with_mean_shift(case, 900 + index) for index, case in enumerate(cases)]
    cases.append(mean_shift())
    for case in cases:
        pixels = case.write(FOLDER, "eco", GENERATOR)
        print("%-11s %3d stripes %2d configs %7d expected pixels"
              % (case.name, len(case.stripes), len(case.configs), pixels))


if __name__ == "__main__":
    main()
