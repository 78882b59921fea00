`timescale 1ps/1ps

// RGMII-ID PHY: sends the frames of frames_p<PORT>.txt on its own receive clock and
// decodes what the gateway transmits, with a setup and hold check of TXD against TXC
module rgmii_phy #(
    parameter integer PORT       = 0,
    parameter integer T_SETUP_TX = 1200,
    parameter integer T_HOLD_TX  = 1200,
    parameter integer MAX_ERRORS = 5
) (
    output reg         rxc,
    output reg         rx_ctl,
    output reg  [3:0]  rxd,
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire [3:0]  txd,
    input  wire        check_enable,
    input  wire [31:0] observed,
    input  wire [31:0] rx_log,
    output reg         rx_done,
    output reg  [31:0] rx_frames,
    output reg  [31:0] tx_frames,
    output reg  [31:0] errors
);

    reg [8*512-1:0] folder;
    reg [63:0]      phase_fs, period_fs;
    localparam      STOPS = 128;
    reg [63:0]      stop_start [0:STOPS-1];
    reg [63:0]      stop_cycles [0:STOPS-1];
    integer         stops;

    initial begin
        rxc       = 1'b0;
        rx_ctl    = 1'b0;
        rxd       = 4'h0;
        rx_done   = 1'b0;
        rx_frames = 0;
        tx_frames = 0;
        errors    = 0;
        stops     = 0;
        phase_fs  = 64'd1000000;
        period_fs = 64'd8000000;
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
    end

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $fwrite(observed, "err phy %0d at %0.3f ns: %0s\n", PORT, $realtime / 1000.0, text);
        end
    endtask

    // clock figures and stops
    task read_setup;
        integer    fd, count, number;
        reg [63:0] first, second, third;
        reg [8*32-1:0] word, argument;
        begin
            fd = $fopen($sformatf("%0s/case.txt", folder), "r");
            if (fd == 0) begin
                $fwrite(observed, "err phy %0d: cannot open case.txt\n", PORT);
                $finish;
            end
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%s", word);
                if (count == 1 && word == "port") begin
                    count = $fscanf(fd, "%d %d %d %d", number, first, second, third);
                    if (count != 4)
                        report("unparsed port line in case.txt");
                    else if (number == PORT) begin
                        phase_fs  = second;
                        period_fs = third;
                    end
                end else if (count == 1)
                    count = $fscanf(fd, "%d", first);
            end
            $fclose(fd);

            fd = $fopen($sformatf("%0s/events.txt", folder), "r");
            if (fd == 0) begin
                $fwrite(observed, "err phy %0d: cannot open events.txt\n", PORT);
                $finish;
            end
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%s", word);
                if (count == 1 && word == "rxstop") begin
                    count = $fscanf(fd, "%d %d %d", number, first, second);
                    if (count != 3)
                        report("unparsed rxstop line in events.txt");
                    else if (number == PORT && stops == STOPS)
                        report($sformatf("more than %0d rxstop lines in events.txt", STOPS));
                    else if (number == PORT) begin
                        stop_start[stops]  = first;
                        stop_cycles[stops] = second;
                        stops = stops + 1;
                    end
                end else if (count == 1 && (word == "reset" || word == "silence")) begin
                    count = $fscanf(fd, "%s %d %d", argument, first, second);
                    if (count != 3)
                        report($sformatf("unparsed %0s line in events.txt", word));
                end else if (count == 1)
                    report("unparsed line in events.txt");
            end
            $fclose(fd);
        end
    endtask

    function stopped(input [63:0] cycle);
        integer i;
        begin
            stopped = 1'b0;
            for (i = 0; i < stops; i = i + 1)
                if (cycle >= stop_start[i] && cycle < stop_start[i] + stop_cycles[i])
                    stopped = 1'b1;
        end
    endfunction

    // edge times are products of the cycle number, so rounding never accumulates
    task wait_until_fs(input [63:0] time_fs);
        reg [63:0] time_ps;
        begin
            time_ps = (time_fs + 64'd500) / 64'd1000;
            if (time_ps > $time)
                #(time_ps - $time);
        end
    endtask

    // receive side
    reg [7:0]  frame [0:2047];
    reg [63:0] frame_serial, frame_start, frame_flags, frame_bytes;
    reg        have_frame, frame_cut, seen_stop, more;
    integer    stimulus;

    task load_frame(input [63:0] cycle);
        integer    count, index;
        reg [63:0] value;
        begin
            have_frame = 1'b0;
            count = $fscanf(stimulus, "%d %d %d %d", frame_serial, frame_start, frame_flags, frame_bytes);
            if (count == 4) begin
                if (frame_bytes > 2048) begin
                    report("frame longer than 2048 bytes in stimulus");
                    frame_bytes = 2048;
                end
                for (index = 0; index < frame_bytes; index = index + 1) begin
                    if ($fscanf(stimulus, "%h", value) != 1)
                        report("short frame line in stimulus");
                    frame[index] = value[7:0];
                end
                if (frame_flags > 1)
                    report("unknown frame flags in stimulus");
                if (frame_start < cycle)
                    report("frame starts before the previous one has ended");
                frame_cut  = frame_flags[0];
                seen_stop  = 1'b0;
                have_frame = 1'b1;
            end else begin
                if (count > 0)
                    report("unparsed line in stimulus");
                more = 1'b0;
            end
        end
    endtask

    initial begin : receive
        reg [63:0] cycle, edge_fs, quarter_fs, position;
        reg [7:0]  value;
        reg        enable;

        #0;
        read_setup;
        stimulus = $fopen($sformatf("%0s/frames_p%0d.txt", folder, PORT), "r");
        if (stimulus == 0) begin
            $fwrite(observed, "err phy %0d: cannot open frames_p%0d.txt\n", PORT, PORT);
            $finish;
        end
        more = 1'b1;
        load_frame(0);
        quarter_fs = period_fs / 4;
        cycle = 0;
        forever begin
            edge_fs = phase_fs + cycle * period_fs;

            // byte of this cycle
            value  = 8'h00;
            enable = 1'b0;
            if (have_frame && cycle >= frame_start) begin
                position = cycle - frame_start;
                if (position == 0) begin
                    $fwrite(rx_log, "%0d %0d %0.3f\n", PORT, frame_serial, edge_fs / 1.0e6);
                    rx_frames = rx_frames + 1;
                end
                if (position < 7) begin
                    value  = 8'h55;
                    enable = 1'b1;
                end else if (position == 7) begin
                    value  = 8'hd5;
                    enable = 1'b1;
                end else if (position < 8 + frame_bytes) begin
                    value  = frame[position - 8];
                    enable = 1'b1;
                end else if (frame_cut && (stopped(cycle) || !seen_stop)) begin
                    seen_stop = seen_stop || stopped(cycle);
                    value  = frame[frame_bytes - 1];
                    enable = 1'b1;
                end else if (more)
                    load_frame(cycle + 1);
                else
                    have_frame = 1'b0;
            end
            if (!have_frame && !more)
                rx_done = 1'b1;

            // data centred on both clock edges, low nibble for the rising edge
            wait_until_fs(edge_fs > quarter_fs ? edge_fs - quarter_fs : 64'd0);
            rxd    = value[3:0];
            rx_ctl = enable;
            wait_until_fs(edge_fs);
            if (!stopped(cycle))
                rxc = 1'b1;
            wait_until_fs(edge_fs + quarter_fs);
            rxd    = value[7:4];
            rx_ctl = enable;
            wait_until_fs(edge_fs + period_fs / 2);
            rxc = 1'b0;
            cycle = cycle + 1;
        end
    end

    // transmit timing against the shifted TXC
    realtime last_data_change, last_clock_edge;
    integer  clock_edges;
    reg      timing_reported;

    initial begin
        last_data_change = 0.0;
        last_clock_edge  = -1.0e9;
        clock_edges      = 0;
        timing_reported  = 1'b0;
    end

    always @(txd or tx_ctl) begin
        if (check_enable && clock_edges > 8 && $realtime - last_clock_edge < T_HOLD_TX)
            report($sformatf("TXD hold %0.0f ps after TXC", $realtime - last_clock_edge));
        last_data_change = $realtime;
    end

    always @(txc) begin
        if (check_enable && clock_edges > 8 && $realtime - last_data_change < T_SETUP_TX)
            report($sformatf("TXD setup %0.0f ps before TXC", $realtime - last_data_change));
        last_clock_edge = $realtime;
        clock_edges = clock_edges + 1;
    end

    // crc-32 of the frame check sequence
    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer    k;
        reg [31:0] c;
        begin
            c = crc ^ {24'b0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hedb88320 : (c >> 1);
            crc_byte = c;
        end
    endfunction

    // transmit decode, low nibble and TX_EN on the rising edge of TXC
    localparam IDLE = 2'd0, PREAMBLE = 2'd1, DATA = 2'd2;

    reg [7:0]  tx_bytes [0:2047];
    reg [3:0]  rise_nibble;
    reg        rise_enable;
    reg [1:0]  state;
    integer    tx_count, preamble_count, idle_count, k;
    reg [31:0] crc;
    realtime   rise_time, frame_time;

    initial begin
        state      = IDLE;
        tx_count   = 0;
        idle_count = 0;
        frame_time = 0.0;
    end

    always @(posedge txc) begin
        rise_nibble = txd;
        rise_enable = tx_ctl;
        rise_time   = $realtime;
    end

    always @(negedge txc) begin : decode
        reg [7:0] value;
        value = {txd, rise_nibble};
        if (rise_enable === 1'b1) begin
            if (tx_ctl !== 1'b1)
                report("TX_ER or unknown TX_CTL inside a frame");
            case (state)
                IDLE: begin
                    frame_time = rise_time;
                    if (tx_frames > 0 && idle_count < 12)
                        report($sformatf("interframe gap of %0d bytes", idle_count));
                    if (value == 8'h55) begin
                        state = PREAMBLE;
                        preamble_count = 1;
                    end else begin
                        report($sformatf("frame starts with %02x instead of the preamble", value));
                        state = DATA;
                    end
                    tx_count = 0;
                end
                PREAMBLE:
                    if (value == 8'h55)
                        preamble_count = preamble_count + 1;
                    else begin
                        if (value != 8'hd5 || preamble_count != 7)
                            report($sformatf("preamble of %0d bytes ended by %02x", preamble_count, value));
                        state = DATA;
                    end
                default:
                    if (tx_count < 2048) begin
                        tx_bytes[tx_count] = value;
                        tx_count = tx_count + 1;
                    end else if (tx_count == 2048) begin
                        report("transmitted frame longer than 2048 bytes");
                        tx_count = tx_count + 1;
                    end
            endcase
        end else begin
            if (state != IDLE) begin
                if (tx_count > 2048)
                    tx_count = 2048;
                crc = 32'hffffffff;
                for (k = 0; k < tx_count; k = k + 1)
                    crc = crc_byte(crc, tx_bytes[k]);
                $fwrite(observed, "tx %0d %0.3f %0d %0d", PORT, frame_time / 1000.0,
                        crc == 32'hdebb20e3 && state == DATA, tx_count);
                for (k = 0; k < tx_count; k = k + 1)
                    $fwrite(observed, " %02x", tx_bytes[k]);
                $fwrite(observed, "\n");
                tx_frames  = tx_frames + 1;
                idle_count = 0;
            end
            state = IDLE;
            if (idle_count < 1000000)
                idle_count = idle_count + 1;
        end
    end

endmodule
