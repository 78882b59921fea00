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

module sync_clear_good (
    input  wire       clk,
    input  wire       osc_clk,
    input  wire       config_reset_n,
    input  wire       reset_request,
    input  wire       push,
    input  wire [3:0] data,
    output reg        valid,
    output reg  [3:0] count,
    output reg  [3:0] total,
    output reg  [3:0] shift,
    output reg        osc_ready
);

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

    // synchronous copies of the domain reset and of the configuration reset
    wire run;
    wire count_rst_n;

    sync_clear_copy run_copy (.clk(clk), .arst_n(rst_n), .rst_n(run));
    sync_clear_copy count_copy (.clk(clk), .arst_n(config_reset_n), .rst_n(count_rst_n));

    // cleared with valid, a cycle or two later
    always @(posedge clk)
        if (!run)
            count <= 4'd0;
        else if (valid)
            count <= count + 1'b1;

    // configuration-only total, enabled through a register that the domain reset clears
    reg taken;

    always @(posedge clk)
        if (!run)
            taken <= 1'b0;
        else
            taken <= valid;

    always @(posedge clk)
        if (!count_rst_n)
            total <= 4'd0;
        else if (taken)
            total <= total + 1'b1;

    // no reset, zeroed on a data value
    always @(posedge clk)
        if (data == 4'hf)
            shift <= 4'd0;
        else
            shift <= {shift[2:0], valid};

endmodule
