"""Passes only when the spacing check rejects the broken layout of tests/cases/m3_gaps.py with exactly its
three bad gaps, and names none of its good ones.

Usage: fault.py CASE_LOG CHECK_LOG CHECK_STATUS MARKERS
CASE_LOG holds the case's BAD and GOOD lines, CHECK_LOG the check's output, MARKERS its M3.S.1 list.
"""

import sys

case_log, check_log, status, markers_file = sys.argv[1:5]
expected = {"BAD": [], "GOOD": []}
for line in open(case_log):
    kind, x, y, *what = line.split()
    expected[kind].append((float(x), float(y), " ".join(what)))
markers = []
for line in open(markers_file):
    if line.startswith("#"):
        continue
    x, y, gap = line.split()[:3]
    markers.append((float(x), float(y), float(gap)))


def near(marker, place):
    return abs(marker[0] - place[0]) <= 0.002 and abs(marker[1] - place[1]) <= 0.002


problems = []
if status != "1":
    problems.append(f"check exited {status}, 1 expected")
if "FAIL M3.S.1: 3 markers" not in open(check_log).read():
    problems.append("check did not print FAIL M3.S.1 with 3 markers")
for place in expected["BAD"]:
    if not any(near(marker, place) for marker in markers):
        problems.append(f"missed: {place[2]} at ({place[0]}, {place[1]}) um")
for place in expected["GOOD"]:
    if any(near(marker, place) for marker in markers):
        problems.append(f"named a legal gap: {place[2]} at ({place[0]}, {place[1]}) um")
if len(markers) != len(expected["BAD"]):
    problems.append(f"{len(markers)} markers, {len(expected['BAD'])} expected")
for problem in problems:
    print(f"spacing fault: {problem}")
if problems:
    print("spacing fault: not rejected as expected")
    print("0 passed, 1 failed")
    sys.exit(1)
print("spacing fault: rejected as expected, the three bad gaps and nothing else")
print("1 passed, 0 failed")
