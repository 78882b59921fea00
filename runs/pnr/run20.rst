Run 20: a second receive register stage
=======================================

The release run of 59678c5 (``release-2.0-59678c5.rst``) left port 0's receive clock
0.92 ns of slack on the upgrade release seed 3 and 1.02 ns on seed 4. On both, the path
ran from port 0's capture register ``rx_dv`` beside its pins (rows 47 to 50) to the
receive MAC about 25 to 31 rows lower, which the placer draws toward its FIFO and the
frame path, and on through the MAC's end-of-frame logic to the FIFO's write pointer:
1.68 to 1.88 ns of routing in the first hop, 7.08 ns in all.

Commit ea43b6f feeds the receive MAC from a second register stage (``rx_stage_dv``,
``rx_stage_er``, ``rx_stage_byte`` in ``rtl/mac/loge_port_mac.v``), so that the wire
from the capture registers can be a register-to-register path of its own. Each byte
reaches the MAC one ``rx_clk`` cycle (8 ns) later; every top-level case kept its
verdict and check count, and the learn cases' figures moved by less than 2% (release
run of ea43b6f).

Result, release run of ea43b6f (``release-2.0.rst``): port 0 at 152.16 MHz on the golden
release seed and 158.15 MHz on the upgrade release seed (1.43 and 1.68 ns); every
receive clock of both release seeds keeps at least 1.43 ns. On upgrade seed 4 port 0
fell to 138.58 MHz (0.78 ns): the placer put the second stage next to the capture
registers at (5,52), and the 1.48 ns wire to the MAC at (4,68) now follows the stage.
The stage gives the placer the choice but does not make it; holding port 0's receive
logic beside its pins, as port 3's is held (``run16.rst``), is the next step and has not
been run, since ports 0 and 2 share the rows beside those pins with their transmit
logic.
