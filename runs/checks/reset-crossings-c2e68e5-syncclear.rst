Reset crossings of Release 2.2 with synchronous clears read as resets
=====================================================================

The check of c2e68e5 read every flip-flop without an asynchronous clear as one without
a reset. ``event_clk`` has one asynchronous reset, so every ``event_clk`` flip-flop
without one passed by the whole-domain exception, among them the frame accounting of
the transmit MACs, which the configuration reset clears synchronously
(``count_rst_n``) and which outlives the ``event_clk`` reset. The check of 35fdaf3
reads a synchronous clear driven by a reset, a reset copy or a gate of these as a
reset, which the source's reset must imply (doc/verification.rst, Reset crossing
check).

Self-test
---------

Two planted cases were added in ``tests/cases/resets``. With the check of c2e68e5 the
self-test gave ``16 passed, 1 failed``: ``sync_clear_bad.v``, a counter cleared
synchronously at configuration and enabled by a valid flag that the domain's only
asynchronous reset clears, gave ``0 violations (0 sink bits) in 0 crossings``. The
check of 35fdaf3 gives ``17 passed, 0 failed`` and reports the counter, ``cleared
synchronously by count_rst_n``.

Netlists of c2e68e5
-------------------

The netlists of the release run of c2e68e5 (``runs/pnr/release-2.2.rst``), read with
``python3 flow/reset_crossings.py NETLIST --limit 2``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check of c2e68e5
     - Check of 35fdaf3
     - Flip-flops cleared synchronously
   * - golden
     - 0 violations
     - 133 (700 sink bits) in 2 crossings
     - 861, by 3 reset nets
   * - upgrade
     - 0 violations
     - 132 (700 sink bits) in 2 crossings
     - 861, by 3 reset nets

.. code-block:: text

   crossing: resets.event_ok[?] into event_clk, sinks cleared synchronously by count_rst_n: 25
     violation: reset resets.event_ok[?] clears resets.sync_event.stages (1 bits), sampled by port[0].mac.abort_ack (1 bits, D, clock enable)
     violation: reset resets.event_ok[?] clears resets.sync_event.stages (1 bits), sampled by port[0].mac.accepted (10 bits, clock enable)
   crossing: resets.event_reset_global into event_clk, sinks cleared synchronously by count_rst_n: 108
     violation: reset resets.event_reset_global clears frame_path.port[0].transmit.<loge_tx_editor.v:162> (1 bits), sampled by port[0].mac.abort_ack (1 bits, D, clock enable)
     violation: reset resets.event_reset_global clears frame_path.port[0].transmit.<loge_tx_editor.v:162> (1 bits), sampled by port[0].mac.accepted (10 bits, clock enable)
   133 violations (700 sink bits) in 2 crossings

Every violation is in the ``event_clk`` half of the accounting of ``port[p].mac``. The
sources on the golden netlist, counted over the four ports: the editor's hand-off
register (``loge_tx_editor.v:162``, 28), the FIFO's write pointer ``wr_bin`` (28) and
its other write-side registers (``loge_mac_tx_fifo.v:59``, 28), the hunt flag
(``loge_port_mac.v:184``, 24) and the ``event_clk`` reset synchronizer's stage, which
``txf_ready`` takes as data (25). The sinks are ``accepted`` (16), ``cut_owed``,
``reported``, ``owed``, ``owed_space`` and ``abort_ack`` (20 each) and
``tx_stat_valid`` (17). The netlist keeps no net named ``partial``, so that register is
not in the list under its name.

A first reading also reported ``finished_cross.meta``, the first synchronizer stage
that takes ``rst_n`` as data, because the D of a first stage was allowed to come only
from outside the async_reg flip-flops of its clock. A reset synchronizer's stage
asserts asynchronously, so a flip-flop that samples it is a first stage, and the check
of 35fdaf3 reads it so.

Fix
---

The accounting takes frame starts, frame ends and dropped words from three registers
that ``tx_run`` clears synchronously, a cycle after the handshake (e0dd49d,
doc/spec_clocks.rst, Reset crossings). On the netlists synthesized from e0dd49d the
check gives ``0 violations (0 sink bits) in 0 crossings``: golden 28,140 flip-flops,
873 of them cleared synchronously by 4 reset nets, 7.3 s; upgrade 30,236 flip-flops,
5.8 s. The release run of e0dd49d checks both netlists again.

Not checked here
----------------

A synchronous clear that synthesis folds into the D logic, or whose cone reaches a
register (the cores' ``core_hold``, the ``CORE_RESET`` bits), is still read as no reset
(doc/verification.rst, Not checked).
