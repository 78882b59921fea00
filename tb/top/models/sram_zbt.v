`timescale 1ps/1ps

// pipelined no-bus-latency synchronous SRAM, 512K x 36: the address and command at
// edge k, read data driven after edge k + 1, write data taken at edge k + 2
module sram_zbt #(
    parameter integer T_SETUP    = 1500,
    parameter integer T_HOLD     = 500,
    parameter integer T_CO       = 3500,
    parameter integer T_DOH      = 1500,
    parameter integer MAX_ERRORS = 5
) (
    input  wire        clk,
    input  wire [18:0] addr,
    input  wire [35:0] dq_in,
    input  wire        dq_in_driven,
    output reg  [35:0] dq_out,
    output reg         dq_drive,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_n,
    input  wire [3:0]  bw_n,
    input  wire        zz,
    input  wire        check_enable,
    input  wire [31:0] observed,
    output reg  [31:0] errors,
    output reg  [31:0] reads,
    output reg  [31:0] writes
);

    reg [35:0] memory [0:524287];

    reg [8*512-1:0] folder;
    integer i;

    initial begin
        errors   = 0;
        reads    = 0;
        writes   = 0;
        dq_drive = 1'b0;
        dq_out   = 36'd0;
        for (i = 0; i < 524288; i = i + 1)
            memory[i] = 36'd0;
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        $readmemh($sformatf("%0s/sram.hex", folder), memory);
    end

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $fwrite(observed, "err sram at %0.3f ns: %0s\n", $realtime / 1000.0, text);
        end
    endtask

    // data the model cannot guarantee: X in four-state simulators, noise in two-state
    function [35:0] unknown(input integer dummy);
`ifdef VERILATOR
        unknown = {$random, $random};
`else
        unknown = 36'bx;
`endif
    endfunction

    // setup and hold at the pins
    realtime last_control_change, last_data_change, last_edge;

    initial begin
        last_control_change = 0.0;
        last_data_change    = 0.0;
        last_edge           = -1.0e9;
    end

    always @(addr or ce_n or we_n or adv_n or bw_n) begin
        if (check_enable && $realtime - last_edge < T_HOLD)
            report($sformatf("address or control hold %0.0f ps", $realtime - last_edge));
        last_control_change = $realtime;
    end

    reg write_edge;

    always @(dq_in or dq_in_driven) begin
        if (check_enable && write_edge && $realtime - last_edge < T_HOLD)
            report($sformatf("write data hold %0.0f ps", $realtime - last_edge));
        last_data_change = $realtime;
    end

    // operations accepted at the last two edges
    reg        op_valid [0:1];
    reg        op_write [0:1];
    reg [18:0] op_addr  [0:1];

    initial begin
        op_valid[0]     = 1'b0;
        op_valid[1]     = 1'b0;
        op_write[0]     = 1'b0;
        op_write[1]     = 1'b0;
        write_edge      = 1'b0;
    end

    // the last write, for monitors
    reg [18:0] write_addr;
    reg [35:0] write_old, write_data;
    event      write_seen;

    // the last read, for monitors
    reg [18:0] read_addr;
    event      read_seen;

    reg [35:0] read_word;
    reg        read_now;
    event      output_edge;
    reg        output_on;
    reg [35:0] output_word;

    always @(posedge clk) begin
        last_edge = $realtime;
        if (check_enable && $realtime - last_control_change < T_SETUP)
            report($sformatf("address or control setup %0.0f ps", $realtime - last_control_change));

        // write data of the operation two edges back
        write_edge = op_valid[1] && op_write[1];
        if (write_edge) begin
            if (check_enable && $realtime - last_data_change < T_SETUP)
                report($sformatf("write data setup %0.0f ps", $realtime - last_data_change));
            if (check_enable && (^dq_in === 1'bx || dq_in_driven !== 1'b1))
                report($sformatf("write data for word %05x not driven", op_addr[1]));
            write_addr = op_addr[1];
            write_old  = memory[op_addr[1]];
            write_data = dq_in;
            memory[op_addr[1]] = dq_in;
            writes = writes + 1;
            -> write_seen;
        end

        // read data of the operation one edge back
        read_now = op_valid[0] && !op_write[0];
        if (check_enable && read_now && write_edge)
            report($sformatf("read data cycle of word %05x directly after a write data cycle", op_addr[0]));
        if (read_now) begin
            read_word = memory[op_addr[0]];
            read_addr = op_addr[0];
            reads = reads + 1;
            -> read_seen;
        end
        -> output_edge;

        op_valid[1] = op_valid[0];
        op_write[1] = op_write[0];
        op_addr[1]  = op_addr[0];

        op_valid[0] = 1'b0;
        if (zz !== 1'b0) begin
            if (check_enable)
                report("ZZ not low");
        end else if (ce_n === 1'b0) begin
            if (adv_n !== 1'b0) begin
                if (check_enable)
                    report("burst advance, the controller issues single words");
            end else begin
                if (check_enable && (^addr === 1'bx || we_n === 1'bx))
                    report("unknown address or write enable");
                if (check_enable && we_n === 1'b0 && bw_n !== 4'b0000)
                    report($sformatf("partial write, byte enables %b", bw_n));
                op_valid[0] = 1'b1;
                op_write[0] = we_n === 1'b0;
                op_addr[0]  = addr;
            end
        end else if (ce_n !== 1'b1 && check_enable)
            report("unknown chip enable");
    end

    // output driver: the previous word holds until T_DOH, the new one is valid from T_CO,
    // and the driver turns off at T_CO after an edge without a read. The clock period is
    // longer than T_CO, so one edge is finished before the next.
    initial begin
        output_on   = 1'b0;
        output_word = 36'd0;
    end

    always @(output_edge) begin : drive
        reg [35:0] word;
        if (read_now) begin
            word = read_word;
            #(T_DOH);
            output_on   = 1'b1;
            output_word = unknown(0);
            #(T_CO - T_DOH);
            output_word = word;
        end else if (output_on) begin
            #(T_DOH);
            output_word = unknown(0);
            #(T_CO - T_DOH);
            output_on = 1'b0;
        end
    end

    always @(output_on or output_word or oe_n) begin
        dq_drive = output_on && oe_n === 1'b0;
        dq_out   = output_word;
    end

endmodule
