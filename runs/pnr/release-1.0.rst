Release 1.0 place and route
===========================

``make release`` ran on commit 29a858f in a clean clone with an empty build folder,
from 16:27 UTC on 2026-12-22. After one synthesis (315 s) it placed and routed the
golden image and the upgrade image (``UPGRADE_IMAGE`` 1) on seeds 1 to 4, eight
nextpnr-ecp5 0.11 processes side by side with ``--placer static``, router1, the
committed ``constraints/loge.lpf`` and floorplan, no allow-fail option and a limit of
180 minutes per seed, while the simulations of the release ran beside them. The
figures of every seed are in ``release-1.0-figures.rst``, written by
``flow/release_record.py`` from the run's reports, and the placement of the release
seed is ``release-1.0-placement.png``.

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
     - routed in 60 min, every clock met, hold clean, crossings and regions checked
     - not routed in 180 min, 169,049 arcs left
     - not routed in 180 min, 133,834 arcs left
     - not routed in 180 min, 124,235 arcs left
   * - upgrade
     - not routed in 180 min, 82,011 arcs left
     - not routed in 180 min, 43,519 arcs left
     - routed in 94 min, every clock met, hold clean, crossings and regions checked
     - not routed in 180 min, 104,161 arcs left

Seed 1 is the release seed of the golden image and seed 3 that of the upgrade image.
The two images are separate builds, so their seeds are chosen apart
(``RELEASE_SEED`` and ``RELEASE_UPGRADE_SEED`` of the Makefile). The flash image of
the two, assembled and read back by ``tools/flash_image.py``, is recorded in
``flash-image-release-1.0.rst``.

.. code-block:: text

   golden seed 1                   upgrade seed 3
   event_clk   72.44 MHz (62.5)    72.41
   core_clk    66.30 MHz (50)      71.76
   tx_clk     129.25 MHz (125)    134.17
   sram_clk   184.54 MHz (100)    156.52
   rx lowest  158.60 MHz (125)    157.60
   qspi_sck   146.89 MHz (25)     134.44
   osc_clk    153.82 MHz (25)     146.16
   LUT sites  60,654 of 83,640    60,529
   DP16KD     141 of 208          141

The smallest margin is ``tx_clk`` on the golden image, 0.26 ns. Its path runs from the
end-of-frame logic of port 1's transmit MAC at row 71 to the enable of the
``wire_bytes`` counter, which the placer put at row 13 of the same MAC region, so
3.8 ns of the 7.74 ns are two long routes inside one region. ``event_clk`` is limited
by a loop from port 0's transmit take through the scheduler's event-store read grants
(egress, lookup, hold, rewrite, finish), 13.80 ns with 11.07 ns of routing, and
``core_clk`` by a core's execute stage into its instruction RAM, 15.08 ns.

Routing
-------

Router1 finished seed 1 after 637,158 iterations. The other golden seeds circled as
in runs 7, 9 and 10 and were stopped at the limit:

.. code-block:: text

   seed 1   637158 |  162509  469587 |    7  140 |       0 | 3579.91 s, routed
   seed 2   271000 |   68160  202735 |  520  480 |  169049 | 10118.48 s, stopped
   seed 3   302000 |   74379  227248 |  684  316 |  133834 |  9910.21 s, stopped
   seed 4   344000 |   83290  260190 |  468  532 |  124235 | 10085.39 s, stopped

The design packs to the same fill as run 10 (band 76%, centre 74%, engines 74%), and
the overuse sits where run 9's heatmap put it, on the boundary between the centre and
the engines that every worker dispatch and done port crosses, and around the slow-path
shell. So the release bar, every seed routed and three of four meeting every clock, is
not met. The attempts at the congestion so far are router2 (run 8, stuck at about 2,300
overused wires), registered handshakes and a wider band (run 9, worse), merged and
removed regions (run 10, both circled while the committed regions routed three seeds),
and the heap placer on the release netlist (below).

The heap placer (``--placer heap``, nextpnr's default) was tried beside the release
run on the same golden netlist, seeds 1 to 4, and on the upgrade netlist, seed 1, with
the same regions and router1. Its iterations ran faster, but after 100 to 125 minutes
of routing the arcs left were 42,569, 92,607, 108,177 and 101,723 on golden seeds 1 to
4 and 191,866 on the upgrade seed, where the static placer had finished golden seed 1
in 60 minutes. The runs were stopped; the static placer stays.

Room for the upgrade
--------------------

On the release seed the centre (scheduler) and engines (policers) regions have 11,147
free LUT sites, against a tenth of the image, about 6,100 LUTs. The sites are there,
but the seeds above show that the routing of those two regions is already the limit,
so the upgrade's second policing pass is expected to need the congestion fixed first.
