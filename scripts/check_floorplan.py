#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

TARGETS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_targets.toml")


class ReadError(Exception):
    pass


# =============================================================================
# Geometry
# =============================================================================

PLAN_ORIENTATION = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                    "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}


def turn(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "W":
        return -y, x
    if orient == "S":
        return -x, -y
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FE":
        return -y, -x
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    raise ReadError(f"unknown orientation {orient}")


def turn_rect(orient, rect):
    x1, y1 = turn(orient, rect[0], rect[1])
    x2, y2 = turn(orient, rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def width(rect):
    return rect[2] - rect[0]


def height(rect):
    return rect[3] - rect[1]


def area(rect):
    return max(0.0, width(rect)) * max(0.0, height(rect))


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    piece = intersect(a, b)
    return width(piece) > 1e-9 and height(piece) > 1e-9


def contains(outer, inner, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def subtract(rect, cutter):
    if not overlaps(rect, cutter):
        return [rect]
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = intersect(rect, cutter)
    pieces = [(x1, y1, x2, cy1), (x1, cy2, x2, y2), (x1, cy1, cx1, cy2), (cx2, cy1, x2, cy2)]
    return [piece for piece in pieces if area(piece) > 1e-9]


def nearest_side(box, rect):
    centre_x = (rect[0] + rect[2]) / 2
    centre_y = (rect[1] + rect[3]) / 2
    distances = {"west":  centre_x - box[0],
                 "east":  box[2] - centre_x,
                 "south": centre_y - box[1],
                 "north": box[3] - centre_y}
    return min(distances, key=distances.get)


# =============================================================================
# Tokens
# =============================================================================

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise ReadError(f"no END {name}")


def statement_end(tokens, start):
    try:
        return tokens.index(";", start)
    except ValueError:
        raise ReadError(f"statement {tokens[start]} has no ';'")


def plain_name(name):
    return name.replace("\\", "")


# =============================================================================
# LEF
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name     = name
        self.kind     = ""
        self.subkind  = ""
        self.size     = None
        self.origin   = (0.0, 0.0)
        self.pins     = {}


class Library:
    def __init__(self):
        self.macros         = {}
        self.sites          = {}
        self.routing_layers = []

    def macro(self, name):
        if name not in self.macros:
            raise ReadError(f"master {name} is in no LEF given")
        return self.macros[name]

    def layer_rank(self, name):
        if name not in self.routing_layers:
            raise ReadError(f"layer {name} is not a routing layer of the LEFs given")
        return self.routing_layers.index(name)


def read_port(tokens, index, shapes):
    layer = None
    while tokens[index] != "END":
        end = statement_end(tokens, index)
        words = tokens[index:end]
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            if words[1] == "MASK":
                numbers = numbers[1:]
            xs = numbers[0::2]
            ys = numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        index = end + 1
    return index + 1


def read_pin(tokens, index, macro):
    name = tokens[index + 1]
    end = block_end(tokens, index + 2, name)
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    index += 2
    while index < end:
        word = tokens[index]
        if word == "PORT":
            index = read_port(tokens, index + 1, pin["shapes"])
            continue
        stop = statement_end(tokens, index)
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        index = stop + 1
    macro.pins[name] = pin
    return end + 2


def read_macro(tokens, index, library):
    name = tokens[index + 1]
    end = block_end(tokens, index + 2, name)
    macro = Macro(name)
    index += 2
    while index < end:
        word = tokens[index]
        if word == "PIN":
            index = read_pin(tokens, index, macro)
            continue
        if word == "OBS":
            index = read_port(tokens, index + 1, [])
            continue
        stop = statement_end(tokens, index)
        words = tokens[index:stop]
        if word == "CLASS":
            macro.kind = words[1]
            macro.subkind = words[2] if len(words) > 2 else ""
        elif word == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif word == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        index = stop + 1
    if macro.size is None:
        raise ReadError(f"macro {name} has no SIZE")
    library.macros[name] = macro
    return end + 2


def read_lef(path, library):
    tokens = tokens_of(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            index = read_macro(tokens, index, library)
        elif word in ("LAYER", "SITE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if word == "LAYER" and "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                library.routing_layers.append(name)
            if word == "SITE" and "SIZE" in body:
                at = body.index("SIZE")
                library.sites[name] = (float(body[at + 1]), float(body[at + 3]))
            index = end + 2
        elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
            index = block_end(tokens, index + 2, tokens[index + 1]) + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, word) + 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            index = statement_end(tokens, index) + 1


# =============================================================================
# DEF
# =============================================================================

DEF_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "SCANCHAINS",
                "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "STYLES", "FILLS",
                "PINPROPERTIES", "SLOTS")


SHAPE_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class Design:
    def __init__(self):
        self.name        = ""
        self.units       = None
        self.die         = None
        self.rows        = []
        self.components  = {}
        self.pins        = []
        self.blockages   = []
        self.nets        = {}
        self.scan_chains = None
        self.sections    = set()


def points(words, units):
    numbers = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            numbers.append((float(words[index + 1]) / units, float(words[index + 2]) / units))
            index += 4
        else:
            index += 1
    return numbers


def read_component(item, design):
    component = {"master": item[2], "status": "UNPLACED", "at": None, "orient": "N", "halo": None}
    index = 3
    while index < len(item):
        word = item[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["at"] = (float(item[index + 2]) / design.units, float(item[index + 3]) / design.units)
            component["orient"] = item[index + 5]
            index += 6
        elif word == "HALO":
            values = item[index + 1:index + 6]
            if values[0] == "SOFT":
                values = values[1:]
            component["halo"] = [float(value) / design.units for value in values[:4]]
            index += 5
        else:
            index += 1
    design.components[plain_name(item[1])] = component


def read_pin_item(item, design):
    pin = {"name": plain_name(item[1]), "net": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(item):
        word = item[index]
        if word == "NET":
            pin["net"] = plain_name(item[index + 1])
        elif word == "USE":
            pin["use"] = item[index + 1]
        elif word == "PORT" or (word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER") and port is None):
            port = {"shapes": [], "at": None, "orient": "N"}
            pin["ports"].append(port)
        if word in ("LAYER", "POLYGON"):
            layer = item[index + 1]
            end = index + 2
            while end < len(item) and not (item[end] == "+" and item[end + 1] not in SHAPE_OPTIONS):
                end += 1
            corners = points(item[index + 2:end], design.units)
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            port["at"] = (float(item[index + 2]) / design.units, float(item[index + 3]) / design.units)
            port["orient"] = item[index + 5]
            index += 6
            continue
        index += 1
    design.pins.append(pin)


def read_blockage(item, design):
    if item[1] != "PLACEMENT":
        return
    if "PARTIAL" in item:
        return
    corners = []
    index = 2
    while index < len(item):
        if item[index] == "RECT":
            corners = points(item[index + 1:index + 9], design.units)
            design.blockages.append((corners[0][0], corners[0][1], corners[1][0], corners[1][1]))
            index += 9
        else:
            index += 1


def read_net(item, design):
    net = {"connections": [], "layers": set()}
    index = 2
    while index < len(item) and item[index] == "(":
        net["connections"].append((plain_name(item[index + 1]), plain_name(item[index + 2])))
        index += 3
        while item[index] != ")":
            index += 1
        index += 1
    while index < len(item):
        if item[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
            net["layers"].add(item[index + 1])
        index += 1
    design.nets[plain_name(item[1])] = net


def read_scan_chain(item, design):
    chain = {"name": item[1], "flops": []}
    mode = None
    index = 2
    while index < len(item):
        word = item[index]
        if word == "+":
            mode = item[index + 1]
            index += 2
            continue
        if mode in ("FLOATING", "ORDERED"):
            if word == "(":
                if item[index + 1] == "BITS":
                    chain["flops"][-1] = (chain["flops"][-1][0], int(item[index + 2]))
                index += 4
                continue
            chain["flops"].append((plain_name(word), 1))
        index += 1
    design.scan_chains.append(chain)


def read_def(path, library):
    tokens = tokens_of(path)
    design = Design()
    index = 0
    while index < len(tokens):
        word = tokens[index]

        # Sections of items
        if word in DEF_SECTIONS and index + 1 < len(tokens) and tokens[index + 1] not in (";", "END"):
            if design.units is None and word != "VIAS":
                raise ReadError("UNITS must come before the sections")
            design.sections.add(word)
            if word == "SCANCHAINS":
                design.scan_chains = []
            end = block_end(tokens, index + 1, word)
            index = statement_end(tokens, index) + 1
            while index < end:
                if tokens[index] != "-":
                    raise ReadError(f"unexpected {tokens[index]} in {word}")
                stop = statement_end(tokens, index)
                item = tokens[index:stop]
                if word == "COMPONENTS":
                    read_component(item, design)
                elif word == "PINS":
                    read_pin_item(item, design)
                elif word == "BLOCKAGES":
                    read_blockage(item, design)
                elif word == "NETS":
                    read_net(item, design)
                elif word == "SCANCHAINS":
                    read_scan_chain(item, design)
                index = stop + 1
            index = end + 2
            continue

        if word == "PROPERTYDEFINITIONS":
            index = block_end(tokens, index + 1, word) + 2
            continue
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
            break

        # Single statements
        end = statement_end(tokens, index)
        words = tokens[index:end]
        if word == "DESIGN":
            design.name = words[1]
        elif word == "UNITS":
            design.units = float(words[3])
        elif word == "DIEAREA":
            corners = points(words[1:], design.units)
            design.die = (min(c[0] for c in corners), min(c[1] for c in corners),
                          max(c[0] for c in corners), max(c[1] for c in corners))
        elif word == "ROW":
            design.rows.append(row_rect(words, design, library))
        index = end + 1

    if design.units is None or design.die is None:
        raise ReadError(f"{path} has no UNITS or no DIEAREA")
    return design


def row_rect(words, design, library):
    site = words[2]
    if site not in library.sites:
        raise ReadError(f"row site {site} is in no LEF given")
    site_width, site_height = library.sites[site]
    x = float(words[3]) / design.units
    y = float(words[4]) / design.units
    across, up, step_x, step_y = 1, 1, 0.0, 0.0
    if "DO" in words:
        at = words.index("DO")
        across, up = int(words[at + 1]), int(words[at + 3])
    if "STEP" in words:
        at = words.index("STEP")
        step_x, step_y = float(words[at + 1]) / design.units, float(words[at + 2]) / design.units
    return (x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height)


# =============================================================================
# Flow settings
# =============================================================================

ASSIGNMENT = re.compile(r"^(?:(?:export|override)\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|::=|:=|\+=|=)\s*(.*)$")
REFERENCE  = re.compile(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")


def read_settings(path, values):
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")

    def expand(value):
        return REFERENCE.sub(lambda match: values.get(match.group(1), os.environ.get(match.group(1), match.group(0))), value)

    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if words and words[0] in ("include", "-include", "sinclude"):
            # Make looks for an included file from the working directory first.
            for name in words[1:]:
                name = expand(name)
                beside = os.path.join(os.path.dirname(path), name)
                included = name if os.path.exists(name) or not os.path.exists(beside) else beside
                if os.path.exists(included) or words[0] == "include":
                    read_settings(included, values)
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), match.group(3).strip()
        if operator == "?=":
            if name not in values:
                values[name] = os.environ.get(name, expand(value))
        elif operator == "+=":
            values[name] = (values.get(name, "") + " " + expand(value)).strip()
        else:
            values[name] = expand(value)
    return values


# =============================================================================
# Checks
# =============================================================================

PASS    = "PASS"
FAIL    = "FAIL"
NOT_RUN = "NOT RUN"


class Context:
    def __init__(self, arguments, targets, library, design, settings):
        self.arguments = arguments
        self.level     = arguments.level
        self.variant   = arguments.variant
        self.common    = targets["common"]
        self.targets   = targets[arguments.level]
        self.library   = library
        self.design    = design
        self.settings  = settings
        self.problems  = {}

    def core(self):
        if not self.design.rows:
            raise ReadError("the DEF has no ROW, so the core is unknown")
        return bounding_box(self.design.rows)

    def base_design(self):
        if not self.arguments.base_def:
            raise ReadError("the reduced variant needs --base-def of the base revision")
        return read_def(self.arguments.base_def, self.library)

    def placed_box(self, name):
        component = self.design.components[name]
        macro = self.library.macro(component["master"])
        box = turn_rect(component["orient"], (0.0, 0.0, macro.size[0], macro.size[1]))
        return shift(box, component["at"][0] - box[0], component["at"][1] - box[1])

    def placed_shapes(self, name, pin_filter):
        component = self.design.components[name]
        macro = self.library.macro(component["master"])
        box = turn_rect(component["orient"], (0.0, 0.0, macro.size[0], macro.size[1]))
        shapes = []
        for pin_name, pin in macro.pins.items():
            if not pin_filter(pin_name, pin):
                continue
            for layer, rect in pin["shapes"]:
                rect = shift(rect, macro.origin[0], macro.origin[1])
                rect = turn_rect(component["orient"], rect)
                shapes.append(shift(rect, component["at"][0] - box[0], component["at"][1] - box[1]))
        return shapes


def summary(problems, verbose):
    if not problems:
        return ""
    text = "; " + "; ".join(problems[:3])
    if len(problems) > 3:
        text += f"; and {len(problems) - 3} more"
    if verbose:
        text += "".join("\n           " + problem for problem in problems)
    return text


# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

def check_die(context):
    die = context.design.die
    if context.variant == "base":
        low, high = context.targets["aspect_ratio"]
        ratio = width(die) / height(die)
        status = PASS if low <= ratio <= high else FAIL
        return status, f"{width(die):.2f} x {height(die):.2f} um, ratio {ratio:.2f} (target {low} to {high})"

    base = context.base_design().die
    tolerance = context.targets["die_tolerance_um"]
    wanted = height(base) * (1.0 - context.targets["strip_fraction"])
    good = abs(height(die) - wanted) <= tolerance and abs(width(die) - width(base)) <= tolerance
    good = good and abs(die[1] - base[1]) <= tolerance
    return (PASS if good else FAIL,
            f"{width(die):.2f} x {height(die):.2f} um against base {width(base):.2f} x {height(base):.2f} um "
            f"(target height {wanted:.2f} um, same width and south edge)")


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

def check_utilization(context):
    low, high = context.targets["utilization_pct"][context.variant]
    core = context.core()
    macro_area = 0.0
    cell_area = 0.0
    for component in context.design.components.values():
        macro = context.library.macro(component["master"])
        size = macro.size[0] * macro.size[1]
        if macro.kind == "BLOCK":
            macro_area += size
        elif (macro.kind == "CORE" and macro.subkind != "SPACER") or macro.kind == "ENDCAP":
            cell_area += size
    percent = 100.0 * (macro_area + cell_area) / area(core)
    status = PASS if low <= percent <= high else FAIL
    return status, (f"{percent:.1f}% of a {width(core):.2f} x {height(core):.2f} um core "
                    f"({macro_area:.0f} um2 macros, {cell_area:.0f} um2 cells and taps; target {low} to {high}%)")


def check_top_utilization(context):
    limit = context.targets["own_utilization_pct_max"]
    core = context.core()
    partitions = [name for name, component in context.design.components.items()
                  if component["master"] in context.targets["partitions"]]
    if not partitions:
        return FAIL, "no partition instance found"
    taken = 0.0
    for name in partitions:
        if context.design.components[name]["at"] is None:
            return FAIL, f"{name} is not placed"
        box = context.placed_box(name)
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
            taken += area(clipped)
    own_area = area(core) - taken
    macro_area = 0.0
    cell_area = 0.0
    for name, component in context.design.components.items():
        if name in partitions:
            continue
        macro = context.library.macro(component["master"])
        size = macro.size[0] * macro.size[1]
        if macro.kind == "BLOCK":
            macro_area += size
        elif (macro.kind == "CORE" and macro.subkind != "SPACER") or macro.kind == "ENDCAP":
            cell_area += size
    percent = 100.0 * (macro_area + cell_area) / own_area
    status = PASS if percent <= limit else FAIL
    return status, (f"{percent:.1f}% of the top's own {own_area:.0f} um2 "
                    f"({macro_area:.0f} um2 macros, {cell_area:.0f} um2 cells and taps; limit {limit}%)")


# -----------------------------------------------------------------------------
# Channels between partitions
# -----------------------------------------------------------------------------

def check_channels(context):
    limit = context.targets["channel_max_um"]
    open_gaps = {frozenset(pair) for pair in context.targets["open_gaps"]}
    partitions = sorted(name for name, component in context.design.components.items()
                        if component["master"] in context.targets["partitions"])
    if len(partitions) < 2:
        return FAIL, f"{len(partitions)} partition instances found"
    for name in partitions:
        if context.design.components[name]["at"] is None:
            return FAIL, f"{name} is not placed"
    boxes = {name: context.placed_box(name) for name in partitions}

    problems = []
    widest = 0.0
    pairs = 0
    for first_index, first in enumerate(partitions):
        for second in partitions[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlaps(a, b):
                problems.append(f"{first} overlaps {second}")
                continue
            beside = min(a[3], b[3]) - max(a[1], b[1])
            above = min(a[2], b[2]) - max(a[0], b[0])
            if beside > 1e-6:
                gap = max(b[0] - a[2], a[0] - b[2])
                between = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif above > 1e-6:
                gap = max(b[1] - a[3], a[1] - b[3])
                between = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            if any(overlaps(between, boxes[other]) for other in partitions if other not in (first, second)):
                continue
            if frozenset((first, second)) in open_gaps:
                continue
            pairs += 1
            widest = max(widest, gap)
            if gap > limit + 1e-6:
                problems.append(f"{first} to {second} {gap:.2f} um")

    text = f"{pairs} facing pairs, widest {widest:.2f} um (limit {limit} um)" + summary(problems, context.arguments.verbose)
    return (FAIL if problems else PASS), text


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def signal_pin(pin_name, pin):
    return pin["use"] not in ("POWER", "GROUND")


def keepout_problems(context, name, box, core):
    depth = context.common["keepout_min_um"]
    halo = context.design.components[name]["halo"] or [0.0, 0.0, 0.0, 0.0]
    strips = {"west":  ((box[0] - depth, box[1], box[0], box[3]), halo[0]),
              "south": ((box[0], box[1] - depth, box[2], box[1]), halo[1]),
              "east":  ((box[2], box[1], box[2] + depth, box[3]), halo[2]),
              "north": ((box[0], box[3], box[2], box[3] + depth), halo[3])}
    open_sides = []
    for side, (strip, halo_depth) in strips.items():
        strip = intersect(strip, core)
        if area(strip) < 1e-9 or halo_depth >= depth - 1e-9:
            continue
        free = [intersect(row, strip) for row in context.design.rows if overlaps(row, strip)]
        for blockage in context.design.blockages:
            free = [piece for rect in free for piece in subtract(rect, blockage)]
        if sum(area(rect) for rect in free) > 1e-6:
            open_sides.append(side)
    return open_sides


def check_macros(context):
    core = context.core()
    components = context.design.components
    problems = []
    memories = []
    partitions = []
    for name, component in sorted(components.items()):
        if context.library.macro(component["master"]).kind != "BLOCK":
            continue
        if component["master"] in context.targets.get("partitions", []):
            partitions.append(name)
        else:
            memories.append(name)
        if component["at"] is None:
            problems.append(f"{name} not placed")
        elif not contains(core, context.placed_box(name)):
            problems.append(f"{name} outside the core")

    # Partition orientation
    for name, wanted in context.targets.get("orientation", {}).items():
        if name not in components:
            problems.append(f"{name} missing")
        elif PLAN_ORIENTATION[components[name]["orient"]] != wanted:
            problems.append(f"{name} in {PLAN_ORIENTATION[components[name]['orient']]}, plan {wanted}")

    # Memory pin edges and keep-outs
    escape = context.common["macro_escape_min_um"]
    facing = context.targets.get("macro_pins_face")
    for name in memories:
        if components[name]["at"] is None:
            continue
        box = context.placed_box(name)
        shapes = context.placed_shapes(name, signal_pin)
        if not shapes:
            raise ReadError(f"the LEF of {components[name]['master']} has no signal pin shapes")
        votes = {}
        for shape in shapes:
            side = nearest_side(box, shape)
            votes[side] = votes.get(side, 0) + 1
        pin_side = max(votes, key=votes.get)
        if facing and pin_side != facing:
            problems.append(f"{name} pins face {pin_side}, plan {facing}")
        room = {"west": box[0] - core[0], "east": core[2] - box[2],
                "south": box[1] - core[1], "north": core[3] - box[3]}[pin_side]
        if room < escape - 1e-6:
            problems.append(f"{name} pins face the {pin_side} core edge at {room:.2f} um")
        open_sides = keepout_problems(context, name, box, core)
        if open_sides:
            problems.append(f"{name} has no keep-out on its {', '.join(open_sides)} side")

    wanted_count = context.targets["memory_macros"]
    if len(memories) != wanted_count:
        problems.append(f"{len(memories)} memory macros, plan {wanted_count}")
    text = f"{len(memories)} memory macros"
    if partitions:
        text += f" and {len(partitions)} partitions"
    text += " checked for placement, orientation and keep-outs" + summary(problems, context.arguments.verbose)
    return (FAIL if problems else PASS), text


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def pin_rule(rules, name):
    for rule in rules:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["ports"]):
            return rule
    return None


def pin_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["at"] is None:
            continue
        for layer, rect in port["shapes"]:
            shapes.append((layer, shift(turn_rect(port["orient"], rect), port["at"][0], port["at"][1])))
    return shapes


def pin_edge(die, rect, tolerance):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                 "south": rect[1] - die[1], "north": die[3] - rect[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


# The west and east pins keep their place in both revisions, so they lie in
# the part of the spine that is top-level area in both. The reduced revision
# moves the spine down by half of the strip.
def spine_band(context):
    die = context.design.die
    height = die[3] - die[1]
    strip = context.targets["strip_fraction"] * height
    if context.arguments.variant == "reduced":
        strip = strip / (1.0 - context.targets["strip_fraction"])
    south = max(context.placed_box(name)[3] for name in context.targets["south_partitions"])
    north = min(context.placed_box(name)[1] for name in context.targets["north_partitions"])
    if context.arguments.variant == "reduced":
        return south + strip / 2 - die[1], north - die[1]
    return south - die[1], north - strip / 2 - die[1]


def check_pins(context):
    die = context.design.die
    rules = context.targets["pins"]
    tolerance = context.common["pin_edge_tolerance_um"]
    problems = []
    counts = {}
    signal_pins = [pin for pin in context.design.pins if pin["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        return FAIL, "the DEF has no signal pins"

    for pin in signal_pins:
        name = pin["name"]
        rule = pin_rule(rules, name)
        if rule is None:
            problems.append(f"{name} matches no pin rule")
            continue
        shapes = pin_shapes(pin)
        if not shapes:
            problems.append(f"{name} not placed")
            continue
        for layer, rect in shapes:
            edge = pin_edge(die, rect, tolerance)
            if edge not in rule["edges"]:
                problems.append(f"{name} on the {edge or 'inside'} edge, plan {' or '.join(rule['edges'])}")
                continue
            counts[edge] = counts.get(edge, 0) + 1
            if "layers" in rule and layer not in rule["layers"]:
                problems.append(f"{name} on {layer}, plan {' or '.join(rule['layers'])}")
            if "band_y_um" in rule:
                low, high = spine_band(context) if rule["band_y_um"] == "spine" else rule["band_y_um"]
                if rect[1] - die[1] < low - 1e-6 or rect[3] - die[1] > high + 1e-6:
                    problems.append(f"{name} at y {rect[1] - die[1]:.3f} um, outside {low} to {high}")
            if "under" in rule:
                owner = rule["under"]
                if owner not in context.design.components:
                    problems.append(f"{name} must lie under {owner}, which is missing")
                else:
                    box = context.placed_box(owner)
                    if rect[0] < box[0] - 1e-6 or rect[2] > box[2] + 1e-6:
                        problems.append(f"{name} at x {rect[0]:.3f} um, not under {owner}")

    placed = ", ".join(f"{counts[edge]} {edge}" for edge in ("west", "east", "south", "north") if edge in counts)
    text = f"{len(signal_pins)} pins ({placed or 'none on a planned edge'})" + summary(problems, context.arguments.verbose)
    return (FAIL if problems else PASS), text


def check_revision(context):
    base = context.base_design()
    die = context.design.die
    tolerance = context.common["pin_edge_tolerance_um"]
    kept_edges = ("west", "east", "south")
    base_pins = {pin["name"]: pin_shapes(pin) for pin in base.pins if pin["use"] not in ("POWER", "GROUND")}
    pins = {pin["name"]: pin_shapes(pin) for pin in context.design.pins if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    if set(base_pins) != set(pins):
        problems.append(f"{len(set(base_pins) ^ set(pins))} pins differ between the revisions")

    base_north = []
    north = []
    kept = 0
    for name in sorted(set(base_pins) & set(pins)):
        if not base_pins[name] or not pins[name]:
            problems.append(f"{name} not placed in both revisions")
            continue
        base_layer, base_rect = base_pins[name][0]
        layer, rect = pins[name][0]
        edge = pin_edge(base.die, base_rect, tolerance)
        if edge in kept_edges:
            moved = max(abs(rect[index] - base_rect[index]) for index in range(4))
            if layer != base_layer or moved > 1e-6:
                problems.append(f"{name} moved {moved:.3f} um or changed layer ({base_layer} to {layer})")
            kept += 1
        elif edge == "north":
            base_north.append((base_rect[0], name))
            north.append((rect[0], name))
            if abs((die[3] - rect[3]) - (base.die[3] - base_rect[3])) > 1e-6:
                problems.append(f"{name} did not move with the north edge")
    if [name for _, name in sorted(base_north)] != [name for _, name in sorted(north)]:
        problems.append("north pins changed order")

    text = (f"{kept} west, east and south pins kept, {len(north)} north pins moved with the edge"
            + summary(problems, context.arguments.verbose))
    return (FAIL if problems else PASS), text


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

def check_layers(context):
    library = context.library
    top_wanted = context.targets["max_routing_layer"]
    bottom_wanted = context.common["min_routing_layer"]
    problems = []
    maximum = context.settings.get("MAX_ROUTING_LAYER")
    minimum = context.settings.get("MIN_ROUTING_LAYER")
    if maximum is None or minimum is None:
        raise ReadError("the settings set no MAX_ROUTING_LAYER or no MIN_ROUTING_LAYER")
    if maximum != top_wanted:
        problems.append(f"MAX_ROUTING_LAYER {maximum}, plan {top_wanted}")
    if library.layer_rank(minimum) < library.layer_rank(bottom_wanted) or library.layer_rank(minimum) > library.layer_rank(maximum):
        problems.append(f"MIN_ROUTING_LAYER {minimum} outside {bottom_wanted} to {maximum}")

    top_rank = library.layer_rank(top_wanted)
    pin_layers = set()
    for pin in context.design.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin_shapes(pin):
            pin_layers.add(layer)
            if library.layer_rank(layer) > top_rank:
                problems.append(f"pin {pin['name']} on {layer}")
    wire_layers = set()
    for name, net in context.design.nets.items():
        for layer in net["layers"]:
            if layer in library.routing_layers:
                wire_layers.add(layer)
                if library.layer_rank(layer) > top_rank:
                    problems.append(f"net {name} routed on {layer}")

    text = (f"MIN_ROUTING_LAYER {minimum}, MAX_ROUTING_LAYER {maximum}, pins on {' '.join(sorted(pin_layers)) or 'none'}, "
            f"signal wires on {' '.join(sorted(wire_layers)) or 'none'} (plan {bottom_wanted} to {top_wanted})")
    return (FAIL if problems else PASS), text + summary(problems, context.arguments.verbose)


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def signal_pins_of(macro, direction):
    return [name for name, pin in macro.pins.items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def scan_cell(macro):
    return macro.kind == "CORE" and "SI" in macro.pins and "SE" in macro.pins


def lockup_cell(macro):
    return macro.kind == "CORE" and macro.name.startswith("DLL")


def buffer_cell(macro):
    return (macro.kind == "CORE" and not scan_cell(macro)
            and len(signal_pins_of(macro, "INPUT")) == 1 and len(signal_pins_of(macro, "OUTPUT")) == 1)


def trace_chains(context):
    design = context.design
    library = context.library
    if "NETS" not in design.sections:
        raise ReadError("the DEF has scan flops but no NETS section to trace chains")
    net_of = {}
    for name, net in design.nets.items():
        for connection in net["connections"]:
            net_of[connection] = name

    # Next scan input, through buffers, inverters and lockup latches
    def next_stops(net_name):
        stops = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in design.nets:
                continue
            seen.add(current)
            for component, pin in design.nets[current]["connections"]:
                if component == "PIN":
                    if fnmatch.fnmatchcase(pin, "scan_out*"):
                        stops.append(("port", pin))
                    continue
                macro = library.macro(design.components[component]["master"])
                if scan_cell(macro) and pin == "SI":
                    stops.append(("flop", component))
                elif lockup_cell(macro) and pin == "D":
                    if (component, "Q") in net_of:
                        pending.append(net_of[(component, "Q")])
                elif buffer_cell(macro) and pin in signal_pins_of(macro, "INPUT"):
                    output = signal_pins_of(macro, "OUTPUT")[0]
                    if (component, output) in net_of:
                        pending.append(net_of[(component, output)])
                elif macro.kind == "BLOCK" and fnmatch.fnmatchcase(pin, "scan_in*"):
                    stops.append(("partition", component))
        return stops

    chains = []
    problems = []
    starts = sorted(pin["name"] for pin in design.pins if fnmatch.fnmatchcase(pin["name"], "scan_in*"))
    for start in starts:
        net_name = net_of.get(("PIN", start))
        flops = []
        while net_name is not None:
            stops = next_stops(net_name)
            if len(stops) != 1:
                if flops or stops:
                    after = flops[-1] if flops else start
                    problems.append(f"chain from {start} {'branches' if stops else 'ends'} after {after}")
                break
            kind, name = stops[0]
            if kind == "port":
                chains.append({"name": start, "flops": [(flop, 1) for flop in flops]})
                break
            if kind == "partition":
                break
            if name in flops:
                problems.append(f"chain from {start} loops at {name}")
                break
            flops.append(name)
            output = signal_pins_of(library.macro(design.components[name]["master"]), "OUTPUT")
            net_name = net_of.get((name, output[0])) if output else None
            if net_name is None:
                problems.append(f"chain from {start} stops at the unconnected output of {name}")
    return chains, problems


def check_scan(context):
    design = context.design
    scan_flops = {name for name, component in design.components.items()
                  if scan_cell(context.library.macro(component["master"]))}
    if design.scan_chains is not None:
        chains, problems = design.scan_chains, []
    elif scan_flops:
        chains, problems = trace_chains(context)
    else:
        chains, problems = [], []

    if not chains and not problems:
        status = FAIL if context.arguments.require_scan else NOT_RUN
        return status, f"not yet stitched ({len(scan_flops)} scan flops, no chain)"

    limit = context.common["chain_flops_max"]
    wanted = context.targets["scan_chains"]
    on_chains = set()
    longest = 0
    for chain in chains:
        length = sum(bits for _, bits in chain["flops"])
        longest = max(longest, length)
        on_chains.update(name for name, _ in chain["flops"])
        if length > limit:
            problems.append(f"chain {chain['name']} has {length} flops")
    if len(chains) != wanted:
        problems.append(f"{len(chains)} chains, plan {wanted}")
    missed = scan_flops - on_chains
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")

    text = f"{len(chains)} chains, longest {longest} flops (limit {limit}), {len(scan_flops)} scan flops" + summary(problems, context.arguments.verbose)
    return (FAIL if problems else PASS), text


# =============================================================================
# Main
# =============================================================================

TOP_CHECKS = [("die", check_die), ("utilization", check_top_utilization), ("channels", check_channels),
              ("macros", check_macros),
              ("pins", check_pins), ("layers", check_layers), ("scan", check_scan)]

PARTITION_CHECKS = [("utilization", check_utilization), ("macros", check_macros),
                    ("pins", check_pins), ("layers", check_layers), ("scan", check_scan)]


def report(status, name, text):
    print(f"{status:<8} {name:<12} {text}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro or partition LEF (repeat)")
    parser.add_argument("--level", required=True, help="l2c, l2c_bank or l2c_walk")
    parser.add_argument("--variant", choices=("base", "reduced"), default="base")
    parser.add_argument("--settings", required=True, help="the flow's config.mk of the level")
    parser.add_argument("--base-def", help="placed DEF of the base revision, for the reduced top level")
    parser.add_argument("--targets", default=TARGETS_FILE)
    parser.add_argument("--require-scan", action="store_true", help="fail when no chain is stitched")
    parser.add_argument("--verbose", action="store_true", help="list every problem")
    arguments = parser.parse_args()

    # Inputs
    try:
        with open(arguments.targets, "rb") as handle:
            targets = tomllib.load(handle)
        if arguments.level not in targets:
            raise ReadError(f"no targets for level {arguments.level}")
        library = Library()
        for path in arguments.lef:
            read_lef(path, library)
        design = read_def(arguments.def_file, library)
        if design.name != arguments.level:
            raise ReadError(f"the DEF holds design {design.name or 'without a name'}, not {arguments.level}")
        settings = read_settings(arguments.settings, {})
    except (ReadError, OSError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        report(FAIL, "read", str(error))
        return 1

    # Checks
    context = Context(arguments, targets, library, design, settings)
    checks = TOP_CHECKS if arguments.level == "l2c" else PARTITION_CHECKS
    if arguments.level == "l2c" and arguments.variant == "reduced":
        checks = checks + [("revision", check_revision)]
    failed = 0
    for name, check in checks:
        try:
            status, text = check(context)
        except (ReadError, KeyError, ValueError, IndexError, TypeError) as error:
            status, text = FAIL, f"cannot check: {error}"
        report(status, name, text)
        failed += status == FAIL
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
