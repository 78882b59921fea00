#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# RAMs whose contents the specification keeps through a reset, by memory name. The third
# field names a memory that must be in the netlist for the entry to apply (the upgrade's),
# and the fourth is true for contents that a reset of the RAM's whole domain clears anyway,
# which are kept only through the other resets.
KEPT = (
    # Interfaces, Counters; Clocks and resets, Resets
    ("statistics counters", r"(^|\.)stats\.counters$", None, False),
    # Interfaces, Action table and Policing; Clocks and resets, Resets
    ("action table", r"(^|\.)action_table\.memory$", None, False),
    ("meter profile table", r"(^|\.)profile_table\.memory$", None, False),
    # Flow table and meters, Subscriber profile and state, Subscriber counters
    ("subscriber tables", r"\.subscriber\.(bindings|profiles|states)\.banks\[\d+\]\.columns\[\d+\]\.cells$",
     r"\.subscriber\.", False),
    ("subscriber counters", r"\.subscriber\.(forwarded|dropped)\.ram\.banks\[\d+\]\.columns\[\d+\]\.cells$",
     r"\.subscriber\.", False),
    # Slow path, Register block
    ("core instruction and data RAMs", r"(^|\.)tile\.(iram|dram)$", None, False),
    # Interfaces, Slow path and firmware: kept through a core reset, cleared after an
    # event_clk reset (Slow path, Register block)
    ("firmware words", r"(^|\.)shell\.fw_words$", None, True),
)

COMBINATIONAL = {
    "LUT4": {"A": ["Z"], "B": ["Z"], "C": ["Z"], "D": ["Z"]},
    "CCU2C": dict([(pin, ["S0", "S1", "COUT"]) for pin in ("A0", "B0", "C0", "D0", "CIN")]
                  + [(pin, ["S1", "COUT"]) for pin in ("A1", "B1", "C1", "D1")]),
    "PFUMX": {"ALUT": ["Z"], "BLUT": ["Z"], "C0": ["Z"]},
    "L6MUX21": {"D0": ["Z"], "D1": ["Z"], "SD": ["Z"]},
    "DCCA": {"CLKI": ["CLKO"], "CE": ["CLKO"]},
    "$_TBUF_": {"A": ["Y"], "E": ["Y"]},
    # the LUT RAM read is asynchronous
    "TRELLIS_DPR16X4": {"RAD[0]": ["DO"], "RAD[1]": ["DO"], "RAD[2]": ["DO"], "RAD[3]": ["DO"]},
}

# the gates a reset cone is read through: input pins in the order of their rule, and the
# value of an unconnected pin
GATES = {"PFUMX": (("C0", "ALUT", "BLUT"), "0"), "L6MUX21": (("SD", "D1", "D0"), "0"),
         "DCCA": (("CLKI", "CE"), "1")}

# sampled inputs of the clocked cells other than TRELLIS_FF: pin prefix -> (clock pin, what)
BLOCK_RAM = {
    "DP16KD": (("ADA", "CLKA", "address"), ("DIA", "CLKA", "write data"), ("WEA", "CLKA", "write enable"),
               ("CEA", "CLKA", "clock enable"), ("CSA", "CLKA", "chip select"), ("OCEA", "CLKA", "clock enable"),
               ("RSTA", "CLKA", "output reset"),
               ("ADB", "CLKB", "address"), ("DIB", "CLKB", "write data"), ("WEB", "CLKB", "write enable"),
               ("CEB", "CLKB", "clock enable"), ("CSB", "CLKB", "chip select"), ("OCEB", "CLKB", "clock enable"),
               ("RSTB", "CLKB", "output reset")),
    "PDPW16KD": (("ADW", "CLKW", "write address"), ("DI", "CLKW", "write data"), ("BE", "CLKW", "write enable"),
                 ("CEW", "CLKW", "write enable"), ("CSW", "CLKW", "chip select"),
                 ("ADR", "CLKR", "address"), ("CER", "CLKR", "clock enable"), ("OCER", "CLKR", "clock enable"),
                 ("CSR", "CLKR", "chip select"), ("RST", "CLKR", "output reset")),
}
# block RAM read ports: reset pin, clock pin, data output prefix
RAM_PORTS = {"DP16KD": {"A": ("RSTA", "CLKA", "DOA"), "B": ("RSTB", "CLKB", "DOB")},
             "PDPW16KD": {"R": ("RST", "CLKR", "DO")}}
LUT_RAM_SAMPLED = (("WAD", "write address"), ("DI", "write data"), ("WRE", "write enable"))
IO_REGISTER = {"ODDRX1F": ("SCLK", ("D0", "D1")), "IDDRX1F": ("SCLK", ()), "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3"))}
# cells whose outputs start a clock or a reset cause and whose inputs sample nothing
TERMINAL = {"EHXPLLL", "TRELLIS_IO", "BB", "IB", "OB", "OBZ", "DELAYF", "DELAYG", "DCSC", "OSCG", "USRMCLK",
            "GSR", "SGSR", "DTR", "JTAGG", "EXTREFB", "DCUA", "CLKDIVF", "ECLKSYNCB", "EHXPLLJ"}


class NetlistError(Exception):
    pass


def lut_init(init):
    if isinstance(init, int):
        return init
    return int(init, 2) if set(str(init)) <= {"0", "1"} else int(init)


def lut_inputs(init):
    """The inputs of a LUT4 that its INIT depends on."""
    value = lut_init(init)
    used = []
    for index, pin in enumerate("ABCD"):
        if any((value >> n & 1) != (value >> (n ^ (1 << index)) & 1) for n in range(16)):
            used.append(pin)
    return used


def pins_of(cell):
    """Connections by single-bit pin name, a bus pin X of width n as X[0] .. X[n-1]."""
    pins = {}
    for pin, bits in cell["connections"].items():
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{pin}[{index}]"] = bit
    return pins


def constant(bit):
    return isinstance(bit, str)


# A reset function is a pair (variables, table) over primary causes in the order of
# ordered(). Bit n of the table is the value where variable j takes bit j of n.
MAX_VARIABLES = 16


def ordered(variables):
    return tuple(sorted(set(variables), key=str))


def widen(function, variables):
    """The table of a function over a superset of its variables."""
    own, table = function
    if own == variables:
        return table
    text = format(table, f"0{1 << len(own)}b")
    for position, variable in enumerate(variables):
        if variable in own:
            continue
        width = 1 << position
        text = "".join(text[start:start + width] * 2 for start in range(0, len(text), width))
    return int(text, 2)


def narrow(function):
    """Drops the variables that a function does not depend on."""
    variables, table = function
    text = format(table, f"0{1 << len(variables)}b")
    kept = list(variables)
    for position in reversed(range(len(variables))):
        width = 1 << position
        chunks = [text[start:start + width] for start in range(0, len(text), width)]
        if chunks[0::2] == chunks[1::2]:
            text = "".join(chunks[0::2])
            del kept[position]
    return tuple(kept), int(text, 2)


def combine(functions, rule, what):
    """Applies rule(tables, full) to functions widened to their common variables."""
    variables = ordered(variable for function in functions for variable in function[0])
    if len(variables) > MAX_VARIABLES:
        raise NetlistError(f"{what} depends on {len(variables)} primary causes, more than the "
                           f"{MAX_VARIABLES} that the check enumerates")
    full = (1 << (1 << len(variables))) - 1
    return narrow((variables, rule([widen(function, variables) for function in functions], full) & full))


def select(table, tables, full):
    """The table of a gate with the given table over its inputs, from the inputs' tables."""
    result = 0
    for row in range(1 << len(tables)):
        if table >> row & 1:
            term = full
            for position, input_table in enumerate(tables):
                term &= input_table if row >> position & 1 else ~input_table
            result |= term
    return result


def implies(first, second):
    """True where every assignment that asserts the first reset asserts the second."""
    return combine([first, second], lambda tables, full: tables[0] & ~tables[1], "an implication")[1] == 0


def describe(function, names):
    """A reset function as a sum of prime implicants, in the names of its variables."""
    variables, table = function
    count = len(variables)
    if table == 0:
        return "never"
    if table == (1 << (1 << count)) - 1:
        return "always"
    if count > 8:
        return "a function of " + ", ".join(sorted(names[variable] for variable in variables))
    minterms = {term for term in range(1 << count) if table >> term & 1}

    # prime implicants as (value, free mask)
    implicants, primes = {(term, 0) for term in minterms}, set()
    while implicants:
        merged, used = set(), set()
        for value, free in implicants:
            for position in range(count):
                bit = 1 << position
                if (free | value) & bit or (value | bit, free) not in implicants:
                    continue
                merged.add((value, free | bit))
                used.update([(value, free), (value | bit, free)])
        primes |= implicants - used
        implicants = merged

    cover, left = [], set(minterms)
    candidates = sorted(primes, key=lambda prime: (-bin(prime[1]).count("1"), prime))
    while left:
        best = max(candidates, key=lambda prime: sum(1 for term in left if term & ~prime[1] == prime[0]))
        cover.append(best)
        left = {term for term in left if term & ~best[1] != best[0]}
    words = []
    for value, free in cover:
        literals = [f"{names[variables[position]]} {'high' if value >> position & 1 else 'low'}"
                    for position in range(count) if not free >> position & 1]
        words.append(" and ".join(sorted(literals)))
    words.sort()
    if len(words) == 1:
        return words[0]
    return " or ".join(f"({word})" if " and " in word else word for word in words)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"netlist {path}: {error}")
        modules = data.get("modules") or {}
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            candidates = [name for name, module in modules.items() if module.get("cells")]
            if len(candidates) != 1:
                raise NetlistError(f"netlist {path}: no single top module ({', '.join(tops) or 'none marked'})")
            tops = candidates
        self.top = tops[0]
        module = modules[self.top]
        self.cells = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and not constant(bit):
                    self.inputs[bit] = label
        unknown = defaultdict(int)
        self.scopes = defaultdict(list)
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                source = str(cell.get("attributes", {}).get("module_src", "")).split(":")[0]
                self.scopes[re.sub(r"^.*?/(rtl|tests)/", r"\1/", source)].append(name.lstrip("\\"))
                continue
            known = kind in COMBINATIONAL or kind in BLOCK_RAM or kind in IO_REGISTER or kind in TERMINAL \
                or kind in ("TRELLIS_FF",)
            if not known:
                unknown[kind] += 1
                continue
            pins = pins_of(cell)
            directions = cell.get("port_directions", {})
            record = {"name": name, "type": kind, "pins": pins, "params": cell.get("parameters", {}),
                      "attributes": cell.get("attributes", {})}
            index = len(self.cells)
            self.cells.append(record)
            for pin, bit in pins.items():
                if constant(bit):
                    continue
                base = pin.split("[")[0]
                direction = directions.get(base)
                if direction is None:
                    raise NetlistError(f"cell {name} ({kind}) has no direction for pin {base}")
                if direction == "output":
                    if bit in self.driver:
                        raise NetlistError(f"net bit {bit} has two drivers")
                    self.driver[bit] = (index, pin)
                else:
                    self.loads[bit].append((index, pin))
        if unknown:
            raise NetlistError("unknown cell types: " + ", ".join(f"{kind} ({count})"
                                                                  for kind, count in sorted(unknown.items())))
        self.names = {}
        self.aliases = defaultdict(set)
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            attributes = net.get("attributes", {})
            if str(attributes.get("async_reg", "")).lower() in ("true", "1", "yes") or \
                    str(attributes.get("async_reg", "")).strip("0") not in ("", "false"):
                if str(attributes.get("async_reg")).lower() != "false":
                    self.async_reg.update(bit for bit in net["bits"] if not constant(bit))
            for index, bit in enumerate(net["bits"]):
                if constant(bit):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if not name_rank(label)[0]:
                    self.aliases[bit].add(label)
                best = self.names.get(bit)
                if best is None or name_rank(label) < name_rank(best):
                    self.names[bit] = label

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")


def name_rank(label):
    generated = label.startswith("$") or bool(re.search(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4|DP16KD)"
                                                         r"|\$", label))
    return (generated, label.count("."), len(label), label)


def register(label):
    if ">[" in label:
        return label[:label.index(">[") + 1]
    return re.sub(r"\[[^\[\]]*\]$", "", label)


def memory_name(cell):
    # cells from memory_bram and memory_map keep the memory's name in front of their own suffix
    name = cell["name"].lstrip("\\")
    for key in ("memid", "MEMID"):
        if key in cell["attributes"]:
            return str(cell["attributes"][key]).lstrip("\\")
    match = re.match(r"^\$?(?:auto\$\S+\$)?(.*?)(\$.*|\.\d+\.\d+)?$", name)
    return match.group(1) if match and match.group(1) else name


class Check:
    def __init__(self, netlist, kept=KEPT, clear_causes=False):
        self.net = netlist
        self.clear_causes = clear_causes
        self.kept = [(label, re.compile(pattern)) for label, pattern, _, _ in kept]
        self.cleared_with_domain = {label for label, _, _, cleared in kept if cleared}
        memories = {memory_name(cell) for cell in netlist.cells if cell["type"] in BLOCK_RAM
                    or cell["type"] == "TRELLIS_DPR16X4"}
        for label, pattern, present, _ in kept:
            if present and not any(re.search(present, memory) for memory in memories):
                continue
            if not any(re.search(pattern, memory) for memory in memories):
                raise NetlistError(f"kept RAM '{label}' ({pattern}) is not in the netlist")
        self.value_memo = {}
        self.variable_names = {}
        self.classes = []
        self.class_of_function = {}
        self.class_of_reset = {}
        self.implied = {}
        self.reset_names = {}
        self.flop_names = {}
        self.domain_memo = {}
        self.flops = [index for index, cell in enumerate(netlist.cells) if cell["type"] == "TRELLIS_FF"]
        # resets as (net bit, level that asserts them)
        self.reset_of = {}
        for index in self.flops:
            cell = netlist.cells[index]
            lsr = cell["pins"].get("LSR", "0")
            if str(cell["params"].get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC" and not constant(lsr):
                inverted = str(cell["params"].get("LSRMUX", "LSR")).strip() == "INV"
                self.reset_of[index] = (lsr, 0 if inverted else 1)
        # block RAM output registers cleared asynchronously count as flip-flops of their port
        for index, cell in enumerate(netlist.cells):
            if cell["type"] in BLOCK_RAM and str(cell["params"].get("RESETMODE", "SYNC")).strip() == "ASYNC":
                for port, (reset_pin, _, _) in RAM_PORTS[cell["type"]].items():
                    bit = cell["pins"].get(reset_pin, "0")
                    if not constant(bit):
                        self.reset_of[(index, port)] = (bit, 1)
        if not self.reset_of:
            raise NetlistError("no flip-flop with an asynchronous clear or preset, so no reset net to check")
        self.stages = self.find_stages()
        # the nets where the asynchronous resets' cones end: their causes
        self.cause_bits = set()
        for bit in {bit for bit, _ in self.reset_of.values()}:
            leaves = self.cone_leaves(bit, set())
            if leaves is None:
                raise NetlistError(f"reset net {self.net.name(bit)} has a cone of more than 256 nets")
            self.cause_bits |= leaves
        self.copies = self.find_copies()
        # synchronous resets, found in run() once the causes of the asynchronous ones are known
        self.sync_reset_of = {}

    # reset-synchronizer stages: asynchronous clear, always enabled, D constant or another stage
    def find_stages(self):
        stages = set()
        changed = True
        while changed:
            changed = False
            for index in self.reset_of:
                if index in stages or isinstance(index, tuple):
                    continue
                cell = self.net.cells[index]
                ce = cell["pins"].get("CE", "1")
                if str(cell["params"].get("CEMUX", "1")).strip() not in ("1",) and not constant(ce):
                    continue
                source = self.through_buffers(cell["pins"].get("DI", "0"))
                if constant(source) or (source in self.net.driver and self.net.driver[source][0] in stages
                                        and self.net.driver[source][1] == "Q"):
                    stages.add(index)
                    changed = True
        return stages

    # reset copies: no clear of any kind, always enabled, in async_reg, D a reset net, a
    # synchronizer stage, another copy or a gate of these
    def find_copies(self):
        copies = set()
        candidates = []
        for index in self.flops:
            cell = self.net.cells[index]
            pins = cell["pins"]
            if index in self.reset_of or not constant(pins.get("LSR", "0")) \
                    or pins.get("Q") not in self.net.async_reg:
                continue
            if str(cell["params"].get("CEMUX", "1")).strip() not in ("1",) and not constant(pins.get("CE", "1")):
                continue
            candidates.append(index)
        changed = True
        while changed:
            changed = False
            for index in candidates:
                if index in copies:
                    continue
                leaves = self.cone_leaves(self.net.cells[index]["pins"].get("DI", "0"), copies)
                if leaves is not None and leaves <= self.cause_bits:
                    copies.add(index)
                    changed = True
        return copies

    def gate_inputs(self, cell):
        pins, default = GATES[cell["type"]]
        return [cell["pins"].get(pin, default) for pin in pins]

    def cone_leaves(self, bit, copies, limit=256):
        """The nets where a combinational cone ends, read through gates, buffers, synchronizer
        stages and reset copies as value() reads them; None for a cone wider than limit."""
        leaves, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if constant(current) or current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            if current not in self.net.driver:
                leaves.add(current)
                continue
            index, pin = self.net.driver[current]
            cell = self.net.cells[index]
            kind, pins = cell["type"], cell["pins"]
            if kind == "LUT4":
                stack.extend(self.lut_table(cell)[0])
            elif kind in GATES:
                stack.extend(self.gate_inputs(cell))
            elif kind == "TRELLIS_FF" and index in self.stages:
                stack.extend([pins.get("DI", "0"), self.reset_of[index][0]])
            elif kind == "TRELLIS_FF" and index in copies:
                stack.append(pins.get("DI", "0"))
            else:
                leaves.add(current)
        return leaves

    def find_sync_resets(self):
        """Flip-flops cleared synchronously by a reset: LSR in synchronous mode, driven by a
        net whose cone ends only at causes of the asynchronous resets. A synchronous clear that
        synthesis made from data logic reaches other flip-flops and is not a reset."""
        found, is_reset = {}, {}
        for index in self.flops:
            cell = self.net.cells[index]
            lsr = cell["pins"].get("LSR", "0")
            if index in self.reset_of or constant(lsr):
                continue
            if lsr not in is_reset:
                leaves = self.cone_leaves(lsr, self.copies)
                is_reset[lsr] = bool(leaves) and leaves <= self.cause_bits
            if not is_reset[lsr]:
                continue
            inverted = str(cell["params"].get("LSRMUX", "LSR")).strip() == "INV"
            found[index] = (lsr, 0 if inverted else 1)
        return found

    def through_buffers(self, bit):
        """Follows a bit back through buffers, inverters and DCCA."""
        return self.trace(bit, None)[0]

    def variable(self, key, name):
        self.variable_names[key] = name
        return (key,), 2

    # a net of a reset cone as a function of its primary causes
    def value(self, bit):
        if constant(bit):
            if bit in ("0", "1"):
                return (), int(bit)
            return self.variable(f"undefined {len(self.variable_names)}", "an undefined constant")
        if bit in self.value_memo:
            result = self.value_memo[bit]
            if result is None:
                raise NetlistError(f"combinational loop through reset net {self.net.name(bit)}")
            return result
        self.value_memo[bit] = None
        what = f"reset net {self.net.name(bit)}"
        if bit not in self.net.driver:
            if bit not in self.net.inputs:
                raise NetlistError(f"net {self.net.name(bit)} has no driver")
            result = self.variable(bit, f"input {self.net.inputs[bit]}")
        else:
            index, pin = self.net.driver[bit]
            cell = self.net.cells[index]
            kind = cell["type"]
            pins = cell["pins"]
            if kind == "LUT4":
                inputs, table = self.lut_table(cell)
                result = combine([self.value(input_bit) for input_bit in inputs],
                                 lambda tables, full: select(table, tables, full), what)
            elif kind in ("PFUMX", "L6MUX21"):
                result = combine([self.value(bit) for bit in self.gate_inputs(cell)],
                                 lambda t, full: t[0] & t[1] | ~t[0] & t[2], what)
            elif kind == "DCCA":
                result = combine([self.value(bit) for bit in self.gate_inputs(cell)],
                                 lambda t, full: t[0] & t[1], what)
            elif kind == "TRELLIS_FF":
                if index in self.stages:
                    result = self.held(index, self.value(pins.get("DI", "0")))
                elif index in self.copies:
                    result = self.value(pins.get("DI", "0"))
                elif index in self.reset_of and self.clear_causes:
                    result = self.held(index, self.variable(bit, f"flip-flop {self.flop_name(index)}"))
                else:
                    result = self.variable(bit, f"flip-flop {self.flop_name(index)}")
            elif kind == "EHXPLLL" and pin == "LOCK":
                result = self.variable(bit, f"PLL lock {self.net.name(bit)}")
            elif kind == "TRELLIS_DPR16X4":
                result = self.variable(bit, f"LUT RAM {memory_name(cell)} {pin}")
            else:
                # carry chains, buffers with an enable and the terminal cells are left free
                result = self.variable(bit, f"{kind} {cell['name']}.{pin}")
        self.value_memo[bit] = result
        return result

    def held(self, index, otherwise):
        """A flip-flop's output where its own clear sets it, and otherwise elsewhere."""
        cell = self.net.cells[index]
        level = 1 if str(cell["params"].get("REGSET", "RESET")).strip() == "SET" else 0
        return combine([self.assertion(self.reset_of[index]), otherwise],
                       lambda t, full: (t[0] if level else 0) | ~t[0] & t[1],
                       f"flip-flop {self.flop_name(index)}")

    def assertion(self, reset):
        bit, level = reset
        variables, table = self.value(bit)
        return (variables, table) if level else (variables, ((1 << (1 << len(variables))) - 1) ^ table)

    def reset_class(self, reset):
        if reset not in self.class_of_reset:
            function = self.assertion(reset)
            if function not in self.class_of_function:
                self.class_of_function[function] = len(self.classes)
                self.classes.append(function)
            self.class_of_reset[reset] = self.class_of_function[function]
        return self.class_of_reset[reset]

    def implies(self, first, second):
        if (first, second) not in self.implied:
            self.implied[(first, second)] = first == second or implies(self.classes[first], self.classes[second])
        return self.implied[(first, second)]

    # clock domain: the PLL output or pin at the root of a clock net
    def domain(self, bit):
        if constant(bit):
            return "constant"
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        root = self.through_buffers(bit)
        if constant(root):
            result = "constant"
        elif root not in self.net.driver:
            result = self.net.inputs.get(root, self.net.name(root))
        else:
            result = self.net.name(root)
        self.domain_memo[bit] = result
        return result

    def reset_name(self, bit, level=None, depth=0):
        """A readable name for a reset net, looked for back through buffers and inverters, and
        for a gate of several resets made from theirs. Given the level that asserts the net, a
        gate that asserts when all or any of its inputs assert is named with "and" or "or"."""
        if (bit, level, depth) not in self.reset_names:
            self.reset_names[(bit, level, depth)] = self.find_reset_name(bit, level, depth)
        return self.reset_names[(bit, level, depth)]

    def find_reset_name(self, bit, level, depth):
        label = self.net.name(bit)
        if not name_rank(label)[0]:
            return label
        back, level = self.trace(bit, level)
        if not constant(back) and back in self.net.driver:
            index, pin = self.net.driver[back]
            cell = self.net.cells[index]
            if cell["type"] == "TRELLIS_FF":
                return self.flop_name(index)
            if cell["type"] == "LUT4" and depth < 2:
                inputs, table = self.lut_table(cell)
                rows = 1 << len(inputs)
                if level == 0:
                    table ^= (1 << rows) - 1
                asserting = [row for row in range(rows) if table >> row & 1]
                releasing = [row for row in range(rows) if not table >> row & 1]
                if level is not None and len(asserting) == 1:
                    word, levels = " and ", [asserting[0] >> n & 1 for n in range(len(inputs))]
                elif level is not None and len(releasing) == 1:
                    word, levels = " or ", [1 - (releasing[0] >> n & 1) for n in range(len(inputs))]
                else:
                    word, levels = " with ", [None] * len(inputs)
                return "(" + word.join(sorted(self.reset_name(input_bit, input_level, depth + 1)
                                              for input_bit, input_level in zip(inputs, levels))) + ")"
        if not constant(back) and back in self.net.inputs:
            return self.net.inputs[back]
        return self.net.name(back)

    def lut_table(self, cell):
        """The live inputs of a LUT4 and its table over them, the constant inputs applied."""
        init = lut_init(cell["params"].get("INIT", "0"))
        pins = cell["pins"]
        used = lut_inputs(init)
        live = [position for position, pin in enumerate("ABCD")
                if pin in used and pins.get(pin, "0") not in ("0", "1")]
        fixed = sum(1 << position for position, pin in enumerate("ABCD")
                    if position not in live and pins.get(pin, "0") == "1")
        table = 0
        for row in range(1 << len(live)):
            index = fixed | sum(1 << position for n, position in enumerate(live) if row >> n & 1)
            table |= (init >> index & 1) << row
        return [pins["ABCD"[position]] for position in live], table

    def trace(self, bit, level):
        """Follows a reset net back through buffers and inverters, with the level that asserts it."""
        for _ in range(64):
            if constant(bit) or bit not in self.net.driver:
                break
            cell = self.net.cells[self.net.driver[bit][0]]
            if cell["type"] == "DCCA":
                bit = cell["pins"].get("CLKI", "0")
                continue
            if cell["type"] != "LUT4":
                break
            inputs, table = self.lut_table(cell)
            if len(inputs) != 1 or table not in (1, 2):
                break
            bit = inputs[0]
            if table == 1 and level is not None:
                level = 1 - level
        return bit, level

    def clock_of(self, key):
        if isinstance(key, tuple):
            index, port = key
            cell = self.net.cells[index]
            return cell["pins"].get(RAM_PORTS[cell["type"]][port][1], "0")
        return self.net.cells[key]["pins"].get("CLK", "0")

    def outputs_of(self, key):
        if isinstance(key, tuple):
            index, port = key
            cell = self.net.cells[index]
            prefix = RAM_PORTS[cell["type"]][port][2]
            return [bit for pin, bit in cell["pins"].items()
                    if re.match(prefix + r"\d+$", pin) and not constant(bit)]
        q = self.net.cells[key]["pins"].get("Q")
        return [] if q is None or constant(q) else [q]

    def element_name(self, key):
        if isinstance(key, tuple):
            index, port = key
            cell = self.net.cells[index]
            return f"{memory_name(cell)}.{RAM_PORTS[cell['type']][port][2]}"
        return self.flop_name(key)

    def flop_name(self, index):
        """The register name of a flip-flop. Where synthesis left no name, the instance that
        holds its source line and that line stand in."""
        if index in self.flop_names:
            return self.flop_names[index]
        cell = self.net.cells[index]
        label = self.net.name(cell["pins"].get("Q", "0"))
        match = re.match(r"^(.*?)_TRELLIS_FF_(?:Q|DI)(_\d+)?$", cell["name"])
        if not name_rank(label)[0]:
            result = label
        elif match and not name_rank(match.group(1))[0]:
            result = match.group(1) + "[?]"
        else:
            sources = [part for part in str(cell["attributes"].get("src", "")).split("|")
                       if re.search(r"/(rtl|tests)/", part)]
            source = re.sub(r"^.*?/(rtl|tests)/", r"\1/", sources[0]) if sources else ""
            path, _, line = source.partition(":")
            line = line.split(".")[0]
            scopes = self.net.scopes.get(path, [])
            if len(scopes) > 1:
                near = [self.net.name(bit) for bit in self.neighbours(index)]
                score = {scope: sum(1 for name in near if name.startswith(scope + "."))
                         + 100 * label.startswith(scope + ".") for scope in scopes}
                best = max(score.values())
                scopes = [scope for scope in scopes if score[scope] == best] if best else scopes
            scope = scopes[0] if len(scopes) == 1 else "{" + ",".join(scopes) + "}" if scopes else ""
            if scope:
                result = f"{scope}.<{path.split('/')[-1]}:{line}>[{label}]"
            elif path:
                result = f"<{path}:{line}>[{label}]"
            else:
                result = f"{label} (synthesis name)"
        self.flop_names[index] = result
        return result

    def neighbours(self, index):
        """Net bits one cell away from a flip-flop, whose names tell where it sits."""
        net = self.net
        bits = set()
        # clocks and resets are shared between instances, so they tell nothing
        for pin, bit in net.cells[index]["pins"].items():
            if constant(bit) or pin in ("CLK", "LSR"):
                continue
            bits.add(bit)
            if bit in net.driver:
                bits.update(b for b in net.cells[net.driver[bit][0]]["pins"].values() if not constant(b))
            for load, _ in net.loads.get(bit, ())[:8]:
                bits.update(b for b in net.cells[load]["pins"].values() if not constant(b))
        return bits

    def kept_label(self, memory):
        for label, pattern in self.kept:
            if pattern.search(memory):
                return label
        return None

    # sinks: (cell index, pin, clock bit, what, reset or None, kept label or None, sink name)
    def sinks(self):
        net = self.net
        found = defaultdict(list)
        for index, cell in enumerate(net.cells):
            kind, pins = cell["type"], cell["pins"]
            if kind == "TRELLIS_FF":
                name = self.flop_name(index)
                reset = self.reset_of.get(index, self.sync_reset_of.get(index))
                sampled = [("DI", "D")]
                if str(cell["params"].get("CEMUX", "1")).strip() != "1":
                    sampled.append(("CE", "clock enable"))
                if index not in self.reset_of and not constant(pins.get("LSR", "0")):
                    sampled.append(("LSR", "synchronous reset"))
                for pin, what in sampled:
                    bit = pins.get(pin, "0")
                    if not constant(bit):
                        found[bit].append((index, pin, pins.get("CLK", "0"), what, reset, None, name))
            elif kind == "TRELLIS_DPR16X4":
                memory = memory_name(cell)
                for pin, bit in pins.items():
                    for prefix, what in LUT_RAM_SAMPLED:
                        if pin.split("[")[0] == prefix and not constant(bit):
                            found[bit].append((index, pin, pins.get("WCK", "0"), what, None,
                                               self.kept_label(memory), memory))
            elif kind in BLOCK_RAM:
                memory = memory_name(cell)
                for pin, bit in pins.items():
                    if constant(bit):
                        continue
                    for prefix, clock, what in BLOCK_RAM[kind]:
                        if re.match(prefix + r"\d*(\[\d+\])?$", pin):
                            port = next(name for name, (_, port_clock, _) in RAM_PORTS[kind].items()
                                        if port_clock == clock) if clock != "CLKW" else None
                            output_reset = self.reset_of.get((index, port))
                            if what == "output reset" and output_reset is not None:
                                continue
                            writes = "write" in what or (what in ("clock enable", "address", "chip select")
                                                         and self.port_writes(cell, clock))
                            kept = self.kept_label(memory) if writes else None
                            found[bit].append((index, pin, pins.get(clock, "0"),
                                               what if writes or what == "output reset" else f"read {what}",
                                               None if writes else output_reset, kept, memory))
            elif kind in IO_REGISTER:
                clock, data = IO_REGISTER[kind]
                reset = pins.get("RST", "0")
                for pin in data:
                    bit = pins.get(pin, "0")
                    if not constant(bit):
                        found[bit].append((index, pin, pins.get(clock, "0"), "D",
                                           None if constant(reset) else (reset, 1), None, cell["name"]))
        return found

    def port_writes(self, cell, clock):
        pins = cell["pins"]
        if cell["type"] == "PDPW16KD":
            return clock == "CLKW"
        enable = "WEA" if clock == "CLKA" else "WEB"
        return not (constant(pins.get(enable, "0")) and str(pins.get(enable, "0")) == "0")

    def first_stage(self, index):
        cell = self.net.cells[index]
        if cell["pins"].get("Q") not in self.net.async_reg:
            return False
        source = self.through_buffers(cell["pins"].get("DI", "0"))
        if constant(source) or source not in self.net.driver:
            return True
        driver, pin = self.net.driver[source]
        other = self.net.cells[driver]
        # a reset synchronizer's stage asserts asynchronously, so whatever samples it first is a first stage
        return not (other["type"] == "TRELLIS_FF" and source in self.net.async_reg and driver not in self.stages
                    and self.domain(other["pins"].get("CLK", "0")) == self.domain(cell["pins"].get("CLK", "0")))

    def run(self):
        net = self.net
        started = time.time()

        # reset classes by assertion function
        g_class = {index: self.reset_class(reset) for index, reset in self.reset_of.items()}

        self.sync_reset_of = self.find_sync_resets()

        # a domain is wholly reset by a class that implies each of its resets
        domain_resets = defaultdict(set)
        for index in self.reset_of:
            domain_resets[self.domain(self.clock_of(index))].add(g_class[index])
        whole = {(domain, cls) for domain, members in domain_resets.items() for cls in members
                 if all(self.implies(cls, other) for other in members)}
        domain_nets = defaultdict(lambda: defaultdict(int))
        aliases = defaultdict(set)
        for index, (bit, level) in self.reset_of.items():
            domain = self.domain(self.clock_of(index))
            name = self.reset_name(bit, level)
            domain_nets[domain][(name, g_class[index])] += 1
            named = net.aliases.get(bit, set()) | net.aliases.get(self.through_buffers(bit), set())
            aliases[name] |= named - {name}

        # forward masks over the combinational graph, in topological order
        successors = defaultdict(list)
        indegree = defaultdict(int)
        for bit, loads in net.loads.items():
            for index, pin in loads:
                cell = net.cells[index]
                kind = cell["type"]
                if kind not in COMBINATIONAL:
                    continue
                if kind == "LUT4" and pin not in lut_inputs(cell["params"].get("INIT", "0")):
                    continue
                for out in COMBINATIONAL[kind].get(pin, ()):
                    for target in self.outputs(cell, out):
                        successors[bit].append(target)
                        indegree[target] += 1
        mask = defaultdict(int)
        for index, cls in g_class.items():
            for bit in self.outputs_of(index):
                mask[bit] |= 1 << cls
        ready = [bit for bit in set(net.driver) | set(net.inputs) if indegree[bit] == 0]
        ordered = 0
        while ready:
            bit = ready.pop()
            ordered += 1
            value = mask.get(bit, 0)
            for target in successors.get(bit, ()):
                if value:
                    mask[target] |= value
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        looped = [bit for bit, count in indegree.items() if count > 0]
        if looped:
            raise NetlistError(f"combinational loop through {len(looped)} net bits, first {net.name(looped[0])}")

        # judge every sampled input that a cleared flip-flop reaches
        violations = defaultdict(lambda: {"g_bits": set(), "f_bits": set(), "pins": set()})
        groups = defaultdict(set)
        sinks = self.sinks()
        checked = 0
        for bit, entries in sinks.items():
            value = mask.get(bit, 0)
            if not value:
                continue
            for index, pin, clock, what, reset, kept, name in entries:
                checked += 1
                cell = net.cells[index]
                if cell["type"] == "TRELLIS_FF" and self.first_stage(index):
                    continue
                domain = self.domain(clock)
                sink_class = self.reset_class(reset) if reset is not None else None
                bad = 0
                for cls in range(value.bit_length()):
                    if not value >> cls & 1:
                        continue
                    if sink_class is not None and self.implies(cls, sink_class):
                        continue
                    if reset is None and self.wholly(cls, domain, domain_resets) \
                            and (kept is None or kept in self.cleared_with_domain):
                        continue
                    bad |= 1 << cls
                if not bad:
                    continue
                for g_index in self.sources(bit, bad, g_class):
                    g_name = self.element_name(g_index)
                    r_name = self.reset_name(*self.reset_of[g_index])
                    if reset is not None and index in self.sync_reset_of:
                        f_reset = f"cleared synchronously by {self.reset_name(*reset)}"
                    elif reset is not None:
                        f_reset = f"cleared by {self.reset_name(*reset)}"
                    elif kept:
                        f_reset = f"kept RAM ({kept})"
                    else:
                        f_reset = "no reset, not implied: " + self.not_implied(g_class[g_index], domain,
                                                                               domain_nets)
                    key = (r_name, register(g_name), register(name), f_reset, domain)
                    entry = violations[key]
                    entry["g_bits"].add(g_name)
                    entry["f_bits"].add(name if cell["type"] == "TRELLIS_FF" else f"{name}.{pin}")
                    entry["pins"].add(what)
                    groups[(r_name, f_reset, domain)].add(key)
        return {"classes": self.classes, "whole": whole, "domain_nets": domain_nets, "aliases": aliases,
                "violations": violations, "groups": groups, "checked": checked,
                "resets": len({bit for bit, _ in self.reset_of.values()}), "flops": len(self.flops),
                "sync": len(self.sync_reset_of), "sync_nets": len({bit for bit, _ in self.sync_reset_of.values()}),
                "copies": len(self.copies),
                "ordered": ordered, "seconds": time.time() - started}

    def wholly(self, cls, domain, domain_resets):
        members = domain_resets.get(domain)
        return bool(members) and all(self.implies(cls, other) for other in members)

    def not_implied(self, cls, domain, domain_nets):
        names = sorted({name for (name, other), count in domain_nets.get(domain, {}).items()
                        if not self.implies(cls, other)})
        if not names:
            return "the domain has no reset"
        return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")

    def outputs(self, cell, out):
        pins = cell["pins"]
        if out in pins:
            return [] if constant(pins[out]) else [pins[out]]
        return [bit for pin, bit in pins.items() if pin.split("[")[0] == out and not constant(bit)]

    def sources(self, bit, classes_mask, g_class):
        """Cleared flip-flops of the given classes in the combinational fan-in of bit."""
        net = self.net
        found, seen, stack = set(), {bit}, [bit]
        while stack:
            current = stack.pop()
            if current not in net.driver:
                continue
            index, pin = net.driver[current]
            cell = net.cells[index]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                if index in g_class and classes_mask >> g_class[index] & 1:
                    found.add(index)
                continue
            if kind in RAM_PORTS:
                for port, (_, _, prefix) in RAM_PORTS[kind].items():
                    key = (index, port)
                    if re.match(prefix + r"\d+$", pin) and key in g_class and classes_mask >> g_class[key] & 1:
                        found.add(key)
                continue
            if kind not in COMBINATIONAL:
                continue
            inputs = lut_inputs(cell["params"].get("INIT", "0")) if kind == "LUT4" else \
                [p for p, outs in COMBINATIONAL[kind].items() if pin in outs or pin.split("[")[0] in outs]
            for p in inputs:
                source = cell["pins"].get(p, "0")
                if not constant(source) and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found


def report(result, limit, out=sys.stdout):
    violations, groups, classes = result["violations"], result["groups"], result["classes"]
    for domain in sorted(result["domain_nets"]):
        nets = result["domain_nets"][domain]
        print(f"domain {domain}: {len(nets)} reset nets clear {sum(nets.values())} flip-flops", file=out)
        for (name, cls), count in sorted(nets.items()):
            whole = "whole domain" if (domain, cls) in result["whole"] else "part"
            also = sorted(result["aliases"].get(name, ()))
            also = f", also named {', '.join(also[:6])}{' and more' if len(also) > 6 else ''}" if also else ""
            print(f"  reset {name} ({whole}): {count} flip-flops{also}", file=out)
    for r_name, f_reset, domain in sorted(groups):
        keys = sorted(groups[(r_name, f_reset, domain)])
        print(f"crossing: {r_name} into {domain}, sinks {f_reset}: {len(keys)}", file=out)
        for key in keys[:limit] if limit else keys:
            entry = violations[key]
            pins = ", ".join(sorted(entry["pins"]))
            print(f"  violation: reset {key[0]} clears {key[1]} ({len(entry['g_bits'])} bits), "
                  f"sampled by {key[2]} ({len(entry['f_bits'])} bits, {pins})", file=out)
        if limit and len(keys) > limit:
            print(f"  ... {len(keys) - limit} more", file=out)
    bits = sum(len(entry["f_bits"]) for entry in violations.values())
    print(f"{result['sync']} flip-flops cleared synchronously by {result['sync_nets']} reset nets, "
          f"{result['copies']} reset copy stages read in their steady state", file=out)
    print(f"{result['resets']} reset nets in {len(classes)} cause sets, {result['flops']} flip-flops, "
          f"{result['checked']} sampled inputs reached by a cleared flip-flop, {result['seconds']:.1f} s", file=out)
    print(f"{len(violations)} violations ({bits} sink bits) in {len(groups)} crossings", file=out)


# planted netlists: the cases of tests/cases/resets and broken copies of one of them
CASES = os.path.join(ROOT, "tests", "cases", "resets")


def synthesize(source, top, folder):
    netlist = os.path.join(folder, f"{top}.json")
    command = ["yosys", "-q", "-l", os.path.join(folder, f"{top}.log"), "-p",
               f"read_verilog {source}; synth_ecp5 -nowidelut -top {top} -json {netlist}"]
    if subprocess.run(command, env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
        raise NetlistError(f"yosys failed on {source}")
    return netlist


def judge(path, kept=()):
    try:
        return Check(Netlist(path), kept=kept).run(), None
    except NetlistError as error:
        return None, str(error)


def selftest(folder):
    results = []

    def expect(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")

    os.makedirs(folder, exist_ok=True)
    bad = synthesize(os.path.join(CASES, "crossing_bad.v"), "crossing_bad", folder)
    good = synthesize(os.path.join(CASES, "crossing_good.v"), "crossing_good", folder)

    # the violation is named by the always block of ready, whose net synthesis renames
    with open(os.path.join(CASES, "crossing_bad.v")) as handle:
        lines = handle.read().splitlines()
    cleared = next(number for number, line in enumerate(lines) if "ready <= 1'b0" in line)
    block = max(number for number in range(cleared) if "always" in lines[number]) + 1
    result, error = judge(bad)
    keys = sorted(result["violations"]) if result else []
    expect("bad case has one violation", len(keys) == 1, error or str(keys))
    expect("bad case names the ready flag and its sampler",
           len(keys) == 1 and f"crossing_bad.v:{block}>" in keys[0][1] and keys[0][2] == "count", str(keys))
    result, error = judge(good)
    expect("good case passes", result is not None and not result["violations"],
           error or str(sorted(result["violations"]) if result else ""))

    # a table written under the domain's only reset passes as a plain RAM and fails when kept
    table = synthesize(os.path.join(CASES, "kept_table.v"), "kept_table", folder)
    result, error = judge(table)
    expect("table as a plain RAM passes", result is not None and not result["violations"], error or "")
    result, error = judge(table, (("test table", r"^table$", None, False),))
    keys = sorted(result["violations"]) if result else []
    expect("table as a kept RAM fails", bool(keys) and all(key[2] == "table" and "kept" in key[3] for key in keys),
           error or str(keys))
    result, error = judge(table, (("test table", r"^table$", None, True),))
    expect("table cleared by a reset of its whole domain passes", result is not None and not result["violations"],
           error or str(sorted(result["violations"]) if result else ""))
    result, error = judge(table, (("test table", r"^missing$", None, False),))
    expect("kept RAM missing from the netlist fails", error is not None and "not in the netlist" in error,
           error or "no error")

    # gates of two resets, asserted while both are (OR of the active-low nets) or while either is
    gate = synthesize(os.path.join(CASES, "gate_bad.v"), "gate_bad", folder)
    result, error = judge(gate)
    keys = sorted(result["violations"]) if result else []
    cleared = [key for key in keys if key[3].startswith("cleared by")]
    unreset = [key for key in keys if key[3].startswith("no reset")]
    expect("gate case has two violations", len(keys) == 2, error or str(keys))
    expect("sink cleared while both resets are fails on the single reset",
           len(cleared) == 1 and cleared[0][0].startswith("first_stages") and cleared[0][2] == "joint", str(keys))
    expect("sink without reset beside that gate fails",
           len(unreset) == 1 and unreset[0][0].startswith("first_stages") and unreset[0][2] == "plain", str(keys))
    gate = synthesize(os.path.join(CASES, "gate_good.v"), "gate_good", folder)
    result, error = judge(gate)
    expect("gate good case passes", result is not None and not result["violations"],
           error or str(sorted(result["violations"]) if result else ""))
    gate = synthesize(os.path.join(CASES, "gate_wide.v"), "gate_wide", folder)
    result, error = judge(gate)
    expect("gate of more resets than enumerated fails", error is not None and "primary causes" in error,
           error or "no error")

    # a counter cleared synchronously at configuration only, enabled by a flag that a requested reset clears
    clear = synthesize(os.path.join(CASES, "sync_clear_bad.v"), "sync_clear_bad", folder)
    result, error = judge(clear)
    keys = sorted(result["violations"]) if result else []
    expect("sink cleared synchronously by a reset that the source's does not assert fails",
           bool(keys) and all(key[1] == "valid" and key[2] == "count" and key[4] == "clk"
                              and key[3].startswith("cleared synchronously by ") for key in keys),
           error or str(keys))
    clear = synthesize(os.path.join(CASES, "sync_clear_good.v"), "sync_clear_good", folder)
    result, error = judge(clear)
    expect("sync clear good case passes", result is not None and not result["violations"],
           error or str(sorted(result["violations"]) if result else ""))

    with open(good) as handle:
        text = handle.read()
    data = json.loads(text)
    module = data["modules"]["crossing_good"]
    broken = os.path.join(folder, "broken.json")

    def planted(name, content, words):
        with open(broken, "w") as handle:
            handle.write(content)
        result, error = judge(broken)
        expect(name, result is None and error is not None and words in error, error or "no error")

    planted("cut netlist fails", text[:len(text) // 2], "netlist")
    cells = dict(module["cells"])
    cells["planted"] = {"type": "MULT18X18D", "parameters": {}, "attributes": {}, "port_directions": {},
                        "connections": {}}
    planted("unknown cell type fails", json.dumps(dict(data, modules={"crossing_good": dict(module, cells=cells)})),
            "unknown cell types")
    cells = {name: dict(cell, parameters={key: value for key, value in cell["parameters"].items()
                                          if key != "SRMODE"})
             for name, cell in module["cells"].items()}
    planted("netlist without reset nets fails",
            json.dumps(dict(data, modules={"crossing_good": dict(module, cells=cells)})), "no reset net")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="reset crossings of a synthesized netlist")
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5, or selftest")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "resets"), help="folder for the selftest")
    parser.add_argument("--limit", type=int, default=0, help="violations printed per crossing, 0 for all")
    parser.add_argument("--causes", action="store_true",
                        help="print every reset net's assertion as a function of its primary causes")
    parser.add_argument("--no-kept", action="store_true",
                        help="a netlist without the design's kept RAMs, such as the cases of tests/cases/resets")
    parser.add_argument("--clear-causes", action="store_true",
                        help="read a flip-flop that is a cause as its reset value while its own "
                             "asynchronous clear is asserted; this reads implication more widely than "
                             "the rule and is for comparison only")
    args = parser.parse_args()
    if args.netlist == "selftest":
        try:
            return selftest(args.build)
        except NetlistError as error:
            print(f"reset crossings: error: {error}", file=sys.stderr)
            return 2
    return check_netlist(args.netlist, args.limit, args.causes, args.clear_causes, () if args.no_kept else KEPT)


def check_netlist(path, limit=0, causes=False, clear_causes=False, kept=KEPT, known_clock=None):
    started = time.time()
    try:
        netlist = Netlist(path)
        check = Check(netlist, kept=kept, clear_causes=clear_causes)
        result = check.run()
        if known_clock:
            clocks = {check.domain(cell["pins"].get("CLK", "0")) for cell in netlist.cells
                      if cell["type"] == "TRELLIS_FF"}
            strange = sorted(clock for clock in clocks if not known_clock(clock))
            if strange:
                raise NetlistError(f"flip-flops clocked by {', '.join(strange)}, which is no clock of the crossing table")
    except NetlistError as error:
        print(f"reset crossings: error: {error}", file=sys.stderr)
        return 2
    if causes:
        names = defaultdict(set)
        for reset in set(check.reset_of.values()):
            names[check.reset_class(reset)].add(check.reset_name(*reset))
        for cls, members in sorted(names.items(), key=lambda item: sorted(item[1])):
            print(f"reset {', '.join(sorted(members))}: asserted when "
                  f"{describe(check.classes[cls], check.variable_names)}")
    report(result, limit)
    print(f"reset crossings: {'failed' if result['violations'] else 'passed'}, "
          f"{time.time() - started:.1f} s with the netlist read")
    return 1 if result["violations"] else 0


if __name__ == "__main__":
    sys.exit(main())
