#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : functional ECO patch of the routed bank, as a Tcl edit
# ============================================================================
"""Usage: eco_cones.py BASE_FINAL.v ECO.v --libs LIB ... --edit EDIT.tcl [--report FILE]
       eco_cones.py BASE_FINAL.v ECO.v --libs LIB ... --check EDITED.v"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys

SOURCE_CELLS = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
BUFFER_CELLS = ("BUF", "HB")
CLOCK_PINS = ("CLK", "clk")
UNCOMPARED_PORTS = re.compile(r"^scan_out")


def stop(message):
    print(f"ECO CONES FAIL {message}")
    sys.exit(1)


def function_of(cell_type):
    return re.sub(r"x(p?[0-9].*)?_ASAP7_75t_.*$", "", cell_type)


def is_buffer(cell_type):
    return function_of(cell_type).startswith(BUFFER_CELLS)


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["umq_bank"]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index + offset}]" if len(port["bits"]) > 1 else name
                self.ports[key] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.loads.setdefault(bit, []).append(("port", key))
        for name, cell in module["cells"].items():
            inputs = {}
            outputs = {}
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        outputs[pin_name] = bit
                        self.driver[bit] = ("cell", name, pin_name)
                    else:
                        inputs[pin_name] = bit
                        self.loads.setdefault(bit, []).append(("cell", name, pin_name))
            self.cells[name] = {"type": cell["type"], "inputs": inputs, "outputs": outputs}

    def is_source(self, name):
        return self.cells[name]["type"].startswith(SOURCE_CELLS)

    def gate_of(self, bit):
        driver = self.driver.get(bit) if isinstance(bit, int) else None
        if driver is None or driver[0] == "port" or self.is_source(driver[1]):
            return None
        return driver[1]

    def topological(self):
        order = []
        state = {}
        for start in self.cells:
            if self.is_source(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    stop(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for bit in self.cells[name]["inputs"].values():
                    inner = self.gate_of(bit)
                    if inner is not None and state.get(inner) != 2:
                        if state.get(inner) == 1:
                            stop(f"combinational loop through {inner}")
                        stack.append((inner, False))
        return order


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def read_functions(libs):
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(2)
                expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                functions[(cell, pin.group(1))] = compile(expression.strip(), cell, "eval")
    return functions


def biased_word(generator, width):
    # Wide compares and decodes are almost never true under even odds, so
    # each fifth of the vectors leans a different way.
    part = width // 5
    word = 0
    for index, (terms, combine) in enumerate(((1, "or"), (4, "or"), (4, "and"), (6, "or"), (6, "and"))):
        size = part if index < 4 else width - 4 * part
        value = generator.getrandbits(size)
        for _ in range(terms - 1):
            other = generator.getrandbits(size)
            value = value | other if combine == "or" else value & other
        word |= value << (index * part)
    return word


class Simulator:
    """Bit-parallel values of every net; register outputs and inputs are free."""

    def __init__(self, netlist, functions, width, seed, renamed=None, forced=None, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.renamed = renamed or {}
        self.forced = forced or {}
        self.values = {"0": 0, "1": self.mask, "x": 0, "z": 0}
        self.values.update(overrides or {})

    def free(self, key):
        if key[0] == "source":
            key = ("source", self.renamed.get(key[1], key[1]), key[2])
        if key in self.forced:
            return self.forced[key]
        return biased_word(random.Random(f"{self.seed}:{key!r}"), self.width)

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current) if isinstance(current, int) else None
            if driver is None:
                self.values[current] = self.free(("undriven", current))
            elif driver[0] == "port":
                self.values[current] = self.free(("port", driver[1]))
            elif self.netlist.is_source(driver[1]):
                self.values[current] = self.free(("source", driver[1], driver[2]))
            else:
                cell = self.netlist.cells[driver[1]]
                missing = [b for b in cell["inputs"].values() if b not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                function = self.functions.get((cell["type"], driver[2]))
                if function is None:
                    stop(f"no Liberty function for {cell['type']} pin {driver[2]}")
                scope = {pin: self.values[b] for pin, b in cell["inputs"].items()}
                self.values[current] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[bit]


def rare(value, width, limit):
    ones = bin(value).count("1")
    return min(ones, width - ones) < limit


# ----------------------------------------------------------------------------
# Registers and endpoints
# ----------------------------------------------------------------------------
def register_kind(cell_type):
    return "flop" if cell_type.startswith(("DFF", "SDF")) else function_of(cell_type)


def sources_of(netlist):
    return {name for name in netlist.cells if netlist.is_source(name)}


def pair_registers(base, eco, functions, width):
    """ECO registers that synthesis numbered anew, paired by their D value."""
    new = sources_of(eco) - sources_of(base)
    lost = sources_of(base) - sources_of(eco)
    renamed = {}
    for _ in range(4):
        base_sim = Simulator(base, functions, width, "pair")
        eco_sim = Simulator(eco, functions, width, "pair", renamed)
        by_value = {}
        for name in lost:
            cell = base.cells[name]
            if "D" in cell["inputs"]:
                by_value.setdefault((register_kind(cell["type"]), base_sim.value(cell["inputs"]["D"])), []).append(name)
        paired = 0
        for name in sorted(new):
            cell = eco.cells[name]
            if "D" not in cell["inputs"]:
                continue
            twins = by_value.get((register_kind(cell["type"]), eco_sim.value(cell["inputs"]["D"])), [])
            if len(twins) == 1 and twins[0] in lost:
                renamed[name] = twins[0]
                new.discard(name)
                lost.discard(twins[0])
                paired += 1
        if paired == 0:
            break
    return renamed, new, lost


def endpoints_of(base, eco, renamed, new_sources):
    """(label, ECO bit, base bit, base load) at every register, macro and port input."""
    endpoints = []
    for name, cell in sorted(eco.cells.items()):
        if not eco.is_source(name) or name in new_sources:
            continue
        base_name = renamed.get(name, name)
        for pin, bit in sorted(cell["inputs"].items()):
            if pin in CLOCK_PINS:
                continue
            base_bit = base.cells[base_name]["inputs"].get(pin)
            if base_bit is None:
                stop(f"{base_name} has no pin {pin} in the base")
            endpoints.append((f"{base_name} {pin}", bit, base_bit, ("cell", base_name, pin)))
    for port, (direction, bit) in sorted(eco.ports.items()):
        if direction == "output" and not UNCOMPARED_PORTS.match(port):
            endpoints.append((f"port {port}", bit, base.ports[port][1], ("port", port)))
    return endpoints


def mismatches(endpoints, eco_sim, base_sim):
    return [endpoint for endpoint in endpoints
            if eco_sim.value(endpoint[1]) != base_sim.value(endpoint[2])]


def tainted_set(eco, new_sources):
    tainted = set()
    for name in new_sources:
        tainted.update(eco.cells[name]["outputs"].values())
    for name in eco.topological():
        cell = eco.cells[name]
        if any(bit in tainted for bit in cell["inputs"].values()):
            tainted.update(cell["outputs"].values())
    return tainted


# ----------------------------------------------------------------------------
# Patch points
# ----------------------------------------------------------------------------
def fanout_of(netlist, bits):
    """Nets reached from bits through combinational gates."""
    seen = set(bits)
    stack = list(bits)
    while stack:
        bit = stack.pop()
        for load in netlist.loads.get(bit, []):
            if load[0] != "cell" or netlist.is_source(load[1]):
                continue
            for out in netlist.cells[load[1]]["outputs"].values():
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def fanin_of(netlist, bits):
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        gate = netlist.gate_of(bit)
        if gate is not None:
            stack.extend(netlist.cells[gate]["inputs"].values())
    return seen


def choose_patches(base, eco, functions, width, seed, renamed, new_sources, endpoints, eco_sim,
                   base_sim, limit, log):
    """Base nets that take the ECO's version of themselves, lowest first."""
    eco_bits = [bit for bit in eco.driver if isinstance(bit, int) and eco.gate_of(bit) is not None]
    tainted = tainted_set(eco, new_sources)

    # The new flops at one value give the base function back
    neutral_sim = None
    for neutral in (0, (1 << width) - 1):
        forced = {("source", name, pin): neutral for name in new_sources for pin in eco.cells[name]["outputs"]}
        trial = Simulator(eco, functions, width, seed, renamed, forced)
        if not any(trial.value(e) != base_sim.value(b) for _, e, b, _ in endpoints):
            neutral_sim = trial
            log.append(f"new registers at {'all ones' if neutral else 'all zeros'} give the base function")
            break
    if neutral_sim is None:
        log.append("no value of the new registers gives the base function; no patch points")
        return {}

    # Changed ECO nets by their value at the neutral point, in both polarities,
    # gates before buffers
    counterpart = {}
    for inverted in (False, True):
        for buffered in (False, True):
            for bit in eco_bits:
                if bit not in tainted or is_buffer(eco.cells[eco.gate_of(bit)]["type"]) != buffered:
                    continue
                value = neutral_sim.value(bit)
                if not rare(value, width, limit):
                    counterpart.setdefault(value ^ (neutral_sim.mask if inverted else 0), (bit, inverted))

    # Rare nets can agree on every vector and still differ, so each pairing
    # must hold on independent vectors too.
    confirmations = []
    for index in range(3):
        confirm_seed = f"{seed}:confirm{index}"
        forced = {("source", name, pin): neutral_sim.forced[("source", name, pin)]
                  for name in new_sources for pin in eco.cells[name]["outputs"]}
        confirmations.append((Simulator(base, functions, width, confirm_seed),
                              Simulator(eco, functions, width, confirm_seed, renamed, forced)))

    def confirmed(bit, twin):
        flip = neutral_sim.mask if twin[1] else 0
        return all(base_check.value(bit) == eco_check.value(twin[0]) ^ flip for base_check, eco_check in confirmations)

    # Each point is taken with its value in the base as patched so far, which
    # its old driver will give once the lower points are in.
    patches = {}
    mask = neutral_sim.mask
    for round_index in range(40):
        overrides = {b: patch["value"] for b, patch in patches.items()}
        patched_sim = Simulator(base, functions, width, seed, overrides=overrides)
        bad = mismatches(endpoints, eco_sim, patched_sim)
        log.append(f"round {round_index}: {len(patches)} patch points, {len(bad)} endpoints differ")
        if not bad:
            break
        candidates = {}
        for bit in fanin_of(base, [endpoint[2] for endpoint in bad]):
            gate = base.gate_of(bit)
            if gate is None or bit in patches:
                continue
            twin = counterpart.get(base_sim.value(bit))
            if twin is None or not confirmed(bit, twin):
                continue
            value = eco_sim.value(twin[0]) ^ (mask if twin[1] else 0)
            if patched_sim.value(bit) != value:
                candidates[bit] = {"twin": twin, "value": value, "old": patched_sim.value(bit), "round": round_index}
        if not candidates:
            break
        below = {}
        for name in base.topological():
            cell = base.cells[name]
            flag = any(b in candidates or below.get(b, False) for b in cell["inputs"].values())
            for out in cell["outputs"].values():
                below[out] = flag
        patches.update({bit: patch for bit, patch in candidates.items() if not below.get(bit, False)})
    return patches


# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------
class Builder:
    def __init__(self, base, eco, eco_sim, base_sim, patches, new_sources, renamed, width, limit):
        self.base = base
        self.renamed = renamed
        self.eco = eco
        self.eco_sim = eco_sim
        self.patches = patches
        self.new_sources = new_sources
        self.tainted = tainted_set(eco, new_sources)
        self.cells = []
        self.net_of = {}
        self.inverters = {}
        self.driven = {}
        self.mask = base_sim.mask

        # Patch points carry their new value to later rounds, never to their own
        self.patched = {}
        self.round = float("inf")
        self.banned = set()
        self.banned_cuts = set()

        # Base nets that keep their value, by value; patched nets offer their old driver
        changed = fanout_of(base, patches)
        self.same = {}
        self.inverse = {}
        for bit, driver in base.driver.items():
            if not isinstance(bit, int) or bit in changed or driver[0] == "port":
                continue
            value = base_sim.value(bit)
            if rare(value, width, limit):
                continue
            rank = self.rank(bit)
            for table, key in ((self.same, value), (self.inverse, value ^ base_sim.mask)):
                if key not in table or rank < table[key][0]:
                    table[key] = (rank, ("base", bit))
        self.old_nets = {}
        for bit in patches:
            inputs = base.cells[base.gate_of(bit)]["inputs"].values()
            if any(b in changed for b in inputs):
                continue
            value = base_sim.value(bit)
            if not rare(value, width, limit):
                self.same[value] = (-1, ("old", bit))

    def new_cell(self, cell_type, output, pins):
        index = len(self.cells)
        self.cells.append({"name": f"eco_cell_{index}", "type": cell_type, "output": output,
                           "net": f"eco_net_{index}", "pins": pins})
        return ("new", f"eco_net_{index}")

    def inverter(self, reference):
        if reference not in self.inverters:
            self.inverters[reference] = self.new_cell("INVx1_ASAP7_75t_R", "Y", {"A": reference})
        return self.inverters[reference]

    def cost(self, bit):
        """Gates that source(bit) would add now."""
        seen = set()
        count = 0
        pending = [bit]
        while pending:
            current = pending.pop()
            if current in seen or current in self.net_of:
                continue
            seen.add(current)
            reference, inputs = self.try_reference(current, dry=True)
            if reference is not None:
                count += reference == "inverter"
                continue
            if not is_buffer(self.eco.cells[self.eco.gate_of(current)]["type"]):
                count += 1
            pending.extend(inputs)
        return count

    def patch(self, bit, patch, divisors, mask):
        """Logic for one patch point: the old net with one changed net, or the ECO cone."""
        self.round = patch["round"]
        self.patched.setdefault(patch["value"], (patch["round"], bit))
        target = patch["value"]
        old = patch["old"]
        twin, inverted = patch["twin"]
        options = [(self.cost(twin) + inverted, "cone", twin, inverted)]
        for value, divisor in divisors.items():
            for kind, result in (("AND2x2_ASAP7_75t_R", old & value), ("OR2x2_ASAP7_75t_R", old | value)):
                if result == target:
                    options.append((self.cost(divisor) + 1, kind, divisor, False))
            for kind, result in (("AND2x2_ASAP7_75t_R", old & ~value & mask), ("OR2x2_ASAP7_75t_R", (old | ~value) & mask)):
                if result == target:
                    options.append((self.cost(divisor) + 2, kind, divisor, True))
        options = [option for option in options if (bit,) + option[1:] not in self.banned] or options[:1]
        options.sort(key=lambda option: option[0])
        cost, kind, divisor, inverted = options[0]
        patch["choice"] = (bit, kind, divisor, inverted)
        reference = self.source(divisor)
        if inverted:
            reference = self.new_cell("INVx1_ASAP7_75t_R", "Y", {"A": reference})
        if kind == "cone":
            # The cone's last gate drives the base net, unless it is shared
            if reference[1] not in self.driven and str(reference[1]).startswith("eco_net_"):
                self.driven[reference[1]] = bit
                return kind, cost
            reference = self.new_cell("BUFx2_ASAP7_75t_R", "Y", {"A": reference})
            self.driven[reference[1]] = bit
            return "cone and buffer", cost + 1
        reference = self.new_cell(kind, "Y", {"A": ("old", bit), "B": reference})
        self.driven[reference[1]] = bit
        return kind.split("x")[0] + (" with inverter" if inverted else ""), cost

    def rank(self, bit):
        # Root nets before buffered copies, then the lightly loaded
        driver = self.base.driver[bit]
        buffered = is_buffer(self.base.cells[driver[1]]["type"])
        clock = driver[1].startswith(("clkbuf", "clkload")) or "clk" in driver[1]
        return (2 if clock else 1 if buffered else 0) * 10000 + len(self.base.loads.get(bit, []))

    def source(self, bit):
        """A reference for the ECO net bit, copying gates where no base net has it."""
        pending = [bit]
        while pending:
            current = pending[-1]
            if current in self.net_of:
                pending.pop()
                continue
            reference, inputs = self.try_reference(current)
            if reference is not None:
                self.net_of[current] = reference
                pending.pop()
                continue
            missing = [b for b in inputs if b not in self.net_of]
            if missing:
                pending.extend(missing)
                continue
            gate = self.eco.gate_of(current)
            cell = self.eco.cells[gate]
            if is_buffer(cell["type"]):
                self.net_of[current] = self.net_of[next(iter(cell["inputs"].values()))]
            else:
                index = len(self.cells)
                pins = {pin: self.net_of[b] for pin, b in sorted(cell["inputs"].items())}
                output = self.eco.driver[current][2]
                self.cells.append({"name": f"eco_cell_{index}", "type": cell["type"], "output": output,
                                   "net": f"eco_net_{index}", "pins": pins})
                self.net_of[current] = ("new", f"eco_net_{index}")
            pending.pop()
        return self.net_of[bit]

    def try_reference(self, bit, dry=False):
        if not isinstance(bit, int):
            return ("const", bit), []
        driver = self.eco.driver.get(bit)
        if driver is None:
            stop(f"ECO net {bit} has no driver")
        if driver[0] == "port":
            return self.port_reference(driver[1]), []
        if self.eco.is_source(driver[1]):
            if driver[1] in self.new_sources:
                return ("new", f"{driver[1]}/{driver[2]}"), []
            return ("flop", self.renamed.get(driver[1], driver[1]), driver[2]), []
        if bit in self.tainted:
            value = self.eco_sim.value(bit)
            for polarity in (0, self.mask):
                entry = self.patched.get(value ^ polarity)
                if entry is None or entry[0] >= self.round:
                    continue
                if not polarity:
                    return ("base", entry[1]), []
                if dry:
                    return ("inverter" if ("base", entry[1]) not in self.inverters else "reused"), []
                return self.inverter(("base", entry[1])), []
        if bit not in self.tainted and bit not in self.banned_cuts:
            value = self.eco_sim.value(bit)
            if value in self.same:
                return self.same[value][1], []
            if value in self.inverse:
                inner = self.inverse[value][1]
                if dry:
                    return ("inverter" if inner not in self.inverters else "reused"), []
                return self.inverter(inner), []
        gate = self.eco.gate_of(bit)
        return None, list(self.eco.cells[gate]["inputs"].values())

    def port_reference(self, port):
        # New loads hang on the port buffer, never on the port itself
        bit = self.base.ports[port][1]
        for load in self.base.loads.get(bit, []):
            if load[0] == "cell" and is_buffer(self.base.cells[load[1]]["type"]):
                return ("base", next(iter(self.base.cells[load[1]]["outputs"].values())))
        return ("port", port)


def rewire_point(base, load):
    """A hold or repair buffer that serves only this pin moves with it."""
    while load[0] == "cell":
        bit = base.cells[load[1]]["inputs"][load[2]]
        gate = base.gate_of(bit)
        if gate is None or not is_buffer(base.cells[gate]["type"]) or len(base.loads.get(bit, [])) != 1:
            break
        load = ("cell", gate, next(iter(base.cells[gate]["inputs"])))
    return load


# ----------------------------------------------------------------------------
# Edited base netlist, in memory
# ----------------------------------------------------------------------------
def apply_edit(base, edit):
    """The base netlist with the edit applied, for simulation."""
    edited = Netlist.__new__(Netlist)
    edited.cells = {name: {"type": c["type"], "inputs": dict(c["inputs"]), "outputs": dict(c["outputs"])}
                    for name, c in base.cells.items()}
    edited.ports = dict(base.ports)
    edited.driver = dict(base.driver)
    edited.loads = {}
    fresh = {}

    def bit_of(reference):
        kind = reference[0]
        if kind == "const":
            return reference[1]
        if kind == "base":
            return reference[1]
        if kind == "port":
            return base.ports[reference[1]][1]
        if kind == "flop":
            return base.cells[reference[1]]["outputs"][reference[2]]
        if kind == "new" and reference[1] in edit["drives"]:
            return edit["drives"][reference[1]]
        key = reference
        if kind == "old":
            key = ("old", reference[1])
        if key not in fresh:
            fresh[key] = -1 - len(fresh)
        return fresh[key]

    for patched in edit["patches"]:
        gate = base.gate_of(patched)
        pin = base.driver[patched][2]
        edited.cells[gate]["outputs"][pin] = bit_of(("old", patched))
        edited.driver[bit_of(("old", patched))] = ("cell", gate, pin)
    for name, cell_type, outputs in edit["flops"]:
        edited.cells[name] = {"type": cell_type, "inputs": {}, "outputs": {}}
        for pin in outputs:
            bit = bit_of(("new", f"{name}/{pin}"))
            edited.cells[name]["outputs"][pin] = bit
            edited.driver[bit] = ("cell", name, pin)
    for cell in edit["cells"]:
        edited.cells[cell["name"]] = {"type": cell["type"], "inputs": {}, "outputs": {}}
    for cell in edit["cells"]:
        target = edit["drives"].get(cell["net"])
        bit = target if target is not None else bit_of(("new", cell["net"]))
        edited.cells[cell["name"]]["outputs"][cell["output"]] = bit
        edited.driver[bit] = ("cell", cell["name"], cell["output"])
        for pin, reference in cell["pins"].items():
            edited.cells[cell["name"]]["inputs"][pin] = bit_of(reference)
    for name, pin, reference in edit["flop_pins"]:
        edited.cells[name]["inputs"][pin] = bit_of(reference)
    for load, reference in edit["rewires"]:
        if load[0] == "port":
            edited.ports[load[1]] = ("output", bit_of(reference))
        else:
            edited.cells[load[1]]["inputs"][load[2]] = bit_of(reference)
    for name, cell in edited.cells.items():
        for pin, bit in cell["inputs"].items():
            edited.loads.setdefault(bit, []).append(("cell", name, pin))
    for port, (direction, bit) in edited.ports.items():
        if direction == "output":
            edited.loads.setdefault(bit, []).append(("port", port))
    return edited


# ----------------------------------------------------------------------------
# Tcl edit
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(base, reference, drives):
    kind = reference[0]
    if kind == "const":
        return f"{{const {reference[1]}}}"
    if kind == "port":
        return f"{{port {tcl_word(reference[1])}}}"
    if kind == "flop":
        return f"{{drive {tcl_word(reference[1])} {reference[2]}}}"
    if kind == "old":
        return f"{{old {base_net_word(base, reference[1])}}}"
    if kind == "new":
        if reference[1] in drives:
            return base_net_word(base, drives[reference[1]])
        return f"{{new {tcl_word(reference[1])}}}"
    return base_net_word(base, reference[1])


def base_net_word(base, bit):
    driver = base.driver[bit]
    if driver[0] == "port":
        return f"{{port {tcl_word(driver[1])}}}"
    return f"{{drive {tcl_word(driver[1])} {driver[2]}}}"


def write_edit(path, base, edit, clock_pins):
    drives = edit["drives"]
    lines = ["# Generated by eco_cones.py", ""]
    lines.append("set eco_patches {")
    for bit in edit["patches"]:
        lines.append(f"  {base_net_word(base, bit)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in edit["cells"]:
        target = drives.get(cell["net"])
        net = base_net_word(base, target) if target is not None else f"{{new {cell['net']}}}"
        lines.append(f"  {{{cell['name']} {cell['type']} {cell['output']} {net}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for name, cell_type, outputs in edit["flops"]:
        pins = " ".join(f"{pin} {{new {tcl_word(name + '/' + pin)}}}" for pin in outputs)
        lines.append(f"  {{{tcl_word(name)} {cell_type} {{{pins}}} {base_net_word(base, clock_pins[name])}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for cell in edit["cells"]:
        for pin, reference in cell["pins"].items():
            lines.append(f"  {{{cell['name']} {pin} {tcl_reference(base, reference, drives)}}}")
    for name, pin, reference in edit["flop_pins"]:
        lines.append(f"  {{{tcl_word(name)} {pin} {tcl_reference(base, reference, drives)}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for load, reference in edit["rewires"]:
        if load[0] == "port":
            stop(f"output port {load[1]} would change, which the ECO may not do")
        lines.append(f"  {{{tcl_word(load[1])} {load[2]} {tcl_reference(base, reference, drives)}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
def flatten(netlist, libs, work, label):
    out = os.path.join(work, f"{label}_flat.json")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_verilog {netlist}", "hierarchy -top umq_bank", "setattr -mod -unset keep_hierarchy *",
               "flatten -separator /", f"write_json {out}"]
    script_path = os.path.join(work, f"{label}_flat.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    if not os.path.isfile(netlist):
        stop(f"cannot read {netlist}")
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"yosys could not flatten {netlist}: {result.stderr.strip()[-400:]}")
    return out


def check(base_path, eco_path, edited_path, args, functions, work):
    """Every register input and output port of the edited base equals the ECO's."""
    eco = Netlist(flatten(eco_path, args.libs, work, "check_eco"))
    edited = Netlist(flatten(edited_path, args.libs, work, "check_edited"))
    renamed, new_sources, lost = pair_registers(edited, eco, functions, args.width)
    if new_sources:
        stop(f"ECO registers missing from {edited_path}: {' '.join(sorted(new_sources)[:4])}")
    edited.topological()
    endpoints = endpoints_of(edited, eco, renamed, set())
    total = 0
    for seed in args.seeds:
        eco_sim = Simulator(eco, functions, args.width, seed, renamed)
        edited_sim = Simulator(edited, functions, args.width, seed)
        bad = mismatches(endpoints, eco_sim, edited_sim)
        total += len(bad)
        print(f"check seed {seed}: {len(endpoints)} endpoints, {len(bad)} differ"
              + (f", first {bad[0][0]}" if bad else ""))
    if total:
        stop(f"{total} endpoint differences between {edited_path} and {eco_path}")
    print(f"ECO CONES CHECK PASS {len(endpoints)} endpoints over {len(args.seeds)} x {args.width} vectors")


def build_edit(base, eco, eco_sim, base_sim, patches, new_sources, renamed, args, still, divisors,
               banned, banned_cuts):
    builder = Builder(base, eco, eco_sim, base_sim, patches, new_sources, renamed, args.width, args.rare)
    builder.banned = banned
    builder.banned_cuts = banned_cuts
    forms = {}
    for bit, patch in sorted(patches.items(), key=lambda item: (item[1]["round"], item[0])):
        before = len(builder.cells)
        form, cost = builder.patch(bit, patch, divisors, eco_sim.mask)
        forms[form] = forms.get(form, 0) + 1
        patch["form"] = f"{form}, {len(builder.cells) - before} gates"
    builder.round = float("inf")
    rewires = []
    for label, eco_bit, base_bit, load in still:
        rewires.append((rewire_point(base, load), builder.source(eco_bit)))
    flops = []
    flop_pins = []
    clock_pins = {}
    for name in sorted(new_sources):
        cell = eco.cells[name]
        flops.append((name, cell["type"], sorted(cell["outputs"])))
        for pin, bit in sorted(cell["inputs"].items()):
            if pin in CLOCK_PINS:
                driver = eco.driver[bit]
                if driver[0] != "cell":
                    stop(f"clock of {name} comes from a port")
                clock_pins[name] = base.cells[renamed.get(driver[1], driver[1])]["outputs"][driver[2]]
            else:
                flop_pins.append((name, pin, builder.source(bit)))
    edit = {"patches": list(patches), "cells": builder.cells, "flops": flops, "flop_pins": flop_pins,
            "rewires": rewires}
    edit["drives"] = {cell["net"]: builder.driven[cell["net"]] for cell in builder.cells if cell["net"] in builder.driven}
    return builder, edit, forms, rewires, clock_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist, as written from its database")
    parser.add_argument("eco", help="synthesised ECO netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--edit", default="")
    parser.add_argument("--report", default="")
    parser.add_argument("--check", default="", help="edited netlist to compare with the ECO")
    parser.add_argument("--seeds", nargs="+", default=["check1", "check2"])
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--rare", type=int, default=8)
    parser.add_argument("--whole-cones", action="store_true", help="rewire endpoints only, without patch points")
    args = parser.parse_args()

    functions = read_functions(args.libs)
    work = os.path.dirname(os.path.abspath(args.edit or args.check))
    os.makedirs(work, exist_ok=True)
    if args.check:
        check(args.base, args.eco, args.check, args, functions, work)
        return

    base = Netlist(flatten(args.base, args.libs, work, "base"))
    eco = Netlist(flatten(args.eco, args.libs, work, "eco"))
    renamed, new_sources, lost = pair_registers(base, eco, functions, args.width)
    seed = "match"
    base_sim = Simulator(base, functions, args.width, seed)
    eco_sim = Simulator(eco, functions, args.width, seed, renamed)
    endpoints = endpoints_of(base, eco, renamed, new_sources)
    changed = mismatches(endpoints, eco_sim, base_sim)
    log = [f"base cells {len(base.cells)}, eco cells {len(eco.cells)}",
           f"new registers {len(new_sources)}: {' '.join(sorted(new_sources))}",
           f"registers paired by their D value: {len(renamed)}",
           f"base registers without an ECO twin: {' '.join(sorted(lost)) or 'none'}",
           f"endpoints {len(endpoints)}, changed {len(changed)}"]
    tainted = tainted_set(eco, new_sources)
    outside = [endpoint[0] for endpoint in changed if endpoint[1] not in tainted]
    if outside:
        stop(f"{len(outside)} endpoints changed outside the new registers' reach, first {outside[0]}")

    patches = {}
    if not args.whole_cones:
        patches = choose_patches(base, eco, functions, args.width, seed, renamed, new_sources, endpoints,
                                 eco_sim, base_sim, args.rare, log)

    # Endpoints that the patch points leave wrong take a copy of their cone
    overrides = {b: patch["value"] for b, patch in patches.items()}
    patched_sim = Simulator(base, functions, args.width, seed, overrides=overrides)
    still = mismatches(endpoints, eco_sim, patched_sim)
    divisors = {}
    for bit in sorted(tainted, key=str):
        if isinstance(bit, int) and eco.gate_of(bit) is not None:
            divisors.setdefault(eco_sim.value(bit), bit)
    banned = set()
    banned_cuts = set()
    confirm_sims = [(Simulator(eco, functions, args.width, f"{seed}:build{index}", renamed),
                     Simulator(base, functions, args.width, f"{seed}:build{index}")) for index in range(8)]
    for attempt in range(30):
        builder, edit, forms, rewires, clock_pins = build_edit(
            base, eco, eco_sim, base_sim, patches, new_sources, renamed, args, still, divisors, banned, banned_cuts)
        edited = apply_edit(base, edit)
        edited.topological()

        # A relation or a cut that held on the matching vectors alone is
        # dropped, lowest patch round first, and the edit is built again.
        false_cuts = {bit for bit, reference in builder.net_of.items()
                      if reference[0] == "base" and bit not in tainted
                      and any(base_check.value(reference[1]) != eco_check.value(bit) for eco_check, base_check in confirm_sims)}
        wrong = []
        for eco_check, _ in confirm_sims:
            edited_check = Simulator(edited, functions, args.width, eco_check.seed)
            for bit, patch in patches.items():
                twin, inverted = patch["twin"]
                if edited_check.value(bit) != eco_check.value(twin) ^ (eco_check.mask if inverted else 0):
                    wrong.append((patch["round"], bit))
        if not false_cuts and not wrong:
            break
        banned_cuts |= false_cuts
        if wrong and not false_cuts:
            lowest = min(round_index for round_index, _ in wrong)
            banned |= {patches[bit]["choice"] for round_index, bit in wrong if round_index == lowest}
        log.append(f"build {attempt}: {len(false_cuts)} cuts and {len(wrong)} patch points fail on new vectors")
    drives = builder.driven

    # Simulation of the edit before it goes near the database
    wrong = []
    for check_seed in ("edit0", "edit1", "edit2", "edit3"):
        eco_check = Simulator(eco, functions, args.width, check_seed, renamed)
        edited_check = Simulator(edited, functions, args.width, check_seed)
        wrong += mismatches(endpoints, eco_check, edited_check)
        for name in new_sources:
            for pin, bit in eco.cells[name]["inputs"].items():
                if pin not in CLOCK_PINS and eco_check.value(bit) != edited_check.value(edited.cells[name]["inputs"][pin]):
                    wrong.append((f"{name} {pin}",))

    kinds = {}
    for cell in builder.cells:
        kinds[function_of(cell["type"])] = kinds.get(function_of(cell["type"]), 0) + 1
    log += [f"patch points {len(patches)}: " + ", ".join(f"{count} {form}" for form, count in sorted(forms.items())),
            f"endpoints rewired {len(rewires)}",
            f"gates added {len(builder.cells)}: " + " ".join(f"{k} {v}" for k, v in sorted(kinds.items())),
            f"edited netlist against the ECO on 4 x {args.width} fresh vectors: {len(wrong)} endpoint differences"]
    log += [f"  patch {base.driver[bit][1]} {base.driver[bit][2]} ({patch['form']})" for bit, patch in patches.items()]
    log += [f"  rewire {load[1]} {load[2]}" for load, _ in rewires]
    log += [f"  differs {item[0]}" for item in wrong[:20]]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(log) + "\n")
    print("\n".join(line for line in log if not line.startswith("  ")))
    if wrong:
        stop(f"the edit leaves {len(wrong)} endpoints different, first {wrong[0][0]}")
    write_edit(args.edit, base, edit, clock_pins)


if __name__ == "__main__":
    main()
