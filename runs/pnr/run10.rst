Run 10: committed regions, router1, three seeds met
===================================================

Run 10 placed and routed the RTL of commit 12f6f0c (registered handshakes of the
slow-path shell, the originated-chain check, the link-table ECC handling and the
scheduler's detour-timeout fix; before the SRAM controller's write-to-read idle cycle)
in a clean clone, with the committed floorplan of commit 815c24c, nextpnr-ecp5 0.11,
``--placer static``, nextpnr's default router (router1), the committed
``constraints/loge.lpf`` and no allow-fail option, four seeds side by side.

Seeds 1, 3 and 4 routed and met every clock; hold showed no violation, and the
crossing and region checks of ``flow/report.py`` and ``flow/floorplan.py`` passed on
each. Seed 2 did not route: router1 was still circling with about 173,000 arcs left
when it was stopped.

.. code-block:: text

   clock (target MHz)        seed 1   seed 3   seed 4
   event_clk   (62.5)         70.66    69.30    71.17
   core_clk    (50)           69.17    68.73    69.71
   tx_clk      (125)         138.64   153.73   156.72
   sram_clk    (100)         183.08   180.44   176.49
   rx clocks, lowest (125)   157.11   152.74   161.26
   qspi_sck    (25)          190.40   157.88   159.34
   osc_clk     (25)          153.37   148.08   164.99

60,695 of 83,640 LUT sites (72.6%) and 141 DP16KD were used. Per region (seed 1):

.. code-block:: text

   floorplan: region        LUT
   floorplan: mac           10635/16320
   floorplan: watchdog        344/792
   floorplan: band          18924/24288   (78%)
   floorplan: centre        18307/25184
   floorplan: engines       12485/17056

Limiting paths of ``event_clk`` (each about 14 ns against the 16 ns period, most of it
routing):

.. code-block:: text

   seed 1  scheduler.police_tracker.releases.read_ptr -> scheduler.arbiter.grant
           14.15 ns, 11.06 ns of it routing
   seed 3  stats.issue_group ...                               14.43 ns
   seed 4  slow_path.tile[2].sync_live -> slow_path.shell.exec[3].pushing
           14.05 ns

``core_clk`` is limited on every seed by a core's execute stage into its instruction
RAM, 14.35 to 14.55 ns against 20 ns.

Two variants of the regions were placed with the same netlist after run 9's heatmap
had put the overuse on the boundary between the centre and the engines: V2 with the
centre and the engines merged into one region, and V3 with no regions at all. Both
were still circling in router1 after the committed regions' seeds 1, 3 and 4 had
routed, and were stopped; their arc counts were not kept. The committed regions stay.

Not kept: the placement picture of seed 1 was not committed before the machine was
replaced; the release run's picture replaces it. The figures above were read from the
seeds' ``report.txt`` and ``floorplan.txt`` while the run's build folder still existed.

What followed: the SRAM controller's idle cycle at both turnarounds (commit 421dc9c)
changed the engines after this run, so the release bar was run again on the released
RTL with ``make release`` (``runs/pnr/release-1.0.rst``).
