from bits import u

LEVEL_LIMIT = 2063

# coeff_token, Table 9-5: one row per TotalCoeff, columns TrailingOnes 0 to 3
COEFF_TOKEN_TEXT = {
    0: """
        1
        000101 01
        00000111 000100 001
        000000111 00000110 0000101 00011
        0000000111 000000110 00000101 000011
        00000000111 0000000110 000000101 0000100
        0000000001111 00000000110 0000000101 00000100
        0000000001011 0000000001110 00000000101 000000100
        0000000001000 0000000001010 0000000001101 0000000100
        00000000001111 00000000001110 0000000001001 00000000100
        00000000001011 00000000001010 00000000001101 0000000001100
        000000000001111 000000000001110 00000000001001 00000000001100
        000000000001011 000000000001010 000000000001101 00000000001000
        0000000000001111 000000000000001 000000000001001 000000000001100
        0000000000001011 0000000000001110 0000000000001101 000000000001000
        0000000000000111 0000000000001010 0000000000001001 0000000000001100
        0000000000000100 0000000000000110 0000000000000101 0000000000001000
    """,
    2: """
        11
        001011 10
        000111 00111 011
        0000111 001010 001001 0101
        00000111 000110 000101 0100
        00000100 0000110 0000101 00110
        000000111 00000110 00000101 001000
        00000001111 000000110 000000101 000100
        00000001011 00000001110 00000001101 0000100
        000000001111 00000001010 00000001001 000000100
        000000001011 000000001110 000000001101 00000001100
        000000001000 000000001010 000000001001 00000001000
        0000000001111 0000000001110 0000000001101 000000001100
        0000000001011 0000000001010 0000000001001 0000000001100
        0000000000111 00000000001011 0000000000110 0000000001000
        00000000001001 00000000001000 00000000001010 0000000000001
        00000000000111 00000000000110 00000000000101 00000000000100
    """,
    4: """
        1111
        001111 1110
        001011 01111 1101
        001000 01100 01110 1100
        0001111 01010 01011 1011
        0001011 01000 01001 1010
        0001001 001110 001101 1001
        0001000 001010 001001 1000
        00001111 0001110 0001101 01101
        00001011 00001110 0001010 001100
        000001111 00001010 00001101 0001100
        000001011 000001110 00001001 00001100
        000001000 000001010 000001101 00001000
        0000001101 000000111 000001001 000001100
        0000001001 0000001100 0000001011 0000001010
        0000000101 0000001000 0000000111 0000000110
        0000000001 0000000100 0000000011 0000000010
    """,
    -1: """
        01
        000111 1
        000100 000110 001
        000011 0000011 0000010 000101
        000010 00000011 00000010 0000000
    """,
}


def parse_token_table(text):
    rows = [line.split() for line in text.strip().splitlines()]
    table = {}
    for total, row in enumerate(rows):
        for ones, code in enumerate(row):
            table[(ones, total)] = code
    return table


COEFF_TOKEN = {key: parse_token_table(text) for key, text in COEFF_TOKEN_TEXT.items()}

# nC of 8 and above: six-bit fixed-length code
COEFF_TOKEN[8] = {(0, 0): '000011'}
for total in range(1, 17):
    for ones in range(min(total, 3) + 1):
        COEFF_TOKEN[8][(ones, total)] = u(6, ((total - 1) << 2) | ones)

# total_zeros, Tables 9-7 and 9-8, indexed by TotalCoeff, then total_zeros
TOTAL_ZEROS_TEXT = """
    1 011 010 0011 0010 00011 00010 000011 000010 0000011 0000010 00000011 00000010 000000011 000000010 000000001
    111 110 101 100 011 0101 0100 0011 0010 00011 00010 000011 000010 000001 000000
    0101 111 110 101 0100 0011 100 011 0010 00011 00010 000001 00001 000000
    00011 111 0101 0100 110 101 100 0011 011 0010 00010 00001 00000
    0101 0100 0011 111 110 101 100 011 0010 00001 0001 00000
    000001 00001 111 110 101 100 011 010 0001 001 000000
    000001 00001 101 100 011 11 010 0001 001 000000
    000001 0001 00001 011 11 10 010 001 000000
    000001 000000 0001 11 10 001 01 00001
    00001 00000 001 11 10 01 0001
    0000 0001 001 010 1 011
    0000 0001 01 1 001
    000 001 1 01
    00 01 1
    0 1
"""
TOTAL_ZEROS = [None] + [line.split() for line in TOTAL_ZEROS_TEXT.strip().splitlines()]

# chroma DC 2x2, Table 9-9(a)
TOTAL_ZEROS_DC = [None, ['1', '01', '001', '000'], ['1', '01', '00'], ['1', '0']]

# run_before, Table 9-10, indexed by min(zerosLeft, 7), then run_before
RUN_BEFORE = [
    None,
    ['1', '0'],
    ['1', '01', '00'],
    ['11', '10', '01', '00'],
    ['11', '10', '01', '001', '000'],
    ['11', '10', '011', '010', '001', '000'],
    ['11', '000', '001', '011', '010', '101', '100'],
    ['111', '110', '101', '100', '011', '010', '001', '0001', '00001', '000001',
     '0000001', '00000001', '000000001', '0000000001', '00000000001'],
]


def token_table(nc):
    if nc < 0:
        return COEFF_TOKEN[-1]
    if nc < 2:
        return COEFF_TOKEN[0]
    if nc < 4:
        return COEFF_TOKEN[2]
    if nc < 8:
        return COEFF_TOKEN[4]
    return COEFF_TOKEN[8]


def table_region(nc):
    if nc < 0:
        return 'chroma DC'
    if nc < 2:
        return 'nC 0-1'
    if nc < 4:
        return 'nC 2-3'
    if nc < 8:
        return 'nC 4-7'
    return 'nC 8+'


def corrupt_table(region, ones, total):
    # a deliberately wrong code, to see the checks fail
    table = {'nC 0-1': COEFF_TOKEN[0], 'nC 2-3': COEFF_TOKEN[2], 'nC 4-7': COEFF_TOKEN[4],
             'nC 8+': COEFF_TOKEN[8], 'chroma DC': COEFF_TOKEN[-1]}[region]
    code = table[(ones, total)]
    table[(ones, total)] = code[:-2] + code[-1] + code[-2]
    return code, table[(ones, total)]


def saturate(level):
    if level > LEVEL_LIMIT:
        return LEVEL_LIMIT, True
    if level < -LEVEL_LIMIT:
        return -LEVEL_LIMIT, True
    return level, False


def level_code_bits(level_code, suffix_length):
    if suffix_length == 0:
        if level_code < 14:
            return '0' * level_code + '1'
        if level_code < 30:
            return '0' * 14 + '1' + u(4, level_code - 14)
        return '0' * 15 + '1' + u(12, level_code - 30)
    if level_code < 15 << suffix_length:
        return '0' * (level_code >> suffix_length) + '1' + u(suffix_length, level_code & ((1 << suffix_length) - 1))
    return '0' * 15 + '1' + u(12, level_code - (15 << suffix_length))


class BlockCode:
    __slots__ = ('bits', 'total', 'ones', 'saturated', 'suffix_lengths', 'token', 'zeros', 'runs')


def code_block(coefficients, max_coeff, nc, stats=None):
    levels = []
    saturated = False
    for value in coefficients:
        value, hit = saturate(value)
        saturated |= hit
        levels.append(value)

    nonzero = [index for index, value in enumerate(levels) if value]
    total = len(nonzero)
    ones = 0
    for index in reversed(nonzero):
        if abs(levels[index]) == 1 and ones < 3:
            ones += 1
        else:
            break

    result = BlockCode()
    result.total = total
    result.ones = ones
    result.saturated = saturated
    result.suffix_lengths = []
    result.token = (table_region(nc), ones, total)
    result.zeros = None
    result.runs = []

    out = [token_table(nc)[(ones, total)]]
    if total == 0:
        result.bits = out[0]
        return result

    reverse = [levels[index] for index in reversed(nonzero)]
    for value in reverse[:ones]:
        out.append('1' if value < 0 else '0')

    suffix_length = 1 if total > 10 and ones < 3 else 0
    for position in range(ones, total):
        value = reverse[position]
        level_code = 2 * value - 2 if value > 0 else -2 * value - 1
        if position == ones and ones < 3:
            level_code -= 2
        result.suffix_lengths.append(suffix_length)
        out.append(level_code_bits(level_code, suffix_length))
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > 3 << (suffix_length - 1) and suffix_length < 6:
            suffix_length += 1

    total_zeros = nonzero[-1] + 1 - total
    if total < max_coeff:
        table = TOTAL_ZEROS_DC if max_coeff == 4 else TOTAL_ZEROS
        out.append(table[total][total_zeros])
        result.zeros = (max_coeff == 4, total, total_zeros)

    zeros_left = total_zeros
    for position in range(total - 1):
        if zeros_left == 0:
            break
        run = nonzero[total - 1 - position] - nonzero[total - 2 - position] - 1
        out.append(RUN_BEFORE[min(zeros_left, 7)][run])
        result.runs.append((min(zeros_left, 7), run))
        zeros_left -= run

    result.bits = ''.join(out)
    return result


def code_length(coefficients, max_coeff, nc):
    levels = [max(-LEVEL_LIMIT, min(LEVEL_LIMIT, value)) for value in coefficients]
    nonzero = [index for index, value in enumerate(levels) if value]
    total = len(nonzero)
    ones = 0
    for index in reversed(nonzero):
        if abs(levels[index]) == 1 and ones < 3:
            ones += 1
        else:
            break
    length = len(token_table(nc)[(ones, total)])
    if total == 0:
        return length
    length += ones

    suffix_length = 1 if total > 10 and ones < 3 else 0
    for position in range(ones, total):
        value = levels[nonzero[total - 1 - position]]
        level_code = 2 * value - 2 if value > 0 else -2 * value - 1
        if position == ones and ones < 3:
            level_code -= 2
        if suffix_length == 0:
            length += level_code + 1 if level_code < 14 else 19 if level_code < 30 else 28
            suffix_length = 1
        else:
            length += (level_code >> suffix_length) + 1 + suffix_length if level_code < 15 << suffix_length else 28
        if abs(value) > 3 << (suffix_length - 1) and suffix_length < 6:
            suffix_length += 1

    total_zeros = nonzero[-1] + 1 - total
    if total < max_coeff:
        length += len((TOTAL_ZEROS_DC if max_coeff == 4 else TOTAL_ZEROS)[total][total_zeros])
    zeros_left = total_zeros
    for position in range(total - 1):
        if zeros_left == 0:
            break
        run = nonzero[total - 1 - position] - nonzero[total - 2 - position] - 1
        length += len(RUN_BEFORE[min(zeros_left, 7)][run])
        zeros_left -= run
    return length
