Release 1.1 place and route
===========================

``make release`` ran on commit ec727c2 in a clean clone with an empty build folder,
from 23:22 UTC on 2026-12-22. After one synthesis (294 s) it placed and routed the
golden image and the upgrade image (``UPGRADE_IMAGE`` 1) on seeds 1 to 4, eight
nextpnr-ecp5 0.11 processes side by side with ``--placer static``, router1, the
committed ``constraints/loge.lpf`` and floorplan, no allow-fail option and a limit of
180 minutes per seed, while the simulations of the release ran beside them. The
figures of every seed are in ``release-figures.rst``, written by
``flow/release_record.py`` from the run's reports, and the placement of the release
seed is ``release-placement.png``.

Against Release 1.0 (commit 29a858f, ``release-1.0.rst``) three things changed, each
found from the routed design: the scheduler's completion collectors sit with the
workers in the engines region and the region vote follows the flip-flop (run 14), the
``event_clk`` reset, 8,611 LSR pins, is carried on a primary clock net (run 15), and
its synchronizer drives that buffer with no LUT between them (this run).

Result
------

.. list-table::
   :header-rows: 1

   * - Image
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - golden
     - every clock met, routed in 871 s
     - every clock met, routed in 868 s
     - every clock met, routed in 847 s
     - every clock met, routed in 978 s
   * - upgrade
     - every clock met, routed in 1,252 s
     - every clock met, routed in 868 s
     - every clock met, routed in 976 s
     - every clock met, routed in 814 s

Every seed showed no hold violation with the post-route section present, every
crossing within its bound and every cell in its region. The golden run printed
``bar: met: release seed 1 met, other seeds met [2, 3, 4], not routed none``; the
place-and-route step took 1,585 s for the golden image and 2,184 s for the upgrade
image. Seed 1 stays the release seed of the golden image and seed 3 that of the
upgrade image (``RELEASE_SEED``, ``RELEASE_UPGRADE_SEED``), both meeting every clock.

Smallest setup margins of the release seed: ``rx_clk`` of port 3 at 127.73 MHz
(0.17 ns, a receive MAC path from ``rx_byte`` to the FIFO's read-side synchronizer
enable with 6.17 of its 7.83 ns in routing), ``event_clk`` at 71.75 MHz (2.06 ns,
13.94 ns from the police tracker's release pointer to the arbiter's push, 10.84 ns of
it routing) and ``tx_clk`` at 154.44 MHz (1.53 ns). The worst reset assertion into the
``tx_clk`` and ``rx_clk`` synchronizers is 4.87 to 6.62 ns of the 8 ns bound on the
golden seeds, now limited by the configuration reset (``count_reset``), not by the
``event_clk`` reset.

.. code-block:: text

   floorplan: region        LUT           FF            RAMW          DP16KD        (release seed, placed / cells)
   floorplan: mac           10555/10555    6047/6047      304/304        12/12
   floorplan: watchdog        345/345       292/292         0/0           0/0
   floorplan: band          18326/18326    7340/7340      426/426        28/28
   floorplan: centre        17874/17874    7528/7528      463/463        38/38
   floorplan: engines       13583/13583    6557/6557      384/384        10/10

The design places in 60,683 of 83,640 LUT sites (72.6%) and 141 of 208 DP16KD on
every golden seed, against the requirements' 53,700 LUTs and 152 block RAMs. The
centre and the engines, where the upgrade's second policing pass and subscriber
meters go, have 10,783 free LUT sites against a tenth of the image (6,068). The upgrade
image of this run (``UPGRADE_IMAGE`` 1, whose watchdog pulses ``prog_n``) does not yet
hold the hierarchical policing (README, known issue 3), so how the upgrade's logic
routes in these regions is not known from it.
