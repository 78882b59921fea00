`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_sub_policer;

localparam TICK_SHIFT = 12;
localparam SUBS       = 4096;
localparam RECORDS    = 131072;
localparam STATQ      = 8192;
localparam NEVER      = 32'h7fffffff;

// register offsets inside the subscriber half of RB_POLICE
localparam R_CONTROL = 12'h800, R_INDEX = 12'h804, R_CIR = 12'h808, R_PIR = 12'h80C,
           R_BURST = 12'h810, R_UNIT = 12'h814, R_BIND_ACTION = 12'h818, R_BIND = 12'h81C,
           R_FWD_FRAMES = 12'h820, R_FWD_LO = 12'h824, R_FWD_HI = 12'h828,
           R_DROP_FRAMES = 12'h82C, R_DROP_LO = 12'h830, R_DROP_HI = 12'h834;

localparam GREEN = 2'd0, YELLOW = 2'd1, RED = 2'd2;

// bounds taken from the specification
localparam ACK_BOUND      = 24;
localparam ONE_SUB_GAP    = 4;
localparam SWEEP_SPACING  = (1 << (TICK_SHIFT - 2)) - 32;
localparam PASS_CYCLES    = 4096;
localparam SWEEP_PERIOD   = SUBS * SWEEP_SPACING;

// the pass may share the pipeline with a few events, so its end is taken with some margin
localparam PASS_MARGIN    = 256;

// a counter increment may trail its completion by this many cycles
localparam COUNT_LAG      = 64;

// clock, reset and time base
reg clk = 1'b0;
always #4 clk = ~clk;

reg rst_n = 1'b1;
integer cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

// the time base restarts at 2^20 rather than zero, so that an arrival up to 2^19 cycles old
// never lies before the reset
localparam [31:0] TIME_RESTART = 32'h0010_0000;
reg [31:0] time_now = TIME_RESTART;
always @(posedge clk or negedge rst_n)
    if (!rst_n) time_now <= TIME_RESTART;
    else        time_now <= time_now + 32'd1;

reg [4:0] tick_shift = TICK_SHIFT;

// unit under test
reg                    disp_valid = 1'b0;
wire                   disp_ready;
reg  [`EVENT_W-1:0]    disp_event = 0;
reg  [45:0]            disp_data = 0;
wire                   done_valid;
reg                    done_ready = 1'b1;
wire [`EVENT_W-1:0]    done_event;
wire [`STATUS_W-1:0]   done_status;
wire [1:0]             done_color;
reg                    rb_valid = 1'b0;
reg                    rb_write = 1'b0;
reg  [`REG_ADDR_W-1:0] rb_addr = 0;
reg  [31:0]            rb_wdata = 0;
wire                   rb_ack;
wire [31:0]            rb_rdata;
wire                   stat_valid;
wire [`STAT_ID_W-1:0]  stat_id;
wire [`LEN_W-1:0]      stat_bytes;

loge_sub_policer dut (
    .clk(clk), .rst_n(rst_n), .time_now(time_now), .tick_shift(tick_shift),
    .disp_valid(disp_valid), .disp_ready(disp_ready), .disp_event(disp_event), .disp_data(disp_data),
    .done_valid(done_valid), .done_ready(done_ready), .done_event(done_event),
    .done_status(done_status), .done_color(done_color),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes)
);

// per test bookkeeping
integer test_errors = 0;
integer tests_passed = 0;
integer tests_failed = 0;
string  test_name;
string  first_error;
string  test_note;
integer test_t0 = 0;
integer seed = 1;

task fail;
    input string text;
    begin
        if (test_errors == 0) first_error = text;
        test_errors = test_errors + 1;
        if (test_errors <= 10) $display("  error at cycle %0d: %0s", cycle, text);
    end
endtask

// reference state of the subscriber tables
reg [48:0] m_prof  [0:SUBS-1];
reg [1:0]  m_age   [0:SUBS-1];
reg [11:0] m_ts    [0:SUBS-1];
reg [10:0] m_tc    [0:SUBS-1];
reg [10:0] m_tp    [0:SUBS-1];
reg [12:0] m_bind  [0:SUBS-1];
reg [26:0] m_fwd_frames  [0:SUBS-1];
reg [35:0] m_fwd_bytes   [0:SUBS-1];
reg [26:0] m_drop_frames [0:SUBS-1];
reg [35:0] m_drop_bytes  [0:SUBS-1];
reg        m_unsure      [0:SUBS-1];
integer    m_touch       [0:SUBS-1];
reg        m_count_unsure[0:SUBS-1];
reg        m_control = 1'b0;
reg [11:0] m_index = 0, m_bind_action = 0;
reg [10:0] m_stage_cir = 0, m_stage_pir = 0;
reg [26:0] m_stage_burst = 0;
reg [31:0] m_latch [0:5];
integer    pass_end = 0;
integer    reset_release = 0;

// event records, by dispatch order
reg [`EVENT_W-1:0] q_event    [0:RECORDS-1];
reg [19:0]         q_arrival  [0:RECORDS-1];
reg [10:0]         q_len      [0:RECORDS-1];
reg [11:0]         q_action   [0:RECORDS-1];
reg [1:0]          q_color    [0:RECORDS-1];
reg                q_no_entry [0:RECORDS-1];
reg                send_no_entry = 1'b0;
integer            q_not_before [0:RECORDS-1];
integer            e_sub      [0:RECORDS-1];
reg [1:0]          e_color    [0:RECORDS-1];
reg [2:0]          e_status   [0:RECORDS-1];
reg                e_deferred [0:RECORDS-1];
reg                e_lost     [0:RECORDS-1];
integer            e_acc      [0:RECORDS-1];
integer            e_done     [0:RECORDS-1];
reg [1:0]          e_obs_color  [0:RECORDS-1];
reg [2:0]          e_obs_status [0:RECORDS-1];
reg [11:0]         e_tick       [0:RECORDS-1];
integer q_head = 0, q_tail = 0, done_count = 0;

// expected statistics increments, in order
reg [8:0]  s_id    [0:STATQ-1];
reg [10:0] s_bytes [0:STATQ-1];
integer    s_rec   [0:STATQ-1];
integer    s_put = 0, s_get = 0;

// deferred window: events of one subscriber or action around a register write, judged once
// they are all complete; no other event may be metered meanwhile
integer win_sub = -1;
integer win_action = -1;
integer win_count = 0;
integer win_list [0:63];
integer win_stats = 0;
reg [8:0]  win_stat_id    [0:63];
reg [10:0] win_stat_bytes [0:63];

// measurements
integer stall_cycles = 0;
integer stall_log [0:255];
integer stall_logged = 0;
integer accepted_in_test = 0;
integer max_ack = 0;
integer ack_count = 0;
integer done_hold_bad = 0;
reg     done_random = 1'b0;
integer done_random_pct = 30;
reg     watch_stalls = 1'b0;
reg     watch_bubbles = 1'b0;
integer bubble_from = 0;
integer bubble_log [0:255];
integer bubbles = 0;

// arrival tick and charge in units
function [11:0] arrival_tick;
    input [19:0] arrival;
    input [31:0] now_time;
    input [4:0]  shift;
    reg   [19:0] age_low;
    reg   [31:0] full;
    begin
        age_low = now_time[19:0] - arrival;
        full = now_time - {{12{age_low[19]}}, age_low};
        arrival_tick = full >> shift;
    end
endfunction

function [11:0] charge_units;
    input [10:0] len;
    input [3:0]  shift_field;
    integer s;
    begin
        s = shift_field > 10 ? 10 : shift_field;
        charge_units = ((len + 4) + (1 << s) - 1) >> s;
    end
endfunction

// meters one frame on the given state; every argument after the inputs is updated
task meter;
    input  [48:0] prof;
    input  [10:0] len;
    input  [1:0]  cin;
    input  [11:0] now;
    inout  [1:0]  age;
    inout  [11:0] ts;
    inout  [10:0] tc;
    inout  [10:0] tp;
    output [1:0]  cout;
    output        drop;
    integer n, d, c, p, cbs, pbs, cir, pir;
    begin
        cir = prof[43:33];
        cbs = prof[32:22];
        pir = prof[21:11];
        pbs = prof[10:0];
        n = charge_units(len, prof[47:44]);
        d = (now - ts) & 12'hfff;
        if (age >= 2) begin
            c = cbs;
            p = pbs;
            ts = now;
        end else if (d >= 2048) begin
            c = tc;
            p = tp;
        end else begin
            c = tc + cir * d;
            p = tp + pir * d;
            if (c > cbs) c = cbs;
            if (p > pbs) p = pbs;
            ts = now;
        end
        if (cin == RED || p < n)
            cout = RED;
        else if (cin == YELLOW || c < n) begin
            cout = YELLOW;
            p = p - n;
        end else begin
            cout = GREEN;
            p = p - n;
            c = c - n;
        end
        age = 2'd0;
        tc = c;
        tp = p;
        drop = cout == RED && prof[48];
    end
endtask

task count_frame;
    input integer sub;
    input         drop;
    input [10:0]  len;
    begin
        if (drop) begin
            m_drop_frames[sub] = m_drop_frames[sub] + 1;
            m_drop_bytes[sub]  = m_drop_bytes[sub] + len;
        end else begin
            m_fwd_frames[sub] = m_fwd_frames[sub] + 1;
            m_fwd_bytes[sub]  = m_fwd_bytes[sub] + len;
        end
    end
endtask

task push_stat;
    input [8:0]  id;
    input [10:0] bytes;
    input integer rec;
    begin
        s_id[s_put % STATQ]    = id;
        s_bytes[s_put % STATQ] = bytes;
        s_rec[s_put % STATQ]   = rec;
        s_put = s_put + 1;
    end
endtask

// dispatch accepted: the reference meters it at once, in dispatch order
task on_accept;
    input integer i;
    reg   [12:0] binding;
    reg   [1:0]  age, cout;
    reg   [11:0] ts;
    reg   [10:0] tc, tp;
    reg          drop;
    integer      sub;
    begin
        e_acc[i] = cycle;
        e_deferred[i] = 1'b0;
        e_lost[i] = 1'b0;
        binding = m_bind[q_action[i]];
        e_tick[i] = arrival_tick(q_arrival[i], time_now, tick_shift);
        accepted_in_test = accepted_in_test + 1;
        if (q_action[i] == win_action || (m_control && binding[12] && !q_no_entry[i] && binding[11:0] == win_sub)) begin
            if (win_count < 64) win_list[win_count] = i;
            win_count = win_count + 1;
        end
        if (q_action[i] == win_action) begin
            e_sub[i] = -1;
            e_deferred[i] = 1'b1;
        end else if (!m_control || !binding[12] || q_no_entry[i]) begin
            e_sub[i]    = -1;
            e_color[i]  = q_color[i];
            e_status[i] = `ST_OK;
        end else begin
            sub = binding[11:0];
            e_sub[i] = sub;
            if (sub == win_sub || q_action[i] == win_action) begin
                e_deferred[i] = 1'b1;
            end else begin
                if (m_unsure[sub])
                    fail($sformatf("testbench: event %0d on subscriber %0d whose state is not known", i, sub));
                // the reference leaves the sweep out, which holds while no subscriber idles for a period
                if (m_age[sub] < 2 && m_touch[sub] > reset_release && cycle - m_touch[sub] > SWEEP_PERIOD / 2)
                    fail($sformatf("testbench: subscriber %0d idle for %0d cycles", sub, cycle - m_touch[sub]));
                m_touch[sub] = cycle;
                age = m_age[sub];
                ts = m_ts[sub];
                tc = m_tc[sub];
                tp = m_tp[sub];
                meter(m_prof[sub], q_len[i], q_color[i], e_tick[i], age, ts, tc, tp, cout, drop);
                m_age[sub] = age;
                m_ts[sub] = ts;
                m_tc[sub] = tc;
                m_tp[sub] = tp;
                e_color[i]  = cout;
                e_status[i] = drop ? `ST_DROP : `ST_OK;
                count_frame(sub, drop, q_len[i]);
                push_stat(`STAT_SUBSCRIBER_BASE + 3 * q_color[i] + cout, q_len[i], i);
                // the restart pass may reach this subscriber before or after the frame
                if (cycle < pass_end) m_unsure[sub] = 1'b1;
            end
        end
    end
endtask

task on_done;
    integer i;
    begin
        i = done_count;
        if (i >= q_head) begin
            fail($sformatf("completion of event %0d with nothing in flight", done_event));
        end else begin
            e_done[i] = cycle;
            e_obs_color[i] = done_color;
            e_obs_status[i] = done_status;
            if (done_event !== q_event[i])
                fail($sformatf("completion out of order: event %0d, expected %0d (record %0d)", done_event, q_event[i], i));
            else if (!e_deferred[i] && (done_color !== e_color[i] || done_status !== e_status[i]))
                fail($sformatf("record %0d (action %0d sub %0d len %0d in %0d tick %0d): colour %0d status %0d, expected colour %0d status %0d",
                               i, q_action[i], e_sub[i], q_len[i], q_color[i], e_tick[i], done_color, done_status,
                               e_color[i], e_status[i]));
            done_count = done_count + 1;
        end
    end
endtask

task on_stat;
    integer k;
    begin
        if (win_sub >= 0 || win_action >= 0) begin
            if (win_stats < 64) begin
                win_stat_id[win_stats] = stat_id;
                win_stat_bytes[win_stats] = stat_bytes;
            end
            win_stats = win_stats + 1;
        end else if (s_get >= s_put) begin
            fail($sformatf("statistics increment id %0d bytes %0d not expected", stat_id, stat_bytes));
        end else begin
            k = s_get % STATQ;
            if (stat_id !== s_id[k] || stat_bytes !== s_bytes[k])
                fail($sformatf("statistics increment id %0d bytes %0d, expected id %0d bytes %0d (record %0d)",
                               stat_id, stat_bytes, s_id[k], s_bytes[k], s_rec[k]));
            s_get = s_get + 1;
        end
    end
endtask

// monitor and driver: sample at the rising edge, drive just after it
reg        prev_done_wait = 1'b0;
reg [13:0] prev_done_word = 0;
always @(posedge clk) begin
    if (rst_n) begin
        if (disp_valid && disp_ready) begin
            on_accept(q_head);
            q_head = q_head + 1;
        end else if (disp_valid && watch_stalls) begin
            if (stall_logged < 256) stall_log[stall_logged] = cycle;
            stall_logged = stall_logged + 1;
            stall_cycles = stall_cycles + 1;
        end
        // a cycle without a completion while the worker is full and every completion is taken
        if (watch_bubbles && !done_valid && done_count > bubble_from && q_head < q_tail && done_count < q_head) begin
            if (bubbles < 256) bubble_log[bubbles] = cycle;
            bubbles = bubbles + 1;
        end
        if (prev_done_wait && (!done_valid || {done_event, done_status, done_color} !== prev_done_word))
            done_hold_bad = done_hold_bad + 1;
        prev_done_wait = done_valid && !done_ready;
        prev_done_word = {done_event, done_status, done_color};
        if (done_valid && done_ready) on_done;
        if (stat_valid) on_stat;
    end else begin
        prev_done_wait = 1'b0;
        if (disp_ready !== 1'b0) fail("disp_ready not low in reset");
        if (done_valid !== 1'b0) fail("done_valid not low in reset");
        if (stat_valid !== 1'b0) fail("stat_valid not low in reset");
        if (rb_ack !== 1'b0) fail("rb_ack not low in reset");
    end

    if (q_head < q_tail && cycle + 1 >= q_not_before[q_head]) begin
        disp_valid <= #1 1'b1;
        disp_event <= #1 q_event[q_head];
        disp_data  <= #1 {q_no_entry[q_head], q_arrival[q_head], q_len[q_head], q_action[q_head], q_color[q_head]};
    end else begin
        disp_valid <= #1 1'b0;
        disp_data  <= #1 {$random(seed)};
    end
    done_ready <= #1 done_random ? ($unsigned($random(seed)) % 100 >= done_random_pct) : 1'b1;
end

// an event_clk reset discards the events in flight and the increments not yet written
integer lost_from = 0, lost_to = 0, maybe_from = 0;
always @(negedge rst_n) begin : reset_model
    integer k;
    lost_from = done_count;
    lost_to = q_head;
    for (k = done_count; k < q_head; k = k + 1) e_lost[k] = 1'b1;
    done_count = q_head;
    s_get = s_put;
    for (k = 0; k < SUBS; k = k + 1) begin
        m_age[k] = 2'd3;
        m_unsure[k] = 1'b0;
    end
    // increments of recent frames may be lost: those counts are taken back and settled by a read
    maybe_from = lost_to;
    for (k = lost_to - 1; k >= 0 && (e_lost[k] || e_acc[k] + COUNT_LAG > cycle); k = k - 1)
        maybe_from = k;
    for (k = maybe_from; k < lost_to; k = k + 1)
        if (e_sub[k] >= 0 && !e_deferred[k]) begin
            m_count_unsure[e_sub[k]] = 1'b1;
            if (e_status[k] == `ST_DROP) begin
                m_drop_frames[e_sub[k]] = m_drop_frames[e_sub[k]] - 1;
                m_drop_bytes[e_sub[k]]  = m_drop_bytes[e_sub[k]] - q_len[k];
            end else begin
                m_fwd_frames[e_sub[k]] = m_fwd_frames[e_sub[k]] - 1;
                m_fwd_bytes[e_sub[k]]  = m_fwd_bytes[e_sub[k]] - q_len[k];
            end
        end
    m_control = 1'b0;
    m_index = 0;
    m_bind_action = 0;
    m_stage_cir = 0;
    m_stage_pir = 0;
    m_stage_burst = 0;
    for (k = 0; k < 6; k = k + 1) m_latch[k] = 0;
    pass_end = NEVER;
    win_sub = -1;
    rb_valid <= 1'b0;
end

always @(posedge rst_n) begin
    reset_release = cycle;
    pass_end = cycle + PASS_CYCLES + PASS_MARGIN;
end

// register bus master: request after a rising edge, acknowledge seen at the falling edge
reg        commit_deferred = 1'b0;
reg [48:0] commit_profile;
integer    last_req = 0, last_ack = 0;

task rb_access;
    input         write;
    input  [11:0] off;
    input  [31:0] wdata;
    output [31:0] rdata;
    output        acked;
    integer waited;
    begin
        @(posedge clk);
        rb_valid <= #1 1'b1;
        rb_write <= #1 write;
        rb_addr  <= #1 `RB_POLICE + off;
        rb_wdata <= #1 wdata;
        last_req = cycle + 1;
        waited = 0;
        @(negedge clk);
        while (rst_n && !rb_ack && waited < 200) begin
            @(negedge clk);
            waited = waited + 1;
        end
        acked = rst_n && rb_ack;
        rdata = rb_rdata;
        rb_valid <= #1 1'b0;
        last_ack = cycle - 1;
        if (acked) begin
            ack_count = ack_count + 1;
            if (waited + 1 > max_ack) max_ack = waited + 1;
            if (waited + 1 > ACK_BOUND)
                fail($sformatf("register access to %h acknowledged after %0d cycles", off, waited + 1));
            if (write) model_write(off, wdata);
            else if (off == R_FWD_FRAMES) latch_model;
        end else if (rst_n)
            fail($sformatf("register access to %h never acknowledged", off));
    end
endtask

task latch_model;
    begin
        m_latch[0] = m_fwd_frames[m_index];
        m_latch[1] = m_fwd_bytes[m_index][31:0];
        m_latch[2] = m_fwd_bytes[m_index][35:32];
        m_latch[3] = m_drop_frames[m_index];
        m_latch[4] = m_drop_bytes[m_index][31:0];
        m_latch[5] = m_drop_bytes[m_index][35:32];
    end
endtask

task model_write;
    input [11:0] off;
    input [31:0] wdata;
    reg   [48:0] prof;
    begin
        prof = {wdata[8], wdata[3:0], m_stage_cir, m_stage_burst[10:0], m_stage_pir, m_stage_burst[26:16]};
        case (off)
            R_CONTROL:     m_control = wdata[0];
            R_INDEX:       m_index = wdata[11:0];
            R_CIR:         m_stage_cir = wdata[10:0];
            R_PIR:         m_stage_pir = wdata[10:0];
            R_BURST:       m_stage_burst = {wdata[26:16], 5'd0, wdata[10:0]};
            R_BIND_ACTION: m_bind_action = wdata[11:0];
            R_BIND:        m_bind[m_bind_action] = {wdata[31], wdata[11:0]};
            R_UNIT:
                if (commit_deferred) begin
                    commit_profile = prof;
                end else begin
                    m_prof[m_index] = prof;
                    m_age[m_index] = 2'd3;
                    m_unsure[m_index] = 1'b0;
                end
            default: ;
        endcase
    end
endtask

// value a read must return when no frame of the addressed subscriber is in flight
function [31:0] model_read;
    input [11:0] off;
    reg   [48:0] prof;
    reg   [12:0] binding;
    begin
        prof = m_prof[m_index];
        binding = m_bind[m_bind_action];
        case (off)
            R_CONTROL:     model_read = {31'd0, m_control};
            R_INDEX:       model_read = {20'd0, m_index};
            R_CIR:         model_read = {21'd0, prof[43:33]};
            R_PIR:         model_read = {21'd0, prof[21:11]};
            R_BURST:       model_read = {5'd0, prof[10:0], 5'd0, prof[32:22]};
            R_UNIT:        model_read = {23'd0, prof[48], 4'd0, prof[47:44]};
            R_BIND_ACTION: model_read = {20'd0, m_bind_action};
            R_BIND:        model_read = {binding[12], 19'd0, binding[11:0]};
            R_FWD_FRAMES:  model_read = m_fwd_frames[m_index];
            R_FWD_LO:      model_read = m_latch[1];
            R_FWD_HI:      model_read = m_latch[2];
            R_DROP_FRAMES: model_read = m_latch[3];
            R_DROP_LO:     model_read = m_latch[4];
            R_DROP_HI:     model_read = m_latch[5];
            default:       model_read = 32'd0;
        endcase
    end
endfunction

task reg_write;
    input [11:0] off;
    input [31:0] data;
    reg   [31:0] rdata;
    reg          acked;
    begin
        rb_access(1'b1, off, data, rdata, acked);
    end
endtask

task reg_read;
    input  [11:0] off;
    output [31:0] data;
    reg           acked;
    begin
        rb_access(1'b0, off, 32'd0, data, acked);
    end
endtask

task reg_expect;
    input [11:0] off;
    reg   [31:0] expected, got;
    begin
        expected = model_read(off);
        reg_read(off, got);
        // a unit shift above 10 is used as 10, so either form may be kept
        if (off == R_UNIT && expected[3:0] > 10 && got == {expected[31:4], 4'd10})
            got = expected;
        if (got !== expected)
            fail($sformatf("read of %h (index %0d, action %0d): %h, expected %h", off, m_index, m_bind_action, got, expected));
    end
endtask

task set_index;
    input integer sub;
    begin
        if (m_index != sub) reg_write(R_INDEX, sub);
    end
endtask

task set_profile;
    input integer sub;
    input         red_drop;
    input [3:0]   shift;
    input [10:0]  cir, cbs, pir, pbs;
    begin
        set_index(sub);
        reg_write(R_CIR, cir);
        reg_write(R_PIR, pir);
        reg_write(R_BURST, {5'd0, pbs, 5'd0, cbs});
        reg_write(R_UNIT, {23'd0, red_drop, 4'd0, shift});
    end
endtask

task bind_action;
    input integer action;
    input integer sub;
    input         bound;
    begin
        if (m_bind_action != action) reg_write(R_BIND_ACTION, action);
        reg_write(R_BIND, {bound, 19'd0, sub[11:0]});
    end
endtask

// reads the six counter words of one subscriber through the latch
task read_counters;
    input  integer sub;
    output [26:0] fwd_frames;
    output [35:0] fwd_bytes;
    output [26:0] drop_frames;
    output [35:0] drop_bytes;
    reg    [31:0] word, low;
    begin
        set_index(sub);
        reg_read(R_FWD_FRAMES, word);
        fwd_frames = word[26:0];
        if (word[31:27] != 0) fail($sformatf("SUB_FWD_FRAMES bits 31:27 set: %h", word));
        reg_read(R_FWD_LO, low);
        reg_read(R_FWD_HI, word);
        fwd_bytes = {word[3:0], low};
        if (word[31:4] != 0) fail($sformatf("SUB_FWD_BYTES_HI bits 31:4 set: %h", word));
        reg_read(R_DROP_FRAMES, word);
        drop_frames = word[26:0];
        if (word[31:27] != 0) fail($sformatf("SUB_DROP_FRAMES bits 31:27 set: %h", word));
        reg_read(R_DROP_LO, low);
        reg_read(R_DROP_HI, word);
        drop_bytes = {word[3:0], low};
        if (word[31:4] != 0) fail($sformatf("SUB_DROP_BYTES_HI bits 31:4 set: %h", word));
    end
endtask

task check_counters;
    input integer sub;
    reg   [26:0] ff, df;
    reg   [35:0] fb, db;
    begin
        read_counters(sub, ff, fb, df, db);
        if (m_count_unsure[sub])
            fail($sformatf("testbench: counters of subscriber %0d not settled", sub));
        else if (ff !== m_fwd_frames[sub] || fb !== m_fwd_bytes[sub] || df !== m_drop_frames[sub] || db !== m_drop_bytes[sub])
            fail($sformatf("counters of subscriber %0d: forwarded %0d/%0d dropped %0d/%0d, expected %0d/%0d and %0d/%0d",
                           sub, ff, fb, df, db, m_fwd_frames[sub], m_fwd_bytes[sub], m_drop_frames[sub], m_drop_bytes[sub]));
    end
endtask

// events
integer next_event = 0;

task send;
    input integer action;
    input [10:0]  len;
    input [1:0]   cin;
    input [19:0]  arrival;
    input integer not_before;
    begin
        q_event[q_tail]      = next_event % `EVENTS;
        q_arrival[q_tail]    = arrival;
        q_len[q_tail]        = len;
        q_action[q_tail]     = action;
        q_color[q_tail]      = cin;
        q_no_entry[q_tail]   = send_no_entry;
        q_not_before[q_tail] = not_before;
        e_sub[q_tail]        = -1;
        e_deferred[q_tail]   = 1'b0;
        e_lost[q_tail]       = 1'b0;
        e_acc[q_tail]        = NEVER;
        e_done[q_tail]       = NEVER;
        next_event = next_event + 1;
        q_tail = q_tail + 1;
        if (q_tail >= RECORDS) $fatal(1, "testbench record space exhausted");
    end
endtask

// arrival of a frame whose first word was read `ago` cycles before now
function [19:0] arrival_ago;
    input integer ago;
    begin
        arrival_ago = time_now - ago;
    end
endfunction

// arrival inside tick `tick` (12-bit tick number near the current time) at cycle `phase` of it
function [19:0] arrival_in_tick;
    input [11:0]  tick;
    input integer phase;
    reg   [31:0]  full;
    reg   [11:0]  here;
    integer       back;
    begin
        here = time_now >> TICK_SHIFT;
        back = (here - tick) & 12'hfff;
        if (back >= 2048) back = back - 4096;
        full = ({time_now[31:TICK_SHIFT], {TICK_SHIFT{1'b0}}}) - (back << TICK_SHIFT) + phase;
        // never in the future, never near the far edge of the arrival window
        if ($signed(time_now - full) < 4) full = time_now - 4;
        if ($signed(time_now - full) > 520000) full = time_now - 520000;
        arrival_in_tick = full[19:0];
    end
endfunction

function [11:0] tick_now;
    input dummy;
    begin
        tick_now = time_now >> TICK_SHIFT;
    end
endfunction

task automatic wait_cycles;
    input integer n;
    begin
        repeat (n) @(posedge clk);
    end
endtask

task automatic wait_until;
    input integer when;
    begin
        while (cycle < when) @(posedge clk);
    end
endtask

task wait_idle;
    integer limit;
    begin
        limit = cycle + 200000;
        while ((q_head < q_tail || done_count < q_head || s_get < s_put) && cycle < limit) @(posedge clk);
        // a late increment would show up here
        wait_cycles(8);
        if (q_head < q_tail || done_count < q_head || s_get < s_put)
            fail($sformatf("not idle: %0d to dispatch, %0d in flight, %0d statistics increments missing",
                           q_tail - q_head, q_head - done_count, s_put - s_get));
    end
endtask

task wait_pass;
    begin
        wait_until(pass_end);
    end
endtask

task do_reset;
    input integer cycles;
    begin
        @(posedge clk);
        #3 rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #1 rst_n = 1'b1;
    end
endtask

task begin_test;
    input string name;
    begin
        test_name = name;
        test_note = "";
        test_errors = 0;
        test_t0 = cycle;
        accepted_in_test = 0;
        done_random = 1'b0;
        watch_stalls = 1'b0;
        done_hold_bad = 0;
        $display("-- %0s", name);
        wait_pass;
    end
endtask

task end_test;
    begin
        if (done_hold_bad > 0)
            fail($sformatf("completion changed or withdrawn while done_ready was low, %0d times", done_hold_bad));
        if (test_errors == 0) begin
            tests_passed = tests_passed + 1;
            $display("PASS %0s (%0d events, %0d cycles%0s)", test_name, accepted_in_test, cycle - test_t0, test_note);
        end else begin
            tests_failed = tests_failed + 1;
            $display("FAIL %0s (%0d errors): %0s", test_name, test_errors, first_error);
        end
    end
endtask

// common set-ups
task use_sub;
    input integer sub;
    input         red_drop;
    input [3:0]   shift;
    input [10:0]  cir, cbs, pir, pbs;
    begin
        set_profile(sub, red_drop, shift, cir, cbs, pir, pbs);
        if (m_bind[sub] !== {1'b1, sub[11:0]}) bind_action(sub, sub, 1'b1);
    end
endtask

task control_on;
    begin
        if (!m_control) reg_write(R_CONTROL, 32'd1);
    end
endtask

function integer urand;
    input integer range;
    begin
        urand = $unsigned($random(seed)) % range;
    end
endfunction

// registers: reset values, bit masks, staging and read-back
task test_registers;
    integer k;
    reg [31:0] word;
    begin
        begin_test("registers");
        do_reset(4);
        wait_cycles(2);
        reg_expect(R_CONTROL);
        reg_expect(R_INDEX);
        reg_expect(R_BIND_ACTION);
        reg_expect(R_CIR);
        reg_expect(R_PIR);
        reg_expect(R_BURST);
        reg_expect(R_UNIT);
        reg_expect(R_BIND);
        reg_expect(R_FWD_LO);
        reg_expect(R_DROP_FRAMES);
        reg_expect(R_FWD_FRAMES);
        for (k = 1; k < 6; k = k + 1) reg_expect(R_FWD_FRAMES + 4 * k);
        reg_expect(12'h838);
        reg_expect(12'hFFC);

        reg_write(R_CONTROL, 32'hffff_ffff);
        reg_expect(R_CONTROL);
        reg_write(R_CONTROL, 32'hffff_fffe);
        reg_expect(R_CONTROL);
        reg_write(R_INDEX, 32'hffff_fabc);
        reg_expect(R_INDEX);
        reg_write(R_BIND_ACTION, 32'h1234_5f0e);
        reg_expect(R_BIND_ACTION);
        reg_write(12'h838, 32'hffff_ffff);
        reg_expect(12'h838);

        // staged fields are not visible until the commit
        reg_write(R_CIR, 32'hffff_f801 | 32'h7fe);
        reg_write(R_PIR, 32'h5555_5555);
        reg_write(R_BURST, 32'hffff_ffff);
        reg_expect(R_CIR);
        reg_expect(R_BURST);
        reg_write(R_UNIT, 32'hffff_ffff);
        reg_expect(R_CIR);
        reg_expect(R_PIR);
        reg_expect(R_BURST);
        reg_expect(R_UNIT);
        reg_write(R_INDEX, 32'h0000_0abd);
        reg_expect(R_CIR);
        reg_expect(R_UNIT);
        reg_write(R_INDEX, 32'h0000_0abc);
        reg_write(R_CIR, 32'h0000_0123);
        reg_write(R_UNIT, 32'h0000_0105);
        reg_expect(R_CIR);
        reg_expect(R_PIR);
        reg_expect(R_BURST);
        reg_expect(R_UNIT);

        // bindings of a few actions, and a zero profile left for the chaining test
        for (k = 0; k < 6; k = k + 1) begin
            bind_action(3700 + k, 3 * k + 1000, k[0]);
            reg_expect(R_BIND);
        end
        reg_write(R_BIND_ACTION, 3700);
        reg_expect(R_BIND);
        reg_write(R_BIND, 32'hffff_ffff);
        reg_expect(R_BIND);
        reg_write(R_BIND, 32'h0000_0000);
        reg_expect(R_BIND);
        set_index(12'habc);
        reg_write(R_BURST, 0);
        reg_write(R_CIR, 0);
        reg_write(R_PIR, 0);
        reg_write(R_UNIT, 0);
        reg_expect(R_UNIT);
        end_test;
    end
endtask

// colour-aware chaining for every input colour, level state and red drop
task test_chaining;
    integer cin, level, drop, sub, k, t;
    reg [10:0] cbs, pbs;
    begin
        begin_test("chaining");
        wait_pass;
        control_on;
        for (cin = 0; cin < 3; cin = cin + 1)
            for (level = 0; level < 3; level = level + 1)
                for (drop = 0; drop < 2; drop = drop + 1) begin
                    sub = 100 + 6 * cin + 2 * level + drop;
                    cbs = level == 0 ? 150 : 50;
                    pbs = level == 2 ? 50 : 150;
                    use_sub(sub, drop, 4'd0, 11'd1, cbs, 11'd1, pbs);
                    t = tick_now(0);
                    send(sub, 96, cin, arrival_in_tick(t, 5), 0);
                    send(sub, 20, GREEN, arrival_in_tick(t, 9), 0);
                    send(sub, 40, YELLOW, arrival_in_tick(t, 9), 0);
                    send(sub, 30, GREEN, arrival_in_tick(t, 9), 0);
                    wait_idle;
                    check_counters(sub);
                end

        // unmetered: an unbound action, then a bound one with the switch off
        for (cin = 0; cin < 3; cin = cin + 1) send(3800, 100 + cin, cin, arrival_ago(30), 0);
        wait_idle;
        reg_write(R_CONTROL, 0);
        for (cin = 0; cin < 3; cin = cin + 1) send(100, 64, cin, arrival_ago(30), 0);
        for (cin = 0; cin < 3; cin = cin + 1) send(117, 64, cin, arrival_ago(30), 0);
        wait_idle;
        check_counters(100);
        check_counters(117);
        reg_write(R_CONTROL, 1);
        send(100, 64, GREEN, arrival_ago(30), 0);
        send(117, 64, GREEN, arrival_ago(30), 0);
        wait_idle;
        check_counters(100);
        check_counters(117);

        // events without a flow entry pass unmetered on a bound action
        send_no_entry = 1'b1;
        for (cin = 0; cin < 3; cin = cin + 1) send(100, 64, cin, arrival_ago(30), 0);
        for (cin = 0; cin < 3; cin = cin + 1) send(117, 64, cin, arrival_ago(30), 0);
        send_no_entry = 1'b0;
        send(100, 64, GREEN, arrival_ago(30), 0);
        wait_idle;
        check_counters(100);
        check_counters(117);

        // a bound subscriber with a zero profile marks every frame red
        bind_action(3701, 3001, 1'b1);
        set_index(3001);
        reg_write(R_CIR, 0);
        reg_write(R_PIR, 0);
        reg_write(R_BURST, 0);
        reg_write(R_UNIT, 0);
        for (cin = 0; cin < 3; cin = cin + 1) send(3701, 0, cin, arrival_ago(30), 0);
        send(3701, 2047, GREEN, arrival_ago(30), 0);
        wait_idle;
        reg_write(R_UNIT, 32'h100);
        for (k = 0; k < 3; k = k + 1) send(3701, 1, k, arrival_ago(30), 0);
        wait_idle;
        check_counters(3001);
        reg_write(R_BIND_ACTION, 3701);
        reg_write(R_BIND, 0);
        end_test;
    end
endtask

// unit shift and charge: n = ceil((L + 4) / 2^s) at the boundaries, s above 10 taken as 10
task test_units;
    integer s, se, k, variant, sub;
    integer lens [0:9];
    integer n, len;
    begin
        begin_test("units");
        control_on;
        for (s = 0; s < 16; s = s + 1) begin
            se = s > 10 ? 10 : s;
            sub = 300 + s;
            lens[0] = 0;
            lens[1] = 1;
            lens[2] = 60;
            lens[3] = 1514;
            lens[4] = 2047;
            lens[5] = (1 << se) - 4 < 0 ? 0 : (1 << se) - 4;
            lens[6] = (1 << se) - 3 < 0 ? 1 : (1 << se) - 3;
            lens[7] = 3 * (1 << se) - 4 > 2047 ? 2044 : 3 * (1 << se) - 4;
            lens[8] = lens[7] + 1;
            lens[9] = 500 + 37 * s;
            for (k = 0; k < 10; k = k + 1)
                for (variant = 0; variant < 3; variant = variant + 1) begin
                    len = lens[k];
                    n = charge_units(len, s);
                    if (n > 2047) n = 2047;
                    // green needs n in both buckets, yellow one unit short in the committed one
                    if (variant == 0) use_sub(sub, 1'b1, s, 11'd1, n, 11'd1, n);
                    else if (variant == 1) use_sub(sub, 1'b1, s, 11'd1, n - 1, 11'd1, n);
                    else use_sub(sub, 1'b1, s, 11'd1, n, 11'd1, n - 1);
                    send(sub, len, GREEN, arrival_ago(20), 0);
                    send(sub, 0, GREEN, arrival_ago(20), 0);
                    wait_idle;
                end
            check_counters(sub);
        end
        end_test;
    end
endtask

// refill by elapsed ticks, late frames and age
integer v_tick [0:63];
task test_refill;
    integer k, sub, step, late, i, base_tick;
    reg [11:0] t;
    begin
        begin_test("refill");
        control_on;

        // directed: refill after whole ticks, late frames one and 17 ticks behind ts
        base_tick = tick_now(0) - 100;
        use_sub(440, 1'b0, 4'd0, 11'd7, 11'd2000, 11'd13, 11'd2040);
        send(440, 1996, GREEN, arrival_in_tick(base_tick, 100), 0);
        send(440, 10, GREEN, arrival_in_tick(base_tick + 1, 0), 0);
        send(440, 10, GREEN, arrival_in_tick(base_tick, 4095), 0);
        send(440, 10, GREEN, arrival_in_tick(base_tick - 16, 7), 0);
        send(440, 4, GREEN, arrival_in_tick(base_tick + 4, 1), 0);
        send(440, 4, GREEN, arrival_in_tick(base_tick + 3, 1), 0);
        send(440, 4, GREEN, arrival_in_tick(base_tick + 4 - 17, 1), 0);
        send(440, 30, GREEN, arrival_in_tick(base_tick + 90, 1), 0);
        send(440, 1000, GREEN, arrival_in_tick(base_tick + 90, 1), 0);
        send(440, 1000, YELLOW, arrival_in_tick(base_tick + 91, 1), 0);
        wait_idle;
        // a late frame on full buckets takes its own tick as ts
        use_sub(441, 1'b1, 4'd2, 11'd3, 11'd1000, 11'd5, 11'd1200);
        send(441, 2000, GREEN, arrival_in_tick(base_tick + 50, 9), 0);
        send(441, 2000, GREEN, arrival_in_tick(base_tick + 33, 9), 0);
        send(441, 2000, GREEN, arrival_in_tick(base_tick + 50, 9), 0);
        send(441, 2000, GREEN, arrival_in_tick(base_tick + 49, 9), 0);
        send(441, 1500, GREEN, arrival_in_tick(base_tick + 99, 9), 0);
        send(441, 1500, GREEN, arrival_in_tick(base_tick + 100, 9), 0);
        wait_idle;
        check_counters(440);
        check_counters(441);

        // random: 32 subscribers, ticks moving on by 0 to 9 and sometimes back
        base_tick = tick_now(0) - 120;
        for (sub = 0; sub < 32; sub = sub + 1) begin
            use_sub(400 + sub, urand(2), urand(12), 1 + urand(sub < 8 ? 2047 : 40), 1 + urand(2047),
                    1 + urand(sub < 8 ? 2047 : 60), 1 + urand(2047));
            v_tick[sub] = base_tick + urand(4);
        end
        for (k = 0; k < 1500; k = k + 1) begin
            sub = urand(32);
            step = urand(10);
            late = urand(8) == 0;
            if (late) t = v_tick[sub] - (urand(2) ? 1 : (urand(2) ? 17 : urand(40) + 1));
            else begin
                v_tick[sub] = v_tick[sub] + (step > 6 ? step * 3 : step / 3);
                if (v_tick[sub] > tick_now(0)) v_tick[sub] = tick_now(0);
                t = v_tick[sub];
            end
            send(400 + sub, urand(4) == 0 ? urand(2048) : urand(200), urand(3), arrival_in_tick(t, urand(4096)), cycle + urand(3));
            if (urand(4) == 0) wait_cycles(1);
            if (q_tail - q_head > 32) wait_cycles(16);
        end
        wait_idle;
        for (sub = 0; sub < 32; sub = sub + 1) check_counters(400 + sub);
        end_test;
    end
endtask

// one subscriber every cycle against one at a time, mixed and distinct subscribers back to back
integer twin_len [0:63];
integer twin_color [0:63];
integer twin_tick [0:63];
task test_interlock;
    integer k, first_a, first_b, gap, max_gap, span, n, sub, stalls, visits;
    begin
        begin_test("interlock");
        control_on;
        use_sub(500, 1'b1, 4'd3, 11'd200, 11'd900, 11'd400, 11'd1500);
        use_sub(501, 1'b1, 4'd3, 11'd200, 11'd900, 11'd400, 11'd1500);
        for (k = 0; k < 64; k = k + 1) begin
            twin_len[k] = urand(3) == 0 ? urand(2048) : 40 + urand(400);
            twin_color[k] = urand(4) == 0 ? RED : urand(2);
            twin_tick[k] = tick_now(0) - 40 + k / 3 - (k % 5 == 4 ? 2 : 0);
        end
        first_a = q_tail;
        for (k = 0; k < 64; k = k + 1) begin
            send(500, twin_len[k], twin_color[k], arrival_in_tick(twin_tick[k], 100), 0);
            wait_idle;
        end
        first_b = q_tail;
        for (k = 0; k < 64; k = k + 1) send(501, twin_len[k], twin_color[k], arrival_in_tick(twin_tick[k], 100), 0);
        wait_idle;
        max_gap = 0;
        for (k = 0; k < 64; k = k + 1) begin
            if (e_obs_color[first_a + k] !== e_obs_color[first_b + k] || e_obs_status[first_a + k] !== e_obs_status[first_b + k])
                fail($sformatf("frame %0d of the sequence: colour %0d status %0d one at a time, colour %0d status %0d back to back",
                               k, e_obs_color[first_a + k], e_obs_status[first_a + k], e_obs_color[first_b + k], e_obs_status[first_b + k]));
            if (k > 0) begin
                gap = e_acc[first_b + k] - e_acc[first_b + k - 1];
                if (gap > max_gap) max_gap = gap;
            end
        end
        if (max_gap > ONE_SUB_GAP)
            fail($sformatf("one subscriber back to back: %0d cycles between two events, at most %0d allowed", max_gap, ONE_SUB_GAP));
        span = e_acc[first_b + 63] - e_acc[first_b];
        check_counters(500);
        check_counters(501);

        // a few subscribers mixed with unmetered events, completions refused at random
        for (sub = 0; sub < 6; sub = sub + 1)
            use_sub(510 + sub, sub[0], urand(6), 100 + urand(900), 600 + urand(1400), 300 + urand(1700), 1000 + urand(1047));
        for (sub = 0; sub < 64; sub = sub + 1)
            use_sub(520 + sub, 1'b1, 4'd5, 11'd50, 11'd400, 11'd100, 11'd800);
        done_random = 1'b1;
        for (k = 0; k < 2000; k = k + 1) begin
            n = urand(10);
            sub = n < 6 ? 510 + n : (n < 8 ? 520 + urand(64) : 3800 + urand(3));
            send(sub, urand(2048), urand(3), arrival_ago(urand(300000)), 0);
            if (q_tail - q_head > 64) wait_cycles(32);
        end
        wait_idle;
        done_random = 1'b0;
        for (sub = 0; sub < 6; sub = sub + 1) check_counters(510 + sub);

        // distinct subscribers: one event a cycle except the cycles that sweep visits take
        wait_cycles(4);
        stall_cycles = 0;
        stall_logged = 0;
        watch_stalls = 1'b1;
        first_a = q_tail;
        for (k = 0; k < 3000; k = k + 1) send(520 + k % 64, 60, urand(3), arrival_ago(50), 0);
        while (q_head < q_tail) @(posedge clk);
        watch_stalls = 1'b0;
        wait_idle;
        n = e_acc[first_a + 2999] - e_acc[first_a] + 1;
        visits = n / SWEEP_SPACING + 1;
        stalls = n - 3000;
        if (stalls > visits)
            fail($sformatf("distinct subscribers: 3000 events took %0d cycles, %0d more than the %0d sweep visits allow",
                           n, stalls - visits, visits));
        for (sub = 0; sub < 64; sub = sub + 1) check_counters(520 + sub);
        test_note = $sformatf(", one subscriber: 64 events in %0d cycles, largest gap %0d; distinct: 3000 events in %0d cycles",
                              span + 1, max_gap, n);
        end_test;
    end
endtask

// four ports of 64-byte frames on one red-drop subscriber
integer phase_set [0:19];
task test_four_ports;
    integer set, j, p, t0, nb, when, before_f, before_d;
    begin
        begin_test("four_ports");
        control_on;
        use_sub(600, 1'b1, 4'd3, 11'd1000, 11'd1200, 11'd1800, 11'd2047);
        for (p = 0; p < 4; p = p + 1) bind_action(3600 + p, 600, 1'b1);
        phase_set[0] = 0;  phase_set[1] = 0;  phase_set[2] = 0;  phase_set[3] = 0;
        phase_set[4] = 0;  phase_set[5] = 10; phase_set[6] = 21; phase_set[7] = 31;
        phase_set[8] = 0;  phase_set[9] = 1;  phase_set[10] = 2; phase_set[11] = 3;
        phase_set[12] = 0; phase_set[13] = 0; phase_set[14] = 21; phase_set[15] = 21;
        for (p = 16; p < 20; p = p + 1) phase_set[p] = urand(42);
        before_f = m_fwd_frames[600];
        before_d = m_drop_frames[600];
        for (set = 0; set < 5; set = set + 1) begin
            t0 = cycle + 50;
            for (j = 0; j < 150; j = j + 1)
                for (when = 0; when < 42; when = when + 1)
                    for (p = 0; p < 4; p = p + 1)
                        if (phase_set[4 * set + p] == when) begin
                            nb = t0 + 42 * j + when;
                            send(3600 + p, urand(16) == 0 ? 1514 : 60, urand(8) == 0 ? YELLOW : (urand(16) == 0 ? RED : GREEN),
                                 time_now + (nb - cycle) - 20 - urand(urand(4) == 0 ? 20000 : 1000), nb);
                        end
            wait_idle;
            check_counters(600);
        end
        test_note = $sformatf(", forwarded %0d, dropped %0d", m_fwd_frames[600] - before_f, m_drop_frames[600] - before_d);
        end_test;
    end
endtask

// profile commit at every offset around same-subscriber events
integer commit_req = 0, commit_ack = 0;
task commit_window;
    input integer sub;
    input integer offset;
    input integer spacing;
    reg   [48:0] old_prof, prof;
    reg   [1:0]  age0, age, cout, f_age;
    reg   [11:0] ts0, ts, f_ts;
    reg   [10:0] tc0, tp0, tc, tp, f_tc, f_tp;
    reg          drop, ok;
    reg   [26:0] ff, df, rff, rdf;
    reg   [35:0] fb, db, rfb, rdb;
    integer      k, j, i, t0, tk, jmin, jmax, fits, f_j;
    string       seen;
    begin
        use_sub(sub, 1'b0, 4'd0, 11'd1, 11'd300, 11'd1, 11'd300);
        tk = tick_now(0);
        send(sub, 296, GREEN, arrival_in_tick(tk, 1), 0);
        wait_idle;
        reg_write(R_CIR, 1);
        reg_write(R_PIR, 1);
        reg_write(R_BURST, {5'd0, 11'd120, 5'd0, 11'd60});
        if (m_unsure[sub]) fail($sformatf("testbench: subscriber %0d of unknown state before a commit", sub));
        old_prof = m_prof[sub];
        age0 = m_age[sub];
        ts0 = m_ts[sub];
        tc0 = m_tc[sub];
        tp0 = m_tp[sub];
        win_sub = sub;
        win_count = 0;
        win_stats = 0;
        commit_deferred = 1'b1;
        t0 = cycle + 6;
        for (k = 0; k < 8; k = k + 1) send(sub, 96, GREEN, arrival_in_tick(tk, 1), t0 + k * spacing);
        wait_until(t0 + (spacing == 0 ? 4 : spacing) + offset - 2);
        reg_write(R_UNIT, 32'h102);
        commit_req = last_req;
        commit_ack = last_ack;
        wait_idle;
        win_sub = -1;
        commit_deferred = 1'b0;
        read_counters(sub, rff, rfb, rdf, rdb);

        fits = 0;
        f_j = -1;
        jmin = 0;
        jmax = 0;
        for (k = 0; k < win_count; k = k + 1) begin
            if (e_done[win_list[k]] < commit_req) jmin = k + 1;
            if (e_acc[win_list[k]] <= commit_ack) jmax = k + 1;
        end
        for (j = 0; j <= win_count; j = j + 1) begin
            prof = old_prof;
            age = age0;
            ts = ts0;
            tc = tc0;
            tp = tp0;
            ff = m_fwd_frames[sub];
            fb = m_fwd_bytes[sub];
            df = m_drop_frames[sub];
            db = m_drop_bytes[sub];
            ok = j >= jmin && j <= jmax && win_stats == win_count;
            for (k = 0; k < win_count; k = k + 1) begin
                if (k == j) begin
                    prof = commit_profile;
                    age = 2'd3;
                end
                i = win_list[k];
                meter(prof, q_len[i], q_color[i], e_tick[i], age, ts, tc, tp, cout, drop);
                if (cout !== e_obs_color[i] || e_obs_status[i] !== (drop ? `ST_DROP : `ST_OK)) ok = 1'b0;
                if (win_stat_id[k] !== `STAT_SUBSCRIBER_BASE + 3 * q_color[i] + cout || win_stat_bytes[k] !== q_len[i]) ok = 1'b0;
                if (drop) begin
                    df = df + 1;
                    db = db + q_len[i];
                end else begin
                    ff = ff + 1;
                    fb = fb + q_len[i];
                end
            end
            if (j == win_count) begin
                prof = commit_profile;
                age = 2'd3;
            end
            if (ff !== rff || fb !== rfb || df !== rdf || db !== rdb) ok = 1'b0;
            if (ok) begin
                fits = fits + 1;
                f_j = j;
                f_age = age;
                f_ts = ts;
                f_tc = tc;
                f_tp = tp;
            end
        end
        if (fits == 0) begin
            seen = "";
            for (k = 0; k < win_count; k = k + 1)
                seen = $sformatf("%0s %0d/%0d@%0d", seen, e_obs_color[win_list[k]], e_obs_status[win_list[k]], e_acc[win_list[k]]);
            fail($sformatf("commit %0d cycles from an event (spacing %0d, request %0d, acknowledge %0d): colour/status@dispatch%0s fit no order of commit and frames (%0d to %0d frames before it)",
                           offset, spacing, commit_req, commit_ack, seen, jmin, jmax));
            m_unsure[sub] = 1'b1;
        end else begin
            m_age[sub] = f_age;
            m_ts[sub] = f_ts;
            m_tc[sub] = f_tc;
            m_tp[sub] = f_tp;
        end
        m_prof[sub] = commit_profile;
        m_fwd_frames[sub] = rff;
        m_fwd_bytes[sub] = rfb;
        m_drop_frames[sub] = rdf;
        m_drop_bytes[sub] = rdb;
        reg_expect(R_UNIT);
        reg_expect(R_BURST);
        if (!m_unsure[sub]) begin
            send(sub, 10, GREEN, arrival_in_tick(tk, 1), 0);
            send(sub, 10, GREEN, arrival_in_tick(tk + 2, 1), 0);
            wait_idle;
        end
    end
endtask

task test_commit_events;
    integer offset, mode;
    begin
        begin_test("commit_events");
        control_on;
        for (mode = 0; mode < 2; mode = mode + 1)
            for (offset = -4; offset <= 8; offset = offset + 1)
                commit_window(800 + 16 * mode + offset + 4, offset, mode == 0 ? 0 : 5);
        end_test;
    end
endtask

// a binding or switch write at every offset around events of its action
task bind_window;
    input integer mode;
    input integer offset;
    input integer spacing;
    reg   [1:0]  age [0:1];
    reg   [11:0] ts [0:1];
    reg   [10:0] tc [0:1];
    reg   [10:0] tp [0:1];
    reg   [26:0] ff [0:1];
    reg   [35:0] fb [0:1];
    reg   [26:0] df [0:1];
    reg   [35:0] db [0:1];
    reg   [1:0]  f_age [0:1];
    reg   [11:0] f_ts [0:1];
    reg   [10:0] f_tc [0:1];
    reg   [10:0] f_tp [0:1];
    reg   [26:0] rff [0:1];
    reg   [35:0] rfb [0:1];
    reg   [26:0] rdf [0:1];
    reg   [35:0] rdb [0:1];
    reg   [1:0]  a, cout;
    reg   [11:0] t;
    reg   [10:0] c, p;
    reg          drop, ok, bound_old, bound_new, bound;
    integer      k, j, i, w, n, t0, tk, jmin, jmax, fits, which_old, which_new, which;
    string       seen;
    begin
        use_sub(3871, 1'b0, 4'd0, 11'd1, 11'd2000, 11'd1, 11'd2000);
        use_sub(3872, 1'b1, 4'd0, 11'd1, 11'd50, 11'd1, 11'd50);
        bind_action(3870, 3871, 1'b1);
        reg_write(R_CONTROL, mode != 3);
        if (m_unsure[3871] || m_unsure[3872]) fail("testbench: subscriber of unknown state before a binding write");
        bound_old = 1'b1 && mode != 3;
        which_old = 0;
        bound_new = mode == 0 || mode == 3;
        which_new = mode == 0 ? 1 : 0;
        for (w = 0; w < 2; w = w + 1) begin
            age[w] = m_age[3871 + w];
            ts[w] = m_ts[3871 + w];
            tc[w] = m_tc[3871 + w];
            tp[w] = m_tp[3871 + w];
        end
        win_action = 3870;
        win_count = 0;
        win_stats = 0;
        tk = tick_now(0);
        t0 = cycle + 6;
        for (k = 0; k < 8; k = k + 1) send(3870, 96, GREEN, arrival_in_tick(tk, 1), t0 + k * spacing);
        wait_until(t0 + (spacing == 0 ? 4 : spacing) + offset - 2);
        case (mode)
            0: reg_write(R_BIND, {1'b1, 19'd0, 12'd3872});
            1: reg_write(R_BIND, 0);
            2: reg_write(R_CONTROL, 0);
            default: reg_write(R_CONTROL, 1);
        endcase
        commit_req = last_req;
        commit_ack = last_ack;
        wait_idle;
        win_action = -1;
        for (w = 0; w < 2; w = w + 1) read_counters(3871 + w, rff[w], rfb[w], rdf[w], rdb[w]);

        fits = 0;
        jmin = 0;
        jmax = 0;
        for (k = 0; k < win_count; k = k + 1) begin
            if (e_done[win_list[k]] < commit_req) jmin = k + 1;
            if (e_acc[win_list[k]] <= commit_ack) jmax = k + 1;
        end
        for (j = 0; j <= win_count; j = j + 1) begin
            for (w = 0; w < 2; w = w + 1) begin
                f_age[w] = m_age[3871 + w];
                f_ts[w] = m_ts[3871 + w];
                f_tc[w] = m_tc[3871 + w];
                f_tp[w] = m_tp[3871 + w];
                ff[w] = m_fwd_frames[3871 + w];
                fb[w] = m_fwd_bytes[3871 + w];
                df[w] = m_drop_frames[3871 + w];
                db[w] = m_drop_bytes[3871 + w];
            end
            ok = j >= jmin && j <= jmax;
            n = 0;
            for (k = 0; k < win_count; k = k + 1) begin
                i = win_list[k];
                bound = k < j ? bound_old : bound_new;
                which = k < j ? which_old : which_new;
                if (!bound) begin
                    if (e_obs_color[i] !== q_color[i] || e_obs_status[i] !== `ST_OK) ok = 1'b0;
                end else begin
                    a = f_age[which];
                    t = f_ts[which];
                    c = f_tc[which];
                    p = f_tp[which];
                    meter(m_prof[3871 + which], q_len[i], q_color[i], e_tick[i], a, t, c, p, cout, drop);
                    f_age[which] = a;
                    f_ts[which] = t;
                    f_tc[which] = c;
                    f_tp[which] = p;
                    if (e_obs_color[i] !== cout || e_obs_status[i] !== (drop ? `ST_DROP : `ST_OK)) ok = 1'b0;
                    if (n >= win_stats || win_stat_id[n] !== `STAT_SUBSCRIBER_BASE + 3 * q_color[i] + cout ||
                        win_stat_bytes[n] !== q_len[i]) ok = 1'b0;
                    n = n + 1;
                    if (drop) begin
                        df[which] = df[which] + 1;
                        db[which] = db[which] + q_len[i];
                    end else begin
                        ff[which] = ff[which] + 1;
                        fb[which] = fb[which] + q_len[i];
                    end
                end
            end
            if (n != win_stats) ok = 1'b0;
            for (w = 0; w < 2; w = w + 1)
                if (ff[w] !== rff[w] || fb[w] !== rfb[w] || df[w] !== rdf[w] || db[w] !== rdb[w]) ok = 1'b0;
            if (ok) begin
                fits = fits + 1;
                for (w = 0; w < 2; w = w + 1) begin
                    age[w] = f_age[w];
                    ts[w] = f_ts[w];
                    tc[w] = f_tc[w];
                    tp[w] = f_tp[w];
                end
            end
        end
        if (fits == 0) begin
            seen = "";
            for (k = 0; k < win_count; k = k + 1)
                seen = $sformatf("%0s %0d/%0d@%0d", seen, e_obs_color[win_list[k]], e_obs_status[win_list[k]], e_acc[win_list[k]]);
            fail($sformatf("%0s write %0d cycles from an event (spacing %0d, request %0d, acknowledge %0d): colour/status@dispatch%0s with %0d increments fit no order (%0d to %0d frames before it)",
                           mode < 2 ? "SUB_BIND" : "SUB_CONTROL", offset, spacing, commit_req, commit_ack, seen,
                           win_stats, jmin, jmax));
            m_unsure[3871] = 1'b1;
            m_unsure[3872] = 1'b1;
        end
        for (w = 0; w < 2; w = w + 1) begin
            m_age[3871 + w] = age[w];
            m_ts[3871 + w] = ts[w];
            m_tc[3871 + w] = tc[w];
            m_tp[3871 + w] = tp[w];
            m_fwd_frames[3871 + w] = rff[w];
            m_fwd_bytes[3871 + w] = rfb[w];
            m_drop_frames[3871 + w] = rdf[w];
            m_drop_bytes[3871 + w] = rdb[w];
        end
    end
endtask

task test_bind_events;
    integer offset, mode, spacing;
    begin
        begin_test("bind_events");
        for (mode = 0; mode < 4; mode = mode + 1)
            for (spacing = 0; spacing < 6; spacing = spacing + 3)
                for (offset = -4; offset <= 8; offset = offset + 1)
                    bind_window(mode, offset, spacing);
        reg_write(R_CONTROL, 1);
        end_test;
    end
endtask

// the subscriber sweep: visit spacing under load, saturation at age 3, commits around visits.
// Visits are taken to start at subscriber 0 when the restart pass ends and to go up by one.
integer visit_time = 0;
function integer visit_index;
    input integer when;
    begin
        visit_index = (when - reset_release - PASS_CYCLES) / SWEEP_SPACING;
    end
endfunction

function integer visit_at;
    input integer sub;
    begin
        visit_at = visit_time + (sub - visit_index(visit_time)) * SWEEP_SPACING;
    end
endfunction

task saturate;
    input integer events;
    integer k;
    begin
        for (k = 0; k < events; k = k + 1) send(3000 + k % 64, 60, GREEN, arrival_ago(50), 0);
    end
endtask

// one lost cycle per visit under a full load of distinct subscribers, seen as a gap in the
// completions because the worker may buffer dispatches ahead of its interlock
integer pipeline_cycles = 0;
integer visit_lo = 0, visit_hi = 0;
task measure_visits;
    integer k, spacing;
    begin
        stall_cycles = 0;
        stall_logged = 0;
        bubbles = 0;
        bubble_from = q_tail + 16;
        watch_stalls = 1'b1;
        watch_bubbles = 1'b1;
        saturate(4200);
        while (q_head < q_tail) @(posedge clk);
        watch_stalls = 1'b0;
        watch_bubbles = 1'b0;
        wait_idle;
        visit_lo = NEVER;
        visit_hi = 0;
        for (k = 1; k < bubbles && k < 256; k = k + 1) begin
            spacing = bubble_log[k] - bubble_log[k - 1];
            if (spacing < visit_lo) visit_lo = spacing;
            if (spacing > visit_hi) visit_hi = spacing;
        end
        if (bubbles < 4 || bubbles > 5)
            fail($sformatf("%0d cycles without a completion in 4,200 cycles of distinct subscribers (%0d dispatch cycles held back), expected 4 or 5 sweep visits",
                           bubbles, stall_logged));
        else if (visit_lo != SWEEP_SPACING || visit_hi != SWEEP_SPACING)
            fail($sformatf("visits spaced %0d to %0d cycles, expected %0d", visit_lo, visit_hi, SWEEP_SPACING));

        // the nominal visit lies a waiting time and the pipeline before its gap in the completions
        visit_time = bubbles > 0 ? bubble_log[0] - 4 - pipeline_cycles : reset_release + PASS_CYCLES;
    end
endtask


task test_sweep_period;
    integer k, j0;
    begin
        begin_test("sweep_period");
        do_reset(5);
        wait_cycles(1);
        control_on;
        wait_pass;

        // one whole period without load, the first visit taken at the end of the pass: after one
        // visit the refill is exact, after two both buckets are full. Probes keep 1,300 cycles
        // from the second visit, so the index may be one visit off.
        visit_time = reset_release + PASS_CYCLES;
        j0 = visit_index(cycle + 4000) + 2;
        for (k = 0; k < 6; k = k + 1) begin
            use_sub(j0 + k, 1'b0, 4'd0, k == 5 ? 11'd2 : 11'd1, 11'd2047, k == 5 ? 11'd2 : 11'd1, 11'd2047);
            send(j0 + k, 2043, GREEN, arrival_ago(10), 0);
        end
        wait_idle;
        if (cycle > visit_at(j0) - 1300) fail("testbench: set-up overran the first visit");
        wait_until(visit_at(j0) + SWEEP_PERIOD - 1300);
        m_touch[j0] = cycle;
        send(j0, 1496, GREEN, arrival_ago(10), 0);
        wait_idle;
        wait_until(visit_at(j0 + 2) + SWEEP_PERIOD + 1300);
        for (k = 1; k < 3; k = k + 1) begin
            m_touch[j0 + k] = cycle;
            m_age[j0 + k] = 2'd2;
            send(j0 + k, 1496, GREEN, arrival_ago(10), 0);
        end
        send(j0 + 2, 600, GREEN, arrival_ago(10), 0);
        wait_idle;
        if (cycle > visit_at(j0 + 5) + SWEEP_PERIOD - 1300) fail("testbench: probe of the last subscriber late");
        m_touch[j0 + 5] = cycle;
        send(j0 + 5, 1996, GREEN, arrival_ago(10), 0);
        wait_idle;
        end_test;
    end
endtask

task test_sweep;
    integer k, m, m0, o, d, g, lo, hi, first_m;
    begin
        begin_test("sweep");
        control_on;
        for (k = 1; k <= 8; k = k + 1) begin
            use_sub(k, 1'b1, 4'd0, 11'd1, 11'd2000, 11'd1, 11'd2000);
            send(k, 1996, GREEN, arrival_ago(10), 0);
        end
        for (k = 0; k < 64; k = k + 1) use_sub(3000 + k, 1'b0, 4'd5, 11'd100, 11'd500, 11'd200, 11'd900);
        wait_idle;
        do_reset(5);
        wait_cycles(1);
        control_on;
        wait_pass;

        send(3000, 60, GREEN, arrival_ago(10), 0);
        wait_idle;
        pipeline_cycles = e_done[q_tail - 1] - e_acc[q_tail - 1] - 2;
        measure_visits;
        lo = visit_lo;
        hi = visit_hi;
        test_note = $sformatf(", visit spacing %0d to %0d cycles, %0d gaps in the completions", lo, hi, bubbles);

        // subscribers 1 to 8 were visited at age 3 and must still find full buckets
        wait_until(pass_end + 10 * SWEEP_SPACING);
        for (k = 1; k <= 8; k = k + 1) send(k, 996, GREEN, arrival_ago(10), 0);
        wait_idle;

        // commits near the visit of their own subscriber: 21 offsets, each at three guesses of
        // the visited index
        m0 = (cycle + 6000 - visit_time) / SWEEP_SPACING + 1;
        first_m = visit_index(visit_time + m0 * SWEEP_SPACING) - 1;
        for (k = first_m; k <= first_m + 65; k = k + 1) begin
            use_sub(k, 1'b0, 4'd0, 11'd1, 11'd2000, 11'd1, 11'd2000);
            send(k, 1996, GREEN, arrival_ago(10), 0);
        end
        wait_idle;
        if (cycle > visit_time + m0 * SWEEP_SPACING - 100) fail("testbench: commit set-up overran the first visit");
        for (m = 0; m < 63; m = m + 1) begin
            o = -8 + m % 21;
            d = m / 21 - 1;
            g = visit_index(visit_time + (m0 + m) * SWEEP_SPACING) + d;
            set_index(g);
            reg_write(R_CIR, 1);
            reg_write(R_PIR, 1);
            reg_write(R_BURST, {5'd0, 11'd1500, 5'd0, 11'd1500});
            wait_until(visit_time + (m0 + m) * SWEEP_SPACING + o - 2);
            reg_write(R_UNIT, 32'h100);
            wait_cycles(40);
            send(g, 996, GREEN, arrival_ago(10), 0);
            send(g, 996, GREEN, arrival_ago(10), 0);
            wait_idle;
        end
        end_test;
    end
endtask

// register accesses during a backlog of distinct subscribers
task test_register_latency;
    integer k, choice, ack_start;
    reg [31:0] word;
    begin
        begin_test("register_latency");
        control_on;
        use_sub(3100, 1'b1, 4'd2, 11'd10, 11'd100, 11'd20, 11'd200);
        send(3100, 200, GREEN, arrival_ago(10), 0);
        wait_idle;
        max_ack = 0;
        ack_start = ack_count;
        stall_cycles = 0;
        stall_logged = 0;
        watch_stalls = 1'b1;
        saturate(12000);
        k = 0;
        while (q_tail - q_head > 200) begin
            choice = urand(9);
            case (choice)
                0: begin set_index(3100 + urand(2)); reg_expect(R_CIR); end
                1: reg_expect(R_BURST);
                2: reg_expect(R_UNIT);
                3: begin bind_action(3850, urand(4096), urand(2)); reg_expect(R_BIND); end
                4: begin set_index(3101); reg_write(R_BURST, urand(2048)); reg_write(R_UNIT, urand(16)); end
                5: begin set_index(3100); reg_expect(R_FWD_FRAMES); reg_expect(R_DROP_LO); end
                6: reg_expect(R_CONTROL);
                7: begin reg_write(R_BIND_ACTION, 3850); reg_expect(R_BIND); end
                default: reg_write(R_CONTROL, 1);
            endcase
            k = k + 1;
            wait_cycles(urand(6));
        end
        watch_stalls = 1'b0;
        wait_idle;
        set_index(3100);
        check_counters(3100);
        test_note = $sformatf(", %0d accesses, slowest acknowledged after %0d cycles, %0d cycles held back",
                              ack_count - ack_start, max_ack, stall_cycles);
        end_test;
    end
endtask

// the latch of SUB_FWD_FRAMES: six words of one moment of the increment stream
task test_latch;
    integer k, n, first, i, cut, lo, hi, found, base_f, base_d;
    reg [31:0] w [0:5];
    reg [31:0] again;
    reg [26:0] ff, df;
    reg [35:0] fb, db;
    begin
        begin_test("latch");
        control_on;
        use_sub(650, 1'b1, 4'd0, 11'd2047, 11'd2047, 11'd2047, 11'd2047);
        check_counters(650);
        first = q_tail;
        for (k = 0; k < 1500; k = k + 1) send(650, 60, urand(2) ? RED : GREEN, arrival_ago(10), 0);
        set_index(650);
        for (n = 0; n < 40 && q_tail - q_head > 20; n = n + 1) begin
            wait_cycles(urand(8));
            reg_read(R_FWD_FRAMES, w[0]);
            commit_req = last_req;
            commit_ack = last_ack;
            for (k = 1; k < 6; k = k + 1) reg_read(R_FWD_FRAMES + 4 * k, w[k]);
            wait_cycles(urand(20));
            for (k = 1; k < 6; k = k + 1) begin
                reg_read(R_FWD_FRAMES + 4 * k, again);
                if (again !== w[k]) fail($sformatf("latched word %0d changed from %h to %h without a new latch", k, w[k], again));
            end

            // one cut of the increment stream must explain all six words
            ff = m_fwd_frames[650];
            fb = m_fwd_bytes[650];
            df = m_drop_frames[650];
            db = m_drop_bytes[650];
            for (i = q_head - 1; i >= first; i = i - 1)
                if (e_status[i] == `ST_DROP) begin
                    df = df - 1;
                    db = db - q_len[i];
                end else begin
                    ff = ff - 1;
                    fb = fb - q_len[i];
                end
            lo = first;
            hi = first;
            for (i = first; i < q_head; i = i + 1) begin
                if (e_done[i] < commit_req) lo = i + 1;
                if (e_acc[i] <= commit_ack) hi = i + 1;
            end
            found = 0;
            for (i = first; i <= hi; i = i + 1) begin
                if (i >= lo && w[0] == ff && w[1] == fb[31:0] && w[2] == fb[35:32] &&
                    w[3] == df && w[4] == db[31:0] && w[5] == db[35:32])
                    found = 1;
                if (i < hi) begin
                    if (e_status[i] == `ST_DROP) begin
                        df = df + 1;
                        db = db + q_len[i];
                    end else begin
                        ff = ff + 1;
                        fb = fb + q_len[i];
                    end
                end
            end
            if (!found)
                fail($sformatf("latch %0d: forwarded %0d/%0d dropped %0d/%0d is no single point between events %0d and %0d",
                               n, w[0], {w[2][3:0], w[1]}, w[3], {w[5][3:0], w[4]}, lo - first, hi - first));
        end
        wait_idle;
        check_counters(650);
        test_note = $sformatf(", %0d latches in traffic", n);
        end_test;
    end
endtask

// counters after a reset: the certain part plus, per counter unit, a prefix of the frames whose
// increments may have been in flight
task settle_counters;
    input integer sub;
    reg   [26:0] ff, df, cf, cd;
    reg   [35:0] fb, db, cfb, cdb;
    reg          f_ok, d_ok;
    integer      k;
    begin
        read_counters(sub, ff, fb, df, db);
        cf = m_fwd_frames[sub];
        cfb = m_fwd_bytes[sub];
        cd = m_drop_frames[sub];
        cdb = m_drop_bytes[sub];
        f_ok = cf == ff && cfb == fb;
        d_ok = cd == df && cdb == db;
        for (k = maybe_from; k < lost_to; k = k + 1)
            if (e_sub[k] == sub && !e_deferred[k]) begin
                if (e_status[k] == `ST_DROP) begin
                    cd = cd + 1;
                    cdb = cdb + q_len[k];
                    if (cd == df && cdb == db) d_ok = 1'b1;
                end else begin
                    cf = cf + 1;
                    cfb = cfb + q_len[k];
                    if (cf == ff && cfb == fb) f_ok = 1'b1;
                end
            end
        if (!f_ok || !d_ok)
            fail($sformatf("counters of subscriber %0d after a reset: forwarded %0d/%0d dropped %0d/%0d, not the kept counts plus frames sent before the reset (kept %0d/%0d and %0d/%0d, at most %0d/%0d and %0d/%0d)",
                           sub, ff, fb, df, db, m_fwd_frames[sub], m_fwd_bytes[sub], m_drop_frames[sub], m_drop_bytes[sub],
                           cf, cfb, cd, cdb));
        m_fwd_frames[sub] = ff;
        m_fwd_bytes[sub] = fb;
        m_drop_frames[sub] = df;
        m_drop_bytes[sub] = db;
        m_count_unsure[sub] = 1'b0;
    end
endtask

integer probe_sub [0:4];
reg     first_read_done = 1'b0;
reg [31:0] first_read_data;
integer first_read_wait = 0;

// assert the reset between two edges, release it after an edge, and offer a register read and
// an event in the first cycle after it
task reset_mid_traffic;
    input integer cycles;
    begin
        @(posedge clk);
        #3 rst_n = 1'b0;
        q_tail = q_head;
        send(3800, 64, YELLOW, arrival_ago(10), 0);
        send(3800, 64, RED, arrival_ago(10), 0);
        repeat (cycles) @(posedge clk);
        #1 rst_n = 1'b1;
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = `RB_POLICE + R_CONTROL;
        first_read_wait = 1;
        @(negedge clk);
        while (!rb_ack && first_read_wait < 200) begin
            @(negedge clk);
            first_read_wait = first_read_wait + 1;
        end
        first_read_data = rb_rdata;
        first_read_done = rb_ack;
        rb_valid <= #1 1'b0;
    end
endtask

task test_reset;
    integer it, k, at, sub, choice, before_ack, cut, landed, lost;
    reg     write_cut;
    reg [31:0] old_bind, new_bind, word;
    reg [48:0] old_prof, new_prof;
    reg [26:0] new_burst;
    begin
        begin_test("reset");
        control_on;
        probe_sub[0] = 0;
        probe_sub[1] = 1;
        probe_sub[2] = 2047;
        probe_sub[3] = 4094;
        probe_sub[4] = 4095;
        cut = 0;
        landed = 0;
        lost = 0;
        for (it = 0; it < 12; it = it + 1) begin
            control_on;
            wait_pass;
            for (k = 0; k < 16; k = k + 1)
                if (it == 0 || m_unsure[700 + k])
                    use_sub(700 + k, k[0], 4'd1, 11'd300, 11'd1000, 11'd600, 11'd2000);
            for (k = 0; k < 5; k = k + 1) begin
                use_sub(probe_sub[k], 1'b1, 4'd0, 11'd1, 11'd2000, 11'd1, 11'd2000);
                send(probe_sub[k], 1996, GREEN, arrival_ago(10), 0);
            end
            bind_action(3860, 3000 + urand(1000), 1'b1);
            set_index(3861);
            reg_write(R_CIR, urand(2048));
            reg_write(R_PIR, urand(2048));
            reg_write(R_BURST, {urand(2048), 5'd0, urand(2048)});
            wait_idle;
            old_bind = model_read(R_BIND);
            old_prof = m_prof[3861];
            new_bind = {1'b1, 19'd0, ~old_bind[11:0]};
            new_prof = {1'b1, 4'd9, m_stage_cir, m_stage_burst[10:0], m_stage_pir, m_stage_burst[26:16]};
            choice = it % 2;

            // traffic: distinct subscribers with bursts on one of them
            for (k = 0; k < 400; k = k + 1) begin
                sub = urand(3) == 0 ? 700 : 700 + urand(16);
                send(sub, urand(1600), urand(3), arrival_ago(urand(5000)), 0);
            end
            at = cycle + 100 + urand(200);
            before_ack = ack_count;
            fork
                begin
                    wait_until(at);
                    reset_mid_traffic(2 + urand(12));
                end
                begin
                    wait_until(at - 2 - 2 * it);
                    if (choice == 0) reg_write(R_BIND, new_bind);
                    else reg_write(R_UNIT, 32'h109);
                end
            join
            lost = lost + lost_to - lost_from;
            write_cut = ack_count == before_ack;
            cut = cut + write_cut;
            if (!first_read_done || first_read_data !== 32'd0)
                fail($sformatf("SUB_CONTROL read in the first cycle after the reset: acknowledged %0d, data %h after %0d cycles",
                               first_read_done, first_read_data, first_read_wait));

            // latch cleared, switch on, and the first frame of each drained subscriber finds full buckets
            reg_expect(R_FWD_LO);
            reg_expect(R_DROP_HI);
            reg_expect(R_INDEX);
            reg_expect(R_BIND_ACTION);
            reg_write(R_CONTROL, 1);
            for (k = 0; k < 5; k = k + 1) send(probe_sub[k], 996, GREEN, arrival_ago(10), 0);
            wait_idle;

            // a write cut by the reset is whole or absent
            if (choice == 0) begin
                reg_write(R_BIND_ACTION, 3860);
                reg_read(R_BIND, word);
                if (word === new_bind && write_cut) landed = landed + 1;
                if (word === new_bind) m_bind[3860] = {new_bind[31], new_bind[11:0]};
                else if (word !== old_bind)
                    fail($sformatf("binding written across the reset reads %h, neither %h nor %h", word, old_bind, new_bind));
            end else begin
                set_index(3861);
                m_prof[3861] = new_prof;
                reg_read(R_CIR, word);
                if (word !== model_read(R_CIR)) m_prof[3861] = old_prof;
                else if (write_cut) landed = landed + 1;
                reg_expect(R_CIR);
                reg_expect(R_PIR);
                reg_expect(R_BURST);
                reg_expect(R_UNIT);
            end

            // staged fields cleared by the reset
            set_index(3862);
            reg_write(R_UNIT, 32'h3);
            reg_expect(R_CIR);
            reg_expect(R_PIR);
            reg_expect(R_BURST);

            // kept tables and counters
            for (k = 0; k < 16; k = k + 1) begin
                set_index(700 + k);
                reg_expect(R_BURST);
                reg_expect(R_UNIT);
                reg_write(R_BIND_ACTION, 700 + k);
                reg_expect(R_BIND);
                settle_counters(700 + k);
            end
        end
        test_note = $sformatf(", %0d events lost in flight, %0d register writes cut by the reset, %0d of them done",
                              lost, cut, landed);
        end_test;
    end
endtask

// test list
initial begin : sequencer
    integer k;
    reg [8*32-1:0] only;
    integer only_set;
    for (k = 0; k < SUBS; k = k + 1) begin
        m_prof[k] = 0;
        m_age[k] = 2'd3;
        m_ts[k] = 0;
        m_tc[k] = 0;
        m_tp[k] = 0;
        m_bind[k] = 0;
        m_fwd_frames[k] = 0;
        m_fwd_bytes[k] = 0;
        m_drop_frames[k] = 0;
        m_drop_bytes[k] = 0;
        m_unsure[k] = 1'b0;
        m_count_unsure[k] = 1'b0;
        m_touch[k] = 0;
    end
    for (k = 0; k < 6; k = k + 1) m_latch[k] = 0;
    only_set = $value$plusargs("only=%s", only);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    begin_test("power_up");
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait_cycles(2);
    reg_expect(R_CONTROL);
    end_test;
    if (!only_set || only == "registers") test_registers;
    if (!only_set || only == "chaining") test_chaining;
    if (!only_set || only == "units") test_units;
    if (!only_set || only == "refill") test_refill;
    if (!only_set || only == "interlock") test_interlock;
    if (!only_set || only == "four_ports") test_four_ports;
    if (!only_set || only == "commit_events") test_commit_events;
    if (!only_set || only == "bind_events") test_bind_events;
    if (!only_set || only == "register_latency") test_register_latency;
    if (!only_set || only == "latch") test_latch;
    if (!only_set || only == "sweep") test_sweep;
    if (!only_set || only == "reset") test_reset;
    if ((only_set && only == "sweep_period") || $test$plusargs("long")) test_sweep_period;
    else $display("SKIP sweep_period: one whole sweep period, 4.1 million cycles; run with +long or +only=sweep_period");
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed > 0 || tests_passed == 0) $fatal(1, "subscriber policer unit tests failed");
    $finish;
end

endmodule
