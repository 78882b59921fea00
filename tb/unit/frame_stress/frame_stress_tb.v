`timescale 1ns/1ps
`include "loge_defs.vh"

module frame_stress_tb;

    parameter FRAMES = 120;
    parameter PACED  = 1;       // 0 sends at four bytes a cycle and stalls the transmit FIFOs at random
    parameter FAULT  = 0;       // two bits inverted in mid-run: 1 of a link entry, 2 of a free-list entry
    parameter FAULT_AFTER = 8;  // frames admitted before a free-list fault is armed

    reg clk = 1'b0;
    always #8 clk = ~clk;

    reg rst_n = 1'b0;
    reg [`TIME_W-1:0] now = 0;
    integer cycle = 0;
    always @(posedge clk) begin
        now   <= now + 1'b1;
        cycle <= cycle + 1;
    end

    reg  [3:0]              rxf_valid = 0;
    wire [3:0]              rxf_ready;
    reg  [4*32-1:0]         rxf_data = 0;
    reg  [4*2-1:0]          rxf_bytes = 0;
    reg  [3:0]              rxf_sof = 0, rxf_eof = 0;
    reg  [4*3-1:0]          rxf_status = 0;
    wire [3:0]              txf_valid;
    reg  [3:0]              txf_ready = 4'b1111;
    always @(posedge clk)
        if (!PACED)
            txf_ready <= $urandom;
    wire [4*32-1:0]         txf_data;
    wire [4*2-1:0]          txf_bytes;
    wire [3:0]              txf_sof, txf_eof;
    wire [4*3-1:0]          txf_status;
    reg  [4*16-1:0]         tx_fifo_bytes = 0;
    wire [3:0]              adm_valid;
    reg  [3:0]              adm_ready;
    wire [4*`BASE_W-1:0]    adm_base;
    reg                     adm_accept;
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
    wire [4*64-1:0]         hw_rd_data;
    reg                     sp_alloc_valid = 0, sp_free_valid = 0;
    reg  [`CELL_W-1:0]      sp_free_cell = 0;
    wire                    sp_alloc_ready, sp_alloc_rvalid, sp_free_ready, sp_buf_ready, sp_buf_rvalid;
    wire [`CELL_W-1:0]      sp_alloc_cell;
    wire [`BUF_DATA_W-1:0]  sp_buf_rdata;
    wire                    rb_ack;
    wire [31:0]             rb_rdata;
    reg                     rb_valid = 0, rb_write = 0;
    reg  [`REG_ADDR_W-1:0]  rb_addr = 0;
    reg  [31:0]             rb_wdata = 0;
    wire [7:0]              stat_valid;
    wire [8*`STAT_ID_W-1:0] stat_id;
    wire [8*`LEN_W-1:0]     stat_bytes;

    loge_frame_path dut (
        .clk(clk), .rst_n(rst_n), .now(now),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_bytes(rxf_bytes),
        .rxf_sof(rxf_sof), .rxf_eof(rxf_eof), .rxf_status(rxf_status),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_bytes(txf_bytes),
        .txf_sof(txf_sof), .txf_eof(txf_eof), .txf_status(txf_status),
        .tx_fifo_bytes(tx_fifo_bytes), .rx_up(4'b1111), .link_up(4'b1111),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_base(adm_base), .adm_accept(adm_accept),
        .hdr_release_valid(hdr_release_valid), .hdr_release_port(hdr_release_port),
        .hdr_release_slot(hdr_release_slot),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_event(eg_event), .eg_base(eg_base), .eg_edit(eg_edit),
        .eg_done_valid(eg_done_valid), .eg_done_event(eg_done_event), .tx_backlog(tx_backlog),
        .hw_rd_en(4'b0000), .hw_rd_addr(28'd0), .hw_rd_data(hw_rd_data),
        .sp_alloc_valid(sp_alloc_valid), .sp_alloc_ready(sp_alloc_ready), .sp_alloc_rvalid(sp_alloc_rvalid),
        .sp_alloc_cell(sp_alloc_cell),
        .sp_link_valid(1'b0), .sp_link_cell(11'd0), .sp_link_next(11'd0),
        .sp_free_valid(sp_free_valid), .sp_free_ready(sp_free_ready), .sp_free_cell(sp_free_cell),
        .sp_buf_valid(1'b0), .sp_buf_ready(sp_buf_ready), .sp_buf_write(1'b0),
        .sp_buf_addr(13'd0), .sp_buf_wdata(128'd0),
        .sp_buf_rvalid(sp_buf_rvalid), .sp_buf_rdata(sp_buf_rdata),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .stat_valid(stat_valid), .stat_id(stat_id), .stat_bytes(stat_bytes)
    );

    integer passed = 0, failed = 0;

    function [7:0] content;
        input integer port, index, offset;
        content = (port * 71 + index * 13 + offset * 7 + (offset >> 3) * 5) & 8'hff;
    endfunction

    integer            length [0:3][0:FRAMES-1];
    reg [`EDIT_W-1:0]  edit   [0:3][0:FRAMES-1];
    reg                refuse [0:3][0:FRAMES-1];
    integer            p, n, seed;

    initial begin
        seed = 7;
        for (p = 0; p < 4; p = p + 1)
            for (n = 0; n < FRAMES; n = n + 1) begin
                length[p][n] = ($urandom(seed) % 3 == 0) ? 60 + $urandom % 1459 : 60 + $urandom % 40;
                // long frames in the fault run, so that the broken entry is most likely a link
                if (FAULT == 1)
                    length[p][n] = 600 + $urandom % 919;
                edit[p][n]   = {$urandom, $urandom};
                // a frame that is popped or has its tag replaced carries a tag, so IPv4 starts at 18
                edit[p][n][`EDIT_L3_OFFSET] = (edit[p][n][`EDIT_VLAN_OP] == `VLAN_POP
                                               || edit[p][n][`EDIT_VLAN_OP] == `VLAN_REPLACE
                                               || ($urandom % 2)) ? 6'd18 : 6'd14;
                // a refused frame is freed by the free engine alone, so the fault run keeps every frame
                refuse[p][n] = !FAULT && ($urandom % 10) == 0;
            end
    end

    // receive side at line rate: bytes arrive every 8 ns plus preamble, FCS and gap
    integer arrived [0:3];
    integer backlog_peak [0:3];
    integer sources_done = 0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : source
            integer index, offset, k, wire_bytes, credit;
            reg [31:0] word;
            initial begin
                backlog_peak[g] = 0;
                wait (rst_n);
                repeat (10) @(posedge clk);
                credit = 0;
                for (index = 0; index < FRAMES; index = index + 1) begin
                    offset = 0;
                    while (offset < length[g][index]) begin
                        word = 32'd0;
                        for (k = 0; k < 4; k = k + 1)
                            word[k*8 +: 8] = content(g, index, offset + k);
                        // two bytes per cycle arrive on the wire
                        while (PACED && credit < 4 && credit < length[g][index] - offset) begin
                            @(posedge clk);
                            credit = credit + 2;
                        end
                        rxf_data[g*32 +: 32]  <= word;
                        rxf_sof[g]            <= offset == 0;
                        rxf_eof[g]            <= offset + 4 >= length[g][index];
                        rxf_bytes[g*2 +: 2]   <= (offset + 4 >= length[g][index]) ? length[g][index] - offset - 1 : 3;
                        rxf_status[g*3 +: 3]  <= 3'd0;
                        rxf_valid[g]          <= 1'b1;
                        @(negedge clk);
                        while (!rxf_ready[g]) begin
                            @(posedge clk);
                            credit = credit + 2;
                            if (credit > backlog_peak[g])
                                backlog_peak[g] = credit;
                            @(negedge clk);
                        end
                        @(posedge clk);
                        credit = credit + 2 - ((offset + 4 >= length[g][index]) ? length[g][index] - offset : 4);
                        rxf_valid[g] <= 1'b0;
                        offset = offset + 4;
                    end
                    // FCS, preamble and gap
                    credit = credit - 24;
                end
                sources_done = sources_done + 1;
            end
        end
    endgenerate

    // admission: record the base, refuse some frames
    reg  [`BASE_W-1:0] base [0:3][0:FRAMES-1];
    integer admitted [0:3];
    reg  [3:0] pending_free = 0, pending_release = 0;
    integer q;

    initial
        for (q = 0; q < 4; q = q + 1)
            admitted[q] = 0;

    // one port a cycle is offered the accept decision
    integer a;
    always @* begin
        adm_ready  = 4'b0000;
        adm_accept = 1'b1;
        for (a = 3; a >= 0; a = a - 1)
            if (adm_valid[a]) begin
                adm_ready  = 4'b0001 << a;
                adm_accept = !(admitted[a] < FRAMES && refuse[a][admitted[a]]);
            end
    end

    // releases and frees go through small queues
    reg  [`CELL_W-1:0]     free_queue [0:255];
    integer                free_write = 0, free_read = 0;
    reg  [5:0]             release_queue [0:255];
    integer                release_write = 0, release_read = 0;

    reg [`CELL_W-1:0] egress_queue_base_head [0:3][0:FRAMES-1];
    integer           egress_count [0:3];
    integer           egress_index [0:3][0:FRAMES-1];

    initial
        for (q = 0; q < 4; q = q + 1)
            egress_count[q] = 0;

    integer m;
    always @(posedge clk)
        for (m = 0; m < 4; m = m + 1)
            if (adm_valid[m] && adm_ready[m]) begin
                base[m][admitted[m]] = adm_base[m*`BASE_W +: `BASE_W];
                if (adm_base[m*`BASE_W + 2 +: 11] != length[m][admitted[m]]) begin
                    failed = failed + 1;
                    $display("FAIL port %0d frame %0d length %0d", m, admitted[m], adm_base[m*`BASE_W + 2 +: 11]);
                end
                release_queue[release_write % 256] = {m[1:0], adm_base[m*`BASE_W + 24 +: 4]};
                release_write = release_write + 1;
                if (!adm_accept) begin
                    free_queue[free_write % 256] = adm_base[m*`BASE_W + 13 +: 11];
                    free_write = free_write + 1;
                end else begin
                    egress_index[m ^ 1][egress_count[m ^ 1]] = admitted[m];
                    egress_count[m ^ 1] = egress_count[m ^ 1] + 1;
                end
                admitted[m] = admitted[m] + 1;
            end

    always @(posedge clk) begin
        hdr_release_valid <= 1'b0;
        if (release_read < release_write && !(hdr_release_valid && release_read + 1 >= release_write)) begin
            hdr_release_valid <= 1'b1;
            hdr_release_port  <= release_queue[release_read % 256][5:4];
            hdr_release_slot  <= release_queue[release_read % 256][3:0];
            release_read = release_read + 1;
        end
    end

    reg free_taken;
    always @(negedge clk)
        free_taken = free_valid && free_ready;

    always @(posedge clk) begin
        if (free_taken) begin
            free_read = free_read + 1;
            free_valid <= 1'b0;
        end
        if (free_read < free_write && !(free_valid && !free_taken)) begin
            free_valid <= 1'b1;
            free_head  <= free_queue[free_read % 256];
        end else if (!(free_valid && !free_taken))
            free_valid <= 1'b0;
    end

    // egress hand-off, round robin over ports whose editor is idle
    integer handed [0:3];
    integer turn = 0, r, e, h, c;
    reg offered;

    initial begin
        for (c = 0; c < 4; c = c + 1)
            handed[c] = 0;
        forever begin
            @(posedge clk);
            offered = 1'b0;
            for (r = 0; r < 4 && !offered; r = r + 1) begin
                e = (turn + r) % 4;
                if (handed[e] < egress_count[e] && eg_ready[e]) begin
                    offered = 1'b1;
                    h = egress_index[e][handed[e]];
                    eg_valid[e] <= 1'b1;
                    eg_event    <= h;
                    eg_base     <= base[e ^ 1][h];
                    eg_edit     <= edit[e ^ 1][h];
                    @(negedge clk);
                    while (!eg_ready[e]) begin
                        @(posedge clk);
                        @(negedge clk);
                    end
                    @(posedge clk);
                    eg_valid[e] <= 1'b0;
                    handed[e] = handed[e] + 1;
                    turn = e + 1;
                end
            end
        end
    end

    // expected egress bytes, field edits at frame offsets and then the tag at byte 12
    function [7:0] edited_byte;
        input integer port, index, offset;
        reg [`EDIT_W-1:0] e;
        reg [7:0] value;
        integer l3;
        begin
            e     = edit[port][index];
            l3    = e[`EDIT_L3_OFFSET];
            value = content(port, index, offset);
            if (e[`EDIT_VLAN_OP] == `VLAN_REPLACE && offset == 14) value = e[17:10];
            if (e[`EDIT_VLAN_OP] == `VLAN_REPLACE && offset == 15) value = e[9:2];
            if (e[`EDIT_DSCP_EN] && offset == l3 + 1)  value = {e[`EDIT_DSCP], value[1:0]};
            if (e[`EDIT_TTL_DEC] && offset == l3 + 8)  value = value - 1'b1;
            if (e[`EDIT_CSUM_EN] && offset == l3 + 10) value = e[42:35];
            if (e[`EDIT_CSUM_EN] && offset == l3 + 11) value = e[34:27];
            edited_byte = value;
        end
    endfunction

    function [7:0] expected_byte;
        input integer port, index, offset;
        reg [`EDIT_W-1:0] e;
        begin
            e = edit[port][index];
            if (offset < 12)
                expected_byte = edited_byte(port, index, offset);
            else if (e[`EDIT_VLAN_OP] == `VLAN_PUSH)
                expected_byte = offset == 12 ? 8'h81 : offset == 13 ? 8'h00 : offset == 14 ? e[17:10] :
                                offset == 15 ? e[9:2] : edited_byte(port, index, offset - 4);
            else if (e[`EDIT_VLAN_OP] == `VLAN_POP)
                expected_byte = edited_byte(port, index, offset + 4);
            else
                expected_byte = edited_byte(port, index, offset);
        end
    endfunction

    function integer expected_length;
        input integer port, index;
        reg [`EDIT_W-1:0] e;
        begin
            e = edit[port][index];
            expected_length = length[port][index] + (e[`EDIT_VLAN_OP] == `VLAN_PUSH ? 4 :
                                                      e[`EDIT_VLAN_OP] == `VLAN_POP ? -4 : 0);
        end
    endfunction

    // transmit checker
    integer out_offset [0:3], out_frames [0:3], out_start [0:3], slow_frames [0:3], frame_errors [0:3];
    integer t, b, errors_here, source_index;
    integer bad_frames = 0;

    initial
        for (t = 0; t < 4; t = t + 1) begin
            out_offset[t]   = 0;
            out_frames[t]   = 0;
            slow_frames[t]  = 0;
            frame_errors[t] = 0;
        end

    always @(negedge clk)
        for (t = 0; t < 4; t = t + 1)
            if (txf_valid[t] && txf_ready[t]) begin
                source_index = egress_index[t][out_frames[t]];
                if (txf_sof[t] != (out_offset[t] == 0)) begin
                    failed = failed + 1;
                    $display("FAIL port %0d frame %0d sof at %0d", t, out_frames[t], out_offset[t]);
                end
                if (out_offset[t] == 0)
                    out_start[t] = cycle;
                errors_here = 0;
                for (b = 0; b <= txf_bytes[t*2 +: 2]; b = b + 1)
                    if (txf_data[t*32 + b*8 +: 8] !== expected_byte(t ^ 1, source_index, out_offset[t] + b))
                        errors_here = errors_here + 1;
                if (errors_here != 0 && frame_errors[t] == 0 && failed < 10)
                    $display("  port %0d frame %0d offset %0d data %h", t, out_frames[t], out_offset[t],
                             txf_data[t*32 +: 32]);
                frame_errors[t] = frame_errors[t] + errors_here;
                out_offset[t] = out_offset[t] + txf_bytes[t*2 +: 2] + 1;
                if (txf_eof[t]) begin
                    // a frame read past a broken link may differ, but only with a bad fcs
                    if (FAULT && txf_status[t*3 +: 3] == 3'd1 && out_offset[t] == expected_length(t ^ 1, source_index)) begin
                        bad_frames = bad_frames + 1;
                        $display("port %0d frame %0d ends with a bad FCS", t, out_frames[t]);
                    end else if (out_offset[t] != expected_length(t ^ 1, source_index) || txf_status[t*3 +: 3] != 0
                                 || frame_errors[t] != 0) begin
                        failed = failed + 1;
                        $display("FAIL port %0d frame %0d length %0d status %0d, %0d bytes differ", t, out_frames[t],
                                 out_offset[t], txf_status[t*3 +: 3], frame_errors[t]);
                    end else
                        passed = passed + 1;
                    frame_errors[t] = 0;
                    // the editor must keep ahead of the 2 bytes a cycle the MAC sends
                    if (out_offset[t] > 200 && (cycle - out_start[t] + 1) * 2 >= out_offset[t])
                        slow_frames[t] = slow_frames[t] + 1;
                    out_offset[t] = 0;
                    out_frames[t] = out_frames[t] + 1;
                end
            end

    // every cell is handed out only while free and returned only while allocated
    reg     [1535:0] allocated = 0;
    integer          allocated_count = 0, cell_errors = 0;

    always @(posedge clk)
        if (rst_n) begin
            if (dut.cells.alloc_grant != 5'd0) begin
                if (allocated[dut.cells.alloc_cell]) begin
                    cell_errors = cell_errors + 1;
                    $display("FAIL cell %0d handed out while allocated", dut.cells.alloc_cell);
                end
                allocated[dut.cells.alloc_cell] = 1'b1;
                allocated_count = allocated_count + 1;
            end
            if (dut.cells.push_ok) begin
                if (!allocated[dut.cells.push_cell]) begin
                    cell_errors = cell_errors + 1;
                    $display("FAIL cell %0d freed while free", dut.cells.push_cell);
                end
                allocated[dut.cells.push_cell] = 1'b0;
                allocated_count = allocated_count - 1;
            end
        end

    // register bus
    task register_access;
        input         write;
        input  [11:0] offset;
        input  [31:0] data;
        output [31:0] value;
        begin
            @(posedge clk);
            rb_valid <= 1'b1;
            rb_write <= write;
            rb_addr  <= `RB_BUFFER + offset;
            rb_wdata <= data;
            @(negedge clk);
            while (!rb_ack)
                @(negedge clk);
            value = rb_rdata;
            @(posedge clk);
            rb_valid <= 1'b0;
            rb_write <= 1'b0;
        end
    endtask

    // two flipped bits in the next link entry once a quarter of the frames are in, or in
    // the next free-list entry after eight frames, which is read about 1,536 cells later
    integer    admitted_total;
    reg [31:0] unused_value;
    reg        fault_armed = 0, fault_taken = 0, fault_link = 0;

    always @(posedge clk)
        if (fault_armed && !fault_taken && dut.cells.link_inject_taken) begin
            fault_taken = 1'b1;
            fault_link  = !dut.cells.link_b_write_data[11];
            $display("link entry of cell %0d inverted, %0s", dut.cells.link_b_address,
                     fault_link ? "a link" : "an end mark");
        end

    always @(posedge clk)
        if (fault_armed && !fault_taken && dut.cells.free_inject_taken) begin
            fault_taken = 1'b1;
            $display("free-list entry of cell %0d inverted", dut.cells.push_cell);
        end

    initial
        if (FAULT != 0) begin
            wait (rst_n);
            admitted_total = 0;
            while (admitted_total < (FAULT == 1 ? FRAMES : FAULT_AFTER)) begin
                @(posedge clk);
                admitted_total = admitted[0] + admitted[1] + admitted[2] + admitted[3];
            end
            if (FAULT == 1) begin
                register_access(1'b1, 12'h048, 32'h0000_0003, unused_value);
                register_access(1'b1, 12'h030, 32'h0000_0002, unused_value);
            end else begin
                register_access(1'b1, 12'h04c, 32'h0000_0003, unused_value);
                register_access(1'b1, 12'h030, 32'h0000_0004, unused_value);
            end
            fault_armed = 1'b1;
        end

    task check_register;
        input [11:0]     offset;
        input [31:0]     low, high;
        input [8*40-1:0] what;
        reg   [31:0]     value;
        begin
            register_access(1'b0, offset, 32'd0, value);
            if (value >= low && value <= high)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0d, expected %0d to %0d", what, value, low, high);
            end
        end
    endtask


    // slow-path cells taken eight at a time and freed back to back while the ports run, as
    // after a core reset. Each free must be taken by the fifth cycle it is presented.
    localparam FREE_BOUND = 5;
    reg [`CELL_W-1:0] slow_cell [0:7];
    reg     slow_stop = 1'b0, slow_idle = 1'b0;
    integer slow_frees = 0, free_wait = 0, free_wait_peak = 0, free_beside_egress = 0, k;

    // cells come back on sp_alloc_rvalid, a cycle or more after their request was taken
    reg [`CELL_W-1:0] taken_cell [0:15];
    integer           taken_count = 0;

    always @(posedge clk)
        if (sp_alloc_rvalid) begin
            taken_cell[taken_count % 16] <= sp_alloc_cell;
            taken_count = taken_count + 1;
        end

    task take_cells;
        input integer count;
        integer asked;
        begin
            taken_count = 0;
            asked = 0;
            sp_alloc_valid <= 1'b1;
            while (asked < count) begin
                @(negedge clk);
                if (sp_alloc_ready)
                    asked = asked + 1;
                @(posedge clk);
                if (asked == count)
                    sp_alloc_valid <= 1'b0;
            end
            wait (taken_count == count);
            @(posedge clk);
        end
    endtask

    // not with a planted fault, whose admission stop also refuses the slow path's cells
    initial begin
        wait (rst_n);
        repeat (200) @(posedge clk);
        while (!slow_stop && !FAULT) begin
            take_cells(8);
            for (k = 0; k < 8; k = k + 1)
                slow_cell[k] = taken_cell[k];
            repeat (4) @(posedge clk);
            for (k = 0; k < 8; k = k + 1) begin
                sp_free_valid <= 1'b1;
                sp_free_cell  <= slow_cell[k];
                @(negedge clk);
                while (!sp_free_ready)
                    @(negedge clk);
                @(posedge clk);
            end
            sp_free_valid <= 1'b0;
            repeat (20 + $urandom % 40) @(posedge clk);
        end
        slow_idle = 1'b1;
    end

    // the bound counts the cycles a free is presented to the single-cell arbiter
    always @(posedge clk)
        if (dut.single_request[4]) begin
            free_wait = free_wait + 1;
            if (free_wait > free_wait_peak)
                free_wait_peak = free_wait;
            if (dut.editor_single_request[0])
                free_beside_egress = free_beside_egress + 1;
            if (dut.single_grant[4]) begin
                if (free_wait > FREE_BOUND) begin
                    failed = failed + 1;
                    $display("FAIL slow-path free of cell %0d taken in its cycle %0d", dut.free_cell, free_wait);
                end
                slow_frees = slow_frees + 1;
                free_wait  = 0;
            end
        end

    // the same bound while egress 0 asks for a single free in every cycle: the testbench holds
    // its request up and hands it twelve slow-path cells, one per grant
    reg               egress_forced = 1'b0;
    reg [`CELL_W-1:0] egress_cell = 0;
    reg [`CELL_W-1:0] forced_cell [0:12];
    integer           forced_frees, forced_wait;
    reg               slow_taken, egress_taken;

    task forced_free_check;
        begin
            take_cells(13);
            for (k = 0; k < 13; k = k + 1)
                forced_cell[k] = taken_cell[k];
            repeat (4) @(posedge clk);
            forced_frees  = 0;
            egress_forced = 1'b1;
            egress_cell   = forced_cell[0];
            force dut.port[0].transmit.single_request = egress_forced;
            force dut.port[0].transmit.single_cell = egress_cell;
            sp_free_valid <= 1'b1;
            sp_free_cell  <= forced_cell[12];
            forced_wait = 0;
            @(negedge clk);
            while (egress_forced || sp_free_valid || dut.free_waiting) begin
                if (dut.single_request[4])
                    forced_wait = forced_wait + 1;
                slow_taken   = sp_free_valid && sp_free_ready;
                egress_taken = egress_forced && dut.single_grant[0];
                @(posedge clk);
                if (slow_taken)
                    sp_free_valid <= 1'b0;
                if (egress_taken) begin
                    forced_frees = forced_frees + 1;
                    egress_cell   <= forced_cell[forced_frees];
                    egress_forced <= forced_frees != 12;
                end
                @(negedge clk);
            end
            release dut.port[0].transmit.single_request;
            release dut.port[0].transmit.single_cell;
            repeat (20) @(posedge clk);
            $display("slow-path free beside a held request of egress 0 taken in its cycle %0d", forced_wait);
            if (forced_wait > FREE_BOUND) begin
                failed = failed + 1;
                $display("FAIL slow-path free waited %0d cycles beside egress 0", forced_wait);
            end else
                passed = passed + 1;
        end
    endtask

    integer cells_free;
    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        if (FAULT) begin
            // admission stops at the fault, so the sources end without every frame admitted
            wait (sources_done == 4);
            repeat (500) @(posedge clk);
        end
        wait (out_frames[0] == egress_count[0] && out_frames[1] == egress_count[1]
              && out_frames[2] == egress_count[2] && out_frames[3] == egress_count[3]
              && (FAULT || (admitted[0] == FRAMES && admitted[1] == FRAMES && admitted[2] == FRAMES
                            && admitted[3] == FRAMES))
              && free_read == free_write);
        slow_stop = 1'b1;
        wait (slow_idle);
        repeat (50) @(posedge clk);
        if (!FAULT)
            forced_free_check;
        if (FAULT) begin
            if (fault_taken && bad_frames == (fault_link ? 1 : 0))
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0d frames with a bad FCS after the fault", bad_frames);
            end
            check_register(12'h020, 2, 2, "link fault without free error");
            if (FAULT == 1) begin
                check_register(12'h06c, 1, 1, "frees stopped");
                check_register(12'h068, fault_link ? 2 : 1, fault_link ? 2 : 1, "uncorrectable entries");
                check_register(12'h000, 1536 - allocated_count, 1536 - allocated_count, "free cells");
                if (allocated_count >= 1)
                    passed = passed + 1;
                else begin
                    failed = failed + 1;
                    $display("FAIL the chain behind the broken entry was freed");
                end
            end else begin
                // the cell of the broken free-list entry is neither free nor held
                check_register(12'h06c, 0, 0, "frees stopped");
                check_register(12'h068, 1, 1, "uncorrectable entries");
                check_register(12'h000, 1535 - allocated_count, 1535 - allocated_count, "free cells");
            end
        end else
            check_register(12'h000, 1536, 1536, "cells free at the end");
        if (cell_errors == 0)
            passed = passed + 1;
        else
            failed = failed + 1;
        for (q = 0; q < 4; q = q + 1) begin
            $display("port %0d: %0d frames out, receive backlog peak %0d bytes, frames slower than the line %0d",
                     q, out_frames[q], backlog_peak[q], slow_frames[q]);
            if (PACED && (backlog_peak[q] > 512 || slow_frames[q] != 0))
                failed = failed + 1;
        end
        $display("slow-path frees: %0d, longest wait %0d cycles, %0d cycles beside a single free of egress 0",
                 slow_frees, free_wait_peak, free_beside_egress);
        if (!FAULT && (slow_frees < 100 || free_beside_egress == 0)) begin
            failed = failed + 1;
            $display("FAIL slow-path frees did not meet the frees of egress 0");
        end else
            passed = passed + 1;
        $display("%0d cycles", cycle);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "frame stress test failed");
        $finish;
    end

    initial begin
        #(16 * 400000);
        $display("time-out: out %0d %0d %0d %0d of %0d %0d %0d %0d, admitted %0d %0d %0d %0d", out_frames[0], out_frames[1],
                 out_frames[2], out_frames[3], egress_count[0], egress_count[1], egress_count[2], egress_count[3],
                 admitted[0], admitted[1], admitted[2], admitted[3]);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "frame stress test timed out");
    end

endmodule
