#!/usr/bin/env python3
"""Global routing overflow of a congestion report, summed in square bins over the core."""
import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", type=Path, help="global_route -congestion_report_file output")
parser.add_argument("--bin", type=float, default=100.0, help="bin size in um")
arguments = parser.parse_args()

if not arguments.report.is_file():
    sys.exit(f"overflow_map: {arguments.report} is missing")
text = arguments.report.read_text()
pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
                     r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")
items = pattern.findall(text)
if text.count("violation type:") != len(items):
    sys.exit(f"overflow_map: read {len(items)} of {text.count('violation type:')} entries")

bins = collections.Counter()
kinds = collections.Counter()
for kind, capacity, usage, overflow, x, y in items:
    key = (int(float(y) // arguments.bin), int(float(x) // arguments.bin))
    bins[key] += int(overflow)
    kinds[kind] += int(overflow)
print(f"{len(items)} congested gcells, overflow " + ", ".join(f"{kind.lower()} {count}" for kind, count in kinds.items()))
if not bins:
    sys.exit(0)
columns = range(0, max(key[1] for key in bins) + 1)
print("y \\ x (um)  " + " ".join(f"{int(column * arguments.bin):5d}" for column in columns))
for row in range(max(key[0] for key in bins), -1, -1):
    print(f"{int(row * arguments.bin):10d}  " + " ".join(f"{bins.get((row, column), 0):5d}" for column in columns))
