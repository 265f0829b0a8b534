#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CLOCKS = ("clk", "fs_clk")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
# One-input cells that pass a bit unchanged or inverted
PASS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERT = re.compile(r"^sg13g2_inv_\d+$")
# Two-input gates and muxes pass a bit where the other input is constant in shift mode.
GATE = re.compile(r"^sg13g2_(and2|or2|nand2|nor2)_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
SHIFT_MODE = {"test_mode": 1, "scan_en": 1}
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        match = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no module")
        body = match.group(3)
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.alias = {}

        # Every statement must be a declaration, an assign or an instance.
        statements = 0
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            if not re.match(r"^(assign\b|\w+\s+(\\\S+|\w+)\s*\()", statement):
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            statements += 1

        assigns = 0
        for match in ASSIGN.finditer(body):
            target, source = (name.strip() for name in match.groups())
            self.alias.setdefault(source, []).append(target)
            self.driver[target] = ("assign", source)
            assigns += 1
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = net.strip()
            self.cells[name] = (master, connections)
        if len(self.cells) + assigns != statements:
            raise ValueError(f"{path}: {statements} statements, {len(self.cells)} instances and "
                             f"{assigns} assigns parsed")

        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net.startswith("{") or not net:
                    continue
                if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "Z"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.constant = self.shift_constants()

    def shift_constants(self):
        """Nets held constant in shift mode, through buffers, inverters and assigns."""
        constant = dict(SHIFT_MODE)
        for name, (master, connections) in self.cells.items():
            if master == "sg13g2_tiehi":
                constant[connections["L_HI"]] = 1
            elif master == "sg13g2_tielo":
                constant[connections["L_LO"]] = 0
        stack = list(constant)
        while stack:
            net = stack.pop()
            value = constant[net]
            followers = [(target, value) for target in self.alias.get(net, [])]
            for name, pin in self.loads.get(net, []):
                master, connections = self.cells[name]
                if pin == "A" and PASS.match(master) and connections.get("X"):
                    followers.append((connections["X"], value))
                elif pin == "A" and INVERT.match(master) and connections.get("Y"):
                    followers.append((connections["Y"], 1 - value))
            for target, target_value in followers:
                if target not in constant:
                    constant[target] = target_value
                    stack.append(target)
        return constant

    def forward(self, net, inverted):
        """Scan inputs and ports reached from a net through buffers, inverters and assigns."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, inverted))
            for target in self.alias.get(net, []):
                stack.append((target, inverted))
            for name, pin in self.loads.get(net, []):
                master, connections = self.cells[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inverted))
                elif pin == "A" and PASS.match(master):
                    stack.append((connections["X"], inverted))
                elif pin == "A" and INVERT.match(master):
                    stack.append((connections["Y"], not inverted))
                elif pin in ("A", "B") and GATE.match(master):
                    kind = GATE.match(master).group(1)
                    other = self.constant.get(connections["B" if pin == "A" else "A"])
                    if other == (1 if kind in ("and2", "nand2") else 0):
                        output = connections["X"] if "X" in connections else connections["Y"]
                        stack.append((output, inverted ^ kind.startswith("n")))
                elif pin in ("A0", "A1") and MUX.match(master):
                    if self.constant.get(connections["S"]) == int(pin == "A1"):
                        stack.append((connections["X"], inverted))
        return found

    def clock_root(self, net, cache):
        path = []
        while net not in CLOCKS:
            if net in cache:
                break
            path.append(net)
            if net not in self.driver or len(path) > 200:
                cache.update({step: None for step in path})
                return None
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master, connections = self.cells[name]
            if PASS.match(master) or INVERT.match(master):
                net = connections["A"]
            elif CLOCK_GATE.match(master):
                net = connections["CLK"]
            else:
                cache.update({step: None for step in path})
                return None
        root = cache.get(net, net) if net not in CLOCKS else net
        cache.update({step: root for step in path})
        return root


def trace(netlist, index):
    clocks = set()
    cache = {}
    order = []
    on_chain = set()
    net, inverted = f"scan_in[{index}]", False
    while True:
        reached = netlist.forward(net, inverted)
        flops = [(name, inv) for kind, name, inv in reached if kind == "flop"]
        outputs = [(name, inv) for kind, name, inv in reached if kind == "net" and name == f"scan_out[{index}]"]
        others = [name for kind, name, inv in reached
                  if kind == "net" and re.match(r"^scan_out\[\d+\]$", name) and name != f"scan_out[{index}]"]
        if others:
            raise ValueError(f"chain {index} reaches {others[0]} after {len(order)} registers")
        if len(flops) + len(outputs) != 1:
            raise ValueError(f"chain {index} forks or ends after {len(order)} registers: "
                             f"{len(flops)} scan inputs and {len(outputs)} scan outputs reached from {net}")
        if outputs:
            return order, outputs[0][1], clocks, on_chain
        name, inverted = flops[0]
        if name in on_chain:
            raise ValueError(f"chain {index} loops at {name}")
        on_chain.add(name)
        order.append(name)
        master, connections = netlist.cells[name]
        clocks.add(netlist.clock_root(connections.get("CLK", ""), cache))
        if "Q" in connections:
            net = connections["Q"]
        elif "Q_N" in connections:
            net, inverted = connections["Q_N"], not inverted
        else:
            raise ValueError(f"{name} drives no output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="chain lengths, polarities and clocks for the testbench")
    parser.add_argument("--order", help="register order of every chain")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    failures = 0
    plusargs = []
    chained = set()
    lines = []
    for index in range(CHAINS):
        try:
            order, inverted, clocks, on_chain = trace(netlist, index)
        except ValueError as error:
            print(f"SCAN FAIL {error}")
            failures += 1
            continue
        chained |= on_chain
        if len(clocks) != 1 or None in clocks or not order:
            print(f"SCAN FAIL chain {index}: {len(order)} registers on clocks {sorted(map(str, clocks))}")
            failures += 1
            continue
        clock = clocks.pop()
        print(f"SCAN chain {index}: {len(order)} registers on {clock}, {'inverted' if inverted else 'true'} "
              f"output, from {order[0]} to {order[-1]}")
        plusargs += [f"+length{index}={len(order)}", f"+inverted{index}={int(inverted)}",
                     f"+clock{index}={CLOCKS.index(clock)}"]
        lines += [f"{index} {position} {name}" for position, name in enumerate(order)]

    # Spare flops are named so and have every input tied, the clock too, and belong to no chain.
    spares = {name for name in scan_flops
              if name.lstrip("\\").startswith("spare_") and netlist.constant.get(netlist.cells[name][1].get("CLK")) == 0}
    if spares:
        print(f"SCAN {len(spares)} spare flops with a tied clock left out")
    off_chain = scan_flops - chained - spares
    if off_chain and not failures:
        print(f"SCAN FAIL {len(off_chain)} scan registers on no chain, such as {sorted(off_chain)[0]}")
        failures += 1
    if failures:
        print(f"SCAN CHAINS FAIL: {failures} faults")
        return 1

    open(args.plusargs, "w").write("\n".join(plusargs) + "\n")
    if args.order:
        open(args.order, "w").write("\n".join(lines) + "\n")
    print(f"SCAN CHAINS PASS: {len(chained)} registers in {CHAINS} chains, {len(scan_flops)} scan registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
