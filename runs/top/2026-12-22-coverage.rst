Line coverage with the slow path and the firmware
=================================================

The coverage of ``runs/top/2026-12-21-coverage.rst`` was measured on commit b9cecfe,
before the four RV32I cores, the slow-path shell and the new registers were built, and
its tool knew nothing of the firmware image. ``tools/coverage.py`` now builds the image
into ``build/fw`` first, as ``tools/run_checks.py`` does, and the top-level build reads
it through ``LOGE_FW_IRAM`` and ``LOGE_FW_DRAM`` as in every ``run_cases.py`` run. It
runs the prepare steps, defines and ``{build}`` paths of a unit testbench's
``test.json``, lists the RTL files that carry no coverage point, and fails when the
top-level figure is under 90% or when an uncovered block has no reason.
``tools/uncovered.py`` writes the uncovered blocks by unit with their reasons from
``tests/coverage_reasons.txt`` (Verification manual, Release runs).

The run was made with the RTL of commit cacd526 and the tools of commit b8e7ed7, as
the first step of ``make release-runs``::

    make release-runs BUILD=build/rel
    coverage: exit 0, 1069 s

Result
------

All 36 CI cases passed, and the top-level testbench covers 94.6% of the RTL's lines
(target 90%):

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Top-level cases
     - With unit testbenches
   * - ``rtl/mac``
     - 450
     - 416 (92.4%)
     - 440 (97.8%)
   * - ``rtl/frame``
     - 706
     - 639 (90.5%)
     - 639 (90.5%)
   * - ``rtl/engines``
     - 681
     - 660 (96.9%)
     - 660 (96.9%)
   * - ``rtl/sched``
     - 1,629
     - 1,545 (94.8%)
     - 1,621 (99.5%)
   * - ``rtl/top``
     - 623
     - 600 (96.3%)
     - 600 (96.3%)
   * - ``rtl/common``
     - 45
     - 45 (100%)
     - 45 (100%)
   * - ``rtl/slowpath``
     - 718
     - 685 (95.4%)
     - 685 (95.4%)
   * - Total
     - 4,852
     - 4,590 (94.6%)
     - 4,690 (96.7%)

.. code-block:: text

   top-level testbench 94.6% of 4852 lines, target 90%: met
   with unit testbenches 96.7% of 4852 lines, target 90%: met
   files without a coverage point, not counted: rtl/frame/loge_secded_syndrome.v, rtl/slowpath/loge_slow_path.v
   262 uncovered lines in 97 blocks, 0 of them without a reason

.. list-table::
   :header-rows: 1

   * - Commit
     - Slow path
     - Lines
     - Top-level cases
     - With unit testbenches
   * - b9cecfe
     - stand-in, 22 CI cases
     - 3,970
     - 3,609 (90.9%)
     - 3,729 (93.9%)
   * - cacd526
     - cores and firmware, 36 CI cases (28 on the firmware)
     - 4,852
     - 4,590 (94.6%)
     - 4,690 (96.7%)

The figure rose although 882 lines were added, 718 of them in ``rtl/slowpath``. The
management cases (``qspi_registers``, ``mdio``, ``ecc_inject``, ``watchdog_fallback``,
``watchdog_golden``) reach the register blocks that were the largest misses of
``rtl/engines`` and ``rtl/top`` on b9cecfe, and the cases on the firmware drive the
shell's commands, claims, freezes and originated frames. No case was added, because
the figure meets the target by 4.6 points, 222 lines.

Uncovered lines
---------------

Every uncovered block is listed with its reason in ``build/rel/coverage/uncovered.txt``.
The groups, by unit, with the lines they leave (``unit tb``: the unit testbenches that
run in Verilator reach every block of the group):

.. list-table::
   :header-rows: 1

   * - Unit
     - Group (lines)
     - Reason
   * - ``rtl/mac`` (34)
     - tx-underrun (15), tx-pad (7), phy-model (6), rx-fifo-room (3), default-arm (2),
       tx-cut (1)
     - A transmit underrun needs a FIFO run dry, which the egress editor never lets
       happen; no case sends a frame that leaves shorter than 60 bytes; the PHY model
       never drives RX_ER, a start without preamble or a start without a gap. mac_smoke
       reaches the underrun report, the padding and RX_ER.
   * - ``rtl/frame`` (67)
     - elaboration (40), cell-spares (10), rx-no-cell (7), link-down-drain (6),
       link-ecc (4)
     - The four SECDED mask functions run only at elaboration. The link-table and
       free-list ECC case ``link_ecc`` is not built (known issue 5). No case exhausts a
       port's 376 cells in mid-frame, queues a third spare cell or a second slow-path link,
       or has frames queued towards a port whose link goes down.
   * - ``rtl/engines`` (21)
     - table-access (10), meter-gap (8), parse-offset (1), sram-error (1), sweep-wrap (1)
     - No case uses the indirect flow-table registers, ``TICK_SHIFT`` 13 or 15, a meter
       gap of two or three ticks, ports at byte 54 or an SRAM error; a sweep period
       takes about 65 ms.
   * - ``rtl/sched`` (84)
     - detour-timeout (20, unit tb), tracker-room (17, unit tb), admission-drop (11, unit
       tb), hold-probe (9), link-down-drain (7, unit tb), freeze-emit (6), sim-check (4),
       slow-full (4, unit tb), drop-modes (3, unit tb), sram-error (3, unit tb)
     - Overload and time-out corners that CI traffic does not reach: a detour past
       1 ms, a full release queue, a port's share exhausted at admission, 32 open
       detours, two held flows of one bucket; the learn-completion messages print only
       on a fault. With the scheduler unit testbenches 8 of the 84 lines stay uncovered.
   * - ``rtl/top`` (23)
     - clock-model (14), pll-lock (4), watchdog-stop (3), qspi-overrun (1), stats-lost (1)
     - The clock model's initial blocks run, but Verilator does not count the lines
       before their first wait. PLL lock losses, a QSPI host above 25 MHz and
       ``watchdog_heartbeat`` are not simulated (known issue 5).
   * - ``rtl/slowpath`` (33)
     - sp-core-reset (19), sp-registers (7), core-halt (3), sp-claims (2), default-arm (1),
       sram-error (1)
     - The core reset cases reset cores that hold no freeze request, buffer window,
       ``ALLOC`` cell or outstanding answer; no case reads the shell's status and halt
       words or the mailbox levels; the firmware never halts a core (the plant
       ``core_halt`` does).

Of the 262 lines, 54 are not reachable by any case: the constant functions (40) and the
clock model (14), which the tool counts because Verilator instruments them. The others
are corners that a case could reach. The unit testbenches reach detour-timeout and
most of tx-underrun, the two largest groups after the elaboration-only lines.

Unit testbenches
----------------

The five unit testbenches of the earlier record still pass in Verilator (4, 4,093,
2,123, 58 and 12 checks). Two of the new ones were tried with the tool's unit runner:
``slow_path`` fails ``register_bus`` with 331 errors (68 of 69 pass), and ``rv_core``
reports no programs from its ``+programs`` file and stops on an assertion. Both pass in
Icarus Verilog, which records no coverage, and their failures in Verilator were not
investigated, so ``rtl/slowpath`` has no unit-testbench lines in the second figure.

Checks of the tool
------------------

Each failure was shown on a copy of the coverage files of the first run of this commit
(``--reuse``):

.. list-table::
   :header-rows: 1

   * - Input
     - Output, exit 1
   * - ``verilator_coverage`` left off ``PATH``
     - ``coverage: FAIL: not on PATH: verilator_coverage``
   * - ``coverage.dat`` of ``learn`` cut at 20,000 bytes
     - ``coverage: FAIL: .../top/cases/learn/coverage.dat line 146: unparsed: ...``
   * - the rule for ``S_PAD`` removed from ``tests/coverage_reasons.txt``
     - ``coverage: FAIL: 7 uncovered lines without a reason in tests/coverage_reasons.txt``
   * - ``results.json`` with ``smoke`` alone, no unit testbenches
     - ``coverage: FAIL: top-level testbench 82.1% of 4842 lines, target 90%``

Not checked
-----------

The release-only cases were not run with coverage; ``make release`` runs the CI cases
only, which meet the target. Verilator counts a line, not a branch or an expression,
and does not instrument continuous assignments, so the figure says nothing about the
logic of ``assign`` statements. RTL changes after cacd526 are not in this figure; an uncovered block added without a
reason fails the run until a rule is written for it.
