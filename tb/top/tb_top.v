`timescale 1ps/1ps
`include "loge_defs.vh"

// domain reset nets inside loge_top; the gateway has no reset pin, so a domain reset
// forces the asynchronous input of the domain's reset synchronizer
`ifndef TB_EVENT_ARST
`define TB_EVENT_ARST dut.resets.event_arst_n
`endif
`ifndef TB_CORE_ARST
`define TB_CORE_ARST dut.resets.core_arst_n
`endif
`ifndef TB_SRAM_ARST
`define TB_SRAM_ARST dut.resets.sram_arst_n
`endif
`ifndef TB_TX_ARST
`define TB_TX_ARST dut.resets.tx_arst_n
`endif
`ifndef TB_EVENT_RST_N
`define TB_EVENT_RST_N dut.event_rst_n
`endif
`ifndef TB_SRAM_RST_N
`define TB_SRAM_RST_N dut.sram_rst_n
`endif
`ifndef TB_TX_RST_N
`define TB_TX_RST_N dut.tx_rst_n
`endif
`ifndef TB_SRAM_DQ_DRIVE
`define TB_SRAM_DQ_DRIVE dut.engines.sram.phy.pins.dq_drive_q
`endif
`ifndef TB_SRAM_DQ_OUT
`define TB_SRAM_DQ_OUT dut.engines.sram.phy.pins.dq_out_q
`endif

`ifndef TB_MDIO_DRIVE
`define TB_MDIO_DRIVE dut.mdio_oe
`endif
`ifndef TB_RB_ACK
`define TB_RB_ACK dut.rb_ack
`endif
`ifndef TB_UPGRADE_IMAGE
`define TB_UPGRADE_IMAGE 0
`endif

// the heartbeat as the watchdog sees it in osc_clk, and the watchdog state
// cycle counter that stamps arrivals and gives the meter tick
`ifndef TB_TIME_NOW
`define TB_TIME_NOW dut.engines.time_now
`endif

`ifndef TB_WATCHDOG_BEAT
`define TB_WATCHDOG_BEAT dut.watchdog.heartbeat_sync
`endif
`ifndef TB_WATCHDOG_STATE
`define TB_WATCHDOG_STATE dut.watchdog.state
`endif

module tb_top;

    reg [8*512-1:0] folder;
    integer         observed, rx_log;
    reg [63:0]      end_ns, limit_ns, stop_ns;

    initial begin
        if (!$value$plusargs("case=%s", folder))
            folder = ".";
        observed = $fopen($sformatf("%0s/observed.txt", folder), "w");
        rx_log   = $fopen($sformatf("%0s/rx_log.txt", folder), "w");
        if (observed == 0 || rx_log == 0) begin
            $display("tb_top: cannot write observed.txt or rx_log.txt in %0s", folder);
            $finish;
        end
    end

    // 25 MHz board oscillator
    reg osc_clk;

    initial begin
        osc_clk = 1'b0;
        forever #20000 osc_clk = ~osc_clk;
    end

    // gateway
    wire [3:0]  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [15:0] rgmii_rxd, rgmii_txd;
    wire        mdc;
    tri1        mdio;
    wire [3:0]  phy_reset_n;
    wire        sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_zz;
    wire [18:0] sram_addr;
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;
    wire        qspi_sck, host_cs_n;
    tri1 [3:0]  qspi_io;
    wire        relay_inline;
    tri1        prog_n;
    reg         qspi_deselect;
    wire        qspi_cs_n = host_cs_n | qspi_deselect;

    loge_top #(.UPGRADE_IMAGE(`TB_UPGRADE_IMAGE)) dut (
        .osc_clk(osc_clk),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n),
        .sram_clk_out(sram_clk_out),
        .sram_addr(sram_addr),
        .sram_dq(sram_dq),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_oe_n(sram_oe_n),
        .sram_adv_n(sram_adv_n),
        .sram_bw_n(sram_bw_n),
        .sram_zz(sram_zz),
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io(qspi_io),
        .relay_inline(relay_inline),
        .prog_n(prog_n)
    );

`ifndef TB_STANDIN
    slow_path_monitor slow_monitor ();
`endif

`ifndef TB_NO_BUFFER_MONITOR
    buffer_monitor buffer_check ();
`endif

    // checks are off while the testbench holds a domain in reset and shortly after
    reg reset_forced, model_check, reset_nearby;

    // PHY models
    wire [3:0]  rx_done;
    wire [31:0] phy_errors [0:3];
    wire [31:0] rx_frames  [0:3];
    wire [31:0] tx_frames  [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            rgmii_phy #(.PORT(p)) phy (
                .rxc(rgmii_rxc[p]),
                .rx_ctl(rgmii_rx_ctl[p]),
                .rxd(rgmii_rxd[4*p +: 4]),
                .txc(rgmii_txc[p]),
                .tx_ctl(rgmii_tx_ctl[p]),
                .txd(rgmii_txd[4*p +: 4]),
                .check_enable(model_check),
                .observed(observed),
                .rx_log(rx_log),
                .rx_done(rx_done[p]),
                .rx_frames(rx_frames[p]),
                .tx_frames(tx_frames[p]),
                .errors(phy_errors[p])
            );
        end
    endgenerate

    // PHY management bus
    wire [31:0] mdio_frames, mdio_errors;

    mdio_phy management (
        .mdc(mdc),
        .mdio(mdio),
        .gateway_drive(`TB_MDIO_DRIVE),
        .check_enable(model_check),
        .observed(observed),
        .frames(mdio_frames),
        .errors(mdio_errors)
    );

    // bypass relay and configuration restart
    realtime prog_start;

    // an output held from time zero never changes, so the first levels are written once
    initial begin
        prog_start = -1.0;
        #1000;
        $fwrite(observed, "relay %0.3f %b\n", $realtime / 1000.0, relay_inline === 1'b1);
        if (prog_n === 1'b0)
            prog_start = 0.0;
    end

    always @(relay_inline)
        if ($realtime > 0.0)
            $fwrite(observed, "relay %0.3f %b\n", $realtime / 1000.0, relay_inline === 1'b1);

    always @(prog_n)
        if (prog_n === 1'b0)
            prog_start = $realtime;
        else if (prog_start >= 0.0) begin
            $fwrite(observed, "prog %0.3f %0.3f\n", prog_start / 1000.0, ($realtime - prog_start) / 1000.0);
            prog_start = -1.0;
        end

    // the heartbeat rule is timed from the last change that reaches osc_clk, which no pin shows
    always @(`TB_WATCHDOG_BEAT)
        if ($realtime > 0.0)
            $fwrite(observed, "beat %0.3f\n", $realtime / 1000.0);

    always @(`TB_WATCHDOG_STATE)
        if ($realtime > 0.0)
            $fwrite(observed, "wdstate %0.3f %0d\n", $realtime / 1000.0, `TB_WATCHDOG_STATE);

    // SRAM: the gateway's outputs reach it after the ECP5 clock-to-pin delay (assumed 3.5 to
    // 5.0 ns) and 1 ns of board flight, its data returns after the flight alone
    reg [31:0]  out_delay, back_delay;
    wire        clk_at_sram, ce_at_sram, we_at_sram, oe_at_sram, adv_at_sram, zz_at_sram;
    wire [18:0] addr_at_sram;
    wire [3:0]  bw_at_sram;
    wire [35:0] dq_at_sram, q_at_fpga;
    wire        drive_at_sram, drive_at_fpga;
    wire [35:0] sram_q;
    wire        sram_drive;
    wire [31:0] sram_errors, sram_reads, sram_writes;

    initial begin
        if (!$value$plusargs("ecp5_out_ps=%d", out_delay))
            out_delay = 4250;
        out_delay  = out_delay + 1000;
        back_delay = 1000;
    end

    // a resolved net cannot tell who drives it, so the gateway's side of DQ is taken from
    // its pin driver
    wire        gateway_drive = `TB_SRAM_DQ_DRIVE;
    wire [35:0] gateway_dq    = `TB_SRAM_DQ_OUT;

    board_delay #(.WIDTH(1))  clock_trace   (.in(sram_clk_out),  .delay(out_delay),  .out(clk_at_sram));
    board_delay #(.WIDTH(19)) address_trace (.in(sram_addr),     .delay(out_delay),  .out(addr_at_sram));
    board_delay #(.WIDTH(10)) control_trace (.in({sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_bw_n, sram_zz, gateway_drive}),
                                             .delay(out_delay),
                                             .out({ce_at_sram, we_at_sram, oe_at_sram, adv_at_sram, bw_at_sram, zz_at_sram, drive_at_sram}));
    board_delay #(.WIDTH(36)) write_trace   (.in(gateway_dq),    .delay(out_delay),  .out(dq_at_sram));
    board_delay #(.WIDTH(36)) read_trace    (.in(sram_q),        .delay(back_delay), .out(q_at_fpga));
    board_delay #(.WIDTH(1))  enable_trace  (.in(sram_drive),    .delay(back_delay), .out(drive_at_fpga));

    assign sram_dq = drive_at_fpga ? q_at_fpga : 36'bz;

    sram_zbt sram (
        .clk(clk_at_sram),
        .addr(addr_at_sram),
        .dq_in(dq_at_sram),
        .dq_in_driven(drive_at_sram),
        .dq_out(sram_q),
        .dq_drive(sram_drive),
        .ce_n(ce_at_sram),
        .we_n(we_at_sram),
        .oe_n(oe_at_sram),
        .adv_n(adv_at_sram),
        .bw_n(bw_at_sram),
        .zz(zz_at_sram),
        .check_enable(model_check && `TB_SRAM_RST_N === 1'b1),
        .observed(observed),
        .errors(sram_errors),
        .reads(sram_reads),
        .writes(sram_writes)
    );

    // never both drivers on DQ at the SRAM pins
    integer  contention;
    realtime overlap_start;

    initial begin
        contention    = 0;
        overlap_start = -1.0;
    end

    always @(drive_at_sram or sram_drive)
        if (drive_at_sram === 1'b1 && sram_drive === 1'b1)
            overlap_start = $realtime;
        else if (overlap_start >= 0.0) begin
            if (model_check) begin
                contention = contention + 1;
                if (contention <= 5)
                    $fwrite(observed, "err sram at %0.3f ns: DQ driven by the gateway and the SRAM for %0.3f ns\n",
                            overlap_start / 1000.0, ($realtime - overlap_start) / 1000.0);
            end
            overlap_start = -1.0;
        end

    // reads and writes of the SRAM word named in watch.txt, as the SRAM sees them
    reg        watch_on;
    reg [18:0] watch_word;

    initial begin : read_watch
        integer    file, count;
        reg [63:0] value;
        reg [8*16-1:0] name;

        watch_on   = 1'b0;
        watch_word = 19'd0;
        #0;
        file = $fopen($sformatf("%0s/watch.txt", folder), "r");
        if (file != 0) begin
            while (!$feof(file)) begin
                count = $fscanf(file, "%s %h", name, value);
                if (count == 2 && name == "word" && !watch_on) begin
                    watch_on   = 1'b1;
                    watch_word = value[18:0];
                end else if (count > 0)
                    $fwrite(observed, "err testbench: unparsed line in watch.txt\n");
            end
            $fclose(file);
        end
    end

    always @(sram.read_seen)
        if (watch_on && sram.read_addr == watch_word)
            $fwrite(observed, "mw %0.3f r %09h\n", $realtime / 1000.0, sram.read_word);

    always @(sram.write_seen)
        if (watch_on && sram.write_addr == watch_word)
            $fwrite(observed, "mw %0.3f w %09h\n", $realtime / 1000.0, sram.write_data);

    // board management controller
    wire        host_done;
    wire [31:0] host_accesses, host_errors;

    qspi_host host (
        .sck(qspi_sck),
        .cs_n(host_cs_n),
        .io(qspi_io),
        .reset_nearby(reset_nearby),
        .observed(observed),
        .done(host_done),
        .accesses(host_accesses),
        .errors(host_errors)
    );

    // resets of events.txt
    localparam EVENTS = 16;

    reg [8*16-1:0] event_kind   [0:EVENTS-1];
    reg [8*16-1:0] event_domain [0:EVENTS-1];
    reg [63:0]     event_time   [0:EVENTS-1];
    reg [63:0]     event_length [0:EVENTS-1];
    integer        events;
    reg            events_loaded;
    integer        forced_count;
    reg [63:0]     last_release;

    task hold_domain(input [8*16-1:0] domain, input on);
        begin
            if (domain == "event") begin
                // an event_clk reset takes the cores and the far side of its FIFOs along
                if (on) begin
                    force `TB_EVENT_ARST = 1'b0;
                    force `TB_CORE_ARST = 1'b0;
                    force `TB_SRAM_ARST = 1'b0;
                    force `TB_TX_ARST = 1'b0;
                end else begin
                    release `TB_EVENT_ARST;
                    release `TB_CORE_ARST;
                    release `TB_SRAM_ARST;
                    release `TB_TX_ARST;
                end
            end else if (domain == "core") begin
                if (on)
                    force `TB_CORE_ARST = 1'b0;
                else
                    release `TB_CORE_ARST;
            end else if (domain == "sram") begin
                if (on)
                    force `TB_SRAM_ARST = 1'b0;
                else
                    release `TB_SRAM_ARST;
            end else if (domain == "tx") begin
                if (on)
                    force `TB_TX_ARST = 1'b0;
                else
                    release `TB_TX_ARST;
            end else if (domain == "qspi")
                qspi_deselect = on;
            else
                $fwrite(observed, "err testbench: unknown reset domain %0s\n", domain);
            forced_count = forced_count + (on ? 1 : -1);
            reset_forced = forced_count != 0;
            if (!on)
                last_release = $time;
        end
    endtask

    initial begin : read_events
        integer    file, count;
        reg [8*16-1:0] kind, domain;
        reg [63:0] first, second;

        events        = 0;
        events_loaded = 1'b0;
        forced_count  = 0;
        reset_forced  = 1'b0;
        qspi_deselect = 1'b0;
        last_release  = 64'd0;
        #0;
        file = $fopen($sformatf("%0s/events.txt", folder), "r");
        if (file == 0)
            $fwrite(observed, "err testbench: cannot open events.txt\n");
        else begin
            while (!$feof(file)) begin
                count = $fscanf(file, "%s %s %d %d", kind, domain, first, second);
                if (count == 4 && (kind == "reset" || kind == "silence")) begin
                    if (events < EVENTS) begin
                        event_kind[events]   = kind;
                        event_domain[events] = domain;
                        event_time[events]   = first;
                        event_length[events] = second;
                        events = events + 1;
                    end else
                        $fwrite(observed, "err testbench: more than %0d resets in events.txt\n", EVENTS);
                end else if (count > 0 && !(count == 4 && kind == "rxstop"))
                    $fwrite(observed, "err testbench: unparsed line in events.txt\n");
            end
            $fclose(file);
        end
        events_loaded = 1'b1;
    end

    genvar e;
    generate
        for (e = 0; e < EVENTS; e = e + 1) begin : reset_event
            initial begin
                wait (events_loaded);
                if (e < events) begin
                    if ($time < event_time[e] * 1000)
                        #(event_time[e] * 1000 - $time);
                    if (event_kind[e] == "silence") begin
                        // no block answers, so the bus runs into its timeout
                        force `TB_RB_ACK = 0;
                        #(event_length[e] * 1000);
                        release `TB_RB_ACK;
                    end else begin
                        hold_domain(event_domain[e], 1'b1);
                        #(event_length[e] * 1000);
                        hold_domain(event_domain[e], 1'b0);
                    end
                end
            end
        end
    endgenerate

    always @(posedge osc_clk) begin
        model_check  <= !reset_forced && $time > last_release + 64'd2000000;
        reset_nearby <= reset_forced || $time < last_release + 64'd5000000;
    end

    initial begin
        model_check  = 1'b0;
        reset_nearby = 1'b0;
    end

    // control outputs never unknown once the domains are out of reset (four-state runs)
    reg     xcheck;
    integer unknown_outputs;

    initial begin
        unknown_outputs = 0;
        xcheck = 1'b0;
        if ($test$plusargs("xcheck")) begin
            wait (`TB_EVENT_RST_N === 1'b1 && `TB_SRAM_RST_N === 1'b1 && `TB_TX_RST_N === 1'b1);
            #1000000;
            xcheck = 1'b1;
            $display("tb_top: checking control outputs for X and Z from %0.3f ns", $realtime / 1000.0);
        end
    end

    task check_outputs;
        begin
            if (^{relay_inline, rgmii_tx_ctl, rgmii_txc, phy_reset_n, mdc, sram_clk_out, sram_ce_n,
                  sram_we_n, sram_oe_n, sram_adv_n, sram_bw_n, sram_zz} === 1'bx || prog_n === 1'bx) begin
                unknown_outputs = unknown_outputs + 1;
                if (unknown_outputs <= 5)
                    $fwrite(observed, "err testbench at %0.3f ns: unknown control output: relay_inline %b prog_n %b tx_ctl %b txc %b phy_reset_n %b mdc %b sram clk %b ce %b we %b oe %b adv %b bw %b zz %b\n",
                            $realtime / 1000.0, relay_inline, prog_n, rgmii_tx_ctl, rgmii_txc, phy_reset_n, mdc,
                            sram_clk_out, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_bw_n, sram_zz);
            end
        end
    endtask

    always @(relay_inline or prog_n or rgmii_tx_ctl or rgmii_txc or phy_reset_n or mdc or sram_clk_out or
             sram_ce_n or sram_we_n or sram_oe_n or sram_adv_n or sram_bw_n or sram_zz or xcheck)
        if (xcheck)
            check_outputs;

    // table load of the sequence trackers: appends (tail side) and releases (head side) of
    // each ordered stage, from its first append to its last. Like the arrival counter
    // record, it reads nets that a netlist does not keep, so netlist runs leave it out.
`ifndef TB_NO_TRACKER_MONITOR
    integer  tracker_appends [0:2];
    integer  tracker_releases [0:2];
    realtime tracker_first [0:2];
    realtime tracker_last [0:2];
    wire [2:0] tracker_append = {dut.scheduler.rewrite_tracker.append_valid, dut.scheduler.police_tracker.append_valid,
                                 dut.scheduler.lookup_tracker.append_valid};
    wire [2:0] tracker_release = {dut.scheduler.rewrite_tracker.release_valid & dut.scheduler.rewrite_tracker.release_ready,
                                  dut.scheduler.police_tracker.release_valid & dut.scheduler.police_tracker.release_ready,
                                  dut.scheduler.lookup_tracker.release_valid & dut.scheduler.lookup_tracker.release_ready};

    initial begin : tracker_clear
        integer k;
        for (k = 0; k < 3; k = k + 1) begin
            tracker_appends[k]  = 0;
            tracker_releases[k] = 0;
            tracker_first[k]    = -1.0;
            tracker_last[k]     = -1.0;
        end
    end

    always @(posedge dut.scheduler.clk) begin : tracker_count
        integer k;
        for (k = 0; k < 3; k = k + 1) begin
            if (tracker_append[k] === 1'b1) begin
                tracker_appends[k] = tracker_appends[k] + 1;
                if (tracker_first[k] < 0.0)
                    tracker_first[k] = $realtime;
                tracker_last[k] = $realtime;
            end
            if (tracker_release[k] === 1'b1 && tracker_first[k] >= 0.0)
                tracker_releases[k] = tracker_releases[k] + 1;
        end
    end

    task report_trackers;
        integer k;
        for (k = 0; k < 3; k = k + 1)
            $fwrite(observed, "trk %0d %0.3f %0.3f %0d %0d\n", k, tracker_first[k] / 1000.0, tracker_last[k] / 1000.0,
                    tracker_appends[k], tracker_releases[k]);
    endtask
`endif

    // end of the run: the final reads are done, or the time limit is reached
    initial begin : finish
        integer    file, count;
        reg [63:0] value;
        reg [8*32-1:0] name;

        end_ns = 0;
        #0;
        file = $fopen($sformatf("%0s/case.txt", folder), "r");
        if (file != 0) begin
            while (!$feof(file)) begin
                count = $fscanf(file, "%s", name);
                if (count == 1 && name == "end_ns")
                    count = $fscanf(file, "%d", end_ns);
                else if (count == 1 && name == "port")
                    count = $fscanf(file, "%d %d %d %d", value, value, value, value);
                else if (count == 1)
                    count = $fscanf(file, "%d", value);
            end
            $fclose(file);
        end
        if (!$value$plusargs("limit_ns=%d", limit_ns))
            limit_ns = end_ns + 64'd2000000;
        if (!$value$plusargs("stop_ns=%d", stop_ns))
            stop_ns = 0;

        if (stop_ns != 0) begin
            #(stop_ns * 1000);
            close_run("");
        end else begin
            fork
                begin
                    wait (host_done);
                    if ($time < end_ns * 1000)
                        #(end_ns * 1000 - $time);
                    #1000000;
                    close_run("");
                end
                begin
                    #(limit_ns * 1000);
                    close_run("time-out");
                end
            join
        end
    end

    task close_run(input [8*32-1:0] reason);
        integer i;
        begin
            if (reason != "")
                $fwrite(observed, "err testbench: %0s at %0.3f ns, %0d register accesses done\n", reason,
                        $realtime / 1000.0, host_accesses);
            if (stop_ns == 0 && rx_done !== 4'hf)
                $fwrite(observed, "err testbench: stimulus of ports %b not finished at the end\n", ~rx_done);
`ifdef TB_STANDIN
            dut.slow_path.final_checks;
`else
            slow_monitor.final_checks;
`endif
            if (prog_start >= 0.0)
                $fwrite(observed, "prog %0.3f %0.3f\n", prog_start / 1000.0, ($realtime - prog_start) / 1000.0);
`ifndef TB_NO_TRACKER_MONITOR
            report_trackers;
            $fwrite(observed, "tnow %0.3f %0d\n", $realtime / 1000.0, `TB_TIME_NOW);
`endif
            $fwrite(observed, "end %0.3f\n", $realtime / 1000.0);
            $fclose(observed);
            $fclose(rx_log);
            $display("tb_top: end at %0.3f ns", $realtime / 1000.0);
            for (i = 0; i < 4; i = i + 1)
                $display("tb_top: port %0d received %0d frames, transmitted %0d, %0d PHY errors",
                         i, rx_frames[i], tx_frames[i], phy_errors[i]);
            $display("tb_top: SRAM %0d reads, %0d writes, %0d errors, %0d contentions", sram_reads, sram_writes,
                     sram_errors, contention);
            $display("tb_top: %0d register accesses, %0d QSPI errors, %0d unknown control outputs",
                     host_accesses, host_errors, unknown_outputs);
            $display("tb_top: %0d MDIO frames, %0d MDIO errors", mdio_frames, mdio_errors);
            $finish;
        end
    endtask

endmodule
