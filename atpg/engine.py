# Interface to the compiled engine

import ctypes
import hashlib
import os
import subprocess

import numpy as np

SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'src', 'engine.cpp')
FLAGS = ['-O2', '-std=c++17', '-shared', '-fPIC', '-pthread']

int_pointer = np.ctypeslib.ndpointer(dtype=np.int32, flags='C_CONTIGUOUS')
byte_pointer = np.ctypeslib.ndpointer(dtype=np.int8, flags='C_CONTIGUOUS')
word_pointer = np.ctypeslib.ndpointer(dtype=np.uint64, flags='C_CONTIGUOUS')


def build(folder):
    """Compile the engine into folder unless an up-to-date copy is there."""
    with open(SOURCE, 'rb') as handle:
        digest = hashlib.sha256(handle.read() + ' '.join(FLAGS).encode()).hexdigest()[:16]
    os.makedirs(folder, exist_ok=True)
    library = os.path.join(folder, 'engine_%s.so' % digest)
    if not os.path.exists(library):
        partial = library + '.%d' % os.getpid()
        subprocess.run(['g++'] + FLAGS + ['-o', partial, SOURCE], check=True)
        os.replace(partial, library)
    return library


class Engine:
    def __init__(self, library, model):
        self.lib = ctypes.CDLL(library)
        lib = self.lib
        lib.engine_load.restype = ctypes.c_int
        lib.engine_load.argtypes = [ctypes.c_int, ctypes.c_int, byte_pointer, int_pointer, int_pointer, int_pointer,
                                    int_pointer, ctypes.c_int, int_pointer, int_pointer, byte_pointer, ctypes.c_int,
                                    ctypes.c_int]
        lib.engine_good.argtypes = [word_pointer, word_pointer, word_pointer, word_pointer]
        lib.engine_fault_sim.argtypes = [word_pointer, word_pointer, word_pointer, word_pointer, ctypes.c_uint64,
                                         ctypes.c_uint64, ctypes.c_int, int_pointer, word_pointer, ctypes.c_int]
        lib.engine_closure.restype = ctypes.c_int
        lib.engine_closure.argtypes = [ctypes.c_int, int_pointer, ctypes.c_int, int_pointer, int_pointer]
        lib.engine_chain_sim.argtypes = [ctypes.c_int, int_pointer, word_pointer, word_pointer, ctypes.c_int,
                                         int_pointer, int_pointer, ctypes.c_int, int_pointer, int_pointer,
                                         ctypes.c_int, byte_pointer, byte_pointer, byte_pointer, byte_pointer,
                                         ctypes.c_int, int_pointer, int_pointer, int_pointer, byte_pointer,
                                         byte_pointer, ctypes.c_int, int_pointer, int_pointer, ctypes.c_int]
        lib.engine_links.argtypes = [int_pointer]
        lib.engine_cnf.restype = ctypes.c_int
        lib.engine_static.argtypes = [byte_pointer, byte_pointer]
        lib.engine_cnf.argtypes = [ctypes.c_int, byte_pointer, byte_pointer, ctypes.c_int, ctypes.c_int,
                                   ctypes.POINTER(ctypes.c_int), ctypes.POINTER(ctypes.c_int),
                                   ctypes.POINTER(ctypes.c_int)]
        lib.engine_cnf_fetch.argtypes = [int_pointer, int_pointer, int_pointer]
        lib.engine_cnf_literals.restype = ctypes.c_int
        lib.engine_cnf_detect.restype = ctypes.c_int
        lib.engine_levels.argtypes = [int_pointer]
        lib.engine_cnf_observed.restype = ctypes.c_int
        lib.engine_cnf_observed.argtypes = [int_pointer, int_pointer]
        lib.engine_support.restype = ctypes.c_int
        lib.engine_support.argtypes = [ctypes.c_int, int_pointer]

        self.nodes = len(model.op)
        self.slots = len(model.slots)
        op = np.array(model.op, dtype=np.int8)
        start = np.zeros(self.nodes + 1, dtype=np.int32)
        start[1:] = np.cumsum([len(items) for items in model.fanin])
        fanin = np.array([item for items in model.fanin for item in items], dtype=np.int32)
        slot = np.array(model.slot, dtype=np.int32)
        obs = np.array(model.obs, dtype=np.int32)
        fault_node = np.array([fault.node for fault in model.faults], dtype=np.int32)
        fault_twin = np.array([fault.twin for fault in model.faults], dtype=np.int32)
        fault_stuck = np.array([fault.stuck for fault in model.faults], dtype=np.int8)
        clock_det = model.slot[model.clock_high['clk_det']] if 'clk_det' in model.clock_high else -1
        clock_sys = model.slot[model.clock_high['clk_sys']] if 'clk_sys' in model.clock_high else -1
        self.levels = lib.engine_load(self.nodes, self.slots, op, start, fanin, slot, obs, len(model.faults),
                                      fault_node, fault_twin, fault_stuck, clock_det, clock_sys)
        if self.levels < 0:
            raise ValueError('the netlist has a combinational loop')

    def good(self, one, zero):
        value_one = np.zeros(self.nodes, dtype=np.uint64)
        value_zero = np.zeros(self.nodes, dtype=np.uint64)
        self.lib.engine_good(one, zero, value_one, value_zero)
        return value_one, value_zero

    def fault_sim(self, one, zero, good_one, good_zero, po_mask, flop_mask, faults, threads):
        faults = np.ascontiguousarray(faults, dtype=np.int32)
        detect = np.zeros(len(faults), dtype=np.uint64)
        if len(faults):
            self.lib.engine_fault_sim(one, zero, good_one, good_zero, po_mask, flop_mask, len(faults), faults, detect,
                                      threads)
        return detect

    def closure(self, roots, blocked):
        roots = np.ascontiguousarray(roots, dtype=np.int32)
        blocked = np.ascontiguousarray(blocked, dtype=np.int32)
        out = np.zeros(self.nodes, dtype=np.int32)
        count = self.lib.engine_closure(len(roots), roots, len(blocked), blocked, out)
        return out[:count].copy()

    def chain_sim(self, eval_list, base_one, base_zero, states, scan_in_slots, scan_out_nodes, scan_in, pulse,
                  compare, expected, faults, threads, gated=()):
        state_slot = np.array([slot for slot, node in states], dtype=np.int32)
        state_node = np.array([node for slot, node in states], dtype=np.int32)
        faults = np.ascontiguousarray(faults, dtype=np.int32)
        failed = np.full(max(1, len(faults)), -1, dtype=np.int32)
        unknown = np.full(max(1, len(faults)), -1, dtype=np.int32)
        record = np.full(scan_in.shape, 2, dtype=np.int8)
        steady = np.full(self.nodes, 3, dtype=np.int8)
        self.lib.engine_chain_sim(len(eval_list), np.ascontiguousarray(eval_list, dtype=np.int32), base_one,
                                  base_zero, len(states), state_slot, state_node, len(scan_in_slots),
                                  np.array(scan_in_slots, dtype=np.int32), np.array(scan_out_nodes, dtype=np.int32),
                                  scan_in.shape[0], np.ascontiguousarray(scan_in.ravel()), pulse, compare,
                                  np.ascontiguousarray(expected.ravel()), len(faults), faults, failed, unknown,
                                  record.ravel(), steady, len(gated),
                                  np.array([pair[0] for pair in gated], dtype=np.int32),
                                  np.array([pair[1] for pair in gated], dtype=np.int32), threads)
        self.steady = steady
        self.unknown = unknown[:len(faults)]
        return failed[:len(faults)], record

    def links(self, links):
        self.link_array = np.ascontiguousarray(links, dtype=np.int32)
        self.lib.engine_links(self.link_array)

    def support(self, node):
        slots = np.zeros(self.slots, dtype=np.int32)
        count = self.lib.engine_support(node, slots)
        return slots[:count].tolist()

    def static(self, slot_mode):
        value = np.zeros(self.nodes, dtype=np.int8)
        self.lib.engine_static(slot_mode, value)
        return value

    def cnf(self, fault, slot_mode, static_value, observe_sram, limit):
        clauses = ctypes.c_int()
        variables = ctypes.c_int()
        slots = ctypes.c_int()
        status = self.lib.engine_cnf(fault, slot_mode, static_value, observe_sram, limit, ctypes.byref(clauses),
                                     ctypes.byref(variables), ctypes.byref(slots))
        if clauses.value == 0:
            return status, None, None
        literals = np.zeros(self.lib.engine_cnf_literals(), dtype=np.int32)
        slot_list = np.zeros(slots.value, dtype=np.int32)
        variable_list = np.zeros(slots.value, dtype=np.int32)
        self.lib.engine_cnf_fetch(literals, slot_list, variable_list)
        nodes = np.zeros(len(literals), dtype=np.int32)
        detections = np.zeros(len(literals), dtype=np.int32)
        count = self.lib.engine_cnf_observed(nodes, detections)
        self.observed = list(zip(nodes[:count].tolist(), detections[:count].tolist()))
        self.detect = self.lib.engine_cnf_detect()
        return status, literals, dict(zip(slot_list.tolist(), variable_list.tolist()))
