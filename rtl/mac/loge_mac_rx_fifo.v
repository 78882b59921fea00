module loge_mac_rx_fifo #(
    parameter WIDTH      = 39,
    parameter ADDR_WIDTH = 6
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_valid,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    // synchronous clear, low while the write side is in reset
    input  wire                  rd_run,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data
);

    // the synchronized pointers are decoded into registers on both sides, so the level is
    // one cycle older than in loge_async_fifo and never too low. There is no full check on
    // the write side: the writer must keep wr_level plus its own writes in flight within
    // the depth, which keeps the ram write enable off the pointer logic.
    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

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
    reg  [ADDR_WIDTH:0] rd_bin_at_wr;
    wire [ADDR_WIDTH:0] rd_gray_at_wr;

    assign wr_level = wr_bin - rd_bin_at_wr;

    always @(posedge wr_clk)
        if (wr_valid)
            storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin       <= {ADDR_WIDTH+1{1'b0}};
            wr_gray      <= {ADDR_WIDTH+1{1'b0}};
            rd_bin_at_wr <= {ADDR_WIDTH+1{1'b0}};
        end else begin
            if (wr_valid) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= to_gray(wr_bin + 1'b1);
            end
            rd_bin_at_wr <= from_gray(rd_gray_at_wr);
        end

    // read side, first word falls through
    reg  [ADDR_WIDTH:0] rd_bin, rd_gray;
    reg  [ADDR_WIDTH:0] wr_bin_at_rd;
    wire [ADDR_WIDTH:0] wr_gray_at_rd;

    assign rd_valid = rd_run && wr_bin_at_rd != rd_bin;
    assign rd_data  = storage[rd_bin[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin       <= {ADDR_WIDTH+1{1'b0}};
            rd_gray      <= {ADDR_WIDTH+1{1'b0}};
            wr_bin_at_rd <= {ADDR_WIDTH+1{1'b0}};
        end else if (!rd_run) begin
            rd_bin       <= {ADDR_WIDTH+1{1'b0}};
            rd_gray      <= {ADDR_WIDTH+1{1'b0}};
            wr_bin_at_rd <= {ADDR_WIDTH+1{1'b0}};
        end else begin
            if (rd_valid && rd_ready) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= to_gray(rd_bin + 1'b1);
            end
            wr_bin_at_rd <= from_gray(wr_gray_at_rd);
        end

    // pointer crossings
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_rd (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr));
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_wr (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
