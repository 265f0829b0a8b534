#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOLERANCE_NS = 0.010
MODELS = {"func": ("slow", "typ", "fast"), "shift": ("slow", "fast")}
CORNER_LIBERTY = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAM = os.environ.get("SRAM", "RM_IHPSG13_1P_256x64_c2_bm_bist")
SIGNAL_LAYERS = {f"Metal{number}" for number in range(1, 6)}
SUPPLY_LAYER = "TopMetal1"
LEF_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
SESSION_TIMEOUT_S = 1200
SCRIPTS = Path(__file__).resolve().parent
OPENSTA = ["sta", "-no_init", "-exit"]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


# NETLIST PORTS
def netlist_ports(path):
    text = read_text(path)
    module = re.search(r"^module\s+bartin_lde\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module bartin_lde")
    bits = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              module.group(2), re.M)
    for direction, high, low, names in declarations:
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    bits[f"{name}[{bit}]"] = direction
            else:
                bits[name] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in bits}
    if listed != declared:
        raise CheckError(f"{path}: port list and declarations differ in {sorted(listed ^ declared)}")
    return bits


def bus_widths(bits):
    widths = {}
    for name in bits:
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = widths.get(base, 0) + 1
    return widths


def compare_pins(label, pins, ports, failures):
    for name in sorted(ports.keys() - pins.keys()):
        failures.append(f"{label} lacks port {name}")
    for name in sorted(pins.keys() - ports.keys()):
        failures.append(f"{label} has {name}, which the netlist lacks")
    for name in sorted(ports.keys() & pins.keys()):
        if pins[name] != ports[name]:
            failures.append(f"{label} gives {name} as {pins[name]}, the netlist as {ports[name]}")
    widths, expected = bus_widths(pins), bus_widths(ports)
    for base in sorted(expected.keys() & widths.keys()):
        if widths[base] != expected[base]:
            failures.append(f"{label} gives {base} {widths[base]} bits, the netlist {expected[base]}")


# ABSTRACT
def check_lef(path, ports, failures):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macros != ["bartin_lde"]:
        failures.append(f"{path.name} holds the macros {macros}, not bartin_lde alone")
    for layer in ("TopMetal2", "TopVia2"):
        if re.search(rf"\b{layer}\b", text):
            failures.append(f"{path.name} has shapes on {layer}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        pins[name] = (direction.group(1) if direction else "none", use.group(1) if use else "SIGNAL", layers)
    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies or supplies[name][1] != use:
            failures.append(f"{path.name} has no {use} pin {name}")
    for name, (_, _, layers) in sorted(supplies.items()):
        if layers != {SUPPLY_LAYER}:
            failures.append(f"{path.name}: supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for name, (_, _, layers) in sorted(signals.items()):
        if not layers or not layers <= SIGNAL_LAYERS:
            failures.append(f"{path.name}: pin {name} on {sorted(layers)}, outside Metal1 to Metal5")
    directions = {name: pin[0] for name, pin in signals.items()}
    expected = {name: LEF_DIRECTIONS[direction] for name, direction in ports.items()}
    compare_pins(path.name, directions, expected, failures)
    return len(signals), len(supplies)


# TIMING MODELS
# Each group is (kind, name, attributes, children).
def liberty_groups(text):
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|\}')
    stack = [("root", "", {}, [])]
    for match in token.finditer(re.sub(r"/\*.*?\*/", "", text, flags=re.S)):
        if match.group(1):
            group = (match.group(1), match.group(2).strip(), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif len(stack) > 1:
            stack.pop()
    if len(stack) != 1:
        raise CheckError("unbalanced braces")
    return stack[0][3]


def check_liberty(path, ports, failures):
    try:
        libraries = liberty_groups(read_text(path))
    except CheckError as error:
        failures.append(f"{path.name}: {error}")
        return {}
    if len(libraries) != 1 or libraries[0][0] != "library":
        failures.append(f"{path.name} is not one Liberty library")
        return {}
    library = libraries[0]
    if library[1] != path.stem:
        failures.append(f"{path.name} names its library {library[1]}")
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != ["bartin_lde"]:
        failures.append(f"{path.name} holds the cells {[cell[1] for cell in cells]}, not bartin_lde alone")
        return {}
    pins, related = {}, {}
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [child for child in group[3] if child[0] == "pin"]
        for pin in members if group[0] in ("pin", "bus") else []:
            pins[pin[1]] = pin[2].get("direction", group[2].get("direction", "none"))
            related[pin[1]] = {timing[2]["related_pin"] for timing in pin[3]
                               if timing[0] == "timing" and "related_pin" in timing[2]}
    compare_pins(path.name, pins, ports, failures)
    return related


# HAND-OFF CONSTRAINTS
def sdc_lines(text):
    return [line.strip() for line in re.sub(r"\\\n", " ", text).splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def check_sdc_text(path, failures):
    for line in sdc_lines(read_text(path)):
        command = line.split()[0]
        if command in ("source", "set", "if", "proc", "foreach", "package", "namespace", "eval"):
            failures.append(f"{path.name} runs {command}: {line[:80]}")
        if "::env" in line or "mean_arrival" in line:
            failures.append(f"{path.name} is not resolved: {line[:80]}")
        if re.search(r"(^|[\s{\"'\[])(/|~/)[\w.-]+/", line):
            failures.append(f"{path.name} names a path: {line[:80]}")


def normalized(path):
    lines = set()
    for line in sdc_lines(read_text(path)):
        lines.add(re.sub(r"\s+", " ", re.sub(r" -library \S+", "", line)))
    return lines


def ports_of(lines, command):
    found = set()
    for line in lines:
        if line.startswith(command):
            found.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return found


# WRAPPER
def write_wrapper(ports, path):
    declarations, connections, seen = [], [], set()
    for name, direction in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in seen:
            continue
        seen.add(base)
        bits = sorted(int(bit) for bit in re.findall(rf"^{re.escape(base)}\[(\d+)\]$", "\n".join(ports), re.M))
        width = f"[{bits[-1]}:{bits[0]}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f".{base}({base})")
    Path(path).write_text(
        "module bartin_lde_wrapper (" + ", ".join(sorted(seen)) + ");\n"
        + "\n".join(declarations) + "\n"
        + "  bartin_lde u_block (" + ", ".join(connections) + ");\nendmodule\n")


def generated_waveform(line, clocks):
    master = clocks[re.search(r"-source \[get_ports \{(\S+)\}\]", line).group(1)]
    period, (rise, fall) = master[1], master[2]
    edges = re.search(r"-edges \{(\d+) (\d+) (\d+)\}", line)
    if edges:
        times = [rise + period * ((int(edge) - 1) // 2) + (fall - rise) * ((int(edge) - 1) % 2)
                 for edge in edges.groups()]
        return master[0], times[2] - times[0], (times[0], times[1])
    if re.search(r"-divide_by 1(\s|$)", line):
        return master[0], period, (rise, fall)
    raise CheckError(f"can't move the generated clock to the model: {line[:100]}")


# The model's constraints on the wrapper: a generated clock becomes a clock of its own waveform at
# the source port beside its master, since the model has no inner pin, and port budgets count from
# the clock edge at the port.
def wrapper_constraints(lines):
    clocks = {}
    for line in lines:
        match = re.match(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? "
                         r"\[get_ports \{(\S+)\}\]$", line)
        if match:
            period = float(match.group(2))
            waveform = (float(match.group(3)), float(match.group(4))) if match.group(3) else (0.0, period / 2)
            clocks[match.group(5)] = (match.group(1), period, waveform)
    kept = []
    for line in lines:
        if line.startswith("current_design"):
            continue
        if line.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            source = re.search(r"-source \[get_ports \{(\S+)\}\]", line)
            if not source or source.group(1) not in clocks:
                raise CheckError(f"can't move the generated clock to the model: {line[:100]}")
            master, period, (rise, fall) = generated_waveform(line, clocks)
            kept.append(f"create_clock -name {name} -period {period:.4f} -waveform {{{rise:.4f} {fall:.4f}}} "
                        f"-add [get_ports {{{source.group(1)}}}]")
            continue
        line = re.sub(r" -reference_pin \[get_pins \{[^}]+\}\]", "", line)
        if "get_pins" in line:
            raise CheckError(f"can't move a constraint on an inner pin to the model: {line[:100]}")
        kept.append(line)
    return kept


# RESETS
def bounded_ports(lines):
    delayed = ports_of(lines, "set_input_delay")
    bounded = set()
    for line in lines:
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            bounded.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return bounded - delayed


# A reset bounded by a max delay without clock latency is given an input delay of 0 on each clock
# that the model times it against, so that both sides time its recovery.
def recovery_constraints(lines, bounded, related):
    clocks = {}
    for line in lines:
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", line)
        if match:
            clocks[match.group(2)] = match.group(1)
    kept = []
    for line in lines:
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            named = set(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
            if named <= bounded:
                continue
            if named & bounded:
                raise CheckError(f"can't take the resets out of: {line[:100]}")
        kept.append(line)
    for port in sorted(bounded):
        pins = related.get(port, set())
        if not pins or not pins <= clocks.keys():
            raise CheckError(f"the model times {port} against {sorted(pins)}, which carry no clock")
        for number, pin in enumerate(sorted(pins)):
            extra = " -add_delay" if number else ""
            kept.append(f"set_input_delay 0.0 -clock [get_clocks {{{clocks[pin]}}}]{extra} [get_ports {{{port}}}]")
    return kept


def clock_pins(lines):
    pins = {}
    for line in lines:
        name = re.search(r"-name (\S+)", line)
        if line.startswith("create_clock") and name:
            pins[name.group(1)] = re.search(r"\[get_ports \{(\S+)\}\]$", line).group(1)
        elif line.startswith("create_generated_clock") and name:
            pins[name.group(1)] = re.search(r"-source \[get_ports \{(\S+)\}\]", line).group(1)
    return pins


def read_times(path):
    times = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line {line!r}")
        name, direction, side, clock, value = fields
        entry = times.setdefault((name, side), {"direction": direction, "timed": False, "clocks": {}})
        if clock == "any":
            entry["timed"] = value != "-"
        else:
            entry["clocks"][clock] = float(value)
    return times


# The latest arrival that setup allows at an input is the earliest over its clocks, and so on.
def worst_time(values, direction, side):
    take_least = (direction == "input") == (side == "max")
    return min(values) if take_least else max(values)


# TIMER SESSIONS
def run_session(command, env, log):
    environment = dict(os.environ, **env)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return [f"{log.name}: no end after {SESSION_TIMEOUT_S} s"]
    except OSError as error:
        return [f"{log.name}: the timer would not start ({error.strerror})"]
    output = result.stdout + result.stderr
    log.write_text(output)
    problems = [f"{log.name}: {line.strip()[:120]}" for line in output.splitlines()
                if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line)]
    if result.returncode != 0:
        problems.append(f"{log.name}: exit code {result.returncode}")
    if not re.search(r"^VIEW (TIMES|CONSTRAINTS) DONE$", output, re.M):
        problems.append(f"{log.name}: the session did not finish")
    return problems


def kit_liberty(platform, corner):
    cells, macro = CORNER_LIBERTY[corner]
    return [str(platform / "lib" / f"{cells}.lib"), str(platform / "lib" / f"{SRAM}_{macro}.lib")]


def main():
    parser = argparse.ArgumentParser(description="Check one revision's hand-off views.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--constraints", required=True, nargs=2, type=Path, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--layout", required=True, type=Path, help="folder of the final database")
    parser.add_argument("--sram-lib-dir", required=True, type=Path)
    parser.add_argument("--layout-timer", required=True, help="command that runs a Tcl script on the database")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    label = f"VIEWS {args.revision.upper()}"
    failures = []

    def fail(message):
        for line in failures + [message]:
            print(f"{label} FAIL: {line}")
        sys.exit(1)

    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    except KeyError:
        fail("FLOW_HOME is not set, so the kit's Liberty can't be found")

    # FILES
    stem = args.views / f"bartin_lde_{args.revision}"
    files = {kind: Path(f"{stem}.{kind}") for kind in ("gds", "v", "lef")}
    for corner in CORNER_LIBERTY:
        files[("spef", corner)] = Path(f"{stem}_{corner}.spef")
    for mode, corners in MODELS.items():
        files[mode] = Path(f"{stem}_{mode}.sdc")
        for corner in corners:
            files[(mode, corner)] = Path(f"{stem}_{mode}_{corner}.lib")
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{path} is missing or empty")
    extra = {path.name for path in args.views.glob("*")} - {path.name for path in files.values()}
    for name in sorted(extra):
        failures.append(f"{name} is no hand-off view")
    if failures:
        fail("the set is incomplete")
    print(f"{label} {len(files)} files present")

    try:
        # PINS
        ports = netlist_ports(files["v"])
        signals, supplies = check_lef(files["lef"], ports, failures)
        print(f"{label} LEF {signals} signal pins against {len(ports)} netlist port bits, {supplies} supply pins")
        related = {}
        for mode, corners in MODELS.items():
            for corner in corners:
                related[(mode, corner)] = check_liberty(files[(mode, corner)], ports, failures)
            check_sdc_text(files[mode], failures)

        # SESSIONS
        args.work.mkdir(parents=True, exist_ok=True)
        write_wrapper(ports, args.work / "wrapper.v")
        layout_timer = shlex.split(args.layout_timer)
        sessions, layout_sessions, excluded, bounded = {}, {}, {}, {}
        for mode, corners in MODELS.items():
            lines = sdc_lines(read_text(files[mode]))
            model_lines = [line for line in lines if not line.startswith("set_driving_cell")]
            excluded[mode] = ports_of(lines, "create_clock") | ports_of(lines, "set_case_analysis")
            bounded[mode] = bounded_ports(model_lines)
            for corner in CORNER_LIBERTY:
                sessions[("read", mode, corner)] = (OPENSTA + [str(SCRIPTS / "view_read_sdc.tcl")], {
                    "VIEW_CORNERS": f"{corner} {{{' '.join(kit_liberty(platform, corner))}}}",
                    "VIEW_NETLIST": str(files["v"]), "VIEW_SPEF_STEM": str(stem),
                    "VIEW_SDC": str(files[mode]), "VIEW_WRITTEN": str(args.work / f"{mode}_{corner}_read.sdc")})
            sessions[("source", mode)] = (OPENSTA + [str(SCRIPTS / "view_read_sdc.tcl")], {
                "VIEW_CORNERS": " ".join(f"{corner} {{{' '.join(kit_liberty(platform, corner))}}}"
                                         for corner in CORNER_LIBERTY),
                "VIEW_NETLIST": str(files["v"]), "VIEW_SPEF_STEM": str(stem), "VIEW_MODE": mode,
                "VIEW_SDC": str(args.constraints[0 if mode == "func" else 1]),
                "VIEW_WRITTEN": str(args.work / f"{mode}_source.sdc")})
            for corner in corners:
                try:
                    block_lines = recovery_constraints(model_lines, bounded[mode], related[(mode, corner)])
                    wrapper_lines = wrapper_constraints(block_lines)
                except CheckError as error:
                    failures.append(f"{mode} {corner}: {error}")
                    continue
                block_sdc = args.work / f"{mode}_{corner}_block.sdc"
                block_sdc.write_text("\n".join(block_lines) + "\n")
                wrapper_sdc = args.work / f"{mode}_{corner}_wrapper.sdc"
                wrapper_sdc.write_text("\n".join(wrapper_lines) + "\n")
                layout_sessions[("block", mode, corner)] = (layout_timer + [str(SCRIPTS / "view_port_times.tcl")], {
                    "LAYOUT_ODB": str(args.layout / "6_final.odb"), "LAYOUT_SPEF": str(files[("spef", corner)]),
                    "LAYOUT_SDC": str(block_sdc), "LAYOUT_CORNER": corner, "SRAM_LIB_DIR": str(args.sram_lib_dir),
                    "VIEW_TIMES": str(args.work / f"{mode}_{corner}_block.times")})
                sessions[("model", mode, corner)] = (OPENSTA + [str(SCRIPTS / "view_port_times.tcl")], {
                    "VIEW_LIBERTY": str(files[(mode, corner)]), "VIEW_NETLIST": str(args.work / "wrapper.v"),
                    "VIEW_SDC": str(wrapper_sdc), "VIEW_TIMES": str(args.work / f"{mode}_{corner}_model.times")})
        # The layout timer takes the session's threads, so its sessions run one at a time.
        problems = []
        for key, (command, env) in layout_sessions.items():
            problems.extend(run_session(command, env, args.work / f"{'_'.join(key)}.log"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            running = [pool.submit(run_session, command, env, args.work / f"{'_'.join(key)}.log")
                       for key, (command, env) in sessions.items()]
            for future in running:
                problems.extend(future.result())
        if problems:
            failures.extend(problems)
            fail("a timer session failed")

        # CONSTRAINTS
        for mode in MODELS:
            source = normalized(args.work / f"{mode}_source.sdc")
            for corner in CORNER_LIBERTY:
                read = normalized(args.work / f"{mode}_{corner}_read.sdc")
                if not ports_of(source, "create_clock") or not ports_of(source, "set_input_delay"):
                    failures.append(f"{mode}: the constraint files gave no clocks or no port delays")
                missing, added = sorted(source - read), sorted(read - source)
                for line in missing[:5]:
                    failures.append(f"{files[mode].name} at {corner} lacks: {line[:140]}")
                for line in added[:5]:
                    failures.append(f"{files[mode].name} at {corner} adds: {line[:140]}")
                if missing or added:
                    failures.append(f"{files[mode].name} at {corner}: {len(missing)} lines missing, {len(added)} added")
            print(f"{label} {files[mode].name}: {len(source)} constraints as the mode's own files give them, "
                  f"read clean at {', '.join(CORNER_LIBERTY)}")

        # MODELS AGAINST THE BLOCK
        # A model has one set of arcs for each clock pin, so the block's times are compared as the
        # worst over the clocks that share a pin, axi_clk and core_clk at clk.
        for mode, corners in MODELS.items():
            print(f"{label} {mode}: clocks and constants {', '.join(sorted(excluded[mode]))} not compared")
            if bounded[mode]:
                print(f"{label} {mode}: {', '.join(sorted(bounded[mode]))} timed for recovery at the model's clock, "
                      f"as a Liberty arc can't leave out the clock latency of their max delay")
            pins = clock_pins(sdc_lines(read_text(files[mode])))
            for corner in corners:
                if ("block", mode, corner) not in layout_sessions:
                    continue
                block = read_times(args.work / f"{mode}_{corner}_block.times")
                model = read_times(args.work / f"{mode}_{corner}_model.times")
                for name in sorted(ports.keys() - {name for name, _ in block}):
                    failures.append(f"{mode} {corner}: the block's times lack port {name}")
                worst, compared = (0.0, "none"), 0
                for (name, side), entry in sorted(block.items()):
                    if name in excluded[mode]:
                        continue
                    other = model.get((name, side), {"timed": False, "clocks": {}})
                    if entry["timed"] != other["timed"]:
                        failures.append(f"{mode} {corner} {name} {side}: timed in "
                                        f"{'the block' if entry['timed'] else 'the model'} alone")
                        continue
                    for pin in sorted({pins.get(clock) for clock in entry["clocks"]}):
                        group = [clock for clock in entry["clocks"] if pins.get(clock) == pin]
                        if any(clock not in other["clocks"] for clock in group):
                            failures.append(f"{mode} {corner} {name} {side}: the model has no path with {group}")
                            continue
                        block_time = worst_time([entry["clocks"][clock] for clock in group], entry["direction"], side)
                        model_time = worst_time([other["clocks"][clock] for clock in group], entry["direction"], side)
                        compared += 1
                        difference = model_time - block_time
                        if abs(difference) > abs(worst[0]):
                            worst = (difference, f"{name} {side}")
                        if abs(difference) > TOLERANCE_NS:
                            failures.append(f"{mode} {corner} {name} {side} at {pin}: model {model_time:.4f} ns, "
                                            f"block {block_time:.4f} ns")
                if not compared:
                    failures.append(f"{mode} {corner}: no port time to compare")
                print(f"{label} {files[(mode, corner)].name}: {compared} port times, worst difference "
                      f"{worst[0] * 1000:+.1f} ps at {worst[1]}")
    except CheckError as error:
        fail(str(error))

    if failures:
        fail(f"{len(failures)} findings")
    print(f"{label} PASS")


if __name__ == "__main__":
    main()
