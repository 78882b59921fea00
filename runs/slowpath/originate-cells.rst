Cells of originated frames and the slow path's frees
====================================================

Cause
-----

The shell handed every cell that a core had taken with ``ALLOC`` since its previous
``ORIGINATE`` over with the next originated frame, whether or not the cell was on that
frame's chain. A cell that the firmware took and left out was then tracked by nobody
and never returned to the pool. A chain that did not match its length was handed over
as well, although the egress editor frees as many cells as the length needs. The
shell's frees (``sp_free``) rode on egress port 0's single-cell requester of the free
engine behind that editor, so their wait depended on the editor's traffic and had no
stated bound.

Fix
---

Commit 76ef00e. The shell keeps, for each cell it holds, a copy of the next cell that
the last ``LINK`` of that cell named, found by a lookup of one place per cycle. Before
it presents an ``ORIGINATE`` it follows the chain from the head through these copies.
The frame is presented only when the chain runs through exactly the cells that the
core took since its previous ``ORIGINATE``, as many as the length needs. Otherwise the
``ORIGINATE`` is refused, every one of those cells is freed and ``ORIG_ERRORS`` (0x008
of ``RB_SLOW``) counts it. A ``LINK`` waits while the lookup is busy. The slow path
specification gives the rule and its timing (Originated frames, Buffer window).

Commit 4a61939. ``sp_free`` became requester 4 of the free engine's round-robin
single-cell arbiter, beside the four egress editors. The arbiter grants one request
each cycle, so a free is taken at the latest in the fifth cycle in which it is
presented.

Results
-------

The unit testbenches of the new commits were also run against the RTL of cacd526.
Shell LUT4 is ``synth_ecp5 -nowidelut`` of ``loge_sp_shell`` alone, slow-path LUT4 the
synthesis step of ``flow/ooc/slow_path_ooc.sh`` with the firmware of ``make firmware``.

.. list-table::
   :header-rows: 1

   * - Check
     - cacd526
     - 4a61939
   * - ``slow_path``: ``orig_refused``, ``orig_errors``
     - fail (9 and 3 errors)
     - pass
   * - ``slow_path``, ``slow_path_fast_core``, ``slow_path_odd_clock``, ``slow_path_smoke``
     - 70 of 72 with the new testbench
     - 72, 72, 72 and 19 pass
   * - ``frame_stress``: slow-path free beside a held request of egress 0
     - taken in its 13th cycle, fail
     - taken in its first cycle
   * - ``frame_stress``: 2,560 slow-path frees beside line-rate traffic
     - longest wait 4 cycles
     - longest wait 4 cycles
   * - top-level CI cases (``run_cases.py --jobs 2``)
     - 36 of 36 (README)
     - 36 of 36, 904 s
   * - shell LUT4, CCU2C, DPR16X4, FF
     - 5,916, 202, 57, 3,698
     - 6,319, 237, 69, 3,811
   * - slow path LUT4, CCU2C, DPR16X4, FF
     - 11,408, 590, 329, 5,862
     - 11,817, 622, 341, 5,975

The slow path grows by 409 LUT4 (3.6%) and is now 15.9% over the requirements'
estimate of 10,200. The shell's count moves by tens of LUT4 with unrelated edits (a
register that drives nothing added 27), and small variants of the new logic gave
6,306 to 6,490. The twelve new DPR16X4 are the copy of the next cells and a second
read port of the cell numbers.

Line-rate traffic did not show the old wait: the editors free at most one cell per
cell they stream, so egress 0 left the shared requester free within four cycles in
every case. The held request stands for the worst case that the previous arbitration
did not bound.

Not checked
-----------

No top-level case drives a firmware fault. The firmware of ``fw/`` originates ARP
replies of one linked cell per 64 bytes, and the top-level cases check that they still
leave. The new lookup path was synthesized but not placed and routed, so its timing at
``event_clk`` is not known. A ``LINK`` that names a cell its core does not hold still
reaches the link table, so a firmware fault can still damage another frame's chain.

The 29 planted faults of ``tb/unit/slow_path/plant_faults.py``, five of them new, were
run one at a time on 4a61939 and all were caught.
