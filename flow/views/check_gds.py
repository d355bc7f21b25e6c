# Read-back of the hand-off GDS

import re
import sys
import time

import klayout.db as db

started = time.time()


def say(text):
    print(f"views_check: {time.time() - started:6.1f} s  {text}", flush=True)


if len(sys.argv) != 3:
    say("FAIL, cannot check: usage: check_gds.py GDS LEF")
    sys.exit(1)
gds, lef = sys.argv[1:]

# outline from the abstract
try:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(), re.M)
except OSError as error:
    say(f"FAIL, cannot check: {error}")
    sys.exit(1)
if not size:
    say(f"FAIL, cannot check: {lef} gives no SIZE")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# one top cell pbc, drawn within the outline and reaching its edges
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    say(f"MISS {gds} does not read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else None
say(f"pbc.gds: top cells {', '.join(tops)}, {layout.cells()} cells, box {box}")
misses = []
if tops != ["pbc"]:
    misses.append(f"top cells are {tops}, not pbc alone")
elif abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.right - width) > 0.01 or abs(box.top - height) > 0.01:
    misses.append(f"drawn box {box} is not the outline 0,0;{width},{height} of pbc.lef")
for text in misses:
    say(f"MISS pbc.gds: {text}")
if misses:
    sys.exit(1)
say("PASS pbc.gds")
