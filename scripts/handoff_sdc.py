#!/usr/bin/env python3
"""Hand-off constraints with numeric port delays"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["tqm_lane", "tqm_top"]
MODES = ["func", "shift", "capture"]
# corner: role, and the memories' corner
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typical", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m55C"),
}
MEMORIES = {
    "tqm_lane": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
    "tqm_top": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
}
HELPER = re.compile(r"^\s*source\s+\S*\bsdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
GRADE = re.compile(r"^\s*source\s.*\bgrade\.tcl\]?\s*$")
# the delay after -max or -min: a number, a variable or one bracketed command
VALUE = r"(\[(?:[^\[\]]|\[[^\[\]]*\])*\]|\S+)"


class Failure(Exception):
    pass


def say(text):
    print(f"handoff_sdc: {text}", flush=True)


def packed_name(level, mode, corner):
    return f"{level}.{mode}.{corner}.sdc"


def run(command, log, env, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{' '.join(command)} timed out after {timeout} s, log {log}")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-10:]
        raise Failure(f"{command[0]} exited with {result.returncode}, log {log}:\n  " + "\n  ".join(tail))
    return time.time() - start


def corner_env(mode, corner):
    return dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=CORNERS[corner][0])


def liberty(level, corner, handoff):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / f"lib/sg13g2_stdcell_{corner}.lib"]
    files += [sram / f"{memory}_{CORNERS[corner][1]}.lib" for memory in MEMORIES[level]]
    if level == "tqm_top":
        files.append(handoff / "tqm_lane" / f"tqm_lane_{corner}.lib")
    for file in files:
        if not file.is_file():
            raise Failure(f"missing Liberty {file}")
    return [str(file) for file in files]


# port delays and clock arrivals of one mode and corner
def measure(build, handoff, work, level, mode, corner, timeout):
    database = build / level / "final.odb"
    spef = handoff / level / f"{level}_{corner}.spef"
    sdc = ROOT / "constraints" / f"{level}.{mode}.sdc"
    for file in (database, spef, sdc):
        if not file.is_file():
            raise Failure(f"missing {file}")
    table = work / f"{level}.{mode}.{corner}.tsv"
    log = work / f"measure_{level}_{mode}_{corner}.log"
    env = corner_env(mode, corner) | {"LEVEL": level, "BUILD": str(build / level), "INPUT": str(database),
                                      "HANDOFF_SPEF": str(spef), "HANDOFF_SDC": str(sdc), "OUTPUT": str(table)}
    seconds = run(["openroad", "-exit", "-no_init", "scripts/handoff_sdc.measure.tcl"], log, env, timeout)
    delays, arrivals = [], {}
    for row in table.read_text().splitlines():
        words = row.split("\t")
        if words[0] == "delay" and len(words) == 7:
            line, command, clock, side, value, referenced = words[1:]
            delays.append((int(line), command, clock, side, value, referenced == "1"))
        elif words[0] == "arrival" and len(words) == 3:
            arrivals[words[1]] = float(words[2])
        else:
            raise Failure(f"{table}: unread row '{row}'")
    say(f"{level} {mode} {corner}: {len(delays)} port delays, mean arrival "
        + ", ".join(f"{clock} {time:.3f} ns" for clock, time in arrivals.items()) + f" ({seconds:.0f} s)")
    return sdc, delays, arrivals


def packed_text(sdc, level, mode, corner, delays, arrivals):
    """The constraint file with each port delay that counts from a register's clock pin
    restated as a number against the clock port, and without the sign-off helper"""
    shown = sdc.relative_to(ROOT)
    counted = {}
    for line, command, clock, side, value, referenced in delays:
        if not referenced:
            continue
        if not line:
            raise Failure(f"{shown}: a port delay with a reference pin is set outside the file")
        if side == "both":
            raise Failure(f"{shown}:{line}: give -max and -min apart, so that each can be restated")
        counted.setdefault(line, set()).add((command, clock, side, float(value)))
    role = CORNERS[corner][0]
    name = packed_name(level, mode, corner)
    lines = sdc.read_text().split("\n")
    packed = [lines[0], f"# Written by scripts/handoff_sdc.py from {shown} for",
              f"# {corner}. Each port delay counts from the clock port: the budget of the",
              "# source, moved by the clock's mean arrival at the registers."]
    graded = False
    for number, line in enumerate(lines[1:], 2):
        if HELPER.match(line):
            continue
        found = ARRIVAL.match(line)
        if found:
            clock = found.group(2)
            if clock not in arrivals:
                raise Failure(f"{shown}:{number}: no arrival measured for {clock}")
            packed.append(f"# {clock} reaches its registers {arrivals[clock]:.3f} ns after the port, on average")
            continue
        if number in counted:
            if len(counted[number]) > 1:
                raise Failure(f"{shown}:{number}: the line sets {len(counted[number])} different delays")
            command, clock, side, value = next(iter(counted[number]))
            shift = arrivals[clock] if command == "set_input_delay" else -arrivals[clock]
            line, expanded = re.subn(r"\{\*\}\$\w+", f"-clock {clock}", line)
            line, restated = re.subn(rf"-{side}\s+{VALUE}", f"-{side} {value + shift:.3f}", line)
            if expanded != 1 or restated != 1:
                raise Failure(f"{shown}:{number}: cannot restate '{lines[number - 1].strip()}'")
        if GRADE.match(line):
            graded = True
            packed += [f"# The port delays below hold at {corner} only, so the file names its corner.",
                       f"set SIGNOFF_CORNER {corner}",
                       f"set SIGNOFF_ROLE {role}"]
        packed.append(line)
    if not graded:
        raise Failure(f"{shown}: does not source grade.tcl")
    text = "\n".join(packed)
    for word in ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "{*}$"):
        if word in text:
            raise Failure(f"{name}: '{word}' is left in the packed file")
    return text


# one packed file on the level's hand-off netlist, in a timer of its own
def read(handoff, work, level, mode, corner, netlist, timeout):
    sdc = handoff / level / packed_name(level, mode, corner)
    if not sdc.is_file():
        raise Failure(f"missing {sdc}")
    if not netlist.is_file():
        raise Failure(f"missing netlist {netlist}")
    log = work / f"read_{level}_{mode}_{corner}.log"
    # Read with no corner in the environment, as a timer outside the flow would.
    env = {key: value for key, value in os.environ.items() if not key.startswith("SIGNOFF_")}
    env |= {"HANDOFF_LIBERTY": " ".join(liberty(level, corner, handoff)),
                                      "HANDOFF_NETLIST": str(netlist), "HANDOFF_DESIGN": level,
                                      "HANDOFF_SDC": str(sdc)}
    run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_sdc.read.tcl"], log, env, timeout)
    text = Path(log).read_text(errors="replace")
    start, end = text.find(f"reading {sdc}"), text.find(f"read {sdc}:")
    if start < 0 or end < 0:
        raise Failure(f"{sdc.name} was not read to its end, log {log}")
    problems = [row for row in text[start:end].splitlines() if re.match(r"\s*(Warning|Error)\b", row)]
    if problems:
        raise Failure(f"{sdc.name}: {len(problems)} messages while reading, log {log}:\n  " + "\n  ".join(problems[:10]))
    summary = text[end:].splitlines()[0].split(": ", 1)[1]
    say(f"read {sdc.name}: {summary}")


def each(jobs, threads, task):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(task, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                future.result()
            except Failure as failure:
                say(f"FAIL {' '.join(futures[future][:3])}: {failure}")
                failures.append(futures[future])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["pack", "read"], help="pack writes and then reads; read only reads")
    parser.add_argument("--build", default="build/pnr", help="build folder with both levels' final databases")
    parser.add_argument("--handoff", help="hand-off folder; default BUILD/handoff")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--netlist", help="netlist to read the constraints on, for one level; default the hand-off's")
    parser.add_argument("--jobs", type=int, default=1, help="tool sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool session")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    handoff = (ROOT / args.handoff).resolve() if args.handoff else build / "handoff"
    levels, modes, corners = args.levels.split(","), args.modes.split(","), args.corners.split(",")
    work = handoff.with_name(handoff.name + "_logs")
    try:
        for tool in ("openroad", "sta"):
            if not shutil.which(tool):
                raise Failure(f"{tool} is not on PATH")
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if variable not in os.environ:
                raise Failure(f"{variable} is not set")
        for name, given, known in (("level", levels, LEVELS), ("mode", modes, MODES), ("corner", corners, CORNERS)):
            if unknown := [value for value in given if value not in known]:
                raise Failure(f"unknown {name} {unknown[0]}")
        if args.netlist and len(levels) != 1:
            raise Failure("--netlist serves one level only")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        jobs = [(level, mode, corner) for level in levels for mode in modes for corner in corners]

        if args.action == "pack":
            say(f"measuring {len(jobs)} modes and corners on {build}")

            def pack(level, mode, corner):
                sdc, delays, arrivals = measure(build, handoff, work, level, mode, corner, args.timeout)
                target = handoff / level / packed_name(level, mode, corner)
                target.write_text(packed_text(sdc, level, mode, corner, delays, arrivals))

            if failed := each(jobs, args.jobs, pack):
                raise Failure(f"{len(failed)} of {len(jobs)} constraint files not packed")

        say(f"reading {len(jobs)} packed files in {handoff}")

        def read_one(level, mode, corner):
            netlist = Path(args.netlist).resolve() if args.netlist else handoff / level / f"{level}.v"
            read(handoff, work, level, mode, corner, netlist, args.timeout)

        if failed := each(jobs, args.jobs, read_one):
            raise Failure(f"{len(failed)} of {len(jobs)} packed files do not read")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say(f"PASS {len(jobs)} packed constraint files in {handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
