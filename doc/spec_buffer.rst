Packet buffer
=============

The packet buffer holds 96 KB as 6,144 words of 16 bytes in ``event_clk``. A word is
two 64-bit halves, each with an 8-bit SECDED code (see Stored word), so a word is 144
bits across four DP16KD in 512 x 36 mode. Twelve such groups give the 6,144 words in 48
block RAMs. The aggregator writes through port A and the egress editors and the
slow-path window read through port B (50% of each port at full load, see
:doc:`spec_overview`).

Cells and links
---------------

The buffer is divided into 1,536 cells of 64 bytes (four words). Word ``w`` of cell
``c`` is at buffer address ``{c[10:0], w[1:0]}``. A frame occupies a chain of cells,
its first cell is ``BASE_HEAD`` and each cell's successor is held in the link table.
The free list is a FIFO of cell numbers. A link entry holds the next cell (11 bits),
the end-of-chain bit and the owner (3 bits), 15 bits with a 6-bit SECDED code, and a
free-list entry holds a cell number (11 bits) with a 5-bit code. The codes are built
like the packet word's (see Stored word): data bit ``j`` takes the ``j``-th Hamming
position from 3 that is not a power of two, check bit ``k`` is the parity of the data
bits whose position has bit ``k`` set, and the last check bit makes the parity of the
entry even. An entry is stored as ``{code, data}``. Both tables hold 1,536 entries.

The aggregator takes a cell from the free list when a frame starts and at every 64
bytes, charging it to the ingress port's share of 376. The slow path takes cells from
its own 32. When the share is used up the frame is dropped, its partial chain is
freed and ``ST_DROP_NO_CELL`` is counted. A chain is freed whole (``free_*``) when its
frame has been streamed into the transmit FIFO or dropped, one cell per cycle, back
into the free list and the owner's share. The egress editors return single cells as
they stream, and the slow path returns the cells it frees one at a time on its own
single-cell port. Single cells go before the chains, one a cycle in round-robin order
over these five ports. At most 11.8 M cells/s are allocated (two cells per 85 byte
times on four ports), 19% of the free list's cycles.

Error correction
----------------

Every read is checked and corrected in the pipeline of its reader.

.. list-table::
   :header-rows: 1

   * - Error
     - Packet word
     - Link or free-list entry
   * - single bit
     - corrected on the fly, and a frame with corrected words counts one
       ``ST_ECC_CORRECTED`` against its egress port with the number of corrected words
       as its byte count
     - corrected on the fly and counted
   * - two bits
     - the egress editor marks the frame (``txf_status[0]``), the transmit MAC ends it
       with a bad FCS and counts ``ST_DROP_ECC`` against the egress port instead of
       ``ST_TX_GOOD``, a slow-path read returns an error flag
     - the entry is not used (see Broken entries), an error flag is set, admission
       stops (frames are counted as ``ST_DROP_NO_CELL``) and the forwarding heartbeat
       stops, which opens the relay. Software recovers with an ``event_clk`` reset.

Words and entries are not scrubbed, because every one is rewritten before it is read
again. An entry of all zeros is a valid code word, so a link entry never written since
configuration reads as zero without an error. ``ECC_INJECT`` with ``ECC_MASK``,
``LINK_MASK`` and ``FREE_MASK`` (see :doc:`interface`) invert chosen stored bits of the
next word or entry written, so the testbench can reach every path. Corrected entries are
counted in ``LINK_CORRECTED``.

Broken entries
--------------

A link-table or free-list entry read with an uncorrectable error is a broken entry.
Its next cell, owner and cell number are unknown, so no reader acts on them, and the
cells that only the entry could reach stay allocated until the ``event_clk`` reset.

.. list-table::
   :header-rows: 1

   * - Reader
     - Action on a broken entry
   * - egress editor, following a frame's chain
     - The cell that holds the entry is streamed whole. Every later word of the frame
       is sent as zeros and marked uncorrectable, so the frame keeps its length and the
       transmit MAC ends it with a bad FCS and counts ``ST_DROP_ECC`` against the egress
       port. No cell past the entry is read or freed.
   * - free engine, single cell or chain walk
     - The cell is not returned and stays charged to its owner. A chain walk ends
       there, so the rest of the chain stays allocated. ``FREE_STOPPED`` counts it.
   * - allocator, free list
     - The cell number is dropped and never allocated, so that cell is neither free nor
       held until the reset.
   * - register block, ``LINK_DATA``
     - The entry is returned as read, with bit 15 set.

Every read of a broken entry counts once in ``LINK_UNCORRECTABLE``. A frame of several
cells whose first link is broken is therefore read twice: once by its editor and once
by the free engine when the editor returns the cell, and one ``FREE_STOPPED`` is
counted. An end-of-chain entry is not read by the editor, so a broken one leaves the
frame's data and FCS good and is found only by the free engine. The fault of the
first broken entry stops admission two cycles after the read, and a frame already
admitted still leaves. Only a frame read past a broken entry carries wrong data, and
it always ends with a bad FCS.

Stored word
-----------

A buffer word ``d[127:0]`` is stored as ``{c1, d[127:64], c0, d[63:0]}``, so the code
``c0`` of the low half is in stored bits 71:64 and ``c1`` of the high half in bits
143:136. The code is an extended Hamming code. In each half, data bit ``j`` takes the
``j``-th Hamming position from 3 to 71 that is not a power of two. Check bit ``k`` (0 to
6) is the parity of the data bits whose position has bit ``k`` set, and check bit 7
makes the parity of all 72 bits even. A single flipped bit in a half is corrected. Two
flipped bits, or a syndrome that points past position 71, make the word uncorrectable.
One mask bit therefore tests correction, and two mask bits in the same half test
detection.
