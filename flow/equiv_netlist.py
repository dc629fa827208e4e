#!/usr/bin/env python3
"""Prepare a routed netlist for the equivalence proof against its RTL.

Scan is compared in functional mode only: the chain ends that the RTL ties low are cut from scan_out and tied
low here too. A spare flop that an ECO took for a register is named after that register, as the ECO's own
list of changes (changed.txt, lines 'flop SPARE REGISTER ...') gives it, so that the proof can pair the two;
a name changes nothing in the netlist's function. Fails on a chain end, a scan_out port or a spare flop that
the netlist does not hold."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the routed netlist")
parser.add_argument("out", help="the netlist to write")
parser.add_argument("--cut", nargs="*", default=[], help="scan_out bits that the RTL ties low")
parser.add_argument("--changed", help="the ECO's list of changes")
args = parser.parse_args()

text = open(args.netlist).read()
failed = []

# Cut each chain end from its port, keep it on a wire of its own, and tie the port low
for bit in args.cut:
    pattern = re.compile(r"\.Y\(scan_out\[%s\]\)" % re.escape(bit))
    if len(pattern.findall(text)) != 1:
        failed.append("scan_out[%s] has no single driver" % bit)
        continue
    text = pattern.sub(".Y(scan_chain_end_%s)" % bit, text)
if args.cut:
    port = re.search(r"output\s+\[\d+:\d+\]\s+scan_out;\n", text)
    if port is None:
        failed.append("no scan_out port")
    else:
        wires = "".join(" wire scan_chain_end_%s;\n" % bit for bit in args.cut)
        text = text[:port.end()] + wires + text[port.end():]
        ties = "".join(" assign scan_out[%s] = 1'b0;\n" % bit for bit in args.cut)
        text = text[:text.rindex("endmodule")] + ties + "endmodule\n"

# Name each spare flop that the ECO took after the register it stands for
renamed = 0
if args.changed:
    for line in open(args.changed):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "flop":
            continue
        spare, register = fields[1], fields[2].replace("\\", "")
        pattern = re.compile(r"^(\s*\w+ )%s \(" % re.escape(spare), re.M)
        if len(pattern.findall(text)) != 1:
            failed.append("spare flop %s is not in the netlist once" % spare)
            continue
        text = pattern.sub(lambda match: "%s\\%s  (" % (match.group(1), register), text)
        renamed += 1

if failed:
    for reason in failed:
        print("equiv_netlist: FAIL %s" % reason)
    sys.exit(1)
open(args.out, "w").write(text)
print("equiv_netlist: %d chain ends cut, %d spare flops named" % (len(args.cut), renamed))
