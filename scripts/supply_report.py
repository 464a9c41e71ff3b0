#!/usr/bin/env python3
"""Memory power, static drop and feed-point currents from a sign-off run.

Reads what sign-off's power and ir checks wrote (the instance power table, and each rail's
node voltages and resistor currents) with the memory powers and feed points of the sign-off
configuration, and prints:
  - each memory's power as sign-off counts it (its own Liberty power at the workload plus the
    configured memory power) against the power that the specification assumes for its type;
  - the worst drop on each rail at the memories and in the logic;
  - the current that each feed point carries at the workload, estimated by giving each
    instance's current to its nearest feed point, so that the grid above the block can be sized.
Stops with an error on a missing file, an unreadable line, or a memory or node without a row.
"""

import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

# The specification's assumed power of a memory at the workload (Power, memories): a
# single-port memory 3 mW, a two-port memory 2 mW
ASSUMED_MW = {
    "fakeram_256x128": 3.0,
    "fakeram_256x64": 3.0,
    "fakeregfile_128x64": 2.0,
    "fakeregfile_64x64": 2.0,
}

# Outline of each memory type in um, from its abstract (floorplan document, Macro row)
MEMORY_SIZE_UM = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeregfile_64x64": (8.36, 28.0),
}


def fail(text):
    sys.exit(f"supply report: {text}")


def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    limits = {}
    include = config.get("include")
    if include:
        limits = tomllib.loads(Path(include).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    sources = config.get("power", {}).get("sources", {})
    if not macro_mw or not sources:
        fail(f"{path}: no memory powers or no feed points")
    return macro_mw, sources


def read_memories(run, macro_mw):
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    rows = []
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{table}:{number}: unreadable line")
            if row[1] in ASSUMED_MW:
                try:
                    liberty_mw = 1000.0 * float(row[5])
                except ValueError:
                    fail(f"{table}:{number}: unreadable power {row[5]!r}")
                if row[1] not in macro_mw:
                    fail(f"{row[1]} has no configured memory power")
                rows.append((row[0], row[1], liberty_mw, float(macro_mw[row[1]])))
    if not rows:
        fail(f"{table}: no memory rows")
    return rows


def read_voltages(path, memories):
    if not path.is_file():
        fail(f"{path} is missing")
    highest = -math.inf
    lowest = math.inf
    values = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: unreadable line")
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                fail(f"{path}:{number}: unreadable line")
            highest = max(highest, voltage)
            lowest = min(lowest, voltage)
            values.append((row[0].replace("\\", ""), voltage, x, y))
    if not values:
        fail(f"{path}: no nodes")
    return values, highest, lowest


def worst_drops(values, memories, ground, nominal):
    worst = {}
    for instance, voltage, x, y in values:
        drop = voltage if ground else nominal - voltage
        kind = "memory" if instance in memories else "logic"
        if kind not in worst or drop > worst[kind][0]:
            worst[kind] = (drop, instance, x, y)
    return worst


def instance_powers(run, macro_mw):
    """Each instance's power at the workload in W, memories with their configured power added."""
    table = run / "power" / "instances.tsv"
    powers = {}
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                powers[row[0].replace("\\", "")] = float(row[5]) + float(macro_mw.get(row[1], 0.0)) / 1000.0
            except (IndexError, ValueError):
                fail(f"{table}:{number}: unreadable line")
    return powers


def memory_outlines(run, memories):
    """Outline of each memory in um, from the layout that sign-off exported."""
    layout = run / "layout" / "final.def"
    if not layout.is_file():
        fail(f"{layout} is missing")
    cells = dict((instance, cell) for instance, cell, _, _ in memories)
    outlines = {}
    units = None
    with layout.open() as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif len(words) > 7 and words[0] == "-" and words[1] in cells and "(" in words:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = MEMORY_SIZE_UM[cells[words[1]]]
                outlines[words[1]] = (x, y, x + width, y + height)
            elif words[:1] == ["NETS"]:
                break
    missing = sorted(set(cells) - set(outlines))
    if units is None or missing:
        fail(f"{layout}: no units or no placement for {missing}")
    return outlines


def feed_currents(values, powers, points, nominal, outlines):
    """Share of the rail current at each feed point at the workload.

    Each cell's current goes to its nearest feed point, and each memory's current is spread
    evenly over its outline in tiles of about 1 um, each tile's share to its nearest point. An
    estimate of how the grid above the block is loaded: the block's own grid also spreads the
    current between neighbouring points, which this leaves out.
    """
    shares = [0.0] * len(points)
    placed = set()

    def nearest(x, y):
        return min(range(len(points)), key=lambda i: (x - points[i][1]) ** 2 + (y - points[i][2]) ** 2)

    for instance, _, x, y in values:
        if instance in placed:
            continue
        if instance not in powers:
            fail(f"{instance} has a node but no row in the power table")
        placed.add(instance)
        current = powers[instance] / nominal
        if instance in outlines:
            x0, y0, x1, y1 = outlines[instance]
            columns, rows = max(1, round(x1 - x0)), max(1, round(y1 - y0))
            for column in range(columns):
                for row in range(rows):
                    tile_x = x0 + (column + 0.5) * (x1 - x0) / columns
                    tile_y = y0 + (row + 0.5) * (y1 - y0) / rows
                    shares[nearest(tile_x, tile_y)] += current / (columns * rows)
        else:
            shares[nearest(x, y)] += current
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/guava_prach.toml")
    parser.add_argument("--run", required=True, help="folder of a sign-off run with power and ir")
    args = parser.parse_args()
    run = Path(args.run)
    macro_mw, sources = read_config(args.config)

    memories = read_memories(run, macro_mw)
    print("Memory power at the workload (mW)")
    print(f"{'instance':28s} {'cell':20s} {'Liberty':>8s} {'added':>6s} {'counted':>8s} {'assumed':>8s}  verdict")
    below = 0
    for instance, cell, liberty_mw, added_mw in sorted(memories):
        counted = liberty_mw + added_mw
        assumed = ASSUMED_MW[cell]
        verdict = "at or above" if counted >= assumed else "BELOW"
        below += counted < assumed
        print(f"{instance:28s} {cell:20s} {liberty_mw:8.4f} {added_mw:6.3f} {counted:8.4f} {assumed:8.1f}  {verdict}")
    print(f"memories counted below their assumed power: {below} of {len(memories)}")

    names = {instance for instance, _, _, _ in memories}
    nominal = None
    for net in sorted(sources):
        values, highest, lowest = read_voltages(run / "ir" / f"{net}.voltage.csv", names)
        ground = lowest >= 0.0 and highest < 0.35
        if not ground:
            nominal = highest
    if nominal is None:
        fail("no supply rail among the rails")
    print(f"\nWorst static drop, against {nominal:.3f} V (the highest node of the supply rail, at a feed point)")
    for net in sorted(sources):
        values, highest, lowest = read_voltages(run / "ir" / f"{net}.voltage.csv", names)
        ground = lowest >= 0.0 and highest < 0.35
        worst = worst_drops(values, names, ground, nominal)
        for kind in ("memory", "logic"):
            if kind not in worst:
                fail(f"{net}: no {kind} node")
            drop, instance, x, y = worst[kind]
            print(f"{net:4s} {kind:7s} {1000 * drop:6.2f} mV  {100 * drop / nominal:5.2f}%  {instance} ({x:.2f}, {y:.2f})")

    powers = instance_powers(run, macro_mw)
    outlines = memory_outlines(run, memories)
    print("\nCurrent at each feed point at the workload (mA): each cell's at its nearest point, each memory's")
    print("spread evenly over its outline;", end=" ")
    print(f"total power {1000 * sum(powers.values()):.2f} mW at {nominal:.3f} V")
    for net in sorted(sources):
        values, _, _ = read_voltages(run / "ir" / f"{net}.voltage.csv", names)
        points = [tuple(point) for point in sources[net]]
        shares = feed_currents(values, powers, points, nominal, outlines)
        currents = [1000 * share for share in shares]
        top = max(range(len(points)), key=lambda i: currents[i])
        low = min(range(len(points)), key=lambda i: currents[i])
        print(f"{net:4s} {len(points)} points: total {sum(currents):.2f}, mean {sum(currents) / len(currents):.2f}, "
              f"least {currents[low]:.2f} at ({points[low][1]}, {points[low][2]}), "
              f"most {currents[top]:.2f} at ({points[top][1]}, {points[top][2]})")

if __name__ == "__main__":
    main()
