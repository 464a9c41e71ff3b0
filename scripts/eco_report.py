"""Report the ECO stage's cells, nets and fill, and the slack of every path through its new nets."""

import argparse
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


# Read the stage's own counts
def read_counts(path):
    counts = {"masters": {}}
    lines = path.read_text().splitlines()
    patterns = [
        (r"core reset taken from net (\S+)$", "reset"),
        (r"scan: chain (\d+), between (\S+) and (\S+)$", "scan"),
        (r"fill removed: (\d+) cells$", "fill_removed"),
        (r"nets rerouted: (\d+), of them (\d+) with wires before$", "nets"),
        (r"fill added: (\d+) cells$", "fill_added"),
        (r"cells added: (\d+)$", "cells"),
        (r"  (\S+) (\d+)$", "master"),
        (r"wrote (\S+)$", "wrote"),
    ]
    for line in lines:
        for pattern, key in patterns:
            match = re.match(pattern, line)
            if match:
                break
        else:
            raise ReportError(f"unparsed line in {path}: {line}")
        if key == "master":
            counts["masters"][match.group(1)] = int(match.group(2))
        else:
            counts[key] = match.groups()
    for key in ("fill_removed", "nets", "fill_added", "cells", "scan", "wrote"):
        if key not in counts:
            raise ReportError(f"{path} has no line for {key}")
    if sum(counts["masters"].values()) != int(counts["cells"][0]):
        raise ReportError(f"{path}: the cells by master do not add up to the cells added")
    return counts


# Read an endpoint table of the timer
def read_endpoints(path):
    endpoints = []
    group = None
    for line in path.read_text().splitlines():
        if not line.strip() or re.match(r"^-+$", line.strip()):
            continue
        match = re.match(r"^(max_delay/setup|min_delay/hold) group (\S+)$", line)
        if match:
            group = match.group(2)
            continue
        if re.match(r"^\s+Required\s+Actual$", line) or re.match(r"^Endpoint\s+Delay\s+Delay\s+Slack$", line):
            continue
        match = re.match(r"^(\S+)(?: \((\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", line)
        if not match or group is None:
            raise ReportError(f"unparsed line in {path}: {line}")
        endpoints.append((group, match.group(1), float(match.group(5))))
    if not endpoints:
        raise ReportError(f"{path} holds no endpoint")
    return endpoints


def main():
    parser = argparse.ArgumentParser(description="Report the ECO stage against its targets")
    parser.add_argument("--stage", required=True, help="the ECO stage's output folder")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-nets", type=int, required=True)
    args = parser.parse_args()
    stage = Path(args.stage)

    try:
        counts = read_counts(stage / "eco_report.txt")
        setup = read_endpoints(stage / "eco_setup.txt")
        hold = read_endpoints(stage / "eco_hold.txt")
    except (OSError, ReportError) as error:
        print(f"eco report: FAIL, {error}")
        return 1

    failures = []
    cells = int(counts["cells"][0])
    nets = int(counts["nets"][0])
    print(f"eco report: {cells} cells added, target at most {args.max_cells}")
    for master, count in sorted(counts["masters"].items()):
        print(f"  {master:28s} {count:4d}")
    print(f"eco report: {nets} nets rerouted ({counts['nets'][1]} of them routed before), target at most {args.max_nets}")
    print(f"eco report: fill removed {counts['fill_removed'][0]}, fill added {counts['fill_added'][0]}")
    print(f"eco report: flags stitched into chain {counts['scan'][0]} between {counts['scan'][1]} and {counts['scan'][2]}")
    if cells > args.max_cells:
        failures.append(f"{cells} cells added, over {args.max_cells}")
    if nets > args.max_nets:
        failures.append(f"{nets} nets rerouted, over {args.max_nets}")

    # Slack of every path through the new nets
    for title, table in (("setup at the slow corner", setup), ("hold at the fast corner", hold)):
        print(f"eco report: {title}, {len(table)} endpoints")
        for group, endpoint, slack in sorted(table, key=lambda row: row[2]):
            print(f"  {slack:9.2f} ps  {group:9s} {endpoint}")
            if slack < 0:
                failures.append(f"{endpoint} misses {title} by {-slack:.2f} ps")

    if failures:
        for failure in failures:
            print(f"  FAIL {failure}")
        print("eco report: FAIL")
        return 1
    print("eco report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
