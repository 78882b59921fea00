`include "loge_defs.vh"

module sched_hold #(
    parameter SLOTS     = 32,
    parameter PAIR_HELD = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [`TIME_W-1:0]       now,
    input  wire [15:0]              hold_window,
    input  wire [19:0]              detour_timeout,

    // lookup releases in bucket order, status 0 hit, 1 miss, 2 error
    input  wire                     lr_valid,
    output wire                     lr_ready,
    input  wire [`EVENT_W-1:0]      lr_event,
    input  wire [`BUCKET_W-1:0]     lr_bucket,
    input  wire [1:0]               lr_status,

    output wire                     key_read_request,
    output wire [`EVENT_W-1:0]      key_read_event,
    input  wire                     key_read_grant,
    input  wire                     key_read_valid,
    output wire                     req_read_request,
    output wire [`EVENT_W-1:0]      req_read_event,
    input  wire                     req_read_grant,
    input  wire                     req_read_valid,
    input  wire [`BASE_W-1:0]       read_base,
    input  wire [`PR_W-1:0]         read_pr,

    output wire                     lexit_valid,
    output wire [`EVENT_W-1:0]      lexit_event,
    output wire                     snap_valid,
    output wire [$clog2(SLOTS)-1:0] snap_waiter,
    input  wire [SLOTS-1:0]         waiting,

    // lookup outcome to the arbitration point: policing, or a new detour
    output wire                     look_valid,
    input  wire                     look_ready,
    output wire [`EVENT_W-1:0]      look_event,
    output wire [`BUCKET_W-1:0]     look_bucket,
    output wire [1:0]               look_port,
    output wire                     look_detour,
    output reg  [`LEN_W-1:0]        look_length,
    // re-injected and held events to policing
    output wire                     emit_valid,
    input  wire                     emit_ready,
    output wire [`EVENT_W-1:0]      emit_event,
    output wire [`BUCKET_W-1:0]     emit_bucket,

    output wire [1:0]               slot_room,
    input  wire                     alloc_valid,
    input  wire                     alloc_miss,
    input  wire [`EVENT_W-1:0]      alloc_event,
    input  wire [`BUCKET_W-1:0]     alloc_bucket,
    input  wire                     alloc_pair,
    input  wire [1:0]               alloc_reason,

    // lookup result with {follower, re-injected}
    output wire                     lrw_valid,
    input  wire                     lrw_ready,
    output wire [`EVENT_W-1:0]      lrw_event,
    output wire [`LR_W+1:0]         lrw_data,

    output wire                     drop_valid,
    input  wire                     drop_ready,
    output wire [20:0]              drop_data,

    input  wire [3:0]               frozen_valid,
    input  wire [4*`BUCKET_W-1:0]   frozen_bucket,

    output reg                      sp_req_valid,
    input  wire                     sp_req_ready,
    input  wire [1:0]               sp_req_core,
    output reg  [`EVENT_W-1:0]      sp_req_event,
    output reg  [1:0]               sp_req_reason,
    output reg  [`BASE_W-1:0]       sp_req_base,
    output reg  [`PR_W-1:0]         sp_req_pr,
    input  wire                     sp_rsp_valid,
    output wire                     sp_rsp_ready,
    input  wire [1:0]               sp_rsp_core,
    input  wire [`EVENT_W-1:0]      sp_rsp_event,
    input  wire [1:0]               sp_rsp_verdict,
    input  wire [`LR_W-1:0]         sp_rsp_lr,
    input  wire [3:0]               sp_core_reset,

    // word-0 learn writes accepted at the learn port, and their completions in order
    input  wire                     learn_issue_valid,
    input  wire [1:0]               learn_issue_core,
    input  wire                     learn_write_done,
    input  wire [1:0]               learn_write_core,
    output wire [3:0]               detour_held,

    output reg  [5:0]               slots_used,
    output wire [4:0]               held_low,
    output wire [4:0]               held_high,
    output reg  [4:0]               slots_low,
    output reg  [4:0]               slots_high,
    output reg  [31:0]              timeouts
);

    localparam SW   = $clog2(SLOTS);
    localparam HALF = SLOTS / 2;
    localparam EW   = `EVENT_W;
    localparam BW   = `BUCKET_W;

    localparam QUEUED = 3'd0, CORE = 3'd1, RELEASE = 3'd2, DONE = 3'd3, DROPPED = 3'd4;

    // drop request fields
    localparam MODE_FULL = 2'd0, MODE_KEEP = 2'd1, MODE_ENTRY = 2'd2;
    localparam REL_NONE = 2'd0, REL_POLICE = 2'd2;

    // slot state needed by every slot at once
    reg [SLOTS-1:0] busy;
    reg [SLOTS-1:0] miss;
    reg [SLOTS-1:0] queued;
    reg [SLOTS-1:0] first;
    reg [SLOTS-1:0] drained;
    reg [SLOTS-1:0] snapped;
    reg [SLOTS-1:0] skip;
    reg [2:0]       phase  [0:SLOTS-1];
    reg [BW-1:0]    bucket [0:SLOTS-1];

    // slot records with one writer each
    reg [`KEY_W-1:0]  key      [0:SLOTS-1];
    reg [EW-1:0]      event_q  [0:SLOTS-1];
    reg [BW-1:0]      bucket_q [0:SLOTS-1];
    reg [`TIME_W-1:0] start    [0:SLOTS-1];
    reg [1:0]         reason   [0:SLOTS-1];
    reg [`LR_W-1:0]   result   [0:SLOTS-1];
    reg [EW-1:0]      head     [0:SLOTS-1];
    reg [EW-1:0]      tail     [0:SLOTS-1];
    reg [5:0]         count    [0:SLOTS-1];
    reg [1:0]         core     [0:SLOTS-1];

    // what each core holds, and events whose detour timed out on a core
    reg [3:0]    record_valid;
    reg [SW-1:0] record_slot  [0:3];
    reg [EW-1:0] record_event [0:3];
    reg [3:0]    cancel_valid;
    reg [EW-1:0] cancel_event [0:3];
    reg [5:0]    held_pair    [0:1];

    integer i, c;
    integer ia, ib, ic, id, ig, cb;

    // allocation at the arbitration point, lowest free slot of the pair
    wire [HALF-1:0] free_low  = ~busy[HALF-1:0];
    wire [HALF-1:0] free_high = ~busy[SLOTS-1:HALF];
    assign slot_room = {free_high != 0, free_low != 0};

    // the lowest free slot of each pair is found a cycle ahead; the arbitration point
    // never allocates two cycles in a row, so the choice is always current
    reg  [SW-2:0] lowest_low, lowest_high;
    reg  [SW-2:0] lowest_low_q, lowest_high_q;
    always @(*) begin
        lowest_low  = 0;
        lowest_high = 0;
        for (ia = HALF - 1; ia >= 0; ia = ia - 1) begin
            if (free_low[ia])
                lowest_low = ia[SW-2:0];
            if (free_high[ia])
                lowest_high = ia[SW-2:0];
        end
    end
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lowest_low_q  <= 0;
            lowest_high_q <= 0;
        end else begin
            lowest_low_q  <= lowest_low;
            lowest_high_q <= lowest_high;
        end
    wire [SW-1:0] alloc_slot = {alloc_pair, alloc_pair ? lowest_high_q : lowest_low_q};

    reg [`KEY_W-1:0] l_key;

    always @(posedge clk)
        if (alloc_valid) begin
            event_q[alloc_slot]  <= alloc_event;
            bucket_q[alloc_slot] <= alloc_bucket;
            start[alloc_slot]    <= now;
            reason[alloc_slot]   <= alloc_reason;
            key[alloc_slot]      <= l_key;
        end

    // requests to the slow path in allocation order
    wire          fifo_pending;
    wire [SW-1:0] fifo_head;
    wire          fifo_pop;
    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(SW), .DEPTH(SLOTS)) request_fifo (
        .clk(clk), .rst_n(rst_n), .push(alloc_valid), .push_data(alloc_slot),
        .pop(fifo_pop), .not_empty(fifo_pending), .head(fifo_head), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    // one engine serves every slot operation in turn, always on its current slot
    localparam INIT     = 5'd0,  IDLE    = 5'd1,
               L_MATCH = 5'd4,  L_DECIDE = 5'd5,
               L_WRITE  = 5'd6,  L_OFFER = 5'd7,  L_DROP  = 5'd8,
               E_CHECK  = 5'd9,  E_WRITE = 5'd10, E_OFFER = 5'd11,
               D_OFFER  = 5'd14, D_READ  = 5'd15, D_NEXT  = 5'd16, R_OFFER  = 5'd17,
               J_RSP    = 5'd18, J_TIMEOUT = 5'd20, J_RETIRE = 5'd21,
               L_PROBE  = 5'd22, L_TEST  = 5'd23, L_SORT  = 5'd24, J_EXPIRE = 5'd25,
               J_VERDICT = 5'd26, E_GATE = 5'd28, J_SETTLE = 5'd29;

    reg [4:0]       state;
    reg [SW-1:0]    cs;
    reg             turn;
    reg             settle;
    reg [EW-1:0]    l_event;
    reg [BW-1:0]    l_bucket;
    reg [1:0]       l_status;
    reg [SLOTS-1:0] l_match;
    reg             l_found;
    reg             l_detour;
    reg [20:0]      drop_word;
    reg             d_walk;
    reg             d_first;
    reg [1:0]       rsp_verdict;
    reg [`LR_W-1:0] rsp_lr;

    wire [5:0]         cs_count  = count[cs];
    wire [EW-1:0]      cs_head   = head[cs];
    wire [EW-1:0]      cs_tail   = tail[cs];
    wire [EW-1:0]      cs_event  = event_q[cs];
    wire [BW-1:0]      cs_bucket = bucket_q[cs];
    // the flags of the current slot are registered every cycle; every job reads them no
    // earlier than the cycle after it set cs
    reg                cs_miss;
    reg                cs_first;
    reg                cs_releasing;
    reg                cs_retire;
    reg                cs_snapped;
    reg                cs_waiting;

    // key prefetch: every lookup release reads its exact key and length from the event
    // store on its way to the engine, several reads in flight, results in release order
    localparam KD = 4;
    wire              pend_valid;
    wire [EW+BW+1:0]  pend_head;
    wire [2:0]        pend_count;
    wire [EW+BW+1:0]  fly_head;
    wire              next_valid;
    wire [EW+BW+`KEY_W+`LEN_W+1:0] next_head;
    reg  [2:0]        ahead;
    wire              take_lookup;
    /* verilator lint_off PINCONNECTEMPTY */
    sched_fifo #(.WIDTH(EW+BW+2), .DEPTH(KD)) pending_releases (
        .clk(clk), .rst_n(rst_n), .push(lr_valid && lr_ready), .push_data({lr_event, lr_bucket, lr_status}),
        .pop(key_read_grant), .not_empty(pend_valid), .head(pend_head), .count(pend_count));
    sched_fifo #(.WIDTH(EW+BW+2), .DEPTH(KD)) reads_in_flight (
        .clk(clk), .rst_n(rst_n), .push(key_read_grant), .push_data(pend_head),
        .pop(key_read_valid), .not_empty(), .head(fly_head), .count());
    sched_fifo #(.WIDTH(EW+BW+`KEY_W+`LEN_W+2), .DEPTH(KD)) prefetched (
        .clk(clk), .rst_n(rst_n), .push(key_read_valid),
        .push_data({fly_head, read_pr[`PR_KEY], read_base[`BASE_LEN]}),
        .pop(take_lookup), .not_empty(next_valid), .head(next_head), .count());
    /* verilator lint_on PINCONNECTEMPTY */
    assign lr_ready = pend_count != KD;
    // a read is issued only when its result has a place
    assign key_read_request = pend_valid && ahead != KD;
    assign key_read_event   = pend_head[EW+BW+1:BW+2];
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ahead <= 3'd0;
        else
            ahead <= ahead + {2'd0, key_read_grant} - {2'd0, take_lookup};

    wire [EW-1:0]     next_event  = next_head[EW+BW+`KEY_W+`LEN_W+1:BW+`KEY_W+`LEN_W+2];
    wire [BW-1:0]     next_bucket = next_head[BW+`KEY_W+`LEN_W+1:`KEY_W+`LEN_W+2];
    wire [1:0]        next_status = next_head[`KEY_W+`LEN_W+1:`KEY_W+`LEN_W];
    wire [`KEY_W-1:0] next_key    = next_head[`KEY_W+`LEN_W-1:`LEN_W];
    wire [`LEN_W-1:0] next_length = next_head[`LEN_W-1:0];

    // bucket match for the lookup taken now; a hit passes an entry that is done
    reg [SLOTS-1:0] bucket_match;
    always @(*)
        for (ib = 0; ib < SLOTS; ib = ib + 1)
            bucket_match[ib] = busy[ib] && miss[ib] && bucket[ib] == next_bucket &&
                               !(next_status == 2'd0 && phase[ib] == DONE);

    // the lowest set bit of eight, bit 7 being the one left when the others are clear
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] lowest8;
        input [7:0] bits;
        begin
            lowest8[2] = bits[3:0] == 4'd0;
            lowest8[1] = lowest8[2] ? bits[5:4] == 2'd0 : bits[1:0] == 2'd0;
            lowest8[0] = lowest8[2] ? (lowest8[1] ? !bits[6] : !bits[4])
                                    : (lowest8[1] ? !bits[2] : !bits[0]);
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [SW-1:0] l_probe;
    reg          l_equal;
    reg          l_window;
    reg          l_room;
    reg [2:0]    l_phase;
    wire [`TIME_W-1:0] probe_age = now - start[l_probe];

    // candidates of the bucket are compared one at a time on the exact key; the first
    // candidate is its group of eight and its place in each group, found side by side
    reg [1:0]    l_group;
    reg [11:0]   l_places;
    reg [2:0]    l_place;
    always @(*) begin
        l_group = 0;
        for (ic = 3; ic >= 0; ic = ic - 1)
            if (l_match[ic*8 +: 8] != 0)
                l_group = ic[1:0];
        for (ic = 0; ic < 4; ic = ic + 1)
            l_places[ic*3 +: 3] = lowest8(l_match[ic*8 +: 8]);
        l_place = l_places[l_group*3 +: 3];
    end

    // a verdict is matched only against the record of the core that sent it
    wire record_match = record_valid[sp_rsp_core] && record_event[sp_rsp_core] == sp_rsp_event;
    wire cancel_match = cancel_valid[sp_rsp_core] && cancel_event[sp_rsp_core] == sp_rsp_event;

    // a core reset is remembered until what the core held has been dropped
    reg  [3:0] reset_seen;
    wire [3:0] reset_pending = (reset_seen | sp_core_reset) & (record_valid | cancel_valid);
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 4'd0;
        else
            reset_seen <= reset_pending | sp_core_reset;
    reg  [1:0] reset_core;
    always @(*) begin
        reset_core = 0;
        for (cb = 3; cb >= 0; cb = cb - 1)
            if (reset_pending[cb])
                reset_core = cb[1:0];
    end

    assign detour_held = record_valid;

    // learn writes in issue order; a word-0 write issued while its core's record holds a
    // detour keeps that slot from retiring until the write has completed. The queue has
    // as many places as the SRAM controller has outstanding requests.
    localparam LQ = 4;
    reg  [SW+2:0]   learn_queue [0:(1<<LQ)-1];
    reg  [LQ:0]     learn_last  [0:SLOTS-1];
    reg  [LQ:0]     learn_put;
    reg  [LQ:0]     learn_take;
    reg  [SLOTS-1:0] learn_wait;

    // the SRAM controller reports a write a cycle after the learn gate judged it, so the
    // write belongs to the records of that cycle
    reg  [3:0]      record_valid_last;
    reg  [SW-1:0]   record_slot_last [0:3];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            record_valid_last <= 4'd0;
        else
            record_valid_last <= record_valid;

    always @(posedge clk) begin
        record_slot_last[0] <= record_slot[0];
        record_slot_last[1] <= record_slot[1];
        record_slot_last[2] <= record_slot[2];
        record_slot_last[3] <= record_slot[3];
    end

    wire          learn_owned = record_valid_last[learn_issue_core];
    wire [SW-1:0] learn_slot  = record_slot_last[learn_issue_core];
    wire [SW+2:0] learn_head  = learn_queue[learn_take[LQ-1:0]];
    wire [SW-1:0] done_slot   = learn_head[SW+1:2];
    // only the last write of a slot still queued releases it
    wire          done_last   = learn_head[SW+2] && learn_last[done_slot] == learn_take;

    always @(posedge clk)
        if (learn_issue_valid) begin
            learn_queue[learn_put[LQ-1:0]] <= {learn_owned, learn_slot, learn_issue_core};
            if (learn_owned)
                learn_last[learn_slot] <= learn_put;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            learn_put  <= 0;
            learn_take <= 0;
            learn_wait <= 0;
        end else begin
            if (learn_issue_valid)
                learn_put <= learn_put + 1'b1;
            if (learn_write_done) begin
                learn_take <= learn_take + 1'b1;
                if (done_last)
                    learn_wait[done_slot] <= 1'b0;
            end
            if (learn_issue_valid && learn_owned)
                learn_wait[learn_slot] <= 1'b1;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (learn_write_done) begin
            if (learn_put == learn_take)
                $display("%t sched_hold: learn completion with no write issued", $time);
            else if (learn_write_core != learn_head[1:0])
                $display("%t sched_hold: learn completion of core %0d, issued by core %0d",
                         $time, learn_write_core, learn_head[1:0]);
        end
`endif

    // slots releasing a re-injection; a slot found frozen is skipped until a freeze changes
    reg  [3:0] frozen_seen;
    wire       freeze_change = frozen_seen != frozen_valid;
    reg  [SLOTS-1:0] releasing;
    reg  [SLOTS-1:0] open_bit;
    reg  [SLOTS-1:0] retire_bit;
    reg  [SLOTS-1:0] send_bit;
    always @(*)
        for (id = 0; id < SLOTS; id = id + 1) begin
            releasing[id]  = busy[id] && phase[id] == RELEASE && !skip[id];
            open_bit[id]   = busy[id] && (phase[id] == CORE || phase[id] == QUEUED);
            retire_bit[id] = busy[id] && !queued[id] && !learn_wait[id] &&
                            (phase[id] == DONE || (phase[id] == DROPPED && drained[id]));
            send_bit[id]   = busy[id] && phase[id] == QUEUED;
        end

    // a scan stops on a releasing slot until the engine takes it, and the engine checks
    // the slot again before it emits
    // the scan stays on a slot it found for up to four takes, checking the slot again
    // when the engine is back
    wire         take_emit;
    reg [SW-1:0] emit_slot;
    reg          emit_found;
    reg          emit_back;
    reg [1:0]    e_batch;
    reg          e_first;
    reg [1:0]    emit_runs;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            emit_slot  <= 0;
            emit_found <= 1'b0;
            emit_back  <= 1'b0;
            emit_runs  <= 2'd0;
        end else if (take_emit) begin
            emit_found <= 1'b0;
            emit_back  <= 1'b1;
        end else if (emit_back) begin
            if (state == IDLE) begin
                emit_back <= 1'b0;
                if (releasing[emit_slot] && emit_runs != 2'd3) begin
                    emit_found <= 1'b1;
                    emit_runs  <= emit_runs + 1'b1;
                end
            end
        end else if (!emit_found) begin
            emit_found <= releasing[emit_slot + 1'b1];
            emit_slot  <= emit_slot + 1'b1;
            emit_runs  <= 2'd0;
        end
    reg cs_frozen;
    integer f;
    always @(*) begin
        cs_frozen = 1'b0;
        for (f = 0; f < 4; f = f + 1)
            if (frozen_valid[f] && frozen_bucket[f*BW +: BW] == cs_bucket)
                cs_frozen = 1'b1;
    end

    // the sweep looks at one slot a cycle for a timeout or a retirement
    reg  [SW-1:0]      sweep;
    reg  [2:0]         sstate;
    reg  [SW-1:0]      s_slot;
    reg  [`TIME_W-1:0] sweep_start [0:SLOTS-1];
    always @(posedge clk)
        if (alloc_valid)
            sweep_start[alloc_slot] <= now;
    wire [`TIME_W-1:0] sweep_age  = now - sweep_start[sweep];
    wire               sweep_open = open_bit[sweep];

    // the sweep result is registered and checked again when the engine takes it
    reg          expired;
    reg          retire_ready;
    reg [SW-1:0] found;
    reg [EW-1:0] found_event;
    wire         sweep_hold = expired || retire_ready;

    // job choice when idle
    wire idle         = state == IDLE;
    wire other_job    = sp_rsp_valid || reset_pending != 0 || emit_found || expired || retire_ready;
    assign take_lookup = idle && next_valid && !settle && (turn || !other_job);
    wire take_rsp     = idle && !take_lookup && sp_rsp_valid;
    wire take_reset   = idle && !take_lookup && !take_rsp && reset_pending != 0;
    assign take_emit  = idle && !take_lookup && !take_rsp && !take_reset && emit_found;
    wire take_timeout = idle && !take_lookup && !take_rsp && !take_reset && !take_emit && expired;
    wire take_retire  = idle && !take_lookup && !take_rsp && !take_reset && !take_emit && !expired &&
                        retire_ready;

    assign sp_rsp_ready = take_rsp;

    wire rsp_live   = take_rsp && record_match;
    wire rsp_cancel = take_rsp && !record_match && cancel_match;

    // the lookup leaves the lookup stage here when it is held or dropped
    assign lexit_valid = state == L_DECIDE && (l_status == 2'd2 || (l_found && l_phase != DONE));
    assign lexit_event = l_event;

    wire l_append = state == L_DECIDE && l_status != 2'd2 && l_found &&
                    l_room && (l_phase == RELEASE || ((l_phase == QUEUED || l_phase == CORE) && l_window));


    assign look_valid  = state == L_OFFER;
    assign look_event  = l_event;
    assign look_bucket = l_bucket;
    assign look_port   = l_key[`KEY_PORT];
    assign look_detour = l_detour;

    wire [EW-1:0] e_event = e_first ? cs_event : cs_head;
    assign lrw_valid = state == L_WRITE || state == E_WRITE;
    assign lrw_event = state == L_WRITE ? l_event : e_event;
    assign lrw_data  = state == L_WRITE ? {1'b1, 1'b0, result[cs]} : {!e_first, e_first, result[cs]};

    // a freeze that starts while an emission is offered stops it a cycle later, which is
    // still ahead of the policing snapshot of the freeze drain. An offer stopped before it
    // was granted is given up, so the engine is free for the lookups that the freeze waits
    // for, and the scan finds the slot again after the thaw.
    reg emit_frozen;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            emit_frozen <= 1'b0;
        else
            emit_frozen <= cs_frozen;

    assign emit_valid  = state == E_OFFER && !emit_frozen;
    assign emit_event  = e_event;
    assign emit_bucket = cs_bucket;

    wire [20:0] held_drop = {MODE_FULL, REL_POLICE, 1'b0, 2'd0, `ST_DROP_SLOW_PATH, cs_head};
    assign drop_valid = state == L_DROP || state == D_OFFER || state == R_OFFER;
    assign drop_data  = (state == D_OFFER && !d_first) ? held_drop : drop_word;

    // held lists chained through the events
    wire          next_write = l_append && cs_count != 0;
    wire          next_read  = state == E_WRITE || state == D_READ;
    wire [EW-1:0] next_data;
    sched_ram #(.WIDTH(EW), .DEPTH(`EVENTS)) next_ram (
        .clk(clk), .write_enable(next_write), .write_addr(cs_tail), .write_data(l_event),
        .read_enable(next_read), .read_addr(cs_head), .read_data(next_data));

    // a detour ends in a drop: the event itself, then its held list for a miss
    reg  rsp_reinject;
    wire reinject  = state == J_RSP && rsp_reinject;
    // a timeout is checked again on the slot itself, in case its detour ended since the sweep
    reg  [EW-1:0] job_event;
    wire still_open = open_bit[cs] && cs_event == job_event;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cs_miss       <= 1'b0;
            cs_first      <= 1'b0;
            cs_releasing  <= 1'b0;
            cs_retire     <= 1'b0;
            cs_snapped    <= 1'b0;
            cs_waiting    <= 1'b0;
        end else begin
            cs_miss       <= miss[cs];
            cs_first      <= first[cs];
            cs_releasing  <= releasing[cs];
            cs_retire     <= retire_bit[cs];
            cs_snapped    <= snapped[cs];
            cs_waiting    <= waiting[cs];
        end
    reg  expire_ok;
    reg  expire_on_core;
    reg  [1:0] expire_core;
    wire d_start   = (state == J_RSP && !reinject) || (state == J_EXPIRE && expire_ok);
    wire [4:0] d_cause = (state == J_RSP && rsp_verdict == `SP_VERDICT_CONSUME) ? `ST_SLOW_CONSUMED
                                                                                : `ST_DROP_SLOW_PATH;
    // after a timeout on a core the core may still answer, so its entry stays allocated
    wire [1:0] d_mode  = (state == J_EXPIRE && expire_on_core) ? MODE_KEEP : MODE_FULL;

    wire drop_taken = drop_valid && drop_ready;
    wire emit_taken = state == E_OFFER && emit_ready;

    wire pop_emit  = state == E_OFFER && emit_taken && !e_first;
    wire pop_drop  = state == D_OFFER && drop_taken && !d_first;
    wire pop       = pop_emit || pop_drop;
    wire drop_more = d_first ? (d_walk && cs_count != 0) : cs_count > 1;
    wire drop_done = state == D_OFFER && drop_taken && !drop_more;
    wire emit_last = state == E_OFFER && emit_taken && (e_first ? cs_count == 0 : cs_count == 1);
    // an ended detour (re-injected and done, or dropped) whose learn writes have completed
    // waits for every lookup dispatched until then to leave the lookup stage
    wire retire_snap = state == J_RETIRE && cs_retire && cs_miss && !cs_snapped;
    wire retire_free = state == J_RETIRE && cs_retire && (!cs_miss || (cs_snapped && !cs_waiting));

    assign snap_valid  = retire_snap;
    assign snap_waiter = cs;

    // engine
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state       <= INIT;
            e_batch     <= 2'd0;
            e_first     <= 1'b0;
            cs          <= 0;
            turn        <= 1'b0;
            settle      <= 1'b0;
            l_event     <= 0;
            l_bucket    <= 0;
            l_status    <= 2'd0;
            l_match     <= 0;
            l_probe     <= 0;
            l_equal     <= 1'b0;
            l_window    <= 1'b0;
            l_room      <= 1'b0;
            l_phase     <= 3'd0;
            expire_ok   <= 1'b0;
            expire_on_core <= 1'b0;
            expire_core <= 2'd0;
            rsp_reinject <= 1'b0;
            job_event   <= 0;
            l_found     <= 1'b0;
            l_detour    <= 1'b0;
            l_key       <= 0;
            look_length <= 0;
            drop_word   <= 0;
            d_walk      <= 1'b0;
            d_first     <= 1'b0;
            rsp_verdict <= 2'd0;
            rsp_lr      <= 0;
        end else begin
            settle <= 1'b0;
            case (state)
                // the held counts live in LUT RAM and are cleared after reset
                INIT: begin
                    cs <= cs + 1'b1;
                    if (&cs)
                        state <= IDLE;
                end
                IDLE: begin
                    turn <= !take_lookup;
                    if (take_lookup) begin
                        l_event     <= next_event;
                        l_bucket    <= next_bucket;
                        l_status    <= next_status;
                        l_key       <= next_key;
                        look_length <= next_length;
                        l_match  <= bucket_match;
                        l_found  <= 1'b0;
                        l_detour <= 1'b0;
                        state    <= L_SORT;
                    end else if (rsp_live) begin
                        cs          <= record_slot[sp_rsp_core];
                        rsp_verdict <= sp_rsp_verdict;
                        rsp_lr      <= sp_rsp_lr;
                        state       <= J_VERDICT;
                    end else if (rsp_cancel || (take_reset && !record_valid[reset_core])) begin
                        drop_word <= {MODE_ENTRY, REL_NONE, 1'b0, 2'd0, 5'd0,
                                      rsp_cancel ? cancel_event[sp_rsp_core] : cancel_event[reset_core]};
                        state     <= R_OFFER;
                    end else if (take_reset) begin
                        cs          <= record_slot[reset_core];
                        rsp_verdict <= `SP_VERDICT_DROP;
                        state       <= J_VERDICT;
                    end else if (take_emit) begin
                        cs      <= emit_slot;
                        e_batch <= 2'd0;
                        state   <= E_CHECK;
                    end else if (take_timeout) begin
                        cs        <= found;
                        job_event <= found_event;
                        state     <= J_TIMEOUT;
                    end else if (take_retire) begin
                        cs    <= found;
                        state <= J_SETTLE;
                    end
                end
                J_SETTLE:
                    state <= J_RETIRE;
                J_TIMEOUT: begin
                    expire_ok      <= still_open;
                    expire_on_core <= phase[cs] == CORE;
                    expire_core    <= core[cs];
                    state          <= J_EXPIRE;
                end
                J_VERDICT: begin
                    rsp_reinject <= miss[cs] && rsp_verdict == `SP_VERDICT_REINJECT;
                    state        <= J_RSP;
                end
                J_RSP, J_EXPIRE:
                    if (d_start) begin
                        drop_word <= {d_mode, cs_miss ? REL_POLICE : REL_NONE, 1'b0, 2'd0, d_cause, cs_event};
                        d_walk    <= cs_miss;
                        d_first   <= 1'b1;
                        state     <= D_OFFER;
                    end else
                        state <= IDLE;
                J_RETIRE:
                    state <= IDLE;
                // a hit or an error of a flow without a live hold entry is not compared
                L_SORT:
                    if (l_match == 0)
                        state <= l_status == 2'd0 ? L_OFFER : L_DECIDE;
                    else begin
                        l_probe <= {l_group, l_place};
                        state   <= L_PROBE;
                    end
                L_MATCH:
                    if (l_match == 0)
                        state <= L_DECIDE;
                    else begin
                        l_probe <= {l_group, l_place};
                        state   <= L_PROBE;
                    end
                L_PROBE: begin
                    l_equal <= key[l_probe] == l_key;
                    state   <= L_TEST;
                end
                L_TEST:
                    if (l_equal) begin
                        l_window <= probe_age < {{(`TIME_W-16){1'b0}}, hold_window};
                        l_room   <= held_pair[l_probe[SW-1]] < PAIR_HELD;
                        l_phase  <= phase[l_probe];
                        l_found <= 1'b1;
                        cs      <= l_probe;
                        state   <= L_DECIDE;
                    end else begin
                        l_match[l_probe] <= 1'b0;
                        state            <= L_MATCH;
                    end
                L_DECIDE:
                    if (l_status == 2'd2) begin
                        state     <= L_DROP;
                        drop_word <= {MODE_FULL, REL_POLICE, 1'b0, 2'd0, `ST_DROP_SRAM_ERROR, l_event};
                    end else if (!l_found) begin
                        l_detour <= l_status == 2'd1;
                        state    <= L_OFFER;
                    end else if (l_phase == DONE)
                        state <= l_status == 2'd1 ? L_WRITE : L_OFFER;
                    else if (l_append)
                        state <= IDLE;
                    else begin
                        state     <= L_DROP;
                        drop_word <= {MODE_FULL, REL_POLICE, 1'b0, 2'd0,
                                      l_phase == DROPPED ? `ST_DROP_SLOW_PATH : `ST_DROP_HOLD_WINDOW, l_event};
                    end
                L_WRITE:
                    if (lrw_ready)
                        state <= L_OFFER;
                // a new detour's slot is allocated after the offer is taken, and the next
                // lookup is matched only after that
                L_OFFER:
                    if (look_ready) begin
                        state  <= IDLE;
                        settle <= l_detour;
                    end
                L_DROP, R_OFFER:
                    if (drop_taken)
                        state <= IDLE;
                E_CHECK:
                    state <= E_GATE;
                E_GATE: begin
                    e_first <= cs_first;
                    state   <= (emit_frozen || !cs_releasing) ? IDLE : E_WRITE;
                end
                E_WRITE:
                    if (lrw_ready)
                        state <= E_OFFER;
                // up to four events of the slot are emitted in a row; the next link of a
                // held event is read while it is written
                E_OFFER:
                    if (emit_taken) begin
                        e_first <= 1'b0;
                        e_batch <= e_batch + 1'b1;
                        state   <= (!emit_last && e_batch != 2'd3 && !emit_frozen) ? E_WRITE : IDLE;
                    end else if (emit_frozen)
                        state <= IDLE;
                D_OFFER:
                    if (drop_taken) begin
                        d_first <= 1'b0;
                        if (!drop_more)
                            state <= IDLE;
                        else if (!d_first)
                            state <= D_READ;
                    end
                D_READ:
                    state <= D_NEXT;
                default:
                    state <= D_OFFER;
            endcase
        end

    // slot records written by the engine at its current slot
    always @(posedge clk) begin
        if (reinject)
            result[cs] <= rsp_lr;
        if (l_append) begin
            if (cs_count == 0)
                head[cs] <= l_event;
            tail[cs] <= l_event;
        end
        if ((state == E_OFFER && emit_taken && !e_first && cs_count > 1) || state == D_NEXT)
            head[cs] <= next_data;
        if (state == INIT)
            count[cs] <= 6'd0;
        else if (l_append != pop)
            count[cs] <= l_append ? cs_count + 1'b1 : cs_count - 1'b1;
    end

    wire send_taken;

    // slot flags and phases
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy        <= 0;
            miss        <= 0;
            queued      <= 0;
            first       <= 0;
            drained     <= 0;
            snapped     <= 0;
            skip        <= 0;
            frozen_seen <= 4'd0;
            held_pair[0] <= 0;
            held_pair[1] <= 0;
            for (i = 0; i < SLOTS; i = i + 1) begin
                phase[i]  <= QUEUED;
                bucket[i] <= 0;
            end
        end else begin
            frozen_seen <= frozen_valid;
            if (freeze_change)
                skip <= 0;
            else if (state == E_GATE && emit_frozen && cs_releasing)
                skip[cs] <= 1'b1;

            if (alloc_valid) begin
                busy[alloc_slot]    <= 1'b1;
                miss[alloc_slot]    <= alloc_miss;
                queued[alloc_slot]  <= 1'b1;
                first[alloc_slot]   <= alloc_miss;
                drained[alloc_slot] <= 1'b0;
                snapped[alloc_slot] <= 1'b0;
                phase[alloc_slot]   <= QUEUED;
                bucket[alloc_slot]  <= alloc_bucket;
            end
            if (fifo_pop)
                queued[fifo_head] <= 1'b0;
            if (send_taken)
                phase[s_slot] <= CORE;

            if (reinject)
                phase[cs] <= RELEASE;
            if (d_start) begin
                phase[cs] <= DROPPED;
                first[cs] <= 1'b0;
            end
            if (drop_done)
                drained[cs] <= 1'b1;
            if (state == E_OFFER && emit_taken && e_first)
                first[cs] <= 1'b0;
            if (emit_last)
                phase[cs] <= DONE;
            if (retire_snap)
                snapped[cs] <= 1'b1;
            if (retire_free)
                busy[cs] <= 1'b0;

            if (l_append && !pop)
                held_pair[cs[SW-1]] <= held_pair[cs[SW-1]] + 1'b1;
            else if (pop && !l_append)
                held_pair[cs[SW-1]] <= held_pair[cs[SW-1]] - 1'b1;
        end

    // core records
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            record_valid <= 0;
            cancel_valid <= 0;
            timeouts     <= 0;
            for (c = 0; c < 4; c = c + 1) begin
                record_slot[c]  <= 0;
                record_event[c] <= 0;
                cancel_event[c] <= 0;
            end
        end else begin
            if (send_taken) begin
                record_valid[sp_req_core] <= 1'b1;
                record_slot[sp_req_core]  <= s_slot;
                record_event[sp_req_core] <= sp_req_event;
            end
            if (rsp_live)
                record_valid[sp_rsp_core] <= 1'b0;
            if (rsp_cancel)
                cancel_valid[sp_rsp_core] <= 1'b0;
            if (take_reset && record_valid[reset_core])
                record_valid[reset_core] <= 1'b0;
            else if (take_reset)
                cancel_valid[reset_core] <= 1'b0;
            if (state == J_EXPIRE && d_start) begin
                timeouts <= timeouts + 1'b1;
                if (expire_on_core) begin
                    record_valid[expire_core] <= 1'b0;
                    cancel_valid[expire_core] <= 1'b1;
                    cancel_event[expire_core] <= cs_event;
                end
            end
        end

    // the sweep waits on a slot until the engine has taken its job
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sweep        <= 0;
            found        <= 0;
            found_event  <= 0;
            expired      <= 1'b0;
            retire_ready <= 1'b0;
        end else if (!sweep_hold || take_timeout || take_retire) begin
            sweep        <= sweep + 1'b1;
            found        <= sweep;
            found_event  <= event_q[sweep];
            expired      <= sweep_open && sweep_age >= detour_timeout;
            retire_ready <= retire_bit[sweep];
        end

    localparam S_IDLE = 3'd0, S_CHECK = 3'd1, S_READ = 3'd2, S_WAIT = 3'd3, S_SHOW = 3'd4;

    // the popped slot is checked from a register, and again when its event has been read,
    // because a timeout decided just before the pop may still drop it
    assign fifo_pop         = sstate == S_IDLE && fifo_pending;
    wire   s_sendable       = send_bit[s_slot];
    reg    s_still;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            s_still <= 1'b0;
        else
            s_still <= s_sendable;
    assign send_taken       = sstate == S_SHOW && sp_req_ready;

    // A slot of the sender whose timeout is pending or being taken is certain to expire,
    // because no slot retires while the sweep waits. Its offer is withdrawn before the
    // engine takes the timeout, so a core can take it only while it is still open, and
    // one taken in the last cycle is timed out on that core.
    wire   s_expiring = sstate != S_IDLE &&
                        ((expired && found == s_slot) ||
                         ((state == J_TIMEOUT || state == J_EXPIRE) && cs == s_slot));
    reg    s_dropped;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            s_dropped <= 1'b0;
        else if (sstate == S_IDLE)
            s_dropped <= 1'b0;
        else if (s_expiring)
            s_dropped <= 1'b1;
    wire   s_present = s_still && !s_dropped && !s_expiring;
    assign req_read_request = sstate == S_READ;
    assign req_read_event   = event_q[s_slot];

    always @(posedge clk)
        if (send_taken)
            core[s_slot] <= sp_req_core;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sstate        <= S_IDLE;
            s_slot        <= 0;
            sp_req_valid  <= 1'b0;
            sp_req_event  <= 0;
            sp_req_reason <= 2'd0;
            sp_req_base   <= 0;
            sp_req_pr     <= 0;
        end else
            case (sstate)
                S_IDLE:
                    if (fifo_pop) begin
                        s_slot <= fifo_head;
                        sstate <= S_CHECK;
                    end
                S_CHECK:
                    sstate <= s_sendable ? S_READ : S_IDLE;
                S_READ:
                    if (req_read_grant)
                        sstate <= S_WAIT;
                S_WAIT:
                    if (req_read_valid) begin
                        sstate        <= s_present ? S_SHOW : S_IDLE;
                        sp_req_valid  <= s_present;
                        sp_req_event  <= event_q[s_slot];
                        sp_req_reason <= miss[s_slot] ? `SP_REASON_MISS : reason[s_slot];
                        sp_req_base   <= read_base;
                        sp_req_pr     <= read_pr;
                    end
                default:
                    if (send_taken || s_expiring) begin
                        sstate       <= S_IDLE;
                        sp_req_valid <= 1'b0;
                    end
            endcase

    // readback
    reg [4:0] busy_low, busy_high;
    reg [5:0] live;
    always @(*) begin
        busy_low  = 0;
        busy_high = 0;
        live      = 0;
        for (ig = 0; ig < HALF; ig = ig + 1) begin
            busy_low  = busy_low  + {4'd0, busy[ig]};
            busy_high = busy_high + {4'd0, busy[ig + HALF]};
        end
        for (ig = 0; ig < SLOTS; ig = ig + 1)
            live = live + {5'd0, busy[ig] && miss[ig]};
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slots_used <= 0;
            slots_low  <= 0;
            slots_high <= 0;
        end else begin
            slots_used <= live;
            slots_low  <= busy_low;
            slots_high <= busy_high;
        end

    assign held_low  = held_pair[0][4:0];
    assign held_high = held_pair[1][4:0];

endmodule
