Time-out of the detour shown on sp_req
======================================

In the release case ``reset_core_reload_full`` (``runs/top/2026-12-22-release-top.rst``)
every core is held in ``CORE_RESET`` for 11.9 ms, and one detour, event 347, was answered
12.16 ms after its miss, long past ``DETOUR_TIMEOUT`` (1 ms). It was the detour that the
hold table's sender was showing on ``sp_req`` when the cores stopped taking detours.

Cause
-----

The timeout sweep of ``sched_hold`` skipped the sender's slot (``sweep_open`` and the
engine's re-check ``still_open`` both excluded ``s_slot`` while the sender was busy).
The exclusion kept the sender from showing a slot that the engine had just dropped, but
it also meant that a shown detour could only end by being taken. With every core in
reset nothing took it, so that detour, its event entry and its hold slot stayed in use
for as long as the reset lasted, and the slots queued behind it could not retire either,
because a slot retires only after the sender has popped it.

Fix
---

The sweep and the engine's re-check now treat the sender's slot like any other open
slot. A slot of the sender whose timeout the sweep has found is certain to expire,
because no slot retires while the sweep waits on a found timeout, so the sender acts on
the sweep's registered result at once:

* shown on ``sp_req``: ``sp_req_valid`` falls at the end of the first cycle in which the
  sweep's result names the slot, before the engine takes the timeout job;
* still being read (``S_CHECK`` to ``S_WAIT``): a sticky flag (``s_dropped``) stops the
  offer, also in the two cycles in which the engine holds the timeout;
* taken by a core in that first cycle: the engine reads the slot's phase and core a
  cycle later, finds it on the core, and times it out there (record cancelled, event
  index kept until the verdict, ``MODE_KEEP``), as for any detour that times out on a
  core.

The slow-path shell's ``sp_req_ready`` does not depend on ``sp_req_valid`` and it takes a
detour only when both are high, so the withdrawal needs no change there. The rule is
now written in the scheduler specification (Detours and the hold table) and, from the
shell's side, in the slow-path specification (Mailbox record).

Unit tests
----------

Three tests were added to ``tests/cases/sched/slowpath.txt``, each with
``DETOUR_TIMEOUT`` at 300 and 32 detours one at a time, 13 cycles further along the
32-cycle sweep each time. The testbench now accepts the drop of a detour that was never
taken as ``ST_DROP_SLOW_PATH`` once it is ``DETOUR_TIMEOUT`` old and counts it in
``expect timeout``, fails a fall of ``sp_req_valid`` without ready before ``DETOUR_TIMEOUT`` and
any detour taken after it was withdrawn, and fails a detour still shown 512 cycles after
its time-out. The knob ``sp_meet`` holds ready low and raises it in the cycle in which
the sweep's result names the shown slot (``sp_meet 1``) or one cycle later
(``sp_meet 2``).

.. list-table::
   :header-rows: 1

   * - Test
     - Old ``sched_hold.v`` (commit cacd526)
     - Commit 70983d3
   * - ``detour_timeout_shown``: every core in reset, 32 single detours and 4 at once
     - fails: ``detour of event 0 still shown on sp_req 813 cycles after t0``, then
       later frames of the same flows dropped behind the hold slots that never retire
     - passes: 36 dropped 11 to 40 cycles after ``DETOUR_TIMEOUT``, 36 withdrawn, none
       taken
   * - ``detour_timeout_meet``: taken in the cycle the sweep finds it
     - fails: taken only by the fallback 65 cycles late, dropped 78 to 108 cycles after
       ``DETOUR_TIMEOUT``, 0 meets
     - passes: 32 meets, 32 late verdicts discarded, dropped 12 to 42 cycles after
   * - ``detour_timeout_meet_after``: ready one cycle later
     - fails: 78 to 108 cycles, 0 withdrawn
     - passes: 32 withdrawn, none taken, dropped 11 to 42 cycles after

The old results came from the same testbench with ``sched_hold.v`` of cacd526 compiled
in its place: 58 passed, 3 failed, and the result lines of the 58 older tests are the
same as with the fix. With the fix the whole list passes (``python3 tools/run_checks.py
unit --only sched``: 61 passed, 0 failed, 204 s), Verilator gives the same 61 result
lines as Icarus Verilog, and ``sched_smoke`` (2,112 checks) and ``tracker_load`` (12)
pass. A first version of the testbench read ``detour_t0`` of events that had never had
a detour, which are unknown in Icarus Verilog and zero in Verilator, and the two
simulators then counted one held follower differently in ``held_cap_burst``; the array
is now cleared at the start of every test.

Planted faults in ``tb/unit/sched/plant_faults.py``, each caught by its test:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - First error
   * - ``shown_detour_never_expires`` (the old exclusion put back)
     - ``detour_timeout_shown``
     - detour of event 0 still shown 813 cycles after t0
   * - ``shown_detour_kept`` (the shown offer never withdrawn)
     - ``detour_timeout_meet_after``
     - ``learn_open[0]`` high while its record is cancelled
   * - ``shown_detour_kept_until_taken`` (withdrawn only when the engine takes the job)
     - ``detour_timeout_meet_after``
     - ``learn_open[0]`` high while its record is cancelled
   * - ``meet_taken_as_queued`` (a detour taken in the meeting cycle timed out as queued)
     - ``detour_timeout_meet``
     - ``learn_open[0]`` high while its record is cancelled

The planted fault ``entry_handed_twice`` (the ready queue of ``sched_entries`` never
popped, so every admission takes the same event index) had been written against a text
of that line that the RTL never held, so ``plant_faults.py`` reported it as not applied
and ran the others. It now names the line as it stands, and a fault that does not match
stops the run before any simulation; the lint check of CI runs ``plant_faults.py
--check``, which was seen to fail with the old text of the fault. The full list on
d19a0e1 (``python3 tb/unit/sched/plant_faults.py``, 12 minutes)::

    FAULT entry_handed_twice CAUGHT by smoke (event index reuse): smoke (37 errors): event index 0 given to frame 23 while frame 0 still holds it (state 4)
    61 caught, 0 missed

The faults on the time-out (the four above, ``entry_handed_twice``,
``timeout_frees_index`` and ``stale_verdict_keeps_index``) were run again, 7 of 7 caught,
after the testbench's ``detour_t0`` was cleared.

Release case
------------

``make firmware`` and ``python3 tb/top/run_cases.py --release --only
reset_core_reload_full --build build/rel --jobs 1`` on the RTL of 70983d3::

    CASE reset_core_reload_full PASS 179 passed, 0 failed (sim 13594.6 us, wall 359.9 s)
    CASE smoke4state PASS no unknown control output from reset release to 60.0 us (sim 60.0 us, wall 26.7 s)
    wall time 479 s

Eight detours, two per port, timed out behind the reload (``DROP_SLOW_PATH`` 2 on each
port), and the longest miss-to-verdict time of the run is 4.98 us. The case is no longer
a listed miss.

The 36 CI cases (``python3 tools/run_checks.py --build build/ck --jobs 1 top``, among
them ``reset_core_reload``, ``reset_core_clk``, ``reset_core_domain``, ``slow_stall_arp``
and ``hold_retire_learn``) pass on the same RTL: 36 passed, 0 failed, 1,613 s.

Timing
------

The sender's next state now also depends on the sweep's result register and on a
compare of the engine's slot, on the path that an earlier run found critical (the
request queue head into the sender state). The scheduler was placed and routed out of
context with ``flow/ooc/sched_ooc.sh`` (the commands of ``runs/ooc/sched.rst``, router2,
``event_clk`` at 83 MHz, the seeds one after another):

.. list-table::
   :header-rows: 1

   * - RTL
     - LUT4
     - FF
     - Fmax (MHz, seed 1, 2, 3)
     - Worst path
   * - cacd526, before
     - 9,238
     - 5,999
     - 92.89, 88.39, 89.89
     - a tracker's done flag block RAM read into its head copy or head decision
   * - 70983d3, after
     - 9,225
     - 6,000
     - 93.50, 89.93, 86.44
     - the hold engine's probe index into the key LUT RAM (seed 1), the policing
       tracker's release queue (seed 2), rewrite dispatch valid into its arbiter (seed 3)

Every seed meets 83 MHz before and after, and no worst path runs through the sender. The
lower figure of seed 3 is a path that the change does not touch.

Not checked
-----------

The testbench models a time-out of a detour that was never taken only for a miss with
a hold entry; a punted detour (ARP, management, TTL) that times out before a core takes
it is not modelled, and no test makes one. A sender still checking or reading the slot
whose time-out is found (``s_dropped``) was seen in ``detour_timeout_shown`` with a probe
added to a copy of ``sched_hold.v`` (10 cycles in the states ``S_CHECK`` to ``S_WAIT``,
two of them while the engine held the timeout job), but no expectation counts it. Hold
timing was not analysed, and only the worst path of each seed was read. The planted
faults of ``tests/mutants.tsv`` (``make mutants``) were not run, because none of them is
on the changed lines and the check needs the baseline of a whole ``make test``.

After the merge with the registered slow-path handshakes
--------------------------------------------------------

The registered handshakes (verdicts through a slice of two places) hide the shown
detour while a verdict waits in that slice. The testbench's withdrawal check took that
as a withdrawal before ``DETOUR_TIMEOUT`` and failed ``slow_full`` and
``detour_timeout_meet``; it now ignores the cycles in which a verdict waits in the
slice, and the scheduler specification says that the detour is hidden, not withdrawn,
then. The learn port now answers a write that a core reset drops with an error and a
``learn_write_done``, so the planted fault ``learn_drop_makes_done`` (a dropped write
reported as done) has no logic left to break and leaves the list;
``learn_done_not_on_flush`` follows its line to the new tag layout.
