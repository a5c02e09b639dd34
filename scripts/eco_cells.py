#!/usr/bin/env python3
"""Cells of a functional ECO: the plan from two netlists, and the count between two layouts."""
import argparse
import json
import os
import re
import subprocess
import sys
import threading

LIMIT = 300
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
# The scan outputs end the chains of the layout, which the RTL ties low.
INSERTED = re.compile(r"^scan_out\[")


def family(master):
    """Cell function without drive and Vt, scan flops with their plain twins."""
    match = re.match(r"^(.*?)(xp?\d+[a-z]*)?_ASAP7_75t_\w+$", master)
    name = match.group(1) if match else master
    return {"DFFHQN": "SDFH"}.get(name, name)


def database_name(name):
    """OpenDB keeps the brackets of an escaped Verilog name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def printed_name(name):
    """A DEF instance name as sign-off prints it: dots for the hierarchy, brackets unescaped."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("/", ".")


def kind(master):
    if SEQUENTIAL.match(master):
        return "register"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


# netlists

def kit_libs():
    libs = os.environ.get("SLOW_LIBS", "").split()
    if libs:
        return libs
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    names = []
    for vt in ("LVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    return [os.path.join(lib_dir, name) for name in names + ["fakeram_256x128.lib"]]


def netlist_json(path, work):
    """Yosys reads the netlist against the kit's cells and writes it as JSON."""
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, os.path.abspath(path).strip("/").replace("/", "_") + ".json")
    if os.path.exists(out) and os.path.getmtime(out) > os.path.getmtime(path):
        return out
    script = "".join(f"read_liberty -lib {lib}; " for lib in kit_libs())
    script += f"read_verilog {path}; hierarchy -top teulon_urpf; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return out


class Flat:
    """Flattened netlist: cells by instance path (OpenROAD's '/' separator) and nets as integers."""

    CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 2}

    def __init__(self, path, work):
        modules = json.load(open(netlist_json(path, work)))["modules"]
        self.parent = {}
        self.next_id = 3
        self.cells = {}
        self.ports = {}
        self.names = {}
        self.all_names = {}
        self.port_names = set()
        top = modules["teulon_urpf"]
        local = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], self.bit(bit, local))
        self.walk(modules, top, "", local)

        for cell in self.cells.values():
            cell["pins"] = {pin: self.find(net) for pin, net in cell["pins"].items()}
        self.ports = {name: (direction, self.find(net)) for name, (direction, net) in self.ports.items()}
        self.names = {self.find(net): name for net, name in reversed(list(self.names.items()))}
        self.all_names = {name: self.find(net) for name, net in self.all_names.items()}
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if cell["directions"].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second < 3:
            first, second = second, first
        self.parent[second] = first

    def bit(self, bit, local):
        if isinstance(bit, str):
            return self.CONSTANTS[bit]
        if bit not in local:
            local[bit] = self.next_id
            self.next_id += 1
        return local[bit]

    def walk(self, modules, module, prefix, local):
        if prefix:
            for name, port in module["ports"].items():
                for index in range(len(port["bits"])):
                    self.port_names.add(prefix + (name if len(port["bits"]) == 1 else f"{name}[{index}]"))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = prefix + (name if len(net["bits"]) == 1 else f"{name}[{index}]")
                self.names.setdefault(self.bit(bit, local), label)
                self.all_names.setdefault(label, self.bit(bit, local))
        for name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for port, bits in cell["connections"].items():
                    for inner_bit, outer_bit in zip(child["ports"][port]["bits"], bits):
                        outer = self.bit(outer_bit, local)
                        if isinstance(inner_bit, str):
                            self.union(outer, self.CONSTANTS[inner_bit])
                        elif inner_bit in inner:
                            self.union(inner[inner_bit], outer)
                        else:
                            inner[inner_bit] = outer
                self.walk(modules, child, prefix + name + "/", inner)
                continue
            pins = {}
            directions = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = self.bit(bit, local)
                    directions[label] = cell.get("port_directions", {}).get(pin, "input")
            self.cells[prefix + name] = {"master": cell["type"], "pins": pins, "directions": directions}


def read_def(path):
    """Components of a DEF: name to (master, status, x, y, orientation)."""
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if match:
                name = match.group(1)
                components[name] = (match.group(2), match.group(4), int(match.group(5)), int(match.group(6)),
                                    match.group(7))
            elif line.strip().startswith("-"):
                name = line.split()[1]
                components[name] = (line.split()[2], "UNPLACED", 0, 0, "N")
    return components


SIGNATURE_BITS = 8192
MASK = (1 << SIGNATURE_BITS) - 1
MIXED = 16
COVER_LIMIT = 16
# gates by which a reused start net may be deeper than the patched net
DEPTH_MARGIN = 2


def informative(value):
    ones = bin(value).count("1")
    return MIXED <= ones <= SIGNATURE_BITS - MIXED


def library_functions(work):
    """Output functions of the kit's combinational cells, as Python expressions."""
    cache = os.path.join(work, "functions.json")
    if os.path.exists(cache):
        return json.load(open(cache))
    import gzip
    functions = {}
    for path in kit_libs():
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    with open(cache, "w") as stream:
        json.dump(functions, stream)
    return functions


def downstream(flat, nets):
    """Nets that the given nets feed through combinational logic, the nets themselves left out."""
    fed = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        for name, pin in flat.loads.get(net, []):
            if name == "port" or kind(flat.cells[name]["master"]) != "logic":
                continue
            cell = flat.cells[name]
            for output, other in cell["pins"].items():
                if cell["directions"].get(output) == "output" and other not in fed:
                    fed.add(other)
                    queue.append(other)
    return fed


def logic_depth(flat):
    """Gates between each net and the registers, ports and macros before it."""
    depth = {}
    for start in list(flat.driver):
        if start in depth:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = flat.driver.get(net)
            if driver is None or driver[0] == "port" or kind(flat.cells[driver[0]]["master"]) != "logic":
                depth[net] = 0
                stack.pop()
                continue
            cell = flat.cells[driver[0]]
            inputs = [other for pin, other in cell["pins"].items() if cell["directions"].get(pin) != "output"]
            missing = [other for other in inputs if other not in depth]
            if missing:
                depth[net] = None
                stack.extend(missing)
                continue
            depth[net] = 1 + max((depth[other] or 0 for other in inputs), default=0)
            stack.pop()
    return depth


def seed_value(label):
    """Random leaf value, a quarter each with ones at 1/2, 1/8, 7/8 and 1/32.

    Decodes of a wide field show up in the biased quarters, where a uniform
    signature would almost never hit them.
    """
    import hashlib
    import random
    generator = random.Random(hashlib.sha256(label.encode()).digest())
    width = SIGNATURE_BITS // 4
    word = lambda: generator.getrandbits(width)
    quarters = [word(), word() & word() & word(), word() | word() | word(),
                word() & word() & word() & word() & word()]
    value = 0
    for quarter in quarters:
        value = (value << width) | quarter
    return value


BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$\S*)?$")
_word_bits = {}


def word_value(label, pin=None):
    """Bit of a bus that holds small integer words, or None for a lone bit.

    Each bus of registers or input ports takes one word in each pattern:
    below 64 in half the patterns, any 32-bit value in the rest. An equal
    compare of a bus with a small constant (an address, a state) is then
    true in about one pattern in 130 instead of hardly ever. A register's
    QN is the inverse of its state.
    """
    match = BUS_BIT.match(label)
    if match is None:
        return None
    bus, bit = match.group(1), int(match.group(2))
    key = (bus, bit)
    if key not in _word_bits:
        import hashlib
        import random
        generator = random.Random(hashlib.sha256(("word " + bus).encode()).digest())
        words = [generator.randrange(64) if index % 2 == 0 else generator.getrandbits(32)
                 for index in range(SIGNATURE_BITS)]
        _word_bits[key] = int("".join("1" if (word >> bit) & 1 else "0" for word in reversed(words)), 2)
    value = _word_bits[key]
    return value ^ MASK if pin == "QN" else value


def simulate(flat, functions, overrides=None, canonical=None, words=False):
    """Signature of every net on random register, port and macro values.

    With words, the registers and input ports of a bus take small integer
    words (word_value) and lone bits stay random.
    """
    def seed(label, pin=None):
        if words:
            value = word_value(label, pin)
            if value is not None:
                return value
        return seed_value(f"{label} {pin}" if pin is not None else label)

    values = {0: 0, 1: MASK, 2: 0}
    for name, (direction, net) in flat.ports.items():
        if direction == "input":
            values[net] = seed_value("port " + name) if not words else seed(name) if BUS_BIT.match(name) \
                else seed_value("port " + name)
    compiled = {}
    waiting = {}
    ready = {}
    for name, cell in flat.cells.items():
        cell_kind = kind(cell["master"])
        outputs = [pin for pin, direction in cell["directions"].items() if direction == "output" and pin in cell["pins"]]
        if cell_kind in ("register", "macro", "gate"):
            label = canonical(name) if canonical else name
            for pin in outputs:
                if words and cell_kind == "register" and pin in ("Q", "QN"):
                    values[cell["pins"][pin]] = seed(label, pin)
                else:
                    values[cell["pins"][pin]] = seed_value(f"{label} {pin}")
            continue
        if cell_kind == "tie":
            for pin in outputs:
                values[cell["pins"][pin]] = MASK if cell["master"].startswith("TIEHI") else 0
            continue
        inputs = [net for pin, net in cell["pins"].items() if cell["directions"].get(pin) != "output"]
        ready[name] = len(inputs)
        for net in inputs:
            waiting.setdefault(net, []).append(name)
    for net in waiting:
        if net not in flat.driver:
            values.setdefault(net, 0)
    queue = list(values)
    queue += [name for name, count in ready.items() if count == 0]
    while queue:
        item = queue.pop()
        names = [item] if isinstance(item, str) else waiting.get(item, [])
        for name in names:
            if not isinstance(item, str):
                ready[name] -= 1
                if ready[name]:
                    continue
            cell = flat.cells[name]
            master = cell["master"]
            arguments = {pin: values[net] for pin, net in cell["pins"].items() if cell["directions"].get(pin) != "output"}
            for pin in arguments:
                if overrides and (name, pin) in overrides:
                    arguments[pin] = overrides[(name, pin)]
            for pin, net in cell["pins"].items():
                if cell["directions"].get(pin) != "output":
                    continue
                text = functions.get(master, {}).get(pin)
                if text is None:
                    raise SystemExit(f"eco plan: no function for {master}/{pin}")
                code = compiled.get((master, pin))
                if code is None:
                    code = compiled[(master, pin)] = compile(text, master, "eval")
                values[net] = eval(code, {}, arguments) & MASK
                queue.append(net)
    return values


# plan

class Plan:
    """Edits that bring the start layout's netlist to the patched netlist.

    Three netlists take part: the synthesized netlist the start layout was
    built from (base), the synthesized netlist of the revision (patched) and
    the netlist of the start layout itself (start). Synthesis of unchanged
    modules is not repeatable gate for gate, so nets are matched by function:
    every netlist is simulated on the same random values of the registers,
    ports and macro outputs, and nets with equal signatures are taken as
    equal. A signature with fewer than MIXED ones or zeros tells too little
    and matches only a net of the same name or of the same gate on the same
    inputs.
    """

    def __init__(self, base, patched, start, prefix, earlier, work):
        self.base = base
        self.patched = patched
        self.start = start
        self.prefix = prefix
        self.earlier = earlier
        self.lines = []
        self.new_cells = {}
        self.new_nets = {}
        self.memo = {}
        self.points = []
        self.clocks = {}
        self.ties = {}
        self.copied = {}
        self.pools = {}
        self.trees = 0
        self.functions = library_functions(work)
        self.base_values = simulate(base, self.functions)
        self.patched_values = simulate(patched, self.functions)
        # A second signature on word values confirms each match (lookup,
        # same, cover). Random bits hardly ever make a 12-bit address equal
        # 0x018: run 73's plan took eco2's count clear (a write to that
        # address) for absent and fed the count's reset term from a start
        # net that carries the core reset alone, so the count never cleared.
        self.patched_words = simulate(patched, self.functions, words=True)

        self.rewires = self.rectify()
        self.start_values = self.simulate_start()
        overrides = {key: self.patched_words[net] for key, net in self.rewires.items()}
        self.start_words = simulate(start, self.functions, overrides, self.canonical, words=True)

        outputs = set()
        for name, pin in self.rewires:
            cell = start.cells[name]
            outputs.update(net for other, net in cell["pins"].items() if cell["directions"].get(other) == "output")
        self.rewired_region = downstream(start, outputs) | outputs
        # The buffer chain of an output port stands for no patched net: a
        # port that the ECO drives anew is rewired at its first buffer's
        # input, so the chain's nets then carry the new function (eco1's
        # res_valid gate read its own output through the port buffer).
        for name, (direction, net) in start.ports.items():
            if direction != "output":
                continue
            while True:
                driver = start.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                cell = start.cells[driver[0]]
                if family(cell["master"]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    break
                self.rewired_region.add(net)
                net = cell["pins"]["A"]
        self.by_value = {}
        for net, value in self.start_values.items():
            self.by_value.setdefault(value, []).append(net)
        self.start_net_names = {name: net for net, name in start.names.items()}
        self.lookups = {}
        # A start net stands for a patched net only if it is not much deeper
        # in logic, so that the ECO doesn't take a late net of another unit
        # that happens to carry the same function.
        self.start_depth = logic_depth(start)
        self.patched_depth = logic_depth(patched)
        # A net that reads a new register exists in the start layout only
        # after a rewire, whatever its signature says elsewhere. A field read
        # through an exact address decode differs from the old net in a few
        # random patterns only: run 70's plan took four of eco2's nine read
        # bits for unchanged, and its layout read DEFAULT_PASS bit 8 as 0.
        # Such a net matches only a start net after a rewire, or is copied,
        # and a register pin or port that it reaches is otherwise a point.
        new_outputs = set()
        for name, cell in patched.cells.items():
            if kind(cell["master"]) == "register" and self.start_name(name) is None:
                new_outputs.update(net for pin, net in cell["pins"].items()
                                   if cell["directions"].get(pin) == "output")
        self.reads_new = downstream(patched, new_outputs) | new_outputs

    def canonical(self, name):
        for prefix in self.earlier:
            if name.startswith(prefix + "_"):
                return name[len(prefix) + 1:]
        return name

    def start_name(self, name):
        for candidate in [name] + [f"{prefix}_{name}" for prefix in self.earlier]:
            if candidate in self.start.cells:
                return candidate
        return None

    def simulate_start(self):
        overrides = {key: self.patched_values[net] for key, net in self.rewires.items()}
        return simulate(self.start, self.functions, overrides, self.canonical)

    # A module input or output whose function changed is brought to the
    # cells inside that module which read the old signal, so the logic after
    # it is kept rather than copied. Inside the module every reader of the
    # old signal takes the new one, and a register or macro pin only where
    # the patched netlist has the new signal on it. Each round takes
    # the changed ports that no other unsettled changed port feeds, and the
    # start netlist is simulated again before the next, so a port that
    # differs only because of an earlier one is left alone once it matches.
    def rectify(self):
        base, patched, start = self.base, self.patched, self.start
        self.rewires = {}
        settled = set()
        before = simulate(start, self.functions, None, self.canonical)
        old_nets = {}
        for net, value in before.items():
            old_nets.setdefault(value, []).append(net)
        for _ in range(12):
            values = self.simulate_start()
            present = set(values.values())
            changed = []
            for name in sorted(patched.port_names):
                net = patched.all_names.get(name)
                base_net = base.all_names.get(name)
                if net is None or base_net is None or name in settled:
                    continue
                old, new = self.base_values.get(base_net), self.patched_values.get(net)
                if old == new or not informative(old) or new in present:
                    continue
                changed.append((name, net, old))
            fed = downstream(patched, {net for name, net, old in changed})
            moved = 0
            for name, net, old in changed:
                if net in fed:
                    continue
                settled.add(name)
                new = self.patched_values[net]
                scope = name.rsplit("/", 1)[0] + "/"
                for old_net in old_nets.get(old, []):
                    for cell_name, pin in start.loads.get(old_net, []):
                        if cell_name == "port" or (cell_name, pin) in self.rewires:
                            continue
                        if not self.canonical(cell_name).startswith(scope):
                            continue
                        cell = start.cells[cell_name]
                        cell_kind = kind(cell["master"])
                        if cell_kind in ("register", "macro", "gate"):
                            twin = patched.cells.get(self.canonical(cell_name))
                            if twin is None or self.patched_values.get(twin["pins"].get(pin)) != new:
                                continue
                        elif cell_kind != "logic":
                            continue
                        self.rewires[(cell_name, pin)] = net
                        moved += 1
            if not moved and not changed:
                break
        return self.rewires

    # an existing net of the start layout, named by the pin that drives it
    def existing(self, start_net):
        if start_net is None or start_net < 3:
            return None
        driver = self.start.driver.get(start_net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return f"port:{pin}"
        return f"pin:{database_name(cell)}/{pin}"

    def root(self, net):
        """A start net traced back through buffers to the net that feeds them."""
        while True:
            driver = self.start.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell = self.start.cells[driver[0]]
            if family(cell["master"]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                return net
            net = cell["pins"]["A"]

    def lookup(self, net):
        """The start net with the function of a patched net, if there is one.

        A signature that tells little is trusted only where the start net's
        driver is the same kind of cell on the same inputs.
        """
        if net in self.lookups:
            return self.lookups[net]
        self.lookups[net] = None
        found = None
        value = self.patched_values.get(net)
        candidates = [other for other in self.by_value.get(value, []) if other not in self.rewired_region
                      and self.existing(other) is not None]
        if net in self.reads_new:
            candidates = []
        # A net after a rewire has its new function in the start layout once
        # the rewires are made. It serves where nothing outside that region
        # does, unless the net sought feeds a rewire, which would close a loop.
        if not candidates and informative(value):
            region = [other for other in self.by_value.get(value, []) if other in self.rewired_region
                      and self.existing(other) is not None]
            candidates = [other for other in region if self.loop_free(net, other)]
        limit = (self.patched_depth.get(net) or 0) + DEPTH_MARGIN
        candidates = [other for other in candidates if (self.start_depth.get(other) or 0) <= limit
                      and self.start_words.get(other) == self.patched_words.get(net)]
        same = self.start_net_names.get(self.patched.names.get(net))
        if same in candidates:
            found = same
        elif candidates and informative(value):
            found = min(candidates, key=lambda other: (self.start_depth.get(other) or 0, other))
        elif candidates:
            found = self.structural(net, candidates)
        self.lookups[net] = found
        return found

    def loop_free(self, net, candidate):
        """Whether a start net after a rewire can stand for a patched net.

        It can't where a rewire brings in a net that depends on the patched
        net and the candidate lies after that rewire: the copy would close a
        loop through the start layout's logic.
        """
        if not hasattr(self, "rewire_sources"):
            self.rewire_sources = set(self.rewires.values())
            self.after_sources = {}
        sources = frozenset((downstream(self.patched, {net}) | {net}) & self.rewire_sources)
        if not sources:
            return True
        if sources not in self.after_sources:
            outputs = set()
            for (name, pin), source in self.rewires.items():
                if source in sources:
                    cell = self.start.cells[name]
                    outputs.update(other for key, other in cell["pins"].items()
                                   if cell["directions"].get(key) == "output")
            self.after_sources[sources] = downstream(self.start, outputs) | outputs
        return candidate not in self.after_sources[sources]

    def structural(self, net, candidates):
        driver = self.patched.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        cell = self.patched.cells[driver[0]]
        if kind(cell["master"]) != "logic":
            return None
        inputs = []
        for pin, other in cell["pins"].items():
            if cell["directions"].get(pin) == "output":
                continue
            match = self.lookup(other)
            if match is None:
                return None
            inputs.append(self.root(match))
        inputs.sort()
        for candidate in candidates:
            start_driver = self.start.driver.get(candidate)
            if start_driver is None or start_driver[0] == "port":
                continue
            start_cell = self.start.cells[start_driver[0]]
            if family(start_cell["master"]) != family(cell["master"]):
                continue
            start_inputs = sorted(self.root(other) for pin, other in start_cell["pins"].items()
                                  if start_cell["directions"].get(pin) != "output")
            if start_inputs == inputs:
                return candidate
        return None

    def same(self, net, start_net):
        if start_net is None or (net in self.reads_new and start_net not in self.rewired_region):
            return False
        return self.patched_values.get(net) == self.start_values.get(start_net) \
            and self.patched_words.get(net) == self.start_words.get(start_net)

    def net_name(self, net):
        name = database_name(f"{self.prefix}_{self.patched.names.get(net, f'net{net}')}")
        self.new_nets.setdefault(net, name)
        return self.new_nets[net]

    def realize(self, net):
        if net in self.memo:
            return self.memo[net]
        reference = self.existing(self.lookup(net))
        if reference is None and net < 2:
            reference = self.tie(net)
        if reference is None:
            driver = self.patched.driver.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco plan: net {self.patched.names.get(net, net)} has no driver in the start layout")
            cell, pin = driver
            # A buffer of the patched netlist is not copied: its net is its
            # input's. The ECO's repair sizes and buffers the new nets.
            if family(self.patched.cells[cell]["master"]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                reference = self.realize(self.patched.cells[cell]["pins"]["A"])
                self.memo[net] = reference
                return reference
            cell_kind = kind(self.patched.cells[cell]["master"])
            if cell_kind not in ("logic", "tie", "register") or \
                    (cell_kind == "register" and self.start_name(cell) is not None):
                raise SystemExit(f"eco plan: {cell} ({pin}) does not match the start layout")
            reference = f"new:{self.net_name(net)}"
            self.memo[net] = reference
            # A cell whose inputs all exist already is copied as one cell,
            # which no cover tree beats.
            if self.inputs_exist(cell) or not self.cover(net, cell):
                self.copy(cell)
        self.memo[net] = reference
        return reference

    def inputs_exist(self, cell_name):
        cell = self.patched.cells[cell_name]
        for pin, net in cell["pins"].items():
            if cell["directions"].get(pin) == "output" or net < 2:
                continue
            if net not in self.memo and self.existing(self.lookup(net)) is None:
                return False
        return True

    # A net that the start lacks may still be the OR of a few start nets (a
    # reduction over one-hot selects, say), or the AND. Such a net is built
    # from them with a small tree instead of copying its cone. The pool is
    # the start nets of the same module.
    def cover(self, net, cell_name):
        value = self.patched_values[net]
        if not informative(value) or net in self.reads_new:
            return False
        scope = cell_name.split("/", 1)[0] + "/" if "/" in cell_name else ""
        pool = self.pools.get(scope)
        if pool is None:
            pool = []
            for other, other_value in self.start_values.items():
                driver = self.start.driver.get(other)
                if driver is None or driver[0] == "port" or other in self.rewired_region:
                    continue
                if driver[0].startswith(scope) and informative(other_value):
                    pool.append((other, other_value))
            self.pools[scope] = pool
        limit = (self.patched_depth.get(net) or 0) + DEPTH_MARGIN - 1
        for gate, target in (("OR", value), ("AND", ~value & MASK)):
            parts = [(other, other_value if gate == "OR" else ~other_value & MASK) for other, other_value in pool
                     if (self.start_depth.get(other) or 0) <= limit]
            parts = [(other, part) for other, part in parts if part and not part & ~target]
            chosen = []
            covered = 0
            while covered != target and len(chosen) < COVER_LIMIT and parts:
                other, part = max(parts, key=lambda entry: bin(entry[1] & ~covered).count("1"))
                if not part & ~covered:
                    break
                chosen.append(other)
                covered |= part
            if covered == target and len(chosen) >= 2:
                words = 0 if gate == "OR" else MASK
                for other in chosen:
                    part = self.start_words.get(other, 0)
                    words = words | part if gate == "OR" else words & part
                if words != self.patched_words.get(net):
                    continue
                self.tree(gate, [self.existing(other) for other in chosen], self.new_nets[net])
                return True
        return False

    def tree(self, gate, inputs, output):
        while len(inputs) > 1:
            group, inputs = inputs[:4], inputs[4:]
            if len(group) == 1:
                inputs.append(group[0])
                continue
            self.trees += 1
            name = database_name(f"{self.prefix}_{gate.lower()}_{self.trees}")
            master = f"{gate}{len(group)}x1_ASAP7_75t_L" if len(group) > 2 else f"{gate}2x2_ASAP7_75t_L"
            # A net may not take its driver's name: Verilog gives nets and
            # cells one name space, and the final netlist would not read.
            net = output if not inputs else f"{name}_y"
            self.new_cells[name] = master
            self.lines.append(f"cell {name} {master}")
            if net != output:
                self.lines.append(f"net {net}")
            for pin, reference in zip("ABCD", group):
                self.lines.append(f"connect {name} {pin} {reference}")
            self.lines.append(f"connect {name} Y new:{net}")
            inputs.append(f"new:{net}")

    def tie(self, value):
        if value not in self.ties:
            name = f"{self.prefix}_tie_{'hi' if value else 'lo'}"
            master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
            self.ties[value] = f"new:{name}_y"
            self.new_cells[name] = master
            self.lines.append(f"cell {name} {master}")
            self.lines.append(f"net {name}_y")
            self.lines.append(f"connect {name} {'H' if value else 'L'} new:{name}_y")
        return self.ties[value]

    def copy(self, name):
        new_name = database_name(f"{self.prefix}_{name}")
        if new_name in self.new_cells:
            return
        cell = self.patched.cells[name]
        self.new_cells[new_name] = cell["master"]
        self.copied[new_name] = name
        self.lines.append(f"cell {new_name} {cell['master']}")
        for pin, net in sorted(cell["pins"].items()):
            if cell["directions"].get(pin) == "output":
                continue
            if kind(cell["master"]) == "register" and pin == "CLK":
                self.clocks[new_name] = self.clock_of(net)
                self.lines.append(f"clock {new_name} {self.clocks[new_name]}")
                continue
            self.lines.append(f"connect {new_name} {pin} {self.realize(net)}")

    # Outputs are connected once the whole cone is known, and only where
    # something reads them.
    def outputs(self):
        lines = []
        for new_name, name in self.copied.items():
            cell = self.patched.cells[name]
            for pin, net in sorted(cell["pins"].items()):
                if cell["directions"].get(pin) == "output" and net in self.new_nets:
                    lines.append(f"connect {new_name} {pin} new:{self.new_nets[net]}")
        nets = [f"net {name}" for name in self.new_nets.values()]
        return nets + lines

    def clock_of(self, net):
        driver = self.patched.driver.get(net)
        if driver is None or driver[0] != "port":
            raise SystemExit(f"eco plan: a new register's clock ({self.patched.names.get(net, net)}) "
                             "is not a clock port; only ungated clocks are supported")
        return driver[1]

    def build(self):
        patched, start = self.patched, self.start
        for (name, pin), net in sorted(self.rewires.items()):
            self.points.append((self.canonical(name), pin, "reads a changed signal"))
            self.lines.append(f"sink {database_name(name)} {pin} {self.realize(net)}")
        for name, cell in sorted(patched.cells.items()):
            cell_kind = kind(cell["master"])
            if cell_kind not in ("register", "macro", "gate"):
                continue
            start_name = self.start_name(name)
            if start_name is None:
                if cell_kind != "register":
                    raise SystemExit(f"eco plan: new {cell_kind} {name} is not supported")
                self.points.append((name, "D", "new register"))
                self.copy(name)
                continue
            other = start.cells[start_name]
            for pin, net in sorted(cell["pins"].items()):
                if cell["directions"].get(pin) == "output" or (start_name, pin) in self.rewires:
                    continue
                if self.same(net, other["pins"].get(pin)):
                    continue
                if pin == "CLK":
                    raise SystemExit(f"eco plan: the clock of {name} changed")
                self.points.append((name, pin, "fan-in changed"))
                self.lines.append(f"sink {database_name(start_name)} {pin} {self.realize(net)}")
        patched_registers = {self.start_name(name) for name in patched.cells}
        for name, cell in start.cells.items():
            if kind(cell["master"]) in ("register", "macro", "gate") and name not in patched_registers:
                raise SystemExit(f"eco plan: {name} is gone from the patched netlist")
        for name, (direction, net) in sorted(patched.ports.items()):
            if name not in start.ports:
                raise SystemExit(f"eco plan: new port {name} is not supported")
            if direction == "output" and not INSERTED.match(name) and not self.same(net, start.ports[name][1]):
                self.points.append((name, "port", "fan-in changed"))
                self.lines.append(f"sinkport {name} {self.realize(net)}")


def plan(args):
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(1000000)
    result = {}

    # The cone walk is recursive and deep, so it runs in a thread with a
    # large stack, where a SystemExit must be carried out by hand.
    def run():
        try:
            base = Flat(args.base, args.work)
            patched = Flat(args.patched, args.work)
            start = Flat(args.start, args.work)
            eco = Plan(base, patched, start, args.prefix, args.earlier, args.work)
            eco.build()
            result["plan"] = eco
        except SystemExit as stop:
            result["stop"] = str(stop)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if "plan" not in result:
        print(result.get("stop", "eco plan: stopped"))
        return 1
    eco = result["plan"]
    if os.path.exists(args.out):
        os.remove(args.out)
    with open(args.out + ".tmp", "w") as stream:
        stream.write(f"# generated by scripts/eco_cells.py plan from {args.base} and {args.patched}\n")
        lines = eco.lines + eco.outputs()
        order = {"cell": 0, "net": 1, "connect": 2, "clock": 3, "sink": 4, "sinkport": 5}
        lines.sort(key=lambda line: order[line.split()[0]])
        stream.write("\n".join(lines) + "\n")
    with open(args.points, "w") as stream:
        stream.write(f"# generated by scripts/eco_cells.py plan: ECO points of {args.prefix}\n")
        for name, pin, reason in eco.points:
            stream.write(f"{name} {pin} {reason}\n")
    kinds = {}
    for master in eco.new_cells.values():
        kinds[kind(master)] = kinds.get(kind(master), 0) + 1
    print(f"eco plan {args.prefix}: {len(eco.points)} points, {len(eco.new_cells)} new cells "
          + ", ".join(f"{count} {name}" for name, count in sorted(kinds.items())))
    for name, pin, reason in eco.points[:40]:
        print(f"  point {name} {pin}: {reason}")
    if len(eco.points) > 40:
        print(f"  and {len(eco.points) - 40} more points in {args.points}")
    if len(eco.new_cells) > LIMIT:
        print(f"eco plan FAIL: {len(eco.new_cells)} new cells, more than {LIMIT}; the plan is left in {args.out}.tmp")
        return 1
    os.replace(args.out + ".tmp", args.out)
    return 0


# count

def count(args):
    start = read_def(args.start)
    final = read_def(args.final)
    figures = {"added": [], "removed": [], "resized": [], "moved": [], "fill added": [], "fill removed": []}
    for name, (master, status, x, y, orientation) in final.items():
        physical = bool(PHYSICAL.match(master))
        if name not in start:
            figures["fill added" if physical else "added"].append(name)
            continue
        old = start[name]
        if old[0] != master and not physical:
            figures["resized"].append(name)
        if (old[2], old[3], old[4]) != (x, y, orientation):
            figures["moved"].append(name)
    for name, (master, *_) in start.items():
        if name not in final:
            figures["fill removed" if PHYSICAL.match(master) else "removed"].append(name)

    for label, names in figures.items():
        print(f"eco cells: {len(names):6d} {label}")
    if args.except_list:
        with open(args.except_list, "w") as stream:
            stream.write(f"# generated by scripts/eco_cells.py count from {args.start} and {args.final}\n")
            for name in sorted(figures["added"]):
                stream.write(name + "\n")
    if args.frozen_list:
        # The frozen layout's changes: start cells that the ECO removed (it
        # moves none), and the new registers, which are new sinks of the
        # clock tree. Added logic is no change of a frozen cell. Names as
        # sign-off prints them: hierarchy with dots, brackets unescaped.
        registers = [name for name in figures["added"] if kind(final[name][0]) == "register"]
        with open(args.frozen_list, "w") as stream:
            stream.write(f"# generated by scripts/eco_cells.py count from {args.start} and {args.final}\n")
            for label, names in (("removed", figures["removed"]), ("moved", figures["moved"]),
                                 ("clock sink", registers)):
                for name in sorted(names):
                    stream.write(f"{printed_name(name)}\t{label}\n")
    changed = len(figures["added"]) + len(figures["moved"])
    if changed > args.limit:
        for name in sorted(figures["moved"])[:10]:
            print(f"  moved {name}")
        print(f"eco cells FAIL: {changed} cells added or moved, more than {args.limit}")
        return 1
    print(f"eco cells PASS: {changed} cells added or moved, at most {args.limit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("plan", help="cells and connections that bring the start layout to the patched netlist")
    making.add_argument("--base", required=True, help="synthesized netlist the start layout was built from")
    making.add_argument("--patched", required=True, help="synthesized netlist of the revision")
    making.add_argument("--start", required=True, help="netlist of the start layout")
    making.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    making.add_argument("--earlier", nargs="*", default=[], help="prefixes of the ECOs already in the start layout")
    making.add_argument("--work", required=True, help="folder for the netlists as JSON")
    making.add_argument("--out", required=True)
    making.add_argument("--points", required=True)
    counting = commands.add_parser("count", help="cells added, removed, resized and moved between two DEFs")
    counting.add_argument("start")
    counting.add_argument("final")
    counting.add_argument("--limit", type=int, default=LIMIT)
    counting.add_argument("--except-list", help="file for the names of the added cells")
    counting.add_argument("--frozen-list", help="file for the changes of the frozen layout: removed cells and new clock sinks")
    args = parser.parse_args()
    return plan(args) if args.command == "plan" else count(args)


if __name__ == "__main__":
    sys.exit(main())
