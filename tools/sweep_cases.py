#!/usr/bin/env python3
import argparse
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "top")

PORTS = [{"ppm": 0, "phase_ns": 1.0}, {"ppm": 0, "phase_ns": 3.1}, {"ppm": 0, "phase_ns": 5.3},
         {"ppm": 0, "phase_ns": 6.7}]
FIRST_NS = 60000
# a multiple of the four-cycle output turn, so that every step meets the same event_clk phase
SPACING_NS = 12800
STEP_NS = 16
PORT_ENABLE = "0x02000"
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


def handoff_case(offsets, comment):
    end = FIRST_NS + SPACING_NS * len(offsets) + 10000
    # one 64-byte frame every SPACING_NS
    rate = (64 + 20) * 8 / SPACING_NS
    return {
        "ci": True,
        "slow_path": "standin",
        "setup_end_ns": 40000,
        "end_ns": end,
        "ports": PORTS,
        "defaults": [1, 1, 1, 1],
        "actions": [{"index": 1, "verdict": "forward"}],
        "flows": [handoff_flow()],
        "traffic": [{"flow": "h1", "size": 64, "count": len(offsets), "start_ns": FIRST_NS, "rate": rate}],
        "registers": empty_reads(end - 8000),
        "testbench": {"sums": [{"name": "every frame from port 1 leaves port 0 or is counted there as link down",
                                "left": ["port1.RX_GOOD"], "right": ["port0.TX_GOOD", "port0.DROP_LINK_DOWN"]}]},
        "comment": comment,
    }


def link_down():
    offsets = list(range(700, 2108 + 1, STEP_NS))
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


CASES_WRITTEN = {"handoff_link_down": link_down, "handoff_tx_disable": tx_disable}


def main():
    parser = argparse.ArgumentParser(description="write the top-level cases that sweep an event in steps")
    parser.add_argument("names", nargs="*", default=sorted(CASES_WRITTEN))
    args = parser.parse_args()
    for name in args.names:
        with open(os.path.join(CASES, name + ".json"), "w") as handle:
            json.dump(CASES_WRITTEN[name](), handle, indent=1)
            handle.write("\n")
        print("wrote tests/cases/top/%s.json" % name)


if __name__ == "__main__":
    main()
