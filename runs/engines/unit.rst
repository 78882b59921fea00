Engines unit testbench run
==========================

The engines cluster (``loge_engines``) is simulated alone in Icarus Verilog 13 with the
testbench ``tb_engines``, which compares it vector by vector with the expected results
of ``tb/unit/engines/gen_vectors.py``. The generator builds the frames, the flow table
image, the meter sequences and the edits with the functions of ``model/refmodel`` and
writes them to ``tests/cases/engines`` (seed 7). Where the specification fixes a rule
that the model does not yet follow, the vector follows the specification and the case
is listed in ``model.txt``, which one check requires to be empty. The testbench drives
the stage worker ports as the scheduler does, with one shared dispatch payload per
stage and random ``done_ready`` stalls, serves the header windows from a behavioural RAM
with one cycle of latency, and puts a pipelined no-turnaround SRAM model behind the
pins, with 4.0 ns from the FPGA clock to its pins and 1.0 ns of flight each way.

.. code-block:: sh

   python3 tb/unit/engines/gen_vectors.py          # rewrites tests/cases/engines
   python3 tools/run_checks.py unit --only engines --build build/tbengines
   python3 tb/unit/engines/plant_faults.py         # 52 planted faults, about 7 minutes

Every register access uses the register map of Interfaces (Register map). The bench
programs the management MAC at 0x04010 and 0x04014, turns the ageing sweep off through
``SWEEP_CONTROL`` at 0x05020, sets ``TICK_SHIFT`` at 0x05024, writes each meter profile
as ``CIR_INC``, ``PIR_INC``, ``BURST`` and then ``UNIT_SHIFT`` at 0x06100 + 16p, and
writes an action word high half first. The register map group also checks the reset
values, the clamping of ``TICK_SHIFT`` and ``AGE_LIMIT``, profile 0, undefined
addresses and the indirect flow-table access.

Results
-------

The simulation takes 16 s (638 us of simulated time). The first column is the
earlier bench with the older register map on the RTL as first committed. The second
is the updated bench on the same RTL, the third on the RTL with the SRAM turnaround,
output enable and profile 0 write of this revision.

.. list-table::
   :header-rows: 1

   * - Group
     - Older bench, failed of
     - Updated bench, first RTL
     - Updated bench, this RTL
   * - Vector files and model comparison
     - 0 of 4
     - 0 of 5
     - 0 of 5
   * - Register map
     - 0 of 11
     - 0 of 14
     - 0 of 14
   * - Parser (68 frames)
     - 3 of 66
     - 1 of 69
     - 1 of 69
   * - Lookup, one key at a time (36 keys, result and every SRAM address read)
     - 9 of 36
     - 0 of 36
     - 0 of 36
   * - Policer, single flows (763 frames)
     - 6 of 11
     - 1 of 11
     - 0 of 11
   * - Lookups on four workers beside policing
     - 4 of 7
     - 0 of 7
     - 0 of 7
   * - Rewrite (125 edits)
     - 0 of 125
     - 0 of 125
     - 0 of 125
   * - ``sram_clk`` reset
     - 1 of 8
     - 0 of 8
     - 0 of 8
   * - Lookups beside 48 ``TABLE_CMD`` writes
     -
     - 0 of 1
     - 0 of 1
   * - SRAM pins
     - 0 of 1
     - 2 of 3
     - 0 of 3
   * - Total
     - 23 of 269
     - 4 of 279
     - 1 of 279

The one failure left::

   FAIL parse ports_past_total_length: got status 0 class 0 ... key 3110a0000010a00010155667788,
   expected status 0 class 0 ... key 3110a0000010a00010100000000

Failures and their causes
-------------------------

Old register addresses (testbench). Of the 23 failures of the older bench, 20 came from
its register writes and 3 from the two model disagreements below. The gateway MAC went to ``DEFAULT_ACTION[0]`` and ``[1]``, so the
two frames to the gateway address parsed as IPv4 and ARP. The profile words went to the
wrong fields, so every policed frame was red. The ``TICK_SHIFT`` write went to
``SWEEP_CONTROL`` and the write meant to stop the sweep went to ``AGE_LIMIT``, so the
sweep kept running with an age limit of 1.

Extra SRAM reads of a lookup (testbench). The lookups that made 8 reads where 6 were
expected, and 6 where 4 were expected, were charged with an ageing sweep visit. The
SRAM-side trace of each lookup shows word 0 of candidates 0 to 3 and words 1 and 2 of
the first candidate whose word 0 matches, and no other word of any candidate. The two
extra reads were words 0 and 3 of entries 0x00000 to 0x00006, one visit every 127
cycles, for example (``random_3``, trace of the sweep left on)::

   read 00000 (entry 00000 word 0)   read 00003 (entry 00000 word 3)
   c0w0 c1w0 c2w0 c3w0 c0w1 c0w2

The same sweep, with an age limit of 1, invalidated entries 0 and 1 between the groups,
so ``all_zero_action_0`` and ``entry_00001_f3`` missed. The lookup check now compares
the exact set of addresses read, and the planted fault "sweep enable ignored"
reproduces the old failures with this listing.

Lookup stopped by a signature match (specification against model, now settled). For
``same_sig_then_hit`` candidate 0 holds another flow with the same function number and
signature and the key itself is in candidate 1. The RTL reads words 1 and 2 of
candidate 0 only and misses, as Data formats and unit ports (Flow table entry) requires.
The model of the first revision went on to candidate 1 and hit. The vector follows the
specification (MISS, 6 reads), and the model now stops at the first signature match as
well. Flow table and meters (Placement rule) keeps learning from creating such an entry.

Transport ports (RTL against Data formats and unit ports, Flow key). The ports are taken
only when ``l4 + 4 <= l3 + total length`` and ``l4 + 4 <= 64``. The vectors follow this
rule, and three cases test it: ports past the window (``ipv4_ports_past_window``, l4 =
66), ports across the window end (``ports_across_window_end``, l4 = 62) and ports past
the total length (``ports_past_total_length``, total length 20 in a 64-byte frame, l4 =
34). The model of the first revision read the ports of all three and now gives zero.
The RTL passes the first two and fails the third. In ``loge_parser`` (worker 3),
``ports_inside`` compares ``l4_offset + 4`` with the frame ``length`` instead of
``l3_offset + total_length``::

   cycle 742 (11,880 ns)  S_DECODE event 67  length 64  l3_offset 14  ihl 5
                          total_length 20  l4_offset 34  ports_inside 1
   cycle 752 (12,024 ns)  parse_done_valid[3] event 67  key 3110a0000010a00010155667788

SRAM bus turnaround and output enable (RTL against Interfaces, Timing budgets, SRAM and
External ports). The first RTL issued a write in the slot right after a read (11 of
793 turnarounds) and kept ``sram_oe_n`` low in every write data cycle. The checks are
new, and the stream of ``TABLE_CMD`` writes between lookup reads was added so that the
bench reaches that slot at all. This RTL passes both.

Profile 0 (RTL against Ordered scheduler, Order). A policer serving an
action with meter profile 0 must write the meter word with age 0 and zero state, without
a read. The first RTL made no SRAM access for profile 0, as Two-rate meter then
said, and the older bench checked that. The bench now expects the one write of
zero and no read, and this RTL passes.

Checks added
------------

Each new check was seen to fail, on the first RTL or on a planted fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen failing
   * - lookup, exact SRAM addresses read (multiset of word 0 of the four candidates and
       words 1 and 2 of the first signature match)
     - sweep left on, candidate 2 read twice, words 1 and 2 of every match
   * - parse ``ports_at_window_end``, ``ports_across_window_end``,
       ``ports_past_total_length``
     - window bound 56 and 62, first RTL
   * - vectors: the reference model agrees with the specification
     - first model (4 vectors), file missing
   * - police profile 0, one zero write and no read
     - first RTL
   * - SRAM pins, idle cycle at each read-to-write turnaround, ``sram_oe_n`` high in write
       data cycles
     - first RTL
   * - lookups beside ``TABLE_CMD`` writes, scratch words written
     - (drives the turnaround check)
   * - register map, ``TICK_SHIFT`` clamp, ``AGE_LIMIT`` 0, profile 0 and undefined
       addresses
     - planted faults

Planted faults
--------------

``plant_faults.py`` plants one fault at a time in a copy of the RTL or of the testbench
under ``build/tbengines/faults`` and requires the named check, which passes on the
unchanged design, to fail. All 51 were caught (7 min 8 s for 50, two at a time, and the
model file row alone). Rows whose line was rewritten in the RTL follow it: the action
high read now comes from the latched half, and the ADV fault sits beside the new output
enable.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that failed
   * - order hash over 11 slices
     - ``parse udp``
   * - 0x88A8 not a tag
     - ``parse vlan_88a8``
   * - fragment offset ignored
     - ``parse fragment_offset``
   * - total length one byte short
     - ``parse total_to_frame_end``
   * - management range 00 to 07
     - ``parse mgmt_dst_0f_ipv4``
   * - DSCP taken one bit low
     - ``parse tcp_ecn_ttl1``
   * - ports taken up to l4 = 62, ports only up to l4 = 56
     - ``parse ports_across_window_end``, ``parse ports_at_window_end``
   * - wrong event number on completion
     - ``parse every vector completed once``
   * - function number not compared
     - ``lookup function_differs``
   * - word 2 not compared
     - ``lookup same_sig_word2_differs``
   * - valid bit ignored
     - ``lookup valid_bit_clear``
   * - rotation modulo 16
     - ``lookup candidate_1``
   * - entry of candidate 0 reported
     - ``lookup candidate_2``
   * - three candidates read, candidate 2 read twice
     - ``lookup absent_0``
   * - words 1 and 2 read at every signature match
     - ``lookup same_sig_then_hit``
   * - yellow at equal bucket level, ``BURST`` fields swapped
     - ``police line rate, red drop: colours``
   * - charge without the 4 FCS bytes
     - ``police idle age 1 ..., then lengths 60 to 1514: meter word written back``
   * - age 1 left in the write-back
     - ``police line rate, red drop: write-back age 0``
   * - buckets refilled from age 1
     - ``police idle age 1 across the tick wrap``
   * - red never dropped
     - ``police line rate, red drop: status``
   * - colour missing from the statistic id
     - ``police ...: statistics per colour``
   * - profile 0 counted, profile 0 without its write
     - ``police profile 0``
   * - write-back to word 2
     - ``police writes only the meter words it polices``
   * - write-back after an SRAM error
     - ``sram reset: policing after the reset``
   * - checksum without the second carry
     - ``rewrite checksum_second_carry_a7``
   * - TTL 0 not expired
     - ``rewrite ttl0_a6``
   * - pop on an untagged frame
     - ``rewrite untagged_udp_a3``
   * - egress is the ingress port
     - ``rewrite untagged_udp_a1``
   * - DSCP remark of a non-IPv4 frame
     - ``rewrite other_untagged_a5``
   * - flush answers without error (twice)
     - ``sram reset: the 4 lookups outstanding ...`` and ``... meter read ...``
   * - granting during the reset
     - ``sram reset: a lookup offered in the first cycle after the reset hits``
   * - chip enable low in reset
     - ``sram reset: no SRAM access during the reset``
   * - ADV high
     - ``SRAM pins: single accesses``
   * - ``sram_oe_n`` low in write data cycles
     - ``SRAM pins: sram_oe_n high in write data cycles``
   * - no idle cycle at a read-to-write turnaround
     - ``SRAM pins: an idle cycle at every read-to-write turnaround``
   * - parsers reset with the SRAM
     - ``sram reset: parsing goes on during the reset``
   * - action high read returns bits 3:0
     - ``register map: action word 4000``
   * - ``MGMT_ETHERTYPE`` reset 0x88B6
     - ``parse mgmt_ethertype``
   * - ``TICK_SHIFT`` not clamped above, ``AGE_LIMIT`` 0 stored, profile 0 writable
     - ``register map: TICK_SHIFT clamps``, ``... AGE_LIMIT written 0``, ``... profile 0
       reads zero``
   * - ``SWEEP_CONTROL`` write ignored
     - ``lookup random_3`` and six other lookups (sweep reads in the listing)
   * - model file, parse file, lookup file missing, rewrite line not parsed
     - ``vectors: the reference model ...``, ``parse``, ``lookup``, ``rewrite vectors
       readable``

Not checked
-----------

Interfaces (Register map) gives each master its own staging copy of a profile and of an
action word's high half, but the register bus of Data formats and unit ports carries no
master identity, and the cluster has one copy. The bench has one master, so this is not
tested. The learn port, ``learn_write_done``, the learn counters, the ageing sweep
itself (disabled in every group but the first), ``SWEEP_POSITION``, the upgrade pass
(``upgrade_enable`` low) and an ``event_clk`` reset alone are not exercised. The SRAM
model checks the turnaround slot and ``sram_oe_n`` but not the analogue timing of either
turnaround. For non-IPv4 frames no document defines ``PR_KEY``, ``PR_L3_OFFSET``,
``PR_DSCP``, ``PR_ECN``, ``PR_TTL`` or ``PR_IP_CSUM``, so the bench checks only the class,
the tags, the status and that ``PR_HASH`` is the hash of ``PR_KEY``. Only the edit
fields that the egress editor applies are compared. The policer vectors dispatch every
frame at its arrival cycle, at least 4 cycles from a tick boundary, so metering at
arrival and at dispatch give the same colours and the bench does not tell them apart.
