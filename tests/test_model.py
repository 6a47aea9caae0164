#!/usr/bin/env python3
"""Directed checks of the reference model."""

import itertools
import json
import os
import random
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hsiao  # noqa: E402
from wcb_model import (BANKS, FULL_ROW, LANES, POISON, ROWS, Warp,  # noqa: E402
                       WcbModel, clear_warps, partition_round, round_count,
                       rounds, split_address)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def weight(value):
    return bin(value).count("1")


def lanes_to_warp(lanes):
    """Warp from (lane, address, data, mask) tuples, other lanes inactive."""
    table = [(0, 0, 0, 0)] * LANES
    for lane, address, data, mask in lanes:
        table[lane] = (1, data, mask, address)
    return Warp(table)


# Hsiao code

@test
def hsiao_columns():
    columns = hsiao.COLUMNS
    check(len(columns) == 72 and len(set(columns)) == 72, "72 distinct columns")
    check(all(weight(column) % 2 == 1 for column in columns), "every column has odd weight")
    weight3 = hsiao.DATA_COLUMNS[:56]
    check(all(weight(column) == 3 for column in weight3), "data bits 0 to 55 have weight 3")
    check(list(weight3) == sorted(weight3), "weight-3 columns in increasing order")
    check(weight3[0] == 0x07 and weight3[55] == 0xE0, "first and last weight-3 column")
    check(hsiao.DATA_COLUMNS[56:] == (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F),
          "weight-5 runs on data bits 56 to 63")
    check(hsiao.CHECK_COLUMNS == tuple(1 << row for row in range(8)), "identity check columns")

    # SECDED and Hsiao Codes, section Choosing the Columns: 216 ones, 27 a row
    ones = [sum(column >> row & 1 for column in columns) for row in range(8)]
    check(sum(ones) == 216, "216 ones in the matrix, got %d" % sum(ones))
    check(ones == [27] * 8, "27 ones in every row, got %s" % ones)


@test
def hsiao_encoder():
    check(hsiao.encode(0) == 0, "zero data, zero check")
    check(hsiao.encode(1) == 0x07, "data bit 0 gives column 0x07")
    check(hsiao.encode(1 << 56) == 0x1F, "data bit 56 gives column 0x1F")
    check(hsiao.encode(1 << 63) == 0x8F, "data bit 63 gives column 0x8F")

    # every row holds 26 data ones, an even count
    check(hsiao.encode((1 << 64) - 1) == 0, "all-ones data gives check 0")

    generator = random.Random(7)
    for _ in range(200):
        first = generator.getrandbits(64)
        second = generator.getrandbits(64)
        check(hsiao.encode(first ^ second) == hsiao.encode(first) ^ hsiao.encode(second),
              "the code is linear")


def sample_words():
    generator = random.Random(11)
    return [0, (1 << 64) - 1, 0x0123456789ABCDEF] + [generator.getrandbits(64) for _ in range(5)]


@test
def hsiao_single_errors():
    for data in sample_words():
        check_byte = hsiao.encode(data)
        for position in range(hsiao.CODE_BITS):
            bad_data, bad_check = hsiao.flip(data, check_byte, position)
            corrected, syndrome, corr, uncorr = hsiao.decode(bad_data, bad_check)
            check(corr and not uncorr, "bit %d of %#x flagged correctable" % (position, data))
            check(corrected == data, "bit %d of %#x corrected" % (position, data))
            check(syndrome == hsiao.COLUMNS[position], "bit %d syndrome is its column" % position)


@test
def hsiao_double_errors():
    for data in sample_words()[:3]:
        check_byte = hsiao.encode(data)
        count = 0
        for first, second in itertools.combinations(range(hsiao.CODE_BITS), 2):
            bad_data, bad_check = hsiao.flip(data, check_byte, first)
            bad_data, bad_check = hsiao.flip(bad_data, bad_check, second)
            corrected, syndrome, corr, uncorr = hsiao.decode(bad_data, bad_check)
            check(uncorr and not corr, "bits %d and %d flagged uncorrectable" % (first, second))
            check(corrected == bad_data, "bits %d and %d leave the data as read" % (first, second))
            check(syndrome != 0 and weight(syndrome) % 2 == 0, "even nonzero syndrome")
            count += 1
        check(count == 2556, "2556 double errors")


@test
def hsiao_triple_errors():
    # SECDED and Hsiao Codes, section Three Errors, table of the balanced code
    expected = {1: (3952, 0), 3: (26112, 0), 5: (3504, 22536), 7: (0, 3536)}
    data = 0x0123456789ABCDEF
    check_byte = hsiao.encode(data)
    found = {syndrome_weight: [0, 0] for syndrome_weight in expected}
    for triple in itertools.combinations(range(hsiao.CODE_BITS), 3):
        bad_data, bad_check = data, check_byte
        for position in triple:
            bad_data, bad_check = hsiao.flip(bad_data, bad_check, position)
        corrected, syndrome, corr, uncorr = hsiao.decode(bad_data, bad_check)
        check(corr != uncorr, "a triple is either miscorrected or flagged")
        check(corrected != data, "a triple never returns the written data")
        found[weight(syndrome)][0 if corr else 1] += 1
    totals = (sum(value[0] for value in found.values()), sum(value[1] for value in found.values()))
    check(totals == (33568, 26072), "33568 miscorrected and 26072 flagged, got %s" % (totals,))
    for syndrome_weight, counts in expected.items():
        check(tuple(found[syndrome_weight]) == counts,
              "syndrome weight %d: %s, got %s" % (syndrome_weight, counts, found[syndrome_weight]))


# Rounds

def unit_stride(base_row, data=None, mask=0xF):
    return Warp([(1, lane if data is None else data[lane], mask, base_row << 5 | lane)
                 for lane in range(LANES)])


@test
def address_fields():
    check(split_address(0) == (0, 0, 0), "address 0")
    check(split_address(0x54B) == (1, 5, 42), "address 0x54B is half 1, bank 5, row 42")
    check(split_address(0x1FFF) == (1, 15, 255), "last address")


@test
def unit_stride_warp_is_one_round():
    warp = unit_stride(17, data=[0x11111111 * (lane % 15 + 1) for lane in range(LANES)])
    warp_rounds = rounds(warp)
    check(len(warp_rounds) == 1 and round_count(warp) == 1, "one round")
    check(sorted(warp_rounds[0]) == list(range(BANKS)), "every bank written")
    for bank, write in warp_rounds[0].items():
        low = 0x11111111 * ((2 * bank) % 15 + 1)
        high = 0x11111111 * ((2 * bank + 1) % 15 + 1)
        check(write.row == 17 and write.valid == FULL_ROW, "bank %d full row 17" % bank)
        check(write.data == high << 32 | low, "bank %d data" % bank)
        check(write.lanes == 3 << (2 * bank), "bank %d lanes" % bank)


@test
def column_warp_takes_k_rounds():
    # all lanes in bank 3, one row per lane
    warp = Warp([(1, lane, 0xF, lane << 5 | 3 << 1) for lane in range(LANES)])
    warp_rounds = rounds(warp)
    check(len(warp_rounds) == 32 and round_count(warp) == 32, "32 rows of one bank take 32 rounds")
    check([list(item) for item in warp_rounds] == [[3]] * 32, "only bank 3 in each round")
    check([item[3].row for item in warp_rounds] == list(range(32)), "rows in order of the lowest lane")

    for k in (1, 2, 3, 4, 5, 8, 16):
        warp = Warp([(1, lane, 0xF, (lane % k) << 5 | 3 << 1 | (lane // k) & 1)
                     for lane in range(LANES)])
        check(len(rounds(warp)) == k and round_count(warp) == k, "%d rows of one bank take %d rounds" % (k, k))


@test
def lowest_pending_lane_picks_the_row():
    warp = lanes_to_warp([(0, 9 << 5, 0xA, 0xF), (1, 3 << 5, 0xB, 0xF),
                          (2, 9 << 5 | 1, 0xC, 0xF), (5, 3 << 5 | 2, 0xD, 0xF)])
    warp_rounds = rounds(warp)
    check(len(warp_rounds) == 2, "two rounds")
    check(warp_rounds[0][0].row == 9 and warp_rounds[0][0].lanes == 0b101, "lanes 0 and 2 go first with row 9")
    check(warp_rounds[0][1].row == 3, "bank 1 has its own row in the first round")
    check(warp_rounds[1][0].row == 3 and warp_rounds[1][0].lanes == 0b10, "lane 1 follows")
    check(list(warp_rounds[1]) == [0], "bank 1 is done after the first round")


@test
def highest_lane_wins_a_byte():
    warp = lanes_to_warp([(3, 0x20, 0xAAAAAAAA, 0xF), (7, 0x20, 0xBBBBBBBB, 0x5),
                          (30, 0x20, 0xCCCCCCCC, 0x8)])
    write = rounds(warp)[0][0]
    check(write.data & 0xFFFFFFFF == 0xCCBBAABB, "bytes from lanes 30, 7, 3, 7, got %#x" % write.data)
    check(write.valid == 0x0F, "half 0 valid")


@test
def pending_lanes_only():
    warp = lanes_to_warp([(0, 0x40, 1, 0x0), (1, 0x60, 2, 0xF)])
    table = list(warp.lanes)
    table[4] = (0, 5, 0xF, 0x80)
    warp = Warp(table)
    check(warp.pending() == 0b10, "only the active lane with a mask is pending")
    warp_rounds = rounds(warp)
    check(len(warp_rounds) == 1 and warp_rounds[0][0].row == 3, "inactive and empty lanes take no round")
    empty = Warp([(0, 0, 0xF, 0)] * LANES)
    check(rounds(empty) == [] and round_count(empty) == 0, "an idle warp has no rounds")


@test
def port_fields():
    table = [(lane % 3 != 0, 0x1000 * lane + 7, lane % 16, (lane * 37) & 0x1FFF) for lane in range(LANES)]
    active = sum(int(lane[0]) << index for index, lane in enumerate(table))
    data = sum(lane[1] << (32 * index) for index, lane in enumerate(table))
    mask = sum(lane[2] << (4 * index) for index, lane in enumerate(table))
    address = sum(lane[3] << (13 * index) for index, lane in enumerate(table))
    warp = Warp.from_ports(active, data, mask, address)
    check(warp.lanes == Warp(table).lanes, "port vectors unpack lane by lane")


@test
def partition_view():
    write_round = rounds(unit_stride(4))[0]
    for part in range(8):
        select, row_field = partition_round(write_round, part)
        expected = 0
        for local in range(2):
            for half in range(2):
                lane = 4 * part + 2 * local + half
                expected |= 1 << ((2 * local + half) * 32 + lane)
        check(select == expected, "partition %d select bits" % part)
        check(row_field == 4 << 8 | 4, "partition %d rows" % part)


# Memory

@test
def clear_sequence():
    warps = clear_warps()
    check(len(warps) == ROWS, "256 clear warps")
    check(all(len(rounds(warp)) == 1 for warp in warps), "every clear warp is one round")
    model = WcbModel(seed=3)
    model.clear()
    for bank in range(BANKS):
        for row in range(ROWS):
            check(model.data[bank][row] == 0 and model.check[bank][row] == 0, "bank %d row %d cleared" % (bank, row))
            result = model.read(bank, row)
            check(result.data == 0 and not result.corr and not result.uncorr, "clean read of zeros")
    check(model.corr_count == 0 and model.uncorr_count == 0, "no events after a clear")


def cleared_model(**options):
    model = WcbModel(**options)
    for bank in range(BANKS):
        model.data[bank] = [0] * ROWS
        model.check[bank] = [0] * ROWS
    return model


@test
def store_and_read_back():
    model = cleared_model()
    warp = unit_stride(9, data=[0x01010101 * lane for lane in range(LANES)])
    model.store(warp)
    before = model.read(4, 9)
    check(before.data == 0x09090909_08080808, "pending bytes are visible before the drain")
    model.drain()
    after = model.read(4, 9)
    check(after == before, "the drain does not change what a read returns")
    check(model.check[4][9] == hsiao.encode(after.data), "full row written with its check byte")

    partial = lanes_to_warp([(0, 9 << 5 | 4 << 1 | 1, 0xFFFF0000, 0xC)])
    model.store(partial)
    check(model.read(4, 9).data == 0xFFFF0909_08080808, "partial bytes on top of the row")
    model.drain()
    check(model.read(4, 9).data == 0xFFFF0909_08080808, "read-modify-write keeps the other bytes")


@test
def single_error_corrected_by_read_and_rmw():
    model = cleared_model()
    model.inject(2, 13)
    model.store(lanes_to_warp([(0, 7 << 5 | 2 << 1, 0x12345678, 0xF),
                               (1, 7 << 5 | 2 << 1 | 1, 0x9ABCDEF0, 0xF)]))
    model.drain()
    check(model.data[2][7] == 0x9ABCDEF0_12345678 ^ 1 << 13, "injection flips data bit 13 of the next write")
    result = model.read(2, 7)
    check(result.corr and not result.uncorr, "read flags the single error")
    check(result.data == 0x9ABCDEF0_12345678, "read returns corrected data")
    check(result.syndrome == hsiao.COLUMNS[13], "syndrome names bit 13")

    model.store(lanes_to_warp([(0, 7 << 5 | 2 << 1, 0xAA, 0x1)]))
    model.drain()
    check(model.data[2][7] == 0x9ABCDEF0_123456AA, "read-modify-write corrects before the overlay")
    check(not model.read(2, 7).corr, "row is clean after the read-modify-write")
    check(model.corr_count == 2 and model.uncorr_count == 0, "two correctable events")
    check(model.last_error == (2, 7, hsiao.COLUMNS[13], False), "last error is the read-modify-write read")


@test
def double_error_poisons_a_partial_write():
    model = cleared_model()
    model.inject(3, 6, 50)
    model.store(unit_stride(5))
    model.drain()
    result = model.read(3, 5)
    check(result.uncorr and not result.corr, "double error flagged")

    model.store(lanes_to_warp([(6, 5 << 5 | 3 << 1, 0x77, 0x1)]))
    model.drain()
    stored = (7 << 32 | 6) ^ 1 << 50
    stored = (stored & ~0xFF) | 0x77
    check(model.data[3][5] == stored, "the word is kept as read, with the new byte")
    check(model.check[3][5] == hsiao.encode(stored) ^ POISON, "check bits 0 and 1 inverted")
    later = model.read(3, 5)
    check(later.uncorr and later.syndrome == POISON, "later reads report the row uncorrectable")
    check(model.uncorr_count == 3, "three uncorrectable events")


@test
def full_write_replaces_a_bad_row():
    model = cleared_model()
    model.inject(1, 0, 71)
    model.store(unit_stride(2))
    model.drain()
    check(model.read(1, 2).uncorr, "double error across data and check bits")
    model.store(unit_stride(2, data=[0x5A5A5A5A] * LANES))
    model.drain()
    result = model.read(1, 2)
    check(result.data == 0x5A5A5A5A_5A5A5A5A and not result.corr and not result.uncorr,
          "a full row is written without a read")


@test
def check_bit_error_and_raw_reads():
    model = cleared_model(corr_en=False)
    model.inject(0, 64 + 5)
    model.store(unit_stride(1, data=[0xDEADBEEF] * LANES))
    model.drain()
    result = model.read(0, 1)
    check(result.corr and result.syndrome == 1 << 5, "check bit 5 error flagged")
    check(result.data == 0xDEADBEEF_DEADBEEF, "data unchanged by a check bit error")

    model.inject(0, 40)
    model.store(unit_stride(1, data=[0xDEADBEEF] * LANES))
    model.drain()
    result = model.read(0, 1)
    check(result.corr and result.data == 0xDEADBEEF_DEADBEEF ^ 1 << 40,
          "with correction off the read returns the raw word and still flags it")


# Counterexamples of the protocol models

@test
def protocol_counterexamples():
    with open(os.path.join(ROOT, "tests", "cases", "protocol_cases.json")) as handle:
        cases = json.load(handle)
    bank, row = cases["bank"], cases["row"]
    for case in cases["cases"]:
        expect = int(case["expect"], 0)
        warps = [lanes_to_warp([tuple(int(str(field), 0) for field in lane) for lane in lanes])
                 for lanes in case["warps"]]
        for drain_each in (False, True):
            model = cleared_model(seed=5)
            for warp in warps:
                model.store(warp)
                if drain_each:
                    model.drain()
            check(model.visible(bank, row) == expect, "%s: pending view" % case["name"])
            model.drain()
            result = model.read(bank, row)
            check(result.data == expect and not result.corr and not result.uncorr,
                  "%s: %#x, got %#x" % (case["name"], expect, result.data))


def main():
    failed = []
    for function in TESTS:
        try:
            function()
        except Exception:
            failed.append(function.__name__)
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1)
        else:
            print("pass %s" % function.__name__)
    print("%d of %d passed" % (len(TESTS) - len(failed), len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
