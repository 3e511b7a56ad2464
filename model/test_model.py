import unittest

from karaka_sinc_model import (Config, Group, LaneAccumulator, exact_position, round_saturate, run,
                               SEGMENT_SAMPLES)

TAPS = 8


def kernel(entries):
    """256 kernel words, zero except the {set, phase} addresses given."""
    words = [0] * 256
    for address, coefficients in entries.items():
        for k, h in enumerate(coefficients):
            words[address] |= (h & 0xFFF) << (12 * k)
    return words


def one_tap(k, h):
    coefficients = [0] * TAPS
    coefficients[k] = h
    return coefficients


def first_point(config, samples, words, tags=(1, 2)):
    return run(config, samples, list(tags), words, TAPS)[0].points[0]


class Arithmetic(unittest.TestCase):

    def test_point_by_hand(self):
        # n = 10, taps x(7) to x(14), acc = -3600, (-3600 + 128) / 256 = -13.56
        samples = [0] * SEGMENT_SAMPLES
        samples[7:15] = [1, -2, 3, -4, 5, -6, 7, -8]
        words = kernel({0: [100, 200, 300, 400, 500, 600, 700, 800]})
        self.assertEqual(first_point(Config(4, 10, 0, 1, 1), samples, words), -14)

    def test_rounding_half_up(self):
        self.assertEqual(round_saturate(128), 1)
        self.assertEqual(round_saturate(127), 0)
        self.assertEqual(round_saturate(-128), 0)
        self.assertEqual(round_saturate(-129), -1)
        self.assertEqual(round_saturate(-384), -1)
        self.assertEqual(round_saturate(-385), -2)

        samples = [0] * SEGMENT_SAMPLES
        samples[10] = -2
        words = kernel({0: one_tap(3, 64)})
        self.assertEqual(first_point(Config(4, 10, 0, 1, 1), samples, words), 0)
        samples[10] = 2
        self.assertEqual(first_point(Config(4, 10, 0, 1, 1), samples, words), 1)

    def test_saturation(self):
        self.assertEqual(round_saturate(2047 * 256 + 127), 2047)
        self.assertEqual(round_saturate(2047 * 256 + 128), 2047)
        self.assertEqual(round_saturate(-2048 * 256 - 128), -2048)
        self.assertEqual(round_saturate(-2048 * 256 - 129), -2048)

        words = kernel({0: [2047] * TAPS})
        config = Config(4, 100, 0, 1, 1)
        self.assertEqual(first_point(config, [127] * SEGMENT_SAMPLES, words), 2047)
        self.assertEqual(first_point(config, [-128] * SEGMENT_SAMPLES, words), -2048)

        # 127 x 1000 x 4 = 508,000, which is 1984.4 and rounds to 1984 inside the range
        words = kernel({0: [1000] * 4 + [0] * (TAPS - 4)})
        self.assertEqual(first_point(config, [127] * SEGMENT_SAMPLES, words), 1984)


class Record(unittest.TestCase):

    def test_zero_below_start(self):
        # taps of n = 0 are x(-3) to x(4)
        samples = [50] * SEGMENT_SAMPLES
        config = Config(4, 0, 0, 1, 1)
        self.assertEqual(first_point(config, samples, kernel({0: one_tap(0, 1024)})), 0)
        self.assertEqual(first_point(config, samples, kernel({0: one_tap(3, 1024)})), 200)

    def test_zero_past_end(self):
        # n = 4095 reaches x(4099), which lies in an offered segment outside the record
        samples = [50] * (2 * SEGMENT_SAMPLES)
        config = Config(4, 4095, 0, 1, 1)
        self.assertEqual(first_point(config, samples, kernel({0: one_tap(7, 1024)})), 0)
        self.assertEqual(first_point(config, samples, kernel({0: one_tap(3, 1024)})), 200)
        two_segments = Config(4, 4095, 0, 2, 1)
        self.assertEqual(first_point(two_segments, samples, kernel({0: one_tap(7, 1024)})), 200)


class MarkersAndTags(unittest.TestCase):

    def marks(self, trig, enable):
        config = Config(3, 5, 2, 1, 4, trig, enable)
        return [group.mark for group in run(config, [0] * SEGMENT_SAMPLES, [1], [0] * 256, TAPS)]

    def test_marker(self):
        # p(m) = 5 + (2 + m) / 3 hits samples 6, 7, 9 and 10 at points 1, 4, 10 and 13
        self.assertEqual(self.marks(6, True), [0b0010, 0, 0, 0])
        self.assertEqual(self.marks(7, True), [0, 0b0001, 0, 0])
        self.assertEqual(self.marks(9, True), [0, 0, 0b0100, 0])
        self.assertEqual(self.marks(10, True), [0, 0, 0, 0b0010])
        self.assertEqual(self.marks(6, False), [0, 0, 0, 0])
        self.assertEqual(self.marks(5, True), [0, 0, 0, 0])
        self.assertEqual(self.marks(11, True), [0, 0, 0, 0])

    def test_straddling_tag(self):
        # points 0 to 3 at 4095, 4095.5, 4096, 4096.5
        samples = [0] * (2 * SEGMENT_SAMPLES)
        groups = run(Config(2, 4095, 0, 2, 2), samples, [0x11, 0x22], [0] * 256, TAPS)
        self.assertEqual([group.tag for group in groups], [0x11, 0x22])

    def test_tag_past_record(self):
        samples = [0] * (2 * SEGMENT_SAMPLES)
        groups = run(Config(2, 4094, 0, 1, 2), samples, [0x11, 0x22], [0] * 256, TAPS)
        self.assertEqual([group.tag for group in groups], [0x11, 0])

    def test_group_word(self):
        group = Group([1, -1, 2047, -2048], 0b0010, 0xAB)
        self.assertEqual(f"{group.word():016x}", "0ab28007fffff001")


class Positions(unittest.TestCase):

    def test_phase_and_set(self):
        # L = 4 puts points 0 to 3 on phases 0, 16, 32, 48 of set {rate, KSET} = 3
        samples = [0] * SEGMENT_SAMPLES
        samples[100] = 64
        words = kernel({192 + 16 * i: one_tap(3, 256 * (i + 1)) for i in range(4)})
        config = Config(4, 100, 0, 1, 1, rate=1, kset=1)
        self.assertEqual(run(config, samples, [1], words, TAPS)[0].points, [64, 128, 192, 256])

    def test_accumulator_against_rational(self):
        for factor in range(2, 33):
            config = Config(factor, 1234, factor - 1, 255, 25000)
            lanes = [LaneAccumulator(config, lane) for lane in range(4)]
            for g in range(25000):
                for lane, accumulator in enumerate(lanes):
                    n, _, fraction, remainder = exact_position(config, 4 * g + lane)
                    self.assertEqual(accumulator.state(), (n, fraction, remainder))
                    accumulator.advance()

    def test_accumulator_step(self):
        # L = 3: q = 87381, s = 1, and every third group carries an extra LSB
        accumulator = LaneAccumulator(Config(3, 0, 0, 1, 1), 0)
        self.assertEqual((accumulator.step, accumulator.step_remainder), (87381, 1))
        for _ in range(3):
            accumulator.advance()
        self.assertEqual(accumulator.state(), (4, 0, 0))


if __name__ == "__main__":
    unittest.main()
