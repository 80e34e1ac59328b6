# Capture frame model of a scan netlist

import re
from collections import defaultdict

import liberty

SRC, CONST0, CONST1, CONSTX, BUF, NOT, AND, OR, XOR, LATCH, CAPTURE, CLEAR, PRESET = range(13)
OBS_FLOP, OBS_PO, OBS_SCAN_OUT, OBS_SRAM = range(4)

NO_LOGIC = re.compile(r'__(fill|tap|decap|diode|fakediode)')
CLOCK_PORTS = ('clk_det', 'clk_sys')
RESET_PORTS = ('rst_det_n', 'rst_sys_n')


class Fault:
    __slots__ = ('site', 'pin', 'stuck', 'node', 'twin', 'unit', 'cell', 'kind')

    def __init__(self, site, pin, stuck, node, unit, cell, kind):
        self.site = site
        self.pin = pin
        self.stuck = stuck
        self.node = node
        self.twin = -1
        self.unit = unit
        self.cell = cell
        self.kind = kind


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.lockups = []
        self.invert_in = []
        self.invert_out = []
        self.clocks = []
        self.inversions = 0


def unit_of(name):
    match = re.match(r'(u_\w+)', name)
    if match:
        return match.group(1)
    if name.startswith('spare_'):
        return 'spare'
    if name.startswith('scan_'):
        return 'scan'
    if name.startswith('clk') or 'clknet' in name or name.startswith('clkload'):
        return 'clock_tree'
    return 'top'


class Model:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.op = []
        self.fanin = []
        self.slot = []
        self.obs = []
        self.slots = []
        self.slot_of = {}
        self.faults = []
        self.net_node = {}
        self.driver = {}
        self.readers = defaultdict(list)
        self.alias = {}
        self.states = []
        self.chains = []
        self.scan_cells = {}
        self.port_obs = {}
        self.input_ports = []
        self.output_ports = []
        self.twin = {}
        self.capture_clock = {}
        self.sram_inputs = []
        self.pin_net = {}
        self.build()

    # Node helpers
    def new(self, op, fanin=(), slot=-1):
        self.op.append(op)
        self.fanin.append(list(fanin))
        self.slot.append(slot)
        self.obs.append(-1)
        return len(self.op) - 1

    def set(self, node, op, fanin=(), slot=-1):
        self.op[node] = op
        self.fanin[node] = list(fanin)
        self.slot[node] = slot

    def new_slot(self, kind, name):
        self.slots.append((kind, name))
        self.slot_of[(kind, name)] = len(self.slots) - 1
        return len(self.slots) - 1

    def canonical(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 1000:
                raise ValueError('assign loop at %s' % name)
        return name

    def net(self, name):
        name = self.canonical(name)
        node = self.net_node.get(name)
        if node is None:
            if name == 'const:0':
                node = self.new(CONST0)
            elif name == 'const:1':
                node = self.new(CONST1)
            elif name.startswith('const:'):
                node = self.new(CONSTX)
            else:
                node = self.new(CONSTX)
            self.net_node[name] = node
        return node

    def expression(self, tree, pins, memo):
        key = repr(tree)
        if key in memo:
            return memo[key]
        if isinstance(tree, str):
            if tree not in pins:
                raise ValueError('function names unknown pin %s' % tree)
            node = pins[tree]
        elif tree[0] == 'const':
            node = self.new(CONST1 if tree[1] else CONST0)
        elif tree[0] == 'not':
            node = self.new(NOT, [self.expression(tree[1], pins, memo)])
        else:
            op = {'and': AND, 'or': OR, 'xor': XOR}[tree[0]]
            node = self.new(op, [self.expression(item, pins, memo) for item in tree[1:]])
        memo[key] = node
        return node

    def root(self, tree, pins, memo, target):
        """Build a function with its root on an existing node."""
        if isinstance(tree, str):
            self.set(target, BUF, [pins[tree]])
        elif tree[0] == 'const':
            self.set(target, CONST1 if tree[1] else CONST0)
        elif tree[0] == 'not':
            self.set(target, NOT, [self.expression(tree[1], pins, memo)])
        else:
            op = {'and': AND, 'or': OR, 'xor': XOR}[tree[0]]
            self.set(target, op, [self.expression(item, pins, memo) for item in tree[1:]])

    def port_bits(self, name):
        width = self.netlist.width.get(name, 1)
        if width == 1 and name not in self.netlist.ranged:
            return [name]
        low = self.netlist.ranged.get(name, (width - 1, 0))
        first = min(low)
        return ['%s[%d]' % (name, first + bit) for bit in range(width)]

    def kind(self, instance):
        master = instance.master
        if NO_LOGIC.search(master):
            return 'none'
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError('no Liberty for %s (%s)' % (master, instance.name))
        if not cell.inputs and not cell.outputs:
            return 'none'
        if master.startswith('sky130_sram'):
            return 'sram'
        if cell.flop:
            return 'flop'
        if cell.latch:
            return 'latch'
        if cell.statetable and 'dlclkp' in master:
            return 'gate'
        if cell.statetable:
            raise ValueError('unsupported state table cell %s' % master)
        return 'comb'

    def pin_list(self, instance):
        """Signal pins of an instance with their nets, bus bits from 0 up."""
        cell = self.cells[instance.master]
        result = []
        for direction, names in (('input', cell.inputs), ('output', cell.outputs)):
            for pin in names:
                width = cell.bus_width.get(pin)
                bits = instance.pins.get(pin)
                if width is None:
                    result.append((pin, direction, bits[0] if bits else None))
                    continue
                bits = list(reversed(bits)) if bits else []
                for bit in range(width):
                    result.append(('%s[%d]' % (pin, bit), direction, bits[bit] if bit < len(bits) else None))
        return result

    def build(self):
        netlist = self.netlist
        for left, right in netlist.assigns:
            if len(left) != len(right):
                raise ValueError('assign of unequal widths')
            for target, source in zip(left, right):
                if target != source:
                    self.alias[target] = source

        # Sort the instances and find the drivers
        self.kinds = {}
        for instance in netlist.instances:
            kind = self.kind(instance)
            self.kinds[instance.name] = kind
            if kind == 'none':
                continue
            pins = self.pin_list(instance)
            for pin, direction, net in pins:
                if net is None:
                    continue
                net = self.canonical(net)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has two drivers' % net)
                    self.driver[net] = (instance, pin)
                else:
                    self.readers[net].append((instance, pin))
            self.pin_net[instance.name] = dict((pin, self.canonical(net) if net else None) for pin, _, net in pins)
        self.trace_chains()

        # Input ports
        for port in netlist.ports:
            for bit in self.port_bits(port):
                if netlist.direction[port] != 'input':
                    continue
                name = self.canonical(bit)
                node = self.net(name)
                if port in CLOCK_PORTS:
                    kind = 'clock_low'
                elif port in RESET_PORTS:
                    kind = 'reset'
                elif port == 'scan_in':
                    kind = 'scan_in'
                elif port in ('scan_en', 'scan_mode'):
                    kind = port
                else:
                    kind = 'pi'
                self.set(node, SRC, slot=self.new_slot(kind, bit))
                self.input_ports.append((bit, node, kind))
        self.clock_high = {}
        for port in CLOCK_PORTS:
            if port in netlist.direction:
                self.clock_high[port] = self.new(SRC, slot=self.new_slot('clock_high', port))

        # Ports first in the fault list
        for bit, node, kind in self.input_ports:
            for stuck in (0, 1):
                self.faults.append(Fault('port', bit, stuck, node, 'port', None, 'port_in'))

        # Output ports are read through a node of their own
        for port in netlist.ports:
            if netlist.direction[port] != 'output':
                continue
            for bit in self.port_bits(port):
                node = self.new(BUF, [self.net(bit)])
                self.obs[node] = OBS_SCAN_OUT if port == 'scan_out' else OBS_PO
                self.port_obs[bit] = node
                self.output_ports.append((bit, node))
                for stuck in (0, 1):
                    self.faults.append(Fault('port', bit, stuck, node, 'port', None, 'port_out'))

        # Cells
        self.flop_clock = {}
        for instance in netlist.instances:
            kind = self.kinds[instance.name]
            if kind == 'none':
                continue
            self.add_cell(instance, kind)

        self.add_twins()
        for fault in self.faults:
            fault.twin = self.twin.get(fault.node, -1)

    def add_cell(self, instance, kind):
        cell = self.cells[instance.master]
        name = instance.name
        unit = unit_of(name)
        pins = {}
        outputs = {}
        for pin, direction, net in self.pin_list(instance):
            if direction == 'input':
                node = self.new(BUF, [self.net(net) if net else self.new(CONSTX)])
                pins[pin] = node
                if kind == 'sram':
                    self.obs[node] = OBS_SRAM
                    self.sram_inputs.append(node)
            else:
                node = self.net(net) if net else self.new(CONSTX)
                outputs[pin] = node
            for stuck in (0, 1):
                self.faults.append(Fault(name, pin, stuck, node, unit, instance, direction))
        memo = {}
        if kind == 'comb':
            for pin, node in outputs.items():
                self.root(liberty.parse_function(cell.functions[pin]), pins, memo, node)
        elif kind == 'sram':
            for pin, node in outputs.items():
                self.set(node, SRC, slot=self.new_slot('sram', '%s/%s' % (name, pin)))
        elif kind == 'flop':
            flop = cell.flop
            state_names = [item.strip() for item in flop['names'].split(',')]
            if name not in self.scan_cells:
                for pin, node in outputs.items():
                    self.set(node, SRC, slot=self.new_slot('nonscan', '%s/%s' % (name, pin)))
                return
            slot = self.new_slot('state', name)
            value = self.new(SRC, slot=slot)
            clear = preset = None
            if 'clear' in flop:
                clear = self.expression(liberty.parse_function(flop['clear']), pins, memo)
                value = self.new(CLEAR, [value, clear])
            if 'preset' in flop:
                preset = self.expression(liberty.parse_function(flop['preset']), pins, memo)
                value = self.new(PRESET, [value, preset])
            mux = self.expression(liberty.parse_function(flop['next_state']), pins, memo)
            # The lifted frame also observes what a register would take, with
            # its clock gate shut or its clear asserted, as an equivalence
            # proof of the two netlists compares it
            if self.obs[mux] < 0:
                self.obs[mux] = OBS_SRAM
            clock = self.expression(liberty.parse_function(flop['clocked_on']), pins, memo)
            captured = self.new(CAPTURE, [clock, clock, mux, value])
            self.capture_clock[captured] = clock
            if clear is not None:
                captured = self.new(CLEAR, [captured, clear])
            if preset is not None:
                captured = self.new(PRESET, [captured, preset])
            self.obs[captured] = OBS_FLOP
            self.states.append((slot, captured))
            self.scan_cells[name] = (slot, captured)
            for pin, node in outputs.items():
                function = cell.functions.get(pin, '')
                if function == state_names[0]:
                    self.set(node, BUF, [value])
                elif len(state_names) > 1 and function == state_names[1]:
                    self.set(node, NOT, [value])
                else:
                    raise ValueError('unsupported flop output %s of %s' % (pin, instance.master))
        elif kind == 'latch':
            latch = cell.latch
            state_names = [item.strip() for item in latch['names'].split(',')]
            enable = liberty.parse_function(latch['enable'])
            if isinstance(enable, tuple) and enable[0] == 'not':
                hold = self.expression(enable[1], pins, memo)
            else:
                hold = self.new(NOT, [self.expression(enable, pins, memo)])
            data = self.expression(liberty.parse_function(latch['data_in']), pins, memo)
            slot = self.new_slot('latch', name)
            node = self.new(LATCH, [data, hold, self.new(SRC, slot=slot)])
            self.states.append((slot, node))
            for pin, output in outputs.items():
                function = cell.functions.get(pin, '')
                if function == state_names[0]:
                    self.set(output, BUF, [node])
                elif len(state_names) > 1 and function == state_names[1]:
                    self.set(output, NOT, [node])
                else:
                    raise ValueError('unsupported latch output %s of %s' % (pin, instance.master))
        elif kind == 'gate':
            # GCLK is CLK and a latch of GATE | SCE that is open while CLK is low
            slot = self.new_slot('gate', name)
            enable = self.new(OR, [pins['GATE'], pins['SCE']])
            held = self.new(LATCH, [enable, pins['CLK'], self.new(SRC, slot=slot)])
            self.states.append((slot, held))
            self.set(outputs['GCLK'], AND, [pins['CLK'], held])

    def trace_chains(self):
        for index in range(self.netlist.width.get('scan_in', 0)):
            chain = Chain(index)
            net = self.canonical('scan_out[%d]' % index)
            cells = []
            marks = []
            lockups = {}
            inversions = 0
            for step in range(200000):
                if net == 'scan_in[%d]' % index:
                    break
                if net not in self.driver:
                    raise ValueError('chain %d: net %s has no driver' % (index, net))
                instance, pin = self.driver[net]
                cell = self.cells[instance.master]
                nets = self.pin_net[instance.name]
                function = cell.functions.get(pin, '').replace('(', '').replace(')', '')
                if 'SCD' in cell.inputs and cell.flop:
                    cells.append(instance.name)
                    marks.append(inversions + (1 if pin == 'Q_N' else 0))
                    inversions = 0
                    net = nets['SCD']
                elif cell.latch:
                    # A latch belongs to the cell after it in scan order
                    if cells:
                        lockups.setdefault(cells[-1], []).append(instance.name)
                    net = nets['D']
                elif len(cell.inputs) == 1 and function in (cell.inputs[0], '!' + cell.inputs[0]):
                    inversions += function.startswith('!')
                    net = nets[cell.inputs[0]]
                else:
                    raise ValueError('chain %d runs through %s %s' % (index, instance.master, instance.name))
                if net is None:
                    raise ValueError('chain %d: open pin at %s' % (index, instance.name))
            else:
                raise ValueError('chain %d: no scan input' % index)

            # Count inversions from scan_in to each cell and on to scan_out
            cells.reverse()
            marks.reverse()
            chain.cells = cells
            chain.lockups = [','.join(reversed(lockups.get(name, []))) for name in cells]
            running = inversions
            for k in range(len(cells)):
                chain.invert_in.append(running % 2)
                running += marks[k]
            chain.inversions = running % 2
            chain.invert_out = [(chain.inversions - chain.invert_in[k]) % 2 for k in range(len(cells))]
            self.chains.append(chain)
            for name in cells:
                if name in self.scan_cells:
                    raise ValueError('%s lies on two chains' % name)
                self.scan_cells[name] = None

    def clock_of(self, instance_name):
        """Clock port and edge that clock a cell, through buffers, inverters and gates."""
        net = self.pin_net[instance_name].get('CLK')
        inversions = 0
        for step in range(1000):
            if net is None:
                return None, None
            if net in CLOCK_PORTS:
                return net, 'rising' if inversions % 2 == 0 else 'falling'
            if net not in self.driver:
                return None, None
            instance, pin = self.driver[net]
            cell = self.cells[instance.master]
            nets = self.pin_net[instance.name]
            if self.kinds[instance.name] == 'gate':
                net = nets['CLK']
            elif len(cell.inputs) == 1 and pin in cell.functions:
                function = cell.functions[pin].replace('(', '').replace(')', '')
                if function.startswith('!'):
                    inversions += 1
                net = nets[cell.inputs[0]]
            else:
                return None, None
        return None, None

    def add_twins(self):
        # The clock network as seen with the capture clock high
        fanout = defaultdict(list)
        for node, items in enumerate(self.fanin):
            for item in items:
                fanout[item].append(node)
        clock_nodes = [node for bit, node, kind in self.input_ports if kind == 'clock_low']
        forward = set(clock_nodes)
        stack = list(clock_nodes)
        while stack:
            node = stack.pop()
            for item in fanout[node]:
                if item in forward or self.op[item] == CAPTURE:
                    continue
                forward.add(item)
                stack.append(item)
        # An SRAM clock pin is observed in the lifted frame by the edge it
        # sees, as a flop's clock pin is, so it takes part in the twins too
        sram_clocks = [node for node in self.sram_inputs if node in forward]
        # A latch's enable is observed in the lifted frame at both clock
        # levels, as an equivalence proof compares the latch as a register
        latch_enables = sorted(set(self.fanin[node][1] for node in range(len(self.op))
                                   if self.op[node] == LATCH and self.fanin[node][1] in forward))
        backward = set()
        stack = [clock for clock in self.capture_clock.values() if clock in forward] + sram_clocks + latch_enables
        while stack:
            node = stack.pop()
            if node in backward:
                continue
            backward.add(node)
            for item in self.fanin[node]:
                if item in forward and item not in backward:
                    stack.append(item)
        region = sorted(backward)
        clock_port_of = dict((node, bit) for bit, node, kind in self.input_ports if kind == 'clock_low')
        for node in region:
            if node in clock_port_of:
                self.twin[node] = self.clock_high[clock_port_of[node]]
            else:
                self.twin[node] = self.new(self.op[node])
        for node in region:
            if node in clock_port_of:
                continue
            twin = self.twin[node]
            items = [self.twin.get(item, item) for item in self.fanin[node]]
            if self.op[node] == LATCH:
                items[2] = node
            self.fanin[twin] = items
            self.slot[twin] = self.slot[node]
        for captured, clock in self.capture_clock.items():
            self.fanin[captured][1] = self.twin.get(clock, clock)
        for node in latch_enables:
            for item in (node, self.twin.get(node, node)):
                if self.obs[item] < 0:
                    self.obs[item] = OBS_SRAM
        # So is the value that a latch would take, a clock gate's enable too
        for node in range(len(self.op)):
            if self.op[node] == LATCH and node not in self.twin.values():
                data = self.fanin[node][0]
                if self.obs[data] < 0:
                    self.obs[data] = OBS_SRAM
        if sram_clocks:
            high = self.new(CONST1)
            low = self.new(CONST0)
            for node in sram_clocks:
                edge = self.new(CAPTURE, [node, self.twin.get(node, node), high, low])
                self.obs[edge] = OBS_SRAM
