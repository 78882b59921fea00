`include "loge_defs.vh"

module loge_scheduler #(
    parameter UPGRADE       = 0,
    parameter LOOKUP_QUEUE  = 64,
    parameter POLICE_QUEUE  = 128,
    parameter POLICE2_QUEUE = 64,
    parameter REWRITE_QUEUE = 64,
    parameter SLOW_SLOTS    = 32,
    parameter EGRESS_QUEUE  = 64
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
    output reg                       heartbeat,
    output reg                       freeze_expired
);

    localparam EW = `EVENT_W;
    localparam BW = `BUCKET_W;
    localparam SW = $clog2(SLOW_SLOTS);
    localparam [SW:0] FREEZE_WAITER = SLOW_SLOTS;

    // start-up: the trackers clear their tables before anything is accepted
    wire [2:0] tracker_ready;
    reg        running;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= &tracker_ready;

    // verdicts and originated frames arrive through slices beside their users. A verdict
    // of a core seen in reset while it waits in its slice is dropped there, as the
    // core's reset drops the event it names.
    reg  [3:0]              rsp_down;
    wire                    rsp_valid, rsp_stale, rsp_offer;
    wire [1:0]              rsp_core;
    wire [EW-1:0]           rsp_event;
    wire [1:0]              rsp_verdict;
    wire [`LR_W-1:0]        rsp_lr;
    wire [EW+`LR_W+3:0]     rsp_spare;
    wire                    rsp_drop = rsp_valid && (rsp_stale || rsp_down[rsp_core]);
    wire                    rsp_take;
    wire                    unused_rsp_spare = ^rsp_spare[EW+`LR_W+3:2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rsp_down <= 4'd0;
        else
            rsp_down <= sp_core_reset;

    loge_slice #(.WIDTH(EW+`LR_W+4)) rsp_slice (
        .clk(clk), .rst_n(rst_n), .accept(running),
        .in_valid(sp_rsp_valid), .in_ready(sp_rsp_ready),
        .in_data({sp_rsp_event, sp_rsp_verdict, sp_rsp_lr, sp_rsp_core}),
        .out_valid(rsp_valid), .out_ready(rsp_take || rsp_drop),
        .out_data({rsp_event, rsp_verdict, rsp_lr, rsp_core}),
        .out_stale(rsp_stale), .spare_data(rsp_spare),
        .stale_out(rsp_down[rsp_core]), .stale_spare(rsp_down[rsp_spare[1:0]])
    );

    assign rsp_offer = rsp_valid && running && !rsp_drop;

    // the shell forgets a detour once its verdict is in the slice, so no detour is offered
    // until hold has taken that verdict and emptied the core's record
    wire hold_req_valid;

    assign sp_req_valid = hold_req_valid && !rsp_valid;

    wire                    orig_valid, orig_ready;
    wire [`BASE_W-1:0]      orig_base;
    wire [1:0]              orig_port;
    wire                    unused_orig_stale;
    wire [`BASE_W+1:0]      unused_orig_spare;

    loge_slice #(.WIDTH(`BASE_W+2)) orig_slice (
        .clk(clk), .rst_n(rst_n), .accept(running),
        .in_valid(sp_orig_valid), .in_ready(sp_orig_ready), .in_data({sp_orig_base, sp_orig_port}),
        .out_valid(orig_valid), .out_ready(orig_ready), .out_data({orig_base, orig_port}),
        .out_stale(unused_orig_stale), .spare_data(unused_orig_spare), .stale_out(1'b0), .stale_spare(1'b0)
    );

    wire       lookup_room_tracker, police_room_tracker, rewrite_room_tracker;
    wire [2:0] tracker_stall;

    // registers
    wire [11:0] slow_allowance, latency_limit, freeze_timeout;
    wire [6:0]  egress_limit;
    wire [15:0] egress_bytes;
    wire [9:0]  hold_window;
    wire [19:0] detour_timeout;

    // event store and its read clients
    localparam CLIENTS = (UPGRADE != 0) ? 9 : 8;
    localparam C_LOOKUP = 0, C_POLICE = 1, C_REWRITE = 2, C_KEY = 3, C_REQUEST = 4,
               C_FINISH = 5, C_EGRESS = 6, C_DROP = 7, C_POLICE2 = 8;

    wire [CLIENTS-1:0]    read_request;
    wire [CLIENTS*EW-1:0] read_event;
    wire [CLIENTS-1:0]    read_grant;
    wire [CLIENTS-1:0]    read_valid;
    wire [`BASE_W-1:0]    read_base;
    wire [`PR_W-1:0]      read_pr;
    wire [`LR_W+1:0]      read_lr;
    wire [1:0]            read_color, read_color2;
    wire [`EDIT_W-1:0]    read_edit;

    wire                  adm_base_write, orig_base_write;
    wire [EW-1:0]         adm_base_event;
    wire [`BASE_W-1:0]    adm_base_data, orig_base_data;
    wire [EW-1:0]         push_event;
    wire                  pr_write;
    wire [EW-1:0]         pr_event;
    wire [`PR_W-1:0]      pr_data;
    wire                  lrw_valid;
    wire [EW-1:0]         lrw_event;
    wire [`LR_W+1:0]      lrw_data;

    wire                  lookup_done_out;
    wire [EW-1:0]         lookup_done_id;
    wire [`STATUS_W-1:0]  lookup_done_st;
    wire [`LR_W-1:0]      lookup_done_lr;
    wire                  police_done_out;
    wire [EW-1:0]         police_done_id;
    wire [`STATUS_W-1:0]  police_done_st;
    wire [1:0]            police_done_color;
    wire                  police_done_worker;
    wire                  police2_done_out;
    wire [EW-1:0]         police2_done_id;
    wire [`STATUS_W-1:0]  police2_done_st;
    wire [1:0]            police2_done_color;
    wire                  rewrite_done_out;
    wire [EW-1:0]         rewrite_done_id;
    wire [`STATUS_W-1:0]  rewrite_done_st;
    wire [`EDIT_W-1:0]    rewrite_done_edit;

    // the result port: a lookup completion, then the default action of class OTHER
    // (written as it enters rewrite), then re-injections and followers
    wire          default_write;
    wire [1:0]    default_port;
    wire [`LR_W+1:0] default_result = {2'b00, {`FLOW_ENTRY_W{1'b0}},
                                       default_action[default_port*`ACTION_W +: `ACTION_W], `LOOKUP_DEFAULT};
    wire lr_store_write = lookup_done_out || default_write || lrw_valid;
    wire lrw_ready      = !lookup_done_out && !default_write;

    sched_store #(.CLIENTS(CLIENTS), .UPGRADE(UPGRADE)) store (
        .clk(clk), .rst_n(rst_n),
        .base_write(adm_base_write || orig_base_write),
        .base_event(orig_base_write ? push_event : adm_base_event),
        .base_data(orig_base_write ? orig_base_data : adm_base_data),
        .pr_write(pr_write), .pr_event(pr_event), .pr_data(pr_data),
        .lr_write(lr_store_write),
        .lr_event(lookup_done_out ? lookup_done_id : default_write ? push_event : lrw_event),
        .lr_data(lookup_done_out ? {2'b00, lookup_done_lr} : default_write ? default_result : lrw_data),
        .color_write(police_done_out), .color_event(police_done_id), .color_data(police_done_color),
        .color2_write(police2_done_out), .color2_event(police2_done_id), .color2_data(police2_done_color),
        .edit_write(rewrite_done_out), .edit_event(rewrite_done_id), .edit_data(rewrite_done_edit),
        .read_request(read_request), .read_event(read_event), .read_grant(read_grant),
        .read_valid(read_valid), .read_base(read_base), .read_pr(read_pr), .read_lr(read_lr),
        .read_color(read_color), .read_color2(read_color2), .read_edit(read_edit));

    // event entries
    wire          alloc_available;
    wire [EW-1:0] alloc_event;
    wire          adm_alloc_take, orig_take;
    wire [1:0]    adm_alloc_port;
    wire [3:0]    share_room;
    wire          keep_room;
    wire          entry_valid, entry_ready;
    wire [EW-1:0] entry_event;
    wire [9:0]    events_used;
    wire [27:0]   events_port;
    wire [5:0]    events_slow;

    sched_entries entries (
        .clk(clk), .rst_n(rst_n),
        .alloc_available(alloc_available), .alloc_event(alloc_event),
        .alloc_take(adm_alloc_take || orig_take), .alloc_port(orig_take ? orig_port : adm_alloc_port),
        .alloc_origin(orig_take), .share_room(share_room), .keep_room(keep_room),
        .done_valid(eg_done_valid), .done_event(eg_done_event),
        .release_valid(entry_valid), .release_ready(entry_ready), .release_event(entry_event),
        .in_use(events_used), .port_used(events_port), .keep_used(events_slow));

    // reservation counters
    wire lookup_reserve, lookup_dispatched, police_dispatched, police2_dispatched, rewrite_dispatched;
    wire ap_lookup_release, ap_rewrite_reserve;
    wire release_valid_drop;
    wire [1:0] release_stage_drop;
    wire lookup_room, police_room, police2_room, rewrite_room;
    wire [6:0] fill_lookup, fill_rewrite, fill_police2;
    wire [7:0] fill_police;

    sched_counter #(.CAPACITY(LOOKUP_QUEUE), .WIDTH(7), .INCS(1), .DECS(3)) lookup_count (
        .clk(clk), .rst_n(rst_n), .increment(lookup_reserve),
        .decrement({lookup_dispatched, ap_lookup_release, release_valid_drop && release_stage_drop == 2'd1}),
        .count(fill_lookup), .room(lookup_room));

    sched_counter #(.CAPACITY(POLICE_QUEUE), .WIDTH(8), .INCS(1), .DECS(2)) police_count (
        .clk(clk), .rst_n(rst_n), .increment(lookup_dispatched),
        .decrement({police_dispatched, release_valid_drop && release_stage_drop == 2'd2}),
        .count(fill_police), .room(police_room));

    // in the upgrade, policing reserves the second policing queue and the second pass reserves
    // rewrite; a flow-red drop gives back its second policing slot as the funnel takes it
    wire police_drop_taken;
    wire rewrite_reserved_by = (UPGRADE != 0) ? police2_dispatched : police_dispatched;
    wire police_next_room    = (UPGRADE != 0) ? police2_room : rewrite_room;

    generate
        if (UPGRADE != 0) begin : second_count
            sched_counter #(.CAPACITY(POLICE2_QUEUE), .WIDTH(7), .INCS(1), .DECS(2)) police2_count (
                .clk(clk), .rst_n(rst_n), .increment(police_dispatched),
                .decrement({police2_dispatched, police_drop_taken}),
                .count(fill_police2), .room(police2_room));
        end else begin : no_second_count
            assign fill_police2 = 7'd0;
            assign police2_room = 1'b0;
        end
    endgenerate

    sched_counter #(.CAPACITY(REWRITE_QUEUE), .WIDTH(7), .INCS(2), .DECS(2)) rewrite_count (
        .clk(clk), .rst_n(rst_n), .increment({rewrite_reserved_by, ap_rewrite_reserve}),
        .decrement({rewrite_dispatched, release_valid_drop && release_stage_drop == 2'd3}),
        .count(fill_rewrite), .room(rewrite_room));

    // drop funnel: parse, lookup and detours, policing, rewrite, egress, arbitration
    localparam DROPS = (UPGRADE != 0) ? 7 : 6;
    wire [DROPS-1:0]    drop_valid;
    wire [DROPS-1:0]    drop_ready;
    wire [DROPS*21-1:0] drop_data;
    wire                adm_free_valid, adm_free_ready;
    wire [`CELL_W-1:0]  adm_free_head;

    sched_drop #(.SOURCES(DROPS)) drops (
        .clk(clk), .rst_n(rst_n),
        .request_valid(drop_valid), .request_ready(drop_ready), .request_data(drop_data),
        .adm_free_valid(adm_free_valid), .adm_free_ready(adm_free_ready), .adm_free_head(adm_free_head),
        .read_request(read_request[C_DROP]), .read_event(read_event[C_DROP*EW +: EW]),
        .read_grant(read_grant[C_DROP]), .read_valid(read_valid[C_DROP]),
        .read_head(read_base[`BASE_HEAD]), .read_port(read_base[`BASE_PORT]), .read_len(read_base[`BASE_LEN]),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .entry_valid(entry_valid), .entry_ready(entry_ready), .entry_event(entry_event),
        .release_valid(release_valid_drop), .release_stage(release_stage_drop),
        .stat_valid(stat_valid[1]), .stat_id(stat_id[1*`STAT_ID_W +: `STAT_ID_W]),
        .stat_bytes(stat_bytes[1*`LEN_W +: `LEN_W]));

    // admission and parse
    wire          ingress_request, ingress_grant;
    wire          parse_out_valid, parse_out_ready;
    wire [EW-1:0] parse_out_event;
    wire [1:0]    parse_out_port, parse_out_outcome, parse_out_reason;
    wire [BW-1:0] parse_out_bucket;
    wire [`LEN_W-1:0] parse_out_length;
    wire          adm_stat_valid;

    sched_parse parse (
        .clk(clk), .rst_n(rst_n),
        .adm_valid(adm_valid & {4{running}}), .adm_ready(adm_ready), .adm_base(adm_base),
        .adm_accept(adm_accept), .hdr_release_valid(hdr_release_valid),
        .hdr_release_port(hdr_release_port), .hdr_release_slot(hdr_release_slot),
        .alloc_available(alloc_available), .alloc_event(alloc_event),
        .alloc_take(adm_alloc_take), .alloc_port(adm_alloc_port), .share_room(share_room),
        .ingress_request(ingress_request), .ingress_grant(ingress_grant),
        .base_write(adm_base_write), .base_event(adm_base_event), .base_data(adm_base_data),
        .adm_free_valid(adm_free_valid), .adm_free_ready(adm_free_ready), .adm_free_head(adm_free_head),
        .stat_valid(adm_stat_valid), .stat_id(stat_id[0 +: `STAT_ID_W]), .stat_bytes(stat_bytes[0 +: `LEN_W]),
        .parse_disp_valid(parse_disp_valid), .parse_disp_ready(parse_disp_ready),
        .parse_disp_event(parse_disp_event), .parse_disp_data(parse_disp_data),
        .lookup_room(lookup_room), .lookup_reserve(lookup_reserve),
        .parse_done_valid(parse_done_valid), .parse_done_ready(parse_done_ready),
        .parse_done_event(parse_done_event), .parse_done_status(parse_done_status),
        .parse_done_data(parse_done_data),
        .pr_write(pr_write), .pr_event(pr_event), .pr_data(pr_data),
        .release_valid(parse_out_valid), .release_ready(parse_out_ready), .release_event(parse_out_event),
        .release_port(parse_out_port), .release_bucket(parse_out_bucket),
        .release_outcome(parse_out_outcome), .release_reason(parse_out_reason),
        .release_length(parse_out_length),
        .drop_valid(drop_valid[0]), .drop_ready(drop_ready[0]), .drop_data(drop_data[0 +: 21]));

    assign stat_valid[0] = adm_stat_valid;

    // freeze
    wire [3:0]         frozen_valid;
    wire [4*BW-1:0]    frozen_bucket;
    wire [3:0]         park_busy;
    wire               freeze_lookup_snap, freeze_police_snap;
    wire [SLOW_SLOTS:0] lookup_waiting;
    wire               police_waiting;
    wire [31:0]        freezes, freeze_timeouts;
    wire [3:0]         freeze_held, detour_held;

    sched_freeze freeze (
        .clk(clk), .rst_n(rst_n), .freeze_timeout(freeze_timeout),
        .sp_freeze_valid(sp_freeze_valid && running), .sp_freeze_ready(sp_freeze_ready),
        .sp_freeze_bucket(sp_freeze_bucket), .sp_freeze_core(sp_freeze_core),
        .sp_thaw_valid(sp_thaw_valid), .sp_thaw_core(sp_thaw_core), .sp_core_reset(sp_core_reset),
        .park_busy(park_busy),
        .lookup_snap(freeze_lookup_snap), .lookup_waiting(lookup_waiting[SLOW_SLOTS]),
        .police_snap(freeze_police_snap), .police_waiting(police_waiting),
        .frozen_valid(frozen_valid), .frozen_bucket(frozen_bucket),
        .freeze_held(freeze_held), .freezes(freezes), .freeze_timeouts(freeze_timeouts));

    // a core writes through the learn port while it holds a detour or an acknowledged
    // freeze (relocation copies)
    assign learn_open = detour_held | freeze_held;

    // lookup stage
    wire          lookup_push, police_push, police_from_lookup, rewrite_push, rewrite_default;
    assign default_write = rewrite_push && rewrite_default;
    wire [BW-1:0] push_bucket;
    wire [EW-1:0] lookup_dispatched_event;

    sched_lookup #(.QUEUE(LOOKUP_QUEUE)) lookup (
        .clk(clk), .rst_n(rst_n),
        .push_valid(lookup_push), .push_event(push_event), .push_bucket(push_bucket),
        .frozen_valid(frozen_valid), .frozen_bucket(frozen_bucket), .park_busy(park_busy),
        .police_room(police_room), .dispatched(lookup_dispatched), .dispatched_event(lookup_dispatched_event),
        .read_request(read_request[C_LOOKUP]), .read_event(read_event[C_LOOKUP*EW +: EW]),
        .read_grant(read_grant[C_LOOKUP]), .read_valid(read_valid[C_LOOKUP]), .read_key(read_pr[`PR_KEY]),
        .lookup_disp_valid(lookup_disp_valid), .lookup_disp_ready(lookup_disp_ready),
        .lookup_disp_event(lookup_disp_event), .lookup_disp_data(lookup_disp_data));

    /* verilator lint_off PINCONNECTEMPTY */
    sched_collect #(.WORKERS(4), .DATA_W(`LR_W)) lookup_collect (
        .clk(clk), .rst_n(rst_n), .enable(lookup_room_tracker),
        .done_valid(lookup_done_valid), .done_ready(lookup_done_ready),
        .done_event(lookup_done_event), .done_status(lookup_done_status), .done_data(lookup_done_data),
        .out_valid(lookup_done_out), .out_event(lookup_done_id), .out_status(lookup_done_st),
        .out_data(lookup_done_lr), .out_worker());
    /* verilator lint_on PINCONNECTEMPTY */

    wire [2:0] lookup_status = lookup_done_st == `ST_OK ? 3'd0 : lookup_done_st == `ST_MISS ? 3'd1 : 3'd2;

    wire          lookup_release_valid, lookup_release_ready;
    wire [EW-1:0] lookup_release_event;
    wire [BW-1:0] lookup_release_key;
    // the lookup tracker carries hit, miss or error in two of its three status bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]    lookup_release_status;
    /* verilator lint_on UNUSEDSIGNAL */

    sched_tracker lookup_tracker (
        .clk(clk), .rst_n(rst_n), .ready(tracker_ready[0]),
        .append_valid(lookup_push), .append_event(push_event), .append_key(push_bucket),
        .complete_valid(lookup_done_out), .complete_event(lookup_done_id), .complete_status(lookup_status),
        .complete_room(lookup_room_tracker),
        .release_valid(lookup_release_valid), .release_ready(lookup_release_ready),
        .release_event(lookup_release_event), .release_key(lookup_release_key),
        .release_status(lookup_release_status), .stall(tracker_stall[0]));

    // lookup epochs: retirement of hold entries and the lookup half of a freeze drain
    wire              hold_lexit_valid;
    wire [EW-1:0]     hold_lexit_event;
    wire              hold_snap_valid;
    wire [SW-1:0]     hold_snap_waiter;

    sched_epoch #(.WAITERS(SLOW_SLOTS + 1), .EXITS(2), .COUNT_W(8)) lookup_epoch (
        .clk(clk), .rst_n(rst_n),
        .enter_valid(lookup_dispatched), .enter_event(lookup_dispatched_event),
        .exit_valid({hold_lexit_valid, police_from_lookup}),
        .exit_event({hold_lexit_event, push_event}),
        .snap_valid(hold_snap_valid || freeze_lookup_snap),
        .snap_waiter(freeze_lookup_snap ? FREEZE_WAITER : {1'b0, hold_snap_waiter}),
        .waiting(lookup_waiting));

    // policing stage
    wire          police_release_valid, police_release_ready;
    wire [EW-1:0] police_release_event;
    wire [BW-1:0] police_release_key;
    wire [2:0]    police_release_status;

    // a re-injection whose lookup result is DEFAULT has no flow entry and passes unmetered
    wire read_no_entry = read_lr[`LR_STATUS] == `LOOKUP_DEFAULT;

    sched_police #(.QUEUE(POLICE_QUEUE)) police (
        .clk(clk), .rst_n(rst_n),
        .push_valid(police_push), .push_event(push_event),
        .rewrite_room(police_next_room), .dispatched(police_dispatched),
        .read_request(read_request[C_POLICE]), .read_event(read_event[C_POLICE*EW +: EW]),
        .read_grant(read_grant[C_POLICE]), .read_valid(read_valid[C_POLICE]),
        .read_arrival(read_base[`BASE_ARRIVAL]), .read_length(read_base[`BASE_LEN]),
        .read_action(read_lr[`LR_ACTION]), .read_entry(read_lr[`LR_ENTRY]), .read_no_entry(read_no_entry),
        .police_disp_valid(police_disp_valid), .police_disp_ready(police_disp_ready),
        .police_disp_event(police_disp_event), .police_disp_data(police_disp_data),
        .finished_valid(police_done_out), .finished_event(police_done_id),
        .finished_worker(police_done_worker));

    sched_collect #(.WORKERS(2), .DATA_W(2)) police_collect (
        .clk(clk), .rst_n(rst_n), .enable(police_room_tracker),
        .done_valid(police_done_valid), .done_ready(police_done_ready),
        .done_event(police_done_event), .done_status(police_done_status), .done_data(police_done_data),
        .out_valid(police_done_out), .out_event(police_done_id), .out_status(police_done_st),
        .out_data(police_done_color), .out_worker(police_done_worker));

    wire [2:0] police_status = police_done_st == `ST_OK ? 3'd0 : police_done_st == `ST_DROP ? 3'd1 : 3'd2;

    sched_tracker police_tracker (
        .clk(clk), .rst_n(rst_n), .ready(tracker_ready[1]),
        .append_valid(police_push), .append_event(push_event), .append_key(push_bucket),
        .complete_valid(police_done_out), .complete_event(police_done_id), .complete_status(police_status),
        .complete_room(police_room_tracker),
        .release_valid(police_release_valid), .release_ready(police_release_ready),
        .release_event(police_release_event), .release_key(police_release_key),
        .release_status(police_release_status), .stall(tracker_stall[1]));

    sched_epoch #(.WAITERS(1), .EXITS(1), .COUNT_W(8)) police_epoch (
        .clk(clk), .rst_n(rst_n),
        .enter_valid(police_push), .enter_event(push_event),
        .exit_valid(police_release_valid && police_release_ready), .exit_event(police_release_event),
        .snap_valid(freeze_police_snap), .snap_waiter(1'b0), .waiting(police_waiting));

    // a policing release goes on to rewrite or is dropped with its rewrite slot
    wire police_ok = police_release_status == 3'd0;
    wire ap_police_ready;
    assign police_release_ready = police_ok ? ap_police_ready : drop_ready[2];
    assign drop_valid[2] = police_release_valid && !police_ok;
    assign police_drop_taken = drop_valid[2] && drop_ready[2];
    assign drop_data[2*21 +: 21] = {2'd0, (UPGRADE != 0) ? 2'd0 : 2'd3, 1'b0, 2'd0,
                                    police_release_status == 3'd1 ? `ST_DROP_METER_RED : `ST_DROP_SRAM_ERROR,
                                    police_release_event};

    // second policing stage (upgrade): one worker in dispatch order, so no tracker
    wire          police2_push;
    wire          police2_release_valid, police2_release_ready, police2_release_drop;
    wire [EW-1:0] police2_release_event;
    wire [BW-1:0] police2_release_key;
    wire          ap_police2_ready;

    generate
        if (UPGRADE != 0) begin : second_pass
            wire collect_room;

            sched_police2 #(.QUEUE(POLICE2_QUEUE)) police2 (
                .clk(clk), .rst_n(rst_n),
                .push_valid(police2_push), .push_event(push_event), .push_bucket(push_bucket),
                .rewrite_room(rewrite_room), .dispatched(police2_dispatched),
                .read_request(read_request[C_POLICE2]), .read_event(read_event[C_POLICE2*EW +: EW]),
                .read_grant(read_grant[C_POLICE2]), .read_valid(read_valid[C_POLICE2]),
                .read_arrival(read_base[`BASE_ARRIVAL]), .read_length(read_base[`BASE_LEN]),
                .read_action(read_lr[`LR_ACTION]), .read_color(read_color), .read_no_entry(read_no_entry),
                .police2_disp_valid(police2_disp_valid), .police2_disp_ready(police2_disp_ready),
                .police2_disp_event(police2_disp_event), .police2_disp_data(police2_disp_data),
                .collect_room(collect_room), .done_valid(police2_done_out), .done_event(police2_done_id),
                .done_status(police2_done_st),
                .release_valid(police2_release_valid), .release_ready(police2_release_ready),
                .release_event(police2_release_event), .release_bucket(police2_release_key),
                .release_drop(police2_release_drop));

            /* verilator lint_off PINCONNECTEMPTY */
            sched_collect #(.WORKERS(1), .DATA_W(2)) police2_collect (
                .clk(clk), .rst_n(rst_n), .enable(collect_room),
                .done_valid(police2_done_valid), .done_ready(police2_done_ready),
                .done_event(police2_done_event), .done_status(police2_done_status),
                .done_data(police2_done_data),
                .out_valid(police2_done_out), .out_event(police2_done_id), .out_status(police2_done_st),
                .out_data(police2_done_color), .out_worker());
            /* verilator lint_on PINCONNECTEMPTY */

            assign police2_release_ready = police2_release_drop ? drop_ready[6] : ap_police2_ready;
            assign drop_valid[6] = police2_release_valid && police2_release_drop;
            assign drop_data[6*21 +: 21] = {2'd0, 2'd3, 1'b0, 2'd0, `ST_DROP_SUBSCRIBER_RED,
                                            police2_release_event};
        end else begin : no_second_pass
            wire unused_second = ^{police2_push, police2_disp_ready, police2_done_valid, police2_done_event,
                                   police2_done_status, police2_done_data, ap_police2_ready, read_color2,
                                   police2_done_st, police_drop_taken, police2_release_ready};
            assign police2_dispatched    = 1'b0;
            assign police2_disp_valid    = 1'b0;
            assign police2_disp_event    = 0;
            assign police2_disp_data     = 0;
            assign police2_done_ready    = 1'b0;
            assign police2_done_out      = 1'b0;
            assign police2_done_id       = 0;
            assign police2_done_st       = 0;
            assign police2_done_color    = 0;
            assign police2_release_valid = 1'b0;
            assign police2_release_ready = 1'b0;
            assign police2_release_drop  = 1'b0;
            assign police2_release_event = 0;
            assign police2_release_key   = 0;
        end
    endgenerate

    // rewrite stage
    wire          rewrite_release_valid, rewrite_release_ready;
    wire [EW-1:0] rewrite_release_event;
    wire [BW-1:0] rewrite_release_key;
    wire [2:0]    rewrite_release_status;

    sched_rewrite #(.QUEUE(REWRITE_QUEUE)) rewrite (
        .clk(clk), .rst_n(rst_n),
        .push_valid(rewrite_push), .push_event(push_event), .dispatched(rewrite_dispatched),
        .read_request(read_request[C_REWRITE]), .read_event(read_event[C_REWRITE*EW +: EW]),
        .read_grant(read_grant[C_REWRITE]), .read_valid(read_valid[C_REWRITE]),
        .read_port(read_base[`BASE_PORT]), .read_pr(read_pr), .read_action(read_lr[`LR_ACTION]),
        .read_status(read_lr[`LR_STATUS]), .read_color((UPGRADE != 0) ? read_color2 : read_color),
        .rewrite_disp_valid(rewrite_disp_valid), .rewrite_disp_ready(rewrite_disp_ready),
        .rewrite_disp_event(rewrite_disp_event), .rewrite_disp_data(rewrite_disp_data));

    /* verilator lint_off PINCONNECTEMPTY */
    sched_collect #(.WORKERS(4), .DATA_W(`EDIT_W)) rewrite_collect (
        .clk(clk), .rst_n(rst_n), .enable(rewrite_room_tracker),
        .done_valid(rewrite_done_valid), .done_ready(rewrite_done_ready),
        .done_event(rewrite_done_event), .done_status(rewrite_done_status), .done_data(rewrite_done_data),
        .out_valid(rewrite_done_out), .out_event(rewrite_done_id), .out_status(rewrite_done_st),
        .out_data(rewrite_done_edit), .out_worker());
    /* verilator lint_on PINCONNECTEMPTY */

    wire [2:0] rewrite_status = rewrite_done_st == `ST_OK ? 3'd0 : rewrite_done_st == `ST_DROP ? 3'd1 :
                                rewrite_done_st == `ST_PUNT ? 3'd2 : 3'd3;

    sched_tracker rewrite_tracker (
        .clk(clk), .rst_n(rst_n), .ready(tracker_ready[2]),
        .append_valid(rewrite_push), .append_event(push_event), .append_key(push_bucket),
        .complete_valid(rewrite_done_out), .complete_event(rewrite_done_id), .complete_status(rewrite_status),
        .complete_room(rewrite_room_tracker),
        .release_valid(rewrite_release_valid), .release_ready(rewrite_release_ready),
        .release_event(rewrite_release_event), .release_key(rewrite_release_key),
        .release_status(rewrite_release_status), .stall(tracker_stall[2]));

    wire          finish_valid, finish_ready, finish_punt, finish_slow, finish_follower;
    wire [EW-1:0] finish_event;
    wire [BW-1:0] finish_bucket;
    wire [1:0]    finish_port, finish_egress, finish_vlan;
    wire [`LEN_W-1:0]  finish_length;
    wire [`TIME_W-1:0] finish_arrival;

    sched_finish finish (
        .clk(clk), .rst_n(rst_n),
        .release_valid(rewrite_release_valid), .release_ready(rewrite_release_ready),
        .release_event(rewrite_release_event), .release_bucket(rewrite_release_key),
        .release_status(rewrite_release_status),
        .read_request(read_request[C_FINISH]), .read_event(read_event[C_FINISH*EW +: EW]),
        .read_grant(read_grant[C_FINISH]), .read_valid(read_valid[C_FINISH]),
        .read_port(read_base[`BASE_PORT]), .read_length(read_base[`BASE_LEN]),
        .read_arrival(read_base[`BASE_ARRIVAL]), .read_egress(read_edit[`EDIT_EGRESS]),
        .read_vlan_op(read_edit[`EDIT_VLAN_OP]), .read_vlan_count(read_edit[`EDIT_VLAN_COUNT]),
        .read_flags(read_lr[`LR_W+1:`LR_W]),
        .drop_valid(drop_valid[3]), .drop_ready(drop_ready[3]), .drop_data(drop_data[3*21 +: 21]),
        .finish_valid(finish_valid), .finish_ready(finish_ready), .finish_event(finish_event),
        .finish_bucket(finish_bucket), .finish_punt(finish_punt), .finish_port(finish_port),
        .finish_egress(finish_egress), .finish_length(finish_length), .finish_arrival(finish_arrival),
        .finish_vlan(finish_vlan), .finish_slow(finish_slow), .finish_follower(finish_follower));

    // detours, hold entries and the slow path
    wire          look_valid, look_ready, look_detour;
    wire [EW-1:0] look_event;
    wire [BW-1:0] look_bucket;
    wire [1:0]    look_port;
    wire [`LEN_W-1:0] look_length;
    wire          emit_valid, emit_ready;
    wire [EW-1:0] emit_event;
    wire [BW-1:0] emit_bucket;
    wire [1:0]    slot_room;
    wire          alloc_valid, alloc_miss, alloc_pair;
    wire [1:0]    alloc_reason;
    wire [5:0]    slots_used;
    wire [4:0]    held_low, held_high, slots_low, slots_high;
    wire [31:0]   detour_timeouts;

    sched_hold #(.SLOTS(SLOW_SLOTS)) hold (
        .clk(clk), .rst_n(rst_n), .now(now), .hold_window({6'd0, hold_window}),
        .detour_timeout(detour_timeout),
        .lr_valid(lookup_release_valid), .lr_ready(lookup_release_ready), .lr_event(lookup_release_event),
        .lr_bucket(lookup_release_key), .lr_status(lookup_release_status[1:0]),
        .key_read_request(read_request[C_KEY]), .key_read_event(read_event[C_KEY*EW +: EW]),
        .key_read_grant(read_grant[C_KEY]), .key_read_valid(read_valid[C_KEY]),
        .req_read_request(read_request[C_REQUEST]), .req_read_event(read_event[C_REQUEST*EW +: EW]),
        .req_read_grant(read_grant[C_REQUEST]), .req_read_valid(read_valid[C_REQUEST]),
        .read_base(read_base), .read_pr(read_pr),
        .lexit_valid(hold_lexit_valid), .lexit_event(hold_lexit_event),
        .snap_valid(hold_snap_valid), .snap_waiter(hold_snap_waiter),
        .waiting(lookup_waiting[SLOW_SLOTS-1:0]),
        .look_valid(look_valid), .look_ready(look_ready), .look_event(look_event),
        .look_bucket(look_bucket), .look_port(look_port), .look_detour(look_detour),
        .look_length(look_length),
        .emit_valid(emit_valid), .emit_ready(emit_ready), .emit_event(emit_event), .emit_bucket(emit_bucket),
        .slot_room(slot_room), .alloc_valid(alloc_valid), .alloc_miss(alloc_miss),
        .alloc_event(push_event), .alloc_bucket(push_bucket), .alloc_pair(alloc_pair),
        .alloc_reason(alloc_reason),
        .lrw_valid(lrw_valid), .lrw_ready(lrw_ready), .lrw_event(lrw_event), .lrw_data(lrw_data),
        .drop_valid(drop_valid[1]), .drop_ready(drop_ready[1]), .drop_data(drop_data[1*21 +: 21]),
        .frozen_valid(frozen_valid), .frozen_bucket(frozen_bucket),
        .sp_req_valid(hold_req_valid), .sp_req_ready(sp_req_ready && !rsp_valid), .sp_req_core(sp_req_core),
        .sp_req_event(sp_req_event), .sp_req_reason(sp_req_reason), .sp_req_base(sp_req_base),
        .sp_req_pr(sp_req_pr),
        .sp_rsp_valid(rsp_offer), .sp_rsp_ready(rsp_take), .sp_rsp_core(rsp_core),
        .sp_rsp_event(rsp_event), .sp_rsp_verdict(rsp_verdict), .sp_rsp_lr(rsp_lr),
        .sp_core_reset(sp_core_reset),
        .learn_issue_valid(learn_issue_valid), .learn_issue_core(learn_issue_core),
        .learn_write_done(learn_write_done), .learn_write_core(learn_write_core),
        .detour_held(detour_held),
        .slots_used(slots_used), .held_low(held_low), .held_high(held_high),
        .slots_low(slots_low), .slots_high(slots_high), .timeouts(detour_timeouts));

    // arbitration point
    wire          handoff_valid, handoff_ready;
    wire [1:0]    handoff_port, handoff_vlan;
    wire [`LEN_W-1:0]  handoff_length;
    wire [`TIME_W-1:0] handoff_arrival;
    wire          handoff_slow, handoff_follower;

    sched_arbiter #(.UPGRADE(UPGRADE)) arbiter (
        .clk(clk), .rst_n(rst_n),
        .parse_valid(parse_out_valid), .parse_ready(parse_out_ready), .parse_event(parse_out_event),
        .parse_port(parse_out_port), .parse_bucket(parse_out_bucket), .parse_outcome(parse_out_outcome),
        .parse_reason(parse_out_reason), .parse_length(parse_out_length),
        .look_valid(look_valid), .look_ready(look_ready), .look_event(look_event),
        .look_bucket(look_bucket), .look_port(look_port), .look_detour(look_detour),
        .look_length(look_length),
        .emit_valid(emit_valid), .emit_ready(emit_ready), .emit_event(emit_event), .emit_bucket(emit_bucket),
        .police_valid(police_release_valid && police_ok), .police_ready(ap_police_ready),
        .police_event(police_release_event), .police_bucket(police_release_key),
        .police2_valid(police2_release_valid && !police2_release_drop), .police2_ready(ap_police2_ready),
        .police2_event(police2_release_event), .police2_bucket(police2_release_key),
        .finish_valid(finish_valid), .finish_ready(finish_ready), .finish_event(finish_event),
        .finish_bucket(finish_bucket), .finish_punt(finish_punt), .finish_port(finish_port),
        .finish_egress(finish_egress), .finish_length(finish_length), .finish_arrival(finish_arrival),
        .finish_vlan(finish_vlan), .finish_slow(finish_slow), .finish_follower(finish_follower),
        .sp_orig_valid(orig_valid && running), .sp_orig_ready(orig_ready),
        .sp_orig_base(orig_base), .sp_orig_port(orig_port),
        .keep_room(keep_room), .alloc_available(alloc_available), .alloc_event(alloc_event),
        .orig_take(orig_take),
        .ingress_request(ingress_request), .ingress_grant(ingress_grant),
        .rewrite_room(rewrite_room), .result_busy(lookup_done_ready != 4'd0),
        .slot_room(slot_room), .handoff_ready(handoff_ready),
        .lookup_release(ap_lookup_release), .rewrite_reserve(ap_rewrite_reserve),
        .lookup_push(lookup_push), .police_push(police_push), .police_from_lookup(police_from_lookup),
        .police2_push(police2_push),
        .rewrite_push(rewrite_push), .rewrite_default(rewrite_default), .default_port(default_port),
        .push_event(push_event), .push_bucket(push_bucket),
        .alloc_valid(alloc_valid), .alloc_miss(alloc_miss), .alloc_pair(alloc_pair),
        .alloc_reason(alloc_reason),
        .handoff_valid(handoff_valid), .handoff_port(handoff_port), .handoff_length(handoff_length),
        .handoff_arrival(handoff_arrival), .handoff_vlan(handoff_vlan), .handoff_slow(handoff_slow),
        .handoff_follower(handoff_follower),
        .base_write(orig_base_write), .base_data(orig_base_data),
        .drop_valid(drop_valid[5]), .drop_ready(drop_ready[5]), .drop_data(drop_data[5*21 +: 21]),
        .stat_valid(stat_valid[2]), .stat_id(stat_id[2*`STAT_ID_W +: `STAT_ID_W]),
        .stat_bytes(stat_bytes[2*`LEN_W +: `LEN_W]));

    // egress queues
    wire        forwarded;
    wire [63:0] backlog;

    sched_egress #(.QUEUE(EGRESS_QUEUE)) egress (
        .clk(clk), .rst_n(rst_n), .now(now),
        .limit_frames(egress_limit), .limit_bytes(egress_bytes),
        .slow_allowance({4'd0, slow_allowance}), .latency_limit({4'd0, latency_limit}),
        .handoff_valid(handoff_valid), .handoff_event(push_event), .handoff_port(handoff_port),
        .handoff_length(handoff_length), .handoff_arrival(handoff_arrival), .handoff_vlan(handoff_vlan),
        .handoff_slow(handoff_slow), .handoff_follower(handoff_follower), .handoff_ready(handoff_ready),
        .drop_valid(drop_valid[4]), .drop_ready(drop_ready[4]), .drop_data(drop_data[4*21 +: 21]),
        .read_request(read_request[C_EGRESS]), .read_event(read_event[C_EGRESS*EW +: EW]),
        .read_grant(read_grant[C_EGRESS]), .read_valid(read_valid[C_EGRESS]),
        .read_base(read_base), .read_edit(read_edit),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_event(eg_event), .eg_base(eg_base), .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid), .link_up(link_up), .tx_backlog(tx_backlog),
        .forwarded(forwarded), .backlog(backlog));

    assign stat_valid[3] = 1'b0;
    assign stat_id[3*`STAT_ID_W +: `STAT_ID_W] = 0;
    assign stat_bytes[3*`LEN_W +: `LEN_W] = 0;

    // register block
    sched_regs #(.UPGRADE(UPGRADE)) regs (
        .clk(clk), .rst_n(rst_n),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .slow_allowance(slow_allowance), .latency_limit(latency_limit), .egress_limit(egress_limit),
        .egress_bytes(egress_bytes), .hold_window(hold_window), .detour_timeout(detour_timeout),
        .freeze_timeout(freeze_timeout),
        .backlog(backlog), .events_port(events_port), .events_slow(events_slow),
        .events_used(events_used), .hold_live(slots_used), .held_low(held_low), .held_high(held_high),
        .slots_low(slots_low), .slots_high(slots_high), .freezes(freezes),
        .freeze_timeouts(freeze_timeouts), .detour_timeouts(detour_timeouts),
        .fill_lookup(fill_lookup), .fill_police(fill_police), .fill_rewrite(fill_rewrite),
        .fill_police2(fill_police2),
        .tracker_stall(tracker_stall != 0), .backoff_drop(adm_stat_valid));

    // freeze timeouts, at most one a cycle, so the count's low bit marks each
    reg freeze_seen;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            freeze_seen    <= 1'b0;
            freeze_expired <= 1'b0;
        end else begin
            freeze_seen    <= freeze_timeouts[0];
            freeze_expired <= freeze_timeouts[0] != freeze_seen;
        end

    // heartbeat: flips every 2^16 cycles while frames move or nothing is waiting
    reg [15:0] beat;
    reg        moved;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            beat      <= 0;
            moved     <= 1'b0;
            heartbeat <= 1'b0;
        end else begin
            beat <= beat + 1'b1;
            if (beat == 16'hffff) begin
                moved <= 1'b0;
                if (moved || events_used == 0)
                    heartbeat <= !heartbeat;
            end else if (forwarded || release_valid_drop || (stat_valid[1]))
                moved <= 1'b1;
        end

endmodule
