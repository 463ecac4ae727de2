#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import SLVT_SHARE_MAX, is_logic, read_lefs

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ .*)? ;")


class Unreadable(Exception):
    pass


def read_components(path):
    try:
        text = open(path)
    except OSError as error:
        raise Unreadable(f"no layout: {error.strerror} ({path})")
    components = []
    expected = None
    statement = ""
    start = 0
    with text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if expected is None:
                header = re.fullmatch(r"COMPONENTS (\d+) ;", stripped)
                if header:
                    expected = int(header.group(1))
                continue
            if not statement and stripped == "END COMPONENTS":
                break
            if not statement:
                start = number
            statement = f"{statement} {stripped}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.fullmatch(statement)
            if not match:
                raise Unreadable(f"unparsed line {start} of {path}: {statement[:120]}")
            components.append((match.group(1), match.group(2)))
            statement = ""
        else:
            where = "no COMPONENTS section" if expected is None else "no END COMPONENTS"
            raise Unreadable(f"{where} in {path}")
    if len(components) != expected:
        raise Unreadable(f"{len(components)} components in {path}, its header gives {expected}")
    return components


def share(path, masters):
    counts = {name: 0 for name in THRESHOLDS.values()}
    unknown = set()
    unclassified = set()
    for _, master in read_components(path):
        if master not in masters:
            unknown.add(master)
            continue
        if not is_logic(master, masters):
            continue
        threshold = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if threshold is None:
            unclassified.add(master)
            continue
        counts[THRESHOLDS[threshold.group(1)]] += 1
    if unknown:
        raise Unreadable(f"masters without a LEF in {path}: {', '.join(sorted(unknown)[:5])}")
    if unclassified:
        raise Unreadable(f"logic cells of no threshold in {path}: {', '.join(sorted(unclassified)[:5])}")
    cells = sum(counts.values())
    if cells == 0:
        raise Unreadable(f"no logic cells in {path}")
    return cells, {name: count / cells for name, count in counts.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    arguments = parser.parse_args()

    print("threshold share: logic cells are the LEF's CORE cells other than TAPCELL, FILLER and DECAP masters, "
          "as the floorplan check counts them; macros and partitions are left out")
    status = 0

    # a missing abstract fails only the levels that hold its master, so every level still gets its line
    lefs = [path for path in arguments.lefs if os.path.isfile(path)]
    for path in sorted(set(arguments.lefs) - set(lefs)):
        print(f"threshold share: cannot run, no LEF {path}")
        status = 2
    try:
        masters = read_lefs(lefs)
    except OSError as error:
        print(f"threshold share: cannot run, {error}")
        return 2

    for layout in arguments.layout:
        level, _, path = layout.partition("=")
        try:
            cells, shares = share(path, masters)
        except Unreadable as error:
            print(f"threshold share: {level:<12} cannot run, {error}")
            status = 2
            continue
        over = shares["SLVT"] > SLVT_SHARE_MAX
        print(f"threshold share: {level:<12} SLVT {100 * shares['SLVT']:4.1f}%  LVT {100 * shares['LVT']:4.1f}%  "
              f"RVT {100 * shares['RVT']:4.1f}% of {cells} logic cells  {'FAIL' if over else 'PASS'}  {path}")
        if over and status == 0:
            status = 1
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"threshold share: {verdict}, SLVT at most {100 * SLVT_SHARE_MAX:.0f}% at each of {len(arguments.layout)} levels")
    return status


if __name__ == "__main__":
    sys.exit(main())
