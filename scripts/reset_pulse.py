#!/usr/bin/env python3
"""Reset pulse shrink and slew from scripts/reset_pulse.tcl's reports."""

import re
import sys


def parse(path):
    paths = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        start = arrival = None
        slew = 0.0
        for line in block.splitlines():
            match = re.match(r"\s+\S+\s+(\S+)\s+[v^] input external delay", line)
            if match:
                start = float(match.group(1))
            match = re.match(r"\s+(\S+)\s+\S+\s+(\S+)\s+[v^] \S+/(?:RESET_B|rst_n) ", line)
            if match:
                slew, arrival = float(match.group(1)), float(match.group(2))
        if start is None or arrival is None:
            sys.exit(f"reset_pulse: FAIL, unparsed path to {end} in {path}")
        paths[end] = (arrival - start, slew)
    return paths


# Compare the assertion and release of each pin
for port in sys.argv[2:]:
    fall = parse(f"{sys.argv[1]}/{port}_fall.rpt")
    rise = parse(f"{sys.argv[1]}/{port}_rise.rpt")
    both = sorted(set(fall) & set(rise))
    if not both:
        sys.exit(f"reset_pulse: FAIL, no path from {port}")
    shrink, worst = max((fall[pin][0] - rise[pin][0], pin) for pin in both)
    slew = max(max(fall[pin][1], rise[pin][1]) for pin in both)
    print(f"reset_pulse: {port}: {len(both)} reset pins, pulse shrink up to {shrink:.2f} ns "
          f"({worst}), slew up to {slew:.2f} ns")
