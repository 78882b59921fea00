#!/usr/bin/env python3
# Plants one fault at a time in a copy of rtl/engines (or of the testbench) under
# build/tbengines/faults and checks that the engines testbench reports the named check as
# failed, where the unchanged design passes it. Run from the repository root.
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
TB_FILES = ["tb/unit/engines/engines_sram.v", "tb/unit/engines/tb_engines.v"]

# name, file, text, replacement, check expected to fail
FAULTS = [
    ("parse hash drops a slice", "rtl/include/loge_hash.vh",
     "for (i = 0; i < 12; i = i + 1)", "for (i = 0; i < 11; i = i + 1)", "parse udp"),
    ("parse misses the 0x88A8 tag", "rtl/engines/loge_parser.v",
     "(ethertype == 16'h88A8)", "(ethertype == 16'h88A9)", "parse vlan_88a8"),
    ("parse ignores the fragment offset", "rtl/engines/loge_parser.v",
     "!more_frags && (frag_offset == 13'd0)", "!more_frags", "parse fragment_offset"),
    ("parse total length one short", "rtl/engines/loge_parser.v",
     "> {6'd0, length})", ">= {6'd0, length})", "parse total_to_frame_end"),
    ("parse management range 00 to 07", "rtl/engines/loge_parser.v",
     "destination[47:4] == 44'h0180C200000", "destination[47:3] == {44'h0180C200000, 1'b0}",
     "parse mgmt_dst_0f_ipv4"),
    ("parse dscp shifted", "rtl/engines/loge_parser.v",
     "ipv4 ? tos[7:2] : 6'd0", "ipv4 ? tos[6:1] : 6'd0", "parse tcp_ecn_ttl1"),
    ("parse ports across the window end", "rtl/engines/loge_parser.v",
     "(l4_offset <= 7'd60)", "(l4_offset <= 7'd62)", "parse ports_across_window_end"),
    ("parse no ports at the window end", "rtl/engines/loge_parser.v",
     "(l4_offset <= 7'd60)", "(l4_offset <= 7'd56)", "parse ports_at_window_end"),
    ("parse wrong event number", "rtl/engines/loge_parser.v",
     "assign done_event  = event_id;", "assign done_event  = event_id ^ 9'd1;",
     "parse every vector completed once"),
    ("lookup ignores the function number", "rtl/engines/loge_flow_lookup.v",
     "(sram_rsp_data[`FT_FUNC] == rsp_f) &&", "", "lookup function_differs"),
    ("lookup skips word 2", "rtl/engines/loge_flow_lookup.v",
     "(sram_rsp_data[35:16] == rsp_b[19:0])", "1'b1", "lookup same_sig_word2_differs"),
    ("lookup ignores the valid bit", "rtl/engines/loge_flow_lookup.v",
     "sram_rsp_data[`FT_VALID] &&", "", "lookup valid_bit_clear"),
    ("lookup rotation modulo 16", "rtl/include/loge_hash.vh",
     "((j + 1) * (2 * f + 1)) % 17", "((j + 1) * (2 * f + 1)) % 16", "lookup candidate_1"),
    ("lookup reports candidate 0", "rtl/engines/loge_flow_lookup.v",
     "done_index[slot_f[done_slot]*17 +: 17]", "done_index[0 +: 17]", "lookup candidate_2"),
    ("lookup reads three candidates", "rtl/engines/loge_flow_lookup.v",
     "if (issue_f == 2'd3)", "if (issue_f == 2'd2)", "lookup absent_0"),
    ("lookup reads candidate 2 twice", "rtl/engines/loge_flow_lookup.v",
     "issue_second ? second_f : issue_f;", "issue_second ? second_f : (issue_f == 2'd3 ? 2'd2 : issue_f);",
     "lookup absent_0"),
    ("lookup reads words 1 and 2 of every signature match", "rtl/engines/loge_flow_lookup.v",
     "sig_match && !slot_matched[rsp_slot];", "sig_match;", "lookup same_sig_then_hit"),
    ("police yellow at equal level", "rtl/engines/loge_policer.v",
     "else if ({1'b0, committed_level} < charge)", "else if ({1'b0, committed_level} <= charge)",
     "police line rate, red drop: colours"),
    ("police charge without the FCS", "rtl/engines/loge_policer.v",
     "{1'b0, back_length} + 12'd4", "{1'b0, back_length} + 12'd0",
     "police idle age 1 across the tick wrap, then lengths 60 to 1514: meter word written back"),
    ("police keeps an age in the write-back", "rtl/engines/loge_policer.v",
     "{3'b000, back_tick, committed_level, peak_level}", "{3'b001, back_tick, committed_level, peak_level}",
     "police line rate, red drop: write-back age 0"),
    ("police refills from age 1", "rtl/engines/loge_policer.v",
     "idle_age >= 3'd2", "idle_age >= 3'd1", "police idle age 1 across the tick wrap"),
    ("police never drops red", "rtl/engines/loge_policer.v",
     "(color == `COLOR_RED && back_red_drop) ? `ST_DROP", "(1'b0) ? `ST_DROP",
     "police line rate, red drop: status"),
    ("police statistic without the colour", "rtl/engines/loge_policer.v",
     "{3'd0, back_profile} + {7'd0, color}", "{3'd0, back_profile}",
     "police line rate and idle age 1: statistics"),
    ("police counts profile 0", "rtl/engines/loge_policer.v",
     "stat_valid <= back_metered && !meter_error;", "stat_valid <= !meter_error;", "police profile 0"),
    ("police profile 0 without its write", "rtl/engines/loge_policer.v",
     "back_state <= back_metered ? B_LOAD : B_WRITE;", "back_state <= back_metered ? B_LOAD : B_DONE;",
     "police profile 0"),
    ("police writes word 2", "rtl/engines/loge_policer.v",
     "back_write_want ? {back_entry, 2'd3}", "back_write_want ? {back_entry, 2'd2}",
     "police writes only the meter words it polices"),
    ("police writes back after an SRAM error", "rtl/engines/loge_policer.v",
     "back_state <= meter[36] ? B_DONE : B_MUL;", "back_state <= B_MUL;",
     "sram reset: policing after the reset"),
    ("rewrite checksum without the last carry", "rtl/engines/loge_rewrite.v",
     "~(sum_fold[15:0] + {15'd0, sum_fold[16]})", "~sum_fold[15:0]", "rewrite checksum_second_carry_a7"),
    ("rewrite ttl 0 not expired", "rtl/engines/loge_rewrite.v",
     "(pr[`PR_TTL] <= 8'd1)", "(pr[`PR_TTL] == 8'd1)", "rewrite ttl0_a6"),
    ("rewrite pops an untagged frame", "rtl/engines/loge_rewrite.v",
     "((vlan_op == `VLAN_POP || vlan_op == `VLAN_REPLACE) && !has_tag)", "(1'b0)", "rewrite untagged_udp_a3"),
    ("rewrite sends back to the ingress port", "rtl/engines/loge_rewrite.v",
     "port ^ 2'd1,", "port,", "rewrite untagged_udp_a1"),
    ("rewrite remarks a non-IPv4 frame", "rtl/engines/loge_rewrite.v",
     "wire       dscp_edit  = ipv4 && action[`ACT_DSCP_EN];", "wire       dscp_edit  = action[`ACT_DSCP_EN];",
     "rewrite other_untagged_a5"),
    ("sram flush without error", "rtl/engines/loge_sram_ctrl.v",
     "rsp_error                <= flushing || head_drop;", "rsp_error                <= head_drop;",
     "sram reset: the 4 lookups outstanding end with ERROR"),
    ("sram flush without error, meter read", "rtl/engines/loge_sram_ctrl.v",
     "rsp_error                <= flushing || head_drop;", "rsp_error                <= head_drop;",
     "sram reset: the outstanding meter read ends with ERROR"),
    ("sram grants while its domain is in reset", "rtl/engines/loge_sram_ctrl.v",
     "flushing         <= !sram_up || (flushing && !tag_empty);", "flushing         <= flushing && !tag_empty;",
     "sram reset: a lookup offered in the first cycle after the reset hits"),
    ("sram chip enable low in reset", "rtl/engines/loge_sram_pins.v",
     "            ce_q         <= 1'b1;\n            we_q         <= 1'b1;",
     "            ce_q         <= 1'b0;\n            we_q         <= 1'b1;",
     "sram reset: no SRAM access during the reset"),
    ("sram advance high", "rtl/engines/loge_sram_pins.v",
     "            oe_q         <= dq_drive_d;\n            adv_q        <= 1'b0;",
     "            oe_q         <= dq_drive_d;\n            adv_q        <= 1'b1;", "SRAM pins: single accesses"),
    ("sram output enable low in write data cycles", "rtl/engines/loge_sram_pins.v",
     "            oe_q         <= dq_drive_d;", "            oe_q         <= 1'b0;",
     "SRAM pins: sram_oe_n high in write data cycles"),
    ("sram write right after a read", "rtl/engines/loge_sram_phy.v",
     "wire turnaround  = issue_valid && (req_data[55] != issue_write);",
     "wire turnaround  = issue_valid && issue_write && !req_data[55];",
     "SRAM pins: an idle cycle at every read-to-write turnaround"),
    ("sram read right after a write", "rtl/engines/loge_sram_phy.v",
     "wire turnaround  = issue_valid && (req_data[55] != issue_write);",
     "wire turnaround  = issue_valid && !issue_write && req_data[55];",
     "SRAM pins: an idle cycle at every write-to-read turnaround"),
    ("parsers reset with the SRAM", "rtl/engines/loge_engines.v",
     ".clk(clk), .rst_n(rst_n), .gateway_mac(gateway_mac),",
     ".clk(clk), .rst_n(rst_n && sram_rst_n), .gateway_mac(gateway_mac),",
     "sram reset: parsing goes on during the reset"),
    ("action read returns the wrong half", "rtl/engines/loge_engine_regs.v",
     "action_high_read <= action_data[35:32];",
     "action_high_read <= action_data[3:0];", "register map: action word 4000"),
    ("BURST fields swapped", "rtl/engines/loge_engine_regs.v",
     "2'd2: stage_burst <= {rb_wdata[26:16], rb_wdata[10:0]};",
     "2'd2: stage_burst <= {rb_wdata[10:0], rb_wdata[26:16]};", "police line rate, red drop: colours"),
    ("management EtherType reset value", "rtl/engines/loge_engine_regs.v",
     "management_type    <= 16'h88B5;", "management_type    <= 16'h88B6;", "parse mgmt_ethertype"),
    ("TICK_SHIFT not clamped above", "rtl/engines/loge_engine_regs.v",
     "(rb_wdata[4:0] > 5'd16) ? 5'd16 :", "", "register map: TICK_SHIFT clamps"),
    ("AGE_LIMIT 0 stored", "rtl/engines/loge_engine_regs.v",
     "(rb_wdata[2:0] == 3'd0) ? 3'd1 : rb_wdata[2:0]", "rb_wdata[2:0]", "register map: AGE_LIMIT written 0"),
    ("profile 0 writable", "rtl/engines/loge_engine_regs.v",
     "wire        profile_zero = profile_id == 6'd0;", "wire        profile_zero = 1'b0;",
     "register map: profile 0 reads zero"),
    ("sweep enable ignored", "rtl/engines/loge_engine_regs.v",
     "12'h020: sweep_enable <= rb_wdata[0];", "12'h020: ;", "lookup "),
    ("model comparison file missing", "tb/unit/engines/tb_engines.v",
     "\"tests/cases/engines/model.txt\")", "\"tests/cases/engines/model_missing.txt\")",
     "vectors: the reference model agrees"),
    ("parse vector file missing", "tb/unit/engines/tb_engines.v",
     "\"tests/cases/engines/parse.txt\")", "\"tests/cases/engines/parse_missing.txt\")",
     "parse vectors readable"),
    ("lookup vector file missing", "tb/unit/engines/tb_engines.v",
     "\"tests/cases/engines/lookup.txt\")", "\"tests/cases/engines/lookup_missing.txt\")",
     "lookup vectors readable"),
    ("rewrite vector line not parsed", "tb/unit/engines/tb_engines.v",
     "if (count != 14) begin", "if (count != 15) begin", "rewrite vectors readable"),
]


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def file_list():
    files = []
    for listing in ("rtl/engines/files.f", "rtl/common/files.f"):
        with open(os.path.join(ROOT, listing)) as handle:
            files += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return files + TB_FILES


def simulate(folder, files, includes=()):
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "sim.vvp")
    include_flags = ["-I" + path for path in includes] + ["-I" + os.path.join(ROOT, "rtl/include")]
    compile_run = subprocess.run(["iverilog", "-g2012"] + include_flags + ["-o", binary,
                                  "-s", "tb_engines"] + files, cwd=ROOT, capture_output=True, text=True)
    if compile_run.returncode != 0:
        return None, compile_run.stdout + compile_run.stderr
    run = subprocess.run(["vvp", "-n", binary], cwd=ROOT, capture_output=True, text=True, timeout=900)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    return run.stdout, ""


def results(output):
    lines = {}
    for line in output.splitlines():
        for verdict in ("PASS ", "FAIL "):
            if line.startswith(verdict):
                lines[line[5:]] = verdict.strip()
    return lines


def verdict_of(lines, check):
    found = [v for name, v in lines.items() if name.startswith(check)]
    if not found:
        return "absent"
    return "FAIL" if "FAIL" in found else "PASS"


def plant(build, fault):
    name, path, text, replacement, check = fault
    folder = os.path.join(build, slug(name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(ROOT, path)) as handle:
        source = handle.read()
    if source.count(text) != 1:
        return name, check, "SITE", "fault site found %d times in %s" % (source.count(text), path)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(source.replace(text, replacement))
    # a planted include file is found first because its folder is searched first
    files = [copy if f == path else os.path.join(ROOT, f) for f in file_list()]
    output, error = simulate(folder, files, [folder] if path.endswith(".vh") else [])
    if output is None:
        return name, check, "BUILD", error.strip().splitlines()[0] if error.strip() else "compile failed"
    state = verdict_of(results(output), check)
    return name, check, "CAUGHT" if state in ("FAIL", "absent") else "MISSED", state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tbengines", "faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="plant only the faults whose name contains this text")
    args = parser.parse_args()
    faults = [f for f in FAULTS if not args.only or args.only in f[0]]
    baseline_output, error = simulate(os.path.join(args.build, "baseline"),
                                      [os.path.join(ROOT, f) for f in file_list()])
    if baseline_output is None:
        print("baseline does not compile: %s" % error)
        return 1
    baseline = results(baseline_output)
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, check, state, detail in pool.map(lambda f: plant(args.build, f), faults):
            base = verdict_of(baseline, check)
            ok = state == "CAUGHT" and base == "PASS"
            caught += ok
            missed += not ok
            print("FAULT %-45s %-8s %s (unchanged design: %s)%s" % (
                name, state if base == "PASS" else "UNPROVEN", check, base,
                "" if state in ("CAUGHT", "MISSED") else ", " + detail), flush=True)
    print("%d caught, %d missed" % (caught, missed))
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
