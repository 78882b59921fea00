Limits of new flows at the reset B_SLOW
=======================================

The limits that the operation page (``doc/operation.rst``, Limitations) gives a user
were checked against the specification, the RTL and five stand-in runs on commit
1b9e0f8 (RTL of cacd526).

Arithmetic
----------

``sched_egress.v`` counts a frame from the slow path as ``max(L, 60) + 24`` byte times
with ``L`` the event length without FCS, plus 4 for a VLAN push and less 4 for a pop,
and drops it as ``ST_DROP_EGRESS_LATE`` when the backlog ahead plus that exceeds
``B_SLOW``. At 475 and an idle egress that passes frames up to 455 bytes with FCS, as
the latency specification says, but 451 with a push and 459 with a pop, which it did
not say. A 1,200-byte QUIC Initial is a 1,246-byte frame and is never forwarded.

The hold window is judged at the lookup release, 187 cycles (2.99 us) after the miss.
A flow's frames at line rate are ``(L + 20) x 8 ns`` apart, so a frame of 354 bytes or
more with FCS is never held, and a flow of such frames loses every frame of the learn
as ``ST_DROP_HOLD_WINDOW``. A held frame arrives after the first, so its reception
overlaps the learn, and its age at the hand-off is the learn time plus the pipeline on
either side of it, not plus its own reception. The held frames are then dropped by the
29.0 us deadline when the learn takes longer than about 29 - 2 - 0.7 (the first
frame's wire time) = 26 us. A bound that adds the held frame's own reception gives
about 20 us for frames of 600 to 700 bytes and 15 us for 1,522-byte frames, but such
frames are never held, and for the 64 to 350-byte frames that are, the reception is
already inside the learn time.

Runs
----

``tests/cases/top/hold_window.json`` with the stand-in's answer for flow ``n0``
(64-byte frames at line rate from port 0 to an idle port 1) set to 24 to 28 us and for
``n2`` (1,518-byte frames, port 2 to 3) to 13 and 17 us, each run with
``tb/top/run_cases.py --only`` from a copy of the case under another name. The copies
were not kept, because the model accepts 0 to 5 late drops in all of them and so
checks nothing that ``hold_window`` does not. Every run passed the comparator.

.. list-table::
   :header-rows: 1

   * - ``n0`` answer (us)
     - ``ST_DROP_HOLD_WINDOW`` port 0
     - ``ST_DROP_EGRESS_LATE`` port 1
     - ``n0`` frames sent of 100
   * - 24
     - 32
     - 0
     - 68
   * - 25
     - 33
     - 0
     - 67
   * - 26
     - 34
     - 1
     - 65
   * - 27
     - 36
     - 3
     - 61
   * - 28
     - 38
     - 5
     - 57

``n2`` lost its first frame as ``ST_DROP_EGRESS_LATE`` and its second as
``ST_DROP_HOLD_WINDOW`` with both answers, and sent the other six.

Not checked
-----------

The runs use the stand-in, whose answer time is set directly. With the firmware no
learn took longer than 26 us in a case with a held follower, and the figure with other
traffic on the egress was not run.
