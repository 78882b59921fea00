`include "loge_defs.vh"

module loge_sram_ctrl #(
    parameter WRITE_LAG = 2,
    parameter READ_LAG  = 3
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              sram_clk,
    input  wire                              sram_clk_pin,
    input  wire                              sram_rst_n,
    // requesters, lookup 0 to 3, policer 0 and 1, learn, register bus
    input  wire [`SRQ_COUNT-1:0]             req_valid,
    output wire [`SRQ_COUNT-1:0]             req_ready,
    input  wire [`SRQ_COUNT-1:0]             req_write,
    input  wire [`SRQ_COUNT*`SRAM_ADDR_W-1:0] req_addr,
    input  wire [`SRQ_COUNT*`SRAM_DATA_W-1:0] req_wdata,
    output reg  [`SRQ_COUNT-1:0]             rsp_valid,
    output reg  [`SRAM_DATA_W-1:0]           rsp_data,
    output reg                               rsp_error,
    // learn requester: the core of the request, a request that is not issued to the
    // SRAM, and a word-0 write reported to the scheduler as issued
    input  wire [1:0]                        learn_core,
    input  wire                              learn_drop,
    input  wire                              learn_issued,
    output reg                               learn_write_done,
    output reg  [1:0]                        learn_write_core,
    output wire                              sram_up,
    output wire                              sweep_visited,
    output wire                              sweep_removed,
    // ageing sweep settings
    input  wire                              sweep_enable,
    input  wire [4:0]                        tick_shift,
    input  wire [2:0]                        age_limit,
    // pins
    output wire                              sram_clk_out,
    output wire [18:0]                       sram_addr,
    inout  wire [35:0]                       sram_dq,
    output wire                              sram_ce_n,
    output wire                              sram_we_n,
    output wire                              sram_oe_n,
    output wire                              sram_adv_n,
    output wire [3:0]                        sram_bw_n,
    output wire                              sram_zz
);

    // Both FIFO sides reset when either domain does. The event side takes the sram_clk
    // reset as a synchronous clear (sram_up), which also starts the flush below. Every
    // reset lasts 16 osc_clk cycles, so the copy never misses one.
    /* verilator lint_off SYNCASYNCNET */
    wire sram_arst_n = rst_n && sram_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire phy_rst_n;

    loge_reset_copy sram_copy (.clk(clk), .arst_n(sram_arst_n), .rst_n(sram_up));
    loge_reset_sync sram_side (.clk(sram_clk), .arst_n(sram_arst_n), .rst_n(phy_rst_n));

    // outstanding requests in issue order; an SRAM reset answers all of them with an error
    wire       tag_full, tag_empty;
    wire       unused_tag_full = tag_full;
    wire       answered;
    wire [6:0] tag_head;
    reg        flushing;

    wire       unused_request_ready;
    wire       response_valid;
    wire [35:0] response_data;

    // The grant is registered, so ready is a flop at every requester. A request that
    // is picked was valid a cycle earlier without a handshake, so it is still there
    // when ready rises. A requester granted in this cycle is left out of the next pick
    // because its following request is not known yet.
    reg  [`SRQ_COUNT-1:0] grant;
    wire [`SRQ_COUNT-1:0] pick;
    reg  [4:0]            outstanding;

    wire issued = grant != {`SRQ_COUNT{1'b0}};

    // a dropped learn request takes a tag but never reaches the SRAM, so it is answered
    // in its turn among the learn requests
    wire grant_drop = grant[`SRQ_LEARN] && learn_drop;
    wire head_drop  = !tag_empty && tag_head[2];

    // every request in the request FIFO also holds a tag, so with a free tag the FIFO
    // has room; a request granted as an SRAM reset begins is dropped by the FIFO and
    // answered by the flush
    loge_rr_arbiter #(.N(`SRQ_COUNT)) arbiter (
        .clk(clk), .rst_n(rst_n),
        .enable(!flushing && (outstanding + {4'd0, issued} < 5'd16)),
        .request(req_valid & ~grant), .grant(pick)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            grant <= {`SRQ_COUNT{1'b0}};
        else
            grant <= pick;

    assign req_ready = grant;

    reg                     grant_write;
    reg [`SRAM_ADDR_W-1:0]  grant_addr;
    reg [`SRAM_DATA_W-1:0]  grant_wdata;
    reg [2:0]               grant_id;
    integer r;
    always @(*) begin
        grant_write = 1'b0;
        grant_addr  = {`SRAM_ADDR_W{1'b0}};
        grant_wdata = {`SRAM_DATA_W{1'b0}};
        grant_id    = 3'd0;
        for (r = 0; r < `SRQ_COUNT; r = r + 1)
            if (grant[r]) begin
                grant_write = grant_write | req_write[r];
                grant_addr  = grant_addr | req_addr[r*`SRAM_ADDR_W +: `SRAM_ADDR_W];
                grant_wdata = grant_wdata | req_wdata[r*`SRAM_DATA_W +: `SRAM_DATA_W];
                grant_id    = grant_id | r[2:0];
            end
    end

    wire grant_issued = grant[`SRQ_LEARN] && learn_issued;

    loge_engine_fifo #(.WIDTH(7), .ADDR_WIDTH(4)) tags (
        .clk(clk), .rst_n(rst_n),
        .push(issued),
        .push_data({grant_id, grant_issued, grant_drop, learn_core}),
        .full(tag_full),
        .pop(answered), .pop_data(tag_head), .empty(tag_empty)
    );

    assign answered = (flushing || head_drop || response_valid) && !tag_empty;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            outstanding <= 5'd0;
        else
            outstanding <= outstanding + {4'd0, issued} - {4'd0, answered};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            flushing         <= 1'b1;
            rsp_valid        <= {`SRQ_COUNT{1'b0}};
            rsp_error        <= 1'b0;
            learn_write_done <= 1'b0;
            learn_write_core <= 2'd0;
        end else begin
            flushing         <= !sram_up || (flushing && !tag_empty);
            rsp_valid        <= {`SRQ_COUNT{1'b0}};
            learn_write_done <= 1'b0;
            if (answered) begin
                rsp_valid[tag_head[6:4]] <= 1'b1;
                rsp_error                <= flushing || head_drop;
                learn_write_done         <= tag_head[6:4] == `SRQ_LEARN && tag_head[3];
                learn_write_core         <= tag_head[1:0];
            end
        end

    always @(posedge clk)
        rsp_data <= response_data;

    // crossing
    wire        phy_req_valid, phy_req_ready;
    wire [55:0] phy_req_data;
    wire        phy_rsp_valid;
    wire [35:0] phy_rsp_data;

    wire [4:0] unused_request_level_wr, unused_request_level_rd;
    wire [5:0] unused_response_level_wr, unused_response_level_rd;
    wire       unused_response_ready;

    loge_async_fifo #(.WIDTH(56), .ADDR_WIDTH(4)) requests (
        .wr_clk(clk), .wr_rst_n(rst_n), .wr_run(sram_up),
        .wr_valid(issued && !grant_drop), .wr_ready(unused_request_ready),
        .wr_data({grant_write, grant_addr, grant_wdata}),
        .wr_level(unused_request_level_wr),
        .rd_clk(sram_clk), .rd_rst_n(phy_rst_n), .rd_run(1'b1),
        .rd_valid(phy_req_valid), .rd_ready(phy_req_ready), .rd_data(phy_req_data),
        .rd_level(unused_request_level_rd)
    );

    // 32 deep for 16 outstanding, so a response never waits for the read pointer to
    // cross, and small enough to stay in LUT RAM
    loge_async_fifo #(.WIDTH(36), .ADDR_WIDTH(5), .READ_LAG(1)) responses (
        .wr_clk(sram_clk), .wr_rst_n(phy_rst_n), .wr_run(1'b1),
        .wr_valid(phy_rsp_valid), .wr_ready(unused_response_ready), .wr_data(phy_rsp_data),
        .wr_level(unused_response_level_wr),
        .rd_clk(clk), .rd_rst_n(rst_n), .rd_run(sram_up),
        .rd_valid(response_valid), .rd_ready(!flushing && !head_drop), .rd_data(response_data),
        .rd_level(unused_response_level_rd)
    );

    // sweep pacing, one visit every 2^(tick_shift - 7) - 1 cycles
    reg  [9:0] pace_count;
    reg        pace_tick;
    wire [9:0] pace_period = (10'd1 << (tick_shift - 5'd7)) - 10'd2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pace_count <= 10'd0;
            pace_tick  <= 1'b0;
        end else begin
            pace_tick <= 1'b0;
            if (pace_count >= pace_period) begin
                pace_count <= 10'd0;
                pace_tick  <= 1'b1;
            end else
                pace_count <= pace_count + 1'b1;
        end

    wire sweep_tick, sweep_enable_sram;
    wire [2:0] age_limit_sram;

    loge_pulse_sync pace_crossing (
        .src_clk(clk), .src_rst_n(rst_n), .src_pulse(pace_tick),
        .dst_clk(sram_clk), .dst_rst_n(phy_rst_n), .dst_pulse(sweep_tick)
    );
    // quasi-static settings
    loge_sync #(.WIDTH(4)) settings (
        .clk(sram_clk), .rst_n(phy_rst_n), .d({sweep_enable, age_limit}), .q({sweep_enable_sram, age_limit_sram})
    );

    wire phy_visited, phy_removed;

    loge_pulse_sync visit_crossing (
        .src_clk(sram_clk), .src_rst_n(phy_rst_n), .src_pulse(phy_visited),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(sweep_visited)
    );
    loge_pulse_sync removal_crossing (
        .src_clk(sram_clk), .src_rst_n(phy_rst_n), .src_pulse(phy_removed),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(sweep_removed)
    );

    loge_sram_phy #(.WRITE_LAG(WRITE_LAG), .READ_LAG(READ_LAG)) phy (
        .clk(sram_clk), .clk_pin(sram_clk_pin), .rst_n(phy_rst_n),
        .req_valid(phy_req_valid), .req_ready(phy_req_ready), .req_data(phy_req_data),
        .rsp_valid(phy_rsp_valid), .rsp_data(phy_rsp_data),
        .sweep_tick(sweep_tick), .sweep_enable(sweep_enable_sram), .age_limit(age_limit_sram),
        .sweep_visited(phy_visited), .sweep_removed(phy_removed),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n), .sram_zz(sram_zz)
    );

endmodule
