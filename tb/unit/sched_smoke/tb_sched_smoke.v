`include "loge_defs.vh"
`timescale 1ns/1ps

module tb_sched_smoke;

    // run length and knobs
    parameter FRAMES_PER_PORT = 60;
    parameter SEED            = 1;

    localparam FRAMES = 4 * FRAMES_PER_PORT;
    localparam FLOWS  = 16;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #8 clk = !clk;

    reg [`TIME_W-1:0] now = 0;
    integer cycle = 0;
    always @(posedge clk) begin
        now   <= now + 1'b1;
        cycle = cycle + 1;
    end

    integer seed = SEED;
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // flows: per port, 0 and 1 known, 2 learned by the slow path, 3 class OTHER with some ARP
    reg        known    [0:FLOWS-1];
    reg [8:0]  hash_of  [0:FLOWS-1];
    integer    last_seq [0:FLOWS-1];
    integer    detours  [0:FLOWS-1];

    function [`KEY_W-1:0] key_of(input integer flow);
        key_of = {flow[3:2], 8'd6, 24'h0a0000, flow[7:0], 32'h0a000101, 16'd1000 + flow[15:0], 16'd80};
    endfunction

    function [`BUCKET_W-1:0] bucket_of(input integer flow);
        bucket_of = {flow[3], hash_of[flow]};
    endfunction

    // frames
    integer f_port  [0:FRAMES-1];
    integer f_flow  [0:FRAMES-1];
    integer f_seq   [0:FRAMES-1];
    integer f_len   [0:FRAMES-1];
    integer f_arp   [0:FRAMES-1];
    integer f_done  [0:FRAMES-1];
    integer f_admit [0:FRAMES-1];
    integer f_policed [0:FRAMES-1];
    integer event_frame [0:`EVENTS-1];

    // DUT ports
    reg  [3:0]               adm_valid = 0;
    wire [3:0]               adm_ready;
    reg  [4*`BASE_W-1:0]     adm_base = 0;
    wire                     adm_accept;
    wire                     hdr_release_valid;
    wire [1:0]               hdr_release_port;
    wire [`HDR_SLOT_W-1:0]   hdr_release_slot;
    wire                     free_valid;
    reg                      free_ready = 0;
    wire [`CELL_W-1:0]       free_head;
    wire [3:0]               parse_disp_valid;
    reg  [3:0]               parse_disp_ready = 0;
    wire [`EVENT_W-1:0]      parse_disp_event;
    wire [`HDR_SLOT_W+`LEN_W-1:0] parse_disp_data;
    reg  [3:0]               parse_done_valid = 0;
    wire [3:0]               parse_done_ready;
    reg  [4*`EVENT_W-1:0]    parse_done_event = 0;
    reg  [4*`STATUS_W-1:0]   parse_done_status = 0;
    reg  [4*`PR_W-1:0]       parse_done_data = 0;
    wire [3:0]               lookup_disp_valid;
    reg  [3:0]               lookup_disp_ready = 0;
    wire [`EVENT_W-1:0]      lookup_disp_event;
    wire [`KEY_W-1:0]        lookup_disp_data;
    reg  [3:0]               lookup_done_valid = 0;
    wire [3:0]               lookup_done_ready;
    reg  [4*`EVENT_W-1:0]    lookup_done_event = 0;
    reg  [4*`STATUS_W-1:0]   lookup_done_status = 0;
    reg  [4*`LR_W-1:0]       lookup_done_data = 0;
    wire [1:0]               police_disp_valid;
    reg  [1:0]               police_disp_ready = 0;
    wire [`EVENT_W-1:0]      police_disp_event;
    wire [`TIME_W+`LEN_W+`ACTION_W+`FLOW_ENTRY_W:0] police_disp_data;
    reg  [1:0]               police_done_valid = 0;
    wire [1:0]               police_done_ready;
    reg  [2*`EVENT_W-1:0]    police_done_event = 0;
    reg  [2*`STATUS_W-1:0]   police_done_status = 0;
    reg  [2*2-1:0]           police_done_data = 0;
    wire [3:0]               rewrite_disp_valid;
    reg  [3:0]               rewrite_disp_ready = 0;
    wire [`EVENT_W-1:0]      rewrite_disp_event;
    wire [2+`ACTION_W+`PR_W+2-1:0] rewrite_disp_data;
    reg  [3:0]               rewrite_done_valid = 0;
    wire [3:0]               rewrite_done_ready;
    reg  [4*`EVENT_W-1:0]    rewrite_done_event = 0;
    reg  [4*`STATUS_W-1:0]   rewrite_done_status = 0;
    reg  [4*`EDIT_W-1:0]     rewrite_done_data = 0;
    wire                     sp_req_valid;
    reg                      sp_req_ready = 0;
    reg  [1:0]               sp_req_core = 0;
    wire [`EVENT_W-1:0]      sp_req_event;
    wire [1:0]               sp_req_reason;
    wire [`BASE_W-1:0]       sp_req_base;
    wire [`PR_W-1:0]         sp_req_pr;
    reg                      sp_rsp_valid = 0;
    wire                     sp_rsp_ready;
    reg  [1:0]               sp_rsp_core = 0;
    reg  [`EVENT_W-1:0]      sp_rsp_event = 0;
    reg  [1:0]               sp_rsp_verdict = 0;
    reg  [`LR_W-1:0]         sp_rsp_lr = 0;
    reg                      sp_freeze_valid = 0;
    reg  [1:0]               freeze_core = 2'd1;
    wire                     sp_freeze_ready;
    reg  [`BUCKET_W-1:0]     sp_freeze_bucket = 0;
    reg                      sp_thaw_valid = 0;
    reg                      learn_issue_valid = 0;
    reg  [1:0]               learn_issue_core = 0;
    reg                      learn_write_done = 0;
    reg  [1:0]               learn_write_core = 0;
    wire [3:0]               learn_open;
    reg  [3:0]               core_reset = 4'd0;
    wire [3:0]               eg_valid;
    reg  [3:0]               eg_ready = 0;
    wire [`EVENT_W-1:0]      eg_event;
    wire [`BASE_W-1:0]       eg_base;
    wire [`EDIT_W-1:0]       eg_edit;
    reg  [3:0]               eg_done_valid = 0;
    reg  [4*`EVENT_W-1:0]    eg_done_event = 0;
    reg                      rb_valid = 0;
    reg                      rb_write = 0;
    reg  [`REG_ADDR_W-1:0]   rb_addr = 0;
    reg  [31:0]              rb_wdata = 0;
    wire                     rb_ack;
    wire [31:0]              rb_rdata;
    wire [3:0]               stat_valid;
    wire [4*`STAT_ID_W-1:0]  stat_id;
    wire [4*`LEN_W-1:0]      stat_bytes;
    wire                     heartbeat;

    loge_scheduler dut (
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
        .rewrite_disp_valid(rewrite_disp_valid), .rewrite_disp_ready(rewrite_disp_ready),
        .rewrite_disp_event(rewrite_disp_event), .rewrite_disp_data(rewrite_disp_data),
        .rewrite_done_valid(rewrite_done_valid), .rewrite_done_ready(rewrite_done_ready),
        .rewrite_done_event(rewrite_done_event), .rewrite_done_status(rewrite_done_status),
        .rewrite_done_data(rewrite_done_data),
        .default_action({12'd40, 12'd30, 12'd20, 12'd10}),
        .sp_req_valid(sp_req_valid), .sp_req_ready(sp_req_ready), .sp_req_core(sp_req_core),
        .sp_req_event(sp_req_event), .sp_req_reason(sp_req_reason), .sp_req_base(sp_req_base),
        .sp_req_pr(sp_req_pr),
        .sp_rsp_valid(sp_rsp_valid), .sp_rsp_ready(sp_rsp_ready), .sp_rsp_core(sp_rsp_core),
        .sp_rsp_event(sp_rsp_event),
        .sp_rsp_verdict(sp_rsp_verdict), .sp_rsp_lr(sp_rsp_lr), .sp_core_reset(core_reset),
        .sp_freeze_valid(sp_freeze_valid), .sp_freeze_ready(sp_freeze_ready),
        .sp_freeze_bucket(sp_freeze_bucket), .sp_freeze_core(freeze_core),
        .sp_thaw_valid(sp_thaw_valid), .sp_thaw_core(freeze_core),
        .sp_orig_valid(1'b0), .sp_orig_ready(), .sp_orig_base({`BASE_W{1'b0}}), .sp_orig_port(2'd0),
        .learn_issue_valid(learn_issue_valid), .learn_issue_core(learn_issue_core),
        .learn_write_done(learn_write_done), .learn_write_core(learn_write_core), .learn_open(learn_open),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_event(eg_event), .eg_base(eg_base), .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid), .eg_done_event(eg_done_event), .link_up(4'hf),
        .tx_backlog(64'd0),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes), .heartbeat(heartbeat));

    // ingress: each port offers its frames while it has a free header slot
    integer next_frame [0:3];
    integer gap        [0:3];
    reg [15:0] slot_busy [0:3];
    integer slot_frame [0:3][0:15];
    integer admitted = 0, refused = 0;
    integer p, s, k, fr;
    integer ip, is, ifr, pw, pfr, lw, lfr, mw, mfr, rw, rfr, sk, sfr, ep, efr;

    function integer free_slot(input [15:0] busy);
        integer j;
        begin
            free_slot = -1;
            for (j = 15; j >= 0; j = j - 1)
                if (!busy[j])
                    free_slot = j;
        end
    endfunction

    // the trackers clear their tables for 1,024 cycles after reset
    reg started = 1'b0;

    // cycles from a frame offered to its answer, against the stated bound
    integer adm_wait [0:3];
    integer adm_wait_max = 0;
    always @(posedge clk) begin
        for (ip = 0; ip < 4; ip = ip + 1) begin
            if (adm_valid[ip]) begin
                adm_wait[ip] = adm_wait[ip] + 1;
                if (adm_wait[ip] > adm_wait_max)
                    adm_wait_max = adm_wait[ip];
            end
            if (adm_valid[ip] && adm_ready[ip]) begin
                adm_wait[ip] = 0;
                f_admit[adm_base[ip*`BASE_W + 13 +: `CELL_W]] = cycle;
                adm_valid[ip] <= 1'b0;
                if (adm_accept)
                    admitted = admitted + 1;
                else
                    refused = refused + 1;
            end
            if (hdr_release_valid && hdr_release_port == ip)
                slot_busy[ip][hdr_release_slot] = 1'b0;
            if (!adm_valid[ip] || adm_ready[ip]) begin
                if (gap[ip] > 0)
                    gap[ip] = gap[ip] - 1;
                else if (next_frame[ip] < FRAMES_PER_PORT && free_slot(slot_busy[ip]) >= 0 && started) begin
                    ifr = ip * FRAMES_PER_PORT + next_frame[ip];
                    is  = free_slot(slot_busy[ip]);
                    slot_busy[ip][is] = 1'b1;
                    slot_frame[ip][is] = ifr;
                    adm_valid[ip] <= 1'b1;
                    adm_base[ip*`BASE_W +: `BASE_W] <= {1'b0, now, is[3:0], ifr[10:0], f_len[ifr][10:0], ip[1:0]};
                    next_frame[ip] = next_frame[ip] + 1;
                    gap[ip] = ($random(seed) & 3) == 0 ? 0 : 20 + ($random(seed) & 31);
                end
            end
        end
    end

    // parsers: worker pw serves port pw, one frame at a time
    integer parse_event [0:3];
    integer parse_time  [0:3];
    integer parse_frame [0:3];
    always @(posedge clk) begin
        for (pw = 0; pw < 4; pw = pw + 1) begin
            if (parse_disp_valid[pw] && parse_disp_ready[pw]) begin
                parse_disp_ready[pw] <= 1'b0;
                parse_event[pw] = parse_disp_event;
                parse_frame[pw] = slot_frame[pw][parse_disp_data[`LEN_W +: `HDR_SLOT_W]];
                event_frame[parse_disp_event] = parse_frame[pw];
                check(f_len[parse_frame[pw]] == parse_disp_data[`LEN_W-1:0], "parse length");
                parse_time[pw] = 4 + ($random(seed) & 15);
            end else if (parse_event[pw] >= 0 && !parse_done_valid[pw]) begin
                if (parse_time[pw] > 0)
                    parse_time[pw] = parse_time[pw] - 1;
                else begin
                    pfr = parse_frame[pw];
                    parse_done_valid[pw] <= 1'b1;
                    parse_done_event[pw*`EVENT_W +: `EVENT_W] <= parse_event[pw];
                    parse_done_status[pw*`STATUS_W +: `STATUS_W] <= f_arp[pfr] ? `ST_PUNT : `ST_OK;
                    parse_done_data[pw*`PR_W +: `PR_W] <= {hash_of[f_flow[pfr]], 16'd0, 8'd64, 2'd0, 6'd0,
                        6'd14, 16'd0, 2'd0,
                        f_arp[pfr] ? `CLASS_ARP : (f_flow[pfr] % 4 == 3) ? `CLASS_OTHER : `CLASS_IPV4,
                        key_of(f_flow[pfr])};
                end
            end
            if (parse_done_valid[pw] && parse_done_ready[pw]) begin
                parse_done_valid[pw] <= 1'b0;
                parse_event[pw] = -1;
            end
            if (parse_event[pw] < 0 && !parse_disp_ready[pw] && !parse_done_valid[pw])
                parse_disp_ready[pw] <= 1'b1;
        end
    end

    // lookup engines: the table decides at dispatch
    integer look_event [0:3];
    integer look_time  [0:3];
    integer look_hit   [0:3];
    integer look_flow  [0:3];
    reg [3:0] frozen_seen;
    reg       freeze_acked = 0;
    integer   freeze_flow = 1;
    always @(posedge clk) begin
        for (lw = 0; lw < 4; lw = lw + 1) begin
            if (lookup_disp_valid[lw] && lookup_disp_ready[lw]) begin
                lookup_disp_ready[lw] <= 1'b0;
                look_event[lw] = lookup_disp_event;
                lfr = event_frame[lookup_disp_event];
                look_flow[lw] = f_flow[lfr];
                check(lookup_disp_data == key_of(f_flow[lfr]), "lookup key");
                // a lookup committed as the freeze arrived may still reach a worker before the acknowledgement
                if (freeze_acked)
                    check(bucket_of(f_flow[lfr]) != bucket_of(freeze_flow), "lookup of a frozen bucket");
                look_hit[lw] = known[f_flow[lfr]];
                look_time[lw] = 8 + ($random(seed) & 31);
            end else if (look_event[lw] >= 0 && !lookup_done_valid[lw]) begin
                if (look_time[lw] > 0)
                    look_time[lw] = look_time[lw] - 1;
                else begin
                    lookup_done_valid[lw] <= 1'b1;
                    lookup_done_event[lw*`EVENT_W +: `EVENT_W] <= look_event[lw];
                    lookup_done_status[lw*`STATUS_W +: `STATUS_W] <= look_hit[lw] ? `ST_OK : `ST_MISS;
                    lookup_done_data[lw*`LR_W +: `LR_W] <= look_hit[lw] ?
                        {look_flow[lw][16:0], look_flow[lw][11:0], `LOOKUP_HIT} : {29'd0, `LOOKUP_MISS};
                end
            end
            if (lookup_done_valid[lw] && lookup_done_ready[lw]) begin
                lookup_done_valid[lw] <= 1'b0;
                look_event[lw] = -1;
            end
            if (look_event[lw] < 0 && !lookup_disp_ready[lw] && !lookup_done_valid[lw])
                lookup_disp_ready[lw] <= 1'b1;
        end
    end

    // policers: never the same flow entry in both
    integer pol_event [0:1];
    integer pol_time  [0:1];
    integer pol_entry [0:1];
    always @(posedge clk) begin
        for (mw = 0; mw < 2; mw = mw + 1) begin
            if (police_disp_valid[mw] && police_disp_ready[mw]) begin
                police_disp_ready[mw] <= 1'b0;
                pol_event[mw] = police_disp_event;
                pol_entry[mw] = police_disp_data[`FLOW_ENTRY_W-1:0];
                mfr = event_frame[police_disp_event];
                f_policed[mfr] = 1;
                check(pol_event[1-mw] < 0 || pol_entry[1-mw] != pol_entry[mw], "policing atomicity");
                check(police_disp_data[`FLOW_ENTRY_W-1:0] == f_flow[mfr], "policing entry");
                if (freeze_acked)
                    check(bucket_of(f_flow[mfr]) != bucket_of(freeze_flow), "policing of a frozen bucket");
                pol_time[mw] = 6 + ($random(seed) & 31);
            end else if (pol_event[mw] >= 0 && !police_done_valid[mw]) begin
                if (pol_time[mw] > 0)
                    pol_time[mw] = pol_time[mw] - 1;
                else begin
                    police_done_valid[mw] <= 1'b1;
                    police_done_event[mw*`EVENT_W +: `EVENT_W] <= pol_event[mw];
                    police_done_status[mw*`STATUS_W +: `STATUS_W] <= `ST_OK;
                    police_done_data[mw*2 +: 2] <= `COLOR_GREEN;
                end
            end
            if (police_done_valid[mw] && police_done_ready[mw]) begin
                police_done_valid[mw] <= 1'b0;
                pol_event[mw] = -1;
            end
            if (pol_event[mw] < 0 && !police_disp_ready[mw] && !police_done_valid[mw])
                police_disp_ready[mw] <= 1'b1;
        end
    end

    // rewrite engines: forward to the other port of the pair
    integer rw_event [0:3];
    integer rw_time  [0:3];
    integer rw_port  [0:3];
    always @(posedge clk) begin
        for (rw = 0; rw < 4; rw = rw + 1) begin
            if (rewrite_disp_valid[rw] && rewrite_disp_ready[rw]) begin
                rewrite_disp_ready[rw] <= 1'b0;
                rw_event[rw] = rewrite_disp_event;
                rw_port[rw]  = rewrite_disp_data[1:0];
                rfr = event_frame[rewrite_disp_event];
                check(rw_port[rw] == f_port[rfr], "rewrite port");
                if (f_flow[rfr] % 4 == 3)
                    check(rewrite_disp_data[2+`PR_W +: `ACTION_W] == 10 * (f_port[rfr] + 1), "default action");
                else
                    check(rewrite_disp_data[2+`PR_W +: `ACTION_W] == f_flow[rfr], "flow action");
                rw_time[rw] = 2 + ($random(seed) & 15);
            end else if (rw_event[rw] >= 0 && !rewrite_done_valid[rw]) begin
                if (rw_time[rw] > 0)
                    rw_time[rw] = rw_time[rw] - 1;
                else begin
                    rewrite_done_valid[rw] <= 1'b1;
                    rewrite_done_event[rw*`EVENT_W +: `EVENT_W] <= rw_event[rw];
                    rewrite_done_status[rw*`STATUS_W +: `STATUS_W] <= `ST_OK;
                    rewrite_done_data[rw*`EDIT_W +: `EDIT_W] <= {1'b0, rw_port[rw][1:0] ^ 2'd1, 49'd0};
                end
            end
            if (rewrite_done_valid[rw] && rewrite_done_ready[rw]) begin
                rewrite_done_valid[rw] <= 1'b0;
                rw_event[rw] = -1;
            end
            if (rw_event[rw] < 0 && !rewrite_disp_ready[rw] && !rewrite_done_valid[rw])
                rewrite_disp_ready[rw] <= 1'b1;
        end
    end

    // slow path: four cores; a learn issues its word-0 write 20 cycles before the
    // re-injection, and the write lands up to 500 cycles after it. The first detour of the
    // silent flow is never answered, so it times out and its core is reset. The first
    // learned detour is answered first by a wrong core, whose drop verdict must be discarded.
    localparam SILENT_FLOW = 14;
    integer    silent_core = -1;
    integer core_event  [0:3];
    integer core_closed [0:3];
    integer rsp_waited = -100;
    integer core_time   [0:3];
    integer core_flow   [0:3];
    integer core_frame  [0:3];
    integer core_learn  [0:3];
    integer core_issued [0:3];
    integer consumed = 0;
    integer rsp_core = -1;
    reg     rsp_wrong = 1'b0;
    integer wrong_frame = -1;
    reg     freeze_held = 1'b0;
    reg     freeze_core_idle = 1'b0;
    integer freeze_learn_at = -1;

    // learn writes complete in issue order
    integer learn_due  [0:15];
    integer learn_core [0:15];
    integer learn_flow [0:15];
    integer learn_put = 0, learn_take = 0, learn_last = 0;
    integer learn_writes = 0, freeze_writes = 0;
    integer lk;

    task issue_learn(input integer core, input integer flow);
        integer due;
        begin
            learn_issue_valid <= 1'b1;
            learn_issue_core  <= core;
            due = cycle + 24 + ($random(seed) & 511);
            learn_last = due > learn_last ? due : learn_last + 1;
            learn_due[learn_put % 16]  = learn_last;
            learn_core[learn_put % 16] = core;
            learn_flow[learn_put % 16] = flow;
            learn_put = learn_put + 1;
        end
    endtask

    always @(posedge clk) begin
        // the gate opens only for a core that holds a detour or an acknowledged freeze. A
        // verdict waits in the scheduler's slice until hold takes it, and the gate closes
        // a cycle after that.
        if (dut.rsp_valid)
            rsp_waited = cycle;
        for (lk = 0; lk < 4; lk = lk + 1)
            if (learn_open[lk] && !(core_event[lk] >= 0 || (lk == freeze_core && freeze_held)) &&
                cycle - core_closed[lk] > 2 && cycle - rsp_waited > 2)
                check(1'b0, "learn port open for a core that holds nothing");

        learn_issue_valid <= 1'b0;
        learn_write_done  <= 1'b0;
        if (learn_take != learn_put && learn_due[learn_take % 16] <= cycle) begin
            if (learn_flow[learn_take % 16] >= 0)
                known[learn_flow[learn_take % 16]] = 1'b1;
            learn_write_done <= 1'b1;
            learn_write_core <= learn_core[learn_take % 16];
            learn_take = learn_take + 1;
        end

        if (sp_req_valid && sp_req_ready) begin
            sk = sp_req_core;
            core_event[sk] = sp_req_event;
            sfr = sp_req_base[`BASE_HEAD];
            core_flow[sk] = f_flow[sfr];
            core_frame[sk] = sfr;
            core_learn[sk] = sp_req_reason == `SP_REASON_MISS;
            core_issued[sk] = 0;
            if (core_learn[sk]) begin
                detours[f_flow[sfr]] = detours[f_flow[sfr]] + 1;
                check(sp_req_pr[`PR_KEY] == key_of(f_flow[sfr]), "detour key");
            end else
                check(f_arp[sfr] == 1 && sp_req_reason == `SP_REASON_ARP, "punt reason");
            core_time[sk] = 60 + ($random(seed) & 255);
            if (core_learn[sk] && f_flow[sfr] == SILENT_FLOW && silent_core < 0 && detours[SILENT_FLOW] == 1) begin
                silent_core = sk;
                core_time[sk] = 1 << 30;
            end
        end
        if (silent_core >= 0 && core_reset[silent_core]) begin
            core_event[silent_core] = -1;
            core_time[silent_core]  = 0;
        end
        sp_req_ready <= 1'b0;
        // the freezing core takes no detour, so only its freeze opens its learn port
        for (sk = 3; sk >= 0; sk = sk - 1)
            if (core_event[sk] < 0 && !(sp_req_valid && sp_req_ready) &&
                !(sk == freeze_core && freeze_core_idle)) begin
                sp_req_ready <= 1'b1;
                sp_req_core  <= sk;
            end

        // one word-0 write a cycle, the relocation copy of the freeze first
        if (freeze_learn_at >= 0 && cycle >= freeze_learn_at) begin
            check(learn_open[freeze_core], "learn port open while the freeze is held");
            issue_learn(freeze_core, -1);
            freeze_writes = freeze_writes + 1;
            freeze_learn_at = -1;
        end else
            for (sk = 0; sk < 4; sk = sk + 1)
                if (core_event[sk] >= 0 && core_learn[sk] && !core_issued[sk] && core_time[sk] <= 20 &&
                    !learn_issue_valid) begin
                    check(learn_open[sk], "learn port open while the core holds a detour");
                    issue_learn(sk, core_flow[sk]);
                    core_issued[sk] = 1;
                    learn_writes = learn_writes + 1;
                end
        for (sk = 0; sk < 4; sk = sk + 1)
            if (core_event[sk] >= 0 && core_time[sk] > 0 && (!core_learn[sk] || core_issued[sk] || core_time[sk] > 20))
                core_time[sk] = core_time[sk] - 1;

        if (sp_rsp_valid && sp_rsp_ready) begin
            sp_rsp_valid <= 1'b0;
            if (rsp_wrong)
                rsp_wrong = 1'b0;
            else begin
                core_event[rsp_core] = -1;
                core_closed[rsp_core] = cycle;
                rsp_core = -1;
            end
        end else if (!sp_rsp_valid && rsp_core >= 0) begin
            sp_rsp_valid   <= 1'b1;
            sp_rsp_core    <= rsp_core;
            sp_rsp_verdict <= `SP_VERDICT_REINJECT;
        end else if (!sp_rsp_valid)
            for (sk = 0; sk < 4; sk = sk + 1)
                if (core_event[sk] >= 0 && core_time[sk] == 0 && rsp_core < 0) begin
                    rsp_core = sk;
                    sp_rsp_valid   <= 1'b1;
                    sp_rsp_core    <= sk;
                    sp_rsp_event   <= core_event[sk];
                    sp_rsp_verdict <= core_learn[sk] ? `SP_VERDICT_REINJECT : `SP_VERDICT_CONSUME;
                    sp_rsp_lr      <= {core_flow[sk][16:0], core_flow[sk][11:0], `LOOKUP_HIT};
                    if (core_learn[sk] && wrong_frame < 0) begin
                        rsp_wrong      = 1'b1;
                        wrong_frame    = core_frame[sk];
                        sp_rsp_core    <= sk ^ 1;
                        sp_rsp_verdict <= `SP_VERDICT_DROP;
                    end
                    if (!core_learn[sk])
                        consumed = consumed + 1;
                end
    end

    // egress: order per flow, then the frame path returns the entry
    integer sent = 0;
    integer fastest = 1 << 30;
    integer done_wait [0:3];
    integer done_id   [0:3];
    always @(posedge clk) begin
        eg_done_valid <= 4'd0;
        for (ep = 0; ep < 4; ep = ep + 1) begin
            if (eg_valid[ep] && eg_ready[ep]) begin
                efr = eg_base[`BASE_HEAD];
                sent = sent + 1;
                check(event_frame[eg_event] == efr, "egress event and base agree");
                if (!(eg_edit[`EDIT_EGRESS] == ep && f_port[efr] == (ep ^ 1))) $display("eg ep=%0d edit=%0d frame=%0d fport=%0d ev=%0d evframe=%0d base=%h", ep, eg_edit[`EDIT_EGRESS], efr, f_port[efr], eg_event, event_frame[eg_event], eg_base);
                check(eg_edit[`EDIT_EGRESS] == ep && f_port[efr] == (ep ^ 1), "egress port");
                check(f_seq[efr] > last_seq[f_flow[efr]], "per-flow order at egress");
                check(f_done[efr] == 0, "frame leaves once");
                last_seq[f_flow[efr]] = f_seq[efr];
                if (cycle - f_admit[efr] < fastest)
                    fastest = cycle - f_admit[efr];
                f_done[efr] = 1;
                done_wait[ep] = 10 + ($random(seed) & 31);
                done_id[ep] = eg_event;
            end
            if (done_wait[ep] > 0) begin
                done_wait[ep] = done_wait[ep] - 1;
                if (done_wait[ep] == 0) begin
                    eg_done_valid[ep] <= 1'b1;
                    eg_done_event[ep*`EVENT_W +: `EVENT_W] <= done_id[ep];
                end
            end
            eg_ready[ep] <= done_wait[ep] == 0 && ($random(seed) & 7) != 0;
        end
    end

    // frees and counters
    integer freed = 0;
    integer drop_stats = 0;
    integer detour_stats = 0;
    integer sx;
    always @(posedge clk) begin
        free_ready <= ($random(seed) & 3) != 0;
        if (free_valid && free_ready) begin
            freed = freed + 1;
            if (free_head < FRAMES) begin
                check(f_done[free_head] == 0, "frame freed once");
                f_done[free_head] = 2;
            end
        end
        for (sx = 0; sx < 4; sx = sx + 1)
            if (stat_valid[sx]) begin
                if (stat_id[sx*`STAT_ID_W +: 5] == `ST_SLOW_DETOUR)
                    detour_stats = detour_stats + 1;
                else
                    drop_stats = drop_stats + 1;
            end
    end

    // freeze of one flow's bucket while traffic runs
    always @(posedge clk) begin
        if (sp_freeze_valid && sp_freeze_ready) begin
            sp_freeze_valid <= 1'b0;
            freeze_acked    <= 1'b1;
            freeze_held     <= 1'b1;
            freeze_learn_at = cycle + 30;
        end
        if (sp_thaw_valid)
            freeze_held <= 1'b0;
        sp_thaw_valid <= 1'b0;
    end

    task reg_read(input [11:0] offset, output [31:0] value);
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b0;
            rb_addr  <= `RB_SCHED + offset;
            @(posedge clk);
            while (!rb_ack)
                @(posedge clk);
            value = rb_rdata;
            rb_valid <= 1'b0;
        end
    endtask

    task reg_write(input [11:0] offset, input [31:0] data);
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b1;
            rb_addr  <= `RB_SCHED + offset;
            rb_wdata <= data;
            @(posedge clk);
            while (!rb_ack)
                @(posedge clk);
            rb_valid <= 1'b0;
            rb_write <= 1'b0;
        end
    endtask

    reg [31:0] value;
    integer cycles;
    integer lost;
    initial begin
        for (k = 0; k < FLOWS; k = k + 1) begin
            known[k]    = (k % 4) != 2;
            hash_of[k]  = (k % 3) * 7;
            last_seq[k] = -1;
            detours[k]  = 0;
        end
        for (p = 0; p < 4; p = p + 1) begin
            next_frame[p] = 0;
            gap[p]        = p * 5;
            slot_busy[p]  = 16'd0;
            parse_event[p] = -1;
            look_event[p]  = -1;
            rw_event[p]    = -1;
            core_event[p]  = -1;
            core_closed[p] = -100;
            core_issued[p] = 0;
            done_wait[p]   = 0;
            adm_wait[p]    = 0;
            for (s = 0; s < FRAMES_PER_PORT; s = s + 1) begin
                fr = p * FRAMES_PER_PORT + s;
                f_port[fr] = p;
                f_flow[fr] = p * 4 + ($random(seed) & 3);
                f_arp[fr]  = (f_flow[fr] % 4 == 3) && (($random(seed) & 3) == 0);
                f_len[fr]  = 60 + ($random(seed) & 127);
                f_done[fr] = 0;
                f_policed[fr] = 0;
            end
        end
        pol_event[0] = -1;
        pol_event[1] = -1;
        for (fr = 0; fr < FRAMES; fr = fr + 1) begin
            f_seq[fr] = fr;
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (1030) @(posedge clk);
        reg_write(12'h010, 1000);
        started <= 1'b1;

        // freeze the bucket of flow 1 partway through, thaw it later; the freezing core takes
        // no new detour from 400 cycles before, so it is idle while it holds the freeze
        repeat (400) @(posedge clk);
        if (silent_core == 1)
            freeze_core <= 2'd2;
        freeze_core_idle <= 1'b1;
        repeat (400) @(posedge clk);
        sp_freeze_bucket <= bucket_of(freeze_flow);
        sp_freeze_valid  <= 1'b1;
        cycles = 0;
        while (!freeze_acked && cycles < 3000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        check(freeze_acked, "freeze acknowledged");
        cycles = 0;
        while (freeze_writes == 0 && cycles < 400) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (50) @(posedge clk);
        sp_thaw_valid <= 1'b1;
        freeze_acked  <= 1'b0;
        freeze_core_idle <= 1'b0;

        // the silent core is reset once its detour has timed out
        cycles = 0;
        while (silent_core < 0 && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (2500) @(posedge clk);
        reg_read(12'h058, value);
        check(value >= 1, "the silent detour timed out");
        if (silent_core >= 0) begin
            check(!learn_open[silent_core], "learn port closed for a core whose detour timed out");
            core_reset[silent_core] <= 1'b1;
        end
        repeat (4) @(posedge clk);
        core_reset <= 4'd0;

        // drain and let the hold entries retire
        cycles = 0;
        while (sent + freed < FRAMES && cycles < 40000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (2000) @(posedge clk);

        lost = 0;
        for (fr = 0; fr < FRAMES; fr = fr + 1)
            if (f_done[fr] == 0) begin
                lost = lost + 1;
                if (lost < 5)
                    $display("frame %0d flow %0d port %0d never left", fr, f_flow[fr], f_port[fr]);
            end
        check(lost == 0, "every frame sent or dropped");
        check(adm_wait_max <= 32, "admission answered within 32 cycles");
        check(drop_stats == freed, "one counter per dropped or consumed frame");
        check(detour_stats >= 1, "detours counted");
        for (k = 0; k < FLOWS; k = k + 1)
            if (k % 4 == 2)
                check(detours[k] <= (k == SILENT_FLOW ? 2 : 1), "at most one detour per learned flow");
        check(silent_core >= 0, "silent detour taken by a core");
        check(wrong_frame >= 0 && f_policed[wrong_frame] == 1, "a verdict from the wrong core is discarded");
        check(learn_take == learn_put, "every learn write completed");
        check(freeze_writes == 1, "one relocation write during the freeze");
        $display("frames %0d: sent %0d, freed %0d (consumed %0d, refused %0d), detours %0d, learn writes %0d, longest admission %0d cycles",
                 FRAMES, sent, freed, consumed, refused, detour_stats, learn_writes, adm_wait_max);
        $display("fastest admission to egress %0d cycles, of which the workers took at least 20", fastest);

        for (p = 0; p < 4; p = p + 1) begin
            reg_read(12'h030 + 4 * p, value);
            check(value == 0, "event entries back after drain");
        end
        reg_read(12'h044, value);
        check(value == 0, "hold entries and held events retired");
        reg_read(12'h04c, value);
        check(value == 0, "slow-path slots free");
        reg_read(12'h060, value);
        check(value == 0, "lookup and policing reservations back");
        reg_read(12'h064, value);
        check(value == 0, "rewrite reservations back");
        reg_read(12'h050, value);
        check(value == 1, "one freeze acknowledged");
        reg_read(12'h000, value);
        check(value == 475, "B_SLOW reset value");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sched_smoke failed");
        $finish;
    end

    initial begin
        #5000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "sched_smoke timed out");
    end

endmodule
