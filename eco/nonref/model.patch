diff -ruN a/model/conformance.py b/model/conformance.py
--- a/model/conformance.py
+++ b/model/conformance.py
@@ -151,10 +151,10 @@
     luma_width, luma_height = 16 * width, 16 * height
     frame_bytes = luma_width * luma_height * 3 // 2
     checked = 0
-    for frame_index, picture_infos in infos:
-        if frame_index == 0 or picture_infos is None:
+    for frame_index, reference_index, picture_infos in infos:
+        if reference_index is None or picture_infos is None:
             continue
-        reference = Plane(frames[(frame_index - 1) * frame_bytes:][:luma_width * luma_height], luma_width, luma_height)
+        reference = Plane(frames[reference_index * frame_bytes:][:luma_width * luma_height], luma_width, luma_height)
         decoded = frames[frame_index * frame_bytes:][:luma_width * luma_height]
         for addr, info in enumerate(picture_infos):
             if info.intra or any(info.tc[:16]):
@@ -242,19 +242,24 @@
         if motion:
             with open(yuv, 'rb') as handle:
                 frames = handle.read()
+            # a non-reference picture is never predicted from
             infos = []
+            reference_index = None
             for frame_index, picture_index in enumerate(pictures):
                 if picture_index not in result.p_pictures:
-                    infos.append((frame_index, None))
+                    infos.append((frame_index, reference_index, None))
                 else:
-                    infos.append((frame_index, [result.macroblocks[(picture_index, addr)]
-                                                for addr in range(width * height)]))
+                    infos.append((frame_index, reference_index, [result.macroblocks[(picture_index, addr)]
+                                                                 for addr in range(width * height)]))
+                if picture_index not in result.non_reference:
+                    reference_index = frame_index
             checked, problem = motion_check(frames, infos, width, height)
             if problem:
                 failures.append(f'stream {stream}: {problem}')
                 continue
-        summary.append(f'stream {stream}: {len(pictures)} frames, {len(entries)} NAL units, '
-                       f'{checked} inter macroblocks predicted exactly')
+        non_reference = sum(1 for index in pictures if index in result.non_reference)
+        summary.append(f'stream {stream}: {len(pictures)} frames ({non_reference} non-reference), '
+                       f'{len(entries)} NAL units, {checked} inter macroblocks predicted exactly')
     return failures, summary
 
 
diff -ruN a/model/content.py b/model/content.py
--- a/model/content.py
+++ b/model/content.py
@@ -7,7 +7,7 @@
 from header import (BLOCK_X, BLOCK_Y, available_neighbours, pattern, predicted_intra_mode,
                     predicted_skip_motion, code_macroblock)
 from records import (I_NXN, I16, P_SKIP, PARTITIONS, EVERY_PATTERN, CB_AC, Macroblock, PictureFields,
-                     is_intra, block_places, coded_slots)
+                     is_intra, non_reference, block_places, coded_slots)
 
 MVX_RANGE = (-8192, 8191)
 MVY_RANGE = (-2048, 2047)
@@ -20,21 +20,27 @@
 
 
 def make_pictures(kinds):
-    # an entry is (stream, kind) or (stream, 'IDR', idr_pic_id)
+    # an entry is (stream, kind) or (stream, 'IDR', idr_pic_id); a kind in lower case sets non_ref
     pictures = []
     counters = {}
     for stream, kind, *given in kinds:
+        non_ref = kind.islower()
+        kind = kind.upper()
         if stream not in counters or kind == 'IDR':
             idr_count = counters[stream][2] + 1 if stream in counters else 0
             counters[stream] = [0, 0, idr_count]
             pictures.append(PictureFields(stream=stream, frame_num=0, poc_lsb=0, idr=True,
-                                          p_picture=False, idr_pic_id=given[0] if given else idr_count & 255))
+                                          p_picture=False, idr_pic_id=given[0] if given else idr_count & 255,
+                                          non_ref=non_ref))
             continue
+        # a non-reference picture takes PrevRefFrameNum + 1 and leaves it, clause 7.4.3
         state = counters[stream]
-        state[0] = (state[0] + 1) & 255
-        state[1] = (state[1] + 2) & 255
-        pictures.append(PictureFields(stream=stream, frame_num=state[0], poc_lsb=state[1], idr=False,
-                                      p_picture=kind == 'P', idr_pic_id=0))
+        picture = PictureFields(stream=stream, frame_num=(state[0] + 1) & 255, poc_lsb=(state[1] + 2) & 255,
+                                idr=False, p_picture=kind == 'P', idr_pic_id=0, non_ref=non_ref)
+        if not non_reference(picture):
+            state[0] = picture.frame_num
+        state[1] = picture.poc_lsb
+        pictures.append(picture)
     return pictures
 
 
@@ -129,7 +135,7 @@
 
 
 class Generator:
-    def __init__(self, seed, width, height, pictures, planner, sizes=None):
+    def __init__(self, seed, width, height, pictures, planner, sizes=None, sources=None):
         self.seed = seed
         self.width = width
         self.height = height
@@ -138,6 +144,11 @@
         self.sizes = sizes or [(width, height)] * len(pictures)
         self.plans = {}
         self.versions = {}
+        # a picture listed here takes the content of another, for two codings of the same macroblocks
+        self.sources = sources or {}
+
+    def source_of(self, picture_index):
+        return self.sources.get(picture_index, picture_index)
 
     def width_of(self, picture_index):
         return self.sizes[picture_index][0]
@@ -154,9 +165,9 @@
         return self.plans[(picture_index, addr)]
 
     def make_plan(self, picture_index, addr):
-        rng = rng_for(self.seed, 'plan', picture_index, addr)
+        rng = rng_for(self.seed, 'plan', self.source_of(picture_index), addr)
         plan = {'qp': 26, 'profile': 'light', 'mode_match': 0.4, 'skip': 'pred', 'junk': False}
-        plan.update(self.planner(rng, picture_index, addr, self.pictures[picture_index]))
+        plan.update(self.planner(rng, self.source_of(picture_index), addr, self.pictures[picture_index]))
         kind = plan['kind']
         picture = self.pictures[picture_index]
         if not picture.p_picture and not is_intra(kind):
@@ -180,7 +191,7 @@
         return plan
 
     def motion_field(self, rng, picture_index, addr, count, plan):
-        base = rng_for(self.seed, 'motion', picture_index)
+        base = rng_for(self.seed, 'motion', self.source_of(picture_index))
         base_x, base_y = base.randint(-64, 64), base.randint(-32, 32)
         spread = plan.get('spread', 8)
         vectors = []
@@ -226,7 +237,7 @@
         return Macroblock(addr=addr, kind=plan['kind'], qp=plan['qp'], cbp_luma=cbp_luma, cbp_chroma=cbp_chroma)
 
     def make_intra(self, picture_index, addr, version_pattern, plan, ctx, starts):
-        rng = rng_for(self.seed, picture_index, addr, version_pattern)
+        rng = rng_for(self.seed, self.source_of(picture_index), addr, version_pattern)
         mb = self.new_macroblock(addr, plan)
         mb.pattern = version_pattern
         neighbours = available_neighbours(addr, self.width_of(picture_index), starts[0])
@@ -250,7 +261,7 @@
         return mb
 
     def make_inter(self, picture_index, addr, plan, ctx, start):
-        rng = rng_for(self.seed, picture_index, addr, EVERY_PATTERN)
+        rng = rng_for(self.seed, self.source_of(picture_index), addr, EVERY_PATTERN)
         mb = self.new_macroblock(addr, plan)
         if mb.kind == P_SKIP:
             neighbours = available_neighbours(addr, self.width_of(picture_index), start)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import collections
 import os
 import sys
 import time
@@ -18,7 +19,7 @@
 class Case:
     # settings: per picture, width, height and mtu that differ from the case's, apply and hold (testbench)
     def __init__(self, name, width, height, mtu, kinds, seed, planner, redo_latency, in_gap_pct, out_stall_pct,
-                 settings=None, extra=None):
+                 settings=None, extra=None, sources=None):
         self.name = name
         self.width = width
         self.height = height
@@ -31,6 +32,7 @@
         self.out_stall_pct = out_stall_pct
         self.settings = settings or [{} for _ in self.pictures]
         self.extra = extra or {}
+        self.sources = sources or {}
 
     def size(self, index):
         return self.settings[index].get('width', self.width), self.settings[index].get('height', self.height)
@@ -43,7 +45,7 @@
 
     def run(self, only=None):
         generator = Generator(self.seed, self.width, self.height, self.pictures, self.planner,
-                              [self.size(index) for index in range(len(self.pictures))])
+                              [self.size(index) for index in range(len(self.pictures))], self.sources)
         result = Result()
         for index, picture in enumerate(self.pictures):
             if only is None or index in only:
@@ -490,6 +492,100 @@
                    7: [(1, False), (2, True), (3, False)], 8: [(1, True), (2, False), (3, True)]}
 
 
+# nonref: non-reference P pictures, one slice ending exactly at the MTU that a reference picture
+# with the same content closes earlier, and non_ref set in an I and an IDR picture, where it is ignored.
+# Pictures 11 to 14 hold the edges of the slice-size rule with the shorter header: P(6) at MTU 513 and
+# one above it, and a reference and a non-reference coding of the same macroblocks at MTU 515 whose
+# slice ends on a word in the reference one, so that the bit less leaves it one word shorter.
+
+NONREF_CAPS = {1: 2819, 11: 2871, 12: 2339, 13: 2635}
+NONREF_MTUS = {11: 513, 12: 513, 13: 515, 14: 515}
+
+
+def nonref_case(caps=None, twin=()):
+    caps = {**NONREF_CAPS, **(caps or {})}
+
+    def planner(rng, picture_index, addr, picture):
+        if picture_index in caps and addr < 8:
+            zero = [(0, 0)] * 4
+            if addr < 3 and picture_index == 1:
+                return {'kind': P16X16, 'qp': 28, 'profile': 'light', 'mvs': zero, 'cbp': (1, 0),
+                        'block_profiles': {0: 'ep'}}
+            if addr == 5 and picture_index == 12:
+                # keeps macroblock 6 under the Annex A limit
+                return {'kind': P16X16, 'qp': 28, 'profile': 'heavy', 'cap': 1000, 'mvs': zero}
+            if addr < 6:
+                return {'kind': P16X16, 'qp': 28, 'profile': 'light', 'mvs': zero}
+            if addr == 6:
+                return {'kind': P16X16, 'qp': 28, 'profile': 'heavy', 'cap': caps[picture_index], 'tolerance': 0,
+                        'mvs': zero}
+            return {'kind': I16, 'qp': 28, 'profile': 'heavy', 'cap': 3100}
+        roll = rng.random()
+        if not picture.p_picture:
+            return heavy_intra(rng) if roll < 0.15 else light(rng, (I_NXN, I16), profile='medium')
+        if roll < 0.15:
+            return heavy_intra(rng, cap=rng.randint(1200, 3150))
+        if roll < 0.3:
+            return heavy_inter(rng, cap=rng.randint(1200, 3150))
+        if roll < 0.55:
+            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'pred', 'off'))}
+        return light(rng, INTER_KINDS + (I_NXN,), profile='medium')
+
+    kinds = [(0, 'I'), (0, 'p'), (0, 'P'), (0, 'p'), (0, 'p'), (0, 'i'), (0, 'p'),
+             (1, 'i'), (1, 'p'), (1, 'P'), (1, 'p'), (1, 'p'), (1, 'p'), (1, 'P'), (1, 'p')]
+    # a twin codes the listed pictures as reference pictures, one bit longer in every slice header
+    kinds = [(stream, kind.upper() if index in twin else kind) for index, (stream, kind) in enumerate(kinds)]
+    settings = [{'mtu': NONREF_MTUS[index]} if index in NONREF_MTUS else {} for index in range(len(kinds))]
+    case = Case('nonref', 8, 6, 512, kinds, 97, planner, redo_latency=90, in_gap_pct=5, out_stall_pct=10,
+                settings=settings, sources={14: 13})
+    case.caps = caps
+    return case
+
+
+def attempts_at(result, picture_index, addr):
+    return [attempt for attempt in result.trace if attempt.picture == picture_index and attempt.addr == addr]
+
+
+def twin_closes(picture_index, caps):
+    _, result = nonref_case(caps, twin=(picture_index,)).run(only=[picture_index])
+    return not attempts_at(result, picture_index, 6)[0].commit
+
+
+def nonref_edge(result, picture_index, caps):
+    mtu = NONREF_MTUS.get(picture_index, 512)
+    if picture_index in (1, 11):
+        return exact_slice(result, picture_index, 6, mtu) and twin_closes(picture_index, caps)
+    first = attempts_at(result, picture_index, 6)[0]
+    if picture_index == 12:
+        return not first.first and first.size == mtu + 1 and not first.commit
+    twin = attempts_at(result, 14, 6)[0]
+    return (first.commit and first.bits % 64 == 0 and twin.bits == first.bits - 1 and twin.words == first.words - 1
+            and not twin.commit)
+
+
+def search_nonref():
+    case = nonref_case()
+    _, result = case.run(only=[1, 11, 12, 13, 14])
+    missing = [index for index in NONREF_CAPS if not nonref_edge(result, index, NONREF_CAPS)]
+    if not missing:
+        return case
+    caps = dict(NONREF_CAPS)
+    for index in missing:
+        only = [index, 14] if index == 13 else [index]
+        _, result = nonref_case({index: 64}).run(only=only)
+        goal = 8 * (NONREF_MTUS.get(index, 512) - size_before(result, index, 6)) if index != 13 else \
+            4096 - next(a.bits for a in attempts_at(result, index, 5) if a.commit)
+        for cap in outward(goal, 150):
+            _, result = nonref_case({index: cap}).run(only=only)
+            if nonref_edge(result, index, {index: cap}):
+                caps[index] = cap
+                break
+        else:
+            raise RuntimeError(f'nonref: no content found for the slice-size edge of picture {index}')
+    print(f'nonref: content found with caps {caps}, faster if NONREF_CAPS holds them', file=sys.stderr)
+    return nonref_case(caps)
+
+
 CASES = {
     'workload': workload_case,
     'syntax': syntax_case,
@@ -499,6 +595,7 @@
     'wide': wide_case,
     'narrow': narrow_case,
     'boundary': boundary_case,
+    'nonref': search_nonref,
 }
 
 
@@ -552,6 +649,20 @@
         changes = sum(case.size(index) != case.size(index - 1) or case.mtu_of(index) != case.mtu_of(index - 1)
                       for index in range(1, len(case.pictures)))
         require(changes >= 16, f'boundary: only {changes} configuration changes')
+    if case.name == 'nonref':
+        for index in NONREF_CAPS:
+            require(nonref_edge(result, index, case.caps), f'nonref: picture {index} lacks its slice-size edge')
+        headers = collections.defaultdict(set)
+        for nal in result.nal_units:
+            headers[nal.picture_index].add(nal.payload[0])
+        for index, picture in enumerate(case.pictures):
+            want = 0x65 if picture.idr else 0x01 if picture.non_ref and picture.p_picture else 0x61
+            require(headers[index] == {want}, f'nonref: picture {index} has header bytes {sorted(headers[index])}')
+        require(any(picture.non_ref and not picture.p_picture and not picture.idr for picture in case.pictures)
+                and any(picture.non_ref and picture.idr for picture in case.pictures),
+                'nonref: non_ref must also be set in an I and an IDR picture')
+        closes = sum(1 for attempt in result.trace if not attempt.commit and attempt.picture in result.non_reference)
+        require(closes >= 20, f'nonref: only {closes} closes in non-reference pictures')
     if case.name == 'stale':
         require(len(stale_events(case, result)) >= 2, 'stale: too few inter closes with a stale intra two later')
         require(counters['rerequests'] >= 2, 'stale: too few intra closes')
diff -ruN a/model/records.py b/model/records.py
--- a/model/records.py
+++ b/model/records.py
@@ -21,6 +21,7 @@
     idr: bool = False
     p_picture: bool = False
     idr_pic_id: int = 0
+    non_ref: bool = False
 
 
 @dataclass
@@ -38,6 +39,11 @@
     pattern: int = EVERY_PATTERN
 
 
+def non_reference(picture):
+    # non_ref acts only in a P picture that is not IDR
+    return picture.non_ref and picture.p_picture and not picture.idr
+
+
 def block_places(kind, cbp_luma, cbp_chroma):
     places = []
     if kind == P_SKIP:
@@ -82,6 +88,7 @@
         word |= picture.poc_lsb << 64
         word |= int(picture.idr) << 72
         word |= int(picture.p_picture) << 73
+        word |= int(picture.non_ref) << 75
         word |= picture.idr_pic_id << 80
     if mb.kind == I_NXN:
         for index, mode in enumerate(mb.intra_modes):
@@ -109,7 +116,8 @@
     pic_start = bool(word >> 35 & 1)
     picture = PictureFields(stream=word >> 52 & 15, frame_num=word >> 56 & 255,
                             poc_lsb=word >> 64 & 255, idr=bool(word >> 72 & 1),
-                            p_picture=bool(word >> 73 & 1), idr_pic_id=word >> 80 & 255)
+                            p_picture=bool(word >> 73 & 1), idr_pic_id=word >> 80 & 255,
+                            non_ref=bool(word >> 75 & 1))
     if kind == I_NXN:
         mb.intra_modes = [word >> (128 + 4 * index) & 15 for index in range(16)]
     elif not is_intra(kind):
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -11,7 +11,7 @@
 from bits import ue, se, ue_length, emulation_prevention, emulation_count_bits
 from header import MbInfo, PictureContext, available_neighbours
 from records import I_NXN, I16, P16X16, P16X8, P8X16, P_SKIP, Macroblock, PictureFields, pack_header, unpack_header
-from slicer import projected_size, slice_header
+from slicer import NalUnit, projected_size, slice_header
 
 TESTS = []
 
@@ -152,6 +152,17 @@
     picture = PictureFields(frame_num=0, poc_lsb=0, idr=True, idr_pic_id=2)
     want = ue(0) + ue(7) + ue(0) + '00000000' + ue(2) + '00000000' + '00' + se(-6)
     check(slice_header(0, 20, picture, False), want, 'IDR slice header')
+    picture = PictureFields(stream=1, frame_num=3, poc_lsb=6, idr=False, p_picture=True, non_ref=True)
+    want = ue(4) + ue(5) + ue(0) + '00000011' + '00000110' + '00' + se(2)
+    check(slice_header(4, 28, picture, True), want, 'non-reference P slice header')
+
+
+@test
+def nal_header_byte():
+    # non_ref acts only in a P picture that is not IDR
+    for fields, byte in (({'p_picture': True}, 0x61), ({'p_picture': True, 'non_ref': True}, 0x01),
+                         ({'non_ref': True}, 0x61), ({'idr': True, 'non_ref': True}, 0x65)):
+        check(NalUnit(0, PictureFields(**fields), 0, b'\x80').payload[0], byte, f'header byte of {fields}')
 
 
 def inter_info(vector):
@@ -230,8 +241,9 @@
 @test
 def record_round_trip():
     mb = Macroblock(addr=517, kind=P16X8, qp=37, cbp_luma=5, cbp_chroma=2, mvs=[(-8192, 2047), (8191, -2048)])
-    picture = PictureFields(stream=9, frame_num=200, poc_lsb=144, idr=False, p_picture=True)
+    picture = PictureFields(stream=9, frame_num=200, poc_lsb=144, idr=False, p_picture=True, non_ref=True)
     word = pack_header(mb, True, picture, slice_mb=512)
+    check(word >> 75 & 31, 1, 'non_ref in bit 75')
     back, pic_start, fields, slice_mb = unpack_header(word)
     check((back.addr, back.kind, back.qp, back.cbp_luma, back.cbp_chroma, back.mvs[:2]),
           (517, P16X8, 37, 5, 2, [(-8192, 2047), (8191, -2048)]), 'record fields')
diff -ruN a/model/slicer.py b/model/slicer.py
--- a/model/slicer.py
+++ b/model/slicer.py
@@ -6,7 +6,7 @@
 
 from bits import u, ue, se, ue_length, to_bytes, trailing_bits, emulation_prevention, emulation_count_bits
 from header import PictureContext, code_macroblock, pattern, MB_LAYER_LIMIT
-from records import EVERY_PATTERN, is_intra, unpack_header, unpack_block, block_places
+from records import EVERY_PATTERN, is_intra, non_reference, unpack_header, unpack_block, block_places
 
 
 class Slice:
@@ -26,7 +26,11 @@
     out.append(u(8, picture.poc_lsb))
     if p_slice:
         out.append('00')
-    out.append('00' if picture.idr else '0')
+    # dec_ref_pic_marking, absent when nal_ref_idc is 0
+    if picture.idr:
+        out.append('00')
+    elif not non_reference(picture):
+        out.append('0')
     out.append(se(qp - 26))
     return ''.join(out)
 
@@ -43,9 +47,11 @@
         self.picture_index = picture_index
         self.stream = picture.stream
         self.idr = picture.idr
+        self.non_ref = non_reference(picture)
         self.first_mb = first_mb
         self.rbsp = rbsp
-        self.payload = bytes([0x65 if picture.idr else 0x61]) + emulation_prevention(rbsp)
+        header = 0x65 if picture.idr else 0x01 if self.non_ref else 0x61
+        self.payload = bytes([header]) + emulation_prevention(rbsp)
         self.emulation = len(self.payload) - 1 - len(rbsp)
 
 
@@ -63,6 +69,7 @@
         self.ambiguous = []
         self.macroblocks = {}
         self.p_pictures = set()
+        self.non_reference = set()
 
     def counters(self):
         return {
@@ -85,6 +92,8 @@
     p_slice = picture.p_picture
     if p_slice:
         result.p_pictures.add(picture_index)
+    if non_reference(picture):
+        result.non_reference.add(picture_index)
     slice_starts = [0]
     current = None
     last = width * height - 1
