#!/usr/bin/env python3
"""Deliberate test bug: moves a level's first signal pin to the opposite edge of its die in a DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
low_x, low_y, high_x, high_y = map(int, die.groups())
pins = text.index("\nPINS ")
placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
for match in re.finditer(r"^ *- (\S+) \+ NET (\S+)(.*?);", text[pins:], re.M | re.S):
    if "USE SIGNAL" not in match.group(3) or not placed.search(match.group(3)):
        continue
    start = pins + match.start(3)
    end = pins + match.end(3)
    location = placed.search(text, start, end)
    x = low_x + high_x - int(location.group(2))
    y = low_y + high_y - int(location.group(3))
    moved = f"+ {location.group(1)} ( {x} {y} ) {location.group(4)}"
    path.write_text(text[:location.start()] + moved + text[location.end():])
    print(f"moved pin {match.group(1)} to ( {x} {y} )")
    sys.exit(0)
sys.exit("no signal pin to move")
