# Menard-CMP packet format

import zlib
from dataclasses import dataclass

from menard_lane import FRAME_NUMBER_MASK, is_key_frame

LANES = 4
MAX_PAYLOAD = 255


class PacketError(Exception):
    pass


@dataclass
class Packet:
    lane: int
    last: bool
    key: bool
    frame: int
    payload: list


def crc_of(words):
    return zlib.crc32(b"".join(word.to_bytes(4, "little") for word in words))


def header_word(lane, last, key, length, frame):
    assert 1 <= length <= MAX_PAYLOAD
    return (lane << 30) | (int(last) << 29) | (int(key) << 28) | (length << 16) | (frame & FRAME_NUMBER_MASK)


def lane_queue(frames):
    queue = []
    for frame, words in enumerate(frames):
        for index, word in enumerate(words):
            queue.append((frame, word, index == len(words) - 1))
    return queue


def build_stream(lane_frames, key_interval, max_payload=8):
    """Round-robin over the lanes, at most max_payload words a packet, never past a frame end."""
    queues = [lane_queue(frames) for frames in lane_frames]
    heads = [0] * len(queues)
    stream = []
    while any(heads[lane] < len(queues[lane]) for lane in range(len(queues))):
        for lane, queue in enumerate(queues):
            if heads[lane] >= len(queue):
                continue

            # Take words up to the limit or the frame's last word
            frame = queue[heads[lane]][0]
            payload = []
            last = False
            while heads[lane] < len(queue) and len(payload) < max_payload and not last:
                _, word, last = queue[heads[lane]]
                payload.append(word)
                heads[lane] += 1

            header = header_word(lane, last, is_key_frame(frame, key_interval), len(payload), frame)
            stream.append(header)
            stream.extend(payload)
            stream.append(crc_of([header] + payload))
    return stream


def split_stream(stream):
    packets = []
    position = 0
    while position < len(stream):
        header = stream[position]
        length = (header >> 16) & 0xFF
        where = f"packet {len(packets)} at word {position}"

        # Check the header fields
        if (header >> 24) & 0xF:
            raise PacketError(f"{where}: reserved header bits set in {header:08x}")
        if length == 0:
            raise PacketError(f"{where}: zero payload length in {header:08x}")
        if position + length + 2 > len(stream):
            raise PacketError(f"{where}: stream ends inside the packet")

        # Check the CRC over header and payload
        words = stream[position:position + length + 1]
        crc = stream[position + length + 1]
        if crc_of(words) != crc:
            raise PacketError(f"{where}: CRC {crc:08x}, expected {crc_of(words):08x}")

        packets.append(Packet(header >> 30, bool(header >> 29 & 1), bool(header >> 28 & 1),
                              header & FRAME_NUMBER_MASK, words[1:]))
        position += length + 2
    return packets
