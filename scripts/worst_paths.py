#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["core_clk", "axi_clk", "fs_clk"]
CHECKS = [("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")]
MODES = ["func", "shift"]

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ValueError(f"no slack line in the path from {start} to {end}")
    halves = block.split("data arrival time", 1)
    if len(halves) != 2:
        raise ValueError(f"no data arrival line in the path from {start} to {end}")
    launch, capture = halves
    figures = {}
    for line in capture.splitlines():
        match = TOTAL.match(line)
        if match and match.group(3) in ("clock uncertainty", "clock reconvergence pessimism",
                                          "library setup time", "library hold time",
                                          "output external delay", "input external delay"):
            figures[match.group(3)] = float(match.group(1))
    rows = [ROW.match(line) for line in launch.splitlines()]
    rows = [row for row in rows if row]
    clock_pin = None
    for index, row in enumerate(rows):
        if row.group(7).endswith("/CLK") or row.group(7).endswith("/A_CLK"):
            clock_pin = index
            break
    arrival = float(rows[-1].group(5))
    launch_latency = float(rows[clock_pin].group(5)) if clock_pin is not None else 0.0
    cells = [row for row in rows[(clock_pin or 0) + 1:] if row.group(8)]
    capture_rows = [ROW.match(line) for line in capture.splitlines()]
    capture_rows = [row for row in capture_rows if row]
    capture_latency = None
    for row in capture_rows:
        if row.group(7).endswith("/CLK") or row.group(7).endswith("/A_CLK"):
            capture_latency = float(row.group(5))
    worst_slew = max((float(row.group(3)) for row in rows[(clock_pin or 0) + 1:]), default=0.0)
    return {
        "group": group, "start": start, "end": end, "slack": float(slack.group(1)),
        "launch_latency": launch_latency, "arrival": arrival,
        "data_delay": arrival - launch_latency, "cells": len(cells),
        "capture_latency": capture_latency, "figures": figures, "worst_slew": worst_slew,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    arguments = parser.parse_args()

    failed = False
    for mode in MODES:
        for check, corner in CHECKS:
            report = arguments.run / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file() or report.stat().st_size == 0:
                print(f"PATHS FAIL: {report} is missing or empty")
                failed = True
                continue
            found = {}
            for block in paths(report):
                path = summary(block)
                if path["group"] in GROUPS and path["group"] not in found:
                    found[path["group"]] = path
            for group in GROUPS:
                if group not in found:
                    print(f"PATHS FAIL: no {group} path in {report}")
                    failed = True
                    continue
                path = found[group]
                capture = "none" if path["capture_latency"] is None else f"{path['capture_latency']:.3f}"
                extra = ", ".join(f"{name} {value:+.3f}" for name, value in path["figures"].items())
                print(f"PATH {mode} {check} {corner} {group} slack {path['slack']:+.4f} ns")
                print(f"  from {path['start']}")
                print(f"  to   {path['end']}")
                print(f"  launch clock {path['launch_latency']:.3f}, data {path['data_delay']:.3f} in "
                      f"{path['cells']} cells (worst slew {path['worst_slew']:.3f}), capture clock {capture}")
                print(f"  {extra}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
