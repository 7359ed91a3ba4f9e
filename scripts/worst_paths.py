#!/usr/bin/env python3
# Worst setup and hold endpoints of a sign-off run

import csv
import sys
from pathlib import Path

level = sys.argv[1] if len(sys.argv) > 1 else "tdi_partition"
count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
timing = Path("build/signoff") / level / "timing" / "func"

# Read the slack of every endpoint from sign-off's own tables
checks = [("setup", "slow_1p08V_125C", "max", {"setup", "output setup"}),
          ("hold", "fast_1p32V_m40C", "min", {"hold", "output hold"}),
          ("hold", "slow_1p08V_125C", "min", {"hold", "output hold"})]
status = 0
for name, corner, side, kinds in checks:
    table = timing / corner / "sta.tsv"
    if not table.is_file():
        print(f"worst: missing {table}")
        status = 1
        continue
    rows = []
    with table.open() as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields and fields[0] == "slack" and fields[1] == side and fields[2] in kinds:
                rows.append((float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        print(f"worst: no {name} slack in {table}")
        status = 1
        continue
    rows.sort()
    print(f"{level} func {name} at {corner}, {len(rows)} endpoints, worst {count}:")
    for slack, end, start in rows[:count]:
        print(f"  {slack:+.3f} ns  {start} -> {end}")
sys.exit(status)
