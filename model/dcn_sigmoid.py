"""Bit-exact integer model of the mask sigmoid: round(256 / (1 + e^-x)) for a Q3.4 logit."""

import math

# WIDTHS
LOGIT_FRAC = 4                      # Q3.4 logit
ANGLE_FRAC = 12                     # hyperbolic angle z and ln 2
EXP_FRAC = 16                       # e^-r and e^-t, unsigned, 17 bits
QUOTIENT_FRAC = 12                  # linear quotient before rounding to Q0.8
MASK_FRAC = 8

# ITERATION SHIFTS
# Hyperbolic rotation repeats shift 4 so that the angle series converges.
HYPERBOLIC_SHIFTS = (1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11)
LINEAR_SHIFTS = tuple(range(1, QUOTIENT_FRAC + 1))

# CONSTANT TABLES
ATANH = tuple(round(math.atanh(2.0 ** -i) * (1 << ANGLE_FRAC)) for i in HYPERBOLIC_SHIFTS)
LN2 = round(math.log(2.0) * (1 << ANGLE_FRAC))
MAX_OCTAVE = int(8.0 / math.log(2.0))          # largest power of two taken out of |x| = 8.0


def _hyperbolic_gain():
    gain = 1.0
    for i in HYPERBOLIC_SHIFTS:
        gain *= math.sqrt(1.0 - 2.0 ** (-2 * i))
    return gain


# x0 + y0 of the rotation, pre-scaled by 1/K so that x + y ends at e^z
EXP_START = round((1 << EXP_FRAC) / _hyperbolic_gain())


def range_reduce(magnitude):
    """Split t = |x| (Q3.4 integer) into q and r with t = q ln2 + r, 0 <= r < ln2."""
    angle = magnitude << (ANGLE_FRAC - LOGIT_FRAC)
    octave = 0
    for k in range(1, MAX_OCTAVE + 1):
        if angle >= k * LN2:
            octave = k
    return octave, angle - octave * LN2


def exp_negative(remainder):
    """e^-r for 0 <= r < ln2 by hyperbolic rotation, keeping only x + y."""
    z = -remainder
    e = EXP_START
    for shift, angle in zip(HYPERBOLIC_SHIFTS, ATANH):
        if z >= 0:
            e = e + (e >> shift)
            z = z - angle
        else:
            e = e - (e >> shift)
            z = z + angle
    return e


def divide(numerator):
    """numerator / (1 + numerator) by linear vectoring, QUOTIENT_FRAC bits."""
    x = (1 << EXP_FRAC) + numerator
    y = numerator
    z = 0
    for shift in LINEAR_SHIFTS:
        if y >= 0:
            y = y - (x >> shift)
            z = z + (1 << (QUOTIENT_FRAC - shift))
        else:
            y = y + (x >> shift)
            z = z - (1 << (QUOTIENT_FRAC - shift))
    return z


def sigmoid_q08(logit_int8):
    """Mask for a signed INT8 Q3.4 logit, 0 to 255."""
    if not -128 <= logit_int8 <= 127:
        raise ValueError("logit out of INT8 range: %d" % logit_int8)
    negative = logit_int8 < 0
    magnitude = -logit_int8 if negative else logit_int8
    octave, remainder = range_reduce(magnitude)
    exponent = exp_negative(remainder) >> octave
    quotient = divide(exponent)
    shift = QUOTIENT_FRAC - MASK_FRAC
    complement = (quotient + (1 << (shift - 1))) >> shift
    mask = complement if negative else (1 << MASK_FRAC) - complement
    return min(mask, (1 << MASK_FRAC) - 1)
