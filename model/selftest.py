#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cavlc
import header
from bits import ue, se, ue_length, emulation_prevention, emulation_count_bits
from header import MbInfo, PictureContext, available_neighbours
from records import I_NXN, I16, P16X16, P16X8, P8X16, P_SKIP, Macroblock, PictureFields, pack_header, unpack_header
from slicer import projected_size, slice_header

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(got, want, what=''):
    if got != want:
        raise AssertionError(f'{what}: got {got!r}, want {want!r}')


@test
def exp_golomb():
    for value, code in ((0, '1'), (1, '010'), (2, '011'), (3, '00100'), (6, '00111'), (7, '0001000')):
        check(ue(value), code, f'ue({value})')
        check(ue_length(value), len(code), f'ue_length({value})')
    for value, code in ((0, '1'), (1, '010'), (-1, '011'), (2, '00100'), (-2, '00101'), (-26, '00000110101')):
        check(se(value), code, f'se({value})')


@test
def prevention_bytes():
    cases = [
        ('000000', '00000300'),
        ('000001', '00000301'),
        ('000003', '00000303'),
        ('000004', '000004'),
        ('0000000000', '00000300000300'),
        ('00000100', '0000030100'),
        ('ff0000ff', 'ff0000ff'),
    ]
    for raw, escaped in cases:
        check(emulation_prevention(bytes.fromhex(raw)).hex(), escaped, raw)


@test
def tables_are_prefix_free():
    for key, table in cavlc.COEFF_TOKEN.items():
        codes = list(table.values())
        check(len(set(codes)), len(codes), f'coeff_token {key} duplicates')
        for first in codes:
            for second in codes:
                if first != second and second.startswith(first):
                    raise AssertionError(f'coeff_token {key}: {first} is a prefix of {second}')
    for rows in (cavlc.TOTAL_ZEROS[1:], cavlc.TOTAL_ZEROS_DC[1:], cavlc.RUN_BEFORE[1:]):
        for row in rows:
            for first in row:
                for second in row:
                    if first != second and second.startswith(first):
                        raise AssertionError(f'{first} is a prefix of {second}')
    check(sorted(header.INTRA_CBP), list(range(48)), 'intra coded_block_pattern mapping')
    check(sorted(header.INTER_CBP), list(range(48)), 'inter coded_block_pattern mapping')


@test
def block_with_three_trailing_ones():
    levels = [0, 3, -1, 0, 0, -1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0]
    expected = ''.join([
        '0000100',      # coeff_token, TrailingOnes 3, TotalCoeff 5, nC 0
        '0', '0', '1',  # trailing-one signs, highest frequency first
        '01',           # -1, levelCode 1 at suffixLength 0
        '0010',         # 3, levelCode 4 at suffixLength 1
        '110',          # total_zeros 4
        '10',           # run_before 1, zerosLeft 4
        '11',           # run_before 0, zerosLeft 3
        '01',           # run_before 2, zerosLeft 3
        '1',            # run_before 0, zerosLeft 1
    ])
    block = cavlc.code_block(levels, 16, 0)
    check(block.bits, expected, 'block bits')
    check((block.total, block.ones), (5, 3), 'TotalCoeff and TrailingOnes')


@test
def chroma_dc_block():
    expected = '000110' + '1' + '1' + '01' + '0'
    check(cavlc.code_block([2, 0, -1, 0], 4, -1).bits, expected, 'chroma DC')


@test
def escape_and_saturation():
    # 2063 is the first level with TrailingOnes 0, so its levelCode is 4124 - 2
    escape = '0' * 15 + '1' + format(4122 - 30, '012b')
    for value, saturated in ((2063, False), (2064, True), (32767, True)):
        block = cavlc.code_block([value] + [0] * 15, 16, 8)
        check(block.bits, '000000' + escape + '1', f'level {value}')
        check(block.saturated, saturated, f'level {value} saturation')
    negative = '0' * 15 + '1' + format(4123 - 30, '012b')
    for value in (-2063, -32768):
        check(cavlc.code_block([value] + [0] * 15, 16, 8).bits, '000000' + negative + '1', f'level {value}')


@test
def start_at_suffix_length_one():
    # eleven coefficients and no trailing ones start at suffixLength 1
    block = cavlc.code_block([2] * 11 + [0] * 5, 16, 0)
    check(block.bits, '000000000001111' + '10' + '010' * 10 + '0000', 'eleven levels of 2')
    check(block.suffix_lengths, [1] * 11, 'suffixLength')


@test
def length_matches_bits():
    rng = random.Random(7)
    for _ in range(3000):
        max_coeff = rng.choice((4, 15, 16))
        nc = -1 if max_coeff == 4 else rng.choice((0, 1, 2, 3, 4, 7, 8, 16))
        levels = [0] * max_coeff
        for position in rng.sample(range(max_coeff), rng.randint(0, max_coeff)):
            levels[position] = rng.choice((1, -1, 2, -5, 40, -300, 2063, 5000, -32768))
        check(cavlc.code_length(levels, max_coeff, nc), len(cavlc.code_block(levels, max_coeff, nc).bits),
              f'{levels} at nC {nc}')


@test
def projected_size_by_hand():
    # 200 bits, I slice: W = 3, R = ceil(201 / 8) = 26, P = 1 + 26 + 0 + ceil(2 / 2)
    bits = '1' * 200
    check(projected_size(bits, 1), (28, 3, 0, 26), 'no prevention')
    # 00 00 01 in the first word needs one prevention byte, inside the 8W counted bytes
    bits = '0' * 23 + '1' + '1' * 176
    check(projected_size(bits, 1), (29, 3, 1, 26), 'one prevention byte')
    # the same bytes after the last complete word are left to the bound
    bits = '1' * 64 + '0' * 23 + '1' + '1' * 12
    check(emulation_count_bits(bits, 8), 0, 'prevention after word 1')
    check(projected_size(bits, 1), (17, 1, 0, 13), 'prevention after the counted words')
    # P slice with five skipped macroblocks pending: tail ue(5) and the stop bit
    check(projected_size('1' * 60, ue_length(5) + 1), (1 + 9 + 0 + 5, 0, 0, 9), 'skip run tail')


@test
def slice_header_fields():
    picture = PictureFields(stream=1, frame_num=3, poc_lsb=6, idr=False, p_picture=True)
    want = ue(4) + ue(5) + ue(0) + '00000011' + '00000110' + '00' + '0' + se(2)
    check(slice_header(4, 28, picture, True), want, 'P slice header')
    picture = PictureFields(frame_num=0, poc_lsb=0, idr=True, idr_pic_id=2)
    want = ue(0) + ue(7) + ue(0) + '00000000' + ue(2) + '00000000' + '00' + se(-6)
    check(slice_header(0, 20, picture, False), want, 'IDR slice header')


def inter_info(vector):
    info = MbInfo(P16X16)
    info.mv = [vector] * 16
    return info


@test
def motion_prediction_at_last_column():
    # 3 x 2 picture, macroblock 5 in the last column: C lies outside, D (macroblock 1) stands in
    ctx = PictureContext(3, 2)
    ctx.infos[1] = inter_info((8, 8))
    ctx.infos[2] = inter_info((4, 0))
    ctx.infos[4] = inter_info((-4, 12))
    grid = [(0, 0)] * 16
    neighbours = available_neighbours(5, 3, 0)
    check(neighbours['C'], None, 'C outside the picture')
    check(header.predicted_motion(ctx, neighbours, P16X16, 0, grid), (4, 8), '16x16 median with D')
    check(header.predicted_motion(ctx, neighbours, P16X8, 0, grid), (4, 0), '16x8 top from B')
    check(header.predicted_motion(ctx, neighbours, P16X8, 1, grid), (-4, 12), '16x8 bottom from A')
    check(header.predicted_motion(ctx, neighbours, P8X16, 0, grid), (-4, 12), '8x16 left from A')
    check(header.predicted_motion(ctx, neighbours, P8X16, 1, grid), (4, 0), '8x16 right from D above')
    check(header.predicted_skip_motion(ctx, neighbours), (4, 8), 'P_Skip')
    check(header.predicted_skip_motion(ctx, available_neighbours(5, 3, 3)), (0, 0), 'P_Skip without B')

    ctx.infos[2] = MbInfo(I16)
    check(header.predicted_motion(ctx, neighbours, P16X16, 0, grid), (0, 8), 'intra B')
    ctx.infos[2] = inter_info((4, 0))
    ctx.infos[4] = inter_info((0, 0))
    check(header.predicted_skip_motion(ctx, neighbours), (0, 0), 'P_Skip with a zero A')

    # only A available: B and C take its vector
    ctx = PictureContext(3, 2)
    ctx.infos[3] = inter_info((6, -2))
    check(header.predicted_motion(ctx, available_neighbours(4, 3, 3), P16X16, 0, grid), (6, -2), 'only A')


@test
def intra_mode_prediction():
    ctx = PictureContext(2, 2)
    left = MbInfo(I_NXN)
    left.modes = [7] * 16
    left.modes[5] = 6
    ctx.infos[2] = left
    ctx.infos[1] = MbInfo(I16)
    neighbours = available_neighbours(3, 2, 0)
    modes = [0] * 16
    check(header.predicted_intra_mode(ctx, neighbours, modes, 0), 2, 'above is Intra16x16')
    check(header.predicted_intra_mode(ctx, neighbours, modes, 2), 0, 'inside the macroblock and left 7')
    check(header.predicted_intra_mode(ctx, available_neighbours(3, 2, 2), modes, 0), 2, 'above outside the slice')
    ctx.infos[1] = left
    check(header.predicted_intra_mode(ctx, neighbours, modes, 0), 6, 'min of 6 and 7')

    mb = Macroblock(addr=3, kind=I_NXN, qp=26, intra_modes=[6, 2, 8] + [0] * 13)
    coded = header.code_macroblock(ctx, 3, mb, 0, False, 26)
    check(coded.layer[:1 + 1 + 4 + 4], '1' + '1' + '0010' + '0111', 'mb_type, flag, rem 2, rem 7')


@test
def coefficient_count_context():
    ctx = PictureContext(2, 2)
    left = MbInfo(I_NXN)
    left.tc[5] = 3
    above = MbInfo(I_NXN)
    above.tc[10] = 6
    ctx.infos[2] = left
    ctx.infos[1] = above
    totals = [0] * 24
    check(header.predicted_total(ctx, available_neighbours(3, 2, 0), totals, 0), 5, 'both neighbours')
    check(header.predicted_total(ctx, available_neighbours(3, 2, 2), totals, 0), 3, 'left only')
    check(header.predicted_total(ctx, available_neighbours(3, 2, 0), totals, 26), 5, 'Intra16x16 DC')
    check(header.predicted_total(ctx, available_neighbours(3, 2, 0), totals, 24), -1, 'chroma DC')


@test
def record_round_trip():
    mb = Macroblock(addr=517, kind=P16X8, qp=37, cbp_luma=5, cbp_chroma=2, mvs=[(-8192, 2047), (8191, -2048)])
    picture = PictureFields(stream=9, frame_num=200, poc_lsb=144, idr=False, p_picture=True)
    word = pack_header(mb, True, picture, slice_mb=512)
    back, pic_start, fields, slice_mb = unpack_header(word)
    check((back.addr, back.kind, back.qp, back.cbp_luma, back.cbp_chroma, back.mvs[:2]),
          (517, P16X8, 37, 5, 2, [(-8192, 2047), (8191, -2048)]), 'record fields')
    check((pic_start, fields, slice_mb), (True, picture, 512), 'picture fields')
    check(pack_header(Macroblock(addr=1, kind=P_SKIP, qp=1, cbp_luma=15), False, picture) >> 42 & 63, 0,
          'P_Skip carries no coded_block_pattern')


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f'FAIL {function.__name__}')
            traceback.print_exc(limit=2)
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
