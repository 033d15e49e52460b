#!/usr/bin/env python3
"""Reference model of the frame mapper: tributary words from the encoder lanes' beats."""

import argparse
import json
import sys

LANES = 8
TRIBS = 4
SLOTS = 72
INSERTED = 8
FRAMES = 16
ROWS = 16
BEATS = 4
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
PILOT_SEED = 0x2A3B4C5D
TRAINING_SEED = 0x1F2E3D4C
PILOT_WORDS = 1 + (FRAMES - 1) * INSERTED
TRAINING_WORDS = INSERTED - 1
ZERO_ROW = -1


# Pilots and training

def prbs31(seed, count):
    bits = [(seed >> k) & 1 for k in range(31)]
    while len(bits) < count:
        n = len(bits)
        bits.append(bits[n - 31] ^ bits[n - 28])
    return bits[:count]


def inserted_word(bits, w):
    word = 0
    for j in range(32):
        c = bits[128 * w + 4 * j:128 * w + 4 * j + 4]
        label = (c[0] << 7) | (1 << 6) | (c[1] << 5) | (1 << 4) | (c[2] << 3) | (1 << 2) | (c[3] << 1) | 1
        word |= label << (8 * j)
    return word


def pilot_words(lane):
    bits = prbs31(PILOT_SEED ^ lane, 128 * PILOT_WORDS)
    return [inserted_word(bits, w) for w in range(PILOT_WORDS)]


def training_words(lane):
    bits = prbs31(TRAINING_SEED ^ lane, 128 * TRAINING_WORDS)
    return [inserted_word(bits, w) for w in range(TRAINING_WORDS)]


def inserted_index(frame, slot):
    """Pilot or training word number of an inserted slot, as ('pilot' | 'training', w)."""
    if frame == 0 and slot > 0:
        return "training", slot - 1
    if frame == 0:
        return "pilot", 0
    return "pilot", 1 + (frame - 1) * INSERTED + slot


# Beat data that the bench drives: eight 32-bit words from a hash of lane and beat number

def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def beat_data(lane, n):
    word = 0
    for k in range(8):
        word |= mix32((lane << 28) | ((n & 0x1FFFFFF) << 3) | k) << (32 * k)
    return word


# Rows, banks and the diagonal read

class RowWriter:
    """Groups accepted beats by TLAST into rows; a row is its first beat number or ZERO_ROW."""

    def __init__(self):
        self.rows = []
        self.framing_errors = 0
        self.rows_done = 0
        self.clear_group()

    def clear_group(self):
        self.count = 0
        self.first = 0
        self.bad = False

    def push(self, n, last):
        self.count += 1
        if self.count == 1:
            self.first = n
        if last:
            if self.count == BEATS and not self.bad:
                self.rows.append(self.first)
            else:
                self.rows.append(ZERO_ROW)
                self.framing_errors += 1
            self.rows_done += 1
            self.clear_group()
        elif self.count % BEATS == 0:
            # A fourth beat without TLAST makes the whole group bad, and every
            # further four beats of it fill one more zero row.
            self.bad = True
            self.rows.append(ZERO_ROW)
            self.rows_done += 1

    def full_blocks(self):
        return len(self.rows) // ROWS

    def take_block(self):
        block = self.rows[:ROWS]
        del self.rows[:ROWS]
        return block


def read_address(t):
    return 4 * ((t // 4 + t % 4) % 16) + t % 4


def rotate_amount(t, lane, rot_offset):
    return (4 * t + 32 * lane + rot_offset) % WORD_BITS


def rotl(word, amount):
    amount %= WORD_BITS
    return ((word << amount) | (word >> (WORD_BITS - amount))) & WORD_MASK


def block_word(block, lane, rot_offset, t):
    address = read_address(t)
    first = block[address // BEATS]
    if first == ZERO_ROW:
        return 0
    return rotl(beat_data(lane, first + address % BEATS), rotate_amount(t, lane, rot_offset))


def block_words(block, lane, rot_offset):
    return [block_word(block, lane, rot_offset, t) for t in range(SLOTS - INSERTED)]


# Frames, superframes and the crossbar

def trib_pair(k, m):
    """Lane pair on tributary k in superframe m: (k - m) mod 4 from ECO 1 (ID 0x464D0101)."""
    return (k - m) % 4


class Mapper:
    """Steps through a case and yields (m, frame, slot, trib, valid, sfm, label)."""

    def __init__(self):
        self.writers = [RowWriter() for _ in range(LANES)]
        self.next_beat = [0] * LANES
        self.rot_offset = [0] * LANES
        self.superframe = 0
        self.pilots = [pilot_words(lane) for lane in range(LANES)]
        self.training = [training_words(lane) for lane in range(LANES)]

    def groups(self, lanes, sizes):
        for lane in lanes:
            for size in sizes:
                for b in range(size):
                    self.writers[lane].push(self.next_beat[lane], b == size - 1)
                    self.next_beat[lane] += 1

    def stop(self, kind):
        # Rows not yet in a block whose data frame has started are dropped in
        # every lane, and a lane-clock stop also restarts the superframe count.
        for writer in self.writers:
            writer.rows.clear()
            writer.clear_group()
        if kind in ("dsp", "hold", "ring"):
            self.superframe = 0
        if kind == "ring":
            self.rot_offset = [0] * LANES

    def lane_word(self, lane, frame, slot, block):
        if slot < INSERTED:
            kind, w = inserted_index(frame, slot)
            return (self.pilots if kind == "pilot" else self.training)[lane][w]
        if block is None:
            return 0
        return block_word(block[lane], lane, self.rot_offset[lane], slot - INSERTED)

    def run_superframe(self, kinds, cut=None):
        m = self.superframe
        for frame, kind in enumerate(kinds):
            last_frame = frame == len(kinds) - 1
            slots = cut if (cut is not None and last_frame) else SLOTS
            # The frame is decided at its slot 3, so a cut before that point
            # leaves every bank in place.
            block = None
            if kind == "D" and slots > 3:
                if any(w.full_blocks() == 0 for w in self.writers):
                    raise ValueError(f"data frame {frame} of superframe {m} without a full bank in every lane")
                block = [w.take_block() for w in self.writers]
            for slot in range(slots):
                valid = 1 if (slot < INSERTED or block is not None) else 0
                sfm = 1 if (frame == 0 and slot == 0) else 0
                for k in range(TRIBS):
                    pair = trib_pair(k, m)
                    low = self.lane_word(2 * pair, frame, slot, block)
                    high = self.lane_word(2 * pair + 1, frame, slot, block)
                    yield m, frame, slot, k, valid, sfm, (high << WORD_BITS) | low
        self.superframe += 1


def run_case(case):
    mapper = Mapper()
    for step in case["steps"]:
        if "groups" in step:
            lanes = step.get("lanes", list(range(LANES)))
            mapper.groups(lanes, step["groups"])
        elif "rot_offset" in step:
            for lane, value in enumerate(step["rot_offset"]):
                mapper.rot_offset[lane] = value & 0xFF
        elif "superframe" in step:
            yield from mapper.run_superframe(step["superframe"], step.get("cut"))
        elif "stop" in step:
            mapper.stop(step["stop"])
        else:
            raise ValueError(f"unknown step {step}")


# Golden vectors for the testbench

GOLDEN_BLOCKS = [
    # lane, rotation offset, first beat, group sizes
    (3, 0x5A, 100, [4] * 16),
    (6, 0xC3, 200, [4] * 5 + [3] + [4] * 2 + [1] + [6] + [4] * 5),
]


def golden_lines():
    lines = ["// Generated by model/fmap_model.py golden -o tests/cases/fmap_golden.hex; do not edit."]
    for lane in range(LANES):
        lines += [f"{w:064x}" for w in pilot_words(lane)]
    for lane in range(LANES):
        lines += [f"{w:064x}" for w in training_words(lane)]
    for lane, rot_offset, first, sizes in GOLDEN_BLOCKS:
        writer = RowWriter()
        n = first
        for size in sizes:
            for b in range(size):
                writer.push(n, b == size - 1)
                n += 1
        lines += [f"{w:064x}" for w in block_words(writer.take_block(), lane, rot_offset)]
    pilots = [pilot_words(lane)[0] for lane in range(LANES)]
    for m in range(4):
        for k in range(TRIBS):
            pair = trib_pair(k, m)
            lines.append(f"{pilots[2 * pair]:064x}")
            lines.append(f"{pilots[2 * pair + 1]:064x}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    golden = sub.add_parser("golden", help="write the testbench's golden vectors")
    golden.add_argument("-o", "--output", default="-")
    predict = sub.add_parser("predict", help="write every tributary word of a JSON case")
    predict.add_argument("case")
    predict.add_argument("-o", "--output", default="-")
    args = parser.parse_args(argv)

    out = sys.stdout if args.output == "-" else open(args.output, "w")
    if args.command == "golden":
        out.write("\n".join(golden_lines()) + "\n")
    else:
        with open(args.case) as f:
            case = json.load(f)
        out.write("# superframe frame slot trib valid sfm label\n")
        for m, frame, slot, k, valid, sfm, label in run_case(case):
            out.write(f"{m} {frame} {slot} {k} {valid} {sfm} {label:0128x}\n")
    if out is not sys.stdout:
        out.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
