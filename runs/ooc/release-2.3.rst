Out-of-context run of the port MAC, Release 2.3
===============================================

Release 2.3 changes only ``loge_port_mac`` in ``rtl/mac``, so only the port MAC was
placed and routed again, by ``make ooc-mac`` on aeeb3bb, whose RTL is that of e0dd49d,
from 15:16 UTC on 2026-12-24 while the release run of e0dd49d shared the machine. The
other units keep their figures of ``release-2.1.rst``.

.. list-table:: Achieved MHz after routing, rx, tx and event_clk (aims 166, 166 and 83)
   :header-rows: 1

   * - Seed
     - Release 2.3
     - Release 2.2 (c2e68e5)
   * - 1
     - 196.35, 189.14, 155.52
     - 198.53, 174.61, 152.02
   * - 2
     - 198.49, 190.01, 144.63
     - 191.02, 186.29, 165.95
   * - 3
     - 199.40, 189.39, 167.84
     - 182.32, 179.92, 152.09

Every clock meets its aim on every seed. The MAC synthesizes to 840 LUT4 and 778
flip-flops (829 and 775 in Release 2.2); the three new flip-flops are the accounting's
registers of the write handshake.
