# ----------------------------------------------------------------------------
# vmc_hash.py
# Lane addresses, bank hash and per-bank address generation
# ----------------------------------------------------------------------------
#
# Every function takes Python integers or numpy integer arrays of equal shape
# and uses only bitwise operations and arithmetic, so one code path serves
# the scalar reference and the vectorised proof.

import functools

LANES = 16
ADDRESS_BITS = 12
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
MAX_SHIFT = 10

# Bank matrix W over GF(2): column j is the bank for fold bit j alone
HASH_COLUMNS = (0b0001, 0b0011, 0b0101, 0b1111)
IDENTITY_COLUMNS = (0b0001, 0b0010, 0b0100, 0b1000)


# Matrix helpers

def apply_matrix(columns, value):
    result = 0
    for bit, column in enumerate(columns):
        result = result ^ (((value >> bit) & 1) * column)
    return result


@functools.lru_cache(maxsize=None)
def inverse_columns(columns):
    images = {apply_matrix(columns, value): value for value in range(16)}
    if len(images) != 16:
        raise ValueError("bank matrix is singular")
    return tuple(images[1 << bit] for bit in range(4))


# Bit permutations

def pair_swap(value, rev):
    differ = (value ^ (value >> 1)) & 1
    return (value & 3) ^ (rev * differ * 3)


def swap_pairs(value, rev):
    return pair_swap(value & 3, rev) | (pair_swap((value >> 2) & 3, rev) << 2)


def rotate_left(value, amount):
    amount = amount & 3
    return ((value << amount) | (value >> (4 - amount))) & 15


def rotate_right(value, amount):
    return rotate_left(value, 4 - (amount & 3))


# Request and lane addresses

def supported(stride, stage):
    return (stride <= MAX_SHIFT) & (stage <= MAX_SHIFT) & ((stage - stride) % 4 == 2)


def lane_address(base, stride, stage, rev, lane):
    low = pair_swap(lane & 3, rev)
    high = pair_swap((lane >> 2) & 3, rev)
    return (base ^ (low << stride) ^ (high << stage)) & ADDRESS_MASK


def lane_addresses(base, stride, stage, rev):
    return [lane_address(base, stride, stage, rev, lane) for lane in range(LANES)]


# Bank hash

def fold(address):
    return (address ^ (address >> 4) ^ (address >> 8)) & 15


def bank_of(address, columns=HASH_COLUMNS):
    return apply_matrix(columns, fold(address))


def row_of(address):
    return (address >> 4) & 255


# Lane to fold map Q
#
# For a supported request the lane's fold is fold(base) ^ Q*lane, where Q
# swaps each bit pair of the lane when rev is 1 and then rotates left by
# stride mod 4.

def lane_fold(lane, stride_low, rev):
    return rotate_left(swap_pairs(lane, rev), stride_low)


def fold_lane(value, stride_low, rev):
    return swap_pairs(rotate_right(value, stride_low), rev)


# Per-bank address generation
#
# The row does not need the lane index itself. The fold offset v of the bank
# holds the two lane bit pairs, already reversed, at the fold positions of
# stride and stage, so repeating v over the 12 address bits and masking it
# with the two shifted pairs gives the lane's address offset.

def bank_fold_offset(bank, base, columns=HASH_COLUMNS):
    return apply_matrix(inverse_columns(columns), bank) ^ fold(base)


def bank_lane_index(bank, base, stride, stage, rev, columns=HASH_COLUMNS):
    return fold_lane(bank_fold_offset(bank, base, columns), stride & 3, rev)


def bank_address(bank, base, stride, stage, rev, columns=HASH_COLUMNS):
    offset = bank_fold_offset(bank, base, columns)
    spread = offset * 0x111
    mask = ((3 << stride) | (3 << stage)) & ADDRESS_MASK
    return (base ^ (spread & mask)) & ADDRESS_MASK


def bank_row(bank, base, stride, stage, rev, columns=HASH_COLUMNS):
    return row_of(bank_address(bank, base, stride, stage, rev, columns))
