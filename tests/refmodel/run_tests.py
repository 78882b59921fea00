#!/usr/bin/env python3
import json
import os
import random
import shutil
import struct
import subprocess
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from refmodel import Model, load  # noqa: E402
from refmodel import flowkey as fk  # noqa: E402
from refmodel import frames as fr  # noqa: E402
from refmodel.defs import DEFS, port_counter, INGRESS_DROPS, EGRESS_DROPS  # noqa: E402
from refmodel import mdio, regmap, registers, watchdog  # noqa: E402
from refmodel.case import Case, CaseError  # noqa: E402
from refmodel.model import ecc_kind  # noqa: E402
from refmodel.meter import TickMeter, TwoRateMeter, SubscriberMeter, GREEN, YELLOW, RED  # noqa: E402
from refmodel import subscriber  # noqa: E402
import emulate  # noqa: E402
from refmodel import expected  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "top")
CI_CASES = ("smoke", "line_rate_short", "fcs_length_errors", "learn", "hold_window", "pair_isolation",
            "drift", "event_reset", "sram_reset", "rx_clock_stop", "meter_colors", "equal_first_hash",
            "entry_widths", "signature_collision", "freeze_relocate", "slow_stall_arp", "slow_verdicts",
            "learn_duplicate", "reset_core_reload", "hold_retire_learn", "ageing_sweep", "quarantine",
            "reset_core_clk")
UPGRADE_CASES = ("hier_metering", "rebind_subscriber", "rebind_default", "upgrade_line_rate_short", "upgrade_slow_stall",
                 "upgrade_reset_event", "upgrade_reset_sram", "upgrade_reset_tx", "upgrade_reset_qspi",
                 "upgrade_reset_core")
MANAGEMENT_CASES = ("mdio", "ecc_inject", "qspi_registers", "watchdog_fallback", "watchdog_golden", "link_ecc")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# checksum

def random_header(rng):
    header = bytearray(rng.getrandbits(8) for _ in range(20))
    header[0] = 0x45
    header[10:12] = b"\0\0"
    header[10:12] = struct.pack(">H", fr.ip_checksum(header))
    return header


@test
def checksum_incremental_equals_recomputation():
    rng = random.Random(1)
    for _ in range(20000):
        header = random_header(rng)
        old = [header[0] << 8 | header[1], header[8] << 8 | header[9]]
        if rng.random() < 0.5:
            header[1] = rng.getrandbits(6) << 2 | (header[1] & 3)
        if rng.random() < 0.7:
            header[8] = (header[8] - 1) & 0xFF
        new = [header[0] << 8 | header[1], header[8] << 8 | header[9]]
        checksum = header[10] << 8 | header[11]
        updated = fr.incremental_checksum(checksum, old, new)
        header[10:12] = b"\0\0"
        full = fr.ip_checksum(header)
        check(updated == full, "incremental %04x, recomputed %04x" % (updated, full))


@test
def checksum_rfc1624_example():
    # rfc 1624 section 4: checksum 0xdd2f, a field changes from 0x5555 to 0x3285
    check(fr.incremental_checksum(0xDD2F, [0x5555], [0x3285]) == 0x0000, "rfc 1624 example")


@test
def fcs_check_value():
    check(fr.fcs(b"123456789") == struct.pack("<I", 0xCBF43926), "crc-32 check value")


# candidate indices and signature

@test
def key_recovery_random():
    rng = random.Random(2)
    keys = [rng.getrandbits(106) for _ in range(3000)] + [(1 << 106) - 1, 0, 1 << 105]
    for key in keys:
        seen = set()
        for function in range(4):
            index = fk.candidate(key, function)
            check(0 <= index < 1 << 17, "index width")
            words = fk.entry_words(key, function, 0xABC)
            check(all(0 <= w < 1 << 36 for w in words), "word width")
            valid, f, recovered, action = fk.recover_from_words(index, words)
            check(valid and f == function and recovered == key and action == 0xABC,
                  "key %027x function %d recovered %027x" % (key, function, recovered))
            _, b = fk.split_t(key)
            check(fk.recover_key(index, function, fk.signature(key), b) == key, "recover_key")
            seen.add(index)


@test
def candidate_rotations():
    # r(j, f) = ((j + 1) * (2f + 1)) mod 17, so a chunk bit moves to a known index bit
    for function in range(4):
        for chunk in range(6):
            for bit in range(17 if chunk < 5 else 4):
                t = 1 << (17 * chunk + bit)
                key = t << 17
                expected = 1 << ((bit + ((chunk + 1) * (2 * function + 1)) % 17) % 17)
                check(fk.candidate(key, function) == expected, "chunk %d bit %d f %d" % (chunk, bit, function))
        check(fk.candidate(0x1FFFF, function) == 0x1FFFF, "u passes through")


@test
def lookup_never_hits_wrong_flow():
    rng = random.Random(3)
    table = fk.FlowTable()
    first = rng.getrandbits(106)
    table.place(first, 7)
    index = fk.candidate(first, 0)
    for _ in range(2000):
        other = rng.getrandbits(106)
        u = index ^ fk.mix(other >> 17, 0)
        other = (other >> 17) << 17 | u
        check(fk.candidate(other, 0) == index, "constructed equal index")
        check(table.lookup(other) is None, "false hit for %027x" % other)
    check(table.lookup(first) == (index, 7), "hit")


def colliding_key(key, function, flip):
    # same candidate index under function and same signature, another b
    t = (key >> 17) ^ (flip << 33 | flip)
    return t << 17 | (fk.candidate(key, function) ^ fk.mix(t, function))


@test
def lookup_stops_at_first_signature_match():
    rng = random.Random(5)
    for function in range(3):
        for _ in range(200):
            first = rng.getrandbits(106)
            other = colliding_key(first, function, rng.getrandbits(23) | 1)
            check(fk.signature(other) == fk.signature(first) and
                  fk.candidate(other, function) == fk.candidate(first, function), "constructed collision")
            table = fk.FlowTable()
            table.place(first, 1, function)
            higher = [f for f in range(function + 1, 4) if fk.candidate(other, f) not in table.owner]
            table.place(other, 2, higher[0])
            check(table.lookup(first) == (fk.candidate(first, function), 1), "first still hits")
            check(table.lookup(other) is None, "key above a signature match must miss")


@test
def learn_stays_below_signature_match():
    rng = random.Random(6)
    for _ in range(200):
        blocker = rng.getrandbits(106)
        key = colliding_key(blocker, 2, rng.getrandbits(23) | 1)
        table = fk.FlowTable()
        table.place(blocker, 1, 2)
        check(table.allowed(key) == 2, "candidates 0 and 1 allowed")
        filler = rng.getrandbits(106)
        filler = (filler >> 17) << 17 | (fk.candidate(key, 0) ^ fk.mix(filler >> 17, 0))
        table.place(filler, 3, 0)
        function, index, _ = table.place(key, 4)
        check(function == 1 and table.lookup(key) == (index, 4), "placed in the free lower candidate")
        table = fk.FlowTable()
        table.place(blocker, 1, 2)
        table.place(filler, 3, 0)
        other = rng.getrandbits(106)
        table.place((other >> 17) << 17 | (fk.candidate(key, 1) ^ fk.mix(other >> 17, 1)), 5, 1)
        try:
            table.place(key, 4)
        except fk.PlacementError:
            pass
        else:
            check(False, "learn above a signature match must fail")


@test
def order_hash_example():
    key = fk.make_key(1, 17, 0x0A000001, 0x0A000101, 1000, 2000)
    value = 0
    extended = key
    for _ in range(12):
        value ^= extended & 0x1FF
        extended >>= 9
    check(fk.order_hash(key) == value and fk.order_bucket(key) >> 9 == 0, "hash")
    check(fk.order_bucket(fk.make_key(2, 6, 1, 2, 3, 4)) >> 9 == 1, "pair bit")


# two-rate marker

@test
def trtcm_hand_worked():
    # rfc 2698 (a two rate three color marker), section 3: buckets start full, color-blind
    # test: Tp - B < 0 red, else Tc - B < 0 yellow, else green. CIR 8 Mbit/s is 0.001
    # byte/ns, PIR 16 Mbit/s is 0.002 byte/ns, CBS 1000 and PBS 2000 bytes, B 500 bytes.
    meter = TwoRateMeter(8000000, 1000, 16000000, 2000)
    colors = [meter.color(0, 500) for _ in range(5)]
    check(colors == [GREEN, GREEN, YELLOW, YELLOW, RED], "burst %s" % colors)
    # 250 us later Tc = 250 and Tp = 500
    check(meter.color(250000, 500) == YELLOW, "after 250 us")
    check(meter.tp == 0 and meter.tc == 250, "buckets %s %s" % (meter.tp, meter.tc))
    # 750 us later Tc = 1000 and Tp = 1500
    check(meter.color(1000000, 500) == GREEN, "after 1 ms")
    check(meter.tp == 1000 and meter.tc == 500, "buckets")
    # full buckets never exceed their sizes
    check(meter.color(100000000, 2001) == RED, "larger than PBS")


@test
def tick_meter_hand_worked():
    # the policer's marker: units of 2^s bytes, n = ceil((L + 4) / 2^s), credit per tick.
    # s = 5, L = 60 gives n = 2. CIR 4 and PIR 8 units a tick, CBS 6 and PBS 10 units.
    profile = {"shift": 5, "cir_inc": 4, "pir_inc": 8, "cbs": 6, "pbs": 10}
    meter = TickMeter(profile, tick_ns=1000)
    colors = [meter.color(100, 60) for _ in range(6)]
    check(colors == [GREEN, GREEN, GREEN, YELLOW, YELLOW, RED], "burst %s" % colors)
    check((meter.tc, meter.tp) == (0, 0), "buckets empty")
    # one tick later tc = 4 and tp = 8, three ticks later both are capped
    colors = [meter.color(1100, 60) for _ in range(5)]
    check(colors == [GREEN, GREEN, YELLOW, YELLOW, RED], "after one tick %s" % colors)
    check(meter.color(3999, 60) == GREEN and (meter.tc, meter.tp) == (4, 8), "capped after three ticks")
    # a 61-byte frame costs 3 units
    check(meter.color(3999, 61) == GREEN and (meter.tc, meter.tp) == (1, 5), "rounded up")
    # the 11-bit timestamp wraps, 2,048 ticks later no credit is added (tc 1 < 2, yellow)
    check(meter.color(2048 * 1000 + 3999, 60) == YELLOW and (meter.tc, meter.tp) == (1, 3), "wrapped timestamp")


# parse

def build(dst="02:00:00:00:01:01", vlans=(), ethertype=0x0800, payload=b""):
    data = fr.mac_bytes(dst) + fr.mac_bytes("02:00:00:00:00:02")
    for tpid, tci in vlans:
        data += struct.pack(">HH", tpid, tci)
    data += struct.pack(">H", ethertype) + payload
    return data + bytes(max(0, 60 - len(data)))


def ipv4(proto=17, flags=0, ihl=5, version=4, total=None, ports=(1000, 2000), ttl=64):
    body = struct.pack(">HH", *ports) + bytes(20)
    total = 4 * ihl + len(body) if total is None else total
    header = bytearray(struct.pack(">BBHHHBBHII", version << 4 | ihl, 0, total, 1, flags, ttl, proto, 0,
                                   0x0A000001, 0x0A000002))
    header += bytes(4 * ihl - 20) if ihl > 5 else b""
    header[10:12] = struct.pack(">H", fr.ip_checksum(header))
    return bytes(header) + body


@test
def parse_frame_classes():
    gateway = fr.mac_bytes("02:00:00:00:aa:01")
    cases = [
        (build(payload=ipv4()), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(payload=ipv4(proto=6)), fr.CLASS_IPV4, (6, 1000, 2000)),
        (build(payload=ipv4(proto=132)), fr.CLASS_IPV4, (132, 1000, 2000)),
        (build(payload=ipv4(proto=1)), fr.CLASS_IPV4, (1, 0, 0)),
        (build(payload=ipv4(flags=0x2000)), fr.CLASS_IPV4, (17, 0, 0)),
        (build(payload=ipv4(flags=0x0001)), fr.CLASS_IPV4, (17, 0, 0)),
        (build(payload=ipv4(flags=0x4000)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(payload=ipv4(ihl=6)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(vlans=[(0x8100, 5)], payload=ipv4()), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(vlans=[(0x88A8, 5), (0x8100, 6)], payload=ipv4()), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(vlans=[(0x88A8, 5), (0x8100, 6), (0x8100, 7)], payload=ipv4()), fr.CLASS_OTHER, None),
        (build(ethertype=0x0806), fr.CLASS_ARP, None),
        (build(vlans=[(0x8100, 5)], ethertype=0x0806), fr.CLASS_ARP, None),
        (build(dst="01:80:c2:00:00:00", payload=ipv4()), fr.CLASS_MGMT, None),
        (build(dst="01:80:c2:00:00:0f", ethertype=0x88CC), fr.CLASS_MGMT, None),
        (build(dst="01:80:c2:00:00:10", ethertype=0x88CC), fr.CLASS_OTHER, None),
        (build(dst="02:00:00:00:aa:01", ethertype=0x0806), fr.CLASS_MGMT, None),
        (build(ethertype=0x86DD), fr.CLASS_OTHER, None),
        (build(payload=ipv4(version=6)), fr.CLASS_MALFORMED, None),
        (build(payload=ipv4(ihl=4)), fr.CLASS_MALFORMED, None),
        (build(payload=ipv4(total=47)), fr.CLASS_MALFORMED, None),
        (build(payload=ipv4(total=46)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(payload=ipv4(total=24)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(payload=ipv4(total=23)), fr.CLASS_IPV4, (17, 0, 0)),
        (build(payload=ipv4(total=20)), fr.CLASS_IPV4, (17, 0, 0)),
        (build(vlans=[(0x88A8, 5), (0x8100, 6)], payload=ipv4(ihl=9)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(vlans=[(0x88A8, 5), (0x8100, 6)], payload=ipv4(ihl=10)), fr.CLASS_IPV4, (17, 0, 0)),
        (build(payload=ipv4(ihl=11)), fr.CLASS_IPV4, (17, 1000, 2000)),
        (build(payload=ipv4(ihl=12)), fr.CLASS_IPV4, (17, 0, 0)),
    ]
    for number, (data, cls, fields) in enumerate(cases):
        parsed = fr.parse(data, 2, gateway)
        check(parsed.cls == cls, "case %d class %s, expected %s" % (number, fr.CLASS_NAMES[parsed.cls],
                                                                    fr.CLASS_NAMES[cls]))
        if fields:
            split = fk.split_key(parsed.key)
            check((split["proto"], split["sport"], split["dport"]) == fields and split["port"] == 2 and
                  split["src"] == 0x0A000001 and split["dst"] == 0x0A000002, "case %d key %s" % (number, split))


@test
def rewrite_operations():
    data = build(vlans=[(0x8100, 0x0123)], payload=ipv4(ttl=9))
    parsed = fr.parse(data, 0)
    action = fr.Action()
    action.vlan_op, action.vlan_tag = DEFS["VLAN_PUSH"], 0xE064
    out = fr.rewrite(data, parsed, action)
    check(out[12:20] == bytes.fromhex("8100e06481000123") and len(out) == len(data) + 4, "push")
    action.vlan_op = DEFS["VLAN_POP"]
    out = fr.rewrite(data, parsed, action)
    check(out[12:14] == b"\x08\x00" and len(out) == len(data) - 4, "pop")
    action.vlan_op = DEFS["VLAN_REPLACE"]
    out = fr.rewrite(data, parsed, action)
    check(out[12:16] == bytes.fromhex("8100e064"), "replace")
    action.vlan_op, action.dscp_enable, action.dscp, action.ttl_dec = 0, 1, 46, 1
    out = fr.rewrite(data, parsed, action)
    l3 = parsed.l3
    check(out[l3 + 1] >> 2 == 46 and out[l3 + 8] == 8, "dscp and ttl")
    check(fr.ip_checksum(out[l3:l3 + 20]) == 0, "header checksum valid after edit")
    untagged = build(payload=ipv4())
    action = fr.Action()
    action.vlan_op = DEFS["VLAN_POP"]
    check(fr.rewrite(untagged, fr.parse(untagged, 0), action) == untagged, "pop of untagged frame")
    action.vlan_op, action.vlan_tag = DEFS["VLAN_REPLACE"], 0xE064
    check(fr.rewrite(untagged, fr.parse(untagged, 0), action) == untagged, "replace on untagged frame")


@test
def ttl_expiry_punts():
    model = Model(load("smoke")).run()
    expiring = [r for r in model.results if r.frame.flow == "j"]
    check(expiring and all(r.labels() == ["consume"] for r in expiring), "expired TTL consumed by the firmware")
    for result in expiring:
        ids = [c[0] for c in result.nominal.counts]
        check(port_counter(3, "SLOW_DETOUR") in ids and len(result.detours) == 1 and
              result.detours[0].reason == DEFS["SP_REASON_PUNT"], "detoured with reason punt")


# cases

@test
def every_ci_case_generates():
    for name in CI_CASES:
        case = load(name)
        check(case.ci, "%s is not marked ci" % name)
        check(case.end_ns <= 400000, "%s runs %d ns" % (name, case.end_ns))
        Model(case).run()


@test
def forwarded_frames_are_valid():
    for name in CI_CASES:
        model = Model(load(name)).run()
        for result in model.results:
            for outcome in result.outcomes:
                if outcome.kind != "tx":
                    continue
                check(fr.fcs_ok(outcome.data) and len(outcome.data) >= 64, "%s serial %d" % (name, result.frame.serial))
                parsed = fr.parse(outcome.data[:-4], 0)
                if parsed.cls == fr.CLASS_IPV4:
                    l3 = parsed.l3
                    header = outcome.data[l3:l3 + 4 * parsed.ihl]
                    check(fr.ip_checksum(header) == 0, "%s serial %d checksum" % (name, result.frame.serial))


@test
def conservation_every_outcome():
    # every allowed outcome of a good frame accounts for it exactly once
    fates = ["TX_GOOD", "TX_ABORT", "SLOW_CONSUMED"] + list(INGRESS_DROPS) + list(EGRESS_DROPS)
    for name in CI_CASES:
        model = Model(load(name)).run()
        for result in model.results:
            port = result.frame.port
            for outcome in result.outcomes:
                ids = [c[0] for c in outcome.counts]
                if port_counter(port, "RX_GOOD") not in ids:
                    continue
                fate = [i for i in ids if any(i == port_counter(p, f) for p in (port, port ^ 1) for f in fates)]
                check(len(fate) == 1, "%s serial %d outcome %s counts %s" % (name, result.frame.serial,
                                                                           outcome.label(), ids))


@test
def learn_holds_followers():
    model = Model(load("learn")).run()
    u1 = [r for r in model.results if r.frame.flow == "u1"]
    check(all("tx" in r.labels() and set(r.labels()) <= {"tx", "DROP_HOLD_WINDOW", "DROP_EGRESS_LATE"} for r in u1),
          "u1 frames forwarded, or dropped by the hold window or late")
    check(u1[0].labels()[0] == "tx" and u1[1].labels()[0] == "tx" and u1[-1].labels() == ["tx"],
          "u1 detoured, held and late frames forwarded")
    check(sum(len(r.detours) for r in u1) == 1, "one detour for u1")
    model = Model(load("hold_window")).run()
    n0 = [r for r in model.results if r.frame.flow == "n0"]
    dropped = sum(1 for r in n0 if r.labels() == ["DROP_HOLD_WINDOW"])
    check(20 <= dropped <= 30, "hold window drops %d" % dropped)
    check(n0[1].labels() == ["tx"] and n0[-1].labels() == ["tx"], "held and late frames forwarded")


# firmware predictions

@test
def firmware_classification():
    from refmodel.case import classify, _firmware
    firmware = _firmware({"learn_defaults": [5, 6, 7, 8],
                          "rules": [{"ports": [0, 1], "proto": 17, "dport": [100, 200], "action": 1},
                                    {"ports": [1], "action": 2},
                                    {"ports": [2], "proto": 6, "dport": [80, 80], "action": 3}]}, b"\0" * 6)
    check(classify(firmware, fk.make_key(0, 17, 1, 2, 3, 100)) == 1, "inclusive low end of the range")
    check(classify(firmware, fk.make_key(0, 17, 1, 2, 3, 200)) == 1, "inclusive high end of the range")
    check(classify(firmware, fk.make_key(0, 17, 1, 2, 3, 201)) == 5, "port default past the range")
    check(classify(firmware, fk.make_key(1, 17, 1, 2, 3, 150)) == 1, "first matching rule wins")
    check(classify(firmware, fk.make_key(1, 6, 1, 2, 3, 9)) == 2, "protocol 0 matches any")
    check(classify(firmware, fk.make_key(2, 17, 1, 2, 3, 80)) == 7, "protocol must match")
    check(classify(firmware, fk.make_key(3, 6, 1, 2, 3, 80)) == 8, "port mask")
    config = firmware["config"]
    check(config[8] == 1 << 31 | 3 << 24 | 17 << 16 | 1 and config[9] == 200 << 16 | 100, "rule 0 words")
    check(config[4:8] == [5, 6, 7, 8] and config[3] == 0, "learn defaults and learning on")


@test
def firmware_learn_and_replies():
    model = Model(load("learn")).run()
    actions = {model.flow_of_key[k]: a for k, (_, a) in model.learned.items()}
    check(actions == {"u1": 2, "u2": 3, "u3": 4, "u4": 1, "u5": 2}, "learned actions %s" % actions)
    for name, (index, action) in ((model.flow_of_key[k], v) for k, v in model.learned.items()):
        key = model.case.flows[name].key
        check(index == fk.candidate(key, 0), "%s placed in candidate 0 of an empty table" % name)
    arp = sorted((r for r in model.results if r.frame.flow in ("a0", "a1", "a2")), key=lambda r: r.frame.flow)
    check(all(r.labels() == ["consume"] for r in arp), "ARP requests consumed")
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import casegen
    replies = [casegen.arp_reply(r.frame.wire[:-4], model.firmware["gateway_mac"], model.firmware["gateway_ip"])
               for r in arp]
    check([r is not None for r in replies] == [False, True, True, True, True],
          "replies only for requests of the gateway address")
    tagged = replies[-1]
    check(tagged[12:16] == bytes.fromhex("81000064") and tagged[16:18] == b"\x08\x06" and len(tagged) == 60,
          "the reply keeps the request's tag")


@test
def firmware_relocation_keeps_flows():
    model = Model(load("freeze_relocate")).run()
    for name in ("new0", "new1"):
        key = model.case.flows[name].key
        check(key in model.relocated and model.table.lookup(key) is not None, "%s learned by a move" % name)
    for name, flow in model.case.flows.items():
        if name.startswith("occ"):
            hit = model.table.lookup(flow.key)
            check(hit is not None and hit[1] == flow.spec["table"]["action"], "%s still found after the move" % name)
    moved = [n for n in ("occ00", "occ10") if model.table.lookup(model.case.flows[n].key)[0] !=
             fk.candidate(model.case.flows[n].key, 0)]
    check(moved == ["occ00", "occ10"], "the occupant of candidate 0 is moved, %s" % moved)


@test
def firmware_core_reset_holds_detours():
    model = Model(load("slow_stall_arp")).run()
    released = max(end for _, _, end, _ in model.core_held if end != float("inf"))
    arp = [d for d in model.all_detours if d.reason == DEFS["SP_REASON_ARP"]]
    check(arp and all(d.accept_ns >= released - model.params.fw_boot_max_ns for d in arp),
          "ARP requests wait for the cores to start")
    check(all(d.accept_max >= d.accept_ns for d in model.all_detours), "latest acceptance after the nominal one")


@test
def sweep_ageing_and_quarantine():
    model = Model(load("ageing_sweep")).run()
    flows = model.case.flows
    placed = {model.flow_of_key[k]: index for k, (index, _) in model.learned.items()}
    check(flows["idle"].key in model.aged and flows["active"].key not in model.aged and
          flows["young"].key not in model.aged, "only the idle flow at the limit is removed")
    check(placed.get("idle") == fk.candidate(flows["idle"].key, 1), "the removed flow is learned into candidate 1")
    check(placed.get("early") == fk.candidate(flows["early"].key, 1), "a learn passes over a quarantined entry")
    check(placed.get("late") == fk.candidate(flows["late"].key, 0), "a learn uses the entry once its count is zero")
    check(placed.get("next") == fk.candidate(flows["next"].key, 1), "a count of two lasts past one visit")
    check(model.sweep_writes.get(fk.candidate(flows["idle"].key, 0) << 2) == 2, "invalidated with count 2")
    model = Model(load("quarantine")).run()
    check(len(model.raced) >= 6, "%d flows look up around their visit" % len(model.raced))
    for result in model.results:
        if result.parsed.key in model.raced:
            check(set(result.labels()) >= {"tx", "DROP_HOLD_WINDOW"}, "serial %d may leave or be dropped"
                  % result.frame.serial)


@test
def detour_timeout_without_core():
    model = Model(load("reset_core_reload_full")).run()
    timed_out = [d for d in model.all_detours if getattr(d, "timed_out", None) == "sure"]
    held = max(end for _, start, end, _ in model.core_held if start > 0)
    check(timed_out and all(d.start_ns + model.params.detour_timeout_ns < held for d in timed_out),
          "detours queued behind a reload longer than 1 ms time out")
    data = expected.build(model)
    counts = {item["flow"]: item["count"] for item in data["detours"]["keys"]}
    check(all(counts.get(model.flow_of_key[d.key], [0, 0])[1] == 0 for d in timed_out
              if len([x for x in model.all_detours if x.key == d.key]) == 1),
          "a timed-out detour has no request record")


@test
def population_fill():
    case = load("learn_100k_90")
    model = Model(case)
    fill = len(model.table.owner) / (fk.INDEX_MASK + 1)
    check(abs(fill - 0.90) < 0.001, "population fill %.4f" % fill)
    keys = list(model.preloaded_flows())
    check(len(keys) >= len(model.table.owner) - 1 and all(model.table.lookup(k) is not None for k in keys[:2000]),
          "preloaded flows are found")


# subscriber meters of the upgrade image

@test
def subscriber_meter_hand_worked():
    profile = {"shift": 6, "cir_inc": 2, "pir_inc": 4, "cbs": 3, "pbs": 5, "red_drop": True}
    meter = SubscriberMeter(profile)
    # age 3 after the commit: both buckets full, ts taken from the frame
    colors = [meter.color(10, 60, GREEN) for _ in range(6)]
    check(colors == [GREEN, GREEN, GREEN, YELLOW, YELLOW, RED], "full buckets at the first frame: %s" % colors)
    check((meter.ts, meter.tc, meter.tp) == (10, 0, 0), "levels after the burst")
    # colour-aware: a yellow input never takes committed tokens, a red one takes none
    check(meter.color(11, 60, YELLOW) == YELLOW and (meter.tc, meter.tp) == (2, 3), "yellow input, one tick later")
    check(meter.color(11, 60, RED) == RED and (meter.tc, meter.tp) == (2, 3), "red input takes nothing")
    # a frame whose tick lies behind ts is metered without refill and leaves ts alone
    check(meter.color(9, 60, GREEN) == GREEN and (meter.ts, meter.tc, meter.tp) == (11, 1, 2), "late frame")
    check(meter.color(12, 60, GREEN) == GREEN and (meter.ts, meter.tc, meter.tp) == (12, 2, 4), "refill after it")
    # 12-bit time: 2,047 ticks ahead refills, 2,048 is late
    meter = SubscriberMeter(profile)
    meter.color(4000, 60, GREEN)
    meter.color(4000, 60, GREEN)
    check(meter.color((4000 + 2047) % 4096, 60, GREEN) == GREEN and meter.ts == 1951, "refill across the wrap")
    meter = SubscriberMeter(profile)
    meter.color(100, 60, GREEN)
    meter.color(100, 60, GREEN)
    meter.color(100, 60, GREEN)
    check(meter.color(100 + 2048, 60, GREEN) == YELLOW and meter.ts == 100, "2,048 ticks ahead is late")
    # units of 2^s bytes, the shift taken as 10 above 10, a zero profile marks every frame red
    check(SubscriberMeter({"shift": 15, "cbs": 1, "pbs": 1}).color(0, 1000, GREEN) == GREEN, "shift above 10")
    check(SubscriberMeter(None, age=0).color(0, 60, GREEN) == RED, "zero profile")


def plain_case(spec):
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    try:
        path = os.path.join(scratch, "case.json")
        with open(path, "w") as handle:
            json.dump(spec, handle)
        return Case(path)
    finally:
        shutil.rmtree(scratch)


@test
def subscriber_registers_followed():
    with open(os.path.join(CASES, "upgrade_reset_qspi.json")) as handle:
        spec = json.load(handle)
    timeline = subscriber.Timeline(plain_case(spec), 300)
    commits = [(index, profile["cir_inc"], profile["red_drop"]) for _, index, profile in timeline.commits]
    check(commits == [(7, 10, True), (8, 60, False), (7, 400, False)],
          "the commit cut by the qspi reset is not issued, the later one takes the staged fields: %s" % commits)
    spec.pop("events")
    timeline = subscriber.Timeline(plain_case(spec), 300)
    check(len(timeline.commits) == 4, "without the reset the cut commit lands")
    with open(os.path.join(CASES, "upgrade_reset_event.json")) as handle:
        spec = json.load(handle)
    timeline = subscriber.Timeline(plain_case(spec), 300)
    control = [value for _, value in timeline.control]
    check(control == [True, False, True], "SUB_CONTROL cleared by the event reset and set again: %s" % control)
    check(timeline.restarts == [182000], "restart pass at the end of the reset")
    window = (185000, 186000)
    check(timeline.subscriber(30, window, "early") is None, "switch off after the reset")
    check(timeline.subscriber(30, (250000, 251000), "early") == 7, "binding kept through the reset")
    with open(os.path.join(CASES, "rebind_subscriber.json")) as handle:
        timeline = subscriber.Timeline(plain_case(json.load(handle)), 300)
    inside = (120500, 122500)
    check([timeline.subscriber(21, inside, v) for v in ("early", "late", "fewest", "most")] == [None, 300, None, 300],
          "a frame around the unbinding may take either binding")
    check(timeline.subscriber(20, inside, "fewest") == 300 and not timeline.moving(20, inside),
          "the other actions keep theirs")
    spec["image"] = "golden"
    check(not subscriber.Timeline(plain_case(spec), 300).commits, "the golden image has no subscriber meters")


@test
def upgrade_cases_generate():
    fates = ["TX_GOOD", "TX_ABORT", "SLOW_CONSUMED"] + list(INGRESS_DROPS) + list(EGRESS_DROPS)
    for name in UPGRADE_CASES:
        case = emulate.load_plain(name)
        check(case.ci and case.image == "upgrade", "%s is a CI case of the upgrade image" % name)
        check(case.end_ns <= 420000, "%s runs %d ns" % (name, case.end_ns))
        model = Model(case).run()
        check(model.params.b_slow == 400, "%s: B_SLOW 400 in the upgrade image" % name)
        check(model.sub_entries and model.sub_bounds["subscribers"], "%s meters on a subscriber" % name)
        for result in model.results:
            port = result.frame.port
            for outcome in result.outcomes:
                ids = [c[0] for c in outcome.counts]
                if port_counter(port, "RX_GOOD") not in ids:
                    continue
                fate = [i for i in ids if any(i == port_counter(p, f) for p in (port, port ^ 1) for f in fates)]
                check(len(fate) == 1, "%s serial %d outcome %s counts %s" % (name, result.frame.serial,
                                                                           outcome.label(), ids))


@test
def golden_cases_have_no_second_pass():
    for name in CI_CASES:
        model = Model(load(name)).run()
        check(not model.sub_entries and not model.sub_bounds["subscribers"], "%s meters on a subscriber" % name)
        check(model.params.b_slow == 475, "%s: B_SLOW 475 in the golden image" % name)
        check(not any(o.cause == "DROP_SUBSCRIBER_RED" for r in model.results for o in r.outcomes), name)
        check(not any(op.get("subscriber") is not None for op in expected.register_ops(model)),
              "%s reads no subscriber counter" % name)


@test
def hier_metering_outcomes():
    model = Model(load("hier_metering")).run()
    flows = {}
    for entry in model.sub_entries:
        item = flows.setdefault(entry.result.frame.flow, set())
        item.update(s[:2] for s in entry.states)
    check(flows["f2b"] == {("pass", None)}, "the unbound flow passes unmetered: %s" % flows["f2b"])
    check(("drop", 5) in flows["f0"] and ("drop", 5) in flows["f1"], "subscriber 5 drops red")
    check(not any(s[0] == "drop" for s in flows["f3"]), "subscriber 4000 forwards red")
    check(("flowdrop",) in flows["f0b"], "the red-drop flow meter drops ahead of the subscriber")
    pairs = {(s[2], s[3]) for e in model.sub_entries for s in e.states if s[0] != "flowdrop" and s[1] is not None}
    check(not {(YELLOW, GREEN), (RED, GREEN), (RED, YELLOW)} & pairs, "colour-aware: no better colour than the flow's")
    check({(RED, RED), (GREEN, RED), (YELLOW, YELLOW)} <= pairs, "red and yellow inputs reach the subscribers")
    labels = {label for r in model.results for label in r.labels()}
    check({"DROP_METER_RED", "DROP_SUBSCRIBER_RED", "tx"} <= labels, "drops at both levels: %s" % labels)
    bounds = expected.counter_bounds(model)
    check(bounds.get(port_counter(3, "DROP_SUBSCRIBER_RED"), [0, 0])[:2] == [0, 0], "no subscriber drops on port 3")
    check(bounds[323][1] == 0 and bounds[326][1] == 0, "no yellow or red input made green")
    check(bounds[port_counter(1, "DROP_SUBSCRIBER_RED")][0] > 0, "subscriber drops on port 1")


# management

def interface_tables():
    # offset, name, bits, access and reset of every register row of the interface specification
    path = os.path.join(ROOT, "doc", "interface.rst")
    with open(path) as handle:
        text = handle.read()
    blocks = {}
    block = None
    rows = []
    for line in text.splitlines():
        heading = re_block.match(line)
        if heading:
            block = heading.group(1)
            continue
        if block is None:
            continue
        if line.rstrip() == "   * -" or line.startswith("   * - "):
            rows.append([line[7:].strip()])
            rows[-1].append(block)
        elif (line.rstrip() == "     -" or line.startswith("     - ")) and rows:
            rows[-1].insert(-1, line[7:].strip())
    table = []
    offset = name = None
    for row in rows:
        block = row[-1]
        cells = row[:-1]
        if len(cells) != 6 or cells[3] not in ("RO", "RW", "W1C", "W1P", "WO", "WC"):
            continue
        if cells[0]:
            offset, name = cells[0], cells[1].strip("`")
        table.append((block, offset, name, cells[2], cells[3], cells[4]))
    return table


import re  # noqa: E402
re_block = re.compile(r"^[A-Z][A-Za-z ]+ \(``(RB_[A-Z]+)``, 0x[0-9A-F]+\)")


@test
def register_map_follows_interface():
    documented = {}
    for block, offset, name, bits, access, reset in interface_tables():
        if not re.match(r"^0x[0-9A-F]+$", offset):
            continue
        address = regmap.DEFS[block] + int(offset, 16)
        high, _, low = bits.partition(":")
        documented[(address, int(high), int(low or high))] = (name, access, reset)
    modelled = {}
    for item in regmap.REGISTERS:
        for field in item.fields:
            modelled[(item.address, field.high, field.low)] = (item.name, field.access, field.reset)
    for key, (name, access, reset) in documented.items():
        if key[0] >= regmap.RB_SLOW or key[0] in (regmap.STATS_CONTROL + 0x3000,):
            continue
        check(key in modelled, "%s bits %d:%d at %05x not in the model" % (name, key[1], key[2], key[0]))
        mname, maccess, mreset = modelled[key]
        check(maccess == access, "%s bits %d:%d: access %s, documented %s" % (name, key[1], key[2], maccess, access))
        if re.match(r"^(0x[0-9A-F]+|[0-9,]+)$", reset):
            value = int(reset, 16) if reset.startswith("0x") else int(reset.replace(",", ""))
            check(mreset == value or isinstance(mreset, str),
                  "%s bits %d:%d: reset %s, documented %s" % (name, key[1], key[2], mreset, reset))
    # indexed registers (0x020 + 4p) are checked by name and width below
    indexed = {}
    for block, offset, name, bits, access, reset in interface_tables():
        if "[" in name:
            indexed[name.split("[")[0]] = (bits, access)
    for key in modelled:
        name = modelled[key][0]
        if "[" in name:
            check(indexed.get(name.split("[")[0]) == ("%d:%d" % key[1:] if key[1] != key[2] else "%d" % key[1],
                                                      modelled[key][1]) or name.startswith("ECC_MASK"),
                  "indexed register %s bits %d:%d" % (name, key[1], key[2]))
            continue
        check(key in documented, "model field %s at %05x bits %d:%d is not documented" % (
            modelled[key][0], key[0], key[1], key[2]))
    addresses = [item.address for item in regmap.REGISTERS]
    check(len(addresses) == len(set(addresses)), "a register twice in the map")
    for address in regmap.UNLISTED:
        check(address not in addresses, "unlisted offset %05x is a register" % address)
    for item in regmap.REGISTERS:
        mask = 0
        for field in item.fields:
            check(not mask & field.mask, "%s fields overlap" % item.name)
            mask |= field.mask


@test
def sweep_expectations():
    ops, _ = registers.sweep_ops({"start_ns": 30000, "groups": ["codes"]}, "golden")
    expected = {}
    for op in ops:
        if op["op"] == 1:
            expected.setdefault(op["addr"], []).append(op["expect"])
    check(expected[regmap.TICK_SHIFT] == [16, 12, 16], "TICK_SHIFT clamps %s" % expected[regmap.TICK_SHIFT])
    check(expected[regmap.RB_FLOW + 0x028][-1] == 1, "AGE_LIMIT 0 stores 1")
    check(expected[regmap.MDIO_DIVIDER][-1] == 4, "MDIO_DIVIDER below 4 stores 4")
    check(expected[regmap.RB_GLOBAL + 0x00C][0] == 0x00F, "LINK history cleared by a write of ones")
    check(expected[regmap.RB_GLOBAL + 0x004] == [0x0101], "VERSION unchanged by a write")
    check(expected[regmap.CONTROL][:3] == [1, 1, 0], "CONTROL forward follows bit 0, soft reset bits stay clear")
    writes = [op for op in ops if op["op"] == 0 and op["addr"] == regmap.CONTROL]
    check(all(not op["data"] & 0xF00 for op in writes), "the sweep never requests a soft reset")
    check(not any(op["op"] == 0 and op["addr"] == regmap.MDIO_COMMAND for op in ops), "MDIO_COMMAND left alone")
    check(not any(op["op"] == 0 and op["addr"] == regmap.WD_KICK and op["data"] == regmap.WD_KEY for op in ops),
          "no kick key in the sweep")
    upgrade, _ = registers.sweep_ops({"start_ns": 30000, "groups": ["reset"]}, "upgrade")
    version = next(op for op in upgrade if op["addr"] == regmap.RB_GLOBAL + 0x004)
    check(version["expect"] == 0x10101, "VERSION bit 16 in the upgrade image")
    control = next(op for op in upgrade if op["addr"] == regmap.CONTROL)
    check(control["expect"] == 0x10, "CONTROL bit 4 set in the upgrade image")
    b_slow = next(op for op in upgrade if op["addr"] == regmap.RB_SCHED)
    check(b_slow["expect"] == 400, "B_SLOW resets to 400 in the upgrade image")
    plain_ops, _ = registers.sweep_ops({"start_ns": 30000, "groups": ["reset", "codes"]}, "golden")
    check(not any(regmap.SUB_CONTROL <= op["addr"] <= regmap.SUB_COUNTERS[-1] for op in plain_ops),
          "the subscriber registers are left to the subscribers group")
    for image in ("golden", "upgrade"):
        ops, _ = registers.sweep_ops({"start_ns": 30000, "groups": ["reset", "codes", "subscribers"]}, image)
        reads = {}
        for op in ops:
            if op["op"] == 1:
                reads.setdefault(op["addr"], []).append(op["expect"])
        want = {"golden": [0, 0, 0], "upgrade": [1, 1, 0]}[image]
        check(reads[regmap.SUB_CONTROL][1:4] == want, "%s SUB_CONTROL patterns %s" % (image, reads[regmap.SUB_CONTROL]))
        binds = reads[regmap.SUB_BIND]
        check(binds[-3:] == ([0x80000FFF, 0x00000A5A, 0] if image == "upgrade" else [0, 0, 0]),
              "%s SUB_BIND read back %s" % (image, [hex(b) for b in binds[-3:]]))
        units = reads[regmap.SUB_UNIT]
        check(units[-3:] == ([0x10A, 0x105, 0] if image == "upgrade" else [0, 0, 0]),
              "%s SUB_UNIT read back %s" % (image, [hex(u) for u in units[-3:]]))
    plain = next(op for op in upgrade if op["addr"] == regmap.RB_GLOBAL + 0x014)
    check({"bits": [31, 16], "min": 0, "max": 0} in plain.get("fields", []), "HEARTBEAT kicks zero with the stand-in")
    # one kick per core as the main loop starts, 87 to 98 us after time zero, then one every 2^21 core_clk cycles
    def kicks(read_ns):
        offset = next(op["time_ns"] for op in registers.sweep_ops({"start_ns": 0, "groups": ["reset"]}, "golden", 4)[0]
                    if op["addr"] == regmap.RB_GLOBAL + 0x014)
        ops, _ = registers.sweep_ops({"start_ns": read_ns - offset, "groups": ["reset"]}, "golden", 4)
        heartbeat = next(op for op in ops if op["addr"] == regmap.RB_GLOBAL + 0x014)
        field = [(f["min"], f["max"]) for f in heartbeat.get("fields", []) if f["bits"] == [31, 16]]
        return field[0] if heartbeat["time_ns"] == read_ns and len(field) == 1 else None

    period = (1 << 21) * 20
    check(kicks(40000) == (0, 0), "HEARTBEAT kicks zero before the cores start: %s" % (kicks(40000),))
    check(kicks(84000) == (0, 0) and kicks(90000) == (0, 4) and kicks(97000) == (0, 4),
          "HEARTBEAT kicks open while the cores start: %s %s %s" % (kicks(84000), kicks(90000), kicks(97000)))
    check(kicks(98000) == (4, 4) and kicks(300000) == (4, 4),
          "HEARTBEAT kicks one per core once the cores run: %s %s" % (kicks(98000), kicks(300000)))
    check(kicks(period + 90000) == (4, 8) and kicks(period + 98000) == (8, 8),
          "HEARTBEAT kicks one more per core after 2^21 core_clk cycles: %s %s" % (kicks(period + 90000),
                                                                                   kicks(period + 98000)))

    # the cores start again at an event reset, so one inside the sweep is refused
    with open(os.path.join(ROOT, "tests", "cases", "top", "qspi_registers.json")) as handle:
        spec = json.load(handle)
    spec["events"][0]["time_ns"] = 200000
    spec.pop("testbench", None)
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    try:
        path = os.path.join(scratch, "sweep_reset.json")
        with open(path, "w") as handle:
            json.dump(spec, handle)
        try:
            Case(path).register_ops()
            refused = ""
        except CaseError as error:
            refused = str(error)
    finally:
        shutil.rmtree(scratch)
    check("reset before the sweep ends" in refused, "an event reset inside the sweep is refused: %r" % refused)


@test
def mdio_model():
    phys = mdio.PhySet({"phys": [1, 2]})

    def op(kind, time, address, data=0):
        return {"op": kind, "start_ns": time, "time_ns": time, "addr": address, "data": data, "expect": None}

    ops = [op(0, 0, regmap.MDIO_COMMAND, 2 << 21 | 5 << 16 | 0xBEEF),
           op(0, 5000, regmap.MDIO_COMMAND, 1 << 26 | 1 << 21),
           op(1, 6000, regmap.MDIO_STATUS),
           op(0, 40000, regmap.MDIO_COMMAND, 1 << 26 | 2 << 21 | 5 << 16),
           op(0, 80000, regmap.MDIO_COMMAND, 1 << 26 | 9 << 21),
           op(1, 120000, regmap.MDIO_STATUS), op(1, 121000, regmap.MDIO_COMMAND)]
    frames = phys.apply(ops)
    check([f["data"] for f in frames] == [0xBEEF, 0xBEEF, 0xFFFF], "frames %s" % frames)
    check(ops[2]["expect"] == 1 << 31, "busy while the write runs, got %s" % ops[2]["expect"])
    check(ops[5]["expect"] == 0xFFFF and ops[6]["expect"] == 1 << 26 | 9 << 21, "absent PHY and command kept")
    late = [op(0, 0, regmap.MDIO_COMMAND, 0), op(1, mdio.FRAME_NS, regmap.MDIO_STATUS)]
    try:
        phys.apply(late)
    except mdio.MdioError:
        pass
    else:
        raise AssertionError("a read at the end of a frame is not refused")


@test
def ecc_outcomes():
    check(ecc_kind([1, 0, 0, 0, 0]) == "single" and ecc_kind([0, 0, 0x80, 0, 0]) == "single", "one bit")
    check(ecc_kind([1, 0, 0, 0x100, 0]) == "single", "one bit in each half")
    check(ecc_kind([3, 0, 0, 0, 0]) == "double" and ecc_kind([0, 0, 0, 0x10000, 0x8000]) == "double", "two bits")
    check(ecc_kind([0, 0, 0x80, 0x100, 0]) == "single", "bits 71 and 104 lie in different halves")
    model = Model(load("ecc_inject")).run()
    kinds = [kind for _, kind in model.ecc_victims]
    check(kinds == ["single"] * 3 + ["double"] * 2, "victims %s" % kinds)
    for serial, kind in model.ecc_victims:
        result = model.results[serial]
        ids = [c[0] for c in result.outcomes[0].counts]
        if kind == "single":
            check(result.labels() == ["tx"] and port_counter(1, "ECC_CORRECTED") in ids, "corrected frame %d" % serial)
        else:
            check(result.labels() == ["abort"] and port_counter(1, "DROP_ECC") in ids and
                  port_counter(1, "TX_GOOD") not in ids, "uncorrectable frame %d" % serial)


@test
def link_fault_outcomes():
    model = Model(load("link_ecc")).run()
    check(len(model.link_victims) == 1, "one link victim: %s" % model.link_victims)
    victim = model.results[model.link_victims[0]]
    ids = [c[0] for c in victim.outcomes[0].counts]
    check(victim.frame.nbytes - 4 > 64 and victim.labels() == ["abort"] and port_counter(1, "DROP_ECC") in ids
          and port_counter(1, "TX_GOOD") not in ids, "victim read past its broken link ends with a bad FCS")
    reset = next(e["time_ns"] for e in model.case.events if e["kind"] == "reset")
    later = [r for r in model.results if victim.frame.rx_end_ns + model.params.pipeline_max_ns + 8 * 64 <
             r.frame.rx_first_ns < reset]
    check(later and all(r.labels() == ["DROP_NO_CELL"] for r in later),
          "%d frames after the link fault dropped as no cell" % len(later))
    phase = [r for r in model.results if r.frame.rx_first_ns > reset]
    stopped = [r for r in phase if r.labels() == ["DROP_NO_CELL"]]
    sure = sum(-(-(r.frame.nbytes - 4) // 64) for r in phase if r.labels() == ["tx"])
    maybe = sum(-(-(r.frame.nbytes - 4) // 64) for r in phase if r.labels() == ["tx", "DROP_NO_CELL"])
    check(stopped and sure <= model.params.free_list_reads_at <= sure + maybe,
          "free-list fault after %d to %d cells, %d frames dropped after it" % (sure, sure + maybe, len(stopped)))
    # a broken end mark leaves its single-cell frame alone
    spec = json.load(open(os.path.join(CASES, "link_ecc.json")))
    spec["traffic"] = [dict(spec["traffic"][0], size=64, rate=0.066)] + spec["traffic"][2:]
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    try:
        path = os.path.join(scratch, "link_ecc_short.json")
        json.dump(spec, open(path, "w"))
        short = Model(load(path)).run()
    finally:
        shutil.rmtree(scratch)
    victim = short.results[short.link_victims[0]]
    check(victim.frame.nbytes == 64 and victim.labels() == ["tx"], "a single-cell victim leaves with a good FCS")


@test
def watchdog_windows():
    rules = {}
    for name in ("watchdog_fallback", "watchdog_golden"):
        case = load(name)
        rules[name] = watchdog.Watchdog(case, case.register_ops()).run(case.end_ns)
    check(len(rules["watchdog_fallback"]["prog"]) == 2 and not rules["watchdog_golden"]["prog"],
          "prog_n pulses in the upgrade image only")
    inline = [r for r in rules["watchdog_fallback"]["relay"] if r["value"] == 1]
    check(len(inline) == 1 and 2.1e6 < inline[0]["from_ns"] < 2.2e6 and 3.9e6 < inline[0]["to_ns"] < 4.1e6,
          "relay inline from the first kick to the timeout: %s" % inline)
    check(rules["watchdog_fallback"]["relay"] == rules["watchdog_golden"]["relay"], "same relay in both images")
    first = rules["watchdog_fallback"]["prog"][0]
    check(first["to_ns"] - first["from_ns"] < 1.1e6, "start-up window of 2 ms runs out within its last ms")
    case = load("watchdog_fallback")
    ops = case.register_ops()
    kick = next(op for op in ops if op["addr"] == regmap.WD_KICK and op["start_ns"] > 2e6)
    kick["start_ns"] = 1.5e6
    try:
        watchdog.Watchdog(case, ops).run(case.end_ns)
    except watchdog.WatchdogError:
        pass
    else:
        raise AssertionError("a kick before the heartbeat surely runs is not refused")
    for name in CI_CASES:
        case = load(name)
        found = watchdog.Watchdog(case, case.register_ops()).run(case.end_ns)
        check(not found["prog"] and all(r["value"] == 0 for r in found["relay"]),
              "%s: no kick, so the relay stays in bypass" % name)


@test
def management_cases_generate():
    for name in MANAGEMENT_CASES:
        case = emulate.load_plain(name)
        check(case.ci, "%s is not marked ci" % name)
        Model(case).run()


# comparator

def run_compare(directory):
    process = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "compare.py"), directory],
                             capture_output=True, text=True)
    last = process.stdout.strip().splitlines()[-1] if process.stdout.strip() else ""
    return process.returncode, last, process.stdout


def rewrite_observed(directory, change):
    path = os.path.join(directory, "observed.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


@test
def comparator_accepts_and_rejects():
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    try:
        for name in ("smoke", "learn", "meter_colors", "rx_clock_stop"):
            directory = os.path.join(scratch, name)
            model = emulate.generate(name, directory)
            emulate.ideal_observed(model, directory)
            code, last, output = run_compare(directory)
            check(code == 0 and last.endswith(" 0 failed"), "%s ideal run: %s" % (name, output[-2000:]))
        directory = os.path.join(scratch, "smoke")
        model = emulate.generate("smoke", directory)

        def first_tx(lines):
            return next(i for i, line in enumerate(lines) if line.startswith("tx "))

        def drop_frame(lines):
            del lines[first_tx(lines)]
            return lines

        def corrupt_byte(lines):
            i = first_tx(lines)
            fields = lines[i].split()
            fields[20] = "%02x" % (int(fields[20], 16) ^ 1)
            lines[i] = " ".join(fields)
            return lines

        def swap_flow_order(lines):
            # two frames of one flow: same port, same addresses and ports
            tx = [i for i, line in enumerate(lines) if line.startswith("tx ")]
            a = tx[0]
            flow = lines[a].split()[:2] + lines[a].split()[31:47]
            b = next(i for i in tx[1:] if lines[i].split()[:2] + lines[i].split()[31:47] == flow)
            fa, fb = lines[a].split(), lines[b].split()
            fa[2], fb[2] = fb[2], fa[2]
            lines[a], lines[b] = " ".join(fb), " ".join(fa)
            return lines

        def bump_counter(lines):
            i = next(i for i, line in enumerate(lines) if line.startswith("rd ") and line.split()[4] != "00000000")
            fields = lines[i].split()
            fields[4] = "%08x" % (int(fields[4], 16) + 1)
            lines[i] = " ".join(fields)
            return lines

        def extra_detour(lines):
            return lines[:-1] + ["sp 50000.000 0 1 %027x" % 12345] + lines[-1:]

        def drop_learn_writes(lines):
            return [line for line in lines if not line.startswith("lw ")]

        def late_detoured_frame(lines):
            # the first frame of u1 is re-injected after its learn, so it is not a fast-path
            # frame, but it must still leave within 30 us
            out = []
            moved = False
            for line in lines:
                fields = line.split()
                if fields[0] == "tx" and not moved and "".join(fields[5:]).find("0a0000010a010101") >= 0:
                    fields[2] = "%.3f" % (float(fields[2]) + 40000)
                    moved = True
                out.append(" ".join(fields))
            return out

        def occupant_removed(lines):
            # a learn write that invalidates a preloaded flow's word 0
            model = Model(load("freeze_relocate"))
            key = model.case.flows["occ01"].key
            address = fk.candidate(key, 0) << 2
            return lines[:-1] + ["lw 300000.000 0 %05x %09x" % (address, 2)] + lines[-1:]

        def wrong_reinjected_entry(lines):
            out = []
            for line in lines:
                fields = line.split()
                if fields[0] == "lat" and fields[2] == "0":
                    fields[7] = "%08x" % (int(fields[7], 16) ^ 1 << 14)
                out.append(" ".join(fields))
            return out

        def one_learn_more(lines):
            out = []
            for line in lines:
                fields = line.split()
                if fields[0] == "rd" and fields[3] == "14040":
                    fields[4] = "%08x" % (int(fields[4], 16) + 1)
                out.append(" ".join(fields))
            return out

        def slow_learns(lines):
            out = []
            for line in lines:
                fields = line.split()
                if fields[0] == "lat":
                    fields[4] = "%.3f" % (float(fields[3]) + 30000)
                out.append(" ".join(fields))
            return out

        def duplicate_frame(lines):
            i = first_tx(lines)
            return lines[:i + 1] + [lines[i]] + lines[i + 1:]

        plants = {"missing frame": drop_frame, "corrupt byte": corrupt_byte, "reordered flow": swap_flow_order,
                  "counter off by one": bump_counter, "unexpected detour": extra_detour,
                  "duplicate frame": duplicate_frame, "no end record": lambda lines: lines[:-1],
                  "empty file": lambda lines: [], "error record": lambda lines: ["err qspi time-out"] + lines,
                  "unparsable line": lambda lines: ["tx 1 2 3"] + lines}
        for label, change in plants.items():
            emulate.ideal_observed(model, directory)
            rewrite_observed(directory, change)
            code, last, output = run_compare(directory)
            check(code != 0 and " 0 failed" not in last, "%s not caught: %s" % (label, last))
        for name, label, change in (("learn", "learned flow not written", drop_learn_writes),
                                    ("learn", "detoured frame past 30 us", late_detoured_frame),
                                    ("learn", "FW_WORDS learns off by one", one_learn_more),
                                    ("learn", "re-injection with another entry", wrong_reinjected_entry),
                                    ("freeze_relocate", "preloaded flow lost", occupant_removed),
                                    ("freeze_relocate", "relocation not written", drop_learn_writes),
                                    ("learn_latency", "learn latency over target", slow_learns)):
            directory = os.path.join(scratch, name)
            if name == "learn_latency":
                case = json.load(open(os.path.join(CASES, "learn.json")))
                case["checks"]["learn_latency"] = {"median_ns": 8000, "p99_ns": 20000}
                path = os.path.join(scratch, "learn_latency.json")
                json.dump(case, open(path, "w"))
                name = path
            model = emulate.generate(name, directory)
            emulate.ideal_observed(model, directory)
            code, last, output = run_compare(directory)
            check(code == 0, "%s ideal run: %s" % (label, output[-1500:]))
            rewrite_observed(directory, change)
            code, last, output = run_compare(directory)
            check(code != 0 and " 0 failed" not in last, "%s not caught: %s" % (label, last))
        management = {"qspi_registers": [], "mdio": [], "watchdog_fallback": [], "ecc_inject": []}

        def status_changed(lines):
            i = next(i for i, line in enumerate(lines) if line.startswith("rd ") and line.split()[5] == "3")
            fields = lines[i].split()
            fields[5] = "1"
            lines[i] = " ".join(fields)
            return lines

        def masked_bit(lines):
            i = next(i for i, line in enumerate(lines) if line.startswith("rd ") and line.split()[3] == "00038")
            fields = lines[i].split()
            fields[4] = "%08x" % (int(fields[4], 16) ^ 0x100)
            lines[i] = " ".join(fields)
            return lines

        def mdio_data(lines):
            i = next(i for i, line in enumerate(lines) if line.startswith("mdio "))
            fields = lines[i].split()
            fields[5] = "%04x" % (int(fields[5], 16) ^ 1)
            lines[i] = " ".join(fields)
            return lines

        def extra_prog(lines):
            return lines[:-1] + ["prog 100000.000 1280.000"] + lines[-1:]

        def short_prog(lines):
            return [line.replace(" 1280.000", " 1000.000") if line.startswith("prog ") else line for line in lines]

        def relay_stuck(lines):
            return [line for line in lines if not line.startswith("relay ")]

        def ecc_frame_good(lines):
            return [line for line in lines if not (line.startswith("tx ") and line.split()[3] == "0")]

        management["qspi_registers"] = [("status", status_changed), ("masked bit", masked_bit),
                                        ("prog_n in the golden image", extra_prog)]
        management["mdio"] = [("MDIO data", mdio_data)]
        def beat_early(lines):
            # the last heartbeat change 16.5 ms before the expiry instead of 15.5 ms
            return [("beat %.3f" % (float(line.split()[1]) - 1e6)) if line.startswith("beat ") else line
                    for line in lines]

        def no_expiry(lines):
            return [line for line in lines if not line.startswith("wdstate ")]

        management["watchdog_fallback"] = [("prog_n width", short_prog), ("relay never inline", relay_stuck),
                                           ("no expiry seen", no_expiry)]
        management["watchdog_heartbeat"] = [("expiry 16.5 ms after the last heartbeat change", beat_early),
                                            ("no expiry seen", no_expiry)]
        management["ecc_inject"] = [("no bad-FCS frame", ecc_frame_good)]

        def victim_good_fcs(lines):
            return [line.replace(" 0 20 ", " 1 20 ", 1) if line.startswith("tx ") and line.split()[3] == "0"
                    else line for line in lines]

        def chain_freed(lines):
            i = next(i for i, line in enumerate(lines) if line.startswith("rd ") and line.split()[3] == "03000")
            fields = lines[i].split()
            fields[4] = "%08x" % 1536
            lines[i] = " ".join(fields)
            return lines

        def freed_twice(lines):
            return lines[:-1] + ["err buffer at 80000.000 ns: cell 3 freed while free"] + lines[-1:]

        management["link_ecc"] = [("victim with a good FCS", victim_good_fcs), ("broken chain freed", chain_freed),
                                  ("cell freed twice", freed_twice)]
        for name, changes in management.items():
            directory = os.path.join(scratch, name)
            model = emulate.generate(name, directory)
            emulate.ideal_observed(model, directory)
            code, last, output = run_compare(directory)
            check(code == 0 and last.endswith(" 0 failed"), "%s ideal run: %s" % (
                name, "\n".join(l for l in output.splitlines() if l.startswith("FAIL"))[:2000]))
            for label, change in changes:
                emulate.ideal_observed(model, directory)
                rewrite_observed(directory, change)
                code, last, output = run_compare(directory)
                check(code != 0 and " 0 failed" not in last, "%s: %s not caught: %s" % (name, label, last))
        directory = os.path.join(scratch, "smoke")
        emulate.ideal_observed(model, directory)
        os.remove(os.path.join(directory, "sram.hex"))
        code, last, _ = run_compare(directory)
        check(code != 0, "missing stimulus file not caught")
    finally:
        shutil.rmtree(scratch)


@test
def comparator_upgrade_checks():
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import compare
    try:
        check(compare.within_wrapped(5, [(1 << 27) - 3, (1 << 27) + 10], 27), "a frame counter past its wrap")
        check(not compare.within_wrapped(20, [(1 << 27) - 3, (1 << 27) + 10], 27), "a wrapped count out of range")
        for name in ("hier_metering", "rebind_subscriber", "upgrade_line_rate_short", "upgrade_reset_event"):
            directory = os.path.join(scratch, name)
            model = emulate.generate(name, directory)
            emulate.ideal_observed(model, directory)
            code, last, output = run_compare(directory)
            check(code == 0 and last.endswith(" 0 failed"), "%s ideal run: %s" % (
                name, "\n".join(l for l in output.splitlines() if l.startswith("FAIL"))[:2000]))
        directory = os.path.join(scratch, "hier_metering")
        model = emulate.generate("hier_metering", directory)
        fwd_bytes = regmap.SUB_COUNTERS[1]

        def read_lines(lines, address):
            return [i for i, line in enumerate(lines) if line.startswith("rd ") and int(line.split()[3], 16) == address]

        def change_read(address, delta, which=0):
            def change(lines):
                i = read_lines(lines, address)[which]
                fields = lines[i].split()
                fields[4] = "%08x" % ((int(fields[4], 16) + delta) & 0xFFFFFFFF)
                lines[i] = " ".join(fields)
                return lines
            return change

        def drop_optional_frames(lines):
            # frames of f0 that may be dropped as subscriber red, so no per-frame check sees them go
            optional = set()
            for result in model.results:
                if result.frame.flow == "f0" and "DROP_SUBSCRIBER_RED" in result.labels() and "tx" in result.labels():
                    optional.add(next(o for o in result.outcomes if o.kind == "tx").data.hex())
            kept, removed = [], 0
            for line in lines:
                fields = line.split()
                if fields[0] == "tx" and "".join(fields[5:]) in optional and removed < 30:
                    removed += 1
                    continue
                kept.append(line)
            return kept

        def heavy_tracker(lines):
            out = []
            for line in lines:
                fields = line.split()
                if fields[0] == "trk":
                    fields[4] = fields[5] = str(int(fields[4]) * 2)
                out.append(" ".join(fields))
            return out

        plants = [("hier_metering", "subscriber fwd bytes off", change_read(fwd_bytes, 4096), "subscriber 5 fwd bytes"),
                  ("hier_metering", "one more green frame in the colour statistics",
                   change_read(regmap.stats_address(320, 0), 1), "subscriber frames equal the second-pass"),
                  ("hier_metering", "one more subscriber drop", change_read(regmap.SUB_COUNTERS[3], 1),
                   "subscriber drops equal ST_DROP_SUBSCRIBER_RED"),
                  ("hier_metering", "optional frames of one flow missing", drop_optional_frames,
                   "forwarded frames per flow"),
                  ("hier_metering", "subscriber read missing",
                   lambda lines: [l for i, l in enumerate(lines) if i not in read_lines(lines, fwd_bytes)[:1]],
                   "subscriber counter reads present"),
                  ("upgrade_line_rate_short", "tracker table port over 10%", heavy_tracker, "tracker table load")]
        for name, label, change, failing in plants:
            directory = os.path.join(scratch, name)
            model = emulate.generate(name, directory)
            emulate.ideal_observed(model, directory)
            rewrite_observed(directory, change)
            code, last, output = run_compare(directory)
            lines = [l for l in output.splitlines() if l.startswith("FAIL ")]
            check(code != 0 and any(failing in l for l in lines), "%s: %s not caught by %r: %s" % (
                name, label, failing, lines[:3]))
    finally:
        shutil.rmtree(scratch)


@test
def comparator_accepts_any_allowed_outcome():
    # cases whose bounds are all per frame, so any mix of allowed outcomes must pass
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    rng = random.Random(4)
    try:
        for name in ("hold_window", "sram_reset", "rx_clock_stop", "event_reset", "reset_tx"):
            directory = os.path.join(scratch, name)
            model = emulate.generate(name, directory)
            for _ in range(3):
                emulate.ideal_observed(model, directory, choose=lambda r: rng.choice(r.outcomes))
                code, last, output = run_compare(directory)
                check(code == 0, "%s: %s" % (name, "\n".join(l for l in output.splitlines() if l.startswith("FAIL"))))
    finally:
        shutil.rmtree(scratch)


def casegen_folder(name, directory):
    # the case generator's files and the ideal run of its model, testbench section applied
    process = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "casegen.py"), name, directory],
                             capture_output=True, text=True)
    check(process.returncode == 0, "casegen %s: %s" % (name, process.stderr))
    model = Model(load(os.path.join(directory, name + ".json"))).run()
    emulate.ideal_observed(model, directory)
    with open(os.path.join(directory, "expected.json")) as handle:
        return model, json.load(handle)


@test
def comparator_testbench_checks():
    scratch = tempfile.mkdtemp(prefix="refmodel_")
    try:
        # meter word: one read and its write per policed frame of the flow
        directory = os.path.join(scratch, "meter")
        model, data = casegen_folder("reinject_default_meter", directory)
        watch = data["meter_word"]
        check(watch["address"] == 3 and watch["frames"] == 120, "meter word of entry 0, 120 frames: %s" % watch)
        policed = sorted(r.frame.rx_end_ns + 1000 for r in model.results
                         if r.frame.flow == watch["flow"] and r.color is not None)
        pairs = []
        for time in policed:
            pairs += ["mw %.3f r 600000000" % time, "mw %.3f w 000028044" % (time + 300)]

        def with_accesses(extra):
            return lambda lines: lines[:-1] + pairs + extra + lines[-1:]

        for label, change, good in (
                ("own frames only", with_accesses([]), True),
                ("a write of another event", with_accesses(["mw %.3f w 000000000" % (policed[3] + 100)]), False),
                ("a read inside a read-modify-write",
                 lambda lines: lines[:-1] + pairs[:5] + ["mw %.3f r 000028044" % (policed[2] + 150)] + pairs[5:-1] +
                 lines[-1:], False)):
            emulate.ideal_observed(model, directory)
            rewrite_observed(directory, change)
            code, last, output = run_compare(directory)
            failed = [line for line in output.splitlines() if line.startswith("FAIL")]
            if good:
                check(code == 0, "meter word, %s: %s" % (label, failed))
            else:
                check(code != 0 and all("meter word" in line for line in failed), "meter word, %s: %s" % (label, failed))

        # backlog: B drains from the charge, and the wire ends own byte times after the first bit
        directory = os.path.join(scratch, "backlog")
        model, data = casegen_folder("transmit_start", directory)
        rule = data["backlog"]
        reads = set(rule["reads"])

        def backlog_run(delay_ns):
            def change(lines):
                starts = [(float(line.split()[2]), len(line.split()) - 5) for line in lines if line.startswith("tx ")]
                out = []
                for line in lines:
                    fields = line.split()
                    if fields[0] == "rd" and int(fields[1]) in reads:
                        # the ideal run logs a read at its start; the host logs it 2,300 ns later
                        start = float(fields[2])
                        sample = start + 612
                        value = 0
                        for first, size in starts:
                            own = max(size - 4, 60) + 24
                            charge = first - delay_ns
                            if charge <= sample < charge + 8 * own:
                                value = own - int((sample - charge) // 8)
                        fields[2] = "%.3f" % (start + 2300)
                        fields[4] = "%08x" % value
                    out.append(" ".join(fields))
                return out
            emulate.ideal_observed(model, directory)
            rewrite_observed(directory, change)
            return run_compare(directory)

        code, last, output = backlog_run(150)
        check(code == 0, "backlog met: %s" % [line for line in output.splitlines() if line.startswith("FAIL")])
        code, last, output = backlog_run(2000)
        failed = [line for line in output.splitlines() if line.startswith("FAIL")]
        check(code != 0 and len(failed) == 1 and "EGRESS_BACKLOG" in failed[0], "late start not caught: %s" % failed)

        # sums: a frame neither sent nor counted at its egress
        directory = os.path.join(scratch, "sums")
        model, data = casegen_folder("handoff_link_down", directory)
        identity = port_counter(0, "TX_GOOD")
        index = next(r["index"] for r in data["reads"] if r["counter"] == identity and r["word"] == 0)

        def lose_frame(lines):
            out = []
            for line in lines:
                fields = line.split()
                if fields[0] == "rd" and int(fields[1]) == index:
                    fields[4] = "%08x" % (int(fields[4], 16) - 1)
                out.append(" ".join(fields))
            drop = next(i for i, line in enumerate(out) if line.startswith("tx 0 "))
            return out[:drop] + out[drop + 1:]

        rewrite_observed(directory, lose_frame)
        code, last, output = run_compare(directory)
        failed = [line for line in output.splitlines() if line.startswith("FAIL")]
        check(code != 0 and any("leaves port 0 or is counted" in line for line in failed),
              "lost frame not caught by the sums: %s" % failed)
    finally:
        shutil.rmtree(scratch)


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
