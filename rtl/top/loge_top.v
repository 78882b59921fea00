`include "loge_defs.vh"

module loge_top #(
    parameter UPGRADE_IMAGE    = 0,
    parameter SRAM_PIN_PHASE   = 180,
    parameter QSPI_DUMMY       = 32,
    parameter BUS_TIMEOUT      = 64,
    parameter WATCHDOG_TICK    = 25000,
    parameter WATCHDOG_TIMEOUT = 1000,
    parameter WATCHDOG_STARTUP = 10000
) (
    input  wire        osc_clk,

    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire [3:0]  phy_reset_n,

    output wire        sram_clk_out,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_n,
    output wire [3:0]  sram_bw_n,
    output wire        sram_zz,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,

    output wire        relay_inline,
    output wire        prog_n
);

    // clocks and resets
    wire tx_clk, tx_clk90, sram_clk, sram_clk_pin, event_clk, core_clk;
    wire pll_a_lock, pll_b_lock;
    wire osc_rst_n, event_rst_n, core_rst_n, sram_rst_n, tx_rst_n;
    wire [3:0] soft_request;
    wire [15:0] lock_losses;

    loge_clocks #(.SRAM_PIN_PHASE(SRAM_PIN_PHASE)) clocks (
        .osc_clk(osc_clk),
        .tx_clk(tx_clk),
        .tx_clk90(tx_clk90),
        .sram_clk(sram_clk),
        .sram_clk_pin(sram_clk_pin),
        .pll_a_lock(pll_a_lock),
        .event_clk(event_clk),
        .core_clk(core_clk),
        .pll_b_lock(pll_b_lock)
    );

    loge_reset_gen resets (
        .osc_clk(osc_clk),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .soft_request(soft_request),
        .event_clk(event_clk),
        .core_clk(core_clk),
        .sram_clk(sram_clk),
        .tx_clk(tx_clk),
        .osc_rst_n(osc_rst_n),
        .event_rst_n(event_rst_n),
        .core_rst_n(core_rst_n),
        .sram_rst_n(sram_rst_n),
        .tx_rst_n(tx_rst_n),
        .lock_losses(lock_losses)
    );

    // The transmit frame accounting is reset at configuration only, as the statistics are.
    // Its reset is synchronous, so event_clk has no asynchronous reset but event_rst_n.
    wire count_rst_n;

    loge_reset_copy count_copy (.clk(event_clk), .arst_n(osc_rst_n), .rst_n(count_rst_n));

    // event time
    reg [`TIME_W-1:0] now;

    always @(posedge event_clk or negedge event_rst_n)
        if (!event_rst_n)
            now <= {`TIME_W{1'b0}};
        else
            now <= now + 1'b1;

    // ports, seen as down by the aggregator while receive is off or in reset and by egress
    // while transmit is off
    wire [3:0]       link_up;
    wire [3:0]       rx_run, tx_enable;
    wire [3:0]       rx_up = link_up & rx_run;
    wire [3:0]       tx_up = link_up & tx_enable;
    wire [3:0]       rxf_valid, rxf_ready, rxf_sof, rxf_eof;
    wire [4*32-1:0]  rxf_data;
    wire [4*2-1:0]   rxf_bytes;
    wire [4*3-1:0]   rxf_status;
    wire [3:0]       txf_valid, txf_ready, txf_sof, txf_eof;
    wire [4*32-1:0]  txf_data;
    wire [4*2-1:0]   txf_bytes;
    wire [4*3-1:0]   txf_status;
    wire [4*16-1:0]  tx_fifo_bytes;
    wire [3:0]       tx_stat_valid;
    wire [4*5-1:0]   tx_stat_cause;
    wire [4*`LEN_W-1:0] tx_stat_bytes;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            loge_port_mac mac (
                .clk(event_clk),
                .rst_n(event_rst_n),
                .count_rst_n(count_rst_n),
                .tx_clk(tx_clk),
                .tx_clk90(tx_clk90),
                .tx_rst_n(tx_rst_n),
                .rx_enable(rx_run[p]),
                .rgmii_rxc(rgmii_rxc[p]),
                .rgmii_rx_ctl(rgmii_rx_ctl[p]),
                .rgmii_rxd(rgmii_rxd[4*p +: 4]),
                .rgmii_txc(rgmii_txc[p]),
                .rgmii_tx_ctl(rgmii_tx_ctl[p]),
                .rgmii_txd(rgmii_txd[4*p +: 4]),
                .link_up(link_up[p]),
                .rxf_valid(rxf_valid[p]),
                .rxf_ready(rxf_ready[p]),
                .rxf_data(rxf_data[32*p +: 32]),
                .rxf_bytes(rxf_bytes[2*p +: 2]),
                .rxf_sof(rxf_sof[p]),
                .rxf_eof(rxf_eof[p]),
                .rxf_status(rxf_status[3*p +: 3]),
                .txf_valid(txf_valid[p]),
                .txf_ready(txf_ready[p]),
                .txf_data(txf_data[32*p +: 32]),
                .txf_bytes(txf_bytes[2*p +: 2]),
                .txf_sof(txf_sof[p]),
                .txf_eof(txf_eof[p]),
                .txf_status(txf_status[3*p +: 3]),
                .tx_fifo_bytes(tx_fifo_bytes[16*p +: 16]),
                .tx_stat_valid(tx_stat_valid[p]),
                .tx_stat_cause(tx_stat_cause[5*p +: 5]),
                .tx_stat_bytes(tx_stat_bytes[`LEN_W*p +: `LEN_W])
            );
        end
    endgenerate

    // scheduler and frame path
    wire [3:0]                  adm_valid, adm_ready;
    wire [4*`BASE_W-1:0]        adm_base;
    wire                        adm_accept;
    wire                        hdr_release_valid;
    wire [1:0]                  hdr_release_port;
    wire [`HDR_SLOT_W-1:0]      hdr_release_slot;
    wire                        free_valid, free_ready;
    wire [`CELL_W-1:0]          free_head;
    wire [3:0]                  eg_valid, eg_ready;
    wire [`EVENT_W-1:0]         eg_event;
    wire [`BASE_W-1:0]          eg_base;
    wire [`EDIT_W-1:0]          eg_edit;
    wire [3:0]                  eg_done_valid;
    wire [4*`EVENT_W-1:0]       eg_done_event;
    wire [4*16-1:0]             tx_backlog;

    // header windows
    wire [3:0]                  hw_rd_en;
    wire [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr;
    wire [4*64-1:0]             hw_rd_data;

    // stage workers
    wire [3:0]                  parse_disp_valid, parse_disp_ready, parse_done_valid, parse_done_ready;
    wire [`EVENT_W-1:0]         parse_disp_event;
    wire [`HDR_SLOT_W+`LEN_W-1:0] parse_disp_data;
    wire [4*`EVENT_W-1:0]       parse_done_event;
    wire [4*`STATUS_W-1:0]      parse_done_status;
    wire [4*`PR_W-1:0]          parse_done_data;
    wire [3:0]                  lookup_disp_valid, lookup_disp_ready, lookup_done_valid, lookup_done_ready;
    wire [`EVENT_W-1:0]         lookup_disp_event;
    wire [`KEY_W-1:0]           lookup_disp_data;
    wire [4*`EVENT_W-1:0]       lookup_done_event;
    wire [4*`STATUS_W-1:0]      lookup_done_status;
    wire [4*`LR_W-1:0]          lookup_done_data;
    wire [1:0]                  police_disp_valid, police_disp_ready, police_done_valid, police_done_ready;
    wire [`EVENT_W-1:0]         police_disp_event;
    wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data;
    wire [2*`EVENT_W-1:0]       police_done_event;
    wire [2*`STATUS_W-1:0]      police_done_status;
    wire [2*2-1:0]              police_done_data;
    wire                        police2_disp_valid, police2_disp_ready, police2_done_valid, police2_done_ready;
    wire [`EVENT_W-1:0]         police2_disp_event, police2_done_event;
    wire [45:0]                 police2_disp_data;
    wire [`STATUS_W-1:0]        police2_done_status;
    wire [1:0]                  police2_done_data;
    wire [3:0]                  rewrite_disp_valid, rewrite_disp_ready, rewrite_done_valid, rewrite_done_ready;
    wire [`EVENT_W-1:0]         rewrite_disp_event;
    wire [2+`ACTION_W+`PR_W+2-1:0] rewrite_disp_data;
    wire [4*`EVENT_W-1:0]       rewrite_done_event;
    wire [4*`STATUS_W-1:0]      rewrite_done_status;
    wire [4*`EDIT_W-1:0]        rewrite_done_data;
    wire [4*`ACTION_W-1:0]      default_action;

    // slow path
    wire                        sp_req_valid, sp_req_ready;
    wire [1:0]                  sp_req_core, sp_req_reason;
    wire [`EVENT_W-1:0]         sp_req_event;
    wire [`BASE_W-1:0]          sp_req_base;
    wire [`PR_W-1:0]            sp_req_pr;
    wire                        sp_rsp_valid, sp_rsp_ready;
    wire [1:0]                  sp_rsp_core;
    wire [`EVENT_W-1:0]         sp_rsp_event;
    wire [1:0]                  sp_rsp_verdict;
    wire [`LR_W-1:0]            sp_rsp_lr;
    wire [3:0]                  sp_core_reset;
    wire                        sp_freeze_valid, sp_freeze_ready;
    wire [`BUCKET_W-1:0]        sp_freeze_bucket;
    wire [1:0]                  sp_freeze_core;
    wire                        sp_thaw_valid;
    wire [1:0]                  sp_thaw_core;
    wire                        sp_orig_valid, sp_orig_ready;
    wire [`BASE_W-1:0]          sp_orig_base;
    wire [1:0]                  sp_orig_port;
    wire                        learn_req_valid, learn_req_ready, learn_req_write;
    wire [`SRAM_ADDR_W-1:0]     learn_req_addr;
    wire [`SRAM_DATA_W-1:0]     learn_req_wdata;
    wire                        learn_rsp_valid, learn_rsp_error, learn_write_done;
    wire [`SRAM_DATA_W-1:0]     learn_rsp_data;
    wire [1:0]                  learn_req_core, learn_write_core, learn_issue_core;
    wire [3:0]                  learn_open;
    wire                        learn_issue_valid;
    wire                        sp_alloc_valid, sp_alloc_ready, sp_alloc_rvalid;
    wire [`CELL_W-1:0]          sp_alloc_cell;
    wire                        sp_link_valid;
    wire [`CELL_W-1:0]          sp_link_cell, sp_link_next;
    wire                        sp_free_valid, sp_free_ready;
    wire [`CELL_W-1:0]          sp_free_cell;
    wire                        sp_buf_valid, sp_buf_ready, sp_buf_write, sp_buf_rvalid;
    wire [`BUF_ADDR_W-1:0]      sp_buf_addr;
    wire [`BUF_DATA_W-1:0]      sp_buf_wdata, sp_buf_rdata;
    wire                        sp_buf_rerror;
    wire                        firmware_kick;
    wire                        heartbeat;
    wire                        freeze_expired, word_uncorrectable, link_fault, sram_error;

    // register bus: global, sched, buffer, engines, watchdog, stats, slow
    localparam BLOCKS = 7;
    wire                        rb_write;
    wire [`REG_ADDR_W-1:0]      rb_addr;
    wire [31:0]                 rb_wdata;
    wire [BLOCKS-1:0]           rb_valid, rb_ack;
    wire [32*BLOCKS-1:0]        rb_rdata;

    // statistics sources: scheduler 3, engines 3 (the subscriber colours of the upgrade in
    // the place of the scheduler's fourth port, which never counts), frame path 8,
    // transmit macs 4
    wire [3:0]                  sched_stat_valid;
    wire [4*`STAT_ID_W-1:0]     sched_stat_id;
    wire [4*`LEN_W-1:0]         sched_stat_bytes;
    wire [2:0]                  engine_stat_valid;
    wire [3*`STAT_ID_W-1:0]     engine_stat_id;
    wire [3*`LEN_W-1:0]         engine_stat_bytes;
    wire [7:0]                  frame_stat_valid;
    wire [8*`STAT_ID_W-1:0]     frame_stat_id;
    wire [8*`LEN_W-1:0]         frame_stat_bytes;
    wire [4*`STAT_ID_W-1:0]     tx_stat_id;
    wire                        unused_sched_stat = ^{sched_stat_valid[3], sched_stat_id[3*`STAT_ID_W +: `STAT_ID_W],
                                                      sched_stat_bytes[3*`LEN_W +: `LEN_W]};

    generate
        for (p = 0; p < 4; p = p + 1) begin : tx_id
            localparam [1:0] PORT = p;
            assign tx_stat_id[`STAT_ID_W*p +: `STAT_ID_W] = {2'b00, PORT, tx_stat_cause[5*p +: 5]};
        end
    endgenerate

    loge_scheduler #(.UPGRADE(UPGRADE_IMAGE)) scheduler (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .now(now),
        .adm_valid(adm_valid),
        .adm_ready(adm_ready),
        .adm_base(adm_base),
        .adm_accept(adm_accept),
        .hdr_release_valid(hdr_release_valid),
        .hdr_release_port(hdr_release_port),
        .hdr_release_slot(hdr_release_slot),
        .free_valid(free_valid),
        .free_ready(free_ready),
        .free_head(free_head),
        .parse_disp_valid(parse_disp_valid),
        .parse_disp_ready(parse_disp_ready),
        .parse_disp_event(parse_disp_event),
        .parse_disp_data(parse_disp_data),
        .parse_done_valid(parse_done_valid),
        .parse_done_ready(parse_done_ready),
        .parse_done_event(parse_done_event),
        .parse_done_status(parse_done_status),
        .parse_done_data(parse_done_data),
        .lookup_disp_valid(lookup_disp_valid),
        .lookup_disp_ready(lookup_disp_ready),
        .lookup_disp_event(lookup_disp_event),
        .lookup_disp_data(lookup_disp_data),
        .lookup_done_valid(lookup_done_valid),
        .lookup_done_ready(lookup_done_ready),
        .lookup_done_event(lookup_done_event),
        .lookup_done_status(lookup_done_status),
        .lookup_done_data(lookup_done_data),
        .police_disp_valid(police_disp_valid),
        .police_disp_ready(police_disp_ready),
        .police_disp_event(police_disp_event),
        .police_disp_data(police_disp_data),
        .police_done_valid(police_done_valid),
        .police_done_ready(police_done_ready),
        .police_done_event(police_done_event),
        .police_done_status(police_done_status),
        .police_done_data(police_done_data),
        .police2_disp_valid(police2_disp_valid),
        .police2_disp_ready(police2_disp_ready),
        .police2_disp_event(police2_disp_event),
        .police2_disp_data(police2_disp_data),
        .police2_done_valid(police2_done_valid),
        .police2_done_ready(police2_done_ready),
        .police2_done_event(police2_done_event),
        .police2_done_status(police2_done_status),
        .police2_done_data(police2_done_data),
        .rewrite_disp_valid(rewrite_disp_valid),
        .rewrite_disp_ready(rewrite_disp_ready),
        .rewrite_disp_event(rewrite_disp_event),
        .rewrite_disp_data(rewrite_disp_data),
        .rewrite_done_valid(rewrite_done_valid),
        .rewrite_done_ready(rewrite_done_ready),
        .rewrite_done_event(rewrite_done_event),
        .rewrite_done_status(rewrite_done_status),
        .rewrite_done_data(rewrite_done_data),
        .default_action(default_action),
        .sp_req_valid(sp_req_valid),
        .sp_req_ready(sp_req_ready),
        .sp_req_core(sp_req_core),
        .sp_req_event(sp_req_event),
        .sp_req_reason(sp_req_reason),
        .sp_req_base(sp_req_base),
        .sp_req_pr(sp_req_pr),
        .sp_rsp_valid(sp_rsp_valid),
        .sp_rsp_ready(sp_rsp_ready),
        .sp_rsp_core(sp_rsp_core),
        .sp_rsp_event(sp_rsp_event),
        .sp_rsp_verdict(sp_rsp_verdict),
        .sp_rsp_lr(sp_rsp_lr),
        .sp_core_reset(sp_core_reset),
        .sp_freeze_valid(sp_freeze_valid),
        .sp_freeze_ready(sp_freeze_ready),
        .sp_freeze_bucket(sp_freeze_bucket),
        .sp_freeze_core(sp_freeze_core),
        .sp_thaw_valid(sp_thaw_valid),
        .sp_thaw_core(sp_thaw_core),
        .sp_orig_valid(sp_orig_valid),
        .sp_orig_ready(sp_orig_ready),
        .sp_orig_base(sp_orig_base),
        .sp_orig_port(sp_orig_port),
        .learn_issue_valid(learn_issue_valid),
        .learn_issue_core(learn_issue_core),
        .learn_write_done(learn_write_done),
        .learn_write_core(learn_write_core),
        .learn_open(learn_open),
        .eg_valid(eg_valid),
        .eg_ready(eg_ready),
        .eg_event(eg_event),
        .eg_base(eg_base),
        .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid),
        .eg_done_event(eg_done_event),
        .link_up(tx_up),
        .tx_backlog(tx_backlog),
        .rb_valid(rb_valid[1]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[1]),
        .rb_rdata(rb_rdata[32*1 +: 32]),
        .stat_valid(sched_stat_valid),
        .stat_id(sched_stat_id),
        .stat_bytes(sched_stat_bytes),
        .heartbeat(heartbeat),
        .freeze_expired(freeze_expired)
    );

    loge_frame_path frame_path (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .now(now),
        .rxf_valid(rxf_valid),
        .rxf_ready(rxf_ready),
        .rxf_data(rxf_data),
        .rxf_bytes(rxf_bytes),
        .rxf_sof(rxf_sof),
        .rxf_eof(rxf_eof),
        .rxf_status(rxf_status),
        .txf_valid(txf_valid),
        .txf_ready(txf_ready),
        .txf_data(txf_data),
        .txf_bytes(txf_bytes),
        .txf_sof(txf_sof),
        .txf_eof(txf_eof),
        .txf_status(txf_status),
        .tx_fifo_bytes(tx_fifo_bytes),
        .rx_up(rx_up),
        .link_up(tx_up),
        .adm_valid(adm_valid),
        .adm_ready(adm_ready),
        .adm_base(adm_base),
        .adm_accept(adm_accept),
        .hdr_release_valid(hdr_release_valid),
        .hdr_release_port(hdr_release_port),
        .hdr_release_slot(hdr_release_slot),
        .free_valid(free_valid),
        .free_ready(free_ready),
        .free_head(free_head),
        .eg_valid(eg_valid),
        .eg_ready(eg_ready),
        .eg_event(eg_event),
        .eg_base(eg_base),
        .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid),
        .eg_done_event(eg_done_event),
        .tx_backlog(tx_backlog),
        .hw_rd_en(hw_rd_en),
        .hw_rd_addr(hw_rd_addr),
        .hw_rd_data(hw_rd_data),
        .sp_alloc_valid(sp_alloc_valid),
        .sp_alloc_ready(sp_alloc_ready),
        .sp_alloc_rvalid(sp_alloc_rvalid),
        .sp_alloc_cell(sp_alloc_cell),
        .sp_link_valid(sp_link_valid),
        .sp_link_cell(sp_link_cell),
        .sp_link_next(sp_link_next),
        .sp_free_valid(sp_free_valid),
        .sp_free_ready(sp_free_ready),
        .sp_free_cell(sp_free_cell),
        .sp_buf_valid(sp_buf_valid),
        .sp_buf_ready(sp_buf_ready),
        .sp_buf_write(sp_buf_write),
        .sp_buf_addr(sp_buf_addr),
        .sp_buf_wdata(sp_buf_wdata),
        .sp_buf_rvalid(sp_buf_rvalid),
        .sp_buf_rdata(sp_buf_rdata),
        .sp_buf_rerror(sp_buf_rerror),
        .rb_valid(rb_valid[2]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[2]),
        .rb_rdata(rb_rdata[32*2 +: 32]),
        .stat_valid(frame_stat_valid),
        .stat_id(frame_stat_id),
        .stat_bytes(frame_stat_bytes),
        .word_uncorrectable(word_uncorrectable),
        .link_fault(link_fault)
    );

    loge_engines #(.UPGRADE(UPGRADE_IMAGE)) engines (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .sram_clk(sram_clk),
        .sram_clk_pin(sram_clk_pin),
        .sram_rst_n(sram_rst_n),
        .hw_rd_en(hw_rd_en),
        .hw_rd_addr(hw_rd_addr),
        .hw_rd_data(hw_rd_data),
        .parse_disp_valid(parse_disp_valid),
        .parse_disp_ready(parse_disp_ready),
        .parse_disp_event(parse_disp_event),
        .parse_disp_data(parse_disp_data),
        .parse_done_valid(parse_done_valid),
        .parse_done_ready(parse_done_ready),
        .parse_done_event(parse_done_event),
        .parse_done_status(parse_done_status),
        .parse_done_data(parse_done_data),
        .lookup_disp_valid(lookup_disp_valid),
        .lookup_disp_ready(lookup_disp_ready),
        .lookup_disp_event(lookup_disp_event),
        .lookup_disp_data(lookup_disp_data),
        .lookup_done_valid(lookup_done_valid),
        .lookup_done_ready(lookup_done_ready),
        .lookup_done_event(lookup_done_event),
        .lookup_done_status(lookup_done_status),
        .lookup_done_data(lookup_done_data),
        .police_disp_valid(police_disp_valid),
        .police_disp_ready(police_disp_ready),
        .police_disp_event(police_disp_event),
        .police_disp_data(police_disp_data),
        .police_done_valid(police_done_valid),
        .police_done_ready(police_done_ready),
        .police_done_event(police_done_event),
        .police_done_status(police_done_status),
        .police_done_data(police_done_data),
        .police2_disp_valid(police2_disp_valid),
        .police2_disp_ready(police2_disp_ready),
        .police2_disp_event(police2_disp_event),
        .police2_disp_data(police2_disp_data),
        .police2_done_valid(police2_done_valid),
        .police2_done_ready(police2_done_ready),
        .police2_done_event(police2_done_event),
        .police2_done_status(police2_done_status),
        .police2_done_data(police2_done_data),
        .rewrite_disp_valid(rewrite_disp_valid),
        .rewrite_disp_ready(rewrite_disp_ready),
        .rewrite_disp_event(rewrite_disp_event),
        .rewrite_disp_data(rewrite_disp_data),
        .rewrite_done_valid(rewrite_done_valid),
        .rewrite_done_ready(rewrite_done_ready),
        .rewrite_done_event(rewrite_done_event),
        .rewrite_done_status(rewrite_done_status),
        .rewrite_done_data(rewrite_done_data),
        .default_action(default_action),
        .learn_req_valid(learn_req_valid),
        .learn_req_ready(learn_req_ready),
        .learn_req_write(learn_req_write),
        .learn_req_addr(learn_req_addr),
        .learn_req_wdata(learn_req_wdata),
        .learn_req_core(learn_req_core),
        .learn_open(learn_open),
        .learn_core_reset(sp_core_reset),
        .learn_issue_valid(learn_issue_valid),
        .learn_issue_core(learn_issue_core),
        .learn_rsp_valid(learn_rsp_valid),
        .learn_rsp_data(learn_rsp_data),
        .learn_rsp_error(learn_rsp_error),
        .learn_write_done(learn_write_done),
        .learn_write_core(learn_write_core),
        .sram_clk_out(sram_clk_out),
        .sram_addr(sram_addr),
        .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n),
        .sram_bw_n(sram_bw_n),
        .sram_zz(sram_zz),
        .rb_valid(rb_valid[3]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[3]),
        .rb_rdata(rb_rdata[32*3 +: 32]),
        .stat_valid(engine_stat_valid),
        .stat_id(engine_stat_id),
        .stat_bytes(engine_stat_bytes),
        .sram_error(sram_error)
    );

    loge_slow_path slow_path (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .sp_req_valid(sp_req_valid),
        .sp_req_ready(sp_req_ready),
        .sp_req_core(sp_req_core),
        .sp_req_event(sp_req_event),
        .sp_req_reason(sp_req_reason),
        .sp_req_base(sp_req_base),
        .sp_req_pr(sp_req_pr),
        .sp_rsp_valid(sp_rsp_valid),
        .sp_rsp_ready(sp_rsp_ready),
        .sp_rsp_core(sp_rsp_core),
        .sp_rsp_event(sp_rsp_event),
        .sp_rsp_verdict(sp_rsp_verdict),
        .sp_rsp_lr(sp_rsp_lr),
        .sp_core_reset(sp_core_reset),
        .sp_freeze_valid(sp_freeze_valid),
        .sp_freeze_ready(sp_freeze_ready),
        .sp_freeze_bucket(sp_freeze_bucket),
        .sp_freeze_core(sp_freeze_core),
        .sp_thaw_valid(sp_thaw_valid),
        .sp_thaw_core(sp_thaw_core),
        .sp_orig_valid(sp_orig_valid),
        .sp_orig_ready(sp_orig_ready),
        .sp_orig_base(sp_orig_base),
        .sp_orig_port(sp_orig_port),
        .learn_req_valid(learn_req_valid),
        .learn_req_ready(learn_req_ready),
        .learn_req_write(learn_req_write),
        .learn_req_addr(learn_req_addr),
        .learn_req_wdata(learn_req_wdata),
        .learn_req_core(learn_req_core),
        .learn_rsp_valid(learn_rsp_valid),
        .learn_rsp_data(learn_rsp_data),
        .learn_rsp_error(learn_rsp_error),
        .sp_alloc_valid(sp_alloc_valid),
        .sp_alloc_ready(sp_alloc_ready),
        .sp_alloc_rvalid(sp_alloc_rvalid),
        .sp_alloc_cell(sp_alloc_cell),
        .sp_link_valid(sp_link_valid),
        .sp_link_cell(sp_link_cell),
        .sp_link_next(sp_link_next),
        .sp_free_valid(sp_free_valid),
        .sp_free_ready(sp_free_ready),
        .sp_free_cell(sp_free_cell),
        .sp_buf_valid(sp_buf_valid),
        .sp_buf_ready(sp_buf_ready),
        .sp_buf_write(sp_buf_write),
        .sp_buf_addr(sp_buf_addr),
        .sp_buf_wdata(sp_buf_wdata),
        .sp_buf_rvalid(sp_buf_rvalid),
        .sp_buf_rdata(sp_buf_rdata),
        .sp_buf_rerror(sp_buf_rerror),
        .rb_valid(rb_valid[6]),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[6]),
        .rb_rdata(rb_rdata[32*6 +: 32]),
        .firmware_kick(firmware_kick)
    );

    // management: qspi slave, bus master, global registers, statistics, watchdog
    wire [3:0]  qspi_out;
    wire        qspi_oe;
    wire        cmd_start, cmd_write, cmd_done, cmd_error, qspi_refused, qspi_overrun;
    wire [23:0] cmd_addr, error_addr;
    wire [31:0] cmd_wdata, cmd_rdata;
    wire        timeout_error, unmapped_error;
    wire        forward_enable;
    wire [3:0]  phy_reset;
    wire        mdio_out, mdio_oe;
    wire        prog_low;

    assign qspi_io = qspi_oe ? qspi_out : 4'bzzzz;

    loge_qspi_slave #(.DUMMY_CYCLES(QSPI_DUMMY)) qspi (
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_out),
        .qspi_io_oe(qspi_oe),
        .clk(event_clk),
        .rst_n(event_rst_n),
        .cmd_start(cmd_start),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .cmd_done(cmd_done),
        .cmd_rdata(cmd_rdata),
        .cmd_error(cmd_error),
        .refused(qspi_refused),
        .overrun(qspi_overrun)
    );

    loge_regbus #(.TIMEOUT(BUS_TIMEOUT)) regbus (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .cmd_start(cmd_start),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .cmd_done(cmd_done),
        .cmd_rdata(cmd_rdata),
        .cmd_error(cmd_error),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_valid(rb_valid),
        .rb_ack(rb_ack),
        .rb_rdata(rb_rdata),
        .timeout_error(timeout_error),
        .unmapped_error(unmapped_error),
        .error_addr(error_addr)
    );

    // the heartbeat reaches the watchdog only while forwarding is on and the cell chains are sound
    reg forward_beat;

    always @(posedge event_clk or negedge event_rst_n)
        if (!event_rst_n)
            forward_beat <= 1'b0;
        else if (forward_enable && !link_fault)
            forward_beat <= heartbeat;

    wire [3:0] rx_held = ~rx_up;
    wire [3:0] tx_empty;

    generate
        for (p = 0; p < 4; p = p + 1) begin : fifo_state
            assign tx_empty[p] = tx_fifo_bytes[16*p +: 16] == 16'd0;
        end
    endgenerate

    loge_global_regs #(
        .UPGRADE_IMAGE(UPGRADE_IMAGE),
        .UPGRADE_ENABLE(UPGRADE_IMAGE)
    ) global_regs (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .rb_valid(rb_valid[0]),
        .rb_write(rb_write),
        .rb_addr(rb_addr[13:0]),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[0]),
        .rb_rdata(rb_rdata[32*0 +: 32]),
        .forward_enable(forward_enable),
        .soft_request(soft_request),
        .link_up(link_up),
        .phy_reset(phy_reset),
        .heartbeat(forward_beat),
        .firmware_kick(firmware_kick),
        .timeout_error(timeout_error),
        .unmapped_error(unmapped_error),
        .qspi_refused(qspi_refused),
        .error_addr(error_addr),
        .rx_run(rx_run),
        .tx_enable(tx_enable),
        .rx_held(rx_held),
        .tx_empty(tx_empty),
        .pll_locked({pll_b_lock, pll_a_lock}),
        .lock_losses(lock_losses),
        .link_fault(link_fault),
        .sram_error(sram_error),
        .freeze_expired(freeze_expired),
        .word_uncorrectable(word_uncorrectable),
        .qspi_overrun(qspi_overrun),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio)
    );

    assign mdio        = mdio_oe ? mdio_out : 1'bz;
    assign phy_reset_n = ~phy_reset;

    loge_stats stats (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .stat_valid({tx_stat_valid, frame_stat_valid, engine_stat_valid[1:0],
                     engine_stat_valid[2], sched_stat_valid[2:0]}),
        .stat_id({tx_stat_id, frame_stat_id, engine_stat_id[0 +: 2*`STAT_ID_W],
                  engine_stat_id[2*`STAT_ID_W +: `STAT_ID_W], sched_stat_id[0 +: 3*`STAT_ID_W]}),
        .stat_bytes({tx_stat_bytes, frame_stat_bytes, engine_stat_bytes[0 +: 2*`LEN_W],
                     engine_stat_bytes[2*`LEN_W +: `LEN_W], sched_stat_bytes[0 +: 3*`LEN_W]}),
        .rb_valid(rb_valid[5]),
        .rb_write(rb_write),
        .rb_addr(rb_addr[13:0]),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[5]),
        .rb_rdata(rb_rdata[32*5 +: 32])
    );

    loge_watchdog #(
        .UPGRADE_IMAGE(UPGRADE_IMAGE),
        .TICK_CYCLES(WATCHDOG_TICK),
        .DEFAULT_TIMEOUT(WATCHDOG_TIMEOUT),
        .DEFAULT_STARTUP(WATCHDOG_STARTUP)
    ) watchdog (
        .clk(event_clk),
        .rst_n(event_rst_n),
        .rb_valid(rb_valid[4]),
        .rb_write(rb_write),
        .rb_addr(rb_addr[11:2]),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack[4]),
        .rb_rdata(rb_rdata[32*4 +: 32]),
        .heartbeat(forward_beat),
        .firmware_kick(firmware_kick),
        .forward_enable(forward_enable),
        .osc_clk(osc_clk),
        .osc_rst_n(osc_rst_n),
        .pll_locked({pll_b_lock, pll_a_lock}),
        .relay_inline(relay_inline),
        .prog_low(prog_low)
    );

    // open drain: PROGRAMN is only ever pulled low
    assign prog_n = prog_low ? 1'b0 : 1'bz;

endmodule
