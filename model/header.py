from bits import u, ue, se
from cavlc import code_block
from records import (I_NXN, I16, P16X16, P16X8, P8X16, P8X8, P_SKIP,
                     CB_AC, CR_AC, CB_DC, CR_DC, I16_DC, is_intra, block_places, coded_slots)

MB_LAYER_LIMIT = 3200

BLOCK_X = [0, 1, 0, 1, 2, 3, 2, 3, 0, 1, 0, 1, 2, 3, 2, 3]
BLOCK_Y = [0, 0, 1, 1, 0, 0, 1, 1, 2, 2, 3, 3, 2, 2, 3, 3]
BLOCK_AT = {(BLOCK_X[index], BLOCK_Y[index]): index for index in range(16)}

# coded_block_pattern by codeNum, Table 9-4 (chroma_format_idc 1)
INTRA_CBP = [47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
             16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
             8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41]
INTER_CBP = [0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
             14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
             17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41]
INTRA_CBP_CODE = {cbp: code for code, cbp in enumerate(INTRA_CBP)}
INTER_CBP_CODE = {cbp: code for code, cbp in enumerate(INTER_CBP)}

GEOMETRY = {
    P16X16: [(0, 0, 16, 16)],
    P_SKIP: [(0, 0, 16, 16)],
    P16X8: [(0, 0, 16, 8), (0, 8, 16, 8)],
    P8X16: [(0, 0, 8, 16), (8, 0, 8, 16)],
    P8X8: [(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)],
}


class MbInfo:
    __slots__ = ('kind', 'intra', 'skipped', 'modes', 'tc', 'mv', 'qp', 'layer_bits')

    def __init__(self, kind):
        self.kind = kind
        self.intra = is_intra(kind)
        self.skipped = False
        self.modes = None
        self.tc = [0] * 24
        self.mv = [(0, 0)] * 16
        self.qp = 0
        self.layer_bits = 0


class PictureContext:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.infos = [None] * (width * height)


def neighbour_addresses(n, width):
    column = n % width
    return {
        'A': n - 1 if column > 0 else None,
        'B': n - width,
        'C': n - width + 1 if column < width - 1 else None,
        'D': n - width - 1 if column > 0 else None,
    }


def available_neighbours(n, width, slice_start):
    found = {}
    for name, addr in neighbour_addresses(n, width).items():
        found[name] = addr if addr is not None and addr >= 0 and addr >= slice_start else None
    return found


def pattern(n, width, slice_start):
    found = available_neighbours(n, width, slice_start)
    return sum(1 << shift for shift, name in ((3, 'A'), (2, 'B'), (1, 'C'), (0, 'D'))
               if found[name] is not None)


# intra 4x4 mode prediction, clause 8.3.1.1

def neighbour_intra_mode(ctx, neighbours, modes, block, dx, dy):
    x, y = BLOCK_X[block] + dx, BLOCK_Y[block] + dy
    if x >= 0 and y >= 0:
        return modes[BLOCK_AT[(x, y)]]
    addr = neighbours['A'] if x < 0 else neighbours['B']
    if addr is None:
        return None
    info = ctx.infos[addr]
    if info.kind != I_NXN:
        return 2
    return info.modes[BLOCK_AT[(x % 4, y % 4)]]


def predicted_intra_mode(ctx, neighbours, modes, block):
    left = neighbour_intra_mode(ctx, neighbours, modes, block, -1, 0)
    above = neighbour_intra_mode(ctx, neighbours, modes, block, 0, -1)
    if left is None or above is None:
        return 2
    return min(left, above)


# nC, clause 9.2.1

def neighbour_total(ctx, neighbours, totals, place, dx, dy):
    if place < 16:
        x, y = BLOCK_X[place] + dx, BLOCK_Y[place] + dy
        if x >= 0 and y >= 0:
            return totals[BLOCK_AT[(x, y)]]
        addr = neighbours['A'] if x < 0 else neighbours['B']
        if addr is None:
            return None
        return ctx.infos[addr].tc[BLOCK_AT[(x % 4, y % 4)]]
    base = CB_AC if place < CR_AC else CR_AC
    index = place - base
    x, y = index % 2 + dx, index // 2 + dy
    if x >= 0 and y >= 0:
        return totals[base + 2 * y + x]
    addr = neighbours['A'] if x < 0 else neighbours['B']
    if addr is None:
        return None
    return ctx.infos[addr].tc[base + 2 * (y % 2) + x % 2]


def predicted_total(ctx, neighbours, totals, place):
    if place in (CB_DC, CR_DC):
        return -1
    if place == I16_DC:
        place = 0
    left = neighbour_total(ctx, neighbours, totals, place, -1, 0)
    above = neighbour_total(ctx, neighbours, totals, place, 0, -1)
    if left is not None and above is not None:
        return (left + above + 1) >> 1
    if left is not None:
        return left
    if above is not None:
        return above
    return 0


# motion vector prediction, clauses 8.4.1.1 and 8.4.1.3

class Neighbour:
    __slots__ = ('available', 'ref', 'mv')

    def __init__(self, available=False, ref=-1, mv=(0, 0)):
        self.available = available
        self.ref = ref
        self.mv = mv


def partition_at(kind, x, y):
    if kind == P16X8:
        return y // 8
    if kind == P8X16:
        return x // 8
    if kind == P8X8:
        return 2 * (y // 8) + x // 8
    return 0


def motion_neighbour(ctx, neighbours, kind, part, grid, x, y):
    if 0 <= x < 16 and 0 <= y < 16:
        if partition_at(kind, x, y) < part:
            return Neighbour(True, 0, grid[4 * (y // 4) + x // 4])
        return Neighbour()
    if x > 15 and y >= 0:
        return Neighbour()
    if y < 0:
        name = 'D' if x < 0 else 'C' if x > 15 else 'B'
    else:
        name = 'A'
    addr = neighbours[name]
    if addr is None:
        return Neighbour()
    info = ctx.infos[addr]
    if info.intra:
        return Neighbour(True)
    return Neighbour(True, 0, info.mv[4 * ((y % 16) // 4) + (x % 16) // 4])


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predicted_motion(ctx, neighbours, kind, part, grid, trace=None):
    x, y, width, height = GEOMETRY[kind][part]
    left = motion_neighbour(ctx, neighbours, kind, part, grid, x - 1, y)
    above = motion_neighbour(ctx, neighbours, kind, part, grid, x, y - 1)
    right = motion_neighbour(ctx, neighbours, kind, part, grid, x + width, y - 1)
    if not right.available:
        right = motion_neighbour(ctx, neighbours, kind, part, grid, x - 1, y - 1)
        if trace is not None:
            trace.append('C->D')

    if kind == P16X8:
        if part == 0 and above.ref == 0:
            if trace is not None:
                trace.append('16x8 above')
            return above.mv
        if part == 1 and left.ref == 0:
            if trace is not None:
                trace.append('16x8 left')
            return left.mv
    if kind == P8X16:
        if part == 0 and left.ref == 0:
            if trace is not None:
                trace.append('8x16 left')
            return left.mv
        if part == 1 and right.ref == 0:
            if trace is not None:
                trace.append('8x16 right')
            return right.mv

    if not above.available and not right.available and left.available:
        above = right = left
    matches = [candidate for candidate in (left, above, right) if candidate.ref == 0]
    if len(matches) == 1:
        return matches[0].mv
    return (median(left.mv[0], above.mv[0], right.mv[0]),
            median(left.mv[1], above.mv[1], right.mv[1]))


def predicted_skip_motion(ctx, neighbours, trace=None):
    grid = [(0, 0)] * 16
    left = motion_neighbour(ctx, neighbours, P_SKIP, 0, grid, -1, 0)
    above = motion_neighbour(ctx, neighbours, P_SKIP, 0, grid, 0, -1)
    if not left.available or not above.available:
        return (0, 0)
    if left.ref == 0 and left.mv == (0, 0) or above.ref == 0 and above.mv == (0, 0):
        return (0, 0)
    return predicted_motion(ctx, neighbours, P_SKIP, 0, grid, trace)


# macroblock layer

def mb_type_code(kind, cbp_luma, cbp_chroma, i16_mode, p_slice):
    if kind == I_NXN:
        code = 0
    elif kind == I16:
        code = 1 + i16_mode + 4 * cbp_chroma + (12 if cbp_luma == 15 else 0)
    else:
        return {P16X16: 0, P16X8: 1, P8X16: 2, P8X8: 3}[kind]
    return code + 5 if p_slice else code


def wrap_delta(delta):
    if delta > 25:
        return delta - 52
    if delta < -26:
        return delta + 52
    return delta


class MbResult:
    __slots__ = ('skipped', 'layer', 'info', 'qp', 'saturated', 'blocks', 'sends_delta', 'notes')


def code_macroblock(ctx, n, mb, slice_start, p_slice, prev_qp, stats=None):
    neighbours = available_neighbours(n, ctx.width, slice_start)
    result = MbResult()
    result.saturated = False
    result.blocks = []
    result.notes = []
    kind = mb.kind
    cbp_luma, cbp_chroma = mb.cbp_luma, mb.cbp_chroma

    if kind == P_SKIP:
        predicted = predicted_skip_motion(ctx, neighbours, result.notes)
        if predicted == tuple(mb.mvs[0]):
            info = MbInfo(P_SKIP)
            info.skipped = True
            info.mv = [tuple(mb.mvs[0])] * 16
            info.qp = prev_qp
            result.skipped = True
            result.layer = ''
            result.info = info
            result.qp = prev_qp
            result.sends_delta = False
            return result
        kind = P16X16
        cbp_luma = cbp_chroma = 0
        result.notes.append('skip coded as P_L0_16x16')

    info = MbInfo(kind)
    out = [ue(mb_type_code(kind, cbp_luma, cbp_chroma, mb.i16_mode, p_slice))]

    if kind == P8X8:
        out.append(ue(0) * 4)

    if kind == I_NXN:
        modes = [0] * 16
        for block in range(16):
            mode = mb.intra_modes[block]
            predicted = predicted_intra_mode(ctx, neighbours, modes, block)
            if mode == predicted:
                out.append('1')
            else:
                out.append('0' + u(3, mode if mode < predicted else mode - 1))
            if stats is not None:
                stats['intra mode ' + ('equal' if mode == predicted else 'unequal')] += 1
            modes[block] = mode
        info.modes = modes

    if is_intra(kind):
        out.append(ue(mb.chroma_mode))
    else:
        grid = [(0, 0)] * 16
        for part, (x, y, width, height) in enumerate(GEOMETRY[kind]):
            predicted = predicted_motion(ctx, neighbours, kind, part, grid, result.notes)
            vector = tuple(mb.mvs[part])
            out.append(se(vector[0] - predicted[0]) + se(vector[1] - predicted[1]))
            for yy in range(y // 4, (y + height) // 4):
                for xx in range(x // 4, (x + width) // 4):
                    grid[4 * yy + xx] = vector
        info.mv = grid

    if kind != I16:
        code = (INTRA_CBP_CODE if kind == I_NXN else INTER_CBP_CODE)[cbp_luma | cbp_chroma << 4]
        out.append(ue(code))

    result.sends_delta = kind == I16 or cbp_luma or cbp_chroma
    if result.sends_delta:
        out.append(se(wrap_delta(mb.qp - prev_qp)))
        result.qp = mb.qp
        if stats is not None and abs(mb.qp - prev_qp) > 25:
            stats['mb_qp_delta wrap'] += 1
    else:
        result.qp = prev_qp
    info.qp = result.qp

    totals = info.tc
    for place in block_places(kind, cbp_luma, cbp_chroma):
        slots, max_coeff = coded_slots(kind, place)
        coefficients = [mb.blocks[place][slot] for slot in slots]
        nc = predicted_total(ctx, neighbours, totals, place)
        block = code_block(coefficients, max_coeff, nc)
        out.append(block.bits)
        result.blocks.append((place, nc, block))
        result.saturated |= block.saturated
        if place != I16_DC and place not in (CB_DC, CR_DC):
            totals[place] = block.total
        if stats is not None:
            collect_block_stats(stats, kind, place, nc, block)

    result.layer = ''.join(out)
    info.layer_bits = len(result.layer)
    result.skipped = False
    result.info = info
    return result


def collect_block_stats(stats, kind, place, nc, block):
    region, ones, total = block.token
    if place == I16_DC:
        stats['block Intra16x16 DC'] += 1
    elif place in (CB_DC, CR_DC):
        stats['block chroma DC'] += 1
    elif place >= CB_AC:
        stats['block chroma AC'] += 1
    elif kind == I16:
        stats['block Intra16x16 AC'] += 1
    else:
        stats['block luma 4x4'] += 1
    stats[('token', region, ones, total)] += 1
    if block.zeros is not None:
        stats[('zeros',) + block.zeros] += 1
    for entry in block.runs:
        stats[('run',) + entry] += 1
    for length in block.suffix_lengths:
        stats[('suffix', length)] += 1
