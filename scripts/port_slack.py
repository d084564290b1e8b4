#!/usr/bin/env python3
# ============================================================================
# port_slack.py : worst port slack per interface from sign-off
# ============================================================================

import re
import sys
from pathlib import Path

GROUPS = [
    ("Pixel input", "in", r"s_axis_.*|rst_n"),
    ("Pixel output", "out", r"m_axis_.*"),
    ("Register input", "in", r"s_axil_(aw|w|ar|b|r)(addr|data|strb|valid|ready|prot)?.*|s_axil_aresetn"),
    ("Register output", "out", r"s_axil_.*|irq"),
    ("Scan input", "in", r"scan_in\[\d+\]|scan_en"),
    ("Scan output", "out", r"scan_out\[\d+\]"),
]

OUTPUT_PORTS = re.compile(r"m_axis_.*|s_axil_(awready|wready|bvalid|bresp.*|arready|rvalid|rdata.*|rresp.*)|irq|scan_out\[\d+\]")


def read_slacks(path, kind):
    if not path.is_file():
        sys.exit(f"port_slack: FAIL no timing facts in {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: FAIL unparsed line in {path}: {line}")
        if fields[2] == kind:
            rows.append(("in", float(fields[4]) * 1000.0, fields[6]))
        elif fields[2] == "output " + kind:
            rows.append(("out", float(fields[4]) * 1000.0, fields[5]))
    if not rows:
        sys.exit(f"port_slack: FAIL no {kind} slack in {path}")
    return rows


def worst(rows, direction, pattern):
    found = None
    for side, slack, port in rows:
        if side != direction or "/" in port or "$" in port:
            continue
        if (direction == "out") != bool(OUTPUT_PORTS.fullmatch(port)):
            continue
        if not re.fullmatch(pattern, port):
            continue
        if found is None or slack < found[0]:
            found = (slack, port)
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py SIGNOFF_DIR")
    timing = Path(sys.argv[1]) / "timing" / "func"
    setup = read_slacks(timing / "SS" / "sta.tsv", "setup")
    hold = read_slacks(timing / "FF" / "sta.tsv", "hold")

    print(f"{'interface':<18}{'setup SS':>10}  {'port':<24}{'hold FF':>10}  port")
    status = 0
    for name, direction, pattern in GROUPS:
        late = worst(setup, direction, pattern)
        early = worst(hold, direction, pattern)
        if late is None or early is None:
            print(f"port_slack: FAIL no timed path for {name}")
            status = 1
            continue
        print(f"{name:<18}{late[0]:>10.1f}  {late[1]:<24}{early[0]:>10.1f}  {early[1]}")
    sys.exit(status)


if __name__ == "__main__":
    main()
