#!/usr/bin/env python3
"""Metal-only patch of a routed netlist onto its spare cells."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile

import eco_cone
from eco_cone import (MASK, WIDTH, Design, is_constant, constant_value, read_liberty, read_locations,
                      register_key, distance)

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"__s?df|__s?edf")
ALL = MASK
DEBUG = os.environ.get('ECO_DEBUG')


def log(text):
    print(f"eco_spare: {text}", flush=True)


# Boundary values: random patterns, with the first slots taken by
# counterexamples from the solver
class Patterns:
    def __init__(self):
        self.fixed = []
        self.random_seed = eco_cone.seed_value

    def seed(self, key):
        value = self.random_seed(key)
        for slot, assignment in enumerate(self.fixed):
            if key in assignment:
                bit = 1 << slot
                value = (value | bit) if assignment[key] else (value & ~bit)
        return value & MASK

    def add(self, assignment):
        if len(self.fixed) < WIDTH // 2:
            self.fixed.append(assignment)


PATTERNS = Patterns()
eco_cone.seed_value = PATTERNS.seed


# Truth tables of the cells, as rows over their inputs
def cell_table(library, cell_name, pin):
    cell = library[cell_name]
    table = cell.setdefault("tables", {})
    if pin not in table:
        count = len(cell["inputs"])
        rows = 1 << count
        row_mask = (1 << rows) - 1
        values = []
        for index in range(count):
            word = 0
            for row in range(rows):
                if row >> index & 1:
                    word |= 1 << row
            values.append(word)
        function = eco_cone.compile_function(cell["outputs"][pin], cell["inputs"])
        table[pin] = function(values, M=row_mask) & row_mask
    return table[pin]


# CNF of netlist cones over shared boundary variables
class Cnf:
    def __init__(self, library):
        self.library = library
        self.clauses = []
        self.count = 0
        self.keys = {}
        self.nets = {}
        self.constant = None

    def variable(self):
        self.count += 1
        return self.count

    def true(self):
        if self.constant is None:
            self.constant = self.variable()
            self.clauses.append([self.constant])
        return self.constant

    def key(self, key):
        if key not in self.keys:
            self.keys[key] = self.variable()
        return self.keys[key]

    def net(self, design, net, tag, forced=None):
        """Variable of a net; forced maps nets to variables that replace them."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.nets:
                stack.pop()
                continue
            if forced and current in forced:
                self.nets[(tag, current)] = forced[current]
                stack.pop()
                continue
            if is_constant(current):
                value = self.true()
                self.nets[(tag, current)] = value if constant_value(current) else -value
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                self.nets[(tag, current)] = self.key(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            instance = design.instances[name]
            cell = self.library[instance["cell"]]
            inputs = [instance["pins"].get(input_pin) for input_pin in cell["inputs"]]
            waiting = [item for item in inputs if item is not None and (tag, item) not in self.nets]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            variables = [self.nets[(tag, item)] if item is not None else -self.true() for item in inputs]
            output = self.variable()
            table = cell_table(self.library, instance["cell"], pin)
            for row in range(1 << len(variables)):
                clause = [-variable if row >> index & 1 else variable for index, variable in enumerate(variables)]
                clause.append(output if table >> row & 1 else -output)
                self.clauses.append(clause)
            self.nets[(tag, current)] = output
        return self.nets[(tag, net)]

    def xor(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def solve(self, sat_command, assumptions=(), work=None):
        """Model as {key: value} over boundary keys, or None if unsatisfiable."""
        handle, path = tempfile.mkstemp(suffix=".cnf", dir=work)
        with os.fdopen(handle, "w") as out:
            out.write(f"p cnf {self.count} {len(self.clauses) + len(assumptions)}\n")
            for clause in self.clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
            for literal in assumptions:
                out.write(f"{literal} 0\n")
        proof = path[:-4] + ".lrat"
        result = subprocess.run(sat_command + [path, proof], capture_output=True, text=True)
        os.unlink(path)
        if os.path.exists(proof):
            os.unlink(proof)
        if result.returncode == 20:
            return None
        if result.returncode != 10:
            raise RuntimeError(f"solver ended with {result.returncode}: {result.stdout[-300:]} {result.stderr[-300:]}")
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(word) for word in line.split()[1:] if word != "0")
        return {key: (variable in values) for key, variable in self.keys.items()}


def registers(design):
    return {register_key(name): name for name, instance in design.instances.items()
            if REGISTER.search(instance["cell"])}


def resimulate(design):
    design.signature = {}
    design.support = {}
    design.simulate()


# Sinks of both netlists: register inputs, macro inputs and output ports
def sinks(old, new, library):
    old_registers = registers(old)
    new_registers = registers(new)
    found = []
    for key, new_name in sorted(new_registers.items()):
        if key not in old_registers:
            continue
        old_name = old_registers[key]
        for pin, new_net in sorted(new.instances[new_name]["pins"].items()):
            if pin in ("CLK", "Q", "Q_N"):
                continue
            old_net = old.instances[old_name]["pins"].get(pin)
            if old_net is None:
                raise ValueError(f"{old_name} has no pin {pin}")
            found.append({"sink": f"{old_name}/{pin}", "register": key, "old": old_net, "new": new_net})
    for name, instance in sorted(new.instances.items()):
        cell = library[instance["cell"]]
        if name in new_registers.values() or not cell["sequential"]:
            continue
        for pin, new_net in sorted(instance["pins"].items()):
            if pin.split("[")[0] not in cell["inputs"] or "clk" in pin.lower():
                continue
            old_net = old.instances[name]["pins"].get(pin)
            if old_net is not None:
                found.append({"sink": f"{name}/{pin}", "register": None, "old": old_net, "new": new_net})
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out") and port in old.signature:
            found.append({"sink": port, "register": None, "old": port, "new": port})
    return found


# Sinks whose function differs, with counterexamples from the solver: up
# to a dozen for each, pushed apart by random assumptions on their support
def compare(old, new, library, found, suspect, sat_command, work, examples=12):
    differing = []
    checked = 0
    chooser = random.Random(1)
    for item in found:
        known = old.signature.get(item["old"]) != new.signature.get(item["new"])
        if not known and not suspect(item):
            continue
        checked += 1
        cnf = Cnf(library)
        difference = cnf.xor(cnf.net(old, item["old"], "o"), cnf.net(new, item["new"], "n"))
        model = cnf.solve(sat_command, [difference], work)
        if model is None:
            if known:
                raise RuntimeError(f"{item['sink']} differs by the patterns but not by the solver")
            continue
        PATTERNS.add(model)
        differing.append(item)
        keys = sorted(cnf.keys)
        for _ in range(examples - 1):
            chosen = chooser.sample(keys, min(len(keys), 6))
            assumptions = [cnf.keys[key] * chooser.choice((1, -1)) for key in chosen]
            model = cnf.solve(sat_command, [difference] + assumptions, work)
            if model is not None:
                PATTERNS.add(model)
    log(f"{len(found)} sinks, {checked} put to the solver, {len(differing)} differ")
    return differing


# Patterns that move every net of the cones that matter: a net that no
# pattern has toggled gets one from the solver, if it can toggle at all
def toggle_patterns(designs, library, roots, depth, sat_command, work):
    added = 0
    fixed_nets = 0
    for design, nets in zip(designs, roots):
        cone = set()
        for net in nets:
            cone.update(fan_in(design, net, depth, library))
        for net in sorted(cone):
            signature = design.signature.get(net)
            if signature is None or is_constant(net) or design.source_key(net) is not None:
                continue
            if signature not in (0, MASK):
                continue
            cnf = Cnf(library)
            variable = cnf.net(design, net, "d")
            model = cnf.solve(sat_command, [-variable if signature else variable], work)
            if model is None:
                fixed_nets += 1
                continue
            PATTERNS.add(model)
            added += 1
            if added % 64 == 0:
                for each in designs:
                    resimulate(each)
        for each in designs:
            resimulate(each)
    log(f"{added} patterns from the solver move nets that random patterns left still; {fixed_nets} nets are constant")
    return added


# Nets of the clock trees, from every clock pin back through single-input cells
def clock_nets(design, library):
    found = set()
    work = [net for net, loads in design.loads.items() if any(pin in ("CLK", "GATE") for _, pin in loads)]
    while work:
        net = work.pop()
        if net in found:
            continue
        found.add(net)
        if net in design.driver:
            name, _ = design.driver[net]
            instance = design.instances[name]
            cell = library[instance["cell"]]
            if not cell["sequential"] and len(cell["inputs"]) == 1 and cell["inputs"][0] in instance["pins"]:
                work.append(instance["pins"][cell["inputs"][0]])
    return found


def popcount(value):
    return bin(value).count("1")


# Nets behind a net, to a depth of gates
def fan_in(design, net, depth, library):
    found = {}
    frontier = [net]
    for level in range(depth + 1):
        following = []
        for current in frontier:
            if current in found or is_constant(current):
                continue
            found[current] = level
            if design.source_key(current) is not None or current not in design.driver:
                continue
            name, _ = design.driver[current]
            instance = design.instances[name]
            for pin in library[instance["cell"]]["inputs"]:
                if pin in instance["pins"]:
                    following.append(instance["pins"][pin])
        frontier = following
    return found


class Forward:
    """The combinational cone ahead of some nets of the old netlist."""

    def __init__(self, design, library, roots):
        self.design = design
        self.library = library
        self.roots = list(roots)
        self.sinks = []
        self.touches_clock = False
        cone = set()
        stack = list(self.roots)
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            if design.ports.get(current) == "output":
                self.sinks.append((current, None))
            for name, pin in design.loads.get(current, []):
                instance = design.instances[name]
                cell = library[instance["cell"]]
                if cell["sequential"] or all(function is None for function in cell["outputs"].values()):
                    if pin in ("CLK", "GATE", "GCLK", "clk0", "clk1"):
                        self.touches_clock = True
                    self.sinks.append((name, pin))
                    continue
                for output in cell["outputs"]:
                    if output in instance["pins"]:
                        stack.append(instance["pins"][output])
        self.sinks = sorted(set(self.sinks), key=lambda sink: (sink[0], sink[1] or ""))
        depth = {}
        for net in sorted(cone):
            self.level(net, cone, depth)
        self.order = sorted(cone - set(self.roots), key=lambda net: (depth[net], net))
        self.cone = cone

    def level(self, net, cone, depth):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            if current in self.roots or current not in self.design.driver:
                depth[current] = 0
                stack.pop()
                continue
            name, _ = self.design.driver[current]
            instance = self.design.instances[name]
            inputs = [instance["pins"].get(pin) for pin in self.library[instance["cell"]]["inputs"]]
            inputs = [item for item in inputs if item in cone]
            waiting = [item for item in inputs if item not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max([depth[item] for item in inputs], default=0)
            stack.pop()

    def evaluate(self, forced):
        """Signatures of the cone with its roots forced to the given values."""
        values = dict(zip(self.roots, forced))
        design = self.design
        for net in self.order:
            name, pin = design.driver[net]
            instance = design.instances[name]
            cell = self.library[instance["cell"]]
            function = cell.setdefault("compiled", {}).get(pin)
            if function is None:
                function = eco_cone.compile_function(cell["outputs"][pin], cell["inputs"])
                cell["compiled"][pin] = function
            inputs = []
            for input_pin in cell["inputs"]:
                input_net = instance["pins"].get(input_pin)
                inputs.append(values[input_net] if input_net in values else design.signature.get(input_net, 0))
            values[net] = function(inputs) & MASK
        return values

    def sink_net(self, sink):
        name, pin = sink
        return name if pin is None else self.design.instances[name]["pins"][pin]


# The smallest set of pool signals that decides a function on its care set
def decide(value, care, pool, limit, first=None):
    """Greedy choice; a first signal, if given, is taken before the rest."""

    def conflict(parts):
        return sum(popcount(part & value) * popcount(part & ~value & MASK) for part in parts)

    def split(groups, signature):
        # groups that hold one value alone can no longer conflict
        parts = []
        for group in groups:
            for part in (group & signature, group & ~signature & MASK):
                if part & value and part & ~value & MASK:
                    parts.append(part)
        return parts

    starts = [None] + ([first] if first else [])
    results = []
    for start in starts:
        chosen = []
        groups = [care] if care & value and care & ~value & MASK else []
        if start is not None:
            chosen.append(start[0])
            groups = split(groups, start[1])
        current = conflict(groups)
        while current and len(chosen) < limit:
            best = None
            for name, signature in pool:
                if name in chosen:
                    continue
                parts = split(groups, signature)
                score = conflict(parts)
                if best is None or score < best[0]:
                    best = (score, name, parts)
            if best is None or best[0] >= current:
                break
            current, name, groups = best
            chosen.append(name)
        if current == 0:
            results.append(chosen)
    return min(results, key=len) if results else None


def determined(value, care, signatures):
    groups = [care]
    for signature in signatures:
        parts = []
        for group in groups:
            for part in (group & signature, group & ~signature & MASK):
                if part:
                    parts.append(part)
        groups = parts
    return all(not (group & value) or not (group & ~value & MASK) for group in groups)


def eliminate(value, care, reads, keep_first):
    """Drop signals one at a time while the rest still decide the value."""
    chosen = list(reads)
    if not determined(value, care, [signature for _, signature in chosen]):
        return None
    for entry in list(reads)[1 if keep_first else 0:][::-1]:
        trial = [other for other in chosen if other is not entry]
        if determined(value, care, [signature for _, signature in trial]):
            chosen = trial
    return [name for name, _ in chosen]


# A function of the chosen signals as a table over their values, with the
# values that no pattern shows left free
def table_of(value, care, signatures):
    rows = {}
    count = len(signatures)
    for row in range(1 << count):
        part = care
        for index, signature in enumerate(signatures):
            part &= signature if row >> index & 1 else ~signature & MASK
            if not part:
                break
        if part:
            rows[row] = 1 if part & value else 0
    return rows


def table_signature(rows, signatures):
    result = 0
    count = len(signatures)
    for row, bit in rows.items():
        if not bit:
            continue
        part = MASK
        for index, signature in enumerate(signatures):
            part &= signature if row >> index & 1 else ~signature & MASK
        result |= part
    return result


# Points of the old netlist whose new function puts the differing sinks
# right, each as a function of a few signals that the layout already has.
# One point is tried first, then pairs of points that many differing sinks
# share.
class Unbuilt(RuntimeError):
    def __init__(self, sinks):
        super().__init__(f"no point could be built for {', '.join(sinks)}")
        self.sinks = sinks


def rectify(old, new, library, found, added, depth_points, depth_pool, limit, first=()):
    target = {}
    for item in found:
        name, _, pin = item["sink"].rpartition("/")
        key = (name, pin) if name else (item["sink"], None)
        target[key] = item["new"]
    extra = {f"new:{register}": new.signature[net] for register, net in added.items()}
    points = []
    old_sources = {old.source_key(net) for net in old.signature if old.source_key(net) is not None}
    source_net = {}
    for net in old.signature:
        key = old.source_key(net)
        if key is not None and key not in source_net:
            source_net[key] = net
    boundary_index = old.boundary_index
    tree_nets = clock_nets(old, library)
    tie_nets = [net for net in old.signature if re.fullmatch(r"spare_\w+_(low|high)", net)]

    def judge(roots):
        # Sinks that are right must stay right. Each pattern takes the
        # values that also put every wrong sink right, else the old values,
        # else any that keep the right ones; a wrong sink counts as put
        # right if it is right under every pattern's values.
        forward = Forward(old, library, roots)
        if forward.touches_clock or len(forward.order) > 20000:
            return None
        wrong = [sink for sink in forward.sinks if sink in target and
                 old.signature[forward.sink_net(sink)] != new.signature[target[sink]]]
        if not wrong:
            return None
        keep = []
        mend = []
        for combo in range(1 << len(roots)):
            values = forward.evaluate([MASK if combo >> index & 1 else 0 for index in range(len(roots))])
            right = MASK
            fixes = []
            for sink in forward.sinks:
                sink_net = forward.sink_net(sink)
                wanted = new.signature[target[sink]] if sink in target else old.signature[sink_net]
                match = ~(values.get(sink_net, old.signature[sink_net]) ^ wanted) & MASK
                if sink in wrong:
                    fixes.append(match)
                else:
                    right &= match
            keep.append(right)
            mend.append(fixes)
        old_values = [old.signature[root] for root in roots]
        take = [0] * len(keep)
        remaining = MASK
        passes = []
        # a root that is itself a wrong sink's net takes that sink's new value
        if len(roots) == 1:
            for sink in wrong:
                if forward.sink_net(sink) == roots[0]:
                    value = new.signature[target[sink]]
                    passes += [(1, keep[1] & value), (0, keep[0] & ~value & MASK)]
                    break
        for combo in range(len(keep)):
            every = keep[combo]
            for match in mend[combo]:
                every &= match
            passes.append((combo, every))
        order = sorted(range(len(wrong)), key=lambda position: forward.sink_net(wrong[position]) not in roots)
        for position in order:
            for combo in range(len(keep)):
                passes.append((combo, keep[combo] & mend[combo][position]))
        for combo in range(len(keep)):
            same = keep[combo]
            for index in range(len(roots)):
                same &= old_values[index] if combo >> index & 1 else ~old_values[index] & MASK
            passes.append((combo, same))
        passes += [(combo, keep[combo]) for combo in range(len(keep))]
        for combo, allowed in passes:
            part = allowed & remaining
            take[combo] |= part
            remaining &= ~part
        if remaining:
            return None
        fixed = 0
        for position in range(len(wrong)):
            if all(not (take[combo] & ~mend[combo][position] & MASK) for combo in range(len(keep))):
                fixed += 1
        if fixed == 0:
            return None
        return forward, take, fixed

    def judge_pins(reach, differing):
        best = None
        forwards = {}
        local = set()
        for item in differing:
            local.update(fan_in(old, item["old"], depth_pool, library))
        local.update(tie_nets)
        sources = [(net, old.signature[net]) for net in sorted(local)
                   if not is_constant(net) and net not in tree_nets and net in old.signature]
        for output in sorted(reach, key=lambda net: (-len(reach[net]), net)):
            name, out_pin = old.driver[output]
            instance = old.instances[name]
            cell = library[instance["cell"]]
            if cell["sequential"] or len(cell["outputs"]) != 1:
                continue
            if output not in forwards:
                forwards[output] = Forward(old, library, [output])
            forward = forwards[output]
            if forward.touches_clock or len(forward.order) > 20000:
                continue
            function = cell.setdefault("compiled", {}).get(out_pin)
            if function is None:
                function = eco_cone.compile_function(cell["outputs"][out_pin], cell["inputs"])
                cell["compiled"][out_pin] = function
            inputs = [old.signature.get(instance["pins"].get(pin), 0) for pin in cell["inputs"]]
            current = [sink for sink in forward.sinks if not (sink in target and
                       old.signature[forward.sink_net(sink)] != new.signature[target[sink]])]
            wrong = [sink for sink in forward.sinks if sink not in current]
            if not wrong:
                continue
            for index, pin in enumerate(cell["inputs"]):
                keep = []
                fix = []
                for forced in (0, MASK):
                    trial = list(inputs)
                    trial[index] = forced
                    values = forward.evaluate([function(trial) & MASK])
                    right = MASK
                    for sink in current:
                        sink_net = forward.sink_net(sink)
                        wanted = new.signature[target[sink]] if sink in target else old.signature[sink_net]
                        right &= ~(values.get(sink_net, old.signature[sink_net]) ^ wanted) & MASK
                    keep.append(right)
                    fix.append([~(values.get(forward.sink_net(sink), 0) ^ new.signature[target[sink]]) & MASK
                                for sink in wrong])
                if (keep[0] | keep[1]) != MASK:
                    continue
                for net, signature in sources:
                    if net in forward.cone:
                        continue
                    for invert in (False, True):
                        value = ~signature & MASK if invert else signature
                        if (value & ~keep[1]) | (~value & ~keep[0] & MASK):
                            continue
                        fixed = sum(1 for first, second in zip(fix[0], fix[1])
                                    if not ((value & ~second) | (~value & ~first & MASK)))
                        cost = 1 if invert else 0
                        if fixed and (best is None or (fixed, -cost) > (best[0], -best[1])):
                            trial = list(inputs)
                            trial[index] = value
                            best = (fixed, cost, name, pin, net, invert, forward, function(trial) & MASK)
        return best

    def build(forward, combos, differing, roots=None, wanted=None):
        # each pattern takes the old values where they serve, else the
        # first combination that does
        roots = roots or forward.roots
        old_combo = [old.signature[root] for root in forward.roots]
        chosen = list(wanted) if wanted else [0] * len(roots)
        remaining = 0 if wanted else MASK
        combos = [] if wanted else combos
        for combo, right in enumerate(combos):
            match = MASK
            for index in range(len(roots)):
                match &= old_combo[index] if combo >> index & 1 else ~old_combo[index] & MASK
            take = match & right & remaining
            remaining &= ~take
            for index in range(len(roots)):
                if combo >> index & 1:
                    chosen[index] |= take
        for combo, right in enumerate(combos):
            take = right & remaining
            remaining &= ~take
            for index in range(len(roots)):
                if combo >> index & 1:
                    chosen[index] |= take
        result = []
        pool_nets = set()
        matched_names = set()
        for item in differing:
            if "old" in item:
                pool_nets.update(fan_in(old, item["old"], depth_pool, library))
            for net in fan_in(new, item["new"], depth_pool, library):
                for match in by_signature_old.get(new.signature.get(net), [])[:2]:
                    pool_nets.add(match)
                    matched_names.add(f"old:{match}")
        for index, root in enumerate(roots):
            wanted = chosen[index]
            options = []
            for invert, signature in ((False, wanted), (True, ~wanted & MASK)):
                for net in by_signature_old.get(signature, []):
                    if net not in forward.cone and net not in tree_nets:
                        options.append((1, {"kind": "table", "inputs": [f"old:{net}"],
                                            "rows": {0: int(invert), 1: int(not invert)}}))
                        break
            for invert, signature in ((False, wanted), (True, ~wanted & MASK)):
                for net in by_signature_new.get(signature, [])[:8]:
                    cells = rebuild(net, forward.cone)
                    if cells is not None:
                        options.append((len(cells) + invert, {"kind": "new", "source": net, "invert": invert,
                                                              "cells": cells}))
            nets = set(pool_nets)
            if root is not None:
                nets.update(fan_in(old, root, depth_pool, library))
            pool = [(f"old:{root}", old.signature[root])] if root is not None else []
            pool += [(f"old:{net}", old.signature[net]) for net in sorted(nets)
                     if net not in forward.cone and not is_constant(net) and net in old.signature
                     and old.signature[net] and ~old.signature[net] & MASK]
            pool += sorted(extra.items())
            primary = [entry for entry in pool if entry[0] in matched_names or entry[0] == f"old:{root}"
                       or entry[0].startswith("new:")]
            inputs = decide(wanted, MASK, primary, limit, first=primary[0] if root is not None else None)
            if inputs is None:
                inputs = decide(wanted, MASK, pool, limit, first=pool[0] if root is not None else None)
            # the same from the registers and ports that the function reads,
            # dropping what it does not need
            support = 0
            own = [item for item in differing if item.get("old") == root]
            for item in own or differing:
                name, _, pin = item["sink"].rpartition("/")
                sink = (name, pin) if name else (item["sink"], None)
                if "old" not in item or sink in forward.sinks:
                    support |= new.support.get(item["new"], 0)
            reads = [(f"old:{root}", old.signature[root])] if root is not None else []
            for key in eco_cone.support_keys(support, boundary_index):
                if key in source_net:
                    reads.append((f"old:{source_net[key]}", old.signature[source_net[key]]))
                elif key.startswith("reg:") and f"new:{key.split(':')[1]}" in extra:
                    reads.append((f"new:{key.split(':')[1]}", extra[f"new:{key.split(':')[1]}"]))
            if len(reads) <= 28:
                reduced = eliminate(wanted, MASK, reads, keep_first=root is not None)
                if reduced is not None and (inputs is None or len(reduced) < len(inputs)):
                    inputs = reduced
                    pool = pool + [entry for entry in reads if entry not in pool]
            if inputs is not None:
                lookup = dict(pool)
                signatures = [lookup[name] for name in inputs]
                rows = table_of(wanted, MASK, signatures)
                options.append((max(1, len(inputs) - 1), {"kind": "table", "inputs": inputs, "rows": rows}))
            if not options:
                if DEBUG:
                    log(f"    {root}: nothing builds it; ones {popcount(wanted)}")
                return None
            cost, option = min(options, key=lambda entry: entry[0])
            option.update({"net": root, "cost": cost, "signature": wanted})
            result.append(option)
        return result

    def implement_registers():
        parts = []
        for register, net in sorted(added.items()):
            name = next(name for name, instance in new.instances.items()
                        if register_key(name) == register)
            data = new.instances[name]["pins"]["D"]
            item = {"sink": f"{name}/D", "new": data}
            forward = Forward(old, library, [])
            built = build(forward, [MASK], [item], roots=[None], wanted=[new.signature[data]])
            if built is None:
                raise RuntimeError(f"no patch builds the data of {register}")
            built[0]["register"] = register
            built[0]["net"] = None
            parts += built
        return parts

    # sinks whose nets feed the cones of other differing sinks go first, so
    # that those are built on their new values
    differing = [item for item in found if old.signature[item["old"]] != new.signature[item["new"]]]
    if not first:
        feeding = set()
        for item in differing:
            cone = fan_in(old, item["old"], depth_points, library)
            for other in differing:
                if other is not item and other["old"] in cone:
                    feeding.add(other["sink"])
        first = sorted(feeding)
        if first:
            log(f"first: {', '.join(first)}")

    while True:
        differing = [item for item in found if old.signature[item["old"]] != new.signature[item["new"]]]
        by_signature_old = {}
        for net, signature in old.signature.items():
            if not is_constant(net):
                by_signature_old.setdefault(signature, []).append(net)
        by_signature_new = {}
        for item in differing:
            for net in fan_in(new, item["new"], depth_pool, library):
                if not is_constant(net):
                    by_signature_new.setdefault(new.signature[net], []).append(net)

        def rebuild(net, cone):
            # gates of the new netlist between the net and signals that the
            # layout holds outside the cone
            cells = []
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if is_constant(current):
                    continue
                key = new.source_key(current)
                if key is not None and current == net:
                    return None
                if key is not None:
                    if key.startswith("reg:") and f"new:{key.split(':')[1]}" in extra:
                        continue
                    if key not in old_sources:
                        return None
                    continue
                if current != net and any(candidate not in cone for candidate in
                                          by_signature_old.get(new.signature[current], [])):
                    continue
                name, _ = new.driver[current]
                cells.append(name)
                if len(cells) > 40:
                    return None
                instance = new.instances[name]
                for pin in library[instance["cell"]]["inputs"]:
                    if pin in instance["pins"]:
                        stack.append(instance["pins"][pin])
            return cells

        if not differing:
            by_signature_new = {}
            for register, net in added.items():
                name = next(name for name in new.instances if register_key(name) == register)
                for cone_net in fan_in(new, new.instances[name]["pins"]["D"], depth_pool, library):
                    if not is_constant(cone_net):
                        by_signature_new.setdefault(new.signature[cone_net], []).append(cone_net)
            return points + implement_registers()


        log(f"{len(differing)} sinks differ: {', '.join(item['sink'] for item in differing[:4])}")
        reach = {}
        levels = {}
        for item in differing:
            for net, level in fan_in(old, item["old"], depth_points, library).items():
                if old.source_key(net) is None and net in old.driver:
                    reach.setdefault(net, set()).add(item["sink"])
                    levels[net] = min(level, levels.get(net, level))
        # first, input pins that another net of the layout serves
        pins = judge_pins(reach, differing)
        if pins:
            fixed, cost, gate, pin, source, invert, forward, value = pins
            log(f"point {gate}/{pin}: {fixed} sinks put right by {'the complement of ' if invert else ''}{source}")
            points.append({"kind": "pin", "gate": gate, "pin": pin, "source": source, "invert": invert,
                           "cost": cost, "sinks": fixed})
            for net, signature in forward.evaluate([value]).items():
                old.signature[net] = signature
            continue
        candidates = []
        for net in sorted(reach, key=lambda net: (-len(reach[net]), net)):
            judged = judge([net])
            if judged:
                candidates.append((judged[2], [net], judged))
        shared = [net for net in sorted(reach, key=lambda net: (-len(reach[net]), net)) if len(reach[net]) >= 4][:60]
        best_single = max([entry[0] for entry in candidates], default=0)
        if best_single < max([len(reach[net]) for net in shared], default=0):
            for one in range(len(shared)):
                for second in range(one + 1, len(shared)):
                    judged = judge([shared[one], shared[second]])
                    if judged and judged[2] > best_single:
                        candidates.append((judged[2], [shared[one], shared[second]], judged))
        early = [item["sink"] for item in differing if item["sink"] in first]

        def serves_first(roots):
            return any(reach[net] & set(early) for net in roots)

        candidates.sort(key=lambda entry: (not serves_first(entry[1]), -entry[0], len(entry[1]),
                                           sum(levels[net] for net in entry[1]), entry[1]))
        best = None
        for fixed, roots, (forward, combos, _) in candidates[:30]:
            if best is not None and early and serves_first(best[4]) and not serves_first(roots):
                break
            built = build(forward, combos, differing)
            log(f"  candidate {' '.join(roots)}: {fixed} sinks, "
                f"{'not built' if built is None else [(part['kind'], part['cost']) for part in built]}")
            if built is None:
                continue
            cost = max(1, sum(part["cost"] for part in built))
            if best is None or fixed / cost > best[0]:
                best = (fixed / cost, fixed, forward, built, roots)
            if best[1] == candidates[0][0] and cost <= len(roots):
                break
        if best is None:
            raise Unbuilt([item["sink"] for item in differing])
        _, fixed, forward, built, _ = best
        for part in built:
            log(f"point {part['net']}: {part['kind']} {part.get('source', '')} {part.get('inputs', '')} cost {part['cost']}")
            part["sinks"] = fixed
            points.append(part)
        values = forward.evaluate([part["signature"] for part in built])
        for net, value in values.items():
            old.signature[net] = value


# Sum of products over the inputs of a table, each product grown while it
# covers no row at 0; rows that no pattern shows are free
def cover(rows, count):
    ones = [row for row, bit in rows.items() if bit]
    zeros = [row for row, bit in rows.items() if not bit]
    cubes = []
    for row in ones:
        if any(all((row >> index & 1) == value for index, value in cube.items()) for cube in cubes):
            continue
        cube = {index: row >> index & 1 for index in range(count)}
        for index in range(count):
            trial = {key: value for key, value in cube.items() if key != index}
            if not any(all((zero >> key & 1) == value for key, value in trial.items()) for zero in zeros):
                cube = trial
        cubes.append(cube)
    return cubes


def verilog_expression(function, names):
    text = function
    for pin in sorted(names, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(pin)}\b", names[pin], text)
    return text.replace("!", "~").replace("+", "|").replace("*", "&")


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# The patch as one module whose inputs are nets of the layout and whose
# outputs are the new functions of the points and new registers' data
def patch_module(points, new, library, path):
    inputs = {}
    outputs = []
    body = []

    def port(name):
        if name not in inputs:
            inputs[name] = f"i{len(inputs)}"
        return inputs[name]

    for index, point in enumerate(points):
        if point["kind"] == "pin":
            continue
        output = f"o{index}"
        outputs.append(output)
        point["port"] = output
        if point["kind"] == "expr":
            names = [port(name) for name in point["inputs"]]
            body.append(f"  assign {output} = {point['expr'].format(*names)};")
        elif point["kind"] == "table":
            names = [port(name) for name in point["inputs"]]
            cubes = cover(point["rows"], len(names))
            terms = []
            for cube in cubes:
                literals = [names[key] if value else f"~{names[key]}" for key, value in sorted(cube.items())]
                terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            body.append(f"  assign {output} = {' | '.join(terms) if terms else chr(49) + chr(39) + 'b0'};")
        else:
            local = {}
            for cell_name in reversed(point["cells"]):
                instance = new.instances[cell_name]
                cell = library[instance["cell"]]
                for out_pin, function in cell["outputs"].items():
                    if out_pin not in instance["pins"]:
                        continue
                    names = {}
                    for pin in cell["inputs"]:
                        net = instance["pins"].get(pin)
                        if net in local:
                            names[pin] = local[net]
                        elif is_constant(net):
                            names[pin] = "1'b1" if constant_value(net) else "1'b0"
                        else:
                            names[pin] = port(f"match:{net}")
                    wire = f"w{index}_{len(local)}"
                    local[instance["pins"][out_pin]] = wire
                    body.insert(len(body), f"  wire {wire};")
                    body.append(f"  assign {wire} = {verilog_expression(function, names)};")
            result = local[point["source"]]
            body.append(f"  assign {output} = {'~' if point['invert'] else ''}{result};")
    lines = [f"module eco_patch ({', '.join(list(inputs.values()) + outputs)});"]
    lines += [f"  input {name};" for name in inputs.values()]
    lines += [f"  output {name};" for name in outputs]
    lines += body + ["endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {value: key for key, value in inputs.items()}


def read_components(def_path):
    masters = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(sky130\S+)\s+\+\s+(?:PLACED|FIXED)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def write_netlist(design, path):
    nets = set(design.driver) | set(design.loads)

    def identifier(name):
        if name in design.ports and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
            return name
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "

    with open(path, "w") as out:
        ports = sorted(design.ports)
        bases = []
        for port in ports:
            base = port.split("[")[0]
            if base not in bases:
                bases.append(base)
        out.write(f"module kcal ({', '.join(identifier(base) for base in bases)});\n")
        widths = {}
        for port in ports:
            base = port.split("[")[0]
            bit = re.search(r"\[(\d+)\]$", port)
            widths.setdefault(base, []).append(int(bit.group(1)) if bit else None)
        for base in bases:
            bits = widths[base]
            direction = design.ports[base if None in bits else f"{base}[{bits[0]}]"]
            span = "" if None in bits else f"[{max(bits)}:{min(bits)}] "
            out.write(f"  {direction} {span}{identifier(base)};\n")
        for net in sorted(nets):
            if net not in design.ports and not is_constant(net):
                out.write(f"  wire {identifier(net)};\n")
        for name, instance in design.instances.items():
            pins = ", ".join(f".{pin}({net if is_constant(net) else identifier(net)})"
                             for pin, net in instance["pins"].items())
            out.write(f"  {instance['cell']} {identifier(name)} ({pins});\n")
        for left, right in sorted(design.alias.items()):
            out.write(f"  assign {identifier(left)} = {right if is_constant(right) else identifier(right)};\n")
        out.write("endmodule\n")


class Patched:
    """The old netlist with the patch's cells and connections."""

    def __init__(self, old, library, boundary_index):
        self.ports = dict(old.ports)
        self.instances = {name: {"cell": instance["cell"], "pins": dict(instance["pins"])}
                          for name, instance in old.instances.items()}
        self.alias = dict(old.alias)
        self.library = library
        self.boundary_index = boundary_index
        self.name = "patched"

    def design(self):
        design = Design.__new__(Design)
        design.name = self.name
        design.ports = self.ports
        design.instances = self.instances
        design.alias = self.alias
        design.library = self.library
        design.boundary_index = self.boundary_index
        design.driver = {}
        design.loads = {}
        for name, instance in self.instances.items():
            cell = self.library[instance["cell"]]
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in cell["outputs"]:
                    if net in design.driver:
                        raise ValueError(f"patched: net {net} has two drivers")
                    design.driver[net] = (name, pin)
                else:
                    design.loads.setdefault(net, []).append((name, pin))
        design.signature = {}
        design.support = {}
        design.simulate()
        return design


def apply_patch(old, new, library, boundary_index, points, mapped, port_names, matches, registers_new):
    """The patched netlist, with temporary names for the patch's cells."""
    patched = Patched(old, library, boundary_index)
    instances = patched.instances
    replaced = [point["net"] for point in points if point["kind"] != "pin" and point["net"]]
    order = {point["net"]: index for index, point in enumerate(points) if point["kind"] != "pin" and point["net"]}
    edits = {"connect": [], "disconnect": [], "new_nets": [], "cells": [], "flops": []}
    originals = {}

    def original(net):
        if net not in originals:
            name, pin = old.driver[net]
            originals[net] = f"eco2_{len(originals)}_was"
            instances[name]["pins"][pin] = originals[net]
            edits["connect"].append((name, pin, originals[net]))
            edits["new_nets"].append(originals[net])
        return originals[net]

    flop_nets = {}
    for register in registers_new:
        flop_nets[register] = f"eco2_{register.split('.')[-1]}"
        edits["new_nets"].append(flop_nets[register])

    def source(name, index):
        kind, _, net = name.partition(":")
        if kind == "new":
            return flop_nets[net]
        if kind == "match":
            return matches[net]
        if net in order and order[net] >= index:
            return original(net)
        return net

    # the mapped cells, with their nets renamed into the layout
    internal = {}
    outputs_of = {}
    for index, point in enumerate(points):
        if point["kind"] != "pin":
            outputs_of[point["port"]] = (index, point)
    count = 0
    for name, instance in sorted(mapped["instances"].items()):
        cell = library[instance["cell"]]
        pins = {}
        for pin, net in instance["pins"].items():
            if net in port_names:
                index = min(point_index for point_index, _ in outputs_of.values())
                users = [point_index for point_index, point in outputs_of.values()]
                pins[pin] = ("input", net)
            elif net in outputs_of:
                pins[pin] = ("output", net)
            elif is_constant(net):
                pins[pin] = ("constant", net)
            else:
                if net not in internal:
                    internal[net] = f"eco2_net_{len(internal)}"
                    edits["new_nets"].append(internal[net])
                pins[pin] = ("internal", internal[net])
        count += 1
        edits["cells"].append({"name": f"eco2_cell_{count}", "master": instance["cell"], "pins": pins})

    # an input that names a point's net takes the net's original driver if
    # that point or a later one reads it, since each point was built on the
    # values before it
    readers = {}
    for index, point in enumerate(points):
        for name in point.get("inputs", []):
            readers.setdefault(name, []).append(index)
    for name in port_names.values():
        kind_name, _, old_net = name.partition(":")
        if kind_name == "old" and old_net in order and any(
                order[old_net] >= index for index in readers.get(name, [])):
            original(old_net)
    for cell in edits["cells"]:
        resolved = {}
        for pin, (kind, net) in cell["pins"].items():
            if kind == "input":
                name = port_names[net]
                kind_name, _, old_net = name.partition(":")
                if kind_name == "old" and old_net in order and any(
                        order[old_net] >= index for index in readers.get(name, [])):
                    resolved[pin] = original(old_net)
                else:
                    resolved[pin] = source(name, len(points))
            elif kind == "output":
                index, point = outputs_of[net]
                if point.get("register"):
                    resolved[pin] = f"eco2_{point['register'].split('.')[-1]}_d"
                    if resolved[pin] not in edits["new_nets"]:
                        edits["new_nets"].append(resolved[pin])
                else:
                    target = point["net"]
                    driver = old.driver[target]
                    if target not in originals:
                        instances[driver[0]]["pins"].pop(driver[1])
                        edits["disconnect"].append(driver)
                    resolved[pin] = target
            elif kind == "constant":
                resolved[pin] = net
            else:
                resolved[pin] = net
        cell["resolved"] = resolved
        instances[cell["name"]] = {"cell": cell["master"], "pins": dict(resolved)}

    # pins that another net serves, through an inverter where the point says
    for point in points:
        if point["kind"] != "pin":
            continue
        net = {"const0": "1'b0", "const1": "1'b1"}.get(point["source"], point["source"])
        if point["invert"]:
            count += 1
            output = f"eco2_net_{len(internal)}"
            internal[output] = output
            edits["new_nets"].append(output)
            name = f"eco2_cell_{count}"
            edits["cells"].append({"name": name, "master": "sky130_fd_sc_hd__inv_2",
                                   "resolved": {"A": net, "Y": output}})
            instances[name] = {"cell": "sky130_fd_sc_hd__inv_2", "pins": {"A": net, "Y": output}}
            net = output
        instances[point["gate"]]["pins"][point["pin"]] = net
        edits["connect"].append((point["gate"], point["pin"], net))

    # the new registers, with the reset of the nearest register of theirs
    for register in registers_new:
        name = next(name for name in new.instances if register_key(name) == register)
        instance = new.instances[name]
        reset = matches[instance["pins"]["RESET_B"]]
        pins = {"CLK": "eco2_clock", "D": f"eco2_{register.split('.')[-1]}_d", "RESET_B": reset,
                "Q": flop_nets[register]}
        edits["flops"].append({"name": name, "register": register, "master": "sky130_fd_sc_hd__dfrtp_1",
                               "resolved": pins, "reset_key": instance["pins"]["RESET_B"]})
        instances[name] = {"cell": "sky130_fd_sc_hd__dfrtp_1", "pins": dict(pins)}
    return patched, edits


def spare_inventory(def_path, prefix):
    masters = read_components(def_path)
    locations, _ = read_locations(def_path)
    spares = {}
    for name, master in masters.items():
        match = re.fullmatch(rf"({prefix}_[a-z]+_[a-z]+_\d+)_([a-z0-9]+)_(\d+)", name)
        if match:
            spares[name] = {"master": master, "group": match.group(1), "place": locations[name]}
    return spares


def tcl_item(text):
    if re.search(r"[{}\s\\]", text):
        raise ValueError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}" if re.search(r"[\[\]$]", text) else text


PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
WEAK = re.compile(r"_[01]$")


# Each patch cell on the nearest free spare of its type, by the places of
# the layout cells on its nets; new flops only on their domain's groups
def assign_spares(old, library, design, points, edits, spares, args, differing, added, old_registers,
                  check_only=False):
    locations, port_locations = read_locations(args.def_path)
    prefix = args.spare_prefix + "_"

    def places(net):
        found = []
        members = ([old.driver[net]] if net in old.driver else []) + old.loads.get(net, [])
        for name, _ in members:
            if name.startswith(prefix) or PHYSICAL.search(old.instances[name]["cell"]):
                continue
            if name in locations:
                found.append(locations[name])
        if net in port_locations:
            found.append(port_locations[net])
        return found

    cells = edits["flops"] + edits["cells"]
    anchors = {}
    for cell in cells:
        found = []
        for pin, net in cell["resolved"].items():
            if pin != "CLK" and net in old.signature:
                found += places(net)
        if found:
            anchors[cell["name"]] = (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))
    for _ in range(4):
        for cell in cells:
            if cell["name"] in anchors:
                continue
            near = [anchors[other["name"]] for other in cells if other["name"] in anchors and
                    set(other["resolved"].values()) & set(cell["resolved"].values())]
            if near:
                anchors[cell["name"]] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
    taken = set()
    assignment = {}
    for cell in cells:
        anchor = anchors.get(cell["name"])
        if anchor is None:
            raise RuntimeError(f"patch cell {cell['name']} has no place to start from")
        flop = "df" in cell["master"]
        candidates = [name for name, spare in spares.items() if name not in taken and
                      (spare["master"] == cell["master"] if not flop else
                       "df" in spare["master"] and f"_{args.flop_groups}_" in spare["group"])]
        if not candidates:
            raise RuntimeError(f"no free spare of {cell['master']} is left for {cell['name']}")
        best = min(candidates, key=lambda name: (distance(spares[name]["place"], anchor), name))
        taken.add(best)
        assignment[cell["name"]] = {"spare": best, "anchor": anchor,
                                    "distance": distance(spares[best]["place"], anchor)}

    # Swap spares of one type, or move a cell to a free spare, while that
    # shortens the wires that the patch adds: from each input's layout driver
    # (three times for a weak combinational one) and between patch cells
    driver_place = {}
    weak = {}
    for net, (name, _) in old.driver.items():
        if name in locations:
            driver_place[net] = locations[name]
            cell_name = old.instances[name]["cell"]
            weak[net] = 3.0 if WEAK.search(cell_name) and not library[cell_name]["sequential"] else 1.0
    for name, pin, net in edits["connect"]:
        if name in locations and name in old.instances and pin in library[old.instances[name]["cell"]]["outputs"]:
            driver_place[net] = locations[name]
            cell_name = old.instances[name]["cell"]
            weak[net] = 3.0 if WEAK.search(cell_name) and not library[cell_name]["sequential"] else 1.0
    output_of = {}
    for cell in cells:
        for pin, net in cell["resolved"].items():
            if pin in ("X", "Y", "Q"):
                output_of[net] = cell["name"]

    def place_of(cell_name):
        return spares[assignment[cell_name]["spare"]]["place"]

    def wire(cell):
        total = 0.0
        here = place_of(cell["name"])
        for pin, net in cell["resolved"].items():
            if pin == "CLK" or is_constant(net):
                continue
            if pin in ("X", "Y", "Q"):
                for other in cells:
                    if other is not cell and net in [value for key, value in other["resolved"].items()
                                                      if key not in ("X", "Y", "Q", "CLK")]:
                        total += 2.0 * distance(here, place_of(other["name"]))
                continue
            if net in output_of:
                total += 2.0 * distance(here, place_of(output_of[net]))
            elif net in driver_place:
                total += weak.get(net, 1.0) * distance(here, driver_place[net])
        return total

    def cost():
        return sum(wire(cell) for cell in cells)

    current = cost()
    improved = True
    while improved:
        improved = False
        for first in cells:
            options = [second for second in cells if second is not first and second["master"] == first["master"]]
            free = [name for name, spare in spares.items() if name not in taken and (
                spare["master"] == first["master"] if "df" not in first["master"] else False)]
            for second in options + free:
                mine = assignment[first["name"]]["spare"]
                if isinstance(second, dict):
                    theirs = assignment[second["name"]]["spare"]
                    assignment[first["name"]]["spare"], assignment[second["name"]]["spare"] = theirs, mine
                else:
                    assignment[first["name"]]["spare"] = second
                trial = cost()
                if trial < current - 1e-6:
                    current = trial
                    improved = True
                    if not isinstance(second, dict):
                        taken.discard(mine)
                        taken.add(second)
                    break
                if isinstance(second, dict):
                    assignment[first["name"]]["spare"], assignment[second["name"]]["spare"] = mine, theirs
                else:
                    assignment[first["name"]]["spare"] = mine
    for cell in cells:
        entry = assignment[cell["name"]]
        entry["distance"] = distance(spares[entry["spare"]]["place"], entry["anchor"])
    log(f"patch wire after the swaps: {current:.0f} um, weighted")

    if check_only:
        return {cell["name"]: (cell["master"], assignment[cell["name"]]["distance"]) for cell in cells}

    # a new flop's reset from the branch of its reset tree whose loads lie
    # nearest the spare, so that it sees the delay its neighbours see
    clock = clock_nets(old, library)
    for cell in edits["flops"]:
        reset = cell["resolved"]["RESET_B"]
        place = spares[assignment[cell["name"]]["spare"]]["place"]
        same = [net for net, signature in old.signature.items()
                if signature == old.signature[reset] and net not in clock and not is_constant(net)
                and old.loads.get(net)]

        def nearest_load(net):
            found = [locations[name] for name, _ in old.loads[net] if name in locations]
            return min((distance(spot, place) for spot in found), default=1e9)

        cell["resolved"]["RESET_B"] = min(same, key=lambda net: (nearest_load(net), net))
        assignment[cell["name"]]["reset"] = cell["resolved"]["RESET_B"]

    # the connections, with constants on the group's tie nets
    connect = []
    for name, pin, net in edits["connect"]:
        if is_constant(net):
            place = locations.get(name, (0, 0))
            nearest = min(spares.values(), key=lambda spare: distance(spare["place"], place))
            net = f"{nearest['group']}_{'high' if constant_value(net) else 'low'}"
        connect.append((name, pin, net))
    for cell in cells:
        spare = assignment[cell["name"]]["spare"]
        group = spares[spare]["group"]
        for pin, net in sorted(cell["resolved"].items()):
            if pin == "CLK":
                continue
            if is_constant(net):
                net = f"{group}_{'high' if constant_value(net) else 'low'}"
            connect.append((spare, pin, net))
    disconnect = list(edits["disconnect"])

    # a weak driver whose net now reaches a spare far away drives it through
    # a free spare buffer beside the driver
    free_buffers = [name for name, spare in spares.items() if name not in taken and "__buf_" in spare["master"]]
    buffered = []
    drivers = {net: old.driver[net][0] for net in old.driver}
    for name, pin, net in edits["connect"]:
        if name in old.instances and pin in library[old.instances[name]["cell"]]["outputs"]:
            drivers[net] = name
    for net in sorted({net for _, _, net in connect if net in drivers}):
        driver = drivers[net]
        cell = old.instances[driver]["cell"] if driver in old.instances else ""
        if not WEAK.search(cell) or library[cell]["sequential"] or driver not in locations:
            continue
        home = locations[driver]
        far = [(name, pin) for name, pin, target in connect if target == net and name in spares
               and pin not in ("X", "Y", "Q") and distance(spares[name]["place"], home) > args.weak_reach]
        if not far or not free_buffers:
            continue
        buffer = min(free_buffers, key=lambda name: distance(spares[name]["place"], home))
        if distance(spares[buffer]["place"], home) > args.weak_reach:
            log(f"no free spare buffer within {args.weak_reach:.0f} um of {driver}, which drives {net} to "
                f"{', '.join(name for name, _ in far)}")
            continue
        free_buffers.remove(buffer)
        taken.add(buffer)
        branch = f"eco2_{net.strip('_')}_far"
        edits["new_nets"].append(branch)
        group = spares[buffer]["group"]
        connect = [(name, pin, branch if (name, pin) in far else target) for name, pin, target in connect]
        connect += [(buffer, "A", net), (buffer, "X", branch)]
        assignment[f"buffer_{net}"] = {"spare": buffer, "anchor": home,
                                       "distance": distance(spares[buffer]["place"], home)}
        cells.append({"name": f"buffer_{net}", "master": spares[buffer]["master"],
                      "resolved": {"A": net, "X": branch}})
        buffered.append((net, driver, buffer, [name for name, _ in far]))
        log(f"{net} of {driver} reaches {', '.join(name for name, _ in far)} through {buffer}")

    # old cells that the patch leaves without loads keep their place, inputs tied
    renamed = {cell["name"]: assignment[cell["name"]]["spare"] for cell in cells}
    loads = {}
    for name, instance in design.instances.items():
        cell = library[instance["cell"]]
        for pin, net in instance["pins"].items():
            if pin.split("[")[0] in cell["inputs"]:
                loads.setdefault(net, set()).add((name, pin))
    dead = []
    changed = True
    while changed:
        changed = False
        for name, instance in design.instances.items():
            if name in renamed or name.startswith(prefix) or name in dead:
                continue
            cell = library[instance["cell"]]
            if cell["sequential"] or PHYSICAL.search(instance["cell"]) or not cell["outputs"]:
                continue
            outputs = [instance["pins"].get(pin) for pin in cell["outputs"]]
            if any(net is not None and (loads.get(net) or net in design.ports) for net in outputs):
                continue
            before = [old.instances[name]["pins"].get(pin) for pin in cell["outputs"]]
            if not any(net is not None and (old.loads.get(net) or net in old.ports) for net in before):
                continue
            dead.append(name)
            changed = True
            place = locations.get(name, (0, 0))
            nearest = min(spares.values(), key=lambda spare: distance(spare["place"], place))
            for pin in cell["inputs"]:
                net = instance["pins"].get(pin)
                if net is not None:
                    loads.get(net, set()).discard((name, pin))
                    connect.append((name, pin, f"{nearest['group']}_low"))
    for name in dead:
        log(f"left without loads, inputs tied: {name} ({old.instances[name]['cell']})")

    # nets whose pins change
    touched = set()
    for name, pin, net in connect:
        touched.add(net)
        previous = old.instances[name]["pins"].get(pin) if name in old.instances else None
        if previous is not None:
            touched.add(previous)
    for name, pin in disconnect:
        previous = old.instances[name]["pins"].get(pin)
        if previous is not None:
            touched.add(previous)
    touched = sorted(net for net in touched if not is_constant(net))
    bound = -(-len(touched) * 928 // 494)

    # the patch for the layout step
    new_nets = [net for net in edits["new_nets"] if net != "eco2_clock"]
    for cell in edits["flops"]:
        old_q = cell["resolved"]["Q"]
    lines = ["# Metal-only patch of revision 1.2, written by scripts/eco_spare.py", ""]
    lines.append("set ECO_NEW_NETS {" + " ".join(tcl_item(net) for net in new_nets) + "}")
    lines.append("")
    lines.append("set ECO_CONNECT {")
    lines += [f"  {{{tcl_item(name)} {pin} {tcl_item(net)}}}" for name, pin, net in connect]
    lines.append("}")
    lines.append("")
    lines.append("set ECO_DISCONNECT {")
    lines += [f"  {{{tcl_item(name)} {pin}}}" for name, pin in disconnect]
    lines.append("}")
    lines.append("")
    used = sorted(renamed.values())
    lines.append("set ECO_SPARES {" + " ".join(used) + "}")
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the used spares with their reasons
    reasons = []
    data_of = {}
    for name, instance in old.instances.items():
        if REGISTER.search(instance["cell"]) and "D" in instance["pins"]:
            data_of[instance["pins"]["D"]] = register_key(name)
    for cell in cells:
        spare = assignment[cell["name"]]["spare"]
        output = [net for pin, net in cell["resolved"].items() if pin in ("X", "Y", "Q")]
        if cell["name"].startswith("buffer_"):
            reason = f"{cell['master'].split('__')[1]}, carrying {cell['resolved']['A']} from its weak driver to far patch cells"
        elif "register" in cell:
            reason = f"register {cell['register']}, which scan does not reach"
        elif output and output[0] in data_of:
            reason = f"{cell['master'].split('__')[1]}, the new data of {data_of[output[0]]}"
        elif output and output[0].endswith("_d"):
            reason = f"{cell['master'].split('__')[1]}, the data of the new register"
        else:
            reason = f"{cell['master'].split('__')[1]} inside the patch, driving {output[0] if output else 'nothing'}"
        reasons.append(f"{spare} {reason}")
    with open(os.path.join(args.out, "spares_used.txt"), "w") as handle:
        handle.write("\n".join(sorted(reasons)) + "\n")

    # the report
    counts = {}
    for cell in cells:
        kind = cell["master"].split("__")[1]
        counts[kind] = counts.get(kind, 0) + 1
    report = ["Registers that differ between the two syntheses"]
    report += [f"  {item['sink']}" for item in differing]
    report += ["New registers"] + [f"  {key}" for key in sorted(added)]
    report += ["Points of the cut"]
    for point in points:
        if point["kind"] == "pin":
            report.append(f"  input {point['gate']}/{point['pin']} moved to "
                          f"{'the complement of ' if point['invert'] else ''}{point['source']}"
                          f" ({point['sinks']} sinks put right)")
        elif point.get("register"):
            report.append(f"  data of {point['register']}: {point['kind']} from "
                          f"{' '.join(point.get('inputs', [])) or point.get('source')}")
        else:
            report.append(f"  net {point['net']}: {point['kind']} from "
                          f"{' '.join(point.get('inputs', [])) or point.get('source')} ({point['sinks']} sinks put right)")
    report += ["Patch cells by type"] + [f"  {count:3d} {kind}" for kind, count in sorted(counts.items())]
    report += ["Spares assigned (spare, master, place um, distance to its nets um)"]
    for cell in cells:
        entry = assignment[cell["name"]]
        place = spares[entry["spare"]]["place"]
        report.append(f"  {entry['spare']} {cell['master'].split('__')[1]} ({place[0]:.1f}, {place[1]:.1f}) "
                      f"{entry['distance']:.1f}")
    report += [f"Cells left without loads, inputs tied: {len(dead)}"] + [f"  {name}" for name in dead]
    report += [f"Nets whose pins change: {len(touched)}",
               f"Bound on rerouted nets (x 928/494, the ratio of revision 1.1): {bound}"]
    with open(os.path.join(args.out, "patch.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(args.out, "touched_nets.txt"), "w") as handle:
        handle.write("\n".join(touched) + "\n")
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump({"points": [{key: value for key, value in point.items() if key not in ("signature", "rows")}
                              for point in points],
                   "assignment": assignment, "connect": connect, "disconnect": disconnect,
                   "dead": dead, "touched": touched, "bound": bound, "counts": counts}, handle, indent=1)
    log(f"{len(cells)} patch cells on spares ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}), "
        f"{len(dead)} cells tied, {len(touched)} nets change pins, bound {bound}")


# A cut written by hand: pins moved to other nets of the layout, nets given
# a new function of layout nets, and the data of new registers
def read_recipe(path, old, added):
    points = []
    token = re.compile(r"(old|reg|data)?\{([^{}]+)\}")
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    for line in lines:
        if not line:
            continue
        words = line.split(None, 1)
        if words[0] == "pin":
            gate, pin, source = words[1].split()
            if gate not in old.instances or pin not in old.instances[gate]["pins"]:
                raise ValueError(f"recipe: no pin {gate}/{pin} in the layout")
            if source not in ("const0", "const1") and source not in old.signature:
                raise ValueError(f"recipe: no net {source} in the layout")
            points.append({"kind": "pin", "gate": gate, "pin": pin, "source": source, "invert": False,
                           "cost": 0, "sinks": 0})
            continue
        if words[0] not in ("net", "reg"):
            raise ValueError(f"recipe: unparsed line {line}")
        target, _, expression = words[1].partition("=")
        target = target.strip().strip("{}")
        inputs = []

        def replace(match):
            kind, name = match.group(1), match.group(2)
            if kind == "reg":
                key = f"new:{name}"
                if name not in added:
                    raise ValueError(f"recipe: {name} is no new register")
            else:
                if kind == "old" and name.startswith("data:"):
                    kind, name = "data", name[5:]
                if kind == "data":
                    if name not in old.instances:
                        raise ValueError(f"recipe: no register {name} in the layout")
                    name = old.instances[name]["pins"]["D"]
                elif name not in old.signature:
                    raise ValueError(f"recipe: no net {name} in the layout")
                key = f"old:{name}"
            if key not in inputs:
                inputs.append(key)
            return "{" + str(inputs.index(key)) + "}"

        text = token.sub(replace, expression.strip())
        if words[0] == "net":
            if target.startswith("data:"):
                target = old.instances[target[5:]]["pins"]["D"]
            if target not in old.driver:
                raise ValueError(f"recipe: net {target} has no driver in the layout")
            points.append({"kind": "expr", "net": target, "inputs": inputs, "expr": text, "cost": 0, "sinks": 0})
        else:
            if target not in added:
                raise ValueError(f"recipe: {target} is no new register")
            points.append({"kind": "expr", "net": None, "register": target, "inputs": inputs, "expr": text,
                           "cost": 0, "sinks": 0})
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="netlist of the resynthesized design")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sat", required=True, help="command of the solver, which takes CNF and proof files")
    parser.add_argument("--map", required=True, help="command of the mapping onto spare types")
    parser.add_argument("--suspect", action="append", default=[],
                        help="prefix of registers and ports that the solver compares even where patterns agree")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--flop-groups", default="ahb", help="domain of the groups whose flops new registers take")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--recipe", help="the cut written by hand, in place of the search")
    parser.add_argument("--reach", type=float, default=350.0, help="farthest spare, um, before a type is dropped")
    parser.add_argument("--mapped", help="the patch already mapped onto spare types, to be proved in place of mapping")
    parser.add_argument("--weak-reach", type=float, default=120.0,
                        help="farthest spare, um, that a size-0 or size-1 driver feeds without a spare buffer")
    parser.add_argument("--out", required=True, help="folder for the patch and its report")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    sat_command = args.sat.split()
    library = read_liberty(args.liberty)
    boundary_index = {}
    log(f"reading {args.old}")
    old = Design("old", args.old, library, boundary_index)
    log(f"reading {args.new}")
    new = Design("new", args.new, library, boundary_index)

    # changed and new registers
    found = sinks(old, new, library)
    old_registers = registers(old)
    new_registers = registers(new)
    added = {key: new.instances[name]["pins"]["Q"] for key, name in new_registers.items() if key not in old_registers}
    missing = sorted(set(old_registers) - set(new_registers))
    log(f"{len(new_registers)} registers resynthesized, {len(added)} new, {len(missing)} only in the layout")

    def suspect(item):
        name = item["register"] or item["sink"]
        return any(name.startswith(prefix) for prefix in args.suspect)

    differing = compare(old, new, library, found, suspect, sat_command, work)
    for item in differing:
        log(f"differs: {item['sink']}")
    for key in added:
        log(f"new register: {key}")
    new_data = [new.instances[next(name for name in new.instances if register_key(name) == key)]["pins"]["D"]
                for key in added]
    holding = [{"sink": f"{key}/D", "register": None, "old": added[key], "new": data}
               for key, data in zip(added, new_data)]
    compare(new, new, library, holding, lambda item: True, sat_command, work)
    toggle_patterns([old, new], library, [[item["old"] for item in differing],
                                          [item["new"] for item in differing] + new_data],
                    8, sat_command, work)

    # rectify, map and prove, with the counterexamples of each failed proof
    keep_file = os.path.join(work, "dont_use.txt")
    spares = spare_inventory(args.def_path, args.spare_prefix)
    spare_masters = sorted({spare["master"] for spare in spares.values() if "df" not in spare["master"]})
    with open(keep_file, "w") as handle:
        handle.write("\n".join(sorted(name for name in library if name not in spare_masters)) + "\n")
    banned = set()
    basic = {name for name in spare_masters if re.search(r"__(nand2|nor2|inv)_", name)}
    for attempt in range(1, 8):
        with open(keep_file, "w") as handle:
          handle.write("\n".join(sorted(name for name in library
                                         if name not in spare_masters or name in banned)) + "\n")
        for round_number in range(1, args.rounds + 1):
            resimulate(old)
            resimulate(new)
            first = []
            while not args.recipe:
                try:
                    points = rectify(old, new, library, found, added, 7, 8, 10, first)
                    break
                except Unbuilt as unbuilt:
                    if set(unbuilt.sinks) <= set(first):
                        raise
                    first = sorted(set(first) | set(unbuilt.sinks))
                    log(f"starting again with {', '.join(first)} first")
                    resimulate(old)
            if args.recipe:
                points = read_recipe(args.recipe, old, added)
            resimulate(old)
            module_path = os.path.join(work, f"patch_{round_number}.v")
            port_names = patch_module(points, new, library, module_path)
            mapped_path = os.path.join(work, f"mapped_{round_number}.v")
            if args.mapped:
                mapped_path = args.mapped
                result = subprocess.CompletedProcess([], 0)
            else:
                result = subprocess.run(args.map.split() + [mapped_path, args.liberty[0], module_path, keep_file],
                                        capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(mapped_path):
                raise RuntimeError(f"mapping onto spare types failed: {result.stdout[-500:]} {result.stderr[-500:]}")
            ports, instances, assigns = eco_cone.read_netlist(mapped_path)
            if assigns:
                raise RuntimeError(f"the mapped patch holds assignments: {assigns[:3]}")
            mapped = {"instances": instances}

            # layout nets of the matched signals of rebuilt cones
            by_signature = {}
            clock = clock_nets(old, library)
            for net, signature in old.signature.items():
                if not is_constant(net) and net not in clock:
                    by_signature.setdefault(signature, []).append(net)
            matches = {}
            wanted_matches = [name.split(":", 1)[1] for name in port_names.values() if name.startswith("match:")]
            for register in added:
                name = next(name for name in new.instances if register_key(name) == register)
                wanted_matches.append(new.instances[name]["pins"]["RESET_B"])
            for net in wanted_matches:
                key = new.source_key(net)
                candidates = by_signature.get(new.signature[net], [])
                if not candidates:
                    raise RuntimeError(f"no layout net carries {net} of the new netlist")
                matches[net] = candidates[0]
            patched, edits = apply_patch(old, new, library, boundary_index, points, mapped, port_names, matches,
                                         sorted(added))
            design = patched.design()

            # prove every sink that differed, the suspects and the new registers'
            # data against the new netlist
            failing = []
            checks = [item for item in found if item in differing or suspect(item)]
            for item in checks:
                cnf = Cnf(library)
                difference = cnf.xor(cnf.net(design, item["old"], "p"), cnf.net(new, item["new"], "n"))
                if cnf.solve(sat_command, [difference], work) is not None:
                    failing.append(item)
            for register in added:
                name = next(name for name in new.instances if register_key(name) == register)
                item = {"sink": f"{name}/D", "old": f"eco2_{register.split('.')[-1]}_d",
                        "new": new.instances[name]["pins"]["D"], "register": register}
                cnf = Cnf(library)
                difference = cnf.xor(cnf.net(design, item["old"], "p"), cnf.net(new, item["new"], "n"))
                if cnf.solve(sat_command, [difference], work) is not None:
                    failing.append(item)
            log(f"round {round_number}: {len(points)} points, {len(edits['cells'])} gates and "
                f"{len(edits['flops'])} flops; {len(checks) + len(added) - len(failing)} sinks proved equal, "
                f"{len(failing)} not")
            if not failing:
                break
            for item in failing:
                log(f"  not equal: {item['sink']}")
            if args.recipe:
                raise RuntimeError("the cut of the recipe does not give the new netlist's function")
            compare(design, new, library, [{**item, "register": None} for item in failing],
                    lambda item: True, sat_command, work)
        else:
            raise RuntimeError(f"the patch is not proved after {args.rounds} rounds")
        # types whose spares run out within reach are left to other types
        placed = assign_spares(old, library, design, points, edits, spares, args, differing, added,
                               old_registers, check_only=True)
        far = sorted(((distance, master) for master, distance in placed.values()
                      if distance > args.reach and master not in basic and "df" not in master), reverse=True)
        log(f"attempt {attempt}: {len(placed)} cells, farthest spare {max(d for _, d in placed.values()):.0f} um"
            + (f"; {far[0][1].split('__')[1]} runs out within {args.reach:.0f} um" if far else ""))
        if not far:
          break
        banned.add(far[0][1])
    else:
        raise RuntimeError("no mapping keeps every patch cell within reach of a spare")
    write_netlist(design, os.path.join(args.out, "patched.v"))
    assign_spares(old, library, design, points, edits, spares, args, differing, added, old_registers)


if __name__ == "__main__":
    main()
