`timescale 1ps/1ps
`include "loge_defs.vh"

module slow_path_monitor;

    `include "loge_hash.vh"

    localparam SLOTS      = 32;
    localparam MAX_ERRORS = 5;

    integer observed;
    integer errors;
    reg     trace;
    integer releases, release_checks;

    initial begin
        errors         = 0;
        trace          = $test$plusargs("sp_trace");
        releases       = 0;
        release_checks = 0;
        #1;
        observed = tb_top.observed;
    end

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $fwrite(observed, "err slow path at %0.3f ns: %0s\n", $realtime / 1000.0, text);
        end
    endtask

    wire clk = tb_top.dut.slow_path.clk;

    // miss time of each detoured event, taken at its hold allocation
    real        miss_ns     [0:511];
    reg [1:0]   miss_reason [0:511];
    reg [105:0] taken_key   [0:511];

    always @(posedge clk)
        if (tb_top.dut.slow_path.sp_req_valid && tb_top.dut.slow_path.sp_req_ready)
            taken_key[tb_top.dut.slow_path.sp_req_event] = tb_top.dut.slow_path.sp_req_pr[`PR_KEY];

    always @(posedge clk)
        if (tb_top.dut.scheduler.hold.alloc_valid) begin
            miss_ns[tb_top.dut.scheduler.hold.alloc_event]     = $realtime / 1000.0;
            miss_reason[tb_top.dut.scheduler.hold.alloc_event] = tb_top.dut.scheduler.hold.alloc_miss ?
                                                                 `SP_REASON_MISS : tb_top.dut.scheduler.hold.alloc_reason;
        end

    // requests, answers, learn writes and originated frames
    always @(posedge clk) begin
        if (tb_top.dut.slow_path.sp_req_valid && tb_top.dut.slow_path.sp_req_ready)
            $fwrite(observed, "sp %0.3f %0d %0d %h\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_req_reason,
                    tb_top.dut.slow_path.sp_req_core, {2'b00, tb_top.dut.slow_path.sp_req_pr[`PR_KEY]});
        // a detour open past DETOUR_TIMEOUT is dropped, so no verdict may be taken for it;
        // the sweep visits every slot within a few microseconds
        if (tb_top.dut.scheduler.hold.sp_rsp_valid && tb_top.dut.scheduler.hold.sp_rsp_ready &&
                $realtime / 1000.0 - miss_ns[tb_top.dut.scheduler.hold.sp_rsp_event] >
                tb_top.dut.scheduler.detour_timeout * 16.0 + 5000.0)
            report($sformatf("verdict for event %0d taken %0.3f us after its miss, past DETOUR_TIMEOUT",
                             tb_top.dut.scheduler.hold.sp_rsp_event,
                             ($realtime / 1000.0 - miss_ns[tb_top.dut.scheduler.hold.sp_rsp_event]) / 1000.0));
        if (tb_top.dut.scheduler.hold.sp_rsp_valid && tb_top.dut.scheduler.hold.sp_rsp_ready)
            $fwrite(observed, "lat %0d %0d %0.3f %0.3f %0d %0d %h %h\n", tb_top.dut.scheduler.hold.sp_rsp_event,
                    miss_reason[tb_top.dut.scheduler.hold.sp_rsp_event],
                    miss_ns[tb_top.dut.scheduler.hold.sp_rsp_event], $realtime / 1000.0,
                    tb_top.dut.scheduler.hold.sp_rsp_core, tb_top.dut.scheduler.hold.sp_rsp_verdict,
                    tb_top.dut.scheduler.hold.sp_rsp_lr, {2'b00, taken_key[tb_top.dut.scheduler.hold.sp_rsp_event]});
        if (tb_top.dut.slow_path.learn_req_valid && tb_top.dut.slow_path.learn_req_ready &&
                tb_top.dut.slow_path.learn_req_write)
            $fwrite(observed, "lw %0.3f %0d %05h %09h\n", $realtime / 1000.0, tb_top.dut.slow_path.learn_req_core,
                    tb_top.dut.slow_path.learn_req_addr, tb_top.dut.slow_path.learn_req_wdata);
        if (tb_top.dut.learn_write_done)
            $fwrite(observed, "wd %0.3f %0d\n", $realtime / 1000.0, tb_top.dut.learn_write_core);
        if (tb_top.dut.slow_path.shell.release_mark[0])
            $fwrite(observed, "rel %0.3f 0\n", $realtime / 1000.0);
        if (tb_top.dut.slow_path.shell.release_mark[1])
            $fwrite(observed, "rel %0.3f 1\n", $realtime / 1000.0);
        if (tb_top.dut.slow_path.shell.release_mark[2])
            $fwrite(observed, "rel %0.3f 2\n", $realtime / 1000.0);
        if (tb_top.dut.slow_path.shell.release_mark[3])
            $fwrite(observed, "rel %0.3f 3\n", $realtime / 1000.0);
        if (tb_top.dut.slow_path.sp_orig_valid && tb_top.dut.slow_path.sp_orig_ready)
            $fwrite(observed, "or %0.3f %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_orig_port);
    end

    // claim release: no live hold entry may hold the key that a released claim's entry
    // now stores, because its lookups could still miss and detour a second time
    function [35:0] word0_of(input [105:0] flow_key, input [1:0] f);
        reg [88:0] t;
        reg [32:0] signature;
        begin
            t         = flow_key[105:17];
            signature = t[88:56] ^ t[32:0] ^ {10'b0, t[55:33]};
            word0_of  = {1'b1, f, signature};
        end
    endfunction

    // the bounds are variables, so that Verilator keeps these loops as loops
    integer    claims, slots;
    integer    claim, slot, f;
    reg [16:0] entry;
    reg [35:0] stored;
    reg [105:0] held_key;

    initial begin
        claims = 32;
        slots  = SLOTS;
    end

    task check_release;
        begin
            for (claim = 0; claim < claims; claim = claim + 1)
                if (tb_top.dut.slow_path.shell.release_fire[claim / 8] &&
                        tb_top.dut.slow_path.shell.claim_doomed[claim] &&
                        tb_top.dut.slow_path.shell.claim_valid[claim]) begin
                    releases = releases + 1;
                    entry  = tb_top.dut.slow_path.shell.claim_entry[claim];
                    stored = tb_top.sram.memory[{entry, 2'd0}];
                    f      = stored[34:33];
                    for (slot = 0; slot < slots; slot = slot + 1)
                        if (tb_top.dut.scheduler.hold.busy[slot] && tb_top.dut.scheduler.hold.miss[slot]) begin
                            release_checks = release_checks + 1;
                            held_key = tb_top.dut.scheduler.hold.key[slot];
                            if (stored[35] && stored == word0_of(held_key, f[1:0]) &&
                                    loge_candidate(held_key, f) == entry)
                                report($sformatf("core %0d released its claim on entry %05h while hold slot %0d of its key %027h is live",
                                                 claim / 8, entry, slot, held_key));
                        end
                end
        end
    endtask

    always @(posedge clk)
        if (tb_top.dut.slow_path.shell.release_fire != 4'd0)
            check_release;

    // quarantine: an invalid word 0 with a count leaves it only by the sweep's count
    // down, so no write may make it valid, and a policer write-back that lands on such
    // an entry's word 3 is counted
    integer quarantine_writes;

    initial quarantine_writes = 0;

    always @(tb_top.sram.write_seen)
        if (trace && tb_top.sram.write_addr[1:0] == 2'd0 && !tb_top.sram.write_data[35])
            $display("sp_trace %0.3f entry %05h word 0 %09h", $realtime / 1000.0, tb_top.sram.write_addr[18:2],
                     tb_top.sram.write_data);

    always @(tb_top.sram.write_seen)
        if (tb_top.sram.write_addr[1:0] == 2'd0 && !tb_top.sram.write_old[35] && tb_top.sram.write_old[32:0] != 33'd0 &&
                tb_top.sram.write_data[35])
            report($sformatf("entry %05h made valid (%09h) while in quarantine (%09h)", tb_top.sram.write_addr[18:2],
                             tb_top.sram.write_data, tb_top.sram.write_old));
        else if (tb_top.sram.write_addr[1:0] == 2'd3) begin
            if (!tb_top.sram.memory[{tb_top.sram.write_addr[18:2], 2'd0}][35] &&
                    tb_top.sram.memory[{tb_top.sram.write_addr[18:2], 2'd0}][32:0] != 33'd0) begin
                quarantine_writes = quarantine_writes + 1;
                $fwrite(observed, "qw %0.3f %05h\n", $realtime / 1000.0, tb_top.sram.write_addr[18:2]);
            end
        end

    // command trace of every core, with +sp_trace
    integer c_trace;

    always @(posedge clk)
        if (trace)
            for (c_trace = 0; c_trace < 4; c_trace = c_trace + 1)
                if (tb_top.dut.slow_path.shell.cmd_valid[c_trace] && tb_top.dut.slow_path.shell.cmd_ready[c_trace])
                    $display("sp_trace %0.3f core %0d command %02h word %08h", $realtime / 1000.0, c_trace,
                             {tb_top.dut.slow_path.shell.cmd_data[c_trace * 38 + 32 +: 6], 2'b00},
                             tb_top.dut.slow_path.shell.cmd_data[c_trace * 38 +: 32]);

    always @(posedge clk)
        if (trace && tb_top.dut.slow_path.shell.quick_publish_write)
            $display("sp_trace %0.3f FW_WORDS[%0d] = %08h from core %0d", $realtime / 1000.0,
                     tb_top.dut.slow_path.shell.quick_word[3:0], tb_top.dut.slow_path.shell.quick_publish,
                     tb_top.dut.slow_path.shell.quick_owner);

    // learn profile, with +sp_profile: the shell's side of every core's commands in
    // profile.txt, each with the event_clk cycles it waited at the head of its fifo
    integer     profile;
    integer     c_profile;
    reg [63:0]  cycle;
    reg [63:0]  head_since [0:3];
    reg [3:0]   head_seen;
    reg [5:0]   profile_op;

    initial begin
        profile   = 0;
        cycle     = 64'd0;
        head_seen = 4'd0;
        #1;
        if ($test$plusargs("sp_profile")) begin
            profile = $fopen($sformatf("%0s/profile.txt", tb_top.folder), "w");
            if (profile == 0)
                $display("slow_path_monitor: cannot write profile.txt");
        end
    end

    always @(posedge clk)
        if (profile != 0) begin
            cycle = cycle + 1;
            for (c_profile = 0; c_profile < 4; c_profile = c_profile + 1) begin
                profile_op = tb_top.dut.slow_path.shell.cmd_data[c_profile * 38 + 32 +: 6];
                if (tb_top.dut.slow_path.shell.cmd_valid[c_profile] && !head_seen[c_profile]) begin
                    head_since[c_profile] = cycle;
                    head_seen[c_profile]  = 1'b1;
                end
                if (tb_top.dut.slow_path.shell.cmd_valid[c_profile] && tb_top.dut.slow_path.shell.cmd_ready[c_profile]) begin
                    if (profile_op != 6'h1a && profile_op != 6'h1b && profile_op != 6'h1c && profile_op != 6'h1d)
                        $fwrite(profile, "k %0.3f %0d %02h %08h %0d\n", $realtime / 1000.0, c_profile,
                                {profile_op, 2'b00}, tb_top.dut.slow_path.shell.cmd_data[c_profile * 38 +: 32],
                                cycle - head_since[c_profile]);
                    head_seen[c_profile] = 1'b0;
                end
            end
            if (tb_top.dut.slow_path.sp_req_valid && tb_top.dut.slow_path.sp_req_ready)
                $fwrite(profile, "t %0.3f %0d %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_req_core,
                        tb_top.dut.slow_path.sp_req_reason);
            if (tb_top.dut.slow_path.shell.freeze_start)
                $fwrite(profile, "fs %0.3f %0d %03h\n", $realtime / 1000.0, tb_top.dut.slow_path.shell.freeze_pick[1:0],
                        tb_top.dut.slow_path.shell.freeze_command[9:0]);
            if (tb_top.dut.slow_path.shell.freeze_acked)
                $fwrite(profile, "fa %0.3f %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_freeze_core);
            if (tb_top.dut.slow_path.sp_thaw_valid)
                $fwrite(profile, "th %0.3f %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_thaw_core);
            if (tb_top.dut.slow_path.shell.quick_claim)
                $fwrite(profile, "cl %0.3f %0d %05h %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.shell.quick_owner,
                        tb_top.dut.slow_path.shell.quick_word[16:0], tb_top.dut.slow_path.shell.claim_ok);
            if (tb_top.dut.slow_path.learn_req_valid && tb_top.dut.slow_path.learn_req_ready)
                $fwrite(profile, "li %0.3f %0d %0d %0d %05h\n", $realtime / 1000.0, tb_top.dut.slow_path.learn_req_core,
                        tb_top.dut.slow_path.shell.learn_fill, tb_top.dut.slow_path.learn_req_write,
                        tb_top.dut.slow_path.learn_req_addr);
            if (tb_top.dut.slow_path.shell.answer_valid)
                $fwrite(profile, "la %0.3f %0d %0d %0d %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.shell.answer_core,
                        tb_top.dut.slow_path.shell.answer_fill, tb_top.dut.slow_path.shell.answer_write,
                        tb_top.dut.slow_path.shell.answer_error);
            if (tb_top.dut.slow_path.sp_rsp_valid && tb_top.dut.slow_path.sp_rsp_ready)
                $fwrite(profile, "v %0.3f %0d %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_rsp_core,
                        tb_top.dut.slow_path.sp_rsp_verdict);
            if (tb_top.dut.slow_path.shell.release_fire != 4'd0)
                $fwrite(profile, "rf %0.3f %b\n", $realtime / 1000.0, tb_top.dut.slow_path.shell.release_fire);
        end

    // core side of the profile: every retirement that came six (+sp_profile_gap) or more
    // core_clk cycles after the previous one while the core holds a detour or a freeze
    reg [31:0] core_cycle [0:3];
    reg [31:0] retired_at [0:3];
    integer    least_gap;

    initial
        if (!$value$plusargs("sp_profile_gap=%d", least_gap))
            least_gap = 6;

    generate
        genvar g_profile;
        for (g_profile = 0; g_profile < 4; g_profile = g_profile + 1) begin : stalls
            wire        retired = tb_top.dut.slow_path.tile[g_profile].tile.core.retire_valid;
            wire [31:0] pc      = tb_top.dut.slow_path.tile[g_profile].tile.core.retire_pc;

            initial begin
                core_cycle[g_profile] = 32'd0;
                retired_at[g_profile] = 32'd0;
            end

            always @(posedge tb_top.dut.slow_path.tile[g_profile].tile.core_clk)
                if (profile != 0) begin
                    core_cycle[g_profile] = core_cycle[g_profile] + 1;
                    if (retired) begin
                        if (core_cycle[g_profile] - retired_at[g_profile] >= least_gap &&
                                (tb_top.dut.slow_path.shell.record_valid[g_profile] ||
                                 tb_top.dut.slow_path.shell.frozen[g_profile]))
                            $fwrite(profile, "st %0.3f %0d %04h %0d\n", $realtime / 1000.0, g_profile, pc[15:0],
                                    core_cycle[g_profile] - retired_at[g_profile]);
                        retired_at[g_profile] = core_cycle[g_profile];
                    end
                end
        end
    endgenerate

    // end of run: no core halted
    task final_checks;
        integer c;
        begin
            for (c = 0; c < 4; c = c + 1)
                if (tb_top.dut.slow_path.core_halted[c])
                    report($sformatf("core %0d halted, cause %0d at %04h", c,
                                     tb_top.dut.slow_path.halt_info[c * 19 + 16 +: 3],
                                     tb_top.dut.slow_path.halt_info[c * 19 +: 16]));
            $display("slow_path_monitor: %0d claims released, %0d live hold entries compared", releases,
                     release_checks);
        end
    endtask

endmodule
