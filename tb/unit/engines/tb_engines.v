`timescale 1ns/1ps
`include "loge_defs.vh"

module tb_engines;

    // clocks: event_clk 62.5 MHz, sram_clk 100 MHz, the SRAM pin clock 180 degrees later
    reg clk = 1'b0, sram_clk = 1'b0, sram_clk_pin = 1'b0;
    always #8 clk = !clk;
    initial begin
        #1.3;
        forever #5 sram_clk = !sram_clk;
    end
    always @(sram_clk) sram_clk_pin <= #5 sram_clk;

    reg rst_n = 1'b0, sram_rst_n = 1'b0;

    // cycles since the event_clk reset, the time base of the arrival field
    reg [31:0] now;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            now <= 32'd0;
        else
            now <= now + 32'd1;

    integer cycles = 0;
    always @(posedge clk) cycles = cycles + 1;

    // results
    integer passed = 0, failed = 0;

    task automatic report(input bit ok, input string name, input string detail);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                if (detail.len() == 0)
                    $display("FAIL %0s", name);
                else
                    $display("FAIL %0s: %0s", name, detail);
            end
        end
    endtask

    task finish;
        begin
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "engines testbench: %0d checks failed", failed);
            $finish;
        end
    endtask

    // header windows, one read port per parser, one cycle of latency
    reg  [63:0]     window [0:63][0:7];
    wire [3:0]      hw_rd_en;
    wire [4*7-1:0]  hw_rd_addr;
    reg  [4*64-1:0] hw_rd_data = 0;
    integer hp;

    always @(posedge clk)
        for (hp = 0; hp < 4; hp = hp + 1)
            if (hw_rd_en[hp])
                hw_rd_data[hp*64 +: 64] <= window[hp*16 + hw_rd_addr[hp*7+3 +: 4]][hw_rd_addr[hp*7 +: 3]];

    // stage ports
    reg  [3:0]   parse_disp_valid = 0, lookup_disp_valid = 0, rewrite_disp_valid = 0;
    reg  [1:0]   police_disp_valid = 0;
    reg  [8:0]   parse_disp_event = 0, lookup_disp_event = 0, police_disp_event = 0, rewrite_disp_event = 0;
    reg  [14:0]  parse_disp_data = 0;
    reg  [105:0] lookup_disp_data = 0;
    reg  [60:0]  police_disp_data = 0;
    reg          police_no_entry = 0;
    reg  [189:0] rewrite_disp_data = 0;
    reg  [3:0]   parse_done_ready = 0, lookup_done_ready = 0, rewrite_done_ready = 0;
    reg  [1:0]   police_done_ready = 0;
    wire [3:0]   parse_disp_ready, lookup_disp_ready, rewrite_disp_ready;
    wire [1:0]   police_disp_ready;
    wire [3:0]   parse_done_valid, lookup_done_valid, rewrite_done_valid;
    wire [1:0]   police_done_valid;
    wire [4*9-1:0]   parse_done_event, lookup_done_event, rewrite_done_event;
    wire [2*9-1:0]   police_done_event;
    wire [4*3-1:0]   parse_done_status, lookup_done_status, rewrite_done_status;
    wire [2*3-1:0]   police_done_status;
    wire [4*174-1:0] parse_done_data;
    wire [4*31-1:0]  lookup_done_data;
    wire [2*2-1:0]   police_done_data;
    wire [4*52-1:0]  rewrite_done_data;
    wire [4*12-1:0]  default_action;

    reg         learn_req_valid = 0, learn_req_write = 0, learn_planned_drop = 0;
    reg  [18:0] learn_req_addr = 0;
    reg  [35:0] learn_req_wdata = 0;
    reg  [1:0]  learn_req_core = 0;
    reg  [3:0]  learn_open = 4'hf, learn_core_reset = 4'h0;
    wire        learn_req_ready, learn_rsp_valid, learn_rsp_error, learn_write_done, learn_issue_valid;
    wire [35:0] learn_rsp_data;
    wire [1:0]  learn_write_core, learn_issue_core;

    reg         rb_valid = 0, rb_write = 0;
    reg  [17:0] rb_addr = 0;
    reg  [31:0] rb_wdata = 0;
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
        .clk(clk), .rst_n(rst_n), .sram_clk(sram_clk), .sram_clk_pin(sram_clk_pin), .sram_rst_n(sram_rst_n),
       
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
        .learn_req_core(learn_req_core), .learn_open(learn_open), .learn_core_reset(learn_core_reset),
        .learn_issue_valid(learn_issue_valid), .learn_issue_core(learn_issue_core),
        .learn_rsp_valid(learn_rsp_valid), .learn_rsp_data(learn_rsp_data), .learn_rsp_error(learn_rsp_error),
        .learn_write_done(learn_write_done), .learn_write_core(learn_write_core),
        .sram_clk_out(sram_clk_out), .sram_addr(sram_addr), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_n(sram_adv_n), .sram_bw_n(sram_bw_n),
        .sram_zz(sram_zz),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes)
    );

    // board: 4 ns from the FPGA clock to its pins and 1 ns of flight each way, the assumed
    // figures of the SRAM interface budget
    reg        clk_at_sram = 0, ce_at_sram = 1, we_at_sram = 1, oe_at_sram = 1, adv_at_sram = 0, zz_at_sram = 0;
    reg [18:0] addr_at_sram = 0;
    reg [3:0]  bw_at_sram = 4'hF;
    reg [35:0] dq_at_sram = 0, q_at_fpga = 0;
    reg        drive_at_fpga = 0;
    wire [35:0] sram_q;
    wire        sram_drive;

    always @(sram_clk_out) clk_at_sram  <= #5.0 sram_clk_out;
    always @(sram_addr)    addr_at_sram <= #5.0 sram_addr;
    always @(sram_ce_n)    ce_at_sram   <= #5.0 sram_ce_n;
    always @(sram_we_n)    we_at_sram   <= #5.0 sram_we_n;
    always @(sram_oe_n)    oe_at_sram   <= #5.0 sram_oe_n;
    always @(sram_adv_n)   adv_at_sram  <= #5.0 sram_adv_n;
    always @(sram_bw_n)    bw_at_sram   <= #5.0 sram_bw_n;
    always @(sram_zz)      zz_at_sram   <= #5.0 sram_zz;
    always @(sram_dq)      dq_at_sram   <= #5.0 sram_dq;
    always @(sram_q)       q_at_fpga    <= #1.0 sram_q;
    always @(sram_drive)   drive_at_fpga <= #1.0 sram_drive;

    assign sram_dq = drive_at_fpga ? q_at_fpga : 36'bz;

    engines_sram sram (
        .clk(clk_at_sram), .addr(addr_at_sram), .dq_in(dq_at_sram), .dq_out(sram_q), .dq_drive(sram_drive),
        .ce_n(ce_at_sram), .we_n(we_at_sram), .oe_n(oe_at_sram), .adv_n(adv_at_sram), .bw_n(bw_at_sram),
        .zz(zz_at_sram)
    );

    // statistics
    integer stat_frames [0:511];
    integer stat_sum    [0:511];
    integer si;

    task clear_stats;
        for (si = 0; si < 512; si = si + 1) begin
            stat_frames[si] = 0;
            stat_sum[si] = 0;
        end
    endtask

    always @(posedge clk)
        for (si = 0; si < 2; si = si + 1)
            if (stat_valid[si]) begin
                stat_frames[stat_id[si*9 +: 9]] = stat_frames[stat_id[si*9 +: 9]] + 1;
                stat_sum[stat_id[si*9 +: 9]] = stat_sum[stat_id[si*9 +: 9]] + stat_bytes[si*11 +: 11];
            end

    // every valid and ready of the stage ports low, collectors off
    reg parse_collect = 0, lookup_collect = 0, rewrite_collect = 0;

    task quiesce;
        begin
            parse_collect = 0;
            lookup_collect = 0;
            rewrite_collect = 0;
            parse_disp_valid <= 0;
            lookup_disp_valid <= 0;
            police_disp_valid <= 0;
            rewrite_disp_valid <= 0;
            parse_done_ready <= 0;
            lookup_done_ready <= 0;
            police_done_ready <= 0;
            rewrite_done_ready <= 0;
            rb_valid <= 0;
            learn_req_valid <= 0;
            learn_open <= 4'hf;
            learn_core_reset <= 4'h0;
            @(posedge clk);
        end
    endtask

    // register bus
    task reg_write(input [17:0] address, input [31:0] data);
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b1;
            rb_addr  <= address;
            rb_wdata <= data;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            rb_valid <= 1'b0;
            rb_write <= 1'b0;
        end
    endtask

    task reg_read(input [17:0] address, output [31:0] data);
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= 1'b0;
            rb_addr  <= address;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            data = rb_rdata;
            rb_valid <= 1'b0;
        end
    endtask

    // register map of the interface specification
    localparam [17:0] MGMT_MAC_LO   = `RB_PARSE + 18'h010;
    localparam [17:0] MGMT_MAC_HI   = `RB_PARSE + 18'h014;
    localparam [17:0] SWEEP_CONTROL = `RB_FLOW + 18'h020;
    localparam [17:0] TICK_SHIFT    = `RB_FLOW + 18'h024;

    task set_gateway_mac(input [47:0] mac);
        begin
            reg_write(MGMT_MAC_LO, mac[31:0]);
            reg_write(MGMT_MAC_HI, {16'd0, mac[47:32]});
        end
    endtask

    // the UNIT_SHIFT write commits the staged fields, so it goes last
    task set_profile(input [5:0] profile, input [3:0] shift, input [10:0] cir, input [10:0] pir,
                     input [10:0] cbs, input [10:0] pbs);
        begin
            reg_write(`RB_POLICE + 18'h100 + {profile, 4'h0}, {21'd0, cir});
            reg_write(`RB_POLICE + 18'h104 + {profile, 4'h0}, {21'd0, pir});
            reg_write(`RB_POLICE + 18'h108 + {profile, 4'h0}, {5'd0, pbs, 5'd0, cbs});
            reg_write(`RB_POLICE + 18'h10C + {profile, 4'h0}, {28'd0, shift});
        end
    endtask

    // high half staged, the low write stores the word
    task set_action(input [11:0] index, input [35:0] word);
        begin
            reg_write(`RB_ACTION + {index, 3'b100}, {28'd0, word[35:32]});
            reg_write(`RB_ACTION + {index, 3'b000}, word[31:0]);
        end
    endtask

    // both domains reset together, released synchronously to their own clocks
    task reset_all;
        begin
            rst_n = 1'b0;
            sram_rst_n = 1'b0;
            parse_disp_valid = 0;
            lookup_disp_valid = 0;
            police_disp_valid = 0;
            rewrite_disp_valid = 0;
            parse_done_ready = 0;
            lookup_done_ready = 0;
            police_done_ready = 0;
            rewrite_done_ready = 0;
            rb_valid = 0;
            learn_req_valid = 0;
            repeat (8) @(posedge clk);
            @(posedge sram_clk);
            sram_rst_n <= 1'b1;
            @(posedge clk);
            rst_n <= 1'b1;
            repeat (4) @(posedge clk);
        end
    endtask

    task sweep_off;
        reg [31:0] unused;
        begin
            reg_write(SWEEP_CONTROL, 32'd0);
            reg_read(SWEEP_CONTROL, unused);
            repeat (40) @(posedge clk);
        end
    endtask

    // formats, order bucket
    function [8:0] hash_of(input [105:0] key);
        reg [107:0] wide;
        integer j;
        begin
            wide = {2'b00, key};
            hash_of = 9'd0;
            for (j = 0; j < 12; j = j + 1)
                hash_of = hash_of ^ wide[j*9 +: 9];
        end
    endfunction

    // vector files
    integer fd, count;
    reg [8*640-1:0] line;
    reg [8*48-1:0]  kind;

    function automatic bit open_vectors(input string path);
        begin
            fd = $fopen(path, "r");
            open_vectors = fd != 0;
        end
    endfunction

    // next line that is not a comment, kind holds its first word
    function automatic bit next_line(input integer dummy);
        integer n;
        begin
            next_line = 1'b0;
            while (!next_line && !$feof(fd)) begin
                line = 0;
                n = $fgets(line, fd);
                kind = 0;
                if (n > 0 && $sscanf(line, "%s", kind) == 1 && kind[7:0] != "#" && kind != "#")
                    next_line = 1'b1;
            end
        end
    endfunction

    // parser

    localparam PARSE_MAX = 128;
    reg [8*48-1:0]  pv_name    [0:PARSE_MAX-1];
    integer         pv_port    [0:PARSE_MAX-1];
    integer         pv_length  [0:PARSE_MAX-1];
    integer         pv_status  [0:PARSE_MAX-1];
    reg [173:0]     pv_mask    [0:PARSE_MAX-1];
    reg [173:0]     pv_result  [0:PARSE_MAX-1];
    reg [511:0]     pv_window  [0:PARSE_MAX-1];
    integer         pv_done    [0:PARSE_MAX-1];
    integer         parse_count = 0;
    reg [47:0]      gateway_mac;
    reg [15:0]      slot_busy [0:3];

    function automatic string pr_text(input [173:0] pr, input [2:0] status);
        pr_text = $sformatf("status %0d class %0d vlans %0d tag %h l3 %0d dscp %h ecn %0d ttl %h csum %h key %h hash %h",
                            status, pr[`PR_CLASS], pr[`PR_VLAN_COUNT], pr[`PR_OUTER_TAG], pr[`PR_L3_OFFSET],
                            pr[`PR_DSCP], pr[`PR_ECN], pr[`PR_TTL], pr[`PR_IP_CSUM], pr[`PR_KEY], pr[`PR_HASH]);
    endfunction

    task load_parse;
        reg [8*48-1:0] name;
        integer port, length, status;
        reg [173:0] mask, result;
        reg [511:0] bytes;
        begin
            parse_count = 0;
            if (!open_vectors("tests/cases/engines/parse.txt")) begin
                report(0, "parse vectors readable", "tests/cases/engines/parse.txt missing");
                finish;
            end
            while (next_line(0)) begin
                if (kind == "gateway")
                    count = $sscanf(line, "%s %h", kind, gateway_mac);
                else if (kind == "parse") begin
                    count = $sscanf(line, "%s %s %d %d %d %h %h %h", kind, name, port, length, status, mask,
                                    result, bytes);
                    if (count != 8) begin
                        report(0, "parse vectors readable", $sformatf("bad line %0s", line));
                        finish;
                    end
                    pv_name[parse_count]   = name;
                    pv_port[parse_count]   = port;
                    pv_length[parse_count] = length;
                    pv_status[parse_count] = status;
                    pv_mask[parse_count]   = mask;
                    pv_result[parse_count] = result;
                    pv_window[parse_count] = bytes;
                    pv_done[parse_count]   = 0;
                    parse_count = parse_count + 1;
                end
            end
            $fclose(fd);
        end
    endtask

    task automatic parse_check(input integer port, input [8:0] event_id, input [2:0] status, input [173:0] pr);
        integer v;
        bit ok;
        begin
            v = event_id;
            if (v >= parse_count || pv_port[v] != port || pv_done[v] != 0 || slot_busy[port] == 0)
                report(0, $sformatf("parse completion on worker %0d", port),
                       $sformatf("unexpected event %0d", event_id));
            else begin
                pv_done[v] = 1;
                slot_busy[port][v % 16] = 1'b0;
                ok = status == pv_status[v] && (pr & pv_mask[v]) == (pv_result[v] & pv_mask[v]);
                if (status != `ST_DROP && pr[`PR_HASH] != hash_of(pr[`PR_KEY]))
                    ok = 0;
                report(ok, $sformatf("parse %0s", pv_name[v]),
                       {"got ", pr_text(pr, status), ", expected ", pr_text(pv_result[v] & pv_mask[v], pv_status[v])});
            end
        end
    endtask

    integer pc;
    always @(posedge clk)
        if (parse_collect) begin
            for (pc = 0; pc < 4; pc = pc + 1)
                if (parse_done_valid[pc] && parse_done_ready[pc])
                    parse_check(pc, parse_done_event[pc*9 +: 9], parse_done_status[pc*3 +: 3],
                                parse_done_data[pc*174 +: 174]);
            parse_done_ready <= $random;
        end

    task automatic load_window(input integer port, input integer slot, input [511:0] bytes);
        integer w;
        for (w = 0; w < 8; w = w + 1)
            window[port*16 + slot][w] = bytes[w*64 +: 64];
    endtask

    task automatic parse_dispatch(input integer v);
        integer port, slot;
        begin
            port = pv_port[v];
            slot = v % 16;
            while (slot_busy[port][slot]) @(posedge clk);
            load_window(port, slot, pv_window[v]);
            slot_busy[port][slot] = 1'b1;
            parse_disp_event <= v[8:0];
            parse_disp_data  <= {slot[3:0], pv_length[v][10:0]};
            parse_disp_valid <= 4'b0001 << port;
            @(posedge clk);
            while (!parse_disp_ready[port]) @(posedge clk);
            parse_disp_valid <= 4'b0000;
        end
    endtask

    task run_parse;
        integer v, missing, guard;
        begin
            reset_all;
            sweep_off;
            load_parse;
            report(parse_count > 40, "parse vectors readable", $sformatf("%0d frames", parse_count));
            set_gateway_mac(gateway_mac);
            for (v = 0; v < 4; v = v + 1)
                slot_busy[v] = 16'd0;
            parse_collect = 1;
            for (v = 0; v < parse_count; v = v + 1)
                parse_dispatch(v);
            guard = 0;
            while ((slot_busy[0] != 0 || slot_busy[1] != 0 || slot_busy[2] != 0 || slot_busy[3] != 0) && guard < 2000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            parse_collect = 0;
            parse_done_ready <= 0;
            missing = 0;
            for (v = 0; v < parse_count; v = v + 1)
                if (pv_done[v] == 0)
                    missing = missing + 1;
            report(missing == 0 && parse_count > 40, $sformatf("parse every vector completed once (%0d)", parse_count),
                   $sformatf("%0d missing", missing));
        end
    endtask

    // lookup

    localparam LOOKUP_MAX = 64;
    reg [8*48-1:0] lv_name   [0:LOOKUP_MAX-1];
    reg [105:0]    lv_key    [0:LOOKUP_MAX-1];
    integer        lv_status [0:LOOKUP_MAX-1];
    integer        lv_action [0:LOOKUP_MAX-1];
    integer        lv_entry  [0:LOOKUP_MAX-1];
    integer        lv_reads  [0:LOOKUP_MAX-1];
    reg [16:0]     lv_candidate [0:LOOKUP_MAX-1][0:3];
    integer        lv_match  [0:LOOKUP_MAX-1];
    integer        lookup_count = 0;

    task load_lookup;
        reg [8*48-1:0] name;
        reg [105:0] key;
        integer status, action, entry, reads, match;
        reg [16:0] c0, c1, c2, c3;
        begin
            lookup_count = 0;
            if (!open_vectors("tests/cases/engines/lookup.txt")) begin
                report(0, "lookup vectors readable", "tests/cases/engines/lookup.txt missing");
                finish;
            end
            while (next_line(0))
                if (kind == "lookup") begin
                    count = $sscanf(line, "%s %s %h %d %d %d %d %h %h %h %h %d", kind, name, key, status, action,
                                    entry, reads, c0, c1, c2, c3, match);
                    if (count != 12) begin
                        report(0, "lookup vectors readable", $sformatf("bad line %0s", line));
                        finish;
                    end
                    lv_name[lookup_count]   = name;
                    lv_key[lookup_count]    = key;
                    lv_status[lookup_count] = status;
                    lv_action[lookup_count] = action;
                    lv_entry[lookup_count]  = entry;
                    lv_reads[lookup_count]  = reads;
                    lv_candidate[lookup_count][0] = c0;
                    lv_candidate[lookup_count][1] = c1;
                    lv_candidate[lookup_count][2] = c2;
                    lv_candidate[lookup_count][3] = c3;
                    lv_match[lookup_count]  = match;
                    lookup_count = lookup_count + 1;
                end
            $fclose(fd);
        end
    endtask

    function automatic bit lookup_ok(input integer v, input [2:0] status, input [30:0] lr);
        if (lv_status[v] == `ST_OK)
            lookup_ok = status == `ST_OK && lr[`LR_STATUS] == `LOOKUP_HIT && lr[`LR_ACTION] == lv_action[v] &&
                        lr[`LR_ENTRY] == lv_entry[v];
        else
            lookup_ok = status == `ST_MISS && lr[`LR_STATUS] == `LOOKUP_MISS;
    endfunction

    function automatic string lookup_text(input integer v, input [2:0] status, input [30:0] lr);
        lookup_text = $sformatf("got status %0d lr %0d/%0d/%h, expected status %0d lr %0d/%0d/%h", status,
                                lr[`LR_STATUS], lr[`LR_ACTION], lr[`LR_ENTRY], lv_status[v],
                                lv_status[v] == `ST_OK ? `LOOKUP_HIT : `LOOKUP_MISS, lv_action[v], lv_entry[v]);
    endfunction

    task automatic lookup_dispatch(input integer worker, input [8:0] event_id, input [105:0] key);
        begin
            lookup_disp_event <= event_id;
            lookup_disp_data  <= key;
            lookup_disp_valid <= 4'b0001 << worker;
            @(posedge clk);
            while (!lookup_disp_ready[worker]) @(posedge clk);
            lookup_disp_valid <= 4'b0000;
        end
    endtask

    task automatic lookup_wait(input integer worker, output [8:0] event_id, output [2:0] status,
                               output [30:0] lr);
        begin
            lookup_done_ready[worker] <= 1'b1;
            @(posedge clk);
            while (!lookup_done_valid[worker]) @(posedge clk);
            event_id = lookup_done_event[worker*9 +: 9];
            status   = lookup_done_status[worker*3 +: 3];
            lr       = lookup_done_data[worker*31 +: 31];
            lookup_done_ready[worker] <= 1'b0;
        end
    endtask

    // a lookup must read word 0 of each candidate and words 1 and 2 of the first signature
    // match, each once and nothing else; empty when it did
    function automatic string lookup_reads_wrong(input integer v, input integer first, input integer reads);
        reg [18:0] expected [0:5];
        bit        used [0:5];
        integer    total, r, k, f, w;
        bit        found;
        reg [18:0] address;
        string     listing, problem;
        begin
            total = 4;
            for (k = 0; k < 4; k = k + 1)
                expected[k] = {lv_candidate[v][k], 2'd0};
            if (lv_match[v] >= 0) begin
                expected[4] = {lv_candidate[v][lv_match[v]], 2'd1};
                expected[5] = {lv_candidate[v][lv_match[v]], 2'd2};
                total = 6;
            end
            for (k = 0; k < 6; k = k + 1)
                used[k] = 0;
            problem = "";
            listing = "";
            for (r = first; r < first + reads; r = r + 1) begin
                address = sram.read_addr[r % 4096];
                found = 0;
                for (k = 0; k < total; k = k + 1)
                    if (!found && !used[k] && expected[k] == address) begin
                        used[k] = 1;
                        found = 1;
                    end
                w = -1;
                for (f = 3; f >= 0; f = f - 1)
                    if (address[18:2] == lv_candidate[v][f])
                        w = f;
                if (w >= 0)
                    listing = {listing, $sformatf(" c%0dw%0d", w, address[1:0])};
                else
                    listing = {listing, $sformatf(" %05x(entry %05x word %0d)", address, address[18:2], address[1:0])};
                if (!found)
                    problem = "unexpected";
            end
            if (reads != total)
                problem = "count";
            lookup_reads_wrong = "";
            if (problem.len() != 0)
                lookup_reads_wrong = $sformatf("%0d SRAM reads, expected %0d, read%0s", reads, total, listing);
        end
    endfunction

    task run_lookup_single;
        integer v, reads, worker, first;
        reg [8:0]  event_id;
        reg [2:0]  status;
        reg [30:0] lr;
        bit ok;
        string detail, reads_text;
        begin
            reset_all;
            sweep_off;
            for (v = 0; v < lookup_count; v = v + 1) begin
                worker = v % 4;
                first = sram.reads;
                lookup_dispatch(worker, v[8:0], lv_key[v]);
                lookup_wait(worker, event_id, status, lr);
                repeat (2) @(posedge clk);
                reads = sram.reads - first;
                reads_text = "";
                if (lv_reads[v] >= 0) begin
                    reads_text = lookup_reads_wrong(v, first, reads);
                    if (reads_text.len() == 0 && reads != lv_reads[v])
                        reads_text = $sformatf("%0d SRAM reads, expected %0d", reads, lv_reads[v]);
                end
                ok = lookup_ok(v, status, lr) && event_id == v[8:0] && reads_text.len() == 0;
                detail = {lookup_text(v, status, lr), $sformatf(" event %0d", event_id)};
                if (reads_text.len() != 0)
                    detail = {detail, ", ", reads_text};
                report(ok, $sformatf("lookup %0s on worker %0d", lv_name[v], worker), detail);
            end
        end
    endtask

    // lookups in parallel, matched by event number
    integer lookup_pending [0:511];
    integer lookup_wrong = 0, lookup_seen = 0, lookup_sent = 0;
    string  lookup_first_error = "";
    integer lc;

    reg [2:0]  lookup_got_status [0:511];
    reg [30:0] lookup_got_lr     [0:511];
    realtime   lookup_got_time   [0:511];

    always @(posedge clk)
        if (lookup_collect) begin
            for (lc = 0; lc < 4; lc = lc + 1)
                if (lookup_done_valid[lc] && lookup_done_ready[lc]) begin
                    lookup_got_status[lookup_done_event[lc*9 +: 9]] = lookup_done_status[lc*3 +: 3];
                    lookup_got_lr[lookup_done_event[lc*9 +: 9]] = lookup_done_data[lc*31 +: 31];
                    lookup_got_time[lookup_done_event[lc*9 +: 9]] = $realtime;
                    lookup_seen = lookup_seen + 1;
                    if (lookup_pending[lookup_done_event[lc*9 +: 9]] < 0) begin
                        lookup_wrong = lookup_wrong + 1;
                        if (lookup_first_error.len() == 0)
                            lookup_first_error = $sformatf("unexpected event %0d", lookup_done_event[lc*9 +: 9]);
                    end else begin
                        if (!lookup_ok(lookup_pending[lookup_done_event[lc*9 +: 9]], lookup_done_status[lc*3 +: 3],
                                       lookup_done_data[lc*31 +: 31])) begin
                            lookup_wrong = lookup_wrong + 1;
                            if (lookup_first_error.len() == 0)
                                lookup_first_error = {lv_name[lookup_pending[lookup_done_event[lc*9 +: 9]]], " ",
                                    lookup_text(lookup_pending[lookup_done_event[lc*9 +: 9]],
                                                lookup_done_status[lc*3 +: 3], lookup_done_data[lc*31 +: 31])};
                        end
                        lookup_pending[lookup_done_event[lc*9 +: 9]] = -1;
                    end
                end
            lookup_done_ready <= $random;
        end

    integer lookup_stuck = 0;

    task lookup_burst(input integer rounds);
        integer r, v, e, worker, guard;
        begin
            for (e = 0; e < 512; e = e + 1)
                lookup_pending[e] = -1;
            lookup_wrong = 0;
            lookup_seen = 0;
            lookup_sent = 0;
            lookup_first_error = "";
            lookup_collect = 1;
            e = 0;
            lookup_stuck = 0;
            for (r = 0; r < rounds && !lookup_stuck; r = r + 1)
                for (v = 0; v < lookup_count && !lookup_stuck; v = v + 1) begin
                    while (lookup_pending[e] >= 0) @(posedge clk);
                    lookup_pending[e] = (v * 7 + r * 5) % lookup_count;
                    worker = ($random & 32'h7fffffff) % 4;
                    lookup_disp_event <= e[8:0];
                    lookup_disp_data  <= lv_key[lookup_pending[e]];
                    lookup_disp_valid <= 4'b0001 << worker;
                    guard = 0;
                    @(posedge clk);
                    while (!lookup_disp_ready[worker] && guard < 2000) begin
                        @(posedge clk);
                        guard = guard + 1;
                    end
                    lookup_disp_valid <= 4'b0000;
                    if (guard < 2000)
                        lookup_sent = lookup_sent + 1;
                    else begin
                        lookup_stuck = 1;
                        lookup_pending[e] = -1;
                    end
                    e = (e + 1) % 512;
                end
            guard = 0;
            while (lookup_seen < lookup_sent && guard < 2000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            lookup_collect = 0;
            lookup_done_ready <= 0;
        end
    endtask

    // policer

    localparam POLICE_MAX = 1024;
    reg [16:0] qv_entry   [0:POLICE_MAX-1];
    integer    qv_action  [0:POLICE_MAX-1];
    integer    qv_arrival [0:POLICE_MAX-1];
    integer    qv_worker  [0:POLICE_MAX-1];
    integer    qv_length  [0:POLICE_MAX-1];
    integer    qv_color   [0:POLICE_MAX-1];
    integer    qv_status  [0:POLICE_MAX-1];
    integer    qv_write   [0:POLICE_MAX-1];
    reg [35:0] qv_word    [0:POLICE_MAX-1];
    integer    qv_phase   [0:POLICE_MAX-1];
    integer    qv_got_color  [0:POLICE_MAX-1];
    integer    qv_got_status [0:POLICE_MAX-1];
    integer    police_count = 0;
    integer    police_tick = 14;
    integer    profile_line [0:63][0:5];
    reg [63:0] profile_used = 0;
    reg [35:0] police_action_word [0:4095];
    reg [4095:0] police_action_used = 0;

    task load_police;
        integer a, b, c, d, e, f, g, h, i, phase_number;
        reg [16:0] entry;
        reg [35:0] word;
        begin
            police_count = 0;
            phase_number = -1;
            if (!open_vectors("tests/cases/engines/police.txt")) begin
                report(0, "police vectors readable", "tests/cases/engines/police.txt missing");
                finish;
            end
            while (next_line(0)) begin
                if (kind == "tick")
                    count = $sscanf(line, "%s %d", kind, police_tick);
                else if (kind == "profile") begin
                    count = $sscanf(line, "%s %d %d %d %d %d %d", kind, a, b, c, d, e, f);
                    profile_line[a][0] = b;
                    profile_line[a][1] = c;
                    profile_line[a][2] = d;
                    profile_line[a][3] = e;
                    profile_line[a][4] = f;
                    profile_used[a] = 1'b1;
                end else if (kind == "action") begin
                    count = $sscanf(line, "%s %d %h", kind, a, word);
                    police_action_word[a] = word;
                    police_action_used[a] = 1'b1;
                end else if (kind == "phase")
                    phase_number = phase_number + 1;
                else if (kind == "police") begin
                    count = $sscanf(line, "%s %h %d %d %d %d %d %d %d %h", kind, entry, a, b, c, d, e, f, g, word);
                    if (count != 10) begin
                        report(0, "police vectors readable", $sformatf("bad line %0s", line));
                        finish;
                    end
                    qv_entry[police_count]   = entry;
                    qv_action[police_count]  = a;
                    qv_arrival[police_count] = b;
                    qv_worker[police_count]  = c;
                    qv_length[police_count]  = d;
                    qv_color[police_count]   = e;
                    qv_status[police_count]  = f;
                    qv_write[police_count]   = g;
                    qv_word[police_count]    = word;
                    qv_phase[police_count]   = phase_number;
                    police_count = police_count + 1;
                end
            end
            $fclose(fd);
        end
    endtask

    task configure_police;
        integer p, a;
        begin
            reg_write(TICK_SHIFT, police_tick);
            for (p = 1; p < 64; p = p + 1)
                if (profile_used[p])
                    set_profile(p, profile_line[p][0], profile_line[p][1], profile_line[p][2], profile_line[p][3],
                                profile_line[p][4]);
            for (a = 0; a < 4096; a = a + 1)
                if (police_action_used[a])
                    set_action(a, police_action_word[a]);
        end
    endtask

    task automatic police_one(input integer v, input [8:0] event_id);
        integer worker;
        begin
            worker = qv_worker[v];
            while (now < qv_arrival[v]) @(posedge clk);
            police_disp_event <= event_id;
            police_disp_data  <= {police_no_entry, qv_arrival[v][19:0], qv_length[v][10:0], qv_action[v][11:0],
                                  qv_entry[v]};
            police_disp_valid <= 2'b01 << worker;
            @(posedge clk);
            while (!police_disp_ready[worker]) @(posedge clk);
            police_disp_valid <= 2'b00;
            police_done_ready[worker] <= 1'b1;
            @(posedge clk);
            while (!police_done_valid[worker]) @(posedge clk);
            qv_got_color[v]  = police_done_data[worker*2 +: 2];
            qv_got_status[v] = police_done_event[worker*9 +: 9] == event_id ? police_done_status[worker*3 +: 3] : 7;
            police_done_ready[worker] <= 1'b0;
        end
    endtask

    task automatic police_phase(input integer phase_number);
        integer v;
        begin
            for (v = 0; v < police_count; v = v + 1)
                if (qv_phase[v] == phase_number)
                    police_one(v, v[8:0]);
        end
    endtask

    // colours, statuses, write-backs and statistics of one action's frames
    task automatic police_results(input integer phase_number, input integer action, input string what,
                                  input bit check_writes);
        integer v, frames, colour_errors, status_errors, first, green, yellow, red, got_green, got_yellow, got_red;
        integer w, writes_expected, write_errors, age_errors, found;
        string detail;
        begin
            frames = 0;
            colour_errors = 0;
            status_errors = 0;
            first = -1;
            green = 0; yellow = 0; red = 0;
            got_green = 0; got_yellow = 0; got_red = 0;
            for (v = 0; v < police_count; v = v + 1)
                if (qv_phase[v] == phase_number && qv_action[v] == action) begin
                    frames = frames + 1;
                    if (qv_got_color[v] != qv_color[v]) begin
                        colour_errors = colour_errors + 1;
                        if (first < 0) first = v;
                    end
                    if (qv_got_status[v] != qv_status[v])
                        status_errors = status_errors + 1;
                    green  = green  + (qv_color[v] == 0);
                    yellow = yellow + (qv_color[v] == 1);
                    red    = red    + (qv_color[v] == 2);
                    got_green  = got_green  + (qv_got_color[v] == 0);
                    got_yellow = got_yellow + (qv_got_color[v] == 1);
                    got_red    = got_red    + (qv_got_color[v] == 2);
                end
            detail = $sformatf("green/yellow/red %0d/%0d/%0d, model %0d/%0d/%0d", got_green, got_yellow, got_red,
                               green, yellow, red);
            if (first >= 0)
                detail = {detail, $sformatf(", first difference at frame %0d (arrival %0d)", first,
                                            qv_arrival[first])};
            report(frames > 0 && colour_errors == 0, $sformatf("police %0s: colours (%0d frames, %0d/%0d/%0d)",
                   what, frames, green, yellow, red), detail);
            report(frames > 0 && status_errors == 0, $sformatf("police %0s: status", what),
                   $sformatf("%0d of %0d differ", status_errors, frames));

            if (check_writes) begin
                writes_expected = 0;
                write_errors = 0;
                age_errors = 0;
                found = 0;
                w = 0;
                for (v = 0; v < police_count; v = v + 1)
                    if (qv_phase[v] == phase_number && qv_action[v] == action && qv_write[v] != 0) begin
                        writes_expected = writes_expected + 1;
                        while (w < sram.log_count && sram.log_addr[w] != {qv_entry[v], 2'd3}) w = w + 1;
                        if (w >= sram.log_count)
                            write_errors = write_errors + 1;
                        else begin
                            if (sram.log_data[w][32:0] != qv_word[v][32:0])
                                write_errors = write_errors + 1;
                            if (sram.log_data[w][35:33] != 3'd0)
                                age_errors = age_errors + 1;
                            found = found + 1;
                            w = w + 1;
                        end
                    end
                report(writes_expected > 0 && write_errors == 0,
                       $sformatf("police %0s: meter word written back after each frame (%0d)", what, writes_expected),
                       $sformatf("%0d missing or different", write_errors));
                report(found > 0 && age_errors == 0, $sformatf("police %0s: write-back age 0", what),
                       $sformatf("%0d of %0d write-backs with a nonzero age", age_errors, found));
            end
        end
    endtask

    task automatic police_stats(input integer phase_number, input integer profile, input string what);
        integer v, c, errors;
        integer frames [0:2];
        integer bytes [0:2];
        begin
            for (c = 0; c < 3; c = c + 1) begin
                frames[c] = 0;
                bytes[c] = 0;
            end
            for (v = 0; v < police_count; v = v + 1)
                if (qv_phase[v] == phase_number && police_action_word[qv_action[v]][`ACT_PROFILE] == profile) begin
                    frames[qv_color[v]] = frames[qv_color[v]] + 1;
                    bytes[qv_color[v]] = bytes[qv_color[v]] + qv_length[v];
                end
            errors = 0;
            for (c = 0; c < 3; c = c + 1)
                if (stat_frames[128 + 3 * profile + c] != frames[c] || stat_sum[128 + 3 * profile + c] != bytes[c])
                    errors = errors + 1;
            report(errors == 0, $sformatf("police %0s: statistics per colour of profile %0d", what, profile),
                   $sformatf("frames %0d/%0d/%0d bytes %0d/%0d/%0d, model frames %0d/%0d/%0d",
                             stat_frames[128 + 3 * profile], stat_frames[129 + 3 * profile],
                             stat_frames[130 + 3 * profile], stat_sum[128 + 3 * profile], stat_sum[129 + 3 * profile],
                             stat_sum[130 + 3 * profile], frames[0], frames[1], frames[2]));
        end
    endtask

    function automatic integer police_writes_outside(input integer phase_number);
        integer w, v, found;
        begin
            police_writes_outside = 0;
            for (w = 0; w < sram.log_count; w = w + 1) begin
                found = 0;
                for (v = 0; v < police_count; v = v + 1)
                    if (qv_phase[v] == phase_number && qv_write[v] != 0 && sram.log_addr[w] == {qv_entry[v], 2'd3})
                        found = 1;
                if (!found)
                    police_writes_outside = police_writes_outside + 1;
            end
        end
    endfunction

    task run_police_single;
        integer reads, v, unmetered_reads, unmetered, outside, w, unmetered_writes, unmetered_wrong;
        integer metered, counted, s;
        begin
            reset_all;
            sweep_off;
            sram.reload;
            configure_police;
            clear_stats;
            sram.log_count = 0;
            reads = sram.reads;
            unmetered_reads = 0;
            unmetered = 0;
            for (v = 0; v < police_count; v = v + 1)
                if (qv_phase[v] == 0) begin
                    if (police_action_word[qv_action[v]][`ACT_PROFILE] == 0) begin
                        reads = sram.reads;
                        police_one(v, v[8:0]);
                        repeat (30) @(posedge clk);
                        unmetered_reads = unmetered_reads + sram.reads - reads;
                        unmetered = v;
                    end else
                        police_one(v, v[8:0]);
                end
            repeat (100) @(posedge clk);
            police_results(0, 20, "line rate, red drop", 1);
            police_results(0, 22, "idle age 1 across the tick wrap, then lengths 60 to 1514", 1);
            police_stats(0, 1, "line rate and idle age 1");
            unmetered_writes = 0;
            unmetered_wrong = 0;
            for (w = 0; w < sram.log_count; w = w + 1)
                if (sram.log_addr[w] == {qv_entry[unmetered], 2'd3}) begin
                    unmetered_writes = unmetered_writes + 1;
                    if (sram.log_data[w] !== 36'd0)
                        unmetered_wrong = unmetered_wrong + 1;
                end
            report(qv_got_color[unmetered] == 0 && qv_got_status[unmetered] == `ST_OK && unmetered_reads == 0 &&
                   unmetered_writes == 1 && unmetered_wrong == 0 &&
                   stat_frames[128] + stat_frames[129] + stat_frames[130] == 0,
                   "police profile 0: green, meter word written with age 0 and zero state without a read, not counted",
                   $sformatf("colour %0d status %0d, %0d SRAM reads, %0d meter writes (%0d not zero), %0d counts",
                             qv_got_color[unmetered], qv_got_status[unmetered], unmetered_reads, unmetered_writes,
                             unmetered_wrong, stat_frames[128] + stat_frames[129] + stat_frames[130]));
            outside = police_writes_outside(0);
            report(outside == 0, "police writes only the meter words it polices",
                   $sformatf("%0d other writes", outside));

            // events without an entry, on a metered and on an unmetered action
            metered = 0;
            while (qv_phase[metered] != 0 || qv_action[metered] != 20)
                metered = metered + 1;
            counted = 0;
            for (s = 128; s < 320; s = s + 1)
                counted = counted + stat_frames[s];
            reads = sram.reads;
            w = sram.log_count;
            police_no_entry = 1'b1;
            police_one(metered, 9'd400);
            police_one(unmetered, 9'd401);
            police_no_entry = 1'b0;
            repeat (30) @(posedge clk);
            for (s = 128; s < 320; s = s + 1)
                counted = counted - stat_frames[s];
            report(qv_got_color[metered] == 0 && qv_got_status[metered] == `ST_OK && qv_got_color[unmetered] == 0 &&
                   qv_got_status[unmetered] == `ST_OK && sram.reads == reads && sram.log_count == w && counted == 0,
                   "police without an entry: green and OK, no meter read or write, not counted",
                   $sformatf("colours %0d %0d, statuses %0d %0d, %0d SRAM reads, %0d writes, %0d counts",
                             qv_got_color[metered], qv_got_color[unmetered], qv_got_status[metered],
                             qv_got_status[unmetered], sram.reads - reads, sram.log_count - w, -counted));
        end
    endtask

    // rewrite

    localparam REWRITE_MAX = 512;
    reg [8*48-1:0] rv_name   [0:REWRITE_MAX-1];
    integer        rv_port   [0:REWRITE_MAX-1];
    integer        rv_color  [0:REWRITE_MAX-1];
    integer        rv_action [0:REWRITE_MAX-1];
    reg [173:0]    rv_pr     [0:REWRITE_MAX-1];
    integer        rv_status [0:REWRITE_MAX-1];
    integer        rv_ipv4   [0:REWRITE_MAX-1];
    integer        rv_op     [0:REWRITE_MAX-1];
    reg [15:0]     rv_tag    [0:REWRITE_MAX-1];
    reg [7:0]      rv_tos    [0:REWRITE_MAX-1];
    reg [7:0]      rv_ttl    [0:REWRITE_MAX-1];
    reg [15:0]     rv_csum   [0:REWRITE_MAX-1];
    integer        rv_l3     [0:REWRITE_MAX-1];
    integer        rv_done   [0:REWRITE_MAX-1];
    integer        rewrite_count = 0;
    reg [35:0]     rewrite_action_word [0:4095];
    reg [4095:0]   rewrite_action_used = 0;
    integer        rewrite_pending [0:511];

    task load_rewrite;
        reg [8*48-1:0] name;
        integer a, b, c, d, e, f, l3;
        reg [173:0] pr;
        reg [15:0] tag, csum;
        reg [7:0] tos, ttl;
        reg [35:0] word;
        begin
            rewrite_count = 0;
            if (!open_vectors("tests/cases/engines/rewrite.txt")) begin
                report(0, "rewrite vectors readable", "tests/cases/engines/rewrite.txt missing");
                finish;
            end
            while (next_line(0)) begin
                if (kind == "action") begin
                    count = $sscanf(line, "%s %d %h", kind, a, word);
                    rewrite_action_word[a] = word;
                    rewrite_action_used[a] = 1'b1;
                end else if (kind == "rewrite") begin
                    count = $sscanf(line, "%s %s %d %d %d %h %d %d %d %h %h %h %h %d", kind, name, a, b, c, pr, d, e,
                                    f, tag, tos, ttl, csum, l3);
                    if (count != 14) begin
                        report(0, "rewrite vectors readable", $sformatf("bad line %0s", line));
                        finish;
                    end
                    rv_name[rewrite_count]   = name;
                    rv_port[rewrite_count]   = a;
                    rv_color[rewrite_count]  = b;
                    rv_action[rewrite_count] = c;
                    rv_pr[rewrite_count]     = pr;
                    rv_status[rewrite_count] = d;
                    rv_ipv4[rewrite_count]   = e;
                    rv_op[rewrite_count]     = f;
                    rv_tag[rewrite_count]    = tag;
                    rv_tos[rewrite_count]    = tos;
                    rv_ttl[rewrite_count]    = ttl;
                    rv_csum[rewrite_count]   = csum;
                    rv_l3[rewrite_count]     = l3;
                    rv_done[rewrite_count]   = 0;
                    rewrite_count = rewrite_count + 1;
                end
            end
            $fclose(fd);
        end
    endtask

    // the edit as the egress editor applies it (formats, event record)
    task automatic rewrite_check(input integer worker, input [8:0] event_id, input [2:0] status, input [51:0] edit);
        integer v;
        bit ok;
        reg [173:0] pr;
        reg [7:0] tos, ttl;
        reg [15:0] csum;
        string detail;
        begin
            v = rewrite_pending[event_id];
            if (v < 0 || rv_done[v] != 0)
                report(0, $sformatf("rewrite completion on worker %0d", worker), $sformatf("unexpected event %0d", event_id));
            else begin
                rv_done[v] = 1;
                rewrite_pending[event_id] = -1;
                pr = rv_pr[v];
                tos  = edit[`EDIT_DSCP_EN] ? {edit[`EDIT_DSCP], pr[`PR_ECN]} : {pr[`PR_DSCP], pr[`PR_ECN]};
                ttl  = edit[`EDIT_TTL_DEC] ? pr[`PR_TTL] - 8'd1 : pr[`PR_TTL];
                csum = edit[`EDIT_CSUM_EN] ? edit[`EDIT_IP_CSUM] : pr[`PR_IP_CSUM];
                ok = status == rv_status[v];
                detail = $sformatf("status %0d, expected %0d", status, rv_status[v]);
                if (ok && status == `ST_OK) begin
                    ok = edit[`EDIT_EGRESS] == (rv_port[v] ^ 1) && edit[`EDIT_VLAN_OP] == rv_op[v] &&
                         (edit[`EDIT_VLAN_OP] == `VLAN_KEEP || edit[`EDIT_VLAN_OP] == `VLAN_POP ||
                          edit[`EDIT_VLAN_TAG] == rv_tag[v]);
                    if (rv_ipv4[v])
                        ok = ok && tos == rv_tos[v] && ttl == rv_ttl[v] && csum == rv_csum[v] &&
                             edit[`EDIT_L3_OFFSET] == rv_l3[v];
                    else
                        ok = ok && !edit[`EDIT_DSCP_EN] && !edit[`EDIT_TTL_DEC] && !edit[`EDIT_CSUM_EN];
                    detail = $sformatf({"egress %0d vlan %0d tag %h tos %h ttl %h checksum %h (enables %b%b%b) l3 %0d, ",
                                        "expected egress %0d vlan %0d tag %h tos %h ttl %h checksum %h l3 %0d"},
                                       edit[`EDIT_EGRESS], edit[`EDIT_VLAN_OP], edit[`EDIT_VLAN_TAG], tos, ttl, csum,
                                       edit[`EDIT_DSCP_EN], edit[`EDIT_TTL_DEC], edit[`EDIT_CSUM_EN],
                                       edit[`EDIT_L3_OFFSET], rv_port[v] ^ 1, rv_op[v], rv_tag[v], rv_tos[v],
                                       rv_ttl[v], rv_csum[v], rv_l3[v]);
                end
                report(ok, $sformatf("rewrite %0s", rv_name[v]), detail);
            end
        end
    endtask

    integer rc;
    always @(posedge clk)
        if (rewrite_collect) begin
            for (rc = 0; rc < 4; rc = rc + 1)
                if (rewrite_done_valid[rc] && rewrite_done_ready[rc])
                    rewrite_check(rc, rewrite_done_event[rc*9 +: 9], rewrite_done_status[rc*3 +: 3],
                                  rewrite_done_data[rc*52 +: 52]);
            rewrite_done_ready <= $random;
        end

    task run_rewrite;
        integer v, e, a, missing, worker;
        begin
            reset_all;
            load_rewrite;
            report(rewrite_count > 100, "rewrite vectors readable", $sformatf("%0d edits", rewrite_count));
            for (a = 0; a < 4096; a = a + 1)
                if (rewrite_action_used[a])
                    set_action(a, rewrite_action_word[a]);
            for (e = 0; e < 512; e = e + 1)
                rewrite_pending[e] = -1;
            rewrite_collect = 1;
            for (v = 0; v < rewrite_count; v = v + 1) begin
                e = v % 512;
                while (rewrite_pending[e] >= 0) @(posedge clk);
                rewrite_pending[e] = v;
                worker = v % 4;
                rewrite_disp_event <= e[8:0];
                rewrite_disp_data  <= {rv_color[v][1:0], rv_action[v][11:0], rv_pr[v], rv_port[v][1:0]};
                rewrite_disp_valid <= 4'b0001 << worker;
                @(posedge clk);
                while (!rewrite_disp_ready[worker]) @(posedge clk);
                rewrite_disp_valid <= 4'b0000;
            end
            missing = 1;
            while (missing != 0) begin
                @(posedge clk);
                missing = 0;
                for (v = 0; v < rewrite_count; v = v + 1)
                    if (rv_done[v] == 0)
                        missing = missing + 1;
            end
            rewrite_collect = 0;
            rewrite_done_ready <= 0;
        end
    endtask

    // lookups and policing together

    task run_mixed;
        integer outside;
        begin
            reset_all;
            sweep_off;
            sram.reload;
            configure_police;
            clear_stats;
            sram.log_count = 0;
            fork
                police_phase(1);
                lookup_burst(6);
            join
            repeat (100) @(posedge clk);
            report(lookup_wrong == 0 && lookup_seen == lookup_sent && !lookup_stuck,
                   $sformatf("lookup %0d keys on four workers with stalls, beside policing, none wrong", 6 * lookup_count),
                   $sformatf("%0d completed, %0d of them wrong (first: %0s), %0d never completed%0s", lookup_seen,
                             lookup_wrong, lookup_first_error, lookup_sent - lookup_seen,
                             lookup_stuck ? ", a worker stopped taking lookups" : ""));
            police_results(1, 21, "line rate beside lookups, no red drop", 1);
            police_stats(1, 2, "line rate beside lookups");
            outside = police_writes_outside(1);
            report(outside == 0, "no SRAM write beside the meter words while looking up",
                   $sformatf("%0d other writes", outside));
        end
    endtask

    // register-bus writes of scratch words between streams of lookup reads, so that writes
    // reach the SRAM right behind reads
    task run_turnaround;
        integer k, guard, wrong;
        reg [31:0] data;
        begin
            reset_all;
            sweep_off;
            sram.reload;
            wrong = 0;
            fork
                lookup_burst(3);
                for (k = 0; k < 48; k = k + 1) begin
                    reg_write(`RB_FLOW + 18'h000, 32'h0007_FF00 + k);
                    reg_write(`RB_FLOW + 18'h004, 32'h5A5A_0000 + k);
                    reg_write(`RB_FLOW + 18'h008, k % 16);
                    reg_write(`RB_FLOW + 18'h00C, 32'h0000_0001);
                    guard = 0;
                    data = 32'h8000_0000;
                    while (data[31] && guard < 50) begin
                        reg_read(`RB_FLOW + 18'h00C, data);
                        guard = guard + 1;
                    end
                    if (data[31:30] != 2'b00)
                        wrong = wrong + 1;
                end
            join
            repeat (20) @(posedge clk);
            for (k = 0; k < 48; k = k + 1)
                if (sram.memory[19'h7FF00 + k] !== {k[3:0], 32'h5A5A_0000 + k})
                    wrong = wrong + 1;
            report(lookup_wrong == 0 && lookup_seen == lookup_sent && !lookup_stuck && wrong == 0,
                   $sformatf("lookup %0d keys beside 48 flow-table writes through TABLE_CMD, none wrong",
                             3 * lookup_count),
                   $sformatf("%0d lookups completed, %0d wrong, %0d never completed, %0d table writes wrong",
                             lookup_seen, lookup_wrong, lookup_sent - lookup_seen, wrong));
        end
    endtask

    // sram_clk reset alone

    // accesses that reach the SRAM while its domain is in reset
    integer  sram_busy_in_reset = 0;
    realtime sram_reset_time = 0;
    always @(posedge clk_at_sram)
        if (!sram_rst_n && ce_at_sram === 1'b0 && $realtime - sram_reset_time > 30.0)
            sram_busy_in_reset = sram_busy_in_reset + 1;

    reg [2:0] police_got_status [0:1];
    reg [8:0] police_got_event  [0:1];
    reg [1:0] police_got_color  [0:1];
    realtime  police_got_time   [0:1];
    reg       police_record = 0;
    integer   qc;

    always @(posedge clk)
        if (police_record)
            for (qc = 0; qc < 2; qc = qc + 1)
                if (police_done_valid[qc] && police_done_ready[qc]) begin
                    police_got_status[qc] = police_done_status[qc*3 +: 3];
                    police_got_event[qc]  = police_done_event[qc*9 +: 9];
                    police_got_color[qc]  = police_done_data[qc*2 +: 2];
                    police_got_time[qc]   = $realtime;
                end

    task automatic offer_lookup(input integer worker, input integer event_id, input integer v, input integer limit,
                                output bit taken);
        integer guard;
        begin
            lookup_pending[event_id] = v;
            lookup_disp_event <= event_id;
            lookup_disp_data  <= lv_key[v];
            lookup_disp_valid <= 4'b0001 << worker;
            guard = 0;
            @(posedge clk);
            while (!lookup_disp_ready[worker] && guard < limit) begin
                @(posedge clk);
                guard = guard + 1;
            end
            taken = lookup_disp_ready[worker];
            lookup_disp_valid <= 4'b0000;
            if (!taken)
                lookup_pending[event_id] = -1;
            else
                lookup_sent = lookup_sent + 1;
        end
    endtask

    function automatic bit lookup_error(input integer event_id);
        lookup_error = lookup_got_status[event_id] == `ST_ERROR && lookup_got_lr[event_id][`LR_STATUS] == `LOOKUP_ERROR;
    endfunction

    task run_sram_reset;
        integer k, v, e, guard, outstanding, ended, after, police_v, wrong, late, taken_count;
        integer hit [0:15];
        bit taken, first_taken;
        reg [2:0] parse_status;
        reg [173:0] parse_pr;
        reg [2:0] accepted;
        realtime release_time;
        string detail;
        begin
            reset_all;
            sweep_off;
            sram.reload;
            configure_police;

            k = 0;
            for (v = 0; v < lookup_count && k < 16; v = v + 1)
                if (lv_status[v] == `ST_OK && lv_reads[v] >= 0) begin
                    hit[k] = v;
                    k = k + 1;
                end
            police_v = -1;
            for (v = 0; v < police_count; v = v + 1)
                if (police_v < 0 && qv_phase[v] == 1)
                    police_v = v;
            for (e = 0; e < 512; e = e + 1) begin
                lookup_pending[e] = -1;
                lookup_got_time[e] = -1.0;
            end
            lookup_seen = 0;
            lookup_sent = 0;
            lookup_wrong = 0;
            police_got_time[0] = -1.0;
            police_got_time[1] = -1.0;
            lookup_collect = 1;
            police_record = 1;
            police_done_ready <= 2'b11;

            // four lookups and a meter read in flight, the reset as the meter read reaches the pins
            for (k = 0; k < 4; k = k + 1)
                offer_lookup(k, k, hit[k], 200, taken);
            police_disp_event <= 9'd400;
            police_disp_data  <= {now[19:0], 11'd60, qv_action[police_v][11:0], qv_entry[police_v]};
            police_disp_valid <= 2'b01;
            @(posedge clk);
            while (!police_disp_ready[0]) @(posedge clk);
            police_disp_valid <= 2'b00;
            guard = 0;
            while (!(ce_at_sram === 1'b0 && we_at_sram === 1'b1 && addr_at_sram == {qv_entry[police_v], 2'd3}) &&
                   guard < 400) begin
                @(posedge clk_at_sram);
                guard = guard + 1;
            end
            sram_rst_n = 1'b0;
            sram_reset_time = $realtime;
            sram.log_count = 0;
            sram_busy_in_reset = 0;

            // the event_clk side goes on: a parse during the reset
            load_window(pv_port[0], 0, pv_window[0]);
            parse_disp_event <= 9'd0;
            parse_disp_data  <= {4'd0, pv_length[0][10:0]};
            parse_disp_valid <= 4'b0001 << pv_port[0];
            @(posedge clk);
            while (!parse_disp_ready[pv_port[0]]) @(posedge clk);
            parse_disp_valid <= 4'b0000;
            parse_done_ready[pv_port[0]] <= 1'b1;
            @(posedge clk);
            while (!parse_done_valid[pv_port[0]]) @(posedge clk);
            parse_status = parse_done_status[pv_port[0]*3 +: 3];
            parse_pr = parse_done_data[pv_port[0]*174 +: 174];
            parse_done_ready <= 4'b0000;
            report(parse_status == pv_status[0] && (parse_pr & pv_mask[0]) == (pv_result[0] & pv_mask[0]),
                   "sram reset: parsing goes on during the reset", pr_text(parse_pr, parse_status));

            // lookups offered during the reset, withdrawn if not taken within 0.5 us
            accepted = 3'b000;
            for (k = 1; k < 4; k = k + 1) begin
                offer_lookup(k, k + 4, hit[k + 4], 30, taken);
                accepted[k - 1] = taken;
            end

            // release 2.56 us after the assertion, synchronously to sram_clk, and offer a lookup in the
            // first event_clk cycle after it
            while ($realtime < sram_reset_time + 2560.0) @(posedge clk);
            @(posedge sram_clk);
            sram_rst_n <= 1'b1;
            release_time = $realtime;
            @(negedge clk);
            offer_lookup(0, 100, hit[8], 2000, first_taken);

            guard = 0;
            while ((lookup_seen < lookup_sent || police_got_time[0] < 0.0) && guard < 3000) begin
                @(posedge clk);
                guard = guard + 1;
            end

            outstanding = 0;
            ended = 0;
            after = 0;
            detail = "";
            for (k = 0; k < 4; k = k + 1)
                if (lookup_got_time[k] < 0.0 || lookup_got_time[k] > sram_reset_time) begin
                    outstanding = outstanding + 1;
                    if (lookup_got_time[k] >= 0.0 && lookup_error(k))
                        ended = ended + 1;
                    if (lookup_got_time[k] > release_time)
                        after = after + 1;
                end
            if (outstanding < 2)
                detail = "fewer than two lookups were outstanding at the reset";
            else if (ended != outstanding)
                detail = $sformatf("%0d of %0d ended with ERROR", ended, outstanding);
            if (after != 0)
                detail = {detail, $sformatf(", %0d answered only after the reset ended", after)};
            report(outstanding >= 2 && ended == outstanding,
                   $sformatf("sram reset: the %0d lookups outstanding end with ERROR", outstanding), detail);
            report(guard < 400 && police_got_time[0] > sram_reset_time && police_got_event[0] == 9'd400 &&
                   police_got_status[0] == `ST_ERROR, "sram reset: the outstanding meter read ends with ERROR",
                   $sformatf("status %0d, completed at %0.0f ns, reset from %0.0f to %0.0f ns", police_got_status[0],
                             police_got_time[0], sram_reset_time, release_time));

            late = 0;
            taken_count = 0;
            for (k = 1; k < 4; k = k + 1)
                if (accepted[k - 1]) begin
                    taken_count = taken_count + 1;
                    if (!(lookup_got_time[k + 4] >= 0.0 && (lookup_error(k + 4) ||
                          lookup_ok(hit[k + 4], lookup_got_status[k + 4], lookup_got_lr[k + 4]))))
                        late = late + 1;
                end
            report(late == 0, $sformatf("sram reset: the %0d lookups taken during the reset end with ERROR or their result",
                                        taken_count), $sformatf("%0d wrong or missing", late));
            detail = lookup_text(hit[8], lookup_got_status[100], lookup_got_lr[100]);
            if (!first_taken)
                detail = "not taken";
            else if (lookup_got_time[100] < 0.0)
                detail = "never completed";
            report(first_taken && lookup_got_time[100] >= 0.0 &&
                   lookup_ok(hit[8], lookup_got_status[100], lookup_got_lr[100]),
                   "sram reset: a lookup offered in the first cycle after the reset hits", detail);

            wrong = 0;
            for (k = 0; k < 12; k = k + 1) begin
                offer_lookup(k % 4, 200 + k, hit[k], 200, taken);
                guard = 0;
                while (lookup_got_time[200 + k] < 0.0 && guard < 400) begin
                    @(posedge clk);
                    guard = guard + 1;
                end
                if (!(lookup_got_time[200 + k] >= 0.0 && lookup_ok(hit[k], lookup_got_status[200 + k],
                                                                   lookup_got_lr[200 + k])))
                    wrong = wrong + 1;
            end
            report(wrong == 0, "sram reset: every key hits with its action after the reset",
                   $sformatf("%0d of 12 wrong or missing", wrong));
            report(sram.log_count == 0 && sram_busy_in_reset == 0, "sram reset: no SRAM access during the reset",
                   $sformatf("%0d writes, %0d accesses at the pins", sram.log_count, sram_busy_in_reset));

            police_got_time[1] = -1.0;
            police_disp_event <= 9'd401;
            police_disp_data  <= {now[19:0], 11'd60, qv_action[police_v][11:0], qv_entry[police_v]};
            police_disp_valid <= 2'b10;
            @(posedge clk);
            while (!police_disp_ready[1]) @(posedge clk);
            police_disp_valid <= 2'b00;
            guard = 0;
            while (police_got_time[1] < 0.0 && guard < 400) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (60) @(posedge clk);
            report(police_got_time[1] >= 0.0 && police_got_status[1] == `ST_OK && police_got_color[1] == `COLOR_GREEN &&
                   sram.log_count == 1 && sram.log_addr[0] == {qv_entry[police_v], 2'd3} &&
                   sram.log_data[0][35:33] == 3'd0,
                   "sram reset: policing after the reset reads and writes its meter word",
                   $sformatf("status %0d colour %0d, %0d writes", police_got_status[1], police_got_color[1],
                             sram.log_count));
            police_record = 0;
            lookup_collect = 0;
        end
    endtask


    // slow-path learn port

    // requests as accepted, and what came back for each, in request order
    localparam LEARN_LOG = 64;
    reg         lq_write [0:LEARN_LOG-1];
    reg         lq_drop  [0:LEARN_LOG-1];
    reg  [1:0]  lq_core  [0:LEARN_LOG-1];
    reg  [18:0] lq_addr  [0:LEARN_LOG-1];
    reg  [35:0] lq_data  [0:LEARN_LOG-1];
    reg         lq_error [0:LEARN_LOG-1];
    reg  [35:0] lq_rdata [0:LEARN_LOG-1];
    integer     lq_answered_at [0:LEARN_LOG-1];
    integer     lq_sent = 0, lq_answered = 0;

    // core and cycle of each learn_write_done and learn_issue_valid
    reg  [1:0]  ld_core [0:LEARN_LOG-1];
    integer     ld_at   [0:LEARN_LOG-1];
    integer     ld_count = 0;
    reg  [1:0]  li_core [0:LEARN_LOG-1];
    integer     li_at   [0:LEARN_LOG-1];
    integer     li_count = 0;
    integer     learn_stray = 0;

    always @(posedge clk) begin
        if (learn_req_valid && learn_req_ready && lq_sent < LEARN_LOG) begin
            lq_write[lq_sent] = learn_req_write;
            lq_drop[lq_sent]  = learn_planned_drop;
            lq_core[lq_sent]  = learn_req_core;
            lq_addr[lq_sent]  = learn_req_addr;
            lq_data[lq_sent]  = learn_req_wdata;
            lq_answered_at[lq_sent] = -1;
            lq_sent = lq_sent + 1;
        end
        if (learn_rsp_valid === 1'b1) begin
            if (lq_answered < lq_sent) begin
                lq_error[lq_answered] = learn_rsp_error;
                lq_rdata[lq_answered] = learn_rsp_data;
                lq_answered_at[lq_answered] = cycles;
                lq_answered = lq_answered + 1;
            end else
                learn_stray = learn_stray + 1;
        end
        if (learn_issue_valid === 1'b1 && li_count < LEARN_LOG) begin
            li_core[li_count] = learn_issue_core;
            li_at[li_count] = cycles;
            li_count = li_count + 1;
        end else if (learn_issue_valid !== 1'b0)
            learn_stray = learn_stray + 1;
        if (learn_write_done === 1'b1 && ld_count < LEARN_LOG) begin
            ld_core[ld_count] = learn_write_core;
            ld_at[ld_count] = cycles;
            ld_count = ld_count + 1;
        end else if (learn_write_done !== 1'b0)
            learn_stray = learn_stray + 1;
    end

    task learn_clear;
        begin
            lq_sent = 0;
            lq_answered = 0;
            ld_count = 0;
            li_count = 0;
            learn_stray = 0;
        end
    endtask

    // a request of the learn port's slice of this core
    function automatic bit slice_holds(input integer core);
        slice_holds = (dut.learn_slice.out_valid && dut.learn_slice.out_data[1:0] == core) ||
                      (dut.learn_slice.spare_valid && dut.learn_slice.spare_data[1:0] == core);
    endfunction

    // a dropped write is refused by learn_open, a dropped read by the core's reset. The gate
    // of a core changes only once no request of that core waits in the slice.
    task learn_offer(input integer core, input bit write, input [18:0] address, input [35:0] data, input bit drop);
        integer guard;
        begin
            if (learn_open[core] != !(drop && write) || learn_core_reset[core] != (drop && !write)) begin
                guard = 0;
                while (slice_holds(core) && guard < 400) begin
                    @(posedge clk);
                    guard = guard + 1;
                end
                learn_open[core]       <= !(drop && write);
                learn_core_reset[core] <= drop && !write;
                @(posedge clk);
            end
            learn_req_valid <= 1'b1;
            learn_req_write <= write;
            learn_req_addr  <= address;
            learn_req_wdata <= data;
            learn_req_core  <= core;
            learn_planned_drop  <= drop;
            @(posedge clk);
            guard = 0;
            while (!learn_req_ready && guard < 400) begin
                @(posedge clk);
                guard = guard + 1;
            end
            learn_req_valid <= 1'b0;
            learn_planned_drop  <= 1'b0;
        end
    endtask

    task learn_wait(input integer limit);
        integer guard;
        begin
            guard = 0;
            while (lq_answered < lq_sent && guard < limit) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (8) @(posedge clk);
        end
    endtask

    // every response in request order, an error exactly for a dropped request (or, with flushed,
    // for any request answered while the SRAM was in reset), and read data of the word last
    // written
    task automatic learn_check_responses(input string phase, input bit flushed);
        integer i, wrong;
        string detail;
        begin
            wrong = 0;
            detail = "";
            for (i = 0; i < lq_answered; i = i + 1)
                if (lq_drop[i] ? !lq_error[i] : (lq_error[i] && !flushed)) begin
                    if (wrong == 0)
                        detail = $sformatf("request %0d (core %0d, %0s %h%0s) answered with error %0d", i, lq_core[i],
                                           lq_write[i] ? "write" : "read", lq_addr[i], lq_drop[i] ? ", dropped" : "",
                                           lq_error[i]);
                    wrong = wrong + 1;
                end else if (!lq_drop[i] && !lq_write[i] && !lq_error[i] && lq_rdata[i] !== lq_data[i]) begin
                    if (wrong == 0)
                        detail = $sformatf("read %0d of %h returned %h, expected %h", i, lq_addr[i], lq_rdata[i], lq_data[i]);
                    wrong = wrong + 1;
                end
            if (lq_answered != lq_sent || learn_stray != 0)
                detail = {detail, $sformatf(" %0d of %0d requests answered, %0d stray responses or unknown pulses",
                                            lq_answered, lq_sent, learn_stray)};
            report(wrong == 0 && lq_answered == lq_sent && lq_sent > 0 && learn_stray == 0,
                   {"learn ", phase, ": every request answered in order, dropped ones with learn_rsp_error"}, detail);
        end
    endtask

    // one learn_write_done per accepted, not dropped write of word 0, with its core, in the order
    // of the writes, in the cycle the write is answered
    task automatic learn_check_done(input string phase);
        integer i, k, wrong;
        string detail;
        begin
            wrong = 0;
            k = 0;
            detail = "";
            for (i = 0; i < lq_sent; i = i + 1)
                if (lq_write[i] && !lq_drop[i] && lq_addr[i][1:0] == 2'd0) begin
                    if (k >= ld_count) begin
                        if (wrong == 0) detail = $sformatf("no learn_write_done for write %0d (core %0d)", i, lq_core[i]);
                        wrong = wrong + 1;
                    end else if (ld_core[k] != lq_core[i] || ld_at[k] != lq_answered_at[i]) begin
                        if (wrong == 0)
                            detail = $sformatf("learn_write_done %0d names core %0d in cycle %0d, write %0d is of core %0d, answered in cycle %0d",
                                               k, ld_core[k], ld_at[k], i, lq_core[i], lq_answered_at[i]);
                        wrong = wrong + 1;
                    end
                    k = k + 1;
                end
            if (ld_count != k) begin
                if (wrong == 0) detail = $sformatf("%0d pulses for %0d word-0 writes", ld_count, k);
                wrong = wrong + 1;
            end
            report(wrong == 0 && k > 0, {"learn ", phase, ": learn_write_done once per accepted word-0 write, with its core, in order"},
                   detail);

            // learn_issue_valid: the same writes, each before its completion
            wrong = 0;
            detail = "";
            if (li_count != ld_count) begin
                detail = $sformatf("%0d issues for %0d completions", li_count, ld_count);
                wrong = wrong + 1;
            end
            for (i = 0; i < li_count && i < ld_count; i = i + 1)
                if (li_core[i] != ld_core[i] || li_at[i] >= ld_at[i]) begin
                    if (wrong == 0)
                        detail = $sformatf("issue %0d of core %0d in cycle %0d, completion of core %0d in cycle %0d",
                                           i, li_core[i], li_at[i], ld_core[i], ld_at[i]);
                    wrong = wrong + 1;
                end
            report(wrong == 0 && li_count > 0,
                   {"learn ", phase, ": learn_issue_valid once per written word 0, with its core, before its completion"}, detail);
        end
    endtask

    task run_learn;
        integer i, before_reads, wrong;
        reg [16:0] entry;
        string detail;
        begin
            reset_all;
            sweep_off;
            learn_clear;
            sram.log_count = 0;
            before_reads = sram.reads;

            // a learn of core 1 in the order the firmware writes it, then writes of other cores,
            // every other one dropped by the gate, and reads back, offered back to back
            entry = 17'h1_2345;
            learn_offer(1, 1, {entry, 2'd3}, 36'h3_0000_0003, 0);
            learn_offer(1, 1, {entry, 2'd1}, 36'h1_0000_0001, 0);
            learn_offer(1, 1, {entry, 2'd2}, 36'h2_0000_0002, 0);
            learn_offer(1, 1, {entry, 2'd0}, 36'h8_1234_5678, 0);
            learn_offer(2, 1, {17'h0_0a0a, 2'd0}, 36'h8_dead_0001, 1);
            learn_offer(0, 0, {entry, 2'd0}, 36'h8_1234_5678, 0);
            learn_offer(3, 1, {17'h0_0b0b, 2'd0}, 36'h8_0000_0b0b, 0);
            learn_offer(2, 1, {17'h0_0c0c, 2'd1}, 36'h1_dead_0002, 1);
            learn_offer(0, 1, {17'h0_0d0d, 2'd0}, 36'h8_0000_0d0d, 0);
            learn_offer(1, 0, {17'h0_0e0e, 2'd0}, 36'h0, 1);
            learn_offer(2, 1, {entry, 2'd2}, 36'h2_0000_0022, 0);
            learn_offer(3, 1, {17'h0_0f0f, 2'd0}, 36'h8_dead_0003, 1);
            learn_offer(2, 0, {entry, 2'd2}, 36'h2_0000_0022, 0);
            learn_wait(2000);

            learn_check_responses("port", 0);
            learn_check_done("port");

            // nothing of a dropped request at the pins
            wrong = 0;
            detail = "";
            for (i = 0; i < sram.log_count; i = i + 1)
                if (sram.log_addr[i] == {17'h0_0a0a, 2'd0} || sram.log_addr[i] == {17'h0_0c0c, 2'd1} ||
                    sram.log_addr[i] == {17'h0_0f0f, 2'd0}) begin
                    wrong = wrong + 1;
                    detail = $sformatf("write of %h at the pins", sram.log_addr[i]);
                end
            for (i = before_reads; i < sram.reads; i = i + 1)
                if (sram.read_addr[i % 4096] == {17'h0_0e0e, 2'd0}) begin
                    wrong = wrong + 1;
                    detail = $sformatf("read of %h at the pins", sram.read_addr[i % 4096]);
                end
            if (sram.log_count != 7) detail = {detail, $sformatf(" %0d writes at the pins, 7 not dropped", sram.log_count)};
            report(wrong == 0 && sram.log_count == 7, "learn port: a dropped request never reaches the SRAM pins", detail);
        end
    endtask

    // writes of word 0 in flight when sram_clk is reset are each answered once, those flushed
    // with an error, and each still makes its learn_write_done
    task run_learn_flush;
        integer i, flushed, guard;
        string detail;
        begin
            reset_all;
            sweep_off;
            learn_clear;

            // a read goes first and times the reset, so that no write is cut in its data cycle,
            // which would leave the bus undriven under a write the SRAM has already taken
            fork
                begin
                    learn_offer(3, 0, {17'h0_43ff, 2'd0}, 36'h0, 0);
                    for (i = 0; i < 8; i = i + 1)
                        learn_offer(i == 5 ? 1 : i % 4 == 1 ? 0 : i % 4, 1, {17'h0_4400 + i, 2'd0},
                                    36'h8_0000_4400 + i, i == 5);
                end
                begin
                    guard = 0;
                    while (!(ce_at_sram === 1'b0 && we_at_sram === 1'b1 && addr_at_sram == {17'h0_43ff, 2'd0}) &&
                           guard < 400) begin
                        @(posedge clk_at_sram);
                        guard = guard + 1;
                    end
                    sram_rst_n = 1'b0;
                end
            join
            repeat (160) @(posedge clk);
            @(posedge sram_clk);
            sram_rst_n <= 1'b1;
            learn_wait(3000);

            flushed = 0;
            for (i = 0; i < lq_answered; i = i + 1)
                if (lq_error[i] && !lq_drop[i]) flushed = flushed + 1;
            learn_check_responses("flush", 1);
            learn_check_done("flush");
            report(flushed >= 3, $sformatf("learn flush: %0d of the 8 requests not dropped answered by the flush, the read and at least two writes",
                                           flushed), "");

            // the port works again after the reset
            learn_clear;
            learn_offer(2, 1, {17'h0_4500, 2'd0}, 36'h8_0000_4500, 0);
            learn_wait(2000);
            detail = "";
            if (ld_count != 1 || lq_answered != 1) detail = $sformatf("%0d pulses, %0d answers", ld_count, lq_answered);
            report(ld_count == 1 && ld_core[0] == 2'd2 && lq_answered == 1 && !lq_error[0],
                   "learn flush: a write after the reset is answered and makes learn_write_done of its core", detail);
        end
    endtask

    // register map of the interface specification (Register map)

    function automatic [511:0] eth_window(input [47:0] destination, input [15:0] ethertype);
        integer i;
        reg [111:0] head;
        begin
            head = {destination, 48'h02_00_00_00_00_02, ethertype};
            eth_window = 512'd0;
            for (i = 0; i < 14; i = i + 1)
                eth_window[i*8 +: 8] = head[(13 - i)*8 +: 8];
        end
    endfunction

    task run_register_map;
        reg [31:0] data, data_hi;
        reg [2:0] status;
        reg [173:0] pr;
        integer p, guard;
        reg [47:0] mac;
        bit ok;
        begin
            reg_read(`RB_PARSE + 18'h018, data);
            report(data == 32'h000088B5, "register map: MGMT_ETHERTYPE at 0x04018 resets to 0x88B5",
                   $sformatf("read %h", data));
            reg_read(`RB_FLOW + 18'h020, data);
            report(data == 32'd1, "register map: SWEEP_CONTROL at 0x05020 resets to 1", $sformatf("read %h", data));
            reg_read(`RB_FLOW + 18'h024, data);
            report(data == 32'd14, "register map: TICK_SHIFT at 0x05024 resets to 14", $sformatf("read %h", data));
            reg_read(`RB_FLOW + 18'h028, data);
            report(data == 32'd6, "register map: AGE_LIMIT at 0x05028 resets to 6", $sformatf("read %h", data));

            reg_write(TICK_SHIFT, 32'd31);
            reg_read(TICK_SHIFT, data);
            reg_write(TICK_SHIFT, 32'd3);
            reg_read(TICK_SHIFT, data_hi);
            report(data == 32'd16 && data_hi == 32'd12, "register map: TICK_SHIFT clamps 31 to 16 and 3 to 12",
                   $sformatf("read %0d and %0d", data, data_hi));
            reg_write(TICK_SHIFT, 32'd14);
            reg_write(`RB_FLOW + 18'h028, 32'd0);
            reg_read(`RB_FLOW + 18'h028, data);
            report(data == 32'd1, "register map: AGE_LIMIT written 0 reads back 1", $sformatf("read %h", data));
            reg_write(`RB_FLOW + 18'h028, 32'd6);

            ok = 1;
            for (p = 0; p < 4; p = p + 1)
                reg_write(`RB_POLICE + 18'h100 + 4 * p, 32'h0000_0155);
            for (p = 0; p < 4; p = p + 1) begin
                reg_read(`RB_POLICE + 18'h100 + 4 * p, data);
                ok = ok && data == 32'd0;
            end
            reg_read(`RB_POLICE + 18'h000, data);
            ok = ok && data == 32'd0;
            reg_read(`RB_FLOW + 18'h040, data);
            ok = ok && data == 32'd0;
            report(ok, "register map: profile 0 reads zero and ignores writes, undefined addresses read zero", "");

            ok = 1;
            for (p = 0; p < 4; p = p + 1)
                reg_write(`RB_PARSE + 4 * p, 32'h0A50 + 32'h111 * p);
            repeat (2) @(posedge clk);
            for (p = 0; p < 4; p = p + 1) begin
                reg_read(`RB_PARSE + 4 * p, data);
                if (data != 32'h0A50 + 32'h111 * p || default_action[p*12 +: 12] != 12'hA50 + 12'h111 * p)
                    ok = 0;
            end
            report(ok, "register map: DEFAULT_ACTION[p] at 0x04000 + 4p drives default_action",
                   $sformatf("default_action %h", default_action));

            mac = 48'h02_00_00_00_bb_07;
            reg_write(`RB_PARSE + 18'h010, mac[31:0]);
            reg_write(`RB_PARSE + 18'h014, {16'd0, mac[47:32]});
            load_window(1, 3, eth_window(mac, 16'h86DD));
            parse_disp_event <= 9'd7;
            parse_disp_data  <= {4'd3, 11'd60};
            parse_disp_valid <= 4'b0010;
            @(posedge clk);
            while (!parse_disp_ready[1]) @(posedge clk);
            parse_disp_valid <= 4'b0000;
            parse_done_ready[1] <= 1'b1;
            @(posedge clk);
            while (!parse_done_valid[1]) @(posedge clk);
            status = parse_done_status[5:3];
            pr = parse_done_data[174 +: 174];
            parse_done_ready <= 4'b0000;
            report(status == `ST_PUNT && pr[`PR_CLASS] == `CLASS_MGMT,
                   "register map: MGMT_MAC_LO and MGMT_MAC_HI at 0x04010 and 0x04014 select management frames",
                   pr_text(pr, status));

            reg_write(`RB_PARSE + 18'h018, 32'h0000_9ABC);
            load_window(2, 5, eth_window(48'h02_00_00_00_03_01, 16'h9ABC));
            parse_disp_event <= 9'd8;
            parse_disp_data  <= {4'd5, 11'd60};
            parse_disp_valid <= 4'b0100;
            @(posedge clk);
            while (!parse_disp_ready[2]) @(posedge clk);
            parse_disp_valid <= 4'b0000;
            parse_done_ready[2] <= 1'b1;
            @(posedge clk);
            while (!parse_done_valid[2]) @(posedge clk);
            status = parse_done_status[8:6];
            pr = parse_done_data[2*174 +: 174];
            parse_done_ready <= 4'b0000;
            report(status == `ST_PUNT && pr[`PR_CLASS] == `CLASS_MGMT,
                   "register map: MGMT_ETHERTYPE at 0x04018 selects management frames", pr_text(pr, status));

            ok = 1;
            reg_write(`RB_POLICE + 18'h150, 32'h0000_0123);
            reg_write(`RB_POLICE + 18'h154, 32'h0000_0456);
            reg_write(`RB_POLICE + 18'h158, 32'h07FF_0555);
            reg_write(`RB_POLICE + 18'h15C, 32'h0000_0007);
            reg_read(`RB_POLICE + 18'h150, data);
            ok = ok && data == 32'h123;
            reg_read(`RB_POLICE + 18'h154, data);
            ok = ok && data == 32'h456;
            reg_read(`RB_POLICE + 18'h158, data);
            ok = ok && data == 32'h07FF0555;
            reg_read(`RB_POLICE + 18'h15C, data);
            ok = ok && data == 32'h7;
            report(ok, "register map: profile 5 CIR_INC, PIR_INC, BURST, UNIT_SHIFT at 0x06150 to 0x0615C read back",
                   "");

            reg_write(`RB_FLOW + 18'h000, 32'h0007_FFF5);
            reg_write(`RB_FLOW + 18'h004, 32'h89AB_CDEF);
            reg_write(`RB_FLOW + 18'h008, 32'h0000_000A);
            reg_write(`RB_FLOW + 18'h00C, 32'h0000_0001);
            guard = 0;
            data = 32'h8000_0000;
            while (data[31] && guard < 50) begin
                reg_read(`RB_FLOW + 18'h00C, data);
                guard = guard + 1;
            end
            repeat (20) @(posedge clk);
            report(sram.memory[19'h7FFF5] == 36'hA_89AB_CDEF,
                   "register map: TABLE_ADDR, TABLE_WDATA and TABLE_CMD 1 at 0x05000 to 0x0500C write a flow word",
                   $sformatf("word %h", sram.memory[19'h7FFF5]));
            sram.memory[19'h7FFF6] = 36'h5_1234_5678;
            reg_write(`RB_FLOW + 18'h000, 32'h0007_FFF6);
            reg_write(`RB_FLOW + 18'h00C, 32'h0000_0000);
            guard = 0;
            data = 32'h8000_0000;
            while (data[31] && guard < 50) begin
                reg_read(`RB_FLOW + 18'h00C, data);
                guard = guard + 1;
            end
            reg_read(`RB_FLOW + 18'h010, data);
            reg_read(`RB_FLOW + 18'h014, data_hi);
            report(data == 32'h1234_5678 && data_hi == 32'h5,
                   "register map: TABLE_CMD 0 reads a flow word into TABLE_RDATA at 0x05010 and 0x05014",
                   $sformatf("read %h %h", data_hi, data));

            reg_write(`RB_ACTION + 18'h7D04, 32'h0000_000B);
            reg_write(`RB_ACTION + 18'h7D00, 32'hCAFE_1234);
            reg_read(`RB_ACTION + 18'h7D00, data);
            reg_read(`RB_ACTION + 18'h7D04, data_hi);
            report(data == 32'hCAFE_1234 && data_hi == 32'hB,
                   "register map: action word 4000, high then low, reads back", $sformatf("read %h %h", data_hi, data));
        end
    endtask

    // cases where the vector follows the specification and the reference model differs
    task check_model;
        integer differ;
        string names;
        reg [8*48-1:0] group, name;
        begin
            differ = 0;
            names = "";
            if (!open_vectors("tests/cases/engines/model.txt"))
                report(0, "vectors: the reference model agrees with the specification",
                       "tests/cases/engines/model.txt missing");
            else begin
                while (next_line(0))
                    if (kind == "model") begin
                        count = $sscanf(line, "%s %s %s", kind, group, name);
                        differ = differ + 1;
                        names = {names, $sformatf(" %0s %0s", group, name)};
                    end else
                        names = {names, " (line not parsed)"};
                $fclose(fd);
                report(differ == 0 && names.len() == 0, "vectors: the reference model agrees with the specification",
                       $sformatf("%0d vectors differ:%0s", differ, names));
            end
        end
    endtask

    task guarded(input integer which, input string name, input integer budget);
        begin
            fork : phase_body
                begin
                    case (which)
                        0: run_register_map;
                        1: run_parse;
                        2: run_lookup_single;
                        3: run_police_single;
                        4: run_mixed;
                        5: run_rewrite;
                        6: run_sram_reset;
                        7: run_turnaround;
                        8: run_learn;
                        9: run_learn_flush;
                    endcase
                    disable phase_body;
                end
                begin
                    repeat (budget) @(posedge clk);
                    report(0, {name, " ends"}, $sformatf("stopped after %0d cycles without finishing", budget));
                    disable phase_body;
                end
            join
            quiesce;
        end
    endtask

    initial begin
        check_model;
        reset_all;
        guarded(0, "register map", 20000);
        guarded(1, "parse", 40000);
        load_lookup;
        report(lookup_count > 20, "lookup vectors readable", $sformatf("%0d keys", lookup_count));
        guarded(2, "lookup one at a time", 40000);
        load_police;
        report(police_count > 400, "police vectors readable", $sformatf("%0d frames", police_count));
        guarded(3, "policing, single flow", 60000);
        guarded(4, "lookups with policing", 60000);
        guarded(5, "rewrite", 40000);
        guarded(6, "sram reset", 40000);
        guarded(7, "lookups beside flow-table writes", 40000);
        guarded(8, "learn port", 20000);
        guarded(9, "learn port across an sram reset", 20000);
        report(sram.errors == 0, "SRAM pins: single accesses, ZZ low, full-word writes, known write data",
               $sformatf("%0d complaints", sram.errors));
        report(sram.turnarounds > 0 && sram.turnaround_errors == 0,
               "SRAM pins: an idle cycle at every read-to-write turnaround",
               $sformatf("%0d of %0d turnarounds without one", sram.turnaround_errors, sram.turnarounds));
        report(sram.read_turnarounds > 0 && sram.read_turnaround_errors == 0,
               "SRAM pins: an idle cycle at every write-to-read turnaround",
               $sformatf("%0d of %0d turnarounds without one", sram.read_turnaround_errors, sram.read_turnarounds));
        report(sram.writes > 0 && sram.oe_errors == 0, "SRAM pins: sram_oe_n high in write data cycles",
               $sformatf("low in %0d of %0d", sram.oe_errors, sram.writes));
        finish;
    end

endmodule
