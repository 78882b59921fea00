Data formats and unit ports
===========================

The names and bit positions below are defined once in ``rtl/include/loge_defs.vh``
and used by every unit, the reference model and the testbenches. Bit 0 is the least
significant bit, and a byte stream puts its first byte in bits 7:0.

Conventions
-----------

Every transfer between units uses a valid/ready pair in the receiving unit's clock.
A transfer happens on a rising edge where both are high. Valid must not depend
combinationally on ready, and the payload holds while valid is high and ready is low.
Vectors of per-port or per-worker signals are packed with element 0 in the low bits.
All unit ports listed here are in ``event_clk`` unless a table says otherwise.

Every domain has an active-low reset (``*_rst_n``), asserted asynchronously and
released synchronously to its own clock. While a unit's reset is asserted it holds
every ready and valid low.

A transfer between two floorplan regions is registered at both ends: valid is a
register of the sender, and ready a register of the receiver, which takes the word
into a slice of two places (``loge_slice``) beside its arbiter. No combinational path
runs from one region to another and back in a cycle. The slices and the latency they
add are listed in :doc:`spec_floorplan`.

Flow key
--------

The flow key is 106 bits, taken from the IPv4 header and the first four bytes of the
transport header. The transport ports are taken only for TCP, UDP and SCTP, only from a
datagram that is not a fragment (MF clear and a zero fragment offset), and only when
the four port bytes lie within the IPv4 total length and within the 64-byte header
window. With the IPv4 header at frame offset ``l3`` and the transport header at
``l4 = l3 + 4 * IHL``, that is ``l4 + 4 <= l3 + total length`` and ``l4 + 4 <= 64``.
Otherwise both ports are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 105:104
     - ingress port
   * - 103:96
     - IP protocol
   * - 95:64
     - source address
   * - 63:32
     - destination address
   * - 31:16
     - source transport port
   * - 15:0
     - destination transport port

Order bucket
------------

From parse completion onwards an event's order key is ``{port[1], hash}``, ten bits,
where ``hash`` is the XOR of the twelve 9-bit slices of the key zero-extended to 108
bits (``key[8:0] ^ key[17:9] ^ ... ^ {2'b0, key[105:99]}``). The parser computes it
and carries it in the parse result. In the parse stage the order key is the ingress
port.

Flow table entry
----------------

The flow table holds 131,072 entries of four 36-bit words. Word ``w`` of entry ``i``
is at SRAM address ``{i[16:0], w[1:0]}``. A key has four candidate entries, one for
each function number ``f`` from 0 to 3, computed as follows.

* ``u = key[16:0]`` and ``t = key[105:17]`` (89 bits).
* ``t`` is cut into six 17-bit chunks ``c0 = t[16:0]`` to ``c5 = {13'b0, t[88:85]}``.
* ``index_f = u ^ rotl17(c0, r(0,f)) ^ ... ^ rotl17(c5, r(5,f))`` with
  ``r(j,f) = ((j + 1) * (2f + 1)) mod 17``.
* ``a = t[88:56]`` (33 bits), ``b = t[55:0]`` (56 bits) and
  ``sig = a ^ b[32:0] ^ {10'b0, b[55:33]}``.

The entry stores only what the index does not imply. Given ``index_f``, ``f``,
``sig`` and ``b`` the key is recovered exactly, because ``a`` follows from ``sig``
and ``b``, and ``u`` follows from ``index_f`` and ``t``. A lookup hits only when the
function number, the signature and both stored parts of ``b`` match, so it never
hits the wrong flow.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 (signature)
     - 35
     - valid
   * -
     - 34:33
     - function number ``f``
   * -
     - 32:0
     - ``sig``
   * - 1
     - 35:0
     - ``b[55:20]``
   * - 2
     - 35:16
     - ``b[19:0]``
   * -
     - 15:12
     - zero
   * -
     - 11:0
     - action index
   * - 3 (meter)
     - 35:33
     - idle age, cleared by every policer write-back
   * -
     - 32:0
     - two-rate meter state

A lookup reads word 0 of the four candidates and then words 1 and 2 of the first
candidate, in function order 0 to 3, whose valid bit, function number and signature
match. If words 1 and 2 differ from the key, the lookup misses, whatever the later
candidates hold. A learn must therefore never place a key above a lower candidate
that matches its signature (see :doc:`spec_flow`, Placement rule). A learn
writes words 3, 1 and 2 and then word 0, so an interrupted learn leaves an invalid
entry.

Action word
-----------

The action table holds 4,096 words of 36 bits. The egress port of a forwarded frame
is always the other port of its pair.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:34
     - verdict
     - 0 forward, 1 drop, 2 punt to the slow path, 3 drop
   * - 33:32
     - VLAN operation
     - 0 keep, 1 push, 2 pop, 3 replace the outer tag
   * - 31:16
     - VLAN tag
     - PCP, DEI and VID for push or replace
   * - 15
     - DSCP enable
     - remark DSCP
   * - 14:9
     - DSCP
     -
   * - 8
     - TTL decrement
     -
   * - 7:2
     - meter profile
     - 0 is unmetered
   * - 1
     - red drop
     - 1 drops red frames, 0 forwards them
   * - 0
     - zero
     -

Event record
------------

The event store keeps, for each of its 512 entries, the sections below. Each section
has exactly one writer.

.. list-table::
   :header-rows: 1

   * - Section
     - Width
     - Writer
     - Fields (``loge_defs.vh`` names)
   * - base
     - 49
     - admission
     - ``BASE_PORT``, ``BASE_LEN`` (bytes without FCS), ``BASE_HEAD`` (first cell),
       ``BASE_SLOT`` (header window slot), ``BASE_ARRIVAL`` (``event_clk`` time at
       which the aggregator read the frame's first word, low 20 bits),
       ``BASE_ORIGIN`` (1 for a frame the slow path made)
   * - parse result
     - 174
     - parse completion
     - ``PR_KEY``, ``PR_CLASS``, ``PR_VLAN_COUNT``, ``PR_OUTER_TAG``, ``PR_L3_OFFSET``,
       ``PR_DSCP``, ``PR_ECN``, ``PR_TTL``, ``PR_IP_CSUM``, ``PR_HASH``
   * - lookup result
     - 31
     - lookup completion or re-injection
     - ``LR_STATUS`` (bits 1:0, HIT 0, MISS 1, ERROR 2, DEFAULT 3), ``LR_ACTION``
       (13:2), ``LR_ENTRY`` (30:14)
   * - color
     - 2
     - policing completion
     - green 0, yellow 1, red 2
   * - subscriber color
     - 2
     - second policing completion (upgrade image only)
     - green 0, yellow 1, red 2
   * - edit record
     - 52
     - rewrite completion
     - ``EDIT_*``, described below

In the upgrade image the rewrite stage reads the subscriber colour, the final colour
of the frame, in place of the flow colour, and the second policing dispatch reads the
flow colour.

The edit record tells the egress editor what to change while it streams the frame.
The new TOS byte is ``{EDIT_DSCP, ecn}`` with the ECN bits taken from the frame, the
new TTL is the frame's TTL less one, and ``EDIT_IP_CSUM`` replaces the header checksum
(incremental update, RFC 1624). ``EDIT_L3_OFFSET`` is the IPv4 header offset in the
received frame and ``EDIT_EGRESS`` the egress port. Push inserts ``0x8100`` and
``EDIT_VLAN_TAG`` after the source address, pop removes the outer tag and replace
overwrites its tag control field.

``EDIT_VLAN_COUNT`` is set when the received frame has at least one VLAN tag
(``PR_VLAN_COUNT`` not zero). The rewrite engine turns pop and replace into keep for a
frame without a tag, so ``EDIT_VLAN_OP`` never removes or overwrites bytes 12 to 15 of
an untagged frame.

Frame streams
-------------

The receive FIFO of each port delivers in ``event_clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rxf_valid``, ``rxf_ready``
     - 1
     - handshake
   * - ``rxf_data``
     - 32
     - up to four bytes, first byte in bits 7:0
   * - ``rxf_bytes``
     - 2
     - number of valid bytes less one, meaningful with ``rxf_eof``
   * - ``rxf_sof``, ``rxf_eof``
     - 1
     - first and last word of a frame
   * - ``rxf_status``
     - 3
     - with ``rxf_eof``: bit 0 FCS error, bit 1 length error, bit 2 overflow or abort

The receive MAC starts a frame at the first SFD (0xD5) after ``rgmii_rx_ctl`` rises.
Any number of 0x55 bytes, or none, may come before it. Any other byte or a receive
error before the SFD makes the MAC ignore the transmission, which is not counted.
The FCS is checked and removed by the receive MAC, so the stream carries 60 to 1,518
bytes for a good frame. The transmit FIFO of each port takes the same format
(``txf_*``) with ``txf_status[0]`` set on the last word of a frame that must be sent
with a bad FCS. The transmit MAC pads a frame to 60 bytes with zero bytes and
appends the FCS.

Stage worker ports
------------------

The scheduler dispatches to and collects from each worker with the ports below, one
set per stage with ``W`` workers. The dispatch payload is shared by the workers of a
stage, and ``disp_valid[w]`` selects the worker.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (scheduler)
     - Width
   * - ``<stage>_disp_valid``
     - out
     - W
   * - ``<stage>_disp_ready``
     - in
     - W
   * - ``<stage>_disp_event``
     - out
     - 9
   * - ``<stage>_disp_data``
     - out
     - stage payload
   * - ``<stage>_done_valid``
     - in
     - W
   * - ``<stage>_done_ready``
     - out
     - W
   * - ``<stage>_done_event``
     - in
     - W x 9
   * - ``<stage>_done_status``
     - in
     - W x 3
   * - ``<stage>_done_data``
     - in
     - W x result

.. list-table::
   :header-rows: 1

   * - Stage
     - W
     - Dispatch payload
     - Result
     - Status values
   * - parse
     - 4
     - ``{hdr_slot[3:0], length[10:0]}`` (worker ``w`` serves ingress port ``w``)
     - parse result, 174 bits
     - OK, PUNT (ARP or management, see ``PR_CLASS``), DROP (malformed)
   * - lookup
     - 4
     - flow key, 106 bits
     - lookup result, 31 bits
     - OK (hit), MISS, ERROR
   * - police
     - 2
     - ``{no_entry, arrival[19:0], length[10:0], action[11:0], entry[16:0]}``
     - ``{color[1:0]}``
     - OK, DROP (red with red drop set), ERROR
   * - second police (upgrade)
     - 1
     - ``{no_entry, arrival[19:0], length[10:0], action[11:0], color[1:0]}``, the
       color being the flow meter's
     - ``{color[1:0]}``, the final colour
     - OK, DROP (subscriber red with the subscriber's red drop set)
   * - rewrite
     - 4
     - ``{color[1:0], action[11:0], parse result[173:0], port[1:0]}``
     - edit record, 52 bits
     - OK, DROP (action), PUNT (action or TTL expiry), ERROR

A frame of class OTHER takes its ingress port's default action and skips the lookup
and policing stages with ``LR_STATUS`` set to DEFAULT. ``no_entry`` is set for a
re-injected event whose ``LR_STATUS`` is DEFAULT. The flow policer then returns it
green and OK without reading the action table or the meter word, and the subscriber
policer passes it unmetered whatever its action's binding.

The rewrite engine returns DROP for a drop verdict (1 or 3), and otherwise PUNT
for a punt verdict or for TTL expiry, which is an IPv4 frame whose action decrements
TTL and whose TTL is 1 or less. Every other event is OK.

Scheduler to frame path
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction (scheduler)
     - Fields
   * - ``adm_valid[3:0]``, ``adm_ready[3:0]``
     - in, out
     - one per ingress port
   * - ``adm_base``
     - in
     - 4 x 49, base record (origin 0)
   * - ``adm_accept``
     - out
     - 1, with ``adm_ready``: 1 accepted, 0 dropped (the scheduler frees the cells and
       the header slot and counts the cause)
   * - ``hdr_release_valid``, ``hdr_release_port``, ``hdr_release_slot``
     - out
     - header window slot free, at parse completion or on a drop before it
   * - ``free_valid``, ``free_ready``, ``free_head``
     - out, in, out
     - free a whole cell chain starting at ``free_head``
   * - ``eg_valid[3:0]``, ``eg_ready[3:0]``
     - out, in
     - one per egress port
   * - ``eg_event``, ``eg_base``, ``eg_edit``
     - out
     - 9, 49, 52, shared by the four ports
   * - ``eg_done_valid[3:0]``, ``eg_done_event``
     - in
     - 1 each, 4 x 9: frame streamed or discarded, cells freed, event entry may be
       reused
   * - ``link_up[3:0]``
     - in
     - the port takes egress frames: receive clock present and transmit enabled

Slow path ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction (slow path)
     - Fields
   * - ``sp_req_valid``, ``sp_req_ready``, ``sp_req_core``
     - in, out, out
     - detour to the slow path, ``sp_req_core`` names the core that took it
   * - ``sp_req_event``, ``sp_req_reason``, ``sp_req_base``, ``sp_req_pr``
     - in
     - 9, 2, 49, 174
   * - ``sp_rsp_valid``, ``sp_rsp_ready``
     - out, in
     - verdict for a detoured event
   * - ``sp_rsp_event``, ``sp_rsp_verdict``, ``sp_rsp_lr``, ``sp_rsp_core``
     - out
     - 9, 2 (re-inject, drop, consume), 31, 2 (the core that answers)
   * - ``sp_core_reset[3:0]``
     - out
     - the core is in reset; the scheduler drops what it holds
   * - ``sp_freeze_valid``, ``sp_freeze_ready``, ``sp_freeze_bucket``, ``sp_freeze_core``
     - out, in, out, out
     - request a freeze of one order bucket, ``sp_freeze_ready`` when drained
   * - ``sp_thaw_valid``, ``sp_thaw_core``
     - out
     - end the freeze of that core
   * - ``sp_orig_valid``, ``sp_orig_ready``, ``sp_orig_base``, ``sp_orig_port``
     - out, in, out, out
     - hand a frame the slow path made to an egress port
   * - learn requester
     - SRAM controller port 6
     - see below, with ``learn_req_core`` (2) naming the core of each request
   * - ``sp_alloc_valid``, ``sp_alloc_ready``
     - out, in
     - request a cell from the slow-path pool
   * - ``sp_alloc_rvalid``, ``sp_alloc_cell``
     - in
     - the cell of the oldest request taken, 11, a cycle after the cell manager grants
       it
   * - ``sp_link_valid``, ``sp_link_cell``, ``sp_link_next``
     - out
     - link write of a slow-path cell, no ready, 11, 11
   * - ``sp_free_valid``, ``sp_free_ready``, ``sp_free_cell``
     - out, in, out
     - return one slow-path cell to the free list, 11, at least four cycles after the
       ``sp_alloc_rvalid`` that gave it out
   * - ``sp_buf_valid``, ``sp_buf_ready``, ``sp_buf_write``, ``sp_buf_addr``,
       ``sp_buf_wdata``
     - out, in, out, out, out
     - a word write or read through the buffer window, 13, 128
   * - ``sp_buf_rvalid``, ``sp_buf_rdata``, ``sp_buf_rerror``
     - in
     - the corrected word of a read, 128, and its uncorrectable flag
   * - ``firmware_kick``
     - out
     - high for one cycle per ``KICK`` command, low for at least one cycle between two

SRAM controller ports
---------------------

The controller serves eight requesters in ``event_clk``: lookup engines 0 to 3,
policers 0 and 1 (ports 4 and 5), the slow-path learn port (6) and the register bus
(7). Each has ``req_valid``, ``req_ready``, ``req_write``, ``req_addr[18:0]`` and
``req_wdata[35:0]``, and receives ``rsp_valid`` with a shared ``rsp_data[35:0]`` and
``rsp_error``, in the order of its requests. Requests of all requesters are issued to
the SRAM in the order the controller accepts them, so a read that follows a write of
the same word returns the new value. A write also returns a response, when it has
been driven on the SRAM pins.

The learn port (6) reaches the controller through a slice in ``loge_engines``, and
``learn_req_core`` names the core of each request. The learn gate judges every
request in the cycle the slice takes it: a write of a core whose ``learn_open`` bit is
low is refused. Every word-0 write that is taken and not refused, of a core whose
``sp_core_reset`` bit (``learn_core_reset`` at the engines) was low in the cycle
before, is issued, and the engines pulse ``learn_issue_valid`` with
``learn_issue_core`` for it in the next cycle. This is the only place that decides
which write is a learn issue. The controller drops a refused request, and any
request of a core seen in reset while it waited in the slice or in the cycle before
its grant. A dropped request is accepted, never issued to the SRAM and answered in
order with ``rsp_error``. ``learn_write_done`` pulses with ``learn_write_core`` for
every issued write when it is answered, in the order of acceptance, also when the
answer is an error of an SRAM reset or of a core reset.

.. list-table:: Learn-port signals at the scheduler
   :header-rows: 1

   * - Port
     - Direction (scheduler)
     - Meaning
   * - ``learn_issue_valid``, ``learn_issue_core``
     - in
     - a word-0 write of that core passed the learn gate in the cycle before. The
       scheduler matches it against the core's record of that cycle.
   * - ``learn_write_done``, ``learn_write_core``
     - in
     - that write has completed, in the order of ``learn_issue_valid``
   * - ``learn_open[3:0]``
     - out
     - the core may write: its record holds a detour, or it holds an acknowledged
       freeze that has not been released or timed out

Register bus
------------

The QSPI slave drives one master in ``event_clk``. Each block has:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (block)
     - Width
   * - ``rb_valid``
     - in
     - 1, held until ``rb_ack``
   * - ``rb_write``
     - in
     - 1
   * - ``rb_addr``
     - in
     - 18, byte address, bits 1:0 zero
   * - ``rb_wdata``
     - in
     - 32
   * - ``rb_ack``
     - out
     - 1, one cycle
   * - ``rb_rdata``
     - out
     - 32, with ``rb_ack``

``rb_valid`` is high for the block whose base ``RB_*`` contains the address. Block
sizes are 4 KB, except the action table (32 KB, two registers per word: bits 31:0 at
``8 * index`` and bits 35:32 at ``8 * index + 4``), the statistics (16 KB) and the
firmware window (128 KB).

Statistics
----------

Counter ``id`` holds a 64-bit frame count and a 64-bit byte count. Ports 0 to 3 own
ids ``32 * port + cause`` with the causes ``ST_*`` of ``loge_defs.vh``, and meter
profile ``p`` owns ids ``128 + 3 * p + color``. In the upgrade image ids
``320 + 3 * input color + subscriber color`` (320 to 328) count the frames metered by
a subscriber, by the colour the flow meter gave them and the colour the subscriber
meter gave them. ``ST_DROP_SUBSCRIBER_RED`` is cause 26. A unit reports with one or more stat
ports of its own:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stat_valid``
     - 1
     - one increment, never stalled
   * - ``stat_id``
     - 9
     - counter
   * - ``stat_bytes``
     - 11
     - bytes to add, the frame count adds one

A drop is counted against the ingress port, except the egress causes (egress full,
egress late, latency, link down), the buffer error counts (``ST_DROP_ECC``,
``ST_ECC_CORRECTED``), the TX counts and frames that the slow path originates, which
are counted against the egress port. ``ST_ECC_CORRECTED`` adds the number of corrected
words of the frame as its byte count and ``ST_TX_ABORT`` adds no bytes. A count of the
aggregator adds the bytes that the receive MAC passed for the frame, which is the
frame without its last four bytes, at most 1,518. For a frame cut short (by a receive
error, an overflow, a reset or a link loss) it is the bytes that reached the aggregator
before the cut, and at least one. These leave out at least the last four bytes
received, because the receive MAC holds four back as a possible FCS. The causes and
their sources are listed in :doc:`spec_scheduler` (Drop causes).
The register view reads counter ``id`` at ``RB_STATS + 16 * id``: frames low, frames
high, bytes low, bytes high. Reading the low word of a count latches its high word.
