Sweep start behind a write: a request issued without being accepted
====================================================================

The first ``make release`` run (commit 5517eab, build folder ``run12-build``) ran the
release cases with learning for the first time since the SRAM PHY got its idle cycle
at write-to-read turnarounds (commit 421dc9c). ``learn_100k``, ``learn_100k_85`` and
``learn_65k`` failed far beyond their listed latency misses:

.. code-block:: text

   learn_100k   17088 detours, 4732 learned, FW_WORDS 12356 failures, 5 moves
                frames match expected bytes: 75204 good, 69899 unexpected
                SLOW_DETOUR 4224 on port 0 (expected 250), DROP_HOLD_WINDOW 11538
                slow path: core 0 released its claim on entry 10431 while hold slot 1
                of its key is live
                tb_top: SRAM 20983 reads, 2070352 writes
   learn_100k_90   250 of 250 learned, SRAM 197224 reads, 35928 writes

The background flows began to detour at 669.96 us, each one every 10 us from then on,
and the SRAM saw a hundred times more writes than reads. The cause is in
``loge_sram_phy``. When the sweep wants to start in the cycle after a write was
issued, it waits one cycle for the turnaround, and ``req_ready`` is low in that cycle.
The request branch tested only ``!turnaround``, so a pending write (the same
direction, so no turnaround) was issued anyway, with its own data but at the address
that the issue stage had taken for the sweep (word 0 of the visited entry), and
without being accepted. That write made the next cycle follow a write again, so the
sweep went on waiting and the same write was issued in every cycle. The controller was
locked: it wrote the visited entry's word 0 in every cycle and accepted no request,
which gives the 2,070,352 writes, and the lookups, learns and write-backs behind it
stalled. Only a sweep tick that finds a write issued and another write waiting meets
the condition, which the cases with line-rate meter write-backs and a running sweep
reach and the shorter cases did not, and the engines unit testbench turns the sweep
off in most tests.

The fix (commit 29a858f) issues a request only when ``req_valid && req_ready``. With it
``learn_100k`` learned 1,000 of 1,000 flows with no failure and 274 moves, and the SRAM
saw 748,760 reads and 133,078 writes. Its only miss is the listed learn latency
(99th percentile 39.95 us against 20 us). A new unit testbench of the PHY alone,
``tb/unit/sram_phy``, checks that every accepted request is issued exactly once and
that nothing else but the sweep's own accesses reaches the SRAM.

The release run was stopped and started again on commit 29a858f.
