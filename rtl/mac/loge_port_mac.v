`include "loge_defs.vh"

module loge_port_mac #(
    parameter RX_FIFO_ADDR_WIDTH = 6,
    parameter TX_FIFO_ADDR_WIDTH = 9,
    parameter TX_START_BYTES     = 32,
    parameter LINK_QUIET_CYCLES  = 63,
    parameter LINK_STEADY_CYCLES = 63
) (
    input  wire        clk,
    // rst_n also reaches the frame accounting through a synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // frame accounting, a synchronous reset at configuration only, so that it outlives rst_n
    input  wire        count_rst_n,
    input  wire        tx_clk,
    input  wire        tx_clk90,
    input  wire        tx_rst_n,
    // 0 holds the receive domain in reset whatever the link
    input  wire        rx_enable,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    // link_up also drives the asynchronous reset of the receive domain
    /* verilator lint_off SYNCASYNCNET */
    output wire        link_up,
    /* verilator lint_on SYNCASYNCNET */
    output wire        rxf_valid,
    input  wire        rxf_ready,
    output wire [31:0] rxf_data,
    output wire [1:0]  rxf_bytes,
    output wire        rxf_sof,
    output wire        rxf_eof,
    output wire [2:0]  rxf_status,
    input  wire        txf_valid,
    output wire        txf_ready,
    input  wire [31:0] txf_data,
    input  wire [1:0]  txf_bytes,
    input  wire        txf_sof,
    input  wire        txf_eof,
    // only bit 0 has a meaning on transmit
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  txf_status,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] tx_fifo_bytes,
    // the fate of every frame given to the transmit fifo, once
    output reg         tx_stat_valid,
    output reg  [4:0]  tx_stat_cause,
    output reg  [10:0] tx_stat_bytes
);

    wire rx_clk = rgmii_rxc;

    // clock presence
    loge_mac_link #(
        .QUIET_CYCLES  (LINK_QUIET_CYCLES),
        .STEADY_CYCLES (LINK_STEADY_CYCLES)
    ) link (
        .clk     (clk),
        .rst_n   (rst_n),
        .rx_clk  (rx_clk),
        .link_up (link_up)
    );

    // Receive resets: both fifo sides are held while the link is down or receive is off.
    // The read side is held synchronously from the edge at which link_up or rx_enable
    // falls, before the write side's cleared pointer can cross, and released a cycle
    // after both are high.
    /* verilator lint_off SYNCASYNCNET */
    wire rx_arst_n = link_up & rx_enable;
    /* verilator lint_on SYNCASYNCNET */
    wire rx_rst_n;
    reg  rx_run;

    loge_reset_sync rx_reset (.clk(rx_clk), .arst_n(rx_arst_n), .rst_n(rx_rst_n));

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rx_run <= 1'b0;
        else
            rx_run <= rx_arst_n;

    // receive pins, the phy delays rgmii_rxc so data is centred on both edges
    wire [4:0] rx_pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rx_rise;
    wire [4:0] rx_fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : rx_ddr
            loge_mac_iddr pin (.clk(rx_clk), .d(rx_pins[i]), .q_rise(rx_rise[i]), .q_fall(rx_fall[i]));
        end
    endgenerate

    reg       rx_dv;
    reg       rx_er;
    reg [7:0] rx_byte;

    always @(posedge rx_clk) begin
        rx_dv   <= rx_rise[4];
        rx_er   <= rx_rise[4] ^ rx_fall[4];
        rx_byte <= {rx_fall[3:0], rx_rise[3:0]};
    end

    // A second register stage before the receive MAC. The first stays beside the
    // pins, while the placer draws the MAC toward its FIFO and the frame path; without
    // this stage the wire between them lay inside the MAC's longest path, up to 31 rows
    // of it (runs/pnr/run20.rst). Each byte reaches the MAC one rx_clk cycle later.
    reg       rx_stage_dv;
    reg       rx_stage_er;
    reg [7:0] rx_stage_byte;

    always @(posedge rx_clk) begin
        rx_stage_dv   <= rx_dv;
        rx_stage_er   <= rx_er;
        rx_stage_byte <= rx_byte;
    end

    // receive mac and fifo
    wire                        rx_wr_valid;
    wire [38:0]                 rx_wr_data;
    wire [RX_FIFO_ADDR_WIDTH:0] rx_wr_level;
    wire [38:0]                 rx_word;

    loge_mac_rx #(.FIFO_ADDR_WIDTH(RX_FIFO_ADDR_WIDTH)) rx_mac (
        .clk      (rx_clk),
        .rst_n    (rx_rst_n),
        .rx_dv    (rx_stage_dv),
        .rx_er    (rx_stage_er),
        .rx_data  (rx_stage_byte),
        .wr_valid (rx_wr_valid),
        .wr_data  (rx_wr_data),
        .wr_level (rx_wr_level)
    );

    loge_mac_rx_fifo #(.WIDTH(39), .ADDR_WIDTH(RX_FIFO_ADDR_WIDTH)) rx_fifo (
        .wr_clk   (rx_clk),
        .wr_rst_n (rx_rst_n),
        .wr_valid (rx_wr_valid),
        .wr_data  (rx_wr_data),
        .wr_level (rx_wr_level),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_run   (rx_run && rx_arst_n),
        .rd_valid (rxf_valid),
        .rd_ready (rxf_ready),
        .rd_data  (rx_word)
    );

    assign rxf_data   = rx_word[31:0];
    assign rxf_bytes  = rx_word[33:32];
    assign rxf_sof    = rx_word[34];
    assign rxf_eof    = rx_word[35];
    assign rxf_status = rx_word[38:36];

    // Transmit resets: a reset of either domain clears both fifo sides and stops the mac.
    // Both sides take it as a synchronous clear from a copy, the event_clk side as tx_run
    // and the fifo read side and the mac as txr_rst_n, so that the mac's pulses and the
    // read handshake, which the frame accounting samples, change only at tx_clk edges.
    /* verilator lint_off SYNCASYNCNET */
    wire tx_arst_n = rst_n & tx_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire tx_run;
    wire txr_rst_n;

    loge_reset_copy tx_copy  (.clk(clk),    .arst_n(tx_arst_n), .rst_n(tx_run));
    loge_reset_copy txr_copy (.clk(tx_clk), .arst_n(tx_arst_n), .rst_n(txr_rst_n));

    // tx_clk state that outlives both resets, the frame count and the underrun handshake,
    // cleared synchronously at configuration
    wire txe_rst_n;

    loge_reset_copy count_copy (.clk(tx_clk), .arst_n(count_rst_n), .rst_n(txe_rst_n));

    // after a fifo reset the words up to the next frame start are taken and dropped
    reg  hunting;
    wire txf_take = txf_valid && txf_ready;
    wire txf_keep = txf_valid && (!hunting || txf_sof);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hunting <= 1'b1;
        else if (!tx_run || (txf_take && txf_sof))
            hunting <= !tx_run;

    // transmit fifo
    wire                        tx_rd_valid;
    wire                        tx_rd_ready;
    wire [35:0]                 tx_rd_data;
    wire [TX_FIFO_ADDR_WIDTH:0] tx_rd_level;
    wire [TX_FIFO_ADDR_WIDTH:0] tx_wr_level;
    wire                        tx_frame_ready;
    wire                        tx_skip;

    loge_mac_tx_fifo #(.ADDR_WIDTH(TX_FIFO_ADDR_WIDTH), .EOF_BIT(32)) tx_fifo (
        .wr_clk         (clk),
        .wr_rst_n       (rst_n),
        .wr_run         (tx_run),
        .wr_valid       (txf_keep),
        .wr_ready       (txf_ready),
        .wr_data        ({txf_status[0], txf_bytes, txf_eof, txf_data}),
        .wr_level       (tx_wr_level),
        .rd_clk         (tx_clk),
        .rd_rst_n       (txr_rst_n),
        .rd_valid       (tx_rd_valid),
        .rd_ready       (tx_rd_ready),
        .rd_data        (tx_rd_data),
        .rd_level       (tx_rd_level),
        .rd_frame_ready (tx_frame_ready),
        .rd_skip        (tx_skip)
    );

    assign tx_fifo_bytes = {{(13 - TX_FIFO_ADDR_WIDTH){1'b0}}, tx_wr_level, 2'b00};

    // transmit mac
    wire       mac_abort;
    wire       mac_start;
    wire       mac_end;
    wire       tx_en;
    wire [7:0] tx_byte;

    // the fifo level leaves out the two words in its read registers
    localparam [TX_FIFO_ADDR_WIDTH:0] TX_START_LEVEL = TX_START_BYTES / 4 - 2;

    loge_mac_tx #(
        .LEVEL_WIDTH (TX_FIFO_ADDR_WIDTH + 1),
        .START_WORDS (TX_START_LEVEL)
    ) tx_mac (
        .clk              (tx_clk),
        .rst_n            (txr_rst_n),
        .fifo_valid       (tx_rd_valid),
        .fifo_ready       (tx_rd_ready),
        .fifo_data        (tx_rd_data),
        .fifo_frame_ready (tx_frame_ready),
        .fifo_level       (tx_rd_level),
        .fifo_skip        (tx_skip),
        .abort            (mac_abort),
        .frame_start      (mac_start),
        .frame_end        (mac_end),
        .tx_en            (tx_en),
        .tx_data          (tx_byte)
    );

    // transmit pins, rgmii_txc from tx_clk90 lags the data by a quarter period
    generate
        for (i = 0; i < 4; i = i + 1) begin : tx_ddr
            loge_mac_oddr pin (.clk(tx_clk), .d_rise(tx_byte[i]), .d_fall(tx_byte[i + 4]), .q(rgmii_txd[i]));
        end
    endgenerate

    loge_mac_oddr tx_ctl_ddr (.clk(tx_clk),   .d_rise(tx_en), .d_fall(tx_en), .q(rgmii_tx_ctl));
    loge_mac_oddr txc_ddr    (.clk(tx_clk90), .d_rise(1'b1),  .d_fall(1'b0),  .q(rgmii_txc));

    // frames that left the wire, whole or by underrun, each with a record of its length
    // and whether it left with a good fcs, a requested bad one or an underrun
    localparam FRAME_W = TX_FIFO_ADDR_WIDTH + 1;

    localparam [1:0] LEFT_UNDERRUN = 2'd0;
    localparam [1:0] LEFT_GOOD     = 2'd1;
    localparam [1:0] LEFT_BAD      = 2'd2;

    reg                on_wire;
    reg                tx_stopped;
    reg                tx_stopped_last;
    reg                stop_toggle;
    reg  [FRAME_W-1:0] finished_bin;
    reg  [FRAME_W-1:0] finished_gray;
    wire [FRAME_W-1:0] finished_next = finished_bin + 1'b1;
    reg  [10:0]        wire_bytes;
    reg                wire_bad;
    wire               word_taken = tx_rd_valid && tx_rd_ready;

    // the taken word's handshake and tail bits, one cycle late: the byte count follows
    // the frame records, which the event_clk reader draws away from the transmit MAC, and
    // a register here keeps the FIFO's read handshake off that wire. The count is read at
    // the end of the frame, at least five cycles after its last word is taken (four FCS
    // bytes and the last word's bytes), and cleared at the start, seven cycles before the
    // first word is taken, so the late count is the same at every read.
    reg                taken_late;
    reg  [3:0]         tail_late;

    always @(posedge tx_clk)
        if (!txe_rst_n) begin
            taken_late <= 1'b0;
            tail_late  <= 4'd0;
        end else begin
            taken_late <= word_taken;
            tail_late  <= tx_rd_data[35:32];
        end

`ifdef SIMULATION
    always @(posedge tx_clk)
        if (txe_rst_n && taken_late && (mac_start || (on_wire && (mac_end || mac_abort))))
            $error("loge_port_mac: byte count read or cleared with a taken word still to add");
`endif

    // The mac is cleared at the first edge that sees txr_rst_n low, which is also the last
    // edge at which the finished count can move. The stop toggle changes one edge later and
    // tells the event_clk side that the count is final for this reset.
    always @(posedge tx_clk)
        if (!txe_rst_n) begin
            tx_stopped      <= 1'b0;
            tx_stopped_last <= 1'b0;
            stop_toggle     <= 1'b0;
        end else begin
            tx_stopped      <= !txr_rst_n;
            tx_stopped_last <= tx_stopped;
            if (tx_stopped && !tx_stopped_last)
                stop_toggle <= !stop_toggle;
        end

    always @(posedge tx_clk)
        if (!txe_rst_n) begin
            on_wire       <= 1'b0;
            finished_bin  <= {FRAME_W{1'b0}};
            finished_gray <= {FRAME_W{1'b0}};
            wire_bytes    <= 11'd0;
            wire_bad      <= 1'b0;
        end else begin
            if (on_wire && (mac_end || mac_abort)) begin
                on_wire       <= 1'b0;
                finished_bin  <= finished_next;
                finished_gray <= finished_next ^ (finished_next >> 1);
            end else if (mac_start) begin
                on_wire <= 1'b1;
            end
            if (mac_start)
                wire_bytes <= 11'd0;
            else if (taken_late)
                wire_bytes <= wire_bytes + (tail_late[0] ? {9'd0, tail_late[2:1]} + 11'd1 : 11'd4);
            if (taken_late && tail_late[0])
                wire_bad <= tail_late[3];
        end

    // Records are read in event_clk without a synchronizer, at least two cycles after the
    // finished count that covers them has crossed. The reader stays within 16 frames.
    reg [12:0] left_record [0:15];

    always @(posedge tx_clk)
        if (on_wire && (mac_end || mac_abort))
            left_record[finished_bin[3:0]] <= {mac_abort ? LEFT_UNDERRUN : wire_bad ? LEFT_BAD : LEFT_GOOD,
                                               wire_bytes};

    // Underrun report, a level handshake that outlives both resets so that an underrun
    // just before a reset is still counted once. Its synchronizers have no reset, and the
    // event_clk side holds its pulse while that domain is in reset.
    reg  abort_req;
    reg  abort_pending;
    reg  abort_ack;
    wire abort_ack_at_tx;
    wire abort_req_at_event;
    wire abort_start = !abort_req && !abort_ack_at_tx && (abort_pending || mac_abort);

    loge_sync ack_cross (.clk(tx_clk), .rst_n(1'b1), .d(abort_ack), .q(abort_ack_at_tx));
    loge_sync req_cross (.clk(clk),    .rst_n(1'b1), .d(abort_req), .q(abort_req_at_event));

    always @(posedge tx_clk)
        if (!txe_rst_n) begin
            abort_req     <= 1'b0;
            abort_pending <= 1'b0;
        end else if (abort_start) begin
            abort_req     <= 1'b1;
            abort_pending <= abort_pending && mac_abort;
        end else begin
            if (abort_req && abort_ack_at_tx)
                abort_req <= 1'b0;
            if (mac_abort)
                abort_pending <= 1'b1;
        end

    // The accounting sees the transmit reset as the fifo's write side does (tx_run), and
    // an event_clk reset through its own synchronizer, holding its pulses meanwhile
    // because the statistics queues are reset with the domain.
    wire tx_live_seen = tx_run;
    wire [FRAME_W-1:0] finished_gray_seen;
    wire event_live;
    wire stop_seen;

    generate
        if (1) begin : finished_cross
            (* async_reg = "true" *) reg [FRAME_W+1:0] meta;
            (* async_reg = "true" *) reg [FRAME_W+1:0] stable;

            always @(posedge clk)
                if (!count_rst_n) begin
                    meta   <= {FRAME_W+2{1'b0}};
                    stable <= {FRAME_W+2{1'b0}};
                end else begin
                    meta   <= {rst_n, stop_toggle, finished_gray};
                    stable <= meta;
                end

            assign {event_live, stop_seen, finished_gray_seen} = stable;
        end
    endgenerate

    function [FRAME_W-1:0] gray_decode(input [FRAME_W-1:0] value);
        integer k;
        begin
            gray_decode[FRAME_W-1] = value[FRAME_W-1];
            for (k = FRAME_W - 2; k >= 0; k = k - 1)
                gray_decode[k] = gray_decode[k + 1] ^ value[k];
        end
    endfunction

    // The editor, the fifo's write side and the hunt flag are cleared asynchronously by
    // rst_n, which the accounting outlives, so the accounting takes the write handshake
    // from these registers, a cycle late. tx_run clears them synchronously, so they change
    // only at clk edges, and a handshake that meets the assertion resolves here once.
    reg took_sof;
    reg took_eof;
    reg took_drop;

    always @(posedge clk)
        if (!tx_run) begin
            took_sof  <= 1'b0;
            took_eof  <= 1'b0;
            took_drop <= 1'b0;
        end else begin
            took_sof  <= txf_take && txf_sof;
            took_eof  <= txf_take && txf_eof;
            took_drop <= txf_take && hunting && !txf_sof;
        end

    // Frames lost to a transmit reset are those accepted and not finished. They are taken
    // after the stop toggle of this reset has crossed, a cycle late so that the finished
    // count read with it is final, and before the fifo accepts a new word, which needs the
    // reset to last eight event_clk cycles. A frame still being written is left to the hunt,
    // which counts it when its next word is dropped, unless its writer is in reset too.
    reg  [FRAME_W-1:0] accepted;
    reg                partial;
    reg                tx_down_last;
    reg                stop_late;
    reg                stop_counted;
    reg                cut_owed;
    reg                lost_load;
    reg  [FRAME_W-1:0] lost_held;
    reg                defer_held;
    reg  [FRAME_W-1:0] owed;
    reg  [3:0]         owed_space;

    wire [FRAME_W-1:0] finished = gray_decode(finished_gray_seen);
    wire               tx_cut   = !tx_live_seen && tx_down_last && stop_late != stop_counted;
    wire               defer    = partial && accepted != finished && event_live;

    // statistics, a dropped remainder first, then an underrun, then the frames that left.
    // Lost frames go out 16 cycles apart so that four ports emptying their fifos at once
    // cannot overflow the statistics queues.
    reg  [FRAME_W-1:0] reported;
    wire [12:0]        report_record = left_record[reported[3:0]];
    wire [1:0]         report_kind   = report_record[12:11];

    wire cut_count  = took_drop && cut_owed;
    wire abort_seen = abort_req_at_event && !abort_ack && !cut_count && event_live;
    wire report     = reported != finished && event_live && !cut_count && !abort_seen;
    wire owed_pulse = owed != {FRAME_W{1'b0}} && owed_space == 4'd0 && !lost_load && !cut_count && !abort_seen &&
                      !report && event_live;

    always @(posedge clk)
        if (!count_rst_n) begin
            accepted     <= {FRAME_W{1'b0}};
            partial      <= 1'b0;
            tx_down_last <= 1'b0;
            stop_late    <= 1'b0;
            stop_counted <= 1'b0;
            cut_owed     <= 1'b1;
            lost_load    <= 1'b0;
            lost_held    <= {FRAME_W{1'b0}};
            defer_held   <= 1'b0;
        end else begin
            tx_down_last <= !tx_live_seen;
            stop_late    <= stop_seen;
            lost_load    <= tx_cut;
            lost_held    <= accepted - finished;
            defer_held   <= defer;
            if (tx_cut) begin
                accepted     <= finished;
                partial      <= 1'b0;
                cut_owed     <= defer;
                stop_counted <= stop_late;
            end else begin
                if (took_sof)
                    accepted <= accepted + 1'b1;
                if (took_sof || took_eof)
                    partial <= !took_eof;
                if (cut_count)
                    cut_owed <= 1'b0;
                // a toggle that crossed outside a reset belongs to no count
                if (tx_live_seen)
                    stop_counted <= stop_late;
            end
        end

    always @(posedge clk)
        if (!count_rst_n) begin
            abort_ack     <= 1'b0;
            reported      <= {FRAME_W{1'b0}};
            tx_stat_valid <= 1'b0;
            tx_stat_cause <= `ST_TX_ABORT;
            tx_stat_bytes <= 11'd0;
            owed          <= {FRAME_W{1'b0}};
            owed_space    <= 4'd0;
        end else begin
            if (abort_seen)
                abort_ack <= 1'b1;
            else if (!abort_req_at_event)
                abort_ack <= 1'b0;
            if (lost_load)
                owed <= owed + lost_held - defer_held;
            else if (owed_pulse)
                owed <= owed - 1'b1;
            owed_space <= owed_pulse ? 4'd15 : owed_space - (owed_space != 4'd0);

            // an underrun is counted by its handshake, so its record adds nothing
            if (report)
                reported <= reported + 1'b1;
            tx_stat_valid <= cut_count || abort_seen || owed_pulse || (report && report_kind != LEFT_UNDERRUN);
            tx_stat_cause <= !report ? `ST_TX_ABORT : report_kind == LEFT_BAD ? `ST_DROP_ECC : `ST_TX_GOOD;
            tx_stat_bytes <= report ? report_record[10:0] : 11'd0;
        end

endmodule
