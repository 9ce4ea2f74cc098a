#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import four_state  # noqa: E402

ROOT = four_state.ROOT
SHIFT_NS = 40.0
MAX_FLOPS = 400
# The flush and the pattern each cover this many cycles, so a chain up to
# this long is still measured (and failed on its length).
WINDOW = 1024

# The top's scan ports carry its own chains first, then each partition's
# chains in instance order (scan_in[8 + 16L +: 16] on u_laneL).
PARTITION = "tqm_lane"
PARTITION_INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CHAIN_REPORTS = {"tqm_top": "chains.rpt", PARTITION: "scan_chains.rpt"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


four_state.fail = fail


def flat_design(netlists, top, out):
    libs = [four_state.need(four_state.STDCELL_LIB)]
    libs += [four_state.need(os.path.join(four_state.KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"))
             for name in four_state.SRAMS]
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [
        f"hierarchy -check -top {top}",
        "setattr -mod -unset keep_hierarchy *",
        "flatten",
        f"write_verilog -noattr {out}/design.v",
        f"write_json {out}/design.json",
    ]
    script = os.path.join(out, "design.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    env = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    four_state.run(["yosys", "-q", "-s", script], os.path.join(out, "yosys.log"), 1800, env=env)
    with open(four_state.need(os.path.join(out, "design.json"))) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"no module {top} in the netlists")
    return modules[top]


# Change one scan flop's scan input in the flat netlist: tie_scan_input ties it
# low, which cuts its chain, and skip_scan_flop gives the next flop on the chain
# the same scan input, which leaves the chain one flop short but still shifting.
def plant(fault_file, out):
    with open(four_state.need(fault_file)) as handle:
        fault = json.load(handle)
    action = fault.get("action")
    if action not in ("tie_scan_input", "skip_scan_flop"):
        fail(f"unknown planted fault action {action}")
    path = os.path.join(out, "design.v")
    with open(path) as handle:
        text = handle.read()
    instances = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))

    # restrict to the top's own flops or to the partitions' flops
    scope = fault.get("scope", "any")
    inside = tuple(f"\\{name}." for name in PARTITION_INSTANCES)
    if scope == "top":
        instances = [item for item in instances if not item.group(1).startswith(inside)]
    elif scope == "partition":
        instances = [item for item in instances if item.group(1).startswith(inside)]
    elif scope != "any":
        fail(f"unknown planted fault scope {scope}")

    def pin(item, name):
        found = re.findall(rf"\.{name}\(([^)]*)\)", item.group(2))
        return found[0].strip() if len(found) == 1 else None

    # a flop to skip must drive the next flop's scan input directly
    if action == "skip_scan_flop":
        by_scan_input = {}
        for item in instances:
            by_scan_input.setdefault(pin(item, "SCD"), []).append(item)
        instances = [item for item in instances if len(by_scan_input.get(pin(item, "Q"), [])) == 1]
    if not instances:
        fail(f"no scan flop in scope {scope} to plant the fault in")
    chosen = instances[int(fault["position"] * (len(instances) - 1))]

    target, net = chosen, "1'b0"
    if action == "skip_scan_flop":
        target, net = by_scan_input[pin(chosen, "Q")][0], pin(chosen, "SCD")
        # An escaped name ends at white space, so keep one before the parenthesis.
        if net.startswith("\\"):
            net += " "
    body, count = re.subn(r"\.SCD\([^)]*\)", lambda match: f".SCD({net})", target.group(2))
    if count != 1:
        fail(f"scan input of {target.group(1)} not found once")
    text = text[:target.start(2)] + body + text[target.end(2):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scan_shift: planted fault: {fault['description']} ({chosen.group(1)})")
    return fault


# Chain lengths from a stitch report, and the level that wrote it. The top's
# stitch writes "chain 3  clk   120 flops  first ... last", the partition's a
# table row "3  383  scan_in[3]  scan_out[3]  first -> last".
def read_chains(path):
    with open(four_state.need(path)) as handle:
        text = handle.read()
    top = {int(index): int(length)
           for index, length in re.findall(r"^chain (\d+)\s+\S+\s+(\d+) flops\s", text, re.M)}
    partition = {}
    for index, length, port_in, port_out in re.findall(
            r"^\s*(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]", text, re.M):
        if not index == port_in == port_out:
            fail(f"{path}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
        partition[int(index)] = int(length)
    if bool(top) == bool(partition):
        fail(f"{path} is no stitch report of either level")
    level, lengths = ("tqm_top", top) if top else (PARTITION, partition)
    if sorted(lengths) != list(range(len(lengths))):
        fail(f"{path}: chains {sorted(lengths)} are not numbered from 0")
    return level, lengths


# Chain lengths of each level, from one stitch report each
def read_levels(top, reports):
    found = {}
    for path in reports:
        level, lengths = read_chains(path)
        if level in found:
            fail(f"two stitch reports of {level}: {found[level][0]} and {path}")
        found[level] = (path, lengths)
        print(f"scan_shift: {len(lengths)} chains of {level}, {sum(lengths.values())} flops, from {path}")
    for level in {top, PARTITION}:
        if level not in found:
            fail(f"no stitch report of {level}, so its chains have no definition")
    return {level: lengths for level, (path, lengths) in found.items()}


# Expected length and name of the chain on each scan port bit
def chain_definitions(top, levels, width):
    definitions = [(length, f"{top} chain {index}") for index, length in sorted(levels[top].items())]
    if top != PARTITION:
        lengths = levels[PARTITION]
        for instance in PARTITION_INSTANCES:
            definitions += [(length, f"{instance} chain {index}") for index, length in sorted(lengths.items())]
    if len(definitions) != width:
        fail(f"the stitch reports define {len(definitions)} chains, but {top} has {width} scan ports")
    return definitions


def ports(module):
    found = {}
    for name, port in module["ports"].items():
        found[name] = (port["direction"], len(port["bits"]))
    return found


# bench: test mode, scan enable, resets inactive, every other input low
def write_bench(path, top, port_list, chains, cycles, clocks, resets):
    scan_width = port_list["scan_in"][1]
    lines = [
        "// Generated by scripts/scan_shift.py from the netlist's ports; do not edit",
        "`timescale 1ns/1ps",
        "module tqm_scan_tb;",
        f"  reg [{scan_width - 1}:0] scan_in = 0;",
        "  reg shift_clock = 1'b0;",
        "  integer cycle;",
        "  integer samples;",
    ]
    connections = []
    for name, (direction, width) in sorted(port_list.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif direction == "output":
            lines.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif name in resets or name in ("test_mode", "scan_en"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({width}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    half = SHIFT_NS / 2
    lines += [
        "",
        f"  always #{half} shift_clock = ~shift_clock;",
        "",
        "  // chain inputs, one line per cycle",
        f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        "",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    samples = $fopen(\"shifted.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      // apply after a rising edge, sample 1 ns before the next one",
        "      @(posedge shift_clock);",
        "      #5.0 scan_in = pattern[cycle];",
        f"      #{SHIFT_NS - 6.0};",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      if (cycle % 256 == 255) $display(\"shifted %0d cycles\", cycle + 1);",
        "    end",
        "    $fclose(samples);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# each chain's length and polarity from its input and output streams
def measure(chain, sent, seen):
    total = len(sent)
    results = []
    for delay in range(0, WINDOW + 1):
        for inverted in (False, True):
            good = True
            for cycle in range(delay, total):
                expected = sent[cycle - delay] ^ inverted
                if seen[cycle] != str(expected):
                    good = False
                    break
            if good:
                results.append((delay, inverted))
                break
        if results:
            break
    if not results:
        unknown = sum(1 for value in seen[WINDOW:] if value not in "01")
        ones = sum(1 for value in seen[WINDOW:] if value == "1")
        return None, f"no shift of the pattern matches ({unknown} unknown, {ones} ones of {total - WINDOW} sampled)"
    return results[0], ""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist (repeat for a top and its partition)")
    parser.add_argument("--odb", action="append", default=[],
                        help="database to write a netlist from with openroad (repeatable)")
    parser.add_argument("--top", required=True, help="module at the top of the netlists")
    parser.add_argument("--clock", action="append", default=None, help="clock ports (default clk and pclk)")
    parser.add_argument("--reset", action="append", default=None, help="active-low resets (default rst_n and presetn)")
    parser.add_argument("--chains", action="append", default=[],
                        help="stitch report of each level (default reports/ beside each database)")
    parser.add_argument("--plant", help="fault file from tests/cases/checks, which the run must catch")
    parser.add_argument("--out", help="build folder (default build/checks/scan_shift/TOP)")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()
    clocks = args.clock or ["clk", "pclk"]
    resets = args.reset or ["rst_n", "presetn"]

    planted = "_planted" if args.plant else ""
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", "scan_shift", args.top + planted))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    netlists = [four_state.need(os.path.abspath(path)) for path in args.netlist]
    if not netlists and not args.odb:
        fail("give at least one --netlist or --odb")
    print(f"scan_shift: {args.top} from {' '.join(args.netlist + args.odb)}, build folder {out}")

    # netlists of databases
    reports = [os.path.abspath(path) for path in args.chains]
    for position, database in enumerate(args.odb):
        netlist = os.path.join(out, f"database_{position}.v")
        script = os.path.join(out, f"database_{position}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {four_state.need(os.path.abspath(database))}\nwrite_verilog {netlist}\n")
        print(f"scan_shift: writing {netlist} from {database}")
        four_state.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                       os.path.join(out, f"database_{position}.log"), 1800)
        netlists.append(four_state.need(netlist))

        # Take the database's chain definition from its own build folder unless one is given.
        with open(netlist) as handle:
            modules = re.findall(r"^module (\S+)", handle.read(), re.M)
        if not args.chains and len(modules) == 1 and modules[0] in CHAIN_REPORTS:
            reports.append(os.path.join(os.path.dirname(os.path.abspath(database)), "reports",
                                        CHAIN_REPORTS[modules[0]]))

    # The top's netlist holds the partition as a black box, so its own netlist must come too.
    defined = set()
    for path in netlists:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+\\?(\w+)", handle.read(), re.M))
    if args.top not in defined:
        fail(f"no netlist defines {args.top}")
    if args.top != PARTITION and PARTITION not in defined:
        fail(f"no netlist defines {PARTITION}, give the partition's database or netlist too")

    levels = read_levels(args.top, reports)

    # flat netlist and its scan flops
    print("scan_shift: flattening with yosys")
    module = flat_design(netlists, args.top, out)
    port_list = ports(module)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in port_list:
            fail(f"{args.top} has no port {name}")
    chains = port_list["scan_in"][1]
    if port_list["scan_out"][1] != chains:
        fail(f"scan_in has {chains} bits and scan_out {port_list['scan_out'][1]}")
    scan_flops = sum(1 for cell in module["cells"].values() if re.match(r"^sg13g2_sdf", cell["type"]))
    plain_flops = sum(1 for cell in module["cells"].values() if re.match(r"^sg13g2_df", cell["type"]))
    print(f"scan_shift: {chains} chains, {scan_flops} scan flops, {plain_flops} flops without scan")
    definitions = chain_definitions(args.top, levels, chains)
    fault = None
    if args.plant:
        fault = plant(args.plant, out)

    # zeros to flush every chain, then a random pattern per chain
    generator = random.Random(2026)
    cycles = 2 * WINDOW + 64
    sent = [[0] * WINDOW + [1] + [generator.randint(0, 1) for _ in range(cycles - WINDOW - 1)]
            for _ in range(chains)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    write_bench(os.path.join(out, "bench.v"), args.top, port_list, chains, cycles, clocks, resets)

    # compile with the kit's models and shift
    models = [four_state.delayed_models(out), four_state.need(four_state.UDP_MODELS)]
    models += [four_state.need(os.path.join(four_state.KIT, "sg13g2_sram", "verilog", f"{name}.v"))
               for name in four_state.SRAMS]
    models += [four_state.need(os.path.join(four_state.KIT, "sg13g2_sram", "verilog", name))
               for name in four_state.SRAM_CORES]
    print("scan_shift: compiling with iverilog")
    four_state.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", "sim.vvp", "-s", "tqm_scan_tb",
                    "bench.v", "design.v"] + models, os.path.join(out, "iverilog.log"), 1800, cwd=out)
    print(f"scan_shift: shifting {cycles} cycles at {SHIFT_NS:g} ns")
    four_state.run(["vvp", "-n", "sim.vvp"], os.path.join(out, "sim.log"), args.timeout, cwd=out)
    with open(os.path.join(out, "sim.log")) as handle:
        if "SHIFT DONE" not in handle.read():
            fail(f"the shift did not finish, log {out}/sim.log")
    with open(four_state.need(os.path.join(out, "shifted.txt"))) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        fail(f"shifted.txt holds {len(rows)} rows, {cycles} of {chains} bits expected")

    # compare each chain, scan_out bit 0 being the last column
    broken = 0
    mismatched = 0
    longest = 0
    total = 0
    for chain in range(chains):
        seen = "".join(row[chains - 1 - chain] for row in rows)
        defined, name = definitions[chain]
        found, reason = measure(chain, sent[chain], seen)
        if found is None:
            broken += 1
            print(f"scan_shift: chain {chain} ({name}): broken, {reason}")
            continue
        length, inverted = found
        total += length
        longest = max(longest, length)
        note = ", inverted" if inverted else ""
        over = f", over the limit of {MAX_FLOPS}" if length > MAX_FLOPS else ""
        if length != defined:
            mismatched += 1
            note += f", MISMATCH against {defined} defined"
        print(f"scan_shift: chain {chain} ({name}): {length} flops{note}{over}")

    # Only a chain fault counts for a planted run, not a flop limit or a flop without scan.
    problems = []
    if broken:
        problems.append(f"{broken} broken chains")
    if mismatched:
        problems.append(f"{mismatched} chains differ in length from their definition")
    if not broken and total != scan_flops:
        problems.append(f"chains hold {total} flops but the netlist has {scan_flops} scan flops")
    caught = list(problems)
    if longest > MAX_FLOPS:
        problems.append(f"longest chain {longest} flops, limit {MAX_FLOPS}")
    if plain_flops:
        problems.append(f"{plain_flops} flops without scan")
    figures = (f"{chains} chains, {chains - broken} shift, {chains - broken - mismatched} match their definition, "
               f"{total} flops on them, longest {longest}, {cycles} cycles, {time.time() - started:.0f} s")
    if fault:
        if caught:
            print(f"scan_shift: PASS planted fault caught: {'; '.join(caught)} ({figures})")
            return 0
        print(f"scan_shift: FAIL planted fault not caught ({figures})")
        return 1
    if problems:
        print(f"scan_shift: FAIL {'; '.join(problems)} ({figures})")
        return 1
    print(f"scan_shift: PASS {figures}, of {scan_flops} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
