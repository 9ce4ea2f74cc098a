#!/usr/bin/env python3
"""Flat timing of the top with its four partitions"""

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
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
# The extraction rules are nominal. Sign-off times the slow corner at maximum
# and the fast one at minimum RC, which it takes as the nominal capacitance
# scaled by the flow's table (rc_capacitance_scale in flow/scripts/parasitics.tcl),
# so each corner's session reads the parasitics scaled so. Read at nominal,
# flat timing of run top-c4-route-i-eco loaded the clock port's buffer with
# 232 fF where sign-off loaded it with 257 fF, and read hold -0.004 ns on a
# path that sign-off read at +0.022 ns.
RC_TABLE = ROOT / "flow/scripts/parasitics.tcl"
TOP_MEMORIES = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
LANE_MEMORIES = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]
# A level has a clock tree when no clock net drives more than twice the leaf limit of 8.
TREE_FANOUT = 16


class Failure(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def liberty(corner, memories, extra=()):
    cells, macros = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / f"lib/sg13g2_stdcell_{cells}.lib"]
    files += [sram / f"{memory}_{macros}.lib" for memory in memories]
    files += list(extra)
    for file in files:
        if not Path(file).is_file():
            raise Failure(f"missing Liberty {file}")
    return " ".join(str(file) for file in files)


def capacitance_scale():
    """The flow's capacitance scale of each corner role, {"slow": 1.12, ...}"""
    found = re.search(r"^set rc_capacitance_scale \{([^}]*)\}", RC_TABLE.read_text(), re.M)
    words = found.group(1).split() if found else []
    if not words or len(words) % 2:
        raise Failure(f"{RC_TABLE}: no table rc_capacitance_scale")
    try:
        return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    except ValueError:
        raise Failure(f"{RC_TABLE}: unread rc_capacitance_scale {{{found.group(1)}}}")


def run(command, log, env, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{' '.join(command)} timed out after {timeout} s, log {log}")
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, log {log}:\n  " + "\n  ".join(tail))
    return time.time() - start


def export_level(name, database, libraries, work, timeout):
    env = dict(os.environ, FLAT_DATABASE=str(database), FLAT_PREFIX=str(work / name), FLAT_LIBERTY=libraries)
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/flat_timing.export.tcl"]
    seconds = run(command, work / f"export_{name}.log", env, timeout)
    text = (work / f"{name}.info").read_text()
    info = {}
    for key in ("database", "design", "parasitics", "routed_nets", "signal_nets"):
        found = re.search(rf"\b{key} (\S+)", text)
        if not found:
            raise Failure(f"no {key} in {work / name}.info")
        info[key] = found.group(1)
    clocks = re.search(r"clocks \{([^}]*)\}", text)
    if not clocks:
        raise Failure(f"no clock network in {work / name}.info")
    words = clocks.group(1).split()
    info["clocks"] = {words[index]: [int(value) for value in words[index + 1:index + 4]]
                      for index in range(0, len(words), 4)}
    if "clk" not in info["clocks"]:
        raise Failure(f"{name}: no clock network from the port clk")
    buffers, widest, sinks = info["clocks"]["clk"]
    info["tree"] = buffers > 0 and widest <= TREE_FANOUT
    say(f"{name}: {database} in {seconds:.0f} s, parasitics {info['parasitics']} "
        f"({info['routed_nets']} of {info['signal_nets']} nets routed), clock tree "
        + (f"built ({buffers} buffers, widest net {widest})" if info["tree"] else f"absent (widest clock net {widest} loads)"))
    return info


# SPEF stitching
# OpenSTA keeps one parasitic network per net and does not join a partition's
# port net to the top's net at the instance pin, so the loads beyond the pin
# would be timed without their wire. Each boundary net is therefore written
# as one net from the top's driver to the partition's loads.

def read_spef(path):
    header, ports, nets = [], [], []
    names = {}
    section = "header"
    net = None

    # Expand the name map's indexes, alone or before a pin or node suffix.
    def expand(token):
        if token.startswith("*") and token[1:2].isdigit():
            head, colon, tail = token.partition(":")
            if head not in names:
                raise Failure(f"{path}: {head} is not in the name map")
            return names[head] + colon + tail
        return token

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:2].isdigit():
                names[key] = words[1]
            elif key == "*PORTS":
                section = "ports"
            elif section == "ports" and not key.startswith("*D_NET"):
                ports.append(" ".join([expand(key)] + words[1:]))
            elif key == "*D_NET":
                section = "net"
                net = {"name": expand(words[1]), "conn": [], "cap": [], "res": [], "part": None}
            elif key == "*CONN":
                net["part"] = "conn"
            elif key == "*CAP":
                net["part"] = "cap"
            elif key == "*RES":
                net["part"] = "res"
            elif key == "*END":
                nets.append(net)
                net = None
                section = "between"
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "net" and net["part"] == "conn":
                net["conn"].append(words[:1] + [expand(words[1])] + words[2:])
            elif section == "net" and net["part"]:
                net[net["part"]].append(words[:1] + [expand(token) for token in words[1:-1]] + words[-1:])
            elif key.startswith("*"):
                continue
            else:
                raise Failure(f"{path}: unparsed line '{line.strip()}'")
    if net is not None:
        raise Failure(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise Failure(f"{path}: no nets")
    return header, ports, nets


UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "NS": 1e-9, "PS": 1e-12}


def spef_units(path, header):
    units = {}
    for line in header:
        words = line.split()
        if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if len(words) != 3 or words[2].upper() not in UNITS:
                raise Failure(f"{path}: unread unit line '{line}'")
            units[words[0][1]] = float(words[1]) * UNITS[words[2].upper()]
    if set(units) != {"T", "C", "R"}:
        raise Failure(f"{path}: time, capacitance and resistance units not all given")
    return units


# The partition's names are flat, so a slash in them must not read as hierarchy.
def escape(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def scale_spef(source, target, factor):
    """Copy a SPEF file with every capacitance (net totals and *CAP entries) times factor."""
    part = None
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    raise Failure(f"{source}: unread net line '{line.strip()}'")
                try:
                    total = float(words[2]) * factor
                except ValueError:
                    raise Failure(f"{source}: unread net total '{line.strip()}'")
                line = f"*D_NET {words[1]} {total:.6g}\n"
                part = None
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                part = words[0]
            elif words and part == "*CAP" and not words[0].startswith("*"):
                if len(words) not in (3, 4):
                    raise Failure(f"{source}: unread capacitance line '{line.strip()}'")
                try:
                    value = float(words[-1]) * factor
                except ValueError:
                    raise Failure(f"{source}: unread capacitance '{line.strip()}'")
                line = " ".join(words[:-1] + [f"{value:.6g}"]) + "\n"
                scaled += 1
            out.write(line)
    if not scaled:
        raise Failure(f"{source}: no capacitance to scale")
    return scaled


def stitch_spef(top_path, lane_path, pins_path, flat_path):
    header, ports, top_nets = read_spef(top_path)
    lane_header, _, lane_nets = read_spef(lane_path)
    # The partition's values are written in the top's units.
    top_units = spef_units(top_path, header)
    lane_units = spef_units(lane_path, lane_header)
    if top_units["T"] != lane_units["T"]:
        raise Failure(f"the levels' parasitics differ in time unit: {top_units['T']} and {lane_units['T']}")
    cap_scale = lane_units["C"] / top_units["C"]
    res_scale = lane_units["R"] / top_units["R"]
    if cap_scale != 1 or res_scale != 1:
        say(f"partition parasitics scaled into the top's units: capacitance x{cap_scale:g}, resistance x{res_scale:g}")
        for net in lane_nets:
            for words in net["cap"]:
                words[-1] = f"{float(words[-1]) * cap_scale:.6g}"
            for words in net["res"]:
                words[-1] = f"{float(words[-1]) * res_scale:.6g}"

    # the top net on each partition pin, as the database and the SPEF name it
    top_net_of = {}
    for line in Path(pins_path).read_text().splitlines():
        instance, pin, net_name = line.split()
        top_net_of[(instance, pin)] = net_name

    # the partition's port nets, by port
    port_nets = {}
    for net in lane_nets:
        names = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(names) > 1:
            raise Failure(f"{lane_path}: net {net['name']} reaches ports {names}")
        if names:
            port_nets[names[0]] = net

    # top nets that reach a partition pin, and the node each pin becomes
    joined = {}
    boundary_node = {}
    for net in top_nets:
        count = 0
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            instance, _, pin = words[1].partition(":")
            if instance in PARTITIONS:
                count += 1
                boundary_node[(instance, pin)] = f"{net['name']}:{900000 + count}"
                joined.setdefault(net["name"], []).append((instance, pin))

    # Inside each partition, a port net's nodes become nodes of the top net it joins.
    port_nodes = {instance: {} for instance in PARTITIONS}
    net_nodes = {instance: {} for instance in PARTITIONS}
    for net_name, pins in joined.items():
        for number, (instance, pin) in enumerate(pins):
            inner = port_nets.get(pin)
            if inner is None:
                continue
            port_nodes[instance][pin] = boundary_node[(instance, pin)]
            net_nodes[instance][inner["name"]] = (net_name, (PARTITIONS.index(instance) + 1) * 1000000 + number * 100000)

    def lane_token(token, instance):
        if token in port_nodes[instance]:
            return port_nodes[instance][token]
        name, colon, suffix = token.rpartition(":")
        if colon and name in net_nodes[instance] and suffix.isdigit():
            net_name, offset = net_nodes[instance][name]
            return f"{net_name}:{offset + int(suffix)}"
        return f"{instance}/{escape(token)}"

    def top_token(token):
        instance, _, pin = token.partition(":")
        return boundary_node.get((instance, pin), token)

    def nodes(lines, rename):
        return [[words[0]] + [rename(token) for token in words[1:-1]] + [words[-1]] for words in lines]

    written = 0
    stitched = 0
    with open(flat_path, "w") as flat:
        flat.write("\n".join(header) + "\n\n*PORTS\n" + "\n".join(ports) + "\n\n")

        def emit(name, conn, cap, res):
            total = sum(float(words[-1]) for words in cap)
            flat.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            flat.write("".join(" ".join(words) + "\n" for words in conn))
            flat.write("*CAP\n")
            flat.write("".join(f"{index} {' '.join(words[1:])}\n" for index, words in enumerate(cap, 1)))
            flat.write("*RES\n")
            flat.write("".join(f"{index} {' '.join(words[1:])}\n" for index, words in enumerate(res, 1)))
            flat.write("*END\n\n")

        # top nets, with each boundary net carrying its partitions' port nets
        for net in top_nets:
            conn = [words for words in net["conn"]
                    if not (words[0] == "*I" and words[1].partition(":")[0] in PARTITIONS)]
            cap = nodes(net["cap"], top_token)
            res = nodes(net["res"], top_token)
            for instance, pin in joined.get(net["name"], []):
                inner = port_nets.get(pin)
                if inner is None:
                    continue
                rename = lambda token, instance=instance: lane_token(token, instance)
                conn += [[words[0], f"{instance}/{escape(words[1])}"] + words[2:] for words in inner["conn"] if words[0] == "*I"]
                cap += nodes(inner["cap"], rename)
                res += nodes(inner["res"], rename)
                stitched += 1
            emit(net["name"], conn, cap, res)
            written += 1

        # The partitions' own nets go under their instance names. A port net
        # whose top net has no other pin takes that net's name, since the
        # timer looks for the highest net, and keeps its port as an inner node.
        for instance in PARTITIONS:
            for net in lane_nets:
                if net["name"] in net_nodes[instance]:
                    continue
                ports = {words[1] for words in net["conn"] if words[0] == "*P"}
                name = f"{instance}/{escape(net['name'])}"
                for port in ports:
                    name = top_net_of.get((instance, port), name)

                def rename(token, instance=instance, name=name, ports=ports):
                    return f"{name}:800000" if token in ports else lane_token(token, instance)

                conn = [[words[0], f"{instance}/{escape(words[1])}"] + words[2:] for words in net["conn"]
                        if words[0] == "*I"]
                emit(name, conn, nodes(net["cap"], rename), nodes(net["res"], rename))
                written += 1
    return written, stitched, len(boundary_node)


def session(kind, mode, corner, libraries, work, propagated, hook, timeout):
    name = f"{kind}_{mode}_{corner}"
    env = dict(os.environ, FLAT_KIND=kind, FLAT_MODE=mode, FLAT_CORNER=CORNERS[corner][0],
               FLAT_ROLE=corner, FLAT_WORK=str(work), FLAT_PROPAGATED="1" if propagated else "0",
               FLAT_LIBERTY=libraries, FLAT_HOOK=str(hook or ""))
    log = work / f"{name}.log"
    seconds = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.sta.tcl"], log, env, timeout)
    text = log.read_text()
    found = re.findall(r"^FIGURES (.*)$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{name}: no FIGURES line in {log}")
    words = found[0].split()
    figures = dict(zip(words[0::2], words[1::2]))
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_into", "setup_out", "hold_into",
                "hold_out", "unannotated"):
        if key not in figures:
            raise Failure(f"{name}: no {key} in {log}")
    figures["seconds"] = seconds
    figures["log"] = log
    return name, figures


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="partition database (.odb)")
    parser.add_argument("--top", required=True, help="top database (.odb)")
    parser.add_argument("--views", help="folder of the partition's Liberty views, for the comparison")
    parser.add_argument("--out", default="build/flat_timing", help="work folder")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--threads", type=int, default=2, help="sessions at a time")
    parser.add_argument("--hook", help="Tcl sourced after the constraints of every session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool session")
    args = parser.parse_args()

    work = (ROOT / args.out).resolve()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    try:
        for tool in ("openroad", "sta"):
            if not shutil.which(tool):
                raise Failure(f"{tool} is not on PATH")
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if variable not in os.environ:
                raise Failure(f"{variable} is not set")
        for corner in corners:
            if corner not in CORNERS:
                raise Failure(f"unknown corner {corner}")
        for mode in modes:
            if not (ROOT / f"constraints/tqm_top.{mode}.sdc").is_file():
                raise Failure(f"no constraints/tqm_top.{mode}.sdc")
        lane_db = Path(args.lane).resolve()
        top_db = Path(args.top).resolve()
        for database in (lane_db, top_db):
            if not database.is_file():
                raise Failure(f"no database {database}")
        if args.hook and not Path(args.hook).is_file():
            raise Failure(f"no hook {args.hook}")
        views = Path(args.views).resolve() if args.views else lane_db.parent / "views"
        view_files = {corner: views / f"tqm_lane_{CORNERS[corner][0]}.lib" for corner in corners}
        have_views = all(file.is_file() for file in view_files.values())
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # netlists and parasitics of both levels
        say(f"exporting both levels into {work}")
        top_extra = [view_files["slow"]] if view_files.get("slow", Path()).is_file() else []
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
            lane_job = pool.submit(export_level, "tqm_lane", lane_db, liberty("slow", LANE_MEMORIES), work, args.timeout)
            top_job = pool.submit(export_level, "tqm_top", top_db, liberty("slow", TOP_MEMORIES, top_extra), work,
                                  args.timeout)
            levels = {"tqm_lane": lane_job.result(), "tqm_top": top_job.result()}
        propagated = all(info["tree"] for info in levels.values())
        estimated = [name for name, info in levels.items() if info["parasitics"] != "extracted"]
        if propagated:
            say("both levels have a clock tree: clocks propagated through both")
        else:
            say("a level has no clock tree: clocks ideal, so arrival differences between levels are not seen")
        if estimated:
            say(f"ESTIMATED: parasitics of {', '.join(estimated)} are placement estimates, not extraction")

        say("stitching the partition's parasitics into the top's")
        nets, stitched, pins = stitch_spef(work / "tqm_top.spef", work / "tqm_lane.spef", work / "tqm_top.pins",
                                           work / "flat.spef")
        say(f"flat.spef: {nets} nets, {stitched} of {pins} partition pins joined to their port nets")
        if not stitched:
            raise Failure("no boundary net was stitched")
        scales = capacitance_scale()
        for corner in corners:
            if corner not in scales:
                raise Failure(f"{RC_TABLE}: rc_capacitance_scale has no {corner} corner")
            factor = scales[corner]
            counts = [scale_spef(work / f"{name}.spef", work / f"{name}_{corner}.spef", factor)
                      for name in ("flat", "tqm_top")]
            say(f"{corner} corner: capacitance x{factor:g} ({counts[0]} entries flat, {counts[1]} in the top alone)")

        # one session per mode and corner, flat and against the views
        jobs = []
        for mode in modes:
            for corner in corners:
                jobs.append(("flat", mode, corner, liberty(corner, TOP_MEMORIES + LANE_MEMORIES)))
        if have_views:
            for corner in corners:
                jobs.append(("views", "func", corner, liberty(corner, TOP_MEMORIES, [view_files[corner]])))
        else:
            say(f"no Liberty views in {views}: the comparison with the views is not run")
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            # The views carry the partition's own tree as a clock tree delay, which
            # the timer adds only to a propagated clock.
            futures = {pool.submit(session, kind, mode, corner, libraries, work,
                                   propagated if kind == "flat" else levels["tqm_top"]["tree"], args.hook, args.timeout):
                       (kind, mode, corner) for kind, mode, corner, libraries in jobs}
            for future in concurrent.futures.as_completed(futures):
                name, figures = future.result()
                results[futures[future]] = figures
                say(f"{name}: setup {figures['setup_wns']} ns, hold {figures['hold_wns']} ns, "
                    f"boundary setup {figures['setup_into']}/{figures['setup_out']}, "
                    f"hold {figures['hold_into']}/{figures['hold_out']} ns ({figures['seconds']:.0f} s)")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    # summary
    print()
    print(f"{'session':8} {'mode':8} {'corner':6} {'WNS':>8} {'TNS':>10} {'hold':>8} {'hold TNS':>9}"
          f" {'into setup':>10} {'out setup':>10} {'into hold':>10} {'out hold':>9}")
    for (kind, mode, corner), figures in sorted(results.items(), key=lambda item: (item[0][0] != "flat", item[0])):
        print(f"{kind:8} {mode:8} {corner:6} {figures['setup_wns']:>8} {figures['setup_tns']:>10} "
              f"{figures['hold_wns']:>8} {figures['hold_tns']:>9} {figures['setup_into']:>10} "
              f"{figures['setup_out']:>10} {figures['hold_into']:>10} {figures['hold_out']:>9}")
    if propagated:
        print()
        for (kind, mode, corner), figures in sorted(results.items()):
            if kind != "flat" or mode != "func":
                continue
            arrivals = ", ".join(f"{key[8:]} {value}" for key, value in sorted(figures.items())
                                 if key.startswith("arrival_"))
            print(f"mean clock arrival at the registers, {corner}: {arrivals} ns")
    print()

    # Judge the boundary paths, which no single level's sign-off sees.
    problems = []
    for (kind, mode, corner), figures in sorted(results.items()):
        if kind != "flat":
            continue
        if int(figures["unannotated"]):
            problems.append(f"{mode}/{corner}: {figures['unannotated']} loaded nets without parasitics")
        for key in ("setup_into", "setup_out", "hold_into", "hold_out"):
            value = number(figures[key])
            if value is None:
                problems.append(f"{mode}/{corner}: no {key.replace('_', ' ')} path")
            elif value < 0:
                problems.append(f"{mode}/{corner}: {key.replace('_', ' ')} {value:.3f} ns")
    flat = [figures for (kind, _, _), figures in results.items() if kind == "flat"]
    boundary_setup = min(number(figures[key]) for figures in flat for key in ("setup_into", "setup_out")
                         if number(figures[key]) is not None)
    boundary_hold = min(number(figures[key]) for figures in flat for key in ("hold_into", "hold_out")
                        if number(figures[key]) is not None)
    setup = min(float(figures["setup_wns"]) for figures in flat)
    hold = min(float(figures["hold_wns"]) for figures in flat)
    notes = []
    if estimated:
        notes.append("parasitics estimated")
    if not propagated:
        notes.append("clocks ideal")
    summary = (f"boundary setup {boundary_setup:.3f} ns, boundary hold {boundary_hold:.3f} ns; "
               f"flat WNS {setup:.3f} ns, hold {hold:.3f} ns over {len(flat)} sessions"
               + (f" ({', '.join(notes)})" if notes else ""))
    if problems:
        for problem in problems:
            say(f"miss: {problem}")
        say(f"FAIL {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
