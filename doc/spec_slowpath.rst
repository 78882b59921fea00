Slow path
=========

Four RV32I cores on ``core_clk`` (50 MHz), each with 8 KB of instruction RAM and
4 KB of data RAM, serve the slow-path queue: lookup misses, punts, ARP and management
frames. A shell in ``event_clk`` connects them to the scheduler's slow-path ports, the
learn port (SRAM requester 6), the buffer window and the register bus. Each core talks
to the shell through three FIFOs that cross between the clocks: a mailbox and a
response FIFO towards the core and a command FIFO towards the shell.

Cores
-----

``loge_rv_core`` executes the RV32I base integer instruction set (unprivileged
specification, version 20191213, chapter 2) with these choices:

* ``FENCE`` and ``FENCE.I`` execute as no-ops. There are no CSRs, no interrupts and no
  trap vector. ``ECALL``, ``EBREAK``, an illegal or unsupported instruction (every
  ``SYSTEM`` instruction other than ``ECALL`` and ``EBREAK`` included), a misaligned
  load, store or jump target, and a data access outside the data RAM and the I/O
  region halt the core. A halted core keeps its registers and the program counter of
  the instruction that halted it, and leaves the halt only through a reset.
* The core starts at address 0 after reset. ``x0`` reads zero, and the other registers
  are not reset.
* Loads and stores to the I/O region must be whole words; any other width there
  halts the core as a misaligned access.
* An instruction fetched from outside the instruction RAM (address 0x2000 and up)
  halts the core as an access fault, with the fetched address as ``halt_pc``. It halts
  only if it would have executed, so a jump past the end halts at its target.
* A data access that is both misaligned and outside both regions halts as misaligned.

.. list-table:: Halt causes
   :header-rows: 1

   * - Cause
     - Code
   * - illegal instruction
     - 1
   * - misaligned instruction address (jump or taken branch)
     - 2
   * - misaligned load or store
     - 3
   * - access fault (data access outside the data RAM and the I/O region)
     - 4
   * - ``ECALL``
     - 5
   * - ``EBREAK``
     - 6

.. list-table:: Core ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_clk`` and the core's own reset, asynchronous assertion
   * - ``imem_addr``
     - out
     - 11
     - instruction word address, sampled by the instruction RAM at ``clk``
   * - ``imem_rdata``
     - in
     - 32
     - the word addressed in the previous cycle
   * - ``dmem_valid``, ``dmem_ready``
     - out, in
     - 1
     - data access, taken in a cycle with both high
   * - ``dmem_write``, ``dmem_addr``, ``dmem_wstrb``, ``dmem_wdata``
     - out
     - 1, 32, 4, 32
     - byte address (bits 1:0 as the access needs), byte enables of a store, store data
       placed on its byte lanes
   * - ``dmem_rdata``
     - in
     - 32
     - the whole word of a load, in the cycle after it was taken
   * - ``halted``, ``halt_cause``, ``halt_pc``
     - out
     - 1, 3, 32
     - the core has halted, why, and at which instruction
   * - ``retire_valid``, ``retire_pc``, ``retire_rd``, ``retire_wdata``
     - out
     - 1, 32, 5, 32
     - one pulse per retired instruction with its address, its destination register
       (0 when it writes none) and the value written, for the testbench. A halting
       instruction does not retire.

The instruction RAM answers every fetch in the next cycle. The data RAM is always
ready and answers a load in the next cycle. The I/O region lowers ``dmem_ready`` while
an access waits (an empty FIFO for a pop, a full FIFO for a push) and still returns a
load's word in the cycle after the access is taken.

A waiting access keeps ``dmem_valid``, ``dmem_write``, ``dmem_addr``, ``dmem_wstrb`` and
``dmem_wdata`` unchanged until it is taken, and ``dmem_valid`` never depends on
``dmem_ready``, so ``dmem_ready`` may be decoded from ``dmem_addr`` in the same cycle.
``dmem_wstrb`` is zero for a load. ``retire_wdata`` is zero when ``retire_rd`` is 0.
The core never presents an access that halts it, and no access of a later instruction
reaches the port once an instruction has halted. ``halt_cause`` and ``halt_pc`` are
valid from the cycle in which ``halted`` rises, and every instruction before the
halting one has retired by then.

The core is a four-stage pipeline (fetch, decode, execute, writeback) that issues one
instruction per cycle. A load whose result the next instruction uses costs one extra
cycle, and a taken branch or jump costs one. Compiled C runs at about 1.15 cycles per
instruction from the RAMs, before any wait in the I/O region.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Contents
   * - 0x00000
     - 8 KB
     - instruction RAM, fetch only
   * - 0x10000
     - 4 KB
     - data RAM, bytes, half-words and words
   * - 0x20000
     - 256 B
     - local registers, in ``core_clk``
   * - 0x20100
     - 256 B
     - commands, word stores only, pushed into the command FIFO

The firmware image is linked for this map and initializes both RAMs at synthesis
(``.text`` in the instruction RAM, ``.rodata``, ``.data`` and the stack in the data
RAM).

Local registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``CYCLE``
     - R
     - ``core_clk`` cycles since the core's reset, wrapping at 32 bits
   * - 0x04
     - ``CORE_ID``
     - R
     - core number 0 to 3
   * - 0x08
     - ``MBOX_LEVEL``
     - R
     - words waiting in the mailbox
   * - 0x0C
     - ``MBOX``
     - R
     - takes the next mailbox word, waiting while the mailbox is empty
   * - 0x10
     - ``RESP_LEVEL``
     - R
     - words waiting in the response FIFO
   * - 0x14
     - ``RESP``
     - R
     - takes the next response, bits 31:0, waiting while the FIFO is empty
   * - 0x18
     - ``RESP_HI``
     - R
     - the response last taken: bits 35:32 in 3:0, its error flag in bit 31
   * - 0x1C
     - ``CMD_SPACE``
     - R
     - free places in the command FIFO

Stores to the local registers are ignored.

Mailbox record
~~~~~~~~~~~~~~

The shell gives a core a detour only while that core is out of reset, has answered its
previous detour and its mailbox is empty. Because the scheduler withdraws a shown detour
that times out (:doc:`spec_scheduler`, Detours and the hold table), ``sp_req_ready``
does not depend on ``sp_req_valid`` and a detour is taken only in a cycle in which both
are high. The shell takes the detour from the scheduler, computes the four candidate
indices and the order bucket of the key, issues the reads of word 0 of the four
candidates on the learn port in candidate order and writes 21 words into the core's
mailbox, in this order:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 8:0, 17:16, 31:22
     - event, reason (``SP_REASON_*``), order bucket
   * - 1, 2
     - 31:0, 16:0
     - base record bits 31:0 and 48:32
   * - 3 to 8
     - 31:0
     - parse result bits ``32(w-3)`` upwards (174 bits, word 8 holds bits 173:160)
   * - 9 to 12
     - 16:0
     - index of candidate ``f = w - 9``
   * - 13 + 2f
     - 31:0
     - word 0 of candidate ``f``, bits 31:0
   * - 14 + 2f
     - 3:0, 31
     - word 0 of candidate ``f``, bits 35:32, and the read's error flag

The candidate indices and the bucket follow :doc:`formats` (Flow table entry and Order
bucket), whatever the reason, so the words of a frame that is not IPv4 are meaningless.

Words 0 to 12 are written one per cycle from the cycle after the hash, without waiting
for the reads. Words 13 and 14 of candidate ``f`` are written only after its answer has
arrived. The core can therefore see ``MBOX_LEVEL`` rise while the reads are outstanding
(to 13 if the first answer is late), and a load of ``MBOX`` that reaches a candidate
word waits until that word is written. This is harmless because the mailbox holds
exactly one record, a ``MBOX`` load never returns a word that has not been written, and
the shell offers no further detour before the record has been read out and answered.
The firmware starts on a level above zero and reads the record in order, so it works
on the event and the key while the candidates are read.

Commands
~~~~~~~~

A store to a command offset pushes the offset and the stored word into the command
FIFO. The shell executes each core's commands in order, one at a time. A staging
command only loads a register of that core in the shell. A command marked with
responses pushes that many words into the core's response FIFO, in command order. A
command that waits for a shared port holds the core's later commands.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Word
     - Responses
     - Action
   * - 0x00
     - ``LEARN_HI``
     - bits 3:0
     -
     - stage write data bits 35:32
   * - 0x04
     - ``LEARN_LO``
     - 31:0
     -
     - stage write data bits 31:0
   * - 0x08
     - ``LEARN_WRITE``
     - address 18:0
     -
     - SRAM write of the staged data through the learn port
   * - 0x0C
     - ``LEARN_READ``
     - address 18:0
     - 1
     - SRAM read through the learn port, data bits 35:32 and the error flag in
       ``RESP_HI``
   * - 0x10
     - ``FENCE``
     -
     - 1
     - answered once every earlier SRAM request of the core has been answered. The word
       is the number of error answers (refused or failed writes and failed reads) since
       the previous ``FENCE``.
   * - 0x14 to 0x20
     - ``HASH_KEY0`` to ``HASH_KEY3``
     - 31:0 (``HASH_KEY3`` bits 9:0)
     -
     - stage a 106-bit key, ``HASH_KEY0`` holding bits 31:0
   * - 0x24
     - ``HASH``
     -
     - 5
     - the four candidate indices of the staged key (``f`` = 0 to 3) and its order
       bucket
   * - 0x28
     - ``VERDICT_LR``
     - 30:0
     -
     - stage the lookup result of a re-injection, laid out as in :doc:`formats` (Event
       record)
   * - 0x2C
     - ``VERDICT``
     - 1:0
     -
     - answer the mailbox's detour with ``SP_VERDICT_*`` and the staged lookup result
   * - 0x30
     - ``FREEZE``
     - bucket 9:0
     - 1
     - request a freeze of the bucket, answered when the scheduler acknowledges it
   * - 0x34
     - ``THAW``
     -
     -
     - release the core's freeze
   * - 0x38
     - ``CLAIM``
     - entry 16:0
     - 1
     - claim a flow entry (see Claims), answered 1 when granted and 0 when another core
       holds a claim on it or the core already holds eight
   * - 0x3C
     - ``RELEASE``
     -
     -
     - release every claim of the core (see Claims)
   * - 0x40
     - ``ALLOC``
     -
     - 1
     - take a cell from the slow path's 32, answered with the cell number
   * - 0x44
     - ``LINK``
     - cell 10:0, next 26:16
     -
     - link two cells that ``ALLOC`` gave out
   * - 0x48 to 0x54
     - ``BUF_DATA0`` to ``BUF_DATA3``
     - 31:0
     -
     - stage a 128-bit buffer word, ``BUF_DATA0`` holding bits 31:0
   * - 0x58
     - ``BUF_WRITE``
     - address 12:0
     -
     - write the staged word into the packet buffer
   * - 0x5C
     - ``BUF_READ``
     - address 12:0
     - 4
     - read a buffer word, bits 31:0 first, corrected, with the uncorrectable flag in
       ``RESP_HI`` bit 31 of each
   * - 0x60
     - ``ORIG_LEN``
     - length 10:0, head cell 26:16
     -
     - stage the frame of an origination
   * - 0x64
     - ``ORIGINATE``
     - port 1:0
     -
     - hand the staged frame to the egress port, or refuse it (see Originated frames)
   * - 0x68
     - ``CONFIG_READ``
     - index 4:0
     - 1
     - read ``FW_CONFIG[index]``
   * - 0x6C
     - ``PUBLISH_DATA``
     - 31:0
     -
     - stage a published word
   * - 0x70
     - ``PUBLISH``
     - index 3:0
     -
     - write the staged word into ``FW_WORDS[index]``
   * - 0x74
     - ``KICK``
     -
     -
     - firmware kick of the watchdog, one ``firmware_kick`` pulse

Other offsets are ignored. A core may keep as many responses outstanding as its
response FIFO (16 words) holds, and the shell holds a command that would exceed that.
A ``VERDICT`` without a detour in the core's mailbox record is ignored, and so is a
``THAW`` without a freeze. A ``VERDICT`` is handed to the scheduler only after the core's
last ``LEARN_WRITE`` has left the learn port's request register, because the learn port
refuses a write of a core whose detour has ended.

Responses keep command order because a command with responses other than
``LEARN_READ`` waits until every earlier ``LEARN_READ`` of the core has been answered.
Reads pipeline behind one another. The ``FENCE`` count covers the core's own
``LEARN_WRITE`` and ``LEARN_READ`` answers, not the mailbox fill's reads, and saturates at
65,535. ``FREEZE`` is answered with 1, ``HASH`` gives the bucket in bits 9:0 of its fifth
word and ``ALLOC`` the cell in bits 10:0. A load from the command offsets returns zero.
Each shared port (learn port, verdicts, freezes, cells, buffer window, originations,
kicks and the quick commands ``THAW``, ``CLAIM``, ``LINK``, ``CONFIG_READ`` and
``PUBLISH``) serves the cores in round-robin order. On the learn port the mailbox fill's
reads go first. A ``LINK`` also waits while the cell lookup of Originated frames is busy
or an ``ORIGINATE`` waits to start. Every ``KICK`` gives its own ``firmware_kick`` pulse
of one cycle, and the kick port takes a new one only after a low cycle, so the kick
counter of ``HEARTBEAT`` and any edge counter see each one, also when several cores kick
at once.

Claims
~~~~~~

Two cores can pick the same free entry, and a relocation can pick the entry of a key
that another core has just learned, whose hold entry is still live. Claims prevent
both. The shell keeps up to eight claimed entries per core and executes ``CLAIM``
commands one at a time across the cores. The firmware claims every entry it is about
to write (the learned entry and each entry of a relocation chain, source and
destination) and gives up the learn or move when a claim is refused.

A ``RELEASE`` takes effect only after the core's verdict for its current detour has
been taken by the scheduler, every SRAM write of the core issued before the
``RELEASE`` has been answered and then ``CLAIM_HOLD`` (512) ``event_clk`` cycles have
passed. By then the hold entry of the learned key has retired, because every lookup
issued before the word-0 write has left the lookup stage. The top-level testbench
asserts this at each release. A core reset releases its claims at once.

A ``RELEASE`` covers the claims the core holds when it is executed. A second
``RELEASE`` before the first has taken effect restarts the wait for all of them. A
``CLAIM`` of an entry the core already holds is granted without taking another place,
and it keeps that entry through a pending release.

Originated frames
~~~~~~~~~~~~~~~~~

A core takes cells with ``ALLOC`` from the 32 kept for the slow path, writes the frame
with ``BUF_WRITE``, links its cells with ``LINK`` and hands it over with ``ORIG_LEN``
and ``ORIGINATE``. The shell builds the base record: length and head from
``ORIG_LEN``, ``BASE_PORT`` the egress port, ``BASE_SLOT`` 0 (the frame skips parse and
holds no header slot), ``BASE_ORIGIN`` 1 and ``BASE_ARRIVAL`` the event time of the
first cycle in which it presents ``sp_orig_valid``. The event entry is taken at the hand-over
from the 32 kept for frames the slow path originates, and ``ORIGINATE`` waits until
the scheduler accepts it, holding only cells of the slow path's pool. Egress queues
are never reserved, so an originated frame whose egress queue is at its limit is
dropped and counted against that port like any other.

Before it presents the frame, the shell follows the chain from the head through the
links that ``LINK`` commands wrote. The frame is presented only when the chain

* runs through cells that the core has taken with ``ALLOC`` since its previous
  ``ORIGINATE`` and still holds,
* ends at a cell without a link after exactly as many cells as the length needs,
  (length + 63) / 64, and
* leaves none of those cells out.

Otherwise the ``ORIGINATE`` is refused. Nothing is presented, every cell that the core
took since its previous ``ORIGINATE`` is freed (see Buffer window), ``ORIG_ERRORS``
counts the refusal and the core's next command runs. A frame with a cell left off its
chain, a loop, a link into a cell of another core or of an earlier frame, or a chain
longer or shorter than its length is therefore never presented, and none of its cells
is lost. The length is checked because the egress editor reads and frees as many cells
as the length needs. A shorter chain would make it free cell 0, which the end mark of
the last cell names as the next, and a longer one would leave cells that nothing
frees. A core that gives up a frame after ``ALLOC`` returns its cells with an
``ORIGINATE`` that is refused, for example one of length 0.

For every cell it holds, the shell keeps a copy of the next cell that the last ``LINK``
of that cell named, and ``ALLOC`` clears it. A cell number is found by a lookup that
compares one of the 32 places per cycle, from place 0. A ``LINK`` looks up its first cell
and, if a core holds it, stores the copy, which takes at most 32 cycles. The walk of an
``ORIGINATE`` starts once the scheduler has taken the previous originated frame. It looks
up each cell of the chain in turn and stops at the first failure, so it ends within 560
cycles (31 cells in the highest places and a miss), and within 33 cycles for a frame of
one cell.

Register block
--------------

``RB_SLOW`` (0x14000) and ``RB_FIRMWARE`` (0x20000) are served by the shell.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CORE_RESET``
     - 3:0
     - RW
     - 0
     - hold core ``c`` in reset
   * - 0x004
     - ``CORE_STATUS``
     - 3:0
     - RO
     - 0
     - core ``c`` holds a detour
   * -
     -
     - 7:4
     - RO
     - 0
     - core ``c`` holds a freeze
   * -
     -
     - 11:8
     - RO
     - 0
     - core ``c`` has halted
   * -
     -
     - 15:12
     - RO
     - 0
     - core ``c`` is in reset (``CORE_RESET`` or the ``core_clk`` domain reset)
   * - 0x008
     - ``ORIG_ERRORS``
     - 15:0
     - RO
     - 0
     - refused ``ORIGINATE`` commands, saturating at 65,535
   * - 0x010 + 4c
     - ``CORE_HALT[c]``
     - 31:0
     - RO
     - 0
     - bits 15:0 the halted instruction's address, bits 18:16 the halt cause
   * - 0x040 + 4i
     - ``FW_WORDS[i]``
     - 31:0
     - RO
     - 0
     - sixteen words the firmware publishes, kept through a core reset
   * - 0x080 + 4i
     - ``FW_CONFIG[i]``
     - 31:0
     - RW
     - 0
     - thirty-two words the firmware reads, laid out in Firmware

Core ``c`` has its instruction RAM at ``RB_FIRMWARE + 0x8000c`` (8 KB) and its data RAM
at ``RB_FIRMWARE + 0x8000c + 0x4000`` (4 KB). They are served only while the core is
held in ``CORE_RESET``, and otherwise writes are ignored and reads return zero. The
RAMs keep their contents through every reset, so a core that leaves reset runs what was
loaded last. The windows open once the core has been seen in reset, a few cycles after the
``CORE_RESET`` write. ``FW_CONFIG`` and ``FW_WORDS`` are cleared in the 32 cycles after
an ``event_clk`` reset.

Crossings and resets
--------------------

Each core's mailbox (32 words), response FIFO (16 words of 37 bits) and command FIFO
(16 entries of offset and word) are asynchronous FIFOs with Gray-coded pointers. The
halt state and ``CORE_RESET`` cross through two-flop synchronizers and are
quasi-static. The RAM windows use the second port of each RAM in ``event_clk``, and the
core cannot touch the RAM while it is held in reset.

A core is in reset while its ``CORE_RESET`` bit is set or the ``core_clk`` domain is in
reset. The shell then reports ``sp_core_reset`` for it, clears its mailbox, FIFOs,
staging registers and claims, discards the answers of its outstanding SRAM requests,
and offers it no detour. Both sides of its FIFOs stay in reset until the other side
has seen the reset, so neither side leaves it with a stale pointer. The event side is released
only after the core side. The core side's entry into reset reaches the event side as a
synchronous copy, two to three ``event_clk`` cycles later, and the event side reads the
command FIFO's write pointer through three stages, so it never reads a pointer that the
core side has already cleared (:doc:`spec_clocks`, Reset crossings).

An ``event_clk`` reset puts every core and the core side of its FIFOs in reset as well,
whatever the ``core_clk`` domain reset does, because the event side loses every pointer,
detour and answer that the core side could still refer to. Its assertion reaches the
core side asynchronously, and after it ends the core side is released first and the
event side follows, as for ``CORE_RESET``.

Every request of the shell is a register that is loaded only for a live core. A
request that a core in reset has left on the learn port, the verdict port, the cell
port or the buffer window is withdrawn in the first cycle in which the port's ready is
low. A request that the port takes in the cycle the reset is seen goes on, and the
receiving side deals with it. The SRAM controller drops a learn request of a core seen
in reset and answers it with an error, which the shell discards. The scheduler's slice
discards a verdict of a core seen in reset. A cell requested with ``ALLOC`` comes back
and is returned with the core's other cells, and a buffer access is carried out
before any of the core's cells can be freed (see Buffer window). A ``FREEZE`` or
``ORIGINATE`` request stays up
until the scheduler answers, because the scheduler may already have acted on it. A
freeze acknowledged for a core that was reset meanwhile is thawed at once, and the
core's next ``FREEZE`` is requested only after that thaw, so the two never meet at the
scheduler. The cells that a reset core took with ``ALLOC`` and that no presented
``ORIGINATE`` of it handed over are returned to the slow path's pool (see Buffer
window), also when its ``ORIGINATE`` was being walked. Cells of an ``ORIGINATE`` that
was presented before the reset stay with that frame.
Firmware
--------

The firmware is written in C for rv32i and built with the project's make. Each core
runs the same image in a loop: it takes a detour from the mailbox, handles it by its
reason and answers with ``VERDICT``.

.. list-table::
   :header-rows: 1

   * - Reason
     - Handling
     - Verdict
   * - ``SP_REASON_MISS``
     - classify the key, learn it (unless learning is off) and re-inject with the
       action, ``LR_STATUS`` HIT and the learned entry in ``LR_ENTRY``. A learn that
       finds no room, or whose claim or write is refused, re-injects with
       ``LR_STATUS`` DEFAULT and the action, and counts a learn failure.
     - re-inject
   * - ``SP_REASON_ARP``
     - an ARP request for ``GATEWAY_IP`` is answered with an originated reply on the
       ingress port when ``GATEWAY_IP`` is not zero
     - consume
   * - ``SP_REASON_MGMT``, ``SP_REASON_PUNT``
     - counted
     - consume

Classification takes the first valid rule that matches the key, and otherwise the
ingress port's learned default. A rule matches when the ingress port's bit is set in
its port mask, its protocol is zero or equals the key's, and the destination L4 port
lies within its range.

.. list-table:: ``FW_CONFIG``
   :header-rows: 1

   * - Index
     - Bits
     - Meaning
   * - 0
     - 31:0
     - ``GATEWAY_IP``, the IPv4 address the gateway answers ARP for (0: no replies)
   * - 1, 2
     - 31:0, 15:0
     - ``GATEWAY_MAC`` bits 31:0 and 47:32, the source of replies
   * - 3
     - 0
     - learning off: misses are re-injected with ``LR_STATUS`` DEFAULT and nothing is
       written
   * - 4 + p
     - 11:0
     - ``LEARN_DEFAULT[p]``, the action of a new flow of ingress port ``p`` that no
       rule matches
   * - 8 + 2r
     - 31, 27:24, 23:16, 11:0
     - rule ``r`` (0 to 7): valid, port mask, protocol (0 matches any), action
   * - 9 + 2r
     - 15:0, 31:16
     - rule ``r``: lowest and highest destination L4 port
   * - 24 to 31
     -
     - zero

Every field is zero after configuration, so the reset configuration learns every miss
with action 0 and answers no ARP request. The firmware keeps a copy of indices 3 to 23
in data RAM, with the rules decoded per port. While the mailbox is empty the main loop
reads one word per pass and takes its answer on the next pass, and a detour that finds
the copy's last complete round older than ``CONFIG_PERIOD`` (2^15 ``core_clk`` cycles,
655 us) reads all 21 words before it starts. A change of these words therefore applies
to every detour that starts 655 us or more after the register write, and usually within
a few microseconds. An ARP detour reads indices 0 to 2 itself, so a change of the
gateway's addresses applies to the ARP detours that start after the register write.

.. list-table:: ``FW_WORDS``
   :header-rows: 1

   * - Index
     - Meaning
   * - 4c
     - learns completed by core ``c``
   * - 4c + 1
     - learn failures of core ``c``
   * - 4c + 2
     - entries moved by core ``c``
   * - 4c + 3
     - bits 15:0 detours answered by core ``c`` (wrapping), bits 31:16 the most
       ``core_clk`` cycles one learn took, saturating

Learn procedure
~~~~~~~~~~~~~~~

The firmware takes the whole mailbox record first. When no candidate's word 0 carries
the key's signature and a candidate is free, it issues the ``CLAIM`` of the lowest free
one with the ``LEARN_READ`` of its word 0 and classifies the key from the copy of
``FW_CONFIG`` while both are in flight. Once the claim is granted the entry's words 3,
1, 2 and 0 are written, the event is re-injected with ``LR_STATUS`` HIT, and ``FENCE``
and ``RELEASE`` follow. The ``RELEASE`` is issued before the fence's answer is taken,
because the shell holds it until the writes have been answered. The placement limit is
the lowest candidate ``i`` whose word 0 is valid with function number ``i`` and the key's
signature, or 4 when there is none. When no candidate below the limit is free, the
learn relocates as described below. A key without a signature match and without a free
candidate starts the relocation search before it is classified, so the first occupant's
words are read while the key is classified.

The procedure fixes the following points that the sections above leave open.

* A learn writes word 3 as idle age 2 with a zero meter state. The policer treats an
  age of 2 or more as full buckets, which is the state a new flow starts in, and the
  firmware knows neither the current tick nor the profile's bucket sizes. An entry that
  is never policed is therefore invalidated two sweep periods earlier than an idle
  flow.
* When the lowest signature match holds the key itself (words 1 and 2 equal the key's
  apart from the action), nothing is written. The entry is claimed and the event is
  re-injected with HIT, that entry and its stored action. This happens when a first
  detour was dropped after its learn write. A match that holds another flow shadows
  the key, which is learned again below the match as :doc:`spec_flow` requires.
* Every ``CLAIM`` is followed by a ``LEARN_READ`` of the entry's word 0 in the same
  batch, and a word 0 that differs from the value the learn relied on counts as a
  refused claim. The mailbox's copy of word 0 can be older than a learn of another
  core that has already released its claim.
* A learn holds at most five claims (a chain of four moves touches five entries). A
  ``RELEASE`` takes effect ``CLAIM_HOLD`` cycles late, so a core that learns again at
  once can still hold its previous claims, and a claim refused for the limit of eight
  counts as a learn failure.
* The counters of ``FW_WORDS`` are kept in data RAM outside the area that the start-up
  code clears, so they survive a core reset and restart from zero when the firmware is
  reloaded. They are published after every detour. A learn is timed from the taking
  of the record to the ``RELEASE``. Detours with learning off are neither timed nor
  counted as learns or failures. MGMT and PUNT detours are counted only by the
  scheduler (``ST_SLOW_CONSUMED``).
* The firmware sends ``KICK`` once as its main loop starts, after the start-up code has
  cleared the search area and the copy of ``FW_CONFIG`` has been read, and then every
  2^21 ``core_clk`` cycles (42 ms). The first kick comes 91.0 us after the core leaves
  reset (``qspi_registers`` at commit cacd526), and a core takes no detour before it.

Relocation
~~~~~~~~~~

The search is breadth first, up to four moves and 160 occupants, and expands one
occupant at a time. Its roots are the key's candidates at or below the placement limit.
An occupant costs words 1 and 2, a ``HASH`` and three signature reads. The next
occupant's words 1 and 2 are read behind the current occupant's signature reads, so at
most five answers are outstanding and a search reads at most two words beyond the free
entry it finds. ``HASH`` is given the occupant's key with ``key[16:0]`` zero. The
candidate indices and the bucket are linear in those bits, so the occupant's other
candidates and its bucket follow from its entry index without computing the mix in
software.

A quarantined, invalid or unreadable entry is neither free nor movable. The placement
rule is applied to every move, and an entry already on the chain is not used again.
The firmware claims every entry of the chain and checks its word 0 before the first
move, so a refused claim never leaves a chain half moved. The claims are issued ahead of
the reads, because a ``CLAIM`` waits for every earlier read of the core. Each move then
issues ``FREEZE`` and the meter read together, writes the destination's words 1 and 2,
the meter word and word 0, and clears the source. The free entry at the end of the chain
takes its words 1 and 2 before the first freeze, which leaves only three writes under
that freeze. The entry stays free until its word 0 is written, and it is claimed, so no
lookup or other core can see the early words. The move's ``FENCE`` is answered before
the next move writes. An error there, or a meter read with the error flag, thaws the
bucket and ends the learn as a failure.

ARP replies
~~~~~~~~~~~

``GATEWAY_IP`` holds the address with its first byte on the wire in bits 31:24, and
``GATEWAY_MAC`` holds it with its first byte in bits 15:8 of index 2, as
``MGMT_MAC_HI`` does. A request is answered when its EtherType after the tags that
``PR_VLAN_COUNT`` reports is 0x0806, it carries hardware type 1, protocol type 0x0800,
address lengths 6 and 4 and operation 1, its target address is ``GATEWAY_IP``, and no
word of the buffer read is uncorrectable. The reply keeps the request's tags, sends the
gateway's addresses as the sender's and is padded to 60 bytes in one cell.

Firmware image
~~~~~~~~~~~~~~

The sources are in ``fw/``. ``make -C fw BUILD=<dir>`` builds ``<dir>/firmware.elf``,
``<dir>/iram.hex`` (2,048 lines) and ``<dir>/dram.hex`` (1,024 lines), and the default
folder is ``build/fw``. Each line holds one little-endian 32-bit word of the image in
hexadecimal, as ``$readmemh`` reads it. ``fw/mkhex.py`` writes both files from the load
segments of the ELF file and fails on a segment outside the two RAMs. The image is
compiled with ``-O2`` and link-time optimization, which inlines the main loop, the
detour and the common learn into one function. The link script places ``.text`` in the
instruction RAM and the data, the counters and the stack in the data RAM, with ``gp``
at 0x10800 so that every variable is one instruction away. The link fails when the text
exceeds 8 KB or less than 512 bytes are left for the stack.

.. list-table:: Image size
   :header-rows: 1

   * - RAM
     - Size (bytes)
     - Used (bytes)
   * - instruction
     - 8,192
     - 7,532
   * - data
     - 4,096
     - 3,344 (relocation search 3,052, configuration copy 268, counters 20), 752 left
       for the stack

``make -C fw check BUILD=<dir>`` builds the image and runs the host tests in
``fw/test``. They compile the learn, relocation, claim, classification and ARP code
with the host compiler against a simulated shell: a 131,072-entry flow table, claims
that can be refused, refused writes, a packet buffer, and command and response FIFOs
of 16 places that report a command the core would wait on forever. The candidate
indices, the signature and the bucket are computed again in the test, bit by bit, from
:doc:`formats`. The run ends with one line ``N passed, N failed``.

.. list-table:: Host tests
   :header-rows: 1

   * - Test
     - Checks
   * - ``lowest_free``
     - with 0 to 3 candidates taken, the lowest free one is learned, claimed first,
       written 3, 1, 2, 0, then re-injected, fenced and released
   * - ``placement_rule``
     - a candidate holding the key's function number and signature is never passed,
       the learn goes below it, relocates or fails
   * - ``shadowed_key``
     - a key above another flow's signature match is learned again below it, a key at
       its own match is answered from its entry
   * - ``relocation``
     - chains of 1, 2 and 4 moves are moved last hop first under the moved flow's
       freeze (words 1 and 2 of the chain's free entry ahead of it), meter words kept,
       sources cleared after, a chain of 5 fails
   * - ``claim_refused``
     - a refused claim re-injects DEFAULT with the action and counts a failure, and so
       does a write refused behind the fence
   * - ``quarantine``
     - quarantined entries are neither free nor movable
   * - ``arp_reply``
     - reply bytes for an untagged and a tagged request, no reply for another address,
       with ``GATEWAY_IP`` zero or with an uncorrectable word, MGMT and PUNT consumed
   * - ``classify``
     - port mask, protocol 0 matching any, inclusive L4 range, first match wins, port
       default, learning off
   * - ``fill``
     - random keys (fixed seed) into an empty table until the first learn fails, which
       must be between 93.5% and 95.5% fill, every learned flow still found
   * - ``learn_time``
     - the image itself, run by an instruction-level model of rv32i on the simulated
       shell, learns 2,000 random keys at 71%, 85% and 90% fill, and prints the time
       from taking the record to the ``VERDICT`` by the number of occupants searched. At
       71% the median of that time must be at most the firmware's 300 cycles (see Learn
       latency) and the mean learn at most 1,600 cycles
   * - ``config_copy``
     - on the model, a changed port default is used after 2,000 cycles of empty
       mailbox, and after ``CONFIG_PERIOD`` cycles without one

The ``fill`` test learned 123,443 flows and first failed at 94.18% fill, against
94.6% in the relocation study of :doc:`spec_flow`. Its SRAM words per learn include
the four words that the shell reads for the mailbox, the claim check, the search's
reads beyond the entry it finds, the moves and the writes:

.. list-table:: SRAM words per learn, host test
   :header-rows: 1

   * - Fill
     - Reads by the firmware, mean and worst
     - All words, mean and worst
     - Relocation study, all words
   * - 70.5 to 71.5%
     - 4.7, 47
     - 14.1, 65
     -
   * - 84.5 to 85.5%
     - 14.8, 124
     - 26.3, 147
     -
   * - 89.5 to 90.5%
     - 29.3, 321
     - 42.6, 349
     -
   * - 70 to 75%
     - 5.2, 67
     - 14.6, 85
     - 12.3
   * - 85 to 90%
     - 21.4, 321
     - 33.7, 349
     - 30.6
   * - 90 to 95%
     - 57.1, 806
     - 72.4, 834
     - 78.5

The model times an instruction as one cycle, with two more for a taken branch or jump
and one more for a load. It assumes four cycles for each crossing, two for a shell
register, twelve for an SRAM read with one read every two cycles, and 40 for a bucket
freeze to drain. The crossings match the shell's FIFOs, whose two-flop Gray-coded
pointers take three to four cycles each way. Twelve cycles is the short end of the 12 to
25 cycles that a read through the learn port takes. With 25 cycles the median below is
unchanged and the mean at 71% fill rises by 21 cycles, because the claim check's answer
arrives while the key is classified. The figures are estimates until the cores run the
image. Setting ``FW_PROFILE`` to a file prefix makes ``learn_time`` write the count and
cycles of every instruction at each fill, and ``fw/test/profile.py`` folds them per
source function.

.. list-table:: Learn time, instruction-level model (``core_clk`` cycles)
   :header-rows: 1

   * - Fill
     - Record to ``VERDICT``, median and 99th percentile
     - Whole learn, mean and worst
     - Cycles per instruction
     - SRAM words per learn
   * - 71%
     - 295, 3,091
     - 749, 5,880
     - 1.42
     - 14.5
   * - 85%
     - 1,133, 9,333
     - 1,823, 19,495
     - 1.41
     - 28.5
   * - 90%
     - 1,976, 21,874
     - 3,763, 29,103
     - 1.40
     - 51.3

The firmware therefore meets both learn targets at 71% fill, and ``learn_time``
passes. It misses the 99th percentile of Learn latency, because a quarter of the
learns at 71% find all four candidates taken (0.71^4) and the slowest of them search
several occupants and move up to four entries under a freeze each. On the model a learn
that searches one occupant takes 1,133 cycles from the record to the ``VERDICT``, and
every further occupant adds about 420, so no relocation fits the 900 cycles that the
99th percentile leaves the firmware. An occupant costs about 200 instructions (its
words, the key for ``HASH``, three probes and the new nodes), which bounds what the
firmware alone can reach.

Learn budget
------------

At 50,000 learns/s the four cores have 4,000 cycles per learn. The firmware learn path
is held to 1,600 cycles on average, 40% of the slow path. The budget below is for the
fill at which the table settles with the reset ageing values (71%, see
:doc:`spec_flow`). An SRAM word read through the learn port costs about 25 cycles with
four reads in flight (two crossings, the controller queue and the load). The model
column is the mean per learn of the instruction-level model at 71% fill.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (cycles)
     - Model (cycles)
   * - take the event, key, parse result and the four candidates' signature words from
       the mailbox
     - 60
     - 117
   * - classify the flow and pick its action from the firmware's tables
     - 300
     - 12
   * - pick a free candidate that the placement rule allows, claim and check it
     - 40
     - 38
   * - relocation search and moves, mean at 71% fill (4 extra words)
     - 200
     - 354
   * - write the entry (four posted writes), re-inject, fence and release
     - 100
     - 85
   * - statistics, loop and the copy of ``FW_CONFIG``
     - 100
     - 143
   * - Total
     - 800
     - 749

The relocation line is over its budget, and the total is within the 1,600 cycles.
The remaining 800 cycles cover higher fill. The budget's estimate grows to about 30
words and 1,050 cycles per learn at 85% fill and 79 words and 2,300 cycles at 90%. The
model takes 1,823 cycles at 85% and 3,763 at 90%, so learning at 50,000/s fits the
1,600-cycle budget up to about 82% fill and the whole slow path (4,000 cycles) up to
about 90%, interpolated between the model's fills. Above that the sustained learn rate
falls below 50,000/s and detours are dropped as ``ST_DROP_SLOW_FULL``. The ageing limit
keeps the table below that fill at the required learn rate.

Learn latency
-------------

The learn latency runs from the miss (lookup completion) to the re-injection. The
firmware re-injects as soon as the entry's writes are issued, with the entry index in
``LR_ENTRY``, and the hold entry retires when those writes complete. The targets, at
50,000 learns/s under full fast-path load and 71% fill, are a median of 8 us and a
99th percentile of 20 us, measured by the testbench per detour.

The median of 8 us is 400 ``core_clk`` cycles. The shell and the scheduler take up to
about 100 of them, which leaves the firmware 300 cycles from taking the mailbox record
to its ``VERDICT``. The same 100 cycles leave it 900 cycles of the 20 us.

.. list-table::
   :header-rows: 1

   * - Step outside the firmware
     - ``core_clk`` cycles
   * - the miss leaves the lookup stage and the shell takes the detour
     - 10
   * - candidate indices and bucket
     - 5
   * - word 0 of the four candidates through the learn port (one read every two cycles)
     - 31
   * - 21 mailbox words at one per ``event_clk`` cycle and the crossing
     - 21
   * - ``VERDICT`` crossing and re-injection into the policing queue
     - 10
   * - queueing for a free core at 40% load, median
     - 0
   * - margin
     - 23
   * - Total
     - 100

A held follower leaves within 30 us only when the learn is fast enough: about 20 us
for 64-byte frames and about 9 us for 1,522-byte frames (30 us less its reception,
``P``, the crossings and its place in the released burst). Followers of slower learns
are dropped as ``ST_DROP_EGRESS_LATE``, which the latency requirement allows because
they are not fast-path frames. A detour still open after ``DETOUR_TIMEOUT`` (1 ms) is
dropped with its followers.

Other duties
------------

ARP requests and management frames are consumed (``ST_SLOW_CONSUMED``). A reply or
any frame the slow path sends is originated as described above. It then meets the
``B_SLOW`` rule like a re-injected frame. A core that waits for cells therefore never
holds anything the fast path needs.

Buffer window
-------------

A core takes a cell with ``sp_alloc`` from the 32 kept for the slow path. The
request passes a slice beside the cell manager, and the cell comes back with
``sp_alloc_rvalid`` a cycle after the cell manager's grant, at the earliest two
cycles after the first cycle of ``sp_alloc_valid``. The cell is marked as the end of a
chain, so a chain built with ``sp_link`` ends at its last
linked cell. ``sp_link`` has no ready. Links are queued and written within three
cycles, with the slow path as the owner, so they may only name cells that ``sp_alloc``
gave out. A read through ``sp_buf`` waits until the earlier writes through the window
have reached the RAM, so it returns the new data. Words are returned corrected, and
``sp_buf_rerror`` comes with ``sp_buf_rvalid`` when either half of the word had a
two-bit error. The shell keeps the flag with the word and sets ``RESP_HI`` bit 31 of
each of its four ``BUF_READ`` responses, and of no other response.

The shell keeps the cells it gave out until their core's next ``ORIGINATE`` hands them
over or refuses them, and it frees those of a refused ``ORIGINATE`` and those that a reset
core held and no presented ``ORIGINATE`` took. Each is freed alone through ``sp_free``,
one request at a time and at the earliest four cycles after the last
``sp_alloc_rvalid``, because the cell manager writes the end mark of a new cell two
cycles after its grant and the free reads that entry for the owner. A freed cell waits
in its slice while a buffer window access waits in the window's slice, so a write that
a core handed over as it went into reset reaches the RAM before that core's cells can
be given out again.

``sp_free`` is the fifth requester of the free engine's single-cell arbiter, after the
four egress editors. That arbiter grants one request in every cycle while the frame
path runs, and it is round robin, so the requesters after the last winner go first. A
free therefore waits for at most one grant to each editor and is taken at the latest in
the fifth cycle in which its slice presents it to the arbiter, whatever the traffic on
the egress ports.
