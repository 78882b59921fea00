module loge_slice #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             accept,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data,
    output reg              out_stale,

    output reg  [WIDTH-1:0] spare_data,
    input  wire             stale_out,
    input  wire             stale_spare
);

    // two places, so in_ready is a register and the slice still moves one word a cycle.
    // A stale mark stays with its word; the owner sets it from the word's own fields.
    reg  spare_valid, spare_stale;
    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;
    wire hold = out_valid && !pop;
    wire spare_next = hold && (spare_valid || push);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
            out_stale   <= 1'b0;
            spare_valid <= 1'b0;
            spare_stale <= 1'b0;
        end else begin
            in_ready    <= accept && !spare_next;
            spare_valid <= spare_next;
            if (hold) begin
                out_stale   <= out_stale || stale_out;
                spare_stale <= spare_valid ? spare_stale || stale_spare : 1'b0;
            end else begin
                out_valid   <= spare_valid || push;
                out_stale   <= spare_valid && (spare_stale || stale_spare);
                spare_stale <= 1'b0;
            end
        end

    always @(posedge clk) begin
        if (!hold)
            out_data <= spare_valid ? spare_data : in_data;
        if (hold && !spare_valid)
            spare_data <= in_data;
    end

endmodule
