# Reference model tests

import filecmp
import pathlib
import random
import shutil
import tempfile
import unittest

import aurichalcite_sr_model as model
import make_cases

CASES_ROOT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

IDLE = (0, 0, 0, 0)
ALWAYS_LEFT = model.encode_node(9, 9, 0)
ALWAYS_RIGHT = model.encode_node(9, 9, -1)


def constant_tables(num_trees=1, leaf=0, coefficients=None):
    """Return tables whose every walk reaches the given leaf."""
    nodes = []
    for _ in range(num_trees):
        records = [ALWAYS_LEFT] * model.NODES_PER_TREE
        node = 0
        for level in range(model.DEPTH):
            right = (leaf >> (model.DEPTH - 1 - level)) & 1
            records[node] = ALWAYS_RIGHT if right else ALWAYS_LEFT
            node = 2 * node + 1 + right
        nodes.append(records)
    zero = model.encode_leaf([[0] * 9] * 4)
    word = model.encode_leaf(coefficients) if coefficients else zero
    leaves = [[word if index == leaf else zero for index in range(64)] for _ in range(num_trees)]
    return model.Tables(nodes, leaves)


def ramp_image(width, lines):
    return [[100 * y + x for x in range(width)] for y in range(lines)]


def raster(image, start=300, line_gap=0, stream=None, sof=True):
    """Append a frame to a stream after idle cycles up to start, return the stream and eol edges."""
    stream = list(stream or [])
    stream.extend([IDLE] * (start - len(stream)))
    eol_edges = []
    width = len(image[0])
    for y, row in enumerate(image):
        if y:
            stream.extend([IDLE] * line_gap)
        for x, luma in enumerate(row):
            stream.append((1, int(sof and x == 0 and y == 0), int(x == width - 1), luma))
        eol_edges.append(len(stream) - 1)
    return stream, eol_edges


def lines_of(lengths, start, stream=None, sof=True, luma=500):
    """Append lines of the given lengths, each closed by vin_eol."""
    stream = list(stream or [])
    stream.extend([IDLE] * (start - len(stream)))
    for y, length in enumerate(lengths):
        for x in range(length):
            stream.append((1, int(sof and x == 0 and y == 0), int(x == length - 1), luma))
    return stream


def pad(stream, count=200):
    return stream + [IDLE] * count


class TreeWalkTest(unittest.TestCase):

    def test_record_fields(self):
        self.assertEqual(model.encode_node(3, 7, -5), 0x7FB73)
        self.assertEqual(model.decode_node(0x7FB73), (3, 7, -5))
        self.assertEqual(model.decode_node(0x40000 | 0xF0), (0, 15, -1024))
        self.assertEqual(model.decode_node(0x3FF00), (0, 0, 1023))
        self.assertEqual(model.decode_node(0xFFF80000 | 0x3FF00), (0, 0, 1023))

    def test_leaf_index_has_root_bit_first(self):
        records = [ALWAYS_LEFT] * model.NODES_PER_TREE
        for node in (0, 5, 12, 53):
            records[node] = ALWAYS_RIGHT
        visited, leaf = model.walk_nodes(records, (0,) * 9)
        self.assertEqual(visited, [0, 2, 5, 12, 26, 53])
        self.assertEqual(leaf, 0b101101)

    def test_codes_above_eight_select_zero(self):
        patch = (1, 2, 3, 4, 100, 6, 7, 8, 9)
        for code in range(9, 16):
            records = [model.encode_node(code, 4, -101)] * model.NODES_PER_TREE
            self.assertEqual(model.walk(records, patch), 63)
            records = [model.encode_node(code, 4, -100)] * model.NODES_PER_TREE
            self.assertEqual(model.walk(records, patch), 0)
            records = [model.encode_node(4, code, 99)] * model.NODES_PER_TREE
            self.assertEqual(model.walk(records, patch), 63)

    def test_equal_difference_goes_left(self):
        patch = (500, 0, 0, 0, 0, 0, 0, 0, 200)
        records = [model.encode_node(0, 8, 300)] * model.NODES_PER_TREE
        self.assertEqual(model.walk(records, patch), 0)
        records = [model.encode_node(0, 8, 299)] * model.NODES_PER_TREE
        self.assertEqual(model.walk(records, patch), 63)
        records = [model.encode_node(8, 0, -301)] * model.NODES_PER_TREE
        self.assertEqual(model.walk(records, patch), 63)

    def test_extreme_thresholds(self):
        for patch in ((0,) * 9, (1023,) * 9, (1023, 0, 0, 0, 0, 0, 0, 0, 0)):
            for feature_a, feature_b in ((0, 1), (1, 0), (0, 9), (9, 0), (9, 15)):
                records = [model.encode_node(feature_a, feature_b, -1024)] * 63
                self.assertEqual(model.walk(records, patch), 63)
                records = [model.encode_node(feature_a, feature_b, 1023)] * 63
                self.assertEqual(model.walk(records, patch), 0)


class RegressorTest(unittest.TestCase):

    def test_coefficient_positions(self):
        words = [0] * 7 + [0x08000000]
        coefficients = model.decode_leaf(words)
        self.assertEqual(coefficients[3][8], -64)
        self.assertEqual(sum(abs(c) for row in coefficients for c in row), 64)
        self.assertEqual(model.decode_leaf([0x7F] + [0] * 7)[0][0], -1)
        self.assertEqual(model.decode_leaf([0x3F << 7] + [0] * 7)[0][1], 63)
        self.assertEqual(model.decode_leaf([0, 0x80000000, 0x1F] + [0] * 5)[1][0], 63)

    def test_spare_bits_are_ignored(self):
        words = [0] * 7 + [0xF8000000]
        self.assertEqual(model.decode_leaf(words)[3][8], -64)
        self.assertEqual(model.encode_leaf(model.decode_leaf(words), 0xF), words)

    def test_rounding_is_half_up(self):
        for total, shifted in ((31, 0), (32, 1), (95, 1), (96, 2), (-32, 0), (-33, -1),
                               (-96, -1), (-97, -2), (0, 0), (-1, 0)):
            self.assertEqual(model.round_shift(total), shifted, total)

    def test_saturation_boundaries(self):
        for total, shifted, detail in ((65439, 1022, 1022), (65440, 1023, 1023),
                                       (65503, 1023, 1023), (65504, 1024, 1023),
                                       (-65504, -1023, -1023), (-65505, -1024, -1024),
                                       (-65568, -1024, -1024), (-65569, -1025, -1024)):
            self.assertEqual(model.round_shift(total), shifted, total)
            self.assertEqual(model.saturate(model.round_shift(total)), detail, total)

    def test_detail_packing(self):
        packed = model.pack_detail([-1, 0, 1023, -1024])
        self.assertEqual(packed, 0x7FF | 0x3FF << 22 | 0x400 << 33)
        self.assertEqual(model.unpack_detail(packed), [-1, 0, 1023, -1024])

    def test_block_by_hand(self):
        coefficients = [[1] * 9, [0, 0, 0, 0, -3, 0, 0, 0, 0],
                        [0, 0, 0, 0, 0, 0, 0, 0, 63], [-64] * 9]
        tables = constant_tables(num_trees=2, leaf=37, coefficients=coefficients)
        patch = (10, 20, 30, 40, 50, 60, 70, 80, 90)
        self.assertEqual(model.block_sums(tables, patch), [900, -300, 11340, -57600])
        # 932 >> 6 = 14, -268 >> 6 = -5, 11372 >> 6 = 177, -57568 >> 6 = -900
        self.assertEqual(model.block_detail(tables, patch), [14, -5, 177, -900])
        self.assertEqual(model.block_detail(tables, (1023,) * 9), [288, -96, 1023, -1024])

    def test_trees_sum_before_products(self):
        tables = constant_tables(num_trees=4, leaf=0, coefficients=[[-64] * 9, [63] * 9, [0] * 9, [0] * 9])
        _, summed = model.summed_coefficients(tables, (0,) * 9)
        self.assertEqual(summed[0], [-256] * 9)
        self.assertEqual(summed[1], [252] * 9)


class ReplicationTest(unittest.TestCase):

    def patches(self, width, lines):
        stream, _ = raster(ramp_image(width, lines))
        result = model.simulate(pad(stream), constant_tables(), [(lines, 1)])
        return {(block.x, block.row): block.patch for block in result.blocks}

    def test_corners_and_edges(self):
        patches = self.patches(8, 3)
        self.assertEqual(patches[(0, 0)], (0, 0, 1, 0, 0, 1, 100, 100, 101))
        self.assertEqual(patches[(7, 0)], (6, 7, 7, 6, 7, 7, 106, 107, 107))
        self.assertEqual(patches[(3, 1)], (2, 3, 4, 102, 103, 104, 202, 203, 204))
        self.assertEqual(patches[(0, 2)], (100, 100, 101, 200, 200, 201, 200, 200, 201))
        self.assertEqual(patches[(7, 2)], (106, 107, 107, 206, 207, 207, 206, 207, 207))

    def test_single_line(self):
        patches = self.patches(9, 1)
        self.assertEqual(patches[(0, 0)], (0, 0, 1) * 3)
        self.assertEqual(patches[(4, 0)], (3, 4, 5) * 3)
        self.assertEqual(patches[(8, 0)], (7, 8, 8) * 3)


class SlotTest(unittest.TestCase):

    def test_slots_without_blanking(self):
        stream, eol_edges = raster(ramp_image(8, 3), start=300)
        result = model.simulate(pad(stream), constant_tables(), [(3, 1)])
        slots = {(block.x, block.row): (block.slot, block.kind) for block in result.blocks}
        self.assertEqual(len(result.blocks), 24)
        self.assertEqual(eol_edges, [307, 315, 323])
        for x in range(7):
            self.assertEqual(slots[(x, 0)], (309 + x, "real"))
            self.assertEqual(slots[(x, 1)], (317 + x, "real"))
        self.assertEqual(slots[(7, 0)], (316, "trailing"))
        self.assertEqual(slots[(7, 1)], (324, "trailing"))
        for x in range(8):
            self.assertEqual(slots[(x, 2)], (325 + x, "flush"))
        self.assertEqual([block.load_edge - block.slot for block in result.blocks], [16] * 24)
        self.assertEqual([block.sof for block in result.blocks], [True] + [False] * 23)
        self.assertEqual([(block.x, block.row) for block in result.blocks if block.eol],
                         [(7, 0), (7, 1), (7, 2)])

        # A trailing block leaves 17 edges after its line's vin_eol
        trailing = [block for block in result.blocks if block.kind == "trailing"]
        self.assertEqual([block.load_edge for block in trailing], [315 + 17, 323 + 17])

    def test_generated_slots_ignore_valid(self):
        stream, eol_edges = raster(ramp_image(10, 2), start=300, line_gap=4)
        stream = pad(stream)
        result = model.simulate(stream, constant_tables(), [(2, 1)])
        slots = {(block.x, block.row): block.slot for block in result.blocks}
        self.assertEqual(stream[eol_edges[1] + 1], IDLE)
        self.assertEqual(slots[(9, 0)], eol_edges[1] + 1)
        self.assertEqual([slots[(x, 1)] for x in range(10)], [eol_edges[1] + 2 + x for x in range(10)])

    def test_single_line_frame_flushes(self):
        stream, eol_edges = raster(ramp_image(11, 1), start=300)
        result = model.simulate(pad(stream), constant_tables(), [(1, 1)])
        self.assertEqual([block.slot for block in result.blocks],
                         [eol_edges[0] + 2 + x for x in range(11)])
        self.assertEqual([block.kind for block in result.blocks], ["flush"] * 11)
        self.assertTrue(result.blocks[0].sof and result.blocks[-1].eol)

    def test_every_position_once_with_random_gaps(self):
        rng = random.Random(7)
        for _ in range(20):
            width = rng.randint(8, 40)
            lines = rng.randint(1, 6)
            stream = [IDLE] * 300
            for y in range(lines):
                for x in range(width):
                    while (x or y) and rng.random() < 0.4:
                        stream.append(IDLE)
                    stream.append((1, int(x == 0 and y == 0), int(x == width - 1), rng.randrange(1024)))
            result = model.simulate(pad(stream), constant_tables(), [(lines, 1)])
            positions = sorted((block.row, block.x) for block in result.blocks)
            self.assertEqual(positions, [(row, x) for row in range(lines) for x in range(width)])
            self.assertEqual(result.errors, [])


class MalformedTest(unittest.TestCase):

    def run_stream(self, stream, settings, tables=None):
        return model.simulate(pad(stream, 6200), tables or constant_tables(), settings)

    def test_short_first_lines(self):
        for length in range(1, 8):
            stream = lines_of([length] * 3, start=300)
            result = self.run_stream(stream, [(3, 1)])
            self.assertEqual(result.errors, [(300 + length - 1, model.ERR_LENGTH)], length)
            self.assertEqual(result.blocks, [])
        result = self.run_stream(lines_of([8] * 3, start=300), [(3, 1)])
        self.assertEqual(result.errors, [])
        self.assertEqual(len(result.blocks), 24)

    def test_widest_line(self):
        result = self.run_stream(lines_of([6144], start=300), [(1, 1)])
        self.assertEqual(result.errors, [])
        self.assertEqual(len(result.blocks), 6144)
        result = self.run_stream(lines_of([6145], start=300), [(1, 1)])
        self.assertEqual(result.errors, [(300 + 6144, model.ERR_LENGTH)])
        self.assertEqual(result.blocks, [])

    def test_missing_first_eol(self):
        stream = lines_of([7680], start=300)
        result = self.run_stream(stream, [(3, 1)])
        self.assertEqual(result.errors, [(300 + 6144, model.ERR_LENGTH)])

    def test_short_later_line(self):
        stream = lines_of([12, 9, 12], start=300)
        result = self.run_stream(stream, [(3, 1)])
        self.assertEqual(result.errors, [(300 + 12 + 8, model.ERR_WIDTH)])
        self.assertEqual([(block.x, block.row) for block in result.blocks], [(x, 0) for x in range(7)])

    def test_line_shorter_than_eight_later(self):
        stream = lines_of([12, 12, 5], start=300)
        result = self.run_stream(stream, [(3, 1)])
        self.assertEqual(result.errors, [(300 + 24 + 4, model.ERR_LENGTH | model.ERR_WIDTH)])
        self.assertEqual(len(result.blocks), 12 + 3)
        self.assertNotIn("flush", [block.kind for block in result.blocks])

    def test_long_later_line(self):
        stream = lines_of([12, 14, 12], start=300)
        result = self.run_stream(stream, [(3, 1)])
        self.assertEqual(result.errors, [(300 + 12 + 12, model.ERR_WIDTH)])
        self.assertEqual([(block.x, block.row) for block in result.blocks], [(x, 0) for x in range(11)])

    def test_long_later_line_at_widest(self):
        stream = lines_of([6144, 6145], start=300)
        result = self.run_stream(stream, [(2, 1)], constant_tables())
        self.assertEqual(result.errors, [(300 + 2 * 6144, model.ERR_LENGTH | model.ERR_WIDTH)])

    def test_sof_inside_frame(self):
        stream = lines_of([12, 5], start=300)
        stream[-1] = (1, 0, 0, 500)
        stream = lines_of([12, 12, 12], start=len(stream), stream=stream)
        stream = lines_of([12, 12, 12], start=len(stream) + 50, stream=stream)
        result = self.run_stream(stream, [(3, 1)] * 3)
        self.assertEqual(result.errors, [(300 + 17, model.ERR_FRAME)])
        self.assertEqual([frame.started for frame in result.frames], [True, False, True])
        self.assertEqual([frame.errors for frame in result.frames], [0, model.ERR_FRAME, 0])
        self.assertEqual(len([block for block in result.blocks if block.frame == 0]), 4)
        self.assertEqual(len([block for block in result.blocks if block.frame == 2]), 36)

    def test_flush_window_edges(self):
        for offset, errors in ((1, 1), (12 + 8, 1), (12 + 9, 0)):
            stream, eol_edges = raster(ramp_image(12, 3), start=300)
            stream.extend([IDLE] * (offset - 1))
            stream.append((1, 0, 1, 7))
            result = self.run_stream(stream, [(3, 1)])
            self.assertEqual(len(result.errors), errors, offset)
            if errors:
                self.assertEqual(result.errors, [(eol_edges[-1] + offset, model.ERR_FRAME)])
            self.assertEqual(len(result.blocks), 36)

    def test_sof_inside_flush_window(self):
        stream, eol_edges = raster(ramp_image(12, 3), start=300)
        stream, _ = raster(ramp_image(12, 3), start=eol_edges[-1] + 5, stream=stream)
        stream, _ = raster(ramp_image(12, 3), start=len(stream) + 100, stream=stream)
        result = self.run_stream(stream, [(3, 1)] * 3)
        window = range(eol_edges[-1] + 5, eol_edges[-1] + 12 + 9)
        self.assertEqual(result.errors, [(edge, model.ERR_FRAME) for edge in window])
        self.assertEqual([frame.started for frame in result.frames], [True, False, True])
        self.assertEqual([block.frame for block in result.blocks], [0] * 36 + [2] * 36)

    def test_samples_outside_frames_are_ignored(self):
        stream = [IDLE] * 100 + [(1, 0, 1, 3), (1, 0, 0, 4)]
        stream, eol_edges = raster(ramp_image(8, 2), start=300, stream=stream)
        stream.extend([IDLE] * 16 + [(1, 0, 0, 1)] * 30 + [(1, 0, 1, 2)])
        result = self.run_stream(stream, [(2, 1)])
        self.assertEqual(result.errors, [])
        self.assertEqual(len(result.blocks), 16)

    def test_trailing_slot_survives_a_fault_on_its_edge(self):
        stream = lines_of([12, 12, 1], start=300)
        result = self.run_stream(stream, [(3, 1)])
        self.assertEqual(result.errors, [(324, model.ERR_LENGTH | model.ERR_WIDTH)])
        self.assertEqual((result.blocks[-1].slot, result.blocks[-1].kind), (324, "trailing"))
        self.assertEqual(len(result.blocks), 12)

    def test_abandoned_frame_restarts_at_once(self):
        stream = lines_of([12, 12, 13], start=300)
        stream = lines_of([8, 8], start=len(stream), stream=stream)
        result = self.run_stream(stream, [(3, 1), (2, 1)])
        self.assertEqual([error for _, error in result.errors], [model.ERR_WIDTH])
        self.assertEqual(len([block for block in result.blocks if block.frame == 1]), 16)


class ProcessedTest(unittest.TestCase):

    coefficients = [[1] * 9, [2] * 9, [3] * 9, [4] * 9]

    def test_disabled_frame_gives_zero_detail(self):
        stream, _ = raster(ramp_image(8, 2), start=300)
        result = model.simulate(pad(stream), constant_tables(1, 9, self.coefficients), [(2, 0)])
        self.assertEqual(len(result.blocks), 16)
        self.assertTrue(all(block.detail == [0] * 4 and not block.processed for block in result.blocks))
        self.assertTrue(result.blocks[0].sof)
        self.assertEqual(sum(block.eol for block in result.blocks), 2)

    def test_stop_ends_the_frame(self):
        stream, _ = raster(ramp_image(8, 3), start=300)
        tables = constant_tables(1, 9, self.coefficients)
        result = model.simulate(pad(stream), tables, [(3, 1)], stops=[318])
        self.assertEqual([block.processed for block in result.blocks],
                         [block.slot <= 318 for block in result.blocks])
        self.assertTrue(any(block.processed for block in result.blocks))
        self.assertTrue(all(block.detail == [0] * 4 for block in result.blocks if block.slot > 318))
        self.assertTrue(all(block.detail != [0] * 4 for block in result.blocks if block.slot <= 318))

    def test_each_patch_keeps_its_frame_setting(self):
        stream, eol_edges = raster(ramp_image(8, 2), start=300)
        stream, _ = raster(ramp_image(8, 2), start=eol_edges[-1] + 17, stream=stream)
        tables = constant_tables(1, 9, self.coefficients)
        result = model.simulate(pad(stream), tables, [(2, 1), (2, 0)])
        second_sof = eol_edges[-1] + 17
        late = [block for block in result.blocks if block.frame == 0 and block.load_edge > second_sof]
        self.assertEqual(len(late), 8)
        self.assertTrue(all(block.processed for block in late))
        self.assertFalse(any(block.processed for block in result.blocks if block.frame == 1))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


class CaseFilesTest(unittest.TestCase):

    widths = {"info.hex": 8, "nodes.hex": 8, "leaves.hex": 8, "stream.hex": 4,
              "expected.hex": 20, "frames.hex": 16}

    def folders(self):
        folders = [CASES_ROOT / case / f"n{num_trees}"
                   for case in make_cases.CASES for num_trees in make_cases.TREE_COUNTS]
        for folder in folders:
            self.assertTrue(folder.is_dir(), f"{folder} is missing")
        return folders

    def test_files_replay_through_the_model(self):
        for folder in self.folders():
            print(f"\n  replaying {folder.relative_to(CASES_ROOT)}", end="", flush=True)
            num_trees = int(folder.name[1:])
            for name, digits in self.widths.items():
                for line in (folder / name).read_text().splitlines():
                    self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$", f"{folder}/{name}")
            info = read_hex(folder / "info.hex")
            stream_words = read_hex(folder / "stream.hex")
            expected = read_hex(folder / "expected.hex")
            frames = read_hex(folder / "frames.hex")
            self.assertEqual(info[:3], [len(stream_words), len(expected), len(frames)])
            self.assertEqual(info[5:], [0, 0, 0])
            tables = model.Tables.from_lines(read_hex(folder / "nodes.hex"),
                                             read_hex(folder / "leaves.hex"), num_trees)
            self.assertEqual(len(tables.leaf_lines()), 512 * num_trees)
            stream = [(word >> 12 & 1, word >> 11 & 1, word >> 10 & 1, word & 0x3FF)
                      for word in stream_words]
            settings = [(frame >> 6 & 0x1FFF, frame >> 5 & 1) for frame in frames]
            result = model.simulate(stream, tables, settings)
            self.assertEqual(result.status, info[3])
            self.assertEqual([block.load_edge << 48 | block.sof << 45 | block.eol << 44 | block.packed
                              for block in result.blocks], expected)
            self.assertEqual([frame.sof_edge for frame in result.frames], [frame >> 32 for frame in frames])
            self.assertEqual([frame.errors >> 8 for frame in result.frames], [frame & 7 for frame in frames])
            self.assertTrue(all(stream[edge] == (0, 0, 0, 0) for edge in range(300)))
            self.assertLess(max(block.load_edge for block in result.blocks), len(stream))

    def test_committed_cases_match_generation(self):
        self.folders()
        with tempfile.TemporaryDirectory() as scratch:
            make_cases.generate(scratch)
            self.assertEqual(differences(CASES_ROOT, pathlib.Path(scratch)), [])

    def test_comparison_sees_a_changed_line(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = pathlib.Path(scratch) / "cases"
            shutil.copytree(CASES_ROOT / "extremes", copy / "extremes")
            shutil.copytree(CASES_ROOT / "extremes", copy / "workload")
            reference = pathlib.Path(scratch) / "reference"
            shutil.copytree(copy, reference)
            path = copy / "extremes" / "n3" / "expected.hex"
            lines = path.read_text().splitlines()
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")
            self.assertEqual(differences(reference, copy, ("extremes",)), ["extremes/n3/expected.hex"])


def differences(reference, generated, cases=make_cases.CASES):
    """List the case files that differ between two case folders, or exist in only one."""
    found = []
    for case in cases:
        names = {path.relative_to(reference) for path in (reference / case).rglob("*") if path.is_file()}
        names |= {path.relative_to(generated) for path in (generated / case).rglob("*") if path.is_file()}
        for name in sorted(names):
            left = reference / name
            right = generated / name
            if not (left.is_file() and right.is_file() and filecmp.cmp(left, right, shallow=False)):
                found.append(str(name))
    return found


if __name__ == "__main__":
    unittest.main()
