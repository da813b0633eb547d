"""Checks of the reference model against its arithmetic rules and double or exact references."""

import cmath
import math
import random
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import ltem_model as model
import make_cases

STEP = 1 << model.RANGE_STEP_LOG2
X_BAND_CYCLES_PER_SAMPLE = 840


def cubic_differences(velocity, acceleration, jerk):
    """Exact forward differences of d(n) = v n + a n^2/2 + j n^3/6 at a range step."""
    def d(n):
        return velocity * n + acceleration * n * n / 2 + jerk * n ** 3 / 6
    h = STEP
    return (d(h) - d(0), d(2 * h) - 2 * d(h) + d(0), d(3 * h) - 3 * d(2 * h) + 3 * d(h) - d(0))


def worst_range_error(base, fraction, velocity, acceleration, jerk, steps, drop_curvature=False):
    """Largest |model delay - exact cubic| in samples over `steps` range steps."""
    lsb = Fraction(1, 2**46)
    first, second, third = cubic_differences(velocity, acceleration, jerk)
    d = [round(fraction / lsb), round(first / lsb), round(second / lsb), round(third / lsb)]
    if drop_curvature:
        d[2] = d[3] = 0
    segment = model.Segment(base=base, d=tuple(d), scale=0)

    worst = Fraction(0)
    differences = segment.d
    for s in range(steps):
        for m in (0, STEP // 3, STEP // 2, STEP - 1):
            n = s * STEP + m
            q = model.range_from_offset(segment, model.range_offset(differences, m)).q
            exact = base + fraction + velocity * n + acceleration * n * n / 2 + jerk * n ** 3 / 6
            worst = max(worst, abs(Fraction(q, 2**24) - exact))
        differences = model.step_differences(differences)
    return worst


class RangeTest(unittest.TestCase):
    # Mars pass: 1.2e10 samples of delay, 1e-4 rate, 2^-56 and 2^-93 per-sample curvature
    BASE = 12_000_000_000
    FRACTION = Fraction(3, 7)
    VELOCITY = Fraction(1, 10_000)
    ACCELERATION = Fraction(1, 2**56)
    JERK = Fraction(7, 5 * 2**93)
    STEPS_10_S = 10**8 // STEP + 1

    def test_worst_case_segment_against_cubic(self):
        worst = worst_range_error(self.BASE, self.FRACTION, self.VELOCITY, self.ACCELERATION,
                                  self.JERK, self.STEPS_10_S)
        cycles = worst * X_BAND_CYCLES_PER_SAMPLE
        print(f"\nrange error over 10 s: {float(worst):.3e} samples, {float(cycles):.3e} cycles at X band")
        self.assertLess(cycles, Fraction(1, 100))

    def test_linear_segment_misses(self):
        worst = worst_range_error(self.BASE, self.FRACTION, self.VELOCITY, self.ACCELERATION,
                                  self.JERK, self.STEPS_10_S, drop_curvature=True)
        cycles = worst * X_BAND_CYCLES_PER_SAMPLE
        print(f"\nlinear-only error over 10 s: {float(cycles):.1f} cycles at X band")
        self.assertGreater(cycles, 10)

    def test_double_precision_reference(self):
        # Offsets from the base keep double precision far below the model error
        steps = 200
        first, second, third = cubic_differences(self.VELOCITY, self.ACCELERATION, self.JERK)
        lsb = 2.0**-46
        segment = model.Segment(base=self.BASE, d=(round(float(self.FRACTION) / lsb),
                                                   round(float(first) / lsb),
                                                   round(float(second) / lsb),
                                                   round(float(third) / lsb)), scale=0)
        worst = 0.0
        for n in range(0, steps * STEP, 7919 * 13):
            q = model.range_point(segment, n).q
            offset = q / 2**24 - self.BASE
            expected = (float(self.FRACTION) + float(self.VELOCITY) * n
                        + float(self.ACCELERATION) * n * n / 2 + float(self.JERK) * n ** 3 / 6)
            worst = max(worst, abs(offset - expected))
        self.assertLess(worst * X_BAND_CYCLES_PER_SAMPLE, 1e-3)

    def test_accumulator_matches_closed_form(self):
        rng = random.Random(5)
        d = tuple(rng.randrange(-2**63, 2**63) for _ in range(4))
        segment = model.Segment(base=rng.randrange(2**36), d=d, scale=rng.randrange(2**32))
        accumulator = model.RangeAccumulator(segment)
        checkpoints = {0, 1, STEP - 1, STEP, STEP + 1, 2 * STEP, 3 * STEP + 12345}
        for j in range(3 * STEP + 12346):
            if j in checkpoints:
                self.assertEqual(accumulator.point(), model.range_point(segment, j), j)
            accumulator.advance()

    def test_step_update_uses_old_values(self):
        d = (10, 20, 30, 40)
        self.assertEqual(model.step_differences(d), (30, 50, 70, 40))
        wrapped = model.step_differences((2**63 - 1, 1, 0, 0))
        self.assertEqual(wrapped[0], -2**63)

    def test_fields(self):
        segment = model.Segment(base=0x123456789, d=(0x0000_1234_5678_9ABC, 0, 0, 0), scale=3)
        point = model.range_point(segment, 0)
        q = (0x123456789 << 24) + (0x0000_1234_5678_9ABC >> 22)
        self.assertEqual(point.q, q)
        self.assertEqual(point.int_delay, q >> 24)
        self.assertEqual(point.phase, (q >> 16) & 0xFF)
        self.assertEqual(point.carrier, ((q * 3) % 2**44) >> 28)

    def test_round_trip_phase_is_exact(self):
        rng = random.Random(6)
        unit = make_cases.SCALE_UNIT
        for _ in range(100):
            q = rng.randrange(2**60)
            up = (q * 749 * unit) % 2**44
            down = (q * 880 * unit) % 2**44
            self.assertEqual((up + down) % 2**44, (q * 1629 * unit) % 2**44)


class NoiseTest(unittest.TestCase):
    def test_xorshift_reference(self):
        self.assertEqual(model.xorshift32(1), 270369)

    def test_zero_seed_means_one(self):
        self.assertEqual(model.noise_phases(0, 1000, 3, 50), model.noise_phases(1, 1000, 3, 50))

    def test_first_phase(self):
        state = 0xDEADBEEF
        total = 0
        for _ in range(4):
            state = model.xorshift32(state)
            total += state >> 20
        level = ((total - 8190) * 256) >> 2
        self.assertEqual(model.noise_phases(0xDEADBEEF, 0x4000, 2, 1)[0],
                         ((level * 0x4000) >> 22) % 2**16)

    def test_zero_gain_is_silent(self):
        self.assertEqual(set(model.noise_phases(99, 0, 0, 100)), {0})


class DatapathTest(unittest.TestCase):
    def test_interpolator_rounding_and_saturation(self):
        for tap in range(model.TAPS):
            coefs = [0] * model.TAPS
            coefs[tap] = 16384
            samples = [(0, 0)] * model.TAPS
            samples[tap] = (3, -3)
            self.assertEqual(model.interpolate(coefs, samples), (2, -1), tap)
        coefs = [32767] * model.TAPS
        samples = [(32767, -32768)] * model.TAPS
        self.assertEqual(model.interpolate(coefs, samples), (32767, -32768))

    def test_cordic_angles(self):
        angles = tuple(round(math.atan(2.0**-i) / (2 * math.pi) * 2**20) for i in range(16))
        self.assertEqual(angles, model.CORDIC_ANGLES)

    def test_cordic_against_float(self):
        rng = random.Random(7)
        worst = 0.0
        for _ in range(3000):
            i_value = rng.randint(-23000, 23000)
            q_value = rng.randint(-23000, 23000)
            theta = rng.randrange(2**16)
            exact = complex(i_value, q_value) * cmath.exp(2j * math.pi * theta / 2**16)
            out = complex(*model.cordic_rotate(i_value, q_value, theta))
            worst = max(worst, abs(out - exact))
        self.assertLess(worst, 8.0)

    def test_cordic_saturates(self):
        i_value, q_value = model.cordic_rotate(-32768, -32768, 0x2000)
        self.assertLess(abs(i_value), 8)
        self.assertEqual(q_value, -32768)
        i_value, q_value = model.cordic_rotate(32767, 32767, 0xE000)
        self.assertEqual(i_value, 32767)
        self.assertLess(abs(q_value), 8)

    def test_coefficient_word_layout(self):
        table = [[p * 100 + t for t in range(model.TAPS)] for p in range(model.PHASES)]
        words = model.table_to_words(table)
        macros = model.TAPS // 4
        self.assertEqual(set(macro for macro, _ in words), set(range(macros)))
        self.assertEqual(len(words), macros * 2 * model.PHASES)
        last = macros - 1
        self.assertEqual(words[(last, 2 * 5 + 1)],
                         ((5 * 100 + 4 * last + 3) << 16) | (5 * 100 + 4 * last + 2))
        self.assertEqual(words[(0, 2 * 5)], ((5 * 100 + 1) << 16) | (5 * 100))
        self.assertEqual(model.coefficient_word_address(last, 11), 0x4000 + 0x800 * last + 44)
        self.assertEqual(model.phase_taps(words, 77), table[77])

    def test_fractional_delay_direction(self):
        # A tone through the table must come out as the tone at n - delay
        table = make_cases.interpolation_table(0.9, 7.0)
        words = model.table_to_words(table)
        frequency = 0.031
        for p in (0, 37, 128, 255):
            coefs = model.phase_taps(words, p)
            delay = 100 + p / 256
            n = 400
            newest = n - 100 + model.TAPS // 2 - 1
            samples = []
            for position in range(newest - model.TAPS + 1, newest + 1):
                value = 20000 * cmath.exp(2j * math.pi * frequency * position)
                samples.append((round(value.real), round(value.imag)))
            out = complex(*model.interpolate(coefs, samples))
            expected = 20000 * cmath.exp(2j * math.pi * frequency * (n - delay))
            self.assertLess(abs(out - expected), 40, p)


class StreamTest(unittest.TestCase):
    def test_workload_against_float(self):
        case = make_cases.workload().build()
        stream = model.StreamModel(case.setup, case.inputs, case.events, case.periods)
        words = stream.base_words
        segments = stream.loads[0].segments
        worst = 0.0
        for leg in range(2):
            for n in range(440, case.periods, 7):
                point = model.range_point(segments[leg], n - 64)
                newest = n - point.int_delay + model.TAPS // 2 - 1
                coefs = model.phase_taps(words, point.phase)
                acc = sum(h * complex(*model.unpack_iq(case.inputs[leg][k]))
                          for h, k in zip(coefs, range(newest - model.TAPS + 1, newest + 1))) / 32768
                angle = (stream.noise[leg][n] - point.carrier) / 2**16
                expected = acc * cmath.exp(2j * math.pi * angle)
                if abs(acc) > 32000:
                    continue
                out = complex(*model.unpack_iq(case.expectation.outputs[leg][n]))
                worst = max(worst, abs(out - expected))
        self.assertLess(worst, 8.0)

    def test_leading_zeros(self):
        # Integer delays 300 and 420 hold until the oldest tap reaches position 0
        case = make_cases.workload().build()
        up, down = case.expectation.outputs
        first_up = 300 + model.TAPS // 2
        first_down = 420 + model.TAPS // 2
        self.assertEqual(set(up[:first_up]), {0})
        self.assertNotEqual(up[first_up], 0)
        self.assertEqual(set(down[:first_down]), {0})
        self.assertNotEqual(down[first_down], 0)

    def test_continuation_is_seamless(self):
        case = make_cases.range_step().build()
        stream = model.StreamModel(case.setup, case.inputs, case.events, case.periods)
        old, new = stream.loads[0].segments[0], stream.loads[1].segments[0]
        self.assertEqual(stream.loads[1].candidates, [1200])
        self.assertEqual(model.range_point(old, 1200 - 64), model.range_point(new, 0))
        self.assertNotEqual(model.range_point(old, 1300 - 64), model.range_point(new, 100))

    def test_late_set_and_jump(self):
        case = make_cases.segments().build()
        stream = model.StreamModel(case.setup, case.inputs, case.events, case.periods)
        self.assertEqual(stream.loads[2].candidates, list(range(1302, 1313)))
        alternatives = case.expectation.alternatives
        late = {n for (leg, n) in alternatives if 1290 <= n < 1400}
        self.assertTrue(late)
        self.assertLessEqual(max(late), 1312)
        jump = {n for (leg, n) in alternatives if n >= 1800}
        self.assertEqual(min(jump), 1800)
        self.assertLess(max(jump), 1800 + model.REFILL_PERIODS + 71 // 4)
        self.assertTrue(all(0 in alternatives[(leg, n)] for (leg, n) in alternatives if n >= 1800))

    def test_long_jump_refill(self):
        case = make_cases.long_jump().build()
        up = case.expectation.outputs[0]
        alternatives = case.expectation.alternatives
        refill = sorted(n for (leg, n) in alternatives if leg == 0)
        self.assertEqual(refill[0], 1400)
        self.assertGreater(refill[-1], 1400 + model.REFILL_PERIODS + 600 // 4)
        self.assertTrue(all(up[n] != 0 for n in range(refill[-1] + 1, case.periods)))

    def test_live_coefficients_mix(self):
        case = make_cases.coef_live().build()
        up = case.expectation.outputs[0]
        alternatives = case.expectation.alternatives
        phase_words = 2 * (model.TAPS // 4)
        for index in range(phase_words):
            n = 600 + 32 * index
            self.assertNotIn((0, n), alternatives)
            self.assertIn((0, n + 1), alternatives)
            self.assertNotIn((0, n + model.COEF_SLACK + 1), alternatives)

        # The word of an unselected phase comes last and changes nothing
        unused = 600 + 32 * phase_words
        self.assertEqual(max(n for n, _, _ in case.events), unused)
        self.assertFalse([n for (_, n) in alternatives if n > unused])
        self.assertNotEqual(up[620], up[660])

    def test_rings_cover_delay_and_staging(self):
        # No interlock keeps a ring write behind the read of the same slot
        for name, build in make_cases.CASES.items():
            case = build().build()
            ring_log2 = dict(case.setup)[model.RING_LOG2]
            stream = model.StreamModel(case.setup, case.inputs, case.events, case.periods)
            longest = max(model.range_point(segment, j).int_delay
                          for load in stream.loads for segment in load.segments
                          for j in range(case.periods))
            self.assertGreater(1 << ring_log2, longest + 256 + 64, name)

    def test_commit_while_pending_is_refused(self):
        case = make_cases.segments()
        case.events = [(650, model.SEG_COMMIT, 1), (655, model.SEGMENT_BASE, 1)]
        with self.assertRaises(ValueError):
            case.build()

    def test_case_files_are_current(self):
        directory = Path(__file__).resolve().parent.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            for name, build in make_cases.CASES.items():
                fresh = build().build().write(scratch).read_text()
                committed = directory / f"{name}.hex"
                self.assertTrue(committed.exists(), name)
                self.assertEqual(fresh, committed.read_text(), name)


if __name__ == "__main__":
    unittest.main()
