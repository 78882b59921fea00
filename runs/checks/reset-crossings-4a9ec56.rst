Reset crossings of the Release 2.0 RTL
======================================

A reset of ``tx_clk``, ``sram_clk`` or ``core_clk`` alone clears ready and valid flags
asynchronously inside ``event_clk`` logic that it does not reset, so the flip-flops that
sample them can split one assertion between two values. No simulation shows this and no
timing check covered it. The structural check of doc/verification.rst (Reset crossing
check) was added to find every such path, and this record is its first run on the
design. The RTL of 4a9ec56 is that of ea43b6f, so the figures hold for both.

Run
---

Both images were synthesized by ``flow/run_pnr.py --synth-only`` (golden) and
``flow/run_pnr.py --synth-only --upgrade-image`` (upgrade) at 4a9ec56 with the firmware
of ``make firmware``, and the check was run on each netlist with the check of bc5cd3f:

.. code-block:: text

   python3 flow/crossings.py resets build/golden/synth/loge.json
   python3 flow/crossings.py resets build/upgrade/synth/loge.json

Both fail (exit 1). The golden run took 18.2 s and 390 MB, the upgrade run 18.3 s and
416 MB, netlist reading included.

.. list-table::
   :header-rows: 1

   * - Image
     - Flip-flops
     - Reset nets (cause sets)
     - Sinks cleared by another reset
     - Kept RAMs
     - Sinks without reset, R not the whole domain's reset
     - Violations (sink bits)
     - Crossings
   * - golden
     - 28,007
     - 54 (25)
     - 1,272
     - 63
     - 6,079
     - 7,414 (91,834)
     - 88
   * - upgrade
     - 30,112
     - 54 (25)
     - 1,319
     - 63
     - 6,301
     - 7,683 (94,836)
     - 88

A violation is one pair of registers (R, G, F); bits of one register count once. The
golden report, by reset net R (the four ports and the four tiles summed):

.. list-table::
   :header-rows: 1

   * - Reset net R
     - Sink domain
     - Cleared by another reset
     - Kept RAM
     - No reset
   * - ``event_reset_global`` (``event_clk``)
     - ``event_clk``
     - 462
     - 59
     - 4,146
   * - transmit FIFO resets (``rst_n & tx_rst_n``, merged as ``port[0].mac.tx_live``),
       ``sync_tx``
     - ``event_clk``
     - 250
     - 0
     - 115
   * - ``txr_reset`` of the ports
     - ``tx_clk``
     - 34
     - 0
     - 82
   * - ``count_reset`` and ``txe_reset`` (``osc_rst_n``, configuration only)
     - ``event_clk``, ``tx_clk``
     - 18
     - 0
     - 28
   * - ``rxf_reset`` and ``rx_held`` of the ports (link loss, receive enable)
     - ``event_clk``
     - 254
     - 0
     - 132
   * - ``rx_reset`` of the ports
     - ``rx_clk[i]``
     - 0
     - 0
     - 74
   * - ``engines.sram.fifo_rst_n``, ``sync_sram`` (``rst_n && sram_rst_n``)
     - ``event_clk``
     - 45
     - 0
     - 6
   * - ``engines.sram.phy.pins.reset``, ``sync_sram``
     - ``sram_clk``
     - 0
     - 0
     - 40
   * - ``run`` and ``sync_core_up`` of the tiles
     - ``event_clk``
     - 196
     - 0
     - 332
   * - ``sync_core_run`` and ``core_hold`` of the tiles
     - ``core_clk``
     - 0
     - 4
     - 1,048
   * - ``qspi_cs_n`` with the ``event_clk`` reset
     - ``qspi_sck``
     - 12
     - 0
     - 7
   * - ``sync_event`` stages
     - ``event_clk``
     - 1
     - 0
     - 69

Lines from the golden report:

.. code-block:: text

   crossing: port[0].mac.tx_live into event_clk, sinks cleared by resets.event_reset_global: 102
     violation: reset port[0].mac.tx_live clears port[2].mac.tx_fifo.<loge_mac_tx_fifo.v:56> (9 bits), sampled by frame_path.port[2].transmit.<loge_tx_editor.v:162> (27 bits, D, clock enable)
     violation: reset port[0].mac.tx_live clears port[1].mac.tx_fifo.wr_bin (10 bits), sampled by frame_path.port[1].transmit.read_slot (2 bits, clock enable)
   crossing: engines.sram.fifo_rst_n into event_clk, sinks cleared by resets.event_reset_global: 33
     violation: reset engines.sram.fifo_rst_n clears engines.sram.responses.rd_gray (5 bits), sampled by engines.sram.<loge_sram_ctrl.v:132> (5 bits, D)
   crossing: slow_path.tile[0].tile.run into event_clk, sinks cleared by resets.event_reset_global: 36
     violation: reset slow_path.tile[0].tile.run clears slow_path.tile[0].tile.commands.rd_bin (5 bits), sampled by slow_path.shell.<loge_sp_shell.v:182> (10 bits, D)
   crossing: resets.event_reset_global into event_clk, sinks kept RAM (statistics counters): 1
     violation: reset resets.event_reset_global clears stats.s3_valid (1 bits), sampled by stats.counters (4 bits, address)
   crossing: resets.event_reset_global into event_clk, sinks kept RAM (firmware words): 8
     violation: reset resets.event_reset_global clears slow_path.shell.<loge_sp_shell.v:833> (41 bits), sampled by slow_path.shell.fw_words (9 bits, write address, write data, write enable)
   crossing: resets.event_reset_global into event_clk, sinks no reset, not implied: count_reset.stages[?], osc_rst_n, port[0].mac.rxf_reset.stages[?], port[1].mac.rxf_reset.stages[?] and 10 more: 4146

The first four groups are the faults that were read in the RTL: the transmit FIFO's
``wr_ready`` and pointers into the egress editor (``phase``, ``read_slot`` and the words
of line 162), the response FIFO of the SRAM controller into the controller's
``event_clk`` registers, the command FIFO behind ``run`` into the shell, and the
statistics, action, profile, core and firmware-word RAMs written from flip-flops that
the ``event_clk`` reset clears. The upgrade image adds no kept-RAM violation, because
the subscriber tables are written from flip-flops without asynchronous reset.

The rule ends a reset's cone at every flip-flop that is not a synchronizer stage. The
``event_clk`` reset clears ``link_up``, the receive enable and each tile's ``run``
asynchronously, but they are causes of ``rxf_reset`` and ``run`` of their own, so the
``event_clk`` reset implies neither. That gives 24 to 32 violations into the receive
FIFO read side of each port and 78 into the ``run`` registers of each tile. Run with
``--clear-causes``, which adds the causes of such a flip-flop's own clear and so reads
implication more widely than the rule, the golden netlist has 6,924 violations in 73
crossings.

Most violations without a sink reset come from the whole-domain exception, which no
reset of ``event_clk``, ``tx_clk``, ``core_clk`` or ``rx_clk[i]`` meets. In ``event_clk``
the ``event_clk`` reset implies neither ``count_reset`` and ``osc_rst_n`` (configuration
only, they clear the frame accounting of the MACs) nor the ``rxf_reset`` and ``rx_held``
resets of the ports and the ``run`` resets of the tiles, so all 4,146 unreset
``event_clk`` registers that sample a flip-flop of the ``event_clk`` reset fail. With
``--clear-causes`` only ``count_reset`` and ``osc_rst_n`` stand in the way. In
``tx_clk`` ``txe_reset`` (configuration only) does the same, in ``core_clk`` each tile
has its own reset, and in ``rx_clk[i]`` the clock-presence divider is reset by
``event_clk`` only.

The self-test (``python3 flow/reset_crossings.py selftest``) passed 10 of 10 at bc5cd3f.
``tools/run_checks.py synth`` at bc5cd3f recorded the golden check as the listed miss
of ``tests/known_misses.txt``.

After the mend
--------------

The release run of commit 184b412 (``make release`` on a clean clone, 2026-12-24) ran
the check on the netlist of each image before place and route, and both passed:

.. list-table::
   :header-rows: 1

   * - Image
     - Flip-flops
     - Reset nets (cause sets)
     - Violations
   * - golden
     - 28,112
     - 23 (10)
     - 0
   * - upgrade
     - 30,208
     - 23 (10)
     - 0

Each side of a crossing is now cleared asynchronously by its own domain's reset alone
and takes the other domain's reset through ``loge_reset_copy`` as a synchronous clear,
the kept RAMs and the firmware windows of the core RAMs are written from flip-flops
without a reset behind a gate that samples ``rst_n``, and the resets that only a part
of a domain had (the frame accounting's configuration reset, the receive FIFO's read
side, the tiles' ``run``, the clock-presence divider, the QSPI toggles) were removed or
made synchronous, so every domain's resets meet the whole-domain exception. An
intermediate state of the mend (e5af039) left 48 violations, all of them the
``event_clk`` reset into the write ports of the core RAMs, which 1d8747b removed. The
listed miss was taken out of ``tests/known_misses.txt`` in 184b412.

Not checked
-----------

Polarity is not followed, so ``txk_reset`` (asserted only while both the
``event_clk`` and ``tx_clk`` resets are asserted) counts as implied by either. The
accounting of each crossing against a late synchronous assertion (``ST_TX_ABORT``, the
SRAM flush, the kill handshake) is not structural and was not checked here. Flip-flops
that synthesis renamed are named by instance and source line, and where the instance of
a module with several copies could not be told from the nets around a flip-flop, all
copies are listed. The upgrade image is not checked in CI.
