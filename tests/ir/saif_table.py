#!/usr/bin/env python3
"""Toggle count and duty of every net below one scope of Verilator's SAIF, recorded over a window.

Usage: saif_table.py SAIF SCOPE START_NS END_NS TABLE
Each line of TABLE is 'path toggles duty', with the path below SCOPE joined by dots as Yosys names flops.
"""
import re
import sys

saif, scope, start_ns, end_ns, output = sys.argv[1:6]
window_ps = (float(end_ns) - float(start_ns)) * 1000.0
wanted = scope.split("/")
net = re.compile(r"^\s*\((\S+)((?:\s*\(T[01ZXBC]\s+\d+\))+)\)\s*$")
count = re.compile(r"\((T[01ZXBC])\s+(\d+)\)")

path = []
opened = []
rows = 0
timescale = False
with open(saif) as source, open(output, "w") as table:
    for line in source:
        if "(TIMESCALE 1ps)" in line:
            timescale = True
        instance = re.match(r"^\s*\(INSTANCE\s+(\S+)", line)
        if instance:
            path.append(instance.group(1).replace("\\", ""))
            opened.append(0)
            continue
        found = net.match(line)
        if found:
            if path[: len(wanted)] == wanted:
                counts = dict((key, int(value)) for key, value in count.findall(found.group(2)))
                # Verilator counts toggles from the window's start, and the time before it as T0
                duty = min(counts.get("T1", 0), window_ps) / window_ps
                name = ".".join(path[len(wanted):] + [found.group(1).replace("\\", "")])
                table.write("%s %d %.6f\n" % (name, counts.get("TC", 0), duty))
                rows += 1
            continue
        if opened:
            opened[-1] += line.count("(") - line.count(")")
            if opened[-1] < 0:
                opened.pop()
                path.pop()

if not timescale:
    sys.exit(f"{saif}: expected a timescale of 1 ps")
if rows == 0:
    sys.exit(f"{saif}: no nets below {scope}")
print(f"{rows} nets below {scope} over {window_ps / 1000.0:.1f} ns")
