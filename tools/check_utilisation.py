#!/usr/bin/env python3
"""Fails when a nextpnr log's device utilisation exceeds the device or the section is missing."""

import re
import sys

log = open(sys.argv[1]).read()
section = log[log.find("Device utilisation"):]
rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", section)
if "Device utilisation" not in log or not rows:
    sys.exit("check_utilisation: no device utilisation section in " + sys.argv[1])
over = 0
for name, used, available, percent in rows:
    if int(used) > int(available):
        print(f"check_utilisation: {name} {used} of {available} does not fit")
        over += 1
    elif name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        print(f"check_utilisation: {name} {used} of {available} ({percent}%)")
print(f"check_utilisation: {len(rows) - over} passed, {over} failed")
sys.exit(1 if over else 0)
