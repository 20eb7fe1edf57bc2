import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arithmetic
import make_cases
from block import Block

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VALUES = os.environ.get("CFR_MODEL_VALUES", os.path.join(ROOT, "tests", "cases", "model_values.txt"))

FUNCTIONS = {
    "magnitude": lambda i, q: (arithmetic.magnitude(i, q),),
    "reciprocal": lambda d: (arithmetic.reciprocal(d),),
    "coefficient": arithmetic.coefficient,
    "generator": arithmetic.generator_output,
    "reduce": arithmetic.reduce,
    "phase": arithmetic.phase,
    "rotate": arithmetic.rotate,
    "centre": lambda frequency, weight: tuple(int(t[arithmetic.CENTRE]) for t in arithmetic.pulse(
        make_cases.GMSK_PROTOTYPE, [frequency] + [0] * 11, [weight] + [0] * 11)),
}


def hand_values():
    with open(VALUES) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            left, right = line.split("=")
            name, *arguments = left.split()
            yield number, name, [int(a) for a in arguments], tuple(int(v) for v in right.split())


class HandValues(unittest.TestCase):
    def test_values(self):
        count = 0
        for number, name, arguments, wanted in hand_values():
            with self.subTest(line=number, function=name):
                self.assertEqual(tuple(int(v) for v in FUNCTIONS[name](*arguments)), wanted)
            count += 1
        self.assertGreater(count, 0, "no hand values read from %s" % VALUES)


class Consistency(unittest.TestCase):
    def test_magnitude_array(self):
        rng = np.random.default_rng(11)
        i = np.concatenate([rng.integers(-32768, 32768, 20000), [-32768, 32767, 0, -32768]])
        q = np.concatenate([rng.integers(-32768, 32768, 20000), [-32768, -32768, 0, 0]])
        fast = arithmetic.magnitude_array(i, q)
        for k in range(0, len(i), 97):
            self.assertEqual(fast[k], arithmetic.magnitude(int(i[k]), int(q[k])))
        self.assertEqual(list(fast[-4:]), [46341, 46340, 0, 32768])

    def test_pulse_against_scalar_taps(self):
        rng = np.random.default_rng(12)
        frequencies = [int(f) for f in rng.integers(0, 1 << 24, 12)]
        weights = [int(w) for w in rng.integers(0, 1 << 16, 12)]
        taps_i, taps_q = arithmetic.pulse(make_cases.GMSK_PROTOTYPE, frequencies, weights)
        scales = arithmetic.amplitudes(weights, 32767)
        for n in list(range(0, 512, 37)) + [510, 511]:
            self.assertEqual(arithmetic.tap(make_cases.GMSK_PROTOTYPE, frequencies, scales, n),
                             (taps_i[n], taps_q[n]))

    def test_real_pulse_follows_prototype(self):
        # every carrier adds its own rotation error
        for carriers, tolerance in ((1, 1), (12, 4)):
            weights = [0xFFFF] * carriers + [0] * (12 - carriers)
            taps_i, taps_q = arithmetic.pulse(make_cases.GMSK_PROTOTYPE, [0] * 12, weights)
            self.assertLessEqual(np.abs(taps_i - make_cases.GMSK_PROTOTYPE).max(), tolerance)
            self.assertLessEqual(np.abs(taps_q).max(), tolerance)

    def test_zero_weight(self):
        self.assertIsNone(arithmetic.pulse(make_cases.GMSK_PROTOTYPE, [0] * 12, [0] * 12))

    def test_second_half_is_conjugate(self):
        taps = arithmetic.pulse(make_cases.GMSK_PROTOTYPE, [123456] + [0] * 11, [0x4000] + [0] * 11)
        played_i, played_q = arithmetic.played(taps)
        self.assertEqual(len(played_i), 1023)
        for k in (512, 700, 1022):
            self.assertEqual((played_i[k], played_q[k]), (taps[0][1022 - k], -taps[1][1022 - k]))

    def test_prototype(self):
        self.assertEqual(int(make_cases.GMSK_PROTOTYPE[511]), 32767)
        self.assertTrue(np.all(np.diff(make_cases.GMSK_PROTOTYPE) >= 0))


class Timing(unittest.TestCase):
    def test_lone_peak(self):
        scenario = make_cases.Scenario()
        ramp = np.floor(6000 + 26767 * (np.arange(512) / 511.0) ** 2 + 0.5)
        last = make_cases.start(scenario, ramp, (16384, 0, 0), [0.0], [0xFFFF])
        strobe = last + make_cases.HOP
        scenario.strobe(strobe)
        peak = strobe + 100
        scenario.stream(0, np.zeros(peak + 1200, dtype=complex))
        scenario.sample(peak, -32768, -32768)
        scenario.finish(peak + 1200)
        result = Block().run(scenario.lines)

        self.assertEqual(result.armed_edges, [strobe])
        self.assertEqual(result.expect[strobe][0], 1)
        self.assertEqual(result.expect[peak + 542][3], (-11586 & 0xFFFF) * 0x10001)
        self.assertEqual(result.expect[peak + 30][3], 0)
        self.assertEqual(result.expect[peak + 1053][3] & 0xFFFF, 3879)
        self.assertEqual(result.expect[peak + 1054][3], 0)
        self.assertEqual(result.expect[9 + 541][2], 0)
        self.assertEqual(result.expect[9 + 542][2], 1)
        changed = [e for e in range(len(result.expect)) if result.expect[e][3]]
        self.assertEqual(changed[0] - peak, 31)

    def test_generator_count(self):
        scenario, _ = make_cases.generators()
        outcomes = [peak.outcome for peak in Block(num_gen=3).run(scenario.lines).peaks]
        self.assertEqual(outcomes[:5], ["cancelled"] * 3 + ["dropped"] * 2)


if __name__ == "__main__":
    unittest.main()
