Test plan
=========

The top-level testbench (``tb_top``) drives four RGMII PHY models with independent
drifting clocks, an SRAM model and a QSPI host, and checks every egress frame and
every counter against the transaction-level reference model. The slow path is the real
one, four cores running the firmware image of ``build/fw``, except in the cases that
:doc:`verification` lists with the stand-in. A per-frame latency
monitor measures first bit in to first bit out on every case and reports the stage
intervals of :doc:`spec_latency`. Each case below is named as ``tb_top`` selects it.
CI runs the short cases, and the full-length runs (marked *full*) are one make target
outside CI. A case is built when its description exists in ``tests/cases/top/``. At
the time of writing these have one: ``smoke``, ``line_rate_short``,
``line_rate_full``, ``drift``, ``drift_full``, ``equal_first_hash``, ``entry_widths``,
``meter_colors``, ``hold_window``, ``learn``, ``learn_100k``, ``learn_100k_85``,
``learn_100k_90``, ``learn_65k``, ``latency_1522``, ``latency_mix``,
``freeze_relocate``, ``learn_duplicate``, ``ageing_sweep``, ``quarantine``,
``hold_retire_learn``, ``reset_core_reload_full``, ``reset_core_clk``,
``slow_verdicts``, ``pair_isolation``, ``event_reset``, ``sram_reset``,
``rx_clock_stop``, ``fcs_length_errors``, ``signature_collision``, ``egress_late``,
``reset_tx``, ``reset_event_tx``, ``reset_qspi``, ``reset_core_reload``,
``reset_core_domain``, ``overtake_latency``, ``slow_stall``, ``slow_stall_arp``,
``hold_retire_sweep``, ``mdio``, ``qspi_registers``, ``ecc_inject``, ``link_ecc``,
``watchdog_fallback``, ``watchdog_golden``, ``handoff_link_down``, ``handoff_tx_disable``,
``transmit_start``, ``line_rate_deadline`` and ``reinject_default_meter``, and on the
upgrade image
``upgrade_line_rate_short``, ``upgrade_line_rate``, ``hier_metering``,
``rebind_subscriber``, ``rebind_default``, ``upgrade_slow_stall``, ``learn_100k_upgrade``,
``upgrade_reset_event``, ``upgrade_reset_sram``, ``upgrade_reset_core``,
``upgrade_reset_tx`` and ``upgrade_reset_qspi``.
Every other case is not yet built.

The cases below have a recorded run (``runs/top/2026-12-21-added-cases.rst`` for the
stand-in cases, ``runs/top/2026-12-22-firmware-cases.rst`` and
``runs/top/2026-12-22-learn-full.rst`` for the firmware cases). The others have no
recorded pass here.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - ``egress_late``
     - passes. Both re-injected 1,522-byte frames are dropped as egress late, the
       64-byte variant on port 2 is re-injected and sent.
   * - ``reset_tx``
     - passes. The frames cut on the wire end with a bad FCS and are counted as
       ``ST_TX_ABORT``, and the TX good count of every port equals the good frames
       seen on it. Other counters are not checked, because the model takes counter
       retention as unspecified.
   * - ``reset_qspi``
     - passes
   * - ``reset_core_reload``
     - passes on the firmware: ``CORE_RESET`` lands while the cores hold detours, 24
       words of each image are written and read back, and the flows after the restart
       are learned. The ``core_clk`` domain reset of the stand-in case is kept as
       ``reset_core_domain``, and ``reset_core_clk`` resets ``core_clk`` during a
       firmware learn.
   * - ``reset_core_reload_full``
     - passes: the detours queued and shown to the slow path while every core is in
       ``CORE_RESET`` time out after ``DETOUR_TIMEOUT``
   * - ``learn``, ``freeze_relocate``, ``learn_duplicate``, ``hold_retire_learn``,
       ``ageing_sweep``, ``quarantine``
     - pass on the firmware (see the run record for their learn figures)
   * - ``overtake_latency``
     - passes since the egress backlog estimate keeps a frame that is between its
       queue and the frame path (it was cleared there, and B left at 36.95 us). The
       stand-in holds B's bucket with freezes, because a detour of another flow does
       not hold B and the SRAM model cannot delay one bucket. Port 1 to 0 keeps every
       freeze within 1 us (a chain over 6 us); port 0 to 1 holds one freeze for 13 us,
       past that rule, to reach the 10 us wait of the review finding. B then cannot
       leave before 32.2 us, so the case accepts a drop as ``ST_DROP_LATENCY`` or a
       send within 30 us; B is dropped, and no fast-path frame exceeds 30 us.
   * - ``slow_stall``
     - passes with the 400 us learn latency; ``HOLD_PEAK`` reads 5 and 6 held events
       for the two pairs, within the limit of 16.
   * - ``slow_stall_arp``
     - passes on the firmware. The cores are held in ``CORE_RESET`` for 150 us while
       eight ARP requests for the gateway address queue, and the firmware answers each
       once the cores have started.
   * - ``hold_retire_sweep``
     - passes: 72 learned line-rate flows, every gap from -4 to +20 cycles reached,
       one detour per flow. The re-injection cannot come more than 11 cycles before
       the word-0 write completes, so the unit-level misses of a late write are not
       reached at the top level. With the firmware (``hold_retire_learn``) the gaps run
       from 12 cycles before to 13 after, again one detour per flow.

Every case ends with the resource check: event entries, cells, header slots, hold
entries, slow-path slots, freezes and reservation counters back at their idle values,
and no frame sent twice or with wrong data and a good FCS.

Traffic and order
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pass condition
   * - ``smoke``
     - a few frames of each class on every port, table preloaded, an expiring TTL,
       pop and replace on an untagged frame, transport ports cut by the total length
       and by the header window
     - egress and counters match the model, expired frames punted
   * - ``line_rate_short`` and ``line_rate_full`` (full)
     - 64-byte frames at line rate on all ports, workers finishing in reverse order
     - no loss, per-flow order, every frame within 30 us
   * - ``upgrade_line_rate_short`` and ``upgrade_line_rate`` (full)
     - upgrade build, 64-byte frames at line rate on all ports for 150 us and 10 ms, two
       flows a port, each on its own action bound to one of four subscribers that colour
       green and yellow
     - no loss, per-flow order, every frame within 30 us, ``BACKOFF_DROPS`` zero, the
       busiest table port of each tracker below 10% of the cycles between its first and
       last append, ``TRACKER_STALLS`` recorded, subscriber counters and colour
       statistics within the model's bounds
   * - ``overtake_latency``
     - a 1,522-byte frame B whose bucket is held by an SRAM-model delay, a 1,230-byte
       frame C of another bucket right behind it
     - B within 30 us, ``ST_DROP_LATENCY`` zero
   * - ``pair_isolation``
     - full rate with a VLAN push on port 0 (port 1 oversubscribed)
     - ports 2 and 3 at line rate with no loss and within 30 us
   * - ``drift`` and ``drift_full`` (full)
     - PHY clocks at +1% on ports 0 and 2 and -1% on ports 1 and 3 (full: +100 and
       -100 ppm)
     - no loss on ports 1 and 3, no frame over 30 us on egress ports 0 and 2
   * - ``fcs_length_errors``
     - frames with bad FCS, runts and frames over 1,522 bytes on every port
     - each counted once under its receive cause, nothing forwarded
   * - ``equal_first_hash``
     - two live flows whose first candidate indices are equal
     - both forward with their own action and meter
   * - ``signature_collision``
     - a flow preloaded above a lower candidate that holds another flow with the same
       index, function number and signature
     - the shadowed flow misses, the other hits

Learning and the slow path
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pass condition
   * - ``hold_window``
     - empty table, one flow at 100% on port 0, 64-byte and 1,522-byte variants,
       firmware at its learn budget
     - order kept, followers after 3 us counted as hold window, peak held events
       reported, ``ST_DROP_LATENCY`` zero on port 1
   * - ``hold_retire_sweep``
     - 64-byte elephant learn, gap between the learn write and the re-injection swept
       from -4 to +20 cycles
     - exactly one slow-path event per flow
   * - ``hold_retire_learn``
     - 24 elephant learns by the firmware, which re-injects before its word-0 write
       completes
     - exactly one slow-path event per flow, the gaps reached reported
   * - ``egress_late``
     - port 0 at 1,522-byte line rate to port 1, two consecutive new flows, 32 us
       learns, and a short-frame variant with an empty egress
     - re-injected frames over ``B_SLOW`` dropped as egress late, backlog drains,
       ``ST_DROP_LATENCY`` zero
   * - ``slow_stall``
     - slow path paused 400 us under full load with two new line-rate flows
     - ports 1 and 3 lose nothing, held events stay within 16 per pair
   * - ``slow_stall_arp``
     - 1,522-byte line rate on all ports with ARP requests queued
     - every ARP reply is sent, no deadlock
   * - ``upgrade_slow_stall``
     - upgrade build, 64-byte frames at 90% on every port, every flow metered by a
       subscriber, ``CORE_RESET`` holding all cores for 150 us while twelve new flows on
       ports 0 and 2 detour, their learned action bound too
     - no deadlock, every drop counted against its port (conservation), the event, hold,
       slot and reservation registers (``QUEUE_FILL_0``, ``QUEUE_FILL_1`` with the
       second policing fill) zero after the drain, ``QUEUE_PEAK_1`` bits 22:16 non-zero
   * - ``learn`` and ``learn_100k`` (full)
     - new flows learned by the firmware at 50,000/s for 20 ms under 64-byte line rate
       over a table preloaded to 71% (``learn_100k``) and 85% (``learn_100k_85``), 5 ms
       at 90% (``learn_100k_90``), 65,000/s offered at 71% (``learn_65k``)
     - learned flows forward with their action and are in the table, preloaded flows
       kept, no fast-path frame past 30 us, learn latency median and 99th percentile
       against 8 and 20 us, cycles per learn from ``FW_WORDS`` and the testbench,
       sustained learn rate
   * - ``learn_100k_upgrade`` (full)
     - ``learn_100k`` on the upgrade image with the preloaded and the learned actions
       bound to three subscribers
     - as ``learn_100k``, with the subscriber counters, and its learn figures set beside
       those of ``learn_100k``
   * - ``latency_1522`` and ``latency_mix`` (full)
     - 10 ms at line rate with 1,522-byte frames, and with 64, 594 and 1,518-byte frames
       in 7:4:1, with learning under way
     - latency distribution and maximum per egress port, every fast-path frame within
       30 us
   * - ``freeze_relocate``
     - a flow at 64-byte line rate under a meter while the slow path moves its entry,
       repeated
     - no lost or duplicated frame, meter counts match the model, freeze released
       within 1 us of its acknowledgement
   * - ``ageing_sweep``
     - short tick (``TICK_SHIFT`` 12), ``AGE_LIMIT`` 1, preloaded idle ages and
       quarantine counts on entries the sweep reaches within 180 us, flows idle and
       active around the visits
     - the idle flow at the limit removed at its visit and learned again into its next
       candidate, active flows and flows below the limit kept, a quarantined entry not
       learned into before its count reaches zero. The meter after idles of 0.5, 1.5
       and 2.5 periods is not built, because a period is 65 ms at the shortest tick
   * - ``quarantine``
     - lookup hits in flight while the sweep invalidates their entries (eight idle
       flows whose line-rate bursts start 4 to 0.5 us before the visit)
     - a late write-back lands on a quarantined entry, no entry is made valid while in
       quarantine, every frame leaves with its action. A learn into the same candidate
       needs two more sweep periods (130 ms), so the new flow's meter is not reached
   * - ``learn_duplicate``
     - ``CORE_RESET`` of the only free core during a learn, the flow learned again by
       another core
     - one action used, the unused copy ages out
   * - ``meter_colors``
     - one flow at 64-byte line rate under a meter at half line rate
     - green, yellow and red counts match the model, SRAM words per frame equal 8
   * - ``rebind_subscriber``
     - upgrade build, four line-rate flows, one a port, each on its own action bound to
       subscriber 300; the binding of one action removed mid-stream and given back,
       ``SUB_CONTROL`` cleared and set under load
     - per-flow order kept, every frame forwarded, subscriber count and colour statistics
       within the model's bounds for either side of each change, ``SUB_CONTROL`` and
       ``SUB_BIND`` read back
   * - ``rebind_default``
     - upgrade build, learning off, a flow removed from the table through ``TABLE_CMD``
       while line-rate flows on every port load the second pass, so its later frames
       come back with ``LR_STATUS`` DEFAULT and an unbound learn default
     - the re-injected frames forwarded in order with the default action, one detour each,
       ``QUEUE_FILL_0`` and ``QUEUE_FILL_1`` zero at the end
   * - ``hier_metering``
     - upgrade build, six flows within their own meters on two subscribers whose sum
       exceeds the subscriber rates (subscriber 5 with red drop, subscriber 4,000
       without), a flow meter with red drop and one without, one flow unbound, frames of
       64 and 128 bytes
     - forwarded and dropped frames and bytes per subscriber, forwarded frames and bytes
       per flow, ``ST_DROP_METER_RED`` and ``ST_DROP_SUBSCRIBER_RED`` per port and the
       colour statistics within the model's bounds; the subscriber drops equal the
       ``ST_DROP_SUBSCRIBER_RED`` counts, and the subscriber frames equal ids 320 to 328
   * - ``entry_widths``
     - flows learned with an all-ones key and action 4,095
     - each hit returns the right action

Resets, recovery and errors
---------------------------

Each domain is reset alone in mid-traffic, and a transfer is offered in the first
cycle after each reset ends.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pass condition
   * - ``event_reset``
     - ``event_clk`` reset with a learn, a transmission and a re-injection in the first
       cycle after it
     - no stale event index used, no cell freed twice, cut frames end with a bad FCS
   * - ``upgrade_reset_event``
     - upgrade build, ``event_clk`` reset in traffic on four subscriber-metered flows,
       subscriber 7 drained before it; ``SUB_CONTROL`` set again 58 us after the reset
     - ``SUB_CONTROL`` and ``SUB_INDEX`` read zero after the reset, binding and profile read
       back unchanged, subscriber counters keep the counts from before the reset, and
       subscriber 7 passes a full bucket after the restart pass
   * - ``upgrade_reset_sram``, ``upgrade_reset_tx``, ``upgrade_reset_core``
     - upgrade build, ``sram_clk``, ``tx_clk`` or ``core_clk`` reset alone in traffic on
       subscriber-metered flows (the core reset during a learn whose action is bound)
     - ``SUB_CONTROL`` still set in the first access after the reset, subscriber counters
       and, where the model checks them, statistics within bounds
   * - ``upgrade_reset_qspi``
     - upgrade build, a new profile for subscriber 7 staged under traffic and its
       ``SUB_UNIT`` commit cut by ``qspi_cs_n`` in the data clocks, then committed whole
     - the old profile reads back after the cut commit and the new one after the second,
       and the subscriber's forwarded and dropped counts follow the old profile until the
       second commit, so no half-written profile was used
   * - ``reset_core_reload``
     - firmware reload at full load while a core holds a live detour
     - the detour and its followers are dropped and counted, resources idle after
   * - ``sram_reset``
     - ``sram_clk`` reset with lookups, policing, a learn and a move outstanding
     - errors counted as SRAM error, learn reported failed, no valid half-written
       entry, no hang. The engines smoke test places the reset one and two edges
       before the SRAM samples the data of a word-0 write, and checks that the SRAM
       takes the whole word
   * - ``reset_tx``
     - ``tx_clk`` reset mid-frame
     - cut frames counted as TX abort, the other domains continue
   * - ``reset_event_tx``
     - ``event_clk`` reset while 1,522-byte frames fill the wires of ports 1 and 3
     - each cut frame counted once as TX abort
   * - ``rx_clock_stop``
     - receive clock of port 2 stopped mid-frame and restarted
     - partial frame freed, port 3's egress drained as link down, pair 0/1 unaffected,
       next complete frame accepted
   * - ``reset_qspi``
     - ``qspi_cs_n`` raised in the middle of a write and of a read
     - the cut write is never issued, the next command works
   * - ``ecc_inject``
     - single and double bit errors through ``ECC_INJECT`` and ``ECC_MASK`` in the first
       word of five forwarded frames
     - three frames sent corrected with ``ST_ECC_CORRECTED`` of one word each, two
       bad-FCS frames counted ``ST_DROP_ECC``, the buffer's error registers and
       ``ERROR_FLAGS`` bit 3 after each
   * - ``watchdog_fallback`` and ``watchdog_golden``
     - upgrade image that never sets forward (start-up window shortened to 2 ms through
       ``WD_STARTUP`` and ``WD_CONTROL``), then forward, kicks with a 2 ms timeout, and
       no kick; the same in the golden image
     - relay in bypass until alive and after each expiry, ``prog_n`` low for 1.28 us at
       each expiry of the upgrade image and never in the golden image
   * - ``qspi_registers``
     - every register of :doc:`interface` read and written through the QSPI host at
       25 MHz, sampled table entries, unlisted offsets and addresses of no block, a read
       during an ``event_clk`` reset and accesses in the first cycles after it, a soft
       reset, a bus forced silent
     - reset values and access codes as in :doc:`interface`, status 0xF during the
       reset, 0x3 on a timeout or no block, 0x4 on a refusal
   * - ``mdio``
     - clause 22 reads and writes through ``MDIO_COMMAND`` to the MDIO PHY model, a
       command written while busy, an absent PHY
     - frames and data as written, busy while a frame runs, ``mdc`` timing, setup, hold
       and turnaround at the PHY model
   * - ``watchdog_heartbeat``, ``watchdog_heartbeat_golden`` (release)
     - forwarding cleared while alive with a long timeout, in the upgrade and the
       golden image
     - expiry 15 to 16 ms after the last heartbeat change, ``prog_n`` in the upgrade
       image only, relay in bypass until a kick with the heartbeat running
   * - ``link_ecc``
     - two flipped bits in a forwarded frame's first link through ``LINK_MASK``, an
       ``event_clk`` reset, then two in the first free-list entry through ``FREE_MASK``
       under load
     - the frame read past the broken link leaves with a bad FCS and no frame leaves with
       wrong data and a good FCS, admission stopped as ``ST_DROP_NO_CELL``, no cell
       handed out or freed twice, the broken chain kept until the reset, the fault
       registers and ``ERROR_FLAGS`` bit 0

Scheduler unit testbench
------------------------

``tb_sched`` drives ``loge_scheduler`` alone through its ports. Behavioural models stand
in for the receive aggregators, the stage workers, the slow-path cores and the egress
editors, and a scoreboard follows every frame from its offer for admission to its
hand-over to egress or its counted drop. The expected behaviour is taken from
:doc:`spec_scheduler`, :doc:`spec_latency`, :doc:`formats` and the message model of
:doc:`models`, never from the RTL. The tests are described in the case files of
``tests/cases/sched`` and run in the order of ``index.txt``. The testbench prints one
line per test, closes with ``N passed, N failed`` and ends with ``$fatal`` when a test
fails. CI runs it in Icarus Verilog (``python3 tools/run_checks.py unit --only sched``),
and it also builds in Verilator:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       -Wno-INITIALDLY --timescale 1ns/1ps -Irtl/include --top-module tb_sched \
       -Mdir build/tbsched/vl $(cat rtl/sched/files.f rtl/common/files.f) tb/unit/sched/tb_sched.v

The simulation takes ``+only=<test>``, ``+cases=<folder>``, ``+verbose`` (every drop,
detour end and freeze), ``+trace=<frame>``, ``+trace_all`` and ``+dbg_from=<cycle>
+dbg_to=<cycle>`` (the handshakes of those cycles).

Every model samples the scheduler's outputs at the rising edge of ``clk`` and applies
its next drives together 1 ns after it, and the test sequencer reads the models' state
2 ns after the edge, which keeps the testbench free of races in every simulator. The
scheduler clears its 1,024 tracker heads after a reset and admits
nothing for about 1,030 cycles, so a test starts 1,100 cycles after a reset. The
scheduler is reset before the first test, before a test that asks for it and after a
failed test. Otherwise the registers that a test changed are written back to their reset
values. A test starts a multiple of 64 cycles after the last reset, because the
scheduler's free-running turn counters would otherwise meet the traffic in another phase
in each simulator, and Icarus Verilog and Verilator then give the same result for every
test.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Behaviour
   * - Aggregators
     - one per port, offer the port's frames in order with a free header slot and cell
       chain and an arrival stamp of the offer less the reception time or a given age
   * - Workers
     - 4 parsers, 4 lookup engines, 2 policers and 4 rewrite engines with a set depth and
       random latency, finishing in random, reversed or entry order
   * - Lookup table
     - a flow hits when it was preloaded, or when its lookup read the table after the
       learn write that made the entry valid
   * - Slow path
     - 4 cores that re-inject, learn (a word-0 write issued with ``learn_issue_valid``
       and completed with ``learn_write_done`` at a set gap from the re-injection, one
       or two writes, or an error), drop, consume, stay silent or answer after the
       detour time-out, plus core resets, freezes, relocation writes under a freeze,
       stray verdicts and originated frames at given cycles. With ``sp_meet`` the
       cores hold ``sp_req_ready`` low until the cycle in which the hold table's sweep
       finds the shown detour timed out, or one cycle later. A core reset releases
       the core's freeze, withdraws a freeze request not yet presented and turns one
       already presented into a request whose acknowledgement holds nothing. The learn
       gate judges a write with ``learn_open`` as the learn port does, and the write
       reaches the scheduler as ``learn_issue_valid`` a cycle later.
       ``learn_open`` is checked against the records within 2 cycles, except during a
       core reset, just before a time-out and while a verdict waits in the
       scheduler's slice
   * - Egress
     - one per port, accepts with a set probability, returns ``eg_done`` after a random
       time and follows the case's ``link_up``
   * - Register bus
     - reads and writes at the start of a test, at given cycles and at its end

.. list-table:: Checks made in every test
   :header-rows: 1

   * - Check
     - Rule
   * - Order
     - the frames of a flow reach egress in the order they were offered
   * - Exactly once
     - every admitted frame is handed to egress once or freed once with one count of an
       allowed cause on the right port and with its length, and at the end of a test every
       event index, header slot and cell chain is back
   * - Payloads
     - every dispatch, detour and hand-over carries the frame's own data
   * - Reservation
     - a completion is never refused for 64 cycles or more
   * - Policing atomicity
     - no two frames with the same ``LR_ENTRY`` are in the policers at once, except
       where one has ``LR_STATUS`` DEFAULT, and both policing dispatches carry the
       no-entry bit exactly for an event with ``LR_STATUS`` DEFAULT
   * - Hold window
     - a frame of a detouring key released within ``HOLD_WINDOW`` of the detour is held
       and policed with the returned result after the detoured frame; one released after
       the window and before the re-injection is dropped as ``ST_DROP_HOLD_WINDOW``; one
       released after the re-injection is held or takes the returned result (its own if
       it hit) and is never dropped as hold window unless its pair holds 16; followers of
       a dropped detour are dropped as ``ST_DROP_SLOW_PATH``
   * - Hold retirement
     - a lookup dispatched before the entry's learn write completed never starts a second
       detour of its flow
   * - Egress
     - a frame goes to the other port of its pair, and a drop at the hand-off has a cause
       that its conditions allow; no frame older than ``LATENCY_LIMIT`` at its rewrite
       completion, no slow-path frame over ``B_SLOW`` and none to a port whose link is down
       is handed over, and no egress queue holds more than ``EGRESS_LIMIT``
   * - Shares
     - a port holds at most 120 event entries and the slow path at most 32, and
       ``ST_DROP_NO_EVENT`` is counted only for a port at 120
   * - Freeze
     - no lookup or policing of a frozen bucket is dispatched, and no frame of the bucket
       is in a lookup engine or policer at the acknowledgement
   * - Ports
     - dispatch, egress and admission handshakes have at most one valid or ready bit set,
       a payload holds while its valid waits, and no output valid or ready is high or
       unknown in and after reset. ``sp_req_valid`` falls without ``sp_req_ready`` only
       for a detour at least ``DETOUR_TIMEOUT`` old, which is never taken afterwards
   * - Idle
     - after every test the occupancy registers (``EVENTS_USED``, ``EVENTS_SLOW``,
       ``HOLD_USED``, ``SLOW_SLOTS``, ``QUEUE_FILL_0``, ``QUEUE_FILL_1``,
       ``EGRESS_BACKLOG``) read zero and the ``ST_SLOW_DETOUR`` counts equal the detours
       made
   * - Progress
     - nothing may stand still for 4,000 cycles with frames in flight
   * - Reset
     - a register read and an offer for admission in the first cycle after a reset

A test adds its own expectations (counts of causes, detours, frames sent, held
followers, drops per flow and register values at its end or at given cycles).

The specification leaves some timing open. The testbench accepts the outcomes below and
nothing else.

.. list-table:: Bounds
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Completion refusal
     - 64 cycles
     - The arbitration point takes one enqueue a cycle, forwarded events first. The 13
       other workers, a re-injection and up to 32 held followers ahead of a completion
       make 46 cycles. A longer wait also spends the 1.5 us lookup budget of
       :doc:`spec_latency` (Bound).
   * - Release
     - 64 cycles
     - The hold table judges a lookup at its release from the tracker, which is not
       bounded. A frame is taken as released within 64 cycles of the later of its own
       completion and those of the earlier lookups of its bucket. A hold table further
       behind fills the tracker's completion FIFO, so completions are refused as well.
   * - Window edge
     - 64 cycles before, 2 after
     - a frame whose release may fall on either side of ``t0 + HOLD_WINDOW`` may be held
       or dropped
   * - Re-injection edge
     - 64 cycles before, 8 per waiting frame of the flow plus 16 after
     - a frame released around the re-injection may be dropped as hold window, held or
       given the returned result
   * - Late retirement
     - 256 cycles
     - an entry retires only when its conditions hold, so it may stay a little longer
   * - Hand-off backlog
     - ``B`` at the rewrite completion plus 512 byte times
     - a latency or ``B_SLOW`` drop inside it is accepted, one outside it fails
   * - Freeze request
     - 10 cycles
     - a frame already parsed when the request came may still reach an engine before the
       acknowledgement, which then waits for it
   * - Link loss
     - 8 cycles
     - a frame already read for the frame path may still go out
   * - Count matching
     - 200 cycles
     - a freed frame and its count must meet within this time
   * - Shown detour
     - ``DETOUR_TIMEOUT`` plus 512 cycles
     - a detour may stay shown on ``sp_req`` past its time-out while the hold engine
       serves other jobs first, and one shown longer fails

A case file holds tests, each from ``test <name>`` to ``end``. Cycles count from the start
of the test, and register offsets, masks and values are hexadecimal.

.. list-table:: Case file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``seed``, ``knob``, ``reg``
     - random seed; a model setting (stage depths, latencies, orders and ready
       percentages, egress and slow-path behaviour, ``stall``, ``limit``, ``done_wait``,
       ``reset_before`` and others); a register write before traffic
   * - ``flow <id> <port> <class> <in table> <action> <entry> [<hash>]``
     - a flow with a random key, its order hash forced when given
   * - ``slow <flow> <verdict> <latency> <gap> <action>``
     - the slow path's answer to the flow's detours: ``reinject``, ``learn``, ``drop``,
       ``consume``, ``silent``, ``late`` or ``latelearn`` (after the detour time-out)
   * - ``frames``, ``frame``, ``random``
     - a run of frames of a flow; one frame with the status of each worker and its age;
       random flows and frames
   * - ``at <cycle> <action> ...``
     - ``link``, ``egready``, ``corereset``, ``freeze``, ``orig``, ``reset``, ``reg``
       (write), ``read <offset> <mask> <value>``, ``spready``, ``stageready``
   * - ``expect <what> ... <lo> <hi>``
     - ``stat``, ``detours``, ``tx``, ``followed``, ``drops``, ``reg`` (event counters as a
       difference over the test), ``freezes``, ``window``, ``timeout`` (cycles from
       ``t0 + DETOUR_TIMEOUT`` to the free of every unanswered detour), ``withdrawn``
       (detours withdrawn from ``sp_req``), ``meets`` (detours taken in the cycle in which
       the sweep found them timed out)

``tb/unit/sched/plant_faults.py`` copies the scheduler to ``build/tbsched/faults``,
plants one fault at a time by a text substitution, and runs the test aimed at it and the
same test on the unmodified scheduler. A fault is caught only when the test passes on the
original and fails on the copy. A fault whose text no longer matches the RTL stops the
run before anything is simulated, and ``--check``, which the lint check of CI runs, only
reports such faults. When a faulted line is renamed, moved or rewritten, the fault moves
with it, and it is removed only when its logic is gone.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (:doc:`models`) is a script in
``tests/cases/ordering``, and the scheduler unit testbench replays each one at the
scheduler's ports (``tests/cases/sched/counterexamples.txt``). The tracker cases drive
one ``sched_tracker`` directly.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pass condition
   * - ``timeout_held_follower``
     - a detour times out while a follower is held, its core answers late or never
     - both frames dropped as ``ST_DROP_SLOW_PATH`` and the follower's entry, slot and
       reservation freed; the timed-out event keeps its entry until the late verdict or a
       reset of its core
   * - ``held_result``
     - a follower held behind a learn whose own lookup missed
     - the follower enters policing with the learned action and entry
   * - ``hold_hit_follower``
     - the learn write lands while the detour is open, the follower hits
     - the follower is held and leaves after the detoured frame
   * - ``police_same_flow``
     - a re-injected frame and its held follower reach policing back to back
     - the second is dispatched only after the first meter write-back, no update lost
   * - ``retire_after_reset``
     - the learn write lands, then the core is reset before it re-injects, a follower
       still in lookup
     - the follower is dropped with the detour, one detour for the flow
   * - ``relocate_queued_policing``
     - a freeze while the re-injected frame waits in the policing queue
     - the freeze is acknowledged only after that frame's meter write-back
   * - ``relocate_before_reinject``
     - a move of a flow requested between its learn and its re-injection
     - the move waits until the hold entry has retired
   * - ``freeze_queued_lookup``
     - a freeze while frames of the bucket wait in the lookup queue
     - the freeze is acknowledged, the queued frames pass after the thaw
   * - ``timeout_late_learn``
     - a detour times out while its core works on it
     - the late learn and verdict are discarded, no entry and no second hold
   * - ``tracker_back_to_back``
     - two appends of one key in consecutive cycles
     - release in entry order through the tail bypass
   * - ``tracker_head_bypass``
     - completions of one key in the cycles its head is written
     - every completion is released
   * - ``tracker_index_reuse``
     - an index released by the chain reused at once under another key
     - it is not released before its own completion
   * - ``tracker_chain_snapshot``
     - a completion at the head releases the done events behind it
     - the chain stops at the tail it read
   * - ``tracker_first_append``
     - the first append of a key after reset
     - no next pointer written
   * - ``tracker_out_of_order``
     - the second event of a key completes first
     - it waits for the first
   * - ``tracker_load`` (``tb/unit/tracker_load``)
     - the sequence tracker alone under the upgrade's visit count: 64-byte line rate on
       four ports (one event every 10.5 cycles), five ordered visits an event, workers
       finishing in random and reversed order
     - each head and tail table busy in under 10% of cycles on each of its read and
       write ports, order kept, no completion waiting beyond its bound. It drives the
       reversed completion order that the top level cannot force, while
       ``upgrade_line_rate`` counts appends and releases of the built trackers with the
       engines finishing in their own order. Passes with 9.53% per port, which is 1/10.5
       by construction; counted as any access to a table (an append reads the tail and
       writes it in the next cycle) the load is about 19%

Runs and checks outside the testbench
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - What
     - Status
   * - ``model_messages``
     - Murphi model of queues, workers, tracker and slow path, core resets included
       (``make model``, outside CI)
     - built, run recorded in :doc:`models` (1,389,701 states, no error, liveness
       proved, its planted faults caught)
   * - ``model_tracker``
     - Murphi model of the tracker pipeline cycle by cycle (``make model``)
     - built, run recorded in :doc:`models` (328,723 states with the load stage, no
       error, liveness proved, its planted faults caught)
   * - ``field_widths``
     - ``tools/field_widths.py`` in the lint stage: every width define of
       ``loge_defs.vh`` against its figure in :doc:`formats`, :doc:`spec_flow` and
       :doc:`spec_buffer`, the fields of every packed record within their width and
       without overlap, the four entry words at 36 bits each, the 106-bit key rebuilt
       from the stored 89 bits and the 17 bits of the entry index for 310 keys under
       all four functions, the entry layout against the table of :doc:`formats`
       (Flow table entry), that ``loge_flow_lookup`` reads words 0 to 2 only through
       the ``FT_*`` defines, and every define used by some check
     - built, passes (117 checks). It fails with ``FT_B_LOW`` moved by one bit, with
       the table of the text moved by one bit, and on the lookup that compared words 1
       and 2 as written-out slices. It does not check the bit order inside the parse,
       base, lookup and edit records, which the specification does not fix, nor the
       defines' use in units other than the lookup
   * - ``pack_pll``
     - ``tools/clock_plan.py``: in the lint stage, both EHXPLLL read from
       ``loge_clocks.v`` with their fixed sites, feedback, PFD and VCO ranges, every
       output's net, frequency and the phases of ``tx_clk_90`` (90 degrees) and
       ``sram_clk_pin`` (180 degrees); in the pack stage, the frequencies nextpnr
       derives on the six output nets from the 25 MHz constraint
     - built, passes; planted fault M005 (``CLKOS_CPHASE`` one step late) is caught
   * - ``rgmii_tx_timing``
     - the PHY model checks TXD setup and hold against TXC (1.2 ns each) in every
       top-level case
     - built, passes; planted fault M004 (the simulated 90 degree clock 0.2 ns after
       ``tx_clk``) fails ``line_rate_short`` with TXD setup 200 ps before TXC. The
       simulation model of the PLL sets the phase itself, so ``pack_pll`` ties it to
       the PLL parameters
   * - ``pin_plan``
     - ``tools/pinplan.py --check`` and a pack of the LPF
     - built, passes (see :doc:`pins`)
   * - ``flow_fill``
     - ``tools/flow_fill.py`` figures of :doc:`spec_flow`
     - built, run by hand
   * - ``flash_image``
     - ``tools/flash_image.py selftest`` in ``make test``: two small designs packed for
       the LFE5U-85F as golden and upgrade image, assembled and read back (size, comment,
       preamble, device ID, multiboot bit, SPI mode, usercode, every frame and block RAM
       CRC16, ``BOOTADDR`` through ``ecpunpack``, jump table, erased gaps), then seven
       copies with one planted fault each (truncated, jump table address, golden slot
       moved, flipped frame bit, images swapped, stray byte, wrong boot address)
     - built, passes (8 checks); ``make flash-image`` runs the same check on the
       full-size images outside CI
