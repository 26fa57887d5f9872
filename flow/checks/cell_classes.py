#!/usr/bin/env python3
"""Count the cells of a level's layout by the step that put them in."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("4_1_global_place", "4_place", "5_cts", "6_1_global_route", "6_2_route", "6_3_eco", "6_final")

# Names that the repair commands give to what they add. Repair numbers every
# cell it adds from one counter, so within a stage the indices also tell
# which command came first.
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^(scan_en|scan_mode)_buffer\d*$")
DESIGN_REPAIR = re.compile(r"^(max_length|load_slew|max_cap|fanout|wire)(\d+)$")
TIMING_REPAIR = re.compile(r"^(rebuffer|split|remap|clone|gate_clone|buffer)(\d+)$")
HOLD = re.compile(r"^hold\d+$")
CLOCK = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf|clock_root$|clock_(column|arm|branch)_)|clock_delay|_clock_buffer$")
STATION = re.compile(r"^station_")
SPARE = re.compile(r"spare", re.IGNORECASE)
NUMBERED = re.compile(r"^[a-z_]+?(\d+)$")

NODE_OUTPUT = re.compile(r"^u_gather\.u_p(34|12|67|5)\.out_(data|valid)")
FINAL_STAGE = re.compile(r"^u_gather\.u_final\.")
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")

CLASSES = (
    ("synthesized", "synthesized cells"),
    ("taps", "taps"),
    ("spares", "spares"),
    ("stations", "repeater stations"),
    ("port", "port buffers"),
    ("placement", "timing-driven placement's repair buffers and gates"),
    ("design", "repair_design buffers"),
    ("timing", "timing repair buffers and rebuilt gates"),
    ("hold", "hold buffers"),
    ("clock", "clock tree, trunk and delay buffers"),
    ("eco", "ECO slew buffers and stations"),
)
ORIGINS = ("merge node", "final stage", "engine", "port", "register", "logic", "clock", "gate", "none")
BUFFER = re.compile(r"^(BUF|INV|HB)")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": "", "outputs": set()}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise ParseError("no macros in the LEF files")
    return masters


def statements(handle, path, section):
    """Statements of a DEF section, each as a list of words, up to END."""
    words = []
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if line.startswith("END " + section):
            if words:
                raise ParseError(f"{path}: statement cut off at the end of {section}")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                raise ParseError(f"{path}: {section} holds a line that is no statement: {' '.join(words[:6])}")
            yield words
            words = []
    raise ParseError(f"{path}: no END {section}")


def read_components(path, need_nets=False):
    """Components as name: master, and the nets as name: list of (inst, pin)."""
    components, nets, ports = {}, {}, {}
    declared = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
                if section == "COMPONENTS":
                    for statement in statements(handle, path, section):
                        if len(statement) < 3:
                            raise ParseError(f"{path}: short component {' '.join(statement)}")
                        components[plain(statement[1])] = statement[2]
                elif section == "PINS":
                    for statement in statements(handle, path, section):
                        direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                        ports[plain(statement[1])] = direction
                elif section == "NETS":
                    for statement in statements(handle, path, section):
                        if not need_nets:
                            continue
                        pins = []
                        i = 2
                        while i < len(statement) and statement[i] == "(":
                            if i + 3 >= len(statement) or statement[i + 3] != ")":
                                raise ParseError(f"{path}: net {statement[1]} has a malformed connection")
                            pins.append((plain(statement[i + 1]), statement[i + 2]))
                            i += 4
                        nets[plain(statement[1])] = pins
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, the file is cut off")
    if "COMPONENTS" not in declared:
        raise ParseError(f"{path}: no COMPONENTS section")
    if declared["COMPONENTS"] != len(components):
        raise ParseError(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if need_nets:
        for section, found in (("PINS", ports), ("NETS", nets)):
            if section not in declared or declared[section] != len(found):
                raise ParseError(f"{path}: {len(found)} {section.lower()} read, {declared.get(section)} declared")
    return components, nets, ports


def read_netlist_names(path):
    names = set()
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    with handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise ParseError(f"no cell instances in {path}")
    return names


def index_of(name):
    match = NUMBERED.match(name)
    return int(match.group(1)) if match else None


def classify(name, master, stage, masters, synthesized, design_end):
    kind = masters[master]["class"]
    if kind == "CORE SPACER":
        return "fillers"
    if kind == "BLOCK":
        return "blocks"
    if kind == "CORE WELLTAP":
        return "taps"
    if name in synthesized:
        return "synthesized"
    if SPARE.search(name):
        return "spares"
    if STATION.match(name):
        return "stations"
    if CLOCK.search(name):
        return "clock"
    if stage == "4_1_global_place":
        return "placement"
    if PORT_BUFFER.match(name):
        return "port"
    if HOLD.match(name):
        return "hold"
    if stage in ("6_2_route", "6_3_eco", "6_final"):
        return "eco"
    if DESIGN_REPAIR.match(name):
        return "design"
    if TIMING_REPAIR.match(name):
        # A rebuffer numbered before the last of the stage's repair_design
        # buffers was added by repair_design.
        index = index_of(name)
        end = design_end.get(stage)
        if end is not None and index is not None and index <= end:
            return "design"
        return "timing"
    return None


class Netlist:
    def __init__(self, components, nets, ports, masters):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("port", pin)
                    continue
                master = components.get(inst)
                if master is None:
                    raise ParseError(f"net {net} connects {inst}, which is no component")
                if pin in masters[master]["outputs"]:
                    self.driver[net] = ("cell", inst)
                    self.output_net[inst] = net
                else:
                    self.loads[net].append(inst)
                    if pin == "A":
                        self.input_net[inst] = net

    def origin(self, inst, inserted):
        if not BUFFER.match(self.components[inst]):
            return "gate"
        for _ in range(256):
            net = self.input_net.get(inst)
            if net is None:
                return "none"
            kind, source = self.driver.get(net, ("none", None))
            if kind == "port":
                return "port"
            if kind == "none":
                return "none"
            master = self.components[source]
            if self.masters[master]["class"] == "BLOCK":
                return "engine"
            if source in inserted:
                if CLOCK.search(source):
                    return "clock"
                if BUFFER.match(master):
                    inst = source
                    continue
                return "logic"
            if NODE_OUTPUT.match(source):
                return "merge node"
            if FINAL_STAGE.match(source):
                return "final stage"
            if REGISTER.match(master):
                return "register"
            return "logic"
        return "none"

    def sinks(self, inst, inserted):
        found = set()
        frontier = [inst]
        for _ in range(64):
            following = []
            for cell in frontier:
                net = self.output_net.get(cell)
                if net is None:
                    continue
                for load in self.loads.get(net, []):
                    master = self.components[load]
                    if self.masters[master]["class"] == "BLOCK":
                        found.add("engine")
                    elif load in inserted and BUFFER.match(master):
                        following.append(load)
                    elif re.match(r"^u_gather\.u_p(34|12|67|5)\.", load) and REGISTER.match(master):
                        found.add("merge node")
                    elif FINAL_STAGE.match(load):
                        found.add("final stage")
                    elif REGISTER.match(master):
                        found.add("register")
                    else:
                        found.add("logic")
            if not following:
                break
            frontier = following
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the level's build folder, with 1_synth.v and the stage DEFs")
    parser.add_argument("--stage", default="4_place", choices=STAGES)
    parser.add_argument("--def", dest="def_file", help="DEF to count, instead of the stage's own")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        synthesized = read_netlist_names(os.path.join(args.level, "1_synth.v"))
        target = args.def_file or os.path.join(args.level, args.stage + ".def")
        components, nets, ports = read_components(target, need_nets=True)
        unknown = sorted({master for master in components.values() if master not in masters})
        if unknown:
            raise ParseError(f"{target}: masters without LEF: {', '.join(unknown[:5])}")

        # The stage that added each cell is the first whose DEF holds it.
        first_stage = {}
        design_end = {}
        for stage in STAGES[:STAGES.index(args.stage)]:
            path = os.path.join(args.level, stage + ".def")
            earlier, _, _ = read_components(path)
            added = [name for name in earlier if name not in first_stage]
            for name in added:
                first_stage[name] = stage
            indices = [index_of(name) for name in added if DESIGN_REPAIR.match(name)]
            if indices:
                design_end[stage] = max(indices)
        added = [name for name in components if name not in first_stage]
        for name in added:
            first_stage[name] = args.stage
        indices = [index_of(name) for name in added if DESIGN_REPAIR.match(name)]
        if indices:
            design_end[args.stage] = max(indices)

        classes = {}
        unclassified = []
        for name, master in components.items():
            kind = classify(name, master, first_stage[name], masters, synthesized, design_end)
            if kind is None:
                unclassified.append(name)
            classes[name] = kind
        if unclassified:
            raise ParseError(f"{len(unclassified)} cells of no known class, such as {', '.join(unclassified[:5])}")

        netlist = Netlist(components, nets, ports, masters)
        inserted = {name for name, kind in classes.items() if kind not in ("synthesized", "blocks", "fillers", "taps")}
        origins = defaultdict(Counter)
        sinks = defaultdict(Counter)
        masters_of = defaultdict(Counter)
        for name in inserted:
            kind = classes[name]
            master = components[name]
            masters_of[kind][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
            if kind in ("taps", "spares"):
                continue
            origins[kind][netlist.origin(name, inserted)] += 1
            if kind in ("hold", "stations"):
                for sink in netlist.sinks(name, inserted):
                    sinks[kind][sink] += 1
    except ParseError as error:
        print(f"cell classes: cannot count: {error}")
        return 1

    counts = Counter(classes.values())
    placed = sum(count for kind, count in counts.items() if kind not in ("fillers", "blocks", "spares"))
    print(f"{target}: {placed} cells placed, spares and fillers aside "
          f"({placed - counts['taps']} without taps), {counts['blocks']} blocks, {counts['fillers']} fillers")
    width = max(len(label) for _, label in CLASSES)
    print(f"{'class':<{width}}  {'cells':>6}  origin of the buffered signal")
    for kind, label in CLASSES:
        if not counts[kind]:
            continue
        spread = ", ".join(f"{origin} {origins[kind][origin]}" for origin in ORIGINS if origins[kind][origin])
        print(f"{label:<{width}}  {counts[kind]:>6}  {spread}")
    for kind in ("hold", "stations"):
        if sinks[kind]:
            print(f"{kind} buffers in front of: " + ", ".join(f"{sink} {count}" for sink, count in sinks[kind].most_common()))
    for kind, label in CLASSES:
        if kind in ("synthesized", "taps") or not masters_of[kind]:
            continue
        print(f"{label} by cell: " + ", ".join(f"{master} {count}" for master, count in masters_of[kind].most_common(6)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
