# Flat Verilog netlist reader

import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=])")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)


class Instance:
    __slots__ = ('name', 'master', 'pins', 'order')

    def __init__(self, name, master, pins, order):
        self.name = name
        self.master = master
        self.pins = pins
        self.order = order


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranged = {}
        self.assigns = []
        self.instances = []


def plain(name):
    """Net or instance name without its escape, bit-selects written name[3]."""
    if name.startswith('\\'):
        return name[1:]
    return re.sub(r'\s+', '', name)


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1' or 'x'."""
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '').lower()
    width = int(size)
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join('xxxx' if d in 'xz' else format(int(d, 16), '04b') for d in digits)
    else:
        bits = format(int(digits), 'b')
    bits = bits.replace('z', 'x')
    bits = bits.rjust(width, '0')[-width:]
    return ['const:' + b for b in bits]


def tokens(text):
    out = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ValueError('cannot read netlist near %r' % text[position:position + 60])
        out.append(match.group(1))
        position = match.end()
    return out


def expression(items):
    """Bits of a connection, most significant first."""
    if not items:
        return []
    if items[0] == '{':
        bits = []
        depth = 0
        current = []
        for item in items[1:-1]:
            if item == '{':
                depth += 1
            elif item == '}':
                depth -= 1
            if item == ',' and depth == 0:
                bits.extend(expression(current))
                current = []
            else:
                current.append(item)
        if current:
            bits.extend(expression(current))
        return bits
    if len(items) != 1:
        raise ValueError('unsupported connection %r' % ' '.join(items))
    item = items[0]
    if "'" in item and not item.startswith('\\'):
        return constant_bits(item)
    return [plain(item)]


def read_netlist(path):
    with open(path) as handle:
        text = COMMENT.sub('', handle.read())
    netlist = Netlist()
    for statement in text.split(';'):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == 'module':
            items = tokens(words[1])
            netlist.module = plain(items[0])
            netlist.ports = [plain(item) for item in items[2:] if item not in ('(', ')', ',')]
            continue
        if keyword == 'endmodule':
            continue
        if keyword in ('input', 'output', 'inout', 'wire'):
            items = tokens(words[1])
            width = 1
            names = items
            if items and items[0] == '[':
                high, low = int(items[1]), int(items[3])
                width = abs(high - low) + 1
                names = items[5:]
            for name in names:
                if name == ',':
                    continue
                if keyword != 'wire':
                    netlist.direction[plain(name)] = keyword
                    netlist.width[plain(name)] = width
                    if items and items[0] == '[':
                        netlist.ranged[plain(name)] = (high, low)
            continue
        if keyword == 'assign':
            items = tokens(words[1])
            split = items.index('=')
            netlist.assigns.append((expression(items[:split]), expression(items[split + 1:])))
            continue
        if statement.strip().startswith('endmodule'):
            continue
        items = tokens(statement)
        if len(items) < 3 or items[2] != '(':
            raise ValueError('cannot read statement %r' % statement.strip()[:80])
        master, name = items[0], plain(items[1])
        pins = {}
        position = 3
        while position < len(items) - 1:
            if items[position] == ',':
                position += 1
                continue
            if items[position] != '.':
                raise ValueError('cannot read pins of %s' % name)
            pin = items[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if items[end] == '(':
                    depth += 1
                elif items[end] == ')':
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression(items[start:end])
            position = end + 1
        netlist.instances.append(Instance(name, master, pins, len(netlist.instances)))
    return netlist
