#!/usr/bin/env python3
"""Full-size flow: synthesis, pack check, place and route per seed, bitstream, picture.

A stage is redone when the content of its inputs changes, not their dates: each
stage writes the hash of its inputs beside its outputs and is skipped when the hash
matches.
"""

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--placer", "static"]
LPF = os.path.join(ROOT, "constraints", "loge.lpf")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
FIRMWARE = ["build/fw/iram.hex", "build/fw/dram.hex"]


def sources():
    files = []
    for folder in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        listing = os.path.join(ROOT, "rtl", folder, "files.f")
        if os.path.exists(listing):
            with open(listing) as handle:
                files += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return sorted(set(files))


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(os.path.join(ROOT, path), "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def up_to_date(folder, key):
    stamp = os.path.join(folder, "inputs.sha256")
    return os.path.exists(stamp) and open(stamp).read().strip() == key


def mark(folder, key):
    with open(os.path.join(folder, "inputs.sha256"), "w") as handle:
        handle.write(key + "\n")


NOT_ROUTED = 124


def run(command, log, cwd=ROOT, limit=None):
    """Run command with its output in log; past limit seconds it is stopped and counts as NOT_ROUTED."""
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nrun_pnr: stopped after the time limit of {limit} s\n")
            code = NOT_ROUTED
    if code != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        print(f"failed ({code}), log {log}")
    return code


# conflicting drivers as the check pass of yosys words them. The constant form names only the
# driving cells, so each cell is traced to its signal through the proc_dff lines before it.
CONFLICT = re.compile(r"^(?:Suppressed )?Warning: (?:multiple conflicting drivers for (?P<signal>\S+)(?: \[\d+\])?"
                      r"|Drivers conflicting with a constant (?P<value>\S+) driver):$")
DRIVER = re.compile(r"^    (?:port \S+ of cell (?P<cell>\S+) \(\S+\)|module input (?P<input>\S+?)(?:\[\d+\])?)$")
REGISTER = re.compile(r"^Creating register for signal `(?P<signal>.+?)' using process `.*\$proc\$(?P<source>.+)\$\d+'\.$")
CREATED = re.compile(r"^  created \S+ cell `(?P<cell>[^']+)'")


def module_name(name):
    # a parameterized module reads $paramod$<hash>\sched_epoch or $paramod\sched_police\QUEUE=...
    parts = name.lstrip("\\").split("\\")
    return parts[1] if name.startswith("$paramod") and len(parts) > 1 else parts[0]


def signal_name(name):
    module, signal = name.rsplit(".\\", 1) if ".\\" in name else name.rsplit(".", 1)
    return f"{module_name(module)}.{signal}"


def source_line(source):
    path, _, line = source.rpartition(":")
    return f"{os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path}:{line}"


def driver_conflicts(log):
    """Returns the number of conflicting-driver warnings in a yosys log and, by signal, the
    drivers they list; raises ValueError when the log is missing or yosys did not finish it."""
    if not os.path.exists(log):
        raise ValueError(f"no yosys log {log}")
    registers, conflicts = {}, {}
    module = register = warning = None
    warnings = 0
    finished = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            driver = DRIVER.match(line)
            if warning and driver:
                signal, value = warning[:2]
                if driver.group("cell") in registers:
                    name, source = registers[driver.group("cell")]
                    text = f"always block at {source}"
                elif driver.group("cell"):
                    name, text = f"{module}.{driver.group('cell')}", f"cell {driver.group('cell')}"
                else:
                    name, text = f"{module}.{driver.group('input')}", "module input"
                drivers = conflicts.setdefault(signal or name, set())
                drivers.add(text)
                if value:
                    drivers.add(f"constant {value}")
                warning[2] += 1
                continue
            if warning and not warning[2]:
                conflicts.setdefault(warning[0] or f"{module}, constant {warning[1]} with no driver listed", set())
            warning = None

            match = CONFLICT.match(line)
            if match:
                warnings += 1
                warning = [signal_name(match.group("signal")) if match.group("signal") else None,
                           match.group("value"), 0]
            elif line.startswith("Checking module "):
                module = module_name(line[len("Checking module "):].rstrip("."))
            elif line.startswith("End of script."):
                finished = True

            match = REGISTER.match(line)
            if match:
                register = (signal_name(match.group("signal")), source_line(match.group("source")))
                continue
            match = CREATED.match(line)
            if match and register:
                registers[match.group("cell")] = register
            register = None
    if not finished:
        raise ValueError(f"yosys log {log} ends before the end of its script")
    return warnings, conflicts


def check_log(log):
    """Prints every signal with conflicting drivers; returns the line to fail with, or None."""
    try:
        warnings, conflicts = driver_conflicts(log)
    except ValueError as err:
        return f"synth: {err}"
    if not warnings:
        return None
    for name in sorted(conflicts):
        print(f"synth: conflicting drivers on {name}: {', '.join(sorted(conflicts[name])) or 'see the log'}",
              flush=True)
    return f"synth: failed, conflicting drivers on {', '.join(sorted(conflicts))} ({warnings} warnings in {log})"


def synth(build, upgrade_image=False):
    folder = os.path.join(build, "synth")
    files = sources()
    missing = [path for path in FIRMWARE if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        sys.exit(f"synth: firmware image missing ({', '.join(missing)}), build it with make firmware")
    includes = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "include", "*.vh")))
    key = digest(files + includes + FIRMWARE + ["flow/synth.ys"], "upgrade image" if upgrade_image else "")
    netlist = os.path.join(folder, "loge.json")
    if up_to_date(folder, key) and os.path.exists(netlist):
        failure = check_log(os.path.join(folder, "synth.log"))
        if failure:
            sys.exit(failure)
        print(f"synth: inputs unchanged, {netlist}")
        return netlist
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sources.ys"), "w") as handle:
        handle.write(f"verilog_defaults -add -DSYNTHESIS -I{ROOT}/rtl/include\n")
        handle.write(f"verilog_defaults -add -DLOGE_FW_IRAM=\"{os.path.join(ROOT, FIRMWARE[0])}\"\n")
        handle.write(f"verilog_defaults -add -DLOGE_FW_DRAM=\"{os.path.join(ROOT, FIRMWARE[1])}\"\n")
        for path in files:
            handle.write(f"read_verilog {os.path.join(ROOT, path)}\n")
        if upgrade_image:
            handle.write("chparam -set UPGRADE_IMAGE 1 loge_top\n")
    code = run(["yosys", "-q", "-l", "synth.log", "-s", os.path.join(ROOT, "flow", "synth.ys")],
               os.path.join(folder, "yosys.out"), cwd=folder)
    if code != 0 or not os.path.exists(netlist):
        sys.exit("synth: failed")
    failure = check_log(os.path.join(folder, "synth.log"))
    if failure:
        sys.exit(failure)
    mark(folder, key)
    with open(os.path.join(folder, "synth_stat.txt")) as handle:
        stat = handle.read()
    for line in stat.splitlines():
        if any(word in line for word in ("LUT4", "DP16KD", "TRELLIS_FF", "CCU2C", "EHXPLLL")):
            print("synth: " + line.strip())
    return netlist


def pack(build, netlist):
    folder = os.path.join(build, "pack")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "pack.json")
    if run(NEXTPNR + ["--lpf", LPF, "--json", netlist, "--pack-only", "--report", report],
           os.path.join(folder, "pack.log")) != 0:
        sys.exit("pack: nextpnr failed")
    if run([sys.executable, "flow/report.py", "--pack-only", "--lpf", LPF, report],
           os.path.join(folder, "report.txt")) != 0:
        sys.exit("pack: report check failed")
    print(open(os.path.join(folder, "report.txt")).read().strip())


def reset_crossings(build, netlist):
    """The structural reset check of the netlist that every seed places; a violation fails the run
    after the seeds have been placed and routed."""
    log = os.path.join(build, "reset_crossings.txt")
    code = run([sys.executable, "flow/crossings.py", "resets", netlist], log)
    with open(log) as handle:
        print("\n".join(handle.read().splitlines()[-3:]))
    return code


def place_and_route(build, netlist, seed, router, limit):
    folder = os.path.join(build, "pnr", f"seed{seed}")
    with open(netlist, "rb") as handle:
        netlist_hash = hashlib.sha256(handle.read()).hexdigest()
    key = digest(["constraints/loge.lpf", "flow/report.py", "flow/crossings.py", "flow/floorplan.py"],
                 f"{netlist_hash} seed {seed} router {router or 'default'}")
    if up_to_date(folder, key) and os.path.exists(os.path.join(folder, "report.txt")):
        print(f"seed {seed}: inputs unchanged")
        return 0
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "report.json")
    log = os.path.join(folder, "pnr.log")
    for stale in (report, log, os.path.join(folder, "report.txt")):
        if os.path.exists(stale):
            os.remove(stale)

    # a run that misses a clock still writes its report, which is summarized before the seed fails
    routing = ["--router", router] if router else []
    code = run(NEXTPNR + routing + ["--lpf", LPF, "--seed", str(seed), "--json", netlist, "--pre-place", FLOORPLAN,
                                    "--write", os.path.join(folder, "routed.json"),
                                    "--textcfg", os.path.join(folder, "loge.config"),
                                    "--report", report, "--detailed-timing-report"], log, limit=limit)
    if code == NOT_ROUTED:
        print(f"seed {seed}: not routed within {limit} s")
        return NOT_ROUTED
    if not os.path.exists(report):
        return code or 1
    checked = run([sys.executable, "flow/report.py", "--lpf", LPF, "--log", log, report],
                  os.path.join(folder, "report.txt"))
    print(f"seed {seed}:\n" + open(os.path.join(folder, "report.txt")).read().strip())
    code = code or checked
    if not os.path.exists(os.path.join(folder, "routed.json")):
        return code
    if run([sys.executable, FLOORPLAN, os.path.join(folder, "routed.json")], os.path.join(folder, "floorplan.txt")) != 0:
        code = code or 1
    if run(["ecppack", "--compress", os.path.join(folder, "loge.config"), os.path.join(folder, "loge.bit")],
           os.path.join(folder, "ecppack.log")) != 0:
        return 1
    run([sys.executable, "flow/placement.py", os.path.join(folder, "routed.json"),
         os.path.join(folder, "placement.png")], os.path.join(folder, "placement.log"))
    if code == 0:
        mark(folder, key)
    return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--synth-only", action="store_true")
    parser.add_argument("--check-log", help="only check this yosys log for conflicting drivers")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--synth-json", help="use this netlist instead of synthesizing")
    parser.add_argument("--upgrade-image", action="store_true",
                        help="build the upgrade image, whose watchdog pulses prog_n on expiry")
    parser.add_argument("--seed", type=int, action="append")
    parser.add_argument("--seeds", type=int, nargs="+")
    parser.add_argument("--router", choices=("router1", "router2"),
                        help="nextpnr router, passed through; nextpnr's default when not given")
    parser.add_argument("--time-limit", type=int, default=180,
                        help="minutes for placing and routing one seed; past it the seed counts as not routed")
    parser.add_argument("--release-seed", type=int,
                        help="judge the release bar instead of every seed: every seed routed, every clock met "
                             "on this seed and on at least two of the others")
    args = parser.parse_args()
    if args.check_log:
        failure = check_log(args.check_log)
        if failure:
            sys.exit(failure)
        print(f"synth: no conflicting drivers in {args.check_log}")
        return
    os.environ["TMPDIR"] = "/tmp"
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        if shutil.which(tool) is None:
            sys.exit(f"run_pnr: {tool} not on PATH")
    build = os.path.abspath(args.build)
    netlist = os.path.abspath(args.synth_json) if args.synth_json else synth(build, args.upgrade_image)
    if not os.path.exists(netlist):
        sys.exit(f"run_pnr: no netlist {netlist}")
    if args.synth_only:
        print("synth: done")
        return
    if args.pack_only:
        pack(build, netlist)
        print("pack: done")
        return
    resets = reset_crossings(build, netlist)
    seeds = (args.seed or []) + (args.seeds or [])
    if not seeds:
        seeds = [1]
    with ThreadPoolExecutor(max_workers=len(seeds)) as pool:
        codes = list(pool.map(lambda seed: place_and_route(build, netlist, seed, args.router,
                                                           args.time_limit * 60), seeds))
    for seed, code in zip(seeds, codes):
        print(f"seed {seed}: {'met' if code == 0 else 'not routed' if code == NOT_ROUTED else 'NOT MET or failed'}")
    if resets != 0:
        print(f"reset crossings: NOT MET, see {os.path.join(build, 'reset_crossings.txt')}")
    if args.release_seed is None:
        sys.exit(0 if all(code == 0 for code in codes) and resets == 0 else 1)
    sys.exit(release_bar(dict(zip(seeds, codes)), args.release_seed) or resets)


def release_bar(codes, release_seed):
    """The release bar: every seed routed, the release seed and two other seeds met every clock."""
    if release_seed not in codes:
        print(f"bar: release seed {release_seed} was not run")
        return 1
    unrouted = sorted(seed for seed, code in codes.items() if code == NOT_ROUTED)
    others = sorted(seed for seed, code in codes.items() if code == 0 and seed != release_seed)
    met = not unrouted and codes[release_seed] == 0 and len(others) >= 2
    print(f"bar: {'met' if met else 'NOT MET'}: release seed {release_seed} "
          f"{'met' if codes[release_seed] == 0 else 'not met'}, other seeds met {others or 'none'}, "
          f"not routed {unrouted or 'none'}")
    return 0 if met else 1


if __name__ == "__main__":
    main()
