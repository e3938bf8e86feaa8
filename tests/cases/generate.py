#!/usr/bin/env python3
# Directed case generator

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import aqm_model as model  # noqa: E402

# program operations, field layout in tb/lombok_aqm_tb.sv
OP_END = 0
OP_TRAFFIC = 1
OP_IDLE = 2
OP_WRITE = 3
OP_READ = 4
OP_WAIT = 5
OP_LABEL = 6
OP_WRITE_START = 7
OP_JOIN = 8

CHECK_DELAY = 1
CHECK_VERDICT = 2
CHECK_BOTH = 3

QUIET = 64

CONTROL = 0x004
SWEEP_INTERVAL = 0x008
RATE_FLOOR = 0x00C
STATUS = 0x010
SEED = 0x020
PROFILE_STAGE = 0x040
PROFILE_COMMIT = 0x060
PROFILE_READ = 0x064
PROFILE_DATA = 0x068
RECORD_READ = 0x080
RECORD_PROFILE = 0x084
RECORD_DEPTH = 0x088
RECORD_ACC = 0x08C
RECORD_RATE = 0x090
RECORD_PROFILE_INDEX = 0x094
COUNT_ACCEPT = 0x0A0
COUNT_MARK = 0x0A4
COUNT_DROP = 0x0A8


def probability_range(row, low, high, first):
    points = {low, high}
    for index in range(first, first + 4):
        start = (row >> (32 * index + 20)) & 0xFFF
        if low < start <= high:
            points.update((start, start - 1))
    values = [model.probability(row, point, first) for point in points]
    return min(values), max(values)


class Program:
    """A sequence of bench operations with the model's expected results.

    The model counts events in program order. Where the interface leaves the
    counting order free (other sources on one VOQ between two settle points),
    a result is checked only if it is the same for every order.
    """

    def __init__(self, name, seed):
        self.name = name
        self.lines = []
        self.engine = model.Engine()
        self.random = random.Random(seed)
        self.labels = 0
        self.requests = []
        self.events = {}
        self.order = 0
        self.enqueue_segment = 0
        self.full_segment = 0

    def emit(self, value, note):
        self.lines.append((value, note))

    # traffic slot: each of request0, request1 is (voq, length, check) or None,
    # departure is (voq, length) or None; the model counts them in the order
    # request0, request1, departure
    def traffic(self, request0=None, request1=None, departure=None, gap=0):
        for event in (request0, request1, departure):
            if event is not None and not 0 <= event[1] < 1 << 14:
                raise ValueError(f"{self.name}: length {event[1]} does not fit 14 bits")
        value = OP_TRAFFIC << 124
        notes = []
        decisions = []
        for pipe, request in enumerate((request0, request1)):
            if request is None:
                continue
            voq, length, check = request
            record = self.engine.records[voq]
            depth_before = record.depth
            rate = record.rate
            row = self.engine.rows[record.profile]
            decision = self.engine.request(voq, length)
            decisions.append(decision)
            self.note_event(voq, "enqueue", pipe, length, request=(len(self.lines), pipe, voq, length, depth_before,
                                                                   rate, self.engine.rate_floor, row, decision))
            if decision.verdict == model.DROP and not decision.overflow:
                self.note_event(voq, "correction", None, length)
            offset = 0 if pipe == 0 else 36
            value |= 1 << (123 - pipe)
            value |= check << (119 - 2 * pipe)
            value |= voq << (106 - offset)
            value |= length << (92 - offset)
            value |= decision.verdict << (90 - offset)
            value |= decision.delay_out << (81 - offset)
            notes.append(f"p{pipe} voq {voq} len {length} -> {decision.verdict}/{decision.delay_out}")
        if departure is not None:
            voq, length = departure
            self.note_event(voq, "departure", None, length, depth=self.engine.records[voq].depth)
            self.engine.depart(voq, length)
            value |= 1 << 121
            value |= voq << 34
            value |= length << 20
            notes.append(f"dep voq {voq} len {length}")
        value |= gap & 0xFFFF
        self.emit(value, "; ".join(notes))
        return decisions

    def note_event(self, voq, kind, pipe, length, request=None, depth=None):
        self.order += 1
        event = {"order": self.order, "kind": kind, "pipe": pipe, "length": length, "request": request,
                 "depth": depth, "enqueue_segment": self.enqueue_segment, "full_segment": self.full_segment}
        self.events.setdefault(voq, []).append(event)

    # An idle with every decision delivered orders enqueues; only a quiet
    # idle also orders corrections and departures.
    def idle(self, quiet=QUIET):
        self.enqueue_segment += 1
        if quiet >= QUIET:
            self.full_segment += 1
        self.emit((OP_IDLE << 124) | quiet, f"idle {quiet}")

    def wait(self, cycles):
        self.emit((OP_WAIT << 124) | cycles, f"wait {cycles}")

    def label(self, text):
        self.labels += 1
        self.emit((OP_LABEL << 124) | self.labels, f"case {self.labels}: {text}")

    def write(self, address, data, background=False):
        error = self.engine.write(address, data)
        operation = OP_WRITE_START if background else OP_WRITE
        value = (operation << 124) | (address << 112) | ((data & 0xFFFFFFFF) << 80) | (int(error) << 47) | (1 << 46)
        self.emit(value, f"write 0x{address:03X} 0x{data & 0xFFFFFFFF:08X}{' err' if error else ''}")

    def join(self):
        self.emit(OP_JOIN << 124, "join")

    def read(self, address, mask=0xFFFFFFFF):
        data, error = self.engine.read(address)
        value = (OP_READ << 124) | (address << 112) | (data << 80) | (mask << 48) | (int(error) << 47) | (1 << 46)
        self.emit(value, f"read 0x{address:03X} = 0x{data:08X}{' err' if error else ''}")

    def end(self):
        self.emit(OP_END << 124, "end")

    # composite steps

    def load_row(self, row, row_value, check=True):
        for word in range(8):
            self.write(PROFILE_STAGE + 4 * word, (row_value >> (32 * word)) & 0xFFFFFFFF)
        self.write(PROFILE_COMMIT, row)
        if check:
            for word in range(8):
                self.write(PROFILE_READ, (row << 3) | word)
                self.read(PROFILE_DATA)

    def check_record(self, voq, fields=(RECORD_DEPTH, RECORD_ACC, RECORD_RATE, RECORD_PROFILE_INDEX)):
        self.write(RECORD_READ, voq)
        for address in fields:
            self.read(address)

    def set_profile(self, voq, row):
        self.write(RECORD_PROFILE, (voq << 16) | row)

    def free_range(self, event, events):
        """Bytes by which the depth seen by an event can be below or above
        the model's, over the orders that the interface leaves free."""
        below = 0
        above = 0
        for other in events:
            if other is event or other["kind"] == "correction":
                continue
            earlier = other["order"] < event["order"]
            same_enqueue_segment = other["enqueue_segment"] == event["enqueue_segment"]
            same_full_segment = other["full_segment"] == event["full_segment"]
            if other["kind"] == "departure":
                if event["kind"] == "departure":
                    continue
                if earlier and same_full_segment:
                    above += other["length"]
                elif not earlier and same_enqueue_segment:
                    below += other["length"]
                continue
            decision = other["request"][8]
            other_pipe = event["kind"] != "enqueue" or other["pipe"] != event["pipe"]
            if decision.overflow:
                continue
            if decision.verdict == model.DROP:
                # an enqueue and its own correction add between 0 and its length
                if (earlier and same_full_segment) or (other_pipe and same_enqueue_segment):
                    above += other["length"]
            elif other_pipe and same_enqueue_segment:
                if earlier:
                    below += other["length"]
                else:
                    above += other["length"]
        return below, above

    def settle_checks(self):
        for voq, events in self.events.items():
            for event in events:
                below, above = self.free_range(event, events)
                if event["kind"] == "departure":
                    if (event["depth"] - below < event["length"]) != (event["depth"] + above < event["length"]):
                        raise ValueError(f"{self.name}: departure on voq {voq} may saturate in some orders")
                    continue
                if event["kind"] != "enqueue":
                    continue
                line, pipe, _, length, depth, rate, rate_floor, row, decision = event["request"]
                low = max(depth - below, 0)
                high = depth + above
                if (low + length > model.DEPTH_MAX) != (high + length > model.DEPTH_MAX):
                    raise ValueError(f"{self.name}: overflow on voq {voq} depends on the counting order")
                if not decision.overflow:
                    low += length
                    high += length
                high = min(high, model.DEPTH_MAX)
                delay_low = model.delay(low, rate, rate_floor)
                delay_high = model.delay(high, rate, rate_floor)
                drop = probability_range(row, delay_low, delay_high, 0)
                mark = probability_range(row, delay_low, delay_high, 4)
                keep = CHECK_BOTH
                if min(delay_low, 511) != min(delay_high, 511):
                    keep &= ~CHECK_DELAY
                if not decision.overflow and (drop[0] != drop[1] or mark[0] != mark[1]):
                    keep &= ~CHECK_VERDICT
                value, note = self.lines[line]
                shift = 119 - 2 * pipe
                check = (value >> shift) & 3
                value &= ~(3 << shift)
                value |= (check & keep) << shift
                self.lines[line] = (value, note)

    def save(self, directory):
        self.settle_checks()
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by tests/cases/generate.py from model/aqm_model.py; do not edit.\n")
            handle.write(f"// Case {self.name}: {len(self.lines)} operations.\n")
            for value, note in self.lines:
                handle.write(f"{value:032x} // {note}\n")
        return path


def voq_in(bank, local):
    return model.voq_of(bank, local)


def local_in_macro(macro, word):
    return (word << 2) | (macro ^ (word & 3))


# sequential case: one request at a time, every result fixed by the model

def sequential():
    program = Program("sequential", 1)
    rng = program.random

    program.label("register reset values")
    program.read(0x000)
    program.read(CONTROL)
    program.read(SWEEP_INTERVAL)
    program.read(RATE_FLOOR)
    program.read(STATUS)
    for lane in range(4):
        program.read(SEED + 4 * lane)
    program.read(PROFILE_DATA)
    program.read(RECORD_DEPTH)
    program.read(COUNT_ACCEPT)

    program.label("register access types")
    program.read(0x014)
    program.write(0x014, 0x12345678)
    program.read(0x0B0)
    program.read(0xFFC)
    program.write(0x000, 0)
    program.read(0x000)
    program.read(RECORD_READ)
    program.read(PROFILE_COMMIT)
    program.read(PROFILE_STAGE)
    program.write(SWEEP_INTERVAL, 0xABCD1234)
    program.read(SWEEP_INTERVAL)
    program.write(CONTROL, 0xFFFFFF30)
    program.read(CONTROL)
    program.write(RATE_FLOOR, 0xFFFFFFFF)
    program.read(RATE_FLOOR)
    program.write(RATE_FLOOR, 1 << 16)
    program.read(RATE_FLOOR)
    program.write(SWEEP_INTERVAL, 8)

    program.label("seeds")
    for lane, seed in enumerate((0x00000001, 0x00000000, 0xDEADBEEF, 0x80000000)):
        program.write(SEED + 4 * lane, seed)
        program.read(SEED + 4 * lane)

    program.label("profile rows")
    shaped = model.row_of([
        model.segment(0, 0, 0),
        model.segment(300, 0, 40),
        model.segment(800, 300, 100),
        model.segment(2000, 1000, 0),
        model.segment(100, 50, 20),
        model.segment(100, 60, 30),
        model.segment(1500, 0, 1023),
        model.segment(4000, 1023, 1023),
    ])
    unordered = model.row_of([
        model.segment(1200, 700, 5),
        model.segment(0, 10, 9),
        model.segment(600, 200, 17),
        model.segment(1200, 900, 3),
        model.segment(2500, 0, 0),
        model.segment(3000, 400, 800),
        model.segment(50, 100, 2),
        model.segment(4095, 1023, 1023),
    ])
    program.load_row(1, shaped)
    program.load_row(2, unordered)
    program.load_row(63, model.flat_row(512, 512), check=False)
    program.load_row(62, model.flat_row(1024, 0), check=False)

    # one VOQ for every bank and macro, two words each
    voqs = []
    for bank in range(4):
        for macro in range(4):
            for word in (rng.randrange(0, 64), rng.randrange(64, 128)):
                voqs.append(voq_in(bank, local_in_macro(macro, word)))
    rows = [0, 1, 2, 63]
    program.label("profile indices")
    for index, voq in enumerate(voqs):
        program.set_profile(voq, rows[index % 4])
    for voq in voqs[:2]:
        program.check_record(voq)

    program.label("single requests")
    for step in range(420):
        choice = rng.random()
        if choice < 0.08:
            voq = rng.choice(voqs)
            length = rng.choice((rng.randrange(0, 16384), rng.randrange(0, 2000)))
            program.traffic(departure=(voq, length))
            program.idle()
            continue
        if choice < 0.10:
            program.check_record(rng.choice(voqs))
            continue
        if choice < 0.13:
            program.idle()
            program.write(RATE_FLOOR, rng.choice((0, 1, 256, 4096, 1 << 14, 1 << 16, 1 << 18, (1 << 22) - 1)))
            continue
        voq = rng.choice(voqs)
        length = rng.choice((rng.randrange(0, 64), rng.randrange(64, 1600), rng.randrange(1600, 16384)))
        request = (voq, length, CHECK_BOTH)
        before = program.engine.counts[model.DROP]
        if step % 2:
            program.traffic(request1=request)
        else:
            program.traffic(request0=request)
        dropped = program.engine.counts[model.DROP] != before
        program.idle(QUIET if dropped else 2)

    program.label("record and counter read-back")
    program.idle()
    for voq in voqs[::2]:
        program.check_record(voq)
    program.read(STATUS)
    for address in (COUNT_ACCEPT, COUNT_MARK, COUNT_DROP):
        program.read(address)
    program.write(COUNT_MARK, 0)
    for address in (COUNT_ACCEPT, COUNT_MARK, COUNT_DROP):
        program.read(address)
    program.end()
    return program


# LFSR statistics: one VOQ per lane, so each lane's order is the pipe's order

def lfsr():
    program = Program("lfsr", 2)
    rng = program.random
    voqs = [voq_in(bank, local_in_macro(bank, 17 + bank)) for bank in range(4)]

    program.label("seeds, zero seed on lane 0")
    program.write(CONTROL, 0x30)
    program.write(RATE_FLOOR, (1 << 22) - 1)
    for lane, seed in enumerate((0, 0x12345678, 0xFFFFFFFF, 0x00000001)):
        program.write(SEED + 4 * lane, seed)
    program.load_row(3, model.flat_row(102, 205), check=False)
    program.load_row(4, model.flat_row(1024, 0), check=False)
    program.load_row(5, model.flat_row(0, 1024), check=False)
    for voq in voqs:
        program.set_profile(voq, 3)

    program.label("drop 102 and mark 205 of 1024, full rate")
    for _ in range(1500):
        program.traffic(request0=(voqs[rng.randrange(2)], rng.randrange(1, 512), CHECK_VERDICT),
                        request1=(voqs[2 + rng.randrange(2)], rng.randrange(1, 512), CHECK_VERDICT))
    program.idle()
    for voq in voqs:
        program.check_record(voq)

    program.label("reseed with zero mid-sequence")
    program.write(SEED + 4 * 2, 0)
    program.write(SEED + 4 * 3, 0x9E3779B9)
    for _ in range(200):
        program.traffic(request0=(voqs[rng.randrange(2)], rng.randrange(1, 512), CHECK_VERDICT),
                        request1=(voqs[2 + rng.randrange(2)], rng.randrange(1, 512), CHECK_VERDICT))
    program.idle()

    program.label("p_drop 1024, p_mark 1024 and p 0")
    program.write(RATE_FLOOR, 256)
    for row in (4, 5, 0):
        for voq in voqs:
            program.set_profile(voq, row)
        for _ in range(100):
            program.traffic(request0=(voqs[rng.randrange(2)], rng.randrange(1, 512), CHECK_BOTH),
                            request1=(voqs[2 + rng.randrange(2)], rng.randrange(1, 512), CHECK_BOTH))
        program.idle()
    for voq in voqs:
        program.check_record(voq)

    # Give every lane its own random row and ramp each VOQ's delay through
    # all segments. An idle after each drop keeps every result exact.
    program.label("random rows in every lane, delays through every segment")
    program.write(RATE_FLOOR, 1 << 16)
    for round_index in range(4):
        for lane, voq in enumerate(voqs):
            program.load_row(20 + lane, random_row(rng), check=False)
            program.set_profile(voq, 20 + lane)
            while program.engine.records[voq].depth:
                program.traffic(departure=(voq, min(program.engine.records[voq].depth, 16383)))
        program.idle()
        for _ in range(90):
            lanes = (rng.randrange(2), 2 + rng.randrange(2))
            decisions = program.traffic(request0=(voqs[lanes[0]], rng.randrange(500, 12000), CHECK_BOTH),
                                        request1=(voqs[lanes[1]], rng.randrange(500, 12000), CHECK_BOTH))
            if any(decision.verdict == model.DROP and not decision.overflow for decision in decisions):
                program.idle()
        program.idle()
    probe_probabilities(program, rng)
    for address in (COUNT_ACCEPT, COUNT_MARK, COUNT_DROP):
        program.read(address)
    program.end()
    return program


# Probe p_drop and p_mark exactly in every lane. Before each pair of probe
# requests, seeds are written so that the first draws rnd[9:0] = p_drop - 1,
# which must drop, and the second rnd[9:0] = p_drop with rnd[19:10] =
# p_mark - 1, which must mark. Two rows with complementary fields are used.
def probe_probabilities(program, rng):
    program.label("exact probabilities probed through chosen seeds")
    program.write(RATE_FLOOR, 1024)
    fields = []
    for _ in range(8):
        fields.append((rng.randrange(0, 901), rng.randrange(1, 512), rng.randrange(0, 512)))
    rows = []
    for complement in (False, True):
        segments = []
        for index, (offset, base, slope) in enumerate(fields):
            if complement:
                offset, base, slope = 900 - offset, 512 - base, 511 - slope
            segments.append(model.segment(1024 * (index % 4) + offset, base, slope))
        rows.append(model.row_of(segments))
    probes = {}
    for lane in range(4):
        probes[lane] = [voq_in(lane, local_in_macro(lane ^ index, 90 + index)) for index in range(4)]
    for number, row in enumerate(rows):
        program.load_row(30 + number, row, check=False)
        for lane in range(4):
            for voq in probes[lane][2 * number:2 * number + 2]:
                program.set_profile(voq, 30 + number)
    for number, row in enumerate(rows):
        starts = sorted({(row >> (32 * index + 20)) & 0xFFF for index in range(8)})
        for delay in sorted(set(starts) | {start + 64 for start in starts}):
            if delay > 4095:
                continue
            drop = model.p_drop(row, delay)
            mark = model.p_mark(row, delay)
            for lane in range(4):
                targets = []
                if drop > 0:
                    targets.append((0, 0x3FF, min(drop, 1024) - 1))
                if drop < 1024:
                    mask = 0x3FF | (0xFFC00 if mark > 0 else 0)
                    targets.append((1, mask, drop | ((max(mark, 1) - 1) << 10)))
                program.write(SEED + 4 * lane, model.seed_for(targets))
            for slot in range(2):
                index = 2 * number + slot
                program.traffic(request0=(probes[0][index], delay, CHECK_BOTH),
                                request1=(probes[2][index], delay, CHECK_BOTH))
                program.traffic(request0=(probes[1][index], delay, CHECK_BOTH),
                                request1=(probes[3][index], delay, CHECK_BOTH))
            program.idle()
            for lane in range(4):
                for voq in probes[lane][2 * number:2 * number + 2]:
                    depth = program.engine.records[voq].depth
                    if depth:
                        program.traffic(departure=(voq, depth))
            program.idle()


def random_row(rng):
    """Segments with spread starts and probabilities that stay mostly below 1024."""
    segments = []
    for first in (0, 4):
        starts = [0] + sorted(rng.randrange(1, 1500) for _ in range(3))
        rng.shuffle(starts)
        for start in starts:
            segments.append(model.segment(start, rng.randrange(0, 700), rng.getrandbits(10) >> rng.randrange(0, 7)))
    return model.row_of(segments)


# depth and accumulator limits on one VOQ

def overflow():
    program = Program("overflow", 3)
    rng = program.random
    voq = voq_in(1, local_in_macro(2, 40))
    neighbour = voq_in(1, local_in_macro(2, 41))

    program.label("fill one VOQ to its limit")
    program.write(CONTROL, 0x30)
    program.write(RATE_FLOOR, 1 << 21)
    program.write(SEED + 4, 0x0BADF00D)
    program.load_row(7, model.flat_row(300, 300), check=False)
    for _ in range(256):
        program.traffic(request0=(voq, 16383, CHECK_BOTH))
    program.idle()
    program.check_record(voq)

    program.label("overflowing enqueues are dropped without correction")
    program.set_profile(voq, 7)
    program.set_profile(neighbour, 7)
    for _ in range(40):
        length = rng.choice((16383, 256, 255, 1000, 0, 1))
        decision = program.traffic(request0=(voq, length, CHECK_BOTH))[0]
        program.traffic(request0=(neighbour, rng.randrange(1, 3000), CHECK_BOTH))
        if decision.verdict == model.DROP and not decision.overflow:
            program.idle()
    program.idle()
    program.check_record(voq)
    program.check_record(neighbour)

    program.label("exact fit")
    program.set_profile(voq, 0)
    program.traffic(request0=(voq, model.DEPTH_MAX - program.engine.records[voq].depth, CHECK_BOTH))
    program.traffic(request0=(voq, 1, CHECK_BOTH))
    program.traffic(request0=(voq, 0, CHECK_BOTH))
    program.idle()
    program.check_record(voq)

    program.label("depth saturates at zero, acc at its limit")
    for _ in range(300):
        program.traffic(departure=(voq, 16383))
    program.idle()
    program.check_record(voq)
    program.traffic(request1=(voq, 64, CHECK_BOTH))
    program.idle()
    program.check_record(voq)
    for address in (COUNT_ACCEPT, COUNT_MARK, COUNT_DROP):
        program.read(address)
    program.end()
    return program


# same-VOQ pairs at small spacings, each followed by a probe request whose
# exact delay checks the depth

def spacing():
    program = Program("spacing", 4)
    rng = program.random
    program.write(CONTROL, 0x30)
    program.write(RATE_FLOOR, 1 << 15)

    # drop everything above a delay of 220 (a depth of 7,040 bytes)
    threshold = model.row_of([model.segment(220, 1023, 64)] * 4 + [model.segment(0, 0, 0)] * 4)
    program.load_row(0, threshold, check=False)
    program.load_row(9, model.flat_row(1024, 0), check=False)

    kinds = ("enq0", "enq1", "dep")
    next_word = [0]
    departures = []

    def fresh_voq():
        word = next_word[0]
        next_word[0] += 1
        bank = word % 4
        macro = (word // 4) % 4
        return voq_in(bank, local_in_macro(macro, 8 + word // 16))

    def event(kind, voq, length):
        if kind == "enq0":
            return {"request0": (voq, length, CHECK_BOTH)}
        if kind == "enq1":
            return {"request1": (voq, length, CHECK_BOTH)}
        return {"departure": (voq, length)}

    def trial(prefill, first, second, gap, low, high):
        voq = fresh_voq()
        program.traffic(request0=(voq, prefill, CHECK_BOTH))
        program.idle(2)
        program.traffic(gap=gap, **event(first, voq, rng.randrange(low, high)))
        program.traffic(**event(second, voq, rng.randrange(low, high)))
        program.idle()
        program.traffic(request0=(voq, 32, CHECK_BOTH))
        program.idle(2)
        if "dep" in (first, second):
            departures.append(voq)

    program.label("event pairs at spacings 1 to 6")
    for first in kinds:
        for second in kinds:
            for gap in range(6):
                trial(5000, first, second, gap, 64, 1000)

    program.label("dropped enqueue, then an event 1 to 24 cycles later")
    for second in kinds:
        for gap in range(24):
            trial(7000, "enq0", second, gap, 100, 3000)

    program.label("accumulators after departures")
    for voq in departures:
        program.check_record(voq, (RECORD_ACC,))

    # Check only the index at the end, because the number of requests that
    # still saw the accepting row is free.
    program.label("profile index written under traffic")
    voq = fresh_voq()
    program.write(RECORD_PROFILE, (voq << 16) | 9, background=True)
    for _ in range(120):
        program.traffic(request0=(voq, 100, 0))
    program.join()
    for _ in range(8):
        program.traffic(request0=(voq, 100, CHECK_VERDICT))
    program.idle()
    program.check_record(voq, (RECORD_PROFILE_INDEX,))
    program.end()
    return program


def main():
    directory = HERE
    for build in (sequential, lfsr, overflow, spacing):
        program = build()
        path = program.save(directory)
        print(f"wrote {os.path.relpath(path)} ({len(program.lines)} operations)")


if __name__ == "__main__":
    main()
