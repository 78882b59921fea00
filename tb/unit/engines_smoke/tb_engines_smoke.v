`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_engines_smoke;

    reg clk = 0, sram_clk = 0;
    always #8 clk = !clk;
    always #5 sram_clk = !sram_clk;

    reg rst_n = 0, sram_rst_n = 0;

    integer passed = 0, failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %t", what, $time);
            end
        end
    endtask

    // header windows, one read port per parser, one cycle latency
    reg  [63:0] window [0:3][0:15][0:7];
    wire [3:0]  hw_rd_en;
    wire [4*7-1:0] hw_rd_addr;
    reg  [4*64-1:0] hw_rd_data;
    integer p;
    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (hw_rd_en[p])
                hw_rd_data[p*64 +: 64] <= window[p][hw_rd_addr[p*7+3 +: 4]][hw_rd_addr[p*7 +: 3]];

    // scheduler side
    reg  [3:0]  parse_disp_valid = 0, lookup_disp_valid = 0, rewrite_disp_valid = 0;
    reg  [1:0]  police_disp_valid = 0;
    reg  [8:0]  parse_disp_event, lookup_disp_event, police_disp_event, rewrite_disp_event;
    reg  [14:0] parse_disp_data;
    reg  [105:0] lookup_disp_data;
    reg  [60:0] police_disp_data;
    reg  [189:0] rewrite_disp_data;
    reg  [3:0]  parse_done_ready = 0, lookup_done_ready = 0, rewrite_done_ready = 0;
    reg  [1:0]  police_done_ready = 0;
    wire [3:0]  parse_disp_ready, lookup_disp_ready, rewrite_disp_ready;
    wire [1:0]  police_disp_ready;
    wire [3:0]  parse_done_valid, lookup_done_valid, rewrite_done_valid;
    wire [1:0]  police_done_valid;
    wire [4*9-1:0]   parse_done_event, lookup_done_event, rewrite_done_event;
    wire [2*9-1:0]   police_done_event;
    wire [4*3-1:0]   parse_done_status, lookup_done_status, rewrite_done_status;
    wire [2*3-1:0]   police_done_status;
    wire [4*174-1:0] parse_done_data;
    wire [4*31-1:0]  lookup_done_data;
    wire [2*2-1:0]   police_done_data;
    wire [4*52-1:0]  rewrite_done_data;
    wire [4*12-1:0]  default_action;

    reg         learn_req_valid = 0, learn_req_write = 0;
    reg  [18:0] learn_req_addr;
    reg  [35:0] learn_req_wdata;
    wire        learn_req_ready, learn_rsp_valid, learn_rsp_error, learn_write_done;
    wire [35:0] learn_rsp_data;

    reg         rb_valid = 0, rb_write = 0;
    reg  [17:0] rb_addr;
    reg  [31:0] rb_wdata;
    wire        rb_ack;
    wire [31:0] rb_rdata;

    wire [2:0]  stat_valid;
    wire [26:0] stat_id;
    wire [32:0] stat_bytes;

    wire        sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_zz;
    wire [18:0] sram_addr;
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;

    loge_engines dut (
        .clk(clk), .rst_n(rst_n), .sram_clk(sram_clk), .sram_clk_pin(sram_clk), .sram_rst_n(sram_rst_n),
       
        .hw_rd_en(hw_rd_en), .hw_rd_addr(hw_rd_addr), .hw_rd_data(hw_rd_data),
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
        .default_action(default_action),
        .learn_req_valid(learn_req_valid), .learn_req_ready(learn_req_ready), .learn_req_write(learn_req_write),
        .learn_req_addr(learn_req_addr), .learn_req_wdata(learn_req_wdata),
        .learn_rsp_valid(learn_rsp_valid), .learn_rsp_data(learn_rsp_data), .learn_rsp_error(learn_rsp_error),
        .learn_req_core(2'd0), .learn_open(4'hf), .learn_core_reset(4'h0),
        .learn_issue_valid(), .learn_issue_core(),
        .learn_write_done(learn_write_done), .learn_write_core(),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n),
        .sram_zz(sram_zz),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes)
    );

    zbt_sram_model sram (
        .clk(sram_clk_out), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
        .oe_n(sram_oe_n), .adv_n(sram_adv_n), .bw_n(sram_bw_n), .zz(sram_zz)
    );

    // statistics seen
    integer stat_count [0:511];
    integer s;
    initial for (s = 0; s < 512; s = s + 1) stat_count[s] = 0;
    always @(posedge clk) begin
        if (stat_valid[0]) stat_count[stat_id[8:0]] = stat_count[stat_id[8:0]] + 1;
        if (stat_valid[1]) stat_count[stat_id[17:9]] = stat_count[stat_id[17:9]] + 1;
    end

    integer cycles = 0;
    always @(posedge clk) cycles = cycles + 1;

    integer learn_done_pulses = 0;
    always @(posedge clk)
        if (learn_write_done)
            learn_done_pulses = learn_done_pulses + 1;

    // register bus
    task reg_write(input [17:0] address, input [31:0] data);
        begin
            @(posedge clk);
            rb_valid <= 1; rb_write <= 1; rb_addr <= address; rb_wdata <= data;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            rb_valid <= 0;
        end
    endtask

    task reg_read(input [17:0] address, output [31:0] data);
        begin
            @(posedge clk);
            rb_valid <= 1; rb_write <= 0; rb_addr <= address;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            data = rb_rdata;
            rb_valid <= 0;
        end
    endtask

    // learn port, one request and its response
    task learn(input write, input [18:0] address, input [35:0] data, output [35:0] result, output error);
        begin
            @(posedge clk);
            learn_req_valid <= 1; learn_req_write <= write; learn_req_addr <= address; learn_req_wdata <= data;
            @(posedge clk);
            while (!learn_req_ready) @(posedge clk);
            learn_req_valid <= 0;
            while (!learn_rsp_valid) @(posedge clk);
            result = learn_rsp_data;
            error  = learn_rsp_error;
        end
    endtask

    // independent statement of the candidate index and signature
    function [16:0] index_of(input [105:0] key, input integer f);
        reg [88:0] t;
        reg [16:0] acc, chunk;
        integer j, k, r;
        begin
            t = key[105:17];
            acc = key[16:0];
            for (j = 0; j < 6; j = j + 1) begin
                chunk = 0;
                for (k = 0; k < 17; k = k + 1)
                    if (j * 17 + k < 89) chunk[k] = t[j*17 + k];
                r = ((j + 1) * (2 * f + 1)) % 17;
                for (k = 0; k < 17; k = k + 1)
                    acc[(k + r) % 17] = acc[(k + r) % 17] ^ chunk[k];
            end
            index_of = acc;
        end
    endfunction

    function [32:0] sig_of(input [105:0] key);
        reg [88:0] t;
        begin
            t = key[105:17];
            sig_of = t[88:56] ^ t[32:0] ^ {10'd0, t[55:33]};
        end
    endfunction

    function [8:0] hash_of(input [105:0] key);
        reg [107:0] wide;
        integer j;
        begin
            wide = {2'b00, key};
            hash_of = 0;
            for (j = 0; j < 12; j = j + 1)
                hash_of = hash_of ^ wide[j*9 +: 9];
        end
    endfunction

    // frames
    reg [7:0] frame [0:63];
    integer b;

    task clear_frame;
        for (b = 0; b < 64; b = b + 1) frame[b] = 8'h00;
    endtask

    task put16(input integer at, input [15:0] value);
        begin frame[at] = value[15:8]; frame[at+1] = value[7:0]; end
    endtask

    task put32(input integer at, input [31:0] value);
        begin put16(at, value[31:16]); put16(at + 2, value[15:0]); end
    endtask

    function [15:0] header_checksum(input integer at, input integer ihl);
        reg [31:0] sum;
        integer j;
        begin
            sum = 0;
            for (j = 0; j < ihl * 4; j = j + 2)
                if (j != 10) sum = sum + {frame[at+j], frame[at+j+1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            header_checksum = ~sum[15:0];
        end
    endfunction

    // Ethernet, optional tags, IPv4 with UDP or TCP ports
    task ipv4_frame(input [47:0] da, input integer tags, input [7:0] tos, input [7:0] ttl,
                    input [7:0] protocol, input [31:0] source, input [31:0] destination,
                    input [15:0] sport, input [15:0] dport);
        integer l3;
        begin
            clear_frame;
            put16(0, da[47:32]); put32(2, da[31:0]);
            put16(6, 16'h0200); put32(8, 32'h00000001);
            l3 = 14;
            if (tags >= 1) begin put16(12, 16'h88A8); put16(14, 16'h2064); l3 = 18; end
            if (tags == 1) put16(12, 16'h8100);
            if (tags == 2) begin put16(16, 16'h8100); put16(18, 16'h0123); l3 = 22; end
            put16(l3 - 2, 16'h0800);
            frame[l3] = 8'h45; frame[l3+1] = tos; put16(l3 + 2, 16'd40);
            put16(l3 + 4, 16'h1234); put16(l3 + 6, 16'h0000);
            frame[l3+8] = ttl; frame[l3+9] = protocol;
            put32(l3 + 12, source); put32(l3 + 16, destination);
            put16(l3 + 10, header_checksum(l3, 5));
            put16(l3 + 20, sport); put16(l3 + 22, dport);
        end
    endtask

    task load_window(input integer port, input integer slot);
        integer w;
        begin
            for (w = 0; w < 8; w = w + 1)
                window[port][slot][w] = {frame[8*w+7], frame[8*w+6], frame[8*w+5], frame[8*w+4],
                                         frame[8*w+3], frame[8*w+2], frame[8*w+1], frame[8*w]};
        end
    endtask

    // stage drivers
    task parse(input integer port, input integer slot, input [10:0] length, input [8:0] ev,
               output [2:0] status, output [173:0] pr);
        begin
            load_window(port, slot);
            @(posedge clk);
            parse_disp_valid[port] <= 1; parse_disp_event <= ev; parse_disp_data <= {slot[3:0], length};
            @(posedge clk);
            while (!parse_disp_ready[port]) @(posedge clk);
            parse_disp_valid[port] <= 0;
            parse_done_ready[port] <= 1;
            while (!parse_done_valid[port]) @(posedge clk);
            status = parse_done_status[port*3 +: 3];
            pr     = parse_done_data[port*174 +: 174];
            check(parse_done_event[port*9 +: 9] == ev, "parse event number");
            @(posedge clk);
            parse_done_ready[port] <= 0;
        end
    endtask

    task lookup_dispatch(input integer worker, input [105:0] key, input [8:0] ev);
        begin
            @(posedge clk);
            lookup_disp_valid[worker] <= 1; lookup_disp_event <= ev; lookup_disp_data <= key;
            @(posedge clk);
            while (!lookup_disp_ready[worker]) @(posedge clk);
            lookup_disp_valid[worker] <= 0;
        end
    endtask

    task lookup_collect(input integer worker, output [8:0] ev, output [2:0] status, output [30:0] lr);
        begin
            lookup_done_ready[worker] <= 1;
            @(posedge clk);
            while (!lookup_done_valid[worker]) @(posedge clk);
            ev     = lookup_done_event[worker*9 +: 9];
            status = lookup_done_status[worker*3 +: 3];
            lr     = lookup_done_data[worker*31 +: 31];
            lookup_done_ready[worker] <= 0;
        end
    endtask

    task police(input integer worker, input [19:0] arrival, input [10:0] length, input [11:0] action,
                input [16:0] entry, input [8:0] ev, output [2:0] status, output [1:0] color);
        begin
            @(posedge clk);
            police_disp_valid[worker] <= 1; police_disp_event <= ev;
            police_disp_data <= {1'b0, arrival, length, action, entry};
            @(posedge clk);
            while (!police_disp_ready[worker]) @(posedge clk);
            police_disp_valid[worker] <= 0;
            police_done_ready[worker] <= 1;
            @(posedge clk);
            while (!police_done_valid[worker]) @(posedge clk);
            status = police_done_status[worker*3 +: 3];
            color  = police_done_data[worker*2 +: 2];
            check(police_done_event[worker*9 +: 9] == ev, "police event number");
            police_done_ready[worker] <= 0;
        end
    endtask

    task rewrite(input integer worker, input [1:0] color, input [11:0] action, input [173:0] pr,
                 input [1:0] port, input [8:0] ev, output [2:0] status, output [51:0] edit);
        begin
            @(posedge clk);
            rewrite_disp_valid[worker] <= 1; rewrite_disp_event <= ev;
            rewrite_disp_data <= {color, action, pr, port};
            @(posedge clk);
            while (!rewrite_disp_ready[worker]) @(posedge clk);
            rewrite_disp_valid[worker] <= 0;
            rewrite_done_ready[worker] <= 1;
            @(posedge clk);
            while (!rewrite_done_valid[worker]) @(posedge clk);
            status = rewrite_done_status[worker*3 +: 3];
            edit   = rewrite_done_data[worker*52 +: 52];
            check(rewrite_done_event[worker*9 +: 9] == ev, "rewrite event number");
            rewrite_done_ready[worker] <= 0;
        end
    endtask

    task write_action(input [11:0] index, input [35:0] word);
        begin
            reg_write(`RB_ACTION + {index, 3'b100}, {28'd0, word[35:32]});
            reg_write(`RB_ACTION + {index, 3'b000}, word[31:0]);
        end
    endtask

    function [35:0] action_word(input [1:0] verdict, input [1:0] vlan_op, input [15:0] tag, input dscp_en,
                                input [5:0] dscp, input ttl_dec, input [5:0] profile, input red_drop);
        action_word = {verdict, vlan_op, tag, dscp_en, dscp, ttl_dec, profile, red_drop, 1'b0};
    endfunction

    // flow entry words for a key placed under function f
    task learn_flow(input [105:0] key, input integer f, input [11:0] action, input [35:0] meter);
        reg [88:0] t;
        reg [16:0] entry;
        reg [35:0] unused_data;
        reg        error;
        begin
            t = key[105:17];
            entry = index_of(key, f);
            learn(1, {entry, 2'd3}, meter, unused_data, error);
            check(!error, "learn write word 3");
            learn(1, {entry, 2'd1}, t[55:20], unused_data, error);
            learn(1, {entry, 2'd2}, {t[19:0], 4'd0, action}, unused_data, error);
            learn(1, {entry, 2'd0}, {1'b1, f[1:0], sig_of(key)}, unused_data, error);
            check(!error, "learn write word 0");
        end
    endtask

    reg [2:0]   status;
    reg [173:0] pr, pr_udp, pr_tcp;
    reg [30:0]  lr;
    reg [8:0]   ev;
    reg [1:0]   color;
    reg [51:0]  edit;
    reg [31:0]  data;
    reg [35:0]  word;
    reg         error;
    reg [105:0] key_udp, key_tcp, key_other, key_decoy;
    reg [16:0]  entry_udp;
    reg [31:0]  arrival;
    integer     start_cycle;
    integer     i, reads_before, greens, yellows, reds, cycle, errors_before;
    reg [15:0]  expected_sum;

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1;
        sram_rst_n = 1;
        repeat (20) @(posedge clk);

        // the sweep runs from reset; stop it while the table is set up
        reg_write(`RB_FLOW + 18'h020, 32'd0);

        // registers
        reg_write(`RB_PARSE + 18'h010, 32'h33445566);
        reg_write(`RB_PARSE + 18'h014, 32'h00001122);
        reg_write(`RB_PARSE + 18'h000 + 18'd8, 32'd77);
        reg_read(`RB_PARSE + 18'h014, data);
        check(data == 32'h1122, "gateway address high");
        check(default_action[2*12 +: 12] == 12'd77, "default action port 2");
        reg_read(`RB_PARSE + 18'h018, data);
        check(data == 32'h88B5, "management EtherType reset value");
        reg_read(`RB_FLOW + 18'h024, data);
        check(data == 32'd14, "tick shift reset value");
        reg_read(`RB_FLOW + 18'h028, data);
        check(data == 32'd6, "age limit reset value");

        write_action(12'd5, action_word(2'd0, `VLAN_PUSH, 16'hA00B, 1'b1, 6'd46, 1'b1, 6'd1, 1'b1));
        reg_read(`RB_ACTION + {12'd5, 3'b000}, data);
        word = action_word(2'd0, `VLAN_PUSH, 16'hA00B, 1'b1, 6'd46, 1'b1, 6'd1, 1'b1);
        check(data == word[31:0], "action word low");
        reg_read(`RB_ACTION + {12'd5, 3'b100}, data);
        check(data == 32'h1, "action word high");
        write_action(12'd6, action_word(2'd0, `VLAN_KEEP, 16'd0, 1'b0, 6'd0, 1'b0, 6'd0, 1'b0));
        write_action(12'd7, action_word(`VERDICT_DROP, `VLAN_KEEP, 16'd0, 1'b0, 6'd0, 1'b0, 6'd0, 1'b0));
        write_action(12'd8, action_word(2'd0, `VLAN_POP, 16'd0, 1'b1, 6'd10, 1'b1, 6'd0, 1'b0));

        // profile 1: 16-byte units, 10 and 20 units a tick, bursts of 20 and 40 units
        reg_write(`RB_POLICE + 18'h110, 32'd10);
        reg_write(`RB_POLICE + 18'h114, 32'd20);
        reg_write(`RB_POLICE + 18'h118, {5'd0, 11'd40, 5'd0, 11'd20});
        reg_write(`RB_POLICE + 18'h11C, 32'd4);
        reg_read(`RB_POLICE + 18'h110, data);
        check(data == 32'd10, "profile 1 CIR_INC read back");
        reg_read(`RB_POLICE + 18'h118, data);
        check(data == {5'd0, 11'd40, 5'd0, 11'd20}, "profile 1 BURST read back");
        reg_write(`RB_POLICE + 18'h100, 32'd99);
        reg_write(`RB_POLICE + 18'h10C, 32'd3);
        reg_read(`RB_POLICE + 18'h100, data);
        check(data == 32'd0, "profile 0 is not writable");

        // parse: untagged UDP
        ipv4_frame(48'h001122334455, 0, 8'hB9, 8'd64, 8'd17, 32'h0A000001, 32'hC0A80002, 16'd1234, 16'd53);
        start_cycle = cycles;
        parse(0, 3, 11'd60, 9'd11, status, pr_udp);
        $display("parse of a 60-byte frame: %0d cycles", cycles - start_cycle);
        check(cycles - start_cycle <= 21, "a parse takes at most half a 64-byte frame time");
        key_udp = {2'd0, 8'd17, 32'h0A000001, 32'hC0A80002, 16'd1234, 16'd53};
        check(status == `ST_OK, "udp status");
        check(pr_udp[`PR_CLASS] == `CLASS_IPV4, "udp class");
        check(pr_udp[`PR_KEY] == key_udp, "udp key");
        check(pr_udp[`PR_L3_OFFSET] == 6'd14 && pr_udp[`PR_VLAN_COUNT] == 2'd0, "udp offsets");
        check(pr_udp[`PR_DSCP] == 6'd46 && pr_udp[`PR_ECN] == 2'd1 && pr_udp[`PR_TTL] == 8'd64, "udp tos ttl");
        check(pr_udp[`PR_IP_CSUM] == {frame[24], frame[25]}, "udp header checksum");
        check(pr_udp[`PR_HASH] == hash_of(key_udp), "udp order hash");

        // parse: two tags, TCP on port 1
        ipv4_frame(48'h001122334455, 2, 8'h00, 8'd1, 8'd6, 32'h01020304, 32'h05060708, 16'd80, 16'd40000);
        parse(1, 0, 11'd64, 9'd12, status, pr_tcp);
        key_tcp = {2'd1, 8'd6, 32'h01020304, 32'h05060708, 16'd80, 16'd40000};
        check(status == `ST_OK && pr_tcp[`PR_KEY] == key_tcp, "double tagged tcp key");
        check(pr_tcp[`PR_VLAN_COUNT] == 2'd2 && pr_tcp[`PR_L3_OFFSET] == 6'd22, "double tagged offsets");
        check(pr_tcp[`PR_OUTER_TAG] == 16'h2064, "outer tag");

        // parse: one tag, fragment has no ports
        ipv4_frame(48'h001122334455, 1, 8'h00, 8'd9, 8'd17, 32'h01020304, 32'h05060708, 16'd80, 16'd81);
        put16(18 + 6, 16'h2000);
        parse(2, 5, 11'd64, 9'd13, status, pr);
        check(pr[`PR_VLAN_COUNT] == 2'd1 && pr[`PR_KEY] == {2'd2, 8'd17, 32'h01020304, 32'h05060708, 32'd0},
              "fragment key");

        // parse: management, ARP, other, malformed
        ipv4_frame(48'h0180C200000E, 0, 8'h00, 8'd9, 8'd17, 32'h1, 32'h2, 16'd1, 16'd2);
        parse(3, 1, 11'd60, 9'd14, status, pr);
        check(status == `ST_PUNT && pr[`PR_CLASS] == `CLASS_MGMT, "link-local management");
        ipv4_frame(48'h112233445566, 0, 8'h00, 8'd9, 8'd17, 32'h1, 32'h2, 16'd1, 16'd2);
        parse(3, 2, 11'd60, 9'd15, status, pr);
        check(status == `ST_PUNT && pr[`PR_CLASS] == `CLASS_MGMT, "gateway address management");
        clear_frame; put16(0, 16'hFFFF); put32(2, 32'hFFFFFFFF); put16(12, 16'h0806);
        parse(0, 4, 11'd60, 9'd16, status, pr);
        check(status == `ST_PUNT && pr[`PR_CLASS] == `CLASS_ARP, "arp");
        clear_frame; put16(12, 16'h86DD);
        parse(0, 5, 11'd60, 9'd17, status, pr);
        key_other = {2'd0, 104'd0};
        check(status == `ST_OK && pr[`PR_CLASS] == `CLASS_OTHER && pr[`PR_KEY] == key_other, "other class");
        ipv4_frame(48'h001122334455, 0, 8'h00, 8'd9, 8'd17, 32'h1, 32'h2, 16'd1, 16'd2);
        frame[14] = 8'h44;
        parse(1, 6, 11'd60, 9'd18, status, pr);
        check(status == `ST_DROP && pr[`PR_CLASS] == `CLASS_MALFORMED, "ihl below five");
        ipv4_frame(48'h001122334455, 0, 8'h00, 8'd9, 8'd17, 32'h1, 32'h2, 16'd1, 16'd2);
        put16(16, 16'd47);
        parse(1, 7, 11'd60, 9'd19, status, pr);
        check(status == `ST_DROP, "total length beyond the frame");

        // learn the udp flow under function 1 behind a decoy in candidate 0
        entry_udp = index_of(key_udp, 1);
        learn(1, {index_of(key_udp, 0), 2'd0}, {1'b1, 2'd0, sig_of(key_udp) ^ 33'd1}, word, error);
        i = learn_done_pulses;
        learn_flow(key_udp, 1, 12'd5, {3'd0, 11'd0, 11'd20, 11'd40});
        repeat (4) @(posedge clk);
        check(learn_done_pulses == i + 1, "one learn_write_done for word 0");
        learn(0, {entry_udp, 2'd2}, 36'd0, word, error);
        check(!error && word == {key_udp[36:17], 4'd0, 12'd5}, "learn read back word 2");

        // lookups: hit and miss in parallel
        lookup_dispatch(0, key_udp, 9'd21);
        lookup_dispatch(1, key_tcp, 9'd22);
        lookup_dispatch(2, key_udp, 9'd23);
        lookup_collect(0, ev, status, lr);
        check(ev == 9'd21 && status == `ST_OK && lr[`LR_STATUS] == `LOOKUP_HIT, "lookup hit");
        check(lr[`LR_ACTION] == 12'd5 && lr[`LR_ENTRY] == entry_udp, "lookup hit action and entry");
        lookup_collect(1, ev, status, lr);
        check(ev == 9'd22 && status == `ST_MISS && lr[`LR_STATUS] == `LOOKUP_MISS, "lookup miss");
        lookup_collect(2, ev, status, lr);
        check(ev == 9'd23 && status == `ST_OK && lr[`LR_ENTRY] == entry_udp, "second worker hit");

        // read budget: four signature reads, then words 1 and 2 of the first match only
        reads_before = sram.reads;
        lookup_dispatch(0, key_udp, 9'd24);
        lookup_collect(0, ev, status, lr);
        repeat (2) @(posedge clk);
        check(status == `ST_OK && sram.reads - reads_before == 6, "a hit costs six reads");
        check(sram.read_addr[(reads_before + 4) % 64] == {entry_udp, 2'd1} &&
              sram.read_addr[(reads_before + 5) % 64] == {entry_udp, 2'd2}, "a hit reads words 1 and 2 of its entry");
        reads_before = sram.reads;
        lookup_dispatch(1, key_tcp, 9'd25);
        lookup_collect(1, ev, status, lr);
        repeat (2) @(posedge clk);
        check(status == `ST_MISS && sram.reads - reads_before == 4, "an absent key costs four reads");
        for (i = 0; i < 4; i = i + 1)
            check(sram.read_addr[(reads_before + i) % 64] == {index_of(key_tcp, i), 2'd0},
                  "an absent key reads word 0 of each candidate");
        reads_before = sram.reads;
        lookup_dispatch(0, key_udp, 9'd26);
        lookup_dispatch(1, key_tcp, 9'd27);
        lookup_dispatch(2, key_udp, 9'd28);
        lookup_collect(0, ev, status, lr);
        lookup_collect(1, ev, status, lr);
        lookup_collect(2, ev, status, lr);
        repeat (2) @(posedge clk);
        check(sram.reads - reads_before == 16, "three lookups in parallel cost 6, 4 and 6 reads");

        // a signature match whose words 1 and 2 differ ends the lookup as a miss, even
        // with the key itself in a later candidate
        key_decoy = {2'd2, 8'd6, 32'h0A0B0C0D, 32'h01020304, 16'd5000, 16'd6000};
        learn_flow(key_decoy, 2, 12'd9, 36'd0);
        learn(1, {index_of(key_decoy, 0), 2'd1}, ~key_decoy[72:37], word, error);
        learn(1, {index_of(key_decoy, 0), 2'd2}, {key_decoy[36:17], 4'd0, 12'd10}, word, error);
        learn(1, {index_of(key_decoy, 0), 2'd0}, {1'b1, 2'd0, sig_of(key_decoy)}, word, error);
        reads_before = sram.reads;
        lookup_dispatch(3, key_decoy, 9'd29);
        lookup_collect(3, ev, status, lr);
        repeat (2) @(posedge clk);
        check(status == `ST_MISS && lr[`LR_STATUS] == `LOOKUP_MISS, "signature match with other words 1 and 2 misses");
        check(sram.reads - reads_before == 6, "signature match with other words costs six reads");
        check(sram.read_addr[(reads_before + 4) % 64] == {index_of(key_decoy, 0), 2'd1} &&
              sram.read_addr[(reads_before + 5) % 64] == {index_of(key_decoy, 0), 2'd2},
              "only the first signature match has words 1 and 2 read");

        // learn writes among lookup reads; the sweep holds the SRAM now and then, so that
        // requests queue up and leave back to back
        reg_write(`RB_FLOW + 18'h024, 32'd12);
        reg_write(`RB_FLOW + 18'h020, 32'd1);
        i = sram.turnarounds;
        reads_before = 0;
        for (cycle = 0; cycle < 24; cycle = cycle + 1) begin
            fork
                begin
                    lookup_dispatch(0, key_udp, 9'd100);
                    lookup_dispatch(1, key_tcp, 9'd101);
                    lookup_dispatch(2, key_udp, 9'd102);
                end
                begin
                    repeat (cycle % 8) @(posedge clk);
                    learn(1, {17'h1ABC0 + cycle[16:0], 2'd1}, {4'h9, cycle[31:0]}, word, error);
                end
            join
            lookup_collect(0, ev, status, lr);
            if (status != `ST_OK) reads_before = reads_before + 1;
            lookup_collect(1, ev, status, lr);
            if (status != `ST_MISS) reads_before = reads_before + 1;
            lookup_collect(2, ev, status, lr);
            if (status != `ST_OK) reads_before = reads_before + 1;
        end
        reg_write(`RB_FLOW + 18'h020, 32'd0);
        reg_write(`RB_FLOW + 18'h024, 32'd14);
        repeat (40) @(posedge clk);
        check(reads_before == 0, "lookups beside learn writes and the sweep");
        for (cycle = 0; cycle < 24; cycle = cycle + 1) begin
            learn(0, {17'h1ABC0 + cycle[16:0], 2'd1}, 36'd0, word, error);
            check(word == {4'h9, cycle[31:0]}, "learn writes among reads land");
        end
        $display("turnarounds with an idle cycle: %0d", sram.turnarounds - i);
        check(sram.turnarounds > i && sram.errors == 0, "an idle cycle before every write that follows a read");
        check(sram.read_contentions == 0, "an idle cycle before every read that follows a write");

        // a stream of lookups on one worker
        start_cycle = cycles;
        fork
            for (i = 0; i < 6; i = i + 1)
                lookup_dispatch(3, (i % 2) ? key_tcp : key_udp, 9'd30 + i[8:0]);
            for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
                lookup_collect(3, ev, status, lr);
                check(ev == 9'd30 + cycle[8:0] && status == ((cycle % 2) ? `ST_MISS : `ST_OK),
                      "pipelined lookups in order");
            end
        join
        $display("six lookups on one worker: %0d cycles", cycles - start_cycle);
        check(cycles - start_cycle <= 6 * 21, "one worker sustains a lookup every 21 cycles");

        // indirect access through the register bus
        reg_write(`RB_FLOW + 18'h000, {13'd0, entry_udp, 2'd1});
        reg_write(`RB_FLOW + 18'h00C, 32'd0);
        data = 32'h80000000;
        while (data[31]) reg_read(`RB_FLOW + 18'h00C, data);
        check(data[30] == 1'b0, "register read no error");
        reg_read(`RB_FLOW + 18'h010, data);
        check(data == key_udp[68:37], "register read of word 1");

        // police: 64-byte frames cost 5 units; 20 committed and 40 peak units, no refill
        greens = 0; yellows = 0; reds = 0;
        arrival = ((dut.time_now >> 14) + 1) << 14;
        for (i = 0; i < 10; i = i + 1) begin
            police(i % 2, arrival[19:0] + i[19:0], 11'd64, 12'd5, entry_udp, 9'd40 + i[8:0], status, color);
            if (color == `COLOR_GREEN) greens = greens + 1;
            if (color == `COLOR_YELLOW) yellows = yellows + 1;
            if (color == `COLOR_RED) begin
                reds = reds + 1;
                check(status == `ST_DROP, "red with red drop");
            end
        end
        check(greens == 4 && yellows == 4 && reds == 2, "colours from full buckets");
        repeat (4) @(posedge clk);
        check(stat_count[128 + 3 + 0] == 4 && stat_count[128 + 3 + 1] == 4 && stat_count[128 + 3 + 2] == 2,
              "profile 1 colour counts");
        learn(0, {entry_udp, 2'd3}, 36'd0, word, error);
        check(word[35:33] == 3'd0 && word[21:11] == 11'd0 && word[10:0] == 11'd0, "meter word written back");

        // refill: two ticks later the buckets hold 20 and 40 units again
        police(0, arrival[19:0] + (20'd2 << 14), 11'd64, 12'd5, entry_udp, 9'd60, status, color);
        check(color == `COLOR_GREEN, "green after refill");
        learn(0, {entry_udp, 2'd3}, 36'd0, word, error);
        check(word[21:11] == 11'd15 && word[10:0] == 11'd35, "bucket levels after refill");
        check(word[32:22] == arrival[24:14] + 11'd2, "timestamp of the refill tick");

        // unmetered profile: green, and the meter word is written to zero without a read,
        // which clears the idle age
        learn(1, {entry_udp, 2'd3}, {3'd5, 33'h1_2345_6789}, word, error);
        repeat (4) @(posedge clk);
        reads_before = sram.reads;
        i = sram.writes;
        police(1, 20'd5, 11'd100, 12'd6, entry_udp, 9'd61, status, color);
        check(status == `ST_OK && color == `COLOR_GREEN, "profile 0 green");
        repeat (20) @(posedge clk);
        check(sram.reads == reads_before && sram.writes == i + 1, "profile 0 writes the meter word once and reads nothing");
        check(sram.memory[{entry_udp, 2'd3}] == 36'd0, "profile 0 leaves age 0 and zero state");
        check(stat_count[128] + stat_count[129] + stat_count[130] == 0, "profile 0 is not counted");

        // rewrite: push, DSCP remark and TTL decrement with the incremental checksum
        ipv4_frame(48'h001122334455, 0, 8'hB9, 8'd64, 8'd17, 32'h0A000001, 32'hC0A80002, 16'd1234, 16'd53);
        frame[15] = {6'd46, 2'b01}; frame[22] = 8'd63;
        expected_sum = header_checksum(14, 5);
        rewrite(0, `COLOR_GREEN, 12'd5, pr_udp, 2'd0, 9'd70, status, edit);
        check(status == `ST_OK, "rewrite status");
        check(edit[`EDIT_VLAN_OP] == `VLAN_PUSH && edit[`EDIT_VLAN_TAG] == 16'hA00B, "rewrite push");
        check(edit[`EDIT_DSCP_EN] && edit[`EDIT_DSCP] == 6'd46 && edit[`EDIT_TTL_DEC] && edit[`EDIT_CSUM_EN],
              "rewrite dscp and ttl");
        check(edit[`EDIT_IP_CSUM] == expected_sum, "incremental checksum matches a full one");
        check(edit[`EDIT_EGRESS] == 2'd1 && edit[`EDIT_L3_OFFSET] == 6'd14, "rewrite egress and offset");

        rewrite(1, `COLOR_GREEN, 12'd5, pr_tcp, 2'd1, 9'd71, status, edit);
        check(status == `ST_PUNT && edit[`EDIT_EGRESS] == 2'd0, "ttl 1 punts");
        rewrite(2, `COLOR_GREEN, 12'd7, pr_udp, 2'd0, 9'd72, status, edit);
        check(status == `ST_DROP, "drop verdict");
        clear_frame; put16(12, 16'h86DD);
        parse(0, 8, 11'd60, 9'd73, status, pr);
        rewrite(3, `COLOR_GREEN, 12'd8, pr, 2'd2, 9'd74, status, edit);
        check(status == `ST_OK && !edit[`EDIT_DSCP_EN] && !edit[`EDIT_TTL_DEC] && !edit[`EDIT_CSUM_EN],
              "class other has no IPv4 edits");
        check(edit[`EDIT_VLAN_OP] == `VLAN_KEEP && edit[`EDIT_EGRESS] == 2'd3, "pop of an untagged frame keeps");

        // ageing sweep from entry 0 after an SRAM reset
        learn(1, {17'd0, 2'd0}, {1'b1, 2'd0, 33'h5}, word, error);
        learn(1, {17'd0, 2'd3}, {3'd2, 33'h1234}, word, error);
        learn(1, {17'd1, 2'd0}, {1'b1, 2'd0, 33'h6}, word, error);
        learn(1, {17'd1, 2'd3}, {3'd6, 33'h1}, word, error);
        learn(1, {17'd2, 2'd0}, {1'b0, 2'd0, 33'd2}, word, error);
        learn(1, {17'd3, 2'd0}, 36'd0, word, error);
        reg_write(`RB_FLOW + 18'h024, 32'd12);

        // an SRAM reset with lookups in flight completes them with an error
        lookup_dispatch(0, key_udp, 9'd80);
        repeat (4) @(posedge clk);
        sram_rst_n = 0;
        #200;
        sram_rst_n = 1;
        lookup_collect(0, ev, status, lr);
        check(ev == 9'd80 && status == `ST_ERROR && lr[`LR_STATUS] == `LOOKUP_ERROR, "lookup error on SRAM reset");
        lookup_dispatch(1, key_udp, 9'd81);
        lookup_collect(1, ev, status, lr);
        check(status == `ST_OK, "lookup after SRAM reset");

        // an SRAM reset after the SRAM has taken a write command, placed one and two edges
        // before its data is sampled, and once after
        for (i = 0; i < 3; i = i + 1) begin
            errors_before = sram.errors;
            fork
                learn(1, {17'd9, 2'd0}, {1'b1, 2'd1, 33'h1_2345_6789} + i, word, error);
                begin
                    @(posedge sram_clk_out);
                    while (!(sram_ce_n === 1'b0 && sram_we_n === 1'b0 && sram_addr === {17'd9, 2'd0}))
                        @(posedge sram_clk_out);
                    repeat (i) @(posedge sram_clk_out);
                    #1 sram_rst_n = 0;
                    #200 sram_rst_n = 1;
                end
            join
            check(error, "write cut by an SRAM reset answered with an error");
            check(sram.errors == errors_before, "SRAM took no unknown data from a write cut by a reset");
            check(sram.memory[{17'd9, 2'd0}] === {1'b1, 2'd1, 33'h1_2345_6789} + i,
                  "SRAM took the whole word of a write cut by a reset");
            repeat (20) @(posedge clk);
        end

        reg_write(`RB_FLOW + 18'h020, 32'd1);
        repeat (31 * 3 + 40) @(posedge clk);
        reg_write(`RB_FLOW + 18'h020, 32'd0);
        repeat (40) @(posedge clk);
        reg_read(`RB_FLOW + 18'h030, data);
        check(data == 32'd1, "one entry removed by the sweep");
        check(sram.memory[{17'd0, 2'd3}] == {3'd3, 33'h1234}, "sweep ages a valid entry");
        check(sram.memory[{17'd1, 2'd0}] == {1'b0, 2'd0, 33'd2}, "sweep invalidates at the age limit");
        check(sram.memory[{17'd2, 2'd0}] == {1'b0, 2'd0, 33'd1}, "sweep counts quarantine down");
        check(sram.memory[{17'd3, 2'd0}] == 36'd0, "sweep leaves a free entry");

        check(sram.errors == 0, "SRAM model saw no protocol error");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "engines smoke test failed");
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "engines smoke test timed out");
    end

endmodule
