`include "loge_defs.vh"

module loge_sram_phy #(
    parameter WRITE_LAG = 2,
    parameter READ_LAG  = 3
) (
    input  wire        clk,
    input  wire        clk_pin,
    input  wire        rst_n,
    // request FIFO read side
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [55:0] req_data,
    // response FIFO write side
    output wire        rsp_valid,
    output wire [35:0] rsp_data,
    // sweep
    input  wire        sweep_tick,
    input  wire        sweep_enable,
    input  wire [2:0]  age_limit,
    output reg         sweep_visited,
    output reg         sweep_removed,
    // pins
    output wire        sram_clk_out,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_n,
    output wire [3:0]  sram_bw_n,
    output wire        sram_zz
);

    localparam DEPTH = READ_LAG + 1;

    localparam SWEEP_IDLE  = 2'd0;
    localparam SWEEP_READ3 = 2'd1;
    localparam SWEEP_WAIT  = 2'd2;

    // issue stage, loaded into the I/O cells on the next edge
    reg        issue_valid, issue_write, issue_sweep;
    reg [18:0] issue_addr;
    reg [35:0] issue_wdata;

    // operations in flight, stage j holds the one whose address left j - 1 edges ago
    reg [DEPTH:1] stage_valid, stage_write, stage_sweep, stage_word3;
    reg [35:0]    stage_wdata [1:WRITE_LAG];

    // A write the SRAM has taken must get its data even when a reset begins in between,
    // so the drive pipe is never reset and empties on its own behind the held issue stage.
    // verilator lint_off PROCASSINIT
    reg [WRITE_LAG:1] stage_drive = {WRITE_LAG{1'b0}};
    // verilator lint_on PROCASSINIT

    wire [35:0] dq_q;

    // ageing sweep, one visit per tick from event_clk: read words 0 and 3 and write back
    // at most one word with nothing else issued in between, so the visit is atomic
    reg [1:0]  sweep_state;
    reg        sweep_pending;
    reg [16:0] sweep_entry;
    reg [35:0] sweep_word0;

    wire captured       = stage_valid[DEPTH];
    wire sweep_captured = captured && stage_sweep[DEPTH];
    wire sweep_start    = (sweep_state == SWEEP_IDLE) && sweep_pending && sweep_enable;
    wire sweep_decide   = (sweep_state == SWEEP_WAIT) && sweep_captured && stage_word3[DEPTH];

    wire        unused_function = &{1'b0, sweep_word0[`FT_FUNC]};
    wire        entry_valid  = sweep_word0[`FT_VALID];
    wire [2:0]  idle_age     = dq_q[`METER_AGE];
    wire [32:0] quarantine   = sweep_word0[32:0];
    reg         sweep_write;
    reg [1:0]   sweep_write_word;
    reg [35:0]  sweep_write_data;

    always @(*) begin
        sweep_write      = 1'b0;
        sweep_write_word = 2'd0;
        sweep_write_data = 36'd0;
        if (entry_valid) begin
            sweep_write = 1'b1;
            if (idle_age >= age_limit)
                sweep_write_data = {3'b000, 33'd2};
            else begin
                sweep_write_word = 2'd3;
                sweep_write_data = {idle_age + 3'd1, dq_q[`METER_STATE]};
            end
        end else if (quarantine != 33'd0) begin
            sweep_write      = 1'b1;
            sweep_write_data = {3'b000, quarantine - 33'd1};
        end
    end

    // One idle cycle wherever the direction changes. After a read the SRAM must release
    // the bus before the write data is driven, and after a write the ECP5 must release it
    // before the SRAM drives read data, because sram_oe_n alone falls too late for that.
    wire turnaround  = issue_valid && (req_data[55] != issue_write);
    wire sweep_issue = sweep_start && !(issue_valid && issue_write);

    assign req_ready = rst_n && (sweep_state == SWEEP_IDLE) && !sweep_start && !turnaround;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_write   <= 1'b0;
            issue_sweep   <= 1'b0;
            sweep_state   <= SWEEP_IDLE;
            sweep_pending <= 1'b0;
            sweep_entry   <= 17'd0;
            sweep_visited <= 1'b0;
            sweep_removed <= 1'b0;
        end else begin
            sweep_visited <= sweep_decide;
            sweep_removed <= sweep_decide && entry_valid && idle_age >= age_limit;
            if (sweep_tick)
                sweep_pending <= 1'b1;

            issue_valid <= 1'b0;
            issue_write <= 1'b0;
            issue_sweep <= 1'b0;
            case (sweep_state)
                SWEEP_IDLE:
                    if (sweep_issue) begin
                        sweep_pending <= 1'b0;
                        sweep_state   <= SWEEP_READ3;
                        issue_valid   <= 1'b1;
                        issue_sweep   <= 1'b1;
                    end else if (req_valid && req_ready) begin
                        issue_valid <= 1'b1;
                        issue_write <= req_data[55];
                    end
                SWEEP_READ3: begin
                    sweep_state <= SWEEP_WAIT;
                    issue_valid <= 1'b1;
                    issue_sweep <= 1'b1;
                end
                default:
                    if (sweep_decide) begin
                        sweep_state <= SWEEP_IDLE;
                        sweep_entry <= sweep_entry + 1'b1;
                        issue_valid <= sweep_write;
                        issue_write <= sweep_write;
                        issue_sweep <= 1'b1;
                    end
            endcase
        end

    always @(posedge clk) begin
        case (sweep_state)
            SWEEP_IDLE: begin
                issue_addr  <= sweep_start ? {sweep_entry, 2'd0} : req_data[54:36];
                issue_wdata <= req_data[35:0];
            end
            SWEEP_READ3:
                issue_addr <= {sweep_entry, 2'd3};
            default: begin
                issue_addr  <= {sweep_entry, sweep_write_word};
                issue_wdata <= sweep_write_data;
            end
        endcase

        if (sweep_captured && !stage_word3[DEPTH])
            sweep_word0 <= dq_q;
    end

    // pipeline behind the pins
    integer j;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_valid <= {DEPTH{1'b0}};
            stage_write <= {DEPTH{1'b0}};
            stage_sweep <= {DEPTH{1'b0}};
            stage_word3 <= {DEPTH{1'b0}};
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:1], issue_valid};
            stage_write <= {stage_write[DEPTH-1:1], issue_write};
            stage_sweep <= {stage_sweep[DEPTH-1:1], issue_sweep};
            stage_word3 <= {stage_word3[DEPTH-1:1], issue_addr[1:0] == 2'd3};
        end

    always @(posedge clk) begin
        stage_drive    <= {stage_drive[WRITE_LAG-1:1], issue_valid && issue_write};
        stage_wdata[1] <= issue_wdata;
        for (j = 2; j <= WRITE_LAG; j = j + 1)
            stage_wdata[j] <= stage_wdata[j-1];
    end

    assign rsp_valid = captured && !stage_sweep[DEPTH];
    assign rsp_data  = stage_write[DEPTH] ? 36'd0 : dq_q;

    loge_sram_pins pins (
        .clk(clk), .clk_pin(clk_pin), .rst_n(rst_n),
        .addr_d(issue_addr),
        .ce_n_d(!issue_valid),
        .we_n_d(!(issue_valid && issue_write)),
        .bw_n_d((issue_valid && issue_write) ? 4'h0 : 4'hF),
        .dq_d(stage_wdata[WRITE_LAG]),
        .dq_drive_d(stage_drive[WRITE_LAG]),
        .dq_q(dq_q),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n), .sram_zz(sram_zz)
    );

endmodule
