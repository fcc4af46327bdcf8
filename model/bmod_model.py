import os
import re
from collections import deque, namedtuple

import bmod_const

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_value(name, path=os.path.join(ROOT, "rtl", "bmod_pkg.sv")):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


SPAN = package_value("SPAN")
AFULL_WORDS = package_value("QUEUE_AFULL_WORDS")

MAPPER = bmod_const.mapper_tables()
RRC_TAPS = bmod_const.rrc_taps(SPAN)
TWIDDLE = [bmod_const.twiddle(e) for e in range(16)]
PROTOTYPE = bmod_const.prototype_taps()
ROTATION = [bmod_const.rotation(n) for n in range(32)]
QUARTER_WAVE = bmod_const.quarter_wave_table()

# GRID
FRAME_CYCLES = 16
PERIOD_CYCLES = 32
STROBE_TO_FRAME = 5           # a strobe at the pin in cycle s starts a frame in cycle s + 5
PRESENT_MIN = 1               # a word accepted in cycle a is never present in a round that starts by cycle a
PRESENT_MAX = 64              # and always present in a round that starts 64 or more cycles later
FETCH_MIN = 16                # 16 entries, one per cycle
FETCH_MAX = 64
FLUSH_BEFORE = 4              # rounds this close to a flush decision may already be cleared
FLUSH_AFTER = 40              # rounds this long after it must be cleared
PREFETCH_WORDS = 2            # unpack and prefetch registers, 32 symbols

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0004
SWAP = 0x0008
SLOTS = 0x000C
UNDERFLOW = 0x0010
ID = 0x0020
FSTATUS = 0x0024
ID_VALUE = 0x626D6F64
STATUS_STROBE_ERR = 1 << 8


def plan_address(bank, entry, high=False):
    return (0x1000 if bank == 0 else 0x1800) + 8 * entry + (4 if high else 0)


def table_address(partition, word):
    return 0x4000 + 0x800 * partition + 4 * word


def punder_address(partition):
    return 0x4400 + 0x800 * partition


def qlevel_address(carrier):
    return 0x4410 + 0x800 * (carrier >> 2) + 4 * (carrier & 3)


# ARITHMETIC

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev2(value):
    return ((value & 1) << 1) | ((value >> 1) & 1)


def times_j(point, power):
    re_part, im_part = point
    power &= 3
    if power == 0:
        return (re_part, im_part)
    if power == 1:
        return (-im_part, re_part)
    if power == 2:
        return (-re_part, -im_part)
    return (im_part, -re_part)


def rrc_sample(delay, phase):
    acc_i = 0
    acc_q = 0
    for k in range(SPAN):
        tap = RRC_TAPS[2 * k + phase]
        acc_i += (delay[k][0] * tap) >> 4
        acc_q += (delay[k][1] * tap) >> 4
    return (sat16(round_shift(acc_i, 6)), sat16(round_shift(acc_q, 6)))


def table_lookup(word, phi):
    c0 = signed16(word >> 16)
    s0 = signed16(word)
    quadrant = (phi >> 30) & 3
    if quadrant == 0:
        return (c0, s0)
    if quadrant == 1:
        return (-s0, c0)
    if quadrant == 2:
        return (-c0, -s0)
    return (s0, -c0)


def mix(y, cosine, sine):
    m_i = sat16(round_shift(y[0] * cosine - y[1] * sine, 15))
    m_q = sat16(round_shift(y[0] * sine + y[1] * cosine, 15))
    return (m_i, m_q)


def apply_gain(m, gain):
    return (sat16(round_shift(m[0] * gain, 12)), sat16(round_shift(m[1] * gain, 12)))


def transform(x):
    """Inverse 16-point transform of one frame of carrier samples, as the channelizer rounds it."""
    b_terms = [[None] * 4 for _ in range(4)]
    for n2 in range(4):
        for k1 in range(4):
            a_re = 0
            a_im = 0
            for n1 in range(4):
                term = times_j(x[4 * n1 + n2], n1 * k1)
                a_re += term[0]
                a_im += term[1]
            cosine, sine = TWIDDLE[n2 * k1]
            b_terms[n2][k1] = (round_shift(a_re * cosine - a_im * sine, 14),
                               round_shift(a_re * sine + a_im * cosine, 14))
    v = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            x_re = 0
            x_im = 0
            for n2 in range(4):
                term = times_j(b_terms[n2][k1], n2 * k2)
                x_re += term[0]
                x_im += term[1]
            v[k1 + 4 * k2] = (round_shift(x_re, 3), round_shift(x_im, 3))
    return v


def synthesis_output(history, parity, branch):
    """history[k] is the transform output of frame F - k."""
    p_re = 0
    p_im = 0
    for k in range(4):
        tap = PROTOTYPE[16 * k + branch]
        p_re += tap * history[k][branch][0]
        p_im += tap * history[k][branch][1]
    z_re = sat16(round_shift(p_re, 13))
    z_im = sat16(round_shift(p_im, 13))
    cosine, sine = ROTATION[16 * parity + branch]
    return (sat16(round_shift(z_re * cosine - z_im * sine, 14)),
            sat16(round_shift(z_re * sine + z_im * cosine, 14)))


# PLAN ENTRIES

Context = namedtuple("Context", "mod freq phase gain")
OFF = Context(0, 0, 0, 0)


def plan_entry(freq=0, phase=0, gain=0, mod=0):
    return (freq & 0xFFFFFFFF) | ((phase & 0xFFFF) << 32) | ((gain & 0xFFF) << 48) | ((mod & 3) << 60)


def decode_entry(entry):
    return Context(mod=(entry >> 60) & 3, freq=entry & 0xFFFFFFFF, phase=(entry >> 32) & 0xFFFF,
                   gain=(entry >> 48) & 0xFFF)


def unpack_word(word):
    return [(word >> (4 * n)) & 0xF for n in range(16)]


# TIMELINES

class Trace:
    """A value over time: (cycle, value) changes, value None where it is not defined."""

    def __init__(self, value):
        self.changes = [(-(1 << 40), value)]

    def set(self, cycle, value):
        if self.changes[-1][1] == value:
            return
        if cycle < self.changes[-1][0]:
            raise ValueError("trace written out of order")
        self.changes.append((cycle, value))

    def at(self, cycle):
        value = self.changes[0][1]
        for when, new in self.changes:
            if when > cycle:
                break
            value = new
        return value

    def over(self, first, last):
        """The set of values taken in cycles first to last."""
        values = {self.at(first)}
        for when, new in self.changes:
            if first < when <= last:
                values.add(new)
        return values


# CARRIER

class Carrier:
    def __init__(self, index):
        self.index = index
        self.partition = index >> 2
        self.offset = 4 * bitrev2(index & 3)
        self.underflow = Trace(0)
        self.queue = deque()           # [present cycle, symbol, earliest acceptance cycle]
        self.takes = []                # cycles of rounds that took a queued symbol
        self.words = []                # (earliest, deadline) acceptance cycles of every word
        self.clears = [-(1 << 40)]     # cycles of flushes
        self.loads_on = []             # cycles of loads of a context with a modulation
        self.clear()

    def clear(self, cycle=None):
        """A flush in a cycle keeps the words accepted after it."""
        self.pending = OFF
        self.active = OFF
        self.phi = 0
        self.delay = [(0, 0)] * SPAN
        self.load_cycle = None
        if cycle is None:
            self.queue.clear()
        else:
            self.queue = deque(item for item in self.queue if item[2] > cycle)
        self.debt = 0

    def idle(self):
        return (self.active.gain == 0 or all(point == (0, 0) for point in self.delay)) and \
            self.pending == OFF and self.load_cycle is None

    def round(self, start, frame_start, parity, table, used):
        """One carrier sample. Returns (i, q)."""
        if self.load_cycle is not None:
            period = (frame_start - self.load_cycle) // PERIOD_CYCLES
            if period == SPAN and parity == 0:
                self.active = self.pending
                self.phi = (self.active.phase << 16) & 0xFFFFFFFF
            in_guard = period < SPAN
        else:
            in_guard = False
        due = parity == 0 and not in_guard and self.active.mod != 0
        present = bool(self.queue) and self.queue[0][0] <= start

        symbol = None
        if due:
            if self.debt == 0 and present:
                symbol = self.queue.popleft()[1]
                self.takes.append(start)
            else:
                self.underflow.set(start, 1)
                if present:
                    self.queue.popleft()
                else:
                    self.debt += 1
        elif self.debt != 0 and present:
            self.queue.popleft()
            self.debt -= 1

        if parity == 0:
            point = MAPPER[self.active.mod][symbol] if symbol is not None else (0, 0)
            self.delay = [point] + self.delay[:-1]

        y = rrc_sample(self.delay, parity)
        if y == (0, 0) or self.active.gain == 0:
            x = (0, 0)
        else:
            address = (self.phi >> 22) & 0xFF
            used.add((self.partition, address))
            word = table[self.partition][address]
            if word is None:
                raise ValueError(f"carrier {self.index} reads table word {address} of partition "
                                 f"{self.partition}, which was never written")
            cosine, sine = table_lookup(word, self.phi)
            x = apply_gain(mix(y, cosine, sine), self.active.gain)
        self.phi = (self.phi + self.active.freq) & 0xFFFFFFFF
        return x


# BANK

class Bank:
    """The core of the bank over one stretch between core resets.

    Cycles count from the stretch's base. Events are applied to rounds that start at or after
    their cycle. The SRAM contents (plan banks, tables) are passed in and kept by the caller.
    """

    def __init__(self, plan, table):
        self.plan = plan
        self.table = table
        self.staged_low = 0
        self.slots = 0
        self.run = Trace(0)
        self.active_bank = Trace(0)
        self.swap_pending = Trace(0)
        self.armed = Trace(0)
        self.running = Trace(0)
        self.strobe_err = Trace(0)
        self.carriers = [Carrier(c) for c in range(16)]
        self.shadow_slot = 0
        self.shadow = [OFF] * 16
        self.fetch_start = None
        self.current_slot = None
        self.events = []              # (cycle, order, action, args)
        self.order = 0
        self.epochs = []              # [origin, {frame: [16 samples]}]
        self.unknown_rounds = []      # (first, last) cycles of round starts whose samples are undefined
        self.used_words = set()
        self.end = None
        self.log = []

    # EVENTS

    def schedule(self, cycle, action, *args):
        self.events.append((cycle, self.order, action, args))
        self.order += 1

    def host_write(self, cycle, address, data):
        self.schedule(cycle, "write", address, data)

    def strobe(self, cycle, marked):
        self.schedule(cycle, "strobe", marked)

    def beat(self, carrier, word, earliest, deadline, present):
        """A word accepted in cycles earliest to deadline, present in rounds from cycle present on."""
        carrier_state = self.carriers[carrier]
        for symbol in unpack_word(word):
            carrier_state.queue.append([present, symbol, earliest])
        carrier_state.words.append((earliest, deadline))

    def rejected_strobes(self, cycle):
        self.schedule(cycle, "reject_armed")

    # SEQUENCER

    def slot_count(self, bank):
        return ((self.slots >> (4 * bank)) & 0xF) + 1

    def start_fetch(self, cycle, slot):
        if slot == 0 and self.swap_pending.at(cycle):
            self.active_bank.set(cycle, 1 - self.active_bank.at(cycle))
            self.swap_pending.set(cycle, 0)
        bank = self.active_bank.at(cycle)
        entries = []
        for carrier in range(16):
            entry = self.plan[bank][16 * slot + carrier]
            if entry is None:
                raise ValueError(f"plan bank {bank} entry {16 * slot + carrier} is fetched but never written")
            entries.append(decode_entry(entry))
        self.shadow_slot = slot
        self.shadow = entries
        self.fetch_start = cycle

    def shadows_complete(self, cycle):
        if self.fetch_start is None:
            return False
        if cycle >= self.fetch_start + FETCH_MAX:
            return True
        if cycle < self.fetch_start + FETCH_MIN:
            return False
        raise ValueError(f"strobe in cycle {cycle} falls in the fetch that began in cycle {self.fetch_start}")

    def on_grid(self, cycle):
        origin = self.epochs[-1][0]
        return (cycle + STROBE_TO_FRAME - origin) % PERIOD_CYCLES == 0

    def do_strobe(self, cycle, marked):
        if not self.run.at(cycle):
            self.log.append((cycle, "strobe ignored, RUN is 0"))
            return
        if self.armed.at(cycle):
            if marked and self.shadows_complete(cycle):
                self.armed.set(cycle, 0)
                self.running.set(cycle, 1)
                self.changeover(cycle, new_grid=True)
            else:
                self.strobe_err.set(cycle, 1)
                self.log.append((cycle, "strobe rejected while armed"))
            return
        on_grid = self.on_grid(cycle)
        if on_grid and self.shadows_complete(cycle) and marked == (self.shadow_slot == 0):
            self.changeover(cycle, new_grid=False)
        else:
            self.strobe_err.set(cycle, 1)
            self.log.append((cycle, "strobe rejected while running"))
            self.flush(cycle)
            self.running.set(cycle, 0)
            self.armed.set(cycle, 1)
            self.start_fetch(cycle + 1, 0)

    def changeover(self, cycle, new_grid):
        load = cycle + STROBE_TO_FRAME
        self.schedule(load, "load", list(self.shadow), new_grid)
        self.current_slot = self.shadow_slot
        self.log.append((cycle, f"changeover to slot {self.current_slot} of bank {self.active_bank.at(cycle)}"))
        next_slot = self.current_slot + 1
        if next_slot >= self.slot_count(self.active_bank.at(cycle)):
            next_slot = 0
        self.start_fetch(cycle + 1, next_slot)

    def do_load(self, cycle, entries, new_grid):
        if new_grid:
            self.start_epoch(cycle)
        for carrier, entry in zip(self.carriers, entries):
            carrier.pending = entry
            carrier.load_cycle = cycle
            if entry.mod != 0:
                carrier.loads_on.append(cycle)

    def flush(self, cycle):
        self.unknown_rounds.append((cycle - FLUSH_BEFORE, cycle + FLUSH_AFTER - 1))
        self.schedule(cycle + FLUSH_AFTER, "clear", cycle)

    def do_clear(self, cycle, decided):
        for carrier in self.carriers:
            for earliest, deadline in carrier.words:
                if earliest <= cycle and deadline >= decided - FLUSH_BEFORE:
                    raise ValueError(f"a word of carrier {carrier.index} is accepted during a flush")
            carrier.clear(cycle)
            carrier.clears.append(cycle)

    def do_write(self, cycle, address, data):
        if address == CTRL:
            run = data & 1
            if run and not self.run.at(cycle):
                self.run.set(cycle, 1)
                self.armed.set(cycle, 1)
                self.start_fetch(cycle, 0)
            elif not run and self.run.at(cycle):
                self.run.set(cycle, 0)
                self.armed.set(cycle, 0)
                self.running.set(cycle, 0)
                self.fetch_start = None
                self.flush(cycle)
        elif address == STATUS:
            if data & STATUS_STROBE_ERR:
                self.strobe_err.set(cycle, 0)
        elif address == SWAP:
            if data & 1:
                if self.run.at(cycle):
                    self.swap_pending.set(cycle, 1)
                else:
                    self.active_bank.set(cycle, 1 - self.active_bank.at(cycle))
        elif address == SLOTS:
            self.slots = data & 0xFF
        elif address == UNDERFLOW:
            for carrier in self.carriers:
                if (data >> carrier.index) & 1:
                    carrier.underflow.set(cycle, 0)
        elif 0x1000 <= address < 0x2000:
            bank = (address >> 11) & 1
            entry = (address & 0x7FF) >> 3
            if address & 4:
                self.plan[bank][entry] = (data << 32) | self.staged_low
            else:
                self.staged_low = data
        elif 0x4000 <= address < 0x6000:
            partition = (address - 0x4000) >> 11
            offset = (address - 0x4000) & 0x7FF
            if offset < 0x400:
                self.table[partition][offset >> 2] = data
            elif offset == 0x400:
                for local in range(4):
                    if (data >> local) & 1:
                        self.carriers[4 * partition + local].underflow.set(cycle, 0)

    def reject_armed(self, cycle):
        if self.run.at(cycle) and self.armed.at(cycle):
            self.strobe_err.set(cycle, 1)

    # TIME

    def start_epoch(self, origin):
        if self.epochs:
            self.finish_frame(origin)
        self.epochs.append([origin, {}])
        self.frame = 0
        self.frame_samples = [None] * 16
        self.slot_index = 0

    def finish_frame(self, cutoff):
        """Complete the frame in progress when a new grid starts; its later rounds see idle carriers."""
        origin, frames = self.epochs[-1]
        frame_start = origin + FRAME_CYCLES * self.frame
        if self.slot_index == 0:
            return
        for carrier in self.carriers:
            if frame_start + carrier.offset >= cutoff:
                if not carrier.idle():
                    raise ValueError("a new grid starts while a carrier is still transmitting")
                self.frame_samples[carrier.index] = (0, 0)
        frames[self.frame] = self.frame_samples

    def next_round(self):
        if not self.epochs:
            return None
        origin = self.epochs[-1][0]
        return origin + FRAME_CYCLES * self.frame + 4 * self.slot_index

    def do_rounds(self, start):
        origin, frames = self.epochs[-1]
        frame_start = origin + FRAME_CYCLES * self.frame
        parity = self.frame & 1
        unknown = any(first <= start <= last for first, last in self.unknown_rounds)
        for carrier in self.carriers:
            if carrier.offset != 4 * self.slot_index:
                continue
            x = carrier.round(start, frame_start, parity, self.table, self.used_words)
            if unknown:
                x = None
                if carrier.underflow.at(start) == 1 and carrier.underflow.at(start - 1) != 1:
                    carrier.underflow.set(start, None)
            self.frame_samples[carrier.index] = x
        self.slot_index += 1
        if self.slot_index == 4:
            frames[self.frame] = self.frame_samples
            self.frame += 1
            self.frame_samples = [None] * 16
            self.slot_index = 0

    def run_until(self, end):
        self.end = end
        while True:
            pending = [event for event in self.events if event[0] < end]
            next_event = min(pending) if pending else None
            round_cycle = self.next_round()
            if round_cycle is not None and round_cycle >= end:
                round_cycle = None
            if next_event is None and round_cycle is None:
                break
            if next_event is not None and (round_cycle is None or next_event[0] <= round_cycle):
                self.events.remove(next_event)
                cycle, _, action, args = next_event
                if action == "write":
                    self.do_write(cycle, *args)
                elif action == "strobe":
                    self.do_strobe(cycle, *args)
                elif action == "load":
                    self.do_load(cycle, *args)
                elif action == "clear":
                    self.do_clear(cycle, *args)
                elif action == "reject_armed":
                    self.reject_armed(cycle)
                else:
                    raise ValueError(action)
            else:
                self.do_rounds(round_cycle)
        self.mark_unknown_rounds()

    def mark_unknown_rounds(self):
        for origin, frames in self.epochs:
            for frame, samples in frames.items():
                frame_start = origin + FRAME_CYCLES * frame
                for carrier in self.carriers:
                    start = frame_start + carrier.offset
                    if any(first <= start <= last for first, last in self.unknown_rounds):
                        samples[carrier.index] = None

    # DAC SAMPLES

    def dac(self, end):
        """Output sample per frame-time cycle 0 to end - 1 (add DAC_LATENCY for the dac_* cycle); None is undefined."""
        out = [(0, 0)] * end
        zero_v = [(0, 0)] * 16
        history = [zero_v, zero_v, zero_v]
        for number, (origin, frames) in enumerate(self.epochs):
            limit = self.epochs[number + 1][0] if number + 1 < len(self.epochs) else end
            if any(v is None or v != zero_v for v in history):
                history = [None, None, None]
            else:
                history = [zero_v, zero_v, zero_v]
            frame = 0
            while origin + FRAME_CYCLES * frame < limit:
                samples = frames.get(frame)
                if samples is None:
                    break
                if any(x is None for x in samples):
                    v = None
                else:
                    v = transform(samples)
                window = [v] + history
                for branch in range(16):
                    cycle = origin + FRAME_CYCLES * frame + branch
                    if cycle >= limit or cycle >= end or cycle < 0:
                        continue
                    if any(item is None for item in window):
                        out[cycle] = None
                    else:
                        out[cycle] = synthesis_output(window, frame & 1, branch)
                history = [v] + history[:2]
                frame += 1
            if number + 1 == len(self.epochs):
                for cycle in range(max(0, origin + FRAME_CYCLES * frame), end):
                    out[cycle] = None
        return out

    # REGISTERS

    def register_traces(self, address):
        """(trace, bit) pairs that make up a register, for the stability check of a read."""
        if address == STATUS:
            return [(self.active_bank, 0), (self.swap_pending, 1), (self.armed, 2), (self.running, 3),
                    (self.strobe_err, 8)]
        if address == CTRL:
            return [(self.run, 0)]
        if address == UNDERFLOW:
            return [(carrier.underflow, carrier.index) for carrier in self.carriers]
        if 0x4400 <= address < 0x6000 and (address - 0x4000) & 0x7FF == 0x400:
            partition = (address - 0x4000) >> 11
            return [(self.carriers[4 * partition + local].underflow, local) for local in range(4)]
        return None

    def queue_level(self, carrier, first, last):
        """Lowest and highest words in use in the queue of a carrier that took no symbol since its flush,
        for a read sampling in cycles first to last. Its unpack and prefetch registers may hold two words."""
        state = self.carriers[carrier]
        last_clear = max(cycle for cycle in state.clears if cycle <= first)
        if any(first < cycle <= last + FLUSH_AFTER for cycle in state.clears):
            raise ValueError(f"queue of carrier {carrier} is flushed during the read")
        if any(last_clear < cycle <= last for cycle in state.loads_on):
            raise ValueError(f"queue level of carrier {carrier} depends on its reads")
        level = 0
        for earliest, deadline in state.words:
            if earliest < last_clear:
                if deadline >= last_clear - FLUSH_AFTER:
                    raise ValueError(f"a word of carrier {carrier} is accepted during a flush")
                continue
            if deadline + PRESENT_MAX <= first:
                level += 1
            elif earliest <= last:
                raise ValueError(f"queue level of carrier {carrier} changes during the read")
        return max(0, level - PREFETCH_WORDS), level

    def read_window(self, address, first, last):
        """Value and defined-bit mask of a register read that samples somewhere in cycles first to last."""
        traces = self.register_traces(address)
        if traces is None:
            raise ValueError(f"no timed read model for address {address:#06x}")
        value = 0
        mask = 0
        for trace, bit in traces:
            values = trace.over(first, last)
            if len(values) == 1 and None not in values:
                value |= values.pop() << bit
                mask |= 1 << bit
        return value, mask
