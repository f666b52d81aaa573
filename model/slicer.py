#!/usr/bin/env python3
import argparse
import collections
import os
import sys

from bits import u, ue, se, ue_length, to_bytes, trailing_bits, emulation_prevention, emulation_count_bits
from header import PictureContext, code_macroblock, pattern, MB_LAYER_LIMIT
from records import EVERY_PATTERN, is_intra, unpack_header, unpack_block, block_places


class Slice:
    def __init__(self, start, qp, picture, p_slice):
        self.start = start
        self.qp = qp
        self.bits = slice_header(start, qp, picture, p_slice)
        self.pending = 0
        self.prev_qp = qp
        self.count = 0


def slice_header(first_mb, qp, picture, p_slice):
    out = [ue(first_mb), ue(5 if p_slice else 7), ue(0), u(8, picture.frame_num)]
    if picture.idr:
        out.append(ue(picture.idr_pic_id))
    out.append(u(8, picture.poc_lsb))
    if p_slice:
        out.append('00')
    out.append('00' if picture.idr else '0')
    out.append(se(qp - 26))
    return ''.join(out)


def projected_size(bits, tail):
    words = len(bits) // 64
    emulation = emulation_count_bits(bits, 8 * words)
    rbsp_bytes = -(-(len(bits) + tail) // 8)
    return 1 + rbsp_bytes + emulation + -(-(rbsp_bytes - 8 * words) // 2), words, emulation, rbsp_bytes


class NalUnit:
    def __init__(self, picture_index, picture, first_mb, rbsp):
        self.picture_index = picture_index
        self.stream = picture.stream
        self.idr = picture.idr
        self.first_mb = first_mb
        self.rbsp = rbsp
        self.payload = bytes([0x65 if picture.idr else 0x61]) + emulation_prevention(rbsp)
        self.emulation = len(self.payload) - 1 - len(rbsp)


class Result:
    def __init__(self):
        self.nal_units = []
        self.redo = []
        self.closes = 0
        self.rerequests = 0
        self.oversize = 0
        self.level_err = False
        self.committed = 0
        self.trace = []
        self.stats = collections.Counter()
        self.ambiguous = []
        self.macroblocks = {}
        self.p_pictures = set()

    def counters(self):
        return {
            'slices': len(self.nal_units),
            'closes': self.closes,
            'rerequests': self.rerequests,
            'oversize': self.oversize,
            'level_err': int(self.level_err),
        }


class Attempt:
    __slots__ = ('picture', 'addr', 'first', 'skipped', 'intra', 'pattern', 'bits', 'pending', 'tail',
                 'words', 'emulation', 'rbsp_bytes', 'size', 'commit', 'layer_bits', 'ahead_bits',
                 'slice_start', 'blocks', 'notes')


def code_picture(picture_index, picture, width, height, mtu, source, result):
    ctx = PictureContext(width, height)
    p_slice = picture.p_picture
    if p_slice:
        result.p_pictures.add(picture_index)
    slice_starts = [0]
    current = None
    last = width * height - 1

    for n in range(width * height):
        while True:
            start = n if current is None else current.start
            intra = source.is_intra(picture_index, n)
            version_pattern = pattern(n, width, start) if intra else EVERY_PATTERN
            source.prepare(picture_index, n, ctx, slice_starts)
            mb = source.version(picture_index, n, version_pattern)
            if current is None:
                current = Slice(n, mb.qp, picture, p_slice)

            coded = code_macroblock(ctx, n, mb, current.start, p_slice, current.prev_qp, result.stats)
            result.level_err |= coded.saturated
            if coded.skipped:
                ahead = ''
                pending = current.pending + 1
            else:
                ahead = ue(current.pending) if p_slice else ''
                pending = 0
            bits = current.bits + ahead + coded.layer
            tail = (ue_length(pending) if p_slice and pending else 0) + 1
            size, words, emulation, rbsp_bytes = projected_size(bits, tail)
            first = current.count == 0
            commit = first or size <= mtu

            attempt = Attempt()
            attempt.picture = picture_index
            attempt.addr = n
            attempt.first = first
            attempt.skipped = coded.skipped
            attempt.intra = intra
            attempt.pattern = version_pattern
            attempt.bits = len(bits)
            attempt.pending = pending
            attempt.tail = tail
            attempt.words = words
            attempt.emulation = emulation
            attempt.rbsp_bytes = rbsp_bytes
            attempt.size = size
            attempt.commit = commit
            attempt.layer_bits = len(coded.layer)
            attempt.ahead_bits = len(ahead)
            attempt.slice_start = current.start
            attempt.blocks = len(coded.blocks)
            attempt.notes = coded.notes
            result.trace.append(attempt)

            if commit:
                break

            close_slice(result, picture_index, picture, current, p_slice)
            result.closes += 1
            result.redo.append((int(intra), picture.stream, n, n))
            if intra:
                result.rerequests += 1
            slice_starts.append(n)
            current = None

        over = len(coded.layer) > MB_LAYER_LIMIT
        if over != (len(coded.layer) + len(ahead) > MB_LAYER_LIMIT):
            result.ambiguous.append((picture_index, n))
        result.oversize += over
        result.committed += 1
        ctx.infos[n] = coded.info
        result.macroblocks[(picture_index, n)] = coded.info
        current.bits = bits
        current.pending = pending
        current.prev_qp = coded.qp
        current.count += 1
        result.stats['kind ' + str(mb.kind) + (' skipped' if coded.skipped else '')] += 1
        for note in coded.notes:
            result.stats[note] += 1

        if n == last:
            close_slice(result, picture_index, picture, current, p_slice)
            current = None
    return ctx


def close_slice(result, picture_index, picture, current, p_slice):
    bits = current.bits
    if p_slice and current.pending:
        bits += ue(current.pending)
        result.stats['close with skip run'] += 1
    else:
        result.stats['close after coded'] += 1
    rbsp = to_bytes(trailing_bits(bits))
    result.nal_units.append(NalUnit(picture_index, picture, current.start, rbsp))


def axi_beats(nal):
    beats = []
    payload = nal.payload
    for start in range(0, len(payload), 8):
        chunk = payload[start:start + 8]
        data = int.from_bytes(chunk, 'little')
        keep = (1 << len(chunk)) - 1
        beats.append((nal.picture_index, nal.stream, int(start + 8 >= len(payload)), keep, data))
    return beats


def nal_lines(result):
    lines = []
    for nal in result.nal_units:
        for picture_index, stream, last, keep, data in axi_beats(nal):
            lines.append(f'{picture_index:04x} {stream:x} {last:x} {keep:02x} {data:016x}')
    return lines


def redo_lines(result):
    return [f'{replay:x} {stream:x} {slice_mb:04x} {mb:04x}' for replay, stream, slice_mb, mb in result.redo]


# vectors read back from a case folder

class FileSource:
    def __init__(self, path):
        self.versions = {}
        self.pictures = {}
        current = places = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                picture_index, addr, avail = int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)
                header, word = int(fields[3], 16), int(fields[4], 16)
                if header:
                    mb, pic_start, picture, _ = unpack_header(word)
                    mb.pattern = avail
                    if pic_start:
                        self.pictures[picture_index] = picture
                    current = mb
                    self.versions[(picture_index, addr, avail)] = mb
                    places = iter(block_places(mb.kind, mb.cbp_luma, mb.cbp_chroma))
                else:
                    current.blocks[next(places)] = unpack_block(word)

    def is_intra(self, picture_index, addr):
        for avail in range(17):
            mb = self.versions.get((picture_index, addr, avail))
            if mb is not None:
                return is_intra(mb.kind)
        raise KeyError((picture_index, addr))

    def prepare(self, picture_index, addr, ctx, slice_starts):
        pass

    def version(self, picture_index, addr, version_pattern):
        key = (picture_index, addr, version_pattern)
        if key not in self.versions:
            raise KeyError(f'picture {picture_index} macroblock {addr} has no version for pattern {version_pattern:x}')
        return self.versions[key]


def read_config(path):
    config = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                config[fields[0]] = int(fields[1])
    return config


def picture_setting(config, key, picture_index):
    return config.get(f'{key}.{picture_index}', config[key])


def run_case_folder(folder):
    config = read_config(os.path.join(folder, 'config.txt'))
    source = FileSource(os.path.join(folder, 'beats.hex'))
    result = Result()
    for picture_index in range(config['pictures']):
        code_picture(picture_index, source.pictures[picture_index],
                     *(picture_setting(config, key, picture_index) for key in ('width', 'height', 'mtu')),
                     source, result)
    return config, result


def main():
    parser = argparse.ArgumentParser(description='Code a test case from its beats and compare or write the expected output.')
    parser.add_argument('folder', help='case folder holding config.txt and beats.hex')
    parser.add_argument('--write', metavar='DIR', help='write nal.hex and redo.hex here instead of comparing')
    args = parser.parse_args()

    config, result = run_case_folder(args.folder)
    produced = {'nal.hex': nal_lines(result), 'redo.hex': redo_lines(result)}
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for name, lines in produced.items():
            with open(os.path.join(args.write, name), 'w') as handle:
                handle.write(''.join(line + '\n' for line in lines))
        print(f'wrote {args.write}')
        return 0

    failures = 0
    for name, lines in produced.items():
        with open(os.path.join(args.folder, name)) as handle:
            expected = handle.read().split('\n')[:-1]
        if expected != lines:
            failures += 1
            for index, (want, got) in enumerate(zip(expected, lines)):
                if want != got:
                    print(f'{name} line {index + 1}: expected {want}, model gives {got}')
                    break
            else:
                print(f'{name}: expected {len(expected)} lines, model gives {len(lines)}')
    for key, value in result.counters().items():
        if config.get(key) != value:
            failures += 1
            print(f'config {key}: expected {config.get(key)}, model gives {value}')
    print(f'{args.folder}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
