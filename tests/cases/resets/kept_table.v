module kept_table (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       write,
    input  wire [3:0] address,
    input  wire [7:0] data,
    output wire [7:0] read_data
);

    (* async_reg = "true" *) reg [1:0] stages;
    reg       write_q;
    reg [3:0] address_q;
    reg [7:0] data_q;
    reg [7:0] table [0:15];

    always @(posedge clk or negedge reset_n)
        if (!reset_n)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};

    // the write port is registered under the domain's only reset
    always @(posedge clk or negedge stages[1])
        if (!stages[1]) begin
            write_q   <= 1'b0;
            address_q <= 4'd0;
            data_q    <= 8'd0;
        end else begin
            write_q   <= write;
            address_q <= address;
            data_q    <= data;
        end

    always @(posedge clk)
        if (write_q)
            table[address_q] <= data_q;

    assign read_data = table[address];

endmodule
