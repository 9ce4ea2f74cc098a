#!/usr/bin/env python3
# Survivor trace comparison at the top's ports

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "survivors")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
         "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# the five survivors of the top's general draw, and one mutant that the bench catches
SURVIVORS = ["17_cache_reset", "18_sender_busy", "19_root_enable", "21_ref_write_clock", "25_capture_rdata_reset"]
CAUGHT = ["01_cfg_read_valid"]

# The clock gate is a kit cell with no model in the RTL. The latch is open
# while the clock is low, as in the cell's Liberty statetable.
GATE_MODEL = """// Clock gate cell model, written by scripts/survivor_trace.py
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Each run starts from all ones, as sign-off's mutant runs do, and again
# from zeros. Random start values are not used.
STARTS = {
    "ones": ["+verilator+seed+1", "+verilator+rand+reset+1"],
    "zeros": ["+verilator+seed+1", "+verilator+rand+reset+0"],
}

TRACE_LINE = re.compile(r"^TRACE (\d+) (\d+) (clk|pclk)([+-]) (\w+) ([0-9a-f]+)$")
TRACE_MARK = re.compile(r"^TRACE (START|END) (\d+) (\d+)$")


def fail(message):
    print(f"survivor_trace: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"survivor_trace: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran over {timeout} s, log {log}")
    return result.returncode


# output ports of the top from its ANSI header
def top_outputs(path, top):
    with open(need(path)) as handle:
        text = handle.read()
    header = re.search(rf"^module\s+{top}\b(.*?)^\);", text, re.M | re.S)
    if not header:
        fail(f"no port list of {top} in {path}")
    outputs = []
    for line in header.group(1).splitlines():
        code = line.split("//")[0].strip()
        if not code.startswith("output"):
            continue
        port = re.fullmatch(r"output\s+(?:logic|wire|reg)?\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?", code)
        if not port:
            fail(f"cannot read the output declaration '{code}' in {path}")
        outputs.append((port.group(2), int(port.group(1) or 0) + 1))
    if not outputs:
        fail(f"{top} has no outputs in {path}")
    return outputs


# Sample every output at each edge of both clocks and print it when it
# changes, with the event number, the clk cycle and the edge. Tracing starts
# once every reset pin has been asserted, because the outputs before that
# follow from the simulator's start values alone.
def write_trace(path, top, clocks, resets, outputs):
    ports = [f"  input logic {name}" for name in clocks + [name for name, _ in resets]]
    ports += [f"  input logic [{width - 1}:0] {name}" for name, width in outputs]
    lines = [f"// Port trace of {top}, written by scripts/survivor_trace.py",
             "module survivor_trace (", ",\n".join(ports), ");", "",
             "  longint unsigned events = 0;",
             "  longint unsigned cycles = 0;",
             "  bit started = 1'b0;",
             "  bit clk_was = 1'b0;"]
    lines += [f"  bit {name}_seen = 1'b0;" for name, _ in resets]
    lines += [f"  logic [{width - 1}:0] {name}_was;" for name, width in outputs]
    clk, pclk = clocks
    lines += ["", f"  always @({clk} or {pclk}) begin",
              "    string clock_edge;",
              f"    if ({clk} != clk_was) begin",
              f"      clock_edge = {clk} ? \"clk+\" : \"clk-\";",
              f"      if ({clk}) cycles++;",
              "    end else begin",
              f"      clock_edge = {pclk} ? \"pclk+\" : \"pclk-\";",
              "    end",
              f"    clk_was = {clk};",
              "    events++;"]
    for name, level in resets:
        lines += [f"    if ({name} == 1'b{level}) {name}_seen = 1'b1;"]
    armed = " && ".join(f"{name}_seen" for name, _ in resets)
    lines += [f"    if (!started && {armed}) $display(\"TRACE START %0d %0d\", events, cycles);",
              f"    if (started || ({armed})) begin"]
    for name, _ in outputs:
        lines += [f"      if (!started || {name} != {name}_was)",
                  f"        $display(\"TRACE %0d %0d %s {name} %h\", events, cycles, clock_edge, {name});",
                  f"      {name}_was = {name};"]
    lines += ["      started = 1'b1;", "    end", "  end", "",
              "  final $display(\"TRACE END %0d %0d\", events, cycles);", "", "endmodule", "",
              f"bind {top} survivor_trace u_survivor_trace (",
              ",\n".join(f"  .{name} ({name})" for name in clocks + [name for name, _ in resets]
                          + [name for name, _ in outputs]),
              ");", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# copy the design's sources and apply one case's patch to the copy
def scratch_sources(design, folder, patch):
    for path in design["files"]:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(need(os.path.join(ROOT, path)), target)
    if patch:
        log = os.path.join(folder, "patch.log")
        if run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i", patch],
               log, 60, cwd=folder) != 0:
            fail(f"{os.path.basename(patch)} does not apply to the RTL, log {log}")
        with open(log) as handle:
            patched = re.findall(r"^patching file (\S+)", handle.read(), re.M)
        outside = [path for path in patched if path not in design["files"]]
        if not patched or outside:
            fail(f"{os.path.basename(patch)} patches {patched}, which are not all design files")
    return [os.path.join(folder, path) for path in design["files"]]


def build(name, design, folder, patch, support, timeout):
    start = time.time()
    if patch:
        with open(patch) as handle:
            say(f"{name}: {handle.readline().strip()}")
    sources = scratch_sources(design, folder, patch)
    bench = [need(os.path.join(ROOT, path)) for path in design["bench"]["files"]]
    # Build without assertions, as sign-off builds its mutants.
    command = ["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "-j", "1"]
    command += [f"-I{os.path.join(ROOT, path)}" for path in design["bench"]["inc"] + design["inc"]]
    command += support + sources + bench
    log = os.path.join(folder, "build.log")
    if run(command, log, timeout) != 0:
        fail(f"build of {name} failed, log {log}")
    binary = os.path.join(folder, "obj", "bench")
    if not os.path.isfile(binary):
        fail(f"build of {name} wrote no binary, log {log}")
    say(f"built {name} in {time.time() - start:.0f} s")
    return binary


# a run's trace lines, its start and end marks and the bench's verdict
class Trace:
    def __init__(self, log):
        self.log = log
        self.lines = []
        self.marks = {}
        self.verdict = None
        with open(log, errors="replace") as handle:
            text = handle.read().splitlines()
        for line in text:
            if line.startswith("TRACE"):
                mark = TRACE_MARK.match(line)
                change = TRACE_LINE.match(line)
                if mark and mark.group(1) not in self.marks:
                    self.marks[mark.group(1)] = (int(mark.group(2)), int(mark.group(3)))
                elif change and "START" in self.marks and "END" not in self.marks:
                    self.lines.append(change.groups())
                else:
                    fail(f"cannot read '{line}' in {log}")
            elif line.startswith("BENCH PASS"):
                self.verdict = "PASS"
            elif line.startswith("BENCH FAIL"):
                self.verdict = "FAIL"
        if "END" not in self.marks:
            fail(f"the run did not finish (no TRACE END line), log {log}")
        if "START" not in self.marks:
            fail(f"no TRACE START line, so the resets were never seen asserted, log {log}")
        if self.verdict is None:
            fail(f"no BENCH PASS or BENCH FAIL line in {log}")
        if not self.lines:
            fail(f"no output samples in {log}")
        self.start = self.marks["START"][1]
        self.cycles = self.marks["END"][1]


# first sample at which two traces differ, as (cycle, edge, output), or None
def first_difference(base, other):
    if base.marks["START"] != other.marks["START"]:
        return min(base.start, other.start), "start", "reset"
    for line, mutant in zip(base.lines, other.lines):
        if line != mutant:
            first = min((line, mutant), key=lambda item: int(item[0]))
            return int(first[1]), first[2] + first[3], first[4]
    if len(base.lines) != len(other.lines):
        longer = base.lines if len(base.lines) > len(other.lines) else other.lines
        extra = longer[min(len(base.lines), len(other.lines))]
        return int(extra[1]), extra[2] + extra[3], extra[4]
    if base.marks["END"] != other.marks["END"]:
        return min(base.cycles, other.cycles), "end", "run length"
    return None


# run jobs on a pool of threads, and stop at the first failure
def run_all(tasks, jobs):
    results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {key: pool.submit(*task) for key, task in tasks.items()}
        try:
            for key, future in futures.items():
                results[key] = future.result()
        except SystemExit:
            pool.shutdown(wait=True, cancel_futures=True)
            raise
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare mutants with the design at every top output, "
                                                 "in every cycle of every bench run")
    parser.add_argument("--caught", action="store_true",
                        help="run the mutant that the bench catches instead, which must differ")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "survivor_trace"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="time-out of each build and each run in seconds")
    args = parser.parse_args()
    start = time.time()

    # runs, clocks and resets as design.json gives them
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    names = CAUGHT if args.caught else SURVIVORS
    patches = {name: need(os.path.join(CASES, f"{name}.patch")) for name in names}
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if len(clocks) != 2:
        fail(f"expected two clocks in design.json, read {clocks}")
    resets = [(reset["port"], 0 if reset["active"] == "low" else 1)
              for reset in [design["reset"]] + design.get("more_resets", [])]
    out = os.path.abspath(os.path.join(args.out, "caught" if args.caught else "survivors"))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    say(f"{len(names)} mutants and the design, {len(runs)} runs from {len(STARTS)} start states, "
        f"build folder {out}")

    # trace module and cell models shared by every build
    top_file = []
    for path in design["files"]:
        with open(need(os.path.join(ROOT, path))) as handle:
            if re.search(rf"^module\s+{design['top']}\b", handle.read(), re.M):
                top_file.append(path)
    if len(top_file) != 1:
        fail(f"found {design['top']} in {top_file}, not in one file")
    outputs = top_outputs(os.path.join(ROOT, top_file[0]), design["top"])
    say(f"tracing {len(outputs)} outputs ({sum(width for _, width in outputs)} bits) of {design['top']}: "
        + " ".join(name for name, _ in outputs))
    write_trace(os.path.join(out, "trace.sv"), design["top"], clocks, resets, outputs)
    with open(os.path.join(out, "cells.sv"), "w") as handle:
        handle.write(GATE_MODEL)
    support = [os.path.join(out, "cells.sv")] + [need(os.path.join(KIT, name)) for name in SRAMS]
    support.append(os.path.join(out, "trace.sv"))

    # one build for each mutant and one for the design
    designs = ["design"] + names
    binaries = run_all({name: (build, name, design, os.path.join(out, name), patches.get(name), support,
                               args.timeout) for name in designs}, args.jobs)
    say(f"builds done after {time.time() - start:.0f} s")

    # every run from every start state on every build
    cases = [(state, index) for state in STARTS for index in range(len(runs))]
    say(f"running {len(designs) * len(cases)} runs on {args.jobs} threads")

    def simulate(name, state, index):
        log = os.path.join(out, name, f"{state}_run{index}.log")
        command = [binaries[name]] + STARTS[state] + runs[index].split() + [f"+period_ns={period}"]
        code = run(command, log, args.timeout)
        trace = Trace(log)
        if code != 0 and trace.verdict == "PASS":
            fail(f"{name} run {runs[index]} exited with {code}, log {log}")
        return trace

    traces = run_all({(name, state, index): (simulate, name, state, index)
                      for name in designs for state, index in cases}, args.jobs)
    say(f"runs done after {time.time() - start:.0f} s")

    # the design must pass every run
    for state, index in cases:
        base = traces[("design", state, index)]
        if base.verdict != "PASS":
            fail(f"the design fails run {runs[index]} from {state}, log {base.log}")
        say(f"design, {state}, run {runs[index]}: cycles {base.start} to {base.cycles}, "
            f"{len(base.lines)} output changes, BENCH PASS")

    # compare each mutant with the design, run by run
    differing = {}
    for name in names:
        differing[name] = 0
        for state, index in cases:
            base = traces[("design", state, index)]
            other = traces[(name, state, index)]
            difference = first_difference(base, other)
            label = f"{name}, {state}, run {runs[index]}"
            if difference is None:
                say(f"{label}: {base.cycles - base.start} cycles compared, no difference (bench {other.verdict})")
                continue
            cycle, edge, output = difference
            differing[name] += 1
            say(f"{label}: {max(cycle - base.start, 0)} cycles compared, first difference in cycle {cycle} "
                f"at {edge} on {output} (bench {other.verdict})")

    # verdict
    elapsed = time.time() - start
    for name in names:
        say(f"{name}: differs in {differing[name]} of {len(cases)} runs")
    if args.caught:
        missed = [name for name in names if differing[name] == 0]
        if missed:
            fail(f"no difference found for {' '.join(missed)}, which the bench catches ({elapsed:.0f} s)")
        say(f"PASS every caught mutant differs from the design ({elapsed:.0f} s)")
        return 0
    found = [name for name in names if differing[name]]
    if found:
        fail(f"{' '.join(found)} differ from the design at the top's outputs ({elapsed:.0f} s)")
    say(f"PASS no survivor differs from the design at any output in any cycle of {len(cases)} runs "
        f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
