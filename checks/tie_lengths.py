#!/usr/bin/env python3
# ============================================================================
# tie_lengths.py  Routed length of every tie net of a final DEF
# ============================================================================
"""A report, not a check: counts the nets that a tie cell drives and gives
their routed wire length (the sum of the DEF's path segments, in um), with
the number over 100 and 150 um and the longest nets.

    python3 checks/tie_lengths.py build/flow/final.def [--longest N]

It fails on a DEF without units, components or routed nets, or with a tie
net that has no wire.
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL tie_lengths: {message}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--longest", type=int, default=5)
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    ties = {m.group(1) for m in re.finditer(r"-\s+(\S+)\s+sg13g2_tie\w+", section(text, "COMPONENTS"))}
    if not ties:
        fail("no tie cell among the components")
    lengths = []
    for block in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        if not any(inst in ties for inst, _ in pins):
            continue
        length = 0
        for path in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        if length == 0:
            fail(f"tie net {name.group(1)} has no routed wire")
        lengths.append((length / scale, name.group(1)))
    lengths.sort(reverse=True)
    print(f"{len(ties)} tie cells, {len(lengths)} tie nets, "
          f"{sum(1 for l, _ in lengths if l > 100)} over 100 um, "
          f"{sum(1 for l, _ in lengths if l > 150)} over 150 um")
    for length, name in lengths[:args.longest]:
        print(f"  {name:20s} {length:9.2f} um")


if __name__ == "__main__":
    main()
