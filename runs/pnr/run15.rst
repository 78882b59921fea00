Run 15: the event_clk reset on a primary clock net
==================================================

The routed netlists of run 14 named the largest net after the clocks: the
``event_clk`` reset, 8,611 LSR pins spread over every region, routed on general wires
from one LUT (``port[0].mac.event_watch.d_LUT4_D_Z``, the inverter that yosys puts
between an active-low asynchronous reset and the active-high LSR inputs). A net of
that fanout takes a wire into nearly every slice tile, in the congested areas as
everywhere else. nextpnr-ecp5 0.11 promotes only clocks to the primary network, so
commit d0d61a5 puts a DCCA after the ``event_clk`` synchronizer in synthesis. The
buffer carries the active-high reset, so that yosys folds the LSR inversion into it:
in the synthesized netlist its output drives the 8,611 LSR pins directly, and 32 LUT
inputs, 12 clock enables and one block RAM reset. A test design of 512 flip-flops
had shown that nextpnr then reaches the LSR inputs over the global wires (HPBX to the
tile's LSR mux), and that an inverter after the buffer would have put the whole net
back on general routing.

Run 15 placed and routed commit d0d61a5 in a clean clone (``flow/run_pnr.py``, its own
synthesis, golden and upgrade image on seeds 1 to 4, eight processes side by side,
``--placer static``, router1, limit 170 minutes, no allow-fail option). Every seed
routed, in 10 to 16 minutes of routing against the 27 to 87 minutes of the seeds that
routed in run 14 and more than 180 minutes for the others, and every seed met every
clock with hold clean, the crossing table checked and every cell in its region. The
golden run printed ``bar: met: release seed 1 met, other seeds met [2, 3, 4], not
routed none``.

.. code-block:: text

   image    seed  routing   event_clk  tx_clk   reset into tx_clk (bound 8.0 ns)
   golden   1     849 s     68.79      154.75   7.84 ns
   golden   2     842 s     71.57      154.80   7.85 ns
   golden   3     884 s     68.95      161.19   7.90 ns
   golden   4     962 s     67.67      142.13   7.63 ns
   upgrade  1     700 s     69.86      148.96   7.68 ns
   upgrade  2     615 s     67.92      152.70   7.83 ns
   upgrade  3     748 s     69.51      150.47   7.55 ns
   upgrade  4     698 s     70.89      147.60   7.44 ns

The reset made one margin thin: its assertion into the ``tx_clk`` and ``rx_clk`` reset
synchronizers, bounded by one period of the reset domain (``doc/spec_clocks.rst``),
took 7.44 to 7.90 ns of 8.0 (4.68 to 6.18 ns in run 14). The limiting path of golden
seed 3:

.. code-block:: text

   clk-to-q  0.40  0.40 resets.sync_event.stages_TRELLIS_FF_DI.Q          (77,49)
   routing   3.98  4.37 -> resets.event_reset_buffer_CLKI_LUT4_Z.D       (116,2)
   logic     0.18  4.55
   routing   2.41  6.96 -> resets.event_reset_buffer.CLKI                (67,0)
   routing   0.00  6.96 resets.event_reset_global -> resets.sync_tx ...  (19,9)
   logic     0.18  7.14
   routing   0.47  7.61 -> port[3].mac.txk_reset.stages_TRELLIS_FF_DI.LSR
   setup     0.29  7.90

The inverter in front of the buffer was named after ``resets.`` and so held in the
watchdog region at the top right, 40 columns from the synchronizer and 49 from the
buffer, which nextpnr fixed at TDCC0 (top edge, column 67) on every seed. Commit
ec727c2 removes it: in synthesis the synchronizer itself gives the active-high reset,
so its flip-flop drives the buffer, and the floorplan puts the synchronizer in the
band below the buffer. That commit is the one that ``make release`` ran
(``release.rst``).

nextpnr counts the clock network as zero delay (``routing 0.00`` above), for this net
as for the clocks, so the reset's release within ``event_clk`` is timed from the
buffer's output like a clock edge; the insertion delays of the two primary nets are
not compared.
