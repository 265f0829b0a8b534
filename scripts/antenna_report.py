#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYER_KEYS = {
    "Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
    "TopMetal1": "tm1", "TopMetal2": "tm2",
    "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2",
}


def ratio_tag(rule):
    """Name of the cumulative ratio that a rule of the deck holds to its limit, or None."""
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", rule)
    if not match or match[2] not in LAYER_KEYS:
        return None
    key = LAYER_KEYS[match[2]]
    if match[1] in "be":
        return "m1_ratio" if key == "m1" else f"sum_m1_{key}"
    return "sum_v1" if key == "v1" else f"sum_v1_{key}"


def centre(text):
    points = [tuple(map(float, point)) for point in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    """Rule limits {rule: limit} and markers [(rule, ratio or None, centre or None)]."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ValueError(f"{path} is not a complete report database")

    limits = {}
    for category in root.iter("category"):
        limit = re.search(r"=\s*([\d.]+?)\.?\s*$", category.findtext("description", ""))
        if limit:
            limits[category.findtext("name", "").strip()] = float(limit[1])
    if not limits:
        raise ValueError(f"{path} gives no rule with a limit")

    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        ratios = {}
        location = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if tagged:
                ratios[tagged[1]] = float(tagged[2])
            elif re.match(r"(polygon|box):", text):
                location = centre(text)
        tag = ratio_tag(rule)
        if tag is not None and tag not in ratios:
            raise ValueError(f"{path}: a marker of {rule} has no value {tag}")
        markers.append((rule, ratios.get(tag), location))
    return limits, markers


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report database (.lyrdb) of the antenna deck")
parser.add_argument("--allow", type=float, default=1.1,
                    help="a ratio may stand up to this factor of its rule's limit")
args = parser.parse_args()

try:
    limits, markers = read_report(args.report)
except (OSError, ValueError, ElementTree.ParseError) as error:
    sys.exit(f"ANTENNA FAIL: {error}")

# MARKERS
# A marker without a ratio (poly, contact, diode size or well rules) always fails.
over = 0
worst = {}
for rule, ratio, location in markers:
    where = "" if location is None else f" at {location[0]:.2f} {location[1]:.2f}"
    if ratio is None:
        verdict, shown = "FAIL", "no ratio"
    else:
        if rule not in limits:
            sys.exit(f"ANTENNA FAIL: rule {rule} has no limit in {args.report}")
        verdict = "FAIL" if ratio > args.allow * limits[rule] else "stands"
        shown = f"ratio {ratio:.1f}, limit {limits[rule]:g}"
        worst[rule] = max(worst.get(rule, 0.0), ratio)
    over += verdict == "FAIL"
    print(f"ANTENNA {rule} {shown}{where} {verdict}")

# SUMMARY
for rule in sorted(worst):
    print(f"ANTENNA worst {rule} {worst[rule]:.1f}")
print(f"ANTENNA {len(markers)} markers, {over} over {args.allow:g} times their limit")
if over:
    sys.exit(f"ANTENNA FAIL: {over} markers over the allowance")
print("ANTENNA PASS")
