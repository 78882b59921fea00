Release 2.2 run: commit c2e68e5
===============================

``make release`` ran on a clean clone of commit c2e68e5 from 06:40 UTC on 2026-12-24
with an empty build folder and took 8,832 s for its parallel chains. ``make ooc-mac``
(``runs/ooc/release-2.2.rst``) shared the machine from about 07:40 and a CI run
(``.ci/run`` on a clean clone of 6cd5085, whose RTL is that of c2e68e5) from 07:50 to
08:07. Every step exited 0:

.. code-block:: text

   synth: exit 0, 437 s
   four-state-upgrade: exit 0, 25 s
   coverage-upgrade: exit 0, 776 s
   pnr: exit 0, 1878 s
   planted-faults: exit 0, 193 s
   netlist-smoke-upgrade: exit 0, 1507 s
   checks: exit 0, 2477 s
   unit-resources: exit 0, 514 s
   coverage: exit 0, 580 s
   netlist-smoke: exit 0, 1010 s
   four-state: exit 0, 16 s
   pnr-upgrade: exit 0, 8395 s
   flash-image: exit 0, 19 s
   release-record: exit 0, 12 s

The figures of the release record are ``release-2.2-figures.rst`` and the placement of
the upgrade release seed is ``release-2.2-placement.png``. Every seed of both images
routed and met every clock, hold clean, every crossing within its bound, every cell in
its region and every held block RAM on its site:

.. code-block:: text

   golden:  bar: met: release seed 1 met, other seeds met [2, 3, 4], not routed none
   upgrade: bar: met: release seed 3 met, other seeds met [1, 2, 4], not routed none

   MHz                     seed 1   seed 2   seed 3   seed 4
   golden  event_clk       67.04    68.98    65.28    66.72
           tx_clk          148.77   141.20   148.83   148.99
           lowest rx_clk   154.87   143.27   148.61   141.10
   upgrade event_clk       63.16    67.15    67.44    68.00
           tx_clk          139.47   142.37   146.43   152.63
           lowest rx_clk   139.18   143.97   160.05   153.00

Against Release 2.1 (``release-2.1.rst``) ``tx_clk`` moved by -5.7 to +15.9 MHz per
seed and ``event_clk`` by -4.7 to +2.1 MHz. The release seeds keep at least 1.08 ns
(golden seed 1, ``event_clk``) and 1.17 ns (upgrade seed 3, ``tx_clk``), and their
lowest receive clocks 1.54 ns and 1.75 ns. Upgrade seed 1, not a release seed, keeps
0.17 ns on ``event_clk``, on a path from the register bus address to the slow-path
shell's firmware window (2.65 ns of routing on its first net), and 0.82 ns on port 0's
receive clock; golden seed 4 keeps 0.91 ns on port 0's receive clock. router1 took 980
to 1,202 s on the golden seeds and 3,443 to 6,971 s on the upgrade seeds (seed 3 the
longest, its overuse falling from about 24,000 wires at 5,800 s to none at 6,971 s),
against 2,937 to 3,689 s in Release 2.1; no setting was changed for it.

The reset-crossing check, which now reads gates of resets exactly
(``runs/checks/reset-crossings-184b412-gates.rst``), passed on both netlists with 0
violations (golden 28,128 and upgrade 30,224 flip-flops). The crossing table of
``doc/spec_clocks.rst`` was written from golden seed 1 and upgrade seed 3 of this run.
Its new row, the ``event_clk`` copy of the transmit reset in ``tx_clk`` (``txr_copy``),
has a figure on both seeds, and the row of the asynchronous ``event_clk`` resets of the
transmit side finds no path, because the MAC's reset synchronizers are gone. The row of
``qspi_cs_n`` into the QSPI transaction state found no path in either seed, as on
golden seed 1 of Release 2.1.

Checks: 172 passed, 0 failed, with the learn-latency cases of the README's known issue
1 as listed misses, among them ``mac_reset_phase`` (22 passed) and its 13 planted
faults, which run in the release only, and the MAC's 39 planted faults. Full-length
latencies as in Release 2.1: ``line_rate_full`` 3.94 us, ``latency_1522`` 15.39 us,
``latency_mix`` 15.40 us, ``upgrade_line_rate`` 4.40 us; ``learn_100k`` 40.24 us and
``learn_100k_upgrade`` 40.46 us at the 99th percentile. The scheduler's 60 planted
faults were caught. Line coverage 95.4% of 5,534 lines (golden) and 95.6% of 5,532
(upgrade), every uncovered line with its reason. Netlist smoke 147 of 147 (golden) and
167 of 167 (upgrade, subscriber policing on); no unknown control output in either
four-state run. Growth of the policers and the scheduler 2,834 LUTs against 5,370 and 53
DP16KD against 15, the latter reported as the listed miss. The flash image of golden
seed 1 and upgrade seed 3 was assembled and read back (upgrade at 0x000000, 2,377,417
bytes, 194 block RAMs; golden at 0x400000, 2,254,563 bytes, 141 block RAMs; next boot
0x400000). The release record finds the constraints (262 statements), the PLL settings
(58 parameters) and the eight region rectangles equal to those of commit ec727c2
(Release 1.1). No ECO or metal change was made, so none is kept.
