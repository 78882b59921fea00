`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_slow_path_smoke;

    localparam DETOURS = 12;

    `include "loge_hash.vh"

    reg clk = 1'b0, core_clk = 1'b0;
    reg rst_n = 1'b0, core_rst_n = 1'b0;

    always #8 clk = !clk;
    always #10 core_clk = !core_clk;

    integer passed = 0, failed = 0;

    task check(input ok, input [8*96-1:0] name);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // scheduler side
    reg                 sp_req_valid = 1'b0;
    wire                sp_req_ready;
    wire [1:0]          sp_req_core;
    reg [`EVENT_W-1:0]  sp_req_event = 0;
    reg [1:0]           sp_req_reason = 0;
    reg [`BASE_W-1:0]   sp_req_base = 0;
    reg [`PR_W-1:0]     sp_req_pr = 0;
    wire                sp_rsp_valid;
    reg                 sp_rsp_ready = 1'b0;
    wire [1:0]          sp_rsp_core;
    wire [`EVENT_W-1:0] sp_rsp_event;
    wire [1:0]          sp_rsp_verdict;
    wire [`LR_W-1:0]    sp_rsp_lr;
    wire [3:0]          sp_core_reset;
    wire                sp_freeze_valid;
    reg                 sp_freeze_ready = 1'b0;
    wire [`BUCKET_W-1:0] sp_freeze_bucket;
    wire [1:0]          sp_freeze_core;
    wire                sp_thaw_valid;
    wire [1:0]          sp_thaw_core;
    wire                sp_orig_valid;
    reg                 sp_orig_ready = 1'b0;
    wire [`BASE_W-1:0]  sp_orig_base;
    wire [1:0]          sp_orig_port;

    // learn port and buffer window
    wire                     learn_req_valid, learn_req_write;
    reg                      learn_req_ready = 1'b0;
    wire [`SRAM_ADDR_W-1:0]  learn_req_addr;
    wire [`SRAM_DATA_W-1:0]  learn_req_wdata;
    wire [1:0]               learn_req_core;
    reg                      learn_rsp_valid = 1'b0;
    reg  [`SRAM_DATA_W-1:0]  learn_rsp_data = 0;
    reg                      learn_rsp_error = 1'b0;
    wire                     sp_alloc_valid;
    reg                      sp_alloc_ready = 1'b0;
    reg                      sp_alloc_rvalid = 1'b0;
    reg  [`CELL_W-1:0]       sp_alloc_cell = 0;
    wire                     sp_link_valid;
    wire [`CELL_W-1:0]       sp_link_cell, sp_link_next;
    wire                     sp_buf_valid, sp_buf_write;
    reg                      sp_buf_ready = 1'b0;
    wire [`BUF_ADDR_W-1:0]   sp_buf_addr;
    wire [`BUF_DATA_W-1:0]   sp_buf_wdata;
    reg                      sp_buf_rvalid = 1'b0;
    reg  [`BUF_DATA_W-1:0]   sp_buf_rdata = 0;

    reg                      rb_valid = 1'b0, rb_write = 1'b0;
    reg  [`REG_ADDR_W-1:0]   rb_addr = 0;
    reg  [31:0]              rb_wdata = 0;
    wire                     rb_ack;
    wire [31:0]              rb_rdata;
    wire                     firmware_kick;

    loge_slow_path dut (
        .clk(clk), .rst_n(rst_n), .core_clk(core_clk), .core_rst_n(core_rst_n),
        .sp_req_valid(sp_req_valid), .sp_req_ready(sp_req_ready), .sp_req_core(sp_req_core),
        .sp_req_event(sp_req_event), .sp_req_reason(sp_req_reason), .sp_req_base(sp_req_base),
        .sp_req_pr(sp_req_pr), .sp_rsp_valid(sp_rsp_valid), .sp_rsp_ready(sp_rsp_ready),
        .sp_rsp_core(sp_rsp_core), .sp_rsp_event(sp_rsp_event), .sp_rsp_verdict(sp_rsp_verdict),
        .sp_rsp_lr(sp_rsp_lr), .sp_core_reset(sp_core_reset), .sp_freeze_valid(sp_freeze_valid),
        .sp_freeze_ready(sp_freeze_ready), .sp_freeze_bucket(sp_freeze_bucket),
        .sp_freeze_core(sp_freeze_core), .sp_thaw_valid(sp_thaw_valid), .sp_thaw_core(sp_thaw_core),
        .sp_orig_valid(sp_orig_valid), .sp_orig_ready(sp_orig_ready), .sp_orig_base(sp_orig_base),
        .sp_orig_port(sp_orig_port), .learn_req_valid(learn_req_valid), .learn_req_ready(learn_req_ready),
        .learn_req_write(learn_req_write), .learn_req_addr(learn_req_addr), .learn_req_wdata(learn_req_wdata),
        .learn_req_core(learn_req_core), .learn_rsp_valid(learn_rsp_valid), .learn_rsp_data(learn_rsp_data),
        .learn_rsp_error(learn_rsp_error), .sp_alloc_valid(sp_alloc_valid), .sp_alloc_ready(sp_alloc_ready),
        .sp_alloc_rvalid(sp_alloc_rvalid), .sp_alloc_cell(sp_alloc_cell), .sp_link_valid(sp_link_valid), .sp_link_cell(sp_link_cell),
        .sp_link_next(sp_link_next), .sp_buf_valid(sp_buf_valid), .sp_buf_ready(sp_buf_ready),
        .sp_buf_write(sp_buf_write), .sp_buf_addr(sp_buf_addr), .sp_buf_wdata(sp_buf_wdata),
        .sp_buf_rvalid(sp_buf_rvalid), .sp_buf_rdata(sp_buf_rdata), .sp_buf_rerror(1'b0), .rb_valid(rb_valid), .rb_write(rb_write),
        .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .firmware_kick(firmware_kick)
    );

    // event time, as the scheduler counts it
    reg [31:0] now = 0;

    always @(posedge clk)
        now <= rst_n ? now + 1 : 0;

    // detours sent: key, core and port of each event
    reg [105:0] sent_key  [1:DETOURS+2];
    reg [1:0]   sent_core [1:DETOURS+2];
    reg [1:0]   sent_port [1:DETOURS+2];
    reg [1:0]   sent_reason [1:DETOURS+2];
    reg         answered  [1:DETOURS+2];

    function [31:0] signature(input [18:0] address);
        signature = {address[16:0], 15'h1234} ^ 32'h5a5a0000;
    endfunction

    // learn port: answers in order after six cycles, a read of an index with bits 1:0
    // set ends with an error
    reg [18:0] queue_addr  [0:63];
    reg        queue_write [0:63];
    reg [1:0]  queue_core  [0:63];
    reg [35:0] queue_data  [0:63];
    reg [31:0] queue_due   [0:63];
    integer    queue_in = 0, queue_out = 0;
    integer    word3_writes = 0, learn_core_errors = 0;

    always @(posedge clk) begin
        learn_req_ready <= ($random & 3) != 0;
        learn_rsp_valid <= 1'b0;
        if (learn_req_valid && learn_req_ready) begin
            queue_addr[queue_in % 64]  = learn_req_addr;
            queue_write[queue_in % 64] = learn_req_write;
            queue_core[queue_in % 64]  = learn_req_core;
            queue_data[queue_in % 64]  = learn_req_wdata;
            queue_due[queue_in % 64]   = now + 6;
            queue_in = queue_in + 1;
        end
        if (queue_out != queue_in && now >= queue_due[queue_out % 64]) begin
            learn_rsp_valid <= 1'b1;
            learn_rsp_data  <= queue_write[queue_out % 64] ? 36'd0 : {4'h9, signature(queue_addr[queue_out % 64])};
            learn_rsp_error <= !queue_write[queue_out % 64] && queue_addr[queue_out % 64][3:2] == 2'b11;
            if (queue_write[queue_out % 64]) begin
                word3_writes = word3_writes + 1;
                if (queue_addr[queue_out % 64][1:0] != 2'd3 ||
                    queue_data[queue_out % 64][8:0] == 0 ||
                    queue_data[queue_out % 64][35:32] != {2'd0, queue_core[queue_out % 64]})
                    learn_core_errors = learn_core_errors + 1;
            end
            queue_out = queue_out + 1;
        end
    end

    // buffer window
    reg [127:0] buffer [0:8191];
    integer     next_cell = 1, links = 0, reads_due = -1;
    reg [12:0]  read_addr;

    always @(posedge clk) begin
        sp_alloc_ready  <= 1'b0;
        sp_alloc_rvalid <= sp_alloc_valid && sp_alloc_ready;
        sp_buf_ready    <= 1'b0;
        sp_buf_rvalid   <= 1'b0;
        if (sp_alloc_valid && sp_alloc_ready) begin
            sp_alloc_cell <= next_cell;
            next_cell = next_cell + 1;
        end else if (sp_alloc_valid && ($random & 1))
            sp_alloc_ready <= 1'b1;
        if (sp_buf_valid && !sp_buf_ready && ($random & 1)) begin
            sp_buf_ready <= 1'b1;
            if (sp_buf_write)
                buffer[sp_buf_addr] = sp_buf_wdata;
            else begin
                read_addr = sp_buf_addr;
                reads_due = 3;
            end
        end
        if (reads_due == 0) begin
            sp_buf_rvalid <= 1'b1;
            sp_buf_rdata  <= buffer[read_addr];
        end
        if (reads_due >= 0)
            reads_due = reads_due - 1;
        if (sp_link_valid) begin
            links = links + 1;
            if (sp_link_cell == 0 || sp_link_next == 0 || sp_link_cell >= next_cell || sp_link_next >= next_cell)
                $display("link %0d to %0d names a cell not given out", sp_link_cell, sp_link_next);
        end
    end

    // freezes answered after a few cycles, thaws from the same core
    integer freezes = 0, thaws = 0, freeze_wait = 0;
    reg [3:0] frozen = 4'd0;
    integer   thaw_errors = 0;

    always @(posedge clk) begin
        sp_freeze_ready <= 1'b0;
        if (sp_freeze_valid && !sp_freeze_ready) begin
            freeze_wait = freeze_wait + 1;
            if (freeze_wait == 5) begin
                sp_freeze_ready <= 1'b1;
                freeze_wait = 0;
            end
        end
        if (sp_freeze_valid && sp_freeze_ready) begin
            freezes = freezes + 1;
            frozen[sp_freeze_core] = 1'b1;
        end
        if (sp_thaw_valid) begin
            thaws = thaws + 1;
            if (!frozen[sp_thaw_core])
                thaw_errors = thaw_errors + 1;
            frozen[sp_thaw_core] = 1'b0;
        end
    end

    // originated frames: the grant is registered, as in the scheduler
    integer   originated = 0, orig_errors = 0;
    reg [31:0] orig_since;
    reg       orig_seen = 1'b0, orig_grant = 1'b0;

    always @(posedge clk) begin
        sp_orig_ready <= orig_grant;
        orig_grant    <= sp_orig_valid && !orig_grant && !sp_orig_ready && ($random & 1);
        if (sp_orig_valid && !orig_seen) begin
            orig_seen  = 1'b1;
            orig_since = now;
        end
        if (sp_orig_valid && sp_orig_ready) begin
            originated = originated + 1;
            if (sp_orig_base[`BASE_ORIGIN] != 1'b1 || sp_orig_base[`BASE_SLOT] != 0 ||
                sp_orig_base[`BASE_LEN] != 11'd100 || sp_orig_base[`BASE_PORT] != sp_orig_port ||
                sp_orig_base[`BASE_ARRIVAL] != orig_since[`TIME_W-1:0] || sp_orig_base[`BASE_HEAD] == 0) begin
                orig_errors = orig_errors + 1;
                $display("originated base %h at %0d, first presented at %0d", sp_orig_base, now, orig_since);
            end
            orig_seen = 1'b0;
        end
    end

    // verdicts
    integer verdicts = 0, verdict_errors = 0;

    always @(posedge clk) begin
        sp_rsp_ready <= ($random & 1);
        if (sp_rsp_valid && sp_rsp_ready) begin
            verdicts = verdicts + 1;
            if (sp_rsp_event == 0 || sp_rsp_event > DETOURS + 1 || answered[sp_rsp_event] ||
                sp_rsp_core != sent_core[sp_rsp_event] || sp_rsp_verdict != `SP_VERDICT_REINJECT ||
                sp_rsp_lr != {loge_candidate(sent_key[sp_rsp_event], 0), 12'h100 + {10'd0, sent_port[sp_rsp_event]}, 2'd0}) begin
                verdict_errors = verdict_errors + 1;
                $display("verdict %0d of core %0d for event %0d, lr %h", sp_rsp_verdict, sp_rsp_core,
                         sp_rsp_event, sp_rsp_lr);
            end else
                answered[sp_rsp_event] = 1'b1;
        end
    end

    // mailbox records, as the shell writes them
    integer     record_word = 0, record_errors = 0;
    reg [31:0]  expected;
    reg [8:0]   record_event;
    reg [18:0]  candidate_address;

    always @(posedge clk)
        if (dut.shell.fill_moved) begin
            if (record_word == 0)
                record_event = dut.mbox_data[8:0];
            case (record_word)
                0:  expected = {sent_key[record_event][105], loge_bucket_hash(sent_key[record_event]),
                                4'd0, sent_reason[record_event], 7'd0, record_event};
                1:  expected = {sent_key[record_event][31:6], 4'd0, sent_port[record_event]};
                2:  expected = 32'd0;
                3:  expected = sent_key[record_event][31:0];
                4:  expected = sent_key[record_event][63:32];
                5:  expected = sent_key[record_event][95:64];
                6:  expected = {22'd0, sent_key[record_event][105:96]};
                7, 8: expected = 32'd0;
                9, 10, 11, 12:
                    expected = {15'd0, loge_candidate(sent_key[record_event], record_word - 9)};
                default: begin
                    candidate_address = {loge_candidate(sent_key[record_event], (record_word - 13) / 2), 2'd0};
                    expected = record_word % 2 ? signature(candidate_address) :
                               {candidate_address[3:2] == 2'b11, 27'd0, 4'h9};
                end
            endcase
            if (dut.mbox_data !== expected) begin
                record_errors = record_errors + 1;
                $display("record word %0d of event %0d: %h, expected %h", record_word, record_event,
                         dut.mbox_data, expected);
            end
            record_word = record_word == 20 ? 0 : record_word + 1;
        end

    integer kicks = 0;

    always @(posedge clk)
        if (firmware_kick)
            kicks = kicks + 1;

    // register bus
    task bus(input write, input [17:0] address, input [31:0] data, output [31:0] result);
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= write;
            rb_addr  <= address;
            rb_wdata <= data;
            @(posedge clk);
            while (!rb_ack)
                @(posedge clk);
            result   = rb_rdata;
            rb_valid <= 1'b0;
        end
    endtask

    task send(input integer event_id, input [1:0] reason);
        reg [105:0] key;
        begin
            key = {$random, $random, $random, $random};
            key[105:104] = event_id % 4;
            sent_key[event_id]  = key;
            sent_port[event_id] = event_id % 4;
            sent_reason[event_id] = reason;
            answered[event_id]  = 1'b0;
            @(posedge clk);
            sp_req_valid  <= 1'b1;
            sp_req_event  <= event_id;
            sp_req_reason <= reason;
            sp_req_base   <= {17'd0, key[31:6], 4'd0, key[105:104]};
            sp_req_pr     <= {68'd0, key};
            @(posedge clk);
            while (!sp_req_ready)
                @(posedge clk);
            sent_core[event_id] = sp_req_core;
            sp_req_valid <= 1'b0;
        end
    endtask

    reg [31:0] value, image [0:2047];
    integer    n, sum, timeout;

    initial begin
        $readmemh(`LOGE_FW_IRAM, image);
        #100;
        rst_n = 1'b1;
        #50;
        core_rst_n = 1'b1;

        // configuration: LEARN_DEFAULT[p] = 0x100 + p
        for (n = 0; n < 4; n = n + 1)
            bus(1, `RB_SLOW + 18'h090 + 4 * n, 32'h100 + n, value);
        bus(0, `RB_SLOW + 18'h094, 0, value);
        check(value == 32'h101, "FW_CONFIG[5] reads back");

        // detours, one at a time per free core
        for (n = 1; n <= DETOURS; n = n + 1)
            send(n, `SP_REASON_MISS);
        timeout = 0;
        while (verdicts < DETOURS && timeout < 200000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        check(verdicts == DETOURS && verdict_errors == 0, "every detour answered with its learned result");
        check(record_errors == 0, "mailbox records");
        check(word3_writes == DETOURS && learn_core_errors == 0, "learn writes tagged with their core");
        check(freezes == DETOURS && thaws == DETOURS && thaw_errors == 0, "freeze and thaw per detour");
        check(originated == DETOURS && orig_errors == 0, "originated frames with their base records");
        check(links == DETOURS, "one link per frame");
        // kicks of two cores in neighbouring cycles merge into one
        check(kicks > 0 && kicks <= DETOURS, "firmware kicks");
        repeat (20) @(posedge clk);

        sum = 0;
        for (n = 0; n < 4; n = n + 1) begin
            bus(0, `RB_SLOW + 18'h040 + 16 * n, 0, value);
            sum = sum + value;
        end
        check(sum == DETOURS, "FW_WORDS count the detours of each core");
        bus(0, `RB_SLOW + 18'h044, 0, value);
        check(value != 0, "FENCE counts the learn read errors");

        // core 2 held in reset: its RAMs through the window
        bus(0, `RB_FIRMWARE + 18'h10000, 0, value);
        check(value == 0, "instruction RAM window closed while the core runs");
        bus(1, `RB_SLOW, 4'b0100, value);
        repeat (10) @(posedge clk);
        bus(0, `RB_SLOW + 18'h004, 0, value);
        check(value[15:12] == 4'b0100 && sp_core_reset == 4'b0100, "CORE_RESET holds core 2");
        bus(0, `RB_FIRMWARE + 18'h10000 + 18'h8, 0, value);
        check(value == image[2], "instruction RAM word 2 through the window");
        bus(1, `RB_FIRMWARE + 18'h14000 + 18'h40, 32'hfeedbeef, value);
        bus(0, `RB_FIRMWARE + 18'h14000 + 18'h40, 0, value);
        check(value == 32'hfeedbeef, "data RAM written and read through the window");
        send(DETOURS + 1, `SP_REASON_MISS);
        timeout = 0;
        while (verdicts < DETOURS + 1 && timeout < 20000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        check(verdicts == DETOURS + 1 && verdict_errors == 0 && sent_core[DETOURS + 1] != 2'd2,
              "a detour during the reset goes to another core");
        bus(1, `RB_SLOW, 4'b0000, value);
        repeat (20) @(posedge clk);
        check(sp_core_reset == 4'b0000, "core 2 out of reset");

        // a punt halts the core that takes it with ECALL
        send(DETOURS + 2, `SP_REASON_PUNT);
        repeat (400) @(posedge clk);
        bus(0, `RB_SLOW + 18'h004, 0, value);
        check(value[11:8] == 4'd1 << sent_core[DETOURS + 2], "CORE_STATUS shows the halted core");
        bus(0, `RB_SLOW + 18'h010 + 4 * sent_core[DETOURS + 2], 0, value);
        check(value[18:16] == 3'd5, "CORE_HALT holds the ECALL cause");
        check(record_errors == 0, "mailbox record of the punt");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
