Floorplan
=========

The PHYs are on the left edge and the SRAM on the right, so the design is placed as
a left-to-right flow. ``flow/floorplan.py`` turns the regions below into nextpnr
placement constraints (``--pre-place``) and checks a routed design against them. The
regions are a partition of the device, and every placed cell is constrained to one of
them by instance path. The upgrade must close in the same regions.

Row 0 is at the top and column 0 on the PHY side. Slices fill columns 2 to 124 and
rows 2 to 93, and the block RAM rows are 22, 46, 70 and 82.

.. list-table::
   :header-rows: 1

   * - Region
     - Sites (columns, rows)
     - Contents
     - Reason
   * - mac
     - 2 to 25, 2 to 93, less the buffer's block RAMs
     - receive and transmit MACs, their FIFOs, header windows, aggregators, egress
       editors, MDIO, ``tx_clk`` reset synchronizer
     - the ``rx_clk`` and ``tx_clk`` logic stays next to its pins, and only the
       ``event_clk`` side of the FIFOs reaches inwards
   * - buffer
     - block RAMs of rows 46 and 70, columns 8 to 69
     - packet buffer, free list and link table RAMs
     - between the MACs and the egress editors on one side and the scheduler on the
       other, and the scheduler keeps the right part of both rows and row 82
   * - centre
     - 26 to 81, 35 to 93, less the band, and the block RAMs of columns 90 to 93 in rows
       46, 70 and 82
     - scheduler (less its completion collectors), sequence trackers, event store,
       packet buffer logic
     - the reservation and arbitration loop spans every queue, so it is kept compact
   * - engines
     - 82 to 124, 35 to 93, less the band and the centre's block RAMs
     - header parsers, lookup engines, SRAM controller and sweep, policers, rewrite
       engines, action and profile tables, the scheduler's completion collectors of
       the parse, lookup, police and rewrite stages, ``sram_clk`` reset synchronizer,
       and in the upgrade image the subscriber policer with its binding, profile,
       state and forwarded-counter RAMs
     - SRAM I/O registers and the 100 MHz domain stay next to their pins, with room
       for the upgrade's subscriber meters
   * - band
     - 26 to 124, 2 to 33, less the watchdog, and 70 to 124, 35 to 37
     - RISC-V cores and the slow-path shell, register bus, QSPI front end, global
       registers, statistics, ``core_clk`` and ``event_clk`` reset synchronizers (the
       latter below the clock buffer at the top edge that carries its output), and in
       the upgrade image the subscriber policer's dropped-counter RAMs
     - above the centre and towards the QSPI pins at the middle of bank 2, with the
       block RAMs of row 22 for the cores
   * - watchdog
     - 116 to 124, 2 to 13
     - watchdog, relay drive, ``osc_clk`` part of the reset generator
     - near the relay and ``prog_n`` pins at the top of bank 2

The parsers and rewrite engines sit with the lookup engines rather than in the centre,
because the centre would otherwise be about 80% full and a centre split in two pieces
separated the scheduler from its queues, and the band is needed whole for the cores,
which pack to about 14,500 LUT sites. The band reaches three rows down over the top of the centre's right part and of the
engines, where the slow-path shell meets the units it talks to, because with the band
81% full the router could not clear the shell's wires there (``runs/pnr/run8.rst``).
The watchdog region was cut to what its 345 LUTs need, which gives the band about
1,200 more sites. The regions as placed are about 65% to 81% full
(``runs/pnr/run7.rst``), and the attempts behind them are recorded in
``runs/pnr/floorplan.rst``.

Port 3's receive logic (capture registers, receive MAC and FIFO, and the two receive
reset synchronizers) is held in a window of the mac region, columns 2 to 9 and rows
18 to 37, beside its data pins at rows 20 and 35. Left to the placer, the receive MACs
of all four ports follow their receive frame paths to the foot of the region, 50 rows
below port 3's pins. On the release seed that wire lay between port 3's capture
register and the MAC's logic and left 0.17 ns of ``rx_clk`` slack
(``runs/pnr/run16.rst``). The window's slice sites are reserved for that logic, and its
block RAM sites stay with the mac region.

The scheduler's completion collectors (``sched_collect``), which merge the done ports
of a stage's workers into one registered word, sit in the engines region with the
workers. Each worker's done port (186 bits for a parser) then stays inside the engines
region and only the collector's registered word crosses to the centre. On the
placement of the release seed of commit 29a858f, 1,525 nets ran from the engines to
the centre, 536 of them the parsers' done data (``flow/boundary.py``,
``runs/pnr/run14.rst``). The boundary between the two regions moved two columns to the
left with them, so that both keep about the fill they had.

Cells are held to a region by instance path. yosys names a flip-flop after the
register it holds, but abc names a LUT after a net it found beside it, often one of
the unit that drives the register. A LUT and flip-flop pair, which nextpnr keeps
together, therefore goes to the region of the flip-flop's unit. Where the two votes
tied, 463 flip-flops were held outside their unit's region, among them the output
half of the buffer-window slice, which then sat in the band, so that its data crossed
the band's boundary three times instead of once.

The upgrade image keeps these regions. Its second policing queue and the changes of
the arbitration point are part of the scheduler in the centre, and the subscriber
policer is part of the engines. The subscriber tables take 52 block RAMs
(:doc:`spec_flow`, Resources of the upgrade), and the engines region has 38 free,
so the binding, profile, state and forwarded-counter RAMs fill it and the 14
dropped-counter RAMs sit in the band's row 22, above the engines region, on
registered ports. With the subscriber policer the engines region would be 89% full,
and that placement did not route, so in the upgrade image the parsers of ports 0 and 1
sit in the mac region, beside their header windows, which brings the engines region to
76% and the mac region to 80% (``runs/pnr/run17.rst``).

With every block RAM site of the band and of the engines region taken, the placer has
no free site to move a RAM to and leaves each table spread over its whole row, with
the slow-path cores' RAMs and the dropped counters interleaved over 88 columns of the
band; two of four seeds then did not route (``runs/pnr/run18.rst``). The upgrade image
therefore holds each RAM of those tables on a site of its own (``UPGRADE_SITES`` in
``flow/floorplan.py``):

.. list-table::
   :header-rows: 1

   * - Table
     - Block RAMs
     - Sites
   * - each slow-path core's instruction and data RAMs
     - 6 per core
     - band row 22, side by side, columns 26 to 80 for cores 0 to 3
   * - subscriber dropped counters
     - 14
     - band row 22, columns 82 to 111, below the engines region
   * - statistics counters
     - 4
     - band row 22, columns 114 to 120
   * - subscriber forwarded counters
     - 14
     - engines row 46, columns 87 and 89 and 96 to 120
   * - subscriber profiles
     - 12
     - engines row 70, columns 96 to 120
   * - subscriber bindings and states
     - 4 and 8
     - engines row 82, columns 96 to 102 and 105 to 120

The engines region's other ten sites (columns 82 and 84 of row 46, 82 to 89 of rows 70
and 82) are left to the Release 1.1 tables beside the workers. The sites lie in the regions of their units, so no boundary moves;
the region check fails a routed run whose RAM is off its site, and the release record
checks that each site lies in its unit's region. The golden image places its RAMs
freely as in Release 1.1.

No ``tx_clk`` path runs from a transmit MAC to the frame records: the byte counts of a
frame (``wire_bytes``, ``wire_bad``) count a registered copy of the FIFO's read
handshake. The frame records are read by the statistics reader in the band and drawn
toward it, and a combinational path from the transmit MAC beside its pins to their
enables limited ``tx_clk`` on every golden seed of the first Release 2.0 run
(``runs/pnr/run18.rst``).

PLL A is fixed at EHXPLL_UR and PLL B at EHXPLL_LR, both beside the right-side
logic that uses ``sram_clk``.

Handshakes between regions
--------------------------

The band is 30 to 40 rows from the arbiters of the centre and the engines, and a
route of that length costs about 2 to 2.5 ns. A handshake between regions therefore
has a register at each end: the sender's valid and payload, and the receiver's
ready. Where the receiver's arbiter answers in the cycle it sees a request, the
request first enters a slice of two places (``loge_slice``) in the receiver's region,
whose ready is a register and which still moves one word per cycle. A slice can mark
the word it holds as stale, from the word's own fields, once the requesting core has
been seen in reset.

.. list-table:: Slow-path handshakes with a slice
   :header-rows: 1

   * - Handshake
     - From, to
     - Slice
     - Added latency (``event_clk`` cycles)
   * - learn port (``learn_req_*``)
     - band, engines
     - ``engines.learn_slice`` before SRAM requester 6
     - 1 to the SRAM request, and ``learn_issue_valid`` a cycle after the slice takes
       the write
   * - verdict (``sp_rsp_*``)
     - band, centre
     - ``scheduler.rsp_slice`` before the hold table
     - 1
   * - cell request (``sp_alloc_*``)
     - band, centre
     - ``frame_path.alloc_slice`` before the cell arbiter
     - 2 to the cell (``sp_alloc_rvalid``)
   * - buffer window (``sp_buf_*``)
     - band, centre
     - ``frame_path.access_slice`` before the buffer arbiters
     - 1 to the access, so 1 to the read data
   * - cell return (``sp_free_*``)
     - band, centre
     - ``frame_path.free_slice`` before the single-cell free port
     - 1, more while a window access waits
   * - origination (``sp_orig_*``)
     - band, centre
     - ``scheduler.orig_slice`` before the arbitration point
     - 1

Handshakes whose ends are already registers keep their timing. The detour offer
(``sp_req_*``) has the scheduler's valid register, held low while a verdict waits
in the scheduler's slice, and the shell's offer register with the ``CORE_RESET`` bit.
The freeze request and its acknowledgement are registers on both sides, and
``sp_thaw``, ``sp_link``, ``sp_core_reset``, ``learn_open``, ``learn_write_done`` and
``firmware_kick`` are registers without a ready. Between the centre and the engines
the dispatch valids and the completion readies are registered grants of the
scheduler, and the engines' dispatch readies and completion valids are decoded from
their state registers. The egress hand-off from the centre to the editors in the mac
region has the scheduler's ``eg_valid`` register and the editor's ``eg_ready`` from its
state register. The register bus master's ``rb_valid`` and each block's ``rb_ack`` are
registers, and the statistics ports carry registered valids without a ready.
