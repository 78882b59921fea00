#!/usr/bin/env python3
"""Figures of a release place-and-route run as reStructuredText."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
import report as nextpnr_report  # noqa: E402

# the requirements' estimate of the whole design (Resource estimate table), typed in
ESTIMATE_LUTS = 53700
ESTIMATE_DP16KD = 152
# the upgrade adds up to a tenth of the image, in the regions of the scheduler (centre)
# and of the policers (engines)
UPGRADE_SHARE = 0.10
UPGRADE_REGIONS = ("centre", "engines")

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


def utilization_table(seeds, runs, caption):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "", "   * - Resource"]
    lines += [f"     - Seed {seed}" for seed in seeds]
    lines.append("     - Estimate")
    for kind, label, estimate in (("TRELLIS_COMB", "LUT sites", ESTIMATE_LUTS), ("DP16KD", "DP16KD", ESTIMATE_DP16KD)):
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
    parser.add_argument("--commit", required=True, help="commit whose RTL was placed and routed")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        golden = {seed: load_seed(os.path.join(args.build, "pnr", f"seed{seed}")) for seed in args.seeds}
        upgrade = {seed: load_seed(os.path.join(args.build, "upgrade", "pnr", f"seed{seed}")) for seed in args.seeds}
        release = golden.get(args.release_seed)
        if release is None:
            raise RecordError(f"release seed {args.release_seed} has no routed report")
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
        text = "\n".join(lines) + "\n"
    except (RecordError, nextpnr_report.ReportError, OSError, ValueError, KeyError) as error:
        print(f"release_record: error: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
