#!/usr/bin/env python3
"""Bad input for scripts/chain_balance.py: the first lockup latch between two branches of clk is left out of the
slice's chain definitions and turned into a buffer in its netlist, so the two flops meet without a latch.
The branches are those that the clock tree stage builds on clk (clock_gate_N and clock_free_N), named by the
leaf buffers in front of the two flops."""

import re
import sys

chains_in, netlist_in, chains_out, netlist_out = sys.argv[1:5]


def plain(name):
    return name.replace("\\", "").strip()


with open(netlist_in) as handle:
    netlist = handle.read()

# Instances with their pins, and the instance that drives each net through Y
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
instances = {}
driven_by = {}
for match in statement.finditer(netlist):
    cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
    raw = {found.group(1): found.group(2) for found in pin.finditer(body)}
    pins = {key: plain(value) for key, value in raw.items()}
    instances[name] = (cell, pins, raw, match)
    if "Y" in pins:
        driven_by[pins["Y"]] = name


def branch(flop):
    net = instances[flop][1].get("CLK")
    leaf = re.match(r"(clock_(gate|free)_\d+)_leaf_\d+$", driven_by.get(net, ""))
    return leaf.group(1) if leaf else None


with open(chains_in) as handle:
    lines = handle.read().split("\n")
chosen = None
for position in range(1, len(lines) - 1):
    before, line, after = lines[position - 1].split(), lines[position].split(), lines[position + 1].split()
    if line[:1] != ["lockup"] or before[:1] != ["flop"] or after[:1] != ["flop"]:
        continue
    if line[1] not in instances or before[1] not in instances or after[1] not in instances:
        continue
    launch, capture = branch(before[1]), branch(after[1])
    if launch and capture and launch != capture:
        chosen = position
        break
if chosen is None:
    sys.exit(f"{chains_in}: no lockup latch between two branches of clk")

latch = lines[chosen].split()[1]
cell, pins, raw, match = instances[latch]
if not cell.startswith("DLL") or "D" not in pins or "Q" not in pins:
    sys.exit(f"{latch} is a {cell}, not a lockup latch")
print(f"{latch} dropped between {lines[chosen - 1].split()[1]} and {lines[chosen + 1].split()[1]}")

buffer = f" BUFx2_ASAP7_75t_R {match.group(2)} (.A({raw['D']}),\n    .Y({raw['Q']}));"
with open(netlist_out, "w") as handle:
    handle.write(netlist[:match.start()] + buffer + netlist[match.end():])
with open(chains_out, "w") as handle:
    handle.write("\n".join(lines[:chosen] + lines[chosen + 1:]))
