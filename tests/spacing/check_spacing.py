"""Metal spacing of a streamed layout, measured over the whole die and between edges of any length.

Usage: check_spacing.py GDS OUTDIR [LEVEL]

Each rule below is the design rule manual's minimum spacing of one metal layer, drawing and pin shapes
together. The layout is read flat, every shape of every cell, and the merged metal is checked with the
Euclidean metric: two edges that face each other across a gap, line ends and other short edges among them,
and two corners across a diagonal gap, count when they are closer than the rule's distance. No window is
sampled and no edge is left out by its length.

For each rule the check prints PASS or FAIL, the level's name (LEVEL) and the rule, with the number of markers, and writes each marker (its centre
in um, the gap in nm and the two edges) to OUTDIR/RULE.txt. It exits 1 when a rule fails, and 2 when it
can't run: a missing or unreadable file, or a layer with no shapes.
"""

import os
import sys
import time

try:
    import klayout.db as db
except ImportError as error:
    print(f"ERROR spacing check: the klayout module can't be imported ({error})")
    sys.exit(2)

# rule name, GDS layers (layer, datatype) of the metal, minimum spacing in um
RULES = [
    ("M3.S.1", [(30, 0), (30, 251)], 0.018),
]


def fail(message):
    print(f"ERROR spacing check: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: check_spacing.py GDS OUTDIR [LEVEL]")
    gds, outdir = sys.argv[1], sys.argv[2]
    level = f"{sys.argv[3]} " if len(sys.argv) == 4 else ""
    if not os.path.isfile(gds):
        fail(f"no layout at {gds}")
    os.makedirs(outdir, exist_ok=True)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, 1 expected")
    top = tops[0]
    dbu = layout.dbu
    print(f"layout {gds}: top cell {top.name}, dbu {dbu} um, box {top.dbbox()}")

    failed = 0
    for rule, layers, spacing in RULES:
        start = time.time()
        metal = db.Region()
        for number, datatype in layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal.insert(db.Region(top.begin_shapes_rec(index)))
        if metal.is_empty():
            fail(f"{rule}: no shapes on {layers}")
        shapes = metal.count()
        metal.merge()
        markers = metal.space_check(round(spacing / dbu), False, db.Metrics.Euclidian)
        lines = []
        for pair in markers.each():
            box = pair.bbox()
            centre = box.center()
            gap = pair.distance() * dbu * 1000
            lines.append((centre.x * dbu, centre.y * dbu, gap, pair))
        lines.sort(key=lambda line: (line[0], line[1]))
        with open(os.path.join(outdir, f"{rule}.txt"), "w") as report:
            report.write(f"# {rule}: {spacing * 1000:.0f} nm minimum spacing on {layers}, {gds}\n")
            report.write("# x_um y_um gap_nm edge_pair_dbu\n")
            for x, y, gap, pair in lines:
                report.write(f"{x:.3f} {y:.3f} {gap:.1f} {pair}\n")
        seconds = time.time() - start
        if lines:
            failed += 1
            worst = min(line[2] for line in lines)
            print(f"FAIL {level}{rule}: {len(lines)} markers under {spacing * 1000:.0f} nm (smallest gap {worst:.1f} nm) "
                  f"among {shapes} shapes, {seconds:.0f} s")
            for x, y, gap, _ in lines[:20]:
                print(f"  ({x:.3f}, {y:.3f}) um: {gap:.1f} nm")
            if len(lines) > 20:
                print(f"  ... {len(lines) - 20} more in {outdir}/{rule}.txt")
        else:
            print(f"PASS {level}{rule}: no gap under {spacing * 1000:.0f} nm among {shapes} shapes, {seconds:.0f} s")
    print(f"{len(RULES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
