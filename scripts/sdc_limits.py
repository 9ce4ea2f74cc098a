#!/usr/bin/env python3
"""Slew, capacitance and fanout of the final databases against Liberty's and the SDC's limits

Each level is read in every mode at every corner, on the parasitics that its
routed timing views were written from. The timer's own report gives the
violators of Liberty's limits and of the SDC's design-wide transition limit.
It applies the SDC's clock-path transition limit (set_max_transition
-clock_path) to no pin, so this check also reads that limit from the SDC and
holds every pin that a propagated clock reaches to it.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow"),
    "typ": ("typ_1p20V_25C", "typical"),
    "fast": ("fast_1p32V_m40C", "fast"),
}
SECTIONS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
ROW = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$")


class Failure(Exception):
    pass


def say(text):
    print(f"sdc_limits: {text}", flush=True)


def parse(text, log):
    """Items of one session: kind -> list of (pin, limit, value), from the report and the clock walk."""
    items = {"slew": [], "capacitance": [], "fanout": [], "clock": []}
    counts = {}
    section = None
    figures = {}
    for line in text.splitlines():
        stripped = line.strip()
        if stripped in SECTIONS:
            section = SECTIONS[stripped]
            continue
        if section:
            if not stripped or stripped.startswith("Pin ") or set(stripped) == {"-"}:
                continue
            match = ROW.match(stripped)
            if match:
                items[section].append((match.group(1), float(match.group(2)), float(match.group(3))))
                continue
            section = None
        words = stripped.split()
        if not words:
            continue
        if words[0] == "COUNT":
            counts[words[1]] = int(words[2])
        elif words[0] == "CLOCK_OVER":
            items["clock"].append((words[1], float(words[3]), float(words[2])))
        elif words[0] in ("CLOCK_LIMIT", "CLOCK_PINS", "ANNOTATION"):
            figures[words[0]] = float(words[-1])
        elif words[0] == "CLOCK_WORST":
            figures["worst"] = (words[1], float(words[2]))
        elif "VIOLATED" in stripped:
            raise Failure(f"unparsed line in {log}: {stripped}")
    for kind in ("slew", "capacitance"):
        if kind not in counts:
            raise Failure(f"no {kind} count in {log}")
        if counts[kind] != len(items[kind]):
            raise Failure(f"{log}: the timer counts {counts[kind]} {kind} violations, the report lists "
                          f"{len(items[kind])}")
    for name in ("CLOCK_LIMIT", "CLOCK_PINS", "ANNOTATION", "worst"):
        if name not in figures:
            raise Failure(f"no {name} line in {log}")
    if figures["CLOCK_PINS"] == 0:
        raise Failure(f"{log}: no pin is reached by a clock")
    if figures["ANNOTATION"] != 0:
        raise Failure(f"{log}: {figures['ANNOTATION']:.0f} drivers have no parasitics from the file")
    return items, figures


def measure(level, database, spef, mode, corner, work, timeout):
    name, role = CORNERS[corner]
    env = dict(os.environ, LEVEL=level, BUILD=str(database.parent), LIMITS_DATABASE=str(database),
               LIMITS_SPEF=str(spef), SIGNOFF_MODE=mode, SIGNOFF_CORNER=name, SIGNOFF_ROLE=role)
    log = work / f"{level}_{mode}_{corner}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/sdc_limits.tcl"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{level} {mode} {corner}: timed out after {timeout} s, log {log}")
    text = log.read_text()
    if result.returncode or f"DONE {level} {mode} {name}" not in text:
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        raise Failure(f"{level} {mode} {corner}: openroad exited with {result.returncode}, log {log}"
                      + (f": {errors[-1].strip()}" if errors else ""))
    return parse(text, log)


def describe(kind, rows):
    rows = sorted(rows, key=lambda row: row[1] - row[2])
    unit = {"fanout": "", "capacitance": " pF"}.get(kind, " ns")
    worst = ", ".join(f"{pin} {value:g}{unit} (at most {limit:g})" for pin, limit, value in rows[:2])
    return f"{len(rows)} pins over; worst {worst}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="partition's final database")
    parser.add_argument("--top", help="top's final database")
    parser.add_argument("--parasitics", help="folder of LEVEL_CORNER.spef files (default: views_final beside"
                        " each database)")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--out", default="build/sdc_limits", help="work folder")
    parser.add_argument("--threads", type=int, default=3, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    args = parser.parse_args()

    work = (ROOT / args.out).resolve()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    levels = {}
    try:
        if not shutil.which("openroad"):
            raise Failure("openroad is not on PATH")
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if variable not in os.environ:
                raise Failure(f"{variable} is not set")
        if args.lane:
            levels["tqm_lane"] = Path(args.lane).resolve()
        if args.top:
            levels["tqm_top"] = Path(args.top).resolve()
        if not levels:
            raise Failure("name a database with --lane or --top")
        for corner in corners:
            if corner not in CORNERS:
                raise Failure(f"unknown corner {corner}")
        jobs = []
        for level, database in levels.items():
            if not database.is_file():
                raise Failure(f"no database {database}")
            for mode in modes:
                if not (ROOT / f"constraints/{level}.{mode}.sdc").is_file():
                    raise Failure(f"no constraints/{level}.{mode}.sdc")
                for corner in corners:
                    folder = Path(args.parasitics).resolve() if args.parasitics else database.parent / "views_final"
                    spef = folder / f"{level}_{CORNERS[corner][0]}.spef"
                    if not spef.is_file():
                        raise Failure(f"no parasitics {spef}")
                    jobs.append((level, database, spef, mode, corner))
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = {pool.submit(measure, *job, work, args.timeout): job for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                level, _, _, mode, corner = futures[future]
                results[(level, mode, corner)] = future.result()
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    failed = 0
    for (level, mode, corner), (items, figures) in sorted(results.items()):
        name = CORNERS[corner][0]
        clock_pins = {pin for pin, _, _ in items["clock"]}
        for kind in ("slew", "capacitance", "fanout"):
            rows = items[kind]
            if kind == "slew":
                # a clock pin over the clock-path limit counts once, at that limit
                rows = [row for row in rows if row[0] not in clock_pins] + items["clock"]
            if rows:
                failed += 1
                clock_note = f"; {len(items['clock'])} are over the SDC's limit on clock paths" \
                    if kind == "slew" and items["clock"] else ""
                print(f"{level}:electrical:{kind}/{mode}/{name}: {describe(kind, rows)}{clock_note}")
        pin, slew = figures["worst"]
        say(f"{level} {mode} {name}: {figures['CLOCK_PINS']:.0f} clock pins, worst slew {slew:.4f} ns at {pin}, "
            f"limit {figures['CLOCK_LIMIT']:g} ns; {len(items['clock'])} over")
    if failed:
        say(f"FAIL {failed} items over their limits")
        return 1
    say(f"PASS {len(results)} sessions, every pin within Liberty's and the SDC's slew, capacitance and fanout limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
