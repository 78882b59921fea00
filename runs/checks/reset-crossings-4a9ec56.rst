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
of ``make firmware``, and the check was run on each netlist with the check of 9d531a3:

.. code-block:: text

   python3 flow/crossings.py resets build/golden/synth/loge.json
   python3 flow/crossings.py resets build/upgrade/synth/loge.json

Both fail (exit 1). The golden run took 19.8 s and 391 MB, the upgrade run 17.1 s and
414 MB, netlist reading included.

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
     - 54 (21)
     - 810
     - 63
     - 6,059
     - 6,932 (89,952)
     - 73
   * - upgrade
     - 30,112
     - 54 (21)
     - 849
     - 63
     - 6,281
     - 7,193 (92,915)
     - 73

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
     - 46
     - 59
     - 4,153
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
     - 168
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
     - 70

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
   crossing: resets.event_reset_global into event_clk, sinks no reset, not implied: count_reset.stages[?], osc_rst_n: 4153

The first four groups are the faults that were read in the RTL: the transmit FIFO's
``wr_ready`` and pointers into the egress editor (``phase``, ``read_slot`` and the words
of line 162), the response FIFO of the SRAM controller into the controller's
``event_clk`` registers, the command FIFO behind ``run`` into the shell, and the
statistics, action, profile, core and firmware-word RAMs written from flip-flops that
the ``event_clk`` reset clears. The upgrade image adds no kept-RAM violation, because
the subscriber tables are written from flip-flops without asynchronous reset.

Most violations without a sink reset come from the whole-domain exception, which no
reset of ``event_clk``, ``tx_clk``, ``core_clk`` or ``rx_clk[i]`` meets. In ``event_clk``
and ``tx_clk``, ``count_reset`` and ``txe_reset`` (from ``osc_rst_n``, configuration
only) clear the frame accounting of the MACs, and the ``event_clk`` reset does not
imply them, so all 4,153 unreset ``event_clk`` registers that sample a flip-flop of the
``event_clk`` reset fail. In ``core_clk`` each tile has its own reset, and in
``rx_clk[i]`` the clock-presence divider is reset by ``event_clk`` only.

The self-test (``python3 flow/reset_crossings.py selftest``) passed 6 of 6 at 9d531a3.
``tools/run_checks.py synth`` at 9d531a3 recorded the golden check as the listed miss
of ``tests/known_misses.txt``.

Not checked
-----------

Polarity is not followed, so ``txk_reset`` (asserted only while both the
``event_clk`` and ``tx_clk`` resets are asserted) counts as implied by either. The
accounting of each crossing against a late synchronous assertion (``ST_TX_ABORT``, the
SRAM flush, the kill handshake) is not structural and was not checked here. Flip-flops
that synthesis renamed are named by instance and source line, and where the instance of
a module with several copies could not be told from the nets around a flip-flop, all
copies are listed. The upgrade image is not checked in CI.
