#!/usr/bin/env python3
"""Copy the top's bump sites, as the power grid stage wrote them, into the sign-off configuration."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sites", help="bump_sources.toml written by the power grid stage")
parser.add_argument("config", help="the top's sign-off configuration")
parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
args = parser.parse_args()

# Read the feed points of each net
with open(args.sites) as handle:
    lines = {}
    for line in handle:
        match = re.match(r"sources\.(VDD|VSS) = \[.+\]$", line.strip())
        if match:
            lines[match.group(1)] = line.strip()
if sorted(lines) != ["VDD", "VSS"]:
    sys.exit(f"bump sources: {args.sites} lacks a sources line for VDD or VSS")

# Replace the configuration's lines
with open(args.config) as handle:
    text = handle.read()
updated = text
for net, line in lines.items():
    updated, count = re.subn(rf"^sources\.{net} = .*$", line, updated, flags=re.M)
    if count != 1:
        sys.exit(f"bump sources: {args.config} has {count} sources lines for {net}, expected one")

points = sum(line.count('["M9"') for line in lines.values())
if args.check:
    if updated != text:
        sys.exit(f"bump sources: {args.config} differs from {args.sites}; run make bump-sources")
    print(f"bump sources: {args.config} holds the {points} feed points of {args.sites}")
else:
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"bump sources: {points} feed points written to {args.config}")
