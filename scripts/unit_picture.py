import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend name, instance prefixes and colour, drawn in this order
UNITS = (
    ("gather lanes", ("u_lane",), 0xff9a1f),
    ("bank arbiter", ("u_arbiter",), 0xff4fd8),
    ("bank logic", ("u_bank",), 0x3f8cff),
    ("peak finder", ("u_peaks",), 0x3fd45a),
    ("sweep sequencer", ("u_sequencer",), 0xffe53f),
    ("result sender", ("u_sender",), 0x2fe0e0),
    ("register file", ("u_regs",), 0xff4a4a),
    ("frame-store stages", ("u_fs_stage1", "u_fs_stage2"), 0xb58cff),
    ("image writer", ("u_writer",), 0xffffff),
)
OTHER_COLOUR = 0x6e6e6e
MACRO_COLOUR = 0x30353c
MACRO_FRAME = 0x8a949e
OUTLINE_COLOUR = 0xb4b4b4
PIN_COLOUR = 0xe8e8e8
LEGEND_COLOUR = 0xe0e0e0

# Port buffers, reset synchronizers and the clock tree belong to no unit.
OTHER_PREFIXES = ("input", "output", "fs_port_buffer", "scan_in", "scan_out", "clkbuf",
                  "u_core_reset_sync", "u_fs_reset_sync", "u_axi_clock_gate")
SRAM = os.environ.get("SRAM", "RM_IHPSG13_1P_256x64_c2_bm_bist")
LEFT_OUT = re.compile(r"sg13g2_(fill|decap|tiehi|tielo|antenna)")

PIN_TICK = (6.0, 20.0)
WIDTH = 668


def read_lefs(paths):
    sizes = {}
    outputs = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((macro, pin))
    return sizes, outputs


def read_def(path):
    design = {"cells": {}, "pins": [], "nets": []}
    section = None
    pin = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None

        elif section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            name = words[1].replace("\\", "")
            design["cells"][name] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])

        elif section == "PINS":
            if words[0] == "-":
                pin = {"signal": "SPECIAL" not in words, "shape": None}
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["shape"] = [int(words[at + n]) for n in (3, 4, 7, 8)]
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pin["at"] = (int(words[at + 1]), int(words[at + 2]))
            if words[-1] == ";" and pin["signal"] and pin["shape"]:
                design["pins"].append(pin)

        elif section == "NETS":
            if words[0] == "-":
                net = {"cells": [], "clock": False, "open": True}
                design["nets"].append(net)
                words = words[2:]
            if net["open"]:
                for at, word in enumerate(words):
                    if word in ("+", ";") or word.startswith("+"):
                        net["open"] = False
                        break
                    if word == "(" and words[at + 1] != "PIN":
                        net["cells"].append((words[at + 1].replace("\\", ""), words[at + 2]))
            if "CLOCK" in words and "USE" in words:
                net["clock"] = True

    if "die" not in design or not design["cells"]:
        raise ValueError(f"{path} holds no die or no components")
    return design


def unit_of(name, prefixes):
    head = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    return prefixes.get(head)


def majority(cells, units):
    votes = Counter(units[cell] for cell in cells if cell in units)
    if votes:
        return min(votes, key=lambda unit: (-votes[unit], unit))
    return None


def name_cells(design):
    prefixes = {prefix: index for index, (_, names, _) in enumerate(UNITS) for prefix in names}
    units = {}
    other = set()
    open_cells = set()
    for name, (macro, *_) in design["cells"].items():
        if LEFT_OUT.match(macro):
            continue
        unit = unit_of(name, prefixes)
        if unit is not None:
            units[name] = unit
        elif name.startswith(OTHER_PREFIXES):
            other.add(name)
        else:
            open_cells.add(name)
    return units, other, open_cells


def propagate(design, outputs, units, open_cells):
    # LOADS AND DRIVERS
    loads = {name: [] for name in open_cells}
    drivers = {name: [] for name in open_cells}
    for net in design["nets"]:
        if net["clock"]:
            continue
        sources = {cell for cell, pin in net["cells"] if (design["cells"][cell][0], pin) in outputs}
        sinks = [cell for cell, _ in net["cells"] if cell not in sources]
        for cell in sources & loads.keys():
            loads[cell] += sinks
        for cell in set(sinks) & drivers.keys():
            drivers[cell] += sources

    # PROPAGATION
    # An unnamed cell takes the unit that most of its loads belong to, as soon as none of its
    # loads is still open, so each unit grows backwards from its register inputs one logic level
    # a round and logic goes with the registers it feeds. Where that stalls, on logic that ends
    # in ports or in unnamed cells, open loads are passed over, and failing that the drivers vote
    # too. A tie goes to the unit listed first.
    rules = (
        lambda name: [] if open_cells.intersection(loads[name]) else loads[name],
        lambda name: loads[name],
        lambda name: loads[name] + drivers[name],
    )
    rounds = 0
    while open_cells:
        for rule in rules:
            found = {name: majority(rule(name), units) for name in open_cells}
            found = {name: unit for name, unit in found.items() if unit is not None}
            if found:
                break
        if not found:
            break
        units.update(found)
        open_cells.difference_update(found)
        rounds += 1
    return rounds


def draw(design, sizes, units, neutral, path):
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("bartin_lde")
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    micron = design["units"]

    layers = []

    def layer(colour, frame=None, hollow=False):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, colour, frame or colour, hollow))
        return top.shapes(index)

    legend = layer(LEGEND_COLOUR)
    outline = layer(OUTLINE_COLOUR, hollow=True)
    macros = layer(MACRO_COLOUR, MACRO_FRAME)
    pins = layer(PIN_COLOUR)
    other = layer(OTHER_COLOUR)
    colours = [layer(colour) for _, _, colour in UNITS]

    # CELLS
    outline.insert(die)
    for name, (macro, x, y, orient) in design["cells"].items():
        if macro == SRAM:
            shapes = macros
        elif name in units:
            shapes = colours[units[name]]
        elif name in neutral:
            shapes = other
        else:
            continue
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shapes.insert(db.Box(x, y, x + round(width * micron), y + round(height * micron)))

    # PINS
    # Pins are a fraction of a pixel wide, so each is marked by a tick outside the die edge it
    # sits on, some 2 pixels wide and 6 long.
    width = PIN_TICK[0] * micron / 2
    length = PIN_TICK[1] * micron
    for pin in design["pins"]:
        x, y = pin["at"]
        left, bottom, right, top_edge = pin["shape"]
        x, y = round(x + (left + right) / 2), round(y + (bottom + top_edge) / 2)
        edges = {"west": x - die.left, "east": die.right - x,
                 "south": y - die.bottom, "north": die.top - y}
        side = min(edges, key=edges.get)
        if side == "west":
            tick = db.DBox(die.left - length, y - width, die.left, y + width)
        elif side == "east":
            tick = db.DBox(die.right, y - width, die.right + length, y + width)
        elif side == "south":
            tick = db.DBox(x - width, die.bottom - length, x + width, die.bottom)
        else:
            tick = db.DBox(x - width, die.top, x + width, die.top + length)
        pins.insert(tick.to_itype(1.0))

    # LEGEND
    # Four entries a row under the die, laid out in pixels of the picture. The viewer draws the
    # text in its screen font, 7.5 pixels a character, with a dot at the origin, so the origin sits
    # under the swatch and a space keeps the label clear of it.
    margin = 30 * micron
    scale = (die.width() + 2 * margin) / WIDTH
    entries = [(name, colours[index]) for index, (name, _, _) in enumerate(UNITS)]
    entries += [("other", other), ("SRAM", macros), ("pin", pins)]
    rows = [entries[start:start + 4] for start in range(0, len(entries), 4)]
    widths = [max(len(row[column][0]) for row in rows if column < len(row)) for column in range(4)]
    for row_index, row in enumerate(rows):
        x = die.left
        y = die.bottom - margin - round((row_index + 1) * 18 * scale)
        for column, (name, shapes) in enumerate(row):
            shapes.insert(db.Box(x, y, x + round(12 * scale), y + round(12 * scale)))
            label = db.Text(" " + name, db.Trans(x + round(10 * scale), y + round(6 * scale)))
            label.valign = db.VAlign.VAlignCenter
            legend.insert(label)
            x += round((10 + 7.5 * (widths[column] + 1) + 18) * scale)

    # PICTURE
    frame = db.Box(die.left - margin, die.bottom - margin - round((len(rows) * 18 + 8) * scale),
                   die.right + margin, die.top + margin)
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, frame_colour, hollow in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    height = round(WIDTH * frame.height() / frame.width())
    view.save_image_with_options(path, WIDTH, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    return WIDTH, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes, outputs = read_lefs(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"PICTURE FAIL: can't read the layout: {error}")
        return 1
    unknown = {macro for macro, *_ in design["cells"].values() if macro not in sizes}
    if unknown:
        print(f"PICTURE FAIL: no LEF size for {', '.join(sorted(unknown))}")
        return 1

    # UNITS
    units, other, open_cells = name_cells(design)
    named = Counter(unit for name, unit in units.items() if design["cells"][name][0] != SRAM)
    missing = [name for index, (name, _, _) in enumerate(UNITS) if named[index] == 0]
    if missing:
        print(f"PICTURE FAIL: no cell of {', '.join(missing)} in {args.def_file}")
        return 1
    rounds = propagate(design, outputs, units, open_cells)

    cells = [name for name in units if design["cells"][name][0] != SRAM]
    counts = Counter(units[name] for name in cells)
    for index, (name, _, _) in enumerate(UNITS):
        print(f"PICTURE {name}: {counts[index]} cells, {named[index]} named")
    total = len(cells) + len(other) + len(open_cells)
    print(f"PICTURE {total} cells: {sum(named.values())} named, "
          f"{len(cells) - sum(named.values())} by nets in {rounds} rounds, {len(other)} other, "
          f"{len(open_cells)} unassigned ({100.0 * len(open_cells) / total:.1f}%)")

    width, height = draw(design, sizes, units, other | open_cells, args.picture)
    print(f"PICTURE {args.picture} {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
