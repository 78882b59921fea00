`include "loge_defs.vh"

module sched_regs #(
    parameter UPGRADE = 0
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     rb_valid,
    input  wire                     rb_write,
    // the block decode is outside, and no register is wider than 20 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`REG_ADDR_W-1:0]   rb_addr,
    input  wire [31:0]              rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                      rb_ack,
    output reg  [31:0]              rb_rdata,

    output reg  [11:0]              slow_allowance,
    output reg  [11:0]              latency_limit,
    output reg  [6:0]               egress_limit,
    output reg  [15:0]              egress_bytes,
    output reg  [9:0]               hold_window,
    output reg  [19:0]              detour_timeout,
    output reg  [11:0]              freeze_timeout,

    input  wire [4*16-1:0]          backlog,
    input  wire [4*7-1:0]           events_port,
    input  wire [5:0]               events_slow,
    input  wire [9:0]               events_used,
    input  wire [5:0]               hold_live,
    input  wire [4:0]               held_low,
    input  wire [4:0]               held_high,
    input  wire [4:0]               slots_low,
    input  wire [4:0]               slots_high,
    input  wire [31:0]              freezes,
    input  wire [31:0]              freeze_timeouts,
    input  wire [31:0]              detour_timeouts,
    input  wire [6:0]               fill_lookup,
    input  wire [7:0]               fill_police,
    input  wire [6:0]               fill_rewrite,
    input  wire [6:0]               fill_police2,
    input  wire                     tracker_stall,
    input  wire                     backoff_drop
);

    // peaks and event counters kept here, a write clears a peak
    reg [4:0]  peak_low, peak_high;
    reg [6:0]  peak_lookup, peak_rewrite, peak_police2;
    reg [7:0]  peak_police;
    reg [9:0]  peak_events;
    reg [31:0] tracker_busy;
    reg [31:0] backoffs;
    reg        tracker_stall_q;
    reg        backoff_drop_q;

    wire [11:0] offset = rb_addr[11:0];
    wire        write  = rb_valid && rb_write && !rb_ack;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slow_allowance <= (UPGRADE != 0) ? 12'd400 : 12'd475;
            latency_limit  <= 12'd1768;
            egress_limit   <= 7'd64;
            egress_bytes   <= 16'hffff;
            hold_window    <= 10'd187;
            detour_timeout <= 20'd62500;
            freeze_timeout <= 12'd625;
        end else if (write)
            case (offset)
                12'h000: slow_allowance <= rb_wdata[11:0];
                12'h004: latency_limit  <= rb_wdata[11:0];
                12'h008: egress_limit   <= rb_wdata[6:0];
                12'h00c: hold_window    <= rb_wdata[9:0];
                12'h010: detour_timeout <= rb_wdata[19:0];
                12'h014: freeze_timeout <= rb_wdata[11:0];
                12'h018: egress_bytes   <= rb_wdata[15:0];
                default: ;
            endcase

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            peak_low     <= 0;
            peak_high    <= 0;
            peak_lookup  <= 0;
            peak_police  <= 0;
            peak_rewrite <= 0;
            peak_police2 <= 0;
            peak_events  <= 0;
            tracker_busy <= 0;
            backoffs     <= 0;
            tracker_stall_q <= 1'b0;
            backoff_drop_q  <= 1'b0;
        end else begin
            tracker_stall_q <= tracker_stall;
            backoff_drop_q  <= backoff_drop;
            if (write && offset == 12'h048) begin
                peak_low  <= 0;
                peak_high <= 0;
            end else begin
                if (held_low > peak_low)
                    peak_low <= held_low;
                if (held_high > peak_high)
                    peak_high <= held_high;
            end
            if (write && offset == 12'h068) begin
                peak_lookup <= 0;
                peak_police <= 0;
            end else begin
                if (fill_lookup > peak_lookup)
                    peak_lookup <= fill_lookup;
                if (fill_police > peak_police)
                    peak_police <= fill_police;
            end
            if (write && offset == 12'h06c) begin
                peak_rewrite <= 0;
                peak_police2 <= 0;
            end else begin
                if (fill_rewrite > peak_rewrite)
                    peak_rewrite <= fill_rewrite;
                if (fill_police2 > peak_police2)
                    peak_police2 <= fill_police2;
            end
            if (write && offset == 12'h070)
                peak_events <= 0;
            else if (events_used > peak_events)
                peak_events <= events_used;
            tracker_busy <= tracker_busy + {31'd0, tracker_stall_q};
            backoffs     <= backoffs + {31'd0, backoff_drop_q};
        end

    reg [31:0] value;
    always @(*)
        case (offset)
            12'h000: value = {20'd0, slow_allowance};
            12'h004: value = {20'd0, latency_limit};
            12'h008: value = {25'd0, egress_limit};
            12'h00c: value = {22'd0, hold_window};
            12'h010: value = {12'd0, detour_timeout};
            12'h014: value = {20'd0, freeze_timeout};
            12'h018: value = {16'd0, egress_bytes};
            12'h020: value = {16'd0, backlog[15:0]};
            12'h024: value = {16'd0, backlog[31:16]};
            12'h028: value = {16'd0, backlog[47:32]};
            12'h02c: value = {16'd0, backlog[63:48]};
            12'h030: value = {25'd0, events_port[6:0]};
            12'h034: value = {25'd0, events_port[13:7]};
            12'h038: value = {25'd0, events_port[20:14]};
            12'h03c: value = {25'd0, events_port[27:21]};
            12'h040: value = {26'd0, events_slow};
            12'h044: value = {11'd0, held_high, 3'd0, held_low, 2'd0, hold_live};
            12'h048: value = {11'd0, peak_high, 3'd0, peak_low, 8'd0};
            12'h04c: value = {19'd0, slots_high, 3'd0, slots_low};
            12'h050: value = freezes;
            12'h054: value = freeze_timeouts;
            12'h058: value = detour_timeouts;
            12'h060: value = {8'd0, fill_police, 9'd0, fill_lookup};
            12'h064: value = {9'd0, fill_police2, 9'd0, fill_rewrite};
            12'h068: value = {8'd0, peak_police, 9'd0, peak_lookup};
            12'h06c: value = {9'd0, peak_police2, 9'd0, peak_rewrite};
            12'h070: value = {22'd0, peak_events};
            12'h074: value = tracker_busy;
            12'h078: value = backoffs;
            default: value = 32'd0;
        endcase

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack   <= rb_valid && !rb_ack;
            rb_rdata <= value;
        end

endmodule
