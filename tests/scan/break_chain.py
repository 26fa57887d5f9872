#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"break chain: {message}", file=sys.stderr)
    sys.exit(1)


def parse_link(text):
    try:
        chain, position = (int(part) for part in text.split(":"))
    except ValueError:
        fail(f"'{text}' is not CHAIN:POSITION")
    return chain, position


# The map escapes brackets, the netlist writes the name as an escaped
# identifier instead.
def instance_of(chain_map, chain, position):
    with chain_map.open(newline="") as stream:
        for row in csv.DictReader(stream):
            if int(row["chain"]) == chain and int(row["position"]) == position:
                return row["instance"].replace("\\", "")
    fail(f"{chain_map} has no register at chain {chain}, position {position}")


def si_line(lines, instance):
    header = re.compile(rf"^\s*SDFH\w+\s+(\\{re.escape(instance)}|{re.escape(instance)})\s+\(")
    for start, line in enumerate(lines):
        if header.match(line):
            for index in range(start, len(lines)):
                if ".SI(" in lines[index]:
                    return index
                if lines[index].rstrip().endswith(");"):
                    break
            fail(f"{instance} has no SI pin")
    fail(f"{instance} is not a scan flop of the netlist")


def main():
    parser = argparse.ArgumentParser(description="Copy a placed netlist with one chain link swapped or cut.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chain_map", type=Path)
    parser.add_argument("out", type=Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION")
    action.add_argument("--cut", metavar="CHAIN:POSITION")
    args = parser.parse_args()

    lines = args.netlist.read_text().splitlines(keepends=True)
    si = re.compile(r"\.SI\(([^)]*)\)")

    # SWAP
    # The two registers trade their scan inputs, so each chain continues in
    # the other one from there on.
    if args.swap:
        first, second = (instance_of(args.chain_map, *parse_link(link)) for link in args.swap)
        first_line = si_line(lines, first)
        second_line = si_line(lines, second)
        first_net = si.search(lines[first_line]).group(1)
        second_net = si.search(lines[second_line]).group(1)
        lines[first_line] = si.sub(f".SI({second_net})", lines[first_line])
        lines[second_line] = si.sub(f".SI({first_net})", lines[second_line])
        print(f"swapped SI of {first} ({first_net}) and {second} ({second_net})")

    # CUT
    else:
        instance = instance_of(args.chain_map, *parse_link(args.cut))
        line = si_line(lines, instance)
        net = si.search(lines[line]).group(1)
        lines[line] = si.sub(".SI()", lines[line])
        print(f"cut SI of {instance} from {net}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))


if __name__ == "__main__":
    main()
