# Reference model tests

import os
import random
import shutil
import tempfile
import unittest
from unittest import mock

import dar_model as model
import gen_cases


FORMAT_OF_LOG2 = {0: 0x01, 1: 0x02, 2: 0x03, 3: 0x07, 4: 0x0A}


def linear_descriptor(log2_bytes):
    return model.Descriptor(base=0x1000, format=FORMAT_OF_LOG2[log2_bytes], swizzle=0, align=1,
                            width=100, height=50, mip_count=4, array_size=8, slice_pitch=0x2000)


def tiled_descriptor(log2_bytes):
    return model.Descriptor(base=0x20000, format=FORMAT_OF_LOG2[log2_bytes], swizzle=1, align=0,
                            width=600, height=300, mip_count=3, array_size=4, slice_pitch=0x3000)


def morton_descriptor(log2_bytes):
    return model.Descriptor(base=0x5000, format=FORMAT_OF_LOG2[log2_bytes], swizzle=2, align=0,
                            width=20, height=6, mip_count=2, array_size=4, slice_pitch=0x10)


def address(descriptor, mip, slice_index, x, y):
    return model.pixel_address(model.build_table(descriptor), mip, slice_index, x, y)


class DescriptorDecode(unittest.TestCase):

    # Encode by hand: base 0x1000, RGBA8_UNORM, linear, a = 1, 100 x 50,
    # 4 mips, 8 slices, slice pitch 0x2000
    RAW = 0x00002000_00730310_63040300_00001000

    def test_fields(self):
        descriptor = model.decode_descriptor(self.RAW)
        self.assertEqual(descriptor, linear_descriptor(2))
        self.assertEqual(descriptor.encode(), self.RAW)

    def test_format_table(self):
        expected = {0x01: 0, 0x02: 1, 0x03: 2, 0x04: 2, 0x05: 1, 0x06: 2, 0x07: 3,
                    0x08: 2, 0x09: 3, 0x0A: 4, 0x0B: 2, 0x0C: 2, 0x00: 0, 0x0D: 0, 0xFF: 0}
        for code, log2_bytes in expected.items():
            self.assertEqual(model.texel_log2(code), log2_bytes, hex(code))

    def test_swizzle_three_is_linear(self):
        self.assertEqual([model.layout_of(s) for s in range(4)], [0, 1, 2, 0])
        raw = self.RAW | 3 << 48
        table = model.build_table(model.decode_descriptor(raw))
        self.assertEqual(model.unpack_header(table.header).layout, 0)
        self.assertEqual(table, model.build_table(linear_descriptor(2)))

    def test_reserved_bits_ignored(self):
        raw = self.RAW | model.RESERVED_MASK
        descriptor = model.decode_descriptor(raw)
        self.assertEqual(model.build_table(descriptor), model.build_table(linear_descriptor(2)))


class DescriptorCheck(unittest.TestCase):

    def test_terms(self):
        # Reserved codes fail with every sampled swizzle mode, known codes only in swizzle mode 3
        for code in (0x00, 0x0D, 0x0E, 0x0F, 0x10, 0x1C, 0x21, 0x41, 0x81, 0xFF):
            for swizzle in range(4):
                raw = DescriptorDecode.RAW & ~(0x3FF << 40) | code << 40 | swizzle << 48
                self.assertFalse(model.passes_check(model.decode_descriptor(raw)), (hex(code), swizzle))
        for code in (0x01, 0x03, 0x0A, 0x0C):
            for swizzle in range(4):
                raw = DescriptorDecode.RAW & ~(0x3FF << 40) | code << 40 | swizzle << 48
                self.assertEqual(model.passes_check(model.decode_descriptor(raw)), swizzle != 3, (hex(code), swizzle))

    def test_reserved_bits_ignored(self):
        raw = DescriptorDecode.RAW | model.RESERVED_MASK
        self.assertTrue(model.passes_check(model.decode_descriptor(raw)))
        self.assertFalse(model.passes_check(model.decode_descriptor(raw | 3 << 48)))

    def test_every_known_code_passes(self):
        passing = [code for code in range(256) if model.passes_check(model.Descriptor(
            base=0, format=code, swizzle=0, align=0, width=1, height=1, mip_count=1, array_size=1, slice_pitch=0))]
        self.assertEqual(passing, list(range(0x01, 0x0D)))


class LevelWords(unittest.TestCase):

    def test_linear_words(self):
        words = model.level_words(linear_descriptor(2))
        # Level 0: offset 0, pitch 8 (400 bytes to 7 units, then a multiple of 2), 100 x 50
        self.assertEqual(words[0], 0x00C4063008000000)
        # Level 1: offset 100 (8 * 50 / 4), pitch 4, 50 x 25
        self.assertEqual(words[1], 0x60031004000064)
        self.assertEqual(words[4:], [0] * 12)

    def test_linear_offsets(self):
        # R8 with pitch 2 throughout: 50 rows take 25 units, then 25 rows 13, 12 rows 6
        offsets = [model.unpack_level(w)[0] for w in model.level_words(linear_descriptor(0))]
        self.assertEqual(offsets[:4], [0, 25, 38, 44])

    def test_tiled_offsets(self):
        # RGBA8 tiles of 128 x 128: level 0 has 5 x 3 tiles, level 1 3 x 2
        words = model.level_words(tiled_descriptor(2))
        self.assertEqual([model.unpack_level(w)[:2] for w in words[:3]], [(0, 5), (3840, 3), (5376, 2)])

    def test_morton_offsets(self):
        # RGBA8: 20 x 6 takes 2**(5 + 3 + 2) bytes, so 4 units; pitch field 0
        words = model.level_words(morton_descriptor(2))
        self.assertEqual([model.unpack_level(w)[:2] for w in words[:3]], [(0, 0), (4, 0), (0, 0)])

    def test_largest_texture(self):
        # 4096 x 4096 RGBA32_FLOAT: pitch 1024, level 0 is 2**20 units and level 1 2**18
        descriptor = model.Descriptor(base=0, format=0x0A, swizzle=0, align=7, width=4096, height=4096,
                                      mip_count=16, array_size=1, slice_pitch=0)
        fields = [model.unpack_level(w) for w in model.level_words(descriptor)]
        self.assertEqual(fields[0], (0, 1024, 4095, 4095))
        self.assertEqual(fields[2][0], (1 << 20) + (1 << 18))
        self.assertEqual(fields[15][1:], (128, 0, 0))

    def test_pitch_rounding_for_every_alignment(self):
        for align in range(8):
            descriptor = model.Descriptor(base=0, format=0x01, swizzle=0, align=align, width=1, height=1,
                                          mip_count=1, array_size=1, slice_pitch=0)
            pitch = model.unpack_level(model.level_words(descriptor)[0])[1]
            self.assertEqual(pitch, 1 << align)


class SlotHeader(unittest.TestCase):

    def test_packing(self):
        header = model.pack_header(linear_descriptor(2))
        self.assertEqual(header, 0x0300E2000020000000001000)
        beats = model.fill_beats(model.build_table(linear_descriptor(2)))
        self.assertEqual([b[1] for b in beats], [0x001000, 0x000000, 0x000020, 0x0300E2])

    def test_failed_table(self):
        table = model.failed_table()
        self.assertEqual(table.header, 1 << 92)
        self.assertEqual([b[1] for b in model.fill_beats(table)], [0, 0, 0, 0x100000])
        self.assertTrue(all(b[0] == 0 for b in model.fill_beats(table)))

    def test_beats_round_trip(self):
        rng = random.Random(7)
        for _ in range(50):
            table = model.Table(rng.getrandbits(93), tuple(rng.getrandbits(64) for _ in range(16)))
            beats = model.fill_beats(table)
            self.assertEqual(model.table_from_beats(beats), table)
            self.assertEqual(beats[2][0] >> 64 & ((1 << 64) - 1), table.words[9])


class HandWorkedAddresses(unittest.TestCase):
    """Each figure below was worked out from the formulas, not from the model."""

    def test_linear(self):
        # Mip 1, slice 1, pixel (49, 24): 256 * (0x1000 + offset1 + 0x2000) + 24 * pitch1 * 64 + (49 << b)
        expected = {0: 3155249, 1: 3161698, 2: 3177668, 3: 3203208, 4: 3251216}
        for log2_bytes, value in expected.items():
            self.assertEqual(address(linear_descriptor(log2_bytes), 1, 1, 49, 24), value, log2_bytes)

    def test_tiled(self):
        # Mip 1, slice 2, pixel (290, 140), and (226, 140) where tw > th needs x bit th
        expected = {0: (290, 40338596), 1: (226, 40610120), 2: (290, 41161360), 3: (226, 41985312),
                    4: (290, 44059200)}
        for log2_bytes, (x, value) in expected.items():
            self.assertEqual(address(tiled_descriptor(log2_bytes), 1, 2, x, 140), value, log2_bytes)

    def test_morton(self):
        # Mip 1 (10 x 3, m = 2), slice 3, pixel (9, 2): in_level 41 << b
        for log2_bytes in range(5):
            value = 5255168 + 297 * (1 << log2_bytes)
            self.assertEqual(address(morton_descriptor(log2_bytes), 1, 3, 9, 2), value, log2_bytes)

    def test_morton_tall(self):
        # 4 x 40 RGBA8, m = 2, pixel (3, 37): 7 + (9 << 4) = 151, times 4
        descriptor = model.Descriptor(base=0x5000, format=0x03, swizzle=2, align=0, width=4, height=40,
                                      mip_count=1, array_size=1, slice_pitch=0)
        self.assertEqual(address(descriptor, 0, 0, 3, 37), 5243484)

    def test_beyond_mip_count(self):
        self.assertEqual(address(linear_descriptor(2), 9, 1, 49, 24), 3145924)
        self.assertEqual(address(morton_descriptor(2), 5, 3, 9, 2), 5255212)
        self.assertEqual(address(tiled_descriptor(2), 15, 2, 290, 140), 39981712)

    def test_failed_table_gives_x(self):
        table = model.failed_table()
        self.assertEqual(model.quad_addresses(table, 3, 7, [1234, 0, 4095, 17], [99, 5, 4095, 0]),
                         [1234, 0, 4095, 17])

    def test_wrap_at_48_bits(self):
        descriptor = model.Descriptor(base=(1 << 40) - 1, format=0x01, swizzle=0, align=0, width=400,
                                      height=4, mip_count=1, array_size=1, slice_pitch=0)
        self.assertEqual(address(descriptor, 0, 0, 300, 0), 44)

    def test_only_low_twelve_bits_of_coordinates(self):
        descriptor = linear_descriptor(2)
        self.assertEqual(address(descriptor, 1, 1, 49 | 0x3000, 24 | 0x1000), 3177668)

    def test_wrong_expectation_is_reported(self):
        # Negative test: a figure off by one texel must fail the same comparison
        with self.assertRaises(AssertionError):
            self.assertEqual(address(linear_descriptor(2), 1, 1, 49, 24), 3177668 + 4)


class FinalRevisionWrap(unittest.TestCase):

    def test_modes(self):
        cases = {
            (-3, model.REPEAT): (7, False), (12, model.REPEAT): (2, False),
            (-3, model.MIRRORED_REPEAT): (2, False), (12, model.MIRRORED_REPEAT): (7, False),
            (19, model.MIRRORED_REPEAT): (0, False), (-10, model.MIRRORED_REPEAT): (9, False),
            (-3, model.CLAMP_TO_EDGE): (0, False), (12, model.CLAMP_TO_EDGE): (9, False),
            (-3, model.CLAMP_TO_BORDER): (0, True), (12, model.CLAMP_TO_BORDER): (9, True),
            (5, model.CLAMP_TO_BORDER): (5, False),
        }
        for (coordinate, mode), expected in cases.items():
            self.assertEqual(model.wrap_coordinate(coordinate & 0x3FFF, 10, mode), expected, (coordinate, mode))

    def test_domain(self):
        with self.assertRaises(ValueError):
            model.wrap_coordinate(-11 & 0x3FFF, 10, model.REPEAT)
        with self.assertRaises(ValueError):
            model.wrap_coordinate(20, 10, model.REPEAT)
        with self.assertRaises(ValueError):
            model.wrap_coordinate(-11 & 0x3FFF, 10, model.MIRRORED_REPEAT)
        with self.assertRaises(ValueError):
            model.wrap_coordinate(20, 10, model.MIRRORED_REPEAT)

    def test_range_edges(self):
        # Points -e, -1, 0, e - 1, e and 2e - 1 for the smallest, an odd and the largest extent
        for extent in (1, 10, 4096):
            last = extent - 1
            points = [-extent, -1, 0, last, extent, 2 * extent - 1]
            expected = {
                model.REPEAT: [0, last, 0, last, 0, last],
                model.MIRRORED_REPEAT: [last, 0, 0, last, last, 0],
                model.CLAMP_TO_EDGE: [0, 0, 0, last, last, last],
                model.CLAMP_TO_BORDER: [0, 0, 0, last, last, last],
            }
            outside = [True, True, False, False, True, True]
            for mode, texels in expected.items():
                for point, texel, flagged in zip(points, texels, outside):
                    border = mode == model.CLAMP_TO_BORDER and flagged
                    self.assertEqual(model.wrap_coordinate(point & 0x3FFF, extent, mode), (texel, border),
                                     (extent, mode, point))

    def test_beyond_the_range(self):
        # Clamping holds for any 14-bit coordinate, and a 1-texel level takes every coordinate to texel 0
        for coordinate, texel in ((-8192, 0), (-11, 0), (20, 9), (8191, 9)):
            self.assertEqual(model.wrap_coordinate(coordinate & 0x3FFF, 10, model.CLAMP_TO_EDGE), (texel, False))
            self.assertEqual(model.wrap_coordinate(coordinate & 0x3FFF, 10, model.CLAMP_TO_BORDER), (texel, True))
        for mode in range(4):
            for coordinate in (-8192, -2, 2, 8191):
                border = mode == model.CLAMP_TO_BORDER
                self.assertEqual(model.wrap_coordinate(coordinate & 0x3FFF, 1, mode), (0, border), (mode, coordinate))

    def test_mixed_modes(self):
        # Mip 0 of the RGBA8 linear texture (100 x 50, pitch 8), slice 0: 1048576 + 512 y + 4 x
        table = model.build_table(linear_descriptor(2))
        us = [-1 & 0x3FFF, 150, 199, -100 & 0x3FFF]
        vs = [60, -3 & 0x3FFF, 99, 10]
        mirrored = [1073664, 1048772, 1073664, 1054092]
        self.assertEqual(model.final_quad(table, 0, 0, us, vs, model.MIRRORED_REPEAT, model.CLAMP_TO_EDGE),
                         (mirrored, 0))
        self.assertEqual(model.final_quad(table, 0, 0, us, vs, model.MIRRORED_REPEAT, model.CLAMP_TO_BORDER),
                         (mirrored, 0b0111))
        self.assertEqual(model.final_quad(table, 0, 0, us, vs, model.CLAMP_TO_BORDER, model.CLAMP_TO_EDGE),
                         ([1073664, 1048972, 1074060, 1053696], 0b1111))

    def test_quad(self):
        # Mip 1 of the RGBA8 linear texture (50 x 25, pitch 4), slice 1, u repeats and v clamps to border
        addresses, border = model.final_quad(model.build_table(linear_descriptor(2)), 1, 1,
                                             [-1 & 0x3FFF, 50, 10, 10], [24, 24, -2 & 0x3FFF, 30],
                                             model.REPEAT, model.CLAMP_TO_BORDER)
        self.assertEqual(addresses, [3177668, 3177472, 3171368, 3177512])
        self.assertEqual(border, 0b1100)

    def test_failed_table(self):
        addresses, border = model.final_quad(model.failed_table(), 3, 0, [1, 0, -1 & 0x3FFF, 0], [0, 0, 0, 1],
                                             model.CLAMP_TO_BORDER, model.REPEAT)
        self.assertEqual((addresses, border), ([0, 0, 0, 0], 0b0101))


class AddressProperties(unittest.TestCase):

    def test_levels_hold_their_texels(self):
        rng = random.Random(11)
        for layout in (0, 1, 2):
            for log2_bytes in range(5):
                for _ in range(3):
                    width = rng.choice([1, 2, 3, 5, 17, 64, 100, 257, 300])
                    height = rng.choice([1, 2, 3, 7, 31, 64, 130])
                    descriptor = model.Descriptor(base=0, format=FORMAT_OF_LOG2[log2_bytes], swizzle=layout,
                                                  align=rng.randrange(8), width=width, height=height,
                                                  mip_count=2, array_size=1, slice_pitch=0)
                    table = model.build_table(descriptor)
                    offset, _, _, _ = model.unpack_level(table.words[0])
                    end = model.unpack_level(table.words[1])[0] * 256
                    seen = set()
                    for y in range(height):
                        for x in range(width):
                            value = model.pixel_address(table, 0, 0, x, y)
                            self.assertEqual(value % (1 << log2_bytes), 0)
                            self.assertLess(value + (1 << log2_bytes) - 1, end)
                            seen.add(value)
                    self.assertEqual(len(seen), width * height, (layout, log2_bytes, width, height))

    def test_interleave(self):
        self.assertEqual(model.interleave(0b1011, 0b0110, 4, 4), 0b01101101)
        self.assertEqual(model.interleave(0b111, 0b00, 3, 2), 0b10101)


class SlotBehaviour(unittest.TestCase):

    def test_allocate_and_hit(self):
        lane = model.LaneSlots(10)
        self.assertEqual(lane.match(0x40), ("miss", 0))
        self.assertEqual(lane.match(0x40), ("hit", 0))
        self.assertEqual(lane.match(0x80), ("miss", 1))

    def test_victim_skips_excluded(self):
        lane = model.LaneSlots(10)
        for handle in range(10):
            lane.match(handle)
        self.assertEqual(lane.pointer, 0)
        self.assertEqual(lane.match(100, excluded=(0,)), ("miss", 1))
        self.assertEqual(lane.match(101), ("miss", 2))
        self.assertEqual(lane.find(0), 0)

    def test_failed_clears_tag(self):
        lane = model.LaneSlots(10)
        _, slot = lane.match(7)
        lane.complete(slot, failed=True)
        self.assertEqual(lane.match(7), ("miss", 1))

    def test_flush_keeps_pointer(self):
        lane = model.LaneSlots(10)
        lane.match(1)
        lane.match(2)
        lane.flush()
        self.assertEqual(lane.match(1), ("miss", 2))
        lane.reset()
        self.assertEqual(lane.match(1), ("miss", 0))

    def test_classify_without_eviction(self):
        quads = [(0, h) for h in range(8)] + [(1, h % 8) for h in range(40)]
        for slots in (10, 16):
            outcomes = model.classify_lane(quads, slots)
            self.assertTrue(all(o == {"miss"} for o in outcomes[:8]))
            self.assertTrue(all(o == {"hit"} for o in outcomes[8:]))

    def test_classify_eviction_depends_on_timing(self):
        # Slot 0 holds handle 0 and is where the victim pointer stands after ten misses.
        # A quad on 0 followed by a miss: evicted if the quad has left read, kept if not.
        quads = [(0, h) for h in range(10)] + [(0, 0), (0, 50), (0, 0)]
        outcomes = model.classify_lane(quads, 10)
        self.assertEqual(outcomes[10], {"hit"})
        self.assertEqual(outcomes[11], {"miss"})
        self.assertEqual(outcomes[12], {"hit", "miss"})

    def test_stream_evicts_only_past_read(self):
        # Handle 0 is the target; 1 to 17 are new. Alternating target and new handles never
        # evicts the target in a gapless stream, because its quad is in read at each victim
        # choice. A hit on the newest handle in between lets it go.
        alternating = [(0, 0)]
        spaced = [(0, 0), (0, 1)]
        for new in range(1, 18):
            alternating += [(0, new), (0, 0)]
            if new > 1:
                spaced += [(0, 0), (0, new - 1), (0, new)]
        spaced.append((0, 0))
        for slots in (10, 16):
            streamed = model.classify_lane(alternating, slots, streaming=True)
            self.assertTrue(all(o == {"hit"} for o, q in zip(streamed[1:], alternating[1:]) if q[1] == 0))
            streamed = model.classify_lane(spaced, slots, streaming=True)
            self.assertTrue(any(o == {"miss"} for o, q in zip(streamed[1:], spaced[1:]) if q[1] == 0))

    def test_classify_failed_handle(self):
        quads = [(0, 5), (0, 5), (0, 5)]
        outcomes = model.classify_lane(quads, 10, fails=lambda handle, phase: True)
        self.assertEqual(outcomes, [{"miss"}, {"hit", "miss"}, {"hit", "miss"}])


class CaseFiles(unittest.TestCase):

    def test_written_cases_verify(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["layouts", "l2"], quiet=True)
            for name in ("layouts", "l2"):
                self.assertEqual(gen_cases.verify_case(os.path.join(directory, name), name), [])

    def test_corrupted_address_is_detected(self):
        # Negative test: flip one address bit in a lane file and expect the verifier to see it
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["latency"], quiet=True)
            path = os.path.join(directory, "latency", "lane2.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            value = int(lines[5], 16) ^ (1 << 100)
            lines[5] = "%096x" % value
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            errors = gen_cases.verify_case(os.path.join(directory, "latency"), "latency")
            self.assertEqual(len(errors), 1)
            self.assertIn("lane2.hex line 6", errors[0])

            # Flip a border flag of the final revision as well
            path = os.path.join(directory, "latency", "final", "lane0.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[3] = "%096x" % (int(lines[3], 16) ^ (1 << 193))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            errors = gen_cases.verify_case(os.path.join(directory, "latency"), "latency")
            self.assertEqual(len(errors), 2)
            self.assertIn("final/lane0.hex line 4: border flags", errors[1])

    def test_wrap_case_changes_modes_back_to_back(self):
        # Every lane has quads on one handle with the same coordinates, one right after the other, whose
        # modes and expected addresses differ
        case = gen_cases.build_case("wrap")
        for lane, quads in enumerate(gen_cases.final_lanes(case)):
            changes = 0
            for first, second in zip(quads, quads[1:]):
                if (first.handle, first.mip, first.slice, first.us, first.vs) != \
                        (second.handle, second.mip, second.slice, second.us, second.vs):
                    continue
                if (first.wrap_u, first.wrap_v) == (second.wrap_u, second.wrap_v):
                    continue
                table = gen_cases.expected_table("wrap", 0, first.handle, case.descriptors, None, case.errors)
                outcomes = [model.final_quad(table, q.mip, q.slice, q.us, q.vs, q.wrap_u, q.wrap_v)
                            for q in (first, second)]
                if outcomes[0] != outcomes[1]:
                    changes += 1
            self.assertGreater(changes, 20, lane)

    def test_wrap_mode_edit_is_detected(self):
        # Negative test: turn repeat into mirrored repeat on the first quad of a final lane file
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["wrap"], quiet=True)
            self.assertEqual(gen_cases.verify_case(os.path.join(directory, "wrap"), "wrap"), [])
            path = os.path.join(directory, "wrap", "final", "lane2.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            value = int(lines[1], 16)
            self.assertEqual(model.bits(value, 351, 350), model.REPEAT)
            lines[1] = "%096x" % (value ^ (1 << 350))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            errors = gen_cases.verify_case(os.path.join(directory, "wrap"), "wrap")
            self.assertEqual(len(errors), 1)
            self.assertIn("final/lane2.hex line 2: pixel", errors[0])

    def test_checked_layouts(self):
        # Only the quads on the 15 descriptors that the check fails change, and they expect the failed table
        case = gen_cases.build_case("layouts")
        files = gen_cases.render_case(case)
        failed = set()
        for lane in range(gen_cases.LANES):
            final = files["final/lane%d.hex" % lane].splitlines()[1:]
            checked = files["checked/lane%d.hex" % lane].splitlines()[1:]
            self.assertEqual(len(final), len(checked))
            for final_line, checked_line in zip(final, checked):
                handle = model.bits(int(checked_line, 16), 375, 352)
                sampled = model.passes_check(model.decode_descriptor(case.descriptors[handle]))
                self.assertEqual(final_line == checked_line, sampled, hex(handle))
                if sampled:
                    continue
                failed.add(handle)
                value = int(checked_line, 16)
                self.assertEqual(model.bits(value, 191, 0), 0)
                for field in (model.bits(value, 331, 276), model.bits(value, 275, 220)):
                    for coordinate in gen_cases.unpack_fields(field, 14, 4):
                        self.assertIn(model.signed_coordinate(coordinate), (-1, 0, 1))
        self.assertEqual(len(failed), 15)

    def test_check_case_covers_the_check(self):
        case = gen_cases.build_case("check")
        descriptors = [model.decode_descriptor(raw) for raw in case.descriptors.values()]
        sampled = {(d.format, d.swizzle) for d in descriptors if model.passes_check(d)}
        self.assertEqual(sampled, {(code, swizzle) for code in range(1, 13) for swizzle in range(3)})
        for code in range(256):
            self.assertTrue(any(d.format == code and d.swizzle != 3 for d in descriptors), hex(code))
            if code in model.FORMATS:
                self.assertTrue(any(d.format == code and d.swizzle == 3 for d in descriptors), hex(code))

    def test_refetch_misses_only_when_checked(self):
        # Lane 0 asks again in phase 3 for the handle that it fetched in phase 2
        case = gen_cases.build_case("check")
        sequence = [(q.phase, q.handle) for q in case.lanes[0]]
        index = next(i for i, q in enumerate(case.lanes[0]) if q.phase == 3)
        for checked, outcome in ((False, {"hit"}), (True, {"miss"})):
            def fails(handle, phase):
                return gen_cases.fetch_fails(case, phase, handle, checked)
            for slots in (10, 16):
                self.assertEqual(model.classify_lane(sequence, slots, fails)[index], outcome, (checked, slots))

    def test_low_nibble_check_is_detected(self):
        # Negative test: a check that decodes only format bits 3:0 must disagree with the checked files
        def low_nibble(descriptor):
            return 1 <= descriptor.format & 15 <= 12 and descriptor.swizzle != 3

        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["check"], quiet=True)
            self.assertEqual(gen_cases.verify_case(os.path.join(directory, "check"), "check"), [])
            with mock.patch.object(model, "passes_check", low_nibble):
                errors = gen_cases.verify_case(os.path.join(directory, "check"), "check")
        self.assertTrue(errors)
        self.assertTrue(all(e.startswith("checked/") for e in errors), errors[:3])

    def test_checked_address_edit_is_detected(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["check"], quiet=True)
            path = os.path.join(directory, "check", "checked", "lane3.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[-1] = "%096x" % (int(lines[-1], 16) ^ (1 << 47))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            errors = gen_cases.verify_case(os.path.join(directory, "check"), "check")
            self.assertEqual(len(errors), 1)
            self.assertIn("checked/lane3.hex line %d: pixel 0" % len(lines), errors[0])

    def test_check_mode_sees_an_edit(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory, ["merge"], quiet=True)
            self.assertEqual(gen_cases.compare_cases(directory, ["merge"]), [])
            path = os.path.join(directory, "merge", "heap.hex")
            with open(path, "a") as handle:
                handle.write("000000000000\n")
            self.assertNotEqual(gen_cases.compare_cases(directory, ["merge"]), [])


if __name__ == "__main__":
    unittest.main()
