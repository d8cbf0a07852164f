#!/usr/bin/env python3

import argparse
import copy
import os
import random
import sys

MASK32 = 0xFFFFFFFF

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
ANGLE_WINDOW = 0x05
TRACK_WINDOW = 0x06
POSITION = 0x07
TRACK_LOAD = 0x08
ADC_OVERFLOW = 0x09
QUEUE_LEVEL = 0x0A
TAPS_REG = 0x0B
LOW = 0x0
HIGH = 0x1
REPORT = 0x2
HAZE_SHIFT = 0x3
HAZE_RUN = 0x4
BASELINE = 0x5
COEFF = 0x6
SETS_PROCESSED = 0xC
SETS_SKIPPED = 0xD
RECORDS = 0xE
DROPS = 0xF
EVICTIONS = 0x40
BIST_RESULT = 0x48

CORE_RESET = 1
ADC_RESET = 2
COUNTER_CLEAR = 4
BIST_START = 8

ID_VALUE = 0x44445001
SUM_MAX = (1 << 21) - 1


def chan(n, offset):
    return 0x10 + 0x10 * n + offset


def sat16(value):
    return max(-32768, min(32767, value))


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


class Count:
    """Counter known to lie in [lo, hi]."""

    def __init__(self, lo=0, hi=None):
        self.lo = lo
        self.hi = lo if hi is None else hi

    def add(self, lo, hi=None):
        self.lo += lo
        self.hi += lo if hi is None else hi

    def merge(self, other):
        self.lo = min(self.lo, other.lo)
        self.hi = max(self.hi, other.hi)

    def exact(self):
        return self.lo == self.hi

    def __repr__(self):
        return "%d" % self.lo if self.exact() else "%d..%d" % (self.lo, self.hi)


def record_word(kind, channel, hits, track, set_index, fine, amplitude):
    return ((kind << 62) | (channel << 60) | (hits << 56) | (track << 40)
            | (set_index << 31) | (fine << 24) | (amplitude & 0xFFFFFF))


# CHANNEL
class Channel:
    def __init__(self, index, taps):
        self.index = index
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.low = 100
        self.high = 4000
        self.report = 250
        self.haze_shift = 6
        self.haze_run = 256
        self.coeff = [0] * self.centre + [256]
        self.processed = Count()
        self.skipped = Count()
        self.records = Count()
        self.evictions = Count()
        self.drops = Count()
        self.reset_datapath()
        self.sweep()

    def reset_datapath(self):
        self.history = [0] * self.taps
        self.taken = 0
        self.baseline = None
        self.run = 0
        self.relock = False

    def sweep(self):
        self.ways = [[None] * 512 for _ in range(3)]

    def clear_counters(self):
        for name in ("processed", "skipped", "records", "evictions", "drops"):
            setattr(self, name, Count())

    def taps_vector(self):
        half = [signed10(value) for value in self.coeff]
        return half + half[-2::-1]

    def state_key(self):
        table = tuple(tuple(tuple(entry) if entry else None for entry in way) for way in self.ways)
        return (tuple(self.history), min(self.taken, self.taps), self.baseline, self.run,
                self.relock, table)

    # filter and haze baseline
    def front_end(self, sample):
        self.history = [sample] + self.history[:-1]
        self.taken += 1
        if self.taken < self.taps:
            return 0
        accumulator = sum(h * x for h, x in zip(self.taps_vector(), self.history))
        y = sat16(accumulator >> 8)
        if self.baseline is None:
            self.baseline = y * 256
            self.run = 0
            return 0
        c = sat16(y - (self.baseline >> 8))
        update = False
        if c < self.low:
            update = True
            self.run = 0
            self.relock = False
        else:
            if self.relock:
                update = True
            self.run = min(self.run + 1, 4095)
            if self.haze_run != 0 and self.run == self.haze_run:
                self.relock = True
        if update:
            self.baseline += (y * 256 - self.baseline) >> self.haze_shift
        return c

    def baseline_value(self):
        return 0 if self.baseline is None else (self.baseline >> 8) & MASK32

    # candidate table
    def table(self, c, track, angle, angle_window, track_window):
        set_index = angle >> 7
        fine = angle & 0x7F
        entries = [self.ways[way][set_index] for way in range(3)]
        ages = [(track - entry[1]) % 65536 if entry else None for entry in entries]
        live = [entry is not None and ages[way] <= track_window for way, entry in enumerate(entries)]
        written = None
        record = None
        if self.low <= c < self.high:
            hits = [way for way in range(3)
                    if live[way] and abs(fine - entries[way][0]) <= angle_window]
            if hits:
                written = hits[0]
                entry_fine, entry_track, entry_hits, peak, total = entries[written]
                if ages[written] == 0:
                    peak = max(peak, c)
                else:
                    total = min(total + peak, SUM_MAX)
                    peak = c
                    entry_hits = min(entry_hits + 1, 15)
                    entry_track = track
                if entry_hits >= 2 and total + peak >= self.report:
                    record = record_word(0, self.index, entry_hits, track, set_index, fine, total + peak)
                    self.ways[written][set_index] = None
                else:
                    self.ways[written][set_index] = [entry_fine, entry_track, entry_hits, peak, total]
            else:
                free = [way for way in range(3) if not live[way]]
                if free:
                    written = free[0]
                else:
                    written = max(range(3), key=lambda way: (ages[way], -way))
                    self.evictions.add(1)
                self.ways[written][set_index] = [fine, track, 1, c, 0]
        elif c >= self.high:
            record = record_word(1, self.index, 0, track, set_index, fine, c)
        for way in range(3):
            if way != written and entries[way] is not None and not live[way]:
                self.ways[way][set_index] = None
        return record

    def step(self, sample, position, angle_window, track_window):
        valid, track, angle = position
        c = self.front_end(sample)
        self.processed.add(1)
        if not valid:
            self.skipped.add(1)
            return None, c
        record = self.table(c, track, angle, angle_window, track_window)
        if record is not None:
            self.records.add(1)
        return record, c


# CHIP
class Chip:
    def __init__(self, taps):
        self.taps = taps
        self.power_on()

    def power_on(self):
        self.channels = [Channel(n, self.taps) for n in range(3)]
        self.core_reset = False
        self.adc_reset = False
        self.irq_status = 0
        self.irq_enable = 0
        self.angle_window = 4
        self.track_window = 2
        self.adc_overflow = Count()
        self.bist_busy = False
        self.bist_done = False
        self.bist_pass = False
        self.bist_refused = False
        self.core_busy = True
        self.reset_position()

    def reset_position(self):
        self.valid = False
        self.track = 0
        self.angle = 0

    def state_key(self):
        return (tuple(channel.state_key() for channel in self.channels), self.valid, self.track,
                self.angle, self.irq_status)

    def held(self):
        return self.core_reset or self.bist_busy

    def hold_core(self):
        for channel in self.channels:
            channel.reset_datapath()
            channel.sweep()
        self.reset_position()
        self.core_busy = True

    # position
    def index(self):
        if self.held():
            return
        self.valid = True
        self.track = (self.track + 1) & 0xFFFF
        self.angle = 0

    def tick(self):
        if self.held():
            return
        self.angle = (self.angle + 1) & 0xFFFF

    # one set taken from the FIFO
    def take(self, samples):
        records = []
        position = (self.valid, self.track, self.angle)
        for channel, sample in zip(self.channels, samples):
            record, _ = channel.step(sample, position, self.angle_window, self.track_window)
            if record is not None:
                records.append(record)
                self.irq_status |= 1
        return records

    def clear_counters(self):
        for channel in self.channels:
            channel.clear_counters()
        self.adc_overflow = Count()

    # SPI
    def write(self, address, data):
        data &= MASK32
        if address == CONTROL:
            was_held = self.held()
            self.core_reset = bool(data & CORE_RESET)
            self.adc_reset = bool(data & ADC_RESET)
            if data & COUNTER_CLEAR:
                self.clear_counters()
            if data & BIST_START:
                if self.core_reset and not self.bist_busy:
                    self.bist_busy = True
                    self.bist_done = False
                    self.bist_refused = False
                else:
                    self.bist_refused = True
                    self.irq_status |= 8
            if self.held() and not was_held:
                self.hold_core()
            if was_held and not self.held():
                self.release_core()
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0xF
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == ANGLE_WINDOW:
            self.angle_window = data & 0x7F
        elif address == TRACK_WINDOW:
            self.track_window = data & 0xF
        elif address == TRACK_LOAD:
            if not self.held():
                self.track = data & 0xFFFF
        elif 0x10 <= address < 0x40:
            channel = self.channels[(address >> 4) - 1]
            offset = address & 0xF
            if offset == LOW:
                channel.low = data & 0x7FFF
            elif offset == HIGH:
                channel.high = data & 0x7FFF
            elif offset == REPORT:
                channel.report = data & 0x1FFFFF
            elif offset == HAZE_SHIFT:
                channel.haze_shift = data & 0xF
            elif offset == HAZE_RUN:
                channel.haze_run = data & 0xFFF
            elif COEFF <= offset <= COEFF + channel.centre:
                channel.coeff[offset - COEFF] = data & 0x3FF

    def release_core(self):
        for channel in self.channels:
            channel.reset_datapath()
            channel.sweep()
        self.reset_position()

    def bist_end(self):
        self.bist_busy = False
        self.bist_done = True
        self.bist_pass = True
        self.irq_status |= 4
        if not self.core_reset:
            self.release_core()

    def status(self):
        return (int(self.core_busy) | (int(self.valid) << 1) | (int(self.bist_busy) << 2)
                | (int(self.bist_done) << 3) | (int(self.bist_pass) << 4)
                | (int(self.bist_refused) << 5))

    def read(self, address):
        """Register value as an int, or a Count for a counter."""
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return int(self.core_reset) | (int(self.adc_reset) << 1)
        if address == STATUS:
            return self.status()
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == ANGLE_WINDOW:
            return self.angle_window
        if address == TRACK_WINDOW:
            return self.track_window
        if address == POSITION:
            return (self.track << 16) | self.angle
        if address == ADC_OVERFLOW:
            return self.adc_overflow
        if address == QUEUE_LEVEL:
            return 0
        if address == TAPS_REG:
            return self.taps
        if 0x10 <= address < 0x40:
            channel = self.channels[(address >> 4) - 1]
            offset = address & 0xF
            values = {LOW: channel.low, HIGH: channel.high, REPORT: channel.report,
                      HAZE_SHIFT: channel.haze_shift, HAZE_RUN: channel.haze_run,
                      BASELINE: channel.baseline_value(), SETS_PROCESSED: channel.processed,
                      SETS_SKIPPED: channel.skipped, RECORDS: channel.records,
                      DROPS: channel.drops}
            if offset in values:
                return values[offset]
            if COEFF <= offset <= COEFF + channel.centre:
                return channel.coeff[offset - COEFF]
            return 0
        if EVICTIONS <= address < EVICTIONS + 3:
            return self.channels[address - EVICTIONS].evictions
        return 0


RW_MASKS = {CONTROL: 0x3, IRQ_ENABLE: 0xF, ANGLE_WINDOW: 0x7F, TRACK_WINDOW: 0xF}
CHANNEL_RW_MASKS = {LOW: 0x7FFF, HIGH: 0x7FFF, REPORT: 0x1FFFFF, HAZE_SHIFT: 0xF, HAZE_RUN: 0xFFF}


# PROGRAM
OPS = {
    "END": 0x00, "SET": 0x01, "BEAT": 0x02, "ADC_PERIOD": 0x04, "ADC_WAIT": 0x05,
    "WAIT": 0x06, "SPI_W": 0x07, "SPI_R": 0x08, "SPI_RR": 0x09, "REC": 0x0A, "REC_WAIT": 0x0B,
    "REC_MODE": 0x0C, "REC_FLUSH": 0x0D, "SPI_R_DROPS": 0x0E, "RST": 0x0F, "PULSE": 0x10,
    "IRQ": 0x11, "SPI_ABORT": 0x12, "SPI_LONG": 0x13, "MARK": 0x14, "FIGURE": 0x15,
    "IRQ_TIME": 0x16, "LABEL": 0x18, "POLL": 0x19, "GAP": 0x1A, "WATCHDOG": 0x1B,
    "SET_RAMP": 0x1C, "REC_SERIES": 0x1D, "TEST_MODE": 0x1E, "TEST_RECORDS": 0x1F,
    "RST_STOPPED": 0x20,
}

SPI_FRAME_NS = 2520.0        # cs_n low to the end of the 110 ns gap after the frame
SPI_EDGE48_NS = 2380.0       # cs_n low to edge 48
PULSE_NS = 50.0
GUARD = 4                    # sets either side of a stream event that must not matter


class Set:
    def __init__(self, samples, tick=False, index=False, idle=0):
        self.samples = tuple(samples)
        self.tick = tick
        self.index = index
        self.idle = idle


def pack(samples):
    return (samples[0] & 0xFFF) | ((samples[1] & 0xFFF) << 12) | ((samples[2] & 0xFFF) << 24)


class Program:
    def __init__(self, name, taps, clk_ns=8.695):
        self.name = name
        self.taps = taps
        self.clk_ns = clk_ns
        self.adc_ns = 10.0
        self.chip = Chip(taps)
        self.words = []
        self.time = 0.0              # control thread
        self.adc_time = 0.0          # end of the queued ADC beats
        self.set_times = []
        self.pending_records = []    # (time, channel) since the last REC_WAIT
        self.mode = 0
        self.record_count = 0
        self.last_edge48 = 0.0
        self.labels = []

    # raw output
    def op(self, name, value=0, *extra):
        self.words.append((OPS[name] << 56) | (value & ((1 << 56) - 1)))
        self.words.extend(word & ((1 << 64) - 1) for word in extra)

    def label(self, text):
        self.labels.append(text)
        self.op("LABEL", len(self.labels))

    def write_file(self, path):
        with open(path, "w") as handle:
            handle.write("// generated by model/ddp_model.py (%s, TAPS=%d); do not edit\n"
                         % (self.name, self.taps))
            for number, text in enumerate(self.labels, 1):
                handle.write("// label %d: %s\n" % (number, text))
            for word in self.words:
                handle.write("%016x\n" % word)
            handle.write("%016x\n" % 0)

    # control thread
    def wait(self, ns):
        self.op("WAIT", int(ns))
        self.time += int(ns)

    def watchdog(self, us):
        self.op("WATCHDOG", int(us))

    def spi_write(self, address, data, cut=False, in_traffic=False):
        if not in_traffic and address not in (CONTROL, IRQ_STATUS, IRQ_ENABLE) and self.adc_time > self.time:
            self.adc_drain()
        self.op("SPI_W", (int(cut) << 47) | (address << 32) | (data & MASK32))
        self.last_edge48 = self.time + SPI_EDGE48_NS
        self.time += SPI_FRAME_NS
        self.chip.write(address, data)

    def spi_read(self, address, expect=None, mask=MASK32):
        value = self.chip.read(address) if expect is None else expect
        if isinstance(value, Count) and value.exact():
            value = value.lo
        if isinstance(value, Count):
            self.op("SPI_RR", (address << 32) | (value.lo & MASK32), value.hi & MASK32)
        elif isinstance(value, tuple):
            self.op("SPI_RR", (address << 32) | (value[0] & MASK32), value[1] & MASK32)
        else:
            self.op("SPI_R", (address << 32) | (value & mask & MASK32), mask)
        self.last_edge48 = self.time + SPI_EDGE48_NS
        self.time += SPI_FRAME_NS

    def poll(self, address, expect, mask, tries, estimate_ns):
        self.op("POLL", (address << 32) | expect, (tries << 32) | mask)
        self.time += estimate_ns

    def pulse(self, tick=False, index=False, count=1):
        if self.adc_time > self.time:
            self.adc_drain()
        self.op("PULSE", (count << 16) | (int(index) << 1) | int(tick))
        for _ in range(count):
            if index:
                self.chip.index()
            elif tick:
                self.chip.tick()
        self.time += PULSE_NS * count

    def goto(self, track, angle):
        """Move the position in idle time: load the track, index, then tick."""
        self.adc_drain()
        self.spi_write(TRACK_LOAD, (track - 1) & 0xFFFF)
        self.pulse(index=True)
        if angle:
            self.pulse(tick=True, count=angle)
        self.wait(100)
        assert (self.chip.track, self.chip.angle) == (track & 0xFFFF, angle)

    def advance(self, angle):
        """Tick forward to an angle on the current track."""
        self.adc_drain()
        if angle > self.chip.angle:
            self.pulse(tick=True, count=angle - self.chip.angle)
            self.wait(100)
        assert self.chip.angle == angle

    def irq(self, level):
        self.op("IRQ", int(level))

    # ADC thread
    def adc_period(self, ns):
        self.adc_drain()
        self.op("ADC_PERIOD", int(round(ns * 1000)))
        self.adc_ns = ns

    def adc_drain(self):
        self.op("ADC_WAIT", 1 << 32)
        self.time = max(self.time, self.adc_time) + 2 * self.adc_ns + 300

    def adc_wait_set(self, number):
        self.op("ADC_WAIT", number)
        self.time = max(self.time, self.set_times[number])

    def queue_sets(self, sets):
        """Queue sets for the ADC thread and return their first-beat times."""
        start = max(self.adc_time, self.time) + self.adc_ns
        times = []
        for item in sets:
            times.append(start)
            start += (2 + item.idle) * self.adc_ns
        self.adc_time = start
        first = len(self.set_times)
        self.set_times.extend(times)
        position = 0
        while position < len(sets):
            item = sets[position]
            repeat = 1
            while (position + repeat < len(sets) and repeat < 4096
                   and not sets[position + repeat].tick and not sets[position + repeat].index
                   and sets[position + repeat].samples == item.samples
                   and sets[position + repeat].idle == item.idle):
                repeat += 1
            self.op("SET", ((repeat - 1) << 44) | (item.idle << 40) | (int(item.index) << 37)
                    | (int(item.tick) << 36) | pack(item.samples))
            position += repeat
        return first

    def queue_ramp(self, first, step, count):
        start = max(self.adc_time, self.time) + self.adc_ns
        index = len(self.set_times)
        self.set_times.extend(start + 2 * self.adc_ns * n for n in range(count))
        self.adc_time = start + 2 * self.adc_ns * count
        self.op("SET_RAMP", ((count - 1) << 40) | pack(first), pack(step))
        return [tuple((first[k] + n * step[k]) & 0xFFF for k in range(3)) for n in range(count)], index

    def beats(self, beats):
        """Raw beats (frame, data) for framing cases; no model effect."""
        start = max(self.adc_time, self.time) + self.adc_ns
        for frame, data in beats:
            self.op("BEAT", (int(frame) << 18) | (data & 0x3FFFF))
        self.adc_time = start + len(beats) * self.adc_ns

    def mark(self, start):
        self.op("MARK", int(start))

    # test mode
    def test_mode(self, level):
        """Change test_mode inside an rst_n pulse. Beats then go on clk."""
        self.adc_drain()
        self.op("TEST_MODE", int(level))
        self.time += 300
        self.chip.power_on()
        self.adc_ns = self.clk_ns if level else 10.0

    def reset_clock_stopped(self):
        """rst_n pulse with clk stopped, started just after a first beat has been taken."""
        self.op("RST_STOPPED", 200)
        self.time = max(self.time, self.adc_time) + 500
        self.chip.power_on()

    def test_records(self, records):
        """Records seen on the report port in test mode, four distinct beats each."""
        for record in records:
            beats = [(record >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
            assert all(a != b for a, b in zip(beats, beats[1:])), hex(record)
        self.op("TEST_RECORDS", len(records), *records)
        self.time = max(self.time, self.adc_time) + 2500

    # model side of a stream
    def run_sets(self, chip, sets, shift, times=None):
        records = []
        events = {}
        for number, item in enumerate(sets):
            if item.tick or item.index:
                slot = min(max(number + shift, 0), len(sets))
                events.setdefault(slot, []).append(item)
        for number, item in enumerate(sets):
            for event in events.get(number, []):
                (chip.index if event.index else chip.tick)()
            for record in chip.take(item.samples):
                records.append((times[number] if times else 0.0, record))
        for event in events.get(len(sets), []):
            (chip.index if event.index else chip.tick)()
        return records

    def stream(self, sets, expect=True):
        """Queue sets, run them through the model and expect their records.

        Every tick and index in the stream is tried GUARD sets early and late, and
        the records and the final state must not change, because the pulse and the
        set meet asynchronously in the chip.
        """
        events = [number for number, item in enumerate(sets) if item.tick or item.index]
        for number in events:
            if number < GUARD or number >= len(sets) - GUARD:
                raise ValueError("%s: stream event at set %d is too near the stream edge"
                                 % (self.name, number))
        first = self.queue_sets(sets)
        times = self.set_times[first:first + len(sets)]
        outcome = None
        if events:
            for shift in range(-GUARD, GUARD + 1):
                trial = copy.deepcopy(self.chip)
                records = self.run_sets(trial, sets, shift)
                key = trial.state_key()
                if outcome is None:
                    outcome = ([record for _, record in records], key, trial)
                elif ([record for _, record in records], key) != outcome[:2]:
                    raise ValueError("%s: stream outcome depends on the event timing (shift %d)"
                                     % (self.name, shift))
                else:
                    for mine, theirs in zip(outcome[2].channels, trial.channels):
                        for counter in ("processed", "skipped", "records", "evictions"):
                            getattr(mine, counter).merge(getattr(theirs, counter))
        records = self.run_sets(self.chip, sets, 0, times)
        if outcome is not None:
            for mine, theirs in zip(self.chip.channels, outcome[2].channels):
                for counter in ("processed", "skipped", "records", "evictions"):
                    getattr(mine, counter).merge(getattr(theirs, counter))
        if expect:
            self.expect(records)
        return [record for _, record in records]

    def expect(self, records):
        """Expected records, one channel after another; runs that differ only by a constant
        amplitude step go out as one series."""
        for time, record in records:
            self.pending_records.append((time, (record >> 60) & 3))
        self.record_count += len(records)
        for channel in range(3):
            series = [record for _, record in records if (record >> 60) & 3 == channel]
            position = 0
            while position < len(series):
                first = series[position]
                length = 1
                step = None
                while position + length < len(series):
                    following = series[position + length]
                    previous = series[position + length - 1]
                    difference = ((following & 0xFFFFFF) - (previous & 0xFFFFFF)) & 0xFFFFFF
                    if following >> 24 != first >> 24 or (step is not None and difference != step):
                        break
                    step = difference
                    length += 1
                if length >= 3:
                    self.op("REC_SERIES", ((length - 1) << 40) | step, first)
                else:
                    length = 1
                    self.op("REC", 0, first)
                position += length

    def take_repeated(self, samples, lo, hi):
        """Model lo to hi identical sets at an uncertain moment; the state must not care."""
        if hi > lo:
            trial = copy.deepcopy(self.chip)
            extra = []
            for _ in range(hi):
                extra += trial.take(samples)
        records = []
        for _ in range(lo):
            records += self.chip.take(samples)
        if hi > lo:
            if records or extra or trial.state_key() != self.chip.state_key():
                raise ValueError("%s: uncertain sets change the state" % self.name)
            for channel in self.chip.channels:
                channel.processed.add(0, hi - lo)
                if not self.chip.valid:
                    channel.skipped.add(0, hi - lo)
        if records:
            raise ValueError("%s: uncertain sets make records" % self.name)

    def sets_between(self, first, last, start_ns, end_ns):
        return sum(1 for number in range(first, last) if start_ns <= self.set_times[number] < end_ns)

    # records
    def rec_mode(self, mode):
        self.op("REC_MODE", mode)
        self.mode = mode

    def rec_wait(self, timeout_us=200, check_transport=True):
        self.op("REC_WAIT", int(timeout_us * 1000))
        if check_transport and self.mode == 0:
            self.transport_check()
        drain = len(self.pending_records) * 8 * self.clk_ns
        self.time = max(self.time, self.adc_time) + drain + 1000
        self.pending_records = []

    def transport_check(self, limit=2):
        """Cycle model of the report path: no channel FIFO may come near full."""
        if not self.pending_records:
            return
        events = sorted(self.pending_records)
        start = events[0][0]
        cycles = [(int((time - start) / self.clk_ns), channel) for time, channel in events]
        fifos = [0, 0, 0]
        queue = 0
        busy = 0
        turn = 0
        position = 0
        cycle = 0
        worst = 0
        while position < len(cycles) or any(fifos) or queue or busy:
            while position < len(cycles) and cycles[position][0] <= cycle:
                fifos[cycles[position][1]] += 1
                position += 1
            worst = max(worst, max(fifos))
            if busy:
                busy -= 1
            elif queue:
                queue -= 1
                busy = 7
            if queue < 512:
                for offset in range(3):
                    channel = (turn + offset) % 3
                    if fifos[channel]:
                        fifos[channel] -= 1
                        queue += 1
                        turn = channel + 1
                        break
            cycle += 1
        if worst > limit:
            raise ValueError("%s: a channel FIFO reaches %d records; records would be dropped"
                             % (self.name, worst))

    def check_counters(self):
        for channel in range(3):
            for offset in (SETS_PROCESSED, SETS_SKIPPED, RECORDS, DROPS):
                self.spi_read(chan(channel, offset))
            self.spi_read(EVICTIONS + channel)
        self.spi_read(ADC_OVERFLOW)

    def end(self):
        self.op("END")


# STIMULUS HELPERS
def quiet(level, count, idle=0):
    return [Set(level if isinstance(level, tuple) else (level,) * 3, idle=idle) for _ in range(count)]


def boot(program, index=True):
    """Reset, wait for the sweep, take the first index in idle time."""
    program.op("RST", 200)
    program.time += 300
    program.chip.power_on()
    program.spi_read(ID)
    program.poll(STATUS, 0, 1, 8, 5000)
    program.chip.core_busy = False
    if index:
        program.pulse(index=True)
        program.wait(100)


def configure(program, channel, **values):
    offsets = {"low": LOW, "high": HIGH, "report": REPORT, "haze_shift": HAZE_SHIFT,
               "haze_run": HAZE_RUN}
    for name, value in values.items():
        if name == "coeff":
            for number, coefficient in enumerate(value):
                program.spi_write(chan(channel, COEFF + number), coefficient & 0x3FF)
        else:
            program.spi_write(chan(channel, offsets[name]), value)


def settle(program, level, count=None):
    """Quiet sets in idle-separated time, so the filters are primed and seeded."""
    program.stream(quiet(level, count or program.taps + 4))
    program.adc_drain()


def amplitude_sets(program, amplitudes, background=0, channels=(0, 1, 2)):
    """Sets whose corrected outputs, with the centre-only filter and a seeded zero baseline,
    are the given amplitudes at the present position (the filter delays by M sets)."""
    centre = (program.taps - 1) // 2
    values = list(amplitudes) + [background] * centre
    sets = []
    for value in values:
        sample = tuple(value if n in channels else background for n in range(3))
        sets.append(Set(sample))
    return sets


def burst(program, amplitudes, channels=(0, 1, 2)):
    records = program.stream(amplitude_sets(program, amplitudes, channels=channels))
    program.adc_drain()
    return records


# RUNS
def run_workload(taps):
    program = Program("workload", taps)
    program.watchdog(2000)
    rng = random.Random(50)
    boot(program, index=False)
    program.label("peak workload configuration")
    coefficients = [4, -6, 10, 24, 48, 64][-((taps + 1) // 2):]
    background = 600
    for channel in range(3):
        configure(program, channel, low=80, high=340, report=(450, 500, 400)[channel], haze_run=0,
                  coeff=coefficients)
    program.spi_write(ANGLE_WINDOW, 2)
    program.spi_write(chan(1, HAZE_SHIFT), 4)
    program.pulse(index=True)
    program.wait(100)
    settle(program, background, 4 * taps)
    program.spi_write(CONTROL, COUNTER_CLEAR)

    program.label("line rate stream")
    segments = 10
    segment_sets = 128
    revolutions = 4
    quiet_before = GUARD + taps
    quiet_after = GUARD + 1
    gain = sum(program.chip.channels[0].taps_vector())
    sets = []
    for revolution in range(revolutions):
        for segment in range(segments):
            for number in range(segment_sets):
                item = Set((background,) * 3)
                if number == 0 and (revolution or segment):
                    if segment == 0:
                        item.index = True
                    else:
                        item.tick = True
                if quiet_after <= number < segment_sets - quiet_before:
                    values = []
                    for channel in range(3):
                        roll = rng.random()
                        if roll < 0.01:
                            signal = rng.randint(700, 900)
                        elif roll < 0.03:
                            signal = 0
                        else:
                            signal = rng.randint(60, 420)
                        values.append(min(4095, background + signal))
                    item = Set(tuple(values), tick=item.tick, index=item.index)
                sets.append(item)
    # the first event sits at set 0 of the stream only when it carries none
    first_event = next(number for number, item in enumerate(sets) if item.tick or item.index)
    assert first_event >= GUARD
    program.mark(True)
    records = program.stream(sets)
    program.mark(False)
    program.rec_wait(400)
    program.label("counters after the stream")
    program.check_counters()
    for channel in range(3):
        program.spi_read(chan(channel, BASELINE))
    program.spi_read(QUEUE_LEVEL)
    program.op("FIGURE", 0, 0)
    confirmed = sum(1 for record in records if record >> 62 == 0)
    program.end()
    return program, "records %d (confirmed %d), gain %d" % (len(records), confirmed, gain)


def run_overrate(taps):
    program = Program("overrate", taps)
    program.watchdog(1000)
    boot(program)
    program.label("over-rate stream at 62.5 M sets/s")
    settle(program, (700, 1400, 2100))
    program.spi_write(IRQ_ENABLE, 0x2)
    program.spi_write(CONTROL, COUNTER_CLEAR)
    program.adc_period(8.0)
    count = 6250
    program.mark(True)
    program.queue_sets(quiet((700, 1400, 2100), count))
    program.mark(False)
    program.adc_drain()
    program.wait(2000)
    taken_lo = int(count * 16.0 / (2 * program.clk_ns)) - 4
    taken_hi = int(count * 16.0 / (2 * program.clk_ns)) + 8 + 6
    # rates in units of 1/1000 M sets/s
    duration_us = count * 16.0 / 1000.0
    program.op("FIGURE", 1, (int(taken_hi / duration_us * 1000) << 32) | int(taken_lo / duration_us * 1000))
    program.take_repeated((700, 1400, 2100), 0, 0)
    program.spi_read(chan(0, RECORDS), 0)
    program.spi_read(IRQ_STATUS, 0x2, 0x2)
    program.irq(1)
    program.spi_write(IRQ_STATUS, 0x2)
    program.irq(0)

    program.label("back at line rate no set is lost")
    program.adc_period(10.0)
    program.spi_write(CONTROL, COUNTER_CLEAR)
    program.queue_sets(quiet((700, 1400, 2100), 2000))
    program.adc_drain()
    program.wait(1000)
    for channel in range(3):
        program.spi_read(chan(channel, SETS_PROCESSED), 2000)
    program.spi_read(ADC_OVERFLOW, 0)
    program.spi_read(IRQ_STATUS, 0, 0x2)
    program.end()
    return program, "taken %d..%d of %d" % (taken_lo, taken_hi, count)


def traffic(program, count, level, loud, channels=(0, 1), every=1):
    """Loud sets giving direct records on some channels, then quiet again."""
    sets = []
    for number in range(count):
        values = [level] * 3
        for channel in channels:
            if number % every == 0:
                values[channel] = loud + number % 64
        sets.append(Set(tuple(values)))
    return sets + quiet(level, program.taps + 2)


def run_resets(taps):
    program = Program("resets", taps)
    program.watchdog(3000)
    level = 300
    boot(program)
    program.label("traffic before the resets")
    for channel in range(3):
        configure(program, channel, high=1000, haze_run=0)
    settle(program, level)
    program.stream(traffic(program, 60, level, 1600))
    program.rec_wait()

    def post_reset_traffic():
        after = quiet(level, 40) + traffic(program, 30, level, 1600, channels=(0, 1, 2), every=3)
        after[20].index = True
        program.stream(after)
        program.rec_wait()

    program.label("rst_n in mid-traffic")
    program.stream(traffic(program, 200, level, 1600, channels=(0, 1)))
    tail = len(program.set_times)
    program.queue_sets(quiet(level, 1400))
    end = len(program.set_times)
    program.adc_wait_set(tail - 60)
    program.op("RST", 200)
    reset_rise = program.time + 200
    program.time += 300
    program.chip.power_on()
    program.pending_records = []
    program.spi_write(IRQ_ENABLE, 0x5)
    program.spi_read(STATUS, 1, 0x3)
    program.spi_read(IRQ_ENABLE, 0x5)
    program.spi_write(IRQ_ENABLE, 0)
    for channel in range(3):
        program.spi_write(chan(channel, HIGH), 1000, in_traffic=True)
    open_lo = reset_rise + 512 * program.clk_ns
    open_hi = reset_rise + 580 * program.clk_ns + 12 * program.adc_ns
    assert program.set_times[tail - 1] < open_lo
    assert program.set_times[end - 1] > program.time + 2000
    sure = program.sets_between(tail, end, open_hi, 1e18)
    maybe = program.sets_between(tail, end, open_lo, open_hi)
    program.chip.core_busy = False
    program.take_repeated((level,) * 3, sure, sure + maybe)
    post_reset_traffic()
    program.spi_read(STATUS, 0x2, 0x3)
    program.spi_read(POSITION, 1 << 16)
    program.check_counters()

    # The cut is tried at several clk phases, because the port must not change near an rpt_clk edge.
    for offset in range(0, 18, 3):
        program.label("core_reset in mid-traffic, cutting a record, offset %d ns" % offset)
        program.spi_write(chan(2, HIGH), 1000)
        program.stream(traffic(program, 100, level, 1600, channels=(0, 1)))
        tail = len(program.set_times)
        skipped = traffic(program, 30, level, 1700, channels=(0, 1, 2), every=3) + quiet(level, 60)

        # Sets offered while the core is held are loud, so that a stale one taken after the
        # release would seed the baseline and show in the records.
        hold_edge = max(program.time, program.set_times[tail - 40]) + offset + SPI_EDGE48_NS
        release_edge = hold_edge + 5 * SPI_FRAME_NS
        start = program.adc_time + program.adc_ns
        held = quiet(level, 2500)
        for number, item in enumerate(held):
            if hold_edge + 300 <= start + 2 * program.adc_ns * number < release_edge + 500 * program.clk_ns:
                item.samples = (level + 1200,) * 3
        program.queue_sets(held + skipped)
        end = tail + 2500
        program.adc_wait_set(tail - 40)
        program.wait(offset)
        assert hold_edge == program.time + SPI_EDGE48_NS
        before_sure = program.sets_between(tail, end, 0, hold_edge - 300)
        before_maybe = program.sets_between(tail, end, hold_edge - 300, hold_edge + 200)
        program.take_repeated((level,) * 3, before_sure, before_sure + before_maybe)
        program.spi_write(CONTROL, CORE_RESET, cut=True)
        program.op("REC_FLUSH")
        program.pending_records = []
        program.spi_write(IRQ_ENABLE, 0x3)
        program.spi_read(IRQ_ENABLE, 0x3)
        program.spi_read(STATUS, 1, 0x3)
        program.spi_read(CONTROL, CORE_RESET)
        program.spi_write(CONTROL, 0)
        assert release_edge == program.last_edge48
        program.spi_write(IRQ_ENABLE, 0)
        program.spi_read(IRQ_ENABLE, 0)
        open_lo = release_edge + 512 * program.clk_ns
        open_hi = release_edge + 590 * program.clk_ns + 12 * program.adc_ns
        sure = program.sets_between(tail, end, open_hi, 1e18)
        maybe = program.sets_between(tail, end, open_lo, open_hi)
        assert sure >= 100
        program.chip.core_busy = False
        program.take_repeated((level,) * 3, sure, sure + maybe)
        for item in skipped:
            assert not program.chip.take(item.samples)
        program.adc_drain()
        program.spi_read(STATUS, 0, 0x3)
        program.spi_read(POSITION, 0)
        program.spi_read(chan(0, RECORDS))
        program.spi_read(chan(0, SETS_SKIPPED))
        post_reset_traffic()
        program.spi_read(POSITION, 1 << 16)
        program.check_counters()

    program.label("adc_reset in mid-traffic, the queue keeps its records")
    program.stream(traffic(program, 200, level, 1500, channels=(0, 1)))
    tail = len(program.set_times)
    program.queue_sets(quiet(level, 1000))
    end = len(program.set_times)
    program.adc_wait_set(tail - 40)
    hold_edge = program.time + SPI_EDGE48_NS
    before_sure = program.sets_between(tail, end, 0, hold_edge - 300)
    before_maybe = program.sets_between(tail, end, hold_edge - 300, hold_edge + 200)
    program.take_repeated((level,) * 3, before_sure, before_sure + before_maybe)
    program.spi_write(CONTROL, ADC_RESET)
    program.spi_write(IRQ_ENABLE, 0x3)
    program.spi_read(IRQ_ENABLE, 0x3)
    program.spi_read(CONTROL, ADC_RESET)
    program.spi_write(CONTROL, 0)
    release_edge = program.last_edge48
    program.spi_write(IRQ_ENABLE, 0)
    program.spi_read(IRQ_ENABLE, 0)
    open_hi = release_edge + 12 * program.clk_ns + 12 * program.adc_ns
    sure = program.sets_between(tail, end, open_hi, 1e18)
    maybe = program.sets_between(tail, end, release_edge, open_hi)
    assert sure >= 100
    program.take_repeated((level,) * 3, sure, sure + maybe)
    program.rec_wait()
    program.spi_read(ADC_OVERFLOW, 0)
    program.check_counters()
    program.stream(traffic(program, 30, level, 1600, channels=(0, 1, 2), every=3))
    program.rec_wait()

    program.label("SPI chip-select abort")
    program.queue_sets(quiet(level, 800))
    program.take_repeated((level,) * 3, 800, 800)
    program.op("SPI_ABORT", (24 << 40) | (chan(0, LOW) << 32) | 7)
    program.time += 24 * 50 + 200
    program.spi_write(IRQ_ENABLE, 0x9)
    program.spi_read(IRQ_ENABLE, 0x9)
    program.spi_read(chan(0, LOW), 100)
    program.op("SPI_ABORT", (47 << 40) | (chan(0, LOW) << 32) | 9)
    program.time += 47 * 50 + 200
    program.spi_write(IRQ_ENABLE, 0x0)
    program.spi_read(IRQ_ENABLE, 0x0)
    program.spi_read(chan(0, LOW), 100)
    program.op("SPI_ABORT", (1 << 48) | (12 << 40) | (ID << 32))
    program.time += 12 * 50 + 200
    program.spi_read(ID)
    program.op("SPI_LONG", (52 << 40) | (TAPS_REG << 32))
    program.time += SPI_FRAME_NS + 200
    program.spi_write(chan(0, REPORT), 777, in_traffic=True)
    program.spi_read(chan(0, REPORT), 777)
    program.adc_drain()
    program.check_counters()

    # In test mode SPI runs on clk as well, so these sections use the reset values.
    program.label("test mode, a direct record with every register on clk")
    program.test_mode(1)
    program.wait(6000)
    program.chip.core_busy = False
    program.pulse(index=True)
    program.pulse(tick=True, count=3)
    program.wait(100)
    settle(program, 0)
    records = program.stream([Set((4095, 0, 0))] + quiet(0, taps + 2), expect=False)
    assert len(records) == 1 and records[0] >> 62 == 1
    program.test_records(records)

    # The reset synchronizers are bypassed, so a first beat held when rst_n falls
    # with clk stopped must be gone when rst_n rises. Paired with the idle beat
    # after the release it would make a set of zeros, and the baseline would then
    # be seeded one set early, from a quiet set instead of a loud one.
    program.label("test mode, a first beat held through rst_n with clk stopped")
    program.beats([(1, 0x3FFFF)])
    program.reset_clock_stopped()
    program.wait(6000)
    program.chip.core_busy = False
    program.pulse(index=True)
    program.wait(100)
    centre = (taps - 1) // 2
    records = program.stream(quiet(0, centre) + quiet(4095, 8) + quiet(0, 8), expect=False)
    assert not records
    program.test_records([])

    program.label("back to operation")
    program.test_mode(0)
    program.spi_read(ID)
    program.poll(STATUS, 0, 1, 8, 5000)
    program.chip.core_busy = False
    program.end()
    return program, ""


def run_spi(taps):
    program = Program("spi", taps)
    program.watchdog(1500)
    centre = (taps - 1) // 2
    program.op("RST", 200)
    program.time += 300
    program.label("first frames after reset")
    program.spi_read(ID)
    program.spi_read(STATUS, 1)
    program.poll(STATUS, 0, 1, 8, 5000)
    program.chip.core_busy = False

    program.label("reset values")
    addresses = list(range(0x00, 0x0C)) + [chan(n, offset) for n in range(3) for offset in range(16)]
    addresses += list(range(EVICTIONS, EVICTIONS + 3)) + list(range(BIST_RESULT, BIST_RESULT + 11))
    for address in addresses:
        program.spi_read(address)

    program.label("read-write registers")
    rw = dict(RW_MASKS)
    rw.pop(CONTROL)
    for n in range(3):
        for offset, mask in CHANNEL_RW_MASKS.items():
            rw[chan(n, offset)] = mask
        for number in range(centre + 1):
            rw[chan(n, COEFF + number)] = 0x3FF
    for address, mask in rw.items():
        before = program.chip.read(address)
        program.spi_write(address, MASK32)
        program.spi_read(address, mask)
        program.spi_write(address, 0x5A5A5A5A & mask)
        program.spi_read(address, 0x5A5A5A5A & mask)
        program.spi_write(address, before)
        program.spi_read(address, before)

    program.label("read-only and unlisted addresses ignore writes")
    readonly = [ID, STATUS, POSITION, ADC_OVERFLOW, QUEUE_LEVEL, TAPS_REG]
    readonly += [chan(n, offset) for n in range(3) for offset in (BASELINE, SETS_PROCESSED, SETS_SKIPPED, RECORDS, DROPS)]
    readonly += list(range(EVICTIONS, EVICTIONS + 3)) + [BIST_RESULT, BIST_RESULT + 10]
    unlisted = [0x0C, 0x0F, chan(0, COEFF + centre + 1), chan(2, 0xB), 0x43, 0x47, 0x53, 0x7F]
    for address in readonly + unlisted:
        program.spi_write(address, MASK32)
        program.spi_read(address)
    program.spi_write(TRACK_LOAD, 0x1234)
    program.pulse(index=True)
    program.wait(100)
    program.spi_read(POSITION, 0x1235 << 16)
    program.spi_read(STATUS, 0x2)

    program.label("control bits")
    program.spi_write(CONTROL, ADC_RESET)
    program.spi_read(CONTROL, ADC_RESET)
    program.spi_write(CONTROL, ADC_RESET | COUNTER_CLEAR)
    program.spi_read(CONTROL, ADC_RESET)
    program.spi_write(CONTROL, 0)
    program.spi_read(CONTROL, 0)

    program.label("interrupt status, enable and the irq pin")
    program.spi_write(CONTROL, BIST_START)
    program.spi_read(CONTROL, 0)
    program.spi_read(STATUS, 0x22)
    program.spi_read(IRQ_STATUS, 0x8)
    program.irq(0)
    program.spi_write(IRQ_ENABLE, 0x7)
    program.irq(0)
    program.spi_write(IRQ_ENABLE, 0x8)
    program.op("IRQ_TIME", 0, (int(10 * program.clk_ns) << 32) | 0)
    program.irq(1)
    program.spi_write(IRQ_STATUS, 0x7)
    program.spi_read(IRQ_STATUS, 0x8)
    program.irq(1)
    program.spi_write(IRQ_STATUS, 0x8)
    program.spi_read(IRQ_STATUS, 0)
    program.irq(0)
    program.spi_write(IRQ_STATUS, 0xF)
    program.spi_read(IRQ_STATUS, 0)
    program.spi_read(STATUS, 0x22)

    program.label("record interrupt")
    program.pulse(index=True)
    program.wait(100)
    configure(program, 1, high=500)
    settle(program, 200)
    program.spi_read(IRQ_STATUS, 0)
    program.spi_write(IRQ_ENABLE, 0x1)
    program.irq(0)
    program.stream(amplitude_sets(program, [900], background=200, channels=(1,)) + quiet(200, 4))
    program.rec_wait()
    program.spi_read(IRQ_STATUS, 0x1)
    program.irq(1)
    program.spi_write(IRQ_ENABLE, 0x0)
    program.irq(0)
    program.spi_write(IRQ_STATUS, 0x1)
    program.spi_read(IRQ_STATUS, 0)

    program.label("counters and counter_clear")
    program.check_counters()
    program.spi_write(CONTROL, COUNTER_CLEAR)
    program.check_counters()
    program.spi_read(chan(1, HIGH), 500)
    program.spi_read(POSITION)
    program.end()
    return program, ""


def run_merge(taps):
    program = Program("merge", taps)
    program.watchdog(3000)
    boot(program)
    for channel in range(3):
        configure(program, channel, low=10, high=4000, report=150, haze_run=0)
    settle(program, 0)
    chip = program.chip

    def entry(track, angle, amplitudes, channels=(0, 1, 2)):
        if (track, angle) != (chip.track, chip.angle):
            if track == chip.track and angle > chip.angle:
                program.advance(angle)
            else:
                program.goto(track, angle)
        return burst(program, amplitudes, channels)

    def confirmed(records):
        return [record for record in records if record >> 62 == 0]

    program.label("same-set samples back to back crossing on the second sample")
    entry(10, 10, [100])
    records = entry(11, 10, [30, 60])
    assert [record & 0xFFFFFF for record in records] == [160] * 3
    records = entry(11, 10, [70])
    assert not records

    program.label("first sample reports and clears, second allocates")
    entry(20, 20, [100])
    records = entry(21, 20, [80, 90])
    assert [record & 0xFFFFFF for record in records] == [180] * 3
    entry(22, 20, [40, 30])
    records = entry(23, 20, [60])
    assert [(record >> 56) & 15 for record in records] == [3] * 3

    program.label("second sample hits the entry the first allocated")
    entry(30, 40, [20])
    entry(30, 60, [50, 30])
    records = entry(31, 60, [110])
    assert [record & 0xFFFFFF for record in records] == [160] * 3

    program.label("back-to-back eviction")
    entry(40, 10, [20])
    entry(41, 30, [20])
    entry(42, 50, [20])
    before = chip.channels[0].evictions.lo
    entry(42, 70, [40, 20])
    assert chip.channels[0].evictions.lo == before + 1
    for channel in range(3):
        program.spi_read(EVICTIONS + channel)

    program.label("angle window edges")
    entry(50, 20, [100], channels=(0,))
    entry(50, 30, [100], channels=(1,))
    records = entry(51, 24, [60], channels=(0,))
    assert len(confirmed(records)) == 1
    records = entry(51, 35, [60], channels=(1,))
    assert not records
    entry(52, 20, [100], channels=(2,))
    records = entry(53, 16, [60], channels=(2,))
    assert len(records) == 1
    program.spi_write(ANGLE_WINDOW, 0)
    entry(60, 5, [100])
    records = entry(61, 6, [100])
    assert not records
    records = entry(62, 6, [100])
    assert len(records) == 3
    program.spi_write(ANGLE_WINDOW, 4)

    program.label("track window edges")
    entry(70, 1, [100], channels=(0,))
    records = entry(72, 1, [60], channels=(0,))
    assert len(records) == 1
    entry(80, 1, [100], channels=(1,))
    records = entry(83, 1, [60], channels=(1,))
    assert not records
    program.spi_write(TRACK_WINDOW, 0)
    entry(90, 3, [100], channels=(2,))
    records = entry(91, 3, [60], channels=(2,))
    assert not records
    program.spi_write(TRACK_WINDOW, 2)

    program.label("set boundary")
    entry(100, 127, [100])
    records = entry(100, 128, [100])
    assert not records
    records = entry(101, 128, [60], channels=(0,))
    assert len(records) == 1 and (records[0] >> 31) & 0x1FF == 1
    records = entry(101, 130, [100], channels=(1, 2))
    records = entry(102, 127, [60])
    assert len(records) == 3 and all((record >> 31) & 0x1FF == 0 for record in records)

    program.label("lowest hit way and eviction ties")
    entry(110, 10, [40])
    entry(110, 16, [50])
    records = entry(111, 13, [200])
    assert all((record & 0xFFFFFF) == 240 for record in records)
    records = entry(112, 16, [120])
    assert all((record & 0xFFFFFF) == 170 for record in records)
    entry(120, 40, [20])
    entry(120, 60, [20])
    entry(120, 80, [20])
    entry(120, 100, [20])
    records = entry(121, 60, [140])
    assert len(records) == 3
    records = entry(121, 40, [140])
    assert not records

    program.label("entry ahead of the track is free")
    entry(200, 9, [100], channels=(0,))
    program.goto(198, 9)
    records = entry(198, 9, [100], channels=(0,))
    assert not records
    records = entry(199, 9, [60], channels=(0,))
    assert len(records) == 1

    program.label("hits saturate at 15")
    program.spi_write(chan(0, REPORT), 100000)
    for track in range(300, 318):
        entry(track, 2, [20], channels=(0,))
    program.spi_write(chan(0, REPORT), 400)
    records = entry(318, 2, [100], channels=(0,))
    assert len(records) == 1 and (records[0] >> 56) & 15 == 15

    # Ages 1, 2 and 5 at track 405 make way 2 the oldest only on its full age.
    program.label("eviction of the oldest of three live ways")
    for channel in range(3):
        configure(program, channel, report=150)
    program.spi_write(TRACK_WINDOW, 6)
    for angle in (10, 30, 50):
        entry(400, angle, [20])
    entry(403, 30, [20])
    entry(404, 10, [20])
    before = [channel.evictions.lo for channel in chip.channels]
    entry(405, 70, [20])
    assert [channel.evictions.lo for channel in chip.channels] == [count + 1 for count in before]
    assert all(channel.ways[2][0][0] == 70 for channel in chip.channels)
    records = entry(406, 30, [140])
    assert [record & 0xFFFFFF for record in records] == [180] * 3
    records = entry(406, 50, [140])
    assert not records
    program.rec_wait()
    program.spi_write(TRACK_WINDOW, 2)

    # A centre tap of 511 gives 8,174 a pass. The fifth pass carries out of
    # sum[14:0] + peak, which must not reach the top bits of the total.
    program.label("sum and peak beyond 15 bits")
    centre = (taps - 1) // 2
    for channel in range(3):
        configure(program, channel, high=32767, report=SUM_MAX, coeff=[0] * centre + [511])
    for track in range(500, 505):
        records = entry(track, 5, [4095])
        assert not records
    last = chip.channels[0].ways[0][0]
    assert last[2] == 5 and (last[4] & 0x7FFF) + last[3] >= 1 << 15
    for channel in range(3):
        configure(program, channel, report=45000)
    records = entry(505, 5, [4095])
    assert [record & 0xFFFFFF for record in records] == [6 * ((4095 * 511) >> 8)] * 3
    assert all((record >> 56) & 15 == 6 for record in records)
    for channel in range(3):
        configure(program, channel, high=4000, report=150, coeff=[0] * centre + [256])
    program.rec_wait()
    program.check_counters()
    program.end()
    return program, ""


def run_wrap(taps):
    program = Program("wrap", taps)
    program.watchdog(1500)
    boot(program)
    for channel in range(3):
        configure(program, channel, low=10, high=4000, report=150, haze_run=0)
    settle(program, 0)
    chip = program.chip

    def at(track, angle, amplitudes, channels=(0, 1, 2)):
        program.goto(track, angle)
        return burst(program, amplitudes, channels)

    program.label("merge across the track wrap")
    at(65534, 5, [100], channels=(0,))
    at(65535, 5, [100], channels=(1,))
    records = at(0, 5, [60], channels=(1,))
    assert len(records) == 1 and (records[0] >> 40) & 0xFFFF == 0
    records = at(0, 5, [60], channels=(0,))
    assert len(records) == 1 and (records[0] >> 56) & 15 == 2

    program.label("an expired entry scrubbed before the wrap stays gone")
    at(65533, 300, [100])
    at(65533, 600, [100])
    at(0, 300, [5])
    program.goto(65534, 300)
    records = burst(program, [100])
    assert not records
    records = at(65534, 600, [100])
    assert len(records) == 3
    records = at(65535, 300, [60])
    assert len(records) == 3 and all((record >> 56) & 15 == 2 for record in records)

    program.label("count running through the wrap by index pulses")
    program.goto(65535, 0)
    burst(program, [100])
    for _ in range(3):
        program.pulse(index=True)
        program.wait(100)
    records = burst(program, [60])
    assert not records and chip.track == 2
    program.spi_read(POSITION, 2 << 16)
    program.rec_wait()
    program.check_counters()
    program.end()
    return program, ""


def run_position(taps):
    program = Program("position", taps)
    program.watchdog(1500)
    boot(program, index=False)
    level = 200
    program.label("position invalid after reset")
    for channel in range(3):
        configure(program, channel, low=10, high=900, report=150, haze_run=0)
    program.spi_read(STATUS, 0)
    loud = [Set((level + 1000, level + 60, level + 1500)) for _ in range(20)]
    program.stream(quiet(level, 20) + loud + quiet(level, 20))
    program.adc_drain()
    program.pulse(tick=True, count=5)
    program.wait(100)
    program.spi_read(POSITION, 5)
    program.stream(loud + quiet(level, 20))
    program.adc_drain()
    program.rec_wait()
    program.spi_read(STATUS, 0)
    program.check_counters()

    program.label("first index inside a stream")
    sets = quiet(level, 300)
    sets[150].index = True
    program.stream(sets)
    program.adc_drain()
    program.spi_read(STATUS, 0x2)
    program.spi_read(POSITION, 1 << 16)
    program.check_counters()

    program.label("index and tick in one cycle")
    program.pulse(tick=True, count=9)
    program.pulse(tick=True, index=True)
    program.wait(100)
    program.spi_read(POSITION, 2 << 16)
    program.pulse(tick=True, count=3)
    program.wait(100)
    program.spi_read(POSITION, (2 << 16) | 3)

    program.label("reset released mid-revolution")
    program.spi_write(CONTROL, CORE_RESET)
    program.spi_write(CONTROL, 0)
    program.poll(STATUS, 0, 1, 8, 5000)
    program.chip.core_busy = False
    program.pulse(tick=True, count=7)
    program.wait(100)
    program.spi_read(POSITION, 7)
    settle(program, level)
    # a candidate at angle 7 while invalid must not be stored
    program.stream([Set((level + 100,) * 3) for _ in range(6)] + quiet(level, 10))
    program.adc_drain()
    program.pulse(index=True)
    program.pulse(tick=True, count=7)
    program.wait(100)
    records = program.stream([Set((level + 100,) * 3) for _ in range(6)] + quiet(level, 10))
    assert not records
    program.adc_drain()
    program.pulse(index=True)
    program.pulse(tick=True, count=7)
    program.wait(100)
    records = program.stream([Set((level + 100,) * 3) for _ in range(6)] + quiet(level, 10))
    assert len(records) == 3 and all((record >> 40) & 0xFFFF == 2 for record in records)
    program.adc_drain()
    program.rec_wait()
    program.check_counters()

    program.label("ADC framing")
    program.spi_write(CONTROL, COUNTER_CLEAR)
    for channel in range(3):
        configure(program, channel, low=1, high=1, haze_shift=0)
    settle(program, 0)

    def beats_of(samples):
        first = (samples[0] & 0xFFF) | ((samples[1] & 0x3F) << 12)
        second = ((samples[1] >> 6) & 0x3F) | ((samples[2] & 0xFFF) << 6)
        return [(1, first), (0, second)]

    cases = [
        beats_of((11, 12, 13)),
        beats_of((500, 600, 700))[:1] + beats_of((21, 22, 23)),
        [(0, 0x3FFFF)] + beats_of((31, 32, 33)),
        beats_of((41, 42, 43)) + [(0, 0x2AAAA), (0, 0x15555)],
        [(1, 0x3FFFF), (1, 0x2AAAA)] + beats_of((0xABC, 0x5A5, 0xFFF)),
        beats_of((0x001, 0xFC0, 0x03F)),
    ]
    for case in cases:
        program.beats(case)
        program.beats([(0, 0)] * 6)
    program.adc_drain()
    taken = [(11, 12, 13), (21, 22, 23), (31, 32, 33), (41, 42, 43), (0xABC, 0x5A5, 0xFFF),
             (0x001, 0xFC0, 0x03F)]
    records = []
    for samples in taken:
        records += [(0.0, record) for record in program.chip.take(samples)]
    program.expect(records)
    program.stream(quiet(0, program.taps))
    program.rec_wait(check_transport=False)
    for channel in range(3):
        program.spi_read(chan(channel, SETS_PROCESSED))
    program.end()
    return program, ""


def run_queue(taps):
    program = Program("queue", taps)
    program.watchdog(1500)
    boot(program)
    level = 100
    for channel in range(3):
        configure(program, channel, low=10, high=50, haze_run=0)
    settle(program, level)
    program.spi_write(CONTROL, COUNTER_CLEAR)
    program.spi_write(IRQ_ENABLE, 0x2)
    program.rec_mode(1)
    program.label("queue filled by direct records on every channel")
    count = 1500
    samples, first = program.queue_ramp((1000, 1500, 2000), (1, 1, 1), count)
    program.queue_sets(quiet(level, program.taps + 2))
    records = [[], [], []]
    for sample in samples + [(level,) * 3] * (program.taps + 2):
        for record in program.chip.take(sample):
            records[(record >> 60) & 3].append(record)
    for channel in range(3):
        series = records[channel]
        steps = {(b - a) & 0xFFFFFF for a, b in zip(series, series[1:])}
        assert len(steps) == 1, steps
        program.op("REC_SERIES", ((len(series) - 1) << 40) | (steps.pop() & 0xFFFFFF), series[0])
    program.adc_wait_set(first + count // 2)
    program.spi_read(QUEUE_LEVEL, (505, 512))
    program.op("GAP", 1)
    program.adc_wait_set(first + count - 1)
    program.op("GAP", 0)
    program.rec_wait(check_transport=False)
    program.spi_read(QUEUE_LEVEL, 0)
    for channel in range(3):
        program.spi_read(chan(channel, RECORDS), len(records[channel]))
        program.op("SPI_R_DROPS", (chan(channel, DROPS) << 32) | channel)
        program.time += SPI_FRAME_NS
    program.spi_read(IRQ_STATUS, 0x3)
    program.irq(1)
    program.spi_write(IRQ_STATUS, 0x3)
    program.irq(0)
    program.spi_read(ADC_OVERFLOW, 0)

    program.label("normal traffic after the overflow")
    program.rec_mode(0)
    program.spi_write(CONTROL, COUNTER_CLEAR)
    program.stream([Set((level + 100 + n, level + 200 + n, level + 300 + n), idle=12) for n in range(40)]
                   + quiet(level, program.taps))
    program.rec_wait()
    program.check_counters()
    program.end()
    return program, "records %d" % sum(len(series) for series in records)


def run_queueburst(taps):
    """The queue run, then a burst from two channels that together make just under one
    record a clk cycle, for about 200 cycles, while the port sends one record every 8
    cycles. The queue holds far fewer than 512 records, so the arbiter must move a record
    in every cycle that has one and the 4-record channel FIFOs never overflow. The bench
    takes twelve runs at most, so the burst follows the queue run's program in one run."""
    program, _ = run_queue(taps)
    if program.words[-1] != OPS["END"] << 56:
        raise ValueError("queueburst: the queue program does not end with END")
    program.words.pop()
    program.name = "queueburst"
    rng = random.Random(25)

    program.label("burst: reset, baseline seeded at 0 by zero sets")
    boot(program, index=False)
    for channel in (0, 1):
        configure(program, channel, low=1, high=1)
    program.pulse(index=True)
    program.wait(100)
    centre = (taps - 1) // 2
    program.stream(quiet(0, centre + 1))
    program.adc_drain()
    program.spi_read(QUEUE_LEVEL, 0)

    program.label("burst of direct records on channels 0 and 1, a set every 17.6 ns")
    program.adc_period(8.8)
    sets = [Set((rng.randint(1, 4095), rng.randint(1, 4095), 0)) for _ in range(100)]
    records = program.stream(sets + quiet(0, centre))
    program.adc_drain()
    program.spi_read(QUEUE_LEVEL, (1, len(records)))
    program.rec_wait()

    program.label("burst: queue empty, every record sent, none dropped")
    program.spi_read(QUEUE_LEVEL, 0)
    for channel in (0, 1):
        made = sum(1 for record in records if (record >> 60) & 3 == channel)
        program.spi_read(chan(channel, RECORDS), made)
        program.spi_read(chan(channel, DROPS), 0)
    program.check_counters()
    program.end()
    return program, "records %d in the burst" % len(records)


def run_haze(taps):
    program = Program("haze", taps)
    program.watchdog(2000)
    rng = random.Random(7)
    boot(program, index=False)
    haze = 300
    program.label("clean wafer at steady haze")
    for channel in range(3):
        configure(program, channel, low=100, high=200, report=100, haze_shift=4, haze_run=64)
    program.pulse(index=True)
    program.wait(100)
    for revolution in range(3):
        sets = [Set(tuple(haze + rng.randint(-25, 25) for _ in range(3))) for _ in range(600)]
        for number in range(100, 600, 100):
            sets[number].tick = True
        records = program.stream(sets)
        assert not records
        program.adc_drain()
        program.pulse(index=True)
        program.wait(100)
    for channel in range(3):
        value = program.chip.channels[channel].baseline_value()
        assert abs(value - haze) < 20
        program.spi_read(chan(channel, BASELINE))
    program.check_counters()

    program.label("haze step relocks after HAZE_RUN sets")
    configure(program, 0, high=130, haze_run=16)
    configure(program, 1, high=4000, haze_run=0, report=250)
    configure(program, 2, high=130, haze_run=40)
    step = 150
    sets = [Set((haze,) * 3) for _ in range(40)]
    sets += [Set((haze + step,) * 3) for _ in range(160)]
    program.stream(sets)
    program.adc_drain()
    program.rec_wait()
    for channel in range(3):
        program.spi_read(chan(channel, BASELINE))
    # channel 1 never relocks, so the step confirms on the next track
    program.pulse(index=True)
    program.wait(100)
    records = program.stream([Set((haze + step,) * 3) for _ in range(20)])
    program.adc_drain()
    program.rec_wait()
    assert any((record >> 60) & 3 == 1 and record >> 62 == 0 for record in records)
    program.check_counters()

    program.label("weak pulse confirms on the next track")
    program.adc_drain()
    boot(program, index=False)
    matched = [0] * ((taps - 5) // 2) + [77, 102, 128]
    for channel in range(3):
        configure(program, channel, low=50, high=4000, report=250, haze_run=0)
    configure(program, 2, coeff=matched)
    program.pulse(index=True)
    program.wait(100)
    settle(program, 0)
    pulse = [60, 80, 100, 80, 60]
    program.advance(20)
    records = program.stream([Set((value,) * 3) for value in pulse] + quiet(0, taps + 2))
    assert not records
    program.adc_drain()
    program.pulse(index=True)
    program.pulse(tick=True, count=20)
    program.wait(100)
    records = program.stream([Set((value,) * 3) for value in pulse] + quiet(0, taps + 2))
    assert [(record >> 60) & 3 for record in records] == [2], records
    program.adc_drain()
    program.pulse(index=True)
    program.pulse(tick=True, count=20)
    program.wait(100)
    records = program.stream([Set((value,) * 3) for value in pulse] + quiet(0, taps + 2))
    assert {0, 1} <= {(record >> 60) & 3 for record in records if record >> 62 == 0}
    program.adc_drain()
    program.rec_wait()
    program.check_counters()

    program.label("filter and baseline saturation")
    boot(program, index=False)
    centre = (taps - 1) // 2
    mixed = [(-512 if number % 2 else 511) for number in range(centre)] + [511]
    configure(program, 0, low=1, high=1, haze_shift=0, haze_run=0, coeff=[511] * (centre + 1))
    configure(program, 1, low=1, high=1, haze_shift=0, haze_run=0, coeff=[-512 & 0x3FF] * (centre + 1))
    configure(program, 2, low=1, high=1, haze_shift=0, haze_run=0, coeff=[value & 0x3FF for value in mixed])
    program.pulse(index=True)
    program.wait(100)
    settle(program, 0)
    values = [4095] * 12 + [0] * 12 + [4095, 0] * 6 + list(range(0, 4096, 273)) + [0] * 10
    sets = [Set((value, value, 4095 - value), idle=15) for value in values]
    records = program.stream(sets)
    program.adc_drain()
    program.rec_wait()
    amplitudes = {record & 0xFFFFFF for record in records}
    assert 32767 in amplitudes
    for channel in range(3):
        program.spi_read(chan(channel, BASELINE))
    program.stream([Set((4095, 4095, 0), idle=15) for _ in range(taps + 2)])
    program.adc_drain()
    program.rec_wait()
    assert program.chip.channels[1].baseline_value() == 0xFFFF8000
    for channel in range(3):
        program.spi_read(chan(channel, BASELINE))
    program.check_counters()
    program.end()
    return program, ""


def run_bist(taps):
    program = Program("bist", taps)
    program.watchdog(2000)
    boot(program)
    level = 300
    for channel in range(3):
        configure(program, channel, low=20, high=1000, report=150, haze_run=0)
    settle(program, level)

    def candidates(angle):
        program.advance(angle)
        return program.stream([Set((level + 80,) * 3) for _ in range(4)] + quiet(level, taps + 2))

    program.label("refused start during traffic")
    candidates(10)
    program.adc_drain()
    sets = traffic(program, 400, level, 1600, channels=(0, 1, 2), every=4)
    first = len(program.set_times)
    program.stream(sets)
    program.adc_wait_set(first + 20)
    program.spi_write(CONTROL, BIST_START)
    program.spi_read(STATUS, 0x22, 0x3E)
    program.spi_read(IRQ_STATUS, 0x8, 0x8)
    program.adc_drain()
    program.rec_wait()
    program.pulse(index=True)
    program.wait(100)
    records = candidates(10)
    assert len(records) == 3

    program.label("BIST under core_reset")
    program.spi_write(IRQ_STATUS, 0xF)
    program.spi_write(IRQ_ENABLE, 0x4)
    program.spi_write(CONTROL, CORE_RESET)
    program.spi_write(CONTROL, CORE_RESET | BIST_START)
    low = int(5120 * program.clk_ns)
    high = int(5200 * program.clk_ns)
    program.op("IRQ_TIME", 0, (high << 32) | low)
    program.time += high
    program.chip.bist_end()
    program.spi_read(STATUS, 0x19)
    for macro in range(11):
        program.spi_read(BIST_RESULT + macro, 0)
    program.spi_read(QUEUE_LEVEL, 0)
    program.spi_read(IRQ_STATUS, 0x4, 0x4)
    program.spi_write(IRQ_STATUS, 0x4)
    program.spi_write(IRQ_ENABLE, 0)
    program.check_counters()
    program.spi_write(CONTROL, 0)
    program.poll(STATUS, 0x18, 0x1D, 8, 5000)
    program.chip.core_busy = False
    program.pulse(index=True)
    program.wait(100)
    settle(program, level)
    records = candidates(10)
    assert not records
    program.pulse(index=True)
    program.wait(100)
    records = candidates(10)
    assert len(records) == 3
    program.stream(traffic(program, 60, level, 1600, channels=(0, 1, 2), every=3))
    program.adc_drain()
    program.rec_wait()
    program.check_counters()

    program.label("core_reset cleared while BIST runs")
    program.spi_write(CONTROL, CORE_RESET)
    program.spi_write(CONTROL, CORE_RESET | BIST_START)
    start_edge = program.last_edge48
    program.spi_read(STATUS, 0x05, 0x2D)
    program.spi_write(CONTROL, CORE_RESET | BIST_START)
    program.spi_read(STATUS, 0x25, 0x2D)
    program.spi_write(CONTROL, 0)
    program.spi_read(CONTROL, 0)
    program.spi_read(STATUS, 0x05, 0x1F)
    tail = len(program.set_times)
    program.queue_sets(quiet(level, 400))
    program.pulse(index=True)
    program.wait(2000)
    program.spi_read(STATUS, 0x05, 0x1F)
    program.check_counters()
    bist_end = start_edge + 5120 * program.clk_ns
    program.poll(STATUS, 0x18, 0x1D, 12, 10000)
    program.chip.bist_end()
    program.chip.core_busy = False
    program.adc_drain()
    end = len(program.set_times)
    assert program.set_times[end - 1] < bist_end
    program.spi_read(STATUS, 0x38, 0x3F)
    program.check_counters()
    program.pulse(index=True)
    program.wait(100)
    settle(program, level)
    program.stream(traffic(program, 60, level, 1600, channels=(0, 1, 2), every=3))
    program.adc_drain()
    program.rec_wait()
    program.check_counters()
    program.end()
    return program, ""


def bist_fault_run(name, macro, instance, address, bit, value):
    def run(taps):
        program = Program(name, taps)
        program.watchdog(200)
        boot(program)

        program.label("BIST with a stuck-at-%d cell in channel %d, way %d, address %d, bit %d"
                      % (value, macro // 3, macro % 3, address, bit))
        program.spi_write(CONTROL, CORE_RESET)
        program.spi_write(CONTROL, CORE_RESET | BIST_START)
        program.wait(46000)
        program.chip.bist_end()
        program.poll(STATUS, 0x09, 0x1D, 8, 5000)
        for number in range(11):
            program.spi_read(BIST_RESULT + number, (0x80000000 | address) if number == macro else 0)
        program.spi_write(CONTROL, 0)
        program.end()
        return program, "run with +sram_fault=%s.u_macro,%d,%d,%d" % (instance, address, bit, value)
    return run


# A stuck-at-1 cell fails at the r0 of element 1 and a stuck-at-0 cell at the r1 of
# element 2, both at their own address.
RUNS = {
    "workload": run_workload, "overrate": run_overrate, "resets": run_resets, "spi": run_spi,
    "merge": run_merge, "wrap": run_wrap, "position": run_position, "queue": run_queue,
    "queueburst": run_queueburst, "haze": run_haze, "bist": run_bist,
    "bistfault": bist_fault_run("bistfault", 3, "u_ch1.u_way0", 37, 5, 1),
    "bistmacro0": bist_fault_run("bistmacro0", 0, "u_ch0.u_way0", 300, 17, 0),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of Mercedario-DDP.")
    parser.add_argument("--taps", type=int, default=9)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    if arguments.taps % 2 == 0 or not 5 <= arguments.taps <= 11:
        parser.error("TAPS must be odd, 5 to 11")
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        program, note = RUNS[name](arguments.taps)
        path = os.path.join(arguments.out, name + ".hex")
        program.write_file(path)
        print("%-10s %6d words, %5d records expected, %8.1f us  %s"
              % (name, len(program.words), program.record_count, program.time / 1000.0, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
