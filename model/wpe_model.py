import math
import re
import struct
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import numpy as np

OFFSETS = 153
FRAME_END_LAG = 96
MATCH_STORE = 64
PIVOT_FLOOR = 2.0 ** -20
COMMIT = 0x0A

# A strip or window write decided in cycle n waits when the matcher reads that
# bank in cycle n + WRITE_WAIT_LEAD. Both writes and reads load the bank's
# address register at the edge after their decision, so 0 is a same-cycle
# priority mux, and 1 makes the write yield one cycle earlier.
WRITE_WAIT_LEAD = 0

REGISTERS = (
    (0x01, "width", 11, 1024),
    (0x02, "band_height", 7, 48),
    (0x03, "band_count", 5, 16),
    (0x04, "sad_limit", 14, 1536),
    (0x05, "texture_min", 15, 512),
    (0x06, "unique_margin", 14, 32),
    (0x07, "lambda_bits", 32, 0x3F800000),
    (0x08, "mu_bits", 32, 0x3A83126F),
    (0x09, "stat_shift", 3, 0),
)

STATUS_SATURATED = 1 << 4
STATUS_FALLBACK = 1 << 5
STATUS_SECOND_FAILURE = 1 << 6
STATUS_STORE_FULL = 1 << 7
STATUS_FRAMING = 1 << 8

FRAME_REFUSED = 1 << 16
FRAME_FRAMING = 1 << 17
FRAME_SATURATED = 1 << 18
FRAME_FALLBACK = 1 << 19
FRAME_SECOND_FAILURE = 1 << 20


def read_lanes(package_path=None):
    if package_path is None:
        package_path = Path(__file__).resolve().parent.parent / "rtl" / "wpe_pkg.sv"
    text = Path(package_path).read_text()
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError(f"no LANES parameter in {package_path}")
    return int(found.group(1))


def passes(lanes):
    return -(-OFFSETS // lanes)


@dataclass
class Config:
    width: int = 1024
    band_height: int = 48
    band_count: int = 16
    sad_limit: int = 1536
    texture_min: int = 512
    unique_margin: int = 32
    lambda_bits: int = 0x3F800000
    mu_bits: int = 0x3A83126F
    stat_shift: int = 0

    def __post_init__(self):
        for _, name, bits, _ in REGISTERS:
            setattr(self, name, getattr(self, name) & ((1 << bits) - 1))

    @property
    def blocks_per_strip(self):
        return self.width // 8

    @property
    def frame_rows(self):
        return self.band_height * self.band_count

    @property
    def strips(self):
        return self.frame_rows // 8

    @property
    def unknowns(self):
        return 8 * self.band_count

    def legal(self):
        return (32 <= self.width <= 1024 and self.width % 32 == 0
                and 8 <= self.band_height <= 64 and self.band_height % 8 == 0
                and 1 <= self.band_count <= 16
                and self.frame_rows >= 16)

    def register_writes(self, previous=None):
        writes = []
        for address, name, _, _ in REGISTERS:
            value = getattr(self, name)
            if previous is None or getattr(previous, name) != value:
                writes.append((address, value))
        return writes


# binary32 arithmetic

_pack = struct.Struct("<f").pack
_unpack = struct.Struct("<f").unpack
_pack_word = struct.Struct("<I").pack
_unpack_word = struct.Struct("<I").unpack
TINY = 2.0 ** -126
CANONICAL_NAN = 0x7FC00000


def rnd(x):
    try:
        y = _unpack(_pack(x))[0]
    except OverflowError:
        return math.copysign(math.inf, x)
    if y != 0.0 and -TINY < y < TINY:
        return math.copysign(0.0, y)
    return y


def add(a, b):
    return rnd(a + b)


def sub(a, b):
    return rnd(a - b)


def mul(a, b):
    return rnd(a * b)


def div(a, b):
    if b == 0.0:
        if a == 0.0 or a != a:
            return math.nan
        sign = math.copysign(1.0, a) * math.copysign(1.0, b)
        return math.copysign(math.inf, sign)
    return rnd(a / b)


def to_float(value):
    return rnd(float(value))


def bits(x):
    if x != x:
        return CANONICAL_NAN
    return _unpack_word(_pack(x))[0]


def from_bits(word):
    x = _unpack(_pack_word(word & 0xFFFFFFFF))[0]
    if x != 0.0 and -TINY < x < TINY:
        return math.copysign(0.0, x)
    return x


def float_of_bits(word):
    return _unpack(_pack_word(word & 0xFFFFFFFF))[0]


# integer helpers

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def sat32(value):
    clipped = min(max(value, INT32_MIN), INT32_MAX)
    return clipped, clipped != value


# seeder

def gyro_word(first, row, rate_y, rate_x):
    return ((1 << 63) if first else 0) | ((row & 0x7FFF) << 48) \
        | ((rate_y & 0xFFFFFF) << 24) | (rate_x & 0xFFFFFF)


def seeder(config, samples):
    """Seeds of one frame as the 23-bit accumulator pairs (x, y) per band."""
    if not samples or not samples[0] >> 63:
        raise ValueError("a frame's gyro samples must start with a frame-start sample")
    if not config.legal():
        return None
    height, count = config.band_height, config.band_count
    seeds = [None] * count
    x = y = 0
    next_band = 0
    for number, sample in enumerate(samples):
        if number and sample >> 63:
            raise ValueError("frame-start sample inside a frame")
        row = (sample >> 48) & 0x7FFF
        rate_y = signed(sample >> 24, 24)
        rate_x = signed(sample, 24)
        while next_band < count and row >= next_band * height + height // 2:
            seeds[next_band] = (saturate(x, 23), saturate(y, 23))
            next_band += 1
        x = sat32(x + rate_x)[0]
        y = sat32(y + rate_y)[0]
    # the next frame-start sample writes the rest with the final sums
    while next_band < count:
        seeds[next_band] = (saturate(x, 23), saturate(y, 23))
        next_band += 1
    return seeds


def seed_pixels(seed):
    x, y = seed
    return (min(max((x + 128) >> 8, -1024), 1023),
            min(max((y + 128) >> 8, -1024), 1023))


# matcher

OFFSET_DX = np.array([k % 17 - 8 for k in range(OFFSETS)])
OFFSET_DY = np.array([k // 17 - 4 for k in range(OFFSETS)])
OFFSET_DISTANCE = np.abs(OFFSET_DX) + np.abs(OFFSET_DY)
# selection order of equal SADs: nearest the search centre, then smaller k
TIE_RANK = np.lexsort((np.arange(OFFSETS), OFFSET_DISTANCE))


@dataclass
class Block:
    strip: int
    index: int
    band: int
    sx: int
    sy: int
    sx_eff: int
    sy_eff: int
    word: int
    column: int
    sads: np.ndarray
    best: int
    sad_best: int
    sad_second: int
    texture: int
    accepted: bool
    clamped: bool
    x: int
    y: int
    dxm: int
    dym: int


def window_tops(config, seeds_px):
    tops = []
    rows = config.frame_rows
    for strip in range(config.strips):
        band = (8 * strip) // config.band_height
        sy = seeds_px[band][1]
        if strip == 0:
            top = min(max(sy - 4, 0), rows - 16)
        else:
            top = min(max(8 * strip + sy - 4, tops[-1] + 4), rows - 16)
        tops.append(top)
    return tops


def texture_of(block):
    return int(np.abs(np.diff(block, axis=1)).sum() + np.abs(np.diff(block, axis=0)).sum())


def select(sads):
    sad_best = int(sads.min())
    candidates = TIE_RANK[sads[TIE_RANK] == sad_best]
    best = int(candidates[0])
    far = np.maximum(np.abs(OFFSET_DX - OFFSET_DX[best]), np.abs(OFFSET_DY - OFFSET_DY[best])) >= 2
    return best, sad_best, int(sads[far].min())


def match_frame(config, current, reference, seeds):
    width, height = config.width, config.band_height
    words = config.blocks_per_strip
    seeds_px = [seed_pixels(seed) for seed in seeds]
    tops = window_tops(config, seeds_px)
    current = np.asarray(current, dtype=np.int32)
    # word NB of the last region column lies outside the frame and is never compared
    padded = np.zeros((config.frame_rows, width + 8), dtype=np.int32)
    padded[:, :width] = reference
    blocks = []
    for strip in range(config.strips):
        band = (8 * strip) // height
        sx, sy = seeds_px[band]
        top = tops[strip]
        sy_eff = top - 8 * strip + 4
        for index in range(words):
            sx_eff = min(max(sx, 8 - 8 * index), width - 16 - 8 * index)
            start = 8 * index + sx_eff - 8
            word = start // 8
            column = start - 8 * word
            region = padded[top:top + 16, 8 * word:8 * word + 32]
            cur = current[8 * strip:8 * strip + 8, 8 * index:8 * index + 8]
            windows = np.lib.stride_tricks.sliding_window_view(region, (8, 8))[:, column:column + 17]
            sads = np.abs(windows - cur).sum(axis=(2, 3)).reshape(OFFSETS)
            best, sad_best, sad_second = select(sads)
            texture = texture_of(cur)
            accepted = (sad_best < config.sad_limit and texture > config.texture_min
                        and sad_second > sad_best + config.unique_margin)
            clamped = abs(sx - sx_eff) > 8 or abs(sy - sy_eff) > 4
            blocks.append(Block(
                strip=strip, index=index, band=band, sx=sx, sy=sy, sx_eff=sx_eff, sy_eff=sy_eff,
                word=word, column=column, sads=sads, best=best, sad_best=sad_best,
                sad_second=sad_second, texture=texture, accepted=accepted, clamped=clamped,
                x=8 * index + 4 - width // 2,
                y=8 * strip + 4 - (band * height + height // 2),
                dxm=sx_eff + int(OFFSET_DX[best]), dym=sy_eff + int(OFFSET_DY[best])))
    return blocks, tops


# statistics

UPPER = [(i, j) for i in range(8) for j in range(i, 8)]


def equation_rows(config, block):
    shift = config.stat_shift
    q = 8 + shift
    x, y = block.x, block.y
    x_ref, y_ref = x + block.dxm, y + block.dym
    row1 = [x << shift, y << shift, 1 << q, 0, 0, 0,
            -((x * x_ref) >> (8 - shift)), -((y * x_ref) >> (8 - shift))]
    row2 = [0, 0, 0, x << shift, y << shift, 1 << q,
            -((x * y_ref) >> (8 - shift)), -((y * y_ref) >> (8 - shift))]
    return row1, row2, block.dxm << shift, block.dym << shift


def pair_term(a1, b1, a2, b2):
    first, over1 = sat32(a1 * b1)
    second, over2 = sat32(a2 * b2)
    total, over3 = sat32(first + second)
    return total, over1 or over2 or over3


@dataclass
class BandStats:
    sums: list = field(default_factory=lambda: [0] * 45)
    written: bool = False
    saturated: bool = False
    accepted: int = 0
    clamped: int = 0
    stored: list = field(default_factory=list)
    store_words: dict = field(default_factory=dict)

    def update(self, config, block):
        if block.clamped:
            self.clamped = min(self.clamped + 1, 0xFFFF)
        if not block.accepted:
            return
        self.accepted = min(self.accepted + 1, 0xFFFF)
        row1, row2, e1, e2 = equation_rows(config, block)
        terms = [pair_term(row1[i], row1[j], row2[i], row2[j]) for i, j in UPPER]
        terms += [pair_term(row1[i], e1, row2[i], e2) for i in range(8)]
        terms.append(pair_term(e1, e1, e2, e2))
        for n, (term, over) in enumerate(terms):
            # the first update of a band in a frame writes instead of adding
            total, over_sum = sat32(term + (self.sums[n] if self.written else 0))
            self.sums[n] = total
            if over or over_sum:
                self.saturated = True
        self.written = True
        if len(self.stored) < MATCH_STORE:
            m = len(self.stored)
            self.stored.append(block)
            self.store_words[(m % 8, 8 * block.band + m // 8)] = store_word(block)


def store_word(block):
    return ((block.x & 0x7FF) | (block.y & 0xFF) << 11 | (block.dxm & 0xFFF) << 19
            | (block.dym & 0xFFF) << 31 | (block.sad_best & 0x3FFF) << 43)


def sum_bank_words(band, stats):
    """Sum-bank contents of one band as {(bank, address): 64-bit word}."""
    words = {}
    sums = stats.sums + [0]
    for w in range(23):
        bank = (w // 2) % 4
        address = 8 * band + 2 * (w // 8) + (w % 2)
        words[(bank, address)] = (sums[2 * w] & 0xFFFFFFFF) | (sums[2 * w + 1] & 0xFFFFFFFF) << 32
    return words


# solver

T_ENTRIES = ((0, 7, 1), (3, 6, 1), (2, 1, -1), (5, 4, -1), (4, 7, 2), (5, 7, "-d2"))


def centre_shift(height):
    d = Fraction(height, 256)
    matrix = [[Fraction(int(i == j)) for j in range(8)] for i in range(8)]
    for row, column, factor in T_ENTRIES:
        matrix[row][column] = -d * d if factor == "-d2" else factor * d
    return matrix


def shift_square(height):
    d = Fraction(height, 256)
    matrix = [[Fraction(int(i == j)) for j in range(8)] for i in range(8)]
    entries = {(0, 7): d, (3, 6): d, (1, 2): -d, (4, 5): -d, (1, 1): 1 + d * d,
               (4, 4): 1 + d * d, (6, 6): 1 + d * d, (4, 7): 2 * d + d ** 3,
               (5, 7): -d * d, (7, 7): 1 + 5 * d * d + d ** 4}
    for (row, column), value in entries.items():
        matrix[row][column] = value
        matrix[column][row] = value
    return matrix


@dataclass
class Solution:
    g: list
    fallback: list
    second_failure: list
    data_dropped: list
    attempts: list
    pivots: list
    factor_words: dict


def band_of(i):
    return i // 8


def solve_system(config, normal, rhs, saturated):
    """normal[b] is an 8x8 binary32 matrix and rhs[b] a list of 8, per band."""
    count = config.band_count
    n = 8 * count
    lam = from_bits(config.lambda_bits)
    mu = from_bits(config.mu_bits)
    shift_t = [[float(v) for v in row] for row in centre_shift(config.band_height)]
    shift_m = [[float(v) for v in row] for row in shift_square(config.band_height)]

    def first(i):
        return 8 * max(band_of(i) - 1, 0)

    def last(j):
        return min(8 * (band_of(j) + 2), n) - 1

    matrix = [[0.0] * n for _ in range(n)]
    right = [0.0] * n
    dropped = [bool(flag) for flag in saturated]

    def assemble(band):
        base = 8 * band
        for p in range(8):
            for q in range(p + 1):
                value = 0.0 if dropped[band] else normal[band][q][p]
                if p == q:
                    value = add(value, mu)
                    if band < count - 1:
                        value = add(value, lam)
                if band > 0 and shift_m[q][p] != 0.0:
                    value = add(value, mul(lam, shift_m[q][p]))
                matrix[base + p][base + q] = value
            right[base + p] = 0.0 if dropped[band] else rhs[band][p]
        if band > 0:
            for p in range(8):
                for q in range(8):
                    entry = shift_t[q][p]
                    matrix[base + p][base - 8 + q] = -mul(lam, entry) if entry != 0.0 else 0.0

    for band in range(count):
        assemble(band)

    factor = [[0.0] * n for _ in range(n)]
    reciprocal = [0.0] * n
    pivots = [0.0] * n
    fallback = [False] * count
    second = [False] * count
    attempts = []
    j = 0
    while j < n:
        attempts.append(j)
        band = band_of(j)
        bottom = last(j)
        acc = {i: matrix[i][j] for i in range(j, bottom + 1)}
        for k in range(first(j), j):
            ratio = mul(factor[j][k], reciprocal[k])
            for i in range(j, bottom + 1):
                if first(i) <= k:
                    acc[i] = sub(acc[i], mul(factor[i][k], ratio))
        pivot = acc[j]
        if not pivot >= mul(PIVOT_FLOOR, matrix[j][j]):
            if not fallback[band]:
                fallback[band] = True
                dropped[band] = True
                assemble(band)
                j = 8 * band
                continue
            second[band] = True
        pivots[j] = pivot
        reciprocal[j] = div(1.0, pivot)
        for i in range(j + 1, bottom + 1):
            factor[i][j] = acc[i]
        j += 1

    z = list(right)
    y = [0.0] * n
    for k in range(n):
        y[k] = mul(z[k], reciprocal[k])
        for i in range(k + 1, last(k) + 1):
            if first(i) <= k:
                z[i] = sub(z[i], mul(factor[i][k], y[k]))
    s = [0.0] * n
    g = [0.0] * n
    for k in range(n - 1, -1, -1):
        g[k] = sub(y[k], mul(reciprocal[k], s[k]))
        for i in range(first(k), k):
            s[i] = add(s[i], mul(factor[k][i], g[k]))

    factor_words = {}
    for i in range(n):
        base = 8 * band_of(i)
        slots = {i - base + 8: reciprocal[i]}
        for k in range(first(i), i):
            slots[k - base + 8] = factor[i][k]
        for slot, value in slots.items():
            key = (slot // 2, i)
            word = factor_words.get(key, 0)
            shift = 32 * (slot % 2)
            factor_words[key] = (word & ~(0xFFFFFFFF << shift)) | bits(value) << shift
    return Solution(g=g, fallback=fallback, second_failure=second, data_dropped=dropped,
                    attempts=attempts, pivots=pivots, factor_words=factor_words)


def band_system(config, stats):
    scale = 2.0 ** (-2 * (8 + config.stat_shift))
    normal = [[0.0] * 8 for _ in range(8)]
    for n, (i, j) in enumerate(UPPER):
        value = mul(to_float(stats.sums[n]), scale)
        normal[i][j] = normal[j][i] = value
    rhs = [mul(to_float(stats.sums[36 + i]), scale) for i in range(8)]
    return normal, rhs


def coefficients(g):
    return [add(1.0, g[0]), g[1], mul(g[2], 256.0), g[3],
            add(1.0, g[4]), mul(g[5], 256.0), mul(g[6], 2.0 ** -8), mul(g[7], 2.0 ** -8)]


def band_error(g, stats):
    warp = [add(1.0, g[0]), g[1], g[2], g[3], add(1.0, g[4]), g[5], g[6], g[7]]
    total = 0.0
    for block in stats.stored:
        u, v = block.x / 256.0, block.y / 256.0
        u_ref, v_ref = (block.x + block.dxm) / 256.0, (block.y + block.dym) / 256.0
        den = add(add(mul(warp[6], u), mul(warp[7], v)), 1.0)
        ex = sub(add(add(mul(warp[0], u), mul(warp[1], v)), warp[2]), mul(u_ref, den))
        ey = sub(add(add(mul(warp[3], u), mul(warp[4], v)), warp[5]), mul(v_ref, den))
        total = add(total, add(mul(ex, ex), mul(ey, ey)))
    if not stats.stored:
        return 0.0
    return div(mul(total, 65536.0), to_float(len(stats.stored)))


def band_residual(config, stats):
    scale = 2.0 ** (-2 * (8 + config.stat_shift))
    return mul(mul(to_float(stats.sums[44]), scale), 65536.0)


# frame

@dataclass
class BandResult:
    coefficients: list
    error: float
    residual: float
    accepted: int
    clamped: int
    saturated: bool
    fallback: bool
    second_failure: bool
    store_full: bool
    beats: list


@dataclass
class FrameResult:
    config: Config
    refused: bool
    seeds: list = None
    tops: list = None
    blocks: list = None
    stats: list = None
    solution: Solution = None
    bands: list = None
    beats: list = field(default_factory=list)
    flags: int = 0
    memories: dict = field(default_factory=dict)


def status_bits(band, result, framing):
    flags = ((STATUS_SATURATED if result.saturated else 0)
             | (STATUS_FALLBACK if result.fallback else 0)
             | (STATUS_SECOND_FAILURE if result.second_failure else 0)
             | (STATUS_STORE_FULL if result.store_full else 0)
             | (STATUS_FRAMING if framing else 0))
    return (band & 0xF) | flags


def run_frame(config, current, reference, samples, framing=False):
    if not config.legal():
        flags = FRAME_REFUSED | (FRAME_FRAMING if framing else 0)
        return FrameResult(config=config, refused=True, flags=flags)
    seeds = seeder(config, samples)
    blocks, tops = match_frame(config, current, reference, seeds)
    stats = [BandStats() for _ in range(config.band_count)]
    for block in blocks:
        stats[block.band].update(config, block)

    normal, rhs = zip(*(band_system(config, band) for band in stats))
    solution = solve_system(config, normal, rhs, [band.saturated for band in stats])

    bands = []
    beats = []
    for b, band in enumerate(stats):
        g = solution.g[8 * b:8 * b + 8]
        h = [bits(value) for value in coefficients(g)]
        result = BandResult(
            coefficients=h, error=band_error(g, band), residual=band_residual(config, band),
            accepted=band.accepted, clamped=band.clamped, saturated=band.saturated,
            fallback=solution.fallback[b], second_failure=solution.second_failure[b],
            store_full=band.accepted > MATCH_STORE, beats=[])
        status = status_bits(b, result, framing)
        result.beats = [
            h[0] | h[1] << 32 | h[2] << 64 | h[3] << 96,
            h[4] | h[5] << 32 | h[6] << 64 | h[7] << 96,
            bits(result.error) | bits(result.residual) << 32 | result.accepted << 64
            | result.clamped << 80 | status << 96,
        ]
        bands.append(result)
        beats.extend(result.beats)
    framed = [(int(i == 0), int(i == len(beats) - 1), data) for i, data in enumerate(beats)]
    flags = ((FRAME_FRAMING if framing else 0)
             | (FRAME_SATURATED if any(r.saturated for r in bands) else 0)
             | (FRAME_FALLBACK if any(r.fallback for r in bands) else 0)
             | (FRAME_SECOND_FAILURE if any(r.second_failure for r in bands) else 0))
    memories = {"sum": {}, "match": {}, "factor": solution.factor_words}
    for b, band in enumerate(stats):
        if band.written:
            memories["sum"].update(sum_bank_words(b, band))
        memories["match"].update(band.store_words)
    return FrameResult(config=config, refused=False, seeds=seeds, tops=tops, blocks=blocks,
                       stats=stats, solution=solution, bands=bands, beats=framed, flags=flags,
                       memories=memories)


# timing of the workload scenario

def solver_steps(config, attempts):
    n = config.unknowns

    def first(i):
        return 8 * max(band_of(i) - 1, 0)

    def last(j):
        return min(8 * (band_of(j) + 2), n) - 1

    def column(j):
        total = 48
        for k in range(first(j), j):
            rows = sum(1 for i in range(j, last(j) + 1) if first(i) <= k)
            total += max(rows, 8)
        return total

    columns = sum(column(j) for j in attempts)
    forward = sum(16 + max(last(k) - k, 8) for k in range(n))
    backward = sum(16 + max(k - first(k), 8) for k in range(n))
    return 16, columns, forward, backward


def output_timing(evaluation_start, stored_counts):
    """Edges at which each output beat is accepted, with out_tready held high."""
    buffer = deque()
    accepted = []
    cycle = evaluation_start
    for stored in stored_counts:
        offer = cycle + 32 + 8 * stored
        entered = 0
        while entered < 3:
            count = len(buffer)
            if count:
                buffer.popleft()
                accepted.append(cycle + 1)
            if cycle >= offer and count < 2:
                buffer.append(cycle + 1)
                entered += 1
            cycle += 1
        # the next band starts in the cycle after the third beat entered
    while buffer:
        buffer.popleft()
        accepted.append(cycle + 1)
        cycle += 1
    return accepted


@dataclass
class Timing:
    lanes: int
    block_cycles: int
    block_cycles_spec: int
    strip_cycles: int
    frame_cycles: int
    match_cycles: int
    end_cycles: int
    strips: int
    input_start: int
    matcher_start: int
    issues: list
    frame_end: int
    done: int
    steps: tuple
    # accept cycles of the output beats, counted from the first luma beat's accept as frame_cycles is
    beat_cycles: list

    def figures(self):
        return [self.lanes, self.block_cycles, self.block_cycles_spec, self.strip_cycles,
                self.frame_cycles, self.match_cycles, self.end_cycles, self.strips]


def workload_timing(frame, lanes):
    """Cycle-level run of one frame from reset: both luma streams valid from cycle 0."""
    config = frame.config
    if frame.refused:
        raise ValueError("the timing scenario needs an accepted frame")
    words = config.blocks_per_strip
    rows = config.frame_rows
    strips = config.strips
    interval = 8 * passes(lanes)
    tops = frame.tops
    region_word = [[0] * words for _ in range(strips)]
    for block in frame.blocks:
        region_word[block.strip][block.index] = block.word

    never = 1 << 40
    cur_written = [[never] * words for _ in range(rows)]
    ref_written = [[never] * words for _ in range(rows)]
    total = rows * words
    cur_sent = ref_sent = 0
    cur_next = ref_next = 0
    input_start = matcher_start = None
    strip_m = 0
    top_m = None
    issued_in_strip = 0
    last_issue_of_strip = None
    pending = None
    issues = [[] for _ in range(strips)]
    previous_issue = -never
    read_cycles = deque()
    finished_at = None

    def issue_ready(strip, top, j, at, previous):
        if at < previous + interval:
            return False
        if any(cur_written[8 * strip + r][j] > at - 2 for r in range(8)):
            return False
        # a right-clamped region ends on word NB, which no stream writes and no lane compares
        word = region_word[strip][j]
        span = range(word, min(word + 3, words - 1) + 1)
        return all(ref_written[top + r][w] <= at - 2 for r in range(16) for w in span)

    cycle = 0
    while finished_at is None:
        if cycle > 10_000_000:
            raise RuntimeError("timing run does not finish")
        cur_count = cur_sent - cur_next
        ref_count = ref_sent - ref_next

        # matcher
        if matcher_start is None and input_start is not None and cycle >= input_start + 1:
            matcher_start = cycle
            strip_m, top_m, issued_in_strip, last_issue_of_strip = 0, None, 0, None
            pending = (0, tops[0], cycle + 4)
        if pending is not None and cycle == pending[2]:
            strip_m, top_m = pending[0], pending[1]
            issued_in_strip, last_issue_of_strip = 0, None
            pending = None
        issue_now = False
        if top_m is not None and issued_in_strip < words and issue_ready(
                strip_m, top_m, issued_in_strip, cycle, previous_issue):
            issue_now = True
            issues[strip_m].append(cycle)
            previous_issue = cycle
            read_cycles.append(cycle)
            issued_in_strip += 1
            if issued_in_strip == words:
                last_issue_of_strip = cycle
                if strip_m == strips - 1:
                    finished_at = cycle
                else:
                    pending = (strip_m + 1, tops[strip_m + 1], cycle + 1 + 4)
        if WRITE_WAIT_LEAD and not issue_now and finished_at is None:
            if pending is not None and pending[2] == cycle + 1:
                upcoming = (pending[0], pending[1], 0)
            else:
                upcoming = (strip_m, top_m, issued_in_strip)
            if upcoming[1] is not None and upcoming[2] < words and issue_ready(
                    *upcoming, cycle + 1, previous_issue):
                read_cycles.append(cycle + 1)
        while read_cycles and read_cycles[0] + 3 < cycle + WRITE_WAIT_LEAD:
            read_cycles.popleft()
        probe = cycle + WRITE_WAIT_LEAD
        strip_busy = probe in read_cycles
        window_busy = any(t <= probe <= t + 3 for t in read_cycles)
        if matcher_start is None:
            freed_c = freed_w = words
        elif issued_in_strip == 0:
            freed_c = freed_w = 0
        else:
            freed_c = issued_in_strip
            freed_w = region_word[strip_m][issued_in_strip - 1]
            if last_issue_of_strip is not None and cycle >= last_issue_of_strip + 3:
                freed_w = words
        last_strip = strip_m == strips - 1

        # writers
        if input_start is None:
            if cur_count and ref_count and not strip_busy and not window_busy:
                input_start = cycle
                cur_written[0][0] = ref_written[0][0] = cycle
                cur_next += 1
                ref_next += 1
        else:
            if cur_count and cur_next < total:
                row, word = divmod(cur_next, words)
                sw = row // 8
                if matcher_start is None:
                    action = sw == 0 and word < freed_c
                elif top_m is None:
                    action = sw == 0
                elif sw == strip_m:
                    action = True
                elif sw == strip_m + 1:
                    action = word < freed_c
                else:
                    action = False
                if action and not strip_busy:
                    cur_written[row][word] = cycle
                    cur_next += 1
            if ref_count and ref_next < total:
                row, word = divmod(ref_next, words)
                if matcher_start is None:
                    action = "write" if row <= 15 and word < freed_w else "wait"
                elif top_m is None:
                    action = "write" if row <= 15 else "wait"
                elif row < top_m or (last_strip and row > top_m + 15):
                    action = "drop"
                elif row <= top_m + 15:
                    action = "write"
                elif row <= top_m + 19:
                    action = "write" if word < freed_w else "wait"
                else:
                    action = "wait"
                if action == "drop":
                    ref_next += 1
                elif action == "write" and not window_busy:
                    ref_written[row][word] = cycle
                    ref_next += 1

        # edge: skid buffers accept while they held fewer than two beats
        if cur_sent < total and cur_count < 2:
            cur_sent += 1
        if ref_sent < total and ref_count < 2:
            ref_sent += 1
        cycle += 1

    first_issue = issues[0][0]
    last_issue = finished_at
    frame_end = last_issue + interval + FRAME_END_LAG
    steps = solver_steps(config, frame.solution.attempts)
    evaluation = frame_end + sum(steps)
    stored = [len(band.stored) for band in frame.stats]
    accepted_edges = output_timing(evaluation, stored)
    done = accepted_edges[-1]
    block_max = max((b - a for strip in issues for a, b in zip(strip, strip[1:])), default=0)
    match_cycles = last_issue + interval - first_issue
    return Timing(
        lanes=lanes, block_cycles=block_max, block_cycles_spec=interval,
        strip_cycles=match_cycles // strips, frame_cycles=done - 1,
        match_cycles=match_cycles, end_cycles=done - frame_end, strips=strips,
        input_start=input_start, matcher_start=matcher_start, issues=issues,
        frame_end=frame_end, done=done, steps=steps,
        beat_cycles=[edge - 1 for edge in accepted_edges])


# consistency checks

def homography_about(matrix, shift):
    """Moves a normalized homography down by shift and renormalizes it."""
    move = np.array([[1.0, 0, 0], [0, 1.0, shift], [0, 0, 1.0]])
    back = np.array([[1.0, 0, 0], [0, 1.0, -shift], [0, 0, 1.0]])
    moved = move @ matrix @ back
    return moved / moved[2, 2]


def to_matrix(g):
    return np.array([[1 + g[0], g[1], g[2]], [g[3], 1 + g[4], g[5]], [g[6], g[7], 1.0]])


def to_deviation(matrix):
    return np.array([matrix[0, 0] - 1, matrix[0, 1], matrix[0, 2], matrix[1, 0],
                     matrix[1, 1] - 1, matrix[1, 2], matrix[2, 0], matrix[2, 1]])


def check_shift_tables():
    worst = 0.0
    for height in range(8, 65, 8):
        d = height / 256.0
        table = np.array([[float(v) for v in row] for row in centre_shift(height)])
        step = 1e-6
        jacobian = np.zeros((8, 8))
        for column in range(8):
            g = np.zeros(8)
            g[column] = step
            plus = to_deviation(homography_about(to_matrix(g), d))
            jacobian[:, column] = plus / step
        worst = max(worst, float(np.abs(jacobian - table).max()))
        t = centre_shift(height)
        product = [[sum(t[k][i] * t[k][j] for k in range(8)) for j in range(8)] for i in range(8)]
        if product != shift_square(height):
            return False, f"T^T T differs from the M table at H = {height}"
        for row in t + shift_square(height):
            for value in row:
                if Fraction(rnd(float(value))) != value:
                    return False, f"entry {value} is not exact in binary32 at H = {height}"
    if worst > 1e-4:
        return False, f"T differs from the first-order centre shift by {worst:.2e}"
    return True, f"T and M match the centre shift for every legal H (first-order error {worst:.1e})"


def check_solver(seed=7):
    rng = np.random.RandomState(seed)
    config = Config(width=256, band_height=16, band_count=4, lambda_bits=0x3F800000, mu_bits=0)
    height = config.band_height
    d = height / 256.0
    t = np.array([[float(v) for v in row] for row in centre_shift(height)])
    deviations = [None] * config.band_count
    deviations[-1] = rng.uniform(-1, 1, 8) * np.array([0.02, 0.02, 0.03, 0.02, 0.02, 0.03, 0.01, 0.01])
    for band in range(config.band_count - 2, -1, -1):
        deviations[band] = t @ deviations[band + 1]
    normal, rhs = [], []
    for band in range(config.band_count):
        matrix = to_matrix(deviations[band])
        rows, values = [], []
        for u in np.arange(-0.45, 0.46, 0.1):
            for v in np.arange(-d / 2 + 0.005, d / 2, d / 4):
                point = matrix @ np.array([u, v, 1.0])
                up, vp = point[0] / point[2], point[1] / point[2]
                rows.append([u, v, 1, 0, 0, 0, -u * up, -v * up])
                values.append(up - u)
                rows.append([0, 0, 0, u, v, 1, -u * vp, -v * vp])
                values.append(vp - v)
        a = np.array(rows)
        e = np.array(values)
        normal.append([[rnd(x) for x in row] for row in a.T @ a])
        rhs.append([rnd(x) for x in a.T @ e])
    solution = solve_system(config, normal, rhs, [False] * config.band_count)
    truth = np.concatenate(deviations)
    g = np.array(solution.g)

    n = config.unknowns
    dense = np.zeros((n, n))
    lam = 1.0
    m = np.array([[float(v) for v in row] for row in shift_square(height)])
    for band in range(config.band_count):
        block = slice(8 * band, 8 * band + 8)
        dense[block, block] = np.array(normal[band])
        if band < config.band_count - 1:
            dense[block, block] += lam * np.eye(8)
            dense[block, slice(8 * band + 8, 8 * band + 16)] = -lam * t
            dense[slice(8 * band + 8, 8 * band + 16), block] = -lam * t.T
        if band > 0:
            dense[block, block] += lam * m
    condition = np.linalg.cond(dense)
    error = float(np.abs(g - truth).max())
    bound = 8 * condition * 2.0 ** -24 * float(np.abs(truth).max())
    if any(solution.fallback) or not error <= bound:
        return False, f"solver error {error:.2e} above {bound:.2e} (condition {condition:.1e})"
    return True, (f"solver returns the true warp within {error:.2e} "
                  f"(bound {bound:.2e}, condition {condition:.1e})")


def check_still_scene(seed=11):
    rng = np.random.RandomState(seed)
    config = Config(width=64, band_height=16, band_count=2, stat_shift=4)
    image = rng.randint(0, 256, size=(config.frame_rows, config.width)).astype(np.uint8)
    samples = [gyro_word(True, 0, 0, 0)]
    frame = run_frame(config, image, image, samples)
    for band in frame.bands:
        h = [float_of_bits(word) for word in band.coefficients]
        if h != [1.0, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0]:
            return False, f"still scene gives {h}"
        if band.error != 0.0 or band.residual != 0.0 or band.accepted == 0:
            return False, "still scene gives a nonzero error or no matches"
    return True, "still scene gives the identity with zero error and residual"


def main(argv):
    if argv[1:] != ["check"]:
        print("usage: wpe_model.py check")
        return 2
    failed = 0
    for check in (check_shift_tables, check_solver, check_still_scene):
        passed, message = check()
        print(("PASS " if passed else "FAIL ") + message)
        failed += not passed
    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
