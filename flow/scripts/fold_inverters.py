#!/usr/bin/env python3
"""Inverter folding on a mapped netlist"""
import argparse
import collections
import json
import sys

# inverting gate and its complement: new type, old output pin, new output pin
COMPLEMENTS = {
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_nand3_1": ("sg13g2_and3_1", "Y", "X"),
    "sg13g2_nand4_1": ("sg13g2_and4_1", "Y", "X"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_nor3_1": ("sg13g2_or3_1", "Y", "X"),
    "sg13g2_nor4_1": ("sg13g2_or4_1", "Y", "X"),
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_and3_1": ("sg13g2_nand3_1", "X", "Y"),
    "sg13g2_and4_1": ("sg13g2_nand4_1", "X", "Y"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
    "sg13g2_or3_1": ("sg13g2_nor3_1", "X", "Y"),
    "sg13g2_or4_1": ("sg13g2_nor4_1", "X", "Y"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
    "sg13g2_a21oi_1": ("sg13g2_a21o_1", "Y", "X"),
    "sg13g2_a21o_1": ("sg13g2_a21oi_1", "X", "Y"),
}
FLOP = "sg13g2_dfrbpq_1"
FLOP_WITH_QN = "sg13g2_dfrbp_1"
INVERTER = "sg13g2_inv_1"


def index(module_name, module):
    """Return the driver and the loads of every bit; a port bit counts as a load."""
    driver = {}
    loads = collections.defaultdict(list)
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            loads[bit].append(None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"fold_inverters: {module_name}/{name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append(name)
    return driver, loads


def fold(module_name, module, counts):
    driver, loads = index(module_name, module)
    cells = module["cells"]
    folded = set()
    for name, cell in list(cells.items()):
        if cell["type"] != INVERTER:
            continue
        (source,) = cell["connections"]["A"]
        (target,) = cell["connections"]["Y"]
        if source not in driver:
            continue
        source_name, source_pin = driver[source]
        source_cell = cells[source_name]
        if source_name in folded:
            continue
        shared = len(loads[source]) > 1

        # Take the complement of a gate whose only load is the inverter.
        if source_cell["type"] in COMPLEMENTS and not shared:
            new_type, old_pin, new_pin = COMPLEMENTS[source_cell["type"]]
            counts[f"{source_cell['type']} to {new_type}"] += 1
            source_cell["type"] = new_type
            del source_cell["connections"][old_pin]
            del source_cell["port_directions"][old_pin]
            source_cell["connections"][new_pin] = [target]
            source_cell["port_directions"][new_pin] = "output"

        # Drive the inverter's loads from the flop's Q_N, and keep Q where it has other loads.
        elif source_cell["type"] == FLOP and source_pin == "Q":
            counts[f"{FLOP} to {FLOP_WITH_QN}" + (", Q kept" if shared else "")] += 1
            source_cell["type"] = FLOP_WITH_QN
            source_cell["connections"]["Q_N"] = [target]
            source_cell["port_directions"]["Q_N"] = "output"
            if not shared:
                del source_cell["connections"]["Q"]
        else:
            continue

        folded.add(source_name)
        del cells[name]
    counts["inverters removed"] += len(folded)


parser = argparse.ArgumentParser(description="Fold inverters into the gate or flop that drives them.")
parser.add_argument("input", help="netlist from Yosys write_json")
parser.add_argument("output", help="folded netlist for Yosys read_json")
args = parser.parse_args()

with open(args.input) as stream:
    design = json.load(stream)
counts = collections.Counter()
for module_name, module in design["modules"].items():
    if module.get("cells"):
        fold(module_name, module, counts)

# Drop the library cells, which come back with the libraries.
design["modules"] = {name: module for name, module in design["modules"].items()
                     if not module.get("attributes", {}).get("blackbox")}
with open(args.output, "w") as stream:
    json.dump(design, stream)

for rule, count in sorted(counts.items()):
    print(f"fold_inverters: {count:6d} {rule}")
if not counts["inverters removed"]:
    sys.exit("fold_inverters: no inverter was folded")
