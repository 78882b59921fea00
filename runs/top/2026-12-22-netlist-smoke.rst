Smoke case on the netlist with the cores, and the four-state run
================================================================

The netlist smoke of ``runs/top/2026-12-21-netlist-smoke.rst`` ran on commit d544ef0,
before the cores were built, with the slow path kept as a black box and the stand-in in
its place, and took 7,715 s of simulation in Icarus Verilog. Verilator had refused the
yosys pad model and then did not finish compiling the netlist of cell instances.

``tools/netlist_smoke.py`` now synthesizes the whole gateway, cores and firmware
included, with the flow's script and image, and simulates it in Verilator
(Verification manual, Release runs). Three changes made that possible:

* A keep attribute on the ports of ``loge_slow_path``, its halt flags and four nets of
  ``loge_top`` keeps their names through flattening, so a port-level slow-path monitor
  (``tb/netlist/slow_path_monitor.v``) can write the ``sp``, ``lat``, ``lw`` and ``or``
  records that the comparator needs.
* ``tb/netlist/lower.ys`` replaces every LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4
  by the logic of its yosys model and gives the internal nets short names. The module
  library that synthesis leaves in the JSON is dropped first, because its black boxes
  stop ``flatten``. With the long names the C++ came to 533 MB; with short names and
  ``-O1`` (``-O0`` for the initial code) the build takes about 16 minutes.
* The pads use the two-state model of ``tb/netlist/ecp5_models.v``; DP16KD, EHXPLLL,
  IDDRX1F and ODDRX1F keep the models written here.

The run was made with the RTL of commit cacd526 and the tools of commit b8e7ed7, from an
empty build folder, as the second and third steps of ``make release-runs``::

    make release-runs BUILD=build/rel

    coverage: exit 0, 1069 s
    netlist-smoke: exit 0, 2048 s
    four-state: exit 0, 34 s

Netlist
-------

.. list-table::
   :header-rows: 1

   * - Cell
     - Synthesized
     - After lowering
   * - LUT4, CCU2C, TRELLIS_DPR16X4
     - 40,197, 3,530, 1,565
     - 233,948 ``$mux``, 12,314 ``$and``, 6,157 ``$or``, 6,157 ``$not``, 5,167
       ``$xor``, 1,565 memories
   * - TRELLIS_FF
     - 27,032
     - 11,975 ``$adff``, 15,056 ``$dff``
   * - DP16KD, EHXPLLL, IDDRX1F, ODDRX1F
     - 141, 2, 20, 25
     - the same cells
   * - TRELLIS_IO
     - 36
     - 36 two-state pads

The DP16KD blocks use widths 2, 4, 9, 18 and 36 (91 of them 9 bits and 31 of them 36),
and eight 18-bit blocks write on both ports, which the model supports.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, Verilator (coverage build)
     - Netlist, Verilator
   * - Checks
     - 142 passed, 0 failed
     - 142 passed, 0 failed
   * - Frames sent on ports 0 to 3
     - 8, 11, 7, 8
     - 8, 11, 7, 8
   * - Maximum latency, egress 0 to 3
     - 16.879, 4.345, 8.803, 4.221 us
     - 16.931, 4.333, 8.791, 4.177 us
   * - SRAM reads and writes, detours answered by the cores
     - 1,318 and 40, 2
     - 1,318 and 40, 2
   * - Simulated time
     - 1,114.6 us
     - 1,114.6 us
   * - Wall time
     - 22 s
     - 874 s synthesis, 92 s lowering, 939 s build, 128 s simulation

The latencies differ by up to 52 ns, because the PLL model starts its clocks at other
phases than the RTL's clock model. From the netlist run's ``sim.log``::

    tb_top: SRAM 1318 reads, 40 writes, 0 errors, 0 contentions
    tb_top: 455 register accesses, 0 QSPI errors, 0 unknown control outputs
    slow_path_monitor: netlist ports only, no claim-release check

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Simulator
     - Wall time
   * - d544ef0
     - black-box slow path, stand-in
     - Icarus Verilog
     - 798 s synthesis, 777 s compile, 7,715 s simulation
   * - cacd526
     - cores and firmware
     - Verilator
     - 2,048 s in all

An earlier simulation of the same build ended after 193 s at 876 us of simulated time
with a SIGTERM that did not come from the run; it was repeated and passed (185 s and
248 s on a loaded machine).

Checks of the tool
------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Output, exit 1
   * - ``PATH`` without yosys
     - ``netlist smoke: FAIL: not on PATH: yosys``
   * - ``--json /nonexistent/loge.json``
     - ``netlist smoke: FAIL: no netlist /nonexistent/loge.json``
   * - ``--json`` of a flow netlist, synthesized without the keep attributes
     - ``netlist smoke: FAIL: the netlist has no net slow_path.sp_req_valid, which the
       slow-path monitor reads``
   * - ``--timeout 60``
     - ``netlist smoke: FAIL: simulation time-out after 60 s``
   * - ``--flip-lut port[0].mac.rx_mac.end_check`` (``INIT`` b77b to 4884 on the LUT
       before the first flop of the receive FCS check of port 0)
     - 138 passed and 4 failed: ``required frames seen: 23 of 34``,
       ``port0.RX_FCS_ERROR: frames 11 in [0, 0]`` and two counters more

Four-state run after reset
--------------------------

``run_cases.py --only smoke4state`` builds the RTL with the cores and firmware in Icarus
Verilog 13 and runs ``smoke`` with ``+xcheck``. The run now stops at 130 us instead of
60 us, so that it covers the cores' start and their two verdicts (answered at 95.8 us),
which the 60 us run did not reach. It passed in 34 s::

    CASE smoke4state PASS no unknown control output from reset release to 130.0 us

The checked outputs are ``relay_inline``, ``prog_n``, ``mdc``, ``phy_reset_n``, the RGMII
transmit clocks and controls and the SRAM controls, from 2.724 us, 1 us after the
event, SRAM and transmit domains have left reset. On a copy of the tree whose watchdog
loaded ``relay_drive`` only on a register write and did not reset it, the run failed
with ``unknown control output: relay_inline x`` at 2.724 us.

Not checked
-----------

The netlist is simulated two-state, without delays and before placement, so this run
says nothing about timing or about X propagation in the netlist; the four-state run is
on the RTL. The flow's own netlist of cacd526, without the keep attributes, was not
synthesized, so the cell counts above are not compared with it. The claim-release and
detour time-out checks of the RTL's slow-path monitor are left out, because they read
state inside the shell and the scheduler. Cases with a reset, a bus silence, the
stand-in or the upgrade image cannot run on the netlist. The primitive models are not
checked against the device. Icarus Verilog did not finish elaborating the lowered
netlist in 40 minutes, so the tool no longer offers Icarus.
