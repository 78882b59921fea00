Release 2.3 run: commit e0dd49d
===============================

``make release`` ran on a clean clone of commit e0dd49d from 14:51 UTC on 2026-12-24
with an empty build folder and took 5,531 s for its parallel chains. A CI run
(``.ci/run`` on a clean clone of e0dd49d with an empty HOME, 156 passed, 0 failed in
1,161 s) shared the machine from 14:52 and ``make ooc-mac`` (``runs/ooc/release-2.3.rst``)
from 15:16. Every step exited 0:

.. code-block:: text

   synth: exit 0, 386 s
   four-state-upgrade: exit 0, 24 s
   coverage-upgrade: exit 0, 843 s
   pnr: exit 0, 2005 s
   planted-faults: exit 0, 199 s
   netlist-smoke-upgrade: exit 0, 1658 s
   checks: exit 0, 2648 s
   unit-resources: exit 0, 630 s
   coverage: exit 0, 659 s
   netlist-smoke: exit 0, 1191 s
   four-state: exit 0, 22 s
   pnr-upgrade: exit 0, 5145 s
   flash-image: exit 0, 30 s
   release-record: exit 0, 16 s

The figures of the release record are ``release-2.3-figures.rst`` and the placement of
the upgrade release seed is ``release-2.3-placement.png``. Every seed of both images
routed and met every clock, hold clean, every crossing within its bound, every cell in
its region and every held block RAM on its site:

.. code-block:: text

   golden:  bar: met: release seed 1 met, other seeds met [2, 3, 4], not routed none
   upgrade: bar: met: release seed 3 met, other seeds met [1, 2, 4], not routed none

   MHz                     seed 1   seed 2   seed 3   seed 4
   golden  event_clk       71.65    67.88    69.66    66.19
           tx_clk          149.77   145.94   154.04   142.51
           lowest rx_clk   155.21   160.67   139.30   154.99
   upgrade event_clk       69.04    67.01    69.06    65.94
           tx_clk          147.47   154.18   151.70   152.91
           lowest rx_clk   138.29   143.91   153.59   143.39

The RTL differs from that of Release 2.2 (``release-2.2.rst``) by three flip-flops per
port MAC, yet the placements differ throughout: ``event_clk`` moved by -2.1 to +5.9 MHz
per seed and ``tx_clk`` by -6.5 to +11.8 MHz. The release seeds keep at least 1.32 ns
(golden seed 1, ``tx_clk``) and 1.41 ns (upgrade seed 3, ``tx_clk``), and their lowest
receive clocks 1.56 ns and 1.49 ns. Off the release seeds the least slack is 0.77 ns on
port 1's receive clock of upgrade seed 1 and 0.82 ns on that of golden seed 3, both on a
path from ``rx_stage_dv``, and 0.84 ns on ``event_clk`` of upgrade seed 4, a path in the
slow-path shell from ``quick_word`` to an executor's ``record``. Upgrade seed 1, which
kept 0.17 ns on ``event_clk`` in Release 2.2, keeps 1.52 ns; its limit is now a read of
port 3's receive FIFO. router1 took 1,082 to 1,237 s on the golden seeds and 2,926 to
3,603 s on the upgrade seeds, against 980 to 1,202 s and 3,443 to 6,971 s in Release
2.2; no setting was changed.

The reset-crossing check, which now reads synchronous clears driven by resets as
resets (``runs/checks/reset-crossings-c2e68e5-syncclear.rst``), passed on both
netlists with 0 violations (golden 28,140 and upgrade 30,236 flip-flops). The crossing
table of ``doc/spec_clocks.rst`` was written from golden seed 1 and upgrade seed 3 of
this run; every row keeps its bound, and the rows that found no path in Release 2.2
find none here.

Checks: 172 passed, 0 failed, with the learn-latency cases of the README's known issue
1 as listed misses, among them ``mac_reset_phase`` (22 passed) and its 13 planted
faults, which run in the release only, the reset-crossing self-test (17 passed) and the
MAC's 40 planted faults. Full-length latencies as in Release 2.2: ``line_rate_full``
3.94 us, ``latency_1522`` 15.39 us, ``latency_mix`` 15.40 us, ``upgrade_line_rate``
4.40 us; ``learn_100k`` 40.24 us and ``learn_100k_upgrade`` 40.46 us at the 99th
percentile. The scheduler's 60 planted faults were caught. Line coverage 95.4% of 5,543
lines (golden) and 95.7% of 5,541 (upgrade), every uncovered line with its reason.
Netlist smoke 147 of 147 (golden) and 167 of 167 (upgrade, subscriber policing on); no
unknown control output in either four-state run. Growth of the policers and the
scheduler 2,834 LUTs against 5,370 and 53 DP16KD against 15, the latter reported as the
listed miss. The flash image of golden seed 1 and upgrade seed 3 was assembled and read
back (upgrade at 0x000000, 2,377,417 bytes, 194 block RAMs; golden at 0x400000,
2,254,563 bytes, 141 block RAMs; next boot 0x400000). The release record finds the
constraints (262 statements), the PLL settings (58 parameters) and the eight region
rectangles equal to those of commit ec727c2 (Release 1.1). No ECO or metal change was
made, so none is kept.
