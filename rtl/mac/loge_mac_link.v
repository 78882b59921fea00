module loge_mac_link #(
    parameter QUIET_CYCLES  = 63,
    parameter STEADY_CYCLES = 63,
    parameter GAP_CYCLES    = 15
) (
    input  wire clk,
    input  wire rst_n,
    input  wire rx_clk,
    output reg  link_up
);

    localparam COUNT_W = 8;

    // Divided toggle in rx_clk, kept running while the receive domain is held in reset.
    // It has no reset, so the receive domain's own reset is the only one in rx_clk.
    // verilator lint_off PROCASSINIT
    reg [3:0] divider = 4'd0;
    // verilator lint_on PROCASSINIT

    always @(posedge rx_clk)
        divider <= divider + 1'b1;

    // edges of the toggle in event_clk
    wire toggle_sync;
    reg  toggle_seen;

    loge_sync toggle_cross (.clk(clk), .rst_n(rst_n), .d(divider[3]), .q(toggle_sync));

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_sync;

    wire toggle_edge = toggle_sync ^ toggle_seen;

    // quiet time since the last edge, and steady time while the link is down
    reg [COUNT_W-1:0] quiet;
    reg [COUNT_W-1:0] steady;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            quiet   <= QUIET_CYCLES[COUNT_W-1:0];
            steady  <= {COUNT_W{1'b0}};
            link_up <= 1'b0;
        end else begin
            if (toggle_edge)
                quiet <= {COUNT_W{1'b0}};
            else if (quiet != QUIET_CYCLES[COUNT_W-1:0])
                quiet <= quiet + 1'b1;

            if (link_up) begin
                steady <= {COUNT_W{1'b0}};
                if (quiet == QUIET_CYCLES[COUNT_W-1:0])
                    link_up <= 1'b0;
            end else if (quiet > GAP_CYCLES[COUNT_W-1:0]) begin
                steady <= {COUNT_W{1'b0}};
            end else if (steady == STEADY_CYCLES[COUNT_W-1:0]) begin
                link_up <= 1'b1;
            end else begin
                steady <= steady + 1'b1;
            end
        end

endmodule
