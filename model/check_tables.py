import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lde_model as lde  # noqa: E402
import gen_cases  # noqa: E402

DECODE_ABS_LIMIT = 328
DECODE_RATIO_LIMIT = 1.25
DECODE_DARK_LIMIT = 2
GAMMA_CODE_LIMIT = 10
RANDOM_SAMPLES = 200000


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f'  pass  {message}')
        else:
            print(f'  FAIL  {message}')
            self.failures += 1


# reset tables against gamma 2.2

def check_tables(check, decode_knots):
    print('reset tables')
    formula = [round(65535 * (b / 1024) ** 2.2) for b in lde.DECODE_START]
    check.expect(decode_knots == formula, 'decode knots equal round(65535*(BD[k]/1024)**2.2)')
    for name, starts in (('front', lde.FRONT_START), ('back', lde.BACK_START)):
        knots = [min(4092, round(4092 * (b / starts[16]) ** (1 / 2.2))) for b in starts]
        check.expect(knots == lde.RESET_GAMMA_KNOTS, f'{name} knots equal the gamma formula')

    codes = np.arange(1024)
    decode = lde.decode_table(decode_knots)
    ideal = 65535 * (codes / 1023) ** 2.2
    error = decode - ideal
    worst = int(np.argmax(np.abs(error)))
    print(f'  decode worst error {error[worst]:+.1f} at code {worst} '
          f'(table {decode[worst]}, ideal {ideal[worst]:.1f})')
    check.expect(abs(error[worst]) <= DECODE_ABS_LIMIT,
                 f'decode error within {DECODE_ABS_LIMIT} at every code')
    dark = np.abs(error[:16]).max()
    print(f'  decode worst error below code 16 {dark:.2f}')
    check.expect(dark <= DECODE_DARK_LIMIT, f'decode error within {DECODE_DARK_LIMIT} below code 16')
    ratio = decode[16:] / ideal[16:]
    far = int(np.argmax(np.abs(np.log(ratio)))) + 16
    print(f'  decode worst ratio from code 16 {decode[far] / ideal[far]:.4f} at code {far}')
    check.expect(1 / DECODE_RATIO_LIMIT <= decode[far] / ideal[far] <= DECODE_RATIO_LIMIT,
                 f'decode ratio within 1/{DECODE_RATIO_LIMIT} to {DECODE_RATIO_LIMIT} from code 16')
    check.expect(bool(np.all(np.diff(decode) >= 0)), 'decode table never falls')

    for name, table, top in (('front', lde.front_table(lde.RESET_GAMMA_KNOTS), 65535),
                             ('back', lde.back_table(lde.RESET_GAMMA_KNOTS), 4095)):
        levels = np.arange(top + 1)
        ideal = 1023 * (levels / top) ** (1 / 2.2)
        error = table - ideal
        worst = int(np.argmax(np.abs(error)))
        print(f'  {name} gamma worst error {error[worst]:+.2f} codes at level {worst} '
              f'(table {table[worst]}, ideal {ideal[worst]:.2f})')
        check.expect(abs(error[worst]) <= GAMMA_CODE_LIMIT,
                     f'{name} gamma error within {GAMMA_CODE_LIMIT} codes')
        check.expect(bool(np.all(np.diff(table) >= 0)), f'{name} gamma never falls')

    round_trip = lde.front_table(lde.RESET_GAMMA_KNOTS)[decode] - codes
    print(f'  decode then front gamma: code error {round_trip.min():+d} to {round_trip.max():+d}')
    check.expect(int(np.abs(round_trip).max()) <= GAMMA_CODE_LIMIT,
                 f'decode then front gamma within {GAMMA_CODE_LIMIT} codes')


# front level times back level restores the input

def check_product(check):
    print('front times back level')
    rng = np.random.default_rng(2024)
    decode = lde.decode_table(lde.RESET_DECODE_KNOTS)
    lin = np.concatenate([decode[rng.integers(0, 1024, RANDOM_SAMPLES)],
                          rng.integers(0, 65536, RANDOM_SAMPLES)])
    level = np.concatenate([rng.integers(1, 4096, RANDOM_SAMPLES),
                            rng.integers(1, 65, RANDOM_SAMPLES)])
    rng.shuffle(level)
    lowest = (lin * 4095 + 65534) // 65535
    unclipped = lowest + (rng.random(len(lin)) * (4096 - np.maximum(lowest, 1))).astype(np.int64)
    lin = np.concatenate([lin, lin])
    level = np.concatenate([level, np.clip(unclipped, 1, 4095), np.arange(1, 4096)])
    lin = np.concatenate([lin, np.full(4095, 65535)])
    out = lde.scale(lin, level)

    # out * b / 4095 lies in (lin - lin/2**17 - 1, lin], and a clip means lin * 4095 / b >= 65535
    product = out * level * 2 ** 17
    target = lin * 4095 * 2 ** 17
    clipped = out == 65535
    over = (product > target) & ~clipped
    under = (product <= target - lin * 4095 - 4095 * 2 ** 17) & ~clipped
    false_clip = clipped & (lin * 4095 < 65535 * level)
    shortfall = (target - product)[~clipped] / (4095 * 2 ** 17)
    print(f'  {len(lin)} samples, {int(clipped.sum())} clipped, '
          f'largest shortfall {shortfall.max():.4f} of one input step')
    check.expect(not over.any(), 'front times b/4095 never exceeds the input level')
    check.expect(not under.any(), 'front times b/4095 is short by under lin/2**17 + 1')
    check.expect(not false_clip.any(), 'the clip acts only where lin*4095/b reaches full scale')
    check.expect(bool(np.all(lde.scale(lin, np.full_like(lin, 4095)) == lin)),
                 'b = 4095 scales by exact unity')


def check_minimum(check):
    print('field below the minimum level')
    lanes, frames = gen_cases.case_levels()
    model, fronts, backs = lde.run_case(lanes, frames)
    minimum = model.settings.min_level
    entry = model.log[2]
    check.expect(minimum == 64, 'levels case runs with MIN_LEVEL 64')
    check.expect(not entry['safe'] and entry['enable'], 'frame 2 shows the map of frame 1')
    check.expect(int(model.log[1]['blurred'].max()) < minimum,
                 f"blurred map of frame 1 lies below the minimum (largest {model.log[1]['blurred'].max()})")
    check.expect(bool(np.all(entry['front_level'] == minimum)), 'lane back level equals the minimum')
    check.expect(bool(np.all(entry['back_level'] == minimum)), 'back output level equals the minimum')
    start = sum(earlier['back'] for earlier in model.log[:2])
    codes = {word & 0x3FF for word in backs[start:start + entry['back']]}
    expected = int(model.settings.back[minimum])
    check.expect(codes == {expected}, f'back pixels of frame 2 all encode level {minimum} as {expected}')
    for shown in model.log:
        if shown['safe'] or not shown['enable']:
            continue
        check.expect(int(shown['front_level'].min()) >= minimum
                     and int(shown['back_level'].min()) >= minimum,
                     f"frame {shown['frame']} levels never fall below the minimum")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--perturb-knot', type=int, metavar='DELTA', default=0,
                        help='add DELTA to reset decode knot 8 before checking')
    parser.add_argument('--perturb-reciprocal', type=int, metavar='DELTA', default=0,
                        help='add DELTA to every reciprocal before checking')
    args = parser.parse_args()

    knots = list(lde.RESET_DECODE_KNOTS)
    knots[8] += args.perturb_knot
    lde.RECIPROCAL[1:] += args.perturb_reciprocal

    check = Checker()
    check_tables(check, knots)
    check_product(check)
    check_minimum(check)
    if check.failures:
        print(f'model check FAILED: {check.failures} failures')
        return 1
    print('model check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
