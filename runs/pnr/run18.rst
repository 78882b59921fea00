Run 18: the golden transmit limit and the upgrade image's block RAM placement
=============================================================================

Run 18 follows the Release 2.0 run of commit 2874c77 (``release-2.0-2874c77.rst``), in
which the golden release seed missed ``tx_clk`` and the upgrade image's seeds 2 and 4 did
not finish routing. Both causes were read off the routed designs of that run and of the
runs of the upgrade floorplan of commit d50cddd (run 17); the fixes are commits ad22032
(transmit MAC) and d731e38 (block RAM sites of the upgrade image), and their result is
the Release 2.0 run of d731e38 (``release-2.0-d731e38.rst``). All runs used nextpnr-ecp5 0.11,
``--placer static``, router1 unless named, the committed ``constraints/loge.lpf``, no
allow-fail option.

Golden image: ``tx_clk``
------------------------

On every golden seed of the 2874c77 run the ``tx_clk`` critical path had the same shape:
a combinational path from port N's transmit MAC and FIFO read handshake (rows 75 to 85)
to the clock enable of that port's ``wire_bytes`` register at rows 11 to 15, with 6.2
to 6.4 ns of it in routing (seed 1, port 0, 123.99 MHz; seed 2, port 0; seeds 3 and 4,
port 1). The frame records that ``wire_bytes`` belongs to are read by the ``event_clk``
statistics reader in the band, which draws them away from the transmit pins (port 0's
transmit pins are at rows 50 to 56, port 1's at 71 to 74, port 2's at 35 to 41, port 3's
at 17 to 20). Holding the transmit logic in a window, as port 3's receive logic is held
(run 16), would fight that pull; instead commit ad22032 removes the combinational path:
``word_taken`` and the FIFO's last-word flags are registered once (``taken_late``,
``tail_late``) before they count into ``wire_bytes`` and ``wire_bad``. The count is
read at least five ``tx_clk`` cycles after the last take and cleared seven cycles before
the first take of the next frame, so the one-cycle delay changes no count; a simulation
assertion in ``rtl/mac/loge_port_mac.v`` fires if a delayed take coincides with the
start of a frame or with the record write, and fired on a planted fault (frame start one
at preamble count 7 in ``loge_mac_tx.v``: the MAC smoke case stopped on the assertion,
147 of 147 checks with the correct RTL). The MAC's planted faults
(``tb/unit/mac_smoke/mutants.py``, 31 checks, 37 planted faults, all caught) now run in
the faults group of the checks; one of their patterns (the receive FIFO kept at link
down) no longer matched the RTL since commit 560c284 and was mended.

Result, release run of d731e38, golden seeds 1 to 4: ``tx_clk`` 154.61, 150.72, 146.65
and 160.49 MHz against 123.99, 131.01, 126.47 and 127.31 before. The limiting
``tx_clk`` path of seed 1 now lies inside port 0's transmit MAC (columns 2 and 3, rows
54 to 60, beside its pins), 6.47 ns with 4.63 ns of routing:

.. code-block:: text

   routing  0.97  3.24 Net port[0].mac.word_taken_..._Q[2] (3,60) -> (3,54)
   routing  0.85  4.96 Net port[0].mac.word_taken_..._D[2] (3,54) -> (2,60)
   setup    0.00  6.47 Source port[0].mac.word_taken_..._TRELLIS_FF_Q.CE
   1.84 ns logic, 4.63 ns routing

Upgrade image: why seeds 2 and 4 did not route
----------------------------------------------

With the floorplan of d50cddd on the upgrade netlist of the 2874c77 run, router1 routed
seeds 1 and 3 after 3,826 and 4,288 s of routing, while seeds 2 and 4 stood at 38,847
and 30,991 arcs after about 4,500 s. router2 on seeds 2 and 4 stayed at 11,500 to
12,300 overused wires from iteration 10 to 16 and did not converge. The router2 heatmap
of seed 2 at iteration 16 (``flow/heatmap.py``) put 35.4% of the overused wires in the
centre, 32.1% in the band, 25.9% in the engines region and 5.2% in the mac region; by
unit, the slow-path shell 5,162, the policing tracker 2,172, workers 2 and 3 1,056 and
846, and the scheduler's hold table 736 (seed 4 alike). The hot spots were the middle
of the band around the shell, the lower part of the boundary between the centre and the
engines (rows 60 to 93) and the boundary between the mac region and the centre.

In the routed seed 1 the placer had spread each table's block RAMs over its whole row:
the band's row 22 held the subscriber's dropped counters at columns 26 to 114,
interleaved with the six RAMs of each slow-path core, whose RAMs lay over more than 40
columns, and the subscriber tables (forwarded counters, profiles, states, bindings) lay
over every block RAM row of the engines region (rows 46, 70 and 82), down to its
columns 91 and 93 beside the centre. Every block RAM site of the band and the engines
region is taken in the upgrade image (42 of 42 and 48 of 48), so the annealer has no
free site to swap into and keeps what the analytic placement gave; a core's data bus
and a table's address bus then run across the band or the engines region and through
the hot spots above.

Commit d731e38 therefore holds each of these RAMs on a site of its own in the upgrade
image (``UPGRADE_SITES`` in ``flow/floorplan.py``, one single-bel region per RAM): each
core's six RAMs side by side in the band (columns 26 to 80), the dropped counters in the
band below the engines region (columns 82 to 111) and the statistics counters after
them (114 to 120); the forwarded counters on row 46, the profiles on row 70 and the
bindings and states on row 82 of the engines region, columns 96 and up, which leaves
columns 82 to 89 to the Release 1.1 tables beside the workers. The region boundaries,
pins and clocks are unchanged; ``flow/floorplan.py`` checks each RAM's site after
placement and ``flow/release_record.py`` checks that every site lies in its unit's
region. The golden image is not affected.

Result
------

``make release`` on a clean clone of d731e38 (from 09:41 UTC on 2026-12-23, 4,284 s in
all, ``release-2.0-d731e38.rst``) met the bar of both images. Golden seeds 1 to 4 met
every clock (figures above). The upgrade image's four seeds routed after 2,040, 1,489,
1,996 and 2,154 s of router1, against 3,826 and 4,288 s for the two seeds of d50cddd's
floorplan that routed at all; all 80 held RAMs lay on their sites, every cell in its
region, hold clean, every crossing within its bound. Seeds 1, 3 (the release seed)
and 4 met every clock; seed 2 missed ``event_clk`` by 0.40 ns:

.. code-block:: text

   upgrade      event_clk   tx_clk   lowest rx_clk   sram_clk   core_clk   (MHz)
   seed 1       64.13       157.18   162.50          193.99     73.32
   seed 2       60.96 FAIL  154.94   167.17          196.19     72.31
   seed 3       66.09       153.23   157.06          180.64     71.08
   seed 4       65.01       148.96   158.55          194.86     74.88

On all four upgrade seeds the ``event_clk`` limit was the same path: from the register
bus address through the global registers' decode to their read data, 12 LUTs and about
13 ns of routing between columns 25 and 101 of the band (seed 2: 16.40 ns, 2.19 ns of
logic). Run 19 takes it up.
