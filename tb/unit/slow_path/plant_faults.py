#!/usr/bin/env python3
"""Plants single faults in copies of the slow-path RTL and runs tb_slow_path on each.

A fault is caught when one of its expected tests fails that passes on the unchanged
RTL. The script exits with 1 if a fault is missed or a pattern is not found once."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCES = ["loge_slow_path.v", "loge_sp_shell.v", "loge_sp_tile.v"]
COMMON = ["rtl/common/loge_async_fifo.v", "rtl/common/loge_pulse_sync.v",
          "rtl/common/loge_reset_sync.v", "rtl/common/loge_reset_copy.v",
          "rtl/common/loge_sync.v"]
BENCH = ["tb/unit/slow_path/loge_rv_core.v", "tb/unit/slow_path/tb_slow_path.v"]

# name, file, pattern, replacement, tests expected to catch it
FAULTS = [
    ("claim_hold_short", "loge_sp_shell.v", "parameter CLAIM_HOLD = 512",
     "parameter CLAIM_HOLD = 480", ["release_timing"]),
    ("verdict_event", "loge_sp_shell.v", "sp_rsp_event   <= record_event[rsp_index];",
     "sp_rsp_event   <= record_event[rsp_index] ^ 9'd1;", ["verdict"]),
    ("learn_core_tag", "loge_sp_shell.v", "learn_req_core  <= learn_index;",
     "learn_req_core  <= learn_index ^ 2'd1;", ["learn_request_tags", "learn_write"]),
    ("link_next_bits", "loge_sp_shell.v", "sp_link_next  <= quick_word[26:16];",
     "sp_link_next  <= quick_word[25:15];", ["link"]),
    ("kick_dropped", "loge_sp_shell.v", "firmware_kick <= kick_start;",
     "firmware_kick <= 1'b0;", ["kick"]),
    ("kicks_merged", "loge_sp_shell.v", "wire       kick_start = !firmware_kick && kick_pick[2];",
     "wire       kick_start = kick_pick[2];", ["kick"]),
    ("mailbox_words_swapped", "loge_sp_shell.v",
     r"5'd1:    fill_data = fill_base\[31:0\];(\s*)5'd2:    fill_data = \{15'd0, fill_base\[48:32\]\};",
     r"5'd1:    fill_data = {15'd0, fill_base[48:32]};\g<1>5'd2:    fill_data = fill_base[31:0];",
     ["mailbox_base_parse"]),
    ("hash_response_dropped", "loge_sp_shell.v", "step == (op == OP_HASH ? 3'd4 : 3'd3)",
     "step == (op == OP_HASH ? 3'd3 : 3'd3)", ["hash"]),
    ("core_id_wrong", "loge_sp_tile.v", "6'd1:    io_rdata <= CORE;",
     "6'd1:    io_rdata <= CORE ^ 1;", ["mailbox_event_reason", "detour_offer"]),
    ("core_reset_value", "loge_sp_shell.v", "core_hold <= 4'd0;",
     "core_hold <= 4'd4;", ["register_reset_values"]),
    ("claims_kept_in_reset", "loge_sp_shell.v", "if (!core_live[place / 8]) begin",
     "if (1'b0) begin", ["core_reset_claims", "claim_reset"]),
    ("orig_slot_origin", "loge_sp_shell.v", "{1'b1, now + 1'b1, {`HDR_SLOT_W{1'b0}},",
     "{1'b0, now + 1'b1, 4'd1,", ["originate_base"]),
    ("orig_arrival_drift", "loge_sp_shell.v", "sp_orig_base[`BASE_ARRIVAL] <= now + 1'b1;",
     "sp_orig_base[`BASE_ARRIVAL] <= now + 1'b1 + sp_orig_base[2];", ["originate_arrival"]),
    ("buf_halves_swapped", "loge_sp_shell.v", "sp_buf_wdata <= buf_datas[buf_index];",
     "sp_buf_wdata <= {buf_datas[buf_index][63:0], buf_datas[buf_index][127:64]};",
     ["buf_write", "buf_read"]),
    ("kick_on_unlisted", "loge_sp_shell.v", "assign kick_next[c]    = free && op == OP_KICK;",
     "assign kick_next[c]    = free && op >= OP_KICK;", ["unknown_offsets"]),
    ("unlisted_reads_one", "loge_sp_shell.v", "rb_rdata <= rb_write ? 32'd0 : status_word;",
     "rb_rdata <= rb_write ? 32'd0 : status_word | {31'd0, rb_offset == 12'h00C};",
     ["register_unlisted"]),
    ("firmware_never_acked", "loge_sp_shell.v", "rb_ack  <= rb_doing;",
     "rb_ack  <= rb_doing && !rb_addr[17];", ["register_bus"]),
    ("words_cleared_in_core_reset", "loge_sp_shell.v",
     "if (clearing)\n            fw_words[clear_index[3:0]] <= 32'd0;",
     "if (clearing || core_live != 4'hF)\n            fw_words[clearing ? clear_index[3:0] : 4'd7] <= 32'd0;",
     ["publish_kept"]),
    ("candidate_words_early", "loge_sp_shell.v", "fill_ready_word = fill_word < 5'd13 ||",
     "fill_ready_word = fill_word < 5'd15 ||", ["prefetch_reads", "mailbox_partial"]),
    ("buffer_error_dropped", "loge_sp_shell.v", "{op == OP_BUF_READ && window_error, 4'd0, push_word}",
     "{1'b0, 4'd0, push_word}", ["buf_read_error"]),
    ("buffer_error_on_hash", "loge_sp_shell.v", "{op == OP_BUF_READ && window_error, 4'd0, push_word}",
     "{window_error, 4'd0, push_word}", ["buf_read_error", "hash"]),
    ("reset_cells_kept", "loge_sp_shell.v", "end else if (!sp_free_valid && orphan_found && alloc_age[2]) begin",
     "end else if (1'b0) begin", ["cell_return"]),
    ("originated_cells_freed", "loge_sp_shell.v", "if (orig_shown)\n                        cell_valid[m] <= 1'b0;",
     "if (orig_shown)\n                        cell_orphan[m] <= 1'b1;", ["cell_return", "orig_chain"]),
    ("stray_cells_handed", "loge_sp_shell.v", "walk_fit    = orig_cells == cell_count[orig_owner];",
     "walk_fit    = 1'b1;", ["orig_refused"]),
    ("chain_not_followed", "loge_sp_shell.v", "walk_next   = walk_on && walk_fit && cell_linked[scan_index] && !walk_last;",
     "walk_next   = walk_on && walk_fit && 1'b0 && !walk_last;", ["orig_chain", "originate_base"]),
    ("chain_core_unchecked", "loge_sp_shell.v", "(!scan_walk || cell_core[scan_index] == orig_owner);",
     "1'b1;", ["orig_refused"]),
    ("link_during_walk", "loge_sp_shell.v", "wire        link_blocked = scan_busy || link_active || orig_want != 4'd0;",
     "wire        link_blocked = link_active;", ["orig_chain"]),
    ("refusal_not_counted", "loge_sp_shell.v", "refuse_count <= refuse_count + 1'b1;",
     "refuse_count <= refuse_count;", ["orig_errors"]),
    ("alloc_answer_wrong", "loge_sp_shell.v",
     "out_word    <= {{(32 - `CELL_W){1'b0}}, sp_alloc_cell};",
     "out_word    <= {{(32 - `CELL_W){1'b0}}, sp_alloc_cell ^ 11'd1};", ["alloc", "alloc_wait"]),
]


def run(rtl, build, tag, plusargs):
    binary = os.path.join(build, f"{tag}.vvp")
    compile_cmd = (["iverilog", "-g2012", f"-I{rtl}/include", "-Irtl/include", "-o", binary,
                    "-s", "tb_slow_path"] + [os.path.join(rtl, name) for name in SOURCES] + COMMON + BENCH)
    proc = subprocess.run(compile_cmd, cwd=ROOT, capture_output=True, text=True)
    if proc.returncode != 0:
        return None, proc.stdout + proc.stderr
    proc = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=ROOT, capture_output=True,
                          text=True, timeout=600)
    failing = {line.split()[1] for line in proc.stdout.splitlines() if line.startswith("FAIL ")}
    if not any(" passed, " in line for line in proc.stdout.splitlines()):
        return None, proc.stdout[-2000:]
    return failing, proc.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/slowpath", help="folder with the slow-path sources")
    parser.add_argument("--build", default="build/slow_path_faults")
    parser.add_argument("--only", help="one fault")
    args = parser.parse_args()
    plusargs = ["+event_ps=16000", "+core_ps=20000", "+seed=1"]
    build = os.path.abspath(os.path.join(ROOT, args.build))
    os.makedirs(build, exist_ok=True)

    baseline, log = run(args.rtl, build, "baseline", plusargs)
    if baseline is None:
        print(f"baseline did not run:\n{log}")
        return 1
    print(f"baseline failing: {sorted(baseline) or 'none'}")

    def plant(fault):
        name, source, pattern, replacement, tests = fault
        folder = os.path.join(build, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, args.rtl), folder)
        path = os.path.join(folder, source)
        with open(path) as handle:
            text = handle.read()
        if name == "mailbox_words_swapped":
            changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        else:
            count = text.count(pattern)
            changed = text.replace(pattern, replacement)
        if count != 1:
            return f"FAULT {name} NOT PLANTED: pattern found {count} times", False
        with open(path, "w") as handle:
            handle.write(changed)
        failing, log = run(folder, build, name, plusargs)
        if failing is None:
            return f"FAULT {name} CAUGHT: the run did not complete", True
        new = sorted(failing - baseline)
        caught = [test for test in tests if test in new]
        return f"FAULT {name} {'CAUGHT' if caught else 'MISSED'}: newly failing {new}", bool(caught)

    chosen = [fault for fault in FAULTS if not args.only or fault[0] == args.only]
    with ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(plant, chosen))
    missed = 0
    for line, caught in outcomes:
        print(line)
        missed += 0 if caught else 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
