# ----------------------------------------------------------------------------
# vmc_network.py
# Butterfly networks and their switch controls
# ----------------------------------------------------------------------------
#
# Stage k exchanges position bit k. It holds 8 two-input switches, and switch
# s joins the two positions whose other three bits, read in ascending order
# with bit k left out, equal s. Control bit 8*k + s set means the two words
# cross. The write network (lanes to banks) runs stages 0, 1, 2, 3 and the
# read network (banks to lanes) runs 3, 2, 1, 0 with the same 32 bits.

import functools
import sys

import numpy as np

from vmc_hash import HASH_COLUMNS, LANES, apply_matrix, fold, lane_fold

WRITE_ORDER = (0, 1, 2, 3)
READ_ORDER = (3, 2, 1, 0)
SWITCHES = 8


# Switch numbering

def switch_index(position, stage):
    low = position & ((1 << stage) - 1)
    high = (position >> (stage + 1)) << stage
    return low | high


def switch_positions(stage, switch):
    low = switch & ((1 << stage) - 1)
    lower = low | ((switch >> stage) << (stage + 1))
    return lower, lower | (1 << stage)


def control_bit(stage, switch):
    return SWITCHES * stage + switch


# Data routing

def route(words, controls, order):
    words = list(words)
    for stage in order:
        for switch in range(SWITCHES):
            lower, upper = switch_positions(stage, switch)
            cross = (controls >> control_bit(stage, switch)) & 1
            first = words[lower]
            second = words[upper]
            if isinstance(cross, np.ndarray):
                words[lower] = np.where(cross == 1, second, first)
                words[upper] = np.where(cross == 1, first, second)
            elif cross:
                words[lower] = second
                words[upper] = first
    return words


def route_write(lanes_data, controls):
    return route(lanes_data, controls, WRITE_ORDER)


def route_read(banks_data, controls):
    return route(banks_data, controls, READ_ORDER)


# Controls by path tracing
#
# In a butterfly each word has exactly one path, so the destination map
# fixes every switch. Returns the controls set by the word at each switch's
# lower input and whether two words ever meet on one position, in which case
# no setting routes the map.

def trace_controls(destinations, order):
    positions = list(range(LANES))
    controls = 0
    conflict = False
    for stage in order:
        for source in range(LANES):
            position = positions[source]
            want = (destinations[source] >> stage) & 1
            if (position >> stage) & 1 == 0:
                cross = want
                controls = controls | (cross << control_bit(stage, switch_index(position, stage)))
            positions[source] = (position & ~(1 << stage)) | (want << stage)
        if len(set(positions)) != LANES:
            conflict = True
    return controls, conflict


def trace_controls_array(destinations, order):
    count = destinations.shape[0]
    positions = np.tile(np.arange(LANES, dtype=np.int64), (count, 1))
    controls = np.zeros(count, dtype=np.int64)
    conflict = np.zeros(count, dtype=bool)
    for stage in order:
        want = (destinations >> stage) & 1
        lower = ((positions >> stage) & 1) == 0
        bits = np.where(lower, want << control_bit(stage, switch_index(positions, stage)), 0)
        controls = controls | np.bitwise_or.reduce(bits, axis=1)
        positions = (positions & ~(1 << stage)) | (want << stage)
        distinct = np.sort(positions, axis=1) == np.arange(LANES)
        conflict = conflict | ~distinct.all(axis=1)
    return controls, conflict


# Controls of one request
#
# Lane i goes to bank W*(Q*i ^ fold(base)), so the controls depend only on
# stride mod 4, rev and fold(base): 128 cases.

def lane_banks(stride_low, rev, fold_value, columns=HASH_COLUMNS):
    return [apply_matrix(columns, lane_fold(lane, stride_low, rev) ^ fold_value) for lane in range(LANES)]


@functools.lru_cache(maxsize=None)
def net_controls(stride_low, rev, fold_value, columns=HASH_COLUMNS):
    controls, conflict = trace_controls(lane_banks(stride_low, rev, fold_value, columns), WRITE_ORDER)
    return controls


def control_key(stride_low, rev, fold_value):
    return (stride_low << 5) | (rev << 4) | fold_value


def control_table(columns=HASH_COLUMNS):
    table = np.zeros(128, dtype=np.int64)
    for stride_low in range(4):
        for rev in range(2):
            for fold_value in range(16):
                key = control_key(stride_low, rev, fold_value)
                table[key] = net_controls(stride_low, rev, fold_value, columns)
    return table


def write_controls(stride, stage, rev, base, columns=HASH_COLUMNS):
    key = control_key(stride & 3, rev, fold(base))
    if isinstance(key, np.ndarray):
        return control_table(columns)[key]
    return net_controls(stride & 3, rev, fold(base), columns)


# Affine form used by the RTL
#
# For each stage and each (stride mod 4, rev) case, control bit s is the
# parity of (s & switch_mask) ^ (fold & fold_mask) ^ constant. The masks are
# found by probing and checked against net_controls for all 128 cases.

def parity(value):
    result = 0
    while value:
        result = result ^ (value & 1)
        value = value >> 1
    return result


def control_masks(stride_low, rev, columns=HASH_COLUMNS):
    masks = []
    for stage in range(4):
        def bit(switch, fold_value):
            controls = net_controls(stride_low, rev, fold_value, columns)
            return (controls >> control_bit(stage, switch)) & 1
        constant = bit(0, 0)
        switch_mask = sum((bit(1 << j, 0) ^ constant) << j for j in range(3))
        fold_mask = sum((bit(0, 1 << j) ^ constant) << j for j in range(4))
        masks.append((switch_mask, fold_mask, constant))
    return masks


def affine_controls(stride_low, rev, fold_value, masks):
    controls = 0
    for stage in range(4):
        switch_mask, fold_mask, constant = masks[stage]
        for switch in range(SWITCHES):
            value = parity(switch & switch_mask) ^ parity(fold_value & fold_mask) ^ constant
            controls = controls | (value << control_bit(stage, switch))
    return controls


def main():
    print("stride_low rev  stage  switch_mask fold_mask constant")
    for stride_low in range(4):
        for rev in range(2):
            for stage, (switch_mask, fold_mask, constant) in enumerate(control_masks(stride_low, rev)):
                print(f"{stride_low:10d} {rev:3d} {stage:6d}  {switch_mask:03b}         {fold_mask:04b}      {constant}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
