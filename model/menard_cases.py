# Menard-CMP test cases

import copy
import random
from dataclasses import dataclass
from pathlib import Path

from menard_lane import (COLUMNS, FRAME_PIXELS, RADIUS_COUNT, WORD_BITS, ArithmeticEncoder,
                         LaneConfig, LaneEncoder, is_key_frame, ring_map, suffix_of)
from menard_packet import LANES

GENERATOR = "model/menard_model.py cases"

CENTER_X = 0x010
CENTER_Y = 0x014
RADIUS_SQ = 0x020
KEY_INTERVAL = 0x00C
FRAME_COUNT = 0x008


class CaseError(Exception):
    pass


@dataclass
class Case:
    name: str
    config: LaneConfig
    frame_count: int
    lanes: list


def beam_config(key_interval, center=1016):
    # Rings every 4 pixels from the beam centre, in 1/16 pixel squared
    radii = [(64 * (index + 1)) ** 2 for index in range(RADIUS_COUNT)]
    return LaneConfig(center, center, radii, key_interval)


def radius_of(lane, pixel, center=63.5):
    x = COLUMNS * lane + pixel % COLUMNS
    y = pixel // COLUMNS
    return ((x - center) ** 2 + (y - center) ** 2) ** 0.5


def skewed_count(rng, radius=99.0):
    # Saturate part of the direct beam, since the detector counts it at full rate
    if radius < 5.0:
        return 255 if rng.random() < 0.3 else rng.randint(128, 254)
    draw = rng.random()
    if draw < 0.62:
        return 1
    if draw < 0.84:
        return 2
    if draw < 0.92:
        return 3
    if draw < 0.98:
        return rng.randint(4, 15)
    return 255 if draw > 0.997 else rng.randint(16, 254)


def weighted_pixels(rng, lane, hits):
    # Draw positions without replacement, denser towards the beam
    keys = []
    for pixel in range(FRAME_PIXELS):
        weight = 1.0 / (1.0 + (radius_of(lane, pixel) / 24.0) ** 2)
        keys.append((rng.random() ** (1.0 / weight), pixel))
    keys.sort(reverse=True)
    return sorted(pixel for _, pixel in keys[:hits])


def uniform_pixels(rng, hits):
    return sorted(rng.sample(range(FRAME_PIXELS), hits))


def diffraction_frame(rng, lane, hits, hot=2):
    counts = [0] * FRAME_PIXELS
    pixels = weighted_pixels(rng, lane, hits)
    for pixel in pixels:
        counts[pixel] = skewed_count(rng, radius_of(lane, pixel))

    # Add hot pixels so that every lane sees full scale
    for pixel in rng.sample(pixels, min(hot, len(pixels))):
        counts[pixel] = 255
    return counts


def workload_case():
    rng = random.Random(4101)
    frames = 8
    lanes = [[diffraction_frame(rng, lane, 1024) for _ in range(frames)] for lane in range(LANES)]
    return Case("workload", beam_config(4), frames, lanes)


def band_frame(rng, first_row, last_row):
    counts = [0] * FRAME_PIXELS
    for pixel in range(first_row * COLUMNS, (last_row + 1) * COLUMNS):
        counts[pixel] = rng.randint(129, 255)
    return counts


def quiet_frame(rng):
    counts = [0] * FRAME_PIXELS
    for pixel in uniform_pixels(rng, 1024):
        counts[pixel] = 1 if rng.random() < 0.8 else 2
    return counts


def litband_case():
    rng = random.Random(4102)
    lanes = []
    for _ in range(LANES):
        lanes.append([band_frame(rng, 48, 79), band_frame(rng, 96, 127),
                      band_frame(rng, 0, 31), quiet_frame(rng)])
    return Case("litband", beam_config(0), 4, lanes)


KEYED_BAND_RADII = [173357, 417412, 468464, 657078, 833159, 1089182, 1220578, 1464681, 1628271,
                    2159377, 2181084]
KEYED_BAND_ROWS = [48, 96, 0, 96]


def keyed_band_frame(first_row):
    counts = [0] * FRAME_PIXELS
    for pixel in range(first_row * COLUMNS, (first_row + 32) * COLUMNS):
        counts[pixel] = 129 + pixel * 7 % 127
    return counts


def keyed_band_case(key_interval):
    config = LaneConfig(1037, 1033, list(KEYED_BAND_RADII), key_interval)
    lanes = [[keyed_band_frame(row) for row in KEYED_BAND_ROWS] for _ in range(LANES)]
    return Case(f"litband_key{key_interval}", config, len(KEYED_BAND_ROWS), lanes)


def disk_case():
    rng = random.Random(4103)
    order = sorted(((2 * x - 127) ** 2 + (2 * y - 127) ** 2, y, x)
                   for y in range(128) for x in range(128))
    disk = {(x, y) for _, y, x in order[:4096]}
    lanes = [[] for _ in range(LANES)]
    for _ in range(4):
        for lane in range(LANES):
            counts = [0] * FRAME_PIXELS
            for pixel in range(FRAME_PIXELS):
                if (COLUMNS * lane + pixel % COLUMNS, pixel // COLUMNS) in disk:
                    counts[pixel] = skewed_count(rng, radius_of(lane, pixel))
            lanes[lane].append(counts)
    return Case("disk", beam_config(0), 4, lanes)


def key1_case():
    rng = random.Random(4104)
    heads = [[3, 0, 1, 0], [0, 7, 0, 0], [255, 0, 0, 2], [0, 0, 2, 0]]
    tails = [[0, 0, 1, 0, 0, 0, 0, 9], [0, 2, 0, 0, 1, 0, 0, 255],
             [0, 0, 0, 0, 0, 0, 0, 1], [4, 0, 0, 0, 3, 0, 0, 128]]
    lanes = [[] for _ in range(LANES)]
    for frame in range(4):
        for lane in range(LANES):
            counts = [0] * FRAME_PIXELS
            for pixel in uniform_pixels(rng, 1024):
                counts[pixel] = skewed_count(rng)

            # Isolate the frame's first and last pixels, which sit in ring 11 with no neighbours
            for pixel in range(4):
                counts[pixel] = heads[frame][pixel]
                counts[COLUMNS + pixel] = 0
            for index in range(8):
                counts[FRAME_PIXELS - 8 + index] = tails[frame][index]
                counts[FRAME_PIXELS - COLUMNS - 8 + index] = 0
            counts[FRAME_PIXELS - 9] = 0
            lanes[lane].append(counts)
    return Case("key1", beam_config(1), 4, lanes)


COUNT_PATTERNS = [
    [0], [1], [2], [3], [255], [254], [4, 5, 6, 7, 8], [0, 255], [1, 254], [0, 1],
    [2, 3], [0, 0, 255, 255], [0, 1, 2, 3, 4, 5, 6, 7, 8], [128, 129], [0, 1, 2, 3, 255, 254],
]


def counts_case():
    # Put the beam centre on a pixel so that some distances equal a radius
    config = beam_config(2, center=1024)
    frames = 3

    # With four classes, move the centre into lane 0 and add a frame after key frame 2,
    # so that lane 0 codes every ring from previous counts of 2, 3 and above 3 on both sides of it
    if config.prev_classes == 4:
        config.center_x = 256
        frames = 4

    lanes = [[] for _ in range(LANES)]
    for frame in range(frames):
        for lane in range(LANES):
            counts = []
            for row in range(128):
                pattern = COUNT_PATTERNS[(row + 5 * frame + lane) % len(COUNT_PATTERNS)]
                counts.extend(pattern[column % len(pattern)] for column in range(COLUMNS))
            lanes[lane].append(counts)
    return Case("counts", config, frames, lanes)


def single_case():
    rng = random.Random(4106)
    lanes = [[[0] * FRAME_PIXELS for _ in range(3)] for _ in range(LANES)]
    lanes[2] = [diffraction_frame(rng, 2, 1024) for _ in range(3)]
    return Case("single", beam_config(0), 3, lanes)


def uneven_case():
    rng = random.Random(4107)
    hits = [16, 2048, 410, 410]
    lanes = [[diffraction_frame(rng, lane, hits[lane]) for _ in range(6)] for lane in range(LANES)]
    return Case("uneven", beam_config(3), 6, lanes)


class TailEncoder(ArithmeticEncoder):
    TAIL_BITS = 256

    @classmethod
    def copy_of(cls, coder):
        copy = cls()
        copy.range = coder.range
        copy.low = coder.low
        copy.length = coder.length
        copy.code = coder.code & ((1 << cls.TAIL_BITS) - 1)
        return copy

    def _append(self, bit_count, value):
        super()._append(bit_count, value)
        self.code &= (1 << self.TAIL_BITS) - 1


def trial_pixel(encoder, context, count):
    trial = TailEncoder.copy_of(encoder.coder)
    trial.encode(int(count != 0), *encoder.zero_table.read(context))
    if count:
        value, bits = suffix_of(count) if count >= 2 else (0, 0)
        trial.encode(int(count >= 2), *encoder.greater_table.read(context), value, bits)
    return trial


# A carry target is a number of all-ones words, or WORD_END for a carry over at least one
# in the step that completes a word
WORD_END = "word end"


def reaches(events, target):
    if target == WORD_END:
        return any(event.ones_words and event.completes_word for event in events)
    return any(event.ones_words >= target for event in events)


def steer_count(encoder, pixel, target):
    # Prefer a carry that reaches the target, else the longest run a carry can still reach
    context = encoder.context(pixel)
    best_count, best_run = None, -1
    for count in range(256):
        trial = trial_pixel(encoder, context, count)
        if reaches(trial.carries, target):
            return count
        if trial.low + trial.range > 1 << 10:
            run = (~trial.code & (trial.code + 1)).bit_length() - 1
            if run > best_run:
                best_count, best_run = count, run
    return best_count


def steered_frame(encoder, rng, targets):
    encoder.begin_frame()
    remaining = list(targets)
    for pixel in range(FRAME_PIXELS):
        count = steer_count(encoder, pixel, remaining[0]) if remaining else None
        if count is None:
            count = skewed_count(rng) if rng.random() < 0.25 else 0
        before = len(encoder.coder.carries)
        encoder.encode_pixel(pixel, count)
        if remaining and reaches(encoder.coder.carries[before:], remaining[0]):
            remaining.pop(0)
    if remaining:
        raise CaseError(f"carry targets {remaining} not reached")
    return encoder.counts


def carry_case():
    rng = random.Random(4108)
    config = beam_config(0)
    targets = [[1, 2, 1, 3], [2, 1, 3, 1]]

    # With four classes no carry over an all-ones word fell in a step that completes a word by chance,
    # so steer one into every frame
    if config.prev_classes == 4:
        targets = [frame_targets + [WORD_END] for frame_targets in targets]
    lanes = []
    for lane in range(LANES):
        encoder = LaneEncoder(config, lane)
        frames = []
        for frame_targets in targets:
            frames.append(steered_frame(encoder, rng, frame_targets))
            encoder.end_frame()
        lanes.append(frames)
    return Case("carry", config, 2, lanes)


def grid_off_config():
    # Put the beam centre off the pixel grid on both axes and each radius on the distance of a pixel,
    # so that odd squares meet the comparison exactly
    center_x, center_y = 1023, 1017
    owners = [0] * LANES
    radii = []
    for index in range(RADIUS_COUNT):
        target = 80 * (index + 1)
        best = []
        for lane in range(LANES):
            distances = []
            for pixel in range(FRAME_PIXELS):
                dx = 16 * (COLUMNS * lane + pixel % COLUMNS) - center_x
                dy = 16 * (pixel // COLUMNS) - center_y
                distances.append((abs((dx * dx + dy * dy) ** 0.5 - target), dx * dx + dy * dy))
            miss, square = min(distances)
            if miss <= 16:
                best.append((owners[lane], lane, square))
        _, lane, square = min(best)
        owners[lane] += 1
        radii.append(square)
    return LaneConfig(center_x, center_y, radii, 0)


def touches_boundary(coder):
    # The interval still reaches the carry point, so every bit written since is a pending one
    return coder.low + coder.range >= 1 << 10


def boundary_count(encoder, pixel):
    context = encoder.context(pixel)
    for count in range(256):
        trial = trial_pixel(encoder, context, count)
        if touches_boundary(trial) and not trial.carries:
            return count
    return None


def frame_end_run(coder):
    # Count the all-ones words that the packer still holds at the flush, which must stay in the tail word
    if coder.length % 32 > 21:
        return 0
    words = (coder.code >> (coder.length % 32)) if coder.length % 32 else coder.code
    run = 0
    for index in range(coder.length // 32):
        if (words >> (32 * index)) & 0xFFFFFFFF != 0xFFFFFFFF:
            break
        run += 1
    return run


def flushed_frame(encoder, rng, run_words):
    # Steer from a start pixel to the frame end, moving the start until the run at the flush fits
    for start in range(2048, 3584, 7):
        trial = copy.deepcopy(encoder)
        trial.begin_frame()
        draw = random.Random(rng.random())
        for pixel in range(FRAME_PIXELS):
            count = boundary_count(trial, pixel) if pixel >= start else None
            if count is None:
                count = skewed_count(draw) if draw.random() < 0.25 else 0
            trial.encode_pixel(pixel, count)
        if run_words[0] <= frame_end_run(trial.coder) <= run_words[1]:
            return trial.counts
    raise CaseError(f"no frame ends in a run of {run_words[0]} to {run_words[1]} all-ones words")


def flush_case():
    rng = random.Random(4109)
    config = grid_off_config()
    lanes = []
    for lane in range(LANES):
        encoder = LaneEncoder(config, lane)
        frames = []
        for _ in range(3):
            frames.append(flushed_frame(encoder, rng, (70, 127)))
            encoder.encode_frame(frames[-1])
        lanes.append(frames)
    return Case("flush", config, 3, lanes)


class TraceEncoder(TailEncoder):
    # Keep what the packer sees of each bin: a completed word, its value, and a carry
    def encode(self, bin_value, p0, p1, bypass_value=0, bypass_bits=0):
        length, carries = self.length, len(self.carries)
        super().encode(bin_value, p0, p1, bypass_value, bypass_bits)
        complete = self.length // WORD_BITS > length // WORD_BITS
        word = None
        if complete:
            shift = self.length - WORD_BITS * (self.length // WORD_BITS)
            word = (self.code >> shift) & 0xFFFFFFFF
        events = self.carries[carries:]
        self.trace.append((complete, word, bool(events), any(event.into_done_word for event in events)))


def light_copy(encoder, coder_class=TailEncoder):
    # Copy only the state that coding more pixels of this frame changes
    clone = copy.copy(encoder)
    clone.counts = list(encoder.counts)
    for name in ("zero_table", "greater_table"):
        table = copy.copy(getattr(encoder, name))
        table.p0, table.p1, table.valid = list(table.p0), list(table.p1), list(table.valid)
        setattr(clone, name, table)
    clone.coder = coder_class.copy_of(encoder.coder)
    clone.coder.carries = []
    clone.coder.trace = []
    return clone


def pending_words(coder):
    # Complete words since the last one that is not all ones, and whether any complete word exists
    whole = coder.length // WORD_BITS
    words = coder.code >> (coder.length % WORD_BITS)
    run = 0
    while run < whole and (words >> (WORD_BITS * run)) & 0xFFFFFFFF == 0xFFFFFFFF:
        run += 1
    return run, whole > 0


def word_queue(trace, ones, held_valid):
    # Follow the packer's word queue, one bin a cycle with code_ready high. Give for each bin whether it
    # is blocked, and the run and fill of the entry that it pushes with the entries left ahead of it.
    queue = []
    for complete, word, carry, carry_out in trace:
        pop = bool(queue) and queue[0] == 1
        if (complete or carry) and len(queue) == 2 and not pop:
            yield True, None, ones
            return
        if queue:
            queue[0] -= 1
            if pop:
                queue.pop(0)
        entry = None
        if carry_out and ones:
            run = ones if complete and word != 0xFFFFFFFF else ones - 1
            entry = (run, 0, len(queue))
            ones = int(complete and word == 0xFFFFFFFF)
        elif complete and not held_valid:
            held_valid = True
        elif complete and word == 0xFFFFFFFF:
            ones += 1
        elif complete:
            entry = (ones, 1, len(queue))
            ones = 0
        if entry:
            queue.append(entry[0] + 1)
        yield False, entry, ones


def blocked_bin(trace, ones, held_valid):
    for index, (blocked, _, _) in enumerate(word_queue(trace, ones, held_valid)):
        if blocked:
            return index
    return None


def queued_zero_run(trace, ones, held_valid):
    # A carry leaves zero fill words in the second queue entry while the first still has words to send
    return any(entry and entry[0] and not entry[1] and entry[2]
               for _, entry, _ in word_queue(trace, ones, held_valid))


# The packer blocks this many bins before a frame's last bin, so that the stopped coder holds the
# frame's last bin and the next frame's first in adjacent stages: the range and probability stages,
# then the table read and the pixel slot. The probe that found them ran one bin a cycle.
BLOCK_BINS = (4, 7)
BLOCK_RUN = 16
TAIL_COUNTS = (0, 0, 1, 2, 3, 255, 255, 128)


def blocked_frame(encoder, rng, block_bins):
    # Build a run of pending all-ones words, then a tail that fills the word queue behind it
    draw = random.Random(rng.random())
    for start in range(3200, 4000, 11):
        trial = copy.deepcopy(encoder)
        trial.begin_frame()
        for pixel in range(FRAME_PIXELS - 40):
            count = boundary_count(trial, pixel) if pixel >= start else None
            if count is None:
                count = skewed_count(draw) if draw.random() < 0.25 else 0
            trial.encode_pixel(pixel, count)
        snapshots = []
        for pixel in range(FRAME_PIXELS - 40, FRAME_PIXELS - 2):
            count = boundary_count(trial, pixel)
            trial.encode_pixel(pixel, 0 if count is None else count)
            snapshots.append((pixel, light_copy(trial), *pending_words(trial.coder)))
        for last_steered, snapshot, ones, held_valid in snapshots:
            if ones < BLOCK_RUN:
                continue
            for _ in range(60):
                tail = light_copy(snapshot, TraceEncoder)
                for pixel in range(last_steered + 1, FRAME_PIXELS - 1):
                    tail.encode_pixel(pixel, draw.choice(TAIL_COUNTS))
                tail.encode_pixel(FRAME_PIXELS - 1, 0)
                block = blocked_bin(tail.coder.trace, ones, held_valid)
                if block is not None and len(tail.coder.trace) - 1 - block == block_bins:
                    return tail.counts
    raise CaseError(f"no frame end blocks the packer {block_bins} bins before its last bin")


def rings_case():
    # Reach ring 0 from every lane, with every ring edge crossing the outer lanes
    rng = random.Random(4110)
    radii = [(597 + 64 * index) ** 2 for index in range(RADIUS_COUNT)]
    config = LaneConfig(1029, 1003, radii, 0)
    lanes = []
    for lane in range(LANES):
        rings = ring_map(config, lane)
        frames = []
        for _ in range(2):
            counts = [0] * FRAME_PIXELS
            for pixel in range(FRAME_PIXELS):
                if rng.random() < (0.4 if rings[pixel] == 0 else 0.12):
                    counts[pixel] = skewed_count(rng)
            frames.append(counts)
        lanes.append(frames)
    return Case("rings", config, 2, lanes)


QUEUE_RUN = 80


def queued_carry_frame(encoder, rng):
    # Queue a long run of all-ones words, then a carry over two all-ones words behind it
    draw = random.Random(rng.random())
    trial = copy.deepcopy(encoder)
    trial.begin_frame()
    pixel = 0
    while pixel < 200:
        trial.encode_pixel(pixel, skewed_count(draw) if draw.random() < 0.25 else 0)
        pixel += 1

    # Move the end of the run on when no tail reaches the carry
    for _ in range(20):
        while pending_words(trial.coder)[0] < QUEUE_RUN and pixel < 3000:
            count = boundary_count(trial, pixel)
            trial.encode_pixel(pixel, 0 if count is None else count)
            pixel += 1
        ones, held_valid = pending_words(trial.coder)
        for _ in range(100):
            tail = light_copy(trial, TraceEncoder)
            position = pixel
            for _ in range(draw.randint(1, 3)):
                tail.encode_pixel(position, draw.choice(TAIL_COUNTS))
                position += 1

            # Steer back to the boundary, then towards a carry once two all-ones words follow the run
            while position < pixel + 120:
                steps = list(word_queue(tail.coder.trace, ones, held_valid))
                entries = [entry for _, entry, _ in steps if entry]
                if any(blocked for blocked, _, _ in steps) or len(entries) > 1:
                    break
                count = None
                if entries and steps[-1][2] >= 2:
                    count = steer_count(tail, position, 2)
                if count is None:
                    count = boundary_count(tail, position)
                tail.encode_pixel(position, 0 if count is None else count)
                position += 1
                if queued_zero_run(tail.coder.trace, ones, held_valid):
                    for index in range(position, FRAME_PIXELS):
                        tail.counts[index] = skewed_count(draw) if draw.random() < 0.25 else 0
                    return tail.counts
        for _ in range(16):
            count = boundary_count(trial, pixel)
            trial.encode_pixel(pixel, 0 if count is None else count)
            pixel += 1
    raise CaseError("no carry over all-ones words queued behind a long run")


def boundary_config():
    # Put the beam centre below the matrix so that the last pixel of every lane lies in ring 9
    center_x, center_y = 1272, 4080
    radii = [(228 * (index + 1)) ** 2 for index in range(RADIUS_COUNT)]
    config = LaneConfig(center_x, center_y, radii, 2)
    for lane in range(LANES):
        ring = ring_map(config, lane)[FRAME_PIXELS - 1]
        if ring != 9:
            raise CaseError(f"boundary case: the last pixel of lane {lane} lies in ring {ring}, not 9")
    return config


def quiet_last_pixel(counts):
    # Give the last pixel no neighbours, so that its context is ring 9 with class 0 everywhere
    for pixel in (FRAME_PIXELS - COLUMNS - 1, FRAME_PIXELS - 2, FRAME_PIXELS - 1):
        counts[pixel] = 0
    return counts


def boundary_case():
    rng = random.Random(4111)
    config = boundary_config()
    lanes = []
    for lane in range(LANES):
        encoder = LaneEncoder(config, lane)
        frames = []

        # Stop the coder on the first and third frame boundaries, and write back ring 9 before key frame 2
        frames.append(blocked_frame(encoder, rng, BLOCK_BINS[0]))
        encoder.encode_frame(frames[0])
        frames.append(quiet_last_pixel([skewed_count(rng) if rng.random() < 0.25 else 0
                                        for _ in range(FRAME_PIXELS)]))
        encoder.encode_frame(frames[1])
        frames.append(blocked_frame(encoder, rng, BLOCK_BINS[1]))
        encoder.encode_frame(frames[2])
        frames.append(queued_carry_frame(encoder, rng))
        lanes.append(frames)
    return Case("boundary", config, 4, lanes)


# Lane 2 has sent exactly seven words of each frame when it is held before this pixel, and two remain
PAIR_PAUSE_PIXEL = 104 * COLUMNS
PAIR_SENT_WORDS = 7
PAIR_FRAMES = 10


def sent_words(encoder):
    # Words that the packer has sent, since it holds the last complete word and counts all-ones words
    run, any_complete = pending_words(encoder.coder)
    if not any_complete:
        return 0
    return encoder.coder.length // WORD_BITS - 1 - run


def paired_frame(encoder, rng):
    # Draw sparse hits before the pause until the frame sends seven words there and ends in nine.
    # The eighth word is complete at the pause with no bit after it, so the packer still holds it.
    for _ in range(4000):
        counts = [0] * FRAME_PIXELS
        for pixel in rng.sample(range(PAIR_PAUSE_PIXEL - 300), rng.randint(4, 24)):
            counts[pixel] = 1 if rng.random() < 0.7 else 2
        trial = copy.deepcopy(encoder)
        trial.begin_frame()
        for pixel in range(PAIR_PAUSE_PIXEL):
            trial.encode_pixel(pixel, counts[pixel])
        if trial.coder.length != (PAIR_SENT_WORDS + 1) * WORD_BITS:
            continue
        if sent_words(trial) != PAIR_SENT_WORDS:
            continue
        for pixel in range(PAIR_PAUSE_PIXEL, FRAME_PIXELS):
            trial.encode_pixel(pixel, counts[pixel])
        if len(trial.end_frame()) == PAIR_SENT_WORDS + 2:
            return counts
    raise CaseError(f"pair case: no frame {encoder.frame_number} of lane 2 sends seven words at the pause "
                    f"and ends in nine")


def pair_case():
    rng = random.Random(4112)
    config = LaneConfig()
    lanes = [[band_frame(rng, 0, 31) for _ in range(PAIR_FRAMES)] for _ in range(LANES)]
    encoder = LaneEncoder(config, 2)
    lanes[2] = []
    for _ in range(PAIR_FRAMES):
        lanes[2].append(paired_frame(encoder, rng))
        encoder.encode_frame(lanes[2][-1])
    return Case("pair", config, PAIR_FRAMES, lanes)


# Previous counts that only the fourth class tells apart: exactly 2, exactly 3, above 3
PREVIOUS_KINDS = {2: "2", 3: "3", 4: "above 3"}
CLASS_CASE = "counts"
CLASS_LANE = 0


def previous_kinds(case, lane, frame):
    rings = ring_map(case.config, lane)
    return {(rings[pixel], min(count, 4))
            for pixel, count in enumerate(case.lanes[lane][frame - 1]) if count >= 2}


def class_coverage(case, lane=CLASS_LANE):
    # Find a key frame whose neighbours both code every ring from previous counts of 2, 3 and above 3
    key_interval = case.config.key_interval
    wanted = {(ring, kind) for ring in range(RADIUS_COUNT + 1) for kind in PREVIOUS_KINDS}
    shortest = None
    for frame in range(2, case.frame_count - 1):
        if not is_key_frame(frame, key_interval):
            continue
        sides = (frame - 1, frame + 1)
        if any(is_key_frame(side, key_interval) for side in sides):
            continue
        missing = sorted(set().union(*(wanted - previous_kinds(case, lane, side) for side in sides)))
        if not missing:
            return frame
        if shortest is None or len(missing) < len(shortest):
            shortest = missing
    if shortest is None:
        raise CaseError(f"case {case.name}: no key frame between two frames that code previous counts")
    text = ", ".join(f"ring {ring} {PREVIOUS_KINDS[kind]}" for ring, kind in shortest[:6])
    raise CaseError(f"case {case.name} lane {lane}: {len(shortest)} ring and previous count pairs "
                    f"not coded around a key frame ({text})")


PURPOSES = {
    "workload": "25% occupancy in every lane with counts skewed towards 1 to 3, for throughput and activity.",
    "litband": "Rows 48 to 79 lit in all lanes, then a pair of frames lit at the end and the start, for buffer bursts.",
    "litband_key1": "Rows 48 to 79 lit in all lanes with counts of 129 or more, then the last, the first and "
                    "again the last 32 rows, with every frame a key frame.",
    "litband_key2": "The frames of litband_key1 with K = 2, so that frame 2, which follows the last rows of "
                    "frame 1, is a key frame.",
    "disk": "A centred disk of 4,096 hits, which loads the middle lanes most.",
    "key1": "Every frame a key frame, with the last pixels of a frame and the first of the next in context 176.",
    "counts": "Rows of fixed counts and alternating patterns, with the beam centre on a pixel. With four "
              "classes the centre lies in lane 0 and a fourth frame follows key frame 2, so that lane 0 codes "
              "every ring from previous counts of 2, 3 and above 3 in frames 1 and 3.",
    "single": "Hits in lane 2 only, the other lanes all zero.",
    "uneven": "Lane 1 at 50%, lane 0 almost empty and lanes 2 and 3 at 10%, for the stop test.",
    "carry": "Pixels steered so that carries run through one to three complete all-ones words. With four "
             "classes every frame also gets a carry over an all-ones word in the step that completes a word.",
    "flush": "Pixels steered so that every frame ends on 70 to 127 pending all-ones words, with the beam "
             "centre off the pixel grid and each radius on the distance of a pixel.",
    "rings": "A ring 0 of 37 pixels radius around a beam centre off the pixel grid, so that it reaches into "
             "every lane, with 40% hits inside it and 12% outside.",
    "boundary": "Frames whose last bins meet a word queue that is full behind a run of all-ones words, so "
                "that the coder stops with the last bin of a frame and the first of the next in adjacent "
                "stages, a key frame after a last pixel in ring 9, and a carry queued behind a long run.",
    "pair": "Counts of 129 to 255 in rows 0 to 31 of lanes 0, 1 and 3. Lane 2 has sent exactly seven words of "
            "each frame before pixel 3,328 (row 104) and sends the last two after it.",
}

CASES = {
    "workload": workload_case,
    "litband": litband_case,
    "litband_key1": lambda: keyed_band_case(1),
    "litband_key2": lambda: keyed_band_case(2),
    "disk": disk_case,
    "key1": key1_case,
    "counts": counts_case,
    "single": single_case,
    "uneven": uneven_case,
    "carry": carry_case,
    "flush": flush_case,
    "rings": rings_case,
    "boundary": boundary_case,
    "pair": pair_case,
}


def config_writes(case):
    config = case.config
    writes = [(CENTER_X, config.center_x), (CENTER_Y, config.center_y)]
    writes += [(RADIUS_SQ + 4 * index, radius) for index, radius in enumerate(config.radius_sq)]
    writes += [(KEY_INTERVAL, config.key_interval), (FRAME_COUNT, case.frame_count)]
    return writes


def case_files(case, lane_words):
    title = f"// generated by {GENERATOR}, case {case.name}, prev classes {case.config.prev_classes}\n"
    files = {"config.hex": title + "".join(f"{address:03x}{data:08x}\n"
                                           for address, data in config_writes(case))}
    for lane in range(LANES):
        pixels = [count for frame in case.lanes[lane] for count in frame]
        files[f"pixels_lane{lane}.hex"] = title + "".join(f"{count:02x}\n" for count in pixels)
        lines = []
        for words in lane_words[lane]:
            for index, word in enumerate(words):
                last = int(index == len(words) - 1)
                lines.append(f"{(last << 32) | word:09x}\n")
        files[f"expect_lane{lane}.hex"] = title + "".join(lines)
    files["classes.hex"] = title + f"{case.config.prev_classes:x}\n"
    return files


def hex_values(path):
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path}:{number}: not a hex value: {line!r}") from None
    return values


def read_config(path):
    config = LaneConfig()
    frame_count = 0
    for entry in hex_values(path):
        address, data = entry >> 32, entry & 0xFFFFFFFF
        if address == CENTER_X:
            config.center_x = data & 0xFFF
        elif address == CENTER_Y:
            config.center_y = data & 0xFFF
        elif RADIUS_SQ <= address < RADIUS_SQ + 4 * RADIUS_COUNT and address % 4 == 0:
            config.radius_sq[(address - RADIUS_SQ) // 4] = data & 0xFFFFFF
        elif address == KEY_INTERVAL:
            config.key_interval = data & 0xFFFF
        elif address == FRAME_COUNT:
            frame_count = data & 0xFFFF
        else:
            raise CaseError(f"{path}: unexpected register write {entry:011x}")
    return config, frame_count


def read_pixels(path, frame_count):
    counts = hex_values(path)
    if len(counts) != frame_count * FRAME_PIXELS or max(counts, default=0) > 255:
        raise CaseError(f"{path}: {len(counts)} pixel counts, expected {frame_count * FRAME_PIXELS}")
    return [counts[start:start + FRAME_PIXELS] for start in range(0, len(counts), FRAME_PIXELS)]


def read_expect(path):
    frames, words = [], []
    for entry in hex_values(path):
        if entry >> 33:
            raise CaseError(f"{path}: entry {entry:09x} has bits above the last flag")
        words.append(entry & 0xFFFFFFFF)
        if entry >> 32:
            frames.append(words)
            words = []
    if words:
        raise CaseError(f"{path}: {len(words)} words after the last flagged word")
    return frames


def read_classes(path):
    if not path.is_file():
        raise CaseError(f"{path} is missing, so the case names no previous-frame class count")
    values = hex_values(path)
    if len(values) != 1 or values[0] not in (3, 4):
        raise CaseError(f"{path}: expected one class count of 3 or 4, found {values}")
    return values[0]


def read_case(directory):
    directory = Path(directory)
    config, frame_count = read_config(directory / "config.hex")
    config.prev_classes = read_classes(directory / "classes.hex")
    lanes = [read_pixels(directory / f"pixels_lane{lane}.hex", frame_count) for lane in range(LANES)]
    expect = [read_expect(directory / f"expect_lane{lane}.hex") for lane in range(LANES)]
    return Case(directory.name, config, frame_count, lanes), expect
