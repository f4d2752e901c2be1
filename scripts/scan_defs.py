#!/usr/bin/env python3
"""STIL scan chain definitions of one level, from its chain files and netlists."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_balance import NetlistError, View, lef_outputs, read_chains, read_netlist

SHIFT_PERIOD_NS = 10
TCK_PERIOD_NS = 20
SCAN_CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("rst_n", "ring_rst_n", "jtag_trst_n")


class DefinitionError(Exception):
    pass


# Chain walk
# Follows a chain through the netlist from its scan-in port to its scan-out
# port. Every scan cell is recorded with the inversion at its input relative
# to the scan cell before it (or to the scan-in port), and every lockup
# latch with its clock. The walk carries (since, total): the inversions since
# the last scan cell and those of the whole chain so far.
class Walker:
    def __init__(self, views, slice_chains, slice_instances):
        self.views = views
        self.slice_chains = {chain["index"]: chain for chain in slice_chains}
        self.slice_instances = slice_instances
        self.problems = []
        self.listed = {}

    def clock(self, scope, instance, pin="CLK"):
        view = self.views["top"] if scope == "top" else self.views["slice"]
        root, _ = view.clock_root(instance, pin)
        if root[0] == "port" and scope not in ("top", "slice"):
            root, _ = self.views["top"].clock_root(scope, root[1])
        return root[1] if root[0] == "port" else "none"

    def walk(self, chain, scope, view, cells):
        """Inversion of the whole chain, scan-in to scan-out, or None."""
        net, since, total = self.walk_from(chain, scope, view, view.port_net(chain["in"]), 0, 0, cells)
        if net is None:
            return None
        reached = view.reach(net)
        if ("port", chain["out"]) not in reached:
            self.problems.append(f"chain {chain['index']}: {chain['out']} is not reached from the last cell")
            return None
        return (total + since + reached[("port", chain["out"])]) % 2

    def walk_from(self, chain, scope, view, net, since, total, cells):
        prefix = "" if scope in ("top", "slice") else f"{scope}/"
        for entry in chain["cells"]:
            if entry[0] == "block":
                _, instance, index = entry
                inner = self.slice_chains.get(index)
                if instance not in self.slice_instances or inner is None:
                    self.problems.append(f"chain {chain['index']}: block {instance} {index} is no slice chain")
                    return None, since, total
                reached = view.reach(net)
                if (instance, inner["in"]) not in reached:
                    self.problems.append(f"chain {chain['index']}: {instance}/{inner['in']} is not reached from the cell before it")
                    return None, since, total
                inner_view = self.views["slice"]
                end, since, total = self.walk_from(inner, instance, inner_view, inner_view.port_net(inner["in"]),
                                                   since + reached[(instance, inner["in"])], total, cells)
                if end is None:
                    return None, since, total
                inner_reached = inner_view.reach(end)
                if ("port", inner["out"]) not in inner_reached:
                    self.problems.append(f"chain {chain['index']}: {instance}/{inner['out']} is not reached from its last cell")
                    return None, since, total
                since += inner_reached[("port", inner["out"])]
                net = view.net(instance, inner["out"])
                continue

            kind, instance = entry
            cell = view.module.cells.get(instance)
            name = prefix + instance
            if cell is None:
                self.problems.append(f"chain {chain['index']}: {kind} {name} is not in the netlist")
                return None, since, total
            if name in self.listed:
                self.problems.append(f"chain {chain['index']}: {name} is already in chain {self.listed[name]}")
            self.listed[name] = chain["index"]
            input_pin, output_pin, pattern = ("SI", "QN", "SDF") if kind == "flop" else ("D", "Q", "DLL")
            if not cell.startswith(pattern):
                self.problems.append(f"chain {chain['index']}: {kind} {name} is a {cell}")
            reached = view.reach(net) if net is not None else {}
            if (instance, input_pin) not in reached:
                self.problems.append(f"chain {chain['index']}: {name}/{input_pin} is not reached from the cell before it")
                return None, since, total
            since += reached[(instance, input_pin)]
            cells.append({"kind": kind, "name": name, "cell": cell, "clock": self.clock(scope, instance),
                          "inverted": since % 2})
            if kind == "flop":
                total += since
                since = 1
            net = view.net(instance, output_pin)
        return net, since, total


def segments(cells):
    """Runs of scan cells on one clock with the lockup latches ahead of each,
    and the latches behind the last cell."""
    runs = []
    latches = []
    count = 0
    for cell in cells:
        if cell["kind"] == "lockup":
            latches.append(cell)
            continue
        count += 1
        if not runs or runs[-1]["clock"] != cell["clock"] or latches:
            runs.append({"clock": cell["clock"], "first": count, "last": count, "lockups": latches})
            latches = []
        else:
            runs[-1]["last"] = count
    return runs, latches


# TAP steps
# The scan set-up sequence of the test procedures, expanded into TCK cycles
# as (TMS, TDI, expected TDO or None). A clk step becomes ("clk", count).
IR_CAPTURE = "0101"


def tap_vectors(path):
    vectors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path} line {number}"
            step = words[0]
            if step == "reset" and len(words) == 1:
                vectors += [(1, 0, None)] * 5 + [(0, 0, None)]
            elif step == "ir" and len(words) == 2 and re.fullmatch(r"[01]{4}", words[1]):
                code = words[1][::-1]
                vectors += [(1, 0, None), (1, 0, None), (0, 0, None), (0, 0, None)]
                vectors += [(int(index == 3), int(code[index]), int(IR_CAPTURE[3 - index])) for index in range(4)]
                vectors += [(1, 0, None), (0, 0, None)]
            elif step == "dr" and len(words) in (3, 5) and words[1].isdigit() and (len(words) == 3 or words[3] == "expect"):
                length = int(words[1])
                try:
                    value = int(words[2], 16)
                    expected = int(words[4], 16) if len(words) == 5 else None
                except ValueError:
                    raise DefinitionError(f"{where}: cannot read '{line.strip()}'")
                if length < 1:
                    raise DefinitionError(f"{where}: register length {length}")
                vectors += [(1, 0, None), (0, 0, None), (0, 0, None)]
                for index in range(length):
                    strobe = None if expected is None else (expected >> index) & 1
                    vectors.append((int(index == length - 1), (value >> index) & 1, strobe))
                vectors += [(1, 0, None), (0, 0, None)]
            elif step == "idle" and len(words) == 2 and words[1].isdigit():
                vectors += [(0, 0, None)] * int(words[1])
            elif step == "clk" and len(words) == 2 and words[1].isdigit():
                vectors.append(("clk", int(words[1])))
            else:
                raise DefinitionError(f"{where}: cannot read '{line.strip()}'")
    if not vectors:
        raise DefinitionError(f"{path}: no steps")
    return vectors


# STIL writing
def quoted(name):
    if '"' in name:
        raise DefinitionError(f"name {name} holds a quote")
    return f'"{name}"'


def port_bits(module):
    inputs, outputs = [], []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction not in ("input", "output"):
            raise DefinitionError(f"port {port} of {module.name} is {direction or 'undeclared'}")
        bits = module.bits(port)
        if port in module.ranges:
            high, low = module.ranges[port]
            bits = sorted(bits, key=lambda bit: int(bit[bit.index("[") + 1:-1]))
        (inputs if direction == "input" else outputs).extend(bits)
    return inputs, outputs


def group(name, members, attribute=""):
    body = " +\n    ".join(quoted(member) for member in members)
    return f"  {quoted(name)} = '{body}'{attribute};"


def write_stil(path, level, sources, inputs, outputs, chains, vectors, scan_in, scan_out):
    lines = []
    add = lines.append
    add("STIL 1.0;")
    add("")
    add("Header {")
    add(f'  Title "{level} scan chains and scan procedures";')
    for source in sources:
        add(f"  Source {quoted(os.path.basename(source))};")
    add("  History {")
    add("    Ann {* Generated by scripts/scan_defs.py from the chain files and netlists named as sources. Do not edit. *}")
    add("    Ann {* Cell names are the netlist's flat instance names without Verilog escapes. At the unit level a cell")
    add("       inside a slice is named by the slice instance, a slash and its name in the slice netlist. *}")
    add("    Ann {* A cell's value is the value at its SI pin when it is clocked. SDFH drives QN only, so every flop")
    add("       inverts towards the next cell: \"!\" before a cell marks an inversion between the cell before it")
    add("       (or the scan-in port) and this cell, and ScanInversion gives the whole chain's. Lockup latches")
    add("       (DLLx1, open while their clock is low) hold no scan state and do not count in ScanLength. *}")
    add("  }")
    add("}")
    add("")

    add("Signals {")
    for bit in inputs:
        add(f"  {quoted(bit)} In{' { ScanIn; }' if bit in scan_in else ';'}")
    for bit in outputs:
        add(f"  {quoted(bit)} Out{' { ScanOut; }' if bit in scan_out else ';'}")
    add("}")
    add("")

    add("SignalGroups {")
    add(group("_pi", inputs))
    add(group("_po", outputs))
    add(group("_si", scan_in, " { ScanIn; }"))
    add(group("_so", scan_out, " { ScanOut; }"))
    add(group("_scan_clocks", SCAN_CLOCKS))
    add("}")
    add("")

    # Shift at 10 ns with clk and ring_clk on the same edges. Inputs change
    # at the start of the period and outputs are strobed before the clocks
    # rise. The TAP table runs TCK at 20 ns with the other clocks stopped.
    add("Timing {")
    add('  WaveformTable "shift" {')
    add(f"    Period '{SHIFT_PERIOD_NS}ns';")
    add("    Waveforms {")
    add("      \"_pi\" { 01ZN { '0ns' D/U/Z/N; } }")
    add("      \"_po\" { LHXT { '0ns' X; '4ns' L/H/X/T; } }")
    add("      \"_scan_clocks\" { P { '0ns' D; '5ns' U; '9ns' D; } }")
    add("    }")
    add("  }")
    add('  WaveformTable "tap" {')
    add(f"    Period '{TCK_PERIOD_NS}ns';")
    add("    Waveforms {")
    add("      \"_pi\" { 01ZN { '0ns' D/U/Z/N; } }")
    add("      \"_po\" { LHXT { '0ns' X; '9ns' L/H/X/T; } }")
    add("      \"jtag_tck\" { P { '0ns' D; '10ns' U; '15ns' D; } }")
    add("    }")
    add("  }")
    add("}")
    add("")

    add("ScanStructures {")
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        clocks = sorted({cell["clock"] for cell in flops}, key=SCAN_CLOCKS.index)
        add(f"  ScanChain {quoted('chain_' + str(chain['index']))} {{")
        add(f"    ScanLength {len(flops)};")
        add(f"    ScanIn {quoted(chain['in'])};")
        add(f"    ScanOut {quoted(chain['out'])};")
        add(f"    ScanInversion {chain['inversion']};")
        add(f"    ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};")
        for number, run in enumerate(chain["segments"], 1):
            latches = ", ".join(f"{latch['name']} on {latch['clock']}" for latch in run["lockups"])
            behind = f", behind lockup latch {latches}" if latches else ""
            add(f"    Ann {{* segment {number}: cells {run['first']} to {run['last']} on {run['clock']}{behind} *}}")
        for latch in chain["trailing"]:
            add(f"    Ann {{* lockup latch {latch['name']} on {latch['clock']} between the last cell and {chain['out']} *}}")
        add("    ScanCells")
        count = 0
        run_starts = {run["first"]: number for number, run in enumerate(chain["segments"], 1)}
        for cell in chain["cells"]:
            if cell["kind"] == "lockup":
                continue
            count += 1
            if count in run_starts:
                add(f"      // segment {run_starts[count]}")
            add(f"      {'! ' if cell['inverted'] else ''}{quoted(cell['name'])}")
        add("    ;")
        add("  }")
    add("}")
    add("")

    held = "; ".join(f"{quoted(name)}=1" for name in HELD_HIGH if name in inputs)
    has_tap = "jtag_tck" in inputs
    if not has_tap:
        held += '; "test_mode"=1; "mbist_en"=0'
    add("Procedures {")
    add('  "load_unload" {')
    add('    W "shift";')
    add("    Ann {* scan_en high. rst_n and ring_rst_n may be pulsed low in shift cycles only, where every scan")
    add("       flop takes SI, so a reset reaches the non-scan flops alone. They are shown held high. *}")
    tap_idle = '"jtag_tck"=0; "jtag_tms"=0; "jtag_tdi"=0; ' if has_tap else ""
    add(f'    C {{ "scan_en"=1; {held}; {tap_idle}"_scan_clocks"=00; "_po"=\\r{len(outputs)} X; }}')
    add('    Shift { V { "_si"=\\r' + str(len(scan_in)) + ' #; "_so"=\\r' + str(len(scan_out)) + ' #; "_scan_clocks"=PP; } }')
    add("  }")
    add('  "capture" {')
    add('    W "shift";')
    add("    Ann {* scan_en low, rst_n and ring_rst_n held high through every capture cycle. The at-speed capture")
    add("       on clk (900 MHz, launched off capture) holds the same values. *}")
    add(f'    C {{ "scan_en"=0; {held}; {tap_idle}"_po"=\\r{len(outputs)} X; }}')
    add(f'    F {{ "scan_en"=0; {held}; }}')
    add('    V { "_pi"=\\r' + str(len(inputs)) + ' #; }')
    add('    V { "_po"=\\r' + str(len(outputs)) + ' #; }')
    add('    V { "_scan_clocks"=PP; }')
    add("  }")
    add("}")
    add("")

    add("MacroDefs {")
    add('  "test_setup" {')
    if vectors:
        add("    Ann {* test_mode through SCAN_CFG as the scan set-up sequence gives it, then two clk cycles")
        add("       before the first shift, since the slices synchronize test_mode on clk. *}")
        add('    W "tap";')
        add(f'    C {{ "scan_en"=0; {held}; "_scan_clocks"=00; "jtag_tck"=0; "jtag_tms"=1; "jtag_tdi"=0; "jtag_tdo"=X; }}')
        for vector in vectors:
            if vector[0] == "clk":
                add('    W "shift";')
                add(f'    Loop {vector[1]} {{ V {{ "_scan_clocks"=PP; }} }}')
                add('    W "tap";')
                continue
            tms, tdi, tdo = vector
            strobe = "X" if tdo is None else "LH"[tdo]
            add(f'    V {{ "jtag_tck"=P; "jtag_tms"={tms}; "jtag_tdi"={tdi}; "jtag_tdo"={strobe}; }}')
    else:
        add("    Ann {* test_mode high and mbist_en low for the whole test, then two clk cycles before the first shift. *}")
        add('    W "shift";')
        add(f'    C {{ "scan_en"=0; {held}; "_scan_clocks"=00; }}')
        add('    Loop 2 { V { "_scan_clocks"=PP; } }')
    add("  }")
    add("}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tsu_slice", "tsu_top"), required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sequence", help="scan set-up TAP sequence, needed at the unit level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    unit = arguments.level == "tsu_top"
    if unit and not (arguments.top_chains and arguments.top_netlist and arguments.sequence):
        raise DefinitionError("the unit level needs --top-chains, --top-netlist and --sequence")

    sources = [arguments.slice_chains, arguments.slice_netlist]
    if unit:
        sources = [arguments.top_chains, arguments.top_netlist] + sources + [arguments.sequence]
    for source in sources:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise DefinitionError(f"missing input {source}")
    lef_files = [path for pattern in arguments.lef for path in glob.glob(pattern)]
    if not lef_files:
        raise DefinitionError(f"no LEF in {arguments.lef}")
    outputs = lef_outputs(lef_files)

    slice_modules = read_netlist(arguments.slice_netlist)
    if "tsu_slice" not in slice_modules:
        raise DefinitionError(f"{arguments.slice_netlist} holds no module tsu_slice")
    views = {"slice": View(slice_modules["tsu_slice"], slice_modules, outputs)}
    slice_chains = read_chains(arguments.slice_chains, top=False)
    slice_instances = []
    if unit:
        top_modules = read_netlist(arguments.top_netlist)
        if "tsu_top" not in top_modules:
            raise DefinitionError(f"{arguments.top_netlist} holds no module tsu_top")
        views["top"] = View(top_modules["tsu_top"], {"tsu_slice": slice_modules["tsu_slice"]}, outputs)
        slice_instances = sorted(name for name, cell in views["top"].module.cells.items() if cell == "tsu_slice")
        chains_in = read_chains(arguments.top_chains, top=True)
        view = views["top"]
        wanted = 16
    else:
        chains_in = slice_chains
        view = views["slice"]
        wanted = 8

    failures = []

    def rule(ok, message):
        if not ok:
            print(f"FAIL  {message}")
            failures.append(message)

    # Chains, each walked through the netlist
    rule([chain["index"] for chain in chains_in] == list(range(wanted)),
         f"{len(chains_in)} chains with indexes {[chain['index'] for chain in chains_in]}, 0 to {wanted - 1} wanted")
    walker = Walker(views, slice_chains, slice_instances)
    chains = []
    for chain in chains_in:
        rule(chain["in"] == f"scan_in[{chain['index']}]" and chain["out"] == f"scan_out[{chain['index']}]",
             f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
        cells = []
        inversion = walker.walk(chain, "top" if unit else "slice", view, cells)
        runs, trailing = segments(cells)
        chains.append({"index": chain["index"], "in": chain["in"], "out": chain["out"], "cells": cells,
                       "inversion": inversion, "segments": runs, "trailing": trailing})
    for problem in walker.problems:
        rule(False, problem)

    # Every scan flop in a chain, every slice chain once in every slice
    scan_flops = {name for name, cell in views["slice"].module.cells.items() if cell.startswith("SDF")}
    if unit:
        scan_flops = {f"{instance}/{name}" for instance in slice_instances for name in scan_flops}
        scan_flops |= {name for name, cell in views["top"].module.cells.items() if cell.startswith("SDF")}
        uses = {}
        for chain in chains_in:
            for entry in chain["cells"]:
                if entry[0] == "block":
                    uses[(entry[1], entry[2])] = uses.get((entry[1], entry[2]), 0) + 1
        wanted_blocks = {(instance, index) for instance in slice_instances for index in range(8)}
        rule(set(uses) == wanted_blocks and all(count == 1 for count in uses.values()),
             f"{len(uses)} of {len(wanted_blocks)} slice chains joined once each")
    missing = sorted(scan_flops - set(walker.listed))
    rule(not missing, f"{len(missing)} scan flops of the netlist in no chain {missing[:3]}")

    # Clocks and lockup latches
    for chain in chains:
        for cell in chain["cells"]:
            rule(cell["clock"] in SCAN_CLOCKS, f"chain {chain['index']}: {cell['name']} is clocked from {cell['clock']}")
        if chain["inversion"] is None:
            continue
        for latch in chain["trailing"]:
            rule(chain["segments"] and latch["clock"] == chain["segments"][-1]["clock"],
                 f"chain {chain['index']}: lockup {latch['name']} on {latch['clock']} behind a cell on another clock")
        for before, after in zip(chain["segments"], chain["segments"][1:]):
            rule(after["lockups"] or before["clock"] == after["clock"],
                 f"chain {chain['index']}: no lockup latch between cells {before['last']} and {after['first']}")
            for latch in after["lockups"]:
                rule(latch["clock"] == before["clock"],
                     f"chain {chain['index']}: lockup {latch['name']} on {latch['clock']}, launching cell on {before['clock']}")

    vectors = tap_vectors(arguments.sequence) if unit else []
    module = views["top" if unit else "slice"].module
    inputs, outputs_bits = port_bits(module)
    scan_in = [f"scan_in[{index}]" for index in range(wanted)]
    scan_out = [f"scan_out[{index}]" for index in range(wanted)]
    needed = list(SCAN_CLOCKS) + ["scan_en", "rst_n", "ring_rst_n"] + scan_in
    needed += ["jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n"] if unit else ["test_mode", "mbist_en"]
    absent = [name for name in needed if name not in inputs]
    absent += [name for name in scan_out + (["jtag_tdo"] if unit else []) if name not in outputs_bits]
    rule(not absent, f"ports {absent[:4]} are not in the netlist")

    # Summary
    print(f"{arguments.level}: {len(chains)} chains")
    print(f"{'chain':>5} {'in':>12} {'out':>13} {'length':>7} {'inversion':>10} {'lockups':>8}  segments")
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        runs = " ".join(f"{run['clock']}:{run['last'] - run['first'] + 1}" for run in chain["segments"])
        print(f"{chain['index']:>5} {chain['in']:>12} {chain['out']:>13} {flops:>7} {chain['inversion']:>10} {lockups:>8}  {runs}")

    if failures:
        print(f"SCAN DEFS FAIL: {arguments.level}, {len(failures)} findings")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_stil(arguments.out + ".new", arguments.level, sources, inputs, outputs_bits, chains, vectors, scan_in, scan_out)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"SCAN DEFS PASS: {arguments.level}, {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefinitionError, NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {error}")
        print("SCAN DEFS FAIL: could not run")
        sys.exit(1)
