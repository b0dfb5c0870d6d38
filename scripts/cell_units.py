#!/usr/bin/env python3
# Logic cells of the flat synthesized netlist by unit: python3 scripts/cell_units.py build/emip/1_synth.v

# A cell belongs to the units whose registers, clock gates or macros it feeds, through
# any buffers, and a cell that feeds several units is shared equally between them.

import collections
import glob
import os
import re
import sys

netlist = sys.argv[1]
rtl_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")

# Output ports and instances of every RTL module
modules = {}
for path in glob.glob(os.path.join(rtl_dir, "*.v")):
    text = re.sub(r"//.*", "", open(path).read())
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        name, body = module.groups()
        outputs = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
        instances = []
        for instance in re.finditer(r"\b(emip_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", body):
            connections = re.findall(r"\.(\w+)\s*\(\s*(\w+)", instance.group(3))
            instances.append((instance.group(1), instance.group(2), connections))
        modules[name] = (outputs, instances)


def driver(module, wire, path):
    """Instance path of the unit whose output drives a wire of the module."""
    for child, instance, connections in modules[module][1]:
        for port, connected in connections:
            if connected == wire and child in modules and port in modules[child][0]:
                return driver(child, port, path + [instance])
    return path


# A register named after a wire of emip_top or emip_engine belongs to the unit that
# drives that wire, since synthesis names registers by the nets they drive.
owners = {}


def unit_of(name):
    stem = name.split("[")[0].split("$")[0]
    scope = stem.split(".")
    if len(scope) == 1 or (len(scope) == 2 and scope[0] == "u_engine"):
        if stem not in owners:
            path = driver("emip_engine", scope[1], ["u_engine"]) if len(scope) == 2 else driver("emip_top", stem, [])
            owners[stem] = ".".join(path + ["net"]) if path else "top"
        name = owners[stem]
    parts = name.split(".")
    if parts[0] == "u_engine" and len(parts) > 2:
        if parts[1] == "u_lane0" and parts[2] in ("u_multiplier_a", "u_multiplier_b"):
            return "lane, multiplier " + parts[2][-1].upper()
        if parts[1] == "u_lane0":
            return "lane, other"
        return parts[1]
    if parts[0] == "u_engine":
        return "engine"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


# Cells of the netlist
text = open(netlist).read()
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
cells = []
for cell in re.finditer(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S):
    master, name, pins = cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)
    inputs, outputs = [], []
    for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", pins.strip(), re.S):
        nets = [net.lstrip("\\") for net in re.findall(r"\\\S+|[\w$\[\]']+", re.sub(r"[{},]", " ", pin.group(2)))]
        (outputs if pin.group(1) in output_pins else inputs).extend(nets)
    cells.append((master, name, inputs, outputs))
ports = {port.lstrip("\\") for port in re.findall(r"^\s+output\s+(?:\[[^\]]*\]\s*)?(\\?\S+?)\s*;", text, re.M)}


def is_sink(master):
    return master.startswith(("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_slgcp", "RM_"))


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_tie"))


readers = collections.defaultdict(list)
for index, (master, name, inputs, outputs) in enumerate(cells):
    for net in inputs:
        readers[net].append(index)
for alias in re.finditer(r"^\s+assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
    readers[alias.group(2).lstrip("\\")].extend(readers.get(alias.group(1).lstrip("\\"), []))

# Fan-out cones as bit sets of units, deepest cells first
units = sorted({unit_of(name) for master, name, _, _ in cells if is_sink(master)} | {"ports"})
unit_bit = {unit: 1 << index for index, unit in enumerate(units)}
cone = [None] * len(cells)
for start in range(len(cells)):
    stack = [(start, False)]
    while stack:
        index, expanded = stack.pop()
        if cone[index] is not None:
            continue
        master, name, inputs, outputs = cells[index]
        if is_sink(master):
            cone[index] = unit_bit[unit_of(name)]
        elif not expanded:
            stack.append((index, True))
            stack.extend((reader, False) for net in outputs for reader in readers.get(net, []) if cone[reader] is None)
        else:
            value = 0
            for net in outputs:
                if re.split(r"\[", net)[0] in ports:
                    value |= unit_bit["ports"]
                for reader in readers.get(net, []):
                    value |= cone[reader]
            cone[index] = value

# Count
cell_count = collections.Counter()
flop_count = collections.Counter()
logic = 0
for index, (master, name, inputs, outputs) in enumerate(cells):
    if master.startswith("RM_") or is_buffer(master):
        continue
    logic += 1
    if is_sink(master):
        unit = unit_of(name)
        cell_count[unit] += 1
        flop_count[unit] += master.startswith("sg13g2_dfrbp")
        continue
    members = [unit for unit in units if cone[index] & unit_bit[unit]] or ["unread"]
    for unit in members:
        cell_count[unit] += 1 / len(members)

print(f"{'unit':24s} {'cells':>7s} {'flops':>6s}")
for unit, count in sorted(cell_count.items(), key=lambda item: -item[1]):
    print(f"{unit:24s} {count:7.0f} {flop_count[unit]:6d}")
print(f"{'logic cells':24s} {logic:7d} {sum(flop_count.values()):6d}")
