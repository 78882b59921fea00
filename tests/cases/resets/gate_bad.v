module gate_bad (
    input  wire       clk,
    input  wire       first_reset_n,
    input  wire       second_reset_n,
    input  wire [3:0] data,
    output reg  [3:0] joint,
    output reg  [3:0] plain
);

    (* async_reg = "true" *) reg [1:0] first_stages;
    (* async_reg = "true" *) reg [1:0] joint_stages;
    reg [3:0] source;

    always @(posedge clk or negedge first_reset_n)
        if (!first_reset_n)
            first_stages <= 2'b00;
        else
            first_stages <= {first_stages[0], 1'b1};

    // asserted only while both resets are
    wire joint_arst_n = first_reset_n | second_reset_n;

    always @(posedge clk or negedge joint_arst_n)
        if (!joint_arst_n)
            joint_stages <= 2'b00;
        else
            joint_stages <= {joint_stages[0], 1'b1};

    wire first_rst_n = first_stages[1];
    wire joint_rst_n = joint_stages[1];

    always @(posedge clk or negedge first_rst_n)
        if (!first_rst_n)
            source <= 4'd0;
        else
            source <= data;

    // violation: first_reset_n alone clears source and leaves joint running
    always @(posedge clk or negedge joint_rst_n)
        if (!joint_rst_n)
            joint <= 4'd0;
        else
            joint <= joint + source;

    // violation: the joint reset is a reset of this domain that first_reset_n does not assert
    always @(posedge clk)
        plain <= plain ^ source;

endmodule
