#!/usr/bin/env python3
import argparse
import os
import sys
import time

import cavlc
from content import Generator, make_pictures, rng_for
from header import pattern
from records import (I_NXN, I16, P16X16, P16X8, P8X16, P8X8, P_SKIP, CB_AC, CR_AC, CB_DC, CR_DC, I16_DC,
                     macroblock_beats)
from slicer import Result, code_picture, nal_lines, redo_lines

INTER_KINDS = (P16X16, P16X8, P8X16, P8X8)
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Case:
    # settings: per picture, width, height and mtu that differ from the case's, apply and hold (testbench)
    def __init__(self, name, width, height, mtu, kinds, seed, planner, redo_latency, in_gap_pct, out_stall_pct,
                 settings=None, extra=None):
        self.name = name
        self.width = width
        self.height = height
        self.mtu = mtu
        self.pictures = make_pictures(kinds)
        self.seed = seed
        self.planner = planner
        self.redo_latency = redo_latency
        self.in_gap_pct = in_gap_pct
        self.out_stall_pct = out_stall_pct
        self.settings = settings or [{} for _ in self.pictures]
        self.extra = extra or {}

    def size(self, index):
        return self.settings[index].get('width', self.width), self.settings[index].get('height', self.height)

    def mtu_of(self, index):
        return self.settings[index].get('mtu', self.mtu)

    def mbs(self):
        return sum(width * height for width, height in map(self.size, range(len(self.pictures))))

    def run(self, only=None):
        generator = Generator(self.seed, self.width, self.height, self.pictures, self.planner,
                              [self.size(index) for index in range(len(self.pictures))])
        result = Result()
        for index, picture in enumerate(self.pictures):
            if only is None or index in only:
                code_picture(index, picture, *self.size(index), self.mtu_of(index), generator, result)
        return generator, result


def heavy_intra(rng, cap=None, qp=None):
    plan = {'kind': rng.choice((I_NXN, I16)), 'qp': qp if qp is not None else rng.randint(22, 38),
            'profile': 'heavy', 'cap': cap or rng.randint(3120, 3170)}
    if rng.random() < 0.2:
        plan['block_profiles'] = {rng.randrange(16): 'ep'}
    return plan


def heavy_inter(rng, cap=None, qp=None):
    return {'kind': rng.choice(INTER_KINDS), 'qp': qp if qp is not None else rng.randint(22, 38),
            'profile': 'heavy', 'cap': cap or rng.randint(2400, 3150)}


def light(rng, kinds, profile='light', qp=None):
    return {'kind': rng.choice(kinds), 'qp': qp if qp is not None else rng.randint(24, 32), 'profile': profile}


# workload: the design point, intra macroblocks near the Annex A limit

def workload_case():
    def planner(rng, picture_index, addr, picture):
        if not picture.p_picture:
            return heavy_intra(rng)
        roll = rng.random()
        if roll < 0.7:
            return heavy_intra(rng)
        if roll < 0.85:
            return heavy_inter(rng)
        return {'kind': P_SKIP}

    return Case('workload', 40, 4, 1400, [(0, 'I'), (1, 'I'), (0, 'P'), (1, 'P')], 11, planner,
                redo_latency=250, in_gap_pct=0, out_stall_pct=5)


# syntax: every macroblock kind, table region and prediction path

def syntax_case():
    width = 11

    def planner(rng, picture_index, addr, picture):
        plan = {'qp': rng.randint(0, 51), 'profile': rng.choice(('mixed', 'mixed', 'checker')), 'junk': True,
                'mode_match': 0.5,
                'wild': 0.1, 'spread': 40}
        if not picture.p_picture:
            plan['kind'] = rng.choice((I_NXN, I_NXN, I16))
            return plan
        if picture_index == 3 and 14 <= addr < 52 and addr not in (30, 31) or picture_index == 2 and addr >= 63:
            plan['kind'] = P_SKIP
            plan['skip'] = 'pred'
            return plan
        roll = rng.random()
        if roll < 0.25:
            plan['kind'] = P_SKIP
            plan['skip'] = rng.choice(('pred', 'pred', 'off', 'zero'))
        elif roll < 0.45:
            plan['kind'] = rng.choice((I_NXN, I16))
        else:
            plan['kind'] = rng.choice(INTER_KINDS)
        return plan

    kinds = [(0, 'I'), (0, 'P'), (0, 'P'), (0, 'P'), (0, 'I'), (2, 'I'), (2, 'P')]
    return Case('syntax', width, 6, 2500, kinds, 26, planner,
                redo_latency=120, in_gap_pct=10, out_stall_pct=10)


# levels: the range rule at every suffixLength

EXTREMES = [2063, 2064, -2063, -32768, 32767]
LADDERS = [[], [2], [5], [5, 7], [5, 7, 13], [5, 7, 13, 25], [5, 7, 13, 25, 49]]


def extreme_block(extreme, ladder, slots, ones=0, after=3):
    # coding runs from the highest frequency, so it meets the ladder, the extreme level, then a small one
    order = [after] + [extreme] + list(reversed(ladder)) + [1] * ones
    levels = [0] * 16
    for slot, value in zip(slots, order):
        levels[slot] = value
    return levels


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# one bit beside the bit of 1 or of -1: 3 to 0x8001 and -3 to 0x7FFF, most beyond the range
STRAYS = [signed16(1 | 1 << bit) for bit in range(1, 16)] + [signed16(0xFFFF & ~(1 << bit)) for bit in range(1, 16)]
STRAY_PLACES = list(range(16)) + [CB_DC, CR_DC] + list(range(CB_AC, CR_AC + 4))


def stray_layout(lanes=(4, 5, 6)):
    # each value in each coded slot of each lane, whichever of 4 to 6 lanes the block has;
    # block k of a macroblock goes to lane k mod LANES
    def slots(place):
        return range(4) if place in (CB_DC, CR_DC) else range(1, 16) if place >= CB_AC else range(16)

    missing = {(count, lane, value, slot) for count in lanes for lane in range(count)
               for value in range(len(STRAYS)) for slot in range(16)}
    layout = []
    while missing:
        chosen = []
        for k, place in enumerate(STRAY_PLACES):
            best = max(((value, slot) for value in range(len(STRAYS)) for slot in slots(place)),
                       key=lambda pair: sum((count, k % count) + pair in missing for count in lanes))
            missing -= {(count, k % count) + best for count in lanes}
            chosen.append(best)
        layout.append(chosen)
    return layout


def stray_block(rng, value, slot):
    # the stray level is the highest coefficient, so only its own comparison with 1 decides TrailingOnes
    levels = [0] * 16
    levels[slot] = value
    for below in rng.sample(range(slot), min(slot, rng.choice((0, 0, 1, 2, 3)))):
        levels[below] = rng.choice((1, -1, 2, -3))
    return levels


def levels_case():
    matrix = []
    for length, ladder in enumerate(LADDERS):
        for extreme in EXTREMES:
            levels = extreme_block(extreme, ladder, range(16))
            require(cavlc.code_block(levels, 16, 0).suffix_lengths[len(ladder)] == length,
                    f'levels: {extreme} not coded at suffixLength {length}')
            matrix.append(levels)
    variants = [
        extreme_block(2064, [], range(16), ones=1),
        extreme_block(-32768, [], range(16), ones=2),
        extreme_block(32767, [], range(16), ones=3),
        extreme_block(-2063, [], range(16), ones=3),
        extreme_block(2063, [2, 2, 2, 2, 2, 2, 2, 2, 2], range(16), ones=2),
        extreme_block(-32768, [2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2], range(16), ones=0, after=-1),
    ]
    luma = matrix + variants
    ac_slots = range(1, 16)
    dc_slots = range(0, 4)

    strays = stray_layout()

    def planner(rng, picture_index, addr, picture):
        if picture_index >= 2:
            m = (picture_index - 2) * 12 + addr
            if m >= len(strays):
                return light(rng, (P16X16, P_SKIP) if picture.p_picture else (I_NXN, I16), qp=30)
            blocks = {place: stray_block(rng, STRAYS[value], slot)
                      for place, (value, slot) in zip(STRAY_PLACES, strays[m])}
            return {'kind': P16X16 if picture.p_picture else I_NXN, 'qp': 30, 'cbp': (15, 2), 'profile': 'light',
                    'blocks': blocks, 'mvs': [(rng.randint(-8, 8), rng.randint(-8, 8))]}
        if picture_index == 0 and addr < 3:
            blocks = {place: luma[16 * addr + place] for place in range(16) if 16 * addr + place < len(luma)}
            return {'kind': I_NXN, 'qp': 30, 'cbp': (15, 2), 'profile': 'light', 'blocks': blocks}
        if picture_index == 0 and addr == 3:
            blocks = {I16_DC: extreme_block(-32768, [5, 7, 13, 25, 49], range(16))}
            for place in range(16):
                blocks[place] = extreme_block(EXTREMES[place % 5], LADDERS[place % 7][:4], ac_slots)
            blocks[CB_DC] = extreme_block(2064, [5], dc_slots, after=0)
            blocks[CR_DC] = extreme_block(-2063, [], dc_slots)
            for place in range(CB_AC, CR_AC + 4):
                blocks[place] = extreme_block(EXTREMES[place % 5], LADDERS[place % 4], ac_slots)
            return {'kind': I16, 'qp': 30, 'cbp': (15, 2), 'profile': 'light', 'blocks': blocks}
        if picture_index == 1 and addr in (1, 2, 5):
            offset = {1: 0, 2: 16, 5: 32}[addr]
            blocks = {place: luma[(offset + place) % len(luma)] for place in range(16)}
            return {'kind': P8X8 if addr != 5 else P16X8, 'qp': 30, 'cbp': (15, 1), 'profile': 'light',
                    'blocks': blocks, 'mvs': [(4, -4), (8, 0), (-4, 4), (0, 0)][:4 if addr != 5 else 2]}
        if picture.p_picture:
            return light(rng, (P16X16, P_SKIP, I_NXN), qp=30)
        return light(rng, (I_NXN, I16), qp=30)

    kinds = [(0, 'I'), (0, 'P'), (1, 'IDR', 255)] + [(1, 'P')] * (-(-len(strays) // 12) - 1)
    return Case('levels', 4, 3, 3500, kinds, 5, planner,
                redo_latency=60, in_gap_pct=0, out_stall_pct=0)


# mtu_edges: slices at the MTU, long skip runs, the smallest MTU

def mtu_edges_case(exact_cap, run_cap):
    def planner(rng, picture_index, addr, picture):
        if picture_index == 0:
            if addr == 0:
                return {'kind': I_NXN, 'qp': 30, 'profile': 'heavy', 'cap': 3600}
            if addr <= 6:
                return {'kind': (I16, I_NXN)[addr % 2], 'qp': 30, 'profile': 'heavy', 'cap': 3200, 'tolerance': 2}
            return light(rng, (I_NXN, I16), qp=30)
        if picture_index == 1:
            zero = [(0, 0)] * 4
            if addr < 3:
                # prevention bytes in the first words, without which P(n) never equals an MTU of 512
                return {'kind': P16X16, 'qp': 28, 'profile': 'light', 'mvs': zero, 'cbp': (1, 0),
                        'block_profiles': {0: 'ep'}}
            if addr < 6:
                return {'kind': P16X16, 'qp': 28, 'profile': 'light', 'mvs': zero}
            if 8 <= addr < 12:
                return {'kind': P16X16, 'qp': 28, 'cbp': (0, 0), 'mvs': zero}
            if addr == 6:
                return {'kind': P16X16, 'qp': 28, 'profile': 'heavy', 'cap': exact_cap, 'tolerance': 0, 'mvs': zero}
            if addr == 7:
                return {'kind': I16, 'qp': 28, 'profile': 'heavy', 'cap': 3100}
            if addr == 12:
                return {'kind': P16X16, 'qp': 28, 'profile': 'light', 'cbp': (15, 2), 'cap': run_cap, 'tolerance': 0,
                        'mvs': zero}
            return {'kind': P_SKIP, 'skip': 'pred'}
        if picture_index == 2:
            if addr < 8:
                return heavy_inter(rng, cap=3150, qp=30)
            if addr == 8:
                return {'kind': P8X8, 'qp': 30, 'profile': 'heavy', 'cap': 3200, 'tolerance': 2}
            return light(rng, (P16X16, P_SKIP, P_SKIP, I_NXN), profile='medium')
        roll = rng.random()
        if roll < 0.1:
            return heavy_intra(rng)
        if roll < 0.4:
            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'off'))}
        return light(rng, INTER_KINDS + (I_NXN,), profile='medium')

    return Case('mtu_edges', 8, 12, 512, [(0, 'I'), (0, 'P'), (0, 'P'), (0, 'P')], 31, planner,
                redo_latency=90, in_gap_pct=0, out_stall_pct=20)


def exact_slice(result, picture_index, addr, mtu):
    for index, attempt in enumerate(result.trace):
        if attempt.picture == picture_index and attempt.addr == addr and attempt.commit:
            following = result.trace[index + 1]
            return attempt.size == mtu and not following.commit
    return False


def long_run_close(result, picture_index):
    for attempt in result.trace:
        if attempt.picture == picture_index and attempt.skipped and not attempt.commit:
            return attempt.pending - 1
    return 0


def size_before(result, picture_index, addr):
    for attempt in result.trace:
        if attempt.picture == picture_index and attempt.addr == addr - 1 and attempt.commit:
            return attempt.size


def outward(centre, reach):
    yield centre
    for step in range(1, reach):
        yield centre + step
        yield centre - step


MTU_EDGES_CAPS = (2580, 899)


def search_mtu_edges(trusted=False):
    # the caps found last time are tried first, and trusted as they are when the tables are altered
    case = mtu_edges_case(*MTU_EDGES_CAPS)
    if trusted:
        return case
    _, result = case.run(only=[1])
    if exact_slice(result, 1, 6, 512) and 30 <= long_run_close(result, 1) <= 45:
        return case

    # both searches run picture 1 alone, which holds the two constructions
    _, result = mtu_edges_case(64, 64).run(only=[1])
    estimate = 8 * (512 - size_before(result, 1, 6))
    for cap in outward(estimate, 400):
        _, result = mtu_edges_case(cap, 64).run(only=[1])
        if exact_slice(result, 1, 6, 512):
            exact_cap = cap
            break
    else:
        raise RuntimeError('no content found that ends a slice exactly at the MTU')

    _, result = mtu_edges_case(exact_cap, 64).run(only=[1])
    estimate = 8 * (512 - size_before(result, 1, 12)) - 12
    for cap in outward(estimate, 400):
        _, result = mtu_edges_case(exact_cap, cap).run(only=[1])
        if 30 <= long_run_close(result, 1) <= 45:
            print(f'mtu_edges: content found with caps ({exact_cap}, {cap}), faster if MTU_EDGES_CAPS holds them',
                  file=sys.stderr)
            return mtu_edges_case(exact_cap, cap)
    raise RuntimeError('no content found that closes a slice inside a long skip run')


# stale: an inter close, then an intra macroblock two later whose neighbours change

def stale_case():
    def planner(rng, picture_index, addr, picture):
        if not picture.p_picture:
            return heavy_intra(rng) if addr % 9 == 4 else light(rng, (I_NXN, I16))
        phase = addr % 8
        if phase == 0:
            return heavy_intra(rng, cap=3150) if addr % 16 else heavy_inter(rng, cap=3150)
        plan = light(rng, (I_NXN, I16) if phase == 2 else (P16X16, P16X8, P8X16, P_SKIP))
        plan['cbp'] = (rng.choice((0, 1, 2, 4, 8)), 0)
        return plan

    return Case('stale', 8, 6, 512, [(0, 'I'), (0, 'P'), (0, 'P')], 41, planner,
                redo_latency=250, in_gap_pct=5, out_stall_pct=5)


def stale_events(case, result):
    # inter closes whose macroblock two later is intra and sees other neighbours under the new start
    events = []
    for attempt in result.trace:
        if attempt.commit or attempt.intra or attempt.first:
            continue
        n = attempt.addr
        later = [entry for entry in result.trace
                 if entry.picture == attempt.picture and entry.addr == n + 2 and entry.commit]
        if later and later[0].intra and pattern(n + 2, case.width, attempt.slice_start) != later[0].pattern:
            events.append((attempt.picture, n))
    return events


# wide and narrow pictures

def wide_case():
    def planner(rng, picture_index, addr, picture):
        roll = rng.random()
        if not picture.p_picture:
            return heavy_intra(rng) if roll < 0.05 else light(rng, (I_NXN, I16), profile=rng.choice(('light', 'medium')))
        if roll < 0.05:
            return heavy_intra(rng)
        if roll < 0.35:
            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'pred', 'off'))}
        plan = light(rng, INTER_KINDS + (I_NXN, I16), profile=rng.choice(('light', 'medium')))
        plan['spread'] = 24
        return plan

    return Case('wide', 256, 2, 1400, [(0, 'I'), (0, 'P')], 53, planner,
                redo_latency=150, in_gap_pct=0, out_stall_pct=5)


def narrow_case():
    def planner(rng, picture_index, addr, picture):
        roll = rng.random()
        if not picture.p_picture:
            return heavy_intra(rng) if roll < 0.1 else light(rng, (I_NXN, I16), profile='medium')
        if roll < 0.1:
            return heavy_intra(rng)
        if roll < 0.35:
            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'off'))}
        plan = light(rng, INTER_KINDS + (I_NXN,), profile='mixed')
        plan['spread'] = 24
        return plan

    return Case('narrow', 1, 40, 600, [(0, 'I'), (0, 'P'), (0, 'P')], 67, planner,
                redo_latency=200, in_gap_pct=20, out_stall_pct=30)


# boundary: pictures of 2 x 2 macroblocks at the picture barrier and with closes waiting on the port,
# then pictures of four sizes and several MTUs, each change loaded at a picture start

BOUNDARY_SIZES = {0: (2, 2), 1: (3, 2), 2: (1, 3), 3: (1, 1)}


def boundary_case():
    scenes = {
        # picture_end_resend: intra 1 closes while the one-beat records of 2 and 3 are in the block
        0: {0: 'intra', 1: 'intra', 2: 'bare', 3: 'bare'},
        # picture_end_rerequest: intra 2 closes while the next picture's first record is offered
        1: {0: 'half', 1: 'half', 2: 'intra', 3: 'skip'},
        # picture_end_notice: inter 1 closes, its notice held until the next picture is offered
        2: {0: 'inter', 1: 'inter', 2: 'skip', 3: 'skip'},
        # rerequest_same_address: intra 1 closes, its re-request held likewise
        3: {0: 'inter', 1: 'intra', 2: 'skip', 3: 'skip'},
    }
    for index in (4, 5, 6):
        # inter_close_full_sets: two macroblocks a slice, both sets full at the close
        scenes[index] = {addr: 'half' for addr in range(4)}
    # a close at every macroblock after the first, each transfer held, so that closes wait on the port
    scenes[7] = {0: 'inter', 1: 'inter', 2: 'intra', 3: 'inter'}
    scenes[8] = {0: 'inter', 1: 'intra', 2: 'inter', 3: 'intra'}

    kinds = [(0, 'IDR', 255)] + [(0, 'P')] * 8 + [(1, 'IDR', 128), (0, 'P'), (1, 'P'), (2, 'IDR', 200), (0, 'P'),
                                                   (2, 'P')]
    settings = [{} for _ in kinds]
    settings[2]['hold'] = settings[3]['hold'] = 1
    settings[7]['hold'] = settings[8]['hold'] = 400
    mtus = {9: 700, 10: 512, 11: 900, 12: 600, 13: 512, 14: 1000}
    applies = {11, 14}
    rng = rng_for(83, 'boundary')
    idr_ids = {0: [254], 1: [127], 2: [], 3: []}
    while len(kinds) < 72:
        stream = rng.choice((0, 0, 1, 1, 2, 3))
        # pictures of one macroblock come in runs, so that picture starts follow each other closely
        for _ in range(rng.randint(3, 6) if stream == 3 else 1):
            if rng.random() < 0.12 and idr_ids[stream]:
                kinds.append((stream, 'IDR', idr_ids[stream].pop()))
            else:
                kinds.append((stream, 'P'))
            index = len(kinds) - 1
            mtus[index] = mtus[index - 1] if stream == 3 and kinds[index - 1][0] == 3 else \
                rng.choice((512, 600, 800, 1100))
            settings.append({})
            if rng.random() < 0.3 and index - 1 not in applies:
                applies.add(index)
    pictures = make_pictures(kinds)
    for index, picture in enumerate(pictures):
        settings[index]['width'], settings[index]['height'] = BOUNDARY_SIZES[picture.stream]
        settings[index]['mtu'] = mtus.get(index, 512)
    for index in applies:
        settings[index]['apply'] = (settings[index]['width'], settings[index]['height'], settings[index]['mtu']) != \
            (settings[index - 1]['width'], settings[index - 1]['height'], settings[index - 1]['mtu'])

    def planner(rng, picture_index, addr, picture):
        scene = scenes.get(picture_index, {}).get(addr)
        if scene == 'intra':
            return heavy_intra(rng, cap=3150, qp=30)
        if scene == 'inter':
            return heavy_inter(rng, cap=3150, qp=30)
        if scene == 'half':
            return heavy_inter(rng, cap=1850, qp=30)
        if scene == 'bare':
            return {'kind': I_NXN, 'qp': 30, 'cbp': (0, 0), 'profile': 'light'}
        if scene == 'skip':
            return {'kind': P_SKIP, 'skip': 'pred'}
        roll = rng.random()
        if not picture.p_picture:
            return heavy_intra(rng, cap=rng.randint(1500, 3150)) if roll < 0.5 else light(rng, (I_NXN, I16), 'medium')
        if picture.stream == 3:
            return {'kind': P_SKIP, 'skip': 'pred'} if roll < 0.6 else light(rng, INTER_KINDS + (I_NXN,), 'medium')
        if roll < 0.2:
            return heavy_intra(rng, cap=rng.randint(1200, 3150))
        if roll < 0.6:
            return heavy_inter(rng, cap=rng.randint(1200, 3150))
        if roll < 0.8:
            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'pred', 'off'))}
        return light(rng, INTER_KINDS + (I_NXN,), 'medium')

    return Case('boundary', 2, 2, 512, kinds, 83, planner, redo_latency=40, in_gap_pct=0, out_stall_pct=5,
                settings=settings, extra={'redo_stall_pct': 0, 'barrier_waits': 3, 'late_rerequests': 2})


BOUNDARY_CLOSES = {0: [(1, True)], 1: [(2, True)], 2: [(1, False)], 3: [(1, True)],
                   4: [(2, False)], 5: [(2, False)], 6: [(2, False)],
                   7: [(1, False), (2, True), (3, False)], 8: [(1, True), (2, False), (3, True)]}


CASES = {
    'workload': workload_case,
    'syntax': syntax_case,
    'levels': levels_case,
    'mtu_edges': search_mtu_edges,
    'stale': stale_case,
    'wide': wide_case,
    'narrow': narrow_case,
    'boundary': boundary_case,
}


# checks of what each case must contain

def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def check_case(case, generator, result):
    require(not result.ambiguous, f'{case.name}: macroblocks near the Annex A limit behind a skip run: {result.ambiguous}')
    if case.name != 'levels':
        require(not result.level_err, f'{case.name}: levels beyond the Baseline range')
    for nal in result.nal_units:
        members = sum(1 for attempt in result.trace if attempt.commit and attempt.picture == nal.picture_index
                      and attempt.slice_start == nal.first_mb)
        require(len(nal.payload) <= case.mtu_of(nal.picture_index) or members == 1,
                f'{case.name}: NAL unit of {len(nal.payload)} bytes holds {members} macroblocks')
    stats = result.stats
    counters = result.counters()
    mbs = case.mbs()

    if case.name == 'workload':
        require(mbs >= 512, 'workload too short')
        require(counters['closes'] * 4 >= mbs, 'workload: too few closes')
    if case.name == 'syntax':
        for kind in range(7):
            require(stats[f'kind {kind}'] + stats[f'kind {kind} skipped'] > 0, f'syntax: no macroblock of kind {kind}')
        require(stats['kind 6 skipped'] > 0 and stats['skip coded as P_L0_16x16'] > 0, 'syntax: skip paths')
        for note in ('16x8 above', '16x8 left', '8x16 left', '8x16 right', 'C->D', 'mb_qp_delta wrap',
                     'intra mode equal', 'intra mode unequal', 'close with skip run', 'close after coded'):
            require(stats[note] > 0, f'syntax: nothing reached {note}')
        for line in coverage(result):
            hit, total = line.split(': ')[1].split('/')
            require(hit == total, f'syntax: {line}')
    if case.name == 'levels':
        for length in range(7):
            require(stats[('suffix', length)] > 0, f'levels: suffixLength {length} not reached')
        require(result.level_err, 'levels: no level beyond the range')
    if case.name == 'mtu_edges':
        require(counters['oversize'] == 1, 'mtu_edges: expected one oversize macroblock')
        require(exact_slice(result, 1, 6, case.mtu), 'mtu_edges: no slice ends exactly at the MTU')
        require(long_run_close(result, 1) >= 30, 'mtu_edges: no close inside a long skip run')
    if case.name == 'boundary':
        for index, expected in BOUNDARY_CLOSES.items():
            closes = [(attempt.addr, attempt.intra) for attempt in result.trace
                      if attempt.picture == index and not attempt.commit]
            require(closes == expected, f'boundary: picture {index} closes before {closes}, expected {expected}')
        require(counters['oversize'] == 0 and not result.level_err, 'boundary: counters must be exact after resets')
        changes = sum(case.size(index) != case.size(index - 1) or case.mtu_of(index) != case.mtu_of(index - 1)
                      for index in range(1, len(case.pictures)))
        require(changes >= 16, f'boundary: only {changes} configuration changes')
    if case.name == 'stale':
        require(len(stale_events(case, result)) >= 2, 'stale: too few inter closes with a stale intra two later')
        require(counters['rerequests'] >= 2, 'stale: too few intra closes')


def coverage(result):
    stats = result.stats
    lines = []
    for region, key in (('nC 0-1', 0), ('nC 2-3', 2), ('nC 4-7', 4), ('nC 8+', 8), ('chroma DC', -1)):
        entries = cavlc.COEFF_TOKEN[key]
        hit = sum(1 for ones, total in entries if stats[('token', region, ones, total)])
        lines.append(f'coeff_token {region}: {hit}/{len(entries)}')
    zeros = sum(len(row) for row in cavlc.TOTAL_ZEROS[1:])
    hit = sum(1 for key in stats if isinstance(key, tuple) and key[0] == 'zeros' and not key[1])
    lines.append(f'total_zeros 4x4: {hit}/{zeros}')
    hit = sum(1 for key in stats if isinstance(key, tuple) and key[0] == 'zeros' and key[1])
    lines.append(f'total_zeros chroma DC: {hit}/9')
    runs = sum(len(row) for row in cavlc.RUN_BEFORE[1:])
    hit = sum(1 for key in stats if isinstance(key, tuple) and key[0] == 'run')
    lines.append(f'run_before: {hit}/{runs}')
    return lines


# files of a case

def beat_lines(case, generator):
    lines = []
    for picture_index, picture in enumerate(case.pictures):
        width, height = case.size(picture_index)
        last = width * height - 1
        for addr in range(last + 1):
            for mb in generator.versions_of(picture_index, addr):
                for header, word in macroblock_beats(mb, addr == 0, picture, addr == last):
                    lines.append(f'{picture_index:04x} {addr:04x} {mb.pattern:02x} {header:x} {word:064x}')
    return lines


def write_case(case, generator, result, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    counters = result.counters()
    config = [
        ('width', case.width), ('height', case.height), ('mtu', case.mtu),
        ('pictures', len(case.pictures)), ('mbs', case.mbs()),
        ('redo_latency', case.redo_latency), ('in_gap_pct', case.in_gap_pct),
        ('out_stall_pct', case.out_stall_pct), ('seed', case.seed),
    ] + list(counters.items()) + list(case.extra.items())
    for index, settings in enumerate(case.settings):
        width, height = case.size(index)
        own = {'width': width, 'height': height, 'mtu': case.mtu_of(index)}
        defaults = {'width': case.width, 'height': case.height, 'mtu': case.mtu}
        config += [(f'{key}.{index}', value) for key, value in own.items() if value != defaults[key]]
        config += [(f'{key}.{index}', int(settings[key])) for key in ('apply', 'hold') if settings.get(key)]
    files = {
        'config.txt': [f'{key} {value}' for key, value in config],
        'beats.hex': beat_lines(case, generator),
        'nal.hex': nal_lines(result),
        'redo.hex': redo_lines(result),
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(''.join(line + '\n' for line in lines))
    return {name: len(lines) for name, lines in files.items()}


def main():
    parser = argparse.ArgumentParser(description='Generate the test vectors under tests/cases.')
    parser.add_argument('names', nargs='*', help='cases to generate (default: all)')
    parser.add_argument('--out', default=os.path.join(REPOSITORY, 'tests', 'cases'))
    parser.add_argument('--coverage', action='store_true', help='print CAVLC table coverage of each case')
    args = parser.parse_args()

    for name in args.names or CASES:
        began = time.time()
        case = CASES[name]()
        generator, result = case.run()
        check_case(case, generator, result)
        counts = write_case(case, generator, result, args.out)
        counters = result.counters()
        payload = sum(len(nal.payload) for nal in result.nal_units)
        emulation = sum(nal.emulation for nal in result.nal_units)
        sizes = sorted({case.size(index) for index in range(len(case.pictures))})
        print(f'{name}: {", ".join(f"{w}x{h}" for w, h in sizes)}, {result.committed} macroblocks, '
              f'{counts["beats.hex"]} beats, {counts["nal.hex"]} output beats, {payload} NAL bytes '
              f'({emulation} prevention), {counters["slices"]} slices, {counters["closes"]} closes, '
              f'{counters["rerequests"]} re-requests, oversize {counters["oversize"]}, '
              f'level_err {counters["level_err"]}, {time.time() - began:.1f} s')
        if args.coverage:
            for line in coverage(result):
                print('    ' + line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
