Units out of context on the release RTL
=======================================

Every unit was placed and routed alone with the scripts of ``flow/ooc/`` (``make ooc``),
nextpnr-ecp5 0.11, ``--placer static``, on seeds 1 to 3, each clock a third above its
target. The RTL is that of commit 5517eab for every unit except the engines, which were
run again on 29a858f after the SRAM PHY fix; between 5517eab and 29a858f only
``rtl/engines/loge_sram_phy.v`` changed. On the engines of 29a858f the static placer
did not settle (still iterating after 150 minutes on seed 1 and 40 minutes on seed 2),
so ``flow/ooc/engines_ooc.sh`` now uses the heap placer, which gave the engines row.
The runs shared the machine with the release run's place and route.

.. list-table:: Achieved MHz per seed (aim)
   :header-rows: 1

   * - Unit
     - Clock (aim MHz)
     - Seed 1
     - Seed 2
     - Seed 3
   * - port MAC (fabric registers for the DDR cells)
     - event_clk (83), rx (166), tx (166)
     - 168.21, 181.09, 196.23
     - 163.19, 197.24, 195.50
     - 167.22, 181.06, 187.83
   * - frame path
     - event_clk (83)
     - 85.63
     - 89.46
     - 89.90
   * - engines (heap placer)
     - event_clk (83), sram_clk (133)
     - 92.41, 197.24
     - 93.66, 190.51
     - 91.09, 183.25
   * - scheduler (router2)
     - event_clk (83)
     - 91.16
     - 86.15
     - 78.83 (missed)
   * - slow path, shell and cores
     - event_clk (83.4), core_clk (66.7)
     - 82.10 (missed), 64.50 (missed)
     - 71.58 (missed), 68.49
     - 79.88 (missed), 69.49
   * - RV32I core with its RAMs
     - core_clk (67)
     - 79.47
     - 82.07
     - 82.69
   * - top level's own logic (seed 1 only)
     - event_clk (83.3), qspi_sck and osc_clk (33.3)
     - 132.80, 140.49, 152.65
     -
     -

Two units miss the aim. The scheduler misses on seed 3 by 4.2 MHz. Its worst path
there runs from the lookup tracker's done RAM through the carry chain of the head-copy
write data, 12.69 ns with 7.53 ns of routing. The slow path misses on every seed
for event_clk and on seed 1 for core_clk. Its event_clk path starts at a tile's
synchronized live flag and runs through the originate pick (``orig_pick``,
``orig_start``, ``pick_next`` of ``loge_sp_shell.v``) with about three quarters of the
delay in routing; the ORIGINATE chain check extended that logic. Neither path is a
multicycle path. The aim of a third is the margin that the whole device takes back,
and on the release seed of the whole design both clocks close
(``runs/pnr/release.rst``), so the misses stand as weaknesses in the README's known
issues and not as failures of the image.
