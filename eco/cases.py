#!/usr/bin/env python3
"""Case files of the overflow sequence that ends the ECO revision's status run, written from
the reference model.

Run as `python3 eco/cases.py ROOT`, where ROOT is the patched copy of the repository; the files
go to ROOT/tests/cases beside the cases that `tests/gen_cases.py --revision eco` writes there.
Nothing that this script writes is committed.
"""

import os
import random
import sys

ROOT = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else ".")
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

import fec_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

SIDE = model.TILE
ROW_SHOTS = 48
ROWS = 12
FULL_SCALE = model.FULL_SCALE

# one tile, density shift 24 and a flat kernel, so that every pixel's dose factor shows its
# own density and a full-scale sum reads 0xFFFF
CONFIG = model.Config(map_size=0, density_shift=24, initial_dose=0xFFFF, target=0, gain=4096,
                      threshold=0, iteration_limit=1)


def exact_split(total):
    """Width, height and dose of one shot whose area is exactly total."""
    for width in range(4095, 0, -1):
        if total % width:
            continue
        rest = total // width
        for height in range(4095, 0, -1):
            if rest % height == 0 and rest // height <= 0xFFFF:
                return width, height, rest // height
    raise ValueError(f"no shot has area {total}")


def overflow_frame(distance):
    """Records of a frame whose pixel P crosses full scale with `distance` other pixels between
    the two shots that take it over, at full rate. Later shots into P follow at each of the other
    distances, the last one with area 0. Pixel Q reaches exactly full scale without a carry
    earlier in the frame. Returns the records, P, Q and the index of the carrying record."""
    rng = random.Random(1600 + distance)
    shots = []

    def normal(row, avoid):
        column = rng.choice([c for c in range(SIDE) if c not in avoid])
        shots.append(model.pack_shot(row, column, rng.randint(500, 4095), rng.randint(500, 4095),
                                     rng.randint(1000, 8000)))

    def normals(row, count, avoid):
        for _ in range(count):
            normal(row, avoid)

    full_row, full_column = 2, rng.randrange(SIDE)
    carry_row, carry_column = 7, rng.randrange(SIDE)
    carry_index = None
    for row in range(ROWS):
        start = len(shots)
        if row == full_row:
            avoid = {full_column}
            normals(row, 12, avoid)
            first = model.pack_shot(row, full_column, 4095, 4095, 0xFFFF)
            shots.append(first)
            normals(row, 2, avoid)
            rest = FULL_SCALE - 4095 * 4095 * 0xFFFF
            shots.append(model.pack_shot(row, full_column, *exact_split(rest)))
            shots.append(model.pack_shot(row, full_column, 4095, 4095, 0))
        elif row == carry_row:
            avoid = {carry_column}
            normals(row, 10, avoid)
            shots.append(model.pack_shot(row, carry_column, 4095, 4095, 40000))
            normals(row, distance, avoid)
            carry_index = len(shots)
            shots.append(model.pack_shot(row, carry_column, 4095, 4095, 40000))
            for later in range(1, 4):
                normals(row, (distance + later) % 4, avoid)
                shots.append(model.pack_shot(row, carry_column, rng.randint(1, 64),
                                             rng.randint(1, 64), rng.randint(1, 1000)))
            normals(row, 3, avoid)
            shots.append(model.pack_shot(row, carry_column, 0, 4095, 0xFFFF))
        avoid = {full_row: {full_column}, carry_row: {carry_column}}.get(row, set())
        normals(row, ROW_SHOTS - (len(shots) - start), avoid)
    cases.end(shots)
    return shots, (carry_row, carry_column), (full_row, full_column), carry_index


def loop_sums(shots, config, bypass_saturates, file_saturates):
    """Sums of an accumulate loop whose bypass (the three sums in flight) and regfile writes
    each saturate or wrap on a carry; a shot reads the regfile without the last three writes."""
    sums = np.zeros((config.pixels, config.pixels), dtype=np.int64)
    recent = []
    for word in shots:
        record = model.unpack_shot(word)
        row, column = record["row"], record["column"]
        area = record["width"] * record["height"] * record["dose"]
        old = int(sums[row, column])
        for prev_row, prev_column, prev_bypass, _ in reversed(recent[-3:]):
            if (prev_row, prev_column) == (row, column):
                old = prev_bypass
                break
        total = old + area
        saturated = FULL_SCALE if total > FULL_SCALE else total
        wrapped = total & FULL_SCALE
        recent.append((row, column, saturated if bypass_saturates else wrapped,
                       saturated if file_saturates else wrapped))
        if len(recent) > 3:
            landed_row, landed_column, _, landed = recent[-4]
            sums[landed_row, landed_column] = landed
        if record["end"]:
            break
    for landed_row, landed_column, _, landed in recent[-3:]:
        sums[landed_row, landed_column] = landed
    return sums


def beats_of(sums, config, kernel):
    density = np.minimum(sums >> config.density_shift, 0xFFFF)
    dose = np.full_like(density, config.initial_dose)
    exposure = model.exposure_map(density, dose, model.unfold_kernel(kernel), config.tiles)
    new, _, _ = model.dose_pass(density, dose, exposure, config)
    return model.dose_beats(new)


def write_overflow(distance):
    shots, carry_pixel, full_pixel, carry_index = overflow_frame(distance)
    beat = carry_pixel[0] * SIDE // 4 + carry_pixel[1] // 4
    kernel = cases.KERNELS["flat"]

    def saturates(result):
        trace = {}
        model.intake(shots, CONFIG, model.ECO, trace)
        assert result["first_carry"] == carry_index, (result["first_carry"], carry_index)
        assert result["status"]["overflow"] == 1
        assert trace["sums"][carry_pixel] == FULL_SCALE
        assert trace["sums"][full_pixel] == FULL_SCALE
        assert result["density"][carry_pixel] == 0xFFFF
        assert result["density"][full_pixel] == 0xFFFF

        # the loop's own pipeline must give the model's sums, and each fault must show at P
        exact = loop_sums(shots, CONFIG, True, True)
        assert np.array_equal(exact, trace["sums"]), "loop emulation disagrees with the model"
        for label, bypass, file in (("wraps everywhere", False, False),
                                    ("wraps in the bypass", False, True),
                                    ("wraps in the regfile write", True, False)):
            wrong = beats_of(loop_sums(shots, CONFIG, bypass, file), CONFIG, kernel)
            assert wrong[beat] != result["beats"][beat], f"a loop that {label} gives P's beat"
            changed = sum(1 for x, y in zip(wrong, result["beats"]) if x != y)
            print(f"  overflow_{distance}: a loop that {label} changes {changed} beats")

    cases.write_frame(f"overflow_{distance}", shots, CONFIG, "flat", [saturates])


def main():
    cases.REVISION = model.ECO
    cases.HEADER = "// generated by eco/cases.py from model/fec_model.py (ECO revision); do not edit"
    os.makedirs(cases.CASES, exist_ok=True)
    for distance in range(4):
        write_overflow(distance)


if __name__ == "__main__":
    main()
