module crossing_good (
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
    (* async_reg = "true" *) reg [2:0] both_stages;
    (* async_reg = "true" *) reg [3:0] seen_meta;
    (* async_reg = "true" *) reg [3:0] seen_stable;
    reg ready;
    reg [3:0] total;
    reg [3:0] shadow;

    always @(posedge sink_clk or negedge sink_reset_n)
        if (!sink_reset_n)
            sink_stages <= 2'b00;
        else
            sink_stages <= {sink_stages[0], 1'b1};

    wire sink_rst_n = sink_stages[1];

    // the combined reset asserted and released at sink_clk edges
    always @(posedge sink_clk)
        both_stages <= {both_stages[1:0], source_reset_n & sink_reset_n};

    wire both_held = !both_stages[2];

    always @(posedge sink_clk or negedge sink_rst_n)
        if (!sink_rst_n)
            ready <= 1'b0;
        else if (both_held)
            ready <= 1'b0;
        else
            ready <= !push;

    always @(posedge sink_clk or negedge sink_rst_n)
        if (!sink_rst_n)
            count <= 4'd0;
        else if (push && ready)
            count <= count + 1'b1;

    always @(posedge sink_clk or negedge sink_rst_n)
        if (!sink_rst_n)
            total <= 4'd0;
        else if (both_held)
            total <= 4'd0;
        else if (push && ready)
            total <= total + data;

    always @(posedge sink_clk or negedge sink_rst_n)
        if (!sink_rst_n)
            held <= 4'd0;
        else
            held <= count ^ total;

    // no reset of its own, and the domain has only the reset that clears count
    always @(posedge sink_clk)
        shadow <= count;

    always @(posedge source_clk) begin
        seen_meta   <= total ^ shadow;
        seen_stable <= seen_meta;
    end

    assign seen = seen_stable;

endmodule
