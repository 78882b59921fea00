`timescale 1ps/1ps
`include "loge_defs.vh"

// the netlist keeps only the ports of loge_slow_path (and its halt flags), so this
// monitor writes the records of tb/top/slow_path_monitor.v that the ports can give;
// the claim-release and detour-timeout checks need state inside the shell and the
// scheduler, and are left out
module slow_path_monitor;

    localparam MAX_ERRORS = 5;

    integer observed;
    integer errors;

    initial begin
        errors = 0;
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

    // a detour's miss time is taken when the slow path accepts it
    real        taken_ns     [0:511];
    reg [1:0]   taken_reason [0:511];
    reg [105:0] taken_key    [0:511];

    always @(posedge clk) begin
        if (tb_top.dut.slow_path.sp_req_valid && tb_top.dut.slow_path.sp_req_ready) begin
            taken_ns[tb_top.dut.slow_path.sp_req_event]     = $realtime / 1000.0;
            taken_reason[tb_top.dut.slow_path.sp_req_event] = tb_top.dut.slow_path.sp_req_reason;
            taken_key[tb_top.dut.slow_path.sp_req_event]    = tb_top.dut.slow_path.sp_req_pr[`PR_KEY];
            $fwrite(observed, "sp %0.3f %0d %0d %h\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_req_reason,
                    tb_top.dut.slow_path.sp_req_core, {2'b00, tb_top.dut.slow_path.sp_req_pr[`PR_KEY]});
        end
        if (tb_top.dut.slow_path.sp_rsp_valid && tb_top.dut.slow_path.sp_rsp_ready)
            $fwrite(observed, "lat %0d %0d %0.3f %0.3f %0d %0d %h %h\n", tb_top.dut.slow_path.sp_rsp_event,
                    taken_reason[tb_top.dut.slow_path.sp_rsp_event], taken_ns[tb_top.dut.slow_path.sp_rsp_event],
                    $realtime / 1000.0, tb_top.dut.slow_path.sp_rsp_core, tb_top.dut.slow_path.sp_rsp_verdict,
                    tb_top.dut.slow_path.sp_rsp_lr, {2'b00, taken_key[tb_top.dut.slow_path.sp_rsp_event]});
        if (tb_top.dut.slow_path.learn_req_valid && tb_top.dut.slow_path.learn_req_ready &&
                tb_top.dut.slow_path.learn_req_write)
            $fwrite(observed, "lw %0.3f %0d %05h %09h\n", $realtime / 1000.0, tb_top.dut.slow_path.learn_req_core,
                    tb_top.dut.slow_path.learn_req_addr, tb_top.dut.slow_path.learn_req_wdata);
        if (tb_top.dut.slow_path.sp_orig_valid && tb_top.dut.slow_path.sp_orig_ready)
            $fwrite(observed, "or %0.3f %0d\n", $realtime / 1000.0, tb_top.dut.slow_path.sp_orig_port);
    end

    // quarantine, from the SRAM model alone
    always @(tb_top.sram.write_seen)
        if (tb_top.sram.write_addr[1:0] == 2'd0 && !tb_top.sram.write_old[35] && tb_top.sram.write_old[32:0] != 33'd0 &&
                tb_top.sram.write_data[35])
            report($sformatf("entry %05h made valid (%09h) while in quarantine (%09h)", tb_top.sram.write_addr[18:2],
                             tb_top.sram.write_data, tb_top.sram.write_old));
        else if (tb_top.sram.write_addr[1:0] == 2'd3 &&
                 !tb_top.sram.memory[{tb_top.sram.write_addr[18:2], 2'd0}][35] &&
                 tb_top.sram.memory[{tb_top.sram.write_addr[18:2], 2'd0}][32:0] != 33'd0)
            $fwrite(observed, "qw %0.3f %05h\n", $realtime / 1000.0, tb_top.sram.write_addr[18:2]);

    // end of run: no core halted
    task final_checks;
        integer c;
        begin
            for (c = 0; c < 4; c = c + 1)
                if (tb_top.dut.slow_path.core_halted[c] !== 1'b0)
                    report($sformatf("core %0d halted (%b), cause %0d at %04h", c, tb_top.dut.slow_path.core_halted[c],
                                     tb_top.dut.slow_path.halt_info[c * 19 + 16 +: 3],
                                     tb_top.dut.slow_path.halt_info[c * 19 +: 16]));
            $display("slow_path_monitor: netlist ports only, no claim-release check");
        end
    endtask

endmodule
