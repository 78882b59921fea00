module loge_qspi_slave #(
    parameter DUMMY_CYCLES = 32
) (
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    input  wire        clk,
    input  wire        rst_n,
    output reg         cmd_start,
    output reg         cmd_write,
    output reg  [23:0] cmd_addr,
    output reg  [31:0] cmd_wdata,
    input  wire        cmd_done,
    input  wire [31:0] cmd_rdata,
    input  wire        cmd_error,
    output wire        refused,
    output wire        overrun
);

    localparam [7:0] CMD_READ  = 8'heb;
    localparam [7:0] CMD_WRITE = 8'h38;

    // edge numbers counted from the first rising edge after qspi_cs_n falls
    localparam REQUEST_READ  = 13;
    localparam REQUEST_WRITE = 21;
    localparam LOAD_EDGE     = REQUEST_READ + DUMMY_CYCLES;
    localparam COUNT_W       = $clog2(LOAD_EDGE + 12);
    localparam [COUNT_W-1:0] COUNT_MAX = {COUNT_W{1'b1}};

    // qspi_sck side, cleared while qspi_cs_n is high or the bus is in reset
    wire select_rst_n = rst_n && !qspi_cs_n;

    reg  [COUNT_W-1:0] edge_count;
    reg  [7:0]  command;
    reg  [23:0] address;
    reg  [31:0] wdata;
    reg         accepted, refused_now;
    reg  [35:0] out_shift;
    reg  [3:0]  io_out;
    reg         io_oe;
    reg         req_toggle, req_write, refused_toggle, overrun_toggle;
    reg         ack_toggle;
    reg  [31:0] rsp_data;
    reg         rsp_error;
    wire        ack_sync;

    wire is_read  = command == CMD_READ;
    wire is_write = command == CMD_WRITE;
    wire issue    = (is_read && edge_count == REQUEST_READ) || (is_write && edge_count == REQUEST_WRITE);
    wire busy     = req_toggle != ack_sync;
    wire ready    = accepted && ack_sync == req_toggle;

    loge_sync sync_ack (.clk(qspi_sck), .rst_n(select_rst_n), .d(ack_toggle), .q(ack_sync));

    // configuration values, the reset values where there is a reset, because a simulation
    // that starts with qspi_cs_n high never sees the reset edge before the first transaction
    initial begin
        edge_count     = {COUNT_W{1'b0}};
        command        = 8'd0;
        accepted       = 1'b0;
        refused_now    = 1'b0;
        out_shift      = 36'd0;
        io_out         = 4'd0;
        io_oe          = 1'b0;
        req_toggle     = 1'b0;
        req_write      = 1'b0;
        refused_toggle = 1'b0;
        overrun_toggle = 1'b0;
    end

    always @(posedge qspi_sck or negedge select_rst_n)
        if (!select_rst_n) begin
            edge_count  <= {COUNT_W{1'b0}};
            command     <= 8'd0;
            accepted    <= 1'b0;
            refused_now <= 1'b0;
            out_shift   <= 36'd0;
        end else begin
            if (edge_count != COUNT_MAX)
                edge_count <= edge_count + 1'b1;
            if (edge_count < 8)
                command <= {command[6:0], qspi_io_in[0]};
            if (issue) begin
                accepted    <= !busy;
                refused_now <= busy;
            end
            if (is_read && edge_count == LOAD_EDGE)
                out_shift <= {1'b0, refused_now, ready && rsp_error, ready, ready ? rsp_data : 32'd0};
            else if (edge_count > LOAD_EDGE)
                out_shift <= {out_shift[31:0], 4'd0};
        end

    // address and write data stay put until the next transaction's address
    // phase, far later than the event side copies them
    always @(posedge qspi_sck) begin
        if (edge_count >= 8 && edge_count < 14)
            address <= {address[19:0], qspi_io_in};
        if (is_write && edge_count >= 14 && edge_count < 22)
            wdata <= {wdata[27:0], qspi_io_in};
    end

    // The request toggles survive qspi_cs_n and every reset, so select_rst_n is the one
    // asynchronous reset in qspi_sck. The event side adopts their values after its reset.
    always @(posedge qspi_sck)
        if (is_read && edge_count == LOAD_EDGE && accepted && !ready)
            overrun_toggle <= ~overrun_toggle;

    always @(posedge qspi_sck)
        if (issue) begin
            if (busy)
                refused_toggle <= ~refused_toggle;
            else begin
                req_toggle <= ~req_toggle;
                req_write  <= is_write;
            end
        end

    // read data out on falling edges, status nibble first
    always @(negedge qspi_sck or negedge select_rst_n)
        if (!select_rst_n) begin
            io_out <= 4'd0;
            io_oe  <= 1'b0;
        end else if (is_read && edge_count > LOAD_EDGE) begin
            io_out <= out_shift[35:32];
            io_oe  <= 1'b1;
        end

    assign qspi_io_out = io_out;
    assign qspi_io_oe  = io_oe;

    // event_clk side. For three cycles after its reset, until the synchronizer holds the
    // toggles, it takes their values as served and acknowledged and serves nothing.
    wire req_sync, refused_sync, overrun_sync;
    reg  served, pending, refused_seen, overrun_seen;
    reg  [1:0] settle;
    wire settled = settle == 2'd3;

    loge_sync #(.WIDTH(3)) sync_req (
        .clk(clk), .rst_n(rst_n), .d({overrun_toggle, refused_toggle, req_toggle}),
        .q({overrun_sync, refused_sync, req_sync})
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            served       <= 1'b0;
            pending      <= 1'b0;
            ack_toggle   <= 1'b0;
            cmd_start    <= 1'b0;
            refused_seen <= 1'b0;
            overrun_seen <= 1'b0;
            rsp_error    <= 1'b0;
            settle       <= 2'd0;
        end else begin
            cmd_start    <= 1'b0;
            refused_seen <= refused_sync;
            overrun_seen <= overrun_sync;
            if (!settled) begin
                settle     <= settle + 1'b1;
                served     <= req_sync;
                ack_toggle <= req_sync;
            end else if (!pending && req_sync != served) begin
                served    <= req_sync;
                pending   <= 1'b1;
                cmd_start <= 1'b1;
            end else if (pending && cmd_done) begin
                pending    <= 1'b0;
                rsp_error  <= cmd_error;
                ack_toggle <= ~ack_toggle;
            end
        end

    // payload copied from the qspi_sck registers, which are stable by then
    always @(posedge clk) begin
        if (settled && !pending && req_sync != served) begin
            cmd_write <= req_write;
            cmd_addr  <= address;
            cmd_wdata <= wdata;
        end
        if (pending && cmd_done)
            rsp_data <= cmd_rdata;
    end

    assign refused = settled && (refused_sync ^ refused_seen);
    assign overrun = settled && (overrun_sync ^ overrun_seen);

endmodule
