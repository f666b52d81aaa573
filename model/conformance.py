#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

import cavlc
import make_cases
from bits import u, ue, se, to_bytes, trailing_bits, emulation_prevention
from records import I_NXN, P16X8, P8X16, P8X8
from slicer import run_case_folder, nal_lines, redo_lines, picture_setting

START_CODE = b'\x00\x00\x00\x01'
LEVEL_IDC = 40
DECODER = ['ffmpeg', '-hide_banner', '-nostdin', '-threads', '1']
STRICT = ['-err_detect', 'crccheck+bitstream+buffer+explode']
TABLE_NAMES = {'0': 'nC 0-1', '2': 'nC 2-3', '4': 'nC 4-7', '8': 'nC 8+', 'dc': 'chroma DC'}


def sequence_parameter_set(width, height):
    bits = (u(8, 66) + u(8, 0x80) + u(8, LEVEL_IDC) + ue(0) + ue(4) + ue(0) + ue(4) + ue(1) + '0'
            + ue(width - 1) + ue(height - 1) + '1' + '1' + '0' + '0')
    return b'\x67' + emulation_prevention(to_bytes(trailing_bits(bits)))


def picture_parameter_set():
    bits = (ue(0) + ue(0) + '0' + '0' + ue(0) + ue(0) + ue(0) + '0' + u(2, 0) + se(0) + se(0) + se(0)
            + '0' + '0' + '0')
    return b'\x68' + emulation_prevention(to_bytes(trailing_bits(bits)))


def units_from_lines(lines):
    units = []
    current = bytearray()
    for line in lines:
        picture_index, stream, last, keep, data = line.split()
        keep = int(keep, 16)
        if keep & (keep + 1):
            raise ValueError(f'tkeep {keep:02x} is not a run of low bytes')
        count = keep.bit_length()
        current += int(data, 16).to_bytes(8, 'little')[:count]
        if int(last):
            units.append((int(picture_index, 16), int(stream, 16), bytes(current)))
            current = bytearray()
    if current:
        raise ValueError('the last NAL unit has no tlast')
    return units


# per-macroblock maps printed by the decoder

def expected_cell(info):
    if info.intra:
        return ('i' if info.kind == I_NXN else 'I') + ' '
    if info.skipped:
        return 'S '
    return '>' + {P16X8: '-', P8X16: '|', P8X8: '+'}.get(info.kind, ' ')


def decoder_maps(path, width, height):
    # lines of other threads of the decoder program can fall between the rows, so rows are
    # matched by decoder context and by shape
    run = subprocess.run(DECODER + ['-v', 'debug', '-debug', 'mb_type+qp', '-i', path, '-f', 'null', '-'],
                         capture_output=True, text=True)
    text = run.stderr
    lines = text[text.find('Opening an output file'):].splitlines()
    row_shape = re.compile(r'\[h264 @ (\w+)\] +\d+ ((?:[ \d]\d\S..){%d})' % width)
    maps = []
    context = None
    for line in lines:
        start = re.match(r'\[h264 @ (\w+)\] New frame', line)
        if start:
            context = start.group(1)
            maps.append([])
            continue
        match = row_shape.match(line)
        if match and match.group(1) == context and len(maps[-1]) < height:
            cells = match.group(2)
            maps[-1].append([(int(cells[5 * column:5 * column + 2]), cells[5 * column + 2:5 * column + 4])
                             for column in range(width)])
    return maps


# luma motion compensation, clause 8.4.2.2.1, to check decoded motion vectors

def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


class Plane:
    def __init__(self, data, width, height):
        self.data = data
        self.width = width
        self.height = height

    def full(self, x, y):
        x = 0 if x < 0 else self.width - 1 if x >= self.width else x
        y = 0 if y < 0 else self.height - 1 if y >= self.height else y
        return self.data[y * self.width + x]

    def tap_horizontal(self, x, y):
        f = self.full
        return f(x - 2, y) - 5 * f(x - 1, y) + 20 * f(x, y) + 20 * f(x + 1, y) - 5 * f(x + 2, y) + f(x + 3, y)

    def tap_vertical(self, x, y):
        f = self.full
        return f(x, y - 2) - 5 * f(x, y - 1) + 20 * f(x, y) + 20 * f(x, y + 1) - 5 * f(x, y + 2) + f(x, y + 3)

    def sample(self, x, y, fraction_x, fraction_y):
        def b(xx, yy):
            return clip((self.tap_horizontal(xx, yy) + 16) >> 5)

        def h(xx, yy):
            return clip((self.tap_vertical(xx, yy) + 16) >> 5)

        def j(xx, yy):
            t = self.tap_horizontal
            total = (t(xx, yy - 2) - 5 * t(xx, yy - 1) + 20 * t(xx, yy) + 20 * t(xx, yy + 1)
                     - 5 * t(xx, yy + 2) + t(xx, yy + 3))
            return clip((total + 512) >> 10)

        g = self.full(x, y)
        table = {
            (0, 0): lambda: g,
            (0, 1): lambda: (g + h(x, y) + 1) >> 1,
            (0, 2): lambda: h(x, y),
            (0, 3): lambda: (self.full(x, y + 1) + h(x, y) + 1) >> 1,
            (1, 0): lambda: (g + b(x, y) + 1) >> 1,
            (1, 1): lambda: (b(x, y) + h(x, y) + 1) >> 1,
            (1, 2): lambda: (h(x, y) + j(x, y) + 1) >> 1,
            (1, 3): lambda: (h(x, y) + b(x, y + 1) + 1) >> 1,
            (2, 0): lambda: b(x, y),
            (2, 1): lambda: (b(x, y) + j(x, y) + 1) >> 1,
            (2, 2): lambda: j(x, y),
            (2, 3): lambda: (j(x, y) + b(x, y + 1) + 1) >> 1,
            (3, 0): lambda: (self.full(x + 1, y) + b(x, y) + 1) >> 1,
            (3, 1): lambda: (b(x, y) + h(x + 1, y) + 1) >> 1,
            (3, 2): lambda: (j(x, y) + h(x + 1, y) + 1) >> 1,
            (3, 3): lambda: (h(x + 1, y) + b(x, y + 1) + 1) >> 1,
        }
        return table[(fraction_x, fraction_y)]()


def motion_check(frames, infos, width, height):
    # inter macroblocks without luma residual against the prediction from the previous frame;
    # samples within 3 of a partition edge are left out, as the deblocking filter may change them
    luma_width, luma_height = 16 * width, 16 * height
    frame_bytes = luma_width * luma_height * 3 // 2
    checked = 0
    for frame_index, picture_infos in infos:
        if frame_index == 0 or picture_infos is None:
            continue
        reference = Plane(frames[(frame_index - 1) * frame_bytes:][:luma_width * luma_height], luma_width, luma_height)
        decoded = frames[frame_index * frame_bytes:][:luma_width * luma_height]
        for addr, info in enumerate(picture_infos):
            if info.intra or any(info.tc[:16]):
                continue
            origin_x, origin_y = 16 * (addr % width), 16 * (addr // width)
            part_width = 8 if info.kind in (P8X16, P8X8) else 16
            part_height = 8 if info.kind in (P16X8, P8X8) else 16
            for y in range(16):
                for x in range(16):
                    if not 3 <= x % part_width < part_width - 3 or not 3 <= y % part_height < part_height - 3:
                        continue
                    mvx, mvy = info.mv[4 * (y // 4) + x // 4]
                    px, py = origin_x + x, origin_y + y
                    want = reference.sample(px + (mvx >> 2), py + (mvy >> 2), mvx & 3, mvy & 3)
                    got = decoded[py * luma_width + px]
                    if want != got:
                        return checked, f'frame {frame_index} macroblock {addr}: sample ({px}, {py}) is {got}, ' \
                                        f'prediction by mv ({mvx}, {mvy}) gives {want}'
            checked += 1
    return checked, None


# one case

def check_case(name, config, units, result, out_dir, motion):
    failures = []
    streams = collections.OrderedDict()
    for picture_index, stream, payload in units:
        streams.setdefault(stream, []).append((picture_index, payload))
    summary = []

    for stream, entries in streams.items():
        # one parameter set a stream, so a stream keeps one picture size
        sizes = {(picture_setting(config, 'width', index), picture_setting(config, 'height', index))
                 for index, _ in entries}
        if len(sizes) != 1:
            failures.append(f'stream {stream}: pictures of sizes {sorted(sizes)}')
            continue
        width, height = sizes.pop()
        path = os.path.join(out_dir, f'{name}_stream{stream}.264')
        with open(path, 'wb') as handle:
            handle.write(START_CODE + sequence_parameter_set(width, height))
            handle.write(START_CODE + picture_parameter_set())
            for _, payload in entries:
                handle.write(START_CODE + payload)
        pictures = sorted({picture_index for picture_index, _ in entries})

        yuv = path[:-4] + '.yuv'
        run = subprocess.run(DECODER + ['-v', 'error'] + STRICT + ['-i', path, '-fps_mode', 'passthrough',
                                                                  '-f', 'rawvideo', '-pix_fmt', 'yuv420p', '-y', yuv],
                             capture_output=True, text=True)
        if run.returncode or run.stderr.strip():
            failures.append(f'stream {stream}: decoder says: ' + ' | '.join(run.stderr.strip().splitlines()[:4])
                            + f' (exit {run.returncode})')
            continue
        frame_bytes = width * height * 384
        size = os.path.getsize(yuv)
        if size != len(pictures) * frame_bytes:
            failures.append(f'stream {stream}: {size} bytes decoded, expected {len(pictures)} frames of {frame_bytes}')
            continue

        # the decoder's other threads can cut a row of its debug text in two, so a map of the
        # wrong shape is read again a few times before it counts as a failure
        for attempt in range(4):
            maps = decoder_maps(path, width, height)
            if len(maps) == len(pictures) and all(len(rows) == height for rows in maps):
                break
        if len(maps) != len(pictures) or any(len(rows) != height for rows in maps):
            failures.append(f'stream {stream}: decoder printed {len(maps)} macroblock maps for {len(pictures)} frames')
            continue
        mismatches = 0
        for rows, picture_index in zip(maps, pictures):
            for addr in range(width * height):
                info = result.macroblocks[(picture_index, addr)]
                qp, cell = rows[addr // width][addr % width]
                if (qp, cell) != (info.qp, expected_cell(info)):
                    if mismatches < 3:
                        failures.append(f'stream {stream} picture {picture_index} macroblock {addr}: decoder shows '
                                        f'qp {qp} type "{cell}", model codes qp {info.qp} type "{expected_cell(info)}"')
                    mismatches += 1
        if mismatches:
            continue

        checked = 0
        if motion:
            with open(yuv, 'rb') as handle:
                frames = handle.read()
            infos = []
            for frame_index, picture_index in enumerate(pictures):
                if picture_index not in result.p_pictures:
                    infos.append((frame_index, None))
                else:
                    infos.append((frame_index, [result.macroblocks[(picture_index, addr)]
                                                for addr in range(width * height)]))
            checked, problem = motion_check(frames, infos, width, height)
            if problem:
                failures.append(f'stream {stream}: {problem}')
                continue
        summary.append(f'stream {stream}: {len(pictures)} frames, {len(entries)} NAL units, '
                       f'{checked} inter macroblocks predicted exactly')
    return failures, summary


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description='Decode every test case with an independent H.264 decoder.')
    parser.add_argument('out', nargs='?', help='folder for the streams (default build/conformance)')
    parser.add_argument('--out', dest='out_option', metavar='OUT', help='the same, as an option')
    parser.add_argument('--cases', default=os.path.join(make_cases.REPOSITORY, 'tests', 'cases'))
    parser.add_argument('--only', nargs='*', help='case names')
    parser.add_argument('--corrupt-table', metavar='TABLE:ONES:TOTAL', nargs='?', const='0:1:1',
                        help='swap the last two bits of one coeff_token code (table 0, 2, 4, 8 or dc) and '
                             'regenerate the cases in memory; every case that uses the code must then fail')
    parser.add_argument('--no-motion', action='store_true', help='skip the motion-compensation check')
    args = parser.parse_args()

    if shutil.which('ffmpeg') is None:
        print('conformance: ffmpeg not found (Debian package ffmpeg)')
        return 1
    args.out = args.out_option or args.out or os.path.join(make_cases.REPOSITORY, 'build', 'conformance')
    os.makedirs(args.out, exist_ok=True)

    if args.corrupt_table:
        table, ones, total = args.corrupt_table.split(':')
        old, new = cavlc.corrupt_table(TABLE_NAMES[table], int(ones), int(total))
        print(f'coeff_token {TABLE_NAMES[table]} TrailingOnes {ones} TotalCoeff {total}: {old} replaced by {new}')

    names = args.only or list(make_cases.CASES)
    failed = 0
    for name in names:
        began = time.time()
        if args.corrupt_table:
            builder = make_cases.CASES[name]
            case = builder(trusted=True) if name == 'mtu_edges' else builder()
            _, result = case.run()
            config = {'width': case.width, 'height': case.height}
            for index in range(len(case.pictures)):
                config[f'width.{index}'], config[f'height.{index}'] = case.size(index)
            lines = nal_lines(result)
            problems = []
        else:
            folder = os.path.join(args.cases, name)
            config, result = run_case_folder(folder)
            lines = read_lines(os.path.join(folder, 'nal.hex'))
            redo = read_lines(os.path.join(folder, 'redo.hex'))
            problems = []
            if nal_lines(result) != lines or redo_lines(result) != redo:
                problems.append('the model run on beats.hex does not give nal.hex and redo.hex')
            for key, value in result.counters().items():
                if config.get(key) != value:
                    problems.append(f'config {key} is {config.get(key)}, the model gives {value}')
        failures, summary = check_case(name, config, units_from_lines(lines), result, args.out,
                                       not args.no_motion)
        failures = problems + failures
        status = 'FAIL' if failures else 'PASS'
        print(f'{name}: {status} ({time.time() - began:.1f} s)')
        for line in summary:
            print('    ' + line)
        for line in failures:
            print('    ' + line)
        failed += bool(failures)

    print(f'{len(names) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
