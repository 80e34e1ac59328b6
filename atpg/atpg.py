#!/usr/bin/env python3
# Stuck-at test generator

import argparse
import glob
import multiprocessing
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine as engine_module  # noqa: E402
import liberty  # noqa: E402
import model as model_module  # noqa: E402
import netlist as netlist_module  # noqa: E402
import output  # noqa: E402

X = 2
PROCEDURES = ('capture_det', 'capture_sys', 'capture_reset')
RESET_CHOICES = ((0, 1), (1, 0), (0, 0))
WORD = 64

# Slot modes of the CNF: free, 0, 1, X
FREE, ZERO, ONE, UNKNOWN = 0, 1, 2, 3


def log(text):
    print('atpg: %s' % text, flush=True)


class Pattern:
    __slots__ = ('values', 'procedure', 'resets', 'unload', 'po', 'origin')

    def __init__(self, values, procedure, resets):
        self.values = values
        self.procedure = procedure
        self.resets = resets
        self.unload = None
        self.po = None
        self.origin = ''


class Generator:
    def __init__(self, arguments):
        self.arguments = arguments
        self.seed = arguments.seed
        self.threads = arguments.threads
        self.started = time.time()

    # Model and structural classes
    def load(self):
        arguments = self.arguments
        log('reading %s' % arguments.liberty)
        cells = liberty.read_liberty(arguments.liberty)
        for path in sorted(glob.glob(os.path.join(arguments.sram_lib, '*_TT_1p8V_25C.lib'))):
            cells.update(liberty.read_liberty(path))
        log('reading %s' % arguments.netlist)
        netlist = netlist_module.read_netlist(arguments.netlist)
        self.model = model_module.Model(netlist, cells)
        model = self.model
        cells_in_chains = sum(len(chain.cells) for chain in model.chains)
        log('%d instances, %d nodes, %d faults, %d scan cells in %d chains' % (
            len(netlist.instances), len(model.op), len(model.faults), cells_in_chains, len(model.chains)))
        library = engine_module.build(arguments.build)
        self.engine = engine_module.Engine(library, model)
        log('engine built, %d levels' % self.engine.levels)

        self.slot_kind = np.array([kind for kind, name in model.slots])
        self.state_slots = [model.slot_of[('state', name)] for chain in model.chains for name in chain.cells]
        self.pi_slots = [i for i, (kind, name) in enumerate(model.slots) if kind == 'pi']
        self.reset_slots = [model.slot_of[('reset', name)] for name in model_module.RESET_PORTS]
        self.clock_slots = [model.slot_of[('clock_high', name)] for name in model_module.CLOCK_PORTS]
        self.scan_in_slots = [model.slot_of[('scan_in', 'scan_in[%d]' % c)] for c in range(len(model.chains))]
        self.lmax = max(len(chain.cells) for chain in model.chains)
        self.flop_nodes = np.array([model.scan_cells[name][1] for chain in model.chains for name in chain.cells],
                                   dtype=np.int64)
        links = np.full(len(model.slots), -1, dtype=np.int32)
        for c, chain in enumerate(model.chains):
            if chain.cells:
                first = model.slot_of[('state', chain.cells[0])]
                links[self.scan_in_slots[c]] = first * 2 + chain.invert_in[0]
        self.engine.links(links)
        self.po_nodes = np.array([node for bit, node in model.output_ports if not bit.startswith('scan_out[')],
                                 dtype=np.int64)

    def classify_structure(self):
        model = self.model
        faults = model.faults
        count = len(faults)
        self.fault_class = [None] * count

        # Nodes that reach an observation point
        observed = np.zeros(len(model.op), dtype=bool)
        roots = [i for i, kind in enumerate(model.obs) if kind >= 0]
        reach = self.engine.closure(roots, [])
        observed[reach] = True

        constant = {}
        for node, op in enumerate(model.op):
            if op == model_module.CONST0:
                constant[node] = 0
            elif op == model_module.CONST1:
                constant[node] = 1
        for index, fault in enumerate(faults):
            node = fault.node
            value = constant.get(node)
            if value is None and model.op[node] == model_module.BUF and fault.kind == 'input':
                value = constant.get(model.fanin[node][0])
            if value is not None and value == fault.stuck:
                self.fault_class[index] = 'TI'
            elif not observed[node] and (fault.twin < 0 or not observed[fault.twin]):
                self.fault_class[index] = 'UU'

        # Collapse equivalent faults within a cell
        parent = list(range(count))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        by_cell = {}
        for index, fault in enumerate(faults):
            if fault.cell is not None:
                by_cell.setdefault(fault.cell.name, []).append(index)
        parsed = {}
        for name, members in by_cell.items():
            instance = faults[members[0]].cell
            cell = model.cells[instance.master]
            if model.kinds[name] != 'comb' or len(cell.outputs) != 1 or not cell.inputs:
                continue
            output_pin = cell.outputs[0]
            function = parsed.get(instance.master)
            if function is None:
                function = parsed[instance.master] = liberty.parse_function(cell.functions[output_pin])
            index_of = dict(((faults[i].pin, faults[i].stuck), i) for i in members)
            for pin in cell.inputs:
                for stuck in (0, 1):
                    forced = liberty.evaluate(function, {pin: stuck})
                    if forced is None:
                        continue
                    a, b = find(index_of[(pin, stuck)]), find(index_of[(output_pin, forced)])
                    if a != b:
                        parent[max(a, b)] = min(a, b)
        groups = {}
        for index in range(count):
            groups.setdefault(find(index), []).append(index)
        self.representative = [0] * count
        self.members = {}
        for root, members in groups.items():
            choice = next((i for i in members if self.fault_class[i] is None), members[0])
            for i in members:
                self.representative[i] = choice
            self.members[choice] = members
        self.targets = sorted(self.members)
        self.open = set(i for i in self.targets if self.fault_class[i] is None)
        self.detected_by = {}
        log('%d faults, %d collapsed, %d TI, %d UU' % (
            count, len(self.targets), self.fault_class.count('TI'), self.fault_class.count('UU')))

    # Chain test
    def chain_test(self):
        model = self.model
        engine = self.engine
        chains = model.chains
        lmax = self.lmax
        nchains = len(chains)
        vectors = 2 * (lmax + 1)
        scan_in = np.full((vectors, nchains), X, dtype=np.int8)
        pulse = np.zeros(vectors, dtype=np.int8)
        compare = np.zeros(vectors, dtype=np.int8)
        expected = np.full((vectors, nchains), X, dtype=np.int8)
        load = [int(c) for c in ('0011' * (lmax // 4 + 1))[:lmax]]

        # Time 0 and the first load, then the second load with the compare
        scan_in[0, :] = 0
        for k in range(lmax):
            scan_in[1 + k, :] = load[k]
            pulse[1 + k] = 1
        scan_in[lmax + 1, :] = load[lmax - 1]
        first_load = output.load_strings(self, self.first_block[0])
        for k in range(lmax):
            pulse[lmax + 2 + k] = 1
            compare[lmax + 2 + k] = 1
            for c in range(nchains):
                scan_in[lmax + 2 + k, c] = int(first_load[c][k])
        for c, chain in enumerate(chains):
            length = len(chain.cells)
            for k in range(length):
                expected[lmax + 2 + k, c] = load[lmax - length + k] ^ chain.inversions
        self.chain_load = load
        self.chain_unload = expected[lmax + 2:, :]

        base_one = np.zeros(len(model.slots), dtype=np.uint64)
        base_zero = np.zeros(len(model.slots), dtype=np.uint64)
        ones = np.uint64(0xFFFFFFFFFFFFFFFF)
        for i, (kind, name) in enumerate(model.slots):
            if kind in ('scan_en', 'scan_mode', 'reset'):
                base_one[i] = ones
            elif kind in ('pi', 'clock_low'):
                base_zero[i] = ones
        roots = list(self.flop_nodes)
        roots += [node for bit, node in model.output_ports if bit.startswith('scan_out[')]
        roots += [node for slot, node in model.states]
        blocked = []
        gate_sce = []
        flop_sce = []
        for instance in model.netlist.instances:
            kind = model.kinds.get(instance.name)
            if kind == 'flop' and instance.name in model.scan_cells:
                blocked.append(self.pin_node(instance.name, 'D'))
                flop_sce.append(self.pin_node(instance.name, 'SCE'))
            elif kind == 'gate':
                blocked.append(self.pin_node(instance.name, 'GATE'))
                gate_sce.append(self.pin_node(instance.name, 'SCE'))
        gated = []
        for instance in model.netlist.instances:
            kind = model.kinds.get(instance.name)
            if kind == 'flop' and instance.name in model.scan_cells:
                gated.append((self.pin_node(instance.name, 'D'), self.pin_node(instance.name, 'SCE')))
            elif kind == 'gate':
                gated.append((self.pin_node(instance.name, 'GATE'), self.pin_node(instance.name, 'SCE')))
        shift_list = engine.closure(roots, blocked)
        full_list = engine.closure(roots, [])
        scan_out_nodes = [model.port_obs['scan_out[%d]' % c] for c in range(nchains)]

        # Good machine
        failed, record = engine.chain_sim(full_list, base_one, base_zero, model.states, self.scan_in_slots,
                                          scan_out_nodes, scan_in, pulse, compare, expected, [], 1)
        known = expected[lmax + 2:] != X
        broken = [c for c in range(nchains) if np.any((record[lmax + 2:, c] != expected[lmax + 2:, c]) & known[:, c])]
        if broken:
            raise SystemExit('atpg: the good machine fails the chain test on chains %s' % broken)
        log('chain test: good machine shifts %d chains of up to %d cells' % (nchains, lmax))

        # A fault that holds a node at the value it keeps through the whole
        # chain test cannot fail it
        steady = engine.steady.copy()

        def effective(index):
            fault = model.faults[index]
            return any(site >= 0 and steady[site] != fault.stuck for site in (fault.node, fault.twin))

        # Candidates on the shift path
        in_shift = np.zeros(len(model.op), dtype=bool)
        in_shift[shift_list] = True
        candidates = [i for i in sorted(self.open)
                      if (in_shift[model.faults[i].node] or (model.faults[i].twin >= 0 and in_shift[model.faults[i].twin]))
                      and effective(i)]
        started = time.time()
        failed, _ = engine.chain_sim(shift_list, base_one, base_zero, model.states, self.scan_in_slots, scan_out_nodes,
                                     scan_in, pulse, compare, expected, candidates, self.threads)
        first_unknown = engine.unknown.copy()
        first = [i for i, f in zip(candidates, failed) if f >= 0]
        for i in first:
            self.mark(i, 'DI', 'chain')
        log('chain test: %d of %d shift path faults fail, %.1f s' % (len(first), len(candidates), time.time() - started))

        # Faults that can turn a scan enable low need the functional logic too
        sce_cone = np.zeros(len(model.op), dtype=bool)
        sce_cone[engine.closure(flop_sce + gate_sce, [])] = True
        second = [i for i in sorted(self.open)
                  if sce_cone[model.faults[i].node] and in_shift[model.faults[i].node] and effective(i)]
        started = time.time()
        failed, _ = engine.chain_sim(full_list, base_one, base_zero, model.states, self.scan_in_slots, scan_out_nodes,
                                     scan_in, pulse, compare, expected, second, self.threads, gated)
        more = [i for i, f in zip(second, failed) if f >= 0]
        for i in more:
            self.mark(i, 'DI', 'chain')
        log('chain test: %d more fail with the functional logic, of %d, %.1f s' % (
            len(more), len(second), time.time() - started))
        functional = set(second)
        blurred = set(i for i, u in zip(candidates, first_unknown) if u >= 0 and i not in functional)
        blurred |= set(i for i, u in zip(second, engine.unknown) if u >= 0)
        blurred = sorted(blurred & self.open)

        # A strobe left unknown counts only where an element that is never
        # clocked or reset holds it: such an element keeps one constant, so
        # the fault must fail with it at 0 and with it at 1. Every state
        # element starts at the constant in these runs, and the ones that
        # are clocked are overwritten by the first load.
        started = time.time()
        verdict = {}
        for constant in (0, 1):
            variant_one = base_one.copy()
            variant_zero = base_zero.copy()
            for i, (kind, name) in enumerate(model.slots):
                if kind in ('state', 'latch', 'gate'):
                    variant_one[i] = ones if constant else 0
                    variant_zero[i] = 0 if constant else ones
            for eval_list, group in ((shift_list, [i for i in blurred if i not in functional]),
                                     (full_list, [i for i in blurred if i in functional])):
                if not group:
                    continue
                failed, _ = engine.chain_sim(eval_list, variant_one, variant_zero, model.states, self.scan_in_slots,
                                             scan_out_nodes, scan_in, pulse, compare, expected, group, self.threads,
                                             gated)
                for i, f in zip(group, failed):
                    verdict[i] = verdict.get(i, True) and f >= 0
        held = [i for i in blurred if verdict.get(i)]
        for i in held:
            self.mark(i, 'DI', 'chain')

        # The other faults that leave unknown strobes may corrupt every load,
        # so a capture pattern that seems to detect one is not counted
        unsure = [i for i in blurred if not verdict.get(i) and i in self.open]
        self.unsure = set(unsure)
        log('chain test: %d more fail with a never-clocked element at either constant, of %d, %.1f s, %d left unsure'
            % (len(held), len(blurred), time.time() - started, len(unsure)))

    def sram_only(self):
        """Nodes whose fan-out reaches SRAM input pins and no other observation point."""
        model = self.model
        roots = [i for i, kind in enumerate(model.obs) if kind >= 0 and kind != model_module.OBS_SRAM]
        elsewhere = np.zeros(len(model.op), dtype=bool)
        elsewhere[self.engine.closure(roots, [])] = True
        sram = np.zeros(len(model.op), dtype=bool)
        sram[self.engine.closure([i for i, kind in enumerate(model.obs) if kind == model_module.OBS_SRAM], [])] = True
        return sram & ~elsewhere

    def pin_node(self, instance, pin):
        for index in self.cell_faults.get(instance, []):
            if self.model.faults[index].pin == pin:
                return self.model.faults[index].node
        raise KeyError('%s/%s' % (instance, pin))

    def mark(self, index, fault_class, pattern):
        self.fault_class[index] = fault_class
        self.detected_by[index] = pattern
        self.open.discard(index)

    # Frame patterns
    def source_words(self, patterns):
        model = self.model
        slots = len(model.slots)
        values = np.full((WORD, slots), X, dtype=np.int8)
        for b, pattern in enumerate(patterns):
            values[b] = pattern.values
        shifts = np.arange(WORD, dtype=np.uint64)[:, None]
        one = np.bitwise_or.reduce((values == 1).astype(np.uint64) << shifts, axis=0)
        zero = np.bitwise_or.reduce((values == 0).astype(np.uint64) << shifts, axis=0)
        po_mask = 0
        for b, pattern in enumerate(patterns):
            if pattern.procedure != 'capture_reset':
                po_mask |= 1 << b
        live = (1 << len(patterns)) - 1
        return np.ascontiguousarray(one), np.ascontiguousarray(zero), po_mask, live

    def complete(self, values, procedure, resets):
        """Fixed slots of a capture pattern."""
        model = self.model
        kind = self.slot_kind
        values[kind == 'scan_en'] = 0
        values[kind == 'scan_mode'] = 1
        values[kind == 'clock_low'] = 0
        for slot_kind in ('latch', 'gate', 'sram', 'nonscan'):
            values[kind == slot_kind] = X
        values[self.clock_slots[0]] = 1 if procedure == 'capture_det' else 0
        values[self.clock_slots[1]] = 1 if procedure == 'capture_sys' else 0
        if procedure == 'capture_reset':
            values[self.reset_slots[0]], values[self.reset_slots[1]] = resets
        else:
            values[self.reset_slots[0]] = values[self.reset_slots[1]] = 1
        # scan_in keeps the last load character, the value of position 1
        for c, chain in enumerate(model.chains):
            first = values[self.state_slots_of_chain[c][0]]
            values[self.scan_in_slots[c]] = first ^ chain.invert_in[0] if first != X else X
        return values

    def simulate(self, patterns, keep_first=False):
        """Fault-simulate up to 64 patterns against the open faults. Returns
        the patterns kept, in order, each with its first detections."""
        one, zero, po_mask, live = self.source_words(patterns)
        good_one, good_zero = self.engine.good(one, zero)
        faults = np.array(sorted(self.open), dtype=np.int32)
        detect = self.engine.fault_sim(one, zero, good_one, good_zero, po_mask, live, faults, self.threads)
        first = {}
        for index, mask in zip(faults.tolist(), detect.tolist()):
            if mask:
                bit = (mask & -mask).bit_length() - 1
                first.setdefault(bit, []).append(index)
        kept = []
        if keep_first:
            first.setdefault(0, [])
        for b in sorted(first):
            pattern = patterns[b]
            bits = np.uint64(1) << np.uint64(b)
            flop_one = (good_one[self.flop_nodes] & bits) != 0
            flop_zero = (good_zero[self.flop_nodes] & bits) != 0
            pattern.unload = np.where(flop_one, 1, np.where(flop_zero, 0, X)).astype(np.int8)
            if pattern.procedure != 'capture_reset':
                po_one = (good_one[self.po_nodes] & bits) != 0
                po_zero = (good_zero[self.po_nodes] & bits) != 0
                pattern.po = np.where(po_one, 1, np.where(po_zero, 0, X)).astype(np.int8)
            index = len(self.patterns)
            self.patterns.append(pattern)
            for fault in first[b]:
                if fault in self.unsure:
                    self.fault_class[fault] = 'AB'
                    self.proof_note[fault] = 'the chain test leaves unknown strobes'
                    self.open.discard(fault)
                else:
                    self.mark(fault, 'DT', index)
            kept.append((pattern, first[b]))
        return kept

    def random_block(self, procedure, choice):
        patterns = []
        for b in range(WORD):
            values = self.rng.integers(0, 2, size=len(self.model.slots), dtype=np.int8)
            pattern = Pattern(self.complete(values, procedure, choice), procedure, choice)
            pattern.origin = 'random'
            patterns.append(pattern)
        return patterns

    def random_phase(self):
        block = 0
        total = len(self.open)
        resets = 0
        active = list(PROCEDURES)
        turn = 0

        # Each procedure gets blocks in turn until one of its blocks finds
        # fewer than the stop count
        while self.open and active and block < self.arguments.random_blocks:
            procedure = active[turn % len(active)]
            choice = (0, 0)
            if procedure == 'capture_reset':
                choice = RESET_CHOICES[resets % 3]
                resets += 1
            patterns = self.first_block if block == 0 else self.random_block(procedure, choice)
            before = len(self.open)
            kept = self.simulate(patterns, block == 0)
            found = before - len(self.open)
            block += 1
            log('random block %d (%s): %d faults detected, %d patterns kept, %d open' % (
                block, procedure, found, len(kept), len(self.open)))
            if found < self.arguments.random_stop and (procedure != 'capture_reset' or resets >= 3):
                active.remove(procedure)
            else:
                turn += 1
        log('random patterns: %d kept, %d of %d faults open' % (len(self.patterns), len(self.open), total))

    # Solver
    def slot_modes(self, lifted):
        modes = np.zeros(len(self.model.slots), dtype=np.int8)
        for i, kind in enumerate(self.slot_kind):
            if kind == 'scan_en':
                modes[i] = ZERO
            elif kind == 'scan_mode':
                modes[i] = FREE if lifted else ONE
            elif kind == 'clock_low':
                modes[i] = ZERO
            elif kind in ('latch', 'gate', 'nonscan', 'scan_in'):
                modes[i] = UNKNOWN
            elif kind == 'sram':
                modes[i] = FREE if lifted else UNKNOWN
            else:
                modes[i] = FREE
        return modes

    def solve_phase(self):
        global WORKER
        WORKER = self
        self.frame_modes = self.slot_modes(False)
        self.lifted_modes = self.slot_modes(True)
        self.frame_static = self.engine.static(self.frame_modes)
        self.lifted_static = self.engine.static(self.lifted_modes)
        started = time.time()
        order = [i for i in self.targets if i in self.open]
        context = multiprocessing.get_context('fork')
        batch_size = self.arguments.batch
        done = 0
        self.solver_stats = {'targets': 0, 'unconfirmed': 0}
        pool = ProcessPoolExecutor(self.threads, mp_context=context)
        position = 0
        while position < len(order):
            batch = []
            while position < len(order) and len(batch) < batch_size:
                if order[position] in self.open:
                    batch.append(order[position])
                position += 1
            if not batch:
                break
            groups = [batch[k::self.threads] for k in range(self.threads)]
            groups = [group for group in groups if group]
            pool, results = self.solve_batch(pool, context, groups)
            self.apply(groups, results)
            done += len(batch)
            log('solver: %d of %d targets, %d patterns, %d open, %.0f s' % (
                done, len(order), len(self.patterns), len(self.open), time.time() - started))
        pool.shutdown()

    def solve_batch(self, pool, context, groups):
        # A worker that dies takes its group with it, and a plain process pool
        # then waits for it forever. The batch runs again on new workers, and
        # since a group's result depends only on the group, the patterns stay
        # the same.
        for attempt in range(1, 4):
            try:
                return pool, list(pool.map(solve_group, groups))
            except BrokenProcessPool:
                log('solver: a worker died, attempt %d of 3; the batch runs again on new workers' % attempt)
                pool.shutdown(wait=True)
                pool = ProcessPoolExecutor(self.threads, mp_context=context)
        raise SystemExit('atpg: solver workers died on one batch three times')

    def apply(self, groups, results):
        model = self.model
        cubes = []
        for group, (group_cubes, verdicts) in zip(groups, results):
            for target in group:
                verdict = verdicts[target]
                if verdict[0] == 'RE' and target in self.unsure:
                    # A fault that leaves unknown strobes in the chain test
                    # changes the shift, so no proof on the capture frames
                    # makes it redundant
                    verdict = ('AU', 'the chain test leaves unknown strobes, and no capture pattern exists')
                if verdict[0] in ('RE', 'AU') and target in self.open:
                    self.fault_class[target] = verdict[0]
                    self.open.discard(target)
                    self.proof_note[target] = verdict[1]
                elif verdict[0] == 'AB':
                    # Stays open, since a later pattern may still detect it
                    self.proof_note[target] = verdict[1]
            for cube, targets in group_cubes:
                cubes.append((cube, targets))
        patterns = []
        for cube, targets in cubes:
            rng = np.random.default_rng([self.seed, 7, self.fill_serial])
            self.fill_serial += 1
            values = rng.integers(0, 2, size=len(model.slots), dtype=np.int8)
            for slot, value in cube.items():
                values[slot] = value
            det = cube.get(self.clock_slots[0], 0) == 1
            sys_ = cube.get(self.clock_slots[1], 0) == 1
            if det:
                procedure, resets = 'capture_det', (1, 1)
            elif sys_:
                procedure, resets = 'capture_sys', (1, 1)
            else:
                procedure = 'capture_reset'
                first = cube.get(self.reset_slots[0])
                second = cube.get(self.reset_slots[1])
                choices = [choice for choice in RESET_CHOICES
                           if (first is None or choice[0] == first) and (second is None or choice[1] == second)]
                resets = choices[int(rng.integers(0, len(choices)))]
            pattern = Pattern(self.complete(values, procedure, resets), procedure, resets)
            pattern.origin = 'solver'
            patterns.append((pattern, targets))
        for start in range(0, len(patterns), WORD):
            chunk = patterns[start:start + WORD]
            self.simulate([pattern for pattern, targets in chunk])
            for pattern, targets in chunk:
                self.solver_stats['targets'] += len(targets)
        for cube, targets in cubes:
            for target in targets:
                if target in self.open:
                    self.solver_stats['unconfirmed'] += 1
                    self.proof_note[target] = 'solver pattern not confirmed by simulation'

    def run(self):
        self.load()
        self.cell_faults = {}
        for index, fault in enumerate(self.model.faults):
            if fault.cell is not None:
                self.cell_faults.setdefault(fault.cell.name, []).append(index)
        self.state_slots_of_chain = [[self.model.slot_of[('state', name)] for name in chain.cells]
                                     for chain in self.model.chains]
        self.classify_structure()
        self.proof_note = {}
        self.unsure = set()
        self.patterns = []
        self.fill_serial = 0

        # The first random pattern is loaded by the chain test
        self.rng = np.random.default_rng(self.seed)
        self.first_block = self.random_block(PROCEDURES[0], (0, 0))
        self.chain_test()
        self.random_phase()
        self.solver_stats = {}
        if not self.arguments.skip_solver:
            self.solve_phase()
        for index in sorted(self.open):
            self.fault_class[index] = 'AB'
            self.proof_note.setdefault(index, 'not targeted')
        self.open.clear()
        output.write_all(self)


WORKER = None


def solve_group(targets):
    """Solve a group of targets in order, merging each into the open cube."""
    from pysat.solvers import Solver

    generator = WORKER
    engine = generator.engine
    budget = generator.arguments.conflicts
    limit = generator.arguments.observe_limit
    clock_slots = generator.clock_slots
    reset_slots = generator.reset_slots
    open_cubes = []
    cubes = []
    verdicts = {}

    def constraints(solver, variables):
        det = variables.get(clock_slots[0])
        sys_ = variables.get(clock_slots[1])
        first = variables.get(reset_slots[0])
        second = variables.get(reset_slots[1])
        if det and sys_:
            solver.add_clause([-det, -sys_])
        for clock in (det, sys_):
            for reset in (first, second):
                if clock and reset:
                    solver.add_clause([-clock, reset])
        if first and second:
            solver.add_clause([item for item in (det, sys_) if item] + [-first, -second])

    def load(literals, variables, detect=True):
        solver = Solver(name='g4')
        clause = []
        for literal in literals.tolist():
            if literal == 0:
                solver.add_clause(clause)
                clause = []
            else:
                clause.append(literal)
        constraints(solver, variables)
        solver.add_clause([engine.detect if detect else -engine.detect])
        return solver

    def run(solver, assumptions):
        solver.conf_budget(budget)
        result = solver.solve_limited(assumptions=assumptions)
        return result, solver.get_model() if result else None

    def solve(literals, variables, assumptions):
        solver = load(literals, variables)
        result, model = run(solver, assumptions)
        solver.delete()
        return result, model

    def cube_of(model, variables, literals):
        """The inputs of a solution that imply detection on their own."""
        assignment = set(literal for literal in model if literal > 0)
        cube = dict((slot, 1 if variable in assignment else 0) for slot, variable in variables.items())
        assumptions = [variables[slot] if value else -variables[slot] for slot, value in cube.items()]
        solver = load(literals, variables, detect=False)
        result = solver.solve(assumptions=assumptions)
        core = set(solver.get_core() or []) if result is False else None
        solver.delete()
        if core is None:
            return cube
        needed = set(slot for slot in clock_slots + reset_slots if slot in cube)
        needed.update(slot for slot, variable in variables.items()
                      if variable in core or -variable in core)
        return dict((slot, value) for slot, value in cube.items() if slot in needed)

    def prove(target, modes, static, observe_sram):
        """Solve with the nearest observation points first, then with all."""
        status, literals, variables = engine.cnf(target, modes, static, observe_sram, limit)
        if literals is None and status == -1:
            status, literals, variables = engine.cnf(target, modes, static, observe_sram, 0)
        if literals is None:
            return False, None, None, None
        if len(literals) > generator.arguments.max_literals:
            return None, None, None, None
        result, model = solve(literals, variables, [])
        if result is False and status == -1:
            status, literals, variables = engine.cnf(target, modes, static, observe_sram, 0)
            if literals is None:
                return False, None, None, None
            if len(literals) > generator.arguments.max_literals:
                return None, None, None, None
            result, model = solve(literals, variables, [])
        return result, model, variables, literals

    def solve_target(target):
        # Merge into the first open cube that allows it
        status, literals, variables = engine.cnf(target, generator.frame_modes, generator.frame_static, 0, limit)
        if literals is not None and len(literals) <= generator.arguments.max_literals:
            solver = load(literals, variables)
            try:
                for cube, members in open_cubes:
                    assumptions = [variables[slot] if value else -variables[slot]
                                   for slot, value in cube.items() if slot in variables]
                    result, model = run(solver, assumptions)
                    if result:
                        cube.update(cube_of(model, variables, literals))
                        members.append(target)
                        return
                result, model = run(solver, [])
                if result:
                    if len(open_cubes) >= generator.arguments.open_cubes:
                        cubes.append(open_cubes.pop(0))
                    open_cubes.append((cube_of(model, variables, literals), [target]))
                    return
                if result is None:
                    verdicts[target] = ('AB', 'solver limit in the capture frame')
                    return
            finally:
                solver.delete()
            if status != -1:
                result = False
            else:
                result, model, variables, literals = prove(target, generator.frame_modes, generator.frame_static, 0)
        else:
            result, model, variables, literals = prove(target, generator.frame_modes, generator.frame_static, 0)
        if result:
            if len(open_cubes) >= generator.arguments.open_cubes:
                cubes.append(open_cubes.pop(0))
            open_cubes.append((cube_of(model, variables, literals), [target]))
            return
        if result is None:
            verdicts[target] = ('AB', 'solver limit in the capture frame')
            return

        # No pattern in the capture frame: try with the protocol lifted
        result, model, variables, literals = prove(target, generator.lifted_modes, generator.lifted_static, 1)
        if result:
            verdicts[target] = ('AU', 'detectable only with the protocol lifted')
        elif result is None:
            verdicts[target] = ('AB', 'solver limit with the protocol lifted')
        else:
            verdicts[target] = ('RE', 'no pattern even with the protocol lifted')

    for target in targets:
        started = time.time()
        solve_target(target)
        spent = time.time() - started
        if spent > generator.arguments.slow:
            fault = generator.model.faults[target]
            log('solver: %s/%s stuck-at-%d took %.1f s, %s' % (fault.site, fault.pin, fault.stuck, spent,
                                                                verdicts.get(target, ('SAT',))[0]))
    cubes.extend(open_cubes)
    for cube, members in cubes:
        for target in members:
            verdicts[target] = ('SAT', '')
    return cubes, verdicts


def main():
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    parser = argparse.ArgumentParser(description='Stuck-at patterns for a full-scan netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', default=os.path.join(
        pdk, 'sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib'))
    parser.add_argument('--sram-lib', default=os.path.join(pdk, 'sky130A/libs.ref/sky130_sram_macros/lib'))
    parser.add_argument('--build', help='folder for the compiled engine (default OUT/build)')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--conflicts', type=int, default=10000, help='solver conflict budget per call')
    parser.add_argument('--batch', type=int, default=1024, help='solver targets per batch')
    parser.add_argument('--observe-limit', type=int, default=16,
                        help='nearest observation points in a first solver try')
    parser.add_argument('--random-blocks', type=int, default=300)
    parser.add_argument('--max-literals', type=int, default=3000000,
                        help='largest CNF handed to the solver; a larger one counts as aborted')
    parser.add_argument('--open-cubes', type=int, default=64, help='test cubes a solver group keeps open for merging')
    parser.add_argument('--slow', type=float, default=5.0, help='report solver targets that take longer (s)')
    parser.add_argument('--skip-solver', action='store_true', help='random patterns only')
    parser.add_argument('--random-stop', type=int, default=1000,
                        help='fewest faults a random block must detect to keep its procedure going')
    arguments = parser.parse_args()
    if arguments.build is None:
        arguments.build = os.path.join(arguments.out, 'build')
    os.makedirs(arguments.out, exist_ok=True)
    Generator(arguments).run()


if __name__ == '__main__':
    main()
