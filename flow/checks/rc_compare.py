#!/usr/bin/env python3
import argparse
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


class CannotRun(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total  # fF, from the *D_NET line
        self.driver = None
        self.sinks = []
        self.ground = {}
        self.coupled = []
        self.resistors = []


def plain(name):
    return name.replace("\\", "")


def expand(word, names):
    head, colon, tail = word.partition(":")
    return plain(names.get(head, head)) + colon + tail


def scale(words, where):
    try:
        return float(words[1]) * UNITS[words[2].upper()]
    except (IndexError, KeyError, ValueError):
        raise CannotRun(f"{where}: unknown unit {' '.join(words[1:])}")


# PARSING
# Only the nets of the list are kept. Every line inside one of them must
# parse, its capacitances must add up to the total of its *D_NET line, and
# every net of the list must be found.
def read_spef(path, wanted):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    names = {}
    farads = ohms = None
    nets = {}
    net = section = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"

            if net is None:
                if words[0] == "*C_UNIT":
                    farads = scale(words, where) * 1e3
                elif words[0] == "*R_UNIT":
                    ohms = scale(words, where)
                elif words[0] == "*D_NET":
                    if farads is None or ohms is None:
                        raise CannotRun(f"{where}: net before *C_UNIT and *R_UNIT")
                    section = "*D_NET"
                    name = plain(names.get(words[1], words[1]))
                    if name in wanted:
                        net = Net(name, float(words[2]) * farads)
                elif words[0][1:].isdigit() and section == "*NAME_MAP":
                    names[words[0]] = plain(words[1])
                elif words[0].startswith("*") and not words[0][1:].isdigit():
                    section = words[0]
                continue

            if words[0] == "*END":
                check_total(net, where)
                nets[net.name] = net
                net = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CONN" and words[0] in ("*I", "*P") and len(words) >= 3:
                pin, direction = expand(words[1], names), words[2]
                if direction == ("O" if words[0] == "*I" else "I"):
                    if net.driver is not None:
                        raise CannotRun(f"{where}: second driver on {net.name}")
                    net.driver = pin
                else:
                    net.sinks.append(pin)
            elif section == "*CAP" and len(words) == 3:
                node = expand(words[1], names)
                net.ground[node] = net.ground.get(node, 0.0) + float(words[2]) * farads
            elif section == "*CAP" and len(words) == 4:
                net.coupled.append((expand(words[1], names), expand(words[2], names), float(words[3]) * farads))
            elif section == "*RES" and len(words) == 4:
                net.resistors.append((expand(words[1], names), expand(words[2], names), float(words[3]) * ohms))
            else:
                raise CannotRun(f"{where}: unparsed line in {net.name}: {line.strip()}")

    if net is not None:
        raise CannotRun(f"{path}: {net.name} has no *END")
    missing = sorted(wanted - set(nets))
    if missing:
        raise CannotRun(f"{path}: {len(missing)} nets not found, first {missing[0]}")
    return nets


def check_total(net, where):
    found = sum(net.ground.values()) + sum(cap for _, _, cap in net.coupled)
    if abs(found - net.total) > 0.01 * net.total + 0.01:
        raise CannotRun(f"{where}: {net.name} adds up to {found:.4f} fF, its total is {net.total:.4f} fF")


# ELMORE DELAY
# Couplings are taken to ground at full value, as read_spef does by default.
# Pin capacitance is not in the SPEF, so these are wire delays alone.
def elmore(net):
    if net.driver is None:
        raise CannotRun(f"{net.name}: no driver")
    nodes = {net.driver, *net.sinks, *net.ground}
    for a, b, _ in net.resistors:
        nodes.update((a, b))
    load = dict.fromkeys(nodes, 0.0)
    for node, cap in net.ground.items():
        load[node] += cap
    for a, b, cap in net.coupled:
        if a in load:
            load[a] += cap
        elif b in load:
            load[b] += cap
        else:
            raise CannotRun(f"{net.name}: coupling {a} {b} touches no node of the net")

    if len(net.resistors) == len(nodes) - 1:
        times = tree_delays(net, nodes, load)
    else:
        times = mesh_delays(net, nodes, load)
    unreached = [sink for sink in net.sinks if sink not in times]
    if unreached:
        raise CannotRun(f"{net.name}: sink {unreached[0]} is not connected to the driver")
    return times


def tree_delays(net, nodes, load):
    neighbours = {node: [] for node in nodes}
    for a, b, ohms in net.resistors:
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    order, parent, upstream = [net.driver], {net.driver: None}, {net.driver: 0.0}
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = node
                upstream[other] = ohms
                order.append(other)
    below = {node: load[node] for node in order}
    for node in reversed(order[1:]):
        below[parent[node]] += below[node]
    times = {net.driver: 0.0}
    for node in order[1:]:
        times[node] = times[parent[node]] + upstream[node] * below[node] * 1e-3
    return times


# A net with loops is solved as G t = C, with the driver as the source.
def mesh_delays(net, nodes, load):
    others = sorted(nodes - {net.driver})
    if len(others) > 4000:
        raise CannotRun(f"{net.name}: {len(others)} nodes with loops, too many to solve")
    index = {node: i for i, node in enumerate(others)}
    size = len(others)
    matrix = [[0.0] * size + [load[node]] for node in others]
    for a, b, ohms in net.resistors:
        if ohms <= 0:
            raise CannotRun(f"{net.name}: resistor {a} {b} of {ohms} ohm")
        for x, y in ((a, b), (b, a)):
            if x in index:
                matrix[index[x]][index[x]] += 1.0 / ohms
                if y in index:
                    matrix[index[x]][index[y]] -= 1.0 / ohms
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise CannotRun(f"{net.name}: part of the net is not connected to the driver")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column and matrix[row][column]:
                factor = matrix[row][column] / matrix[column][column]
                for k in range(column, size + 1):
                    matrix[row][k] -= factor * matrix[column][k]
    times = {node: matrix[i][size] / matrix[i][i] * 1e-3 for node, i in index.items()}
    times[net.driver] = 0.0
    return times


# TABLE
def summary(net):
    times = elmore(net)
    worst = max(net.sinks, key=lambda sink: times[sink]) if net.sinks else net.driver
    return {
        "ground": sum(net.ground.values()),
        "coupling": sum(cap for _, _, cap in net.coupled),
        "res": sum(ohms for _, _, ohms in net.resistors),
        "pieces": len(net.resistors),
        "elmore": times[worst],
    }


def read_nets(path):
    try:
        with open(path) as handle:
            names = [line.split("#")[0].strip() for line in handle]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    names = [plain(name) for name in names if name]
    if not names:
        raise CannotRun(f"{path}: no nets")
    return names


COLUMNS = (("ground", "Cg fF", "{:.2f}"), ("coupling", "Cc fF", "{:.2f}"), ("res", "R ohm", "{:.0f}"),
           ("pieces", "pieces", "{:d}"), ("elmore", "Elmore ps", "{:.2f}"))


def main():
    parser = argparse.ArgumentParser(description="Compare the parasitics of listed nets in two SPEF files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("nets", help="net names, one a line; # starts a comment")
    parser.add_argument("--labels", nargs=2, default=["a", "b"])
    parser.add_argument("--limit", type=float,
                        help="exit 1 when the Elmore delay of a net differs by more than this many ps")
    args = parser.parse_args()

    try:
        names = read_nets(args.nets)
        sides = [read_spef(path, set(names)) for path in (args.first, args.second)]
        rows = [(name, summary(sides[0][name]), summary(sides[1][name])) for name in names]
    except CannotRun as error:
        print(f"rc_compare: {error}", file=sys.stderr)
        return 2

    width = max(len(name) for name in names + ["net"])
    heads = [f"{title} {label}" for _, title, _ in COLUMNS for label in args.labels]
    print(f"{'net':<{width}} " + " ".join(f"{head:>14}" for head in heads) + f" {'Elmore diff':>12}")
    worst = 0.0
    for name, first, second in rows:
        cells = [form.format(side[key]) for key, _, form in COLUMNS for side in (first, second)]
        difference = second["elmore"] - first["elmore"]
        worst = max(worst, abs(difference))
        print(f"{name:<{width}} " + " ".join(f"{cell:>14}" for cell in cells) + f" {difference:>12.2f}")
    totals = [sum(row[side][key] for row in rows) for key, _, _ in COLUMNS for side in (1, 2)]
    cells = [form.format(total) for (_, _, form), total in zip([c for c in COLUMNS for _ in (1, 2)], totals)]
    print(f"{'sum':<{width}} " + " ".join(f"{cell:>14}" for cell in cells) + f" {totals[-1] - totals[-2]:>12.2f}")

    if args.limit is not None and worst > args.limit:
        print(f"largest Elmore difference {worst:.2f} ps, over the limit of {args.limit} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
