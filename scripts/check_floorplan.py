#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of bartin_lde."""
import argparse
import math
import os
import re
import sys

ASPECT = 1.4
ASPECT_TOLERANCE = 0.01      # relative
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005  # absolute
CHANNEL = 70.0
CHANNEL_TOLERANCE = 5.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FLOPS = ("sg13g2_dfrbp", "sg13g2_dfrbpq")
SCAN_FLOPS = ("sg13g2_sdfrbp", "sg13g2_sdfrbpq")
BUFFERS = r"sg13g2_(buf|dlygate|dlyb|and2)"
CHAINS = 8
FS_CHAIN = 7

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def passed(message):
    print("PASS", message)


def read_config(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"text": text}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0, y0, x1, y1)
    design["rows"] = [
        (int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
        components[m.group(1)] = {
            "master": m.group(2),
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) if placement else None,
            "y": int(placement.group(3)) if placement else None,
            "orient": placement.group(4) if placement else None,
        }
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        body = m.group(3)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        placement = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        pins[m.group(1)] = {
            "special": "+ SPECIAL" in body,
            "layers": layers,
            "x": int(placement.group(2)) if placement else None,
            "y": int(placement.group(3)) if placement else None,
        }
    design["pins"] = pins

    nets = {}
    start = text.find("\nNETS ")
    if start >= 0:
        section = text[start:text.index("END NETS", start)]
        for m in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            body = m.group(2)
            nets[m.group(1)] = {
                "terms": re.findall(r"\( (\S+) (\S+) \)", body),
                "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", body)),
            }
    design["nets"] = nets
    return design


def check_outline(design, config, netlist, sizes):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    margin = float(config["BLOCK_MARGIN"])
    margin_x = math.ceil(margin / SITE_WIDTH - 1e-9) * SITE_WIDTH
    margin_y = math.ceil(margin / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    if "SLOT" in config:
        return check_slot(design, config, netlist, sizes, margin_x, margin_y)
    core = (x0 / units + margin_x, y0 / units + margin_y, x1 / units - margin_x, y1 / units - margin_y)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE:
        passed(f"aspect ratio {aspect:.4f} (target {ASPECT} within {ASPECT_TOLERANCE:.0%})")
    else:
        fail(f"aspect ratio {aspect:.4f}, target {ASPECT} within {ASPECT_TOLERANCE:.0%}")
    check_utilization(netlist, sizes, width * height, UTILIZATION)
    return core


def check_utilization(netlist, sizes, core_area, target):
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    utilization = area / core_area
    if abs(utilization - target) <= UTILIZATION_TOLERANCE:
        passed(f"starting utilization {utilization:.2%} of the synthesized netlist "
               f"(target {target:.1%} within {UTILIZATION_TOLERANCE:.1%})")
    else:
        fail(f"starting utilization {utilization:.2%}, target {target:.1%} within {UTILIZATION_TOLERANCE:.1%}")


# SLOT
# A derivative that fills a slot of the chip has the slot as its die, and its core is the largest
# one on the site and row grid that leaves the ring margins on every side. Its starting
# utilization follows from the slot and is held to the derivative's own figure.
def check_slot(design, config, netlist, sizes, margin_x, margin_y):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    slot_width, slot_height = map(float, config["SLOT"].split())
    if (x0, y0) == (0.0, 0.0) and abs(x1 - slot_width) < 1e-6 and abs(y1 - slot_height) < 1e-6:
        passed(f"die {x1:.2f} x {y1:.2f} um is the slot")
    else:
        fail(f"die ({x0:.2f} {y0:.2f}) ({x1:.2f} {y1:.2f}) um, the slot is {slot_width:.2f} x {slot_height:.2f} um")
    if not design["rows"]:
        fail("no rows, so no core")
        return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    core = (min(x for x, _, _, _ in design["rows"]) / units,
            min(y for _, y, _, _ in design["rows"]) / units,
            max(x + count * step for x, _, count, step in design["rows"]) / units,
            max(y for _, y, _, _ in design["rows"]) / units + ROW_HEIGHT)
    expected = (margin_x, margin_y,
                margin_x + math.floor((slot_width - 2 * margin_x) / SITE_WIDTH + 1e-9) * SITE_WIDTH,
                margin_y + math.floor((slot_height - 2 * margin_y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT)
    if all(abs(a - b) < 1e-6 for a, b in zip(core, expected)):
        passed(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
               f"({round((core[2] - core[0]) / SITE_WIDTH)} sites by {round((core[3] - core[1]) / ROW_HEIGHT)} rows), "
               f"snapped inward to the grid inside the ring margins")
    else:
        fail(f"core ({core[0]:.2f} {core[1]:.2f}) ({core[2]:.2f} {core[3]:.2f}) um, expected "
             f"({expected[0]:.2f} {expected[1]:.2f}) ({expected[2]:.2f} {expected[3]:.2f}) on the grid")
    check_utilization(netlist, sizes, (core[2] - core[0]) * (core[3] - core[1]), float(config["SLOT_UTILIZATION"]))
    return core


def bank_boxes(design, sizes, sram):
    units = design["units"]
    width, height = sizes[sram]
    banks = {}
    for name, component in design["components"].items():
        match = re.search(r"u_bank\\?\[(\d+)\\?\]", name)
        if component["master"] == sram and match:
            x, y = component["x"] / units, component["y"] / units
            banks[int(match.group(1))] = {"box": (x, y, x + width, y + height), **component}
    return banks


def check_macros(design, config, core, banks, sizes):
    units = design["units"]
    before = len(failures)
    if "BANK_PLACES" in config:
        return check_bank_places(design, config, core, banks)
    if sorted(banks) != list(range(8)):
        fail(f"banks placed: {sorted(banks)}, expected 0 to 7")
        return
    for index, bank in banks.items():
        expected = "N" if index < 4 else "FS"
        if bank["orient"] != expected:
            fail(f"bank {index} has orientation {bank['orient']}, expected {expected} (pins toward the centre)")
        if bank["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"bank {index} is {bank['status']}, not fixed")
        if bank["x"] % round(SITE_WIDTH * units) or (bank["y"] - round(core[1] * units)) % round(ROW_HEIGHT * units):
            fail(f"bank {index} at ({bank['x'] / units}, {bank['y'] / units}) is off the site and row grid")
    west = all(banks[i]["box"][2] < banks[i + 1]["box"][0] for i in (0, 2, 4, 6))
    rows = (banks[0]["box"][3] >= core[3] - ROW_HEIGHT
            and banks[4]["box"][1] <= core[1] + 1e-6
            and banks[2]["box"][3] < banks[0]["box"][1] and banks[6]["box"][1] > banks[4]["box"][3])
    if not (west and rows):
        fail("banks are not in the planned bands: 0 and 1 outer north, 2 and 3 inner north, "
             "4 and 5 outer south, 6 and 7 inner south, even banks west")
    north_channel = banks[0]["box"][1] - banks[2]["box"][3]
    south_channel = banks[6]["box"][1] - banks[4]["box"][3]
    for side, channel in (("north", north_channel), ("south", south_channel)):
        if abs(channel - CHANNEL) > CHANNEL_TOLERANCE:
            fail(f"{side} channel is {channel:.2f} um, planned {CHANNEL} within {CHANNEL_TOLERANCE} um")
    if len(failures) == before:
        passed(f"eight banks in their bands, orientations and grid; channels {north_channel:.2f} "
               f"and {south_channel:.2f} um")


# BANK PLACES
# A variant with a memory set of its own gives each bank's side, row and orientation in its
# settings (index, west or east, north_outer or south_outer, R0 or MX), one row at each edge of
# the core with no channel.
def check_bank_places(design, config, core, banks):
    units = design["units"]
    before = len(failures)
    words = config["BANK_PLACES"].split()
    places = {int(words[i]): words[i + 1:i + 4] for i in range(0, len(words), 4)}
    if sorted(banks) != sorted(places) or len(places) != int(config["BANK_COUNT"]):
        fail(f"banks placed: {sorted(banks)}, expected {sorted(places)} ({config['BANK_COUNT']} of {config['SRAM']})")
        return
    orientations = {"R0": "N", "MX": "FS"}
    for index, (side, row, orientation) in places.items():
        bank = banks[index]
        box = bank["box"]
        if bank["orient"] != orientations[orientation]:
            fail(f"bank {index} has orientation {bank['orient']}, expected {orientations[orientation]} "
                 f"(pins toward the centre)")
        if bank["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"bank {index} is {bank['status']}, not fixed")
        if bank["x"] % round(SITE_WIDTH * units) or (bank["y"] - round(core[1] * units)) % round(ROW_HEIGHT * units):
            fail(f"bank {index} at ({bank['x'] / units}, {bank['y'] / units}) is off the site and row grid")
        if row == "north_outer" and not core[3] - ROW_HEIGHT <= box[3] <= core[3] + 1e-6:
            fail(f"bank {index} does not stand in the north row at the core's top edge")
        if row == "south_outer" and abs(box[1] - core[1]) > 1e-6:
            fail(f"bank {index} does not stand in the south row at the core's bottom edge")
        partners = [other for other, place in places.items() if place[1] == row and place[0] != side]
        for other in partners:
            west, east = (box, banks[other]["box"]) if side == "west" else (banks[other]["box"], box)
            if not west[2] < east[0]:
                fail(f"bank {index} is not on the {side} side of its row")
    if len(failures) == before:
        passed(f"{len(places)} banks of {config['SRAM']} in their rows, orientations and grid, no channel")


def check_keepouts(design, config, banks, sizes, legal):
    units = design["units"]
    sram = config.get("SRAM", SRAM)
    halo_x, halo_y = float(config["MACRO_HALO_X"]), float(config["MACRO_HALO_Y"])
    zones = [(b["box"][0] - halo_x, b["box"][1] - halo_y, b["box"][2] + halo_x, b["box"][3] + halo_y)
             for b in banks.values()]

    def inside(box):
        return any(box[0] < z[2] - 1e-6 and z[0] < box[2] - 1e-6 and box[1] < z[3] - 1e-6 and z[1] < box[3] - 1e-6
                   for z in zones)

    row_faults = 0
    for x, y, count, step in design["rows"]:
        if inside((x / units, y / units, (x + count * step) / units, y / units + ROW_HEIGHT)):
            row_faults += 1
    if row_faults:
        fail(f"{row_faults} rows enter a macro's keep-out of {halo_x} x {halo_y} um")
    else:
        passed(f"no row within the macros' keep-outs ({halo_x} um at the sides, {halo_y} um above and below)")
    if not legal:
        return
    cell_faults = []
    for name, component in design["components"].items():
        if component["master"] == sram or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x, y = component["x"] / units, component["y"] / units
        if inside((x, y, x + width, y + height)):
            cell_faults.append(name)
    if cell_faults:
        fail(f"{len(cell_faults)} cells in a macro's keep-out, such as {cell_faults[0]}")
    else:
        passed("no cell within the macros' keep-outs")


def bit_names(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def check_pins(design, core, banks):
    units = design["units"]
    x0, y0, x1, y1 = [v / units for v in design["die"]]
    middle = (banks[0]["box"][2], banks[1]["box"][0])
    west_gap = (x0, min(bank["box"][0] for bank in banks.values()))
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}

    def edge(pin):
        x, y = pin["x"] / units, pin["y"] / units
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        return min(distances, key=distances.get)

    groups = {
        "image input on the north edge over the middle gap": (
            [n for n in signal_pins if n.startswith("img_")], "north", middle),
        "results, clk and rst_n on the south edge over the middle gap": (
            [n for n in signal_pins if n.startswith("res_")] + ["clk", "rst_n"], "south", middle),
        "register file and test ports on the south edge over the west side gap": (
            [n for n in signal_pins if n.startswith(("axi_", "scan_"))] + ["test_mode"], "south", west_gap),
        "frame-store input, clock and reset on the west edge": (
            [n for n in signal_pins if n.startswith("fs_in_")] + ["fs_clk", "fs_rst_n"], "west", None),
        "frame-store output on the east edge": (
            [n for n in signal_pins if n.startswith("fs_out_")], "east", None),
    }
    grouped = set()
    for label, (names, side, span) in groups.items():
        wrong = []
        for name in names:
            grouped.add(name)
            pin = signal_pins.get(name)
            if pin is None or pin["x"] is None:
                wrong.append(f"{name} (not placed)")
                continue
            if edge(pin) != side:
                wrong.append(f"{name} ({edge(pin)})")
            elif span and not span[0] <= pin["x"] / units <= span[1]:
                wrong.append(f"{name} (x {pin['x'] / units:.2f})")
        if wrong:
            fail(f"{label}: {len(wrong)} pins misplaced, such as {', '.join(wrong[:3])}")
        else:
            passed(f"{label}: {len(names)} pins")
    leftover = sorted(set(signal_pins) - grouped)
    if leftover:
        fail(f"pins outside every interface group: {', '.join(leftover[:5])}")

    bus_in = bit_names("fs_in_data", 0, 127) + bit_names("fs_in_be", 0, 15) + ["fs_in_valid", "fs_in_last", "fs_in_ready"]
    bus_out = bit_names("fs_out_data", 0, 127) + bit_names("fs_out_be", 0, 15) + ["fs_out_valid", "fs_out_last", "fs_out_ready"]
    heights_in = [signal_pins[n]["y"] for n in bus_in if n in signal_pins]
    heights_out = [signal_pins[n]["y"] for n in bus_out if n in signal_pins]
    row = banks[0]["box"]
    if len(heights_in) != len(bus_in) or heights_in != heights_out:
        fail("frame-store pins do not stand at the same heights on the west and east edges")
    elif heights_in != sorted(heights_in) or len(set(heights_in)) != len(heights_in):
        fail("frame-store pins are not in bit order, bit 0 southmost")
    elif not all(row[1] <= h / units <= row[3] for h in heights_in):
        fail("frame-store pins do not run over the north outer row")
    else:
        passed(f"frame-store bus: {len(bus_in)} bits at equal heights in bit order over the north outer row")

    high = [f"{name} on {layer}" for name, pin in signal_pins.items() for layer in pin["layers"]
            if layer not in SIGNAL_LAYERS]
    if high:
        fail(f"signal pins above {TOP_SIGNAL_LAYER}: {', '.join(high[:3])}")
    else:
        passed(f"every signal pin on {SIGNAL_LAYERS[0]} to {TOP_SIGNAL_LAYER}")
    supply = [f"{name} on {layer}" for name, pin in design["pins"].items() if pin["special"]
              for layer in pin["layers"] if layer != SUPPLY_PIN_LAYER]
    if supply or not any(pin["special"] for pin in design["pins"].values()):
        fail(f"supply pins not on {SUPPLY_PIN_LAYER} alone: {', '.join(supply[:3])}")
    else:
        passed(f"supply pins on {SUPPLY_PIN_LAYER}")


def check_layers(design, config):
    before = len(failures)
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"]} - set(SIGNAL_LAYERS))
    if high:
        fail(f"signal wires on {', '.join(high)}")
    if re.search(r"\bTopMetal2\b", design["text"]):
        fail("the layout has shapes on TopMetal2")
    if len(failures) == before:
        passed(f"signals on {TOP_SIGNAL_LAYER} and below, nothing on TopMetal2")


def check_scan(design):
    components = design["components"]
    # Spare flops have every input tied low and stay off the chains on purpose.
    scan = {name for name, c in components.items()
            if c["master"].startswith(SCAN_FLOPS) and not name.startswith("spare_")}
    spares = [name for name, c in components.items()
              if c["master"].startswith(SCAN_FLOPS) and name.startswith("spare_")]
    plain = [name for name, c in components.items()
             if c["master"].startswith(FLOPS) and "reset_sync" not in name]
    if plain:
        fail(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    if not scan:
        fail("no scan flops")
        return
    passed(f"{len(scan)} scan flops; only the reset synchronizer stages are plain")
    if spares:
        passed(f"{len(spares)} spare flops, kept off the chains")

    # A chain may pass buffers and delay cells that the flow adds on the way, and ends in the AND
    # gate that holds scan_out at 0 in functional operation.
    pins_of = {}
    for name, net in design["nets"].items():
        for component, pin in net["terms"]:
            pins_of.setdefault(component, {})[pin] = name

    def reach(net, depth=0):
        found = {"cells": [], "ports": []}
        for component, pin in design["nets"].get(net, {"terms": []})["terms"]:
            if component == "PIN":
                found["ports"].append(pin)
            elif pin == "SCD":
                found["cells"].append(component)
            elif depth < 8 and pin == "A" and re.match(BUFFERS, components[component]["master"]):
                further = reach(pins_of[component].get("X"), depth + 1)
                found["cells"] += further["cells"]
                found["ports"] += further["ports"]
        return found

    seen = set()
    for index in range(CHAINS):
        first = reach(pins_of.get("PIN", {}).get(f"scan_in[{index}]"))["cells"]
        chain = []
        ends = []
        cell = first[0] if len(first) == 1 else None
        while cell and cell not in seen:
            seen.add(cell)
            chain.append(cell)
            onward = reach(pins_of[cell].get("Q"))
            ends = onward["ports"]
            cell = onward["cells"][0] if len(onward["cells"]) == 1 else None
        if not chain or f"scan_out[{index}]" not in ends:
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        frame_store = [cell for cell in chain if cell.startswith("u_fs_")]
        if index == FS_CHAIN and len(frame_store) != len(chain):
            fail(f"chain {index} holds {len(chain) - len(frame_store)} registers outside the frame-store stages")
        elif index != FS_CHAIN and frame_store:
            fail(f"chain {index} holds {len(frame_store)} frame-store registers")
        else:
            passed(f"chain {index}: {len(chain)} registers")
    if len(seen) != len(scan):
        fail(f"{len(scan - seen)} scan flops on no chain")
    spares_on_chain = seen.intersection(spares)
    if spares_on_chain:
        fail(f"{len(spares_on_chain)} spare flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True, nargs="+",
                        help="flow settings, a later file overriding an earlier one")
    parser.add_argument("--legal", action="store_true", help="the cells are legally placed: check them too")
    args = parser.parse_args()

    config = read_config(args.config)
    sram = config.get("SRAM", SRAM)
    bank_count = int(config.get("BANK_COUNT", 8))
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell.lef"), os.path.join(kit, sram + ".lef")])
    design = read_def(args.def_path)

    core = check_outline(design, config, args.netlist, sizes)
    banks = bank_boxes(design, sizes, sram)
    check_macros(design, config, core, banks, sizes)
    if sorted(banks) == list(range(bank_count)):
        check_keepouts(design, config, banks, sizes, args.legal)
        check_pins(design, core, banks)
    check_layers(design, config)
    check_scan(design)

    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
