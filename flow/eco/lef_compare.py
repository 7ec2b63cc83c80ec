#!/usr/bin/env python3
"""Two abstracts of the block compared pin by pin.

The order in which a writer lists the pins does not count; every pin's
shapes, the obstructions, the size and every other line must be equal.

Usage: lef_compare.py A.lef B.lef
"""

import re
import sys


def blocks(path):
    pins = {}
    rest = []
    current = None
    for line in open(path):
        m = re.match(r"^  PIN (\S+)", line)
        if m:
            current = m.group(1)
            pins[current] = [line]
            continue
        if current is not None:
            pins[current].append(line)
            if re.match(r"^  END %s\s*$" % re.escape(current), line):
                current = None
            continue
        rest.append(line)
    return pins, rest


a_pins, a_rest = blocks(sys.argv[1])
b_pins, b_rest = blocks(sys.argv[2])
if not a_pins or not b_pins:
    sys.exit("no pins read")
differ = sorted(n for n in set(a_pins) | set(b_pins) if a_pins.get(n) != b_pins.get(n))
other = [l for l in set(a_rest) ^ set(b_rest)]
print("pins: %d and %d, differing: %d; other lines differing: %d" % (len(a_pins), len(b_pins), len(differ), len(other)))
for n in differ[:10]:
    print("  pin", n)
for l in other[:10]:
    print("  line", l.rstrip())
sys.exit(1 if differ or other else 0)
