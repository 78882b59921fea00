`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_slow_path;

    localparam OP_LOAD = 1, OP_STORE = 2, OP_WAIT = 3, OP_HALT = 4, OP_FETCH = 5;
    localparam DEPTH = 8192;
    localparam HIST  = 64;
    localparam NAME  = 8 * 40;
    localparam TEXT  = 8 * 200;

    // core address map
    localparam [31:0] L_CYCLE = 32'h20000, L_CORE_ID = 32'h20004, L_MBOX_LEVEL = 32'h20008,
                      L_MBOX = 32'h2000C, L_RESP_LEVEL = 32'h20010, L_RESP = 32'h20014,
                      L_RESP_HI = 32'h20018, L_CMD_SPACE = 32'h2001C, L_CMD = 32'h20100,
                      L_DRAM = 32'h10000;

    // command offsets
    localparam [7:0] C_LEARN_HI = 8'h00, C_LEARN_LO = 8'h04, C_LEARN_WRITE = 8'h08,
                     C_LEARN_READ = 8'h0C, C_FENCE = 8'h10, C_HASH_KEY0 = 8'h14,
                     C_HASH = 8'h24, C_VERDICT_LR = 8'h28, C_VERDICT = 8'h2C,
                     C_FREEZE = 8'h30, C_THAW = 8'h34, C_CLAIM = 8'h38, C_RELEASE = 8'h3C,
                     C_ALLOC = 8'h40, C_LINK = 8'h44, C_BUF_DATA0 = 8'h48, C_BUF_WRITE = 8'h58,
                     C_BUF_READ = 8'h5C, C_ORIG_LEN = 8'h60, C_ORIGINATE = 8'h64,
                     C_CONFIG_READ = 8'h68, C_PUBLISH_DATA = 8'h6C, C_PUBLISH = 8'h70,
                     C_KICK = 8'h74;

    // register block
    localparam [17:0] R_CORE_RESET = 18'h14000, R_CORE_STATUS = 18'h14004,
                      R_ORIG_ERRORS = 18'h14008, R_CORE_HALT = 18'h14010, R_FW_WORDS = 18'h14040,
                      R_FW_CONFIG = 18'h14080, R_FIRMWARE = 18'h20000;

    // clocks and resets
    reg     event_clk = 1'b0, core_clk = 1'b0;
    reg     event_rst_n = 1'b0, core_rst_n = 1'b0;
    real    event_half, core_half;
    integer cycle = 0;
    integer seed;

    always @(posedge event_clk)
        cycle <= cycle + 1;

    // test registry
    reg [NAME-1:0] test_name [0:127];
    integer        test_fail [0:127];
    integer        tests = 0;
    integer        current = 0;

    task automatic find_test(input [NAME-1:0] name, output integer id);
        integer i;
        begin
            id = -1;
            for (i = 0; i < tests; i = i + 1)
                if (test_name[i] == name)
                    id = i;
            if (id < 0) begin
                test_name[tests] = name;
                test_fail[tests] = 0;
                id = tests;
                tests = tests + 1;
            end
        end
    endtask

    task automatic begin_test(input [NAME-1:0] name);
        begin
            find_test(name, current);
            $display("[%0t] %0s", $time, name);
        end
    endtask

    task automatic error(input integer id, input string text);
        begin
            test_fail[id] = test_fail[id] + 1;
            if (test_fail[id] <= 6)
                $display("[%0t] error in %0s: %0s", $time, test_name[id], text);
        end
    endtask

    task automatic expect_equal(input integer id, input string what, input [63:0] got,
                                input [63:0] want);
        if (got !== want)
            error(id, $sformatf("%0s is %h, expected %h", what, got, want));
    endtask

    integer id_handshake, id_rb, id_tags, id_eligible, id_reset_out, id_quiet, id_identity,
            id_verdict, id_link, id_thaw;

    function integer rnd(input integer range);
        rnd = $unsigned($random(seed)) % range;
    endfunction

    function [31:0] rnd32(input integer dummy);
        rnd32 = $random(seed);
    endfunction

    // reference computations
    function [16:0] rotl17(input [16:0] value, input integer amount);
        rotl17 = (value << amount) | (value >> (17 - amount));
    endfunction

    function [16:0] ref_index(input [105:0] key, input integer f);
        reg [88:0] t;
        reg [16:0] chunk;
        integer    j;
        begin
            t = key[105:17];
            ref_index = key[16:0];
            for (j = 0; j < 6; j = j + 1) begin
                chunk = j < 5 ? t[17 * j +: 17] : {13'd0, t[88:85]};
                ref_index = ref_index ^ rotl17(chunk, ((j + 1) * (2 * f + 1)) % 17);
            end
        end
    endfunction

    function [9:0] ref_bucket(input [105:0] key);
        reg [107:0] wide;
        reg [8:0]   hash;
        integer     s;
        begin
            wide = {2'b00, key};
            hash = 9'd0;
            for (s = 0; s < 12; s = s + 1)
                hash = hash ^ wide[9 * s +: 9];
            ref_bucket = {key[105], hash};
        end
    endfunction

    function [105:0] rnd_key(input integer dummy);
        rnd_key = {$random(seed), $random(seed), $random(seed), $random(seed)};
    endfunction

    // core operation queues, run by the loge_rv_core models
    reg [3:0]  op_kind   [0:4*DEPTH-1];
    reg [31:0] op_addr   [0:4*DEPTH-1];
    reg [31:0] op_data   [0:4*DEPTH-1];
    reg [31:0] op_mask   [0:4*DEPTH-1];
    reg [31:0] op_expect [0:4*DEPTH-1];
    integer    op_test   [0:4*DEPTH-1];
    reg [31:0] op_result [0:4*DEPTH-1];
    integer    op_cycle  [0:4*DEPTH-1];
    integer    op_head   [0:3];
    integer    op_tail   [0:3];
    reg  [3:0] core_up;
    integer    ident_count [0:3];
    integer    mbox_words  [0:3];

    task automatic push_op(input integer c, input integer kind, input [31:0] addr,
                           input [31:0] data, input [31:0] mask, input [31:0] want,
                           output integer slot);
        integer i;
        begin
            slot = op_tail[c];
            if (slot >= DEPTH) begin
                error(current, "operation queue overflow");
                slot = DEPTH - 1;
            end
            i = c * DEPTH + slot;
            op_kind[i]   = kind;
            op_addr[i]   = addr;
            op_data[i]   = data;
            op_mask[i]   = mask;
            op_expect[i] = want;
            op_test[i]   = current;
            op_result[i] = 32'hxxxx_xxxx;
            op_cycle[i]  = -1;
            op_tail[c]   = slot + 1;
        end
    endtask

    task automatic op_finished(input integer c, input [31:0] data);
        integer i;
        begin
            i = c * DEPTH + op_head[c];
            op_result[i] = data;
            op_cycle[i]  = cycle;
            if ((op_kind[i] == OP_LOAD || op_kind[i] == OP_FETCH) && op_mask[i] != 0 &&
                ((data ^ op_expect[i]) & op_mask[i]) !== 32'd0)
                error(op_test[i], $sformatf("core %0d load %h gave %h, expected %h under mask %h",
                                            c, op_addr[i], data, op_expect[i], op_mask[i]));
            op_head[c] = op_head[c] + 1;
        end
    endtask

    task automatic core_reset_seen(input integer c);
        begin
            op_head[c] = op_tail[c];
            core_up[c] = 1'b0;
        end
    endtask

    task automatic core_identified(input integer c, input [31:0] id);
        begin
            if (id > 3)
                error(id_identity, $sformatf("CORE_ID read %h", id));
            if (core_up[c])
                error(id_identity, $sformatf("core %0d identified twice", c));
            core_up[c] = 1'b1;
            ident_count[c] = ident_count[c] + 1;
        end
    endtask

    task automatic mailbox_popped(input integer c);
        if (mbox_words[c] > 0)
            mbox_words[c] = mbox_words[c] - 1;
    endtask

    task automatic store(input integer c, input [31:0] addr, input [31:0] data);
        integer slot;
        push_op(c, OP_STORE, addr, data, 32'hF, 32'd0, slot);
    endtask

    task automatic store_bytes(input integer c, input [31:0] addr, input [31:0] data,
                               input [3:0] strobes);
        integer slot;
        push_op(c, OP_STORE, addr, data, {28'd0, strobes}, 32'd0, slot);
    endtask

    task automatic cmd(input integer c, input [7:0] offset, input [31:0] data);
        store(c, L_CMD + offset, data);
    endtask

    task automatic load(input integer c, input [31:0] addr, input [31:0] want,
                        input [31:0] mask, output integer slot);
        push_op(c, OP_LOAD, addr, 32'd0, mask, want, slot);
    endtask

    task automatic load_check(input integer c, input [31:0] addr, input [31:0] want,
                              input [31:0] mask);
        integer slot;
        load(c, addr, want, mask, slot);
    endtask

    task automatic resp(input integer c, input [31:0] want, input [31:0] mask);
        load_check(c, L_RESP, want, mask);
    endtask

    task automatic resp_slot(input integer c, output integer slot);
        load(c, L_RESP, 32'd0, 32'd0, slot);
    endtask

    task automatic resp_hi(input integer c, input [31:0] want, input [31:0] mask);
        load_check(c, L_RESP_HI, want, mask);
    endtask

    task automatic pause(input integer c, input integer cycles);
        integer slot;
        push_op(c, OP_WAIT, 32'd0, cycles, 32'd0, 32'd0, slot);
    endtask

    function [31:0] result(input integer c, input integer slot);
        result = op_result[c * DEPTH + slot];
    endfunction

    function integer finished_at(input integer c, input integer slot);
        finished_at = op_cycle[c * DEPTH + slot];
    endfunction

    // DUT
    reg          sp_req_valid = 1'b0;
    wire         sp_req_ready;
    wire [1:0]   sp_req_core;
    reg  [8:0]   sp_req_event = 9'd0;
    reg  [1:0]   sp_req_reason = 2'd0;
    reg  [48:0]  sp_req_base = 49'd0;
    reg  [173:0] sp_req_pr = 174'd0;
    wire         sp_rsp_valid;
    reg          sp_rsp_ready = 1'b0;
    wire [1:0]   sp_rsp_core;
    wire [8:0]   sp_rsp_event;
    wire [1:0]   sp_rsp_verdict;
    wire [30:0]  sp_rsp_lr;
    wire [3:0]   sp_core_reset;
    wire         sp_freeze_valid;
    reg          sp_freeze_ready = 1'b0;
    wire [9:0]   sp_freeze_bucket;
    wire [1:0]   sp_freeze_core;
    wire         sp_thaw_valid;
    wire [1:0]   sp_thaw_core;
    wire         sp_orig_valid;
    reg          sp_orig_ready = 1'b0;
    wire [48:0]  sp_orig_base;
    wire [1:0]   sp_orig_port;
    wire         learn_req_valid;
    wire         learn_req_ready;
    wire         learn_req_write;
    wire [18:0]  learn_req_addr;
    wire [35:0]  learn_req_wdata;
    wire [1:0]   learn_req_core;
    reg          learn_rsp_valid = 1'b0;
    reg  [35:0]  learn_rsp_data = 36'd0;
    reg          learn_rsp_error = 1'b0;
    wire         sp_alloc_valid;
    reg          sp_alloc_ready = 1'b0;
    reg          sp_alloc_rvalid = 1'b0;
    reg  [10:0]  sp_alloc_cell = 11'd0;
    wire         sp_link_valid;
    wire [10:0]  sp_link_cell, sp_link_next;
    wire         sp_free_valid;
    reg          sp_free_ready = 1'b0;
    wire [10:0]  sp_free_cell;
    wire         sp_buf_valid;
    reg          sp_buf_ready = 1'b0;
    wire         sp_buf_write;
    wire [12:0]  sp_buf_addr;
    wire [127:0] sp_buf_wdata;
    reg          sp_buf_rvalid = 1'b0;
    reg  [127:0] sp_buf_rdata = 128'd0;
    reg          sp_buf_rerror = 1'b0;
    reg          rb_valid = 1'b0;
    reg          rb_write = 1'b0;
    reg  [17:0]  rb_addr = 18'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;
    wire         firmware_kick;

    loge_slow_path dut (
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
        .rb_valid(rb_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack),
        .rb_rdata(rb_rdata),
        .firmware_kick(firmware_kick)
    );

    // reset state seen by the models
    reg [3:0] core_reset_bits = 4'd0;
    integer   core_epoch [0:3];
    integer   last_reset [0:3];
    integer   reset_cycle = -100;
    integer   core_low_since = 0;
    reg       monitors_on = 1'b0;

    // detours: queue towards the slow path and the record of each core
    reg [8:0]   dq_event  [0:255];
    reg [1:0]   dq_reason [0:255];
    reg [48:0]  dq_base   [0:255];
    reg [173:0] dq_pr     [0:255];
    integer     dq_head = 0, dq_tail = 0, dq_gap = 0;

    reg         det_open  [0:3];
    reg [8:0]   det_event [0:3];
    integer     det_count [0:3];
    integer     det_taken = 0;
    integer     last_taker = -1;
    integer     h_cycle      [0:4*HIST-1];
    reg [8:0]   h_event      [0:4*HIST-1];
    reg [1:0]   h_reason     [0:4*HIST-1];
    reg [48:0]  h_base       [0:4*HIST-1];
    reg [173:0] h_pr         [0:4*HIST-1];
    reg [31:0]  h_cand       [0:8*4*HIST-1];
    integer     h_answers    [0:4*HIST-1];
    integer     h_last_answer[0:4*HIST-1];
    integer     h_last_request[0:4*HIST-1];
    integer     h_rsp_cycle  [0:4*HIST-1];
    integer     h_cand_cycle [0:4*4*HIST-1];
    reg [18:0]  pf_addr [0:15];
    reg         pf_live [0:15];
    integer     pf_hist [0:3];

    // expected verdicts per core
    reg [1:0]   ev_verdict [0:4*32-1];
    reg [30:0]  ev_lr      [0:4*32-1];
    integer     ev_test    [0:4*32-1];
    integer     ev_head [0:3];
    integer     ev_tail [0:3];
    integer     rsp_count = 0;
    integer     rsp_log_cycle [0:1023];
    reg [8:0]   rsp_log_event [0:1023];
    reg [1:0]   rsp_log_core  [0:1023];
    reg         rsp_hold = 1'b0;
    integer     rsp_ready_pct = 70;

    task automatic offer(input [8:0] event_index, input [1:0] reason, input [48:0] base,
                         input [173:0] pr);
        begin
            dq_event[dq_tail % 256]  = event_index;
            dq_reason[dq_tail % 256] = reason;
            dq_base[dq_tail % 256]   = base;
            dq_pr[dq_tail % 256]     = pr;
            dq_tail = dq_tail + 1;
        end
    endtask

    task automatic offer_random(input [1:0] reason);
        offer(rnd(512), reason, {$random(seed), $random(seed)},
              {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
               $random(seed)});
    endtask

    task automatic expect_verdict(input integer c, input [1:0] verdict, input [30:0] lr);
        begin
            ev_verdict[c * 32 + ev_tail[c] % 32] = verdict;
            ev_lr[c * 32 + ev_tail[c] % 32]      = lr;
            ev_test[c * 32 + ev_tail[c] % 32]    = current;
            ev_tail[c] = ev_tail[c] + 1;
        end
    endtask

    task automatic detour_taken(input integer c);
        integer k, f;
        reg [105:0] key;
        begin
            if (core_reset_bits[c])
                error(id_eligible, $sformatf("detour given to core %0d held in CORE_RESET, %0d cycles after the write, sp_core_reset %b",
                                             c, cycle - last_reset[c], sp_core_reset));
            if (!core_rst_n && cycle - core_low_since > 6)
                error(id_eligible, $sformatf("detour given to core %0d in the core_clk reset", c));
            if (det_open[c])
                error(id_eligible, $sformatf("detour given to core %0d before its verdict was taken", c));
            if (mbox_words[c] != 0)
                error(id_eligible, $sformatf("detour given to core %0d with %0d mailbox words left",
                                             c, mbox_words[c]));
            k = c * HIST + det_count[c] % HIST;
            det_count[c]  = det_count[c] + 1;
            det_open[c]   = 1'b1;
            det_event[c]  = sp_req_event;
            mbox_words[c] = 21;
            h_cycle[k]    = cycle;
            h_event[k]    = sp_req_event;
            h_reason[k]   = sp_req_reason;
            h_base[k]     = sp_req_base;
            h_pr[k]       = sp_req_pr;
            h_answers[k]  = 0;
            h_last_answer[k] = -1;
            h_last_request[k] = -1;
            h_rsp_cycle[k]   = -1;
            key = sp_req_pr[105:0];
            for (f = 0; f < 4; f = f + 1) begin
                pf_addr[c * 4 + f] = {ref_index(key, f), 2'b00};
                pf_live[c * 4 + f] = 1'b1;
                h_cand[k * 8 + 2 * f]     = 32'hxxxx_xxxx;
                h_cand[k * 8 + 2 * f + 1] = 32'hxxxx_xxxx;
                h_cand_cycle[k * 4 + f]   = -1;
            end
            pf_hist[c] = k;
            det_taken  = det_taken + 1;
            last_taker = c;
        end
    endtask

    // scheduler: detour requests
    always @(posedge event_clk) begin
        if (sp_req_valid && sp_req_ready) begin
            if (!event_rst_n)
                error(id_quiet, "sp_req taken in reset");
            else
                detour_taken(sp_req_core);
            dq_head = dq_head + 1;
            dq_gap  = rnd(4);
        end else if (dq_gap > 0)
            dq_gap = dq_gap - 1;
        if (dq_head != dq_tail && dq_gap == 0) begin
            sp_req_valid  <= 1'b1;
            sp_req_event  <= dq_event[dq_head % 256];
            sp_req_reason <= dq_reason[dq_head % 256];
            sp_req_base   <= dq_base[dq_head % 256];
            sp_req_pr     <= dq_pr[dq_head % 256];
        end else
            sp_req_valid <= 1'b0;
    end

    // scheduler: verdicts
    always @(posedge event_clk) begin : verdicts
        integer c, e;
        if (sp_rsp_valid && sp_rsp_ready && event_rst_n) begin
            c = sp_rsp_core;
            rsp_log_cycle[rsp_count % 1024] = cycle;
            rsp_log_event[rsp_count % 1024] = sp_rsp_event;
            rsp_log_core[rsp_count % 1024]  = sp_rsp_core;
            rsp_count = rsp_count + 1;
            // the learn port refuses a write once the detour has ended
            if (learn_req_valid && !learn_req_ready && learn_req_write && learn_req_core == c)
                error(id_verdict, $sformatf("verdict of core %0d taken while its learn write waits at the learn port", c));
            if (!det_open[c])
                error(id_verdict, $sformatf("verdict of core %0d event %0d without a detour", c, sp_rsp_event));
            else begin
                if (sp_rsp_event !== det_event[c])
                    error(id_verdict, $sformatf("verdict of core %0d names event %0d, mailbox event %0d",
                                                c, sp_rsp_event, det_event[c]));
                if (ev_head[c] == ev_tail[c])
                    error(id_verdict, $sformatf("verdict of core %0d not sent by the core", c));
                else begin
                    e = c * 32 + ev_head[c] % 32;
                    if (sp_rsp_verdict !== ev_verdict[e] || sp_rsp_lr !== ev_lr[e])
                        error(ev_test[e], $sformatf("core %0d verdict %0d lr %h, expected %0d lr %h", c,
                                                    sp_rsp_verdict, sp_rsp_lr, ev_verdict[e], ev_lr[e]));
                    ev_head[c] = ev_head[c] + 1;
                end
                h_rsp_cycle[c * HIST + (det_count[c] - 1) % HIST] = cycle;
                det_open[c] = 1'b0;
            end
        end
        sp_rsp_ready <= event_rst_n && !rsp_hold && rnd(100) < rsp_ready_pct;
    end

    // scheduler: freeze and thaw
    integer   freeze_count = 0, thaw_count = 0, freeze_wait = -1;
    reg       freeze_hold = 1'b0;
    reg [3:0] freeze_held = 4'd0;
    integer   fz_cycle  [0:255];
    reg [9:0] fz_bucket [0:255];
    reg [1:0] fz_core   [0:255];
    integer   th_cycle  [0:255];
    reg [1:0] th_core   [0:255];

    always @(posedge event_clk) begin
        if (sp_freeze_valid && sp_freeze_ready && event_rst_n) begin
            fz_cycle[freeze_count % 256]  = cycle;
            fz_bucket[freeze_count % 256] = sp_freeze_bucket;
            fz_core[freeze_count % 256]   = sp_freeze_core;
            freeze_count = freeze_count + 1;
            freeze_held[sp_freeze_core] = 1'b1;
            freeze_wait = -1;
            sp_freeze_ready <= 1'b0;
        end else if (sp_freeze_valid && event_rst_n) begin
            if (freeze_wait < 0)
                freeze_wait = rnd(24);
            else if (freeze_wait > 0)
                freeze_wait = freeze_wait - 1;
            sp_freeze_ready <= freeze_wait == 0 && !freeze_hold;
        end else
            sp_freeze_ready <= 1'b0;
        if (sp_thaw_valid && event_rst_n) begin
            th_cycle[thaw_count % 256] = cycle;
            th_core[thaw_count % 256]  = sp_thaw_core;
            thaw_count = thaw_count + 1;
            if (!freeze_held[sp_thaw_core] && cycle - last_reset[sp_thaw_core] > 64)
                error(id_thaw, $sformatf("thaw of core %0d without an acknowledged freeze", sp_thaw_core));
            if (sp_freeze_valid && sp_freeze_core == sp_thaw_core)
                error(id_thaw, $sformatf("thaw of core %0d while its next freeze is requested", sp_thaw_core));
            freeze_held[sp_thaw_core] = 1'b0;
        end
    end

    // scheduler: originated frames
    integer    orig_count = 0, orig_first = -1;
    reg        orig_hold = 1'b0;
    integer    or_cycle [0:255];
    integer    or_first [0:255];
    reg [48:0] or_base  [0:255];
    reg [1:0]  or_port  [0:255];

    always @(posedge event_clk) begin
        if (sp_orig_valid && event_rst_n && orig_first < 0)
            orig_first = cycle;
        if (sp_orig_valid && sp_orig_ready && event_rst_n) begin
            or_cycle[orig_count % 256] = cycle;
            or_first[orig_count % 256] = orig_first;
            or_base[orig_count % 256]  = sp_orig_base;
            or_port[orig_count % 256]  = sp_orig_port;
            orig_count = orig_count + 1;
            mark_handed(sp_orig_base[`BASE_HEAD]);
            orig_first = -1;
        end
        sp_orig_ready <= event_rst_n && !orig_hold && rnd(100) < 50;
    end

    // learn port: SRAM controller model
    reg  [35:0] sram     [0:524287];
    reg         sram_set [0:524287];
    integer     lq_count = 0;
    integer     lq_cycle  [0:4095];
    reg [1:0]   lq_core   [0:4095];
    reg         lq_write  [0:4095];
    reg [18:0]  lq_addr   [0:4095];
    reg [35:0]  lq_wdata  [0:4095];
    reg [35:0]  lq_data   [0:4095];
    reg         lq_error  [0:4095];
    integer     lq_hist   [0:4095];
    integer     lq_cand   [0:4095];
    integer     lq_epoch  [0:4095];
    integer     lq_answer [0:4095];
    integer     aq_entry  [0:63];
    integer     aq_due    [0:63];
    integer     aq_head = 0, aq_tail = 0, aq_last_due = 0;
    integer     learn_ready_pct = 75;
    integer     learn_latency = 12;
    reg         learn_ready_bit = 1'b0;
    reg         learn_block = 1'b0;
    reg         accept_hold = 1'b0;
    reg [18:0]  accept_hold_addr = 19'd0;
    integer     accept_hold_until = 0;
    reg         answer_hold = 1'b0;
    reg [18:0]  answer_hold_addr = 19'd0;
    integer     answer_hold_until = 0;
    reg [18:0]  err_addr  [0:15];
    reg         err_valid [0:15];
    reg [3:0]   err_write_cores = 4'd0;

    // expected command-path requests per core
    reg         ex_write [0:4*64-1];
    reg [18:0]  ex_addr  [0:4*64-1];
    reg [35:0]  ex_data  [0:4*64-1];
    integer     ex_test  [0:4*64-1];
    integer     ex_head [0:3];
    integer     ex_tail [0:3];

    assign learn_req_ready = event_rst_n && learn_ready_bit && !learn_block &&
                             aq_tail - aq_head < 16 &&
                             !(accept_hold && learn_req_valid && learn_req_addr == accept_hold_addr &&
                               cycle < accept_hold_until);

    function [35:0] sram_word(input [18:0] addr);
        sram_word = sram_set[addr] === 1'b1 ? sram[addr] :
                    {addr[3:0] ^ 4'hA, addr * 32'h9E37_79B1 ^ 32'h5A5A_0F0F};
    endfunction

    function is_error(input [18:0] addr);
        integer i;
        begin
            is_error = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                if (err_valid[i] && err_addr[i] == addr)
                    is_error = 1'b1;
        end
    endfunction

    task automatic add_error(input [18:0] addr);
        integer i, done;
        begin
            done = 0;
            for (i = 0; i < 16; i = i + 1)
                if (!err_valid[i] && !done) begin
                    err_valid[i] = 1'b1;
                    err_addr[i]  = addr;
                    done = 1;
                end
        end
    endtask

    task automatic clear_errors;
        integer i;
        for (i = 0; i < 16; i = i + 1)
            err_valid[i] = 1'b0;
    endtask

    task automatic expect_learn(input integer c, input write, input [18:0] addr, input [35:0] data);
        begin
            ex_write[c * 64 + ex_tail[c] % 64] = write;
            ex_addr[c * 64 + ex_tail[c] % 64]  = addr;
            ex_data[c * 64 + ex_tail[c] % 64]  = data;
            ex_test[c * 64 + ex_tail[c] % 64]  = current;
            ex_tail[c] = ex_tail[c] + 1;
        end
    endtask

    function integer find_request(input integer c, input [18:0] addr, input integer after);
        integer i;
        begin
            find_request = -1;
            for (i = lq_count - 1; i >= after && i >= 0; i = i - 1)
                if (lq_core[i] == c && lq_addr[i] == addr && find_request < 0)
                    find_request = i;
        end
    endfunction

    always @(posedge event_clk) begin : sram_model
        integer i, c, f, k, e, matched;
        learn_rsp_valid <= 1'b0;
        if (event_rst_n && aq_head != aq_tail) begin
            i = aq_entry[aq_head % 64];
            if (aq_due[aq_head % 64] <= cycle &&
                !(answer_hold && lq_addr[i] == answer_hold_addr && cycle < answer_hold_until)) begin
                learn_rsp_valid <= 1'b1;
                learn_rsp_data  <= lq_data[i];
                learn_rsp_error <= lq_error[i];
                lq_answer[i] = cycle + 1;
                if (lq_cand[i] >= 0 && lq_epoch[i] == core_epoch[lq_core[i]]) begin
                    k = lq_hist[i];
                    f = lq_cand[i];
                    h_cand[k * 8 + 2 * f]     = lq_data[i][31:0];
                    h_cand[k * 8 + 2 * f + 1] = {lq_error[i], 27'd0, lq_data[i][35:32]};
                    h_answers[k] = h_answers[k] + 1;
                    h_last_answer[k] = cycle + 1;
                    h_cand_cycle[k * 4 + f] = cycle + 1;
                end
                aq_head = aq_head + 1;
            end
        end
        if (event_rst_n && learn_req_valid && learn_req_ready) begin
            i = lq_count % 4096;
            c = learn_req_core;
            lq_count = lq_count + 1;
            lq_cycle[i]  = cycle;
            lq_core[i]   = c;
            lq_write[i]  = learn_req_write;
            lq_addr[i]   = learn_req_addr;
            lq_wdata[i]  = learn_req_wdata;
            lq_cand[i]   = -1;
            lq_hist[i]   = -1;
            lq_epoch[i]  = core_epoch[c];
            lq_answer[i] = -1;
            lq_error[i]  = is_error(learn_req_addr) ||
                           (learn_req_write && err_write_cores[c]);
            matched = 0;
            if (!learn_req_write)
                for (f = 0; f < 4; f = f + 1)
                    if (!matched && pf_live[c * 4 + f] && pf_addr[c * 4 + f] == learn_req_addr) begin
                        matched = 1;
                        pf_live[c * 4 + f] = 1'b0;
                        lq_cand[i] = f;
                        lq_hist[i] = pf_hist[c];
                        h_last_request[pf_hist[c]] = cycle;
                    end
            if (!matched && ex_head[c] != ex_tail[c]) begin
                e = c * 64 + ex_head[c] % 64;
                if (ex_write[e] == learn_req_write && ex_addr[e] == learn_req_addr) begin
                    matched = 1;
                    if (learn_req_write && learn_req_wdata !== ex_data[e])
                        error(ex_test[e], $sformatf("core %0d write %h data %h, expected %h", c,
                                                    learn_req_addr, learn_req_wdata, ex_data[e]));
                    ex_head[c] = ex_head[c] + 1;
                end
            end
            if (!matched)
                error(id_tags, $sformatf("unexpected %0s of %h tagged core %0d",
                                         learn_req_write ? "write" : "read", learn_req_addr, c));
            if (learn_req_write) begin
                lq_data[i] = 36'd0;
                if (!lq_error[i]) begin
                    sram[learn_req_addr]     = learn_req_wdata;
                    sram_set[learn_req_addr] = 1'b1;
                end
            end else
                lq_data[i] = sram_word(learn_req_addr);
            aq_last_due = aq_last_due > cycle + 2 + rnd(learn_latency) ?
                          aq_last_due : cycle + 2 + rnd(learn_latency);
            aq_entry[aq_tail % 64] = i;
            aq_due[aq_tail % 64]   = aq_last_due;
            aq_tail = aq_tail + 1;
        end
        learn_ready_bit <= rnd(100) < learn_ready_pct;
    end

    // buffer window: cell pool, links and word accesses
    reg [10:0]  pool [0:31];
    integer     pool_head = 0, pool_count = 0;
    reg         allocated [0:1535];
    reg         given     [0:1535];
    reg         handed    [0:1535];
    integer     given_at  [0:1535];
    integer     free_count = 0;
    reg [10:0]  fr_cell [0:1023];
    integer     id_free;
    integer     alloc_count = 0;
    reg [10:0]  al_cell [0:1023];
    integer     link_count = 0;
    reg [10:0]  ln_cell [0:1023];
    reg [10:0]  ln_next [0:1023];
    reg [127:0] bufmem [0:8191];
    integer     buf_count = 0;
    reg         bw_write [0:1023];
    reg [12:0]  bw_addr  [0:1023];
    reg [127:0] bw_data  [0:1023];
    reg [127:0] rq_data [0:63];
    reg         rq_bad  [0:63];
    reg         bufbad  [0:8191];
    integer     rq_due  [0:63];
    integer     rq_head = 0, rq_tail = 0, rq_last_due = 0;
    integer     alloc_ready_pct = 60;
    integer     alloc_due = -1;

    // a taken ALLOC is answered with its cell one to three cycles later
    always @(posedge event_clk) begin : buffer_model
        integer due;
        sp_alloc_rvalid <= 1'b0;
        if (!event_rst_n)
            alloc_due = -1;
        else if (alloc_due >= 0 && alloc_due <= cycle) begin
            sp_alloc_rvalid <= 1'b1;
            sp_alloc_cell   <= pool[pool_head];
            al_cell[alloc_count % 1024] = pool[pool_head];
            alloc_count = alloc_count + 1;
            allocated[pool[pool_head]] = 1'b1;
            given[pool[pool_head]]     = 1'b1;
            given_at[pool[pool_head]]  = cycle + 1;
            handed[pool[pool_head]]    = 1'b0;
            pool_head  = (pool_head + 1) % 32;
            pool_count = pool_count - 1;
            alloc_due  = -1;
        end
        if (event_rst_n && sp_alloc_valid && sp_alloc_ready)
            alloc_due = cycle + 1 + rnd(3);

        // a cell returns to the pool unless the pool was refilled meanwhile
        if (event_rst_n && sp_free_valid && sp_free_ready) begin
            fr_cell[free_count % 1024] = sp_free_cell;
            free_count = free_count + 1;
            if (given[sp_free_cell] !== 1'b1)
                error(id_free, $sformatf("free of cell %0d, not given out or freed already", sp_free_cell));
            else if (handed[sp_free_cell] === 1'b1)
                error(id_free, $sformatf("free of cell %0d, handed over with an originated frame", sp_free_cell));
            else if (cycle - given_at[sp_free_cell] < 4)
                error(id_free, $sformatf("free of cell %0d %0d cycles after it was given out", sp_free_cell,
                                         cycle - given_at[sp_free_cell]));
            given[sp_free_cell] = 1'b0;
            allocated[sp_free_cell] = 1'b0;
            if (pool_count < 32) begin
                pool[(pool_head + pool_count) % 32] = sp_free_cell;
                pool_count = pool_count + 1;
            end
        end
        sp_free_ready <= event_rst_n && rnd(100) < 50;
        sp_alloc_ready <= event_rst_n && pool_count > 0 && alloc_due < 0 && rnd(100) < alloc_ready_pct;

        if (event_rst_n && sp_link_valid) begin
            ln_cell[link_count % 1024] = sp_link_cell;
            ln_next[link_count % 1024] = sp_link_next;
            link_count = link_count + 1;
            if (allocated[sp_link_cell] !== 1'b1 || allocated[sp_link_next] !== 1'b1)
                error(id_link, $sformatf("link %0d to %0d names a cell not given out",
                                         sp_link_cell, sp_link_next));
        end

        sp_buf_rvalid <= 1'b0;
        if (event_rst_n && rq_head != rq_tail && rq_due[rq_head % 64] <= cycle) begin
            sp_buf_rvalid <= 1'b1;
            sp_buf_rdata  <= rq_data[rq_head % 64];
            sp_buf_rerror <= rq_bad[rq_head % 64];
            rq_head = rq_head + 1;
        end
        if (event_rst_n && sp_buf_valid && sp_buf_ready) begin
            bw_write[buf_count % 1024] = sp_buf_write;
            bw_addr[buf_count % 1024]  = sp_buf_addr;
            bw_data[buf_count % 1024]  = sp_buf_wdata;
            buf_count = buf_count + 1;
            if (sp_buf_write)
                bufmem[sp_buf_addr] = sp_buf_wdata;
            else begin
                due = cycle + 1 + rnd(3);
                rq_last_due = rq_last_due > due ? rq_last_due : due;
                rq_data[rq_tail % 64] = bufmem[sp_buf_addr];
                rq_bad[rq_tail % 64]  = bufbad[sp_buf_addr] === 1'b1;
                rq_due[rq_tail % 64]  = rq_last_due;
                rq_tail = rq_tail + 1;
            end
        end
        sp_buf_ready <= event_rst_n && rnd(100) < 60;
    end

    // the cells of an originated chain, followed through the logged links
    task automatic mark_handed(input [10:0] head);
        integer i, n;
        reg [10:0] walk;
        begin
            walk = head;
            for (n = 0; n < 32; n = n + 1) begin
                if (given[walk] === 1'b1)
                    handed[walk] = 1'b1;
                for (i = link_count - 1; i >= 0 && i >= link_count - 1024; i = i - 1)
                    if (ln_cell[i % 1024] == walk) begin
                        walk = ln_next[i % 1024];
                        i = -1;
                    end
            end
        end
    endtask

    task automatic fill_pool;
        integer i, candidate, clash, j;
        begin
            pool_head  = 0;
            pool_count = 32;
            for (i = 0; i < 32; i = i + 1) begin
                clash = 1;
                while (clash) begin
                    candidate  = rnd(1536);
                    clash = given[candidate] === 1'b1;
                    for (j = 0; j < i; j = j + 1)
                        if (pool[j] == candidate)
                            clash = 1;
                end
                pool[i] = candidate;
            end
            for (i = 0; i < 1536; i = i + 1)
                allocated[i] = 1'b0;
        end
    endtask

    // firmware kick
    integer kick_count = 0, kick_cycles = 0;
    reg     kick_last = 1'b0;
    always @(posedge event_clk) begin
        if (event_rst_n && firmware_kick && !kick_last)
            kick_count = kick_count + 1;
        if (event_rst_n && firmware_kick)
            kick_cycles = kick_cycles + 1;
        kick_last <= firmware_kick && event_rst_n;
    end

    // model state dropped by a reset of one core
    task automatic model_core_reset(input integer c);
        integer f;
        begin
            det_open[c]   = 1'b0;
            mbox_words[c] = 0;
            core_epoch[c] = core_epoch[c] + 1;
            for (f = 0; f < 4; f = f + 1)
                pf_live[c * 4 + f] = 1'b0;
            ex_head[c] = ex_tail[c];
            ev_head[c] = ev_tail[c];
            freeze_held[c] = 1'b0;
            last_reset[c] = cycle;
            reset_cycle = cycle;
        end
    endtask

    // register bus master
    integer rb_last_wait = 0;

    task automatic rb_access(input write, input [17:0] addr, input [31:0] wdata,
                             input aligned, output [31:0] rdata);
        integer waited, c;
        begin
            if (!aligned)
                @(posedge event_clk);
            rb_valid <= 1'b1;
            rb_write <= write;
            rb_addr  <= addr;
            rb_wdata <= wdata;
            waited = 0;
            @(posedge event_clk);
            while (!(rb_ack === 1'b1) && waited < 200) begin
                waited = waited + 1;
                @(posedge event_clk);
            end
            rb_valid <= 1'b0;
            rdata = rb_rdata;
            rb_last_wait = waited;
            if (waited >= 64)
                error(id_rb, $sformatf("access to %h not acknowledged within 64 cycles", addr));
            if (write && addr == R_CORE_RESET) begin
                for (c = 0; c < 4; c = c + 1)
                    if (wdata[c] && !core_reset_bits[c])
                        model_core_reset(c);
                core_reset_bits = wdata[3:0];
            end
        end
    endtask

    task automatic rb_write_reg(input [17:0] addr, input [31:0] data);
        reg [31:0] unused;
        rb_access(1'b1, addr, data, 1'b0, unused);
    endtask

    task automatic rb_read(input [17:0] addr, output [31:0] data);
        rb_access(1'b0, addr, 32'd0, 1'b0, data);
    endtask

    task automatic rb_expect(input integer id, input [17:0] addr, input [31:0] want,
                             input [31:0] mask);
        reg [31:0] data;
        begin
            rb_read(addr, data);
            if (((data ^ want) & mask) !== 32'd0)
                error(id, $sformatf("register %h reads %h, expected %h under mask %h",
                                    addr, data, want, mask));
        end
    endtask

    // protocol monitors
    reg         p_learn, p_rsp, p_freeze, p_orig, p_alloc, p_buf, p_free, p_ack;
    reg [10:0]  p_free_cell;
    reg [57:0]  p_learn_data;
    reg [43:0]  p_rsp_data;
    reg [11:0]  p_freeze_data;
    reg [50:0]  p_orig_data;
    reg [141:0] p_buf_data;

    always @(posedge event_clk) begin
        if (monitors_on && event_rst_n && cycle - reset_cycle > 3) begin
            if (p_learn && (!learn_req_valid ||
                            {learn_req_write, learn_req_addr, learn_req_wdata, learn_req_core} !== p_learn_data))
                error(id_handshake, "learn request changed before it was taken");
            if (p_rsp && (!sp_rsp_valid ||
                          {sp_rsp_event, sp_rsp_verdict, sp_rsp_lr, sp_rsp_core} !== p_rsp_data))
                error(id_handshake, "sp_rsp changed before it was taken");
            if (p_freeze && (!sp_freeze_valid || {sp_freeze_bucket, sp_freeze_core} !== p_freeze_data))
                error(id_handshake, "sp_freeze changed before it was taken");
            if (p_orig && (!sp_orig_valid || {sp_orig_base, sp_orig_port} !== p_orig_data))
                error(id_handshake, "sp_orig changed before it was taken");
            if (p_alloc && !sp_alloc_valid)
                error(id_handshake, "sp_alloc_valid dropped before it was taken");
            if (p_buf && (!sp_buf_valid || {sp_buf_write, sp_buf_addr, sp_buf_wdata} !== p_buf_data))
                error(id_handshake, "sp_buf request changed before it was taken");
            if (p_free && (!sp_free_valid || sp_free_cell !== p_free_cell))
                error(id_handshake, "sp_free request changed before it was taken");
        end
        p_learn  <= learn_req_valid && !learn_req_ready;
        p_rsp    <= sp_rsp_valid && !sp_rsp_ready;
        p_freeze <= sp_freeze_valid && !sp_freeze_ready;
        p_orig   <= sp_orig_valid && !sp_orig_ready;
        p_alloc  <= sp_alloc_valid && !sp_alloc_ready;
        p_buf    <= sp_buf_valid && !sp_buf_ready;
        p_free   <= sp_free_valid && !sp_free_ready;
        p_free_cell <= sp_free_cell;
        p_learn_data  <= {learn_req_write, learn_req_addr, learn_req_wdata, learn_req_core};
        p_rsp_data    <= {sp_rsp_event, sp_rsp_verdict, sp_rsp_lr, sp_rsp_core};
        p_freeze_data <= {sp_freeze_bucket, sp_freeze_core};
        p_orig_data   <= {sp_orig_base, sp_orig_port};
        p_buf_data    <= {sp_buf_write, sp_buf_addr, sp_buf_wdata};

        if (monitors_on) begin
            if (rb_ack === 1'b1 && !rb_valid)
                error(id_rb, "rb_ack without rb_valid");
            if (rb_ack === 1'b1 && p_ack)
                error(id_rb, "rb_ack longer than one cycle");
        end
        p_ack <= rb_ack === 1'b1;

        if (monitors_on && !event_rst_n) begin
            if (sp_req_ready || learn_req_valid || sp_rsp_valid || sp_freeze_valid ||
                sp_thaw_valid || sp_orig_valid || sp_alloc_valid || sp_link_valid ||
                sp_buf_valid || sp_free_valid || rb_ack || firmware_kick)
                error(id_quiet, "a port is active while event_clk is in reset");
        end
    end

    // sp_core_reset follows CORE_RESET and the core_clk reset
    integer in_reset_for [0:3];
    integer out_of_reset_for [0:3];

    always @(posedge event_clk) begin : reset_output
        integer c;
        for (c = 0; c < 4; c = c + 1) begin
            if (!event_rst_n) begin
                in_reset_for[c] = 0;
                out_of_reset_for[c] = 0;
            end else if (core_reset_bits[c] || !core_rst_n) begin
                in_reset_for[c] = in_reset_for[c] + 1;
                out_of_reset_for[c] = 0;
            end else begin
                in_reset_for[c] = 0;
                out_of_reset_for[c] = out_of_reset_for[c] + 1;
            end
            if (monitors_on && event_rst_n) begin
                if (in_reset_for[c] > 6 && sp_core_reset[c] !== 1'b1)
                    error(id_reset_out, $sformatf("sp_core_reset[%0d] low while the core is in reset", c));
                if (out_of_reset_for[c] > 40 && sp_core_reset[c] !== 1'b0)
                    error(id_reset_out, $sformatf("sp_core_reset[%0d] high 40 cycles after the reset", c));
            end
        end
    end

    // waits
    task automatic wait_cycles(input integer n);
        repeat (n) @(posedge event_clk);
    endtask

    task automatic recover(input [3:0] cores);
        begin
            rb_write_reg(R_CORE_RESET, core_reset_bits | cores);
            wait_cycles(8);
            rb_write_reg(R_CORE_RESET, core_reset_bits & ~cores);
            wait_up(cores);
        end
    endtask

    task automatic wait_up(input [3:0] cores);
        integer waited;
        begin
            waited = 0;
            while ((core_up & cores) != cores && waited < 400) begin
                waited = waited + 1;
                @(posedge event_clk);
            end
            if ((core_up & cores) != cores)
                error(current, $sformatf("cores %b did not come out of reset", cores & ~core_up));
        end
    endtask

    task automatic wait_done(input [3:0] cores, input integer limit);
        integer waited, c;
        reg [3:0] stuck;
        begin
            waited = 0;
            stuck  = 4'hF;
            while (stuck != 0 && waited < limit) begin
                stuck = 0;
                for (c = 0; c < 4; c = c + 1)
                    if (cores[c] && op_head[c] != op_tail[c])
                        stuck[c] = 1'b1;
                if (stuck != 0) begin
                    waited = waited + 1;
                    @(posedge event_clk);
                end
            end
            if (stuck != 0) begin
                for (c = 0; c < 4; c = c + 1)
                    if (stuck[c])
                        error(current, $sformatf("core %0d stuck at operation %0d, address %h", c,
                                                 op_head[c], op_addr[c * DEPTH + op_head[c]]));
                recover(stuck);
            end
        end
    endtask

    task automatic wait_verdicts(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((det_open[0] || det_open[1] || det_open[2] || det_open[3]) && waited < limit) begin
                waited = waited + 1;
                @(posedge event_clk);
            end
            if (waited >= limit)
                error(current, "verdicts not taken");
        end
    endtask

    task automatic wait_taken(input integer count, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (det_taken < count && waited < limit) begin
                waited = waited + 1;
                @(posedge event_clk);
            end
            if (det_taken < count)
                error(current, "detour not taken");
        end
    endtask

    // mailbox record against the offered detour
    integer id_mb_event, id_mb_base, id_mb_index, id_mb_bucket, id_mb_cand, id_prefetch;

    task automatic read_record(input integer c, input integer count, output integer slot);
        integer w, s;
        for (w = 0; w < count; w = w + 1) begin
            load(c, L_MBOX, 32'd0, 32'd0, s);
            if (w == 0)
                slot = s;
        end
    endtask

    task automatic check_record(input integer c, input integer n, input integer slot_a,
                                input integer count_a, input integer slot_b);
        integer k, w, f, taken_at;
        reg [31:0] got [0:20];
        reg [105:0] key;
        begin
            k = c * HIST + n % HIST;
            for (w = 0; w < 21; w = w + 1)
                got[w] = w < count_a ? result(c, slot_a + w) : result(c, slot_b + w - count_a);
            key = h_pr[k][105:0];
            expect_equal(id_mb_event, $sformatf("core %0d detour %0d word 0 event", c, n),
                         got[0][8:0], h_event[k]);
            expect_equal(id_mb_event, $sformatf("core %0d detour %0d word 0 reason", c, n),
                         got[0][17:16], h_reason[k]);
            expect_equal(id_mb_bucket, $sformatf("core %0d detour %0d bucket", c, n),
                         got[0][31:22], ref_bucket(key));
            expect_equal(id_mb_base, $sformatf("core %0d detour %0d word 1", c, n),
                         got[1], h_base[k][31:0]);
            expect_equal(id_mb_base, $sformatf("core %0d detour %0d word 2", c, n),
                         got[2][16:0], h_base[k][48:32]);
            for (w = 3; w < 8; w = w + 1)
                expect_equal(id_mb_base, $sformatf("core %0d detour %0d word %0d", c, n, w),
                             got[w], h_pr[k][32 * (w - 3) +: 32]);
            expect_equal(id_mb_base, $sformatf("core %0d detour %0d word 8", c, n),
                         got[8][13:0], h_pr[k][173:160]);
            for (f = 0; f < 4; f = f + 1) begin
                expect_equal(id_mb_index, $sformatf("core %0d detour %0d index %0d", c, n, f),
                             got[9 + f][16:0], ref_index(key, f));
                expect_equal(id_mb_cand, $sformatf("core %0d detour %0d candidate %0d low", c, n, f),
                             got[13 + 2 * f], h_cand[k * 8 + 2 * f]);
                expect_equal(id_mb_cand, $sformatf("core %0d detour %0d candidate %0d high", c, n, f),
                             got[14 + 2 * f] & 32'h8000_000F, h_cand[k * 8 + 2 * f + 1]);
            end
            // words 0 to 12 may come while the reads are outstanding, a candidate's words
            // only after its answer
            if (h_answers[k] != 4)
                error(id_prefetch, $sformatf("core %0d detour %0d: %0d of 4 word-0 reads", c, n, h_answers[k]));
            else
                for (f = 0; f < 4; f = f + 1) begin
                    w = 13 + 2 * f;
                    taken_at = finished_at(c, w < count_a ? slot_a + w : slot_b + w - count_a);
                    if (taken_at <= h_cand_cycle[k * 4 + f])
                        error(id_prefetch, $sformatf("core %0d detour %0d: word %0d taken at %0d, candidate %0d answered at %0d",
                                                     c, n, w, taken_at, f, h_cand_cycle[k * 4 + f]));
                end
        end
    endtask

    // tests
    integer id_a, id_b, id_c, id_d, id_e;
    reg [31:0] value;
    reg [31:0] config_words [0:31];

    task automatic test_reset_values;
        integer i;
        begin
            begin_test("register_reset_values");
            rb_expect(current, R_CORE_RESET, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, R_CORE_STATUS, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, R_ORIG_ERRORS, 32'd0, 32'hFFFF_FFFF);
            for (i = 0; i < 4; i = i + 1)
                rb_expect(current, R_CORE_HALT + 4 * i, 32'd0, 32'hFFFF_FFFF);
            for (i = 0; i < 16; i = i + 1)
                rb_expect(current, R_FW_WORDS + 4 * i, 32'd0, 32'hFFFF_FFFF);
            for (i = 0; i < 32; i = i + 1)
                rb_expect(current, R_FW_CONFIG + 4 * i, 32'd0, 32'hFFFF_FFFF);

            begin_test("register_unlisted");
            rb_write_reg(18'h1400C, 32'hFFFF_FFFF);
            rb_write_reg(18'h14100, 32'hFFFF_FFFF);
            rb_write_reg(18'h14FFC, 32'hFFFF_FFFF);
            rb_expect(current, 18'h1400C, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, 18'h14100, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, 18'h14FFC, 32'd0, 32'hFFFF_FFFF);
            rb_write_reg(R_CORE_RESET, 32'hFFFF_FFF0);
            rb_expect(current, R_CORE_RESET, 32'd0, 32'hFFFF_FFFF);
        end
    endtask

    task automatic test_local_registers;
        integer c, first, second, slot_a, slot_b;
        begin
            begin_test("local_registers");
            for (c = 0; c < 4; c = c + 1) begin
                load_check(c, L_CORE_ID, c, 32'hFFFF_FFFF);
                load_check(c, L_MBOX_LEVEL, 0, 32'hFFFF_FFFF);
                load_check(c, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
                load_check(c, L_CMD_SPACE, 16, 32'hFFFF_FFFF);
                store(c, L_CORE_ID, 32'h5);
                store(c, L_CYCLE, 32'hFFFF_0000);
                load_check(c, L_CORE_ID, c, 32'hFFFF_FFFF);
                load(c, L_CYCLE, 0, 0, slot_a);
                pause(c, 200);
                load(c, L_CYCLE, 0, 0, slot_b);
                cmd(c, C_CONFIG_READ, 0);
                cmd(c, C_CONFIG_READ, 1);
                pause(c, 60);
                load_check(c, L_RESP_LEVEL, 2, 32'hFFFF_FFFF);
                resp(c, 0, 0);
                resp(c, 0, 0);
                load_check(c, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            end
            wait_done(4'hF, 3000);
            for (c = 0; c < 4; c = c + 1) begin
                first  = result(c, slot_a);
                second = result(c, slot_b);
                if (second - first < 201 || second - first > 212)
                    error(current, $sformatf("core %0d CYCLE advanced by %0d over about 203 cycles",
                                             c, second - first));
            end
        end
    endtask

    task automatic test_firmware_window;
        integer i, id_held, id_running, id_core;
        reg [31:0] iram [0:3];
        reg [31:0] dram [0:3];
        reg [17:0] base;
        begin
            find_test("firmware_window_held", id_held);
            find_test("firmware_window_running", id_running);
            find_test("firmware_ram_core_side", id_core);
            begin_test("firmware_window_held");
            base = R_FIRMWARE + 18'h18000;

            rb_write_reg(R_CORE_RESET, 32'h9);
            wait_cycles(10);
            for (i = 0; i < 4; i = i + 1) begin
                iram[i] = rnd32(0);
                dram[i] = rnd32(0);
                rb_write_reg(base + 8 * i, iram[i]);
                rb_write_reg(base + 18'h4000 + 8 * i, dram[i]);
            end
            rb_write_reg(base + 18'h1FFC, 32'hA5A5_0001);
            rb_write_reg(base + 18'h4FFC, 32'hA5A5_0002);
            rb_write_reg(R_FIRMWARE, 32'h1111_2222);
            rb_write_reg(R_FIRMWARE + 18'h4000, 32'h3333_4444);
            for (i = 0; i < 4; i = i + 1) begin
                rb_expect(id_held, base + 8 * i, iram[i], 32'hFFFF_FFFF);
                rb_expect(id_held, base + 18'h4000 + 8 * i, dram[i], 32'hFFFF_FFFF);
            end
            rb_expect(id_held, base + 18'h1FFC, 32'hA5A5_0001, 32'hFFFF_FFFF);
            rb_expect(id_held, base + 18'h4FFC, 32'hA5A5_0002, 32'hFFFF_FFFF);
            rb_expect(id_held, R_FIRMWARE, 32'h1111_2222, 32'hFFFF_FFFF);
            rb_expect(id_held, R_FIRMWARE + 18'h4000, 32'h3333_4444, 32'hFFFF_FFFF);
            rb_expect(id_held, base, iram[0], 32'hFFFF_FFFF);

            // core 3 runs: the window reads zero and ignores writes
            begin_test("firmware_window_running");
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'h9);
            rb_expect(id_running, base, 32'd0, 32'hFFFF_FFFF);
            rb_expect(id_running, base + 18'h4000, 32'd0, 32'hFFFF_FFFF);
            rb_write_reg(base, 32'hDEAD_BEEF);
            rb_write_reg(base + 18'h4000 + 8, 32'hDEAD_BEEF);
            rb_write_reg(R_FIRMWARE, 32'hDEAD_BEEF);

            current = id_core;
            for (i = 0; i < 4; i = i + 1) begin
                push_op(3, OP_FETCH, 8 * i, 0, 32'hFFFF_FFFF, iram[i], id_a);
                load_check(3, L_DRAM + 8 * i, dram[i], 32'hFFFF_FFFF);
            end
            push_op(3, OP_FETCH, 32'h1FFC, 0, 32'hFFFF_FFFF, 32'hA5A5_0001, id_a);
            load_check(3, L_DRAM + 32'hFFC, 32'hA5A5_0002, 32'hFFFF_FFFF);
            load_check(0, L_DRAM, 32'h3333_4444, 32'hFFFF_FFFF);
            store(3, L_DRAM + 32'h100, 32'h0BAD_F00D);
            store(3, L_DRAM + 32'h104, 32'h7654_3210);
            store_bytes(3, L_DRAM + 32'h105, 32'h0000_AB00, 4'b0010);
            store_bytes(3, L_DRAM + 32'h106, 32'hCDEF_0000, 4'b1100);
            load_check(3, L_DRAM + 32'h104, 32'hCDEF_AB10, 32'hFFFF_FFFF);
            wait_done(4'h9, 2000);

            rb_write_reg(R_CORE_RESET, 32'h9);
            wait_cycles(10);
            rb_expect(id_running, base, iram[0], 32'hFFFF_FFFF);
            rb_expect(id_running, base + 18'h4000 + 8, dram[1], 32'hFFFF_FFFF);
            rb_expect(id_running, R_FIRMWARE, 32'h1111_2222, 32'hFFFF_FFFF);
            rb_expect(id_core, base + 18'h4100, 32'h0BAD_F00D, 32'hFFFF_FFFF);
            rb_expect(id_core, base + 18'h4104, 32'hCDEF_AB10, 32'hFFFF_FFFF);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
        end
    endtask

    task automatic test_mailbox;
        integer batch, i, c, slot, v;
        integer slots [0:3];
        integer taken [0:3];
        reg [30:0] lr;
        reg [105:0] key;
        reg [173:0] pr;
        begin
            begin_test("mailbox_record");
            for (batch = 0; batch < 5; batch = batch + 1) begin
                for (c = 0; c < 4; c = c + 1) begin
                    read_record(c, 21, slot);
                    slots[c] = slot;
                    taken[c] = det_count[c];
                    lr = {$random(seed)};
                    v  = rnd(3);
                    cmd(c, C_VERDICT_LR, {rnd(2), lr});
                    cmd(c, C_VERDICT, {30'h3FFF_FFFF * rnd(2), v[1:0]});
                    expect_verdict(c, v, lr);
                end
                for (i = 0; i < 4; i = i + 1) begin
                    key = rnd_key(0);
                    if (batch == 4)
                        key = i == 0 ? {106{1'b1}} : i == 1 ? 106'd0 : i == 2 ? {1'b1, 105'd0} : 106'd1;
                    pr = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                          $random(seed)};
                    pr[105:0] = key;
                    if (batch == 2 || batch == 3)
                        add_error({ref_index(key, (i + batch) % 4), 2'b00});
                    if (batch == 4)
                        offer(i == 0 ? 9'h1FF : rnd(512), i, {49{i == 0}}, i == 0 ? {174{1'b1}} : pr);
                    else
                        offer(rnd(512), (i + batch) % 4, {$random(seed), $random(seed)}, pr);
                end
                wait_done(4'hF, 6000);
                wait_verdicts(2000);
                clear_errors;
                for (c = 0; c < 4; c = c + 1) begin
                    if (det_count[c] != taken[c] + 1)
                        error(id_eligible, $sformatf("core %0d took %0d detours of a batch of four",
                                                     c, det_count[c] - taken[c]));
                    else
                        check_record(c, taken[c], slots[c], 21, 0);
                end
            end
        end
    endtask

    // a record waits at word 13 while the first candidate's answer is held
    task automatic test_mailbox_partial;
        integer c, n, taken, slot, slot_level;
        reg [105:0] key;
        reg [173:0] pr;
        begin
            begin_test("mailbox_partial");
            key = rnd_key(0);
            pr  = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                   $random(seed)};
            pr[105:0] = key;
            answer_hold = 1'b1;
            answer_hold_addr = {ref_index(key, 0), 2'b00};
            answer_hold_until = 32'h7FFF_FFFF;
            taken = det_taken;
            offer(rnd(512), `SP_REASON_MISS, {$random(seed), $random(seed)}, pr);
            wait_taken(taken + 1, 1000);
            c = last_taker;
            n = det_count[c] - 1;
            pause(c, 60);
            load(c, L_MBOX_LEVEL, 13, 32'hFFFF_FFFF, slot_level);
            read_record(c, 21, slot);
            cmd(c, C_VERDICT_LR, 0);
            cmd(c, C_VERDICT, `SP_VERDICT_DROP);
            expect_verdict(c, `SP_VERDICT_DROP, 31'd0);
            while (op_head[c] <= slot_level)
                @(posedge event_clk);
            wait_cycles(200);
            if (op_head[c] != slot + 13)
                error(current, $sformatf("core %0d took %0d record words while the reads were held",
                                         c, op_head[c] - slot));
            answer_hold_until = cycle + 1;
            wait_done(1 << c, 2000);
            wait_verdicts(1000);
            answer_hold = 1'b0;
            check_record(c, n, slot, 21, 0);
        end
    endtask

    task automatic test_detour_offer;
        integer slot_a, slot_b, slot_c, start, taken, held;
        begin
            begin_test("detour_offer");
            rb_write_reg(R_CORE_RESET, 32'hE);
            wait_cycles(10);
            taken = det_taken;

            offer_random(`SP_REASON_MISS);
            read_record(0, 21, slot_a);
            wait_done(4'h1, 2000);
            if (last_taker != 0 || det_taken != taken + 1)
                error(current, "first detour not given to core 0");
            check_record(0, det_count[0] - 1, slot_a, 21, 0);

            // core 0 holds a detour, the others are in reset
            offer_random(`SP_REASON_ARP);
            start = cycle;
            held = 0;
            while (cycle - start < 300) begin
                @(posedge event_clk);
                if (sp_req_valid && sp_req_ready)
                    held = 1;
            end
            if (held || det_taken != taken + 1)
                error(current, "detour given while the only running core holds one");

            // verdict presented but not taken
            begin_test("detour_after_verdict_taken");
            rsp_hold = 1'b1;
            cmd(0, C_VERDICT_LR, 32'h1234);
            cmd(0, C_VERDICT, `SP_VERDICT_CONSUME);
            expect_verdict(0, `SP_VERDICT_CONSUME, 31'h1234);
            wait_done(4'h1, 500);
            start = cycle;
            while (cycle - start < 200 && !sp_rsp_valid)
                @(posedge event_clk);
            wait_cycles(150);
            if (det_taken != taken + 1)
                error(current, "detour given to core 0 before its verdict was taken");
            rsp_hold = 1'b0;
            wait_taken(taken + 2, 400);

            // a partly read mailbox blocks the next detour
            begin_test("detour_offer");
            read_record(0, 10, slot_a);
            cmd(0, C_VERDICT, `SP_VERDICT_DROP);
            expect_verdict(0, `SP_VERDICT_DROP, 31'h1234);
            wait_done(4'h1, 2000);
            offer_random(`SP_REASON_PUNT);
            wait_verdicts(500);
            wait_cycles(300);
            if (det_taken != taken + 2)
                error(current, "detour given to core 0 with words left in its mailbox");
            read_record(0, 11, slot_b);
            wait_done(4'h1, 2000);
            wait_taken(taken + 3, 400);
            check_record(0, det_count[0] - 2, slot_a, 10, slot_b);
            read_record(0, 21, slot_c);
            cmd(0, C_VERDICT, `SP_VERDICT_DROP);
            expect_verdict(0, `SP_VERDICT_DROP, 31'h1234);
            wait_done(4'h1, 2000);
            wait_verdicts(500);
            check_record(0, det_count[0] - 1, slot_c, 21, 0);

            begin_test("verdict");
            cmd(0, C_VERDICT, `SP_VERDICT_REINJECT);
            cmd(0, C_VERDICT, `SP_VERDICT_DROP);
            pause(0, 100);
            wait_done(4'h1, 500);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
        end
    endtask

    // a verdict waits until the learn port has taken its core's last write
    task automatic test_verdict_after_write;
        integer slot, taken, start;
        begin
            begin_test("verdict_after_write");
            rb_write_reg(R_CORE_RESET, 32'hE);
            wait_cycles(10);
            taken = det_taken;
            offer_random(`SP_REASON_MISS);
            read_record(0, 21, slot);
            wait_done(4'h1, 2000);
            if (last_taker != 0 || det_taken != taken + 1)
                error(current, "detour not given to core 0");

            learn_block = 1'b1;
            cmd(0, C_LEARN_HI, 4'h5);
            cmd(0, C_LEARN_LO, 32'h0BAD_F00D);
            cmd(0, C_LEARN_WRITE, 19'h2_4680);
            expect_learn(0, 1'b1, 19'h2_4680, {4'h5, 32'h0BAD_F00D});
            cmd(0, C_VERDICT_LR, 31'h2_4680);
            cmd(0, C_VERDICT, `SP_VERDICT_REINJECT);
            expect_verdict(0, `SP_VERDICT_REINJECT, 31'h2_4680);
            start = cycle;
            while (cycle - start < 200) begin
                @(posedge event_clk);
                if (sp_rsp_valid && sp_rsp_core == 0)
                    error(current, "verdict presented while the core's write waits at the learn port");
            end
            learn_block = 1'b0;
            wait_done(4'h1, 500);
            wait_verdicts(500);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
        end
    endtask

    task automatic test_learn;
        integer c, id_write, id_read;
        reg [31:0] hi, lo, address_a, address_b, address_c, address_d;
        begin
            find_test("learn_write", id_write);
            find_test("learn_read", id_read);
            for (c = 0; c < 4; c = c + 1) begin
                current = id_write;
                hi = rnd32(0);
                lo = rnd32(0);
                address_a = {13'h1ABC, 19'd0} | {c[1:0], 17'd0} | rnd(1 << 17);
                address_b = address_a ^ 32'h0004_0005;
                address_c = address_a ^ 32'h0002_0100;
                address_d = address_a ^ 32'h0001_0203;
                cmd(c, C_LEARN_HI, hi);
                cmd(c, C_LEARN_LO, lo);
                cmd(c, C_LEARN_WRITE, address_a);
                cmd(c, C_LEARN_WRITE, address_b);
                expect_learn(c, 1'b1, address_a[18:0], {hi[3:0], lo});
                expect_learn(c, 1'b1, address_b[18:0], {hi[3:0], lo});
                cmd(c, C_LEARN_LO, ~lo);
                cmd(c, C_LEARN_WRITE, address_c);
                expect_learn(c, 1'b1, address_c[18:0], {hi[3:0], ~lo});

                current = id_read;
                add_error(address_d[18:0]);
                cmd(c, C_LEARN_READ, address_a);
                cmd(c, C_LEARN_READ, address_d);
                cmd(c, C_LEARN_READ, address_c);
                expect_learn(c, 1'b0, address_a[18:0], 36'd0);
                expect_learn(c, 1'b0, address_d[18:0], 36'd0);
                expect_learn(c, 1'b0, address_c[18:0], 36'd0);
                resp(c, lo, 32'hFFFF_FFFF);
                resp_hi(c, {28'd0, hi[3:0]}, 32'h8000_000F);
                resp(c, 0, 0);
                resp_hi(c, 32'h8000_0000, 32'h8000_0000);
                resp(c, ~lo, 32'hFFFF_FFFF);
                resp_hi(c, {28'd0, hi[3:0]}, 32'h8000_000F);
                resp_hi(c, {28'd0, hi[3:0]}, 32'h8000_000F);
            end
            wait_done(4'hF, 4000);
            clear_errors;
            for (c = 0; c < 4; c = c + 1)
                if (ex_head[c] != ex_tail[c]) begin
                    error(id_write, $sformatf("core %0d: %0d learn requests never issued", c,
                                              ex_tail[c] - ex_head[c]));
                    ex_head[c] = ex_tail[c];
                end
        end
    endtask

    task automatic test_fence;
        integer slot, entry, hold_start;
        reg [18:0] a, b, w, d;
        begin
            begin_test("fence");
            cmd(1, C_FENCE, 0);
            resp(1, 0, 0);
            cmd(2, C_FENCE, 0);
            resp(2, 0, 0);
            wait_done(4'h6, 1000);

            a = 19'h1_0010;
            b = 19'h1_0021;
            w = 19'h1_0032;
            d = 19'h1_0043;
            add_error(a);
            add_error(b);
            add_error(d);
            answer_hold      = 1'b1;
            answer_hold_addr = w;
            answer_hold_until = 32'h7FFF_FFFF;
            cmd(2, C_LEARN_HI, 0);
            cmd(2, C_LEARN_LO, 0);
            cmd(2, C_LEARN_WRITE, d);
            expect_learn(2, 1'b1, d, 36'd0);
            cmd(1, C_LEARN_HI, 4'h9);
            cmd(1, C_LEARN_LO, 32'h600D_CAFE);
            cmd(1, C_LEARN_WRITE, a);
            cmd(1, C_LEARN_READ, b);
            cmd(1, C_LEARN_WRITE, w);
            cmd(1, C_FENCE, 0);
            expect_learn(1, 1'b1, a, {4'h9, 32'h600D_CAFE});
            expect_learn(1, 1'b0, b, 36'd0);
            expect_learn(1, 1'b1, w, {4'h9, 32'h600D_CAFE});
            resp(1, 0, 0);
            resp_hi(1, 32'h8000_0000, 32'h8000_0000);
            resp_slot(1, slot);
            cmd(1, C_FENCE, 0);
            resp(1, 0, 32'hFFFF_FFFF);
            cmd(2, C_FENCE, 0);
            resp(2, 1, 32'hFFFF_FFFF);
            hold_start = cycle;
            wait_cycles(300);
            if (op_head[1] > slot)
                error(current, "FENCE answered while a write of the core was outstanding");
            answer_hold_until = cycle + 5;
            wait_done(4'h6, 2000);
            answer_hold = 1'b0;
            clear_errors;
            entry = find_request(1, w, 0);
            if (result(1, slot) !== 32'd2)
                error(current, $sformatf("FENCE counted %0d error answers, expected 2", result(1, slot)));
            if (entry < 0 || finished_at(1, slot) <= lq_answer[entry])
                error(current, "FENCE answered before the held write");
        end
    endtask

    task automatic test_hash;
        integer c, n, f;
        reg [105:0] key;
        begin
            begin_test("hash");
            for (c = 0; c < 4; c = c + 1)
                for (n = 0; n < 6; n = n + 1) begin
                    key = n == 0 ? {106{1'b1}} : n == 1 ? 106'd0 : n == 2 ? (106'd1 << (17 + 20 * c)) :
                          rnd_key(0);
                    cmd(c, C_HASH_KEY0, key[31:0]);
                    cmd(c, C_HASH_KEY0 + 4, key[63:32]);
                    cmd(c, C_HASH_KEY0 + 8, key[95:64]);
                    cmd(c, C_HASH_KEY0 + 12, {$random(seed)} << 10 | key[105:96]);
                    cmd(c, C_HASH, 0);
                    for (f = 0; f < 4; f = f + 1)
                        resp(c, ref_index(key, f), 32'h1_FFFF);
                    resp(c, ref_bucket(key), 32'h3FF);
                end
            wait_done(4'hF, 6000);
        end
    endtask

    task automatic test_response_order;
        integer slot_alloc, slot_buf, start_alloc, f;
        reg [105:0] key;
        reg [18:0] a;
        reg [127:0] word;
        begin
            begin_test("response_order");
            fill_pool;
            a = 19'h2_2224;
            key = rnd_key(0);
            word = {$random(seed), $random(seed), $random(seed), $random(seed)};
            bufmem[13'h0155] = word;
            start_alloc = alloc_count;
            learn_latency = 60;
            cmd(2, C_CONFIG_READ, 5);
            cmd(2, C_LEARN_READ, a);
            expect_learn(2, 1'b0, a, 36'd0);
            cmd(2, C_CLAIM, 17'h0_1357);
            cmd(2, C_HASH_KEY0, key[31:0]);
            cmd(2, C_HASH_KEY0 + 4, key[63:32]);
            cmd(2, C_HASH_KEY0 + 8, key[95:64]);
            cmd(2, C_HASH_KEY0 + 12, key[105:96]);
            cmd(2, C_HASH, 0);
            cmd(2, C_ALLOC, 0);
            cmd(2, C_BUF_READ, 13'h0155);
            cmd(2, C_CONFIG_READ, 6);
            cmd(2, C_FENCE, 0);
            resp(2, config_words[5], 32'hFFFF_FFFF);
            resp(2, sram_word(a), 32'hFFFF_FFFF);
            resp(2, 1, 32'hFFFF_FFFF);
            for (f = 0; f < 4; f = f + 1)
                resp(2, ref_index(key, f), 32'h1_FFFF);
            resp(2, ref_bucket(key), 32'h3FF);
            resp_slot(2, slot_alloc);
            resp(2, word[31:0], 32'hFFFF_FFFF);
            resp(2, word[63:32], 32'hFFFF_FFFF);
            resp(2, word[95:64], 32'hFFFF_FFFF);
            resp(2, word[127:96], 32'hFFFF_FFFF);
            resp(2, config_words[6], 32'hFFFF_FFFF);
            resp(2, 0, 32'hFFFF_FFFF);
            wait_done(4'h4, 4000);
            learn_latency = 12;
            if (alloc_count != start_alloc + 1 || result(2, slot_alloc) !== {21'd0, al_cell[start_alloc % 1024]})
                error(current, $sformatf("ALLOC answered %h", result(2, slot_alloc)));
            recover(4'h4);
        end
    endtask

    task automatic test_freeze;
        integer slot, start, thaws, freezes, seen, id_status, id_thaw_test;
        begin
            find_test("status_freeze", id_status);
            find_test("thaw", id_thaw_test);
            begin_test("freeze");
            freezes = freeze_count;
            freeze_hold = 1'b1;
            cmd(3, C_FREEZE, 32'hFFFF_FC00 | 10'h2A5);
            resp_slot(3, slot);
            start = cycle;
            seen  = 0;
            while (cycle - start < 500 && !seen) begin
                @(posedge event_clk);
                seen = sp_freeze_valid;
            end
            if (!seen)
                error(current, "no freeze request");
            else begin
                expect_equal(current, "freeze bucket", sp_freeze_bucket, 10'h2A5);
                expect_equal(current, "freeze core", sp_freeze_core, 3);
            end
            wait_cycles(200);
            if (op_head[3] > slot)
                error(current, "FREEZE answered before sp_freeze_ready");
            freeze_hold = 1'b0;
            wait_done(4'h8, 1000);
            if (freeze_count != freezes + 1)
                error(current, "freeze not taken once");
            else if (finished_at(3, slot) <= fz_cycle[freezes % 256])
                error(current, "FREEZE answered before the acknowledgement");
            rb_expect(id_status, R_CORE_STATUS, 32'h80, 32'h0000_00F0);

            current = id_thaw_test;
            thaws = thaw_count;
            cmd(3, C_THAW, 0);
            pause(3, 40);
            wait_done(4'h8, 1000);
            wait_cycles(10);
            if (thaw_count != thaws + 1 || th_core[thaws % 256] != 3)
                error(current, "THAW did not give one sp_thaw of core 3");
            rb_expect(id_status, R_CORE_STATUS, 32'h0, 32'h0000_00F0);
            cmd(3, C_THAW, 0);
            cmd(2, C_THAW, 0);
            pause(3, 40);
            wait_done(4'hC, 1000);
            wait_cycles(20);
            if (thaw_count != thaws + 1)
                error(current, "THAW without a freeze gave sp_thaw");

            // two cores at once
            current = id_thaw_test;
            cmd(0, C_FREEZE, 10'h001);
            cmd(1, C_FREEZE, 10'h3FE);
            resp(0, 0, 0);
            resp(1, 0, 0);
            wait_done(4'h3, 1000);
            rb_expect(id_status, R_CORE_STATUS, 32'h30, 32'h0000_00F0);
            cmd(0, C_THAW, 0);
            cmd(1, C_THAW, 0);
            pause(0, 40);
            pause(1, 40);
            wait_done(4'h3, 1000);
            wait_cycles(10);
            if (freeze_count != freezes + 3 || thaw_count != thaws + 3)
                error(current, "two freezes and thaws not seen");
            rb_expect(id_status, R_CORE_STATUS, 32'h0, 32'h0000_00F0);

            // a request left by a reset core is thawed once answered, and the core's next
            // freeze, waiting behind it, is requested only after that thaw
            begin_test("freeze_after_reset");
            freeze_hold = 1'b1;
            cmd(1, C_FREEZE, 10'h0C3);
            start = cycle;
            while (cycle - start < 500 && !(sp_freeze_valid && sp_freeze_core == 1))
                @(posedge event_clk);
            recover(4'h2);
            freezes = freeze_count;
            thaws = thaw_count;
            cmd(1, C_FREEZE, 10'h13C);
            resp(1, 1, 32'hFFFF_FFFF);
            wait_cycles(100);
            freeze_hold = 1'b0;
            wait_done(4'h2, 1000);
            wait_cycles(10);
            if (freeze_count != freezes + 2 || thaw_count != thaws + 1)
                error(current, $sformatf("%0d freezes and %0d thaws for a stale and a new freeze",
                                         freeze_count - freezes, thaw_count - thaws));
            else if (fz_bucket[(freezes + 1) % 256] != 10'h13C || th_cycle[thaws % 256] >= fz_cycle[(freezes + 1) % 256])
                error(current, "the new freeze was not acknowledged after the thaw of the stale one");
            rb_expect(id_status, R_CORE_STATUS, 32'h20, 32'h0000_00F0);
            cmd(1, C_THAW, 0);
            pause(1, 40);
            wait_done(4'h2, 1000);
            wait_cycles(10);
            rb_expect(id_status, R_CORE_STATUS, 32'h0, 32'h0000_00F0);
        end
    endtask

    task automatic test_claims;
        integer c, i, slot, granted, id_limit, id_race, id_reset_claims;
        integer slots [0:3];
        begin
            find_test("claim_limit", id_limit);
            find_test("claim_race", id_race);
            find_test("claim_reset", id_reset_claims);
            begin_test("claim_race");
            for (c = 0; c < 4; c = c + 1) begin
                cmd(c, C_CLAIM, 32'hFFFE_0000 | 17'h0_0777);
                resp_slot(c, slot);
                slots[c] = slot;
            end
            wait_done(4'hF, 1000);
            granted = 0;
            for (c = 0; c < 4; c = c + 1) begin
                if (result(c, slots[c]) === 32'd1)
                    granted = granted + 1;
                else if (result(c, slots[c]) !== 32'd0)
                    error(current, $sformatf("CLAIM answered %h", result(c, slots[c])));
            end
            if (granted != 1)
                error(current, $sformatf("%0d cores granted one entry", granted));

            current = id_reset_claims;
            rb_write_reg(R_CORE_RESET, 32'hF);
            wait_cycles(8);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
            cmd(1, C_CLAIM, 17'h0_0777);
            resp(1, 1, 32'hFFFF_FFFF);
            wait_done(4'h2, 1000);

            begin_test("claim");
            cmd(0, C_CLAIM, 17'h1_0001);
            resp(0, 1, 32'hFFFF_FFFF);
            wait_done(4'h1, 1000);
            cmd(2, C_CLAIM, 17'h1_0001);
            resp(2, 0, 32'hFFFF_FFFF);
            cmd(3, C_CLAIM, 17'h0_0777);
            resp(3, 0, 32'hFFFF_FFFF);
            cmd(3, C_CLAIM, 17'h1_0002);
            resp(3, 1, 32'hFFFF_FFFF);
            wait_done(4'hC, 1000);

            current = id_limit;
            for (i = 0; i < 8; i = i + 1) begin
                cmd(2, C_CLAIM, 17'h0_4000 + 3 * i);
                resp(2, 1, 32'hFFFF_FFFF);
            end
            cmd(2, C_CLAIM, 17'h0_4100);
            resp(2, 0, 32'hFFFF_FFFF);
            wait_done(4'h4, 2000);
            cmd(3, C_CLAIM, 17'h0_4100);
            resp(3, 1, 32'hFFFF_FFFF);
            cmd(3, C_CLAIM, 17'h0_4006);
            resp(3, 0, 32'hFFFF_FFFF);
            wait_done(4'h8, 1000);
            recover(4'hF);
        end
    endtask

    // RELEASE: swept probe of when another core's CLAIM is first granted
    task automatic test_release_timing;
        integer mode, offset, c, p, slot, probe, t_write, t_verdict, t_last, y, z, w_entry;
        integer start, granted, lowest_grant, highest_refusal, index, earliest, latest;
        integer offsets [0:15];
        reg [16:0] entry;
        reg [18:0] w_addr, y_addr, z_addr;
        begin
            begin_test("release_timing");
            rsp_ready_pct = 100;
            learn_ready_pct = 100;
            offsets[0] = -30;
            for (index = 1; index < 16; index = index + 1)
                offsets[index] = index - 14;
            for (mode = 0; mode < 2; mode = mode + 1) begin
                lowest_grant = 1000;
                highest_refusal = -1000;
                earliest = -1000;
                latest = 1000;
                for (index = 0; index < 16; index = index + 1) begin
                    offset = offsets[index];
                    rb_write_reg(R_CORE_RESET, 32'hC);
                    wait_cycles(8);
                    entry  = 17'h0_8000 + 64 * mode + index;
                    w_addr = {entry, 2'b01};
                    y_addr = 19'h3_0000 + 8 * index + mode;
                    z_addr = y_addr + 19'h100;

                    rsp_hold = 1'b1;
                    answer_hold = 1'b1;
                    answer_hold_addr = w_addr;
                    answer_hold_until = 32'h7FFF_FFFF;
                    offer_random(`SP_REASON_MISS);
                    wait_taken(det_taken + 1, 1000);
                    c = last_taker;
                    p = 1 - c;
                    read_record(c, 21, slot);
                    cmd(c, C_CLAIM, entry);
                    resp(c, 1, 32'hFFFF_FFFF);
                    cmd(c, C_LEARN_HI, 0);
                    cmd(c, C_LEARN_LO, 32'h1234_5678);
                    cmd(c, C_LEARN_WRITE, w_addr);
                    expect_learn(c, 1'b1, w_addr, 36'h0_1234_5678);
                    cmd(c, C_VERDICT, `SP_VERDICT_REINJECT);
                    expect_verdict(c, `SP_VERDICT_REINJECT, 31'd0);
                    cmd(c, C_RELEASE, 0);
                    wait_done(1 << c, 3000);
                    start = cycle;
                    while (!(sp_rsp_valid && find_request(c, w_addr, 0) >= 0) && cycle - start < 1000)
                        @(posedge event_clk);
                    wait_cycles(100);

                    // the probe's first read waits at the port until its chosen cycle
                    accept_hold = 1'b1;
                    accept_hold_addr = y_addr;
                    accept_hold_until = 32'h7FFF_FFFF;
                    cmd(p, C_LEARN_READ, y_addr);
                    cmd(p, C_CLAIM, entry);
                    cmd(p, C_LEARN_READ, z_addr);
                    expect_learn(p, 1'b0, y_addr, 36'd0);
                    expect_learn(p, 1'b0, z_addr, 36'd0);
                    resp(p, 0, 0);
                    resp_slot(p, probe);
                    resp(p, 0, 0);
                    wait_cycles(20);

                    if (mode == 0) begin
                        answer_hold_until = cycle + 1;
                        wait_cycles(100);
                        rsp_hold = 1'b0;
                    end else begin
                        rsp_hold = 1'b0;
                        wait_cycles(100);
                        answer_hold_until = cycle + 1;
                    end
                    wait_cycles(20);
                    answer_hold = 1'b0;
                    w_entry   = find_request(c, w_addr, 0);
                    t_write   = w_entry >= 0 ? lq_answer[w_entry] : -1;
                    t_verdict = h_rsp_cycle[c * HIST + (det_count[c] - 1) % HIST];
                    t_last    = t_write > t_verdict ? t_write : t_verdict;
                    accept_hold_until = t_last + 512 + offset;
                    wait_done(1 << p, 2000);
                    accept_hold = 1'b0;
                    y = find_request(p, y_addr, 0);
                    z = find_request(p, z_addr, 0);
                    granted = result(p, probe) === 32'd1;
                    $display("release mode %0d offset %0d: last condition %0d, probe read %0d, next read %0d, claim %0d",
                             mode, offset, t_last, y >= 0 ? lq_cycle[y] - t_last : -1,
                             z >= 0 ? lq_cycle[z] - t_last : -1, result(p, probe));
                    if (t_write < 0 || t_verdict < 0 || y < 0 || z < 0)
                        error(current, $sformatf("mode %0d offset %0d: sequence incomplete", mode, offset));
                    else begin
                        // a claim decided between the two reads: granted bounds the release from
                        // above, refused from below
                        if (granted && lq_cycle[z] - t_last < latest)
                            latest = lq_cycle[z] - t_last;
                        if (!granted && lq_cycle[y] + 2 - t_last > earliest)
                            earliest = lq_cycle[y] + 2 - t_last;
                        if (granted && offset < lowest_grant)
                            lowest_grant = offset;
                        if (!granted && offset > highest_refusal)
                            highest_refusal = offset;
                    end
                    rb_write_reg(R_CORE_RESET, 32'hF);
                    wait_cycles(8);
                    rb_write_reg(R_CORE_RESET, 32'h0);
                    wait_up(4'hF);
                end
                $display("release mode %0d: refused up to offset %0d, granted from offset %0d, release %0d to %0d cycles after the last condition",
                         mode, highest_refusal, lowest_grant, earliest, latest);
                if (latest < 512)
                    error(current, $sformatf("mode %0d: released by %0d cycles after the last condition", mode, latest));
                if (earliest > 513)
                    error(current, $sformatf("mode %0d: still held %0d cycles after the last condition", mode, earliest - 1));
            end
            rsp_ready_pct = 70;
            learn_ready_pct = 75;
        end
    endtask

    task automatic test_buffer_window;
        integer i, start_alloc, start_link, start_buf, slot, id_alloc, id_link_test, id_write, id_read;
        reg [10:0] cells [0:2];
        integer slots [0:2];
        reg [31:0] data [0:3];
        reg [12:0] address;
        begin
            find_test("alloc", id_alloc);
            find_test("link", id_link_test);
            find_test("buf_write", id_write);
            find_test("buf_read", id_read);
            current = id_alloc;
            fill_pool;
            start_alloc = alloc_count;
            for (i = 0; i < 3; i = i + 1) begin
                cmd(0, C_ALLOC, 0);
                resp_slot(0, slot);
                slots[i] = slot;
            end
            wait_done(4'h1, 2000);
            for (i = 0; i < 3; i = i + 1) begin
                cells[i] = al_cell[(start_alloc + i) % 1024];
                expect_equal(id_alloc, "ALLOC answer", result(0, slots[i]), cells[i]);
            end

            current = id_link_test;
            start_link = link_count;
            cmd(0, C_LINK, 32'hF800_F800 | {5'd0, cells[1], 5'd0, cells[0]});
            cmd(0, C_LINK, {5'd0, cells[2], 5'd0, cells[1]});
            pause(0, 20);
            wait_done(4'h1, 1000);
            wait_cycles(10);
            if (link_count != start_link + 2)
                error(id_link_test, $sformatf("%0d links for two LINK commands", link_count - start_link));
            else begin
                expect_equal(id_link_test, "first link", {ln_cell[start_link % 1024], ln_next[start_link % 1024]},
                             {cells[0], cells[1]});
                expect_equal(id_link_test, "second link",
                             {ln_cell[(start_link + 1) % 1024], ln_next[(start_link + 1) % 1024]},
                             {cells[1], cells[2]});
            end

            current = id_write;
            start_buf = buf_count;
            address = {cells[0], 2'b10};
            for (i = 0; i < 4; i = i + 1) begin
                data[i] = rnd32(0);
                cmd(0, C_BUF_DATA0 + 4 * i, data[i]);
            end
            cmd(0, C_BUF_WRITE, 32'hFFFF_E000 | address);
            current = id_read;
            cmd(0, C_BUF_READ, address);
            for (i = 0; i < 4; i = i + 1) begin
                resp(0, data[i], 32'hFFFF_FFFF);
                resp_hi(0, 0, 32'h8000_0000);
            end
            cmd(0, C_BUF_DATA0 + 8, ~data[2]);
            cmd(0, C_BUF_WRITE, address + 1);
            cmd(0, C_BUF_READ, address + 1);
            resp(0, data[0], 32'hFFFF_FFFF);
            resp(0, data[1], 32'hFFFF_FFFF);
            resp(0, ~data[2], 32'hFFFF_FFFF);
            resp(0, data[3], 32'hFFFF_FFFF);
            wait_done(4'h1, 2000);

            // an uncorrectable word sets RESP_HI bit 31 of each of its four responses,
            // and the next word read is clean again
            begin_test("buf_read_error");
            bufbad[address + 2] = 1'b1;
            bufmem[address + 2] = {data[0], data[1], data[2], data[3]};
            cmd(1, C_BUF_READ, address + 2);
            for (i = 0; i < 4; i = i + 1) begin
                resp(1, data[3 - i], 32'hFFFF_FFFF);
                resp_hi(1, 32'h8000_0000, 32'h8000_000F);
            end
            for (i = 0; i < 4; i = i + 1)
                cmd(1, C_HASH_KEY0 + 4 * i, 0);
            cmd(1, C_HASH, 0);
            for (i = 0; i < 5; i = i + 1) begin
                resp(1, 0, 0);
                resp_hi(1, 0, 32'h8000_0000);
            end
            cmd(1, C_BUF_READ, address);
            for (i = 0; i < 4; i = i + 1) begin
                resp(1, data[i], 32'hFFFF_FFFF);
                resp_hi(1, 0, 32'h8000_000F);
            end
            wait_done(4'h2, 2000);
            bufbad[address + 2] = 1'b0;
            current = id_read;
            if (buf_count < start_buf + 4 || !bw_write[start_buf % 1024])
                error(id_write, "buffer write not seen");
            else begin
                expect_equal(id_write, "buffer write address", bw_addr[start_buf % 1024], address);
                expect_equal(id_write, "buffer write data low", bw_data[start_buf % 1024][63:0],
                             {data[1], data[0]});
                expect_equal(id_write, "buffer write data high", bw_data[start_buf % 1024][127:64],
                             {data[3], data[2]});
                expect_equal(id_read, "buffer read", {bw_write[(start_buf + 1) % 1024], bw_addr[(start_buf + 1) % 1024]},
                             {1'b0, address});
            end

            // an empty pool holds ALLOC and the commands behind it
            begin_test("alloc_wait");
            for (i = 3; i < 32; i = i + 1) begin
                cmd(0, C_ALLOC, 0);
                resp(0, 0, 0);
            end
            wait_done(4'h1, 4000);
            cmd(0, C_ALLOC, 0);
            cmd(0, C_CONFIG_READ, 2);
            resp_slot(0, slot);
            resp(0, config_words[2], 32'hFFFF_FFFF);
            wait_cycles(300);
            if (op_head[0] > slot)
                error(current, "ALLOC answered with the pool empty");
            start_alloc = alloc_count;
            pool[pool_head] = 11'd1234;
            pool_count = 1;
            wait_done(4'h1, 1000);
            expect_equal(current, "ALLOC after the wait", result(0, slot), 1234);
            if (alloc_count != start_alloc + 1)
                error(current, "ALLOC after the wait not taken once");
            fill_pool;
        end
    endtask

    integer arrival_offset = -1;

    // cells taken with ALLOC and not originated return to the pool when their core is reset
    task automatic test_cell_return;
        integer c, i, n, slot, frees, origs, start;
        integer slots [0:15];
        reg [10:0] cells [0:15];
        reg [10:0] head;
        begin
            begin_test("cell_return");
            wait_cycles(200);
            fill_pool;
            frees = free_count;
            n = 0;
            for (c = 1; c < 3; c = c + 1)
                for (i = 0; i < 2 * c + 1; i = i + 1) begin
                    cmd(c, C_ALLOC, 0);
                    resp_slot(c, slot);
                    slots[n] = slot;
                    n = n + 1;
                end
            wait_done(4'h6, 2000);
            for (i = 0; i < n; i = i + 1)
                cells[i] = result(i < 3 ? 1 : 2, slots[i]);
            cmd(2, C_LINK, {5'd0, cells[4], 5'd0, cells[3]});
            cmd(2, C_LINK, {5'd0, cells[5], 5'd0, cells[4]});
            pause(2, 20);
            wait_done(4'h4, 1000);
            wait_cycles(20);
            if (pool_count != 32 - n || free_count != frees)
                error(current, $sformatf("pool holds %0d of 32 with %0d cells out, %0d freed early",
                                         pool_count, n, free_count - frees));
            recover(4'h6);
            wait_cycles(100);
            if (free_count - frees != n || pool_count != 32)
                error(current, $sformatf("%0d of %0d cells freed after the reset, pool holds %0d",
                                         free_count - frees, n, pool_count));

            // an originated chain and one waiting for the scheduler across the reset stay out
            frees = free_count;
            origs = orig_count;
            cmd(3, C_ALLOC, 0);
            resp_slot(3, slot);
            slots[0] = slot;
            cmd(3, C_ALLOC, 0);
            resp_slot(3, slot);
            slots[1] = slot;
            cmd(0, C_ALLOC, 0);
            resp_slot(0, slot);
            slots[2] = slot;
            cmd(1, C_ALLOC, 0);
            resp(1, 0, 0);
            wait_done(4'hB, 2000);
            cells[0] = result(3, slots[0]);
            cells[1] = result(3, slots[1]);
            cells[2] = result(0, slots[2]);
            cmd(3, C_LINK, {5'd0, cells[1], 5'd0, cells[0]});
            cmd(3, C_ORIG_LEN, {5'd0, cells[0], 5'd0, 11'd100});
            cmd(3, C_ORIGINATE, 1);
            wait_done(4'h8, 2000);
            start = cycle;
            while (orig_count == origs && cycle - start < 1000)
                @(posedge event_clk);
            orig_hold = 1'b1;
            cmd(0, C_ORIG_LEN, {5'd0, cells[2], 5'd0, 11'd60});
            cmd(0, C_ORIGINATE, 2);
            start_wait(0);
            rb_write_reg(R_CORE_RESET, 32'hB);
            wait_cycles(60);
            orig_hold = 1'b0;
            wait_cycles(60);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
            wait_cycles(100);
            if (free_count - frees != 1 || pool_count != 29)
                error(current, $sformatf("%0d cells freed (1 expected), pool holds %0d of 29", free_count - frees,
                                         pool_count));
            if (handed[cells[0]] !== 1'b1 || handed[cells[1]] !== 1'b1 || handed[cells[2]] !== 1'b1)
                error(current, $sformatf("originated cells %0d, %0d and %0d handed over %b%b%b", cells[0], cells[1],
                                         cells[2], handed[cells[0]], handed[cells[1]], handed[cells[2]]));
        end
    endtask

    // cells for a test, taken by core c with ALLOC
    reg [10:0] took [0:31];

    task automatic take_cells(input integer c, input integer n);
        integer i, slot, first;
        begin
            for (i = 0; i < n; i = i + 1) begin
                cmd(c, C_ALLOC, 0);
                resp_slot(c, slot);
                if (i == 0)
                    first = slot;
            end
            wait_done(4'd1 << c, 2000);
            for (i = 0; i < n; i = i + 1)
                took[i] = result(c, first + 2 * i);
        end
    endtask

    // an ORIGINATE and the cells freed with it
    task automatic originate_check(input integer id, input integer c, input [10:0] head, input [10:0] length,
                                   input presented, input integer freed, input string what);
        integer frees, origs, start;
        begin
            frees = free_count;
            origs = orig_count;
            cmd(c, C_ORIG_LEN, {5'd0, head, 5'd0, length});
            cmd(c, C_ORIGINATE, c);
            cmd(c, C_CONFIG_READ, 3);
            resp(c, config_words[3], 32'hFFFF_FFFF);
            wait_done(4'd1 << c, 3000);
            start = cycle;
            while ((orig_count - origs != presented || free_count - frees != freed) && cycle - start < 200)
                @(posedge event_clk);
            wait_cycles(50);
            if (orig_count - origs != presented || free_count - frees != freed)
                error(id, $sformatf("%0s: %0d frames presented (%0d expected), %0d cells freed (%0d expected)",
                                    what, orig_count - origs, presented, free_count - frees, freed));
        end
    endtask

    // an ORIGINATE is presented only when its chain runs through exactly the cells its core
    // took and as many as its length needs; otherwise all of them are freed
    task automatic test_orig_cells;
        integer id_chain, id_refused, id_count, i, frees, origs;
        reg [10:0] cells [0:3];
        reg [10:0] pair [0:3];
        reg [10:0] other;
        reg [31:0] counts;
        begin
            find_test("orig_chain", id_chain);
            find_test("orig_refused", id_refused);
            find_test("orig_errors", id_count);
            current = id_chain;
            wait_cycles(200);
            fill_pool;
            rb_read(R_ORIG_ERRORS, counts);

            // cell 0 linked to 1 and then to 2, and 2 to 1: the chain is 0, 2, 1
            take_cells(2, 3);
            cells[0] = took[0]; cells[1] = took[1]; cells[2] = took[2];
            cmd(2, C_LINK, {5'd0, cells[1], 5'd0, cells[0]});
            cmd(2, C_LINK, {5'd0, cells[2], 5'd0, cells[0]});
            cmd(2, C_LINK, {5'd0, cells[1], 5'd0, cells[2]});
            originate_check(id_chain, 2, cells[0], 11'd129, 1, 0, "chain of three relinked");
            if (handed[cells[0]] !== 1'b1 || handed[cells[1]] !== 1'b1 || handed[cells[2]] !== 1'b1)
                error(id_chain, $sformatf("cells %0d %0d %0d handed %b%b%b", cells[0], cells[1], cells[2],
                                          handed[cells[0]], handed[cells[1]], handed[cells[2]]));
            take_cells(0, 1);
            cells[3] = took[0];
            originate_check(id_chain, 0, cells[3], 11'd64, 1, 0, "single cell of 64 bytes");

            // two cores linking and originating at once, eight cells and four
            take_cells(3, 4);
            for (i = 0; i < 4; i = i + 1)
                pair[i] = took[i];
            take_cells(1, 8);
            frees = free_count;
            origs = orig_count;
            for (i = 1; i < 8; i = i + 1) begin
                cmd(1, C_LINK, {5'd0, took[i], 5'd0, took[i - 1]});
                if (i < 4)
                    cmd(3, C_LINK, {5'd0, pair[i], 5'd0, pair[i - 1]});
            end
            cmd(3, C_ORIG_LEN, {5'd0, pair[0], 5'd0, 11'd256});
            cmd(3, C_ORIGINATE, 3);
            cmd(1, C_ORIG_LEN, {5'd0, took[0], 5'd0, 11'd449});
            cmd(1, C_ORIGINATE, 1);
            wait_done(4'hA, 3000);
            wait_cycles(300);
            if (orig_count - origs != 2 || free_count != frees)
                error(id_chain, $sformatf("two cores at once: %0d frames presented, %0d cells freed",
                                          orig_count - origs, free_count - frees));
            for (i = 0; i < 8; i = i + 1)
                if (handed[took[i]] !== 1'b1 || (i < 4 && handed[pair[i]] !== 1'b1))
                    error(id_chain, $sformatf("two cores at once: cell %0d of a chain not handed over", i));

            // a cell left off the chain
            current = id_refused;
            take_cells(2, 4);
            cells[0] = took[0]; cells[1] = took[1]; cells[2] = took[2];
            cmd(2, C_LINK, {5'd0, took[1], 5'd0, took[0]});
            cmd(2, C_LINK, {5'd0, took[2], 5'd0, took[1]});
            originate_check(id_refused, 2, took[0], 11'd150, 0, 4, "a cell left off the chain");
            if (given[cells[0]] !== 1'b0 || given[cells[1]] !== 1'b0 || given[cells[2]] !== 1'b0 ||
                    given[took[3]] !== 1'b0)
                error(id_refused, "a cell of the refused frame not freed");

            // chain and length that do not agree
            take_cells(1, 2);
            cmd(1, C_LINK, {5'd0, took[1], 5'd0, took[0]});
            originate_check(id_refused, 1, took[0], 11'd64, 0, 2, "two cells for 64 bytes");
            take_cells(1, 2);
            originate_check(id_refused, 1, took[0], 11'd65, 0, 2, "65 bytes in two cells not linked");

            // a loop
            take_cells(1, 2);
            cmd(1, C_LINK, {5'd0, took[1], 5'd0, took[0]});
            cmd(1, C_LINK, {5'd0, took[0], 5'd0, took[1]});
            originate_check(id_refused, 1, took[0], 11'd100, 0, 2, "loop of two cells");

            // a head that the core did not take
            take_cells(3, 1);
            other = rnd(1536);
            while (given[other] === 1'b1)
                other = rnd(1536);
            originate_check(id_refused, 3, other, 11'd60, 0, 1, "head not taken by the core");

            // a chain into a cell of another core, which keeps that cell
            take_cells(0, 2);
            cells[0] = took[0];
            cells[2] = took[1];
            take_cells(1, 1);
            cells[1] = took[0];
            cmd(0, C_LINK, {5'd0, cells[1], 5'd0, cells[0]});
            originate_check(id_refused, 0, cells[0], 11'd100, 0, 2, "chain into a cell of another core");
            if (given[cells[0]] !== 1'b0 || given[cells[2]] !== 1'b0 || given[cells[1]] !== 1'b1)
                error(id_refused, "the refused core's cells kept or the other core's cell freed");
            originate_check(id_refused, 1, cells[1], 11'd60, 1, 0, "the other core's cell");

            // a chain into a cell that left with an earlier frame
            take_cells(2, 1);
            cmd(2, C_LINK, {5'd0, cells[3], 5'd0, took[0]});
            originate_check(id_refused, 2, took[0], 11'd100, 0, 1, "chain into a cell handed over");

            current = id_count;
            rb_expect(id_count, R_ORIG_ERRORS, counts + 32'd7, 32'hFFFF_FFFF);
            rb_write_reg(R_ORIG_ERRORS, 32'h0);
            rb_expect(id_count, R_ORIG_ERRORS, counts + 32'd7, 32'hFFFF_FFFF);
            if (pool_count != 15)
                error(id_count, $sformatf("pool holds %0d of 15 with 17 cells handed over", pool_count));
        end
    endtask

    // wait until core c presents its ORIGINATE
    task automatic start_wait(input integer c);
        integer start;
        begin
            start = cycle;
            while (!(sp_orig_valid && cycle - start > 1) && cycle - start < 1000)
                @(posedge event_clk);
            if (!sp_orig_valid)
                error(current, $sformatf("ORIGINATE of core %0d not presented", c));
        end
    endtask

    task automatic test_originate;
        integer n, i, start, slot, id_base, id_order, id_arrival, offset_now;
        reg [10:0] length, head;
        reg [1:0] port;
        begin
            find_test("originate_base", id_base);
            find_test("originate_order", id_order);
            find_test("originate_arrival", id_arrival);
            current = id_base;
            recover(4'hF);
            wait_cycles(300);
            for (n = 0; n < 4; n = n + 1) begin
                // lengths of both parities, so an arrival stamp that depends on the length shows,
                // in a chain of as many cells as the length needs
                length = n == 3 ? 11'h7FF : rnd(760) * 2 + n % 2;
                fill_pool;
                take_cells(1, (length + 63) / 64);
                for (i = 1; i < (length + 63) / 64; i = i + 1)
                    cmd(1, C_LINK, {5'd0, took[i], 5'd0, took[i - 1]});
                head   = took[0];
                port   = n;
                start  = orig_count;
                orig_hold = n != 0;
                cmd(1, C_ORIG_LEN, 32'hF800_F800 | head << 16 | length);
                cmd(1, C_ORIGINATE, 32'hFFFF_FFFC | port);
                cmd(1, C_CONFIG_READ, 3);
                resp_slot(1, slot);
                wait_cycles(100 + 50 * n);
                orig_hold = 1'b0;
                wait_done(4'h2, 1000);
                if (orig_count != start + 1) begin
                    error(id_base, "ORIGINATE not seen once");
                end else begin
                    expect_equal(id_base, "BASE_LEN", or_base[start % 256][`BASE_LEN], length);
                    expect_equal(id_base, "BASE_HEAD", or_base[start % 256][`BASE_HEAD], head);
                    expect_equal(id_base, "BASE_PORT", or_base[start % 256][`BASE_PORT], port);
                    expect_equal(id_base, "BASE_SLOT", or_base[start % 256][`BASE_SLOT], 0);
                    expect_equal(id_base, "BASE_ORIGIN", or_base[start % 256][`BASE_ORIGIN], 1);
                    expect_equal(id_base, "sp_orig_port", or_port[start % 256], port);
                    offset_now = (or_base[start % 256][`BASE_ARRIVAL] - or_first[start % 256]) & 20'hFFFFF;
                    if (arrival_offset < 0) begin
                        arrival_offset = offset_now;
                        $display("BASE_ARRIVAL is the presentation cycle plus %0d", offset_now);
                    end else if (offset_now != arrival_offset)
                        error(id_arrival, $sformatf("BASE_ARRIVAL offset %0d, earlier %0d (first presented %0d, taken %0d)",
                                                    offset_now, arrival_offset, or_first[start % 256],
                                                    or_cycle[start % 256]));
                    if (finished_at(1, slot) <= or_cycle[start % 256])
                        error(id_order, "a command after ORIGINATE answered before the scheduler took the frame");
                end
            end
        end
    endtask

    task automatic test_config_publish_kick;
        integer i, kicks, cycles, id_words, id_rw;
        reg [31:0] words [0:15];
        begin
            begin_test("fw_config_rw");
            for (i = 0; i < 32; i = i + 1) begin
                config_words[i] = rnd32(0);
                rb_write_reg(R_FW_CONFIG + 4 * i, config_words[i]);
            end
            for (i = 0; i < 32; i = i + 1)
                rb_expect(current, R_FW_CONFIG + 4 * i, config_words[i], 32'hFFFF_FFFF);

            begin_test("config_read");
            for (i = 0; i < 32; i = i + 1) begin
                cmd(i % 4, C_CONFIG_READ, 32'hFFFF_FFE0 | i);
                resp(i % 4, config_words[i], 32'hFFFF_FFFF);
            end
            wait_done(4'hF, 3000);

            begin_test("publish");
            for (i = 0; i < 16; i = i + 1) begin
                words[i] = rnd32(0);
                cmd((i + 1) % 4, C_PUBLISH_DATA, words[i]);
                cmd((i + 1) % 4, C_PUBLISH, 32'hFFFF_FFF0 | i);
            end
            for (i = 0; i < 4; i = i + 1)
                pause(i, 30);
            wait_done(4'hF, 2000);
            for (i = 0; i < 16; i = i + 1)
                rb_expect(current, R_FW_WORDS + 4 * i, words[i], 32'hFFFF_FFFF);

            begin_test("fw_words_read_only");
            rb_write_reg(R_FW_WORDS + 12, 32'h0D15_EA5E);
            rb_expect(current, R_FW_WORDS + 12, words[3], 32'hFFFF_FFFF);

            begin_test("kick");
            kicks = kick_count;
            cmd(0, C_KICK, 0);
            pause(0, 30);
            cmd(0, C_KICK, 32'hFFFF_FFFF);
            cmd(3, C_KICK, 0);
            pause(0, 30);
            pause(3, 30);
            wait_done(4'h9, 1000);
            wait_cycles(10);
            if (kick_count - kicks != 3)
                error(current, $sformatf("%0d kicks for three KICK commands", kick_count - kicks));
            kicks = kick_count;
            cmd(1, C_KICK, 0);
            pause(1, 40);
            cmd(1, C_KICK, 0);
            pause(1, 40);
            wait_done(4'h2, 1000);
            wait_cycles(10);
            if (kick_count - kicks != 2)
                error(current, $sformatf("%0d kicks for two separate KICK commands", kick_count - kicks));

            // every core at once, and three back to back from one core
            kicks = kick_count;
            cycles = kick_cycles;
            for (i = 0; i < 4; i = i + 1)
                cmd(i, C_KICK, 0);
            cmd(2, C_KICK, 0);
            cmd(2, C_KICK, 0);
            wait_done(4'hF, 1000);
            wait_cycles(20);
            if (kick_count - kicks != 6 || kick_cycles - cycles != 6)
                error(current, $sformatf("%0d pulses of %0d cycles in all for six KICK commands",
                                         kick_count - kicks, kick_cycles - cycles));
        end
    endtask

    task automatic test_unknown_offsets;
        integer learns, freezes, thaws, origs, allocs, links, bufs, kicks, verdicts, o;
        begin
            begin_test("unknown_offsets");
            learns = lq_count; freezes = freeze_count; thaws = thaw_count; origs = orig_count;
            allocs = alloc_count; links = link_count; bufs = buf_count; kicks = kick_count;
            verdicts = rsp_count;
            for (o = 8'h78; o <= 8'hFC; o = o + 4)
                cmd(2, o, 32'hFFFF_FFFF);
            pause(2, 100);
            load_check(2, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            cmd(2, C_CONFIG_READ, 1);
            resp(2, config_words[1], 32'hFFFF_FFFF);
            load_check(2, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            wait_done(4'h4, 2000);
            if (lq_count != learns || freeze_count != freezes || thaw_count != thaws ||
                orig_count != origs || alloc_count != allocs || link_count != links ||
                buf_count != bufs || kick_count != kicks || rsp_count != verdicts)
                error(current, "a store to an unlisted command offset reached a port");
        end
    endtask

    task automatic test_response_limit;
        integer i, start, slot_space, issued, kicks;
        reg [18:0] base;
        begin
            begin_test("response_limit");
            base = 19'h5_1000;
            start = lq_count;
            kicks = kick_count;
            for (i = 0; i < 17; i = i + 1) begin
                cmd(3, C_LEARN_READ, base + 4 * i);
                expect_learn(3, 1'b0, base + 4 * i, 36'd0);
            end
            cmd(3, C_KICK, 0);
            cmd(3, C_KICK, 0);
            cmd(3, C_KICK, 0);
            pause(3, 150);
            load(3, L_CMD_SPACE, 0, 0, slot_space);
            load_check(3, L_RESP_LEVEL, 16, 32'hFFFF_FFFF);
            wait_done(4'h8, 3000);
            wait_cycles(100);
            issued = lq_count - start;
            if (issued != 16)
                error(current, $sformatf("%0d of 17 reads issued with no response taken", issued));
            if (result(3, slot_space) > 13)
                error(current, $sformatf("CMD_SPACE %0d with four commands held", result(3, slot_space)));
            if (kick_count != kicks)
                error(current, "a command behind the held read ran");
            for (i = 0; i < 17; i = i + 1)
                resp(3, sram_word(base + 4 * i), 32'hFFFF_FFFF);
            wait_done(4'h8, 3000);
            wait_cycles(20);
            if (lq_count - start != 17 || kick_count == kicks)
                error(current, $sformatf("after the responses were taken: %0d of 17 reads, %0d of 3 kicks",
                                         lq_count - start, kick_count - kicks));
            $display("three KICK commands in a row gave %0d rising edges of firmware_kick", kick_count - kicks);

            // buffer reads count four each
            start = lq_count;
            for (i = 0; i < 4; i = i + 1)
                cmd(3, C_BUF_READ, 13'h0200 + i);
            cmd(3, C_LEARN_READ, base + 19'h100);
            expect_learn(3, 1'b0, base + 19'h100, 36'd0);
            pause(3, 200);
            wait_done(4'h8, 2000);
            if (lq_count != start)
                error(current, "a read issued with sixteen buffer words outstanding");
            for (i = 0; i < 16; i = i + 1)
                resp(3, 0, 0);
            resp(3, sram_word(base + 19'h100), 32'hFFFF_FFFF);
            wait_done(4'h8, 2000);
        end
    endtask

    task automatic test_halt;
        integer c, slot, id_status;
        reg [2:0] cause [0:3];
        reg [31:0] pc [0:3];
        begin
            find_test("status_halt", id_status);
            begin_test("core_halt");
            cause[0] = 1; cause[1] = 3; cause[2] = 5; cause[3] = 6;
            pc[0] = 32'h0000_0004; pc[1] = 32'hABCD_0FFC; pc[2] = 32'h0001_2344; pc[3] = 32'h0000_1FFC;
            push_op(2, OP_HALT, pc[2], cause[2], 0, 0, slot);
            wait_done(4'h4, 200);
            wait_cycles(12);
            rb_expect(id_status, R_CORE_STATUS, 32'h0400, 32'h0000_FF00);
            rb_expect(current, R_CORE_HALT + 8, {13'd0, cause[2], pc[2][15:0]}, 32'h0007_FFFF);
            rb_expect(current, R_CORE_HALT, 0, 32'hFFFF_FFFF);
            for (c = 0; c < 4; c = c + 1)
                if (c != 2)
                    push_op(c, OP_HALT, pc[c], cause[c], 0, 0, slot);
            wait_done(4'hB, 200);
            wait_cycles(12);
            rb_expect(id_status, R_CORE_STATUS, 32'h0F00, 32'h0000_FF00);
            for (c = 0; c < 4; c = c + 1)
                rb_expect(current, R_CORE_HALT + 4 * c, {13'd0, cause[c], pc[c][15:0]}, 32'h0007_FFFF);
            rb_write_reg(R_CORE_RESET, 32'hF);
            wait_cycles(12);
            rb_expect(id_status, R_CORE_STATUS, 32'hF000, 32'h0000_FF00);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
            wait_cycles(12);
            rb_expect(id_status, R_CORE_STATUS, 32'h0000, 32'h0000_FFFF);
        end
    endtask

    task automatic test_core_reset_bit;
        integer a, b, slot_a, slot_b, slot, start, taken, id_discard, id_mailbox, id_claims,
                id_none, id_staging, id_status, id_kept, id_first, ack_cycle, entry;
        reg [18:0] r1, r2, r3, r4, w;
        reg [16:0] claimed;
        begin
            find_test("core_reset_discard", id_discard);
            find_test("core_reset_mailbox", id_mailbox);
            find_test("core_reset_claims", id_claims);
            find_test("core_reset_no_detour", id_none);
            find_test("core_reset_staging", id_staging);
            find_test("core_reset_status", id_status);
            find_test("publish_kept", id_kept);
            find_test("first_cycle_after_core_reset", id_first);
            current = id_mailbox;
            rb_write_reg(R_CORE_RESET, 32'hC);
            wait_cycles(10);
            taken = det_taken;

            offer_random(`SP_REASON_MISS);
            wait_taken(taken + 1, 500);
            a = last_taker;
            b = 1 - a;
            offer_random(`SP_REASON_MGMT);
            wait_taken(taken + 2, 500);
            if (last_taker != b)
                error(current, "second detour not given to the other running core");
            read_record(a, 21, slot_a);
            read_record(b, 10, slot_b);

            // the victim b: staging, a claim, outstanding reads and a freeze
            r1 = 19'h6_0001; r2 = 19'h6_0102; r3 = 19'h6_0203; r4 = 19'h6_0304; w = 19'h6_0405;
            claimed = 17'h1_5555;
            cmd(b, C_VERDICT_LR, 31'h5A5A_5A5A);
            cmd(b, C_LEARN_HI, 4'hF);
            cmd(b, C_LEARN_LO, 32'hFFFF_FFFF);
            cmd(b, C_CLAIM, claimed);
            cmd(b, C_PUBLISH_DATA, 32'hC0FF_EE00);
            cmd(b, C_PUBLISH, 7);
            answer_hold = 1'b1;
            answer_hold_addr = r2;
            answer_hold_until = 32'h7FFF_FFFF;
            cmd(b, C_FREEZE, 10'h155);
            cmd(b, C_LEARN_READ, r1);
            cmd(b, C_LEARN_READ, r2);
            cmd(b, C_LEARN_READ, r3);
            expect_learn(b, 1'b0, r1, 36'd0);
            expect_learn(b, 1'b0, r2, 36'd0);
            expect_learn(b, 1'b0, r3, 36'd0);
            wait_done(4'h3, 2000);
            start = cycle;
            while ((find_request(b, r3, 0) < 0 || !freeze_held[b]) && cycle - start < 1000)
                @(posedge event_clk);
            if (!freeze_held[b])
                error(id_status, "freeze of the victim not acknowledged");
            current = id_claims;
            cmd(a, C_CLAIM, claimed);
            resp(a, 0, 32'hFFFF_FFFF);
            wait_done(1 << a, 1000);
            rb_expect(id_status, R_CORE_STATUS, (1 << b) | (1 << a) | (16 << b) | 32'hC000, 32'h0000_F0FF);

            // reset the victim with one answer in its FIFO and two outstanding
            rb_write_reg(R_CORE_RESET, 32'hC | 1 << b);
            ack_cycle = cycle;
            current = id_claims;
            cmd(a, C_CLAIM, claimed);
            resp(a, 1, 32'hFFFF_FFFF);
            wait_done(1 << a, 1000);
            if (cycle - ack_cycle > 400)
                error(current, "claim after the reset took too long to be answered");
            rb_expect(id_status, R_CORE_STATUS, (1 << a) | 32'hC000 | (16'h1000 << b), 32'h0000_F0FF);

            current = id_none;
            offer_random(`SP_REASON_PUNT);
            start = cycle;
            while (cycle - start < 300) begin
                @(posedge event_clk);
                if (det_taken != taken + 2)
                    error(current, "detour given while every running core is busy or in reset");
            end

            // out of reset: the held detour is offered from the first cycle
            current = id_first;
            rb_write_reg(R_CORE_RESET, 32'hC);
            wait_up(1 << b);
            answer_hold_until = cycle + 1;
            current = id_mailbox;
            read_record(b, 21, slot);
            wait_done(1 << b, 2000);
            if (det_taken != taken + 3 || last_taker != b)
                error(id_mailbox, "detour not given to the core that left reset");
            else
                check_record(b, det_count[b] - 1, slot, 21, 0);

            current = id_discard;
            pause(b, 60);
            load_check(b, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            cmd(b, C_LEARN_READ, r4);
            expect_learn(b, 1'b0, r4, 36'd0);
            resp(b, sram_word(r4), 32'hFFFF_FFFF);
            pause(b, 60);
            load_check(b, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            wait_done(1 << b, 2000);
            answer_hold = 1'b0;

            current = id_staging;
            cmd(b, C_LEARN_WRITE, w);
            expect_learn(b, 1'b1, w, 36'd0);
            cmd(b, C_VERDICT, `SP_VERDICT_REINJECT);
            expect_verdict(b, `SP_VERDICT_REINJECT, 31'd0);
            cmd(a, C_VERDICT_LR, 0);
            cmd(a, C_VERDICT, `SP_VERDICT_DROP);
            expect_verdict(a, `SP_VERDICT_DROP, 31'd0);
            wait_done(4'h3, 2000);
            wait_verdicts(1000);

            rb_expect(id_kept, R_FW_WORDS + 28, 32'hC0FF_EE00, 32'hFFFF_FFFF);
            rb_write_reg(R_CORE_RESET, 32'h0);
            wait_up(4'hF);
            recover(4'h3);
        end
    endtask

    task automatic test_core_domain_reset;
        integer a, c, slot, taken, start, id_first, id_none;
        reg [18:0] r1;
        begin
            find_test("first_cycle_after_core_domain_reset", id_first);
            find_test("core_reset_no_detour", id_none);
            begin_test("core_domain_reset");
            taken = det_taken;
            offer_random(`SP_REASON_MISS);
            wait_taken(taken + 1, 500);
            a = last_taker;
            read_record(a, 21, slot);
            r1 = 19'h7_0001;
            answer_hold = 1'b1;
            answer_hold_addr = r1;
            answer_hold_until = 32'h7FFF_FFFF;
            cmd((a + 1) % 4, C_LEARN_READ, r1);
            expect_learn((a + 1) % 4, 1'b0, r1, 36'd0);
            cmd((a + 1) % 4, C_CLAIM, 17'h0_2222);
            resp((a + 1) % 4, 0, 0);
            cmd((a + 2) % 4, C_FREEZE, 10'h0F0);
            resp((a + 2) % 4, 0, 0);
            wait_done(1 << a, 2000);
            wait_cycles(100);

            // assert the core_clk reset between edges
            @(negedge core_clk);
            #1 core_rst_n = 1'b0;
            core_low_since = cycle;
            for (c = 0; c < 4; c = c + 1)
                model_core_reset(c);
            wait_cycles(8);
            offer_random(`SP_REASON_ARP);
            rb_expect(current, R_CORE_STATUS, 32'hF000, 32'h0000_FFFF);
            answer_hold_until = cycle + 1;
            start = cycle;
            while (cycle - start < 100) begin
                @(posedge event_clk);
                if (det_taken != taken + 1)
                    error(id_none, "detour given in the core_clk reset");
            end
            answer_hold = 1'b0;
            @(posedge core_clk);
            core_rst_n <= 1'b1;

            current = id_first;
            wait_up(4'hF);
            wait_taken(taken + 2, 500);
            current = id_first;
            a = last_taker;
            read_record(a, 21, slot);
            load_check((a + 1) % 4, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            cmd((a + 1) % 4, C_CLAIM, 17'h0_2222);
            resp((a + 1) % 4, 1, 32'hFFFF_FFFF);
            wait_done(4'hF, 2000);
            rb_expect(current, R_CORE_STATUS, 1 << a, 32'h0000_FFFF);
            check_record(a, det_count[a] - 1, slot, 21, 0);
            cmd(a, C_VERDICT, `SP_VERDICT_CONSUME);
            expect_verdict(a, `SP_VERDICT_CONSUME, 31'd0);
            wait_done(4'hF, 1000);
            wait_verdicts(1000);
            recover(4'hF);
        end
    endtask

    task automatic test_event_reset;
        integer a, slot, taken, id_first, c;
        reg [31:0] data;
        begin
            find_test("first_cycle_after_event_reset", id_first);
            begin_test("event_domain_reset");
            rb_write_reg(R_FW_CONFIG + 12, 32'h1357_9BDF);
            rb_write_reg(R_CORE_RESET, 32'h2);
            taken = det_taken;
            offer_random(`SP_REASON_MISS);
            wait_taken(taken + 1, 500);
            a = last_taker;
            read_record(a, 21, slot);
            answer_hold = 1'b1;
            answer_hold_addr = 19'h7_7777;
            answer_hold_until = 32'h7FFF_FFFF;
            cmd(2, C_LEARN_READ, 19'h7_7777);
            expect_learn(2, 1'b0, 19'h7_7777, 36'd0);
            wait_done(4'hF, 2000);
            wait_cycles(40);

            // reset in the middle of the cycle, release with accesses waiting
            #3 event_rst_n = 1'b0;
            reset_cycle = cycle;
            for (c = 0; c < 4; c = c + 1)
                model_core_reset(c);
            core_reset_bits = 4'd0;
            aq_head = aq_tail;
            rq_head = rq_tail;
            orig_first = -1;
            freeze_wait = -1;
            answer_hold = 1'b0;
            offer_random(`SP_REASON_ARP);
            wait_cycles(12);
            @(posedge event_clk);
            event_rst_n <= 1'b1;
            learn_ready_bit <= 1'b1;
            reset_cycle = cycle;
            current = id_first;
            rb_access(1'b0, R_CORE_RESET, 32'd0, 1'b1, data);
            expect_equal(current, "CORE_RESET in the first cycle", data, 32'd0);
            if (rb_last_wait >= 64)
                error(current, "first access not answered");
            wait_taken(taken + 2, 1000);

            current = id_first;
            wait_up(4'hF);
            a = last_taker;
            current = find_test_id("event_domain_reset");
            read_record(a, 21, slot);
            load_check(2, L_RESP_LEVEL, 0, 32'hFFFF_FFFF);
            load_check(2, L_MBOX_LEVEL, 0, 32'hFFFF_FFFF);
            cmd(2, C_CONFIG_READ, 3);
            resp(2, 0, 32'hFFFF_FFFF);
            wait_done(4'hF, 2000);
            check_record(a, det_count[a] - 1, slot, 21, 0);
            rb_expect(current, R_FW_CONFIG + 12, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, R_FW_WORDS + 28, 32'd0, 32'hFFFF_FFFF);
            rb_expect(current, R_CORE_STATUS, 1 << a, 32'h0000_FFFF);
            cmd(a, C_VERDICT, `SP_VERDICT_DROP);
            expect_verdict(a, `SP_VERDICT_DROP, 31'd0);
            wait_done(4'hF, 1000);
            wait_verdicts(1000);
        end
    endtask

    function integer find_test_id(input [NAME-1:0] name);
        integer i;
        begin
            find_test_id = 0;
            for (i = 0; i < tests; i = i + 1)
                if (test_name[i] == name)
                    find_test_id = i;
        end
    endfunction

    // summary
    task automatic report;
        integer i, passed, failed;
        begin
            passed = 0;
            failed = 0;
            for (i = 0; i < tests; i = i + 1)
                if (test_fail[i] == 0) begin
                    passed = passed + 1;
                    $display("PASS %0s", test_name[i]);
                end else begin
                    failed = failed + 1;
                    $display("FAIL %0s (%0d errors)", test_name[i], test_fail[i]);
                end
            $display("%0d passed, %0d failed", passed, failed);
        end
    endtask

    integer event_ps, core_ps, limit_us;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("event_ps=%d", event_ps))
            event_ps = 16000;
        if (!$value$plusargs("core_ps=%d", core_ps))
            core_ps = 20000;
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 3000;
        event_half = event_ps / 2000.0;
        core_half  = core_ps / 2000.0;
        $display("event_clk %0d ps, core_clk %0d ps, seed %0d", event_ps, core_ps, seed);
    end

    initial begin
        #1;
        forever #(event_half) event_clk = ~event_clk;
    end

    initial begin
        #1.7;
        forever #(core_half) core_clk = ~core_clk;
    end

    initial begin : limit
        #5;
        #(limit_us * 1000.0);
        begin_test("simulation_time_limit");
        error(current, "the run did not finish");
        report;
        $finish;
    end

    initial begin : main
        integer c;
        for (c = 0; c < 4; c = c + 1) begin
            op_head[c] = 0; op_tail[c] = 0; ident_count[c] = 0; mbox_words[c] = 0;
            det_open[c] = 1'b0; det_count[c] = 0; ev_head[c] = 0; ev_tail[c] = 0;
            ex_head[c] = 0; ex_tail[c] = 0; core_epoch[c] = 0; pf_hist[c] = 0;
            in_reset_for[c] = 0; out_of_reset_for[c] = 0; last_reset[c] = -1000;
        end
        for (c = 0; c < 16; c = c + 1) begin
            pf_live[c] = 1'b0;
            err_valid[c] = 1'b0;
        end
        for (c = 0; c < 32; c = c + 1)
            config_words[c] = 32'd0;
        for (c = 0; c < 8192; c = c + 1)
            bufmem[c] = {4{c[31:0] * 32'h0101_0101 ^ 32'hC3C3_0000}};
        for (c = 0; c < 1536; c = c + 1) begin
            given[c]  = 1'b0;
            handed[c] = 1'b0;
        end
        core_up = 4'd0;
        fill_pool;

        find_test("handshake_stable", id_handshake);
        find_test("register_bus", id_rb);
        find_test("learn_request_tags", id_tags);
        find_test("detour_eligibility", id_eligible);
        find_test("core_reset_output", id_reset_out);
        find_test("quiet_in_event_reset", id_quiet);
        find_test("core_identity", id_identity);
        find_test("verdict", id_verdict);
        find_test("link", id_link);
        find_test("cell_return", id_free);
        find_test("thaw", id_thaw);
        find_test("mailbox_event_reason", id_mb_event);
        find_test("mailbox_base_parse", id_mb_base);
        find_test("mailbox_indices", id_mb_index);
        find_test("mailbox_bucket", id_mb_bucket);
        find_test("mailbox_candidates", id_mb_cand);
        find_test("prefetch_reads", id_prefetch);

        // power-on: both domains in reset, released on their own edges
        #50;
        monitors_on = 1'b1;
        repeat (10) @(posedge event_clk);
        event_rst_n <= 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        begin_test("core_identity");
        wait_up(4'hF);

        test_reset_values;
        test_local_registers;
        test_firmware_window;
        test_config_publish_kick;
        test_buffer_window;
        test_mailbox;
        test_mailbox_partial;
        test_detour_offer;
        test_verdict_after_write;
        test_learn;
        test_fence;
        test_hash;
        test_response_order;
        test_freeze;
        test_claims;
        test_release_timing;
        test_originate;
        test_cell_return;
        test_orig_cells;
        test_unknown_offsets;
        test_response_limit;
        test_halt;
        test_core_reset_bit;
        test_core_domain_reset;
        test_event_reset;

        wait_cycles(50);
        report;
        $finish;
    end

endmodule
