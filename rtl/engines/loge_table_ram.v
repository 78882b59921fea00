module loge_table_ram #(
    parameter ADDR_WIDTH = 12,
    parameter WIDTH      = 36,
    parameter READERS    = 7
) (
    input  wire                            clk,
    // rst_n is also sampled by the write gate
    /* verilator lint_off SYNCASYNCNET */
    input  wire                            rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [READERS-1:0]              read_request,
    input  wire [READERS*ADDR_WIDTH-1:0]   read_address,
    output wire [READERS-1:0]              read_grant,
    output reg  [READERS-1:0]              read_valid,
    output reg  [WIDTH-1:0]                read_data,
    input  wire                            write_enable,
    input  wire [ADDR_WIDTH-1:0]           write_address,
    input  wire [WIDTH-1:0]                write_data
);

    loge_rr_arbiter #(.N(READERS)) arbiter (
        .clk(clk), .rst_n(rst_n), .enable(1'b1),
        .request(read_request), .grant(read_grant)
    );

    reg [ADDR_WIDTH-1:0] selected_address;
    integer r;
    always @(*) begin
        selected_address = {ADDR_WIDTH{1'b0}};
        for (r = 0; r < READERS; r = r + 1)
            if (read_grant[r])
                selected_address = selected_address | read_address[r*ADDR_WIDTH +: ADDR_WIDTH];
    end

    // storage, one write port and one read port
    (* no_rw_check *) reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];
    reg [WIDTH-1:0] memory_q;

    // zero after configuration
    integer i;
    initial
        for (i = 0; i < (1 << ADDR_WIDTH); i = i + 1)
            memory[i] = {WIDTH{1'b0}};

    // kept through every reset: written only while this copy of the reset is high, from
    // flip-flops without a reset
    // verilator lint_off PROCASSINIT
    reg write_gate = 1'b0;
    // verilator lint_on PROCASSINIT

    always @(posedge clk)
        write_gate <= rst_n;

    always @(posedge clk) begin
        if (write_enable && write_gate)
            memory[write_address] <= write_data;
        memory_q <= memory[selected_address];
    end

    // output register
    reg [READERS-1:0] granted;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            granted    <= {READERS{1'b0}};
            read_valid <= {READERS{1'b0}};
        end else begin
            granted    <= read_grant;
            read_valid <= granted;
        end

    always @(posedge clk)
        read_data <= memory_q;

endmodule
