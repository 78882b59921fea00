Hold, crossing and I/O checks of the full-size flow
===================================================

Until now the full-size flow judged setup only. The README listed hold as not
reported, because the logs of nextpnr-ecp5 0.11 contain no hold analysis, and the
crossing delays were printed but compared with nothing. Reading nextpnr's timing
analyser showed that 0.11 does check hold after routing and prints
``N Hold/min time violations (showing 10 worst paths)`` only when N is above zero, so
the logs were clean rather than silent. Nothing in the flow would have noticed the
line, a cut analysis, or a clock pair that no crossing of the specification covers.

Fix
---

``flow/report.py`` takes the nextpnr log (``--log``, required for a full-size run) and
fails a seed on a hold/min violation line, on a log without a routing end, a post-route
timing section or its normal last line, on a clock pair of the report that no row of
the crossing table in ``flow/crossings.py`` covers, on a crossing endpoint that no row
of its pair takes, and on a delay over its row's bound. ``flow/run_pnr.py`` and
``flow/Makefile`` run nextpnr with ``--detailed-timing-report``, so that each row gets
its own figure, and run the report even when nextpnr exits with an error, so a failing
seed still shows its figures. ``run_pnr.py --router`` passes a router through (default
unchanged). ``python3 flow/crossings.py selftest`` runs the checks on twelve planted
logs and reports in the pack check of CI.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - copy of the ``pnr.log`` of 497894f seed 3 with a hold violation block (count
       line, ``ERROR: Hold/min time violation for clock``, path) before the
       post-route figures
     - ``report: failed: $glbnet$event_clk, 1 hold/min time violations`` (exit 1)
   * - the same log cut before its slack histogram
     - ``post-route timing section missing or cut, log does not end normally``
   * - 497894f seed 3 with the ``sram_clk`` to ``event_clk`` rows removed from the table
     - ``clock pair sram_clk -> event_clk (1.47 ns) is not in the crossing table``
   * - self-test: clean log, hold line, cut section, no routing end, router2 log,
       missing log, listed pair, unlisted pair, pointer over its bound, endpoint in no
       row, detailed figure over its bound, shortest arrival
     - 12 passed, 0 failed (each failing input fails for its own reason)
   * - the unchanged logs of 497894f seeds 3 and 4
     - no hold line, post-route section present, every pair in the table and within
       its bound; the seeds still fail on ``event_clk``

Run
---

``flow/run_pnr.py --seed 3 --synth-json`` was run on the netlist of 497894f (run 7,
the RTL and firmware of the current branch) with the flow of this change, router1,
from 05:31 to 06:36 UTC. It reproduced run 7 seed 3 exactly (event_clk 55.43 MHz,
the same maximum frequencies and the same delay for every clock pair) and added the detailed net
timings, so each crossing row got its own figure. The seed fails as before, on
``event_clk`` only:

.. code-block:: text

   hold/min analysis: no violations, post-route section present
    event_clk -> rgmii_rxc       6.14 ns of   8.0  link_up and receive enable into the receive reset
    event_clk -> tx_clk          1.60 ns of   8.0  transmit FIFO write pointer and frame count (10 bits each)
       pin -> qspi_sck        2.77 ns of  10.0  qspi_io command, address and write data
    qspi_sck -> pin           3.02 ns of   7.0  qspi_io read data and output enable, on falling qspi_sck
   shortest same-clock arrival 0.413 ns at engines.profile_table.memory.0.0
   report: failed: $glbnet$event_clk

Of 100,201 endpoint timings, 100,121 have a minimum below their maximum, so the
minimum analysis did run. The smallest hold slack in nextpnr's model is 0.41 ns
(0.64 ns arrival at a flip-flop ``M`` input, 0.23 ns hold). The figures of every row
and of seed 4 (worst of each pair only, from run 7's report) are in the crossing table
of ``doc/spec_clocks.rst``.

.. list-table::
   :header-rows: 1

   * - Check on 497894f seed 3
     - Before
     - After
   * - hold
     - not looked for, listed as not reported
     - no violation line, post-route section present, smallest slack 0.41 ns
   * - crossings
     - worst delay per clock pair printed, no bound
     - 45 timed rows, every crossing endpoint taken by a row, all within their
       bounds, smallest margin 1.86 ns (receive reset, 6.14 of 8.0 ns)
   * - pins
     - budgets with assumed figures, no routed figure
     - ``doc/io_budgets.rst``, the six pin rows within their bounds
   * - seed verdict
     - fails on event_clk (55.43 MHz)
     - fails on event_clk (55.43 MHz)

Not done or open
----------------

The router2 runs on seeds 1 to 4 of the same netlist, with
``--detailed-timing-report``, were stopped at 05:21 UTC before routing ended (router2
iterations 17 to 30, about 2,000 to 2,800 overused wires left), so there are no
router2 figures. Seeds 1 and 2 of run 7 never finished routing. Seed 4's figures are
the worst path of each clock pair, an upper bound for every row of the pair. The
check uses nextpnr's delays, in which the clock networks count as zero, so clock skew
and insertion are left to the margin given under Hold in ``doc/spec_clocks.rst`` and to
the I/O budgets. The RGMII receive budget (clock insertion unknown) and the SRAM
write-to-read turnaround (-0.86 ns on assumed figures) are open, the ``AGE_LIMIT``
crossing can hand one sweep decision a mixture of bits, and an ``sram_clk`` reset
alone can add one to ``SWEEP_REMOVED``.
