#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fft_traffic.py
# FFT lane traffic, its schedule and cycle count
# ----------------------------------------------------------------------------

import argparse
import collections
import sys
import time

import numpy as np

from vmc_hash import LANES, bank_of, supported
from vmc_tile_model import SRAM_EDGE, Request, TileInputs, lane_addresses_of, start_tile

READ_LATENCY = 6
WRITE_TO_READ = 1
COMPUTE_CYCLES = 1
LIMIT_READ_LATENCY = 7
LIMIT_WRITE_TO_READ = 5

Pass = collections.namedtuple("Pass", "index radix stride stage source destination bases")


# ----------------------------------------------------------------------------
# Passes and requests
# ----------------------------------------------------------------------------

def size_of(points):
    size = points.bit_length() - 1
    if points != 1 << size or not 7 <= size <= 12:
        raise ValueError(f"{points} points: N must be 2^n with n from 7 to 12")
    return size


def fft_passes(points):
    size = size_of(points)
    strides = list(range(size - 2, -1, -2))
    radices = [4] * len(strides)
    if size & 1:
        strides.append(0)
        radices.append(2)

    passes = []
    for index, (radix, stride) in enumerate(zip(radices, strides)):
        stage = stride + 2 if stride + 2 <= size - 2 else stride - 2
        taken = (3 << stride) | (3 << stage)
        bases = [base for base in range(points) if base & taken == 0]
        passes.append(Pass(index, radix, stride, stage, index & 1, (index + 1) & 1, bases))
    return passes


def read_request(fft_pass, base):
    return Request(fft_pass.source, base, fft_pass.stride, fft_pass.stage, 0)


def write_request(fft_pass, base, data):
    return Request(fft_pass.destination, base, fft_pass.stride, fft_pass.stage, 0, tuple(data))


def check_traffic(points):
    failures = []
    for fft_pass in fft_passes(points):
        if not supported(fft_pass.stride, fft_pass.stage):
            failures.append(f"pass {fft_pass.index}: stride {fft_pass.stride} stage {fft_pass.stage} unsupported")
        touched = np.zeros(points, dtype=np.int64)
        for base in fft_pass.bases:
            addresses = lane_addresses_of(read_request(fft_pass, base))
            if max(addresses) >= points:
                failures.append(f"pass {fft_pass.index} base {base}: address beyond {points}")
                continue
            touched[addresses] += 1
            if len({bank_of(address) for address in addresses}) != LANES:
                failures.append(f"pass {fft_pass.index} base {base}: banks not distinct")
        if not (touched == 1).all():
            failures.append(f"pass {fft_pass.index}: {int((touched != 1).sum())} addresses not touched once")
    return failures


# ----------------------------------------------------------------------------
# Butterflies on 16-bit I/Q words
# ----------------------------------------------------------------------------

def to_complex(words):
    words = np.asarray(words, dtype=np.int64)
    real = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real + 1j * imag


def to_words(values):
    real = np.round(values.real).astype(np.int64) & 0xFFFF
    imag = np.round(values.imag).astype(np.int64) & 0xFFFF
    return [int(word) for word in real | (imag << 16)]


def butterflies(fft_pass, addresses, words):
    # Each pass scales by 1/radix, so the result is the DFT over N and fits 16 bits
    values = to_complex(words)
    span = 1 << fft_pass.stride
    result = np.zeros(LANES, dtype=complex)
    if fft_pass.radix == 4:
        legs = np.arange(4)
        matrix = (-1j) ** np.outer(legs, legs)
        for group in range(4):
            lanes = slice(4 * group, 4 * group + 4)
            offset = addresses[4 * group] & (span - 1)
            twiddle = np.exp(-2j * np.pi * offset * legs / (4 * span))
            result[lanes] = (matrix @ values[lanes]) * twiddle / 4
    else:
        for pair in range(8):
            first, second = values[2 * pair], values[2 * pair + 1]
            result[2 * pair] = (first + second) / 2
            result[2 * pair + 1] = (first - second) / 2
    return to_words(result)


def reference_passes(points, words):
    memory = list(words)
    for fft_pass in fft_passes(points):
        output = [None] * points
        for base in fft_pass.bases:
            addresses = lane_addresses_of(read_request(fft_pass, base))
            results = butterflies(fft_pass, addresses, [memory[address] for address in addresses])
            for address, word in zip(addresses, results):
                output[address] = word
        memory = output
    return memory


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
#
# One read is accepted each cycle. A response shown from edge r + L is taken
# at edge r + L + 1, the butterfly takes one compute cycle, and its write is
# accepted at edge r + L + 2. The next pass starts when the last write of this
# pass is readable, W edges after its acceptance.

def schedule_cycles(points, read_latency, write_to_read, compute=COMPUTE_CYCLES):
    passes = fft_passes(points)
    requests = points // LANES
    return len(passes) * (requests + read_latency + compute + write_to_read)


def run_on_tile(points, words, tile=None):
    tile = tile or start_tile()
    for address, word in enumerate(words):
        tile.load(0, address, word)

    passes = fft_passes(points)
    first_read = None
    next_start = 0
    last_write = None
    stalls = 0

    for fft_pass in passes:
        reads = collections.deque(fft_pass.bases)
        in_flight = collections.deque()
        writes = collections.deque()
        written = 0
        while written < len(fft_pass.bases):
            inputs = TileInputs(lane_rsp_ready=1)
            if reads and tile.edge + 1 >= next_start:
                inputs.lane_read = read_request(fft_pass, reads[0])
            if writes:
                inputs.lane_write = writes[0]

            previous = tile.outputs
            edge = tile.edge + 1
            response = previous.lane_rsp_data if previous.lane_rsp_valid else None
            tile.step(inputs)

            if inputs.lane_read is not None:
                if previous.lane_rd_ready:
                    in_flight.append(reads.popleft())
                    first_read = edge if first_read is None else first_read
                else:
                    stalls = stalls + 1
            if inputs.lane_write is not None:
                if previous.lane_wr_ready:
                    writes.popleft()
                    written = written + 1
                    last_write = edge
                else:
                    stalls = stalls + 1
            if response is not None:
                if previous.lane_rsp_err:
                    raise RuntimeError(f"edge {edge}: FFT read answered with an error")
                base = in_flight.popleft()
                addresses = lane_addresses_of(read_request(fft_pass, base))
                writes.append(write_request(fft_pass, base, butterflies(fft_pass, addresses, response)))
        next_start = last_write + WRITE_TO_READ

    cycles = last_write + WRITE_TO_READ - first_read

    # The last writes reach the SRAMs three edges after acceptance
    for _ in range(SRAM_EDGE):
        tile.step(TileInputs())
    result = [tile.sample(passes[-1].destination, address) for address in range(points)]
    return cycles, stalls, result, tile


def random_input(points, seed=1, amplitude=12000):
    generator = np.random.default_rng(seed)
    real = generator.integers(-amplitude, amplitude, points)
    imag = generator.integers(-amplitude, amplitude, points)
    return to_words(real + 1j * imag)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="FFT lane traffic and its cycle count.")
    parser.add_argument("--points", type=int, default=4096, help="size run on the tile model")
    arguments = parser.parse_args()
    start = time.time()
    failed = False

    print(" points  passes  requests  cycles (L=6, W=1)  limit (L=7, W=5)  traffic")
    for size in range(7, 13):
        points = 1 << size
        failures = check_traffic(points)
        failed = failed or bool(failures)
        print(f"{points:7d} {len(fft_passes(points)):7d} {points // LANES:9d}"
              f" {schedule_cycles(points, READ_LATENCY, WRITE_TO_READ):18d}"
              f" {schedule_cycles(points, LIMIT_READ_LATENCY, LIMIT_WRITE_TO_READ):17d}"
              f"  {'ok' if not failures else failures[0]}")

    points = arguments.points
    words = random_input(points)
    cycles, stalls, result, _ = run_on_tile(points, words)
    expected = schedule_cycles(points, READ_LATENCY, WRITE_TO_READ)
    data_ok = result == reference_passes(points, words)
    print(f"tile model, {points} points: {cycles} cycles (schedule {expected}), {stalls} stalls,"
          f" data {'matches' if data_ok else 'differs from'} the direct computation")
    failed = failed or cycles != expected or stalls != 0 or not data_ok

    print(f"RESULT {'FAIL' if failed else 'PASS'} ({time.time() - start:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
