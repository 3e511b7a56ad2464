#!/usr/bin/env python3
"""Holds a global route to the conditions for detailed routing: no overflow, setup within a margin."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--congestion", action="append", default=[])
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

failures = []

# OVERFLOW
overflow = None
with open(args.log) as handle:
    final = False
    for line in handle:
        if "Final congestion report" in line:
            final = True
        elif final and line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                sys.exit(f"{args.log}: unparsed total line: {line.strip()}")
            overflow = int(match.group(3))
            final = False
if overflow is None:
    sys.exit(f"{args.log}: no final congestion report")
print(f"global route overflow {overflow}")
if overflow > 0:
    failures.append(f"overflow {overflow}")

# The router writes a congestion report only where overflow remains, and the
# incremental route after repair prints no table of its own.
for path in args.congestion:
    if os.path.exists(path):
        failures.append(f"congestion report {path} exists")

# SETUP SLACK
for report in args.reports:
    slack = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"worst_max_slack_ss (\S+)$", line.strip())
            if match:
                slack = float(match.group(1))
    if slack is None:
        sys.exit(f"{report}: no worst_max_slack_ss line")
    print(f"{report}: setup slack {slack:.1f} ps")
    if slack < -args.margin:
        failures.append(f"{report}: setup slack {slack:.1f} ps, below -{args.margin:g} ps")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print("route gate passed")
