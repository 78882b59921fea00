# loge-sched

A four-port gigabit inline service gateway in Verilog for the Lattice LFE5U-85F,
speed grade 8, CABGA554. Two port pairs forward in both directions; every frame
becomes an event that passes parse, flow lookup, policing and rewrite under an
ordered scheduler that keeps per-flow order, detours misses through a slow path and
reserves queue space so that a backed-up slow path cannot deadlock the pipeline.
The flow table sits in a 512K x 36 pipelined synchronous SRAM, frames wait in a
96 KB on-chip buffer with SECDED, and the board management controller reaches the
registers over QSPI.

The reference manual is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It builds the firmware of the four RV32I slow-path cores and runs its host tests,
lints the whole RTL with Verilator, runs every unit testbench (Icarus Verilog), the
reference model's own tests, the top-level testbench cases against the reference model
(Verilator, with the real cores and firmware), synthesizes the whole design with yosys
`synth_ecp5`, packs it with nextpnr-ecp5 against the real pin constraints, checks the
flash-image assembler on two small designs, and checks that every planted fault of
`tests/mutants.tsv` is caught. It ends with one line, `N passed, N failed`.
Tools: yosys 0.69, nextpnr-ecp5 0.11, ecppack, ecpunpack, Verilator 5.046, Icarus
Verilog 13, Python 3.11; `.ci/run` installs make, g++, python3 and
gcc-riscv64-unknown-elf (rv32i with libgcc, no C library) from Debian where missing.

Outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size synthesis, place and route inside the floorplan regions of `flow/floorplan.py`, timing report, region check, bitstream and placement picture in `build/pnr/seed<n>/` |
| `make flash-image SEED=n` | golden and upgrade images placed and routed on seed n, packed for master SPI and assembled into `build/flash/loge_flash.bin`, then read back by `tools/flash_image.py check` (about an hour) |
| `make release` | everything that the Release 1.0 table reports, from a clean checkout: one synthesis, then place and route of the golden and the upgrade image on seeds 1 to 4 (one core each) beside every CI check with the release-only cases, line coverage, the netlist smoke run and the four-state run; then the flash image on the release seed. Each step's exit status and wall time go to `build/release/wall.txt`, and the target fails if any step failed or the release bar (every seed routed, the release seed and two others meeting every clock) was missed |
| `make ooc` | every unit placed and routed out of context with each clock a third above its target, three seeds each (`flow/ooc/`) |
| `make -C fw` | the slow-path firmware image, `build/fw/iram.hex` and `build/fw/dram.hex` (riscv64-unknown-elf-gcc, rv32i) |
| `make -C fw check` | the firmware's host tests against a simulated shell and flow table (a few seconds) |
| `make model` | the Murphi models of the ordering protocol (Debian package rumur, about 15 minutes) |
| `make coverage` | line coverage of the RTL from the top-level cases and the unit testbenches that run in Verilator, with the reason of every uncovered block from `tests/coverage_reasons.txt` |
| `make netlist-smoke` | the smoke case on the synthesized netlist of the whole design, cores and firmware included, in Verilator |
| `make four-state` | the smoke case in Icarus Verilog with every unknown control output after reset reported |

`build/` is meant to be a link to a folder under `/var/cache`; a stage is redone when
the content of its inputs changes.

## Status

Figures name the commit or run that made them; run records are in `runs/`.

### Met

| Item | Figure | Source |
|---|---|---|
| Whole design builds and packs for the LFE5U-85F-8BG554 | 128 I/O on their balls and standards, 2 EHXPLLL at their fixed sites, every PLL output at its planned frequency and phase | `make test` (pack and clock-plan checks), commit a0e29f5 |
| Full-size place and route with the cores in, every clock met | first run with the cores (commit 9845814): event_clk 68.90 / 65.38 MHz on seeds 1 / 2 (62.5), core_clk 69.20 / 69.89 (50), tx_clk 135.1 / 150.0 (125), sram_clk 185.3 / 168.7 (100), rx clocks from 150.9 (125), qspi_sck and osc_clk above 148 (25); 58,068 of 83,640 LUT sites, 140 of 208 DP16KD; the RTL of the landing commit does not meet every clock (known issue 3) | `runs/pnr/run7.rst`, `runs/pnr/run7-placement.png` |
| Line rate with 64-byte frames on all ports, order kept, no deadlock | 5.952 Mframe/s for 10 ms, 14,880 frames per egress port, maximum latency 4.00 us | `runs/top/2026-12-21-full-length.rst`, commit a0e29f5 |
| Opposite clock drift (+100 / -100 ppm) | no loss, maximum latency 5.02 us | same |
| Top-level CI cases against the reference model, with the real cores and firmware | 36 of 36 pass, 28 on the firmware (learning, relocation under a freeze, duplicate learns, ARP replies, `CORE_RESET` with image rewrite, `core_clk` reset, ageing sweep, quarantine, and the management cases `mdio`, `qspi_registers`, `ecc_inject`, `watchdog_fallback` and `watchdog_golden`) and 8 with the stand-in, each for a reason given in `doc/verification.rst`; every design-review finding has its test in `doc/design_review.rst` | `make test`, commit ea38f0b; `runs/top/2026-12-22-firmware-cases.rst`, `runs/top/2026-12-22-management-on-firmware.rst` |
| Learning at 50,000 new flows a second under 64-byte line rate on all ports | every new flow learned with its action and forwarded, every preloaded flow kept, no fast-path frame past 30 us (maximum 6.4 us), 50,050 learns/s sustained at 71% and 85% fill, 64,915/s with 65,000 offered; cycles per learn on the cores 553 / 1,292 / 2,006 mean and 3,656 / 9,443 / 9,414 worst at 71 / 85 / 90% fill (the latency targets are known issue 1) | `runs/top/2026-12-22-learn-full.rst`, commits 604dd9b and 683d10e |
| Latency with 1,522-byte frames and with the 64/594/1,518 mix in 7:4:1, learning under way | maximum 17.21 us and 17.35 us over all egress ports (per port in the record) | `runs/top/2026-12-22-learn-full.rst`, commit 604dd9b |
| RV32I core against an instruction-set model written here | 690 programs (90 directed, 600 random), 109,470 retirements compared instruction by instruction in CI, 816,842 more on three other seeds; 1.15 cycles per instruction on compiled C; 21 planted faults caught | `tb/unit/rv_core`, `make test`, commit ea38f0b; `runs/ooc/rv_core.rst` |
| Slow-path shell against its specification | 69 tests at three clock ratios, 18 planted faults caught; smoke test 19 | `tb/unit/slow_path*`, `make test`, commit ea38f0b |
| Firmware | 6,292 bytes of text, 3,348 of data; host tests 11 of 11 (placement rule, relocation, claims, quarantine, ARP, classification, fill to 94.18%, learn time on an instruction-level model) | `make -C fw check`, `make test`, commit ea38f0b |
| Scheduler unit testbench, every model counterexample a test | 58 of 58, with the five learn-port tests, `detour_timeout_bound` and `freeze_reset_drain`; 56 planted faults caught (run before the last two were added) | `make test`, commit ea38f0b; `runs/sched/2026-12-21-learn-port.rst` |
| Tracker load under the upgrade's visit count | 9.53% of cycles per table port (under 10%), order kept | `tracker_load`, `make test` |
| Other unit testbenches | MAC 4,093, frame path 69 and 441, entry code 73,800, engines 286 and 148, scheduler smoke 2,112, top level 89 (golden and upgrade image) checks pass | `make test`, commit ea38f0b |
| Field widths and clock plan | 117 and 29 + 10 checks | `tools/field_widths.py`, `tools/clock_plan.py` in `make test` |
| Line coverage of the RTL by the top-level testbench | 90.9% of 3,970 lines (target 90%), 93.9% with the unit testbenches that run in Verilator | `runs/top/2026-12-21-coverage.rst`, commit b9cecfe, before the cores and the new registers (known issue 11) |
| Smoke case on the synthesized netlist | 133 of 133 checks, Icarus, 1,038 us simulated | `runs/top/2026-12-21-netlist-smoke.rst`, commit d544ef0, before the cores (known issue 11) |
| Four-state run shows no unknown control output after reset | Icarus, 60 us | `runs/top/2026-12-21-full-length.rst`, commit a0e29f5 |
| Ordering protocol model-checked before the scheduler RTL | messages: 1,389,701 states, tracker with its load stage: 328,723 states, no error; 19 planted faults caught | `runs/model/` |
| Every unit out of context, a third above its clock | scheduler 88.9 / 90.4 / 93.0 MHz (83), MAC rx 187.3, tx 193.6, event 170.1 MHz, frame path 110.0 and 113.3, engines event 93.4 to 94.6 and sram 167.5 to 184.4, top level 128.8 to 130.0, RV32I core 79.5 / 82.1 / 82.7 (67), slow-path shell 86.0 to 89.7 (83) and its cores 72.8 to 75.7 (67) | `runs/ooc/` |
| Flash image of the golden and upgrade builds | both met every clock on seed 1 (event_clk 73.68 and 81.37 MHz), 2,198,935-byte bitstreams at 0x000000 and 0x400000 with next boot 0x400000 and the jump table, read back by `tools/flash_image.py check` | `runs/pnr/flash-image.rst`, commit b02cfe2 |
| Planted faults caught by CI | 6 of 6 (parser, constraints, scheduler arbiter, transmit clock phase in simulation, PLL phase, RV32I core) | `tests/mutants.tsv`, `make test`, commit ea38f0b |
| CI time | 22 min 33 s on this machine, empty HOME, 81 passed, 0 failed (aim 20 min) | `.ci/run`, commit ea38f0b (later commits change only the README and run records) |

### Open

Everything not listed as met above, in particular the items of the known-issues list.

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

## Known issues

Each entry is a missed target, a failing test, a part not yet built or a weakness
found by a probe or by reasoning, with its reason. The failing tests are listed in
`tests/known_misses.txt` and reported by every run as listed misses.

1. **Learn latency misses its targets under load.** With the firmware on the cores,
   50,000 new flows a second under 64-byte line rate are all learned with their action,
   but the learn latency (miss to re-injection) misses its targets: at 71% fill the
   median is 4.78 us (target 8 us, met) and the 99th percentile 40.6 us (target 20 us);
   at 85% fill 17.9 and 95.8 us, at 90% 24.9 and 132.7 us, and with 65,000 new flows a
   second offered at 71% the 99th percentile is 49.1 us (`runs/top/2026-12-22-learn-third.rst`,
   commit 954bd97). Three attempts gave 75.1, 50.3 and 40.6 us at the 99th percentile at
   71%. A learn profile on the cores found no fixed wait: relocation is bound by the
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
   105 of 1,000 at 71% fill, 333 of 1,000 at 85% and 122 of 250 at 90% (every later frame
   of every new flow is forwarded, `runs/top/2026-12-22-learn-third.rst`). At the reset
   value of `B_SLOW` a first frame longer than 455 bytes is never forwarded (see
   Limitations below).
3. **Hierarchical-policing upgrade not built** (second policing pass, subscriber
   meters); `upgrade_enable` is tied off. The top-level cases `upgrade_line_rate` and
   `rebind_subscriber` need it. The tracker part of `upgrade_line_rate` is covered by
   the unit test `tracker_load`, which passes with 9.53% of cycles per table port, a
   margin of 0.48% that is fixed by the line rate (one event every 10.5 cycles). Counted
   as any access to a table, an append's read and write make it about 19%.
4. **Place and route: PLACEHOLDER**
5. **Hold checked on nextpnr's model only.** nextpnr-ecp5 0.11 checks hold after routing
   and prints violations only when there are some; `flow/report.py` fails a seed on a
   violation line and on a missing or cut post-route analysis. The model counts clock
   nets as zero delay, so clock skew is not modelled; the smallest hold slack is 0.41 ns
   (497894f seed 3), and no clock crossing or pin path is hold checked (`doc/spec_clocks.rst`,
   Hold; `runs/pnr/hold-crossings.rst`).
6. **Top-level cases not built** from the test plan (`doc/testplan.rst`):
   `upgrade_line_rate` and `rebind_subscriber` (upgrade). The expiry 15 to 16 ms after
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
    8 MiB image of `doc/spec_recovery.rst`; it ran once, on seed 1 of commit b02cfe2
    (`runs/pnr/flash-image.rst`), before the cores were in the design, and CI runs the
    same assembler and check on two small designs and seven planted faults
    (`tools/flash_image.py selftest`). The fallback itself (a failed primary load,
    PROGRAMN loading the next boot address) is taken from the sysCONFIG usage guide and
    cannot be tested without a board, and the flash's block protection and 38.8 MHz
    fast read are assumed figures of an unchosen part.
11. **Coverage and netlist smoke: PLACEHOLDER**
12. **I/O budgets open.** The RGMII receive budget depends on the clock insertion from
   the PCLK pin to the IDDRX1F, which no figure here gives (a PHY delay mode or an input
   delay on the data is to be decided, and the IDDRX1F output pairing is assumed). The
   SRAM write-to-read turnaround is PLACEHOLDER. The ECP5 data sheet figures could not be
   read here; the budgets use nextpnr's Project Trellis timing database, and clock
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
   shell reaches 77.8 to 83.2 MHz against its 83.4 MHz aim and the cores 58.9 to 62.1 MHz
   against 66.7 (commit 2f6218c, `runs/ooc/`), limited by the `ALLOC` cell bookkeeping,
   the `FW_CONFIG` quick read and the core's execute-to-instruction-RAM path. A `LINK`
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
22. **Weak checks.** The scheduler's planted faults (`tb/unit/sched/plant_faults.py`, 60,
   all caught on d19a0e1 and `learn_done_not_on_flush` again on ae2979b) are run by
   hand; CI checks only that each still matches the RTL.
23. **Units over their estimates.** Synthesized without flattening (commit 1bc5846,
   `doc/unit_resources.rst`), the scheduler takes 13,533 LUTs against the requirements'
   8,500, the cores 14,497 against 10,200 and the packet buffer 4,645 against 2,500;
   the design is 56,997 LUTs against 53,700 and 142 block RAMs against 152.
