#!/usr/bin/env python3
"""Worst setup slack at ss and worst hold slack at ff for each path class,
read from a sign-off run's own endpoint table (timing/func/CORNER/sta.tsv)."""
import re
import sys
from pathlib import Path

CLASSES = [
    ("SRAM read, dout1 through the bank select to the capture register", lambda s, e: "/sram/dout" in s),
    ("Address streams into the edge macros", lambda s, e: re.match(r"edg\d_(lo|hi)/sram/(addr|csb|wmask)", e)),
    ("Write data into the macros", lambda s, e: "/sram/din" in e),
    ("Other macro inputs", lambda s, e: "/sram/" in e),
    ("Accumulator recursion", lambda s, e: "accumulator." in e),
    ("Multiplier stages", lambda s, e: "_multiplier/" in e),
    ("Read and write networks", lambda s, e: "network" in e or "network" in s),
    ("Window buffers", lambda s, e: "buffer/entry" in e),
    ("Input ports", lambda s, e: "/" not in s and "." not in s),
    ("Other register paths", lambda s, e: True),
]


def read_slacks(table, kinds, required=True):
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in kinds:
            continue
        if len(fields) < 7:
            sys.exit(f"margin_classes: unparsed line in {table}: {line}")
        rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    if not rows and required:
        sys.exit(f"margin_classes: no {'/'.join(kinds)} slack in {table}")
    return rows


def worst_by_class(rows):
    worst = {}
    for slack, end, start, kind in rows:
        for name, test in CLASSES:
            if test(start, end):
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, start, end, kind)
                break
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: margin_classes.py SIGNOFF_OUT")
    timing = Path(sys.argv[1]) / "timing" / "func"
    setup = read_slacks(timing / "ss_100C_1v60" / "sta.tsv", ("setup", "output setup"))
    hold = read_slacks(timing / "ff_n40C_1v95" / "sta.tsv", ("hold", "output hold"))
    for title, rows in (("Setup at ss_100C_1v60", setup), ("Hold at ff_n40C_1v95", hold)):
        print(title)
        worst = worst_by_class(rows)
        for name, _ in CLASSES:
            if name in worst:
                slack, start, end, kind = worst[name]
                print(f"  {slack:8.3f} ns  {name}: {start} -> {end}")
            else:
                print(f"      none  {name}")
        print()

    # The binding path of each check in each mode and corner, with its class
    print("Binding paths")
    for mode in ("func", "shift"):
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            table = Path(sys.argv[1]) / "timing" / mode / corner / "sta.tsv"
            for kinds in (("setup", "output setup"), ("hold", "output hold"), ("recovery",), ("removal",)):
                rows = read_slacks(table, kinds, required=kinds[0] in ("setup", "hold"))
                if not rows:
                    continue
                slack, end, start, kind = min(rows)
                name = next(name for name, test in CLASSES if test(start, end))
                print(f"  {mode:5s} {corner:12s} {kind:12s} {slack:8.3f} ns  {name}: {start} -> {end}")


if __name__ == "__main__":
    main()
