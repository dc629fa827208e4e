#!/usr/bin/env python3
"""Copy the nets whose M1 shapes or V1 cuts an ECO changed, found by comparing the NETS sections of the A and
B layouts, into the [frozen] except list of a B sign-off configuration, with the flops whose clock pin the ECO
moved to another clock net (a spare flop taken onto its nearest leaf). New nets all match eco_net_*."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("a_def", help="the A layout")
parser.add_argument("b_def", help="the B layout")
parser.add_argument("config", help="the B level's sign-off configuration")
parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
args = parser.parse_args()

VIA = re.compile(r"^(VIA12|V1)")


def m1_shapes(path, clocks=None):
    """Per net, the routing elements that draw on M1 or place a cut between M1 and M2; with clocks, also fill
    it with the net of each instance's CLK pin"""
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join("".join(statement).split())
                statement = []
                match = re.match(r"^- (\S+)", text)
                if not match:
                    sys.exit(f"frozen except: unparsed net in {path}: {text[:80]}")
                if clocks is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                        if pin == "CLK":
                            clocks[instance] = match.group(1)
                shapes = set()
                for element in re.split(r" (?:\+ ROUTED|NEW) ", text)[1:]:
                    element = element.split(" + ")[0].rstrip(" ;")
                    words = element.split()
                    if words and (words[0] == "M1" or any(VIA.match(word) for word in words)):
                        shapes.add(element)
                nets[match.group(1)] = shapes
    if not inside:
        sys.exit(f"frozen except: {path} has no NETS section")
    return nets


clocks_before = {}
clocks_after = {}
before = m1_shapes(args.a_def, clocks_before)
after = m1_shapes(args.b_def, clocks_after)
if not clocks_before or not clocks_after:
    sys.exit("frozen except: no CLK pin found in the NETS section of a layout")
moved = sorted(name for name, net in clocks_after.items() if name in clocks_before and clocks_before[name] != net)
# The frozen check compares shapes by place, whatever net they belong to: a shape that both layouts draw is
# unchanged even where it passed from a spare's tie net to a rewired net. A shape drawn in one layout alone
# counts against the net that draws it there.
def owners(nets):
    places = {}
    for name, shapes in nets.items():
        for shape in shapes:
            places.setdefault(shape, set()).add(name)
    return places


before_places = owners(before)
after_places = owners(after)
changed = set()
for shape in set(before_places) ^ set(after_places):
    changed |= before_places.get(shape, set()) | after_places.get(shape, set())
changed = sorted(name for name in changed if not name.startswith("eco_net_"))
names = ["eco_net_*"] + [name.replace("\\", "") for name in changed] + [name.replace("\\", "") for name in moved]

# Lay the list out at most 110 characters a line
lines = []
current = "   "
for name in names:
    item = f' "{name}",'
    if len(current) + len(item) > 110:
        lines.append(current)
        current = "   "
    current += item
lines.append(current)
block = "except = [\n" + "\n".join(lines)[:-1] + "\n]"

with open(args.config) as handle:
    text = handle.read()
updated, count = re.subn(r"^except = \[\n.*?\n\]", lambda match: block, text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"frozen except: {args.config} has {count} except lists, expected one")
if args.check:
    if updated != text:
        sys.exit(f"frozen except: {args.config} differs from the layouts; run make frozen-except")
    print(f"frozen except: {args.config} lists the {len(changed)} nets whose M1 or V1 the ECO changed"
          f" and the {len(moved)} flops whose clock pin it moved")
else:
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen except: {len(changed)} nets whose M1 or V1 the ECO changed and {len(moved)} flops whose clock"
          f" pin it moved, written to {args.config}")
