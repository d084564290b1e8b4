#!/usr/bin/env python3
# ============================================================================
# threshold_slack.py : table of the threshold paths' SS slack
# ============================================================================

import re
import sys
from pathlib import Path


def stop(message):
    sys.exit(f"threshold_slack: FAIL {message}")


# A timed line: delay, time, edge, pin and cell
TIMED = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def register(instance):
    return re.sub(r"\$_\w+$", "", instance)


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


# Arrival at the first pin of the instance, from the clock edge
def clock_arrival(lines, instance):
    edge = None
    for line in lines:
        found = EDGE.match(line)
        if found and edge is None:
            edge = float(found.group(2))
        found = TIMED.match(line)
        if found and found.group(3).startswith(instance + "/"):
            if edge is None:
                return None
            return float(found.group(2)) - edge
    return None


def read_path(text):
    start = re.search(r"^Startpoint: (\S+)", text, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", text, re.MULTILINE)
    lines = text.splitlines()
    split = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if not (start and end and slack) or split is None:
        return None
    launch = clock_arrival(lines[:split], start.group(1))
    capture = clock_arrival(lines[split + 1:], end.group(1))
    if launch is None or capture is None:
        return None
    return {
        "from": register(start.group(1)),
        "to": register(end.group(1)),
        "slack": float(slack.group(1)),
        "launch": launch,
        "capture": capture,
    }


def read_paths(path):
    if not path.is_file():
        stop(f"no report {path}")
    blocks = re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.MULTILINE)[1:]
    if not blocks:
        stop(f"no timed path in {path}")
    rows = []
    for block in blocks:
        row = read_path(block)
        if row is None:
            stop(f"unparsed path in {path}: {block.splitlines()[0]}")
        rows.append(row)
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: threshold_slack.py REPORTS RUN_NAME")
    reports = Path(sys.argv[1])
    name = sys.argv[2]

    targets = sorted(read_paths(reports / "target.rpt"), key=lambda row: bit(row["to"]))
    shift_reports = sorted(reports.glob("mean_shift_*.rpt"), key=lambda path: int(path.stem.rsplit("_", 1)[1]))
    if not shift_reports:
        stop(f"no mean_shift report in {reports}")
    shifts = [min(read_paths(path), key=lambda row: row["slack"]) for path in shift_reports]
    read_word = min(read_paths(reports / "rd_value.rpt"), key=lambda row: row["slack"])

    print(f"threshold_slack: worst setup paths of {name} at SS, ps")
    print(f"{'group':<12}{'slack':>7}{'launch':>8}{'capture':>9}  {'from':<25}to")
    for group, rows in (("target", targets), ("mean_shift", shifts), ("rd_value", [read_word])):
        for row in rows:
            print(f"{group:<12}{row['slack']:>7.1f}{row['launch']:>8.1f}{row['capture']:>9.1f}"
                  f"  {row['from']:<25}{row['to']}")


if __name__ == "__main__":
    main()
