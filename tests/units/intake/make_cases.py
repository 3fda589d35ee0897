#!/usr/bin/env python3
"""Write the intake unit bench's cases (shots and expected map words) from model.intake()."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fec_model as model  # noqa: E402

HEADER_WORDS = 16
FULL_RATE = 1
NO_STALL = 2
MUST_STALL = 4
NEXT_FRAME_WORDS = 3

# small areas keep most pixel sums below 2**16, so that shift 0 shows them exactly
SMALL = (1, 7)


def small_shot(rng, row, column, end=False, dose_max=60):
    return model.pack_shot(row, column, rng.randint(*SMALL), rng.randint(*SMALL),
                           rng.randint(1, dose_max), end)


def bypass_patterns(rng, side):
    """A A, A B A, A B C A, A B C D A and same-pixel runs, back to back in a few rows."""
    shots = []
    for row in range(0, min(side, 12)):
        columns = rng.sample(range(side), 4)
        a, b, c, d = columns
        for pattern in ([a, a], [a, b, a], [a, b, c, a], [a, b, c, d, a], [a, b, a, b, a],
                        [a] * 9, [b, a, a, c, a]):
            for column in pattern:
                shots.append((row, column))
        # a run of one pixel long enough to wrap nothing but to test every bypass depth
        shots.extend((row, d) for _ in range(7))
    return [small_shot(rng, r, c) for r, c in shots]


def end_frame(shots, rng, side):
    """Mark the last shot as the end; append records that belong to the next frame."""
    last = model.unpack_shot(shots[-1])
    shots[-1] = model.pack_shot(last["row"], last["column"], last["width"], last["height"],
                                last["dose"], True)
    for _ in range(NEXT_FRAME_WORDS):
        shots.append(small_shot(rng, rng.randrange(side), rng.randrange(side)))
    return shots


def full_rows(rng, side, rows, per_row, pixels=None, dose_max=60):
    shots = []
    for row in rows:
        for _ in range(per_row):
            column = rng.randrange(side) if pixels is None else rng.choice(pixels)
            shots.append(small_shot(rng, row, column, dose_max=dose_max))
    return shots


def make_cases(rng):
    cases = []

    def add(name, tiles_minus_one, shots, flags=FULL_RATE, shift=0, dose=None):
        side = model.TILE * (tiles_minus_one + 1)
        cases.append({
            "name": name,
            "config": model.Config(map_size=tiles_minus_one, density_shift=shift,
                                   initial_dose=rng.randrange(1 << 16) if dose is None else dose),
            "shots": end_frame(shots, rng, side),
            "flags": flags,
        })

    # accumulate patterns at full rate
    add("bypass", 3, bypass_patterns(rng, 176))
    add("bypass_gaps", 3, bypass_patterns(rng, 176), flags=0)
    # four pixels in one row, back to back, every order
    add("four_pixels", 3, full_rows(rng, 176, [3, 4], 300, pixels=[10, 11, 12, 13], dose_max=3))
    add("one_pixel", 3, full_rows(rng, 176, [7], 400, pixels=[99], dose_max=3))

    # large areas: wrap modulo 2**40 and the upper bits through the shift
    big = [model.pack_shot(2, 5, 4095, 4095, 65535)] * 3 + \
          [model.pack_shot(2, 6, rng.randrange(4096), rng.randrange(4096), rng.randrange(65536))
           for _ in range(40)]
    add("wrap", 3, big, shift=24)
    add("shift_39", 0, [model.pack_shot(1, 1, 4095, 4095, 65535)] * 2, shift=39)
    add("shift_40", 0, [model.pack_shot(1, 1, 4095, 4095, 65535)] * 2, shift=40)
    add("shift_63", 0, [model.pack_shot(1, 1, 4095, 4095, 65535)] * 2, shift=63)
    add("saturate", 1, [model.pack_shot(3, 3, 4095, 4095, 65535)] * 2, shift=16)
    # sums either side of 2**16 and 2**17
    edge = [model.pack_shot(2, 0, 1, 1, 65535), model.pack_shot(2, 1, 16, 16, 256),
            model.pack_shot(2, 2, 2, 1, 65535), model.pack_shot(2, 3, 1, 1, 65535),
            model.pack_shot(2, 3, 1, 1, 1), model.pack_shot(2, 4, 1, 1, 65535),
            model.pack_shot(2, 4, 1, 1, 65535), model.pack_shot(2, 4, 1, 1, 2)]
    add("saturate_edge", 0, edge)
    add("saturate_edge_shift", 0, edge, shift=1)

    # drops: backwards rows, rows and columns beyond the map, a dropped end record
    drops = []
    for row in (0, 5, 5, 9, 30):
        drops += full_rows(rng, 44, [row], 20)
        drops.append(small_shot(rng, row - 1 if row else 0, 3))
        drops.append(small_shot(rng, 44, 3))
        drops.append(small_shot(rng, row, 44))
        drops.append(small_shot(rng, 200, 250))
    drops.append(small_shot(rng, 3, 3))
    add("drops", 0, drops)
    add("dropped_end", 1, full_rows(rng, 88, [1, 2], 50) + [small_shot(rng, 100, 0)])
    add("empty", 2, [small_shot(rng, 150, 0)])
    add("drops_saturate", 0, [small_shot(rng, 50, 0)] * 65600 + [small_shot(rng, 43, 43)])

    # skipped rows, including the first and the last
    add("skipped", 3, full_rows(rng, 176, [2, 3, 40, 41, 43, 120, 175], 30))
    add("skipped_even", 3, full_rows(rng, 176, [1, 3, 5, 9, 11, 100, 102], 95))

    # short rows stall; a row of at least 3 + 4 x (words a row) shots does not
    add("short_rows", 3, full_rows(rng, 176, range(0, 40), 5))
    add("single_shot_rows", 2, full_rows(rng, 132, range(0, 132), 1))
    add("rows_92", 3, full_rows(rng, 176, range(10, 30), 92), flags=FULL_RATE | NO_STALL)
    add("rows_91", 3, full_rows(rng, 176, range(10, 30), 91), flags=FULL_RATE | MUST_STALL)
    add("rows_28_map1", 0, full_rows(rng, 44, range(0, 40), 28), flags=FULL_RATE | NO_STALL)
    add("rows_27_map1", 0, full_rows(rng, 44, range(0, 40), 27), flags=FULL_RATE | MUST_STALL)

    # rows of one parity whose first shot lands in the pair's last column pair, so that it
    # waits for the pair and reads the address whose zero write is the flush's last
    for tiles_minus_one in (1, 3):
        side = model.TILE * (tiles_minus_one + 1)
        last = side - 2
        shots = []
        for row in range(1, 40, 2):
            for column in (last, last + 1, last, 3, last + 1):
                shots.append(small_shot(rng, row, column))
        add(f"last_address_{tiles_minus_one + 1}", tiles_minus_one, shots)

    # map sizes 1 to 4 with shots everywhere
    for tiles_minus_one in range(4):
        side = model.TILE * (tiles_minus_one + 1)
        add(f"map_{tiles_minus_one + 1}", tiles_minus_one,
            full_rows(rng, side, range(side), 3 + tiles_minus_one), flags=rng.choice([0, FULL_RATE]),
            shift=rng.randrange(4))

    # a full frame, 176 shots a row
    add("full_frame", 3, full_rows(rng, 176, range(176), 176), flags=FULL_RATE | NO_STALL, shift=2)
    return cases


def expected_words(density, dose, side):
    words_per_row = -(-side // 8)
    words = []
    for row in range(side):
        for word in range(words_per_row):
            value = 0
            for k in range(8):
                column = 8 * word + k
                pixel_density = int(density[row, column]) if column < side else 0
                pixel_dose = int(dose[row, 0])
                value |= (pixel_density << 16 | pixel_dose) << (32 * k)
            words.append(value)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    headers = []
    shot_lines = []
    map_lines = []
    names = []
    for case in make_cases(rng):
        config = case["config"]
        density, dose, dropped, taken = model.intake(case["shots"], config)
        words = expected_words(density, dose, config.pixels)
        header = [config.map_size, config.density_shift, config.initial_dose, len(shot_lines),
                  len(case["shots"]), taken, dropped, len(map_lines), case["flags"]]
        headers += header + [0] * (HEADER_WORDS - len(header))
        shot_lines += [f"{shot:016x}" for shot in case["shots"]]
        map_lines += [f"{word:064x}" for word in words]
        names.append(case["name"])

    (arguments.out / "cases.hex").write_text("".join(f"{word:08x}\n" for word in headers))
    (arguments.out / "shots.hex").write_text("\n".join(shot_lines) + "\n")
    (arguments.out / "map.hex").write_text("\n".join(map_lines) + "\n")
    (arguments.out / "names.txt").write_text("\n".join(names) + "\n")
    print(f"{len(names)} cases, {len(shot_lines)} records, {len(map_lines)} map words")


if __name__ == "__main__":
    main()
