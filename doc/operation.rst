Operation
=========

The gateway forwards from the moment its domains leave reset after configuration. The
host on the QSPI port loads the tables and the slow path's configuration, and the
bypass relay puts the gateway in the wire only once the host has set ``forward`` and
the watchdog has been kicked while the forwarding heartbeat runs. Register details are
in :doc:`interface`.

Start-up
--------

Every register and table below is at its reset value after configuration. A zero
action word forwards without edits and unmetered, so frames pass before anything is
written, but the relay stays in bypass. The top-level testbench configures the gateway in this
order (``config_writes`` in ``model/refmodel/case.py``), and every step is needed only
where its reset value does not suit:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Reset value
   * - gateway address and management EtherType
     - ``MGMT_MAC_LO``, ``MGMT_MAC_HI``, ``MGMT_ETHERTYPE``
     - zero, 0x88B5
   * - meter tick
     - ``TICK_SHIFT``
     - 14
   * - action of class OTHER per ingress port
     - ``DEFAULT_ACTION[p]``
     - action 0
   * - actions, high word first, the low word commits
     - ``RB_ACTION``
     - forward, no edit, unmetered
   * - meter profiles, ``UNIT_SHIFT`` last
     - ``RB_POLICE`` profiles 1 to 63
     - zero
   * - slow-path configuration (ARP address, learning, default actions, rules)
     - ``FW_CONFIG``
     - learn every miss with action 0, no ARP replies
   * - idle age of the ageing sweep
     - ``AGE_LIMIT``
     - 6
   * - forwarding on
     - ``CONTROL`` bit 0 (``forward``)
     - 0
   * - watchdog kick, once ``WD_STATUS`` bit 5 (heartbeat running) reads one
     - ``WD_KICK`` with the key 0x4B49434B
     -

The heartbeat reaches the watchdog within 1.05 ms of the write of ``forward``. A kick
before that changes nothing. After the kick the watchdog is alive with ``WD_TIMEOUT``
(1 s) to run, and ``relay_inline`` goes high. The slow-path firmware kicks every 42 ms,
so it also makes the watchdog alive within 42 ms of the heartbeat and keeps it alive
while the heartbeat runs. The host's kick only shortens the wait. A watchdog that is
still in its start-up window (``WD_STARTUP``, 10 s) when the window runs out expires,
and in the upgrade image that loads the golden image.

Frames are forwarded whatever the value of ``forward``, so a new flow that arrives
before the slow-path configuration has reached the firmware (``FW_CONFIG`` words 3 to
23, within 655 us of the write) is learned with action 0 and keeps it until the ageing
sweep removes it. A host that must avoid this holds the receive enables of
``PORT_ENABLE`` at 0 until the configuration is written. The flow table is the SRAM's
content.
The testbench's SRAM model starts at zero, which is an empty table, but the state of a
board SRAM at power-up is not specified here, and a word 0 that reads valid is taken as
a flow. The host therefore writes word 0 of every entry to zero through ``TABLE_CMD``
before it sets ``forward`` when the SRAM is not known to be clear.

Watchdog in operation
---------------------

The heartbeat runs while ``forward`` is set, the buffer has no link fault and frames
move or none wait. An alive watchdog expires 15 to 16 ms after the last heartbeat
change it has seen, and the relay returns to bypass at once. Clearing ``forward`` opens
the relay at once and expires the watchdog 15 to 16 ms after the last heartbeat change,
which is 14 to 16 ms after the write. In the upgrade image the expiry pulses
``prog_n`` and the golden image is loaded, so a host that needs forwarding off for
longer clears ``WD_CONTROL`` first. The golden image waits in the
expired state with the relay in bypass until ``forward`` is set again and a kick
arrives while the heartbeat runs. The release cases ``watchdog_heartbeat`` and
``watchdog_heartbeat_golden`` show both (see :doc:`verification`).

Limitations
-----------

New flows
~~~~~~~~~

The first frame of a new flow misses in the flow table and goes to the slow path. When
the slow path returns it, it is forwarded only if the backlog it leaves on its egress
port stays within ``B_SLOW`` (475 byte times at reset, the 3.8 us that the 30 us bound
leaves for frames from the slow path, see :doc:`spec_latency`). A frame of ``L`` bytes
with its FCS occupies ``L + 20`` byte times on the wire, so at the reset value and
with no backlog ahead of it:

* A first frame longer than 455 bytes is never forwarded. It is dropped and counted as
  ``ST_DROP_EGRESS_LATE``. With a VLAN push action the limit is 451 bytes, with a pop
  459 bytes. A QUIC Initial (at least 1,200 bytes of UDP payload, a 1,246-byte frame
  untagged) is such a frame, so every new QUIC connection waits for the client to
  send its Initial again. The flow is learned all the same, and the repeated frame
  takes the fast path.
* A shorter first frame is dropped too when the egress already holds more than
  ``475 - (L + 20)`` byte times (3.1 us for a 64-byte frame).

While the learn lasts, frames of the same flow are held behind the first frame when
their lookup completes within 3 us of its miss (``HOLD_WINDOW``, 187 cycles), up to 16
per port pair. A later frame of the flow is dropped and counted as
``ST_DROP_HOLD_WINDOW`` until the learn is written. At line rate a flow's frames follow
each other every ``(L + 20) x 8 ns``, so only frames shorter than about 350 bytes are
ever held. A flow of longer frames loses every frame that arrives during the learn
(a 1,518-byte flow with a 13 us learn loses its first and second frames).

The held frames follow the first frame into policing when the learn ends and meet the
28.3 us hand-off deadline (``LATENCY_LIMIT``) like every frame. A held frame's
reception overlaps the learn, so its age at the hand-off is the learn time plus about
2 us of parse, lookup, policing and rewrite, and at line rate the later ones queue
behind the earlier ones on the egress, so all of them reach about the same age. They
are dropped as ``ST_DROP_EGRESS_LATE`` when the learn takes longer than about 25 us,
less the wire time of any backlog of other flows on the egress. With 64-byte frames at
line rate, an idle egress and the earlier deadline of 29.0 us (1,812 cycles), every held
frame was forwarded after a 25 us learn, one frame was dropped after 26 us, three after
27 us and after 28 us all five, the first frame included
(``runs/top/2026-12-22-new-flow-limits.rst``). The deadline of 28.3 us moves each of
these learn times 0.7 us earlier. With the firmware at 71% table fill the
learn time has a median of 4.7 us and a 99th percentile of 50 us
(``runs/top/2026-12-22-learn-full.rst``, commit 604dd9b), so the held frames of most
new flows are forwarded and those of the slowest learns are not.

These drops are the specification's choice (:doc:`spec_latency`, Slow-path allowance).
Without them a slow learn leaves a backlog on its egress that never drains at equal
rates, and every later fast-path frame there misses 30 us.

Raising ``B_SLOW``
~~~~~~~~~~~~~~~~~~

``B_SLOW`` is one register for all four egress ports. A value of 1,546 lets a first
frame of any length through an idle egress (1,518 bytes without FCS, 4 for a VLAN push
and 24 byte times of preamble, FCS and gap), and a larger one lets it through a busier
egress. The price is the 30 us bound for fast-path frames on every egress. Each frame
from the slow path may then leave ``8 ns x B_SLOW`` of backlog ahead of the fast-path
frames behind it (12.4 us at 1,546 instead of 3.8 us), so the bound becomes
``26.2 us + 8 ns x B_SLOW`` (38.6 us at 1,546). The hand-off deadline still holds, so no
frame leaves later than 30 us, but fast-path frames that would are dropped and counted
as ``ST_DROP_LATENCY``, also on an egress that is not oversubscribed, which the
requirements do not allow. Raising ``HOLD_WINDOW`` keeps more frames of a new flow, at
the cost of the bound's 3 us detour term in the same way.

Other limits
~~~~~~~~~~~~

Missed targets, unbuilt parts and the weaknesses found so far are listed with their
reasons under "Known issues" in ``README.md``.
