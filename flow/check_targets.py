#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(FLOW_DIR, "handoff"))
import spare_map  # noqa: E402  the plan of the spare cells, from each level's config.tcl
KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# TARGETS
ENGINE = {
    "utilization": 0.52,
    "utilization_tolerance": 0.01,
    "placed_utilization_max": 0.65,
    "max_signal_layer": "M6",
    "pin_layers_max": "M6",
    "halo": 2.0,
    "chains": {"clk": 8},
    "chain_limit": 900,
}
TOP = {
    "max_signal_layer": "M7",
    "pin_layers_max": "M7",
    "chains": {"clk": 7, "reg_clk": 1},
    "chain_limit": 900,
    "channel_max": 12.0,
    "notch_clearance": 0.5,
    "west_column": {0: "FS", 1: "N", 2: "FS", 3: "N", 4: "FS"},
    "short_arm": {5: "N", 6: "N", 7: "N"},
    "west_pins": ["est_*", "rx_*", "clk", "rst_n"],
    "south_pins": ["reg_*", "scan_*"],
    "notch_pins": ["det_*"],
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Miss(Exception):
    pass


# READERS
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")


def read_config(design):
    text = read_text(os.path.join(FLOW_DIR, design, "config.tcl"))
    config = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            config[match.group(1)] = match.group(2).strip("{}")
    return config


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Miss("no cell sizes found in the LEF files")
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text)
    if not units or not die:
        raise Miss(f"{path} has no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    components = {}
    status = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, kind, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
            status[name] = kind
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not place:
            raise Miss(f"pin {name} is not placed")
        pins[name] = (layer.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale)

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        kind = "placement" if "PLACEMENT" in item else re.search(r"LAYER\s+(\S+)", item).group(1)
        soft = "+ PARTIAL" in item or "+ SOFT" in item
        for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append((kind, soft, *(int(value) / scale for value in box.groups())))
    return {"die": points, "components": components, "status": status, "pins": pins, "rows": rows,
            "blockages": blockages}


def read_obstructions(path, macro):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}", text, re.S | re.M)
    if not match:
        raise Miss(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", match.group(1), re.S | re.M)
    layers = {}
    layer = None
    for line in (obstructions.group(1) if obstructions else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            layers.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), layers


def read_chains(path):
    text = read_text(path)
    chains = {}
    for row in csv.DictReader(text.splitlines()):
        try:
            chains.setdefault(int(row["chain"]), {"clock": row["clock"], "flops": []})["flops"].append(row["instance"])
        except (KeyError, ValueError):
            raise Miss(f"{path} is not a chain map")
    if not chains:
        raise Miss(f"{path} lists no chains")
    return chains


def synthesized_masters(path):
    text = read_text(path)
    return re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


# GEOMETRY
def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def on_edge(point, edge):
    (x, y), ((x1, y1), (x2, y2)) = point, edge
    tolerance = 0.5
    if abs(x1 - x2) < 1e-6:
        return abs(x - x1) < tolerance and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance
    return abs(y - y1) < tolerance and min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


# CHECKS
def check_layers(config, layout, targets, misses):
    if config.get("max_signal_layer") != targets["max_signal_layer"]:
        misses.append(f"flow routes signals up to {config.get('max_signal_layer')}, target {targets['max_signal_layer']}")
    highest = LAYERS.index(targets["pin_layers_max"])
    for name, (layer, _, _) in layout["pins"].items():
        if layer not in LAYERS or LAYERS.index(layer) > highest:
            misses.append(f"pin {name} is on {layer}, above {targets['pin_layers_max']}")


def check_chains(config, chains, targets, misses):
    if config.get("scan_chain_limit") != str(targets["chain_limit"]):
        misses.append(f"flow allows chains of {config.get('scan_chain_limit')}, target {targets['chain_limit']}")
    counts = {}
    for index, chain in sorted(chains.items()):
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
        if len(chain["flops"]) > targets["chain_limit"]:
            misses.append(f"chain {index} has {len(chain['flops'])} flops, over {targets['chain_limit']}")
    if counts != targets["chains"]:
        misses.append(f"chains per clock {counts}, target {targets['chains']}")
    flops = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(flops) != len(set(flops)):
        misses.append("a flop stands in two chains")


# SPARES
# The spare clusters (flow/scripts/spares.tcl) are fixed in the placed level
# as the plan in config.tcl has them, and no spare stands in a chain. The
# cell figures give them apart.
def check_spares(design, layout, chains, sizes, misses, figures):
    try:
        plan = spare_map.read_plan(design)
    except spare_map.Miss as miss:
        raise Miss(str(miss))
    prefix = plan["prefix"] + "_"
    wanted = {f"{prefix}{cluster}_{name}": master for _, cluster in plan["clusters"] for name, master in plan["members"]}
    cells = {name: component for name, component in layout["components"].items()
             if not component[0].startswith(("TAPCELL", "FILLER", "fakeram", "qrd_engine"))}
    spares = {name: component for name, component in cells.items() if name.startswith(prefix)}
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in spares.values())
    figures["cells"] = f"{len(cells)} placed, taps aside, {len(cells) - len(spares)} without the {len(spares)} spares"
    figures["spares"] = f"{len(spares)} cells in {len(plan['clusters'])} clusters, {area:.1f} um2"
    found = {name: component[0] for name, component in spares.items()}
    missing = sorted(set(wanted) - set(found))
    if missing:
        misses.append(f"{len(missing)} spares of the plan are not placed, such as {missing[0]}")
    unplanned = sorted(set(found) - set(wanted))
    if unplanned:
        misses.append(f"{len(unplanned)} placed cells bear the spare prefix and are not in the plan, such as {unplanned[0]}")
    for name in sorted(set(found) & set(wanted)):
        if found[name] != wanted[name]:
            misses.append(f"spare {name} is {found[name]}, the plan has {wanted[name]}")
    loose = sorted(name for name in spares if layout["status"].get(name) != "FIXED")
    if loose:
        misses.append(f"{len(loose)} spares are not fixed, such as {loose[0]}")
    chained = sorted({flop.replace("\\", "") for chain in chains.values() for flop in chain["flops"]} & set(found))
    if chained:
        misses.append(f"spare {chained[0]} stands in a scan chain")


def check_engine_view(path, targets, misses):
    (width, height), layers = read_obstructions(path, "qrd_engine")
    closed = LAYERS[1:LAYERS.index(targets["max_signal_layer"])]
    for layer in closed:
        if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height - 0.5 for x1, y1, x2, y2 in layers.get(layer, [])):
            misses.append(f"engine view leaves {layer} open over the engine")
    if layers.get(targets["max_signal_layer"]):
        misses.append(f"engine view blocks {targets['max_signal_layer']} over the engine")


def check_engine(design, results, layout, sizes, config, misses, figures):
    targets = ENGINE
    x1, y1, x2, y2 = bounds(layout["die"])
    die_area = (x2 - x1) * (y2 - y1)

    # utilization
    if abs(float(config.get("utilization", 0)) - targets["utilization"]) > 1e-9:
        misses.append(f"flow sizes the outline for {config.get('utilization')}, target {targets['utilization']}")
    synthesized = sum(sizes[m][0] * sizes[m][1] for m in synthesized_masters(os.path.join(results, "1_synth.v")) if m in sizes)
    outline = synthesized / die_area
    placed = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values() if c[0] in sizes) / die_area
    figures["outline utilization"] = f"{100 * outline:.1f}%"
    figures["placed utilization"] = f"{100 * placed:.1f}%"
    if abs(outline - targets["utilization"]) > targets["utilization_tolerance"]:
        misses.append(f"synthesized utilization {100 * outline:.1f}%, target {100 * targets['utilization']:.0f}%")
    if placed > targets["placed_utilization_max"]:
        misses.append(f"placed utilization {100 * placed:.1f}%, over {100 * targets['placed_utilization_max']:.0f}%")

    # macros: flush at the south corners, pin edges facing inward
    srams = sorted((c[1], name, c) for name, c in layout["components"].items() if c[0].startswith("fakeram"))
    if len(srams) != 2:
        misses.append(f"{len(srams)} SRAMs placed, target 2")
        return
    for (x, name, component), (corner_x, orient) in zip(srams, [(x1, "FN"), (x2, "N")]):
        box = box_of(component, sizes)
        if component[3] != orient:
            misses.append(f"SRAM {name} is {component[3]}, target {orient}")
        if abs(box[1] - y1) > 1e-6 or min(abs(box[0] - corner_x), abs(box[2] - corner_x)) > 1e-6:
            misses.append(f"SRAM {name} is not flush with its south corner")

    # keep-outs: nothing within the halo, no row under it
    halo = float(config.get("macro_halo", 0))
    if halo < targets["halo"]:
        misses.append(f"SRAM halo {halo} um, target {targets['halo']} um")
    for _, name, component in srams:
        sx1, sy1, sx2, sy2 = box_of(component, sizes)
        keep_out = (sx1 - halo + 1e-3, sy1 - halo + 1e-3, sx2 + halo - 1e-3, sy2 + halo - 1e-3)
        for other, cell in layout["components"].items():
            if other != name and cell[1] is not None and cell[0] in sizes and overlaps(keep_out, box_of(cell, sizes)):
                misses.append(f"{other} lies within the halo of {name}")
                break
        for row_x1, row_y, row_x2 in layout["rows"]:
            if overlaps(keep_out, (row_x1, row_y, row_x2, row_y + 0.27)):
                misses.append(f"a row at y {row_y} runs under the halo of {name}")
                break

    # pins: north edge, clock central
    for name, (_, x, y) in layout["pins"].items():
        if abs(y - y2) > 0.5:
            misses.append(f"pin {name} is not on the north edge")
    clock = layout["pins"].get("clk")
    if not clock or abs(clock[1] - (x1 + x2) / 2) > 1.5:
        misses.append("clk is not central on the north edge")


def check_top(design, results, layout, sizes, config, misses, figures):
    targets = TOP
    points = layout["die"]
    x1, y1, x2, y2 = bounds(points)
    figures["die"] = f"{x2 - x1:.1f} x {y2 - y1:.1f} um, {polygon_area(points):.0f} um2"
    if len(points) != 6:
        misses.append(f"die has {len(points)} corners, target an L with 6")
        return

    # the notch: the part of the bounding box outside the L
    inner = [p for p in points if p[0] not in (x1, x2) and p[1] not in (y1, y2)]
    if len(inner) != 1:
        misses.append("die is not an L")
        return
    notch = (inner[0][0], inner[0][1], x2, y2)
    figures["notch"] = f"{notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um"
    clearance = targets["notch_clearance"]
    blocked = {kind for kind, soft, *box in layout["blockages"]
               if not soft and box[0] <= notch[0] + clearance and box[1] <= notch[1] + clearance
               and box[2] >= notch[2] - 1e-3 and box[3] >= notch[3] - 1e-3}
    for kind in ["placement"] + LAYERS[:LAYERS.index(targets["max_signal_layer"]) + 1]:
        if kind not in blocked:
            misses.append(f"notch has no hard {kind} blockage")
    for name, cell in layout["components"].items():
        if cell[1] is not None and cell[0] in sizes and overlaps(notch, box_of(cell, sizes)):
            misses.append(f"{name} lies in the notch")
            break

    # engines: orientation by arm
    engines = {}
    for name, cell in layout["components"].items():
        match = re.search(r"g_engine\\?\[(\d)\\?\]", name)
        if match and cell[0] == "qrd_engine":
            engines[int(match.group(1))] = (name, cell)
    wanted = {**targets["west_column"], **targets["short_arm"]}
    if sorted(engines) != sorted(wanted):
        misses.append(f"engines placed {sorted(engines)}, target {sorted(wanted)}")
        return
    for index, orient in wanted.items():
        if engines[index][1][3] != orient:
            misses.append(f"engine e{index} is {engines[index][1][3]}, target {orient}")
    column = sorted((box_of(engines[i][1], sizes) for i in targets["west_column"]), key=lambda box: box[1])
    arm = sorted((box_of(engines[i][1], sizes) for i in targets["short_arm"]), key=lambda box: box[0])
    gaps = [column[0][1] - notch[1]]
    gaps += [upper[1] - lower[3] for lower, upper in zip(column, column[1:])]
    gaps += [arm[0][0] - notch[0]]
    gaps += [right[0] - left[2] for left, right in zip(arm, arm[1:])]
    figures["channels"] = ", ".join(f"{gap:.1f}" for gap in gaps) + " um"
    for gap in gaps:
        if gap > targets["channel_max"] + 1e-3 or gap < 0:
            misses.append(f"channel of {gap:.2f} um, target at most {targets['channel_max']} um")
    if any(box[0] > notch[0] or box[2] > notch[0] for box in column):
        misses.append("west column engines reach past the notch")
    if any(box[3] > notch[1] for box in arm):
        misses.append("short arm engines reach past the notch")

    # pins by side
    edges = list(zip(points, points[1:] + points[:1]))
    notch_edges = [edge for edge in edges if inner[0] in edge]
    for name, (_, x, y) in layout["pins"].items():
        if matches(name, targets["west_pins"]):
            if abs(x - x1) > 0.5:
                misses.append(f"pin {name} is not on the west edge")
        elif matches(name, targets["south_pins"]):
            if abs(y - y1) > 0.5:
                misses.append(f"pin {name} is not on the south edge")
        elif matches(name, targets["notch_pins"]):
            if not any(on_edge((x, y), edge) for edge in notch_edges):
                misses.append(f"pin {name} is not on the notch")
        else:
            misses.append(f"pin {name} has no side")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan targets.")
    parser.add_argument("design", choices=["qrd_engine", "qrd"])
    parser.add_argument("results", help="folder with 4_place.def, scan_chains.csv and 1_synth.v")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's cells and SRAM")
    args = parser.parse_args()

    misses = []
    figures = {}
    try:
        config = read_config(args.design)
        lefs = sorted(glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(KIT_LEF_DIR, "fakeram_256x128.lef")] + args.lef
        sizes = read_lef_sizes(lefs)
        layout = read_def(os.path.join(args.results, "4_place.def"))
        chains = read_chains(os.path.join(args.results, "scan_chains.csv"))
        missing = sorted({c[0] for c in layout["components"].values()} - set(sizes))
        if missing:
            raise Miss(f"no LEF size for {', '.join(missing[:5])}")
        targets = ENGINE if args.design == "qrd_engine" else TOP
        check_layers(config, layout, targets, misses)
        check_chains(config, chains, targets, misses)
        figures["chains"] = ", ".join(f"{index}:{len(chain['flops'])}" for index, chain in sorted(chains.items()))
        check_spares(args.design, layout, chains, sizes, misses, figures)
        if args.design == "qrd_engine":
            check_engine(args.design, args.results, layout, sizes, config, misses, figures)
        else:
            check_top(args.design, args.results, layout, sizes, config, misses, figures)
            views = [path for path in args.lef if path.endswith("qrd_engine.lef")]
            if not views:
                raise Miss("no engine view given with --lef")
            check_engine_view(views[0], TOP, misses)
    except Miss as error:
        print(f"{args.design}: cannot check: {error}")
        return 2

    for name, value in figures.items():
        print(f"{args.design}: {name} {value}")
    for miss in misses:
        print(f"{args.design}: MISS {miss}")
    print(f"{args.design}: {'targets met' if not misses else f'{len(misses)} targets missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
