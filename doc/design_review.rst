Design review
=============

The plan was checked twice against concrete cases worked through it with only the
requirements and the plan at hand. Every fault that a case showed is listed below
with its severity, its fix and the test or run that covers it (names as in
:doc:`testplan`, which marks the cases not yet built). The rows that name the message
model or the tracker model are counterexamples of the protocol models
(:doc:`models`), each kept as a case in ``tests/cases/ordering`` and as a planted
fault of the model run.

The release result of every row comes from the release run of commit 59678c5
(Release 2.0, ``make release`` on a clean clone, started 11:11 UTC on 2026-12-23),
except where the row names another source. A case said to pass on both images passed
in the top-level cases of the golden run and again among the cases that name no image
on the upgrade image. The release does not run the protocol models. The model passes
and the caught model faults come from ``make model`` on commit 5517eab for the message
and tracker models, which are unchanged at 59678c5, and on commit 9d53db8 for the
upgrade model, which is unchanged since. Place and route figures of the upgrade image
are those of the README's Release 2.0 section.

The released commit is ea43b6f, whose receive MACs take each byte one ``rx_clk`` cycle
later (a second register stage after the capture registers). Its release run
(``runs/pnr/release-2.0.rst``) gave every case the same verdict and the same check
counts as the run of 59678c5 quoted below; the line-rate latencies were the same, and
the learn cases' figures moved by less than 2%: ``learn_100k`` 99th percentile 40.29 us,
``learn_100k_85`` median 17.95 and 99th percentile 95.62 us, ``learn_100k_90`` median
24.85 and 99th percentile 133.18 us, ``learn_65k`` 99th percentile 49.54 us, and on
the upgrade image ``learn_100k_upgrade`` 40.66 us.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 20 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Release result
   * - Sequence tracker with one update per cycle: the upgrade needs
       5 x 2 x 5.952 + 0.4 = 59.9 M updates/s, 96% of 62.5 MHz, and a 20-event release
       burst takes about 7.7 us to clear.
     - critical
     - separate head and tail tables per ordered stage, under 10% load each
     - ``upgrade_line_rate``, ``tracker_load``
     - ``upgrade_line_rate`` pass (busiest tracker table port 9.52%, ``TRACKER_STALLS``
       and ``BACKOFF_DROPS`` zero), ``tracker_load`` pass (12 of 12 unit checks, busiest
       table port 9.53%)
   * - A 1,522-byte frame waits 10 us for an order wait while a 1,230-byte frame of
       another bucket overtakes it to the same egress, so its first bit leaves at
       33.2 us.
     - critical
     - ``P`` at most 5 us and the bound counts overtaking: 12.2 + 2 x 5 + 3 + 1 = 26.2 us
     - ``overtake_latency``, latency monitor in every run
     - ``overtake_latency`` pass (top level, both images); latency monitor: no fast-path
       frame past 30 us in any top-level case (largest 29.81 us in ``learn_100k_85`` on
       the golden image and 29.85 us in ``learn_65k`` on the upgrade image)
   * - A new line-rate flow whose first frame detours for 32 us gets about 48 frames
       held, a backlog that never drains at equal rates.
     - critical
     - followers held for at most 3 us after the detour began, later ones dropped and
       counted
     - ``hold_window``
     - pass (top level on both images and scheduler unit)
   * - Egress slots reserved at rewrite: VLAN push on 64-byte frames oversubscribes
       port 1 (104.8%), fills the shared rewrite queue, and pair 2/3 events in the same
       bucket wait about 21 us.
     - critical
     - egress queues not reserved, drop at the hand-off when full, pair bit in the
       order key
     - ``pair_isolation``
     - pass (top level on both images and scheduler unit)
   * - A firmware reload resets the cores while one holds a detour, and its hold entry
       never clears. An ``event_clk`` reset lets a core re-inject a stale event index,
       so two events share an entry and cells are freed twice.
     - critical
     - the event domain records each core's event and drops it on a core reset or
       timeout, an ``event_clk`` reset takes the cores and the far side of its FIFOs,
       a transmit MAC cut mid-frame sends a bad FCS
     - ``reset_core_reload`` (firmware image rewritten under ``CORE_RESET`` with live
       detours), ``reset_core_reload_full``, ``reset_core_clk``, ``reset_core_domain``,
       ``learn_duplicate``, ``event_reset``, ``reset_event_tx``, ``model_messages``
     - pass, all seven top-level cases on both images; ``model_messages`` pass as
       ``ordering_messages`` (1,389,701 states) in ``make model`` of commit 5517eab, not
       run by the release
   * - A slow path paused 400 us with two new line-rate flows holds 2.98 events/us
       until the event store is full, and a core waiting for a cell to send an ARP
       reply can deadlock when 4 x 384 cells are the whole buffer.
     - major
     - 3 us hold window (and 16 held events per pair), 376 cells per port and 32 kept
       for the slow path, which reserves entry, cells and slot before it originates
     - ``slow_stall`` (stand-in), ``slow_stall_arp`` (cores held in ``CORE_RESET`` for
       150 us, replies originated by the firmware)
     - pass, both (top level on both images)
   * - Direct-mapped flow table: 50,000 active flows leave 8,431 unplaced and 128K
       offered flows store only 82,853, and unplaced flows detour on every frame.
     - major
     - four candidates per key, signature word first, relocation by the slow path,
       SRAM at 100 MHz for eight words a frame
     - ``learn_100k`` and ``learn_100k_85`` (full), ``learn_65k`` and ``learn_100k_90``
       (release), ``learn``, ``equal_first_hash``, ``flow_fill``
     - listed miss on both images: on the golden image ``learn_100k`` learn latency 99th
       percentile 39.95 us (target 20 us), ``learn_100k_85`` median 17.94 us (target 8
       us) and 99th percentile 95.70 us, ``learn_65k`` 99th percentile 49.09 us,
       ``learn_100k_90`` median 24.83 us and 99th percentile 132.77 us; on the upgrade
       image 40.53 us, 17.97 and 95.55 us, 49.09 us, 25.12 and 132.45 us; every detour
       learned in all eight; ``learn`` and ``equal_first_hash`` pass (top level, both
       images); ``flow_fill`` not found in the release run (it is run by hand)
   * - Ports 0 and 2 at +100 ppm build 149 frames/s of backlog on ports 1 and 3, fill
       the shared 512-entry store after about 1.5 s, and then traffic 1 to 0 and 3 to
       2 loses about 75 frames/s.
     - major
     - 120 event entries per ingress port, egress limits with drop
     - ``drift``, ``drift_full``
     - pass, both (top level on both images)
   * - Removing a flow's subscriber meter in traffic lets a later frame skip the second
       policing queue and leave before an earlier one (upgrade).
     - major
     - every policed event passes the second policing queue, released in bucket order
       and dispatched atomically per subscriber
     - ``rebind_subscriber``, ``rebind_default``
     - pass, both (upgrade image)
   * - 144 bits less a 36-bit meter word and a 106-bit key leave 2 bits for valid,
       action and profile.
     - major
     - invertible index mixes, so an entry stores only what its index does not imply,
       profile moved to the action word
     - ``field_widths``, ``entry_widths``
     - ``field_widths`` pass (119 of 119 checks), ``entry_widths`` pass (top level, both
       images)
   * - tx_clk, its 90 degree copy, event_clk, the SRAM pin clock and core_clk do not fit
       the four outputs of one PLL.
     - major
     - two EHXPLLL: tx and SRAM clocks on one, event and core clocks on the other
     - ``pack_pll``, ``rgmii_tx_timing``
     - ``pack_pll`` pass as the clock plan checks of the PLL parameters (29 of 29) and
       of the packed PLL outputs (10 of 10); ``rgmii_tx_timing`` not found in the
       release run by name, 0 PHY errors in every top-level case on both images
   * - A policer using the lookup's copy of the meter word loses updates for a flow
       whose frames are 42 cycles apart, and a re-read was missing from the SRAM
       budget.
     - minor
     - lookup reads key and action words only, the policer reads and writes the meter
       word, budget of eight words a frame
     - ``meter_colors``
     - pass (top level on both images)
   * - A lookup that read the slot just before the learn write misses after the hold
       entry was freed and starts a second detour, in about 29% of such learns.
     - minor
     - a hold entry retires only after the learn write completes and every older
       lookup has left the lookup stage
     - ``hold_retire_sweep`` (top level and scheduler unit), ``hold_retire_learn``
       (firmware, re-injection 8 cycles before to 14 cycles after the write completes in the release run),
       ``hold_retire_late_write``,
       ``hold_done_miss``, ``hold_done_lookup``, ``learn_two_writes``,
       ``learn_error_retire``
     - pass, every named test: ``hold_retire_sweep`` top level on both images and
       scheduler unit, ``hold_retire_learn`` top level (re-injection 8 cycles before to
       14 cycles after the write on the golden image, 8 before to 11 after on the
       upgrade image), the other five scheduler unit (61 of 61 scheduler unit tests, 56
       of 56 with the second pass)
   * - Re-injected frames at full load: port 0 at 1,522-byte line rate to port 1, two
       consecutive new flows with 32 us learns leave 24.7 us of backlog that never
       drains.
     - critical
     - a slow-path frame is dropped at the hand-off when the backlog it would leave
       exceeds ``B_SLOW`` (3.8 us, 475 byte times), and every frame predicted to leave
       after its 30 us is dropped and counted
     - ``egress_late``, ``slow_stall_arp`` (originated replies), latency monitor
     - pass, both cases (top level on both images), latency monitor: no fast-path frame
       past 30 us
   * - Moving a flow entry while its frames are in lookup or policing writes a meter
       word back to the old place and loses known flows in flight.
     - critical
     - bucket freeze: lookups of the bucket stop, the scheduler acknowledges once none
       is in lookup or policing, the entry is copied signature last, the old one
       invalidated, then the freeze is released, one freeze per core
     - ``freeze_relocate`` (firmware moves under a metered line-rate flow),
       ``learn_100k_85``
     - ``freeze_relocate`` pass (top level, both images), ``learn_100k_85`` listed miss:
       learn latency median 17.94 us (target 8 us) and 99th percentile 95.70 us (target
       20 us) on the golden image, 17.97 and 95.55 us on the upgrade image, every flow
       learned
   * - Nothing removes old flows, so at 50,000 learns/s the table is full in 2.6 s.
     - critical
     - ageing sweep in the SRAM controller with an idle age cleared by every policer
       write-back, removal after ``AGE_LIMIT`` periods, quarantine of two sweep periods
       before reuse
     - ``ageing_sweep``, ``quarantine`` (a late write-back lands on a quarantined entry),
       the testbench's quarantine rule in every firmware case
     - pass, both (top level on both images), quarantine rule: no error in any top-level
       case
   * - A reset of ``sram_clk`` alone leaves requests outstanding forever, so the lookup
       engines and policers hang.
     - major
     - both sides of the crossing FIFOs cleared, every outstanding request completed
       with an error, the event dropped and counted, the slow path told its learn
       failed, word 0 of a learn written last
     - ``sram_reset``
     - pass (top level on both images)
   * - An upgrade that loads but never forwards cannot bring back the golden image,
       because the watchdog only drives the relay.
     - major
     - open-drain ``prog_n`` to PROGRAMN pulsed by the upgrade image's watchdog, upgrade
       built with its next boot address at the golden image
     - ``watchdog_fallback``, ``flash_image``
     - ``watchdog_fallback`` pass (top level), ``flash_image`` pass as the flash image
       selftest (8 of 8)
   * - Two keys share candidate index ``i`` and the 33-bit signature under function
       ``i``. A lookup reads words 1 and 2 only at the first signature match, so the
       key in the higher candidate is never found and detours on every frame.
     - minor
     - placement rule: no key above a lower candidate with its function number and
       signature, such a learn goes lower, relocates or fails and is counted, a
       shadowed key is learned again (about 2^-33 per occupied lower candidate)
     - ``signature_collision``, model tests
     - pass (top level on both images), reference model tests 40 of 40,
       ``lookup_stops_at_first_signature_match`` and
       ``learn_stays_below_signature_match`` among them
   * - A UDP header whose ports lie past the IPv4 total length (padding of a short
       datagram) or past the 64-byte header window gives a key from padding or from
       bytes the parser never read.
     - minor
     - ports only when all four bytes lie within the total length and the window,
       otherwise zero
     - ``smoke``
     - pass (top level on both images)
   * - Message model: a detour times out while a follower is held, and the dropped
       follower keeps its policing reservation, so one policing slot leaks at every such
       timeout until the stage stalls.
     - critical
     - every drop frees exactly the slot that the event holds, a slow-path slot and its
       hold entry are freed together at retirement
     - ``timeout_held_follower``, model fault ``slot_leak``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: held followers enter policing with their own lookup result (a
       miss), so the policer gets an event without an action or entry.
     - critical
     - held events take the detoured event's returned result and entry address
     - ``held_result``, model fault ``held_own_result``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: the learn write lands while the detour is open, and a follower
       whose lookup now hits goes straight to policing and leaves before the detoured
       frame.
     - critical
     - while an entry is open or releasing, every event of the key released from
       lookup joins the held list, hit or miss
     - ``hold_hit_follower``, model fault ``hit_passes_hold``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: two frames of one flow reach policing back to back, the first
       through a detour, and both are in the policers at once.
     - critical
     - an entry is locked from policing dispatch until its meter write-back has been
       issued, for re-injected and held events too
     - ``police_same_flow``, model fault ``police_not_atomic``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: the learn write lands and the core is reset before it
       re-injects. A follower that read the table before the write leaves lookup after
       the entry was freed and starts a second detour.
     - major
     - an entry retires only when the detour has ended, the write has completed and
       every lookup dispatched before the completion has been released
     - ``retire_after_reset``, model fault ``early_retire``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: a relocation is requested while the re-injected frame waits in
       the policing queue, and the move lands before its meter write-back, which then
       goes to the old entry.
     - critical
     - the freeze is acknowledged only when no event of the bucket is dispatched to
       lookup, queued for policing or in a policer
     - ``relocate_queued_policing``, model fault ``no_drain``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: another core moves a flow between its learn and the
       re-injection, so the re-injected frame carries the old entry address, even when
       it waits for the thaw.
     - critical
     - no move of an entry whose key has a live hold entry in any state
     - ``relocate_before_reinject``, model fault ``move_held_flow``, the claim-release
       assertion of the top-level testbench in every firmware case, ``freeze_relocate``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release; claim-release assertion: no error in any top-level case;
       ``freeze_relocate`` pass (top level, both images)
   * - Message model: a freeze waits for the bucket's events queued for lookup, which
       cannot be dispatched while the bucket is frozen, so the freeze never completes.
     - critical
     - the drain counts only lookups already dispatched
     - ``freeze_queued_lookup``, model fault ``drain_counts_queued``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Message model: after a detour timeout the core's record is emptied, so the
       core's late learn and verdict arrive as unexpected messages, and the learn
       writes an entry for a detour that no longer exists.
     - major
     - a timeout marks the record cancelled, the late verdict and learn are discarded,
       the learn port takes writes only from a core that holds a detour, the timed-out
       event index stays allocated until the verdict or a core reset
     - ``timeout_late_learn``, model faults ``timeout_clears_record`` and
       ``learn_port_ungated``
     - pass (scheduler unit); both model faults caught by ``make model`` of commit
       5517eab, not run by the release
   * - Tracker model: two appends of one key in consecutive cycles. The second reads
       the tail word in the cycle the first writes it, so it takes the number and the
       link of the tail before the first append and the list loses an event.
     - critical
     - write-to-read bypass on the tail table
     - ``tracker_back_to_back``, model fault ``tail_bypass_off``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Tracker model: a completion reads its key's head in the cycle the release side
       writes it, sees the old head, is parked as done and is never released.
     - critical
     - write-to-read bypass on the head table of the release side
     - ``tracker_head_bypass``, model fault ``head_bypass_off``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Tracker model: an event index released by the chain comes back in the next
       cycle under another key with its done flag still set and leaves before its own
       completion.
     - critical
     - the chain clears the done flag of every event it releases
     - ``tracker_index_reuse``, model fault ``done_flag_kept``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Tracker model: the chain follows the next pointer of the last event it read,
       which an append has not yet written.
     - critical
     - the chain stops at the tail that the completion read
     - ``tracker_chain_snapshot``, model fault ``chain_to_snapshot_end``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Tracker model: the first append of a key after reset writes a next pointer
       through the reset tail word.
     - major
     - an append links only when the previous tail is still waiting, never from the
       reset tail word
     - ``tracker_first_append``, model fault ``link_always``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release
   * - Tracker model: a completion is released without the head check and leaves
       ahead of an earlier event of its key.
     - critical
     - a completion is released only when its number equals the head, otherwise it is
       parked as done
     - ``tracker_out_of_order``, model fault ``release_on_completion``
     - pass (scheduler unit); model fault caught by ``make model`` of commit 5517eab,
       not run by the release

Review of the hierarchical-policing upgrade
-------------------------------------------

The specification of the upgrade (subscriber meters, binding, chaining and the second
policing pass, commit 1874294) was checked in the same way, with only the
requirements, the architecture and the changed specification at hand. The faults it
showed and their fixes, which the specification now carries, are below. The covering
tests are those of the upgrade image in :doc:`testplan`.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 20 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Release result
   * - Two line-rate flows of one subscriber on ports 0 and 2 cross at a tick
       boundary: the frame of the later tick is metered first, and the earlier one
       computes ``(now - ts) mod 2048`` = 2,047 ticks and refills both buckets, so the
       subscriber passes about 100 extra frames at every such boundary. A re-injection
       after the cores were held in reset does the same.
     - critical
     - 12-bit ``ts``; a frame whose tick lies behind ``ts`` is metered without refill
       and leaves ``ts`` unchanged
     - subscriber policer unit test (late frames), ``hier_metering``
     - pass: subscriber policer unit test ``refill``, ``hier_metering``
   * - The dropped counters in another region take about 7 cycles for their
       read-modify-write against a 4-cycle interlock, so with four phased ports on one
       red-drop subscriber half the drops are lost, and the latched counters are not of
       one moment.
     - major
     - each counter kind has its own read-modify-write pipeline with forwarding beside
       its RAM, fed by increments; a latching read is a token in the same stream
     - subscriber policer unit test (four phased ports), ``hier_metering``
     - pass: unit test ``four_ports`` (3,000 events, 884 forwarded, 2,116 dropped),
       ``hier_metering``
   * - The pipeline time ``P`` was left at 5 us with no budget for the sixth visit.
     - major
     - a 0.3 us row as for rewrite: ``P`` 5.3 us in the upgrade image, bound 26.8 us,
       ``B_SLOW`` reset 400 byte times
     - ``upgrade_line_rate`` (latency of every frame)
     - pass: ``upgrade_line_rate`` at most 4.47 us
   * - The block RAM growth (52 DP16KD) is 3.4 times a tenth of the requirements' 152
       and fills the engines region and the band.
     - major
     - none in the design: the bar of 15 DP16KD is not met, because 4,096 subscribers
       with their own profile and counters need at least 49.8 DP16KD; synthesis checks
       the table shapes
     - ``flow/unit_resources.py`` on both images (block RAM bar)
     - not met: 53 DP16KD of growth against 15, a listed miss (README, known issue 25)
   * - An ``event_clk`` reset restarts the sweep at subscriber 0 and the time base at
       zero, so a high-numbered subscriber can be idle for nearly two periods with age
       1 and be refilled for 52 ticks instead of fully.
     - major
     - a restart pass sets every subscriber to age 3 after a reset, and events of
       subscribers it has not reached are metered as age 3
     - ``upgrade_resets``
     - pass: ``upgrade_reset_event`` and the other four ``upgrade_reset_*`` cases, unit
       test ``reset``
   * - An asynchronous reset asserted during a write-back can corrupt a kept state or
       counter word.
     - major
     - the write ports of the kept RAMs come from flip-flops without asynchronous reset,
       with a synchronously asserted write gate
     - subscriber policer unit test (reset during writes); the statistics counters and
       the action and profile tables take the same write ports and gate, and no test
       places a reset within one of their writes
     - pass for the subscriber tables: unit test ``reset`` (81 events lost in flight, 4
       register writes cut by the reset)
   * - A re-injected event with ``LR_STATUS`` DEFAULT was said to skip the second pass,
       so a flow whose entry is removed with learning off can overtake itself and use a
       rewrite slot that no one reserved.
     - major
     - every event that leaves policing enters the second queue; only class OTHER
       skips both passes
     - ``rebind_subscriber``
     - pass: ``rebind_default`` and ``rebind_subscriber``; model fault
       ``default_skips_second`` caught by ``make model`` on the models of commit
       9d53db8, not run by the release
   * - The message model has no second stage, so the changed ordering and reservation
       protocol is not model-checked.
     - major
     - the second stage, rebinding and DEFAULT re-injection in the message model
     - ``make model``
     - pass: ``make model``, 2,788,782 states, on the models of commit 9d53db8
       (``runs/model/2026-12-23-upgrade_messages.rst``), not run by the release
   * - A profile commit between an event's read and its write-back of the same
       subscriber leaves the new profile with the old levels.
     - minor
     - the commit passes the pipeline under the interlock like an event
     - subscriber policer unit test (commit at every offset)
     - pass: unit test ``commit_events``
   * - A register access can wait behind a backlog of events past the bus timeout.
     - minor
     - a waiting access takes the pipeline after at most four cycles; acknowledged
       within 24 cycles
     - subscriber policer unit test (backlog)
     - pass: unit test ``register_latency``, at most 19 cycles
   * - The statistics page still said that cause 26 and ids 320 to 328 are never
       counted.
     - minor
     - the statistics page lists them for the upgrade image
     - ``hier_metering`` counter comparison
     - pass: ``hier_metering`` counter comparison
   * - Two LUT bars were given (5,370 and 6,068).
     - minor
     - one LUT bar, 5,370 LUTs of growth of the policers and the scheduler
     - ``flow/unit_resources.py`` on the upgrade image
     - pass: growth of the policers and the scheduler 2,858 LUTs against 5,370
       (unit-resources step)
   * - RFC 2698 was cited for a rule on token return that it does not contain.
     - minor
     - the rule is stated as the design's own
     - none (text)
     - done (text, no run)
