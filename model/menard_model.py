#!/usr/bin/env python3
# Menard-CMP reference model

import argparse
import random
import sys
from pathlib import Path

import menard_lane
from menard_cases import (CASES, CLASS_CASE, CLASS_LANE, PURPOSES, CaseError, case_files,
                          class_coverage, hex_values, read_case)
from menard_decoder import ArithmeticDecoder, DecodeError, decode_stream
from menard_lane import (FRAME_PIXELS, WORD_BITS, ArithmeticEncoder, LaneConfig,
                         LaneEncoder, lps_range)
from menard_packet import LANES, PacketError, build_stream, crc_of

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
INJECTIONS = ("packet-bit", "code-bit", "expect-word")


class CheckError(Exception):
    pass


def encode_case(case):
    lane_words, carries = [], []
    for lane in range(LANES):
        encoder = LaneEncoder(case.config, lane)
        frames = []
        for counts in case.lanes[lane]:
            frames.append(encoder.encode_frame(counts))
            carries.extend(encoder.coder.carries)
        lane_words.append(frames)
    return lane_words, carries


def compare_frames(decoded, lanes, label):
    for lane in range(LANES):
        if len(decoded[lane]) != len(lanes[lane]):
            raise CheckError(f"{label}: lane {lane} decoded {len(decoded[lane])} frames, "
                             f"expected {len(lanes[lane])}")
        for frame, (got, want) in enumerate(zip(decoded[lane], lanes[lane])):
            if got != want:
                pixel = next(index for index in range(FRAME_PIXELS) if got[index] != want[index])
                raise CheckError(f"{label}: lane {lane} frame {frame} pixel {pixel} "
                                 f"decoded {got[pixel]}, expected {want[pixel]}")


def round_trip(lane_words, lanes, config, label, max_payload, inject=None):
    stream = build_stream(lane_words, config.key_interval, max_payload)
    if inject == "packet-bit":
        stream[len(stream) // 2] ^= 1 << 13
    if inject == "code-bit":
        flip_code_bit(stream)
    try:
        decoded = decode_stream(stream, config)
    except (PacketError, DecodeError) as error:
        raise CheckError(f"{label}: {error}") from None
    compare_frames(decoded, lanes, label)
    return len(stream)


def flip_code_bit(stream):
    # Flip a payload bit and repair the CRC, so that only the decoder can notice
    start = 0
    while start < len(stream) // 2:
        start += ((stream[start] >> 16) & 0xFF) + 2
    length = (stream[start] >> 16) & 0xFF
    stream[start + 1] ^= 1 << 20
    stream[start + length + 1] = crc_of(stream[start:start + length + 1])


def compare_files(case, lane_words, directory, inject=None):
    if not directory.is_dir():
        raise CheckError(f"{directory} is missing; write it with the cases command")
    try:
        stored, expect = read_case(directory)
    except (CaseError, OSError) as error:
        raise CheckError(str(error)) from None
    if inject == "expect-word":
        expect[1][1][10] ^= 1

    # Compare the class count first, since every word depends on it
    if stored.config.prev_classes != case.config.prev_classes:
        raise CheckError(f"{directory} was written for {stored.config.prev_classes} previous-frame classes, "
                         f"the model runs {case.config.prev_classes}")

    # Compare configuration and pixels with the generator
    if stored.config != case.config or stored.frame_count != case.frame_count:
        raise CheckError(f"{directory}/config.hex differs from the generator")
    for lane in range(LANES):
        if stored.lanes[lane] != case.lanes[lane]:
            raise CheckError(f"{directory}/pixels_lane{lane}.hex differs from the generator")

    # Compare the stored code words with the encoder
    for lane in range(LANES):
        name = f"{directory}/expect_lane{lane}.hex"
        if len(expect[lane]) != len(lane_words[lane]):
            raise CheckError(f"{name}: {len(expect[lane])} frames, model has {len(lane_words[lane])}")
        for frame, (got, want) in enumerate(zip(expect[lane], lane_words[lane])):
            for index in range(max(len(got), len(want))):
                stored_word = f"{got[index]:08x}" if index < len(got) else "missing"
                model_word = f"{want[index]:08x}" if index < len(want) else "missing"
                if stored_word != model_word:
                    raise CheckError(f"{name}: frame {frame} word {index} is {stored_word}, "
                                     f"model gives {model_word}")

    # Decode the stored words back to the stored pixels
    round_trip(expect, stored.lanes, stored.config, f"{directory.name} from files", 8)


def report_classes(case, command):
    # Require the fourth class's counts around a key frame in the case that the benches run for it
    if case.config.prev_classes != 4 or case.name != CLASS_CASE:
        return
    key_frame = class_coverage(case)
    print(f"{command}: case {case.name} lane {CLASS_LANE}: previous counts of 2, 3 and above 3 "
          f"in all 12 rings in frames {key_frame - 1} and {key_frame + 1}, around key frame {key_frame}")


def check_case(name, cases_dir, inject=None):
    case = CASES[name]()
    try:
        report_classes(case, "check")
    except CaseError as error:
        raise CheckError(str(error)) from None
    lane_words, _ = encode_case(case)
    compare_files(case, lane_words, cases_dir / name, inject)
    for max_payload in (4, 255):
        round_trip(lane_words, case.lanes, case.config, f"{name} packets of {max_payload}",
                   max_payload, inject)
    words = sum(len(frame) for frames in lane_words for frame in frames)
    print(f"check: case {name}: {case.frame_count} frames, {words} words, lossless")


class OutstandingBitEncoder:
    """Textbook outstanding-bit renormalization, an independent form of the same coder."""

    def __init__(self):
        self.low = 0
        self.range = 510
        self.bits = []
        self.outstanding = 0
        self.first = True

    def put(self, bit):
        if not self.first:
            self.bits.append(bit)
        self.first = False
        self.bits.extend([1 - bit] * self.outstanding)
        self.outstanding = 0

    def encode(self, bin_value, p0, p1):
        mps, lps = lps_range(p0, p1, self.range)
        self.range -= lps
        if bin_value != mps:
            self.low += self.range
            self.range = lps
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_bypass(self, bit):
        self.low = 2 * self.low + bit * self.range
        if self.low >= 1024:
            self.low -= 1024
            self.put(1)
        elif self.low < 512:
            self.put(0)
        else:
            self.low -= 512
            self.outstanding += 1


def check_coder(rng, sequences=100, length=2000):
    carries = 0
    for sequence in range(sequences):
        coder = ArithmeticEncoder()
        reference = OutstandingBitEncoder()
        bins = []
        for _ in range(length):
            p0 = rng.randrange(1024)
            p1 = rng.randrange(16384)

            # Draw half of the bins as the LPS to stress the carry path
            bin_value = rng.randrange(2)
            if rng.random() < 0.5:
                bin_value = 1 - lps_range(p0, p1, coder.range)[0]
            bits = rng.choice([0, 0, 1, 3, 7, 15])
            value = rng.randrange(1 << bits) if bits else 0
            bins.append((bin_value, p0, p1, value, bits))
            coder.encode(bin_value, p0, p1, value, bits)
            reference.encode(bin_value, p0, p1)
            for shift in range(bits - 1, -1, -1):
                reference.encode_bypass((value >> shift) & 1)

        # Compare the settled bits with the outstanding-bit form
        settled = "".join(map(str, reference.bits))
        code = format(coder.code, f"0{coder.length}b")
        if code[0] != "0" or code[1:1 + len(settled)] != settled:
            raise CheckError(f"coder sequence {sequence}: bits differ from the outstanding-bit form")
        carries += len(coder.carries)

        # Decode the sequence back
        decoder = ArithmeticDecoder(coder.finish())
        for index, (bin_value, p0, p1, value, bits) in enumerate(bins):
            got = decoder.decode(p0, p1)
            for _ in range(bits):
                got = 2 * got + decoder.decode_bypass()
            if got != (bin_value << bits) + value:
                raise CheckError(f"coder sequence {sequence}: bin {index} decodes wrongly")
        decoder.check_end()
    print(f"check: coder, {sequences} sequences of {length} bins, {carries} carries, "
          "matches the outstanding-bit form and decodes")


def stress_frames(rng):
    ramp = [0] * (FRAME_PIXELS // 2) + [255] * (FRAME_PIXELS // 2)
    checker = [255 * ((pixel + pixel // 32) & 1) for pixel in range(FRAME_PIXELS)]
    return [
        ("uniform counts", [[rng.randrange(256) for _ in range(FRAME_PIXELS)] for _ in range(3)]),
        ("all 255", [[255] * FRAME_PIXELS] * 3),
        ("all 0 then all 1", [[0] * FRAME_PIXELS, [1] * FRAME_PIXELS, [0] * FRAME_PIXELS]),
        ("0 or 1 at random", [[rng.randrange(2) for _ in range(FRAME_PIXELS)] for _ in range(3)]),
        ("1 or 2 at random", [[rng.randrange(1, 3) for _ in range(FRAME_PIXELS)] for _ in range(2)]),
        ("checkerboard 0 and 255", [checker, checker[::-1], checker]),
        ("zeros then 255", [ramp, ramp[::-1], ramp]),
        ("128 and 129", [[128 + rng.randrange(2) for _ in range(FRAME_PIXELS)] for _ in range(2)]),
    ]


def check_stress(rng):
    for prev_classes in (3, 4):
        for name, frames in stress_frames(rng):
            radii = [rng.randrange(1 << 24) for _ in range(11)]
            config = LaneConfig(rng.choice([0, 1016, 4095, rng.randrange(4096)]),
                                rng.choice([0, 1024, 4095, rng.randrange(4096)]),
                                radii, rng.choice([0, 1, 2, 3]), prev_classes)
            lane = rng.randrange(LANES)
            lanes = [[] for _ in range(LANES)]
            lanes[lane] = frames
            encoder = LaneEncoder(config, lane)
            lane_words = [[] for _ in range(LANES)]
            lane_words[lane] = [encoder.encode_frame(counts) for counts in frames]
            round_trip(lane_words, lanes, config, f"stress {name}", rng.choice([1, 8, 255]))
            words = [len(frame) for frame in lane_words[lane]]
            print(f"check: stress '{name}', prev classes {prev_classes}, lane {lane}, "
                  f"K {config.key_interval}, words {words}, lossless")


def run_check(args):
    if args.inject:
        missed = 0
        for kind in INJECTIONS if args.inject == "all" else [args.inject]:
            try:
                check_case("workload", args.cases, kind)
            except CheckError as error:
                print(f"check: expected failure detected for {kind}: {error}")
                continue
            print(f"check: FAIL, the {kind} corruption was not detected")
            missed += 1
        return 1 if missed else 0

    failures = []
    rng = random.Random(2024)
    for step in (lambda: check_coder(rng), lambda: check_stress(rng)):
        try:
            step()
        except CheckError as error:
            failures.append(str(error))
            print(f"check: FAIL {error}")
    for name in args.only or CASES:
        try:
            check_case(name, args.cases)
        except CheckError as error:
            failures.append(str(error))
            print(f"check: FAIL {error}")
    if failures:
        print(f"check: FAIL, {len(failures)} failures")
        return 1
    print("check: PASS")
    return 0


def case_statistics(case, lane_words, carries):
    sizes = [len(frame) for frames in lane_words for frame in frames]
    nonzero = [[sum(1 for count in frame if count) for frame in frames] for frames in case.lanes]
    return {
        "words": sizes,
        "per_lane": [[len(frame) for frame in frames] for frames in lane_words],
        "bits_per_pixel": WORD_BITS * sum(sizes) / (FRAME_PIXELS * len(sizes)),
        "nonzero": nonzero,
        "carries": len(carries),
        "into_done": sum(1 for event in carries if event.into_done_word),
        "ones_words": sum(1 for event in carries if event.ones_words),
        "most_ones_words": max((event.ones_words for event in carries), default=0),
        "longest_run": max((event.run for event in carries), default=0),
    }


def readme_text(rows):
    header = ["Case", "Frames", "K", "Words per lane-frame", "Bits per pixel",
              "Carries into full words", "Carries over all-ones words"]
    table = [header]
    for name, case, stats in rows:
        table.append([name, str(case.frame_count), str(case.config.key_interval),
                      f"{min(stats['words'])} to {max(stats['words'])}",
                      f"{stats['bits_per_pixel']:.3f}", str(stats["into_done"]),
                      f"{stats['ones_words']} (up to {stats['most_ones_words']} words)"])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
              for row in table[1:]]
    lines.append(rule)

    classes = rows[0][1].config.prev_classes
    text = [
        ".. generated by model/menard_model.py cases",
        "",
        "Test cases",
        "==========",
        "",
        "Each directory holds one acquisition for the testbench. ``config.hex`` lists the",
        "register writes to apply before START, one a line as ``{addr[11:0], data[31:0]}``.",
        "``pixels_lane<i>.hex`` holds the pixel counts of lane i, two hex digits a line and",
        "4,096 lines a frame. ``expect_lane<i>.hex`` holds the code words that lane i must",
        "emit, one a line as ``{3'b0, last, data[31:0]}``, with last set on each frame's final",
        "word. ``classes.hex`` holds the number of previous-frame classes that the code words",
        f"were written for, {classes} in this directory. Each testbench compares it with its own",
        "setting before it runs a case. The first line of every file is a comment that",
        "``$readmemh`` skips.",
        "",
    ]
    text += [f"{name}\n   {PURPOSES[name]}" for name, _, _ in rows]
    text += ["", "The figures below come from the run of the cases command that wrote these files.", ""]
    return "\n".join(text + lines) + "\n"


def run_cases(args):
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name in args.only or CASES:
        print(f"cases: generating {name}")
        case = CASES[name]()
        try:
            report_classes(case, "cases")
        except CaseError as error:
            print(f"cases: FAIL {error}")
            return 1
        lane_words, carries = encode_case(case)
        directory = args.out / name
        directory.mkdir(exist_ok=True)
        for file_name, text in case_files(case, lane_words).items():
            (directory / file_name).write_text(text)
        stats = case_statistics(case, lane_words, carries)
        rows.append((name, case, stats))
        for lane in range(LANES):
            print(f"cases: {name} lane {lane}: nonzero {stats['nonzero'][lane]}, "
                  f"words {stats['per_lane'][lane]}")
        print(f"cases: {name}: {stats['bits_per_pixel']:.3f} bits per pixel, "
              f"{stats['carries']} carries, {stats['into_done']} into written words, "
              f"{stats['ones_words']} over all-ones words (up to {stats['most_ones_words']}), "
              f"longest run {stats['longest_run']} bits")
    if not args.only:
        (args.out / "README.rst").write_text(readme_text(rows))
    print(f"cases: wrote {len(rows)} cases to {args.out}")
    return 0


def run_decode(args):
    try:
        case, _ = read_case(args.case)
        if case.config.prev_classes != args.prev_classes:
            raise CaseError(f"{args.case} was written for {case.config.prev_classes} previous-frame classes, "
                            f"not the {args.prev_classes} of --prev-classes")
        stream = hex_values(Path(args.stream))
        frames = decode_stream(stream, case.config)
    except (CaseError, OSError, PacketError, DecodeError) as error:
        print(f"decode: FAIL {error}")
        return 1
    print(f"decode: {len(stream)} words, frames per lane {[len(lane) for lane in frames]}")
    for lane in range(LANES):
        for frame, counts in enumerate(frames[lane]):
            if frame >= len(case.lanes[lane]) or counts != case.lanes[lane][frame]:
                print(f"decode: FAIL lane {lane} frame {frame} differs from the case pixels")
                return 1
    if args.frames is not None and any(len(lane) != args.frames for lane in frames):
        print(f"decode: FAIL, expected {args.frames} frames in every lane")
        return 1
    print("decode: PASS")
    return 0


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--prev-classes", type=int, choices=(3, 4), default=3,
                        help="previous-frame classes, 4 after the ECO")
    parser = argparse.ArgumentParser(description="Menard-CMP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", parents=[common],
                                help="encode, packetize and decode every case")
    check.add_argument("--cases", type=Path, default=CASES_DIR)
    check.add_argument("--only", nargs="+", choices=list(CASES))
    check.add_argument("--inject", choices=INJECTIONS + ("all",),
                       help="corrupt one input and pass only if the check catches it")
    check.add_argument("--inject-fault", dest="inject", action="store_const", const="all",
                       help="the same as --inject all")

    cases = commands.add_parser("cases", parents=[common], help="write the test cases")
    cases.add_argument("--out", type=Path, default=CASES_DIR)
    cases.add_argument("--only", nargs="+", choices=list(CASES))

    decode = commands.add_parser("decode", parents=[common],
                                 help="decode a captured packet stream")
    decode.add_argument("stream", help="one 32-bit hex word a line")
    decode.add_argument("--case", type=Path, required=True)
    decode.add_argument("--frames", type=int)

    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    menard_lane.PREV_CLASSES = args.prev_classes
    handlers = {"check": run_check, "cases": run_cases, "decode": run_decode}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
