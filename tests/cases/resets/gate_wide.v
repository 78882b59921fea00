module gate_wide (
    input  wire        clk,
    input  wire [23:0] resets_n,
    input  wire [3:0]  data,
    output reg  [3:0]  held
);

    // asserted while any of the 24 resets is, more causes than the check enumerates
    wire any_arst_n = &resets_n;

    always @(posedge clk or negedge any_arst_n)
        if (!any_arst_n)
            held <= 4'd0;
        else
            held <= data;

endmodule
