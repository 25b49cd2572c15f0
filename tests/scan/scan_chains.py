#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain trace, shift bench and result check
# =============================================================================
import argparse
import glob
import json
import os
import random
import re
import sys

CLOCK_PERIOD_NS = 10
MARGIN_CYCLES   = 128
SEED            = 2024
CHAIN_LIMIT     = 2000

# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name         = name
        self.ports        = {}
        self.buses        = {}
        self.instances    = []
        self.assigns      = []
        self.sinks        = None
        self.pin_nets     = []
        self.assign_sinks = {}

    def port_bits(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell        = cell
        self.name        = name
        self.connections = {}


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value  = value.lstrip("sS")
    digits = value[1:].replace("_", "")
    bits   = digits if value[0] in "bB" else format(int(digits, {"o": 8, "d": 10, "h": 16}[value[0].lower()]), "b")
    width  = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Reader:
    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}' and found '{value}' at token {self.position}")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return module.port_bits(value)

    def skip_to(self, mark):
        while self.take() != mark:
            pass


def read_netlist(path, modules):
    with open(path) as source:
        reader = Reader(tokenize(source.read()))
    module = None
    while reader.peek() is not None:
        word = reader.take()
        if word == "module":
            module = Module(reader.take())
            if module.name in modules:
                raise SyntaxError(f"module {module.name} is defined twice")
            modules[module.name] = module
            reader.skip_to(";")
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            bus = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if bus is not None:
                    module.buses[name] = bus
                if word != "wire":
                    module.ports[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns += zip(left, right)
        else:
            if reader.peek() == "#":
                reader.take("#")
                reader.take("(")
                depth = 1
                while depth:
                    mark = reader.take()
                    depth += {"(": 1, ")": -1}.get(mark, 0)
            instance = Instance(word, reader.take())
            reader.take("(")
            while reader.peek() == ".":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.connections[pin] = [] if reader.peek() == ")" else reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
def is_flop(cell):
    return cell.startswith("SDF")


def is_inverter(cell):
    return cell.startswith("INV")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_lockup(cell):
    return cell.startswith("DLL")


def pin_bit_names(instance, pin, modules):
    bits = instance.connections[pin]
    if instance.cell in modules:
        names = modules[instance.cell].port_bits(pin)
        if len(names) == len(bits):
            return list(zip(names, bits))
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def build_sinks(module, modules):
    module.sinks = {}
    module.pin_nets = []
    for index, instance in enumerate(module.instances):
        nets = {}
        for pin in instance.connections:
            for name, net in pin_bit_names(instance, pin, modules):
                nets[name] = net
                module.sinks.setdefault(net, []).append((index, name))
        module.pin_nets.append(nets)
    module.assign_sinks = {}
    for left, right in module.assigns:
        module.assign_sinks.setdefault(right, []).append(left)


class Frame:
    def __init__(self, module, path, parent=None, instance=None):
        self.module   = module
        self.path     = path
        self.parent   = parent
        self.instance = instance


def next_elements(frame, net, modules):
    """Stops reached from a net through buffers, inverters, lockup latches,
    assigns and ports."""
    stops   = []
    pending = [(frame, net, 0, 0)]
    seen    = set()
    while pending:
        frame, net, parity, latches = pending.pop()
        key = (frame.path, net)
        if key in seen:
            continue
        seen.add(key)
        module = frame.module
        if module.sinks is None:
            build_sinks(module, modules)

        if net.startswith("scan_out") and net in module.port_bits("scan_out"):
            if frame.parent is None:
                stops.append(("port", frame, net, parity, latches))
            else:
                parent = frame.parent
                outer  = parent.module.pin_nets[frame.instance].get(net)
                if outer is not None:
                    pending.append((parent, outer, parity, latches))

        for left in module.assign_sinks.get(net, []):
            pending.append((frame, left, parity, latches))

        for index, pin in module.sinks.get(net, []):
            instance = module.instances[index]
            cell     = instance.cell
            if is_flop(cell) and pin == "SI":
                stops.append(("flop", frame, index, parity, latches))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = module.pin_nets[index].get("Y")
                if output is not None:
                    pending.append((frame, output, parity ^ is_inverter(cell), latches))
            elif is_lockup(cell) and pin == "D":
                output = module.pin_nets[index].get("Q")
                if output is not None:
                    pending.append((frame, output, parity, latches + 1))
            elif cell in modules and pin.startswith("scan_in"):
                inner = Frame(modules[cell], f"{frame.path}{instance.name}/", frame, index)
                pending.append((inner, pin, parity, latches))
    return stops


def all_flops(frame, modules):
    names = []
    for index, instance in enumerate(frame.module.instances):
        if is_flop(instance.cell):
            names.append(frame.path + instance.name)
        elif instance.cell in modules:
            inner = Frame(modules[instance.cell], f"{frame.path}{instance.name}/", frame, index)
            names += all_flops(inner, modules)
    return names


def trace(top, modules):
    root     = Frame(modules[top], "")
    visited  = set()
    chains   = []
    faults   = []
    for start in root.module.port_bits("scan_in"):
        index  = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        chain  = {"index": index, "length": 0, "latches": 0, "parity": 0, "end": None}
        frame, net, parity = root, start, 0
        while True:
            stops = next_elements(frame, net, modules)
            if not stops:
                faults.append(f"chain {index} stops at net {frame.path}{net} after {chain['length']} flops")
                break
            if len(stops) > 1:
                names = [stop_name(stop) for stop in stops[:3]]
                faults.append(f"chain {index} splits at net {frame.path}{net} into {', '.join(names)}")
                break
            kind, frame, where, step, latches = stops[0]
            parity ^= step
            chain["latches"] += latches
            if kind == "port":
                chain["end"] = where
                break
            name = frame.path + frame.module.instances[where].name
            if name in visited:
                faults.append(f"chain {index} reaches flop {name} a second time")
                break
            visited.add(name)
            chain["length"] += 1
            parity ^= 1
            net = frame.module.pin_nets[where].get("QN")
            if net is None:
                faults.append(f"chain {index} reaches flop {name}, whose QN is unconnected")
                break
        chain["parity"] = parity
        if chain["end"] is not None and chain["end"] != f"scan_out[{index}]":
            faults.append(f"chain {index} leaves on {chain['end']}")
        if chain["length"] > CHAIN_LIMIT:
            faults.append(f"chain {index} holds {chain['length']} flops, over the limit of {CHAIN_LIMIT}")
        chains.append(chain)

    flops    = all_flops(root, modules)
    orphans  = [name for name in flops if name not in visited]
    if orphans:
        faults.append(f"{len(orphans)} of {len(flops)} scan flops are on no chain, for example {', '.join(orphans[:3])}")
    return chains, len(flops), faults


def stop_name(stop):
    kind, frame, where, parity, latches = stop
    if kind == "port":
        return where
    return frame.path + frame.module.instances[where].name


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's models are of the RVT cells, so each flavour is made from them by
# name. Every flop gets 10 ps from clock to output, because the clock tree
# has no delay here and a gated branch would otherwise see its neighbour's
# new value in the same time step.
#
# The timing checks of the sequential cells are cut and their delayed inputs
# tied to the pins. Icarus ignores the checks without -gspecify, and their
# condition gates alone took half of the run time.
def untimed(body):
    if "specify" not in body or "altos_" not in body:
        return body
    head, timing = body.split("// Timing", 1)
    delayed = dict.fromkeys(re.findall(r"\bdelayed_(\w+)\b", head.split("// Function")[0]))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return head.rstrip("\t") + ties + "endmodule"


def cell_library(cells, kit, path):
    text = ""
    for name in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))):
        with open(name) as source:
            text += source.read() + "\n"
    primitives = re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M)
    bodies = {}
    for body in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
        bodies[re.match(r"module\s+(\w+)", body).group(1)] = body

    missing = []
    with open(path, "w") as library:
        library.write("`timescale 1ns/10ps\n\n")
        library.write("\n\n".join(dict.fromkeys(primitives)) + "\n\n")
        for cell, connected in sorted(cells.items()):
            match = re.match(r"(\w+_ASAP7_75t_)(R|L|SL|SRAM)$", cell)
            body  = bodies.get(match.group(1) + "R") if match else None
            if body is None:
                if connected:
                    missing.append(cell)
                else:
                    library.write(f"module {cell};\nendmodule\n\n")
                continue
            body = untimed(body.replace(match.group(1) + "R", cell, 1))
            if "altos_dff" in body:
                body = re.sub(r"\bbuf\s*\((QN?)\s*,", r"buf #(0.01) (\1,", body)
            library.write(body + "\n\n")
    return missing


# -----------------------------------------------------------------------------
# Shift bench
# -----------------------------------------------------------------------------
def write_bench(module, cycles, path):
    width = len(module.port_bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", "",
             "  reg              shift_clock = 1'b1;",
             f"  reg  [{width - 1}:0]     scan_in     = '0;",
             f"  wire [{width - 1}:0]     scan_out;",
             f"  reg  [{width - 1}:0]     pattern [0:{cycles - 1}];",
             "  integer          cycle;",
             "  integer          log;", ""]

    connections = []
    for name, direction in module.ports.items():
        bits = len(module.port_bits(name))
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name == "clk" or name.startswith("clk_"):
            value = "shift_clock"
        elif name in ("scan_en", "test_mode") or name.endswith("_n"):
            value = f"{{{bits}{{1'b1}}}}"
        else:
            value = f"{{{bits}{{1'b0}}}}"
        connections.append(f"    .{name}({value})")
    lines += [f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    lines += [f"  always #{CLOCK_PERIOD_NS // 2} shift_clock = ~shift_clock;", "",
              "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    log = $fopen(\"shift.out\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge shift_clock);",
              "      $fdisplay(log, \"%b\", scan_out);",
              "      scan_in = pattern[cycle];",
              "    end",
              "    $fclose(log);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Prepare
# -----------------------------------------------------------------------------
def prepare(arguments):
    modules = {}
    for netlist in arguments.netlist:
        read_netlist(netlist, modules)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {' '.join(arguments.netlist)}")

    chains, flops, faults = trace(arguments.top, modules)
    longest = max(chain["length"] for chain in chains)
    cycles  = longest + MARGIN_CYCLES

    used = {}
    stack = [arguments.top]
    while stack:
        for instance in modules[stack.pop()].instances:
            if instance.cell in modules:
                if instance.cell not in used:
                    stack.append(instance.cell)
                used[instance.cell] = True
            else:
                used[instance.cell] = used.get(instance.cell, False) or any(instance.connections.values())
    cells  = {cell: connected for cell, connected in used.items() if cell not in modules}
    macros = [cell for cell in cells if os.path.exists(os.path.join(arguments.models, cell + ".sv"))]
    for cell in macros:
        del cells[cell]
    missing = cell_library(cells, arguments.kit, os.path.join(arguments.out, "cells.v"))
    if missing:
        sys.exit(f"scan_chains: no model for {', '.join(missing)}")

    write_bench(modules[arguments.top], cycles, os.path.join(arguments.out, "scan_shift_tb.sv"))
    # Each chain shifts its own runs of 1 to 12 equal bits. The long runs keep
    # the logic behind the flops quiet, and every single-bit run still shows
    # a chain one flop too long or too short.
    random.seed(SEED)
    streams = []
    for chain in chains:
        stream = ""
        value  = random.choice("01")
        while len(stream) < cycles:
            stream += value * random.randint(1, 12)
            value   = "1" if value == "0" else "0"
        streams.append((chain["index"], stream[:cycles]))
    width = max(index for index, stream in streams) + 1
    with open(os.path.join(arguments.out, "pattern.mem"), "w") as pattern:
        for cycle in range(cycles):
            row = ["0"] * width
            for index, stream in streams:
                row[width - 1 - index] = stream[cycle]
            pattern.write("".join(row) + "\n")

    sources = [os.path.join(arguments.out, "cells.v")]
    sources += [os.path.join(arguments.models, cell + ".sv") for cell in sorted(macros)]
    sources += arguments.netlist
    sources += [os.path.join(arguments.out, "scan_shift_tb.sv")]
    with open(os.path.join(arguments.out, "sources.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(source) for source in sources) + "\n")

    with open(os.path.join(arguments.out, "chains.json"), "w") as record:
        json.dump({"top": arguments.top, "flops": flops, "cycles": cycles,
                   "chains": chains, "faults": faults}, record, indent=1)
    print(f"{arguments.top}: {len(chains)} chains, {flops} scan flops, {cycles} shift cycles")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def find_delay(sent, seen):
    """Cycles and polarity after which the sent stream appears, if it does."""
    inverted = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(seen) - 32):
        for polarity, stream in ((0, sent), (1, inverted)):
            if seen[delay:] == stream[:len(seen) - delay]:
                return delay, polarity
    return None


def check(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as record:
        design = json.load(record)
    with open(os.path.join(arguments.out, "pattern.mem")) as pattern:
        sent_rows = pattern.read().split()
    output = os.path.join(arguments.out, "shift.out")
    seen_rows = open(output).read().split() if os.path.exists(output) else []

    width  = len(sent_rows[0])
    faults = list(design["faults"])
    if len(seen_rows) != len(sent_rows):
        faults.append(f"the simulation logged {len(seen_rows)} of {len(sent_rows)} cycles")
        seen_rows = []

    print(f"{'chain':<7}{'flops':>7}{'latches':>9}  {'polarity':<10}{'simulation'}")
    for chain in sorted(design["chains"], key=lambda chain: chain["index"]):
        column   = width - 1 - chain["index"]
        length   = chain["length"]
        polarity = "inverted" if chain["parity"] else "true"
        if not seen_rows:
            result = "not run"
        else:
            sent = "".join(row[column] for row in sent_rows)
            seen = "".join(row[column] for row in seen_rows)
            inverted = sent.translate(str.maketrans("01", "10"))
            expected = (inverted if chain["parity"] else sent)[:len(seen) - length]
            if chain["end"] is not None and seen[length:] == expected:
                result = "ok"
            else:
                found = find_delay(sent, seen)
                if found is None:
                    result = "mismatch, the pattern never appears"
                else:
                    delay, flipped = found
                    result = f"mismatch, the pattern appears after {delay} cycles {'inverted' if flipped else 'true'}"
                faults.append(f"chain {chain['index']} shift: {result}")
        print(f"{chain['index']:<7}{length:>7}{chain['latches']:>9}  {polarity:<10}{result}")

    longest = max(chain["length"] for chain in design["chains"])
    print(f"{len(design['chains'])} chains, {design['flops']} scan flops, longest chain {longest} (limit {CHAIN_LIMIT})")
    for fault in faults:
        print(f"fault    {fault}")
    if faults:
        print(f"SCAN SHIFT FAIL {design['top']}")
        return 1
    print(f"SCAN SHIFT PASS {design['top']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--kit", required=True)
    setup.add_argument("--models", required=True)
    setup.add_argument("--out", required=True)
    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
