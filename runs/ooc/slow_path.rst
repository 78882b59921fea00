Slow path out of context
========================

The slow path (``loge_slow_path`` with its shell, four core tiles and ``loge_rv_core``,
files in ``rtl/slowpath/files.f`` and ``rtl/common/files.f``) was synthesized alone with
yosys 0.69 and placed and routed with nextpnr-ecp5 0.11 out of context on the
LFE5U-85F, speed grade 8, CABGA554. ``flow/ooc/slow_path_ooc.sh`` runs it, one nextpnr
per seed side by side, with a pre-pack script that sets ``clk`` (``event_clk``) to
83.4 MHz and ``core_clk`` to 66.7 MHz, a third above 62.5 and 50 MHz::

    flow/ooc/slow_path_ooc.sh build/ooc_slow3 1 2 3

The RAMs were initialized from the smoke firmware of ``tb/unit/slow_path_smoke``, built
into ``build/fw``. The final figures are for commit 3377f29.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Requirements estimate
   * - LUT4, logic (yosys)
     - 10,939
     - 10,200 LUTs
   * - CCU2C (two LUT4 each)
     - 584
     -
   * - TRELLIS_DPR16X4 (LUT RAM of the FIFOs, tags and firmware words)
     - 323
     -
   * - TRELLIS_COMB (nextpnr, all of the above)
     - 14,509 of 83,640
     -
   * - TRELLIS_FF
     - 5,707
     -
   * - DP16KD
     - 24
     - 24
   * - MULT18X18D
     - 0
     - 0

Each core has four DP16KD in 2K x 9 mode for its instruction RAM and two in 1K x 18
mode with byte enables for its data RAM, the second port in ``event_clk``. The logic
LUT4 exceed the estimate by 7% (10,939 against 10,200), or by 19% when each carry cell
counts as two LUT4. A hierarchical synthesis (``-noflatten``, 11,472 LUT4 because
nothing is merged across modules) splits them as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
   * - Shell (executors, shared ports, mailbox fill, claims, register blocks)
     - 5,408
   * - Four ``loge_rv_core``
     - 4 x 1,159
   * - Four tiles without the core (local registers, reset handshake, three FIFOs)
     - 4 x about 345

Removing one part at a time from an intermediate shell (6,734 LUT4 alone) showed the
largest ones: the claims, whose 32 places of 17 bits are compared at once (about
1,200 LUT4), the register blocks with ``FW_CONFIG`` and the firmware windows (about
1,100) and the hash block (545).

Timing
------

Figures are after routing.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - ``clk`` (83.4)
     - ``core_clk`` (66.7)
   * - commit 8c83b9e
     - 1
     - 43.0 FAIL
     - 57.9 FAIL
   * -
     - 2
     - 43.7 FAIL
     - 56.0 FAIL
   * -
     - 3
     - 41.2 FAIL
     - 59.3 FAIL
   * - commit 90ea855
     - 1
     - 85.8
     - 73.6
   * -
     - 2
     - 83.3 FAIL
     - 71.3
   * -
     - 3
     - 88.2
     - 69.6
   * - commit 3377f29
     - 1
     - 87.2
     - 75.7
   * -
     - 2
     - 89.7
     - 73.8
   * -
     - 3
     - 86.0
     - 72.8

The first netlist selected each core's command word and staging registers with
part-selects such as ``cmd_data[index*38 +: 32]``. Yosys turned the shared index
products into four MULT18X18D, and the worst ``event_clk`` path ran from the response
FIFO level through the arbiter into a multiplier and a shifter (about 23 ns). The
per-core values are now unpacked arrays indexed by the core number, which leaves no
multiplier. Registering the executors' wants in front of the arbiters and deciding
the response room from the FIFO level alone brought seed 2 over the line::

    Info: Max frequency for clock      'clk': 87.21 MHz (PASS at 83.40 MHz)    (seed 1)
    Info: Max frequency for clock      'clk': 89.65 MHz (PASS at 83.40 MHz)    (seed 2)
    Info: Max frequency for clock      'clk': 86.02 MHz (PASS at 83.40 MHz)    (seed 3)

The worst ``event_clk`` path is now a quick command, from ``quick_word`` through the
``FW_CONFIG`` LUT RAM read into an executor's response word (11.6 ns, 9.1 ns of it
routing). The worst ``core_clk`` path is inside ``loge_rv_core``, from the execute
operands through the branch decision into the instruction RAM address (13.7 ns on
seed 3)::

    Info: Max frequency for clock 'core_clk': 75.67 MHz (PASS at 66.70 MHz)    (seed 1)
    Info: Max frequency for clock 'core_clk': 73.84 MHz (PASS at 66.70 MHz)    (seed 2)
    Info: Max frequency for clock 'core_clk': 72.81 MHz (PASS at 66.70 MHz)    (seed 3)

Registered handshakes
---------------------

Commit 2f6218c drives the shell's learn, verdict, ``ALLOC``, buffer window and
origination requests from their registers, with the core-live gate in front of the
register, and moves the answers a cycle later (Floorplan specification, Handshakes
between regions). The slices that take the requests sit in the receiving units,
outside this netlist. The shell grows by 20 LUT4 and 2 flip-flops (11,428 LUT4, 593
CCU2C, 5,864 TRELLIS_FF, 24 DP16KD against 11,408, 590 and 5,862 for its parent
commit cacd526). Both netlists were run with the same script and firmware:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - ``clk`` (83.4)
     - ``core_clk`` (66.7)
   * - commit cacd526
     - 1
     - 82.1 FAIL
     - 67.5
   * -
     - 2
     - 84.5
     - 68.1
   * -
     - 3
     - 74.6 FAIL
     - 59.8 FAIL
   * - commit 2f6218c
     - 1
     - 83.2 FAIL
     - 62.1 FAIL
   * -
     - 2
     - 78.9 FAIL
     - 58.9 FAIL
   * -
     - 3
     - 77.8 FAIL
     - 59.1 FAIL

Neither netlist meets the bars on every seed, and the spread between seeds is as
large as the difference between the netlists. No worst path of either runs through
the changed handshakes. The worst ``clk`` paths are the ``ALLOC`` cell bookkeeping
(the priority chain of ``cell_slot`` into ``cell_core`` and ``sp_free_cell``, 12.2 ns
on cacd526 seed 1 and 12.9 ns on 2f6218c seed 3) and the quick command's
``FW_CONFIG`` read (``quick_word``, 12.0 and 12.7 ns on 2f6218c seeds 1 and 2), with 9
to 9.6 ns of routing each. The worst ``core_clk`` paths run inside ``loge_rv_core``
from the execute operands through the branch decision into the instruction RAM
address, 14.8 ns on cacd526 seed 1 and 16.1 to 17.0 ns on 2f6218c, where the load of
a mailbox or response word joins them, 11 to 12 ns of it routing. The slow path has
grown from 10,939 to 11,408 LUT4 between commit 3377f29, whose three seeds all passed,
and commit cacd526.

Whole design
------------

``python3 tools/run_checks.py --build build synth`` passes on the RTL of commit 3377f29
with the smoke firmware in ``build/fw``: 39,104 LUT4, 3,440 CCU2C, 26,576
TRELLIS_FF, 140 DP16KD, no MULT18X18D and two EHXPLLL. The slow path accounts for 24
of the 140 DP16KD.

Not checked
-----------

nextpnr lists the paths between ``clk`` and ``core_clk`` but does not constrain them,
so the routed delays of the FIFO data and pointer crossings, the two-flop
synchronizers and the reset handshake are not bounded by these runs. Hold was not
reported separately. The runs are out of context, so the slow path's placement beside
the rest of the design is not covered.
