#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from refmodel.flowkey import FlowTable  # noqa: E402

STIMULUS = ("case.txt", "frames_p0.txt", "frames_p1.txt", "frames_p2.txt", "frames_p3.txt",
            "regs.txt", "sram.hex", "slowpath.txt", "events.txt", "mdio.txt")
EGRESS_CAUSES = (14, 15, 16, 17, 18)
TX_GOOD, TX_ABORT, RX_GOOD, SLOW_CONSUMED, SLOW_ORIGINATED = 19, 20, 0, 23, 24
INGRESS_CAUSES = (5, 7, 8, 9, 10, 11, 12, 13, 26)
SUBSCRIBER_WORDS = ("fwd_frames", "fwd_bytes", "fwd_bytes", "drop_frames", "drop_bytes", "drop_bytes")
COUNTER_BITS = {"frames": 27, "bytes": 36}
NO_CELL, NO_SLOT = 4, 6
REASON_MISS, REASON_PUNT = 0, 3
LOOKUP_HIT = 0


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def skip(self, name, reason):
        print("SKIP %s: %s" % (name, reason))


def parse_observed(path):
    records = {"tx": [], "rd": {}, "sp": [], "lat": [], "lw": [], "or": [], "rel": [], "wd": [], "qw": [], "err": [],
               "end": None, "mdio": [], "relay": [], "prog": [], "beat": [], "wdstate": [], "trk": [], "tnow": None,
               "mw": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "tx":
                    count = int(fields[4])
                    data = bytes(int(b, 16) for b in fields[5:])
                    if len(data) != count or fields[3] not in ("0", "1"):
                        raise ValueError("byte count")
                    records["tx"].append({"port": int(fields[1]), "time": float(fields[2]),
                                          "fcs_ok": fields[3] == "1", "data": data, "line": number})
                elif kind == "rd":
                    if len(fields) not in (5, 6):
                        raise ValueError("field count")
                    records["rd"][int(fields[1])] = {"time": float(fields[2]), "addr": int(fields[3], 16),
                                                     "data": int(fields[4], 16),
                                                     "status": int(fields[5], 16) if len(fields) == 6 else None}
                elif kind == "mdio":
                    if len(fields) != 6:
                        raise ValueError("field count")
                    records["mdio"].append({"time": float(fields[1]), "op": int(fields[2]), "phy": int(fields[3]),
                                            "reg": int(fields[4]), "data": int(fields[5], 16)})
                elif kind == "relay":
                    if len(fields) != 3 or fields[2] not in ("0", "1"):
                        raise ValueError("field count")
                    records["relay"].append({"time": float(fields[1]), "value": int(fields[2])})
                elif kind == "prog":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["prog"].append({"time": float(fields[1]), "width": float(fields[2])})
                elif kind == "sp":
                    if len(fields) != 5:
                        raise ValueError("field count")
                    records["sp"].append({"time": float(fields[1]), "reason": int(fields[2]),
                                          "core": int(fields[3]), "key": int(fields[4], 16)})
                elif kind == "lat":
                    if len(fields) != 9:
                        raise ValueError("field count")
                    records["lat"].append({"event": int(fields[1]), "reason": int(fields[2]),
                                           "miss": float(fields[3]), "answer": float(fields[4]),
                                           "core": int(fields[5]), "verdict": int(fields[6]),
                                           "lr": int(fields[7], 16), "key": int(fields[8], 16)})
                elif kind == "lw":
                    if len(fields) != 5:
                        raise ValueError("field count")
                    records["lw"].append({"time": float(fields[1]), "core": int(fields[2]),
                                          "addr": int(fields[3], 16), "data": int(fields[4], 16)})
                elif kind == "qw":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["qw"].append({"time": float(fields[1]), "entry": int(fields[2], 16)})
                elif kind == "wd":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["wd"].append({"time": float(fields[1]), "core": int(fields[2])})
                elif kind == "rel":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["rel"].append({"time": float(fields[1]), "core": int(fields[2])})
                elif kind == "or":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["or"].append({"time": float(fields[1]), "port": int(fields[2])})
                elif kind == "beat":
                    if len(fields) != 2:
                        raise ValueError("field count")
                    records["beat"].append(float(fields[1]))
                elif kind == "wdstate":
                    if len(fields) != 3 or fields[2] not in ("0", "1", "2"):
                        raise ValueError("field count")
                    records["wdstate"].append({"time": float(fields[1]), "state": int(fields[2])})
                elif kind == "tnow":
                    if len(fields) != 3:
                        raise ValueError("field count")
                    records["tnow"] = {"time": float(fields[1]), "count": int(fields[2])}
                elif kind == "trk":
                    if len(fields) != 6:
                        raise ValueError("field count")
                    records["trk"].append({"tracker": int(fields[1]), "first": float(fields[2]), "last": float(fields[3]),
                                           "appends": int(fields[4]), "releases": int(fields[5])})
                elif kind == "mw":
                    if len(fields) != 4 or fields[2] not in ("r", "w"):
                        raise ValueError("field count")
                    records["mw"].append({"time": float(fields[1]), "write": fields[2] == "w",
                                          "data": int(fields[3], 16)})
                elif kind == "err":
                    records["err"].append(" ".join(fields[1:]))
                elif kind == "end":
                    records["end"] = float(fields[1])
                else:
                    raise ValueError("unknown record")
            except (ValueError, IndexError) as error:
                raise ParseError("observed.txt line %d: %s" % (number, error))
    return records


def check_frames(report, expected, observed):
    frames = expected["frames"]
    by_bytes = {}
    for frame in frames:
        if "bytes" in frame:
            by_bytes[(frame["egress"], frame["bytes"])] = frame
    good = [t for t in observed["tx"] if t["fcs_ok"]]
    seen = {}
    unknown = []
    duplicate = []
    for record in good:
        frame = by_bytes.get((record["port"], record["data"].hex()))
        if frame is None:
            unknown.append(record)
        elif frame["serial"] in seen:
            duplicate.append(frame["serial"])
        else:
            seen[frame["serial"]] = record
    detail = "%d good frames seen" % len(good)
    if unknown:
        first = unknown[0]
        detail += ", %d unexpected (first on port %d at %.3f ns, line %d)" % (
            len(unknown), first["port"], first["time"], first["line"])
    report.check("frames match expected bytes", not unknown, detail)
    report.check("no frame twice", not duplicate,
                 "%d duplicates%s" % (len(duplicate), " (serial %d)" % duplicate[0] if duplicate else ""))
    required = [f for f in frames if f["outcomes"] == ["tx"]]
    missing = [f["serial"] for f in required if f["serial"] not in seen]
    report.check("required frames seen", not missing,
                 "%d of %d%s" % (len(required) - len(missing), len(required),
                                 ", first missing serial %d" % missing[0] if missing else ""))
    for port in range(4):
        allowed = sum(1 for f in frames if f.get("egress") == port and "tx" in f["outcomes"])
        count = sum(1 for t in good if t["port"] == port)
        report.check("port %d frame count" % port, count <= allowed, "%d seen, at most %d allowed" % (count, allowed))
    flows = {}
    for serial, record in seen.items():
        frame = frames[serial]
        flows.setdefault((frame["port"], frame["flow"]), []).append((record["time"], record["line"], serial))
    reordered = []
    for flow, items in sorted(flows.items()):
        serials = [s for _, _, s in sorted(items)]
        if serials != sorted(serials):
            reordered.append("%s on port %d" % (flow[1], flow[0]))
    report.check("per-flow order", not reordered,
                 "%d flows checked%s" % (len(flows), ", out of order: " + ", ".join(reordered) if reordered else ""))
    for port in range(4):
        bad = sum(1 for t in observed["tx"] if t["port"] == port and not t["fcs_ok"])
        allowed = expected["aborts"][port]
        required = expected.get("required_aborts", [0] * 4)[port]
        report.check("port %d bad-FCS frames" % port, required <= bad <= allowed,
                     "%d seen, %d to %d allowed" % (bad, required, allowed))
    late = []
    checked = 0
    for serial, record in seen.items():
        frame = frames[serial]
        if frame.get("latency_check"):
            checked += 1
            latency = record["time"] - frame["rx_first_ns"]
            if latency > expected["latency_ns"]:
                late.append((latency, serial))
    if checked:
        report.check("latency", not late, "%d frames within %d ns%s" % (
            checked - len(late), expected["latency_ns"],
            ", worst %.0f ns (serial %d)" % max(late) if late else ""))
    return seen


def counter_values(report, expected, observed):
    # with report None the values are returned without a check line
    values = {}
    missing = []
    for read in expected["reads"]:
        if read["counter"] is None:
            continue
        record = observed["rd"].get(read["index"])
        if record is None:
            missing.append(read["index"])
            continue
        entry = values.setdefault(read["counter"], [0, 0, 0, 0])
        entry[read["word"]] = record["data"]
    if report is not None and not report.check("final counter reads present", not missing, "%d missing%s" % (
            len(missing), " (first regs.txt line %d)" % missing[0] if missing else "")):
        return None
    return {ident: (w[0] | w[1] << 32, w[2] | w[3] << 32) for ident, w in values.items()}


def check_counters(report, expected, observed, seen):
    values = counter_values(report, expected, observed)
    if values is None:
        return
    counters = expected["counters"]
    if counters["checked"] or counters["tx_checked"]:
        good = [t for t in observed["tx"] if t["fcs_ok"]]
        for port in range(4):
            count = sum(1 for t in good if t["port"] == port)
            counted = values.get(32 * port + TX_GOOD, (None,))[0]
            report.check("port %d TX count equals frames seen" % port, counted == count,
                         "counter %s, seen %d" % (counted, count))
    if not counters["checked"]:
        report.skip("counters", counters["note"])
        return
    for item in counters["items"]:
        frames, size = values.get(item["id"], (None, None))
        ok = frames is not None and item["frames"][0] <= frames <= item["frames"][1] and \
            item["bytes"][0] <= size <= item["bytes"][1]
        report.check("counter %s" % item["name"], ok, "frames %s in %s, bytes %s in %s" % (
            frames, item["frames"], size, item["bytes"]))
    for relation in expected.get("relations", []):
        left = sum(values.get(i, (0, 0))[0] for i in relation["left"])
        right = sum(values.get(i, (0, 0))[0] for i in relation["right"])
        detail = "%d and %d frames" % (left, right) if relation.get("bytes") else "%d and %d" % (left, right)
        ok = left == right
        if relation.get("bytes"):
            left_bytes = sum(values.get(i, (0, 0))[1] for i in relation["left"])
            right_bytes = sum(values.get(i, (0, 0))[1] for i in relation["right"])
            ok = ok and left_bytes == right_bytes
            detail += ", %d and %d bytes" % (left_bytes, right_bytes)
        report.check(relation["name"], ok, detail)
    if expected["conservation"]:
        for port in range(4):
            egress = port ^ 1

            def get(p, cause):
                return values.get(32 * p + cause, (0, 0))[0]
            # no-slot drops of the aggregator replace RX_GOOD and those of admission follow
            # it, and only their sum is counted, so the check is exact only without them
            received = get(port, RX_GOOD)
            # a frame the slow path made leaves or drops at its egress without an RX good
            accounted = (sum(get(port, c) for c in INGRESS_CAUSES) + get(port, SLOW_CONSUMED) +
                         sum(get(egress, c) for c in EGRESS_CAUSES) + get(egress, TX_GOOD) + get(egress, TX_ABORT) -
                         get(egress, SLOW_ORIGINATED))
            slack = get(port, NO_SLOT)
            report.check("conservation %d to %d" % (port, egress), accounted <= received <= accounted + slack,
                         "rx good %d, accounted %d to %d" % (received, accounted, accounted + slack))


def check_meter_word(report, expected, observed):
    # the watched meter word is read and written by its own flow's frames only, each frame
    # one read followed by its write with no other access of the word in between
    watch = expected.get("meter_word")
    if not watch:
        return
    label = "meter word of entry %d (flow %s)" % (watch["entry"], watch["flow"])
    accesses = [a for a in observed["mw"] if a["time"] >= watch["from_ns"]]
    reads = sum(1 for a in accesses if not a["write"])
    writes = len(accesses) - reads
    report.check(label + " accesses", reads == watch["frames"] and writes == watch["frames"],
                 "%d reads and %d writes, %d frames of the flow policed" % (reads, writes, watch["frames"]))
    broken = None
    for number, access in enumerate(accesses):
        if access["write"] != (number % 2 == 1):
            broken = access
            break
    report.check(label + " one read-modify-write at a time", broken is None,
                 "%d accesses%s" % (len(accesses), ", %s out of turn at %.3f ns" % (
                     "write" if broken and broken["write"] else "read", broken["time"]) if broken else ""))


# a read's request edge is qspi_sck rising edge 13, 540 ns after the host starts it, and
# the block samples the register four or five event_clk cycles later; the host logs the
# read 55 clocks and a deselect after its start
READ_SAMPLE_NS = 13 * 40 + 20 + 72
READ_LOG_NS = 55 * 40 + 20 + 80
# byte times for the sampling cycle and the estimate's own register
BACKLOG_MARGIN = 4


def check_backlog(report, expected, observed):
    # the wire of one frame at a time ends no later than B byte times, plus the transmit
    # pipeline, after any moment at which the backlog estimate B is not zero
    rule = expected.get("backlog")
    if not rule:
        return
    port = rule["port"]
    ends = sorted(t["time"] + 8 * (max(len(t["data"]) - 4, 60) + 24) for t in observed["tx"] if t["port"] == port)
    allowance = rule["pipeline_ns"] / 8 + BACKLOG_MARGIN
    checked = 0
    worst = None
    for index in rule["reads"]:
        record = observed["rd"].get(index)
        if record is None:
            continue
        backlog = record["data"] & 0xFFFF
        sample = record["time"] - READ_LOG_NS + READ_SAMPLE_NS
        later = [end for end in ends if end > sample]
        if backlog == 0 or not later:
            continue
        checked += 1
        excess = (later[0] - sample) / 8 - backlog
        if worst is None or excess > worst[0]:
            worst = (excess, sample, backlog)
    name = "egress %d wire within EGRESS_BACKLOG and %d ns" % (port, rule["pipeline_ns"])
    if not report.check(name + " (samples)", checked > 0, "%d reads with B above zero" % checked):
        return
    report.check(name, worst[0] <= allowance,
                 "%d samples, worst %.0f byte times beyond B at %.3f ns (B %d), allowed %.0f" % (
                     checked, worst[0], worst[1], worst[2], allowance))


def within_wrapped(value, bounds, bits):
    # a subscriber counter wraps, so its value is compared modulo its width
    low, high = bounds
    if high - low >= 1 << bits:
        return True
    return (value - low) % (1 << bits) <= high - low


def subscriber_values(report, expected, observed):
    values = {}
    missing = []
    for read in expected["reads"]:
        if read.get("subscriber") is None:
            continue
        record = observed["rd"].get(read["index"])
        if record is None:
            missing.append(read["index"])
            continue
        item = values.setdefault(read["subscriber"], {"fwd_frames": 0, "fwd_bytes": 0, "drop_frames": 0,
                                                      "drop_bytes": 0})
        name = SUBSCRIBER_WORDS[read["word"]]
        if read["word"] in (2, 5):
            item[name] |= (record["data"] & 0xF) << 32
        elif read["word"] in (1, 4):
            item[name] |= record["data"]
        else:
            item[name] = record["data"] & ((1 << 27) - 1)
    if not report.check("subscriber counter reads present", not missing,
                        "%d missing%s" % (len(missing), " (first regs.txt line %d)" % missing[0] if missing else "")):
        return None
    return values


def check_subscribers(report, expected, observed):
    section = expected.get("subscribers", {})
    if not section.get("items"):
        return
    if not section.get("checked"):
        report.skip("subscriber counters", section.get("note", ""))
        return
    values = subscriber_values(report, expected, observed)
    if values is None:
        return
    for item in section["items"]:
        got = values.get(item["index"], {})
        for name in ("fwd_frames", "fwd_bytes", "drop_frames", "drop_bytes"):
            value = got.get(name)
            ok = value is not None and within_wrapped(value, item[name], COUNTER_BITS[name.split("_")[1]])
            report.check("subscriber %d %s" % (item["index"], name.replace("_", " ")), ok,
                         "%s in %s" % (value, item[name]))
    counters = counter_values(None, expected, observed)
    for relation in section.get("relations", []):
        left = sum(counters.get(i, (0, 0))[0] for i in relation["left"])
        right = sum(v[name] for v in values.values() for name in relation["right"])
        report.check(relation["name"], left == right, "%d and %d" % (left, right))


def check_flow_counts(report, expected, seen):
    frames = expected["frames"]
    counts = {}
    for serial in seen:
        frame = frames[serial]
        item = counts.setdefault((frame["port"], frame["flow"]), [0, 0])
        item[0] += 1
        item[1] += len(bytes.fromhex(frame["bytes"])) - 4
    wrong = []
    for item in expected.get("flow_counts", []):
        got = counts.get((item["port"], item["flow"]), [0, 0])
        if not (item["frames"][0] <= got[0] <= item["frames"][1] and item["bytes"][0] <= got[1] <= item["bytes"][1]):
            wrong.append("%s on port %d: %d frames and %d bytes, %s and %s allowed" % (
                item["flow"], item["port"], got[0], got[1], item["frames"], item["bytes"]))
    report.check("forwarded frames per flow", not wrong,
                 "%d flows%s" % (len(expected.get("flow_counts", [])), ", " + "; ".join(wrong[:4]) if wrong else ""))


TRACKERS = ("lookup", "policing", "rewrite")
TRACKER_STALLS = 0x01074
EVENT_CLK_NS = 16


def check_trackers(report, expected, observed):
    # busiest table port of the sequence trackers over the span of their appends
    limit = expected.get("tracker_load")
    if limit is None:
        return
    figures = []
    worst = 0.0
    for record in observed["trk"]:
        cycles = (record["last"] - record["first"]) / EVENT_CLK_NS + 1
        if record["appends"] == 0 or cycles <= 0:
            continue
        load = max(record["appends"], record["releases"]) / cycles
        worst = max(worst, load)
        figures.append("%s %.2f%% (%d appends, %d releases in %.0f cycles)" % (
            TRACKERS[record["tracker"]], 100 * load, record["appends"], record["releases"], cycles))
    stalls = [observed["rd"][r["index"]]["data"] for r in expected["reads"]
              if r["addr"] == TRACKER_STALLS and r["index"] in observed["rd"]]
    if stalls:
        figures.append("TRACKER_STALLS %d" % stalls[-1])
    report.check("tracker table load", len(observed["trk"]) == 3 and figures and worst < limit,
                 "busiest port %.2f%%, limit %.0f%%: %s" % (100 * worst, 100 * limit, "; ".join(figures)))


def check_tick_origin(report, expected, observed):
    # the model took only the tick phases of this start of the arrival counter
    origin = expected.get("tick_origin")
    if not origin:
        return
    record = observed["tnow"]
    if record is None and not observed["trk"]:
        report.skip("arrival counter start", "the design's internal monitors are compiled out (netlist run)")
        return
    start = record["time"] - EVENT_CLK_NS * record["count"] if record else None
    report.check("arrival counter start", start is not None and abs(start - origin["ns"]) <= origin["margin_ns"],
                 "%s ns, the model took %.0f ns within %d ns" % ("no tnow record" if start is None else "%.0f" % start,
                                                                origin["ns"], origin["margin_ns"]))


def check_detours(report, expected, observed):
    keys = {int(item["key"], 16): item for item in expected["detours"]["keys"]}
    reasons = {int(r): count for r, count in expected["detours"]["reasons"].items()}
    seen_keys = {}
    seen_reasons = {}
    for record in observed["sp"]:
        reason = record["reason"]
        if reason == REASON_MISS or (reason == REASON_PUNT and record["key"] in keys):
            seen_keys[record["key"]] = seen_keys.get(record["key"], 0) + 1
        else:
            seen_reasons[reason] = seen_reasons.get(reason, 0) + 1
    for key, item in sorted(keys.items()):
        count = seen_keys.get(key, 0)
        low, high = item["count"]
        report.check("detours of flow %s" % item["flow"], low <= count <= high, "%d in [%d, %d]" % (count, low, high))
    extra = [k for k in seen_keys if k not in keys]
    report.check("no detour of an unexpected key", not extra,
                 "%d unexpected%s" % (len(extra), " (first %027x)" % extra[0] if extra else ""))
    for reason in sorted(set(reasons) | set(seen_reasons)):
        low, high = reasons.get(reason, (0, 0))
        count = seen_reasons.get(reason, 0)
        report.check("detours with reason %d" % reason, low <= count <= high, "%d in [%d, %d]" % (count, low, high))


def read_preload(path):
    words = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("@"):
                words[int(fields[0][1:], 16)] = int(fields[1], 16)
    return words


def check_learning(report, expected, observed, casedir):
    # the table the learn port leaves: the preload with every learn write applied in order
    if expected.get("slow_path") != "firmware":
        return
    table = FlowTable()
    table.words = read_preload(os.path.join(casedir, "sram.hex"))
    # the ageing sweep's writes come before the learns that the case places after them
    for item in expected.get("sweep_words", []):
        table.words[int(item["addr"], 16)] = int(item["data"], 16)
    written = {}
    for record in observed["lw"]:
        table.words[record["addr"]] = record["data"]
        written.setdefault(record["addr"], []).append(record["data"])
    wrong = []
    for item in expected["learned"]:
        hit = table.lookup(int(item["key"], 16))
        if hit is None or hit[1] != item["action"]:
            wrong.append("%s %s" % (item["flow"] or item["key"], "missing" if hit is None else "action %d" % hit[1]))
    report.check("learned flows in the table with their action", not wrong,
                 "%d of %d%s" % (len(expected["learned"]) - len(wrong), len(expected["learned"]),
                                 ", wrong: " + ", ".join(wrong[:4]) if wrong else ""))
    misplaced = []
    predicted = [item for item in expected["learned"] if item["index"] is not None]
    for item in predicted:
        for word, data in enumerate(item["words"]):
            if int(data, 16) not in written.get(item["index"] << 2 | word, []):
                misplaced.append("%s word %d" % (item["flow"] or item["key"], word))
                break
    if predicted:
        report.check("learned flows placed in the predicted candidate", not misplaced,
                     "%d of %d%s" % (len(predicted) - len(misplaced), len(predicted),
                                     ", not written: " + ", ".join(misplaced[:4]) if misplaced else ""))
    lost = []
    for item in expected["preloaded"]:
        hit = table.lookup(int(item["key"], 16))
        if hit is None or hit[1] != item["action"]:
            lost.append(item["key"])
    if expected["preloaded"]:
        report.check("preloaded flows still in the table", not lost,
                     "%d of %d%s" % (len(expected["preloaded"]) - len(lost), len(expected["preloaded"]),
                                     ", first lost %s" % lost[0] if lost else ""))
    # each learn re-injects with the learned action, and with the predicted entry
    learned = {int(item["key"], 16): item for item in expected["learned"]}
    wrong = []
    answered = 0
    for record in observed["lat"]:
        item = learned.get(record["key"])
        if record["reason"] != REASON_MISS or item is None or record["lr"] & 3 != LOOKUP_HIT:
            continue
        answered += 1
        entry, action = record["lr"] >> 14, record["lr"] >> 2 & 0xFFF
        if action != item["action"] or (item["index"] is not None and entry != item["index"]):
            wrong.append("%s entry %05x action %d" % (item["flow"] or item["key"], entry, action))
    if learned:
        report.check("re-injections carry the learned entry and action", not wrong,
                     "%d answers%s" % (answered, ", wrong: " + ", ".join(wrong[:4]) if wrong else ""))
    wanted = expected.get("quarantine_writes")
    if wanted:
        report.check("write-backs landed in quarantine", len(observed["qw"]) >= wanted,
                     "%d, at least %d" % (len(observed["qw"]), wanted))
    targets = expected.get("learn_latency")
    if targets:
        values = sorted(r["answer"] - r["miss"] for r in observed["lat"] if r["reason"] == REASON_MISS)
        if not report.check("learn latency measured", bool(values), "%d detours answered" % len(values)):
            return
        median = values[(len(values) - 1) // 2]
        high = values[min(len(values) - 1, int(round(0.99 * (len(values) - 1))))]
        report.check("learn latency median", median <= targets["median_ns"],
                     "%.0f ns, target %d ns, %d detours" % (median, targets["median_ns"], len(values)))
        report.check("learn latency 99th percentile", high <= targets["p99_ns"],
                     "%.0f ns, target %d ns" % (high, targets["p99_ns"]))


FW_WORDS = 0x14040


def check_fw_words(report, expected, observed):
    bounds = expected.get("fw_words")
    if not bounds:
        return
    words = {}
    for read in expected["reads"]:
        if FW_WORDS <= read["addr"] < FW_WORDS + 64 and read["index"] in observed["rd"]:
            words[(read["addr"] - FW_WORDS) // 4] = observed["rd"][read["index"]]["data"]
    if not report.check("FW_WORDS read", len(words) == 16, "%d of 16 words" % len(words)):
        return
    totals = {"learns": sum(words[4 * c] for c in range(4)), "failures": sum(words[4 * c + 1] for c in range(4)),
              "moves": sum(words[4 * c + 2] for c in range(4)),
              "detours": sum(words[4 * c + 3] & 0xFFFF for c in range(4))}
    for name in ("learns", "failures", "moves", "detours"):
        low, high = bounds[name]
        report.check("FW_WORDS %s" % name, low <= totals[name] <= high, "%d in [%d, %d]" % (totals[name], low, high))


def check_reads(report, expected, observed):
    missing = [r["index"] for r in expected["reads"] if r["index"] not in observed["rd"]]
    report.check("every read answered", not missing,
                 "%d of %d%s" % (len(expected["reads"]) - len(missing), len(expected["reads"]),
                                 ", first missing regs.txt line %d" % missing[0] if missing else ""))
    for read in expected["reads"]:
        if read["index"] not in observed["rd"]:
            continue
        data = observed["rd"][read["index"]]["data"]
        status = observed["rd"][read["index"]]["status"]
        label = "read %05x (regs.txt line %d%s)" % (read["addr"], read["index"],
                                                    ", " + read["note"] if read.get("note") else "")
        if read["expect"] is not None:
            mask = read.get("mask", 0xFFFFFFFF)
            report.check(label, data & mask == read["expect"] & mask,
                         "%08x, expected %08x under mask %08x" % (data, read["expect"], mask))
        if read.get("status") is not None:
            report.check(label + " status", status == read["status"],
                         "%s, expected %x" % ("none" if status is None else "%x" % status, read["status"]))
        for field in read.get("fields", []):
            high, low = field["bits"]
            value = data >> low & ((1 << (high - low + 1)) - 1)
            report.check("read %05x bits %d:%d (regs.txt line %d)" % (read["addr"], high, low, read["index"]),
                         field["min"] <= value <= field["max"], "%d in [%d, %d]" % (value, field["min"], field["max"]))


def check_mdio(report, expected, observed):
    frames = expected.get("mdio", [])
    seen = [{k: r[k] for k in ("op", "phy", "reg", "data")} for r in observed["mdio"]]
    first = next((i for i, (a, b) in enumerate(zip(frames, seen)) if a != b), min(len(frames), len(seen)))
    detail = "%d seen, %d expected" % (len(seen), len(frames))
    if seen != frames:
        got = seen[first] if first < len(seen) else None
        want = frames[first] if first < len(frames) else None
        detail += ", frame %d is %s, expected %s" % (first, got, want)
    report.check("MDIO frames", seen == frames, detail)


EXPIRED_STATE = 2
# the 16th 1 ms tick after the change, and the state register one osc_clk cycle later
HEARTBEAT_AGE_NS = (15000000, 16000000 + 80)


def check_watchdog(report, expected, observed):
    rules = expected.get("watchdog", {})
    pulses = observed["prog"]
    windows = rules.get("prog", [])
    unmatched = list(pulses)
    for window in windows:
        match = [p for p in unmatched if window["from_ns"] <= p["time"] <= window["to_ns"]]
        ok = len(match) == 1 and window["width_ns"][0] <= match[0]["width"] <= window["width_ns"][1]
        detail = "%d pulses in %.0f to %.0f ns" % (len(match), window["from_ns"], window["to_ns"])
        if match:
            detail += ", width %.1f ns in %s" % (match[0]["width"], window["width_ns"])
        report.check("prog_n pulse %s" % window.get("name", ""), ok, detail)
        unmatched = [p for p in unmatched if p not in match]
    report.check("no other prog_n pulse", not unmatched,
                 "%d pulses%s" % (len(unmatched), " (first at %.3f ns)" % unmatched[0]["time"] if unmatched else ""))
    changes = observed["relay"]
    for level in rules.get("relay", []):
        value = 0
        for change in changes:
            if change["time"] <= level["from_ns"]:
                value = change["value"]
        inside = [c for c in changes if level["from_ns"] < c["time"] <= level["to_ns"] and c["value"] != level["value"]]
        ok = value == level["value"] and not inside
        report.check("relay_inline %d from %.0f to %.0f ns%s" % (level["value"], level["from_ns"], level["to_ns"],
                                                                 " (%s)" % level["name"] if level.get("name") else ""),
                     ok, "%d at the start, %d changes away inside" % (value, len(inside)))

    # every expiry in its window, and one after a stopped heartbeat 15 to 16 ms after its last change
    entries = [r["time"] for r in observed["wdstate"] if r["state"] == EXPIRED_STATE]
    for window in rules.get("expiry", []):
        match = [t for t in entries if window["from_ns"] <= t <= window["to_ns"]]
        detail = "%d entries to expired in %.0f to %.0f ns" % (len(match), window["from_ns"], window["to_ns"])
        ok = len(match) == 1
        if ok and window["name"] == "heartbeat stopped":
            beats = [t for t in observed["beat"] if t < match[0]]
            age = match[0] - beats[-1] if beats else None
            ok = age is not None and HEARTBEAT_AGE_NS[0] <= age <= HEARTBEAT_AGE_NS[1]
            detail += ", %s after the last heartbeat change (%.0f to %.0f)" % (
                "%.0f ns" % age if age is not None else "no change seen", HEARTBEAT_AGE_NS[0], HEARTBEAT_AGE_NS[1])
        report.check("watchdog expiry (%s)" % window["name"], ok, detail)
        entries = [t for t in entries if t not in match]
    if "expiry" in rules:
        report.check("no other watchdog expiry", not entries,
                     "%d%s" % (len(entries), " (first at %.3f ns)" % entries[0] if entries else ""))


def main():
    parser = argparse.ArgumentParser(description="compare a top-level run with the reference model")
    parser.add_argument("casedir")
    args = parser.parse_args()
    report = Report()
    missing = [name for name in STIMULUS + ("expected.json", "observed.txt")
               if not os.path.exists(os.path.join(args.casedir, name))]
    if not report.check("files present", not missing, ", ".join(missing)):
        print("%d passed, %d failed" % (report.passed, report.failed))
        return 1
    try:
        with open(os.path.join(args.casedir, "expected.json")) as handle:
            expected = json.load(handle)
        observed = parse_observed(os.path.join(args.casedir, "observed.txt"))
    except (ValueError, ParseError) as error:
        report.check("files parse", False, str(error))
        print("%d passed, %d failed" % (report.passed, report.failed))
        return 1
    report.check("files parse", True)
    report.check("observed file complete", observed["end"] is not None,
                 "end at %s ns" % observed["end"] if observed["end"] is not None else "no end record")
    for text in observed["err"]:
        report.check("testbench error", False, text)
    if expected["frames_expected"]:
        report.check("frames observed", bool(observed["tx"]), "%d tx records" % len(observed["tx"]))
    seen = check_frames(report, expected, observed)
    check_counters(report, expected, observed, seen)
    check_flow_counts(report, expected, seen)
    check_subscribers(report, expected, observed)
    check_trackers(report, expected, observed)
    check_tick_origin(report, expected, observed)
    check_detours(report, expected, observed)
    check_learning(report, expected, observed, args.casedir)
    check_meter_word(report, expected, observed)
    check_backlog(report, expected, observed)
    check_fw_words(report, expected, observed)
    check_reads(report, expected, observed)
    check_mdio(report, expected, observed)
    check_watchdog(report, expected, observed)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
