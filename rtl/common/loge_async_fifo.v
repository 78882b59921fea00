module loge_async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4,
    // 1 adds a third stage to the read side's copy of the write pointer, for a read side
    // that learns of a write-side reset through a loge_reset_copy (rd_run)
    parameter READ_LAG   = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_run,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    input  wire                  rd_run,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [ADDR_WIDTH:0]   rd_level
);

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
    wire [ADDR_WIDTH:0] rd_gray_sync;
    wire [ADDR_WIDTH:0] rd_bin_at_wr = from_gray(rd_gray_sync);

    // full and empty compare the gray pointers directly, so the handshake does not wait
    // for the gray-to-binary conversion
    localparam [ADDR_WIDTH:0] FULL_FLIP = {2'b11, {(ADDR_WIDTH - 1){1'b0}}};

    // wr_run and rd_run are synchronous clears, low while the other side is in reset
    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_ready = wr_rst_n && wr_run && (wr_gray != (rd_gray_sync ^ FULL_FLIP));

    always @(posedge wr_clk)
        if (wr_valid && wr_ready)
            storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (!wr_run) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (wr_valid && wr_ready) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= to_gray(wr_bin + 1'b1);
        end

    // read side
    reg  [ADDR_WIDTH:0] rd_bin, rd_gray;
    wire [ADDR_WIDTH:0] wr_gray_sync;
    wire [ADDR_WIDTH:0] wr_gray_seen;
    wire [ADDR_WIDTH:0] wr_bin_at_rd = from_gray(wr_gray_seen);

    // A write side reset alone returns its pointer to zero. The third stage makes
    // that pointer reach rd_valid no earlier than rd_run falls.
    generate
        if (READ_LAG != 0) begin : lag
            reg [ADDR_WIDTH:0] late;

            always @(posedge rd_clk or negedge rd_rst_n)
                if (!rd_rst_n)
                    late <= 0;
                else
                    late <= wr_gray_sync;

            assign wr_gray_seen = late;
        end else begin : no_lag
            assign wr_gray_seen = wr_gray_sync;
        end
    endgenerate

    assign rd_level = wr_bin_at_rd - rd_bin;
    assign rd_valid = rd_rst_n && rd_run && (rd_gray != wr_gray_seen);
    assign rd_data  = storage[rd_bin[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (!rd_run) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (rd_valid && rd_ready) begin
            rd_bin  <= rd_bin + 1'b1;
            rd_gray <= to_gray(rd_bin + 1'b1);
        end

    // pointer crossings, gray code so one bit moves at a time
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_rd (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_sync));
    loge_sync #(.WIDTH(ADDR_WIDTH + 1)) sync_wr (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_sync));

endmodule
