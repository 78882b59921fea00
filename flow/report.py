#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossings  # noqa: E402

FULL_CLOCKS = ("osc_clk", "qspi_sck", "event_clk", "core_clk", "sram_clk", "tx_clk",
               "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]", "rgmii_rxc[3]")
OOC_CLOCKS = ("osc_clk", "qspi_sck", "event_clk", "core_clk", "sram_clk", "tx_clk")
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL")


class ReportError(Exception):
    pass


def section(report, name):
    if name not in report or not isinstance(report[name], (dict, list)):
        raise ReportError(f"section '{name}' missing from the report")
    return report[name]


def lpf_pins(path):
    pins = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"', line)
            if match:
                pins.add(match.group(1))
    if not pins:
        raise ReportError(f"no LOCATE COMP lines in {path}")
    return pins


def clock_matches(name, wanted):
    # a clock is named after its net, which may carry a global buffer prefix, a
    # hierarchy prefix or a buffer suffix ($glbnet$osc_clk$TRELLIS_IO_IN)
    base = name
    if base.startswith("$glbnet$"):
        base = base[len("$glbnet$"):]
    base = base.split("$")[0]
    return base == wanted or base.endswith("." + wanted)


def print_fmax(report, wanted):
    fmax = section(report, "fmax")
    if not fmax:
        raise ReportError("section 'fmax' is empty")
    failures = []
    print(f"{'clock':<36} {'target MHz':>10} {'achieved MHz':>12}  result")
    for name in sorted(fmax):
        entry = fmax[name]
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"clock {name}: achieved or constraint missing")
        passed = entry["achieved"] >= entry["constraint"]
        if not passed:
            failures.append(name)
        print(f"{name:<36} {entry['constraint']:>10.2f} {entry['achieved']:>12.2f}  {'pass' if passed else 'FAIL'}")
    for clock in wanted:
        if not any(clock_matches(name, clock) for name in fmax):
            raise ReportError(f"clock {clock} has no timing entry")
    return failures


def check_timing_log(report, path, full):
    """Hold and completeness of the post-route analysis from the log, and for a full-size
    run every clock crossing against the table of flow/crossings.py."""
    try:
        log = crossings.read_log(path)
        failures = crossings.check_log(log)
        print()
        print(f"hold/min analysis: {'no violations' if not log['hold'] else 'VIOLATIONS'}, "
              f"post-route section {'present' if log['post_route'] else 'MISSING'}")
        if full:
            result = crossings.evaluate(report, log)
            print()
            crossings.print_summary(result)
            failures += result["failures"]
    except crossings.CrossingError as error:
        raise ReportError(str(error))
    return failures


def print_utilization(report):
    usage = section(report, "utilization")
    print()
    print(f"{'resource':<14} {'used':>8} {'available':>10} {'percent':>8}")
    for name in RESOURCES:
        if name not in usage:
            raise ReportError(f"utilization lacks {name}")
        used = usage[name]["used"]
        available = usage[name]["available"]
        print(f"{name:<14} {used:>8} {available:>10} {100.0 * used / available:>7.1f}%")
    return usage


def main():
    parser = argparse.ArgumentParser(description="summarize a nextpnr-ecp5 JSON report")
    parser.add_argument("report")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--pack-only", action="store_true", help="utilization only, from a --pack-only run")
    mode.add_argument("--ooc", action="store_true", help="out-of-context run: no pins, no plls")
    parser.add_argument("--lpf", help="check that every LOCATE COMP of this file became an I/O")
    parser.add_argument("--log", help="nextpnr log of the run: hold, post-route analysis and, for a full-size "
                                      "run, the clock crossings")
    parser.add_argument("--plls", type=int, default=2)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"report: error: {args.report}: {error}", file=sys.stderr)
        return 2

    try:
        failures = []
        if not args.pack_only:
            failures = print_fmax(report, OOC_CLOCKS if args.ooc else FULL_CLOCKS)
            if args.log:
                failures += check_timing_log(report, args.log, not args.ooc)
            elif not args.ooc:
                raise ReportError("a full-size run needs --log for its hold and crossing checks")
        usage = print_utilization(report)
        if not args.ooc:
            if usage["EHXPLLL"]["used"] != args.plls:
                failures.append(f"{usage['EHXPLLL']['used']} plls placed, {args.plls} expected")
            if args.lpf:
                pins = lpf_pins(args.lpf)
                if usage["TRELLIS_IO"]["used"] != len(pins):
                    failures.append(f"{usage['TRELLIS_IO']['used']} I/O cells for {len(pins)} located pins")
    except ReportError as error:
        print(f"report: error: {error}", file=sys.stderr)
        return 2

    if failures:
        print("\nreport: failed: " + ", ".join(failures), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
