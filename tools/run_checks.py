#!/usr/bin/env python3
"""Runs the project's checks and prints one closing line, "N passed, N failed"."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL_DIRS = ["rtl/common", "rtl/mac", "rtl/frame", "rtl/engines", "rtl/sched",
            "rtl/slowpath", "rtl/top"]

results = []
misses = []
print_lock = threading.Lock()


def read_known_misses():
    table = {}
    path = os.path.join(ROOT, "tests", "known_misses.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                kind, check, test, reason = line.rstrip("\n").split(None, 3)
                table.setdefault(f"{kind} {check}", {})[test] = reason
    return table


KNOWN_MISSES = read_known_misses()


def judge_listed(key, failing, ran):
    """Files the failing tests that are listed misses and returns the unlisted failures
    and the listed misses that passed; ran is the set of tests run, or None for all."""
    listed = KNOWN_MISSES.get(key, {})
    for test in sorted(failing & set(listed)):
        misses.append((f"{key} {test}", listed[test]))
    expected = set(listed) if ran is None else set(listed) & ran
    return sorted(failing - set(listed)), sorted(expected - failing)


def judge_output(key, code, out):
    """Judges the output of a test run that prints FAIL lines and a closing
    'N passed, N failed' line; returns (ok, detail)."""
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    failed = None
    if summary:
        try:
            failed = int(summary[-1].split(" passed, ")[1].split()[0])
        except (IndexError, ValueError):
            failed = None
    detail = summary[-1].strip() if summary else "no summary line"
    if failed is None:
        return False, detail

    # a failing test that is a listed miss is reported, not hidden: the check passes
    # only when exactly the listed tests fail, each for the reason written down
    failing = {line.split()[1].rstrip(":") for line in out.splitlines()
               if line.startswith("FAIL ") and len(line.split()) > 1}
    unlisted, fixed = judge_listed(key, failing, ran=None)
    detail += f"; unlisted failures {unlisted}" if unlisted else ""
    detail += f"; listed misses now passing {fixed}" if fixed else ""
    detail += f" ({len(failing)} listed misses)" if failing and not unlisted else ""
    return not unlisted and not fixed and failed == len(failing) and (code == 0 or bool(failing)), detail


def say(text):
    with print_lock:
        print(text, flush=True)


def record(name, ok, detail=""):
    ok = bool(ok)
    results.append((name, ok))
    say(f"{'PASS' if ok else 'FAIL'} {name}{(': ' + detail) if detail else ''}")


def run(cmd, log, timeout, cwd=ROOT, env=None):
    """Runs a command, writes its output to log, returns (exit code, output)."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.time()
    try:
        proc = subprocess.run(cmd, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=timeout, env=env, shell=isinstance(cmd, str))
        code, out = proc.returncode, proc.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as err:
        code, out = -1, (err.stdout or b"").decode(errors="replace") + f"\ntime-out after {timeout} s\n"
    except FileNotFoundError as err:
        code, out = -2, f"cannot run: {err}\n"
    with open(log, "w") as handle:
        handle.write(out)
    say(f"  {os.path.basename(os.path.dirname(log))}: {time.time() - start:.0f} s, log {os.path.relpath(log, ROOT)}")
    return code, out


def last_line(out):
    return out.strip().splitlines()[-1] if out.strip() else ""


def need_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    for tool in missing:
        record(f"tool {tool}", False, "not on PATH")
    return not missing


def rtl_files(dirs=RTL_DIRS):
    files = []
    for folder in dirs:
        listing = os.path.join(ROOT, folder, "files.f")
        if not os.path.exists(listing):
            record(f"file list {folder}", False, "missing files.f")
            continue
        with open(listing) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    if not os.path.exists(os.path.join(ROOT, line)):
                        record(f"file list {folder}", False, f"{line} missing")
                    files.append(line)
    return files


def check_firmware(args):
    # the image always goes to build/fw of this checkout, where the RTL's default
    # LOGE_FW_IRAM and LOGE_FW_DRAM paths point
    if not need_tools("riscv64-unknown-elf-gcc", "make"):
        return
    image = os.path.join(ROOT, "build", "fw")
    code, out = run(["make", "-C", "fw", f"BUILD={image}"], os.path.join(args.build, "fw", "build.log"), 600)
    sizes = [os.path.exists(os.path.join(image, name)) for name in ("iram.hex", "dram.hex")]
    code_size, out_size = run(["riscv64-unknown-elf-size", os.path.join(image, "firmware.elf")],
                              os.path.join(args.build, "fw", "size.log"), 60)
    size = [line.split() for line in out_size.splitlines() if code_size == 0 and line.strip().endswith("firmware.elf")]
    detail = f"text {size[-1][0]} bytes, data and bss {int(size[-1][1]) + int(size[-1][2])} bytes" if size else last_line(out)
    record("firmware image", code == 0 and all(sizes) and bool(size), detail)
    code, out = run(["make", "-C", "fw", "check", f"BUILD={os.path.join(args.build, 'fw', 'test')}"],
                    os.path.join(args.build, "fw", "check.log"), 600)
    ok, detail = judge_output("fw host", code, out)
    record("firmware host tests", ok, detail)


def check_lint(args):
    code, out = run([sys.executable, "tb/unit/sched/plant_faults.py", "--check"],
                    os.path.join(args.build, "lint", "sched_faults.log"), 300)
    record("planted faults of the scheduler testbench match the RTL", code == 0, last_line(out))
    for unit in ("sched_upgrade", "sub_policer"):
        code, out = run([sys.executable, f"tb/unit/{unit}/plant_faults.py", "--check"],
                        os.path.join(args.build, "lint", f"{unit}_faults.log"), 300)
        record(f"planted faults of the {unit} testbench match the RTL", code == 0, last_line(out))
    if not need_tools("verilator"):
        return
    files = rtl_files()
    code, out = run(["verilator", "--lint-only", "-Wall", "-Irtl/include", "-DSYNTHESIS_LINT",
                     "--top-module", "loge_top"] + files,
                    os.path.join(args.build, "lint", "verilator.log"), 600)
    warnings = [line for line in out.splitlines() if line.startswith("%Warning") or line.startswith("%Error")]
    record("lint loge_top", code == 0 and not warnings,
           f"{len(warnings)} messages" if warnings else "")
    code, out = run([sys.executable, "tools/field_widths.py"],
                    os.path.join(args.build, "lint", "field_widths.log"), 300)
    record("field widths of loge_defs.vh", code == 0, last_line(out))
    code, out = run([sys.executable, "tools/tx_start_margin.py"],
                    os.path.join(args.build, "lint", "tx_start_margin.log"), 300)
    record("transmit start level against the editor's worst fill", code == 0 and "PASS" in out, last_line(out))
    if not need_tools("yosys"):
        return
    code, out = run([sys.executable, "tools/clock_plan.py", "rtl"],
                    os.path.join(args.build, "lint", "clock_plan.log"), 300)
    record("clock plan of the PLL parameters", code == 0, last_line(out))


def load_tests(pattern):
    tests = []
    for spec in sorted(glob.glob(os.path.join(ROOT, pattern))):
        with open(spec) as handle:
            tests.append((os.path.dirname(spec), json.load(handle)))
    return tests


def iverilog_test(args, folder, spec, name):
    out_dir = os.path.join(args.build, "unit", name)
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for entry in spec["files"]:
        if entry.endswith(".f"):
            with open(os.path.join(ROOT, entry)) as handle:
                files += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        else:
            files.append(entry)
    # a test may generate its inputs first, with {build} standing for its own folder
    for step, command in enumerate(spec.get("prepare", [])):
        command = [word.replace("{build}", out_dir) for word in command]
        code, out = run(command, os.path.join(out_dir, f"prepare{step}.log"), spec.get("timeout", 600))
        if code != 0:
            record(f"unit {name}", False, f"prepare step {step} failed: {last_line(out)}")
            return
    files = [entry.replace("{build}", out_dir) for entry in files]
    defines = [entry.replace("{build}", out_dir) for entry in spec.get("defines", [])]
    plusargs = [entry.replace("{build}", out_dir) for entry in spec.get("plusargs", [])]
    binary = os.path.join(out_dir, "sim.vvp")
    code, out = run(["iverilog", "-g2012", "-Irtl/include", "-o", binary, "-s", spec["top"]]
                    + defines + files, os.path.join(out_dir, "compile.log"), 600)
    if code != 0:
        record(f"unit {name}", False, "compile failed")
        return
    code, out = run(["vvp", "-n", binary] + plusargs,
                    os.path.join(out_dir, "sim.log"), spec.get("timeout", 600))
    ok, detail = judge_output(f"unit {name}", code, out)
    record(f"unit {name}", ok, detail)


def check_unit(args):
    if not need_tools("iverilog", "vvp"):
        return
    tests = load_tests("tb/unit/*/test.json")
    if not tests:
        record("unit tests", False, "none found")
    if args.only:
        tests = [(folder, spec) for folder, spec in tests if os.path.basename(folder) == args.only]
        if not tests:
            record(f"unit {args.only}", False, "no such test")
    # the unit testbenches are independent, so the long ones run side by side
    with ThreadPoolExecutor(max_workers=4) as pool:
        list(pool.map(lambda test: iverilog_test(args, test[0], test[1], os.path.basename(test[0])), tests))


def check_refmodel(args):
    code, out = run([sys.executable, "tests/refmodel/run_tests.py"],
                    os.path.join(args.build, "refmodel", "tests.log"), 600)
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    record("refmodel tests", code == 0 and bool(summary), summary[-1].strip() if summary else "no summary line")


def check_top(args):
    # the release cases with learning run about ten minutes each, six at a time; the cases
    # that name no image run again on the upgrade image
    if args.only:
        top_run(args, "top", "top cases", [])
        return
    def run_upgrade():
        try:
            top_run(args, "top-upgrade", "top-upgrade cases", ["--image", "upgrade", "--base-only"])
        except Exception as error:
            record("top-upgrade cases run", False, f"crashed: {error}")

    upgrade = threading.Thread(target=run_upgrade)
    # outside a release the two images' cases run side by side, which keeps CI within its time
    if not args.release:
        upgrade.start()
    top_run(args, "top", "top cases", [])
    if args.release:
        upgrade.start()
    upgrade.join()


def top_run(args, folder, label, options):
    code, out = run([sys.executable, "tb/top/run_cases.py", "--build", os.path.join(args.build, folder)] + options
                    + (["--release", "--timeout", "2400"] if args.release else [])
                    + (["--only", args.only] if args.only else [])
                    + (["--jobs", str(args.jobs)] if args.jobs else []),
                    os.path.join(args.build, folder, "cases.log"), 7200 if args.release else 3600)
    failing, passing = set(), set()
    reasons = {}
    for line in out.splitlines():
        if line.startswith("CASE ") and len(line.split()) >= 3:
            _, name, verdict = line.split()[:3]
            if verdict == "PASS":
                passing.add(name)
            else:
                failing.add(name)
                reasons[name] = line.split(None, 3)[3] if len(line.split()) > 3 else ""
    prefix = "top" if folder == "top" else folder
    unlisted, fixed = judge_listed(label, failing, ran=failing | passing)
    for name in sorted(passing):
        record(f"{prefix} {name}", name not in fixed, "listed miss now passes" if name in fixed else "")
    for name in unlisted:
        record(f"{prefix} {name}", False, reasons[name])
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    ran = bool(summary) and bool(passing or failing)
    record(f"{label} run", bool(ran and not unlisted and (code == 0 or failing)),
           summary[-1].strip() if summary else "no summary line")


def check_synth(args):
    if not need_tools("yosys"):
        return
    code, out = run([sys.executable, "flow/run_pnr.py", "--build", args.build, "--synth-only"],
                    os.path.join(args.build, "synth", "run.log"), 3600)
    record("synth loge_top", code == 0, last_line(out))

    # the structural reset check, first on its planted netlists, then on the design's
    code, out = run([sys.executable, "flow/reset_crossings.py", "selftest", "--build",
                     os.path.join(args.build, "resets")], os.path.join(args.build, "resets", "selftest.log"), 600)
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    record("reset crossing check on the cases of tests/cases/resets", code == 0 and bool(summary),
           summary[-1].strip() if summary else last_line(out))
    netlist = os.path.join(args.build, "synth", "loge.json")
    code, out = run([sys.executable, "flow/crossings.py", "resets", netlist],
                    os.path.join(args.build, "synth", "reset_crossings.log"), 600)
    counts = [line for line in out.splitlines() if " violations (" in line]
    failing = {"loge_top"} if code == 1 and counts else set()
    unlisted, fixed = judge_listed("synth reset-crossings", failing, ran={"loge_top"})
    detail = counts[-1].strip() if counts else last_line(out)
    detail += " (listed miss)" if failing and not unlisted else ""
    record("reset crossings of loge_top", code in (0, 1) and bool(counts) and not unlisted and not fixed, detail)


def check_pack(args):
    code, out = run([sys.executable, "flow/crossings.py", "selftest"],
                    os.path.join(args.build, "pack", "crossings_selftest.log"), 300)
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    record("hold and crossing checks on planted logs and reports", code == 0 and bool(summary),
           summary[-1].strip() if summary else "no summary line")
    if not need_tools("nextpnr-ecp5"):
        return
    code, out = run([sys.executable, "tools/pinplan.py", "--check"],
                    os.path.join(args.build, "pack", "pinplan.log"), 300)
    record("pin plan matches constraints/loge.lpf", code == 0, last_line(out))
    code, out = run([sys.executable, "flow/run_pnr.py", "--build", args.build, "--pack-only"]
                    + (["--synth-json", args.synth_json] if args.synth_json else []),
                    os.path.join(args.build, "pack", "run.log"), 3600)
    record("pack loge_top", code == 0, last_line(out))
    code, out = run([sys.executable, "tools/clock_plan.py", "pack", os.path.join(args.build, "pack", "pack.log")],
                    os.path.join(args.build, "pack", "clock_plan.log"), 300)
    record("clock plan of the packed PLL outputs", code == 0, last_line(out))


def check_flash(args):
    if not need_tools("yosys", "nextpnr-ecp5", "ecppack", "ecpunpack"):
        return
    folder = os.path.join(args.build, "flash", "selftest")
    code, out = run([sys.executable, "tools/flash_image.py", "selftest", "--build", folder],
                    os.path.join(folder, "selftest.log"), 1200)
    for line in out.splitlines():
        if line.startswith("PASS ") or line.startswith("FAIL "):
            name = line[5:].split(":")[0]
            record(f"flash image {name}", line.startswith("PASS "), line.split(": ", 1)[1] if ": " in line else "")
    summary = [line for line in out.splitlines() if " passed, " in line and " failed" in line]
    record("flash image selftest", code == 0 and bool(summary), summary[-1].strip() if summary else "no summary line")


def check_faults(args):
    # the upgrade's own planted faults, each of which its unit testbench must catch
    for unit in ("sched_upgrade", "sub_policer"):
        code, out = run([sys.executable, f"tb/unit/{unit}/plant_faults.py", "--build",
                         os.path.join(args.build, "faults", unit), "--jobs", "3"],
                        os.path.join(args.build, "faults", f"{unit}.log"), 1800)
        record(f"planted faults of the {unit} testbench caught", code == 0, last_line(out))
    # the MAC's planted faults, each named by the smoke check that must fail
    code, out = run([sys.executable, "tb/unit/mac_smoke/mutants.py"],
                    os.path.join(args.build, "faults", "mac_smoke.log"), 1800)
    record("planted faults of the mac_smoke testbench caught", code == 0, last_line(out))
    # the reset-phase testbench's planted faults take a few minutes, so they run in the release only
    if args.release:
        code, out = run([sys.executable, "tb/unit/mac_reset_phase/mutants.py", "--build",
                         os.path.join(args.build, "faults", "mac_reset_phase"), "--jobs", "4"],
                        os.path.join(args.build, "faults", "mac_reset_phase.log"), 1800)
        record("planted faults of the mac_reset_phase testbench caught", code == 0, last_line(out))


def check_mutants(args):
    with open(os.path.join(args.build, "check_results.json"), "w") as handle:
        json.dump({name: ok for name, ok in results}, handle, indent=1)
    code, out = run([sys.executable, "tools/mutate.py", "run", "--build", os.path.join(args.build, "mutants"),
                     "--synth-build", args.build, "--baseline", os.path.join(args.build, "check_results.json")],
                    os.path.join(args.build, "mutants", "run.log"), 3600)
    for line in out.splitlines():
        if line.startswith("MUTANT "):
            parts = line.split()
            record(f"mutant {parts[1]} caught", parts[2] == "CAUGHT")
    record("mutants run", code == 0)


CHECKS = {
    "firmware": check_firmware,
    "lint": check_lint,
    "unit": check_unit,
    "refmodel": check_refmodel,
    "top": check_top,
    "synth": check_synth,
    "pack": check_pack,
    "flash": check_flash,
    "mutants": check_mutants,
    "faults": check_faults,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--only", help="one unit test or top-level case")
    parser.add_argument("--synth-json", help="pack this netlist instead of synthesizing")
    parser.add_argument("--jobs", type=int, help="most top-level simulations at a time (default 6)")
    parser.add_argument("checks", nargs="+", choices=sorted(CHECKS))
    args = parser.parse_args()
    args.build = os.path.abspath(os.path.join(ROOT, args.build))
    os.makedirs(args.build, exist_ok=True)
    # synthesis, the pack check and the flash image check run beside the simulations
    def run_group(names):
        for name in names:
            say(f"== {name}")
            CHECKS[name](args)

    # synthesis and the simulations read the firmware image, so it is built first
    if "firmware" in args.checks:
        run_group(["firmware"])
    netlist_checks = [name for name in args.checks if name in ("synth", "pack", "flash")]
    other_checks = [name for name in args.checks if name not in ("synth", "pack", "flash", "firmware")]
    background = threading.Thread(target=run_group, args=(netlist_checks,))
    background.start()
    run_group([name for name in other_checks if name != "mutants"])
    background.join()
    if "mutants" in other_checks:
        run_group(["mutants"])
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    for name, reason in misses:
        print(f"listed miss: {name}: {reason}")
    for name, ok in results:
        if not ok:
            print(f"failed: {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
