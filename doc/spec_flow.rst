Flow table and meters
=====================

The flow table is a 512K x 36 pipelined synchronous SRAM on its own 100 MHz clock,
four words per entry, 131,072 entries. The candidate index functions, the signature
and the word layout are fixed in :doc:`formats` (Flow table entry). This chapter
gives the reasons for that layout, the learn, relocation and ageing rules, and the
meter.

Entry layout
------------

A flow key has 106 bits. Split as ``u = key[16:0]`` and ``t = key[105:17]``, each of
the four candidate indices is ``u`` XOR a fixed linear mix of ``t`` (rotations of its
17-bit chunks, a different rotation set per function number ``f``). For a given
``t`` the map from ``u`` to ``index_f`` is one to one, so an entry at a known index
with a known ``f`` needs to store only ``t``. ``t`` itself is stored as its low 56
bits ``b`` and the 33-bit signature ``sig``, from which the top 33 bits follow.

.. list-table:: Bits per entry
   :header-rows: 1

   * - Field
     - Bits
   * - valid
     - 1
   * - function number ``f``
     - 2
   * - ``sig``
     - 33
   * - ``b``
     - 56
   * - action index
     - 12
   * - zero (word 2, bits 15:12)
     - 4
   * - idle age
     - 3
   * - meter state
     - 33
   * - Total
     - 144 = 4 x 36

The signature word (word 0) carries valid, ``f`` and ``sig``, so a candidate that
holds another flow is rejected after one read. A full match also compares ``b`` in
words 1 and 2, so a lookup never hits the wrong flow. Words 1 and 2 are read only for
the first candidate whose word 0 matches, which keeps a lookup at six words, so the
placement rule (below) must keep every key at or below its first signature match. The
meter profile is not in the entry. It is carried in the action word, which leaves the
12-bit action index as the only per-flow forwarding state.

The key of any valid entry can be rebuilt from its index and words 0 to 2, which is
what relocation and the slow path's key recovery use. ``tools/flow_fill.py`` checks
that the index mix is one to one in ``key[16:0]`` before it runs.

Action and meter-profile tables
-------------------------------

The action table holds 4,096 words of 36 bits on chip (layout in :doc:`formats`). A
lookup hit returns the action index, the rewrite stage reads the word, and the
policer reads the profile from it. The meter-profile table holds 64 profiles on
chip, in the policing register block (see :doc:`interface`). Profile 0 is unmetered
and cannot be written. An action or profile changed in traffic applies to every
event that reads it after the register write has completed. Events already past the
read keep the old value.

Learning and relocation
-----------------------

The slow path learns a flow by picking the lowest free candidate (word 0 all zero)
that the placement rule (below) allows and writing words 3, 1 and 2 and then word 0,
as :doc:`formats` requires. When no allowed candidate is free, it searches breadth
first for a chain of at most four moves that ends in a free entry. Each occupant's key
is rebuilt from its words 1 and 2, and each of its three other candidates costs a
signature read. The chain is then
moved last hop first. Each move freezes the moved flow's order bucket (see
:doc:`spec_scheduler`), reads the meter word, writes the four words of the new entry
with word 0 last, clears word 0 of the old entry and releases the freeze. Words 1 and 2
of the free entry that ends the chain may be written before the first freeze, because
that entry stays free until its word 0 is written. The new flow is written last, into
the entry the chain has freed.

The relocation depth was set with ``tools/flow_fill.py``, which inserts distinct keys
into an empty 131,072-entry table with the index functions of :doc:`formats`, four
candidates and breadth-first relocation up to a given number of moves, and counts the
SRAM words of each learn. Results for seed 1:

.. list-table::
   :header-rows: 1

   * - Keys
     - Moves allowed
     - First failed learn at fill
     - 1% of learns failing at fill
     - Mean words per learn at 90 to 95% fill
   * - random 5-tuples
     - 2
     - 78.4%
     - 83.7%
     - (fails earlier)
   * - random 5-tuples
     - 3
     - 90.1%
     - 92.0%
     - 48
   * - random 5-tuples
     - 4
     - 94.6%
     - 95.2%
     - 79 (90%), 172 (95%)
   * - random 5-tuples
     - 5
     - 95.8%
     - 96.5%
     - 79 (90%), 302 (95%)
   * - subscriber /14 to 256 servers
     - 4
     - 94.2%
     - 95.2%
     - 79 (90%), 175 (95%)

With four moves learning starts to fail at 94.6% occupancy (random keys), and one
learn in a hundred fails at 95.2%. Structured subscriber keys behave the same, so the
linear mix does not cluster them. The architecture's figure of about 97% holds only
for unbounded relocation (the 4-ary limit is 97.7%). The depth limit of four is kept
because a fifth move adds only 1.2 points of fill but raises the search to 302 words
per learn at 95% fill. At 95% fill and 50,000 learns/s the search costs
50,000 x 172 = 8.6 M words/s, within the 19.3 M words/s the SRAM has left (see
:doc:`spec_overview`), and the firmware must fit it in its cycle budget (see
:doc:`spec_slowpath`).

A learn that finds no room within four moves writes nothing. The slow path
re-injects the event with the action it resolved, so the frame is forwarded, and
counts a learn failure. Later frames of the flow miss again until ageing frees room.

Placement rule
--------------

A key must never be placed in candidate ``j`` when a lower candidate ``i < j`` holds a
valid entry with function number ``i`` and the key's signature, because a lookup of
the key stops at candidate ``i`` and misses. The rule applies to a learn and to every
move of a relocation. When it forbids the free candidates, the learn uses a free
candidate below ``i`` or relocates, either the entry at ``i`` or the occupants below
it. When neither is possible it fails like any learn without room, and the slow path
counts it as a learn failure.

An occupied lower candidate matches the key's function number and 33-bit signature
with probability at most 2^-33, so a learn meets the rule with probability below
3 x 2^-33 = 3.5 x 10^-10, about once in 16 hours at 50,000 learns/s.

A learn can also shadow a key learned earlier. When the new key lands in a lower
candidate of that key with the same function number and signature, the older key's
lookups stop at the new entry and miss. The firmware treats a key that it finds in
the table behind an earlier signature match as absent and learns it again under the
rule, and the unreachable copy ages out because it is never policed. The probability
is again about 2^-33 for each learn.

Two cores can learn the same flow only after its first detour was dropped (core
reset or detour timeout) while the first learn's writes were still queued. The first
copy matches the key's signature, so the placement rule lets the second learn place a
copy only in a lower candidate. Lookups stop at the first signature match in the order
``f`` = 0 to 3, so only one copy is ever used. The unused copy is never policed, so it
ages out within ``AGE_LIMIT + 1`` sweep periods.

Ageing sweep
------------

Nothing else removes flows, and at 50,000 learns/s an empty table would fill in
131,072 / 50,000 = 2.6 s. A hardware sweep in the SRAM controller therefore walks
every entry once per sweep period ``T_sweep``. It paces itself from the meter tick
(below), one entry every ``2^(TICK_SHIFT-7) - 1`` ``event_clk`` cycles, so

``T_sweep = 131,072 x (2^(TICK_SHIFT-7) - 1)`` cycles, which is 1,016 ticks
(266.3 ms) at the reset ``TICK_SHIFT`` of 14 and between 992 and 1,022 ticks over the
allowed range 12 to 16.

At each entry the sweep reads words 0 and 3 and, with no other request issued to the
SRAM in between, writes back at most one word:

.. list-table::
   :header-rows: 1

   * - Word 0
     - Idle age (word 3, bits 35:33)
     - Write
   * - valid
     - below ``AGE_LIMIT``
     - word 3 with the age plus one
   * - valid
     - ``AGE_LIMIT`` or above (above only after ``AGE_LIMIT`` was lowered)
     - word 0 = ``{0, 2'b00, 33'd2}`` (invalid, quarantine count 2)
   * - invalid, count ``n`` > 0
     - any
     - word 0 with count ``n - 1``
   * - all zero (free)
     - any
     - none

Every policer write-back sets the age to zero. An entry whose last write-back was at
``t0`` is seen with age ``k - 1`` at its ``k``-th visit after ``t0``, so it is
invalidated at visit ``AGE_LIMIT + 1``, after an idle time between
``AGE_LIMIT x T_sweep`` and ``(AGE_LIMIT + 1) x T_sweep``: 1.60 to 1.86 s at the reset
values (``AGE_LIMIT`` 6). A sweep can invalidate every idle entry it visits, so it
removes up to 131,072 / 0.2663 = 492,000 flows/s, above the 50,000/s that learning
adds. With 50,000 short flows learned per second the table settles at about
50,000 x 1.86 = 93,000 entries (71%), below the 94.6% at which learns start to fail.
A longer flow lifetime raises this, and ``AGE_LIMIT`` can be lowered to compensate.

Its SRAM cost is at most three words and six cycles per visit, 2.95 M cycles/s at the
reset tick. Because the read and the write of one visit are issued with nothing in
between, the only interleaving with a policer read-modify-write of the same meter
word is the sweep falling between the policer's read and write. The policer's write
then overwrites the sweep's age with zero, which is correct because the flow was
active.

Quarantine
----------

A lookup issued before an invalidation lands can still hit, and its policer write-back
of word 3 can arrive afterwards. Such a write must never land on a new flow. The
quarantine count in word 0 keeps an invalidated entry out of use for exactly two
sweep visits, so a learn can reuse it no earlier than ``2 x T_sweep`` (533 ms) after
the invalidation. A policer write-back arrives within the pipeline time of its lookup
(microseconds, bounded even with SRAM errors because every request completes), so
it always lands in quarantine, where it only rewrites a meter word that the next learn
overwrites first. The policers never write word 0, so they cannot shorten the
quarantine. Software that removes an entry writes word 0 as ``{0, 2'b00, 33'd2}`` for
the same reason. The slow path's own moves need no quarantine, because the bucket
freeze guarantees that no event of the moved flow is in lookup or policing.

Two-rate three-color meter
--------------------------

The policer implements a color-blind two-rate three-color marker in the manner of
RFC 2698. The 33-bit meter state of word 3 is:

.. list-table::
   :header-rows: 1

   * - Bits of word 3
     - Field
   * - 35:33
     - idle age (ageing sweep)
   * - 32:22
     - ``ts``, tick of the last update, 11 bits
   * - 21:11
     - ``tc``, committed bucket level in units, 11 bits
   * - 10:0
     - ``tp``, peak bucket level in units, 11 bits

A profile holds a unit shift ``s`` (a unit is ``2^s`` bytes, ``s`` 0 to 10), the
increments ``cir_inc`` and ``pir_inc`` in units per tick (1 to 2,047), and the bucket
sizes ``cbs`` and ``pbs`` in units (1 to 2,047). A tick is ``2^TICK_SHIFT``
``event_clk`` cycles, 262.144 us at the reset value. The policer meters a frame at
its arrival, not at the time it is policed. ``now`` is the tick of ``BASE_ARRIVAL``,
the ``event_clk`` time at which the aggregator read the frame's first word, modulo
2,048. For a frame of ``L`` bytes (FCS removed) the policer charges
``n = ceil((L + 4) / 2^s)`` units and computes:

.. code-block:: text

   if age >= 2:  tc' = cbs, tp' = pbs
   else:         e = (now - ts) mod 2048
                 tc' = min(cbs, tc + cir_inc * e), tp' = min(pbs, tp + pir_inc * e)
   if tp' < n:       red,    no tokens taken
   else if tc' < n:  yellow, tp' = tp' - n
   else:             green,  tp' = tp' - n, tc' = tc' - n
   write back {age 0, ts = now, tc', tp'}

The timestamp advances only by whole ticks, so no credit is lost between updates. A
learn writes the meter word with age 0, ``ts`` of the current tick and both buckets
full.

Metering at arrival makes a frame's colour depend only on when it reached the
gateway, not on how long it queued or detoured, so a detoured frame and its held
followers are charged as they arrived on the wire. The dispatch carries the
low 20 bits of the arrival (16.8 ms), and the policer takes the full time whose low 20
bits equal them and which lies within 2^19 cycles (8.4 ms) of its own cycle
counter. Every event is policed within the 1 ms detour timeout plus its pipeline
time, so the extension is exact. ``now`` is bits ``TICK_SHIFT + 10`` to
``TICK_SHIFT`` of the full time.

The events of one flow are policed one at a time and in arrival order, so ``now``
never falls below the ``ts`` of the word, with one exception. A learn writes ``ts`` of
the learn time, which is later than the arrival of the detoured frame and its held
followers. For the first of those frames ``(now - ts) mod 2048`` is either zero or
wraps to nearly 2,048 ticks, and in both cases both buckets stay full, which is the
state the learn wrote.

.. list-table:: Ranges at the reset tick (262.144 us)
   :header-rows: 1

   * - Quantity
     - Value
   * - Rate
     - ``inc x 2^s / tick``, step 3,815 B/s (30.5 kbit/s) at ``s`` = 0, up to
       8.0 GB/s. Line rate (125 MB/s) is ``s`` = 5, ``inc`` = 1,024, in steps of 0.1%.
   * - Burst
     - up to 2,047 x 2^s bytes, 2.1 MB at ``s`` = 10
   * - Length granularity
     - a frame is charged in whole units, at most ``2^s - 1`` bytes over
   * - Timestamp
     - 11 bits of ticks, wrapping every 2,048 ticks (537 ms)

Two rules keep the meter exact across idle periods, and the profile writer must keep
them:

* ``cbs >= cir_inc + ceil(1,526 / 2^s)`` and the same for ``pbs``, so one tick's credit
  and one maximum frame fit in the bucket.
* ``cbs <= 960 x cir_inc`` and ``pbs <= 960 x pir_inc``, so an empty bucket fills
  within 960 ticks, less than any sweep period (at least 992 ticks).

Idle timestamps are handled with the idle age, which the sweep raises once per
``T_sweep``. With age 0 no visit has happened since the last update, so the idle time
is below ``T_sweep``. With age 1 exactly one visit has happened, so it is below
``2 x T_sweep`` (at most 2,044 ticks), and ``(now - ts) mod 2048`` is the exact idle
time. With age 2 or more at least one whole sweep period has passed, which is longer
than the fill time, so both buckets are full. A profile that breaks the second rule
is not refused. Its buckets are then refilled early after idle periods between 960
ticks and its fill time. The timestamp never needs more than 11 bits because an
entry idle for ``AGE_LIMIT + 1`` periods is removed.

The policer reads the meter word itself and does not use a copy from the lookup, so
a flow at 64-byte line rate, whose events reach the policer 42 cycles apart, never
works on a stale word. Atomic dispatch per entry keeps one read-modify-write of an
entry in flight.

Subscriber meters
-----------------

The upgrade image chains every flow meter into a subscriber meter. A subscriber is a
two-rate three-color meter with its own profile, state and counters, held on chip
because the flow table takes the whole SRAM. There are 4,096 subscribers, numbered 0
to 4,095. The golden image has none of this, and its policing stage ends at the flow
meter.

Binding
~~~~~~~

A flow finds its subscriber through its action. The binding table has one entry per
action index (4,096), each a bound bit and a 12-bit subscriber number, and an event is
metered on subscriber ``BIND[a]`` when the entry of its ``LR_ACTION`` ``a`` is bound.
Every flow that uses action ``a`` is therefore metered on the same subscriber, and a
flow that must change subscriber alone is given an action index of its own. An event
whose action is not bound passes the second policing pass unmetered. It keeps the
colour of its flow meter and is not counted in any subscriber counter or in the
subscriber colour statistics. Frames of class OTHER take their port's default action
with ``LR_STATUS`` DEFAULT. They and re-injected events with ``LR_STATUS`` DEFAULT are
never policed and never reach a subscriber, whatever the binding of their action.

The management controller writes a binding with one register write (``SUB_BIND`` in
:doc:`interface`), so an entry is never seen half-written. The write may come at any
time, in traffic. It applies to every event whose binding is read after the write has
been acknowledged, and an event already past its binding read keeps the subscriber it
read. Because every policed event passes the second policing queue in order, whether
it is metered or not, a change of binding never reorders a flow (:doc:`spec_scheduler`,
Second policing pass).

The subscriber policing switch (``SUB_CONTROL`` bit 0) turns every binding off at
once. With the switch clear, events still pass the second policing queue and the
subscriber policer, unmetered, in the same order. The switch is read with the binding,
so it too applies per event, and it may be set and cleared in traffic. It is clear
after configuration and after an ``event_clk`` reset, while the binding table,
profiles, states and counters are kept through every reset.

Colour-aware chaining
~~~~~~~~~~~~~~~~~~~~~

The flow meter is colour-blind as before, and its colour is the input colour of the
subscriber meter, which works in the colour-aware mode of RFC 2698 (A Two Rate Three
Color Marker, section 3, Metering). A flow on profile 0 is unmetered and hands on
green. The subscriber meter uses the units, tick and arrival time of the flow meter
(Two-rate three-color meter above) on its own profile and state.

Unlike the frames of one flow, the frames of one subscriber are not metered in
arrival order. They come from several flows and ports, and frames of other buckets
may overtake each other, so a frame can reach the subscriber meter after a frame that
arrived a tick later, and a re-injected frame can carry an arrival up to the detour
timeout old. The subscriber's ``ts`` therefore has 12 bits, ``now`` is bits
``TICK_SHIFT + 11`` to ``TICK_SHIFT`` of the full arrival time, and a frame whose
arrival tick lies behind ``ts`` is metered without refill and leaves ``ts`` as it is:

.. code-block:: text

   d = (now - ts) mod 4096
   if age >= 2:          tc' = cbs, tp' = pbs, ts' = now
   else if d >= 2048:    tc' = tc,  tp' = tp,  ts' = ts       (late frame)
   else:                 tc' = min(cbs, tc + cir_inc * d), tp' = min(pbs, tp + pir_inc * d), ts' = now
   if input red, or tp' < n:          red,    no tokens taken
   else if input yellow, or tc' < n:  yellow, tp' = tp' - n
   else:                              green,  tp' = tp' - n, tc' = tc' - n
   write back {age 0, ts', tc', tp'}

An idle time with age 1 is below ``2 x T_sweep``, at most 2,044 ticks, so a frame
that is idle-late and one that arrived out of order are never confused. A late frame
takes its tokens from the levels as they stand, so a subscriber never gains credit
from the order in which its frames arrive.

A frame takes tokens at each level according to the colour that level gives it. A
green frame at the flow level takes committed and peak tokens there, and at the
subscriber level it takes both, only peak tokens, or none, as the subscriber meter
colours it green, yellow or red. A yellow frame takes flow peak tokens and at most
subscriber peak tokens. A red frame takes no tokens at either level. Tokens that a
frame took at the flow level are not returned when the subscriber level colours it
red. That is a choice of this design, which keeps each meter a plain
read-modify-write of its own state.

The final colour is the subscriber meter's colour. It replaces the flow colour in the
event record, so the rewrite stage sees it. Red frames are handled with the red drop
bit of each level:

.. list-table::
   :header-rows: 1

   * - Flow colour
     - Flow red drop
     - Subscriber colour
     - Subscriber red drop
     - Outcome
   * - red
     - set
     - (not metered)
     - any
     - dropped at the first pass as ``ST_DROP_METER_RED``, never reaches the
       subscriber, not counted there
   * - red
     - clear
     - red
     - set
     - dropped at the second pass as ``ST_DROP_SUBSCRIBER_RED``, counted as dropped
   * - red
     - clear
     - red
     - clear
     - forwarded red, counted as forwarded
   * - green or yellow
     - any
     - red
     - set
     - dropped at the second pass as ``ST_DROP_SUBSCRIBER_RED``, counted as dropped
   * - green or yellow
     - any
     - green, yellow or red
     - clear (or not red)
     - forwarded with the subscriber colour, counted as forwarded

Subscriber profile and state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A subscriber profile has the fields of a flow meter profile (unit shift ``s``,
``cir_inc``, ``pir_inc``, ``cbs`` and ``pbs``, with the same ranges and the same two
rules on bucket sizes) and its own red drop bit, 49 bits in all. The state is
``age`` (two bits), ``ts`` (12 bits), ``tc`` and ``tp``, 36 bits. A unit shift above
10 is taken as 10.

The management controller stages the profile fields in registers and commits them
with one write (``SUB_UNIT``). The commit passes the subscriber policer's pipeline like
an event of that subscriber, under the same interlock, and writes the whole profile in
one table write together with the state at age 3, so its next frame finds both
buckets full. A
policer therefore never reads half a profile, and a profile written in traffic
applies to every frame whose profile read comes after the commit. After configuration
every profile and state is zero, so a subscriber must be given its profile before a
binding names it. A bound subscriber with a zero profile marks every frame red.

A subscriber sweep raises the idle age as the ageing sweep does for flow meters, so
that the 12-bit ``ts`` of an idle subscriber never wraps unseen. It visits one
subscriber every ``2^(TICK_SHIFT-2) - 32`` ``event_clk`` cycles, so each subscriber
once per ``4,096 x (2^(TICK_SHIFT-2) - 32)`` cycles, which equals the flow sweep
period ``T_sweep`` (992 to 1,022 ticks). The age saturates at 3, and the meter treats
an age of 2 or more as both buckets full, for the reasons given for the flow meter.
A visit reads and writes the state through the subscriber policer's own pipeline, in
order with the events, so a visit and a frame of one subscriber never overlap. A
visit that has waited four cycles for a free cycle takes the next one by holding back
an event for a cycle, so a visit is never late by more than a few cycles.

An ``event_clk`` reset restarts the sweep and the cycle counter that gives the
arrival times, so the kept ages and timestamps no longer bound the idle time. After
the reset a restart pass therefore writes age 3 to every subscriber, one a cycle
through the pipeline (4,096 cycles, 65.5 us), and until the pass has passed
subscriber ``i`` an event of subscriber ``i`` is metered as if its age were 3. Every
subscriber thus starts with both buckets full after a reset, as after a profile
commit, and the sweep starts its first period when the pass ends, with subscriber 0
one visit spacing later. The pass writes age 3 whatever it finds, so a subscriber whose
frames came before the pass reached it gets a second full burst. The pass takes free
cycles of the pipeline and a cycle after four of waiting, so under load it lasts
longer than 4,096 cycles.

The binding, profile, state and counter RAMs keep their contents through every reset,
so their write ports are driven from flip-flops without an asynchronous reset, and
their write enables are gated by a copy of the reset that is asserted synchronously,
one ``event_clk`` cycle after the reset synchronizer. The last write before a reset is
therefore either whole or absent, never a write to a half-changed address.

Subscriber counters
~~~~~~~~~~~~~~~~~~~

Each subscriber counts the frames and bytes that its meter forwarded (not dropped at
the second pass) and dropped (``ST_DROP_SUBSCRIBER_RED``). The subscriber policer sends
one increment per metered frame, ``{subscriber, forwarded or dropped, bytes}``, to two
counter units, one for each kind, each a read-modify-write pipeline beside its RAM that
forwards the counts still in flight, as the statistics pipeline does, so it takes one
increment a cycle whatever the subscribers. A latching register read enters the same
stream to both units as a token, and each unit copies its counter when the token
reaches it, so the four counters of the latch hold exactly the increments sent before
the token. Bytes are frame lengths
without the FCS, as in the statistics counters. A frame is counted once, at the
second pass, and a forwarded frame that is dropped later (at the egress hand-off, for
example) stays counted as forwarded and is counted by its cause in the statistics
counters too. Unmetered events are not counted.

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Wraps after, at the highest rate of one subscriber
   * - forwarded frames, dropped frames
     - 27 bits
     - 22.5 s at 5.952 Mframe/s (64-byte frames on all four ports)
   * - forwarded bytes, dropped bytes
     - 36 bits
     - 139 s at 493.6 MB/s (1,518 bytes, FCS removed, on all four ports)

The counters wrap and are never cleared, so the management controller reads each
subscriber's counters at least once every 20 s and accumulates the differences. The
widths are set by the block RAM that is left (Resources of the upgrade, below): the
four counters of one subscriber take 126 bits. The counters are zero after
configuration and kept through every reset. An increment in flight at an
``event_clk`` reset is lost, as for the statistics counters.

Every frame metered by a subscriber also counts one increment in the statistics
block at id ``320 + 3 x input colour + subscriber colour`` (ids 320 to 328), frames
and bytes, so the colours of the second pass are seen in total. The flow meter's
colour statistics (``128 + 3 x p + colour``) are counted at the first pass as before.

Resources of the upgrade
~~~~~~~~~~~~~~~~~~~~~~~~

The subscriber tables are block RAM. A DP16KD holds 18,432 bits, and its shapes set
the count:

.. list-table::
   :header-rows: 1

   * - Table
     - Words x bits
     - Shape
     - DP16KD
   * - binding
     - 4,096 x 13
     - 2,048 x 9, two wide and two deep
     - 4
   * - profiles
     - 4,096 x 49
     - 1,024 x 18, three wide and four deep
     - 12
   * - states
     - 4,096 x 36
     - 1,024 x 18, two wide and four deep
     - 8
   * - forwarded counters
     - 4,096 x 63
     - 2,048 x 9, seven wide and two deep
     - 14
   * - dropped counters
     - 4,096 x 63
     - 2,048 x 9, seven wide and two deep
     - 14
   * - total
     -
     -
     - 52

Release 1.1 uses 141 of the 208 DP16KD, so the upgrade image uses 193 (92.8%). The
engines region has 48 block RAM sites, of which Release 1.1 uses 10, so the binding,
profiles, states and forwarded counters (38) fill it. The dropped counters go to the
band, which has 14 of its 42 sites free, and are updated and read through registered
ports from the subscriber policer (:doc:`spec_floorplan`). Wider counters or a fifth
counter per subscriber would need block RAM that no region has left.

The requirements allow the policers and the scheduler to grow by a tenth of the image,
which the architecture gives as 5,370 LUTs and 15 DP16KD. The estimate is about 1,500
LUTs for the subscriber policer (binding read, a parallel refill multiplier, the colour
decision, the interlock, two counter units and the register block) and about 500 for
the scheduler (the second queue, its dispatch, a seventh source of the arbitration point
and one more reservation counter). The figures as built are in :doc:`unit_resources`.

The block RAM bar is not met. With its own profile (49 bits), state (36 bits) and four
counters (126 bits) for each of the 4,096 subscribers, and a binding of 13 bits per
action, the tables need at least 4,096 x 224 = 917,504 bits, 49.8 DP16KD, before any
shape is counted, and the 52 DP16KD of the table above are what the design uses.
Synthesis is checked to map the subscriber tables to exactly those shapes. Only the
state must be kept per subscriber. It takes 8 DP16KD and the binding 3 to 4, so tables
that share a pool of profiles and counters among the subscribers could stay within the
bar.
