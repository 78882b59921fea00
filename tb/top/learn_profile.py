#!/usr/bin/env python3

import argparse
import os
import sys

OPS = {0x00: "LEARN_HI", 0x04: "LEARN_LO", 0x08: "LEARN_WRITE", 0x0C: "LEARN_READ", 0x10: "FENCE",
       0x14: "HASH_KEY0", 0x18: "HASH_KEY1", 0x1C: "HASH_KEY2", 0x20: "HASH_KEY3", 0x24: "HASH",
       0x28: "VERDICT_LR", 0x2C: "VERDICT", 0x30: "FREEZE", 0x34: "THAW", 0x38: "CLAIM", 0x3C: "RELEASE"}
EVENT_CLK_NS = 16.0


class ProfileError(Exception):
    pass


def read_profile(folder):
    path = os.path.join(folder, "profile.txt")
    if not os.path.exists(path):
        raise ProfileError("%s missing (run the case with --plusarg sp_profile)" % path)
    learns = []
    open_learn = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind, time = fields[0], float(fields[1])
                if kind == "rf":
                    continue
                core = int(fields[2])
                if kind == "t":
                    if int(fields[3]) != 0:
                        open_learn.pop(core, None)
                        continue
                    learn = {"core": core, "take": time, "steps": [], "verdict": None, "release": None}
                    open_learn[core] = learn
                    learns.append(learn)
                    continue
                learn = open_learn.get(core)
                if learn is None:
                    continue
                if kind == "k":
                    op = int(fields[3], 16)
                    learn["steps"].append((time, OPS.get(op, "%02x" % op), int(fields[4], 16), int(fields[5])))
                    if op == 0x3C:
                        learn["release"] = time
                        del open_learn[core]
                elif kind == "v":
                    learn["verdict"] = time
                elif kind in ("fs", "fa", "th", "cl"):
                    learn["steps"].append((time, kind, fields[3:], 0))
            except (ValueError, IndexError):
                raise ProfileError("profile.txt line %d: unparsed" % number)
    return [learn for learn in learns if learn["verdict"] is not None]


def miss_times(folder):
    # verdict time and core to miss time, from the lat records
    misses = {}
    with open(os.path.join(folder, "observed.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "lat" and fields[2] == "0":
                misses[(round(float(fields[4]), 3), int(fields[5]))] = float(fields[3])
    return misses


def phases(learn, miss):
    steps = learn["steps"]
    first = steps[0][0] if steps else learn["verdict"]
    freezes = [s for s in steps if s[1] == "FREEZE"]
    fs = [s[0] for s in steps if s[1] == "fs"]
    fa = [s[0] for s in steps if s[1] == "fa"]
    hashes = sum(1 for s in steps if s[1] == "HASH")
    reads = sum(1 for s in steps if s[1] == "LEARN_READ")
    fences = [s for s in steps if s[1] == "FENCE"]
    start_move = freezes[0][0] if freezes else None
    return {
        "latency": learn["verdict"] - miss,
        "queue": learn["take"] - miss,
        "to_first": first - learn["take"],
        "search": (start_move if start_move is not None else learn["verdict"]) - first,
        "moves": len(freezes),
        "freeze_wait": sum(s[3] for s in freezes) * EVENT_CLK_NS,
        "drain": sum(a - s for s, a in zip(fs, fa)),
        "fence_wait": sum(s[3] for s in fences if start_move is not None and s[0] >= start_move) * EVENT_CLK_NS,
        "move_span": (learn["verdict"] - start_move) if start_move is not None else 0.0,
        "hashes": hashes,
        "reads": reads,
    }


def main():
    parser = argparse.ArgumentParser(description="phases of each learn from a case's profile.txt")
    parser.add_argument("folder")
    parser.add_argument("--timeline", type=float, nargs=2, metavar=("LOW_US", "HIGH_US"),
                        help="print the command timeline of the learns in this latency range")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    try:
        learns = read_profile(args.folder)
        misses = miss_times(args.folder)
    except (OSError, ProfileError) as error:
        print("learn_profile: %s" % error, file=sys.stderr)
        return 1

    rows = []
    for learn in learns:
        miss = misses.get((round(learn["verdict"], 3), learn["core"]))
        if miss is not None:
            rows.append((phases(learn, miss), learn))
    if not rows:
        print("learn_profile: no learn matched a lat record", file=sys.stderr)
        return 1

    keys = ["queue", "to_first", "search", "freeze_wait", "drain", "fence_wait", "move_span"]
    print("%-9s %5s %s %6s %6s %6s" % ("bin us", "count", " ".join("%11s" % k for k in keys), "moves", "hashes",
                                       "reads"))
    for low in range(0, 200, 5):
        group = [p for p, _ in rows if low <= p["latency"] / 1000 < low + 5]
        if not group:
            continue
        means = [sum(p[k] for p in group) / len(group) / 1000 for k in keys]
        print("%3d-%-5d %5d %s %6.2f %6.2f %6.1f" % (
            low, low + 5, len(group), " ".join("%11.2f" % m for m in means),
            sum(p["moves"] for p in group) / len(group), sum(p["hashes"] for p in group) / len(group),
            sum(p["reads"] for p in group) / len(group)))

    if args.timeline:
        shown = 0
        for p, learn in rows:
            if not args.timeline[0] <= p["latency"] / 1000 < args.timeline[1]:
                continue
            print("\nlearn on core %d, latency %.2f us, taken %.3f us" % (learn["core"], p["latency"] / 1000,
                                                                       learn["take"] / 1000))
            for time, name, word, wait in learn["steps"]:
                print("  %+9.3f %-11s %-14s wait %d" % ((time - learn["take"]) / 1000, name,
                                                        word if isinstance(word, list) else "%08x" % word, wait))
            print("  %+9.3f verdict" % ((learn["verdict"] - learn["take"]) / 1000))
            shown += 1
            if shown == args.count:
                break
    return 0


if __name__ == "__main__":
    sys.exit(main())
