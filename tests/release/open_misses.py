#!/usr/bin/env python3
"""Decide whether a failed own check is open: every miss that it printed stands in the pending list.

A miss is a line 'FAIL ITEM: DETAIL' or 'MISS ITEM: DETAIL' of the check's log. Its key is CHECK:ITEM, the
item's words joined by dashes (check-flat:func-SS-setup). The pending row of that key must name the miss's
figures: its WNS and TNS, where the miss has them, may be no worse than the row's, its first percentage no
higher, and a worst path 'A -> B' in the miss must be the row's. Exits 0 when every miss is covered, 1 when one is not or the log holds no miss, 2 on bad input.
"""
import re
import sys


def figures(text):
    found = {}
    for name in ("WNS", "TNS"):
        match = re.search(name + r" (-?[0-9]+(?:\.[0-9]+)?) ps", text)
        if match:
            found[name] = float(match.group(1))
    percent = re.search(r"(-?[0-9]+(?:\.[0-9]+)?)%", text)
    if percent:
        found["percent"] = float(percent.group(1))
    path = re.search(r"worst path (\S+ -> \S+)", text)
    if path:
        found["path"] = path.group(1)
    return found


def main():
    if len(sys.argv) != 4:
        print("usage: open_misses.py CHECK LOG PENDING")
        return 2
    check, log_path, pending_path = sys.argv[1:]
    try:
        log = open(log_path).read().splitlines()
        pending = open(pending_path).read().splitlines()
    except OSError as error:
        print(f"open_misses: cannot run: {error}")
        return 2

    rows = {}
    for line in pending:
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()

    misses = [line[5:] for line in log if line.startswith(("FAIL ", "MISS "))]
    if not misses:
        print(f"open_misses: {check} printed no miss, so its failure is not a listed one")
        return 1
    uncovered = 0
    for miss in misses:
        item, _, detail = miss.partition(":")
        key = check + ":" + "-".join(item.split())
        row = rows.get(key)
        problem = None
        if row is None:
            problem = "no pending row"
        else:
            have, allowed = figures(detail), figures(row)
            for name in ("WNS", "TNS"):
                if not problem and name in have and (name not in allowed or have[name] < allowed[name]):
                    problem = f"{name} {have[name]} ps, the row allows {allowed.get(name, 'none')}"
            if not problem and "percent" in have and have["percent"] > allowed.get("percent", -1e9):
                problem = f"{have['percent']}%, the row allows {allowed.get('percent', 'none')}"
            if not problem and "path" in have and have["path"] != allowed.get("path"):
                problem = f"worst path {have['path']}, the row names {allowed.get('path', 'none')}"
        if problem:
            uncovered += 1
            print(f"not listed: {key} ({problem})")
        else:
            print(f"listed: {key}")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
