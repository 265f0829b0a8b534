#!/usr/bin/env python3
"""Finds what a metal-only change of the ID register's STEPPING field needs: the registers whose
next state the new RTL changes, a check that each change is an OR with the ID read, and the nets
of the routed layout that carry the ID address decode and the read fire."""

import argparse
import random
import re
import sys
import tempfile

from functional_patch import Netlist, read_liberty, tcl_word


# The layout's netlist writer puts the first connection on the instance's own line.
def readable_netlist(path):
    text = open(path).read()
    text = re.sub(r"^(\s*(?:sg13g2_\w+|RM_\w+)\s+(?:\\\S+|\w+))\s+\((\..*)$", r"\1 (\n    \2", text, flags=re.M)
    text = re.sub(r"^(\s*\.\w+\(.*\))\);$", r"\1\n);", text, flags=re.M)
    handle = tempfile.NamedTemporaryFile("w", suffix=".v", delete=False)
    handle.write(text)
    handle.close()
    return handle.name


def register(netlist, pattern):
    found = [name for name in netlist.cells if netlist.is_register(name) and re.search(pattern, name)]
    if len(found) != 1:
        sys.exit(f"expected one register matching {pattern}, found {found}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs, functions, sequential = read_liberty(args.liberty)
    old = Netlist(args.old, outputs, functions, sequential)
    new = Netlist(args.new, outputs, functions, sequential)
    layout = Netlist(readable_netlist(args.layout), outputs, functions, sequential)
    width = args.patterns
    mask = (1 << width) - 1

    # STIMULUS
    # The read address is all zeros in half the patterns, so that reads of ID are frequent. Every
    # other leaf is random, and leaves of the same name take the same value in every netlist.
    generator = random.Random(1)
    zero_address = generator.getrandbits(width)
    values = {}
    for bit in range(8):
        values[f"port axi_araddr[{bit}]"] = generator.getrandbits(width) & ~zero_address & mask

    def leaves(leaf):
        if leaf not in values:
            values[leaf] = generator.getrandbits(width)
        return values[leaf]

    address_zero = mask
    for bit in range(8):
        address_zero &= ~values[f"port axi_araddr[{bit}]"] & mask
    ready = "state " + register(old, r"u_regs\.axi_arready") + " Q"
    read_fire = leaves("port axi_arvalid") & leaves(ready)
    id_read = read_fire & address_zero

    # CHANGED REGISTERS
    # Every register of the new netlist is compared with the same register of the old one. Each
    # that differs must load its old next state or 1 on a read of ID, and nothing else.
    changed = []
    for name in sorted(new.cells):
        if not (new.is_register(name) or new.is_macro(name)):
            continue
        if name not in old.cells:
            sys.exit(f"register {name} is new; a metal-only change adds no register")
        for pin, net in new.inputs_of(name):
            before = old.signature(old.cells[name]["pins"][pin], leaves, width)
            after = new.signature(net, leaves, width)
            if before == after:
                continue
            if pin != "D" or after != before | id_read:
                sys.exit(f"{name}/{pin} changes in a way that is not an OR with the ID read")
            changed.append(name)
    if not changed:
        sys.exit("the new netlist changes no register")
    for name in changed:
        print(f"changed register {name}: old next state OR the ID read")

    # TAPS
    # A tap is a net of the layout whose value equals the needed function under every pattern,
    # with the address and the handshake exhaustive over three random draws of every other leaf.
    exhaustive = 1024
    full = (1 << exhaustive) - 1
    targets = {
        "id_decode": sum(int(index & 255 == 0) << index for index in range(exhaustive)),
        "read_fire": sum(((index >> 8) & (index >> 9) & 1) << index for index in range(exhaustive)),
    }
    layout_ready = "state " + register(layout, r"u_regs\.axi_arready") + " Q"
    signatures = []
    for draw in range(3):
        draw_generator = random.Random(100 + draw)
        draw_values = {}

        def exhaustive_leaves(leaf):
            if leaf.startswith("port axi_araddr["):
                bit = int(leaf[len("port axi_araddr["):-1])
                return sum(((index >> bit) & 1) << index for index in range(exhaustive))
            if leaf == "port axi_arvalid":
                return sum(((index >> 8) & 1) << index for index in range(exhaustive))
            if leaf == layout_ready:
                return sum(((index >> 9) & 1) << index for index in range(exhaustive))
            if leaf not in draw_values:
                draw_values[leaf] = draw_generator.getrandbits(exhaustive)
            return draw_values[leaf]

        computed = {}
        signatures.append({net: layout.signature(net, exhaustive_leaves, exhaustive, values=computed)
                           for net in layout.driver})
    taps = {}
    for kind, target in targets.items():
        taps[kind] = sorted(net for net in layout.driver
                            if all(signature[net] == target & full for signature in signatures))
        if not taps[kind]:
            sys.exit(f"no net of the layout carries the {kind.replace('_', ' ')}")
        print(f"{kind}: {' '.join(taps[kind])}")

    with open(args.output, "w") as handle:
        handle.write("set stepping_registers [list " + " ".join(tcl_word(name) for name in changed) + "]\n")
        for kind, nets in taps.items():
            handle.write(f"set stepping_taps({kind}) [list " + " ".join(tcl_word(net) for net in nets) + "]\n")


if __name__ == "__main__":
    main()
