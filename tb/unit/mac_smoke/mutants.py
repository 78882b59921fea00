#!/usr/bin/env python3
# Plants one bug at a time in a copy of the MAC and its testbench and checks that the
# smoke test reports the named check as failed. Run from the repository root.
import os
import re
import shutil
import subprocess
import sys
import tempfile

MUTANTS = [
    ("rx crc residue", "rtl/mac/loge_mac_rx.v", "32'hDEBB20E3", "32'hDEBB20E2", "rx frame status"),
    ("rx nibble order", "rtl/mac/loge_port_mac.v",
     "rx_byte <= {rx_fall[3:0], rx_rise[3:0]};", "rx_byte <= {rx_rise[3:0], rx_fall[3:0]};",
     "every expected rx frame seen"),
    ("rx byte order in a word", "rtl/mac/loge_mac_rx.v",
     "2'd1: pack[15:8]  <= out_byte;", "2'd1: pack[23:16] <= out_byte;", "rx frame data"),
    ("rx end word without eof", "rtl/mac/loge_mac_rx.v",
     "write_word = {end_code, 1'b1, first,", "write_word = {end_code, 1'b0, first,", "rx start inside a frame"),
    ("rx word before sof", "rtl/mac/loge_mac_rx.v",
     "write_word = {3'b000, 1'b0, first, 2'd3, held};", "write_word = {3'b000, 1'b0, 1'b0, 2'd3, held};",
     "rx word outside a frame"),
    ("rx no overflow marker", "rtl/mac/loge_mac_rx.v",
     "wire send_mark  = state == S_IDLE", "wire send_mark  = 1'b0 && state == S_IDLE",
     "every expected rx frame seen"),
    ("rx no slot kept for the end word", "rtl/mac/loge_mac_rx.v",
     "                    room_for_data <= wr_level < DEPTH_LESS_1;\n                end\n                2'd1",
     "                    room_for_data <= wr_level < DEPTH;\n                end\n                2'd1",
     "rx frame data"),
    ("rx fifo kept at link down", "rtl/mac/loge_port_mac.v",
     ".rd_run   (rx_run && rx_arst_n),", ".rd_run   (1'b1),",
     "rx word while the link is down"),
    ("link quiet too long", "rtl/mac/loge_port_mac.v",
     "LINK_QUIET_CYCLES  = 63", "LINK_QUIET_CYCLES  = 120",
     "link down about 1 us after the clock stops"),
    ("link steady too short", "rtl/mac/loge_port_mac.v",
     "LINK_STEADY_CYCLES = 63", "LINK_STEADY_CYCLES = 20", "link up after about 1 us"),
    ("link steady too short after a stop", "rtl/mac/loge_port_mac.v",
     "LINK_STEADY_CYCLES = 63", "LINK_STEADY_CYCLES = 20", "link up about 1 us after the clock returns"),
    ("link up without clock", "rtl/mac/loge_mac_link.v",
     "end else if (quiet > GAP_CYCLES[COUNT_W-1:0]) begin", "end else if (1'b0) begin",
     "link stays down without clock"),
    ("tx pad to 59", "rtl/mac/loge_mac_tx.v", "MIN_DATA = 6'd60", "MIN_DATA = 6'd59", "tx frame data"),
    ("tx gap 11", "rtl/mac/loge_mac_tx.v", "GAP_LAST = 4'd10", "GAP_LAST = 4'd9", "tx interframe gap"),
    ("tx preamble 6", "rtl/mac/loge_mac_tx.v",
     "tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;", "tx_data <= count == 4'd6 ? 8'hD5 : 8'h55;",
     "tx preamble and sfd"),
    ("tx fcs never bad", "rtl/mac/loge_mac_tx.v",
     "tx_data <= bad ? crc[7:0] : ~crc[7:0];", "tx_data <= ~crc[7:0];", "tx fcs as requested"),
    ("tx cut with good fcs", "rtl/mac/loge_mac_tx.v",
     "bad       <= 1'b1;", "bad       <= 1'b0;", "tx cut frame has a bad fcs"),
    ("tx underrun ignored", "rtl/mac/loge_mac_tx.v",
     "wire        underrun  = need_word && !fifo_valid;", "wire        underrun  = 1'b0;",
     "underrun counted by tx_abort"),
    ("tx_er driven", "rtl/mac/loge_port_mac.v",
     ".d_rise(tx_en), .d_fall(tx_en)", ".d_rise(tx_en), .d_fall(1'b0)", "tx_er low"),
    ("tx no hunting", "rtl/mac/loge_port_mac.v",
     "wire txf_keep = txf_valid && (!hunting || txf_sof);", "wire txf_keep = txf_valid;",
     "tx frame expected"),
    ("tx cut not counted", "rtl/mac/loge_port_mac.v",
     "wire cut_count  = took_drop && cut_owed;", "wire cut_count  = 1'b0;",
     "dropped remainder counted by tx_abort"),
    ("tx abort during reset", "rtl/mac/loge_port_mac.v",
     "tx_stat_valid <= cut_count || abort_seen || owed_pulse || (report && report_kind != LEFT_UNDERRUN);",
     "tx_stat_valid <= cut_count || abort_seen || owed_pulse || (report && report_kind != LEFT_UNDERRUN) || !tx_run;",
     "no abort before the writer resumes"),
    ("tx abort handshake without acknowledge", "rtl/mac/loge_port_mac.v",
     "            if (abort_seen)\n                abort_ack <= 1'b1;",
     "            if (1'b0)\n                abort_ack <= 1'b1;",
     "underrun counted by tx_abort"),
    ("tx mac runs through an event_clk reset", "rtl/mac/loge_port_mac.v",
     "        .rst_n            (txr_rst_n),", "        .rst_n            (tx_rst_n),",
     "wire stops within six tx_clk edges of an event_clk reset"),
    ("tx stop never reported to the loss count", "rtl/mac/loge_port_mac.v",
     "                stop_toggle <= !stop_toggle;", "                stop_toggle <= stop_toggle;",
     "reset cut counted by tx_abort"),
    ("tx accounting reset with the event domain", "rtl/mac/loge_port_mac.v",
     "    always @(posedge clk)\n        if (!count_rst_n) begin\n            accepted",
     "    always @(posedge clk or negedge rst_n)\n        if (!rst_n) begin\n            accepted",
     "tx_abort count"),
    ("tx accounting misses frame starts", "rtl/mac/loge_port_mac.v",
     "took_sof  <= txf_take && txf_sof;", "took_sof  <= 1'b0;",
     "cut and queued frames counted at a tx_clk reset"),
    ("tx reset losses not counted", "rtl/mac/loge_port_mac.v",
     "lost_load    <= tx_cut;", "lost_load    <= 1'b0;",
     "cut and queued frames counted at a tx_clk reset"),
    ("tx reset counts the frame being written twice", "rtl/mac/loge_port_mac.v",
     "owed <= owed + lost_held - defer_held;", "owed <= owed + lost_held;",
     "wire frame cut while written counted once"),
    ("tx underrun end counted twice", "rtl/mac/loge_port_mac.v",
     "            if (on_wire && (mac_end || mac_abort)) begin\n                on_wire       <= 1'b0;",
     "            if (mac_end || mac_abort) begin\n                on_wire       <= 1'b0;",
     "cut and queued frames counted at a tx_clk reset"),
    ("tx good length from the first word only", "rtl/mac/loge_port_mac.v",
     "wire_bytes <= wire_bytes + (tail_late[0] ? {9'd0, tail_late[2:1]} + 11'd1 : 11'd4);",
     "wire_bytes <= wire_bytes + (tail_late[0] ? {9'd0, tail_late[2:1]} : 11'd4);",
     "tx good frames counted with their length"),
    ("tx requested bad fcs counted as good", "rtl/mac/loge_port_mac.v",
     "wire_bad <= tail_late[3];", "wire_bad <= 1'b0;", "tx requested bad fcs counted as an ECC drop"),
    ("tx fifo bytes stuck", "rtl/mac/loge_port_mac.v",
     "assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b00};",
     "assign tx_fifo_bytes = 16'd0;", "tx_fifo_bytes shows the fill"),
    ("tx fifo bytes offset", "rtl/mac/loge_port_mac.v",
     "assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b00};",
     "assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b01};", "transmit fifo empty"),
    ("tx starts before the threshold", "rtl/mac/loge_mac_tx_fifo.v",
     "frames_read_bin <= frames_read_bin + 1'b1;", "frames_read_bin <= frames_read_bin;",
     "tx waits for the start level"),
    ("tx start level of 512 bytes", "rtl/mac/loge_port_mac.v",
     "TX_START_BYTES     = 32", "TX_START_BYTES     = 512", "tx starts at the start level"),
    ("tx abort on a requested bad fcs", "rtl/mac/loge_mac_tx.v",
     "            frame_end   <= 1'b0;\n\n",
     "            frame_end   <= 1'b0;\n            abort       <= state == S_FCS && count == 4'd0 && bad;\n\n",
     "tx_abort count"),
    ("testbench crc polynomial", "tb/unit/mac_smoke/tb_mac_smoke.v",
     "crc_step = (crc_step >> 1) ^ 32'hEDB88320;", "crc_step = (crc_step >> 1) ^ 32'hEDB88321;",
     "testbench crc check value"),
    ("testbench clock stops before the frame", "tb/unit/mac_smoke/tb_mac_smoke.v",
     "#1800;", "#10;", "cut frame dropped at link down"),
    ("testbench ends early", "tb/unit/mac_smoke/tb_mac_smoke.v",
     "        idle(50);\n        wait_tx_idle;\n", "", "every expected tx frame seen"),
]

SOURCES = ["rtl/mac", "rtl/common", "rtl/include", "tb/unit/mac_smoke"]


def run(root):
    files = open(os.path.join(root, "rtl/mac/files.f")).read().split()
    common = open(os.path.join(root, "rtl/common/files.f")).read().split()
    build = subprocess.run(["iverilog", "-g2012", "-Irtl/include", "-o", "sim",
                            "tb/unit/mac_smoke/tb_mac_smoke.v"] + files + common,
                           cwd=root, capture_output=True, text=True)
    if build.returncode != 0:
        return None, build.stderr
    try:
        result = subprocess.run(["vvp", "-n", "sim"], cwd=root, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return -1, "wall-clock time-out"
    return result.returncode, result.stdout + result.stderr


def main():
    undetected = 0
    bench = open("tb/unit/mac_smoke/tb_mac_smoke.v").read()
    checks = set(re.findall(r'check\([^;]*?"([^"]+)"\);', bench, re.S))
    if not checks:
        print("ERROR  no checks found in the testbench")
        return 1
    for name in sorted(checks - {m[4] for m in MUTANTS}):
        print(f"ERROR  check without a planted bug: {name}")
        undetected += 1
    for name, path, old, new, check in MUTANTS:
        with tempfile.TemporaryDirectory() as root:
            for source in SOURCES:
                shutil.copytree(source, os.path.join(root, source))
            target = os.path.join(root, path)
            text = open(target).read()
            if text.count(old) != 1:
                print(f"ERROR  {name}: pattern found {text.count(old)} times in {path}")
                undetected += 1
                continue
            open(target, "w").write(text.replace(old, new))
            code, output = run(root)
            fails = re.findall(r"FAIL (.*)", output)
            timed_out = "time-out" in output
            seen = any(f.strip().startswith(check) for f in fails)
            if code is None:
                print(f"ERROR  {name}: build failed\n{output}")
                undetected += 1
            elif seen and code != 0:
                print(f"caught {name}: {check}" + (" (and time-out)" if timed_out else ""))
            else:
                print(f"MISSED {name}: rc {code}, failed checks {sorted(set(f.strip() for f in fails))}"
                      + (" time-out" if timed_out else ""))
                undetected += 1
    print(f"{len(checks)} checks, {len(MUTANTS)} planted bugs, {undetected} problems")
    return 1 if undetected else 0


if __name__ == "__main__":
    sys.exit(main())
