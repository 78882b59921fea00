`timescale 1ns/1ps

// pipelined no-turnaround SRAM, 512K x 36: address and command taken at edge n, read
// data driven from T_CO after edge n + 1 and held T_DOH after edge n + 2, write data
// taken at edge n + 2
module engines_sram #(
    parameter real T_CO  = 3.5,
    parameter real T_DOH = 1.5,
    parameter real T_HZ  = 3.5,
    parameter      IMAGE = "tests/cases/engines/sram.hex"
) (
    input  wire        clk,
    input  wire [18:0] addr,
    input  wire [35:0] dq_in,
    output wire [35:0] dq_out,
    output wire        dq_drive,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_n,
    input  wire [3:0]  bw_n,
    input  wire        zz
);

    reg [35:0] memory [0:524287];

    integer reads, writes, errors, turnarounds, turnaround_errors, oe_errors;
    integer read_turnarounds, read_turnaround_errors;

    // write log, read back by the testbench
    localparam LOG_SIZE = 4096;
    reg [18:0] log_addr [0:LOG_SIZE-1];
    reg [35:0] log_data [0:LOG_SIZE-1];
    realtime   log_time [0:LOG_SIZE-1];
    integer    log_count;

    // address of read n at read_addr[n % LOG_SIZE]
    reg [18:0] read_addr [0:LOG_SIZE-1];

    // operations taken at the last two edges
    reg        op_valid [0:1];
    reg        op_write [0:1];
    reg [18:0] op_addr  [0:1];
    realtime   op_time;

    reg        out_on;
    reg        last_read, write_ended;
    reg [35:0] out_word;

    task reload;
        integer i;
        begin
            for (i = 0; i < 524288; i = i + 1)
                memory[i] = 36'd0;
            $readmemh(IMAGE, memory);
        end
    endtask

    initial begin
        reads = 0;
        writes = 0;
        errors = 0;
        turnarounds = 0;
        last_read = 1'b0;
        write_ended = 1'b0;
        turnaround_errors = 0;
        read_turnarounds = 0;
        read_turnaround_errors = 0;
        oe_errors = 0;
        log_count = 0;
        op_valid[0] = 1'b0;
        op_valid[1] = 1'b0;
        op_write[0] = 1'b0;
        op_write[1] = 1'b0;
        out_on = 1'b0;
        out_word = 36'd0;
        op_time = 0;
        reload;
    end

    task complain(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("sram model: %0s at %0t", text, $realtime);
        end
    endtask

    always @(posedge clk) begin
        // a read data cycle that starts as a write data cycle ends meets the write data
        // still driven by the ECP5
        if (op_valid[0] && !op_write[0] && (write_ended || (op_valid[1] && op_write[1]))) begin
            read_turnarounds = read_turnarounds + 1;
            if (op_valid[1] && op_write[1])
                read_turnaround_errors = read_turnaround_errors + 1;
        end
        write_ended = op_valid[1] && op_write[1];

        if (op_valid[1] && op_write[1]) begin
            if (^dq_in === 1'bx)
                complain("unknown write data");
            memory[op_addr[1]] = dq_in;
            writes = writes + 1;
            if (oe_n !== 1'b1)
                oe_errors = oe_errors + 1;
            if (log_count < LOG_SIZE) begin
                log_addr[log_count] = op_addr[1];
                log_data[log_count] = dq_in;
                log_time[log_count] = $realtime;
                log_count = log_count + 1;
            end
        end

        if (op_valid[0] && !op_write[0]) begin
            out_on   <= #(T_DOH) 1'b1;
            out_word <= #(T_DOH) 36'bx;
            out_word <= #(T_CO) memory[op_addr[0]];
        end else if (out_on) begin
            out_word <= #(T_DOH) 36'bx;
            out_on   <= #(T_HZ) 1'b0;
        end

        op_valid[1] = op_valid[0];
        op_write[1] = op_write[0];
        op_addr[1]  = op_addr[0];
        op_valid[0] = 1'b0;

        if (zz !== 1'b0)
            complain("zz not low");
        if (ce_n === 1'b0) begin
            if (adv_n !== 1'b0)
                complain("adv_n not low on an access");
            if (we_n === 1'b0 && bw_n !== 4'b0000)
                complain("partial write");
            if (^{addr, we_n} === 1'bx)
                complain("unknown address or write enable");
            // a write right after a read would drive its data as the read data turns off
            if (we_n === 1'b0 && last_read) begin
                turnarounds = turnarounds + 1;
                if (op_valid[1] && !op_write[1])
                    turnaround_errors = turnaround_errors + 1;
            end
            last_read = we_n !== 1'b0;
            op_valid[0] = 1'b1;
            op_write[0] = we_n === 1'b0;
            op_addr[0]  = addr;
            op_time     = $realtime;
            if (we_n !== 1'b0) begin
                read_addr[reads % LOG_SIZE] = addr;
                reads = reads + 1;
            end
        end else if (ce_n !== 1'b1)
            complain("unknown chip enable");
    end

    assign dq_drive = out_on && oe_n === 1'b0;
    assign dq_out   = out_word;

endmodule
