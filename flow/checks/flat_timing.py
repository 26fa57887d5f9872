#!/usr/bin/env python3
"""Flat timing of qrd with its eight engine placements, in func, bist and
shift at SS and FF, one sta session each on 4 threads. Each level's routed
DEF is extracted here, as sign-off extracts it (extract.tcl). The top's
netlist is linked to the engine's; each engine copy is annotated with the
engine's SPEF by read_spef -path, the top with its own, and the nets that
cross between them with a SPEF written here that joins their two parts.

Exit 0 when every session meets setup and hold, 1 when one misses, 2 when
none misses but a session could not run or its parasitics are incomplete."""

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "flow", "checks")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
SRAM_LEF = os.path.join(KIT, "lef", "fakeram_256x128.lef")
MODES = ("func", "bist", "shift")
CORNERS = ("SS", "FF")
THREADS = "4"
PLACES = [str(index) for index in range(8)] + ["top"]


class CannotRun(Exception):
    pass


def show(path):
    return os.path.relpath(path, ROOT)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def run(command, env, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, stdout=handle,
                              stderr=subprocess.STDOUT).returncode


# EXTRACTION
# Kept between runs while the DEF and extract.tcl are the same.
def extract(name, layout, macro_lefs, out):
    for path in [layout] + macro_lefs:
        if not os.path.exists(path):
            raise CannotRun(f"{name}: no {show(path)}")
    spef, netlist, stamp = (os.path.join(out, f"{name}.{suffix}") for suffix in ("spef", "v", "sha256"))
    sha = digest(layout)
    key = f"{sha} {digest(os.path.join(CHECKS, 'extract.tcl'))}"
    if os.path.exists(stamp) and open(stamp).read().strip() == key and os.path.exists(spef) and os.path.exists(netlist):
        return spef, netlist, sha, "kept"
    for path in (spef, netlist, stamp):
        if os.path.exists(path):
            os.remove(path)
    env = {"TECH_LEF": os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"), "CELL_LEFS": " ".join(CELL_LEFS),
           "MACRO_LEFS": " ".join(macro_lefs), "DEF": layout, "RULES": os.path.join(KIT, "rcx_patterns.rules"),
           "SET_RC": os.path.join(KIT, "setRC.tcl"), "SPEF": spef, "VERILOG": netlist}
    log = os.path.join(out, f"extract_{name}.log")
    started = time.time()
    status = run(["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit",
                  os.path.join(CHECKS, "extract.tcl")], env, log)
    if status != 0 or not os.path.exists(spef) or not os.path.exists(netlist):
        raise CannotRun(f"{name}: extraction of {show(layout)} failed, see {show(log)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return spef, netlist, sha, f"extracted in {time.time() - started:.0f} s"


# BOUNDARY NETS
# sta files the parasitics of a net that crosses into an engine under the
# top's net, so with the two SPEFs alone an engine's output driver sees no
# wire and a top driver only its own part. Each such net is written here as
# one network, the top's part joined to the part inside each engine that it
# reaches, and read after the other SPEFs. Coupling is grounded at the net's
# own node, as read_spef does by default.
def spef_nets(path, keep):
    """The name map, the header and the nets that keep() takes, each as its split lines."""
    names, header, nets, block, mapped = {}, [], {}, None, False
    with open(path) as handle:
        for line in handle:
            mapped = mapped or line.startswith("*NAME_MAP")
            if block is not None:
                block.append(line.split())
                if line.startswith("*END"):
                    if keep(block):
                        nets[block[0][1]] = block
                    block = None
            elif line.startswith("*D_NET"):
                block = [line.split()]
            elif mapped:
                if line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.split()
                    names[key] = name
            else:
                header.append(line)
    return names, "".join(header), nets


# One part of a joined net: its connections, its caps and its resistors, with
# the nodes that node_name gives. The node that joins two parts is no
# connection of its own, so node_name gives None for it there.
def write_part(block, key, node_name, conn, caps, res):
    pins = {words[1] for words in block if words[0] in ("*I", "*P")}
    section = None
    for words in block[1:]:
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CONN" and node_name(words[1]) is not None:
            conn.append(" ".join([words[0], node_name(words[1])] + words[2:]))
        elif section == "*CAP":
            node = next(n for n in words[1:-1] if n.partition(":")[0] == key or n in pins or len(words) == 3)
            caps[node_name(node, True)] += float(words[-1])
        elif section == "*RES":
            res.append((node_name(words[1], True), node_name(words[2], True), words[3]))


def stitch(top_spef, engine_spef, out):
    engine_names, _, ports = spef_nets(engine_spef, lambda block: any(words[0] == "*P" for words in block))
    inside = {}
    for key, block in ports.items():
        port = [engine_names.get(words[1], words[1]) for words in block if words[0] == "*P"]
        if len(port) != 1:
            raise CannotRun(f"engine net {engine_names.get(key, key)} joins {len(port)} ports")
        inside[port[0]] = (key, block)
    names, header, nets = spef_nets(top_spef, lambda block: any(words[-1] == "qrd_engine" for words in block))
    with open(out, "w") as handle:
        handle.write(header)
        for key, block in nets.items():
            net = names[key]
            conn, caps, res, junctions, parts = [], collections.Counter(), [], {}, []
            for words in block:
                if words[0] == "*I" and words[-1] == "qrd_engine":
                    instance, pin = words[1].rsplit(":", 1)
                    junctions[words[1]] = f"{net}:{900000 + len(junctions)}"
                    if pin in inside:
                        parts.append((names[instance], pin, junctions[words[1]]) + inside[pin])

            def top_node(node, anywhere=False):
                owner, _, index = node.partition(":")
                if node in junctions:
                    return junctions[node] if anywhere else None
                return f"{net}:{index}" if owner == key else names.get(owner, owner) + (":" + index if index else "")
            write_part(block, key, top_node, conn, caps, res)

            for number, (instance, pin, junction, inner, part) in enumerate(parts, 1):
                def inner_node(node, anywhere=False):
                    owner, _, index = node.partition(":")
                    if engine_names.get(node, node) == pin:
                        return junction if anywhere else None
                    if owner == inner:
                        return f"{net}:{1000000 * number + int(index)}"
                    return f"{instance}/{engine_names.get(owner, owner)}:{index}"
                write_part(part, inner, inner_node, conn, caps, res)

            handle.write(f"\n*D_NET {net} {sum(caps.values()):g}\n*CONN\n" + "".join(line + "\n" for line in conn))
            handle.write("*CAP\n" + "".join(f"{i} {node} {cap:g}\n" for i, (node, cap) in enumerate(caps.items(), 1)))
            handle.write("*RES\n" + "".join(f"{i} {a} {b} {r}\n" for i, (a, b, r) in enumerate(res, 1)) + "*END\n")
    return len(nets)


def read_figures(path):
    figures = {"places": {}, "srams": []}
    if not os.path.exists(path):
        return None
    for words in (line.split() for line in open(path)):
        if words[0] == "unannotated":
            figures["unannotated"] = words[1]
        elif words[0] == "design":
            figures["design"] = [words[2], words[3], words[5], words[6]]
        elif words[0] == "place":
            figures["places"][words[1]] = words[3:5] + words[7:9] + [words[5]]
        elif words[0] == "sram":
            figures["srams"].append([f"e{words[1]}", words[2], words[4], words[6]])
    return figures if "design" in figures else None


def columns(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--engine", default="build/qrd_engine", help="engine results, with 6_final.def and view/")
    parser.add_argument("--top", default="build/qrd", help="top results, with 6_final.def")
    parser.add_argument("--engine-spef", help="engine parasitics to use instead of the extraction")
    parser.add_argument("--out", default="build/checks/flat", help="folder for the sessions' files")
    parser.add_argument("--table", default="build/checks/flat_timing.txt")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    engine_def = os.path.join(ROOT, args.engine, "6_final.def")
    top_def = os.path.join(ROOT, args.top, "6_final.def")
    engine_lef = os.path.join(ROOT, args.engine, "view", "qrd_engine.lef")
    try:
        engine_spef, engine_netlist, engine_sha, engine_how = extract("qrd_engine", engine_def, [SRAM_LEF], out)
        top_spef, top_netlist, top_sha, top_how = extract("qrd", top_def, [SRAM_LEF, engine_lef], out)
        if args.engine_spef:
            engine_spef = os.path.join(ROOT, args.engine_spef)
            if not os.path.exists(engine_spef):
                raise CannotRun(f"no {args.engine_spef}")
        boundary = os.path.join(out, "boundary.spef")
        crossing = stitch(top_spef, engine_spef, boundary)
    except CannotRun as error:
        print(f"flat timing: cannot run: {error}")
        return 2
    with open(os.path.join(out, "inputs.txt"), "w") as handle:
        handle.write(f"qrd_engine {engine_sha} {show(engine_def)}\nqrd {top_sha} {show(top_def)}\n")

    # Figures of an earlier run must not pass for this one's.
    for label in (f"{mode}_{corner}" for mode in MODES for corner in CORNERS):
        if os.path.exists(os.path.join(out, f"{label}.txt")):
            os.remove(os.path.join(out, f"{label}.txt"))
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode}_{corner}"
            figures_path, log = os.path.join(out, f"{label}.txt"), os.path.join(out, f"{label}.log")
            env = {"MODE": mode, "CORNER": corner, "LIB_DIR": os.path.join(KIT, "lib", "NLDM"),
                   "ENGINE_NETLIST": engine_netlist, "ENGINE_SPEF": engine_spef,
                   "TOP_NETLIST": top_netlist, "TOP_SPEF": top_spef, "BOUNDARY_SPEF": boundary,
                   "SDC": os.path.join(ROOT, "flow", "constraints", "qrd.sdc"),
                   "FIGURES": figures_path, "REPORT": os.path.join(out, f"{label}.rpt")}
            started = time.time()
            status = run(["sta", "-no_init", "-threads", THREADS, "-exit", os.path.join(CHECKS, "flat_timing.tcl")],
                         env, log)
            seconds = time.time() - started
            text = open(log).read()
            messages = re.findall(r"^flat timing: (.*)$", text, re.M) + re.findall(r"^Error.*$", text, re.M)[:3]
            # As in sign-off, parasitics that name what the netlist lacks do not fit it.
            lost = re.findall(r"\.spef line \d+, (?:pin )?(\S+) not found", text)
            if lost:
                nets = sorted({node.split(":")[0] for node in lost})
                messages.append(f"the parasitics do not fit the netlist: {len(lost)} nodes not found, on {', '.join(nets[:5])}")
            figures = read_figures(figures_path)
            if status == 0 and figures and not lost:
                outcome = "met"
            elif status == 1 and figures and not lost and any(" missed, setup " in message for message in messages):
                outcome = "MISSED"
            else:
                outcome = "DID NOT RUN" if figures is None else "INCOMPLETE"
                messages.append(f"sta exited {status}, see {show(log)}")
            print(f"{mode} {corner}: {outcome} in {seconds:.0f} s")
            sessions.append((mode, corner, outcome, seconds, figures, messages))

    # TABLE
    lines = ["Flat timing of qrd with its eight engine placements, slack in ps",
             f"qrd_engine: {show(engine_def)} ({time.ctime(os.path.getmtime(engine_def))}), "
             f"sha256 {engine_sha[:12]}, {engine_how}",
             f"qrd: {show(top_def)} ({time.ctime(os.path.getmtime(top_def))}), sha256 {top_sha[:12]}, {top_how}",
             f"engine parasitics: {show(engine_spef)}, read into each placement with read_spef -path",
             f"nets across the boundary: {crossing}, each read whole from {show(boundary)}",
             "constraints: flow/constraints/qrd.sdc; the SRAM's typical-only view carries its 10% derate", ""]
    rows = [["mode", "corner", "place", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "worst setup endpoint"]]
    srams = [["mode", "corner", "worst input setup", "at", "worst read setup", "at"]]
    for mode, corner, outcome, _, figures, _ in sessions:
        if figures is None:
            rows.append([mode, corner, "-", outcome, "", "", "", ""])
            continue
        rows.append([mode, corner, "all"] + figures["design"] + [""])
        for place in PLACES:
            rows.append([mode, corner, place if place == "top" else f"e{place}"]
                        + figures["places"].get(place, ["-"] * 5))
        if figures["srams"]:
            worst_input = min(figures["srams"], key=lambda row: float(row[2]))
            worst_read = min(figures["srams"], key=lambda row: float(row[3]))
            srams.append([mode, corner, worst_input[2], f"{worst_input[0]} bank {worst_input[1]}",
                          worst_read[3], f"{worst_read[0]} bank {worst_read[1]}"])
    lines += columns(rows) + ["", "SRAM setup slack of the 16 banks: into the input pins, and from the read data into "
                              "the read register (each bank in MODE_CORNER.txt)"]
    lines += columns(srams) + ["", f"Sessions, on {THREADS} threads each, {sum(s[3] for s in sessions):.0f} s in all"]
    for mode, corner, outcome, seconds, figures, messages in sessions:
        unannotated = figures["unannotated"] if figures else "-"
        lines.append(f"{mode} {corner}: {outcome}, {seconds:.0f} s, {unannotated} drivers of nets without loads "
                     f"unannotated, as allowed")
        lines += [f"  {message}" for message in messages if outcome != "met"]
    outcomes = [session[2] for session in sessions]
    status = 0 if all(outcome == "met" for outcome in outcomes) else 1 if "MISSED" in outcomes else 2
    lines += ["", "flat timing: PASS" if status == 0 else
              f"flat timing: FAIL, {len(outcomes) - outcomes.count('met')} of {len(outcomes)} sessions not met"]
    table = os.path.join(ROOT, args.table)
    os.makedirs(os.path.dirname(table), exist_ok=True)
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:  # a fault of this script is no miss of the design
        traceback.print_exc()
        sys.exit(2)
