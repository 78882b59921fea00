`timescale 1ns/1ps

// pipelined no-bus-latency SRAM: address at edge t, read data driven after edge t+1,
// write data sampled at edge t+2, a read right behind a write of the same word sees it
module zbt_sram_model (
    input  wire        clk,
    input  wire [18:0] addr,
    inout  wire [35:0] dq,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        adv_n,
    input  wire [3:0]  bw_n,
    input  wire        zz
);

    reg [35:0] memory [0:524287];
    reg        p1_valid, p1_write, p2_valid, p2_write;
    reg [18:0] p1_addr, p2_addr;
    reg [35:0] out_data;
    reg        out_enable;
    reg        last_read, last_idle_after_read;

    integer reads, writes, errors, turnarounds, read_contentions, i;

    // address of read n at read_addr[n % 64]
    reg [18:0] read_addr [0:63];

    // a cleared table, as the slow path leaves it at start-up
    initial begin
        for (i = 0; i < 524288; i = i + 1)
            memory[i] = 36'd0;
        reads = 0; writes = 0; errors = 0; turnarounds = 0; read_contentions = 0;
        p1_valid = 0; p2_valid = 0; out_enable = 0; last_read = 0; last_idle_after_read = 0;
    end

    assign dq = (out_enable && !oe_n) ? out_data : 36'bz;

    always @(posedge clk) begin
        if (zz !== 1'b0) begin
            errors = errors + 1;
            $display("sram model: zz is %b", zz);
        end
        if (!ce_n && adv_n !== 1'b0) begin
            errors = errors + 1;
            $display("sram model: selected without adv_n low");
        end
        if (p2_valid && p2_write) begin
            if (oe_n !== 1'b1) begin
                errors = errors + 1;
                $display("sram model: oe_n low in a write data cycle at %t", $time);
            end
            if (^dq === 1'bx) begin
                errors = errors + 1;
                $display("sram model: write data unknown at %t", $time);
            end
            memory[p2_addr] <= dq;
            writes = writes + 1;
        end
        // the write data is still driven when a read data cycle starts right behind it
        if (p1_valid && !p1_write && p2_valid && p2_write) begin
            errors = errors + 1;
            read_contentions = read_contentions + 1;
            $display("sram model: read data cycle directly after a write data cycle at %t", $time);
        end
        if (p1_valid && !p1_write) begin
            out_data   <= (p2_valid && p2_write && p2_addr == p1_addr) ? dq : memory[p1_addr];
            out_enable <= 1'b1;
            read_addr[reads % 64] = p1_addr;
            reads = reads + 1;
        end else
            out_enable <= 1'b0;
        // a write command needs an idle cycle after a read command
        if (ce_n === 1'b0 && we_n === 1'b0) begin
            if (last_read) begin
                errors = errors + 1;
                $display("sram model: write directly after a read at %t", $time);
            end
            if (last_idle_after_read)
                turnarounds = turnarounds + 1;
        end
        last_idle_after_read = last_read && ce_n === 1'b1;
        last_read = ce_n === 1'b0 && we_n === 1'b1;

        p2_valid <= p1_valid;
        p2_write <= p1_write;
        p2_addr  <= p1_addr;
        p1_valid <= (ce_n === 1'b0);
        p1_write <= (we_n === 1'b0);
        p1_addr  <= addr;
        if (ce_n === 1'b0 && we_n === 1'b0 && bw_n !== 4'h0) begin
            errors = errors + 1;
            $display("sram model: partial write %b", bw_n);
        end
    end

endmodule
