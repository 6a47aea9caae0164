"""Balanced Hsiao (72,64) SEC-DED code of the banks.

The columns follow "SECDED and Hsiao Codes", section Choosing the Columns:
the 56 weight-3 bytes in increasing order for data bits 0 to 55, the eight
cyclic runs of five rows for data bits 56 to 63, and the identity for the
check bits. Bit i of a column is syndrome row i.
"""

DATA_BITS = 64
CHECK_BITS = 8
CODE_BITS = DATA_BITS + CHECK_BITS

RUNS = (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F)

DATA_COLUMNS = tuple(
    [value for value in range(256) if bin(value).count("1") == 3] + list(RUNS)
)
CHECK_COLUMNS = tuple(1 << row for row in range(CHECK_BITS))

# codeword bit 0..63 is data, 64..71 is check bit 0..7
COLUMNS = DATA_COLUMNS + CHECK_COLUMNS
POSITION_OF_COLUMN = {column: position for position, column in enumerate(COLUMNS)}

# check bit i is the parity of the data bits whose column has row i set
ROW_MASKS = tuple(
    sum(1 << bit for bit in range(DATA_BITS) if DATA_COLUMNS[bit] >> row & 1)
    for row in range(CHECK_BITS)
)


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    check = 0
    for row in range(CHECK_BITS):
        check |= parity(data & ROW_MASKS[row]) << row
    return check


def syndrome(data, check):
    return encode(data) ^ check


def decode(data, check):
    """Return (corrected data, syndrome, correctable, uncorrectable).

    A syndrome equal to a data column flips that bit. One equal to a check
    column leaves the data alone. Anything else that is not zero, even weight
    or odd weight without a match, is uncorrectable and the data pass as read.
    """
    value = syndrome(data, check)
    if value == 0:
        return data, 0, False, False
    position = POSITION_OF_COLUMN.get(value)
    if position is None:
        return data, value, False, True
    if position < DATA_BITS:
        data ^= 1 << position
    return data, value, True, False


def flip(data, check, position):
    """Flip codeword bit `position` (0..71) and return (data, check)."""
    if position < DATA_BITS:
        return data ^ (1 << position), check
    return data, check ^ (1 << (position - DATA_BITS))
