#!/usr/bin/env python3
# Operators in each register's fan-in cone
"""Reads the elaborated word-level netlist of the synthesis, as JSON, and writes one line for
each register bit: the operators that its fan-in cone holds back to the previous registers,
memories and ports, and whether an adder of the cone takes the register's own value."""

import argparse
import re
import sys
from collections import deque

import json

ADDERS = {"$add", "$sub", "$neg", "$alu", "$macc"}
MULTIPLIERS = {"$mul"}
COMPARES = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not", "$logic_and",
            "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
SELECTS = {"$mux", "$pmux", "$shiftx", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$bmux", "$demux"}
REGISTERS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsr", "$aldff"}
KNOWN = ADDERS | MULTIPLIERS | COMPARES | BITWISE | SELECTS | REGISTERS


def number(text):
    return int(text, 2) if isinstance(text, str) and set(text) <= {"0", "1"} else int(text)


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


def extend(bits, signed, index):
    if index < len(bits):
        return [bits[index]]
    return [bits[-1]] if signed and bits else []


def inputs_of(cell, index):
    """Input bits that output bit `index` of a word-level cell depends on, each with True where
    the bit only steers the cell (a select's control or a shift amount)."""
    kind = cell["type"]
    ports = cell["connections"]
    params = cell.get("parameters", {})
    a = ports.get("A", [])
    b = ports.get("B", [])
    a_signed = number(params.get("A_SIGNED", "0")) != 0
    b_signed = number(params.get("B_SIGNED", "0")) != 0
    data = []
    control = []
    if kind in BITWISE:
        data = extend(a, a_signed, index) + extend(b, b_signed, index)
    elif kind == "$mux":
        data = [a[index], b[index]]
        control = ports["S"]
    elif kind == "$pmux":
        width = len(a)
        data = [a[index]] + b[index::width]
        control = ports["S"]
    elif kind in ADDERS:
        data = [bit for i in range(index + 1) for bit in extend(a, a_signed, i) + extend(b, b_signed, i)]
        data += [bit for port in ("C", "BI", "CI") for bit in ports.get(port, [])]
    elif kind in {"$shiftx", "$shl", "$shr", "$sshl", "$sshr", "$shift"} and not table_lookup(cell):
        data = a
        control = b
    else:
        data = [bit for port, direction in cell.get("port_directions", {}).items()
                if direction == "input" for bit in ports[port]]
        if not data:
            data = [bit for port, bits in ports.items() if port not in ("Y", "Q") for bit in bits]
    return [(bit, False) for bit in data] + [(bit, True) for bit in control]


def table_lookup(cell):
    """A select whose data are constants reads a table."""
    ports = cell["connections"]
    if cell["type"] == "$shiftx":
        return constant(ports["A"])
    if cell["type"] == "$pmux":
        return constant(ports["A"]) and constant(ports["B"])
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="word-level netlist as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    print(f"register cones: {len(module['cells'])} cells in {args.top}")

    # Index every driven bit
    drivers = {}
    unknown = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in KNOWN and not kind.startswith("$"):
            directions = cell.get("port_directions", {})
        elif kind in KNOWN:
            directions = {port: ("output" if port in ("Y", "Q", "X", "CO") else "input")
                          for port in cell["connections"]}
        else:
            unknown.add(kind)
            continue
        for port, direction in directions.items():
            if direction != "output":
                continue
            for index, bit in enumerate(cell["connections"][port]):
                if not isinstance(bit, str):
                    drivers[bit] = (name, port, index)
    if unknown:
        sys.exit(f"register cones: FAIL cells of unknown kind {sorted(unknown)}")

    # Name every register bit
    names = {}
    for net, entry in module["netnames"].items():
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        upto = entry.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str) or bit not in drivers:
                continue
            cell = module["cells"][drivers[bit][0]]
            if cell["type"] not in REGISTERS:
                continue
            index = offset + (len(bits) - 1 - position if upto else position)
            names.setdefault(bit, set()).add(f"{net}[{index}]")
            if len(bits) == 1:
                names[bit].add(net)

    def base(text):
        return re.sub(r"\[[0-9]+\]$", "", text)

    # Tell an index step, an adder that adds a constant to the value of one register, and name
    # that register
    steps = {}

    def index_step(name):
        if name in steps:
            return steps[name]
        cell = module["cells"][name]
        ports = cell["connections"]
        result = None
        if cell["type"] in ("$add", "$sub") and constant(ports["A"]) != constant(ports["B"]):
            found = set()
            seen = set()
            queue = deque(ports["B"] if constant(ports["A"]) else ports["A"])
            while queue:
                bit = queue.popleft()
                if isinstance(bit, str) or bit in seen or bit not in drivers:
                    continue
                seen.add(bit)
                source, port, out = drivers[bit]
                driver = module["cells"][source]
                if driver["type"] in REGISTERS or driver["type"] not in KNOWN:
                    found.add(min((base(text) for text in names.get(bit, ())), default=source))
                    continue
                queue.extend(feed for feed, steering in inputs_of(driver, out))
            if len(found) == 1:
                result = found.pop()
        steps[name] = result
        return result

    # Walk each register bit's cone
    # An operator counts as held when its result reaches the register as data. Behind a compare
    # or a select's control it only decides, as the units' sequencing does.
    lines = []
    registers = 0
    for name, cell in module["cells"].items():
        if cell["type"] not in REGISTERS:
            continue
        for index, q_bit in enumerate(cell["connections"]["Q"]):
            held = set()
            decided = set()
            arithmetic = []
            seen = set()
            queue = deque([(cell["connections"]["D"][index], False)])
            while queue:
                bit, behind = queue.popleft()
                if isinstance(bit, str) or (bit, behind) in seen or bit not in drivers:
                    continue
                seen.add((bit, behind))
                source, port, out = drivers[bit]
                driver = module["cells"][source]
                kind = driver["type"]
                if kind in REGISTERS or kind not in KNOWN:
                    continue
                if kind in ADDERS:
                    role = "adder"
                elif kind in MULTIPLIERS:
                    role = "multiplier"
                elif table_lookup(driver):
                    role = "table"
                elif kind in COMPARES:
                    role = "compare"
                elif kind in SELECTS:
                    role = "select"
                else:
                    role = "logic"
                (decided if behind else held).add(role)
                if role in ("adder", "multiplier") and not behind:
                    arithmetic.append(source)
                for feed, steering in inputs_of(driver, out):
                    queue.append((feed, behind or steering or role == "compare"))

            # An index register holds no arithmetic but index steps: a counter steps its own value
            # and may load others, a copy of a next index steps another register and loads no table
            stepped = {index_step(source) for source in arithmetic}
            own = min((base(text) for text in names.get(q_bit, ())), default=name)
            counter = bool(arithmetic) and None not in stepped and (
                stepped == {own} or "table" not in held)
            registers += 1
            for register_name in sorted(names.get(q_bit, ())):
                lines.append(f"{register_name}\t{','.join(sorted(held)) or '-'}\t"
                             f"{','.join(sorted(decided)) or '-'}\t{'index' if counter else '-'}")

    if registers == 0:
        sys.exit("register cones: FAIL no registers found")
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/register_cones.py from {args.netlist}; do not edit\n")
        handle.write("# register\toperators held\toperators behind a decision\tindex register\n")
        handle.write("\n".join(sorted(lines)) + "\n")
    print(f"register cones: {registers} register bits, {len(lines)} names, written to {args.out}")


if __name__ == "__main__":
    main()
