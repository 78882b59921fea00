I/O timing budgets
==================

Every external interface is clocked from the device's own clocks except the two that
bring their clock with them, RGMII receive and QSPI. The RGMII and SRAM pins are
registered in the I/O cells (IDDRX1F, ODDRX1F and the input, output and output-enable
flip-flops), so their timing does not depend on placement. The MDIO, reset, relay and
QSPI pins are driven and sampled by fabric flip-flops, and their routed delays are the
pin rows of the crossing table in :doc:`spec_clocks`, where ``flow/report.py`` checks
them against the bounds derived here for every full-size run.

A budget starts from the window that the far end guarantees at the pins and takes off
each delay and requirement on the way to the capturing register. Figures marked
*assumed* are typical values for a part or board that is not chosen yet, or device
figures that could not be read here. Each figure is given once, in the table of common
figures or in the budget that uses it.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Mark
     - Source
   * - TDB
     - the timing database of nextpnr-ecp5 0.11 for the LFE5U-85F grade 8 (the
       Project Trellis ``speed_8`` cell timings installed with it), which the place and
       route uses; the minimum and maximum of its corner triples are quoted
   * - HSIO
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, sections on the
       generic DDR interfaces (receive centred and aligned, transmit) and their timing
       analysis
   * - RGMII
     - Reduced Gigabit Media Independent Interface (RGMII) version 2.0, timing
       specifics (TskewT, TsetupR, TholdR)
   * - 802.3
     - IEEE 802.3, clause 22.2.2.13 and 22.3.4 (MDC and MDIO timing)
   * - routed
     - the pin rows of the crossing table in :doc:`spec_clocks`, checked against the
       bounds below in every full-size run
   * - assumed
     - a part, host or board figure, or an ECP5 data sheet figure not read here

The ECP5 and ECP5-5G Family Data Sheet (external switching characteristics) was not
available to read. Its figures for the generic DDR receive window and the primary
clock network are therefore marked assumed below, and the database figures stand in
for its register and buffer delays.

Common figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ns
     - Source
   * - fabric flip-flop clock to output
     - 0.33 to 0.40
     - TDB
   * - LVCMOS25 output buffer (pad driven from the I/O cell)
     - 1.74 to 1.77
     - TDB
   * - LVCMOS25 input buffer
     - 0.83 to 0.88
     - TDB
   * - LVCMOS33 output buffer
     - 1.82 to 2.19
     - TDB
   * - LVCMOS33 output enable to pad
     - 2.11 to 2.54
     - TDB
   * - LVCMOS33 input buffer
     - 0.92 to 0.97
     - TDB
   * - IDDRX1F setup and hold of its input to ``SCLK``
     - 0.31 and 0.20
     - TDB
   * - ODDRX1F clock to output
     - 0.74
     - TDB
   * - output flip-flop of an I/O cell, clock to output
     - 1.02
     - TDB
   * - output-enable flip-flop of an I/O cell, clock to output
     - 0.76
     - TDB
   * - input flip-flop of an I/O cell, setup and hold
     - 0.32 and 0.26
     - TDB
   * - skew between two primary clock nets at their I/O cells (PLL outputs included)
     - 0.3
     - assumed
   * - insertion of a pin clock through the primary network, from a PCLK pin to a
       fabric flip-flop
     - 0 to 4
     - assumed
   * - board flight, each way, lengths matched to
     - 1.0, 0.1
     - assumed

nextpnr takes every global clock net as zero delay (:doc:`spec_clocks`, Hold), so the
insertion and skew of the clock networks appear only in these budgets.

RGMII receive
-------------

Each port's ``rgmii_rxc`` enters on a PCLK pin and clocks the five IDDRX1F cells of
its port through a primary clock net. ``rgmii_rx_ctl`` and ``rgmii_rxd`` reach their
IDDRX1F directly from the pad. The clock at the IDDRX1F therefore lags the data by
the insertion of the primary network less the data input path, called Δ here. Neither
the database nor nextpnr gives Δ, and no input delay element (DELAYG) is instantiated
on the data, which is how the technical note balances the clock for a centred generic
DDR receiver.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - PHY in RGMII-ID mode (receive clock delayed, data centred): window at the pins
     - 1.0
     - 1.0
     - RGMII
   * - PHY with its delay off (data edge-aligned): data valid from 0.5 ns after the
       clock edge, the transmitter skew, until 0.5 ns before the next change
     - -0.5
     - 3.5
     - RGMII
   * - board skew between clock and data
     - -0.1
     - -0.1
     - assumed
   * - clock lag Δ at the IDDRX1F
     - +Δ
     - -Δ
     - unknown
   * - IDDRX1F requirement
     - -0.31
     - -0.20
     - TDB
   * - margin, RGMII-ID
     - 0.59 + Δ
     - 0.70 - Δ
     -
   * - margin, delay off
     - Δ - 0.91
     - 3.20 - Δ
     -

The RGMII-ID mode assumed so far closes only if Δ is below 0.70 ns, and the mode with
the PHY's delay off closes for Δ between 0.91 and 3.20 ns. A primary clock network
usually takes more than 0.7 ns from its pin, so the receive budget is open: the PHY's
mode must be chosen with the data sheet's figure for the generic DDR receiver clocked
from a PCLK pin, or a DELAYG set to the clock insertion added on every receive input
(an RTL change in ``rtl/mac/loge_mac_iddr.v``).

IDDRX1F presents, after a rising edge of ``SCLK``, the sample taken at the rising edge
before it on Q0 and the sample of the falling edge between them on Q1. The MAC forms
each byte as {Q1, Q0}, so the low nibble comes from the rising edge and the high
nibble from the falling edge that follows, as RGMII sends them, and ``rgmii_rx_ctl``
gives the data valid on Q0 and valid xor error on Q1. This pairing is assumed, because
the data sheet's IDDRX1F waveform was not read. The simulation model of
``loge_mac_iddr`` pairs them the same way, so a wrong assumption would not show in
simulation.

RGMII transmit
--------------

``rgmii_txd`` and ``rgmii_tx_ctl`` leave through ODDRX1F cells on ``tx_clk`` and
``rgmii_txc`` through an ODDRX1F with fixed data on ``tx_clk_90``, which PLL A places
one VCO period (2 ns) later. All five outputs take the same cell and buffer delay, so
each clock edge leaves 2 ns after the data change it frames. The PHY's transmit delay
must be off.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - quarter period between data change and clock edge, at the I/O cells
     - 2.0
     - 2.0
     - PLL setting
   * - skew between ``tx_clk`` and ``tx_clk_90`` at the I/O cells
     - -0.3
     - -0.3
     - assumed
   * - spread of the ODDRX1F and LVCMOS25 buffer delays between pins
     - -0.03
     - -0.03
     - TDB
   * - board skew
     - -0.1
     - -0.1
     - assumed
   * - PHY requirement at its pins, delay off
     - -1.0
     - -1.0
     - RGMII
   * - margin
     - 0.57
     - 0.57
     -

SRAM at 100 MHz
---------------

The SRAM is assumed to be a 512K x 36 pipelined no-turnaround part at 3.3 V with a
speed bin of at least 133 MHz: input setup 1.5 ns and hold 0.5 ns, clock to output at
most 3.5 ns, output hold and output on at least 1.5 ns after its clock, output off at
most 3.5 ns after its clock, output on at least 0 ns after ``sram_oe_n`` falls. It
takes the address at a clock edge, drives read data after the next edge and takes write
data at the edge after that, as the model ``tb/top/models/sram_zbt.v`` does. Address,
control, ``sram_oe_n`` and write data leave from output flip-flops in the I/O cells
on ``sram_clk``, the data's drive from output-enable flip-flops, and read data is taken
by input flip-flops on ``sram_clk`` three edges after its address left (``READ_LAG``).
``sram_clk_out`` leaves through an ODDRX1F on ``sram_clk_pin``, ``SRAM_PIN_PHASE``
(180 degrees, 5 ns) later. Times below count from the ``sram_clk`` edge at the I/O cells
that launches the address, at a turnaround the address of the first access. The insertion of the two clock nets cancels except for their
skew, which is taken with the length matching as 0.4 ns off every margin.

.. list-table::
   :header-rows: 1

   * - Path
     - Figure (ns)
     - Source
   * - address, control and write data at the SRAM: 1.02 + 1.82 to 2.19 + 1.0
     - 3.84 to 4.21
     - TDB, assumed flight
   * - SRAM clock edge that takes the address: 5.0 + 0.74 + 1.82 to 2.19 + 1.0
     - 8.56 to 8.93
     - TDB, ``SRAM_PIN_PHASE``
   * - setup at the SRAM: 8.56 - 4.21 - 0.4 - 1.5
     - margin 2.45
     - assumed part
   * - hold at the SRAM: 10 + 3.84 - 8.93 - 0.4 - 0.5
     - margin 4.01
     - assumed part
   * - read data at the input flip-flop, valid from the next SRAM edge 18.93 + 3.5 +
       1.0 + 0.97 until the edge after it 28.56 + 1.5 + 1.0 + 0.92
     - 24.40 to 31.98
     - assumed part, TDB
   * - capture at 30.0: setup 5.60 - 0.4 - 0.32
     - margin 4.88
     - TDB
   * - capture at 30.0: hold 1.98 - 0.4 - 0.26
     - margin 1.32
     - TDB
   * - read, then write after the idle cycle: the SRAM lets go by 28.93 + 3.5 at its
       pins, 33.43 at the ECP5 pins, and the ECP5 drives write data from
       40 + 0.76 + 2.11 = 42.87, less 0.4
     - margin 9.04
     - assumed part, TDB
   * - write, then read after the idle cycle: the ECP5 stops driving by
       30 + 0.76 + 2.54 = 33.30 at its pins, 34.30 at the SRAM pins, and the SRAM drives
       read data from 38.56 + 1.5 = 40.06, less 0.4
     - margin 5.36
     - assumed part, TDB

The controller inserts one idle cycle wherever a write follows a read or a read
follows a write, so a turnaround is counted from the edge after the idle slot. Each
margin is taken at the pins of the driver that turns on, where the other driver's last
drive arrives one flight after it was let go. At the far pins the flight is gained
instead, which gives 11.04 ns for read to write and 7.36 ns for write to read.

Without the idle cycles both turnarounds would be open. A write right behind a read
would start to drive 10 ns earlier, a margin of -0.96 ns at the ECP5 pins. For a read
right behind a write only ``sram_oe_n`` would hold the SRAM off. It leaves its output
flip-flop at the same edge as the end of the write data's drive, but the database gives
the output-enable path of a pad (0.76 + 2.11 to 2.54 ns) up to 0.46 ns more than the
output path of ``sram_oe_n`` (1.02 + 1.82 to 2.19 ns). ``sram_oe_n`` would reach the
SRAM from 30 + 1.02 + 1.82 + 1.0 = 33.84 ns, and with the clock net skew the margin
would be -0.86 ns plus the SRAM's output-on time after ``sram_oe_n``. With the idle
cycle ``sram_oe_n`` is low by 34.21 ns, 4.35 ns before the SRAM edge that starts the
read's data cycle, so its output-on time is off the path. Its output-valid time after
``sram_oe_n`` matters only above 8.2 ns, since the read data is valid from the clock by
38.93 + 3.5 = 42.43 ns. The simulation
pins switch without these delays, so the SRAM models check the slots instead: no read
data cycle may begin at the edge that ends a write data cycle, and no write command may
directly follow a read command.

Moving ``SRAM_PIN_PHASE`` shifts the SRAM clock against everything above. A later
clock gains setup at the SRAM and the write-to-read turnaround, and loses read hold at
the ECP5 and the read-to-write turnaround.

QSPI at 25 MHz
--------------

The BMC drives ``qspi_io`` and ``qspi_cs_n`` on falling edges of ``qspi_sck`` and
samples on rising edges, half a period (20 ns) later. It is assumed to drive within
8 ns of its falling edge and hold for 0 ns, to need 5 ns setup and no hold, and to
lower ``qspi_cs_n`` at least 20 ns before the first rising edge. ``qspi_sck`` reaches
the fabric flip-flops through a primary clock net, whose insertion delays the capture
(helping input setup) and the launch of read data.

.. list-table::
   :header-rows: 1

   * - Path
     - Available (ns)
     - Used (ns)
     - Bound for the routed delay (ns)
   * - BMC to ECP5, setup: half period less BMC output 8 and flight 1
     - 11.0
     - input buffer 0.97
     - 10.0 (routed pin to flip-flop)
   * - BMC to ECP5, hold: the next change comes a half period after the sample, less
       an insertion of at most 4
     - 16.0
     - hold 0.23
     -
   * - ``qspi_cs_n`` release before the first rising edge: 20 less flight 1
     - 19.0
     - input buffer 0.97, recovery 0.29
     - 17.7 (routed pin to reset input)
   * - ECP5 to BMC: half period from the falling edge
     - 20.0
     - insertion 4, clock to output 0.40, output enable 2.54, flight 1, BMC setup 5
     - 7.0 (routed flip-flop to pin)

MDIO
----

``mdc`` is high for ``N`` = ``MDIO_DIVIDER`` ``event_clk`` cycles and low for ``N``,
13 after reset, and ``mdio`` changes with the falling edge of ``mdc``. Both leave from
``event_clk`` flip-flops, so the PHY sees 16 x ``N`` ns (208 ns) of setup and of hold
less the skew between the two pins, at most their routed delay of 16 ns plus the
buffer, against the 10 ns that 802.3 asks for: a margin of 180 ns. A read bit is
sampled 16 x (2 ``N`` - 2) ns (384 ns) after the ``event_clk`` edge that raised
``mdc``, two cycles less than a period because of the input synchronizer.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - time from the ``mdc`` edge to the sample, ``N`` = 13
     - 384
     - design
   * - ``mdc`` to the PHY: routed 16, buffer 1.77, flight 1
     - -18.8
     - routed bound, TDB, assumed
   * - PHY output delay after ``mdc`` rises, at most
     - -300
     - 802.3
   * - flight 1, input buffer 0.88, routed to the synchronizer 16
     - -17.9
     - assumed, TDB, routed bound
   * - margin
     - 47.3
     -

A PHY that needs the full 300 ns therefore works from ``N`` = 12. The routed bounds
of 16 ns (one ``event_clk`` period) for the ``mdio`` input and for the ``event_clk``
outputs are the pin rows of the crossing table. ``phy_reset_n`` is a level.

Relay and ``prog_n``
--------------------

``relay_inline`` is the ``osc_clk`` relay decision gated by both PLL lock outputs, a
level that changes at most once per watchdog decision. Its only timing is the relay's
release time (assumed 5 ms) after the watchdog expires, the forward bit clears or a
PLL loses lock. ``prog_n`` is an open-drain output that the upgrade image pulls low for
32 ``osc_clk`` cycles (1.28 us) on a watchdog expiry, far longer than the minimum low
pulse that PROGRAMN needs (assumed 25 ns). Both leave from ``osc_clk`` flip-flops, and their routed
bound of one ``osc_clk`` period (40 ns) only keeps the decision within a cycle.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Smallest margin (ns)
     - Open points
   * - RGMII receive
     - depends on Δ
     - clock insertion Δ unknown, PHY mode or a DELAYG to be decided, IDDRX1F pairing
       assumed
   * - RGMII transmit
     - 0.57
     - clock net skew and PHY mode assumed
   * - SRAM
     - 1.32 (read hold), turnarounds 5.36 (write to read) and 9.04 (read to write)
     - part, flight and clock net skew assumed
   * - QSPI
     - routed bounds 10.0, 17.7 and 7.0 against the routed delays
     - host figures and clock insertion assumed
   * - MDIO
     - 47.3 (read at ``N`` = 13)
     - none
   * - relay, ``prog_n``
     - levels
     - release time and PROGRAMN pulse assumed
