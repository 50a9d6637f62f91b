#!/usr/bin/env python3
# Copy of a DEF with one pin moved to the north edge

import re
import sys

path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()

# Find the die's height
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))

# Move the pin's placement to the top edge, turned to face south
start = text.index(f"- {pin} + NET")
end = text.index(";", start)
entry = text[start:end]
moved = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N",
               lambda m: f"+ {m.group(1)} ( {m.group(2)} {top - int(m.group(3))} ) S", entry)
if moved == entry:
    sys.exit(f"move_pin: no placement of {pin} found")
sys.stdout.write(text[:start] + moved + text[end:])
print(f"move_pin: {pin} moved to y {top}", file=sys.stderr)
