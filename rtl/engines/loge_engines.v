`include "loge_defs.vh"

module loge_engines #(
    parameter UPGRADE        = 0,
    parameter SRAM_WRITE_LAG = 2,
    parameter SRAM_READ_LAG  = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sram_clk,
    input  wire                   sram_clk_pin,
    input  wire                   sram_rst_n,
    // header windows
    output wire [3:0]             hw_rd_en,
    output wire [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr,
    input  wire [4*64-1:0]        hw_rd_data,
    // stage worker ports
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
    // slow-path learn requester
    input  wire                   learn_req_valid,
    output wire                   learn_req_ready,
    input  wire                   learn_req_write,
    input  wire [`SRAM_ADDR_W-1:0] learn_req_addr,
    input  wire [`SRAM_DATA_W-1:0] learn_req_wdata,
    input  wire [1:0]             learn_req_core,
    input  wire [3:0]             learn_open,
    input  wire [3:0]             learn_core_reset,
    output reg                    learn_issue_valid,
    output reg  [1:0]             learn_issue_core,
    output wire                   learn_rsp_valid,
    output wire [`SRAM_DATA_W-1:0] learn_rsp_data,
    output wire                   learn_rsp_error,
    output wire                   learn_write_done,
    output wire [1:0]             learn_write_core,
    // SRAM pins
    output wire                   sram_clk_out,
    output wire [18:0]            sram_addr,
    inout  wire [35:0]            sram_dq,
    output wire                   sram_ce_n,
    output wire                   sram_we_n,
    output wire                   sram_oe_n,
    output wire                   sram_adv_n,
    output wire [3:0]             sram_bw_n,
    output wire                   sram_zz,
    // register blocks
    input  wire                   rb_valid,
    input  wire                   rb_write,
    input  wire [`REG_ADDR_W-1:0] rb_addr,
    input  wire [31:0]            rb_wdata,
    output wire                   rb_ack,
    output wire [31:0]            rb_rdata,
    // statistics
    output wire [2:0]             stat_valid,
    output wire [3*`STAT_ID_W-1:0] stat_id,
    output wire [3*`LEN_W-1:0]    stat_bytes,
    // a request of any requester completed with an error
    output reg                    sram_error
);

    reg [31:0] time_now;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            time_now <= 32'd0;
        else
            time_now <= time_now + 1'b1;

    // registers
    wire [47:0] gateway_mac;
    wire [15:0] management_type;
    wire        sram_up, sweep_visited, sweep_removed;
    wire [4:0]  tick_shift;
    wire [2:0]  age_limit;
    wire        sweep_enable;

    wire                    profile_write;
    wire [5:0]              profile_write_addr;
    wire [47:0]             profile_write_data;
    wire                    action_write;
    wire [`ACTION_W-1:0]    action_write_index;
    wire [`ACT_W-1:0]       action_write_data;

    // action table readers: rewrite 0 to 3, policer 0 and 1, register bus
    wire [6:0]              action_req, action_grant, action_valid;
    wire [7*`ACTION_W-1:0]  action_index;
    wire [`ACT_W-1:0]       action_data;

    // profile table readers: policer 0 and 1, register bus
    wire [2:0]              profile_req, profile_grant, profile_valid;
    wire [3*6-1:0]          profile_addr;
    wire [47:0]             profile_data;

    // SRAM requesters: lookup 0 to 3, policer 0 and 1, learn, register bus
    wire [`SRQ_COUNT-1:0]              sram_req_valid, sram_req_ready, sram_req_write;
    wire [`SRQ_COUNT*`SRAM_ADDR_W-1:0] sram_req_addr;
    wire [`SRQ_COUNT*`SRAM_DATA_W-1:0] sram_req_wdata;
    wire [`SRQ_COUNT-1:0]              sram_rsp_valid;
    wire [`SRAM_DATA_W-1:0]            sram_rsp_data;
    wire                               sram_rsp_error;

    // RB_POLICE offsets 0x800 to 0xFFF belong to the subscriber meters of the upgrade
    wire        subscriber_access = UPGRADE != 0 && {12'd0, rb_addr[17:12]} == (`RB_POLICE >> 12) && rb_addr[11];
    wire        regs_ack, subscriber_ack;
    wire [31:0] regs_rdata, subscriber_rdata;
    assign rb_ack   = regs_ack || subscriber_ack;
    assign rb_rdata = subscriber_access ? subscriber_rdata : regs_rdata;

    loge_engine_regs regs (
        .clk(clk), .rst_n(rst_n),
        .rb_valid(rb_valid && !subscriber_access), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(regs_ack), .rb_rdata(regs_rdata),
        .gateway_mac(gateway_mac), .management_type(management_type), .default_action(default_action),
        .flow_req_valid(sram_req_valid[`SRQ_REGBUS]), .flow_req_ready(sram_req_ready[`SRQ_REGBUS]),
        .flow_req_write(sram_req_write[`SRQ_REGBUS]),
        .flow_req_addr(sram_req_addr[`SRQ_REGBUS*`SRAM_ADDR_W +: `SRAM_ADDR_W]),
        .flow_req_wdata(sram_req_wdata[`SRQ_REGBUS*`SRAM_DATA_W +: `SRAM_DATA_W]),
        .flow_rsp_valid(sram_rsp_valid[`SRQ_REGBUS]), .flow_rsp_data(sram_rsp_data),
        .flow_rsp_error(sram_rsp_error),
        .tick_shift(tick_shift), .age_limit(age_limit), .sweep_enable(sweep_enable),
        .sram_up(sram_up), .sweep_visited(sweep_visited), .sweep_removed(sweep_removed),
        .learn_word0_done(learn_write_done && !sram_rsp_error), .learn_error(learn_rsp_valid && learn_rsp_error),
        .profile_req(profile_req[2]), .profile_addr(profile_addr[12 +: 6]),
        .profile_grant(profile_grant[2]), .profile_valid(profile_valid[2]), .profile_data(profile_data),
        .profile_write(profile_write), .profile_write_addr(profile_write_addr),
        .profile_write_data(profile_write_data),
        .action_req(action_req[6]), .action_index(action_index[6*`ACTION_W +: `ACTION_W]),
        .action_grant(action_grant[6]), .action_valid(action_valid[6]), .action_data(action_data),
        .action_write(action_write), .action_write_index(action_write_index),
        .action_write_data(action_write_data)
    );

    loge_table_ram #(.ADDR_WIDTH(`ACTION_W), .WIDTH(`ACT_W), .READERS(7)) action_table (
        .clk(clk), .rst_n(rst_n),
        .read_request(action_req), .read_address(action_index), .read_grant(action_grant),
        .read_valid(action_valid), .read_data(action_data),
        .write_enable(action_write), .write_address(action_write_index), .write_data(action_write_data)
    );

    loge_table_ram #(.ADDR_WIDTH(6), .WIDTH(48), .READERS(3)) profile_table (
        .clk(clk), .rst_n(rst_n),
        .read_request(profile_req), .read_address(profile_addr), .read_grant(profile_grant),
        .read_valid(profile_valid), .read_data(profile_data),
        .write_enable(profile_write), .write_address(profile_write_addr), .write_data(profile_write_data)
    );

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : worker
            loge_parser #(.PORT(w)) parser (
                .clk(clk), .rst_n(rst_n), .gateway_mac(gateway_mac), .management_type(management_type),
                .disp_valid(parse_disp_valid[w]), .disp_ready(parse_disp_ready[w]),
                .disp_event(parse_disp_event), .disp_data(parse_disp_data),
                .done_valid(parse_done_valid[w]), .done_ready(parse_done_ready[w]),
                .done_event(parse_done_event[w*`EVENT_W +: `EVENT_W]),
                .done_status(parse_done_status[w*`STATUS_W +: `STATUS_W]),
                .done_data(parse_done_data[w*`PR_W +: `PR_W]),
                .hw_rd_en(hw_rd_en[w]), .hw_rd_addr(hw_rd_addr[w*(`HDR_SLOT_W+3) +: `HDR_SLOT_W+3]),
                .hw_rd_data(hw_rd_data[w*64 +: 64])
            );

            loge_flow_lookup lookup (
                .clk(clk), .rst_n(rst_n),
                .disp_valid(lookup_disp_valid[w]), .disp_ready(lookup_disp_ready[w]),
                .disp_event(lookup_disp_event), .disp_key(lookup_disp_data),
                .done_valid(lookup_done_valid[w]), .done_ready(lookup_done_ready[w]),
                .done_event(lookup_done_event[w*`EVENT_W +: `EVENT_W]),
                .done_status(lookup_done_status[w*`STATUS_W +: `STATUS_W]),
                .done_data(lookup_done_data[w*`LR_W +: `LR_W]),
                .sram_req_valid(sram_req_valid[`SRQ_LOOKUP0+w]), .sram_req_ready(sram_req_ready[`SRQ_LOOKUP0+w]),
                .sram_req_addr(sram_req_addr[(`SRQ_LOOKUP0+w)*`SRAM_ADDR_W +: `SRAM_ADDR_W]),
                .sram_rsp_valid(sram_rsp_valid[`SRQ_LOOKUP0+w]), .sram_rsp_data(sram_rsp_data),
                .sram_rsp_error(sram_rsp_error)
            );
            assign sram_req_write[`SRQ_LOOKUP0+w] = 1'b0;
            assign sram_req_wdata[(`SRQ_LOOKUP0+w)*`SRAM_DATA_W +: `SRAM_DATA_W] = {`SRAM_DATA_W{1'b0}};

            loge_rewrite rewrite (
                .clk(clk), .rst_n(rst_n),
                .disp_valid(rewrite_disp_valid[w]), .disp_ready(rewrite_disp_ready[w]),
                .disp_event(rewrite_disp_event), .disp_data(rewrite_disp_data),
                .done_valid(rewrite_done_valid[w]), .done_ready(rewrite_done_ready[w]),
                .done_event(rewrite_done_event[w*`EVENT_W +: `EVENT_W]),
                .done_status(rewrite_done_status[w*`STATUS_W +: `STATUS_W]),
                .done_data(rewrite_done_data[w*`EDIT_W +: `EDIT_W]),
                .action_req(action_req[w]), .action_index(action_index[w*`ACTION_W +: `ACTION_W]),
                .action_grant(action_grant[w]), .action_valid(action_valid[w]), .action_data(action_data)
            );
        end

        for (w = 0; w < 2; w = w + 1) begin : meter
            loge_policer policer (
                .clk(clk), .rst_n(rst_n), .time_now(time_now), .tick_shift(tick_shift),
                .disp_valid(police_disp_valid[w]), .disp_ready(police_disp_ready[w]),
                .disp_event(police_disp_event), .disp_data(police_disp_data),
                .done_valid(police_done_valid[w]), .done_ready(police_done_ready[w]),
                .done_event(police_done_event[w*`EVENT_W +: `EVENT_W]),
                .done_status(police_done_status[w*`STATUS_W +: `STATUS_W]),
                .done_color(police_done_data[w*2 +: 2]),
                .action_req(action_req[4+w]), .action_index(action_index[(4+w)*`ACTION_W +: `ACTION_W]),
                .action_grant(action_grant[4+w]), .action_valid(action_valid[4+w]), .action_data(action_data),
                .profile_req(profile_req[w]), .profile_addr(profile_addr[w*6 +: 6]),
                .profile_grant(profile_grant[w]), .profile_valid(profile_valid[w]), .profile_data(profile_data),
                .sram_req_valid(sram_req_valid[`SRQ_POLICE0+w]), .sram_req_ready(sram_req_ready[`SRQ_POLICE0+w]),
                .sram_req_write(sram_req_write[`SRQ_POLICE0+w]),
                .sram_req_addr(sram_req_addr[(`SRQ_POLICE0+w)*`SRAM_ADDR_W +: `SRAM_ADDR_W]),
                .sram_req_wdata(sram_req_wdata[(`SRQ_POLICE0+w)*`SRAM_DATA_W +: `SRAM_DATA_W]),
                .sram_rsp_valid(sram_rsp_valid[`SRQ_POLICE0+w]), .sram_rsp_data(sram_rsp_data),
                .sram_rsp_error(sram_rsp_error),
                .stat_valid(stat_valid[w]), .stat_id(stat_id[w*`STAT_ID_W +: `STAT_ID_W]),
                .stat_bytes(stat_bytes[w*`LEN_W +: `LEN_W])
            );
        end

        // the second policing pass of the upgrade
        if (UPGRADE != 0) begin : second_pass
            loge_sub_policer subscriber (
                .clk(clk), .rst_n(rst_n), .time_now(time_now), .tick_shift(tick_shift),
                .disp_valid(police2_disp_valid), .disp_ready(police2_disp_ready),
                .disp_event(police2_disp_event), .disp_data(police2_disp_data),
                .done_valid(police2_done_valid), .done_ready(police2_done_ready),
                .done_event(police2_done_event), .done_status(police2_done_status),
                .done_color(police2_done_data),
                .rb_valid(rb_valid && subscriber_access), .rb_write(rb_write), .rb_addr(rb_addr),
                .rb_wdata(rb_wdata), .rb_ack(subscriber_ack), .rb_rdata(subscriber_rdata),
                .stat_valid(stat_valid[2]), .stat_id(stat_id[2*`STAT_ID_W +: `STAT_ID_W]),
                .stat_bytes(stat_bytes[2*`LEN_W +: `LEN_W])
            );
        end else begin : no_second_pass
            wire unused_second = ^{police2_disp_valid, police2_disp_event, police2_disp_data, police2_done_ready};
            assign police2_disp_ready  = 1'b0;
            assign police2_done_valid  = 1'b0;
            assign police2_done_event  = 0;
            assign police2_done_status = 0;
            assign police2_done_data   = 0;
            assign subscriber_ack      = 1'b0;
            assign subscriber_rdata    = 32'd0;
            assign stat_valid[2]       = 1'b0;
            assign stat_id[2*`STAT_ID_W +: `STAT_ID_W] = 0;
            assign stat_bytes[2*`LEN_W +: `LEN_W]      = 0;
        end
    endgenerate

    // slow-path learn port, through a slice beside the controller. The learn gate judges
    // a request as it enters the slice, because the shell hands a verdict over only after
    // the core's writes, and the verdict empties the record that opens the gate. A
    // request of a core seen in reset before its grant is dropped there.
    reg  [3:0]  learn_down;
    wire        learn_taken = learn_req_valid && learn_req_ready;
    wire        learn_refused = learn_req_write && !learn_open[learn_req_core];
    wire        learn_word0 = learn_req_write && learn_req_addr[1:0] == 2'd0 && !learn_refused &&
                              !learn_down[learn_req_core];
    wire        learn_valid, learn_stale;
    wire [59:0] learn_entry, learn_spare;
    wire [1:0]  learn_core  = learn_entry[1:0];
    wire        learn_write = learn_entry[57];
    wire        learn_drop  = learn_entry[59] || learn_stale || learn_down[learn_core];
    wire        unused_learn_spare = ^learn_spare[59:2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            learn_down        <= 4'd0;
            learn_issue_valid <= 1'b0;
            learn_issue_core  <= 2'd0;
        end else begin
            learn_down        <= learn_core_reset;
            learn_issue_valid <= learn_taken && learn_word0;
            learn_issue_core  <= learn_req_core;
        end

    loge_slice #(.WIDTH(60)) learn_slice (
        .clk(clk), .rst_n(rst_n), .accept(1'b1),
        .in_valid(learn_req_valid), .in_ready(learn_req_ready),
        .in_data({learn_refused, learn_word0, learn_req_write, learn_req_addr, learn_req_wdata, learn_req_core}),
        .out_valid(learn_valid), .out_ready(sram_req_ready[`SRQ_LEARN]), .out_data(learn_entry),
        .out_stale(learn_stale), .spare_data(learn_spare),
        .stale_out(learn_down[learn_core]), .stale_spare(learn_down[learn_spare[1:0]])
    );

    assign sram_req_valid[`SRQ_LEARN] = learn_valid;
    assign sram_req_write[`SRQ_LEARN] = learn_write;
    assign sram_req_addr[`SRQ_LEARN*`SRAM_ADDR_W +: `SRAM_ADDR_W]  = learn_entry[56:38];
    assign sram_req_wdata[`SRQ_LEARN*`SRAM_DATA_W +: `SRAM_DATA_W] = learn_entry[37:2];

    assign learn_rsp_valid = sram_rsp_valid[`SRQ_LEARN];
    assign learn_rsp_data  = sram_rsp_data;
    assign learn_rsp_error = sram_rsp_error;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sram_error <= 1'b0;
        else
            sram_error <= |sram_rsp_valid && sram_rsp_error;

    loge_sram_ctrl #(.WRITE_LAG(SRAM_WRITE_LAG), .READ_LAG(SRAM_READ_LAG)) sram (
        .clk(clk), .rst_n(rst_n), .sram_clk(sram_clk), .sram_clk_pin(sram_clk_pin), .sram_rst_n(sram_rst_n),
        .req_valid(sram_req_valid), .req_ready(sram_req_ready), .req_write(sram_req_write),
        .req_addr(sram_req_addr), .req_wdata(sram_req_wdata),
        .rsp_valid(sram_rsp_valid), .rsp_data(sram_rsp_data), .rsp_error(sram_rsp_error),
        .learn_core(learn_core), .learn_drop(learn_drop), .learn_issued(learn_entry[58]),
        .learn_write_done(learn_write_done), .learn_write_core(learn_write_core),
        .sram_up(sram_up), .sweep_visited(sweep_visited), .sweep_removed(sweep_removed),
        .sweep_enable(sweep_enable), .tick_shift(tick_shift), .age_limit(age_limit),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n), .sram_zz(sram_zz)
    );

endmodule
