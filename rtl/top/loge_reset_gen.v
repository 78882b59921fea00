module loge_reset_gen #(
    parameter STRETCH_CYCLES = 16
) (
    input  wire       osc_clk,
    input  wire       pll_a_lock,
    input  wire       pll_b_lock,
    input  wire [3:0] soft_request,     // event_clk levels {tx, core, sram, event}
    input  wire       event_clk,
    input  wire       core_clk,
    input  wire       sram_clk,
    input  wire       tx_clk,
    output wire       osc_rst_n,
    output wire       event_rst_n,
    output wire       core_rst_n,
    output wire       sram_rst_n,
    output wire       tx_rst_n,
    // lock losses of {PLL B, PLL A} since configuration, gray coded, kept in osc_clk
    output reg  [15:0] lock_losses
);

    localparam STRETCH_W = $clog2(STRETCH_CYCLES + 1);

    // power on, from the configuration initial values
    // verilator lint_off PROCASSINIT
    reg [4:0] power_count = 5'd0;
    // osc_rst_n is also copied into event_clk for the configuration-only reset
    // verilator lint_off SYNCASYNCNET
    reg       power_ready = 1'b0;
    // verilator lint_on SYNCASYNCNET
    // verilator lint_on PROCASSINIT

    always @(posedge osc_clk) begin
        if (!power_count[4])
            power_count <= power_count + 1'b1;
        power_ready <= power_count[4];
    end

    assign osc_rst_n = power_ready;

    // pll lock, held high for 16 oscillator cycles before it counts
    wire [1:0] lock_sync;
    reg  [3:0] lock_a_count, lock_b_count;

    loge_sync #(.WIDTH(2)) sync_lock (
        .clk(osc_clk), .rst_n(osc_rst_n), .d({pll_b_lock, pll_a_lock}), .q(lock_sync)
    );

    always @(posedge osc_clk or negedge osc_rst_n)
        if (!osc_rst_n) begin
            lock_a_count <= 4'd0;
            lock_b_count <= 4'd0;
        end else begin
            lock_a_count <= !lock_sync[0] ? 4'd0 : lock_a_count + {3'd0, lock_a_count != 4'hf};
            lock_b_count <= !lock_sync[1] ? 4'd0 : lock_b_count + {3'd0, lock_b_count != 4'hf};
        end

    wire a_locked = lock_a_count == 4'hf;
    wire b_locked = lock_b_count == 4'hf;

    // a loss counts only after 16 cycles of lock, so the counts step at most once in 17
    // cycles and can cross as gray code
    reg  [7:0] losses_a, losses_b;
    reg        a_was_locked, b_was_locked;
    wire [7:0] next_a = losses_a + 1'b1;
    wire [7:0] next_b = losses_b + 1'b1;

    always @(posedge osc_clk or negedge osc_rst_n)
        if (!osc_rst_n) begin
            losses_a     <= 8'd0;
            losses_b     <= 8'd0;
            a_was_locked <= 1'b0;
            b_was_locked <= 1'b0;
            lock_losses  <= 16'd0;
        end else begin
            a_was_locked <= a_locked;
            b_was_locked <= b_locked;
            if (a_was_locked && !a_locked) begin
                losses_a          <= next_a;
                lock_losses[7:0]  <= next_a ^ (next_a >> 1);
            end
            if (b_was_locked && !b_locked) begin
                losses_b          <= next_b;
                lock_losses[15:8] <= next_b ^ (next_b >> 1);
            end
        end

    // soft resets: a rising request starts a stretch counted in osc_clk, so a
    // request from event_clk can reset event_clk itself
    wire [3:0] request_sync;
    reg  [3:0] request_seen;
    reg  [4*STRETCH_W-1:0] stretch;
    reg  [3:0] soft_active;
    integer d;

    loge_sync #(.WIDTH(4)) sync_request (
        .clk(osc_clk), .rst_n(osc_rst_n), .d(soft_request), .q(request_sync)
    );

    always @(posedge osc_clk or negedge osc_rst_n)
        if (!osc_rst_n) begin
            request_seen <= 4'd0;
            soft_active  <= 4'd0;
            stretch      <= {4*STRETCH_W{1'b0}};
        end else begin
            request_seen <= request_sync;
            for (d = 0; d < 4; d = d + 1) begin
                if (request_sync[d] && !request_seen[d])
                    stretch[d*STRETCH_W +: STRETCH_W] <= STRETCH_CYCLES[STRETCH_W-1:0];
                else if (stretch[d*STRETCH_W +: STRETCH_W] != {STRETCH_W{1'b0}})
                    stretch[d*STRETCH_W +: STRETCH_W] <= stretch[d*STRETCH_W +: STRETCH_W] - 1'b1;
                soft_active[d] <= stretch[d*STRETCH_W +: STRETCH_W] != {STRETCH_W{1'b0}}
                                  || (request_sync[d] && !request_seen[d]);
            end
        end

    // domain resets, registered so no combination of sources can glitch. A reset
    // of event_clk takes core_clk and the far side of its fifos with it.
    reg event_arst_n, core_arst_n, sram_arst_n, tx_arst_n;
    wire event_ok = b_locked && !soft_active[0];

    always @(posedge osc_clk or negedge osc_rst_n)
        if (!osc_rst_n) begin
            event_arst_n <= 1'b0;
            core_arst_n  <= 1'b0;
            sram_arst_n  <= 1'b0;
            tx_arst_n    <= 1'b0;
        end else begin
            event_arst_n <= event_ok;
            core_arst_n  <= event_ok && !soft_active[2];
            sram_arst_n  <= event_ok && a_locked && !soft_active[1];
            tx_arst_n    <= event_ok && a_locked && !soft_active[3];
        end

`ifdef SYNTHESIS
    // The event_clk reset reaches about 8,600 flip-flops in every region. It is carried
    // on a primary clock net (DCCA), which reaches the LSR input of every slice, instead
    // of the general routing that it took through the congested regions. The
    // synchronizer here gives the active-high reset that the LSR inputs take, so that
    // its last flip-flop drives the buffer with no LUT between them and yosys folds the
    // inversion of event_rst_n at the flip-flops into the buffer's output.
    wire event_reset_global;
    generate
        if (1) begin : sync_event
            (* async_reg = "true" *) reg [1:0] stages;
            always @(posedge event_clk or negedge event_arst_n)
                if (!event_arst_n)
                    stages <= 2'b11;
                else
                    stages <= {stages[0], 1'b0};
        end
    endgenerate
`ifdef LOGE_OOC
    // out of context nextpnr builds no clock network to carry it
    assign event_reset_global = sync_event.stages[1];
`else
    DCCA event_reset_buffer (.CLKI(sync_event.stages[1]), .CE(1'b1), .CLKO(event_reset_global));
`endif
    assign event_rst_n = ~event_reset_global;
`else
    loge_reset_sync sync_event (.clk(event_clk), .arst_n(event_arst_n), .rst_n(event_rst_n));
`endif

    // The other domains' resets include the event_clk reset. The AND with event_arst_n
    // changes nothing, but it names the event_clk reset as a cause of each of them, as
    // it is of the far sides of the fifos, which take both resets asynchronously.
    loge_reset_sync sync_core  (.clk(core_clk),  .arst_n(core_arst_n && event_arst_n),  .rst_n(core_rst_n));
    loge_reset_sync sync_sram  (.clk(sram_clk),  .arst_n(sram_arst_n && event_arst_n),  .rst_n(sram_rst_n));
    loge_reset_sync sync_tx    (.clk(tx_clk),    .arst_n(tx_arst_n && event_arst_n),    .rst_n(tx_rst_n));

endmodule
