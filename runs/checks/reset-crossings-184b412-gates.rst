Reset crossings of Release 2.1 read with exact gates
====================================================

The check of 184b412 gave a gate of resets the union of its inputs' causes. The
transmit MAC's ``txk_rst_n`` has the asynchronous input ``rst_n | tx_rst_n``, which
asserts only while both resets do, yet the union made ``txr_rst_n`` (``rst_n &
tx_rst_n``) imply it, and made ``txr_rst_n`` reset the whole ``tx_clk`` domain. The
check now reads each reset's assertion as a boolean function of its causes and decides
implication by enumerating them (doc/verification.rst, Reset crossing check).

Self-test
---------

Three planted cases were added in ``tests/cases/resets``. The check of 184b412 with the
new cases gave ``10 passed, 5 failed``: it found no violation in ``gate_bad.v``
(``0 violations (0 sink bits) in 0 crossings``), flagged the OR-cleared source of
``gate_good.v`` against the single reset that clears its sink, and decided the 24-reset
gate of ``gate_wide.v`` without error. The new reading gives ``15 passed, 0 failed``.

Netlists of 184b412
-------------------

The netlists of the release run of 184b412 (``runs/pnr/release-2.1.rst``), read with
``python3 flow/reset_crossings.py NETLIST --limit 5``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check of 184b412
     - New reading
     - Sinks cleared by ``txk_rst_n``
     - Sinks without reset
   * - golden
     - 0 violations
     - 132 (1,434 sink bits) in 2 crossings
     - 8 (8 bits)
     - 124 (1,426 bits)
   * - upgrade
     - 0 violations
     - 132 (1,434 sink bits) in 2 crossings
     - 8 (8 bits)
     - 124 (1,426 bits)

.. code-block:: text

   crossing: port[3].mac.txr_reset.stages[?] into tx_clk, sinks cleared by port[3].mac.txk_reset.stages[?]: 8
     violation: reset port[3].mac.txr_reset.stages[?] clears port[0].mac.tx_mac.<loge_mac_tx.v:54> (1 bits), sampled by port[0].mac.abort_req (1 bits, D, clock enable)
   crossing: port[3].mac.txr_reset.stages[?] into tx_clk, sinks no reset, not implied: (resets.event_reset_global and resets.sync_tx.stages[?]), port[3].mac.txk_reset.stages[?]: 124
     violation: reset port[3].mac.txr_reset.stages[?] clears port[0].mac.mac_start (1 bits), sampled by port[0].mac.wire_bytes (11 bits, synchronous reset)
     violation: reset port[3].mac.txr_reset.stages[?] clears port[0].mac.tx_byte (2 bits), sampled by port[0].mac.tx_ddr[0].pin.primitive (2 bits, D)
   132 violations (1434 sink bits) in 2 crossings

Every violation is in ``port[p].mac``. The cleared sinks are ``abort_req`` and
``abort_pending``. The sinks without reset are the frame accounting (``finished_bin``,
``finished_gray``, ``wire_bytes``, ``on_wire``, ``taken_late`` and the writes of
``left_record``), the MAC's data register ``shift``, the FIFO's read port and
``tx_rd_data``, and the output DDR registers. Every other domain keeps its labels and
has no violation. The check took 5.7 to 8.2 s with the netlist read, against 5.3 to
7.8 s before, on a loaded machine.

Fix
---

The MAC and the FIFO's read side take their reset as a synchronous clear from the
``tx_clk`` copy ``txr_rst_n``, the lost-frame count waits for a stop toggle from the
transmit side, and the underrun handshake outlives both resets, so ``txk_rst_n`` is
gone (doc/spec_clocks.rst, Reset crossings). In the release run of c2e68e5
(``runs/pnr/release-2.2.rst``) the check gives ``0 violations (0 sink bits) in 0
crossings`` on the golden netlist (28,128 flip-flops, 19 reset nets, 6.1 s) and on the
upgrade netlist (30,224 flip-flops, 7.3 s). The ``tx_clk`` domain keeps one reset net,
that of the reset controller's synchronizer, which clears its two stages.

Not checked here
----------------

The steady-state reading of synchronizer stages and the names of gates are limits of
the check (doc/verification.rst, Not checked). The upgrade netlist of the changed RTL
is checked by its place-and-route runs.
