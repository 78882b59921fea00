Units out of context on the Release 2.0 RTL
===========================================

``make ooc`` ran on a clean clone of commit d731e38 from 10:36 UTC on 2026-12-23, with
nextpnr-ecp5 0.11, ``--placer static`` (the heap placer for the engines), seeds 1 to 3
side by side and each clock a third above its target. The first ``make -j2 ooc``
stopped when the golden scheduler's seed 3 missed its aim (exit 2 after 506 s, mac,
frame, engines, engines with the upgrade and scheduler done); ``make -k -j2
ooc-sched-upgrade ooc-sub-policer ooc-slow-path ooc-rv-core`` then ran the others
(exit 2 after 303 s, the slow-path shell missing its aim). ``make ooc-top``, the top
level's own logic with the global registers, ran on commit 59678c5, whose global
registers serve an access from their own copy of the request (exit 0, 33 s, seed 1 as
the target runs it). Between d731e38 and 59678c5 only ``rtl/top/loge_global_regs.v``
changed, which none of the other units holds. The release run's place and route shared the machine.

.. list-table:: Achieved MHz after routing, per seed (aim); Release 1.1 from ``release.rst``
   :header-rows: 1

   * - Unit
     - Clock (aim MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Release 1.1
   * - port MAC
     - rx (166), tx (166), event_clk (83)
     - 185.60, 195.62, 161.76
     - 189.14, 195.69, 172.74
     - 191.98, 190.29, 175.53
     - met on every seed
   * - frame path
     - event_clk (83)
     - 85.63
     - 89.46
     - 89.90
     - 85.63, 89.46, 89.90
   * - engines (heap placer)
     - event_clk (83), sram_clk (133)
     - 92.85, 183.52
     - 95.27, 187.69
     - 95.43, 182.85
     - 92.41, 93.66, 91.09; 197.24, 190.51, 183.25
   * - engines with the subscriber policer (``UPGRADE=1``)
     - event_clk (83), sram_clk (133)
     - 93.14, 168.41
     - 91.58, 163.75
     - 94.20, 178.89
     - not in Release 1.1
   * - scheduler
     - event_clk (83)
     - 86.31
     - 90.28
     - 81.57 (missed)
     - 91.16, 86.15, 78.83 (missed)
   * - scheduler with the second policing pass (``UPGRADE=1``)
     - event_clk (83)
     - 85.27
     - 89.25
     - 81.15 (missed)
     - not in Release 1.1
   * - subscriber policer
     - event_clk (83.3)
     - 115.19
     - 116.96
     - 117.86
     - not in Release 1.1
   * - RISC-V core
     - core_clk (67)
     - 79.47
     - 82.07
     - 82.69
     - 79.47, 82.07, 82.69
   * - slow path: cores, shell
     - core_clk (66.7), event_clk (83.4)
     - 67.91, 69.77 (shell missed)
     - 67.05, 76.27 (shell missed)
     - 69.29, 81.12 (shell missed)
     - cores 64.50, 68.49, 69.49; shell 82.10, 71.58, 79.88
   * - top level's own logic (seed 1 only)
     - event_clk (83.3), qspi_sck and osc_clk (33.3)
     - 125.93, 160.36, 183.76
     -
     -
     - 132.80, 140.49, 152.65

Limiting paths of the misses:

- Scheduler, seed 3 (12.26 ns against 12.05): from the policing tracker's release FIFO
  read pointer through its RAM, the epoch's exit valid and the arbitration point's pick
  and grant to the clock enable of ``handoff_port``, 2.02 ns of logic; the loop that
  the requirements name, between columns 41 and 82.
- Scheduler with the second pass, seed 3 (12.32 ns): from the unregistered output of the
  lookup tracker's done RAM (4.26 ns clock to output) through ``cand_done``, the hold
  table's pending-release push and ``next_addr`` back to the same RAM's address, with
  the RAM at column 69 and the logic at columns 32 to 51.
- Slow-path shell, seed 1 (14.33 ns against 11.99): from core 3's synchronized live flag
  through the originate pick (``orig_pick``, ``orig_start``), ``pick_next``,
  ``quick_index`` and ``hash_pick`` to a core's freeze register, 3.10 ns of logic, as in
  Release 1.1.

In the whole design ``event_clk`` runs at 62.5 MHz and ``core_clk`` at 50 MHz, so these
aims are margins for the full device, not targets; the release run's figures are in
``runs/pnr/release-2.0.rst``.
