#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

LEVELS = ("qrd_engine", "qrd")
ENGINE_INSTANCE = re.compile(r"^\s*qrd_engine\s+(\S+)\s*\(", re.M)
CELL = re.compile(r"^\s*([A-Za-z]\w*)_ASAP7_75t_(R|L|SL)\s", re.M)
KIT_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w*\s+(\\\S+|\w+)\s*\(", re.M)
SPARE_PREFIX = re.compile(r"^\s*set\s+spare_prefix\s+(\S+)", re.M)


def fail(message):
    print(f"scan plan: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path.read_text()


# CHAIN MAP
def read_chains(path):
    read_text(path, "chain map")
    chains = {}
    with path.open(newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} lists no registers")
    for row in rows:
        try:
            index = int(row["chain"])
            position = int(row["position"])
            clock = row["clock"]
        except (KeyError, TypeError, ValueError):
            fail(f"{path} has a malformed row: {row}")
        chain = chains.setdefault(index, {"clock": clock, "positions": []})
        if chain["clock"] != clock:
            fail(f"{path}: chain {index} mixes clocks {chain['clock']} and {clock}")
        chain["positions"].append(position)

    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    result = []
    for index in range(len(chains)):
        positions = sorted(chains[index]["positions"])
        if positions != list(range(len(positions))):
            fail(f"{path}: chain {index} has gaps or repeats in its positions")
        result.append((len(positions), chains[index]["clock"]))
    return result


# FLOPS AGAINST CHAINS
# Every scan flop of a netlist must stand in a chain of its map, but the
# spare flops, which the layout adds after the chains are stitched, tie low
# and leave out of every chain (flow/scripts/spares.tcl). They are told
# apart by the prefix that the level's config.tcl gives its spares. A metal
# ECO may put a spare flop to use, and its list of used spares names those,
# which then count as the level's own flops.
def spare_prefix(repository, level):
    config = repository / "flow" / level / "config.tcl"
    match = SPARE_PREFIX.search(config.read_text()) if config.is_file() else None
    return f"{match.group(1)}_" if match else None


def chained_instances(path):
    with path.open(newline="") as stream:
        return {row["instance"].replace("\\", "") for row in csv.DictReader(stream)}


def used_spares(path):
    if path is None:
        return set()
    with path.open(newline="") as stream:
        return {row["instance"] for row in csv.DictReader(stream)}


def check_flops(text, netlist, chain_map, prefix, used=frozenset()):
    flops = {name[1:] if name.startswith("\\") else name for name in SCAN_FLOP.findall(text)}
    spares = {name for name in flops if prefix and name.startswith(prefix)} - used
    chained = chained_instances(chain_map)
    spare_in_chain = sorted(spares & chained)
    if spare_in_chain:
        fail(f"{chain_map}: spare flops stand in a chain: {', '.join(spare_in_chain[:5])}")
    missing = sorted(flops - spares - chained)
    if missing:
        fail(f"{len(missing)} scan flops of {netlist} are in no chain of {chain_map}: {', '.join(missing[:5])}")
    unknown = sorted(chained - flops)
    if unknown:
        fail(f"{len(unknown)} registers of {chain_map} are no scan flop of {netlist}: {', '.join(unknown[:5])}")
    return len(spares)


# NETLIST
def scan_width(text, path):
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.M)
        if not match:
            fail(f"{path} has no {port} bus")
        widths[port] = int(match.group(2)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{path}: scan_in has {widths['scan_in']} bits, scan_out {widths['scan_out']}")
    return widths["scan_in"]


def engine_number(name):
    match = re.search(r"g_engine\[(\d+)\]", name)
    if not match:
        fail(f"engine instance {name} carries no engine number")
    return int(match.group(1))


# THRESHOLD WRAPPERS
# The kit ships RVT models only. LVT and SLVT cells are wrapped around the
# RVT model of the same function, which is what a shift test needs.
def threshold_wrappers(masters, model_dir):
    models = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]:
        for match in KIT_MODULE.finditer(path.read_text()):
            name, ports, body = match.groups()
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            models[name] = [(directions[port], port) for port in order]

    lines = []
    for name, flavour in sorted(masters):
        if name not in models:
            fail(f"no RVT model of {name} for {name}_ASAP7_75t_{flavour}")
        ports = models[name]
        if not ports:
            lines += [f"module {name}_ASAP7_75t_{flavour};", "endmodule", ""]
            continue
        lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def list_literal(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift plan of one level.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--engine-netlist", type=Path, default=Path("build/qrd_engine/6_final.v"))
    parser.add_argument("--engine-chains", type=Path, default=Path("build/qrd_engine/scan_chains.csv"))
    parser.add_argument("--models", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--used-spares", type=Path, help="spares that a metal ECO put to use (instance column)")
    args = parser.parse_args()

    netlist = args.netlist or Path("build", args.level, "6_final.v")
    chain_map = args.chains or Path("build", args.level, "scan_chains.csv")
    out = args.out or Path("build/scan", args.level)
    repository = Path(__file__).resolve().parents[2]

    text = read_text(netlist, "netlist")
    own = read_chains(chain_map)
    used = used_spares(args.used_spares)
    spares = check_flops(text, netlist, chain_map, spare_prefix(repository, args.level), used)
    used_flops = used & chained_instances(chain_map)
    if args.used_spares and not used_flops:
        fail(f"{args.used_spares}: no used spare flop stands in a chain of {chain_map}")
    width = scan_width(text, netlist)
    netlists = [netlist]
    texts = [text]
    chains = [(f"{args.level} chain {index}", length, clock) for index, (length, clock) in enumerate(own)]

    # ENGINE CHAINS AT THE TOP
    # Top port 8e + 8 + i carries chain i of engine e, so the top chain list
    # is the own chains followed by every engine's chains in engine order.
    if args.level == "qrd":
        engines = sorted(engine_number(name) for name in ENGINE_INSTANCE.findall(text))
        if engines != list(range(len(engines))):
            fail(f"{netlist}: engine instances {engines} are not numbered from 0")
        engine_text = read_text(args.engine_netlist, "engine netlist")
        engine_chains = read_chains(args.engine_chains)
        spares += len(engines) * check_flops(engine_text, args.engine_netlist, args.engine_chains,
                                             spare_prefix(repository, "qrd_engine"))
        if scan_width(engine_text, args.engine_netlist) != len(engine_chains):
            fail(f"{args.engine_netlist} has scan ports for other than {len(engine_chains)} chains")
        if len(own) != len(engine_chains):
            fail(f"the top has {len(own)} own chains, so engine chains would not start at port 8")
        for engine in engines:
            for index, (length, clock) in enumerate(engine_chains):
                chains.append((f"engine {engine} chain {index}", length, clock))
        netlists.append(args.engine_netlist)
        texts.append(engine_text)

    if width != len(chains):
        fail(f"{netlist} has {width} scan ports, the chain maps give {len(chains)} chains")
    clocks = {clock for _, _, clock in chains}
    if not clocks <= {"clk", "reg_clk"}:
        fail(f"chains on unexpected clocks: {sorted(clocks - {'clk', 'reg_clk'})}")

    # PLAN PACKAGE
    # Every SDFH stage inverts, so a chain of odd length inverts.
    lengths = [length for _, length, _ in chains]
    out.mkdir(parents=True, exist_ok=True)
    package = [
        "package scan_plan;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = {list_literal(lengths)};",
        f"  localparam bit INVERTS [CHAINS] = {list_literal(length % 2 for length in lengths)};",
        f"  localparam bit ON_REG_CLK [CHAINS] = "
        f"{list_literal(int(clock == 'reg_clk') for _, _, clock in chains)};",
        f"  localparam string NAME [CHAINS] = {list_literal(f'{chr(34)}{name}{chr(34)}' for name, _, _ in chains)};",
        "",
        "endpackage",
        "",
    ]
    (out / "scan_plan.sv").write_text("\n".join(package))

    masters = set()
    for body in texts:
        masters.update((name, flavour) for name, flavour in CELL.findall(body) if flavour != "R")
    (out / "threshold_cells.v").write_text(threshold_wrappers(masters, args.models))

    # FILE LIST
    models = sorted(args.models.glob("asap7sc7p5t_*.v")) + [args.models / "empty.v"]
    files = models + [
        out / "threshold_cells.v",
        repository / "tb/sram_fault_pkg.sv",
        repository / "tb/fakeram_256x128.sv",
        *netlists,
        out / "scan_plan.sv",
        repository / "tests/scan/scan_shifter.sv",
        repository / f"tests/scan/{args.level}_scan_tb.sv",
    ]
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    (out / "scan_shift.f").write_text("".join(f"{path.absolute()}\n" for path in files))

    print(f"scan plan: {args.level}, {len(chains)} chains of {min(lengths)} to {max(lengths)} registers, "
          f"{sum(lengths)} in all, {spares} spare flops in none, {len(masters)} LVT and SLVT cells wrapped, "
          f"written to {out}")


if __name__ == "__main__":
    main()
