#!/usr/bin/env python3
"""Finds the registers whose next state differs between two flat gate-level netlists and writes
the cells that compute the new next state as a Tcl patch for a layout database."""

import argparse
import hashlib
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


# LIBERTY
# Only what the patch needs: the direction of every pin and which cells hold state.
def read_liberty(paths):
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if cell and pin and match:
                functions[(cell, pin)] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if cell and re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                sequential.add(cell)
    return outputs, functions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


# NETLIST
class Netlist:
    def __init__(self, path, outputs, functions, sequential):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        current = None
        for line in open(path):
            match = PORT.match(line)
            if match and current is None:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2)
                self.cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if current is not None:
                match = CONNECTION.match(line)
                if match and match.group(2).startswith("{"):
                    bits = [net_name(bit) for bit in match.group(2).strip("{} ").split(", ")]
                    for index, bit in enumerate(bits):
                        self.cells[current]["pins"][f"{match.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif match:
                    self.cells[current]["pins"][match.group(1)] = net_name(match.group(2))
                elif line.strip() == ");":
                    current = None
            if line.strip().startswith("assign "):
                sys.exit(f"unsupported assign in {path}: {line.strip()}")
        self.outputs_of = outputs
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        for name, cell in self.cells.items():
            if cell["master"] not in outputs:
                sys.exit(f"cell {cell['master']} of {name} is in no Liberty file")
            for pin, net in cell["pins"].items():
                if pin.split("[")[0] in outputs[cell["master"]]:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.values = {}

    def is_register(self, name):
        return self.cells[name]["master"] in self.sequential

    def is_macro(self, name):
        return self.cells[name]["master"].startswith("RM_")

    def is_buffer(self, name):
        return re.match(r"sg13g2_buf_\d+$", self.cells[name]["master"]) is not None

    def inputs_of(self, name):
        cell = self.cells[name]
        return [(pin, net) for pin, net in sorted(cell["pins"].items())
                if pin.split("[")[0] not in self.outputs_of[cell["master"]]]

    # A net's key is the structure of its cone down to registers, macros, ports and constants.
    # Buffers are transparent, because the layout removes and inserts them freely.
    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_key(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            missing = [source for _, source in self.inputs_of(name) if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if self.is_buffer(name):
                self.memo[top] = self.memo[self.inputs_of(name)[0][1]]
            else:
                master = self.cells[name]["master"]
                text = master + "." + pin + "(" + ",".join(
                    f"{source_pin}={self.memo[source]}" for source_pin, source in self.inputs_of(name)) + ")"
                self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    # A net's signature is its value under random values of the cone's leaves, one bit a pattern.
    # Leaves may be forced to a constant, which gives the signature of a cofactor.
    def signature(self, net, leaves, width, forced=None, values=None):
        mask = (1 << width) - 1
        if values is None:
            values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf_key(top)
            if leaf is not None:
                if forced and leaf in forced:
                    values[top] = mask if forced[leaf] else 0
                elif leaf == "constant 0":
                    values[top] = 0
                elif leaf == "constant 1":
                    values[top] = mask
                else:
                    values[top] = leaves(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            missing = [source for _, source in self.inputs_of(name) if source not in values]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[name]["master"]
            scope = {source_pin: values[source] for source_pin, source in self.inputs_of(name)}
            values[top] = eval(self.functions[(master, pin)], {}, scope) & mask
            stack.pop()
        return values[net]

    def support(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf_key(top)
            if leaf is not None:
                found.add(leaf)
                continue
            stack.extend(source for _, source in self.inputs_of(self.driver[top][0]))
        return found

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if net in self.inputs:
            return "port " + net
        if net not in self.driver:
            return "undriven " + net
        name, pin = self.driver[net]
        master = self.cells[name]["master"]
        if master == "sg13g2_tielo":
            return "constant 0"
        if master == "sg13g2_tiehi":
            return "constant 1"
        if self.is_register(name) or self.is_macro(name):
            return f"state {name} {pin}"
        return None


# DEF COMPONENTS
# The layout keeps synthesis' names for the cells it did not remove.
def placed_names(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def tcl_word(text):
    return "{" + text.replace("\\", "") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--placed", required=True, help="DEF of the database to be patched")
    parser.add_argument("--prefix", default="eco_c")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--signature-reuse", action="store_true")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs, functions, sequential = read_liberty(args.liberty)
    old = Netlist(args.old, outputs, functions, sequential)
    new = Netlist(args.new, outputs, functions, sequential)
    placed = placed_names(args.placed)

    # CHANGED STATE AND OUTPUTS
    # Every register and macro input of the new netlist is compared with the same pin of the old.
    # A primary output is compared by the key of the net that drives it.
    # Both netlists see the same random value at each leaf of the same name, so a register whose
    # next state is unchanged gets the same signature in both. Equal signatures are not a proof:
    # the equivalence run on the patched layout is.
    width = args.patterns
    generator = random.Random(1)
    leaf_values = {}

    def leaves(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(width)
        return leaf_values[leaf]

    endpoints = []
    for name in sorted(new.cells):
        if not (new.is_register(name) or new.is_macro(name)):
            continue
        for pin, net in new.inputs_of(name):
            if name in old.cells:
                old_net = old.cells[name]["pins"].get(pin)
                if old_net is not None and old.key(old_net) == new.key(net):
                    continue
                if old_net is not None and old.signature(old_net, leaves, width) == new.signature(net, leaves, width):
                    continue
            endpoints.append((name, pin, net))
    added_registers = sorted(name for name in new.cells
                             if name not in old.cells and (new.is_register(name) or new.is_macro(name)))
    removed_registers = sorted(name for name in old.cells
                               if name not in new.cells and (old.is_register(name) or old.is_macro(name)))
    if removed_registers:
        sys.exit("registers removed by the change: " + " ".join(removed_registers))
    for port in sorted(new.outputs):
        if port in new.driver or port in old.driver:
            if port not in old.driver or old.key(port) != new.key(port):
                sys.exit(f"output {port} changes its cone; the patch handles registers only")

    # REUSED NETS
    # A net of the old netlist with the same key serves the new cone, through the layout's net of
    # the same driver. Buffers are looked through to the cell that drives them.
    def root_driver(netlist, net):
        while net in netlist.driver and netlist.is_buffer(netlist.driver[net][0]):
            net = netlist.inputs_of(netlist.driver[net][0])[0][1]
        return net

    # An old net with the signature of a new one may serve it too, where the signature has enough
    # ones and zeros to tell nets apart. Such a reuse rests on the equivalence run as well.
    by_signature = {}
    if args.signature_reuse:
        for net in old.driver:
            root = root_driver(old, net)
            if root in old.driver and old.driver[root][0].replace("\\", "") in placed:
                value = old.signature(net, leaves, width)
                ones = bin(value).count("1")
                if min(ones, width - ones) >= width // 16:
                    by_signature.setdefault(value, root)

    reusable = {}
    for net in old.driver:
        root = root_driver(old, net)
        if root in old.driver and old.driver[root][0].replace("\\", "") in placed:
            reusable.setdefault(old.key(net), root)
    for port in old.inputs:
        reusable.setdefault("port " + port, port)

    def reference(net):
        net = root_driver(new, net)
        key = new.key(net)
        if key.startswith("constant"):
            return "const " + key.split()[1]
        if key.startswith("port "):
            return "port " + tcl_word(key[5:])
        if key.startswith("state "):
            _, name, pin = key.split()
            if name in added_registers:
                return "new " + register_outputs.setdefault((name, pin), f"{args.prefix}_q_{len(register_outputs)}")
            if name.replace("\\", "") in placed:
                return f"pin {tcl_word(name)} {pin}"
        if key not in reusable and args.signature_reuse:
            value = new.signature(net, leaves, width)
            if value in by_signature:
                reusable[key] = by_signature[value]
        if key in reusable:
            root = reusable[key]
            if root in old.inputs:
                return "port " + tcl_word(root)
            name, pin = old.driver[root]
            return f"pin {tcl_word(name)} {pin}"
        return None

    register_outputs = {}
    connections = []

    # SELECTED CHANGES
    # Where the new next state equals the old one whenever one leaf (a register or port) holds a
    # given value, the change is a multiplexer on that leaf, in front of the old logic, which stays
    # as it is. The other input is an existing net or a new register.
    def leaf_net(leaf):
        if leaf.startswith("port "):
            return "port " + tcl_word(leaf[5:])
        _, name, pin = leaf.split()
        if name in added_registers:
            return "new " + register_outputs.setdefault((name, pin), f"{args.prefix}_q_{len(register_outputs)}")
        return f"pin {tcl_word(name)} {pin}"

    def selected_change(name, net):
        old_net = old.cells[name]["pins"]["D"]
        for leaf in sorted(new.support(net) | old.support(old_net)):
            if not leaf.startswith(("state ", "port ")):
                continue
            for kept in (0, 1):
                same_new = new.signature(net, leaves, width, {leaf: kept}, {})
                same_old = old.signature(old_net, leaves, width, {leaf: kept}, {})
                if same_new != same_old:
                    continue
                other = new.signature(net, leaves, width, {leaf: 1 - kept}, {})
                for source in sorted(leaf_values):
                    if leaf_values[source] == other and source.startswith(("state ", "port ")) and source != leaf:
                        return leaf, kept, leaf_net(source)
        return None

    muxes = []
    remaining = []
    for name, pin, net in endpoints:
        found = None
        if name in old.cells and pin == "D":
            found = selected_change(name, net)
        if found is None:
            remaining.append((name, pin, net))
            continue
        leaf, kept, source = found
        label = f"{args.prefix}_select_{len(muxes)}"
        output = f"{args.prefix}_select_net_{len(muxes)}"
        muxes.append((label, output))
        kept_pin, other_pin = ("A0", "A1") if kept == 0 else ("A1", "A0")
        connections.append(f"{{{label}}} {kept_pin} current {tcl_word(name)} D")
        connections.append(f"{{{label}}} {other_pin} {source}")
        connections.append(f"{{{label}}} S {leaf_net(leaf)}")
        connections.append(f"{{{label}}} X new {output}")
        connections.append(f"{tcl_word(name)} D new {output}")
        print(f"PATCH {name.replace(chr(92), '')} D: multiplexer on {leaf}, old logic at {kept}")

    # CONES
    # Cells are copied from the new netlist until a net that the layout already has is reached.
    copied = {}
    new_nets = {}
    work = [net for _, _, net in remaining]
    while work:
        net = root_driver(new, work.pop())
        if net in new_nets or reference(net) is not None:
            continue
        if net not in new.driver:
            sys.exit(f"net {net} has no driver and no counterpart")
        name, pin = new.driver[net]
        if new.is_register(name) or new.is_macro(name):
            sys.exit(f"state {name} is neither in the layout nor added")
        new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        if name not in copied:
            copied[name] = f"{args.prefix}_{len(copied)}"
            for source_pin, source in new.inputs_of(name):
                work.append(source)

    def target(net):
        net = root_driver(new, net)
        found = reference(net)
        if found is None:
            return "new " + new_nets[net]
        return found

    for name, label in copied.items():
        cell = new.cells[name]
        for pin, net in sorted(cell["pins"].items()):
            connections.append(f"{{{label}}} {pin} {target(net)}")
    for name, pin, net in remaining:
        connections.append(f"{tcl_word(name)} {pin} {target(net)}")
    for (name, pin), net in register_outputs.items():
        connections.append(f"{tcl_word(name)} {pin} new {net}")

    # New registers keep their clock, reset and data here; scan and the clock leaf are the ECO's.
    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/functional_patch.py from {args.old} and {args.new}.\n")
        out.write("set patch_registers {\n")
        for name in added_registers:
            out.write(f"    {{{tcl_word(name)} {new.cells[name]['master']}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name, label in copied.items():
            out.write(f"    {{{label} {new.cells[name]['master']}}}\n")
        for label, _ in muxes:
            out.write(f"    {{{label} sg13g2_mux2_1}}\n")
        out.write("}\n")
        out.write("set patch_nets {\n")
        for net in list(new_nets.values()) + list(register_outputs.values()) + [net for _, net in muxes]:
            out.write(f"    {net}\n")
        out.write("}\n")
        out.write("set patch_connections {\n")
        for line in connections:
            out.write(f"    {{{line}}}\n")
        out.write("}\n")
        out.write("set patch_endpoints {\n")
        for name, pin, _ in endpoints:
            out.write(f"    {{{tcl_word(name)} {pin}}}\n")
        out.write("}\n")

    print(f"PATCH {len(endpoints)} changed register inputs, {len(added_registers)} new registers, "
          f"{len(muxes)} multiplexers, {len(copied)} cells copied")
    for name, pin, _ in endpoints:
        print(f"PATCH endpoint {name.replace(chr(92), '')} {pin}")


if __name__ == "__main__":
    main()
