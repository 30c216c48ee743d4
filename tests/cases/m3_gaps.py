"""Writes a small layout of M3 shapes with known gaps, the broken input of the spacing check.

Usage: m3_gaps.py OUT.gds

Three gaps break M3.S.1 (18 nm) and four keep it. The spacing check must name exactly the three, at the
centres printed here as BAD lines; the GOOD lines are where it must name nothing.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("m3_gaps")
m3 = layout.layer(30, 0)
m3_pin = layout.layer(30, 251)


def box(layer, x0, y0, x1, y1):
    """A rectangle in nm."""
    top.shapes(layer).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))


cases = []

# Two long wires side by side, 17 nm apart
box(m3, 0, 0, 18, 1000)
box(m3, 35, 0, 53, 1000)
cases.append(("BAD", "long edges 17 nm apart", 26.5, 500))

# Two wires end to end, their 18 nm line ends 12 nm apart
box(m3, 200, 0, 218, 400)
box(m3, 200, 412, 218, 800)
cases.append(("BAD", "line ends 12 nm apart", 209, 406))

# A line end 15 nm from the side of a pin shape
box(m3, 400, 0, 418, 400)
box(m3_pin, 380, 415, 600, 433)
cases.append(("BAD", "line end 15 nm from a pin's side", 409, 407.5))

# Two long wires at 18 nm, on the rule
box(m3, 800, 0, 818, 1000)
box(m3, 836, 0, 854, 1000)
cases.append(("GOOD", "long edges 18 nm apart", 827, 500))

# Line ends 31 nm apart
box(m3, 1000, 0, 1018, 400)
box(m3, 1000, 431, 1018, 800)
cases.append(("GOOD", "line ends 31 nm apart", 1009, 415.5))

# Corners 20 nm apart across a diagonal
box(m3, 1200, 0, 1218, 400)
box(m3, 1232, 414, 1250, 800)
cases.append(("GOOD", "corners 19.8 nm apart across a diagonal", 1225, 407))

# Two shapes that overlap are one piece of metal
box(m3, 1400, 0, 1418, 400)
box(m3, 1400, 390, 1418, 800)
cases.append(("GOOD", "overlapping shapes", 1409, 395))

layout.write(sys.argv[1])
for kind, what, x, y in cases:
    print(f"{kind} {x / 1000:.4f} {y / 1000:.4f} {what}")
