Ordered scheduler
=================

The scheduler keeps the event store, one ordered queue per stage, the sequence
tracker, the detour hold table, the reservation counters and the egress queues. All
of it runs in ``event_clk``. The event record and the worker ports are defined in
:doc:`formats`.

Admission
---------

The receive aggregator writes a frame into cells as it arrives, charging each cell
to the ingress port's share, and offers the frame for admission only after its last
byte has arrived with a good FCS. Admission needs a header window slot of that port
(16 per port) and an event entry within the port's share. Each cycle the arbitration
point takes a forwarded or re-injected event first and otherwise admits one ingress
event, round robin over the ports. A frame that finds no cell, no event entry or no
header slot is dropped and counted against its ingress port, and its cells and slot
are freed.

.. list-table:: Shares
   :header-rows: 1

   * - Resource
     - Per ingress port
     - Kept for the slow path
     - Derivation
   * - Event entries
     - 120
     - 32
     - 4 x 120 + 32 = 512. An entry is held from admission until its frame is
       streamed into the transmit FIFO, and a frame that would leave after its 30 us
       is dropped at the hand-off, so a port at 64-byte line rate holds about
       1.488 x 30 = 44.6 entries. 120 leaves room for a stalled pipeline and keeps
       the other ports' entries when one port's frames back up.
   * - Cells (64 bytes)
     - 376
     - 32
     - 4 x 376 + 32 = 1,536. A 1,518-byte frame (FCS removed) takes 24 cells, so
       a share holds 15.7 maximum frames. Within 30 us a port receives at most
       3,750 byte times, which takes at most 2 cells per 85 byte times
       (65-byte frames), 89 cells.
   * - Header window slots
     - 16
     - none
     - one per frame from admission to parse completion
   * - Slow-path queue slots
     - 16 per pair
     - none
     - one per detour, so a flood of new flows on one pair cannot take the other
       pair's learning
   * - Held events
     - 16 per pair
     - none
     - two new line-rate flows per pair each hold at most ceil(3 / 0.672) = 5

Order
-----

Every event carries an order key. In the parse stage the key is the ingress port.
From parse completion onwards it is the order bucket of :doc:`formats` (pair bit and
9-bit hash, 1,024 buckets), so no bucket spans both pairs. Each stage releases the
events of one key in the order in which they entered the stage, whatever order its
workers finish in. A completion that is not at the head of its key waits in the
tracker until every earlier event of the key has left the stage. Events of different
keys are never ordered against each other and may overtake. A frame of class OTHER
takes the key of its ingress port with every other field zero, so the OTHER frames of
one port share one bucket and keep their order.

The sequence tracker keeps, per ordered stage and key, the list of events in entry
order. Heads and tails are in separate tables, so an append and a release in the same
cycle never compete for one table port. Its pipeline is described below (Sequence
tracker).

Policing is atomic per flow entry. The scheduler dispatches a policing event only when
no event with the same ``LR_ENTRY`` is in a policer, counting an event from its
dispatch until its meter write-back has been issued, so the meter read-modify-write of
one entry is never in flight twice. Frames of class OTHER, which take their port's
default action with ``LR_STATUS`` DEFAULT, skip lookup and policing. A re-injected event
with ``LR_STATUS`` DEFAULT has no entry, and passes the policing stage without a meter
read or write and without taking an entry lock. A policer serving an action with meter profile 0 writes the meter word with
age 0 and zero state without reading it, so an unmetered flow still clears its idle
age.

Sequence tracker
~~~~~~~~~~~~~~~~

Every key numbers the events that enter a stage with 9-bit sequence numbers. The
tracker of one stage holds the tables below, each a RAM whose read returns the word as
it was before the writes of the same cycle.

.. list-table::
   :header-rows: 1

   * - Table
     - Word
     - Written by
     - Read by
   * - tail
     - last event of the key and its number
     - append, second cycle
     - append, first cycle
   * - tail copy
     - number of the last event of the key
     - append, second cycle
     - release, when a completion moves to the decision
   * - head
     - number of the next event of the key to leave
     - release
     - release, when a completion moves to the decision
   * - head copy
     - same as head
     - release
     - append, first cycle
   * - stamp
     - key and number of the event
     - append, second cycle
     - release, when a completion leaves the completion FIFO
   * - next
     - next event of the same key
     - append, second cycle (the link from the previous tail)
     - release, decision and chain
   * - done
     - the event completed ahead of its turn
     - release, decision (set) and chain (clear)
     - release, chain

An append takes two cycles. It reads the tail and the head copy, numbers the event one
above the tail, and then writes the tail, the tail copy and the stamp and, when the
previous tail is still waiting (its number is not below the head copy), the next
pointer of the previous tail. A completion reads its stamp and then the head and the
tail copy of its key. If its number equals the head, the event is released, and the
chain releases the done events behind it by their next pointers, as far as the tail
that the completion read. Otherwise the decision sets its done flag.

The tracker keeps these rules:

* The tail read has a write-to-read bypass. An append in the cycle after an append of
  the same key takes the tail from the previous append.
* The head read of the release side has a write-to-read bypass. A completion that
  reads the head in the cycle the release side writes it takes the written value.
  Without it the event is parked as done and never released.
* The head copy read by the append side needs no bypass. A stale head only makes the
  append write a next pointer into an event that has just been released, and that
  pointer is never read.
* The tail copy read by the release side needs no bypass. A completion that reads it
  in the cycle an append writes it misses that append, so the chain stops one event
  short, and the new event is released by its own completion, which is behind it in
  the completion FIFO.
* A list that goes from empty to one event in the cycle of a release needs no
  append-to-release bypass, because the release side compares the event's number with
  the head instead of testing the list for emptiness.
* A completion may come in the cycle after its append but never in the same cycle.
* The chain clears the done flag of every event it releases, and the decision sets it
  only for an event that is not at the head, so a reused event index carries no stale
  flag. The chain stops at the tail it read and does not follow that event's next
  pointer.
* The tail word after reset (number all ones) is never linked from.
* Fewer than 256 events of one key may be in a stage at once, which every stage
  capacity meets.

Reservation
-----------

Each stage queue has a fixed capacity and a counter of the events queued in it and
the slots reserved in it. A worker is given an event only after a slot has been
reserved in the queue its result enters next: parse in lookup, lookup in policing,
policing in rewrite (in the second policing queue in the upgrade build). The event
leaves its stage's counter when its dispatch starts, so an event being dispatched or
in a worker holds exactly one slot, the one it reserved in the next queue, and at
completion that reservation becomes occupancy. A drop at completion releases the
reserved slot. The counter takes its changes a cycle late and refuses a reservation
while fewer free slots remain than reservations can be made in one cycle, so a queue
of 64 can read 62 or 63 when no more is taken. Every drop, wherever it happens, frees exactly the
slot that the event holds at that moment, and a detoured or held event keeps its
policing reservation until it enters the policing queue or is dropped.

.. list-table:: Stage queues
   :header-rows: 1

   * - Queue
     - Capacity
     - Reserved by
   * - Parse
     - 16 per ingress port (the header slots)
     - admission
   * - Lookup
     - 64
     - parse dispatch
   * - Policing
     - 128
     - lookup dispatch, kept by detoured and held events
   * - Second policing (upgrade)
     - 64
     - policing dispatch
   * - Rewrite
     - 64
     - policing dispatch (second policing dispatch in the upgrade)
   * - Slow path
     - 32 (16 per pair)
     - a miss, a punt or an ARP or management frame at its completion

The policing capacity covers 4 lookup engines with 4 lookups each in flight, 32
detoured events, 2 x 16 held events and 48 queued for the two policers. A lookup miss
takes a free slow-path slot of its pair and keeps its policing reservation through the
detour, so a re-injection always finds room. With no free slow-path slot the miss is
dropped and counted (``ST_DROP_SLOW_FULL``) at its release from lookup. A slow-path
slot and the hold entry of its detour are one resource, which is freed when the hold
entry retires, not when the core answers. The slow path reserves an event entry,
its cells and an egress slot before it originates a frame.

The stage graph is acyclic (parse, lookup, policing, rewrite, egress, with the slow
path returning only into policing, and the second policing pass between policing and
rewrite in the upgrade) and every dispatched event holds its next slot, so no queue
waits on itself. The egress queues are not reserved (see below), so a slow or
oversubscribed egress never backs up the shared stage queues.

Detours and the hold table
--------------------------

A lookup miss leaves the lookup stage's order into the slow path, and its exact flow
key enters the detour hold table. The table has one entry per slow-path queue slot
(32). An entry records the key, the time ``t0`` at which the detour began, the result
and entry address that the slow path returns, and an ordered list of held events.

The hold table is consulted when the lookup tracker releases an event, so in bucket
order, and a miss leaves the order at that release. The hold window may be judged at
lookup completion or at the release, because it only chooses between holding and
dropping. An entry passes through the states below, and an event of the same exact
key released from lookup is treated according to the state of the entry.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - An event of the key released from lookup
   * - none
     - no live entry for the key
     - a hit enters policing, a miss starts a detour or is dropped
       (``ST_DROP_SLOW_FULL``)
   * - open
     - detour running, within ``t0 + HOLD_WINDOW`` (3 us, 187 cycles)
     - joins the tail of the held list, hit or miss, while its pair has fewer than 16
       held events, otherwise it is dropped (``ST_DROP_HOLD_WINDOW``)
   * - closed
     - detour running, window over
     - dropped (``ST_DROP_HOLD_WINDOW``)
   * - releasing
     - detoured event re-injected, held events still moving to policing
     - joins the tail of the held list as in open
   * - done
     - every held event has entered policing, retirement pending
     - a hit enters policing with its own result, a miss with the returned result
   * - dropped
     - the detour ended in a drop, retirement pending
     - dropped (``ST_DROP_SLOW_PATH``)

* When the slow path re-injects the detoured event with its lookup result, the event
  enters the policing queue and the held events follow it in order. Held events enter
  policing with the returned result and entry address, never with their own lookup
  result. They are not moved while their bucket is frozen. The entry becomes done when
  its last held event has entered the policing queue.
* When the slow path drops the detoured event, or its detour outlives
  ``DETOUR_TIMEOUT`` (1 ms), or its core is reset, the held events are dropped with it
  and counted (``ST_DROP_SLOW_PATH``), and the entry becomes dropped.
* Events of other flows are never held. Frames that the slow path consumes (ARP,
  management) leave the order at their detour and create no hold entry.

The hold table looks for timed-out detours with a sweep that visits one entry a cycle,
so each of the 32 entries once every 32 cycles. The sweep finds an unanswered detour 0
to 31 cycles after ``t0 + DETOUR_TIMEOUT``, and its drop frees the event's cells 11
cycles after that, so the cells are freed from ``DETOUR_TIMEOUT + 11`` to
``DETOUR_TIMEOUT + 42`` cycles after ``t0`` while the hold engine has no other work. The
sweep waits on an entry whose timeout or retirement the engine has not yet taken, and
the engine serves lookup releases, slow-path answers, core resets and emissions of held
events first, so each of those jobs that is waiting delays the drop by its own length.
A detour is never dropped before ``t0 + DETOUR_TIMEOUT``. Checking all 32 entries in
every cycle would make the drop exact only for an idle engine, at the cost of 32
comparators of 20 bits, so the tolerance is kept instead.

The sweep treats a detour that is still queued for the slow path, or shown to it on
``sp_req``, like one that a core holds. When it finds the shown detour timed out,
``sp_req_valid`` falls at the end of that cycle without ``sp_req_ready``, before the
engine takes the timeout, and the detour is not shown again. A core that takes the
detour in that same cycle holds it as if it had timed out on that core: its record is
cancelled and the event index stays allocated until the core's verdict or reset. The
cells are freed within the same window, and a detour is never taken after its drop has
started.

Parse completion with status PUNT (ARP or management) and rewrite completion with
status PUNT also detour to the slow path, with reasons ARP, MGMT and PUNT. Rewrite
returns PUNT for a punt verdict and for TTL expiry, an IPv4 frame whose action
decrements TTL and whose TTL is 1 or less. Such a detour takes a slow-path slot of its
pair (``ST_DROP_SLOW_FULL`` when none is free), counts ``ST_SLOW_DETOUR`` and creates
no hold entry. For an expiring TTL the slow path may originate an ICMP time exceeded
message, and it then drops or consumes the event, so an expired frame is never
forwarded.

An entry retires when its detour has ended (done or dropped), the learn write that
the slow path made for it has completed in the SRAM controller, and every lookup that
was dispatched before that completion has been released from lookup. The SRAM
controller reports the write completion separately from the re-injection, tagged with
the core. Each word-0 write accepted from a core whose record holds a detour joins an
in-order queue of 16 places (the controller's outstanding limit) with that detour's
hold entry, and its completion removes it, so an entry with two writes waits for both
and a write that ends with an SRAM error still retires it. A write from a core that
holds only a freeze (a relocation copy) belongs to no entry. A detour that ends
without a learn write retires as soon as it has ended. A lookup that read the
slot just before the write landed therefore finds the entry still live and is held or
takes the returned result, instead of starting a second detour for the flow, and this
holds also when the core is reset after its write landed.

The event domain keeps a record per core: empty, holds an event (and which), or
cancelled. A core takes a new detour only with an empty record.

* A core reset drops the event that the core holds with its held frames and frees
  their entries, cells, slots and reservations, and empties the record.
* A detour timeout drops the event and its held frames in the same way and marks the
  core's record cancelled. The cancelled core gets no new event until its verdict for
  the old one has arrived and been discarded, or until it is reset. Because a verdict
  carries only the event index, the index of the timed-out event stays allocated until
  then, so a new detour under the same index cannot take the stale verdict.
* A verdict carries its core (``sp_rsp_core``), and a verdict from a core whose record
  does not hold that event is discarded. The learn port (SRAM requester 6) takes a
  write only from a core whose record holds a detour or that holds an acknowledged
  freeze (``learn_open``), so the late learn of a timed-out core is answered with an
  error and never written. The learn port judges the write as it enters the
  engines and reports it a cycle later, and the scheduler matches it against the
  records of the cycle in which it was judged. The shell hands a verdict over only
  after the core's writes have left it, so the verdict never closes the gate on them. Any other message that a record does not expect is an error.
* Verdicts and originated frames enter the scheduler through slices of two places.
  While a verdict waits in its slice the scheduler offers no detour, because the
  shell counts the core's record as empty once the verdict has left it. A detour
  already shown is hidden then (``sp_req_valid`` low) and shown again with the same
  payload when the slice empties, unless it has timed out meanwhile, so this is not
  a withdrawal. A verdict of
  a core that is seen in reset while it waits there is discarded.

Bucket freeze
-------------

Before the slow path moves or replaces a flow entry, it requests a freeze of that
flow's order bucket (``sp_freeze_*``). The scheduler then stops dispatching lookups of
the bucket, holds re-injections and held events of the bucket at the slow-path return,
and lets the events of the bucket already dispatched to lookup or queued for policing
finish. It acknowledges once no event of the bucket is dispatched to lookup (in an
engine or waiting in the tracker), queued for policing or in a policer. Events queued
for lookup are not counted, because they cannot be dispatched while the bucket is
frozen, and waiting for them would deadlock the freeze.

After the acknowledgement the slow path copies the entry to its new place with the
signature word written last, invalidates the old entry, waits for the write
completions and releases the freeze (``sp_thaw_*``). Each core holds at most one
freeze. A bucket stays frozen while any core's freeze names it.

A reset of the core (``sp_core_reset``) releases its freeze at once, also while the
freeze is still draining. A drain that was started keeps going and is acknowledged when
it ends, because the slow path keeps its request up until it is answered. That
acknowledgement holds nothing, so it opens no learn writes for the core and needs no
thaw, and a thaw that follows it is ignored.

The slow path never moves an entry whose exact key has a live hold entry, in any state.
A re-injection carries the entry address of the learn, so a move between the learn and
the re-injection would leave that address stale even if the re-injection waited for
the thaw. No hold entry can be created for a key once its entry is in the table, so
the check is made once, when the freeze is acknowledged. The freeze request names
only the bucket, and a hold entry that has been re-injected and waits to retire is not
visible to the firmware, so how the slow path makes this check is not yet specified.

A freeze must be released within 1 us of its acknowledgement, which the copy (one
meter word read and five writes) meets with the key and action words read before the
freeze. A freeze still held after ``FREEZE_TIMEOUT`` (10 us) is released by the
scheduler and counted. The moved flow then keeps a valid copy, because the old entry
is invalidated only after the new signature word is written, but one meter update can
be lost.

Second policing pass
--------------------

The upgrade image adds a stage between policing and rewrite, served by the subscriber
policer (:doc:`spec_flow`, Subscriber meters). Every event released from policing with
status OK enters the second policing queue, whether its action is bound to a subscriber
or not and whether the subscriber policing switch is set or not. That includes a
re-injected event whose lookup result the slow path returned as DEFAULT (a learn that
failed or learning turned off), because every re-injection passes the policing stage.
Only frames of class OTHER, which take their port's default action at parse
completion, skip both passes. So a frame on the fast path makes six enqueues at the
arbitration point instead of five, and no event of a flow can leave policing by a
shorter way than another event of the same flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Golden image
     - Upgrade image
   * - policing dispatch reserves
     - a rewrite slot
     - a second policing slot
   * - policing release, OK
     - enters rewrite
     - enters the second policing queue
   * - policing release, DROP or ERROR
     - dropped, frees its rewrite slot
     - dropped, frees its second policing slot
   * - second policing dispatch reserves
     -
     - a rewrite slot
   * - second policing release, OK
     -
     - enters rewrite
   * - second policing release, DROP
     -
     - dropped as ``ST_DROP_SUBSCRIBER_RED``, frees its rewrite slot

A detoured or held event keeps its policing reservation as before and re-enters at the
policing queue, so a re-injected event takes the rest of the chain from there: its
policing dispatch reserves the second pass and its second pass reserves rewrite. No
event waits for a slot that it holds itself, and the stage graph stays acyclic.

The second stage has one worker. The queue is dispatched in entry order, the worker
completes in dispatch order and every completion is released at once, so the stage
releases its events in the order in which they entered it. That keeps the order of
every bucket, and a flow whose binding changes in traffic cannot overtake itself,
because its metered and unmetered events pass the same queue and worker. The stage
therefore needs no sequence tracker. A second worker would need one, with its own head
and tail tables.

Dispatch is atomic per subscriber. The subscriber policer reads a subscriber's state
and counters in one pipeline stage and writes them back a fixed number of cycles later.
An event whose subscriber has an earlier event between those two points waits before
the read until that write-back, and the events behind it wait too, so the
read-modify-writes of one subscriber are done one at a time, in dispatch order, each
on the state that the one before wrote. Events of other subscribers and unmetered
events go through at one a cycle. One subscriber takes at most one event every four
cycles (15.6 M/s), above the 5.95 M/s of all four ports, and the stage's dispatch
takes one event every four cycles in any case, as the dispatches of policing and
rewrite do. A profile commit, a sweep visit and the restart pass after a reset pass
the same pipeline and interlock as events, so none of them falls between the read and
the write-back of an event of the same subscriber.

The worker ports follow :doc:`formats` (Stage worker ports). An event with
``LR_STATUS`` DEFAULT is dispatched to rewrite with colour green, whichever path it
took, and the rewrite engine does not use the colour. The dispatch carries the
arrival, length, action and flow colour, read from the event store, and the result is
the final colour, which is written into the event's colour section. The freeze of a
bucket does not wait for the second pass, because the subscriber meters are not in
the SRAM and a relocation cannot touch them.

Budgets of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - ``event_clk`` load
     - 5.952 x 6 + 0.2 M enqueues/s at 62.5 MHz
     - 35.9 M/s, 57.5%
   * - Tracker table load
     - one append or one release per frame and table, in each of the three ordered
       stages that have a tracker; the second pass adds none
     - 9.5% per table port
   * - Second policing queue
     - the worker takes one event a cycle, and one every four cycles for one
       subscriber, against one event every 10.5 cycles at line rate, so the queue
       holds the events in its worker and a few more; 64 places leave the policers
       never waiting for a slot
     - 64
   * - Pipeline time added
     - the dispatch read, the worker pipeline, the collector and one enqueue, about 14
       cycles at light load, budgeted as the rewrite stage is
     - 0.3 us

The pipeline time ``P`` of :doc:`spec_latency` therefore grows to 5.3 us in the upgrade
image, the 30 us bound is met with 26.8 us, and ``B_SLOW`` resets to 400 byte times
(3.2 us) there instead of 475. ``upgrade_line_rate`` measures the latency of every
frame against the 30 us bound.

Egress
------

Rewrite completion hands the event to the egress queue of the other port of its pair.
An egress queue holds the events handed to that port and not yet streamed into its
transmit FIFO. For each egress port the scheduler keeps a backlog estimate ``B`` in
byte times. A frame received with ``L`` bytes (FCS removed) adds ``max(L, 60) + 24`` at
hand-off, ``max(L, 60) + 28`` with a VLAN push and ``max(L, 60) + 20`` with a pop, and
``B`` falls by 2 every cycle (125 MB/s at 16 ns) down to zero. ``B`` is forced to zero whenever the port's queue and
transmit FIFO are empty.

At the hand-off the frame is dropped and counted, with the first matching cause:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Cause
     - Counted against
   * - 1
     - the egress link is down
     - ``ST_DROP_LINK_DOWN``
     - egress port
   * - 2
     - the queue holds ``EGRESS_LIMIT`` (64) events, or ``B`` plus the frame's own
       byte times would exceed ``EGRESS_BYTES`` (65,535)
     - ``ST_DROP_EGRESS_FULL``
     - egress port
   * - 3
     - the frame comes from the slow path (re-injected or originated) and ``B`` plus
       the frame's own byte times would exceed ``B_SLOW`` (475)
     - ``ST_DROP_EGRESS_LATE``
     - egress port
   * - 4
     - ``now - arrival + 8 x B`` in ns exceeds ``LATENCY_LIMIT`` (1,768 cycles)
     - ``ST_DROP_LATENCY``
     - egress port

The derivations of ``B_SLOW`` and ``LATENCY_LIMIT`` are in :doc:`spec_latency`. At its
reset value ``EGRESS_BYTES`` never binds before the latency rule does. The
event store, cells and stage queues are shared by both pairs, but an egress that
backs up only fills its own queue, which is bounded by ``EGRESS_LIMIT`` and by the
latency rule, so the other pair keeps forwarding.

Drop causes
-----------

Every frame that does not leave is counted once, with one of the causes below. The
counter ids are ``32 x port + number`` as in :doc:`formats`.

.. list-table::
   :header-rows: 1

   * - Number
     - Cause
     - Where
     - Port
     - Condition
   * - 0
     - ``ST_RX_GOOD``
     - aggregator
     - ingress
     - received whole and offered for admission
   * - 1
     - ``ST_RX_FCS_ERROR``
     - aggregator
     - ingress
     - bad FCS (flagged by the receive MAC)
   * - 2
     - ``ST_RX_LENGTH_ERROR``
     - aggregator
     - ingress
     - shorter than 64 or longer than 1,522 bytes
   * - 3
     - ``ST_RX_FIFO_OVERFLOW``
     - aggregator
     - ingress
     - receive FIFO full, or the frame was cut by a receive error on ``rgmii_rx_ctl``,
       a reset or a link loss mid-frame
   * - 4
     - ``ST_DROP_NO_CELL``
     - aggregator
     - ingress
     - the port's 376 cells are in use
   * - 5
     - ``ST_DROP_NO_EVENT``
     - admission
     - ingress
     - the port's 120 event entries are in use
   * - 6
     - ``ST_DROP_NO_SLOT``
     - aggregator, admission
     - ingress
     - no header slot at the frame's first word (aggregator), or the parse queue
       backed off ingress (admission)
   * - 7
     - ``ST_DROP_MALFORMED``
     - parse
     - ingress
     - malformed IPv4 header
   * - 8
     - ``ST_DROP_SRAM_ERROR``
     - lookup, policing
     - ingress
     - an SRAM request completed with error (``sram_clk`` reset)
   * - 9
     - ``ST_DROP_SLOW_FULL``
     - parse, lookup, rewrite
     - ingress
     - no free slow-path slot of the pair
   * - 10
     - ``ST_DROP_HOLD_WINDOW``
     - lookup
     - ingress
     - a follower after the 3 us window or over the pair's 16 held events
   * - 11
     - ``ST_DROP_SLOW_PATH``
     - slow path
     - ingress
     - the slow path dropped the event, its detour timed out or its core was reset,
       with its held followers
   * - 12
     - ``ST_DROP_METER_RED``
     - policing
     - ingress
     - red with red drop set
   * - 13
     - ``ST_DROP_ACTION``
     - rewrite
     - ingress
     - drop verdict
   * - 14
     - ``ST_DROP_EGRESS_FULL``
     - hand-off
     - egress
     - queue at ``EGRESS_LIMIT`` or backlog over ``EGRESS_BYTES``
   * - 15
     - ``ST_DROP_EGRESS_LATE``
     - hand-off
     - egress
     - slow-path frame over ``B_SLOW``
   * - 16
     - ``ST_DROP_LATENCY``
     - hand-off
     - egress
     - predicted to leave later than its 30 us
   * - 17
     - ``ST_DROP_LINK_DOWN``
     - hand-off, egress drain, egress editor
     - egress
     - the egress link is down
   * - 18
     - ``ST_DROP_ECC``
     - transmit MAC
     - egress
     - uncorrectable buffer word, the egress editor marks the frame and the MAC ends it
       with a bad FCS (counted instead of ``ST_TX_GOOD``)
   * - 19
     - ``ST_TX_GOOD``
     - transmit MAC
     - egress
     - sent whole with a good FCS
   * - 20
     - ``ST_TX_ABORT``
     - transmit MAC
     - egress
     - the transmit FIFO ran empty mid-frame, so the MAC ended the frame with a bad
       FCS, or a reset of ``tx_clk`` or ``event_clk`` cut the frame on the wire or
       discarded it from the transmit FIFO; one frame and no bytes each
   * - 21
     - ``ST_ECC_CORRECTED``
     - egress editor
     - egress
     - a frame sent with corrected buffer words
   * - 22
     - ``ST_SLOW_DETOUR``
     - parse, lookup, rewrite
     - ingress
     - an event given a slow-path slot
   * - 23
     - ``ST_SLOW_CONSUMED``
     - slow path
     - ingress
     - the slow path consumed the event
   * - 24
     - ``ST_SLOW_ORIGINATED``
     - slow path
     - egress
     - a frame the slow path made, at its hand-off
   * - 25
     - ``ST_DROP_TTL``
     - none
     - none
     - never counted
   * - 26
     - ``ST_DROP_SUBSCRIBER_RED``
     - second policing (upgrade)
     - ingress
     - red at the subscriber meter with the subscriber's red drop set

``ST_RX_GOOD``, ``ST_TX_GOOD``, ``ST_ECC_CORRECTED``, ``ST_SLOW_DETOUR``,
``ST_SLOW_CONSUMED`` and ``ST_SLOW_ORIGINATED`` count events that are not drops. A
frame the slow path originates has no ingress port and is counted against its egress
port.

The aggregator counts each received frame once, when its last word is taken or its
link is lost, with the first cause that applies: overflow or link loss, length, FCS,
no header slot, no cell. A frame with none of them counts ``ST_RX_GOOD`` and is
offered for admission. Every later fate (a refusal at admission, a drop in a stage or
at the hand-off, a consume, ``ST_TX_GOOD`` or ``ST_DROP_ECC``) is counted once more
for a frame counted as ``ST_RX_GOOD``. The ``ST_DROP_NO_SLOT`` count therefore mixes
frames that ``ST_RX_GOOD`` includes (admission) and frames that it does not
(aggregator).

Every frame written into a transmit FIFO is counted once by its transmit MAC, after it
has left or was lost. A frame whose FCS has left counts ``ST_TX_GOOD``, or
``ST_DROP_ECC`` when the egress editor marked it uncorrectable, both with the edited
length (the bytes written into the FIFO, before padding). A frame cut on the wire or
discarded from the FIFO counts ``ST_TX_ABORT``. A frame that had corrected buffer words
adds one ``ST_ECC_CORRECTED`` increment from the egress editor, with the number of
corrected words as its byte count. A frame dropped at the hand-off or discarded at the
egress drain adds its received length (FCS removed). A frame discarded at the drain is
counted only as ``ST_DROP_LINK_DOWN``, and so is a frame that the egress editor takes
while its port is down (the port went down after the frame left its queue), which the
editor frees without streaming it, with its received length.

Each policed frame whose action has a nonzero meter profile ``p`` counts one
increment at ``128 + 3 x p + colour`` with its length, red frames included whether
they are dropped or not. Frames on profile 0, DEFAULT re-injections and events whose
meter read failed are not counted in the colour statistics.
