import re
from collections import defaultdict

# Escaped names run to the next white space and may hold any character, so
# a connection's body is read as escaped names or anything but brackets.
CONNECTION = re.compile(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)')
NAME = re.compile(r'\\(\S+)|([^\s{},]+)')
PORT = re.compile(r'(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)')
HEAD = re.compile(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)


class Library:
    """Pin directions and classes of the cells and macros, from their LEF."""

    def __init__(self, paths):
        self.masters = set()
        self.direction = {}  # (master, pin) -> INPUT, OUTPUT or INOUT
        self.clock_pins = set()
        self.blocks = set()
        self.bus_bits = defaultdict(list)  # (master, bus) -> bit indices
        for path in paths:
            self.read(path)

    def read(self, path):
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master, pin = words[1], None
                    self.masters.add(master)
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and words[1] == 'BLOCK':
                    self.blocks.add(master)
                elif words[0] == 'PIN':
                    pin = words[1]
                    match = re.fullmatch(r'(.+)\[(\d+)\]', pin)
                    if match:
                        self.bus_bits[(master, match[1])].append(int(match[2]))
                elif words[0] == 'DIRECTION' and pin:
                    self.direction[(master, pin)] = words[1]
                elif words[0] == 'USE' and pin and words[1].startswith('CLOCK'):
                    self.clock_pins.add((master, pin))
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def bits(self, master, bus, count):
        """Bit names of a bus pin, in the order of a concatenation."""
        indices = sorted(self.bus_bits.get((master, bus), []), reverse=True)
        if len(indices) != count:
            raise ValueError(f'{master} has {len(indices)} bits of {bus}, the netlist connects {count}')
        return [f'{bus}[{index}]' for index in indices]


class Instance:
    __slots__ = ('name', 'master', 'pins')

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}  # pin -> net


def plain(token):
    return token[0] or token[1]


class Netlist:
    """One flat module as the router writes it, with its drivers and loads."""

    def __init__(self, path, library):
        self.library = library
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}  # net -> (instance, pin)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        with open(path) as file:
            text = file.read()
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('wire '):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == 'module':
                self.module = statement.split()[1].split('(')[0]
            elif keyword in ('input', 'output', 'inout'):
                self.declare(statement)
            elif keyword == 'endmodule':
                break
            elif keyword == 'assign':
                raise ValueError(f'{path}: assign statements are not followed: {statement[:80]}')
            else:
                self.instance(statement, path)
        if self.module is None:
            raise ValueError(f'{path}: no module')
        unknown = sorted({instance.master for instance in self.instances.values()} - library.masters)
        if unknown:
            raise ValueError(f'{path}: no LEF for {", ".join(unknown[:5])}')

    def declare(self, statement):
        match = PORT.match(statement)
        direction, high, low, name = match.groups()
        if high is None:
            bits = [name]
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = [f'{name}[{index}]' for index in range(int(high), int(low) + step, step)]
        (self.inputs if direction == 'input' else self.outputs).extend(bits)

    def instance(self, statement, path):
        match = HEAD.match(statement)
        if not match:
            raise ValueError(f'{path}: cannot read "{statement[:80]}"')
        master, name, body = match.groups()
        name = name[1:] if name.startswith('\\') else name
        instance = Instance(name, master)
        self.instances[name] = instance
        for pin, connection in CONNECTION.findall(body + ' '):
            nets = [plain(token) for token in NAME.findall(connection)]
            if not nets:
                continue
            if len(nets) == 1 and '{' not in connection:
                pins = [pin]
            else:
                pins = self.library.bits(master, pin, len(nets))
            for bit, net in zip(pins, nets):
                instance.pins[bit] = net
                direction = self.library.direction.get((master, bit))
                if direction is None:
                    raise ValueError(f'{path}: {master} has no pin {bit} ({name})')
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, bit)
                else:
                    self.loads[net].append((instance, bit))

    def is_block(self, instance):
        return instance.master in self.library.blocks

    def is_clock_pin(self, instance, pin):
        return (instance.master, pin) in self.library.clock_pins

    def outputs_of(self, instance):
        return [pin for pin in instance.pins
                if self.library.direction.get((instance.master, pin)) == 'OUTPUT']
