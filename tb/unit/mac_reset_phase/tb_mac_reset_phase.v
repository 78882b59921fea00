`timescale 1ns / 1ps
`include "loge_defs.vh"

module tb_mac_reset_phase;

    localparam real TX_HALF    = 4.0;
    localparam real EVENT_HALF = 8.001;     // 125 ppm slow, so event_clk drifts through every tx_clk phase
    localparam real PAUSE_TIME = 1500.0;
    localparam MAX_FRAMES = 8192;
    localparam EXAMPLES   = 6;

    localparam K_NONE  = 0;
    localparam K_TX    = 1;
    localparam K_EVENT = 2;
    localparam K_BOTH  = 3;

    localparam M_CALIBRATE = 0;
    localparam M_SWEEP     = 1;
    localparam M_END       = 2;
    localparam M_UNDERRUN  = 3;
    localparam M_READ      = 4;
    localparam M_START     = 5;

    localparam C_EDGE_FIRST   = 0;      // eight edge checks, one per net
    localparam C_STOP_EDGE    = 8;
    localparam C_STOPPED      = 9;
    localparam C_FIFO_CLEARED = 10;
    localparam C_WIRE         = 11;
    localparam C_TXF_READY    = 12;
    localparam C_COUNT_TOTAL  = 13;
    localparam C_COUNT_SPLIT  = 14;
    localparam C_STAT_RECORDS = 15;
    localparam C_RECOVERY     = 16;
    localparam C_NO_RESET     = 17;
    localparam C_TRIGGER      = 18;
    localparam C_DRAIN        = 19;
    localparam C_COVERAGE     = 20;
    localparam C_CRC          = 21;
    localparam CHECKS         = 22;

    function string check_name(input integer which);
        case (which)
            0:              check_name = "edge_mac_start";
            1:              check_name = "edge_mac_end";
            2:              check_name = "edge_mac_abort";
            3:              check_name = "edge_tx_rd_valid";
            4:              check_name = "edge_tx_rd_ready";
            5:              check_name = "edge_tx_rd_data";
            6:              check_name = "edge_tx_en";
            7:              check_name = "edge_tx_byte";
            C_STOP_EDGE:    check_name = "stop_edge";
            C_STOPPED:      check_name = "stopped_in_reset";
            C_FIFO_CLEARED: check_name = "fifo_read_cleared";
            C_WIRE:         check_name = "wire_frames";
            C_TXF_READY:    check_name = "txf_ready_in_reset";
            C_COUNT_TOTAL:  check_name = "count_total";
            C_COUNT_SPLIT:  check_name = "count_split";
            C_STAT_RECORDS: check_name = "stat_records";
            C_RECOVERY:     check_name = "recovery";
            C_NO_RESET:     check_name = "no_reset_counts";
            C_TRIGGER:      check_name = "trigger";
            C_DRAIN:        check_name = "traffic_drains";
            C_COVERAGE:     check_name = "coverage";
            default:        check_name = "testbench_crc";
        endcase
    endfunction

    function string kind_name(input integer kind);
        case (kind)
            K_TX:    kind_name = "tx_clk";
            K_EVENT: kind_name = "event_clk";
            K_BOTH:  kind_name = "tx_clk and event_clk";
            default: kind_name = "no";
        endcase
    endfunction

    function string moment_name(input integer moment);
        case (moment)
            M_SWEEP:    moment_name = "sweep";
            M_END:      moment_name = "frame end";
            M_UNDERRUN: moment_name = "underrun";
            M_READ:     moment_name = "word read";
            M_START:    moment_name = "frame start";
            default:    moment_name = "calibration";
        endcase
    endfunction

    // check bookkeeping, one PASS or FAIL line per check at the end
    integer check_runs  [0:CHECKS-1];
    integer check_fails [0:CHECKS-1];
    integer edge_fails_by_kind [0:8*4-1];

    task pass(input integer which);
        check_runs[which] = check_runs[which] + 1;
    endtask

    task fail(input integer which, input string text);
        begin
            check_runs[which]  = check_runs[which] + 1;
            check_fails[which] = check_fails[which] + 1;
            if (check_fails[which] <= EXAMPLES || which == C_COUNT_TOTAL || which == C_COUNT_SPLIT)
                $display("  %0s: %0s", check_name(which), text);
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

    // the first two bytes of every frame carry its number
    function [7:0] frame_byte(input integer id, input integer index);
        reg [31:0] mix;
        begin
            mix = id * 32'h9E3779B1 + index * 32'h85EBCA6B;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h2C1B3C6D;
            mix = mix ^ (mix >> 12);
            frame_byte = index == 0 ? id[7:0] : index == 1 ? id[15:8] : mix[7:0];
        end
    endfunction

    // clocks
    reg clk = 1'b0;
    reg tx_clk = 1'b0;
    reg tx_clk90 = 1'b0;

    always #(EVENT_HALF) clk = ~clk;
    always #(TX_HALF) tx_clk = ~tx_clk;
    initial begin
        #2;
        forever #(TX_HALF) tx_clk90 = ~tx_clk90;
    end

    realtime tx_edge = -1.0;
    realtime clk_edge = -1.0;

    always @(posedge tx_clk) tx_edge = $realtime;
    always @(posedge clk) clk_edge = $realtime;

    reg rst_n = 1'b0;
    reg count_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;

    // device
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        link_up;
    wire        rxf_valid;
    wire [31:0] rxf_data;
    wire [1:0]  rxf_bytes;
    wire        rxf_sof;
    wire        rxf_eof;
    wire [2:0]  rxf_status;
    reg         txf_valid = 1'b0;
    wire        txf_ready;
    reg  [31:0] txf_data = 32'h0;
    reg  [1:0]  txf_bytes = 2'd0;
    reg         txf_sof = 1'b0;
    reg         txf_eof = 1'b0;
    reg         txf_bad = 1'b0;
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
        .rx_enable     (1'b0),
        .rgmii_rxc     (1'b0),
        .rgmii_rx_ctl  (1'b0),
        .rgmii_rxd     (4'h0),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .link_up       (link_up),
        .rxf_valid     (rxf_valid),
        .rxf_ready     (1'b0),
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
        .txf_status    ({2'b00, txf_bad}),
        .tx_fifo_bytes (tx_fifo_bytes),
        .tx_stat_valid (tx_stat_valid),
        .tx_stat_cause (tx_stat_cause),
        .tx_stat_bytes (tx_stat_bytes)
    );

    // episode state, for the messages
    integer  episode = 0;
    integer  episode_kind = K_NONE;
    integer  episode_moment = M_CALIBRATE;
    integer  episode_step = 0;
    real     episode_phase = 0.0;
    reg      watching = 1'b0;
    reg      in_reset = 1'b0;
    realtime t_assert = -1.0;
    realtime t_release = -1.0;
    realtime t_stop = -1.0;         // third tx_clk edge after the last assertion

    function string where_text(input integer dummy);
        begin
            if (in_reset)
                where_text = $sformatf("episode %0d, %0s reset asserted %.3f ns before (%0s, step %0d, phase %.2f ns)",
                                       episode, kind_name(episode_kind), $realtime - t_assert, moment_name(episode_moment),
                                       episode_step, episode_phase);
            else
                where_text = $sformatf("episode %0d (%0s, %0s reset), no reset asserted", episode,
                                       moment_name(episode_moment), kind_name(episode_kind));
        end
    endfunction

    // frames
    integer  frame_length [0:MAX_FRAMES-1];
    reg      frame_bad    [0:MAX_FRAMES-1];
    integer  frame_pause  [0:MAX_FRAMES-1];
    realtime frame_taken  [0:MAX_FRAMES-1];
    integer  frame_fate   [0:MAX_FRAMES-1];
    integer  frame_wire   [0:MAX_FRAMES-1];
    integer  next_id = 1;
    integer  write_next = 1;

    localparam FATE_NONE  = 0;
    localparam FATE_WHOLE = 1;
    localparam FATE_CUT   = 2;

    task add_frame(input integer length, input bad, input integer pause_word, output integer id);
        begin
            id = next_id;
            frame_length[id] = length;
            frame_bad[id]    = bad;
            frame_pause[id]  = pause_word;
            frame_taken[id]  = -1.0;
            frame_fate[id]   = FATE_NONE;
            frame_wire[id]   = 0;
            next_id = next_id + 1;
        end
    endtask

    // Writer in event_clk. It drops its frame when rst_n asserts, as the egress editor is reset
    // with the domain; through a tx_clk reset alone it goes on writing and its words are dropped.
    integer  writer_id = -1;
    integer  writer_word = 0;
    integer  writer_words = 0;
    realtime writer_resume = 0.0;
    reg      word_taken = 1'b0;
    integer  given = 0;
    integer  tx_low_edges = 0;

    function [7:0] padded_byte(input integer id, input integer index);
        padded_byte = index < frame_length[id] ? frame_byte(id, index) : 8'h00;
    endfunction

    always @(posedge clk) begin
        word_taken = rst_n === 1'b1 && txf_valid && txf_ready === 1'b1;
        if (word_taken && txf_sof) begin
            given = given + 1;
            frame_taken[writer_id] = $realtime;
        end
        if (watching) begin
            if (rst_n === 1'b0) begin
                if (txf_ready !== 1'b0)
                    fail(C_TXF_READY, $sformatf("txf_ready %b at %.3f ns with rst_n low, %0s", txf_ready, $realtime,
                                                where_text(0)));
                else
                    pass(C_TXF_READY);
            end
            tx_low_edges = tx_rst_n === 1'b0 ? tx_low_edges + 1 : 0;
            if (tx_low_edges >= 4) begin
                if (txf_ready !== 1'b0)
                    fail(C_TXF_READY, $sformatf("txf_ready %b at %.3f ns, event_clk edge %0d of a tx_clk reset, %0s",
                                                txf_ready, $realtime, tx_low_edges, where_text(0)));
                else
                    pass(C_TXF_READY);
            end
        end
    end

    always @(negedge clk) begin
        if (rst_n !== 1'b1) begin
            txf_valid = 1'b0;
            writer_id    = -1;
        end else begin
            if (word_taken && writer_id >= 0) begin
                writer_word = writer_word + 1;
                if (writer_word == writer_words)
                    writer_id = -1;
                else if (writer_word == frame_pause[writer_id])
                    writer_resume = $realtime + PAUSE_TIME;
            end
            // a frame meant to underrun starts on an empty fifo, so that its pause empties it
            if (writer_id < 0 && write_next < next_id && (frame_pause[write_next] == 0 || tx_fifo_bytes == 0)) begin
                writer_id       = write_next;
                write_next = write_next + 1;
                writer_word     = 0;
                writer_words    = (frame_length[writer_id] + 3) / 4;
            end
            if (writer_id >= 0 && $realtime >= writer_resume) begin
                txf_valid = 1'b1;
                txf_data  = {padded_byte(writer_id, 4 * writer_word + 3), padded_byte(writer_id, 4 * writer_word + 2),
                           padded_byte(writer_id, 4 * writer_word + 1), padded_byte(writer_id, 4 * writer_word)};
                txf_bytes = writer_word == writer_words - 1 ? (frame_length[writer_id] - 1) % 4 : 2'd3;
                txf_sof   = writer_word == 0;
                txf_eof   = writer_word == writer_words - 1;
                txf_bad   = writer_word == writer_words - 1 && frame_bad[writer_id];
            end else
                txf_valid = 1'b0;
        end
        word_taken = 1'b0;
    end

    always @(negedge rst_n) begin
        txf_valid    = 1'b0;
        writer_id       = -1;
        word_taken = 1'b0;
    end

    // nets that must change only at a rising edge of tx_clk
    task edge_change(input integer which, input string net, input [63:0] value);
        begin
            if (watching) begin
                if ($realtime != tx_edge) begin
                    fail(C_EDGE_FIRST + which, $sformatf("%0s changed to %0h at %.3f ns, %.3f ns after a tx_clk edge, %0s",
                                                         net, value, $realtime, $realtime - tx_edge, where_text(0)));
                    edge_fails_by_kind[4 * which + (in_reset ? episode_kind : 0)] =
                        edge_fails_by_kind[4 * which + (in_reset ? episode_kind : 0)] + 1;
                end else
                    pass(C_EDGE_FIRST + which);
            end
        end
    endtask

    always @(dut.mac_start)   edge_change(0, "mac_start", dut.mac_start);
    always @(dut.mac_end)     edge_change(1, "mac_end", dut.mac_end);
    always @(dut.mac_abort)   edge_change(2, "mac_abort", dut.mac_abort);
    always @(dut.tx_rd_valid) edge_change(3, "tx_rd_valid", dut.tx_rd_valid);
    always @(dut.tx_rd_ready) edge_change(4, "tx_rd_ready", dut.tx_rd_ready);
    always @(dut.tx_rd_data)  edge_change(5, "tx_rd_data", dut.tx_rd_data);
    always @(dut.tx_en)       edge_change(6, "tx_en", dut.tx_en);
    always @(dut.tx_byte)     edge_change(7, "tx_byte", dut.tx_byte);

    // Frame tracker on the MAC's output, sampled before each edge updates it. Index b is the
    // byte the MAC presented in the cycle before, so the MAC drops tx_en at index F-1.
    reg      track_on = 1'b0;
    integer  track_index = 0;
    integer  track_id = -1;
    reg [7:0] track_low = 8'h00;
    realtime track_rise = 0.0;
    reg      track_read = 1'b0;
    reg      track_rd_valid = 1'b0;
    reg      track_abort = 1'b0;
    realtime last_end = -1.0e9;
    realtime last_abort = -1.0e9;
    realtime last_read = -1.0e9;
    reg      cover_end = 1'b0;
    reg      cover_abort = 1'b0;
    reg      cover_read = 1'b0;
    reg      cover_start = 1'b0;
    realtime last_start = -1.0e9;
    event    track_tick;

    always @(posedge tx_clk) begin
        track_read     = dut.tx_rd_valid === 1'b1 && dut.tx_rd_ready === 1'b1;
        track_rd_valid = dut.tx_rd_valid === 1'b1;
        track_abort    = dut.mac_abort === 1'b1;
        if (dut.tx_en === 1'b1) begin
            if (!track_on) begin
                track_on    = 1'b1;
                track_index = 0;
                track_id    = -1;
                track_rise  = $realtime - 2.0 * TX_HALF;
            end else
                track_index = track_index + 1;
            if (track_index == 8)
                track_low = dut.tx_byte;
            if (track_index == 9) begin
                track_id = {dut.tx_byte, track_low};
                if (watching && t_stop >= 0.0 && track_rise > t_stop && track_id > 0 && track_id < next_id) begin
                    if (frame_taken[track_id] >= 0.0 && frame_taken[track_id] < t_assert)
                        fail(C_FIFO_CLEARED, $sformatf("frame %0d, first word taken at %.3f ns, started at %.3f ns after the reset of %.3f ns, %0s",
                                                       track_id, frame_taken[track_id], track_rise, t_assert, where_text(0)));
                    else
                        pass(C_FIFO_CLEARED);
                end
            end
        end else
            track_on = 1'b0;
        if (dut.mac_end === 1'b1)
            last_end = $realtime;
        if (dut.mac_start === 1'b1)
            last_start = $realtime;
        if (track_abort)
            last_abort = $realtime;
        if (track_read)
            last_read = $realtime;
        if (in_reset && $realtime - t_assert <= 40.0) begin
            cover_end   = cover_end || dut.mac_end === 1'b1;
            cover_start = cover_start || dut.mac_start === 1'b1;
            cover_abort = cover_abort || track_abort;
            cover_read  = cover_read || ($realtime - t_assert <= 24.0 && track_read);
        end
        -> track_tick;
    end

    // rgmii decoder
    reg [7:0] wire_data [0:4095];
    reg       pin_low_en = 1'b0;
    reg [3:0] pin_low = 4'h0;
    reg       wire_active = 1'b0;
    integer   wire_len = 0;
    realtime  wire_end = 0.0;
    integer   decoded = 0;
    reg       decode_whole [0:63];
    integer   decode_id [0:63];
    integer   wire_good = 0, wire_good_bytes = 0, wire_ecc = 0, wire_ecc_bytes = 0, wire_cut = 0;

    always @(posedge rgmii_txc) begin
        pin_low    = rgmii_txd;
        pin_low_en = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (pin_low_en === 1'b1) begin
            if (!wire_active) begin
                wire_active = 1'b1;
                wire_len    = 0;
            end
            if (wire_len < 4096)
                wire_data[wire_len] = {rgmii_txd, pin_low};
            wire_len = wire_len + 1;
        end else if (wire_active) begin
            wire_active = 1'b0;
            wire_end    = $realtime;
            decode_frame;
        end
    end

    task decode_frame;
        integer    k;
        integer    id;
        integer    padded;
        integer    payload;
        reg        preamble_ok;
        reg        data_ok;
        reg        fcs_ok;
        reg        whole;
        reg [31:0] crc;
        begin
            decoded = decoded + 1;
            preamble_ok = 1'b1;
            for (k = 0; k < 8 && k < wire_len; k = k + 1)
                if (wire_data[k] !== (k == 7 ? 8'hD5 : 8'h55))
                    preamble_ok = 1'b0;
            payload = wire_len > 8 ? wire_len - 8 : 0;
            crc = 32'hFFFFFFFF;
            for (k = 8; k < wire_len && k < 4096; k = k + 1)
                crc = crc_step(crc, wire_data[k]);
            fcs_ok = payload >= 4 && crc == 32'hDEBB20E3;
            id = payload >= 2 ? {wire_data[9], wire_data[8]} : -1;
            whole = 1'b0;
            if (!preamble_ok)
                fail(C_WIRE, $sformatf("frame ending at %.3f ns has a bad preamble, %0d bytes, %0s", $realtime,
                                       wire_len, where_text(0)));
            else if (id < 0) begin
                wire_cut = wire_cut + 1;
                pass(C_WIRE);
            end else if (id <= 0 || id >= next_id || frame_taken[id] < 0.0)
                fail(C_WIRE, $sformatf("frame ending at %.3f ns carries number %0d, which was never given, %0s",
                                       $realtime, id, where_text(0)));
            else begin
                // a cut frame may end in up to four bytes of a deliberately bad fcs
                padded = frame_length[id] < 60 ? 60 : frame_length[id];
                whole = payload == padded + 4;
                data_ok = payload <= padded + 4;
                for (k = 0; k < (whole ? payload : payload - 4) && k < padded; k = k + 1)
                    if (wire_data[8 + k] !== padded_byte(id, k))
                        data_ok = 1'b0;
                if (frame_fate[id] != FATE_NONE)
                    fail(C_WIRE, $sformatf("frame %0d on the wire a second time at %.3f ns, %0s", id, $realtime,
                                           where_text(0)));
                else if (whole && !(data_ok && fcs_ok == !frame_bad[id]))
                    fail(C_WIRE, $sformatf("frame %0d whole at %.3f ns with data %0s and fcs %0s (bad fcs requested %b), %0s",
                                           id, $realtime, data_ok ? "right" : "wrong", fcs_ok ? "good" : "bad",
                                           frame_bad[id], where_text(0)));
                else if (!whole && !(data_ok && !fcs_ok))
                    fail(C_WIRE, $sformatf("frame %0d cut at %0d of %0d bytes at %.3f ns with data %0s and fcs %0s, %0s",
                                           id, payload, padded + 4, $realtime, data_ok ? "right" : "wrong",
                                           fcs_ok ? "good" : "bad", where_text(0)));
                else
                    pass(C_WIRE);
                if (whole && frame_bad[id]) begin
                    wire_ecc       = wire_ecc + 1;
                    wire_ecc_bytes = wire_ecc_bytes + frame_length[id];
                end else if (whole) begin
                    wire_good       = wire_good + 1;
                    wire_good_bytes = wire_good_bytes + frame_length[id];
                end else
                    wire_cut = wire_cut + 1;
                frame_fate[id] = whole ? FATE_WHOLE : FATE_CUT;
                frame_wire[id] = payload;
            end
            decode_whole[decoded % 64] = whole;
            decode_id[decoded % 64]    = id;
        end
    endtask

    // transmit statistics
    integer  stat_good = 0, stat_good_bytes = 0, stat_ecc = 0, stat_ecc_bytes = 0, stat_abort = 0;
    realtime last_stat = 0.0;

    always @(posedge clk)
        if (watching && tx_stat_valid !== 1'b0) begin
            last_stat = $realtime;
            if (tx_stat_valid !== 1'b1)
                fail(C_STAT_RECORDS, $sformatf("tx_stat_valid %b at %.3f ns, %0s", tx_stat_valid, $realtime, where_text(0)));
            else if (tx_stat_cause == `ST_TX_GOOD) begin
                stat_good       = stat_good + 1;
                stat_good_bytes = stat_good_bytes + tx_stat_bytes;
                if (stat_good > wire_good)
                    fail(C_STAT_RECORDS, $sformatf("ST_TX_GOOD number %0d at %.3f ns before its frame left, %0s",
                                                   stat_good, $realtime, where_text(0)));
                else
                    pass(C_STAT_RECORDS);
            end else if (tx_stat_cause == `ST_DROP_ECC) begin
                stat_ecc       = stat_ecc + 1;
                stat_ecc_bytes = stat_ecc_bytes + tx_stat_bytes;
                if (stat_ecc > wire_ecc)
                    fail(C_STAT_RECORDS, $sformatf("ST_DROP_ECC number %0d at %.3f ns before its frame left, %0s",
                                                   stat_ecc, $realtime, where_text(0)));
                else
                    pass(C_STAT_RECORDS);
            end else if (tx_stat_cause == `ST_TX_ABORT) begin
                stat_abort = stat_abort + 1;
                if (tx_stat_bytes != 11'd0)
                    fail(C_STAT_RECORDS, $sformatf("ST_TX_ABORT with %0d bytes at %.3f ns, %0s", tx_stat_bytes,
                                                   $realtime, where_text(0)));
                else
                    pass(C_STAT_RECORDS);
            end else
                fail(C_STAT_RECORDS, $sformatf("cause %0d at %.3f ns, %0s", tx_stat_cause, $realtime, where_text(0)));
        end

    // stop of the MAC after an assertion
    reg      stop_armed = 1'b0;
    realtime stop_fall = -1.0;

    always @(negedge dut.tx_en)
        if (stop_armed) begin
            stop_fall  = $realtime;
            stop_armed = 1'b0;
        end

    // coverage of the assertion moments, by reset kind
    integer cover_mid   [0:3];
    integer cover_ends  [0:3];
    integer cover_aborts [0:3];
    integer cover_reads [0:3];
    integer cover_starts [0:3];
    integer count_fail_matrix [0:23];
    integer underrun_delay = -1;
    integer start_gap = -1;

    task wait_trigger(input integer moment, input integer target, output reg found);
        integer n;
        begin
            found = 1'b0;
            n = 0;
            while (!found && n < 5000) begin
                @(track_tick);
                n = n + 1;
                if (track_on && track_id == target)
                    case (moment)
                        M_UNDERRUN: found = track_index >= 10 && !track_rd_valid;
                        M_READ:     found = track_index >= 40 && track_read;
                        default:    found = track_index == 10;
                    endcase
            end
        end
    endtask

    // asserts the reset at the current time, checks the stop edge by edge, and releases it
    task apply_reset(input integer kind, input real duration, input realtime edge_time);
        integer  n;
        integer  index;
        integer  scan;
        integer  first_edge;
        integer  number;
        reg      coincident;
        realtime edge_at [1:6];
        begin
            if ((kind & K_EVENT) && ($realtime - clk_edge < 0.005 || clk_edge + 2.0 * EVENT_HALF - $realtime < 0.005))
                #0.01;
            coincident = $realtime == edge_time;
            first_edge = coincident ? 1 : 2;
            t_assert   = $realtime;
            t_release  = -1.0;
            t_stop     = -1.0;
            number     = decoded;
            stop_fall  = -1.0;
            stop_armed = 1'b1;
            in_reset   = 1'b1;
            cover_end   = $realtime - last_end <= 40.0;
            cover_start = $realtime - last_start <= 40.0;
            cover_abort = $realtime - last_abort <= 40.0;
            cover_read  = $realtime - last_read <= 24.0;
            if (dut.tx_en === 1'b1)
                cover_mid[kind] = cover_mid[kind] + 1;
            if (kind & K_TX)
                tx_rst_n = 1'b0;
            if (kind & K_EVENT)
                rst_n = 1'b0;

            n = 0;
            while ($realtime < t_assert + duration || n < 6) begin
                @(posedge tx_clk);
                n = n + 1;
                if (n <= 6)
                    edge_at[n] = $realtime;
                #0.1;
                if (n >= 3) begin
                    if (n == 3)
                        t_stop = edge_at[3];
                    if (dut.tx_en !== 1'b0 || dut.mac_start !== 1'b0)
                        fail(C_STOPPED, $sformatf("tx_en %b mac_start %b after tx_clk edge %0d of the reset, %0s",
                                                  dut.tx_en, dut.mac_start, n, where_text(0)));
                    else
                        pass(C_STOPPED);
                    if (dut.tx_rd_valid !== 1'b0)
                        fail(C_FIFO_CLEARED, $sformatf("tx_rd_valid %b after tx_clk edge %0d of the reset, %0s",
                                                       dut.tx_rd_valid, n, where_text(0)));
                    else
                        pass(C_FIFO_CLEARED);
                end
                // by the sixth edge the decoder has seen the frame that tx_en ended
                if (n == 6 && stop_fall >= 0.0) begin
                    index = -1;
                    if (coincident && stop_fall == t_assert)
                        index = 0;
                    for (scan = 1; scan <= 6; scan = scan + 1)
                        if (edge_at[scan] == stop_fall)
                            index = scan;
                    if (index < 0)
                        fail(C_STOP_EDGE, $sformatf("tx_en fell %.3f ns after the assertion, not at a tx_clk edge, %0s",
                                                    stop_fall - t_assert, where_text(0)));
                    else if (index > 3)
                        fail(C_STOP_EDGE, $sformatf("tx_en fell at tx_clk edge %0d after the assertion, %0s", index,
                                                    where_text(0)));
                    else if (index < first_edge && !(decoded > number && (decode_whole[(number + 1) % 64] ||
                             (decode_id[(number + 1) % 64] > 0 && frame_pause[decode_id[(number + 1) % 64]] != 0))))
                        fail(C_STOP_EDGE, $sformatf("frame cut at tx_clk edge %0d after the assertion (0 is the edge it coincided with), %0s",
                                                    index, where_text(0)));
                    else
                        pass(C_STOP_EDGE);
                end
            end
            stop_armed = 1'b0;

            if (kind & K_TX) begin
                #0.9;
                tx_rst_n = 1'b1;
            end
            if (kind & K_EVENT) begin
                @(posedge clk);
                #1.0;
                rst_n = 1'b1;
            end
            t_release = $realtime;
            in_reset  = 1'b0;
            if (cover_end)
                cover_ends[kind] = cover_ends[kind] + 1;
            if (cover_start)
                cover_starts[kind] = cover_starts[kind] + 1;
            if (cover_abort)
                cover_aborts[kind] = cover_aborts[kind] + 1;
            if (cover_read)
                cover_reads[kind] = cover_reads[kind] + 1;
        end
    endtask

    // bounded, so that traffic which never drains fails its check instead of hanging
    task wait_quiet;
        integer n;
        begin
            n = 0;
            while ((write_next < next_id || writer_id >= 0 || tx_fifo_bytes != 0 || track_on || wire_active) && n < 1000) begin
                #100;
                n = n + 1;
            end
            while (($realtime - last_stat < 2000.0 || $realtime - wire_end < 2000.0) && n < 1000) begin
                #100;
                n = n + 1;
            end
            if (n >= 1000)
                fail(C_DRAIN, $sformatf("writer %0d of %0d, fifo %0d bytes, wire %b, %0s", write_next, next_id,
                                        tx_fifo_bytes, track_on, where_text(0)));
            else
                pass(C_DRAIN);
        end
    endtask

    task show_episode(input integer first, input integer counted_good, input integer counted_ecc,
                      input integer counted_abort, input integer episode_given);
        integer id;
        string  taken;
        string  fate;
        begin
            $display("    episode %0d: %0s reset, %0s, step %0d, phase %.2f ns, asserted %.3f ns, released %.3f ns",
                     episode, kind_name(episode_kind), moment_name(episode_moment), episode_step, episode_phase, t_assert, t_release);
            $display("    given %0d, counted good %0d ecc %0d abort %0d", episode_given, counted_good, counted_ecc,
                     counted_abort);
            for (id = first; id < next_id; id = id + 1) begin
                taken = "never taken";
                if (frame_taken[id] >= 0.0)
                    taken = $sformatf("taken at %.3f ns", frame_taken[id]);
                fate = "none";
                if (frame_fate[id] == FATE_WHOLE)
                    fate = "whole";
                else if (frame_fate[id] == FATE_CUT)
                    fate = $sformatf("cut after %0d bytes", frame_wire[id]);
                $display("    frame %0d: %0d bytes%0s%0s, first word %0s, wire %0s", id, frame_length[id],
                         frame_bad[id] ? ", bad fcs requested" : "", frame_pause[id] != 0 ? ", writer pauses" : "",
                         taken, fate);
            end
        end
    endtask

    function integer end_length(input integer index);
        case (index % 6)
            0:       end_length = 60;
            1:       end_length = 64;
            2:       end_length = 61;
            3:       end_length = 100;
            4:       end_length = 47;
            default: end_length = 75;
        endcase
    endfunction

    task run_episode(input integer kind, input integer moment, input integer step, input real phase);
        integer  first;
        integer  target;
        integer  id;
        integer  wait_edges;
        integer  given_start, good_start, good_bytes_start, ecc_start, ecc_bytes_start, abort_start;
        integer  wire_good_start, wire_good_bytes_start, wire_ecc_start, wire_ecc_bytes_start;
        integer  counted_good, counted_ecc, counted_abort, episode_given;
        integer  expect_abort, expect_good, expect_ecc, n;
        integer  padded;
        reg      found;
        reg      ok;
        realtime edge_time;
        begin
            episode   = episode + 1;
            episode_kind   = kind;
            episode_moment = moment;
            episode_step   = step;
            episode_phase  = phase;
            given_start = given;
            good_start = stat_good;
            good_bytes_start = stat_good_bytes;
            ecc_start = stat_ecc;
            ecc_bytes_start = stat_ecc_bytes;
            abort_start = stat_abort;
            wire_good_start = wire_good;
            wire_good_bytes_start = wire_good_bytes;
            wire_ecc_start = wire_ecc;
            wire_ecc_bytes_start = wire_ecc_bytes;
            first = next_id;

            // traffic at line rate
            case (moment)
                M_END, M_START: begin
                    add_frame(200, 1'b0, 0, id);
                    add_frame(end_length(step + 4 + kind), (step + kind) % 3 == 0, 0, target);
                    add_frame(64, 1'b0, 0, id);
                    add_frame(100, 1'b1, 0, id);
                end
                M_UNDERRUN: begin
                    add_frame(100, 1'b0, 0, id);
                    add_frame(400, 1'b0, 16, target);
                    add_frame(64, 1'b0, 0, id);
                    add_frame(100, 1'b1, 0, id);
                end
                default: begin
                    add_frame(300, 1'b0, 0, id);
                    add_frame(500, 1'b0, 0, target);
                    add_frame(64, 1'b0, 0, id);
                    add_frame(100, 1'b1, 0, id);
                    add_frame(61, 1'b0, 0, id);
                    add_frame(200, 1'b0, 0, id);
                end
            endcase

            wait_trigger(moment == M_UNDERRUN || moment == M_READ ? moment : M_SWEEP, target, found);
            if (found && moment == M_START && kind != K_NONE && start_gap < 0) begin
                fail(C_TRIGGER, "no frame start measured without a reset");
                found = 1'b0;
            end
            if (!found)
                fail(C_TRIGGER, $sformatf("frame %0d never reached its trigger, %0s", target, where_text(0)));
            else
                pass(C_TRIGGER);

            // the target drops tx_en padded + 1 edges after its byte 10
            padded = frame_length[target] < 60 ? 60 : frame_length[target];

            // edges from the fall of tx_en to the next frame, which follows the target at line rate
            if (found && kind == K_NONE && moment == M_END) begin
                n = 0;
                while (!(track_on && track_index == 0) && n < 2000) begin
                    @(track_tick);
                    n = n + 1;
                end
                start_gap = track_on && track_index == 0 ? n - padded - 1 : -1;
            end

            if (found && kind == K_NONE && moment == M_UNDERRUN) begin
                n = 0;
                while (!track_abort && n < 50) begin
                    @(track_tick);
                    n = n + 1;
                end
                underrun_delay = track_abort ? n : -1;
            end

            if (found && kind != K_NONE) begin
                case (moment)
                    M_END:   wait_edges = padded + 1 + step;
                    M_START: wait_edges = padded + start_gap + step;
                    default: wait_edges = step;
                endcase
                edge_time = $realtime;
                repeat (wait_edges) begin
                    @(posedge tx_clk);
                    edge_time = $realtime;
                end
                #(phase);
                apply_reset(kind, episode % 3 == 0 ? 1000.0 : 640.0, edge_time);
            end

            // traffic offered from the first cycle after the release
            add_frame(90, 1'b0, 0, id);
            add_frame(70, 1'b1, 0, id);
            wait_quiet;

            counted_good  = stat_good - good_start;
            counted_ecc   = stat_ecc - ecc_start;
            counted_abort = stat_abort - abort_start;
            episode_given = given - given_start;

            if (counted_good + counted_ecc + counted_abort != episode_given) begin
                fail(C_COUNT_TOTAL, $sformatf("episode %0d: %0d frames given, %0d counted, %0s reset, %0s, step %0d, phase %.2f ns",
                                              episode, episode_given, counted_good + counted_ecc + counted_abort,
                                              kind_name(kind), moment_name(moment), step, phase));
                if (check_fails[C_COUNT_TOTAL] <= 3)
                    show_episode(first, counted_good, counted_ecc, counted_abort, episode_given);
                count_fail_matrix[6 * kind + moment] = count_fail_matrix[6 * kind + moment] + 1;
            end else
                pass(C_COUNT_TOTAL);

            ok = counted_good == wire_good - wire_good_start && stat_good_bytes - good_bytes_start == wire_good_bytes - wire_good_bytes_start &&
                 counted_ecc == wire_ecc - wire_ecc_start && stat_ecc_bytes - ecc_bytes_start == wire_ecc_bytes - wire_ecc_bytes_start;
            if (!ok) begin
                fail(C_COUNT_SPLIT, $sformatf("episode %0d: good %0d (%0d bytes) and ecc %0d (%0d bytes) counted, wire showed %0d (%0d bytes) and %0d (%0d bytes)",
                                              episode, counted_good, stat_good_bytes - good_bytes_start, counted_ecc,
                                              stat_ecc_bytes - ecc_bytes_start, wire_good - wire_good_start,
                                              wire_good_bytes - wire_good_bytes_start, wire_ecc - wire_ecc_start,
                                              wire_ecc_bytes - wire_ecc_bytes_start));
                if (check_fails[C_COUNT_SPLIT] <= 3)
                    show_episode(first, counted_good, counted_ecc, counted_abort, episode_given);
            end else
                pass(C_COUNT_SPLIT);

            if (kind != K_NONE)
                for (id = first; id < next_id; id = id + 1)
                    if (frame_taken[id] > t_release) begin
                        if (frame_fate[id] != FATE_WHOLE && frame_pause[id] == 0)
                            fail(C_RECOVERY, $sformatf("frame %0d taken %.3f ns after the release was not sent whole, %0s",
                                                       id, frame_taken[id] - t_release, where_text(0)));
                        else
                            pass(C_RECOVERY);
                    end

            if (kind == K_NONE) begin
                expect_abort = 0;
                expect_good = 0;
                expect_ecc = 0;
                ok = 1'b1;
                for (id = first; id < next_id; id = id + 1) begin
                    if (frame_pause[id] != 0)
                        expect_abort = expect_abort + 1;
                    else if (frame_bad[id])
                        expect_ecc = expect_ecc + 1;
                    else
                        expect_good = expect_good + 1;
                    if (frame_fate[id] != (frame_pause[id] != 0 ? FATE_CUT : FATE_WHOLE))
                        ok = 1'b0;
                end
                if (!ok || counted_good != expect_good || counted_ecc != expect_ecc || counted_abort != expect_abort ||
                    episode_given != next_id - first) begin
                    fail(C_NO_RESET, $sformatf("%0s without a reset: good %0d ecc %0d abort %0d counted, %0d %0d %0d expected",
                                               moment_name(moment), counted_good, counted_ecc, counted_abort,
                                               expect_good, expect_ecc, expect_abort));
                    show_episode(first, counted_good, counted_ecc, counted_abort, episode_given);
                end else
                    pass(C_NO_RESET);
            end
        end
    endtask

    // sequence
    integer  k, j, kind;
    integer  passed = 0;
    integer  failed = 0;
    reg [31:0] crc;
    real     phases [0:19];

    task finish_report;
        integer c;
        begin
            for (c = 0; c < CHECKS; c = c + 1) begin
                if (check_runs[c] == 0) begin
                    failed = failed + 1;
                    $display("FAIL %0s: never ran", check_name(c));
                end else if (check_fails[c] != 0) begin
                    failed = failed + 1;
                    if (c < C_STOP_EDGE)
                        $display("FAIL %0s: %0d of %0d changes off a tx_clk edge (%0d without a reset, %0d in a tx_clk reset, %0d in an event_clk reset, %0d in both)",
                                 check_name(c), check_fails[c], check_runs[c], edge_fails_by_kind[4 * c],
                                 edge_fails_by_kind[4 * c + 1], edge_fails_by_kind[4 * c + 2], edge_fails_by_kind[4 * c + 3]);
                    else
                        $display("FAIL %0s: %0d of %0d failed", check_name(c), check_fails[c], check_runs[c]);
                end else begin
                    passed = passed + 1;
                    $display("PASS %0s: %0d checked", check_name(c), check_runs[c]);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
        end
    endtask

    initial begin
        for (k = 0; k < CHECKS; k = k + 1) begin
            check_runs[k]  = 0;
            check_fails[k] = 0;
        end
        for (k = 0; k < 32; k = k + 1)
            edge_fails_by_kind[k] = 0;
        for (k = 0; k < 24; k = k + 1)
            count_fail_matrix[k] = 0;
        for (k = 0; k < 4; k = k + 1) begin
            cover_mid[k]     = 0;
            cover_ends[k]    = 0;
            cover_aborts[k]  = 0;
            cover_reads[k]   = 0;
            cover_starts[k]  = 0;
        end
        for (k = 0; k < 16; k = k + 1)
            phases[k] = 0.5 * k;
        phases[16] = 0.1;
        phases[17] = 0.25;
        phases[18] = 7.75;
        phases[19] = 7.9;

        // crc of the standard check string
        crc = 32'hFFFFFFFF;
        for (k = 0; k < 9; k = k + 1)
            crc = crc_step(crc, "1" + k);
        if (~crc == 32'hCBF43926)
            pass(C_CRC);
        else
            fail(C_CRC, $sformatf("crc of 123456789 is %h", ~crc));

        // configuration
        #100;
        @(negedge clk);
        count_rst_n = 1'b1;
        rst_n = 1'b1;
        @(posedge tx_clk);
        #1.0;
        tx_rst_n = 1'b1;
        #500;
        watching = 1'b1;

        // no reset, one batch of each shape
        run_episode(K_NONE, M_SWEEP, 0, 0.0);
        run_episode(K_NONE, M_END, 0, 0.0);
        run_episode(K_NONE, M_UNDERRUN, 0, 0.0);
        $display("underrun: mac_abort %0d tx_clk cycles after tx_rd_valid fell mid-frame", underrun_delay);
        $display("frame start: tx_en of the next frame seen %0d tx_clk edges after tx_en fell", start_gap);

        // phase sweep, mid-frame and in the gap
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1)
            for (k = 0; k < 20; k = k + 1)
                run_episode(kind, M_SWEEP, (37 * k + 101 * kind) % 515, phases[k]);

        // around the end of a frame, step in tx_clk cycles from the edge at which tx_en falls
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1)
            for (j = -4; j <= 3; j = j + 1)
                for (k = 0; k < 4; k = k + 1)
                    run_episode(kind, M_END, j, phases[(4 * k + 2 * j + 8 + kind) % 16]);

        // around the start of the next frame, step in cycles from the edge at which tx_en rises
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1)
            for (j = -4; j <= 3; j = j + 1)
                for (k = 0; k < 2; k = k + 1)
                    run_episode(kind, M_START, j, phases[(8 * k + 5 * j + 20 + kind) % 16]);

        // around an underrun, step in cycles from the edge at which the read side ran empty
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1)
            for (j = 0; j <= 11; j = j + 1)
                for (k = 0; k < 2; k = k + 1)
                    run_episode(kind, M_UNDERRUN, j, phases[(8 * k + 3 * j + kind) % 16]);

        // around a word read, step in cycles from a read handshake
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1)
            for (j = 0; j <= 3; j = j + 1)
                for (k = 0; k < 4; k = k + 1)
                    run_episode(kind, M_READ, j, phases[(4 * k + j + kind) % 16]);

        // a last batch without a reset
        run_episode(K_NONE, M_SWEEP, 0, 0.0);

        $display("episodes %0d, frames %0d given, %0d on the wire whole and good, %0d whole with a requested bad fcs, %0d cut",
                 episode, given, wire_good, wire_ecc, wire_cut);
        $display("counted: good %0d (%0d bytes), ecc %0d (%0d bytes), abort %0d",
                 stat_good, stat_good_bytes, stat_ecc, stat_ecc_bytes, stat_abort);
        for (kind = K_TX; kind <= K_BOTH; kind = kind + 1) begin
            $display("%0s reset: %0d asserted mid-frame, %0d near a frame end, %0d near a frame start, %0d near an underrun, %0d near a word read",
                     kind_name(kind), cover_mid[kind], cover_ends[kind], cover_starts[kind], cover_aborts[kind],
                     cover_reads[kind]);
            $display("  count_total failures: sweep %0d, frame end %0d, frame start %0d, underrun %0d, word read %0d",
                     count_fail_matrix[6 * kind + M_SWEEP], count_fail_matrix[6 * kind + M_END],
                     count_fail_matrix[6 * kind + M_START], count_fail_matrix[6 * kind + M_UNDERRUN],
                     count_fail_matrix[6 * kind + M_READ]);
            if (cover_mid[kind] >= 20 && cover_ends[kind] >= 8 && cover_starts[kind] >= 4 && cover_aborts[kind] >= 4 &&
                cover_reads[kind] >= 20)
                pass(C_COVERAGE);
            else
                fail(C_COVERAGE, $sformatf("%0s reset reached too few moments", kind_name(kind)));
        end

        finish_report;
        if (failed != 0)
            $fatal(1, "mac reset phase test failed");
        $finish;
    end

    initial begin
        #20000000;
        fail(C_DRAIN, "time-out");
        finish_report;
        $fatal(1, "time-out");
    end

endmodule
