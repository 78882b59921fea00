Release 2.0 run: commit 2874c77
===============================

``make release RELEASE_PNR_LIMIT=110`` ran on a clean clone of commit 2874c77 from
06:26 UTC on 2026-12-23 with an empty home folder, and took 5,095 s for its parallel
chains. Up to five other place-and-route runs (run 17) shared the 15 cores during the
first hour, so the times are longer than on an idle machine.

.. code-block:: text

   synth: exit 0, 508 s
   four-state-upgrade: exit 0, 57 s
   coverage-upgrade: exit 0, 1050 s
   pnr: exit 1, 2576 s
   planted-faults: exit 0, 184 s
   pnr-upgrade: exit 1, 2889 s
   netlist-smoke-upgrade: exit 0, 1850 s
   checks: exit 1, 3094 s
   unit-resources: exit 0, 560 s
   coverage: exit 0, 546 s
   netlist-smoke: exit 0, 930 s
   four-state: exit 0, 17 s
   flash-image: exit 1, 0 s
   release-record: exit 1, 4 s

Golden image
------------

Seeds 2, 3 and 4 met every clock with hold clean, every crossing within its bound and
every cell in its region. Seed 1, the committed release seed, met every clock but one:

.. code-block:: text

   $glbnet$tx_clk                           125.00       123.99  FAIL
   bar: NOT MET: release seed 1 not met, other seeds met [2, 3, 4], not routed none

Its limiting path runs from port 0's transmit MAC to its ``wire_bytes`` register, 6.59 of
8.06 ns in routing, with a LUT at (8,38) just below the window of port 3's receive logic
(run 16):

.. code-block:: text

   routing  2.54  6.05 Net port[0].mac.tx_mac.word_bad_..._D[1] (6,79) -> (8,38)
   routing  1.83  8.06 Net port[0].mac.tx_mac.word_bad_..._Z (8,38) -> (9,11)

Every receive clock kept at least 1.40 ns of slack on every seed (the lowest, 151.49 MHz,
is port 1's on seed 2), so the receive finding of Release 1.1 is met, and ``tx_clk`` is
the new limit (126.47 MHz on seed 3). The fix that suggests itself, holding each port's
transmit logic beside its pins as port 3's receive logic is, has not been run.

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``event_clk`` (62.5)
     - 69.32
     - 68.76
     - 70.69
     - 70.99
   * - ``tx_clk`` (125)
     - 123.99
     - 131.01
     - 126.47
     - 127.31
   * - lowest ``rx_clk`` (125)
     - 164.23
     - 151.49
     - 158.20
     - 157.78
   * - ``sram_clk`` (100)
     - 168.27
     - 174.37
     - 163.03
     - 175.75

Upgrade image
-------------

The upgrade image was synthesized and placed with the floorplan of 2874c77, in which
the engines region holds 89% of its LUT sites and all of its block RAMs. After 15 to 17
minutes of routing its four seeds had 92,000 to 103,000 arcs left, the pace of run 17's
attempt 1, which stalled, and they were stopped so that the floorplan of run 17's
attempt 3 could be run on the same netlist (``pnr-upgrade: exit 1``). The flash-image
step and the release record need the upgrade's release seed and failed for that reason.

Checks
------

The checks step ran 160 checks, 155 passed. The five failures are the four
learn-latency cases run on the upgrade image (``run_cases.py --image upgrade``), which
miss by the same figures as on the golden image and had not been listed for that run,
and the summary check of that run; they are listed since commit 726ea3d. Every other
check passed, the upgrade cases among them (``upgrade_line_rate`` 59,520 frames in
order, at most 4.47 us, busiest tracker table port 9.52%). The planted faults of the
scheduler (60), the second pass (17) and the subscriber policer (13) were all caught.
Coverage is 95.2% of 5,453 lines on the golden run and 95.4% of 5,451 on the upgrade
image, the netlist smoke runs passed 147 of 147 (golden) and 167 of 167 checks
(upgrade, subscriber policing on), and both four-state runs found no unknown control
output. ``flow/unit_resources.py`` measured 2,858 LUTs of growth of the policers and the
scheduler against 5,370.

Not checked
-----------

The upgrade image's place and route, the flash image of the two release seeds and the
comparison of constraints, PLLs and regions with Release 1.1 that the release record
makes were not reached in this run.
