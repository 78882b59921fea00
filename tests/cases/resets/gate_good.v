module gate_good (
    input  wire       clk,
    input  wire       other_clk,
    input  wire       first_reset_n,
    input  wire       second_reset_n,
    input  wire [3:0] data,
    output reg  [3:0] joint,
    output reg  [3:0] plain,
    output reg  [3:0] follower
);

    (* async_reg = "true" *) reg [1:0] first_stages;
    (* async_reg = "true" *) reg [1:0] either_stages;
    (* async_reg = "true" *) reg [1:0] other_stages;
    (* async_reg = "true" *) reg [1:0] both_stages;
    reg [3:0] source;
    reg [3:0] leader;

    always @(posedge clk or negedge first_reset_n)
        if (!first_reset_n)
            first_stages <= 2'b00;
        else
            first_stages <= {first_stages[0], 1'b1};

    // asserted while either reset is
    wire either_arst_n = first_reset_n & second_reset_n;

    always @(posedge clk or negedge either_arst_n)
        if (!either_arst_n)
            either_stages <= 2'b00;
        else
            either_stages <= {either_stages[0], 1'b1};

    wire first_rst_n = first_stages[1];
    wire either_rst_n = either_stages[1];

    always @(posedge clk or negedge first_rst_n)
        if (!first_rst_n)
            source <= 4'd0;
        else
            source <= data;

    always @(posedge clk or negedge either_rst_n)
        if (!either_rst_n)
            joint <= 4'd0;
        else
            joint <= joint + source;

    // first_reset_n asserts both resets of this domain
    always @(posedge clk)
        plain <= plain ^ source;

    // in other_clk a flip-flop cleared only while both resets are feeds one cleared by the first
    always @(posedge other_clk or negedge first_reset_n)
        if (!first_reset_n)
            other_stages <= 2'b00;
        else
            other_stages <= {other_stages[0], 1'b1};

    wire both_arst_n = first_reset_n | second_reset_n;

    always @(posedge other_clk or negedge both_arst_n)
        if (!both_arst_n)
            both_stages <= 2'b00;
        else
            both_stages <= {both_stages[0], 1'b1};

    wire other_rst_n = other_stages[1];
    wire both_rst_n = both_stages[1];

    always @(posedge other_clk or negedge both_rst_n)
        if (!both_rst_n)
            leader <= 4'd0;
        else
            leader <= data;

    always @(posedge other_clk or negedge other_rst_n)
        if (!other_rst_n)
            follower <= 4'd0;
        else
            follower <= follower + leader;

endmodule
