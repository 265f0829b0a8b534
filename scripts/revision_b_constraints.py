#!/usr/bin/env python3
import argparse
import re
import sys

HOLD = re.compile(r"^(set_clock_uncertainty -hold )(\S+)( .*)$")
TRANSITION = re.compile(r"^(set_max_transition )(\S+)( \[current_design\])$")


def commands(path):
    """The SDC's command lines, with the hold uncertainties and signal transition limits taken out."""
    lines, holds, transitions = [], [], []
    with open(path) as sdc:
        for line in sdc:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for pattern, values in ((HOLD, holds), (TRANSITION, transitions)):
                match = pattern.match(line)
                if match:
                    values.append(float(match[2]))
                    line = match[1] + "VALUE" + match[3]
            lines.append(line)
    return lines, holds, transitions


parser = argparse.ArgumentParser()
parser.add_argument("--hold", type=float, required=True, help="hold uncertainty of revision B, ns")
parser.add_argument("--transition", type=float, required=True, help="signal transition limit of revision B, ns")
parser.add_argument("pairs", nargs="+", help="base SDC and revision B SDC, in pairs")
args = parser.parse_args()
if len(args.pairs) % 2:
    sys.exit("CONSTRAINTS FAIL: give the SDC files in pairs")

failures = []
for base, revised in zip(args.pairs[::2], args.pairs[1::2]):
    base_lines, _, _ = commands(base)
    lines, holds, transitions = commands(revised)
    if lines != base_lines:
        first = next((index for index, pair in enumerate(zip(base_lines, lines)) if pair[0] != pair[1]),
                     min(len(base_lines), len(lines)))
        failures.append(f"{revised} differs from {base} at command {first + 1} beyond the hold uncertainty and transition limit")
    if not holds or any(abs(value - args.hold) > 1e-9 for value in holds):
        failures.append(f"{revised} sets hold uncertainties {holds}, not {args.hold}")
    if not transitions or any(abs(value - args.transition) > 1e-9 for value in transitions):
        failures.append(f"{revised} sets signal transition limits {transitions}, not {args.transition}")
    print(f"CONSTRAINTS {revised}: {len(lines)} commands, hold uncertainty {holds}, transition {transitions}")

for failure in failures:
    print(f"CONSTRAINTS FAIL: {failure}")
if failures:
    sys.exit(1)
print("CONSTRAINTS PASS")
