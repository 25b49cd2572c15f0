#!/usr/bin/env python3
# =============================================================================
# check_partition_ports.py : top ports buffered inside their partition
# =============================================================================
"""Checks that every top port without a buffer of the top's own reaches a
single partition pin, and that the partition buffers that port at its pin.

usage: check_partition_ports.py --top TOP.v --partition MODULE=FINAL.v ...
"""

import argparse
import re
import sys


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def strip_name(name):
    return name.strip().lstrip("\\").strip()


def read_module(path, module):
    """Ports by bit and each net's connections, as (cell, instance, pin)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"check_partition_ports: cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\([^;]*\);(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise SystemExit(f"check_partition_ports: no module {module} in {path}")
    body = found.group(1)

    ports = {}
    connections = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declared:
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = strip_name(name)
                if not name:
                    continue
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        assigned = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
        if assigned:
            aliases[strip_name(assigned.group(1))] = strip_name(assigned.group(2))
            continue
        if re.match(r"(wire|reg|assign)\b", statement) or not statement:
            if statement.startswith("assign"):
                raise SystemExit(f"check_partition_ports: {path}: cannot read '{statement[:80]}'")
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"check_partition_ports: {path}: cannot read '{statement[:80]}'")
        cell, name, pins = instance.groups()
        name = strip_name(name)
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            if expression.startswith("{"):
                items = [strip_name(item) for item in expression.strip("{}").split(",")]
                for index, item in enumerate(items):
                    connections.setdefault(item, []).append((cell, name, f"{pin}[{len(items) - 1 - index}]"))
            elif expression:
                connections.setdefault(strip_name(expression), []).append((cell, name, pin))

    # A port joined to a net by an assignment takes that net's cells
    for port, net in aliases.items():
        connections[port] = connections.get(port, []) + connections.get(net, [])
    return ports, connections


def is_buffer(cell):
    return re.match(r"BUFx\d+", cell) is not None


def buffered_at(connections, port, direction):
    """The port's net reaches one buffer and nothing else, at its A or Y pin."""
    cells = connections.get(port, [])
    if len(cells) != 1 or not is_buffer(cells[0][0]):
        return False
    return cells[0][2] == ("A" if direction == "input" else "Y")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Top ports buffered inside their partition")
    parser.add_argument("--top", required=True, help="top level netlist")
    parser.add_argument("--top-module", default="l2c")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a partition's final netlist")
    parser.add_argument("--clock", action="append", default=[], help="a clock port, left to the tree")
    arguments = parser.parse_args()

    top_ports, top_connections = read_module(arguments.top, arguments.top_module)
    if not top_ports:
        raise SystemExit(f"check_partition_ports: {arguments.top} declares no ports")
    partitions = {}
    for item in arguments.partition:
        module, _, path = item.partition("=")
        partitions[module] = read_module(path, module)

    failures = []
    through = 0
    unread = 0
    for port, direction in sorted(top_ports.items()):
        cells = top_connections.get(port, [])
        if port in arguments.clock or not cells or buffered_at(top_connections, port, direction):
            continue
        if any(cell.startswith("TIE") for cell, _, _ in cells):
            continue
        if len(cells) != 1 or cells[0][0] not in partitions:
            failures.append(f"{port} meets {', '.join(f'{i}/{p} ({c})' for c, i, p in cells)} with no buffer")
            continue
        module, instance, pin = cells[0]
        inner_ports, inner_connections = partitions[module]
        if pin not in inner_ports:
            failures.append(f"{port} reaches {instance}/{pin}, which {module} does not declare")
        elif inner_ports[pin] != direction:
            failures.append(f"{port} is an {direction}, and {instance}/{pin} an {inner_ports[pin]}")
        elif direction == "input" and not inner_connections.get(pin):
            unread += 1
        elif not buffered_at(inner_connections, pin, direction):
            inner = inner_connections.get(pin, [])
            failures.append(f"{port} reaches {instance}/{pin}, which {module} does not buffer at its pin "
                            f"({', '.join(f'{i}/{p} ({c})' for c, i, p in inner) or 'no cell'})")
        else:
            through += 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_partition_ports: {through} ports buffered inside a partition, "
          f"{unread} read by no cell there, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
