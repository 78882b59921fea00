Broken link-table and free-list entries
=======================================

A link-table or free-list entry read with an uncorrectable error set the link fault,
which stops admission and the heartbeat, but every reader still used the entry. An egress
editor followed the broken link into another frame's cells and sent what it found with a
good FCS, and returned those cells one by one as it streamed them. The free engine did
the same on a chain walk, and a broken free-list entry could be handed out in the two
cycles before the fault stopped allocation. Frames with wrong data could therefore leave
until the watchdog opened the relay (15 to 16 ms), and cells of live frames were freed.

The packet buffer specification now says that a broken entry is never used (Broken
entries). The editor streams the cell that holds a broken link and sends zeros
marked uncorrectable for the rest of the frame, so the transmit MAC ends it with its
length and a bad FCS and counts ``ST_DROP_ECC``. The free engine keeps a cell whose entry
is broken and ends the walk there, so the cell and the rest of its chain stay allocated
until the ``event_clk`` reset, and the allocator drops a broken free-list entry. Two
counters were added to ``RB_BUFFER``, ``LINK_UNCORRECTABLE`` (reads of a broken entry)
and ``FREE_STOPPED`` (frees stopped at one), and ``LINK_DATA`` bit 15 flags a broken
entry.

Tests
-----

``frame_smoke`` gained a chain free through a broken head entry, a frame read past a
broken link and a broken free-list entry, with a reset of the frame path between them.
``frame_stress`` gained a cell monitor (a cell handed out while allocated or freed while
free fails the test) and the ``FAULT`` parameter, run as ``frame_stress_link`` (a link
entry inverted after 40 of 160 long frames) and ``frame_stress_free`` (the free-list
entry written after 28 frames, unpaced). The top-level case ``link_ecc`` runs both faults
with an ``event_clk`` reset between them, and ``tb/top/buffer_monitor.v`` now checks every
cell in every case. The RTL before the fix (commit cacd526) was run by replacing
``rtl/frame`` with its files (``run_cases.py --stub``, and the unit testbenches compiled
against them)::

   CASE link_ecc FAIL compare: testbench error: buffer at 82188.000 ns: cell 0 freed while
   free; frames match expected bytes: 778 good frames seen, 1 unexpected (first on port 1
   at 82354.000 ns, line 14); port 1 bad-FCS frames: 0 seen, 1 to 1 allowed; ...

   FAIL port 2 frame 66 length 812 status 0, 300 bytes differ        (frame_stress_free)

.. list-table::
   :header-rows: 1

   * - Test
     - before (cacd526)
     - after (ea8ff73)
   * - ``frame_smoke``
     - 80 passed, 13 failed
     - 93 passed
   * - ``frame_stress_link``
     - 43 passed, 6 failed (cells freed while free, a good-status frame with 438 wrong
       bytes)
     - 48 passed
   * - ``frame_stress_free``
     - 272 passed, 5 failed (cell 17 handed out while allocated, cells freed while free,
       a good-status frame with 300 wrong bytes)
     - 276 passed
   * - ``link_ecc``
     - 10 failed (buffer monitor, frame bytes, bad-FCS count, fault registers)
     - 55 passed, 393.5 us simulated in 9 to 12 s
   * - the 36 other CI cases
     - pass
     - pass, 37 of 37 with ``link_ecc`` in 858 s on two jobs

Plant ``link_follow`` (the editor follows a broken link again) fails ``link_ecc`` on the
buffer monitor, the frame bytes, the bad-FCS count and ``FREE_CELLS``.

The frame path out of context (yosys ``synth_ecp5 -nowidelut``, before and after) grew
from 6,127 to 6,251 LUT4, 485 to 517 CCU2C and 4,538 to 4,620 flip-flops, mostly the two
32-bit counters.

Not checked
-----------

The free-list fault of the RTL before the fix shows only when the broken entry reaches
the spare cells in the cycle before two allocations in a row. ``frame_stress_free`` was
set to ``FAULT_AFTER`` 28 because that run reaches it, out of twenty settings tried, and
the ``link_ecc`` run of the old RTL did not reach it. A later change of the allocation
timing may move that coincidence, and the test then checks the rule without showing
the old fault. The relay opening 15 to 16 ms after the fault is not simulated, and three
or more flipped bits that the code takes for one are outside what SECDED detects.
