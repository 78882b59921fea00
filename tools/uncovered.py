#!/usr/bin/env python3

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import coverage  # noqa: E402

REASONS = os.path.join(ROOT, "tests", "coverage_reasons.txt")
UNEXPLAINED = "unexplained"


class ReasonError(Exception):
    pass


def read_reasons(path):
    # "group <name> <reason>" lines, then "<file> <group> <text>" rules: an uncovered
    # block of the file that holds the text on one of its lines takes the group's reason
    groups, rules = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise ReasonError("%s line %d: unparsed: %s" % (path, number, line))
            if fields[0] == "group":
                if fields[1] in groups:
                    raise ReasonError("%s line %d: group %s given twice" % (path, number, fields[1]))
                groups[fields[1]] = fields[2].strip()
            else:
                if fields[1] not in groups:
                    raise ReasonError("%s line %d: unknown group %s" % (path, number, fields[1]))
                rules.append({"file": fields[0], "group": fields[1], "text": fields[2].strip(), "line": number,
                              "used": 0})
    return groups, rules


def source(name):
    with open(os.path.join(ROOT, name)) as handle:
        return handle.read().splitlines()


def assign(blocks, rules, unit_lines):
    texts = {}
    assigned = []
    for unit, name, first, last, size in blocks:
        reached = unit_lines is not None and all(
            unit_lines.get(name, {}).get(number, 0) > 0 for number in range(first, last + 1)
            if number in unit_lines.get(name, {}))
        if name not in texts:
            texts[name] = source(name)
        lines = texts[name][first - 1:last]
        group = UNEXPLAINED
        for rule in rules:
            if rule["file"] == name and any(rule["text"] in line for line in lines):
                group = rule["group"]
                rule["used"] += 1
                break
        assigned.append((unit, group, name, first, last, size, texts[name][first - 1].strip(), reached))
    return assigned


def listing(assigned, groups, rules):
    rows = []
    for unit in coverage.UNITS:
        mine = [item for item in assigned if item[0] == unit]
        total = sum(item[5] for item in mine)
        rows.append("%s: %d uncovered lines" % (unit, total))
        order = {}
        for item in mine:
            order[item[1]] = order.get(item[1], 0) + item[5]
        for group in sorted(order, key=lambda g: (g == UNEXPLAINED, -order[g], g)):
            reason = groups.get(group, "no reason recorded in tests/coverage_reasons.txt")
            rows.append("  %-22s %4d  %s" % (group, order[group], reason))
            for item in sorted((i for i in mine if i[1] == group), key=lambda i: (i[2], i[3])):
                rows.append("      %s:%d-%d (%d)%s  %s" % (item[2], item[3], item[4], item[5],
                                                       " unit tb" if item[7] else "", item[6][:60]))
    stale = [rule for rule in rules if rule["used"] == 0]
    if stale:
        rows.append("")
        rows.append("rules that match no uncovered block (covered now, or the text moved):")
        for rule in stale:
            rows.append("  tests/coverage_reasons.txt line %d: %s %s" % (rule["line"], rule["file"], rule["text"]))
    unexplained = sum(item[5] for item in assigned if item[1] == UNEXPLAINED)
    rows.append("")
    rows.append("%d uncovered lines in %d blocks, %d of them without a reason" % (
        sum(item[5] for item in assigned), len(assigned), unexplained))
    return rows, unexplained


def write(info_path, reasons_path, out_path, unit_info=None):
    """Writes the per-unit list of uncovered lines; returns the lines without a reason."""
    groups, rules = read_reasons(reasons_path)
    lines_by_file = coverage.read_info(info_path)
    unit_lines = coverage.read_info(unit_info) if unit_info else None
    blocks = sorted(coverage.uncovered_blocks(lines_by_file, coverage.rtl_listing()), key=lambda b: (b[1], b[2]))
    rows, unexplained = listing(assign(blocks, rules, unit_lines), groups, rules)
    if unit_lines is not None:
        rows.insert(0, "blocks marked unit tb are reached by the unit testbenches that run in Verilator")
    with open(out_path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return rows, unexplained


def main():
    parser = argparse.ArgumentParser(description="uncovered RTL lines of a coverage run, by unit, with their reasons")
    parser.add_argument("--info", default=os.path.join(ROOT, "build", "coverage", "top.info"))
    parser.add_argument("--unit-info", default=os.path.join(ROOT, "build", "coverage", "all.info"),
                        help="coverage with the unit testbenches, to mark the blocks they reach")
    parser.add_argument("--reasons", default=REASONS)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage", "uncovered.txt"))
    args = parser.parse_args()
    try:
        if not os.path.exists(args.info):
            raise ReasonError("no %s, run tools/coverage.py first" % args.info)
        unit_info = args.unit_info if args.unit_info and os.path.exists(args.unit_info) else None
        rows, unexplained = write(args.info, args.reasons, args.out, unit_info)
    except (ReasonError, coverage.CoverageError, OSError) as error:
        print("uncovered: FAIL: %s" % error)
        return 1
    print("\n".join(rows))
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
