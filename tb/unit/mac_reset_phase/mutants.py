#!/usr/bin/env python3
# Plants one fault at a time in a copy of the port MAC or of the testbench and checks
# that tb_mac_reset_phase reports each named check as failed. Run from the repository
# root: python3 tb/unit/mac_reset_phase/mutants.py --build DIR [--jobs N]
import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TB = "tb/unit/mac_reset_phase/tb_mac_reset_phase.v"
PORT = "rtl/mac/loge_port_mac.v"

MUTANTS = [
    ("read data cleared by the event_clk reset", "rtl/mac/loge_mac_tx_fifo.v",
     "    always @(posedge rd_clk)\n        if (move)\n            rd_data <= ram_data;",
     "    always @(posedge rd_clk or negedge wr_rst_n)\n        if (!wr_rst_n)\n            rd_data <= 36'd0;\n"
     "        else if (move)\n            rd_data <= ram_data;",
     ["edge_tx_rd_data"]),
    ("mac runs through the reset", PORT,
     "        .rst_n            (txr_rst_n),", "        .rst_n            (1'b1),",
     ["stopped_in_reset"]),
    ("fifo read side kept through the reset", PORT,
     "        .rd_rst_n       (txr_rst_n),", "        .rd_rst_n       (1'b1),",
     ["fifo_read_cleared"]),
    ("fifo write side runs through a tx_clk reset", PORT,
     "        .wr_run         (tx_run),", "        .wr_run         (1'b1),",
     ["txf_ready_in_reset"]),
    ("requested bad fcs counted as good", PORT,
     "wire_bad <= tail_late[3];", "wire_bad <= 1'b0;",
     ["count_split", "no_reset_counts"]),
    ("abort counted with bytes", PORT,
     "tx_stat_bytes <= report ? report_record[10:0] : 11'd0;", "tx_stat_bytes <= report_record[10:0];",
     ["stat_records"]),
    ("first word after a reset dropped", PORT,
     "wire txf_keep = txf_valid && (!hunting || txf_sof);", "wire txf_keep = txf_valid && !hunting;",
     ["recovery"]),
    ("cut frame closed with a good fcs", "rtl/mac/loge_mac_tx.v",
     "bad       <= 1'b1;", "bad       <= 1'b0;",
     ["wire_frames"]),
    ("mac enable left open", PORT,
     "        .tx_en            (tx_en),", "        .tx_en            (),",
     ["trigger", "coverage"]),
    ("fifo level never zero", PORT,
     "assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b00};",
     "assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b01};",
     ["traffic_drains"]),
    ("start level above the underrun frame", PORT,
     "TX_START_BYTES     = 32", "TX_START_BYTES     = 512",
     ["no_reset_counts"]),
    ("underrun handshake cleared by a reset", PORT,
     "    always @(posedge tx_clk)\n        if (!txe_rst_n) begin\n            abort_req     <= 1'b0;",
     "    always @(posedge tx_clk or negedge tx_arst_n)\n        if (!tx_arst_n) begin\n            abort_req     <= 1'b0;",
     ["count_total"]),
    ("testbench crc polynomial", TB,
     "crc_step = (crc_step >> 1) ^ 32'hEDB88320;", "crc_step = (crc_step >> 1) ^ 32'hEDB88321;",
     ["testbench_crc"]),
]

SOURCES = ["rtl/mac", "rtl/common", "rtl/include", "tb/unit/mac_reset_phase"]


def file_list(root):
    files = []
    for listing in ("rtl/mac/files.f", "rtl/common/files.f"):
        with open(os.path.join(root, listing)) as handle:
            files += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return files + [TB]


def run_mutant(build, index, mutant):
    name, path, old, new, checks = mutant
    root = os.path.join(build, f"mutant{index:02d}")
    shutil.rmtree(root, ignore_errors=True)
    for folder in SOURCES:
        shutil.copytree(folder, os.path.join(root, folder))
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return name, False, f"the planted line occurs {text.count(old)} times in {path}"
    with open(os.path.join(root, path), "w") as handle:
        handle.write(text.replace(old, new))
    binary = os.path.join(root, "sim.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-Irtl/include", "-o", binary, "-s", "tb_mac_reset_phase"]
                                 + file_list(root), cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if compile_run.returncode != 0:
        return name, False, "compile failed"
    try:
        sim = subprocess.run(["vvp", "-n", binary], cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             timeout=900)
    except subprocess.TimeoutExpired:
        return name, False, "time-out"
    out = sim.stdout.decode(errors="replace")
    with open(os.path.join(root, "sim.log"), "w") as handle:
        handle.write(out)
    failing = {line.split()[1].rstrip(":") for line in out.splitlines()
               if line.startswith("FAIL ") and len(line.split()) > 1}
    missed = [check for check in checks if check not in failing]
    caught = not missed and sim.returncode != 0
    return name, caught, f"missed {', '.join(missed)}" if missed else f"caught by {', '.join(checks)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=int, help="number of one mutant")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    chosen = [(index, mutant) for index, mutant in enumerate(MUTANTS) if args.only in (None, index)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_mutant(build, *item), chosen))
    for name, caught, detail in results:
        print(f"{'PASS' if caught else 'FAIL'} {name}: {detail}")
    passed = sum(1 for _, caught, _ in results if caught)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
