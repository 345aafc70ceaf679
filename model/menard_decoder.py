# Menard-CMP reference decoder

from menard_lane import (FRAME_NUMBER_MASK, FRAME_PIXELS, LOW_BITS, WORD_BITS,
                         ProbabilityTable, is_key_frame, lps_range, pixel_context,
                         ring_map)
from menard_packet import LANES, split_stream


class DecodeError(Exception):
    pass


class ArithmeticDecoder:
    def __init__(self, words):
        self.bits = "".join(f"{word:032b}" for word in words)
        self.position = 0
        self.range = 510
        self.offset = 0
        for _ in range(LOW_BITS):
            self.offset = 2 * self.offset + self.read_bit()

    def read_bit(self):
        if self.position >= len(self.bits):
            raise DecodeError(f"code ends after {len(self.bits)} bits")
        bit = self.bits[self.position] == "1"
        self.position += 1
        return int(bit)

    def decode(self, p0, p1):
        mps, lps = lps_range(p0, p1, self.range)
        mps_range = self.range - lps
        if self.offset >= mps_range:
            bin_value = 1 - mps
            self.offset -= mps_range
            self.range = lps
        else:
            bin_value = mps
            self.range = mps_range
        while self.range < 256:
            self.range <<= 1
            self.offset = 2 * self.offset + self.read_bit()
        return bin_value

    def decode_bypass(self):
        self.offset = 2 * self.offset + self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def check_end(self):
        # Require exactly the padding to the next word boundary, all zero
        padding = self.bits[self.position:]
        if len(padding) >= WORD_BITS:
            raise DecodeError(f"{len(padding)} bits left after the last pixel")
        if "1" in padding:
            raise DecodeError(f"padding bits {padding} are not zero")


class LaneDecoder:
    def __init__(self, config, lane_id):
        self.config = config
        self.lane_id = lane_id
        self.rings = ring_map(config, lane_id)
        self.zero_table = ProbabilityTable()
        self.greater_table = ProbabilityTable()
        self.previous = [0] * FRAME_PIXELS
        self.frame_number = 0

    def decode_suffix(self, decoder):
        zeros = 0
        while not decoder.decode_bypass():
            zeros += 1
            if zeros > 7:
                raise DecodeError("suffix prefix longer than 7 zeros")
        value = 1
        for _ in range(zeros):
            value = 2 * value + decoder.decode_bypass()
        if value > 254:
            raise DecodeError(f"suffix value {value} above 254")
        return value + 1

    def decode_frame(self, words):
        key = is_key_frame(self.frame_number, self.config.key_interval)
        if key:
            self.zero_table.clear()
            self.greater_table.clear()
        decoder = ArithmeticDecoder(words)
        counts = [0] * FRAME_PIXELS
        for pixel in range(FRAME_PIXELS):
            context = pixel_context(self.rings, counts, self.previous, pixel, key,
                                    self.config.prev_classes)

            # Decode the zero flag
            nonzero = decoder.decode(*self.zero_table.read(context))
            self.zero_table.update(context, nonzero)
            if not nonzero:
                continue

            # Decode the greater-than-one flag and its suffix
            greater = decoder.decode(*self.greater_table.read(context))
            self.greater_table.update(context, greater)
            counts[pixel] = self.decode_suffix(decoder) if greater else 1
        decoder.check_end()
        self.previous = counts
        self.frame_number += 1
        return counts


def decode_stream(stream, config):
    """Return each lane's decoded frames from a packet stream."""
    lanes = [LaneDecoder(config, lane) for lane in range(LANES)]
    pending = [[] for _ in range(LANES)]
    frames = [[] for _ in range(LANES)]
    for index, packet in enumerate(split_stream(stream)):
        lane = lanes[packet.lane]
        where = f"packet {index} (lane {packet.lane}, frame {packet.frame})"

        # Check the frame number and key flag against the lane's own count
        expected = lane.frame_number & FRAME_NUMBER_MASK
        if packet.frame != expected:
            raise DecodeError(f"{where}: lane is at frame {expected}")
        if packet.key != is_key_frame(packet.frame, config.key_interval):
            raise DecodeError(f"{where}: key flag {int(packet.key)} is wrong")

        # Decode the frame once its last packet is in
        pending[packet.lane].extend(packet.payload)
        if packet.last:
            try:
                frames[packet.lane].append(lane.decode_frame(pending[packet.lane]))
            except DecodeError as error:
                raise DecodeError(f"{where}: {error}") from None
            pending[packet.lane] = []

    for lane, words in enumerate(pending):
        if words:
            raise DecodeError(f"lane {lane} ends inside frame {lanes[lane].frame_number}")
    return frames
