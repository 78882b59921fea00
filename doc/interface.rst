Interfaces
==========

This page specifies what is seen at the device pins and through the register bus.
Pins, balls and I/O standards are in :doc:`pins`, and the internal unit ports are in
:doc:`formats`. Figures marked *assumed* come from typical parts or board estimates
and must be checked against the chosen PHY, SRAM, oscillator and board.

External ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Clock
     - Function
   * - ``rgmii_rxc[3:0]``
     - in
     - LVCMOS25
     - own
     - receive clock of port ``i``, 125 MHz
   * - ``rgmii_rx_ctl[3:0]``, ``rgmii_rxd[15:0]``
     - in
     - LVCMOS25
     - ``rgmii_rxc[i]``, both edges
     - port ``i`` uses ``rgmii_rxd[4i+3:4i]``
   * - ``rgmii_txc[3:0]``
     - out
     - LVCMOS25
     - ``tx_clk_90``
     - transmit clock, 125 MHz
   * - ``rgmii_tx_ctl[3:0]``, ``rgmii_txd[15:0]``
     - out
     - LVCMOS25
     - ``tx_clk``, both edges
     - port ``i`` uses ``rgmii_txd[4i+3:4i]``
   * - ``mdc``
     - out
     - LVCMOS25
     - ``event_clk`` / (2 x ``MDIO_DIVIDER``)
     - management clock, 2.40 MHz after reset
   * - ``mdio``
     - inout
     - LVCMOS25
     - ``mdc``
     - clause 22 management data, board pull-up
   * - ``phy_reset_n[3:0]``
     - out
     - LVCMOS25
     - static
     - PHY reset, low while the port's bit of ``PHY_RESET`` is set
   * - ``osc_clk``
     - in
     - LVCMOS33
     - own
     - 25 MHz board oscillator, 50 ppm (assumed)
   * - ``sram_clk_out``
     - out
     - LVCMOS33
     - ``sram_clk_pin``
     - SRAM clock, 100 MHz, 180 degrees from ``sram_clk``
   * - ``sram_addr[18:0]``
     - out
     - LVCMOS33
     - ``sram_clk``
     - word address
   * - ``sram_dq[35:0]``
     - inout
     - LVCMOS33
     - ``sram_clk``
     - data, lane ``k`` is ``sram_dq[9k+8:9k]``
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_adv_n``
     - out
     - LVCMOS33
     - ``sram_clk``
     - chip enable, write, advance/load (always load)
   * - ``sram_oe_n``
     - out
     - LVCMOS33
     - ``sram_clk``
     - output enable, low except in write data cycles and while ``sram_clk`` or
       ``event_clk`` is in reset
   * - ``sram_bw_n[3:0]``
     - out
     - LVCMOS33
     - ``sram_clk``
     - byte writes, all low on every write
   * - ``sram_zz``
     - out
     - LVCMOS33
     - static
     - sleep, always low
   * - ``qspi_sck``
     - in
     - LVCMOS33
     - own
     - BMC clock, mode 0, 25 MHz at most
   * - ``qspi_cs_n``
     - in
     - LVCMOS33
     - async
     - transaction select, low active
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS33
     - ``qspi_sck``
     - quad data, sampled on rising and driven on falling edges
   * - ``relay_inline``
     - out
     - LVCMOS33
     - ``osc_clk`` and lock (see :doc:`spec_recovery`)
     - 1 keeps the gateway in the wire, 0 closes the bypass
   * - ``prog_n``
     - out, open drain
     - LVCMOS33
     - ``osc_clk``
     - low pulse of 1.28 us to PROGRAMN on watchdog expiry (upgrade image only)

Timing
------

The timing budget of every external interface, with the figures it assumes, is in
:doc:`io_budgets`. The behaviour that the budgets rely on is specified here:

- ``rgmii_txc`` leaves 2 ns after the data it frames (``tx_clk_90``), so the PHY's
  transmit delay must be off.
- ``sram_clk_out`` runs ``SRAM_PIN_PHASE`` (180 degrees) after ``sram_clk``, read data
  is taken three ``sram_clk`` edges after its address left, and one idle cycle is
  inserted wherever a write follows a read or a read follows a write.
- ``qspi_io`` is sampled on rising and driven after falling edges of ``qspi_sck``.
- ``mdc`` is high for ``N`` = ``MDIO_DIVIDER`` ``event_clk`` cycles and low for ``N``
  cycles (13 after reset, 2.40 MHz, under the 2.5 MHz of clause 22). The gateway sends
  clause 22 frames (32-bit preamble, start ``01``, read ``10`` or write ``01``),
  changes ``mdio`` with the falling edge of ``mdc``, releases it for the turnaround
  and the data of a read, and samples each read bit 16 x (2 ``N`` - 2) ns after the
  rising edge on which the PHY drove it. The host picks ``N`` for its PHY. The board
  pull-up holds ``mdio`` while nobody drives it.
- ``relay_inline`` is a level. ``prog_n`` pulls PROGRAMN low for 1.28 us, and the
  board keeps the pulse long enough after the device's I/O float (see
  :doc:`spec_recovery`).
- ``osc_clk`` must meet the EHXPLLL input jitter requirement (assumed, board part).

QSPI command format
-------------------

The slave works in SPI mode 0 with ``qspi_sck`` at 25 MHz or less. It samples
``qspi_io`` on rising edges and drives read data after falling edges. The command
byte is sent on ``qspi_io[0]`` alone, most significant bit first, and the address
and data follow in quad mode, most significant nibble first. The address is a
24-bit byte address, and bits 23:18 must be zero. Data is always 32 bits.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Clocks after ``qspi_cs_n`` falls
   * - Read
     - ``0xEB``
     - 8 command, 6 address, 32 dummy, 1 status, 8 data (55 in all)
   * - Write
     - ``0x38``
     - 8 command, 6 address, 8 data (22 in all)

Any other command is ignored until ``qspi_cs_n`` rises. The request is issued on
the rising edge that samples the last address nibble of a read or the last data
nibble of a write, so a write may end right after its 22nd clock. During the
dummy clocks the host must release ``qspi_io``. The slave drives ``qspi_io`` from
the falling edge after the last dummy clock until ``qspi_cs_n`` rises. The first
nibble it returns is a status nibble:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - ready: the access finished in time and the data nibbles are valid
   * - 1
     - error: the access timed out on the bus or hit no block. Ready is set with it
       (status 0x3) and the data is zero.
   * - 2
     - refused: the previous access was still in progress, nothing was issued
   * - 3
     - zero (a floating bus reads ``0xF`` through the pull-ups)

The slave serves one access at a time. A command whose request edge arrives
while the previous access is still on the bus is refused and sets the refused
flag in ``BUS_ERROR``. Every block answers within about 16 ``event_clk`` cycles
(see Register map), so back-to-back commands are refused only behind an access
that runs into the bus timeout, which takes at most 1.2 us from its request edge.

Dummy cycles
~~~~~~~~~~~~

The dummy count covers a read that runs into the bus timeout, at the highest
``qspi_sck`` rate. The request toggle changes on rising edge 13 (edges counted
from 0 after ``qspi_cs_n`` falls) and crosses into ``event_clk`` through a
two-flop synchronizer. The acknowledge toggle crosses back the same way, and the
response is loaded on rising edge ``13 + D``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``event_clk`` cycles
   * - first ``event_clk`` edge after the request toggle
     - 1
   * - synchronizer
     - 1
   * - request seen, ``cmd_start`` registered
     - 1
   * - decode, ``rb_valid`` registered
     - 1
   * - bus timeout (``BUS_TIMEOUT``)
     - 64
   * - response and acknowledge toggle registered
     - 1
   * - total, at 16 ns
     - 69 cycles, 1,104 ns

At 40 ns per ``qspi_sck`` period the acknowledge toggle changes within 28 periods
(1,120 ns) of edge 13. The synchronizer in ``qspi_sck`` needs two more edges, and
one more edge is allowed for a metastable first stage, so the response is ready
for loading on edge 13 + 31. The slave uses 32 dummy clocks, which leaves one
period (40 ns) for pin and routing delays. In simulation a timed-out read sees
the acknowledge 29 edges after its request edge. A slower ``qspi_sck`` only adds
margin.

Register map
------------

The register bus has one master in ``event_clk``, fed by the QSPI slave. Registers are
32 bits wide at byte addresses, and the host keeps address bits 1:0 at zero. The bus
decodes address bits 17:12 into one block, whose base is the ``RB_*`` value of
``loge_defs.vh``. Within a block, bits that a table does not list read zero and ignore
writes, and an offset that it does not list reads zero, ignores writes and is
acknowledged. The reset column gives the value after an ``event_clk`` reset unless the
block says otherwise. A write takes effect in the cycle in which the block acknowledges
it.

.. list-table::
   :header-rows: 1

   * - Access
     - Meaning
   * - RO
     - read only, writes are ignored
   * - RW
     - read and write
   * - WO
     - write only, reads return zero
   * - W1C
     - write one to clear. An event that sets the bit in the same cycle wins.
   * - W1P
     - write one to start an action. The bit reads one while the action runs.
   * - WC
     - any write clears the register

.. list-table::
   :header-rows: 1

   * - Addresses
     - Block
     - Served by
     - Register clock
   * - 0x00000 to 0x00FFF
     - ``RB_GLOBAL``
     - ``loge_global_regs``
     - ``event_clk``
   * - 0x01000 to 0x01FFF
     - ``RB_SCHED``
     - ``loge_scheduler``
     - ``event_clk``
   * - 0x02000 to 0x02FFF
     - ``RB_MAC``
     - ``loge_global_regs``
     - ``event_clk``
   * - 0x03000 to 0x03FFF
     - ``RB_BUFFER``
     - ``loge_frame_path``
     - ``event_clk``
   * - 0x04000 to 0x04FFF
     - ``RB_PARSE``
     - ``loge_engines``
     - ``event_clk``
   * - 0x05000 to 0x05FFF
     - ``RB_FLOW``
     - ``loge_engines``
     - ``event_clk``
   * - 0x06000 to 0x06FFF
     - ``RB_POLICE``
     - ``loge_engines``
     - ``event_clk``
   * - 0x07000 to 0x07FFF
     - ``RB_WATCHDOG``
     - ``loge_watchdog``
     - ``osc_clk``
   * - 0x08000 to 0x0FFFF
     - ``RB_ACTION``
     - ``loge_engines``
     - ``event_clk``
   * - 0x10000 to 0x13FFF
     - ``RB_STATS``
     - ``loge_stats``
     - ``event_clk``
   * - 0x14000 to 0x14FFF
     - ``RB_SLOW``
     - ``loge_slow_path``
     - ``event_clk``
   * - 0x15000 to 0x1FFFF
     - none
     - unmapped
     -
   * - 0x20000 to 0x3FFFF
     - ``RB_FIRMWARE``
     - ``loge_slow_path``
     - ``event_clk``

Bus access
~~~~~~~~~~

Each access holds ``rb_valid`` of its block until the block answers with a one-cycle
``rb_ack``. Every block answers within 64 ``event_clk`` cycles (``BUS_TIMEOUT``),
whatever the access. Flow-table commands meet this because ``TABLE_CMD`` is
acknowledged at once and the SRAM access completes behind it. The watchdog, whose
handshake crosses into ``osc_clk``, is the slowest block and answers within about 16
cycles.

A block that has not answered after 64 cycles is cut off. The access then ends with
read data zero and the error bit of the QSPI status, and ``BUS_ERROR`` bit 0 and
``BUS_ERROR_ADDR`` record it. An address that belongs to no block (0x15000 to 0x1FFFF,
or any of address bits 23:18 set) ends at once in the same way, with
``BUS_ERROR`` bit 1. The bus serves one access at a time, in the order of the QSPI
commands.

Access around an event_clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The QSPI slave, the bus and every block except the watchdog are reset with
``event_clk``. A QSPI command is accepted when the ``event_clk`` reset has ended before
its first rising ``qspi_sck`` edge. A command may therefore start in the first
``qspi_sck`` cycle after the reset, and one that starts 2 us or more after the reset
ends is always accepted. A command that is in progress at any time during the reset is
not accepted: nothing is issued, a write is lost, and a read returns what the pull-ups
give (status 0xF, data 0xFFFFFFFF). Every register but those of the watchdog is back at
its reset value afterwards, while the tables and counters are kept, so the host repeats
its configuration once the reset has ended.

A soft reset of ``event_clk`` requested through ``CONTROL`` ends within 1 us of the
request edge of the write that asked for it (about 6 ``event_clk`` cycles to reach
``CONTROL``, at most three ``osc_clk`` cycles to cross, 18 ``osc_clk`` cycles of reset
and two ``event_clk`` cycles of release). The host therefore starts its next command at
least 1 us after the last rising ``qspi_sck`` edge of that write.

Counters
~~~~~~~~

Two kinds of counter are readable. The statistics counters of ``RB_STATS`` are 64 bits
wide in block RAM, count frames and bytes, wrap at 2^64 and are kept through every
reset. The status counters of the other blocks are registers of the width that their
table gives. They wrap unless the table says saturating, and an ``event_clk`` reset
sets them to zero. No counter is cleared by a read. A statistics counter is cleared by
``STATS_CONTROL`` or ``STATS_CLEAR_ONE``, a status counter only by a reset, and a peak
register (``WC``) by a write.

A 64-bit count is read as two words, low word first. The read of the low word takes
the whole 128-bit counter at once and latches its high words, and the read of a high
word returns that latch, so the two words belong to one value as long as no other
low-word read comes between them. A 32-bit status counter is read in one access and
needs no latch.

Global (``RB_GLOBAL``, 0x00000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4C4F4745
     - "LOGE"
   * - 0x004
     - ``VERSION``
     - 15:0
     - RO
     - 0x0101
     - register map version
   * -
     -
     - 16
     - RO
     - build
     - 1 in the upgrade image, 0 in the golden image
   * - 0x008
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``forward``: the relay may go inline (see ``RB_WATCHDOG``)
   * -
     -
     - 4
     - RO
     - build
     - hierarchical policing built (0 in the base build)
   * -
     -
     - 8
     - W1P
     - 0
     - soft reset of ``event_clk``
   * -
     -
     - 9
     - W1P
     - 0
     - soft reset of ``sram_clk``
   * -
     -
     - 10
     - W1P
     - 0
     - soft reset of ``core_clk``
   * -
     -
     - 11
     - W1P
     - 0
     - soft reset of ``tx_clk``
   * - 0x00C
     - ``LINK``
     - 3:0
     - RO
     - 0
     - ``link_up`` of ports 3 to 0
   * -
     -
     - 11:8
     - W1C
     - 0
     - the link of the port has been down since the last clear
   * - 0x010
     - ``PHY_RESET``
     - 3:0
     - RW
     - 0
     - 1 holds ``phy_reset_n`` of the port low
   * - 0x014
     - ``HEARTBEAT``
     - 15:0
     - RO
     - 0
     - changes of the heartbeat passed to the watchdog, wrapping
   * -
     -
     - 31:16
     - RO
     - 0
     - firmware kicks, wrapping. Each core kicks once as its firmware starts and
       every 42 ms after that (:doc:`spec_slowpath`, Learn procedure).
   * - 0x018
     - ``BUS_ERROR``
     - 0
     - W1C
     - 0
     - an access timed out
   * -
     -
     - 1
     - W1C
     - 0
     - an access hit no block
   * -
     -
     - 2
     - W1C
     - 0
     - a QSPI command was refused
   * - 0x01C
     - ``BUS_ERROR_ADDR``
     - 23:0
     - RO
     - 0
     - address of the last timed-out or unmapped access
   * - 0x020
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - no function
   * - 0x024
     - ``PLL_STATUS``
     - 0
     - RO
     - 1
     - PLL A locked
   * -
     -
     - 1
     - RO
     - 1
     - PLL B locked
   * -
     -
     - 15:8
     - RO
     - kept
     - lock losses of PLL A since configuration, wrapping
   * -
     -
     - 23:16
     - RO
     - kept
     - lock losses of PLL B since configuration, wrapping
   * - 0x028
     - ``ERROR_FLAGS``
     - 0
     - W1C
     - 0
     - a link-table or free-list entry was read with an uncorrectable error
   * -
     -
     - 1
     - W1C
     - 0
     - an SRAM request completed with an error
   * -
     -
     - 2
     - W1C
     - 0
     - a freeze was ended by ``FREEZE_TIMEOUT``
   * -
     -
     - 3
     - W1C
     - 0
     - a packet buffer word was read with an uncorrectable error
   * -
     -
     - 4
     - W1C
     - 0
     - QSPI overrun: a read's response was not ready when the slave began to drive
       its status
   * - 0x030
     - ``MDIO_COMMAND``
     - 15:0
     - RW
     - 0
     - data to write
   * -
     -
     - 20:16
     - RW
     - 0
     - PHY register
   * -
     -
     - 25:21
     - RW
     - 0
     - PHY address
   * -
     -
     - 26
     - RW
     - 0
     - 1 read, 0 write
   * - 0x034
     - ``MDIO_STATUS``
     - 15:0
     - RO
     - 0
     - data of the last read frame
   * -
     -
     - 31
     - RO
     - 0
     - busy, a frame is running
   * - 0x038
     - ``MDIO_DIVIDER``
     - 7:0
     - RW
     - 13
     - ``N``, half the ``mdc`` period in ``event_clk`` cycles. A write below 4 stores 4.

Every write of ``CONTROL`` also writes ``forward``, so a write that requests a soft
reset carries the forward bit that the host wants. A reset bit reads one while its
request is held, for 16 ``event_clk`` cycles. The reset generator stretches the request
to a domain reset of 16 ``osc_clk`` cycles (640 ns) and passes it through the domain's
reset synchronizer (see :doc:`spec_clocks`). An ``event_clk`` reset also resets
``core_clk``, ``sram_clk`` and ``tx_clk`` and this block, so it clears ``forward``. The
receive domains are reset through ``RX_RESET`` in ``RB_MAC``. ``forward`` gates the
relay and the forwarding heartbeat (see ``RB_WATCHDOG``), and frames are forwarded
whatever its value.

``LINK`` bits 11:8 are set in every cycle in which the port's link is down, so after a
reset they read one until they are cleared with the link up. A write of
``MDIO_COMMAND`` while a frame is running is ignored and leaves the register unchanged.
Otherwise it stores bits 26:0 and starts one clause 22 frame (see MDIO, relay,
oscillator and configuration restart). ``MDIO_STATUS`` bits 15:0 shift during a read
frame and hold its data once busy has cleared. A frame runs with the ``MDIO_DIVIDER``
value of its start, so a write of ``MDIO_DIVIDER`` during a frame applies from the
next one.

``PLL_STATUS`` bits 1:0 pass through two-flop synchronizers into ``event_clk``. A lock
loss is counted in ``osc_clk`` when a lock that had been held for 16 ``osc_clk``
cycles drops, and the counts cross as gray code. The counts are kept in ``osc_clk``
and survive the ``event_clk`` reset that a loss of PLL B causes, so the count of PLL B
is the record of such a loss.

An ``ERROR_FLAGS`` bit is set in every cycle in which its event occurs and stays set
until a write of one clears it. The event of bit 0 is the start of the link fault of
``RB_BUFFER``, which also stops admission until the next ``event_clk`` reset, so bit 0 is
set once per fault. Bit 1 is set by every completion with
``rsp_error`` towards any requester, lookups, policers, learn port and ``TABLE_CMD``,
so every ``sram_clk`` reset with requests outstanding sets it. Bit 3 counts the same
events as ``ECC_UNCORRECTABLE``. Bit 4 is set when the acknowledge of an issued read
has not reached ``qspi_sck`` by the load edge (rising edge 13 + 32). With ``qspi_sck``
at 25 MHz or less this cannot happen (see Dummy cycles), so the bit marks a host that
clocks faster than the dummy count allows. That read returns a status nibble with the
ready bit clear and data zero.

Scheduler (``RB_SCHED``, 0x01000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``B_SLOW``
     - 11:0
     - RW
     - 475, 400 in the upgrade image
     - slow-path allowance in byte times (see :doc:`spec_latency`)
   * - 0x004
     - ``LATENCY_LIMIT``
     - 11:0
     - RW
     - 1,768
     - hand-off deadline in ``event_clk`` cycles (see :doc:`spec_latency`)
   * - 0x008
     - ``EGRESS_LIMIT``
     - 6:0
     - RW
     - 64
     - events per egress queue, 1 to 64
   * - 0x00C
     - ``HOLD_WINDOW``
     - 9:0
     - RW
     - 187
     - hold window in cycles from the start of a detour
   * - 0x010
     - ``DETOUR_TIMEOUT``
     - 19:0
     - RW
     - 62,500
     - cycles from the start of a detour to its drop, which frees the event's cells
       11 to 42 cycles later while the hold engine is otherwise idle (see
       :doc:`spec_scheduler`, Detours and the hold table)
   * - 0x014
     - ``FREEZE_TIMEOUT``
     - 11:0
     - RW
     - 625
     - cycles from a freeze acknowledgement to its forced release
   * - 0x018
     - ``EGRESS_BYTES``
     - 15:0
     - RW
     - 65,535
     - egress backlog limit in byte times (see :doc:`spec_scheduler`, Egress)
   * - 0x020 + 4p
     - ``EGRESS_BACKLOG[p]``
     - 15:0
     - RO
     - 0
     - backlog estimate ``B`` of egress port ``p`` in byte times
   * - 0x030 + 4p
     - ``EVENTS_USED[p]``
     - 6:0
     - RO
     - 0
     - event entries held by ingress port ``p``, at most 120
   * - 0x040
     - ``EVENTS_SLOW``
     - 5:0
     - RO
     - 0
     - event entries held by frames that the slow path originated, at most 32
   * - 0x044
     - ``HOLD_USED``
     - 5:0
     - RO
     - 0
     - live hold entries
   * -
     -
     - 12:8
     - RO
     - 0
     - held events of pair 0
   * -
     -
     - 20:16
     - RO
     - 0
     - held events of pair 1
   * - 0x048
     - ``HOLD_PEAK``
     - 12:8
     - WC
     - 0
     - most held events of pair 0 at once
   * -
     -
     - 20:16
     - WC
     - 0
     - most held events of pair 1 at once
   * - 0x04C
     - ``SLOW_SLOTS``
     - 4:0
     - RO
     - 0
     - slow-path slots used by pair 0
   * -
     -
     - 12:8
     - RO
     - 0
     - slow-path slots used by pair 1
   * - 0x050
     - ``FREEZES``
     - 31:0
     - RO
     - 0
     - freezes acknowledged
   * - 0x054
     - ``FREEZE_TIMEOUTS``
     - 31:0
     - RO
     - 0
     - freezes ended by ``FREEZE_TIMEOUT``
   * - 0x058
     - ``DETOUR_TIMEOUTS``
     - 31:0
     - RO
     - 0
     - detours ended by ``DETOUR_TIMEOUT``
   * - 0x060
     - ``QUEUE_FILL_0``
     - 6:0
     - RO
     - 0
     - lookup queue, occupancy plus reservations
   * -
     -
     - 23:16
     - RO
     - 0
     - policing queue, occupancy plus reservations
   * - 0x064
     - ``QUEUE_FILL_1``
     - 6:0
     - RO
     - 0
     - rewrite queue, occupancy plus reservations
   * -
     -
     - 22:16
     - RO
     - 0
     - second policing queue, occupancy plus reservations (upgrade image, zero in the
       golden image)
   * - 0x068
     - ``QUEUE_PEAK_0``
     - 6:0
     - WC
     - 0
     - highest lookup fill
   * -
     -
     - 23:16
     - WC
     - 0
     - highest policing fill
   * - 0x06C
     - ``QUEUE_PEAK_1``
     - 6:0
     - WC
     - 0
     - highest rewrite fill
   * -
     -
     - 22:16
     - WC
     - 0
     - highest second policing fill (upgrade image)
   * - 0x070
     - ``EVENTS_PEAK``
     - 9:0
     - WC
     - 0
     - most event entries in use at once
   * - 0x074
     - ``TRACKER_STALLS``
     - 31:0
     - RO
     - 0
     - cycles in which a completion waited in front of one of the sequence trackers
       (lookup, policing, rewrite)
   * - 0x078
     - ``BACKOFF_DROPS``
     - 31:0
     - RO
     - 0
     - ingress frames refused at admission (``ST_DROP_NO_EVENT`` and ``ST_DROP_NO_SLOT``)

Limits and timers apply to every decision made after the write. The status counters
wrap. ``EGRESS_LIMIT`` is compared with the queue count as written, so 0 drops every
hand-off to the port, and a value above 64 lets the 64-entry queue overflow and must
not be written.

Ports (``RB_MAC``, 0x02000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``PORT_ENABLE``
     - 3:0
     - RW
     - 0xF
     - receive enable of ports 3 to 0
   * -
     -
     - 11:8
     - RW
     - 0xF
     - transmit enable of ports 3 to 0
   * - 0x004
     - ``PORT_STATUS``
     - 3:0
     - RO
     -
     - the port's receive domain is held in reset
   * -
     -
     - 11:8
     - RO
     -
     - the port's transmit FIFO holds no word
   * -
     -
     - 19:16
     - RO
     - 0
     - ``link_up``, as in ``LINK``
   * - 0x008
     - ``RX_RESET``
     - 3:0
     - W1P
     - 0
     - reset the port's receive domain

The block is served by ``loge_global_regs`` and answers in the cycle after the access,
like ``RB_GLOBAL``. The PHY resets, the link history and MDIO are in ``RB_GLOBAL``.

The receive domain of port ``p`` is held in reset while its link is down, while its
receive enable is 0, and for 16 ``event_clk`` cycles (256 ns) after a write of one to
bit ``p`` of ``RX_RESET``, during which the bit reads one. Its reset is asserted
asynchronously and released synchronously to ``rx_clk[p]``, as for a link loss. While
it is held the aggregator discards the port's partial frame, frees its cells and counts
it as ``ST_RX_FIFO_OVERFLOW``, and frames on the wire are neither received nor counted.
When the reset ends the receive MAC waits for ``rgmii_rx_ctl`` low and accepts the next
complete frame. ``link_up``, the egress of the port and the other ports are not
affected. ``PORT_STATUS`` bits 3:0 show the reset as the aggregator sees it.

While the transmit enable of port ``p`` is 0 the port counts as down for egress: its
egress queue is drained by discard and every hand-off to it is dropped, both counted as
``ST_DROP_LINK_DOWN`` against port ``p``. A frame that the egress editor has begun to
write into the transmit FIFO is finished, and the FIFO drains onto the wire, so the
port goes quiet once ``PORT_STATUS`` bit ``8 + p`` reads one and the MAC has sent the
last bytes (at most one frame time after it). ``PORT_STATUS`` bits 11:8 are derived from
the write side of the transmit FIFO in ``event_clk``, which sees the read side two
``event_clk`` cycles late. Setting the bit again lets the next hand-off through.

Buffer (``RB_BUFFER``, 0x03000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``FREE_CELLS``
     - 10:0
     - RO
     - 1,536
     - cells held by no owner
   * - 0x004
     - ``SLOW_CELLS``
     - 8:0
     - RO
     - 0
     - cells held by the slow path, at most 32
   * - 0x008 + 4p
     - ``PORT_CELLS[p]``
     - 8:0
     - RO
     - 0
     - cells held for frames received on port ``p``, at most 376
   * - 0x018
     - ``SLOTS_LOW``
     - 15:0
     - RO
     - 0
     - busy header window slots of port 0, one bit a slot
   * -
     -
     - 31:16
     - RO
     - 0
     - busy slots of port 1
   * - 0x01C
     - ``SLOTS_HIGH``
     - 15:0
     - RO
     - 0
     - busy slots of port 2
   * -
     -
     - 31:16
     - RO
     - 0
     - busy slots of port 3
   * - 0x020
     - ``BUFFER_STATUS``
     - 0
     - W1C
     - 0
     - free error: a cell was freed while its owner held none, and it was not returned to
       the free list
   * -
     -
     - 1
     - RO
     - 0
     - link fault: a link-table or free-list entry was read with an uncorrectable error,
       and admission is stopped until the next ``event_clk`` reset
   * - 0x030
     - ``ECC_INJECT``
     - 0
     - RW
     - 0
     - armed: the next word written into the buffer, by any writer, is stored with the bits
       of ``ECC_MASK`` inverted, and the bit then clears
   * -
     -
     - 1
     - RW
     - 0
     - armed: the next link-table entry written is stored with the bits of ``LINK_MASK``
       inverted, and the bit then clears
   * -
     -
     - 2
     - RW
     - 0
     - armed: the next free-list entry written is stored with the bits of ``FREE_MASK``
       inverted, and the bit then clears
   * - 0x034 + 4k
     - ``ECC_MASK[k]``
     - 31:0
     - RW
     - 0
     - stored bits ``32k + 31`` to ``32k`` to invert, ``k`` from 0 to 3
   * - 0x044
     - ``ECC_MASK[4]``
     - 15:0
     - RW
     - 0
     - stored bits 143:128 to invert
   * - 0x048
     - ``LINK_MASK``
     - 20:0
     - RW
     - 0
     - stored link-entry bits to invert
   * - 0x04C
     - ``FREE_MASK``
     - 15:0
     - RW
     - 0
     - stored free-list-entry bits to invert
   * - 0x050
     - ``ECC_CORRECTED``
     - 31:0
     - RO
     - 0
     - words read with a corrected error, wrapping
   * - 0x054
     - ``ECC_UNCORRECTABLE``
     - 31:0
     - RO
     - 0
     - words read with an uncorrectable error, wrapping
   * - 0x058
     - ``ECC_LAST``
     - 12:0
     - RO
     - 0
     - buffer address ``{cell, word}`` of the last word read with an error
   * -
     -
     - 16
     - RO
     - 0
     - that error was uncorrectable
   * - 0x05C
     - ``LINK_CORRECTED``
     - 31:0
     - RO
     - 0
     - link-table and free-list entries read with a corrected error, wrapping
   * - 0x060
     - ``LINK_SELECT``
     - 10:0
     - RW
     - 0
     - cell whose link entry ``LINK_DATA`` returns
   * - 0x064
     - ``LINK_DATA``
     - 10:0
     - RO
     -
     - next cell of the selected cell
   * -
     -
     - 11
     - RO
     -
     - end of chain
   * -
     -
     - 14:12
     - RO
     -
     - owner: 0 to 3 receive port, 4 slow path
   * -
     -
     - 15
     - RO
     -
     - the entry was read with an uncorrectable error, bits 14:0 are as read
   * - 0x068
     - ``LINK_UNCORRECTABLE``
     - 31:0
     - RO
     - 0
     - link-table and free-list entries read with an uncorrectable error, wrapping
   * - 0x06C
     - ``FREE_STOPPED``
     - 31:0
     - RO
     - 0
     - cell frees stopped at an entry read with an uncorrectable error, wrapping

Every access is acknowledged in the cycle after it starts, except a read of
``LINK_DATA``, which waits a few cycles for the link table. The error counts and
``ECC_LAST`` cover the reads of every reader, the egress editors and the slow-path
window. One mask bit in a half of the stored word tests correction and two in the same
half test detection. The stored word is laid out in :doc:`spec_buffer`.

The link table and the free list carry their own code (see :doc:`spec_buffer`, Cells
and links). ``LINK_DATA`` returns the corrected entry. ``LINK_CORRECTED`` counts every
read of an entry with one flipped bit, by the chain walkers of the free engine, the
egress editors, ``LINK_DATA`` and the allocator, and ``LINK_UNCORRECTABLE`` every read
with two. A read with two flipped bits sets ``BUFFER_STATUS`` bit 1 and ``ERROR_FLAGS``
bit 0 two cycles after the read, and from then on every allocation is refused, so
frames are dropped as ``ST_DROP_NO_CELL`` and the slow path gets no cell. The
heartbeat stops with it, which expires the watchdog (see ``RB_WATCHDOG``). Frames
already admitted still leave. The entry itself is never used (see
:doc:`spec_buffer`, Broken entries): a frame read past a broken link leaves with its
length and a bad FCS and is counted ``ST_DROP_ECC``, a free that reaches it stops and
counts ``FREE_STOPPED``, and a broken free-list entry is never allocated. The cells
behind a broken entry stay allocated, and only an ``event_clk`` reset returns them and
clears the fault.

``LINK_MASK`` bits 14:0 cover the entry and bits 20:15 its code, and ``FREE_MASK`` bits
10:0 the cell number and bits 15:11 its code. The free list is read only after the
1,536 cells of the first pass after reset have each been allocated once, so an error
injected into it shows at the allocation that takes that entry.

Parser (``RB_PARSE``, 0x04000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000 + 4p
     - ``DEFAULT_ACTION[p]``
     - 11:0
     - RW
     - 0
     - action index for frames of class OTHER received on port ``p``
   * - 0x010
     - ``MGMT_MAC_LO``
     - 31:0
     - RW
     - 0
     - gateway MAC address bits 31:0 (the last four bytes on the wire)
   * - 0x014
     - ``MGMT_MAC_HI``
     - 15:0
     - RW
     - 0
     - gateway MAC address bits 47:32, the first byte on the wire in bits 15:8
   * - 0x018
     - ``MGMT_ETHERTYPE``
     - 15:0
     - RW
     - 0x88B5
     - EtherType of management frames

The parser takes a TPID of 0x8100 or 0x88A8 as a tag in either of the two tag
positions. Any other value, 0x9100 included, is the EtherType.

A frame is of class MGMT when its destination address is the gateway address or one of
01:80:C2:00:00:00 to 01:80:C2:00:00:0F, or when its EtherType after up to two tags is
``MGMT_ETHERTYPE``. This is decided ahead of ARP and IPv4.

Flow table (``RB_FLOW``, 0x05000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``TABLE_ADDR``
     - 18:0
     - RW
     - 0
     - SRAM word address ``{entry, word}`` of the next command
   * - 0x004
     - ``TABLE_WDATA_LO``
     - 31:0
     - RW
     - 0
     - write data bits 31:0
   * - 0x008
     - ``TABLE_WDATA_HI``
     - 3:0
     - RW
     - 0
     - write data bits 35:32
   * - 0x00C
     - ``TABLE_CMD``
     - 0
     - WO
     - 0
     - 0 reads the word at ``TABLE_ADDR`` into ``TABLE_RDATA``, 1 writes ``TABLE_WDATA`` to
       it. Ignored while busy or with bits 31:1 not zero.
   * -
     -
     - 31
     - RO
     - 0
     - busy, the command waits for its SRAM response
   * -
     -
     - 30
     - RO
     - 0
     - error, the last command completed with an SRAM error (an ``sram_clk`` reset)
   * - 0x010
     - ``TABLE_RDATA_LO``
     - 31:0
     - RO
     - 0
     - read data bits 31:0
   * - 0x014
     - ``TABLE_RDATA_HI``
     - 3:0
     - RO
     - 0
     - read data bits 35:32
   * - 0x020
     - ``SWEEP_CONTROL``
     - 0
     - RW
     - 1
     - the ageing sweep runs
   * - 0x024
     - ``TICK_SHIFT``
     - 4:0
     - RW
     - 14
     - meter tick of ``2^TICK_SHIFT`` ``event_clk`` cycles, which also paces the sweep (see
       :doc:`spec_flow`). Writes are clamped to 12 to 16.
   * - 0x028
     - ``AGE_LIMIT``
     - 2:0
     - RW
     - 6
     - idle age at which the sweep invalidates an entry. A write of 0 stores 1.
   * - 0x02C
     - ``SWEEP_POSITION``
     - 16:0
     - RO
     - 0
     - next entry the sweep visits
   * - 0x030
     - ``SWEEP_REMOVED``
     - 31:0
     - RO
     - 0
     - entries invalidated by the sweep, wrapping
   * - 0x034
     - ``SWEEP_PERIODS``
     - 31:0
     - RO
     - 0
     - completed sweep periods, wrapping
   * - 0x038
     - ``LEARN_WRITES``
     - 31:0
     - RO
     - 0
     - word-0 writes completed through the learn port, wrapping
   * - 0x03C
     - ``LEARN_ERRORS``
     - 31:0
     - RO
     - 0
     - learn-port requests completed with an error, wrapping, including writes
       refused because the issuing core held no detour or freeze

A command goes to the SRAM controller as requester 7 and is ordered with every other
requester, so a read issued after a learn write of the same word returns the learned
value. ``TABLE_RDATA`` changes only when a read completes. ``SWEEP_POSITION`` returns to
0 while ``sram_clk`` is in reset, as the sweep does. ``SWEEP_CONTROL`` and ``AGE_LIMIT``
reach ``sram_clk`` through two-flop synchronizers.

Policing (``RB_POLICE``, 0x06000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x100 + 16p
     - ``CIR_INC[p]``
     - 10:0
     - RW
     - 0
     - committed units added per tick
   * - 0x104 + 16p
     - ``PIR_INC[p]``
     - 10:0
     - RW
     - 0
     - peak units added per tick
   * - 0x108 + 16p
     - ``BURST[p]``
     - 10:0
     - RW
     - 0
     - ``cbs`` in units
   * -
     -
     - 26:16
     - RW
     - 0
     - ``pbs`` in units
   * - 0x10C + 16p
     - ``UNIT_SHIFT[p]``
     - 3:0
     - RW
     - 0
     - ``s`` from 0 to 10, a unit is ``2^s`` bytes. The write commits the profile.

Profile ``p`` (1 to 63) occupies four registers. A write of ``CIR_INC``, ``PIR_INC`` or
``BURST`` goes to a staging register that every profile shares, and a write of
``UNIT_SHIFT`` commits the staged fields with its own to the profile that it addresses
in one table write, so a policer never sees half a profile. A commit takes whatever was
staged last, so the host writes all four registers of a profile, ``UNIT_SHIFT`` last.
Reads return the committed profile and take two to four cycles longer than a plain
register read. Profile 0 (0x100 to 0x10C) reads zero and ignores writes. The profile
table is block RAM, zero after configuration and kept through every reset. The field
meanings are in :doc:`spec_flow` (Two-rate three-color meter).

Offsets 0x800 to 0xFFF hold the subscriber meters of the upgrade image
(:doc:`spec_flow`, Subscriber meters). In the golden image they read zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x800
     - ``SUB_CONTROL``
     - 0
     - RW
     - 0
     - subscriber policing on
   * - 0x804
     - ``SUB_INDEX``
     - 11:0
     - RW
     - 0
     - subscriber that the profile and counter registers address
   * - 0x808
     - ``SUB_CIR_INC``
     - 10:0
     - RW
     - 0
     - committed units added per tick
   * - 0x80C
     - ``SUB_PIR_INC``
     - 10:0
     - RW
     - 0
     - peak units added per tick
   * - 0x810
     - ``SUB_BURST``
     - 10:0
     - RW
     - 0
     - ``cbs`` in units
   * -
     -
     - 26:16
     - RW
     - 0
     - ``pbs`` in units
   * - 0x814
     - ``SUB_UNIT``
     - 3:0
     - RW
     - 0
     - unit shift ``s``, 0 to 10
   * -
     -
     - 8
     - RW
     - 0
     - red drop. The write commits the profile.
   * - 0x818
     - ``SUB_BIND_ACTION``
     - 11:0
     - RW
     - 0
     - action index that ``SUB_BIND`` addresses
   * - 0x81C
     - ``SUB_BIND``
     - 11:0
     - RW
     - 0
     - subscriber of the action
   * -
     -
     - 31
     - RW
     - 0
     - bound
   * - 0x820
     - ``SUB_FWD_FRAMES``
     - 26:0
     - RO
     - 0
     - forwarded frames of subscriber ``SUB_INDEX``. The read latches all four counters.
   * - 0x824
     - ``SUB_FWD_BYTES_LO``
     - 31:0
     - RO
     - 0
     - forwarded bytes, bits 31:0, from the latch
   * - 0x828
     - ``SUB_FWD_BYTES_HI``
     - 3:0
     - RO
     - 0
     - forwarded bytes, bits 35:32, from the latch
   * - 0x82C
     - ``SUB_DROP_FRAMES``
     - 26:0
     - RO
     - 0
     - dropped frames, from the latch
   * - 0x830
     - ``SUB_DROP_BYTES_LO``
     - 31:0
     - RO
     - 0
     - dropped bytes, bits 31:0, from the latch
   * - 0x834
     - ``SUB_DROP_BYTES_HI``
     - 3:0
     - RO
     - 0
     - dropped bytes, bits 35:32, from the latch

The profile registers work as those of the flow profiles. A write of ``SUB_CIR_INC``,
``SUB_PIR_INC`` or ``SUB_BURST`` goes to a staging register, and a write of
``SUB_UNIT`` commits the staged fields with its own to subscriber ``SUB_INDEX`` in one
table write and sets that subscriber's meter state to age 3 (both buckets full at its
next frame). Reads of the four profile registers return the committed profile of
``SUB_INDEX``. A write of ``SUB_BIND`` stores the binding of action
``SUB_BIND_ACTION`` in one table write, and a read returns it. To bind subscribers the
host writes each subscriber's profile (``SUB_INDEX``, then ``SUB_CIR_INC``,
``SUB_PIR_INC``, ``SUB_BURST`` and ``SUB_UNIT`` last), then each action's binding
(``SUB_BIND_ACTION``, then ``SUB_BIND``), and sets ``SUB_CONTROL`` bit 0 last. The
tables and counters are block RAM, zero after configuration and kept through every
reset, while ``SUB_CONTROL``, ``SUB_INDEX``, ``SUB_BIND_ACTION``, the staging
registers and the counter latch take their reset values at an ``event_clk`` reset.
A register access to a table waits for the subscriber policer's pipeline, which
serves it after at most four cycles of waiting by holding back the next event for one
cycle, so every subscriber register is acknowledged within 24 cycles of its request,
well inside the bus timeout. A write is done exactly once, before its acknowledge.

A read of ``SUB_FWD_FRAMES`` takes the four counters of ``SUB_INDEX`` at once, and the
other five counter registers return that latch, so the six words belong to one
moment as long as no other read of ``SUB_FWD_FRAMES`` comes between them. The counters
wrap and must be read at least every 20 s (:doc:`spec_flow`, Subscriber counters).

Watchdog (``RB_WATCHDOG``, 0x07000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``WD_CONTROL``
     - 0
     - RW
     - 1
     - enable. While it is 0 the watchdog is held at the start of its start-up window
       and is not alive.
   * - 0x004
     - ``WD_TIMEOUT``
     - 15:0
     - RW
     - 1,000
     - timeout in ms, loaded by every kick while alive
   * - 0x008
     - ``WD_STATUS``
     - 0
     - RO
     - 0
     - alive
   * -
     -
     - 1
     - W1C
     - 0
     - expired: the start-up window or the timeout has run out, or the heartbeat stopped,
       since the last clear
   * -
     -
     - 2
     - RO
     - 0
     - ``relay_inline`` as driven
   * -
     -
     - 3
     - RO
     - 0
     - ``CONTROL.forward`` as seen in ``osc_clk``
   * -
     -
     - 4
     - RO
     - 1
     - in the start-up window
   * -
     -
     - 5
     - RO
     - 0
     - heartbeat running: a heartbeat change has arrived in the last 15 to 16 ms
   * -
     -
     - 31:16
     - RO
     - 10,000
     - ms left in the start-up window or before the timeout, 0 once expired
   * - 0x00C
     - ``WD_KICK``
     - 31:0
     - WO
     -
     - a write of the key 0x4B49434B ("KICK") is a kick, other values are ignored
   * - 0x010
     - ``WD_STARTUP``
     - 15:0
     - RW
     - 10,000
     - start-up window in ms

The watchdog runs in ``osc_clk`` and its registers are reset only at configuration. An
access crosses through a four-phase handshake. It is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - start-up window
     - at configuration, and while ``WD_CONTROL`` is 0, with ``WD_STARTUP`` ms to run
     - alive at a kick while the heartbeat runs, expired when the window runs out
   * - alive
     - from either other state at a kick while the heartbeat runs, with ``WD_TIMEOUT``
       ms to run
     - expired when the timeout runs out or the heartbeat stops
   * - expired
     - as above
     - alive at a kick while the heartbeat runs

A kick is a write of the key to ``WD_KICK`` or a firmware kick from the slow path. A kick
while alive restarts the timeout from ``WD_TIMEOUT``. A kick while the heartbeat does not
run changes nothing. The count falls by one on a free-running 1 ms tick (25,000
``osc_clk`` cycles), so a window or timeout of ``T`` ms runs out between ``T`` - 1 and
``T`` ms after it was loaded, and at once for ``T`` = 0. A write of ``WD_TIMEOUT`` or
``WD_STARTUP`` does not restart a running count.

The heartbeat is a toggle that the scheduler flips every 2^16 ``event_clk`` cycles
(1.05 ms) while frames move or none wait. It passes to the watchdog only while
``CONTROL.forward`` is set and the buffer has no link fault, and it crosses into
``osc_clk`` through a two-flop synchronizer. The heartbeat runs while its last change
in ``osc_clk`` is fewer than 16 ticks old, so an alive watchdog expires between 15 and
16 ms after the last change. Clearing ``forward`` therefore expires the watchdog within
17 ms, and in the upgrade image that loads the golden image. A host that needs forwarding
off in the upgrade image for longer clears ``WD_CONTROL`` first. An ``event_clk`` reset
clears ``forward`` and so stops the heartbeat in the same way. Firmware kicks are
collected in ``event_clk`` and passed on as a toggle that changes at most once every 16
cycles, so ``osc_clk`` sees each one.

``relay_inline`` is high only while the watchdog is alive, ``CONTROL.forward`` as seen in
``osc_clk`` is set and both PLLs report lock. The first two are registered in
``osc_clk`` and the lock outputs are ANDed after the register, so a lost lock opens the
relay even when ``osc_clk`` has stopped. On entry to the expired state the relay returns
to bypass, and in the upgrade image ``prog_n`` is pulled low for 32 ``osc_clk`` cycles
(1.28 us) to load the golden image. The golden image never drives ``prog_n`` and waits
in the expired state for a kick with the relay in bypass. The expired bit stays set
until it is cleared.

Action table (``RB_ACTION``, 0x08000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 8i
     - ``ACTION_LO[i]``
     - 31:0
     - RW
     - 0
     - action word ``i`` bits 31:0
   * - 8i + 4
     - ``ACTION_HI[i]``
     - 3:0
     - RW
     - 0
     - action word ``i`` bits 35:32 (verdict and VLAN operation)

Action word ``i`` (0 to 4,095) is at ``0x08000 + 8i``. A write of ``ACTION_HI`` goes to a
staging register, and a write of ``ACTION_LO`` writes the whole word with the staged
bits 35:32, so a word is written high first. The staging register keeps its value after
the write. A read of ``ACTION_LO`` returns bits 31:0 and latches bits 35:32, and a read
of ``ACTION_HI`` returns that latch whatever word it addresses, so a word is read low
first. Reads share the table with the rewrite engines and policers and take a few
cycles. The table is block RAM, zero after configuration (forward, no edit, unmetered)
and kept through every reset.

Statistics (``RB_STATS``, 0x10000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 16 id
     - ``FRAMES_LO[id]``
     - 31:0
     - RO
     - kept
     - frame count bits 31:0. The read latches bits 63:32 of both counts of ``id``.
   * - 16 id + 0x4
     - ``FRAMES_HI[id]``
     - 31:0
     - RO
     - kept
     - frame count bits 63:32, as latched
   * - 16 id + 0x8
     - ``BYTES_LO[id]``
     - 31:0
     - RO
     - kept
     - byte count bits 31:0. The read latches bits 63:32 of both counts of ``id``.
   * - 16 id + 0xC
     - ``BYTES_HI[id]``
     - 31:0
     - RO
     - kept
     - byte count bits 63:32, as latched
   * - 0x2000
     - ``STATS_LOST``
     - 31:0
     - RO
     - 0
     - increments lost because their source queue was full, saturating
   * - 0x2004
     - ``STATS_CONTROL``
     - 0
     - W1P
     - 0
     - clear every counter and ``STATS_LOST``
   * - 0x2008
     - ``STATS_CLEAR_ONE``
     - 8:0
     - WO
     -
     - clear both counts of counter ``id``

Counter ``id`` (0 to 511) holds a 64-bit frame count and a 64-bit byte count in block
RAM. The counters are zero after configuration and no reset changes them. A read of a
low word returns the count with every increment that entered the counter pipeline
before it. An increment presented in the same cycle, or still waiting in its source
queue, is counted after the read. A high word returns the latch of the last low-word
read of any counter (see Counters). A clear sweeps the 512 counters in the cycles that no
increment or read needs, so it takes at least 512 cycles. An ``event_clk`` reset stops a
clear that is running, and the counters it has not reached keep their counts. A write
of ``STATS_CLEAR_ONE`` enters the pipeline ahead of the queued increments, as a read
does, and is acknowledged when it does: increments that entered before it are lost and
later ones are kept. The counter pipeline is described in :doc:`spec_overview`
(Statistics).

.. list-table::
   :header-rows: 1

   * - ``id``
     - Counts
   * - 32 ``p`` + ``ST_RX_GOOD``
     - frames received whole on port ``p`` and offered for admission, with their bytes
   * - 32 ``p`` + ``ST_TX_GOOD``
     - frames written whole into the transmit FIFO of port ``p``, with their bytes as sent
   * - 32 ``p`` + ``ST_RX_FCS_ERROR``, ``ST_RX_LENGTH_ERROR``, ``ST_RX_FIFO_OVERFLOW``
     - receive errors of port ``p``
   * - 32 ``p`` + ``ST_TX_ABORT``
     - frames of port ``p`` cut or discarded by a ``tx_clk`` reset, no bytes
   * - 32 ``p`` + ``ST_DROP_*``
     - drops by cause, against the ingress or the egress port as :doc:`spec_scheduler`
       (Drop causes) assigns them, with their bytes
   * - 32 ``p`` + ``ST_ECC_CORRECTED``
     - frames sent from port ``p`` with corrected buffer words, the word count as bytes
   * - 32 ``p`` + ``ST_SLOW_DETOUR``, ``ST_SLOW_CONSUMED``, ``ST_SLOW_ORIGINATED``
     - slow-path events of port ``p``
   * - 128 + 3 ``q`` + colour
     - policed frames of meter profile ``q`` (1 to 63) by colour, green 0, yellow 1, red
       2, with their bytes
   * - 320 + 3 ``i`` + ``o``
     - upgrade image: frames metered by a subscriber, by the flow colour ``i`` and the
       subscriber colour ``o``, with their bytes

The causes ``ST_*`` and their numbers are listed in :doc:`spec_scheduler` (Drop
causes). Cause 25 (``ST_DROP_TTL``) and causes 27 to 31 are never counted, because an
expiring TTL is punted to the slow path, and ids 128 to 130 (profile 0) and 329 to
511 stay zero. Cause 26 (``ST_DROP_SUBSCRIBER_RED``) and ids 320 to 328 count only in
the upgrade image and stay zero in the golden image. The per-core counts of the slow path (learns, failures, relocations) are
kept by the firmware and published in ``FW_WORDS`` of ``RB_SLOW``.

Slow path (``RB_SLOW``, 0x14000) and firmware (``RB_FIRMWARE``, 0x20000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both blocks are served by ``loge_slow_path``. Every access is acknowledged in its third
cycle. For 32 cycles after an ``event_clk`` reset the block clears ``FW_CONFIG`` and
``FW_WORDS`` and answers nothing, which the bus timeout covers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CORE_RESET``
     - 3:0
     - RW
     - 0
     - hold core ``c`` in reset
   * - 0x004
     - ``CORE_STATUS``
     - 3:0
     - RO
     - 0
     - core ``c`` holds a detour (its verdict has not been taken)
   * -
     -
     - 7:4
     - RO
     - 0
     - core ``c`` holds an acknowledged freeze that it has not thawed
   * -
     -
     - 11:8
     - RO
     - 0
     - core ``c`` has halted
   * -
     -
     - 15:12
     - RO
     - 1 while ``core_clk`` is in reset
     - core ``c`` is in reset (``CORE_RESET`` or the ``core_clk`` domain reset)
   * - 0x008
     - ``ORIG_ERRORS``
     - 15:0
     - RO
     - 0
     - ``ORIGINATE`` commands refused because their chain did not hold exactly the
       cells the core had taken (:doc:`spec_slowpath`, Originated frames), saturating
   * - 0x010 + 4c
     - ``CORE_HALT[c]``
     - 18:0
     - RO
     - 0
     - while core ``c`` is halted, bits 15:0 the halted instruction's address and bits
       18:16 the halt cause, otherwise zero
   * - 0x040 + 4i
     - ``FW_WORDS[i]``
     - 31:0
     - RO
     - 0
     - sixteen words that the firmware publishes, kept through a core reset
   * - 0x080 + 4i
     - ``FW_CONFIG[i]``
     - 31:0
     - RW
     - 0
     - thirty-two words that the firmware reads

Core ``c`` has its instruction RAM at ``0x20000 + 0x8000c`` (8 KB) and its data RAM at
``0x24000 + 0x8000c`` (4 KB), one 32-bit word per register. The windows are served once
the core has been seen in reset, a few cycles after the ``CORE_RESET`` write, and
until ``CORE_RESET`` is cleared. Otherwise writes are ignored and reads return zero.
The layouts of ``FW_CONFIG`` and ``FW_WORDS`` are those of :doc:`spec_slowpath`
(Firmware).

Specified and not implemented
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items below are specified and missing from the RTL. Each is an open point.

.. list-table::
   :header-rows: 1

   * - Specified
     - In the RTL
   * - the uncorrectable flag of each ``BUF_READ`` word in ``RESP_HI`` bit 31
       (:doc:`spec_slowpath`)
     - the buffer window returns no error flag, so the bit reads zero

The register bus has exactly one master, the QSPI slave. The cores are not a second
master: the firmware reads its configuration from ``FW_CONFIG`` in ``RB_SLOW`` and
publishes its counts through ``FW_WORDS``, and no firmware function needs another
register, while a second master would add arbitration to every block.

The subscriber policing switch, the subscriber meters and the fill of the second
policing queue belong to the upgrade image and are not built in the golden image.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes of one action word or one profile
     - The staging register is shared, so a commit takes the fields staged last, whichever
       word or profile they were written for. The last commit wins. Commands are served one
       at a time in the order the host sends them.
   * - The register requester and the learn port write one flow entry
     - The controller issues word writes in the order it accepts them, and each word is
       atomic. The entry can end with words of both writers, so software must give an entry
       one owner at a time. The order between them is free.
   * - A learn write and a lookup of the same entry
     - A lookup whose word-0 read is issued before the learn's word-0 write misses and is
       held by the live hold entry. One issued after it hits with the new words 1 and 2,
       which were written before word 0.
   * - A relocation and a policer read-modify-write of the same meter word
     - They cannot meet. The bucket freeze drains every policing event of the bucket before
       the copy and holds new ones until the thaw.
   * - The ageing sweep and a policer read-modify-write of the same meter word
     - The sweep's read and write are issued with nothing in between. If they fall between
       the policer's read and write, the policer's write leaves age 0 and its own state,
       which is correct.
   * - A sweep invalidation and a lookup of the same entry
     - A lookup read before the invalidation hits and its write-back lands in quarantine.
       One read after it misses.
   * - A counter read and an increment of that counter
     - The read returns every increment that entered the counter pipeline before it. An
       increment in the same cycle, or still in its source queue, is counted after the
       read. The latch makes each 64-bit read consistent. Frames and bytes are separate
       reads and can differ by the increments between them.
   * - A clear (``STATS_CONTROL``) and an increment
     - An increment that enters the pipeline before the sweep clears its counter is lost,
       one after is kept. The order between an increment and the clear of its counter in
       the same cycle is free.
   * - Two cores learning the same flow
     - Normally impossible, because a second miss of a key with a live hold entry is held.
       After a dropped detour a second copy can be written, only below the first. Lookups
       stop at the first signature match and the other copy ages out (see
       :doc:`spec_flow`).
   * - A key in candidate ``j`` and another key in its candidate ``i < j`` with
       function number ``i`` and the same signature
     - A lookup of the first key stops at candidate ``i`` and misses. The slow path never
       places a key above such a match and learns a shadowed key again (see
       :doc:`spec_flow`, Placement rule).
   * - A ``SUB_BIND`` write and an event of that action
     - An event whose binding is read after the write's acknowledgement takes the new
       binding, and one read before takes the old one. The order with a read in the
       cycle of the acknowledgement is free. Every event of the flow passes the second
       policing queue in order whichever it takes.
   * - A ``SUB_CONTROL`` write and events in traffic
     - As for ``SUB_BIND``: each event is metered or not by the value it reads with its
       binding, and the order of every flow is kept.
   * - A ``SUB_UNIT`` commit and a frame of that subscriber
     - The frame is metered either on the old profile and state or on the new profile
       with both buckets full, never on a mixture, because the profile and the state
       are written in one cycle between two read-modify-writes of the subscriber.
   * - A latching read of ``SUB_FWD_FRAMES`` and a subscriber counter increment
     - The latch holds every increment written back before the read, and an increment
       written back in the cycle of the read or later is counted after it.
   * - Two writes of one register
     - The last write wins. Commands are served one at a time in the order the host sends
       them.
   * - A clearing write and a hardware event on one W1C flag
     - The event wins and the flag stays set.
   * - A ``STATS_CLEAR_ONE`` and an increment of that counter
     - An increment that entered the pipeline before the clear is lost, one presented in
       the same cycle or later is kept.
   * - An ``RX_RESET`` or a cleared receive enable and a frame being received
     - The frame is discarded and counted as ``ST_RX_FIFO_OVERFLOW``. A frame that the
       aggregator has finished before the reset reaches it is kept. A frame is being
       received once its first word has reached the aggregator, and one whose first
       word has not when the reset reaches the port is neither received nor counted.
   * - A cleared transmit enable and a hand-off to that port in the same cycle
     - The order is free: the hand-off is either taken or dropped as
       ``ST_DROP_LINK_DOWN``.
   * - A kick and the end of the start-up window or timeout in the same ``osc_clk``
       cycle
     - The kick wins if the heartbeat runs, and the watchdog is alive.
   * - A kick and the heartbeat limit in the same ``osc_clk`` cycle
     - The heartbeat no longer runs, so the kick changes nothing and the watchdog
       expires.
   * - A write of a peak register (``WC``) and a new peak
     - The write clears the peak, which restarts from the current value in the next cycle.
   * - A core reset while the core holds an event or a freeze
     - The event and its held frames are dropped and the freeze is released.
   * - Two cores claim one flow entry
     - Claims are served one at a time in round-robin order of the cores. The first is
       granted and the other is refused until the holder's release takes effect.
   * - Two cores, or a core and the mailbox fill, want one slow-path port in the same
       cycle
     - Each port serves the cores in round-robin order, and the fill's word-0 reads go
       before the cores' requests on the learn port. The order between cores is free.
   * - A firmware window access and the core it names
     - The window is served only while the core is held in reset, so they never meet.
   * - A QSPI command and an ``event_clk`` reset
     - A command in progress at any time during the reset is not accepted (see Access
       around an event_clk reset).
   * - A ``TABLE_CMD`` and an ``sram_clk`` reset
     - The command completes with ``TABLE_CMD`` bit 30 set and ``TABLE_RDATA`` undefined.
       Other registers are not affected.
