Release 2.0 run: commit 59678c5
===============================

``make release`` ran on a clean clone of commit 59678c5 (the global registers serve an
access from their own copy of the request, ``run19.rst``) from 11:11 UTC on
2026-12-23 with an empty build folder and took 4,010 s for its parallel chains (4,043 s
with the flash image and the release record). ``make ooc`` (about 6 processes) and a
document check shared the machine. Every step exited 0:

.. code-block:: text

   synth: exit 0, 263 s
   four-state-upgrade: exit 0, 16 s
   coverage-upgrade: exit 0, 735 s
   pnr: exit 0, 1371 s
   planted-faults: exit 0, 148 s
   netlist-smoke-upgrade: exit 0, 1069 s
   checks: exit 0, 2104 s
   unit-resources: exit 0, 382 s
   coverage: exit 0, 482 s
   netlist-smoke: exit 0, 767 s
   four-state: exit 0, 13 s
   pnr-upgrade: exit 0, 3747 s
   flash-image: exit 0, 20 s
   release-record: exit 0, 12 s

The release record is ``release-2.0-59678c5-figures.rst``. Every seed of both images
met every clock, with hold clean, every crossing within its bound and every cell in
its region:

.. code-block:: text

   golden:  bar: met: release seed 1 met, other seeds met [2, 3, 4], not routed none
   upgrade: bar: met: release seed 3 met, other seeds met [1, 2, 4], not routed none

   event_clk (MHz)    seed 1   seed 2   seed 3   seed 4
   golden             70.75    72.68    72.59    70.93
   upgrade            69.92    67.11    66.30    66.32

The upgrade seeds routed after 1,571, 1,455, 2,697 and 1,634 s of router1, the golden
seeds after 695 to 869 s.

One figure of the bar was missed: on the upgrade release seed 3 the receive clock of
port 0 reached 141.24 MHz, 0.92 ns of slack against the 1 ns that the Release 1.1
finding asks of every receive clock on the release seeds (the golden release seed
kept 1.69 ns, port 0 at 158.40 MHz). The path runs from port 0's capture register
``rx_dv`` beside its pins at (4,57) to the receive MAC at (3,80), 1.88 ns of routing in
the first hop, and on through the MAC's end-of-frame logic and the FIFO's write
pointer, 7.08 ns with 1.84 ns of logic; upgrade seed 4 shows the same path (143.25 MHz,
capture at (4,49), MAC at (4,80)). The receive MAC follows its FIFO and the frame path
away from the pins, as port 3's did before its window (``run16.rst``). Commit ea43b6f
puts a second register stage between the capture registers and the MAC, so that this
wire is a register-to-register path of its own (``run20.rst``).

Checks: 157 passed, 0 failed, the learn-latency cases of the README's known issue 1 as
listed misses; the scheduler's 60 planted faults caught; line coverage 95.2% of 5,469
lines (golden) and 95.4% of 5,467 (upgrade) by the top-level cases, every uncovered
line with its reason; netlist smoke 147 of 147 and 167 of 167; no unknown control output
in either four-state run; growth of the policers and the scheduler 2,858 LUTs against
5,370; the flash image of golden seed 1 and upgrade seed 3 assembled and read back.
