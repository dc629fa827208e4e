#!/usr/bin/env python3
# Scan chain lengths of a B level: the A level's, plus the spare flops that the ECO stitched into a chain, each on
# the chain that the ECO check found it on. The A layout stitches its spare flops already, so a spare flop that
# the ECO takes from a chain adds nothing.

import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: chains.py A_CHAINS ECO_LOG CHECK_LOG B_CHAINS")
    a_chains, eco_log, check_log, b_chains = sys.argv[1:]
    stitched = set()
    routed = False
    with open(eco_log) as handle:
        for line in handle:
            match = re.match(r"^eco: (\S+) stitched after ", line)
            if match:
                stitched.add(match.group(1))
            if line.startswith("eco: routed"):
                routed = True
    if not routed:
        raise SystemExit("chains: %s does not show a finished ECO" % eco_log)
    chains = []
    lengths = {}
    with open(a_chains) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) (\S+) (\d+)$", line.strip())
            if not match:
                raise SystemExit("chains: unparsed line in %s: %s" % (a_chains, line.strip()))
            chains.append((int(match.group(1)), match.group(2)))
            lengths[int(match.group(1))] = int(match.group(3))
    if not chains:
        raise SystemExit("chains: no chain in %s" % a_chains)
    added = 0
    passed = False
    with open(check_log) as handle:
        for line in handle:
            match = re.match(r"^check_eco: (\S+) on chain scan_in\[(\d+)\]", line)
            if match and match.group(1) in stitched:
                chain = int(match.group(2))
                if chain not in lengths:
                    raise SystemExit("chains: %s is on chain %d, which %s does not list" % (match.group(1), chain, a_chains))
                lengths[chain] += 1
                added += 1
            if re.match(r"^check_eco: atc_\w+ passed", line):
                passed = True
    if not passed:
        raise SystemExit("chains: %s does not show a passed ECO check" % check_log)
    with open(b_chains, "w") as handle:
        for chain, clock in chains:
            handle.write("chain %d %s %d\n" % (chain, clock, lengths[chain]))
    if added != len(stitched):
        raise SystemExit("chains: the ECO stitched %d flops, and the check found %d of them on a chain" % (len(stitched), added))
    print("chains: %d chains, %d spare flops stitched in" % (len(chains), added))


if __name__ == "__main__":
    main()
