`include "loge_defs.vh"

// stand-ins for the clusters, with hooks the smoke test drives by hierarchical reference

module loge_scheduler #(
    parameter UPGRADE = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire [`TIME_W-1:0]        now,
    input  wire [3:0]                adm_valid,
    output wire [3:0]                adm_ready,
    input  wire [4*`BASE_W-1:0]      adm_base,
    output wire                      adm_accept,
    output wire                      hdr_release_valid,
    output wire [1:0]                hdr_release_port,
    output wire [`HDR_SLOT_W-1:0]    hdr_release_slot,
    output wire                      free_valid,
    input  wire                      free_ready,
    output wire [`CELL_W-1:0]        free_head,
    output wire [3:0]                parse_disp_valid,
    input  wire [3:0]                parse_disp_ready,
    output wire [`EVENT_W-1:0]       parse_disp_event,
    output wire [`HDR_SLOT_W+`LEN_W-1:0] parse_disp_data,
    input  wire [3:0]                parse_done_valid,
    output wire [3:0]                parse_done_ready,
    input  wire [4*`EVENT_W-1:0]     parse_done_event,
    input  wire [4*`STATUS_W-1:0]    parse_done_status,
    input  wire [4*`PR_W-1:0]        parse_done_data,
    output wire [3:0]                lookup_disp_valid,
    input  wire [3:0]                lookup_disp_ready,
    output wire [`EVENT_W-1:0]       lookup_disp_event,
    output wire [`KEY_W-1:0]         lookup_disp_data,
    input  wire [3:0]                lookup_done_valid,
    output wire [3:0]                lookup_done_ready,
    input  wire [4*`EVENT_W-1:0]     lookup_done_event,
    input  wire [4*`STATUS_W-1:0]    lookup_done_status,
    input  wire [4*`LR_W-1:0]        lookup_done_data,
    output wire [1:0]                police_disp_valid,
    input  wire [1:0]                police_disp_ready,
    output wire [`EVENT_W-1:0]       police_disp_event,
    output wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data,
    input  wire [1:0]                police_done_valid,
    output wire [1:0]                police_done_ready,
    input  wire [2*`EVENT_W-1:0]     police_done_event,
    input  wire [2*`STATUS_W-1:0]    police_done_status,
    input  wire [2*2-1:0]            police_done_data,
    output wire                      police2_disp_valid,
    input  wire                      police2_disp_ready,
    output wire [`EVENT_W-1:0]       police2_disp_event,
    output wire [45:0]               police2_disp_data,
    input  wire                      police2_done_valid,
    output wire                      police2_done_ready,
    input  wire [`EVENT_W-1:0]       police2_done_event,
    input  wire [`STATUS_W-1:0]      police2_done_status,
    input  wire [1:0]                police2_done_data,
    output wire [3:0]                rewrite_disp_valid,
    input  wire [3:0]                rewrite_disp_ready,
    output wire [`EVENT_W-1:0]       rewrite_disp_event,
    output wire [2+`ACTION_W+`PR_W+2-1:0] rewrite_disp_data,
    input  wire [3:0]                rewrite_done_valid,
    output wire [3:0]                rewrite_done_ready,
    input  wire [4*`EVENT_W-1:0]     rewrite_done_event,
    input  wire [4*`STATUS_W-1:0]    rewrite_done_status,
    input  wire [4*`EDIT_W-1:0]      rewrite_done_data,
    input  wire [4*`ACTION_W-1:0]    default_action,
    output wire                      sp_req_valid,
    input  wire                      sp_req_ready,
    input  wire [1:0]                sp_req_core,
    output wire [`EVENT_W-1:0]       sp_req_event,
    output wire [1:0]                sp_req_reason,
    output wire [`BASE_W-1:0]        sp_req_base,
    output wire [`PR_W-1:0]          sp_req_pr,
    input  wire                      sp_rsp_valid,
    output wire                      sp_rsp_ready,
    input  wire [1:0]                sp_rsp_core,
    input  wire [`EVENT_W-1:0]       sp_rsp_event,
    input  wire [1:0]                sp_rsp_verdict,
    input  wire [`LR_W-1:0]          sp_rsp_lr,
    input  wire [3:0]                sp_core_reset,
    input  wire                      sp_freeze_valid,
    output wire                      sp_freeze_ready,
    input  wire [`BUCKET_W-1:0]      sp_freeze_bucket,
    input  wire [1:0]                sp_freeze_core,
    input  wire                      sp_thaw_valid,
    input  wire [1:0]                sp_thaw_core,
    input  wire                      sp_orig_valid,
    output wire                      sp_orig_ready,
    input  wire [`BASE_W-1:0]        sp_orig_base,
    input  wire [1:0]                sp_orig_port,
    input  wire                      learn_issue_valid,
    input  wire [1:0]                learn_issue_core,
    input  wire                      learn_write_done,
    input  wire [1:0]                learn_write_core,
    output wire [3:0]                learn_open,
    output wire [3:0]                eg_valid,
    input  wire [3:0]                eg_ready,
    output wire [`EVENT_W-1:0]       eg_event,
    output wire [`BASE_W-1:0]        eg_base,
    output wire [`EDIT_W-1:0]        eg_edit,
    input  wire [3:0]                eg_done_valid,
    input  wire [4*`EVENT_W-1:0]     eg_done_event,
    input  wire [3:0]                link_up,
    input  wire [4*16-1:0]           tx_backlog,
    input  wire                      rb_valid,
    input  wire                      rb_write,
    input  wire [`REG_ADDR_W-1:0]    rb_addr,
    input  wire [31:0]               rb_wdata,
    output wire                      rb_ack,
    output wire [31:0]               rb_rdata,
    output wire [3:0]                stat_valid,
    output wire [4*`STAT_ID_W-1:0]   stat_id,
    output wire [4*`LEN_W-1:0]       stat_bytes,
    output wire                      heartbeat,
    output wire                      freeze_expired
);

    reg       beating = 1'b0;
    reg       beat = 1'b0;
    reg [5:0] beat_count = 6'd0;
    reg       ack = 1'b0;

    always @(posedge clk) begin
        if (beating) begin
            beat_count <= beat_count + 1'b1;
            if (beat_count == 6'd0)
                beat <= ~beat;
        end
        ack <= rb_valid && !ack;
    end

    reg freeze_pulse = 1'b0;

    assign heartbeat      = beat;
    assign freeze_expired = freeze_pulse;
    assign rb_ack    = ack;
    assign rb_rdata  = {14'h1a5c, rb_addr};

    assign adm_ready = {(3+1){1'b0}};
    assign adm_accept = 1'b0;
    assign hdr_release_valid = 1'b0;
    assign hdr_release_port = {(1+1){1'b0}};
    assign hdr_release_slot = {(`HDR_SLOT_W-1+1){1'b0}};
    assign free_valid = 1'b0;
    assign free_head = {(`CELL_W-1+1){1'b0}};
    assign parse_disp_valid = {(3+1){1'b0}};
    assign parse_disp_event = {(`EVENT_W-1+1){1'b0}};
    assign parse_disp_data = {(`HDR_SLOT_W+`LEN_W-1+1){1'b0}};
    assign parse_done_ready = {(3+1){1'b0}};
    assign lookup_disp_valid = {(3+1){1'b0}};
    assign lookup_disp_event = {(`EVENT_W-1+1){1'b0}};
    assign lookup_disp_data = {(`KEY_W-1+1){1'b0}};
    assign lookup_done_ready = {(3+1){1'b0}};
    assign police_disp_valid = {(1+1){1'b0}};
    assign police_disp_event = {(`EVENT_W-1+1){1'b0}};
    assign police_disp_data = {(`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W+1){1'b0}};
    assign police_done_ready = {(1+1){1'b0}};
    assign police2_disp_valid = 1'b0;
    assign police2_disp_event = {`EVENT_W{1'b0}};
    assign police2_disp_data = 46'd0;
    assign police2_done_ready = 1'b0;
    assign rewrite_disp_valid = {(3+1){1'b0}};
    assign rewrite_disp_event = {(`EVENT_W-1+1){1'b0}};
    assign rewrite_disp_data = {(2+`ACTION_W+`PR_W+2-1+1){1'b0}};
    assign rewrite_done_ready = {(3+1){1'b0}};
    assign sp_req_valid = 1'b0;
    assign sp_req_event = {(`EVENT_W-1+1){1'b0}};
    assign sp_req_reason = {(1+1){1'b0}};
    assign sp_req_base = {(`BASE_W-1+1){1'b0}};
    assign sp_req_pr = {(`PR_W-1+1){1'b0}};
    assign sp_rsp_ready = 1'b0;
    assign sp_freeze_ready = 1'b0;
    assign sp_orig_ready = 1'b0;
    assign learn_open = 4'd0;
    assign eg_valid = {(3+1){1'b0}};
    assign eg_event = {(`EVENT_W-1+1){1'b0}};
    assign eg_base = {(`BASE_W-1+1){1'b0}};
    assign eg_edit = {(`EDIT_W-1+1){1'b0}};
    assign stat_valid = {(3+1){1'b0}};
    assign stat_id = {(4*`STAT_ID_W-1+1){1'b0}};
    assign stat_bytes = {(4*`LEN_W-1+1){1'b0}};

endmodule

module loge_port_mac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        count_rst_n,
    input  wire        tx_clk,
    input  wire        tx_clk90,
    input  wire        tx_rst_n,
    input  wire        rx_enable,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        link_up,
    output wire        rxf_valid,
    input  wire        rxf_ready,
    output wire [31:0] rxf_data,
    output wire [1:0]  rxf_bytes,
    output wire        rxf_sof,
    output wire        rxf_eof,
    output wire [2:0]  rxf_status,
    input  wire        txf_valid,
    output wire        txf_ready,
    input  wire [31:0] txf_data,
    input  wire [1:0]  txf_bytes,
    input  wire        txf_sof,
    input  wire        txf_eof,
    input  wire [2:0]  txf_status,
    output wire [15:0] tx_fifo_bytes,
    output wire        tx_stat_valid,
    output wire [4:0]  tx_stat_cause,
    output wire [10:0] tx_stat_bytes
);

    reg        abort = 1'b0;
    reg        link_down = 1'b0;
    reg [15:0] fifo_bytes = 16'd0;

    assign link_up       = rst_n && !link_down;
    assign tx_stat_valid = abort;
    assign tx_stat_cause = `ST_TX_ABORT;
    assign tx_stat_bytes = 11'd0;

    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = {(3+1){1'b0}};
    assign rxf_valid = 1'b0;
    assign rxf_data = {(31+1){1'b0}};
    assign rxf_bytes = {(1+1){1'b0}};
    assign rxf_sof = 1'b0;
    assign rxf_eof = 1'b0;
    assign rxf_status = {(2+1){1'b0}};
    assign txf_ready = 1'b0;
    assign tx_fifo_bytes = fifo_bytes;

endmodule

module loge_frame_path (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [`TIME_W-1:0]     now,
    input  wire [3:0]             rxf_valid,
    output wire [3:0]             rxf_ready,
    input  wire [4*32-1:0]        rxf_data,
    input  wire [4*2-1:0]         rxf_bytes,
    input  wire [3:0]             rxf_sof,
    input  wire [3:0]             rxf_eof,
    input  wire [4*3-1:0]         rxf_status,
    output wire [3:0]             txf_valid,
    input  wire [3:0]             txf_ready,
    output wire [4*32-1:0]        txf_data,
    output wire [4*2-1:0]         txf_bytes,
    output wire [3:0]             txf_sof,
    output wire [3:0]             txf_eof,
    output wire [4*3-1:0]         txf_status,
    input  wire [4*16-1:0]        tx_fifo_bytes,
    input  wire [3:0]             rx_up,
    input  wire [3:0]             link_up,
    output wire [3:0]             adm_valid,
    input  wire [3:0]             adm_ready,
    output wire [4*`BASE_W-1:0]   adm_base,
    input  wire                   adm_accept,
    input  wire                   hdr_release_valid,
    input  wire [1:0]             hdr_release_port,
    input  wire [`HDR_SLOT_W-1:0] hdr_release_slot,
    input  wire                   free_valid,
    output wire                   free_ready,
    input  wire [`CELL_W-1:0]     free_head,
    input  wire [3:0]             eg_valid,
    output wire [3:0]             eg_ready,
    input  wire [`EVENT_W-1:0]    eg_event,
    input  wire [`BASE_W-1:0]     eg_base,
    input  wire [`EDIT_W-1:0]     eg_edit,
    output wire [3:0]             eg_done_valid,
    output wire [4*`EVENT_W-1:0]  eg_done_event,
    output wire [4*16-1:0]        tx_backlog,
    input  wire [3:0]             hw_rd_en,
    input  wire [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr,
    output wire [4*64-1:0]        hw_rd_data,
    input  wire                   sp_alloc_valid,
    output wire                   sp_alloc_ready,
    output wire                   sp_alloc_rvalid,
    output wire [`CELL_W-1:0]     sp_alloc_cell,
    input  wire                   sp_link_valid,
    input  wire [`CELL_W-1:0]     sp_link_cell,
    input  wire [`CELL_W-1:0]     sp_link_next,
    input  wire                   sp_free_valid,
    output wire                   sp_free_ready,
    input  wire [`CELL_W-1:0]     sp_free_cell,
    input  wire                   sp_buf_valid,
    output wire                   sp_buf_ready,
    input  wire                   sp_buf_write,
    input  wire [`BUF_ADDR_W-1:0] sp_buf_addr,
    input  wire [`BUF_DATA_W-1:0] sp_buf_wdata,
    output wire                   sp_buf_rvalid,
    output wire [`BUF_DATA_W-1:0] sp_buf_rdata,
    output wire                   sp_buf_rerror,
    input  wire                   rb_valid,
    input  wire                   rb_write,
    input  wire [`REG_ADDR_W-1:0] rb_addr,
    input  wire [31:0]            rb_wdata,
    output wire                   rb_ack,
    output wire [31:0]            rb_rdata,
    output wire [7:0]             stat_valid,
    output wire [8*`STAT_ID_W-1:0] stat_id,
    output wire [8*`LEN_W-1:0]    stat_bytes,
    output wire                   word_uncorrectable,
    output wire                   link_fault
);

    reg [7:0]           inject_valid = 8'd0;
    reg [8*`STAT_ID_W-1:0] inject_id = {8*`STAT_ID_W{1'b0}};
    reg [8*`LEN_W-1:0]  inject_bytes = {8*`LEN_W{1'b0}};
    reg                 ack = 1'b0;

    always @(posedge clk)
        ack <= rb_valid && !ack;

    reg                 word_pulse = 1'b0;
    reg                 fault = 1'b0;

    assign stat_valid         = inject_valid;
    assign stat_id            = inject_id;
    assign stat_bytes         = inject_bytes;
    assign rb_ack             = ack;
    assign rb_rdata           = 32'd0;
    assign word_uncorrectable = word_pulse;
    assign link_fault         = fault;

    assign rxf_ready = {(3+1){1'b0}};
    assign txf_valid = {(3+1){1'b0}};
    assign txf_data = {(4*32-1+1){1'b0}};
    assign txf_bytes = {(4*2-1+1){1'b0}};
    assign txf_sof = {(3+1){1'b0}};
    assign txf_eof = {(3+1){1'b0}};
    assign txf_status = {(4*3-1+1){1'b0}};
    assign adm_valid = {(3+1){1'b0}};
    assign adm_base = {(4*`BASE_W-1+1){1'b0}};
    assign free_ready = 1'b0;
    assign eg_ready = {(3+1){1'b0}};
    assign eg_done_valid = {(3+1){1'b0}};
    assign eg_done_event = {(4*`EVENT_W-1+1){1'b0}};
    assign tx_backlog = {(4*16-1+1){1'b0}};
    assign hw_rd_data = {(4*64-1+1){1'b0}};
    assign sp_alloc_ready = 1'b0;
    assign sp_alloc_rvalid = 1'b0;
    assign sp_alloc_cell = {(`CELL_W-1+1){1'b0}};
    assign sp_buf_ready = 1'b0;
    assign sp_buf_rvalid = 1'b0;
    assign sp_buf_rdata = {(`BUF_DATA_W-1+1){1'b0}};
    assign sp_buf_rerror = 1'b0;
    assign sp_free_ready = 1'b0;

endmodule

module loge_engines #(
    parameter UPGRADE = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sram_clk,
    input  wire                   sram_clk_pin,
    input  wire                   sram_rst_n,
    output wire [3:0]             hw_rd_en,
    output wire [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr,
    input  wire [4*64-1:0]        hw_rd_data,
    input  wire [3:0]             parse_disp_valid,
    output wire [3:0]             parse_disp_ready,
    input  wire [`EVENT_W-1:0]    parse_disp_event,
    input  wire [`HDR_SLOT_W+`LEN_W-1:0] parse_disp_data,
    output wire [3:0]             parse_done_valid,
    input  wire [3:0]             parse_done_ready,
    output wire [4*`EVENT_W-1:0]  parse_done_event,
    output wire [4*`STATUS_W-1:0] parse_done_status,
    output wire [4*`PR_W-1:0]     parse_done_data,
    input  wire [3:0]             lookup_disp_valid,
    output wire [3:0]             lookup_disp_ready,
    input  wire [`EVENT_W-1:0]    lookup_disp_event,
    input  wire [`KEY_W-1:0]      lookup_disp_data,
    output wire [3:0]             lookup_done_valid,
    input  wire [3:0]             lookup_done_ready,
    output wire [4*`EVENT_W-1:0]  lookup_done_event,
    output wire [4*`STATUS_W-1:0] lookup_done_status,
    output wire [4*`LR_W-1:0]     lookup_done_data,
    input  wire [1:0]             police_disp_valid,
    output wire [1:0]             police_disp_ready,
    input  wire [`EVENT_W-1:0]    police_disp_event,
    input  wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data,
    output wire [1:0]             police_done_valid,
    input  wire [1:0]             police_done_ready,
    output wire [2*`EVENT_W-1:0]  police_done_event,
    output wire [2*`STATUS_W-1:0] police_done_status,
    output wire [2*2-1:0]         police_done_data,
    input  wire                   police2_disp_valid,
    output wire                   police2_disp_ready,
    input  wire [`EVENT_W-1:0]    police2_disp_event,
    input  wire [45:0]            police2_disp_data,
    output wire                   police2_done_valid,
    input  wire                   police2_done_ready,
    output wire [`EVENT_W-1:0]    police2_done_event,
    output wire [`STATUS_W-1:0]   police2_done_status,
    output wire [1:0]             police2_done_data,
    input  wire [3:0]             rewrite_disp_valid,
    output wire [3:0]             rewrite_disp_ready,
    input  wire [`EVENT_W-1:0]    rewrite_disp_event,
    input  wire [2+`ACTION_W+`PR_W+2-1:0] rewrite_disp_data,
    output wire [3:0]             rewrite_done_valid,
    input  wire [3:0]             rewrite_done_ready,
    output wire [4*`EVENT_W-1:0]  rewrite_done_event,
    output wire [4*`STATUS_W-1:0] rewrite_done_status,
    output wire [4*`EDIT_W-1:0]   rewrite_done_data,
    output wire [4*`ACTION_W-1:0] default_action,
    input  wire                   learn_req_valid,
    output wire                   learn_req_ready,
    input  wire                   learn_req_write,
    input  wire [`SRAM_ADDR_W-1:0] learn_req_addr,
    input  wire [`SRAM_DATA_W-1:0] learn_req_wdata,
    input  wire [1:0]             learn_req_core,
    input  wire [3:0]             learn_open,
    input  wire [3:0]             learn_core_reset,
    output wire                   learn_issue_valid,
    output wire [1:0]             learn_issue_core,
    output wire                   learn_rsp_valid,
    output wire [`SRAM_DATA_W-1:0] learn_rsp_data,
    output wire                   learn_rsp_error,
    output wire                   learn_write_done,
    output wire [1:0]             learn_write_core,
    output wire                   sram_clk_out,
    output wire [18:0]            sram_addr,
    inout  wire [35:0]            sram_dq,
    output wire                   sram_ce_n,
    output wire                   sram_we_n,
    output wire                   sram_oe_n,
    output wire                   sram_adv_n,
    output wire [3:0]             sram_bw_n,
    output wire                   sram_zz,
    input  wire                   rb_valid,
    input  wire                   rb_write,
    input  wire [`REG_ADDR_W-1:0] rb_addr,
    input  wire [31:0]            rb_wdata,
    output wire                   rb_ack,
    output wire [31:0]            rb_rdata,
    output wire [2:0]             stat_valid,
    output wire [3*`STAT_ID_W-1:0] stat_id,
    output wire [3*`LEN_W-1:0]    stat_bytes,
    output wire                   sram_error
);

    // never answers, so the bus timeout can be seen
    reg [1:0]           inject_valid = 2'd0;
    reg [2*`STAT_ID_W-1:0] inject_id = {2*`STAT_ID_W{1'b0}};
    reg [2*`LEN_W-1:0]  inject_bytes = {2*`LEN_W{1'b0}};

    reg                 sram_pulse = 1'b0;

    assign sram_error = sram_pulse;
    assign stat_valid = {1'b0, inject_valid};
    assign stat_id    = {{`STAT_ID_W{1'b0}}, inject_id};
    assign stat_bytes = {{`LEN_W{1'b0}}, inject_bytes};
    assign rb_ack     = 1'b0;
    assign rb_rdata   = 32'd0;

    assign hw_rd_en = {(3+1){1'b0}};
    assign hw_rd_addr = {(4*(`HDR_SLOT_W+3)-1+1){1'b0}};
    assign parse_disp_ready = {(3+1){1'b0}};
    assign parse_done_valid = {(3+1){1'b0}};
    assign parse_done_event = {(4*`EVENT_W-1+1){1'b0}};
    assign parse_done_status = {(4*`STATUS_W-1+1){1'b0}};
    assign parse_done_data = {(4*`PR_W-1+1){1'b0}};
    assign lookup_disp_ready = {(3+1){1'b0}};
    assign lookup_done_valid = {(3+1){1'b0}};
    assign lookup_done_event = {(4*`EVENT_W-1+1){1'b0}};
    assign lookup_done_status = {(4*`STATUS_W-1+1){1'b0}};
    assign lookup_done_data = {(4*`LR_W-1+1){1'b0}};
    assign police_disp_ready = {(1+1){1'b0}};
    assign police_done_valid = {(1+1){1'b0}};
    assign police_done_event = {(2*`EVENT_W-1+1){1'b0}};
    assign police_done_status = {(2*`STATUS_W-1+1){1'b0}};
    assign police_done_data = {(2*2-1+1){1'b0}};
    assign police2_disp_ready = 1'b0;
    assign police2_done_valid = 1'b0;
    assign police2_done_event = {`EVENT_W{1'b0}};
    assign police2_done_status = {`STATUS_W{1'b0}};
    assign police2_done_data = 2'd0;
    assign rewrite_disp_ready = {(3+1){1'b0}};
    assign rewrite_done_valid = {(3+1){1'b0}};
    assign rewrite_done_event = {(4*`EVENT_W-1+1){1'b0}};
    assign rewrite_done_status = {(4*`STATUS_W-1+1){1'b0}};
    assign rewrite_done_data = {(4*`EDIT_W-1+1){1'b0}};
    assign default_action = {(4*`ACTION_W-1+1){1'b0}};
    assign learn_req_ready = 1'b0;
    assign learn_rsp_valid = 1'b0;
    assign learn_rsp_data = {(`SRAM_DATA_W-1+1){1'b0}};
    assign learn_rsp_error = 1'b0;
    assign learn_write_done = 1'b0;
    assign learn_issue_valid = 1'b0;
    assign learn_issue_core = 2'd0;
    assign learn_write_core = 2'd0;
    assign sram_clk_out = 1'b0;
    assign sram_addr = {(18+1){1'b0}};
    assign sram_ce_n = 1'b0;
    assign sram_we_n = 1'b0;
    assign sram_oe_n = 1'b0;
    assign sram_adv_n = 1'b0;
    assign sram_bw_n = {(3+1){1'b0}};
    assign sram_zz = 1'b0;

endmodule
