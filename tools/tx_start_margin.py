#!/usr/bin/env python3
"""Worst-case margin of the transmit start level against the egress editor's fill.

Plays the egress editor (loge_tx_editor) and the transmit MAC (loge_mac_tx) cycle by
cycle with the longest waits that their arbiters allow, and prints the least time by
which a word reaches the MAC before the MAC needs it. Fails when a word can be late.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EVENT_NS = 16.0
TX_NS = 8.0

# packet buffer: grant to response valid, word in the editor's store one cycle later
READ_CYCLES = 5
CREDIT = 3
# read arbiter, four editors and the slow-path window in round robin
READ_WAIT = 4
# link table port B: eight other requesters in round robin, and the slow path's link
# writes and end marks, each at most one cycle in three, take it meanwhile
LINK_WAIT = 27
# write side to the MAC: gray pointer, two flops, pointer register, then the level
# register or the two read registers, plus one tx_clk cycle of phase
LEVEL_TX = 5
DATA_TX = 6
# eof written to the frame count seen by the MAC
WHOLE_TX = 8
# MAC: start decision to the first word taken, then one word every four cycles
FIRST_NEED_TX = 8
WORD_TX = 4


def write_cycles(length, fast_reads, fast_cells, pop):
    """event_clk cycle, counted from the hand-off to the editor, at which each 4-byte
    word of a frame of length bytes is written into the transmit FIFO. The first
    fast_reads reads are granted at once and the rest wait READ_WAIT cycles; the link
    reads of the first fast_cells cells are at once and the rest wait LINK_WAIT."""
    words = (length + 15) // 16
    chunks = (length + 3) // 4
    grants, credit_back, chunk_at = [], [], []
    cell_open = 1
    link_ready = cell_open + 3 + (0 if fast_cells > 0 else LINK_WAIT)
    next_chunk = 0
    cell = 0
    for k in range(words):
        request = cell_open if k % 4 == 0 else max(cell_open, grants[-1] + 1)
        if k >= CREDIT:
            request = max(request, credit_back[k - CREDIT])
        grant = request + (0 if k < fast_reads else READ_WAIT)
        grants.append(grant)
        stored = grant + READ_CYCLES + 1
        for _ in range(min(4, chunks - 4 * k)):
            next_chunk = max(stored, next_chunk)
            chunk_at.append(next_chunk)
            next_chunk += 1
        credit_back.append(next_chunk)
        if k % 4 == 3 and k != words - 1:
            advance = max(grant + 1, link_ready)
            cell_open = advance + 1
            cell += 1
            link_ready = cell_open + 3 + (0 if cell < fast_cells else LINK_WAIT)
    if pop:
        # the popped tag is read from the store without a write, which costs a cycle
        chunk_at = chunk_at[:3] + [c + 1 for c in chunk_at[4:]]
    # txf_valid a cycle after the chunk, the write at the end of that cycle
    return [c + 2 for c in chunk_at]


def margin(length, start_bytes, fast_reads, fast_cells, pop, tx_ns):
    written = [c * EVENT_NS for c in write_cycles(length, fast_reads, fast_cells, pop)]
    level = start_bytes // 4
    whole = written[-1] + WHOLE_TX * tx_ns
    start = whole if level > len(written) else min(whole, written[level - 1] + LEVEL_TX * tx_ns)
    return min(start + (FIRST_NEED_TX + WORD_TX * k) * tx_ns - (w + DATA_TX * tx_ns)
               for k, w in enumerate(written))


def rtl_start_bytes():
    with open(os.path.join(ROOT, "rtl", "mac", "loge_port_mac.v")) as handle:
        found = re.search(r"parameter\s+TX_START_BYTES\s*=\s*(\d+)", handle.read())
    if not found:
        raise SystemExit("TX_START_BYTES not found in rtl/mac/loge_port_mac.v")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-bytes", type=int, help="start level, default TX_START_BYTES of the RTL")
    parser.add_argument("--ppm", type=float, default=10000.0, help="tx_clk fast against event_clk")
    args = parser.parse_args()
    start_bytes = args.start_bytes or rtl_start_bytes()
    tx_ns = TX_NS / (1.0 + args.ppm * 1e-6)

    worst = None
    for length in (60, 64, 65, 128, 256, 511, 512, 1024, 1514, 1518, 1522, 1526):
        words = (length + 15) // 16
        for fast_reads in range(words + 1):
            for fast_cells in range((words + 3) // 4 + 1):
                for pop in (False, True):
                    slack = margin(length, start_bytes, fast_reads, fast_cells, pop, tx_ns)
                    if worst is None or slack < worst[0]:
                        worst = (slack, length, fast_reads, fast_cells, pop)
    slack, length, fast_reads, fast_cells, pop = worst
    print("start level %d bytes, tx_clk %+.0f ppm: least margin %.1f ns (%d-byte frame, %d reads and %d link "
          "reads at once, then the longest waits%s)" % (start_bytes, args.ppm, slack, length, fast_reads,
                                                       fast_cells, ", VLAN pop" if pop else ""))
    if slack < 0:
        print("FAIL a word can reach the transmit MAC after it is needed")
        return 1
    print("PASS no word reaches the transmit MAC after it is needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
