Hand-off
========

The gateway is one Verilog design for the LFE5U-85F, grade 8, CABGA554, with the
slow-path firmware in C, a Python reference model and the flow scripts that turn them
into a bitstream and a flash image. Everything below is built from a clean checkout
with the tools of the next section, and every figure named here comes from a run
record in ``runs/`` or from a generated page that names its commit.

Tools
-----

The versions were read from the tools themselves (``yosys -V``, ``nextpnr-ecp5
--version``, ``ecppack --version``, ``verilator --version``, ``iverilog -V``,
``riscv64-unknown-elf-gcc --version``, ``dpkg -l``) on the machine that made the
records.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Used for
   * - yosys
     - 0.69 (``0.69+post``, git v0.69)
     - synthesis (``synth_ecp5``), the hierarchical resource count
   * - nextpnr-ecp5
     - 0.11 (``nextpnr-0.11.1``)
     - pack, place and route, timing
   * - ecppack, ecpunpack
     - Project Trellis 1.4-12-ge821bcb, database of the LFE5U-85F
     - bitstreams, flash image read-back, pin plan (``iodb.json``)
   * - Verilator
     - 5.046
     - lint, top-level cases, coverage
   * - Icarus Verilog
     - 13.0
     - unit testbenches, four-state run, netlist smoke run
   * - gcc-riscv64-unknown-elf
     - 14.2.0+19 (Debian package, rv32i with libgcc, no C library)
     - firmware
   * - Python
     - 3.11
     - reference model, case generator, comparator, flow scripts
   * - GNU make
     - 4.4.1
     - targets below
   * - rumur
     - v2025.02.02 (Debian package)
     - Murphi models of the ordering protocol

``.ci/run`` installs make, g++, python3 and gcc-riscv64-unknown-elf from Debian where
they are missing. The others are expected on the path. Every yosys run sets
``TMPDIR=/tmp``.

Building every result
---------------------

``build`` is a link to a folder under ``/var/cache`` and is never committed. The
firmware is built first, because the cores' RAMs take its image at synthesis and at
time zero in simulation.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Record
   * - ``make firmware``
     - ``build/fw/iram.hex``, ``build/fw/dram.hex``
     -
   * - ``make test``
     - the CI set (firmware host tests, lint, unit testbenches, model tests, the CI
       top-level cases, synthesis, pack, flash-image check, planted faults), one line
       ``N passed, N failed``
     - README status table
   * - ``make release``
     - one synthesis, then place and route of the golden and the upgrade image on
       seeds 1 to 4 beside the CI set with the release-only cases (``--release``),
       coverage, the netlist smoke run and the four-state run; then the flash image of
       the release seeds (``RELEASE_SEED`` 1, ``RELEASE_UPGRADE_SEED`` 3). Exit status and
       wall time of each step in ``build/release/wall.txt``
     - ``runs/pnr/release.rst``, README (Release 1.1)
   * - ``make pnr SEED=n``
     - one full-size place and route in ``build/pnr/seed<n>/`` (report, region check,
       bitstream, placement picture)
     - ``runs/pnr/``
   * - ``make flash-image SEED=n``
     - golden and upgrade images and ``build/flash/loge_flash.bin``, read back and
       checked
     - ``runs/pnr/flash-image.rst``
   * - ``make model``
     - the two Murphi models
     - ``runs/model/``
   * - ``make coverage``, ``make netlist-smoke``, ``make four-state``
     - line coverage with the reason of every uncovered block, the smoke case on the
       synthesized netlist, the smoke case in four-state simulation
     - ``runs/top/``, README (Release 1.1)
   * - ``make ooc``
     - every unit out of context on three seeds (``flow/ooc/*.sh``) and the top
       level's own logic (``make -C flow ooc``)
     - ``runs/ooc/release.rst``
   * - ``python3 flow/unit_resources.py``
     - resources per unit, :doc:`unit_resources`
     - the page itself
   * - ``python3 tools/pinplan.py --install``
     - ``constraints/loge.lpf`` and the pin tables of :doc:`pins`
     - ``--check`` in ``make test``

Pins and banks
--------------

The plan is :doc:`pins`. Its LPF and its tables are written by ``tools/pinplan.py``
from the Trellis database of the LFE5U-85F (``iodb.json``), and ``make test`` fails
when either differs from what the generator would write or when the packed design has
another number of I/O cells than the LPF has located pins.

.. list-table::
   :header-rows: 1

   * - Side
     - Bank
     - VCCIO (V)
     - Used of
     - Signals
   * - left
     - 6
     - 2.5
     - 30 of 48
     - RGMII ports 0 and 1, MDC, MDIO, PHY resets
   * - left
     - 7
     - 2.5
     - 24 of 32
     - RGMII ports 2 and 3
   * - right
     - 2
     - 3.3
     - 26 of 32
     - oscillator, QSPI, relay drive, ``prog_n``, SRAM address 2 to 18
   * - right
     - 3
     - 3.3
     - 48 of 48
     - SRAM data, clock, control, address 0 and 1
   * - bottom
     - 8
     - 3.3
     - dedicated pins
     - configuration flash

Clocks and resets
-----------------

:doc:`spec_clocks` gives the clock plan, the PLL settings, the crossings and the reset
of every domain. In short, two EHXPLLL run at a 500 MHz VCO from the 25 MHz oscillator.
PLL A gives ``tx_clk`` (125 MHz, with a 90 degree copy for ``rgmii_txc``) and
``sram_clk`` (100 MHz, with a 180 degree copy for the SRAM clock pin), and PLL B gives
``event_clk`` (62.5 MHz) and ``core_clk`` (50 MHz). Each PHY brings its own 125 MHz
``rx_clk``, the host drives ``qspi_sck`` up to 25 MHz, and the watchdog runs on
``osc_clk``. Every domain has its own reset, asserted asynchronously and released
synchronously, and a PLL that loses lock resets the domains it clocks. The top level's
own crossings are listed in ``rtl/top/crossings.rst``.

Floorplan
---------

:doc:`spec_floorplan` gives the regions: the MACs on the PHY side, the packet buffer in
the two middle block-RAM rows, the scheduler at the centre, the engines and the SRAM
controller beside banks 2 and 3, the cores and the register bus in a band above the
centre, and the watchdog at the top of bank 2. ``flow/floorplan.py`` passes them to
nextpnr and checks every routed run against them.
``runs/pnr/release-2.3-figures.rst`` has the fill of each region on the release seeds
of Release 2.3 and ``runs/pnr/release-2.3-placement.png`` the placement of the upgrade
release seed. In the upgrade image 80 block RAMs are held on named sites
(:doc:`spec_floorplan`).

Crossings and interface budgets
-------------------------------

Every clock crossing is in the crossing table of :doc:`spec_clocks` with its
synchronizer, and :doc:`io_budgets` bounds each crossing in the routed delays and gives
the timing budget of each external interface, with its assumed figures marked. The
external interfaces themselves are specified in :doc:`interface`.

Resources
---------

:doc:`unit_resources` compares every unit with the requirements' table. It is generated
by ``flow/unit_resources.py`` from a synthesis that keeps the hierarchy and names its
commit. The scheduler (13,707 LUTs against 8,500, and 39 block RAMs against 20) and
the cores (15,318 against 10,200) exceed their estimates by the most LUTs, followed by
the packet buffer and the register bus. The MACs, parsers, lookup engines, policers and
rewrite engines stay under theirs. The placed resources of both images per region, on
the release seeds of Release 2.3 (golden seed 1, upgrade seed 3, release run of
e0dd49d, ``runs/pnr/release-2.3-figures.rst``), cells held in each region:

.. list-table::
   :header-rows: 1

   * - Region
     - LUT sites
     - Golden LUTs
     - Upgrade LUTs
     - DP16KD sites
     - Golden DP16KD
     - Upgrade DP16KD
   * - buffer
     - 0
     - 0
     - 0
     - 54
     - 53
     - 53
   * - mac
     - 16,320
     - 10,953 (67%)
     - 13,590 (83%)
     - 24
     - 12
     - 12
   * - watchdog
     - 792
     - 345 (44%)
     - 365 (46%)
     - 0
     - 0
     - 0
   * - band
     - 24,288
     - 18,314 (75%)
     - 18,697 (77%)
     - 42
     - 28
     - 42
   * - centre
     - 24,352
     - 17,513 (72%)
     - 17,897 (73%)
     - 40
     - 38
     - 39
   * - engines
     - 17,888
     - 13,901 (78%)
     - 13,398 (75%)
     - 48
     - 10
     - 48

In all the golden image places in 61,026 LUT sites and 141 DP16KD, the upgrade image in
63,947 LUT sites and 194 DP16KD, of 83,640 and 208. The growth of the policers and the
scheduler is 2,834 LUTs against the 5,370 that a tenth of the requirements' estimate
allows (``flow/unit_resources.py``). In block RAM it is 53 DP16KD, 52 of them the
subscriber tables, against the 15 allowed, so that bar is not met (README, known issue
25).

Starting the gateway
--------------------

The registers a host writes before the relay goes inline, and the watchdog's part in
it, are in :doc:`operation` (Start-up). The testbench's configuration follows the same
order.

Hierarchical policing
---------------------

The upgrade image (``UPGRADE_IMAGE`` 1) adds the subscriber meters of :doc:`spec_flow`
(Subscriber meters) and the second policing pass of :doc:`spec_scheduler`. Its registers
are in ``RB_POLICE`` at offsets 0x800 to 0x834 (:doc:`interface`), and the golden image
reads them as zero. The management controller binds subscribers and turns subscriber
policing on in this order:

#. For each subscriber, write ``SUB_INDEX``, then ``SUB_CIR_INC``, ``SUB_PIR_INC`` and
   ``SUB_BURST``, and last ``SUB_UNIT`` with the unit shift and the red drop bit. The
   ``SUB_UNIT`` write commits the profile and fills both buckets.
#. For each action whose flows belong to a subscriber, write ``SUB_BIND_ACTION`` with the
   action index, then ``SUB_BIND`` with bit 31 set and the subscriber number. A flow
   that must change subscriber alone needs an action index of its own.
#. Write ``SUB_CONTROL`` with bit 0 set.
#. Read each subscriber's counters at least every 20 s: ``SUB_INDEX``, then
   ``SUB_FWD_FRAMES`` (which latches all four) and the five other counter registers,
   and add the differences modulo 2^27 and 2^36 to the host's own totals.

After an ``event_clk`` reset the tables and counters are kept, but ``SUB_CONTROL`` reads
zero, so the controller writes it again. Bindings and the switch may be changed in
traffic without reordering any flow. :doc:`unit_resources` gives the resources of both
images per unit and the growth of the policers and the scheduler.

Limitations and known issues
----------------------------

:doc:`operation` (Limitations) describes what a user sees of the slow-path allowance
and the hold window. Every missed target, failing test, unbuilt part and known
weakness is listed with its reason under "Known issues" in ``README.md``, and the
failing tests are in ``tests/known_misses.txt``.

Release figures
---------------

The release run of ``make release`` on commit e0dd49d (Release 2.3, the README's
Release 2.3 section, ``runs/pnr/release-2.3.rst``) met the release bar for both images:
every seed routed and met every clock, with hold clean, every crossing within its bound
and every cell in its region, in the pins, PLL settings and region boundaries of
Release 1.1. The golden release seed is 1 and the upgrade release seed 3, and the flash
image of the two was assembled and read back. Figures in MHz against the target in
brackets.

.. list-table::
   :header-rows: 1

   * - Item
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - golden ``event_clk`` (62.5)
     - 71.65 (release seed)
     - 67.88
     - 69.66
     - 66.19
   * - golden ``tx_clk`` and lowest ``rx_clk`` (125)
     - 149.77, 155.21
     - 145.94, 160.67
     - 154.04, 139.30
     - 142.51, 154.99
   * - upgrade ``event_clk`` (62.5)
     - 69.04
     - 67.01
     - 69.06 (release seed)
     - 65.94
   * - upgrade ``tx_clk`` and lowest ``rx_clk`` (125)
     - 147.47, 138.29
     - 154.18, 143.91
     - 151.70, 153.59
     - 152.91, 143.39
   * - ``sram_clk`` (100), golden and upgrade
     - 157.04, 171.29
     - 152.37, 180.02
     - 160.05, 175.16
     - 159.54, 186.64
   * - ``core_clk`` (50), golden and upgrade
     - 66.26, 64.14
     - 65.45, 63.63
     - 66.41, 62.20
     - 64.28, 63.42

Release 2.2 (commit c2e68e5, ``runs/pnr/release-2.2.rst``) met the bar on every seed of
both images before the ``event_clk`` half of the transmit MACs' accounting was mended in
Release 2.3.
Release 2.1 (commit 184b412, ``runs/pnr/release-2.1.rst``) met the bar on every seed of
both images before the transmit MAC's reset crossings were mended in Release 2.2.
Release 2.0 (commit ea43b6f, ``runs/pnr/release-2.0.rst``) met the bar on every seed of
both images before the mends of Release 2.1. Release 1.1 (commit ec727c2,
``runs/pnr/release.rst``) met the bar on every seed of
both images, the upgrade image then without hierarchical policing, and its flash image
of golden seed 1 and upgrade seed 3 was assembled and read back
(``runs/pnr/flash-image-release.rst``).
