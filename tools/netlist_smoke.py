#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import latency  # noqa: E402

UNITS = ["rtl/common", "rtl/mac", "rtl/frame", "rtl/engines", "rtl/sched", "rtl/slowpath", "rtl/top"]
SLOW_PATH = "rtl/slowpath/loge_slow_path.v"
MODELS = ["tb/top/models/board_delay.v", "tb/top/models/rgmii_phy.v", "tb/top/models/sram_zbt.v",
          "tb/top/qspi_host.v"]
STANDIN = "tb/top/slow_path_standin.v"
PRIMITIVES = "tb/netlist/ecp5_models.v"
TESTBENCH = "tb/top/tb_top.v"
RESET_NETS = ["event_rst_n", "sram_rst_n", "tx_rst_n"]


class SmokeError(Exception):
    pass


def need_tools(simulator):
    tools = ["yosys", "yosys-config"] + (["iverilog", "vvp"] if simulator == "icarus" else ["verilator"])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise SmokeError("not on PATH: %s" % ", ".join(missing))


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            return None


def tail(path, count=3):
    with open(path, errors="replace") as handle:
        return " | ".join(line.strip() for line in handle.read().splitlines()[-count:])


def rtl_files():
    files = []
    for unit in UNITS:
        listing = os.path.join(ROOT, unit, "files.f")
        if not os.path.exists(listing):
            raise SmokeError("%s/files.f missing" % unit)
        with open(listing) as handle:
            files += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for path in files:
        if not os.path.exists(os.path.join(ROOT, path)):
            raise SmokeError("%s missing" % path)
    return files


def synthesize(build):
    folder = os.path.join(build, "synth")
    os.makedirs(folder, exist_ok=True)
    files = rtl_files()
    digest = hashlib.sha256()
    for path in files + ["rtl/include/loge_defs.vh", "flow/synth.ys"]:
        digest.update(path.encode())
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()
    stamp = os.path.join(folder, "inputs.sha256")
    netlist = os.path.join(folder, "loge.json")
    if os.path.exists(stamp) and os.path.exists(netlist) and open(stamp).read().strip() == key:
        print("synthesis: inputs unchanged, %s" % netlist, flush=True)
        return netlist

    # the slow path stays a black box, so the testbench's stand-in takes its place as in the RTL runs
    with open(os.path.join(folder, "sources.ys"), "w") as handle:
        handle.write("verilog_defaults -add -DSYNTHESIS -I%s/rtl/include\n" % ROOT)
        for path in files:
            handle.write("read_verilog %s%s\n" % ("-lib " if path == SLOW_PATH else "", os.path.join(ROOT, path)))
    start = time.time()
    print("synthesis: yosys -s flow/synth.ys in %s" % folder, flush=True)
    code = run(["yosys", "-q", "-l", "synth.log", "-s", os.path.join(ROOT, "flow", "synth.ys")],
               os.path.join(folder, "yosys.out"), cwd=folder)
    if code != 0 or not os.path.exists(netlist):
        raise SmokeError("synthesis failed: %s" % tail(os.path.join(folder, "yosys.out")))
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print("synthesis: %.0f s" % (time.time() - start), flush=True)
    return netlist


def flip_lut(design, pattern):
    # the LUT feeding the first flop, by name, whose output net name contains the pattern
    module = design["modules"]["loge_top"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "LUT4":
            drivers[cell["connections"]["Z"][0]] = name
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] != "TRELLIS_FF" or pattern not in names.get(cell["connections"]["Q"][0], ""):
            continue
        lut = drivers.get(cell["connections"]["DI"][0])
        if lut is None:
            continue
        init = module["cells"][lut]["parameters"]["INIT"]
        flipped = "".join("1" if bit == "0" else "0" for bit in init)
        module["cells"][lut]["parameters"]["INIT"] = flipped
        return "LUT %s before flop %s: INIT %04x inverted to %04x" % (lut, name, int(init, 2), int(flipped, 2))
    raise SmokeError("no LUT4 drives a flop whose output name contains %s" % pattern)


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\" + name + " "


def write_netlist(build, netlist, flip, simulator):
    folder = os.path.join(build, "sim")
    os.makedirs(folder, exist_ok=True)
    with open(netlist) as handle:
        design = json.load(handle)
    if "loge_top" not in design.get("modules", {}):
        raise SmokeError("%s has no module loge_top" % netlist)
    module = design["modules"]["loge_top"]
    note = flip_lut(design, flip) if flip else ""
    source = os.path.join(folder, "netlist_in.json")
    with open(source, "w") as handle:
        json.dump(design, handle)

    # verilator refuses the comparison with z in the yosys pad model, so it gets a two-state pad
    verilog = os.path.join(folder, "netlist.v")
    pads = "chtype -map TRELLIS_IO TRELLIS_IO_TWO_STATE; " if simulator == "verilator" else ""
    code = run(["yosys", "-q", "-p", "read_json %s; %srename loge_top loge_netlist; write_verilog -noattr %s" % (
        source, pads, verilog)], os.path.join(folder, "write_verilog.log"))
    if code != 0 or not os.path.exists(verilog):
        raise SmokeError("write_verilog failed: %s" % tail(os.path.join(folder, "write_verilog.log")))

    cell_types = {}
    for cell in module["cells"].values():
        cell_types[cell["type"]] = cell_types.get(cell["type"], 0) + 1
    return design, module, verilog, cell_types, note


def wrapper(module, folder):
    # loge_top around the netlist, with plain names for the nets that the testbench reads
    lines = ["module loge_top ("]
    ports = list(module["ports"].items())
    lines.append(",\n".join("    %s" % name for name, _ in ports))
    lines.append(");")
    for name, port in ports:
        width = len(port["bits"])
        kind = {"input": "input", "output": "output", "inout": "inout"}[port["direction"]]
        lines.append("    %s wire %s%s;" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("")
    lines.append("    loge_netlist netlist (%s);" % ", ".join(".%s(%s)" % (name, name) for name, _ in ports))
    lines.append("")

    for net in RESET_NETS:
        if net not in module["netnames"]:
            raise SmokeError("the netlist has no net %s, which the testbench reads" % net)
        lines.append("    wire %s = netlist.%s;" % (net, net))

    # the pad cells of sram_dq give the gateway's drive and data
    dq_bits = module["ports"]["sram_dq"]["bits"]
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B", [None])[0] in dq_bits:
            pads[dq_bits.index(cell["connections"]["B"][0])] = name
    if sorted(pads) != list(range(len(dq_bits))):
        raise SmokeError("sram_dq has pad cells on %d of %d bits" % (len(pads), len(dq_bits)))
    lines.append("    wire sram_dq_drive = !netlist.%s.T;" % escaped(pads[0]))
    lines.append("    wire [%d:0] sram_dq_out = {%s};" % (len(dq_bits) - 1, ", ".join(
        "netlist.%s.I" % escaped(pads[index]) for index in reversed(range(len(dq_bits))))))

    # a reset case forces nets inside the design, which the netlist does not keep
    lines.append("    wire unused_event_arst, unused_core_arst, unused_sram_arst, unused_tx_arst;")
    lines.append("    wire unused_watchdog_beat;")
    lines.append("    wire [1:0] unused_watchdog_state;")
    lines.append("")
    has_slow_path = any(cell["type"] == "loge_slow_path" for cell in module["cells"].values())
    lines.append("endmodule")
    path = os.path.join(folder, "loge_top_wrapper.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, has_slow_path


DEFINES = ["-DSIMULATION",
           "-DTB_EVENT_RST_N=dut.event_rst_n", "-DTB_SRAM_RST_N=dut.sram_rst_n", "-DTB_TX_RST_N=dut.tx_rst_n",
           "-DTB_SRAM_DQ_DRIVE=dut.sram_dq_drive", "-DTB_SRAM_DQ_OUT=dut.sram_dq_out",
           "-DTB_EVENT_ARST=dut.unused_event_arst", "-DTB_CORE_ARST=dut.unused_core_arst",
           "-DTB_SRAM_ARST=dut.unused_sram_arst", "-DTB_TX_ARST=dut.unused_tx_arst",
           "-DTB_WATCHDOG_BEAT=dut.unused_watchdog_beat", "-DTB_WATCHDOG_STATE=dut.unused_watchdog_state",
           "-DTB_NO_BUFFER_MONITOR"]


def cell_models():
    # cells_sim.v would bring a second copy of the flop and pad wrappers and an empty DP16KD
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = [os.path.join(datdir, "ecp5", "common_sim.vh"), os.path.join(datdir, "ecp5", "ccu2c_sim.vh"),
             os.path.join(datdir, "simcells.v")]
    for path in cells:
        if not os.path.exists(path):
            raise SmokeError("%s missing" % path)
    return cells


def compile_icarus(folder, sources):
    cells = cell_models()
    digest = hashlib.sha256(" ".join(DEFINES).encode())
    for path in cells + sources:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "sim.sha256")
    binary = os.path.join(folder, "sim.vvp")
    if os.path.exists(stamp) and os.path.exists(binary) and open(stamp).read().strip() == digest.hexdigest():
        print("compile: sources unchanged, %s" % binary, flush=True)
        return ["vvp", "-n", binary]
    if os.path.exists(stamp):
        os.remove(stamp)

    start = time.time()
    command_file = os.path.join(folder, "iverilog.cmd")
    with open(command_file, "w") as handle:
        handle.write("+timescale+1ps/1ps\n")
    code = run(["iverilog", "-g2012", "-DNO_INCLUDES", "-Irtl/include", "-c", command_file, "-s", "tb_top",
                "-o", binary] + DEFINES + cells + sources, os.path.join(folder, "compile.log"))
    if code != 0 or not os.path.exists(binary):
        raise SmokeError("iverilog failed: %s" % tail(os.path.join(folder, "compile.log")))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print("compile: %.0f s" % (time.time() - start), flush=True)
    return ["vvp", "-n", binary]


def compile_verilator(folder, sources):
    cells = cell_models()
    start = time.time()
    code = run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-SPECIFYIGN", "-DNO_INCLUDES", "-Irtl/include", "--top-module", "tb_top",
                "-j", "2", "-Mdir", os.path.join(folder, "obj"), "-o", "../Vtb_top"] + DEFINES + cells + sources,
               os.path.join(folder, "compile.log"))
    binary = os.path.join(folder, "Vtb_top")
    if code != 0 or not os.path.exists(binary):
        raise SmokeError("verilator failed: %s" % tail(os.path.join(folder, "compile.log")))
    print("compile: %.0f s" % (time.time() - start), flush=True)
    return [binary]


def end_time(folder):
    path = os.path.join(folder, "observed.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.startswith("end "):
                    return float(line.split()[1])
    return None


def simulate(build, case, simulator, timeout, sources):
    folder = os.path.join(build, "sim")
    case_folder = os.path.join(build, "case", case)
    shutil.rmtree(case_folder, ignore_errors=True)
    os.makedirs(case_folder)
    if run([sys.executable, "tools/casegen.py", case, case_folder], os.path.join(case_folder, "casegen.log")) != 0:
        raise SmokeError("casegen failed: %s" % tail(os.path.join(case_folder, "casegen.log"), 1))
    with open(os.path.join(case_folder, "events.txt")) as handle:
        resets = [line.strip() for line in handle if line.startswith("reset ")]
    if resets:
        raise SmokeError("case %s resets a domain (%s), and the reset nets it forces are not kept in the netlist"
                         % (case, resets[0]))

    simulation = compile_icarus(folder, sources) if simulator == "icarus" else compile_verilator(folder, sources)

    start = time.time()
    code = run(simulation + ["+case=%s" % case_folder], os.path.join(case_folder, "sim.log"), timeout=timeout)
    wall = time.time() - start
    finished = end_time(case_folder)
    print("simulation: %.0f s wall, %s" % (
        wall, "%.1f us simulated" % (finished / 1000) if finished is not None else "no end record"), flush=True)
    if code is None:
        raise SmokeError("simulation time-out after %d s" % timeout)
    if code != 0 or finished is None:
        raise SmokeError("simulation exited with %s: %s" % (code, tail(os.path.join(case_folder, "sim.log"))))
    return case_folder, wall, finished


def compare(case_folder):
    log = os.path.join(case_folder, "compare.log")
    code = run([sys.executable, "tools/compare.py", case_folder], log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    failed = [line[5:] for line in lines if line.startswith("FAIL ")]
    summary = [line for line in lines if " passed, " in line and line.endswith(" failed")]
    problems = []
    if code != 0 or not summary:
        problems.append("compare: %s" % ("; ".join(failed[:4]) if failed else "exit %s, no summary" % code))
    try:
        rows, unmatched, late, limit = latency.measure(case_folder)
        latency.write_report(case_folder, rows, unmatched, late, limit)
        if late:
            problems.append("latency: %d fast-path frames over %.0f us" % (len(late), limit / 1000))
        if not rows:
            problems.append("no frames observed")
    except (OSError, ValueError, KeyError, latency.LatencyError) as error:
        problems.append("latency monitor: %s" % error)
    return summary[-1] if summary else "", problems


def main():
    parser = argparse.ArgumentParser(description="top-level smoke case on the synthesized netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netlist"))
    parser.add_argument("--case", default="smoke")
    parser.add_argument("--json", help="simulate this yosys netlist instead of synthesizing one")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="wall-clock limit of the simulation, in s")
    parser.add_argument("--flip-lut", metavar="NAME", help="plant a fault: invert the INIT of the LUT before the "
                        "first flop whose output net name contains NAME")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    start = time.time()

    try:
        need_tools(args.simulator)
        for path in MODELS + [STANDIN, PRIMITIVES, TESTBENCH]:
            if not os.path.exists(os.path.join(ROOT, path)):
                raise SmokeError("%s missing" % path)
        if args.json and not os.path.exists(args.json):
            raise SmokeError("no netlist %s" % args.json)
        netlist = os.path.abspath(args.json) if args.json else synthesize(build)
        design, module, verilog, cell_types, note = write_netlist(build, netlist, args.flip_lut, args.simulator)
        if note:
            print("planted: " + note, flush=True)
        print("netlist: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(
            cell_types.items(), key=lambda item: -item[1])), flush=True)
        folder = os.path.join(build, "sim")
        top, has_slow_path = wrapper(module, folder)
        sources = [verilog, top, os.path.join(ROOT, PRIMITIVES)] + MODELS + ([STANDIN] if has_slow_path else [])
        sources.append(TESTBENCH)
        if not has_slow_path:
            print("note: the netlist holds the placeholder slow path, so no detour reaches the stand-in", flush=True)
        case_folder, wall, finished = simulate(build, args.case, args.simulator, args.timeout, sources)
        summary, problems = compare(case_folder)
    except (SmokeError, OSError, ValueError, KeyError) as error:
        print("netlist smoke: FAIL: %s" % error)
        return 1

    verdict = "FAIL" if problems else "PASS"
    print("netlist smoke %s %s: %s (sim %.1f us, simulation %.0f s, total %.0f s)" % (
        args.case, verdict, "; ".join(problems) if problems else summary, finished / 1000, wall,
        time.time() - start))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
