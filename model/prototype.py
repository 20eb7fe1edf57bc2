import math

import numpy as np

SYMBOL_RATE = 13e6 / 48
SAMPLE_RATE = 112e6
BANDWIDTH_TIME = 0.3
MEMORY = 4
CENTRE = 511
HALF_WINDOW = 512


def _gaussian_integral(x, sigma):
    # integral of the normal distribution function Phi(x / sigma)
    u = x / sigma
    return x * 0.5 * (1 + math.erf(u / math.sqrt(2))) + sigma * math.exp(-u * u / 2) / math.sqrt(2 * math.pi)


def phase_pulse(t, symbol=1.0, memory=MEMORY):
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * BANDWIDTH_TIME) * symbol

    def raw(time):
        low = -memory * symbol / 2
        high = time - memory * symbol / 2
        return ((_gaussian_integral(high + symbol / 2, sigma) - _gaussian_integral(low + symbol / 2, sigma))
                - (_gaussian_integral(high - symbol / 2, sigma) - _gaussian_integral(low - symbol / 2, sigma))) / (2 * symbol)

    # rescale the truncated pulse so that q(L T) = 1/2
    return raw(min(max(t, 0.0), memory * symbol)) / (2 * raw(memory * symbol))


def laurent_c0(t, symbol=1.0, memory=MEMORY):
    def u(time):
        if 0 <= time <= memory * symbol:
            return math.sin(math.pi * phase_pulse(time, symbol, memory))
        if memory * symbol < time <= 2 * memory * symbol:
            return math.sin(math.pi * phase_pulse(2 * memory * symbol - time, symbol, memory))
        return 0.0

    product = 1.0
    for i in range(memory):
        product *= u(t + i * symbol)
    return product


def window(offset):
    return 0.5 * (1 + math.cos(math.pi * offset / HALF_WINDOW))


def samples(offsets, memory=MEMORY):
    samples_per_symbol = SAMPLE_RATE / SYMBOL_RATE
    middle = (memory + 1) / 2
    return np.array([laurent_c0(middle + offset / samples_per_symbol, 1.0, memory) for offset in offsets])


def prototype(memory=MEMORY):
    offsets = np.arange(-CENTRE, 1)
    shape = samples(offsets, memory)
    shape = shape / shape[-1] * np.array([window(offset) for offset in offsets])
    return np.floor(32767 * shape + 0.5).astype(np.int64)


def spectrum_table():
    offsets = np.arange(-CENTRE, CENTRE + 1)
    shape = samples(offsets)
    longer = samples(np.arange(-3 * HALF_WINDOW, 3 * HALF_WINDOW + 1))
    length = 1 << 18
    frequency = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    rows = []
    for name, pulse in (("untruncated", longer),
                        ("rectangular", shape),
                        ("raised cosine, outer half", shape * np.array([1.0 if abs(k) <= 256 else window((abs(k) - 256) * 2) for k in offsets])),
                        ("raised cosine, whole half", shape * np.array([window(k) for k in offsets]))):
        power = np.abs(np.fft.fft(pulse, length)) ** 2
        inside = power[np.abs(frequency) <= 200e3].sum() / power.sum()
        outside = power[np.abs(frequency) > 300e3].sum() / power.sum()
        sidelobe = 10 * np.log10(power[np.abs(frequency) >= 400e3].max() / power.max())
        half = 2 * frequency[:length // 2][np.argmax(power[:length // 2] < power[0] / 2)]
        rows.append((name, inside, outside, sidelobe, half))
    return rows


if __name__ == "__main__":
    table = prototype()
    edge = samples([-CENTRE])[0] / samples([0])[0]
    print("pulse at the window edge %.4f of its peak" % edge)
    print("G[0] G[128] G[256] G[384] G[511] = %s" % " ".join(str(int(table[n])) for n in (0, 128, 256, 384, 511)))
    print("largest change from a 3-symbol frequency pulse %d LSB" % np.abs(prototype(3) - table).max())
    print("largest change from a 6-symbol frequency pulse %d LSB" % np.abs(prototype(6) - table).max())
    for name, inside, outside, sidelobe, half in spectrum_table():
        print("%-27s energy within 200 kHz %.4f, beyond 300 kHz %.1e, largest sidelobe from 400 kHz %.1f dB, "
              "half-power width %.0f kHz" % (name, inside, outside, sidelobe, half / 1e3))
