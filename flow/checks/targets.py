#!/usr/bin/env python3
"""Hold both routed levels of qrd to the targets that the sign-off command
does not measure. One line per target: PASS, MISS, or FAIL when it cannot be
measured. Exit 1 on any miss, else 2 when a target cannot be measured."""

import argparse
import collections
import csv
import glob
import hashlib
import functools
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "flow", "checks")
sys.path.insert(0, os.path.join(ROOT, "flow", "handoff"))
import spare_map  # noqa: E402  the plan of the spare cells, from each level's config.tcl
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# TARGETS
UTILIZATION = 52.0        # percent: synthesized cells and SRAMs over the core, as the floorplan sizes it
UTILIZATION_BAND = 1.0    # percent points either way
CHANNEL_MAX = 12.0        # um, channels between engines and the gaps to the corner
SLVT_MAX = 25.0           # percent of cells, per level and overall
SRAM_SLACK_MIN = 50.0     # ps of setup in func at SS, through the BIST collar
CHAIN_MAX = 900           # flops a chain
LATENCY_MAX = 4           # cycles from an engine's result to det_valid, without contention
IR_SHARE = {"qrd_engine": 0.5, "qrd": 1.5}   # percent of the supply, each level's share
IR_TOTAL = 2.0            # percent, both levels on one rail
IR_LIMIT = f"<= {IR_TOTAL}% a rail in all, of which {IR_SHARE['qrd_engine']}% engine and {IR_SHARE['qrd']}% top"

ENGINES = 8
WEST_COLUMN = (0, 1, 2, 3, 4)
SHORT_ARM = (5, 6, 7)
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


class CannotMeasure(Exception):
    pass


def show(path):
    return os.path.relpath(path, ROOT)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotMeasure(f"cannot read {show(path)}: {error.strerror}")


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise CannotMeasure(f"cannot read {show(path)}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# READERS
def read_lefs(paths):
    macros = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                      "class": " ".join(kind.group(1).split()), "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


@functools.lru_cache(maxsize=None)
def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text)
    if not units or not die:
        raise CannotMeasure(f"{show(path)} has no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    components = {}
    fixed = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[unescape(match.group(1))] = (match.group(2), location)
        if place and place.group(1) == "FIXED":
            fixed.add(unescape(match.group(1)))
    return {"die": points, "components": components, "fixed": fixed}


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def box(macros, master, location):
    width, height = macros[master]["size"]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


# SPARES
# The spare cells (flow/scripts/spares.tcl) bear the prefix of their level's
# plan. Cell counts and shares give them apart.
def spare_prefix(level):
    try:
        return spare_map.read_plan(level)["prefix"] + "_"
    except spare_map.Miss as miss:
        raise CannotMeasure(str(miss))


def is_spare(name, prefix):
    return name.startswith(prefix)


def known(layout, macros, path):
    missing = sorted({master for master, _ in layout["components"].values()} - set(macros))
    if missing:
        raise CannotMeasure(f"no LEF for {', '.join(missing[:3])} in {show(path)}")


# CHECKS
# Each returns a list of (target, limit, figure, met).
def check_utilization(engine_def, synth, macros):
    layout = read_def(engine_def)
    known(layout, macros, engine_def)
    x1, y1, x2, y2 = bounds(layout["die"])
    core = (x2 - x1) * (y2 - y1)
    srams = sum(macros[master]["size"][0] * macros[master]["size"][1]
                for master, _ in layout["components"].values() if macros[master]["class"] == "BLOCK")
    masters = [m for m in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", read_text(synth), re.M) if m != "module"]
    if not masters or not set(masters) <= set(macros):
        raise CannotMeasure(f"no cells, or cells without LEF, in {show(synth)}")
    cells = sum(macros[m]["size"][0] * macros[m]["size"][1] for m in masters if macros[m]["class"] != "BLOCK")
    routed = sum(macros[master]["size"][0] * macros[master]["size"][1]
                 for master, _ in layout["components"].values() if macros[master]["class"] not in PHYSICAL)
    percent = 100 * (cells + srams) / core
    return [("engine utilization", f"{UTILIZATION:.0f}% +-{UTILIZATION_BAND:.0f}",
             f"{percent:.1f}% ({cells:.0f} um2 cells in {show(synth)} and {srams:.0f} um2 SRAMs over {core:.0f} um2; "
             f"routed cells and SRAMs {100 * routed / core:.1f}%)", abs(percent - UTILIZATION) <= UTILIZATION_BAND)]


def check_channels(top_def, macros):
    layout = read_def(top_def)
    known(layout, macros, top_def)
    points = layout["die"]
    x1, y1, x2, y2 = bounds(points)
    inner = [point for point in points if point[0] not in (x1, x2) and point[1] not in (y1, y2)]
    if len(points) != 6 or len(inner) != 1:
        raise CannotMeasure(f"the die in {show(top_def)} is not an L")
    notch_x, notch_y = inner[0]
    boxes = {}
    for name, (master, location) in layout["components"].items():
        match = re.fullmatch(r"g_engine\[(\d+)\]\.u_engine", name)
        if match and location:
            boxes[int(match.group(1))] = box(macros, master, location)
    if sorted(boxes) != list(range(ENGINES)):
        raise CannotMeasure(f"{show(top_def)} places engines {sorted(boxes)}")
    column = sorted(WEST_COLUMN, key=lambda index: boxes[index][1])
    arm = sorted(SHORT_ARM, key=lambda index: boxes[index][0])
    spaces = [(f"gap e{column[0]}", boxes[column[0]][1] - notch_y), (f"gap e{arm[0]}", boxes[arm[0]][0] - notch_x)]
    spaces += [(f"ch{low}{high}", boxes[high][1] - boxes[low][3]) for low, high in zip(column, column[1:])]
    spaces += [(f"ch{left}{right}", boxes[right][0] - boxes[left][2]) for left, right in zip(arm, arm[1:])]
    widest = max(space for _, space in spaces)
    text = ", ".join(f"{label} {space:.2f}" for label, space in spaces)
    return [("channels", f"<= {CHANNEL_MAX:.0f} um", f"widest {widest:.2f} um ({text})",
             all(0 <= space <= CHANNEL_MAX + 1e-6 for _, space in spaces))]


# The share is of the cells that the design uses, so the spares, all RVT,
# stand aside and are counted apart.
def check_slvt(engine_def, top_def, macros):
    counts = {}
    for level, path in (("qrd_engine", engine_def), ("qrd", top_def)):
        layout = read_def(path)
        known(layout, macros, path)
        prefix = spare_prefix(level)
        cells = [(name, master) for name, (master, _) in layout["components"].items()
                 if macros[master]["class"] not in PHYSICAL + ("BLOCK",)]
        masters = [master for name, master in cells if not is_spare(name, prefix)]
        if not masters:
            raise CannotMeasure(f"no cells in {show(path)}")
        counts[level] = (sum(master.endswith("_ASAP7_75t_SL") for master in masters), len(masters),
                         len(cells) - len(masters))
    counts["overall"] = tuple(counts["qrd"][i] + ENGINES * counts["qrd_engine"][i] for i in (0, 1, 2))
    return [(f"SLVT share {level}", f"<= {SLVT_MAX:.0f}% of cells",
             f"{100 * slvt / cells:.1f}% ({slvt} of {cells}, {spares} spares aside)",
             100 * slvt / cells <= SLVT_MAX) for level, (slvt, cells, spares) in counts.items()]


# Each level carries the spares of its plan, every one fixed. The figure
# gives the level's placed cells with and without them.
def check_spares(layouts, macros):
    results = []
    for level, path in layouts.items():
        layout = read_def(path)
        known(layout, macros, path)
        try:
            plan = spare_map.read_plan(level)
        except spare_map.Miss as miss:
            raise CannotMeasure(str(miss))
        prefix = plan["prefix"] + "_"
        tie = dict(plan["members"])[plan["tie"]]
        cells = {name: (master, location) for name, (master, location) in layout["components"].items()
                 if macros[master]["class"] not in PHYSICAL + ("BLOCK",)}
        spares = {name: entry for name, entry in cells.items() if is_spare(name, prefix)}
        ties = sum(master == tie for master, _ in spares.values())
        wanted = {f"{prefix}{cluster}_{name}": master for _, cluster in plan["clusters"]
                  for name, master in plan["members"]}
        found = {name: master for name, (master, _) in spares.items()}
        loose = [name for name in spares if name not in layout["fixed"]]
        met = found == wanted and not loose
        text = (f"{len(spares) - ties} spare cells and {ties} ties in {len(plan['clusters'])} clusters, "
                f"{100 * len(spares) / len(cells):.1f}% of {len(cells)} placed cells, {len(cells) - len(spares)} "
                f"without them")
        if found != wanted:
            text += f"; {len(set(wanted) - set(found))} missing, {len(set(found) - set(wanted))} unplanned, " \
                    f"{sum(found[name] != master for name, master in wanted.items() if name in found)} of another cell"
        if loose:
            text += f"; {len(loose)} not fixed, such as {loose[0]}"
        results.append((f"spares {level}", f"{len(plan['clusters'])} clusters of {len(plan['members']) - 1} cells and a tie, fixed",
                        text, met))
    return results


# The flat timing run must have timed these very layouts.
def check_sram(flat, layouts):
    recorded = dict(line.split()[:2] for line in read_text(os.path.join(flat, "inputs.txt")).splitlines())
    for level, path in layouts.items():
        if recorded.get(level) != digest(path):
            raise CannotMeasure(f"the flat timing in {show(flat)} is of another layout than {show(path)}: "
                                f"run make flat-timing on it")
    figures = os.path.join(flat, "func_SS.txt")
    slacks = []
    for words in map(str.split, read_text(figures).splitlines()):
        if words[0] == "sram":
            slacks += [(float(words[4]), f"e{words[1]} bank {words[2]} input"),
                       (float(words[6]), f"e{words[1]} bank {words[2]} read")]
    if len(slacks) != 4 * ENGINES:
        raise CannotMeasure(f"{show(figures)} times {len(slacks) // 2} of {2 * ENGINES} banks")
    slack, where = min(slacks)
    return [("SRAM setup slack, func SS", f">= {SRAM_SLACK_MIN:.0f} ps",
             f"{slack:.1f} ps at {where} ({show(figures)}, {time.ctime(os.path.getmtime(figures))})",
             slack >= SRAM_SLACK_MIN)]


def check_chains(chains, layouts):
    results = []
    for level, path in chains.items():
        lengths = collections.Counter()
        flops = set()
        for row in csv.DictReader(read_text(path).splitlines()):
            if not row.get("chain") or not row.get("instance"):
                raise CannotMeasure(f"{show(path)} is not a chain map")
            lengths[row["chain"]] += 1
            flops.add(unescape(row["instance"]))
        if not lengths:
            raise CannotMeasure(f"{show(path)} lists no chains")
        absent = flops - set(read_def(layouts[level])["components"])
        if absent:
            raise CannotMeasure(f"{len(absent)} flops of {show(path)} are not in {show(layouts[level])}")
        chain, longest = max(lengths.items(), key=lambda item: item[1])
        results.append((f"scan chains {level}", f"<= {CHAIN_MAX} flops",
                        f"longest {longest} (chain {chain}) of {len(lengths)} chains, {len(flops)} flops, {show(path)}",
                        longest <= CHAIN_MAX))
    return results


# LATENCY
# The gather bench (latency_tb.sv, which make latency-sim runs) counts each
# engine's cycles through the empty gather, with the gather's assertions on,
# and they must state the same. The RTL must be the content that the top was
# last synthesized from, as its content stamps record.
def asserted_latencies(gather):
    text = read_text(gather)
    groups = re.findall(r"if \(e ([<=]=?) (\d+)\) begin.*?\$past\(offered\[e\](?:, (\d+))?\)", text, re.S)
    other = re.search(r"end else begin.*?\$past\(offered\[e\](?:, (\d+))?\)", text, re.S)
    if not groups or not other:
        raise CannotMeasure(f"no latency assertion in {show(gather)}")
    return {index: int(next((cycles for op, bound, cycles in groups if (op == "==" and index == int(bound))
                             or (op == "<" and index < int(bound))), other.group(1)) or 1) for index in range(ENGINES)}


def check_latency(rtl, log, stamps):
    sources = [os.path.join(rtl, f"{name}.sv") for name in ("gather", "gather_final", "merge_node")]
    for path in sources:
        stamp = os.path.join(stamps, show(path) + ".sha")
        if read_text(stamp).strip() != digest(path):
            raise CannotMeasure(f"{show(path)} is not what the top was synthesized from ({show(stamp)})")
    text = read_text(log)
    stale = [show(path) for path in sources + [os.path.join(CHECKS, "latency_tb.sv")]
             if os.path.getmtime(path) > os.path.getmtime(log)]
    if stale:
        raise CannotMeasure(f"{', '.join(stale)} changed after {show(log)}: run make latency-sim")
    measured = {int(e): int(cycles) for e, cycles in re.findall(r"^latency e(\d) (\d+)$", text, re.M)}
    if sorted(measured) != list(range(ENGINES)):
        raise CannotMeasure(f"{show(log)} gives {len(measured)} of {ENGINES} engines")
    asserted = asserted_latencies(sources[0])
    text = " ".join(f"e{index}:{measured[index]}" for index in range(ENGINES))
    agree = measured == asserted
    return [("engine-to-det latency", f"<= {LATENCY_MAX} cycles",
             f"worst {max(measured.values())} (simulated {text} in {show(log)}, "
             + ("as the assertions state" if agree else "AGAINST the assertions' " + str(asserted)) + ")",
             agree and max(measured.values()) <= LATENCY_MAX)]


# IR DROP
# Each level's sign-off run gives the drop of every rail, of the same layout.
def check_ir(runs, layouts):
    drops = {}
    for level, layout in layouts.items():
        path = os.path.join(runs[level], "report.json")
        try:
            report = json.loads(read_text(path))
        except ValueError:
            raise CannotMeasure(f"{show(path)} is not JSON")
        if digest(layout) not in report.get("inputs", {}).values():
            raise CannotMeasure(f"{show(path)} ({time.ctime(os.path.getmtime(path))}) is of another layout than "
                                f"{show(layout)}")
        items = [item for item in report.get("checks", {}).get("ir", {}).get("items", [])
                 if item.get("name", "").startswith("drop/")]
        if not items:
            raise CannotMeasure(f"{show(path)} has no drop of a rail")
        for item in items:
            figure = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
            if not figure:
                raise CannotMeasure(f"{show(path)}: {item['name']}: {item.get('text')}")
            drops.setdefault(item["name"][5:], {})[level] = float(figure.group(1))
    results = []
    for rail, shares in sorted(drops.items()):
        if set(shares) != set(IR_SHARE):
            raise CannotMeasure(f"rail {rail} is not analysed at both levels")
        text = ", ".join(f"{level} {shares[level]:.3f}%" for level in IR_SHARE)
        total = sum(shares.values())
        results.append((f"IR drop {rail}", IR_LIMIT, f"{total:.3f}% ({text})",
                        total <= IR_TOTAL and all(shares[level] <= IR_SHARE[level] for level in IR_SHARE)))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--engine", default="build/qrd_engine",
                        help="engine results: 6_final.def, 1_synth.v, scan_chains.csv, view/qrd_engine.lef")
    parser.add_argument("--top", default="build/qrd", help="top results: 6_final.def, scan_chains.csv")
    parser.add_argument("--flat", default="build/checks/flat", help="flat timing sessions")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder")
    parser.add_argument("--top-signoff", help="the top's sign-off run, if not SIGNOFF/qrd")
    parser.add_argument("--rtl", default="rtl/top", help="folder of the gather's RTL")
    parser.add_argument("--latency-log", default="build/checks/latency/latency.log",
                        help="log of the gather simulation (make latency-sim)")
    parser.add_argument("--stamps", default="build/stamps", help="content stamps of the RTL last synthesized")
    args = parser.parse_args()

    engine, top = os.path.join(ROOT, args.engine), os.path.join(ROOT, args.top)
    runs = {"qrd_engine": os.path.join(ROOT, args.signoff, "qrd_engine"),
            "qrd": os.path.join(ROOT, args.top_signoff or os.path.join(args.signoff, "qrd"))}
    layouts = {"qrd_engine": os.path.join(engine, "6_final.def"), "qrd": os.path.join(top, "6_final.def")}
    for level, path in layouts.items():
        stamp = time.ctime(os.path.getmtime(path)) if os.path.exists(path) else "missing"
        print(f"{level}: {show(path)} ({stamp})")
    lefs = sorted(glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(KIT_LEF, "fakeram_256x128.lef"), os.path.join(engine, "view", "qrd_engine.lef")]
    checks = [
        ("engine utilization", f"{UTILIZATION:.0f}% +-{UTILIZATION_BAND:.0f}",
         lambda m: check_utilization(layouts["qrd_engine"], os.path.join(engine, "1_synth.v"), m)),
        ("channels", f"<= {CHANNEL_MAX:.0f} um", lambda m: check_channels(layouts["qrd"], m)),
        ("SLVT share", f"<= {SLVT_MAX:.0f}% of cells", lambda m: check_slvt(layouts["qrd_engine"], layouts["qrd"], m)),
        ("SRAM setup slack, func SS", f">= {SRAM_SLACK_MIN:.0f} ps",
         lambda m: check_sram(os.path.join(ROOT, args.flat), layouts)),
        ("scan chains", f"<= {CHAIN_MAX} flops",
         lambda m: check_chains({"qrd_engine": os.path.join(engine, "scan_chains.csv"),
                                 "qrd": os.path.join(top, "scan_chains.csv")}, layouts)),
        ("engine-to-det latency", f"<= {LATENCY_MAX} cycles",
         lambda m: check_latency(os.path.join(ROOT, args.rtl), os.path.join(ROOT, args.latency_log),
                                 os.path.join(ROOT, args.stamps))),
        ("IR drop", IR_LIMIT,
         lambda m: check_ir(runs, layouts)),
        ("spares", "the plan of each level's config.tcl, fixed", lambda m: check_spares(layouts, m)),  # SPARES
    ]
    counts = collections.Counter()
    try:
        macros = read_lefs(lefs)
    except CannotMeasure as error:
        macros = None
        reason = str(error)
    for label, limit, check in checks:
        try:
            if macros is None:
                raise CannotMeasure(reason)
            results = check(macros)
        except CannotMeasure as error:
            results = [(label, limit, f"cannot measure: {error}", None)]
        except Exception as error:  # a fault of this script is no miss of the design
            results = [(label, limit, f"cannot measure: {type(error).__name__}: {error}", None)]
        for name, limit, figure, met in results:
            verdict = "PASS" if met else "MISS" if met is False else "FAIL"
            counts[verdict] += 1
            print(f"{verdict} {name}: limit {limit}, {'' if met is None else 'measured '}{figure}")
    print(f"targets: {counts['PASS']} met, {counts['MISS']} missed, {counts['FAIL']} not measured")
    return 1 if counts["MISS"] else 2 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
