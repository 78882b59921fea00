module sync_clear_copy (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    (* async_reg = "true" *) reg [1:0] stages = 2'b00;

    always @(posedge clk)
        stages <= {stages[0], arst_n};

    assign rst_n = stages[1];

endmodule

module sync_clear_bad (
    input  wire       clk,
    input  wire       osc_clk,
    input  wire       config_reset_n,
    input  wire       reset_request,
    input  wire       push,
    output reg        valid,
    output reg  [3:0] count,
    output reg        osc_ready
);

    // the configuration reset also clears osc_clk state asynchronously, so it is a reset net
    always @(posedge osc_clk or negedge config_reset_n)
        if (!config_reset_n)
            osc_ready <= 1'b0;
        else
            osc_ready <= 1'b1;

    // domain reset, asserted at configuration and on request
    (* async_reg = "true" *) reg [1:0] stages;
    wire arst_n = config_reset_n & !reset_request;

    always @(posedge clk or negedge arst_n)
        if (!arst_n)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};

    wire rst_n = stages[1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= push;

    // configuration-only clear
    wire count_rst_n;

    sync_clear_copy count_copy (.clk(clk), .arst_n(config_reset_n), .rst_n(count_rst_n));

    // violation: a requested reset clears valid and leaves count running, and count is
    // cleared synchronously, so it is not a flip-flop without a reset
    always @(posedge clk)
        if (!count_rst_n)
            count <= 4'd0;
        else if (valid)
            count <= count + 1'b1;

endmodule
