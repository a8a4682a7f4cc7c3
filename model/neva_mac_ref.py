#!/usr/bin/env python3
import argparse
import sys
from collections import deque

TYPE_CONFIG = 1
TYPE_JOB = 2
TYPE_FAULT = 3
TYPE_ACT = 4
TYPE_WEIGHT = 5

STEPS = 256
ROWS = 4
COLUMNS = 32
TILES = 8
BLOCK_BEATS = 16
COUNT_MAX = 0xFFFF

FILL_BITS = 512
RESULT_BITS = 280


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def flip_error(product, bit):
    """Change of a 21-bit two's complement product when one bit is inverted."""
    original = product & 0x1FFFFF
    return signed(original ^ (1 << bit), 21) - signed(original, 21)


class Fault:
    def __init__(self, header=0):
        self.tile = field(header, 10, 8)
        self.row = field(header, 13, 12)
        self.column = field(header, 15, 14)
        self.bit = field(header, 20, 16)
        self.step = field(header, 31, 24)
        self.chunk = field(header, 36, 32)
        self.block = field(header, 41, 40)
        self.mode = field(header, 49, 48)

    def hits(self, chunk, block):
        if self.mode == 0 or block != self.block:
            return False
        if self.mode == 3:
            return chunk >= self.chunk
        return chunk == self.chunk

    def active(self, run):
        return self.mode != 1 or run == 0


class Job:
    def __init__(self, header, limit, fault):
        self.blocks = field(header, 9, 8) + 1
        self.chunks = field(header, 20, 16) + 1
        self.limit = limit
        self.fault = fault


# The replay limit and an armed fault are taken when the JOB header moves, and
# a clear acts where its CONFIG header stands in the stream. This matches the
# design only while a CONFIG packet is sent with no job waiting or running.
class NevaMacModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.limit = 1
        self.fault = Fault()
        self.jobs = deque()
        self.weight_steps = deque()
        self.act_steps = deque()
        self.packet_kind = 0
        self.packet_left = 0
        self.pass_chunk = 0
        self.pass_block = 0
        self.pass_weights = None
        self.psum = self._zero_psums()
        self.status = [0] * 4
        self.results = []
        self.err_flag = 0
        self.err_replay_count = 0

    @staticmethod
    def _zero_psums():
        return [[[0] * COLUMNS for _ in range(ROWS)] for _ in range(4)]

    def accept(self, beat):
        if self.packet_left:
            if self.packet_kind == TYPE_ACT:
                for j in range(16):
                    word = field(beat, 32 * j + 31, 32 * j)
                    self.act_steps.append([signed(field(word, 8 * r + 7, 8 * r), 8) for r in range(ROWS)])
            else:
                for half in range(2):
                    step = field(beat, 256 * half + 255, 256 * half)
                    self.weight_steps.append([signed(field(step, 8 * n + 7, 8 * n), 8) for n in range(COLUMNS)])
            self.packet_left -= 1
            self._advance()
            return

        kind = field(beat, 3, 0)
        if kind == TYPE_CONFIG:
            self.limit = field(beat, 9, 8)
            if field(beat, 12, 12):
                self.err_flag = 0
            if field(beat, 13, 13):
                self.err_replay_count = 0
        elif kind == TYPE_JOB:
            self.jobs.append(Job(beat, self.limit, self.fault))
            self.fault = Fault()
        elif kind == TYPE_FAULT:
            self.fault = Fault(beat)
        elif kind == TYPE_ACT:
            self.packet_kind = TYPE_ACT
            self.packet_left = 1
        elif kind == TYPE_WEIGHT:
            self.packet_kind = TYPE_WEIGHT
            self.packet_left = field(beat, 6, 4) + 1
        self._advance()

    def _advance(self):
        while self.jobs:
            job = self.jobs[0]
            if self.pass_weights is None:
                if len(self.weight_steps) < STEPS:
                    return
                self.pass_weights = [self.weight_steps.popleft() for _ in range(STEPS)]
            if len(self.act_steps) < STEPS:
                return
            self._block_chunk(job)
            self.pass_block += 1
            if self.pass_block == job.blocks:
                self.pass_block = 0
                self.pass_chunk += 1
                self.pass_weights = None
            if self.pass_chunk == job.chunks:
                self.pass_chunk = 0
                self.jobs.popleft()
                self.psum = self._zero_psums()
                self.status = [0] * 4

    def _block_chunk(self, job):
        acts = [self.act_steps.popleft() for _ in range(STEPS)]
        weights = self.pass_weights
        block = self.pass_block
        sums = [[0] * COLUMNS for _ in range(ROWS)]
        for step in range(STEPS):
            for row in range(ROWS):
                a = acts[step][row]
                if a:
                    line = sums[row]
                    w = weights[step]
                    for n in range(COLUMNS):
                        line[n] += a * w[n]

        fault = job.fault
        hit = fault.hits(self.pass_chunk, block)
        fault_column = 4 * fault.tile + fault.column
        error = 0
        if hit:
            product = 63 * acts[fault.step][fault.row] * weights[fault.step][fault_column]
            error = flip_error(product, fault.bit)

        run = 0
        while True:
            values = [[self.psum[block][r][n] + 63 * sums[r][n] for n in range(COLUMNS)] for r in range(ROWS)]
            if hit and fault.active(run):
                values[fault.row][fault_column] += error
            flags = 0
            for r in range(ROWS):
                for n in range(COLUMNS):
                    if values[r][n] % 63:
                        flags |= 1 << (n // 4)
            if not flags or run >= job.limit:
                break
            run += 1
            self.err_replay_count = min(self.err_replay_count + 1, COUNT_MAX)

        self.psum[block] = values
        if flags:
            self.status[block] |= flags
            self.err_flag = 1
        if self.pass_chunk == job.chunks - 1:
            for index in range(BLOCK_BEATS):
                self.results.append(self._result_beat(block, index))

    def _result_beat(self, block, index):
        row = 3 - index % 4
        beat = 0
        for tile in range(TILES):
            value = self.psum[block][row][4 * tile + index // 4]
            beat |= (value & ((1 << 34) - 1)) << (34 * tile)
        return beat | (self.status[block] << 272)


def run_stream(beats):
    model = NevaMacModel()
    for beat in beats:
        model.accept(beat)
    return model


def read_hex(path):
    beats = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                beats.append(int(text, 16))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Result beats and error outputs of a Neva-MAC fill stream.")
    parser.add_argument("stream", help="fill beats in the order they move, one 512-bit hex word a line")
    args = parser.parse_args()
    model = run_stream(read_hex(args.stream))
    for beat in model.results:
        print(f"{beat:070x}")
    print(f"// err_flag {model.err_flag} err_replay_count {model.err_replay_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
