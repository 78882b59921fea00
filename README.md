# loge-sched

A four-port gigabit inline service gateway in Verilog for the Lattice LFE5U-85F,
speed grade 8, CABGA554. Two port pairs forward in both directions; every frame
becomes an event that passes parse, flow lookup, policing and rewrite under an
ordered scheduler that keeps per-flow order, detours misses through a slow path and
reserves queue space so that a backed-up slow path cannot deadlock the pipeline.
The flow table sits in a 512K x 36 pipelined synchronous SRAM, frames wait in a
96 KB on-chip buffer with SECDED, and the board management controller reaches the
registers over QSPI.

Two images are built from the same RTL. The golden image (`UPGRADE_IMAGE` 0) is the
one the flash falls back to. The upgrade image (`UPGRADE_IMAGE` 1) adds hierarchical
policing: every flow meter chains into one of 4,096 on-chip subscriber meters, and
every policed event passes a second policing queue, in order, before rewrite.

The reference manual is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It builds the firmware of the four RV32I slow-path cores and runs its host tests,
lints the whole RTL of both images with Verilator, runs every unit testbench (Icarus
Verilog) and the planted faults of the upgrade's second policing pass and subscriber
policer, the reference model's own tests, the top-level testbench cases against the
reference model (Verilator, with the real cores and firmware), the cases that name no
image once more on the upgrade image, synthesizes the whole design with yosys
`synth_ecp5`, failing on any conflicting-driver warning, checks the netlist's reset
crossings (`flow/reset_crossings.py`, with its own planted netlists), packs it with nextpnr-ecp5
against the real pin constraints, checks the flash-image assembler on two small
designs, and checks that every planted fault of `tests/mutants.tsv` is caught. It ends
with one line, `N passed, N failed`.
Tools: yosys 0.69, nextpnr-ecp5 0.11, ecppack, ecpunpack, Verilator 5.046, Icarus
Verilog 13, Python 3.11; `.ci/run` installs make, g++, python3 and
gcc-riscv64-unknown-elf (rv32i with libgcc, no C library) from Debian where missing.

Outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size synthesis, place and route inside the floorplan regions of `flow/floorplan.py`, timing report, region check, bitstream and placement picture in `build/pnr/seed<n>/` |
| `make flash-image SEED=n [UPGRADE_SEED=m]` | golden image placed and routed on seed n and upgrade image on seed m (n by default), packed for master SPI and assembled into `build/flash/loge_flash.bin`, then read back by `tools/flash_image.py check` (about an hour) |
| `make release` | everything that the Release table reports, from a clean checkout: one synthesis, then place and route of the golden and the upgrade image on seeds 1 to 4 (one core each) beside every CI check with the release-only cases and the transmit reset-phase testbench's planted faults, the scheduler's planted faults, and for each image line coverage, the netlist smoke run and the four-state run, and the unit resources of both images (`doc/unit_resources.rst`); then the flash image of the release seeds (`RELEASE_SEED` 1 for the golden image, `RELEASE_UPGRADE_SEED` 3 for the upgrade image) and the figures of `build/release/release-figures.rst` (`flow/release_record.py`, committed for Release 2.3 as `runs/pnr/release-2.3-figures.rst`), which also compare the constraints, the PLL settings and the floorplan regions with those of Release 1.1 and give the region of every unit that the upgrade adds. Each step's exit status and wall time go to `build/release/wall.txt`, and the target fails if any step failed or the release bar (every seed routed, the release seed and two others meeting every clock) was missed |
| `make ooc` | every unit placed and routed out of context with each clock a third above its target, three seeds each (`flow/ooc/`), the scheduler and the engines in both images and the subscriber policer alone; it stops at the first unit that misses its aim, so `make -k ooc` runs them all |
| `make -C fw` | the slow-path firmware image, `build/fw/iram.hex` and `build/fw/dram.hex` (riscv64-unknown-elf-gcc, rv32i) |
| `make -C fw check` | the firmware's host tests against a simulated shell and flow table (a few seconds) |
| `make model` | the Murphi models of the ordering protocol (Debian package rumur, about 15 minutes) |
| `make coverage` | line coverage of the RTL from the top-level cases and the unit testbenches that run in Verilator, with the reason of every uncovered block from `tests/coverage_reasons.txt` |
| `make netlist-smoke` | the smoke case on the synthesized netlist of the whole design, cores and firmware included, in Verilator |
| `make four-state` | the smoke case in Icarus Verilog with every unknown control output after reset reported |
| `make coverage-upgrade` | line coverage of the upgrade image's RTL from every case that names no image, run on the upgrade image, and the upgrade cases, with the reason of every uncovered block |
| `make netlist-smoke-upgrade` | the case `smoke_upgrade`, with subscriber policing on, on the synthesized netlist of the upgrade image |
| `make four-state-upgrade` | the case `smoke_upgrade` in Icarus Verilog on the upgrade image, every unknown control output after reset reported |
| `make unit-resources` | resources per unit of both images from a synthesis that keeps the hierarchy, written to `doc/unit_resources.rst`; fails when the upgrade grows the policers and the scheduler by more than 5,370 LUTs, or by more than 15 DP16KD unless that miss is listed in `tests/known_misses.txt`, in which case it reports the block RAM bar as missed |
| `make planted-faults` | the scheduler testbench's 60 planted faults, each of which must be caught or listed |

`build/` is meant to be a link to a folder under `/var/cache`; a stage is redone when
the content of its inputs changes.

## Release 2.3

Release 2.3 is Release 2.2 with the reset crossings of the transmit MACs' `event_clk`
accounting mended in both images. The accounting outlives the `event_clk` reset, and it
now takes frame starts, frame ends and dropped words from three registers that the
`event_clk` copy of the transmit reset clears synchronously, instead of sampling the
editor's hand-off, the FIFO's write handshake and the hunt flag, which that reset clears
asynchronously. The reset-crossing check now reads a synchronous clear driven by a
reset, a reset copy or a gate of these as a reset, and so read it found 133 violations
on the golden netlist of Release 2.2 and 132 on the upgrade netlist
(`runs/checks/reset-crossings-c2e68e5-syncclear.rst`). Its release run is the
`make release` of commit e0dd49d on a clean clone (from 14:51 UTC on 2026-12-24,
5,531 s, `runs/pnr/release-2.3.rst`, figures in `runs/pnr/release-2.3-figures.rst`),
and every figure below comes from that run except where a row names another source.
**The release bar is met for both images**: every seed of each routed and met every
clock, and every step of the run exited 0. No ECO or metal change was made, so none is
kept. The commits after e0dd49d change the check's code without changing its output
on the netlists of e0dd49d and c2e68e5, run the two images' top-level cases side by
side in CI, and add run records and documents.

### Met

| Item | Figure | Source |
|---|---|---|
| Both images build and pack for the LFE5U-85F-8BG554 | golden image 41,414 LUT4, 28,140 flip-flops and 141 DP16KD; upgrade image 43,551 LUT4, 30,236 flip-flops and 194 DP16KD; synthesis with no conflicting-driver warning, which fails it | release run, synthesis and netlist-smoke steps |
| Golden image place and route, seeds 1 to 4 | every seed met every clock, hold clean, every crossing within its bound, every cell in its region: `event_clk` 71.65, 67.88, 69.66 and 66.19 MHz (62.5); `tx_clk` 149.77, 145.94, 154.04 and 142.51 (125); lowest receive clock 155.21, 160.67, 139.30 and 154.99 (125); release seed 1 | release run |
| Upgrade image place and route, seeds 1 to 4, same pins, clocks and regions | every seed met every clock, hold clean, every crossing within its bound, every cell in its region and each of the 80 held block RAMs on its site: `event_clk` 69.04, 67.01, 69.06 and 65.94 MHz; `tx_clk` 147.47, 154.18, 151.70 and 152.91; lowest receive clock 138.29, 143.91, 153.59 and 143.39; release seed 3. Constraints (262 statements), PLL settings (58 parameters) and the eight region rectangles equal to Release 1.1 (ec727c2); every unit the upgrade adds in its region | release run |
| Receive clocks on the release seeds (finding of Release 1.1) | at least 1.56 ns of slack on the golden release seed and 1.49 ns on the upgrade release seed (1 ns asked) | release run |
| Reset crossings | no signal cleared asynchronously by one reset reaches a flip-flop or RAM port that it does not clear, on either netlist, with gates of resets read exactly and synchronous clears driven by resets read as resets (133 and 132 violations on the Release 2.2 RTL, `runs/checks/reset-crossings-c2e68e5-syncclear.rst`; 132 on Release 2.1, `runs/checks/reset-crossings-184b412-gates.rst`; 7,414 on Release 2.0, `runs/checks/reset-crossings-4a9ec56.rst`); the transmit MAC's edges, stop and counts checked against resets at 24 phases of `tx_clk` (`tb/unit/mac_reset_phase`, 22 checks, failing on Release 2.1 in its edge checks, `stop_edge` and `count_total`); every crossing listed and within its bound in the routed delays, the table in `doc/spec_clocks.rst` written from the release seeds | release run, synthesis, place-and-route and checks steps |
| Flash image | golden seed 1 at 0x400000 (2,254,563 bytes) and upgrade seed 3 at 0x000000 (2,377,417 bytes), assembled and read back; the fallback cases `watchdog_fallback` and `watchdog_heartbeat` pass on the upgrade image | release run, flash-image and coverage-upgrade steps |
| Line rate with 64-byte frames on all ports, order kept, no deadlock | golden `line_rate_full`: maximum latency 3.94 us; upgrade `upgrade_line_rate`: every frame once and in flow order with every flow on a subscriber, maximum latency 4.40 us; `latency_1522` 15.39 us and `latency_mix` 15.40 us | release run, `build/top/results.json` |
| No frame leaves after 30 us, every dropped frame counted | `transmit_start` (the wire within `B` and 0.9 us of every backlog read), `line_rate_deadline` (an oversubscribed egress for 800 us, no frame past 30 us, none of the egress that is not oversubscribed dropped as `ST_DROP_LATENCY`), `handoff_link_down` and `handoff_tx_disable` (hand-offs swept against a port going down, each frame sent or counted as link down) and `reinject_default_meter` (entry 0's meter word read and written by its own flow only) pass on both images; each failed on the RTL of 4a9ec56 (Release 2.0), `transmit_start` against the 0.2 us that the specification then gave, with a worst frame 294 byte times beyond `B` where 116 are allowed now | release run, checks step |
| Hierarchical metering, rebinding and the switch in traffic | `hier_metering`, `rebind_subscriber`, `rebind_default`, `upgrade_slow_stall` and the reset of each domain alone on the upgrade image (`upgrade_reset_event`, `_sram`, `_tx`, `_qspi`, `_core`) pass | release run |
| Top-level cases against the reference model | golden run 62 of 67 and the cases that name no image on the upgrade image 46 of 50; the misses are the learn-latency cases of known issue 1 | release run, checks step (172 checks passed, 0 failed) |
| Learning at 50,000 new flows a second under 64-byte line rate, subscriber policing on | `learn_100k_upgrade`: 99th percentile 40.46 us against 40.24 us of `learn_100k` on the golden image (target 20 us, known issue 1) | release run |
| Unit testbenches and planted faults | subscriber policer and second policing pass with their planted faults (13 and 17, all caught), the MAC's 40 planted faults caught, the transmit reset-phase testbench's 13 planted faults and the scheduler's 60 planted faults in `make release` all caught | release run, checks and planted-faults steps |
| Line coverage | golden 95.4% of 5,543 lines by the top-level cases; upgrade image 95.7% of 5,541 lines; every uncovered line with its reason (target 90%) | release run, coverage steps |
| Growth of the policers and the scheduler in LUTs | 2,834 LUTs against the 5,370 allowed; per unit and region in `doc/unit_resources.rst` and `doc/handoff.rst` | release run, unit-resources step |
| Netlist smoke run and four-state run | `smoke` 147 of 147 on the golden netlist and `smoke_upgrade` 167 of 167 on the upgrade netlist with subscriber policing on; no unknown control output in either four-state run | release run |
| Protocol models with the second policing pass | `upgrade_messages` 2,788,782 states, no error, liveness proved, eight planted faults caught | `make model` on the models of commit 9d53db8, `runs/model/2026-12-23-upgrade_messages.rst` |
| Units out of context | the port MAC of Release 2.3 at its aims on every seed (`tx_clk` 189.14, 190.01 and 189.39 MHz against 166; `make ooc-mac` on aeeb3bb, whose RTL is that of e0dd49d, `runs/ooc/release-2.3.rst`); the other units, unchanged since 184b412: both schedulers at their 83 MHz aim on every seed (89.10, 89.73, 91.13; with the second pass 88.14, 90.20, 85.40), engines with the subscriber policer 92.30 to 93.80 MHz (`event_clk`) and 174.64 to 202.02 (`sram_clk`), subscriber policer 112.40 to 115.00; slow path below its aims (known issue 17) | `make -k ooc` on 184b412, `runs/ooc/release-2.1.rst` |
| CI time | 156 passed, 0 failed in 932 s, within the twenty-minute aim (`.ci/run` alone on a clean clone of 6d2bb1f, whose RTL is that of e0dd49d, with an empty HOME; 1,256 s alone on 5e8c64d before the two images' top-level cases ran side by side, and 1,161 s on e0dd49d beside the release run). The planted faults of the transmit reset-phase testbench run in `make release` only, to keep them out of CI's time | `.ci/run` |

### Open

Not met: the learn latency targets (known issue 1) and the block RAM growth of the
upgrade, 53 DP16KD (41 to 94 in the policers and the scheduler) against the 15 allowed
(known issue 25). The other items of the known-issues list are open too.

### History

Figures of earlier RTL are kept in their run records and are not counted above:
Release 2.2 (commit c2e68e5: `runs/pnr/release-2.2.rst`, `runs/pnr/release-2.2-figures.rst`,
`runs/ooc/release-2.2.rst`; both images met the bar before the `event_clk` half of the
transmit MACs' accounting was mended),
Release 2.1 (commit 184b412: `runs/pnr/release-2.1.rst`, `runs/pnr/release-2.1-figures.rst`,
`runs/ooc/release-2.1.rst`; both images met the bar before the transmit MAC's reset
crossings were mended), Release 2.0 (commit ea43b6f: `runs/pnr/release-2.0.rst`, `runs/pnr/release-2.0-figures.rst`,
`runs/ooc/release-2.0.rst`; both images met the bar), the earlier Release 2.0 runs (commit 2874c77: `runs/pnr/release-2.0-2874c77.rst`, bar
not met; d731e38: `runs/pnr/release-2.0-d731e38.rst`, bar met with upgrade seed 2
missing `event_clk`; 59678c5: `runs/pnr/release-2.0-59678c5.rst`, every seed met but
port 0's receive clock kept 0.92 ns on the upgrade release seed), runs 16 to 20,
Release 1.1 (commit ec727c2: `runs/pnr/release.rst`, `runs/pnr/release-figures.rst`,
`runs/pnr/flash-image-release.rst`; golden and upgrade image without hierarchical
policing, every seed routed and met every clock, the bar met),
Release 1.0 (commit 29a858f: `runs/pnr/release-1.0.rst`, `runs/pnr/release-1.0-figures.rst`,
`runs/pnr/flash-image-release-1.0.rst`; golden seed 1 and upgrade seed 3 routed, the
release bar not met), place and route runs 1 to 15 (`runs/pnr/`; 14 and 15 are the
attempts that led to Release 1.1), the full-length and coverage runs of
2026-12-21 (`runs/top/`), the learn attempts (`runs/top/2026-12-22-learn-full.rst`,
`runs/top/2026-12-22-learn-third.rst`) and the out-of-context records in `runs/ooc/`.

## Limitations

These follow from the specification and stay in the product; `doc/operation.rst`
(Limitations) gives the arithmetic.

At the reset value of `B_SLOW` (475 byte times, the 3.8 us that the 30 us bound leaves
for frames from the slow path) the first frame of a new flow is forwarded only if it
and the backlog ahead of it fit in 475 byte times. A first frame longer than 455 bytes
(451 with a VLAN push, 459 with a pop) is never forwarded and is counted
`ST_DROP_EGRESS_LATE`. A 1,200-byte QUIC Initial is such a frame, so a new QUIC
connection waits for the client to resend it; the flow is learned all the same. Frames
of the flow whose lookup completes more than 3 us after its miss are dropped
(`ST_DROP_HOLD_WINDOW`) until the learn is written, which at line rate means every such
frame of 354 bytes or more, and the frames held in those 3 us are dropped too
(`ST_DROP_EGRESS_LATE`) when the learn takes more than about 26 us. The learn cases'
counts are in known issue 2. `B_SLOW` is one register for all egress ports. Raising it
to 1,546 forwards any first frame through an idle egress, but then fast-path frames can
be dropped as `ST_DROP_LATENCY` on an egress that is not oversubscribed (worst case
26.2 us + 8 ns x `B_SLOW`).

In the upgrade image the second policing pass adds 0.3 us to the pipeline time, so
`B_SLOW` resets to 400 byte times (3.2 us) there, and a first frame longer than 380
bytes is never forwarded at the reset value. The subscriber counters are 27 bits of
frames and 36 bits of bytes, set by the block RAM that is left; at the highest rate of
one subscriber the frame counts wrap after 22.5 s and the byte counts after 139 s, so
the management controller reads every subscriber at least every 20 s and keeps the
totals. Tokens that a frame took at its flow meter are not given back when its
subscriber meter colours it red.

## Known issues

Each entry is a missed target, a failing test, a part not yet built or a weakness
found by a probe or by reasoning, with its reason. The failing tests are listed in
`tests/known_misses.txt` and reported by every run as listed misses.

1. **Learn latency misses its targets under load.** With the firmware on the cores,
   50,000 new flows a second under 64-byte line rate are all learned with their action,
   but the learn latency (miss to re-injection) misses its targets: at 71% fill the
   median is 4.80 us (target 8 us, met) and the 99th percentile 39.95 us (target 20 us);
   at 85% fill 17.94 and 95.70 us, at 90% 24.83 and 132.77 us, and with 65,000 new flows
   a second offered at 71% the 99th percentile is 49.09 us (release runs of 29a858f and
   ec727c2, the same figures).
   Three attempts gave 75.1, 50.3 and 40.6 us at the 99th percentile at 71%
   (`runs/top/2026-12-22-learn-third.rst`). A learn profile on the cores found no fixed wait: relocation is bound by the
   firmware's instruction count on the 50 MHz rv32i cores, 15 to 20 us for one occupant
   searched and 6 to 7 us for each further one, and the 99th percentile searches four or
   five. Meeting the target needs the occupant expansion in hardware. The mean learn on
   the instruction-level model is 749 / 1,823 / 3,763 `core_clk` cycles at 71 / 85 / 90%
   fill, so the 1,600-cycle budget holds up to about 82% fill, not the 87% that the slow
   path specification derives. `learn_100k`, `learn_100k_85`, `learn_100k_90` and
   `learn_65k` are listed misses. The cores take about 83 us after a reset before their
   first detour.
2. **First frames of new flows dropped as late.** A new flow's first frame that returns
   from its learn after the hand-off's latency limit is dropped as `ST_DROP_EGRESS_LATE`:
   103 of 1,000 at 71% fill, 336 of 1,000 at 85%, 124 of 250 at 90% and 128 of 1,300
   with 65,000 new flows a second; every later frame of every new flow is forwarded and
   no frame is dropped as `ST_DROP_LATENCY` or `ST_DROP_HOLD_WINDOW` in these cases
   (release runs of 29a858f and ec727c2). At the reset
   value of `B_SLOW` a first frame longer than 455 bytes is never forwarded (see
   Limitations below).
3. **The upgrade image fills every block RAM site of two regions and holds them on named
   sites.** The upgrade image uses all 42 block RAM sites of the band and all 48 of the
   engines region. With no free site the placer left each table spread over its whole
   row, and two of four seeds did not route (`runs/pnr/run18.rst`), so the upgrade image
   holds 80 RAMs on sites of their own (`UPGRADE_SITES` in `flow/floorplan.py`) and the
   parsers of ports 0 and 1 in the mac region (run 17). With that, every upgrade seed
   routed in 2,926 to 3,603 s of router1 (release run of e0dd49d, with the machine shared
   for part of it; 3,443 to 6,971 s in that of c2e68e5, 2,937 to 3,689 s in that of
   184b412 and 1,768 to 2,430 s in that of ea43b6f), against 814 to 1,252 s in Release 1.1; a table that grows by one block RAM in either region has no site.
4. **Receive and event-clock margins off the release seeds.** In the release run of
   e0dd49d upgrade seed 1 kept 0.77 ns on port 1's receive clock and golden seed 3 0.82
   ns on the same clock, both on a path from `rx_stage_dv`; upgrade seed 4 kept 0.84 ns
   on `event_clk`, in the slow-path shell from `quick_word` to an executor's `record`,
   and golden seed 4 0.89 ns. These are below the 1 ns that the release seeds keep.
   Holding the receive logic of ports 0 to 2 beside their pins as port 3's is held has
   not been run, because ports 0 and 2 share those rows with their transmit logic.
   `event_clk` keeps 0.84 to 1.52 ns on the upgrade seeds (65.94 to 69.06 MHz), limited
   by the slow-path shell on seeds 3 and 4, by a read of port 3's receive FIFO on seed 1
   and by the statistics issue on seed 2, and 0.89 to 2.04 ns on the golden seeds. The
   reset's release is timed with the clock network counted as zero delay (known issue 5).
5. **Hold checked on nextpnr's model only.** nextpnr-ecp5 0.11 checks hold after routing
   and prints violations only when there are some; `flow/report.py` fails a seed on a
   violation line and on a missing or cut post-route analysis. The model counts clock
   nets as zero delay, so clock skew is not modelled, and since Release 1.1 that holds
   for the `event_clk` reset too, which rides the clock network; the shortest
   same-clock arrival is 0.413 ns (release run of ec727c2), and no clock crossing or pin
   path is hold checked (`doc/spec_clocks.rst`, Hold; `runs/pnr/hold-crossings.rst`).
6. **Top-level cases not built or not reached** from the test plan (`doc/testplan.rst`).
   The upgrade cases are built (`upgrade_line_rate`, `rebind_subscriber`,
   `hier_metering` and the others of the test plan), but the top level cannot force
   reversed worker completion, so `upgrade_line_rate` relies on the unit test
   `tracker_load` for that; `rebind_default` sends one frame every 30 us, so it shows
   DEFAULT re-injections passing the second queue in order without provoking an
   overtake; and `upgrade_slow_stall` stays within the slot and hold limits, so it shows
   no ingress back-off. The expiry 15 to 16 ms after
   the heartbeat stops is run only in the release cases `watchdog_heartbeat` and
   `watchdog_heartbeat_golden` (15.90 ms in both, `prog_n` only in the upgrade image,
   `runs/top/2026-12-22-watchdog-heartbeat.rst`), and a heartbeat that stops while
   `forward` stays set is not run. Meters after idles of 0.5 to 2.5 sweep periods are
   not checked, and `quarantine` does not reach a learn into the entry its late
   write-back landed on (that needs two more sweep periods, 130 ms). The 10 s watchdog
   start-up window is not waited for (the cases shorten it through `WD_STARTUP` and
   `WD_CONTROL`), the QSPI overrun flag (`ERROR_FLAGS` bit 4) needs a host faster than
   25 MHz and is not reached, and PLL lock losses are not simulated. `RX_RESET` and the
   port enables of `RB_MAC` are checked only in the top smoke unit test, not with
   traffic.
7. **`overtake_latency` bends one rule to reach the finding's figures.** A detour of
   another flow does not hold B and the SRAM model cannot delay one bucket, so the
   stand-in holds B's bucket with a freeze. On port 0 to 1 that freeze lasts 13 us,
   past the 1 us release rule, and B is then dropped as `ST_DROP_LATENCY` (it cannot
   leave before 32.2 us); port 1 to 0 keeps the rule with a chain of freezes over 6 us.
   Eight cases keep the stand-in for such reasons, each given in `doc/verification.rst`.
8. **`hold_retire_sweep` at the top level cannot reach a late learn write.** The
   stand-in's re-injection comes at most 11 cycles before the word-0 write completes,
   and the firmware's (`hold_retire_learn`, `learn_100k`) at most 12 cycles before, so
   writes landing 40 to 900 cycles after the re-injection are tested only in the
   scheduler unit testbench (`hold_retire_late_write`, `hold_done_miss`,
   `hold_done_lookup`).
9. **Simulation-only consistency check.** The scheduler compares `learn_write_core`
   with the core of the queued write only in simulation; the hardware trusts the order.
   Its learn queue has 16 places because the SRAM controller allows 16 outstanding
   requests, and must grow with that limit.
10. **Golden-image fallback not tried on a device.** `make flash-image` builds the
    golden and the upgrade image (`UPGRADE_IMAGE` 1, whose watchdog pulses `prog_n`),
    packs both uncompressed with the boot address 0x400000 and assembles and checks the
    8 MiB image of `doc/spec_recovery.rst`; for the release it was assembled from golden
    seed 1 and upgrade seed 3 of commit ec727c2 and read back by the release run's flash
    step (`runs/pnr/flash-image-release.rst`), and CI runs the
    same assembler and check on two small designs and seven planted faults
    (`tools/flash_image.py selftest`). The fallback itself (a failed primary load,
    PROGRAMN loading the next boot address) is taken from the sysCONFIG usage guide and
    cannot be tested without a board, and the flash's block protection and 38.8 MHz
    fast read are assumed figures of an unchosen part.
11. **Coverage and netlist smoke limits.** Line coverage is measured on the 37 CI cases
    only (the release cases run without coverage) and counts lines, not branches or
    toggles. In the release run the coverage step exited 1: the 94.5% was met, but 20
    uncovered lines that later RTL had added (the ORIGINATE chain walk, an `ALLOC`
    withdrawn at a core reset, a shown detour expiring, a tracker bypass) had no reason.
    Commit b207666 gives them one, and `make coverage` on commit 887df9f (the same RTL)
    gave the same figures and passed. The
    netlist smoke case runs the yosys netlist lowered to generic logic with zero delays
    and two-state pads (`runs/top/2026-12-22-netlist-smoke.rst`), so it finds synthesis
    and simulation mismatches, not timing faults, and runs only the `smoke` case.
12. **I/O budgets open.** The RGMII receive budget depends on the clock insertion from
   the PCLK pin to the IDDRX1F, which no figure here gives (a PHY delay mode or an input
   delay on the data is to be decided, and the IDDRX1F output pairing is assumed). The
   SRAM turnarounds are closed by an idle cycle in both directions, with 5.36 ns (write to
   read) and 9.04 ns (read to write) of margin on assumed SRAM figures. The ECP5 data
   sheet figures could not be read here; the budgets use nextpnr's Project Trellis timing database, and clock
   insertion, skew, the SRAM part, the QSPI host and the board are assumed figures
   (`doc/io_budgets.rst`).
13. **The learn and relocation protocol of the slow path is not model-checked.** The
    rule that a key with a live hold entry is never moved is enforced by claims: the
    firmware claims every entry it writes or moves, and a core's claims are released
    only `CLAIM_HOLD` (512) `event_clk` cycles after its verdict was taken and its writes
    were answered. That bound rests on the top-level testbench's assertion (seen to fire
    with `CLAIM_HOLD` 4) and not on a proof, and the Murphi models of `make model` do not
    cover claims, relocation or freezes held by the slow path.
14. **Freeze start not specified.** When a requested but unacknowledged freeze begins
    to hold its bucket is not defined in the scheduler specification.
15. **Statistics increments in flight at an `event_clk` reset are lost.** The statistics
    queues and pipeline are reset with the event domain, so an increment issued in the
    last cycles before the reset is not counted, whichever source issued it. The
    transmit MACs hold their counts while the reset lasts, but a pulse they issued just
    before it can still be lost, so the comparator skips its TX good check in cases with
    an `event_clk` reset.
16. **A learn reported failed may have written its word 0.** An `sram_clk` reset loses
    the responses of writes that the SRAM has already completed. The firmware places a
    flow only from the word-0 values read for each detour and answers a key found at
    its signature match from that entry, so such an entry is not placed twice, but no
    case places an `sram_clk` reset inside a learn's writes.
17. **Slow-path weaknesses.** The slow path is 11,817 LUT4 after synthesis (commit 4a61939,
   `runs/slowpath/originate-cells.rst`), 15.9% over the requirements' estimate of
   10,200; the chain check of originated frames added 409 of them. Out of context the
   shell reaches 77.58, 82.29 and 80.14 MHz on seeds 1 to 3 against its 83.4 MHz aim and
   the cores 67.71, 64.42 and 63.87 MHz against 66.7 (`make -k ooc` on 184b412,
   `runs/ooc/release-2.1.rst`; Release 2.0 gave 69.77, 76.27, 81.12 and 67.91, 67.05,
   69.29). The shell's worst path runs
   from a tile's synchronized live flag through the originate pick (`orig_pick`,
   `orig_start`, `pick_next`), and the cores' from execute into the instruction RAM. In
   the whole design both clocks meet with margin (event_clk 62.5 MHz, core_clk 50 MHz). A `LINK`
   that names a cell its core does not hold still reaches the link table.
   `doc/verification.rst` (Slow-path unit testbench) lists the points the specification
   leaves open.
18. **Relocation freeze longer than the scheduler's 1 us rule.** The firmware holds a
   bucket freeze for 1.09 us median and 1.31 us worst while it moves an entry
   (`freeze_relocate`, commit 954bd97), against the 1 us of the scheduler
   specification (Bucket freeze).
19. **A link fault holds cells until the reset.** After an uncorrectable link-table or
   free-list entry, admission and the heartbeat stop until an `event_clk` reset, and
   frames already admitted still leave. A frame read past the broken link leaves with
   its length and a bad FCS (`ST_DROP_ECC`), and the cells behind a broken entry and the
   cell of a broken free-list entry stay out of the pool until the reset
   (`FREE_STOPPED`, `LINK_UNCORRECTABLE`); `link_ecc` checks this in CI. The relay
   opening 15 to 16 ms later is not simulated, and three or more flipped bits that
   SECDED takes for one are not detected.
20. **Clearing `CONTROL.forward` expires the watchdog.** Because the heartbeat runs only
    while `forward` is set, forward off for more than 16 ms (or an `event_clk` reset whose
    host does not set `forward` again in time) loads the golden image in the upgrade
    image unless `WD_CONTROL` is cleared first, as `doc/interface.rst` says.
21. **Crossing weaknesses.** An `AGE_LIMIT` write that lands on a sweep decision can use
   a mixture of old and new bits, an `sram_clk` reset alone can add one to
   `SWEEP_REMOVED`, and a `CORE_HALT` read in the one or two cycles after a core reset
   can return mixed bits; no test covers them (`doc/spec_clocks.rst`, Quasi-static
   values).
22. **Weak checks.** The scheduler's planted faults (`tb/unit/sched/plant_faults.py`, 60)
   run in `make release` but not in CI, which checks only that each still matches the
   RTL; the upgrade's planted faults (17 of the second pass, 13 of the subscriber
   policer) run in CI. The release cases with learning run about five minutes each and
   are not in CI, so the SRAM PHY lock-up behind a sweep start (fixed in 29a858f,
   `runs/engines/2026-12-22-sweep-issue.rst`) was found only by `make release`; CI now
   runs the PHY's own testbench and planted fault M007. Synthesis fails on a
   conflicting-driver warning, but yosys does not warn of a loop integer shared only by
   combinational blocks (`i` of `loge_stats.v` and `loge_stat_queue.v`). The subscriber
   policer's whole sweep period check (`sweep_period`, about 7 minutes) is not in CI,
   and its unit test does not reach the 2,047/2,048-tick boundary, counter wrap or a
   `TICK_SHIFT` other than 12. The counterexamples of the upgrade's message model have
   no case in `tests/cases/ordering`, whose format has no line for a binding write, a
   switch flip, an ageing invalidation, a DEFAULT verdict or a red drop.
   `handoff_tx_disable` accepts a drop of every frame, because the reference model has
   no rule for a cleared transmit enable, so a frame dropped and counted where it should
   have left would pass. The hand-off sweeps meet one phase of `event_clk`.
   `transmit_start` takes the sample of `EGRESS_BACKLOG` 612 ns after a read starts,
   as measured on 4a9ec56, and the meter-word check of `reinject_default_meter` counts
   accesses at the SRAM pins without telling which event made each. The latency
   bound's 0.7 us from hand-off to the first word in the transmit FIFO is the stage
   budget (0.27 to 0.34 us measured on an idle egress), not a figure derived from the
   RTL under load. The reference model charges a popped frame's backlog from its
   edited length, 4 byte times above the design for frames of 60 to 63 bytes, and
   `tools/field_widths.py` does not check the status codes of the lookup result.
23. **Reset-crossing check limits.** `flow/reset_crossings.py` reads synchronizer
   stages and copies in their steady state, so the two to three cycles by which they
   lag their reset are not seen. It does not see the accounting across a crossing (the
   SRAM flush, the kill handshake), output pins or paths through stored RAM contents,
   and only the transmit MAC has a testbench that places resets inside those cycles
   (`tb/unit/mac_reset_phase`, which models no metastability). Gates of resets are
   named with "and" or "or" only where one LUT makes them. A synchronous clear that
   synthesis folds into a flip-flop's data logic, or whose cone reaches a register
   (the cores' kill register `core_hold`, the `CORE_RESET` bits), is read as no reset,
   so only the whole-domain exception judges its flip-flops. A word handed to a transmit
   FIFO as the `event_clk` reset asserts is settled by one flip-flop of the accounting
   (`took_sof`, `took_eof`, `took_drop`), which has a cycle before it is read, as a
   synchronizer's first stage has; neither the check nor a testbench measures that
   settling. CI runs the check on the golden netlist; the upgrade netlist is checked by
   every place-and-route run.
24. **Units over their estimates.** Synthesized without flattening (release run of
   e0dd49d, `doc/unit_resources.rst`), the golden image's scheduler takes 13,707 LUTs
   against the requirements' 8,500 and 39 block RAMs against 20, the cores 15,318 against
   10,200 and the packet buffer 4,883 against 2,500; the golden image is 58,488 LUTs
   and 142 block RAMs against 53,700 and 152, and the upgrade image 61,357 LUTs and 195
   block RAMs (the flat synthesis has one block RAM fewer in each). The MACs, parsers,
   lookup engines and policers stay under their LUT estimates in the golden image; in
   the upgrade image the policers take 4,420 LUTs against 4,000 and 54 block RAMs
   against 8.
25. **Block RAM growth of the upgrade not met.** The requirements allow the upgrade to
   grow the policers and the scheduler by a tenth of the image, 5,370 LUTs and 15 DP16KD.
   The upgrade grows them by 53 DP16KD (41 to 94: 52 in the subscriber tables, 1 in the
   scheduler; release runs of ea43b6f and 184b412, unit-resources step), 3.5 times the bar, while the
   LUT growth (2,834) is within its bar. The cause is that every subscriber has its own
   profile (49 bits) and four counters (126 bits) beside its state (36 bits), which with
   the binding need at least 49.8 DP16KD before any shape is counted. Only the state has
   to be per subscriber: the state alone takes 8 DP16KD and the binding 3 to 4, so tables
   that share a pool of profiles and counters among the subscribers could fit the bar,
   with a profile index per subscriber and another register map for the subscriber
   registers; that design is not built. `make unit-resources` reports the bar as missed
   through its listing in `tests/known_misses.txt`.
26. **Port 3's receive window and the transmit logic.** Holding port 3's receive logic
   beside its pins (`runs/pnr/run16.rst`) had cost `tx_clk` slack on a path from a
   transmit MAC to its frame record about 60 rows away; since the byte counts take a
   registered copy of the FIFO handshake (`runs/pnr/run18.rst`) `tx_clk` keeps 0.98 to
   1.51 ns on every seed of both images (release run of e0dd49d), but a window for
   ports 0 or 2 would compete with their transmit logic for the same rows.
27. **Transmit statistics at the start of an `event_clk` reset.** The frame accounting
   of a transmit MAC outlives the `event_clk` reset and holds its statistics pulses
   while it sees that reset, but it sees the reset through its synchronizer two
   `event_clk` cycles after the statistics queues are already cleared. A record
   (`ST_TX_GOOD`, `ST_DROP_ECC` or `ST_TX_ABORT`) issued in those two cycles reaches a
   queue in reset and is lost. This was found by reading the RTL; no test shows it,
   because the testbenches observe the MAC's statistics output, not the queues.
