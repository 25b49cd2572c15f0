#!/usr/bin/env python3
# =============================================================================
# compare_pins.py : block pins of two revisions against the strip rule
# =============================================================================

import argparse
import csv
import re
import sys

EDGES = ("west", "east", "south", "north")


class ReadError(Exception):
    pass


# =============================================================================
# DEF
# =============================================================================

TOKEN = re.compile(r'"[^"]*"|\S+')


class Revision:
    def __init__(self, path):
        self.path  = path
        self.name  = ""
        self.units = None
        self.die   = None
        self.pins  = {}
        self.order = []


def points(words, units):
    corners = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            corners.append((int(words[index + 1]) / units, int(words[index + 2]) / units))
            index += 4
        else:
            index += 1
    return corners


def turn(orient, x, y):
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FE": (-y, -x), "FS": (x, -y), "FW": (y, x)}
    if orient not in turns:
        raise ReadError(f"unknown orientation {orient}")
    return turns[orient]


def read_pin(words, revision):
    name = words[1].replace("\\", "")
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            corners = points(words[index + 2:end], revision.units)
            layers.append((words[index + 1], corners))
            index = end
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x = int(words[index + 2]) / revision.units
            y = int(words[index + 3]) / revision.units
            orient = words[index + 5]
            for layer, corners in layers:
                turned = [turn(orient, cx, cy) for cx, cy in corners]
                xs = [x + cx for cx, _ in turned]
                ys = [y + cy for _, cy in turned]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            layers = []
            index += 6
            continue
        index += 1
    if name in revision.pins:
        raise ReadError(f"{revision.path}: pin {name} is listed twice")
    revision.pins[name] = pin
    revision.order.append(name)


# Reads the header and the PINS section only, so a routed DEF is read in
# seconds.
def read_def(path):
    revision = Revision(path)
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with handle:
        statement = []
        in_pins = False
        for line in handle:
            line = line.split("#", 1)[0]
            words = TOKEN.findall(line)
            if not words:
                continue
            if not in_pins and words[0] == "PINS":
                if revision.units is None or revision.die is None:
                    raise ReadError(f"{path}: PINS comes before UNITS or DIEAREA")
                in_pins = True
                statement = []
                continue
            if in_pins and words[:2] == ["END", "PINS"]:
                break
            if words[0] == "END" and not statement:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if in_pins:
                if words[0] != "-":
                    raise ReadError(f"{path}: unexpected {words[0]} in PINS")
                read_pin(words, revision)
            elif words[0] == "DESIGN":
                revision.name = words[1]
            elif words[0] == "UNITS":
                revision.units = float(words[3])
            elif words[0] == "DIEAREA":
                corners = points(words[1:], revision.units)
                revision.die = (min(c[0] for c in corners), min(c[1] for c in corners),
                                max(c[0] for c in corners), max(c[1] for c in corners))
        else:
            if not in_pins:
                raise ReadError(f"{path} has no PINS section")
            raise ReadError(f"{path}: PINS has no END")
    return revision


# =============================================================================
# Comparison
# =============================================================================

def edge_of(die, rect, tolerance):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                 "south": rect[1] - die[1], "north": die[3] - rect[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


def same_rect(a, b, tolerance):
    return all(abs(a[index] - b[index]) <= tolerance for index in range(4))


def signal_pins(revision):
    return [name for name in revision.order if revision.pins[name]["use"] not in ("POWER", "GROUND")]


def compare(base, revised, strip_wanted, strip_tolerance, tolerance):
    problems = []
    rows = []

    # Outline
    strip = (base.die[3] - base.die[1]) - (revised.die[3] - revised.die[1])
    if abs(revised.die[0] - base.die[0]) > tolerance or abs(revised.die[2] - base.die[2]) > tolerance:
        problems.append(f"die x range {revised.die[0]:.3f} to {revised.die[2]:.3f} um, base {base.die[0]:.3f} to {base.die[2]:.3f} um")
    if abs(revised.die[1] - base.die[1]) > tolerance:
        problems.append(f"south edge at {revised.die[1]:.3f} um, base {base.die[1]:.3f} um")
    if strip < -tolerance:
        problems.append(f"the die grew by {-strip:.3f} um")
    if strip_wanted is not None and abs(strip - strip_wanted) > strip_tolerance:
        problems.append(f"strip {strip:.3f} um, wanted {strip_wanted:.3f} um")

    # Names
    base_names = signal_pins(base)
    revised_names = signal_pins(revised)
    for name in sorted(set(base_names) - set(revised_names)):
        problems.append(f"{name} is missing in the revision")
    for name in sorted(set(revised_names) - set(base_names)):
        problems.append(f"{name} is new in the revision")

    # Pins
    base_north = []
    revised_north = []
    for name in base_names:
        if name not in revised.pins:
            continue
        before = base.pins[name]
        after = revised.pins[name]
        if not before["shapes"] or not after["shapes"]:
            problems.append(f"{name} is not placed in both revisions")
            continue
        if before["direction"] != after["direction"]:
            problems.append(f"{name} changed direction ({before['direction']} to {after['direction']})")
        if len(before["shapes"]) != len(after["shapes"]):
            problems.append(f"{name} has {len(after['shapes'])} shapes, base {len(before['shapes'])}")
            continue
        edge = edge_of(base.die, before["shapes"][0][1], tolerance)
        revised_edge = edge_of(revised.die, after["shapes"][0][1], tolerance)
        if edge is None:
            problems.append(f"{name} lies on no edge of the base die")
            continue
        if revised_edge != edge:
            problems.append(f"{name} moved from the {edge} edge to {revised_edge or 'inside the die'}")
            continue
        drop = 0.0 if edge != "north" else strip
        for (layer, rect), (new_layer, new_rect) in zip(before["shapes"], after["shapes"]):
            if new_layer != layer:
                problems.append(f"{name} changed layer ({layer} to {new_layer})")
            wanted = (rect[0], rect[1] - drop, rect[2], rect[3] - drop)
            if not same_rect(wanted, new_rect, tolerance):
                moved = (new_rect[0] - wanted[0], new_rect[1] - wanted[1])
                problems.append(f"{name} on the {edge} edge is {moved[0]:+.3f}, {moved[1]:+.3f} um off its place")
        rect = before["shapes"][0][1]
        new_rect = after["shapes"][0][1]
        if edge == "north":
            base_north.append(((rect[0] + rect[2]) / 2, name))
            revised_north.append(((new_rect[0] + new_rect[2]) / 2, name))
        rows.append([name, edge, before["shapes"][0][0], after["shapes"][0][0],
                     f"{rect[0]:.3f}", f"{rect[1]:.3f}", f"{new_rect[0]:.3f}", f"{new_rect[1]:.3f}",
                     f"{new_rect[1] - rect[1]:.3f}"])

    # North order
    base_order = [name for _, name in sorted(base_north)]
    revised_order = [name for _, name in sorted(revised_north)]
    if base_order != revised_order:
        first = next(index for index, pair in enumerate(zip(base_order, revised_order)) if pair[0] != pair[1])
        problems.append(f"north pins change order at position {first} ({base_order[first]} in the base, {revised_order[first]} in the revision)")

    counts = {edge: sum(1 for row in rows if row[1] == edge) for edge in EDGES}
    return strip, counts, rows, problems


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two revisions of a block from their DEFs.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--strip", type=float, help="height given up along the north edge, in um")
    parser.add_argument("--strip-fraction", type=float, help="the same as a fraction of the base die height")
    parser.add_argument("--strip-tolerance", type=float, default=0.05, help="um")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um, for coordinates")
    parser.add_argument("--table", help="CSV file that receives every pin in both revisions")
    parser.add_argument("--verbose", action="store_true", help="list every problem")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        revised = read_def(arguments.revision)
        if base.name != revised.name:
            raise ReadError(f"the DEFs hold designs {base.name} and {revised.name}")
    except (ReadError, ValueError, IndexError) as error:
        print(f"FAIL     read         {error}")
        return 1

    strip_wanted = arguments.strip
    if arguments.strip_fraction is not None:
        strip_wanted = arguments.strip_fraction * (base.die[3] - base.die[1])
    strip, counts, rows, problems = compare(base, revised, strip_wanted, arguments.strip_tolerance, arguments.tolerance)

    if arguments.table:
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pin", "edge", "base_layer", "layer", "base_x_um", "base_y_um", "x_um", "y_um", "dy_um"])
            writer.writerows(rows)

    kept = counts["west"] + counts["east"] + counts["south"]
    text = (f"{base.name}: strip {strip:.3f} um, {kept} west, east and south pins compared in place, "
            f"{counts['north']} north pins compared {strip:.3f} um lower")
    shown = problems if arguments.verbose else problems[:5]
    for problem in shown:
        print(f"         {problem}")
    if len(problems) > len(shown):
        print(f"         and {len(problems) - len(shown)} more")
    print(f"{'FAIL' if problems else 'PASS':<8} {'pins':<12} {text}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
