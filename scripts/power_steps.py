#!/usr/bin/env python3
import argparse
import filecmp
import re
import shutil
import sys
from pathlib import Path

# Each step takes one more unit's file from the revision with the gates. The top then connects that
# unit's test enable, which the unit had no port for before.
STEPS = [
    ("lanes", ["lde_gather_lane.sv"], []),
    ("peaks", ["lde_peak_finder.sv"], []),
    ("writer", ["lde_image_writer.sv"], ["u_writer"]),
    ("regs", ["lde_axi_regs.sv"], ["u_regs"]),
    ("sender", ["lde_result_sender.sv"], ["u_sender"]),
]


def connect_test_enable(top, instance):
    pattern = re.compile(r"(\n  \w+ " + instance + r" \(\n(?:    \.\w+\([^)]*\),\n)*?    \.rst_n\(core_rst_n\),\n)")
    found = pattern.search(top)
    if not found:
        sys.exit(f"POWER STEPS FAIL: no rst_n connection of {instance} in the top")
    return top[:found.end()] + "    .test_enable(scan_en),\n" + top[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sources without the gates (rtl, model, tb)")
    parser.add_argument("--after", required=True, help="sources with every gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = Path(args.before)
    after = Path(args.after)
    out = Path(args.out)
    files = sorted(path.name for path in (before / "rtl").glob("*.sv"))
    changed = [name for name in files if not filecmp.cmp(before / "rtl" / name, after / "rtl" / name, shallow=False)]
    stepped = {name for _, names, _ in STEPS for name in names} | {"bartin_lde.sv"}
    if set(changed) != stepped:
        sys.exit(f"POWER STEPS FAIL: changed files {changed}, the steps cover {sorted(stepped)}")

    taken = []
    instances = []
    for number, (name, names, connected) in enumerate(STEPS, start=1):
        taken += names
        instances += connected
        folder = out / f"{number}_{name}"
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "rtl").mkdir(parents=True)
        for file in files:
            source = after if file in taken else before
            shutil.copy(source / "rtl" / file, folder / "rtl" / file)
        top = (before / "rtl" / "bartin_lde.sv").read_text()
        for instance in instances:
            top = connect_test_enable(top, instance)
        (folder / "rtl" / "bartin_lde.sv").write_text(top)

        # The testbench expects the ID of the register file that the step takes.
        bench = after if "lde_axi_regs.sv" in taken else before
        shutil.copytree(bench / "tb", folder / "tb")
        shutil.copytree(before / "model", folder / "model")
        print(f"POWER STEPS {folder}: {', '.join(taken)} with the gates")

    last = out / f"{len(STEPS)}_{STEPS[-1][0]}"
    for file in files:
        if not filecmp.cmp(last / "rtl" / file, after / "rtl" / file, shallow=False):
            sys.exit(f"POWER STEPS FAIL: the last step's {file} differs from {after / 'rtl' / file}")
    print("POWER STEPS PASS: the last step is the revision with every gate")


if __name__ == "__main__":
    main()
