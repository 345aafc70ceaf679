# Menard-CMP lane model

from dataclasses import dataclass, field

PREV_CLASSES = 3

COLUMNS = 32
ROWS = 128
FRAME_PIXELS = COLUMNS * ROWS
RADIUS_COUNT = 11
TABLE_SIZE = 256
INIT_P0 = 512
INIT_P1 = 8192
LOW_BITS = 10
WORD_BITS = 32
FRAME_NUMBER_MASK = 0xFFFF


@dataclass
class LaneConfig:
    center_x: int = 0
    center_y: int = 0
    radius_sq: list = field(default_factory=lambda: [0] * RADIUS_COUNT)
    key_interval: int = 0
    prev_classes: int = field(default_factory=lambda: PREV_CLASSES)


def is_key_frame(frame_number, key_interval):
    number = frame_number & FRAME_NUMBER_MASK
    return number == 0 or (key_interval != 0 and number % key_interval == 0)


def ring_map(config, lane_id):
    rings = []
    for pixel in range(FRAME_PIXELS):
        x = COLUMNS * lane_id + pixel % COLUMNS
        y = pixel // COLUMNS
        dx = 16 * x - config.center_x
        dy = 16 * y - config.center_y
        distance_sq = dx * dx + dy * dy
        rings.append(sum(1 for radius in config.radius_sq if distance_sq >= radius))
    return rings


def context_index(ring, prev, left, above, prev_classes):
    prev_class = min(prev, prev_classes - 1)
    neighbour_class = min(3, min(left, 2) + min(above, 2))
    return 16 * ring + 4 * prev_class + neighbour_class


def pixel_context(rings, counts, previous, pixel, key, prev_classes):
    left = counts[pixel - 1] if pixel % COLUMNS else 0
    above = counts[pixel - COLUMNS] if pixel >= COLUMNS else 0
    prev = 0 if key else previous[pixel]
    return context_index(rings[pixel], prev, left, above, prev_classes)


def suffix_of(count):
    value = count - 1
    return value, 2 * value.bit_length() - 1


def lps_range(p0, p1, range_):
    state = p1 + 16 * p0
    mps = state >> 14
    lps_probability = (32767 - state if mps else state) >> 9
    return mps, (((range_ >> 5) * lps_probability) >> 1) + 4


def renorm_shift(range_):
    shift = 0
    while range_ << shift < 256:
        shift += 1
    return shift


class ProbabilityTable:
    def __init__(self):
        self.p0 = [0] * TABLE_SIZE
        self.p1 = [0] * TABLE_SIZE
        self.valid = [False] * TABLE_SIZE

    def clear(self):
        self.valid = [False] * TABLE_SIZE

    def read(self, index):
        if not self.valid[index]:
            return INIT_P0, INIT_P1
        return self.p0[index], self.p1[index]

    def update(self, index, bin_value):
        p0, p1 = self.read(index)
        self.p0[index] = p0 - (p0 >> 4) + ((1023 * bin_value) >> 4)
        self.p1[index] = p1 - (p1 >> 7) + ((16383 * bin_value) >> 7)
        self.valid[index] = True


@dataclass
class CarryEvent:
    position: int
    run: int
    into_done_word: bool
    ones_words: int
    completes_word: bool


class ArithmeticEncoder:
    def __init__(self):
        self.range = 510
        self.low = 0
        self.code = 0
        self.length = 0
        self.carries = []

    def encode(self, bin_value, p0, p1, bypass_value=0, bypass_bits=0):
        mps, lps = lps_range(p0, p1, self.range)
        mps_range = self.range - lps
        if bin_value == mps:
            new_range, add = mps_range, 0
        else:
            new_range, add = lps, mps_range
        shift = renorm_shift(new_range)
        self.range = new_range << shift
        value = (self.low + add) << shift

        # Append the bypass suffix with the renormalized range
        value = (value << bypass_bits) + bypass_value * self.range
        self._append(shift + bypass_bits, value)

    def finish(self):
        self._append(LOW_BITS, self.low << LOW_BITS)
        padding = -self.length % WORD_BITS
        self.code <<= padding
        self.length += padding
        assert self.code < 1 << self.length, "code overflows its length"
        count = self.length // WORD_BITS
        return [(self.code >> (WORD_BITS * (count - 1 - index))) & 0xFFFFFFFF
                for index in range(count)]

    def _append(self, bit_count, value):
        out = value >> LOW_BITS
        self.low = value & ((1 << LOW_BITS) - 1)
        assert out < 1 << (bit_count + 1)
        if out >> bit_count:
            self._note_carry(bit_count)
        self.code = (self.code << bit_count) + out
        self.length += bit_count

    def _note_carry(self, bit_count):
        # Record which bits the carry turns over, and whether its step completes a word, for packer coverage
        run = (~self.code & (self.code + 1)).bit_length() - 1
        target = self.length - run - 1
        assert target >= 0, "carry out of the first bit"
        done_bits = self.length - self.length % WORD_BITS
        first_word = -(-(target + 1) // WORD_BITS)
        ones_words = max(0, done_bits // WORD_BITS - first_word)
        completes_word = (self.length + bit_count) // WORD_BITS > self.length // WORD_BITS
        self.carries.append(CarryEvent(target, run, target < done_bits, ones_words, completes_word))


class LaneEncoder:
    def __init__(self, config, lane_id):
        self.config = config
        self.rings = ring_map(config, lane_id)
        self.zero_table = ProbabilityTable()
        self.greater_table = ProbabilityTable()
        self.previous = [0] * FRAME_PIXELS
        self.frame_number = 0
        self.counts = None
        self.coder = None
        self.key = False

    def begin_frame(self):
        self.key = is_key_frame(self.frame_number, self.config.key_interval)
        if self.key:
            self.zero_table.clear()
            self.greater_table.clear()
        self.counts = [0] * FRAME_PIXELS
        self.coder = ArithmeticEncoder()

    def context(self, pixel):
        return pixel_context(self.rings, self.counts, self.previous, pixel,
                             self.key, self.config.prev_classes)

    def encode_pixel(self, pixel, count):
        assert 0 <= count <= 255
        self.counts[pixel] = count
        context = self.context(pixel)

        # Code the zero flag
        nonzero = int(count != 0)
        self.coder.encode(nonzero, *self.zero_table.read(context))
        self.zero_table.update(context, nonzero)
        if not nonzero:
            return

        # Code the greater-than-one flag and its suffix
        greater = int(count >= 2)
        value, bits = suffix_of(count) if greater else (0, 0)
        self.coder.encode(greater, *self.greater_table.read(context), value, bits)
        self.greater_table.update(context, greater)

    def end_frame(self):
        words = self.coder.finish()
        self.previous = self.counts
        self.frame_number += 1
        return words

    def encode_frame(self, counts):
        assert len(counts) == FRAME_PIXELS
        self.begin_frame()
        for pixel, count in enumerate(counts):
            self.encode_pixel(pixel, count)
        return self.end_frame()


def encode_lane(config, lane_id, frames):
    encoder = LaneEncoder(config, lane_id)
    return [encoder.encode_frame(counts) for counts in frames]
