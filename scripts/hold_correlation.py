#!/usr/bin/env python3
import argparse
import re
import statistics
import sys


def flow_ends(path):
    ends = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((?:MET|VIOLATED)\)", line)
        if match:
            end, slack = match.group(1), float(match.group(2))
            ends[end] = min(slack, ends.get(end, slack))
    return ends


def signoff_ends(path):
    ends = {}
    starts = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "min":
            end, slack = fields[5], float(fields[4])
            if slack < ends.get(end, slack + 1):
                ends[end] = slack
                starts[end] = fields[6]
    return ends, starts


def main():
    parser = argparse.ArgumentParser(description="the flow's hold slack against sign-off's, end by end, at one corner")
    parser.add_argument("flow_report", help="flow/report_hold_ends.tcl's output")
    parser.add_argument("signoff_items", help="sign-off's sta.tsv of the same corner and mode")
    parser.add_argument("--under", type=float, default=0.2, help="ends that sign-off reads under this slack, in ns")
    args = parser.parse_args()

    flow = flow_ends(args.flow_report)
    signoff, starts = signoff_ends(args.signoff_items)
    if not flow or not signoff:
        print(f"CORRELATION FAIL: {len(flow)} ends read from the flow and {len(signoff)} from sign-off")
        return 1
    close = [end for end in signoff if signoff[end] < args.under]
    pairs = [(end, flow[end], signoff[end]) for end in close if end in flow]
    if len(pairs) < len(close):
        print(f"CORRELATION FAIL: {len(close) - len(pairs)} of sign-off's {len(close)} ends under "
              f"{args.under} ns are not in the flow's report")
        return 1
    print(f"CORRELATION {len(pairs)} ends under {args.under} ns in sign-off; worst flow {min(flow.values()):+.4f}, "
          f"worst sign-off {min(signoff.values()):+.4f} ns")
    for label, chosen in (("from registers", lambda end: "/" in starts[end]),
                          ("from ports", lambda end: "/" not in starts[end])):
        differences = [f - s for end, f, s in pairs if chosen(end)]
        if differences:
            print(f"CORRELATION {label}: {len(differences)} ends, flow minus sign-off at most "
                  f"{1000 * max(differences):+.1f} ps, median {1000 * statistics.median(differences):+.1f} ps")
    for end, f, s in sorted(pairs, key=lambda pair: pair[2])[:5]:
        print(f"CORRELATION end {end} from {starts[end]}: flow {f:+.4f}, sign-off {s:+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
