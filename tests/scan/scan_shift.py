#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
MARKER = [1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1]
MARGIN = 64
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
OFF_CHAIN = ("DFFASR", "ICG")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


class CheckError(Exception):
    pass


class Tee:
    def __init__(self, path):
        self.file = open(path, "w")
        self.stream = sys.stdout

    def write(self, text):
        self.stream.write(text)
        self.file.write(text)

    def flush(self):
        self.stream.flush()
        self.file.flush()


def say(text):
    print(f"scan shift: {text}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Read pin directions of every module in a set of model files
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", body, flags=re.S):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# Split the netlist into tokens, keeping escaped names whole
def tokens(text, start):
    pattern = re.compile(r"\s*(\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|.)", re.S)
    position = start
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.group(1).isspace():
            break
        yield match.group(1), match.start(1), match.end()
        position = match.end()


def net_name(parts):
    name = "".join(parts)
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.parse(top)

    def parse(self, top):
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", self.text)
        if not header:
            raise CheckError(f"no module {top} in the netlist")
        stream = tokens(self.text, header.end())
        statement = []
        start = None
        for token, begin, _ in stream:
            if token == "endmodule":
                break
            if start is None:
                start = begin
            if token == ";":
                self.statement(statement, start, begin + 1)
                statement = []
                start = None
            else:
                statement.append(token)
        else:
            raise CheckError("netlist ends inside its module")

    def statement(self, words, start, end):
        if not words or words[0] == "(":
            return
        kind = words[0]
        if kind in ("input", "output"):
            width = 1
            low = 0
            rest = words[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = abs(high - low) + 1
                low = min(high, low)
                rest = rest[close + 1:]
            target = self.inputs if kind == "input" else self.outputs
            for name in [word for word in rest if word != ","]:
                name = name.lstrip("\\")
                if width == 1:
                    target.add(name)
                else:
                    target.update(f"{name}[{bit}]" for bit in range(low, low + width))
            return
        if kind in ("wire", "inout", "supply0", "supply1", "tri"):
            return
        if kind == "assign":
            equal = words.index("=")
            self.assigns[net_name(words[1:equal])] = net_name(words[equal + 1:])
            return
        if len(words) < 3:
            raise CheckError(f"unparsed statement: {' '.join(words)}")
        cell, name = words[0], words[1].lstrip("\\")
        if words[2] == "#":
            raise CheckError(f"parameters on instance {name} are not expected")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                parts = []
                index += 3
                while True:
                    word = words[index]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    parts.append(word)
                    index += 1
                pins[pin] = parts
            index += 1
        self.instances[name] = {"cell": cell, "pins": pins, "span": (start, end)}

    def connection(self, name, pin):
        parts = self.instances[name]["pins"].get(pin)
        if not parts:
            return None
        return net_name(parts)


def base_cell(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


# Map every net to the cell pin that drives it
def drivers(netlist, directions):
    driven = {}
    unknown = set()
    for name, instance in netlist.instances.items():
        cell = instance["cell"]
        model = directions.get(cell) or directions.get(base_cell(cell) + "_ASAP7_75t_R")
        if model is None:
            unknown.add(cell)
            continue
        for pin, parts in instance["pins"].items():
            if model.get(pin) != "output":
                continue
            for part in " ".join(parts).strip("{} ").split(","):
                part = part.replace(" ", "")
                if part:
                    driven[part.lstrip("\\")] = (name, pin)
    if unknown:
        raise CheckError(f"no model gives the pins of {', '.join(sorted(unknown))}")
    return driven


# Walk one chain back from its scan output to its scan input
def trace_chain(netlist, driven, chain):
    net = f"scan_out[{chain}]"
    stages = []
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            stages.reverse()
            return {"stages": stages, "inversions": inversions, "break": None}
        if net in seen:
            problem = f"loop at net {net}"
            break
        seen.add(net)
        if CONSTANT.match(net):
            problem = f"tied to {net}"
            break
        if net in netlist.inputs:
            problem = f"reaches input port {net}"
            break
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in driven:
            problem = f"net {net} has no driver"
            break
        name, pin = driven[net]
        kind = base_cell(netlist.instances[name]["cell"])
        if kind.startswith("SDFH") and pin == "QN":
            stages.append(("flop", name))
            inversions += 1
            net = netlist.connection(name, "SI")
        elif kind.startswith(("DLL", "DHL")) and pin == "Q":
            stages.append(("latch", name))
            net = netlist.connection(name, "D")
        elif kind.startswith(("BUF", "HB")):
            net = netlist.connection(name, "A")
        elif kind.startswith(("INV", "CKINV")):
            inversions += 1
            net = netlist.connection(name, "A")
        else:
            problem = f"net {net} is driven by {netlist.instances[name]['cell']} {name} pin {pin}"
            break
        if net is None:
            problem = f"{name} has no input connected"
            break
    stages.reverse()
    return {"stages": stages, "inversions": inversions, "break": problem}


# Follow a clock pin back to its port through buffers, inverters and clock gates
def clock_port(netlist, driven, name, pin, cache):
    net = netlist.connection(name, pin)
    path = []
    while net is not None and net not in netlist.inputs:
        if net in cache:
            break
        path.append(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in driven:
            net = None
            break
        source, _ = driven[net]
        kind = base_cell(netlist.instances[source]["cell"])
        if kind.startswith("ICG"):
            net = netlist.connection(source, "CLK")
        elif kind.startswith(("BUF", "HB", "INV", "CKINV")):
            net = netlist.connection(source, "A")
        else:
            net = None
    port = cache.get(net, net)
    for step in path:
        cache[step] = port
    return port


# Tie the SI pin of the middle flop of one chain to 0 in a copy of the netlist
def break_chain(netlist, driven, chain, path):
    flops = [name for kind, name in trace_chain(netlist, driven, chain)["stages"] if kind == "flop"]
    if not flops:
        raise CheckError(f"chain {chain} has no flops to break")
    name = flops[len(flops) // 2]
    start, end = netlist.instances[name]["span"]
    text, count = re.subn(r"\.SI\s*\((\\\S+\s|[^()])*\)", ".SI(1'b0)", netlist.text[start:end])
    if count != 1:
        raise CheckError(f"SI pin of {name} not found")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + text + netlist.text[end:])
    say(f"chain {chain} broken: SI of flop {len(flops) // 2} ({name}) tied to 0 in {path}")


def read_chain_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = int(words[1])
                chains[current] = []
            elif current is None:
                raise CheckError(f"chain report line before any chain: {line.strip()}")
            elif words[0].startswith("scan_out["):
                continue
            elif len(words) == 2:
                name = words[1].replace("\\", "")
                chains[current].append(name)
            else:
                raise CheckError(f"unparsed chain report line: {line.strip()}")
    return chains


def prbs(seed, count):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def find(stream, word):
    size = len(word)
    return [index for index in range(len(stream) - size + 1) if stream[index:index + size] == word]


# Marker, then a different pseudo-random sequence on every chain
def patterns(cycles):
    inverse = [1 - bit for bit in MARKER]
    result = []
    for chain in range(CHAINS):
        stream = MARKER + prbs(0x5A5A5 + 7919 * chain, cycles - len(MARKER))
        if find(stream, MARKER) != [0] or find(stream, inverse):
            raise CheckError(f"marker of chain {chain} is not unique in its pattern")
        result.append(stream)
    return result


# Rewrite the cell names for the kit's models and give scan cells a clock-to-output delay
def simulation_netlist(netlist, directions, clock_gate_models, path):
    wrapped = {}
    pieces = []
    position = 0
    for name, instance in sorted(netlist.instances.items(), key=lambda item: item[1]["span"][0]):
        cell = instance["cell"]
        start, end = instance["span"]
        text = netlist.text[start:end]
        if cell in clock_gate_models:
            replacement = cell
        else:
            kind = base_cell(cell)
            reference = kind + "_ASAP7_75t_R"
            if reference not in directions:
                replacement = cell
            elif kind.startswith(("SDFH", "DLL", "DHL", "DFF")):
                replacement = "scan_delayed_" + kind
                wrapped[replacement] = reference
            else:
                replacement = reference
        text = replacement + text[len(cell):]
        pieces.append(netlist.text[position:start])
        pieces.append(text)
        position = end
    pieces.append(netlist.text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return wrapped


def wrapper_models(wrapped, directions, path):
    lines = ["// Scan cells with a clock-to-output delay", "", "`timescale 1ns/1ps", ""]
    for wrapper, reference in sorted(wrapped.items()):
        pins = directions[reference]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        lines.append(f"module {wrapper} ({', '.join(outputs + inputs)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(pin + '_cell' for pin in outputs)};")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {reference} model ({', '.join(connections)});")
        for pin in outputs:
            lines.append(f"  assign #0.1 {pin} = {pin}_cell;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_simulation(command, files, stimulus, response, cycles, log_path):
    arguments = shlex.split(command) + ["-f", files, f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    say(f"simulating, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in arguments) + "\n")
        try:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
        for line in process.stdout:
            log.write(line)
            log.flush()
            if line.startswith("scan shift:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    say(f"simulation took {time.time() - started:.0f} s, exit status {status}")
    if status != 0:
        raise CheckError(f"simulator exited with status {status}, see {log_path}")


def read_response(path, cycles):
    if not os.path.exists(path):
        raise CheckError(f"no response file {path}")
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, line):
                raise CheckError(f"unparsed response line {len(rows) + 1}: {line!r}")
            rows.append(line.lower())
    if len(rows) != cycles:
        raise CheckError(f"response holds {len(rows)} cycles, {cycles} expected")
    streams = []
    for chain in range(CHAINS):
        column = CHAINS - 1 - chain
        streams.append([row[column] for row in rows])
    return streams


# Compare one chain's output with its input delayed by the chain length
def compare(stimulus, observed, length, inverted):
    marker = "".join(map(str, MARKER))
    text = "".join(observed)
    flipped = "".join("1" if bit == "0" else "0" for bit in marker)
    found = None
    polarity = None
    for word, sense in ((marker, False), (flipped, True)):
        place = text.find(word)
        if place >= 0 and (found is None or place < found):
            found, polarity = place, sense
    compared = 0
    mismatches = 0
    first = None
    for cycle in range(length, len(observed)):
        expected = str(stimulus[cycle - length] ^ int(inverted))
        compared += 1
        if observed[cycle] != expected:
            mismatches += 1
            if first is None:
                first = (cycle, expected, observed[cycle])
    known_early = sum(1 for bit in observed[:length] if bit not in "xz")
    return {"found": found, "polarity": polarity, "compared": compared,
            "mismatches": mismatches, "first": first, "known_early": known_early}


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="guava_prach")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command and options")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-report", default="")
    parser.add_argument("--break-chain", type=int, default=None)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    sys.stdout = Tee(os.path.join(out, "run.log"))
    failures = []

    # Read the cell models
    cell_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*.v")))
    empty = os.path.join(arguments.cells, "empty.v")
    if not cell_files or not os.path.exists(empty):
        raise CheckError(f"no cell models in {arguments.cells}")
    for path in arguments.models + [arguments.bench, arguments.netlist]:
        if not os.path.exists(path):
            raise CheckError(f"missing file {path}")
    directions = read_directions(cell_files + [empty])
    model_directions = read_directions(arguments.models)
    clock_gate_models = {name for name in model_directions if name.startswith("ICG")}
    directions.update(model_directions)
    say(f"{len(directions)} cell and macro models read")

    # Read the netlist, or a copy with one chain broken in the middle
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    if arguments.break_chain is not None:
        path = os.path.join(out, "broken.v")
        break_chain(netlist, drivers(netlist, directions), arguments.break_chain, path)
        say(f"reading {path}")
        netlist = Netlist(path, arguments.top)
    for port in [f"scan_in[{chain}]" for chain in range(CHAINS)] + ["scan_en", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"]:
        if port not in netlist.inputs:
            raise CheckError(f"netlist has no input {port}")
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in netlist.outputs:
            raise CheckError(f"netlist has no output scan_out[{chain}]")
    driven = drivers(netlist, directions)
    scan_flops = {name for name, instance in netlist.instances.items() if base_cell(instance["cell"]).startswith("SDFH")}
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # Trace every chain in the netlist
    chains = [trace_chain(netlist, driven, chain) for chain in range(CHAINS)]
    cache = {}
    on_chain = set()
    for chain, trace in enumerate(chains):
        flops = [name for kind, name in trace["stages"] if kind == "flop"]
        trace["flops"] = flops
        on_chain.update(flops)
        previous = None
        latch_between = False
        for kind, name in trace["stages"]:
            if kind == "latch":
                latch_clock = clock_port(netlist, driven, name, "CLK", cache)
                if previous is not None and latch_clock != previous[0]:
                    failures.append(f"chain {chain}: lockup latch {name} on {latch_clock}, launching flop on {previous[0]}")
                latch_between = True
                continue
            clock = clock_port(netlist, driven, name, "CLK", cache)
            if clock is None:
                failures.append(f"chain {chain}: clock of {name} not traced to a port")
            elif previous is not None and previous[0] != clock and not latch_between:
                failures.append(f"chain {chain}: {previous[1]} on {previous[0]} feeds {name} on {clock} with no lockup latch")
            previous = (clock, name)
            latch_between = False
        latches = [(index, name) for index, (kind, name) in enumerate(trace["stages"]) if kind == "latch"]
        trace["latches"] = latches
        where = ", ".join(f"{name} after flop {index}" for index, name in latches) or "none"
        state = "complete" if trace["break"] is None else f"broken, {trace['break']}"
        say(f"chain {chain} traced: {len(flops)} flops, {trace['inversions']} inversions, lockup latches: {where}, {state}")
        if trace["break"] is not None:
            failures.append(f"chain {chain}: trace broken, {trace['break']}")
    missing = scan_flops - on_chain
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # Count the sequential cells off the chains
    on_chain.update(name for trace in chains for kind, name in trace["stages"] if kind == "latch")
    off_chain = {}
    for name, instance in netlist.instances.items():
        kind = base_cell(instance["cell"])
        if kind.startswith(SEQUENTIAL) and name not in on_chain:
            off_chain[kind] = off_chain.get(kind, 0) + 1
    for kind, count in sorted(off_chain.items()):
        say(f"{count} {kind} on no chain")
        if not kind.startswith(OFF_CHAIN + ("SDFH",)):
            failures.append(f"{count} {kind} on no chain")

    # Compare with the stitch report
    if arguments.chain_report:
        if not os.path.exists(arguments.chain_report):
            raise CheckError(f"missing chain report {arguments.chain_report}")
        report = read_chain_report(arguments.chain_report)
        for chain in range(CHAINS):
            order = [name for _, name in chains[chain]["stages"]]
            if chain not in report:
                failures.append(f"chain {chain}: not in the chain report")
            elif [name.replace("\\", "") for name in order] != report[chain]:
                failures.append(f"chain {chain}: order differs from the chain report ({len(order)} traced, {len(report[chain])} listed)")
            else:
                say(f"chain {chain} order equals the chain report")
    else:
        say("no chain report given, order not compared")

    # Write the simulation inputs
    say("writing the simulation netlist")
    netlist_copy = os.path.join(out, "netlist.v")
    wrapped = simulation_netlist(netlist, directions, clock_gate_models, netlist_copy)
    wrappers = os.path.join(out, "scan_cells.v")
    wrapper_models(wrapped, directions, wrappers)
    longest = max(len(trace["stages"]) for trace in chains)
    cycles = 2 * longest + MARGIN
    stimulus = patterns(cycles)
    stimulus_path = os.path.join(out, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            value = sum(stimulus[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{value:02x}\n")
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        for path in cell_files + [empty] + arguments.models + [wrappers, netlist_copy, arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")
    say(f"{cycles} shift cycles, {len(wrapped)} scan cell types with a clock-to-output delay")

    # Shift and compare
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    run_simulation(arguments.simulator, files, stimulus_path, response, cycles, os.path.join(out, "simulation.log"))
    observed = read_response(response, cycles)
    say("flops are traced in the netlist, found is the length seen in simulation")
    print(f"{'chain':>5} {'flops':>6} {'found':>6} {'inverted':>8} {'compared':>8} {'mismatches':>10}  result")
    for chain, trace in enumerate(chains):
        length = len(trace["flops"])
        inverted = trace["inversions"] % 2 == 1
        result = compare(stimulus[chain], observed[chain], length, inverted)
        found = "none" if result["found"] is None else str(result["found"])
        sense = "-" if result["polarity"] is None else ("yes" if result["polarity"] else "no")
        problems = []
        if result["found"] is None:
            problems.append("marker never seen")
        elif result["found"] != length:
            problems.append(f"marker after {found} cycles, {length} expected")
        elif result["polarity"] != inverted:
            problems.append("marker of the wrong polarity")
        if result["mismatches"]:
            cycle, expected, seen = result["first"]
            problems.append(f"first mismatch at cycle {cycle}, {expected} expected, {seen} seen")
        if result["known_early"]:
            problems.append(f"{result['known_early']} known bits before the chain was full")
        if result["compared"] < length + MARGIN // 2:
            problems.append(f"only {result['compared']} bits compared")
        failures.extend(f"chain {chain}: {problem}" for problem in problems)
        verdict = "FAIL" if any(failure.startswith(f"chain {chain}:") for failure in failures) else "PASS"
        print(f"{chain:>5} {length:>6} {found:>6} {sense:>8} {result['compared']:>8} {result['mismatches']:>10}  {verdict}")
    for failure in failures:
        say(failure)
    say(f"finished in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        say(f"error: {error}")
        status = 1
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        status = 1
    print("SCAN PASS" if status == 0 else "SCAN FAIL", flush=True)
    sys.exit(status)
