#!/usr/bin/env python3
import argparse
import re
import sys

# Antenna statements of a pin that this script writes itself. The partial metal and cut areas of
# the block's own wires, where the abstract has them, are kept.
REPLACED = ("ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
            "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
TOUCH = 5  # dbu of slack when wires, vias and pins are matched


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF OF THE TECHNOLOGY, CELLS AND MACROS

def pin_shapes(body):
    """[(layer, rectangle in um)] of a LEF pin's ports, a polygon by its bounding box."""
    shapes = []
    layer = None
    for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\s*$", body, re.M | re.S):
        for keyword, values in re.findall(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", port):
            if keyword == "LAYER":
                layer = values.split()[0]
                continue
            fields = values.split()
            if fields[0] == "MASK":
                fields = fields[2:]
            xs = [float(value) for value in fields[0::2]]
            ys = [float(value) for value in fields[1::2]]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_lefs(paths):
    """Routing layers in order, via layers, and the antennas, pin layers and size of each master."""
    metals = []
    vias = {}
    masters = {}
    for path in paths:
        text = open(path).read()
        for layer, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and layer not in metals:
                metals.append(layer)
        for via, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END \1\s*$", text, re.M | re.S | re.I):
            vias[via] = re.findall(r"^\s*LAYER (\S+)\s*;", body, re.M)
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not size:
                raise Failure(f"{path}: macro {master} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                # A pin that lists its gate on several layers has the same gate under each.
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+(\S+)", pin_body)]
                diffusions = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+(\S+)", pin_body)]
                pins[plain(pin)] = (max(gates, default=0.0), max(diffusions, default=0.0), pin_shapes(pin_body))
            masters[master] = (float(size[1]), float(size[2]), pins)
    if not metals:
        raise Failure("no routing layers in the LEF files: give the technology LEF too")
    return metals, vias, masters


# DEF OF THE ROUTED BLOCK

def def_section(text, name, path):
    section = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no {name} section")
    return [statement.strip() for statement in section[1].split(";") if statement.strip()]


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def place_rectangle(box, place, width, height, dbu):
    """A rectangle of a master, in um, where the DEF places the instance, in dbu."""
    x, y, orientation = place
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orientation])
    xs = [x + round(cx * dbu) for cx, _ in corners]
    ys = [y + round(cy * dbu) for _, cy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, metals, vias):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no UNITS")
    dbu = int(units[1])

    for statement in def_section(text, "VIAS", path) if re.search(r"^VIAS ", text, re.M) else []:
        found = re.match(r"-\s+(\S+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if found:
            vias[found[1]] = [layers[1], layers[2]] if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)

    ports = {}
    for statement in def_section(text, "PINS", path):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            raise Failure(f"{path}: cannot read the pin '{statement[:80]}'")
        shapes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [transform(int(x), int(y), place[3]) for x, y in ((x1, y1), (x2, y2))]
                xs = [int(place[1]) + x for x, _ in corners]
                ys = [int(place[2]) + y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        ports[plain(found[1])] = (found[2], shapes)

    places = {}
    for statement in def_section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Failure(f"{path}: cannot read the component '{statement[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        places[fields[1]] = (fields[2], (int(place[1]), int(place[2]), place[3]) if place else None)

    wanted = {net for net, _ in ports.values()}
    nets = {}
    for statement in def_section(text, "NETS", path):
        found = re.match(r"-\s+(\S+)", statement)
        if not found:
            raise Failure(f"{path}: cannot read the net '{statement[:80]}'")
        if found[1] not in wanted:
            continue
        connections, _, rest = statement.partition("+")
        pins = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                if instance != "PIN"]
        nets[found[1]] = (pins, wiring(found[1], "+" + rest, metals, vias))
    return dbu, ports, places, nets


def wiring(net, text, metals, vias):
    """Shapes of a net's routed wires and vias, each as [(metal, rectangle)]."""
    elements = []
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|\S+", path.split("+", 1)[0])
        if not tokens or tokens[0] not in metals:
            raise Failure(f"net {net}: cannot read the wire '{' '.join(tokens[:4])}'")
        layer = tokens[0]
        point = None
        previous = None
        skip = False
        for token in tokens[1:]:
            keyword, previous = previous, token
            if skip:
                skip = False
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                skip = True
            elif token in ("TAPER", "RECT", "VIRTUAL") or token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                pass
            elif token.startswith("("):
                values = token[1:-1].split()
                if keyword == "RECT":
                    dx1, dy1, dx2, dy2 = map(int, values)
                    elements.append([(layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))])
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is None or keyword == "VIRTUAL":
                    elements.append([(layer, (x, y, x, y))])
                else:
                    elements.append([(layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))])
                point = (x, y)
            elif token in vias:
                if point is None:
                    raise Failure(f"net {net}: via {token} without a point")
                layers = [name for name in vias[token] if name in metals]
                if len(layers) != 2 or layer not in layers:
                    raise Failure(f"net {net}: cannot tell the layers of via {token}")
                elements.append([(name, (point[0], point[1], point[0], point[1])) for name in layers])
                layer = layers[1] if layers[0] == layer else layers[0]
            else:
                raise Failure(f"net {net}: via {token} is in no LEF or DEF given")
    return elements


# WHERE EACH CELL PIN JOINS THE PORT

def touches(first, second):
    return (first[0] <= second[2] + TOUCH and second[0] <= first[2] + TOUCH
            and first[1] <= second[3] + TOUCH and second[1] <= first[3] + TOUCH)


def joining_layers(port_shapes, terminals, elements, metals):
    """{terminal: index of the lowest metal by which it is joined to the port, or None}."""
    rank = {metal: index for index, metal in enumerate(metals)}
    nodes = [port_shapes] + [shapes for _, shapes in terminals] + elements
    levels = [max(rank[layer] for layer, _ in shapes) for shapes in nodes]
    parent = list(range(len(nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # Shapes are added metal by metal from the bottom, as the layers are made. Cell pins and the
    # port touch only wires, never each other, since abutting cells share an edge.
    joined = {}
    live = []
    for level in range(len(metals)):
        for node in (node for node in range(len(nodes)) if levels[node] == level):
            for other in live:
                if node <= len(terminals) and other <= len(terminals):
                    continue
                if root(node) != root(other) and any(
                        layer == other_layer and touches(box, other_box)
                        for layer, box in nodes[node] for other_layer, other_box in nodes[other]):
                    parent[root(node)] = root(other)
            live.append(node)
        for index, (terminal, _) in enumerate(terminals, start=1):
            if terminal not in joined and levels[index] <= level and root(index) == root(0):
                joined[terminal] = level
    return {terminal: joined.get(terminal) for terminal, _ in terminals}


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def pin_figures(name, port, dbu, places, nets, masters, metals):
    """Cumulative (metal, gate area, diffusion area) at each metal where a cell pin joins the port."""
    net, port_shapes = port
    if not port_shapes:
        raise Failure(f"port {name} has no placed shape in the DEF")
    pins, elements = nets.get(net, ([], []))
    terminals = []
    areas = {}
    for instance, pin in pins:
        if instance not in places:
            raise Failure(f"net {net} reaches {instance}, which the DEF does not list")
        master, place = places[instance]
        if master not in masters:
            raise Failure(f"net {net} reaches {instance}, a {master}, which no cell LEF gives")
        width, height, master_pins = masters[master]
        if plain(pin) not in master_pins:
            raise Failure(f"net {net} reaches pin {pin} of {master}, which its LEF lacks")
        if place is None:
            raise Failure(f"net {net} reaches {instance}, which is not placed")
        gate, diffusion, shapes = master_pins[plain(pin)]
        placed = [(layer, place_rectangle(box, place, width, height, dbu)) for layer, box in shapes if layer in metals]
        if not placed:
            raise Failure(f"pin {pin} of {master} has no shape on a routing layer")
        terminals.append(((instance, pin), placed))
        areas[(instance, pin)] = (gate, diffusion)

    levels = joining_layers(port_shapes, terminals, elements, metals)
    loose = [f"{instance}/{pin}" for (instance, pin), level in levels.items() if level is None]
    if loose:
        raise Failure(f"the wires of net {net} do not join {', '.join(loose[:5])} to port {name}")

    figures = []
    gate = diffusion = 0.0
    for level in sorted(set(levels.values())):
        for terminal, joined in levels.items():
            if joined == level:
                gate += areas[terminal][0]
                diffusion += areas[terminal][1]
        figures.append((metals[level], gate, diffusion))
    return figures


# ABSTRACT

def annotate(lef_path, ports, dbu, places, nets, masters, metals):
    lines = open(lef_path).read().split("\n")
    output = []
    count = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        start = re.match(r"^\s*PIN (\S+)\s*$", line)
        index += 1
        if not start:
            continue

        name = start[1]
        body = []
        while index < len(lines) and not re.match(rf"^\s*END {re.escape(name)}\s*$", lines[index]):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise Failure(f"{lef_path}: pin {name} has no END")
        text = "\n".join(body)
        use = re.search(r"^\s*USE (\S+)", text, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            output.extend(body)
            continue
        direction = re.search(r"^\s*DIRECTION (\S+)", text, re.M)
        direction = direction[1].lower() if direction else "inout"
        if plain(name) not in ports:
            raise Failure(f"port {name} of the abstract has no net in the DEF")

        figures = pin_figures(name, ports[plain(name)], dbu, places, nets, masters, metals)
        statements = []
        diffusions = [(metal, diffusion) for metal, _, diffusion in figures]
        for (metal, diffusion), below in zip(diffusions, [0.0] + [value for _, value in diffusions]):
            if diffusion > below:
                statements.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {metal} ;")
        gates = [(metal, gate) for (metal, gate, _), below in zip(figures, [0.0] + [gate for _, gate, _ in figures])
                 if gate > below]
        if gates:
            statements.append("    ANTENNAMODEL OXIDE1 ;")
            statements.extend(f"      ANTENNAGATEAREA {number(gate)} LAYER {metal} ;" for metal, gate in gates)
        if not statements:
            raise Failure(f"pin {name} ({direction}) has neither a gate nor a diffusion area on its net")

        # The figures follow the pin's ports, in the order of the LEF syntax.
        output.extend(line for line in body if not line.split() or line.split()[0] not in REPLACED)
        output.extend(statements)
        shown = ", ".join(f"{metal} gate {number(gate)} diffusion {number(diffusion)}"
                          for metal, gate, diffusion in figures)
        print(f"LEF ANTENNA {name} {direction}: {shown}")
        count += 1
    if count == 0:
        raise Failure(f"{lef_path} has no signal pin")
    return output, count


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
parser.add_argument("--cell-lef", nargs="+", required=True,
                    help="technology LEF and LEF of the cells and macros placed in the block")
parser.add_argument("-o", "--output", required=True, help="abstract with antenna figures")
args = parser.parse_args()

try:
    metals, vias, masters = read_lefs(args.cell_lef)
    dbu, ports, places, nets = read_def(args.def_path, metals, vias)
    lines, count = annotate(args.lef, ports, dbu, places, nets, masters, metals)
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
except (OSError, Failure) as error:
    sys.exit(f"LEF ANTENNA FAIL: {error}")
print(f"LEF ANTENNA {count} pins given their figures in {args.output}")
