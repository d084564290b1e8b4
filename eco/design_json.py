#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the changed revision
# ============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPY = "build/eco"

# At most twelve runs per design description. The changed revision keeps
# every run of the base revision but the registers run with ready one cycle
# late, whose AXI4-Lite engine the patch does not touch, and adds its own.
RUNS = [
    "+test=workload",
    "+test=edges",
    "+test=framing",
    "+test=overlap",
    "+test=commit",
    "+test=random",
    "+test=registers +ready=0",
    "+test=registers +ready=2",
    "+test=reset_core",
    "+test=reset_axi",
    "+test=reset_both",
    "+test=mean_shift",
]


def main():
    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = ["%s/%s" % (COPY, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (COPY, name) for name in bench["files"]]
    bench["data"] = ["tests/cases/eco"]
    bench["plusargs"] = RUNS
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
