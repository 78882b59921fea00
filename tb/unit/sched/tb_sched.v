`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_sched;

localparam MAXF   = 8192;
localparam MAXFL  = 512;
localparam MAXH   = 1024;
localparam MAXAT  = 512;
localparam EGQ    = 256;
localparam PEND   = 256;
localparam NEVER  = 32'h3fffffff;

// the upgrade image adds the second policing pass between policing and rewrite
`ifdef UPGRADE
localparam UPGRADE_IMAGE = 1;
localparam B_SLOW_RESET  = 400;
`else
localparam UPGRADE_IMAGE = 0;
localparam B_SLOW_RESET  = 475;
`endif
localparam POLICE2_QUEUE = 64;
localparam REWRITE_QUEUE = 64;

// completion refusal bound in cycles
localparam DONE_WAIT_BOUND = 64;

// a freeze request takes this many cycles to stop lookups of frames parsed after it
localparam FREEZE_GRACE = 10;

// a frame already on its way to the frame path may still be handed over this many cycles
// after its egress link went down
localparam LINK_GRACE = 8;

// cycles a hold entry may stay live after its retirement condition holds
localparam LAZY_RETIRE = 256;

// cycles from a lookup completion, or that of an earlier lookup of its bucket, to its
// release from the tracker, where the hold table judges it
localparam RELEASE_LAG = 64;

// cycles past DETOUR_TIMEOUT that a detour may stay shown on sp_req while the hold engine
// serves other jobs first
localparam SHOWN_GRACE = 512;

// learn_open may follow a change of its core's record this many cycles late
localparam LEARN_OPEN_LAG = 2;
integer rsp_waited = -100;

// frame states
localparam S_NEW = 0, S_OFFER = 1, S_REFUSED = 2, S_ADMIT = 3, S_PARSE = 4, S_PDONE = 5,
           S_LOOKUP = 6, S_LDONE = 7, S_SLOW = 8, S_REINJ = 9, S_POLICE = 10, S_MDONE = 11,
           S_REWRITE = 12, S_RDONE = 13, S_ORIG = 14, S_EGRESS = 15, S_DONE = 16,
           S_FREED = 17, S_DROPPED = 18, S_LOST = 19, S_POLICE2 = 20, S_M2DONE = 21;

// slow-path verdicts of the testbench cores
localparam V_REINJECT = 0, V_DROP = 1, V_CONSUME = 2, V_SILENT = 3, V_LEARN = 4, V_LATE = 5,
           V_LATE_LEARN = 6, V_LEARN_TWICE = 7, V_LEARN_ERROR = 8;

// register offsets
localparam R_B_SLOW = 12'h000, R_LATENCY_LIMIT = 12'h004, R_EGRESS_LIMIT = 12'h008,
           R_HOLD_WINDOW = 12'h00C, R_DETOUR_TIMEOUT = 12'h010, R_FREEZE_TIMEOUT = 12'h014,
           R_EGRESS_BACKLOG = 12'h020, R_EVENTS_USED = 12'h030, R_EVENTS_SLOW = 12'h040,
           R_HOLD_USED = 12'h044, R_HOLD_PEAK = 12'h048, R_SLOW_SLOTS = 12'h04C,
           R_FREEZES = 12'h050, R_FREEZE_TIMEOUTS = 12'h054, R_DETOUR_TIMEOUTS = 12'h058,
           R_QUEUE_FILL_0 = 12'h060, R_QUEUE_FILL_1 = 12'h064;

// clock and reset
reg clk = 1'b0;
always #8 clk = ~clk;

reg     rst_n = 1'b0;
integer cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

integer release_cycle = 0;
always @(posedge rst_n) release_cycle = cycle;

wire [`TIME_W-1:0] now = cycle[`TIME_W-1:0];

// scheduler ports
reg  [3:0]                adm_valid = 0;
wire [3:0]                adm_ready;
reg  [4*`BASE_W-1:0]      adm_base = 0;
wire                      adm_accept;
wire                      hdr_release_valid;
wire [1:0]                hdr_release_port;
wire [`HDR_SLOT_W-1:0]    hdr_release_slot;
wire                      free_valid;
reg                       free_ready = 0;
wire [`CELL_W-1:0]        free_head;

wire [3:0]                parse_disp_valid;
reg  [3:0]                parse_disp_ready = 0;
wire [`EVENT_W-1:0]       parse_disp_event;
wire [`HDR_SLOT_W+`LEN_W-1:0] parse_disp_data;
reg  [3:0]                parse_done_valid = 0;
wire [3:0]                parse_done_ready;
reg  [4*`EVENT_W-1:0]     parse_done_event = 0;
reg  [4*`STATUS_W-1:0]    parse_done_status = 0;
reg  [4*`PR_W-1:0]        parse_done_data = 0;

wire [3:0]                lookup_disp_valid;
reg  [3:0]                lookup_disp_ready = 0;
wire [`EVENT_W-1:0]       lookup_disp_event;
wire [`KEY_W-1:0]         lookup_disp_data;
reg  [3:0]                lookup_done_valid = 0;
wire [3:0]                lookup_done_ready;
reg  [4*`EVENT_W-1:0]     lookup_done_event = 0;
reg  [4*`STATUS_W-1:0]    lookup_done_status = 0;
reg  [4*`LR_W-1:0]        lookup_done_data = 0;

wire [1:0]                police_disp_valid;
reg  [1:0]                police_disp_ready = 0;
wire [`EVENT_W-1:0]       police_disp_event;
wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data;
reg  [1:0]                police_done_valid = 0;
wire [1:0]                police_done_ready;
reg  [2*`EVENT_W-1:0]     police_done_event = 0;
reg  [2*`STATUS_W-1:0]    police_done_status = 0;
reg  [2*2-1:0]            police_done_data = 0;

wire                      police2_disp_valid;
reg                       police2_disp_ready = 0;
wire [`EVENT_W-1:0]       police2_disp_event;
wire [45:0]               police2_disp_data;
reg                       police2_done_valid = 0;
wire                      police2_done_ready;
reg  [`EVENT_W-1:0]       police2_done_event = 0;
reg  [`STATUS_W-1:0]      police2_done_status = 0;
reg  [1:0]                police2_done_data = 0;

wire [3:0]                rewrite_disp_valid;
reg  [3:0]                rewrite_disp_ready = 0;
wire [`EVENT_W-1:0]       rewrite_disp_event;
wire [2+`ACTION_W+`PR_W+2-1:0] rewrite_disp_data;
reg  [3:0]                rewrite_done_valid = 0;
wire [3:0]                rewrite_done_ready;
reg  [4*`EVENT_W-1:0]     rewrite_done_event = 0;
reg  [4*`STATUS_W-1:0]    rewrite_done_status = 0;
reg  [4*`EDIT_W-1:0]      rewrite_done_data = 0;

reg  [4*`ACTION_W-1:0]    default_action = {12'hf03, 12'hf02, 12'hf01, 12'hf00};

wire                      sp_req_valid;
reg                       sp_req_ready = 0;
reg  [1:0]                sp_req_core = 0;
wire [`EVENT_W-1:0]       sp_req_event;
wire [1:0]                sp_req_reason;
wire [`BASE_W-1:0]        sp_req_base;
wire [`PR_W-1:0]          sp_req_pr;
reg                       sp_rsp_valid = 0;
wire                      sp_rsp_ready;
reg  [1:0]                sp_rsp_core = 0;
reg  [`EVENT_W-1:0]       sp_rsp_event = 0;
reg  [1:0]                sp_rsp_verdict = 0;
reg  [`LR_W-1:0]          sp_rsp_lr = 0;
reg  [3:0]                sp_core_reset = 0;
reg                       sp_freeze_valid = 0;
wire                      sp_freeze_ready;
reg  [`BUCKET_W-1:0]      sp_freeze_bucket = 0;
reg  [1:0]                sp_freeze_core = 0;
reg                       sp_thaw_valid = 0;
reg  [1:0]                sp_thaw_core = 0;
reg                       sp_orig_valid = 0;
wire                      sp_orig_ready;
reg  [`BASE_W-1:0]        sp_orig_base = 0;
reg  [1:0]                sp_orig_port = 0;
reg                       learn_write_done = 0;
reg  [1:0]                learn_write_core = 0;
wire [3:0]                learn_open;

// the SRAM controller drops a learn write of a core whose learn_open bit is low at its
// grant and reports the others as learn_issue_valid in the next cycle
reg                       learn_request = 0;
reg  [1:0]                learn_request_core = 0;
wire                      learn_judged = learn_request && learn_open[learn_request_core] === 1'b1;
reg                       learn_issue_valid = 0;
reg  [1:0]                learn_issue_core = 0;

always @(posedge clk) begin
    learn_issue_valid <= #1 learn_judged && rst_n === 1'b1;
    learn_issue_core  <= #1 learn_request_core;
end

wire [3:0]                eg_valid;
reg  [3:0]                eg_ready = 0;
wire [`EVENT_W-1:0]       eg_event;
wire [`BASE_W-1:0]        eg_base;
wire [`EDIT_W-1:0]        eg_edit;
reg  [3:0]                eg_done_valid = 0;
reg  [4*`EVENT_W-1:0]     eg_done_event = 0;
reg  [3:0]                link_up = 4'hf;
reg  [4*16-1:0]           tx_backlog = 0;

reg                       rb_valid = 0;
reg                       rb_write = 0;
reg  [`REG_ADDR_W-1:0]    rb_addr = 0;
reg  [31:0]               rb_wdata = 0;
wire                      rb_ack;
wire [31:0]               rb_rdata;

wire [3:0]                stat_valid;
wire [4*`STAT_ID_W-1:0]   stat_id;
wire [4*`LEN_W-1:0]       stat_bytes;
wire                      heartbeat;

loge_scheduler #(.UPGRADE(UPGRADE_IMAGE)) dut (
    .clk(clk), .rst_n(rst_n), .now(now),
    .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_base(adm_base), .adm_accept(adm_accept),
    .hdr_release_valid(hdr_release_valid), .hdr_release_port(hdr_release_port),
    .hdr_release_slot(hdr_release_slot),
    .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
    .parse_disp_valid(parse_disp_valid), .parse_disp_ready(parse_disp_ready),
    .parse_disp_event(parse_disp_event), .parse_disp_data(parse_disp_data),
    .parse_done_valid(parse_done_valid), .parse_done_ready(parse_done_ready),
    .parse_done_event(parse_done_event), .parse_done_status(parse_done_status),
    .parse_done_data(parse_done_data),
    .lookup_disp_valid(lookup_disp_valid), .lookup_disp_ready(lookup_disp_ready),
    .lookup_disp_event(lookup_disp_event), .lookup_disp_data(lookup_disp_data),
    .lookup_done_valid(lookup_done_valid), .lookup_done_ready(lookup_done_ready),
    .lookup_done_event(lookup_done_event), .lookup_done_status(lookup_done_status),
    .lookup_done_data(lookup_done_data),
    .police_disp_valid(police_disp_valid), .police_disp_ready(police_disp_ready),
    .police_disp_event(police_disp_event), .police_disp_data(police_disp_data),
    .police_done_valid(police_done_valid), .police_done_ready(police_done_ready),
    .police_done_event(police_done_event), .police_done_status(police_done_status),
    .police_done_data(police_done_data),
    .police2_disp_valid(police2_disp_valid), .police2_disp_ready(police2_disp_ready),
    .police2_disp_event(police2_disp_event), .police2_disp_data(police2_disp_data),
    .police2_done_valid(police2_done_valid), .police2_done_ready(police2_done_ready),
    .police2_done_event(police2_done_event), .police2_done_status(police2_done_status),
    .police2_done_data(police2_done_data),
    .rewrite_disp_valid(rewrite_disp_valid), .rewrite_disp_ready(rewrite_disp_ready),
    .rewrite_disp_event(rewrite_disp_event), .rewrite_disp_data(rewrite_disp_data),
    .rewrite_done_valid(rewrite_done_valid), .rewrite_done_ready(rewrite_done_ready),
    .rewrite_done_event(rewrite_done_event), .rewrite_done_status(rewrite_done_status),
    .rewrite_done_data(rewrite_done_data),
    .default_action(default_action),
    .sp_req_valid(sp_req_valid), .sp_req_ready(sp_req_ready), .sp_req_core(sp_req_core),
    .sp_req_event(sp_req_event), .sp_req_reason(sp_req_reason), .sp_req_base(sp_req_base),
    .sp_req_pr(sp_req_pr),
    .sp_rsp_valid(sp_rsp_valid), .sp_rsp_ready(sp_rsp_ready), .sp_rsp_core(sp_rsp_core),
    .sp_rsp_event(sp_rsp_event), .sp_rsp_verdict(sp_rsp_verdict), .sp_rsp_lr(sp_rsp_lr),
    .sp_core_reset(sp_core_reset),
    .sp_freeze_valid(sp_freeze_valid), .sp_freeze_ready(sp_freeze_ready),
    .sp_freeze_bucket(sp_freeze_bucket), .sp_freeze_core(sp_freeze_core),
    .sp_thaw_valid(sp_thaw_valid), .sp_thaw_core(sp_thaw_core),
    .sp_orig_valid(sp_orig_valid), .sp_orig_ready(sp_orig_ready), .sp_orig_base(sp_orig_base),
    .sp_orig_port(sp_orig_port),
    .learn_issue_valid(learn_issue_valid), .learn_issue_core(learn_issue_core),
    .learn_write_done(learn_write_done), .learn_write_core(learn_write_core), .learn_open(learn_open),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_event(eg_event), .eg_base(eg_base),
    .eg_edit(eg_edit), .eg_done_valid(eg_done_valid), .eg_done_event(eg_done_event),
    .link_up(link_up), .tx_backlog(tx_backlog),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes),
    .heartbeat(heartbeat)
);


// next values of the inputs, applied together after every rising edge
reg  [4*`EVENT_W-1:0] parse_done_event_n = 0;
reg  [4*`STATUS_W-1:0] parse_done_status_n = 0;
reg  [4*`PR_W-1:0] parse_done_data_n = 0;
reg  [4*`EVENT_W-1:0] lookup_done_event_n = 0;
reg  [4*`STATUS_W-1:0] lookup_done_status_n = 0;
reg  [4*`LR_W-1:0] lookup_done_data_n = 0;
reg  [2*`EVENT_W-1:0] police_done_event_n = 0;
reg  [2*`STATUS_W-1:0] police_done_status_n = 0;
reg  [2*2-1:0] police_done_data_n = 0;
reg  [`EVENT_W-1:0] police2_done_event_n = 0;
reg  [`STATUS_W-1:0] police2_done_status_n = 0;
reg  [1:0] police2_done_data_n = 0;
reg  [4*`EVENT_W-1:0] rewrite_done_event_n = 0;
reg  [4*`STATUS_W-1:0] rewrite_done_status_n = 0;
reg  [4*`EDIT_W-1:0] rewrite_done_data_n = 0;
reg  [4-1:0] adm_valid_n = 0;
reg  [4*`BASE_W-1:0] adm_base_n = 0;
reg  [4*`EVENT_W-1:0] eg_done_event_n = 0;
reg  [4*16-1:0] tx_backlog_n = 0;
reg  [4-1:0] eg_ready_n = 0;
reg  [4-1:0] sp_core_reset_n = 0;
reg  [4-1:0] link_up_n = 4'hf;

// random numbers
reg [31:0] rng = 32'h1234_5678;

function [31:0] rand32;
    input dummy;
    begin
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        rand32 = rng;
    end
endfunction

function integer rnd;
    input integer n;
    begin
        if (n <= 1) rnd = 0;
        else rnd = rand32(0) % n;
    end
endfunction

function integer chance;
    input integer pct;
    begin
        if (pct >= 100) chance = 1;
        else if (pct <= 0) chance = 0;
        else chance = rnd(100) < pct;
    end
endfunction

function integer rnd_range;
    input integer lo, hi;
    begin
        if (hi <= lo) rnd_range = lo;
        else rnd_range = lo + rnd(hi - lo + 1);
    end
endfunction

function [8:0] key_hash;
    input [`KEY_W-1:0] key;
    reg [107:0] wide;
    integer i;
    begin
        wide = {2'b00, key};
        key_hash = 9'd0;
        for (i = 0; i < 12; i = i + 1) key_hash = key_hash ^ wide[9*i +: 9];
    end
endfunction


// per test bookkeeping
integer errors = 0;
integer test_errors = 0;
integer tests_passed = 0;
integer tests_failed = 0;
reg [8*64-1:0]  test_name;
string          first_error;
integer running = 0;
integer in_reset = 0;
integer test_t0 = 0;
integer last_activity = 0;

task fail;
    input string text;
    begin
        if (test_errors == 0) first_error = text;
        test_errors = test_errors + 1;
        if (test_errors <= 12) $display("  error at cycle %0d: %0s", cycle - test_t0, text);
    end
endtask

// frames
reg [1:0]         fr_port    [0:MAXF-1];
integer           fr_flow    [0:MAXF-1];
reg [10:0]        fr_len     [0:MAXF-1];
reg [2:0]         fr_pstat   [0:MAXF-1];
reg [2:0]         fr_lstat   [0:MAXF-1];
reg [2:0]         fr_mstat   [0:MAXF-1];
reg [2:0]         fr_rstat   [0:MAXF-1];
reg [1:0]         fr_color   [0:MAXF-1];
reg [2:0]         fr_sstat   [0:MAXF-1];
reg [1:0]         fr_scolor  [0:MAXF-1];
reg               fr_via2    [0:MAXF-1];
reg [`EDIT_W-1:0] fr_edit    [0:MAXF-1];
integer           fr_due     [0:MAXF-1];
integer           fr_age     [0:MAXF-1];
reg               fr_origin  [0:MAXF-1];
integer           fr_state   [0:MAXF-1];
integer           fr_prev    [0:MAXF-1];
integer           fr_seq     [0:MAXF-1];
reg [10:0]        fr_head    [0:MAXF-1];
reg [3:0]         fr_slot    [0:MAXF-1];
reg               fr_slotrel [0:MAXF-1];
reg [19:0]        fr_arrival [0:MAXF-1];
integer           fr_event   [0:MAXF-1];
reg [`LR_W-1:0]   fr_lr      [0:MAXF-1];
reg [`LR_W-1:0]   fr_own     [0:MAXF-1];
integer           fr_kind    [0:MAXF-1];
integer           fr_spend   [0:MAXF-1];
integer           fr_withdrawn [0:MAXF-1];
integer           fr_punts   [0:MAXF-1];
integer           fr_t_pdone [0:MAXF-1];
integer           fr_t_ldisp [0:MAXF-1];
integer           fr_t_lread [0:MAXF-1];
integer           fr_t_ldone [0:MAXF-1];
integer           fr_t_rdone [0:MAXF-1];
integer           fr_t_req   [0:MAXF-1];
integer           fr_t_free  [0:MAXF-1];
integer           fr_lprev   [0:MAXF-1];
integer           fr_pairld  [0:MAXF-1];
integer           fr_cause   [0:MAXF-1];
integer           fr_oport   [0:MAXF-1];
integer           fr_llat    [0:MAXF-1];
integer           nframes = 0;
integer           seq_next = 0;

// flows
reg [`KEY_W-1:0]  fl_key     [0:MAXFL-1];
reg [1:0]         fl_port    [0:MAXFL-1];
reg [2:0]         fl_class   [0:MAXFL-1];
reg               fl_table   [0:MAXFL-1];
reg [11:0]        fl_action  [0:MAXFL-1];
reg [16:0]        fl_entry   [0:MAXFL-1];
integer           fl_learn_t [0:MAXFL-1];
integer           fl_last    [0:MAXFL-1];
integer           fl_hold    [0:MAXFL-1];
integer           fl_detours [0:MAXFL-1];
integer           fl_tx      [0:MAXFL-1];
integer           fl_followed[0:MAXFL-1];
integer           fl_drops   [0:MAXFL-1];
integer           fl_sp_verdict [0:MAXFL-1];
integer           fl_sp_lat  [0:MAXFL-1];
integer           fl_sp_gap  [0:MAXFL-1];
integer           fl_det_core [0:MAXFL-1];
integer           fl_det_event [0:MAXFL-1];
integer           fl_last2   [0:MAXFL-1];
integer           fl_second  [0:MAXFL-1];
integer           fl_sred    [0:MAXFL-1];
reg [11:0]        fl_sp_action [0:MAXFL-1];
integer           nflows = 0;

// detour hold records
integer           hd_fid     [0:MAXH-1];
integer           hd_flow    [0:MAXH-1];
integer           hd_prev    [0:MAXH-1];
integer           hd_state   [0:MAXH-1];
reg [`LR_W-1:0]   hd_lr      [0:MAXH-1];
integer           hd_t0lo    [0:MAXH-1];
integer           hd_t0hi    [0:MAXH-1];
integer           hd_tresp   [0:MAXH-1];
integer           hd_act_hi  [0:MAXH-1];
integer           hd_twrite  [0:MAXH-1];
integer           hd_learn   [0:MAXH-1];
integer           hd_trigger [0:MAXH-1];
integer           hd_trig_hi [0:MAXH-1];
integer           hd_nwait   [0:MAXH-1];
integer           hd_wleft   [0:MAXH-1];
integer           hd_wdone   [0:MAXH-1];
integer           hd_wait    [0:MAXH*16-1];
integer           nholds = 0;
integer           snap_pending = 0;

// event indices, header slots, cells
integer           ev_fid     [0:`EVENTS-1];
integer           slot_owner [0:63];
integer           head_fid   [0:`CELLS-1];
integer           cell_pool  [0:`CELLS-1];
integer           cell_rd = 0, cell_count = 0;
integer           ev_port_used [0:3];
integer           ev_port_hist [0:31];
integer           ev_slow_used = 0;
integer           pair_ldone [0:1];
integer           pair_hist  [0:1023];
integer           bk_last    [0:1023];

// per port offer lists
integer           pl_fid     [0:4*MAXF-1];
integer           pl_n       [0:3];
integer           pl_next    [0:3];
integer           ag_cur     [0:3];

// stage workers: index (stage * 4 + worker) * 4 + item, stage 4 the second policing pass
integer           wk_fid     [0:79];
integer           wk_tready  [0:79];
integer           wk_tdisp   [0:79];
integer           wk_present [0:19];
integer           wk_wait    [0:19];
integer           wk_n       [0:19];
integer           st_items   [0:4];
integer           wk_maxwait [0:4];
integer           st_depth   [0:4];
integer           st_lmin    [0:4];
integer           st_lmax    [0:4];
integer           st_mode    [0:4];
integer           st_rdy     [0:4];

// slots that frames certainly hold in the second policing and rewrite queues: a policing
// dispatch takes a second policing slot until the second pass completes or policing drops
// the frame, and a second policing dispatch takes a rewrite slot until rewrite completes or
// the second pass drops the frame
integer           hold2 = 0, hold2_peak = 0, hold_rw = 0, hold_rw_peak = 0;
integer           hold2_reported = 0, hold_rw_reported = 0;

// egress
integer           egq_fid    [0:4*EGQ-1];
integer           egq_tdone  [0:4*EGQ-1];
integer           egq_rd     [0:3];
integer           egq_cnt    [0:3];
integer           eg_pend    [0:3];
integer           eg_pct     [0:3];
integer           eg_bytes   [0:3];
integer           b_est      [0:3];
integer           lk_down_t  [0:3];
integer           lk_fall_t  [0:3];
integer           eg_lat_min = 2, eg_lat_max = 20;

// slow path cores
integer           co_busy    [0:3];
integer           co_fid     [0:3];
integer           co_event   [0:3];
integer           co_trsp    [0:3];
integer           co_verdict [0:3];
reg [`LR_W-1:0]   co_lr      [0:3];
integer           co_reset_until [0:3];
integer           rsp_owner = -1;
integer           rsp_stray = 0;
integer           sp_req_port [0:3];
integer           sp_consumed [0:3];

// core records of the event domain: 0 empty, 1 holds a detour, 2 cancelled by a time-out
integer           rec_state  [0:3];
integer           rec_event  [0:3];
integer           rec_began  [0:3];
integer           lo_change  [0:3];
integer           lo_reported [0:3];

// word-0 learn writes, planned by the cores, then issued and completed in issue order
integer           lp_t       [0:63];
integer           lp_core    [0:63];
integer           lp_h       [0:63];
integer           lp_flow    [0:63];
integer           lp_done    [0:63];
integer           lp_error   [0:63];
integer           nplanned = 0;
integer           lq_core    [0:63];
integer           lq_h       [0:63];
integer           lq_flow    [0:63];
integer           lq_done    [0:63];
integer           lq_error   [0:63];
integer           lq_rd = 0, lq_n = 0, lq_last = 0;
integer           learn_cur = -1;
integer           done_cur = 0;
integer           learn_issued = 0, learn_refused = 0, verdicts_discarded = 0;

// verdicts from a core whose record does not hold the event they name
integer           sv_core    [0:15];
integer           sv_event   [0:15];
integer           sv_verdict [0:15];
integer           nstray = 0, stray_rd = 0;

// freezes, one per core
integer           fz_state   [0:3];
integer           fz_bucket  [0:3];
integer           fz_treq    [0:3];
integer           fz_tack    [0:3];
integer           fz_hold    [0:3];
integer           fz_acks = 0;
integer           fz_timeouts = 0;
integer           fz_cur = -1;

// originated frames waiting for sp_orig
integer           or_fid     [0:255];
integer           or_n = 0, or_rd = 0;
integer           or_cur = -1;

// scheduled events of the case
integer           at_t       [0:MAXAT-1];
integer           at_kind    [0:MAXAT-1];
integer           at_a       [0:MAXAT-1];
integer           at_b       [0:MAXAT-1];
integer           at_c       [0:MAXAT-1];
integer           nat = 0;
integer           at_done    [0:MAXAT-1];

// pending frees and counts
integer           pf_fid     [0:PEND-1];
integer           pf_mask    [0:PEND-1];
integer           pf_t       [0:PEND-1];
integer           npf = 0;
integer           ps_id      [0:PEND-1];
integer           ps_bytes   [0:PEND-1];
integer           ps_t       [0:PEND-1];
integer           nps = 0;
integer           st_frames  [0:511];

// register shadow
integer           reg_b_slow = B_SLOW_RESET, reg_latency = 1768, reg_egress_limit = 64;
integer           reg_hold_window = 187, reg_detour_timeout = 62500, reg_freeze_timeout = 625;

// register accesses made by the model loop (mid-test writes and the read after reset)
integer           mb_n = 0, mb_rd = 0, mb_busy = 0, mb_wait = 0;
integer           mb_write   [0:31];
integer           mb_off     [0:31];
integer           mb_data    [0:31];
integer           mb_expect  [0:31];
reg [31:0]        mb_mask    [0:31];

// knobs
integer           k_sp_ready = 100;
// sp_meet n: ready is held low while a detour is shown and raised n - 1 cycles after the
// cycle in which the hold table's sweep finds the shown slot timed out
integer           k_sp_meet = 0;
integer           meet_at = -1;
integer           shown_late = 0;
integer           sp_meets = 0, sp_withdrawn = 0;
integer           k_free_ready = 100;
integer           k_miss_verdict = V_DROP, k_miss_lat = 60;
integer           k_arp_verdict = V_CONSUME, k_mgmt_verdict = V_CONSUME, k_punt_verdict = V_DROP;
integer           k_sp_lat_min = 20, k_sp_lat_max = 80;
integer           k_stall = 4000;
integer           k_limit = 200000;
integer           k_drain = 64;
integer           k_vlan = 0;
integer           k_rx_age = 1;
integer           k_reset_first_offer = 1;
integer           k_late_extra = 200;
integer           k_buckets = 0;
integer           k_settle = 1100;
integer           k_done_wait = DONE_WAIT_BOUND;
integer           k_learn_lat = 12;
integer           k_reset_before = 0;
integer           need_reset = 1;
integer           regs_dirty = 0;
integer           base_freezes = 0, base_freeze_timeouts = 0, base_detour_timeouts = 0;

// knobs of the random generator
integer           k_pct_miss = 0, k_pct_other = 0, k_pct_arp = 0, k_pct_mgmt = 0;
integer           k_pct_malformed = 0, k_pct_lerror = 0, k_pct_mred = 0, k_pct_merror = 0;
integer           k_pct_rdrop = 0, k_pct_rpunt = 0;

// second policing pass: subscriber red drops, and re-injections with a DEFAULT lookup result
integer           k_pct_sred = 0;
integer           k_sp_default = 0;

// 1 counts a second policing slot only until its frame is shown to the second pass
integer           k_slot_at_dispatch = 1;

// statistics of a run
integer           stat_followers = 0;
integer           stat_window_drops = 0;
// detours dropped unanswered: cycles from the allocation of the hold entry (t0) to the
// free of the cells
integer           timeout_count = 0, timeout_min = 0, timeout_max = 0;
integer           detour_t0 [0:`EVENTS-1];
integer           stat_after = 0;
integer           stat_races = 0;

// protocol state of the previous cycle
reg [3:0]   pv_parse_v, pv_lookup_v, pv_rewrite_v, pv_eg_v;
reg [1:0]   pv_police_v;
reg         pv_police2_v, pv_police2_r;
reg [`EVENT_W-1:0] pv_police2_e;
reg [45:0]  pv_police2_d;
reg [3:0]   pv_parse_r, pv_lookup_r, pv_rewrite_r, pv_eg_r;
reg [1:0]   pv_police_r;
reg [`EVENT_W-1:0] pv_parse_e, pv_lookup_e, pv_police_e, pv_rewrite_e, pv_eg_e, pv_sp_e;
reg [`HDR_SLOT_W+`LEN_W-1:0] pv_parse_d;
reg [`KEY_W-1:0]   pv_lookup_d;
reg [60:0]         pv_police_d;
reg [189:0]        pv_rewrite_d;
reg [`BASE_W-1:0]  pv_eg_b;
reg [`EDIT_W-1:0]  pv_eg_x;
reg         pv_sp_v, pv_sp_r, pv_free_v, pv_free_r;
reg [`CELL_W-1:0] pv_free_h;
reg [1:0]   pv_sp_reason;
integer     x_reported = 0;

integer verbose = 0;
integer trace_fid = -1;
integer dbg_from = 0, dbg_to = 0;

task trace;
    input integer fid;
    input string what;
    begin
        if (fid == trace_fid || verbose > 1)
            $display("  trace cycle %0d frame %0d (event %0d): %0s", cycle - test_t0, fid, fid >= 0 ? fr_event[fid] : -1, what);
    end
endtask

// helpers

function [1:0] pair_of;
    input integer fid;
    begin
        pair_of = fr_port[fid][1];
    end
endfunction

function integer egress_port;
    input integer fid;
    begin
        if (fr_origin[fid]) egress_port = fr_oport[fid];
        else egress_port = fr_port[fid] ^ 2'd1;
    end
endfunction

function [9:0] bucket_of;
    input integer fid;
    begin
        bucket_of = {fr_port[fid][1], key_hash(fl_key[fr_flow[fid]])};
    end
endfunction

function [`PR_W-1:0] pr_of;
    input integer fid;
    reg [`PR_W-1:0] pr;
    integer fl;
    begin
        fl = fr_flow[fid];
        pr = 0;
        pr[`PR_KEY] = fl_key[fl];
        pr[`PR_CLASS] = fl_class[fl];
        pr[`PR_VLAN_COUNT] = fid % 3;
        pr[`PR_OUTER_TAG] = fid * 16'h9e37;
        pr[`PR_L3_OFFSET] = 6'd14 + 4 * (fid % 3);
        pr[`PR_DSCP] = fid;
        pr[`PR_ECN] = fid >> 6;
        pr[`PR_TTL] = 8'd64;
        pr[`PR_IP_CSUM] = fid * 16'h3b1d;
        pr[`PR_HASH] = key_hash(fl_key[fl]);
        pr_of = pr;
    end
endfunction

function [`BASE_W-1:0] base_of;
    input integer fid;
    reg [`BASE_W-1:0] b;
    begin
        b = 0;
        b[`BASE_PORT] = fr_port[fid];
        b[`BASE_LEN] = fr_len[fid];
        b[`BASE_HEAD] = fr_head[fid];
        b[`BASE_SLOT] = fr_slot[fid];
        b[`BASE_ARRIVAL] = fr_arrival[fid];
        b[`BASE_ORIGIN] = fr_origin[fid];
        base_of = b;
    end
endfunction

function [`LR_W-1:0] make_lr;
    input [1:0] status;
    input [11:0] action;
    input [16:0] entry;
    reg [`LR_W-1:0] lr;
    begin
        lr = 0;
        lr[`LR_STATUS] = status;
        lr[`LR_ACTION] = action;
        lr[`LR_ENTRY] = entry;
        make_lr = lr;
    end
endfunction

function integer is_final;
    input integer fid;
    begin
        is_final = (fr_state[fid] == S_DONE || fr_state[fid] == S_DROPPED || fr_state[fid] == S_LOST);
    end
endfunction

// edited length range of a frame, for egress counts and charges
function integer edited_len;
    input integer fid;
    begin
        edited_len = fr_len[fid];
        if (!fr_origin[fid]) begin
            if (fr_edit[fid][`EDIT_VLAN_OP] == `VLAN_PUSH) edited_len = fr_len[fid] + 4;
            if (fr_edit[fid][`EDIT_VLAN_OP] == `VLAN_POP) edited_len = fr_len[fid] - 4;
        end
    end
endfunction

function integer charge_of;
    input integer fid;
    integer l;
    begin
        l = edited_len(fid);
        if (l < 60) l = 60;
        charge_of = l + 24;
    end
endfunction

function integer age_of;
    input integer fid;
    input integer t;
    reg [19:0] d;
    begin
        d = t[19:0] - fr_arrival[fid];
        age_of = d;
    end
endfunction

// latest release of a lookup event: its own completion or that of an earlier lookup of its
// bucket, whichever is later
function integer rel_ub;
    input integer fid;
    integer p, n, r;
    begin
        r = fr_t_ldone[fid];
        p = fr_lprev[fid];
        n = 0;
        while (p >= 0 && n < 64) begin
            if (fr_t_ldone[p] > r) r = fr_t_ldone[p];
            p = fr_lprev[p];
            n = n + 1;
        end
        rel_ub = r + 4;
    end
endfunction

// latest cycle at which a hold entry may still retire, NEVER while unknown
function integer retire_hi;
    input integer h;
    integer i, f, r, u;
    begin
        if (hd_trigger[h] < 0 || cycle < hd_trig_hi[h]) retire_hi = NEVER;
        else begin
            r = hd_trig_hi[h] + 8;
            for (i = 0; i < hd_nwait[h]; i = i + 1) begin
                f = hd_wait[h * 16 + i];
                if (fr_state[f] != S_LOST) begin
                    if (fr_t_ldone[f] < 0) r = NEVER;
                    else if (r != NEVER) begin
                        u = rel_ub(f) + 8;
                        if (u > r) r = u;
                    end
                end
            end
            retire_hi = r;
        end
    end
endfunction

// hold record that governs a frame: the latest detour of its flow that came before it
function integer hold_of;
    input integer fid;
    integer h;
    begin
        h = -1;
        if (fr_flow[fid] >= 0) begin
            h = fl_hold[fr_flow[fid]];
            while (h >= 0 && (hd_state[h] == -2 || fr_seq[hd_fid[h]] >= fr_seq[fid])) h = hd_prev[h];
        end
        hold_of = h;
    end
endfunction

function integer find_hold;
    input integer fid;
    integer h;
    begin
        h = -1;
        if (fr_flow[fid] >= 0) begin
            h = fl_hold[fr_flow[fid]];
            while (h >= 0 && hd_fid[h] != fid) h = hd_prev[h];
        end
        find_hold = h;
    end
endfunction

integer cw_rel = 0, cw_held = 0;

// class of a frame against one hold record, with cw_rel and cw_held set for the frame
function integer class_wrt;
    input integer fid;
    input integer h;
    integer live, d, c, rh, w;
    begin
        if (hd_trigger[h] < 0 || fr_t_ldisp[fid] < hd_trigger[h]) live = 2;
        else if (fr_t_ldisp[fid] < hd_trig_hi[h]) live = 1;
        else begin
            // an entry may retire later than its earliest time, so a frame just after it
            // may still find the entry
            rh = retire_hi(h);
            if (rh != NEVER && fr_t_ldone[fid] > rh + LAZY_RETIRE) live = 0;
            else live = 1;
        end
        if (live == 0) class_wrt = 1;
        else begin
            // the window may be judged at the release, which can come late
            d = fr_t_ldone[fid];
            if (cw_rel + RELEASE_LAG < hd_t0lo[h] + reg_hold_window) w = 2;
            else if (d > hd_t0hi[h] + reg_hold_window + 2) w = 4;
            else w = 6;

            // the window only counts until the re-injection, after which a frame is held
            // while earlier followers are still moving and otherwise takes the learned
            // result, or its own when it hit
            if (hd_state[h] == 1 && d > hd_act_hi[h]) c = 8;
            else if (hd_state[h] == 1 && cw_rel + RELEASE_LAG >= hd_tresp[h]) c = w | 8;
            else c = w;
            if (cw_held >= 16) c = c | 4;
            if (live == 1 || hd_state[h] == -1) c = c | 1;
            class_wrt = c;
        end
    end
endfunction

// the records that may govern a frame: the latest detour before it and, while that one is
// only a miss that may yet be held itself, the ones before
function integer hold_chain;
    input integer fid;
    input integer k;
    integer h, n;
    begin
        h = hold_of(fid);
        n = 0;
        while (h >= 0 && n < k) begin
            if (hd_state[h] == -1) h = hold_of(hd_fid[h]);
            else h = -1;
            n = n + 1;
        end
        hold_chain = h;
    end
endfunction

// bit 0 ordinary lookup outcome, bit 1 held behind the detour, bit 2 hold window drop,
// bit 3 learned result after the re-injection (own result on a hit)
function integer follow_class;
    input integer fid;
    integer h, k, c;
    begin
        c = 0;
        h = hold_chain(fid, 0);
        if (h < 0) c = 1;
        else begin
            cw_rel = rel_ub(fid);
            cw_held = pair_held_hi(fid);
        end
        for (k = 0; k < 32 && h >= 0; k = k + 1) begin
            c = c | class_wrt(fid, h);
            h = hold_chain(fid, k + 1);
        end
        follow_class = c;
    end
endfunction

// most frames of a pair waiting at lookup release while a frame was released
function integer pair_held_hi;
    input integer fid;
    integer t, t1, m, pr;
    begin
        pr = fr_port[fid][1];
        m = fr_pairld[fid];
        t1 = rel_ub(fid) + 8;
        if (t1 > cycle) t1 = cycle;
        if (t1 - fr_t_ldone[fid] > 500) t1 = fr_t_ldone[fid] + 500;
        for (t = fr_t_ldone[fid] + 1; t <= t1; t = t + 1)
            if (pair_hist[pr * 512 + t % 512] - 1 > m) m = pair_hist[pr * 512 + t % 512] - 1;
        pair_held_hi = m;
    end
endfunction

// upper bound of the slow-path slots a pair may have in use
function integer slots_hi;
    input integer pair;
    integer f, h, n, s;
    begin
        n = 0;
        for (f = 0; f < nframes; f = f + 1) begin
            if (!fr_origin[f] && fr_port[f][1] == pair) begin
                s = fr_state[f];
                if (s == S_SLOW) n = n + 1;
                if (s == S_PDONE && fr_pstat[f] == `ST_PUNT) n = n + 1;
                if (s == S_LDONE && fr_own[f][`LR_STATUS] == `LOOKUP_MISS) n = n + 1;
                if (s == S_RDONE && fr_rstat[f] == `ST_PUNT && fr_punts[f] == 0) n = n + 1;
            end
        end
        for (h = 0; h < nholds; h = h + 1) begin
            if (fr_port[hd_fid[h]][1] == pair && hd_state[h] >= 1) begin
                if (retire_hi(h) >= cycle - 4) n = n + 1;
            end
        end
        slots_hi = n;
    end
endfunction

function integer ev_port_hi;
    input integer p;
    integer i, m;
    begin
        m = ev_port_used[p];
        for (i = 0; i < 8; i = i + 1)
            if (ev_port_hist[p * 8 + i] > m) m = ev_port_hist[p * 8 + i];
        ev_port_hi = m;
    end
endfunction

function integer link_down_since;
    input integer q;
    input integer t;
    begin
        link_down_since = (!link_up[q]) || (lk_down_t[q] >= t - 2);
    end
endfunction

// allowed causes at the egress hand-off
function integer egress_mask;
    input integer fid;
    integer q, m, bhi, t0, late;
    begin
        q = egress_port(fid);
        m = 0;
        t0 = fr_origin[fid] ? fr_t_req[fid] : fr_t_rdone[fid];
        if (link_down_since(q, t0)) m = m | (1 << `ST_DROP_LINK_DOWN);
        if (egq_cnt[q] + eg_pend[q] >= reg_egress_limit) m = m | (1 << `ST_DROP_EGRESS_FULL);
        bhi = b_est[q] + 512;
        late = (age_of(fid, cycle) + bhi / 2 + 4 > reg_latency);
        if (fr_kind[fid] == 1 && (charge_of(fid) + bhi > reg_b_slow || late))
            m = m | (1 << `ST_DROP_EGRESS_LATE);
        if ((fr_kind[fid] == 2 || fr_kind[fid] == 3) && late) m = m | (1 << `ST_DROP_EGRESS_LATE);
        if ((fr_kind[fid] == 0 || fr_kind[fid] == 3) && late) m = m | (1 << `ST_DROP_LATENCY);
        egress_mask = m;
    end
endfunction

// a miss whose own detour was never taken by a core and has outlived DETOUR_TIMEOUT
function integer untaken_timeout;
    input integer fid;
    integer h, e;
    begin
        h = find_hold(fid);
        e = fr_event[fid];
        untaken_timeout = 0;
        if (h >= 0 && e >= 0)
            untaken_timeout = hd_state[h] == -1 && detour_t0[e] >= 0 && detour_t0[e] >= fr_t_ldone[fid] &&
                              cycle - detour_t0[e] >= reg_detour_timeout;
    end
endfunction

// allowed drop causes of a frame freed from its previous state
function integer allowed_mask;
    input integer fid;
    integer m, c, h, s, k, cw;
    begin
        m = 0;
        s = fr_prev[fid];
        case (s)
            S_REFUSED: begin
                if (ev_port_hi(fr_port[fid]) >= `PORT_EVENT_SHARE) m = m | (1 << `ST_DROP_NO_EVENT);
            end
            S_PDONE: begin
                if (fr_pstat[fid] == `ST_DROP) m = m | (1 << `ST_DROP_MALFORMED);
                if (fr_pstat[fid] == `ST_PUNT && slots_hi(fr_port[fid][1]) >= 16)
                    m = m | (1 << `ST_DROP_SLOW_FULL);
            end
            S_LDONE: begin
                if (fr_lstat[fid] == `ST_ERROR) m = m | (1 << `ST_DROP_SRAM_ERROR);
                c = follow_class(fid);
                if (c & 4) m = m | (1 << `ST_DROP_HOLD_WINDOW);
                for (k = 0; k < 32; k = k + 1) begin
                    h = hold_chain(fid, k);
                    if (h >= 0) begin
                        cw = class_wrt(fid, h);
                        if ((cw & 2) && hd_state[h] == 2) m = m | (1 << `ST_DROP_SLOW_PATH);

                        // a frame reaching a dropped entry after the drop is no held follower,
                        // so either cause is taken
                        if ((cw & 6) && hd_state[h] == 2 && rel_ub(fid) + RELEASE_LAG >= hd_tresp[h])
                            m = m | (1 << `ST_DROP_HOLD_WINDOW) | (1 << `ST_DROP_SLOW_PATH);
                    end
                end
                if ((c & 1) && fr_own[fid][`LR_STATUS] == `LOOKUP_MISS && slots_hi(fr_port[fid][1]) >= 16)
                    m = m | (1 << `ST_DROP_SLOW_FULL);
                if (untaken_timeout(fid)) m = m | (1 << `ST_DROP_SLOW_PATH);
            end
            S_SLOW: begin
                if (fr_spend[fid] == 1 || fr_spend[fid] == 3) m = m | (1 << `ST_DROP_SLOW_PATH);
                if (fr_spend[fid] == 2) m = m | (1 << `ST_SLOW_CONSUMED);
                if (fr_spend[fid] == 0 && detour_t0[fr_event[fid]] >= 0 &&
                    cycle - detour_t0[fr_event[fid]] >= reg_detour_timeout - 8)
                    m = m | (1 << `ST_DROP_SLOW_PATH);
            end
            S_MDONE: begin
                if (fr_mstat[fid] == `ST_DROP) m = m | (1 << `ST_DROP_METER_RED);
                if (fr_mstat[fid] == `ST_ERROR) m = m | (1 << `ST_DROP_SRAM_ERROR);
            end
            S_M2DONE: begin
                if (fr_sstat[fid] == `ST_DROP) m = m | (1 << `ST_DROP_SUBSCRIBER_RED);
            end
            S_RDONE: begin
                if (fr_rstat[fid] == `ST_DROP) m = m | (1 << `ST_DROP_ACTION);
                else if (fr_rstat[fid] == `ST_PUNT && fr_punts[fid] == 0) begin
                    if (slots_hi(fr_port[fid][1]) >= 16) m = m | (1 << `ST_DROP_SLOW_FULL);
                end else m = egress_mask(fid);
            end
            S_ORIG: m = egress_mask(fid);
            default: m = 0;
        endcase
        allowed_mask = m;
    end
endfunction

function integer is_egress_cause;
    input integer cause;
    begin
        is_egress_cause = (cause == `ST_DROP_EGRESS_FULL || cause == `ST_DROP_EGRESS_LATE ||
                           cause == `ST_DROP_LATENCY || cause == `ST_DROP_LINK_DOWN);
    end
endfunction

function integer is_paired_cause;
    input integer cause;
    begin
        is_paired_cause = (cause >= `ST_DROP_NO_EVENT && cause <= `ST_DROP_LINK_DOWN) ||
                          cause == `ST_DROP_TTL || cause == `ST_SLOW_CONSUMED ||
                          (UPGRADE_IMAGE && cause == `ST_DROP_SUBSCRIBER_RED);
    end
endfunction

function integer bytes_ok;
    input integer fid;
    input integer cause;
    input integer bytes;
    begin
        if (is_egress_cause(cause) && !fr_origin[fid])
            bytes_ok = (bytes == fr_len[fid] || bytes == fr_len[fid] + 4 || bytes == fr_len[fid] - 4);
        else bytes_ok = (bytes == fr_len[fid]);
    end
endfunction

function integer cause_port;
    input integer fid;
    input integer cause;
    begin
        if (is_egress_cause(cause) || fr_origin[fid]) cause_port = egress_port(fid);
        else cause_port = fr_port[fid];
    end
endfunction

// frame and flow set-up

task new_flow;
    input integer id;
    input integer port;
    input integer cls;
    input integer in_table;
    input integer action;
    input integer entry;
    input integer hash;
    reg [`KEY_W-1:0] key;
    reg [8:0] h;
    reg [31:0] r0, r1, r2, r3;
    integer i, clash;
    begin
        clash = 1;
        while (clash) begin
            r0 = rand32(0);
            r1 = rand32(0);
            r2 = rand32(0);
            r3 = rand32(0);
            key = {r0, r1, r2, r3};
            key[`KEY_PORT] = port;
            key[`KEY_PROTO] = (rnd(2) == 0) ? 8'd6 : 8'd17;
            if (hash >= 0) begin
                h = key_hash(key);
                key[8:0] = key[8:0] ^ h ^ hash[8:0];
            end
            clash = 0;
            for (i = 0; i < nflows; i = i + 1) if (i != id && fl_key[i] == key) clash = 1;
        end
        fl_key[id] = key;
        fl_port[id] = port;
        fl_class[id] = cls;
        fl_table[id] = in_table;
        fl_action[id] = action;
        fl_entry[id] = entry;
        fl_learn_t[id] = in_table ? -1 : NEVER;
        fl_last[id] = -1;
        fl_hold[id] = -1;
        fl_detours[id] = 0;
        fl_tx[id] = 0;
        fl_followed[id] = 0;
        fl_drops[id] = 0;
        fl_sp_verdict[id] = -1;
        fl_sp_lat[id] = 100;
        fl_sp_gap[id] = 0;
        fl_sp_action[id] = action;
        fl_det_core[id] = -1;
        fl_det_event[id] = -1;
        fl_last2[id] = -1;
        fl_second[id] = 0;
        fl_sred[id] = -1;
        if (id >= nflows) nflows = id + 1;
    end
endtask

task new_frame;
    input integer flow;
    input integer len;
    input integer due;
    output integer fid;
    integer p;
    reg [31:0] r0, r1;
    begin
        fid = nframes;
        nframes = nframes + 1;
        p = fl_port[flow];
        fr_port[fid] = p;
        fr_flow[fid] = flow;
        fr_len[fid] = len;
        fr_pstat[fid] = `ST_OK;
        if (fl_class[flow] == `CLASS_ARP || fl_class[flow] == `CLASS_MGMT) fr_pstat[fid] = `ST_PUNT;
        if (fl_class[flow] == `CLASS_MALFORMED) fr_pstat[fid] = `ST_DROP;
        fr_lstat[fid] = `ST_OK;
        fr_mstat[fid] = `ST_OK;
        fr_rstat[fid] = `ST_OK;
        fr_color[fid] = rnd(2);
        fr_sstat[fid] = `ST_OK;
        fr_scolor[fid] = 0;
        fr_via2[fid] = 0;
        r0 = rand32(0);
        r1 = rand32(0);
        fr_edit[fid] = {r0, r1};
        fr_edit[fid][`EDIT_VLAN_OP] = `VLAN_KEEP;
        if (k_vlan > 0 && rnd(100) < k_vlan) fr_edit[fid][`EDIT_VLAN_OP] = (rnd(2) == 0) ? `VLAN_PUSH : `VLAN_POP;
        fr_edit[fid][`EDIT_EGRESS] = p ^ 1;
        fr_due[fid] = due;
        fr_age[fid] = k_rx_age ? (len + 28) / 2 : 0;
        fr_origin[fid] = 0;
        fr_state[fid] = S_NEW;
        fr_prev[fid] = S_NEW;
        fr_seq[fid] = -1;
        fr_slotrel[fid] = 0;
        fr_event[fid] = -1;
        fr_lr[fid] = 0;
        fr_own[fid] = 0;
        fr_kind[fid] = 0;
        fr_spend[fid] = 0;
        fr_withdrawn[fid] = 0;
        fr_punts[fid] = 0;
        fr_t_pdone[fid] = -1;
        fr_t_ldisp[fid] = -1;
        fr_t_lread[fid] = -1;
        fr_t_ldone[fid] = -1;
        fr_t_rdone[fid] = -1;
        fr_t_req[fid] = -1;
        fr_t_free[fid] = -1;
        fr_lprev[fid] = -1;
        fr_pairld[fid] = 0;
        fr_cause[fid] = -1;
        fr_oport[fid] = p ^ 1;
        fr_llat[fid] = -1;
        pl_fid[p * MAXF + pl_n[p]] = fid;
        pl_n[p] = pl_n[p] + 1;
    end
endtask

task new_origin;
    input integer port;
    input integer len;
    integer fid;
    begin
        fid = nframes;
        nframes = nframes + 1;
        fr_port[fid] = port ^ 1;
        fr_flow[fid] = -1;
        fr_len[fid] = len;
        fr_origin[fid] = 1;
        fr_oport[fid] = port;
        fr_state[fid] = S_NEW;
        fr_prev[fid] = S_NEW;
        fr_seq[fid] = -1;
        fr_event[fid] = -1;
        fr_kind[fid] = 1;
        fr_slot[fid] = 0;
        fr_slotrel[fid] = 1;
        fr_edit[fid] = 0;
        fr_t_req[fid] = -1;
        fr_t_rdone[fid] = -1;
        fr_t_ldone[fid] = -1;
        fr_cause[fid] = -1;
        fr_age[fid] = 0;
        or_fid[or_n] = fid;
        or_n = or_n + 1;
    end
endtask

// sort each port's offer list by due time, keeping the order of equal times
task sort_lists;
    integer p, i, j, a, b, tmp;
    begin
        for (p = 0; p < 4; p = p + 1) begin
            for (i = 1; i < pl_n[p]; i = i + 1) begin
                j = i;
                a = pl_fid[p * MAXF + j];
                while (j > 0 && fr_due[pl_fid[p * MAXF + j - 1]] > fr_due[a]) begin
                    pl_fid[p * MAXF + j] = pl_fid[p * MAXF + j - 1];
                    j = j - 1;
                end
                pl_fid[p * MAXF + j] = a;
            end
        end
    end
endtask

// stage workers

task stage_vectors;
    input integer s;
    output [3:0] dv;
    output [3:0] dr;
    output [3:0] cv;
    output [3:0] cr;
    output [`EVENT_W-1:0] ev;
    begin
        case (s)
            0: begin dv = parse_disp_valid; dr = parse_disp_ready; cv = parse_done_valid;
                     cr = parse_done_ready; ev = parse_disp_event; end
            1: begin dv = lookup_disp_valid; dr = lookup_disp_ready; cv = lookup_done_valid;
                     cr = lookup_done_ready; ev = lookup_disp_event; end
            2: begin dv = {2'b00, police_disp_valid}; dr = {2'b00, police_disp_ready};
                     cv = {2'b00, police_done_valid}; cr = {2'b00, police_done_ready};
                     ev = police_disp_event; end
            4: begin dv = {3'b000, police2_disp_valid}; dr = {3'b000, police2_disp_ready};
                     cv = {3'b000, police2_done_valid}; cr = {3'b000, police2_done_ready};
                     ev = police2_disp_event; end
            default: begin dv = rewrite_disp_valid; dr = rewrite_disp_ready; cv = rewrite_done_valid;
                     cr = rewrite_done_ready; ev = rewrite_disp_event; end
        endcase
    end
endtask

// a worker receives an event, returns the frame or -1
task on_dispatch;
    input integer s;
    input integer w;
    input [`EVENT_W-1:0] e;
    output integer fid;
    reg [`KEY_W-1:0] key;
    reg [60:0] pd;
    reg [45:0] sd;
    reg [189:0] rd;
    reg [`LR_W-1:0] want;
    integer slot, len, c, cw, h, ok, i, f2, b, k, fl, pct;
    begin
        fid = -1;
        case (s)
            0: begin
                slot = parse_disp_data[`HDR_SLOT_W+`LEN_W-1:`LEN_W];
                len = parse_disp_data[`LEN_W-1:0];
                fid = slot_owner[w * 16 + slot];
                if (fid < 0) begin
                    fail($sformatf("parse dispatch to worker %0d of slot %0d that holds no admitted frame (event %0d)", w, slot, e));
                end else if (fr_state[fid] != S_ADMIT) begin
                    fail($sformatf("parse dispatch of frame %0d in state %0d (event %0d)", fid, fr_state[fid], e));
                    fid = -1;
                end else begin
                    if (len != fr_len[fid]) fail($sformatf("parse dispatch length %0d, frame %0d has %0d", len, fid, fr_len[fid]));
                    if (ev_fid[e] >= 0) begin
                        f2 = ev_fid[e];
                        fr_prev[f2] = fr_state[f2];
                        if (!(fr_state[f2] == S_PDONE || fr_state[f2] == S_LDONE || fr_state[f2] == S_SLOW ||
                              fr_state[f2] == S_MDONE || fr_state[f2] == S_RDONE) || allowed_mask(f2) == 0)
                            fail($sformatf("event index %0d given to frame %0d while frame %0d still holds it (state %0d)", e, fid, f2, fr_state[f2]));
                    end
                    ev_fid[e] = fid;
                    fr_event[fid] = e;
                    fr_state[fid] = S_PARSE;
                end
            end
            1: begin
                fid = ev_fid[e];
                if (fid < 0) fail($sformatf("lookup dispatch of free event %0d", e));
                else if (fr_state[fid] != S_PDONE || fr_pstat[fid] != `ST_OK || fl_class[fr_flow[fid]] != `CLASS_IPV4) begin
                    fail($sformatf("lookup dispatch of frame %0d (event %0d) in state %0d class %0d", fid, e, fr_state[fid], fl_class[fr_flow[fid]]));
                    fid = -1;
                end else begin
                    key = lookup_disp_data;
                    if (key !== fl_key[fr_flow[fid]]) fail($sformatf("lookup key of frame %0d differs from its parse result", fid));
                    b = bucket_of(fid);
                    for (i = 0; i < 4; i = i + 1)
                        if ((fz_state[i] == 1 && cycle >= fz_treq[i] + FREEZE_GRACE) ||
                            (fz_state[i] == 2 && cycle < fz_tack[i] + reg_freeze_timeout - 2))
                            if (fz_bucket[i] == b && !(fz_state[i] == 1 && fr_t_pdone[fid] < fz_treq[i]))
                                fail($sformatf("lookup of frame %0d dispatched in frozen bucket %0d", fid, b));
                    fr_state[fid] = S_LOOKUP;
                    fr_t_ldisp[fid] = cycle;
                    fr_lprev[fid] = bk_last[b];
                    bk_last[b] = fid;
                end
            end
            2: begin
                fid = ev_fid[e];
                pd = police_disp_data;
                if (fid < 0) fail($sformatf("police dispatch of free event %0d", e));
                else if (fr_state[fid] != S_LDONE && fr_state[fid] != S_REINJ) begin
                    fail($sformatf("police dispatch of frame %0d (event %0d) in state %0d", fid, e, fr_state[fid]));
                    fid = -1;
                end else begin
                    if (pd[59:40] !== fr_arrival[fid] || pd[39:29] !== fr_len[fid])
                        fail($sformatf("police dispatch of frame %0d carries arrival %h length %0d", fid, pd[59:40], pd[39:29]));
                    ok = 0;
                    if (fr_state[fid] == S_REINJ) begin
                        want = fr_lr[fid];
                        ok = (pd[28:17] == want[`LR_ACTION] && pd[16:0] == want[`LR_ENTRY]);
                        if (!ok) fail($sformatf("re-injected frame %0d policed with action %0d entry %0d, not %0d %0d", fid, pd[28:17], pd[16:0], want[`LR_ACTION], want[`LR_ENTRY]));
                    end else begin
                        if (fr_lstat[fid] == `ST_ERROR) fail($sformatf("frame %0d policed after a lookup error", fid));
                        c = follow_class(fid);
                        h = hold_of(fid);
                        if ((c & 1) && fr_own[fid][`LR_STATUS] == `LOOKUP_HIT &&
                            pd[28:17] == fr_own[fid][`LR_ACTION] && pd[16:0] == fr_own[fid][`LR_ENTRY]) begin
                            ok = 1;
                            fr_lr[fid] = fr_own[fid];
                        end
                        for (k = 0; k < 32 && !ok; k = k + 1) begin
                            h = hold_chain(fid, k);
                            if (h >= 0 && hd_state[h] == 1 &&
                                pd[28:17] == hd_lr[h][`LR_ACTION] && pd[16:0] == hd_lr[h][`LR_ENTRY]) begin
                                cw = class_wrt(fid, h);
                                if (cw & 2) begin
                                    ok = 1;
                                    fr_lr[fid] = hd_lr[h];
                                    fr_kind[fid] = 2;
                                    fl_followed[fr_flow[fid]] = fl_followed[fr_flow[fid]] + 1;
                                    stat_followers = stat_followers + 1;
                                end else if ((cw & 8) && (fr_own[fid][`LR_STATUS] == `LOOKUP_MISS ||
                                                          fr_own[fid][`LR_ACTION] == hd_lr[h][`LR_ACTION] &&
                                                          fr_own[fid][`LR_ENTRY] == hd_lr[h][`LR_ENTRY])) begin
                                    ok = 1;
                                    fr_lr[fid] = hd_lr[h];
                                    fr_kind[fid] = 3;
                                    stat_after = stat_after + 1;
                                end
                            end
                        end
                        h = hold_of(fid);
                        if (!ok) begin
                            fr_lr[fid] = make_lr(`LOOKUP_HIT, pd[28:17], pd[16:0]);
                            if (h >= 0)
                                fail($sformatf("frame %0d policed with action %0d entry %0d, lookup %0d, detour frame %0d state %0d class %0d", fid, pd[28:17], pd[16:0], fr_own[fid][`LR_STATUS], hd_fid[h], hd_state[h], c));
                            else
                                fail($sformatf("frame %0d policed with action %0d entry %0d after lookup status %0d", fid, pd[28:17], pd[16:0], fr_own[fid][`LR_STATUS]));
                        end
                    end

                    // a DEFAULT result has no entry, and the dispatch says so
                    if (pd[60] !== (fr_lr[fid][`LR_STATUS] == `LOOKUP_DEFAULT))
                        fail($sformatf("police dispatch of frame %0d with lookup status %0d carries no-entry %0d", fid, fr_lr[fid][`LR_STATUS], pd[60]));

                    // atomicity per flow entry
                    for (i = 0; i < 8; i = i + 1) begin
                        f2 = wk_fid[(2 * 4) * 4 + i];
                        if (f2 >= 0 && f2 != fid && fr_lr[f2][`LR_ENTRY] == pd[16:0] && !pd[60] &&
                            fr_lr[f2][`LR_STATUS] != `LOOKUP_DEFAULT)
                            fail($sformatf("frames %0d and %0d with entry %0d in the policers at once", f2, fid, pd[16:0]));
                    end

                    b = bucket_of(fid);
                    for (i = 0; i < 4; i = i + 1)
                        if (fz_state[i] == 2 && fz_bucket[i] == b && cycle > fz_tack[i] + 1 &&
                            cycle < fz_tack[i] + reg_freeze_timeout - 2)
                            fail($sformatf("police dispatch of frame %0d in bucket %0d frozen since cycle %0d", fid, b, fz_tack[i] - test_t0));
                    if (fr_state[fid] == S_LDONE) begin
                        pair_ldone[pair_of(fid)] = pair_ldone[pair_of(fid)] - 1;
                        void_hold(fid);
                    end
                    fr_state[fid] = S_POLICE;
                    if (UPGRADE_IMAGE) hold2 = hold2 + 1;
                end
            end
            4: begin
                fid = ev_fid[e];
                sd = police2_disp_data;
                if (fid < 0) fail($sformatf("second police dispatch of free event %0d", e));
                else if (fr_state[fid] != S_MDONE || fr_mstat[fid] != `ST_OK) begin
                    fail($sformatf("second police dispatch of frame %0d (event %0d) in state %0d, policing status %0d", fid, e, fr_state[fid], fr_mstat[fid]));
                    fid = -1;
                end else begin
                    if (sd[44:25] !== fr_arrival[fid] || sd[24:14] !== fr_len[fid])
                        fail($sformatf("second police dispatch of frame %0d carries arrival %h length %0d", fid, sd[44:25], sd[24:14]));
                    if (sd[13:2] !== fr_lr[fid][`LR_ACTION])
                        fail($sformatf("second police dispatch of frame %0d carries action %0d, policed with %0d", fid, sd[13:2], fr_lr[fid][`LR_ACTION]));
                    if (sd[1:0] !== fr_color[fid])
                        fail($sformatf("second police dispatch of frame %0d carries colour %0d, the flow meter gave %0d", fid, sd[1:0], fr_color[fid]));
                    if (sd[45] !== (fr_lr[fid][`LR_STATUS] == `LOOKUP_DEFAULT))
                        fail($sformatf("second police dispatch of frame %0d with lookup status %0d carries no-entry %0d", fid, fr_lr[fid][`LR_STATUS], sd[45]));
                    fl = fr_flow[fid];
                    if (fr_seq[fid] < fl_last2[fl])
                        fail($sformatf("flow %0d out of order at the second policing dispatch: frame %0d after a later frame", fl, fid));
                    fl_last2[fl] = fr_seq[fid];
                    fl_second[fl] = fl_second[fl] + 1;

                    // the result differs from the flow colour, so that rewrite shows which one it got
                    pct = (fl_sred[fl] >= 0) ? fl_sred[fl] : k_pct_sred;
                    if (chance(pct)) begin
                        fr_sstat[fid] = `ST_DROP;
                        fr_scolor[fid] = 2'd2;
                    end else begin
                        fr_sstat[fid] = `ST_OK;
                        fr_scolor[fid] = (fr_color[fid] + 1 + rnd(2)) % 3;
                    end
                    fr_via2[fid] = 1;
                    fr_state[fid] = S_POLICE2;
                    hold_rw = hold_rw + 1;
                end
            end
            default: begin
                fid = ev_fid[e];
                rd = rewrite_disp_data;
                if (fid < 0) fail($sformatf("rewrite dispatch of free event %0d", e));
                else if (!((UPGRADE_IMAGE ? (fr_state[fid] == S_M2DONE && fr_sstat[fid] == `ST_OK) : fr_state[fid] == S_MDONE) ||
                           (fr_state[fid] == S_PDONE && fr_pstat[fid] == `ST_OK && fl_class[fr_flow[fid]] == `CLASS_OTHER))) begin
                    fail($sformatf("rewrite dispatch of frame %0d (event %0d) in state %0d", fid, e, fr_state[fid]));
                    fid = -1;
                end else begin
                    if (rd[1:0] !== fr_port[fid]) fail($sformatf("rewrite dispatch of frame %0d carries port %0d", fid, rd[1:0]));
                    if (rd[175:2] !== pr_of(fid)) fail($sformatf("rewrite dispatch of frame %0d carries a wrong parse result", fid));
                    if (fr_state[fid] == S_PDONE) begin
                        if (rd[187:176] !== default_action[fr_port[fid] * 12 +: 12])
                            fail($sformatf("frame %0d of class OTHER rewritten with action %h, not the port default", fid, rd[187:176]));
                    end else begin
                        if (rd[187:176] !== fr_lr[fid][`LR_ACTION])
                            fail($sformatf("frame %0d rewritten with action %0d, policed with %0d", fid, rd[187:176], fr_lr[fid][`LR_ACTION]));
                        // an event whose lookup result is DEFAULT goes to rewrite with colour green
                        if (fr_lr[fid][`LR_STATUS] == `LOOKUP_DEFAULT) begin
                            if (rd[189:188] !== `COLOR_GREEN)
                                fail($sformatf("frame %0d with a DEFAULT result rewritten with color %0d, not green", fid, rd[189:188]));
                        end else if (UPGRADE_IMAGE && rd[189:188] !== fr_scolor[fid])
                            fail($sformatf("frame %0d rewritten with color %0d, the second pass gave %0d and the flow meter %0d", fid, rd[189:188], fr_scolor[fid], fr_color[fid]));
                        else if (!UPGRADE_IMAGE && rd[189:188] !== fr_color[fid])
                            fail($sformatf("frame %0d rewritten with color %0d, policer gave %0d", fid, rd[189:188], fr_color[fid]));
                    end
                    fr_state[fid] = S_REWRITE;
                end
            end
        endcase
    end
endtask

// the result a worker presents
task present_result;
    input integer s;
    input integer w;
    input integer fid;
    reg [`LR_W-1:0] lr;
    reg [`EDIT_W-1:0] ed;
    integer fl;
    begin
        fl = fr_flow[fid];
        case (s)
            0: begin
                parse_done_event_n[w * `EVENT_W +: `EVENT_W] = fr_event[fid];
                parse_done_status_n[w * 3 +: 3] = fr_pstat[fid];
                parse_done_data_n[w * `PR_W +: `PR_W] = pr_of(fid);
            end
            1: begin
                if (fr_lstat[fid] == `ST_ERROR) lr = make_lr(`LOOKUP_ERROR, 0, 0);
                else if (fl_table[fl] && fr_t_lread[fid] >= fl_learn_t[fl]) lr = make_lr(`LOOKUP_HIT, fl_action[fl], fl_entry[fl]);
                else lr = make_lr(`LOOKUP_MISS, 0, 0);
                fr_own[fid] = lr;
                lookup_done_event_n[w * `EVENT_W +: `EVENT_W] = fr_event[fid];
                lookup_done_status_n[w * 3 +: 3] = (lr[`LR_STATUS] == `LOOKUP_HIT) ? `ST_OK :
                                                  (lr[`LR_STATUS] == `LOOKUP_MISS) ? `ST_MISS : `ST_ERROR;
                lookup_done_data_n[w * `LR_W +: `LR_W] = lr;
            end
            2: begin
                police_done_event_n[w * `EVENT_W +: `EVENT_W] = fr_event[fid];
                police_done_status_n[w * 3 +: 3] = fr_mstat[fid];
                police_done_data_n[w * 2 +: 2] = fr_color[fid];
            end
            4: begin
                police2_done_event_n = fr_event[fid];
                police2_done_status_n = fr_sstat[fid];
                police2_done_data_n = fr_scolor[fid];
            end
            default: begin
                ed = fr_edit[fid];
                rewrite_done_event_n[w * `EVENT_W +: `EVENT_W] = fr_event[fid];
                rewrite_done_status_n[w * 3 +: 3] = (fr_punts[fid] > 0 && fr_rstat[fid] == `ST_PUNT) ? `ST_OK : fr_rstat[fid];
                rewrite_done_data_n[w * `EDIT_W +: `EDIT_W] = ed;
            end
        endcase
    end
endtask

task on_complete;
    input integer s;
    input integer fid;
    integer q, h;
    begin
        case (s)
            0: begin
                fr_state[fid] = S_PDONE;
                fr_t_pdone[fid] = cycle;
            end
            1: begin
                fr_state[fid] = S_LDONE;
                fr_t_ldone[fid] = cycle;
                fr_pairld[fid] = pair_ldone[pair_of(fid)];
                pair_ldone[pair_of(fid)] = pair_ldone[pair_of(fid)] + 1;
                if (fr_own[fid][`LR_STATUS] == `LOOKUP_MISS && (follow_class(fid) & 1)) open_hold(fid);
                h = hold_of(fid);
                if (h >= 0 && hd_state[h] == 1 && fr_own[fid][`LR_STATUS] == `LOOKUP_MISS) stat_races = stat_races + 1;
            end
            2: begin
                fr_state[fid] = S_MDONE;
                if (UPGRADE_IMAGE && fr_mstat[fid] != `ST_OK) hold2 = hold2 - 1;
            end
            4: begin
                fr_state[fid] = S_M2DONE;
                hold2 = hold2 - 1;
                if (fr_sstat[fid] != `ST_OK) hold_rw = hold_rw - 1;
            end
            default: begin
                fr_state[fid] = S_RDONE;
                fr_t_rdone[fid] = cycle;
                if (fr_via2[fid]) hold_rw = hold_rw - 1;
                if (fr_rstat[fid] == `ST_OK || (fr_rstat[fid] == `ST_PUNT && fr_punts[fid] > 0)) begin
                    q = egress_port(fid);
                    eg_pend[q] = eg_pend[q] + 1;
                    b_est[q] = b_est[q] + charge_of(fid);
                end
            end
        endcase
    end
endtask

function integer rewrite_forwards;
    input integer fid;
    begin
        rewrite_forwards = (fr_rstat[fid] == `ST_OK || (fr_rstat[fid] == `ST_PUNT && fr_punts[fid] > 0));
    end
endfunction

task step_stage;
    input integer s;
    reg [3:0] dv, dr, cv, cr, nv, nr;
    reg [`EVENT_W-1:0] ev;
    integer nw, w, id, k, fid, best, cnt, lat, oldest;
    begin
        stage_vectors(s, dv, dr, cv, cr, ev);
        nw = (s == 2) ? 2 : (s == 4) ? 1 : 4;
        if (dv == 0 && cv == 0 && st_items[s] == 0 && st_rdy[s] >= 100 && !in_reset) begin
            nr = (s == 2) ? 4'b0011 : (s == 4) ? 4'b0001 : 4'b1111;
            if (dr != nr) begin
                case (s)
                    0: parse_disp_ready <= #1 nr;
                    1: lookup_disp_ready <= #1 nr;
                    2: police_disp_ready <= #1 nr[1:0];
                    4: police2_disp_ready <= #1 nr[0];
                    default: rewrite_disp_ready <= #1 nr;
                endcase
            end
        end else begin
        nv = cv;
        nr = 0;
        for (w = 0; w < nw; w = w + 1) begin
            id = s * 4 + w;

            // completion handshake
            if (cv[w] && cr[w]) begin
                k = wk_present[id];
                fid = wk_fid[id * 4 + k];
                if (fr_state[fid] != S_LOST) on_complete(s, fid);
                trace(fid, $sformatf("completed stage %0d", s));
                wk_fid[id * 4 + k] = -1;
                wk_n[id] = wk_n[id] - 1;
                st_items[s] = st_items[s] - 1;
                wk_present[id] = -1;
                wk_wait[id] = 0;
                nv[w] = 1'b0;
                last_activity = cycle;
            end else if (cv[w]) begin
                wk_wait[id] = wk_wait[id] + 1;
                if (wk_wait[id] > wk_maxwait[s]) wk_maxwait[s] = wk_wait[id];
                if (wk_wait[id] == k_done_wait)
                    fail($sformatf("stage %0d worker %0d completion refused for %0d cycles (event %0d)", s, w, k_done_wait, fr_event[wk_fid[id * 4 + wk_present[id]]]));
            end

            // dispatch handshake
            if (dv[w] && dr[w]) begin
                last_activity = cycle;
                on_dispatch(s, w, ev, fid);
                if (fid >= 0) begin
                    trace(fid, $sformatf("dispatched to stage %0d worker %0d", s, w));
                    k = 0;
                    while (k < 4 && wk_fid[id * 4 + k] >= 0) k = k + 1;
                    if (k == 4) fail($sformatf("stage %0d worker %0d took more events than it offered room for", s, w));
                    else begin
                        lat = rnd_range(st_lmin[s], st_lmax[s]);
                        if (s == 1 && fr_llat[fid] >= 0) lat = fr_llat[fid];
                        wk_fid[id * 4 + k] = fid;
                        wk_tdisp[id * 4 + k] = cycle;
                        wk_tready[id * 4 + k] = cycle + lat;
                        wk_n[id] = wk_n[id] + 1;
                        st_items[s] = st_items[s] + 1;
                        // a lookup with a set time reads the table as it starts
                        if (s == 1) fr_t_lread[fid] = (fr_llat[fid] >= 0) ? cycle : cycle + rnd(lat + 1);
                    end
                end
            end

            // next completion
            if (wk_present[id] < 0 && wk_n[id] > 0) begin
                best = -1;
                cnt = 0;
                oldest = NEVER;
                for (k = 0; k < 4; k = k + 1)
                    if (wk_fid[id * 4 + k] >= 0 && wk_tdisp[id * 4 + k] < oldest) oldest = wk_tdisp[id * 4 + k];
                for (k = 0; k < 4; k = k + 1) begin
                    if (wk_fid[id * 4 + k] >= 0) begin
                        if (s == 4) begin
                            // the second pass completes in dispatch order, whatever its latency
                            if (wk_tdisp[id * 4 + k] == oldest && wk_tready[id * 4 + k] <= cycle) best = k;
                        end else if (st_mode[s] == 1) begin
                            if (wk_n[id] >= st_depth[s] || cycle >= oldest + st_lmax[s]) begin
                                if (best < 0 || wk_tdisp[id * 4 + k] > wk_tdisp[id * 4 + best]) best = k;
                            end
                        end else if (wk_tready[id * 4 + k] <= cycle) begin
                            if (st_mode[s] == 2) begin
                                if (best < 0 || wk_tdisp[id * 4 + k] < wk_tdisp[id * 4 + best]) best = k;
                            end else begin
                                cnt = cnt + 1;
                                if (rnd(cnt) == 0) best = k;
                            end
                        end
                    end
                end
                if (best >= 0) begin
                    wk_present[id] = best;
                    present_result(s, w, wk_fid[id * 4 + best]);
                    nv[w] = 1'b1;
                end
            end
            nr[w] = (wk_n[id] < st_depth[s]) && chance(st_rdy[s]) && !in_reset;
        end
        case (s)
            0: begin parse_done_valid <= #1 nv; parse_disp_ready <= #1 nr; end
            1: begin lookup_done_valid <= #1 nv; lookup_disp_ready <= #1 nr; end
            2: begin police_done_valid <= #1 nv[1:0]; police_disp_ready <= #1 nr[1:0]; end
            4: begin police2_done_valid <= #1 nv[0]; police2_disp_ready <= #1 nr[0]; end
            default: begin rewrite_done_valid <= #1 nv; rewrite_disp_ready <= #1 nr; end
        endcase
        end
    end
endtask

// admission, header slots, frees

task step_admission;
    integer p, fid, s, h, cnt;
    reg [`BASE_W-1:0] b;
    begin
        cnt = 0;
        for (p = 0; p < 4; p = p + 1) if (adm_ready[p]) cnt = cnt + 1;
        if (cnt > 1) fail($sformatf("adm_ready %b has more than one bit set, adm_accept is shared", adm_ready));
        for (p = 0; p < 4; p = p + 1) begin
            if (adm_valid[p] && adm_ready[p]) begin
                last_activity = cycle;
                fid = ag_cur[p];
                trace(fid, $sformatf("admission, accept %0d", adm_accept));
                if (adm_accept) begin
                    fr_state[fid] = S_ADMIT;
                    ev_port_used[p] = ev_port_used[p] + 1;
                    if (ev_port_used[p] > `PORT_EVENT_SHARE)
                        fail($sformatf("port %0d given %0d event entries, over its share", p, ev_port_used[p]));
                end else begin
                    fr_state[fid] = S_REFUSED;
                    fr_prev[fid] = S_REFUSED;
                end
                ag_cur[p] = -1;
                adm_valid_n[p] = 1'b0;
            end
        end
    end
endtask

task offer_frames;
    integer p, fid, s, free_slot;
    reg [`BASE_W-1:0] b;
    begin
        for (p = 0; p < 4; p = p + 1) begin
            if (ag_cur[p] < 0 && pl_next[p] < pl_n[p] && !in_reset) begin
                fid = pl_fid[p * MAXF + pl_next[p]];
                free_slot = -1;
                for (s = 15; s >= 0; s = s - 1) if (slot_owner[p * 16 + s] < 0) free_slot = s;
                if (fr_due[fid] <= cycle - test_t0 + 1 && free_slot >= 0 && cell_count > 0) begin
                    pl_next[p] = pl_next[p] + 1;
                    fr_head[fid] = cell_pool[cell_rd];
                    cell_rd = (cell_rd + 1) % `CELLS;
                    cell_count = cell_count - 1;
                    head_fid[fr_head[fid]] = fid;
                    fr_slot[fid] = free_slot;
                    slot_owner[p * 16 + free_slot] = fid;
                    fr_arrival[fid] = cycle + 1 - fr_age[fid];
                    fr_seq[fid] = seq_next;
                    seq_next = seq_next + 1;
                    fr_state[fid] = S_OFFER;
                    ag_cur[p] = fid;
                    trace(fid, "offered");
                    b = base_of(fid);
                    adm_base_n[p * `BASE_W +: `BASE_W] = b;
                    adm_valid_n[p] = 1'b1;
                end
            end
        end
    end
endtask

task release_cell;
    input integer fid;
    begin
        head_fid[fr_head[fid]] = -1;
        cell_pool[(cell_rd + cell_count) % `CELLS] = fr_head[fid];
        cell_count = cell_count + 1;
    end
endtask

task release_event;
    input integer fid;
    begin
        if (fr_event[fid] >= 0 && ev_fid[fr_event[fid]] == fid) ev_fid[fr_event[fid]] = -1;
        if (fr_origin[fid]) ev_slow_used = ev_slow_used - 1;
        else if (fr_prev[fid] != S_REFUSED) ev_port_used[fr_port[fid]] = ev_port_used[fr_port[fid]] - 1;
    end
endtask

task step_release;
    integer fid, slot, port, s, m, q, d, untaken;
    begin
        if (hdr_release_valid) begin
            last_activity = cycle;
            port = hdr_release_port;
            slot = hdr_release_slot;
            fid = slot_owner[port * 16 + slot];
            if (fid < 0) fail($sformatf("header slot %0d of port %0d released while free", slot, port));
            else begin
                if (!(fr_t_pdone[fid] >= 0 || fr_state[fid] == S_REFUSED ||
                      (fr_state[fid] == S_FREED && fr_prev[fid] == S_REFUSED) ||
                      (fr_state[fid] == S_DROPPED && fr_prev[fid] == S_REFUSED)))
                    fail($sformatf("header slot %0d of port %0d released before frame %0d finished parsing (state %0d)", slot, port, fid, fr_state[fid]));
                fr_slotrel[fid] = 1;
                slot_owner[port * 16 + slot] = -1;
            end
        end

        if (free_valid && free_ready) begin
            last_activity = cycle;
            fid = head_fid[free_head];
            if (fid < 0) fail($sformatf("cell chain %0d freed but no frame holds it", free_head));
            else begin
                s = fr_state[fid];
                if (!(s == S_REFUSED || s == S_PDONE || s == S_LDONE || s == S_SLOW || s == S_MDONE ||
                      s == S_RDONE || s == S_ORIG || (UPGRADE_IMAGE && s == S_M2DONE))) begin
                    fail($sformatf("cell chain of frame %0d (event %0d) freed in state %0d", fid, fr_event[fid], s));
                end
                fr_prev[fid] = s;
                untaken = (s == S_LDONE) && untaken_timeout(fid);
                if (s == S_LDONE) begin
                    pair_ldone[pair_of(fid)] = pair_ldone[pair_of(fid)] - 1;
                    if (!untaken) void_hold(fid);
                end
                if ((s == S_RDONE && rewrite_forwards(fid)) || s == S_ORIG) begin
                    q = egress_port(fid);
                    eg_pend[q] = eg_pend[q] - 1;
                end
                m = allowed_mask(fid);
                if (m == 0 && s != S_LOST) begin
                    fail($sformatf("frame %0d (event %0d, flow %0d) dropped from state %0d with no allowed cause", fid, fr_event[fid], fr_flow[fid], s));
                    if (s == S_LDONE) hold_debug(fid);
                end
                fr_state[fid] = S_FREED;
                trace(fid, "freed");
                fr_t_free[fid] = cycle;
                release_event(fid);
                release_cell(fid);
                if (untaken) begin
                    d = cycle - detour_t0[fr_event[fid]];
                    if (timeout_count == 0 || d < timeout_min) timeout_min = d;
                    if (timeout_count == 0 || d > timeout_max) timeout_max = d;
                    timeout_count = timeout_count + 1;
                    if (verbose) $display("  untaken detour of frame %0d dropped %0d cycles after t0", fid, d);
                    sp_req_port[fr_port[fid]] = sp_req_port[fr_port[fid]] + 1;
                    hd_state[find_hold(fid)] = 0;
                    detour_ended(fid, 2);
                end
                if (s == S_SLOW && fr_spend[fid] == 0) begin
                    d = cycle - detour_t0[fr_event[fid]];
                    if (timeout_count == 0 || d < timeout_min) timeout_min = d;
                    if (timeout_count == 0 || d > timeout_max) timeout_max = d;
                    timeout_count = timeout_count + 1;
                    if (verbose) $display("  unanswered detour of frame %0d dropped %0d cycles after t0", fid, d);
                    detour_ended(fid, 2);
                    for (q = 0; q < 4; q = q + 1)
                        if (co_fid[q] == fid && co_busy[q]) begin
                            record_change(q, 2);

                            // the scheduler judges the time-out a little late, so a late core
                            // answers only once it has been seen; one that learns first makes its
                            // learn write, which the gate must drop, so it belongs to no hold entry
                            if (co_verdict[q] == V_LATE) co_trsp[q] = cycle + k_late_extra;
                            if (co_verdict[q] == V_LATE_LEARN) begin
                                plan_learn(cycle + 4, q, -1, fr_flow[fid], cycle + 4 + k_learn_lat, 0);
                                co_trsp[q] = cycle + ((k_late_extra < 12) ? 12 : k_late_extra);
                            end
                        end
                end
                if (npf < PEND) begin
                    pf_fid[npf] = fid;
                    pf_mask[npf] = m;
                    pf_t[npf] = cycle;
                    npf = npf + 1;
                end
            end
        end
        free_ready <= #1 chance(k_free_ready) && !in_reset;
    end
endtask

task hold_debug;
    input integer fid;
    integer h;
    begin
        h = hold_of(fid);
        $display("    frame %0d: lookup issued %0d done %0d own status %0d, class %0d, pair held %0d",
                 fid, fr_t_ldisp[fid] - test_t0, fr_t_ldone[fid] - test_t0, fr_own[fid][`LR_STATUS], follow_class(fid), fr_pairld[fid]);
        if (h >= 0)
            $display("    detour frame %0d: state %0d t0 %0d..%0d verdict %0d write %0d trigger %0d..%0d retire by %0d",
                     hd_fid[h], hd_state[h], hd_t0lo[h] - test_t0, hd_t0hi[h] - test_t0, hd_tresp[h] - test_t0,
                     hd_twrite[h] - test_t0, hd_trigger[h] - test_t0, hd_trig_hi[h] - test_t0, retire_hi(h) - test_t0);
    end
endtask

// statistics and matching of drops to counts

task step_stats;
    integer i, id, cause;
    begin
        for (i = 0; i < 4; i = i + 1) begin
            if (stat_valid[i]) begin
                id = stat_id[i * `STAT_ID_W +: `STAT_ID_W];
                cause = id % 32;
                st_frames[id] = st_frames[id] + 1;
                if (id >= 128) fail($sformatf("scheduler counted profile id %0d", id));
                else if (is_paired_cause(cause)) begin
                    if (nps < PEND) begin
                        ps_id[nps] = id;
                        ps_bytes[nps] = stat_bytes[i * `LEN_W +: `LEN_W];
                        ps_t[nps] = cycle;
                        nps = nps + 1;
                    end
                end else if (cause != `ST_SLOW_DETOUR && cause != `ST_SLOW_ORIGINATED)
                    fail($sformatf("scheduler counted cause %0d on port %0d", cause, id / 32));
            end
        end
    end
endtask


task finish_drop;
    input integer fid;
    input integer cause;
    integer fl;
    begin
        if (verbose) $display("  drop at cycle %0d: frame %0d flow %0d port %0d len %0d cause %0d from state %0d, age %0d, b_est %0d",
                              cycle - test_t0, fid, fr_flow[fid], fr_port[fid], fr_len[fid], cause, fr_prev[fid],
                              age_of(fid, cycle), b_est[egress_port(fid)]);
        fr_state[fid] = S_DROPPED;
        fr_cause[fid] = cause;
        fl = fr_flow[fid];
        if (fl >= 0) fl_drops[fl] = fl_drops[fl] + 1;
        if (cause == `ST_DROP_HOLD_WINDOW) stat_window_drops = stat_window_drops + 1;
    end
endtask

task step_match;
    input integer flush;
    integer i, j, fid, cause, found;
    begin
        i = 0;
        while (i < npf) begin
            fid = pf_fid[i];
            found = -1;
            for (j = 0; j < nps && found < 0; j = j + 1) begin
                cause = ps_id[j] % 32;
                if (((pf_mask[i] >> cause) & 1) && ps_id[j] / 32 == cause_port(fid, cause) &&
                    bytes_ok(fid, cause, ps_bytes[j]))
                    found = j;
            end
            if (found >= 0) begin
                finish_drop(fid, ps_id[found] % 32);
                for (j = found; j < nps - 1; j = j + 1) begin
                    ps_id[j] = ps_id[j + 1]; ps_bytes[j] = ps_bytes[j + 1]; ps_t[j] = ps_t[j + 1];
                end
                nps = nps - 1;
                for (j = i; j < npf - 1; j = j + 1) begin
                    pf_fid[j] = pf_fid[j + 1]; pf_mask[j] = pf_mask[j + 1]; pf_t[j] = pf_t[j + 1];
                end
                npf = npf - 1;
            end else if (flush || cycle - pf_t[i] > 200) begin
                fail($sformatf("frame %0d (event %0d, port %0d, %0d bytes) freed from state %0d with no count of an allowed cause (mask %h)", fid, fr_event[fid], fr_port[fid], fr_len[fid], fr_prev[fid], pf_mask[i]));
                for (j = 0; j < nps; j = j + 1)
                    if (ps_id[j] / 32 == cause_port(fid, ps_id[j] % 32) || ps_id[j] / 32 == fr_port[fid])
                        $display("    pending count: port %0d cause %0d bytes %0d", ps_id[j] / 32, ps_id[j] % 32, ps_bytes[j]);
                finish_drop(fid, -1);
                for (j = i; j < npf - 1; j = j + 1) begin
                    pf_fid[j] = pf_fid[j + 1]; pf_mask[j] = pf_mask[j + 1]; pf_t[j] = pf_t[j + 1];
                end
                npf = npf - 1;
            end else i = i + 1;
        end
        i = 0;
        while (i < nps) begin
            if (flush || cycle - ps_t[i] > 200) begin
                fail($sformatf("count of cause %0d on port %0d (%0d bytes) with no dropped frame", ps_id[i] % 32, ps_id[i] / 32, ps_bytes[i]));
                for (j = i; j < nps - 1; j = j + 1) begin
                    ps_id[j] = ps_id[j + 1]; ps_bytes[j] = ps_bytes[j + 1]; ps_t[j] = ps_t[j + 1];
                end
                nps = nps - 1;
            end else i = i + 1;
        end
    end
endtask

// slow path

// the detour of a frame ended (verdict, reset or time-out); 1 re-injected, 2 dropped
task detour_ended;
    input integer fid;
    input integer how;
    integer h, f, n;
    begin
        h = find_hold(fid);
        if (h >= 0 && hd_state[h] == 0) begin
            hd_state[h] = how;
            hd_tresp[h] = cycle;
            n = 0;
            for (f = 0; f < nframes; f = f + 1)
                if (fr_flow[f] == hd_flow[h] && fr_state[f] == S_LDONE) n = n + 1;
            hd_act_hi[h] = cycle + 8 * n + 16;
            if (verbose) $display("  detour of frame %0d ended at cycle %0d (%0s), %0d frames of its flow wait at lookup",
                                  fid, cycle - test_t0, how == 1 ? "re-injected" : "dropped", n);
            if (hd_learn[h] == 0 || hd_twrite[h] >= 0) set_trigger(h);
        end
    end
endtask

// a miss that may start a detour opens a tentative record, so that its followers are judged
// against it before the detour is taken by a core
task open_hold;
    input integer fid;
    integer h, fl;
    begin
        fl = fr_flow[fid];
        h = nholds;
        if (h < MAXH) begin
            nholds = nholds + 1;
            hd_fid[h] = fid;
            hd_flow[h] = fl;
            hd_prev[h] = fl_hold[fl];
            fl_hold[fl] = h;
            hd_state[h] = -1;
            hd_lr[h] = 0;
            hd_t0lo[h] = fr_t_ldone[fid];
            hd_t0hi[h] = fr_t_ldone[fid] + 4;
            hd_tresp[h] = -1;
            hd_act_hi[h] = NEVER;
            hd_twrite[h] = -1;
            hd_learn[h] = 0;
            hd_trigger[h] = -1;
            hd_trig_hi[h] = NEVER;
            hd_nwait[h] = 0;
            hd_wleft[h] = 0;
            hd_wdone[h] = 0;
        end
    end
endtask

task void_hold;
    input integer fid;
    integer h;
    begin
        h = find_hold(fid);
        if (h >= 0 && hd_state[h] == -1) hd_state[h] = -2;
    end
endtask

// the scheduler may take a few cycles to act on a verdict, one per held follower it releases
// or drops, so a lookup issued in that time may find the entry live or retired
task set_trigger;
    input integer h;
    integer f, n;
    begin
        hd_trigger[h] = cycle;
        n = 0;
        for (f = 0; f < nframes; f = f + 1)
            if (fr_flow[f] == hd_flow[h] && fr_state[f] == S_LDONE) n = n + 1;
        hd_trig_hi[h] = cycle + 8 * n + 16;
        snap_pending = snap_pending + 1;
    end
endtask

task snapshot_lookups;
    input integer h;
    integer i, k;
    begin
        hd_nwait[h] = 0;
        for (i = 0; i < 16; i = i + 1) begin
            k = (1 * 4) * 4 + i;
            if (wk_fid[k] >= 0 && hd_nwait[h] < 16) begin
                hd_wait[h * 16 + hd_nwait[h]] = wk_fid[k];
                hd_nwait[h] = hd_nwait[h] + 1;
            end
        end
    end
endtask

task plan_learn;
    input integer t;
    input integer c;
    input integer h;
    input integer fl;
    input integer done;
    input integer error;
    begin
        if (nplanned < 64) begin
            lp_t[nplanned] = t;
            lp_core[nplanned] = c;
            lp_h[nplanned] = h;
            lp_flow[nplanned] = fl;
            lp_done[nplanned] = done;
            lp_error[nplanned] = error;
            nplanned = nplanned + 1;
            if (h >= 0) hd_wleft[h] = hd_wleft[h] + 1;
        end
    end
endtask

task drop_planned;
    input integer i;
    begin
        if (lp_h[i] >= 0) write_settled(lp_h[i], 0);
        nplanned = nplanned - 1;
        lp_t[i] = lp_t[nplanned];
        lp_core[i] = lp_core[nplanned];
        lp_h[i] = lp_h[nplanned];
        lp_flow[i] = lp_flow[nplanned];
        lp_done[i] = lp_done[nplanned];
        lp_error[i] = lp_error[nplanned];
    end
endtask

// a word-0 write of a detour completed or was dropped by the gate; the entry may retire once
// all of them have
task write_settled;
    input integer h;
    input integer completed;
    begin
        hd_wleft[h] = hd_wleft[h] - 1;
        if (completed) hd_wdone[h] = hd_wdone[h] + 1;
        if (hd_wleft[h] == 0) begin
            if (hd_wdone[h] > 0) begin
                hd_twrite[h] = cycle;
                if (hd_state[h] != 0) set_trigger(h);
            end else begin
                hd_learn[h] = 0;
                if (hd_state[h] > 0 && hd_trigger[h] < 0) set_trigger(h);
            end
        end
    end
endtask

// the learn request and the write completion of the cycle that ends at this edge
task step_learn;
    integer h, fl, k, t;
    begin
        if (snap_pending > 0)
            for (h = 0; h < nholds; h = h + 1)
                if (hd_trig_hi[h] == cycle) begin
                    snapshot_lookups(h);
                    snap_pending = snap_pending - 1;
                end

        if (learn_cur >= 0) begin
            if (learn_judged) begin
                learn_issued = learn_issued + 1;
                k = (lq_rd + lq_n) % 64;
                lq_core[k] = lp_core[learn_cur];
                lq_h[k] = lp_h[learn_cur];
                lq_flow[k] = lp_flow[learn_cur];
                lq_error[k] = lp_error[learn_cur];
                t = lp_done[learn_cur];
                if (t < cycle + 2) t = cycle + 2;
                if (t <= lq_last) t = lq_last + 1;
                lq_done[k] = t;
                lq_last = t;
                lq_n = lq_n + 1;
                lp_h[learn_cur] = -1;
                if (verbose) $display("  learn write of core %0d issued at cycle %0d, completes at %0d", lq_core[k], cycle - test_t0, t - test_t0);
            end else begin
                learn_refused = learn_refused + 1;
                if (verbose) $display("  learn write of core %0d dropped by the gate at cycle %0d", lp_core[learn_cur], cycle - test_t0);
            end
            drop_planned(learn_cur);
            learn_cur = -1;
        end

        if (done_cur) begin
            k = lq_rd;
            h = lq_h[k];
            fl = lq_flow[k];
            if (!lq_error[k] && fl >= 0) begin
                fl_table[fl] = 1;
                fl_learn_t[fl] = cycle;
                fl_action[fl] = (h >= 0) ? hd_lr[h][`LR_ACTION] : fl_sp_action[fl];
                if (h >= 0) fl_entry[fl] = hd_lr[h][`LR_ENTRY];
            end
            if (h >= 0) write_settled(h, 1);
            lq_rd = (lq_rd + 1) % 64;
            lq_n = lq_n - 1;
            done_cur = 0;
        end
    end
endtask

// the learn request and the write completion of the next cycle, one of each
task drive_learn;
    integer i, best;
    begin
        if (lq_n > 0 && lq_done[lq_rd] <= cycle + 1 && !in_reset) begin
            done_cur = 1;
            learn_write_done <= #1 1'b1;
            learn_write_core <= #1 lq_core[lq_rd];
        end else learn_write_done <= #1 1'b0;

        best = -1;
        for (i = 0; i < nplanned; i = i + 1)
            if (lp_t[i] <= cycle + 1 && co_reset_until[lp_core[i]] <= cycle + 1 &&
                (best < 0 || lp_t[i] < lp_t[best])) best = i;
        if (best >= 0 && !in_reset) begin
            learn_cur = best;
            learn_request <= #1 1'b1;
            learn_request_core <= #1 lp_core[best];
        end else learn_request <= #1 1'b0;
    end
endtask

// learn_open must follow its core's record and freeze, a few cycles late at most
task check_learn_open;
    integer c, expect_open, unsure;
    begin
        if (dut.rsp_valid) rsp_waited = cycle;
        for (c = 0; c < 4; c = c + 1) begin
            expect_open = (rec_state[c] == 1) || (fz_state[c] == 2);
            unsure = (cycle - lo_change[c] <= LEARN_OPEN_LAG);

            // a verdict waits in the scheduler's slice until hold takes it
            if (cycle - rsp_waited <= LEARN_OPEN_LAG) unsure = 1;

            // the time-outs are judged inside the scheduler, a little later than the model knows
            if (rec_state[c] == 1 && cycle >= rec_began[c] + reg_detour_timeout - 16) unsure = 1;

            // a core in reset issues nothing, and the scheduler may empty its record at any time
            // until the reset ends
            if (cycle < co_reset_until[c] + LEARN_OPEN_LAG) unsure = 1;
            if (fz_state[c] == 2 && cycle >= fz_tack[c] + reg_freeze_timeout - 8) unsure = 1;
            if (!unsure && learn_open[c] !== expect_open && !lo_reported[c]) begin
                fail($sformatf("learn_open[%0d] is %b, its record %0s and %0s", c, learn_open[c],
                               rec_state[c] == 1 ? "holds a detour" : rec_state[c] == 2 ? "is cancelled" : "is empty",
                               fz_state[c] == 2 ? "a freeze is acknowledged" : "no freeze is acknowledged"));
                lo_reported[c] = 1;
            end
        end
    end
endtask

task record_change;
    input integer c;
    input integer state;
    begin
        if (rec_state[c] != state) lo_change[c] = cycle;
        rec_state[c] = state;
    end
endtask

task plan_detour;
    input integer c;
    input integer fid;
    input integer reason;
    integer fl, v, lat, h, issue, done;
    begin
        fl = fr_flow[fid];
        lat = rnd_range(k_sp_lat_min, k_sp_lat_max);
        case (reason)
            `SP_REASON_ARP: v = k_arp_verdict;
            `SP_REASON_MGMT: v = k_mgmt_verdict;
            `SP_REASON_PUNT: v = k_punt_verdict;
            default: begin
                v = k_miss_verdict;
                lat = k_miss_lat;
                if (fl_sp_verdict[fl] >= 0) begin
                    v = fl_sp_verdict[fl];
                    lat = fl_sp_lat[fl];
                end
            end
        endcase
        co_busy[c] = 1;
        co_fid[c] = fid;
        co_event[c] = fr_event[fid];
        co_verdict[c] = v;
        co_trsp[c] = (v == V_SILENT || v == V_LATE || v == V_LATE_LEARN) ? NEVER : cycle + lat;
        co_lr[c] = make_lr(k_sp_default ? `LOOKUP_DEFAULT : `LOOKUP_HIT, fl_sp_action[fl], fl_entry[fl]);
        if (reason == `SP_REASON_MISS) begin
            h = find_hold(fid);
            if (h < 0 || hd_state[h] != -1) begin
                open_hold(fid);
                h = find_hold(fid);
            end
            hd_state[h] = 0;
            hd_lr[h] = co_lr[c];
            hd_t0lo[h] = fr_t_ldone[fid];
            hd_t0hi[h] = rel_ub(fid);
            hd_tresp[h] = -1;
            hd_act_hi[h] = NEVER;
            hd_twrite[h] = -1;
            hd_learn[h] = (v == V_LEARN || v == V_LEARN_TWICE || v == V_LEARN_ERROR);
            hd_trigger[h] = -1;
            hd_nwait[h] = 0;
            hd_wleft[h] = 0;
            hd_wdone[h] = 0;

            // word 0 goes last and completes the gap after the re-injection; it is issued while
            // the record still holds the detour, so a late completion means a slow SRAM path
            if (hd_learn[h]) begin
                done = co_trsp[c] + fl_sp_gap[fl];
                issue = done - k_learn_lat;
                if (issue > co_trsp[c] - 2) issue = co_trsp[c] - 2;

                // a learn that first invalidates the candidate writes word 0 twice, both
                // outstanding at once
                if (v == V_LEARN_TWICE) begin
                    if (issue < cycle + 6) issue = cycle + 6;
                    plan_learn(issue - 2, c, h, -1, issue - 2 + k_learn_lat, 0);
                end else if (issue < cycle + 2) issue = cycle + 2;
                if (done < issue + 2) done = issue + 2;
                if (co_trsp[c] < issue + 2) co_trsp[c] = issue + 2;
                plan_learn(issue, c, h, fl, done, v == V_LEARN_ERROR);

                // the write answered with an error leaves the flow unlearned, and its next
                // detour learns it
                if (v == V_LEARN_ERROR) fl_sp_verdict[fl] = V_LEARN;
            end
        end
    end
endtask

task step_slow;
    integer fid, c, reason, best, i, e, ok, exp_reason, fl, b;
    reg [`EVENT_W-1:0] ev;
    begin
        // detour request
        if (sp_req_valid && sp_req_ready) begin
            last_activity = cycle;
            c = sp_req_core;
            ev = sp_req_event;
            fid = ev_fid[ev];
            reason = sp_req_reason;
            if (fid < 0) fail($sformatf("detour of free event %0d", ev));
            else begin
                if (fr_withdrawn[fid]) fail($sformatf("detour of frame %0d taken after it was withdrawn", fid));
                if (dut.hold.expired === 1'b1 && dut.hold.found === dut.hold.s_slot) sp_meets = sp_meets + 1;
                ok = 1;
                exp_reason = -1;
                if (fr_state[fid] == S_PDONE && fr_pstat[fid] == `ST_PUNT)
                    exp_reason = (fl_class[fr_flow[fid]] == `CLASS_ARP) ? `SP_REASON_ARP : `SP_REASON_MGMT;
                else if (fr_state[fid] == S_LDONE && fr_own[fid][`LR_STATUS] == `LOOKUP_MISS) begin
                    exp_reason = `SP_REASON_MISS;
                    if ((follow_class(fid) & 1) == 0) begin
                        fail($sformatf("second detour of flow %0d by frame %0d (lookup issued cycle %0d) while the hold entry of frame %0d is live", fr_flow[fid], fid, fr_t_ldisp[fid] - test_t0, hd_fid[hold_of(fid)]));
                    end
                end else if (fr_state[fid] == S_RDONE && fr_rstat[fid] == `ST_PUNT && fr_punts[fid] == 0)
                    exp_reason = `SP_REASON_PUNT;
                if (exp_reason < 0) begin
                    fail($sformatf("detour of frame %0d (event %0d) in state %0d", fid, ev, fr_state[fid]));
                    ok = 0;
                end else if (reason != exp_reason)
                    fail($sformatf("detour of frame %0d with reason %0d, expected %0d", fid, reason, exp_reason));
                if (ok) begin
                    if (sp_req_base !== base_of(fid)) fail($sformatf("detour of frame %0d carries a wrong base record", fid));
                    if (sp_req_pr !== pr_of(fid)) fail($sformatf("detour of frame %0d carries a wrong parse result", fid));
                    if (fr_state[fid] == S_LDONE) pair_ldone[pair_of(fid)] = pair_ldone[pair_of(fid)] - 1;
                    if (fr_state[fid] == S_RDONE) fr_punts[fid] = fr_punts[fid] + 1;
                    fr_state[fid] = S_SLOW;
                    fr_t_req[fid] = cycle;
                    fr_kind[fid] = 1;
                    sp_req_port[fr_port[fid]] = sp_req_port[fr_port[fid]] + 1;
                    if (reason == `SP_REASON_MISS) begin
                        fl_detours[fr_flow[fid]] = fl_detours[fr_flow[fid]] + 1;
                        fl_det_core[fr_flow[fid]] = c;
                        fl_det_event[fr_flow[fid]] = ev;
                    end
                    if (co_busy[c]) fail($sformatf("detour given to busy core %0d", c));
                    if (rec_state[c] != 0) fail($sformatf("detour given to core %0d, whose record is not empty", c));
                    record_change(c, 1);
                    rec_event[c] = ev;
                    rec_began[c] = (reason == `SP_REASON_MISS) ? fr_t_ldone[fid] :
                                   (reason == `SP_REASON_PUNT) ? fr_t_rdone[fid] : fr_t_pdone[fid];
                    plan_detour(c, fid, reason);
                end
            end
        end

        // verdict
        if (sp_rsp_valid && sp_rsp_ready) begin
            last_activity = cycle;
            c = rsp_owner;
            fid = co_fid[c];
            if (rsp_stray) begin
                // the record of the core does not hold the event, so nothing may change
                verdicts_discarded = verdicts_discarded + 1;
                if (verbose) $display("  stray verdict of core %0d taken at cycle %0d", c, cycle - test_t0);
            end else begin
                if (co_verdict[c] == V_LATE || co_verdict[c] == V_LATE_LEARN || co_verdict[c] == V_SILENT) begin
                    // stale verdict after a time-out, the scheduler must discard it
                    verdicts_discarded = verdicts_discarded + 1;
                end else if (fr_state[fid] != S_SLOW) begin
                    fail($sformatf("verdict for frame %0d in state %0d", fid, fr_state[fid]));
                end else if (co_verdict[c] == V_REINJECT || co_verdict[c] == V_LEARN ||
                             co_verdict[c] == V_LEARN_TWICE || co_verdict[c] == V_LEARN_ERROR) begin
                    fr_state[fid] = S_REINJ;
                    fr_lr[fid] = co_lr[c];
                    detour_ended(fid, 1);
                end else begin
                    fr_spend[fid] = (co_verdict[c] == V_CONSUME) ? 2 : 1;
                    if (co_verdict[c] == V_CONSUME) sp_consumed[fr_port[fid]] = sp_consumed[fr_port[fid]] + 1;
                    detour_ended(fid, 2);
                end
                co_busy[c] = 0;
                co_fid[c] = -1;
                record_change(c, 0);
            end
            rsp_owner = -1;
            rsp_stray = 0;
            sp_rsp_valid <= #1 1'b0;
        end

        // core resets
        for (c = 0; c < 4; c = c + 1) begin
            if (co_reset_until[c] > cycle) begin
                if (co_busy[c]) begin
                    fid = co_fid[c];
                    if (fr_state[fid] == S_SLOW && fr_spend[fid] == 0) begin
                        fr_spend[fid] = 3;
                        detour_ended(fid, 2);
                    end
                    co_busy[c] = 0;
                    co_fid[c] = -1;
                end
                if (rsp_owner == c) begin
                    rsp_owner = -1;
                    rsp_stray = 0;
                    sp_rsp_valid <= #1 1'b0;
                end
                record_change(c, 0);

                // the reset releases the core's freeze; a request already presented stays up
                // until it is acknowledged, as the slow path keeps it, and one not yet
                // presented is withdrawn
                if (fz_state[c] == 2 || (fz_state[c] == 1 && fz_cur != c)) begin
                    fz_state[c] = 0;
                    lo_change[c] = cycle;
                end else if (fz_state[c] == 1)
                    fz_state[c] = 3;

                // the core forgets the learn writes it has not issued yet
                i = 0;
                while (i < nplanned)
                    if (lp_core[i] == c) drop_planned(i);
                    else i = i + 1;
            end
        end
        for (c = 0; c < 4; c = c + 1) sp_core_reset_n[c] = (co_reset_until[c] > cycle + 1) && !in_reset;

        // next verdict to present, a stray one first
        if (rsp_owner < 0 && !in_reset && stray_rd < nstray && co_reset_until[sv_core[stray_rd]] <= cycle + 1) begin
            c = sv_core[stray_rd];
            if (rec_state[c] == 1 && rec_event[c] == sv_event[stray_rd])
                fail($sformatf("case: the stray verdict of core %0d names event %0d, which its record holds", c, sv_event[stray_rd]));
            rsp_owner = c;
            rsp_stray = 1;
            sp_rsp_valid <= #1 1'b1;
            sp_rsp_core <= #1 c;
            sp_rsp_event <= #1 sv_event[stray_rd];
            sp_rsp_verdict <= #1 sv_verdict[stray_rd];
            sp_rsp_lr <= #1 make_lr(`LOOKUP_HIT, 12'hffe, 17'h1fffe);
            stray_rd = stray_rd + 1;
        end
        if (rsp_owner < 0 && !in_reset) begin
            best = -1;
            for (c = 0; c < 4; c = c + 1)
                if (co_busy[c] && co_trsp[c] <= cycle && co_reset_until[c] <= cycle + 1 &&
                    (best < 0 || co_trsp[c] < co_trsp[best])) best = c;
            if (best >= 0) begin
                rsp_owner = best;
                sp_rsp_valid <= #1 1'b1;
                sp_rsp_core <= #1 best;
                sp_rsp_event <= #1 co_event[best];
                sp_rsp_verdict <= #1 (co_verdict[best] == V_LEARN || co_verdict[best] == V_LATE ||
                                      co_verdict[best] == V_LATE_LEARN || co_verdict[best] == V_LEARN_TWICE ||
                                      co_verdict[best] == V_LEARN_ERROR) ? `SP_VERDICT_REINJECT :
                                  co_verdict[best];
                sp_rsp_lr <= #1 co_lr[best];
            end
        end

        // next core to offer
        best = -1;
        for (c = 3; c >= 0; c = c - 1) if (!co_busy[c] && co_reset_until[c] <= cycle + 1) best = c;
        if (k_sp_meet > 0) begin
            // the sweep's result for the shown slot is registered at this edge when the sweep
            // moves on from that slot and finds it timed out
            if (meet_at < 0 && sp_req_valid && !sp_req_ready && dut.hold.sstate == 3'd4 &&
                (!dut.hold.sweep_hold || dut.hold.take_timeout || dut.hold.take_retire) &&
                dut.hold.sweep == dut.hold.s_slot && dut.hold.sweep_open &&
                dut.hold.sweep_age >= dut.hold.detour_timeout) begin
                meet_at = cycle + k_sp_meet;
            end

            // a detour that the sweep never finds is offered once its time-out window is over
            if (meet_at < 0 && sp_req_valid && !sp_req_ready && detour_t0[sp_req_event] >= 0 &&
                cycle - detour_t0[sp_req_event] > reg_detour_timeout + 64) begin
                meet_at = cycle + 1;
            end
            if (meet_at == cycle + 1 && best >= 0 && !in_reset) begin
                sp_req_ready <= #1 1'b1;
                sp_req_core <= #1 best;
            end else sp_req_ready <= #1 1'b0;
            if (meet_at >= 0 && meet_at <= cycle + 1) meet_at = -1;
        end else if (best >= 0 && chance(k_sp_ready) && !in_reset) begin
            sp_req_ready <= #1 1'b1;
            sp_req_core <= #1 best;
        end else sp_req_ready <= #1 1'b0;
    end
endtask

// freezes

task step_freeze;
    integer c, f, b, n;
    begin
        if (sp_freeze_valid && sp_freeze_ready) begin
            last_activity = cycle;
            c = fz_cur;

            // a freeze whose core was reset during its drain is acknowledged and holds nothing
            fz_state[c] = fz_state[c] == 3 ? 0 : 2;
            fz_tack[c] = cycle;
            lo_change[c] = cycle;
            fz_acks = fz_acks + 1;
            b = fz_bucket[c];
            n = 0;
            for (f = 0; f < 24; f = f + 1)
                if (wk_fid[16 + f] >= 0 && !fr_origin[wk_fid[16 + f]] && bucket_of(wk_fid[16 + f]) == b) begin
                    fail($sformatf("freeze of bucket %0d acknowledged with frame %0d in stage %0d", b, wk_fid[16 + f], 1 + f / 16));
                end
            if (verbose) $display("  freeze of bucket %0d by core %0d acknowledged at cycle %0d", b, c, cycle - test_t0);
            fz_cur = -1;
            sp_freeze_valid <= #1 1'b0;
        end
        sp_thaw_valid <= #1 1'b0;
        for (c = 0; c < 4; c = c + 1) begin
            if (fz_state[c] == 2 && cycle >= fz_tack[c] + fz_hold[c]) begin
                if (fz_hold[c] >= reg_freeze_timeout) fz_timeouts = fz_timeouts + 1;
                fz_state[c] = 0;
                lo_change[c] = cycle;
                if (verbose) $display("  thaw of core %0d at cycle %0d", c, cycle - test_t0);
                sp_thaw_valid <= #1 1'b1;
                sp_thaw_core <= #1 c;
            end
        end
        if (fz_cur < 0 && !in_reset) begin
            for (c = 0; c < 4; c = c + 1)
                if (fz_state[c] == 1 && fz_cur < 0 && co_reset_until[c] <= cycle + 1) begin
                    fz_cur = c;
                    sp_freeze_valid <= #1 1'b1;
                    sp_freeze_bucket <= #1 fz_bucket[c];
                    sp_freeze_core <= #1 c;
                end
        end
    end
endtask

// origination

task step_origin;
    integer fid, q;
    reg [`BASE_W-1:0] b;
    begin
        // an origination waits in the scheduler's slice until the arbiter takes it with its
        // event entry
        if (dut.orig_valid && dut.orig_ready) begin
            ev_slow_used = ev_slow_used + 1;
            if (ev_slow_used > `SLOW_EVENT_KEEP)
                fail($sformatf("slow path given %0d event entries", ev_slow_used));
        end
        if (sp_orig_valid && sp_orig_ready) begin
            last_activity = cycle;
            fid = or_cur;
            fr_state[fid] = S_ORIG;
            fr_prev[fid] = S_ORIG;
            fr_t_req[fid] = cycle;
            q = fr_oport[fid];
            eg_pend[q] = eg_pend[q] + 1;
            b_est[q] = b_est[q] + charge_of(fid);
            or_cur = -1;
            sp_orig_valid <= #1 1'b0;
        end
        if (or_cur < 0 && or_rd < or_n && !in_reset && cell_count > 0) begin
            fid = or_fid[or_rd];
            if (fr_due[fid] <= cycle - test_t0 + 1) begin
                or_rd = or_rd + 1;
                fr_head[fid] = cell_pool[cell_rd];
                cell_rd = (cell_rd + 1) % `CELLS;
                cell_count = cell_count - 1;
                head_fid[fr_head[fid]] = fid;
                fr_arrival[fid] = cycle + 1;
                fr_seq[fid] = seq_next;
                seq_next = seq_next + 1;
                fr_state[fid] = S_OFFER;
                or_cur = fid;
                b = base_of(fid);
                sp_orig_base <= #1 b;
                sp_orig_port <= #1 fr_oport[fid];
                sp_orig_valid <= #1 1'b1;
            end
        end
    end
endtask

// egress

task step_egress;
    integer q, fid, e, fl, n, i, k, ok;
    reg [3:0] done_v;
    begin
        n = 0;
        for (q = 0; q < 4; q = q + 1) if (eg_valid[q]) n = n + 1;
        if (n > 1) fail($sformatf("eg_valid %b has more than one bit set, the payload is shared", eg_valid));

        for (q = 0; q < 4; q = q + 1) begin
            if (eg_valid[q] && eg_ready[q]) begin
                last_activity = cycle;
                e = eg_event;
                fid = ev_fid[e];
                if (fid < 0 && head_fid[eg_base[`BASE_HEAD]] >= 0 && fr_origin[head_fid[eg_base[`BASE_HEAD]]]) begin
                    fid = head_fid[eg_base[`BASE_HEAD]];
                    if (fr_state[fid] == S_ORIG) begin
                        ev_fid[e] = fid;
                        fr_event[fid] = e;
                    end
                end
                ok = 1;
                if (fid < 0) begin
                    fail($sformatf("egress hand-over of free event %0d on port %0d", e, q));
                    ok = 0;
                end else if (!((fr_state[fid] == S_RDONE && rewrite_forwards(fid)) || fr_state[fid] == S_ORIG)) begin
                    fail($sformatf("egress hand-over of frame %0d (event %0d) in state %0d", fid, e, fr_state[fid]));
                    ok = 0;
                end
                if (ok) begin
                    if (q != egress_port(fid)) fail($sformatf("frame %0d from port %0d handed to egress port %0d", fid, fr_port[fid], q));
                    if (eg_base !== base_of(fid)) fail($sformatf("frame %0d handed to egress with a wrong base record", fid));
                    if (!fr_origin[fid] && eg_edit !== fr_edit[fid]) fail($sformatf("frame %0d handed to egress with a wrong edit record", fid));
                    fl = fr_flow[fid];
                    if (fl >= 0) begin
                        if (fr_seq[fid] < fl_last[fl])
                            fail($sformatf("flow %0d out of order at egress: frame %0d after a later frame", fl, fid));
                        fl_last[fl] = fr_seq[fid];
                        fl_tx[fl] = fl_tx[fl] + 1;
                    end
                    if (fr_kind[fid] == 1 && charge_of(fid) > reg_b_slow)
                        fail($sformatf("slow-path frame %0d of %0d bytes sent over B_SLOW %0d", fid, fr_len[fid], reg_b_slow));
                    if (!fr_origin[fid] && age_of(fid, fr_t_rdone[fid]) > reg_latency)
                        fail($sformatf("frame %0d sent although %0d cycles old at its rewrite completion", fid, age_of(fid, fr_t_rdone[fid])));
                    if (!link_up[q] && cycle - lk_fall_t[q] > LINK_GRACE)
                        fail($sformatf("frame %0d handed to egress port %0d whose link is down", fid, q));
                    eg_pend[q] = eg_pend[q] - 1;
                    trace(fid, $sformatf("handed to egress %0d", q));
                    fr_state[fid] = S_EGRESS;
                    k = q * EGQ + (egq_rd[q] + egq_cnt[q]) % EGQ;
                    egq_fid[k] = fid;
                    egq_tdone[k] = cycle + rnd_range(eg_lat_min, eg_lat_max);
                    egq_cnt[q] = egq_cnt[q] + 1;
                    eg_bytes[q] = eg_bytes[q] + fr_len[fid];
                    if (egq_cnt[q] > reg_egress_limit)
                        fail($sformatf("egress queue %0d holds %0d frames, over EGRESS_LIMIT %0d", q, egq_cnt[q], reg_egress_limit));
                end
            end
        end

        // frames streamed
        done_v = 0;
        for (q = 0; q < 4; q = q + 1) begin
            if (egq_cnt[q] > 0 && !in_reset) begin
                k = q * EGQ + egq_rd[q];
                if (egq_tdone[k] <= cycle) begin
                    fid = egq_fid[k];
                    egq_rd[q] = (egq_rd[q] + 1) % EGQ;
                    egq_cnt[q] = egq_cnt[q] - 1;
                    eg_bytes[q] = eg_bytes[q] - fr_len[fid];
                    done_v[q] = 1'b1;
                    eg_done_event_n[q * `EVENT_W +: `EVENT_W] = fr_event[fid];
                    fr_prev[fid] = S_EGRESS;
                    fr_state[fid] = S_DONE;
                    release_event(fid);
                    release_cell(fid);
                end
            end
        end
        eg_done_valid <= #1 done_v;

        for (q = 0; q < 4; q = q + 1) begin
            eg_ready_n[q] = chance(eg_pct[q]) && !in_reset;
            tx_backlog_n[q * 16 +: 16] = eg_bytes[q];
            if (!link_up[q] && lk_down_t[q] != cycle - 1) lk_fall_t[q] = cycle;
            if (!link_up[q]) lk_down_t[q] = cycle;
            if (b_est[q] > 2) b_est[q] = b_est[q] - 2;
            else b_est[q] = 0;
            if (egq_cnt[q] == 0 && eg_pend[q] == 0) b_est[q] = 0;
        end
    end
endtask

// checks of the port protocol

task check_protocol;
    begin
        if (pv_parse_v & ~pv_parse_r & parse_disp_valid)
            if (parse_disp_event !== pv_parse_e || parse_disp_data !== pv_parse_d)
                fail("parse dispatch payload changed while waiting for ready");
        if (pv_lookup_v & ~pv_lookup_r & lookup_disp_valid)
            if (lookup_disp_event !== pv_lookup_e || lookup_disp_data !== pv_lookup_d)
                fail("lookup dispatch payload changed while waiting for ready");
        if (pv_police_v & ~pv_police_r & police_disp_valid)
            if (police_disp_event !== pv_police_e || police_disp_data !== pv_police_d)
                fail("police dispatch payload changed while waiting for ready");
        if (UPGRADE_IMAGE && pv_police2_v && !pv_police2_r && police2_disp_valid)
            if (police2_disp_event !== pv_police2_e || police2_disp_data !== pv_police2_d)
                fail("second police dispatch payload changed while waiting for ready");
        if (pv_rewrite_v & ~pv_rewrite_r & rewrite_disp_valid)
            if (rewrite_disp_event !== pv_rewrite_e || rewrite_disp_data !== pv_rewrite_d)
                fail("rewrite dispatch payload changed while waiting for ready");
        if (pv_eg_v & ~pv_eg_r & eg_valid)
            if (eg_event !== pv_eg_e || eg_base !== pv_eg_b || eg_edit !== pv_eg_x)
                fail("egress payload changed while waiting for ready");
        if (pv_sp_v && !pv_sp_r && sp_req_valid)
            if (sp_req_event !== pv_sp_e || sp_req_reason !== pv_sp_reason)
                fail("detour payload changed while waiting for ready");

        // a shown detour times out like any other, a little late while the hold engine is busy
        if (sp_req_valid && !shown_late && ev_fid[sp_req_event] >= 0 && detour_t0[sp_req_event] >= 0 &&
            cycle - detour_t0[sp_req_event] > reg_detour_timeout + SHOWN_GRACE) begin
            fail($sformatf("detour of event %0d still shown on sp_req %0d cycles after t0, past DETOUR_TIMEOUT",
                           sp_req_event, cycle - detour_t0[sp_req_event]));
            shown_late = 1;
        end

        // only a detour that has outlived DETOUR_TIMEOUT is withdrawn, and it is never shown
        // again. The offer is only hidden, not withdrawn, while a verdict waits in its slice.
        if (pv_sp_v && !pv_sp_r && !sp_req_valid && !dut.rsp_valid) begin
            sp_withdrawn = sp_withdrawn + 1;
            if (ev_fid[pv_sp_e] < 0) fail($sformatf("detour of free event %0d withdrawn", pv_sp_e));
            else begin
                fr_withdrawn[ev_fid[pv_sp_e]] = 1;
                if (detour_t0[pv_sp_e] < 0 || cycle - detour_t0[pv_sp_e] < reg_detour_timeout)
                    fail($sformatf("detour of event %0d withdrawn %0d cycles after t0, before DETOUR_TIMEOUT",
                                   pv_sp_e, cycle - detour_t0[pv_sp_e]));
            end
        end
        if (pv_free_v && !pv_free_r && free_valid && free_head !== pv_free_h)
            fail("free_head changed while waiting for free_ready");

        if ($countones(parse_disp_valid) > 1) fail("two parse dispatches share one payload");
        if ($countones(lookup_disp_valid) > 1) fail("two lookup dispatches share one payload");
        if ($countones(police_disp_valid) > 1) fail("two police dispatches share one payload");
        if ($countones(rewrite_disp_valid) > 1) fail("two rewrite dispatches share one payload");

        pv_parse_v = parse_disp_valid; pv_parse_r = parse_disp_ready;
        pv_parse_e = parse_disp_event; pv_parse_d = parse_disp_data;
        pv_lookup_v = lookup_disp_valid; pv_lookup_r = lookup_disp_ready;
        pv_lookup_e = lookup_disp_event; pv_lookup_d = lookup_disp_data;
        pv_police_v = police_disp_valid; pv_police_r = police_disp_ready;
        pv_police_e = police_disp_event; pv_police_d = police_disp_data;
        pv_police2_v = police2_disp_valid; pv_police2_r = police2_disp_ready;
        pv_police2_e = police2_disp_event; pv_police2_d = police2_disp_data;
        pv_rewrite_v = rewrite_disp_valid; pv_rewrite_r = rewrite_disp_ready;
        pv_rewrite_e = rewrite_disp_event; pv_rewrite_d = rewrite_disp_data;
        pv_eg_v = eg_valid; pv_eg_r = eg_ready; pv_eg_e = eg_event; pv_eg_b = eg_base; pv_eg_x = eg_edit;
        pv_sp_v = sp_req_valid; pv_sp_r = sp_req_ready; pv_sp_e = sp_req_event; pv_sp_reason = sp_req_reason;
        pv_free_v = free_valid; pv_free_r = free_ready; pv_free_h = free_head;
    end
endtask

function integer outputs_x;
    input dummy;
    begin
        outputs_x = ^{adm_ready, adm_accept, hdr_release_valid, free_valid, parse_disp_valid,
                      parse_done_ready, lookup_disp_valid, lookup_done_ready, police_disp_valid,
                      police_done_ready, rewrite_disp_valid, rewrite_done_ready, sp_req_valid,
                      sp_rsp_ready, sp_freeze_ready, sp_orig_ready, eg_valid, rb_ack, stat_valid, learn_open} === 1'bx ||
                    (UPGRADE_IMAGE && ^{police2_disp_valid, police2_done_ready} === 1'bx);
    end
endfunction

function integer outputs_busy;
    input dummy;
    begin
        outputs_busy = |{adm_ready, hdr_release_valid, free_valid, parse_disp_valid,
                         parse_done_ready, lookup_disp_valid, lookup_done_ready, police_disp_valid,
                         police_done_ready, rewrite_disp_valid, rewrite_done_ready, sp_req_valid,
                         sp_rsp_ready, sp_freeze_ready, sp_orig_ready, eg_valid, rb_ack, stat_valid} ||
                       (UPGRADE_IMAGE && (police2_disp_valid || police2_done_ready));
    end
endfunction

// a queue never holds more frames than its capacity
task check_reservations;
    integer held, f;
    begin
        held = hold2;
        if (k_slot_at_dispatch) begin
            held = held - st_items[4];
            f = police2_disp_valid === 1'b1 ? ev_fid[police2_disp_event] : -1;
            if (f >= 0 && fr_state[f] == S_MDONE) held = held - 1;
        end
        if (held > hold2_peak) hold2_peak = held;
        if (hold_rw > hold_rw_peak) hold_rw_peak = hold_rw;
        if (held > POLICE2_QUEUE && !hold2_reported) begin
            fail($sformatf("%0d frames hold a second policing slot (dispatched to policing, policed OK%0s), capacity %0d",
                           held, k_slot_at_dispatch ? " and not shown to the second pass" : " or in the second pass", POLICE2_QUEUE));
            hold2_reported = 1;
        end
        if (hold_rw > REWRITE_QUEUE && !hold_rw_reported) begin
            fail($sformatf("%0d frames from the second pass hold a rewrite slot, capacity %0d", hold_rw, REWRITE_QUEUE));
            hold_rw_reported = 1;
        end
    end
endtask

// scheduled events and the reset of the models

localparam A_LINK = 1, A_EGREADY = 2, A_CORERESET = 3, A_FREEZE = 4, A_ORIG = 5, A_RESET = 6,
           A_REG = 7, A_KNOB_SPREADY = 9, A_STAGE_READY = 10, A_READ = 11, A_LEARN = 12, A_STRAY = 13,
           A_FILL = 14;

integer reset_until = -1;

task flush_models;
    integer i, f;
    begin
        for (f = 0; f < nframes; f = f + 1)
            if (fr_state[f] != S_NEW && !is_final(f)) fr_state[f] = S_LOST;
        for (i = 0; i < `EVENTS; i = i + 1) begin
            ev_fid[i] = -1;
            detour_t0[i] = -1;
        end
        for (i = 0; i < 64; i = i + 1) slot_owner[i] = -1;
        for (i = 0; i < `CELLS; i = i + 1) begin
            head_fid[i] = -1;
            cell_pool[i] = i;
        end
        cell_rd = 0;
        cell_count = `CELLS;
        for (i = 0; i < 4; i = i + 1) begin
            ev_port_used[i] = 0;
            ag_cur[i] = -1;
            egq_rd[i] = 0;
            egq_cnt[i] = 0;
            eg_pend[i] = 0;
            eg_bytes[i] = 0;
            b_est[i] = 0;
            co_busy[i] = 0;
            co_fid[i] = -1;
            fz_state[i] = 0;
            co_reset_until[i] = 0;
            rec_state[i] = 0;
            lo_change[i] = cycle;
        end
        for (i = 0; i < 32; i = i + 1) ev_port_hist[i] = 0;
        ev_slow_used = 0;
        pair_ldone[0] = 0;
        pair_ldone[1] = 0;
        for (i = 0; i < 80; i = i + 1) wk_fid[i] = -1;
        for (i = 0; i < 20; i = i + 1) begin
            wk_present[i] = -1;
            wk_wait[i] = 0;
            wk_n[i] = 0;
        end
        for (i = 0; i < 5; i = i + 1) st_items[i] = 0;
        hold2 = 0;
        hold_rw = 0;
        for (i = 0; i < 1024; i = i + 1) bk_last[i] = -1;
        for (i = 0; i < nflows; i = i + 1) fl_hold[i] = -1;
        nholds = 0;
        snap_pending = 0;
        nplanned = 0;
        lq_rd = 0;
        lq_n = 0;
        lq_last = 0;
        learn_cur = -1;
        done_cur = 0;
        stray_rd = nstray;
        rsp_owner = -1;
        rsp_stray = 0;
        fz_cur = -1;
        or_cur = -1;
        npf = 0;
        nps = 0;
        mb_busy = 0;
        adm_valid_n = 0;
        parse_done_valid <= #1 0; lookup_done_valid <= #1 0; police_done_valid <= #1 0; rewrite_done_valid <= #1 0;
        parse_disp_ready <= #1 0; lookup_disp_ready <= #1 0; police_disp_ready <= #1 0; rewrite_disp_ready <= #1 0;
        police2_done_valid <= #1 0; police2_disp_ready <= #1 0;
        sp_req_ready <= #1 0; sp_rsp_valid <= #1 0; sp_core_reset_n = 0; sp_freeze_valid <= #1 0;
        pv_sp_v = 0;
        sp_thaw_valid <= #1 0; sp_orig_valid <= #1 0; learn_write_done <= #1 0; learn_request <= #1 0; eg_ready_n = 0;
        eg_done_valid <= #1 0; free_ready <= #1 0; rb_valid <= #1 0;
        reg_b_slow = B_SLOW_RESET; reg_latency = 1768; reg_egress_limit = 64;
        reg_hold_window = 187; reg_detour_timeout = 62500; reg_freeze_timeout = 625;
    end
endtask

task step_at;
    integer i, t, k, n, c, e;
    begin
        t = cycle - test_t0;
        for (i = 0; i < nat; i = i + 1) begin
            if (!at_done[i] && at_t[i] <= t) begin
                at_done[i] = 1;
                case (at_kind[i])
                    A_LINK: link_up_n[at_a[i]] = at_b[i];
                    A_EGREADY: eg_pct[at_a[i]] = at_b[i];
                    A_CORERESET: co_reset_until[at_a[i]] = cycle + at_b[i];
                    A_FREEZE: begin
                        fz_state[at_b[i]] = 1;
                        fz_bucket[at_b[i]] = at_a[i];
                        fz_treq[at_b[i]] = cycle + 1;
                        fz_hold[at_b[i]] = at_c[i];
                    end
                    A_ORIG: for (k = 0; k < at_c[i]; k = k + 1) begin
                        new_origin(at_a[i], at_b[i]);
                        fr_due[nframes - 1] = t;
                    end
                    A_RESET: begin
                        rst_n <= #3 1'b0;
                        in_reset = 1;
                        reset_until = cycle + at_a[i];
                        flush_models;

                        // the event counters restart from zero
                        base_freezes = 0;
                        base_freeze_timeouts = 0;
                        base_detour_timeouts = 0;
                        fz_timeouts = 0;
                    end
                    A_REG: begin
                        mb_write[mb_n % 32] = 1;
                        mb_off[mb_n % 32] = at_a[i];
                        mb_data[mb_n % 32] = at_b[i];
                        mb_expect[mb_n % 32] = -1;
                        mb_n = mb_n + 1;
                    end
                    A_READ: begin
                        mb_write[mb_n % 32] = 0;
                        mb_off[mb_n % 32] = at_a[i];
                        mb_mask[mb_n % 32] = at_b[i];
                        mb_expect[mb_n % 32] = at_c[i];
                        mb_n = mb_n + 1;
                    end
                    A_LEARN: plan_learn(cycle + 1, at_a[i], -1, at_b[i], cycle + 1 + (at_c[i] > 0 ? at_c[i] : k_learn_lat), 0);
                    A_STRAY: begin
                        c = -1;
                        e = fl_det_event[at_b[i]];
                        if (at_a[i] == 0) begin
                            for (k = 3; k >= 0; k = k - 1)
                                if (c < 0 && rec_state[k] == 0 && !co_busy[k] && co_reset_until[k] <= cycle) c = k;
                        end else if (at_a[i] == 1) begin
                            for (k = 0; k < 4; k = k + 1)
                                if (c < 0 && rec_state[k] == 1 && rec_event[k] != e) c = k;
                        end else c = fl_det_core[at_b[i]];
                        if (c < 0 || e < 0 || nstray >= 16)
                            fail($sformatf("case: no core or event for the stray verdict at cycle %0d", at_t[i]));
                        else begin
                            sv_core[nstray] = c;
                            sv_event[nstray] = e;
                            sv_verdict[nstray] = at_c[i];
                            nstray = nstray + 1;
                        end
                    end
                    A_FILL: begin
                        mb_write[mb_n % 32] = 2;
                        mb_off[mb_n % 32] = R_QUEUE_FILL_1;
                        mb_n = mb_n + 1;
                    end
                    A_KNOB_SPREADY: k_sp_ready = at_a[i];
                    A_STAGE_READY: st_rdy[at_a[i]] = at_b[i];
                    default: ;
                endcase
            end
        end
    end
endtask

// QUEUE_FILL_1 against the frames that hold slots, read while the queues stand still; one
// rewrite reservation may be taken for the head of the second policing queue before its
// dispatch, and frames of class OTHER are not counted, so a case that reads it has none.
// A frame leaves a stage's count when its dispatch starts, before the worker is shown it,
// so each count may be one below the frames the bench sees holding its slots.
task check_fill;
    begin
        if (rb_rdata[22:16] > hold2 || rb_rdata[22:16] + 1 < hold2)
            fail($sformatf("second policing fill reads %0d, %0d frames hold its slots (%0d in the second pass)", rb_rdata[22:16], hold2, st_items[4]));
        if (rb_rdata[6:0] + 1 < hold_rw || rb_rdata[6:0] > hold_rw + 1)
            fail($sformatf("rewrite fill reads %0d, %0d frames from the second pass hold its slots", rb_rdata[6:0], hold_rw));
    end
endtask

// register accesses made from the model loop
task step_mb;
    integer k;
    begin
        if (mb_busy) begin
            mb_wait = mb_wait + 1;
            if (rb_ack) begin
                k = mb_rd % 32;
                if (mb_write[k] == 2) check_fill;
                else if (mb_write[k] == 0) begin
                    if (mb_expect[k] >= 0 && (rb_rdata & mb_mask[k]) !== (mb_expect[k] & mb_mask[k]))
                        fail($sformatf("register %h reads %h, expected %h under mask %h", mb_off[k], rb_rdata, mb_expect[k], mb_mask[k]));
                end else begin
                    regs_dirty = 1;
                    if (mb_off[k] == R_B_SLOW) reg_b_slow = mb_data[k];
                    if (mb_off[k] == R_LATENCY_LIMIT) reg_latency = mb_data[k];
                    if (mb_off[k] == R_EGRESS_LIMIT) reg_egress_limit = mb_data[k];
                    if (mb_off[k] == R_HOLD_WINDOW) reg_hold_window = mb_data[k];
                    if (mb_off[k] == R_DETOUR_TIMEOUT) reg_detour_timeout = mb_data[k];
                    if (mb_off[k] == R_FREEZE_TIMEOUT) reg_freeze_timeout = mb_data[k];
                end
                mb_rd = mb_rd + 1;
                mb_busy = 0;
                rb_valid <= #1 1'b0;
            end else if (mb_wait > 64) begin
                fail($sformatf("register access to %h not answered", mb_off[mb_rd % 32]));
                mb_rd = mb_rd + 1;
                mb_busy = 0;
                rb_valid <= #1 1'b0;
            end
        end else if (mb_rd < mb_n && !in_reset) begin
            k = mb_rd % 32;
            mb_busy = 1;
            mb_wait = 0;
            rb_valid <= #1 1'b1;
            rb_write <= #1 mb_write[k] == 1;
            rb_addr <= #1 `RB_SCHED + mb_off[k];
            rb_wdata <= #1 mb_data[k];
        end
    end
endtask

task apply_inputs;
    begin
        parse_done_event <= #1 parse_done_event_n;
        parse_done_status <= #1 parse_done_status_n;
        parse_done_data <= #1 parse_done_data_n;
        lookup_done_event <= #1 lookup_done_event_n;
        lookup_done_status <= #1 lookup_done_status_n;
        lookup_done_data <= #1 lookup_done_data_n;
        police_done_event <= #1 police_done_event_n;
        police_done_status <= #1 police_done_status_n;
        police_done_data <= #1 police_done_data_n;
        police2_done_event <= #1 police2_done_event_n;
        police2_done_status <= #1 police2_done_status_n;
        police2_done_data <= #1 police2_done_data_n;
        rewrite_done_event <= #1 rewrite_done_event_n;
        rewrite_done_status <= #1 rewrite_done_status_n;
        rewrite_done_data <= #1 rewrite_done_data_n;
        adm_valid <= #1 adm_valid_n;
        adm_base <= #1 adm_base_n;
        eg_done_event <= #1 eg_done_event_n;
        tx_backlog <= #1 tx_backlog_n;
        eg_ready <= #1 eg_ready_n;
        sp_core_reset <= #1 sp_core_reset_n;
        link_up <= #1 link_up_n;
    end
endtask

// the models, every cycle

always @(posedge clk) begin : models
    integer p;
    if (running) begin
        if (in_reset) begin
            if (rst_n === 1'b0 && outputs_busy(0))
                fail("an output valid or ready is high while rst_n is low");
            if (rst_n === 1'b0 && learn_open !== 4'd0)
                fail($sformatf("learn_open is %b while rst_n is low", learn_open));
            if (cycle >= reset_until) begin
                rst_n <= #1 1'b1;
                in_reset = 0;

                // an access in the first cycle after reset: a register read and an offer
                mb_write[mb_n % 32] = 0;
                mb_off[mb_n % 32] = R_EVENTS_USED;
                mb_mask[mb_n % 32] = 32'hffffffff;
                mb_expect[mb_n % 32] = 0;
                mb_n = mb_n + 1;
                step_mb;
                if (k_reset_first_offer) offer_frames;
            end
        end else begin
            if (!x_reported && outputs_x(0)) begin
                fail("an output valid or ready is unknown after reset");
                x_reported = 1;
            end
            for (p = 0; p < 4; p = p + 1) begin
                ev_port_hist[p * 8 + cycle % 8] = ev_port_used[p];
            end
            pair_hist[cycle % 512] = pair_ldone[0];
            pair_hist[512 + cycle % 512] = pair_ldone[1];
            if (cycle - test_t0 >= dbg_from && cycle - test_t0 < dbg_to)
                $display("  dbg %0d: adm %b/%b parse %b/%b %b/%b lookup %b/%b %b/%b police %b/%b %b/%b rewrite %b/%b %b/%b eg %b/%b sp %b/%b free %b/%b",
                         cycle - test_t0, adm_valid, adm_ready, parse_disp_valid, parse_disp_ready, parse_done_valid, parse_done_ready,
                         lookup_disp_valid, lookup_disp_ready, lookup_done_valid, lookup_done_ready,
                         police_disp_valid, police_disp_ready, police_done_valid, police_done_ready,
                         rewrite_disp_valid, rewrite_disp_ready, rewrite_done_valid, rewrite_done_ready,
                         eg_valid, eg_ready, sp_req_valid, sp_req_ready, free_valid, free_ready);
            if (dut.hold.alloc_valid === 1'b1) detour_t0[dut.hold.alloc_event] = cycle;
            check_protocol;
            step_stats;
            step_learn;
            step_slow;
            step_admission;
            step_release;
            step_stage(0);
            step_stage(1);
            step_stage(2);
            step_stage(3);
            if (UPGRADE_IMAGE) begin
                step_stage(4);
                check_reservations;
            end
            step_freeze;
            step_origin;
            step_egress;
            step_match(0);
            step_mb;
            offer_frames;
            step_at;
            drive_learn;
            check_learn_open;
        end
        apply_inputs;
    end
end

// register access from the sequencer

// the sequencer reads the models' state only once their work of the edge is done, so that
// every simulator ends a test in the same cycle
task settled_edge;
    begin
        @(posedge clk);
        #2;
    end
endtask

task rb_access;
    input integer write;
    input integer off;
    input [31:0] wdata;
    output [31:0] rdata;
    integer n;
    begin
        // drive after a rising edge and sample at the falling edge, clear of the scheduler's own
        // updates in every simulator
        @(posedge clk);
        rb_valid <= #1 1'b1;
        rb_write <= #1 write;
        rb_addr <= #1 `RB_SCHED + off;
        rb_wdata <= #1 wdata;
        n = 0;
        @(negedge clk);
        while (!rb_ack && n < 64) begin
            @(negedge clk);
            n = n + 1;
        end
        rdata = rb_rdata;
        rb_valid <= #1 1'b0;
        if (!rb_ack) begin
            fail($sformatf("register access to %h not answered", off));
            rdata = 32'hdeadbeef;
        end else if (write) begin
            if (off == R_B_SLOW) reg_b_slow = wdata;
            if (off == R_LATENCY_LIMIT) reg_latency = wdata;
            if (off == R_EGRESS_LIMIT) reg_egress_limit = wdata;
            if (off == R_HOLD_WINDOW) reg_hold_window = wdata;
            if (off == R_DETOUR_TIMEOUT) reg_detour_timeout = wdata;
            if (off == R_FREEZE_TIMEOUT) reg_freeze_timeout = wdata;
        end
    end
endtask

task rb_expect;
    input integer off;
    input [31:0] mask;
    input [31:0] value;
    input string what;
    reg [31:0] d;
    begin
        rb_access(0, off, 0, d);
        if ((d & mask) !== (value & mask))
            fail($sformatf("%0s: register %h reads %h, expected %h under mask %h", what, off, d, value, mask));
    end
endtask

// case files

integer fd_index, fd_case;
string          line;
reg [8*64-1:0]  tok, word, casefile;
string          case_dir;

// expectations of a test
integer ex_n = 0;
integer ex_kind [0:127];
integer ex_a    [0:127];
integer ex_b    [0:127];
integer ex_lo   [0:127];
integer ex_hi   [0:127];
localparam X_STAT = 1, X_DETOURS = 2, X_TX = 3, X_REG = 4, X_FOLLOWED = 5, X_DROPS = 6, X_FREEZES = 8, X_WINDOW = 9,
           X_REFUSED = 10, X_ISSUED = 11, X_DISCARDED = 12, X_TIMEOUT = 13, X_MEETS = 14, X_WITHDRAWN = 15,
           X_SECOND = 16, X_PEAK2 = 17, X_PEAK_RW = 18;

function integer first_char;
    input [8*64-1:0] s;
    integer i;
    begin
        first_char = 0;
        for (i = 0; i < 64; i = i + 1) if (s[8*i +: 8] != 0) first_char = s[8*i +: 8];
    end
endfunction

function integer stage_index;
    input [8*64-1:0] s;
    begin
        stage_index = -1;
        if (s == "parse") stage_index = 0;
        if (s == "lookup") stage_index = 1;
        if (s == "police") stage_index = 2;
        if (s == "rewrite") stage_index = 3;
        if (s == "police2") stage_index = 4;
    end
endfunction

function integer verdict_code;
    input [8*64-1:0] s;
    begin
        verdict_code = -1;
        if (s == "reinject") verdict_code = V_REINJECT;
        if (s == "drop") verdict_code = V_DROP;
        if (s == "consume") verdict_code = V_CONSUME;
        if (s == "silent") verdict_code = V_SILENT;
        if (s == "learn") verdict_code = V_LEARN;
        if (s == "late") verdict_code = V_LATE;
        if (s == "latelearn") verdict_code = V_LATE_LEARN;
        if (s == "learn2") verdict_code = V_LEARN_TWICE;
        if (s == "learnerr") verdict_code = V_LEARN_ERROR;
    end
endfunction

function integer status_code;
    input [8*64-1:0] s;
    begin
        status_code = -1;
        if (s == "ok" || s == "-") status_code = `ST_OK;
        if (s == "drop") status_code = `ST_DROP;
        if (s == "punt") status_code = `ST_PUNT;
        if (s == "error") status_code = `ST_ERROR;
    end
endfunction

function integer class_code;
    input [8*64-1:0] s;
    begin
        class_code = -1;
        if (s == "ipv4") class_code = `CLASS_IPV4;
        if (s == "arp") class_code = `CLASS_ARP;
        if (s == "mgmt") class_code = `CLASS_MGMT;
        if (s == "other") class_code = `CLASS_OTHER;
        if (s == "malformed") class_code = `CLASS_MALFORMED;
    end
endfunction

task default_knobs;
    integer s, q;
    begin
        st_depth[0] = 1; st_lmin[0] = 4;  st_lmax[0] = 12; st_mode[0] = 0; st_rdy[0] = 100;
        st_depth[1] = 4; st_lmin[1] = 8;  st_lmax[1] = 40; st_mode[1] = 0; st_rdy[1] = 100;
        st_depth[2] = 1; st_lmin[2] = 4;  st_lmax[2] = 16; st_mode[2] = 0; st_rdy[2] = 100;
        st_depth[3] = 1; st_lmin[3] = 3;  st_lmax[3] = 10; st_mode[3] = 0; st_rdy[3] = 100;
        st_depth[4] = 4; st_lmin[4] = 2;  st_lmax[4] = 20; st_mode[4] = 0; st_rdy[4] = 100;
        for (s = 0; s < 5; s = s + 1) wk_maxwait[s] = 0;
        k_pct_sred = 0; k_sp_default = 0; k_slot_at_dispatch = 1;
        hold2_peak = 0; hold_rw_peak = 0; hold2_reported = 0; hold_rw_reported = 0;
        for (q = 0; q < 4; q = q + 1) begin
            eg_pct[q] = 100;
            lk_down_t[q] = -1000;
            lk_fall_t[q] = -1000;
            pl_n[q] = 0;
            pl_next[q] = 0;
            sp_req_port[q] = 0;
            sp_consumed[q] = 0;
        end
        link_up_n = 4'hf;
        eg_lat_min = 2; eg_lat_max = 20;
        k_sp_ready = 100; k_free_ready = 100;
        k_sp_meet = 0; meet_at = -1; sp_meets = 0; sp_withdrawn = 0; shown_late = 0;
        k_miss_verdict = V_DROP; k_miss_lat = 60;
        k_arp_verdict = V_CONSUME; k_mgmt_verdict = V_CONSUME; k_punt_verdict = V_DROP;
        k_sp_lat_min = 20; k_sp_lat_max = 80;
        k_stall = 4000; k_limit = 200000; k_drain = 64; k_vlan = 0; k_rx_age = 1;
        k_reset_first_offer = 1; k_late_extra = 200; k_buckets = 0; k_settle = 1100; k_reset_before = 0;
        k_done_wait = DONE_WAIT_BOUND;
        k_learn_lat = 12;
        learn_issued = 0; learn_refused = 0; verdicts_discarded = 0; nstray = 0; stray_rd = 0;
        for (q = 0; q < 4; q = q + 1) lo_reported[q] = 0;
        k_pct_miss = 0; k_pct_other = 0; k_pct_arp = 0; k_pct_mgmt = 0; k_pct_malformed = 0;
        k_pct_lerror = 0; k_pct_mred = 0; k_pct_merror = 0; k_pct_rdrop = 0; k_pct_rpunt = 0;
        nframes = 0; nflows = 0; nat = 0; or_n = 0; or_rd = 0; seq_next = 0;
        ex_n = 0; fz_acks = 0; fz_timeouts = 0; mb_n = 0; mb_rd = 0;
        stat_followers = 0; stat_window_drops = 0; stat_races = 0; stat_after = 0;
        timeout_count = 0; timeout_min = 0; timeout_max = 0;
        for (s = 0; s < 512; s = s + 1) st_frames[s] = 0;
        test_errors = 0;
        x_reported = 0;
        first_error = "";
    end
endtask

task set_knob;
    input [8*64-1:0] name;
    input integer v;
    integer s, q, done;
    begin
        done = 1;
        if (name == "parse_depth") st_depth[0] = v;
        else if (name == "parse_lat_min") st_lmin[0] = v;
        else if (name == "parse_lat_max") st_lmax[0] = v;
        else if (name == "parse_order") st_mode[0] = v;
        else if (name == "parse_ready") st_rdy[0] = v;
        else if (name == "lookup_depth") st_depth[1] = v;
        else if (name == "lookup_lat_min") st_lmin[1] = v;
        else if (name == "lookup_lat_max") st_lmax[1] = v;
        else if (name == "lookup_order") st_mode[1] = v;
        else if (name == "lookup_ready") st_rdy[1] = v;
        else if (name == "police_depth") st_depth[2] = v;
        else if (name == "police_lat_min") st_lmin[2] = v;
        else if (name == "police_lat_max") st_lmax[2] = v;
        else if (name == "police_order") st_mode[2] = v;
        else if (name == "police_ready") st_rdy[2] = v;
        else if (name == "rewrite_depth") st_depth[3] = v;
        else if (name == "rewrite_lat_min") st_lmin[3] = v;
        else if (name == "rewrite_lat_max") st_lmax[3] = v;
        else if (name == "rewrite_order") st_mode[3] = v;
        else if (name == "rewrite_ready") st_rdy[3] = v;
        else if (name == "police2_depth") st_depth[4] = v;
        else if (name == "police2_lat_min") st_lmin[4] = v;
        else if (name == "police2_lat_max") st_lmax[4] = v;
        else if (name == "police2_ready") st_rdy[4] = v;
        else if (name == "pct_sred") k_pct_sred = v;
        else if (name == "sp_default") k_sp_default = v;
        else if (name == "slot_at_dispatch") k_slot_at_dispatch = v;
        else if (name == "order") for (s = 0; s < 4; s = s + 1) st_mode[s] = v;
        else if (name == "eg_ready") for (q = 0; q < 4; q = q + 1) eg_pct[q] = v;
        else if (name == "eg_lat_min") eg_lat_min = v;
        else if (name == "eg_lat_max") eg_lat_max = v;
        else if (name == "sp_ready") k_sp_ready = v;
        else if (name == "sp_meet") k_sp_meet = v;
        else if (name == "free_ready") k_free_ready = v;
        else if (name == "miss_verdict") k_miss_verdict = v;
        else if (name == "miss_lat") k_miss_lat = v;
        else if (name == "arp_verdict") k_arp_verdict = v;
        else if (name == "mgmt_verdict") k_mgmt_verdict = v;
        else if (name == "punt_verdict") k_punt_verdict = v;
        else if (name == "sp_lat_min") k_sp_lat_min = v;
        else if (name == "sp_lat_max") k_sp_lat_max = v;
        else if (name == "stall") k_stall = v;
        else if (name == "limit") k_limit = v;
        else if (name == "drain") k_drain = v;
        else if (name == "vlan") k_vlan = v;
        else if (name == "rx_age") k_rx_age = v;
        else if (name == "late_extra") k_late_extra = v;
        else if (name == "buckets") k_buckets = v;
        else if (name == "settle") k_settle = v;
        else if (name == "reset_before") k_reset_before = v;
        else if (name == "done_wait") k_done_wait = v;
        else if (name == "learn_lat") k_learn_lat = v;
        else if (name == "pct_miss") k_pct_miss = v;
        else if (name == "pct_other") k_pct_other = v;
        else if (name == "pct_arp") k_pct_arp = v;
        else if (name == "pct_mgmt") k_pct_mgmt = v;
        else if (name == "pct_malformed") k_pct_malformed = v;
        else if (name == "pct_lerror") k_pct_lerror = v;
        else if (name == "pct_mred") k_pct_mred = v;
        else if (name == "pct_merror") k_pct_merror = v;
        else if (name == "pct_rdrop") k_pct_rdrop = v;
        else if (name == "pct_rpunt") k_pct_rpunt = v;
        else done = 0;
        if (!done) fail($sformatf("case file: unknown knob %0s", name));
    end
endtask

// random traffic: count frames over nflows new flows on the ports of portmask
task gen_random;
    input integer count;
    input integer nfl;
    input integer portmask;
    input integer start;
    input integer gap_min;
    input integer gap_max;
    input integer len_min;
    input integer len_max;
    integer first, i, p, fl, cls, fid, r, hash, a;
    integer tnext [0:3];
    begin
        first = nflows;
        for (i = 0; i < nfl; i = i + 1) begin
            p = rnd(4);
            while (((portmask >> p) & 1) == 0) p = rnd(4);
            r = rnd(100);
            cls = `CLASS_IPV4;
            if (r < k_pct_other) cls = `CLASS_OTHER;
            else if (r < k_pct_other + k_pct_arp) cls = `CLASS_ARP;
            else if (r < k_pct_other + k_pct_arp + k_pct_mgmt) cls = `CLASS_MGMT;
            else if (r < k_pct_other + k_pct_arp + k_pct_mgmt + k_pct_malformed) cls = `CLASS_MALFORMED;
            hash = (k_buckets > 0) ? rnd(k_buckets) : -1;
            r = rnd(100);
            a = 1 + rnd(4000);
            new_flow(first + i, p, cls, r >= k_pct_miss, a, (first + i) * 37 + 5, hash);
            fl_sp_verdict[first + i] = -1;
        end
        for (p = 0; p < 4; p = p + 1) tnext[p] = start + rnd(gap_max + 1);
        for (i = 0; i < count; i = i + 1) begin
            fl = first + rnd(nfl);
            p = fl_port[fl];
            new_frame(fl, rnd_range(len_min, len_max), tnext[p], fid);
            tnext[p] = tnext[p] + rnd_range(gap_min, gap_max);
            if (rnd(100) < k_pct_lerror) fr_lstat[fid] = `ST_ERROR;
            r = rnd(100);
            if (r < k_pct_mred) fr_mstat[fid] = `ST_DROP;
            else if (r < k_pct_mred + k_pct_merror) fr_mstat[fid] = `ST_ERROR;
            r = rnd(100);
            if (r < k_pct_rdrop) fr_rstat[fid] = `ST_DROP;
            else if (r < k_pct_rdrop + k_pct_rpunt) fr_rstat[fid] = `ST_PUNT;
        end
    end
endtask

// reads one test block, returns 0 at the end of the file
task read_test;
    output integer got;
    integer n, a1, a2, a3, a4, a5, a6, a7, a8, i, fid, cls, st;
    reg [8*64-1:0] s1, s2, s3, s4, s5;
    reg [31:0] h1, h2, h3;
    integer in_test;
    begin
        got = 0;
        in_test = 0;
        while (!$feof(fd_case) && !got) begin
            line = "";
            n = $fgets(line, fd_case);
            tok = 0;
            n = $sscanf(line, "%s", tok);
            if (n < 1 || first_char(tok) == "#") begin
            end else if (tok == "test") begin
                n = $sscanf(line, "%s %s", tok, test_name);
                default_knobs;
                rng = 32'h1234_5678;
                in_test = 1;
            end else if (!in_test) begin
                fail($sformatf("case file: %0s outside a test", tok));
            end else if (tok == "end") begin
                got = 1;
                sort_lists;
            end else if (tok == "seed") begin
                n = $sscanf(line, "%s %d", tok, a1);
                rng = 32'h1234_5678 ^ (a1 * 32'h9e3779b9);
                if (rng == 0) rng = 1;
            end else if (tok == "knob") begin
                n = $sscanf(line, "%s %s %d", tok, s1, a1);
                if (n != 3) fail($sformatf("case file: bad line %0s", line));
                set_knob(s1, a1);
            end else if (tok == "reg") begin
                n = $sscanf(line, "%s %h %d", tok, h1, a1);
                at_t[nat] = 0; at_kind[nat] = A_REG; at_a[nat] = h1; at_b[nat] = a1; at_done[nat] = 0;
                nat = nat + 1;
            end else if (tok == "flow") begin
                // flow <id> <port> <class> <in table> <action> <entry> [hash]
                n = $sscanf({line, " -1"}, "%s %d %d %s %d %d %d %d", tok, a1, a2, s1, a3, a4, a5, a6);
                cls = class_code(s1);
                if (n < 7 || cls < 0) fail($sformatf("case file: bad flow line %0s", line));
                new_flow(a1, a2, cls, a3, a4, a5, a6);
            end else if (tok == "slow") begin
                // slow <flow> <verdict> <latency> <gap> <action>
                n = $sscanf(line, "%s %d %s %d %d %d", tok, a1, s1, a2, a3, a4);
                if (n != 6 || verdict_code(s1) < 0) fail($sformatf("case file: bad slow line %0s", line));
                fl_sp_verdict[a1] = verdict_code(s1);
                fl_sp_lat[a1] = a2;
                fl_sp_gap[a1] = a3;
                fl_sp_action[a1] = a4;
            end else if (tok == "subscriber") begin
                // subscriber <flow> <percent of its frames red at the subscriber meter with red drop>
                n = $sscanf(line, "%s %d %d", tok, a1, a2);
                if (n != 3) fail($sformatf("case file: bad subscriber line %0s", line));
                fl_sred[a1] = a2;
            end else if (tok == "frames") begin
                // frames <flow> <count> <len> <start> <spacing>
                n = $sscanf(line, "%s %d %d %d %d %d", tok, a1, a2, a3, a4, a5);
                if (n != 6) fail($sformatf("case file: bad frames line %0s", line));
                for (i = 0; i < a2; i = i + 1) new_frame(a1, a3, a4 + i * a5, fid);
            end else if (tok == "frame") begin
                // frame <flow> <len> <cycle> <parse> <lookup> <police> <rewrite> <age> [lookup cycles]
                n = $sscanf({line, " -1"}, "%s %d %d %d %s %s %s %s %d %d", tok, a1, a2, a3, s1, s2, s3, s4, a4, a5);
                if (n != 10) fail($sformatf("case file: bad frame line %0s", line));
                new_frame(a1, a2, a3, fid);
                if (s1 != "-") fr_pstat[fid] = status_code(s1);
                fr_lstat[fid] = status_code(s2);
                fr_mstat[fid] = status_code(s3);
                fr_rstat[fid] = status_code(s4);
                if (a4 >= 0) fr_age[fid] = a4;
                fr_llat[fid] = a5;
            end else if (tok == "random") begin
                n = $sscanf(line, "%s %d %d %h %d %d %d %d %d", tok, a1, a2, h1, a3, a4, a5, a6, a7);
                if (n != 9) fail($sformatf("case file: bad random line %0s", line));
                gen_random(a1, a2, h1, a3, a4, a5, a6, a7);
            end else if (tok == "at") begin
                // at <cycle> <what> <args>
                n = $sscanf({line, " 0 0 0"}, "%s %d %s %d %d %d", tok, a1, s1, a3, a4, a5);
                at_t[nat] = a1; at_a[nat] = a3; at_b[nat] = a4; at_c[nat] = a5; at_done[nat] = 0;
                at_kind[nat] = 0;
                if (s1 == "link") at_kind[nat] = A_LINK;
                if (s1 == "egready") at_kind[nat] = A_EGREADY;
                if (s1 == "corereset") at_kind[nat] = A_CORERESET;
                if (s1 == "freeze") at_kind[nat] = A_FREEZE;
                if (s1 == "orig") at_kind[nat] = A_ORIG;
                if (s1 == "reset") at_kind[nat] = A_RESET;
                if (s1 == "spready") at_kind[nat] = A_KNOB_SPREADY;
                if (s1 == "stageready") at_kind[nat] = A_STAGE_READY;
                if (s1 == "learn") at_kind[nat] = A_LEARN;
                if (s1 == "stray") at_kind[nat] = A_STRAY;
                if (s1 == "fill") at_kind[nat] = A_FILL;
                if (s1 == "reg") begin
                    n = $sscanf(line, "%s %d %s %h %d", tok, a1, s1, h1, a4);
                    at_kind[nat] = A_REG; at_a[nat] = h1; at_b[nat] = a4;
                end
                if (s1 == "read") begin
                    n = $sscanf(line, "%s %d %s %h %h %h", tok, a1, s1, h1, h2, h3);
                    at_kind[nat] = A_READ; at_a[nat] = h1; at_b[nat] = h2; at_c[nat] = h3;
                    if (n != 6) at_kind[nat] = 0;
                end
                if (at_kind[nat] == 0) fail($sformatf("case file: bad at line %0s", line));
                nat = nat + 1;
            end else if (tok == "expect") begin
                // expect <what> <args> <lo> <hi>
                n = $sscanf(line, "%s %s", tok, s1);
                ex_a[ex_n] = 0; ex_b[ex_n] = 0;
                ex_kind[ex_n] = 0;
                if (s1 == "stat") begin
                    n = $sscanf(line, "%s %s %d %d %d %d", tok, s1, a1, a2, a3, a4);
                    ex_kind[ex_n] = X_STAT; ex_a[ex_n] = a1; ex_b[ex_n] = a2; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "detours" || s1 == "tx" || s1 == "followed" || s1 == "second") begin
                    n = $sscanf(line, "%s %s %d %d %d", tok, s1, a1, a3, a4);
                    ex_kind[ex_n] = (s1 == "detours") ? X_DETOURS : (s1 == "tx") ? X_TX :
                                    (s1 == "second") ? X_SECOND : X_FOLLOWED;
                    ex_a[ex_n] = a1; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "drops") begin
                    n = $sscanf(line, "%s %s %d %d %d %d", tok, s1, a1, a2, a3, a4);
                    ex_kind[ex_n] = X_DROPS; ex_a[ex_n] = a1; ex_b[ex_n] = a2; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "reg") begin
                    n = $sscanf(line, "%s %s %h %h %d %d", tok, s1, h1, h2, a3, a4);
                    ex_kind[ex_n] = X_REG; ex_a[ex_n] = h1; ex_b[ex_n] = h2; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "freezes") begin
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = X_FREEZES; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "peak2" || s1 == "peakrw") begin
                    // most frames that held a second policing or, from the second pass, a rewrite slot
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = (s1 == "peak2") ? X_PEAK2 : X_PEAK_RW;
                    ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "window") begin
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = X_WINDOW; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "timeout") begin
                    // expect timeout <lo> <hi>: every unanswered detour is dropped from lo to hi
                    // cycles after DETOUR_TIMEOUT, counted from t0
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = X_TIMEOUT; ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "meets" || s1 == "withdrawn") begin
                    // expect meets <lo> <hi>: detours taken in the cycle in which the sweep found
                    // them timed out; expect withdrawn <lo> <hi>: detours withdrawn from sp_req
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = (s1 == "meets") ? X_MEETS : X_WITHDRAWN;
                    ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end else if (s1 == "learnrefused" || s1 == "learnissued" || s1 == "discarded") begin
                    n = $sscanf(line, "%s %s %d %d", tok, s1, a3, a4);
                    ex_kind[ex_n] = (s1 == "learnrefused") ? X_REFUSED : (s1 == "learnissued") ? X_ISSUED : X_DISCARDED;
                    ex_lo[ex_n] = a3; ex_hi[ex_n] = a4;
                end
                if (ex_kind[ex_n] == 0) fail($sformatf("case file: bad expect line %0s", line));
                ex_n = ex_n + 1;
            end else fail($sformatf("case file: unknown line %0s", line));
        end
    end
endtask

// one test

task count_open;
    output integer open;
    integer f;
    begin
        open = 0;
        for (f = 0; f < nframes; f = f + 1)
            if (!is_final(f)) open = open + 1;
    end
endtask

task dump_open;
    integer f, n;
    begin
        n = 0;
        for (f = 0; f < nframes && n < 8; f = f + 1)
            if (!is_final(f)) begin
                $display("    open frame %0d: flow %0d port %0d event %0d state %0d", f, fr_flow[f], fr_port[f], fr_event[f], fr_state[f]);
                n = n + 1;
            end
    end
endtask

task run_test;
    integer i, open, t_end, stalled, p, f, v, lo, hi, ok, q, errors_before_idle;
    string what;
    reg [31:0] d;
    begin
        // reset the scheduler only when asked or after a test that left it dirty, because the
        // tracker then clears its 1,024 bucket heads and admission waits for it
        running = 0;
        flush_models;
        apply_inputs;
        if (need_reset || k_reset_before) begin
            rst_n <= #1 1'b0;
            for (i = 0; i < 10; i = i + 1) @(posedge clk);
            rst_n <= #1 1'b1;
            for (i = 0; i < k_settle; i = i + 1) @(posedge clk);
            regs_dirty = 0;
        end
        need_reset = 0;
        if (regs_dirty) begin
            rb_access(1, R_B_SLOW, B_SLOW_RESET, d);
            rb_access(1, R_LATENCY_LIMIT, 1768, d);
            rb_access(1, R_EGRESS_LIMIT, 64, d);
            rb_access(1, R_HOLD_WINDOW, 187, d);
            rb_access(1, R_DETOUR_TIMEOUT, 62500, d);
            rb_access(1, R_FREEZE_TIMEOUT, 625, d);
            regs_dirty = 0;
        end
        rb_access(0, R_FREEZES, 0, d);
        base_freezes = d;
        rb_access(0, R_FREEZE_TIMEOUTS, 0, d);
        base_freeze_timeouts = d;
        rb_access(0, R_DETOUR_TIMEOUTS, 0, d);
        base_detour_timeouts = d;
        rb_access(1, R_HOLD_PEAK, 0, d);

        // configuration writes at cycle 0
        for (i = 0; i < nat; i = i + 1)
            if (at_kind[i] == A_REG && at_t[i] == 0) begin
                rb_access(1, at_a[i], at_b[i], d);
                regs_dirty = 1;
                at_done[i] = 1;
            end

        if (verbose)
            for (i = 0; i < nflows; i = i + 1)
                $display("  flow %0d: port %0d class %0d bucket %0d", i, fl_port[i], fl_class[i], {fl_port[i][1], key_hash(fl_key[i])});
        // start in a fixed phase after the last reset, so that the scheduler's free-running
        // turn counters meet the traffic alike in every simulator
        while ((cycle - release_cycle) % 64 != 0) settled_edge;
        test_t0 = cycle + 1;
        last_activity = test_t0;
        running = 1;
        stalled = 0;
        open = 1;
        while (open > 0 && cycle - test_t0 < k_limit && !stalled) begin
            for (i = 0; i < 50; i = i + 1) settled_edge;
            count_open(open);
            for (i = 0; i < nat; i = i + 1) if (!at_done[i]) open = open + 1;
            if (or_rd < or_n) open = open + 1;
            for (i = 0; i < 4; i = i + 1) if (co_busy[i] && co_trsp[i] != NEVER) open = open + 1;
            if (nplanned > 0 || lq_n > 0 || stray_rd < nstray) open = open + 1;
            if (open > 0 && cycle - last_activity > k_stall) stalled = 1;
        end
        if (stalled) begin
            fail($sformatf("no progress for %0d cycles with frames in flight (deadlock)", k_stall));
            dump_open;
        end else if (open > 0) begin
            fail($sformatf("frames still in flight after %0d cycles", k_limit));
            dump_open;
        end

        // drain the counts, then the end checks
        t_end = cycle + 256;
        while (cycle < t_end && (npf > 0 || nps > 0)) settled_edge;
        for (i = 0; i < k_drain; i = i + 1) settled_edge;
        while (mb_busy || mb_rd < mb_n) settled_edge;
        step_match(1);

        // resources back at their idle values; a scheduler that is not idle is reset before
        // the next test
        errors_before_idle = test_errors;
        if (stalled || open > 0) need_reset = 1;
        if (!stalled) begin
            for (p = 0; p < 4; p = p + 1) begin
                rb_expect(R_EVENTS_USED + 4 * p, 32'h1ff, 0, "idle event entries");
                rb_expect(R_EGRESS_BACKLOG + 4 * p, 32'hffff, 0, "idle egress backlog");
            end
            rb_expect(R_EVENTS_SLOW, 32'h3f, 0, "idle slow-path entries");
            rb_expect(R_HOLD_USED, 32'h1f1f3f, 0, "idle hold table");
            rb_expect(R_SLOW_SLOTS, 32'h1f1f, 0, "idle slow-path slots");
            rb_expect(R_QUEUE_FILL_0, 32'h00ff007f, 0, "idle lookup and policing queues");
            if (UPGRADE_IMAGE) rb_expect(R_QUEUE_FILL_1, 32'h007f007f, 0, "idle rewrite and second policing queues");
            else rb_expect(R_QUEUE_FILL_1, 32'h003f007f, 0, "idle rewrite queue");
            for (i = 0; i < `EVENTS; i = i + 1)
                if (ev_fid[i] >= 0) begin
                    fail($sformatf("event index %0d still held by frame %0d at the end", i, ev_fid[i]));
                    i = `EVENTS;
                end
            for (i = 0; i < 64; i = i + 1)
                if (slot_owner[i] >= 0) begin
                    fail($sformatf("header slot %0d of port %0d never released (frame %0d)", i % 16, i / 16, slot_owner[i]));
                    i = 64;
                end
            if (cell_count != `CELLS) fail($sformatf("%0d cell chains never freed", `CELLS - cell_count));
        end
        if (test_errors != errors_before_idle) need_reset = 1;

        // detour counts against the counters
        for (p = 0; p < 4; p = p + 1)
            if (st_frames[32 * p + `ST_SLOW_DETOUR] != sp_req_port[p])
                fail($sformatf("port %0d counted %0d detours, %0d were made", p, st_frames[32 * p + `ST_SLOW_DETOUR], sp_req_port[p]));

        for (p = 0; p < 4; p = p + 1)
            if (st_frames[32 * p + `ST_SLOW_CONSUMED] != sp_consumed[p])
                fail($sformatf("port %0d counted %0d consumed frames, the slow path consumed %0d", p, st_frames[32 * p + `ST_SLOW_CONSUMED], sp_consumed[p]));
        if (!stalled) begin
            rb_access(0, R_FREEZE_TIMEOUTS, 0, d);
            if (d - base_freeze_timeouts != fz_timeouts)
                fail($sformatf("FREEZE_TIMEOUTS rose by %0d, %0d freezes were held past the time-out", d - base_freeze_timeouts, fz_timeouts));
        end

        // expectations of the case
        for (i = 0; i < ex_n; i = i + 1) begin
            v = 0;
            case (ex_kind[i])
                X_STAT: v = st_frames[32 * ex_a[i] + ex_b[i]];
                X_DETOURS: v = fl_detours[ex_a[i]];
                X_TX: v = fl_tx[ex_a[i]];
                X_FOLLOWED: v = fl_followed[ex_a[i]];
                X_SECOND: v = fl_second[ex_a[i]];
                X_PEAK2: v = hold2_peak;
                X_PEAK_RW: v = hold_rw_peak;
                X_DROPS: begin
                    v = 0;
                    for (f = 0; f < nframes; f = f + 1)
                        if (fr_flow[f] == ex_a[i] && fr_state[f] == S_DROPPED && fr_cause[f] == ex_b[i]) v = v + 1;
                end
                X_REG: begin
                    rb_access(0, ex_a[i], 0, d);
                    if (ex_a[i] == R_FREEZES) d = d - base_freezes;
                    if (ex_a[i] == R_FREEZE_TIMEOUTS) d = d - base_freeze_timeouts;
                    if (ex_a[i] == R_DETOUR_TIMEOUTS) d = d - base_detour_timeouts;
                    v = d & ex_b[i];
                end
                X_FREEZES: v = fz_acks;
                X_WINDOW: v = stat_window_drops;
                X_REFUSED: v = learn_refused;
                X_ISSUED: v = learn_issued;
                X_DISCARDED: v = verdicts_discarded;
                X_MEETS: v = sp_meets;
                X_WITHDRAWN: v = sp_withdrawn;
                X_TIMEOUT: begin
                    if (timeout_count == 0)
                        fail("no detour was dropped unanswered");
                    else if (timeout_min - reg_detour_timeout < ex_lo[i] || timeout_max - reg_detour_timeout > ex_hi[i])
                        fail($sformatf("%0d unanswered detours dropped %0d to %0d cycles after DETOUR_TIMEOUT, expected %0d to %0d",
                                       timeout_count, timeout_min - reg_detour_timeout, timeout_max - reg_detour_timeout,
                                       ex_lo[i], ex_hi[i]));
                    else if (verbose)
                        $display("  %0d unanswered detours dropped %0d to %0d cycles after DETOUR_TIMEOUT", timeout_count,
                                 timeout_min - reg_detour_timeout, timeout_max - reg_detour_timeout);
                    v = ex_lo[i];
                end
                default: v = 0;
            endcase
            if (v < ex_lo[i] || v > ex_hi[i]) begin
                case (ex_kind[i])
                    X_STAT: what = $sformatf("count of cause %0d on port %0d", ex_b[i], ex_a[i]);
                    X_DETOURS: what = $sformatf("detours of flow %0d", ex_a[i]);
                    X_TX: what = $sformatf("frames of flow %0d sent", ex_a[i]);
                    X_FOLLOWED: what = $sformatf("held followers of flow %0d", ex_a[i]);
                    X_SECOND: what = $sformatf("second policing dispatches of flow %0d", ex_a[i]);
                    X_PEAK2: what = "most frames holding a second policing slot";
                    X_PEAK_RW: what = "most frames from the second pass holding a rewrite slot";
                    X_DROPS: what = $sformatf("drops of flow %0d with cause %0d", ex_a[i], ex_b[i]);
                    X_REG: what = $sformatf("register %h under mask %h", ex_a[i], ex_b[i]);
                    X_FREEZES: what = "freezes acknowledged";
                    X_REFUSED: what = "learn writes dropped by the gate";
                    X_ISSUED: what = "learn writes issued";
                    X_DISCARDED: what = "verdicts discarded";
                    X_MEETS: what = "detours taken as the sweep found them timed out";
                    X_WITHDRAWN: what = "detours withdrawn from sp_req";
                    default: what = "window drops";
                endcase
                fail($sformatf("%0s is %0d, expected %0d to %0d", what, v, ex_lo[i], ex_hi[i]));
            end
        end

        running = 0;
        if (test_errors == 0) begin
            tests_passed = tests_passed + 1;
            $display("PASS %0s (%0d frames, %0d cycles, completion wait max %0d/%0d/%0d/%0d, followers %0d, after re-injection %0d, window drops %0d, late misses %0d, learn writes %0d issued %0d dropped, verdicts discarded %0d)",
                     test_name, nframes, cycle - test_t0, wk_maxwait[0], wk_maxwait[1], wk_maxwait[2], wk_maxwait[3],
                     stat_followers, stat_after, stat_window_drops, stat_races, learn_issued, learn_refused,
                     verdicts_discarded);
        end else begin
            tests_failed = tests_failed + 1;
            $display("FAIL %0s (%0d errors): %0s", test_name, test_errors, first_error);
            for (i = 0; i < 128; i = i + 1)
                if (st_frames[i] > 0) $display("    counted: port %0d cause %0d, %0d frames", i / 32, i % 32, st_frames[i]);
        end
        test_errors = 0;
    end
endtask

// test list

initial begin : sequencer
    integer got, n, only_set;
    reg [8*64-1:0] only;
    string index_path, path;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/sched";
    only_set = $value$plusargs("only=%s", only);
    if ($test$plusargs("verbose")) verbose = 1;
    if ($test$plusargs("trace_all")) verbose = 2;
    if (!$value$plusargs("trace=%d", trace_fid)) trace_fid = -1;
    if (!$value$plusargs("dbg_from=%d", dbg_from)) dbg_from = 0;
    if (!$value$plusargs("dbg_to=%d", dbg_to)) dbg_to = 0;
    index_path = $sformatf("%0s/index.txt", case_dir);
    fd_index = $fopen(index_path, "r");
    if (fd_index == 0) begin
        $display("cannot open %0s", index_path);
        $display("0 passed, 1 failed");
        $fatal(1, "no case index");
    end
    while (!$feof(fd_index)) begin
        line = "";
        n = $fgets(line, fd_index);
        casefile = 0;
        n = $sscanf(line, "%s", casefile);
        if (n == 1 && first_char(casefile) != "#") begin
            path = $sformatf("%0s/%0s", case_dir, casefile);
            fd_case = $fopen(path, "r");
            if (fd_case == 0) begin
                $display("FAIL %0s: case file missing", casefile);
                tests_failed = tests_failed + 1;
            end else begin
                got = 1;
                while (got) begin
                    read_test(got);
                    if (got) begin
                        if (!only_set || only == test_name) run_test;
                    end else if (test_errors > 0) begin
                        $display("FAIL %0s: %0s", casefile, first_error);
                        tests_failed = tests_failed + 1;
                        test_errors = 0;
                    end
                end
                $fclose(fd_case);
            end
        end
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed > 0 || tests_passed == 0) $fatal(1, "scheduler unit tests failed");
    $finish;
end

endmodule
