#!/usr/bin/env python3
"""Netlist copy with one SI pin moved to the scan net of another flop, which breaks its chain."""

import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SI_PIN = re.compile(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    flops = sorted(SCAN_FLOP.finditer(text), key=lambda match: match.group(1))
    if len(flops) < 2:
        sys.exit("make_bad: the netlist holds fewer than two scan flops")
    victim = flops[len(flops) // 3]
    donor = flops[2 * len(flops) // 3]
    donor_net = SI_PIN.search(donor.group(2))
    if donor_net is None or SI_PIN.search(victim.group(2)) is None:
        sys.exit("make_bad: scan flop without SI connection")

    body = SI_PIN.sub(lambda match: f".SI({donor_net.group(1).strip()} )", victim.group(2), count=1)
    text = text[:victim.start(2)] + body + text[victim.end(2):]
    open(out, "w").write(text)
    print(f"make_bad: {victim.group(1)}/SI now on the SI net of {donor.group(1)}")


if __name__ == "__main__":
    main()
