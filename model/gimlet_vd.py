"""Gimlet-VD reference model"""

import bisect
import math
from dataclasses import dataclass

DET_PERIOD_NS = 13.157
GRADE_PERIODS_NS = (13.157, 11.904)
SYS_PERIOD_NS = 16.0
SYS_PHASE_NS = 3.01
DRIVE_DELAY_NS = 1.0

# The testbench reads stream_ready 1 ns before each clk_sys edge. A
# rst_sys_n that falls after that read, with a word offered at the edge, is
# counted as a word taken in reset, although the block no longer takes it.
# rst_det_n reaches clk_sys through a two-stage synchronizer, whose first
# stage may take a fall that close to its edge one edge later, so that one
# more word is taken. Resets are kept 0.5 ns further from the edge for
# netlists with unit delays.
SAMPLE_AHEAD_NS = 1.0
RESET_EDGE_MARGIN_NS = 0.5

# clk_sys edges after the one that first sees rst_det_n low at which words
# are still taken: the synchronizer's second stage, then stream_ready
DET_RESET_TAKE_EDGES = 2

SET_SEGMENT_BIT = 26

LATENCY_STEPS = 1032
UPDATE_STEPS = 1034
BLOCK = 256
START_SPACING = 256
PAGE_BITS = 16384
LEAD_CYCLES = 32
WINDOW_CYCLES = 4
PREFETCH_CYCLES = 4
SEGMENT_MODULO = 4096

RESET_TAPS = (48, 32, 8, 48, 32, 8, 0, 0, 0)

# Adaptation rules. From ECO 1 on, a pair whose decision_no_neighbor is set
# trains no hA tap, while hB and the cross-track taps train on it as before.
RELEASED_RULE = "released"
ECO1_RULE = "eco1"
RULES = (RELEASED_RULE, ECO1_RULE)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def bipolar(bit):
    return 1 if bit else -1


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pred(state, p):
    return (((state >> 2) & 1) << 3) | (((p >> 1) & 1) << 2) | ((state & 1) << 1) | (p & 1)


def below(u, v):
    return ((u - v) & 0xFFF) >> 11 == 1


# Trellis wiring, fixed for every step
TRELLIS = []
for _state in range(16):
    _row = []
    for _p in range(4):
        _index_a = (((_state >> 3) & 1) << 2) | (((_state >> 2) & 1) << 1) | ((_p >> 1) & 1)
        _index_b = (((_state >> 1) & 1) << 2) | ((_state & 1) << 1) | (_p & 1)
        _row.append((pred(_state, _p), _index_a, _index_b))
    TRELLIS.append(tuple(_row))
TRELLIS = tuple(TRELLIS)


@dataclass
class Configuration:
    taps: tuple = RESET_TAPS
    load_taps: bool = False
    adapt_enable: bool = False
    set_segment: bool = False
    adapt_shift: int = 4
    segment_length: int = 1048575
    segment_number: int = 0

    @staticmethod
    def from_words(words):
        taps = []
        for word in words[:3]:
            taps.extend(signed8(word >> shift) for shift in (0, 8, 16))
        control = words[0]
        return Configuration(
            taps=tuple(taps),
            load_taps=bool((control >> 24) & 1),
            adapt_enable=bool((control >> 25) & 1),
            set_segment=bool((control >> 26) & 1),
            adapt_shift=(control >> 28) & 7,
            segment_length=words[3] & 0xFFFFF,
            segment_number=words[4] & 0xFFF,
        )

    def to_words(self):
        def pack(values):
            return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))
        control = pack(self.taps[0:3])
        control |= int(self.load_taps) << 24
        control |= int(self.adapt_enable) << 25
        control |= int(self.set_segment) << 26
        control |= (self.adapt_shift & 7) << 28
        return [control, pack(self.taps[3:6]), pack(self.taps[6:9]),
                self.segment_length & 0xFFFFF, self.segment_number & 0xFFF]


def configuration_packet(configuration):
    return [0x2000_0000] + configuration.to_words()


def page_packet(segment, page, offset, payload):
    assert 1 <= len(payload) <= 512
    header = (1 << 28) | ((segment & 0xFFF) << 16) | ((page & 0x3F) << 10) | (len(payload) - 1)
    return [header, offset & 0x3FF] + list(payload)


class ExpectedTable:
    """Expected values of both tracks for one set of tap values."""

    def __init__(self, cross_taps):
        self.cross_taps = cross_taps
        self.cache = {}

    def lookup(self, taps):
        table = self.cache.get(taps)
        if table is None:
            table = self.build(taps)
            if len(self.cache) > 4096:
                self.cache.clear()
            self.cache[taps] = table
        return table

    def build(self, taps):
        ct = self.cross_taps
        expected_a = []
        for index in range(8):
            bits = ((index >> 2) & 1, (index >> 1) & 1, index & 1)
            expected_a.append(sat(sum(taps[j] * bipolar(bits[j]) for j in range(3)), 9))
        expected_b = []
        for index in range(8 << ct):
            b_index = index >> ct
            b_bits = ((b_index >> 2) & 1, (b_index >> 1) & 1, b_index & 1)
            a_bits = [(index >> (ct - 1 - j)) & 1 for j in range(ct)]
            total = sum(taps[3 + j] * bipolar(b_bits[j]) for j in range(3))
            total += sum(taps[6 + j] * bipolar(a_bits[j]) for j in range(ct))
            expected_b.append(sat(total, 9))
        return tuple(expected_a), tuple(expected_b)


class AcsArray:
    def __init__(self, cross_taps):
        self.cross_taps = cross_taps
        self.shift = 3 - cross_taps
        self.metrics = [0] * 16

    def step(self, y_a, y_b, table):
        expected_a, expected_b = table
        distance_a = [abs(y_a - value) for value in expected_a]
        distance_b = [abs(y_b - value) for value in expected_b]
        ct = self.cross_taps
        shift = self.shift
        metrics = self.metrics
        new_metrics = [0] * 16
        word = 0
        for state in range(16):
            best = 0
            best_value = 0
            for p, (previous, index_a, index_b) in enumerate(TRELLIS[state]):
                branch = distance_a[index_a] + distance_b[(index_b << ct) | (index_a >> shift)]
                if branch > 511:
                    branch = 511
                candidate = (metrics[previous] + branch) & 0xFFF
                if p == 0 or ((candidate - best_value) & 0xFFF) >> 11:
                    best = p
                    best_value = candidate
            new_metrics[state] = best_value
            word |= best << (2 * state)
        self.metrics = new_metrics
        return word


class Traceback:
    """Survivor banks, merge and decode, as final pairs in time order."""

    def __init__(self):
        self.words = []
        self.merge_states = {}
        self.pairs = {}

    def write(self, word):
        self.words.append(word)
        step = len(self.words) - 1
        if step % BLOCK == BLOCK - 1:
            block = step // BLOCK
            self.merge_states[block] = self.trace(block, 0, None)
            if block >= 1:
                self.trace(block - 1, self.merge_states[block], self.pairs)

    def trace(self, block, state, pairs):
        words = self.words
        for index in range(BLOCK * block + BLOCK - 1, BLOCK * block - 1, -1):
            if pairs is not None:
                pairs[index] = ((state >> 3) & 1, (state >> 1) & 1)
            state = pred(state, (words[index] >> (2 * state)) & 3)
        return state


@dataclass
class SegmentRecord:
    start_step: int
    start_line: int
    number: object
    length: int
    offset: int = 0
    adapt_enable: bool = False
    adapt_shift: int = 4
    has_neighbor: bool = False
    lost_step: object = None
    page: int = 0
    bank: object = None
    next_bank: object = None
    switch_pending: bool = False


@dataclass
class HeldBank:
    bank: int
    generation: int
    segment: int
    page: int
    offset: int
    data: list
    state: str = "wait"
    ready_line: object = None


@dataclass
class LeadEvent:
    kind: str
    line: int
    distance: int
    nominal: bool
    ambiguous: bool
    chosen: bool
    source: str = ""


@dataclass
class Output:
    cycle: int
    start: int
    no_neighbor: int
    a: int
    b: int
    sample_line: int = -1

    @property
    def flags(self):
        return (self.start << 3) | (self.no_neighbor << 2) | (self.a << 1) | self.b


class Detector:
    """Everything on clk_det."""

    def __init__(self, model):
        self.model = model
        self.cross_taps = model.cross_taps
        self.table = ExpectedTable(self.cross_taps)
        self.reset()

    def reset(self):
        self.accumulators = [value * 256 for value in RESET_TAPS]
        self.acs = AcsArray(self.cross_taps)
        self.traceback = Traceback()
        self.configuration = Configuration()
        self.pending = None
        self.dropped = None
        self.segment_known = False
        self.segment_number = 0
        self.segment = None
        self.started = False
        self.step_count = 0
        self.last_start_step = None
        self.last_load_step = -1
        self.held = []
        self.neighbor_history = []
        self.step_lines = []
        self.step_taps = []
        self.samples_a = []
        self.samples_b = []
        self.step_segments = []
        self.step_start = []
        self.step_no_neighbor = []
        self.previous_step = None
        self.update_line = None
        self.handshake = "wait0"
        self.link_up = False

    def tap_values(self):
        values = [accumulator >> 8 for accumulator in self.accumulators]
        for j in range(self.cross_taps, 3):
            values[6 + j] = 0
        return tuple(values)

    # Pages and banks

    def needed_page(self):
        segment = self.segment
        if self.segment_known and segment is not None and segment.has_neighbor:
            next_page = segment.page + 1
            if PAGE_BITS * next_page <= segment.length - 1 + segment.offset:
                return (self.segment_number, next_page)
        if self.pending is not None and self.pending[0].set_segment:
            return (self.pending[0].segment_number, 0)
        if self.segment_known:
            return ((self.segment_number + 1) % SEGMENT_MODULO, 0)
        return None

    @staticmethod
    def compare(tag, needed):
        difference = (tag[0] - needed[0]) % SEGMENT_MODULO
        if difference != 0:
            return -1 if difference & 0x800 else 1
        return (tag[1] > needed[1]) - (tag[1] < needed[1])

    def free(self, held, line):
        self.held.remove(held)
        self.model.free_bank(held.bank, held.generation, line)

    def compare_banks(self, line):
        needed = self.needed_page()
        for held in list(self.held):
            if held.state == "use":
                continue
            if needed is None:
                # No page is needed while the segment number is unknown and
                # no pending configuration sets it: the page is freed unread
                self.model.unneeded_frees.append((line, held.bank, held.segment, held.page))
                self.free(held, line)
                continue
            order = self.compare((held.segment, held.page), needed)
            if order < 0:
                self.free(held, line)
            elif order == 0:
                if held.state == "wait":
                    taken = [other for other in self.held if other.state == "taken"]
                    if not taken:
                        held.state = "taken"
                        held.ready_line = line + PREFETCH_CYCLES + self.model.prefetch_extra
            elif held.state == "taken":
                held.state = "wait"
                held.ready_line = None

    def judge_page(self, line, kind):
        """Decide whether the needed page is used at the step captured on this line."""
        needed = self.needed_page()
        candidates = [held for held in self.held
                      if held.state == "taken" and needed is not None
                      and (held.segment, held.page) == needed]
        if not candidates or candidates[0].ready_line is None:
            return None
        held = candidates[0]
        distance = line - (held.ready_line + LEAD_CYCLES - 1)
        used = self.model.lead_decision(kind, line, distance, "page")
        return held if used else None

    def lose_neighbor(self, line):
        segment = self.segment
        if segment is None or not segment.has_neighbor:
            return
        segment.has_neighbor = False
        segment.lost_step = self.step_count
        segment.switch_pending = False
        for held in list(self.held):
            if held.state == "use":
                self.free(held, line)

    # Link and crossings

    def drop_neighbor(self):
        """The segment runs without its neighbor from the step now captured on.

        The banks stay as they are until the link drop itself, one line
        later, removes them all."""
        segment = self.segment
        if segment is None or not segment.has_neighbor:
            return
        segment.has_neighbor = False
        if segment.lost_step is None:
            segment.lost_step = self.step_count
        segment.switch_pending = False

    def link_drop(self, line):
        self.model.link_drops.append(line)
        for held in list(self.held):
            self.held.remove(held)
        self.dropped = self.pending
        self.pending = None
        self.segment_known = False
        if self.segment is not None:
            self.segment.has_neighbor = False
            if self.segment.lost_step is None:
                self.segment.lost_step = self.step_count
            self.segment.switch_pending = False

    def receive_configuration(self, words, line, retransfer):
        if not self.link_up:
            return
        self.pending = (Configuration.from_words(words), line, retransfer)

    def receive_bank(self, bank, generation, tag, data, line):
        if not self.link_up:
            return
        segment, page, offset = tag
        self.held.append(HeldBank(bank, generation, segment, page, offset, data))

    # Steps

    def end_step(self, line):
        """Actions at the edge that ends the previous step."""
        step = self.previous_step
        if step is None:
            return
        self.previous_step = None
        pair_index = step - LATENCY_STEPS
        if pair_index >= 0:
            a, b = self.traceback.pairs[pair_index]
            self.model.emit(Output(line + 1, self.step_start[pair_index],
                                   self.step_no_neighbor[pair_index], a, b, self.step_lines[pair_index]))
        if self.adapt(step - UPDATE_STEPS):
            self.update_line = line

    def adapt(self, m):
        if m < 2:
            return False
        record = self.step_segments[m]
        if not record.adapt_enable:
            return False
        if m - record.start_step >= record.length:
            return False
        if self.last_load_step > m:
            return False
        pairs = self.traceback.pairs
        a = [pairs[m - j][0] for j in range(3)]
        b = [pairs[m - j][1] for j in range(3)]
        expected_a, expected_b = self.table.lookup(self.step_taps[m + LATENCY_STEPS - 1])
        ct = self.cross_taps
        index_a = (a[0] << 2) | (a[1] << 1) | a[2]
        index_b = ((b[0] << 2) | (b[1] << 1) | b[2]) << ct
        for j in range(ct):
            index_b |= a[j] << (ct - 1 - j)
        error_a = self.samples_a[m] - expected_a[index_a]
        error_b = self.samples_b[m] - expected_b[index_b]
        sign_a = (error_a > 0) - (error_a < 0)
        sign_b = (error_b > 0) - (error_b < 0)
        if self.model.rule == ECO1_RULE and self.step_no_neighbor[m]:
            sign_a = 0
        size = 1 << record.adapt_shift
        accumulators = self.accumulators
        for j in range(3):
            accumulators[j] = sat(accumulators[j] + sign_a * bipolar(a[j]) * size, 16)
            accumulators[3 + j] = sat(accumulators[3 + j] + sign_b * bipolar(b[j]) * size, 16)
        for j in range(ct):
            accumulators[6 + j] = sat(accumulators[6 + j] + sign_b * bipolar(a[j]) * size, 16)
        return sign_a != 0 or sign_b != 0

    def start_segment(self, line, drop_in_step=False):
        step = self.step_count
        previous = self.segment
        if previous is not None:
            for held in list(self.held):
                if held.state == "use":
                    self.free(held, line)

        # Commit at the edge that takes this start from the port. The link of
        # this cycle is applied before the capture, so a drop seen in this
        # cycle or earlier has already removed the pending configuration.
        forced = self.model.choices.get("commit", {}).get(line)
        if forced is not None:
            self.pending = (self.pending or self.dropped) if forced else None
        if self.pending is not None:
            configuration, pending_line, retransfer = self.pending
            distance = line - (pending_line + LEAD_CYCLES)
            source = "retransfer" if retransfer else "packet"
            if self.model.lead_decision("configuration", line, distance, source):
                self.pending = None
                self.configuration = configuration
                if configuration.load_taps:
                    if self.update_line == line:
                        self.model.collisions.append(line)
                    self.accumulators = [value * 256 for value in configuration.taps]
                    self.last_load_step = step
                if configuration.set_segment:
                    self.segment_known = True
                    self.segment_number = configuration.segment_number
                elif self.segment_known:
                    self.segment_number = (self.segment_number + 1) % SEGMENT_MODULO
            elif self.segment_known:
                self.segment_number = (self.segment_number + 1) % SEGMENT_MODULO
        elif self.segment_known:
            self.segment_number = (self.segment_number + 1) % SEGMENT_MODULO

        configuration = self.configuration
        segment = SegmentRecord(step, line, self.segment_number if self.segment_known else None,
                                configuration.segment_length,
                                adapt_enable=configuration.adapt_enable,
                                adapt_shift=configuration.adapt_shift)
        self.segment = segment
        self.neighbor_history = []
        self.model.segments.append(segment)

        # Judge page 0 as the page after page -1, before the needed page moves
        # on. A link drop seen in the cycle of the start's step leaves the
        # segment without its neighbor, and no page is judged.
        held = None
        if self.segment_known and not drop_in_step:
            segment.page = -1
            segment.has_neighbor = True
            held = self.judge_page(line, "page")
        if held is None:
            segment.has_neighbor = False
            segment.lost_step = step
            segment.page = 0
        else:
            held.state = "use"
            segment.page = 0
            segment.offset = held.offset
            segment.bank = held

    def neighbor_step(self, line):
        """Neighbor bits and s_N for the step captured on this line."""
        segment = self.segment
        step = self.step_count
        k_rel = step - segment.start_step
        if segment.switch_pending:
            segment.switch_pending = False
            for held in list(self.held):
                if held.state == "use":
                    self.free(held, line)
            segment.bank = segment.next_bank
            segment.bank.state = "use"
            segment.page += 1
        if segment.has_neighbor:
            position = k_rel + segment.offset
            next_page = segment.page + 1
            if (position + 1) % PAGE_BITS == 0 and k_rel < segment.length \
                    and PAGE_BITS * next_page <= segment.length - 1 + segment.offset:
                held = self.judge_page(line, "page")
                if held is None:
                    self.lose_neighbor(line)
                else:
                    segment.switch_pending = True
                    segment.next_bank = held
        if not segment.has_neighbor:
            return 0, True
        if k_rel < segment.length:
            position = k_rel + segment.offset
            page_position = position % PAGE_BITS
            word = segment.bank.data[page_position // 32] if page_position // 32 < len(segment.bank.data) else None
            if word is None:
                raise ModelError(f"line {line}: neighbor word {page_position // 32} is past the page payload")
            bit = (word >> (page_position % 32)) & 1
        else:
            bit = None
        self.neighbor_history.insert(0, bit)
        del self.neighbor_history[3:]
        taps = self.tap_values()
        total = 0
        for j in range(self.cross_taps):
            if j < len(self.neighbor_history) and self.neighbor_history[j] is not None:
                total += taps[6 + j] * bipolar(self.neighbor_history[j])
        return total, False

    def capture(self, line, valid, start, sample_a, sample_b):
        if not valid:
            return
        # The step of this sample is the cycle of the next line. A link drop
        # that clk_det sees in that cycle takes the neighbor from this step on.
        drop_in_step = self.model.link_drop_next(line)
        accepted_start = False
        if start and (self.last_start_step is None
                      or self.step_count - self.last_start_step >= START_SPACING):
            accepted_start = True
        if not self.started:
            if not accepted_start:
                return
            self.started = True
        step = self.step_count
        if accepted_start:
            self.last_start_step = step
            self.start_segment(line, drop_in_step)
        if drop_in_step:
            self.drop_neighbor()
        neighbor_term, no_neighbor = self.neighbor_step(line)
        taps = self.tap_values()
        y_a = sat(signed8(sample_a) - neighbor_term, 8)
        y_b = signed8(sample_b)
        word = self.acs.step(y_a, y_b, self.table.lookup(taps))
        self.traceback.write(word)
        self.step_lines.append(line)
        self.step_taps.append(taps)
        self.samples_a.append(y_a)
        self.samples_b.append(y_b)
        self.step_segments.append(self.segment)
        self.step_start.append(int(accepted_start))
        self.step_no_neighbor.append(int(no_neighbor))
        self.step_count += 1
        self.previous_step = step


class ModelError(Exception):
    pass


class AmbiguityError(ModelError):
    pass


@dataclass
class SysBank:
    state: str = "free"
    generation: int = 0


class GimletVD:
    """Whole block on a clk_det cycle grid, with clk_sys edges placed in time."""

    def __init__(self, cross_taps=3, choices=None, margins=None,
                 sys_period_ns=SYS_PERIOD_NS, sys_phase_ns=SYS_PHASE_NS, extra=(0, 0, 0),
                 det_period_ns=DET_PERIOD_NS, rule=RELEASED_RULE):
        assert 1 <= cross_taps <= 3
        assert det_period_ns > 2 * DRIVE_DELAY_NS
        assert rule in RULES
        self.cross_taps = cross_taps
        self.rule = rule
        self.det_period = det_period_ns
        self.choices = dict(choices or {})
        self.margins = {"packet": 8, "page": 8, "retransfer": 16}
        if margins:
            self.margins.update(margins)
        self.sys_period = sys_period_ns
        self.sys_phase = sys_phase_ns

        # Extra synchronizer stages into clk_det and clk_sys, extra prefetch cycles
        self.det_extra, self.sys_extra, self.prefetch_extra = extra
        self.outputs = []
        self.reset_hazards = []
        self.det_fall_edges = {}
        self.link_drops = []
        self.collisions = []
        self.events = []
        self.segments = []
        self.transfers = []
        self.unneeded_frees = []
        self.stream_log = []
        self.detector = Detector(self)
        self.detector_events = {}
        self.sys_events = {}

    # Time grid

    def det_edge(self, line):
        return self.det_period / 2 + self.det_period * line

    def drive_time(self, line):
        return 0.0 if line == 0 else self.det_edge(line - 1) + DRIVE_DELAY_NS

    def sys_edge(self, index):
        return self.sys_phase + self.sys_period * index

    def offered(self, time, index):
        """A word queued at time is on stream_data at edge index once the offer after edge index - 1 is driven."""
        return time < self.sys_edge(index - 1) + DRIVE_DELAY_NS

    def take_edge(self, line):
        """First clk_sys edge that can take a word queued on this line, with stream_ready high."""
        index = self.first_sys_edge_after(self.drive_time(line))
        while not self.offered(self.drive_time(line), index):
            index += 1
        return index

    def first_det_edge_after(self, time):
        return max(0, math.floor((time - self.det_period / 2) / self.det_period) + 1)

    def first_sys_edge_after(self, time):
        return max(0, math.floor((time - self.sys_phase) / self.sys_period) + 1)

    # The synchronizer delays below are nominal. The cases keep every lead-time
    # decision at least 8 cycles from its edge, or give both outcomes within 4,
    # so a design that is a few cycles faster or slower gives the same pairs.
    def to_detector(self, time, action):
        """Schedule a crossing that clk_det registers at the third edge after time."""
        line = self.first_det_edge_after(time) + 2 + self.det_extra
        self.detector_events.setdefault(line, []).append(action)

    def to_sys(self, time, action):
        index = self.first_sys_edge_after(time) + 2 + self.sys_extra
        self.sys_events.setdefault(index, []).append(action)

    # Lead times

    def lead_decision(self, kind, line, distance, source):
        nominal = distance >= 0
        margin = self.margins[source]
        ambiguous = abs(distance) <= WINDOW_CYCLES
        if not ambiguous and abs(distance) < margin and not self.choices.get("tolerate", False):
            raise AmbiguityError(f"{kind} ({source}) at line {line} is {distance} cycles from "
                                 f"its lead time, inside the margin of {margin}")
        if ambiguous and source == "retransfer" and not self.choices.get("tolerate", False):
            raise AmbiguityError(f"{kind} retransfer at line {line} is {distance} cycles from its lead time")
        chosen = nominal
        if ambiguous:
            index = sum(1 for event in self.events if event.ambiguous)
            if self.choices.get(index, 1) == 2:
                chosen = not nominal
        self.events.append(LeadEvent(kind, line, distance, nominal, ambiguous, chosen, source))
        return chosen

    # Detector output

    def emit(self, output):
        self.outputs.append(output)

    def free_bank(self, bank, generation, line):
        self.to_sys(self.det_edge(line), ("free", bank, generation))

    # Run

    def run(self, det_lines, words):
        self.det_lines = det_lines
        self.queue_words = sorted(words, key=lambda item: item[0])
        lines = len(det_lines)
        self.flag_history = {"alive_det": [(-1.0, 0)], "alive_sys": [(-1.0, 0)],
                             "echo_det": [(-1.0, 0)], "echo_sys": [(-1.0, 0)]}
        self.sys_init()
        self.det_reset_low = True
        self.det_rise_line = None
        self.sys_index = 0
        word_index = 0
        self.queue = []
        detector = self.detector
        for line in range(lines):
            rst_det, rst_sys, valid, start, sample_a, sample_b = det_lines[line]
            time = self.drive_time(line)
            while self.sys_edge(self.sys_index) < time:
                self.sys_clock(self.sys_index)
                self.sys_index += 1

            # Drive the line and append its stream words
            ready = self.ready
            falls = [port for port, level, low in (("rst_det_n", rst_det, self.det_reset_low),
                                                   ("rst_sys_n", rst_sys, self.sys_reset_low))
                     if not level and not low]
            self.drive_sys_reset(rst_sys, time)
            if not rst_det:
                if not self.det_reset_low:
                    self.det_assert_reset(line, time)
                self.det_reset_low = True
            elif self.det_reset_low:
                self.det_reset_low = False
                self.det_rise_line = line
            while word_index < len(self.queue_words) and self.queue_words[word_index][0] == line:
                self.queue.append((time, self.queue_words[word_index][1]))
                word_index += 1
            if "rst_sys_n" in falls:
                if ready:
                    self.check_reset_fall(line, time, falls)
            elif falls:
                self.note_det_reset_fall(line, time)

            # Run clk_sys up to the next clk_det edge
            edge = self.det_edge(line)
            while self.sys_edge(self.sys_index) < edge:
                self.sys_clock(self.sys_index)
                self.sys_index += 1

            # Clock clk_det, with the link ahead of the capture
            if self.det_reset_low or line < self.det_rise_line + 2:
                continue
            detector.end_step(line)
            self.det_link(line)
            for action in self.detector_events.pop(line, []):
                self.det_action(action, line)
            detector.capture(line, valid, start, sample_a, sample_b)
            detector.compare_banks(line)
        self.outputs = [output for output in self.outputs if output.cycle < lines]
        return self

    # Flags that cross between the domains

    def set_flag(self, name, value, time):
        history = self.flag_history[name]
        if history[-1][1] != value:
            history.append((time, value))

    def flag_at(self, name, time):
        history = self.flag_history[name]
        index = bisect.bisect_left(history, (time, -1)) - 1
        return history[index][1]

    def synced_det(self, name, line):
        line -= 2 + self.det_extra
        return self.flag_at(name, self.det_edge(line)) if line >= 0 else 0

    def synced_sys(self, name, index):
        index -= 2 + self.sys_extra
        return self.flag_at(name, self.sys_edge(index)) if index >= 0 else 0

    # clk_det side

    def check_reset_fall(self, line, time, ports):
        """Note a reset that falls just before a clk_sys edge at which a word is offered with stream_ready high."""
        index = self.sys_index
        ahead = self.sys_edge(index) - time
        if ahead < SAMPLE_AHEAD_NS + RESET_EDGE_MARGIN_NS and self.queue and self.offered(self.queue[0][0], index):
            self.reset_hazards.append((line, " and ".join(ports), ahead,
                                       "at which a word is offered with stream_ready high"))

    def note_det_reset_fall(self, line, time):
        """Check, at the edge after the last one that takes words, a rst_det_n that falls just before a clk_sys edge
        while the link is up in clk_sys."""
        index = self.sys_index
        ahead = self.sys_edge(index) - time
        if ahead < SAMPLE_AHEAD_NS + RESET_EDGE_MARGIN_NS and self.sys_link:
            self.det_fall_edges[index + DET_RESET_TAKE_EDGES + 1] = (line, ahead)

    def check_det_reset_edge(self, index, line, ahead):
        """A word offered at the edge that a late first synchronizer stage would still let take it."""
        if self.queue and self.offered(self.queue[0][0], index):
            self.reset_hazards.append((line, "rst_det_n", ahead,
                                       "that the synchronizer may take one edge late, with a word offered "
                                       f"{DET_RESET_TAKE_EDGES + 1} edges later"))

    def det_assert_reset(self, line, time):
        # stream_ready stays a clk_sys register: clk_sys sees this reset as
        # the link drop, through the handshake's synchronizer
        for pending in [output for output in self.outputs if output.cycle >= line]:
            self.outputs.remove(pending)
        self.detector.reset()
        self.set_flag("alive_det", 0, time)
        self.set_flag("echo_det", 0, time)
        self.detector_events = {}

    def det_link(self, line):
        detector = self.detector
        self.set_flag("echo_det", self.flag_at("alive_sys", self.det_edge(line - 1)) if line >= 1 else 0,
                      self.det_edge(line))
        echo = self.synced_det("echo_sys", line)
        if detector.handshake == "wait0" and echo == 0:
            self.set_flag("alive_det", 1, self.det_edge(line))
            detector.handshake = "wait1"
        elif detector.handshake == "wait1" and echo == 1:
            detector.handshake = "done"
        # The flag of clk_sys falls with rst_sys_n itself, at a fixed time
        # after a clk_det edge, so its drop is seen exactly two lines later
        # whatever the synchronizer delay that the link needs to rise.
        fallen = line < 2 or self.flag_at("alive_sys", self.det_edge(line - 2)) == 0
        link = detector.handshake == "done" and self.synced_det("alive_sys", line) == 1 and not fallen
        if detector.link_up and not link:
            detector.link_drop(line)
        detector.link_up = link

    def link_drop_next(self, line):
        """Whether clk_det sees the link drop in the cycle of the next line.

        The sample on this line is held by the input registers in that cycle,
        so its step is the first one that runs without the neighbor. The
        flags that decide it changed at or before the clk_det edge that
        begins this line's cycle, so they are known here."""
        detector = self.detector
        if not detector.link_up:
            return False
        following = line + 1
        fallen = self.flag_at("alive_sys", self.det_edge(following - 2)) == 0
        return fallen or self.synced_det("alive_sys", following) == 0

    def det_action(self, action, line):
        kind = action[0]
        detector = self.detector
        if kind == "configuration":
            _, words, epoch, retransfer = action
            if detector.link_up and epoch == self.sys_epoch:
                detector.receive_configuration(words, line, retransfer)
                self.transfers.append(("configuration", line, retransfer))
            self.to_sys(self.det_edge(line), ("ack", epoch))
        elif kind == "bank":
            _, bank, generation, tag, data, epoch = action
            if detector.link_up and epoch == self.sys_epoch:
                detector.receive_bank(bank, generation, tag, data, line)
                self.transfers.append(("bank", line, tag))

    # clk_sys side

    def sys_init(self):
        self.sys_reset_low = True
        self.sys_rise_time = None
        self.sys_state_reset()
        self.sys_epoch = 0

    def sys_state_reset(self):
        self.banks = [SysBank(), SysBank()]
        self.ready = False
        self.packet = None
        self.last_configuration = None
        self.in_flight = False
        self.sys_handshake = "wait0"
        self.sys_link = False
        self.retransfer = False
        self.config_due = False
        self.shadow_numbered = False

    def drive_sys_reset(self, level, time):
        if not level and not self.sys_reset_low:
            self.sys_reset_low = True
            self.sys_state_reset()
            self.set_flag("alive_sys", 0, time)
            self.set_flag("echo_sys", 0, time)
            self.sys_events = {}
        elif level and self.sys_reset_low:
            self.sys_reset_low = False
            self.sys_rise_time = time

    def sys_active(self, index):
        if self.sys_reset_low:
            return False
        return self.sys_edge(index - 2) > self.sys_rise_time

    def sys_clock(self, index):
        late_fall = self.det_fall_edges.pop(index, None)
        if not self.sys_active(index):
            return
        if late_fall is not None:
            self.check_det_reset_edge(index, *late_fall)
        time = self.sys_edge(index)
        ready = self.ready

        # Handshake and link, as this edge samples them
        self.set_flag("echo_sys", self.flag_at("alive_det", self.sys_edge(index - 1)) if index >= 1 else 0, time)
        echo = self.synced_sys("echo_det", index)
        if self.sys_handshake == "wait0" and echo == 0:
            self.set_flag("alive_sys", 1, time)
            self.sys_handshake = "wait1"
        elif self.sys_handshake == "wait1" and echo == 1:
            self.sys_handshake = "done"
        link = self.sys_handshake == "done" and self.synced_sys("alive_det", index) == 1
        if self.sys_link and not link:
            # A page being filled keeps its bank and goes on after the link returns
            for bank in self.banks:
                if bank.state != "fill":
                    bank.state = "free"
                    bank.generation += 1
            self.in_flight = False
            self.retransfer = self.last_configuration is not None
            self.config_due = False
        elif link and not self.sys_link:
            self.sys_epoch += 1
        self.sys_link = link

        # The held configuration loses its numbering while the link is down
        if not link:
            self.shadow_numbered = False

        # Take the offered word with the ready of the previous cycle. A send
        # waits for the edge after the one that ends a packet.
        between = self.packet is None
        offered = self.queue and self.offered(self.queue[0][0], index)
        if ready and offered:
            taken = self.queue.pop(0)[1]
            self.stream_log.append((index, taken))
            self.sys_word(taken, time, link)

        for action in self.sys_events.pop(index, []):
            if action[0] == "free":
                _, bank, generation = action
                if self.banks[bank].generation == generation and self.banks[bank].state == "handed":
                    self.banks[bank].state = "free"
            elif action[0] == "ack":
                if action[1] == self.sys_epoch:
                    self.in_flight = False

        if link and self.retransfer and between and not self.in_flight:
            self.retransfer = False
            self.in_flight = True
            self.to_detector(time, ("configuration", self.shadow_words(), self.sys_epoch, True))

        # Send a configuration that ended while another was in flight
        if link and self.config_due and between and not self.in_flight:
            self.config_due = False
            self.in_flight = True
            self.to_detector(time, ("configuration", self.shadow_words(), self.sys_epoch, False))

        if not link:
            self.ready = False
        elif self.packet is not None:
            self.ready = True
        else:
            self.ready = not self.in_flight and any(bank.state == "free" for bank in self.banks)

    def shadow_words(self):
        """The held configuration as sent to clk_det, with set_segment only while it keeps its numbering."""
        words = list(self.last_configuration)
        if not self.shadow_numbered:
            words[0] &= ~(1 << SET_SEGMENT_BIT)
        return words

    def sys_word(self, word, time, link):
        packet = self.packet
        if packet is None:
            kind = word >> 28
            if kind == 1:
                # With the link down no bank is offered, and the header takes bank 1
                if link:
                    bank = next(i for i, b in enumerate(self.banks) if b.state == "free")
                else:
                    bank = 1
                self.banks[bank].state = "fill"
                self.packet = {"kind": "page", "bank": bank, "segment": (word >> 16) & 0xFFF,
                               "page": (word >> 10) & 0x3F, "count": (word & 0x1FF) + 1,
                               "offset": None, "data": []}
            elif kind == 2:
                self.packet = {"kind": "configuration", "words": []}
                self.shadow_numbered = link
            return
        if packet["kind"] == "configuration":
            packet["words"].append(word)
            if len(packet["words"]) == 5:
                self.packet = None
                self.last_configuration = packet["words"]
                self.retransfer = False
                if not link:
                    self.retransfer = True
                elif self.in_flight:
                    self.config_due = True
                else:
                    self.in_flight = True
                    self.to_detector(time, ("configuration", self.shadow_words(), self.sys_epoch, False))
            return
        if packet["offset"] is None:
            packet["offset"] = word & 0x3FF
            return
        packet["data"].append(word)
        if len(packet["data"]) == packet["count"]:
            self.packet = None
            bank = packet["bank"]
            if not link:
                # The end is taken with the link down, so the page is never handed over
                self.banks[bank].state = "free"
                self.banks[bank].generation += 1
                return
            self.banks[bank].state = "handed"
            self.banks[bank].generation += 1
            tag = (packet["segment"], packet["page"], packet["offset"])
            self.to_detector(time, ("bank", bank, self.banks[bank].generation, tag,
                                    packet["data"], self.sys_epoch))


def simulate(det_lines, words, cross_taps=3, choices=None, margins=None, det_period_ns=DET_PERIOD_NS,
             rule=RELEASED_RULE):
    return GimletVD(cross_taps, choices, margins, det_period_ns=det_period_ns, rule=rule).run(det_lines, words)
