#!/usr/bin/env python3
"""Failing endpoints of scripts/grade_timing.tcl by class, with worst slack, TNS and count.

Classes: SRAM read (the path starts at a macro), SRAM input (it ends at a
macro), port (it starts or ends at a port), crossing (its start and end clocks
differ), and logic, by the unit of its endpoint. The first class that matches
wins, in that order, except that a crossing is taken before a port when the
two clocks differ. Fails on a line it cannot read, or on no corner file.

    grade_classes.py CORNER.csv ... [--rst OUT.rst] [--csv OUT.csv]
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"u_macro/")


def unit_of(point):
    name = point.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    head = parts[0]
    # a lane's units are counted with the lane
    if head.startswith("u_lane"):
        return head.replace("\\", "")
    return head


def classify(row):
    start, end = row["start"], row["end"]
    if MACRO.search(start):
        return "SRAM read", unit_of(start)
    if MACRO.search(end):
        return "SRAM input", unit_of(end)
    if row["start_clock"] != row["end_clock"] and "-" not in (row["start_clock"], row["end_clock"]):
        return "crossing", f'{row["start_clock"]} to {row["end_clock"]}'
    if "/" not in start or "/" not in end:
        return "port", start if "/" not in start else end.split("/")[0]
    return "logic", unit_of(end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    args = parser.parse_args()
    groups = defaultdict(list)
    worst_path = {}
    for name in args.files:
        try:
            handle = open(name)
        except OSError:
            sys.exit(f"grade_classes: {name} not found")
        with handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["corner", "check", "slack", "start_clock", "end_clock", "start", "end"]:
                sys.exit(f"grade_classes: {name} has no header line of grade_timing")
            for number, row in enumerate(reader, 2):
                try:
                    slack = float(row["slack"])
                except (TypeError, ValueError):
                    sys.exit(f"grade_classes: {name} line {number} unread: {row}")
                cls, sub = classify(row)
                key = (row["corner"], row["check"], cls, sub)
                groups[key].append(slack)
                if key not in worst_path or slack < worst_path[key][0]:
                    worst_path[key] = (slack, row["start"], row["end"])
    lines = []
    header = ("corner", "check", "class", "group", "count", "worst_ns", "tns_ns", "worst start", "worst end")
    rows = []
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2], min(groups[k]))):
        slacks = groups[key]
        worst, start, end = worst_path[key]
        rows.append((*key, len(slacks), f"{worst:.3f}", f"{sum(slacks):.2f}", start, end))
    # totals by class
    totals = defaultdict(list)
    for key, slacks in groups.items():
        totals[(key[0], key[1], key[2])].extend(slacks)
    for row in rows:
        print("  ".join(str(x) for x in row))
    print()
    for key in sorted(totals):
        slacks = totals[key]
        print(f"{key[0]} {key[1]} {key[2]}: {len(slacks)} endpoints, worst {min(slacks):.3f} ns, TNS {sum(slacks):.2f} ns")
    if not groups:
        print("no failing endpoint")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
