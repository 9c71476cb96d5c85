#!/usr/bin/env python3
"""Compare the flow's last timing report with sign-off's timing of the same layout."""
import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=Path, help="the flow's timing.txt")
parser.add_argument("signoff", type=Path, help="sign-off's output folder of the same configuration")
parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
arguments = parser.parse_args()

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL timing_agreement  {text}")


# The flow's figures
flow_ready = {}
flow_endpoints = {}
flow_hold = {}
if not arguments.timing.is_file():
    fail(f"{arguments.timing} is missing")
else:
    for line in arguments.timing.read_text().splitlines():
        found = re.match(r"TIMING (\w+) (\w+) ready_decision (\S+) (-?[\d.]+) ns at (\S+)", line)
        if found:
            mode, corner, port, slack, endpoint = found.groups()
            flow_ready[(mode, corner, port)] = (float(slack), endpoint)
            continue
        found = re.match(r"TIMING (\w+) (\w+) ready_endpoint (\S+) (-?[\d.]+) ns from (\S+)", line)
        if found:
            mode, corner, pin, slack, start = found.groups()
            flow_endpoints[(mode, corner, pin)] = (float(slack), start)
            continue
        found = re.match(r"(PASS|FAIL) timing (\w+) (\w+) hold (-?[\d.]+) ns at (\S+) from (\S+)", line)
        if found:
            verdict, mode, corner, slack, endpoint, start = found.groups()
            flow_hold[(mode, corner)] = (float(slack), endpoint, start)


# Sign-off's per-endpoint slacks, from each session's fact table
def signoff_slacks(mode, corner):
    path = arguments.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
        return []
    rows = []
    with path.open() as table:
        for row in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
            if row and row[0] == "slack":
                if len(row) < 7:
                    fail(f"{path}: slack line with {len(row)} fields")
                    continue
                rows.append((row[1], row[2], float(row[4]), row[5], row[6]))
    if not rows:
        fail(f"{path} holds no slack lines")
    return rows


# Ready flops: worst setup at the slow corner into each, which is the ready decision from snap_valid or snap_sos
# unless a register path is worse. Sign-off keeps one path an endpoint.
slow_func = signoff_slacks("func", "slow")
ready = {key[2]: value for key, value in flow_ready.items() if key[:2] == ("func", "slow")}
for port in ("snap_valid", "snap_sos"):
    if port in ready:
        print(f"INFO timing_agreement  ready decision from {port}: flow {ready[port][0]:+.4f} ns")
endpoints = {key: value for key, value in flow_endpoints.items() if key[:2] == ("func", "slow")}
if len(endpoints) != 2 or len(ready) != 2:
    fail(f"the flow's report has {len(ready)} of 2 ready decisions and {len(endpoints)} of 2 ready endpoints")
for (mode, corner, pin), (ours, start) in sorted(endpoints.items()):
    theirs = [(slack, begin) for side, check, slack, end, begin in slow_func if side == "max" and check == "setup" and end == pin]
    if not theirs:
        fail(f"sign-off lists no setup path to {pin}")
        continue
    slack, begin = min(theirs)
    difference = ours - slack
    verdict = "PASS" if abs(difference) <= arguments.tolerance and begin == start else "FAIL"
    if verdict == "FAIL":
        failures.append(pin)
    print(f"{verdict} timing_agreement  setup into {pin}: flow {ours:+.4f} ns from {start}, sign-off {slack:+.4f} ns "
          f"from {begin}, difference {1000 * difference:+.1f} ps")

# Worst hold path over both modes and corners
ours_worst = None
for key, value in flow_hold.items():
    if ours_worst is None or value[0] < ours_worst[1][0]:
        ours_worst = (key, value)
theirs_worst = None
for mode in ("func", "shift"):
    for corner in CORNERS:
        for side, check, slack, end, start in signoff_slacks(mode, corner):
            if side == "min" and check == "hold" and (theirs_worst is None or slack < theirs_worst[0]):
                theirs_worst = (slack, mode, corner, end, start)
if len(flow_hold) != 4:
    fail(f"the flow's report has {len(flow_hold)} of 4 hold figures")
elif theirs_worst is None:
    fail("sign-off lists no hold path")
else:
    (mode, corner), (slack, end, start) = ours_worst
    difference = slack - theirs_worst[0]
    same = (end, start) == (theirs_worst[3], theirs_worst[4])
    verdict = "PASS" if abs(difference) <= arguments.tolerance and same else "FAIL"
    if verdict == "FAIL":
        failures.append("hold")
    print(f"{verdict} timing_agreement  worst hold: flow {slack:+.4f} ns ({mode}, {corner}) at {end} from {start}, "
          f"sign-off {theirs_worst[0]:+.4f} ns ({theirs_worst[1]}, {theirs_worst[2]}) at {theirs_worst[3]} from "
          f"{theirs_worst[4]}, difference {1000 * difference:+.1f} ps")

if failures:
    print(f"timing_agreement: {len(failures)} items differ or could not be read")
    sys.exit(1)
print("timing_agreement: the flow's last report and sign-off agree within "
      f"{1000 * arguments.tolerance:.0f} ps")
