#!/usr/bin/env python3
"""Figures of a release place-and-route run as reStructuredText."""

import argparse
import ast
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tools"))
import clock_plan  # noqa: E402
import floorplan  # noqa: E402
import report as nextpnr_report  # noqa: E402

# the requirements' estimate of the whole design (Resource estimate table), typed in
ESTIMATE_LUTS = 53700
ESTIMATE_DP16KD = 152
# the upgrade adds up to a tenth of the image, in the regions of the scheduler (centre)
# and of the policers (engines)
UPGRADE_SHARE = 0.10
UPGRADE_REGIONS = ("centre", "engines")

# Release 1.1, whose pins, clocks and floorplan regions the upgrade image keeps
BASELINE = "ec727c2"
LPF = "constraints/loge.lpf"
CLOCKS_SOURCE = "rtl/top/loge_clocks.v"
FLOORPLAN = "flow/floorplan.py"

# the units that the upgrade adds, each with the region it must be placed in; the
# longest prefix of a cell's name gives its unit
NEW_UNITS = (
    ("scheduler.second_pass.", "centre", "Second policing pass"),
    ("scheduler.second_pass.police2_collect.", "engines", "Its completion collector"),
    ("engines.second_pass.subscriber.", "engines", "Subscriber policer"),
    ("engines.second_pass.subscriber.dropped.", "band", "Its dropped-frame counters"),
)
# registers and RAMs keep their instance names through synthesis, while abc names a LUT
# after a nearby net, often of another unit, so LUTs are counted but do not decide. A
# register that synthesis named after such a LUT's net (a name with _LUT4_ in it) may
# hold another unit's register too, so it does not decide either.
NAMED_KINDS = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def decides(kind, name):
    return kind in NAMED_KINDS and "_LUT4_" not in name

CLOCKS = (("event_clk", "event_clk", 62.5), ("core_clk", "core_clk", 50.0), ("sram_clk", "sram_clk", 100.0),
          ("tx_clk", "tx_clk", 125.0), ("rgmii_rxc[0]", "rx_clk 0", 125.0), ("rgmii_rxc[1]", "rx_clk 1", 125.0),
          ("rgmii_rxc[2]", "rx_clk 2", 125.0), ("rgmii_rxc[3]", "rx_clk 3", 125.0),
          ("qspi_sck", "qspi_sck", 25.0), ("osc_clk", "osc_clk", 25.0))


class RecordError(Exception):
    pass


def load_seed(folder):
    """The seed's report and log, or None when the seed left no report (not routed)."""
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    if not os.path.exists(report_path) or not os.path.exists(os.path.join(folder, "routed.json")):
        return None
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    return {"report": report, "log": log}


def fmax_of(report, clock):
    for name, entry in nextpnr_report.section(report, "fmax").items():
        if nextpnr_report.clock_matches(name, clock):
            return entry["achieved"], entry["constraint"]
    raise RecordError(f"clock {clock} has no timing entry")


def slack(achieved, constraint):
    return 1000.0 / constraint - 1000.0 / achieved


def seed_cells(seeds, runs, figure):
    """One table cell per seed: figure(seed, run), or "not routed" where the seed left no report."""
    return [f"     - {'not routed' if runs[seed] is None else figure(seed, runs[seed])}" for seed in seeds]


def clock_text(run, clock):
    achieved, constraint = fmax_of(run["report"], clock)
    mark = "" if achieved >= constraint else " (missed)"
    return f"{achieved:.2f} MHz, slack {slack(achieved, constraint):+.2f} ns{mark}"


def clock_table(seeds, runs, caption):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "", "   * - Clock (target MHz)"]
    lines += [f"     - Seed {seed}" for seed in seeds]
    for clock, label, target in CLOCKS:
        lines.append(f"   * - {label} ({target:g})")
        lines += seed_cells(seeds, runs, lambda seed, run, clock=clock: clock_text(run, clock))
    return lines


def usage_text(seed, run, kind):
    usage = nextpnr_report.section(run["report"], "utilization")
    if kind not in usage:
        raise RecordError(f"seed {seed}: utilization lacks {kind}")
    used, available = usage[kind]["used"], usage[kind]["available"]
    return f"{used:,} of {available:,} ({100.0 * used / available:.1f}%)"


def utilization_table(seeds, runs, caption, luts=ESTIMATE_LUTS):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "", "   * - Resource"]
    lines += [f"     - Seed {seed}" for seed in seeds]
    lines.append("     - Estimate")
    for kind, label, estimate in (("TRELLIS_COMB", "LUT sites", luts), ("DP16KD", "DP16KD", ESTIMATE_DP16KD)):
        lines.append(f"   * - {label}")
        lines += seed_cells(seeds, runs, lambda seed, run, kind=kind: usage_text(seed, run, kind))
        lines.append(f"     - {estimate:,}")
    return lines


def regions(log):
    """The pre-place table of the log: region -> {kind: (constrained, sites)}."""
    table = {}
    taken = False
    for line in log.splitlines():
        if "floorplan: region" in line and "constrained / sites" in line:
            taken = True
            table = {}
            continue
        match = re.match(r".*floorplan: (\w+)\s+((?:\s*\d+/\d+\s*){4})$", line)
        if taken and match:
            pairs = [tuple(int(value) for value in pair.split("/")) for pair in match.group(2).split()]
            table[match.group(1)] = dict(zip(floorplan.PLACEABLE, pairs))
        elif taken and table:
            break
    if not table:
        raise RecordError("no region table (floorplan: region ... constrained / sites) in the log")
    return table


def region_table(table, luts_used):
    lines = [".. list-table:: Regions on the release seed (cells constrained to the region / sites)",
             "   :header-rows: 1", "", "   * - Region", "     - LUT", "     - FF", "     - DP16KD",
             "     - Free LUT sites"]
    for region, kinds in table.items():
        luts, lut_sites = kinds["TRELLIS_COMB"]
        ffs, ff_sites = kinds["TRELLIS_FF"]
        rams, ram_sites = kinds["DP16KD"]
        share = f" ({100.0 * luts / lut_sites:.0f}%)" if lut_sites else ""
        lines += [f"   * - {region}", f"     - {luts:,} / {lut_sites:,}{share}",
                  f"     - {ffs:,} / {ff_sites:,}", f"     - {rams} / {ram_sites}",
                  f"     - {lut_sites - luts:,}"]
    free = sum(table[region]["TRELLIS_COMB"][1] - table[region]["TRELLIS_COMB"][0] for region in UPGRADE_REGIONS)
    need = UPGRADE_SHARE * luts_used
    lines += ["", f"Free LUT sites in the regions of the scheduler and the policers "
                  f"({' and '.join(UPGRADE_REGIONS)}): {free:,}, against a tenth of the image, "
                  f"{need:,.0f} LUTs ({'room' if free >= need else 'NOT enough room'}; the fill that the "
                  f"placer can still route is not known from this figure)."]
    return lines


def region_comparison(golden, upgrade, golden_seed, upgrade_seed):
    if list(golden) != list(upgrade):
        raise RecordError(f"the region tables name different regions: {list(golden)} and {list(upgrade)}")
    lines = [f".. list-table:: Regions of both images, golden seed {golden_seed} and upgrade seed {upgrade_seed} "
             "(cells constrained to the region)", "   :header-rows: 1", "",
             "   * - Region", "     - LUT sites", "     - Golden LUTs", "     - Upgrade LUTs", "     - Growth",
             "     - DP16KD sites", "     - Golden DP16KD", "     - Upgrade DP16KD"]
    grown = Counter()
    for region in golden:
        before, sites = golden[region]["TRELLIS_COMB"]
        after, upgrade_sites = upgrade[region]["TRELLIS_COMB"]
        rams_before, ram_sites = golden[region]["DP16KD"]
        rams_after, _ = upgrade[region]["DP16KD"]
        if sites != upgrade_sites:
            raise RecordError(f"region {region} has {sites} LUT sites in the golden run and {upgrade_sites} in the upgrade")
        grown["LUT"] += after - before
        grown["DP16KD"] += rams_after - rams_before
        if region in UPGRADE_REGIONS:
            grown["upgrade regions"] += after - before
        fill = (lambda luts: f" ({100.0 * luts / sites:.0f}%)") if sites else (lambda luts: "")
        lines += [f"   * - {region}", f"     - {sites:,}", f"     - {before:,}{fill(before)}",
                  f"     - {after:,}{fill(after)}", f"     - {after - before:+,}",
                  f"     - {ram_sites}", f"     - {rams_before}", f"     - {rams_after}"]
    lines += ["", f"Against the golden image the upgrade image uses {grown['LUT']:+,} LUTs and {grown['DP16KD']:+,} "
                  f"DP16KD, {grown['upgrade regions']:+,} LUTs of them in the regions of the scheduler and the "
                  f"policers ({' and '.join(UPGRADE_REGIONS)}). The limits of a tenth of the image, "
                  f"{int(ESTIMATE_LUTS * UPGRADE_SHARE):,} LUTs and 15 DP16KD, are checked per unit by "
                  "``flow/unit_resources.py``, where the block RAM bar is a listed miss; these counts include "
                  "the feed-through LUTs of the placer."]
    return lines


def placed_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise RecordError(f"{path}: cannot find the top module")
    cells = {}
    for name, cell in tops[0].get("cells", {}).items():
        kind = cell.get("type")
        if kind not in floorplan.PLACEABLE:
            continue
        attributes = cell.get("attributes", {})
        match = re.match(r"X(\d+)/Y(\d+)/", attributes.get("NEXTPNR_BEL") or "")
        if not match:
            raise RecordError(f"{path}: cell {name} has no placed bel")
        cells[name] = (kind, floorplan.region_at(int(match.group(1)), int(match.group(2)), kind),
                       attributes.get("floorplan_region"))
    return cells


def new_unit_table(upgrade_cells, upgrade_seed):
    """The region of every unit that the upgrade adds; returns the lines and the units not in their region."""
    tally = {prefix: Counter() for prefix, _, _ in NEW_UNITS}
    for name, (kind, here, constrained) in upgrade_cells.items():
        owners = [prefix for prefix, _, _ in NEW_UNITS if name.startswith(prefix)]
        if owners:
            tally[max(owners, key=len)][(decides(kind, name), here, constrained)] += 1
    lines = [f".. list-table:: Units that the upgrade adds, placed on upgrade seed {upgrade_seed}",
             "   :header-rows: 1", "", "   * - Unit", "     - Instance", "     - Region", "     - Registers and RAMs",
             "     - LUTs and renamed registers", "     - Result"]
    failures = []
    for prefix, region, label in NEW_UNITS:
        counts = tally[prefix]
        named = sum(count for (kind, _, _), count in counts.items() if kind)
        named_in = sum(count for (kind, here, constrained), count in counts.items()
                       if kind and here == region and constrained == region)
        luts = sum(count for (kind, _, _), count in counts.items() if not kind)
        luts_in = sum(count for (kind, here, _), count in counts.items() if not kind and here == region)
        if not named:
            result = "NOT FOUND in the placed netlist"
        elif named_in < named:
            elsewhere = Counter()
            for (kind, here, constrained), count in counts.items():
                if kind and (here != region or constrained != region):
                    elsewhere[here if here != region else f"{here}, constrained to {constrained}"] += count
            result = "NOT in its region: " + ", ".join(f"{count} in {where}" for where, count in sorted(elsewhere.items()))
        else:
            result = "in its region"
        if result != "in its region":
            failures.append(f"{label.lower()} ({prefix.rstrip('.')}): {result}")
        lines += [f"   * - {label}", f"     - ``{prefix.rstrip('.')}``", f"     - {region}",
                  f"     - {named_in:,} of {named:,} in {region}", f"     - {luts_in:,} of {luts:,} in {region}",
                  f"     - {result}"]
    return lines, failures


def checkout_text(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def baseline_text(path, commit):
    done = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if done.returncode != 0:
        raise RecordError(f"git show {commit}:{path} failed: {done.stderr.strip() or 'no output'}")
    return done.stdout


def lpf_statements(text):
    body = " ".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    statements = Counter(" ".join(part.split()) for part in body.split(";"))
    del statements[""]
    if not statements:
        raise RecordError("no LPF statement found")
    return statements


def pll_settings(text):
    """Every parameter, placement and clock net of each EHXPLLL that yosys elaborates from text."""
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, os.path.basename(CLOCKS_SOURCE))
        with open(source, "w") as handle:
            handle.write(text)
        try:
            module = clock_plan.read_rtl(source)
        except SystemExit as error:
            raise RecordError(f"reading {CLOCKS_SOURCE}: {error}")
    names = clock_plan.net_names(module)
    settings = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        for key, value in cell["parameters"].items():
            settings[f"{name} {key}"] = int(value, 2) if re.fullmatch(r"[01]+", str(value)) else value
        settings[f"{name} BEL"] = cell["attributes"].get("BEL", "none")
        for port, bits in cell["connections"].items():
            if port.startswith("CLK") and len(bits) == 1:
                settings[f"{name} {port}"] = names.get(bits[0], str(bits[0]))
    if not settings:
        raise RecordError(f"no EHXPLLL in {CLOCKS_SOURCE}")
    return settings


def floorplan_tables(text):
    tables = {}
    for node in ast.parse(text).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name) \
                and node.targets[0].id in ("REGIONS", "WINDOWS"):
            tables[node.targets[0].id] = ast.literal_eval(node.value)
    if "REGIONS" not in tables:
        raise RecordError(f"no REGIONS in {FLOORPLAN}")
    return tables


def statement_changes(before, after):
    return [f"removed {item}" for item in sorted((before - after).elements())] + \
           [f"added {item}" for item in sorted((after - before).elements())]


def setting_changes(before, after):
    return [f"{key} {before.get(key, 'absent')} in {BASELINE}, now {after.get(key, 'absent')}"
            for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]


def region_changes(before, after):
    return [f"removed {row}" for row in before if row not in after] + \
           [f"added {row}" for row in after if row not in before] + \
           (["same rectangles in another order"] if sorted(before) == sorted(after) and before != after else [])


def baseline_table(commit):
    """Pins, PLLs and regions of this checkout against those of commit; returns lines and differences."""
    lpf = (lpf_statements(baseline_text(LPF, commit)), lpf_statements(checkout_text(LPF)))
    plls = (pll_settings(baseline_text(CLOCKS_SOURCE, commit)), pll_settings(checkout_text(CLOCKS_SOURCE)))
    plans = (floorplan_tables(baseline_text(FLOORPLAN, commit)), floorplan_tables(checkout_text(FLOORPLAN)))
    regions_before, regions_after = (list(plan["REGIONS"]) for plan in plans)
    rows = [
        ("Pins, I/O standards and clock constraints", f"``{LPF}``, {sum(lpf[1].values())} statements",
         statement_changes(*lpf)),
        ("PLL settings", f"``{CLOCKS_SOURCE}``, {sum(1 for key in plls[1] if key.endswith(' BEL'))} EHXPLLL, "
                         f"{len(plls[1])} parameters, sites and clock nets", setting_changes(*plls)),
        ("Floorplan region boundaries", f"``{FLOORPLAN}`` ``REGIONS``, {len(regions_after)} rectangles",
         region_changes(regions_before, regions_after)),
    ]
    release = " (Release 1.1)" if commit == BASELINE else ""
    lines = [f".. list-table:: Constraints, clocks and regions against commit {commit}{release}",
             "   :header-rows: 1", "", "   * - Item", "     - Source", "     - Result", "     - Difference"]
    differences = []
    for label, source, changes in rows:
        shown = "; ".join(changes[:8]) + (f"; and {len(changes) - 8} more" if len(changes) > 8 else "")
        lines += [f"   * - {label}", f"     - {source}", f"     - {'differs' if changes else 'same'}",
                  f"     - {shown or 'none'}"]
        differences += [f"{label}: {change}" for change in changes]

    # a window takes sites of its region for one unit's cells and moves no boundary
    windows_before, windows_after = (list(plan.get("WINDOWS", ())) for plan in plans)
    changes = [f"added {name} in {region}, columns {box[0]} to {box[2]}, rows {box[1]} to {box[3]}"
               for name, region, box, pattern in windows_after if (name, region, box, pattern) not in windows_before]
    changes += [f"removed {name} in {region}" for name, region, box, pattern in windows_before
                if (name, region, box, pattern) not in windows_after]
    if changes:
        lines += ["", f"The windows inside regions differ from those of commit {commit} ({'; '.join(changes)}). "
                      "A window holds the cells of one unit on sites of its own region and moves no region boundary."]

    # the upgrade image's own rules inside the regions: units moved from one region to
    # another and block RAMs held on named sites; every site must lie in the region of
    # the RAM's unit, so that neither moves a boundary
    before = baseline_text(FLOORPLAN, commit)
    notes = []
    if getattr(floorplan, "UPGRADE_UNITS", ()):
        moved = "; ".join(f"``{pattern}`` in the {region} region" for region, pattern in floorplan.UPGRADE_UNITS)
        notes.append(f"units assigned to another region in the upgrade image only: {moved}"
                     + ("" if "UPGRADE_UNITS" in before else f" (none in {commit})"))
    sites = getattr(floorplan, "UPGRADE_SITES", ())
    if sites:
        outside = []
        for pattern, places in sites:
            region = floorplan.unit_of(re.sub(r"\\", "", pattern).replace("[id]", "i"), "DP16KD", True)
            outside += [f"X{x}/Y{y} for ``{pattern}``" for x, y in places
                        if floorplan.region_at(x, y, "DP16KD") != region]
        if outside:
            raise RecordError("block RAM sites outside their unit's region: " + "; ".join(outside))
        notes.append(f"{sum(len(places) for _, places in sites)} block RAMs of {len(sites)} tables held on named "
                     f"sites of their own units' regions in the upgrade image only"
                     + ("" if "UPGRADE_SITES" in before else f" (none in {commit})"))
    if notes:
        lines += ["", "Inside the regions, " + "; ".join(notes) + ". These move no region boundary."]
    return lines, differences


def limiting_paths(report):
    """The worst path inside each clock: its end points, delay, routing share and cells on it."""
    paths = {}
    for path in report.get("critical_paths", []):
        # a path between the two edges of one clock (qspi_sck) counts for that clock
        if path["from"].split()[-1] != path["to"].split()[-1] or "<async>" in path["from"]:
            continue
        steps = path.get("path", [])
        if not steps:
            raise RecordError(f"critical path of {path['from']} has no segments")
        delay = sum(step.get("delay", 0.0) for step in steps)
        routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
        logic = sum(1 for step in steps if step.get("type") == "logic")
        name = next((wanted for wanted, _, _ in CLOCKS if nextpnr_report.clock_matches(path["from"].split()[-1], wanted)),
                    path["from"])
        if name not in paths or delay > paths[name][0]:
            edges = "" if path["from"].split()[0] == path["to"].split()[0] else \
                f" ({path['from'].split()[0]} to {path['to'].split()[0]})"
            paths[name] = (delay, routing, logic, steps[0]["from"].get("cell", "?"), steps[-1]["to"].get("cell", "?"),
                           edges)
    return paths


def short(cell, width=70):
    # keep the hierarchy at the front, where the unit is named
    return cell if len(cell) <= width else cell[:44] + "..." + cell[-(width - 47):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--release-seed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--upgrade-seed", type=int, required=True, help="release seed of the upgrade image")
    parser.add_argument("--commit", required=True, help="commit whose RTL was placed and routed")
    parser.add_argument("--baseline", default=BASELINE,
                        help="commit whose constraints, PLL settings and regions the release must keep")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        golden = {seed: load_seed(os.path.join(args.build, "pnr", f"seed{seed}")) for seed in args.seeds}
        upgrade = {seed: load_seed(os.path.join(args.build, "upgrade", "pnr", f"seed{seed}")) for seed in args.seeds}
        release = golden.get(args.release_seed)
        if release is None:
            raise RecordError(f"release seed {args.release_seed} has no routed report")
        upgrade_release = upgrade.get(args.upgrade_seed)
        if upgrade_release is None:
            raise RecordError(f"upgrade seed {args.upgrade_seed} has no routed report")
        title = f"Release place and route, commit {args.commit}"
        lines = [title, "=" * len(title), "",
                 f"Generated by ``flow/release_record.py`` from the reports of ``make release``; do not edit.",
                 f"Release seed: {args.release_seed}. Slack is the clock period at the target less the "
                 "period at the achieved frequency.", ""]
        lines += clock_table(args.seeds, golden, "Golden image, clocks after routing") + [""]
        lines += clock_table(args.seeds, upgrade, "Upgrade image (UPGRADE_IMAGE 1), clocks after routing") + [""]
        lines += utilization_table(args.seeds, golden, "Golden image, resources against the requirements' "
                                                       "estimate") + [""]
        usage = nextpnr_report.section(release["report"], "utilization")
        lines += region_table(regions(release["log"]), usage["TRELLIS_COMB"]["used"]) + [""]
        lines += ["Limiting path of each clock on the release seed:", "", ".. code-block:: text", ""]
        paths = limiting_paths(release["report"])
        for clock, _, _ in CLOCKS:
            if clock not in paths:
                raise RecordError(f"no critical path inside {clock} on the release seed")
            delay, routing, logic, start, end, edges = paths[clock]
            lines += [f"   {clock}{edges}: {delay:.2f} ns, {routing:.2f} ns routing, {logic} logic steps",
                      f"      from {short(start)}", f"      to   {short(end)}"]

        # the upgrade image against the golden one and against Release 1.1
        lines += [""] + utilization_table(args.seeds, upgrade, "Upgrade image, resources against the requirements' "
                                          "estimate and a tenth more",
                                          int(ESTIMATE_LUTS * (1 + UPGRADE_SHARE))) + [""]
        lines += region_comparison(regions(release["log"]), regions(upgrade_release["log"]), args.release_seed,
                                   args.upgrade_seed) + [""]
        unit_lines, failures = new_unit_table(
            placed_cells(os.path.join(args.build, "upgrade", "pnr", f"seed{args.upgrade_seed}", "routed.json")),
            args.upgrade_seed)
        lines += unit_lines + [""]
        baseline_lines, differences = baseline_table(args.baseline)
        lines += baseline_lines
        failures += differences
        text = "\n".join(lines) + "\n"
    except (RecordError, nextpnr_report.ReportError, OSError, ValueError, KeyError, SyntaxError) as error:
        print(f"release_record: error: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for failure in failures:
        print(f"release_record: FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
