Latency
=======

The carrier's budget allows 30 us, first bit in to first bit out, for any fast-path
frame at full line rate on an egress port that is not oversubscribed.

Definitions
-----------

A *fast-path frame* is a received frame whose lookup hits, or whose class takes its
port's default action, and which is neither detoured nor held behind a detour. Frames
that the slow path re-injects or originates, and the held followers of a detour, are
not fast-path frames.

An egress port is *not oversubscribed* when, for every interval of length ``T``
measured in its own ``tx_clk``, the frames handed to it whose first bit arrived within
the interval need at most ``T / 8 ns + 1,542`` byte times on its wire, counting each
frame after its edits with preamble, FCS and minimum gap. A VLAN push on 64-byte
frames at line rate offers 88 / 84 = 104.8% and a partner port 100 ppm faster than the
egress offers 100.01%, and both are oversubscribed.

Bound
-----

.. list-table::
   :header-rows: 1

   * - Term
     - us
     - Reason
   * - Reception
     - 12.2
     - 1,530 byte times of a 1,522-byte frame with preamble, store and forward
   * - Pipeline time ``P``
     - 5
     - last byte received to first word in the transmit FIFO, order waits and
       freezes included
   * - Overtaking
     - 5
     - frames of other buckets received later can reach the same egress first and
       add up to one more ``P`` of wire time ahead of the frame
   * - Detour hold
     - 3
     - the held followers of a detour, released in a burst, are at most 3 us of the
       flow's arrivals
   * - Crossings and MACs
     - 1
     - receive MAC and FIFO, transmit FIFO and MAC
   * - Total
     - 26.2
     -

``P`` is split into stage budgets that the testbench measures per event:

.. list-table::
   :header-rows: 1

   * - Interval
     - Budget (us)
   * - admission to parse completion
     - 0.5
   * - lookup queue and two dependent SRAM rounds
     - 1.5
   * - policing queue and the meter read-modify-write
     - 1.0
   * - rewrite
     - 0.3
   * - hand-off to the first word in the transmit FIFO
     - 0.7
   * - bucket freeze (drain and copy)
     - 1.0
   * - Total
     - 5.0

The upgrade image adds the second policing pass to every policed frame, and with it a
row of 0.3 us (the second policing queue, the subscriber policer and one more
enqueue), the same as the rewrite stage, which has the same dispatch. Its ``P`` is
5.3 us, so its bound is 12.2 + 2 x 5.3 + 3 + 1 = 26.8 us. The second pass takes its
events from the policing release and one dispatch every four cycles serves them, so a
release burst drains as it does in rewrite.

Slow-path allowance
-------------------

The bound leaves 30 - 12.2 - 2 x 5 - 3 - 1 = 3.8 us on each egress, 475 byte times at
125 MB/s. That is the allowance ``B_SLOW`` (register, reset 475) for frames from the
slow path. In the upgrade image it leaves 30 - 12.2 - 2 x 5.3 - 3 - 1 = 3.2 us, 400
byte times, which is the reset value of ``B_SLOW`` there. At the hand-off a frame that comes from the slow path (re-injected or
originated) is dropped and counted as ``ST_DROP_EGRESS_LATE`` when the backlog it would
leave, ``B`` plus the frame's charge at hand-off (:doc:`spec_scheduler`, Egress), exceeds
``B_SLOW``. Its own wire time
counts, because every fast-path frame that arrives behind it waits for it.

As a consequence a detoured frame longer than 455 bytes (FCS included, 451 in the
event, and 380 bytes in the upgrade image) is never forwarded at the reset value, and one of ``L`` bytes is forwarded only
when the backlog ahead of it is at most ``475 - (L + 24)`` byte times. The charge
includes the frame's edits, so with a VLAN push action the limit is 451 bytes and with
a pop 459 bytes. It is forwarded
only when ``B_SLOW`` has been raised, which gives up the 30 us bound on that egress.
Otherwise it is dropped. The flow's later frames take the fast path once the learn is
written. The held followers are not charged against ``B_SLOW``, because they are the
3 us term of the bound. They meet ``LATENCY_LIMIT`` below like every frame, which a
slow learn makes them miss. :doc:`operation` (Limitations) gives the figures.

Example. Port 0 receives 1,522-byte frames at line rate for port 1, and two new flows
arrive one after the other with 32 us learns. Without the rule each re-injected first
frame adds 12.3 us to port 1's queue, and at equal rates the resulting 24.7 us of
backlog never drains, so every later frame on port 1 misses its 30 us. With the rule
both re-injected frames (1,526 bytes with FCS) are dropped as ``egress late`` and the
backlog stays within the held followers' 3 us.

Transmit start
--------------

The transmit MAC starts a frame once the whole frame or its first 32 bytes
(``TX_START_BYTES`` of ``loge_port_mac``) are in the transmit FIFO. From then on it takes
a word every 32 ns, and a word that is missing when it is needed cuts the frame, which
leaves with a bad FCS and is counted as ``ST_TX_ABORT``. The start level must therefore
cover the longest shortfall of the egress editor against the wire, and the time taken
to reach it is part of the transmit pipeline.

The editor reads 16-byte words from the packet buffer and writes each into the FIFO as
four 4-byte words, one a cycle. The following waits bound its supply:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
     - Enforced by
   * - buffer read grant
     - 4 cycles, one grant in every 5 cycles
     - round robin of the four editors and the slow-path window, advanced every
       cycle (``loge_frame_arbiter`` in ``loge_packet_buffer``)
   * - grant to the word in the editor
     - 6 cycles, ECC correction included
     - fixed read pipeline of ``loge_packet_buffer``
   * - words in flight
     - 3
     - the editor's read credit
   * - link entry of the next cell
     - 27 cycles after the cell's first read is requested
     - round robin of nine requesters on port B of the link table
       (``loge_cell_manager``), which each slow-path link write and end mark takes for
       a cycle. ``loge_sp_shell`` issues link writes and cell allocations one at a
       time, each at most once in three cycles, so together they take at most two
       cycles in three.
   * - VLAN pop
     - one cycle without a write, once a frame
     - the editor
   * - write to the MAC's level
     - 40 ns, 48 ns to the MAC's data register
     - gray pointer, two flops and the pointer and level registers, with one
       ``tx_clk`` cycle of phase

With a grant every fifth cycle the editor writes 16 bytes per 80 ns (200 MB/s), and
three words in flight cover the 6 cycles to its store and the 4 cycles of writing, so
the credit does not lower that rate. A 64-byte cell takes at most 31 cycles when every
link entry waits 27 cycles, against 32 cycles of wire time, so the fill stays above the
wire rate over every whole cell and the shortfall comes from the first reads of a
frame. ``tools/tx_start_margin.py`` plays the editor and the MAC with these waits, for
frames of 60 to 1,526 bytes, for every point at which the waits begin and with a VLAN
pop, with ``tx_clk`` 1% fast. At 32 bytes every word reaches the MAC at least 98.7 ns
before it is needed. At 8 bytes a word can be 29 ns late.

The 32nd byte follows the first by at most 8 cycles (128 ns, when the second read
waits 4 cycles), the MAC sees it 40 ns later, and the first bit of the preamble is at
the pin about 24 ns after the MAC's decision, 0.19 us in all. With the receive side's
0.2 us the MACs and crossings take 0.4 us of the bound's 1 us.

No frame leaves late
--------------------

At the hand-off every frame is also checked against its own deadline. The arrival
stamp ``BASE_ARRIVAL`` is the ``event_clk`` time of the frame's first word, which
follows its first bit by at most 0.2 us. The predicted first bit out is
``now + 8 ns x B`` plus at most 0.9 us of transmit pipeline. ``B`` drains from the
hand-off, while a frame handed to an idle egress reaches the wire only after its first
word has been written into the transmit FIFO (the 0.7 us stage budget of ``P``) and the
MAC has started it (0.2 us, see `Transmit start`_). A frame behind it on a busy wire
inherits that lag and no more, because the editor then runs ahead of the wire. The
backlog estimate drains at exactly 125 MB/s in ``event_clk`` time, so a 1% clock offset
(the testbench's drift) moves it by at most 0.3 us over 30 us. Hence

``LATENCY_LIMIT = 30 - 0.2 - 0.9 - 0.3 - 0.3 (margin) = 28.3 us = 1,768 cycles``.

A frame with ``now - arrival + 8 ns x B`` above ``LATENCY_LIMIT`` is dropped at the
hand-off. A fast-path frame dropped this way is counted as ``ST_DROP_LATENCY``. A
held follower or slow-path frame that fails the same check is counted as
``ST_DROP_EGRESS_LATE``, because the bound does not cover it. The testbench reads
``ST_DROP_LATENCY`` on every egress, and a non-zero count on a port that is not
oversubscribed is a failure. A late frame is never sent.
