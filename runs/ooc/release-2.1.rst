Units out of context on the Release 2.1 RTL
===========================================

``make -k -j3 ooc`` ran on a clean clone of commit 184b412 from 03:59 UTC on 2026-12-24,
with nextpnr-ecp5 0.11, ``--placer static`` (the heap placer for the engines), seeds 1
to 3 side by side and each clock a third above its target. It took 744 s and exited 2,
because the slow-path shell missed its aims. The release run's place and route of the
upgrade image shared the machine. Every unit of the Release 2.1 mend is in this run:
the MAC (transmit start level, synchronous reset copies), the frame path (egress
editor), the engines (policer and subscriber policer with the no-entry bit, the SRAM
controller's event side), the scheduler (policing payloads, ``LATENCY_LIMIT``) and the
slow path (window port, core-side reset).

.. list-table:: Achieved MHz after routing, per seed (aim); Release 2.0 from ``release-2.0.rst``
   :header-rows: 1

   * - Unit
     - Clock (aim MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Release 2.0
   * - port MAC
     - rx (166), tx (166), event_clk (83)
     - 185.49, 178.41, 168.61
     - 188.39, 186.81, 171.76
     - 191.68, 175.93, 159.85
     - met on every seed
   * - frame path
     - event_clk (83)
     - 85.52
     - 90.88
     - 85.67
     - 85.63, 89.46, 89.90
   * - engines (heap placer)
     - event_clk (83), sram_clk (133)
     - 97.35, 163.37
     - 96.30, 183.05
     - 97.00, 184.88
     - met on every seed
   * - engines with the subscriber policer
     - event_clk (83), sram_clk (133)
     - 92.30, 202.02
     - 92.70, 184.23
     - 93.80, 174.64
     - 93.14, 91.58, 94.20 (event_clk)
   * - scheduler
     - event_clk (83)
     - 89.10
     - 89.73
     - 91.13
     - 86.31, 90.28, 81.57 (seed 3 missed)
   * - scheduler with the second pass
     - event_clk (83)
     - 88.14
     - 90.20
     - 85.40
     - 85.27, 89.25, 81.15 (seed 3 missed)
   * - subscriber policer
     - event_clk (83.3)
     - 112.40
     - 113.52
     - 115.00
     - 115.19 to 117.86
   * - RISC-V core
     - core_clk (67)
     - 82.31
     - 84.67
     - 84.70
     - 79.47, 82.07, 82.69
   * - slow path: cores, shell
     - core_clk (66.7), event_clk (83.4)
     - 67.71, 77.58 (shell missed)
     - 64.42, 82.29 (both missed)
     - 63.87, 80.14 (both missed)
     - 67.91, 69.77; 67.05, 76.27; 69.29, 81.12 (shell missed)
   * - top level's own logic (seed 1 only)
     - event_clk (83.3), qspi_sck and osc_clk (33.3)
     - 131.48, 163.83, 168.18
     -
     -
     - 125.93, 160.36, 183.76

Both schedulers now reach their aim on every seed. The slow path misses as before on
``event_clk``, where seed 1's limit is again the originate pick (``orig_pick``,
``orig_start``, ``pick_next`` to a core's freeze register). On ``core_clk`` seeds 2
and 3 fall below the aim of 66.7 MHz. Seed 3's path (15.66 ns, 3.87 ns of it logic and
11.79 ns routing) runs inside core 0 from ``execute_subtract`` through the adder and
the data address to the data RAM's write enable, the stall and ``fetch_pc`` to the
instruction RAM's address. The path is the core's own. The core alone reaches 82 to 85
MHz, so the loss is the placement of four cores with the shell around them. Which
share of it the synchronous clear of the core side (``core_run``) takes was not
measured.

In the whole design ``core_clk`` runs at 50 MHz and ``event_clk`` at 62.5 MHz, and the
release run of 184b412 met both on every seed (``runs/pnr/release-2.1.rst``), so these
aims are margins and not targets.
