module loge_mac_tx #(
    parameter LEVEL_WIDTH = 10,
    parameter START_WORDS = 128
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   fifo_valid,
    output wire                   fifo_ready,
    input  wire [35:0]            fifo_data,
    input  wire                   fifo_frame_ready,
    input  wire [LEVEL_WIDTH-1:0] fifo_level,
    output reg                    fifo_skip,
    output reg                    abort,
    output reg                    frame_start,
    output reg                    frame_end,
    output reg                    tx_en,
    output reg  [7:0]             tx_data
);

    localparam [2:0] S_IDLE     = 3'd0,
                     S_PREAMBLE = 3'd1,
                     S_DATA     = 3'd2,
                     S_PAD      = 3'd3,
                     S_FCS      = 3'd4,
                     S_GAP      = 3'd5;

    localparam [5:0] MIN_DATA = 6'd60;
    localparam [3:0] GAP_LAST = 4'd10;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [5:0]  length;
    reg  [31:0] shift;
    reg  [2:0]  left;
    reg         last;
    reg         bad;
    reg  [31:0] crc;

    wire        word_end  = state == S_DATA && left == 3'd1;
    wire        need_word = (state == S_PREAMBLE && count == 4'd7) || (word_end && !last);
    wire        underrun  = need_word && !fifo_valid;
    wire        long_enough = length >= MIN_DATA - 1'b1;
    wire [7:0]  crc_byte  = state == S_DATA ? shift[7:0] : 8'h00;
    wire [31:0] crc_next;

    assign fifo_ready = need_word;

    loge_mac_crc crc_step (.crc(crc), .data(crc_byte), .next(crc_next));

    wire [1:0] word_bytes = fifo_data[34:33];
    wire       word_last  = fifo_data[32];
    wire       word_bad   = fifo_data[35];

    // The reset is synchronous, so that every output changes only at clk edges: the frame
    // accounting beside the MAC outlives the reset and samples them.
    always @(posedge clk)
        if (!rst_n) begin
            state     <= S_IDLE;
            count     <= 4'd0;
            length    <= 6'd0;
            left      <= 3'd0;
            last      <= 1'b0;
            bad       <= 1'b0;
            crc       <= 32'hFFFFFFFF;
            fifo_skip   <= 1'b0;
            abort       <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;
            tx_en       <= 1'b0;
            tx_data     <= 8'h00;
        end else begin
            fifo_skip   <= 1'b0;
            abort       <= 1'b0;
            frame_start <= 1'b0;
            frame_end   <= 1'b0;

            case (state)
                S_IDLE: begin
                    tx_en   <= 1'b0;
                    tx_data <= 8'h00;
                    if (fifo_valid && (fifo_frame_ready || fifo_level >= START_WORDS)) begin
                        state       <= S_PREAMBLE;
                        count       <= 4'd0;
                        frame_start <= 1'b1;
                    end
                end

                S_PREAMBLE: begin
                    tx_en   <= 1'b1;
                    tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
                    count   <= count + 1'b1;
                    crc     <= 32'hFFFFFFFF;
                    length  <= 6'd0;
                    if (count == 4'd7)
                        state <= S_DATA;
                end

                S_DATA: begin
                    tx_data <= shift[7:0];
                    crc     <= crc_next;
                    left    <= left - 1'b1;
                    if (!long_enough)
                        length <= length + 1'b1;
                    if (word_end && last) begin
                        state <= long_enough ? S_FCS : S_PAD;
                        count <= 4'd0;
                    end
                end

                S_PAD: begin
                    tx_data <= 8'h00;
                    crc     <= crc_next;
                    length  <= length + 1'b1;
                    if (long_enough) begin
                        state <= S_FCS;
                        count <= 4'd0;
                    end
                end

                S_FCS: begin
                    tx_data <= bad ? crc[7:0] : ~crc[7:0];
                    crc     <= {8'h00, crc[31:8]};
                    count   <= count + 1'b1;
                    if (count == 4'd3) begin
                        state     <= S_GAP;
                        count     <= 4'd0;
                        frame_end <= 1'b1;
                    end
                end

                S_GAP: begin
                    tx_en <= 1'b0;
                    count <= count + 1'b1;
                    if (count == GAP_LAST)
                        state <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase

            // next word, or on a missing one the end of the frame with a bad fcs
            if (underrun) begin
                state     <= S_FCS;
                count     <= 4'd0;
                bad       <= 1'b1;
                fifo_skip <= 1'b1;
                abort     <= 1'b1;
            end else if (need_word) begin
                left <= word_last ? {1'b0, word_bytes} + 1'b1 : 3'd4;
                last <= word_last;
                bad  <= word_last && word_bad;
            end
        end

    // data word being sent, low byte first
    always @(posedge clk)
        if (need_word)
            shift <= fifo_data[31:0];
        else if (state == S_DATA)
            shift <= {8'h00, shift[31:8]};

endmodule
