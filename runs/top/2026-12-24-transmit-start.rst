Transmit start level and hand-off deadline
==========================================

The transmit MAC started a frame only when the frame was whole in its transmit FIFO or
512 bytes of it were there. The egress editor fills the FIFO at up to 4 bytes a cycle,
so a frame of 512 bytes or more waited about 2.05 us after its first word while the
backlog estimate ``B`` drained from the hand-off. The hand-off check assumed 0.2 us from
the hand-off to the first bit out on an idle egress, and frames could leave after their
30 us.

The MAC now starts at 32 bytes (``TX_START_BYTES``), and the start level is derived in
the latency specification (Transmit start) from the editor's worst fill. Its margin is
checked by ``tools/tx_start_margin.py`` with the lint checks: at 32 bytes the least
margin is 98.7 ns, at 8 bytes a word is 29.3 ns late. The same measurement showed that
the hand-off to the first word in the FIFO alone takes 0.27 to 0.34 us, which the deadline
did not charge either. ``LATENCY_LIMIT`` now resets to 1,768 cycles (28.3 us), which
charges 0.9 us of transmit pipeline.

Hand-off to first bit on an idle egress
---------------------------------------

The ``smoke`` case was run with simulation displays of the hand-off, the editor and the
MAC added to an export of each commit (not committed)::

   python3 tb/top/run_cases.py --build <folder> --only smoke --jobs 1

.. list-table::
   :header-rows: 1

   * - RTL
     - hand-off to first word in the FIFO
     - first word to first bit, 60 to 124 bytes
     - first word to first bit, 508 and 1,514 bytes
   * - 4a9ec56 (512 bytes)
     - 0.27 to 0.34 us
     - 0.28 to 0.53 us (whole frame)
     - 2.07 and 2.12 us
   * - ed2087b (32 bytes)
     - 0.27 to 0.34 us
     - 0.17 to 0.18 us
     - 0.17 us

With the same displays, ``line_rate_short`` started 800 frames at FIFO levels of 6 to
13 words beyond the two read registers, and ``latency_mix`` 13,368 frames at 6 to 282
words, with no underrun. No gap of more than one cycle between the editor's writes
within a frame was seen in ``line_rate_short`` or in the first 4.29 ms of
``latency_mix`` (5,583 frames), after which the display's 32-bit time wrapped.

Full-length cases
-----------------

Run on commit ed2087b (``upgrade_line_rate`` too) and on an export of 4a9ec56::

   python3 tb/top/run_cases.py --build <folder> --only <case> --jobs 1 --timeout 3000

.. list-table::
   :header-rows: 1

   * - Case
     - 4a9ec56, fast-path maximum
     - ed2087b, fast-path maximum
     - ed2087b, ``ST_TX_ABORT`` and ``ST_DROP_LATENCY``
   * - ``line_rate_full``
     - 4.00 us
     - 3.89 us
     - 0 and 0 on every port
   * - ``latency_1522``
     - 17.21 us
     - 15.26 us
     - 0 and 0
   * - ``latency_mix``
     - 17.35 us
     - 15.40 us
     - 0 and 0
   * - ``upgrade_line_rate``
     - 4.47 us
     - 4.36 us
     - 0 and 0

Every case passed on both commits, and no fast-path frame took more than 30 us. The
maxima fell by 0.11 us with 64-byte frames and by 1.95 us with 1,522-byte frames.

The CI set passed on both images (``python3 tools/run_checks.py --build build --jobs 3
top``, 48 and 35 cases). The golden cases were built from e7a69b2, whose start level
differs from ed2087b's only in its width, and the upgrade cases from ed2087b. Their only
``ST_DROP_LATENCY`` is the one that ``overtake_latency`` expects, and no case counted
``ST_TX_ABORT``.

Synthesis of ed2087b (``python3 tools/run_checks.py --build build synth``) gave 41,130
LUT4, 3,614 CCU2C, 28,031 flip-flops and 141 DP16KD, against 41,137, 3,590, 28,007 and
141 for an export of 4a9ec56 synthesized the same way. The differences were not traced.

Not checked
-----------

No case here sends one long frame through an idle egress while reading
``EGRESS_BACKLOG``, or drives an oversubscribed egress until frames reach the deadline.
The 0.7 us from the hand-off to the first word is the stage budget of ``P``, not a bound
derived from the egress output's arbitration, which serves the four ports one at a time.
No place-and-route run was made, so the ``tx_clk`` timing of the changed start compare
(a 10-bit level against 6 instead of 126) is not known.
