import argparse
import re
import sys
from pathlib import Path

# PROBE LINES
# Each condition, with the figures printed beside it. The first field of a
# line is the one that must be 0.
LINES = {
    "m6": ["blocked", "head_words", "start_waits", "drops"],
    "m11a": ["closed", "enables"],
    "m11b": ["stale", "uses"],
    "m91": ["outside", "posts", "extra_loads"],
    "m15": ["differences", "compared", "resets", "flags_set"],
    "bench": ["engines", "collars", "unknown", "misaligned"],
}
CONDITIONS = ["m6", "m11a", "m11b", "m91", "m15"]

# Each total must be above 0 over all tests, so that no counter is idle.
SEEN = [("m6", "head_words"), ("m11a", "enables"), ("m11b", "uses"), ("m91", "posts"), ("m15", "compared")]


def read_log(path, test):
    problems = []
    figures = {}
    wall = None
    exit_code = None
    passed = False
    if not path.is_file():
        return None, None, [f"{test}: no log {path}"]
    for line in path.read_text(errors="replace").splitlines():
        if line == "BENCH PASS":
            passed = True
        match = re.fullmatch(r"exit (\d+), wall time ([0-9.]+) s", line)
        if match:
            exit_code = int(match.group(1))
            wall = float(match.group(2))
        if not line.startswith("PROBE "):
            continue
        words = line.split()
        if len(words) < 3 or words[1] != test or words[2] not in LINES:
            problems.append(f"{test}: line not understood: {line}")
            continue
        values = {}
        for word in words[3:]:
            key, _, value = word.partition("=")
            if not value.isdigit():
                problems.append(f"{test}: line not understood: {line}")
                break
            values[key] = int(value)
        if list(values) != LINES[words[2]]:
            problems.append(f"{test}: line not understood: {line}")
            continue
        figures[words[2]] = values

    for name in LINES:
        if name not in figures:
            problems.append(f"{test}: no {name} line")
    if exit_code is None:
        problems.append(f"{test}: no exit line")
    elif exit_code != 0:
        problems.append(f"{test}: the simulator exited {exit_code}")
    if not passed:
        problems.append(f"{test}: no BENCH PASS")
    bench = figures.get("bench")
    if bench:
        if bench["engines"] != 8 or bench["collars"] != 16:
            problems.append(f"{test}: probes in {bench['engines']} engines and {bench['collars']} collars, not 8 and 16")
        if bench["unknown"]:
            problems.append(f"{test}: {bench['unknown']} samples with unknown bits")
        if bench["misaligned"]:
            problems.append(f"{test}: {bench['misaligned']} writebacks not six edges behind their issue")
    for name in CONDITIONS:
        values = figures.get(name)
        if values:
            first = LINES[name][0]
            if values[first]:
                problems.append(f"{test}: {name} {first}={values[first]}")
    return figures, wall, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("tests", nargs="+")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    header = ["test", "m6", "m11 enables", "m11 uses", "m91", "m15",
              "start waits", "drops", "extra loads", "flag set", "wall s"]
    rows = []
    problems = []
    totals = {key: 0 for key in SEEN}
    for test in arguments.tests:
        figures, wall, found = read_log(arguments.folder / f"{test}.log", test)
        problems += found
        if not figures or len(figures) != len(LINES):
            rows.append([test] + ["-"] * (len(header) - 1))
            continue
        for name, key in SEEN:
            totals[(name, key)] += figures[name][key]
        m15 = figures["m15"]
        rows.append([
            test,
            str(figures["m6"]["blocked"]),
            str(figures["m11a"]["closed"]),
            str(figures["m11b"]["stale"]),
            str(figures["m91"]["outside"]),
            str(m15["differences"]),
            f"{figures['m6']['start_waits']:,}",
            str(figures["m6"]["drops"]),
            f"{figures['m91']['extra_loads']:,}",
            f"{m15['flags_set']} of {m15['resets']}",
            f"{wall:.1f}" if wall is not None else "-",
        ])
    for (name, key), total in totals.items():
        if total == 0:
            problems.append(f"{name} {key} is 0 over all tests")

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(widths[0]) if i == 0 else cell.rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    if problems:
        lines += [""] + [f"FAIL {problem}" for problem in problems]
        lines.append(f"MUTANT PROBES FAIL: {len(problems)} problems")
    else:
        lines.append("")
        lines.append(f"MUTANT PROBES PASS: every condition 0 in {len(rows)} of {len(rows)} tests")
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
