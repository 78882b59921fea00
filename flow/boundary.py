#!/usr/bin/env python3
"""Count the nets of a routed design that cross between floorplan regions.

Reads nextpnr's routed JSON (--write), takes each placed cell's region from its bel's
location (flow/floorplan.py REGIONS) and counts, for every net whose driver and a user
sit in different regions, one crossing per region pair. The nets are grouped by the
hierarchical name of the net, cut to --depth levels, so that the units that send the
most wires across a boundary are named. Exits 1 when the file has no placed cell or no
net, so that a wrong or empty input never reads as "no crossing".
"""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PLACEABLE, region_at  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def group_of(name, depth):
    name = re.sub(r"\[\d+\]$", "", name)
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("--pair", action="append", default=[],
                        help="region pair A:B to list by unit (both directions)")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    where = {}
    drivers = {}
    users = defaultdict(list)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if kind in PLACEABLE and match:
            x, y = int(match.group(1)), int(match.group(2))
            region = region_at(x, y, kind)
            if region is None:
                print(f"boundary: cell {name} at X{x}/Y{y} is in no region")
                return 1
            where[name] = (region, x, y)
        elif kind in PLACEABLE:
            print(f"boundary: placeable cell {name} has no bel")
            return 1
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = name
                elif direction == "input":
                    users[bit].append(name)
    if not where or not drivers:
        print("boundary: no placed cell or no driven net in " + args.routed)
        return 1

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                old = names.get(bit)
                if old is None or len(name) < len(old):
                    names[bit] = name

    pairs = Counter()
    by_unit = defaultdict(Counter)
    span = defaultdict(int)
    wanted = set()
    for pair in args.pair:
        a, b = pair.split(":")
        wanted.add((a, b))
        wanted.add((b, a))
    for bit, driver in drivers.items():
        if driver not in where:
            continue
        src, sx, sy = where[driver]
        seen = set()
        for user in users.get(bit, ()):
            if user not in where:
                continue
            dst, ux, uy = where[user]
            if dst == src or dst in seen:
                continue
            seen.add(dst)
            pairs[(src, dst)] += 1
            if (src, dst) in wanted:
                unit = group_of(names.get(bit, "(unnamed)"), args.depth)
                by_unit[(src, dst)][unit] += 1
                span[(src, dst)] += abs(ux - sx) + abs(uy - sy)

    print(f"boundary: {len(where)} placed cells, {len(drivers)} driven nets in {args.routed}")
    print("boundary: region pair (driver -> user)         nets")
    for (src, dst), count in sorted(pairs.items(), key=lambda item: -item[1]):
        print(f"boundary: {src:>9} -> {dst:<9} {count:23d}")
    for pair in sorted(by_unit):
        total = sum(by_unit[pair].values())
        print(f"\nboundary: {pair[0]} -> {pair[1]}: {total} nets, mean span "
              f"{span[pair] / max(total, 1):.1f} tiles, by net name (depth {args.depth})")
        for unit, count in by_unit[pair].most_common(args.top):
            print(f"boundary:   {count:6d}  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
