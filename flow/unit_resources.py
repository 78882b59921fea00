#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import run_pnr  # noqa: E402

# requirements' table: unit, count, LUTs, block RAMs, and the instance paths below
# loge_top that make it up (a regular expression on the path, first match wins)
UNITS = [
    ("Gigabit MAC, FIFOs, counters", "4", 8000, 16, [r"port\[\d\]\.mac"]),
    ("Packet buffer, free list, descriptors", "1", 2500, 54,
     [r"frame_path\.buffer", r"frame_path\.cells", r"frame_path\.port\[\d\]\.receive"]),
    ("Ordered scheduler, sequence tracker", "1", 8500, 20, [r"scheduler"]),
    ("Header parsers", "4", 6000, 8,
     [r"engines\.worker\[\d\]\.parser", r"frame_path\.port\[\d\]\.window_low", r"frame_path\.port\[\d\]\.window_high"]),
    ("Flow lookup engines, SRAM controller", "4+1", 6000, 8, [r"engines\.worker\[\d\]\.lookup", r"engines\.sram"]),
    ("Two-rate policers", "2", 4000, 8,
     [r"engines\.meter\[\d\]\.policer", r"engines\.profile_table", r"engines\.second_pass\.subscriber"]),
    ("Rewrite engines", "4", 6000, 8,
     [r"engines\.worker\[\d\]\.rewrite", r"engines\.action_table", r"frame_path\.port\[\d\]\.transmit"]),
    ("RISC-V cores with local memory", "4", 10200, 24, [r"slow_path"]),
    ("Register bus, statistics", "1", 2500, 6,
     [r"qspi", r"regbus", r"global_regs", r"stats", r"watchdog", r"engines\.regs"]),
]
# the units' own glue, taken when no instance above matches
FALLBACK = [(r"frame_path", "Packet buffer, free list, descriptors"),
            (r"engines", "Flow lookup engines, SRAM controller")]
OTHER = "Clocks, resets and top-level logic"
KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
# the upgrade may grow these rows by a tenth of the image, 5,370 LUTs and 15 DP16KD
GROWN = ("Ordered scheduler, sequence tracker", "Two-rate policers")
GROWTH_LIMIT = 5370
GROWTH_RAM_LIMIT = 15
# a block RAM growth over its bar passes only as the listed miss of tests/known_misses.txt
RAM_MISS_KEY = ("resources", "unit-resources", "block-ram-growth")
# pads, clocks and tristates that the pad cells absorb when the design is flattened
IGNORED = ("TRELLIS_IO", "EHXPLLL", "IDDRX1F", "ODDRX1F", "DCCA", "VLO", "VHI", "$scopeinfo", "$_TBUF_")


def synthesize(folder, commit, upgrade=False):
    os.makedirs(folder, exist_ok=True)
    missing = [path for path in run_pnr.FIRMWARE if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        sys.exit("unit_resources: firmware image missing (%s), build it with make firmware" % ", ".join(missing))
    script = os.path.join(folder, "hier.ys")
    with open(script, "w") as handle:
        handle.write("verilog_defaults -add -DSYNTHESIS -I%s/rtl/include\n" % ROOT)
        for define, path in zip(("LOGE_FW_IRAM", "LOGE_FW_DRAM"), run_pnr.FIRMWARE):
            handle.write("verilog_defaults -add -D%s=\"%s\"\n" % (define, os.path.join(ROOT, path)))
        for path in run_pnr.sources():
            handle.write("read_verilog %s\n" % os.path.join(ROOT, path))
        if upgrade:
            handle.write("chparam -set UPGRADE_IMAGE 1 loge_top\n")
        handle.write("synth_ecp5 -nowidelut -noflatten -top loge_top\n")
        handle.write("write_json hier.json\n")
    env = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(folder, "yosys.out"), "w") as log:
        code = subprocess.run(["yosys", "-q", "-l", "synth.log", "-s", script], cwd=folder, stdout=log,
                              stderr=subprocess.STDOUT, env=env).returncode
    netlist = os.path.join(folder, "hier.json")
    if code != 0 or not os.path.exists(netlist):
        sys.exit("unit_resources: yosys failed, log %s" % os.path.join(folder, "synth.log"))
    with open(os.path.join(folder, "commit.txt"), "w") as handle:
        handle.write(commit + "\n")
    return netlist


def netlist_commit(netlist):
    stamp = os.path.join(os.path.dirname(os.path.abspath(netlist)), "commit.txt")
    if not os.path.exists(stamp):
        sys.exit("unit_resources: %s has no commit.txt beside it" % netlist)
    with open(stamp) as handle:
        return handle.read().strip()


def leaf_counts(modules, name, path, out):
    for cell, body in modules[name]["cells"].items():
        kind = body["type"]
        child = "%s.%s" % (path, cell.lstrip("\\")) if path else cell.lstrip("\\")
        if kind in modules and "blackbox" not in modules[kind].get("attributes", {}):
            leaf_counts(modules, kind, child, out)
        else:
            out.append((child, kind))


def unit_of(path):
    for unit in UNITS:
        if any(re.match(pattern + r"(\.|$)", path) for pattern in unit[4]):
            return unit[0]
    for pattern, name in FALLBACK:
        if re.match(pattern + r"(\.|$)", path):
            return name
    return OTHER


def tally(netlist):
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    top = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise SystemExit("unit_resources: no single top module in %s" % netlist)
    cells = []
    leaf_counts(modules, top[0], "", cells)
    totals = {unit[0]: dict.fromkeys(KINDS, 0) for unit in UNITS}
    totals[OTHER] = dict.fromkeys(KINDS, 0)
    unknown = set()
    for path, kind in cells:
        if kind in KINDS:
            totals[unit_of(path)][kind] += 1
        elif kind not in IGNORED:
            unknown.add(kind)
    if unknown:
        raise SystemExit("unit_resources: cells of no counted kind: %s" % ", ".join(sorted(unknown)))
    # every requirements row must own some logic, or its patterns have gone stale
    empty = [unit[0] for unit in UNITS if not totals[unit[0]]["LUT4"]]
    if empty:
        raise SystemExit("unit_resources: no LUT4 matched for %s" % ", ".join(empty))
    return totals


def lut_equivalent(counts):
    # a carry cell takes two LUT sites and a 16 x 4 LUT RAM four, before nextpnr's feed-throughs
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def readable(pattern):
    return pattern.replace(r"\[\d\]", "[n]").replace("\\", "")


def unit_table(totals, caption):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", "",
             "   * - Unit", "     - Count", "     - LUTs", "     - Estimate", "     - Block RAMs",
             "     - Estimate", "     - LUT4", "     - CCU2C", "     - LUT RAM", "     - Flip-flops"]
    rows = [(unit[0], unit[1], unit[2], unit[3]) for unit in UNITS] + [(OTHER, None, None, None)]
    total = dict.fromkeys(KINDS, 0)
    for name, count, luts, rams in rows:
        counts = totals[name]
        for kind in KINDS:
            total[kind] += counts[kind]
        lines += ["   * - %s" % name, ("     - %s" % count if count else "     -"),
                  "     - {:,}".format(lut_equivalent(counts)),
                  ("     - {:,}".format(luts) if luts is not None else "     -"),
                  "     - %d" % counts["DP16KD"], ("     - %d" % rams if rams is not None else "     -"),
                  "     - {:,}".format(counts["LUT4"]), "     - {:,}".format(counts["CCU2C"]),
                  "     - {:,}".format(counts["TRELLIS_DPR16X4"]), "     - {:,}".format(counts["TRELLIS_FF"])]
    lines += ["   * - Total", "     -", "     - {:,}".format(lut_equivalent(total)),
              "     - {:,}".format(sum(unit[2] for unit in UNITS)), "     - %d" % total["DP16KD"],
              "     - %d" % sum(unit[3] for unit in UNITS), "     - {:,}".format(total["LUT4"]),
              "     - {:,}".format(total["CCU2C"]), "     - {:,}".format(total["TRELLIS_DPR16X4"]),
              "     - {:,}".format(total["TRELLIS_FF"]), ""]
    return lines


def growth(golden, upgrade):
    rows = []
    for name in GROWN:
        rows.append((name, lut_equivalent(golden[name]), lut_equivalent(upgrade[name]),
                     golden[name]["DP16KD"], upgrade[name]["DP16KD"]))
    return rows


def listed_ram_miss():
    path = os.path.join(ROOT, "tests", "known_misses.txt")
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if len(fields) == 4 and tuple(fields[:3]) == RAM_MISS_KEY:
                return fields[3].strip()
    return None


def write_page(images, commit, out):
    lines = [".. generated by flow/unit_resources.py, do not edit by hand", "",
             "Resources per unit", "==================", "",
             "Synthesis with yosys ``synth_ecp5 -nowidelut -noflatten`` of commit %s, counted per" % commit,
             "instance below ``loge_top`` and summed per row of the requirements' table. LUTs are",
             "LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4. A synthesis that keeps the hierarchy",
             "merges nothing across units, so its total is somewhat above the flat synthesis of",
             "``make synth``, and nextpnr adds feed-through LUTs on top of both.", ""]
    for image, totals in images.items():
        lines += unit_table(totals, "%s image (``UPGRADE_IMAGE`` %d)" % (image.capitalize(), image == "upgrade"))
    if len(images) == 2:
        rows = growth(images["golden"], images["upgrade"])
        grown = sum(row[2] - row[1] for row in rows)
        grown_rams = sum(row[4] - row[3] for row in rows)
        verdict = ("The upgrade may grow the policers and the scheduler by a tenth of the image, {:,} LUTs and {} "
                   "block RAMs. It grows them by {:,} LUTs, {}, and by {} block RAMs, {}.").format(
            GROWTH_LIMIT, GROWTH_RAM_LIMIT, grown, "within the limit" if grown <= GROWTH_LIMIT else "over the limit",
            grown_rams, "within the limit" if grown_rams <= GROWTH_RAM_LIMIT
            else "over the limit, so the block RAM bar is not met")
        lines += textwrap.wrap(verdict, 88) + ["",
                  ".. list-table:: Growth of the upgrade image", "   :header-rows: 1", "",
                  "   * - Unit", "     - Golden LUTs", "     - Upgrade LUTs", "     - Growth",
                  "     - Golden block RAMs", "     - Upgrade block RAMs"]
        for name, before, after, rams_before, rams_after in rows:
            lines += ["   * - %s" % name, "     - {:,}".format(before), "     - {:,}".format(after),
                      "     - {:,}".format(after - before), "     - %d" % rams_before, "     - %d" % rams_after]
        lines.append("")
    lines += ["The rows take these instances:", ""]
    for unit in UNITS:
        lines.append("* %s: %s" % (unit[0], ", ".join("``%s``" % readable(p) for p in unit[4])))
    for pattern, name in FALLBACK:
        lines.append("* %s: also the rest of ``%s``" % (name, pattern))
    lines += ["* %s: everything else (``clocks``, ``resets``, the top level's own logic)" % OTHER, ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="resources per unit from a hierarchical synthesis")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "unit_resources.rst"))
    parser.add_argument("--netlist", nargs="+",
                        help="tally netlists of an earlier run (golden, then upgrade), named by the commit.txt "
                             "beside them")
    args = parser.parse_args()
    if args.netlist:
        netlists = args.netlist
        commits = {netlist_commit(netlist) for netlist in netlists}
        if len(commits) != 1:
            sys.exit("unit_resources: the netlists come from different commits")
        commit = commits.pop()
    else:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "fw"], cwd=ROOT, capture_output=True,
                               text=True).stdout.strip()
        if not commit or dirty:
            sys.exit("unit_resources: rtl/ or fw/ differs from a commit, so the table could name none")
        build = os.path.abspath(args.build)
        netlists = [synthesize(os.path.join(build, "golden"), commit),
                    synthesize(os.path.join(build, "upgrade"), commit, upgrade=True)]
    images = dict(zip(("golden", "upgrade"), (tally(netlist) for netlist in netlists)))
    write_page(images, commit, args.out)
    for image, totals in images.items():
        for name, counts in totals.items():
            print("%-8s %-40s %7d LUTs %4d DP16KD" % (image, name, lut_equivalent(counts), counts["DP16KD"]))
    if len(images) == 2:
        rows = growth(images["golden"], images["upgrade"])
        grown = sum(after - before for _, before, after, _, _ in rows)
        grown_rams = sum(after - before for _, _, _, before, after in rows)
        print("growth of the policers and the scheduler: %d LUTs against %d" % (grown, GROWTH_LIMIT))
        print("growth of the policers and the scheduler: %d DP16KD against %d" % (grown_rams, GROWTH_RAM_LIMIT))
        failures = []
        if grown > GROWTH_LIMIT:
            failures.append("the upgrade grows the policers and the scheduler by %d LUTs, over %d"
                            % (grown, GROWTH_LIMIT))
        listed = listed_ram_miss()
        if grown_rams > GROWTH_RAM_LIMIT and listed:
            print("MISSED block RAM growth %d DP16KD against %d, listed miss: %s"
                  % (grown_rams, GROWTH_RAM_LIMIT, listed))
        elif grown_rams > GROWTH_RAM_LIMIT:
            failures.append("the upgrade grows the policers and the scheduler by %d DP16KD, over %d"
                            % (grown_rams, GROWTH_RAM_LIMIT))
        elif listed:
            failures.append("the block RAM growth (%d DP16KD) is within %d but still listed as a miss"
                            % (grown_rams, GROWTH_RAM_LIMIT))
        if failures:
            sys.exit("unit_resources: " + "; ".join(failures))


if __name__ == "__main__":
    main()
