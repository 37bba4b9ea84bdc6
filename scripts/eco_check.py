#!/usr/bin/env python3
"""Judge one ECO timing check line: setup at the slow corner, hold at every
corner, and register clock-pin slew at the typical corner, where sign-off limits
it to 60 ps."""

import re
import sys

corner, path = sys.argv[1], sys.argv[2]
with open(path) as handle:
    line = handle.read().strip()
match = re.fullmatch(r"(\w+) (\w+) setup (-?[\d.]+) ps \((\d+) failing\) hold (-?[\d.]+) ps \((\d+) failing\)"
                     r" clock slew ([\d.]+) ps \((\d+) over 60\)", line)
if not match or match.group(2) != corner:
    sys.exit(f"eco check: cannot read '{line}' in {path}")
setup, hold = float(match.group(3)), float(match.group(5))
clock_slew, clock_over = float(match.group(7)), int(match.group(8))
misses = []
if corner == "slow" and setup < 0:
    misses.append(f"setup {setup:.1f} ps")
if hold < 0:
    misses.append(f"hold {hold:.1f} ps")
if corner == "typical" and (clock_slew > 60.0 or clock_over):
    misses.append(f"clock-pin slew {clock_slew:.1f} ps on {clock_over} pins over 60 ps")
if misses:
    print(f"eco check: {match.group(1)} {corner} misses " + ", ".join(misses))
    sys.exit(1)
print(f"eco check: {match.group(1)} {corner} meets timing (setup {setup:.1f} ps, hold {hold:.1f} ps, clock slew {clock_slew:.1f} ps)")
