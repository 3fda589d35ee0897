"""Bit-exact reference model of FEC (specification, sections Arithmetic and Frame sequence)."""

import math

import numpy as np

TILE = 44
POINTS = 64
BORDER = 10
KERNEL_SIDE = 33
MAP_MAX = 4 * TILE
EXPOSURE_SIDE = MAP_MAX + 2 * BORDER
FULL_SCALE = (1 << 40) - 1

# silicon revisions: the base wraps the pixel sum, the ECO saturates it and reports OVERFLOW
BASE = "base"
ECO = "eco"
REVISIONS = (BASE, ECO)


# shot records

def pack_shot(row, column, width, height, dose, end=False):
    return (row | column << 8 | width << 16 | height << 28 | dose << 40 | int(end) << 56)


def unpack_shot(word):
    return {
        "row": word & 0xFF,
        "column": (word >> 8) & 0xFF,
        "width": (word >> 16) & 0xFFF,
        "height": (word >> 28) & 0xFFF,
        "dose": (word >> 40) & 0xFFFF,
        "end": (word >> 56) & 1,
    }


class Config:
    def __init__(self, map_size=3, density_shift=0, initial_dose=0, target=0, gain=0,
                 threshold=0, iteration_limit=1):
        self.map_size = map_size
        self.density_shift = density_shift
        self.initial_dose = initial_dose
        self.target = target
        self.gain = gain
        self.threshold = threshold
        self.iteration_limit = iteration_limit

    @property
    def tiles(self):
        return (self.map_size & 3) + 1

    @property
    def pixels(self):
        return TILE * self.tiles


# intake

def intake(shots, config, revision=BASE, trace=None):
    """Return (density, dose, dropped, taken) for a frame's shot words.

    taken is the number of records the port takes: up to and including the first with the
    end bit; later records belong to the next frame. In the ECO revision a sum whose add
    carries out of bit 39 becomes full scale; trace, if given, gets the index of the first
    record whose add carries (None if none does) and the count of carrying adds."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    side = config.pixels
    sums = np.zeros((side, side), dtype=np.int64)
    last_row = 0
    dropped = 0
    taken = 0
    first_carry = None
    carries = 0
    for word in shots:
        taken += 1
        shot = unpack_shot(word)
        row = shot["row"]
        column = shot["column"]
        if row < last_row or row >= side or column >= side:
            dropped += 1
        else:
            last_row = row
            area = shot["width"] * shot["height"] * shot["dose"]
            total = int(sums[row, column]) + area
            if total > FULL_SCALE:
                carries += 1
                if first_carry is None:
                    first_carry = taken - 1
                if revision == ECO:
                    total = FULL_SCALE
            sums[row, column] = total & FULL_SCALE
        if shot["end"]:
            break
    if trace is not None:
        trace.update(first_carry=first_carry, carries=carries, sums=sums)
    shift = config.density_shift
    if shift >= 40:
        density = np.zeros_like(sums)
    else:
        density = np.minimum(sums >> shift, 0xFFFF)
    dose = np.full((side, side), config.initial_dose, dtype=np.int64)
    return density, dose, min(dropped, 0xFFFF), taken


# one 64-point transform

def twiddles():
    return [(int(math.floor(16384 * math.cos(2 * math.pi * k / POINTS) + 0.5)),
             int(math.floor(-16384 * math.sin(2 * math.pi * k / POINTS) + 0.5)))
            for k in range(POINTS // 2)]


TWIDDLES = twiddles()


def sat16(values):
    return np.clip(values, -32768, 32767)


def bitrev6(m):
    return int(f"{m:06b}"[::-1], 2)


BITREV = [bitrev6(m) for m in range(POINTS)]


def fft64(re, im, inverse):
    """Transform each row of re/im (int64 arrays of shape (n, 64)); natural order out."""
    re = re.copy()
    im = im.copy()
    for stage in range(6):
        half = 32 >> stage
        for group in range(0, POINTS, 2 * half):
            for i in range(half):
                top = group + i
                bottom = top + half
                a_re = re[:, top]
                a_im = im[:, top]
                b_re = re[:, bottom]
                b_im = im[:, bottom]
                d_re = (a_re - b_re) >> 1
                d_im = (a_im - b_im) >> 1
                new_re = (a_re + b_re) >> 1
                new_im = (a_im + b_im) >> 1
                w_re, w_im = TWIDDLES[i << stage]
                if inverse:
                    w_im = -w_im
                p_re = d_re * w_re - d_im * w_im
                p_im = d_re * w_im + d_im * w_re
                re[:, top] = new_re
                im[:, top] = new_im
                re[:, bottom] = sat16((p_re + 8192) >> 14)
                im[:, bottom] = sat16((p_im + 8192) >> 14)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for m in range(POINTS):
        out_re[:, BITREV[m]] = re[:, m]
        out_im[:, BITREV[m]] = im[:, m]
    return out_re, out_im


def block_shift(re, im):
    parts = np.concatenate([re.ravel(), im.ravel()])
    magnitude = np.where(parts >= 0, parts, -parts - 1)
    combined = int(np.bitwise_or.reduce(magnitude)) if magnitude.size else 0
    if combined == 0:
        return 15
    return 15 - combined.bit_length()


# the tile engine

def unfold_kernel(folded):
    """Full 64 x 64 spectrum from the 33 x 33 folded one (list or array, index u*33+v)."""
    folded = np.asarray(folded, dtype=np.int64).reshape(KERNEL_SIDE, KERNEL_SIDE)
    fold = [min(t, POINTS - t) for t in range(POINTS)]
    return folded[np.ix_(fold, fold)]


def tile_input(density, dose, tile_row, tile_column):
    rows = slice(TILE * tile_row, TILE * tile_row + TILE)
    columns = slice(TILE * tile_column, TILE * tile_column + TILE)
    x = np.zeros((POINTS, POINTS), dtype=np.int64)
    x[:TILE, :TILE] = (dose[rows, columns] * density[rows, columns]) >> 17
    return x


def tile_engine(x, kernel, trace=None):
    """Run the four passes on a 64 x 64 real input; return (output, exponent).

    output[i][j] is the clamped 16-bit point of tile-local (i, j) before the move to exposure
    order. kernel is the full 64 x 64 spectrum."""
    zero = np.zeros((POINTS, POINTS), dtype=np.int64)

    # pass 1: row FFT of the loaded rows
    r_re = zero.copy()
    r_im = zero.copy()
    r_re[:TILE], r_im[:TILE] = fft64(x[:TILE], zero[:TILE], inverse=False)
    shift1 = block_shift(r_re, r_im)

    # pass 2: column FFT and kernel
    c_re, c_im = fft64((r_re << shift1).T, (r_im << shift1).T, inverse=False)
    c_re = c_re.T
    c_im = c_im.T
    y_re = sat16((c_re * kernel + 16384) >> 15)
    y_im = sat16((c_im * kernel + 16384) >> 15)
    shift2 = block_shift(y_re, y_im)

    # pass 3: column IFFT
    z_re, z_im = fft64((y_re << shift2).T, (y_im << shift2).T, inverse=True)
    z_re = z_re.T
    z_im = z_im.T
    shift3 = block_shift(z_re, z_im)

    # pass 4: row IFFT
    o_re, _ = fft64(z_re << shift3, z_im << shift3, inverse=True)

    exponent = 12 - shift1 - shift2 - shift3
    if exponent >= 0:
        scaled = o_re << exponent
    else:
        scaled = (o_re + (1 << (-exponent - 1))) >> -exponent
    if trace is not None:
        trace.update(rows=(r_re, r_im), shift1=shift1, kernel=(y_re, y_im), shift2=shift2,
                     columns=(z_re, z_im), shift3=shift3, real=o_re, exponent=exponent)
    return np.clip(scaled, 0, 0xFFFF), exponent


def exposure_order(output):
    """Tile output moved to exposure order: result[(i + 10) % 64][(j + 10) % 64] = output[i][j]."""
    return np.roll(np.roll(output, BORDER, axis=0), BORDER, axis=1)


# iterations

def exposure_map(density, dose, kernel_full, tiles):
    exposure = np.zeros((EXPOSURE_SIDE, EXPOSURE_SIDE), dtype=np.int64)
    for tile_row in range(tiles):
        for tile_column in range(tiles):
            output, _ = tile_engine(tile_input(density, dose, tile_row, tile_column), kernel_full)
            placed = exposure_order(output)
            rows = slice(TILE * tile_row, TILE * tile_row + POINTS)
            columns = slice(TILE * tile_column, TILE * tile_column + POINTS)
            exposure[rows, columns] = np.minimum(exposure[rows, columns] + placed, 0xFFFF)
    return exposure


def dose_pass(density, dose, exposure, config):
    side = density.shape[0]
    seen = exposure[BORDER:BORDER + side, BORDER:BORDER + side]
    product = config.gain * (config.target - seen)
    delta = (product + 2048) >> 12
    raw = dose + delta
    new = np.clip(raw, 0, 0xFFFF)
    active = density != 0
    new = np.where(active, new, dose)
    change = np.abs(new - dose)
    clamped = int(np.count_nonzero(active & ((raw < 0) | (raw > 0xFFFF))))
    largest = int(change.max()) if change.size else 0
    return new, largest, min(clamped, 0xFFFF)


def run_frame(shots, config, folded_kernel, revision=BASE):
    """Whole frame: returns a dict with doses, beats, status and per-iteration figures.

    status["overflow"] is STATUS bit 5 after the frame: 1 in the ECO revision where an add
    carried, always 0 in the base. first_carry is the index of the first record whose add
    carries, in either revision."""
    carry = {}
    density, dose, dropped, taken = intake(shots, config, revision, carry)
    kernel_full = unfold_kernel(folded_kernel)
    limit = max(config.iteration_limit & 0xFF, 1)
    iterations = 0
    history = []
    while True:
        exposure = exposure_map(density, dose, kernel_full, config.tiles)
        dose, largest, clamped = dose_pass(density, dose, exposure, config)
        iterations += 1
        converged = largest < config.threshold
        history.append({"largest": largest, "clamped": clamped})
        if converged or iterations >= limit:
            break
    return {
        "density": density,
        "dose": dose,
        "beats": dose_beats(dose),
        "taken": taken,
        "status": {
            "iterations": iterations,
            "last_change": largest,
            "converged": int(converged),
            "dropped": dropped,
            "clamped": clamped,
            "overflow": int(revision == ECO and carry["first_carry"] is not None),
        },
        "first_carry": carry["first_carry"],
        "history": history,
    }


def dose_beats(dose):
    beats = []
    for row in dose:
        for k in range(0, len(row), 4):
            beats.append(int(row[k]) | int(row[k + 1]) << 16 | int(row[k + 2]) << 32
                         | int(row[k + 3]) << 48)
    return beats


# kernels for test cases

def gaussian_kernel(sigma, gain):
    """Folded spectrum of a normalised Gaussian of sigma pixels, times gain, in Q1.15."""
    folded = []
    for u in range(KERNEL_SIDE):
        for v in range(KERNEL_SIDE):
            radius = (u * u + v * v) * (2 * math.pi * sigma / POINTS) ** 2 / 2
            value = gain * math.exp(-radius)
            folded.append(max(-32768, min(32767, int(math.floor(32768 * value + 0.5)))))
    return folded


def pack_kernel_writes(folded):
    """The 545 ring writes of a folded kernel: index 2n low, 2n + 1 high."""
    padded = list(folded) + [0]
    return [(padded[2 * n] & 0xFFFF) | (padded[2 * n + 1] & 0xFFFF) << 16
            for n in range(len(padded) // 2)]
