Out-of-context run of the port MAC, Release 2.2
===============================================

Release 2.2 changes only ``rtl/mac`` (``loge_port_mac``, ``loge_mac_tx`` and
``loge_mac_tx_fifo``), so only the port MAC was placed and routed again, by
``make ooc-mac`` on 6cd5085, whose RTL is that of c2e68e5, while the release run's
upgrade seeds shared the machine. The other units keep their figures of
``release-2.1.rst``.

.. list-table:: Achieved MHz after routing, rx, tx and event_clk (aims 166, 166 and 83)
   :header-rows: 1

   * - Seed
     - Release 2.2
     - Release 2.1 (184b412)
   * - 1
     - 198.53, 174.61, 152.02
     - 185.49, 178.41, 168.61
   * - 2
     - 191.02, 186.29, 165.95
     - 188.39, 186.81, 171.76
   * - 3
     - 182.32, 179.92, 152.09
     - 191.68, 175.93, 159.85

Every clock meets its aim on every seed. The MAC synthesizes to 829 LUT4 and 775
flip-flops. The transmit MAC and the read side of its FIFO now take a synchronous
clear, which puts ``txr_rst_n`` on the LSR inputs of their flip-flops as a path
within ``tx_clk``; ``tx_clk`` keeps at least 8.6 MHz above its aim. An earlier build
of the same change without the underrun-handshake mend reached 192.27, 186.88 and
192.53 MHz on ``tx_clk``.
