#!/usr/bin/env python3
import argparse
import json
import os
import random

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "top")

PORTS = [{"ppm": 0, "phase_ns": 1.0}, {"ppm": 0, "phase_ns": 3.1}, {"ppm": 0, "phase_ns": 5.3},
         {"ppm": 0, "phase_ns": 6.7}]
FIRST_NS = 60000
# a multiple of the four-cycle output turn, so that every step meets the same event_clk phase
SPACING_NS = 12800
STEP_NS = 16
PORT_ENABLE = "0x02000"
# frame counts (low words) of port 0's ST_TX_GOOD and ST_DROP_LINK_DOWN
TX_GOOD_0 = "0x10130"
LINK_DOWN_0 = "0x10110"
# the request edge of a write is qspi_sck rising edge 21, 860 ns after the host starts it
WRITE_REQUEST_NS = 860


def handoff_flow():
    return {"name": "h1", "port": 1, "kind": "ipv4", "proto": 17, "src": "10.1.0.1", "dst": "10.0.1.1",
            "sport": 1001, "dport": 2001, "table": {"action": 1}}


def empty_reads(time_ns):
    reads = [{"time_ns": time_ns, "op": "read", "addr": "0x03000", "expect": 1536, "note": "every cell free"}]
    for port in range(4):
        reads.append({"time_ns": time_ns, "op": "read", "addr": "0x%05x" % (0x01030 + 4 * port), "expect": 0,
                      "note": "no event entry of port %d in use" % port})
    return reads


def crossing_reads(time_ns, count):
    # the sweep must reach both sides of the port going down: some frames leave and some
    # are dropped, whatever the pipeline's delay
    reads = [{"time_ns": time_ns, "op": "read", "addr": address, "note": note}
             for address, note in ((TX_GOOD_0, "frames sent by port 0"),
                                   (LINK_DOWN_0, "link-down drops of port 0"))]
    fields = [{"addr": read["addr"], "time_ns": time_ns, "fields": [{"bits": [31, 0], "min": 1, "max": count - 1}]}
              for read in reads]
    return reads, fields


def handoff_case(offsets, comment):
    end = FIRST_NS + SPACING_NS * len(offsets) + 10000
    # one 64-byte frame every SPACING_NS
    rate = (64 + 20) * 8 / SPACING_NS
    reads, fields = crossing_reads(end - 8000, len(offsets))
    return {
        "ci": True,
        "setup_end_ns": 40000,
        "end_ns": end,
        "ports": PORTS,
        "defaults": [1, 1, 1, 1],
        "actions": [{"index": 1, "verdict": "forward"}],
        "flows": [handoff_flow()],
        "traffic": [{"flow": "h1", "size": 64, "count": len(offsets), "start_ns": FIRST_NS, "rate": rate}],
        "registers": empty_reads(end - 8000) + reads,
        "testbench": {"sums": [{"name": "every frame from port 1 leaves port 0 or is counted there as link down",
                                "left": ["port1.RX_GOOD"], "right": ["port0.TX_GOOD", "port0.DROP_LINK_DOWN"]}],
                      "read_fields": fields},
        "comment": comment,
    }


def link_down():
    offsets = list(range(700, 2604 + 1, STEP_NS))
    case = handoff_case(offsets, (
        "written by tools/sweep_cases.py: %d 64-byte frames from port 1 to port 0, each followed by a 3 us stop "
        "of port 0's receive clock that starts %d to %d ns after the frame's first bit, %d ns later at each step, "
        "so that the link-down decision passes the frame's hand-off; each frame leaves or is counted as "
        "ST_DROP_LINK_DOWN of port 0 with its bytes, and the buffer and the event entries are empty at the end"
        % (len(offsets), offsets[0], offsets[-1], STEP_NS)))
    case["events"] = [{"kind": "rxstop", "port": 0, "time_ns": FIRST_NS + SPACING_NS * k + offset,
                       "duration_ns": 3000} for k, offset in enumerate(offsets)]
    return case


def tx_disable():
    offsets = list(range(1660, 3260 + 1, STEP_NS))
    case = handoff_case(offsets, (
        "written by tools/sweep_cases.py: %d 64-byte frames from port 1 to port 0, each met by a PORT_ENABLE "
        "write that clears the transmit enable of port 0 with its request edge %d to %d ns after the frame's "
        "first bit, %d ns later at each step, and sets it again 6 us after the frame; each frame leaves or is "
        "counted as ST_DROP_LINK_DOWN of port 0 with its bytes, and the buffer and the event entries are empty "
        "at the end" % (len(offsets), offsets[0], offsets[-1], STEP_NS)))
    writes = []
    for k, offset in enumerate(offsets):
        start = FIRST_NS + SPACING_NS * k
        writes.append({"time_ns": start + offset - WRITE_REQUEST_NS, "op": "write", "addr": PORT_ENABLE,
                       "data": "0xe0f"})
        writes.append({"time_ns": start + 6000, "op": "write", "addr": PORT_ENABLE, "data": "0xf0f"})
    case["registers"] = writes + case["registers"]
    case["testbench"]["allow"] = [{"flow": "h1", "number": k, "outcomes": ["DROP_LINK_DOWN"]}
                                  for k in range(len(offsets))]
    return case


def pair_flow(name, port, action):
    return {"name": name, "port": port, "kind": "ipv4", "proto": 17, "src": "10.%d.0.1" % port,
            "dst": "10.%d.1.1" % (port ^ 1), "sport": 1001, "dport": 2001, "table": {"action": action}}


def transmit_start():
    # one frame at a time through an idle egress, EGRESS_BACKLOG[1] read back to back
    sizes = [1200, 1306, 1412, 1518]
    spacing = 40000
    read_ns = 2300
    first = 50000
    end = first + spacing * len(sizes)
    traffic = [{"flow": "s0", "size": size, "count": 1, "start_ns": first + spacing * k}
               for k, size in enumerate(sizes)]
    reads = [{"time_ns": first + read_ns * k, "op": "read", "addr": "0x01024"}
             for k in range((end - first) // read_ns)]
    return {
        "ci": True,
        "setup_end_ns": 40000,
        "end_ns": end + 10000,
        "ports": PORTS,
        "defaults": [1, 1, 1, 1],
        "actions": [{"index": 1, "verdict": "forward"}],
        "flows": [pair_flow("s0", 0, 1)],
        "traffic": traffic,
        "registers": reads + empty_reads(end + 2000),
        "testbench": {"backlog": {"port": 1, "pipeline_ns": 900}},
        "checks": {"latency_ports": [1]},
        "comment": ("written by tools/sweep_cases.py: single frames of %s bytes from port 0 to the idle port 1, "
                    "%d us apart, with EGRESS_BACKLOG[1] read every %.1f us; after every read that finds B above "
                    "zero the frame's wire must end within B byte times and 0.9 us of transmit pipeline"
                    % (", ".join("%d" % s for s in sizes), spacing // 1000, read_ns / 1000)),
    }


def size_mix(seed, duration_ns):
    # nine frames in ten of 64 bytes, the others 65 to 1,518 bytes, back to back
    rng = random.Random(seed)
    runs = []
    elapsed = 0
    while elapsed < duration_ns:
        size = rng.randint(65, 1518)
        runs.append(size)
        elapsed += (9 * (64 + 20) + size + 20) * 8
    return runs


def line_rate_deadline():
    duration = 800000
    first = 41000
    traffic = []
    for flow in ("v0", "w2"):
        start = first
        for size in size_mix(21, duration):
            traffic.append({"flow": flow, "size": 64, "count": 9, "start_ns": start, "rate": 1.0})
            start += 9 * (64 + 20) * 8
            traffic.append({"flow": flow, "size": size, "count": 1, "start_ns": start})
            start += (size + 20) * 8
    # the counters are read once port 1's backlog, at most 30 us, has drained
    end = start + 60000
    return {
        "ci": True,
        "setup_end_ns": 40000,
        "end_ns": end,
        "ports": PORTS,
        "defaults": [1, 1, 1, 1],
        "actions": [{"index": 1, "verdict": "forward"},
                    {"index": 3, "verdict": "forward", "vlan": "push", "tag": "0x0064"}],
        "flows": [pair_flow("v0", 0, 3), pair_flow("w2", 2, 1)],
        "traffic": traffic,
        "registers": empty_reads(end - 10000),
        "testbench": {"deadline_ports": [1]},
        "checks": {"latency_ports": [3]},
        "comment": ("written by tools/sweep_cases.py: ports 0 and 2 at line rate for %d us, nine frames in ten of "
                    "64 bytes and the others 65 to 1,518 bytes. Port 0's frames get a VLAN push, so port 1 is "
                    "oversubscribed and every frame that leaves it must do so within 30 us of its first bit in, "
                    "the others being dropped at the hand-off. Port 2's are forwarded unedited, so port 3 is not "
                    "oversubscribed and every frame leaves it within 30 us, none dropped as ST_DROP_LATENCY"
                    % (duration // 1000)),
    }


CASES_WRITTEN = {"handoff_link_down": link_down, "handoff_tx_disable": tx_disable,
                 "transmit_start": transmit_start, "line_rate_deadline": line_rate_deadline}


def main():
    parser = argparse.ArgumentParser(description="write the top-level cases made of long regular lists")
    parser.add_argument("names", nargs="*", default=sorted(CASES_WRITTEN))
    args = parser.parse_args()
    for name in args.names:
        with open(os.path.join(CASES, name + ".json"), "w") as handle:
            json.dump(CASES_WRITTEN[name](), handle, indent=1)
            handle.write("\n")
        print("wrote tests/cases/top/%s.json" % name)


if __name__ == "__main__":
    main()
