#!/usr/bin/env python3
# =============================================================================
# break_chain.py    Netlist copy with one broken scan connection
# =============================================================================
"""Write a copy of a netlist in which the scan input of the middle scan
flip-flop takes the net of another flip-flop's scan input, so that one chain
skips a stage. The scan shift simulation must fail on it."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST OUTPUT")
    source, target = sys.argv[1:]
    text = open(source).read()

    connections = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(connections) < 2:
        sys.exit(f"break_chain: {len(connections)} scan inputs in {source}")
    victim = connections[len(connections) // 2]
    donor = connections[len(connections) // 2 - 1]
    if victim.group(1).strip() == donor.group(1).strip():
        sys.exit("break_chain: neighbouring scan inputs share a net")

    broken = text[:victim.start(1)] + donor.group(1) + text[victim.end(1):]
    open(target, "w").write(broken)
    print(f"break_chain: SI net {victim.group(1).strip()} replaced by {donor.group(1).strip()}")


if __name__ == "__main__":
    main()
