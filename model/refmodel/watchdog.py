from . import regmap

MS = 1000000
HEARTBEAT_NS = (1 << 16) * regmap.EVENT_CLK_NS
# a register write reaches osc_clk through the four-phase handshake, a level through two flops
CROSS_NS = 500
MARGIN_NS = 2000
PROG_WIDTH_NS = (1270, 1290)


class WatchdogError(Exception):
    pass


class Watchdog:
    """Start-up window, alive and expired states as the watchdog register table gives them,
    with the spread of the free-running 1 ms tick and of the heartbeat phase."""

    def __init__(self, case, ops):
        self.case = case
        self.events = []
        for op in ops:
            if op["op"] != 0:
                continue
            when = op["start_ns"] + regmap.WRITE_EFFECT_NS + CROSS_NS
            data = op["data"]
            if op["addr"] == regmap.CONTROL:
                self.events.append((when, "forward", data & 1))
            elif op["addr"] == regmap.WD_CONTROL:
                self.events.append((when, "enable", data & 1))
            elif op["addr"] == regmap.WD_STARTUP:
                self.events.append((when, "startup", data & 0xFFFF))
            elif op["addr"] == regmap.WD_TIMEOUT:
                self.events.append((when, "timeout", data & 0xFFFF))
            elif op["addr"] == regmap.WD_KICK and data == regmap.WD_KEY:
                self.events.append((when, "kick", 0))
        for event in case.events:
            if event["kind"] == "reset" and event["domain"] == "event":
                self.events.append((event["time_ns"], "forward", 0))
        self.events.sort(key=lambda e: e[0])

    def run(self, end_ns):
        startup, timeout = 10000, 1000
        state, load, period = "startup", 0, 10000
        forward_on = None
        forward_off = None
        relay = []
        prog = []
        expiries = []
        level_start = 0

        def deadline():
            return load + max(0, period - 1) * MS, load + period * MS + MARGIN_NS

        def heartbeat_stop():
            # the last change before forward cleared is up to one heartbeat period old
            return forward_off - HEARTBEAT_NS + 15 * MS, forward_off + 16 * MS + MARGIN_NS

        def expire(low, high, reason):
            nonlocal state, level_start
            if state == "alive" and forward_on is not None:
                relay.append({"from_ns": level_start, "to_ns": low - MARGIN_NS, "value": 1, "name": "alive"})
                level_start = high + MARGIN_NS
            state = "expired"
            expiries.append((low, high, reason))
            if self.case.image == "upgrade":
                prog.append({"from_ns": low - MARGIN_NS, "to_ns": high + MARGIN_NS, "width_ns": list(PROG_WIDTH_NS),
                             "name": reason})

        def due(time):
            # an expiry that falls before this time, which must not be too close to it
            if state not in ("startup", "alive"):
                return
            windows = [deadline() + ("%s ran out" % ("start-up window" if state == "startup" else "timeout"),)]
            if state == "alive" and forward_on is None and forward_off is not None:
                windows.append(heartbeat_stop() + ("heartbeat stopped",))
            low, high, reason = min(windows, key=lambda w: w[0])
            if low <= time:
                if high >= time - MARGIN_NS:
                    raise WatchdogError("an event at %d ns meets the %s between %d and %d ns"
                                        % (time, reason, low, high))
                expire(low, high, reason)

        for when, kind, value in self.events + [(end_ns, "end", 0)]:
            due(when)
            if kind == "end":
                break
            if kind == "startup":
                startup = value
            elif kind == "timeout":
                timeout = value
            elif kind == "enable":
                # while disabled the watchdog waits at the start of its window
                if value == 0 and state == "alive" and forward_on is not None:
                    relay.append({"from_ns": level_start, "to_ns": when - MARGIN_NS, "value": 1, "name": "alive"})
                    level_start = when + MARGIN_NS
                if value == 0:
                    state = "held"
                elif state == "held":
                    state, load, period = "startup", when, startup
            elif kind == "forward":
                if value and forward_on is None:
                    forward_on, forward_off = when, None
                    if state == "alive":
                        level_start = when + MARGIN_NS
                elif not value and forward_on is not None:
                    if state == "alive":
                        relay.append({"from_ns": level_start, "to_ns": when - MARGIN_NS, "value": 1,
                                      "name": "alive"})
                        level_start = when + MARGIN_NS
                    forward_on, forward_off = None, when
            elif kind == "kick":
                running = self.running(when, forward_on, forward_off)
                if state == "held":
                    raise WatchdogError("kick at %d ns while the watchdog is disabled" % when)
                if running is None:
                    raise WatchdogError("kick at %d ns while the heartbeat may or may not run" % when)
                if running:
                    if state != "alive" and forward_on is not None:
                        relay.append({"from_ns": level_start, "to_ns": when - MARGIN_NS, "value": 0,
                                      "name": "not alive"})
                        level_start = when + MARGIN_NS
                    state, load, period = "alive", when, timeout
        if state == "alive" and forward_on is not None:
            relay.append({"from_ns": level_start, "to_ns": end_ns, "value": 1, "name": "alive"})
        else:
            relay.append({"from_ns": level_start, "to_ns": end_ns, "value": 0, "name": "not alive"})
        self.expiries = expiries
        expiry = [{"from_ns": low - MARGIN_NS, "to_ns": high + MARGIN_NS, "name": reason} for low, high, reason in expiries]
        return {"prog": prog, "relay": [r for r in relay if r["to_ns"] > r["from_ns"]], "expiry": expiry}

    def running(self, when, forward_on, forward_off):
        if forward_on is not None:
            if when >= forward_on + HEARTBEAT_NS + MARGIN_NS:
                return True
            return None
        if forward_off is None or when >= forward_off + 16 * MS + MARGIN_NS:
            return False
        return None

