import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lde_model as lde  # noqa: E402

NORMAL_GAP = 800
OVERRUN_GAP = 3


# ring writes

def geometry_writes(width, height):
    return [(lde.WIDTH, width), (lde.HEIGHT, height & 0xFF), (lde.HEIGHT + 1, height >> 8)]


def word_writes(address, value):
    return [(address, value & 0xFF), (address + 1, value >> 8)]


def knot_writes(base, knots, junk=0):
    writes = []
    for k, value in enumerate(knots):
        writes += [(base + 2 * k, value & 0xFF), (base + 2 * k + 1, (value >> 8) | junk)]
    return writes


def gamma_knots(power, starts, top):
    return [min(top, round(top * (b / starts[16]) ** power)) for b in starts]


UPDATE = [(lde.UPDATE, 1)]


# content

def render(width, height, frame, background, objects, seed):
    rng = np.random.default_rng(seed)
    x = np.arange(32 * width)[None, :] / (32 * width)
    y = np.arange(height)[:, None] / height
    image = np.zeros((height, 32 * width, 3))
    for channel in range(3):
        low, dx, dy, ripple = background[channel]
        image[:, :, channel] = low + dx * x + dy * y \
            + ripple * np.sin(6.0 * x + 4.0 * y + 0.7 * frame + channel)
    image += rng.normal(0.0, 6.0, image.shape)
    px = np.arange(32 * width)[None, :]
    py = np.arange(height)[:, None]
    for cx, cy, vx, vy, radius, color in objects:
        ox = cx + vx * frame
        oy = cy + vy * frame
        distance = np.sqrt((px - ox) ** 2 + (py - oy) ** 2)
        weight = np.clip((radius - distance) / 3.0, 0.0, 1.0)[:, :, None]
        image = image * (1 - weight) + np.asarray(color)[None, None, :] * weight
    return np.clip(np.rint(image), 0, 1023).astype(np.int64)


DAY = [(260, 300, 90, 60), (230, 120, 220, 50), (300, -150, 160, 40)]
NIGHT = [(30, 40, 20, 12), (25, 20, 40, 10), (45, 30, 10, 15)]


def lamps(width, height, seed, count):
    rng = np.random.default_rng(seed)
    objects = []
    for _ in range(count):
        objects.append((rng.uniform(0, 32 * width), rng.uniform(0, height),
                        rng.uniform(-14, 14), rng.uniform(-6, 6), rng.uniform(5, 14),
                        (rng.integers(700, 1024), rng.integers(600, 1024),
                         rng.integers(500, 1024))))
    return objects


def to_clocks(image, lanes):
    return image.reshape(-1, lanes, 3)


# vector fields

def vector_word(dy, dx):
    return ((dy & 0xFF) << 8) | (dx & 0xFF)


def field_words(seed, special=None, count=lde.FIELD_WORDS):
    rng = np.random.default_rng(seed)
    words = []
    for region in range(count):
        if special and region in special:
            dy, dx = special[region]
        else:
            dy, dx = (int(v) for v in rng.integers(-2, 3, 2))
        word = vector_word(dy, dx)
        if word == lde.FIELD_MARKER:
            raise ValueError('vector collides with the field marker')
        words.append(word)
    return words


def field(seed, special=None):
    return [lde.FIELD_MARKER] + field_words(seed, special)


# case definitions

def frame_spec(image, lanes, kind=0, gap=NORMAL_GAP, writes=(), vectors=(), cut=0,
               surplus=None):
    clocks = to_clocks(image, lanes)
    if cut:
        clocks = clocks[:cut]
    if surplus is not None:
        clocks = np.concatenate([clocks, surplus])
    return {'kind': kind, 'gap': gap, 'cut': cut,
            'surplus': 0 if surplus is None else len(surplus),
            'clocks': clocks, 'writes': list(writes), 'vectors': list(vectors)}


def case_workload():
    lanes, width, height = 4, 5, 66
    objects = lamps(width, height, 11, 5)
    night = lamps(width, height, 12, 2)
    region_motion = {0: (0, -1), 1: (1, 0)}
    frames = []
    for f in range(5):
        if f < 3:
            image = render(width, height, f, DAY, objects, 100 + f)
        else:
            image = render(width, height, f, NIGHT, night, 100 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height) + [(lde.CONTROL, 0x03)] + UPDATE
        if f == 2:
            writes = knot_writes(lde.DECODE_KNOT, gamma_knots(2.4, lde.DECODE_START, 65535)) \
                + knot_writes(lde.FRONT_KNOT, gamma_knots(1 / 2.4, lde.FRONT_START, 4092)) \
                + UPDATE
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes, vectors=field(200 + f, region_motion)))
    return lanes, frames


def case_reset_frames():
    lanes, width, height = 4, 4, 64
    objects = lamps(width, height, 21, 3)
    frames = []
    for f in range(3):
        image = render(width, height, f, DAY, objects, 300 + f)
        writes = geometry_writes(width, height) + UPDATE if f == 0 else []
        vectors = field(310, {0: (1, 1)}) if f == 1 else []
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes, vectors=vectors))
    return lanes, frames


def case_idle():
    lanes, width, height = 4, 4, 64
    objects = lamps(width, height, 31, 4)
    kinds = [0, 0, 2, 0, 3]
    frames = []
    for f, kind in enumerate(kinds):
        image = render(width, height, f, DAY, objects, 400 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height) + UPDATE
        if f == 2:
            writes = knot_writes(lde.BACK_KNOT, gamma_knots(1 / 2.0, lde.BACK_START, 4092)) \
                + UPDATE
        gap = 64 if f == 0 else NORMAL_GAP
        if kind in (2, 3):
            gap = 2 * (height * 32 * width // lanes + NORMAL_GAP)
        frames.append(frame_spec(image, lanes, kind=kind, gap=gap, writes=writes))
    return lanes, frames


def case_mv_edges():
    lanes, width, height = 4, 5, 130
    objects = lamps(width, height, 41, 8)
    beyond = {0: (-128, -128), 1: (1, 1), 30: (-4, 1), 31: (127, -4)}
    frames = []
    for f in range(6):
        image = render(width, height, f, DAY, objects, 500 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height) + [(lde.CONTROL, 0x03)] + UPDATE
            vectors = field_words(510, count=20)
        elif f == 1:
            vectors = [lde.FIELD_MARKER] + field_words(511, count=50) + field(512, beyond) \
                + field_words(513, count=7)
        elif f == 2:
            vectors = field_words(514, {0: (2, 2), 1: (-1, -1)})
        elif f == 3:
            vectors = [lde.FIELD_MARKER] + field_words(515, {0: (3, -3), 1: (-3, 3)}, count=300)
        elif f == 4:
            writes = [(lde.CONTROL, 0x01)] + UPDATE
            vectors = field(516, {0: (4, 4), 1: (-4, -4), 30: (-4, 4), 31: (-4, -4)})
        else:
            writes = [(lde.CONTROL, 0x03)] + UPDATE
            vectors = field(517, beyond)
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes, vectors=vectors))
    return lanes, frames


RESET_THRESHOLD = 256
OVERRUN_HEIGHT = 2
OVERRUN_THRESHOLD = 1
EARLY_HEIGHT = 34
EARLY_THRESHOLD = 80


def case_overrun():
    lanes, width, height = 4, 4, 64
    objects = lamps(width, height, 51, 4)
    kinds = [0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0]
    frames = []
    for f, kind in enumerate(kinds):
        image = render(width, height, f, DAY, objects, 600 + f)
        writes = geometry_writes(width, height) + [(lde.CONTROL, 0x03)] + UPDATE if f == 0 else []
        vectors = field(610 + f, {0: (0, 1), 1: (0, -1)})
        gap = 64 if f == 0 else NORMAL_GAP
        if kind == 1:
            gap = OVERRUN_GAP
        if f == 6:
            # height and cut threshold loaded at the first frame start after the pass latch
            writes = geometry_writes(width, OVERRUN_HEIGHT) \
                + word_writes(lde.CUT_THRESHOLD, OVERRUN_THRESHOLD) + UPDATE
            image = image[:OVERRUN_HEIGHT]
            vectors = []
            gap = lde.LATCH_GAP
        if f == 7:
            writes = geometry_writes(width, height) + word_writes(lde.CUT_THRESHOLD, RESET_THRESHOLD) + UPDATE
        if f == 8:
            writes = word_writes(lde.CUT_THRESHOLD, EARLY_THRESHOLD) + UPDATE
        if f == 9:
            # a height of the same block rows, loaded one clock ahead of the pass latch
            writes = geometry_writes(width, EARLY_HEIGHT) + UPDATE
            vectors = []
            gap = lde.LATCH_GAP - 1
        if f >= 9:
            image = image[:EARLY_HEIGHT]
        frames.append(frame_spec(image, lanes, kind=kind, gap=gap, writes=writes, vectors=vectors))
    return lanes, frames


def overrun_load_check(frames):
    # frame 5's passes take no scene cut with their own settings, and would take one with
    # either setting that frame 6 loads, so the map shown in frame 7 tells which was used
    model, fronts, _ = lde.run_case(4, frames)
    area = 32 * model.settings.width
    height = len(frames[5]['clocks']) * 4 // area
    change = abs(model.log[5]['sum'] - model.log[4]['sum'])
    if model.log[5]['scene_cut'] or change <= RESET_THRESHOLD * area * OVERRUN_HEIGHT \
            or change <= OVERRUN_THRESHOLD * area * height:
        raise lde.ModelError(f'overrun: a frame sum change of {change} does not tell the pass settings apart')
    cut = list(frames)
    cut[5] = dict(frames[5], writes=word_writes(lde.CUT_THRESHOLD, 0) + UPDATE)
    _, cut_fronts, _ = lde.run_case(4, cut)
    first = sum(entry['front'] for entry in model.log[:7])
    if cut_fronts[first:first + model.log[7]['front']] == fronts[first:first + model.log[7]['front']]:
        raise lde.ModelError('overrun: a scene cut after frame 5 leaves frame 7 as it is')

    # frame 8's passes take a scene cut with the height that frame 9 loads ahead of the latch,
    # and none with frame 8's own height
    change = abs(model.log[8]['sum'] - model.log[7]['sum'])
    if not model.log[8]['scene_cut'] or change > EARLY_THRESHOLD * area * height:
        raise lde.ModelError(f'overrun: a frame sum change of {change} does not tell the latched height')
    uncut = list(frames)
    uncut[8] = dict(frames[8], writes=word_writes(lde.CUT_THRESHOLD, 0xFFF) + UPDATE)
    _, uncut_fronts, _ = lde.run_case(4, uncut)
    first = sum(entry['front'] for entry in model.log[:10])
    if uncut_fronts[first:] == fronts[first:]:
        raise lde.ModelError('overrun: frame 10 is the same without a scene cut after frame 8')


def case_geometry():
    lanes, width, height = 4, 4, 64
    objects = lamps(width, height, 61, 4)
    rng = np.random.default_rng(62)
    frames = []
    for f in range(5):
        image = render(width, height, f, DAY, objects, 700 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height + 1) + word_writes(lde.MIN_LEVEL, 0) + UPDATE
        if f == 1:
            writes = [(lde.CONTROL, 0x00)] + UPDATE
        if f == 2:
            writes = [(lde.CONTROL, 0x01)] + UPDATE
        surplus = rng.integers(0, 1024, (40, lanes, 3)) if f == 1 else None
        cut = 1000 if f == 2 else 0
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes, cut=cut, surplus=surplus))
    return lanes, frames


def plain_image(width, height, code):
    return np.full((height, 32 * width, 3), code, dtype=np.int64)


def pass_bound(width, height):
    return 3 * width * ((height + 31) // 32) + 400


CUT_WIDTH, CUT_HEIGHT = 2, 64
CUT_BLANK = 417
CUT_LENGTHS = [1, 30, 500, 1023]


def case_cut_overrun():
    lanes = 4
    frames = []
    for cut in CUT_LENGTHS:
        writes = geometry_writes(CUT_WIDTH, CUT_HEIGHT) + UPDATE if not frames else []
        frames.append(frame_spec(plain_image(CUT_WIDTH, CUT_HEIGHT, 600), lanes,
                                 gap=64 if not frames else CUT_BLANK, writes=writes))
        frames.append(frame_spec(plain_image(CUT_WIDTH, CUT_HEIGHT, 200), lanes, gap=CUT_BLANK))
        frames.append(frame_spec(plain_image(CUT_WIDTH, CUT_HEIGHT, 900), lanes, kind=1,
                                 gap=OVERRUN_GAP, cut=cut))
        frames.append(frame_spec(plain_image(CUT_WIDTH, CUT_HEIGHT, 300), lanes, gap=CUT_BLANK))
    frames.append(frame_spec(plain_image(CUT_WIDTH, CUT_HEIGHT, 600), lanes, gap=CUT_BLANK))
    cut_overrun_check(frames)
    return lanes, frames


def cut_overrun_check(frames):
    # the frame after each cut-short overrun is safe, and the one after it shows a map that the
    # passes of that safe frame filtered from the map of the frame before the overrun
    model, _, _ = lde.run_case(4, frames)
    if CUT_BLANK < pass_bound(CUT_WIDTH, CUT_HEIGHT):
        raise lde.ModelError('cut overrun: the blank is shorter than the pass bound')
    for number, entry in enumerate(model.log):
        if not entry['overrun']:
            continue
        before, shown, after = model.log[number - 1], model.log[number + 1], model.log[number + 2]
        if not entry['cut_short'] or not before['scene_cut'] or not shown['safe'] or shown['scene_cut']:
            raise lde.ModelError(f'cut overrun: frames {number - 1} to {number + 1} do not give the intended kinds')
        levels = set(after['front_level'].ravel().tolist())
        if len(levels) != 1 or levels & {int(before['filtered'].max()), int(shown['pooled'].max())}:
            raise lde.ModelError(f'cut overrun: frame {number + 2} does not tell a filtered map from either input')
    uncut = [dict(spec, cut=0, clocks=to_clocks(plain_image(CUT_WIDTH, CUT_HEIGHT, 900), 4))
             if spec['kind'] == 1 else spec for spec in frames]
    _, fronts, _ = lde.run_case(4, frames)
    _, uncut_fronts, _ = lde.run_case(4, uncut)
    if fronts[-2048:] == uncut_fronts[-2048:]:
        raise lde.ModelError('cut overrun: the last two frames are the same after a whole overrun frame')


def dark_image(width, height, rng, varied=False):
    top = np.full((height, 32 * width, 1), 60)
    if varied:
        block_row = (np.arange(height) // 32)[:, None]
        block_column = (np.arange(32 * width) // 32)[None, :]
        top = (30 + 30 * ((3 * block_column + block_row) % 4))[:, :, None]
    return (rng.random((height, 32 * width, 3)) * (top + 1)).astype(np.int64)


def case_geometry_change():
    lanes = 4
    rng = np.random.default_rng(1201)
    disable = [(lde.CONTROL, 0x00)] + UPDATE
    enable = [(lde.CONTROL, 0x01)] + UPDATE

    # bright frames first, so that the map words that the later widths leave unwritten hold high levels
    steps = [(6, 96, 0, geometry_writes(6, 96) + UPDATE), (6, 96, 0, []), (6, 96, 0, []),
             (2, 64, 0, geometry_writes(2, 64) + disable), (2, 64, 0, enable), (2, 64, 0, []), (2, 64, 0, []),
             (2, 64, 0, []),
             (6, 64, 0, [(lde.WIDTH, 6)] + disable), (6, 64, 0, enable), (6, 64, 0, []), (6, 64, 0, []),
             (6, 96, 0, word_writes(lde.HEIGHT, 96) + word_writes(lde.MIN_LEVEL, 1) + disable),
             (6, 96, 0, enable), (6, 96, 0, []), (6, 96, 0, []),
             (6, 80, 0, word_writes(lde.HEIGHT, 80) + disable), (6, 80, 0, enable), (6, 80, 0, []),
             (4, 128, 2, geometry_writes(4, 128) + UPDATE), (4, 128, 0, []), (4, 128, 0, [])]
    frames = []
    for number, (width, height, kind, writes) in enumerate(steps):
        if number == 0:
            gap = 64
        else:
            previous_width, previous_height = steps[number - 1][:2]
            gap = pass_bound(previous_width, previous_height)
            if kind == 2:
                gap = 2 * (previous_height * 32 * previous_width // lanes + gap)
        if number < 3:
            image = rng.integers(700, 1001, (height, 32 * width, 3))
        else:
            image = dark_image(width, height, rng, varied=number >= 12)
        frames.append(frame_spec(image, lanes, kind=kind, gap=gap, writes=writes))
    geometry_change_check(frames)
    return lanes, frames


def geometry_change_check(frames):
    # only the forced cut tells the passes after a change of W or HB from the frame sum rule, and a
    # height that keeps HB forces none
    model, _, _ = lde.run_case(4, frames)
    changes = {8: True, 12: True, 16: False}
    for number, forced in changes.items():
        entry = model.log[number]
        previous = model.log[number - 1]
        width = len(entry['pooled'][0])
        height = len(frames[number]['clocks']) * 4 // (32 * width)
        by_sum = abs(entry['sum'] - previous['sum']) > RESET_THRESHOLD * 32 * width * height
        if by_sum or entry['forced_cut'] != forced or entry['enable'] or not model.log[number + 1]['enable']:
            raise lde.ModelError(f'geometry change: frame {number} does not give the intended cut')
    if not model.log[3]['forced_cut'] or not model.log[19]['safe'] or not model.log[19]['forced_cut']:
        raise lde.ModelError('geometry change: frame 3 or the frame after idle has no forced cut')


def levels_image(width, height, pattern):
    image = np.zeros((height, 32 * width, 3), dtype=np.int64)
    x = np.arange(32 * width)
    ramp = (x * 64) // (32 * width)
    if pattern == 'split':
        image[:, :16 * width] = 120
        image[:, :16 * width, 1] = 90
        image[:, 16 * width:] = 1023
        image[40:48, :] = ramp[None, :, None]
    elif pattern == 'black':
        image[:] = (x % 21)[None, :, None]
    elif pattern == 'dark_ramp':
        image[:height // 2] = ramp[None, :, None]
        image[height // 2:] = ((x * 151) // (32 * width))[None, :, None]
        image[:, :, 2] = image[:, :, 2] // 2
    elif pattern == 'white':
        image[:] = 1023
    elif pattern == 'white_ramp':
        image[:height // 2] = 1023
        image[height // 2:] = ramp[None, :, None]
    return image


def case_levels():
    lanes, width, height = 4, 4, 64
    patterns = ['split', 'black', 'dark_ramp', 'white', 'white_ramp']
    frames = []
    for f, pattern in enumerate(patterns):
        writes = geometry_writes(width, height) + word_writes(lde.MIN_LEVEL, 64) + UPDATE \
            if f == 0 else []
        frames.append(frame_spec(levels_image(width, height, pattern), lanes,
                                 gap=64 if f == 0 else NORMAL_GAP, writes=writes))
    return lanes, frames


def case_update():
    lanes, width, height = 4, 4, 64
    rng = np.random.default_rng(71)
    frames = []
    for f in range(5):
        objects = [(30 + 10 * f, 20, 0, 0, 12, (1023, 1000, 900))] if f in (1, 2) else []
        objects += [(90, 45, 3, 0, 10, (900, 1023, 700))]
        if f >= 3:
            objects += [(20, 50, 0, 0, 8, (1023, 300, 300))]
        image = render(width, height, f, DAY, objects, 800 + f)
        if f == 0:
            writes = geometry_writes(width, height) + [(lde.CONTROL, 0x03), (lde.HOLD, 0xF2),
                                                       (lde.ATTACK, 128)] \
                + knot_writes(lde.FRONT_KNOT, lde.RESET_GAMMA_KNOTS, junk=0xF0) + UPDATE
        elif f == 1:
            writes = [(lde.ATTACK, 255), (lde.RELEASE, 128)] + word_writes(lde.CUT_THRESHOLD, 1) \
                + UPDATE
        elif f == 2:
            writes = [(lde.BLUR + k, c) for k, c in enumerate([96, 64, 48, 32, 16])] \
                + [(lde.HOLD, 0)] + word_writes(lde.CUT_THRESHOLD, 0xFFF) + UPDATE \
                + [(lde.RELEASE, 8)]
        elif f == 3:
            writes = [(lde.BLUR + k, c) for k, c in enumerate([128, 48, 16, 0, 0])] \
                + [(0x0025, 0x5A), (0x0200, 0x33), (0x01C0, 0x5A)]
        else:
            writes = knot_writes(lde.DECODE_KNOT, gamma_knots(2.0, lde.DECODE_START, 65535)) \
                + knot_writes(lde.FRONT_KNOT, gamma_knots(1 / 2.0, lde.FRONT_START, 4092)) \
                + knot_writes(lde.BACK_KNOT, gamma_knots(1 / 2.6, lde.BACK_START, 4092)) \
                + UPDATE
        vectors = field(int(rng.integers(1000)), {0: (0, 1), 1: (0, -1)})
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes, vectors=vectors))
    return lanes, frames


SLOPE = [(110, 60, 300, 40), (90, 40, 340, 30), (70, 80, 260, 20)]


def flat_image(width, height, code):
    image = np.full((height, 32 * width, 3), code, dtype=np.int64)
    image[:, ::7, 1] += 40
    image[::5, :, 2] -= 30
    return image


def case_map_rows():
    lanes, width, height = 4, 9, 130
    objects = lamps(width, height, 81, 3)
    frames = []

    # five map rows and three column groups, the last one column wide, with steep vertical
    # slopes in dark levels
    for f in range(2):
        image = render(width, height, f, SLOPE, objects, 1000 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height) + word_writes(lde.MIN_LEVEL, 1) + UPDATE
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP,
                                 writes=writes))

    # hold and release on a small map, with an overrun behind most frames
    small_width, small_height = 3, 32
    bright = flat_image(small_width, small_height, 700)
    dark = flat_image(small_width, small_height, 150)
    steps = [(2, bright), (0, bright), (1, bright), (0, dark), (1, dark), (0, dark),
             (1, dark), (0, bright), (1, bright), (0, dark), (0, dark)]
    for f, (kind, image) in enumerate(steps):
        writes = []
        gap = NORMAL_GAP
        if kind == 2:
            writes = geometry_writes(small_width, small_height) + [(lde.HOLD, 4), (lde.ATTACK, 255),
                                                                   (lde.RELEASE, 255)] \
                + word_writes(lde.CUT_THRESHOLD, 0xFFF) + UPDATE
            gap = 2 * (height * 32 * width // lanes + NORMAL_GAP)
        if kind == 1:
            gap = OVERRUN_GAP
        frames.append(frame_spec(image, lanes, kind=kind, gap=gap, writes=writes))
    return lanes, frames


def case_lanes2():
    lanes, width, height = 2, 4, 64
    objects = lamps(width, height, 91, 4)
    frames = []
    for f in range(4):
        image = render(width, height, f, DAY, objects, 900 + f)
        writes = []
        if f == 0:
            writes = geometry_writes(width, height) + [(lde.CONTROL, 0x03)] + UPDATE
        if f == 2:
            writes = knot_writes(lde.BACK_KNOT, gamma_knots(1 / 2.0, lde.BACK_START, 4092)) \
                + UPDATE
        frames.append(frame_spec(image, lanes, gap=64 if f == 0 else NORMAL_GAP, writes=writes,
                                 vectors=field(910 + f, {0: (1, 0), 1: (-1, 1)})))
    return lanes, frames


CASES = {
    'workload': case_workload,
    'reset_frames': case_reset_frames,
    'idle': case_idle,
    'mv_edges': case_mv_edges,
    'overrun': case_overrun,
    'geometry': case_geometry,
    'cut_overrun': case_cut_overrun,
    'geometry_change': case_geometry_change,
    'levels': case_levels,
    'update': case_update,
    'lanes2': case_lanes2,
    'map_rows': case_map_rows,
}

FAULT_CHECKS = {
    'overrun': overrun_load_check,
}


# output

def hex_lines(values, bits):
    digits = (bits + 3) // 4
    return ''.join(f'{int(v):0{digits}x}\n' for v in values)


def write_case(directory, name):
    lanes, frames = CASES[name]()
    if name in FAULT_CHECKS:
        FAULT_CHECKS[name](frames)
    model, fronts, backs = lde.run_case(lanes, frames)
    width = model.settings.width
    height = model.settings.height

    pixels = []
    for spec in frames:
        for i, clock in enumerate(spec['clocks']):
            word = 1 if i == 0 else 0
            for lane in reversed(range(lanes)):
                r, g, b = (int(c) for c in clock[lane])
                word = (word << 30) | (r << 20) | (g << 10) | b
            pixels.append(word)

    frame_words = [(spec['kind'] << 56) | (spec['gap'] << 32) | (spec['cut'] << 16)
                   | spec['surplus'] for spec in frames]
    ring = [(f << 24) | (address << 8) | data
            for f, spec in enumerate(frames) for address, data in spec['writes']]
    vectors = [(f << 16) | word for f, spec in enumerate(frames) for word in spec['vectors']]
    info = [lanes, width, height, len(frames), len(pixels), len(fronts), len(backs), len(ring)]

    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    files = {
        'info.hex': hex_lines(info, 32),
        'frames.hex': hex_lines(frame_words, 64),
        'pix.hex': hex_lines(pixels, 1 + 30 * lanes),
        'ring.hex': hex_lines(ring, 32),
        'mv.hex': hex_lines(vectors, 24),
        'front.hex': hex_lines(fronts, 1 + 30 * lanes),
        'back.hex': hex_lines(backs, 11),
    }
    for file_name, text in files.items():
        with open(os.path.join(path, file_name), 'w') as handle:
            handle.write(text)

    print(f'{name}: LANES {lanes}, W {width}, H {height}, {len(frames)} frames, '
          f'{len(pixels)} pixel words, {len(fronts)} front words, {len(backs)} back words, '
          f'{len(ring)} ring words, {len(vectors)} vector words')
    for entry in model.log:
        notes = []
        for key in ('safe', 'overrun', 'cut_short', 'scene_cut', 'forced_cut', 'vectors_used'):
            if entry.get(key):
                notes.append(key)
        if not entry['enable']:
            notes.append('disabled')
        if entry['surplus']:
            notes.append(f"surplus {entry['surplus']}")
        if 'sum' in entry:
            notes.append(f"sum {entry['sum']}")
        print(f"  frame {entry['frame']}: front {entry['front']}, back {entry['back']}, "
              + ', '.join(notes))
    print(f'  frame count {model.frame_count}, overrun count {model.overrun_count}, '
          f'geometry errors {model.geometry_errors}, write rejected {int(model.write_rejected)}')
    return model


README = """Test cases
==========

The folders here are generated by the reference model and must not be edited by hand.
They are rebuilt with::

    python3 model/gen_cases.py

which writes every case from fixed seeds, so a rerun gives identical files. Each folder
holds the files that the testbench reads with ``$readmemh``: ``info.hex``, ``frames.hex``,
``pix.hex``, ``ring.hex``, ``mv.hex``, ``front.hex`` and ``back.hex``. The generator also
prints, for each frame, whether it is safe, overrun or cut short, whether a scene cut
followed, and its front and back word counts.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - Content
   * - ``workload``
     - Moving bright objects on a smooth background with vectors in every frame, new decode
       and front tables before frame 2 and a scene cut after frame 3.
   * - ``reset_frames``
     - Reset values except the geometry. Frame 0 is safe and frame 1 shows its map.
   * - ``idle``
     - Frame 2 follows idle with new back tables loaded while idle, and frame 4 follows a
       display-off cycle. Both are safe frames followed by a scene cut.
   * - ``mv_edges``
     - Vectors at and beyond every map edge in four regions, words before the first
       marker, a restarted field, extra words, a field without marker, a short field and
       vector enable off.
   * - ``overrun``
     - Frame 2 starts after three idle clocks behind frame 1. Frame 3 shows the map of
       frame 1. Frame 6 starts 14 clocks after the clock of frame 5's last valid pixel
       (13 idle clocks), just after the passes have latched their settings, and its update
       loads a height of 2 and a cut threshold of 1. Frame 7 restores both and shows the
       map of frame 5, which has a scene cut only if the passes took the newly loaded
       values. Frame 9 starts 13 clocks after the clock of frame 8's last valid pixel, so
       its height of 34 loads one clock ahead of the latch, and frame 10 shows the map of
       frame 8, which has a scene cut only with that height.
   * - ``geometry``
     - An odd height that the block rounds down, a minimum level of 0, surplus clocks
       after frame 1, frame 2 cut short after 1000 clocks, and the enable bit clear in
       frame 1.
   * - ``cut_overrun``
     - Four times over, a frame of code 600, a scene cut to code 200 after 417 idle clocks,
       an overrun frame of code 900 that starts after three idle clocks and is cut short
       after 1, 30, 500 and 1023 clocks in turn, and a frame of code 300 that starts after
       417 idle clocks and is safe. The frame after it shows the map that the safe frame's
       passes filtered from the map of code 200.
   * - ``geometry_change``
     - Bright frames at a width of 6 and a height of 96, then dark frames at a width of 2
       and a height of 64, a width of 6, a height of 96 with a minimum level of 1 and a
       height of 80, each loaded with the enable bit clear and followed by frames with it
       set, and after idle a width of 4 and a height of 128. Each change of the width or
       of the block rows forces a scene cut, and the height of 80, which keeps three block
       rows, forces none.
   * - ``levels``
     - A minimum level of 64 with dark, black, white and dark-ramp fields.
   * - ``update``
     - Attack, release, hold, threshold, blur and table changes between frames, a
       saturating blur, a write taken without ``UPDATE``, a write rejected while an
       update is pending, and writes to reserved and unmapped addresses, one of them in the
       table page.
   * - ``lanes2``
     - Two lanes, so each back row goes out whole in the even line.
   * - ``map_rows``
     - A map of nine columns and five rows with steep vertical slopes in dark levels, then
       after idle a three-column map that rises, falls for a hold of four frames with full
       attack and release and no scene cut, rises and falls again, with four overrun frames.

For ``overrun`` the generator also checks that frame 5 takes no scene cut with its own
settings, takes one with either value that frame 6 loads, and that such a cut would change
the output of frame 7. It checks too that frame 8 takes a scene cut only with the height
that frame 9 loads, and that frame 10 shows it.

For ``cut_overrun`` the generator also checks that each frame after an overrun is safe
and takes no scene cut, that the frame after it shows a level equal to neither its own
pooled level nor the map from before the overrun, and that the last two frames change when
the overrun frames are sent whole. For ``geometry_change`` it checks that the frame sum
alone would give no scene cut at the three changes made with the enable bit clear.

The expected outputs assume that a display-off cycle writes ``CONTROL`` as last written
with bit 2 set, then as last written, each followed by ``UPDATE``, and that every vector
word tagged for a frame is taken before that frame's last valid clock.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('cases', nargs='*', default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        shutil.rmtree(os.path.join(args.out, name), ignore_errors=True)
        write_case(args.out, name)
    with open(os.path.join(args.out, 'README.rst'), 'w') as handle:
        handle.write(README)


if __name__ == '__main__':
    main()
