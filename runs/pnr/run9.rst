Run 9: registered handshakes, band widened
==========================================

Run 9 placed and routed the RTL with every handshake between the slow-path shell and
the units outside the band registered at both ends (commit 9747847 merged onto
3bc98bc, before the originated-chain check and the scheduler's timeout fix), with the
floorplan of commit 815c24c: the band reaching three rows down over columns 70 to 124
and the smaller watchdog region. Synthesis gave 40,640 LUT4, 3,558 CCU2C, 27,784
flip-flops and 141 DP16KD. As constrained:

.. code-block:: text

   floorplan: region        LUT           FF            RAMW          DP16KD
   floorplan: mac           10821/16320    6162/16320     304/2040       12/24
   floorplan: watchdog        349/792       293/792         0/99          0/0
   floorplan: band          17812/24288    7397/24288     414/3036       28/42
   floorplan: centre        18499/25184    7680/25184     463/3148       38/43
   floorplan: engines       12563/17056    6117/17056     384/2132       10/45

Routing was worse than in run 7. After 40 minutes seeds 2, 3 and 4 were circling with
212,000, 139,000 and 155,000 arcs left and 40 to 110 s per thousand router iterations,
and were stopped; seed 1 still had 57,765 arcs left after 431,000 iterations and 64
minutes of routing.

.. code-block:: text

   seed 1   431000 |  97004  331840 | 287  697 |  57765 |  46.37  3816.82
   seed 2   142000 |  31751  110248 | 388  612 | 212017 | 105.74  2692.80
   seed 3   237000 |  43622  192981 | 321  679 | 138531 |  94.66  2363.28
   seed 4   218000 |  42532  175352 | 294  706 | 154570 |  39.87  2434.35

Seed 3 was placed again with router2 and its heatmap (``run9-congestion.png``,
iteration 12, the same placement) shows where:

.. code-block:: text

   heatmap: region band          3923  39.3%
   heatmap: region centre        3567  35.7%
   heatmap: region engines       2089  20.9%
   heatmap: unit slow_path.shell                   2612
   heatmap: unit scheduler.hold                     477
   heatmap: unit engines.worker[0]                  445
   heatmap: unit frame_path.buffer                  344

The shell's hot spot in the band is still there, smaller. The overuse has moved to a
stripe on both sides of the boundary between the centre and the engines (columns 75 to
90, rows 35 to 85), and a lighter one along the boundary between the mac region and the
centre. Every dispatch and done port of the workers and the new slices beside the
scheduler cross the first boundary, and both regions pack their cells against it. The
cause is the region boundary that every worker path crosses, not the fill of a region:
every region was 66 to 74% full.

Run 10 therefore places the same netlist three ways: the committed regions, the centre
and the engines merged into one region, and only the mac region and the buffer's block
RAMs constrained.
