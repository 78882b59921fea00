`include "loge_defs.vh"

module loge_sub_policer (
    input  wire                    clk,
    // rst_n is also sampled by the write gate
    /* verilator lint_off SYNCASYNCNET */
    input  wire                    rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [31:0]             time_now,
    input  wire [4:0]              tick_shift,
    input  wire                    disp_valid,
    output wire                    disp_ready,
    input  wire [`EVENT_W-1:0]     disp_event,
    input  wire [45:0]             disp_data,
    output wire                    done_valid,
    input  wire                    done_ready,
    output wire [`EVENT_W-1:0]     done_event,
    output wire [`STATUS_W-1:0]    done_status,
    output wire [1:0]              done_color,
    input  wire                    rb_valid,
    input  wire                    rb_write,
    input  wire [`REG_ADDR_W-1:0]  rb_addr,
    input  wire [31:0]             rb_wdata,
    output reg                     rb_ack,
    output reg  [31:0]             rb_rdata,
    output reg                     stat_valid,
    output reg  [`STAT_ID_W-1:0]   stat_id,
    output reg  [`LEN_W-1:0]       stat_bytes
);

    localparam EW      = `EVENT_W;
    localparam SLICE_W = EW + 46;

    // kept RAMs are written only while this copy of the reset is high
    // verilator lint_off PROCASSINIT
    reg write_gate = 1'b0;
    // verilator lint_on PROCASSINIT
    always @(posedge clk)
        write_gate <= rst_n;

    // register block state
    localparam R_IDLE = 2'd0;
    localparam R_WAIT = 2'd1;
    localparam R_GAP  = 2'd2;

    localparam J_BIND_READ  = 2'd0;
    localparam J_BIND_WRITE = 2'd1;
    localparam J_PIPELINE   = 2'd2;

    localparam K_COMMIT  = 2'd0;
    localparam K_TOKEN   = 2'd1;
    localparam K_INSPECT = 2'd2;

    reg [1:0]  rb_state, job;
    reg        control;
    reg [11:0] index, bind_action;
    reg [10:0] stage_cir, stage_pir;
    reg [21:0] stage_burst;
    reg [4:0]  stage_unit;
    reg [62:0] forward_latch, drop_latch;
    reg        forward_got, drop_got, bind_ready;
    reg        register_pending;
    reg [1:0]  register_kind;
    reg [2:0]  register_wait;

    // restart pass and sweep
    reg        restart_active;
    reg [11:0] restart_position;
    reg [2:0]  restart_wait;
    reg        visit_pending;
    reg [11:0] sweep_position;
    reg [2:0]  visit_wait;
    reg [14:0] sweep_timer;

    // dispatch slice
    wire               head_valid, head_take;
    wire [SLICE_W-1:0] head;

    /* verilator lint_off PINCONNECTEMPTY */
    loge_slice #(.WIDTH(SLICE_W)) dispatch (
        .clk(clk), .rst_n(rst_n), .accept(1'b1),
        .in_valid(disp_valid), .in_ready(disp_ready), .in_data({disp_event, disp_data}),
        .out_valid(head_valid), .out_ready(head_take), .out_data(head), .out_stale(),
        .spare_data(), .stale_out(1'b0), .stale_spare(1'b0));
    /* verilator lint_on PINCONNECTEMPTY */

    wire [EW-1:0] head_event    = head[SLICE_W-1 -: EW];
    wire          head_no_entry = head[45];
    wire [19:0]   head_arrival  = head[44:25];
    wire [10:0]   head_length   = head[24:14];
    wire [11:0]   head_action   = head[13:2];
    wire [1:0]    head_color    = head[1:0];

    // full arrival time, the one with these low 20 bits within 2^19 cycles of time_now
    wire [19:0] head_delay = time_now[19:0] - head_arrival;
    wire [31:0] head_time  = time_now - {{12{head_delay[19]}}, head_delay};

    // binding read
    reg          bind_valid;
    reg [EW-1:0] bind_event;
    reg [10:0]   bind_length;
    reg [1:0]    bind_color;
    reg [15:0]   bind_time;
    reg          bind_no_entry;

    reg          bind_write;
    reg [11:0]   bind_address;
    reg [12:0]   bind_word;
    wire [12:0]  binding, binding_port;

    loge_sub_ram #(.WIDTH(13), .BLOCK_DEPTH(11), .BLOCK_WIDTH(9), .PORT_READ(1)) bindings (
        .clk(clk),
        .read_enable(head_take), .read_address(head_action), .read_bypass(1'b0), .bypass_data(13'd0),
        .read_data(binding),
        .write_enable(bind_write && write_gate), .port_address(bind_address), .write_data(bind_word),
        .port_data(binding_port));

    reg [11:0] bind_now;
    always @(*)
        case (tick_shift)
            5'd12:   bind_now = bind_time[11:0];
            5'd13:   bind_now = bind_time[12:1];
            5'd14:   bind_now = bind_time[13:2];
            5'd15:   bind_now = bind_time[14:3];
            default: bind_now = bind_time[15:4];
        endcase

    // an event without a flow entry never reaches a subscriber, whatever its action's binding
    wire bind_metered = binding[12] && control && !bind_no_entry;

    // interlock stage
    reg          lock_valid, lock_event_op, lock_metered, lock_sweep, lock_commit, lock_restart, lock_token;
    reg          lock_inspect;
    reg [11:0]   lock_subscriber, lock_now;
    reg [EW-1:0] lock_event;
    reg [10:0]   lock_length;
    reg [1:0]    lock_color;

    // profile read, state read, refill, colour, write-back
    reg          fetch_valid, fetch_event_op, fetch_metered, fetch_sweep, fetch_commit, fetch_writes, fetch_token;
    reg          fetch_force, fetch_inspect;
    reg [11:0]   fetch_subscriber, fetch_now;
    reg [EW-1:0] fetch_event;
    reg [10:0]   fetch_length;
    reg [1:0]    fetch_color;

    reg          load_valid, load_event_op, load_metered, load_sweep, load_commit, load_writes, load_token;
    reg          load_force, load_red_drop, load_inspect;
    reg [11:0]   load_subscriber, load_now, load_length_more;
    reg [EW-1:0] load_event;
    reg [10:0]   load_length;
    reg [1:0]    load_color;
    reg [3:0]    load_shift;
    reg [10:0]   load_cir, load_cbs, load_pir, load_pbs;
    reg [12:0]   load_cir_triple, load_pir_triple;

    reg          refill_valid, refill_event_op, refill_metered, refill_sweep, refill_commit, refill_writes;
    reg          refill_token, refill_red_drop, refill_late, refill_full;
    reg [11:0]   refill_subscriber, refill_now, refill_ts, refill_charge;
    reg [EW-1:0] refill_event;
    reg [10:0]   refill_length;
    reg [1:0]    refill_color, refill_age;
    reg [10:0]   refill_tc, refill_tp, refill_elapsed;
    reg [10:0]   refill_cir, refill_cbs, refill_pir, refill_pbs;
    reg [12:0]   refill_cir_triple, refill_pir_triple;
    reg [13:0]   refill_cbs_after, refill_pbs_after;

    reg          decide_valid, decide_event_op, decide_metered, decide_sweep, decide_commit, decide_writes;
    reg          decide_token, decide_red_drop, decide_late, decide_full;
    reg [11:0]   decide_subscriber, decide_now, decide_ts;
    reg [EW-1:0] decide_event;
    reg [10:0]   decide_length;
    reg [1:0]    decide_color, decide_age;
    reg [10:0]   decide_tc, decide_tp, decide_cbs, decide_pbs;
    reg [13:0]   decide_cbs_after, decide_pbs_after, decide_tc_after, decide_tp_after;
    reg [12:0]   decide_cbs_room, decide_pbs_room;
    reg [11:0]   decide_committed, decide_peak;

    reg          finish_valid, finish_event_op, finish_commit;
    reg [11:0]   finish_subscriber;
    reg [EW-1:0] finish_event;
    reg [2:0]    finish_status;
    reg [1:0]    finish_color;

    // state write port
    reg          state_write;
    reg [11:0]   state_write_address;
    reg [35:0]   state_write_data, state_forward;

    // An op that reads a subscriber waits here while a write of it is in fetch, load or
    // refill. A commit also holds it in decide and finish, because its profile write would
    // come after the profile read, which is not forwarded.
    wire lock_reads  = lock_metered || lock_sweep;
    wire lock_hazard = lock_reads && (
        (fetch_valid && fetch_writes && fetch_subscriber == lock_subscriber) ||
        (load_valid && load_writes && load_subscriber == lock_subscriber) ||
        (refill_valid && refill_writes && refill_subscriber == lock_subscriber) ||
        (decide_valid && decide_commit && decide_subscriber == lock_subscriber) ||
        (finish_valid && finish_commit && finish_subscriber == lock_subscriber));
    wire lock_open    = !lock_valid || !lock_hazard;
    wire lock_advance = lock_valid && !lock_hazard;
    wire lock_force   = restart_active && lock_subscriber >= restart_position;

    // a pending op takes a free cycle, or after four cycles holds back the binding stage
    wire inject_register = register_pending && lock_open && (!bind_valid || register_wait[2]);
    wire inject_visit    = visit_pending && lock_open && (!bind_valid || visit_wait[2]) && !inject_register;
    wire inject_restart  = restart_active && lock_open && (!bind_valid || restart_wait[2])
                           && !inject_register && !inject_visit;
    wire inject    = inject_register || inject_visit || inject_restart;
    wire bind_move = bind_valid && lock_open && !inject;
    wire bind_open = !bind_valid || bind_move;

    // completions: room for every event from the binding read to the queue
    reg  [4:0] inflight;
    wire       completions_empty;
    wire       done_take = done_valid && done_ready;

    // the binding RAM is not read in the cycle a binding is written
    assign head_take = head_valid && bind_open && !inflight[4] && !bind_write;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            inflight <= 5'd0;
        else
            inflight <= inflight + {4'd0, head_take} - {4'd0, done_take};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bind_valid   <= 1'b0;
            lock_valid   <= 1'b0;
            fetch_valid  <= 1'b0;
            load_valid   <= 1'b0;
            refill_valid <= 1'b0;
            decide_valid <= 1'b0;
            finish_valid <= 1'b0;
        end else begin
            if (bind_open)
                bind_valid <= head_take;
            if (lock_open)
                lock_valid <= inject || bind_move;
            fetch_valid  <= lock_advance;
            load_valid   <= fetch_valid;
            refill_valid <= load_valid;
            decide_valid <= refill_valid;
            finish_valid <= decide_valid;
        end

    always @(posedge clk) begin
        if (head_take) begin
            bind_event    <= head_event;
            bind_length   <= head_length;
            bind_color    <= head_color;
            bind_time     <= head_time[27:12];
            bind_no_entry <= head_no_entry;
        end

        if (lock_open) begin
            lock_event_op   <= !inject;
            lock_metered    <= !inject && bind_metered;
            lock_sweep      <= inject_visit;
            lock_commit     <= inject_register && register_kind == K_COMMIT;
            lock_token      <= inject_register && register_kind == K_TOKEN;
            lock_inspect    <= inject_register && register_kind == K_INSPECT;
            lock_restart    <= inject_restart;
            lock_subscriber <= inject_register ? index : inject_visit ? sweep_position :
                               inject_restart ? restart_position : binding[11:0];
            lock_event      <= bind_event;
            lock_length     <= bind_length;
            lock_color      <= bind_color;
            lock_now        <= bind_now;
        end

        fetch_event_op   <= lock_event_op;
        fetch_metered    <= lock_metered;
        fetch_sweep      <= lock_sweep;
        fetch_commit     <= lock_commit;
        fetch_writes     <= lock_metered || lock_sweep || lock_commit || lock_restart;
        fetch_token      <= lock_token;
        fetch_force      <= lock_force;
        fetch_inspect    <= lock_inspect;
        fetch_subscriber <= lock_subscriber;
        fetch_now        <= lock_now;
        fetch_event      <= lock_event;
        fetch_length     <= lock_length;
        fetch_color      <= lock_color;
    end

    // profile RAM: port A for the pipeline, port B for commits
    reg         profile_write;
    reg [11:0]  profile_address;
    reg [48:0]  profile_staged;
    wire [48:0] profile, unused_profile_port;

    loge_sub_ram #(.WIDTH(49), .BLOCK_DEPTH(10), .BLOCK_WIDTH(18)) profiles (
        .clk(clk),
        .read_enable(1'b1), .read_address(lock_subscriber), .read_bypass(1'b0), .bypass_data(49'd0),
        .read_data(profile),
        .write_enable(profile_write && write_gate), .port_address(profile_address),
        .write_data(profile_staged), .port_data(unused_profile_port));

    // state RAM, with a write-back in the cycle of the read forwarded to it
    wire [35:0] state;
    wire [35:0] unused_state_port;

    loge_sub_ram #(.WIDTH(36), .BLOCK_DEPTH(10), .BLOCK_WIDTH(18), .BYPASS(1)) states (
        .clk(clk),
        .read_enable(1'b1), .read_address(fetch_subscriber),
        .read_bypass(state_write && state_write_address == fetch_subscriber), .bypass_data(state_forward),
        .read_data(state),
        .write_enable(state_write && write_gate), .port_address(state_write_address),
        .write_data(state_write_data), .port_data(unused_state_port));

    always @(posedge clk) begin
        load_event_op    <= fetch_event_op;
        load_metered     <= fetch_metered;
        load_sweep       <= fetch_sweep;
        load_commit      <= fetch_commit;
        load_writes      <= fetch_writes;
        load_token       <= fetch_token;
        load_force       <= fetch_force;
        load_inspect     <= fetch_inspect;
        load_subscriber  <= fetch_subscriber;
        load_now         <= fetch_now;
        load_event       <= fetch_event;
        load_length      <= fetch_length;
        load_length_more <= {1'b0, fetch_length} + 12'd3;
        load_color       <= fetch_color;
        load_red_drop    <= profile[48];
        load_shift       <= profile[47:44];
        load_cir         <= profile[43:33];
        load_cbs         <= profile[32:22];
        load_pir         <= profile[21:11];
        load_pbs         <= profile[10:0];
        load_cir_triple  <= {2'd0, profile[43:33]} + {1'd0, profile[43:33], 1'b0};
        load_pir_triple  <= {2'd0, profile[21:11]} + {1'd0, profile[21:11], 1'b0};
    end

    // elapsed ticks and the charge n - 1 = (L + 3) >> s
    wire [1:0]  load_age     = state[35:34];
    wire [11:0] load_ts      = state[33:22];
    wire [11:0] load_elapsed = load_now - load_ts;
    wire [3:0]  load_unit    = (load_shift > 4'd10) ? 4'd10 : load_shift;
    wire [11:0] load_charge  = load_length_more >> load_unit;

    always @(posedge clk) begin
        refill_event_op   <= load_event_op;
        refill_metered    <= load_metered;
        refill_sweep      <= load_sweep;
        refill_commit     <= load_commit;
        refill_writes     <= load_writes;
        refill_token      <= load_token;
        refill_subscriber <= load_subscriber;
        refill_now        <= load_now;
        refill_event      <= load_event;
        refill_length     <= load_length;
        refill_color      <= load_color;
        refill_red_drop   <= load_red_drop;
        refill_age        <= load_age;
        refill_ts         <= load_ts;
        refill_tc         <= state[21:11];
        refill_tp         <= state[10:0];
        refill_elapsed    <= load_elapsed[10:0];
        refill_late       <= load_elapsed[11];
        refill_full       <= load_force || load_age[1];
        refill_charge     <= load_charge;
        refill_cir        <= load_cir;
        refill_cbs        <= load_cbs;
        refill_pir        <= load_pir;
        refill_pbs        <= load_pbs;
        refill_cir_triple <= load_cir_triple;
        refill_pir_triple <= load_pir_triple;
        refill_cbs_after  <= {3'd0, load_cbs} + ~{2'd0, load_charge};
        refill_pbs_after  <= {3'd0, load_pbs} + ~{2'd0, load_charge};
    end

    // refill credit {over, increment x elapsed}, exact below 2,048, from the multiples 0 to 3
    // of the increment that each two bits of the elapsed ticks choose
    function [11:0] credit;
        input [10:0] increment;
        input [12:0] triple;
        input [10:0] elapsed;
        reg   [11:0] digits;
        reg   [12:0] term;
        reg   [22:0] shifted;
        reg   [13:0] sum;
        reg          over;
        integer k;
        begin
            digits = {1'b0, elapsed};
            sum    = 14'd0;
            over   = 1'b0;
            for (k = 0; k < 6; k = k + 1) begin
                case (digits[2*k +: 2])
                    2'd0:    term = 13'd0;
                    2'd1:    term = {2'd0, increment};
                    2'd2:    term = {1'd0, increment, 1'b0};
                    default: term = triple;
                endcase
                shifted = {10'd0, term} << (2 * k);
                over    = over || shifted[22:11] != 12'd0;
                sum     = sum + {3'd0, shifted[10:0]};
            end
            credit = {over || sum[13:11] != 3'd0, sum[10:0]};
        end
    endfunction

    always @(posedge clk) begin
        decide_event_op   <= refill_event_op;
        decide_metered    <= refill_metered;
        decide_sweep      <= refill_sweep;
        decide_commit     <= refill_commit;
        decide_writes     <= refill_writes;
        decide_token      <= refill_token;
        decide_subscriber <= refill_subscriber;
        decide_now        <= refill_now;
        decide_event      <= refill_event;
        decide_length     <= refill_length;
        decide_color      <= refill_color;
        decide_red_drop   <= refill_red_drop;
        decide_age        <= refill_age;
        decide_ts         <= refill_ts;
        decide_tc         <= refill_tc;
        decide_tp         <= refill_tp;
        decide_late       <= refill_late;
        decide_full       <= refill_full;
        decide_cbs        <= refill_cbs;
        decide_pbs        <= refill_pbs;
        decide_cbs_after  <= refill_cbs_after;
        decide_pbs_after  <= refill_pbs_after;
        decide_tc_after   <= {3'd0, refill_tc} + ~{2'd0, refill_charge};
        decide_tp_after   <= {3'd0, refill_tp} + ~{2'd0, refill_charge};
        decide_cbs_room   <= {2'd0, refill_cbs} - {2'd0, refill_tc};
        decide_pbs_room   <= {2'd0, refill_pbs} - {2'd0, refill_tp};
        decide_committed  <= credit(refill_cir, refill_cir_triple, refill_elapsed);
        decide_peak       <= credit(refill_pir, refill_pir_triple, refill_elapsed);
    end

    // Each candidate level (full bucket, unchanged for a late frame, level plus credit) comes
    // with itself less n, computed in parallel, whose sign says whether n tokens fit.
    wire [13:0] committed_margin = {decide_cbs_room[12], decide_cbs_room} - {3'd0, decide_committed[10:0]};
    wire [13:0] peak_margin      = {decide_pbs_room[12], decide_pbs_room} - {3'd0, decide_peak[10:0]};
    wire        committed_capped = decide_full || (!decide_late && (decide_committed[11] || committed_margin[13]));
    wire        peak_capped      = decide_full || (!decide_late && (decide_peak[11] || peak_margin[13]));
    wire [11:0] committed_sum    = {1'b0, decide_tc} + {1'b0, decide_committed[10:0]};
    wire [11:0] peak_sum         = {1'b0, decide_tp} + {1'b0, decide_peak[10:0]};
    wire [13:0] committed_less   = decide_tc_after + {3'd0, decide_committed[10:0]};
    wire [13:0] peak_less        = decide_tp_after + {3'd0, decide_peak[10:0]};

    wire [10:0] committed_level = committed_capped ? decide_cbs : decide_late ? decide_tc : committed_sum[10:0];
    wire [13:0] committed_after = committed_capped ? decide_cbs_after : decide_late ? decide_tc_after : committed_less;
    wire [10:0] peak_level      = peak_capped ? decide_pbs : decide_late ? decide_tp : peak_sum[10:0];
    wire [13:0] peak_after      = peak_capped ? decide_pbs_after : decide_late ? decide_tp_after : peak_less;

    // colour-aware marking
    wire        input_red    = decide_color[1];
    wire        input_yellow = decide_color == `COLOR_YELLOW;
    wire        red          = input_red || peak_after[13];
    wire        yellow       = !red && (input_yellow || committed_after[13]);
    wire        green        = !red && !yellow;
    wire [1:0]  marked       = red ? `COLOR_RED : yellow ? `COLOR_YELLOW : `COLOR_GREEN;
    wire        drop         = red && decide_red_drop;

    wire [10:0] tc_next  = green ? committed_after[10:0] : committed_level;
    wire [10:0] tp_next  = red ? peak_level : peak_after[10:0];
    wire [11:0] ts_next  = (decide_full || !decide_late) ? decide_now : decide_ts;
    wire [1:0]  age_next = (decide_age == 2'd3) ? 2'd3 : decide_age + 2'd1;

    wire [1:0]  input_class = input_red ? `COLOR_RED : decide_color;
    wire unused_decide = &{1'b0, committed_sum[11], peak_sum[11], committed_margin[12:0], peak_margin[12:0],
                          committed_after[12:11], peak_after[12:11]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stat_valid <= 1'b0;
        else
            stat_valid <= decide_valid && decide_metered;

    always @(posedge clk) begin
        finish_event_op   <= decide_event_op;
        finish_commit     <= decide_commit;
        finish_subscriber <= decide_subscriber;
        finish_event      <= decide_event;
        finish_status     <= (decide_metered && drop) ? `ST_DROP : `ST_OK;
        finish_color      <= decide_metered ? marked : decide_color;

        stat_id    <= `STAT_SUBSCRIBER_BASE + {6'd0, input_class, 1'b0} + {7'd0, input_class} + {7'd0, marked};
        stat_bytes <= decide_length;
    end

    // write-back, with age 3 from commits and the restart pass
    always @(posedge clk) begin
        state_write         <= decide_valid && decide_writes;
        state_write_address <= decide_subscriber;
        state_write_data    <= decide_sweep ? {age_next, decide_ts, decide_tc, decide_tp} :
                               decide_metered ? {2'd0, ts_next, tc_next, tp_next} : {2'd3, 34'd0};
        state_forward       <= state_write_data;
        profile_write       <= decide_valid && decide_commit;
        profile_address     <= index;
        profile_staged      <= {stage_unit, stage_cir, stage_burst[10:0], stage_pir, stage_burst[21:11]};
    end

    // counter streams, registered at both ends of each unit
    reg         forward_in, drop_in, forward_token, drop_token;
    reg [11:0]  forward_subscriber, drop_subscriber;
    reg [10:0]  forward_bytes, drop_bytes;
    wire        forward_out, drop_out;
    wire [26:0] forward_frames_out, drop_frames_out;
    wire [35:0] forward_bytes_out, drop_bytes_out;
    reg         forward_taken, drop_taken;
    reg [62:0]  forward_count, drop_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            forward_in    <= 1'b0;
            drop_in       <= 1'b0;
            forward_taken <= 1'b0;
            drop_taken    <= 1'b0;
        end else begin
            forward_in    <= decide_valid && (decide_token || (decide_metered && !drop));
            drop_in       <= decide_valid && (decide_token || (decide_metered && drop));
            forward_taken <= forward_out;
            drop_taken    <= drop_out;
        end

    always @(posedge clk) begin
        forward_token      <= decide_token;
        drop_token         <= decide_token;
        forward_subscriber <= decide_subscriber;
        drop_subscriber    <= decide_subscriber;
        forward_bytes      <= decide_length;
        drop_bytes         <= decide_length;
        forward_count      <= {forward_frames_out, forward_bytes_out};
        drop_count         <= {drop_frames_out, drop_bytes_out};
    end

    loge_sub_counts forwarded (
        .clk(clk), .rst_n(rst_n),
        .in_valid(forward_in), .in_token(forward_token), .in_subscriber(forward_subscriber),
        .in_bytes(forward_bytes),
        .out_valid(forward_out), .out_frames(forward_frames_out), .out_bytes(forward_bytes_out));

    loge_sub_counts dropped (
        .clk(clk), .rst_n(rst_n),
        .in_valid(drop_in), .in_token(drop_token), .in_subscriber(drop_subscriber),
        .in_bytes(drop_bytes),
        .out_valid(drop_out), .out_frames(drop_frames_out), .out_bytes(drop_bytes_out));

    // completions in dispatch order
    wire unused_full;

    loge_engine_fifo #(.WIDTH(EW + `STATUS_W + 2), .ADDR_WIDTH(4)) completions (
        .clk(clk), .rst_n(rst_n),
        .push(finish_valid && finish_event_op), .push_data({finish_event, finish_status, finish_color}),
        .full(unused_full),
        .pop(done_take), .pop_data({done_event, done_status, done_color}), .empty(completions_empty));

    assign done_valid = !completions_empty;

    // restart pass after a reset, then one sweep visit every 2^(TICK_SHIFT-2) - 32 cycles
    wire [14:0] sweep_span   = 15'd1 << (tick_shift - 5'd2);
    wire [14:0] sweep_period = sweep_span - 15'd33;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            restart_active   <= 1'b1;
            restart_position <= 12'd0;
            restart_wait     <= 3'd0;
            visit_pending    <= 1'b0;
            sweep_position   <= 12'd0;
            visit_wait       <= 3'd0;
            sweep_timer      <= 15'd0;
        end else begin
            if (inject_restart) begin
                restart_position <= restart_position + 1'b1;
                if (restart_position == 12'hfff)
                    restart_active <= 1'b0;
            end
            restart_wait <= (restart_active && !inject_restart && !restart_wait[2]) ? restart_wait + 1'b1 :
                            inject_restart ? 3'd0 : restart_wait;

            if (restart_active || sweep_timer == 15'd0)
                sweep_timer <= sweep_period;
            else
                sweep_timer <= sweep_timer - 1'b1;

            if (inject_visit) begin
                visit_pending  <= 1'b0;
                sweep_position <= sweep_position + 1'b1;
            end else if (!restart_active && sweep_timer == 15'd0)
                visit_pending <= 1'b1;
            visit_wait <= (visit_pending && !inject_visit && !visit_wait[2]) ? visit_wait + 1'b1 :
                          inject_visit ? 3'd0 : visit_wait;
        end

    // register block
    wire        plain  = rb_addr[10:6] == 5'd0;
    wire [3:0]  word   = rb_addr[5:2];
    wire        start  = rb_state == R_IDLE && rb_valid;
    wire unused_address = &{1'b0, rb_addr[17:11], rb_addr[1:0], rb_wdata[30:27], rb_wdata[15:12]};

    reg [31:0] direct_data;
    always @(*) begin
        direct_data = 32'd0;
        if (plain)
            case (word)
                4'd0:    direct_data = {31'd0, control};
                4'd1:    direct_data = {20'd0, index};
                4'd6:    direct_data = {20'd0, bind_action};
                4'd9:    direct_data = forward_latch[31:0];
                4'd10:   direct_data = {28'd0, forward_latch[35:32]};
                4'd11:   direct_data = {5'd0, drop_latch[62:36]};
                4'd12:   direct_data = drop_latch[31:0];
                4'd13:   direct_data = {28'd0, drop_latch[35:32]};
                default: ;
            endcase
    end

    // committed profile fields as the pipeline read them
    reg [31:0] profile_data;
    always @(*)
        case (word)
            4'd2:    profile_data = {21'd0, load_cir};
            4'd3:    profile_data = {21'd0, load_pir};
            4'd4:    profile_data = {5'd0, load_pbs, 5'd0, load_cbs};
            default: profile_data = {23'd0, load_red_drop, 4'd0, load_shift};
        endcase

    // the binding write port takes its word straight from the request
    always @(posedge clk) begin
        bind_write   <= start && plain && rb_write && word == 4'd7;
        bind_address <= bind_action;
        bind_word    <= {rb_wdata[31], rb_wdata[11:0]};
    end

    wire forward_ready = forward_got || forward_taken;
    wire drop_ready    = drop_got || drop_taken;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_state         <= R_IDLE;
            job              <= J_BIND_READ;
            rb_ack           <= 1'b0;
            rb_rdata         <= 32'd0;
            control          <= 1'b0;
            index            <= 12'd0;
            bind_action      <= 12'd0;
            stage_cir        <= 11'd0;
            stage_pir        <= 11'd0;
            stage_burst      <= 22'd0;
            stage_unit       <= 5'd0;
            forward_latch    <= 63'd0;
            drop_latch       <= 63'd0;
            forward_got      <= 1'b0;
            drop_got         <= 1'b0;
            bind_ready       <= 1'b0;
            register_pending <= 1'b0;
            register_kind    <= K_COMMIT;
            register_wait    <= 3'd0;
        end else begin
            rb_ack <= 1'b0;

            if (inject_register)
                register_pending <= 1'b0;
            register_wait <= (register_pending && !inject_register && !register_wait[2]) ? register_wait + 1'b1 :
                             inject_register ? 3'd0 : register_wait;

            if (forward_taken) begin
                forward_latch <= forward_count;
                forward_got   <= 1'b1;
            end
            if (drop_taken) begin
                drop_latch <= drop_count;
                drop_got   <= 1'b1;
            end

            case (rb_state)
                R_IDLE:
                    if (start) begin
                        rb_state <= R_GAP;
                        rb_ack   <= 1'b1;
                        rb_rdata <= direct_data;
                        if (plain && rb_write)
                            case (word)
                                4'd0: control     <= rb_wdata[0];
                                4'd1: index       <= rb_wdata[11:0];
                                4'd2: stage_cir   <= rb_wdata[10:0];
                                4'd3: stage_pir   <= rb_wdata[10:0];
                                4'd4: stage_burst <= {rb_wdata[26:16], rb_wdata[10:0]};
                                4'd5: begin
                                    stage_unit       <= {rb_wdata[8], rb_wdata[3:0]};
                                    register_pending <= 1'b1;
                                    register_kind    <= K_COMMIT;
                                    rb_state         <= R_WAIT;
                                    job              <= J_PIPELINE;
                                    rb_ack           <= 1'b0;
                                end
                                4'd6: bind_action <= rb_wdata[11:0];
                                4'd7: begin
                                    rb_state <= R_WAIT;
                                    job      <= J_BIND_WRITE;
                                    rb_ack   <= 1'b0;
                                end
                                default: ;
                            endcase
                        else if (plain)
                            case (word)
                                4'd2, 4'd3, 4'd4, 4'd5: begin
                                    register_pending <= 1'b1;
                                    register_kind    <= K_INSPECT;
                                    rb_state         <= R_WAIT;
                                    job              <= J_PIPELINE;
                                    rb_ack           <= 1'b0;
                                end
                                4'd7: begin
                                    bind_ready <= 1'b0;
                                    rb_state   <= R_WAIT;
                                    job        <= J_BIND_READ;
                                    rb_ack     <= 1'b0;
                                end
                                4'd8: begin
                                    register_pending <= 1'b1;
                                    register_kind    <= K_TOKEN;
                                    forward_got      <= 1'b0;
                                    drop_got         <= 1'b0;
                                    rb_state         <= R_WAIT;
                                    job              <= J_PIPELINE;
                                    rb_ack           <= 1'b0;
                                end
                                default: ;
                            endcase
                    end
                R_WAIT:
                    case (job)
                        // port B has read the binding of SUB_BIND_ACTION a cycle ago
                        J_BIND_READ: begin
                            bind_ready <= 1'b1;
                            if (bind_ready) begin
                                rb_state <= R_GAP;
                                rb_ack   <= 1'b1;
                                rb_rdata <= {binding_port[12], 19'd0, binding_port[11:0]};
                            end
                        end
                        // the binding RAM takes the write at this edge
                        J_BIND_WRITE: begin
                            rb_state <= R_GAP;
                            rb_ack   <= 1'b1;
                        end
                        // a commit is written at this edge, a read has its profile or latch
                        default:
                            if ((register_kind == K_COMMIT && finish_valid && finish_commit) ||
                                (register_kind == K_INSPECT && load_valid && load_inspect)) begin
                                rb_state <= R_GAP;
                                rb_ack   <= 1'b1;
                                rb_rdata <= profile_data;
                            end else if (register_kind == K_TOKEN && forward_ready && drop_ready) begin
                                rb_state <= R_GAP;
                                rb_ack   <= 1'b1;
                                rb_rdata <= {5'd0, forward_taken ? forward_count[62:36] : forward_latch[62:36]};
                            end
                    endcase
                // rb_valid is still high in the cycle after the acknowledge
                default:
                    rb_state <= R_IDLE;
            endcase
        end

    wire unused = &{1'b0, head_time[31:28], head_time[11:0], unused_full, unused_state_port, unused_profile_port};

endmodule
