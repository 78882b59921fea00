Learn latency, third attempt
============================

The learn cases were profiled on the cores with the firmware of commit cacd526 (the
second attempt, as measured on 604dd9b), and the relocation path of the firmware was
then cut down. Every case ran on its own, two at a time::

    python3 tb/top/run_cases.py --release --only learn_100k --plusarg sp_profile --timeout 6000

``+sp_profile`` makes the slow-path monitor write ``profile.txt``, and
``tb/top/learn_profile.py`` folds it into the phases of each learn (verification
manual, Slow-path monitor).

Cause
-----

The bump of ``learn_100k`` at 20 to 25 us (122 learns) holds the learns that relocate
after searching one occupant. Their phases, as means from the profile on cacd526::

   bin us    count  queue  to_first  search  freeze_wait  drain  move_span  moves hashes reads
   0-5         678   0.12      2.97    1.46         0.00   0.00       0.00   0.00   0.00   1.0
   20-25       121   0.12      7.51   11.25         1.30   1.27       2.65   1.00   1.00  10.0
   30-35        48   0.12      7.41   21.11         1.29   1.27       2.63   1.00   2.00  15.0
   40-45        18   0.12      7.67   30.43         1.39   1.30       2.66   1.00   3.00  20.0

There is no fixed wait. The freeze drain is 1.25 us (median of 274 freezes), a
``CLAIM`` is answered within 6 cycles, and a learn-port read within 9 to 14 cycles of
``event_clk`` (144 ns median over 6,702 reads). With ``+sp_profile_gap=1`` the core
trace of ``freeze_relocate`` shows a one-occupant relocation as 829 retired
instructions in 992 ``core_clk`` cycles from the take to the verdict, and no stall of 6
cycles or more except the freeze. The learn that relocates issues its first search
read 7.5 us after the take, against 2.9 us for the ``CLAIM`` of a learn with a free
candidate: 4.3 us go to the signature-match checks of ``learn_other`` (65 cycles) and to
setting up the four roots (115 cycles). Each occupant then costs 8 to 10 us, nearly all
of it instructions (words 1 and 2, the key for ``HASH``, three probes, the new nodes,
about 300 instructions), and the claims, the freeze and the move about 6 us. The floor
is therefore the instruction count of the relocation on a 50 MHz rv32i core.

Change
------

The firmware's relocation path was rewritten for instruction count (commit ac47644). A
miss with no signature match and no free candidate starts the search at once and reads
the first occupant's words while the key is classified. The expansion keeps the
occupant in locals and counts the nodes in a local. The claims of the chain go ahead of
their reads, because a ``CLAIM`` waits for every earlier read. Words 1 and 2 of the
free entry at the end of the chain are written before the first freeze, so only the
meter word, word 0 and the source clear wait under it. The freeze is then held for
1.09 us at the median and 1.31 us at worst over the four cases, instead of 1.47 and
1.78 us. Overlapping the freeze drain with the claim check was tried and dropped,
because the claim check outlasted the drain and the freeze was then held for 1.7 us.

The new timing made ``reset_core_reload`` lose two learns: a verdict overtook its
core's word-0 write that waited in the learn register behind a mailbox fill, and the
learn port refused the write once the detour had ended. The shell now hands a verdict
over only after the core's last write has left the learn register (commit 954bd97, the
same line as in the change that registers the slow-path handshakes). The slow-path
unit test ``verdict_after_write`` and an assertion on every verdict were seen failing
on the shell before the change. With that line ``reset_core_reload`` still fails on
954bd97: a request withdrawn for a core that enters ``CORE_RESET`` in the cycle after
the SRAM controller's registered grant is still issued, which the scheduler's
learn-completion queue counts as a completion without a write
(``sched_hold: learn completion with no write issued`` at 151.1 us), and no detour is
taken after it. The registered handshakes close that window: with them and this
firmware, ``reset_core_reload``, ``learn``, ``freeze_relocate``, ``learn_duplicate``,
``ageing_sweep``, ``quarantine`` and ``hold_retire_learn`` pass.

Results
-------

The after figures are from commit 954bd97, the before figures from runs of cacd526,
which equal those of 604dd9b. A first run of ``learn_100k`` and ``learn_100k_85`` on
ac47644, without the verdict line, gave medians of 4.74 and 17.76 us and 99th
percentiles of 40.14 and 95.66 us.

.. list-table:: Learn latency, miss to re-injection (targets 8 and 20 us)
   :header-rows: 1

   * - Case
     - Median before, after
     - 99th percentile before, after
     - Max before, after
     - Cycles per learn, mean before, after
   * - ``learn_100k`` (71%)
     - 4.74, 4.78 us
     - 50.32, 40.62 us
     - 73.07, 58.34 us
     - 553, 497
   * - ``learn_100k_85`` (85%)
     - 20.35, 17.92 us
     - 123.25, 95.79 us
     - 188.83, 145.74 us
     - 1,292, 1,074
   * - ``learn_100k_90`` (90%, 5 ms)
     - 29.66, 24.93 us
     - 172.37, 132.67 us
     - 188.24, 144.99 us
     - 2,006, 1,624
   * - ``learn_65k`` (71%, 65,000/s)
     - 4.72, 4.77 us
     - 61.55, 49.06 us
     - 74.61, 58.70 us
     - 549, 493

Distribution of ``learn_100k`` in 5 us bins::

   before  0-5: 678  5-10: 57  15-20: 16  20-25: 122  25-30: 24  30-35: 48  35-40: 17
           40-45: 18  45-50: 9  50-55: 2  60-65: 7  70-75: 2
   after   0-5: 657  5-10: 78  15-20: 122  20-25: 38  25-30: 50  30-35: 35  35-40: 8
           40-45: 3  45-50: 3  50-55: 4  55-60: 2

A learn that searches one occupant now takes 15 to 20 us, and every further occupant
adds 6 to 7 us instead of 9 to 10. The 99th percentile at 71% fill is a search of four
or five occupants or of two moves, and 2% of the learns still take more than 35 us, so
the target of 20 us stays missed. On the instruction-level model a one-occupant learn
takes 1,133 cycles from the record to the verdict and each further occupant about 420,
against the 900 cycles that the 99th percentile leaves the firmware. Meeting the
target needs the expansion of an occupant (its words, the key, the candidates and the
probes) out of the firmware. Every learn was re-injected with its learned entry and
action, and no learn failed. The worst learn took 2,919 ``core_clk`` cycles at 71%
(3,656 before), 7,289 at 85% (9,443) and 7,252 at 90% (9,414).

New flows and drops
-------------------

The first frame of a new flow that comes back later than the hand-off's
``LATENCY_LIMIT`` is dropped as ``ST_DROP_EGRESS_LATE``, which the latency requirement
allows for slow-path frames. Every later frame of every new flow was forwarded, no
frame was dropped as ``ST_DROP_LATENCY`` or ``ST_DROP_HOLD_WINDOW`` in the full-length
cases, and no frame of the other flows took more than 6.4 us before or 5.6 us after.

.. list-table:: First frames of new flows and drop counters (per port 0 to 3)
   :header-rows: 1

   * - Case
     - First frames forwarded, before and after
     - ``DROP_EGRESS_LATE`` per egress, before and after
     - ``DROP_LATENCY``
     - ``DROP_HOLD_WINDOW``
   * - ``learn_100k``
     - 873, 895 of 1,000
     - 29 29 31 38, 23 27 26 29
     - 0 0 0 0
     - 0 0 0 0
   * - ``learn_100k_85``
     - 629, 667 of 1,000
     - 88 102 81 100, 78 90 69 96
     - 0 0 0 0
     - 0 0 0 0
   * - ``learn_100k_90``
     - 118, 128 of 250
     - 29 41 30 32, 26 41 26 29
     - 0 0 0 0
     - 0 0 0 0
   * - ``learn_65k``
     - 1,143, 1,172 of 1,300
     - 40 39 37 41, 33 34 29 32
     - 0 0 0 0
     - 0 0 0 0
   * - ``learn`` (CI)
     - 4 and 4 of 5 (the fifth flow's action drops)
     - 0 0 0 0
     - 0 0 0 0
     - 1 2 1 0, both runs

In ``learn`` the hold window drops four held followers of the five new flows, as the
case expects.

Not covered
-----------

``reset_core_reload`` fails on 954bd97 without the registered handshakes, for the reason
above, and is a listed miss there. The new-flow figures count the first frames by
flow, not by detour, so a flow whose first frame is refused a learn would count as
forwarded if the frame left with the port default; no learn was refused. The 1 us
freeze rule of the scheduler specification is still missed by about 0.1 us at the
median. Only ``learn_100k`` has its distribution listed here; the others are in each
run's ``learn.txt`` and ``profile.txt``, which are not kept.
