#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_networks.py
# Exhaustive proof of bank hash and both networks
# ----------------------------------------------------------------------------

import argparse
import sys
import time

import numpy as np

from vmc_hash import (HASH_COLUMNS, IDENTITY_COLUMNS, LANES, MAX_SHIFT, bank_lane_index, bank_of,
                      bank_row, fold, lane_address, row_of, supported)
from vmc_network import (READ_ORDER, WRITE_ORDER, affine_controls, control_masks, control_table,
                         net_controls, route, route_read, route_write, trace_controls_array,
                         write_controls)


# All supported requests

def supported_requests():
    pairs = [(stride, stage) for stride in range(MAX_SHIFT + 1) for stage in range(MAX_SHIFT + 1)
             if supported(stride, stage)]
    stride = []
    stage = []
    rev = []
    base = []
    for pair_stride, pair_stage in pairs:
        for pair_rev in range(2):
            stride.append(np.full(4096, pair_stride))
            stage.append(np.full(4096, pair_stage))
            rev.append(np.full(4096, pair_rev))
            base.append(np.arange(4096))
    requests = [np.concatenate(field).astype(np.int64) for field in (stride, stage, rev, base)]
    return pairs, requests


def stack(words):
    return np.stack(words, axis=1)


def columns_of(words):
    return [words[:, position] for position in range(LANES)]


# Checks of one hash

def prove(requests, columns, read_order):
    stride, stage, rev, base = requests
    count = stride.shape[0]
    failed = {}

    # lane addresses and banks
    addresses = stack([lane_address(base, stride, stage, rev, lane) for lane in range(LANES)])
    banks = bank_of(addresses, columns)
    distinct = (np.sort(banks, axis=1) == np.arange(LANES)).all(axis=1)
    failed["distinct banks"] = ~distinct

    # per-bank lane index and row
    agen_ok = np.ones(count, dtype=bool)
    for bank in range(LANES):
        lane = bank_lane_index(bank, base, stride, stage, rev, columns)
        row = bank_row(bank, base, stride, stage, rev, columns)
        address = np.take_along_axis(addresses, lane[:, None], axis=1)[:, 0]
        agen_ok = agen_ok & (bank_of(address, columns) == bank) & (row_of(address) == row)
    failed["bank address generation"] = ~agen_ok

    # write network, lanes to banks
    controls = write_controls(stride, stage, rev, base, columns)
    lanes_data = columns_of(np.tile(np.arange(LANES), (count, 1)))
    banks_data = stack(route_write(lanes_data, controls))
    delivered = np.take_along_axis(banks_data, banks, axis=1) == np.arange(LANES)
    failed["write network"] = ~delivered.all(axis=1)

    # read network, banks to lanes
    if read_order == READ_ORDER:
        read_controls = controls
        read_conflict = np.zeros(count, dtype=bool)
    else:
        inverse = np.zeros_like(banks)
        np.put_along_axis(inverse, banks, np.arange(LANES)[None, :].repeat(count, axis=0), axis=1)
        read_controls, read_conflict = trace_controls_array(inverse, read_order)
    lanes_back = stack(route(columns_of(np.tile(np.arange(LANES), (count, 1))), read_controls, read_order))
    failed["read network"] = ~(lanes_back == banks).all(axis=1)
    failed["read network blocked"] = read_conflict

    return failed


# Closed form of the controls

def prove_control_form(columns):
    table = control_table(columns)
    mismatches = 0
    for stride_low in range(4):
        for rev in range(2):
            masks = control_masks(stride_low, rev, columns)
            for fold_value in range(16):
                key = (stride_low << 5) | (rev << 4) | fold_value
                if affine_controls(stride_low, rev, fold_value, masks) != table[key]:
                    mismatches = mismatches + 1
    return mismatches


# Spot check of the vectorised path against the scalar functions

def scalar_spot_check(columns):
    errors = 0
    for stride, stage, rev, base in ((10, 8, 0, 0), (8, 10, 1, 0x5a3), (3, 1, 1, 0xfff), (5, 7, 0, 0x123)):
        addresses = [lane_address(base, stride, stage, rev, lane) for lane in range(LANES)]
        banks = [bank_of(address, columns) for address in addresses]
        controls = net_controls(stride & 3, rev, fold(base), columns)
        out = route_write(list(range(LANES)), controls)
        back = route_read(out, controls)
        if [out[bank] for bank in banks] != list(range(LANES)) or back != list(range(LANES)):
            errors = errors + 1
    return errors


def main():
    parser = argparse.ArgumentParser(description="Exhaustive proof of the bank hash and networks.")
    parser.add_argument("--wrong-order", action="store_true",
                        help="read network exchanges bank bit 0 first")
    parser.add_argument("--wrong-hash", action="store_true",
                        help="identity bank matrix instead of W")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only when the proof runs and fails")
    arguments = parser.parse_args()

    start = time.time()
    columns = IDENTITY_COLUMNS if arguments.wrong_hash else HASH_COLUMNS
    read_order = WRITE_ORDER if arguments.wrong_order else READ_ORDER
    pairs, requests = supported_requests()
    stride, stage, rev, base = requests
    count = stride.shape[0]
    print(f"bank matrix columns  {' '.join(f'{column:04b}' for column in columns)}")
    print(f"read network order   bit {', '.join(str(bit) for bit in read_order)}")
    print(f"requests             {count} ({len(pairs)} stride and stage pairs, 2 rev, 4096 bases)")

    failed = prove(requests, columns, read_order)
    any_failed = np.zeros(count, dtype=bool)
    for name, mask in failed.items():
        any_failed = any_failed | mask
        print(f"{name:24s} {int(mask.sum()):7d} failing")

    # failures by case
    print("stride mod 4  rev  requests  failing")
    for stride_low in range(4):
        for rev_value in range(2):
            case = ((stride & 3) == stride_low) & (rev == rev_value)
            print(f"{stride_low:12d} {rev_value:4d} {int(case.sum()):9d} {int((any_failed & case).sum()):8d}")

    control_errors = prove_control_form(columns)
    spot_errors = scalar_spot_check(columns)
    print(f"control closed form      {control_errors:7d} of 128 cases failing")
    print(f"scalar spot check        {spot_errors:7d} of 4 requests failing")

    failing = int(any_failed.sum())
    proof_failed = failing > 0 or control_errors > 0 or spot_errors > 0
    print(f"RESULT {'FAIL' if proof_failed else 'PASS'}: {failing} of {count} requests failing"
          f" ({time.time() - start:.1f} s)")

    if arguments.expect_fail:
        return 0 if proof_failed else 1
    return 1 if proof_failed else 0


if __name__ == "__main__":
    sys.exit(main())
