module loge_global_regs #(
    parameter        UPGRADE_IMAGE  = 0,
    parameter        UPGRADE_ENABLE = 0,
    parameter [15:0] VERSION        = 16'h0101
) (
    input  wire        clk,
    input  wire        rst_n,

    // RB_GLOBAL and RB_MAC, told apart by address bit 13
    input  wire        rb_valid,
    input  wire        rb_write,
    input  wire [13:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,

    output reg         forward_enable,
    output reg  [3:0]  soft_request,   // {tx, core, sram, event}
    input  wire [3:0]  link_up,
    output reg  [3:0]  phy_reset,
    input  wire        heartbeat,
    input  wire        firmware_kick,
    input  wire        timeout_error,
    input  wire        unmapped_error,
    input  wire        qspi_refused,
    input  wire [23:0] error_addr,

    // ports
    output reg  [3:0]  rx_run,
    output reg  [3:0]  tx_enable,
    input  wire [3:0]  rx_held,
    input  wire [3:0]  tx_empty,

    // clocks and errors
    input  wire [1:0]  pll_locked,
    input  wire [15:0] lock_losses,    // gray, osc_clk
    input  wire        link_fault,
    input  wire        sram_error,
    input  wire        freeze_expired,
    input  wire        word_uncorrectable,
    input  wire        qspi_overrun,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in
);

    localparam [31:0] ID = 32'h4c4f_4745;

    localparam [13:0] REG_ID           = 14'h0000;
    localparam [13:0] REG_VERSION      = 14'h0004;
    localparam [13:0] REG_CONTROL      = 14'h0008;
    localparam [13:0] REG_LINK         = 14'h000c;
    localparam [13:0] REG_PHY_RESET    = 14'h0010;
    localparam [13:0] REG_HEARTBEAT    = 14'h0014;
    localparam [13:0] REG_BUS_ERROR    = 14'h0018;
    localparam [13:0] REG_ERROR_ADDR   = 14'h001c;
    localparam [13:0] REG_SCRATCH      = 14'h0020;
    localparam [13:0] REG_PLL_STATUS   = 14'h0024;
    localparam [13:0] REG_ERROR_FLAGS  = 14'h0028;
    localparam [13:0] REG_MDIO_CMD     = 14'h0030;
    localparam [13:0] REG_MDIO_STATUS  = 14'h0034;
    localparam [13:0] REG_MDIO_DIVIDER = 14'h0038;
    localparam [13:0] REG_PORT_ENABLE  = 14'h2000;
    localparam [13:0] REG_PORT_STATUS  = 14'h2004;
    localparam [13:0] REG_RX_RESET     = 14'h2008;

    // The request is first taken into registers of this block and served from them
    // one cycle later. rb_addr runs from the bus master to every block, and on every
    // seed of the upgrade image the path from it through this block's decode to
    // rb_rdata limited event_clk: 12 LUTs, some of them named after nets of other
    // blocks, and 13 ns of routing between columns 25 and 101 of the band
    // (runs/pnr/run19.rst). The copies are enabled by this block's own request, so
    // that synthesis cannot merge them with another block's. Every block may take up
    // to BUS_TIMEOUT cycles to answer; this one answers in two.
    reg         taken;
    reg         taken_write;
    reg  [13:0] taken_addr;
    reg  [31:0] taken_wdata;
    wire take   = rb_valid && !taken && !rb_ack;
    wire access = taken;
    wire write  = taken && taken_write;

    always @(posedge clk)
        if (take) begin
            taken_write <= rb_write;
            taken_addr  <= rb_addr;
            taken_wdata <= rb_wdata;
        end

    // soft reset requests held for 16 cycles, long enough for osc_clk to see them
    reg [3:0] soft_hold;

    reg  [31:0] scratch;
    reg  [3:0]  link_lost;
    reg  [2:0]  bus_error;
    reg  [23:0] bus_error_addr;
    reg  [15:0] heartbeat_count, kick_count;
    reg         heartbeat_seen;
    reg  [26:0] mdio_command;
    reg  [7:0]  mdio_divider;
    reg  [4:0]  error_flags;
    reg         link_fault_seen;
    reg  [3:0]  rx_enable, rx_reset;
    reg  [3:0]  rx_reset_hold;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;

    // pll lock and the loss counts from osc_clk
    wire [1:0]  locked_sync;
    wire [15:0] losses_gray;
    reg  [15:0] losses;
    integer     k;

    loge_sync #(.WIDTH(18)) sync_pll (
        .clk(clk), .rst_n(rst_n), .d({lock_losses, pll_locked}), .q({losses_gray, locked_sync})
    );

    always @(*) begin
        losses[7]  = losses_gray[7];
        losses[15] = losses_gray[15];
        for (k = 6; k >= 0; k = k - 1) begin
            losses[k]     = losses[k + 1] ^ losses_gray[k];
            losses[k + 8] = losses[k + 9] ^ losses_gray[k + 8];
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rb_ack          <= 1'b0;
            taken           <= 1'b0;
            forward_enable  <= 1'b0;
            soft_request    <= 4'd0;
            soft_hold       <= 4'd0;
            phy_reset       <= 4'd0;
            scratch         <= 32'd0;
            link_lost       <= 4'd0;
            bus_error       <= 3'd0;
            bus_error_addr  <= 24'd0;
            heartbeat_count <= 16'd0;
            kick_count      <= 16'd0;
            heartbeat_seen  <= 1'b0;
            mdio_command    <= 27'd0;
            mdio_divider    <= 8'd13;
            error_flags     <= 5'd0;
            link_fault_seen <= 1'b0;
            rx_enable       <= 4'hf;
            tx_enable       <= 4'hf;
            rx_reset        <= 4'd0;
            rx_reset_hold   <= 4'd0;
            rx_run          <= 4'hf;
        end else begin
            taken  <= take;
            rb_ack <= access;

            if (soft_hold != 4'd0)
                soft_hold <= soft_hold - 1'b1;
            else
                soft_request <= 4'd0;

            if (rx_reset_hold != 4'd0)
                rx_reset_hold <= rx_reset_hold - 1'b1;
            else
                rx_reset <= 4'd0;
            rx_run <= rx_enable & ~rx_reset;

            heartbeat_seen <= heartbeat;
            if (heartbeat != heartbeat_seen)
                heartbeat_count <= heartbeat_count + 1'b1;
            if (firmware_kick)
                kick_count <= kick_count + 1'b1;

            // sticky flags, a new event wins over a clearing write in the same cycle
            link_lost <= (write && taken_addr == REG_LINK ? link_lost & ~taken_wdata[11:8] : link_lost) | ~link_up;

            bus_error <= (write && taken_addr == REG_BUS_ERROR ? bus_error & ~taken_wdata[2:0] : bus_error)
                       | {qspi_refused, unmapped_error, timeout_error};
            if (timeout_error || unmapped_error)
                bus_error_addr <= error_addr;

            link_fault_seen <= link_fault;
            error_flags <= (write && taken_addr == REG_ERROR_FLAGS ? error_flags & ~taken_wdata[4:0] : error_flags)
                         | {qspi_overrun, word_uncorrectable, freeze_expired, sram_error, link_fault && !link_fault_seen};

            if (write) begin
                case (taken_addr)
                    REG_CONTROL: begin
                        forward_enable <= taken_wdata[0];
                        if (taken_wdata[11:8] != 4'd0) begin
                            soft_request <= soft_request | taken_wdata[11:8];
                            soft_hold    <= 4'd15;
                        end
                    end
                    REG_PHY_RESET:    phy_reset    <= taken_wdata[3:0];
                    REG_SCRATCH:      scratch      <= taken_wdata;
                    REG_MDIO_CMD:     if (!mdio_busy) mdio_command <= taken_wdata[26:0];
                    REG_MDIO_DIVIDER: mdio_divider <= taken_wdata[7:0] < 8'd4 ? 8'd4 : taken_wdata[7:0];
                    REG_PORT_ENABLE: begin
                        rx_enable <= taken_wdata[3:0];
                        tx_enable <= taken_wdata[11:8];
                    end
                    REG_RX_RESET: if (taken_wdata[3:0] != 4'd0) begin
                        rx_reset      <= rx_reset | taken_wdata[3:0];
                        rx_reset_hold <= 4'd15;
                    end
                    default: ;
                endcase
            end
        end

    always @(posedge clk)
        if (access) begin
            case (taken_addr)
                REG_ID:           rb_rdata <= ID;
                REG_VERSION:      rb_rdata <= {15'd0, UPGRADE_IMAGE != 0, VERSION};
                REG_CONTROL:      rb_rdata <= {20'd0, soft_request, 3'd0, UPGRADE_ENABLE != 0, 3'd0, forward_enable};
                REG_LINK:         rb_rdata <= {20'd0, link_lost, 4'd0, link_up};
                REG_PHY_RESET:    rb_rdata <= {28'd0, phy_reset};
                REG_HEARTBEAT:    rb_rdata <= {kick_count, heartbeat_count};
                REG_BUS_ERROR:    rb_rdata <= {29'd0, bus_error};
                REG_ERROR_ADDR:   rb_rdata <= {8'd0, bus_error_addr};
                REG_SCRATCH:      rb_rdata <= scratch;
                REG_PLL_STATUS:   rb_rdata <= {8'd0, losses, 6'd0, locked_sync};
                REG_ERROR_FLAGS:  rb_rdata <= {27'd0, error_flags};
                REG_MDIO_CMD:     rb_rdata <= {5'd0, mdio_command};
                REG_MDIO_STATUS:  rb_rdata <= {mdio_busy, 15'd0, mdio_rdata};
                REG_MDIO_DIVIDER: rb_rdata <= {24'd0, mdio_divider};
                REG_PORT_ENABLE:  rb_rdata <= {20'd0, tx_enable, 4'd0, rx_enable};
                REG_PORT_STATUS:  rb_rdata <= {12'd0, link_up, 4'd0, tx_empty, 4'd0, rx_held};
                REG_RX_RESET:     rb_rdata <= {28'd0, rx_reset};
                default:          rb_rdata <= 32'd0;
            endcase
        end

    loge_mdio mdio (
        .clk(clk),
        .rst_n(rst_n),
        .half_period(mdio_divider),
        .start(write && taken_addr == REG_MDIO_CMD && !mdio_busy),
        .read(taken_wdata[26]),
        .phy_address(taken_wdata[25:21]),
        .phy_register(taken_wdata[20:16]),
        .wdata(taken_wdata[15:0]),
        .busy(mdio_busy),
        .rdata(mdio_rdata),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in)
    );

endmodule
