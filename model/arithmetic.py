import math

import numpy as np

TAPS = 1023
CENTRE = 511
STORED = 512
CARRIERS = 12
CORDIC_STEPS = 16
GAIN_INVERSE = 39797
ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
        10430, 5215, 2608, 1304, 652, 326, 163, 81]


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def bitlen(value):
    return int(value).bit_length()


def magnitude(i, q):
    power = i * i + q * q
    root = math.isqrt(power)
    return root + (1 if power - root * root > root else 0)


def magnitude_array(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    power = i * i + q * q
    root = np.floor(np.sqrt(power.astype(np.float64))).astype(np.int64)

    # float square root can be one off near perfect squares
    root = np.where(root * root > power, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= power, root + 1, root)
    return root + (power - root * root > root).astype(np.int64)


def reciprocal(divisor):
    if divisor <= 0:
        raise ValueError("reciprocal of a non-positive value")
    length = bitlen(divisor)
    if length <= 17:
        normalised = divisor << (17 - length)
    else:
        normalised = divisor >> (length - 17)
    return min((1 << 33) // normalised, (1 << 17) - 1)


def coefficient(i, q, mag, threshold):
    if not 0 <= threshold < mag:
        raise ValueError("effective threshold must lie below the magnitude")
    length = bitlen(mag)
    fraction = rnd(threshold * reciprocal(mag), length)
    scale = max(0, (1 << 16) - fraction)
    return sat(rnd(i * scale, 16), 16), sat(rnd(q * scale, 16), 16)


# rebuild

def amplitudes(weights, centre):
    product = centre * sum(weights)
    if product <= 0:
        return None
    length = bitlen(product)
    inverse = reciprocal(product)
    result = []
    for weight in weights:
        if length <= 16:
            result.append(usat((weight * inverse) << (16 - length), 18))
        else:
            result.append(usat(rnd(weight * inverse, length - 16), 18))
    return result


def amplitude(scale, tap):
    return sat(rnd(scale * tap, 14), 20)


def phase(frequency, index):
    theta = (frequency * (index - CENTRE)) % (1 << 24)
    quadrant = ((theta + (1 << 21)) % (1 << 24)) >> 22
    residual = (theta - quadrant * (1 << 22)) % (1 << 24)
    if residual >= 1 << 21:
        residual -= 1 << 24
    return quadrant, residual


def rotate(value, quadrant, angle):
    x, y = [(value, 0), (0, value), (-value, 0), (0, -value)][quadrant]
    z = angle
    for step in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        if not (-(1 << 21) <= x < 1 << 21 and -(1 << 21) <= y < 1 << 21):
            raise OverflowError("rotation leaves 22 bits")
    return x, y


def tap(prototype, frequencies, scales, index):
    if index == CENTRE:
        return 32767, 0
    total_x = 0
    total_y = 0
    for frequency, scale in zip(frequencies, scales):
        value = amplitude(scale, prototype[index])
        quadrant, angle = phase(frequency, index)
        x, y = rotate(value, quadrant, angle)
        total_x += x
        total_y += y
    return (sat(rnd(total_x * GAIN_INVERSE, 19), 16),
            sat(rnd(total_y * GAIN_INVERSE, 19), 16))


def pulse(prototype, frequencies, weights, centre=None):
    # the rebuild normalises by its own copy of G[511], which can differ from the store's word
    centre = int(prototype[CENTRE]) if centre is None else centre
    scales = amplitudes(weights, centre)
    if scales is None:
        return None
    index = np.arange(STORED, dtype=np.int64)
    prototype = np.asarray(prototype, dtype=np.int64)
    total_x = np.zeros(STORED, dtype=np.int64)
    total_y = np.zeros(STORED, dtype=np.int64)
    for frequency, scale in zip(frequencies, scales):
        value = sat(rnd(scale * prototype, 14), 20)
        theta = (frequency * (index - CENTRE)) % (1 << 24)
        quadrant = ((theta + (1 << 21)) % (1 << 24)) >> 22
        angle = (theta - quadrant * (1 << 22)) % (1 << 24)
        angle = np.where(angle >= 1 << 21, angle - (1 << 24), angle)
        x = np.select([quadrant == 0, quadrant == 2], [value, -value], 0)
        y = np.select([quadrant == 1, quadrant == 3], [value, -value], 0)
        z = angle
        for step in range(CORDIC_STEPS):
            direction = np.where(z >= 0, 1, -1)
            x, y, z = (x - direction * (y >> step), y + direction * (x >> step),
                       z - direction * ATAN[step])
            if np.any(np.abs(x) >= 1 << 21) or np.any(np.abs(y) >= 1 << 21):
                raise OverflowError("rotation leaves 22 bits")
        total_x += x
        total_y += y
    taps_i = sat(rnd(total_x * GAIN_INVERSE, 19), 16)
    taps_q = sat(rnd(total_y * GAIN_INVERSE, 19), 16)
    taps_i[CENTRE] = 32767
    taps_q[CENTRE] = 0
    return taps_i, taps_q


def played(taps):
    taps_i, taps_q = taps
    mirror = np.arange(STORED - 2, -1, -1)
    return (np.concatenate([taps_i, taps_i[mirror]]),
            np.concatenate([taps_q, -taps_q[mirror]]))


# generator and reduction

def generator_output(tap_i, tap_q, coefficient_i, coefficient_q):
    product_i = tap_i * coefficient_i - tap_q * coefficient_q
    product_q = tap_i * coefficient_q + tap_q * coefficient_i
    return sat(rnd(product_i, 13), 20), sat(rnd(product_q, 13), 20)


def reduce(delayed_i, delayed_q, sum_i, sum_q):
    return sat(rnd(4 * delayed_i - sum_i, 2), 16), sat(rnd(4 * delayed_q - sum_q, 2), 16)
