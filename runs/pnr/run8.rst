Run 8: where the unrouted seeds are congested, and router2
==========================================================

Seeds 1 and 2 of run 7 (commit 497894f) did not finish routing with nextpnr's default
router (router1), which prints nothing about where it circles. The same netlist, the
same constraints and the same floorplan were placed and routed again with
``--router router2 --router2-heatmap``, seeds 1 to 4 side by side with two threads
each. router2 writes, after every iteration, the overused wires per tile, per wire type
and per net; ``flow/heatmap.py`` sums them by floorplan region and by unit and draws
``run8-congestion.png``.

router2 did not route either. It removed overuse quickly for 15 iterations and then
stopped gaining:

.. list-table:: Overused wires after router2 iteration N
   :header-rows: 1

   * - Seed
     - 1
     - 5
     - 10
     - 15
     - 20
     - 30
   * - 1
     - 72,305
     - 11,604
     - 4,257
     - 2,349
     - 2,118
     - 2,299
   * - 2
     - 71,498
     - 11,474
     - 4,062
     - 2,684
     - 2,154
     - 2,441 (29)
   * - 3
     - 71,905
     - 11,316
     - 4,347
     - 2,597
     - stopped
     -
   * - 4
     - 72,180
     - 11,926
     - 4,900
     - 3,096
     - stopped
     -

Seeds 3 and 4 were stopped after about 17 iterations to free their cores, and seeds 1
and 2 after 30, about 80 minutes after the start, with the overuse flat for the last 15
iterations. So router2 is not a fix for this design: it ends where router1 circles, and
router1 stays the flow's router.

Where the overuse is
--------------------

On seed 1 at iteration 30 three quarters of the overused wires lie in the band, and two
thirds of all of them belong to nets of the slow-path shell:

.. code-block:: text

   heatmap: region band          3464  75.1%
   heatmap: region centre         797  17.3%
   heatmap: region engines        268   5.8%
   heatmap: unit slow_path.shell                   2205
   heatmap: unit slow_path.tile[0]                  220
   heatmap: unit slow_path.tile[1]                   98
   heatmap: unit engines.worker[2]                   73

Seed 2 at iteration 29 is alike (band 59.5%, centre 23.0%, engines 15.8%, shell 1,872).
The picture shows one hot spot at columns 65 to 85 and rows 12 to 33, where the shell
sits against the lower edge of the band next to the scheduler and the engines it talks
to, and a thinner stripe down the boundary between the centre and the engines (columns
80 to 90), which the workers' dispatch and done ports cross. The shell's worst nets are
the four tiles' command FIFO outputs, the candidate hash, the executors and the mailbox
fill. The shell alone placed as 5,929 LUT cells spread over columns 26 to 98 of the band
in run 7, whose band held 17,709 LUT cells on 21,784 sites (81%), the fullest region.

Fix
---

The band is relieved rather than the router changed. The statistics unit (2,189 LUT
cells in run 7) moves to the mac region, whose queues take pulses without
back-pressure, and the watchdog region, 345 LUTs in 1,976 sites, is cut to columns 116
to 124 and rows 2 to 13, which gives the band about 1,200 more sites (commit 857bb62).
As constrained the band then holds 15,409 LUT cells on 22,968 sites (67%), and the mac
region 12,722 on 16,320 (78%).

A first relief moved the statistics unit (2,189 LUT cells) to the mac region and cut the
watchdog region (commit 857bb62). Seeds 1 and 2 of run 7's netlist were routed again
with router1 and were worse than before: after 49,000 router iterations about 235,000
arcs were left on both and each thousand iterations ripped up 470 to 565 arcs in 34 to
51 s, where run 7's seed 1 ripped up about 100 in 2 s at that point and reached that
regime only after 280,000 iterations. The statistics queues take about 450 wires from
every region, and in the mac region, then 78% full, they met the aggregators' and
egress editors' 128-bit paths into the buffer. Both seeds were stopped and the move
reverted.

The band now reaches three rows further down, over columns 70 to 124 of rows 35 to 37
(the top of the centre's right part and of the engines, where run 8's hot spot
lies), and keeps the smaller watchdog region. That gives it about 2,500 sites more
than in run 7: 17,709 LUT cells of run 7 would fill it to 73%. The centre loses 336
sites and the engines 984.
