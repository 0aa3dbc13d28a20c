#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of both levels from the final DEF
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = (
    ("marlin_iwb", "Top", "build/marlin_iwb/6_final.def"),
    ("iwb_port", "Partition", "build/iwb_port/6_final.def"),
)
COMPASS = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}
OPPOSITE = {"south": "north", "north": "south", "east": "west", "west": "east"}


def fail(message):
    sys.exit(f"pin_order: {message}")


# ----------------------------------------------------------------------------
# DEF outline and pins
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    outline = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS"):
                in_pins = True
                count = int(line.split()[1])
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = parse_pin(statement)
                    pins[name] = pin
                    statement = ""
    if units is None or outline is None or not in_pins:
        fail(f"{path} has no units, outline or pins")
    if len(pins) != count:
        fail(f"{path} declares {count} pins and holds {len(pins)}")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in outline]
    for pin in pins.values():
        pin["shapes"] = [(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return outline, pins


# One PINS statement: each PORT holds layer rectangles and one placement
def parse_pin(statement):
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = []
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            fail(f"pin {name} is not placed")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    if not shapes:
        fail(f"pin {name} has no shape")
    return name, {"direction": direction.group(1).lower() if direction else "inout",
                  "use": use.group(1).lower() if use else "signal", "shapes": shapes}


# ----------------------------------------------------------------------------
# Edges of the outline
# ----------------------------------------------------------------------------

# Counterclockwise from the south-west corner, each edge with its outward side
def outline_edges(outline):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    if area < 0:
        outline = outline[::-1]
    start = min(range(len(outline)), key=lambda index: (outline[index][1], outline[index][0]))
    outline = outline[start:] + outline[:start]
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        horizontal = y0 == y1
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        side = COMPASS[(step[1], -step[0])]
        outer = {"south": y0 == low_y, "north": y0 == high_y, "west": x0 == low_x, "east": x0 == high_x}[side]
        if horizontal:
            span = (min(x0, x1), max(x0, x1))
            full = span == (low_x, high_x)
            leg = "west" if span[0] == low_x else "east"
            title = f"{side.capitalize()} edge, y = {y0:.3f}"
            order = "west to east"
        else:
            span = (min(y0, y1), max(y0, y1))
            full = span == (low_y, high_y)
            leg = "south" if span[0] == low_y else "north"
            title = f"{side.capitalize()} edge, x = {x0:.3f}"
            order = "south to north"
        place = title.split(", ")[1]
        if not outer:
            short = f"Notch, {OPPOSITE[side]} side"
            name = f"the notch's {OPPOSITE[side]} side"
        elif not full:
            short = f"{side.capitalize()} edge of the {leg} leg"
            name = f"the {side} edge of the {leg} leg"
        else:
            short = f"{side.capitalize()} edge"
            name = f"the {side} edge"
        edges.append({"title": f"{short}, {place}", "short": short, "name": name, "horizontal": horizontal,
                      "fixed": y0 if horizontal else x0, "span": span, "order": order, "pins": []})
    return outline, edges


# A pin lies on the edge that its shape touches
def place_on_edge(name, pin, edges):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    for edge in edges:
        low, high = edge["span"]
        if edge["horizontal"]:
            touches = abs(y0 - edge["fixed"]) < 0.0005 or abs(y1 - edge["fixed"]) < 0.0005
            along = (x0 + x1) / 2
        else:
            touches = abs(x0 - edge["fixed"]) < 0.0005 or abs(x1 - edge["fixed"]) < 0.0005
            along = (y0 + y1) / 2
        if touches and low <= along <= high:
            edge["pins"].append((along, name, layer))
            return
    fail(f"pin {name} at ({x0:.3f}, {y0:.3f}) touches no edge of the outline")


# ----------------------------------------------------------------------------
# Clock domains from the hand-off constraints
# ----------------------------------------------------------------------------

def read_sdc(path):
    if not path.exists():
        fail(f"no hand-off constraints {path}, run make handoff first")
    text = path.read_text().replace("\\\n", " ")
    clocks = {}
    delays = {}
    constant = set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("create_clock", "create_generated_clock"):
            clock = re.search(r"-name (\S+)", line).group(1)
            target = re.sub(r"-source \[get_\w+ \{[^}]*\}\]", "", line)
            for port in re.findall(r"get_ports \{([^}]+)\}", target):
                clocks.setdefault(port, set()).add(clock)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line).group(1)
            for port in re.findall(r"get_ports \{([^}]+)\}", line):
                delays.setdefault(port, set()).add(clock)
        elif words[0] == "set_case_analysis":
            constant.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return clocks, delays, constant


def domain(port, func, shift):
    clocks, delays, constant = func
    if port in clocks:
        return "clock of " + ", ".join(sorted(clocks[port]))
    if port in constant:
        return "constant"
    if port in delays:
        return ", ".join(sorted(delays[port]))
    if port in shift[1]:
        return ", ".join(sorted(shift[1][port])) + ", shift only"
    return "asynchronous"


# ----------------------------------------------------------------------------
# Rows: one pin, or a run of bus bits in order along the edge
# ----------------------------------------------------------------------------

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def rows_of(edge, pins, func, shift):
    rows = []
    for along, name, layer in sorted(edge["pins"]):
        base, bit = split_bit(name)
        info = (pins[name]["direction"], domain(name, func, shift), layer)
        last = rows[-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["info"] == info and last["bits"][-1] is not None
                and abs(bit - last["bits"][-1]) == 1 and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["step"])):
            last["step"] = bit - last["bits"][-1]
            last["bits"].append(bit)
            last["places"].append(along)
            continue
        rows.append({"base": base, "bits": [bit], "places": [along], "info": info, "step": 0})
    return rows


def row_cells(row):
    bits = row["bits"]
    if bits[0] is None:
        name = row["base"]
    elif len(bits) == 1:
        name = f"{row['base']}[{bits[0]}]"
    else:
        name = f"{row['base']}[{bits[0]}:{bits[-1]}]"
    places = row["places"]
    gaps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
    pitch = "" if not gaps else f"{gaps[0]:.3f}" if len(gaps) == 1 else f"{gaps[0]:.3f} to {gaps[-1]:.3f}"
    direction, clock, layer = row["info"]
    return [f"``{name}``", str(len(bits)), direction, clock, layer, f"{places[0]:.3f}",
            f"{places[-1]:.3f}" if len(places) > 1 else "", pitch]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def heading(text, mark, over=False):
    line = mark * len(text)
    return ([line] if over else []) + [text, line, ""]


# Interface groups in order along an edge, such as rx0 then rx1
def groups(rows):
    names = []
    for row in rows:
        match = re.match(r"[a-z]+\d*", row["base"])
        group = match.group(0) if match else row["base"]
        if not names or names[-1][0] != group:
            names.append([group, 0])
        names[-1][1] += len(row["bits"])
    return ", ".join(f"``{group}`` ({count})" for group, count in names)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def level_section(number, design, label, def_path, handoff):
    outline, pins = read_def(ROOT / def_path)
    func = read_sdc(handoff / f"{design}_func.sdc")
    shift = read_sdc(handoff / f"{design}_shift.sdc")
    outline, edges = outline_edges(outline)
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("power", "ground")}
    for name, pin in pins.items():
        if name not in supplies:
            place_on_edge(name, pin, edges)
    placed = sum(len(edge["pins"]) for edge in edges)
    if placed + len(supplies) != len(pins):
        fail(f"{def_path}: {placed} signal and {len(supplies)} supply pins of {len(pins)}")

    corners = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in outline)
    lines = heading(f"{number} {label} ``{design}``", "=")
    lines += paragraph(f"The layout of ``{design}`` has {len(pins)} pins, {placed} signal pins on {len(edges)} "
                       f"edges and {len(supplies)} supply pins. Its outline runs through {corners} um, "
                       f"counterclockwise from the south-west corner. The edges hold the interfaces in the "
                       f"following table, each with its pin count, in order along the edge.")
    summary = []
    edge_rows = []
    for edge in edges:
        rows = rows_of(edge, pins, func, shift)
        edge_rows.append(rows)
        summary.append([edge["short"], str(len(edge["pins"])), groups(rows) if rows else "none"])
    lines += table(["edge", "pins", "interfaces, in order"], summary)

    header = ["pins", "count", "direction", "clock domain", "layer", "from (um)", "to (um)", "pitch (um)"]
    for index, (edge, rows) in enumerate(zip(edges, edge_rows), start=1):
        lines += heading(f"{number}.{index} {edge['title']}", "-")
        if not rows:
            lines += paragraph(f"No pin lies on {edge['name']}.")
            continue
        lines += paragraph(f"The pins on {edge['name']} are listed from {edge['order']} in the following table.")
        lines += table(header, [row_cells(row) for row in rows])

    lines += heading(f"{number}.{len(edges) + 1} Supply pins", "-")
    lines += paragraph("The supply pins are the straps of the top grid layer, as in the following table.")
    supply_rows = []
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        low_x = min(shape[1] for shape in pin["shapes"])
        high_x = max(shape[3] for shape in pin["shapes"])
        low_y = min(shape[2] for shape in pin["shapes"])
        high_y = max(shape[4] for shape in pin["shapes"])
        supply_rows.append([f"``{name}``", pin["use"], ", ".join(layers), str(len(pin["shapes"])),
                            f"{low_x:.3f} to {high_x:.3f}", f"{low_y:.3f} to {high_y:.3f}"])
    lines += table(["pin", "use", "layer", "shapes", "x (um)", "y (um)"], supply_rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--out", default="doc/pin_order.rst")
    args = parser.parse_args()
    handoff = ROOT / args.handoff

    lines = ["..", "   " + "=" * 74, "   pin_order.rst : pin order of both levels, from the final layouts",
             "   " + "=" * 74, ""]
    lines += heading("Marlin-IWB pin order", "=", over=True)
    lines += paragraph("This file is written by ``scripts/pin_order.py`` through ``make pin-order``, from the "
                       "final DEF of each level, and is not edited by hand. The clock domain of each pin is the "
                       "clock of its external delays in the ``func`` constraints of the hand-off views. A pin "
                       "with no such delay is a clock, a constant scan control, a scan pin timed only in "
                       "``shift``, or an asynchronous reset.")
    lines += paragraph("Each row of the tables is one pin, or a run of bits of one bus that lie next to each "
                       "other in bit order. Positions are the pin centres along the edge, in um from the "
                       "block's origin, and every pin of the layout is counted once.")
    for number, (design, label, def_path) in enumerate(LEVELS, start=1):
        lines += level_section(number, design, label, def_path, handoff)
    out = ROOT / args.out
    out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_order: wrote {out}")


if __name__ == "__main__":
    main()
