#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lyrdb_check.py  findings of a KLayout DRC report
# ---------------------------------------------------------------------------

# Usage: lyrdb_check.py [--antenna STAND] REPORT.lyrdb [...]
#        lyrdb_check.py --window X1 Y1 X2 Y2 CUT REPORT.lyrdb [...]
#
# Prints the findings of each report by rule, with their place, and exits 1
# when any report has a finding, 2 when a report is missing or cannot be
# read. With --antenna, a cumulative metal ratio finding (Ant.b_LAYER) of
# the strict antenna deck at or under STAND is printed as standing and does
# not fail; every other finding fails, with its ratio where the report
# gives one. With --window, the reports are of a flat run on a window cut
# out of a layout (in um): a finding whose every point lies within CUT of
# the window's edge is counted as made by the cut (a via or shape cut in
# two), as is an acute angle (*_Acute) with a corner on the edge, which the
# cut makes of a slanted shape such as the seal ring's; a finding of a recommended rule (Pad.kR, Pad.fR_M2, ...) is
# listed as a recommendation; neither fails. Every other finding fails.

import re
import sys
import xml.etree.ElementTree as ET

# Value that each antenna rule of the kit's deck compares with its limit
RATIO_KEYS = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}


def place(values):
    """First coordinate pair of a finding's shape, in um."""
    for value in values:
        match = re.search(r"\(([-\d.]+),([-\d.]+)", value)
        if match:
            return f"({float(match.group(1)):.2f}, {float(match.group(2)):.2f})"
    return "(no place)"


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL: {path} cannot be read: {error}")
        return None
    items = root.find("items")
    if items is None or root.find("categories") is None:
        print(f"FAIL: {path} has no categories or items")
        return None
    findings = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        findings.append((category, values))
    return findings


def main():
    args = sys.argv[1:]
    stand = None
    window = None
    if args[:1] == ["--window"]:
        if len(args) < 7:
            sys.exit("usage: lyrdb_check.py --window X1 Y1 X2 Y2 CUT REPORT.lyrdb [...]")
        window = [float(value) for value in args[1:6]]
        args = args[6:]
    if args[:1] == ["--antenna"]:
        if len(args) < 3:
            sys.exit("usage: lyrdb_check.py [--antenna STAND] REPORT.lyrdb [...]")
        stand = float(args[1])
        args = args[2:]
    if not args:
        sys.exit("usage: lyrdb_check.py [--antenna STAND] REPORT.lyrdb [...]")
    unreadable = 0
    failing = 0
    standing = 0
    cuts = 0
    recommended = 0
    for path in args:
        findings = read(path)
        if findings is None:
            unreadable += 1
            continue
        print(f"{path}: {len(findings)} findings")
        for category, values in findings:
            verdict = "fails"
            ratio = ""
            if window is not None:
                x1, y1, x2, y2, cut = window
                points = [(float(a), float(b)) for value in values
                          for a, b in re.findall(r"([-\d.]+),([-\d.]+)", value.split(":", 1)[-1])]
                if not points:
                    print(f"  FAIL: {category} gives no place")
                    unreadable += 1
                    continue
                edge = [min(x - x1, x2 - x, y - y1, y2 - y) for x, y in points]
                if all(d < cut for d in edge) or (category.endswith("_Acute") and min(edge) < 0.01):
                    cuts += 1
                    continue
                if re.search(r"\.[a-z]\d*R(_\w+)?$", category):
                    verdict = "recommendation, not judged"
                    recommended += 1
                    print(f"  {category:18s} {place(values):24s} {verdict}")
                    continue
            if stand is not None and category in RATIO_KEYS:
                key = f"[#{RATIO_KEYS[category]}]"
                found = [v for v in values if v.startswith(key)]
                if not found:
                    print(f"  FAIL: {category} at {place(values)} gives no {RATIO_KEYS[category]}")
                    unreadable += 1
                    continue
                value = float(found[0].split(":")[-1])
                ratio = f" ratio {value:.1f}"
                if category.startswith("Ant.b_") and value <= stand:
                    verdict = f"stands (at or under {stand:g})"
            if verdict == "fails":
                failing += 1
            else:
                standing += 1
            print(f"  {category:18s} {place(values):24s}{ratio} {verdict}")
    if window is not None:
        print(f"{len(args)} reports, {failing} failing findings, {recommended} recommendations, "
              f"{cuts} made by the cut, {unreadable} unreadable")
    else:
        print(f"{len(args)} reports, {failing} failing findings, {standing} standing, {unreadable} unreadable")
    if unreadable:
        print("FAIL: a report could not be judged")
        sys.exit(2)
    if failing:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
