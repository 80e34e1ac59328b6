#!/usr/bin/env python3
# STIL reader for the pattern replay

import argparse
import bisect
import os
import re
import sys

CHAINS = 8
CLOCKS = ["clk_det", "clk_sys"]
RESETS = ["rst_det_n", "rst_sys_n"]
SCAN_IN = [f"scan_in[{chain}]" for chain in range(CHAINS)]
SCAN_OUT = [f"scan_out[{chain}]" for chain in range(CHAINS)]
PROCEDURES = ["load_unload", "capture_det", "capture_sys", "capture_reset"]
CAPTURES = {"capture_det": "clk_det", "capture_sys": "clk_sys", "capture_reset": None}
RESET_VALUES = ["01", "10", "00"]
CHAIN_TEST_LOAD = "0011"

# Tester timing in ns
PERIOD = 40.0
FORCE_TIME = 5.0
STROBE_TIME = 15.0
PULSE_TIME = 20.0

# Testbench channels other than the clocks and scan data, in the netlist's
# port order, bus bits from 0 up. tests/patterns/replay_tb.sv connects the
# same order.
BENCH_INPUT_PORTS = [("rst_det_n", 1), ("rst_sys_n", 1), ("sample_start", 1), ("sample_valid", 1),
                     ("scan_en", 1), ("scan_mode", 1), ("stream_valid", 1), ("bus_in_ctrl", 8),
                     ("bus_in_data", 128), ("sample_a", 8), ("sample_b", 8), ("stream_data", 32)]
BENCH_OUTPUT_PORTS = [("decision_a", 1), ("decision_b", 1), ("decision_no_neighbor", 1), ("decision_start", 1),
                      ("decision_valid", 1), ("stream_ready", 1), ("bus_out_ctrl", 8), ("bus_out_data", 128)]
FRAME_BITS = 256


def port_bits(ports):
    names = []
    for name, width in ports:
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{index}]" for index in range(width))
    return names


BENCH_INPUTS = port_bits(BENCH_INPUT_PORTS)
BENCH_OUTPUTS = port_bits(BENCH_OUTPUT_PORTS)
INPUT_INDEX = {name: index for index, name in enumerate(BENCH_INPUTS)}
OUTPUT_INDEX = {name: index for index, name in enumerate(BENCH_OUTPUTS)}
SCAN_IN_INDEX = {name: index for index, name in enumerate(SCAN_IN)}
SCAN_OUT_INDEX = {name: index for index, name in enumerate(SCAN_OUT)}

# Tester channels at power-up
POWER_UP = {name: "0" for name in BENCH_INPUTS + SCAN_IN}
POWER_UP.update({"scan_mode": "1", "scan_en": "1", "rst_det_n": "1", "rst_sys_n": "1"})


class StilError(Exception):
    pass


def progress(message):
    print(f"stil: {message}", flush=True)


# Netlist ports and scan chains

def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = []
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)$", statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                if high is None:
                    self.ports.append((name, direction, [name]))
                else:
                    low, high = sorted((int(low), int(high)))
                    self.ports.append((name, direction, [f"{name}[{index}]" for index in range(low, high + 1)]))
                continue
            assignment = re.match(r"^assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+|\S+)", statement)
            if assignment:
                self.alias[plain(assignment.group(1))] = plain(assignment.group(2))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name, body = instance.groups()
            name = plain(name)
            self.cells[name] = master
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = plain(net)
                if not net:
                    continue
                connections[pin] = net
                if pin in self.OUTPUT_PINS:
                    self.driver[net] = (name, pin)
            self.pins[name] = connections
        if not self.ports:
            raise StilError(f"no ports in {path}")

    def port_bits(self, direction):
        return [bit for name, kind, bits in self.ports if kind == direction for bit in bits]

    # Follow a chain back from scan_out to scan_in through buffers,
    # inverters and lockup latches. Returns the flops from scan_in on, the
    # inversion of each relative to the one before it, and the inversion
    # between the last flop and scan_out.
    def trace_chain(self, chain):
        net = f"scan_out[{chain}]"
        visited = []
        after = []
        count = 0
        for _ in range(100000):
            while net in self.alias:
                net = self.alias[net]
            if net == f"scan_in[{chain}]":
                forward_after = list(reversed(after))
                inversions = [count] + forward_after[:-1]
                tail = forward_after[-1] if forward_after else count
                return list(reversed(visited)), [value % 2 for value in inversions], tail % 2
            if net not in self.driver:
                raise StilError(f"netlist chain {chain}: net {net} has no driver")
            instance, pin = self.driver[net]
            connected = self.pins[instance]
            if "SCD" in connected:
                visited.append(instance)
                after.append(count + (pin == "Q_N"))
                count = 0
                net = connected["SCD"]
            elif "D" in connected and ("GATE_N" in connected or "GATE" in connected):
                net = connected["D"]
            elif sorted(connected) == ["A", "X"]:
                net = connected["A"]
            elif sorted(connected) == ["A", "Y"]:
                count += 1
                net = connected["A"]
            else:
                raise StilError(f"netlist chain {chain}: runs through {self.cells[instance]} {instance}")
        raise StilError(f"netlist chain {chain}: no scan input found")


# Tokens and blocks

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.S | re.X)


class Token:
    __slots__ = ("kind", "text", "offset")

    def __init__(self, kind, text, offset):
        self.kind = kind
        self.text = text
        self.offset = offset


class Node:
    __slots__ = ("head", "body", "offset")

    def __init__(self, head, body, offset):
        self.head = head
        self.body = body
        self.offset = offset

    def words(self):
        return [token.text for token in self.head]


class Source:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, offset, message):
        raise StilError(f"{self.path}:{self.line(offset)}: {message}")

    def tokens(self):
        tokens = []
        position = 0
        length = len(self.text)
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            tokens.append(Token(kind, match.group(), match.start()))
        if position != length:
            self.fail(position, f"cannot read {self.text[position:position + 20]!r}")
        return tokens

    # Statements end at ';' or carry a block in braces
    def blocks(self):
        tokens = self.tokens()
        stack = [[]]
        openers = []
        head = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.kind == "word" and token.text == "Ann" and not head:
                if index + 1 >= len(tokens) or tokens[index + 1].kind != "ann":
                    self.fail(token.offset, "Ann without {* *}")
                stack[-1].append(Node([token, tokens[index + 1]], None, token.offset))
                index += 2
                continue
            if token.kind == "ann":
                self.fail(token.offset, "annotation text outside Ann")
            if token.text == ";" and token.kind == "punctuation":
                if not head:
                    self.fail(token.offset, "empty statement")
                stack[-1].append(Node(head, None, head[0].offset))
                head = []
            elif token.text == "{" and token.kind == "punctuation":
                if not head:
                    self.fail(token.offset, "block without a statement")
                node = Node(head, [], head[0].offset)
                stack[-1].append(node)
                stack.append(node.body)
                openers.append(token)
                head = []
            elif token.text == "}" and token.kind == "punctuation":
                if head:
                    self.fail(token.offset, "statement without ';' before '}'")
                if len(stack) == 1:
                    self.fail(token.offset, "'}' without '{'")
                stack.pop()
                openers.pop()
            else:
                head.append(token)
            index += 1
        if head:
            self.fail(head[0].offset, "statement without ';' at the end of the file")
        if openers:
            self.fail(openers[-1].offset, "block not closed")
        return stack[0]


def unquote(source, token):
    if token.kind != "string":
        source.fail(token.offset, f"expected a quoted name, found {token.text}")
    return token.text[1:-1]


def time_ns(source, token):
    if token.kind != "expression":
        source.fail(token.offset, f"expected a time in quotes, found {token.text}")
    match = re.fullmatch(r"'\s*([0-9.]+)\s*(ns|ps|us)\s*'", token.text)
    if not match:
        source.fail(token.offset, f"cannot read the time {token.text}")
    scale = {"ps": 0.001, "ns": 1.0, "us": 1000.0}[match.group(2)]
    return float(match.group(1)) * scale


# Drop a drive event that repeats the level before it, as the 0 of "0P"
# does at 20 ns
def settled(timeline):
    events = []
    for at, kind in sorted(timeline):
        if events and kind in ("D", "U") and events[-1][1] == kind:
            continue
        events.append((at, kind))
    return tuple(events)


def statements(nodes):
    return [node for node in nodes if node.head[0].text != "Ann"]


# The STIL file

class Chain:
    def __init__(self, name, length, cells, marks):
        self.name = name
        self.length = length
        self.cells = cells
        self.marks = marks


class Call:
    __slots__ = ("procedure", "parameters", "offset", "label")

    def __init__(self, procedure, parameters, offset, label=""):
        self.procedure = procedure
        self.parameters = parameters
        self.offset = offset
        self.label = label


class Stil:
    ORDER = ["STIL", "Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures",
             "PatternBurst", "PatternExec", "Pattern"]

    def __init__(self, path):
        self.source = Source(path)
        nodes = statements(self.source.blocks())
        keywords = [node.head[0].text for node in nodes]
        if keywords != self.ORDER:
            for index, keyword in enumerate(keywords):
                if index >= len(self.ORDER) or keyword != self.ORDER[index]:
                    expected = self.ORDER[index] if index < len(self.ORDER) else "the end of the file"
                    self.source.fail(nodes[index].offset, f"found {keyword} where {expected} belongs")
            self.source.fail(len(self.source.text), f"missing {self.ORDER[len(keywords)]}")
        blocks = dict(zip(keywords, nodes))
        if blocks["STIL"].words()[1:] != ["1.0"] or blocks["STIL"].body is not None:
            self.source.fail(blocks["STIL"].offset, "the file must begin with STIL 1.0;")
        self.read_signals(blocks["Signals"])
        self.read_groups(blocks["SignalGroups"])
        self.read_timing(blocks["Timing"])
        self.read_chains(blocks["ScanStructures"])
        self.read_procedures(blocks["Procedures"])
        self.read_pattern(blocks["Pattern"])
        self.read_burst(blocks["PatternBurst"], blocks["PatternExec"])

    def fail(self, offset, message):
        self.source.fail(offset, message)

    def block_body(self, node, names=0):
        if node.body is None or len(node.head) != 1 + names:
            self.fail(node.offset, f"cannot read the {node.head[0].text} statement")
        return statements(node.body)

    def read_signals(self, node):
        self.signals = {}
        for signal in self.block_body(node):
            words = signal.words()
            if len(words) != 2 or words[1] not in ("In", "Out"):
                self.fail(signal.offset, f"cannot read the signal {' '.join(words)}")
            name = unquote(self.source, signal.head[0])
            if name in self.signals:
                self.fail(signal.offset, f"signal {name} declared twice")
            for attribute in statements(signal.body or []):
                attribute_words = attribute.words()
                if attribute.body is not None or attribute_words[0] not in ("ScanIn", "ScanOut") or \
                        len(attribute_words) > 2 or (len(attribute_words) == 2 and not attribute_words[1].isdigit()):
                    self.fail(attribute.offset, f"unknown attribute of {name}: {' '.join(attribute_words)}")
            self.signals[name] = words[1]

    def signal_list(self, token):
        if token.kind == "string":
            names = [token.text[1:-1]]
        elif token.kind == "expression":
            names = []
            for part in token.text[1:-1].split("+"):
                part = part.strip()
                if re.fullmatch(r'"[^"]+"', part):
                    names.append(part[1:-1])
                elif re.fullmatch(r"[A-Za-z_]\w*", part):
                    names.append(part)
                else:
                    self.fail(token.offset, f"cannot read {part!r} in {token.text}")
        else:
            self.fail(token.offset, f"expected a signal or group, found {token.text}")
        signals = []
        for name in names:
            if name in self.groups:
                signals.extend(self.groups[name])
            elif name in self.signals:
                signals.append(name)
            else:
                self.fail(token.offset, f"unknown signal or group {name}")
        return signals

    def read_groups(self, node):
        self.groups = {}
        for group in self.block_body(node):
            if group.body is not None or len(group.head) != 3 or group.head[1].text != "=":
                self.fail(group.offset, f"cannot read the group {' '.join(group.words())}")
            name = unquote(self.source, group.head[0])
            if name in self.groups or name in self.signals:
                self.fail(group.offset, f"group {name} declared twice or named like a signal")
            members = self.signal_list(group.head[2])
            if len(set(members)) != len(members):
                self.fail(group.offset, f"group {name} holds a signal twice")
            self.groups[name] = members

    def read_timing(self, node):
        body = self.block_body(node, names=len(node.head) - 1)
        if len(node.head) > 2 or len(body) != 1 or body[0].head[0].text != "WaveformTable":
            self.fail(node.offset, "Timing must hold one WaveformTable")
        table = body[0]
        if len(table.head) != 2 or unquote(self.source, table.head[1]) != "tester" or table.body is None:
            self.fail(table.offset, 'the WaveformTable must be "tester"')
        period = None
        waveforms = None
        for item in statements(table.body):
            if item.head[0].text == "Period" and len(item.head) == 2 and item.body is None:
                period = time_ns(self.source, item.head[1])
            elif item.head[0].text == "Waveforms" and len(item.head) == 1 and item.body is not None:
                waveforms = statements(item.body)
            else:
                self.fail(item.offset, f"unknown statement {item.head[0].text} in the WaveformTable")
        if period != PERIOD:
            self.fail(table.offset, f"the period must be {PERIOD:g} ns")
        if waveforms is None:
            self.fail(table.offset, "the WaveformTable has no Waveforms")
        self.waveforms = {}
        for entry in waveforms:
            if len(entry.head) != 1 or entry.body is None:
                self.fail(entry.offset, "cannot read the waveform entry")
            for signal in self.signal_list(entry.head[0]):
                characters = self.waveforms.setdefault(signal, {})
                for shape in statements(entry.body):
                    if len(shape.head) != 1 or shape.body is None:
                        self.fail(shape.offset, "cannot read the waveform characters")
                    letters = shape.head[0].text
                    events = {letter: [] for letter in letters}
                    for event in statements(shape.body):
                        if len(event.head) != 2 or event.body is not None:
                            self.fail(event.offset, "cannot read the waveform event")
                        at = time_ns(self.source, event.head[0])
                        kinds = event.head[1].text.split("/")
                        if len(kinds) == 1:
                            kinds = kinds * len(letters)
                        if len(kinds) != len(letters):
                            self.fail(event.offset, f"{event.head[1].text} does not fit {letters}")
                        for letter, kind in zip(letters, kinds):
                            events[letter].append((at, kind))
                    for letter, timeline in events.items():
                        if letter in characters:
                            self.fail(shape.offset, f"waveform {letter} of {signal} defined twice")
                        characters[letter] = tuple(timeline)
        self.check_waveforms(table.offset)

    # The tester's fixed waveforms
    def check_waveforms(self, offset):
        clock_shapes = {"0": ((0.0, "D"),), "P": ((0.0, "D"), (PULSE_TIME, "U"))}
        input_shapes = {"0": ((FORCE_TIME, "D"),), "1": ((FORCE_TIME, "U"),)}
        output_shapes = {"L": ((STROBE_TIME, "L"),), "H": ((STROBE_TIME, "H"),)}
        for signal, kind in self.signals.items():
            shapes = self.waveforms.get(signal)
            if shapes is None:
                self.fail(offset, f"no waveform for {signal}")
            if signal in CLOCKS:
                wanted = clock_shapes
            elif kind == "In":
                wanted = input_shapes
            else:
                wanted = output_shapes
                mask = shapes.get("X")
                if mask is None or any(event != "X" for _, event in mask):
                    self.fail(offset, f"{signal} needs the waveform X that compares nothing")
                shapes = {letter: timeline for letter, timeline in shapes.items() if letter != "X"}
            shapes = {letter: settled(timeline) for letter, timeline in shapes.items()}
            if shapes != wanted:
                found = ", ".join(f"{letter} {list(timeline)}" for letter, timeline in sorted(shapes.items()))
                self.fail(offset, f"the waveforms of {signal} are not the tester's: {found}")

    def read_chains(self, node):
        self.chains = []
        for chain in self.block_body(node, names=len(node.head) - 1):
            if chain.head[0].text != "ScanChain" or len(chain.head) != 2 or chain.body is None:
                self.fail(chain.offset, f"unknown statement {chain.head[0].text} in ScanStructures")
            name = unquote(self.source, chain.head[1])
            fields = {}
            for item in statements(chain.body):
                keyword = item.head[0].text
                if item.body is not None or keyword in fields or \
                        keyword not in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock", "ScanCells"):
                    self.fail(item.offset, f"unknown or repeated statement {keyword} in chain {name}")
                fields[keyword] = item
            missing = [key for key in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock", "ScanCells")
                       if key not in fields]
            if missing:
                self.fail(chain.offset, f"chain {name} has no {', '.join(missing)}")
            number = len(self.chains)
            if name != f"chain{number}":
                self.fail(chain.offset, f"found chain {name} where chain{number} belongs")
            length_words = fields["ScanLength"].words()
            if len(length_words) != 2 or not length_words[1].isdigit():
                self.fail(fields["ScanLength"].offset, "cannot read ScanLength")
            length = int(length_words[1])
            for key, wanted in (("ScanIn", SCAN_IN[number]), ("ScanOut", SCAN_OUT[number])):
                item = fields[key]
                if len(item.head) != 2 or unquote(self.source, item.head[1]) != wanted:
                    self.fail(item.offset, f"{key} of chain {name} must be {wanted}")
            clocks = [unquote(self.source, token) for token in fields["ScanMasterClock"].head[1:]]
            if not clocks or any(clock not in CLOCKS for clock in clocks):
                self.fail(fields["ScanMasterClock"].offset, f"ScanMasterClock of {name} must name clk_det or clk_sys")
            cells = []
            marks = []
            inverted = 0
            for token in fields["ScanCells"].head[1:]:
                if token.kind == "word" and token.text == "!":
                    if inverted:
                        self.fail(token.offset, "two '!' in a row")
                    inverted = 1
                    continue
                cells.append(unquote(self.source, token))
                marks.append(inverted)
                inverted = 0
            if inverted:
                self.fail(fields["ScanCells"].offset, f"ScanCells of {name} end with '!'")
            if len(cells) != length:
                self.fail(fields["ScanLength"].offset, f"chain {name}: ScanLength {length} but {len(cells)} ScanCells")
            self.chains.append(Chain(name, length, cells, marks))
        if len(self.chains) != CHAINS:
            self.fail(node.offset, f"{len(self.chains)} scan chains, not {CHAINS}")
        all_cells = [cell for chain in self.chains for cell in chain.cells]
        if len(set(all_cells)) != len(all_cells):
            self.fail(node.offset, "a scan cell lies on two chains or twice on one")
        self.longest = max(chain.length for chain in self.chains)

    # A V statement becomes a list of (signal, character, parameter)
    def read_vector(self, node, procedure):
        if node.head[0].text != "V" or len(node.head) != 1 or node.body is None:
            self.fail(node.offset, f"expected V in {procedure}, found {node.head[0].text}")
        slots = []
        assigned = set()
        for item in statements(node.body):
            if item.body is not None or len(item.head) < 3 or item.head[1].text != "=":
                self.fail(item.offset, f"cannot read the assignment {' '.join(item.words())}")
            reference = item.head[0].text.strip("\"'")
            signals = self.signal_list(item.head[0])
            data = "".join(token.text for token in item.head[2:] if token.kind == "word")
            if any(token.kind != "word" for token in item.head[2:]):
                self.fail(item.offset, f"cannot read the data of {reference}")
            if len(data) != len(signals):
                self.fail(item.offset, f"{reference} has {len(signals)} signals but {len(data)} characters")
            for signal, letter in zip(signals, data):
                if signal in assigned:
                    self.fail(item.offset, f"{signal} assigned twice in one vector")
                assigned.add(signal)
                if letter == "#":
                    slots.append((signal, None, reference))
                elif letter in self.waveforms[signal]:
                    slots.append((signal, letter, None))
                else:
                    self.fail(item.offset, f"{signal} has no waveform {letter}")
        return slots

    def read_procedures(self, node):
        self.procedures = {}
        self.procedure_offsets = {}
        for procedure in self.block_body(node, names=len(node.head) - 1):
            if len(procedure.head) != 1 or procedure.body is None:
                self.fail(procedure.offset, "cannot read the procedure")
            name = unquote(self.source, procedure.head[0])
            if name not in PROCEDURES:
                self.fail(procedure.offset, f"unknown procedure {name}")
            if name in self.procedures:
                self.fail(procedure.offset, f"procedure {name} defined twice")
            steps = []
            for item in statements(procedure.body):
                keyword = item.head[0].text
                if keyword == "W" and item.body is None and len(item.head) == 2:
                    if unquote(self.source, item.head[1]) != "tester":
                        self.fail(item.offset, 'the only WaveformTable is "tester"')
                    if steps:
                        self.fail(item.offset, "W must come before the vectors")
                elif keyword == "V":
                    steps.append(("V", self.read_vector(item, name), item.offset))
                elif keyword == "Shift" and len(item.head) == 1 and item.body is not None and name == "load_unload":
                    inner = statements(item.body)
                    if len(inner) != 1:
                        self.fail(item.offset, "Shift must hold one V")
                    slots = self.read_vector(inner[0], name)
                    if not any(parameter for _, _, parameter in slots):
                        self.fail(item.offset, "Shift takes no parameter")
                    steps.append(("Shift", slots, item.offset))
                else:
                    self.fail(item.offset, f"unknown statement {keyword} in procedure {name}")
            self.procedures[name] = steps
            self.procedure_offsets[name] = procedure.offset
        missing = [name for name in PROCEDURES if name not in self.procedures]
        if missing:
            self.fail(node.offset, f"missing procedure {', '.join(missing)}")

    def read_pattern(self, node):
        if len(node.head) != 2 or node.body is None:
            self.fail(node.offset, "cannot read the Pattern block")
        self.pattern_name = unquote(self.source, node.head[1])
        self.calls = []
        seen_waveform = False
        label = ""
        for item in node.body:
            keyword = item.head[0].text
            if keyword == "Ann":
                label = " ".join(item.head[1].text[2:-2].split())
                continue
            if keyword == "W" and item.body is None and len(item.head) == 2 and not self.calls and not seen_waveform:
                if unquote(self.source, item.head[1]) != "tester":
                    self.fail(item.offset, 'the only WaveformTable is "tester"')
                seen_waveform = True
                continue
            if keyword != "Call" or len(item.head) != 2:
                self.fail(item.offset, f"unknown statement {keyword} in the Pattern")
            if not seen_waveform:
                self.fail(item.offset, 'the Pattern must begin with W "tester"')
            procedure = unquote(self.source, item.head[1])
            if procedure not in self.procedures:
                self.fail(item.offset, f"call of unknown procedure {procedure}")
            parameters = {}
            for assignment in statements(item.body or []):
                if assignment.body is not None or len(assignment.head) < 3 or assignment.head[1].text != "=":
                    self.fail(assignment.offset, f"cannot read the parameter {' '.join(assignment.words())}")
                reference = assignment.head[0].text.strip("\"'")
                if reference in parameters:
                    self.fail(assignment.offset, f"parameter {reference} given twice")
                if any(token.kind != "word" for token in assignment.head[2:]):
                    self.fail(assignment.offset, f"cannot read the data of {reference}")
                parameters[reference] = "".join(token.text for token in assignment.head[2:])
            self.calls.append(Call(procedure, parameters, item.offset, label))
            label = ""

    def read_burst(self, burst, execute):
        if len(burst.head) != 2 or burst.body is None:
            self.fail(burst.offset, "cannot read the PatternBurst")
        burst_name = unquote(self.source, burst.head[1])
        lists = statements(burst.body)
        if len(lists) != 1 or lists[0].head[0].text != "PatList" or lists[0].body is None:
            self.fail(burst.offset, "the PatternBurst must hold one PatList")
        names = [unquote(self.source, entry.head[0]) for entry in statements(lists[0].body)]
        if names != [self.pattern_name]:
            self.fail(lists[0].offset, f"the PatList must name {self.pattern_name} alone")
        found = False
        for item in self.block_body(execute, names=len(execute.head) - 1):
            keyword = item.head[0].text
            if keyword == "PatternBurst" and len(item.head) == 2 and unquote(self.source, item.head[1]) == burst_name:
                found = True
            elif keyword != "Timing" or len(item.head) > 2:
                self.fail(item.offset, f"unknown statement {keyword} in the PatternExec")
        if not found:
            self.fail(execute.offset, f"the PatternExec does not run {burst_name}")


# Procedure calls to vectors

class Vector:
    __slots__ = ("pulses", "forces", "compares")

    def __init__(self, pulses, forces, compares):
        self.pulses = pulses
        self.forces = forces
        self.compares = compares


class Step:
    def __init__(self, stil, kind, slots, offset):
        self.kind = kind
        self.offset = offset
        self.fixed_clocks = {}
        self.fixed_forces = {}
        self.fixed_compares = {}
        self.clock_slots = []
        self.force_slots = []
        self.compare_slots = []
        self.uses = {}
        self.allowed = {}
        for signal, letter, parameter in slots:
            if signal in CLOCKS:
                fixed, variable = self.fixed_clocks, self.clock_slots
            elif stil.signals[signal] == "In":
                fixed, variable = self.fixed_forces, self.force_slots
            else:
                fixed, variable = self.fixed_compares, self.compare_slots
            if parameter is None:
                fixed[signal] = letter
                continue
            variable.append((signal, parameter, self.uses.get(parameter, 0)))
            self.uses[parameter] = self.uses.get(parameter, 0) + 1
            letters = set(stil.waveforms[signal])
            self.allowed[parameter] = self.allowed.get(parameter, letters) & letters


class Runner:
    def __init__(self, stil):
        self.stil = stil
        self.clocks = {clock: "0" for clock in CLOCKS}
        self.steps = {name: [Step(stil, *step) for step in steps] for name, steps in stil.procedures.items()}

    def vector(self, step, parameters, cursors):
        self.clocks.update(step.fixed_clocks)
        for signal, parameter, offset in step.clock_slots:
            self.clocks[signal] = parameters[parameter][cursors[parameter] + offset]
        forces = dict(step.fixed_forces)
        for signal, parameter, offset in step.force_slots:
            forces[signal] = parameters[parameter][cursors[parameter] + offset]
        compares = dict(step.fixed_compares)
        for signal, parameter, offset in step.compare_slots:
            compares[signal] = parameters[parameter][cursors[parameter] + offset]
        for parameter, count in step.uses.items():
            cursors[parameter] += count
        return Vector((self.clocks["clk_det"] == "P", self.clocks["clk_sys"] == "P"), forces, compares)

    def run(self, call):
        parameters = call.parameters
        cursors = {name: 0 for name in parameters}
        for step in self.steps[call.procedure]:
            for parameter, allowed in step.allowed.items():
                if parameter not in parameters:
                    self.stil.fail(call.offset, f"{call.procedure} needs the parameter {parameter}")
                wrong = set(parameters[parameter]) - allowed
                if wrong:
                    self.stil.fail(call.offset, f"parameter {parameter} holds {''.join(sorted(wrong))}, "
                                                f"which its signals have no waveform for")
            left = {(len(parameters[name]) - cursors[name]) // count for name, count in step.uses.items()}
            if step.kind == "V":
                if left and min(left) < 1:
                    self.stil.fail(call.offset, f"a parameter of {call.procedure} runs out")
                yield self.vector(step, parameters, cursors)
                continue
            if len(left) != 1:
                self.stil.fail(call.offset, f"the Shift parameters of {call.procedure} differ in length")
            for _ in range(left.pop()):
                yield self.vector(step, parameters, cursors)
        for name, position in cursors.items():
            if position != len(parameters[name]):
                self.stil.fail(call.offset, f"parameter {name} of {call.procedure} has "
                                            f"{len(parameters[name]) - position} characters left over")


# Protocol


# Outputs that a vector compares, as against those that it masks with X
def strobed(vector):
    return {name for name, letter in vector.compares.items() if letter != "X"}


class Protocol:
    def __init__(self, stil):
        self.stil = stil
        self.state = dict(POWER_UP)
        self.pi = stil.groups.get("pi", [])
        self.po = stil.groups.get("po", [])
        self.vectors = 0
        self.persisting = 0

    def fail(self, call, vector, message):
        where = f"{call.procedure} vector {vector}" if vector else call.procedure
        self.stil.fail(call.offset, f"{where}: {message}")

    def check_call(self, call, vectors):
        capture = call.procedure in CAPTURES
        for number, vector in enumerate(vectors, 1):
            changed = [name for name, value in vector.forces.items()
                       if name in ("scan_en", "scan_mode", "rst_det_n", "rst_sys_n") and self.state[name] != value]
            self.state.update(vector.forces)
            pulsed = [clock for clock, pulse in zip(CLOCKS, vector.pulses) if pulse]
            if self.state["scan_mode"] != "1":
                self.fail(call, number, "scan_mode must stay 1")
            if pulsed and changed:
                verb = "changes" if len(changed) == 1 else "change"
                self.fail(call, number, f"{' and '.join(changed)} {verb} in a vector that pulses {' and '.join(pulsed)}")
            if pulsed and self.state["scan_en"] != "1":
                if len(pulsed) > 1:
                    where = "the capture" if capture else "outside a capture,"
                    self.fail(call, number, f"{where} pulses both clocks with scan_en 0")
                if not capture:
                    self.fail(call, number, f"pulses {pulsed[0]} with scan_en 0 outside a capture")
            if pulsed and "0" in (self.state["rst_det_n"], self.state["rst_sys_n"]):
                self.fail(call, number, f"pulses {' and '.join(pulsed)} while a reset is asserted")
        self.vectors += len(vectors)
        if call.procedure == "load_unload":
            self.check_load(call, vectors)
        else:
            self.check_capture(call, vectors)

    def check_load(self, call, vectors):
        longest = self.stil.longest
        if len(vectors) != longest + 1:
            self.fail(call, 0, f"{len(vectors) - 1} shift vectors, but the longest chain has {longest} cells")
        first = vectors[0]
        wanted = {"scan_en": "1", "scan_mode": "1", "rst_det_n": "1", "rst_sys_n": "1"}
        if any(first.forces.get(name) != value for name, value in wanted.items()) or any(first.pulses):
            self.fail(call, 1, "must force scan_en, scan_mode and both resets to 1 with the clocks low")
        for number, vector in enumerate(vectors[1:], 2):
            if not all(vector.pulses):
                self.fail(call, number, "a shift vector must pulse both clocks")
            if set(vector.forces) != set(SCAN_IN) or set(vector.compares) != set(SCAN_OUT):
                self.fail(call, number, "a shift vector must force every scan_in and strobe every scan_out alone")
        if strobed(first) or set(first.forces) - set(wanted):
            self.fail(call, 1, "the first vector of load_unload forces or strobes more than the scan controls")
        for chain in range(CHAINS):
            for name in (SCAN_IN[chain], SCAN_OUT[chain]):
                if len(call.parameters.get(name, "")) != longest:
                    self.fail(call, 0, f"{name} needs {longest} characters, the longest chain's length")

    def check_capture(self, call, vectors):
        clock = CAPTURES[call.procedure]
        count = 3 if clock is None else 2
        if len(vectors) != count:
            self.fail(call, 0, f"{len(vectors)} vectors, not {count}")
        first = vectors[0]
        if first.forces.get("scan_en") != "0" or any(first.pulses) or set(self.pi) - set(first.forces):
            self.fail(call, 1, "must force scan_en to 0 and every functional input with the clocks low")
        if set(first.forces) - set(self.pi) - {"scan_en"} or strobed(first):
            self.fail(call, 1, "forces or strobes more than scan_en and the functional inputs")
        if clock is None:
            second, third = vectors[1], vectors[2]
            reset = "".join(second.forces.get(name, "?") for name in RESETS)
            if reset not in RESET_VALUES:
                self.fail(call, 2, f"resets {reset} must be one of {', '.join(RESET_VALUES)}")
            if set(second.forces) != set(RESETS) or any(second.pulses) or strobed(second):
                self.fail(call, 2, "must force the resets alone with the clocks low")
            if any(third.forces.get(name) != "1" for name in RESETS) or set(third.forces) != set(RESETS) or \
                    any(third.pulses) or strobed(third):
                self.fail(call, 3, "must release both resets alone with the clocks low")
            return
        second = vectors[1]
        wanted = tuple(name == clock for name in CLOCKS)
        if second.pulses != wanted:
            if all(second.pulses):
                self.fail(call, 2, "the capture pulses both clocks")
            self.fail(call, 2, f"must pulse {clock} alone")
        if second.forces or set(second.compares) != set(self.po):
            self.fail(call, 2, "must strobe every functional output and force nothing")

    # Outputs are strobed only in the vectors that name them. Under IEEE
    # 1450 a strobe would carry on into later vectors, so count them.
    def count_persisting(self, vectors, strobes):
        for vector in vectors:
            compares = vector.compares
            self.persisting += sum(1 for name in strobes if name not in compares)
            strobes = [name for name, letter in compares.items() if letter != "X"]
        return strobes


def expected_chain_unload(stil, load, chain):
    length = chain.length
    flip = sum(chain.marks) % 2
    text = []
    for index in range(stil.longest):
        if index < length:
            bit = int(load[stil.longest - length + index]) ^ flip
            text.append("H" if bit else "L")
        else:
            text.append("X")
    return "".join(text)


# Check the whole file against the protocol, and return the calls grouped
# into the chain test and the patterns
def check_protocol(stil, netlist=None, level=None):
    if level is not None and stil.pattern_name != f"{level}_stuck_at":
        stil.fail(0, f"the Pattern is {stil.pattern_name}, not {level}_stuck_at")

    # Signals and groups against the netlist's ports
    ports_in = [name for name, kind in stil.signals.items() if kind == "In"]
    ports_out = [name for name, kind in stil.signals.items() if kind == "Out"]
    if netlist is not None:
        for direction, declared, kind in (("input", ports_in, "In"), ("output", ports_out, "Out")):
            wanted = netlist.port_bits(direction)
            if set(declared) != set(wanted):
                extra = sorted(set(declared) - set(wanted))[:3]
                missing = sorted(set(wanted) - set(declared))[:3]
                stil.fail(0, f"the {kind} signals differ from the netlist's ports: extra {extra}, missing {missing}")
    bench_in = set(BENCH_INPUTS) | set(CLOCKS) | set(SCAN_IN)
    bench_out = set(BENCH_OUTPUTS) | set(SCAN_OUT)
    if set(ports_in) != bench_in or set(ports_out) != bench_out:
        stil.fail(0, "the signals differ from the testbench's ports")
    controls = set(CLOCKS) | set(RESETS) | {"scan_en", "scan_mode"} | set(SCAN_IN)
    if netlist is not None:
        order_in = [bit for bit in netlist.port_bits("input") if bit not in controls]
        order_out = [bit for bit in netlist.port_bits("output") if bit not in SCAN_OUT]
    else:
        order_in = [bit for bit in BENCH_INPUTS if bit not in controls]
        order_out = [bit for bit in BENCH_OUTPUTS]
    wanted_groups = {"clocks": CLOCKS, "resets": RESETS, "pi": order_in, "po": order_out, "si": SCAN_IN, "so": SCAN_OUT}
    for name, members in wanted_groups.items():
        if stil.groups.get(name) != members:
            stil.fail(0, f"group {name} must be {', '.join(members[:4])}{' ...' if len(members) > 4 else ''} "
                         f"in the netlist's port order")

    # Chains against the netlist
    if netlist is not None:
        for number, chain in enumerate(stil.chains):
            cells, marks, tail = netlist.trace_chain(number)
            if len(cells) != chain.length:
                stil.fail(0, f"{chain.name} has {chain.length} cells, the netlist {len(cells)}")
            for position, (ours, theirs) in enumerate(zip(chain.cells, cells), 1):
                if ours != theirs:
                    stil.fail(0, f"{chain.name} position {position} is {ours}, the netlist has {theirs}")
            if marks != chain.marks:
                position = next(index for index, pair in enumerate(zip(marks, chain.marks), 1) if pair[0] != pair[1])
                stil.fail(0, f"{chain.name} position {position}: the inversion differs from the netlist's")
            if tail:
                stil.fail(0, f"{chain.name} is inverted after its last cell, which ScanCells cannot show")
        progress(f"ScanStructures match the netlist's {CHAINS} chains")

    # Calls: chain test, then a capture and a load_unload per pattern
    calls = stil.calls
    if len(calls) < 2 or len(calls) % 2:
        stil.fail(0, f"{len(calls)} calls: expected two load_unload calls and a capture and load_unload per pattern")
    for index, call in enumerate(calls):
        if index < 2 or index % 2 == 1:
            if call.procedure != "load_unload":
                stil.fail(call.offset, f"expected a load_unload call, found {call.procedure}")
        elif call.procedure not in CAPTURES:
            stil.fail(call.offset, f"expected a capture call, found {call.procedure}")
        if index >= 2 and index % 2 == 0 and call.label:
            number = (index - 2) // 2
            if call.label != f"pattern {number}":
                stil.fail(call.offset, f"annotation '{call.label}' where pattern {number} begins")
    if calls[0].label and calls[0].label != "chain test":
        stil.fail(calls[0].offset, f"annotation '{calls[0].label}' where the chain test begins")

    # Chain test: 0011 loaded with nothing strobed, then unloaded
    longest = stil.longest
    load = (CHAIN_TEST_LOAD * (longest // len(CHAIN_TEST_LOAD) + 1))[:longest]
    for chain in range(CHAINS):
        if calls[0].parameters.get(SCAN_IN[chain]) != load:
            stil.fail(calls[0].offset, f"the chain test must load {CHAIN_TEST_LOAD} repeated into chain {chain}")
        if calls[0].parameters.get(SCAN_OUT[chain]) != "X" * longest:
            stil.fail(calls[0].offset, f"the chain test's first load must strobe nothing on chain {chain}")
        expected = expected_chain_unload(stil, load, stil.chains[chain])
        found = calls[1].parameters.get(SCAN_OUT[chain], "")
        if found != expected:
            position = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                            min(len(found), len(expected)))
            stil.fail(calls[1].offset, f"the chain test unload of chain {chain} differs from the load at "
                                       f"character {position}")
    if any(calls[-1].parameters.get(SCAN_IN[chain]) != "0" * longest for chain in range(CHAINS)):
        stil.fail(calls[-1].offset, "the last load_unload must load 0 into every chain")

    # Each capture procedure on its own, called or not, after a load
    for procedure in CAPTURES:
        runner = Runner(stil)
        parameters = {}
        for step in runner.steps[procedure]:
            for parameter, count in step.uses.items():
                allowed = step.allowed[parameter]
                letter = "0" if "0" in allowed else "X" if "X" in allowed else min(allowed)
                parameters[parameter] = parameters.get(parameter, "") + letter * count
        call = Call(procedure, parameters, stil.procedure_offsets[procedure])
        Protocol(stil).check_call(call, list(runner.run(call)))

    # Every vector, in order
    protocol = Protocol(stil)
    runner = Runner(stil)
    strobes = []
    kinds = {name: 0 for name in CAPTURES}
    resets = {value: 0 for value in RESET_VALUES}
    compared = 0
    masked = 0
    for index, call in enumerate(calls):
        vectors = list(runner.run(call))
        protocol.check_call(call, vectors)
        strobes = protocol.count_persisting(vectors, strobes)
        if call.procedure in CAPTURES:
            kinds[call.procedure] += 1
            if call.procedure == "capture_reset":
                resets["".join(vectors[1].forces[name] for name in RESETS)] += 1
        for vector in vectors:
            for letter in vector.compares.values():
                compared += letter != "X"
        if call.procedure == "load_unload" and index:
            masked += sum(call.parameters[SCAN_OUT[chain]][:stil.chains[chain].length].count("X")
                          for chain in range(CHAINS))
        elif call.procedure in CAPTURES:
            masked += sum(list(vector.compares.values()).count("X") for vector in vectors)
        if index and index % 200 == 0:
            progress(f"protocol checked through call {index} of {len(calls)}")
    patterns = (len(calls) - 2) // 2
    reset_counts = ", ".join(f"{count} x {value}" for value, count in resets.items())
    progress(f"protocol: {patterns} patterns ({kinds['capture_det']} capture_det, {kinds['capture_sys']} capture_sys, "
             f"{kinds['capture_reset']} capture_reset as {reset_counts}), {protocol.vectors} vectors, "
             f"loads of {longest} shifts")
    progress(f"protocol: {compared} strobes compared, {masked} masked (X) within the chains and outputs")
    if protocol.persisting:
        progress(f"note: {protocol.persisting} strobes are followed by a vector that does not name the output; "
                 f"a reader that keeps a strobe until it is replaced (IEEE 1450) would compare them again")
    return patterns


# Chunks of the replay

def load_of(stil, pattern):
    return stil.calls[2 * pattern + 1]


def plan_runs(stil, patterns, selection, chunks):
    calls = stil.calls
    if selection == "all":
        chosen = list(range(patterns))
    elif selection == "chain":
        chosen = []
    else:
        chosen = sorted({int(item) for item in selection.split(",")})
        for pattern in chosen:
            if pattern < 0 or pattern >= patterns:
                raise StilError(f"no pattern {pattern}: the file has {patterns}")
    chunks = max(1, min(chunks, len(chosen) or 1))
    size = -(-len(chosen) // chunks) if chosen else 0
    groups = [chosen[index * size:(index + 1) * size] for index in range(chunks)] if chosen else [[]]
    groups = [group for group in groups if group] or [[]]
    zero = {name: "0" * stil.longest for name in SCAN_IN}

    def scan_in_of(pattern):
        source = load_of(stil, pattern).parameters if pattern is not None else zero
        return {name: source[name] for name in SCAN_IN}

    runs = []
    for number, group in enumerate(groups):
        plan = []
        first = group[0] if group else None
        if number == 0:
            plan.append(Call("load_unload", calls[0].parameters, calls[0].offset, "chain test load"))
            unload = {name: calls[1].parameters[name] for name in SCAN_OUT}
            plan.append(Call("load_unload", {**scan_in_of(first), **unload}, calls[1].offset, "chain test"))
        else:
            masked = {name: "X" * stil.longest for name in SCAN_OUT}
            plan.append(Call("load_unload", {**scan_in_of(first), **masked}, load_of(stil, first).offset,
                             f"load of pattern {first}"))
        for index, pattern in enumerate(group):
            capture = calls[2 * pattern + 2]
            unload = calls[2 * pattern + 3]
            plan.append(Call(capture.procedure, capture.parameters, capture.offset, f"pattern {pattern}"))
            parameters = dict(unload.parameters)
            if index + 1 < len(group) and group[index + 1] != pattern + 1:
                parameters.update(scan_in_of(group[index + 1]))
            plan.append(Call("load_unload", parameters, unload.offset, f"pattern {pattern}"))
        runs.append((group, plan))
    return runs


def frame_words(vector):
    force = value = care = expect = 0
    for name, letter in vector.forces.items():
        index = INPUT_INDEX.get(name)
        if index is None:
            continue
        force |= 1 << index
        if letter == "1":
            value |= 1 << index
    for name, letter in vector.compares.items():
        index = OUTPUT_INDEX.get(name)
        if index is None or letter == "X":
            continue
        care |= 1 << index
        if letter == "H":
            expect |= 1 << index
    return force, value, care, expect


def write_run(stil, plan, folder):
    os.makedirs(folder, exist_ok=True)
    runner = Runner(stil)
    frames = {}
    words = []
    calls = []
    for call in plan:
        first = len(words)
        for vector in runner.run(call):
            word = vector.pulses[0] | vector.pulses[1] << 1
            for name, letter in vector.forces.items():
                chain = SCAN_IN_INDEX.get(name)
                if chain is not None:
                    word |= 1 << (2 + chain)
                    if letter == "1":
                        word |= 1 << (10 + chain)
            for name, letter in vector.compares.items():
                chain = SCAN_OUT_INDEX.get(name)
                if chain is not None and letter != "X":
                    word |= 1 << (18 + chain)
                    if letter == "H":
                        word |= 1 << (26 + chain)
            content = frame_words(vector)
            if any(content):
                frame = frames.setdefault(content, len(frames) + 1)
                word |= frame << 40
            words.append(word)
        shift_start = 2 if call.procedure == "load_unload" else 0
        calls.append((first, len(words) - first, call.procedure, call.label, shift_start))
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        handle.write("".join(f"{word:016x}\n" for word in words))
    with open(os.path.join(folder, "frames.hex"), "w") as handle:
        for content in sorted(frames, key=frames.get):
            handle.write("".join(f"{word:064x}\n" for word in content))
    with open(os.path.join(folder, "calls.tsv"), "w") as handle:
        handle.write("first_vector\tvectors\tprocedure\tlabel\tshift_start\n")
        for first, count, procedure, label, shift_start in calls:
            handle.write(f"{first}\t{count}\t{procedure}\t{label}\t{shift_start}\n")
    with open(os.path.join(folder, "run.txt"), "w") as handle:
        handle.write(f"vectors {len(words)}\nframes {len(frames)}\n")
    return len(words), len(frames)


def write_chains(stil, folder):
    with open(os.path.join(folder, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tcell\n")
        for number, chain in enumerate(stil.chains):
            for position, cell in enumerate(chain.cells, 1):
                handle.write(f"{number}\t{position}\t{cell}\n")


# Mismatch lines of the testbench in the STIL's terms

MISMATCH = re.compile(r"^MISMATCH vector=(\d+) kind=(so|out) index=(\d+) expected=([LH]) got=(\S+)")


def explain(folder, log, table):
    lengths = {}
    cells = {}
    with open(os.path.join(os.path.dirname(folder.rstrip("/")), "chains.tsv")) as handle:
        next(handle)
        for line in handle:
            chain, position, cell = line.rstrip("\n").split("\t")
            cells[(int(chain), int(position))] = cell
            lengths[int(chain)] = max(lengths.get(int(chain), 0), int(position))
    calls = []
    with open(os.path.join(folder, "calls.tsv")) as handle:
        next(handle)
        for line in handle:
            first, count, procedure, label, shift_start = line.rstrip("\n").split("\t")
            calls.append((int(first), int(count), procedure, label, int(shift_start)))
    starts = [call[0] for call in calls]
    rows = []
    with open(log) as handle:
        for line in handle:
            match = MISMATCH.match(line)
            if not match:
                continue
            vector, kind, index, expected, got = match.groups()
            vector = int(vector)
            index = int(index)
            first, _, procedure, label, shift_start = calls[bisect.bisect_right(starts, vector) - 1]
            number = vector - first + 1
            chain = position = cell = "-"
            if kind == "so":
                signal = SCAN_OUT[index]
                chain = index
                if shift_start and number >= shift_start:
                    position = lengths[index] - (number - shift_start)
                    cell = cells.get((index, position), "past the chain's end")
            else:
                signal = BENCH_OUTPUTS[index]
            rows.append((vector, label, procedure, number, signal, chain, position, cell, expected, got))
    with open(table, "w") as handle:
        handle.write("vector\tlabel\tprocedure\tprocedure_vector\tsignal\tchain\tposition\tcell\texpected\tgot\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    for vector, label, procedure, number, signal, chain, position, cell, expected, got in rows:
        where = f" at chain {chain} position {position} ({cell})" if position != "-" else ""
        print(f"mismatch: {label}, {procedure} vector {number}: {signal}{where} expected {expected}, got {got}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Read a STIL pattern file for the replay testbench")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="check the protocol and write the testbench's vectors")
    write.add_argument("stil")
    write.add_argument("folder")
    write.add_argument("--netlist")
    write.add_argument("--level")
    write.add_argument("--patterns", default="all", help="all, chain, or pattern numbers such as 3,17")
    write.add_argument("--chunks", type=int, default=1)
    check = commands.add_parser("check", help="check the protocol only")
    check.add_argument("stil")
    check.add_argument("--netlist")
    check.add_argument("--level")
    describe = commands.add_parser("explain", help="name the mismatches of a testbench log")
    describe.add_argument("folder")
    describe.add_argument("log")
    describe.add_argument("table")
    arguments = parser.parse_args()

    try:
        if arguments.command == "explain":
            explain(arguments.folder, arguments.log, arguments.table)
            return 0
        netlist = None
        if arguments.netlist:
            progress(f"reading {arguments.netlist}")
            netlist = Netlist(arguments.netlist)
        progress(f"reading {arguments.stil}")
        stil = Stil(arguments.stil)
        progress(f"{len(stil.signals)} signals, {len(stil.chains)} chains of up to {stil.longest} cells, "
                 f"{len(stil.calls)} calls")
        patterns = check_protocol(stil, netlist, arguments.level)
        if arguments.command == "check":
            return 0
        if arguments.chunks < 1 or arguments.chunks > 4:
            raise StilError("give 1 to 4 chunks")
        os.makedirs(arguments.folder, exist_ok=True)
        write_chains(stil, arguments.folder)
        runs = plan_runs(stil, patterns, arguments.patterns, arguments.chunks)
        for number, (group, plan) in enumerate(runs):
            folder = os.path.join(arguments.folder, f"chunk{number}")
            vectors, frames = write_run(stil, plan, folder)
            scope = "the chain test" if number == 0 else "a plain load"
            if group:
                scope += f" and {len(group)} patterns from {group[0]} to {group[-1]}"
            progress(f"chunk {number}: {scope}, {vectors} vectors, {frames} frames in {folder}")
        return 0
    except StilError as error:
        print(f"stil: error: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
