`timescale 1ns / 1ps
`include "loge_defs.vh"

module tb_mac_smoke;

    localparam RX_HALF    = 4.002;   // receive clock 400 ppm slow against tx_clk
    localparam RX_QUARTER = 2.0;
    localparam SLOTS      = 64;
    localparam SLOT_BYTES = 2048;

    localparam EXPECT_EXACT  = 0;
    localparam EXPECT_PREFIX = 1;
    localparam EXPECT_CUT    = 1;
    localparam EXPECT_ABSENT = 2;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("%0t FAIL %0s", $time, what);
            end
        end
    endtask

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer k;
        begin
            crc_step = crc;
            for (k = 0; k < 8; k = k + 1)
                if (crc_step[0] ^ data[k])
                    crc_step = (crc_step >> 1) ^ 32'hEDB88320;
                else
                    crc_step = crc_step >> 1;
        end
    endfunction

    // clocks
    reg clk = 1'b0;
    reg tx_clk = 1'b0;
    reg tx_clk90 = 1'b0;
    reg rxc = 1'b0;
    reg rx_run = 1'b1;

    always #8 clk = ~clk;
    always #4 tx_clk = ~tx_clk;
    initial begin
        #2;
        forever #4 tx_clk90 = ~tx_clk90;
    end
    always begin
        if (rx_run)
            #(RX_HALF) rxc = ~rxc;
        else begin
            rxc = 1'b0;
            wait (rx_run);
        end
    end

    reg rst_n = 1'b0;
    reg count_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;

    // device
    reg  [3:0]  rgmii_rxd = 4'h0;
    reg         rgmii_rx_ctl = 1'b0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        link_up;
    wire        rxf_valid;
    wire        rxf_ready;
    wire [31:0] rxf_data;
    wire [1:0]  rxf_bytes;
    wire        rxf_sof;
    wire        rxf_eof;
    wire [2:0]  rxf_status;
    wire        txf_valid;
    wire        txf_ready;
    wire [31:0] txf_data;
    wire [1:0]  txf_bytes;
    wire        txf_sof;
    wire        txf_eof;
    wire [2:0]  txf_status;
    wire [15:0] tx_fifo_bytes;
    wire        tx_stat_valid;
    wire [4:0]  tx_stat_cause;
    wire [10:0] tx_stat_bytes;

    loge_port_mac dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .count_rst_n   (count_rst_n),
        .tx_clk        (tx_clk),
        .tx_clk90      (tx_clk90),
        .tx_rst_n      (tx_rst_n),
        .rx_enable     (1'b1),
        .rgmii_rxc     (rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .link_up       (link_up),
        .rxf_valid     (rxf_valid),
        .rxf_ready     (rxf_ready),
        .rxf_data      (rxf_data),
        .rxf_bytes     (rxf_bytes),
        .rxf_sof       (rxf_sof),
        .rxf_eof       (rxf_eof),
        .rxf_status    (rxf_status),
        .txf_valid     (txf_valid),
        .txf_ready     (txf_ready),
        .txf_data      (txf_data),
        .txf_bytes     (txf_bytes),
        .txf_sof       (txf_sof),
        .txf_eof       (txf_eof),
        .txf_status    (txf_status),
        .tx_fifo_bytes (tx_fifo_bytes),
        .tx_stat_valid (tx_stat_valid),
        .tx_stat_cause (tx_stat_cause),
        .tx_stat_bytes (tx_stat_bytes)
    );

    // loopback from rxf to txf, or the testbench writer
    reg         loop_enable = 1'b1;
    reg         writer_mode = 1'b0;
    reg         loop_open = 1'b0;
    reg         terminate = 1'b0;
    reg         w_valid = 1'b0;
    reg  [31:0] w_data = 32'h0;
    reg  [1:0]  w_bytes = 2'd0;
    reg         w_sof = 1'b0;
    reg         w_eof = 1'b0;
    reg         w_bad = 1'b0;

    assign rxf_ready  = !writer_mode && loop_enable && !terminate && txf_ready;
    assign txf_valid  = writer_mode ? w_valid : (terminate || (loop_enable && rxf_valid));
    assign txf_data   = writer_mode ? w_data  : (terminate ? 32'h0 : rxf_data);
    assign txf_bytes  = writer_mode ? w_bytes : (terminate ? 2'd0 : rxf_bytes);
    assign txf_sof    = writer_mode ? w_sof   : (terminate ? 1'b0 : rxf_sof);
    assign txf_eof    = writer_mode ? w_eof   : (terminate ? 1'b1 : rxf_eof);
    assign txf_status = writer_mode ? {2'b00, w_bad} : (terminate ? 3'b001 : {2'b00, |rxf_status});

    // a frame cut by a link loss is closed towards the transmitter with a bad fcs. Inputs
    // to the device change only on falling edges, from the handshake seen at the rising one.
    reg taken = 1'b0;
    reg taken_sof = 1'b0;
    reg taken_eof = 1'b0;

    always @(posedge clk) begin
        taken     = txf_valid && txf_ready;
        taken_sof = txf_sof;
        taken_eof = txf_eof;
    end

    always @(negedge clk) begin
        if (taken && !writer_mode) begin
            if (taken_sof)
                loop_open = 1'b1;
            if (taken_eof)
                loop_open = 1'b0;
        end
        if (terminate && taken)
            terminate = 1'b0;
        else if (!link_up && loop_open && !writer_mode && !terminate)
            terminate = 1'b1;
        taken = 1'b0;
    end

    // expected receive frames
    reg [7:0]  rx_exp_data [0:SLOTS*SLOT_BYTES-1];
    integer    rx_exp_len  [0:SLOTS-1];
    reg [2:0]  rx_exp_status [0:SLOTS-1];
    integer    rx_exp_mode [0:SLOTS-1];
    integer    rx_exp_wr = 0;
    integer    rx_exp_rd = 0;

    // phy driver
    reg [7:0] frame [0:SLOT_BYTES-1];

    task drive_byte(input [7:0] value, input dv, input er);
        begin
            @(negedge rxc);
            #(RX_QUARTER);
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = dv;
            @(posedge rxc);
            #(RX_QUARTER);
            rgmii_rxd    = value[7:4];
            rgmii_rx_ctl = dv ^ er;
        end
    endtask

    task idle(input integer count);
        integer k;
        for (k = 0; k < count; k = k + 1)
            drive_byte(8'h00, 1'b0, 1'b0);
    endtask

    task fill_frame(input integer length);
        integer k;
        for (k = 0; k < length; k = k + 1)
            frame[k] = $random;
    endtask

    // sends frame[0..length-1] with its fcs; error_at >= 0 raises RX_ER on that data byte
    task phy_send(input integer length, input bad_fcs, input integer error_at);
        integer k;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (k = 0; k < length; k = k + 1)
                crc = crc_step(crc, frame[k]);
            crc = ~crc ^ (bad_fcs ? 32'h0000_0100 : 32'h0);
            for (k = 0; k < 7; k = k + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (k = 0; k < length; k = k + 1)
                drive_byte(frame[k], 1'b1, k == error_at);
            for (k = 0; k < 4; k = k + 1)
                drive_byte(crc[8*k +: 8], 1'b1, 1'b0);
            idle(12);
        end
    endtask

    task expect_rx(input integer length, input [2:0] status, input integer mode);
        integer k;
        begin
            for (k = 0; k < length; k = k + 1)
                rx_exp_data[(rx_exp_wr % SLOTS) * SLOT_BYTES + k] = frame[k];
            rx_exp_len[rx_exp_wr % SLOTS]    = length;
            rx_exp_status[rx_exp_wr % SLOTS] = status;
            rx_exp_mode[rx_exp_wr % SLOTS]   = mode;
            rx_exp_wr = rx_exp_wr + 1;
        end
    endtask

    task send_good(input integer length);
        begin
            fill_frame(length);
            expect_rx(length, 3'b000, EXPECT_EXACT);
            phy_send(length, 1'b0, -1);
        end
    endtask

    // receive monitor
    reg [7:0] rx_got [0:SLOT_BYTES-1];
    integer   rx_got_len = 0;
    reg       rx_open = 1'b0;
    integer   rx_frames = 0;
    integer   rx_partials = 0;

    task rx_compare(input [2:0] status);
        integer k;
        integer slot;
        reg same;
        begin
            slot = rx_exp_rd % SLOTS;
            same = 1'b1;
            if (rx_exp_rd >= rx_exp_wr)
                same = 1'b0;
            else if (rx_exp_mode[slot] == EXPECT_EXACT && rx_got_len != rx_exp_len[slot])
                same = 1'b0;
            else if (rx_got_len > rx_exp_len[slot])
                same = 1'b0;
            else
                for (k = 0; k < rx_got_len; k = k + 1)
                    if (rx_got[k] !== rx_exp_data[slot * SLOT_BYTES + k])
                        same = 1'b0;
            check(same, "rx frame data");
            check(rx_exp_rd < rx_exp_wr && status === rx_exp_status[slot], "rx frame status");
            if (!same || status !== rx_exp_status[slot])
                $display("%0t   rx frame %0d: got %0d bytes status %b, expected %0d bytes status %b",
                         $time, rx_exp_rd, rx_got_len, status, rx_exp_len[slot], rx_exp_status[slot]);
            rx_exp_rd = rx_exp_rd + 1;
            rx_frames = rx_frames + 1;
        end
    endtask

    always @(posedge clk) begin
        if (!link_up && rx_open) begin
            rx_open     = 1'b0;
            rx_partials = rx_partials + 1;
        end
        if (rxf_valid && rxf_ready) begin
            check(link_up, "rx word while the link is down");
            if (rxf_sof) begin
                check(!rx_open, "rx start inside a frame");
                rx_open    = 1'b1;
                rx_got_len = 0;
            end else
                check(rx_open, "rx word outside a frame");
            rx_got[rx_got_len]     = rxf_data[7:0];
            rx_got[rx_got_len + 1] = rxf_data[15:8];
            rx_got[rx_got_len + 2] = rxf_data[23:16];
            rx_got[rx_got_len + 3] = rxf_data[31:24];
            rx_got_len = rx_got_len + (rxf_eof ? rxf_bytes + 1 : 4);
            if (rxf_eof) begin
                rx_compare(rxf_status);
                rx_open = 1'b0;
            end
        end
    end

    // expected transmit frames, recorded from the txf writes
    reg [7:0] tx_exp_data [0:SLOTS*SLOT_BYTES-1];
    integer   tx_exp_len  [0:SLOTS-1];
    reg       tx_exp_bad  [0:SLOTS-1];
    integer   tx_exp_mode [0:SLOTS-1];
    integer   tx_exp_wr = 0;
    integer   tx_exp_rd = 0;
    integer   tx_fill = 0;

    always @(posedge clk)
        if (txf_valid && txf_ready) begin
            if (txf_sof) begin
                tx_fill = 0;
                tx_exp_len[tx_exp_wr % SLOTS]  = 0;
                tx_exp_bad[tx_exp_wr % SLOTS]  = 1'b0;
                if (tx_exp_mode[tx_exp_wr % SLOTS] === 32'bx)
                    tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_EXACT;
                tx_exp_wr = tx_exp_wr + 1;
            end
            tx_exp_data[((tx_exp_wr - 1) % SLOTS) * SLOT_BYTES + tx_fill]     = txf_data[7:0];
            tx_exp_data[((tx_exp_wr - 1) % SLOTS) * SLOT_BYTES + tx_fill + 1] = txf_data[15:8];
            tx_exp_data[((tx_exp_wr - 1) % SLOTS) * SLOT_BYTES + tx_fill + 2] = txf_data[23:16];
            tx_exp_data[((tx_exp_wr - 1) % SLOTS) * SLOT_BYTES + tx_fill + 3] = txf_data[31:24];
            tx_fill = tx_fill + (txf_eof ? txf_bytes + 1 : 4);
            tx_exp_len[(tx_exp_wr - 1) % SLOTS] = tx_fill;
            if (txf_eof)
                tx_exp_bad[(tx_exp_wr - 1) % SLOTS] = txf_status[0];
        end

    // rgmii transmit decoder
    reg [7:0] tx_got [0:SLOT_BYTES+16];
    integer   tx_got_len = 0;
    reg       tx_low_en = 1'b0;
    reg [3:0] tx_low = 4'h0;
    reg       tx_active = 1'b0;
    integer   tx_gap = 100;
    integer   tx_frames = 0;
    integer   tx_bytes_seen = 0;
    integer   stop_bytes = 0;
    realtime  tx_start_time = 0;
    integer   goods_sent = 0, good_bytes_sent = 0, bads_sent = 0, bad_bytes_sent = 0;
    reg       tx_error_seen = 1'b0;

    always @(posedge rgmii_txc) begin
        tx_low    = rgmii_txd;
        tx_low_en = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) if (tx_rst_n) begin
        if (tx_low_en !== rgmii_tx_ctl)
            tx_error_seen = 1'b1;
        if (tx_low_en === 1'b1) begin
            if (!tx_active) begin
                check(tx_gap >= 12, "tx interframe gap");
                tx_active     = 1'b1;
                tx_start_time = $realtime;
                tx_got_len    = 0;
                tx_error_seen = 1'b0;
            end
            if (tx_got_len <= SLOT_BYTES + 16)
                tx_got[tx_got_len] = {rgmii_txd, tx_low};
            tx_got_len    = tx_got_len + 1;
            tx_bytes_seen = tx_bytes_seen + 1;
        end else begin
            if (tx_active)
                tx_decode;
            tx_active = 1'b0;
            tx_gap    = tx_active ? 0 : tx_gap + 1;
        end
    end

    task tx_decode;
        integer k;
        integer slot;
        integer data_len;
        integer want_len;
        reg [31:0] crc;
        reg preamble_ok;
        reg data_ok;
        reg fcs_good;
        begin
            tx_gap = 0;
            while (tx_exp_rd < tx_exp_wr && tx_exp_mode[tx_exp_rd % SLOTS] == EXPECT_ABSENT) begin
                tx_exp_mode[tx_exp_rd % SLOTS] = 32'bx;
                tx_exp_rd = tx_exp_rd + 1;
            end
            slot = tx_exp_rd % SLOTS;
            preamble_ok = tx_got_len >= 8;
            for (k = 0; k < 7 && k < tx_got_len; k = k + 1)
                if (tx_got[k] !== 8'h55)
                    preamble_ok = 1'b0;
            if (tx_got_len >= 8 && tx_got[7] !== 8'hD5)
                preamble_ok = 1'b0;
            check(preamble_ok, "tx preamble and sfd");
            check(!tx_error_seen, "tx_er low");
            data_len = tx_got_len - 12;
            crc = 32'hFFFFFFFF;
            for (k = 8; k < tx_got_len; k = k + 1)
                crc = crc_step(crc, tx_got[k]);
            fcs_good = crc == 32'hDEBB20E3;
            check(tx_exp_rd < tx_exp_wr, "tx frame expected");
            want_len = tx_exp_len[slot] < 60 ? 60 : tx_exp_len[slot];
            data_ok = 1'b1;
            if (tx_exp_mode[slot] == EXPECT_CUT) begin
                if (data_len > want_len)
                    data_ok = 1'b0;
                check(!fcs_good, "tx cut frame has a bad fcs");
            end else begin
                if (data_len != want_len)
                    data_ok = 1'b0;
                check(fcs_good == !tx_exp_bad[slot], "tx fcs as requested");
            end
            for (k = 0; k < data_len && k < want_len; k = k + 1)
                if (tx_got[8 + k] !== (k < tx_exp_len[slot] ? tx_exp_data[slot * SLOT_BYTES + k] : 8'h00))
                    data_ok = 1'b0;
            check(data_ok, "tx frame data");
            if (!data_ok || (tx_exp_mode[slot] != EXPECT_CUT && fcs_good != !tx_exp_bad[slot]))
                $display("%0t   tx frame %0d: got %0d data bytes fcs good %b, expected %0d bytes bad %b mode %0d",
                         $time, tx_exp_rd, data_len, fcs_good, want_len, tx_exp_bad[slot], tx_exp_mode[slot]);
            if (tx_exp_mode[slot] != EXPECT_CUT && fcs_good) begin
                goods_sent      = goods_sent + 1;
                good_bytes_sent = good_bytes_sent + tx_exp_len[slot];
            end
            if (tx_exp_mode[slot] != EXPECT_CUT && tx_exp_bad[slot]) begin
                bads_sent      = bads_sent + 1;
                bad_bytes_sent = bad_bytes_sent + tx_exp_len[slot];
            end
            tx_exp_mode[slot] = 32'bx;
            tx_exp_rd = tx_exp_rd + 1;
            tx_frames = tx_frames + 1;
        end
    endtask

    reg link_rose_stopped = 1'b0;

    always @(posedge link_up)
        if (!rx_run)
            link_rose_stopped = 1'b1;

    // transmit statistics and fifo fill
    integer aborts = 0;
    integer goods = 0, good_bytes = 0, bads = 0, bad_bytes = 0;
    integer fifo_peak = 0;

    always @(posedge clk) begin
        if (tx_stat_valid === 1'b1 && tx_stat_cause == `ST_TX_ABORT)
            aborts = aborts + 1;
        if (tx_stat_valid === 1'b1 && tx_stat_cause == `ST_TX_GOOD) begin
            goods      = goods + 1;
            good_bytes = good_bytes + tx_stat_bytes;
        end
        if (tx_stat_valid === 1'b1 && tx_stat_cause == `ST_DROP_ECC) begin
            bads      = bads + 1;
            bad_bytes = bad_bytes + tx_stat_bytes;
        end
        if (tx_fifo_bytes > fifo_peak)
            fifo_peak = tx_fifo_bytes;
    end

    // testbench writer, one word per event_clk cycle while txf_ready
    task write_word(input [31:0] data, input [1:0] bytes, input sof, input eof, input bad);
        begin
            @(negedge clk);
            w_valid = 1'b1;
            w_data  = data;
            w_bytes = bytes;
            w_sof   = sof;
            w_eof   = eof;
            w_bad   = bad;
            @(posedge clk);
            while (!txf_ready)
                @(posedge clk);
        end
    endtask

    // writes words first..last-1 of frame[0..length-1]
    task write_words(input integer length, input integer first, input integer last, input bad);
        integer k;
        integer words;
        begin
            words = (length + 3) / 4;
            for (k = first; k < last; k = k + 1)
                write_word({frame[4*k+3], frame[4*k+2], frame[4*k+1], frame[4*k]},
                           k == words - 1 ? (length - 1) % 4 : 2'd3, k == 0, k == words - 1, bad);
            @(negedge clk);
            w_valid = 1'b0;
        end
    endtask

    // bounded, so a fill report that never returns to zero fails its check instead of hanging
    task wait_tx_idle;
        integer n;
        begin
            #200;
            for (n = 0; n < 300 && (tx_active || tx_fifo_bytes != 0); n = n + 1)
                #100;
            #500;
        end
    endtask

    // sequence
    integer k;
    integer words;
    real    t0;
    reg [31:0] crc;

    initial begin
        for (k = 0; k < SLOTS; k = k + 1)
            tx_exp_mode[k] = 32'bx;

        // crc of the standard check string
        crc = 32'hFFFFFFFF;
        for (k = 0; k < 9; k = k + 1)
            crc = crc_step(crc, "1" + k);
        check(~crc == 32'hCBF43926, "testbench crc check value");

        #100;
        @(negedge clk);
        rst_n = 1'b1;
        count_rst_n = 1'b1;
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        t0 = $realtime;

        // link comes up after about 1 us of clock
        wait (link_up === 1'b1);
        check($realtime - t0 > 900 && $realtime - t0 < 1600, "link up after about 1 us");
        idle(20);

        // good frames through the loopback
        send_good(60);
        send_good(61);
        send_good(62);
        send_good(63);
        send_good(64);
        send_good(100);
        send_good(333);
        send_good(1514);
        send_good(1518);

        // bad fcs, runts, rx error, oversize
        fill_frame(100);
        expect_rx(100, 3'b001, EXPECT_EXACT);
        phy_send(100, 1'b1, -1);

        fill_frame(40);
        expect_rx(40, 3'b010, EXPECT_EXACT);
        phy_send(40, 1'b0, -1);

        fill_frame(1);
        expect_rx(1, 3'b010, EXPECT_EXACT);
        phy_send(1, 1'b0, -1);

        fill_frame(200);
        expect_rx(146, 3'b100, EXPECT_EXACT);
        phy_send(200, 1'b0, 150);

        fill_frame(1600);
        expect_rx(1518, 3'b010, EXPECT_EXACT);
        phy_send(1600, 1'b0, -1);

        send_good(70);

        // receive fifo overflow: the first frame is cut, the second finds no room at all
        wait_tx_idle;
        @(negedge clk);
        loop_enable = 1'b0;
        fill_frame(1000);
        expect_rx(1000, 3'b100, EXPECT_PREFIX);
        phy_send(1000, 1'b0, -1);
        for (k = 0; k < 1000; k = k + 1)
            frame[k] = 8'h00;
        expect_rx(1, 3'b100, EXPECT_EXACT);
        fill_frame(100);
        phy_send(100, 1'b0, -1);
        @(negedge clk);
        loop_enable = 1'b1;
        idle(40);
        send_good(80);

        // receive clock stops mid-frame and comes back mid-frame
        fill_frame(1500);
        fork
            phy_send(1500, 1'b0, -1);
            begin
                #1800;
                rx_run = 1'b0;
                t0 = $realtime;
                wait (link_up === 1'b0);
                check($realtime - t0 > 900 && $realtime - t0 < 1400, "link down about 1 us after the clock stops");
                #3000;
                check(link_up === 1'b0 && !link_rose_stopped, "link stays down without clock");
                rx_run = 1'b1;
                t0 = $realtime;
                wait (link_up === 1'b1);
                check($realtime - t0 > 900 && $realtime - t0 < 1600, "link up about 1 us after the clock returns");
            end
        join
        check(rx_partials == 1, "cut frame dropped at link down");
        send_good(300);
        send_good(64);
        wait_tx_idle;

        // start level: 28 bytes of a frame wait in the fifo, the 32nd byte starts it
        @(negedge clk);
        writer_mode = 1'b1;
        fill_frame(200);
        k = tx_bytes_seen;
        write_words(200, 0, 7, 1'b0);
        #2000;
        check(tx_bytes_seen == k, "tx waits for the start level");
        write_words(200, 7, 8, 1'b0);
        t0 = $realtime;
        write_words(200, 8, 50, 1'b0);
        check(tx_start_time > t0 - 8 && tx_start_time < t0 + 100, "tx starts at the start level");
        wait_tx_idle;

        // transmit underrun: writer stalls after 600 of 800 bytes
        @(negedge clk);
        writer_mode = 1'b1;
        fill_frame(800);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_CUT;
        write_words(800, 0, 150, 1'b0);
        #8000;
        write_words(800, 150, 200, 1'b0);
        check(aborts == 1, "underrun counted by tx_abort");
        check(fifo_peak >= 256, "tx_fifo_bytes shows the fill");
        fill_frame(200);
        write_words(200, 0, 50, 1'b0);
        fill_frame(30);
        write_words(30, 0, 8, 1'b1);
        wait_tx_idle;

        // event_clk reset while a frame is on the wire
        fill_frame(1000);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_CUT;
        k = tx_bytes_seen;
        write_words(1000, 0, 250, 1'b0);
        wait (tx_bytes_seen > k + 600);
        @(negedge clk);
        rst_n = 1'b0;
        fork
            repeat (8) @(negedge clk);
            begin
                repeat (6) @(posedge tx_clk);
                stop_bytes = tx_bytes_seen;
                repeat (12) @(posedge tx_clk);
                check(tx_bytes_seen == stop_bytes, "wire stops within six tx_clk edges of an event_clk reset");
            end
        join
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        check(aborts == 2, "reset cut counted by tx_abort");
        wait (link_up === 1'b1);
        wait_tx_idle;
        fill_frame(120);
        write_words(120, 0, 30, 1'b0);
        wait_tx_idle;

        // tx_clk reset while the writer is mid-frame, short of the start level: the rest
        // is dropped, nothing is sent
        fill_frame(1000);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_ABSENT;
        write_words(1000, 0, 6, 1'b0);
        @(negedge tx_clk);
        tx_rst_n = 1'b0;
        repeat (16) @(negedge tx_clk);
        tx_rst_n = 1'b1;
        check(aborts == 2, "no abort before the writer resumes");
        write_words(1000, 6, 250, 1'b0);
        repeat (4) @(posedge clk);
        check(aborts == 3, "dropped remainder counted by tx_abort");
        fill_frame(90);
        write_words(90, 0, 23, 1'b0);
        wait_tx_idle;

        // another underrun, then a tx_clk reset with a frame on the wire and a whole frame
        // queued behind it
        fill_frame(800);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_CUT;
        write_words(800, 0, 150, 1'b0);
        #8000;
        write_words(800, 150, 200, 1'b0);
        wait_tx_idle;
        fill_frame(1000);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_CUT;
        k = tx_bytes_seen;
        write_words(1000, 0, 250, 1'b0);
        fill_frame(600);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_ABSENT;
        write_words(600, 0, 150, 1'b0);
        wait (tx_bytes_seen > k + 700);
        @(negedge tx_clk);
        tx_rst_n = 1'b0;
        repeat (16) @(negedge tx_clk);
        tx_rst_n = 1'b1;
        #1000;
        check(aborts == 6, "cut and queued frames counted at a tx_clk reset");
        fill_frame(70);
        write_words(70, 0, 18, 1'b0);
        wait_tx_idle;

        // tx_clk reset while the frame on the wire is still being written
        fill_frame(1000);
        tx_exp_mode[tx_exp_wr % SLOTS] = EXPECT_CUT;
        k = tx_bytes_seen;
        write_words(1000, 0, 200, 1'b0);
        wait (tx_bytes_seen > k + 100);
        @(negedge tx_clk);
        tx_rst_n = 1'b0;
        repeat (16) @(negedge tx_clk);
        tx_rst_n = 1'b1;
        #1000;
        write_words(1000, 200, 250, 1'b0);
        #1000;
        check(aborts == 7, "wire frame cut while written counted once");
        fill_frame(80);
        write_words(80, 0, 20, 1'b0);
        wait_tx_idle;

        // back to the loopback
        @(negedge clk);
        writer_mode = 1'b0;
        send_good(65);
        send_good(1000);
        idle(50);
        wait_tx_idle;

        check(rx_exp_rd == rx_exp_wr, "every expected rx frame seen");
        check(tx_exp_rd == tx_exp_wr, "every expected tx frame seen");
        check(aborts == 7, "tx_abort count");
        check(goods == goods_sent && good_bytes == good_bytes_sent, "tx good frames counted with their length");
        check(bads == bads_sent && bad_bytes == bad_bytes_sent, "tx requested bad fcs counted as an ECC drop");
        check(tx_fifo_bytes == 0, "transmit fifo empty");
        $display("rx frames %0d, tx frames %0d, aborts %0d, good %0d (%0d bytes), bad %0d, fifo peak %0d bytes",
                 rx_frames, tx_frames, aborts, goods, good_bytes, bads, fifo_peak);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "mac smoke test failed");
        $finish;
    end

    initial begin
        #2000000;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
