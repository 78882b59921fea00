Watchdog heartbeat expiry and the HEARTBEAT kick count
======================================================

``watchdog_heartbeat`` (upgrade image) and ``watchdog_heartbeat_golden`` are release
cases. Both make the watchdog alive with a 60 s timeout and clear ``forward`` at 3 ms,
which stops the heartbeat. The testbench now records the heartbeat as it leaves its
synchronizer in ``osc_clk`` (``beat``) and every change of the watchdog state
(``wdstate``), and the comparator times an expiry caused by a stopped heartbeat from the
last ``beat`` before it. Run on commit 4f14879 with the testbench of that commit::

    python3 tb/top/run_cases.py --only watchdog_heartbeat --timeout 3000
    python3 tb/top/run_cases.py --only watchdog_heartbeat_golden --timeout 3000

.. code-block:: text

   beat 2098940.000
   relay 3001060.000 0
   wdstate 18000700.000 2
   prog 18000740.000 1280.000
   PASS watchdog expiry (heartbeat stopped): 1 entries to expired in 16950932 to
        19005508 ns, 15901760 ns after the last heartbeat change (15000000 to 16000080)

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
     - Expiry after the last change
     - ``prog_n``
     - Simulated, wall
   * - ``watchdog_heartbeat``
     - 39 passed
     - 15.902 ms
     - one pulse of 1.280 us at 18,000.74 us
     - 19.4 ms, 408 s
   * - ``watchdog_heartbeat_golden``
     - 40 passed
     - 15.902 ms
     - none, relay inline again 20,601 us after the new kick
     - 20.8 ms, 466 s

The relay went to bypass 1.06 us after the write that cleared ``forward`` began, so in
these cases the expiry shows on ``prog_n`` and ``WD_STATUS`` only. A stopped heartbeat
with ``forward`` still set (a link fault, or a scheduler that stops moving frames) is not
run.

The expiry checks also run in the CI cases with the ``watchdog`` key:
``watchdog_golden`` 43 and ``watchdog_fallback`` 45 checks pass, with their start-up
window and timeout expiries each once in the model's window, and ``qspi_registers``
536 checks with no expiry. ``smoke4state`` passes in Icarus with the new records.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``--plant heartbeat_ticks`` (heartbeat limit 15 ticks), ``watchdog_heartbeat``
     - ``FAIL watchdog expiry (heartbeat stopped): ... 14901760 ns after the last
       heartbeat change (15000000 to 16000080)``, while the ``prog_n`` window check
       passed
   * - model tests: the last ``beat`` moved 1 ms earlier, the ``wdstate`` records
       removed
     - caught by ``comparator_accepts_and_rejects`` in ``watchdog_heartbeat`` and
       ``watchdog_fallback``
   * - ``--plant no_first_kick`` (no ``KICK`` as the firmware starts),
       ``qspi_registers``
     - ``read 00014 bits 31:16 (regs.txt line 125): 0 in [4, 4]``

HEARTBEAT kick count
--------------------

The register sweep read ``HEARTBEAT`` bits 31:16 against 0 to 4 wherever it fell. A
probe that read ``HEARTBEAT`` every 2.3 us and a trace of ``firmware_kick`` put the four
kicks at 92.73 to 92.83 us after time zero, 91.0 us after the cores leave reset, and
the same 91.0 us after the soft reset later in ``qspi_registers``. The sweep now takes
the first kick between 87 and 98 us and one more every 2^21 ``core_clk`` cycles, so its
two reads expect exactly 0 (41.4 us) and exactly 4 (294 us). A case that resets the
cores or the event domain before its sweep ends is refused.

The model's first-detour window of a core after its reset (``fw_boot_min_ns`` and
``fw_boot_max_ns``, 78 and 90 us) ends before the firmware's first kick at 91.0 us,
after which the first detour comes. Every case passes with it, but whether any case
sends a miss into that gap was not examined, and the window was not changed here.
