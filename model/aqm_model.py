#!/usr/bin/env python3
# Lombok-AQM reference model

import argparse
import sys

DEPTH_MAX = (1 << 22) - 1
ACC_MAX = (1 << 14) - 1
RATE_MAX = (1 << 22) - 1
DELAY_MAX = 4095
DELAY_OUT_MAX = 511
P_MAX = 1024
BASE_CERTAIN = 1023
SLOPE_SHIFT = 6
LFSR_DEFAULT = 0x9E3779B9
LFSR_STEPS = 20
VOQS = 2048
ROWS = 64

ACCEPT = 0
MARK = 1
DROP = 2

ID_VALUE = 0x4C4B0001


def bank_of(voq):
    return voq & 3


def local_of(voq):
    return voq >> 2


def macro_of(local):
    return (local & 3) ^ ((local >> 2) & 3)


def word_of(local):
    return local >> 2


def voq_of(bank, local):
    return (local << 2) | bank


class Record:
    def __init__(self, depth=0, acc=0, rate=0, profile=0):
        self.depth = depth
        self.acc = acc
        self.rate = rate
        self.profile = profile

    def pack(self):
        return (self.depth << 42) | (self.acc << 28) | (self.rate << 6) | self.profile

    @classmethod
    def unpack(cls, word):
        return cls((word >> 42) & DEPTH_MAX, (word >> 28) & ACC_MAX, (word >> 6) & RATE_MAX, word & 63)

    def __repr__(self):
        return f"Record(depth={self.depth}, acc={self.acc}, rate={self.rate}, profile={self.profile})"


# record updates

def enqueue(record, length):
    if record.depth + length > DEPTH_MAX:
        return True
    record.depth += length
    return False


def departure(record, length):
    record.depth = max(record.depth - length, 0)
    record.acc = min(record.acc + ((length + 32) >> 6), ACC_MAX)


def correction(record, length):
    record.depth = max(record.depth - length, 0)


def sweep_rate(acc, rate, ewma_shift):
    difference = (acc << 8) - rate
    return min(max(rate + (difference >> ewma_shift), 0), RATE_MAX)


def sweep(record, ewma_shift):
    record.rate = sweep_rate(record.acc, record.rate, ewma_shift)
    record.acc = 0


def delay(depth, rate, rate_floor):
    divisor = max(rate, rate_floor, 1)
    return min((depth << 10) // divisor, DELAY_MAX)


# profiles

def segment(start, base, slope):
    return ((start & 0xFFF) << 20) | ((base & 0x3FF) << 10) | (slope & 0x3FF)


def row_of(segments):
    row = 0
    for index, value in enumerate(segments):
        row |= value << (32 * index)
    return row


# Build a row whose probabilities do not depend on the delay. A base of 1023
# gives 1024 at every delay. The slope of 64 is left in so that the row is
# the one that gave 1024 from a delay of 1 up before release 1.3.
def flat_row(drop_p, mark_p):
    def constant(p):
        if p >= P_MAX:
            return segment(0, 1023, 64)
        return segment(0, p, 0)
    return row_of([constant(drop_p)] * 4 + [constant(mark_p)] * 4)


def probability(row, delay_value, first):
    chosen = None
    for index in range(first, first + 4):
        value = (row >> (32 * index)) & 0xFFFFFFFF
        start = value >> 20
        if start <= delay_value and (chosen is None or start >= chosen >> 20):
            chosen = value
    if chosen is None:
        return 0
    start = chosen >> 20
    base = (chosen >> 10) & 0x3FF
    slope = chosen & 0x3FF
    if base == BASE_CERTAIN:
        return P_MAX
    return min(base + ((slope * (delay_value - start)) >> SLOPE_SHIFT), P_MAX)


def p_drop(row, delay_value):
    return probability(row, delay_value, 0)


def p_mark(row, delay_value):
    return probability(row, delay_value, 4)


# random numbers

def lfsr_step(state):
    feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
    return ((state << 1) & 0xFFFFFFFF) | feedback


def lfsr_advance(state, steps=LFSR_STEPS):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def seed_state(value):
    return value if value else LFSR_DEFAULT


def reset_state(lane):
    return LFSR_DEFAULT ^ lane


# Solve for a nonzero seed whose next decisions draw chosen rnd bits. The
# LFSR is linear, so every rnd bit is an XOR of seed bits. targets holds
# (decision, mask, value), decision 0 being the first after the seed write.
def seed_for(targets):
    count = max(decision for decision, _, _ in targets) + 1
    columns = []
    for bit in range(32):
        state = 1 << bit
        draws = []
        for _ in range(count):
            state = lfsr_advance(state)
            draws.append(state & 0xFFFFF)
        columns.append(draws)
    equations = []
    for decision, mask, value in targets:
        for bit in range(20):
            if (mask >> bit) & 1:
                row = sum(1 << seed_bit for seed_bit in range(32) if (columns[seed_bit][decision] >> bit) & 1)
                equations.append((row, (value >> bit) & 1))
    pivots = {}
    for row, value in equations:
        for bit, (pivot_row, pivot_value) in pivots.items():
            if (row >> bit) & 1:
                row ^= pivot_row
                value ^= pivot_value
        if row == 0:
            if value:
                raise ValueError("rnd targets are not reachable from any seed")
            continue
        lead = row.bit_length() - 1
        for bit in list(pivots):
            pivot_row, pivot_value = pivots[bit]
            if (pivot_row >> lead) & 1:
                pivots[bit] = (pivot_row ^ row, pivot_value ^ value)
        pivots[lead] = (row, value)
    free = [bit for bit in range(32) if bit not in pivots]
    seed = sum(1 << bit for bit in free)
    for bit, (row, value) in pivots.items():
        others = row & ~(1 << bit)
        if value ^ (bin(others & seed).count("1") & 1):
            seed |= 1 << bit
    if seed == 0:
        raise ValueError("only the zero seed draws these rnd bits")
    return seed


def verdict(rnd, drop_p, mark_p, overflow):
    if overflow:
        return DROP
    if (rnd & 0x3FF) < drop_p:
        return DROP
    if ((rnd >> 10) & 0x3FF) < mark_p:
        return MARK
    return ACCEPT


class Decision:
    def __init__(self, verdict_value, delay_value, overflow):
        self.verdict = verdict_value
        self.delay = delay_value
        self.delay_out = min(delay_value, DELAY_OUT_MAX)
        self.overflow = overflow

    def __repr__(self):
        return f"Decision(verdict={self.verdict}, delay={self.delay}, overflow={self.overflow})"


class Engine:
    """The engine with every event counted at once, in the order given."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.records = [Record() for _ in range(VOQS)]
        self.rows = [0] * ROWS
        self.staging = [0] * 8
        self.lanes = [reset_state(lane) for lane in range(4)]
        self.seeds = [0] * 4
        self.sweep_enable = 1
        self.ewma_shift = 3
        self.sweep_interval = 8
        self.rate_floor = 256
        self.profile_data = 0
        self.record_read = Record()
        self.counts = [0, 0, 0]

    # traffic

    def request(self, voq, length):
        record = self.records[voq]
        overflow = enqueue(record, length)
        delay_value = delay(record.depth, record.rate, self.rate_floor)
        row = self.rows[record.profile]
        lane = bank_of(voq)
        self.lanes[lane] = lfsr_advance(self.lanes[lane])
        rnd = self.lanes[lane] & 0xFFFFF
        result = verdict(rnd, p_drop(row, delay_value), p_mark(row, delay_value), overflow)
        if result == DROP and not overflow:
            correction(record, length)
        self.counts[result] = (self.counts[result] + 1) & 0xFFFFFFFF
        return Decision(result, delay_value, overflow)

    def depart(self, voq, length):
        departure(self.records[voq], length)

    def sweep(self, voq):
        sweep(self.records[voq], self.ewma_shift)

    # registers

    def write(self, address, data):
        """Returns True for pslverr."""
        address &= 0xFFC
        if address == 0x000 or address == 0x010 or address == 0x068 or 0x088 <= address <= 0x094:
            return False
        if address == 0x004:
            self.sweep_enable = data & 1
            self.ewma_shift = (data >> 4) & 15
        elif address == 0x008:
            self.sweep_interval = data & 0xFFFF
        elif address == 0x00C:
            self.rate_floor = data & RATE_MAX
        elif 0x020 <= address <= 0x02C:
            lane = (address - 0x020) >> 2
            self.seeds[lane] = data
            self.lanes[lane] = seed_state(data)
        elif 0x040 <= address <= 0x05C:
            self.staging[(address - 0x040) >> 2] = data
        elif address == 0x060:
            self.rows[data & 63] = row_of(self.staging)
        elif address == 0x064:
            self.profile_data = (self.rows[(data >> 3) & 63] >> (32 * (data & 7))) & 0xFFFFFFFF
        elif address == 0x080:
            source = self.records[data & 0x7FF]
            self.record_read = Record(source.depth, source.acc, source.rate, source.profile)
        elif address == 0x084:
            self.records[(data >> 16) & 0x7FF].profile = data & 63
        elif 0x0A0 <= address <= 0x0A8:
            self.counts[(address - 0x0A0) >> 2] = 0
        else:
            return True
        return False

    def read(self, address):
        """Returns (data, pslverr)."""
        address &= 0xFFC
        values = {
            0x000: ID_VALUE,
            0x004: self.sweep_enable | (self.ewma_shift << 4),
            0x008: self.sweep_interval,
            0x00C: self.rate_floor,
            0x010: 0,
            0x068: self.profile_data,
            0x088: self.record_read.depth,
            0x08C: self.record_read.acc,
            0x090: self.record_read.rate,
            0x094: self.record_read.profile,
            0x0A0: self.counts[0],
            0x0A4: self.counts[1],
            0x0A8: self.counts[2],
        }
        for lane in range(4):
            values[0x020 + 4 * lane] = self.seeds[lane]
        for address_wo in list(range(0x040, 0x060, 4)) + [0x060, 0x064, 0x080, 0x084]:
            values[address_wo] = 0
        if address in values:
            return values[address], False
        return 0, True


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Lombok-AQM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lfsr", help="random values of one lane")
    command.add_argument("--seed", type=lambda text: int(text, 0), default=None, help="seed written (default: reset state)")
    command.add_argument("--lane", type=int, default=0)
    command.add_argument("--count", type=int, default=4)

    command = commands.add_parser("delay", help="predicted delay")
    command.add_argument("depth", type=int)
    command.add_argument("rate", type=int)
    command.add_argument("--floor", type=int, default=256)

    command = commands.add_parser("sweep", help="rate after sweeps with no departures in between")
    command.add_argument("acc", type=int)
    command.add_argument("rate", type=int)
    command.add_argument("--shift", type=int, default=3)
    command.add_argument("--count", type=int, default=1)

    command = commands.add_parser("probability", help="p_drop and p_mark of a row")
    command.add_argument("row", type=lambda text: int(text, 16), help="256-bit row in hex")
    command.add_argument("delay", type=int)

    arguments = parser.parse_args(argv)

    if arguments.command == "lfsr":
        if arguments.seed is None:
            state = reset_state(arguments.lane)
        else:
            state = seed_state(arguments.seed)
        for index in range(arguments.count):
            state = lfsr_advance(state)
            print(f"{index} state 0x{state:08X} rnd 0x{state & 0xFFFFF:05X}")
    elif arguments.command == "delay":
        print(delay(arguments.depth, arguments.rate, arguments.floor))
    elif arguments.command == "sweep":
        acc = arguments.acc
        rate = arguments.rate
        for index in range(arguments.count):
            rate = sweep_rate(acc, rate, arguments.shift)
            acc = 0
            print(f"{index} rate {rate}")
    elif arguments.command == "probability":
        print(p_drop(arguments.row, arguments.delay), p_mark(arguments.row, arguments.delay))
    return 0


if __name__ == "__main__":
    sys.exit(main())
