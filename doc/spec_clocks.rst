Clocks and resets
=================

Clocks
------

Two EHXPLLL run their VCO at 500 MHz from ``osc_clk``. PLL A is the upper right PLL
and PLL B the lower right one. ``osc_clk`` enters on URC_GPLL0T_IN, the dedicated
input of PLL A, but because it also feeds PLL B and the watchdog, nextpnr carries it
on a primary clock net to all three.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - MHz
     - Phase
     - Domain
   * - ``osc_clk``
     - board oscillator, URC_GPLL0T_IN
     - 25
     -
     - PLL reference, watchdog, reset controller
   * - ``tx_clk``
     - PLL A CLKOP, VCO / 4
     - 125
     - 0
     - the four transmit MACs
   * - ``tx_clk_90``
     - PLL A CLKOS, VCO / 4
     - 125
     - 90 degrees (2 ns, one VCO cycle)
     - RGMII ``rgmii_txc`` outputs only
   * - ``sram_clk``
     - PLL A CLKOS2, VCO / 5
     - 100
     - 0
     - SRAM controller and sweep
   * - ``sram_clk_pin``
     - PLL A CLKOS3, VCO / 5
     - 100
     - 180 degrees (5 ns, two VCO cycles and 4/8 fine steps)
     - ``sram_clk_out`` only
   * - ``event_clk``
     - PLL B CLKOP, VCO / 8
     - 62.5
     - 0
     - scheduler, event store, buffer, engines, register bus
   * - ``core_clk``
     - PLL B CLKOS, VCO / 10
     - 50
     - 0
     - RISC-V cores and their memories
   * - ``rx_clk[0..3]``
     - PHY receive clocks on PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1
     - 125
     -
     - one receive MAC each, stops when its link drops
   * - ``qspi_sck``
     - BMC, PCLKT2_0
     - 25 at most
     -
     - QSPI slave front end, runs only during a transaction

``tx_clk_90`` and ``sram_clk_pin`` leave the device through ODDRX1F cells with fixed
data. ``rgmii_txc`` therefore has the same output path as the data it frames, and
``sram_clk_out`` one 0.28 ns shorter than the SRAM's output flip-flops. The phases
come from :doc:`io_budgets`.

PLL A uses a reference divider of 1 and a feedback divider of 5 on CLKOP, and PLL B a
reference divider of 2 and a feedback divider of 5 on CLKOP, so both VCOs run at
500 MHz. A trial pack of the pin stub (``tools/pinplan.py --stub``) with both PLLs
set this way, PLL A fixed at EHXPLL_UR and PLL B at EHXPLL_LR by BEL attributes,
derived all output frequencies from the 25 MHz pin constraint and met them with no
warning. The top level uses the same BEL attributes. The ``ecppll`` tool picks a 625 MHz VCO for the same outputs and misses 100 and
50 MHz, so the dividers are set by hand.

Crossings
---------

Every crossing is asynchronous and uses one of the primitives in ``rtl/common``: a
gray-coded FIFO, a request/acknowledge handshake, a pulse synchronizer or a two-flop
synchronizer. The table below lists each one with the bound that its routed delay must
meet, the worst routed delay of each listed run and the smallest margin over those
runs. A delay runs from the launching clock edge through nextpnr's maximum cell and
routing delays to the capturing flip-flop, with that flip-flop's setup time where the
figure is the worst path of its clock pair. A figure written with ≤ comes from a run
without ``--detailed-timing-report``, where only the worst path of each clock pair is
known, so it bounds every row of that pair. The bounds are:

- a gray-coded pointer or count: one period of the faster clock, so that at most one
  bit is in flight when the capturing flip-flop samples;
- a two-flop or pulse synchronizer: one period of the capturing clock, so that the
  latencies given on this page (two to three cycles) hold;
- a bus that a handshake samples without a synchronizer: the time it is stable before
  it is sampled, derived in ``rtl/top/crossings.rst``;
- the asynchronous assertion of a reset: one period of the reset domain, which every
  reset of the table outlasts;
- a path to or from a pin: the figure of its budget in :doc:`io_budgets`.

The rows and bounds are kept in ``flow/crossings.py``. For every full-size run
``flow/report.py`` fails the seed when nextpnr reports a clock pair that no row covers,
a crossing endpoint that no row of its pair takes, or a delay over its bound. The table
is written by ``python3 flow/crossings.py table LABEL=FOLDER ...`` from the ``pnr.log``
and ``report.json`` of each run.

.. crossing figures: written by flow/crossings.py from e0dd49d seed 1, e0dd49d upgrade seed 3, do not edit by hand

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Primitive
     - Bound (ns)
     - e0dd49d seed 1
     - e0dd49d upgrade seed 3
     - Margin (ns)
   * - ``rx_clk[i]``
     - ``event_clk``
     - receive FIFO write pointer (7 bits)
     - gray code, two-flop
     - 8.0
     - 1.13
     - 1.38
     - 6.62
   * - ``rx_clk[i]``
     - ``event_clk``
     - clock-presence toggle, every 8 rx_clk cycles
     - two-flop, edge detect
     - 16.0
     - 0.94
     - 1.19
     - 14.81
   * - ``event_clk``
     - ``rx_clk[i]``
     - receive FIFO read pointer (7 bits)
     - gray code, two-flop
     - 8.0
     - 1.41
     - 1.58
     - 6.42
   * - ``event_clk``
     - ``rx_clk[i]``
     - link_up and receive enable into the receive reset
     - reset synchronizer
     - 8.0
     - 5.63
     - 5.12
     - 2.37
   * - ``event_clk``
     - ``tx_clk``
     - transmit FIFO write pointer and frame count (10 bits each)
     - gray code, two-flop
     - 8.0
     - 1.39
     - 1.59
     - 6.41
   * - ``event_clk``
     - ``tx_clk``
     - underrun acknowledge
     - four-phase handshake, two-flop
     - 8.0
     - 1.38
     - 1.38
     - 6.62
   * - ``event_clk``
     - ``tx_clk``
     - event_clk and configuration resets of the transmit side
     - reset synchronizer
     - 8.0
     - -
     - -
     - -
   * - ``tx_clk``
     - ``event_clk``
     - transmit FIFO read pointer (10 bits)
     - gray code, two-flop
     - 8.0
     - 1.33
     - 1.19
     - 6.67
   * - ``tx_clk``
     - ``event_clk``
     - frames finished on the wire (10 bits) and the stop toggle
     - gray code and toggle, two-flop
     - 8.0
     - 1.17
     - 1.20
     - 6.80
   * - ``tx_clk``
     - ``event_clk``
     - underrun request
     - four-phase handshake, two-flop
     - 16.0
     - 1.06
     - 1.20
     - 14.80
   * - ``tx_clk``
     - ``event_clk``
     - tx_clk reset into the FIFO and the loss count
     - reset synchronizer
     - 16.0
     - -
     - -
     - -
   * - ``event_clk``
     - ``sram_clk``
     - SRAM request FIFO write pointer, response FIFO read pointer (5 and 6 bits)
     - gray code, two-flop
     - 10.0
     - 1.21
     - 1.32
     - 8.68
   * - ``event_clk``
     - ``sram_clk``
     - sweep pacing tick
     - pulse synchronizer
     - 10.0
     - 1.32
     - 0.94
     - 8.68
   * - ``event_clk``
     - ``sram_clk``
     - SWEEP_CONTROL and AGE_LIMIT (quasi-static)
     - two-flop per bit
     - 10.0
     - 1.36
     - 1.36
     - 8.64
   * - ``event_clk``
     - ``sram_clk``
     - event_clk reset of the SRAM side
     - reset synchronizer
     - 10.0
     - 2.93
     - 2.80
     - 7.07
   * - ``sram_clk``
     - ``event_clk``
     - SRAM request FIFO read pointer, response FIFO write pointer
     - gray code, two-flop
     - 10.0
     - 1.12
     - 0.94
     - 8.88
   * - ``sram_clk``
     - ``event_clk``
     - sweep visit and removal pulses
     - pulse synchronizer
     - 16.0
     - 0.76
     - 0.94
     - 15.06
   * - ``sram_clk``
     - ``event_clk``
     - sram_clk reset of the event side
     - reset synchronizer
     - 16.0
     - -
     - -
     - -
   * - ``event_clk``
     - ``core_clk``
     - mailbox and response FIFO write pointers, command FIFO read pointer
     - gray code, two-flop
     - 16.0
     - 1.53
     - 1.23
     - 14.47
   * - ``event_clk``
     - ``core_clk``
     - CORE_RESET request (kill)
     - two-flop
     - 20.0
     - 1.16
     - 1.12
     - 18.84
   * - ``event_clk``
     - ``core_clk``
     - event_clk reset of the core side
     - reset synchronizer
     - 20.0
     - 2.23
     - 2.25
     - 17.75
   * - ``core_clk``
     - ``event_clk``
     - mailbox and response FIFO read pointers, command FIFO write pointer
     - gray code, two-flop
     - 16.0
     - 1.19
     - 1.15
     - 14.81
   * - ``core_clk``
     - ``event_clk``
     - core awake, halt flag, halt cause and address (quasi-static)
     - two-flop
     - 16.0
     - 1.45
     - 1.48
     - 14.52
   * - ``core_clk``
     - ``event_clk``
     - core out of reset
     - reset synchronizer
     - 16.0
     - -
     - -
     - -
   * - ``core_clk``
     - ``event_clk``
     - core side running, copy asserted at event_clk edges
     - two-flop
     - 16.0
     - 1.82
     - 1.84
     - 14.16
   * - ``tx_clk``
     - ``event_clk``
     - transmit side in reset, copy asserted at event_clk edges
     - two-flop
     - 16.0
     - 1.82
     - 2.09
     - 13.91
   * - ``sram_clk``
     - ``event_clk``
     - SRAM side in reset, copy asserted at event_clk edges
     - two-flop
     - 16.0
     - 1.82
     - 1.84
     - 14.16
   * - ``osc_clk``
     - ``event_clk``
     - configuration reset of the frame accounting, synchronous copy
     - two-flop
     - 16.0
     - 1.37
     - 0.92
     - 14.63
   * - ``event_clk``
     - ``tx_clk``
     - configuration reset of the frame accounting, synchronous copy
     - two-flop
     - 8.0
     - 1.63
     - 1.37
     - 6.37
   * - ``event_clk``
     - ``tx_clk``
     - event_clk reset of the transmit MAC and FIFO read side, synchronous copy
     - two-flop
     - 8.0
     - 2.21
     - 1.84
     - 5.79
   * - ``qspi_sck``
     - ``event_clk``
     - request, refused and overrun toggles
     - two-flop, edge detect
     - 16.0
     - 1.15
     - 0.91
     - 14.85
   * - ``qspi_sck``
     - ``event_clk``
     - address (24), write data (32), write flag
     - none, copied after the request
     - 32.0, stable from the request toggle, copied two event_clk cycles after it
     - 1.36
     - 1.13
     - 30.64
   * - ``event_clk``
     - ``qspi_sck``
     - acknowledge toggle
     - two-flop
     - 40.0
     - 1.11
     - 1.46
     - 38.54
   * - ``event_clk``
     - ``qspi_sck``
     - read data (32), error flag
     - none, loaded after the acknowledge
     - 40.0, stable from the acknowledge, loaded one qspi_sck period after the synchronizer
     - 4.41
     - 4.44
     - 35.56
   * - ``event_clk``
     - ``qspi_sck``
     - event_clk reset of the request toggles and transaction state
     - asynchronous reset, released outside a transaction
     - 40.0
     - 4.43
     - 4.94
     - 35.06
   * - ``event_clk``
     - ``osc_clk``
     - keepalive toggle, heartbeat, forwarding enable, watchdog request
     - two-flop
     - 40.0
     - 3.64
     - 3.73
     - 36.27
   * - ``event_clk``
     - ``osc_clk``
     - soft reset requests (4), each held 16 cycles
     - two-flop, rising edge
     - 40.0
     - 4.46
     - 2.76
     - 35.54
   * - ``event_clk``
     - ``osc_clk``
     - watchdog write flag, register number (10), write data (16)
     - none, held with the request
     - 80.0, stable while the request is high, sampled two osc_clk cycles after it rose
     - 6.65
     - 7.66
     - 72.34
   * - ``osc_clk``
     - ``event_clk``
     - watchdog acknowledge
     - two-flop
     - 16.0
     - 0.98
     - 1.11
     - 14.89
   * - ``osc_clk``
     - ``event_clk``
     - PLL lock and lock-loss counts (8 bits each)
     - two-flop, gray code
     - 16.0
     - 1.38
     - 1.71
     - 14.29
   * - ``osc_clk``
     - ``event_clk``
     - watchdog read data (32)
     - none, held with the acknowledge
     - 32.0, stable while the acknowledge is high, sampled two event_clk cycles after it rose
     - 1.45
     - 1.45
     - 30.55
   * - ``osc_clk``
     - ``event_clk``
     - event_clk and configuration resets
     - reset synchronizer
     - 16.0
     - 3.20
     - 3.91
     - 12.09
   * - ``osc_clk``
     - ``core_clk``
     - core_clk reset
     - reset synchronizer
     - 20.0
     - 1.84
     - 1.93
     - 18.07
   * - ``osc_clk``
     - ``sram_clk``
     - sram_clk reset
     - reset synchronizer
     - 10.0
     - 3.35
     - 3.08
     - 6.65
   * - ``osc_clk``
     - ``tx_clk``
     - tx_clk reset
     - reset synchronizer
     - 8.0
     - 5.11
     - 5.41
     - 2.59
   * - pin
     - ``event_clk``
     - mdio read data
     - two-flop
     - 16.0, one event_clk period, as the MDIO budget in doc/io_budgets.rst assumes
     - 3.70
     - 4.15
     - 11.85
   * - pin
     - ``qspi_sck``
     - qspi_io command, address and write data
     - none, sampled on rising qspi_sck
     - 10.0, QSPI input setup budget in doc/io_budgets.rst
     - 2.23
     - 2.46
     - 7.54
   * - pin
     - ``qspi_sck``
     - qspi_cs_n into the transaction state
     - asynchronous reset
     - 17.7, chip-select setup in the QSPI budget of doc/io_budgets.rst
     - 4.72
     - 5.22
     - 12.48
   * - ``event_clk``
     - pin
     - mdc, mdio, phy_reset_n
     - registered in event_clk
     - 16.0, one event_clk period, as the MDIO budget assumes
     - 7.02
     - 8.87
     - 7.13
   * - ``osc_clk``
     - pin
     - relay_inline, prog_n
     - registered in osc_clk, gated by the PLL locks
     - 40.0, one osc_clk period, both are levels
     - 2.78
     - 2.23
     - 37.22
   * - ``qspi_sck``
     - pin
     - qspi_io read data and output enable, on falling qspi_sck
     - registered
     - 7.0, QSPI clock-to-out budget in doc/io_budgets.rst
     - 2.47
     - 3.21
     - 3.79
   * - writer's clock
     - reader's clock
     - FIFO storage (LUT RAM or block RAM)
     - written before its pointer moves
     - a word is read only after its write pointer has passed the two-flop synchronizer
     - not timed
     - not timed
     -
   * - tx_clk
     - event_clk
     - record of each finished frame (13 bits, LUT RAM)
     - read after the finished count
     - written with the count's change, read at least two event_clk cycles later, rewritten after 16 frames
     - not timed
     - not timed
     -
   * - core_clk
     - event_clk
     - second port of the core RAMs
     - none
     - the event_clk port is used only while the core is held in reset and seen there
     - not timed
     - not timed
     -
   * - PLL LOCK
     - osc_clk, event_clk, relay_inline
     - lock status
     - two-flop, and directly on the relay gate
     - EHXPLLL outputs are not timed by nextpnr-ecp5
     - not timed
     - not timed
     -

.. end of crossing figures

Quasi-static values
~~~~~~~~~~~~~~~~~~~

A few values cross as levels through a two-flop synchronizer per bit, so several bits
of one value can be seen changing in different cycles. Each is used only where the
receiving side cannot take a value that is still changing, or the exception is given.

.. list-table::
   :header-rows: 1

   * - Value
     - From, to
     - When it changes
     - Why it is not used while it changes
     - Shown by
   * - ``SWEEP_CONTROL``
     - ``event_clk``, ``sram_clk``
     - register write
     - one bit, read when a sweep visit starts, so a change takes effect at one
       visit or the next
     - ``ageing_sweep``, ``tb/unit/engines`` register map
   * - ``AGE_LIMIT`` (3 bits)
     - ``event_clk``, ``sram_clk``
     - register write
     - not guaranteed. The sweep compares the idle age with ``AGE_LIMIT`` in the
       decision cycle of each visit, one cycle in about 50 at ``TICK_SHIFT`` 12 and
       one in about 200 at 14. A write that lands on that cycle can have one entry
       judged against a mixture of the old and new bits (kept one period longer, or
       invalidated early and learned again). A write made while ``SWEEP_CONTROL`` is
       0 is safe, because a visit ends within 10 ``sram_clk`` cycles of its start.
     - none, an open weakness
   * - sweep pacing from ``TICK_SHIFT``
     - ``event_clk``, ``sram_clk``
     - ``TICK_SHIFT`` stays in ``event_clk`` and only sets the spacing of the tick
     - the tick crosses as a pulse, at least 31 ``event_clk`` cycles apart
       (``TICK_SHIFT`` is clamped to 12 or more), far above the three ``sram_clk``
       cycles in which two pulses would merge
     - ``tb/unit/engines`` register map (``TICK_SHIFT`` clamps), ``ageing_sweep`` at
       ``TICK_SHIFT`` 12
   * - halt flag, cause and address (19 bits) of each core
     - ``core_clk``, ``event_clk``
     - set with the flag in the cycle the core halts, cleared with it by a core reset
     - ``CORE_HALT`` shows the cause and address only one ``event_clk`` cycle after
       the synchronized flag, by when the bits have been stable for two cycles. At a
       core reset the flag and the bits fall together, and a read in the one or two
       cycles before the flag is seen low can return a mixture.
     - ``core_halt`` in ``tb/unit/slow_path`` at three clock ratios
   * - PLL lock-loss counts (8 bits each)
     - ``osc_clk``, ``event_clk``
     - once per lost lock, at most once in 17 ``osc_clk`` cycles
     - gray-coded, so one bit changes at a time
     - none in simulation (PLL lock losses are not simulated)
   * - forwarding enable
     - ``event_clk``, ``osc_clk``
     - register write
     - one bit, sampled every ``osc_clk`` cycle into the relay decision
     - ``watchdog_fallback``, ``watchdog_golden``

Hold
----

nextpnr-ecp5 0.11 checks hold (minimum delay) in its timing analysis after routing,
together with setup. It prints ``N Hold/min time violations (showing 10 worst
paths)`` and the paths only when N is above zero, so a clean log has no such line.
``flow/report.py`` fails a seed on that line, and also when the post-route timing
section of its log is missing or cut short, so an analysis that did not run to its
end never counts as a hold pass. The check, as read from nextpnr's timing analyser and
its ECP5 architecture and matching the messages of the installed tool, works as
follows.

- It covers every flip-flop, block RAM and I/O register input whose launching clock
  is the capturing clock, or a clock related to it through one common driver. The
  PLL outputs are separate drivers, so no crossing of the table above is hold
  checked. Nor are paths between the two edges of one clock (``qspi_sck``), which
  have half a period of hold margin, and paths from and to pins, which are left to
  :doc:`io_budgets`.
- The arrival takes the minimum clock-to-output and cell delays of the timing
  database (0.33 ns for a slice flip-flop) but the routing at the maximum pip delays,
  the same figures that the setup analysis uses, because the router reports one
  delay per connection.
- The requirement is the largest hold time of the database: 0.23 ns at a slice
  flip-flop's data input, 0.30 ns at a block RAM's chip selects and 0 at a reset
  input.
- Every global clock net counts as zero delay at each of its loads, in hold and in
  setup, so the skew and insertion of the clock trees are not modelled.

The design therefore relies on the skew of one global clock between the two ends of
its shortest flip-flop to flip-flop path staying below that path's arrival less the
hold time. On 497894f seed 3, placed and routed again with
``--detailed-timing-report``, the shortest same-clock arrival at a flip-flop input is
0.64 ns (0.33 ns clock to output and 0.31 ns of routing into the ``M`` input of a
neighbouring slice, in ``event_clk`` and in ``sram_clk`` alike), which leaves 0.41 ns
over the 0.23 ns hold time. Block RAM address inputs leave the same 0.41 ns (0.41 ns
arrival, 5 ps hold). With the database's minimum pip delays instead of the maximum
ones (a median of 80% of them) the shortest routing would be about 0.06 ns shorter,
so the design relies on a clock skew below about 0.35 ns between neighbouring
flip-flops. That is above the 0.3 ns assumed for the whole primary network in
:doc:`io_budgets`, and neighbours share a clock branch, but no data sheet figure for
the ECP5 clock skew was read here.

Resets
------

Every domain has its own active-low reset, asserted asynchronously and released
synchronously to its clock. A reset controller in ``osc_clk`` stretches each
register-requested reset (``CONTROL`` bits 8 to 11) to 16 ``osc_clk`` cycles (640 ns),
so a domain can reset the register bus that requested its own reset. The
``event_clk`` reset, which reaches about 8,600 flip-flops in every region, leaves its
synchronizer on a primary clock buffer (DCCA, at the top edge) and reaches the
flip-flops' LSR inputs on the clock network rather than on general routing
(``rtl/top/loge_reset_gen.v``; in synthesis the synchronizer gives the active-high
reset, so that its flip-flop drives the buffer directly, while simulation takes the
synchronizer of the other domains). Its release is a path within ``event_clk`` from
the synchronizer through the buffer, timed by nextpnr like any other; nextpnr counts
the clock network as zero delay for this net as for the clocks, so the reset and the
clock that samples its release are both taken at the buffers' outputs. Every crossing
primitive holds valid and ready low on both sides, and clears its contents, while the
reset of either side is asserted. A side whose own reset is not asserted does so from
the second or third edge of its clock after the assertion (Reset crossings). So no port
accepts a transfer while the logic behind it is in reset, and a transfer offered in the
first cycle after a reset ends is taken normally.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - What its reset alone does
   * - ``osc_clk``
     - configuration only
     - relay to bypass, ``prog_n`` released, watchdog back to its start-up window
   * - ``event_clk``
     - PLL B lock loss, ``CONTROL`` bit 8
     - Every event, cell, hold entry, freeze and queue is discarded, and the free list
       is rebuilt in 1,536 cycles before admission resumes. The cores and the far side
       of every FIFO that leaves ``event_clk`` are reset with it. The transmit MACs
       stop as for a ``tx_clk`` reset, and the frame cut on the wire and every frame
       discarded from a transmit FIFO count ``ST_TX_ABORT`` once each, after the reset
       has ended, because the frame accounting of the MACs is reset at configuration
       only. Frames arriving meanwhile are dropped in the receive MAC as overflow.
       Statistics and table RAM contents are kept.
   * - ``sram_clk``
     - PLL A lock loss, ``CONTROL`` bit 9
     - Both sides of the crossing FIFOs are cleared. A response that the ``event_clk``
       side reads before it sees the reset completes its request normally, and every
       other outstanding request is completed towards its requester with
       ``rsp_error``, once. Lookups and policing drop the event and count
       ``ST_DROP_SRAM_ERROR``. No new command reaches the SRAM once the reset is
       asserted, and a write that the SRAM has already taken is completed with its
       own data, so every word keeps either its old or its new value. A learn whose word-0 write was not taken leaves an invalid entry,
       because word 0 is written last. The slow path is told its learn failed in
       both cases, so it must read word 0 back before it places the flow again. A
       cut-off move leaves the old entry valid. The sweep restarts at entry 0. From
       the fourth ``event_clk`` cycle of the reset until it ends ``req_ready`` is low,
       so lookups stall and ingress backs off. A request granted in the first three
       cycles is answered by the flush.
   * - ``tx_clk``
     - PLL A lock loss, ``CONTROL`` bit 11
     - The four transmit MACs stop on the third or fourth ``tx_clk`` edge after the
       assertion, a frame on the wire is cut (the PHY sends it with a bad FCS), and
       both sides of the transmit FIFOs are cleared. The cut frame and every whole
       frame discarded from the FIFO count ``ST_TX_ABORT`` once each, from the frames
       the ``event_clk`` side has begun less those the wire has finished, so the reset
       must last at least eight ``event_clk`` cycles (Reset crossings; the reset
       controller holds it for 16 ``osc_clk`` cycles). A frame still being written counts when
       its next word is dropped. Hand-offs wait, and the egress rules drop them as
       they age.
   * - ``core_clk``
     - PLL B lock loss, ``CONTROL`` bit 10, ``CORE_RESET`` of one core (held while
       firmware loads)
     - The events the cores hold are dropped with their held frames
       (``ST_DROP_SLOW_PATH``), their freezes are released and the mailboxes are
       cleared on both sides. New detours wait in their slots for a core out of
       reset and are dropped at ``DETOUR_TIMEOUT`` (``ST_DROP_SLOW_PATH``).
   * - ``rx_clk[i]``
     - clock-presence detector, receive enable, ``RX_RESET``
     - The port's partial frame is discarded and its cells freed. After a link loss its
       egress queue is also drained by discard (``ST_DROP_LINK_DOWN``) while the link
       is down, and a reset by register leaves the egress alone. The other ports are
       not touched.
   * - ``qspi_sck``
     - ``qspi_cs_n`` high
     - The front end returns to command state. A write whose data was incomplete is
       never issued. A read already issued completes on the register bus and its data
       is discarded.

In the upgrade image the second policing pass and the subscriber meters are all in
``event_clk``. An ``event_clk`` reset empties the second policing queue and its
reservations with the other queues, empties the subscriber policer's pipeline (its
``disp_ready`` is low while the reset lasts, so it takes no event), loses the counter
and statistics increments in flight, clears ``SUB_CONTROL`` (subscriber policing off)
and the staged profile fields, and keeps the binding table, the profiles, the states
and the subscriber counters. A subscriber meter that was between its read and its
write-back at the reset keeps the state of its last completed write, which is the
state before that frame, and the frame itself is discarded with every other event.
After the reset a restart pass sets every subscriber to both buckets full
(:doc:`spec_flow`, Subscriber profile and state), because the time base and the sweep
start again. A reset of any other domain alone does
not touch the new state. The register block answers in the first cycle after the
reset ends like every other block, and a binding or profile write accepted there
takes effect for the next event that reads it.

The block RAMs of the cores are the one place where both clocks meet without a
crossing primitive. Their second port is in ``event_clk`` and serves the firmware
windows only while the core is held in reset and seen there, so the two ports are
never active together.

A lost lock of PLL A resets ``tx_clk`` and ``sram_clk`` and one of PLL B resets
``event_clk`` and ``core_clk``. Both lock outputs also gate the relay drive directly
(see :doc:`spec_recovery`).

Reset crossings
~~~~~~~~~~~~~~~

A ready, valid or write enable that a reset clears changes only at an edge of the
clock that samples it. Each side of a crossing is cleared asynchronously by the reset
of its own domain, except the read side of the transmit FIFO (below), and takes the
reset of the other side as a synchronous clear from a ``loge_reset_copy``. The copy is two flip-flops without an asynchronous clear, so it
falls on the second or third edge after the assertion and rises on the second or
third edge after the release. A reset must therefore last at least three cycles of the
clock that copies it, which every reset of the reset controller does. In ``sram_clk``,
``tx_clk`` and ``core_clk`` the asynchronous reset of the crossing side also includes
the ``event_clk`` reset, which the reset controller asserts with those domains' resets
in any case. The resulting rule, which holds in every domain, is that a flip-flop
cleared asynchronously by one reset feeds only flip-flops cleared by the same reset or
by one that it always asserts, flip-flops without a reset in a domain whose every
asynchronous reset it asserts, and the first stages of synchronizers. A reset made
by a gate of two others that asserts only while both do (the OR of their active-low
nets) is asserted by neither of them alone. A flip-flop cleared synchronously by a
reset, by a copy of one or by a gate of these has a reset, and the rule reads it as
cleared by that reset, the copy in its steady state. It is without a reset only where
its synchronous clear comes from data logic.

The frame accounting of each transmit MAC and its underrun handshake outlive both of
the MAC's resets and are cleared synchronously at configuration. The accounting samples
the MAC's frame start, frame end and abort pulses and the read handshake and data of
its FIFO. The MAC and the FIFO's read side therefore take their reset
(``rst_n & tx_rst_n``) as a synchronous clear from the ``tx_clk`` copy
``txr_rst_n``, and change only at ``tx_clk`` edges. They stop on the edge after the
copy falls, the third or fourth after the assertion, which is also the last edge at
which the finished count can move. A stop toggle changes on the next edge and crosses
to ``event_clk`` beside the finished count. The ``event_clk`` side takes the frames
lost to the reset one cycle after the toggle has crossed, so the count it reads is
final. The toggle changes at least 24 ns after the assertion and passes three
``event_clk`` registers, so it arrives after ``tx_run`` has fallen, and a toggle that
arrives while ``tx_run`` is high is discarded. It arrives at most 104 ns after the
assertion (five ``tx_clk`` edges and four ``event_clk`` cycles), and ``tx_run`` rises
no sooner than 16 ns after the release, so a reset of eight ``event_clk`` cycles
(128 ns) is counted before the FIFO takes a new word.

In ``event_clk`` the editor's hand-off, the FIFO's write side and the hunt flag are
cleared asynchronously by ``rst_n``. The accounting therefore takes frame starts, frame
ends and dropped words from three registers (``took_sof``, ``took_eof``,
``took_drop``) that ``tx_run`` clears synchronously, a cycle after the handshake, and
samples nothing that ``rst_n`` clears. A handshake that meets the assertion settles in
these single flip-flops, with a whole cycle before the accounting reads them. The frame
that it starts is either counted as begun, and then as lost, or lost with the editor's
events, never counted twice.

A side that learns of the other side's reset from a copy goes on for up to three
cycles after the assertion, while the other side's cleared pointer can already arrive.
A read side that this pointer would make valid takes the write pointer through three
stages instead of two (``loge_async_fifo`` parameter ``READ_LAG``) and gates
``rd_valid`` with the copy, so the cleared pointer is never read. A write side can take
words in those cycles, which are cleared with it, and the accounting of each crossing
covers them as the table says.

.. list-table::
   :header-rows: 1

   * - Port
     - Held while
     - Held by
   * - receive FIFO read side (``rxf_valid``)
     - the link is down, receive is disabled or ``event_clk`` is in reset
     - ``link_up`` and the receive enable, which hold the read side synchronously
       from the edge at which either falls, before the write side's cleared pointer
       can arrive, and a register of both (``rx_run``), which releases it a cycle
       after both are high
   * - transmit FIFO write side (``txf_ready``) and the transmit MAC
     - ``event_clk`` or ``tx_clk`` is in reset
     - the write side by ``tx_run``, the ``event_clk`` copy of ``rst_n & tx_rst_n``,
       the read side and the MAC by ``txr_rst_n``, the ``tx_clk`` copy of the same
       reset. Words
       taken before ``tx_run`` falls belong to frames that the accounting counts as
       begun. The accounting sees the reset as ``tx_run`` too, and counts the lost
       frames after the write side has stopped.
   * - SRAM request and response FIFOs, requester ready
     - ``event_clk`` or ``sram_clk`` is in reset
     - the ``event_clk`` sides by ``sram_up``, the copy of ``rst_n && sram_rst_n``,
       the ``sram_clk`` sides by their synchronizer of the same reset. The response
       FIFO is read only before ``sram_up`` falls, and each response read completes
       its request. The flush starts in the cycle after and answers every request
       still outstanding with ``rsp_error``, once, including those granted before
       the arbiter stopped.
   * - slow-path mailbox, response and command FIFOs
     - ``event_clk`` or ``core_clk`` is in reset, or the core is held by
       ``CORE_RESET``
     - the event side by ``run && core_up``, ``core_up`` being the ``event_clk``
       copy of ``core_run``, the core side by ``core_run``, which follows the
       ``kill`` handshake in ``core_clk``. The cores take ``core_run`` as a
       synchronous reset. A detour that reaches the mailbox while the core is
       already in reset is dropped with the core's other events when ``live``
       falls, two cycles after ``run``.
   * - QSPI front end
     - ``event_clk`` is in reset, or ``qspi_cs_n`` is high
     - the transaction state, cleared asynchronously by either. The request toggles
       have no reset, and the ``event_clk`` side takes their values as served and
       acknowledged in the three cycles after its reset, so a request made before
       the reset is never served after it.
   * - watchdog register handshake
     - ``event_clk`` is in reset
     - the event-side request, cleared, after which the ``osc_clk`` side drops its
       acknowledge. Every ``event_clk`` reset lasts 16 ``osc_clk`` cycles, so the
       ``osc_clk`` side always sees the request fall.
   * - pulse synchronizers (sweep tick, visit and removal pulses)
     - either side is in reset
     - each side by its own reset. A reset of the source side alone can deliver one
       extra pulse, because the cleared toggle differs from the destination's last
       value. For the sweep tick this is one early visit. For the removal pulse an
       ``sram_clk`` reset alone can add one to ``SWEEP_REMOVED``, an open weakness.

The RAMs whose contents are kept through every reset are the statistics counters, the
action and profile tables and, in the upgrade image, the subscriber binding, profile,
state and counter tables. Their write ports are driven only from flip-flops without a
reset, and each write enable is gated by a register of the ``event_clk`` reset, so a
reset asserted during a write lets it complete or stops it whole, and never leaves a
half-written word.

Link loss
---------

A PHY that drops link stops its receive clock. The clock-presence detector in
``event_clk`` watches a toggle that ``rx_clk[i]`` flips every 8 cycles (64 ns).
When no toggle arrives for 64 ``event_clk`` cycles (1.02 us) the link is declared down
and ``rx_clk[i]``'s domain is held in reset. When toggles arrive for 64 cycles
(1.02 us) without a gap, the reset is released synchronously, and the receive MAC waits for
``rgmii_rx_ctl`` low before it accepts the next frame, so a frame already in progress
is never taken. ``link_up[i]`` follows the same decision. The other pair, the shared
queues and the other ports' shares are not affected.
