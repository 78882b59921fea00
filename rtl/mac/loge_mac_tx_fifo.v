module loge_mac_tx_fifo #(
    parameter ADDR_WIDTH = 9,
    parameter EOF_BIT    = 32
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    // synchronous clear, low while the read side is in reset
    input  wire                  wr_run,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [35:0]           wr_data,
    output reg  [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    // synchronous clear of the read side
    input  wire                  rd_rst_n,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output reg  [35:0]           rd_data,
    output reg  [ADDR_WIDTH:0]   rd_level,
    output wire                  rd_frame_ready,
    input  wire                  rd_skip
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [35:0] storage [0:DEPTH-1];

    function [ADDR_WIDTH:0] to_gray(input [ADDR_WIDTH:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_WIDTH:0] from_gray(input [ADDR_WIDTH:0] value);
        integer i;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // write side
    reg  [ADDR_WIDTH:0] wr_bin, wr_gray;
    reg  [ADDR_WIDTH:0] frames_bin, frames_gray;
    reg                 eof_written;
    reg  [ADDR_WIDTH:0] rd_bin_at_wr;
    wire [ADDR_WIDTH:0] rd_gray_at_wr;

    wire full  = wr_bin == {~rd_bin_at_wr[ADDR_WIDTH], rd_bin_at_wr[ADDR_WIDTH-1:0]};
    wire write = wr_valid && wr_ready;

    assign wr_ready = wr_rst_n && wr_run && !full;

    always @(posedge wr_clk)
        if (write)
            storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;

    // the frame count moves a cycle after the pointer, so its last word is readable first
    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin       <= {ADDR_WIDTH+1{1'b0}};
            wr_gray      <= {ADDR_WIDTH+1{1'b0}};
            frames_bin   <= {ADDR_WIDTH+1{1'b0}};
            frames_gray  <= {ADDR_WIDTH+1{1'b0}};
            eof_written  <= 1'b0;
            rd_bin_at_wr <= {ADDR_WIDTH+1{1'b0}};
            wr_level     <= {ADDR_WIDTH+1{1'b0}};
        end else if (!wr_run) begin
            wr_bin       <= {ADDR_WIDTH+1{1'b0}};
            wr_gray      <= {ADDR_WIDTH+1{1'b0}};
            frames_bin   <= {ADDR_WIDTH+1{1'b0}};
            frames_gray  <= {ADDR_WIDTH+1{1'b0}};
            eof_written  <= 1'b0;
            rd_bin_at_wr <= {ADDR_WIDTH+1{1'b0}};
            wr_level     <= {ADDR_WIDTH+1{1'b0}};
        end else begin
            if (write) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= to_gray(wr_bin + 1'b1);
            end
            eof_written <= write && wr_data[EOF_BIT];
            if (eof_written) begin
                frames_bin  <= frames_bin + 1'b1;
                frames_gray <= to_gray(frames_bin + 1'b1);
            end
            rd_bin_at_wr <= from_gray(rd_gray_at_wr);
            wr_level     <= wr_bin - rd_bin_at_wr;
        end

    // read side: the block ram output is copied into a fabric register before any control
    // logic sees it, because the ram has no output register and its clock-to-out is long
    reg  [ADDR_WIDTH:0] rd_bin, rd_gray;
    reg  [ADDR_WIDTH:0] frames_read_bin, frames_read;
    reg  [ADDR_WIDTH:0] wr_bin_at_rd;
    wire [ADDR_WIDTH:0] wr_gray_at_rd;
    wire [ADDR_WIDTH:0] frames_at_rd;
    reg  [35:0]         ram_data;
    reg                 ram_valid;
    reg                 out_valid;
    reg                 mid_frame;
    reg                 skipping;

    wire empty   = wr_bin_at_rd == rd_bin;
    wire consume = out_valid && (rd_ready || skipping);
    wire move    = ram_valid && (!out_valid || consume);
    wire fetch   = !empty && (!ram_valid || move);
    wire last    = rd_data[EOF_BIT];

    assign rd_valid       = out_valid && !skipping;
    assign rd_frame_ready = frames_at_rd != frames_read;

    always @(posedge rd_clk)
        if (fetch)
            ram_data <= storage[rd_bin[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk)
        if (move)
            rd_data <= ram_data;

    always @(posedge rd_clk)
        if (!rd_rst_n) begin
            rd_bin          <= {ADDR_WIDTH+1{1'b0}};
            rd_gray         <= {ADDR_WIDTH+1{1'b0}};
            frames_read_bin <= {ADDR_WIDTH+1{1'b0}};
            frames_read     <= {ADDR_WIDTH+1{1'b0}};
            wr_bin_at_rd    <= {ADDR_WIDTH+1{1'b0}};
            rd_level        <= {ADDR_WIDTH+1{1'b0}};
            ram_valid       <= 1'b0;
            out_valid       <= 1'b0;
            mid_frame       <= 1'b0;
            skipping        <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= to_gray(rd_bin + 1'b1);
            end
            ram_valid <= fetch || (ram_valid && !move);
            out_valid <= move || (out_valid && !consume);

            if (consume) begin
                mid_frame <= !last;
                if (last) begin
                    frames_read_bin <= frames_read_bin + 1'b1;
                    frames_read     <= to_gray(frames_read_bin + 1'b1);
                end
            end

            // a skip request names the frame being read, so one that arrives after a
            // reset of this side finds no frame open and is ignored
            if (consume && last)
                skipping <= 1'b0;
            else if (rd_skip && mid_frame)
                skipping <= 1'b1;

            wr_bin_at_rd <= from_gray(wr_gray_at_rd);
            rd_level     <= wr_bin_at_rd - rd_bin;
        end

    // pointer crossings. The read side's synchronizers have no reset: the write side holds
    // its pointers at zero for the whole of a reset, far longer than two read cycles.
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_rd (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr));
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_wr (.clk(rd_clk), .rst_n(1'b1), .d(wr_gray), .q(wr_gray_at_rd));
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_frames (.clk(rd_clk), .rst_n(1'b1), .d(frames_gray), .q(frames_at_rd));

endmodule
