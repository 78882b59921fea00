#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from refmodel import CaseError, Model, load  # noqa: E402
from refmodel import expected, regmap, stim  # noqa: E402
from refmodel import frames as fr  # noqa: E402
from refmodel.case import REASONS, find_case  # noqa: E402
from refmodel.defs import DEFS, port_counter  # noqa: E402
from refmodel.flowkey import INDEX_BITS, order_bucket, word_address  # noqa: E402
from refmodel.model import Outcome  # noqa: E402

# settings of the testbench that the reference model does not take
BENCH_KEYS = {"reinject_sweep", "freezes", "arp_reply", "read_fields", "allow", "silence", "sums", "meter_word",
              "deadline_ports", "backlog"}
FREEZE_STEP_MAX_NS = 900
REPLY_LENGTH = 60
REPLY_WINDOW_NS = (-1000, 3000)


def split_case(name, outdir):
    # the model reads the case without its testbench section, from a copy in the case folder
    path = find_case(name)
    with open(path) as handle:
        try:
            spec = json.load(handle)
        except json.JSONDecodeError as error:
            raise CaseError("%s: %s" % (path, error))
    bench = spec.pop("testbench", {})
    unknown = set(bench) - BENCH_KEYS
    if unknown:
        raise CaseError("testbench: unknown keys %s" % ", ".join(sorted(unknown)))
    os.makedirs(outdir, exist_ok=True)
    copy = os.path.join(outdir, os.path.basename(path))
    if not copy.endswith(".json"):
        copy += ".json"
    with open(copy, "w") as handle:
        json.dump(spec, handle, indent=1)
    return copy, bench


def arp_reply(request, gateway_mac, gateway_ip=None):
    # the reply keeps the request's tags; the firmware answers only a well-formed request
    # for GATEWAY_IP, the stand-in every request
    tags = 0
    while request[12 + 4 * tags:14 + 4 * tags] in (b"\x81\x00", b"\x88\xa8") and tags < 2:
        tags += 1
    o = 4 * tags
    if len(request) < 42 + o or request[12 + o:14 + o] != b"\x08\x06" or request[20 + o:22 + o] != b"\x00\x01":
        return None
    if gateway_ip is not None:
        if not gateway_ip or request[14 + o:20 + o] != bytes.fromhex("000108000604"):
            return None
        if int.from_bytes(request[38 + o:42 + o], "big") != gateway_ip:
            return None
    reply = bytearray(REPLY_LENGTH)
    reply[0:6] = request[6:12]
    reply[6:12] = gateway_mac
    reply[12:20 + o] = request[12:20 + o]
    reply[20 + o:22 + o] = b"\x00\x02"
    reply[22 + o:28 + o] = gateway_mac
    reply[28 + o:32 + o] = request[38 + o:42 + o]
    reply[32 + o:38 + o] = request[22 + o:28 + o]
    reply[38 + o:42 + o] = request[28 + o:32 + o]
    return bytes(reply)


def add_counter(items, ident, frames, size):
    for item in items:
        if item["id"] == ident:
            item["frames"] = [item["frames"][0] + frames[0], item["frames"][1] + frames[1]]
            item["bytes"] = [item["bytes"][0] + size[0], item["bytes"][1] + size[1]]
            return
    raise CaseError("counter %d is not read" % ident)


def add_replies(model, data):
    # each consumed ARP request is answered by a reply on its own port, which meets B_SLOW there
    rule = model.rules["reason"][REASONS["arp"]]
    if rule["verdict"] != DEFS["SP_VERDICT_CONSUME"]:
        raise CaseError("arp_reply needs the ARP verdict consume")
    firmware = model.firmware
    frames = data["frames"]
    counters = data["counters"]["items"]
    replies = 0
    for result in sorted(model.results, key=lambda r: r.frame.serial):
        if getattr(result, "cls", None) != fr.CLASS_ARP or not result.detours:
            continue
        if result.nominal.kind != "consume" or len(result.outcomes) != 1:
            raise CaseError("ARP request %d may not be consumed" % result.frame.serial)
        if firmware is None:
            reply = arp_reply(result.frame.wire[:-4], model.case.gateway_mac)
        else:
            reply = arp_reply(result.frame.wire[:-4], firmware["gateway_mac"], firmware["gateway_ip"])
        if reply is None:
            continue
        port = result.frame.port
        detour = result.detours[0]
        start = detour.accept_ns + detour.rule["latency_ns"] + REPLY_WINDOW_NS[0]
        end = detour.answer_max + REPLY_WINDOW_NS[1]
        busy = any(o.kind == "tx" and o.egress == port and start - model.params.latency_ns <= r.frame.rx_end_ns <= end
                   for r in model.results for o in r.outcomes)
        outcomes = ["tx", "DROP_EGRESS_LATE"] if busy else ["tx"]
        frames.append({"serial": len(frames), "port": port, "flow": "reply to %s" % result.frame.flow, "number": 0,
                       "error": None, "sent": True, "cut": False, "outcomes": outcomes, "egress": port,
                       "bytes": fr.with_fcs(reply).hex(), "latency_check": False,
                       "notes": ["originated reply to serial %d" % result.frame.serial]})
        add_counter(counters, port_counter(port, "SLOW_ORIGINATED"), (1, 1), (REPLY_LENGTH, REPLY_LENGTH))
        add_counter(counters, port_counter(port, "TX_GOOD"), (0 if busy else 1, 1),
                    (0 if busy else REPLY_LENGTH, REPLY_LENGTH))
        if busy:
            add_counter(counters, port_counter(port, "DROP_EGRESS_LATE"), (0, 1), (0, REPLY_LENGTH))
        replies += 1
    data["frames_expected"] = any("tx" in f["outcomes"] for f in frames)
    return replies


def allow_outcomes(model, items):
    # an egress drop that the stimulus makes legal for one frame, its TX count replaced
    checked = []
    for item in items:
        matches = [r for r in model.results if r.frame.flow == item["flow"] and r.frame.number == item["number"]]
        if len(matches) != 1 or matches[0].nominal.kind != "tx":
            raise CaseError("allow: frame %d of flow %s is not forwarded" % (item["number"], item["flow"]))
        result = matches[0]
        tx = result.nominal
        if tx.egress in model.case.checks.get("latency_ports", []) and result.fast_path and len(result.outcomes) == 1:
            checked.append(result.frame.serial)
        length = result.frame.nbytes - 4
        for cause in item["outcomes"]:
            if cause not in ("DROP_LATENCY", "DROP_EGRESS_FULL", "DROP_EGRESS_LATE", "DROP_LINK_DOWN"):
                raise CaseError("allow: %s is not an egress drop" % cause)
            keep = [c for c in tx.counts if c[0] != port_counter(tx.egress, "TX_GOOD")]
            result.add(Outcome("drop", cause, keep + [(port_counter(tx.egress, cause), 1, length)]))
    return checked


def counter_id(name):
    port, _, cause = name.partition(".")
    if not port.startswith("port") or not port[4:].isdigit() or int(port[4:]) > 3:
        raise CaseError("sums: %s is not a port counter" % name)
    return port_counter(int(port[4:]), cause)


def add_sums(data, items):
    # frames and bytes of the left counters equal those of the right ones
    read = {item["id"] for item in data["counters"]["items"]}
    for item in items:
        left = [counter_id(name) for name in item["left"]]
        right = [counter_id(name) for name in item["right"]]
        if not set(left + right) <= read:
            raise CaseError("sums: %s names a counter that is not read" % item["name"])
        data["relations"].append({"name": item["name"], "left": left, "right": right, "bytes": True})


def meter_word(model, item):
    # the meter word of a preloaded flow's entry, which only that flow's frames may read and
    # write, one read-modify-write each; the ageing sweep must not visit the entry meanwhile
    case = model.case
    flow = case.flows.get(item.get("flow"))
    if flow is None or flow.key not in model.preloaded_flows() or model.table.lookup(flow.key) is None:
        raise CaseError("meter_word: flow %s is not preloaded" % item.get("flow"))
    hit = model.table.lookup(flow.key)
    index = hit[0]
    if "entry" in item and item["entry"] != index:
        raise CaseError("meter_word: flow %s is at entry %d, not %d" % (flow.name, index, item["entry"]))
    period = (1 << INDEX_BITS) * case.sweep_entry_ns
    visit = model.visit_ns(index)
    start = case.setup_end_ns
    stop = case.end_ns + model.params.latency_ns
    if (start - visit) // period != (stop - visit) // period:
        raise CaseError("meter_word: the sweep visits entry %d between %d and %d ns" % (index, start, stop))
    frames = sum(1 for r in model.results if r.frame.flow == flow.name and r.color is not None)
    return {"address": word_address(index, 3), "entry": index, "flow": flow.name, "from_ns": start,
            "frames": frames}


def add_deadlines(data, ports):
    # the hand-off drops every frame that cannot leave in time, so each frame that leaves
    # these ports meets the 30 us, oversubscribed or not, unless a reset or a link loss
    # disturbs it
    for item in data["frames"]:
        if "tx" in item["outcomes"] and item.get("egress") in ports and \
                not any(word in note for note in item.get("notes", []) for word in ("reset", "link", "clock")):
            item["latency_check"] = True


def backlog_reads(model, data, item):
    # the reads of EGRESS_BACKLOG[port] that the comparator holds against the wire
    address = regmap.RB_SCHED + 0x020 + 4 * item["port"]
    reads = [read["index"] for read in data["reads"] if read["addr"] == address]
    if not reads:
        raise CaseError("backlog: the case reads no EGRESS_BACKLOG[%d]" % item["port"])
    return {"port": item["port"], "reads": reads, "pipeline_ns": item["pipeline_ns"]}


def add_read_fields(model, data, items):
    ops = expected.register_ops(model)
    for item in items:
        address = int(item["addr"], 0) if isinstance(item["addr"], str) else item["addr"]
        matches = [i for i, op in enumerate(ops)
                   if op["op"] == 1 and op["addr"] == address and op["time_ns"] == item["time_ns"]]
        if len(matches) != 1:
            raise CaseError("read_fields: no single read of %05x at %d ns" % (address, item["time_ns"]))
        for read in data["reads"]:
            if read["index"] == matches[0]:
                read["fields"] = item["fields"]


def standin_lines(model, bench):
    case = model.case
    lines = []
    sweep = bench.get("reinject_sweep")
    if sweep:
        low, high = sweep["range"]
        lines.append("sweep %d %d" % (low, high))
        for name in sweep["flows"]:
            flow = case.flows[name]
            rule = model.rules["key"].get(flow.key)
            if rule is None or not rule["learn"]:
                raise CaseError("reinject_sweep: flow %s is not learned" % name)
            lines.append("swept %027x" % flow.key)
    for item in sorted(bench.get("freezes", []), key=lambda item: item["start_ns"]):
        flow = case.flows[item["flow"]]
        if flow.key is None or not 0 <= item["step_ns"] <= FREEZE_STEP_MAX_NS:
            raise CaseError("freezes: flow %s has no key or the step is not within 1 us" % item["flow"])
        lines.append("freeze %d %d %d %d" % (order_bucket(flow.key), item["start_ns"], item["hold_ns"],
                                             item["step_ns"]))
    if bench.get("arp_reply"):
        lines.append("reply %d %012x" % (REASONS["arp"], int.from_bytes(case.gateway_mac, "big")))
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the stimulus and expected files of a top-level case")
    parser.add_argument("case", help="case name in tests/cases/top or a path to a case file")
    parser.add_argument("outdir")
    args = parser.parse_args()
    try:
        path, bench = split_case(args.case, args.outdir)
        case = load(path)
        model = Model(case).run()
        checked = allow_outcomes(model, bench.get("allow", []))
        data = expected.build(model)
        # a frame given another outcome still meets its latency when it leaves
        for item in data["frames"]:
            if item["serial"] in checked:
                item["latency_check"] = True
        replies = add_replies(model, data) if bench.get("arp_reply") or not case.standin else 0
        add_read_fields(model, data, bench.get("read_fields", []))
        add_sums(data, bench.get("sums", []))
        add_deadlines(data, set(bench.get("deadline_ports", [])))
        if "backlog" in bench:
            data["backlog"] = backlog_reads(model, data, bench["backlog"])
        lines = standin_lines(model, bench)
        watch = meter_word(model, bench["meter_word"]) if "meter_word" in bench else None
        if watch:
            data["meter_word"] = watch
    except (CaseError, KeyError, ValueError, TypeError) as error:
        print("casegen: %s: %s" % (args.case, error), file=sys.stderr)
        return 1
    stim.write_all(model, args.outdir)
    with open(os.path.join(args.outdir, "expected.json"), "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(args.outdir, "standin.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    with open(os.path.join(args.outdir, "watch.txt"), "w") as handle:
        handle.write("word %05x\n" % watch["address"] if watch else "")
    with open(os.path.join(args.outdir, "events.txt"), "a") as handle:
        for item in bench.get("silence", []):
            handle.write("silence all %d %d\n" % (item["time_ns"], item["duration_ns"]))
    sent = sum(1 for f in case.frames if f.sent)
    tx = sum(1 for r in model.results if r.nominal.kind == "tx")
    maybe = sum(1 for r in model.results if len(r.outcomes) > 1)
    print("%s: %d frames sent, %d forwarded, %d with timing-dependent outcome, %d register accesses, %d replies"
          % (case.name, sent, tx, maybe, len(expected.register_ops(model)), replies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
