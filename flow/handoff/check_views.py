#!/usr/bin/env python3
import argparse
import functools
import hashlib
import json
import mmap
import os
import re
import sys

LEVELS = ['qrd_engine', 'qrd']
TABLES = {
    'chain_map.csv': ('chain_map.py', ['level', 'chain', 'clock', 'scan_in', 'scan_out', 'length', 'position',
                                       'instance', 'through']),
    'spare_map.csv': ('spare_map.py', ['level', 'region', 'cluster', 'instance', 'cell', 'x_um', 'y_um',
                                       'orientation', 'state', 'function', 'drives', 'inputs']),
    'budgets.csv': ('budgets.py', ['level', 'mode', 'corner', 'ports', 'direction', 'clock', 'check', 'budget_ns',
                                   'limit_ns', 'limit_from', 'slack_ns', 'found', 'port_path_ns', 'worst_path']),
}
CORNERS = ['SS', 'TT', 'FF']
MODES = ['func', 'bist', 'shift']
BLOCKS = {'qrd': ['qrd_engine'], 'qrd_engine': []}
MACROS = {'qrd': ['qrd_engine', 'fakeram_256x128'], 'qrd_engine': ['fakeram_256x128']}

# Case values that mark each mode in the written constraints.
MODE_MARKS = {
    ('qrd_engine', 'func'): [r'set_case_analysis 0 \[get_ports \{bist_en\}\]', r'set_case_analysis 0 \[get_ports \{scan_mode\}\]'],
    ('qrd_engine', 'bist'): [r'set_case_analysis 0 \[get_ports \{scan_mode\}\]'],
    ('qrd_engine', 'shift'): [r'set_case_analysis 1 \[get_ports \{scan_mode\}\]', r'-period 10000\.'],
    ('qrd', 'func'): [r'set_case_analysis 0 \[get_ports \{scan_mode\}\]'],
    ('qrd', 'bist'): [r'set_case_analysis 0 \[get_ports \{scan_mode\}\]'],
    ('qrd', 'shift'): [r'set_case_analysis 1 \[get_ports \{scan_mode\}\]', r'-period 10000\.'],
}

# The BIST enable and its sources toggle at speed in bist, so no case value
# may hold them there.
FREE_MARKS = {
    ('qrd_engine', 'bist'): [r'set_case_analysis \S+ \[get_ports \{bist_en\}\]'],
    ('qrd', 'bist'): [r'set_case_analysis \S+ \[get_pins \{[^}]*u_bist\.(busy|west_en|south_en)\\?[$/]'],
}

# Registers that a mode holds, with their RTL value.
HELD_REGISTERS = {
    ('qrd', 'func'): {'u_bist.busy': 0, 'u_bist.west_en': 0, 'u_bist.south_en': 0},
}


class Miss(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Miss(message)


def head(path, size=4096):
    with open(path, 'rb') as file:
        return file.read(size).decode('latin-1')


def tail(path, size=4096):
    with open(path, 'rb') as file:
        file.seek(max(0, os.path.getsize(path) - size))
        return file.read().decode('latin-1')


def text(path):
    with open(path, encoding='latin-1') as file:
        return file.read()


# GDS
def record(kind, name):
    data = name.encode() + (b'\0' if len(name) % 2 else b'')
    return (len(data) + 4).to_bytes(2, 'big') + kind + data


def check_gds(path, level, notes):
    with open(path, 'rb') as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        expect(data[:4] == b'\x00\x06\x00\x02', 'no GDSII header record')
        expect(b'\x00\x04\x04\x00' in data[-4096:], 'no ENDLIB record at the end')
        expect(data.find(record(b'\x06\x06', level)) >= 0, f'no structure {level}')
        for macro in MACROS[level]:
            if data.find(record(b'\x06\x06', macro)) >= 0:
                continue
            expect(data.find(record(b'\x12\x06', macro)) >= 0, f'no structure or reference {macro}')
            notes.append(f'{os.path.basename(path)}: {macro} is placed but has no layout of its own')


# LEF, LIBERTY, NETLIST
@functools.cache
def ports(netlist):
    found = []
    for direction, high, low, name in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);',
                                                 text(netlist), re.M):
        if high:
            found += [f'{name}[{index}]' for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            found.append(name)
    return found


def check_lef(path, level, names):
    content = text(path)
    expect(re.search(rf'^MACRO {level}\s*$', content, re.M), f'no MACRO {level}')
    expect(re.search(rf'^END {level}\s*$', content, re.M), f'no END {level}')
    expect(re.search(r'^\s*SIZE [\d.]+ BY [\d.]+ ;', content, re.M), 'no SIZE')
    expect(re.search(r'^\s*OBS\s*$', content, re.M), 'no obstructions')
    pins = set(re.findall(r'^\s*PIN (\S+)', content, re.M))
    lost = [name for name in names if name not in pins]
    expect(not lost, f'{len(lost)} ports of the netlist have no pin, {", ".join(lost[:3])}')


def check_lib(path, level, corner, names):
    content = text(path)
    expect(re.search(rf'library\s*\(\s*"?{level}_{corner}"?\s*\)', content), f'no library({level}_{corner})')
    expect(re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', content), f'no cell({level})')
    expect(content.count('{') == content.count('}'), 'unbalanced braces')
    pins = set(name.strip('"') for name in re.findall(r'\bpin\s*\(\s*("?[^)\s]+"?)\s*\)', content))
    lost = [name for name in names if name not in pins]
    expect(not lost, f'{len(lost)} ports of the netlist have no pin, {", ".join(lost[:3])}')
    expect('setup_rising' in content and 'rising_edge' in content, 'no setup or clock-to-output arcs')


def check_netlist(path, level):
    content = text(path)
    expect(re.search(rf'^module {level} ', content, re.M), f'no module {level}')
    expect(re.search(r'^endmodule', content, re.M), 'no endmodule')
    expect(re.search(r'^\s*SDFH\w+ ', content, re.M) and '.SI(' in content, 'no scan flop')
    expect(re.search(r'\bclkbuf_\w+', content), 'no clock tree buffers')
    for block in BLOCKS[level]:
        expect(re.search(rf'^\s*{block} ', content, re.M), f'no instance of {block}')


def check_spef(path, level):
    start = head(path)
    expect(start.startswith('*SPEF'), 'no *SPEF header')
    expect(f'*DESIGN "{level}"' in start, f'not the design {level}')
    with open(path, 'rb') as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        expect(data.find(b'*D_NET') >= 0, 'no *D_NET')
    expect('*END' in tail(path), 'no *END at the end')


def check_sdc(path, level, mode):
    content = text(path)
    expect(re.search(rf'^current_design {level}$', content, re.M), f'not the design {level}')
    expect(re.search(r'^create_clock -name clk ', content, re.M), 'no clock clk')
    expect(re.search(r'^set_input_delay ', content, re.M) and re.search(r'^set_output_delay ', content, re.M),
           'no port delays')
    for mark in MODE_MARKS[(level, mode)]:
        expect(re.search(mark, content), f'not the {mode} mode ({mark} missing)')
    for mark in FREE_MARKS.get((level, mode), []):
        expect(not re.search(mark, content), f'not the {mode} mode ({mark} found)')
    # A flop with only QN carries the inverse of its register's value there.
    held = held_pins(content)
    for register, value in HELD_REGISTERS.get((level, mode), {}).items():
        pins = [(pin, held[(name, pin)]) for name, pin in held if name.split('$')[0] == register]
        expect(pins, f'not the {mode} mode ({register} has no case value)')
        for pin, written in pins:
            expect(pin in ('Q', 'QN'), f'{register}/{pin} has no known polarity')
            wanted = value ^ (pin == 'QN')
            expect(written == str(wanted), f'{register}/{pin} is held at {written}, but {register} is {value} '
                                           f'in {mode}, so the pin is {wanted}')


# The case value of each pin, by register and pin name.
def held_pins(content):
    held = {}
    for value, names in re.findall(r'^set_case_analysis (\S+) \[get_pins \{([^}]*)\}\]', content, re.M):
        for name in names.replace('\\', '').split():
            register, _, pin = name.rpartition('/')
            held[(register, pin)] = value
    return held


def check_csv(path, script, columns):
    with open(path) as file:
        first = file.readline()
        lines = [line for line in file if not line.startswith('#')]
    expect(first.startswith(f'# Generated by flow/handoff/{script}'), 'no line saying that it is generated')
    expect(lines and lines[0].strip() == ','.join(columns), 'not the expected columns')
    expect(len(lines) > 1, 'no rows')


# SIGN-OFF INPUTS
# A view copied from a level must be the file that its sign-off read.
def check_read(path, report, key):
    with open(report) as file:
        read = json.load(file).get('inputs', {})
    expect(key in read, f'{report} records no {key}')
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 24), b''):
            digest.update(block)
    expect(digest.hexdigest() == read[key], f'not the {key} that {report} judged')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--level', nargs=2, action='append', metavar=('FOLDER', 'LEVEL'),
                        help='the views of LEVEL in FOLDER; both levels in their own folders by default')
    parser.add_argument('--table', action='append', help='a table, by default each of the three in the folder')
    parser.add_argument('--read', nargs=3, action='append', default=[], metavar=('FILE', 'REPORT', 'KEY'))
    args = parser.parse_args()

    checks = []
    for place, level in args.level or [(level, level) for level in LEVELS]:
        if level not in LEVELS:
            parser.error(f'unknown level {level}')
        netlist = os.path.join(args.folder, place, f'{level}.v')
        checks.append((f'{place}/{level}.v', lambda path, level=level: check_netlist(path, level)))
        checks.append((f'{place}/{level}.gds', lambda path, level=level: check_gds(path, level, notes)))
        checks.append((f'{place}/{level}.lef', lambda path, level=level, netlist=netlist:
                       check_lef(path, level, ports(netlist))))
        for corner in CORNERS:
            checks.append((f'{place}/{level}_{corner}.lib', lambda path, level=level, corner=corner, netlist=netlist:
                           check_lib(path, level, corner, ports(netlist))))
            checks.append((f'{place}/{level}_{corner}.spef', lambda path, level=level: check_spef(path, level)))
        for mode in MODES:
            checks.append((f'{place}/{level}_{mode}.sdc', lambda path, level=level, mode=mode:
                           check_sdc(path, level, mode)))
    for table in args.table or list(TABLES):
        if os.path.basename(table) not in TABLES:
            parser.error(f'unknown table {table}')
        script, columns = TABLES[os.path.basename(table)]
        checks.append((table, lambda path, script=script, columns=columns: check_csv(path, script, columns)))

    notes = []
    failed = 0
    for name, check in checks:
        path = os.path.join(args.folder, name)
        try:
            expect(os.path.isfile(path), 'missing')
            expect(os.path.getsize(path) > 0, 'empty')
            check(path)
            print(f'ok   {name}')
        except Miss as miss:
            print(f'FAIL {name}: {miss}')
            failed += 1
        except (OSError, ValueError) as error:
            print(f'FAIL {name}: cannot be read, {error}')
            failed += 1

    for path, report, key in args.read:
        try:
            expect(os.path.isfile(path) and os.path.getsize(path) > 0, 'missing or empty')
            check_read(path, report, key)
            print(f'ok   {path} is the {key} that sign-off judged')
        except Miss as miss:
            print(f'FAIL {path}: {miss}')
            failed += 1
        except (OSError, ValueError) as error:
            print(f'FAIL {path}: cannot be read, {error}')
            failed += 1

    for note in notes:
        print(f'note {note}')
    total = len(checks) + len(args.read)
    print(f'views: {total - failed} of {total} pass')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
