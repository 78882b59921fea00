#!/usr/bin/env python3

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from refmodel.defs import port_counter  # noqa: E402

REASON_MISS = 0
VERDICT_REINJECT = 0
STATUS_HIT = 0
CORE_CLK_NS = 20.0
EVENT_CLK_NS = 16.0
FW_WORDS = 0x14040


class FiguresError(Exception):
    pass


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))]


def read_records(folder):
    records = {"sp": [], "lat": [], "rel": [], "wd": [], "rd": {}}
    with open(os.path.join(folder, "observed.txt")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] not in ("sp", "lat", "rel", "wd", "rd"):
                continue
            try:
                if fields[0] == "sp":
                    records["sp"].append((float(fields[1]), int(fields[2]), int(fields[3])))
                elif fields[0] == "lat":
                    records["lat"].append((float(fields[3]), float(fields[4]), int(fields[2]), int(fields[6]),
                                           int(fields[7], 16), int(fields[5])))
                    if len(fields) != 9:
                        raise ValueError("field count")
                elif fields[0] in ("rel", "wd"):
                    records[fields[0]].append((float(fields[1]), int(fields[2])))
                else:
                    records["rd"][int(fields[1])] = int(fields[4], 16)
            except (ValueError, IndexError):
                raise FiguresError("observed.txt line %d: unparsed %s record" % (number, fields[0]))
    return records


def fw_words(folder, reads):
    words = {}
    with open(os.path.join(folder, "regs.txt")) as handle:
        for index, line in enumerate(handle):
            fields = line.split()
            address = int(fields[2], 16)
            if fields[0] == "1" and FW_WORDS <= address < FW_WORDS + 64 and index in reads:
                words[(address - FW_WORDS) // 4] = reads[index]
    return words


def forwarded_serials(folder):
    serials = set()
    with open(os.path.join(folder, "latency.txt")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "frame":
                if len(fields) != 8:
                    raise FiguresError("latency.txt line %d: unparsed frame record" % number)
                serials.add(int(fields[1]))
    return serials


def counter_frames(expected, reads):
    # the frame half of each 64-bit counter, words 0 and 1
    frames = {}
    for read in expected["reads"]:
        if read["counter"] is None or read["word"] not in (0, 1):
            continue
        if read["index"] not in reads:
            raise FiguresError("counter %d not read back (regs.txt line %d)" % (read["counter"], read["index"]))
        frames[read["counter"]] = frames.get(read["counter"], 0) | reads[read["index"]] << (32 * read["word"])
    return frames


def new_flow_frames(folder, records):
    # the first frame of every flow that misses, and the frames that follow it
    with open(os.path.join(folder, "expected.json")) as handle:
        expected = json.load(handle)
    flows = {item["flow"] for item in expected["detours"]["keys"] if item["flow"] is not None}
    sent = {}
    for frame in expected["frames"]:
        if frame["flow"] in flows and frame["sent"]:
            sent.setdefault(frame["flow"], []).append(frame)
    forwarded = forwarded_serials(folder)
    figures = {"new_flows": len(sent), "first_forwarded": 0, "first_action_drop": 0, "first_lost": 0,
               "later": 0, "later_forwarded": 0}
    for frames in sent.values():
        frames.sort(key=lambda frame: frame["rx_first_ns"])
        first = frames[0]
        if first["serial"] in forwarded:
            figures["first_forwarded"] += 1
        elif "tx" not in first["outcomes"]:
            figures["first_action_drop"] += 1
        else:
            figures["first_lost"] += 1
        figures["later"] += len(frames) - 1
        figures["later_forwarded"] += sum(1 for frame in frames[1:] if frame["serial"] in forwarded)

    lines = ["new flows: %d, first frames forwarded %d, dropped by their action %d, otherwise not forwarded %d; "
             "%d later frames of them, %d forwarded" % (figures["new_flows"], figures["first_forwarded"],
                                                       figures["first_action_drop"], figures["first_lost"],
                                                       figures["later"], figures["later_forwarded"])]

    # a learn case must read the drop counters; another case may read none
    counts = counter_frames(expected, records["rd"])
    causes = (("DROP_EGRESS_LATE", "egress"), ("DROP_LATENCY", "egress"), ("DROP_HOLD_WINDOW", "ingress"))
    missing = [cause for cause, _ in causes if any(port_counter(port, cause) not in counts for port in range(4))]
    if missing and expected.get("learn_latency"):
        raise FiguresError("a learn case without the counters %s" % ", ".join(missing))
    if missing:
        lines.append("drop counters: not read by the case")
        return figures, lines
    for cause, side in causes:
        figures[cause] = [counts[port_counter(port, cause)] for port in range(4)]
        lines.append("%s per %s port: %s" % (cause, side, " ".join(str(count) for count in figures[cause])))
    return figures, lines


def measure(folder):
    records = read_records(folder)
    lines = []

    # learn latency: the miss to the re-injection, per detour
    learns = [(answer - miss, lr & 3) for miss, answer, reason, verdict, lr, _ in records["lat"]
              if reason == REASON_MISS and verdict == VERDICT_REINJECT]
    figures = {"detours": len(learns)}
    if learns:
        values = [latency for latency, _ in learns]
        hits = [latency for latency, status in learns if status == STATUS_HIT]
        figures.update({"median_ns": percentile(values, 0.5), "p99_ns": percentile(values, 0.99),
                        "max_ns": max(values), "hits": len(hits)})
        answers = sorted(answer for miss, answer, reason, verdict, lr, _ in records["lat"]
                         if reason == REASON_MISS and lr & 3 == STATUS_HIT)
        span = answers[-1] - answers[0] if len(answers) > 1 else 0
        figures["rate_per_s"] = (len(answers) - 1) / span * 1e9 if span else 0
        lines.append("learn latency: %d detours, %d learned, median %.2f us, 99th percentile %.2f us, "
                     "max %.2f us" % (len(values), len(hits), figures["median_ns"] / 1000,
                                      figures["p99_ns"] / 1000, figures["max_ns"] / 1000))
        lines.append("learn rate: %.0f learns/s between the first and the last learned answer" %
                     figures["rate_per_s"])

    # re-injection against the completion of the core's word-0 write, in event_clk cycles;
    # negative when the write completes after the verdict has been taken
    gaps = []
    for miss, answer, reason, verdict, lr, core in records["lat"]:
        if reason != REASON_MISS or lr & 3 != STATUS_HIT:
            continue
        near = [t for t, c in records["wd"] if c == core and abs(t - answer) < 5000.0]
        if near:
            gaps.append(round((answer - min(near, key=lambda t: abs(t - answer))) / EVENT_CLK_NS))
    if gaps:
        figures["gap_min"], figures["gap_max"] = min(gaps), max(gaps)
        lines.append("re-injection after the word-0 write completed: %d to %d event_clk cycles over %d learns" %
                     (min(gaps), max(gaps), len(gaps)))

    # core cycles from the take of a miss to the core's RELEASE; the shell may hand the core
    # its next detour before that RELEASE
    taken = {}
    cycles = []
    events = sorted([(t, "sp", core, reason) for t, reason, core in records["sp"]] +
                    [(t, "rel", core, None) for t, core in records["rel"]])
    for time, kind, core, reason in events:
        if kind == "sp" and reason == REASON_MISS:
            taken.setdefault(core, []).append(time)
        elif kind == "rel" and taken.get(core):
            cycles.append((time - taken[core].pop(0)) / CORE_CLK_NS)
    if cycles:
        figures["cycles_mean"] = sum(cycles) / len(cycles)
        figures["cycles_worst"] = max(cycles)
        lines.append("cycles per learn (take to RELEASE, testbench): %d learns, mean %.0f, worst %.0f" %
                     (len(cycles), figures["cycles_mean"], figures["cycles_worst"]))

    words = fw_words(folder, records["rd"])
    if len(words) == 16:
        learned = sum(words[4 * c] for c in range(4))
        failed = sum(words[4 * c + 1] for c in range(4))
        moved = sum(words[4 * c + 2] for c in range(4))
        most = max(words[4 * c + 3] >> 16 for c in range(4))
        figures.update({"fw_learns": learned, "fw_failures": failed, "fw_moves": moved, "fw_most_cycles": most})
        lines.append("FW_WORDS: %d learns, %d failures, %d moves, most cycles of one learn %d%s" %
                     (learned, failed, moved, most, " (saturated)" if most == 0xFFFF else ""))

    flow_figures, flow_lines = new_flow_frames(folder, records)
    figures.update(flow_figures)
    lines.extend(flow_lines)
    return figures, lines


def main():
    parser = argparse.ArgumentParser(description="learn latency and cycles per learn of a top-level run")
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        _, lines = measure(args.folder)
    except (OSError, KeyError, ValueError, FiguresError) as error:
        print("learn_figures: %s" % error, file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
