# Pennyroyal-DAR reference model

import sys
from dataclasses import dataclass


FORMATS = {
    0x01: ("R8_UNORM", 0),
    0x02: ("RG8_UNORM", 1),
    0x03: ("RGBA8_UNORM", 2),
    0x04: ("RGBA8_SRGB", 2),
    0x05: ("R16_FLOAT", 1),
    0x06: ("RG16_FLOAT", 2),
    0x07: ("RGBA16_FLOAT", 3),
    0x08: ("R32_FLOAT", 2),
    0x09: ("RG32_FLOAT", 3),
    0x0A: ("RGBA32_FLOAT", 4),
    0x0B: ("RGB10A2_UNORM", 2),
    0x0C: ("RG11B10_FLOAT", 2),
}

LINEAR = 0
TILED = 1
MORTON = 2
LAYOUT_NAMES = {LINEAR: "linear", TILED: "tiled", MORTON: "morton"}

LEVELS = 16
ADDRESS_MASK = (1 << 48) - 1
OFFSET_MASK = (1 << 24) - 1
FAILED_BIT = 92

# Descriptor bits that no field uses (55:53, 95, 255:128)
RESERVED_MASK = (0b111 << 53) | (1 << 95) | (((1 << 128) - 1) << 128)


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def texel_log2(format_code):
    return FORMATS.get(format_code, ("reserved", 0))[1]


def layout_of(swizzle):
    return LINEAR if swizzle == 3 else swizzle


def passes_check(descriptor):
    """Whether the descriptor check of the checked state lets the descriptor be sampled."""
    return descriptor.format in FORMATS and descriptor.swizzle != 3


def tile_shape(log2_bytes):
    return 8 - (log2_bytes >> 1), 8 - ((log2_bytes + 1) >> 1)


# Descriptor

@dataclass(frozen=True)
class Descriptor:
    base: int
    format: int
    swizzle: int
    align: int
    width: int
    height: int
    mip_count: int
    array_size: int
    slice_pitch: int
    reserved: int = 0

    def encode(self):
        assert 0 <= self.base < 1 << 40
        assert 0 <= self.format < 1 << 8
        assert 0 <= self.swizzle < 4 and 0 <= self.align < 8
        assert 1 <= self.width <= 4096 and 1 <= self.height <= 4096
        assert 1 <= self.mip_count <= 16 and 1 <= self.array_size <= 2048
        assert 0 <= self.slice_pitch < 1 << 32
        assert self.reserved & ~RESERVED_MASK == 0
        raw = self.base
        raw |= self.format << 40
        raw |= self.swizzle << 48
        raw |= self.align << 50
        raw |= (self.width - 1) << 56
        raw |= (self.height - 1) << 68
        raw |= (self.mip_count - 1) << 80
        raw |= (self.array_size - 1) << 84
        raw |= self.slice_pitch << 96
        return raw | self.reserved

    @property
    def log2_bytes(self):
        return texel_log2(self.format)

    @property
    def layout(self):
        return layout_of(self.swizzle)


def decode_descriptor(raw):
    return Descriptor(
        base=bits(raw, 39, 0),
        format=bits(raw, 47, 40),
        swizzle=bits(raw, 49, 48),
        align=bits(raw, 52, 50),
        width=bits(raw, 67, 56) + 1,
        height=bits(raw, 79, 68) + 1,
        mip_count=bits(raw, 83, 80) + 1,
        array_size=bits(raw, 94, 84) + 1,
        slice_pitch=bits(raw, 127, 96),
        reserved=raw & RESERVED_MASK,
    )


# Level words

def pack_level(offset, pitch, width_minus_one, height_minus_one):
    assert 0 <= offset < 1 << 24 and 0 <= pitch < 1 << 12
    assert 0 <= width_minus_one < 1 << 14 and 0 <= height_minus_one < 1 << 14
    return offset | pitch << 24 | width_minus_one << 36 | height_minus_one << 50


def unpack_level(word):
    return bits(word, 23, 0), bits(word, 35, 24), bits(word, 49, 36), bits(word, 63, 50)


def level_geometry(descriptor, level):
    """Pitch and size (256-byte units) of one level that lies below the mip count."""
    log2_bytes = descriptor.log2_bytes
    width = max(1, descriptor.width >> level)
    height = max(1, descriptor.height >> level)
    layout = descriptor.layout

    if layout == LINEAR:
        granule = 1 << descriptor.align
        pitch = ceil_div(ceil_div(width << log2_bytes, 64), granule) * granule
        size = ceil_div(pitch * height, 4)
    elif layout == TILED:
        tile_width, tile_height = tile_shape(log2_bytes)
        pitch = ceil_div(width, 1 << tile_width)
        size = 256 * pitch * ceil_div(height, 1 << tile_height)
    else:
        width_bits = (width - 1).bit_length()
        height_bits = (height - 1).bit_length()
        pitch = 0
        size = ceil_div(1 << (width_bits + height_bits + log2_bytes), 256)
    return width, height, pitch, size


def level_words(descriptor):
    words = []
    offset = 0
    for level in range(LEVELS):
        if level >= descriptor.mip_count:
            words.append(0)
            continue
        width, height, pitch, size = level_geometry(descriptor, level)
        words.append(pack_level(offset, pitch, width - 1, height - 1))
        offset = (offset + size) & OFFSET_MASK
    return words


# Slot header

def pack_header(descriptor=None, failed=False):
    if failed:
        return 1 << FAILED_BIT
    header = descriptor.base
    header |= descriptor.slice_pitch << 40
    header |= descriptor.log2_bytes << 72
    header |= descriptor.layout << 75
    header |= (descriptor.array_size - 1) << 77
    header |= (descriptor.mip_count - 1) << 88
    return header


@dataclass(frozen=True)
class Header:
    base: int
    slice_pitch: int
    log2_bytes: int
    layout: int
    array_size_minus_one: int
    mip_count_minus_one: int
    failed: int


def unpack_header(header):
    return Header(
        base=bits(header, 39, 0),
        slice_pitch=bits(header, 71, 40),
        log2_bytes=bits(header, 74, 72),
        layout=bits(header, 76, 75),
        array_size_minus_one=bits(header, 87, 77),
        mip_count_minus_one=bits(header, 91, 88),
        failed=bits(header, 92, 92),
    )


# Table and fill beats

@dataclass(frozen=True)
class Table:
    header: int
    words: tuple


def build_table(descriptor):
    return Table(pack_header(descriptor), tuple(level_words(descriptor)))


def failed_table():
    return Table(pack_header(failed=True), (0,) * LEVELS)


def fill_beats(table):
    beats = []
    for beat in range(4):
        data = 0
        for i in range(4):
            data |= table.words[4 * beat + i] << (64 * i)
        beats.append((data, bits(table.header, 24 * beat + 23, 24 * beat)))
    return beats


def table_from_beats(beats):
    header = 0
    words = []
    for beat, (data, header_part) in enumerate(beats):
        header |= header_part << (24 * beat)
        words.extend(bits(data, 64 * i + 63, 64 * i) for i in range(4))
    return Table(header, tuple(words))


# Pixel address

def spread(value, count, position):
    result = 0
    for i in range(count):
        result |= ((value >> i) & 1) << (2 * i + position)
    return result


def interleave(x, y, x_bits, y_bits):
    return spread(x, x_bits, 0) | spread(y, y_bits, 1)


def pixel_address(table, mip, slice_index, u, v):
    header = unpack_header(table.header)
    offset, pitch, width_minus_one, height_minus_one = unpack_level(table.words[mip])
    x = u & 0xFFF
    y = v & 0xFFF
    log2_bytes = header.log2_bytes

    if header.layout == TILED:
        tile_width, tile_height = tile_shape(log2_bytes)
        tile = (y >> tile_height) * pitch + (x >> tile_width)
        inside = interleave(x & ((1 << tile_width) - 1), y & ((1 << tile_height) - 1), tile_width, tile_height)
        in_level = tile * 65536 + (inside << log2_bytes)
    elif header.layout == MORTON:
        common = min(width_minus_one.bit_length(), height_minus_one.bit_length())
        low = interleave(x, y, common, common)
        high = ((x >> common) | (y >> common)) << (2 * common)
        in_level = (low + high) << log2_bytes
    else:
        in_level = y * (pitch * 64) + (x << log2_bytes)

    block = header.base + offset + slice_index * header.slice_pitch
    return (256 * block + in_level) & ADDRESS_MASK


def quad_addresses(table, mip, slice_index, us, vs):
    return [pixel_address(table, mip, slice_index, u, v) for u, v in zip(us, vs)]


# Final revision wrap

REPEAT = 0
MIRRORED_REPEAT = 1
CLAMP_TO_EDGE = 2
CLAMP_TO_BORDER = 3


def signed_coordinate(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def wrap_coordinate(value, extent, mode):
    """Map a coordinate into the level by its mode, with its border flag.

    Repeat and mirrored repeat are defined from -extent to 2 * extent - 1 on a
    level wider than one texel. The clamp modes, and every mode on a level one
    texel wide, are defined for any 14-bit coordinate.
    """
    coordinate = signed_coordinate(value)
    wrapping = mode in (REPEAT, MIRRORED_REPEAT) and extent > 1
    if wrapping and not -extent <= coordinate < 2 * extent:
        raise ValueError("coordinate %d lies more than one extent outside 0..%d" % (coordinate, extent - 1))
    if mode == REPEAT:
        return coordinate % extent, False
    if mode == MIRRORED_REPEAT:
        folded = coordinate % (2 * extent)
        return (folded if folded < extent else 2 * extent - 1 - folded), False
    clamped = min(max(coordinate, 0), extent - 1)
    return clamped, mode == CLAMP_TO_BORDER and clamped != coordinate


def final_quad(table, mip, slice_index, us, vs, wrap_u, wrap_v):
    """Addresses and border flags (bit p for pixel p) of the final revision."""
    _, _, width_minus_one, height_minus_one = unpack_level(table.words[mip])
    addresses = []
    border = 0
    for pixel, (u, v) in enumerate(zip(us, vs)):
        x, border_u = wrap_coordinate(u, width_minus_one + 1, wrap_u)
        y, border_v = wrap_coordinate(v, height_minus_one + 1, wrap_v)
        addresses.append(pixel_address(table, mip, slice_index, x, y))
        if border_u or border_v:
            border |= 1 << pixel
    return addresses, border


# Lane slots

class LaneSlots:
    """Tags of one lane, with the round-robin victim of the match stage."""

    def __init__(self, slots):
        self.slots = slots
        self.tags = [None] * slots
        self.pointer = 0

    def find(self, handle):
        for slot, tag in enumerate(self.tags):
            if tag == handle:
                return slot
        return None

    def allocate(self, handle, excluded=()):
        for step in range(self.slots):
            slot = (self.pointer + step) % self.slots
            if slot not in excluded:
                self.tags[slot] = handle
                self.pointer = (slot + 1) % self.slots
                return slot
        raise RuntimeError("no slot can be a victim")

    def match(self, handle, excluded=()):
        slot = self.find(handle)
        if slot is not None:
            return "hit", slot
        return "miss", self.allocate(handle, excluded)

    def complete(self, slot, failed):
        if failed:
            self.tags[slot] = None

    def flush(self):
        self.tags = [None] * self.slots

    def reset(self):
        self.flush()
        self.pointer = 0

    def state(self):
        return tuple(self.tags), self.pointer

    @classmethod
    def from_state(cls, state):
        tags, pointer = state
        lane = cls(len(tags))
        lane.tags = list(tags)
        lane.pointer = pointer
        return lane


def classify_lane(quads, slots, fails=lambda handle, phase: False, events=None, streaming=False, limit=4096):
    """Hit or miss of every quad of one lane, over every timing the pipeline allows.

    quads is a list of (phase, handle). Phases are drained in between, and
    events maps a phase to "reset" or "flush", applied before it starts. When
    a quad is in match, the quad ahead of it is either still in read (its slot
    is bound, and pending if it allocated) or gone, so each quad branches in
    two. With streaming, quads follow each other without a gap, so the quad
    ahead is always still in read. The result holds, per quad, the set of
    outcomes seen.
    """
    events = events or {}
    states = {(LaneSlots(slots).state(), None)}
    outcomes = []
    current_phase = None

    for phase, handle in quads:
        if phase != current_phase:
            drained = set()
            for lane_state, previous in states:
                lane = LaneSlots.from_state(lane_state)
                if previous is not None and previous[1]:
                    lane.complete(previous[0], True)
                event = events.get(phase)
                if event == "reset":
                    lane.reset()
                elif event == "flush":
                    lane.flush()
                drained.add((lane.state(), None))
            states = drained
            current_phase = phase

        seen = set()
        following = set()
        for lane_state, previous in states:
            for back_to_back in (False, True):
                if (previous is None and back_to_back) or (previous is not None and streaming and not back_to_back):
                    continue
                lane = LaneSlots.from_state(lane_state)
                excluded = ()
                if previous is not None:
                    if back_to_back:
                        excluded = (previous[0],)
                    else:
                        lane.complete(previous[0], previous[1])
                outcome, slot = lane.match(handle, excluded)
                if previous is not None and back_to_back:
                    lane.complete(previous[0], previous[1])
                seen.add(outcome)
                failing = outcome == "miss" and fails(handle, phase)
                following.add((lane.state(), (slot, failing)))
        if len(following) > limit:
            raise RuntimeError("lane slot states exceed %d" % limit)
        states = following
        outcomes.append(frozenset(seen))
    return outcomes


# Command line: decode descriptor lines of desc.hex

def main(arguments):
    for text in arguments:
        value = int(text, 16)
        descriptor = decode_descriptor(value & ((1 << 256) - 1))
        table = build_table(descriptor)
        print(descriptor)
        print("layout %s, log2 bytes %d, header %024x" % (LAYOUT_NAMES[descriptor.layout], descriptor.log2_bytes, table.header))
        for level, word in enumerate(table.words):
            offset, pitch, width_minus_one, height_minus_one = unpack_level(word)
            print("  level %2d  word %016x  offset 0x%06x  pitch %4d  size %d x %d" % (level, word, offset, pitch, width_minus_one + 1, height_minus_one + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
