#!/usr/bin/env python3
import argparse
import re
import sys

# Flip-flops of the kit and the output pins that carry the register's value
REGISTER_CELL = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
OUTPUT_PINS = {"Q": False, "Q_N": True}
# Synthesis names a flop after its register with a suffix for the kind of flop
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
# A flop that resets to one is built from a reset-to-zero flop between inverters
SET_FLOP = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE)_[PN][PN]1[PN]?_$")
# The kit's clock gate sits inside a wrapper whose enable port drives its GATE pin
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_GATE_NAME = re.compile(r"^(.*)\.u_gate$")
SCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
MINIMUM_SHARE = 95.0


def fail(message):
    print(f"ACTIVITY FAIL {message}")
    sys.exit(1)


# SAIF
def tokens(text):
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        yield match.group(0)


def read_saif(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"{path}: {error}")
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parenthesis")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        fail(f"{path}: ends inside {len(stack) - 1} open lists (truncated?)")
    roots = [node for node in stack[0] if isinstance(node, list) and node and node[0] == "SAIFILE"]
    if len(roots) != 1:
        fail(f"{path}: no SAIFILE")
    root = roots[0]

    duration = None
    timescale = None
    nets = {}
    for node in root[1:]:
        if not isinstance(node, list) or not node:
            continue
        if node[0] == "DURATION":
            duration = float(node[1])
        elif node[0] == "TIMESCALE":
            unit = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([munpf]?s)", "".join(node[1:]))
            if unit:
                timescale = float(unit.group(1)) * SCALES[unit.group(2)]
        elif node[0] == "INSTANCE":
            walk_instance(node, [], nets)
    if not duration or timescale is None:
        fail(f"{path}: no DURATION or TIMESCALE")
    return duration * timescale, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip('"'))


def walk_instance(node, scope, nets):
    scope = scope + [unescape(node[1])]
    for child in node[2:]:
        if not isinstance(child, list) or not child:
            continue
        if child[0] == "INSTANCE":
            walk_instance(child, scope, nets)
        elif child[0] in ("NET", "PORT"):
            for net in child[1:]:
                if not isinstance(net, list) or not net or isinstance(net[0], list):
                    continue
                figures = {}
                for item in net[1:]:
                    if isinstance(item, list) and len(item) == 2:
                        figures[item[0]] = float(item[1])
                if "TC" in figures and "T1" in figures:
                    nets["/".join(scope + [unescape(net[0])])] = figures


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)

    inputs = []
    for declaration in re.finditer(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in declaration.group(3).split(","):
            name = name.strip().lstrip("\\")
            if declaration.group(1) is None:
                inputs.append(name)
            else:
                high, low = int(declaration.group(1)), int(declaration.group(2))
                step = 1 if high >= low else -1
                inputs += [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    registers = []
    gates = []
    for instance in re.finditer(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = instance.groups()
        name = name.lstrip("\\")
        if CLOCK_GATE_CELL.match(cell):
            gates.append(name)
        if not REGISTER_CELL.match(cell):
            continue
        for pin, inverted in OUTPUT_PINS.items():
            if re.search(rf"\.{pin}\s*\(\s*\S", connections):
                registers.append((name, cell, pin, inverted))
    return module.group(1), inputs, registers, gates


CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
SIGNAL = re.compile(r"\\\S+|[^\s,{}]+")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    pins = []
    for instance in re.finditer(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", module.group(3), re.M | re.S):
        cell, name, connections = instance.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, expression in CONNECTION.findall(connections):
            signals = [signal.lstrip("\\") for signal in SIGNAL.findall(expression)]
            if len(signals) == 1 and not expression.strip().startswith("{"):
                pins.append((f"{name}/{pin}", signals[0]))
                continue
            # A concatenation lists a bus pin's bits from the most significant down.
            for bit, signal in enumerate(reversed(signals)):
                pins.append((f"{name}/{pin}[{bit}]", signal))
    return module.group(1), pins


def gate_activity(args, seconds, nets):
    top, pins = read_pins(args.netlist)
    _, inputs, _, _ = read_netlist(args.netlist)
    if not pins:
        fail(f"{args.netlist}: no instance pin")
    cycles = seconds / (args.period * 1e-9)

    def figures(signal):
        constant = CONSTANT.match(signal)
        if constant:
            return 0.0, float(constant.group(1))
        found = nets.get(f"{args.scope}/{signal}")
        if found is None:
            return None
        high = found["T1"]
        low = found.get("T0", 0.0)
        return found["TC"] / seconds, high / (high + low) if high + low > 0 else 0.0

    # Activity in transitions a second, as the timer keeps it
    lines = [f"set activity_period {args.period}", "array set pin_activity {"]
    missing = []
    for pin, signal in pins:
        found = figures(signal)
        if found is None:
            missing.append(f"{pin}\t{signal}")
            continue
        lines.append(f"{{{pin}}} {{{found[0]:.6g} {found[1]:.6g}}}")
    lines += ["}", "array set port_activity {"]
    port_missing = []
    for port in inputs:
        found = figures(port)
        if found is None:
            port_missing.append(f"{port}\tport")
            continue
        lines.append(f"{{{port}}} {{{found[0]:.6g} {found[1]:.6g}}}")
    lines.append("}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.unannotated:
        with open(args.unannotated, "w") as handle:
            handle.write("".join(f"{line}\n" for line in missing + port_missing))

    annotated = len(pins) - len(missing)
    share = 100.0 * annotated / len(pins)
    print(f"ACTIVITY {top}: {seconds * 1e6:.1f} us simulated, {cycles:.0f} cycles of {args.period} ns")
    print(f"ACTIVITY pins {annotated} of {len(pins)} annotated from the netlist's own nets ({share:.1f}%), "
          f"input ports {len(inputs) - len(port_missing)} of {len(inputs)}")
    for line in (missing + port_missing)[:10]:
        print(f"  not in the SAIF: {line}")
    if share < MINIMUM_SHARE:
        fail(f"{share:.1f}% of pins annotated, below {MINIMUM_SHARE:.0f}%")
    print(f"ACTIVITY PASS {args.output}")


def register_signal(instance):
    return FLOP_SUFFIX.sub("", instance).split(".")


def tcl_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the SAIF, such as lde_tb/dut")
    parser.add_argument("--period", type=float, required=True, help="simulated clock period in ns")
    parser.add_argument("--clock-ports", nargs="*", default=[])
    parser.add_argument("--gates", action="store_true",
                        help="the SAIF comes from the netlist's own simulation: annotate every pin by its net")
    parser.add_argument("--unannotated", help="file that lists the registers or pins found in no SAIF net")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    seconds, nets = read_saif(args.saif)
    if not any(name.startswith(args.scope + "/") for name in nets):
        fail(f"{args.saif}: no net under scope {args.scope}")
    if args.gates:
        gate_activity(args, seconds, nets)
        return
    top, inputs, registers, gates = read_netlist(args.netlist)
    if not registers:
        fail(f"{args.netlist}: no register")
    cycles = seconds / (args.period * 1e-9)

    def activity(path, inverted=False):
        figures = nets.get(path)
        if figures is None:
            return None
        high = figures["T1"]
        low = figures.get("T0", 0.0)
        duty = high / (high + low) if high + low > 0 else 0.0
        if inverted:
            duty = 1.0 - duty
        return figures["TC"] / cycles, duty

    lines = [f"set activity_period {args.period}"]

    # REGISTER OUTPUTS
    missing = []
    for instance, cell, pin, inverted in registers:
        inverted ^= bool(SET_FLOP.search(instance))
        found = activity("/".join([args.scope] + register_signal(instance)), inverted)
        if found is None:
            missing.append(f"{instance}\t{cell}")
            continue
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(instance)}/{pin}}}] "
                     f"-activity {found[0]:.6g} -duty {found[1]:.6g}")
    annotated = len(registers) - len(missing)

    # CLOCK GATE ENABLES
    # The enables come from wide conditions, whose propagated duty is far from the simulated one,
    # and the duty of the enable sets the activity of every gated clock. The gated clocks themselves
    # are left to the timer.
    gates_annotated = 0
    for gate in gates:
        wrapper = CLOCK_GATE_NAME.match(gate)
        found = activity("/".join([args.scope] + wrapper.group(1).split(".") + ["enable"])) if wrapper else None
        if found is None:
            missing.append(f"{gate}\tclock gate")
            continue
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(gate)}/GATE}}] "
                     f"-activity {found[0]:.6g} -duty {found[1]:.6g}")
        gates_annotated += 1

    # INPUT PORTS
    ports = 0
    port_missing = []
    for port in inputs:
        if port in args.clock_ports:
            continue
        found = activity(f"{args.scope}/{port}")
        if found is None:
            port_missing.append(port)
            continue
        lines.append(f"set_power_activity -input_ports [get_ports {{{tcl_name(port)}}}] "
                     f"-activity {found[0]:.6g} -duty {found[1]:.6g}")
        ports += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.unannotated:
        with open(args.unannotated, "w") as handle:
            handle.write("".join(f"{line}\n" for line in missing + [f"{port}\tport" for port in port_missing]))

    share = 100.0 * annotated / len(registers)
    print(f"ACTIVITY {top}: {seconds * 1e6:.1f} us simulated, {cycles:.0f} cycles of {args.period} ns")
    print(f"ACTIVITY registers {annotated} of {len(registers)} outputs annotated ({share:.1f}%), "
          f"clock gate enables {gates_annotated} of {len(gates)}, "
          f"input ports {ports} of {len([port for port in inputs if port not in args.clock_ports])}")
    for line in missing[:10]:
        print(f"  not in the SAIF: {line}")
    if share < MINIMUM_SHARE:
        fail(f"{share:.1f}% of register outputs annotated, below {MINIMUM_SHARE:.0f}%")
    print(f"ACTIVITY PASS {args.output}")


if __name__ == "__main__":
    main()
