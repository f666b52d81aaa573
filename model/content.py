import hashlib
import math
import random

from bits import ue_length
from cavlc import code_length, LEVEL_LIMIT
from header import (BLOCK_X, BLOCK_Y, available_neighbours, pattern, predicted_intra_mode,
                    predicted_skip_motion, code_macroblock)
from records import (I_NXN, I16, P_SKIP, PARTITIONS, EVERY_PATTERN, CB_AC, Macroblock, PictureFields,
                     is_intra, block_places, coded_slots)

MVX_RANGE = (-8192, 8191)
MVY_RANGE = (-2048, 2047)
SAFE_CAP = 3100


def rng_for(*key):
    digest = hashlib.sha256(':'.join(str(part) for part in key).encode()).digest()
    return random.Random(int.from_bytes(digest[:8], 'little'))


def make_pictures(kinds):
    # an entry is (stream, kind) or (stream, 'IDR', idr_pic_id)
    pictures = []
    counters = {}
    for stream, kind, *given in kinds:
        if stream not in counters or kind == 'IDR':
            idr_count = counters[stream][2] + 1 if stream in counters else 0
            counters[stream] = [0, 0, idr_count]
            pictures.append(PictureFields(stream=stream, frame_num=0, poc_lsb=0, idr=True,
                                          p_picture=False, idr_pic_id=given[0] if given else idr_count & 255))
            continue
        state = counters[stream]
        state[0] = (state[0] + 1) & 255
        state[1] = (state[1] + 2) & 255
        pictures.append(PictureFields(stream=stream, frame_num=state[0], poc_lsb=state[1], idr=False,
                                      p_picture=kind == 'P', idr_pic_id=0))
    return pictures


def legal_intra4x4_modes(neighbours, block):
    x, y = BLOCK_X[block], BLOCK_Y[block]
    left = x > 0 or neighbours['A'] is not None
    top = y > 0 or neighbours['B'] is not None
    if x > 0 and y > 0:
        corner = True
    elif x > 0:
        corner = neighbours['B'] is not None
    elif y > 0:
        corner = neighbours['A'] is not None
    else:
        corner = neighbours['D'] is not None
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if top and left and corner:
        modes += [4, 5, 6]
    return sorted(modes)


def legal_whole_modes(neighbours, chroma):
    left = neighbours['A'] is not None
    top = neighbours['B'] is not None
    corner = neighbours['D'] is not None
    if chroma:
        modes = [0] + [1] * left + [2] * top
    else:
        modes = [2] + [0] * top + [1] * left
    if left and top and corner:
        modes.append(3)
    return sorted(modes)


def clamp(value, limits):
    return max(limits[0], min(limits[1], value))


# level profiles

def random_magnitude(rng, largest):
    return max(1, int(math.exp(rng.uniform(0, math.log(largest)))))


def fill_block(rng, profile, slots, max_coeff):
    levels = [0] * 16
    positions = list(slots)
    if profile == 'zero':
        return levels
    if profile == 'ep':
        # three trailing ones keep suffixLength at 0 for the first level, and each level then
        # sits exactly on an escape boundary, so its 12-bit suffix is all zeros
        ladder = [16, 31, 61, 121, 241, 481, 481]
        count = min(len(ladder), max_coeff - 3)
        for index in range(count):
            levels[positions[count - 1 - index]] = ladder[index]
        for index in range(3):
            levels[positions[count + index]] = rng.choice((1, -1))
        return levels
    if profile in ('any', 'many'):
        count = rng.randint(0 if profile == 'any' else min(8, max_coeff), max_coeff)
        tail = rng.randint(0, 4)
        if rng.random() < 0.5:
            offset = rng.randint(0, max_coeff - count)
            chosen = positions[offset:offset + count]
        else:
            chosen = sorted(rng.sample(positions, count))
        for index, position in enumerate(chosen):
            if index >= count - tail or rng.random() < 0.4:
                magnitude = 1
            else:
                magnitude = random_magnitude(rng, 40)
            levels[position] = magnitude if rng.random() < 0.5 else -magnitude
        return levels
    if profile == 'heavy':
        count = rng.randint(max(1, max_coeff // 2), max_coeff)
        largest = 600
    elif profile == 'medium':
        count = rng.randint(1, max(1, max_coeff // 2))
        largest = 24
    else:
        count = rng.choice((0, 1, 1, 2, 2, 3, 4))
        largest = 3
    for position in rng.sample(positions, min(count, len(positions))):
        magnitude = random_magnitude(rng, largest) if profile != 'light' or rng.random() < 0.3 else 1
        levels[position] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


class Generator:
    def __init__(self, seed, width, height, pictures, planner, sizes=None):
        self.seed = seed
        self.width = width
        self.height = height
        self.pictures = pictures
        self.planner = planner
        self.sizes = sizes or [(width, height)] * len(pictures)
        self.plans = {}
        self.versions = {}

    def width_of(self, picture_index):
        return self.sizes[picture_index][0]

    # plans hold what does not depend on the pattern

    def plan(self, picture_index, addr):
        first = addr
        while first > 0 and (picture_index, first - 1) not in self.plans:
            first -= 1
        for index in range(first, addr + 1):
            if (picture_index, index) not in self.plans:
                self.plans[(picture_index, index)] = self.make_plan(picture_index, index)
        return self.plans[(picture_index, addr)]

    def make_plan(self, picture_index, addr):
        rng = rng_for(self.seed, 'plan', picture_index, addr)
        plan = {'qp': 26, 'profile': 'light', 'mode_match': 0.4, 'skip': 'pred', 'junk': False}
        plan.update(self.planner(rng, picture_index, addr, self.pictures[picture_index]))
        kind = plan['kind']
        picture = self.pictures[picture_index]
        if not picture.p_picture and not is_intra(kind):
            raise ValueError(f'inter macroblock {addr} in I picture {picture_index}')
        if 'cbp' not in plan:
            if plan['profile'] in ('heavy', 'ep'):
                plan['cbp'] = (15, 2)
            elif kind == I16:
                plan['cbp'] = (rng.choice((0, 15)), rng.randint(0, 2))
            else:
                plan['cbp'] = (rng.randint(0, 15), rng.randint(0, 2))
        if kind == I16 and plan['cbp'][0] not in (0, 15):
            plan['cbp'] = (15, plan['cbp'][1])
        if kind == P_SKIP:
            plan['cbp'] = (0, 0)
        sends_delta = kind == I16 or kind != P_SKIP and any(plan['cbp'])
        if not sends_delta and addr > 0:
            plan['qp'] = self.plans[(picture_index, addr - 1)]['qp']
        if kind not in (I_NXN, I16, P_SKIP) and 'mvs' not in plan:
            plan['mvs'] = self.motion_field(rng, picture_index, addr, PARTITIONS[kind], plan)
        return plan

    def motion_field(self, rng, picture_index, addr, count, plan):
        base = rng_for(self.seed, 'motion', picture_index)
        base_x, base_y = base.randint(-64, 64), base.randint(-32, 32)
        spread = plan.get('spread', 8)
        vectors = []
        for _ in range(count):
            if rng.random() < plan.get('wild', 0.0):
                vectors.append((rng.randint(*MVX_RANGE), rng.randint(*MVY_RANGE)))
            else:
                vectors.append((clamp(base_x + rng.randint(-spread, spread), MVX_RANGE),
                                clamp(base_y + rng.randint(-spread, spread), MVY_RANGE)))
        return vectors

    # interface of the slice loop

    def is_intra(self, picture_index, addr):
        return is_intra(self.plan(picture_index, addr)['kind'])

    def prepare(self, picture_index, addr, ctx, slice_starts):
        plan = self.plan(picture_index, addr)
        if not is_intra(plan['kind']):
            if (picture_index, addr, EVERY_PATTERN) not in self.versions:
                self.versions[(picture_index, addr, EVERY_PATTERN)] = self.make_inter(
                    picture_index, addr, plan, ctx, slice_starts[-1])
            return
        groups = {}
        for start in slice_starts:
            groups.setdefault(pattern(addr, self.width_of(picture_index), start), []).append(start)
        for version_pattern, starts in groups.items():
            if (picture_index, addr, version_pattern) not in self.versions:
                self.versions[(picture_index, addr, version_pattern)] = self.make_intra(
                    picture_index, addr, version_pattern, plan, ctx, starts)

    def version(self, picture_index, addr, version_pattern):
        return self.versions[(picture_index, addr, version_pattern)]

    def versions_of(self, picture_index, addr):
        return [mb for (index, where, _), mb in sorted(self.versions.items())
                if index == picture_index and where == addr]

    # version construction

    def new_macroblock(self, addr, plan):
        cbp_luma, cbp_chroma = plan['cbp']
        return Macroblock(addr=addr, kind=plan['kind'], qp=plan['qp'], cbp_luma=cbp_luma, cbp_chroma=cbp_chroma)

    def make_intra(self, picture_index, addr, version_pattern, plan, ctx, starts):
        rng = rng_for(self.seed, picture_index, addr, version_pattern)
        mb = self.new_macroblock(addr, plan)
        mb.pattern = version_pattern
        neighbours = available_neighbours(addr, self.width_of(picture_index), starts[0])

        if mb.kind == I_NXN:
            modes = [0] * 16
            for block in range(16):
                legal = legal_intra4x4_modes(neighbours, block)
                predicted = predicted_intra_mode(ctx, neighbours, modes, block)
                if predicted in legal and rng.random() < plan['mode_match']:
                    modes[block] = predicted
                else:
                    modes[block] = rng.choice(legal)
            mb.intra_modes = modes
        else:
            mb.i16_mode = rng.choice(legal_whole_modes(neighbours, False))
        mb.chroma_mode = rng.choice(legal_whole_modes(neighbours, True))

        self.fill_levels(rng, mb, plan)
        self.fit(rng, mb, plan, picture_index, addr, ctx, starts)
        return mb

    def make_inter(self, picture_index, addr, plan, ctx, start):
        rng = rng_for(self.seed, picture_index, addr, EVERY_PATTERN)
        mb = self.new_macroblock(addr, plan)
        if mb.kind == P_SKIP:
            neighbours = available_neighbours(addr, self.width_of(picture_index), start)
            predicted = predicted_skip_motion(ctx, neighbours)
            if plan['skip'] == 'pred':
                vector = predicted
            elif plan['skip'] == 'zero':
                vector = (0, 0)
            else:
                vector = (clamp(predicted[0] + rng.choice((-4, 4)), MVX_RANGE), predicted[1])
            mb.mvs = [vector, (0, 0), (0, 0), (0, 0)]
            return mb
        mb.mvs = list(plan['mvs']) + [(0, 0)] * (4 - len(plan['mvs']))
        self.fill_levels(rng, mb, plan)
        # an inter macroblock is re-coded as the first of a new slice after a close
        self.fit(rng, mb, plan, picture_index, addr, ctx, sorted({start, addr}))
        return mb

    def fill_levels(self, rng, mb, plan):
        explicit = plan.get('blocks', {})
        profiles = plan.get('block_profiles', {})
        for place in block_places(mb.kind, mb.cbp_luma, mb.cbp_chroma):
            slots, max_coeff = coded_slots(mb.kind, place)
            if place in explicit:
                levels = list(explicit[place])
            else:
                profile = profiles.get(place, plan['profile'])
                if profile == 'mixed':
                    profile = rng.choice(('light', 'medium', 'any', 'any', 'any', 'heavy', 'zero', 'ep'))
                elif profile == 'checker':
                    # dense blocks between sparse ones, for every coeff_token row at a small nC
                    if place < 16:
                        odd = (BLOCK_X[place] + BLOCK_Y[place]) % 2
                    else:
                        odd = (place + (place - CB_AC) // 2) % 2
                    profile = 'many' if odd else 'light'
                levels = fill_block(rng, profile, slots, max_coeff)
            if plan['junk']:
                for slot in range(16):
                    if slot not in slots:
                        levels[slot] = rng.randint(-LEVEL_LIMIT, LEVEL_LIMIT)
            mb.blocks[place] = levels

    def fit(self, rng, mb, plan, picture_index, addr, ctx, starts):
        # scale the levels until macroblock_layer() and any mb_skip_run ahead land just under the cap
        p_slice = self.pictures[picture_index].p_picture
        cap = plan.get('cap', SAFE_CAP)
        grow = 'cap' in plan
        fixed = set(plan.get('blocks', {}))
        fixed |= {place for place, profile in plan.get('block_profiles', {}).items() if profile == 'ep'}
        extra = 0
        layout = {}
        # the earliest start leaves the longest skip run ahead, and a start at addr the smallest mb_qp_delta
        for start in sorted({min(starts)} | ({addr} & set(starts))):
            prev_qp = ctx.infos[addr - 1].qp if start < addr else mb.qp
            coded = code_macroblock(ctx, addr, mb, start, p_slice, prev_qp)
            ahead = 0
            if p_slice:
                pending = 0
                while addr - 1 - pending >= start and ctx.infos[addr - 1 - pending].skipped:
                    pending += 1
                ahead = ue_length(pending)
            blocks = 0
            for place, nc, block in coded.blocks:
                if place in fixed:
                    continue
                layout[place] = nc
                blocks += len(block.bits)
            extra = max(extra, len(coded.layer) + ahead - blocks)
        if not layout:
            return

        base = {place: list(mb.blocks[place]) for place in layout}
        slots = {place: list(coded_slots(mb.kind, place)[0]) for place in layout}
        limits = {place: coded_slots(mb.kind, place)[1] for place in layout}

        def block_bits(place):
            return code_length([mb.blocks[place][slot] for slot in slots[place]], limits[place], layout[place])

        def scale(factor):
            for place in layout:
                for slot in slots[place]:
                    value = base[place][slot]
                    if value:
                        magnitude = max(1, min(LEVEL_LIMIT, round(abs(value) * factor)))
                        mb.blocks[place][slot] = magnitude if value > 0 else -magnitude
            return extra + sum(block_bits(place) for place in layout)

        low, high = 0.0, 64.0 if grow else 1.0
        if scale(high) <= cap:
            return
        for _ in range(14):
            middle = (low + high) / 2
            if scale(middle) <= cap:
                low = middle
            else:
                high = middle
        bits = {place: 0 for place in layout}
        scale(low)
        for place in layout:
            bits[place] = block_bits(place)
        total = extra + sum(bits.values())

        if not grow:
            return

        # fine steps up to the cap, one level at a time
        candidates = [(place, slot) for place in layout for slot in slots[place] if mb.blocks[place][slot]]
        tolerance = plan.get('tolerance', 12)
        for _ in range(400):
            if total >= cap - tolerance or not candidates:
                break
            place, slot = rng.choice(candidates)
            value = mb.blocks[place][slot]
            if abs(value) >= LEVEL_LIMIT:
                continue
            mb.blocks[place][slot] = value + (1 if value > 0 else -1)
            new_bits = block_bits(place)
            if total - bits[place] + new_bits <= cap:
                total += new_bits - bits[place]
                bits[place] = new_bits
            else:
                mb.blocks[place][slot] = value
