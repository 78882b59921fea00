import os

from .case import REASONS
from .defs import DEFS
from .expected import register_ops


def write_all(model, directory):
    os.makedirs(directory, exist_ok=True)
    case = model.case
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("setup_end_ns %d\n" % case.setup_end_ns)
        handle.write("end_ns %d\n" % case.end_ns)
        for port, clock in enumerate(case.clocks):
            handle.write("port %d %d %d %d\n" % (port, clock.ppm, clock.phase_fs, clock.period_fs))
    for port in range(4):
        sent = sorted((f for f in case.frames if f.port == port and f.sent), key=lambda f: f.start_cycle)
        with open(os.path.join(directory, "frames_p%d.txt" % port), "w") as handle:
            for frame in sent:
                handle.write("%d %d %d %d %s\n" % (frame.serial, frame.start_cycle, 1 if frame.cut else 0,
                                                  frame.nbytes, " ".join("%02x" % b for b in frame.wire)))
    with open(os.path.join(directory, "regs.txt"), "w") as handle:
        # a read whose status the comparator checks is op 2, so the host does not report it
        for op in register_ops(model):
            code = 2 if op["op"] == 1 and "status" in op else op["op"]
            handle.write("%d %d %05x %08x\n" % (code, op["time_ns"], op["addr"], op["data"]))
    with open(os.path.join(directory, "mdio.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in case.mdio.lines()))
    with open(os.path.join(directory, "sram.hex"), "w") as handle:
        for address in sorted(model.preload):
            handle.write("@%05x %09x\n" % (address, model.preload[address]))
    with open(os.path.join(directory, "slowpath.txt"), "w") as handle:
        for key, rule in sorted(model.rules["key"].items()):
            handle.write(_rule_line(0, REASONS["miss"], key, rule))
        for reason, rule in sorted(model.rules["reason"].items()):
            handle.write(_rule_line(1, reason, 0, rule))
    with open(os.path.join(directory, "events.txt"), "w") as handle:
        for event in case.events:
            if event["kind"] == "reset":
                handle.write("reset %s %d %d\n" % (event["domain"], event["time_ns"], event["duration_ns"]))
        for port in range(4):
            for start, cycles in case.rx_stops(port):
                handle.write("rxstop %d %d %d\n" % (port, start, cycles))


def _rule_line(kind, reason, key, rule):
    lr = rule["lr"]
    if not rule["learn"] and rule["action"] is not None:
        lr = (rule["action"] & 0xFFF) << 2 | (DEFS["LOOKUP_DEFAULT"] if rule.get("default") else DEFS["LOOKUP_HIT"])
    writes = list(rule.get("writes", [])) or [(0, 0)] * 4
    fields = ["%d" % kind, "%d" % reason, "%027x" % key, "%d" % rule["verdict"], "%d" % rule["latency_ns"],
              "%08x" % lr, "%d" % rule["nwrites"]]
    for address, data in writes:
        fields += ["%05x" % address, "%09x" % data]
    return " ".join(fields) + "\n"
