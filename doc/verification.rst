Top-level verification
======================

The top-level testbench checks the gateway, with its four RISC-V cores running the
project's firmware, against a transaction-level reference model. A case is described
once in ``tests/cases/top/<case>.json``. The case generator turns it into stimulus
files for the testbench and, through the reference model, into an expected file. The testbench drives the stimulus into the design, records what it
sees at the pins in an observed file, and the comparator checks the observed file
against the expected one.

.. code-block:: text

   tools/casegen.py <case> <dir>     writes the stimulus files and expected.json to <dir>
   (testbench, run in <dir>)         reads the stimulus files, writes observed.txt
   tools/compare.py <dir>            prints one line per check and "N passed, N failed"

``<case>`` is a case name, looked up in ``tests/cases/top/``, or a path to a case file.
Build outputs go to ``build/refmodel/<case>/``.

Every time in the files is an absolute simulation time in ns, counted from the start of
the simulation, except the receive side of the PHY models, which counts its own clock
cycles. Hexadecimal fields have no prefix. Every line of a stimulus file has a fixed
number of whitespace-separated fields for its kind, so the testbench can read it with
``$fscanf`` and the SRAM image with ``$readmemh``.

Case description
----------------

A case is a JSON object. Unknown keys are an error in the case generator.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``ci``
     - true for a CI case, false for a release-only case
   * - ``setup_end_ns``
     - time by which the configuration writes must have completed, traffic starts later
   * - ``end_ns``
     - time after which the testbench makes the final counter reads and stops
   * - ``ports``
     - four objects ``{"ppm": x, "phase_ns": y}``, the receive clock offset of each PHY
       model and the time of its first rising edge
   * - ``gateway_mac``, ``mgmt_ethertype``
     - management MAC address and EtherType (reset value 0x88B5)
   * - ``defaults``
     - four action indices, the default action of each ingress port for class OTHER
   * - ``actions``
     - action table entries (below), every other entry is zero
   * - ``profiles``, ``tick_shift``
     - meter profiles ``{"index", "shift", "cir_inc", "pir_inc", "cbs", "pbs"}`` in the
       units of :doc:`spec_flow`, and the meter tick (``TICK_SHIFT``, 12 to 16, reset 14)
   * - ``flows``
     - named flows (below)
   * - ``traffic``
     - traffic generators (below)
   * - ``slow_path``
     - ``firmware`` (default) runs the real slow path with the image of ``build/fw``,
       ``standin`` replaces it with the stand-in (below)
   * - ``firmware``
     - the firmware's configuration and the model's learn latency (below)
   * - ``firmware_reload``
     - ``[{"time_ns", "cores", "keep", "iram_words", "dram_words"}]``: ``CORE_RESET``
       set for ``cores`` (and ``keep``), the first words of each core's image written
       again through ``RB_FIRMWARE``, word 0 of both RAMs read back and checked, and
       ``CORE_RESET`` left with ``keep`` only
   * - ``population``
     - ``{"seed", "fill", "actions"}``: random flows placed by the placement rule until
       the table holds ``fill`` of its 131,072 entries, written into ``sram.hex``
   * - ``new_flows``
     - one object or a list ``{"seed", "count", "start_ns", "interval_ns", "ports",
       "offsets_ns", "size", "proto", "dport"}``: random IPv4 flows ``nfNNNNN``, one
       every ``interval_ns`` on the ports in turn, each sending one frame at every
       offset after its start
   * - ``age_limit``
     - ``AGE_LIMIT``, written with the configuration. A case that gives it has the
       model follow the first visit of the ageing sweep to each entry
   * - ``sweep_race``
     - true lets a flow look up within 3 us of the sweep's visit to its entry; every
       frame of it may then hit, detour, wait behind the detour or be dropped by the
       hold window or as late
   * - ``slowpath``
     - behaviour of the slow-path stand-in (below), only with ``"slow_path": "standin"``
   * - ``events``
     - resets and receive clock stops (below)
   * - ``registers``
     - extra register accesses ``{"time_ns", "op": "read"|"write", "addr", "data"}``, a
       read optionally with ``expect``, ``mask`` (bits compared), ``fields`` (``{"bits":
       [high, low], "min", "max"}``), ``status`` (the QSPI status nibble it must return)
       and ``note``
   * - ``register_sweep``
     - ``{"start_ns", "until_ns", "groups"}``: the register sweep of the model (see
       Register sweep), planned from ``start_ns`` and refused if it ends after ``until_ns``
   * - ``configure_ns``
     - time of the configuration writes, 0 unless the case reads reset values first
   * - ``image``
     - ``golden`` (default) or ``upgrade``, the value of ``UPGRADE_IMAGE`` in the build
   * - ``watchdog``
     - ``{"forward": false}`` leaves ``CONTROL.forward`` out of the configuration. The
       key also turns on the relay and expiry checks of the case.
   * - ``mdio``
     - ``{"phys": [...], "delay_ns"}``, the PHY addresses that answer (default 0 to 3)
       and their clock-to-output delay (default 300 ns)
   * - ``ecc_inject``
     - ``[{"time_ns", "mask": [m0, m1, m2, m3, m4]}]``: writes ``ECC_MASK[0..4]`` and
       arms ``ECC_INJECT`` at ``time_ns``
   * - ``link_inject``
     - ``[{"time_ns", "table": "link"|"free", "mask"}]``: writes ``LINK_MASK`` or
       ``FREE_MASK`` and arms ``ECC_INJECT`` bit 1 or 2 at ``time_ns``
   * - ``subscribers``
     - upgrade image: subscriber profiles ``{"index", "shift", "cir_inc", "pir_inc",
       "cbs", "pbs", "red_drop"}``, committed with the configuration through
       ``SUB_INDEX`` to ``SUB_UNIT``
   * - ``bindings``, ``sub_enable``
     - ``[{"action", "subscriber"}]`` written through ``SUB_BIND_ACTION`` and ``SUB_BIND``
       after the profiles, and true to set ``SUB_CONTROL`` last
   * - ``sub_changes``
     - timed changes ``{"time_ns", ...}`` with one of ``"enable": true|false``,
       ``"bind": {"action", "subscriber"}`` (``null`` removes the binding) and
       ``"subscriber": {profile}``, written as the configuration writes them
   * - ``table_removals``
     - ``[{"time_ns", "flow"}]``: word 0 of a preloaded flow's entry written invalid with
       quarantine count 2 through ``TABLE_ADDR``, ``TABLE_WDATA`` and ``TABLE_CMD``
   * - ``final_reads``
     - false leaves out the final counter reads, so the counters are not checked
   * - ``checks``
     - optional ``{"latency_ports": [...], "learn_latency": {"median_ns", "p99_ns"},
       "quarantine_writes": n, "tracker_load": f}``: egress ports whose frames must leave
       within 30 us of their first bit in, targets for the learn latency measured per
       detour, the least number of ``qw`` records, and the fraction of cycles that the
       busiest table port of a sequence tracker must stay below
   * - ``comment``
     - free text

An action is ``{"index", "verdict", "vlan", "tag", "dscp", "ttl_dec", "profile",
"red_drop"}`` with ``verdict`` one of forward, drop or punt, ``vlan`` one of keep, push,
pop or replace, ``tag`` the 16-bit tag control field, and ``dscp`` absent or the new
DSCP value.

A flow is ``{"name", "port", "kind", ...}``. The kind selects the frame class and the
fields that may be given:

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields
   * - ``ipv4``
     - ``proto`` (6, 17, 132 or any other), ``src``, ``dst``, ``sport``, ``dport``,
       ``tos``, ``ttl``, ``frag`` (none, mf or offset), ``ihl``, ``version``,
       ``total_length_delta`` (added to the correct total length), ``vlans`` (list of
       ``[tpid, tci]``), ``table`` (``{"action": a, "candidate": f}`` preloads the flow,
       into candidate ``f`` when it is given, even where the placement rule of
       :doc:`spec_flow` forbids it, and otherwise into the lowest free candidate that
       the rule allows; ``"age": n`` sets the idle age of the preloaded meter word, and
       ``{"quarantine": n, "candidate": f}`` preloads only an invalid word 0 with
       quarantine count ``n`` at the flow's candidate ``f``)
   * - ``arp``
     - ``vlans``, and ``target_ip`` with an optional ``sender_ip`` for a well-formed
       broadcast request, whose sender address is increased by the frame's serial so
       that every reply differs
   * - ``mgmt``
     - ``dst_mac`` (default ``01:80:c2:00:00:00``), ``ethertype``
   * - ``other``
     - ``ethertype``, ``vlans``
   * - ``raw``
     - ``hex``, the frame without FCS

A traffic generator is ``{"flow", "size", "count", "start_ns", "rate", "errors"}`` and
sends on the port of its flow. ``size`` is the frame length with FCS, ``rate`` is the fraction of line
rate in the port's own clock (1.0 sends back to back with the minimum gap of 12 bytes)
and ``errors`` maps an error kind to the list of frame numbers (0 based, within the
generator) that carry it: ``bad_fcs``, ``runt`` (cut to 40 bytes with a good FCS) or
``oversize`` (padded to 1,530 bytes with a good FCS). Frames of one port that are due at
the same time are sent one after the other in the order of their due times. Every
generated frame carries its serial number (32 bits, big-endian) in the four bytes after
the transport header, after the IPv4 header where there is no transport header, or after
the EtherType for other frames, so every frame of a case is unique. The IPv4 header
checksum of a generated frame is correct.

The firmware object sets ``FW_CONFIG`` of :doc:`spec_slowpath` (Firmware). Only its
non-zero words are written, after the other configuration and before ``CONTROL``, so
the firmware's copy, taken when the cores start, already holds them.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``gateway_ip``, ``gateway_mac``
     - ``GATEWAY_IP`` (dotted, default none) and ``GATEWAY_MAC`` (default the case's
       ``gateway_mac``)
   * - ``learning``
     - false sets the learning-off bit
   * - ``learn_defaults``
     - ``LEARN_DEFAULT[p]`` of the four ports
   * - ``rules``
     - up to eight ``{"ports", "proto", "dport": [low, high], "action"}``
   * - ``latency_ns``
     - ``[low, high]``, the range of a detour's answer after a core takes it, in place of
       the model's default
   * - ``retry``
     - true lets every later frame of a learned flow detour once more, for a learn
       refused because another core held a claim on its entry (release cases)

A slow path that the firmware cannot produce is given by the stand-in, selected with
``"slow_path": "standin"``. These cases use it:

.. list-table::
   :header-rows: 1

   * - Case
     - Why the stand-in
   * - ``egress_late``
     - needs 32 us learns, about seven times the firmware's
   * - ``hold_window``
     - needs 20 us learns and a slow path that drops every other miss
   * - ``hold_retire_sweep``
     - sweeps the gap between the word-0 write and the re-injection cycle by cycle,
       which the firmware's fixed command order cannot do (``hold_retire_learn`` covers
       the gaps the firmware makes)
   * - ``slow_stall``
     - needs two learns that take 400 us while the other cores stay free
   * - ``overtake_latency``
     - holds one bucket with freezes of a given length, which no firmware path issues
   * - ``signature_collision``
     - needs a slow path that never learns, so that the shadowed flows miss on every
       frame
   * - ``slow_verdicts``
     - drop and consume verdicts for IPv4 misses, which the firmware never gives
   * - ``reset_core_domain``
     - a ``core_clk`` domain reset during a 20 us learn with the stand-in's immediate
       restart (``reset_core_clk`` is the firmware's case)
   * - ``reinject_default_meter``
     - re-injects every miss 3 us after taking it with ``LR_STATUS`` DEFAULT and
       ``LR_ENTRY`` 0

The slow-path stand-in is described per flow and per reason:

.. code-block:: json

   {"flows": [{"flow": "b", "verdict": "learn", "latency_ns": 2000, "action": 3}],
    "arp": {"verdict": "consume", "latency_ns": 1000},
    "mgmt": {"verdict": "consume", "latency_ns": 1000},
    "miss": {"verdict": "drop", "latency_ns": 500},
    "punt": {"verdict": "drop", "latency_ns": 500}}

The flow key of an IPv4 flow is taken from a frame of the size of its first traffic
generator, and the case generator refuses a flow whose frames do not all have that
key.

A flow verdict is ``learn`` (write the flow into the lowest free candidate that the
placement rule allows, with the given action, and re-inject), ``reinject`` (with the
given action, no write), ``drop``,
``consume`` or ``silent`` (never answer). A reason verdict is one of the last four, and
a reason that is not given drops after 1,000 ns. A re-injection carries ``LR_STATUS``
HIT with ``LR_ENTRY`` 0, or, for a reason given ``"status": "default"``, ``LR_STATUS``
DEFAULT, whose event the model passes through policing untouched. The stand-in never
relocates, so the case generator refuses a learn that finds no allowed free candidate. Other frames take
the destination
address ``02:00:00:00:0q:01``, with ``q`` the egress port, and the source address
``02:00:00:00:0p:02``.

A case may carry a ``testbench`` object, which the case generator removes before the
reference model reads the case, so the model never sees it. Its keys are:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``reinject_sweep``
     - ``{"range": [low, high], "flows": [...]}``: each listed learned flow is
       re-injected at the next gap in event_clk cycles, from low to high, between the
       completion of its word-0 learn write and the re-injection that the sweep has
       not reached yet; the stand-in reports an error for a gap never reached
   * - ``freezes``
     - ``[{"flow", "start_ns", "hold_ns", "step_ns"}]``: the stand-in freezes the
       order bucket of the flow from ``start_ns`` for ``hold_ns``, as a chain of
       freezes each released ``step_ns`` (at most 900 ns) after its
       acknowledgement, or as one freeze with ``step_ns`` 0
   * - ``arp_reply``
     - ``true``: every consumed ARP request is answered by a 60-byte reply that the
       stand-in writes through the buffer window and originates on the request's port
   * - ``read_fields``
     - register reads checked against a bound per field instead of an exact value
   * - ``allow``
     - ``[{"flow", "number", "outcomes"}]``: further outcomes accepted for one frame
       (egress full, egress late, latency or link down), which must still meet its
       latency if it leaves
   * - ``sums``
     - ``[{"name", "left", "right"}]``: port counters named ``port<p>.<cause>`` whose
       frames and bytes on the left must equal those on the right
   * - ``meter_word``
     - ``{"flow", "entry"}``: a preloaded flow (at that entry) whose meter word is
       watched. The case generator writes its SRAM address into ``watch.txt`` and refuses
       a case in which the ageing sweep visits the entry after ``setup_end_ns``
   * - ``deadline_ports``
     - egress ports on which every frame that leaves must do so within 30 us of its
       first bit in, fast path or not and oversubscribed or not, because the hand-off
       drops a late frame. Frames disturbed by a reset, a link loss or a clock stop are
       left out
   * - ``backlog``
     - ``{"port", "pipeline_ns"}``: the case's reads of ``EGRESS_BACKLOG[port]`` are
       held against the frames seen on the port (see Comparison). The case sends one
       frame at a time to that port
   * - ``silence``
     - ``[{"time_ns", "duration_ns"}]``: the testbench forces every block's ``rb_ack``
       low for that time, so the accesses that it covers run into the bus timeout

The case generator writes these settings as ``standin.txt`` in the case folder, one
line each (``sweep``, ``swept <key>``, ``freeze <bucket> <start> <hold> <step>``,
``reply <reason> <gateway MAC>``), and the stand-in reads it at time zero.

An event is ``{"kind": "reset", "domain", "time_ns", "duration_ns"}`` with ``domain``
one of event, sram, core, tx and qspi, or ``{"kind": "rxstop", "port", "time_ns",
"duration_ns"}``. A reset may also give ``settle_ns``, the time after its end during
which frames may still be disturbed, and ``"reconfigure": true``, which makes the case
generator repeat the configuration writes when it ends, except the subscriber profiles,
bindings and ``SUB_CONTROL``, because the subscriber tables are kept through the reset
and the case sets ``SUB_CONTROL`` again itself. A register read may give
``expect``, and a read of the action table without it expects the configured word.

Stimulus files
--------------

``case.txt`` holds the global figures, one name and value per line, and one line per
PHY model:

.. code-block:: text

   setup_end_ns 40000
   end_ns 300000
   port 0 <ppm> <phase_fs> <period_fs>

The receive clock of port ``p`` has rising edge ``n`` (``n`` from 0) at ``phase_fs + n *
period_fs`` femtoseconds, with ``period_fs = round(8e12 / (1e6 + ppm))``. The PHY model
computes each edge time from this product, rounded to its own time precision, so that
rounding does not accumulate over a long run. It counts these edges whether or not its
clock is stopped. A positive offset gives a faster clock.

``frames_p<p>.txt`` holds the frames that PHY model ``p`` receives, in order, one frame
a line:

.. code-block:: text

   <serial> <start_cycle> <flags> <nbytes> <b0> <b1> ... <bn-1>

Serial, cycle and byte count are decimal, the bytes are two hexadecimal digits each and
include the FCS. At edge ``start_cycle`` the PHY model raises RX_CTL and drives the
first of seven preamble bytes 0x55, then 0xD5, then the frame bytes, one byte a cycle,
and drops RX_CTL after the last byte. ``flags`` bit 0 marks a frame cut by a receive
clock stop: RX_CTL stays high after its last byte until the clock stops, and is low from
the first edge after the clock returns. Every other flag bit is zero. The case generator
has already applied the gap, the clock offset and the clock stops, so the PHY model
never checks spacing.

``regs.txt`` holds the register accesses of the QSPI host, in order:

.. code-block:: text

   <op> <time_ns> <addr> <data>

``op`` is 0 for a write, 1 for a read and 2 for a read whose status the comparator
checks (``data`` is then 0), ``addr`` is the byte address (up to 24 bits) and ``data``
32 bits, both hexadecimal. The host reports a read of op 1 that is not ready, refused
or floating outside a reset, and leaves an op 2 read to the comparator. An access starts at ``time_ns`` or
when the previous one has ended, whichever is later. Accesses with a time before
``setup_end_ns`` are configuration, and the testbench reports an error if any of them
ends after ``setup_end_ns``. The case generator plans the accesses with the command
format of :doc:`interface` at 25 MHz: a write takes 22 clocks and a read 55 (32 of them
dummy), and 80 ns of deselect follow each access, so a write takes 960 ns and a read
2,280 ns. It refuses a case whose configuration would end after ``setup_end_ns``, and
it expects no value from an action-table read whose planned access overlaps a reset
and its settle time. The final counter reads are the accesses with time
``end_ns``: the four words of every cause of the four ports and of every color of the
profiles the case configures.

``sram.hex`` is the SRAM preload for ``$readmemh``, one ``@<addr> <data>`` pair a line
(19-bit word address, 36-bit data). The SRAM model clears every word to zero and then
loads the file. The entries are built from the flow key as :doc:`formats` specifies.
Their meter word is ``{3'd2, 33'd0}``: an idle age of 2 makes the policer start with
both buckets full whatever the current tick, which the testbench cannot know.

``slowpath.txt`` tells the slow-path stand-in what to do with each detour, one rule a
line with 15 fields:

.. code-block:: text

   <kind> <reason> <key> <verdict> <latency_ns> <lr> <nwrites> <a3> <d3> <a1> <d1> <a2> <d2> <a0> <d0>

``kind`` 0 matches a request whose 106-bit flow key (27 hexadecimal digits) equals
``key``, whatever its reason. ``kind`` 1 matches any other request with this ``reason``
(``SP_REASON_*``), and the case generator writes one such line for each of the four
reasons. ``verdict`` is ``SP_VERDICT_*`` (0 re-inject, 1 drop, 2 consume) or 3 for no
answer. ``lr`` is the 31-bit lookup result to re-inject (hexadecimal). ``nwrites`` is 0
or 4. A request is accepted while fewer than four are outstanding, one per core, and
``sp_req_core`` names a free core. At ``latency_ns`` after acceptance the stand-in
issues the ``nwrites`` learn writes on its SRAM port in the order given (words 3, 1, 2
and then 0, addresses 19 bits and data 36 bits in hexadecimal, the meter word as in
``sram.hex``), waits for all their
responses, and then presents the response with the verdict and ``lr``. A verdict
without writes is presented at ``latency_ns`` after acceptance. A request that is never
answered keeps its core until a core reset. The stand-in never originates a frame and
never freezes a bucket. It holds ``sp_core_reset`` high during a
core reset, and then forgets what its cores held.

``events.txt`` holds one event a line:

.. code-block:: text

   reset <domain> <time_ns> <duration_ns>
   rxstop <port> <start_cycle> <cycles>
   silence all <time_ns> <duration_ns>

A reset asserts the named domain's reset for ``duration_ns``. If the design has a single
reset input, the testbench forces the domain's own reset net. ``rxstop`` holds the
receive clock of the port low from edge ``start_cycle`` for ``cycles`` edges. A frame in
progress at the stop is cut there, and frames due during the stop are sent after the
clock returns, with the usual gap.

Register map used by the cases
------------------------------

The configuration writes use the registers of :doc:`interface` below, in this order.
Every case enables forwarding last.

.. list-table::
   :header-rows: 1

   * - Register
     - Written with
   * - ``MGMT_MAC_LO``, ``MGMT_MAC_HI``, ``MGMT_ETHERTYPE``
     - ``gateway_mac`` and ``mgmt_ethertype``
   * - ``TICK_SHIFT``
     - ``tick_shift``
   * - ``DEFAULT_ACTION[p]``
     - ``defaults``
   * - action word ``i``, high register then low register
     - ``actions``, the low write commits the word
   * - ``CIR_INC[p]``, ``PIR_INC[p]``, ``BURST[p]``, ``UNIT_SHIFT[p]``
     - ``profiles``, the last write commits the profile
   * - ``CONTROL``
     - 1 (forward)

The final reads cover counter ``id`` at ``RB_STATS + 16 * id``, four words each. The
register map is kept in ``model/refmodel/regmap.py``.

``mdio.txt`` sets up the MDIO PHY model, the clock-to-output delay in ns and the
initial contents of the 32 registers of every PHY that answers:

.. code-block:: text

   delay 300
   reg <phy> <register> <value>

The MDIO PHY model (``tb/top/models/mdio_phy.v``) stands for all PHYs on the bus. It
decodes each clause 22 frame on the rising edges of ``mdc``, answers a read of a listed
address from its register array and stores a write. It drives the second turnaround
bit and the 16 data bits of a read from ``delay`` after the rising edge and releases
``mdio`` ``delay`` after the last one. It reports an ``err`` record for an ``mdc`` high
time outside 208 ns +-1 ns or a low time under 207 ns, a change of the gateway's
``mdio`` less than 200 ns before or after a rising edge, fewer than 32 preamble bits, a
bad start or op code, a write turnaround other than ``10``, a gateway that still drives
in the first turnaround bit of a read, and the gateway and the PHY driving together.
The gateway's drive is taken from its output enable (``TB_MDIO_DRIVE``), because a
resolved net cannot tell who drives it.

Observed file
-------------

The testbench writes ``observed.txt`` with one record a line, in time order:

.. code-block:: text

   tx <port> <time_ns> <fcs_ok> <nbytes> <b0> ... <bn-1>
   rd <index> <time_ns> <addr> <data> <status>
   sp <time_ns> <reason> <core> <key>
   lat <event> <reason> <miss_ns> <answer_ns> <core> <verdict> <lr> <key>
   lw <time_ns> <core> <addr> <data>
   wd <time_ns> <core>
   qw <time_ns> <entry>
   rel <time_ns> <core>
   or <time_ns> <port>
   mdio <time_ns> <op> <phy> <register> <data>
   relay <time_ns> <value>
   prog <time_ns> <width_ns>
   beat <time_ns>
   wdstate <time_ns> <state>
   trk <tracker> <first_ns> <last_ns> <appends> <releases>
   tnow <time_ns> <count>
   mw <time_ns> <r|w> <data>
   err <text>
   end <time_ns>

``tx`` is a frame seen by the PHY model of the egress port. The time is that of the
first preamble byte on the transmit pins (three decimals allowed), the bytes follow the
SFD and include the FCS, and ``fcs_ok`` is 1 when the FCS is correct. ``rd`` is the
result of the read on line ``index`` (0 based) of ``regs.txt`` with its QSPI status
nibble. ``mdio`` is a clause 22 frame seen by the MDIO PHY model (op 1 for a read, with
the data the PHY returned, 0xFFFF from an address that nobody answers). ``relay`` is a
change of ``relay_inline`` and ``prog`` a low pulse of ``prog_n`` with its start and
width. ``beat`` is a change of the heartbeat after its synchronizer into ``osc_clk``
and ``wdstate`` a change of the watchdog state (0 start-up window, 1 alive, 2 expired),
both taken from inside the design (``TB_WATCHDOG_BEAT``, ``TB_WATCHDOG_STATE``), because
the heartbeat rule is timed from a change that no pin shows. ``sp`` is a detour request accepted by the slow path. The other slow-path records
are written only with the real slow path: ``lat`` is a verdict taken by the scheduler,
with the time of the event's hold allocation (its miss), ``lw`` a learn-port write
accepted by the SRAM controller, ``wd`` the completion of a word-0 learn write, ``qw`` a
write of word 3 to an entry whose word 0 is in quarantine (a late policer write-back),
``rel`` a ``RELEASE`` command and ``or`` an originated frame taken by the scheduler.
``trk`` gives, for the lookup (0), policing (1) and rewrite (2) sequence trackers, the
times of the first and last append and the appends and releases between them, and
``tnow`` the arrival cycle counter of the engines (``TB_TIME_NOW``) at the end of the run.
``mw`` is a read or write of the SRAM word named in ``watch.txt`` as the SRAM model
performs it, with the word read or written.
``err`` is any error the testbench detects
(a setup overrun, a PHY timing violation, a time-out, a cell handed out or freed twice),
and every ``err`` line fails the comparison. ``end`` is written last. A file without it is incomplete and fails.

Expected file
-------------

``expected.json`` is written by the case generator from the reference model. It holds,
for every frame of the case, its serial, ingress port, flow, first-bit time, allowed
outcomes and, for an outcome ``tx``, the egress port and the exact bytes with FCS. It
also holds the expected counter values or bounds, the expected read data, the detour
count per flow and the latency checks. An outcome is ``tx``, a drop cause (``ST_*``
name), ``consume``, ``abort`` (sent with a bad FCS) or ``lost`` (never seen by the
design, for a frame cut by a clock stop or hit by a reset).

Comparison
----------

A frame of one flow must leave in the order it arrived. Frames of different flows may
interleave, because only frames of one order bucket keep their relative order and a
detour lets later frames of other flows overtake. The comparator therefore checks the
order of each flow's frames and the multiset of frames on each egress port, never the
interleaving of flows. A flow is identified by its ingress port and case flow name.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - files
     - every stimulus and result file is present and parses, ``end`` is present, no
       ``err`` line, and at least one ``tx`` line when frames are expected
   * - frames
     - every good-FCS frame equals, byte for byte, a frame whose allowed outcomes include
       ``tx`` on that port, and appears once
   * - required
     - every frame whose only outcome is ``tx`` was seen
   * - order
     - per flow, the serials leave in increasing order
   * - bad FCS
     - the number of bad-FCS frames per port lies between the frames whose only outcome
       is ``abort`` and those allowed ``abort``
   * - latency
     - for the ports listed in ``checks``, every frame that leaves within 30 us of its
       first bit in: a fast-path frame whose every outcome is ``tx``, and a frame back from
       the slow path or held behind a detour, unless a reset, a clock stop or an
       oversubscribed egress disturbs it. On the ``deadline_ports`` the rule covers
       every frame that leaves
   * - meter word
     - with ``meter_word``, the watched word is read and written once for each policed
       frame of its flow and by nothing else after ``setup_end_ns``, and its accesses
       alternate read and write, so no access falls inside a read-modify-write
   * - backlog
     - with ``backlog``, for every read of ``EGRESS_BACKLOG`` that returns ``B`` above
       zero, the wire of the frame then queued ends at most ``B`` byte times plus
       ``pipeline_ns`` plus 4 byte times after the read sampled the register (the
       transmit start of :doc:`spec_latency`, No frame leaves late). The sample is
       taken 612 ns after the read starts (request edge 540 ns, then four or five
       ``event_clk`` cycles), and a frame's wire is its preamble, bytes and gap,
       ``max(L, 60) + 24`` byte times from its first preamble byte. At least one read
       must find ``B`` above zero
   * - counters
     - every final counter (frames and bytes, 64 bits each) lies within its bounds, and
       the TX good count of each port equals the good frames seen on it
   * - relations
     - the meter drops of a port equal the red count of the red-drop profiles that only
       that port uses, and the counters of each ``sums`` item agree in frames and bytes
   * - conservation
     - for each direction ``p`` to ``p ^ 1``: RX good on ``p`` equals the drops that
       follow it on ``p`` (all ingress drops except no cell and no slot), plus the
       slow-path consumes on ``p``, plus the egress drops (ECC included), TX good and TX
       abort on ``p ^ 1``, plus at most the no-slot drops on ``p``, because that count
       holds frames from both sides of RX good
   * - detours
     - the ``sp`` records of each flow key, and of the ARP and management reasons, lie
       within their bounds, and no other key detours
   * - reads
     - every read is answered, a read with an expected value returns it under its mask,
       each of its fields lies in its range, and a read with an expected status returns
       that status nibble
   * - MDIO frames
     - the frames seen by the MDIO PHY model equal the model's list, in order
   * - prog_n
     - each expected pulse starts in its window with a width of 1.27 to 1.29 us, and no
       other pulse is seen (every case)
   * - relay
     - ``relay_inline`` holds each expected level over its interval (cases with the
       ``watchdog`` key)
   * - watchdog expiry
     - each expiry of the model enters the expired state once within its window, one
       caused by a stopped heartbeat 15.000 to 16.000 ms (and one ``osc_clk`` cycle)
       after the last ``beat``, and no other expiry is seen (cases with the ``watchdog``
       key)
   * - learned table
     - with the firmware, the preload with the sweep's expected writes and every ``lw``
       record applied in order holds every flow the model learns with its action, and
       every preloaded flow that the sweep does not remove
   * - placement
     - every learn that needs no move writes its four words into the candidate the
       model predicts (the lowest free one that the placement rule allows)
   * - re-injection
     - every verdict of a miss with ``LR_STATUS`` HIT carries the action the model
       learned for its key, and the predicted entry where the placement is predicted
   * - learn latency
     - with ``learn_latency`` targets, the median and 99th percentile of the miss to
       answer time of the ``lat`` records of misses
   * - forwarded per flow
     - the good frames seen of each flow, and their bytes without the FCS, lie within the
       flow's bounds
   * - subscriber counters
     - upgrade image: the six counter registers of every subscriber that the case names,
       read after ``SUB_INDEX`` with ``SUB_FWD_FRAMES`` first, lie within their bounds,
       frames modulo 2^27 and bytes modulo 2^36
   * - subscriber relations
     - where the counters are checked: the ``ST_DROP_SUBSCRIBER_RED`` counts of the four
       ports sum to the subscribers' dropped frames, and ids 320 to 328 sum to their
       forwarded and dropped frames
   * - tracker load
     - with ``tracker_load``, each tracker's appends and releases over the cycles between
       its first and last append stay below the fraction; the figures and a read of
       ``TRACKER_STALLS`` are printed
   * - arrival counter start
     - where the model took the phases of the calibrated counter start, the ``tnow``
       record puts the start within the margin of it (a run without the design's internal
       monitors, as on the netlist, prints a ``SKIP``)

A counter check that the model declines for a case (see below) is printed as a ``SKIP``
line with its reason and is counted neither as passed nor as failed. The comparator
exits with 1 on any failed check.

Reference model
---------------

The model in ``model/refmodel`` follows each frame through the stages in the order of
its last byte, with the flow table, the meters and the slow-path cores as its only
state. It follows :doc:`spec_scheduler` and :doc:`spec_flow` but knows no cycle timing.
Every outcome that does not depend on cycle timing is decided exactly, and the others
are given as a set of allowed outcomes, with the counter bounds that follow from them.
Times that the model cannot know are taken from the figures below, which are kept in
``Params`` in ``model/refmodel/model.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Use
   * - ``arrival_ns``
     - 150 ns
     - first bit to ``BASE_ARRIVAL``, the time at which the policer meters the frame
   * - ``lookup_ns``
     - 1,000 ns
     - last byte to lookup completion (the detour start ``t0``)
   * - ``jitter_ns``
     - 500 ns
     - spread of that time between two frames of one flow
   * - ``hold_ns``
     - 2,992 ns
     - ``HOLD_WINDOW`` at its reset value of 187 cycles
   * - ``write_min_ns``, ``write_ns``, ``write_max_ns``
     - 100, 400, 1,500 ns
     - learn writes after the stand-in's latency, to the hold entry's retirement
   * - ``egress_ns``
     - 1,000 ns
     - re-injection to the egress hand-off
   * - ``pipeline_min_ns``, ``pipeline_max_ns``
     - 300, 5,000 ns
     - last byte to the egress hand-off
   * - ``link_detect_ns``, ``resync_ns``
     - 2,000 ns each
     - clock-presence detection, receive restart
   * - ``settle_ns``
     - 5,000 ns
     - disturbance after a reset ends, unless the event gives its own
   * - ``b_slow``, ``latency_limit_ns``
     - 475 byte times, 28,288 ns
     - ``B_SLOW`` and ``LATENCY_LIMIT`` at their reset values
   * - ``late_margin_ns``
     - 1,500 ns
     - a slow-path frame predicted this close to ``LATENCY_LIMIT`` may be late
   * - ``meter_phases``, ``meter_slack``
     - 32, 2 frames
     - tick phases tried, allowed error of each color count
   * - ``fw_latency_min_ns``, ``fw_latency_ns``, ``fw_latency_max_ns``
     - 3,000, 6,000, 25,000 ns
     - a firmware detour's answer after its core takes it: earliest, nominal, latest
   * - ``fw_boot_min_ns``, ``fw_boot_max_ns``
     - 78,000, 90,000 ns
     - a core's first detour after its reset or ``CORE_RESET`` ends, because the
       start-up code clears the data RAM's search area word by word
   * - ``fw_search_occupants``
     - 160
     - occupants the model's relocation search visits before it gives up
   * - ``sweep_origin_ns``, ``sweep_slack_ns``
     - 8,650, 3,000 ns
     - time at which the ageing sweep passes entry 0 at ``TICK_SHIFT`` 12 (from the time
       of its write to entry 400 in a calibration run), and the uncertainty of each visit

Slow path. With the firmware, the model classifies a miss as :doc:`spec_slowpath`
(Firmware) does, and learns the key into the lowest free candidate that the placement
rule allows, at the detour. When no candidate is free it moves flows breadth first
over at most four levels, as the firmware does, but the firmware's search order is not
followed, so the placement of such a learn is not checked. ARP, management and punted
frames are consumed, and an ARP request for ``GATEWAY_IP`` is answered with a reply on
its own port within the answer range of its detour, which may be dropped as egress
late when that port carries other traffic. The model schedules each detour on four
cores three times, with the earliest, nominal and latest answer, so every detour has a
range of acceptance and retirement times that the followers' categories below use.
A core held by ``CORE_RESET`` takes no detour until its start-up has ended, and a
detour that a core surely holds across the reset is dropped as ``ST_DROP_SLOW_PATH``,
one that it may hold is allowed either way. Cycles per learn and the learn rate are
not predicted, they are measured (``learn.txt`` in the case folder). So are the first
frames of the new flows that are forwarded, dropped by their action or lost, and the
``DROP_EGRESS_LATE`` and ``DROP_LATENCY`` counts per egress port and
``DROP_HOLD_WINDOW`` per ingress port, which ``run_cases.py`` also prints for every case
with learn-latency targets.

Receive. A frame shorter than 64 bytes or longer than 1,522 bytes with its FCS counts a
length error, otherwise a bad FCS counts an FCS error, otherwise the frame counts RX
good. A frame cut by a clock stop counts a receive FIFO overflow (a stub of fewer than
eight bytes may also vanish). A frame dropped for want of a cell or a header slot in
the aggregator counts its cause instead of RX good.

Parse. The outer EtherType may be 0x8100 or 0x88A8, and up to two tags are skipped.
A destination address 01:80:C2:00:00:00 to 01:80:C2:00:00:0F or the gateway MAC, or the
management EtherType after the tags, makes the frame management, EtherType 0x0806 makes
it ARP, and both detour to the slow path. EtherType 0x0800 with version 4, IHL at least
5 and a total length within the frame is IPv4. Any other IPv4 header is malformed and
dropped (``ST_DROP_MALFORMED``). Every other EtherType, and a third tag, take the
port's default action with no lookup and no meter. The key takes the transport ports
only under the rule of :doc:`formats` (Flow key), so a port field past the total
length or past byte 63 of the frame gives zero ports.

Lookup. The model reads words 1 and 2 only at the first candidate whose word 0
matches the key's function number and signature, so a key that sits above such a
match misses. A flow in the table hits. A miss detours (``ST_SLOW_DETOUR``), and the
stand-in's rule for the key decides. The stand-in has four cores, so a detour waits for
a free core. Later frames of the flow whose lookup completes within ``hold_ns`` after
``t0`` are held and follow the detoured frame with its result. Later frames whose lookup
falls after the window and before the hold entry retires are dropped
(``ST_DROP_HOLD_WINDOW``). Frames after the retirement look up normally. When the slow
path drops or consumes the detoured frame, or never answers, its held frames are
dropped as ``ST_DROP_SLOW_PATH``. A frame whose category changes within ``jitter_ns`` of
its lookup time, or within the range of the retirement time, may take either outcome.
No case holds more than 16 events of a pair.

Police. A metered action colors the frame with the policer's two-rate three-color
marker of :doc:`spec_flow` (RFC 2698, A Two Rate Three Color Marker, color-blind), in
whole units and with credit added per tick, from full buckets at the first frame of the
entry. The marker takes each frame at its arrival, ``arrival_ns`` after its first bit,
as the policer takes ``BASE_ARRIVAL``. The phase of the tick against the traffic is
unknown, so the model runs the
marker at ``meter_phases`` phases across the tick. A frame whose color differs between
phases may take each of them, and each color count of a profile lies between its
smallest and largest total over the phases, widened by ``meter_slack``. Every colored
frame, a dropped red one too, counts against its profile at ``128 + 3 * profile +
color``, and profile 0 is not counted. A red frame of an action with red drop set is
dropped (``ST_DROP_METER_RED``).

Rewrite. A forward verdict leaves on the other port of the pair. Push inserts 0x8100 and
the tag after the source address, pop removes the outer tag of a tagged frame, replace
rewrites the tag control field of a tagged frame, and pop and replace leave an untagged
frame alone. DSCP remark and TTL decrement apply to IPv4 only, and the header checksum
is updated incrementally (RFC 1624, equation 3). A drop verdict counts
``ST_DROP_ACTION``. A punt verdict, and a TTL of 0 or 1 with TTL decrement set, detour
with reason punt, and the stand-in's rule for the key or for that reason decides. A
punted frame that comes back and punts again is an error in the case. The transmit MAC
pads to 60 bytes and appends the FCS.

Slow-path frames at egress. A re-injected frame whose backlog charge (:doc:`spec_scheduler`,
Egress) exceeds ``b_slow`` is always dropped as ``ST_DROP_EGRESS_LATE``.
One whose charge, with the held followers ahead of it and the backlog that other flows
can bunch up at that egress, could exceed ``b_slow`` may be dropped so. A re-injected
frame or held follower whose predicted first bit out, at the latest re-injection plus
``egress_ns`` and the backlog ahead, comes within ``late_margin_ns`` of
``latency_limit_ns`` after its first bit in may also be dropped so.

Congestion. An egress port is oversubscribed when, in a store-and-forward queue at line
rate fed at ``pipeline_min_ns`` after each last byte, a frame waits more than the largest
frame ahead of it in the busy period plus 1 us. Every frame to such a port may then be
forwarded, dropped at the hand-off (egress full, egress late or latency), dropped in
the aggregator (no cell or slot, instead of RX good) or refused at admission (no event
entry or slot, after RX good). The TX count of the port must still reach what a
line-rate port with a single frame of buffer would send from the same arrivals, less
2 frames and 1%. Congestion drops on a port that is not oversubscribed are zero, and so
are the ECC, SRAM error, slow-path full and originated counts in every CI case.

Disturbances. Frames whose last byte falls from 30 us before an event or transmit domain
reset to the end of its settle time may be lost or aborted. Such a reset clears state
that the statistics may or may not keep, so the counters are not checked in that case,
except that after a transmit domain reset the TX good count of each port must still
equal the good frames seen on it. An event domain reset clears the statistics queues,
so an increment issued in its last cycles can be lost, and that check is then skipped
as well.
An SRAM reset lets the frames whose lookup falls near it drop as ``ST_DROP_SRAM_ERROR``,
and a core reset lets the detours it meets drop as ``ST_DROP_SLOW_PATH``. A receive clock
stop makes frames to that port from 30 us before the stop to ``link_detect_ns`` plus
``resync_ns`` after it either leave or drop as ``ST_DROP_LINK_DOWN``, and those received
well inside the stop always drop. Frames received on the port within that time after
the clock returns may be lost or counted as receive errors.

Second policing pass. In the upgrade image every event that leaves policing, a
re-injection with ``LR_STATUS`` DEFAULT included, reaches the second pass with the action
it carries, and only class OTHER skips it. The model follows the subscriber registers
from the case's writes, each from its effect on the bus (``WRITE_EFFECT_NS``), a
commit setting the subscriber to both buckets full, an ``event_clk`` reset clearing
``SUB_CONTROL`` and the staged fields and starting the restart pass at its end, and a
write cut by a ``qspi`` reset never issued. A frame reads its binding and the switch
between ``pipeline_min_ns`` and ``pipeline_max_ns`` after its last byte (from its
detour to the re-injection plus ``egress_ns`` for a frame back from the slow path),
widened by ``sub_margin_ns`` (300 ns), and a change inside that window may come on
either side. The subscriber meter of :doc:`spec_flow` (12-bit ``ts``, late frames
without refill, colour-aware) is then run in an ensemble: each tick phase with the
frames in the order of their second pass (``second_pass_ns``, 1,500 ns after the last
byte, or the re-injection), and ``sub_orders`` (4) orders in which each frame's time
is spread over ``sub_jitter_ns`` (1,500 ns) with every flow kept in order; each of
these with the changes inside a window taken before, after, towards fewer metered
frames and towards more. The arrival counter of the engines starts
``time_origin_ns`` (1,730 ns) after time zero, a figure taken from the ``tnow`` record
of a run (1,728 and 1,732 ns in two cases), so in a case without an ``event_clk`` reset
the phases are five, 300 ns apart around that start, and the flow meters are run at
them too besides their 32. The comparator checks the start against the ``tnow`` record
within ``time_origin_margin_ns`` (1 us). With an ``event_clk`` reset, which starts the
counter again, every fourth of the 32 phases is taken for the jittered orders and all
32 for the arrival order. A frame that a run drops as subscriber
red may be dropped as ``ST_DROP_SUBSCRIBER_RED``, and one that every run drops is. The
bounds of the subscriber counters, the colour statistics of ids 320 to 328, the
``ST_DROP_SUBSCRIBER_RED`` counts and the forwarded frames of each flow are the
smallest and largest totals over the runs, widened by ``meter_slack``, with the frames
that may not reach the second pass counted only in the largest. An ``event_clk`` reset
starts a new period whose bounds are added to those before it, and a flow meter across
such a reset is refused. In the upgrade image ``b_slow`` is 400 and ``pipeline_max_ns``
5,300 ns. The case is refused when it runs past one subscriber sweep period, because
the model does not follow the sweep's second visit, and when a frame of a flow that
``table_removals`` removes looks up within ``removal_slack_ns`` (2 us) of the removal.

Byte counts exclude the preamble and the FCS. A TX count takes the frame as edited,
before padding, and an egress drop may count either the received or the edited length.
The hand-off causes (egress full, egress late, latency, link down), the buffer ECC counts
and the TX counts are counted against the egress port, as :doc:`spec_scheduler` lists
them. The ECC counts are zero in every case but ``ecc_inject``.

ECC injection. The write of ``ECC_INJECT`` takes effect ``WRITE_EFFECT_NS`` (1,008 ns)
after the access starts, and the next frame to arrive carries the error in its first
word. The model refuses an injection that falls within 1 us of a frame in reception.
The mask is split into the halves of the stored word (bits 71:0 and 143:72). One flipped
bit in either half, or one in each, is corrected, and the frame leaves unchanged with one
``ST_ECC_CORRECTED`` of one byte (one word) against its egress port. Two flipped bits in
a half make the frame an ``abort`` on its egress port, counted ``ST_DROP_ECC`` instead of
``ST_TX_GOOD``. More than two bits in a half are refused.

Link faults. A ``link_inject`` item takes effect at the same time after its access. The
model takes the mask as uncorrectable and follows :doc:`spec_buffer` (Broken entries).
A broken link entry is the first link written by the next frame to arrive on any port,
and the model refuses the item within 1 us of a frame in reception and when that frame
is not simply forwarded. A frame of more than 64 bytes becomes an ``abort`` counted
``ST_DROP_ECC``, and a single-cell frame, whose end mark is broken, leaves unchanged.
The fault is then found between 300 ns and 5 us after the frame's last byte. A broken
free-list entry must be armed before any frame since the last ``event_clk`` reset, so
that it is the first cell freed and the first entry read, which happens at the 1,535th
cell allocated (``free_list_reads_at``). The model takes a frame's cells to be
allocated at its start and every 64 bytes, and the fault between the 1,534th and the
1,536th, widened by 1 us each side. From the fault to the next ``event_clk`` reset a
frame that starts after it is dropped as ``ST_DROP_NO_CELL`` in place of ``ST_RX_GOOD``,
and one whose reception overlaps it may also be.

MDIO. ``model/refmodel/mdio.py`` follows the writes of ``MDIO_COMMAND`` from their
planned start times. A frame takes 64 bits of 416 ns and a write while one runs is
ignored. A read returns the PHY model's register or 0xFFFF from an address that does not
answer, and a write changes the register. The model fills in the expected value of every
read of ``MDIO_COMMAND`` and ``MDIO_STATUS`` that the case leaves open (busy, and the data
of the last read frame once it has ended) and refuses an access within 1 us of the end of
a frame.

Watchdog. ``model/refmodel/watchdog.py`` follows the start-up window, alive and expired
states of the watchdog table in :doc:`interface` from the writes of ``CONTROL``,
``WD_CONTROL``, ``WD_STARTUP``, ``WD_TIMEOUT`` and ``WD_KICK`` (with the key) and from the
event domain resets, each taken 500 ns after its effect on the bus. A window or timeout
of ``T`` ms loaded at ``t`` runs out between ``t + (T - 1)`` and ``t + T`` ms. The heartbeat
surely runs 1.05 ms after ``forward`` is set and surely stops 16 ms after it clears, and
a kick in between is refused as undecided. Each expiry in the upgrade image gives a
window for one ``prog_n`` pulse, widened by 2 us each side, and the relay levels follow
from the states with 2 us around each change.

Register sweep
--------------

``model/refmodel/regmap.py`` holds every register of :doc:`interface` with its fields,
access codes and reset values, typed from the tables, and ``model/refmodel/registers.py``
plans the sweep from it. The model's own tests compare the map with the tables of the
interface document, so a field that one of them changes and the other does not fails.
Fields whose value moves at idle (``HEARTBEAT``, ``SWEEP_POSITION``, ``SWEEP_PERIODS``,
``WD_STATUS`` bits 5 and 31:16) are read against a range. ``LINK``, ``PORT_STATUS`` bits
11:8 and 19:16 are read with the links up and the transmit FIFOs empty. ``HEARTBEAT``
bits 31:16 count firmware kicks, which :doc:`spec_slowpath` (Learn procedure) fixes at
one per core as its main loop starts and one every 2^21 ``core_clk`` cycles after that.
The sweep expects four kicks for every kick time that has surely passed and allows four
for every one that may have passed, taking the first between 87 and 98 us after time
zero (92.7 us in ``qspi_registers`` at commit cacd526). It therefore reads zero before
the cores start and exactly four from 98 us to 42 ms with the firmware, and zero with
the stand-in. A case whose cores or event domain are reset before its sweep ends is
refused, because their kicks start again.

.. list-table::
   :header-rows: 1

   * - Group
     - Accesses
   * - ``reset``
     - every register read once before the configuration
   * - ``codes``
     - every register with a writable field written with 0xFFFFFFFF, 0xA5A5A5A5 and
       0x5A5A5A5A, each read back, then its reset value written back. A read-only
       register takes 0xFFFFFFFF only. RW fields take the pattern (``TICK_SHIFT``
       clamped, ``AGE_LIMIT`` 0 stored as 1, ``MDIO_DIVIDER`` below 4 stored as 4), RO
       fields keep their value, W1C fields clear, and WO, WC and W1P fields read zero.
       ``EGRESS_LIMIT`` takes 64, 42, 21 and 1, and ``CONTROL`` never a soft reset bit.
       ``STATS_CONTROL`` is read while its clear runs and 20 us later. ``MDIO_COMMAND``
       is left to the ``mdio`` case, because each write starts a frame.
   * - ``actions``
     - action words 0, 1, 1365, 2730 and 4095, high word first, read low word first,
       with two patterns and zero
   * - ``profiles``
     - profiles 1, 32 and 63 committed with two patterns and zero, and profile 0, which
       reads zero
   * - ``counters``
     - counters 0, 19, 131 and 511, a write of ``FRAMES_LO`` ignored, all four words zero
   * - ``unlisted``
     - 24 offsets that no table lists, in every block but ``RB_ACTION`` (which is all
       action words) and ``RB_SLOW``, written with ones and read as zero with status 0x1
   * - ``no_block``
     - 0x15000, 0x1FFFC, 0x40000 and 0xFC0000 read with status 0x3 and data zero,
       ``BUS_ERROR`` bit 1 and ``BUS_ERROR_ADDR`` read and cleared, and one write
   * - ``subscribers``
     - only where a case names it: the subscriber registers join ``reset`` and ``codes``,
       and subscribers 0, 1, 2,730 and 4,095 are committed with two patterns and zero
       and read back, and the binding of the sample actions written and read back; in the
       golden image every one of them reads zero

The sweep leaves out ``RB_SLOW`` and ``RB_FIRMWARE``, because a write there would reset
the cores or rewrite the image that the case runs on. The slow-path unit testbench
checks those registers (``register_reset_values``, ``register_unlisted``,
``fw_config_rw``).

Test plan
---------

The CI cases each run their traffic within 400 us, except the hand-off sweeps (one
frame every 12.8 us, 1.3 and 1.5 ms) and ``line_rate_deadline`` (800 us, which its
backlog needs to pass 30 us), and the firmware cases start their new flows after the
cores' start-up (about 85 us). The final counter reads follow
(about 420 reads of 2,280 ns), which adds about 0.96 ms of simulated time to every
case. ``python3 tests/refmodel/run_tests.py`` runs the model's own tests. The cases
made of long regular lists (the hand-off sweeps, ``transmit_start`` and
``line_rate_deadline``) are written by ``tools/sweep_cases.py``, so a change to one of
them is made there.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checked exactly
   * - ``smoke``
     - a few frames of sixteen flows, every VLAN operation, pop and replace on an
       untagged frame, DSCP and TTL, an expiring TTL, drop verdict, default actions,
       fragment and ICMP keys, a total length that ends inside the transport ports, and
       ports past the 64-byte header window
     - frames, counters, latency, the expired frames detour with reason punt and are
       consumed
   * - ``line_rate_short``
     - 200 frames of 64 bytes at line rate on each port, two interleaved flows a port
     - no loss, counters, latency
   * - ``fcs_length_errors``
     - bad FCS, runt and oversize frames among good ones, IPv4 version 6, IHL 4, total
       length beyond the frame, IPv4 options
     - error counters, good frames pass
   * - ``learn``
     - five new flows learned by the firmware, three rules and the port defaults,
       held followers, ARP requests for the gateway address (one tagged) and for
       another address, management frames
     - frames, actions, placement, one detour per flow, replies, counters, learn
       latency median and 99th percentile against 8 and 20 us
   * - ``freeze_relocate``
     - two new flows whose four candidates are preloaded full, the occupant of
       candidate 0 at 90% of 64-byte line rate under a meter
     - the occupant moved under a freeze with its frames in order and its meter counts,
       every flow still in the table
   * - ``learn_duplicate``
     - cores 1 to 3 held in ``CORE_RESET``, core 0 reset during the first learn of a
       new flow, cores 1 to 3 released
     - the detour and its follower dropped, the flow learned once more with the same
       action
   * - ``reset_core_reload``
     - new flows every 2 us at 90% load, ``CORE_RESET`` with live detours, 24 words of
       each core's image written again and read back, new flows after the restart
     - detours held across the reset dropped, later flows learned, counters
   * - ``reset_core_clk``
     - a ``core_clk`` reset while a core learns a new line-rate flow
     - the detour and its follower dropped, the firmware started again, the flow
       learned after the restart
   * - ``hold_retire_learn``
     - 24 new 64-byte flows at line rate, six a port in turn
     - exactly one detour per flow, the re-injection from 12 cycles before to 13
       cycles after the word-0 write completes, learn latency against 8 and 20 us
   * - ``ageing_sweep``
     - ``TICK_SHIFT`` 12 and ``AGE_LIMIT`` 1, entries 300 to 340 visited between 159
       and 179 us: an idle flow at the limit, an active flow, a flow below the limit, an
       entry leaving quarantine and one staying in it, with new flows on both sides of
       the visits
     - the idle flow invalidated and learned again into its next candidate, the others
       kept, a learn uses the freed entry only after its visit
   * - ``quarantine``
     - eight idle flows at ``AGE_LIMIT`` 1 start a 64-byte line-rate burst 4 to 0.5 us
       before the sweep visits their entries
     - every frame forwarded with its action whether the flow was kept or learned
       again, at least one write-back lands in quarantine, no entry made valid while in
       quarantine
   * - ``slow_stall_arp``
     - 1,522-byte line rate with new flows on ports 0 and 2, all cores held in
       ``CORE_RESET`` for 150 us, two ARP requests for the gateway on every port
     - every reply originated and sent or dropped as egress late, resources idle
   * - ``hold_window``
     - a new flow at 64-byte line rate and one at 1,518 bytes, each with a 20 us learn
     - held frames pass in order, later ones drop as hold window, the re-injected
       1,518-byte frame drops as egress late
   * - ``pair_isolation``
     - VLAN push on 64-byte frames at line rate from port 0, line rate on ports 1 to 3
     - ports 2 and 3 and egress 0 lose nothing and meet latency, port 1 keeps line rate
   * - ``drift``
     - ports 0 and 2 at +1%, ports 1 and 3 at -1%, line rate on all
     - no loss and latency on egress ports 0 and 2, bounds on 1 and 3
   * - ``event_reset``
     - an event domain reset in mid-traffic, reconfiguration, a read as it ends
     - no duplicate or corrupt good frame, order, frames after it pass
   * - ``reset_event_tx``
     - an event domain reset while 1,522-byte frames at line rate fill the wires of
       ports 1 and 3, reconfiguration, a read as it ends
     - ``ST_TX_ABORT`` of ports 1 and 3 read as exactly 1, order, frames after it pass
   * - ``sram_reset``
     - an SRAM domain reset in mid-traffic, a read as it ends
     - conservation, order, frames after it pass
   * - ``rx_clock_stop``
     - receive clock of port 0 stopped mid-frame for 40 us
     - pair 2 and 3 exactly with latency, port 0 resumes, link-down drops
   * - ``handoff_link_down``
     - single 64-byte frames from port 1 to port 0, each followed by a 3 us stop of
       port 0's receive clock 700 to 2,604 ns after its first bit, in 16 ns steps
     - each frame leaves or is counted as link down of port 0 with its bytes, both
       happen in the sweep, every cell free and no event entry in use at the end
   * - ``handoff_tx_disable``
     - as ``handoff_link_down``, with a ``PORT_ENABLE`` write that clears bit 8 with
       its request edge 1,660 to 3,260 ns after each frame's first bit, in 16 ns steps,
       and sets it again 6 us after the frame
     - as ``handoff_link_down``
   * - ``transmit_start``
     - single frames of 1,200 to 1,518 bytes through the idle port 1, 40 us apart,
       ``EGRESS_BACKLOG[1]`` read every 2.3 us
     - the wire within ``B`` and 0.9 us of every read that finds ``B`` above zero
   * - ``line_rate_deadline``
     - ports 0 and 2 at line rate for 800 us, nine frames in ten of 64 bytes and the
       others 65 to 1,518 bytes, a VLAN push on port 0's frames only
     - every frame that leaves the oversubscribed port 1 within 30 us, port 3 without
       loss, latency drop or late frame
   * - ``meter_colors``
     - 450 frames of 64 bytes at line rate through a meter at half line rate (65.5 us
       tick, 32-byte units, PIR 128 and CIR 64 units a tick), with and without red drop
     - color counts within their phase range, meter drops equal red
   * - ``reinject_default_meter``
     - a flow of profile 1 (1-byte units, CIR 40, PIR 80, CBS 600, PBS 900, 65.5 us
       tick) preloaded at entry 0, 100-byte frames every 1.5 us, and 12 new flows of the
       pair whose two frames each the stand-in re-injects with ``LR_STATUS`` DEFAULT,
       action 7 (VLAN push, no profile) and ``LR_ENTRY`` 0 (both images)
     - the meter word of entry 0 read and written once by each frame of the flow and
       by nothing else, in turn, color counts within their phase range
   * - ``equal_first_hash``
     - three flows with equal first candidate indices, in candidates 0 and 2 and one
       learned into candidate 1
     - each hits with its own action
   * - ``entry_widths``
     - all-ones addresses and ports with protocol 132, all-ones addresses with protocol
       255 learned, action 4095 with profile 63
     - both hit with action 4095
   * - ``signature_collision``
     - two flows preloaded above a lower candidate that holds another flow with the
       same index, function number and signature, under functions 0 and 1
     - the shadowed flows miss and detour on every frame, their partners hit

The management cases follow. They check the status and value of every read they make.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checked exactly
   * - ``mdio``
     - PHYs 0 to 3 answering 300 ns after ``mdc`` rises: a read, a write while it runs,
       a write and its read back, a read of absent PHY 17, a write of 0x8001 and its
       read back, with light traffic
     - frames at the PHY model, busy during a frame, the ignored write, the data of each
       read, ``mdc`` high and low times, setup and hold, preamble and turnaround
   * - ``qspi_registers``
     - the register sweep (about 800 accesses), receive enable and ``PORT_STATUS``, a
       read during a 3 us ``event_clk`` reset, a read and a write starting 60 ns after it
       ends, a soft reset through ``CONTROL``, a 6.5 us silence with a timed-out read and
       write, a refused write and a refused read
     - every read of the sweep, status 0xF and data 0xFFFFFFFF during the reset, status
       0x3 on a timeout, 0x4 on a refusal, ``BUS_ERROR`` 0x5 and its address, the
       registers back at reset and the watchdog's kept, the relay in bypass
   * - ``ecc_inject``
     - five injections into the first word of a 64-byte frame: one data bit and check
       bit 7 of the low half, one bit in each half, two bits of the low half, a data bit
       and check bit 7 of the high half
     - three corrected frames sent unchanged, two bad-FCS frames, ``ST_ECC_CORRECTED``
       and ``ST_DROP_ECC``, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``, ``ECC_LAST`` and
       ``ERROR_FLAGS`` bit 3 after each, ``ECC_INJECT`` cleared
   * - ``link_ecc``
     - two bits of the first link of a 300-byte frame inverted through ``LINK_MASK``
       with light traffic on ports 0 and 2, an ``event_clk`` reset, then two bits of the
       first free-list entry through ``FREE_MASK``, read at about the 1,535th cell under
       72-byte frames at 95% of line rate on all ports
     - the victim leaves with its length and a bad FCS on port 1 and no other frame
       leaves with wrong data, ``ST_DROP_ECC``, frames after each fault dropped as
       ``ST_DROP_NO_CELL``, ``BUFFER_STATUS``, ``ERROR_FLAGS`` bit 0,
       ``LINK_UNCORRECTABLE``, ``FREE_STOPPED``, the victim's five cells kept by port 0,
       the fault cleared by the reset, one cell lost to the broken free-list entry, and
       no cell handed out or freed twice (buffer monitor)
   * - ``watchdog_fallback``
     - upgrade image without ``forward``: a 2 ms start-up window entered again through
       ``WD_CONTROL``, a kick without heartbeat; then ``forward``, a 2 ms timeout, two
       kicks and none after
     - both ``prog_n`` pulses in their windows at 1.28 us, the relay in bypass until the
       first kick, inline until the timeout, and in bypass after it, ``WD_STATUS`` at each
       step
   * - ``watchdog_golden``
     - the same in the golden image
     - no ``prog_n`` pulse, the same relay levels and ``WD_STATUS``
   * - ``watchdog_heartbeat`` (release)
     - upgrade image with ``forward`` and a 60 s timeout, made alive by a kick at
       1.5 ms, ``forward`` cleared at 3 ms, a kick after the expiry
     - the expiry 15 to 16 ms after the last heartbeat change, one ``prog_n`` pulse of
       1.28 us in the model's window, the relay in bypass from the write of
       ``forward``, ``WD_STATUS`` alive 13.5 ms after it and expired after the expiry,
       and the late kick refused
   * - ``watchdog_heartbeat_golden`` (release)
     - the same in the golden image, then ``forward`` set again and a kick
     - the same expiry without a ``prog_n`` pulse, the relay in bypass until the new
       kick and inline after it, the expired flag kept

The 10 s start-up window after configuration is not waited for. Its value is read in the
sweep, and the cases shorten the window through ``WD_STARTUP`` and a new start through
``WD_CONTROL``, which the table allows. The expiry 15 to 16 ms after the heartbeat stops
is run only in the release cases ``watchdog_heartbeat`` and
``watchdog_heartbeat_golden``.

``line_rate_full`` (10 ms on all ports) and ``drift_full`` (+100 and -100 ppm for 10 ms)
are release-only, and so are ``upgrade_line_rate`` (the same on the upgrade image with
every flow on a subscriber), ``learn_100k_upgrade``, ``learn_100k`` and ``learn_100k_85`` (20 ms of 64-byte line
rate over a table preloaded to 71% and 85% fill, 50,000 new flows a second),
``learn_100k_90`` (5 ms at 90%), ``learn_65k`` (65,000 new flows a second at 71%),
``latency_1522`` and ``latency_mix`` (10 ms of 1,522-byte frames, and of 64, 594 and
1,518-byte frames in 7:4:1, with learning under way) and ``reset_core_reload_full``
(the whole image of every core rewritten under ``CORE_RESET`` at 90% load, 11.8 ms of
register writes, so the detours queued meanwhile time out), and so are
``watchdog_heartbeat`` and ``watchdog_heartbeat_golden`` (about 20 ms each).

The cases of the upgrade image check the second policing pass from outside:

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
     - Does not check
   * - ``hier_metering``
     - subscriber counters, colour statistics, ``ST_DROP_SUBSCRIBER_RED`` and
       ``ST_DROP_METER_RED`` per port, forwarded frames per flow, the two subscriber
       relations, red drop set and clear at both levels, yellow and red inputs, an
       unbound flow
     - the colour of each frame (the bounds are totals over the runs), a frame whose tick
       lies behind ``ts``, which the runs rarely make (a model without the late rule
       still passes on the recorded run), and the subscriber sweep
   * - ``rebind_subscriber``, ``rebind_default``
     - per-flow order through a binding removed and given back, the switch cleared and
       set, and re-injections with ``LR_STATUS`` DEFAULT, all under load; the counts
       on either side of each change
     - an overtake itself: the second queue never holds a frame longer than a detour
       takes, so a DEFAULT event that skipped it would still leave in order. The
       reservation of the rewrite slot is checked only through the idle registers at the
       end and the scheduler's own assertions
   * - ``upgrade_line_rate_short``, ``upgrade_line_rate``
     - latency of every frame at line rate, back-off drops, tracker table load and
       ``TRACKER_STALLS``, subscriber counters
     - the reversed completion order, which the top level cannot force
       (``tracker_load`` drives it)
   * - ``upgrade_slow_stall``
     - no deadlock with the slow path held, conservation per port, the reservation
       counters and the second policing fill back at zero, the peak second fill non-zero
     - ingress back-off: twelve new flows within the slot and hold limits do not fill the
       event store, so the admission drops stay zero
   * - ``upgrade_reset_*``
     - each domain reset alone in traffic with a register access right after it,
       ``SUB_CONTROL`` cleared only by the ``event_clk`` reset, tables and counters kept,
       the restart pass, a commit cut by a ``qspi`` reset never issued
     - a reset between a subscriber's read and its write-back, and the write gate of the
       kept RAMs (subscriber policer unit test); the statistics counters after an
       ``event_clk`` or ``tx_clk`` reset, as in the golden cases

On the recorded runs the comparison fails, with expectations from a model changed in one
place, for a colour-blind subscriber meter, an ignored subscriber red drop, a subscriber
``cir_inc`` 10% higher or ``pir_inc`` 10% lower (``hier_metering``), a ``cbs`` 5% lower
(``upgrade_reset_qspi``), a counter start 3 us later, switch or binding changes in traffic
ignored (``rebind_subscriber``), no restart pass or counters cleared by the reset
(``upgrade_reset_event``), a cut commit that lands (``upgrade_reset_qspi``) and a tracker
limit of 9% (``upgrade_line_rate_short``). It does not fail for a meter that refills late
frames. Without the calibrated counter start the bounds were about 17% wide at four ticks
and a rate 10% off passed.

A fully all-ones key cannot come from a frame, because protocol 255
takes zero transport ports, so it is covered by the model's own key recovery test.

The model's own tests check the incremental checksum against full recomputation on
random headers and on the example of RFC 1624 (Computation of the Internet Checksum via
Incremental Update, section 4), key recovery from the index, function, signature and
``b`` for random keys under all four functions, the rotation of every key bit into the
index, that a key with an equal candidate index never hits, that a lookup stops at the
first signature match, that a learn stays below a signature match or fails, the colors
of a worked example for the RFC 2698 marker and for the policer's tick marker, the class
and key of every frame class with the transport port limits, the VLAN and header edits,
that an expiring TTL detours with reason punt, that every
allowed outcome of every frame of every CI case accounts for the frame exactly once, and
that the comparator passes an ideal run and any mix of allowed outcomes, and fails on
each of ten planted faults in the observed file and on a missing stimulus file.

Open points
-----------

Whether the statistics survive an event domain reset is not specified, so those cases
do not check counters. The model does not follow the firmware's search order, so the
placement of a learn that moves flows is checked only through the learned table. It
follows only the first sweep visit of an entry, and a lookup within 3 us of a visit to
its entry is allowed only with ``sweep_race``, whose outcomes are then loose. Latency is not checked for a fast-path frame that may also be
dropped, which is the case for the frames of an oversubscribed egress port and around
resets and clock stops.

Buffer monitor
--------------

``tb/top/buffer_monitor.v`` follows every cell of the packet buffer in every case. It
takes an allocation from the grants of the cell manager and a free from the cells it
returns to the free list, and writes an ``err`` record when a cell is handed out while
allocated or returned while free. An ``event_clk`` reset frees every cell. The netlist
runs leave it out (``TB_NO_BUFFER_MONITOR``), because the names it reads are not kept.

Slow-path monitor
-----------------

With the real slow path, ``tb/top/slow_path_monitor.v`` writes the slow-path records
of the observed file and checks four rules. When the shell releases a core's claims
(``release_fire``), no live miss slot of the scheduler's hold table may hold the key
that the released entry now stores (index, function and signature of word 0 in the SRAM
model), as the claims rule of :doc:`spec_slowpath` requires. No write may make an entry
valid while its word 0 holds a quarantine count, which only the sweep counts down
(:doc:`spec_flow`, Quarantine). No verdict may be taken for a detour more than
``DETOUR_TIMEOUT`` plus 5 us after its miss, because the scheduler drops a detour that
stays open that long (:doc:`spec_scheduler`, Detours). At the end no core may have
halted. With ``+sp_trace`` it prints every command the shell takes from a core. With
``+sp_profile`` (``run_cases.py --plusarg sp_profile``) it writes ``profile.txt``: each
core's commands as the shell takes them, with the cycles each waited at the head of the
command FIFO, the freeze requests, acknowledgements and thaws, claims, learn-port
requests and answers, verdicts and releases, and every core retirement that comes six
or more ``core_clk`` cycles after the previous one while the core holds a detour or a
freeze (``+sp_profile_gap=<n>`` sets the gap, 1 logs every retirement).
``tb/top/learn_profile.py <case folder>`` folds the file into the phases of each learn
by latency bin and prints the command timeline of chosen learns.
``tb/top/run_cases.py --plant NAME`` builds the simulation from a copy of the RTL with
one planted fault, to show that a check of the testbench fails:

.. list-table::
   :header-rows: 1

   * - Plant
     - Fault
     - Caught by
   * - ``claim_hold``
     - ``CLAIM_HOLD`` 4 instead of 512
     - the claim-release assertion in ``freeze_relocate``
   * - ``quarantine_zero``
     - the sweep invalidates with quarantine count 0
     - the placement check of ``ageing_sweep``
   * - ``core_halt``
     - the firmware executes ``EBREAK`` after its first detour (image from a copy of
       ``fw/``)
     - the halted-core check at the end of ``learn``
   * - ``quarantine_free``
     - the firmware takes an invalid word 0 as free, whatever its count (an image built
       from a copy of ``fw/``)
     - the quarantine rule in ``ageing_sweep`` and ``quarantine``, and the placement
       check of ``ageing_sweep``
   * - ``no_first_kick``
     - the firmware sends no ``KICK`` as its main loop starts (an image built from a
       copy of ``fw/``)
     - the ``HEARTBEAT`` kick count of the sweep in ``qspi_registers``
   * - ``heartbeat_ticks``
     - the watchdog's heartbeat limit 15 ticks instead of 16
     - the heartbeat expiry rule in ``watchdog_heartbeat`` (the expiry lies in the
       model's window but 14.9 ms after the last change)
   * - ``link_follow``
     - the egress editor follows a link entry read with an uncorrectable error
     - the buffer monitor, the frame bytes, the bad-FCS count and ``FREE_CELLS`` in
       ``link_ecc``

Core unit testbench
-------------------

``tb_rv_core`` runs ``loge_rv_core`` alone against the instruction-set model in
``tools/rv_iss.py``. The model executes RV32I as the unprivileged specification
(version 20191213, chapter 2) defines it, with the halts, the address map and the
port conventions of :doc:`spec_slowpath` (Cores). It also contains the assembler that
builds every test program, so no outside toolchain is needed. Its encodings were
compared once with those of the GNU assembler on 400 random instructions and 17
``li`` values and were identical.

Each program is assembled and run in the model first. The model's results go into one
file, which the testbench reads: the instruction words, the retirement trace (address,
destination register and value written for every retired instruction), the sequence
of I/O accesses, the halt cause and address, and the data RAM words that differ from
their initial contents. The testbench resets the core, loads the program, runs it to
the halt and 20 cycles beyond, and compares.

.. code-block:: text

   tb/unit/rv_core/rv_programs.py --directed tests/cases/rv_core/directed.s \
       --seed 1 --count 600 --out build/unit/rv_core/programs.txt
   vvp -n sim.vvp +programs=<file> +stall_seed=<n> [+verbose]

The testbench prints ``FAIL <program>: <first difference>`` for each failing program,
every difference with ``+verbose``, and closes with ``N passed, N failed``. A missing,
truncated or empty programs file fails as ``programs_file``.

Memory models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Instruction RAM
     - 2,048 words, answers ``imem_addr`` in the next cycle, zero (illegal) past the
       program
   * - Data RAM
     - 1,024 words, always ready, writes the enabled byte lanes, returns a load's word
       in the next cycle and a random word in every other cycle. Word ``i`` starts as
       ``mix32(seed * 0x9E3779B1 + i)`` with the program's own seed.
   * - I/O region
     - ``dmem_ready`` low for a random number of cycles before each access is taken
       (none for 35% of accesses, 1 to 3 for 40%, 4 to 10 for 20%, 11 to 30 for 5%),
       drawn from ``+stall_seed``. Load ``n`` of a program at address ``a`` returns
       ``mix32(((a & 0x1FF) << 20 | n) ^ 0x5A5A5A5A)``, where ``n`` counts loads and
       stores. Stores are recorded.

``mix32`` is the same 32-bit finalizer in both the model and the testbench. Because a
stall only delays an access, the expected results do not depend on the stall seed.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - trace
     - a retirement differs from the model's in address, ``retire_rd`` or
       ``retire_wdata`` (zero when nothing is written, writes to ``x0`` included), or
       one is missing or extra
   * - halt
     - ``halted`` does not rise within 60 cycles per expected retirement plus 2,000,
       rises before every earlier instruction has retired, or ``halt_cause`` or
       ``halt_pc`` differ from the model or change after the halt
   * - after the halt
     - any retirement or data access in the 20 cycles after ``halted`` rises
   * - I/O accesses
     - the sequence of I/O loads and stores (address, direction, store data) differs,
       a store's byte enables are not all set, or the address is not word aligned
   * - data RAM
     - any of the 1,024 words differs from the model at the end
   * - port rules
     - a load with byte enables set, a store with byte enables other than one byte, an
       aligned half-word or a word, an access presented outside both regions or at an
       unaligned I/O address, a request that changes or is withdrawn while
       ``dmem_ready`` is low, or ``retire_valid``, ``dmem_valid`` or ``halted`` unknown

Programs
~~~~~~~~

The 90 directed programs in ``tests/cases/rv_core/directed.s`` execute every RV32I
instruction with corner operands, sign and zero extension of every load at every byte
offset, store byte lanes, load-use, store-then-load, a branch right after a load, a
jump through a loaded address, loads, stores, I/O loads and halting words in the
shadow of taken branches and jumps, a halt right after an I/O access or a load-use, ``JALR`` with ``rd`` equal to ``rs1`` and with bit 0 of
the target set, writes to ``x0`` (a load into ``x0`` from the I/O region still counts as
an access), ``FENCE``, ``FENCE.TSO`` and ``FENCE.I`` with nonzero ``rd`` and ``rs1`` as
no-ops, and one program per halt: misaligned loads and stores at every offset,
misaligned jump and taken-branch targets, a not-taken branch to a misaligned target,
accesses outside the map, byte and half-word accesses to the I/O region, fetches past
0x1FFC, ``ECALL``, ``EBREAK`` and 31 illegal words (all zeros, all ones, M and RV64
encodings, bad ``funct3`` or ``funct7`` in every format, CSR instructions, ``MRET``,
``WFI``, ``ECALL`` and ``EBREAK`` with nonzero fields, compressed and 48-bit patterns,
custom, AMO and floating-point opcodes). A program gives its hand-computed results in
``.expect`` lines (register values, data RAM words, halt cause and label), and the
program generator stops with an error when the model does not reach them.

The random programs of seed 1 (600 in CI) first write every register with a corner
value (0, 1, -1, 0x80000000, 0x7FFFFFFF, shift amounts 31, 32 and 0xFFFFFFE1, and
others) or a random word, because the core does not reset its registers. They then mix
register and immediate arithmetic, shifts by 0, 1, 16 and 31, ``LUI`` and ``AUIPC``,
data RAM accesses of every width in groups around one base address (including the
first and last words of the RAM), I/O word loads and stores, forward branches and
jumps, ``JALR`` through ``AUIPC`` with and without bit 0 set, counted loops with
backward branches and calls to subroutines that return through ``JALR`` in four ways.
Sources are drawn from the last four destinations 45% of the time, so most values
are forwarded. Three programs in ten carry one planted halt (misaligned access,
I/O width, outside the map, misaligned jump or branch target, fetch outside the
instruction RAM, illegal word or ``ECALL``), placed at the top level or in a loop body
or subroutine. The others end with ``EBREAK``.

With seed 1 the 690 programs retire 109,470 instructions and halt with cause 1 in 62,
cause 2 in 36, cause 3 in 165, cause 4 in 70, cause 5 in 16 and cause 6 in 341 programs.
The test takes about 45 s.

Planted faults
~~~~~~~~~~~~~~

``tb/unit/rv_core/plant_faults.py`` makes copies of the core with one fault each and
runs the full program set on every copy (about 7 minutes, outside CI). Faults inside the
core are substitutions by text pattern. Faults at the ports wrap the core in a module
that changes one signal. Every check above failed on at least one of them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing programs (directed, random)
   * - ``SRA`` and ``SRAI`` shift logically
     - 2 (``alu_register``, ``shift_immediate``), 167
   * - byte loads zero-extended
     - 1 (``load_extend``), 376
   * - half-word loads zero-extended
     - 1 (``load_extend``), 398
   * - ``ECALL`` reported as cause 6
     - 2 (``ecall``, ``load_use_then_halt``), 14
   * - ``ECALL`` not decoded
     - 2 (``ecall``, ``load_use_then_halt``), 14
   * - misaligned jump target check removed
     - 4 (``jal_misaligned`` and three others), 32
   * - byte enables set on loads
     - 9, 584
   * - word stores with byte enables 1011
     - 13, 542
   * - byte stores also write the next lane
     - 2 (``store_lanes``, ``hazards``), 282
   * - I/O store data bit 7 inverted
     - 2 (``io_words``, ``io_then_halt``), 432
   * - I/O stores with byte enables 0111
     - 2 (``io_words``, ``io_then_halt``), 432
   * - I/O load data bit 16 inverted
     - 3 (``io_words`` and two others), 453
   * - request withdrawn after one stalled cycle
     - 2 (``io_words``, ``io_load_then_fault``), 471
   * - some data RAM loads presented 4 KB higher
     - 0, 3
   * - a retirement pulse 5 cycles after the halt
     - 90, 600
   * - ``halted`` raised after 200 retirements
     - 0, 240
   * - ``halted`` never raised for ``EBREAK``
     - 16, 325
   * - ``halt_pc`` cleared 3 cycles into an illegal-instruction halt
     - 33, 29
   * - ``retire_valid``, ``dmem_valid`` or ``halted`` unknown in some cycles
     - 1, 8 and 13 directed, 600, 522 and 600 random

Not checked
~~~~~~~~~~~

Cycle timing is not checked, only the order and content of retirements and accesses.
The testbench does not look at ``imem_addr`` beyond answering it, so fetches that are
later discarded are free. Registers are never observed directly, so a value left in a
register at the halt is checked only where a later instruction uses it, and the
contents of unreset registers are never observed because every program writes before it
reads. The core is reset only between programs, never in the middle of one. Load
addresses bits 1:0 and store data on disabled byte lanes are not checked. The I/O model
is a stand-in for the local registers and command FIFO, with no waiting on an empty
mailbox beyond the random stalls. Branch and jump offsets stay within the 8 KB
instruction RAM, so the widest ``JAL`` offsets are covered only by the encoder check.

Frame-path stress testbench
---------------------------

``tb/unit/frame_stress`` runs ``loge_frame_path`` with 120 frames on each port at line
rate, a third of them up to 1,518 bytes and the others 60 to 99 bytes, each port's
frames leaving on its neighbour. It checks every byte and length on the transmit side
and that all 1,536 cells are free at the end. Beside this traffic the testbench takes
eight slow-path cells at a time and frees them back to back through ``sp_free``, as
the shell does after a refused ``ORIGINATE`` or a core reset, and each free must be
taken by the fifth cycle in which it is presented (:doc:`spec_slowpath`, Buffer
window). The editors free a cell at most once per cell streamed, which does not stress
that bound, so at the end the testbench also holds egress 0's single-free request up
for twelve grants while one more slow-path free waits.

Transmit reset-phase testbench
------------------------------

``tb/unit/mac_reset_phase`` runs one ``loge_port_mac`` with ``event_clk`` 125 ppm slow
against ``tx_clk``, so that the phase between them drifts through a whole period. An
``event_clk`` writer keeps the transmit FIFO full with numbered frames, some of them
with a requested bad FCS and some that start on an empty FIFO and pause after 64 bytes,
which ends them in an underrun. Into this traffic the testbench asserts 328 resets of
640 ns or 1 us, a third each of ``tx_rst_n`` alone, ``rst_n`` alone and both together.
They are placed at 24 phases across the ``tx_clk`` period in mid-frame and in the gap,
and cycle by cycle around a frame end, the next frame start, an underrun and a word
read. Through an ``event_clk`` reset the writer drops its frame, as the egress editor
does, and through a ``tx_clk`` reset alone it goes on writing, so its remainder is
dropped by the hunt. Every check prints one line, and a check that never ran fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``edge_<net>`` (eight)
     - ``mac_start``, ``mac_end``, ``mac_abort``, ``tx_rd_valid``, ``tx_rd_ready``,
       ``tx_rd_data``, ``tx_en`` and ``tx_byte`` change only at a rising edge of
       ``tx_clk``
   * - ``stop_edge``, ``stopped_in_reset``, ``fifo_read_cleared``
     - ``tx_en`` falls by the third ``tx_clk`` edge after the assertion, unless the frame
       ended first, and from that edge to the release neither the MAC nor the FIFO's
       read side is active
   * - ``txf_ready_in_reset``
     - ``txf_ready`` is low while ``rst_n`` is, and from the fourth ``event_clk`` edge of
       a ``tx_clk`` reset
   * - ``wire_frames``, ``recovery``
     - every frame on the pins is whole with the requested FCS or cut with a bad one,
       carries the right data and is never sent twice, and every frame taken after a
       release is sent whole
   * - ``count_total``, ``count_split``, ``stat_records``, ``no_reset_counts``
     - in every episode the good, bad-FCS and abort counts add up to the frames whose
       first word was taken, the good and bad-FCS counts and bytes match the frames
       that reached the pins whole, an abort carries no bytes, and the episodes without
       a reset count exactly
   * - ``trigger``, ``traffic_drains``, ``coverage``, ``testbench_crc``
     - the testbench itself: every reset found its moment, the traffic drained, each
       moment was met often enough, and the CRC of the decoder is right

On fe49571, where the MAC and the read side were cleared asynchronously, seven edge
checks, ``stop_edge`` and ``count_total`` failed. ``count_total`` lost an underrun frame
in 9 of the 328 episodes, each a reset of both domains within 34 ns after the abort.
``tb/unit/mac_reset_phase/mutants.py`` plants 13 faults, each of which a named check
must catch, and runs in ``make release`` only because it takes about 2.5 minutes on
seven cores.

The testbench models no metastability, so every synchronizer resolves on its first
edge, and a change that lands exactly on a ``tx_clk`` edge passes the edge checks. The
order of the statistics records, the receive side and other parameters than the
defaults are not checked.

Slow-path unit testbench
------------------------

``tb/unit/slow_path`` tests the slow-path shell and its four core tiles
(``loge_slow_path``, ``loge_sp_shell``, ``loge_sp_tile``) against :doc:`spec_slowpath`
without the RV32I core. Its ``test.json`` lists the RTL files one by one, so the tiles
instantiate the testbench's own ``loge_rv_core``, which has the ports of
:doc:`spec_slowpath` (Core ports). This core model reads ``CORE_ID`` as its first access
after every reset, in the first ``core_clk`` cycle, and then runs the loads, stores, waits,
instruction fetches and halts that the testbench queues for that core number. A load may
carry an expected value and a mask. Every reset of a core discards its queue.

The models in ``event_clk`` stand for the units around the slow path:

.. list-table::
   :header-rows: 1

   * - Port
     - Model
   * - ``sp_req_*``
     - offers queued detours with random gaps and keeps the expected mailbox record of
       each core, including the reference candidate indices and order bucket computed
       from :doc:`formats` (Flow table entry, Order bucket)
   * - ``sp_rsp_*``
     - takes verdicts with a random ``sp_rsp_ready`` and checks event, core, verdict and
       lookup result against the open detour and the core's script
   * - ``sp_freeze_*``, ``sp_thaw_*``
     - acknowledges a freeze after 0 to 23 cycles or when the test allows it, and logs
       thaws
   * - ``sp_orig_*``
     - takes originated frames with a random ``sp_orig_ready`` and logs the first cycle
       in which each one was presented
   * - learn port
     - a 512K x 36 word table, answers in request order 2 to 13 cycles after
       acceptance, at most 16 outstanding, a random ``learn_req_ready``, error answers
       for chosen addresses, and a hold on one chosen request or answer
   * - buffer window
     - a pool of 32 cells, a log of links, a 8,192-word buffer with random
       ``sp_buf_ready``, reads returned in order after 1 to 3 cycles with a chosen
       uncorrectable flag, and frees taken with a random ``sp_free_ready`` that must
       name a cell given out at least four cycles before, not yet freed and not in an
       originated chain
   * - register bus
     - one access at a time, ``rb_valid`` held until ``rb_ack``

Every learn request must match either a word-0 read of the open detour of the core
that it names or the next command-path request that the core's script has issued.
Monitors also check that no output changes while it waits for its ready, that
``rb_ack`` lasts one cycle and comes within 64 cycles, that no port is active while
``event_clk`` is in reset, and that ``sp_core_reset[c]`` is high from 6 cycles after the
core enters reset until 40 cycles after it leaves it. A detour may only be taken by a
core whose ``CORE_RESET`` bit is clear, whose ``core_clk`` domain has not been in reset
for more than 6 cycles, whose previous verdict has been taken and whose mailbox has
been read empty.

Runs
~~~~

The same testbench runs in three unit tests with different clocks and seeds. Each run
takes 0.5 to 0.8 ms of simulated time and about 20 s in Icarus.

.. list-table::
   :header-rows: 1

   * - Unit test
     - ``event_clk``
     - ``core_clk``
     - Seed
   * - ``slow_path``
     - 62.5 MHz
     - 50 MHz
     - 1
   * - ``slow_path_fast_core``
     - 62.5 MHz
     - 111 MHz
     - 7
   * - ``slow_path_odd_clock``
     - 62.5 MHz
     - 27 MHz
     - 23

Tests
~~~~~

Each test prints ``PASS`` or ``FAIL`` with its name and the run ends with the usual
count line.

.. list-table::
   :header-rows: 1

   * - Tests
     - Checked
   * - ``register_reset_values``, ``register_unlisted``, ``fw_config_rw``,
       ``fw_words_read_only``
     - reset values of every register, unlisted offsets read zero and ignore writes,
       ``FW_CONFIG`` read back, ``FW_WORDS`` not writable from the bus
   * - ``local_registers``, ``core_identity``
     - ``CORE_ID``, ``MBOX_LEVEL``, ``RESP_LEVEL``, ``CMD_SPACE``, ignored stores, and
       ``CYCLE`` advancing by the core cycles between two loads
   * - ``firmware_window_held``, ``firmware_window_running``,
       ``firmware_ram_core_side``
     - both RAM windows of a core held in reset, zero reads and ignored writes while it
       runs, the written words seen by its fetches and loads, byte and half-word stores
       read back through the window
   * - ``mailbox_event_reason``, ``mailbox_base_parse``, ``mailbox_indices``,
       ``mailbox_bucket``, ``mailbox_candidates``, ``mailbox_record``
     - 20 detours in batches of four (every reason on every core, all-zero and all-ones
       keys, error answers on chosen candidates), each of the 21 words
   * - ``prefetch_reads``, ``mailbox_partial``
     - four word-0 reads per detour at ``{index_f, 00}``, tagged with the core, each
       candidate's words taken after its answer, and with the first answer held
       ``MBOX_LEVEL`` at 13 and the core waiting at word 13
   * - ``detour_offer``, ``detour_after_verdict_taken``, ``detour_eligibility``
     - no detour to a core that holds one, whose verdict waits for ``sp_rsp_ready`` or
       whose mailbox still holds words
   * - ``verdict``
     - ``sp_rsp`` event, core, verdict and staged lookup result, ``VERDICT`` without a
       detour ignored
   * - ``learn_write``, ``learn_read``, ``learn_request_tags``, ``fence``
     - staged data and address of writes, read data and ``RESP_HI``, the error flag,
       ``FENCE`` answered after a held write with the error count since the previous one
   * - ``hash``, ``response_order``, ``response_limit``
     - ``HASH`` against the reference, responses of mixed commands in command order, a
       seventeenth read (and a read behind four ``BUF_READ``) held until a response is
       taken
   * - ``freeze``, ``thaw``, ``status_freeze``, ``freeze_after_reset``
     - ``FREEZE`` answered only after the acknowledgement, ``THAW`` once per freeze, none
       without one, two cores at once, and no thaw while a freeze of the same core is
       requested, also when a reset core's stale request is thawed with its next
       ``FREEZE`` waiting behind it
   * - ``claim``, ``claim_race``, ``claim_limit``, ``claim_reset``, ``release_timing``
     - grants and refusals across cores, one grant of four simultaneous claims, the
       eighth and ninth claim, release by a core reset, and the ``RELEASE`` timing below
   * - ``alloc``, ``alloc_wait``, ``link``, ``buf_write``, ``buf_read``,
       ``buf_read_error``
     - cell numbers, an ``ALLOC`` waiting on an empty pool and the commands behind it,
       links, word order and address of buffer writes and reads, the uncorrectable flag
       in ``RESP_HI`` bit 31 of all four words of a flagged read and of none of the
       following ``HASH`` and clean read
   * - ``cell_return``
     - cells taken with ``ALLOC`` by two cores, some linked, all returned once after the
       cores' reset and the pool whole again, and the cells of an originated chain and
       of an ``ORIGINATE`` presented before its core's reset never returned
   * - ``originate_base``, ``originate_order``, ``originate_arrival``
     - every base record field on chains of as many cells as the length needs (up to 32),
       ``ORIGINATE`` holding the next command until the scheduler takes the frame,
       ``BASE_ARRIVAL`` a fixed offset from the cycle in which the frame is first presented
   * - ``orig_chain``
     - presented with no cell freed: a chain of three whose first cell was linked twice,
       one cell of 64 bytes, and chains of eight and four cells that two cores link and
       originate at once
   * - ``orig_refused``, ``orig_errors``
     - refused, with every cell of the core freed and nothing presented: a cell left off
       the chain, two cells for 64 bytes, 65 bytes in two cells not linked, a loop, a head
       the core did not take, a link into a cell of another core (which keeps it) and one
       into a cell of an earlier frame. ``ORIG_ERRORS`` counts the seven and ignores writes
   * - ``config_read``, ``publish``, ``publish_kept``, ``kick``, ``unknown_offsets``
     - ``CONFIG_READ``, ``PUBLISH``, ``FW_WORDS`` kept through a core reset, one kick
       one-cycle pulse per ``KICK`` (also for four cores at once and three back to
       back), stores to offsets 0x78 to 0xFC reaching no port
   * - ``core_halt``, ``status_halt``
     - ``CORE_HALT`` and ``CORE_STATUS`` for four halt causes, cleared by a core reset
   * - ``core_reset_*``, ``first_cycle_after_core_reset``, ``core_reset_output``
     - a ``CORE_RESET`` in the middle of a detour with a staged verdict, a claim, a freeze,
       one answer in the response FIFO and two outstanding: status bits, the claim
       released at once, no detour offered, the held detour taken from the first cycle
       after the reset, a clean record, the old answers discarded and staging cleared
   * - ``core_domain_reset``, ``first_cycle_after_core_domain_reset``
     - the same for the ``core_clk`` domain reset with an answer arriving during it
   * - ``event_domain_reset``, ``first_cycle_after_event_reset``,
       ``quiet_in_event_reset``
     - an ``event_clk`` reset with a detour, a held read and a core in ``CORE_RESET``,
       a register read and a detour in the first cycle after it, and clean FIFOs on both
       sides after it while the ``core_clk`` domain reset stays high

``RELEASE`` timing is measured from outside. A second core issues a learn read that
the model holds at the port until a chosen cycle, then ``CLAIM`` of the released entry
and a second read. The claim is therefore decided between the acceptance of the two
reads, which lie 10 to 20 cycles apart. A refused claim puts the release after the
first read and a granted one before the second. The chosen cycle is swept from 30
cycles before to 1 cycle after 512 cycles past the later of the verdict handshake and
the answer of the core's write, once with each of the two last. The test fails unless
the resulting window contains cycle 512 or 513. On the current RTL the windows lie
between 504 and 520 cycles in the three runs, so a release that is early or late by
less than about seven cycles is not detected.

Planted faults
~~~~~~~~~~~~~~

``tb/unit/slow_path/plant_faults.py --rtl <folder>`` copies the slow-path sources,
plants one fault at a time and reports the named tests that newly fail. It is run by
hand, outside CI, and fails if a pattern is not found once or a fault is missed. Every
fault below was caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``CLAIM_HOLD`` 480
     - ``release_timing``
   * - ``sp_rsp_event`` off by one bit
     - ``verdict``
   * - ``learn_req_core`` of commands swapped
     - ``learn_write``, ``learn_read`` and nine more
   * - link successor taken from bits 25:15
     - ``link``
   * - ``firmware_kick`` never set, or set for offsets above ``KICK``
     - ``kick``, ``unknown_offsets``
   * - a ``KICK`` taken in the cycle after a pulse, so pulses merge
     - ``kick``
   * - the uncorrectable flag of a buffer read dropped, or set on every response after
       it
     - ``buf_read_error``
   * - cells of a reset core kept, or the cells of a presented ``ORIGINATE`` freed
     - ``cell_return``, ``orig_chain``
   * - an ``ORIGINATE`` presented while its core holds cells off the chain
     - ``orig_refused``
   * - the chain not followed past its head
     - ``orig_chain``, ``originate_base``
   * - a chain through a cell of another core accepted
     - ``orig_refused``
   * - a ``LINK`` taken while an ``ORIGINATE`` is walked
     - ``orig_chain``, ``originate_base``
   * - a refusal not counted
     - ``orig_errors``
   * - mailbox words 1 and 2 swapped
     - ``mailbox_base_parse``
   * - ``HASH`` giving four responses
     - ``hash``, ``response_order``
   * - ``CORE_ID`` of the tiles swapped in pairs
     - ``mailbox_event_reason``, ``detour_offer`` and 27 more
   * - ``CORE_RESET`` reset value 4
     - ``register_reset_values``
   * - claims kept through a core reset
     - ``claim_reset``, ``core_reset_claims``
   * - ``BASE_SLOT`` 1 and ``BASE_ORIGIN`` 0, or an arrival stamp depending on the length
     - ``originate_base``, ``originate_arrival``
   * - halves of a buffer word swapped
     - ``buf_write``, ``buf_read``
   * - an ``ALLOC`` answer off by one
     - ``alloc``, ``alloc_wait``
   * - an unlisted register reading 1, or the firmware window never acknowledged
     - ``register_unlisted``, ``register_bus``
   * - ``FW_WORDS[7]`` cleared while a core is in reset
     - ``publish_kept``
   * - candidate words 13 and 14 written before the first answer
     - ``prefetch_reads``, ``mailbox_partial``, ``mailbox_candidates``

``handshake_stable``, ``quiet_in_event_reset`` and ``first_cycle_after_core_reset``
have not been seen to fail, because no planted fault reaches them.

Not covered
~~~~~~~~~~~

The core model never executes instructions, so instruction fetch is checked only by
explicit fetches of words written through the window, and halts come from the script
rather than from an instruction. Misaligned and sub-word accesses to the I/O region
are not driven. The tiles read their initial RAM image from ``build/fw``, which the unit
test does not build, so the RAMs start unknown and no test depends on them. The
buffer model flags chosen words as uncorrectable, and the frame-path smoke test checks
that a two-bit error planted with ``ECC_INJECT`` reaches ``sp_buf_rerror``. Whether ``FENCE`` counts the word-0 reads of a detour is not specified,
so each ``FENCE`` test starts with a ``FENCE`` that clears the count.

Disagreements found with this testbench are listed in ``tests/known_misses.txt``.
The points below are not fixed by :doc:`spec_slowpath`, and the testbench only reports
what the RTL does:

* Whether "holds a freeze" in ``CORE_STATUS`` starts at the request or at the
  acknowledgement (the test checks after the acknowledgement and after the thaw).
* The origin of the event time in ``BASE_ARRIVAL`` (the RTL's count is 13 cycles
  behind the testbench's, which starts before the reset ends).
* The word that answers ``FREEZE``, a ``CLAIM`` of an entry the core already holds, and
  a ``RELEASE`` without a detour.
* Whether a detour may be given after the core's ``VERDICT`` but before the scheduler has
  taken it (the test requires the handshake first).
* :doc:`interface` lists ``FW_WORDS`` as RW and omits the halt and reset bits of
  ``CORE_STATUS``, and writes the RAM windows as ``0x8000c``, read here as
  ``0x8000 * c``.

Release runs
------------

Three runs outside CI check the release requirements on the testbench: line coverage,
the smoke case on the synthesized netlist and a four-state run after reset. ``make
release`` runs them after the CI checks and place and route, with the arguments of the
targets below, and writes each exit status and wall time to ``build/release/wall.txt``.
``make release-runs`` runs the three alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Fails when
   * - ``make coverage``
     - ``tools/coverage.py``: every CI case of the top-level testbench and the unit
       testbenches that pass in Verilator, built with ``--coverage-line``
     - a tool, build, case or coverage file fails, the top-level figure is under 90%,
       or an uncovered block has no reason
   * - ``make netlist-smoke``
     - ``tools/netlist_smoke.py``: ``smoke`` on the synthesized netlist in Verilator
     - a tool, synthesis or build fails, the simulation times out, or a comparator
       check or the latency limit fails
   * - ``make four-state``
     - ``run_cases.py --only smoke4state``: the RTL with the cores in Icarus Verilog,
       130 us of ``smoke``
     - ``relay_inline``, ``prog_n``, ``mdc``, ``phy_reset_n``, the RGMII transmit
       clocks and controls or an SRAM control output is X or Z from 1 us after the
       event, SRAM and transmit domains have left reset

Coverage
~~~~~~~~

A line counts when it carries a Verilator coverage point in a file of
``rtl/*/files.f``, and it is covered when any case reached a point on it. Lines in
``SYNTHESIS`` branches are never compiled and do not count. Verilator instruments no
continuous assignment, so a file of assignments only (``loge_secded_syndrome.v``,
``loge_slow_path.v``) has no line, and the tool lists such files. The RTL is built
with the firmware image of ``build/fw``, as in every top-level run.

``tools/uncovered.py`` lists every uncovered block of the top-level cases by unit
(``build/coverage/uncovered.txt``) and gives it a reason from
``tests/coverage_reasons.txt``. A rule there names a file, a reason group and a piece of
source text, and takes the uncovered block that holds that text, so a rule follows its
lines when they move. A block that no rule takes is listed as unexplained, and the
coverage run fails. A rule that takes no block is listed, because its lines are covered
now or its text has changed. Blocks that the unit testbenches reach are marked.

Netlist smoke
~~~~~~~~~~~~~

``tools/netlist_smoke.py`` synthesizes the RTL with the flow's script
(``flow/synth.ys``) and the firmware image, with a keep attribute on the ports of
``loge_slow_path``, its halt flags and the reset and MDIO enable nets of ``loge_top``,
so that these keep their names in the flattened netlist. ``tb/netlist/lower.ys`` then
replaces every LUT4, TRELLIS_FF, CCU2C, PFUMX, L6MUX21 and TRELLIS_DPR16X4 by the logic
of its model in the yosys share folder, gives the other nets short names and writes
one module. DP16KD, EHXPLLL, IDDRX1F, ODDRX1F and the pads stay cells and are
simulated by ``tb/netlist/ecp5_models.v``, whose models follow the simulation
branches of the RTL and are not checked against the device. The netlist is simulated
without delays in Verilator, two-state.

A generated ``loge_top`` wraps the netlist and gives the testbench the nets that it
reads by name. The slow-path monitor of the RTL runs reads state inside the shell and
the scheduler, so the netlist run uses ``tb/netlist/slow_path_monitor.v``, which writes
the same records from the slow-path ports and takes a detour's miss time at its
acceptance. Its claim-release and detour time-out checks are left out. Cases with a
reset, a bus silence, the stand-in or the upgrade image are refused, because the nets
that they force are not kept or the netlist does not hold that design.
``--flip-lut NAME`` inverts the ``INIT`` of the LUT before the first flop whose output
name contains ``NAME``, to see the run fail.

Reset crossing check
--------------------

An asynchronous reset changes its flip-flops at the moment it is asserted, in no clock
cycle of the logic that samples them. A flip-flop that samples such a signal and is not
reset with it can take the old value of one bit and the new value of another, which no
simulation shows and no timing check covers. ``flow/reset_crossings.py`` finds every
such path in the synthesized netlist and fails on each one.

Rule
~~~~

A reset net is a net that drives the asynchronous clear or preset of at least one
flip-flop (a ``TRELLIS_FF`` with ``SRMODE`` ``ASYNC``), and it is asserted at the level
that the flip-flop's ``LSRMUX`` gives. Its assertion is read as a boolean function of its
causes, built backwards through the LUTs from their ``INIT``, the multiplexer cells and
the DCCA of the ``event_clk`` reset. A reset-synchronizer stage (a flip-flop that is
always enabled, whose D is constant or another stage and whose asynchronous clear is a
reset net) takes its clear value while its own clear is asserted and its D otherwise.
The cone ends at top-level inputs, PLL lock outputs and other flip-flops, which are
causes, and a carry chain, LUT RAM read or tristate buffer inside a cone is a cause of
its own. The asynchronous clear of a flip-flop that is a cause is not followed, so a
reset that reaches another one only through a registered flip-flop (``link_up``, a
tile's ``run``) does not imply it unless it is also named in that reset's cone. A reset
net R implies R' when every combination of causes that asserts R also asserts R', which
the check decides by enumerating the combinations. A gate that asserts only while both
of its inputs do (the OR of two active-low resets) is
therefore implied by neither input alone, and a gate that asserts when either does is
implied by each. A flip-flop is cleared by R when its asynchronous clear or preset is R
or a net that R implies.

A reset copy is a flip-flop without any clear, always enabled, whose output carries the
``async_reg`` attribute and whose D is a gate of reset nets, their causes, stages and
other copies (``loge_reset_copy``). Like a stage, it is read in its steady state, as its
D. A flip-flop without an asynchronous clear has a synchronous reset when its ``LSR``
(``SRMODE`` ``LSR_OVER_CE``) is driven by a net whose cone, read through gates, stages
and copies, ends only at causes of reset nets. It is cleared by R when R implies that
net's assertion. A synchronous clear whose cone reaches any other flip-flop or input was
made from data logic, and its flip-flop counts as one without a reset.

For every reset net R, every flip-flop G that R clears or presets, and every sink F whose
sampled inputs depend combinationally on G, F must be cleared by R. The sampled inputs
are the D, clock enable and synchronous reset of a flip-flop, every port input of a block
RAM and the write address, data and enable of a LUT RAM. The read of a LUT RAM is
combinational and is followed through. A block RAM output register with an
asynchronous reset (``RESETMODE`` ``ASYNC``) counts as a flip-flop of its port, both as G
and, for the read inputs of that port, as a cleared sink. Two exceptions are allowed:

- F is the first stage of a synchronizer, a flip-flop whose output carries the
  ``async_reg`` attribute and whose D does not come from another such flip-flop of its
  clock, other than a reset-synchronizer stage, which asserts asynchronously.
- F has no reset, asynchronous or synchronous, is not a kept RAM, its clock domain has
  at least one reset net, and R implies every reset net that clears a flip-flop of that
  domain, so that R resets the whole domain. A flip-flop with a synchronous reset that
  R does not imply fails.

A clock domain is the PLL output or pin at the root of the clock net, followed back
through buffers, inverters and the DCCA of the ``event_clk`` reset. The kept RAMs are
those whose contents the specification keeps through a reset:

.. list-table::
   :header-rows: 1

   * - Kept RAM
     - Memory
     - Specified in
   * - statistics counters
     - ``stats.counters``
     - :doc:`interface` (Counters), :doc:`spec_clocks` (Resets)
   * - action table, meter profile table
     - ``engines.action_table``, ``engines.profile_table``
     - :doc:`interface` (Action table, Policing), :doc:`spec_clocks` (Resets)
   * - subscriber bindings, profiles, states and counters (upgrade image)
     - ``bindings``, ``profiles``, ``states``, ``forwarded``, ``dropped`` of the
       subscriber policer
     - :doc:`spec_flow` (Subscriber profile and state, Subscriber counters)
   * - core instruction and data RAMs
     - ``iram``, ``dram`` of each tile
     - :doc:`spec_slowpath` (Register block)
   * - firmware words, through a core reset
     - ``fw_words`` of the shell
     - :doc:`interface` (Slow path and firmware), :doc:`spec_slowpath` (Register block)

The firmware words are cleared after an ``event_clk`` reset, so they count as kept
only against a reset that does not reset their whole domain. The list is kept in the
check. Every entry must match a memory of the netlist, so a
renamed table fails the check rather than dropping out of it.

Check
~~~~~

The check reads the JSON netlist of ``flow/synth.ys``. It finds the reset nets, their
assertion functions, the reset copies, the synchronous resets and every clock domain,
then marks each net with the set of reset
classes (reset nets of equal assertion functions) whose flip-flops reach it, in one pass over the
combinational cells in topological order. Each sampled input with a mark is judged
against the rule, and for a failing one the flip-flops behind it are traced back. The
golden netlist of 4a9ec56 took 20 s. An unknown cell type, a netlist that cannot be read, a
combinational loop, a netlist without any asynchronous reset and a kept RAM missing from
the netlist are errors (exit 2), and so is a reset decision over more than 16 causes. A
violation gives exit 1.

The report lists each clock domain with its reset nets and whether each resets the whole
domain, then one line per violation, grouped by crossing (R, the sink's clock domain
and why the sink is not cleared). The self-test's bad case gives:

.. code-block:: text

   domain sink_clk: 4 reset nets clear 17 flip-flops
     reset (sink_reset_n or source_reset_n) (part): 2 flip-flops
     reset both_stages[?] (part): 9 flip-flops
     reset sink_reset_n (whole domain): 2 flip-flops
     reset sink_stages[?] (whole domain): 4 flip-flops
   crossing: both_stages[?] into sink_clk, sinks cleared by sink_stages[?]: 1
     violation: reset both_stages[?] clears <tests/cases/resets/crossing_bad.v:38> (1 bits), sampled by count (4 bits, clock enable)

Registers keep their names where synthesis kept them. A flip-flop that synthesis renamed
is shown by its instance and the line of its always block
(``frame_path.port[1].transmit.<loge_tx_editor.v:162>``), or by its net name marked
``(synthesis name)`` where it has no source line. Synthesis merges equal synchronizers,
so one reset net can carry the name of any of them, and the domain list gives its other
names. A reset made by a gate from several resets is named by them, joined by ``and``
where it asserts only while all of them do, by ``or`` where it asserts when any does
(``(sink_reset_n or source_reset_n)``) and by ``with`` otherwise.

.. list-table::
   :header-rows: 1

   * - Command
     - Run
   * - ``python3 flow/crossings.py resets NETLIST``
     - the check on one netlist, also ``make -C flow resets``
   * - ``python3 flow/reset_crossings.py NETLIST --no-kept``
     - the check on a netlist without the kept RAMs, such as those of the self-test
   * - ``python3 flow/run_pnr.py``
     - the check on the netlist that its seeds place, written to
       ``reset_crossings.txt`` of the build folder. A violation fails the run and the
       release bar after the seeds have run.
   * - ``tools/run_checks.py synth`` (CI)
     - ``reset_crossings.py selftest``, then the check on the golden netlist, which is a
       listed miss in ``tests/known_misses.txt`` while it fails

The self-test synthesizes ``tests/cases/resets/crossing_bad.v``, whose ready flag is
cleared by a reset of both clocks and sampled by a counter that only the sink's own
reset clears, and must find exactly that violation. It must pass
``crossing_good.v``, where the combined reset reaches the sink clock through a
synchronizer without asynchronous clear and is taken as a synchronous reset.
``gate_bad.v`` joins two resets by the OR of their active-low nets, and a flip-flop
cleared by that gate and a flip-flop without reset in the same clock both sample a
flip-flop cleared by one of the two, so the check must find exactly these two
violations. ``gate_good.v`` must pass with a sink cleared by the AND of the two nets,
which either reset asserts, and with a source cleared by the OR feeding a sink cleared
by one of them. ``gate_wide.v`` joins 24 resets, which must end in the error for too
many causes. ``sync_clear_bad.v`` has one clock with one asynchronous reset, a valid
flag that this reset clears and a counter enabled by it that a copy of the
configuration reset clears synchronously; the check must report the counter, cleared
synchronously. ``sync_clear_good.v`` must pass with a counter cleared synchronously by
a copy of the domain's own reset, a counter cleared at configuration that takes the
valid through a register that such a copy clears, and a register zeroed by a data
condition.
``kept_table.v`` holds a LUT RAM written from flip-flops of its domain's only reset,
which must pass as a plain RAM and as a RAM that a reset of its domain clears, and fail
when it is listed as kept through every reset. The check must also
fail with an error on a cut netlist, an unknown cell type, a netlist without reset nets
and a kept entry that matches no memory. ``crossings.py resets`` fails as well on a
flip-flop whose clock is no clock of the crossing table.

Not checked
~~~~~~~~~~~

- Release and lag. Synchronizer stages are read in their steady state, so the
  cycles by which a stage or a synchronous copy lags its reset are not seen.
- Synchronous clears from logic. A clear that synthesis folds into a flip-flop's D
  rather than its ``LSR``, or whose cone reaches a register, is read as no reset, so
  only the whole-domain exception judges it. On the golden netlist this is so for the
  cores, which their tile's kill register ``core_hold`` clears, and for the
  ``event_clk`` logic that the ``CORE_RESET`` bits (``sp_core_reset``) clear, as the
  rule above reads a reset that reaches another only through a register.
- Names of gates. ``and`` and ``or`` name only a gate of one LUT, at most two levels
  deep. The reading itself covers any depth.
- The value a reset leaves. A sink cleared by R is accepted whatever the reset values of
  G and F, so the accounting of a crossing (``ST_TX_ABORT``, the SRAM flush, the
  slow-path kill handshake) against a late synchronous assertion is left to the
  testbench.
- Outputs. Pins and PLL inputs are not sinks, and a path through a block RAM's stored
  contents ends at the RAM.
- The golden netlist only in CI. The upgrade image is checked by ``run_pnr.py
  --upgrade-image`` and by hand.
