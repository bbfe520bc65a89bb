import argparse
import functools
import heapq
import random
import sys
from collections import Counter, defaultdict, deque, namedtuple
from dataclasses import dataclass, field

import numpy as np

WAVES = 16
VREGS = 32
BANKS = 4
LANES = 32
PART_LANES = 8
FMA_LATENCY = 5
PAIR_CREDITS = 8
LR_CREDITS = 2
WBUF_ENTRIES = 2
LR_ENTRIES = 2
STARVE_CYCLES = 8

# cycle offsets along the pipeline
SELECT_TO_CROSSBAR = 4
DECODE_TO_CROSSBAR = 3
CROSSBAR_TO_RESULT = 1 + FMA_LATENCY
ARRIVAL_TO_HEAD = 2
REFILL_TO_HEAD = 2
LR_DECISION_TO_WRITE = 2

SRC_NONE = 0
SRC_VREG = 1
SRC_SCALAR = 2

FULL_MASK = (1 << LANES) - 1
SLOTS = ("x0", "x1", "x2", "y0", "y1", "y2")


@functools.lru_cache(maxsize=None)
def lane_mask(mask):
    return ((mask >> np.arange(LANES)) & 1).astype(bool)


def bank_of(reg):
    return reg & 3


def row_of(wave, reg):
    return (wave << 3) | (reg >> 2)


@dataclass(frozen=True)
class Source:
    kind: int = SRC_NONE
    reg: int = 0

    @property
    def is_vector(self):
        return self.kind == SRC_VREG

    @property
    def is_scalar(self):
        return self.kind == SRC_SCALAR

    def encode(self):
        return self.kind << 5 | self.reg


NO_SOURCE = Source()
SCALAR = Source(SRC_SCALAR)


def vreg(reg):
    return Source(SRC_VREG, reg)


Op = namedtuple("Op", "name code dst sources")
WriteEvent = namedtuple("WriteEvent", "cycle bank row wave reg source mask")


@dataclass
class Pair:
    wave: int
    xop: int = 0
    yop: int = 0
    xdst: int = 0
    ydst: int = 0
    xsrc: tuple = (NO_SOURCE,) * 3
    ysrc: tuple = (NO_SOURCE,) * 3
    scalar: int = 0
    exec_mask: int = FULL_MASK
    not_before: int = 0

    def encode(self):
        word = self.xop | self.yop << 6 | self.xdst << 12 | self.ydst << 17
        for index, source in enumerate(self.xsrc + self.ysrc):
            word |= source.encode() << (22 + 7 * index)
        return word | self.scalar << 64 | self.exec_mask << 96

    @classmethod
    def decode(cls, word, wave=0):
        def bits(lsb, width):
            return (word >> lsb) & ((1 << width) - 1)

        sources = tuple(Source(bits(27 + 7 * i, 2), bits(22 + 7 * i, 5)) for i in range(6))
        return cls(wave, bits(0, 6), bits(6, 6), bits(12, 5), bits(17, 5),
                   sources[:3], sources[3:], bits(64, 32), bits(96, 32))

    def ops(self):
        ops = []
        if self.xop:
            ops.append(Op("x", self.xop, self.xdst, self.xsrc))
        if self.yop:
            ops.append(Op("y", self.yop, self.ydst, self.ysrc))
        return ops

    def registers(self):
        regs = set()
        for op in self.ops():
            regs.add(op.dst)
            regs.update(s.reg for s in op.sources if s.is_vector)
        return regs


@dataclass
class LoadReturn:
    wave: int
    reg: int
    mask: int
    data: np.ndarray
    not_before: int = 0


# read groups and split

def read_groups(sources):
    groups = [[] for _ in range(BANKS)]
    for source in sources:
        if source.is_vector and source.reg not in groups[bank_of(source.reg)]:
            groups[bank_of(source.reg)].append(source.reg)
    return groups


def vector_sources(ops):
    return [(op, slot, source) for op in ops for slot, source in enumerate(op.sources) if source.is_vector]


def is_legal(pair, split_all=False, forwarded=frozenset()):
    ops = pair.ops()
    if split_all and len(ops) == 2:
        return False
    reads = [source for _, _, source in vector_sources(ops) if source.reg not in forwarded]
    return max(len(g) for g in read_groups(reads)) <= 1


@dataclass
class Phase:
    ops: tuple
    steps: int
    step_of: dict


def crossbar_plan(pair, split_all=False, forwarded=frozenset()):
    ops = pair.ops()
    if not ops:
        return []
    if is_legal(pair, split_all, forwarded):
        regs = {source.reg for _, _, source in vector_sources(ops)}
        return [Phase(tuple(ops), 1, {reg: 0 for reg in regs})]

    # after a split each op reads over its own read groups, forwarded sources included
    phases = []
    for op in ops:
        groups = read_groups(op.sources)
        step_of = {reg: i for group in groups for i, reg in enumerate(group)}
        phases.append(Phase((op,), max(1, max(len(g) for g in groups)), step_of))
    return phases


# operand function of the FMA pipes

def fma(code, operands):
    a, b, c = (np.zeros(LANES, np.uint32) if v is None else v for v in operands)
    return a * b + c + np.uint32(code)


def operand(row_values, source, scalar):
    if source.is_vector:
        return row_values[source.reg].copy()
    if source.is_scalar:
        return np.full(LANES, scalar, dtype=np.uint32)
    return None


def run_in_order(register_file, programs):
    state = register_file.copy()
    expected = {}
    for wave, items in enumerate(programs):
        for seq, item in enumerate(items):
            if isinstance(item, LoadReturn):
                lanes = lane_mask(item.mask)
                state[wave, item.reg][lanes] = item.data[lanes]
                continue
            results = []
            for op in item.ops():
                operands = [operand(state[wave], s, item.scalar) for s in op.sources]
                expected[(wave, seq, op.name)] = operands
                results.append((op, fma(op.code, operands)))
            lanes = lane_mask(item.exec_mask)
            for op, value in results:
                state[wave, op.dst][lanes] = value[lanes]
    return expected, state


@dataclass
class Write:
    wave: int
    reg: int
    mask: int
    seq: int
    owner: int
    kind: str
    arrival: int = None
    write_cycle: int = None
    value: np.ndarray = None
    lost: bool = False

    @property
    def bank(self):
        return bank_of(self.reg)


@dataclass
class PairRecord:
    pair: Pair
    ident: int
    seq: int
    order: int
    phases: list = None
    arrival: int = None
    select: int = None
    crossbar: list = field(default_factory=list)
    south: dict = field(default_factory=dict)
    credit: int = None
    finished: int = None
    phase_index: int = 0
    step_index: int = 0
    bank_values: dict = field(default_factory=dict)
    slot_values: dict = field(default_factory=dict)
    slot_cycle: dict = field(default_factory=dict)
    forwarded: dict = field(default_factory=dict)
    writes: dict = field(default_factory=dict)

    @property
    def wave(self):
        return self.pair.wave


@dataclass
class LoadRecord:
    load: LoadReturn
    ident: int
    seq: int
    sent: int = None
    loaded: int = None
    decided: int = None
    written: int = None
    credit: int = None
    write: Write = None

    @property
    def wave(self):
        return self.load.wave

    @property
    def bank(self):
        return bank_of(self.load.reg)


@dataclass
class SouthEvent:
    cycle: int
    wave: int
    xvalid: bool
    yvalid: bool
    xop: int
    yop: int
    mask: int
    slots: dict

    def partition(self, k):
        lanes = slice(PART_LANES * k, PART_LANES * (k + 1))
        slots = {name: None if value is None else value[lanes] for name, value in self.slots.items()}
        return {"xvalid": self.xvalid, "yvalid": self.yvalid, "xop": self.xop, "yop": self.yop,
                "wave": self.wave, "mask": (self.mask >> (PART_LANES * k)) & 0xFF, **slots}


class VrfModel:
    def __init__(self, programs, seed=1, split_all=False, no_forward=False, hold_counts_decode=True):
        self.split_all = split_all
        self.no_forward = no_forward
        self.hold_counts_decode = hold_counts_decode
        self.rng = np.random.default_rng(seed)
        self.register_file = self.rng.integers(0, 1 << 32, size=(WAVES, VREGS, LANES), dtype=np.uint32)
        self.programs = [list(programs.get(w, [])) for w in range(WAVES)]
        self.expected, self.final_state = run_in_order(self.register_file, self.programs)

        # program bookkeeping
        self.pair_records = []
        self.load_records = []
        self.wave_pairs = [[] for _ in range(WAVES)]
        self.wave_loads = [[] for _ in range(WAVES)]
        for wave, items in enumerate(self.programs):
            for seq, item in enumerate(items):
                if isinstance(item, LoadReturn):
                    record = LoadRecord(item, len(self.load_records), seq)
                    self.load_records.append(record)
                    self.wave_loads[wave].append(record)
                else:
                    record = PairRecord(item, len(self.pair_records), seq, len(self.wave_pairs[wave]))
                    self.pair_records.append(record)
                    self.wave_pairs[wave].append(record)
        self.next_pair = [0] * WAVES
        self.next_load = [0] * WAVES

        # pipeline state
        self.cycle = 0
        self.queues = [deque() for _ in range(WAVES)]
        self.decode = None
        self.inflight = defaultdict(list)
        self.pending = Counter()
        self.unwritten = []
        self.bank_free = [0] * BANKS
        self.reads = defaultdict(list)
        self.crossbar_at = defaultdict(list)
        self.arrivals = defaultdict(list)
        self.writes_at = defaultdict(list)
        self.write_buffer = []
        self.lr_north = []
        self.lr_entries = []
        self.lr_writes_at = {}
        self.lr_decided = []
        self.lr_written = []
        self.last_seq = {}

        # credits
        self.owed_pairs = []
        self.owed_loads = []
        self.owed_count = 0
        for _ in range(PAIR_CREDITS):
            for wave in range(WAVES):
                self._owe(self.owed_pairs, 0, (wave, None))
        for _ in range(LR_CREDITS):
            self._owe(self.owed_loads, 0, None)
        self.pair_credits = [0] * WAVES
        self.lr_credits = 0
        self.round_robin = 0

        # results
        self.counters = dict.fromkeys(
            ("cycles", "pairs", "splits", "forwards", "lr_writes", "hold_wbuf", "idle", "decode_stalls"), 0)
        self.south = []
        self.write_log = []
        self.credit_log = []
        self.hold_log = []
        self.errors = []
        self.max_write_buffer = 0
        self.lost = []

    # scoreboard

    def _writer(self, wave, reg, owner):
        for item in reversed(self.inflight[(wave, reg)]):
            if item.owner != owner or item.kind == "lr":
                return item
        return None

    def _source_path(self, record, reg, crossbar):
        wave = record.wave
        if self.pending[(wave, reg)]:
            return None
        writer = self._writer(wave, reg, record.ident)
        if writer is None:
            return ("bank", None)
        if (writer.kind != "lr" and not self.no_forward and crossbar - writer.arrival in (0, 1)
                and record.pair.exec_mask & ~writer.mask & FULL_MASK == 0):
            return ("forward", writer)
        if writer.write_cycle is not None and writer.write_cycle <= crossbar - 2:
            return ("bank", None)
        return None

    def _judge(self, record, sources, crossbar):
        paths = {}
        for op, slot, source in sources:
            path = self._source_path(record, source.reg, crossbar)
            if path is None:
                return None
            paths[(op.name, slot)] = path
        return paths

    def _first_plan(self, record, crossbar):
        ops = record.pair.ops()
        if any(self.pending[(record.wave, op.dst)] for op in ops):
            return None
        sources = vector_sources(ops)
        paths = self._judge(record, sources, crossbar)
        if paths is None:
            return None
        forwarded = frozenset(source.reg for op, slot, source in sources
                              if paths[(op.name, slot)][0] == "forward")
        return crossbar_plan(record.pair, self.split_all, forwarded), paths

    # write buffer and load-return holds

    def _buffer_overflow(self, t, new_arrivals, excluded):
        backlog = [0] * BANKS
        arriving = defaultdict(lambda: [0] * BANKS)
        for item in self.unwritten:
            if item.owner == excluded:
                continue
            if item.arrival < t:
                backlog[item.bank] += 1
            else:
                arriving[item.arrival][item.bank] += 1
        for cycle, bank in new_arrivals:
            arriving[cycle][bank] += 1
        first = min(cycle for cycle, _ in new_arrivals)
        last = max(cycle for cycle, _ in new_arrivals)

        # backlog[b] is the count of results for bank b still unwritten after cycle u
        for u in range(t, last + 1):
            for bank in range(BANKS):
                backlog[bank] = max(0, backlog[bank] + arriving[u][bank] - 1)
            if u >= first and sum(max(0, r - 1) for r in backlog) > WBUF_ENTRIES:
                return True
        return False

    def _starving_banks(self, t):
        return {entry.bank for entry in self.lr_entries
                if entry.decided is None and t - entry.loaded >= STARVE_CYCLES}

    def _select_hold(self, record, t, phases, decode_record):
        ops = record.pair.ops()
        if not ops:
            return None
        if self._starving_banks(t) & {bank_of(op.dst) for op in ops}:
            return "load_return"

        # arrivals as the pair would issue with no stall in D
        arrivals = []
        crossbar = t + SELECT_TO_CROSSBAR
        for phase in phases:
            crossbar += phase.steps
            arrivals += [(crossbar - 1 + CROSSBAR_TO_RESULT, bank_of(op.dst)) for op in phase.ops]
        excluded = None
        if not self.hold_counts_decode and decode_record is not None:
            excluded = decode_record.ident
        return "write_buffer" if self._buffer_overflow(t, arrivals, excluded) else None

    # credits

    def _owe(self, heap, due, payload):
        heapq.heappush(heap, (due, self.owed_count, payload))
        self.owed_count += 1

    # pipeline steps, in the order they act within one cycle

    def _bank_reads(self, t):
        for record, name, slot, reg in self.reads.pop(t, []):
            record.bank_values[(name, slot)] = self.register_file[record.wave, reg].copy()

            # a split Y must read before its own X's result lands, or it sees a value from after the pair
            own = record.writes.get("x")
            if name == "y" and own is not None and t > own.write_cycle:
                self.errors.append(f"cycle {t}: Y of wave {record.wave} pair {record.seq} reads after its X's "
                                   f"write in cycle {own.write_cycle}")

    def _crossbar(self, t):
        for record, loads, finishing in self.crossbar_at.pop(t, []):
            pair = record.pair
            for name, slot, (how, writer) in loads:
                if how == "bank":
                    value = record.bank_values.pop((name, slot))
                else:
                    if t - writer.arrival not in (0, 1):
                        self.errors.append(f"cycle {t}: forward of wave {pair.wave} v{writer.reg} "
                                           f"outside its forward cycles")
                    value = writer.value
                    record.forwarded[(name, slot)] = t
                record.slot_values[(name, slot)] = value
                record.slot_cycle[(name, slot)] = t
            if not finishing:
                continue

            lanes = lane_mask(pair.exec_mask)
            slots = dict.fromkeys(SLOTS)
            for op in finishing:
                operands = []
                for slot, source in enumerate(op.sources):
                    if source.is_vector:
                        value = record.slot_values[(op.name, slot)]
                    else:
                        value = operand(None, source, pair.scalar)
                        if value is not None:
                            record.slot_cycle[(op.name, slot)] = t
                    operands.append(value)
                    slots[f"{op.name}{slot}"] = value

                expected = self.expected[(pair.wave, record.seq, op.name)]
                for slot, (got, want) in enumerate(zip(operands, expected)):
                    if want is not None and not np.array_equal(got[lanes], want[lanes]):
                        self.errors.append(f"cycle {t}: wave {pair.wave} pair {record.seq} "
                                           f"{op.name}{slot} operand differs from program order")

                garbage = self.rng.integers(0, 1 << 32, LANES, dtype=np.uint32)
                record.writes[op.name].value = np.where(lanes, fma(op.code, operands), garbage)
                record.south[op.name] = t + 1

            names = {op.name for op in finishing}
            self.south.append(SouthEvent(t + 1, pair.wave, "x" in names, "y" in names,
                                         pair.xop, pair.yop, pair.exec_mask, slots))

    def _apply_write(self, t, item, source):
        key = (item.wave, item.reg)
        if item.seq <= self.last_seq.get(key, -1):
            self.errors.append(f"cycle {t}: write to wave {item.wave} v{item.reg} out of program order")
        self.last_seq[key] = item.seq
        lanes = lane_mask(item.mask)
        self.register_file[item.wave, item.reg][lanes] = item.value[lanes]
        self._log_write(t, item, source)

    def _log_write(self, t, item, source):
        self.write_log.append(WriteEvent(t, item.bank, row_of(item.wave, item.reg), item.wave, item.reg,
                                         source, item.mask))

    def _bank_writes(self, t):
        busy = set()
        for item in self.writes_at.pop(t, []):
            if item.bank in busy:
                self.errors.append(f"cycle {t}: two result writes to bank {item.bank}")
            busy.add(item.bank)
            if item.lost:
                self._log_write(t, item, "lost")
                continue
            delay = t - item.arrival
            source = {0: "result", 1: "delayed"}.get(delay, "buffer")
            self._apply_write(t, item, f"{source}_{item.kind}" if delay < 2 else source)

        entry = self.lr_writes_at.pop(t, None)
        if entry is None:
            return
        if entry.bank in busy:
            self.errors.append(f"cycle {t}: load return and result write meet at bank {entry.bank}")
        entry.written = t
        self._apply_write(t, entry.write, "load_return")
        self.lr_entries.remove(entry)
        self.lr_written.append(entry)
        self._owe(self.owed_loads, t, entry)

    def _write_buffer(self, t):
        self.write_buffer = [item for item in self.write_buffer if item.write_cycle > t]
        for item in self.arrivals.pop(t - 1, []):
            if item.write_cycle <= t:
                continue
            if len(self.write_buffer) < WBUF_ENTRIES:
                self.write_buffer.append(item)
            else:
                item.lost = True
                self.lost.append(item)
                self.errors.append(f"cycle {t}: write buffer full, result for wave {item.wave} v{item.reg} lost")
        self.max_write_buffer = max(self.max_write_buffer, len(self.write_buffer))

    def _load_entries(self, t):
        for entry in self.lr_north:
            entry.loaded = t
            self.lr_entries.append(entry)
        self.lr_north = []
        if len(self.lr_entries) > LR_ENTRIES:
            self.errors.append(f"cycle {t}: load-return buffer overflow")

    def _load_decision(self, t):
        landing = t + LR_DECISION_TO_WRITE
        result_banks = {item.bank for item in self.writes_at.get(landing, [])}
        waiting = sorted((e for e in self.lr_entries if e.decided is None and e.loaded < t),
                         key=lambda e: (e.sent, e.ident))
        for entry in waiting:
            key = (entry.wave, entry.load.reg)
            if entry.bank in result_banks:
                continue
            if any(w.kind != "lr" and w.write_cycle >= landing for w in self.inflight[key]):
                continue
            if any(other.sent < entry.sent and (other.wave, other.load.reg) == key for other in waiting):
                continue
            entry.decided = t
            self.counters["lr_writes"] += 1
            entry.write.write_cycle = landing
            self.lr_writes_at[landing] = entry
            self.lr_decided.append(entry)
            return

    def _schedule_result(self, record, op, crossbar):
        arrival = crossbar + CROSSBAR_TO_RESULT
        bank = bank_of(op.dst)
        write_cycle = max(arrival, self.bank_free[bank])
        self.bank_free[bank] = write_cycle + 1
        item = Write(record.wave, op.dst, record.pair.exec_mask, record.seq, record.ident, op.name,
                     arrival, write_cycle)
        record.writes[op.name] = item
        self.inflight[(record.wave, op.dst)].append(item)
        self.arrivals[arrival].append(item)
        self.writes_at[write_cycle].append(item)
        self.unwritten.append(item)

    def _finish_pair(self, record, t):
        record.finished = t
        self.counters["pairs"] += 1
        if len(record.crossbar) > 1:
            self.counters["splits"] += 1
        self._owe(self.owed_pairs, t, (record.wave, record))
        self.decode = None

    def _decode(self, t):
        record = self.decode
        if record is None:
            return True
        crossbar = t + DECODE_TO_CROSSBAR

        # an empty pair takes its slot and returns its credit as a pair would
        if not record.pair.ops():
            record.phases = []
            self._finish_pair(record, crossbar)
            return True

        # legality is judged for the first crossbar cycle, with forwarded sources reading no bank
        if record.phases is None:
            first = self._first_plan(record, crossbar)
            if first is None:
                self.counters["decode_stalls"] += 1
                return False
            record.phases, paths = first
            phase = record.phases[0]
        else:
            phase = record.phases[record.phase_index]
            paths = None

        active = [(op, slot, source) for op, slot, source in vector_sources(phase.ops)
                  if phase.step_of[source.reg] == record.step_index]
        if paths is None:
            paths = self._judge(record, active, crossbar)
            if paths is None:
                self.counters["decode_stalls"] += 1
                return False

        # a forwarded slot counts here, three cycles before its crossbar cycle, as in the block
        loads = []
        for op, slot, source in active:
            path = paths[(op.name, slot)]
            loads.append((op.name, slot, path))
            if path[0] == "bank":
                self.reads[crossbar - 1].append((record, op.name, slot, source.reg))
            else:
                self.counters["forwards"] += 1
        record.crossbar.append(crossbar)

        finishing = phase.ops if record.step_index == phase.steps - 1 else ()
        self.crossbar_at[crossbar].append((record, loads, finishing))
        if not finishing:
            record.step_index += 1
            return False
        for op in finishing:
            self._schedule_result(record, op, crossbar)
        record.phase_index += 1
        record.step_index = 0
        if record.phase_index < len(record.phases):
            return False

        # the credit leaves in the cycle after the last bank read
        self._finish_pair(record, crossbar)
        return True

    def _is_head(self, record, t):
        if t < record.arrival + ARRIVAL_TO_HEAD:
            return False
        if record.order >= 2:
            ahead = self.wave_pairs[record.wave][record.order - 2]
            return t >= ahead.select + REFILL_TO_HEAD
        return True

    def _select(self, t, decode_free, decode_record):
        if not decode_free:
            return
        heads = [q[0] for q in self.queues if q and self._is_head(q[0], t)]
        heads.sort(key=lambda r: r.arrival)

        # held heads are left out, so the oldest ready head that is not held goes. Every ready head is
        # judged for the hold, because a younger one that is held counts too
        chosen = None
        held = False
        for record in heads:
            first = self._first_plan(record, t + SELECT_TO_CROSSBAR)
            if first is None:
                continue
            reason = self._select_hold(record, t, first[0], decode_record)
            if reason is not None:
                self.hold_log.append((t, record.wave, reason))
                held = True
            elif chosen is None:
                chosen = record
        if held:
            self.counters["hold_wbuf"] += 1
        if chosen is None:
            if decode_record is None:
                self.counters["idle"] += 1
            return
        self.queues[chosen.wave].popleft()
        chosen.select = t
        self.decode = chosen

    def _credits(self, t):
        granted = [None, None]
        if self.owed_pairs and self.owed_pairs[0][0] <= t:
            _, _, (wave, record) = heapq.heappop(self.owed_pairs)
            if record is not None:
                record.credit = t
            self.credit_log.append((t, "pair", wave))
            granted[0] = wave
        if self.owed_loads and self.owed_loads[0][0] <= t:
            _, _, entry = heapq.heappop(self.owed_loads)
            if entry is not None:
                entry.credit = t
            self.credit_log.append((t, "lr", None))
            granted[1] = True
        return granted

    def _pair_sendable(self, record, t):
        if record.pair.not_before > t or self.pair_credits[record.wave] == 0:
            return False
        touched = record.pair.registers()
        for load in self.wave_loads[record.wave]:
            if load.seq > record.seq:
                break
            if load.load.reg in touched and (load.sent is None or load.sent >= t):
                return False
        return True

    def _load_sendable(self, load, t):
        if load.load.not_before > t or self.lr_credits == 0:
            return False
        for record in self.wave_pairs[load.wave]:
            if record.seq > load.seq:
                break
            if record.credit is None or record.credit >= t:
                return False
        return True

    def _sequencer(self, t):
        choices = []
        for offset in range(WAVES):
            wave = (self.round_robin + offset) % WAVES
            index = self.next_pair[wave]
            if index < len(self.wave_pairs[wave]):
                record = self.wave_pairs[wave][index]
                if self._pair_sendable(record, t):
                    choices.append((record.pair.not_before, offset, record))
        if choices:
            _, _, record = min(choices, key=lambda c: c[:2])
            self.pair_credits[record.wave] -= 1
            self.next_pair[record.wave] += 1
            record.arrival = t
            self.queues[record.wave].append(record)
            self.round_robin = (record.wave + 1) % WAVES

        choices = []
        for wave in range(WAVES):
            index = self.next_load[wave]
            if index < len(self.wave_loads[wave]):
                load = self.wave_loads[wave][index]
                if self._load_sendable(load, t):
                    choices.append((load.load.not_before, wave, load))
        if choices:
            _, _, load = min(choices, key=lambda c: c[:2])
            self.lr_credits -= 1
            self.next_load[load.wave] += 1
            load.sent = t
            self.lr_north.append(load)

    def _retire(self, t, granted):
        for item in self.unwritten:
            if item.write_cycle == t:
                self.inflight[(item.wave, item.reg)].remove(item)
        self.unwritten = [item for item in self.unwritten if item.write_cycle > t]

        for entry in self.lr_written:
            self.inflight[(entry.wave, entry.load.reg)].remove(entry.write)
        self.lr_written = []

        # pending ends with the write decision, two cycles before the write lands
        for entry in self.lr_decided:
            self.pending[(entry.wave, entry.load.reg)] -= 1
        self.lr_decided = []

        # a load return is pending from the edge that registers it
        for entry in self.lr_north:
            entry.write = Write(entry.wave, entry.load.reg, entry.load.mask, entry.seq, entry.ident, "lr",
                                value=entry.load.data)
            self.inflight[(entry.wave, entry.load.reg)].append(entry.write)
            self.pending[(entry.wave, entry.load.reg)] += 1

        if granted[0] is not None:
            self.pair_credits[granted[0]] += 1
        if granted[1]:
            self.lr_credits += 1

    def step(self):
        t = self.cycle
        self._bank_reads(t)
        self._crossbar(t)
        self._bank_writes(t)
        self._write_buffer(t)
        self._load_entries(t)
        decode_record = self.decode
        decode_free = self._decode(t)
        self._select(t, decode_free, decode_record)
        self._load_decision(t)
        granted = self._credits(t)
        self._sequencer(t)
        self._retire(t, granted)
        self.counters["cycles"] += 1
        self.cycle += 1

    def drained(self):
        return (self.counters["pairs"] == len(self.pair_records)
                and self.counters["lr_writes"] == len(self.load_records)
                and not self.unwritten and not self.lr_entries and not self.owed_pairs and not self.owed_loads
                and all(not q for q in self.queues) and self.decode is None)

    def run(self, max_cycles=None):
        if max_cycles is None:
            max_cycles = 400 + 40 * (len(self.pair_records) + len(self.load_records))
        while not self.drained():
            if self.cycle >= max_cycles:
                self.errors.append(f"cycle {self.cycle}: work left after the cycle limit")
                break
            self.step()
        self._final_checks()
        return self

    def _final_checks(self):
        if self.pair_credits != [PAIR_CREDITS] * WAVES or self.lr_credits != LR_CREDITS:
            self.errors.append("idle credit counts are not full")

    def register_mismatches(self):
        mismatches = []
        for wave in range(WAVES):
            for reg in range(VREGS):
                if not np.array_equal(self.register_file[wave, reg], self.final_state[wave, reg]):
                    mismatches.append((wave, reg))
        return mismatches

    def pair_rate(self):
        issued = sorted(r.finished for r in self.pair_records if r.finished is not None)
        skip = len(issued) // 10
        first, last = skip, len(issued) - skip - 1
        if last <= first or issued[last] == issued[first]:
            return float("nan")
        return (last - first) / (issued[last] - issued[first])


# workloads

def _pick(rng, choices):
    return choices[rng.randrange(len(choices))] if choices else None


def _register_in_bank(rng, bank, blocked, exclude=()):
    return _pick(rng, [r for r in range(bank, VREGS, BANKS) if r not in blocked and r not in exclude])


def stream_pair(rng, wave, blocked, same_bank_destinations=False, illegal=None, forward=None, kept=()):
    banks = list(range(BANKS))
    rng.shuffle(banks)
    if forward is not None:
        banks.remove(bank_of(forward))
        banks.insert(0, bank_of(forward))
    regs = [_register_in_bank(rng, b, blocked) for b in banks]
    sources = [SCALAR if r is None else vreg(r) for r in regs]
    xsrc = [sources[0], sources[1], SCALAR]
    ysrc = [sources[2], sources[3], sources[0]]

    # X reads a result due to be forwarded next to a register of the same bank
    if forward is not None:
        xsrc[2] = vreg(forward)

    # one source is moved onto a second register of a bank that is already read
    if illegal is not None and regs[0] is not None:
        other = _register_in_bank(rng, banks[0], blocked, (regs[0],))
        third = _register_in_bank(rng, banks[0], blocked, (regs[0], other))
        if other is not None:
            if illegal == "cross":
                ysrc[0], ysrc[2] = vreg(other), SCALAR
            elif illegal == "triple" and third is not None:
                xsrc[1], xsrc[2] = vreg(other), vreg(third)
            else:
                xsrc[1] = vreg(other)

    xdst = _pick(rng, [r for r in range(VREGS) if r not in kept])
    if same_bank_destinations:
        ydst = _pick(rng, [r for r in range(bank_of(xdst), VREGS, BANKS) if r != xdst and r not in kept])
    else:
        ydst = _pick(rng, [r for r in range(VREGS) if r != xdst and r not in kept])
    return Pair(wave, rng.randrange(1, 64), rng.randrange(1, 64), xdst, ydst, tuple(xsrc), tuple(ysrc),
                rng.getrandbits(32))


def sustained_stream(waves, pairs, seed=1, window=12, same_bank_destinations=False,
                     illegal_share=0.0, illegal_kind="mixed", forward_distance=None, start=0):
    rng = random.Random(seed)
    programs = {w: [] for w in waves}
    recent = {w: deque(maxlen=2 * window) for w in waves}
    for n in range(pairs):
        wave = waves[n % len(waves)]
        illegal = None
        if rng.random() < illegal_share:
            illegal = rng.choice(["cross", "double", "triple"]) if illegal_kind == "mixed" else illegal_kind

        # with a forward distance d, the X result of the pair d places back is read, so no pair in
        # between may write it again
        earlier = programs[wave]
        forward = None
        kept = ()
        if forward_distance is not None:
            if len(earlier) >= forward_distance:
                forward = earlier[-forward_distance].xdst
            kept = {pair.xdst for pair in earlier[len(earlier) - forward_distance + 1:]}

        pair = stream_pair(rng, wave, set(recent[wave]), same_bank_destinations, illegal, forward, kept)
        pair.not_before = start
        programs[wave].append(pair)
        recent[wave].extend((pair.xdst, pair.ydst))
    return programs


def four_pair_case(base=200, waves=(0, 1, 2, 3)):
    programs = {}
    for index, wave in enumerate(waves):
        programs[wave] = [Pair(wave, 1 + index, 2 + index, 4 * index, 4 * index + 16,
                               (SCALAR, NO_SOURCE, NO_SOURCE), (SCALAR, NO_SOURCE, NO_SOURCE),
                               0x100 + index, not_before=base + index)]
    return programs


def measure(programs, **options):
    model = VrfModel(programs, **options).run()
    clashes = sum(not is_legal(r.pair, options.get("split_all", False)) for r in model.pair_records)
    return model, clashes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Seafarer-VRF reference model: predicted figures")
    parser.add_argument("--pairs", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--illegal-share", type=float, default=0.25)
    parser.add_argument("--illegal-kind", choices=("mixed", "cross", "double", "triple"), default="mixed")
    parser.add_argument("--window", type=int, default=12,
                        help="pairs of the same wave whose destinations a source never reads")
    parser.add_argument("--forward-distance", type=int, default=6,
                        help="pairs between a producer and its reader in the forwarded-clash stream")
    parser.add_argument("--trace", action="store_true", help="print the four-pair case cycle by cycle")
    args = parser.parse_args(argv)

    all_waves = list(range(WAVES))

    # the forwarded-clash stream starts once every credit is granted. Started cold, at one pair in 16
    # cycles, its readers miss the forward cycles, split, and stay at that pace
    forwarded = sustained_stream([0], args.pairs, args.seed, args.window, forward_distance=args.forward_distance,
                                 start=WAVES * PAIR_CREDITS)
    runs = [
        ("16 waves", sustained_stream(all_waves, args.pairs, args.seed, args.window), {}),
        ("one wave", sustained_stream([0], args.pairs, args.seed, args.window), {}),
        (f"illegal share {args.illegal_share:g}",
         sustained_stream(all_waves, args.pairs, args.seed, args.window,
                          illegal_share=args.illegal_share, illegal_kind=args.illegal_kind), {}),
        ("X and Y in one bank", sustained_stream(all_waves, args.pairs, args.seed, args.window,
                                                 same_bank_destinations=True), {}),
        ("forwarded clash", forwarded, {}),
        ("forwarded clash, no fwd", forwarded, {"no_forward": True}),
        ("forwarded clash, cold", sustained_stream([0], args.pairs, args.seed, args.window,
                                                   forward_distance=args.forward_distance), {}),
        ("four-pair case", four_pair_case(), {}),
    ]

    failed = False
    print(f"{'stream':<25}{'pairs':>7}{'rate':>8}{'clashes':>9}{'splits':>8}{'fwds':>7}{'holds':>7}"
          f"{'buffer':>8}{'errors':>8}")
    for name, programs, options in runs:
        model, clashes = measure(programs, seed=args.seed, **options)
        counters = model.counters
        rate = model.pair_rate()
        rate_text = f"{rate:.3f}" if counters["pairs"] >= 100 else "-"
        errors = len(model.errors) + len(model.register_mismatches())
        failed |= errors > 0
        print(f"{name:<25}{counters['pairs']:>7}{rate_text:>8}{clashes:>9}{counters['splits']:>8}"
              f"{counters['forwards']:>7}{counters['hold_wbuf']:>7}{model.max_write_buffer:>8}{errors:>8}")
        for message in model.errors[:5]:
            print(f"  {message}")

    if args.trace:
        model, _ = measure(four_pair_case(), seed=args.seed)
        print()
        print(f"{'wave':>4}{'arrive':>8}{'select':>8}{'crossbar':>10}{'south':>7}{'credit':>8}  writes")
        for record in model.pair_records:
            writes = ", ".join(f"v{w.reg}@{w.write_cycle}" for w in record.writes.values())
            print(f"{record.wave:>4}{record.arrival:>8}{record.select:>8}{record.crossbar[-1]:>10}"
                  f"{min(record.south.values()):>7}{record.credit:>8}  {writes}")
        print()
        for event in model.write_log:
            print(f"cycle {event.cycle} bank {event.bank} row {event.row} wave {event.wave} v{event.reg} "
                  f"from {event.source}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
