#!/usr/bin/env python3
"""Scan chain rules on the chain definitions and final netlists of both levels."""

import argparse
import glob
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def plain(name):
    """Instance and net names without Verilog or odb escapes."""
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.parent = {}
        self.cells = {}
        self.pins = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_expression(tokens, position, module):
    """Bits of one expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            end = tokens.index(";", position)
            module.ports = [plain(item) for item in tokens[position + 2:end] if item not in "(),"]
            position = end + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module near '{token}'")
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            span = None
            if words and words[0] == "[":
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = plain(word)
                if span:
                    module.ranges[name] = span
                if token != "wire":
                    module.directions[name] = token
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: unreadable assign in {module.name}")
            right, position = parse_expression(tokens, position + 1, module)
            if tokens[position] != ";" or len(left) != len(right):
                raise NetlistError(f"{path}: unreadable assign in {module.name}")
            position += 1
            for target, source in zip(left, right):
                module.join(target, source)
        else:
            cell = plain(token)
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            instance = plain(tokens[position])
            if tokens[position + 1] != "(":
                raise NetlistError(f"{path}: unreadable statement '{cell} {instance}' in {module.name}")
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{path}: positional connection on {instance} in {module.name}")
                pin = plain(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: unreadable pin {pin} on {instance}")
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(tokens, position, module)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: unreadable pin {pin} on {instance}")
                position += 1
                connections[pin] = bits
            if tokens[position + 1] != ";":
                raise NetlistError(f"{path}: missing ';' after {instance}")
            position += 2
            module.cells[instance] = cell
            module.pins[instance] = connections
    return modules


def lef_outputs(lef_files):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


class View:
    """One level's netlist with loads and drivers by net."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = module.find(bit)
                if module.directions.get(port) == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance, connections in module.pins.items():
            cell = module.cells[instance]
            child = modules.get(cell)
            for pin, bits in connections.items():
                if child is not None:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{instance}.{pin}: {len(bits)} bits for a {len(names)}-bit port")
                    output = child.directions.get(pin) == "output"
                elif len(bits) == 1:
                    names = [pin]
                    output = pin in outputs.get(cell, set())
                else:
                    continue
                for name, bit in zip(names, bits):
                    net = module.find(bit)
                    self.pin_nets[(instance, name)] = net
                    if output:
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def port_net(self, name):
        return self.module.find(name)

    def reach(self, net):
        """Loads behind a net through buffers and inverters, with the inverters passed."""
        found = {}
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                cell = self.module.cells.get(instance, "")
                if re.match(r"(BUF|HB)", cell):
                    following = self.net(instance, "Y")
                    if following is not None:
                        pending.append((following, inverters))
                elif re.match(r"(INV|CKINV)", cell):
                    following = self.net(instance, "Y")
                    if following is not None:
                        pending.append((following, inverters + 1))
                else:
                    found[(instance, pin)] = inverters
        return found

    def clock_root(self, instance, pin="CLK"):
        """Where the clock of a pin comes from (a port, or the pin that drives it) and its branch: the name
        of the first leaf buffer without its suffix (clock_gate_3 for clock_gate_3_leaf_2), else the first
        clock gate, else None."""
        net = self.net(instance, pin)
        branch = None
        for _ in range(200):
            if net is None:
                return ("none", f"{instance}/{pin}"), branch
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", net), branch
            if driver[0] == "port":
                return ("port", driver[1]), branch
            source, output = driver
            cell = self.module.cells[source]
            leaf = re.match(r"(.*)_leaf_\d+$", source)
            if branch is None and leaf:
                branch = leaf.group(1)
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.net(source, "A")
            elif cell.startswith("ICG"):
                branch = branch or source
                net = self.net(source, "CLK")
            else:
                return ("pin", f"{source}/{output}"), branch
        return ("loop", net), branch


def read_chains(path, top):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "chain" and len(words) == 6 and words[2] == "in" and words[4] == "out":
                chains.append({"index": int(words[1]), "in": plain(words[3]), "out": plain(words[5]),
                               "cells": [], "ended": False, "line": number})
            elif keyword in ("flop", "lockup") and len(words) == 2 and chains and not chains[-1]["ended"]:
                chains[-1]["cells"].append((keyword, plain(words[1])))
            elif keyword == "block" and top and len(words) == 3 and chains and not chains[-1]["ended"]:
                chains[-1]["cells"].append((keyword, plain(words[1]), int(words[2])))
            elif keyword == "end" and len(words) == 1 and chains and not chains[-1]["ended"]:
                chains[-1]["ended"] = True
            else:
                raise NetlistError(f"{path} line {number}: unreadable '{line.strip()}'")
    if chains and not chains[-1]["ended"]:
        raise NetlistError(f"{path}: chain {chains[-1]['index']} has no end")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []

    def rule(name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    lef_files = [path for pattern in arguments.lef for path in glob.glob(pattern)]
    if not lef_files:
        raise NetlistError(f"no LEF in {arguments.lef}")
    outputs = lef_outputs(lef_files)
    slice_modules = read_netlist(arguments.slice_netlist)
    top_modules = read_netlist(arguments.top_netlist)
    if "tsu_slice" not in slice_modules or "tsu_top" not in top_modules:
        raise NetlistError("the netlists must hold modules tsu_slice and tsu_top")
    for modules, name in ((slice_modules, "tsu_slice"), (top_modules, "tsu_top")):
        nested = [cell for cell in modules[name].cells.values() if cell in modules and cell not in (name, "tsu_slice")]
        if nested:
            raise NetlistError(f"{name} instantiates module {nested[0]} of its own netlist; a flat netlist is wanted")
    slice_view = View(slice_modules["tsu_slice"], slice_modules, outputs)
    top_view = View(top_modules["tsu_top"], {"tsu_slice": slice_modules["tsu_slice"]}, outputs)
    slices = sorted(name for name, cell in top_view.module.cells.items() if cell == "tsu_slice")
    views = {"top": top_view, "slice": slice_view}

    slice_chains = read_chains(arguments.slice_chains, top=False)
    top_chains = read_chains(arguments.top_chains, top=True)

    # Clock of a cell: the clock port behind it and its branch of that
    # clock's tree, which is the root for a cell on the root's own tree.
    # Inside a slice instance the slice's clock pin is followed into the top.
    def domain(scope, instance):
        view = top_view if scope == "top" else slice_view
        root, branch = view.clock_root(instance)
        if root[0] == "port" and scope not in ("top", "slice"):
            root, _ = top_view.clock_root(scope, root[1])
        root = root[1] if root[0] == "port" else ":".join(root)
        return root, branch or root

    def element_pins(cell, kind):
        if kind == "flop":
            return "SI", "QN", cell.startswith("SDF")
        return "D", "Q", cell.startswith("DLL")

    # Walks a chain through the netlist from its input port to its output
    # port. Returns the shift length, the inverters passed and the ordered
    # registers as (scope, instance, kind) for the hop rules.
    def walk(chain, scope, view, problems):
        length = 0
        inverters = 0
        registers = []
        net = view.port_net(chain["in"])
        for entry in chain["cells"]:
            if entry[0] == "block":
                _, instance, index = entry
                if instance not in slices or index >= len(slice_chains):
                    problems.append(f"block {instance} {index} is no slice chain")
                    return length, inverters, registers
                inner = slice_chains[index]
                target = (instance, inner["in"])
                reached = view.reach(net)
                if target not in reached:
                    problems.append(f"{instance}/{inner['in']} not reached from the cell before it")
                    return length, inverters, registers
                inverters += reached[target]
                sub_length, sub_inverters, sub_registers = walk(inner, instance, slice_view, problems)
                length += sub_length
                inverters += sub_inverters
                registers.extend(sub_registers)
                net = view.net(instance, inner["out"])
                continue
            kind, instance = entry
            cell = view.module.cells.get(instance)
            if cell is None:
                problems.append(f"{kind} {instance} is not in the netlist")
                return length, inverters, registers
            input_pin, output_pin, right_master = element_pins(cell, kind)
            if not right_master:
                problems.append(f"{kind} {instance} is a {cell}")
            reached = view.reach(net)
            if (instance, input_pin) not in reached:
                problems.append(f"{instance}/{input_pin} not reached from the cell before it")
                return length, inverters, registers
            inverters += reached[(instance, input_pin)]
            if kind == "flop":
                length += 1
                inverters += 1
            registers.append((scope, instance, kind))
            net = view.net(instance, output_pin)
        reached = view.reach(net)
        if ("port", chain["out"]) not in reached:
            problems.append(f"{chain['out']} not reached from the last cell")
        else:
            inverters += reached[("port", chain["out"])]
        return length, inverters, registers

    # Slice chains
    print(f"Slice chains ({arguments.slice_chains})")
    print(f"{'chain':>5} {'in':>12} {'out':>13} {'flops':>6} {'lockups':>8} {'inversions':>11}")
    slice_lengths = []
    slice_registers = []
    for chain in slice_chains:
        problems = []
        length, inverters, registers = walk(chain, "slice", slice_view, problems)
        lockups = sum(1 for entry in chain["cells"] if entry[0] == "lockup")
        slice_lengths.append(length)
        slice_registers.append(registers)
        print(f"{chain['index']:>5} {chain['in']:>12} {chain['out']:>13} {length:>6} {lockups:>8} {inverters:>11}")
        rule(f"slice chain {chain['index']} path", not problems, "; ".join(problems[:3]) or "traced port to port")
    rule("slice chain count", [chain["index"] for chain in slice_chains] == list(range(8)),
         f"{len(slice_chains)} chains, 8 wanted in index order")
    if slice_lengths:
        spread = max(slice_lengths) - min(slice_lengths)
        rule("slice balance", spread <= 1, f"{min(slice_lengths)} to {max(slice_lengths)} flops, within one wanted")

    # Top chains
    print(f"Top chains ({arguments.top_chains})")
    print(f"{'chain':>5} {'in':>12} {'out':>13} {'flops':>6} {'own':>5} {'blocks':>30} {'lockups':>8} {'inversions':>11}")
    top_lengths = []
    top_registers = []
    for chain in top_chains:
        problems = []
        length, inverters, registers = walk(chain, "top", top_view, problems)
        own = sum(1 for entry in chain["cells"] if entry[0] == "flop")
        lockups = sum(1 for entry in chain["cells"] if entry[0] == "lockup")
        blocks = " ".join(f"{entry[1].replace('u_slice_', 's')}.{entry[2]}" for entry in chain["cells"] if entry[0] == "block")
        top_lengths.append(length)
        top_registers.append(registers)
        print(f"{chain['index']:>5} {chain['in']:>12} {chain['out']:>13} {length:>6} {own:>5} {blocks:>30} {lockups:>8} {inverters:>11}")
        rule(f"top chain {chain['index']} path", not problems, "; ".join(problems[:3]) or "traced port to port")
    rule("top chain count", [chain["index"] for chain in top_chains] == list(range(16)),
         f"{len(top_chains)} chains, 16 wanted in index order")
    if top_lengths:
        spread = 100.0 * (max(top_lengths) - min(top_lengths)) / max(top_lengths)
        rule("top balance", spread < 5.0,
             f"(max - min) / max = ({max(top_lengths)} - {min(top_lengths)}) / {max(top_lengths)} = {spread:.2f}%, under 5% wanted")

    # Every scan flop in exactly one chain, every slice chain used once per slice
    for scope, view, chains in (("slice", slice_view, slice_chains), ("top", top_view, top_chains)):
        listed = {}
        for chain in chains:
            for entry in chain["cells"]:
                if entry[0] == "flop":
                    listed[entry[1]] = listed.get(entry[1], 0) + 1
        scan = {name for name, cell in view.module.cells.items() if cell.startswith("SDF")}
        missing = sorted(scan - set(listed))
        repeated = sorted(name for name, count in listed.items() if count > 1)
        rule(f"{scope} scan flops", not missing and not repeated,
             f"{len(scan)} in the netlist, {len(missing)} in no chain {missing[:2]}, {len(repeated)} in more than one {repeated[:2]}")
    uses = {}
    for chain in top_chains:
        for entry in chain["cells"]:
            if entry[0] == "block":
                uses[(entry[1], entry[2])] = uses.get((entry[1], entry[2]), 0) + 1
    wanted = {(instance, index) for instance in slices for index in range(len(slice_chains))}
    rule("slice chains at the top", set(uses) == wanted and all(count == 1 for count in uses.values()),
         f"{len(uses)} of {len(wanted)} slice chains joined, {sum(1 for count in uses.values() if count > 1)} twice")

    # Synchronizers
    first_stages = [entry[1] for chain in slice_chains + top_chains for entry in chain["cells"]
                    if entry[0] in ("flop", "lockup") and re.search(r"(^|/)meta_q", entry[1])]
    rule("synchronizers", not first_stages, f"{len(first_stages)} synchronizer first stages in a chain {first_stages[:2]}")
    last_stages = []
    for chain in slice_chains + top_chains:
        flops = [entry for entry in chain["cells"] if entry[0] == "flop"]
        if flops and re.search(r"(^|/)meta_q", flops[-1][1]):
            last_stages.append(f"chain {chain['index']}")
    rule("chain ends", not last_stages, f"{len(last_stages)} chains end on a synchronizer's first stage")

    # Lockup latches
    # A hop between levels, slices, clocks or branches of one clock's tree
    # needs a lockup latch between its two flops, and the latch takes the
    # clock of the flop that launches into it.
    cache = {}

    def domain_of(scope, instance):
        key = (scope, instance)
        if key not in cache:
            cache[key] = domain(scope, instance)
        return cache[key]

    for level, chains in (("slice", slice_registers), ("unit", top_registers)):
        hops = 0
        branch_hops = 0
        latch_count = 0
        idle = 0
        bare = []
        wrong_clock = []
        unrooted = set()
        for registers in chains:
            previous = None
            latches = []
            for scope, instance, kind in registers:
                if kind == "lockup":
                    latches.append((scope, instance))
                    latch_count += 1
                    continue
                root, branch = domain_of(scope, instance)
                if root not in ("clk", "ring_clk", "jtag_tck"):
                    unrooted.add(f"{scope}/{instance}: {root}")
                if previous is not None:
                    previous_scope, previous_instance, previous_root, previous_branch = previous
                    if previous_scope != scope or previous_root != root or previous_branch != branch:
                        hops += 1
                        if previous_scope == scope and previous_root == root:
                            branch_hops += 1
                        if not latches:
                            bare.append(f"{previous_scope}/{previous_instance} to {scope}/{instance}")
                        for latch_scope, latch in latches:
                            if domain_of(latch_scope, latch)[0] != previous_root:
                                wrong_clock.append(f"{latch_scope}/{latch}")
                    else:
                        idle += len(latches)
                previous = (scope, instance, root, branch)
                latches = []
        rule(f"{level} clock roots", not unrooted,
             f"{len(unrooted)} chain cells without a clock port behind them {sorted(unrooted)[:2]}")
        rule(f"{level} lockup latches", not bare,
             f"{len(bare)} of {hops} hops between levels, slices, clocks or clock branches without a latch "
             f"({branch_hops} between branches of one clock), {latch_count} latches, {idle} inside one branch {bare[:2]}")
        rule(f"{level} lockup clocks", not wrong_clock,
             f"{len(wrong_clock)} latches not on the launching flop's clock {wrong_clock[:2]}")

    if failures:
        print(f"CHAIN BALANCE FAIL ({len(failures)} rules)")
        return 1
    print("CHAIN BALANCE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        print("CHAIN BALANCE FAIL (could not run)")
        sys.exit(1)
