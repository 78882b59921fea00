Engines out of context
======================

The engines cluster (``loge_engines``, files in ``rtl/engines/files.f`` and
``rtl/common/files.f``) was synthesized alone with yosys 0.69 and placed and routed
with nextpnr-ecp5 0.11 out of context on the LFE5U-85F, speed grade 8, CABGA554. It
has two clocks, so a pre-pack script sets ``event_clk`` to 83 MHz and ``sram_clk`` to
133 MHz, a third above 62.5 and 100 MHz::

    yosys -p "read_verilog -DLOGE_OOC -Irtl/include <files>; synth_ecp5 -nowidelut -top loge_engines -json engines.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json engines.json --pre-pack clocks.py --freq 83 --seed <n> --report report_s<n>.json

with ``clocks.py`` holding ``ctx.addClock("clk", 83)`` and ``ctx.addClock("sram_clk", 133)``.
``LOGE_OOC`` replaces the SRAM I/O-cell flops with fabric flops and drives ``sram_dq``
without a tristate, because an out-of-context netlist has no pads to pack them into.
The I/O cells were checked separately in context (below).

The netlist is the one with the gray FIFO that tests full and empty by comparing gray
pointers directly, one idle SRAM cycle at every read-to-write turnaround, ``sram_oe_n``
driven from the DQ tristate enable, and the policer's zero write for profile 0.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - LUT4, logic (yosys)
     - 8,516
     -
   * - CCU2C (two LUT4 each)
     - 774
     -
   * - TRELLIS_DPR16X4 (LUT RAM)
     - 384
     -
   * - TRELLIS_COMB (nextpnr, all of the above)
     - 12,818
     - 83,640
   * - TRELLIS_FF
     - 6,130
     - 83,640
   * - DP16KD
     - 10
     - 208

Eight block RAMs hold the 4,096 x 36 action table and two the meter-profile table
(one 48-bit word per profile). Everything else is flops or LUT RAM. A hierarchical
synthesis (``-noflatten``, 9,603 LUT4 in all because nothing is merged across units)
gives the logic LUT4 per unit, without carries and LUT RAM:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Requirements estimate
   * - Four parsers
     - 4,634
     - 6,000
   * - Four lookup engines with their FIFOs
     - 2,176
     - 6,000 with the controller
   * - SRAM controller, sweep and crossings
     - 716
     -
   * - Two policers with their FIFOs
     - 950
     - 4,000
   * - Four rewrite engines
     - 420
     - 6,000
   * - Action and profile tables with arbiters
     - 148
     -
   * - Register blocks
     - 556
     -

Each parser holds its 64-byte window in flops and selects the IPv4 header and the
transport ports from it, which is most of its size. The rewrite engines are far below
their estimate because the edit record only describes the change and the egress
editor applies it.

Timing
------

Seeds 1 and 2 ran side by side. Seed 6 was run for comparison with the previous
record, beside seed 5. Figures are after routing.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - ``sram_clk`` (133)
     - ``event_clk`` (83)
   * - previous, gray FIFO with decode and subtraction
     - 4
     - 131.5 FAIL
     - 95.4
   * -
     - 5
     - 142.6
     - 93.6
   * -
     - 6
     - 138.0
     - 95.9
   * - current
     - 1
     - 167.5
     - 93.8
   * -
     - 2
     - 184.4
     - 94.6
   * -
     - 6
     - 167.9
     - 93.4

The ``sram_clk`` limit used to lie inside the shared gray FIFO, where the response
FIFO's write-side ready was computed from the synchronized read pointer by a gray
decode, a subtraction and a compare. With full and empty taken from direct gray
compares that path is gone, and every seed now passes 133 MHz with 26% to 39% to
spare::

    Info: Max frequency for clock 'sram_clk': 167.48 MHz (PASS at 133.01 MHz)    (seed 1)
    Info: Max frequency for clock 'sram_clk': 184.37 MHz (PASS at 133.01 MHz)    (seed 2)

The worst ``sram_clk`` path is now the ageing sweep's decision: from the captured
word 0 through the quarantine decrement and the write selection into the write data of
the issue stage, 5.4 to 6.0 ns with 1.65 ns of logic. The turnaround check adds one
gate to the request FIFO's read enable and is not on the critical path of any seed.

``event_clk`` passes 83 MHz by 12% to 14%. Its worst path is in a rewrite engine, from
the action or parse result registers through the DSCP and TTL edit into the 16-bit
incremental checksum carry chain (10.6 to 10.7 ns, 4.5 ns of logic)::

    Info: Max frequency for clock      'clk': 93.77 MHz (PASS at 83.00 MHz)    (seed 1)
    Info: Max frequency for clock      'clk': 94.61 MHz (PASS at 83.00 MHz)    (seed 2)

The static placer did not converge on seeds 5, 7 and 8. Each held 40% DP16KD overlap
for more than 2,500 iterations (seed 6 settled in about 500), and those runs were
stopped after 12 to 14 minutes and left out of the table.

Idle cycle at the write-to-read turnaround
------------------------------------------

With one idle slot also between a write and a following read (commit 421dc9c, see
``runs/engines/2026-12-22-sram-write-read-turnaround.rst``) the turnaround term of the
issue stage compares the request's direction with the issue stage's, and the sweep's
start waits on a write there. Seed 1 was run with ``flow/ooc/engines_ooc.sh``, which
holds the commands above. The netlist also carries every engines change made since the
table above, so the figures are not a measure of the turnaround alone::

   Info: Max frequency for clock 'sram_clk': 177.30 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock      'clk': 93.35 MHz (PASS at 83.00 MHz)
   Info: 	          TRELLIS_FF:    6267/  83640     7%
   Info: 	        TRELLIS_COMB:   12956/  83640    15%

The worst ``sram_clk`` path (5.64 ns, 1.74 ns of logic) runs from the response FIFO's
write pointer to the write enable of its LUT RAM. The I/O cells in context were not
placed again, because the pins and their drive pipe are unchanged.

SRAM pins in context
--------------------

``loge_sram_phy`` was synthesized with its I/O-cell primitives and placed with the
SRAM lines of ``constraints/loge.lpf`` at 133 MHz, its other ports left to the placer::

    yosys -p "read_verilog -Irtl/include rtl/engines/loge_sram_phy.v rtl/engines/loge_sram_pins.v; synth_ecp5 -nowidelut -top loge_sram_phy -json phy.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json phy.json \
        --lpf sram.lpf --lpf-allow-unconstrained --freq 133 --seed 1

Every SRAM flop (27 for address and control, now with ``sram_oe_n`` loaded from the
DQ tristate enable, and an output, a tristate and an input flop on each DQ pin) was
packed into 63 IOLOGIC and the ODDRX1F clock output into a 64th. After routing
``sram_clk`` reached 157 MHz, against 195 MHz before the change (the previous record
quoted the 148 MHz estimate made after placement). The worst path is now the tristate
enable from the pipeline to the DQ I/O cells, a net that also feeds the ``sram_oe_n``
cell further along the same edge (6.4 ns, 5.5 ns of routing). A separate flop for
``sram_oe_n`` would take that load off the net if the margin is ever needed::

    Info: 	             IOLOGIC:      64/    224    28%
    Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 157.36 MHz (PASS at 133.01 MHz)

Not checked
-----------

The interface timing between the I/O cells and the SRAM (clock-pin phase, board delay,
setup and hold at the SRAM, and the bus turnarounds, see ``rtl/engines/sram.rst``) is
not covered here and belongs to the interface budget.
Hold was not reported separately by these runs.
