SRAM write-to-read turnaround
=============================

The interface budget (I/O timing budgets, SRAM at 100 MHz) left the write-to-read
turnaround open at -0.86 ns. A read issued in the slot right after a write starts its
data cycle at the SRAM edge that ends the write data cycle. Only ``sram_oe_n`` held the
SRAM off, and it leaves its I/O cell at the same ``sram_clk`` edge as the end of the
write data's drive, while the pad's output-enable path is up to 0.46 ns slower than the
output path of ``sram_oe_n``. The simulation did not show it, because its pins switch
without these delays.

Fix
---

``loge_sram_phy`` now holds any request whose direction differs from the one in the
issue stage, so an idle slot separates a write from a following read as it already
separated a read from a following write. The ageing sweep starts its visit one cycle
later when the issue stage holds a write. The request FIFO is not popped in the idle
slot, so the issue order and the rule that a read after a write of the same word returns
the new value are unchanged. The read data cycle now starts one SRAM clock after the
write data cycle ends, with ``sram_oe_n`` already low.

.. list-table::
   :header-rows: 1

   * - Turnaround
     - Before (ns)
     - After (ns)
   * - write to read, at the SRAM pins
     - -0.86
     - 5.36
   * - read to write, at the ECP5 pins
     - 9.04 (11.04 was quoted at the SRAM pins)
     - 9.04

Each margin is now taken at the pins of the driver that turns on. The write-to-read
limit moves from ``sram_oe_n`` to the SRAM's output-on time after its clock (1.5 ns),
so the idle cycle gains 6.2 ns rather than a whole period. The bandwidth count in the
SRAM controller's Budget section now allows two idle cycles per write: a metered frame
costs at most 10 cycles (59.5 M cycles/s at line rate, 6.0 M more than before), a sweep
visit 8, and the total at the reset tick is 65.5 M cycles/s (was 59.0 M). Frames and
learning take at most 61.5 M cycles for 48.6 M words, 79% against the 70% allowed.

Tests
-----

The three SRAM models now report a read data cycle that begins at the edge ending a
write data cycle. The engines testbench counts the reads that follow a write and adds
the check ``SRAM pins: an idle cycle at every write-to-read turnaround``, and the smoke
test adds ``an idle cycle before every read that follows a write``. On the RTL before
the fix (commit 6b5ba92) they failed::

   FAIL SRAM pins: an idle cycle at every write-to-read turnaround: 17 of 32 turnarounds without one
   FAIL an idle cycle before every read that follows a write at             28328000
   CASE meter_colors FAIL compare: testbench error: sram at 55295.250 ns: read data cycle of word 414c4 directly after a write data cycle; ...

The planted fault ``sram read right after a write`` (the old turnaround term) is caught
by the new engines check, and ``sram write right after a read`` now plants a PHY that
separates only writes from following reads. The two flush faults had lost their site
when the controller's error term became ``flushing || head_drop`` and were brought up
to date. ``plant_faults.py`` then caught 51 of 52 faults. ``lookup skips word 2`` still
finds no site in ``loge_flow_lookup.v`` and was left as it is.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``engines``
     - ``engines_smoke``
     - ``meter_colors`` (top level)
     - top-level CI cases
   * - before, 6b5ba92
     - 288 passed, 1 failed
     - 146 passed, 3 failed
     - failed, 4 reports
     - not run
   * - after, 421dc9c
     - 289 passed, 0 failed
     - 149 passed, 0 failed
     - passed
     - 37 of 37 passed

``python3 tools/run_checks.py --build build lint unit`` gave 24 passed, 0 failed on
421dc9c, and ``make firmware`` built the image for the top-level cases.

The engines cluster was placed and routed out of context once more with
``flow/ooc/engines_ooc.sh`` (seed 1, ``sram_clk`` at 133 MHz and ``event_clk`` at
83 MHz)::

   Info: Max frequency for clock 'sram_clk': 177.30 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock      'clk': 93.35 MHz (PASS at 83.00 MHz)

The worst ``sram_clk`` path (5.64 ns) runs from the response FIFO's write pointer to
the write enable of its LUT RAM, not through the issue stage.

Not checked
-----------

The margins rest on the assumed part and board figures of the interface budget and
are not checked against a chosen SRAM's data sheet. The models check the slots, not
the analogue timing. The top-level SRAM model does not report a write command directly
after a read command, which the engines models do. Only one out-of-context seed was
run, and hold was not reported separately.
