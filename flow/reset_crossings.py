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


def lut_inputs(init):
    """The inputs of a LUT4 that its INIT depends on."""
    value = int(init, 2) if set(str(init)) <= {"0", "1"} else int(init)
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
        self.causes_memo = {}
        self.flop_names = {}
        self.domain_memo = {}
        self.flops = [index for index, cell in enumerate(netlist.cells) if cell["type"] == "TRELLIS_FF"]
        self.reset_of = {}
        for index in self.flops:
            cell = netlist.cells[index]
            lsr = cell["pins"].get("LSR", "0")
            if str(cell["params"].get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC" and not constant(lsr):
                self.reset_of[index] = lsr
        # block RAM output registers cleared asynchronously count as flip-flops of their port
        for index, cell in enumerate(netlist.cells):
            if cell["type"] in BLOCK_RAM and str(cell["params"].get("RESETMODE", "SYNC")).strip() == "ASYNC":
                for port, (reset_pin, _, _) in RAM_PORTS[cell["type"]].items():
                    bit = cell["pins"].get(reset_pin, "0")
                    if not constant(bit):
                        self.reset_of[(index, port)] = bit
        if not self.reset_of:
            raise NetlistError("no flip-flop with an asynchronous clear or preset, so no reset net to check")
        self.stages = self.find_stages()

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

    def through_buffers(self, bit):
        """Follows a bit back through one-input LUTs (buffers and inverters) and DCCA."""
        seen = 0
        while not constant(bit) and bit in self.net.driver and seen < 64:
            index, pin = self.net.driver[bit]
            cell = self.net.cells[index]
            if cell["type"] == "LUT4":
                used = lut_inputs(cell["params"].get("INIT", "0"))
                live = [p for p in used if not constant(cell["pins"].get(p, "0"))]
                if len(live) != 1:
                    return bit
                bit = cell["pins"][live[0]]
            elif cell["type"] == "DCCA":
                bit = cell["pins"].get("CLKI", "0")
            else:
                return bit
            seen += 1
        return bit

    # primary causes of a reset net's assertion
    def causes(self, bit):
        if constant(bit):
            return frozenset()
        if bit in self.causes_memo:
            result = self.causes_memo[bit]
            if result is None:
                raise NetlistError(f"combinational loop through reset net {self.net.name(bit)}")
            return result
        self.causes_memo[bit] = None
        if bit not in self.net.driver:
            if bit not in self.net.inputs:
                raise NetlistError(f"net {self.net.name(bit)} has no driver")
            result = frozenset([f"input {self.net.inputs[bit]}"])
        else:
            index, pin = self.net.driver[bit]
            cell = self.net.cells[index]
            kind = cell["type"]
            if kind == "LUT4":
                result = frozenset().union(*[self.causes(cell["pins"].get(p, "0"))
                                             for p in lut_inputs(cell["params"].get("INIT", "0"))])
            elif kind in COMBINATIONAL:
                inputs = [p for p, outs in COMBINATIONAL[kind].items() if pin.split("[")[0] in outs]
                result = frozenset().union(*[self.causes(cell["pins"].get(p, "0")) for p in inputs])
                if kind == "TRELLIS_DPR16X4":
                    result |= frozenset([f"LUT RAM {memory_name(cell)}"])
            elif kind == "TRELLIS_FF":
                if index in self.stages:
                    result = self.causes(self.reset_of[index])
                else:
                    result = frozenset([f"flip-flop {self.flop_name(index)}"])
                    if index in self.reset_of and self.clear_causes:
                        result |= self.causes(self.reset_of[index])
            elif kind == "EHXPLLL" and pin == "LOCK":
                result = frozenset([f"PLL lock {self.net.name(bit)}"])
            else:
                result = frozenset([f"{kind} {cell['name']}.{pin}"])
        self.causes_memo[bit] = result
        return result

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

    def reset_name(self, bit, depth=0):
        """A readable name for a reset net, looked for back through buffers and inverters, and
        for a gate of several resets made from theirs."""
        label = self.net.name(bit)
        if not name_rank(label)[0]:
            return label
        back = self.through_buffers(bit)
        if not constant(back) and back in self.net.driver:
            index, pin = self.net.driver[back]
            cell = self.net.cells[index]
            if cell["type"] == "TRELLIS_FF":
                return self.flop_name(index)
            if cell["type"] == "LUT4" and depth < 2:
                inputs = [cell["pins"][p] for p in lut_inputs(cell["params"].get("INIT", "0"))
                          if not constant(cell["pins"].get(p, "0"))]
                return "(" + " with ".join(sorted(self.reset_name(b, depth + 1) for b in inputs)) + ")"
        if not constant(back) and back in self.net.inputs:
            return self.net.inputs[back]
        return self.net.name(back)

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

    # sinks: (cell index, pin, clock bit, what, reset bit or None, kept label or None, sink name)
    def sinks(self):
        net = self.net
        found = defaultdict(list)
        for index, cell in enumerate(net.cells):
            kind, pins = cell["type"], cell["pins"]
            if kind == "TRELLIS_FF":
                name = self.flop_name(index)
                reset = self.reset_of.get(index)
                sampled = [("DI", "D")]
                if str(cell["params"].get("CEMUX", "1")).strip() != "1":
                    sampled.append(("CE", "clock enable"))
                if reset is None and not constant(pins.get("LSR", "0")):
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
                                           None if constant(reset) else reset, None, cell["name"]))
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
        return not (other["type"] == "TRELLIS_FF" and source in self.net.async_reg
                    and self.domain(other["pins"].get("CLK", "0")) == self.domain(cell["pins"].get("CLK", "0")))

    def run(self):
        net = self.net
        started = time.time()

        # reset classes by cause set
        classes, class_of_cause = [], {}
        g_class = {}
        for index, bit in self.reset_of.items():
            key = self.causes(bit)
            if key not in class_of_cause:
                class_of_cause[key] = len(classes)
                classes.append(key)
            g_class[index] = class_of_cause[key]

        # every domain's common causes, for exception (b)
        domain_resets = defaultdict(set)
        for index, bit in self.reset_of.items():
            domain_resets[self.domain(self.clock_of(index))].add(g_class[index])
        common = {domain: frozenset.intersection(*[classes[c] for c in members])
                  for domain, members in domain_resets.items()}
        domain_nets = defaultdict(lambda: defaultdict(int))
        aliases = defaultdict(set)
        for index, bit in self.reset_of.items():
            domain = self.domain(self.clock_of(index))
            domain_nets[domain][(self.reset_name(bit), g_class[index])] += 1
            named = net.aliases.get(bit, set()) | net.aliases.get(self.through_buffers(bit), set())
            aliases[self.reset_name(bit)] |= named - {self.reset_name(bit)}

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
                domain = self.domain(clock)
                reset_causes = self.causes(reset) if reset is not None else None
                bad = 0
                for cls in range(len(classes)):
                    if not value >> cls & 1:
                        continue
                    if reset_causes is not None and classes[cls] <= reset_causes:
                        continue
                    cell = net.cells[index]
                    if cell["type"] == "TRELLIS_FF" and self.first_stage(index):
                        continue
                    whole = domain in common and classes[cls] <= common[domain]
                    if reset_causes is None and whole and (kept is None or kept in self.cleared_with_domain):
                        continue
                    bad |= 1 << cls
                if not bad:
                    continue
                for g_index in self.sources(bit, bad, g_class):
                    g_name = self.element_name(g_index)
                    r_name = self.reset_name(self.reset_of[g_index])
                    if reset is not None:
                        f_reset = f"cleared by {self.reset_name(reset)}"
                    elif kept:
                        f_reset = f"kept RAM ({kept})"
                    else:
                        f_reset = "no reset, not implied: " + self.not_implied(g_class[g_index], domain,
                                                                               classes, domain_nets)
                    key = (r_name, register(g_name), register(name), f_reset, domain)
                    entry = violations[key]
                    entry["g_bits"].add(g_name)
                    entry["f_bits"].add(name if net.cells[index]["type"] == "TRELLIS_FF" else f"{name}.{pin}")
                    entry["pins"].add(what)
                    groups[(r_name, f_reset, domain)].add(key)
        return {"classes": classes, "common": common, "domain_nets": domain_nets, "aliases": aliases, "violations": violations, "groups": groups, "checked": checked,
                "resets": len(set(self.reset_of.values())), "flops": len(self.flops), "ordered": ordered,
                "seconds": time.time() - started}

    def not_implied(self, cls, domain, classes, domain_nets):
        names = sorted({name for (name, other), count in domain_nets.get(domain, {}).items()
                        if not classes[cls] <= classes[other]})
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
            whole = "whole domain" if classes[cls] <= result["common"][domain] else "part"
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
    parser.add_argument("--causes", action="store_true", help="print the cause set of every reset net")
    parser.add_argument("--no-kept", action="store_true",
                        help="a netlist without the design's kept RAMs, such as the cases of tests/cases/resets")
    parser.add_argument("--clear-causes", action="store_true",
                        help="add the causes of the asynchronous clear of every flip-flop that is a cause; "
                             "this reads implication more widely than the rule and is for comparison only")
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
        for bit in set(check.reset_of.values()):
            names[check.causes(bit)].add(check.reset_name(bit))
        for key, members in sorted(names.items(), key=lambda item: sorted(item[1])):
            print(f"reset {', '.join(sorted(members))}: causes {', '.join(sorted(key))}")
    report(result, limit)
    print(f"reset crossings: {'failed' if result['violations'] else 'passed'}, "
          f"{time.time() - started:.1f} s with the netlist read")
    return 1 if result["violations"] else 0


if __name__ == "__main__":
    sys.exit(main())
