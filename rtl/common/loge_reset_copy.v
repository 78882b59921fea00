module loge_reset_copy (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    // No asynchronous clear, so the copy falls and rises only at clk edges, two to
    // three cycles after its source. The configuration values assert it until clk runs.
    // verilator lint_off PROCASSINIT
    (* async_reg = "true" *) reg [1:0] stages = 2'b00;
    // verilator lint_on PROCASSINIT

    always @(posedge clk)
        stages <= {stages[0], arst_n};

    assign rst_n = stages[1];

endmodule
