from dataclasses import dataclass

SEGMENT_SAMPLES = 4096
INTEGER_BITS = 20
FRACTION_BITS = 16
PHASE_BITS = 6
POINT_MIN = -2048
POINT_MAX = 2047


@dataclass
class Config:
    factor: int
    start_sample: int
    start_numerator: int
    segments: int
    points: int                 # groups of four points
    trig_sample: int = 0
    trig_enable: bool = False
    rate: int = 0
    kset: int = 0


@dataclass
class Group:
    points: list                # four signed 12-bit points, lane 0 first
    mark: int
    tag: int

    def word(self):
        data = 0
        for lane, point in enumerate(self.points):
            data |= (point & 0xFFF) << (12 * lane)
        return (self.tag << 52) | (self.mark << 48) | data


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def kernel_coefficients(words, taps):
    return [[signed(word >> (12 * k), 12) for k in range(taps)] for word in words]


def round_saturate(acc):
    return max(POINT_MIN, min(POINT_MAX, (acc + 128) >> 8))


# POSITIONS

def exact_position(config, m):
    """Integer part, remainder, fraction and fraction remainder of point m."""
    L = config.factor
    r0_plus_m = config.start_numerator + m
    n = config.start_sample + r0_plus_m // L
    r = r0_plus_m % L
    fraction, remainder = divmod(r << FRACTION_BITS, L)
    return n, r, fraction, remainder


class LaneAccumulator:
    """The hardware's per-lane position: {n, F} as one word, and e modulo L."""

    def __init__(self, config, lane):
        self.factor = config.factor
        self.step, self.step_remainder = divmod(1 << (FRACTION_BITS + 2), config.factor)
        n, _, fraction, remainder = exact_position(config, lane)
        self.position = (n << FRACTION_BITS) | fraction
        self.remainder = remainder

    def state(self):
        return (self.position >> FRACTION_BITS,
                self.position & ((1 << FRACTION_BITS) - 1),
                self.remainder)

    def advance(self):
        total = self.remainder + self.step_remainder
        carry = int(total >= self.factor)
        self.remainder = total - carry * self.factor
        self.position += self.step + carry


# INTERPOLATION

def interpolate(record, coefficients, n):
    taps = len(coefficients)
    first = n - taps // 2 + 1
    acc = 0
    for k, h in enumerate(coefficients):
        j = first + k
        if 0 <= j < len(record):
            acc += h * record[j]
    return round_saturate(acc)


def run(config, samples, tags, kernel_words, taps):
    """Groups of one run. Samples past the first SEGMENTS segments are ignored."""
    L = config.factor
    assert 2 <= L <= 32 and 0 <= config.start_numerator < L
    assert 1 <= config.segments <= 255 and config.points >= 1

    record_length = SEGMENT_SAMPLES * config.segments
    record = list(samples[:record_length])
    assert len(record) == record_length
    assert len(tags) >= config.segments

    kernel = kernel_coefficients(kernel_words, taps)
    kernel_set = (config.rate << 1) | config.kset
    lanes = [LaneAccumulator(config, lane) for lane in range(4)]

    groups = []
    for g in range(config.points):
        points = []
        mark = 0
        for lane in range(4):
            m = 4 * g + lane
            n, r, fraction, remainder = exact_position(config, m)
            assert lanes[lane].state() == (n, fraction, remainder), (m, lanes[lane].state())
            assert n < 1 << INTEGER_BITS, "integer part wraps"
            lanes[lane].advance()

            phase = fraction >> (FRACTION_BITS - PHASE_BITS)
            assert phase == (r << PHASE_BITS) // L
            address = (kernel_set << PHASE_BITS) | phase
            points.append(interpolate(record, kernel[address], n))

            if config.trig_enable and n == config.trig_sample and r == 0:
                mark |= 1 << lane

        first_n = exact_position(config, 4 * g)[0]
        tag = tags[first_n // SEGMENT_SAMPLES] if first_n < record_length else 0
        groups.append(Group(points, mark, tag))
    return groups
