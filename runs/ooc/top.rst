Top level out of context
========================

The run times the top level's own logic (reset generator, QSPI slave, register
bus master, global registers with MDIO, statistics and watchdog) without the
PLLs, the pins and the clusters. ``flow/loge_top_ooc.v`` wraps these blocks and
turns the cluster side of the register bus and the statistics ports into ports.
``flow/loge_top_ooc.py`` constrains every clock a third above its target. The run
is ``make -C flow ooc`` (yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11
``--out-of-context --placer static``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Constraint MHz
     - Seed 1 MHz
     - Seed 2 MHz
   * - ``event_clk``
     - 62.5
     - 83.3
     - 128.8
     - 130.0
   * - ``qspi_sck``
     - 25
     - 33.3
     - 151.2
     - 158.9
   * - ``osc_clk``
     - 25
     - 33.3
     - 232.4
     - 254.4
   * - ``tx_clk``, ``sram_clk``, ``core_clk``
     - 125, 100, 50
     - 166.7, 133.3, 66.7
     - over 1,000 (reset synchronizers only)
     - over 1,000

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - ``TRELLIS_COMB``
     - 3,271
   * - ``TRELLIS_FF``
     - 1,676
   * - ``TRELLIS_RAMW`` (LUT RAM)
     - 90
   * - DP16KD
     - 4

The netlist has 2,103 LUT4 and 225 CCU2C, about 2,550 LUT4 equivalents when a
CCU2C counts as two. The statistics take most of it (1,396 LUT4, 152 CCU2C, 831
flip-flops, the four DP16KD and all 90 LUT RAM blocks of the eighteen source
queues). The global registers with MDIO take 282 LUT4, the register bus master
212, the watchdog 122, the QSPI slave 71 and the reset generator 53. The
requirements estimate 2,500 LUTs and 6 block RAMs for the register bus and
statistics, so the logic is about 2% over that estimate and the block RAMs are
under it.

Worst paths
-----------

In ``event_clk`` the worst path (7.77 ns on seed 1, 7.69 ns on seed 2) starts at
the round-robin state of the statistics arbiter between the groups, goes through
the pop of a group queue, and ends in that queue's head multiplexer (seed 1) or
fill count (seed 2). About 1.9 ns of it is logic and the rest is routing. The
128-bit read-modify-write adder is not on the worst path. In ``qspi_sck`` the
worst path is the half-period path from the rising-edge state to the
falling-edge output register (3.3 ns against 20 ns at 25 MHz). In ``osc_clk`` it
is the watchdog register read multiplexer or the ``relay_inline`` condition
(4.3 ns).

Crossings
---------

The worst routed delay between each pair of clocks on seed 1 is 4.36 ns
(``event_clk`` to ``osc_clk``, the watchdog request payload), 2.95 ns
(``event_clk`` to ``qspi_sck``), 1.60 ns (``osc_clk`` to ``event_clk``) and
1.17 ns (``qspi_sck`` to ``event_clk``, the request payload). Seed 2 gives at
most 4.62 ns. Each is far below the stable time that its handshake gives (32 ns
or more), as listed in Clocks, resets and crossings of the top level, Crossings.

Rerun
-----

The run was repeated on commit 9747847, whose out-of-context netlist holds the same
top-level blocks (the slow-path handshake changes of that commit lie outside it). The
netlist has grown since the figures above to 3,518 ``TRELLIS_COMB`` and 1,844
``TRELLIS_FF``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint MHz
     - Seed 1 MHz
     - Seed 2 MHz
   * - ``event_clk``
     - 83.3
     - 132.8
     - 131.9
   * - ``qspi_sck``
     - 33.3
     - 140.5
     - 140.4
   * - ``osc_clk``
     - 33.3
     - 152.7
     - 180.5

The longest crossing is now 7.19 ns (``event_clk`` to ``osc_clk``, seed 1), still far
below the 32 ns that its handshake gives.

Not checked
-----------

nextpnr-ecp5 0.11 reports setup only, so hold was not checked in this run. The
figures hold for the top level alone. Placed with the clusters, the statistics
and the register bus will sit farther from their sources, and the full-size run
must confirm them.
