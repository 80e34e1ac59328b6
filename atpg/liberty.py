# Liberty cell reader

import re

GROUP = re.compile(r'\b(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
BRACE = re.compile(r'[{}]')
ATTRIBUTE = re.compile(r'(?<![\w.])(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]+)\s*;')
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
BUS_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.bus_width = {}
        self.flop = None
        self.latch = None
        self.statetable = False


def closing(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return match.start()
    raise ValueError('unbalanced braces')


def top_attributes(body):
    # Keep only the attributes outside nested groups
    attributes = {}
    depth = 0
    position = 0
    for match in BRACE.finditer(body):
        if depth == 0:
            for item in ATTRIBUTE.finditer(body, position, match.start()):
                attributes.setdefault(item.group(1), item.group(2).strip().strip('"'))
        depth += 1 if match.group() == '{' else -1
        position = match.end()
    if depth == 0:
        for item in ATTRIBUTE.finditer(body, position):
            attributes.setdefault(item.group(1), item.group(2).strip().strip('"'))
    return attributes


def read_liberty(path, cells=None):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for match in BUS_TYPE.finditer(text):
        fields = dict((key, value.strip()) for key, value in re.findall(r'(\w+)\s*:\s*([^;]+);', match.group(2)))
        if 'bit_from' in fields and 'bit_to' in fields:
            widths[match.group(1)] = abs(int(fields['bit_from']) - int(fields['bit_to'])) + 1
    result = {}
    for match in CELL.finditer(text):
        name = match.group(1)
        if cells is not None and name not in cells:
            continue
        start = match.end() - 1
        end = closing(text, start)
        result[name] = read_cell(name, text[start + 1:end], widths)
    return result


def read_cell(name, body, widths):
    cell = Cell(name)
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            break
        start = match.end() - 1
        end = closing(body, start)
        position = end + 1
        kind = match.group(1)
        argument = match.group(2).replace('"', '')
        inner = body[start + 1:end]
        attributes = top_attributes(inner)
        if kind in ('pin', 'bus'):
            direction = attributes.get('direction', '')
            pin = argument.split('[')[0]
            if kind == 'bus':
                cell.bus_width[pin] = widths.get(attributes.get('bus_type', ''), 1)
            if pin in cell.inputs or pin in cell.outputs:
                continue
            if direction == 'input':
                cell.inputs.append(pin)
            elif direction == 'output':
                cell.outputs.append(pin)
                if 'function' in attributes:
                    cell.functions[pin] = attributes['function']
        elif kind == 'ff':
            cell.flop = attributes
            cell.flop['names'] = argument
        elif kind == 'latch':
            cell.latch = attributes
            cell.latch['names'] = argument
        elif kind == 'statetable':
            cell.statetable = True
    return cell


TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|(\d)|([!&|^*+()'])|(\S))")


def parse_function(text):
    """Parse a Liberty function into nested tuples ('and'|'or'|'xor'|'not', ...) or a pin name."""
    tokens = []
    for match in TOKEN.finditer(text):
        name, digit, operator, other = match.groups()
        if other:
            raise ValueError('bad character in function %r' % text)
        if name:
            tokens.append(('name', name))
        elif digit:
            tokens.append(('const', int(digit)))
        elif operator:
            tokens.append(('op', operator))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == ('op', '!'):
            return ('not', primary())
        if token == ('op', '('):
            node = expression()
            if take() != ('op', ')'):
                raise ValueError('unbalanced function %r' % text)
            node = postfix(node)
            return node
        if token[0] == 'name':
            return postfix(token[1])
        if token[0] == 'const':
            return postfix(('const', token[1]))
        raise ValueError('unexpected token in %r' % text)

    def postfix(node):
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def term():
        items = [factor()]
        while True:
            token = peek()
            if token in (('op', '&'), ('op', '*')):
                take()
                items.append(factor())
            elif token is not None and (token[0] in ('name', 'const') or token in (('op', '!'), ('op', '('))):
                items.append(factor())
            else:
                break
        return items[0] if len(items) == 1 else ('and',) + tuple(items)

    def factor():
        items = [primary()]
        while peek() == ('op', '^'):
            take()
            items.append(primary())
        return items[0] if len(items) == 1 else ('xor',) + tuple(items)

    def expression():
        items = [term()]
        while peek() in (('op', '|'), ('op', '+')):
            take()
            items.append(term())
        return items[0] if len(items) == 1 else ('or',) + tuple(items)

    node = expression()
    if position[0] != len(tokens):
        raise ValueError('trailing tokens in function %r' % text)
    return node


def evaluate(node, values):
    """Three-valued evaluation (0, 1, None for X), operator by operator."""
    if isinstance(node, str):
        return values.get(node)
    kind = node[0]
    if kind == 'const':
        return node[1]
    items = [evaluate(item, values) for item in node[1:]]
    if kind == 'not':
        return None if items[0] is None else 1 - items[0]
    if kind == 'and':
        if 0 in items:
            return 0
        return None if None in items else 1
    if kind == 'or':
        if 1 in items:
            return 1
        return None if None in items else 0
    if kind == 'xor':
        if None in items:
            return None
        return sum(items) & 1
    raise ValueError(kind)
