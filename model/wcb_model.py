"""Transaction-level reference model of Mahanadi-WCB."""

import random
from typing import NamedTuple

from hsiao import decode, encode, flip

LANES = 32
BANKS = 16
PARTS = 8
ROWS = 256
ROW_BYTES = 8
ADDR_BITS = 13
FULL_ROW = (1 << ROW_BYTES) - 1

# check bits inverted when a read-modify-write reads an uncorrectable word
POISON = 0x03


def split_address(address):
    """Return (half, bank, row) of a 13-bit word address."""
    return address & 1, (address >> 1) & 0xF, (address >> 5) & 0xFF


class Lane(NamedTuple):
    active: bool
    data: int
    mask: int
    address: int


class Warp:
    def __init__(self, lanes):
        if len(lanes) != LANES:
            raise ValueError("a warp has %d lanes" % LANES)
        self.lanes = [Lane(bool(lane[0]), lane[1] & 0xFFFFFFFF, lane[2] & 0xF,
                           lane[3] & ((1 << ADDR_BITS) - 1)) for lane in lanes]

    @classmethod
    def from_ports(cls, st_active, st_data, st_mask, st_addr):
        return cls([(st_active >> lane & 1,
                     st_data >> (32 * lane) & 0xFFFFFFFF,
                     st_mask >> (4 * lane) & 0xF,
                     st_addr >> (13 * lane) & 0x1FFF) for lane in range(LANES)])

    def pending(self):
        """Lanes that write: active with a byte mask that is not zero."""
        return sum(1 << index for index, lane in enumerate(self.lanes)
                   if lane.active and lane.mask)


class RowWrite(NamedTuple):
    bank: int
    row: int
    data: int
    valid: int
    lanes: int


def build_row(warp, lanes):
    """Row write of the given lanes. The highest lane wins a byte."""
    row_bytes = [0] * ROW_BYTES
    valid = 0
    for index in range(LANES):
        if not lanes >> index & 1:
            continue
        lane = warp.lanes[index]
        half = lane.address & 1
        for byte in range(4):
            if lane.mask >> byte & 1:
                row_bytes[4 * half + byte] = lane.data >> (8 * byte) & 0xFF
                valid |= 1 << (4 * half + byte)
    data = sum(value << (8 * byte) for byte, value in enumerate(row_bytes))
    return data, valid


def rounds(warp):
    """Split a warp into rounds, each a dict from bank to RowWrite.

    In every round and bank the lowest pending lane's row wins, and every
    pending lane of that row goes with it.
    """
    pending = warp.pending()
    result = []
    while pending:
        chosen = {}
        for index in range(LANES):
            if not pending >> index & 1:
                continue
            _, bank, row = split_address(warp.lanes[index].address)
            if bank not in chosen:
                chosen[bank] = [row, 0]
            if chosen[bank][0] == row:
                chosen[bank][1] |= 1 << index
        this_round = {}
        for bank, (row, lanes) in sorted(chosen.items()):
            data, valid = build_row(warp, lanes)
            this_round[bank] = RowWrite(bank, row, data, valid, lanes)
            pending &= ~lanes
        result.append(this_round)
    return result


def round_count(warp):
    """Rounds of a warp: the most distinct rows that any bank receives."""
    rows = {}
    for index in range(LANES):
        if warp.pending() >> index & 1:
            _, bank, row = split_address(warp.lanes[index].address)
            rows.setdefault(bank, set()).add(row)
    return max((len(bank_rows) for bank_rows in rows.values()), default=0)


def partition_round(this_round, part):
    """Return (rnd_sel, rnd_row) of one round as partition `part` sees it."""
    select = 0
    row_field = 0
    for local in range(2):
        write = this_round.get(2 * part + local)
        if write is None:
            continue
        row_field |= write.row << (8 * local)
        for index in range(LANES):
            if write.lanes >> index & 1:
                select |= 1 << ((2 * local + (index & 1)) * 32 + index)
    return select, row_field


def clear_warps():
    """The 256 unit-stride warps of zeros that the clear sequence stores."""
    return [Warp([(1, 0, 0xF, row << 5 | lane) for lane in range(LANES)])
            for row in range(ROWS)]


class ReadResult(NamedTuple):
    data: int
    corr: bool
    uncorr: bool
    syndrome: int


class ErrorEvent(NamedTuple):
    bank: int
    row: int
    syndrome: int
    uncorr: bool


def overlay(old, new, valid):
    mask = sum(0xFF << (8 * byte) for byte in range(ROW_BYTES) if valid >> byte & 1)
    return (old & ~mask) | (new & mask)


class WcbModel:
    """Banks, combining state and error counters.

    Rounds merge into a per-row pending overlay that stands for the combining
    buffers, and `drain` writes it to the SRAM. The model leaves the drain
    points to the caller, because the block chooses them by timing. A full
    pending row is written directly and a partial one by read-modify-write.
    Reads return the SRAM word, decoded, with any pending bytes on top.
    """

    def __init__(self, seed=1, corr_en=True):
        generator = random.Random(seed)
        self.data = [[generator.getrandbits(64) for _ in range(ROWS)] for _ in range(BANKS)]
        self.check = [[generator.getrandbits(8) for _ in range(ROWS)] for _ in range(BANKS)]
        self.pending = [dict() for _ in range(BANKS)]
        self.armed = [None] * BANKS
        self.corr_en = corr_en
        self.corr_count = 0
        self.uncorr_count = 0
        self.last_error = None
        self.events = []

    # stores

    def store(self, warp):
        warp_rounds = rounds(warp)
        for this_round in warp_rounds:
            for write in this_round.values():
                self.merge(write)
        return warp_rounds

    def merge(self, write):
        data, valid = self.pending[write.bank].get(write.row, (0, 0))
        self.pending[write.bank][write.row] = (overlay(data, write.data, write.valid),
                                               valid | write.valid)

    def drain(self, bank=None, row=None):
        banks = range(BANKS) if bank is None else [bank]
        for bank_index in banks:
            rows = sorted(self.pending[bank_index]) if row is None else [row]
            for row_index in rows:
                if row_index in self.pending[bank_index]:
                    self.drain_row(bank_index, row_index)

    def drain_row(self, bank, row):
        data, valid = self.pending[bank].pop(row)
        if valid == FULL_ROW:
            self.write(bank, row, data, encode(data))
            return

        stored_data = self.data[bank][row]
        corrected, value, corr, uncorr = decode(stored_data, self.check[bank][row])
        if value:
            self.report(bank, row, value, uncorr)
        if uncorr:
            merged = overlay(stored_data, data, valid)
            self.write(bank, row, merged, encode(merged) ^ POISON)
        else:
            merged = overlay(corrected, data, valid)
            self.write(bank, row, merged, encode(merged))

    def write(self, bank, row, data, check):
        if self.armed[bank] is not None:
            for position in self.armed[bank]:
                data, check = flip(data, check, position)
            self.armed[bank] = None
        self.data[bank][row] = data
        self.check[bank][row] = check

    def clear(self):
        for warp in clear_warps():
            self.store(warp)
        self.drain()

    # reads

    def read(self, bank, row):
        stored_data = self.data[bank][row]
        corrected, value, corr, uncorr = decode(stored_data, self.check[bank][row])
        if value:
            self.report(bank, row, value, uncorr)
        result = corrected if self.corr_en else stored_data
        if row in self.pending[bank]:
            data, valid = self.pending[bank][row]
            result = overlay(result, data, valid)
        return ReadResult(result, corr, uncorr, value)

    def visible(self, bank, row):
        """Data that a read returns, without reporting an event."""
        corrected, _, _, _ = decode(self.data[bank][row], self.check[bank][row])
        result = corrected if self.corr_en else self.data[bank][row]
        if row in self.pending[bank]:
            data, valid = self.pending[bank][row]
            result = overlay(result, data, valid)
        return result

    # errors

    def inject(self, bank, position0, position1=None):
        """Arm bank `bank`: its next SRAM write flips these codeword bits."""
        positions = [position0] if position1 is None else [position0, position1]
        self.armed[bank] = positions

    def report(self, bank, row, value, uncorr):
        event = ErrorEvent(bank, row, value, uncorr)
        self.events.append(event)
        self.last_error = event
        if uncorr:
            self.uncorr_count += 1
        else:
            self.corr_count += 1
