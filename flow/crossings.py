#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

import reset_crossings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = os.path.join(ROOT, "doc", "spec_clocks.rst")
BEGIN = ".. crossing figures: written by flow/crossings.py"
END = ".. end of crossing figures"

PERIOD_NS = {"osc_clk": 40.0, "qspi_sck": 40.0, "event_clk": 16.0, "core_clk": 20.0, "sram_clk": 10.0,
             "tx_clk": 8.0, "rgmii_rxc": 8.0}

PIN = "pin"
UNTIMED = "not timed"


class CrossingError(Exception):
    pass


class Row:
    def __init__(self, launch, capture, carries, primitive, bound, basis, sinks=None, reset=False, kind="bus"):
        self.kind = kind
        self.launch = launch
        self.capture = capture
        self.carries = carries
        self.primitive = primitive
        self.bound = bound
        self.basis = basis
        self.sinks = re.compile(sinks) if sinks else None
        self.reset = reset

    def covers(self, launch, capture):
        return clock_family(launch) == self.launch and clock_family(capture) == self.capture

    def takes(self, cell, port):
        if self.reset:
            return port == "LSR"
        if port == "LSR":
            return False
        return self.sinks is None or bool(self.sinks.search(cell))


def gray(launch, capture):
    return min(PERIOD_NS[launch], PERIOD_NS[capture]), "one period of the faster clock"


def sync(capture):
    return PERIOD_NS[capture], "one period of the capturing clock, so the latency stays two to three cycles"


def reset(capture):
    return PERIOD_NS[capture], "assertion within one period of the reset domain, every reset lasts longer"


def row(launch, capture, carries, primitive, kind, sinks=None, bound=None, basis=None):
    if kind == "gray":
        bound, basis = gray(launch, capture)
    elif kind == "sync":
        bound, basis = sync(capture)
    elif kind == "reset":
        bound, basis = reset(capture)
    return Row(launch, capture, carries, primitive, bound, basis, sinks, kind in ("reset", "pin reset"), kind)


# first row of a pair that takes an endpoint wins; reset rows take the LSR endpoints
ROWS = (
    row("rgmii_rxc", "event_clk", "receive FIFO write pointer (7 bits)", "gray code, two-flop", "gray",
        r"rx_fifo\.sync_wr\."),
    row("rgmii_rxc", "event_clk", "clock-presence toggle, every 8 rx_clk cycles", "two-flop, edge detect", "sync",
        r"link\.toggle_cross\."),
    row("event_clk", "rgmii_rxc", "receive FIFO read pointer (7 bits)", "gray code, two-flop", "gray",
        r"rx_fifo\.sync_rd\."),
    row("event_clk", "rgmii_rxc", "link_up and receive enable into the receive reset", "reset synchronizer",
        "reset"),
    row("event_clk", "tx_clk", "transmit FIFO write pointer and frame count (10 bits each)", "gray code, two-flop",
        "gray", r"tx_fifo\.sync_(wr|frames)\."),
    row("event_clk", "tx_clk", "underrun acknowledge", "four-phase handshake, two-flop", "sync",
        r"\.ack_cross\."),
    row("event_clk", "tx_clk", "event_clk and configuration resets of the transmit side", "reset synchronizer",
        "reset"),
    row("tx_clk", "event_clk", "transmit FIFO read pointer (10 bits)", "gray code, two-flop", "gray",
        r"tx_fifo\.sync_rd\."),
    row("tx_clk", "event_clk", "frames finished on the wire (10 bits) and the stop toggle",
        "gray code and toggle, two-flop", "gray", r"\.finished_cross\."),
    row("tx_clk", "event_clk", "underrun request", "four-phase handshake, two-flop", "sync", r"\.req_cross\."),
    row("tx_clk", "event_clk", "tx_clk reset into the FIFO and the loss count", "reset synchronizer", "reset"),
    row("event_clk", "sram_clk", "SRAM request FIFO write pointer, response FIFO read pointer (5 and 6 bits)",
        "gray code, two-flop", "gray", r"engines\.sram\.(requests\.sync_wr|responses\.sync_rd)\."),
    row("event_clk", "sram_clk", "sweep pacing tick", "pulse synchronizer", "sync", r"pace_crossing\."),
    row("event_clk", "sram_clk", "SWEEP_CONTROL and AGE_LIMIT (quasi-static)", "two-flop per bit", "sync",
        r"engines\.sram\.settings\."),
    row("event_clk", "sram_clk", "event_clk reset of the SRAM side", "reset synchronizer", "reset"),
    row("sram_clk", "event_clk", "SRAM request FIFO read pointer, response FIFO write pointer",
        "gray code, two-flop", "gray", r"engines\.sram\.(requests\.sync_rd|responses\.sync_wr)\."),
    row("sram_clk", "event_clk", "sweep visit and removal pulses", "pulse synchronizer", "sync",
        r"(visit|removal)_crossing\."),
    row("sram_clk", "event_clk", "sram_clk reset of the event side", "reset synchronizer", "reset"),
    row("event_clk", "core_clk", "mailbox and response FIFO write pointers, command FIFO read pointer",
        "gray code, two-flop", "gray", r"\.(mailbox|responses)\.sync_wr\.|\.commands\.sync_rd\."),
    row("event_clk", "core_clk", "CORE_RESET request (kill)", "two-flop", "sync", r"\.sync_kill\."),
    row("event_clk", "core_clk", "event_clk reset of the core side", "reset synchronizer", "reset"),
    row("core_clk", "event_clk", "mailbox and response FIFO read pointers, command FIFO write pointer",
        "gray code, two-flop", "gray", r"\.(mailbox|responses)\.sync_rd\.|\.commands\.sync_wr\."),
    row("core_clk", "event_clk", "core awake, halt flag, halt cause and address (quasi-static)", "two-flop",
        "sync", r"\.sync_(up|halted|info)\."),
    row("core_clk", "event_clk", "core out of reset", "reset synchronizer", "reset"),
    row("core_clk", "event_clk", "core side running, copy asserted at event_clk edges", "two-flop", "sync",
        r"\.core_copy\."),
    row("tx_clk", "event_clk", "transmit side in reset, copy asserted at event_clk edges", "two-flop", "sync",
        r"\.tx_copy\."),
    row("sram_clk", "event_clk", "SRAM side in reset, copy asserted at event_clk edges", "two-flop", "sync",
        r"sram_copy\."),
    row("osc_clk", "event_clk", "configuration reset of the frame accounting, synchronous copy", "two-flop",
        "sync", r"(^|\.)count_copy\."),
    row("event_clk", "tx_clk", "configuration reset of the frame accounting, synchronous copy", "two-flop",
        "sync", r"\.count_copy\."),
    row("event_clk", "tx_clk", "event_clk reset of the transmit MAC and FIFO read side, synchronous copy",
        "two-flop", "sync", r"\.txr_copy\."),
    row("qspi_sck", "event_clk", "request, refused and overrun toggles", "two-flop, edge detect", "sync",
        r"qspi\.sync_req\."),
    row("qspi_sck", "event_clk", "address (24), write data (32), write flag", "none, copied after the request",
        "bus", r"qspi\.cmd_(addr|wdata|write)", 32.0,
        "stable from the request toggle, copied two event_clk cycles after it"),
    row("event_clk", "qspi_sck", "acknowledge toggle", "two-flop", "sync", r"qspi\.sync_ack\."),
    row("event_clk", "qspi_sck", "read data (32), error flag", "none, loaded after the acknowledge", "bus",
        r"qspi\.", 40.0, "stable from the acknowledge, loaded one qspi_sck period after the synchronizer"),
    row("event_clk", "qspi_sck", "event_clk reset of the request toggles and transaction state",
        "asynchronous reset, released outside a transaction", "reset"),
    row("event_clk", "osc_clk", "keepalive toggle, heartbeat, forwarding enable, watchdog request",
        "two-flop", "sync", r"watchdog\.sync_osc\."),
    row("event_clk", "osc_clk", "soft reset requests (4), each held 16 cycles", "two-flop, rising edge",
        "sync", r"resets\.sync_request\."),
    row("event_clk", "osc_clk", "watchdog write flag, register number (10), write data (16)",
        "none, held with the request", "bus", r"watchdog\.", 80.0,
        "stable while the request is high, sampled two osc_clk cycles after it rose"),
    row("osc_clk", "event_clk", "watchdog acknowledge", "two-flop", "sync", r"watchdog\.sync_ack\."),
    row("osc_clk", "event_clk", "PLL lock and lock-loss counts (8 bits each)", "two-flop, gray code", "gray",
        r"global_regs\.sync_pll\."),
    row("osc_clk", "event_clk", "watchdog read data (32)", "none, held with the acknowledge", "bus",
        r"watchdog\.", 32.0, "stable while the acknowledge is high, sampled two event_clk cycles after it rose"),
    row("osc_clk", "event_clk", "event_clk and configuration resets", "reset synchronizer", "reset"),
    row("osc_clk", "core_clk", "core_clk reset", "reset synchronizer", "reset"),
    row("osc_clk", "sram_clk", "sram_clk reset", "reset synchronizer", "reset"),
    row("osc_clk", "tx_clk", "tx_clk reset", "reset synchronizer", "reset"),
    row(PIN, "event_clk", "mdio read data", "two-flop", "bus", r"mdio\.sync_in\.", 16.0,
        "one event_clk period, as the MDIO budget in doc/io_budgets.rst assumes"),
    row(PIN, "qspi_sck", "qspi_io command, address and write data", "none, sampled on rising qspi_sck", "bus",
        r"qspi\.", 10.0, "QSPI input setup budget in doc/io_budgets.rst"),
    row(PIN, "qspi_sck", "qspi_cs_n into the transaction state", "asynchronous reset", "pin reset", None, 17.7,
        "chip-select setup in the QSPI budget of doc/io_budgets.rst"),
    row("event_clk", PIN, "mdc, mdio, phy_reset_n", "registered in event_clk", "bus", None, 16.0,
        "one event_clk period, as the MDIO budget assumes"),
    row("osc_clk", PIN, "relay_inline, prog_n", "registered in osc_clk, gated by the PLL locks", "bus", None,
        40.0, "one osc_clk period, both are levels"),
    row("qspi_sck", PIN, "qspi_io read data and output enable, on falling qspi_sck", "registered", "bus", None,
        7.0, "QSPI clock-to-out budget in doc/io_budgets.rst"),
)

# crossings that nextpnr does not time, listed with the reason that bounds them
UNTIMED_ROWS = (
    ("writer's clock", "reader's clock", "FIFO storage (LUT RAM or block RAM)", "written before its pointer moves",
     "a word is read only after its write pointer has passed the two-flop synchronizer"),
    ("tx_clk", "event_clk", "record of each finished frame (13 bits, LUT RAM)", "read after the finished count",
     "written with the count's change, read at least two event_clk cycles later, rewritten after 16 frames"),
    ("core_clk", "event_clk", "second port of the core RAMs", "none",
     "the event_clk port is used only while the core is held in reset and seen there"),
    ("PLL LOCK", "osc_clk, event_clk, relay_inline", "lock status", "two-flop, and directly on the relay gate",
     "EHXPLLL outputs are not timed by nextpnr-ecp5"),
)


def clock_family(name):
    if name == PIN:
        return PIN
    return "rgmii_rxc" if name.startswith("rgmii_rxc[") else name


def clock_name(event):
    # '<async>' or 'posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN'
    event = event.strip()
    if event == "<async>":
        return PIN
    parts = event.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        raise CrossingError(f"unparsed clock event '{event}'")
    net = parts[1]
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    return net.split("$")[0]


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CrossingError(f"log {path}: {error}")
    router = [i for i, line in enumerate(lines) if re.match(r"Info: Router[12] time ", line)]
    finished = any(line.startswith("Info: Program finished normally.") for line in lines[-5:])
    result = {"router_done": bool(router), "finished": finished, "hold": [], "post_route": False,
              "fmax": 0, "delays": {}}
    for line in lines:
        match = re.search(r"(\d+) Hold/min time violations", line)
        if match:
            result["hold"].append(int(match.group(1)))
        elif "Hold/min time violation for" in line:
            result["hold"].append(1)
    if not router:
        return result
    tail = lines[router[-1]:]
    histogram = [i for i, line in enumerate(tail) if line.startswith("Info: Slack histogram:")]
    result["fmax"] = sum(1 for line in tail if re.match(r"(Info|ERROR|Warning): Max frequency for clock ", line))
    result["post_route"] = bool(histogram) and result["fmax"] > 0
    for line in tail:
        match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns$", line)
        if match:
            pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            result["delays"][pair] = max(result["delays"].get(pair, 0.0), float(match.group(3)))
    return result


def check_log(log):
    """Returns the hold and analysis failures of a parsed log, empty when it passes."""
    failures = []
    if not log["router_done"]:
        failures.append("no routing end in the log")
    if not log["post_route"]:
        failures.append("post-route timing section missing or cut")
    if not log["finished"]:
        failures.append("log does not end normally")
    if log["hold"]:
        failures.append(f"{max(log['hold'])} hold/min time violations")
    return failures


def report_pairs(report):
    pairs = {}
    for path in report.get("critical_paths", []):
        launch, capture = clock_name(path["from"]), clock_name(path["to"])
        if launch == capture:
            continue
        segments = path.get("path", [])
        if not segments:
            raise CrossingError(f"critical path {launch} -> {capture} has no segments")
        delay = sum(step.get("delay", 0.0) for step in segments)
        sink = segments[-1]["to"]
        pair = (launch, capture)
        if pair not in pairs or delay > pairs[pair][0]:
            pairs[pair] = (delay, sink.get("cell", ""), sink.get("port", ""))
    return pairs


def detailed_endpoints(report):
    """Crossing endpoints of a --detailed-timing-report: {(launch or None, capture, cell, port): worst ns}, and
    the shortest same-clock arrival per capture clock and port."""
    nets = report.get("detailed_net_timings")
    if nets is None:
        return None, None
    crossing, shortest = {}, {}
    for net in nets:
        launch = clock_name(net["event"])
        count = {}
        for end in net["endpoints"]:
            key = (end["cell"], end["port"], end["event"])
            count[key] = count.get(key, 0) + 1
        for end in net["endpoints"]:
            capture = clock_name(end["event"])
            key = (end["cell"], end["port"], end["event"])
            low, high = end["delay"]
            if count[key] == 1 and launch == capture:
                if capture != PIN:
                    best = shortest.get((capture, end["port"]))
                    if best is None or low < best[0]:
                        shortest[(capture, end["port"])] = (low, end["cell"])
                continue
            # an endpoint with several launch clocks is a crossing whatever the first one was
            source = launch if count[key] == 1 else None
            entry = (source, capture, end["cell"], end["port"])
            crossing[entry] = max(crossing.get(entry, 0.0), high)
    return crossing, shortest


def evaluate(report, log):
    """Per-row figures and the failures of one routed run."""
    failures = []
    pairs = report_pairs(report)
    for pair, delay in log["delays"].items():
        if pair[0] != pair[1] and pair not in pairs:
            pairs[pair] = (delay, "", "")
    endpoints, shortest = detailed_endpoints(report)
    figures = {index: None for index in range(len(ROWS))}
    exact = endpoints is not None

    for (launch, capture), (delay, cell, port) in sorted(pairs.items()):
        rows = [i for i, r in enumerate(ROWS) if r.covers(launch, capture)]
        if not rows:
            failures.append(f"clock pair {launch} -> {capture} ({delay:.2f} ns) is not in the crossing table")
            continue
        if cell and not any(ROWS[i].takes(cell, port) for i in rows):
            failures.append(f"{launch} -> {capture}: endpoint {cell}.{port} is in no row of the table")
        if not exact:
            for i in rows:
                figures[i] = max(figures[i] or 0.0, delay)

    # the worst path of a pair also counts for the row that takes it, setup time included
    for (launch, capture), (delay, cell, port) in pairs.items():
        taken = [i for i, r in enumerate(ROWS) if r.covers(launch, capture) and cell and r.takes(cell, port)]
        if taken:
            figures[taken[0]] = max(figures[taken[0]] or 0.0, delay)

    if exact:
        for (launch, capture, cell, port), delay in sorted(endpoints.items(), key=lambda item: str(item[0])):
            if launch is not None:
                rows = [i for i, r in enumerate(ROWS) if r.covers(launch, capture)]
            else:
                rows = [i for i, r in enumerate(ROWS) if clock_family(capture) == r.capture]
            taken = [i for i in rows if ROWS[i].takes(cell, port)]
            if not taken:
                if launch is not None:
                    failures.append(f"{launch} -> {capture}: endpoint {cell}.{port} is in no row of the table")
                continue
            figures[taken[0]] = max(figures[taken[0]] or 0.0, delay)

    for index, r in enumerate(ROWS):
        figure = figures[index]
        if figure is not None and figure > r.bound:
            what = "" if exact else " (worst of the clock pair; needs --detailed-timing-report to split)"
            failures.append(f"{r.launch} -> {r.capture} {r.carries}: {figure:.2f} ns over its bound "
                            f"{r.bound:.1f} ns{what}")
    return {"figures": figures, "exact": exact, "failures": failures, "shortest": shortest}


def load_run(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CrossingError(f"report {report_path}: {error}")
    return report, read_log(log_path)


def print_summary(result):
    for index, r in enumerate(ROWS):
        figure = result["figures"][index]
        shown = "-" if figure is None else ("%.2f" % figure if result["exact"] else "<= %.2f" % figure)
        print(f"{r.launch:>10} -> {r.capture:<10} {shown:>9} ns of {r.bound:5.1f}  {r.carries}")
    if result["shortest"]:
        low, cell = min(result["shortest"].values())
        print(f"shortest same-clock arrival {low:.3f} ns at {cell}")


# table for doc/spec_clocks.rst
def table_lines(runs):
    lines = [BEGIN + " from " + ", ".join(label for label, _ in runs) + ", do not edit by hand", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - From", "     - To", "     - Carries", "     - Primitive", "     - Bound (ns)"]
    lines += [f"     - {label}" for label, _ in runs]
    lines += ["     - Margin (ns)"]
    shown = {"rgmii_rxc": "rx_clk[i]"}
    for index, r in enumerate(ROWS):
        bound = f"{r.bound:.1f}" if r.kind in ("gray", "sync", "reset") else f"{r.bound:.1f}, {r.basis}"
        cells = [shown.get(r.launch, r.launch), shown.get(r.capture, r.capture), r.carries, r.primitive, bound]
        worst = None
        for _, result in runs:
            figure = result["figures"][index]
            if figure is None:
                cells.append("-")
                continue
            cells.append(("%.2f" if result["exact"] else "≤ %.2f") % figure)
            worst = figure if worst is None else max(worst, figure)
        cells.append("-" if worst is None else f"{r.bound - worst:.2f}")
        lines.append(f"   * - ``{cells[0]}``" if cells[0] != PIN else "   * - pin")
        lines.append(f"     - ``{cells[1]}``" if cells[1] != PIN else "     - pin")
        lines += [f"     - {cell}" for cell in cells[2:]]
    for launch, capture, carries, primitive, basis in UNTIMED_ROWS:
        lines += [f"   * - {launch}", f"     - {capture}", f"     - {carries}", f"     - {primitive}",
                  f"     - {basis}"]
        lines += ["     - not timed" for _ in runs]
        lines += ["     -"]
    lines += ["", END]
    return lines


def write_table(path, lines):
    with open(path) as handle:
        text = handle.read().splitlines()
    starts = [i for i, line in enumerate(text) if line.startswith(BEGIN)]
    ends = [i for i, line in enumerate(text) if line == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CrossingError(f"{path}: one generated crossing block expected")
    text[starts[0]:ends[0] + 1] = lines
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# self-test on logs and reports written here in nextpnr's format
GOOD_LOG = """Info: Routing complete.
Info: Router1 time 12.00s
Info: Critical path report for clock '$glbnet$event_clk' (posedge -> posedge):
Info: Max frequency for clock '$glbnet$event_clk': 70.00 MHz (PASS at 62.50 MHz)
Info: Max delay posedge $glbnet$tx_clk -> posedge $glbnet$event_clk: 1.62 ns

Info: Slack histogram:
Info: [ 100,  200) |+

Info: Program finished normally.
"""


def path(launch, capture, delay, cell, port):
    return {"from": launch, "to": capture,
            "path": [{"type": "clk-to-q", "delay": 0.4, "from": {"cell": "a", "port": "CLK"},
                      "to": {"cell": "a", "port": "Q"}},
                     {"type": "routing", "delay": delay - 0.4, "from": {"cell": "a", "port": "Q"},
                      "to": {"cell": cell, "port": port}}]}


def selftest():
    results = []

    def expect(name, ok):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}")

    good = {"critical_paths": [path("posedge $glbnet$tx_clk", "posedge $glbnet$event_clk", 1.62,
                                    "port[3].mac.txf_reset.stages_TRELLIS_FF_Q", "LSR")]}
    with tempfile.TemporaryDirectory() as folder:
        log_path = os.path.join(folder, "pnr.log")

        def log_of(text):
            with open(log_path, "w") as handle:
                handle.write(text)
            return read_log(log_path)

        expect("clean log passes", check_log(log_of(GOOD_LOG)) == [])
        hold = GOOD_LOG.replace("Info: Max frequency", "Info: 2 Hold/min time violations (showing 10 worst "
                                "paths):\n\nERROR: Hold/min time violation for clock '$glbnet$event_clk':\n"
                                "Info: Max frequency")
        expect("hold violation line fails", any("hold" in f for f in check_log(log_of(hold))))
        cut = GOOD_LOG.split("Info: Slack histogram:")[0]
        expect("cut analysis fails", "post-route timing section missing or cut" in check_log(log_of(cut)))
        unrouted = GOOD_LOG.replace("Info: Router1 time 12.00s\n", "")
        expect("log without routing fails", "no routing end in the log" in check_log(log_of(unrouted)))
        expect("router2 log passes",
               check_log(log_of(GOOD_LOG.replace("Router1 time", "Router2 time"))) == [])
        expect("missing log fails", _raises(lambda: read_log(os.path.join(folder, "none.log"))))

        log = log_of(GOOD_LOG)
        expect("listed pair passes", evaluate(good, log)["failures"] == [])
        stray = {"critical_paths": good["critical_paths"] +
                 [path("posedge $glbnet$core_clk", "posedge $glbnet$tx_clk", 2.0, "x", "M")]}
        expect("pair missing from the table fails",
               any("not in the crossing table" in f for f in evaluate(stray, log)["failures"]))
        slow = {"critical_paths": [path("posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN", "posedge $glbnet$event_clk",
                                        9.5, "port[1].mac.rx_fifo.sync_wr.meta_TRELLIS_FF_Q_2", "M")]}
        expect("pointer over its bound fails", any("over its bound" in f for f in evaluate(slow, log)["failures"]))
        odd = {"critical_paths": [path("posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN", "posedge $glbnet$event_clk",
                                       1.0, "frame_path.other_TRELLIS_FF_Q", "DI")]}
        expect("endpoint in no row fails", any("in no row" in f for f in evaluate(odd, log)["failures"]))
        detailed = dict(good, detailed_net_timings=[
            {"net": "n", "driver": "d", "port": "Q", "event": "posedge $glbnet$tx_clk",
             "endpoints": [{"cell": "port[0].mac.tx_fifo.sync_rd.meta_TRELLIS_FF_Q", "port": "M",
                            "event": "posedge $glbnet$event_clk", "delay": [0.6, 8.4]}]},
            {"net": "m", "driver": "e", "port": "Q", "event": "posedge $glbnet$event_clk",
             "endpoints": [{"cell": "f", "port": "DI", "event": "posedge $glbnet$event_clk",
                            "delay": [0.41, 3.0]}]}])
        result = evaluate(detailed, log)
        expect("detailed figure over its bound fails", any("8.40 ns over its bound" in f for f in result["failures"]))
        expect("shortest same-clock arrival found", result["shortest"].get(("event_clk", "DI")) == (0.41, "f"))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


def _raises(call):
    try:
        call()
    except CrossingError:
        return True
    return False


def main():
    parser = argparse.ArgumentParser(description="clock crossings of a routed full-size run")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="hold, analysis and crossing checks of one run folder")
    check.add_argument("folder", help="folder with report.json and pnr.log")
    table = sub.add_parser("table", help="write the crossing figures into doc/spec_clocks.rst")
    table.add_argument("runs", nargs="+", help="LABEL=FOLDER, a column each")
    table.add_argument("--doc", default=SPEC)
    sub.add_parser("selftest")
    resets = sub.add_parser("resets", help="reset crossings of a synthesized netlist (flow/reset_crossings.py)")
    resets.add_argument("netlist")
    resets.add_argument("--limit", type=int, default=0, help="violations printed per crossing, 0 for all")
    args = parser.parse_args()

    if args.command == "selftest":
        return selftest()
    if args.command == "resets":
        return reset_crossings.check_netlist(args.netlist, args.limit,
                                             known_clock=lambda clock: clock_family(clock) in PERIOD_NS)
    try:
        if args.command == "check":
            report, log = load_run(args.folder)
            failures = check_log(log)
            result = evaluate(report, log)
            print_summary(result)
            failures += result["failures"]
            for failure in failures:
                print(f"crossings: failed: {failure}", file=sys.stderr)
            return 1 if failures else 0
        runs = []
        for item in args.runs:
            label, _, folder = item.partition("=")
            if not folder:
                raise CrossingError(f"run '{item}' is not LABEL=FOLDER")
            report, log = load_run(folder)
            result = evaluate(report, log)
            for failure in check_log(log) + result["failures"]:
                print(f"{label}: {failure}", file=sys.stderr)
            runs.append((label, result))
        write_table(args.doc, table_lines(runs))
        print(f"crossing figures of {len(runs)} runs written to {os.path.relpath(args.doc, ROOT)}")
        return 0
    except CrossingError as error:
        print(f"crossings: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
