#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design held to floorplan and scan targets
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The top's own chains against the longest chain of a block
BLOCK_CHAIN_MARGIN = 1.10


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Settings (Tcl: set NAME VALUE, values may be braced lists)
# ---------------------------------------------------------------------------

def tcl_words(text, where, literal=False):
    """Words of a Tcl script or, with literal, of a braced list, in which
    brackets, dollars and quotes stand for themselves."""
    words = []
    i = 0
    while i < len(text):
        c = text[i]
        if c.isspace():
            i += 1
        elif c == "{":
            depth = 1
            j = i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise CheckError(f"{where}: unbalanced braces")
            words.append(("list", text[i + 1:j - 1]))
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                if not literal and text[j] in "[]$\"\\;":
                    raise CheckError(f"{where}: unparsed word near '{text[i:j + 8]}'")
                j += 1
            words.append(("word", text[i:j]))
            i = j
    return words


def tcl_list(text, where):
    return [value if kind == "word" else tcl_list(value, where)
            for kind, value in tcl_words(text, where, literal=True)]


def read_settings(path):
    if not path.exists():
        raise CheckError(f"missing settings {path}")
    lines = [line for line in path.read_text().splitlines()
             if not line.strip().startswith("#")]
    words = tcl_words("\n".join(lines), path.name)
    if len(words) % 3:
        raise CheckError(f"{path.name}: statements other than 'set NAME VALUE'")
    settings = {}
    for index in range(0, len(words), 3):
        (kind0, command), (kind1, name), (kind2, value) = words[index:index + 3]
        if kind0 != "word" or command != "set" or kind1 != "word":
            raise CheckError(f"{path.name}: unparsed statement '{command} {name}'")
        settings[name] = value if kind2 == "word" else tcl_list(value, path.name)
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings lack '{name}'")
    return settings[name]


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        raise CheckError(f"setting '{name}' is not a number")


# ---------------------------------------------------------------------------
# LEF: sizes, classes and pins of macros and cells
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    if not path.exists():
        raise CheckError(f"missing LEF {path}")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    text = re.sub(r"PROPERTYDEFINITIONS.*?END\s+PROPERTYDEFINITIONS", "", text, flags=re.S)
    tokens = text.split()
    i = 0
    while i < len(tokens):
        if tokens[i] != "MACRO":
            i += 1
            continue
        name = tokens[i + 1]
        macro = {"size": None, "class": "", "pins": {}}
        i += 2
        pin = None
        layer = None
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            token = tokens[i]
            if token == "SIZE" and pin is None:
                macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                i += 4
            elif token == "CLASS" and pin is None:
                macro["class"] = " ".join(tokens[i + 1:tokens.index(";", i)])
                i = tokens.index(";", i) + 1
            elif token == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][tokens[i + 1]] = pin
                pin_name = tokens[i + 1]
                i += 2
            elif pin is not None and token == "END" and tokens[i + 1] == pin_name:
                pin = None
                i += 2
            elif pin is not None and token == "DIRECTION":
                pin["direction"] = tokens[i + 1]
                i += 2
            elif pin is not None and token == "USE":
                pin["use"] = tokens[i + 1]
                i += 2
            elif pin is not None and token == "LAYER":
                layer = tokens[i + 1]
                i += 2
            elif pin is not None and token == "RECT":
                pin["rects"].append((layer, *map(float, tokens[i + 1:i + 5])))
                i += 5
            else:
                i += 1
        if macro["size"] is None:
            raise CheckError(f"{path.name}: MACRO {name} has no SIZE")
        masters[name] = macro
        i += 2
    return masters


def pin_edge(macro):
    """Edge of the unflipped macro that holds every signal pin."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.001:
                edges.add("W")
            elif x1 >= width - 0.001:
                edges.add("E")
            elif y0 <= 0.001:
                edges.add("S")
            elif y1 >= height - 0.001:
                edges.add("N")
            else:
                edges.add("inside")
    if len(edges) != 1:
        raise CheckError(f"signal pins on edges {sorted(edges)}, not one edge")
    return edges.pop()


# East and west swap under a flip about the y axis (DEF FN, FS).
FLIP_X = {"N": False, "FN": True, "S": True, "FS": False}
FLIP_Y = {"N": False, "FN": False, "S": True, "FS": True}


def placed_edge(edge, orient):
    if orient not in FLIP_X:
        raise CheckError(f"orientation {orient} turns the pin edge off vertical")
    if edge in "EW" and FLIP_X[orient]:
        return {"E": "W", "W": "E"}[edge]
    if edge in "NS" and FLIP_Y[orient]:
        return {"N": "S", "S": "N"}[edge]
    return edge


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

PARSED_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "BLOCKAGES", "STYLES", "FILLS", "PINPROPERTIES"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}


def unescape(name):
    return name.replace("\\", "")


def def_statements(path):
    """Statements ended by ';', and the bare section lines (END NAME, PROPERTYDEFINITIONS)."""
    statement = []
    tokens = iter(re.findall(r'"[^"]*"|\S+', path.read_text()))
    for token in tokens:
        if not statement and token == "END":
            yield ["END", next(tokens, "")]
        elif not statement and token == "PROPERTYDEFINITIONS":
            yield [token, "0", ";"]
        else:
            statement.append(token)
            if token == ";":
                yield statement
                statement = []
    if statement:
        raise CheckError(f"{path.name}: unfinished statement '{' '.join(statement[:6])}'")


def read_def(path):
    if not path.exists():
        raise CheckError(f"missing DEF {path}")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "net_layers": set(), "die": None, "units": None}
    section = None
    ended = False
    for statement in def_statements(path):
        head = statement[0]
        if ended:
            raise CheckError(f"{path.name}: text after END DESIGN")
        if head == "END":
            if statement[1] == "DESIGN" and section is None:
                ended = True
            elif statement[1] != section:
                raise CheckError(f"{path.name}: END {statement[1]} inside {section}")
            section = None
        elif section in SKIPPED_SECTIONS:
            continue
        elif section:
            if head != "-":
                raise CheckError(f"{path.name}: unparsed line in {section}: {' '.join(statement[:6])}")
            {"COMPONENTS": def_component, "PINS": def_pin, "NETS": def_net,
             "SPECIALNETS": def_special_net}[section](statement, design, path)
        elif head in PARSED_SECTIONS | SKIPPED_SECTIONS and len(statement) == 3:
            section = head
        elif head == "UNITS":
            design["units"] = int(statement[3])
        elif head == "DIEAREA":
            points = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
            design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif head == "ROW":
            name, site, x, y, orient = statement[1:6]
            if statement[6] != "DO" or statement[8] != "BY" or statement[10] != "STEP":
                raise CheckError(f"{path.name}: unparsed ROW {name}")
            design["rows"].append((name, site, int(x), int(y), int(statement[7]), int(statement[9]),
                                   int(statement[11])))
        elif head not in SIMPLE_STATEMENTS:
            raise CheckError(f"{path.name}: unparsed statement: {' '.join(statement[:6])}")
    if not ended:
        raise CheckError(f"{path.name}: no END DESIGN")
    return design


def def_component(statement, design, path):
    name, master = unescape(statement[1]), statement[2]
    component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    i = 3
    while statement[i] != ";":
        if statement[i] != "+":
            raise CheckError(f"{path.name}: unparsed component {name}")
        key = statement[i + 1]
        if key in ("PLACED", "FIXED", "COVER", "FIRM"):
            component.update(status=key, x=int(statement[i + 3]), y=int(statement[i + 4]),
                             orient=statement[i + 6])
            i += 7
        elif key == "UNPLACED":
            component["status"] = key
            i += 2
        elif key in ("SOURCE", "WEIGHT", "REGION"):
            i += 3
        elif key == "HALO":
            i += 6
        else:
            raise CheckError(f"{path.name}: component {name} has unread '+ {key}'")
    design["components"][name] = component


def def_pin(statement, design, path):
    name = unescape(statement[1])
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
    i = 2
    while statement[i] != ";":
        if statement[i] != "+":
            raise CheckError(f"{path.name}: unparsed pin {name}")
        key = statement[i + 1]
        if key == "NET":
            pin["net"] = unescape(statement[i + 2])
            i += 3
        elif key == "DIRECTION":
            pin["direction"] = statement[i + 2]
            i += 3
        elif key == "USE":
            pin["use"] = statement[i + 2]
            i += 3
        elif key in ("SPECIAL", "PORT"):
            i += 2
        elif key == "LAYER":
            pin["layers"].append((statement[i + 2], *map(int, statement[i + 4:i + 6]),
                                  *map(int, statement[i + 8:i + 10])))
            i += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            pin["x"], pin["y"] = int(statement[i + 3]), int(statement[i + 4])
            if pin["layers"] and len(pin["layers"][-1]) == 5:
                pin["layers"][-1] = pin["layers"][-1] + (pin["x"], pin["y"])
            i += 7
        else:
            raise CheckError(f"{path.name}: pin {name} has unread '+ {key}'")
    design["pins"][name] = pin


def def_net(statement, design, path):
    name = unescape(statement[1])
    connections = []
    i = 2
    while statement[i] == "(":
        close = statement.index(")", i)
        connections.append((unescape(statement[i + 1]), statement[i + 2]))
        i = close + 1
    while statement[i] != ";":
        token = statement[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(statement):
            design["net_layers"].add(statement[i + 1])
        elif token == "+" and statement[i + 1] not in ("USE", "ROUTED", "FIXED", "COVER", "SOURCE",
                                                     "WEIGHT", "NONDEFAULTRULE", "PROPERTY"):
            raise CheckError(f"{path.name}: net {name} has unread '+ {statement[i + 1]}'")
        i += 1
    design["nets"][name] = connections


def def_special_net(statement, design, path):
    for index, token in enumerate(statement):
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            design["special_layers"].add(statement[index + 1])


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, text):
        print(("  pass  " if ok else "  FAIL  ") + text)
        if not ok:
            self.faults.append(text)

    def note(self, text):
        print("  note  " + text)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def macro_boxes(design, masters, units):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        width, height = master["size"]
        if component["orient"] not in ("N", "S", "FN", "FS"):
            width, height = height, width
        x = component["x"] / units
        y = component["y"] / units
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def clear_distance(box, edge, obstacles, core):
    """Free distance in front of one edge of a box, to the core edge or a macro."""
    x0, y0, x1, y1 = box
    if edge == "E":
        distance = core[2] - x1
        for other in obstacles:
            if other[0] >= x1 - 1e-6 and other[1] < y1 and other[3] > y0:
                distance = min(distance, other[0] - x1)
    elif edge == "W":
        distance = x0 - core[0]
        for other in obstacles:
            if other[2] <= x0 + 1e-6 and other[1] < y1 and other[3] > y0:
                distance = min(distance, x0 - other[2])
    elif edge == "N":
        distance = core[3] - y1
        for other in obstacles:
            if other[1] >= y1 - 1e-6 and other[0] < x1 and other[2] > x0:
                distance = min(distance, other[1] - y1)
    else:
        distance = y0 - core[1]
        for other in obstacles:
            if other[3] <= y0 + 1e-6 and other[0] < x1 and other[2] > x0:
                distance = min(distance, y0 - other[3])
    return distance


def cell_area(design, masters, units, taps):
    std = 0.0
    macro = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for master {component['master']}")
        area = master["size"][0] * master["size"][1]
        if component["master"].startswith("FILLER"):
            continue
        if master["class"].startswith("BLOCK"):
            macro += area
        elif taps or "WELLTAP" not in master["class"]:
            std += area
    return std, macro


def pin_side(pin, die, units):
    x, y = pin["x"] / units, pin["y"] / units
    if abs(y - die[1]) < 0.2:
        return "bottom", x
    if abs(y - die[3]) < 0.2:
        return "top", x
    if abs(x - die[0]) < 0.2:
        return "left", y
    if abs(x - die[2]) < 0.2:
        return "right", y
    return "inside", 0.0


def check_outline(report, settings, design, start, masters, units):
    die = [value / units for value in design["die"]]
    margin = number(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]

    rows = design["rows"]
    if not rows:
        raise CheckError("the placed DEF has no rows")
    row_height = masters_site_height(settings)
    row_box = (min(r[2] for r in rows) / units, min(r[3] for r in rows) / units,
               max(r[2] + r[4] * r[6] for r in rows) / units,
               max(r[3] for r in rows) / units + row_height)
    report.check(all(abs(a - b) < 0.01 for a, b in zip(row_box, core)),
                 f"rows span the core {width:.3f} x {height:.3f} um at {margin} um from the die edge")

    std, macro = cell_area(start, masters, units, taps=False)
    start_utilization = 100.0 * (std + macro) / (width * height)
    std_placed, macro_placed = cell_area(design, masters, units, taps=True)
    placed_utilization = 100.0 * (std_placed + macro_placed) / (width * height)
    report.note(f"core {width:.3f} x {height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    report.note(f"placed utilization {placed_utilization:.1f}% (cells, taps, buffers and macros; fill left out)")

    if setting(settings, "level") == "partition":
        target = 100.0 * number(settings, "core_utilization")
        report.check(abs(start_utilization - target) <= 1.0,
                     f"starting utilization {start_utilization:.1f}% within 1 point of {target:.0f}% "
                     f"(cells {std:.0f} um2, macros {macro:.0f} um2)")
        aspect = height / width
        report.check(0.9 <= aspect <= 1.1, f"core near square: height over width {aspect:.3f}")
    else:
        report.note(f"starting utilization {start_utilization:.1f}%; the outline follows the blocks")
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        report.check(1.8 <= aspect <= 2.2, f"die about twice as wide as tall: {aspect:.3f}")
    return core


SITE_HEIGHT = {}


def read_sites(path):
    if not path.exists():
        raise CheckError(f"missing LEF {path}")
    for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", path.read_text(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            SITE_HEIGHT[name] = float(size.group(2))


def masters_site_height(settings):
    if "asap7sc7p5t" not in SITE_HEIGHT:
        raise CheckError("no site asap7sc7p5t in the technology LEF")
    return SITE_HEIGHT["asap7sc7p5t"]


def check_macros(report, settings, design, masters, units, core):
    boxes = macro_boxes(design, masters, units)
    halo = number(settings, "macro_halo")
    channel_floor = number(settings, "pin_channel_floor")

    names = sorted(boxes)
    for index, name in enumerate(names):
        component = design["components"][name]
        box = boxes[name]
        report.check(component["status"] == "FIXED", f"{name} fixed ({component['status']})")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        clear = not any(overlaps(box, boxes[other]) for other in names[index + 1:])
        report.check(inside and clear, f"{name} inside the core and clear of other macros")

        master = masters[component["master"]]
        edge = placed_edge(pin_edge(master), component["orient"])
        others = [boxes[other] for other in names if other != name]
        room = clear_distance(box, edge, others, core)
        report.check(room >= channel_floor,
                     f"{name} ({component['orient']}) pins face {edge} with {room:.2f} um "
                     f"of channel (at least {channel_floor})")

    # Keep-outs: no row and no cell within the halo of a macro
    keep_outs = [(b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001)
                 for b in boxes.values()]
    row_height = masters_site_height(settings)
    rows_in = 0
    for _, _, x, y, count, _, step in design["rows"]:
        row = (x / units, y / units, (x + count * step) / units, y / units + row_height)
        rows_in += any(overlaps(row, keep_out) for keep_out in keep_outs)
    report.check(rows_in == 0, f"no row within the {halo} um keep-out of a macro ({rows_in} found)")
    cells_in = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x, y = component["x"] / units, component["y"] / units
        cell = (x, y, x + master["size"][0], y + master["size"][1])
        cells_in += any(overlaps(cell, keep_out) for keep_out in keep_outs)
    report.check(cells_in == 0, f"no cell within a macro keep-out ({cells_in} found)")
    return boxes


def by_master(design, master_name, boxes):
    found = sorted(name for name in boxes if design["components"][name]["master"] == master_name)
    if not found:
        raise CheckError(f"no instance of {master_name}")
    return found


def check_partition_macros(report, settings, design, boxes, core):
    banks = by_master(design, setting(settings, "staging_master"), boxes)
    report.check(len(banks) == 4, f"four staging banks ({len(banks)})")
    orients = [design["components"][name]["orient"] for name in banks]
    report.check(orients == ["FN", "N", "FN", "N"],
                 f"staging banks in two mirrored pairs west to east: {' '.join(orients)}")
    report.check(all(abs(boxes[name][3] - core[3]) < 0.01 for name in banks),
                 "staging banks flush with the north edge")
    xs = [boxes[name][0] for name in banks]
    report.check(xs == sorted(xs), "staging banks in name order from west to east")
    for west, east in (banks[0:2], banks[2:4]):
        channel = boxes[east][0] - boxes[west][2]
        report.check(abs(channel - number(settings, "staging_channel")) < 0.01,
                     f"{west} and {east} share a {channel:.2f} um pin channel")

    heads = by_master(design, setting(settings, "run_head_master"), boxes)
    report.check(len(heads) == 1, "one run-head buffer")
    head = heads[0]
    report.check(abs(boxes[head][0] - core[0]) < 0.01 and design["components"][head]["orient"] == "FN",
                 f"{head} on the west edge, pins east")


def check_top_macros(report, settings, design, boxes, core):
    block = setting(settings, "block_masters")[0]
    blocks = by_master(design, block, boxes)
    report.check(len(blocks) == 4, f"four {block} instances ({len(blocks)})")
    orients = {design["components"][name]["orient"] for name in blocks}
    report.check(orients == {"N"}, f"blocks in one orientation ({' '.join(sorted(orients))})")
    report.check(all(abs(boxes[name][3] - core[3]) < 0.01 for name in blocks),
                 "blocks in one row flush with the north edge")
    xs = [boxes[name][0] for name in blocks]
    report.check(xs == sorted(xs), f"{blocks[0]} at the west, then in name order")
    ceiling = number(settings, "block_channel_ceiling")
    for west, east in zip(blocks, blocks[1:]):
        channel = boxes[east][0] - boxes[west][2]
        report.check(0 < channel <= ceiling, f"channel {west} to {east}: {channel:.2f} um (at most {ceiling})")
    files = by_master(design, setting(settings, "read_buffer_master"), boxes)
    report.check(len(files) == 8, f"eight read buffer macros ({len(files)})")
    middle = (core[0] + core[2]) / 2
    west = min(boxes[name][0] for name in files)
    east = max(boxes[name][2] for name in files)
    report.check(abs((west + east) / 2 - middle) < 2.0, "read buffer centred in the strip")


def check_pins(report, settings, design, units):
    die = [value / units for value in design["die"]]
    width = die[2] - die[0]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    if not signal_pins:
        raise CheckError("no signal pins")
    if setting(settings, "level") == "partition":
        share = number(settings, "pin_edge_share")
        low, high = die[0] + width * (1 - share) / 2, die[2] - width * (1 - share) / 2
        wrong = []
        for name, pin in signal_pins.items():
            side, along = pin_side(pin, die, units)
            if side != setting(settings, "pin_edge") or not low - 1e-6 <= along <= high + 1e-6:
                wrong.append(name)
        report.check(not wrong, f"{len(signal_pins)} pins on the south edge within "
                                f"{low:.2f} to {high:.2f} um ({len(wrong)} outside)")
        return
    groups = setting(settings, "pin_groups")
    if len(groups) % 3:
        raise CheckError("pin_groups is not edge, share, patterns")
    placed = set()
    for edge, share, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = [name for name in names if pin_side(signal_pins[name], die, units)[0] != edge]
        placed.update(names)
        report.check(names and not wrong,
                     f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge ({len(wrong)} elsewhere)")
    rest = sorted(set(signal_pins) - placed)
    report.check(not rest, f"every signal pin in a group ({len(rest)} not: {' '.join(rest[:4])})")


def check_layers(report, settings, design, limits):
    routing = limits.get("routing")
    if not routing or "top_layer" not in routing or "top_supply_layer" not in routing:
        raise CheckError("limits lack [routing] top_layer and top_supply_layer")
    top = layer_index(routing["top_layer"])
    top_supply = layer_index(routing["top_supply_layer"])
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        report.check(layer_index(high) <= top, f"{name} {low}-{high} within {routing['top_layer']}")
    pin_layers = {shape[0] for pin in design["pins"].values() if pin["use"] == "SIGNAL"
                  for shape in pin["layers"]}
    report.check(all(layer_index(layer) <= top for layer in pin_layers),
                 f"signal pins on {' '.join(sorted(pin_layers))}")
    report.check(all(layer_index(layer) <= top for layer in design["net_layers"]),
                 f"signal wires on {' '.join(sorted(design['net_layers'])) or 'no layer yet'}")
    supply_pins = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["layers"]}
    report.check(supply_pins == {setting(settings, "supply_pin_layer")},
                 f"supply pins on {' '.join(sorted(supply_pins))}")
    report.check(all(layer_index(layer) <= top_supply for layer in design["special_layers"]),
                 f"grid on {' '.join(sorted(design['special_layers'], key=layer_index))} "
                 f"within {routing['top_supply_layer']}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def read_chains(path):
    if not path.exists():
        raise CheckError(f"missing chain list {path}")
    chains = []
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 6:
            chains.append({"bit": int(words[1]), "clock": words[2], "scan_in": words[3],
                           "scan_out": words[4], "length": int(words[5]), "flops": []})
        elif line.startswith("  ") and len(words) == 3 and chains and words[0].isdigit():
            chains[-1]["flops"].append((int(words[0]), unescape(words[1]), int(words[2])))
        else:
            raise CheckError(f"{path.name}:{number_}: unparsed line '{line}'")
    return chains


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        component = self.design["components"].get(inst)
        if component is None:
            raise CheckError(f"net names unknown instance {inst}")
        return component["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        if master is None or pin not in master["pins"]:
            raise CheckError(f"no pin {pin} on {inst}")
        return master["pins"][pin]["direction"]

    def source(self, inst, pin):
        """Driver behind an input pin through buffers and inverters, and the inversions."""
        inversions = 0
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, None, inversions
            driver_inst, driver_pin = self.driver[net]
            if driver_inst == "PIN":
                return "PIN", driver_pin, inversions
            master = self.master(driver_inst)
            if not re.match(r"(BUF|INV|CKINV|HB)", master):
                return driver_inst, driver_pin, inversions
            inversions += master.startswith(("INV", "CKINV"))
            net = self.net_of.get((driver_inst, "A"))
        raise CheckError(f"buffer chain behind {inst}/{pin} is over 64 deep")

    def clock_port(self, inst):
        pin = "CLK"
        for _ in range(64):
            driver, driver_pin, _ = self.source(inst, pin)
            if driver is None:
                return None
            if driver == "PIN":
                return driver_pin
            if not self.master(driver).startswith("ICG"):
                raise CheckError(f"clock of {inst} comes from {driver}/{driver_pin}")
            inst = driver
        raise CheckError(f"clock of {inst} passes over 64 gates")


def check_scan(report, settings, design, masters, chains_path, block_chains_paths):
    chains = read_chains(chains_path)
    netlist = Netlist(design, masters)
    expected = setting(settings, "scan_chains")
    if len(expected) % 2:
        raise CheckError("scan_chains is not clock, bits")
    clock_of_bit = {int(bit): clock for clock, bits in zip(expected[0::2], expected[1::2]) for bit in bits}
    report.check(sorted(chain["bit"] for chain in chains) == sorted(clock_of_bit),
                 f"{len(chains)} chains on bits {' '.join(str(c['bit']) for c in chains)}")

    flops = {name for name, component in design["components"].items()
             if "SI" in masters[component["master"]]["pins"]}
    listed = [flop for chain in chains for _, flop, _ in chain["flops"]]
    report.check(len(listed) == len(set(listed)) and set(listed) == flops,
                 f"every one of {len(flops)} scan flops in exactly one chain ({len(set(listed))} listed)")

    for clock in sorted(set(clock_of_bit.values())):
        lengths = [chain["length"] for chain in chains if chain["clock"] == clock]
        report.check(lengths and max(lengths) - min(lengths) <= 1,
                     f"{len(lengths)} chains on {clock} balanced: {min(lengths, default=0)} "
                     f"to {max(lengths, default=0)} flops")

    # At the top the blocks' chains come first on the scan ports, and no
    # chain of the top's own is over 10% longer than the longest block chain.
    if block_chains_paths:
        blocks = sum(1 for component in design["components"].values()
                     if component["master"] in setting(settings, "block_masters"))
        block_lengths = [chain["length"] for path in block_chains_paths for chain in read_chains(path)]
        block_bits = blocks * len(block_lengths) // len(block_chains_paths)
        width = sum(1 for name in design["pins"] if name.startswith("scan_in["))
        report.check(sorted(clock_of_bit) == list(range(block_bits, width)),
                     f"own chains on scan_in[{block_bits}] to scan_in[{width - 1}] after "
                     f"{block_bits} block chains")
        ceiling = BLOCK_CHAIN_MARGIN * max(block_lengths)
        longest = max(chain["length"] for chain in chains)
        report.check(longest <= ceiling,
                     f"longest own chain {longest} flops, at most {ceiling:.0f} "
                     f"({BLOCK_CHAIN_MARGIN:.2f} times the longest block chain, {max(block_lengths)})")

    for chain in chains:
        bit = chain["bit"]
        faults = []
        if clock_of_bit.get(bit) != chain["clock"]:
            faults.append(f"listed on {chain['clock']}, planned on {clock_of_bit.get(bit)}")
        if chain["length"] != len(chain["flops"]) or \
                [position for position, _, _ in chain["flops"]] != list(range(chain["length"])):
            faults.append("positions or length do not match")
        previous = ("PIN", chain["scan_in"])
        for position, flop, flip in chain["flops"]:
            if flip != position % 2:
                faults.append(f"{flop} flip {flip} at position {position}")
            clock = netlist.clock_port(flop)
            if clock != chain["clock"]:
                faults.append(f"{flop} on clock {clock}")
            driver, pin, inversions = netlist.source(flop, "SI")
            if (driver, pin) != previous or inversions % 2:
                faults.append(f"{flop}/SI from {driver}/{pin}")
            previous = (flop, "QN")
        driver, pin, inversions = scan_out_source(netlist, chain["scan_out"])
        if (driver, pin) != previous or inversions % 2 != chain["length"] % 2:
            faults.append(f"{chain['scan_out']} from {driver}/{pin} with {inversions} inversions")
        report.check(not faults, f"chain {bit} on {chain['clock']}: {chain['length']} flops stitched "
                                 f"from {chain['scan_in']} to {chain['scan_out']}"
                                 + (f" ({'; '.join(faults[:3])})" if faults else ""))


def scan_out_source(netlist, port):
    pin = netlist.design["pins"].get(port)
    if pin is None or pin["net"] is None:
        return None, None, 0
    net = pin["net"]
    inversions = 0
    for _ in range(64):
        if net not in netlist.driver:
            return None, None, inversions
        inst, driver_pin = netlist.driver[net]
        if inst == "PIN" or not re.match(r"(BUF|INV|CKINV|HB)", netlist.master(inst)):
            return inst, driver_pin, inversions
        inversions += netlist.master(inst).startswith(("INV", "CKINV"))
        net = netlist.net_of.get((inst, "A"))
    raise CheckError(f"buffer chain before {port} is over 64 deep")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

ROUTED_STAGES = ("cts", "route", "eco", "final")

def main():
    environment = os.environ
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("design", nargs="?", default=environment.get("DESIGN"))
    parser.add_argument("--build", type=Path, default=environment.get("BUILD_DIR"),
                        help="default: BUILD_DIR, else build/DESIGN")
    parser.add_argument("--stage", default=environment.get("STAGE", "detail_place"),
                        help="placed stage whose DEF is checked, from the scan stitch on")
    parser.add_argument("--tech", type=Path, default=environment.get("TECH_DIR", ROOT / "build" / "tech"))
    parser.add_argument("--block-chains", type=Path, action="append",
                        help="chain list of a block, in place of its build folder's")
    arguments = parser.parse_args()
    if not arguments.design:
        parser.error("no design given and DESIGN unset")
    arguments.tech = Path(arguments.tech)

    build = Path(arguments.build) if arguments.build else ROOT / "build" / arguments.design
    print(f"check_floorplan: {arguments.design}, {build / (arguments.stage + '.def')}")
    report = Report()
    try:
        settings = read_settings(ROOT / "flow" / "settings" / f"{arguments.design}.tcl")
        limits_path = ROOT / "signoff" / f"{arguments.design}.limits.toml"
        if not limits_path.exists():
            raise CheckError(f"missing limits {limits_path}")
        limits = tomllib.loads(limits_path.read_text())

        masters = {}
        lef_dir = arguments.tech / "lef"
        cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
        if not cell_lefs:
            raise CheckError(f"missing cell LEFs in {lef_dir}")
        for lef in cell_lefs:
            read_sites(lef)
            read_lef(lef, masters)
        for master in setting(settings, "macro_masters"):
            read_lef(lef_dir / f"{master}.lef", masters)
        for master in setting(settings, "block_masters"):
            read_lef(build.parent / master / "abstract" / f"{master}.lef", masters)

        start = read_def(build / "floorplan.def")
        design = read_def(build / f"{arguments.stage}.def")
        units = design["units"]
        if not units or not design["die"]:
            raise CheckError("DEF lacks UNITS or DIEAREA")

        print("outline")
        core = check_outline(report, settings, design, start, masters, units)
        print("macros and keep-outs")
        boxes = check_macros(report, settings, design, masters, units, core)
        if setting(settings, "level") == "partition":
            check_partition_macros(report, settings, design, boxes, core)
        else:
            check_top_macros(report, settings, design, boxes, core)
        print("pins")
        check_pins(report, settings, design, units)
        print("layers")
        check_layers(report, settings, design, limits)
        print("scan")
        # From the clock tree on, the chains follow the tree stage's order
        chains = "scan_chains.cts.txt" if arguments.stage in ROUTED_STAGES else "scan_chains.txt"
        block_chains = arguments.block_chains or [build.parent / master / chains
                                                  for master in setting(settings, "block_masters")]
        check_scan(report, settings, design, masters, build / chains, block_chains)
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error}")
        return 1

    if report.faults:
        print(f"check_floorplan: FAIL, {len(report.faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
