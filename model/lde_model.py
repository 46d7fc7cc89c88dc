import numpy as np

FULL_LEVEL = 4095
FIELD_WORDS = 510
FIELD_MARKER = 0x8000
REGIONS_PER_ROW = 30

# The passes' settings are latched at the end of pooling, 13 clocks after the input register
# takes a frame's last valid clock. An overrun frame start that follows that clock by this many
# idle input clocks or more loads its update after the latch, so the passes keep the old
# settings. One that comes sooner loads ahead of the latch, and the passes take the new ones.
LATCH_GAP = 13

DECODE_START = [0, 4, 8, 16, 32, 64] + [128 + 64 * (s - 6) for s in range(6, 12)] \
    + [512 + 128 * (s - 12) for s in range(12, 16)] + [1024]
DECODE_SHIFT = [2, 2, 3, 4, 5, 6] + [6] * 6 + [7] * 4

FRONT_START = [0, 32] + [2 ** (s + 4) for s in range(2, 9)] \
    + [8192 * (s - 8) for s in range(9, 16)] + [65536]
FRONT_SHIFT = [5, 5] + [s + 4 for s in range(2, 9)] + [13] * 7

BACK_START = [0, 2] + [2 ** s for s in range(2, 9)] + [512 * (s - 8) for s in range(9, 16)] + [4096]
BACK_SHIFT = [1, 1] + [s for s in range(2, 9)] + [9] * 7

RESET_DECODE_KNOTS = [0, 0, 2, 7, 32, 147, 676, 1648, 3104, 5072, 7574, 10632, 14263,
                      23303, 34802, 48853, 65535]
RESET_GAMMA_KNOTS = [0, 128, 175, 240, 329, 451, 618, 847, 1160, 1590, 2179, 2620, 2986,
                     3305, 3590, 3851, 4092]

CONTROL = 0x0000
UPDATE = 0x0001
STATUS = 0x0002
FRAME_COUNT = 0x0003
OVERRUN_COUNT = 0x0004
GEOMETRY_ERRORS = 0x0005
WIDTH = 0x0010
HEIGHT = 0x0011
ATTACK = 0x0020
RELEASE = 0x0021
HOLD = 0x0022
CUT_THRESHOLD = 0x0023
BLUR = 0x0030
MIN_LEVEL = 0x0038
DECODE_KNOT = 0x0100
FRONT_KNOT = 0x0140
BACK_KNOT = 0x0180


class ModelError(Exception):
    pass


def segment_starts_check():
    for starts, shifts, end in ((DECODE_START, DECODE_SHIFT, 1024),
                                (FRONT_START, FRONT_SHIFT, 65536),
                                (BACK_START, BACK_SHIFT, 4096)):
        assert starts[16] == end
        for s in range(16):
            assert starts[s] + (1 << shifts[s]) == starts[s + 1]


segment_starts_check()


# table evaluation

def piecewise(knots, starts, shifts, values):
    values = np.asarray(values, dtype=np.int64)
    segment = np.searchsorted(np.asarray(starts[1:]), values, side='right')
    knots = np.asarray(knots, dtype=np.int64)
    base = np.asarray(starts, dtype=np.int64)[segment]
    shift = np.asarray(shifts, dtype=np.int64)[segment]
    slope = knots[segment + 1] - knots[segment]
    return knots[segment] + ((slope * (values - base)) >> shift)


def decode_table(knots):
    return piecewise(knots, DECODE_START, DECODE_SHIFT, np.arange(1024))


def encode_codes(e):
    return np.where(e < 0, 0, np.minimum(1023, (e + 2) >> 2))


def front_table(knots):
    return encode_codes(piecewise(knots, FRONT_START, FRONT_SHIFT, np.arange(65536)))


def back_table(knots):
    return encode_codes(piecewise(knots, BACK_START, BACK_SHIFT, np.arange(4096)))


# reciprocal and scaling

def reciprocal(b):
    b = int(b)
    if not 1 <= b <= FULL_LEVEL:
        raise ModelError(f'back level {b} out of range')
    shift = 12 - b.bit_length()
    normalized = b << shift
    return (FULL_LEVEL << 17) // normalized, shift


RECIPROCAL = np.zeros(4096, dtype=np.int64)
NORMALIZE_SHIFT = np.zeros(4096, dtype=np.int64)
for _b in range(1, 4096):
    RECIPROCAL[_b], NORMALIZE_SHIFT[_b] = reciprocal(_b)


def scale(lin, b):
    lin = np.asarray(lin, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    if np.any(b < 1) or np.any(b > FULL_LEVEL):
        raise ModelError('back level out of range')
    return np.minimum(65535, ((lin * RECIPROCAL[b]) << NORMALIZE_SHIFT[b]) >> 17)


# register file and shadows

class Settings:
    def __init__(self, regs):
        def word(address, mask):
            return (regs[address] | (regs[address + 1] << 8)) & mask

        control = regs[CONTROL]
        self.enable = bool(control & 1)
        self.vector_enable = bool(control & 2)
        self.display_off = bool(control & 4)
        width = regs[WIDTH]
        self.width = 1 if width == 0 else min(width, 120)
        height = word(HEIGHT, 0xFFF) & ~1
        self.height = max(2, min(height, 2160))
        self.attack = regs[ATTACK]
        self.release = regs[RELEASE]
        self.hold = regs[HOLD] & 0xF
        self.cut_threshold = word(CUT_THRESHOLD, 0xFFF)
        self.blur = [regs[BLUR + k] for k in range(5)]
        self.min_level = max(1, word(MIN_LEVEL, 0xFFF))
        self.decode_knots = [word(DECODE_KNOT + 2 * k, 0xFFFF) for k in range(17)]
        self.front_knots = [word(FRONT_KNOT + 2 * k, 0xFFF) for k in range(17)]
        self.back_knots = [word(BACK_KNOT + 2 * k, 0xFFF) for k in range(17)]
        self.decode = decode_table(self.decode_knots)
        self.front = front_table(self.front_knots)
        self.back = back_table(self.back_knots)

    @property
    def block_rows(self):
        return (self.height + 31) // 32

    def line_geometry(self):
        return (self.width, self.height, self.min_level)


def reset_registers():
    regs = {CONTROL: 0x01, UPDATE: 0, STATUS: 0, FRAME_COUNT: 0, OVERRUN_COUNT: 0,
            GEOMETRY_ERRORS: 0, WIDTH: 120, HEIGHT: 2160 & 0xFF, HEIGHT + 1: 2160 >> 8,
            ATTACK: 64, RELEASE: 16, HOLD: 4, CUT_THRESHOLD: 256 & 0xFF,
            CUT_THRESHOLD + 1: 256 >> 8, 0x0025: 0, 0x0026: 0,
            MIN_LEVEL: 32, MIN_LEVEL + 1: 0}
    for k, c in enumerate([60, 50, 30, 14, 4]):
        regs[BLUR + k] = c
    for k in range(17):
        regs[DECODE_KNOT + 2 * k] = RESET_DECODE_KNOTS[k] & 0xFF
        regs[DECODE_KNOT + 2 * k + 1] = RESET_DECODE_KNOTS[k] >> 8
        for base in (FRONT_KNOT, BACK_KNOT):
            regs[base + 2 * k] = RESET_GAMMA_KNOTS[k] & 0xFF
            regs[base + 2 * k + 1] = RESET_GAMMA_KNOTS[k] >> 8
    return regs


def write_mask(address):
    if address == CONTROL:
        return 0x07
    if address in (WIDTH, HEIGHT, ATTACK, RELEASE, CUT_THRESHOLD, MIN_LEVEL):
        return 0xFF
    if address in (HEIGHT + 1, CUT_THRESHOLD + 1, MIN_LEVEL + 1, HOLD):
        return 0x0F
    if BLUR <= address <= BLUR + 4:
        return 0xFF
    if DECODE_KNOT <= address <= DECODE_KNOT + 33:
        return 0xFF
    if FRONT_KNOT <= address <= FRONT_KNOT + 33 or BACK_KNOT <= address <= BACK_KNOT + 33:
        return 0xFF if address % 2 == 0 else 0x0F
    return 0


# block model

class LdeModel:
    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ModelError('LANES must be 2 or 4')
        self.lanes = lanes
        self.regs = reset_registers()
        self.settings = Settings(self.regs)
        self.pass_settings = self.settings
        self.update_pending = False
        self.write_rejected = False
        self.idle = False
        self.frames_taken = 0
        self.frame_count = 0
        self.overrun_count = 0
        self.geometry_errors = 0

        self.next_safe = True
        self.map_valid = False
        self.map_geometry = None
        self.filtered = None
        self.hold_count = None
        self.previous_sum = None
        self.blurred = None
        self.line_words = None
        self.line_geometry = None
        self.waiting_passes = None

        self.vector_memory = [0] * FIELD_WORDS
        self.vector_address = None
        self.field_complete = False
        self.log = []

    # registers

    def load_shadows(self):
        self.settings = Settings(self.regs)
        self.update_pending = False

    def write(self, address, data):
        data &= 0xFF
        if self.update_pending:
            self.write_rejected = True
            return False
        if address == UPDATE:
            if data & 1:
                if self.idle or self.frames_taken == 0:
                    self.load_shadows()
                else:
                    self.update_pending = True
            return True
        if address == STATUS:
            if data & 2:
                self.write_rejected = False
            return True
        mask = write_mask(address)
        if mask:
            self.regs[address] = data & mask
        return True

    def read(self, address):
        if address == UPDATE:
            return int(self.update_pending)
        if address == STATUS:
            return int(self.idle) | (int(self.write_rejected) << 1)
        if address == FRAME_COUNT:
            return self.frame_count & 0xFF
        if address == OVERRUN_COUNT:
            return self.overrun_count & 0xFF
        if address == GEOMETRY_ERRORS:
            return self.geometry_errors & 0xFF
        if write_mask(address):
            return self.regs[address]
        return 0

    # vector stream

    def vector_word(self, word):
        word &= 0xFFFF
        if word == FIELD_MARKER:
            self.vector_address = 0
            self.field_complete = False
            return
        if self.vector_address is None:
            return
        self.vector_memory[self.vector_address] = word
        self.vector_address += 1
        if self.vector_address == FIELD_WORDS:
            self.vector_address = None
            self.field_complete = True

    def take_field(self, vector_enable):
        used = self.field_complete and vector_enable
        self.field_complete = False
        dy = np.zeros(FIELD_WORDS, dtype=np.int64)
        dx = np.zeros(FIELD_WORDS, dtype=np.int64)
        if used:
            for k, word in enumerate(self.vector_memory):
                dy[k] = ((word >> 8) ^ 0x80) - 0x80
                dx[k] = ((word & 0xFF) ^ 0x80) - 0x80
        return used, dy, dx

    # idle

    def enter_idle(self, display_off=False):
        self.idle = True
        self.next_safe = True
        self.map_valid = False
        self.vector_address = None
        self.field_complete = False
        if self.update_pending:
            self.load_shadows()
        if display_off:
            control = self.regs[CONTROL]
            self.write(CONTROL, control | 4)
            self.write(UPDATE, 1)
            self.write(CONTROL, control & 3)
            self.write(UPDATE, 1)

    # passes

    def pool(self, lin):
        s = self.settings
        level = lin.max(axis=2) >> 4
        rows = s.block_rows
        padded = np.zeros((rows * 32, s.width * 32), dtype=np.int64)
        padded[:s.height] = level
        blocks = padded.reshape(rows, 32, s.width, 32).max(axis=(1, 3))
        return blocks, int(level.sum())

    def temporal_filter(self, pooled, scene_cut, dy, dx):
        s = self.pass_settings
        rows, width = pooled.shape
        if scene_cut:
            return pooled.copy(), np.zeros_like(pooled)
        by, bx = np.indices((rows, width))
        region = (by >> 2) * REGIONS_PER_ROW + (bx >> 2)
        sx = np.clip(bx + dx[region], 0, width - 1)
        sy = np.clip(by + dy[region], 0, rows - 1)
        q = self.filtered[sy, sx]
        h = self.hold_count[sy, sx]
        p = pooled
        difference = p - q
        rise = np.maximum((difference > 0).astype(np.int64),
                          (np.maximum(difference, 0) * s.attack) >> 8)
        fall = np.maximum(1, (np.maximum(-difference, 0) * s.release) >> 8)
        level = np.where(p >= q, q + rise, np.where(h > 0, q, q - fall))
        hold = np.where(p >= q, s.hold, np.where(h > 0, h - 1, 0))
        return level, hold

    def blur(self, source, axis):
        c = self.pass_settings.blur
        size = source.shape[axis]
        total = np.zeros_like(source)
        for k in range(-4, 5):
            index = np.clip(np.arange(size) + k, 0, size - 1)
            total = total + c[abs(k)] * np.take(source, index, axis=axis)
        return np.minimum(FULL_LEVEL, (total + 128) >> 8)

    def fill_line_words(self):
        s = self.pass_settings
        rows = s.block_rows
        floor_level = s.min_level
        words = []
        for y in range(s.height // 2):
            n = 2 * y - 15
            if n < 0:
                v = self.blurred[0]
            elif (n >> 5) >= rows - 1:
                v = self.blurred[rows - 1]
            else:
                k = n >> 5
                f = n & 31
                v = (self.blurred[k] * (32 - f) + self.blurred[k + 1] * f + 16) >> 5
            level = np.clip(v, floor_level, FULL_LEVEL)
            row = []
            for j in range(s.width + 1):
                low = int(level[max(j - 1, 0)])
                high = int(level[min(j, s.width - 1)])
                row.append(low | (high << 12))
            words.append(row)
        self.line_words = np.array(words, dtype=np.int64)
        self.line_geometry = s.line_geometry()

    def run_passes(self, pooled, frame_sum):
        s = self.pass_settings
        geometry = (s.width, s.block_rows)
        threshold = s.cut_threshold * 32 * s.width * s.height
        forced = not self.map_valid or self.map_geometry != geometry
        scene_cut = forced or abs(frame_sum - self.previous_sum) > threshold
        used, dy, dx = self.take_field(s.vector_enable)
        level, hold = self.temporal_filter(pooled, scene_cut, dy, dx)
        self.filtered = level
        self.hold_count = hold
        horizontal = self.blur(level, axis=1)
        self.blurred = self.blur(horizontal, axis=0)
        self.fill_line_words()
        self.map_valid = True
        self.map_geometry = geometry
        self.previous_sum = frame_sum
        return scene_cut, forced, used

    # display levels

    def levels(self, safe):
        s = self.settings
        width = s.width
        rows = s.height // 2
        if safe or not s.enable:
            return (np.full((rows, 32 * width), FULL_LEVEL, dtype=np.int64),
                    np.full((rows, 16 * width), FULL_LEVEL, dtype=np.int64))
        if self.line_geometry != s.line_geometry():
            raise ModelError('width, height or minimum level changed before a displayed map')
        low = self.line_words & 0xFFF
        high = self.line_words >> 12

        def interpolate(u):
            j = u >> 6
            f = u & 63
            return (low[:, j] * (64 - f) + high[:, j] * f + 32) >> 6

        front = interpolate(2 * np.arange(32 * width) + 33)
        back = interpolate(4 * np.arange(16 * width) + 34)
        return front, back

    # one input frame

    def latch_passes(self):
        if self.waiting_passes is None:
            return
        pooled, frame_sum, entry = self.waiting_passes
        self.waiting_passes = None
        self.pass_settings = self.settings
        scene_cut, forced, used = self.run_passes(pooled, frame_sum)
        entry.update(sum=frame_sum, scene_cut=scene_cut, forced_cut=forced,
                     vectors_used=used, pooled=pooled, filtered=self.filtered,
                     blurred=self.blurred)

    def frame(self, clocks, kind=0, vector_words=(), gap=None, early_load=False):
        # clocks holds the codes of every valid clock of the frame, surplus clocks included, and
        # with early_load the passes wait for latch_passes, so that the next frame's load comes first
        clocks = np.asarray(clocks, dtype=np.int64)
        if kind == 1 and self.update_pending and (gap is None or gap < LATCH_GAP):
            raise ModelError('an overrun frame start ahead of the pass latch must load before latch_passes')
        if self.update_pending:
            self.load_shadows()
        self.idle = False
        self.frames_taken += 1
        self.frame_count += 1
        s = self.settings
        if s.display_off:
            raise ModelError('display off is set, so the block takes no frame')
        lanes = self.lanes
        per_line = 32 * s.width // lanes
        total = s.height * per_line
        active = clocks[:total]
        surplus = len(clocks) - len(active)
        cut_short = len(active) < total
        overrun = kind == 1
        safe = self.next_safe or overrun

        lin = s.decode[active]
        front_level, back_level = self.levels(safe)
        index = np.arange(len(active))
        y = index // per_line
        n = index % per_line
        x = n[:, None] * lanes + np.arange(lanes)[None, :]
        b = front_level[(y // 2)[:, None], x]
        out = scale(lin, b[:, :, None])
        codes = s.front[out]
        front = []
        for i in range(len(active)):
            word = 1 if i == 0 else 0
            for lane in reversed(range(lanes)):
                r, g, bb = codes[i, lane]
                word = (word << 30) | (int(r) << 20) | (int(g) << 10) | int(bb)
            front.append(word)

        back = []
        position = (y % 2) * per_line + n
        for i in np.nonzero(position < 16 * s.width)[0]:
            code = int(s.back[back_level[y[i] // 2, position[i]]])
            start = 1 if (y[i] == 0 and position[i] == 0) else 0
            back.append((start << 10) | code)

        for word in vector_words:
            self.vector_word(word)

        entry = {'frame': self.frame_count - 1, 'safe': safe, 'overrun': overrun,
                 'cut_short': cut_short, 'surplus': surplus, 'enable': s.enable,
                 'front': len(front), 'back': len(back)}
        if cut_short or surplus:
            self.geometry_errors += 1
        if overrun:
            self.overrun_count += 1
            self.next_safe = cut_short
        elif cut_short:
            self.map_valid = False
            self.next_safe = True
        else:
            full = lin.reshape(s.height, 32 * s.width, 3)
            pooled, frame_sum = self.pool(full)
            self.next_safe = False
            self.waiting_passes = (pooled, frame_sum, entry)
            if not early_load:
                self.latch_passes()
        entry['front_level'] = front_level
        entry['back_level'] = back_level
        self.log.append(entry)
        return front, back, entry


def run_case(lanes, frames):
    model = LdeModel(lanes)
    fronts = []
    backs = []
    early = False
    for number, spec in enumerate(frames):
        kind = spec.get('kind', 0)
        if kind in (2, 3):
            if number == 0:
                raise ModelError('frame 0 cannot follow idle')
            model.enter_idle(display_off=(kind == 3))
        if kind == 3 and spec.get('writes'):
            raise ModelError('ring writes beside a display-off cycle are not modelled')
        if not early:
            for address, data in spec.get('writes', ()):
                model.write(address, data)

        # an overrun frame start ahead of the pass latch loads its update before the passes
        following = frames[number + 1] if number + 1 < len(frames) else {}
        early = following.get('kind', 0) == 1 and following.get('gap', LATCH_GAP) < LATCH_GAP
        front, back, _ = model.frame(spec['clocks'], kind, spec.get('vectors', ()), spec.get('gap'), early)
        if early:
            for address, data in following.get('writes', ()):
                model.write(address, data)
            if model.update_pending:
                model.load_shadows()
            model.latch_passes()
        fronts.extend(front)
        backs.extend(back)
    return model, fronts, backs
