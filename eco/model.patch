--- a/model/lde_model.py
+++ b/model/lde_model.py
@@ -39,6 +39,7 @@
 RELEASE = 0x0021
 HOLD = 0x0022
 CUT_THRESHOLD = 0x0023
+FAST_THRESHOLD = 0x0025
 BLUR = 0x0030
 MIN_LEVEL = 0x0038
 DECODE_KNOT = 0x0100
@@ -134,6 +135,7 @@
         self.release = regs[RELEASE]
         self.hold = regs[HOLD] & 0xF
         self.cut_threshold = word(CUT_THRESHOLD, 0xFFF)
+        self.fast_threshold = word(FAST_THRESHOLD, 0xFFF)
         self.blur = [regs[BLUR + k] for k in range(5)]
         self.min_level = max(1, word(MIN_LEVEL, 0xFFF))
         self.decode_knots = [word(DECODE_KNOT + 2 * k, 0xFFFF) for k in range(17)]
@@ -155,7 +157,8 @@
     regs = {CONTROL: 0x01, UPDATE: 0, STATUS: 0, FRAME_COUNT: 0, OVERRUN_COUNT: 0,
             GEOMETRY_ERRORS: 0, WIDTH: 120, HEIGHT: 2160 & 0xFF, HEIGHT + 1: 2160 >> 8,
             ATTACK: 64, RELEASE: 16, HOLD: 4, CUT_THRESHOLD: 256 & 0xFF,
-            CUT_THRESHOLD + 1: 256 >> 8, 0x0025: 0, 0x0026: 0,
+            CUT_THRESHOLD + 1: 256 >> 8, FAST_THRESHOLD: 4095 & 0xFF,
+            FAST_THRESHOLD + 1: 4095 >> 8,
             MIN_LEVEL: 32, MIN_LEVEL + 1: 0}
     for k, c in enumerate([60, 50, 30, 14, 4]):
         regs[BLUR + k] = c
@@ -171,9 +174,9 @@
 def write_mask(address):
     if address == CONTROL:
         return 0x07
-    if address in (WIDTH, HEIGHT, ATTACK, RELEASE, CUT_THRESHOLD, MIN_LEVEL):
+    if address in (WIDTH, HEIGHT, ATTACK, RELEASE, CUT_THRESHOLD, FAST_THRESHOLD, MIN_LEVEL):
         return 0xFF
-    if address in (HEIGHT + 1, CUT_THRESHOLD + 1, MIN_LEVEL + 1, HOLD):
+    if address in (HEIGHT + 1, CUT_THRESHOLD + 1, FAST_THRESHOLD + 1, MIN_LEVEL + 1, HOLD):
         return 0x0F
     if BLUR <= address <= BLUR + 4:
         return 0xFF
@@ -331,8 +334,9 @@
         rise = np.maximum((difference > 0).astype(np.int64),
                           (np.maximum(difference, 0) * s.attack) >> 8)
         fall = np.maximum(1, (np.maximum(-difference, 0) * s.release) >> 8)
-        level = np.where(p >= q, q + rise, np.where(h > 0, q, q - fall))
-        hold = np.where(p >= q, s.hold, np.where(h > 0, h - 1, 0))
+        fast = (difference > 0) & (difference > s.fast_threshold)
+        level = np.where(fast, p, np.where(p >= q, q + rise, np.where(h > 0, q, q - fall)))
+        hold = np.where(fast, 0, np.where(p >= q, s.hold, np.where(h > 0, h - 1, 0)))
         return level, hold
 
     def blur(self, source, axis):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 import argparse
+import copy
 import os
 import shutil
 import sys
@@ -537,6 +538,266 @@
     return lanes, frames
 
 
+# fast attack: every block is flat, so its pooled level is exactly what the decode table gives its code
+
+FAST_WIDTH, FAST_HEIGHT = 16, 64
+FAST_BACKGROUND = 100
+
+# unit steps from code 0 to 767, and steps of at most one level up to 4095 above code 896
+FAST_DECODE = [16 * start for start in lde.DECODE_START[:15]] + [63615, 65535]
+
+
+def fast_levels(knots):
+    codes = {}
+    for code, level in enumerate(lde.decode_table(knots) >> 4):
+        codes.setdefault(int(level), code)
+    return codes
+
+
+def fast_image(levels, codes):
+    rows, width = levels.shape
+    image = np.zeros((32 * rows, 32 * width, 3), dtype=np.int64)
+    texture = (np.arange(32)[:, None] + np.arange(32)[None, :]) % 8 * 4
+    for by in range(rows):
+        for bx in range(width):
+            code = codes[int(levels[by, bx])]
+            block = image[32 * by:32 * by + 32, 32 * bx:32 * bx + 32]
+            block[:, :, 0] = code
+            block[:, :, 1] = np.maximum(0, code - texture)
+            block[:, :, 2] = np.maximum(0, code - 2 * texture)
+    return image[:FAST_HEIGHT]
+
+
+def threshold_writes(value):
+    return word_writes(lde.FAST_THRESHOLD, value)
+
+
+class FastAttackFault(lde.LdeModel):
+    """The reference model with one fast-attack rule broken in the pass after one frame.
+
+    The faults are a threshold one lower (below) or one higher (above), equal levels taken
+    (equal), no fast attack (never), the hold reloaded instead of cleared (hold), the
+    comparison made with the level at the block instead of at its vector (fetch), and the
+    table rows taken where a scene cut meets fast attack (cut).
+    """
+
+    def __init__(self, lanes, fault, frame):
+        super().__init__(lanes)
+        self.fault = fault
+        self.fault_frame = frame
+
+    def temporal_filter(self, pooled, scene_cut, dy, dx):
+        # the cut fault acts only in a scene cut, the others only without one
+        if self.frame_count - 1 != self.fault_frame or scene_cut != (self.fault == 'cut'):
+            return super().temporal_filter(pooled, scene_cut, dy, dx)
+        s = self.pass_settings
+        threshold = s.fast_threshold
+
+        # the table rows alone
+        s.fast_threshold = lde.FULL_LEVEL
+        level, hold = super().temporal_filter(pooled, False, dy, dx)
+        s.fast_threshold = threshold
+
+        rows, width = pooled.shape
+        by, bx = np.indices((rows, width))
+        region = (by >> 2) * lde.REGIONS_PER_ROW + (bx >> 2)
+        if self.fault == 'fetch':
+            q = self.filtered
+        else:
+            q = self.filtered[np.clip(by + dy[region], 0, rows - 1), np.clip(bx + dx[region], 0, width - 1)]
+        difference = pooled - q
+        rise = difference > 0
+        fast = {'below': rise & (difference >= threshold),
+                'above': rise & (difference > threshold + 1),
+                'equal': difference >= threshold,
+                'never': np.zeros_like(rise)}.get(self.fault, rise & (difference > threshold))
+        if self.fault == 'cut':
+            return np.where(fast, level, pooled), np.where(fast, hold, 0)
+        return np.where(fast, pooled, level), np.where(fast, s.hold if self.fault == 'hold' else 0, hold)
+
+
+def play_frame(model, spec):
+    for address, data in spec['writes']:
+        model.write(address, data)
+    front, back, _ = model.frame(spec['clocks'], spec['kind'], spec['vectors'], spec['gap'])
+    return front, back
+
+
+def shows(model, frames, first, reference):
+    """Whether playing frames from first on gives other outputs than reference."""
+    for frame in range(first, len(frames)):
+        if play_frame(model, frames[frame]) != reference[frame]:
+            return True
+    return False
+
+
+def case_fast_attack():
+    lanes, width, height = 4, FAST_WIDTH, FAST_HEIGHT
+    codes = fast_levels(FAST_DECODE)
+    model = lde.LdeModel(lanes)
+    frames = []
+    low_threshold = 0x0B5
+    high_threshold = 0xF4A
+
+    def play(levels, writes=(), vectors=(), kind=0, gap=NORMAL_GAP):
+        spec = frame_spec(fast_image(levels, codes), lanes, kind=kind, gap=64 if not frames else gap,
+                          writes=writes, vectors=vectors)
+        previous = (model.filtered, model.hold_count)
+        play_frame(model, spec)
+        frames.append(spec)
+        return previous
+
+    def taken(q, p):
+        return p > q and p - q > model.settings.fast_threshold
+
+    base = np.full((2, width), FAST_BACKGROUND, dtype=np.int64)
+
+    # frame 0 sets the map after its forced cut: the zero block and a dark vector source
+    levels = base.copy()
+    levels[0, 0] = 0
+    levels[1, 0] = 0
+    levels[1, 15] = 0
+    setup = geometry_writes(width, height) + [(lde.CONTROL, 0x03), (lde.RELEASE, 128)] \
+        + knot_writes(lde.DECODE_KNOT, FAST_DECODE) + word_writes(lde.MIN_LEVEL, 1) \
+        + word_writes(lde.CUT_THRESHOLD, 0xFFF) + UPDATE
+    play(levels, setup)
+
+    # frame 1, threshold at reset: rises of 4095 and 2998 keep the attack rate
+    levels[0, 0] = 4095
+    levels[1, 0] = 2998
+    levels[0, 3] = 300
+    q, _ = play(levels)
+    assert not taken(q[0, 0], 4095)
+
+    # frame 2, low threshold: a rise of exactly it and one more, and the held block falls
+    levels = base.copy()
+    levels[0, 0] = 0
+    levels[1, 0] = 0
+    levels[1, 15] = 0
+    levels[0, 1] = FAST_BACKGROUND + low_threshold
+    levels[0, 2] = FAST_BACKGROUND + low_threshold + 1
+    levels[0, 3] = 120
+    q, h = play(levels, threshold_writes(low_threshold) + UPDATE)
+    assert not taken(q[0, 1], levels[0, 1]) and taken(q[0, 2], levels[0, 2])
+    assert levels[0, 3] < q[0, 3] and h[0, 3] > 0
+
+    # frame 3: the held block rises past the threshold, and the pair falls
+    levels[0, 1] = FAST_BACKGROUND
+    levels[0, 2] = FAST_BACKGROUND
+    levels[0, 3] = 600
+    q, h = play(levels)
+    assert h[0, 3] > 0 and taken(q[0, 3], 600)
+
+    # frame 4, high threshold: the same pair of rises, and the held block falls after its fast attack
+    levels[0, 3] = 200
+    levels[1, 1] = FAST_BACKGROUND + high_threshold
+    levels[1, 2] = FAST_BACKGROUND + high_threshold + 1
+    q, h = play(levels, threshold_writes(high_threshold) + UPDATE)
+    assert h[0, 3] == 0
+    assert not taken(q[1, 1], levels[1, 1]) and taken(q[1, 2], levels[1, 2])
+
+    # frame 5: previous levels fetched at vectors past every edge, from a dark block that lets
+    # fast attack in and from a bright one that keeps it out
+    levels[1, 1] = FAST_BACKGROUND
+    levels[1, 2] = FAST_BACKGROUND
+    levels[0, 5] = FAST_BACKGROUND + 400
+    levels[:, 8:10] = 1068
+    levels[0, 12:16] = 550
+    levels[1, 12:15] = 550
+    vectors = field(1210, {0: (0, 0), 1: (0, 0), 2: (-1, -9), 3: (1, 3)})
+    q, h = play(levels, threshold_writes(500) + UPDATE, vectors)
+    assert q[1, 15] == 0 and not taken(q[0, 12], 550) and taken(q[1, 15], 550)
+    assert q[0, 0] == 1023 and taken(q[0, 8], 1068) and not taken(q[0, 0], 1068)
+    assert not taken(q[0, 5], levels[0, 5])
+
+    # frame 6: a scene cut, with rises past the threshold, small rises, falls and held blocks
+    levels = base.copy()
+    levels[0, 4:12] = 700
+    levels[1, 4:12] = 3990
+    levels[0, 12:16] = 40
+    levels[1, 12:16] = 101
+    levels[0, 0] = 0
+    play(levels, threshold_writes(300) + word_writes(lde.CUT_THRESHOLD, 100) + UPDATE)
+    assert model.log[-1]['scene_cut']
+
+    # frame 7: threshold 4095 written, with a rise of 4095 from the cut's zero
+    levels[0, 0] = 4095
+    q, _ = play(levels, threshold_writes(4095) + word_writes(lde.CUT_THRESHOLD, 0xFFF) + UPDATE)
+    assert q[0, 0] == 0 and not model.log[-1]['scene_cut']
+
+    # frame 8, threshold 0: rises of one and two, and a block that stays
+    levels[0, 0] = 0
+    levels[1, 12] = 102
+    levels[1, 13] = 103
+    q, _ = play(levels, threshold_writes(0) + UPDATE)
+    assert levels[1, 12] - q[1, 12] == 1 and levels[1, 13] - q[1, 13] == 2 and levels[1, 14] == q[1, 14]
+
+    # frame 9: a new threshold, and a second one written while the update is pending, which is rejected
+    levels[1, 12:15] = 60
+    levels[0, 12:16] = 1043
+    q, _ = play(levels, threshold_writes(600) + UPDATE + threshold_writes(3000))
+    assert model.write_rejected and model.settings.fast_threshold == 600
+    assert taken(q[0, 12], 1043)
+
+    # frame 10 shows the last map and clears the rejected bit
+    levels = base.copy()
+    play(levels, [(lde.STATUS, 0x02)])
+
+    # frame 11: rises of 400 and 650 at threshold 600
+    levels[0, 1:4] = FAST_BACKGROUND + 400
+    levels[1, 1:4] = FAST_BACKGROUND + 650
+    q, _ = play(levels)
+    assert not taken(q[0, 1], levels[0, 1]) and taken(q[1, 1], levels[1, 1])
+
+    # frame 12 starts just after frame 11's passes have latched their settings, and loads
+    # threshold 200, which frame 11's passes must not use
+    play(base, threshold_writes(200) + UPDATE, kind=1, gap=lde.LATCH_GAP)
+    assert model.settings.fast_threshold == 200 and model.pass_settings.fast_threshold == 600
+
+    # frame 13 shows the map of frame 11
+    play(base)
+    return lanes, frames
+
+
+def fast_attack_faults(frames):
+    model = FastAttackFault(4, None, -1)
+    before = []
+    reference = []
+    for spec in frames:
+        before.append(copy.deepcopy(model))
+        reference.append(play_frame(model, spec))
+
+    checks = [('below', 1), ('below', 2), ('above', 2), ('hold', 3), ('below', 4), ('above', 4),
+              ('fetch', 5), ('cut', 6), ('below', 7), ('above', 8), ('equal', 8), ('hold', 8), ('never', 9)]
+    for fault, frame in checks:
+        faulty = copy.deepcopy(before[frame])
+        faulty.fault = fault
+        faulty.fault_frame = frame
+        if not shows(faulty, frames, frame, reference):
+            raise lde.ModelError(f'fast attack: fault {fault} after frame {frame} leaves the outputs as they are')
+
+    # a threshold applies from the frame whose update loads it, so one loaded a frame early must show,
+    # except after a scene cut, which hides the threshold
+    threshold = (lde.FAST_THRESHOLD, lde.FAST_THRESHOLD + 1)
+    for frame, spec in enumerate(frames):
+        writes = spec['writes']
+        if UPDATE[0] not in writes:
+            continue
+        load = writes.index(UPDATE[0])
+        accepted = [write for write in writes[:load] if write[0] in threshold]
+        if accepted and not model.log[frame - 1]['scene_cut']:
+            early = list(frames)
+            earlier = [write for write in frames[frame - 1]['writes'] if write != UPDATE[0]]
+            early[frame - 1] = dict(frames[frame - 1], writes=earlier + accepted + UPDATE)
+            if not shows(copy.deepcopy(before[frame - 1]), early, frame - 1, reference):
+                raise lde.ModelError(f'fast attack: the threshold of frame {frame} a frame early changes nothing')
+        if any(write[0] in threshold for write in writes[load + 1:]):
+            late = list(frames)
+            late[frame] = dict(spec, writes=[write for write in writes if write != UPDATE[0]] + UPDATE)
+            if not shows(copy.deepcopy(before[frame]), late, frame, reference):
+                raise lde.ModelError(f'fast attack: the write rejected before frame {frame} changes nothing if taken')
+
+
 CASES = {
     'workload': case_workload,
     'reset_frames': case_reset_frames,
@@ -550,10 +811,12 @@
     'update': case_update,
     'lanes2': case_lanes2,
     'map_rows': case_map_rows,
+    'fast_attack': case_fast_attack,
 }
 
 FAULT_CHECKS = {
     'overrun': overrun_load_check,
+    'fast_attack': fast_attack_faults,
 }
 
 
@@ -687,14 +950,27 @@
    * - ``update``
      - Attack, release, hold, threshold, blur and table changes between frames, a
        saturating blur, a write taken without ``UPDATE``, a write rejected while an
-       update is pending, and writes to reserved and unmapped addresses, one of them in the
-       table page.
+       update is pending, a ``FAST_THRESHOLD`` write that only the last frame's update
+       loads, and writes to unmapped addresses, one of them in the table page.
    * - ``lanes2``
      - Two lanes, so each back row goes out whole in the even line.
    * - ``map_rows``
      - A map of nine columns and five rows with steep vertical slopes in dark levels, then
        after idle a three-column map that rises, falls for a hold of four frames with full
        attack and release and no scene cut, rises and falls again, with four overrun frames.
+   * - ``fast_attack``
+     - Flat blocks on a decode table with unit steps, so that every pooled level is exact.
+       Rises of 4095 and 2998 at the reset threshold, rises of exactly the threshold and
+       one more at thresholds 181 and 3914, a held block that takes fast attack and then
+       falls, levels fetched at vectors past every edge of the map, a scene cut at
+       threshold 300, a rise of 4095 at threshold 4095, rises of one and two at threshold 0,
+       a threshold written while an update is pending, and threshold 200 loaded by an
+       overrun frame that starts 13 clocks after frame 11 ends, once frame 11's passes
+       have latched threshold 600, with rises of 400 and 650 in frame 11.
+
+For ``fast_attack`` the generator also checks that every rule shows at the outputs: the
+model with one fast-attack rule broken in one pass, or with a threshold loaded a frame
+early, or with the rejected write taken, must give other outputs.
 
 For ``overrun`` the generator also checks that frame 5 takes no scene cut with its own
 settings, takes one with either value that frame 6 loads, and that such a cut would change
