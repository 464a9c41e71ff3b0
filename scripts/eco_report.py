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


# Components and the text of each net's routing in a DEF
def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            stripped = line.lstrip()
            if section == "components":
                words = stripped.split()
                if words and words[0] == "-":
                    components[words[1]] = (words[2], " ".join(words[3:]))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = [line]
                elif current is not None:
                    nets[current].append(line)
    if not components or not nets:
        raise ReportError(f"{path} has no components or no nets")
    return components, {name: "".join(lines) for name, lines in nets.items()}


def is_fill(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser(description="Report the ECO stage against its targets")
    parser.add_argument("--stage", required=True, help="the ECO stage's output folder")
    parser.add_argument("--start-def", required=True, help="the layout that the ECO started from")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-nets", type=int, required=True)
    args = parser.parse_args()
    stage = Path(args.stage)

    try:
        counts = read_counts(stage / "eco_report.txt")
        setup = read_endpoints(stage / "eco_setup.txt")
        hold = read_endpoints(stage / "eco_hold.txt")
        print(f"eco report: reading {args.start_def} and the ECO's DEF")
        start_components, start_nets = read_def(args.start_def)
        final_components, final_nets = read_def(stage / "guava_prach.def")
    except (OSError, ReportError) as error:
        print(f"eco report: FAIL, {error}")
        return 1

    failures = []

    # Cells and fill from the two layouts
    added = {name: master for name, (master, _) in final_components.items() if name not in start_components}
    removed = {name: master for name, (master, _) in start_components.items() if name not in final_components}
    moved = [name for name, (master, place) in final_components.items()
             if name in start_components and start_components[name] != (master, place) and not is_fill(master)]
    cells_added = {name: master for name, master in added.items() if not is_fill(master)}
    cells_removed = [name for name, master in removed.items() if not is_fill(master)]
    fill_added = sum(1 for master in added.values() if is_fill(master))
    fill_removed = sum(1 for master in removed.values() if is_fill(master))
    masters = {}
    for master in cells_added.values():
        masters[master] = masters.get(master, 0) + 1
    if masters != counts["masters"]:
        raise SystemExit("eco report: FAIL, the cells added in the DEF differ from the stage's own list")

    # Nets whose routing changed, new nets among them
    rerouted = [name for name, text in final_nets.items() if start_nets.get(name) != text]
    new_nets = [name for name in rerouted if name not in start_nets]

    print(f"eco report: {len(cells_added)} cells added, target at most {args.max_cells}")
    for master, count in sorted(masters.items()):
        print(f"  {master:28s} {count:4d}")
    print(f"eco report: {len(cells_removed)} cells removed, {len(moved)} cells moved or changed in master")
    print(f"eco report: {len(rerouted)} nets rerouted ({len(new_nets)} new), target at most {args.max_nets}; "
          f"the stage released {counts['nets'][0]} of them for routing")
    print(f"eco report: fill removed {fill_removed}, fill added {fill_added}")
    print(f"eco report: flags stitched into chain {counts['scan'][0]} between {counts['scan'][1]} and {counts['scan'][2]}")
    if len(cells_added) > args.max_cells:
        failures.append(f"{len(cells_added)} cells added, over {args.max_cells}")
    if len(rerouted) > args.max_nets:
        failures.append(f"{len(rerouted)} nets rerouted, over {args.max_nets}")
    if cells_removed or moved:
        failures.append(f"base cells removed {len(cells_removed)} or moved {len(moved)}")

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
