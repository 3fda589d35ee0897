#!/usr/bin/env python3
"""Vectors for the core unit bench, from the reference model.

For each case a folder under build/units_core/vectors/CASE holds, for $readmemh:

    config.hex     32-bit words: MAP_SIZE, TARGET, GAIN, THRESHOLD, ITERATION_LIMIT, then the
                   expected ITERATIONS, LAST_CHANGE, CONVERGED, CLAMPED, the number of map words
                   written at intake, the number of dose beats and the number of tiles of each engine
    map.hex        the map words that intake writes, row by row, 8 pixels of {density, dose} each
    engineE.hex    engine E's tiles in run order: 968 input beats (64 bits) that the map must deliver,
                   then 2048 output beats (32 bits, zero-extended) in exposure order
    exposure.hex   for each iteration the 2 x 5 x 256 words of the exposure banks after the tile pass
    beats.hex      the dose beats expected at the port

The exposure word address is the one the exposure unit uses: bank (R + g) mod 5, slot 13 (R div 5) + g,
row 195 at slot 507 + g div 5, word = slot div 2, half = slot mod 2, side west for columns 0 to 97.
"""

import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fec_model as model  # noqa: E402

OUT = os.path.join(ROOT, "build", "units_core", "vectors")
HALF_SIDE = 98
ROW_WORDS = 22


def exposure_slot(row, group):
    quotient, remainder = divmod(row, 5)
    bank = (remainder + group) % 5
    slot = 507 + group // 5 if quotient == 39 else 13 * quotient + group
    return bank, slot // 2, slot % 2


def exposure_banks(exposure):
    banks = np.zeros((2, 5, 256, 16), dtype=np.int64)
    for row in range(model.EXPOSURE_SIDE):
        for column in range(model.EXPOSURE_SIDE):
            side = int(column >= HALF_SIDE)
            local = column - HALF_SIDE * side
            bank, word, half = exposure_slot(row, local >> 3)
            banks[side, bank, word, 8 * half + (local & 7)] = exposure[row, column]
    return banks


def pack(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * k)
    return word


def engine_tiles(tiles):
    """Per engine, the global (ty, tx) of its tiles in the order the sequencer starts them."""
    runs = [[] for _ in range(4)]
    for position in range(4):
        local_row, local_column = position >> 1, position & 1
        for engine in range(4):
            tile_row = 2 * (engine >> 1) + local_row
            tile_column = 2 * (engine & 1) + local_column
            if tile_row < tiles and tile_column < tiles:
                runs[engine].append((tile_row, tile_column))
    return runs


def make_case(name, config, density, kernel, rng, synthetic=False):
    side = config.pixels
    tiles = config.tiles
    kernel_full = model.unfold_kernel(kernel)
    dose = np.full((side, side), config.initial_dose, dtype=np.int64)
    limit = max(config.iteration_limit & 0xFF, 1)
    runs = engine_tiles(tiles)
    engine_lines = [[] for _ in range(4)]
    exposure_lines = []
    iterations = 0
    while True:
        exposure = np.zeros((model.EXPOSURE_SIDE, model.EXPOSURE_SIDE), dtype=np.int64)
        for engine in range(4):
            for tile_row, tile_column in runs[engine]:
                rows = slice(44 * tile_row, 44 * tile_row + 44)
                columns = slice(44 * tile_column, 44 * tile_column + 44)
                pixels = (density[rows, columns] << 16) | dose[rows, columns]
                for i in range(44):
                    for k in range(22):
                        engine_lines[engine].append(f"{pack(pixels[i, 2 * k:2 * k + 2], 32):016x}")
                if synthetic:
                    placed = np.array([[rng.randrange(0x10000) for _ in range(64)] for _ in range(64)], dtype=np.int64)
                else:
                    x = model.tile_input(density, dose, tile_row, tile_column)
                    output, _ = model.tile_engine(x, kernel_full)
                    placed = model.exposure_order(output)
                for i in range(64):
                    for k in range(32):
                        engine_lines[engine].append(f"{pack(placed[i, 2 * k:2 * k + 2], 16):016x}")
                region = (slice(44 * tile_row, 44 * tile_row + 64), slice(44 * tile_column, 44 * tile_column + 64))
                exposure[region] = np.minimum(exposure[region] + placed, 0xFFFF)
        if not synthetic:
            assert np.array_equal(model.exposure_map(density, dose, kernel_full, tiles), exposure)
        saturated = int(np.count_nonzero(exposure == 0xFFFF))
        banks = exposure_banks(exposure)
        for side_index in range(2):
            for bank in range(5):
                for word in range(256):
                    exposure_lines.append(f"{pack(banks[side_index, bank, word], 16):064x}")
        dose, largest, clamped = model.dose_pass(density, dose, exposure, config)
        iterations += 1
        converged = largest < config.threshold
        if converged or iterations >= limit:
            break

    # map words as intake writes them; pixels past the map's edge carry noise
    words_per_row = (side + 7) // 8
    map_lines = []
    for row in range(side):
        for word in range(words_per_row):
            values = []
            for k in range(8):
                column = 8 * word + k
                if column < side:
                    values.append((int(density[row, column]) << 16) | config.initial_dose)
                else:
                    values.append(rng.getrandbits(32))
            map_lines.append(f"{pack(values, 32):064x}")

    beats = model.dose_beats(dose)
    header = [config.map_size, config.target, config.gain, config.threshold, config.iteration_limit,
              iterations, largest, int(converged), clamped, len(map_lines), len(beats)]
    header += [len(run) for run in runs]

    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in header))
    with open(os.path.join(folder, "map.hex"), "w") as handle:
        handle.write("\n".join(map_lines) + "\n")
    for engine in range(4):
        with open(os.path.join(folder, f"engine{engine}.hex"), "w") as handle:
            handle.write("\n".join(engine_lines[engine] + ["0"]) + "\n")
    with open(os.path.join(folder, "exposure.hex"), "w") as handle:
        handle.write("\n".join(exposure_lines) + "\n")
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.write("".join(f"{beat:016x}\n" for beat in beats))
    print(f"{name}: {side} x {side}, {iterations} iterations, largest change {largest}, clamped {clamped}, "
          f"exposure up to {int(exposure.max())}, {saturated} saturated")
    return dose


def sparse_density(rng, side, fill, scale):
    density = np.zeros((side, side), dtype=np.int64)
    for row in range(side):
        for column in range(side):
            if rng.random() < fill:
                density[row, column] = rng.randrange(1, scale)
    return density


def main():
    rng = random.Random(7)
    kernel = model.gaussian_kernel(2.5, 1.0)
    cases = [
        ("full", model.Config(map_size=3, initial_dose=20000, target=3000, gain=2000, threshold=0,
                              iteration_limit=1), sparse_density(rng, 176, 0.6, 30000)),
        ("three", model.Config(map_size=2, initial_dose=15000, target=4000, gain=4000, threshold=400,
                               iteration_limit=3), sparse_density(rng, 132, 0.5, 60000)),
        ("one", model.Config(map_size=0, initial_dose=30000, target=2000, gain=60000, threshold=0,
                             iteration_limit=2), sparse_density(rng, 44, 0.7, 65536)),
        ("two", model.Config(map_size=1, initial_dose=65535, target=20000, gain=30000, threshold=0,
                             iteration_limit=0), sparse_density(rng, 88, 0.9, 65536)),
    ]
    for name, config, density in cases:
        make_case(name, config, density, kernel, rng)

    # tile outputs drawn at random, so that overlaps saturate and doses clamp both ways
    config = model.Config(map_size=3, initial_dose=30000, target=30000, gain=65535, threshold=0, iteration_limit=2)
    make_case("saturate", config, sparse_density(rng, 176, 0.8, 65536), kernel, rng, synthetic=True)

    make_dose_sets(rng)


def make_dose_sets(rng):
    """Dose lane vectors: sets of 16 x 16 pixels through model.dose_pass, one line a pixel
    ({density, dose, exposure, new dose} as 64 bits), after a line with gain, target, largest
    change and clamp count; edge values and exact halves of the rounding are mixed in."""
    side = 16
    lines = []
    settings = [(0, 0), (1, 65535), (2048, 1), (4095, 40000), (4096, 20000), (65535, 0),
                (65535, 65535), (3000, 32768)]
    for gain, target in settings:
        config = model.Config(gain=gain, target=target)
        density = np.zeros((side, side), dtype=np.int64)
        dose = np.zeros((side, side), dtype=np.int64)
        exposure = np.zeros((side + 20, side + 20), dtype=np.int64)
        for r in range(side):
            for c in range(side):
                density[r, c] = rng.choice([0, 1, 65535, rng.randrange(65536)])
                dose[r, c] = rng.choice([0, 1, 65534, 65535, rng.randrange(65536)])
                value = rng.choice([0, 65535, target, rng.randrange(65536)])
                if gain and rng.random() < 0.25:
                    # an exact half after the product: gain x (target - x) = 2048 mod 4096
                    for x in range(65536):
                        if (gain * (target - x)) % 4096 == 2048:
                            value = x
                            break
                exposure[r + 10, c + 10] = value
        new, largest, clamped = model.dose_pass(density, dose, exposure, config)
        lines.append(f"{gain:04x}{target:04x}{largest:04x}{clamped:04x}")
        for r in range(side):
            for c in range(side):
                lines.append(f"{int(density[r, c]):04x}{int(dose[r, c]):04x}{int(exposure[r + 10, c + 10]):04x}{int(new[r, c]):04x}")
    folder = os.path.join(OUT, "dose")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "dose.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"dose: {len(settings)} sets of {side * side} pixels")


if __name__ == "__main__":
    main()
