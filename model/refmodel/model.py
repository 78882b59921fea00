from . import frames as fr
from .case import REASONS, SP_VERDICTS, classify
from .defs import DEFS, port_counter, profile_counter
import bisect
import random

from .flowkey import FlowTable, PlacementError, candidate, word_address, recover_from_words, make_key, INDEX_MASK
from .meter import TickMeter, RED
from . import regmap, subscriber


class Params:
    arrival_ns = 150
    lookup_ns = 1000
    jitter_ns = 500
    hold_ns = 2992
    write_min_ns = 100
    write_max_ns = 1500
    write_ns = 400
    sp_cores = 4
    pipeline_min_ns = 300
    pipeline_max_ns = 5000
    latency_ns = 30000
    link_detect_ns = 2000
    resync_ns = 2000
    settle_ns = 5000
    congestion_wait_ns = 1000
    meter_slack = 2
    meter_phases = 32
    b_slow = 475
    latency_limit_ns = 1768 * 16
    late_margin_ns = 1500
    egress_ns = 1000
    detour_timeout_ns = 1000000
    # answer of a firmware detour after the core takes it, and the start-up of a core
    # after CORE_RESET is cleared
    fw_latency_min_ns = 3000
    fw_latency_ns = 6000
    fw_latency_max_ns = 25000
    # the start-up code clears the data RAM's search area before the first detour
    fw_boot_min_ns = 78000
    fw_boot_max_ns = 90000
    fw_search_occupants = 160
    # the sweep passes entry 0 this long after the start at TICK_SHIFT 12 (from the time of
    # its write to entry 400 in a calibration run), and the slack covers the configuration
    # timing
    sweep_origin_ns = 8650
    sweep_slack_ns = 3000
    ecc_margin_ns = 1000
    # a broken free-list entry written first after a reset is read when the spare cells
    # take it, after the 1,535th allocation
    free_list_reads_at = 1535
    allocation_margin_ns = 1000
    # upgrade image: P of 5.3 us and B_SLOW 400 byte times
    upgrade_b_slow = 400
    upgrade_pipeline_max_ns = 5300
    # last byte to the second policing pass, nominal, and the margin around a register
    # write's effect within which a frame may read either value
    second_pass_ns = 1500
    sub_margin_ns = 300
    # orders of the second pass tried besides the arrival order, each frame's time spread
    # over sub_jitter_ns with the frames of each flow kept in order
    sub_orders = 4
    sub_jitter_ns = 1500
    sub_seed = 1
    sub_large_entries = 50000
    # the arrival counter starts this long after time zero (calibrated from the tnow record
    # of a run), so the subscriber runs take only the tick phases within the margin of it
    time_origin_ns = 1730
    time_origin_margin_ns = 1000
    time_origin_steps_ns = (-600, -300, 0, 300, 600)
    # a TABLE_CMD write reaches the SRAM after its effect on the bus, and no lookup of the
    # flow may come within the slack of it
    removal_ns = 300
    removal_slack_ns = 2000


class Outcome:
    def __init__(self, kind, cause=None, counts=(), egress=None, data=None):
        self.kind = kind
        self.cause = cause
        self.counts = list(counts)
        self.egress = egress
        self.data = data

    def label(self):
        return self.cause if self.kind == "drop" else self.kind


class Result:
    def __init__(self, frame):
        self.frame = frame
        self.outcomes = []
        self.fast_path = True
        self.notes = []
        self.color = None
        self.colors = None
        self.profile = None
        self.detours = []
        self.returned = None

    def add(self, outcome):
        ids = sorted(c[0] for c in outcome.counts)
        for existing in self.outcomes:
            if existing.label() == outcome.label() and sorted(c[0] for c in existing.counts) == ids:
                return
        self.outcomes.append(outcome)

    @property
    def nominal(self):
        return self.outcomes[0]

    def labels(self):
        labels = []
        for outcome in self.outcomes:
            if outcome.label() not in labels:
                labels.append(outcome.label())
        return labels


class Detour:
    def __init__(self, params, key, reason, start_ns, first_rx_end, rule, accept_ns, accept_max=None, accept_min=None):
        self.key = key
        self.reason = reason
        self.start_ns = start_ns
        self.first_rx_end = first_rx_end
        self.rule = rule
        self.accept_ns = accept_ns
        self.accept_max = accept_ns if accept_max is None else accept_max
        self.accept_min = accept_ns if accept_min is None else accept_min
        self.held = []
        earliest = self.accept_min + rule["latency_ns"]
        answer = accept_ns + rule.get("latency_nominal_ns", rule["latency_ns"])
        latest = self.accept_max + rule.get("latency_max_ns", rule["latency_ns"])
        writes = rule["nwrites"] > 0
        self.answer_max = latest
        self.retire_ns = answer + (params.write_ns if writes else 0)
        self.retire_min = earliest + (params.write_min_ns if writes else 0)
        self.retire_max = latest + (params.write_max_ns if writes else 0)
        self.killed = None

    def kill(self, reset):
        # a core reset before the answer drops the event, and the stand-in forgets it
        self.killed = reset
        self.retire_ns = self.retire_min = self.retire_max = reset[1]


class Model:
    def __init__(self, case, params=None):
        self.case = case
        self.params = params or Params()
        self.upgrade = case.image == "upgrade"
        self.sub_checked = True
        self.sub_note = ""
        if self.upgrade:
            self.params.b_slow = self.params.upgrade_b_slow
            self.params.pipeline_max_ns = self.params.upgrade_pipeline_max_ns
        self.table = FlowTable()
        self.flow_of_key = {}
        for flow in case.flows.values():
            if flow.key is not None:
                self.flow_of_key[flow.key] = flow.name
        for flow in case.flows.values():
            entry = flow.spec.get("table")
            if entry and flow.key is None:
                raise ValueError("flow %s has no flow key and cannot be preloaded" % flow.name)
            if entry and "quarantine" in entry:
                # an entry the sweep invalidated earlier, named by the flow whose candidate it is
                index = candidate(flow.key, entry.get("candidate", 0))
                self.table.owner[index] = None
                self.table.words[word_address(index, 0)] = entry["quarantine"] & 3
            elif entry:
                _, index, _ = self.table.place(flow.key, entry["action"], entry.get("candidate"))
                if "age" in entry:
                    self.table.words[word_address(index, 3)] = (entry["age"] & 7) << 33
        if case.spec.get("population"):
            self.populate(case.spec["population"])
        self.preload = dict(self.table.words)
        self.rules = self._rules()
        self.meters = {}
        self.detours = {}
        self.all_detours = []
        self.core_free = [0.0] * self.params.sp_cores
        self.core_free_max = [0.0] * self.params.sp_cores
        self.core_free_min = [0.0] * self.params.sp_cores
        self.firmware = None if case.standin else case.firmware
        self.results = []
        self.learned = {}
        self.core_resets = [(e["time_ns"], e["time_ns"] + e["duration_ns"]) for e in case.events
                            if e["kind"] == "reset" and e["domain"] == "core"]
        # CORE_RESET written by the case holds the cores it names; each starts the firmware
        # again when its bit is cleared
        self.core_held = []
        if self.firmware is not None:
            held_from = [None] * 4
            for op in case.register_ops():
                if op["op"] != 0 or op["addr"] != regmap.CORE_RESET:
                    continue
                done = op["start_ns"] + regmap.access_ns(0)
                for core in range(4):
                    if op["data"] >> core & 1 and held_from[core] is None:
                        held_from[core] = done
                    elif not op["data"] >> core & 1 and held_from[core] is not None:
                        self.core_held.append((core, held_from[core], done + self.params.fw_boot_min_ns,
                                               done + self.params.fw_boot_max_ns))
                        held_from[core] = None
            for core in range(4):
                self.core_held.append((core, 0, self.params.fw_boot_min_ns, self.params.fw_boot_max_ns))
                # a core_clk reset restarts the firmware too
                for start, end in self.core_resets:
                    self.core_held.append((core, start, end + self.params.fw_boot_min_ns,
                                           end + self.params.fw_boot_max_ns))
                if held_from[core] is not None:
                    self.core_held.append((core, held_from[core], float("inf"), float("inf")))
        self.relocated = set()
        self.failed = set()
        # entries the case removes through TABLE_CMD, from the write's effect on
        self.removals = {}
        for op in case.register_ops():
            if op.get("removal"):
                key = case.flows[op["removal"]].key
                self.removals[key] = op["start_ns"] + regmap.WRITE_EFFECT_NS + self.params.removal_ns
        # ageing sweep: one visit of each entry in the first period, in index order
        self.age_limit = case.age_limit
        self.policed_at = {}
        self.swept = set()
        self.aged = set()
        self.sweep_writes = {}
        self.raced = set()

    def _rules(self):
        spec = self.case.slowpath
        rules = {"reason": {}, "key": {}}
        if not self.case.standin:
            # the firmware consumes every detour that is not a miss
            for name, reason in REASONS.items():
                rules["reason"][reason] = self._firmware_rule(DEFS["SP_VERDICT_CONSUME"], None)
            return rules
        for name, reason in REASONS.items():
            item = spec.get(name, {"verdict": "drop", "latency_ns": 1000})
            # a re-injection with LR_STATUS DEFAULT carries an action and no entry
            if item.get("status", "hit") not in ("hit", "default"):
                raise ValueError("slowpath %s: status must be hit or default" % name)
            rules["reason"][reason] = {"verdict": SP_VERDICTS[item["verdict"]],
                                       "latency_ns": item.get("latency_ns", 1000),
                                       "action": item.get("action"), "nwrites": 0,
                                       "learn": False, "lr": 0,
                                       "default": item.get("status") == "default"}
        for item in spec.get("flows", []):
            flow = self.case.flows[item["flow"]]
            rules["key"][flow.key] = {"verdict": SP_VERDICTS[item["verdict"]],
                                      "latency_ns": item.get("latency_ns", 1000),
                                      "action": item.get("action"),
                                      "learn": item["verdict"] == "learn",
                                      "nwrites": 4 if item["verdict"] == "learn" else 0,
                                      "lr": 0, "writes": [], "flow": flow.name, "key": flow.key}
        return rules

    def _firmware_rule(self, verdict, key):
        firmware = self.case.firmware
        low, high = firmware["latency_ns"] or (self.params.fw_latency_min_ns, self.params.fw_latency_max_ns)
        nominal = min(max(self.params.fw_latency_ns, low), high)
        rule = {"verdict": verdict, "latency_ns": low, "latency_nominal_ns": nominal, "latency_max_ns": high,
                "action": None, "nwrites": 0,
                "learn": False, "lr": 0, "writes": [], "default": False}
        if key is not None:
            learning = firmware["learning"]
            rule.update({"action": classify(firmware, key), "learn": learning, "nwrites": 4 if learning else 0,
                         "default": not learning, "flow": self.flow_of_key.get(key), "key": key})
        return rule

    def firmware_learn(self, key):
        # the firmware places a new flow in the lowest free candidate that the placement
        # rule allows, and otherwise moves flows; the model then only keeps the flow findable
        rule = self._firmware_rule(DEFS["SP_VERDICT_REINJECT"], key)
        self.rules["key"][key] = rule
        if not rule["learn"]:
            return rule
        hit = self.table.lookup(key)
        if hit is not None:
            index, action = hit
            rule["action"] = action
            rule["nwrites"] = 0
        else:
            try:
                function, index, words = self.table.place(key, rule["action"])
                rule["function"] = function
                rule["writes"] = [(index << 2 | w, words[w]) for w in (3, 1, 2, 0)]
            except PlacementError:
                index = self.relocate(key, rule["action"])
                self.relocated.add(key)
                if index is None:
                    # no chain: the firmware re-injects with the action and counts a failure
                    self.failed.add(key)
                    rule.update({"learn": False, "nwrites": 0, "default": True})
                    return rule
        rule["index"] = index
        rule["lr"] = index << 14 | (rule["action"] & 0xFFF) << 2 | DEFS["LOOKUP_HIT"]
        self.learned[key] = (index, rule["action"])
        return rule

    def relocate(self, key, action):
        # breadth first over the occupants of the key's candidates, up to four moves
        table = self.table
        limit = table.allowed(key)
        roots = [candidate(key, f) for f in range(min(limit + 1, 4))]
        frontier = [(index, [index]) for index in roots]
        visited = 0
        for depth in range(4):
            following = []
            for index, chain in frontier:
                visited += 1
                if visited > self.params.fw_search_occupants:
                    return None
                occupant = table.owner[index]
                # the occupant's own entry is not a match that limits its move
                word0 = table.words.pop(word_address(index, 0))
                below = table.allowed(occupant)
                table.words[word_address(index, 0)] = word0
                for f in range(below):
                    target = candidate(occupant, f)
                    if target in chain:
                        continue
                    if target not in table.owner:
                        self._move_chain(chain + [target])
                        return table.place(key, action)[1]
                    following.append((target, chain + [target]))
            frontier = following
        return None

    def _move_chain(self, chain):
        # last hop first, so every flow stays findable
        table = self.table
        for source, target in reversed(list(zip(chain, chain[1:]))):
            occupant = table.owner.pop(source)
            action = table.words[word_address(source, 2)] & 0xFFF
            # the move copies the meter word
            if source in self.meters:
                self.meters[target] = self.meters.pop(source)
            for word in range(4):
                table.words.pop(word_address(source, word), None)
            for f in range(4):
                if candidate(occupant, f) == target:
                    table.place(occupant, action, f)
                    break

    def populate(self, spec):
        # random flows from a seed, each in the lowest free candidate that the rule allows,
        # until the table holds the given fill
        rng = random.Random(spec["seed"])
        target = int(round(spec["fill"] * (INDEX_MASK + 1)))
        actions = spec.get("actions", [0])
        while len(self.table.owner) < target:
            key = make_key(rng.randrange(4), 17, rng.getrandbits(32), rng.getrandbits(32),
                           rng.getrandbits(16), rng.getrandbits(16))
            try:
                self.table.place(key, actions[rng.randrange(len(actions))])
            except PlacementError:
                continue

    def preloaded_flows(self):
        # every flow of the preload, recovered from its words
        flows = {}
        for address, word0 in self.preload.items():
            if address & 3 or not word0 >> 35 & 1:
                continue
            index = address >> 2
            words = [self.preload.get(index << 2 | w, 0) for w in range(4)]
            _, _, key, action = recover_from_words(index, words)
            flows[key] = action
        return flows

    def learn_placement(self):
        # learns are placed in the order the model meets them
        if not self.case.standin:
            return
        for key, rule in self.rules["key"].items():
            if rule["learn"] and self.table.lookup(key) is not None:
                raise ValueError("flow %s is learned but already in the table" % rule["flow"])
            if rule["learn"]:
                try:
                    function, index, words = self.table.place(key, rule["action"])
                except PlacementError:
                    raise ValueError("flow %s: no free candidate below a signature match, and the stand-in "
                                     "does not relocate" % rule["flow"])
                rule["function"] = function
                rule["index"] = index
                rule["writes"] = [(index << 2 | w, words[w]) for w in (3, 1, 2, 0)]
                rule["lr"] = (index << 14 | (rule["action"] & 0xFFF) << 2 | DEFS["LOOKUP_HIT"])
                self.learned[key] = (index, rule["action"])

    def rule_for(self, key, reason):
        if self.firmware is not None:
            if reason != REASONS["miss"] or key is None:
                return self.rules["reason"][reason]
            if key not in self.rules["key"]:
                return self.firmware_learn(key)
            return self.rules["key"][key]
        if key is not None and key in self.rules["key"]:
            return self.rules["key"][key]
        return self.rules["reason"][reason]

    def run(self):
        self.learn_placement()
        order = sorted((f for f in self.case.frames if f.sent), key=lambda f: (f.rx_end_ns, f.port))
        for frame in order:
            self.results.append(self.process(frame))
        self.apply_meter_phases()
        subscriber.apply(self)
        self.apply_slow_egress()
        self.apply_congestion()
        self.apply_events()
        self.apply_ecc()
        self.apply_link_faults()
        self.results.sort(key=lambda r: r.frame.serial)
        self.sub_bounds = subscriber.bounds(self)
        return self

    # per frame

    def process(self, frame):
        result = Result(frame)
        port = frame.port
        size = frame.nbytes
        if frame.cut:
            # a frame cut by a link loss counts as overflow, a stub of a few bytes may vanish
            result.fast_path = False
            result.add(Outcome("drop", "RX_FIFO_OVERFLOW", [(port_counter(port, "RX_FIFO_OVERFLOW"), 1, None)]))
            if size < 8:
                result.add(Outcome("lost"))
            return result
        if size < fr.MIN_FRAME or size > fr.MAX_FRAME:
            # the receive MAC cuts an oversize frame after 1,518 bytes and counts what it kept
            kept = min(size - 4, fr.MAX_FRAME - 4)
            result.add(Outcome("drop", "RX_LENGTH_ERROR", [(port_counter(port, "RX_LENGTH_ERROR"), 1, kept)]))
            return result
        if not fr.fcs_ok(frame.wire):
            result.add(Outcome("drop", "RX_FCS_ERROR", [(port_counter(port, "RX_FCS_ERROR"), 1, size - 4)]))
            return result
        data = frame.wire[:-4]
        base = [(port_counter(port, "RX_GOOD"), 1, len(data))]
        parsed = fr.parse(data, port, self.case.gateway_mac, self.case.mgmt_ethertype)
        result.parsed = parsed
        result.cls = parsed.cls
        if parsed.cls == fr.CLASS_MALFORMED:
            result.add(Outcome("drop", "DROP_MALFORMED", base + [(port_counter(port, "DROP_MALFORMED"), 1, len(data))]))
            return result
        if parsed.cls in (fr.CLASS_ARP, fr.CLASS_MGMT):
            reason = REASONS["arp"] if parsed.cls == fr.CLASS_ARP else REASONS["mgmt"]
            result.fast_path = False
            for outcome in self.detour(result, data, parsed, None, reason, base):
                result.add(outcome)
            return result
        if parsed.cls == fr.CLASS_OTHER:
            action_index = self.case.defaults[port]
            for outcome in self.rewrite(result, data, parsed, action_index, None, base):
                result.add(outcome)
            return result
        for outcome in self.lookup(result, data, parsed, base):
            result.add(outcome)
        return result

    def lookup(self, result, data, parsed, base):
        frame = result.frame
        key = parsed.key
        now = frame.rx_end_ns + self.params.lookup_ns
        active = self.detours.get(key)
        if active is not None and active.killed is not None and now >= active.killed[0]:
            del self.detours[key]
            active = None
        self._outside_core_resets(frame, now)
        if self.case.sweep_checked:
            self.sweep_to(now, key)
        self._removal(frame, key, now)
        if key in self.raced:
            return self._raced(result, data, parsed, base, key, now, active)
        if active is not None and now < active.retire_max + self.params.jitter_ns:
            return self.follower(result, data, parsed, base, active)
        if active is not None:
            del self.detours[key]
        hit = self.table.lookup(key)
        if hit is not None and (key not in self.learned or self._learned_by(key, now)):
            index, action = hit
            outcomes = self.police(result, data, parsed, action, index, base)
            if key in self.learned and self.firmware is not None and self.firmware.get("retry"):
                # a learn refused for a claim taken by another core re-injects without an
                # entry, so the flow's next frame detours again and is learned then
                port = frame.port
                outcomes = outcomes + [Outcome(o.kind, o.cause, o.counts + [(port_counter(port, "SLOW_DETOUR"), 1, len(data))],
                                               o.egress, o.data) for o in outcomes if o.kind == "tx"]
                result.notes.append("may detour again after a refused learn")
            return outcomes
        return self.detour(result, data, parsed, key, REASONS["miss"], base)

    def _removal(self, frame, key, now):
        effect = self.removals.get(key)
        if effect is None:
            return
        if abs(now - effect) < self.params.removal_slack_ns:
            raise ValueError("frame %d looks up within %d ns of its entry's removal" % (
                frame.serial, self.params.removal_slack_ns))
        if now > effect:
            del self.removals[key]
            hit = self.table.lookup(key)
            if hit is not None:
                self.table.words[word_address(hit[0], 0)] = 2
                self.table.owner[hit[0]] = None
                self.aged.add(key)

    def _raced(self, result, data, parsed, base, key, now, active):
        # a flow whose entry the sweep visits around its lookups: the entry may have been
        # kept or invalidated, so each frame may hit, detour, wait behind the detour or be
        # dropped by the hold window or as late; its action is the same either way
        port = result.frame.port
        result.fast_path = False
        result.notes.append("the sweep may invalidate the flow's entry")
        hit = self.table.lookup(key)
        action = hit[1] if hit is not None else self.rules["key"][key]["action"] if key in self.rules["key"] else \
            classify(self.firmware, key)
        if hit is None and key not in self.rules["key"]:
            self.firmware_learn(key)
        tx = self.rewrite(result, data, parsed, action, None, base)
        detour = [(port_counter(port, "SLOW_DETOUR"), 1, len(data))]
        outcomes = list(tx)
        for outcome in tx:
            if outcome.kind == "tx":
                outcomes.append(Outcome("tx", None, outcome.counts + detour, outcome.egress, outcome.data))
                keep = [c for c in outcome.counts if c[0] != port_counter(outcome.egress, "TX_GOOD")]
                outcomes.append(Outcome("drop", "DROP_EGRESS_LATE", keep + detour +
                                        [(port_counter(outcome.egress, "DROP_EGRESS_LATE"), 1, len(data))]))
        outcomes.append(Outcome("drop", "DROP_HOLD_WINDOW", base + [(port_counter(port, "DROP_HOLD_WINDOW"), 1,
                                                                      len(data))]))
        return outcomes

    def _learned_by(self, key, now):
        return any(d.key == key and d.rule["learn"] and d.killed is None and d.retire_ns <= now
                   for d in self.all_detours)

    def _outside_core_resets(self, frame, now):
        # a detour that may start while a core is in reset may also take ST_DROP_SLOW_FULL,
        # which the model does not follow through the hold entry
        for start, end in self.core_resets:
            if start - self.params.jitter_ns <= now <= end + self.params.settle_ns:
                if frame.flow in self._killed_flows():
                    raise ValueError("frame %d of a detouring flow looks up near a core reset" % frame.serial)

    def _killed_flows(self):
        return {self.flow_of_key.get(d.key) for d in self.all_detours if d.killed is not None}

    def _core_reset_during(self, accept, answer):
        margin = self.params.jitter_ns
        for start, end in self.core_resets:
            if accept + margin < start and answer > start + margin:
                return (start, end)
        return None

    def _available(self, core, time, latest=False):
        # the core is free at time, or once it has started after CORE_RESET
        for held, held_from, held_to, held_max in self.core_held:
            end = held_max if latest else held_to
            begin = held_from - self.params.jitter_ns if latest else held_from
            if held == core and begin <= time <= end:
                time = end
        return time

    def _schedule(self, key, reason, start, first_rx_end, rule):
        # the earliest free core takes the detour
        cores = range(len(self.core_free))
        core = min(cores, key=lambda c: self._available(c, max(start, self.core_free[c])))
        slowest = min(cores, key=lambda c: self._available(c, max(start, self.core_free_max[c]), True))
        fastest = min(cores, key=lambda c: self._available(c, max(start, self.core_free_min[c])))
        accept = self._available(core, max(start, self.core_free[core]))
        accept_max = self._available(slowest, max(start, self.core_free_max[slowest]), True)
        accept_min = min(accept, self._available(fastest, max(start, self.core_free_min[fastest])))
        detour = Detour(self.params, key, reason, start, first_rx_end, rule, accept, accept_max, accept_min)
        detour.core = core
        detour.timed_out = None
        timeout = start + self.params.detour_timeout_ns
        # only cores held in reset keep a detour waiting that long; the latest schedule
        # alone runs late when learns are offered faster than its latest answers allow
        held = any(held_from < timeout and held_to > start for _, held_from, held_to, _ in self.core_held)
        if held and accept_min > timeout:
            # no core takes it within DETOUR_TIMEOUT, so the scheduler drops it unanswered
            detour.timed_out = "sure"
            detour.kill((timeout, timeout))
            return detour
        if held and accept_max > timeout:
            detour.timed_out = "maybe"
            detour.maybe_killed = (timeout, timeout)
        # a detour that a core surely holds across its CORE_RESET is dropped, one that may is
        # allowed either way
        jitter = self.params.jitter_ns
        for held, held_from, held_to, _ in self.core_held:
            if held_from == 0 or detour.accept_min >= held_from or detour.retire_max <= held_from:
                continue
            if held == core and detour.accept_max + jitter < held_from and detour.retire_min > held_from + jitter:
                detour.kill((held_from, held_to))
            else:
                detour.maybe_killed = (held_from, held_to)
        # a request that is never answered keeps its core
        self.core_free[core] = detour.retire_ns if rule["verdict"] != 3 else float("inf")
        self.core_free_max[slowest] = detour.retire_max if rule["verdict"] != 3 else float("inf")
        self.core_free_min[fastest] = detour.retire_min if rule["verdict"] != 3 else float("inf")
        return detour

    def detour(self, result, data, parsed, key, reason, base):
        frame = result.frame
        port = frame.port
        result.fast_path = False
        start = frame.rx_end_ns + self.params.lookup_ns
        rule = self.rule_for(key, reason)
        detour = self._schedule(key, reason, start, frame.rx_end_ns, rule)
        core = detour.core
        reset = self._core_reset_during(detour.accept_ns, detour.retire_max)
        if reset is not None:
            detour.kill(reset)
        if detour.killed is not None and detour.timed_out != "sure":
            self.core_free[core] = detour.killed[1]
        self.all_detours.append(detour)
        result.detours.append(detour)
        if reason == REASONS["miss"]:
            self.detours[key] = detour
        counts = base + [(port_counter(port, "SLOW_DETOUR"), 1, len(data))]
        return self.verdict_outcomes(result, data, parsed, rule, counts)

    def verdict_outcomes(self, result, data, parsed, rule, counts):
        port = result.frame.port
        verdict = rule["verdict"]
        if result.detours and result.detours[-1].killed is not None:
            result.notes.append("core reset during the detour")
            return [Outcome("drop", "DROP_SLOW_PATH", counts + [(port_counter(port, "DROP_SLOW_PATH"), 1, len(data))])]
        if verdict == DEFS["SP_VERDICT_REINJECT"]:
            result.returned = result.detours[-1] if result.detours else None
            if rule.get("default"):
                return self.second_pass(result, rule["action"], counts,
                                        self.rewrite(result, data, parsed, rule["action"], None, counts), False)
            if rule["learn"]:
                index, action = self.learned[rule["key"]]
            else:
                index, action = 0, rule["action"]
            return self.police(result, data, parsed, action, index, counts)
        if verdict == DEFS["SP_VERDICT_CONSUME"]:
            return [Outcome("consume", None, counts + [(port_counter(port, "SLOW_CONSUMED"), 1, len(data))])]
        result.notes.append("slow path drop" if verdict == 1 else "slow path never answers")
        return [Outcome("drop", "DROP_SLOW_PATH", counts + [(port_counter(port, "DROP_SLOW_PATH"), 1, len(data))])]

    def follower(self, result, data, parsed, base, detour):
        frame = result.frame
        port = frame.port
        result.fast_path = False
        rel = frame.rx_end_ns - detour.first_rx_end
        offset = detour.start_ns - detour.first_rx_end
        categories = set()
        for shift in (-self.params.jitter_ns, 0, self.params.jitter_ns):
            for retire in (detour.retire_min, detour.retire_ns, detour.retire_max):
                t = rel + shift
                limit = retire - detour.first_rx_end - offset
                if t >= limit:
                    categories.add("after")
                elif t <= self.params.hold_ns:
                    categories.add("held")
                else:
                    categories.add("dropped")
        nominal = "after" if rel >= detour.retire_ns - detour.start_ns else (
            "held" if rel <= self.params.hold_ns else "dropped")
        outcomes = []
        policed = {}

        def forward(index, action):
            # held or not, the frame meets its meter once
            if (index, action) not in policed:
                policed[(index, action)] = self.police(result, data, parsed, action, index, base)
            return policed[(index, action)]

        if nominal == "held":
            detour.held.append(result)
        if "held" in categories:
            result.returned = detour
        ordered = [nominal] + sorted(categories - {nominal})
        for category in ordered:
            if category == "dropped":
                outcomes.append(Outcome("drop", "DROP_HOLD_WINDOW", base + [(port_counter(port, "DROP_HOLD_WINDOW"), 1, len(data))]))
            elif category == "held":
                if detour.rule["verdict"] == DEFS["SP_VERDICT_REINJECT"] and detour.killed is None and \
                        detour.rule.get("default"):
                    outcomes.append(self.second_pass(result, detour.rule["action"], base,
                                                     self.rewrite(result, data, parsed, detour.rule["action"], None,
                                                                  base), False)[0])
                elif detour.rule["verdict"] == DEFS["SP_VERDICT_REINJECT"] and detour.killed is None:
                    if detour.rule["learn"]:
                        index, action = self.learned[detour.key]
                    else:
                        index, action = 0, detour.rule["action"]
                    outcomes.extend(forward(index, action))
                else:
                    outcomes.append(Outcome("drop", "DROP_SLOW_PATH", base + [(port_counter(port, "DROP_SLOW_PATH"), 1, len(data))]))
            else:
                hit = self.table.lookup(parsed.key)
                if hit is not None and detour.rule["learn"]:
                    outcomes.extend(forward(*hit))
                else:
                    rule = self.rule_for(parsed.key, REASONS["miss"])
                    counts = base + [(port_counter(port, "SLOW_DETOUR"), 1, len(data))]
                    if category == nominal:
                        outcomes.extend(self.detour(result, data, parsed, parsed.key, REASONS["miss"], base))
                    else:
                        outcomes.extend(self.verdict_outcomes(result, data, parsed, rule, counts))
        return outcomes

    def visit_ns(self, index):
        return self.params.sweep_origin_ns + index * self.case.sweep_entry_ns

    def sweep_to(self, now, key=None):
        # apply every visit of a table entry due by now; a lookup of an entry the sweep
        # visits within the slack of it is a fault of the case
        p = self.params
        limit = int((now - p.sweep_origin_ns + p.sweep_slack_ns) / self.case.sweep_entry_ns) + 1
        for address in sorted(a for a in self.table.words if a & 3 == 0 and a >> 2 <= limit):
            index = address >> 2
            if index in self.swept:
                continue
            visit = self.visit_ns(index)
            if abs(visit - now) < p.sweep_slack_ns and key is not None and \
                    index in [candidate(key, f) for f in range(4)]:
                if not self.case.spec.get("sweep_race"):
                    raise ValueError("key %027x looks up at %.0f ns, within the sweep slack of entry %d" %
                                     (key, now, index))
                # the visit may come before or after this lookup and its write-back
                self.raced.add(key)
            if visit > now:
                continue
            self.swept.add(index)
            word0 = self.table.words[address]
            if word0 >> 35 & 1:
                policed = self.policed_at.get(index, -1)
                age = 0 if 0 <= policed < visit else self.table.words.get(word_address(index, 3), 0) >> 33 & 7
                if age >= self.age_limit:
                    self.table.words[address] = 2
                    self.sweep_writes[address] = 2
                    self.aged.add(self.table.owner[index])
                    self.table.owner[index] = None
            elif word0 & 3:
                count = (word0 & 3) - 1
                self.table.words[address] = count
                self.sweep_writes[address] = count
                if count == 0:
                    del self.table.owner[index]
                    for word in range(4):
                        self.table.words.pop(word_address(index, word), None)

    def police(self, result, data, parsed, action_index, entry, counts):
        self.policed_at.setdefault(entry, result.frame.rx_end_ns + self.params.lookup_ns)
        action = self.case.actions.get(action_index, fr.Action())
        result.action = action_index
        color = None
        if action.profile:
            profile = self.case.profiles[action.profile]
            meters = self.meters.get(entry)
            if meters is None:
                # the tick phase against the frames is unknown, so every phase is tried
                meters = [TickMeter(profile, self.case.tick_ns, offset) for offset in self.meter_offsets()]
                self.meters[entry] = meters
            # the policer meters at the frame's arrival stamp, not at its policing time
            when = result.frame.rx_first_ns + self.params.arrival_ns
            result.colors = [meter.color(when, len(data)) for meter in meters]
            color = result.colors[self.nominal_phase()]
            result.color = color
            result.profile = action.profile
            result.red_drop = action.red_drop
            counts = counts + [(profile_counter(action.profile, color), 1, len(data))]
            if color == RED and action.red_drop:
                port = result.frame.port
                self.mark_second(result, action_index, counts, True)
                return [Outcome("drop", "DROP_METER_RED", counts + [(port_counter(port, "DROP_METER_RED"), 1, len(data))])]
        outcomes = self.rewrite(result, data, parsed, action_index, color, counts)
        return self.second_pass(result, action_index, counts, outcomes, bool(action.profile))

    def nominal_phase(self):
        # the calibrated counter start where the model knows it, else the first grid phase
        if self.upgrade and subscriber.origin_known(self.case, self.params):
            return self.params.meter_phases + list(self.params.time_origin_steps_ns).index(0)
        return 0

    def meter_offsets(self):
        # the tick phases tried; the upgrade image adds those of the calibrated counter start
        tick = self.case.tick_ns
        phases = self.params.meter_phases
        offsets = [tick * k / phases for k in range(phases)]
        if self.upgrade and subscriber.origin_known(self.case, self.params):
            target = -self.params.time_origin_ns % tick
            offsets += [(target + d) % tick for d in self.params.time_origin_steps_ns]
        return offsets

    def mark_second(self, result, action_index, counts, metered):
        # the event reaches the second policing pass (upgrade image) with these counts
        if not self.upgrade:
            return
        p = self.params
        end = result.frame.rx_end_ns
        window = (end + p.pipeline_min_ns, end + p.pipeline_max_ns)
        key = end + p.second_pass_ns
        detour = result.returned
        if detour is not None:
            window = (window[0], detour.retire_max + p.egress_ns)
            key = detour.retire_ns + p.second_pass_ns - p.lookup_ns
        marks = result.__dict__.setdefault("second", [])
        marks.append({"action": action_index, "counts": list(counts), "window": window, "key": key,
                      "metered": metered})

    def second_pass(self, result, action_index, counts, outcomes, metered):
        if not self.upgrade:
            return outcomes
        self.mark_second(result, action_index, counts, metered)
        for outcome in outcomes:
            outcome.second = True
        return outcomes

    def rewrite(self, result, data, parsed, action_index, color, counts):
        port = result.frame.port
        action = self.case.actions.get(action_index, fr.Action())
        result.action = action_index
        # an expiring TTL punts, so the slow path can answer it
        ttl_expired = parsed.cls == fr.CLASS_IPV4 and action.ttl_dec and parsed.ttl <= 1
        if action.verdict in (DEFS["VERDICT_DROP"], 3):
            return [Outcome("drop", "DROP_ACTION", counts + [(port_counter(port, "DROP_ACTION"), 1, len(data))])]
        if action.punts or ttl_expired:
            if getattr(result, "punted", False):
                raise ValueError("frame %d punted twice" % result.frame.serial)
            result.punted = True
            result.fast_path = False
            rule = self.rule_for(parsed.key, REASONS["punt"])
            counts = counts + [(port_counter(port, "SLOW_DETOUR"), 1, len(data))]
            start = result.frame.rx_end_ns + self.params.lookup_ns
            detour = self._schedule(parsed.key, REASONS["punt"], start, result.frame.rx_end_ns, rule)
            self.all_detours.append(detour)
            result.detours.append(detour)
            return self.verdict_outcomes(result, data, parsed, rule, counts)
        edited = fr.rewrite(data, parsed, action)
        egress = port ^ 1
        wire = fr.with_fcs(fr.pad(edited))
        return [Outcome("tx", None, counts + [(port_counter(egress, "TX_GOOD"), 1, len(edited))],
                        egress=egress, data=wire)]

    # timing-dependent outcomes

    def apply_meter_phases(self):
        for result in self.results:
            if result.colors is None or len(set(result.colors)) == 1:
                continue
            result.notes.append("meter color depends on the tick phase")
            if not result.red_drop or RED not in result.colors:
                continue
            profile = result.profile
            tx = [o for o in result.outcomes if o.kind == "tx"]
            if tx and not any(o.cause == "DROP_METER_RED" for o in result.outcomes):
                port = result.frame.port
                length = result.frame.nbytes - 4
                counts = [c for c in tx[0].counts if c[0] < 128 and c[0] != port_counter(tx[0].egress, "TX_GOOD")]
                counts += [(profile_counter(profile, RED), 1, length),
                           (port_counter(port, "DROP_METER_RED"), 1, length)]
                result.add(Outcome("drop", "DROP_METER_RED", counts))
            elif result.nominal.cause == "DROP_METER_RED":
                self._add_meter_tx(result, profile)

    def apply_slow_egress(self):
        # a frame back from the slow path meets B_SLOW, and every frame its deadline
        p = self.params
        handoffs = {}
        returned = {}
        for result in self.results:
            if result.nominal.kind == "tx":
                handoffs.setdefault(result.nominal.egress, []).append(result)
            if result.returned is not None and result.returned in result.detours:
                returned.setdefault(id(result.returned), []).append(result)
        ends = {}
        for egress, items in handoffs.items():
            items.sort(key=lambda r: r.frame.rx_end_ns)
            ends[egress] = [r.frame.rx_end_ns for r in items]
        for detour in self.all_detours:
            if detour.rule["verdict"] != DEFS["SP_VERDICT_REINJECT"]:
                continue
            first = returned.get(id(detour), [])
            group = first + detour.held
            if not group or group[0].nominal.kind != "tx":
                continue
            egress = group[0].nominal.egress
            release = detour.retire_max + p.egress_ns
            # backlog of other flows at the release: what the hand-off spread can bunch up
            items = handoffs.get(egress, [])
            low = bisect.bisect_left(ends.get(egress, []), release - p.pipeline_max_ns)
            high = bisect.bisect_right(ends.get(egress, []), release)
            nearby = [wire_units(r) for r in items[low:high]
                      if (r.frame.port, r.frame.flow) != (group[0].frame.port, group[0].frame.flow)]
            drained = (p.pipeline_max_ns - p.pipeline_min_ns) / 8
            others = max(0, sum(nearby) - drained) + max(nearby, default=0)
            backlog = 0
            for position, result in enumerate(group):
                tx = [o for o in result.outcomes if o.kind == "tx"]
                if not tx:
                    continue
                own = wire_units(result)
                late = False
                certain = False
                if position == 0:
                    certain = own > p.b_slow
                    late = certain or backlog + others + own > p.b_slow
                wait = release - result.frame.rx_first_ns + 8 * (backlog + others)
                if wait > p.latency_limit_ns - p.late_margin_ns:
                    late = True
                # answered past the deadline, so no hand-off can meet it
                if detour.retire_min - result.frame.rx_first_ns > p.latency_limit_ns + p.late_margin_ns:
                    certain = late = True
                backlog += own
                if not late:
                    continue
                result.fast_path = False
                result.notes.append("slow-path frame may leave late")
                keep = [c for c in tx[0].counts if c[0] != port_counter(egress, "TX_GOOD")]
                drop = Outcome("drop", "DROP_EGRESS_LATE", keep + [(port_counter(egress, "DROP_EGRESS_LATE"), 1, egress_bytes(result))])
                if certain:
                    result.outcomes = [o for o in result.outcomes if o.kind != "tx"]
                    result.outcomes.insert(0, drop)
                else:
                    result.add(drop)

    def _add_meter_tx(self, result, profile):
        parsed = result.parsed
        data = result.frame.wire[:-4]
        action = self.case.actions[result.action]
        edited = fr.rewrite(data, parsed, action)
        egress = result.frame.port ^ 1
        counts = [c for c in result.nominal.counts
                  if c[0] < 128 and c[0] != port_counter(result.frame.port, "DROP_METER_RED")]
        counts += [(profile_counter(profile, 0), 1, len(data)),
                   (port_counter(egress, "TX_GOOD"), 1, len(edited))]
        outcome = Outcome("tx", None, counts, egress=egress, data=fr.with_fcs(fr.pad(edited)))
        outcome.second = self.upgrade
        result.add(outcome)

    def apply_congestion(self):
        self.tx_minimum = {}
        self.congested = set()
        for egress in range(4):
            sent = [r for r in self.results if r.nominal.kind == "tx" and r.nominal.egress == egress]
            sent.sort(key=lambda r: r.frame.rx_end_ns)
            free = 0.0
            largest = 0
            oversubscribed = False
            backlog_free = 0.0
            single = 0
            for result in sent:
                handoff = result.frame.rx_end_ns + self.params.pipeline_min_ns
                wire = (len(result.nominal.data) + 20) * 8
                if handoff >= free:
                    largest = 0
                start = max(handoff, free)
                # store and forward: waiting for one large frame is normal, a growing backlog is not
                if start - handoff > largest + self.params.congestion_wait_ns:
                    oversubscribed = True
                largest = max(largest, wire)
                free = start + wire
                if handoff >= backlog_free - wire:
                    single += 1
                    backlog_free = max(handoff, backlog_free) + wire
            if not oversubscribed:
                continue
            self.congested.add(egress)
            margin = 2 + len(sent) // 100
            self.tx_minimum[egress] = max(0, single - margin)
            for result in sent:
                result.fast_path = False
                result.notes.append("egress %d oversubscribed" % egress)
                port = result.frame.port
                length = result.frame.nbytes - 4
                span = egress_bytes(result)
                keep = [c for c in result.nominal.counts if c[0] != port_counter(egress, "TX_GOOD")]
                result.add(Outcome("drop", "DROP_EGRESS_FULL", keep + [(port_counter(egress, "DROP_EGRESS_FULL"), 1, span)]))
                result.add(Outcome("drop", "DROP_EGRESS_LATE", keep + [(port_counter(egress, "DROP_EGRESS_LATE"), 1, span)]))
                result.add(Outcome("drop", "DROP_LATENCY", keep + [(port_counter(egress, "DROP_LATENCY"), 1, span)]))
                # no cell or header slot in the aggregator replaces RX_GOOD, a refusal at
                # admission (no event entry, parse back-off) comes after it
                for cause in ("DROP_NO_CELL", "DROP_NO_SLOT"):
                    result.add(Outcome("drop", cause, [(port_counter(port, cause), 1, length)]))
                for cause in ("DROP_NO_EVENT", "DROP_NO_SLOT"):
                    result.add(Outcome("drop", cause, [(port_counter(port, "RX_GOOD"), 1, length),
                                                       (port_counter(port, cause), 1, length)]))

    def apply_events(self):
        self.counters_checked = True
        self.counter_note = ""
        # a tx_clk reset leaves the statistics alone, so the TX good count must still equal
        # the good frames seen; an event_clk reset clears the statistics queues
        self.tx_counts_checked = True
        p = self.params
        for result in self.results:
            for detour in result.detours:
                if getattr(detour, "maybe_killed", None) and detour.killed is None:
                    port = result.frame.port
                    length = result.frame.nbytes - 4
                    result.add(Outcome("drop", "DROP_SLOW_PATH", [(port_counter(port, "RX_GOOD"), 1, length),
                                                                  (port_counter(port, "SLOW_DETOUR"), 1, length),
                                                                  (port_counter(port, "DROP_SLOW_PATH"), 1, length)]))
        for event in self.case.events:
            if event["kind"] == "rxstop":
                self._rxstop(event)
                continue
            domain = event["domain"]
            start = event["time_ns"]
            end = start + event["duration_ns"] + event.get("settle_ns", p.settle_ns)
            if domain in ("event", "tx"):
                self.counters_checked = False
                self.tx_counts_checked = self.tx_counts_checked and domain == "tx"
                self.counter_note = "%s domain reset: counter retention is not specified" % domain
                for result in self.results:
                    if start - p.latency_ns <= result.frame.rx_end_ns <= end:
                        result.fast_path = False
                        result.notes.append("%s reset" % domain)
                        result.add(Outcome("lost"))
                        if result.nominal.kind == "tx" or any(o.kind == "tx" for o in result.outcomes):
                            result.add(Outcome("abort", None, [], egress=result.frame.port ^ 1))
            elif domain == "sram":
                for result in self.results:
                    lookup = result.frame.rx_end_ns + p.lookup_ns
                    if start - p.pipeline_max_ns <= lookup <= end and getattr(result, "cls", None) in (fr.CLASS_IPV4,):
                        result.fast_path = False
                        result.notes.append("sram reset")
                        port = result.frame.port
                        length = result.frame.nbytes - 4
                        result.add(Outcome("drop", "DROP_SRAM_ERROR", [(port_counter(port, "RX_GOOD"), 1, length),
                                                                       (port_counter(port, "DROP_SRAM_ERROR"), 1, length)]))
            elif domain == "core":
                self._core_drops(start, end)

    def _core_drops(self, start, end):
        for result in self.results:
            for detour in result.detours:
                if detour.accept_ns <= end and detour.retire_max >= start:
                    port = result.frame.port
                    length = result.frame.nbytes - 4
                    result.add(Outcome("drop", "DROP_SLOW_PATH", [(port_counter(port, "RX_GOOD"), 1, length),
                                                                  (port_counter(port, "SLOW_DETOUR"), 1, length),
                                                                  (port_counter(port, "DROP_SLOW_PATH"), 1, length)]))

    def apply_ecc(self):
        # ECC_INJECT arms the next word written into the buffer, which is the first word
        # of the next frame received once the write has taken effect
        self.ecc_victims = []
        injects = [op for op in self.case.register_ops() if op.get("ecc")]
        for op, item in zip(injects, self.case.ecc_inject):
            effect = op["start_ns"] + regmap.WRITE_EFFECT_NS
            for frame in self.case.frames:
                if frame.sent and frame.rx_first_ns - self.params.ecc_margin_ns <= effect <= \
                        frame.rx_end_ns + self.params.ecc_margin_ns:
                    raise ValueError("ECC injection at %d ns meets frame %d" % (item["time_ns"], frame.serial))
            later = [r for r in self.results if r.frame.rx_first_ns > effect]
            if not later:
                raise ValueError("ECC injection at %d ns has no frame after it" % item["time_ns"])
            result = min(later, key=lambda r: r.frame.rx_first_ns)
            kind = ecc_kind(item["mask"])
            self.ecc_victims.append((result.frame.serial, kind))
            if kind is None:
                continue
            result.notes.append("ECC %s error in its first word" % kind)
            changed = []
            for outcome in result.outcomes:
                if outcome.kind != "tx":
                    changed.append(outcome)
                    continue
                egress = outcome.egress
                if kind == "single":
                    changed.append(Outcome("tx", None, outcome.counts + [(port_counter(egress, "ECC_CORRECTED"), 1, 1)],
                                           egress=egress, data=outcome.data))
                else:
                    result.fast_path = False
                    keep = [c for c in outcome.counts if c[0] != port_counter(egress, "TX_GOOD")]
                    changed.append(Outcome("abort", None, keep + [(port_counter(egress, "DROP_ECC"), 1,
                                                                   egress_bytes(result))], egress=egress))
            result.outcomes = []
            for outcome in changed:
                result.add(outcome)

    def apply_link_faults(self):
        # a broken link or free-list entry stops admission from the read that finds it until
        # the next event_clk reset; only a frame read past a broken link carries it
        self.link_victims = []
        injects = [op for op in self.case.register_ops() if op.get("link_fault")]
        for op, item in zip(injects, self.case.link_inject):
            effect = op["start_ns"] + regmap.WRITE_EFFECT_NS
            flips = bin(item["mask"]).count("1")
            if flips not in (1, 2) or item["mask"] >> (21 if item["table"] == "link" else 16):
                raise ValueError("link injection at %d ns: one or two bits of the entry" % item["time_ns"])
            if flips == 1:
                # corrected wherever it is read, so it changes no frame
                continue
            resets = sorted(e["time_ns"] for e in self.case.events
                            if e["kind"] == "reset" and e["domain"] == "event" and e["time_ns"] > effect)
            until = resets[0] if resets else float("inf")
            if item["table"] == "link":
                earliest, latest = self._broken_link(item, effect)
            else:
                earliest, latest = self._broken_free_entry(item, effect, until)
            self._stop_admission(earliest, latest, until)

    def _broken_link(self, item, effect):
        # the next link written is the first one of the next frame received on any port
        p = self.params
        for frame in self.case.frames:
            if frame.sent and frame.rx_first_ns - p.ecc_margin_ns <= effect <= frame.rx_end_ns + p.ecc_margin_ns:
                raise ValueError("link injection at %d ns meets frame %d" % (item["time_ns"], frame.serial))
        later = [r for r in self.results if r.frame.rx_first_ns > effect]
        if not later:
            raise ValueError("link injection at %d ns has no frame after it" % item["time_ns"])
        result = min(later, key=lambda r: r.frame.rx_first_ns)
        if [o.kind for o in result.outcomes] != ["tx"]:
            raise ValueError("link injection at %d ns: frame %d is not simply forwarded" % (
                item["time_ns"], result.frame.serial))
        self.link_victims.append(result.frame.serial)
        # the editor reads the frame's first link, a single cell's end mark is read only by
        # the free engine, and either read comes before the frame's first word is queued
        if result.frame.nbytes - 4 > 64:
            result.fast_path = False
            result.notes.append("read past a broken link")
            tx = result.outcomes[0]
            egress = tx.egress
            keep = [c for c in tx.counts if c[0] != port_counter(egress, "TX_GOOD")]
            result.outcomes = [Outcome("abort", None, keep + [(port_counter(egress, "DROP_ECC"), 1,
                                                               egress_bytes(result))], egress=egress)]
        return result.frame.rx_end_ns + p.pipeline_min_ns, result.frame.rx_end_ns + p.pipeline_max_ns

    def _broken_free_entry(self, item, effect, until):
        # the entry written next is the first cell freed after the injection, which must
        # come before any frame since the last event_clk reset, so that it is the first
        # free-list entry read
        p = self.params
        resets = [e["time_ns"] + e["duration_ns"] for e in self.case.events
                  if e["kind"] == "reset" and e["domain"] == "event" and e["time_ns"] < effect]
        since = max(resets, default=0)
        if any(f.sent and since <= f.rx_first_ns <= effect + p.ecc_margin_ns for f in self.case.frames):
            raise ValueError("free-list injection at %d ns comes after a frame" % item["time_ns"])
        allocations = []
        for result in self.results:
            frame = result.frame
            if effect < frame.rx_first_ns < until and not frame.cut:
                cells = -(-(frame.nbytes - 4) // 64)
                allocations += [frame.rx_first_ns + (8 + 64 * j) * 8.0 for j in range(cells)]
        allocations.sort()
        reads = p.free_list_reads_at
        if len(allocations) < reads + 1:
            raise ValueError("free-list injection at %d ns: %d cells allocated after it, the entry is read "
                             "after %d" % (item["time_ns"], len(allocations), reads))
        return (allocations[reads - 2] - p.allocation_margin_ns,
                allocations[min(reads, len(allocations) - 1)] + p.allocation_margin_ns)

    def _stop_admission(self, earliest, latest, until):
        # a frame needs a cell at its start and every 64 bytes, and one that is refused any
        # of them is dropped as no cell in place of its receive count
        for result in self.results:
            frame = result.frame
            if frame.rx_first_ns >= until or not any(c[0] == port_counter(frame.port, "RX_GOOD")
                                                     for o in result.outcomes for c in o.counts):
                continue
            first = frame.rx_first_ns + 8 * 8.0
            last = frame.rx_end_ns
            length = frame.nbytes - 4
            drop = Outcome("drop", "DROP_NO_CELL", [(port_counter(frame.port, "DROP_NO_CELL"), 1, length)])
            if first > latest:
                result.fast_path = False
                result.notes.append("admission stopped")
                result.outcomes = [drop]
            elif last >= earliest:
                result.fast_path = False
                result.notes.append("admission stopping")
                result.add(drop)

    def _rxstop(self, event):
        p = self.params
        port = event["port"]
        start = event["time_ns"]
        end = start + event["duration_ns"]
        for result in self.results:
            frame = result.frame
            length = frame.nbytes - 4
            if frame.port == port and end <= frame.rx_first_ns <= end + p.link_detect_ns + p.resync_ns:
                result.fast_path = False
                result.notes.append("after receive clock return")
                result.add(Outcome("lost"))
                for cause in ("RX_FCS_ERROR", "RX_LENGTH_ERROR", "RX_FIFO_OVERFLOW"):
                    result.add(Outcome("drop", cause, [(port_counter(port, cause), 1, length)]))
            if frame.port == port ^ 1 and any(o.kind == "tx" for o in result.outcomes):
                if start - p.latency_ns <= frame.rx_end_ns <= end + p.link_detect_ns + p.resync_ns:
                    result.fast_path = False
                    result.notes.append("egress link down")
                    keep = [c for c in result.nominal.counts if c[0] != port_counter(port, "TX_GOOD")]
                    drop = Outcome("drop", "DROP_LINK_DOWN", keep + [(port_counter(port, "DROP_LINK_DOWN"), 1, egress_bytes(result))])
                    certain = (frame.rx_end_ns + p.pipeline_min_ns >= start + p.link_detect_ns and
                               frame.rx_end_ns + p.pipeline_max_ns <= end)
                    if certain and result.nominal.kind == "tx":
                        result.outcomes = [drop]
                    else:
                        result.add(drop)


def ecc_kind(mask):
    # stored bits 71:0 are the low half and 143:72 the high half, each with its own code
    word = 0
    for k, value in enumerate(mask):
        word |= (int(value, 0) if isinstance(value, str) else value) << 32 * k
    flips = [bin(word & ((1 << 72) - 1)).count("1"), bin(word >> 72 & ((1 << 72) - 1)).count("1")]
    if word >> 144 or max(flips) > 2:
        raise ValueError("ECC mask beyond 144 bits or with more than two bits in a half")
    if max(flips) == 2:
        return "double"
    return "single" if max(flips) == 1 else None


def wire_units(result):
    # the scheduler's backlog charge, max(L, 60) + 24 byte times for the edited frame
    tx = next(o for o in result.outcomes if o.kind == "tx")
    edited = next(c[2] for c in tx.counts if c[0] == port_counter(tx.egress, "TX_GOOD"))
    return max(edited, 60) + 24


def egress_bytes(result):
    # an egress drop may count the received or the edited length
    received = result.frame.nbytes - 4
    edited = received
    for outcome in result.outcomes:
        if outcome.kind == "tx":
            edited = next(c[2] for c in outcome.counts if c[0] == port_counter(outcome.egress, "TX_GOOD"))
    return (min(received, edited), max(received, edited))
