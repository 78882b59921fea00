Run 14: completion collectors with the workers, region vote by flip-flop
=======================================================================

Run 14 placed and routed the release netlists (RTL and firmware of commit 29a858f)
with the floorplan of commit 36051fe, nextpnr-ecp5 0.11, ``--placer static``, router1,
the committed ``constraints/loge.lpf``, no allow-fail option and the flow's limit of
180 minutes per seed, golden and upgrade image on seeds 1 to 4, eight processes side
by side (``flow/run_pnr.py --synth-json`` on the release run's netlists, in a clean
clone of 36051fe). The golden netlist that ``make synth`` writes on 36051fe is the
release netlist byte for byte once the checkout's path in the ``src`` attributes is
the same (SHA-256 ff1f0b62...), so the figures hold for the flow as committed.

What the floorplan changed, and why
-----------------------------------

``flow/boundary.py`` counts, on a routed design, the nets whose driver and a user lie
in different regions. On the release seed (golden seed 1 of the release run) 2,046
nets crossed the boundary between the centre and the engines, 1,525 of them from the
engines to the centre, and the parsers' done data alone was 536 of those: each of the
four workers of a stage sends its whole done port (186 bits for a parser) to the
scheduler's collector in the centre, which keeps one of them. The same tool showed
the band's boundary crossed by 1,363 nets, among them the buffer window's data three
times: the region vote had tied between the flip-flop of the slice's output register
(named ``frame_path.access_slice.out_data``) and the LUT in front of it (which abc had
named after a net of the slow-path shell), and the tie went to the band. 463
flip-flops were held outside their unit's region in this way.

Commit 36051fe therefore

* puts the four completion collectors (``sched_collect`` of the parse, lookup, police
  and rewrite stages, about 1,070 LUTs and 330 flip-flops) in the engines region, so
  that only each collector's registered word crosses to the centre;
* moves the boundary between the centre and the engines two columns to the left (84
  to 82), so that both keep about their fill (centre 72.2%, engines 77.0%, against
  73.5% and 73.7% before);
* weighs a flip-flop's unit three times a LUT's in the region vote of a cluster.

.. code-block:: text

   floorplan: region        LUT           FF            RAMW          DP16KD        constrained / sites
   floorplan: mac           10631/16320    6071/16320     304/2040       12/24
   floorplan: watchdog        344/792       292/792         0/99          0/0
   floorplan: band          18323/24288    7353/24288     426/3036       28/42
   floorplan: centre        17589/24352    7473/24352     463/3044       38/40
   floorplan: engines       13767/17888    6575/17888     384/2236       10/48

Nets across region boundaries, golden seed 1 (``flow/boundary.py``):

.. code-block:: text

   pair                 release run (29a858f floorplan)   run 14
   engines -> centre    1,525                             597
   centre -> engines      521                             625
   band -> centre         632                             445
   centre -> band         731                             543
   mac -> centre        1,280                           1,326

Result
------

.. code-block:: text

   image    seed  result                               routing    event_clk  core_clk  tx_clk
   golden   1     every clock met                      2,874 s    70.85      63.63     136.22
   golden   2     every clock met                      5,240 s    71.25      62.34     137.99
   golden   3     not routed, 26,726 arcs left          limit
   golden   4     not routed, 27,086 arcs left          limit
   upgrade  1     every clock met                      4,004 s    68.15      72.85     147.21
   upgrade  2     every clock met                      8,929 s    64.64      72.87     139.06
   upgrade  3     every clock met                      1,632 s    67.78      71.10     138.06
   upgrade  4     every clock met                      3,714 s    67.07      71.31     142.09

Every seed that routed met every clock with hold clean, the crossing table checked and
every cell in its region. Against the release run (golden seed 1 and upgrade seed 3
routed, the others 43,519 to 169,049 arcs short after 180 minutes) six of eight seeds
routed, and the two that did not were circling with about 27,000 arcs left. The golden
run printed ``bar: NOT MET: release seed 1 met, other seeds met [2], not routed [3, 4]``.

Congestion that remains
-----------------------

router2 with ``--router2-heatmap`` on the same netlist and floorplan (seeds 2 and 3,
stopped after 35 and 31 iterations) fell to 3,390 and 3,794 overused wires at its best
iteration and then rose again, as in run 8. At iteration 18 of seed 3 the overuse lies
55% in the band, 32% in the centre and 6% in the engines (run 9: 39%, 36% and 21%), and
``run14-congestion.png`` shows where: the slow-path shell (2,896 of the overused
wires, nets of the shared hash block, the mailbox fill and the four executors), the
packet buffer's write side at the boundary between the mac region and the centre
(``frame_path.buffer``, 544), and a smaller spot at the foot of the boundary between
the centre and the engines (``scheduler.police``, 229). The shell is not packed
denser than the band around it (68 to 74% of the LUT sites in its area on golden
seed 2, the band 74% in all): its own wiring demand exceeds what its area offers.

The heap placer with its density limit lowered to the fullest region's fill
(``--placer-heap-beta 0.8``, seeds 2 and 3) was slower to clear the arcs than the
static placer: 175,338 and 163,014 arcs left after 37 and 34 minutes of routing, where
the static placer had about 100,000 and 133,000. It was stopped.

The event_clk reset
-------------------

The routed netlist also showed that the largest net after the clocks is the event_clk
reset, 8,611 LSR pins in every region, routed on general wires
(``port[0].mac.event_watch.d_LUT4_D_Z``, the inverter that yosys puts in front of the
LSR inputs). Run 15 carries it on a primary clock net (commit d0d61a5).
