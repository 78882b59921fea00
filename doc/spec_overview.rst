Gateway specification
=====================

The gateway is a four-port gigabit forwarding engine on one LFE5U-85F (grade 8,
CABGA554) that sits in the wire between subscriber aggregation and the carrier core.
Ports 0 and 1 form one pair and ports 2 and 3 the other. A frame received on a port
leaves on the other port of its pair, is consumed by the slow path, or is dropped and
counted. Every received frame is written once into the on-chip packet buffer and
becomes an event, which the ordered scheduler moves through five stages: parse, flow
lookup, policing, rewrite and the slow path. The scheduler owns the event from
admission until its frame has been handed to its egress queue.

The field layouts (flow key, order bucket, flow table entry, action word, event
record, frame streams, worker ports, SRAM requesters, register bus and statistics
ids) are fixed in :doc:`formats` and ``rtl/include/loge_defs.vh``. This specification
uses their names and does not repeat them. Every figure that verification needs is
derived once, in the section that owns it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Ports (see :doc:`formats`)
   * - Receive MAC and receive FIFO
     - 4
     - ``rx_clk[i]``, ``event_clk``
     - RGMII receive pins, ``rxf_*``
   * - Receive aggregator and header window
     - 1
     - ``event_clk``
     - ``rxf_*``, packet buffer write, ``adm_*``
   * - Packet buffer, free list, links
     - 1
     - ``event_clk``
     - aggregator write, egress and slow-path reads, ``free_*``
   * - Ordered scheduler, sequence tracker, event store
     - 1
     - ``event_clk``
     - ``adm_*``, stage worker ports, ``eg_*``, ``sp_*``
   * - Header parsers
     - 4
     - ``event_clk``
     - parse worker ports
   * - Flow lookup engines
     - 4
     - ``event_clk``
     - lookup worker ports, SRAM requesters 0 to 3
   * - SRAM controller and ageing sweep
     - 1
     - ``sram_clk`` (requester side in ``event_clk``)
     - eight requesters, SRAM pins
   * - Two-rate policers
     - 2
     - ``event_clk``
     - police worker ports, SRAM requesters 4 and 5
   * - Rewrite engines
     - 4
     - ``event_clk``
     - rewrite worker ports
   * - Egress editors and transmit FIFOs
     - 4
     - ``event_clk``, ``tx_clk``
     - ``eg_*``, ``txf_*``
   * - Transmit MAC
     - 4
     - ``tx_clk``
     - ``txf_*``, RGMII transmit pins
   * - RISC-V cores with local memory
     - 4
     - ``core_clk``
     - ``sp_*``, learn requester 6, buffer window, register bus
   * - Register bus, QSPI slave, statistics
     - 1
     - ``event_clk``, ``qspi_sck``
     - QSPI pins, ``rb_*``, stat ports
   * - Watchdog, relay and configuration restart
     - 1
     - ``osc_clk``
     - ``relay_inline``, ``prog_n``

Rates
-----

A minimum frame occupies 84 byte times on the wire (64 bytes, 8 of preamble and 12 of
gap), 672 ns at 125 MB/s, so one port receives 1.488 Mframe/s and four ports
5.952 Mframe/s. A 1,522-byte frame occupies 1,542 byte times (12.34 us), and its
reception, preamble included, takes 1,530 x 8 ns = 12.24 us.

Event clock
~~~~~~~~~~~

The arbitration point accepts one enqueue per ``event_clk`` cycle. A fast-path frame
needs five: entry to parse, lookup, policing and rewrite, and the hand-off to egress.
A learned flow adds a detour and a re-injection, and 0.1 M/s is allowed for ARP and
management frames.

.. list-table::
   :header-rows: 1

   * - Build
     - Enqueues per second
     - Share of 62.5 MHz
   * - Base
     - 5.952 x 5 + 50,000 x 2 / 10^6 + 0.1 = 29.96 M
     - 47.9%
   * - Upgrade (second policing pass)
     - 5.952 x 6 + 0.2 = 35.91 M
     - 57.5%

Each ordered stage has separate head and tail tables in the sequence tracker, so each
table takes one append or one release per frame: 5.952 / 62.5 = 9.5% of its cycles.

The packet buffer writes and reads 16-byte words. A frame of ``L`` bytes uses
``ceil(L/16)`` words in ``L + 20`` byte times, at most 1/16 word per byte time, so one
port needs at most 125 / 16 = 7.8 M words/s each way and four ports 31.25 M words/s,
50% of a RAM port at 62.5 MHz. Writes use port A and reads port B of every DP16KD.

SRAM clock
~~~~~~~~~~

A lookup reads the signature word of four candidates and then words 1 and 2 of the
match, six words. The policer reads and writes the meter word, two more. A learn
writes four words and relocation is budgeted at sixteen more per learn on average
(the measured cost is in :doc:`spec_flow`). The ageing sweep visits every entry once
per sweep period (266.3 ms at the reset tick) and holds the SRAM for six cycles per
visit, so that its read-modify-write is atomic.

.. list-table::
   :header-rows: 1

   * - Load
     - Rate
     - SRAM cycles per second
   * - Frames, 5.952 M x 8 words at 70%
     - 47.62 M words
     - 68.03 M
   * - Learning, 50,000 x 20 words at 70%
     - 1.00 M words
     - 1.43 M
   * - Ageing sweep, 131,072 x 6 cycles / 0.2663 s
     - 0.49 M visits
     - 2.95 M
   * - Total
     -
     - 72.41 M

The controller inserts an idle cycle wherever the SRAM bus changes between reads and
writes, at most two per write (see the Budget section of the SRAM controller). A
metered frame then takes at most ten cycles for its eight words, 59.5 M cycles/s at
line rate, and a sweep visit eight, so the counted load of 65.5 M cycles/s at the reset
tick stays inside the allowance above.

``sram_clk`` runs at 100 MHz, which leaves 27.6% of its cycles (19.3 M words/s at
70%) for relocation at high fill, register access and margin. The shortest sweep
period allowed (tick shift 12, 65.0 ms) raises the sweep to 12.1 M cycles/s and the
total to 81.6 M.

Core clock
~~~~~~~~~~

Four cores at 50 MHz give 4 x 50 x 10^6 / 50,000 = 4,000 core cycles per learned flow.
The firmware learn path is held to 1,600 cycles, so learning at 50,000 flows/s uses
40% of the slow path and leaves 60% for ARP, management and relocation search (see
:doc:`spec_slowpath`).

Statistics
~~~~~~~~~~

The 512 counters, a 64-bit frame count and a 64-bit byte count each, sit in four
DP16KD. Eighteen sources report to them: the four scheduler ports, the two engine
ports, the eight frame-path ports and the four transmit MACs, which count each frame
they were given once, when it has left or was lost (``ST_TX_GOOD`` and ``ST_DROP_ECC``
with the edited length, ``ST_TX_ABORT`` with no bytes). A source is never stalled. Each has a 16-entry queue, and a round-robin arbiter in each group of six
sources and another between the three groups issue one increment per cycle into a
read-modify-write pipeline. The pipeline reads a counter, adds, and writes it back two
cycles later, and it forwards the sums still in flight to an increment of the same id,
so one id can be incremented every cycle. A register read of a low word enters the same
pipeline ahead of the queued increments and reads all 128 bits at once, and a clear
uses only the cycles that no increment or read needs.

The pipeline takes 62.5 M increments/s. With 64-byte frames on all four ports the
sources offer at most:

.. list-table::
   :header-rows: 1

   * - Sources
     - Counted per
     - M increments/s
   * - frame path, receive (4)
     - received frame
     - 5.95
   * - frame path, transmit (4)
     - frame with corrected buffer words
     - only on buffer errors
   * - scheduler (4)
     - drop or slow-path event
     - 6.15 (one fate per frame, and 0.2 of slow-path counts)
   * - engines (2)
     - policed frame
     - 5.95
   * - transmit MACs (4)
     - transmitted or aborted frame
     - 5.95
   * - Total
     -
     - 24.0, 38% of the pipeline

A flood of one-byte runts (21 byte times each) gives 23.8 M/s of receive counts and
nothing else, which also fits. Because the sustained load is under two fifths of the
pipeline, a queue fills only in a burst in which several sources report in every cycle,
such as a drained egress queue or a group of dropped held events. An increment that
finds its queue full is counted in ``STATS_LOST`` (see :doc:`interface`) instead of
stalling its source.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Derivation
   * - Event store
     - 512 entries
     - 4 x 120 per ingress port + 32 for the slow path
   * - Packet buffer
     - 96 KB, 1,536 cells of 64 bytes
     - 4 x 376 per ingress port + 32 for the slow path
   * - Header window
     - 16 slots of 64 bytes per port
     - one slot per frame between admission and parse completion
   * - Flow table
     - 131,072 entries of four 36-bit words
     - 512K x 36 SRAM / 4
   * - Action table
     - 4,096 words of 36 bits
     - on chip, 12-bit action index
   * - Meter profiles
     - 64
     - on chip, 6-bit profile in the action word
   * - Order buckets
     - 1,024
     - pair bit and 9-bit hash
