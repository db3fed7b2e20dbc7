import numpy as np

from dcn_sigmoid import sigmoid_q08

CHANNELS_IN = 32
TILE_CHANNELS = 8
TILES = 4
PASS1_CHANNELS = 27
PASS2_CHANNELS = 64
OFFSET_CHANNELS = 18
TAPS = 9
PIXELS = 64
WINDOW = 16
OFFSET_LIMIT = 48
PASS2_BASE = 63
PSUM_BITS = 22
RSUM_BITS = 24


# REVISIONS
# The first ECO zeroes the weights of out-of-frame corners. The second adds
# the saturation flag on top of the first. The third lets each job choose
# between the base samples and the first ECO's (replicate_edge below).
REVISIONS = {
    "base": {"zero_out_of_frame": False, "saturation_flag": False},
    "eco1": {"zero_out_of_frame": True, "saturation_flag": False},
    "eco2": {"zero_out_of_frame": True, "saturation_flag": True},
}


# NUMBER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat8(value):
    return max(-128, min(127, value))


def requantize_unsaturated(acc, entry):
    multiplier = entry & ((1 << 22) - 1)
    shift = (entry >> 22) & 63
    product = acc * multiplier
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def requantize(acc, entry):
    return sat8(requantize_unsaturated(acc, entry))


def requantize_saturates(acc, entry):
    """True when sat8 changes the value, so 127 and -128 reached exactly do not count."""
    value = requantize_unsaturated(acc, entry)
    return value != sat8(value)


def taps():
    return [(k // 3 - 1, k % 3 - 1) for k in range(TAPS)]


# SCHEDULE

def groups(channels, lanes):
    return -(-channels // lanes)


def compute_cycles(lanes):
    return PIXELS * TAPS * (groups(PASS1_CHANNELS, lanes) + groups(PASS2_CHANNELS, lanes))


def weight_location(pass_index, oc, tap):
    base = 0 if pass_index == 0 else PASS2_BASE
    return oc % 4, base + 9 * (oc // 4) + tap


def padded_channels(pass_index, lanes):
    channels = PASS1_CHANNELS if pass_index == 0 else PASS2_CHANNELS
    return list(range(channels, groups(channels, lanes) * lanes))


# FRAME GEOMETRY

def tile_edges(ty, tx, width, height):
    return (ty == 0, ty == height // 8 - 1, tx == 0, tx == width // 8 - 1)


def axis_limits(first, last):
    return (4 if first else 0), (11 if last else 15)


def axis_corners(pos, lo, hi, zero_out_of_frame=False, replicate_edge=None):
    """Clamped corner rows, axis weights and out-of-frame flags along one axis.

    replicate_edge gives the third ECO's weights and overrides zero_out_of_frame:
    with 1 an out-of-frame corner keeps its ordinary weight, which gives the base
    samples because both corners are then clamped to one row; with 0 it weighs zero.
    """
    i0 = pos >> 4
    frac = pos & 15
    rows = [i0, i0 + 1]
    outside = [r < lo or r > hi for r in rows]
    clamped = [min(max(r, lo), hi) for r in rows]
    weights = [16 - frac, frac]
    if replicate_edge is not None:
        if not replicate_edge:
            weights = [0 if out else w for w, out in zip(weights, outside)]
    elif zero_out_of_frame:
        weights = [0 if out else w for w, out in zip(weights, outside)]
    elif clamped[0] == clamped[1]:
        weights = [0, 16] if i0 < lo else [16, 0]
    return clamped, weights, outside


def sample_corners(py, px, ky, kx, dy, dx, edges, zero_out_of_frame=False, replicate_edge=None):
    """Four corners (row, column, weight) of one sample, corner c = 2 i + j."""
    first_row, last_row, first_col, last_col = edges
    lo_r, hi_r = axis_limits(first_row, last_row)
    lo_c, hi_c = axis_limits(first_col, last_col)
    pos_r = 16 * (4 + py + ky) + dy
    pos_c = 16 * (4 + px + kx) + dx
    assert 0 <= pos_r <= 240 and 0 <= pos_c <= 240
    rows, wr, _ = axis_corners(pos_r, lo_r, hi_r, zero_out_of_frame, replicate_edge)
    cols, wc, _ = axis_corners(pos_c, lo_c, hi_c, zero_out_of_frame, replicate_edge)
    return [(rows[i], cols[j], wr[i] * wc[j]) for i in range(2) for j in range(2)]


def interpolate(window, corners):
    total = np.zeros(window.shape[2], dtype=np.int64)
    for row, col, weight in corners:
        if weight:
            total += weight * window[row, col].astype(np.int64)
    return (total + 128) >> 8


def mask_sample(sample, mask):
    return (sample * mask + 128) >> 8


# PASSES

def gather(window, edges, offsets=None, masks=None, zero_out_of_frame=False, replicate_edge=None):
    """Masked samples [pixel, tap, channel] of one pass; pass 1 when offsets is None."""
    samples = np.zeros((PIXELS, TAPS, window.shape[2]), dtype=np.int64)
    for p in range(PIXELS):
        py, px = divmod(p, 8)
        for k, (ky, kx) in enumerate(taps()):
            if offsets is None:
                dy = dx = 0
            else:
                dy = int(offsets[p, 2 * k])
                dx = int(offsets[p, 2 * k + 1])
            corners = sample_corners(py, px, ky, kx, dy, dx, edges, zero_out_of_frame, replicate_edge)
            sample = interpolate(window, corners)
            if masks is not None:
                sample = mask_sample(sample, int(masks[p, k]))
            samples[p, k] = sample
    assert samples.min() >= -128 and samples.max() <= 127
    return samples


def convolve(samples, weights):
    """Reduced sums [pixel, oc] from samples [p, k, c] and weights [oc, k, c], via tile partial sums."""
    reduced = np.zeros((PIXELS, weights.shape[0]), dtype=np.int64)
    for tile in range(TILES):
        lanes = slice(TILE_CHANNELS * tile, TILE_CHANNELS * (tile + 1))
        part = np.einsum("pkc,okc->po", samples[:, :, lanes], weights[:, :, lanes].astype(np.int64))
        assert np.abs(part).max() < 1 << (PSUM_BITS - 1)
        reduced += part
    assert np.abs(reduced).max() < 1 << (RSUM_BITS - 1)
    return reduced


def requantize_all(reduced, table):
    return np.array([[requantize(int(reduced[p, oc]), table[oc]) for oc in range(reduced.shape[1])]
                     for p in range(reduced.shape[0])], dtype=np.int64)


def pass1(window, edges, weights1, table1, zero_out_of_frame=False, replicate_edge=None):
    """Offsets [p, 18] (clamped) and masks [p, 9] of one tile."""
    samples = gather(window, edges, zero_out_of_frame=zero_out_of_frame, replicate_edge=replicate_edge)
    values = requantize_all(convolve(samples, weights1), table1)
    offsets = np.clip(values[:, :OFFSET_CHANNELS], -OFFSET_LIMIT, OFFSET_LIMIT)
    logits = values[:, OFFSET_CHANNELS:PASS1_CHANNELS]
    masks = np.vectorize(sigmoid_q08)(logits).astype(np.int64)
    return offsets, masks, values


def pass2(window, edges, offsets, masks, weights2, table2, zero_out_of_frame=False, replicate_edge=None):
    """Output [p, 64] INT8 of one tile."""
    samples = gather(window, edges, offsets, masks, zero_out_of_frame, replicate_edge)
    return requantize_all(convolve(samples, weights2), table2)


def run_tile(window, edges, params, zero_out_of_frame=False, replicate_edge=None):
    """replicate_edge is the job's COMMAND[2] in the third ECO's revision (None before it)."""
    offsets, masks, values = pass1(window, edges, params.weights1, params.table1, zero_out_of_frame, replicate_edge)
    out = pass2(window, edges, offsets, masks, params.weights2, params.table2, zero_out_of_frame, replicate_edge)
    return out, offsets, masks


# SATURATION FLAG
# The second ECO's sticky flag counts a requantization that saturates on a
# real channel only: the padding channels' weights are never written.

def saturates(reduced, table, channels):
    """True when any pixel of one pass saturates on a channel below the given count."""
    return any(requantize_saturates(int(reduced[p, oc]), table[oc])
               for p in range(reduced.shape[0]) for oc in range(min(channels, reduced.shape[1])))


def tile_saturation(window, edges, params, revision="eco2"):
    """Whether pass 1 and pass 2 of one tile saturate on a real channel, as the flag sees them.

    Revisions without the flag report neither pass.
    """
    switches = REVISIONS[revision]
    zero = switches["zero_out_of_frame"]
    if not switches["saturation_flag"]:
        return False, False
    reduced1 = convolve(gather(window, edges, zero_out_of_frame=zero), params.weights1)
    offsets, masks, _ = pass1(window, edges, params.weights1, params.table1, zero)
    reduced2 = convolve(gather(window, edges, offsets, masks, zero), params.weights2)
    return (saturates(reduced1, params.table1, PASS1_CHANNELS),
            saturates(reduced2, params.table2, PASS2_CHANNELS))


def flag_next(flag, saturation, clear, core_reset=False):
    """The flag after one core cycle: a saturation in the cycle of a clear leaves it set."""
    if core_reset:
        return False
    return saturation or (flag and not clear)


def offset_row(offsets, masks):
    """One 256-bit row of the offset and mask buffer."""
    row = 0
    for c in range(OFFSET_CHANNELS):
        row |= (int(offsets[c]) & 0xFF) << (8 * c)
    for k in range(TAPS):
        row |= (int(masks[k]) & 0xFF) << (144 + 8 * k)
    return row


# PARAMETERS AND FRAMES

class Params:
    def __init__(self, weights1, weights2, table1, table2):
        self.weights1 = np.asarray(weights1, dtype=np.int64)   # [27, 9, 32]
        self.weights2 = np.asarray(weights2, dtype=np.int64)   # [64, 9, 32]
        self.table1 = [int(e) for e in table1]                 # 27 entries used
        self.table2 = [int(e) for e in table2]                 # 64 entries
        assert self.weights1.shape == (PASS1_CHANNELS, TAPS, CHANNELS_IN)
        assert self.weights2.shape == (PASS2_CHANNELS, TAPS, CHANNELS_IN)


def window_of(frame, ty, tx, filler, height=None, width=None):
    """16x16x32 window of tile (ty, tx); out-of-frame pixels come from filler.

    frame may hold only the top-left part of a larger frame of the given size.
    """
    if height is None:
        height, width = frame.shape[:2]
    assert 8 * ty + 12 <= frame.shape[0] or 8 * ty + 12 > height
    assert 8 * tx + 12 <= frame.shape[1] or 8 * tx + 12 > width
    window = np.array(filler, dtype=np.int64, copy=True)
    for wy in range(WINDOW):
        for wx in range(WINDOW):
            y = 8 * ty - 4 + wy
            x = 8 * tx - 4 + wx
            if 0 <= y < height and 0 <= x < width:
                window[wy, wx] = frame[y, x]
    return window


def tile_order(width, height, count=None):
    """The first count tiles of a job, in raster order over repeated frames."""
    per_frame = (width // 8) * (height // 8)
    count = per_frame if count is None else count
    return [divmod(index % per_frame, width // 8) for index in range(count)]

