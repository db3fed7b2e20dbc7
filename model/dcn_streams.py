import numpy as np

import dcn_model as m

WORD_BITS = 256
RQ_ENTRIES_PER_WORD = 8


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


# WEIGHT STREAM

def weight_words(params):
    """Parameter set as stream words: pass-1 weights, pass-2 weights, table 1, table 2."""
    words = []
    for weights in (params.weights1, params.weights2):
        for oc in range(weights.shape[0]):
            for k in range(m.TAPS):
                words.append(pack_bytes(weights[oc, k]))
    for table in (params.table1, params.table2):
        entries = list(table) + [0] * (64 - len(table))
        for first in range(0, 64, RQ_ENTRIES_PER_WORD):
            word = 0
            for index in range(RQ_ENTRIES_PER_WORD):
                word |= (entries[first + index] & ((1 << 28) - 1)) << (32 * index)
            words.append(word)
    assert len(words) == 835
    return words


# FEATURE STREAM

def window_words(window):
    return [pack_bytes(window[wy, wx]) for wy in range(m.WINDOW) for wx in range(m.WINDOW)]


# RESULT STREAM

def result_words(out):
    """Two words a pixel: channels 0 to 31, then 32 to 63."""
    words = []
    for p in range(m.PIXELS):
        words.append(pack_bytes(out[p, :32]))
        words.append(pack_bytes(out[p, 32:]))
    return words


def result_beats(out, lanes, padding):
    """Pass-2 beats in schedule order: (pixel, group, LANES bytes), padding lanes from padding()."""
    beats = []
    for p in range(m.PIXELS):
        for g in range(m.groups(m.PASS2_CHANNELS, lanes)):
            values = []
            for lane in range(lanes):
                oc = lanes * g + lane
                values.append(int(out[p, oc]) if oc < m.PASS2_CHANNELS else padding())
            beats.append((p, g, values))
    return beats


def pack_beats(beats, lanes):
    """Result words from beats, dropping the padding channels of the last group."""
    words = []
    channels = {}
    for p, g, values in beats:
        for lane, value in enumerate(values):
            oc = lanes * g + lane
            if oc < m.PASS2_CHANNELS:
                channels[oc] = value
        if len(channels) == m.PASS2_CHANNELS:
            words.append(pack_bytes([channels[oc] for oc in range(32)]))
            words.append(pack_bytes([channels[oc] for oc in range(32, 64)]))
            channels = {}
    return words


def unpack_bytes(word, count=32):
    return np.array([((word >> (8 * i)) & 0xFF) - (256 if (word >> (8 * i + 7)) & 1 else 0)
                     for i in range(count)], dtype=np.int64)
