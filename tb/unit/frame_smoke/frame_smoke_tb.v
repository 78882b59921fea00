`timescale 1ns/1ps
`include "loge_defs.vh"

module frame_smoke_tb;

    reg clk = 1'b0;
    always #8 clk = ~clk;

    reg rst_n = 1'b0;
    reg [`TIME_W-1:0] now = 0;
    always @(posedge clk)
        now <= now + 1'b1;

    // device ports
    reg  [3:0]              rxf_valid = 0;
    wire [3:0]              rxf_ready;
    reg  [4*32-1:0]         rxf_data = 0;
    reg  [4*2-1:0]          rxf_bytes = 0;
    reg  [3:0]              rxf_sof = 0, rxf_eof = 0;
    reg  [4*3-1:0]          rxf_status = 0;
    wire [3:0]              txf_valid;
    reg  [3:0]              txf_ready = 0;
    wire [4*32-1:0]         txf_data;
    wire [4*2-1:0]          txf_bytes;
    wire [3:0]              txf_sof, txf_eof;
    wire [4*3-1:0]          txf_status;
    reg  [4*16-1:0]         tx_fifo_bytes = 0;
    reg  [3:0]              link_up = 4'b1111;
    wire [3:0]              adm_valid;
    reg  [3:0]              adm_ready = 0;
    wire [4*`BASE_W-1:0]    adm_base;
    reg                     adm_accept = 1'b1;
    reg                     hdr_release_valid = 0;
    reg  [1:0]              hdr_release_port = 0;
    reg  [`HDR_SLOT_W-1:0]  hdr_release_slot = 0;
    reg                     free_valid = 0;
    wire                    free_ready;
    reg  [`CELL_W-1:0]      free_head = 0;
    reg  [3:0]              eg_valid = 0;
    wire [3:0]              eg_ready;
    reg  [`EVENT_W-1:0]     eg_event = 0;
    reg  [`BASE_W-1:0]      eg_base = 0;
    reg  [`EDIT_W-1:0]      eg_edit = 0;
    wire [3:0]              eg_done_valid;
    wire [4*`EVENT_W-1:0]   eg_done_event;
    wire [4*16-1:0]         tx_backlog;
    reg  [3:0]              hw_rd_en = 0;
    reg  [4*(`HDR_SLOT_W+3)-1:0] hw_rd_addr = 0;
    wire [4*64-1:0]         hw_rd_data;
    reg                     sp_alloc_valid = 0;
    wire                    sp_alloc_ready, sp_alloc_rvalid;
    wire [`CELL_W-1:0]      sp_alloc_cell;
    reg                     sp_link_valid = 0;
    reg  [`CELL_W-1:0]      sp_link_cell = 0, sp_link_next = 0;
    reg                     sp_free_valid = 0;
    wire                    sp_free_ready;
    reg  [`CELL_W-1:0]      sp_free_cell = 0;
    reg                     sp_buf_valid = 0, sp_buf_write = 0;
    wire                    sp_buf_ready;
    reg  [`BUF_ADDR_W-1:0]  sp_buf_addr = 0;
    reg  [`BUF_DATA_W-1:0]  sp_buf_wdata = 0;
    wire                    sp_buf_rvalid;
    wire [`BUF_DATA_W-1:0]  sp_buf_rdata;
    wire                    sp_buf_rerror;
    reg                     rb_valid = 0, rb_write = 0;
    reg  [`REG_ADDR_W-1:0]  rb_addr = 0;
    reg  [31:0]             rb_wdata = 0;
    wire                    rb_ack;
    wire [31:0]             rb_rdata;
    wire [7:0]              stat_valid;
    wire [8*`STAT_ID_W-1:0] stat_id;
    wire [8*`LEN_W-1:0]     stat_bytes;
    wire                    link_fault;
    integer                 drops_before;

    loge_frame_path dut (
        .clk(clk), .rst_n(rst_n), .now(now),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_bytes(rxf_bytes),
        .rxf_sof(rxf_sof), .rxf_eof(rxf_eof), .rxf_status(rxf_status),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_bytes(txf_bytes),
        .txf_sof(txf_sof), .txf_eof(txf_eof), .txf_status(txf_status),
        .tx_fifo_bytes(tx_fifo_bytes), .rx_up(link_up), .link_up(link_up),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_base(adm_base), .adm_accept(adm_accept),
        .hdr_release_valid(hdr_release_valid), .hdr_release_port(hdr_release_port),
        .hdr_release_slot(hdr_release_slot),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_event(eg_event), .eg_base(eg_base), .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid), .eg_done_event(eg_done_event), .tx_backlog(tx_backlog),
        .hw_rd_en(hw_rd_en), .hw_rd_addr(hw_rd_addr), .hw_rd_data(hw_rd_data),
        .sp_alloc_valid(sp_alloc_valid), .sp_alloc_ready(sp_alloc_ready), .sp_alloc_rvalid(sp_alloc_rvalid),
        .sp_alloc_cell(sp_alloc_cell),
        .sp_link_valid(sp_link_valid), .sp_link_cell(sp_link_cell), .sp_link_next(sp_link_next),
        .sp_free_valid(sp_free_valid), .sp_free_ready(sp_free_ready), .sp_free_cell(sp_free_cell),
        .sp_buf_valid(sp_buf_valid), .sp_buf_ready(sp_buf_ready), .sp_buf_write(sp_buf_write),
        .sp_buf_addr(sp_buf_addr), .sp_buf_wdata(sp_buf_wdata),
        .sp_buf_rvalid(sp_buf_rvalid), .sp_buf_rdata(sp_buf_rdata), .sp_buf_rerror(sp_buf_rerror),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes),
        .word_uncorrectable(), .link_fault(link_fault)
    );

    // results
    integer passed = 0, failed = 0;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    // frames, index 0 to 6 for frames A to G
    reg  [7:0] frame [0:6][0:2047];
    integer    frame_length [0:6];

    // an ALLOC of the slow path: the request is taken, and the cell comes a cycle later
    task slow_alloc;
        output [`CELL_W-1:0] number;
        begin
            sp_alloc_valid <= 1'b1;
            @(negedge clk);
            while (!sp_alloc_ready)
                @(negedge clk);
            @(posedge clk);
            sp_alloc_valid <= 1'b0;
            @(negedge clk);
            while (!sp_alloc_rvalid)
                @(negedge clk);
            number = sp_alloc_cell;
            @(posedge clk);
        end
    endtask

    task build_frame;
        input integer which;
        input integer length;
        input integer seed;
        integer i;
        begin
            frame_length[which] = length;
            for (i = 0; i < length; i = i + 1)
                frame[which][i] = (seed * 37 + i * 11) & 8'hff;
            // ethertype IPv4, version and IHL, TOS, TTL, checksum
            frame[which][12] = 8'h08;
            frame[which][13] = 8'h00;
            frame[which][14] = 8'h45;
            frame[which][15] = 8'h01;
            frame[which][22] = 8'h40;
            frame[which][24] = 8'h12;
            frame[which][25] = 8'h34;
        end
    endtask

    // receive FIFO model
    task automatic send_frame;
        input integer port;
        input integer which;
        send_frame_with(port, which, 3'd0, 0);
    endtask

    // a nonzero stop ends the stream after that many bytes without an end of frame
    task automatic send_frame_with;
        input integer port;
        input integer which;
        input [2:0]   status;
        input integer stop;
        integer offset, k, length;
        reg [31:0] word;
        reg accepted;
        begin
            length = frame_length[which];
            offset = 0;
            while (offset < length && (stop == 0 || offset < stop)) begin
                word = 32'd0;
                for (k = 0; k < 4; k = k + 1)
                    if (offset + k < length)
                        word[k*8 +: 8] = frame[which][offset + k];
                rxf_data[port*32 +: 32]  <= word;
                rxf_sof[port]            <= offset == 0;
                rxf_eof[port]            <= offset + 4 >= length;
                rxf_bytes[port*2 +: 2]   <= (offset + 4 >= length) ? length - offset - 1 : 3;
                rxf_status[port*3 +: 3]  <= (offset + 4 >= length) ? status : 3'd0;
                rxf_valid[port]          <= 1'b1;
                accepted = 1'b0;
                while (!accepted) begin
                    @(negedge clk);
                    accepted = rxf_ready[port];
                    @(posedge clk);
                end
                rxf_valid[port] <= 1'b0;
                if (($random & 3) == 0)
                    @(posedge clk);
                offset = offset + 4;
            end
        end
    endtask

    // scheduler side: admission
    reg  [`BASE_W-1:0] admitted_base [0:3];
    reg  [3:0]         admitted = 0;
    reg  [3:0]         admitted_accept = 0;
    reg  [`BASE_W-1:0] port3_log [0:31];
    integer            port3_count = 0;
    integer            q;

    always @(negedge clk)
        for (q = 0; q < 4; q = q + 1)
            if (adm_valid[q] && adm_ready[q]) begin
                if (q == 3) begin
                    port3_log[port3_count] = adm_base[q*`BASE_W +: `BASE_W];
                    port3_count = port3_count + 1;
                end
                admitted_base[q]   <= adm_base[q*`BASE_W +: `BASE_W];
                admitted[q]        <= 1'b1;
                admitted_accept[q] <= adm_accept;
            end

    // transmit FIFO model
    reg  [7:0] sent [0:3][0:2047];
    integer    sent_length [0:3];
    reg  [3:0] sent_done = 0;
    reg  [2:0] sent_status [0:3];
    integer    t, b;

    initial
        for (t = 0; t < 4; t = t + 1)
            sent_length[t] = 0;

    always @(posedge clk)
        txf_ready <= $random;

    always @(negedge clk)
        for (t = 0; t < 4; t = t + 1)
            if (txf_valid[t] && txf_ready[t]) begin
                for (b = 0; b <= txf_bytes[t*2 +: 2]; b = b + 1)
                    sent[t][sent_length[t] + b] = txf_data[t*32 + b*8 +: 8];
                sent_length[t] = sent_length[t] + txf_bytes[t*2 +: 2] + 1;
                if (txf_sof[t] && sent_length[t] != txf_bytes[t*2 +: 2] + 1)
                    failed = failed + 1;
                if (txf_eof[t]) begin
                    sent_done[t]   = 1'b1;
                    sent_status[t] = txf_status[t*3 +: 3];
                end
            end

    // done returns
    reg [`EVENT_W-1:0] done_event [0:3];
    reg [3:0]          done_seen = 0;

    always @(negedge clk)
        for (t = 0; t < 4; t = t + 1)
            if (eg_done_valid[t]) begin
                done_seen[t]  = 1'b1;
                done_event[t] = eg_done_event[t*`EVENT_W +: `EVENT_W];
            end

    // statistics, sums per counter id
    integer stat_frames [0:255];
    integer stat_sum    [0:255];
    integer s;

    initial
        for (s = 0; s < 256; s = s + 1) begin
            stat_frames[s] = 0;
            stat_sum[s]    = 0;
        end

    always @(negedge clk)
        for (s = 0; s < 8; s = s + 1)
            if (stat_valid[s]) begin
                stat_frames[stat_id[s*`STAT_ID_W +: `STAT_ID_W]] = stat_frames[stat_id[s*`STAT_ID_W +: `STAT_ID_W]] + 1;
                stat_sum[stat_id[s*`STAT_ID_W +: `STAT_ID_W]] = stat_sum[stat_id[s*`STAT_ID_W +: `STAT_ID_W]]
                                                             + stat_bytes[s*`LEN_W +: `LEN_W];
            end

    // register bus
    task register_write;
        input [11:0] offset;
        input [31:0] value;
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b1;
            rb_addr  <= `RB_BUFFER + offset;
            rb_wdata <= value;
            @(negedge clk);
            while (!rb_ack)
                @(negedge clk);
            @(posedge clk);
            rb_valid <= 1'b0;
        end
    endtask

    task register_read;
        input  [11:0] offset;
        output [31:0] value;
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b0;
            rb_addr  <= `RB_BUFFER + offset;
            @(negedge clk);
            while (!rb_ack)
                @(negedge clk);
            value = rb_rdata;
            @(posedge clk);
            rb_valid <= 1'b0;
        end
    endtask

    // egress hand-off
    task release_and_free(input integer port, input [`BASE_W-1:0] base);
        begin
            @(posedge clk);
            hdr_release_valid <= 1'b1;
            hdr_release_port  <= port;
            hdr_release_slot  <= base[`BASE_SLOT];
            @(posedge clk);
            hdr_release_valid <= 1'b0;
            free_valid        <= 1'b1;
            free_head         <= base[`BASE_HEAD];
            @(negedge clk);
            while (!free_ready)
                @(negedge clk);
            @(posedge clk);
            free_valid <= 1'b0;
            repeat (20) @(posedge clk);
        end
    endtask

    task hand_off;
        input integer port;
        input [`EVENT_W-1:0] event_index;
        input [`BASE_W-1:0]  base;
        input [`EDIT_W-1:0]  edit;
        reg accepted;
        begin
            @(posedge clk);
            eg_valid[port] <= 1'b1;
            eg_event       <= event_index;
            eg_base        <= base;
            eg_edit        <= edit;
            accepted = 1'b0;
            while (!accepted) begin
                @(negedge clk);
                accepted = eg_ready[port];
                @(posedge clk);
            end
            eg_valid[port] <= 1'b0;
        end
    endtask

    // expected egress bytes: push a tag after the source address, then the IPv4 edits
    reg [7:0] expected [0:2047];
    integer   expected_length;

    task build_expected;
        input integer which;
        input [15:0]  tag;
        input integer dscp;
        input integer new_checksum;
        integer i;
        begin
            for (i = 0; i < 12; i = i + 1)
                expected[i] = frame[which][i];
            expected[12] = 8'h81;
            expected[13] = 8'h00;
            expected[14] = tag[15:8];
            expected[15] = tag[7:0];
            for (i = 12; i < frame_length[which]; i = i + 1)
                expected[i + 4] = frame[which][i];
            if (dscp >= 0)
                expected[14 + 1 + 4] = {dscp[5:0], frame[which][15][1:0]};
            expected[14 + 8 + 4] = frame[which][22] - 1'b1;
            if (new_checksum >= 0) begin
                expected[14 + 10 + 4] = new_checksum[15:8];
                expected[14 + 11 + 4] = new_checksum[7:0];
            end
            expected_length = frame_length[which] + 4;
        end
    endtask

    task compare_sent;
        input integer port;
        input [8*48-1:0] what;
        integer i, errors;
        begin
            errors = 0;
            if (sent_length[port] != expected_length)
                errors = errors + 1;
            for (i = 0; i < expected_length; i = i + 1)
                if (sent[port][i] !== expected[i]) begin
                    if (errors < 4)
                        $display("  port %0d byte %0d: %h, expected %h", port, i, sent[port][i], expected[i]);
                    errors = errors + 1;
                end
            check(errors == 0, what);
        end
    endtask

    function [`EDIT_W-1:0] make_edit;
        input [15:0] tag;
        input        dscp_enable;
        input [5:0]  dscp;
        input        checksum_enable;
        input [15:0] checksum;
        input [1:0]  egress;
        begin
            make_edit                    = {`EDIT_W{1'b0}};
            make_edit[`EDIT_VLAN_OP]     = `VLAN_PUSH;
            make_edit[`EDIT_VLAN_TAG]    = tag;
            make_edit[`EDIT_DSCP_EN]     = dscp_enable;
            make_edit[`EDIT_DSCP]        = dscp;
            make_edit[`EDIT_TTL_DEC]     = 1'b1;
            make_edit[`EDIT_CSUM_EN]     = checksum_enable;
            make_edit[`EDIT_IP_CSUM]     = checksum;
            make_edit[`EDIT_L3_OFFSET]   = 6'd14;
            make_edit[`EDIT_EGRESS]      = egress;
        end
    endfunction

    // a domain reset of the frame path alone
    task reset_path;
        begin
            @(posedge clk);
            rst_n <= 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            repeat (3) @(posedge clk);
        end
    endtask

    // slow-path cells, an allocation gives up 40 cycles after its request was taken
    // without a cell, which then stays in the slice until the next reset
    task slow_alloc_try;
        output               ok;
        output [`CELL_W-1:0] number;
        integer wait_cycles;
        begin
            @(posedge clk);
            sp_alloc_valid <= 1'b1;
            @(negedge clk);
            while (!sp_alloc_ready)
                @(negedge clk);
            @(posedge clk);
            sp_alloc_valid <= 1'b0;
            ok = 1'b0;
            wait_cycles = 0;
            while (!ok && wait_cycles < 40) begin
                @(negedge clk);
                ok     = sp_alloc_rvalid;
                number = sp_alloc_cell;
                wait_cycles = wait_cycles + 1;
                if (!ok)
                    @(posedge clk);
            end
            @(posedge clk);
        end
    endtask

    task slow_free;
        input [`CELL_W-1:0] number;
        begin
            @(posedge clk);
            sp_free_valid <= 1'b1;
            sp_free_cell  <= number;
            @(negedge clk);
            while (!sp_free_ready)
                @(negedge clk);
            @(posedge clk);
            sp_free_valid <= 1'b0;
        end
    endtask

    function integer cells_of;
        input integer length;
        cells_of = (length + 63) / 64;
    endfunction

    reg [31:0]         value, second_value;
    reg [63:0]         window_word;
    reg [`CELL_W-1:0]  slow_first, slow_second, slow_third;
    integer            i;
    integer            errors;
    reg                granted;
    reg [`CELL_W-1:0]  granted_cell;
    reg [1535:0]       slow_held;
    integer            slow_count, refused, twice;
    integer    cycle_limit;

    initial begin
        cycle_limit = 0;
        forever begin
            @(posedge clk);
            cycle_limit = cycle_limit + 1;
            if (cycle_limit > 80000) begin
                $display("time-out");
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1, "frame smoke test timed out");
            end
        end
    end

    initial begin
        build_frame(0, 90, 1);
        build_frame(1, 150, 2);
        build_frame(2, 200, 3);
        build_frame(3, 70, 4);
        build_frame(4, 1518, 5);
        build_frame(5, 60, 6);
        build_frame(6, 1600, 7);

        // every requester asks while reset is held
        rxf_valid      <= 4'b1111;
        rxf_sof        <= 4'b1111;
        eg_valid       <= 4'b1111;
        free_valid     <= 1'b1;
        sp_alloc_valid <= 1'b1;
        sp_buf_valid   <= 1'b1;
        rb_valid       <= 1'b1;
        repeat (5) @(posedge clk);
        @(negedge clk);
        check(|{rxf_ready, txf_valid, adm_valid, eg_ready, eg_done_valid, free_ready, sp_alloc_ready,
                sp_buf_ready, sp_buf_rvalid, rb_ack, stat_valid} === 1'b0, "handshakes low in reset");
        @(posedge clk);
        rxf_valid      <= 4'b0000;
        rxf_sof        <= 4'b0000;
        eg_valid       <= 4'b0000;
        free_valid     <= 1'b0;
        sp_alloc_valid <= 1'b0;
        sp_buf_valid   <= 1'b0;
        rb_valid       <= 1'b0;
        @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        check(^{rxf_ready, txf_valid, adm_valid, eg_ready, eg_done_valid, free_ready, sp_alloc_ready,
                sp_buf_ready, sp_buf_rvalid, rb_ack, stat_valid, tx_backlog} !== 1'bx, "no unknown control output");
        adm_ready <= 4'b1111;

        // flip data bit 5 of the next written word, the first word of frame A
        register_write(12'h034, 32'h0000_0020);
        register_write(12'h030, 32'h0000_0001);
        register_read(12'h030, value);
        check(value == 32'd1, "injection armed");

        // frames A on port 0 and B on port 2
        fork
            send_frame(0, 0);
            begin
                repeat (8) @(posedge clk);
                send_frame(2, 1);
            end
        join

        wait (admitted[0] && admitted[2]);
        repeat (2) @(posedge clk);
        check(admitted_base[0][`BASE_PORT] == 2'd0 && admitted_base[0][`BASE_LEN] == 90
              && admitted_base[0][`BASE_ORIGIN] == 1'b0, "base record of frame A");
        check(admitted_base[2][`BASE_PORT] == 2'd2 && admitted_base[2][`BASE_LEN] == 150,
              "base record of frame B");
        check(admitted_base[2][`BASE_ARRIVAL] > admitted_base[0][`BASE_ARRIVAL], "arrival times");
        check(stat_frames[0*32 + `ST_RX_GOOD] == 1 && stat_sum[0*32 + `ST_RX_GOOD] == 90, "rx good count port 0");
        check(stat_frames[2*32 + `ST_RX_GOOD] == 1 && stat_sum[2*32 + `ST_RX_GOOD] == 150, "rx good count port 2");
        register_read(12'h030, value);
        check(value == 32'd0, "injection taken");

        register_read(12'h008, value);
        check(value == cells_of(90), "port 0 cell count");
        register_read(12'h010, value);
        check(value == cells_of(150), "port 2 cell count");
        register_read(12'h000, value);
        check(value == 1536 - cells_of(90) - cells_of(150), "free cell count");
        register_read(12'h018, value);
        check(value[15:0] == 16'h0001 << admitted_base[0][`BASE_SLOT], "port 0 slot busy");

        // header window of frame A, words 1 and 2 hold bytes 8 to 23
        @(posedge clk);
        hw_rd_en[0]     <= 1'b1;
        hw_rd_addr[6:0] <= {admitted_base[0][`BASE_SLOT], 3'd1};
        @(posedge clk);
        hw_rd_en[0]     <= 1'b0;
        @(negedge clk);
        window_word = hw_rd_data[63:0];
        check(window_word == {frame[0][15], frame[0][14], frame[0][13], frame[0][12],
                              frame[0][11], frame[0][10], frame[0][9], frame[0][8]}, "header window word 1");

        // parse done, slots free
        @(posedge clk);
        hdr_release_valid <= 1'b1;
        hdr_release_port  <= 2'd0;
        hdr_release_slot  <= admitted_base[0][`BASE_SLOT];
        @(posedge clk);
        hdr_release_port  <= 2'd2;
        hdr_release_slot  <= admitted_base[2][`BASE_SLOT];
        @(posedge clk);
        hdr_release_valid <= 1'b0;

        // egress: A to port 1 with push, TTL and checksum; B to port 3 with push, DSCP and TTL
        tx_fifo_bytes[1*16 +: 16] <= 16'd100;
        hand_off(1, 9'd17, admitted_base[0], make_edit(16'h2064, 1'b0, 6'd0, 1'b1, 16'hbeef, 2'd1));
        @(posedge clk);
        @(negedge clk);
        check(tx_backlog[1*16 +: 16] > 16'd100 && tx_backlog[1*16 +: 16] <= 16'd194, "backlog while streaming");
        hand_off(3, 9'd300, admitted_base[2], make_edit(16'he00a, 1'b1, 6'd46, 1'b0, 16'd0, 2'd3));
        wait (sent_done[1] && sent_done[3] && done_seen[1] && done_seen[3]);
        repeat (4) @(posedge clk);

        build_expected(0, 16'h2064, -1, 16'hbeef);
        compare_sent(1, "frame A bytes on port 1");
        check(sent_status[1] == 3'd0, "frame A good FCS");
        build_expected(1, 16'he00a, 46, -1);
        compare_sent(3, "frame B bytes on port 3");
        check(done_event[1] == 9'd17 && done_event[3] == 9'd300, "done events");
        check(tx_backlog[1*16 +: 16] == 16'd100, "backlog after the frame");
        check(stat_frames[1*32 + `ST_TX_GOOD] == 0 && stat_frames[3*32 + `ST_TX_GOOD] == 0,
              "tx good left to the transmit MAC");
        check(stat_frames[1*32 + `ST_ECC_CORRECTED] == 1 && stat_sum[1*32 + `ST_ECC_CORRECTED] == 1,
              "corrected error counted on port 1");
        check(stat_frames[3*32 + `ST_ECC_CORRECTED] == 0, "no corrected error on port 3");
        register_read(12'h050, value);
        check(value == 32'd1, "corrected error register");
        register_read(12'h054, value);
        check(value == 32'd0, "no uncorrectable error");
        register_read(12'h058, value);
        check(value[12:0] == {admitted_base[0][`BASE_HEAD], 2'd0}, "error address is word 0 of frame A");

        // frame C on port 0 is refused, the scheduler frees its chain
        adm_accept <= 1'b0;
        admitted[0] <= 1'b0;
        send_frame(0, 2);
        wait (admitted[0]);
        check(admitted_accept[0] == 1'b0 && admitted_base[0][`BASE_LEN] == 200, "frame C offered");
        @(posedge clk);
        free_valid <= 1'b1;
        free_head  <= admitted_base[0][`BASE_HEAD];
        @(negedge clk);
        while (!free_ready)
            @(negedge clk);
        @(posedge clk);
        free_valid        <= 1'b0;
        hdr_release_valid <= 1'b1;
        hdr_release_port  <= 2'd0;
        hdr_release_slot  <= admitted_base[0][`BASE_SLOT];
        @(posedge clk);
        hdr_release_valid <= 1'b0;
        repeat (8) @(posedge clk);

        register_read(12'h000, value);
        check(value == 32'd1536, "all cells free");
        register_read(12'h008, value);
        check(value == 32'd0, "port 0 holds no cells");
        register_read(12'h010, value);
        check(value == 32'd0, "port 2 holds no cells");
        register_read(12'h018, value);
        check(value == 32'd0, "slots of ports 0 and 1 free");
        register_read(12'h01c, value);
        check(value == 32'd0, "slots of ports 2 and 3 free");
        register_read(12'h020, value);
        check(value == 32'd0, "no free error");

        // frame D on port 1 with two flipped bits in its first word, sent to port 0 unedited
        adm_accept <= 1'b1;
        register_write(12'h034, 32'h0000_0003);
        register_write(12'h030, 32'h0000_0001);
        send_frame(1, 3);
        wait (admitted[1]);
        hand_off(0, 9'd5, admitted_base[1], {`EDIT_W{1'b0}});
        wait (sent_done[0] && done_seen[0]);
        repeat (4) @(posedge clk);
        check(sent_length[0] == 70 && sent_status[0] == 3'd1, "frame D ended with a bad FCS");
        check(stat_frames[0*32 + `ST_DROP_ECC] == 0 && stat_frames[0*32 + `ST_TX_GOOD] == 0,
              "uncorrectable frame left to the transmit MAC");
        register_read(12'h054, value);
        check(value == 32'd1, "uncorrectable error register");
        @(posedge clk);
        hdr_release_valid <= 1'b1;
        hdr_release_port  <= 2'd1;
        hdr_release_slot  <= admitted_base[1][`BASE_SLOT];
        @(posedge clk);
        hdr_release_valid <= 1'b0;

        // slow-path window: two cells, one word written and read back, linked and freed
        slow_alloc(slow_first);
        slow_alloc(slow_second);
        check(slow_first != slow_second, "two slow-path cells");
        register_read(12'h004, value);
        check(value == 32'd2, "slow-path cell count");

        sp_buf_valid <= 1'b1;
        sp_buf_write <= 1'b1;
        sp_buf_addr  <= {slow_second, 2'd3};
        sp_buf_wdata <= 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
        @(negedge clk);
        while (!sp_buf_ready)
            @(negedge clk);
        @(posedge clk);
        sp_buf_write <= 1'b0;
        @(negedge clk);
        while (!sp_buf_ready)
            @(negedge clk);
        @(posedge clk);
        sp_buf_valid <= 1'b0;
        @(negedge clk);
        while (!sp_buf_rvalid)
            @(negedge clk);
        check(sp_buf_rdata == 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210, "slow-path word read back");
        check(sp_buf_rerror === 1'b0, "slow-path word read back clean");

        // two stored bits of the low half inverted: the read is flagged uncorrectable
        register_write(12'h034, 32'h0000_0003);
        register_write(12'h030, 32'h0000_0001);
        @(posedge clk);
        sp_buf_valid <= 1'b1;
        sp_buf_write <= 1'b1;
        sp_buf_addr  <= {slow_second, 2'd2};
        @(negedge clk);
        while (!sp_buf_ready)
            @(negedge clk);
        @(posedge clk);
        sp_buf_write <= 1'b0;
        @(negedge clk);
        while (!sp_buf_ready)
            @(negedge clk);
        @(posedge clk);
        sp_buf_valid <= 1'b0;
        @(negedge clk);
        while (!sp_buf_rvalid)
            @(negedge clk);
        check(sp_buf_rerror === 1'b1, "slow-path read of a two-bit error flagged");
        register_write(12'h034, 32'h0000_0000);

        @(posedge clk);
        sp_link_valid <= 1'b1;
        sp_link_cell  <= slow_first;
        sp_link_next  <= slow_second;
        @(posedge clk);
        sp_link_valid <= 1'b0;
        repeat (3) @(posedge clk);
        register_write(12'h060, {21'd0, slow_first});
        register_read(12'h064, value);
        check(value == {17'd0, 3'd4, 1'b0, slow_second}, "link of the first slow-path cell");
        register_write(12'h060, {21'd0, slow_second});
        register_read(12'h064, value);
        check(value == {17'd0, 3'd4, 1'b1, 11'd0}, "end mark of the second slow-path cell");

        // a third cell returned alone through the slow path's own free port
        register_read(12'h000, value);
        slow_alloc(slow_third);
        repeat (4) @(posedge clk);
        sp_free_valid  <= 1'b1;
        sp_free_cell   <= slow_third;
        @(negedge clk);
        while (!sp_free_ready)
            @(negedge clk);
        @(posedge clk);
        sp_free_valid <= 1'b0;
        repeat (8) @(posedge clk);
        register_read(12'h004, second_value);
        check(second_value == 32'd2, "slow-path cell freed alone");
        register_read(12'h000, second_value);
        check(second_value == value, "free cell count back after the single free");

        @(posedge clk);
        free_valid <= 1'b1;
        free_head  <= slow_first;
        @(negedge clk);
        while (!free_ready)
            @(negedge clk);
        @(posedge clk);
        free_valid <= 1'b0;
        repeat (8) @(posedge clk);
        register_read(12'h004, value);
        check(value == 32'd0, "slow-path cells freed");
        register_read(12'h018, value);
        check(value == 32'd0, "all slots free at the end");

        // drops on port 3: an FCS error, a link loss mid-frame, then cells and slots used up
        send_frame_with(3, 5, 3'b001, 0);
        repeat (20) @(posedge clk);
        check(stat_frames[3*32 + `ST_RX_FCS_ERROR] == 1 && stat_sum[3*32 + `ST_RX_FCS_ERROR] == 60
              && port3_count == 0, "FCS error counted, not offered");

        send_frame_with(3, 4, 3'd0, 200);
        @(posedge clk);
        link_up[3] <= 1'b0;
        repeat (4) @(posedge clk);
        link_up[3] <= 1'b1;
        repeat (20) @(posedge clk);
        check(stat_frames[3*32 + `ST_RX_FIFO_OVERFLOW] == 1 && port3_count == 0, "link loss counted");
        register_read(12'h014, value);
        check(value == 32'd0, "link loss freed the cells");
        register_read(12'h01c, value);
        check(value == 32'd0, "link loss freed the slot");

        send_frame(3, 6);
        repeat (60) @(posedge clk);
        check(stat_frames[3*32 + `ST_RX_LENGTH_ERROR] == 1 && stat_sum[3*32 + `ST_RX_LENGTH_ERROR] == 1600
              && port3_count == 0, "overlong frame counted");
        register_read(12'h014, value);
        check(value == 32'd0, "overlong frame freed its cells");

        // fifteen frames of 1,518 bytes hold 360 cells, the sixteenth runs out of cells
        for (i = 0; i < 16; i = i + 1)
            send_frame(3, 4);
        repeat (60) @(posedge clk);
        check(port3_count == 15 && stat_frames[3*32 + `ST_DROP_NO_CELL] == 1
              && stat_sum[3*32 + `ST_DROP_NO_CELL] == 1518, "sixteenth large frame out of cells");
        register_read(12'h014, value);
        check(value == 32'd360, "port 3 holds 360 cells");
        send_frame(3, 5);
        send_frame(3, 5);
        repeat (20) @(posedge clk);
        check(port3_count == 16 && stat_frames[3*32 + `ST_DROP_NO_SLOT] == 1, "seventeenth frame finds no slot");
        register_read(12'h01c, value);
        check(value == 32'hffff_0000, "all port 3 slots busy");

        for (i = 0; i < port3_count; i = i + 1) begin
            @(posedge clk);
            hdr_release_valid <= 1'b1;
            hdr_release_port  <= 2'd3;
            hdr_release_slot  <= port3_log[i][`BASE_SLOT];
            free_valid        <= 1'b1;
            free_head         <= port3_log[i][`BASE_HEAD];
            @(negedge clk);
            while (!free_ready)
                @(negedge clk);
            @(posedge clk);
            hdr_release_valid <= 1'b0;
            free_valid        <= 1'b0;
        end
        repeat (100) @(posedge clk);
        register_read(12'h014, value);
        check(value == 32'd0, "port 3 cells freed");
        register_read(12'h01c, value);
        check(value == 32'd0, "port 3 slots freed");
        register_read(12'h000, value);
        check(value == 32'd1536, "all cells free at the end");
        register_read(12'h020, value);
        check(value == 32'd0, "no free error at the end");

        // a hand-off taken while the port is down is freed and counted as a link-down drop
        admitted[1] <= 1'b0;
        send_frame(1, 2);
        wait (admitted[1]);
        link_up[0]     <= 1'b0;
        sent_done[0]   = 1'b0;
        sent_length[0] = 0;
        done_seen[0]   = 1'b0;
        hand_off(0, 9'd5, admitted_base[1], {`EDIT_W{1'b0}});
        wait (done_seen[0]);
        repeat (20) @(posedge clk);
        check(sent_length[0] == 0 && done_event[0] == 9'd5, "hand-off to a down port discarded");
        check(stat_frames[0*32 + `ST_DROP_LINK_DOWN] == 1 && stat_sum[0*32 + `ST_DROP_LINK_DOWN] == 200,
              "discarded hand-off counted as link down");
        register_read(12'h000, value);
        check(value == 32'd1536, "discarded hand-off freed its cells");
        @(posedge clk);
        link_up[0]        <= 1'b1;
        hdr_release_valid <= 1'b1;
        hdr_release_port  <= 2'd1;
        hdr_release_slot  <= admitted_base[1][`BASE_SLOT];
        @(posedge clk);
        hdr_release_valid <= 1'b0;

        // link entries: one flipped bit is corrected and counted, two stop admission
        register_write(12'h048, 32'h0000_0008);
        register_write(12'h030, 32'h0000_0002);
        admitted[1] <= 1'b0;
        send_frame(1, 2);
        wait (admitted[1]);
        register_read(12'h030, value);
        check(value == 32'd0, "link injection taken");
        register_write(12'h060, {21'd0, admitted_base[1][`BASE_HEAD]});
        register_read(12'h064, value);
        check(value[14:11] == 4'b0010, "corrected head link of port 1, not the end");
        register_read(12'h05c, value);
        check(value == 32'd1, "corrected link entry counted");
        release_and_free(1, admitted_base[1]);
        register_read(12'h05c, value);
        check(value == 32'd2, "the free engine corrects the same entry");
        register_read(12'h020, value);
        check(value == 32'd0 && !link_fault, "no link fault after a single flip");
        register_read(12'h000, value);
        check(value == 32'd1536, "cells of the corrected chain back");

        register_write(12'h048, 32'h0000_0003);
        register_write(12'h030, 32'h0000_0002);
        admitted[1] <= 1'b0;
        send_frame(1, 2);
        wait (admitted[1]);
        release_and_free(1, admitted_base[1]);
        register_read(12'h020, value);
        check(value == 32'd2 && link_fault, "link fault after a double flip");
        drops_before = stat_frames[2*32 + `ST_DROP_NO_CELL];
        admitted[2] <= 1'b0;
        send_frame(2, 5);
        repeat (60) @(posedge clk);
        check(!admitted[2] && stat_frames[2*32 + `ST_DROP_NO_CELL] == drops_before + 1,
              "admission stopped by the link fault");

        // the free engine stops at the broken head entry and keeps the whole chain
        register_read(12'h068, value);
        check(value == 32'd1, "uncorrectable link entry counted");
        register_read(12'h06c, value);
        check(value == 32'd1, "chain free stopped at the broken entry");
        register_read(12'h00c, value);
        check(value == cells_of(200), "broken chain kept by port 1");
        register_read(12'h000, value);
        check(value == 1536 - cells_of(200), "no cell of the broken chain freed");
        register_write(12'h060, {21'd0, admitted_base[1][`BASE_HEAD]});
        register_read(12'h064, value);
        check(value[15] == 1'b1, "LINK_DATA flags the broken entry");
        register_read(12'h068, value);
        check(value == 32'd2, "the LINK_DATA read counted");

        // the reset clears the fault and returns every cell
        reset_path;
        register_read(12'h020, value);
        check(value == 32'd0 && !link_fault, "fault cleared by the reset");
        register_read(12'h000, value);
        check(value == 32'd1536, "every cell free after the reset");
        register_read(12'h068, value);
        check(value == 32'd0, "uncorrectable count cleared by the reset");

        // a frame read past a broken link keeps its length and ends with a bad FCS
        register_write(12'h048, 32'h0000_0003);
        register_write(12'h030, 32'h0000_0002);
        admitted[1] <= 1'b0;
        send_frame(1, 2);
        wait (admitted[1]);
        sent_done[0]   = 1'b0;
        sent_length[0] = 0;
        done_seen[0]   = 1'b0;
        hand_off(0, 9'd6, admitted_base[1], {`EDIT_W{1'b0}});
        wait (sent_done[0] && done_seen[0]);
        repeat (20) @(posedge clk);
        check(sent_length[0] == 200 && sent_status[0] == 3'd1, "frame past a broken link ended with a bad FCS");
        errors = 0;
        for (i = 0; i < 200; i = i + 1)
            if (sent[0][i] !== (i < 64 ? frame[2][i] : 8'h00))
                errors = errors + 1;
        check(errors == 0, "first cell sent, zeros past the broken link");
        check(link_fault, "link fault from the editor's read");
        register_read(12'h068, value);
        check(value == 32'd2, "editor and free engine read the broken entry");
        register_read(12'h06c, value);
        check(value == 32'd1, "single-cell free stopped at the broken entry");
        register_read(12'h00c, value);
        check(value == cells_of(200), "cells at and past the broken link kept");
        register_read(12'h020, value);
        check(value == 32'd2, "link fault without free error");
        check(stat_frames[0*32 + `ST_ECC_CORRECTED] == 0, "no corrected words counted for the broken frame");

        // a broken free-list entry is never handed out: cell 0 is freed with two flipped
        // bits, which read as cell 3, held here until the fault
        reset_path;
        slow_held  = 1536'd0;
        slow_count = 0;
        twice      = 0;
        for (i = 0; i < 4; i = i + 1) begin
            slow_alloc_try(granted, granted_cell);
            slow_held[granted_cell] = 1'b1;
        end
        check(slow_held[3:0] == 4'b1111, "cells 0 to 3 to the slow path");
        register_write(12'h04c, 32'h0000_0003);
        register_write(12'h030, 32'h0000_0004);
        slow_free(11'd0);
        slow_held[0] = 1'b0;
        repeat (8) @(posedge clk);
        register_read(12'h030, value);
        check(value == 32'd0, "free-list injection taken");
        refused = 0;
        while (!refused) begin
            slow_alloc_try(granted, granted_cell);
            if (!granted)
                refused = 1;
            else begin
                if (slow_held[granted_cell])
                    twice = twice + 1;
                slow_held[granted_cell] = 1'b1;
                slow_count = slow_count + 1;
                // keep cells 1 to 3 and return the rest before the slow path's 32 are used
                if (slow_count == 28) begin
                    for (i = 4; i < 1536; i = i + 1)
                        if (slow_held[i]) begin
                            slow_free(i);
                            slow_held[i] = 1'b0;
                        end
                    slow_count = 0;
                end
            end
        end
        check(twice == 0, "no cell handed out twice");
        check(link_fault, "link fault from the free list");
        register_read(12'h068, value);
        check(value == 32'd1, "broken free-list entry counted");
        register_read(12'h06c, value);
        check(value == 32'd0, "no free stopped");
        register_read(12'h004, second_value);
        register_read(12'h000, value);
        check(value + second_value == 32'd1535, "the broken entry's cell is neither free nor held");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "frame smoke test failed");
        $finish;
    end

endmodule
