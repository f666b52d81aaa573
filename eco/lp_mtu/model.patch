diff -ruN a/model/content.py b/model/content.py
--- a/model/content.py
+++ b/model/content.py
@@ -138,6 +138,8 @@
         self.sizes = sizes or [(width, height)] * len(pictures)
         self.plans = {}
         self.versions = {}
+        self.places = {}
+        self.places_count = 0
 
     def width_of(self, picture_index):
         return self.sizes[picture_index][0]
@@ -216,8 +218,13 @@
         return self.versions[(picture_index, addr, version_pattern)]
 
     def versions_of(self, picture_index, addr):
-        return [mb for (index, where, _), mb in sorted(self.versions.items())
-                if index == picture_index and where == addr]
+        # sorted once for each count of versions, since a sort on every call took minutes at 16,000 macroblocks
+        if self.places_count != len(self.versions):
+            self.places = {}
+            for key in sorted(self.versions):
+                self.places.setdefault(key[:2], []).append(self.versions[key])
+            self.places_count = len(self.versions)
+        return self.places.get((picture_index, addr), [])
 
     # version construction
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -490,6 +490,39 @@
                    7: [(1, False), (2, True), (3, False)], 8: [(1, True), (2, False), (3, True)]}
 
 
+# mtu_reset: two pictures at the reset settings of the shadow copy and two of a second stream applied at
+# the reset MTU of release 1.3; each is cut where any other of these MTUs would cut elsewhere
+
+RESET_SIZE = (120, 68)
+RESET_MTU = 1200
+OLD_RESET_MTU = 1400
+
+
+def mtu_reset_case():
+    def planner(rng, picture_index, addr, picture):
+        if picture.stream == 0:
+            # records without blocks keep the long pictures short in simulation
+            if not picture.p_picture:
+                return {'kind': I_NXN, 'qp': 30, 'cbp': (0, 0), 'mode_match': 0.9}
+            if rng.random() < 0.5:
+                return {'kind': P_SKIP, 'skip': 'pred'}
+            return {'kind': P16X16, 'qp': 30, 'cbp': (0, 0), 'spread': 12}
+        if not picture.p_picture:
+            return light(rng, (I_NXN, I16), profile='medium')
+        if rng.random() < 0.3:
+            return {'kind': P_SKIP, 'skip': rng.choice(('pred', 'off'))}
+        return light(rng, INTER_KINDS, profile='medium')
+
+    applied = {'width': 16, 'height': 9, 'mtu': OLD_RESET_MTU}
+    return Case('mtu_reset', *RESET_SIZE, RESET_MTU, [(0, 'I'), (0, 'P'), (1, 'I'), (1, 'P')], 97, planner,
+                redo_latency=60, in_gap_pct=0, out_stall_pct=5, settings=[{}, {}, dict(applied), dict(applied)])
+
+
+def decided_otherwise(result, picture_index, mtu):
+    # the first decision that another MTU turns is where the slices part
+    return any((attempt.size <= mtu) != attempt.commit for attempt in result.trace
+               if attempt.picture == picture_index and not attempt.first)
+
 CASES = {
     'workload': workload_case,
     'syntax': syntax_case,
@@ -499,6 +532,7 @@
     'wide': wide_case,
     'narrow': narrow_case,
     'boundary': boundary_case,
+    'mtu_reset': mtu_reset_case,
 }
 
 
@@ -552,6 +586,15 @@
         changes = sum(case.size(index) != case.size(index - 1) or case.mtu_of(index) != case.mtu_of(index - 1)
                       for index in range(1, len(case.pictures)))
         require(changes >= 16, f'boundary: only {changes} configuration changes')
+    if case.name == 'mtu_reset':
+        for index in range(len(case.pictures)):
+            mtu = case.mtu_of(index)
+            others = [mtu ^ 1 << bit for bit in range(12)] + [OLD_RESET_MTU] if mtu == RESET_MTU else [RESET_MTU]
+            slices = sum(nal.picture_index == index for nal in result.nal_units)
+            require(slices >= 3, f'mtu_reset: picture {index} has {slices} slices')
+            for other in others:
+                require(decided_otherwise(result, index, other),
+                        f'mtu_reset: picture {index} is cut alike at MTU {mtu} and {other}')
     if case.name == 'stale':
         require(len(stale_events(case, result)) >= 2, 'stale: too few inter closes with a stale intra two later')
         require(counters['rerequests'] >= 2, 'stale: too few intra closes')
