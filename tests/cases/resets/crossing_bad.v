module crossing_bad (
    input  wire       source_clk,
    input  wire       sink_clk,
    input  wire       source_reset_n,
    input  wire       sink_reset_n,
    input  wire       push,
    input  wire [3:0] data,
    output reg  [3:0] count,
    output reg  [3:0] held,
    output wire [3:0] seen
);

    (* async_reg = "true" *) reg [1:0] sink_stages;
    (* async_reg = "true" *) reg [1:0] both_stages;
    (* async_reg = "true" *) reg [3:0] seen_meta;
    (* async_reg = "true" *) reg [3:0] seen_stable;
    reg ready;
    reg [3:0] total;

    always @(posedge sink_clk or negedge sink_reset_n)
        if (!sink_reset_n)
            sink_stages <= 2'b00;
        else
            sink_stages <= {sink_stages[0], 1'b1};

    wire both_arst_n = source_reset_n & sink_reset_n;

    always @(posedge sink_clk or negedge both_arst_n)
        if (!both_arst_n)
            both_stages <= 2'b00;
        else
            both_stages <= {both_stages[0], 1'b1};

    wire sink_rst_n = sink_stages[1];
    wire both_rst_n = both_stages[1];

    // ready falls at the assertion of either reset, in no sink_clk cycle
    always @(posedge sink_clk or negedge both_rst_n)
        if (!both_rst_n)
            ready <= 1'b0;
        else
            ready <= !push;

    // violation: count samples ready and only sink_reset_n clears it
    always @(posedge sink_clk or negedge sink_rst_n)
        if (!sink_rst_n)
            count <= 4'd0;
        else if (push && ready)
            count <= count + 1'b1;

    // clean: total is cleared by the reset that clears ready
    always @(posedge sink_clk or negedge both_rst_n)
        if (!both_rst_n)
            total <= 4'd0;
        else if (push && ready)
            total <= total + data;

    // clean: the sink reset implies the combined one, which clears held
    always @(posedge sink_clk or negedge both_rst_n)
        if (!both_rst_n)
            held <= 4'd0;
        else
            held <= count ^ total;

    // clean: a listed crossing into source_clk
    always @(posedge source_clk) begin
        seen_meta   <= total;
        seen_stable <= seen_meta;
    end

    assign seen = seen_stable;

endmodule
