Run 19: the register read path of the global registers
======================================================

On every upgrade seed of the release run of d731e38 (``release-2.0-d731e38.rst``,
``run18.rst``) the ``event_clk`` limit was one path: from the register bus master's
address register (``regbus.rb_addr``) through the global registers' decode to their
read data register (``global_regs.rb_rdata`` bit 29), 15.13 to 16.40 ns, of which 2.19
ns logic in 12 LUTs and 12.9 to 14.2 ns routing. On seed 2 it ran from the bus master
at (92,33) to (101,33), (78,37), (72,38), (25,36), (70,36), back to (25,36) and to the
read data at (91,35), through LUTs that synthesis had named after nets of the slow-path
shell, the frame buffer and the SRAM controller, and it missed ``event_clk`` by 0.40 ns
(60.96 MHz). The decode of a bus address is the same function in every block, and the
global registers are pulled toward their MDIO pins at the left of the device and the
bus master at the right.

Fix (commit 59678c5): the global registers take each request into registers of their
own (``taken_addr``, ``taken_write``, ``taken_wdata``), enabled by their own
``rb_valid``, so that synthesis cannot share them with another block, and serve the
access one cycle later; the block answers in two cycles instead of one, well inside
the 64-cycle bus timeout of ``doc/interface.rst`` (Bus access), and a soft reset
requested through ``CONTROL`` reaches it after about 6 ``event_clk`` cycles instead of
5, still within the 1 us that the host waits. The path from the bus master now ends at
a register with no logic before it.

Result: the release run of 59678c5 (``release-2.0-59678c5.rst``), golden and upgrade image on
seeds 1 to 4, from the same floorplan:

.. code-block:: text

   event_clk (MHz)   seed 1   seed 2   seed 3   seed 4
   golden, d731e38   67.52    69.32    68.47    65.81
   golden, 59678c5   70.75    72.68    72.59    70.93
   upgrade, d731e38  64.13    60.96    66.09    65.01
   upgrade, 59678c5  69.92    67.11    66.30    66.32

No upgrade seed is now limited by the global registers. The limits of the upgrade
seeds are the slow-path shell's originate pick (seed 1, 14.30 ns, the path of the
README's known issue 17), the shell's orphan-slot to free-cell path (seed 2, 14.90 ns)
and the subscriber policer's lock to its dispatch slice (seed 4, 15.08 ns), each with
about 3.1 ns of logic and the rest routing. Those of the golden seeds are the frame
path's link table read (4.10 ns clock to output of an unregistered block RAM port) to
the engines' profile write (seeds 1 and 2, 14.13 and 13.76 ns), port 1's transmit take
to the link table address (seed 3) and the shell's quick word to a claim entry
(seed 4).

The same run missed one figure: port 0's receive clock kept 0.92 ns of slack on the
upgrade release seed, below the 1 ns asked of the release seeds
(``release-2.0-59678c5.rst``), which run 20 takes up.
