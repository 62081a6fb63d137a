#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pfe_model.py  Reference walk, hashes and throughput model
# -----------------------------------------------------------------------------

import argparse
import collections
import dataclasses
import sys

LINE_BYTES = 128
SECTOR_BYTES = 32
SECTORS = 4
ADDRESS_MASK = (1 << 48) - 1
LINE_MASK = (1 << 41) - 1
BANKS = 6
SLICES = 64
BID_SLOTS = 4

# latencies in cycles
READY_DELAY = 4
SLOT_TO_ARBITER = 2
GRANT_TO_POP = 2
GRANT_TO_PINS = 10
ROUND_TRIP = 190
FILL_TO_FREE = 10
STALL_DELAY = 2
LOOKUP_DELAY = 2
SKID_PAIRS = 8
STALL_PAIRS = 3


# -----------------------------------------------------------------------------
# Descriptor and walk
# -----------------------------------------------------------------------------

@dataclasses.dataclass
class Descriptor:
    base: int
    box: tuple
    stride: tuple
    policy: int = 0
    tag: int = 0

    @classmethod
    def decode(cls, word):
        def field(low, width):
            return (word >> low) & ((1 << width) - 1)

        box = [field(48, 16), field(64, 12), field(76, 12), field(88, 12), field(100, 12)]
        box = tuple(size if size else 1 for size in box)
        stride = (field(112, 32), field(144, 32), field(176, 32), field(208, 32))
        return cls(field(0, 48), box, stride, field(240, 3), field(243, 8))

    def encode(self):
        word = self.base & ADDRESS_MASK
        for low, width, value in ((48, 16, self.box[0]), (64, 12, self.box[1]),
                                  (76, 12, self.box[2]), (88, 12, self.box[3]),
                                  (100, 12, self.box[4])):
            word |= (value & ((1 << width) - 1)) << low
        for k, value in enumerate(self.stride):
            word |= (value & 0xFFFFFFFF) << (112 + 32 * k)
        word |= (self.policy & 7) << 240
        word |= (self.tag & 0xFF) << 243
        return word


def rows(descriptor):
    box = descriptor.box
    stride = descriptor.stride
    for i4 in range(box[4]):
        for i3 in range(box[3]):
            for i2 in range(box[2]):
                for i1 in range(box[1]):
                    start = (descriptor.base + i1 * stride[0] + i2 * stride[1]
                             + i3 * stride[2] + i4 * stride[3])
                    yield start & ADDRESS_MASK


def walk(descriptor):
    """Lookups of a descriptor in walk order, as (line, sector mask)."""
    length = descriptor.box[0]
    for start in rows(descriptor):
        offset = 0
        while offset < length:
            address = (start + offset) & ADDRESS_MASK
            line = address >> 7
            first = address & (LINE_BYTES - 1)
            last = min(LINE_BYTES, first + length - offset) - 1
            mask = 0
            for sector in range(first // SECTOR_BYTES, last // SECTOR_BYTES + 1):
                mask |= 1 << sector
            yield line, mask
            offset += last - first + 1


# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------

def bank_hash(line):
    return (line + (line >> 3) + 5 * (line >> 5) + 5 * (line >> 6) + (line >> 7) + (line >> 11)
            + (line >> 15) + (line >> 19) + (line >> 23)) % 6


def slice_hash(line):
    folded = 0
    for low in range(0, 36, 6):
        folded ^= (line >> low) & 0x3F
    return folded ^ ((line >> 36) & 0x1F)


# -----------------------------------------------------------------------------
# Throughput model
# -----------------------------------------------------------------------------

class Bank:
    def __init__(self, entries):
        self.free = [(entries + 1) // 2, entries // 2]
        self.next_half = 0
        self.skid = collections.deque()
        self.lines = {}
        self.queues = collections.defaultdict(collections.deque)
        self.ready = collections.deque()
        self.ready_slices = set()
        self.slots = [None] * BID_SLOTS
        self.frees = collections.defaultdict(list)
        self.occupancy = 0

    def take_half(self, avoid=None):
        for half in (self.next_half, 1 - self.next_half):
            if half != avoid and self.free[half]:
                self.free[half] -= 1
                self.next_half = 1 - half
                return half
        return None

    def mark_ready(self, slice_index, cycle):
        if slice_index not in self.ready_slices:
            self.ready_slices.add(slice_index)
            self.ready.append((cycle, slice_index))


class Model:
    def __init__(self, entries, descriptors):
        self.entries = entries
        self.banks = [Bank(entries) for _ in range(BANKS)]
        self.lookups = self.stream(descriptors)
        self.cycle = 0
        self.in_flight = collections.defaultdict(list)
        self.stall_history = collections.deque([False] * STALL_DELAY)
        self.rotate = 0
        self.accepted = 0

    @staticmethod
    def stream(descriptors):
        while True:
            for descriptor in descriptors:
                yield from walk(descriptor)

    def step(self):
        now = self.cycle

        # fills free their entries
        for bank in self.banks:
            for half, line in bank.frees.pop(now, ()):
                bank.free[half] += 1
                bank.occupancy -= 1
                del bank.lines[line]

        # walker, two lanes into the broadcast pipeline
        stalled = self.stall_history.popleft()
        pairs = [[] for _ in range(BANKS)]
        if not stalled:
            for _ in range(2):
                line, mask = next(self.lookups)
                pairs[bank_hash(line)].append(line)
        for index, pair in enumerate(pairs):
            if pair:
                self.in_flight[now + LOOKUP_DELAY].append((index, pair))
        for index, pair in self.in_flight.pop(now, ()):
            bank = self.banks[index]
            bank.skid.append(pair)
            if len(bank.skid) > SKID_PAIRS:
                raise RuntimeError("skid buffer overflow in bank %d" % index)

        # arbiter, two grants from different banks
        eligible = []
        for offset in range(BANKS):
            index = (self.rotate + offset) % BANKS
            bank = self.banks[index]
            for slot_index, slot in enumerate(bank.slots):
                if slot is not None and slot[1] <= now and slot[2] is None:
                    eligible.append((index, slot_index))
                    break
        self.rotate = (self.rotate + 1) % BANKS
        for index, slot_index in eligible[:2]:
            slot = self.banks[index].slots[slot_index]
            self.banks[index].slots[slot_index] = (slot[0], slot[1], now)

        # banks
        for bank in self.banks:
            self.bank_step(bank, now)

        busy = any(len(bank.skid) >= STALL_PAIRS for bank in self.banks)
        self.stall_history.append(busy)
        self.cycle += 1

    def bank_step(self, bank, now):
        # grants reaching the bank pop their slice head
        loaded = False
        for slot_index, slot in enumerate(bank.slots):
            if slot is None or slot[2] is None or slot[2] + GRANT_TO_POP != now:
                continue
            slice_index = slot[0]
            half, line = bank.queues[slice_index].popleft()
            done = now - GRANT_TO_POP + GRANT_TO_PINS + ROUND_TRIP + FILL_TO_FREE
            bank.frees[done].append((half, line))
            bank.slots[slot_index] = None
            if bank.queues[slice_index]:
                bank.mark_ready(slice_index, now)
            if not loaded and bank.ready and bank.ready[0][0] <= now:
                bank.slots[slot_index] = self.load_slot(bank, now)
                loaded = True

        # bidder refills one empty slot a cycle
        if not loaded and bank.ready and bank.ready[0][0] <= now:
            for slot_index, slot in enumerate(bank.slots):
                if slot is None:
                    bank.slots[slot_index] = self.load_slot(bank, now)
                    break

        # merge or allocate the pair at the skid head
        if not bank.skid:
            return
        pair = bank.skid[0]
        misses = [line for line in dict.fromkeys(pair) if line not in bank.lines]
        if len(misses) == 2 and not (bank.free[0] and bank.free[1]):
            return
        if len(misses) == 1 and not (bank.free[0] or bank.free[1]):
            return
        bank.skid.popleft()
        self.accepted += len(pair)
        for line in misses:
            half = bank.take_half()
            bank.lines[line] = half
            bank.occupancy += 1
            slice_index = slice_hash(line)
            queue = bank.queues[slice_index]
            queue.append((half, line))
            if len(queue) == 1 and not any(slot and slot[0] == slice_index for slot in bank.slots):
                bank.mark_ready(slice_index, now + READY_DELAY)

    @staticmethod
    def load_slot(bank, now):
        _, slice_index = bank.ready.popleft()
        bank.ready_slices.discard(slice_index)
        return (slice_index, now + SLOT_TO_ARBITER, None)

    def run(self, warm, measure):
        for _ in range(warm):
            self.step()
        start = self.accepted
        total = [0] * BANKS
        peak = [0] * BANKS
        for _ in range(measure):
            self.step()
            for index, bank in enumerate(self.banks):
                total[index] += bank.occupancy
                peak[index] = max(peak[index], bank.occupancy)
        rate = 1000.0 * (self.accepted - start) / measure
        mean = [value / measure for value in total]
        return rate, mean, peak


# -----------------------------------------------------------------------------
# Study workload
# -----------------------------------------------------------------------------

KIB = 1024
MIB = 1024 * KIB


def study_shapes():
    """Large boxes of distinct lines, several of them with strides of whole
    multiples of 128 lines (16 KiB), and plain sequential lines."""
    return {
        "sequential lines": Descriptor(0, (64 * KIB - 1, 40, 1, 1, 1), (64 * KIB, 0, 0, 0)),
        "2-D, 32-line rows": Descriptor(0, (4 * KIB, 64, 1, 1, 1), (4 * KIB, 0, 0, 0)),
        "8-line rows, 128-line stride": Descriptor(0, (1 * KIB, 256, 1, 1, 1), (16 * KIB, 0, 0, 0)),
        "2-line rows, 256-line stride": Descriptor(0, (256, 64, 8, 1, 1), (32 * KIB, 2 * MIB, 0, 0)),
        "1-line rows, 128-line stride": Descriptor(0, (128, 512, 1, 1, 1), (16 * KIB, 0, 0, 0)),
        "3-D, 16-line rows": Descriptor(0, (2 * KIB, 16, 16, 1, 1), (8 * KIB, 1 * MIB, 0, 0)),
        "unaligned 40-line rows": Descriptor(96, (5 * KIB, 32, 1, 1, 1), (6 * KIB, 0, 0, 0)),
    }


def study_mix():
    descriptors = []
    base = 1 << 32
    for repeat in range(8):
        for shape in study_shapes().values():
            descriptors.append(dataclasses.replace(shape, base=base + shape.base))
            base += 64 * MIB + 7 * LINE_BYTES * (repeat + 1)
    return descriptors


def study(arguments):
    mix = study_mix()
    print("ENTRIES  lines/kcycle  worst shape  bank mean occupancy              bank max occupancy")
    chosen = None
    for entries in range(arguments.low, arguments.high + 1):
        rate, mean, peak = Model(entries, mix).run(arguments.warm, arguments.cycles)
        worst = min(Model(entries, [dataclasses.replace(shape, base=(1 << 32) + shape.base)]).run(
            arguments.warm, arguments.cycles)[0] for shape in study_shapes().values())
        print("%7d  %12.1f  %11.1f  %-32s %s" % (
            entries, rate, worst, " ".join("%4.1f" % value for value in mean),
            " ".join("%3d" % value for value in peak)))
        if chosen is None and entries % 2 == 0 and min(rate, worst) >= 2000 - arguments.tolerance:
            chosen = entries
    print()
    print("shape at ENTRIES=%d" % (chosen or arguments.high))
    for name, shape in study_shapes().items():
        shape = dataclasses.replace(shape, base=(1 << 32) + shape.base)
        rate, mean, peak = Model(chosen or arguments.high, [shape]).run(arguments.warm, arguments.cycles)
        print("  %-32s %7.1f lines/kcycle, max occupancy %d" % (name, rate, max(peak)))
    print()
    if chosen is None:
        print("no even ENTRIES from %d to %d sustains two lines a cycle" % (arguments.low, arguments.high))
        return 1
    print("chosen ENTRIES = %d" % chosen)
    return 0


def hash_spread(arguments):
    """Worst share of one bank over windows of 420 lines (about 210 cycles at
    two lines a cycle), for one-line rows at every pitch from 1 to 199 lines."""
    window = 420
    worst_all = 0.0
    for pitch in range(1, 200):
        descriptor = Descriptor(0x12345680, (LINE_BYTES, 1200, 1, 1, 1), (pitch * LINE_BYTES, 0, 0, 0))
        lines = [line for line, _ in walk(descriptor)]
        worst = 0.0
        for start in range(0, len(lines) - window, window // 2):
            counts = collections.Counter(bank_hash(line) for line in lines[start:start + window])
            worst = max(worst, max(counts.values()) / window)
        worst_all = max(worst_all, worst)
        if arguments.verbose:
            print("pitch %3d lines  worst bank share %.3f" % (pitch, worst))
    print("worst bank share over pitches 1 to 199 lines: %.3f (even spread 0.167)" % worst_all)
    return 0 if worst_all <= arguments.limit else 1


def show_walk(arguments):
    descriptor = Descriptor.decode(int(arguments.descriptor, 0))
    for line, mask in walk(descriptor):
        print("line 0x%011x  mask %x  bank %d  slice %2d" % (line, mask, bank_hash(line), slice_hash(line)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    entries_study = commands.add_parser("study")
    entries_study.add_argument("--low", type=int, default=70)
    entries_study.add_argument("--high", type=int, default=80)
    entries_study.add_argument("--warm", type=int, default=3000)
    entries_study.add_argument("--cycles", type=int, default=20000)
    entries_study.add_argument("--tolerance", type=float, default=5.0)
    entries_study.set_defaults(handler=study)

    spread = commands.add_parser("hash")
    spread.add_argument("--limit", type=float, default=0.30)
    spread.add_argument("--verbose", action="store_true")
    spread.set_defaults(handler=hash_spread)

    walk_command = commands.add_parser("walk")
    walk_command.add_argument("descriptor")
    walk_command.set_defaults(handler=show_walk)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
