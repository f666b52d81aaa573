from dataclasses import dataclass, field

I_NXN, I16, P16X16, P16X8, P8X16, P8X8, P_SKIP = range(7)
KIND_NAMES = ['I_NxN', 'Intra16x16', 'P_L0_16x16', 'P_L0_L0_16x8', 'P_L0_L0_8x16', 'P_8x8', 'P_Skip']
PARTITIONS = {P16X16: 1, P16X8: 2, P8X16: 2, P8X8: 4, P_SKIP: 1}

# block places, as the loc field of a bank set
CB_AC, CR_AC, CB_DC, CR_DC, I16_DC = 16, 20, 24, 25, 26
EVERY_PATTERN = 0x10


def is_intra(kind):
    return kind in (I_NXN, I16)


@dataclass
class PictureFields:
    stream: int = 0
    frame_num: int = 0
    poc_lsb: int = 0
    idr: bool = False
    p_picture: bool = False
    idr_pic_id: int = 0


@dataclass
class Macroblock:
    addr: int
    kind: int
    qp: int
    cbp_luma: int = 0
    cbp_chroma: int = 0
    i16_mode: int = 0
    chroma_mode: int = 0
    intra_modes: list = field(default_factory=lambda: [0] * 16)
    mvs: list = field(default_factory=lambda: [(0, 0)] * 4)
    blocks: dict = field(default_factory=dict)
    pattern: int = EVERY_PATTERN


def block_places(kind, cbp_luma, cbp_chroma):
    places = []
    if kind == P_SKIP:
        return places
    if kind == I16:
        places.append(I16_DC)
    for b8 in range(4):
        if cbp_luma >> b8 & 1:
            places.extend(range(4 * b8, 4 * b8 + 4))
    if cbp_chroma:
        places += [CB_DC, CR_DC]
    if cbp_chroma == 2:
        places += list(range(CB_AC, CB_AC + 4)) + list(range(CR_AC, CR_AC + 4))
    return places


def coded_slots(kind, place):
    if place in (CB_DC, CR_DC):
        return range(0, 4), 4
    if place == I16_DC:
        return range(0, 16), 16
    if place >= CB_AC or kind == I16:
        return range(1, 16), 15
    return range(0, 16), 16


def pack_header(mb, pic_start, picture, slice_mb=0, pic_end=False):
    word = mb.addr & 0xFFFF
    word |= (slice_mb & 0xFFFF) << 16
    word |= mb.kind << 32
    word |= int(pic_start) << 35
    word |= int(pic_end) << 74
    word |= mb.qp << 36
    if mb.kind != P_SKIP:
        word |= (mb.cbp_luma | mb.cbp_chroma << 4) << 42
    if is_intra(mb.kind):
        word |= mb.i16_mode << 48
        word |= mb.chroma_mode << 50
    if pic_start:
        word |= picture.stream << 52
        word |= picture.frame_num << 56
        word |= picture.poc_lsb << 64
        word |= int(picture.idr) << 72
        word |= int(picture.p_picture) << 73
        word |= picture.idr_pic_id << 80
    if mb.kind == I_NXN:
        for index, mode in enumerate(mb.intra_modes):
            word |= mode << (128 + 4 * index)
    elif not is_intra(mb.kind):
        for index in range(PARTITIONS[mb.kind]):
            mvx, mvy = mb.mvs[index]
            word |= ((mvx & 0xFFFF) | (mvy & 0xFFFF) << 16) << (128 + 32 * index)
    return word


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_header(word):
    kind = word >> 32 & 7
    mb = Macroblock(addr=word & 0xFFFF, kind=kind, qp=word >> 36 & 63)
    cbp = word >> 42 & 63
    if kind != P_SKIP:
        mb.cbp_luma = cbp & 15
        mb.cbp_chroma = cbp >> 4
    mb.i16_mode = word >> 48 & 3
    mb.chroma_mode = word >> 50 & 3
    pic_start = bool(word >> 35 & 1)
    picture = PictureFields(stream=word >> 52 & 15, frame_num=word >> 56 & 255,
                            poc_lsb=word >> 64 & 255, idr=bool(word >> 72 & 1),
                            p_picture=bool(word >> 73 & 1), idr_pic_id=word >> 80 & 255)
    if kind == I_NXN:
        mb.intra_modes = [word >> (128 + 4 * index) & 15 for index in range(16)]
    elif not is_intra(kind):
        mvs = []
        for index in range(4):
            vector = word >> (128 + 32 * index)
            mvs.append((signed16(vector & 0xFFFF), signed16(vector >> 16 & 0xFFFF)))
        mb.mvs = mvs
    return mb, pic_start, picture, word >> 16 & 0xFFFF


def pack_block(levels):
    word = 0
    for slot, level in enumerate(levels):
        word |= (level & 0xFFFF) << (16 * slot)
    return word


def unpack_block(word):
    return [signed16(word >> (16 * slot) & 0xFFFF) for slot in range(16)]


def macroblock_beats(mb, pic_start, picture, pic_end=False):
    beats = [(1, pack_header(mb, pic_start, picture, pic_end=pic_end))]
    for place in block_places(mb.kind, mb.cbp_luma, mb.cbp_chroma):
        beats.append((0, pack_block(mb.blocks[place])))
    return beats
