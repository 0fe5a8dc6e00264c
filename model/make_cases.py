#!/usr/bin/env python3
# Test vector generator

import argparse
import pathlib
import random
import sys

import aurichalcite_sr_model as model

TREE_COUNTS = (2, 3, 4)
CASES = ("workload", "geometry", "malformed", "extremes")
SEEDS = {"workload": 1100, "geometry": 2100, "malformed": 3100, "extremes": 4100}

LEAD_IN = 300
SETTING_GAP = 300
DISABLE_GAP = 300
MALFORMED_GAP = 400
TAIL = 32

IDLE = (0, 0, 0, 0)


class StreamBuilder:
    """Collects input cycles and the register settings of every vin_sof."""

    def __init__(self):
        self.cycles = [IDLE] * LEAD_IN
        self.settings = []
        self.lines = 2160
        self.enable = 1
        self.previous = None
        self.last_width = 0

    @property
    def edge(self):
        return len(self.cycles)

    def idle(self, count):
        self.cycles.extend([IDLE] * count)

    def idle_until(self, edge):
        if edge > self.edge:
            self.idle(edge - self.edge)

    def sample(self, luma, sof=False, eol=False):
        if sof:
            self.settings.append((self.lines, self.enable))
        self.cycles.append((1, int(sof), int(eol), luma))
        return self.edge - 1

    def begin(self, lines, enable):
        """Pad the blanking that the next clean frame needs, then set its registers."""
        if self.previous is not None:
            last_edge, width, sof_edge, old_lines, old_enable = self.previous
            earliest = last_edge + width + model.FLUSH_MARGIN + 1
            if (lines, enable) != (old_lines, old_enable):
                earliest = max(earliest, sof_edge + SETTING_GAP)
            if old_enable and not enable:
                earliest = max(earliest, last_edge + width + model.FLUSH_MARGIN + 1 + DISABLE_GAP)
            self.idle_until(earliest)
        self.lines = lines
        self.enable = enable

    def raster(self, image, line_gap=0, invalid=0.0, gap_length=1, rng=None):
        """Send a well-formed frame and return the edge of its last sample."""
        sof_edge = self.edge
        width = len(image[0])
        for y, row in enumerate(image):
            if y > 0:
                self.idle(line_gap)
            for x, luma in enumerate(row):
                if invalid and (x or y):
                    while rng.random() < invalid:
                        self.idle(rng.randint(1, gap_length))
                self.sample(luma, sof=(x == 0 and y == 0), eol=(x == width - 1))
        last_edge = self.edge - 1
        self.previous = (last_edge, width, sof_edge, self.lines, self.enable)
        self.last_width = width
        return last_edge

    def finish(self, tables):
        """Simulate the stream, then trim it to TAIL idle cycles after the last block."""
        self.idle(self.last_width + model.LATENCY + TAIL + 8)
        result = model.simulate(self.cycles, tables, self.settings)
        last_valid = max(edge for edge, cycle in enumerate(self.cycles) if cycle[0])
        last_load = max([block.load_edge for block in result.blocks] + [last_valid])
        length = last_load + TAIL + 1
        assert length <= len(self.cycles)
        del self.cycles[length:]
        return result


# Images

def smooth_image(rng, width, lines, edges=2):
    """Return an image of bilinear ramps between random knots, with steps and noise."""
    step = max(4, min(16, width // 4))
    knots_x = (width + step - 1) // step + 1
    knots_y = (lines + step - 1) // step + 1
    knots = [[rng.randint(120, 900) for _ in range(knots_x)] for _ in range(knots_y)]
    steps = []
    for _ in range(edges):
        steps.append((rng.randint(-4, 4), rng.randint(-4, 4), rng.randint(-200, 200),
                      rng.choice((-1, 1)) * rng.randint(120, 260)))
    image = []
    for y in range(lines):
        ky, fy = divmod(y, step)
        row = []
        for x in range(width):
            kx, fx = divmod(x, step)
            top = knots[ky][kx] * (step - fx) + knots[ky][kx + 1] * fx
            bottom = knots[ky + 1][kx] * (step - fx) + knots[ky + 1][kx + 1] * fx
            value = (top * (step - fy) + bottom * fy) // (step * step)
            for slope_x, slope_y, offset, height in steps:
                if slope_x * (x - width // 2) * 8 + slope_y * (y - lines // 2) * 8 > offset:
                    value += height
            value += rng.randint(-3, 3)
            row.append(min(1023, max(0, value)))
        image.append(row)
    return image


def random_image(rng, width, lines):
    return [[rng.randrange(1024) for _ in range(width)] for _ in range(lines)]


# Tables

def random_coefficients(rng, strong):
    limit = 64 if strong else 10
    return [[rng.randint(-limit, min(limit, 63)) for _ in range(model.SAMPLES)]
            for _ in range(model.OUTPUTS)]


def fit_tree(rng, patches):
    """Return node records whose thresholds split the given patches near their median."""
    records = [0] * model.NODES_PER_TREE
    groups = {0: patches}
    for node in range(model.NODES_PER_TREE):
        group = groups.pop(node)
        if rng.random() < 0.85:
            feature_a, feature_b = rng.sample(range(model.SAMPLES), 2)
        elif rng.random() < 0.5:
            feature_a, feature_b = rng.randrange(model.SAMPLES), rng.randint(9, 15)
        else:
            feature_a, feature_b = rng.randint(9, 15), rng.randrange(model.SAMPLES)
        values = sorted(model.feature_value(patch, feature_a) - model.feature_value(patch, feature_b)
                        for patch in group)
        if values:
            threshold = values[int(len(values) * rng.uniform(0.35, 0.65))]
        else:
            threshold = rng.randint(-32, 32)
        threshold = max(model.DETAIL_MIN, min(model.DETAIL_MAX, threshold))
        records[node] = model.encode_node(feature_a, feature_b, threshold)
        if node < model.NODES_PER_TREE // 2:
            left = []
            right = []
            for patch in group:
                value = model.feature_value(patch, feature_a) - model.feature_value(patch, feature_b)
                (right if value > threshold else left).append(patch)
            groups[2 * node + 1] = left
            groups[2 * node + 2] = right
    return records


def fit_tables(rng, num_trees, patches):
    nodes = [fit_tree(rng, patches) for _ in range(num_trees)]
    leaves = []
    for _ in range(num_trees):
        tree = []
        for _ in range(model.LEAVES_PER_TREE):
            coefficients = random_coefficients(rng, rng.random() < 0.1)
            tree.append(model.encode_leaf(coefficients, rng.randrange(16)))
        leaves.append(tree)
    return model.Tables(nodes, leaves)


def leaf_spread(tables, patches):
    return [len({model.walk(records, patch) for patch in patches}) for records in tables.nodes]


# Cases

def build_workload(rng, num_trees):
    images = [smooth_image(rng, 64, 40, edges=3) for _ in range(2)]
    patches = [patch for image in images for patch in model.image_patches(image)]
    tables = fit_tables(rng, num_trees, patches)
    spread = leaf_spread(tables, patches)
    print(f"  leaves reached per tree: {spread}")
    assert min(spread) >= 40

    builder = StreamBuilder()
    for image in images:
        builder.begin(40, 1)
        builder.raster(image)
    return builder, tables, None


GEOMETRY = (
    # width, lines, enable, line gap, invalid fraction, longest gap
    (8, 5, 1, 0, 0.0, 1),
    (8, 5, 1, 0, 0.0, 1),
    (9, 4, 1, 2, 0.0, 1),
    (9, 4, 1, 2, 0.0, 1),
    (10, 3, 1, 1, 0.0, 1),
    (13, 7, 1, 0, 0.3, 1),
    (13, 7, 1, 0, 0.3, 1),
    (6144, 2, 1, 0, 0.0, 1),
    (11, 1, 1, 0, 0.0, 1),
    (11, 1, 1, 0, 0.0, 1),
    (100, 3, 0, 3, 0.15, 6),
    (100, 3, 1, 3, 0.15, 6),
    (8, 5, 1, 0, 0.0, 1),
)


def build_geometry(rng, num_trees):
    images = [smooth_image(rng, width, lines) for width, lines, *_ in GEOMETRY]
    patches = [patch for image in images[:7] + images[8:] for patch in model.image_patches(image)]
    tables = fit_tables(rng, num_trees, patches)
    print(f"  leaves reached per tree: {leaf_spread(tables, patches)}")

    builder = StreamBuilder()
    for image, (width, lines, enable, line_gap, invalid, gap_length) in zip(images, GEOMETRY):
        builder.begin(lines, enable)
        builder.raster(image, line_gap, invalid, gap_length, rng)
    return builder, tables, [0] * len(GEOMETRY)


def send_lines(builder, rng, lengths, sof=True, last_eol=True):
    """Send lines of the given lengths back to back, each ending with vin_eol."""
    for y, length in enumerate(lengths):
        for x in range(length):
            eol = x == length - 1 and (last_eol or y < len(lengths) - 1)
            builder.sample(rng.randrange(1024), sof=(sof and x == 0 and y == 0), eol=eol)


def build_malformed(rng, num_trees):
    length_bit = model.ERR_LENGTH >> 8
    width_bit = model.ERR_WIDTH >> 8
    frame_bit = model.ERR_FRAME >> 8
    width = 12
    lines = 3
    builder = StreamBuilder()
    builder.lines = lines
    builder.enable = 1
    expected = []

    def clean():
        builder.idle(MALFORMED_GAP)
        last_edge = builder.raster(random_image(rng, width, lines))
        expected.append(0)
        return last_edge

    clean()

    # First line of 1 to 7 samples
    for length in range(1, 8):
        builder.idle(MALFORMED_GAP)
        send_lines(builder, rng, [length] * lines)
        expected.append(length_bit)
        clean()

    # Short later line, then one shorter than 8 samples
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [width, width - 3, width])
    expected.append(width_bit)
    clean()
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [width, width, 5])
    expected.append(length_bit | width_bit)
    clean()

    # Long later line
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [width, width + 2, width])
    expected.append(width_bit)
    clean()

    # First line of 6145 samples
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [model.MAX_WIDTH + 1])
    expected.append(length_bit)
    clean()

    # 3840-wide frame without its first vin_eol
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [2 * 3840])
    expected.append(length_bit)
    clean()

    # vin_sof in the middle of line 1
    builder.idle(MALFORMED_GAP)
    send_lines(builder, rng, [width, 5], last_eol=False)
    send_lines(builder, rng, [width] * lines)
    expected.append(0)
    expected.append(frame_bit)
    clean()

    # Valid sample during the flush line, then on the last edge of the window
    for offset in (4, width + model.FLUSH_MARGIN):
        last_edge = clean()
        builder.idle_until(last_edge + offset)
        builder.sample(rng.randrange(1024))
        expected[-1] = frame_bit
    clean()

    # vin_sof during the flush line, so the frame it starts is ignored
    last_edge = clean()
    builder.idle_until(last_edge + 5)
    send_lines(builder, rng, [width] * lines)
    expected.append(frame_bit)
    clean()

    # Samples outside a frame, from the first edge after the window on
    last_edge = clean()
    builder.idle_until(last_edge + width + model.FLUSH_MARGIN + 1)
    for _ in range(20):
        builder.sample(rng.randrange(1024), eol=rng.random() < 0.3)
        builder.idle(rng.randint(0, 20))
    clean()

    builder.last_width = width
    images = [random_image(rng, width, lines) for _ in range(4)]
    patches = [patch for image in images for patch in model.image_patches(image)]
    tables = fit_tables(rng, num_trees, patches)
    return builder, tables, expected


# Extremes: tree 0 sorts each patch by its centre sample, the other trees
# follow one fixed path whatever the patch, and flat 3x3 tiles probe the
# rounding and saturation boundaries.
PROBES = {
    # centre value band: (output 2 coefficient sum, output 3 coefficient sum)
    1008: (64, -65),
    992: (66, -1),
    32: (1, -1),
    16: (1, 0),
}
PROBE_VALUES = (1023, 1008, 1009, 993, 992, 33, 32, 31, 0, 1023, 0)


def band_tree():
    """Return records that split the centre sample into 64 bands of 16 values."""
    records = [0] * model.NODES_PER_TREE
    ranges = {0: (0, 1024)}
    for node in range(model.NODES_PER_TREE):
        low, high = ranges.pop(node)
        boundary = (low + high) // 2
        code = 9 + node % 7

        # Alternate the sample between the two operands, which swaps the branches
        if (node // 7) % 2 == 0:
            records[node] = model.encode_node(4, code, boundary - 1)
            left, right = (low, boundary), (boundary, high)
        else:
            records[node] = model.encode_node(code, 4, -boundary)
            left, right = (boundary, high), (low, boundary)
        if node < model.NODES_PER_TREE // 2:
            ranges[2 * node + 1] = left
            ranges[2 * node + 2] = right
    return records


def fixed_tree(rng, path):
    """Return records whose walk takes the given branch bits for every patch."""
    records = [model.encode_node(rng.randint(0, 15), rng.randint(0, 15), rng.randint(-1024, 1023))
               for _ in range(model.NODES_PER_TREE)]
    offset = rng.randrange(3)
    kinds = [1 + offset, 1 + (offset + 1) % 3, 0, 1 + (offset + 2) % 3, rng.randrange(4), rng.randrange(4)]
    node = 0
    for right, kind in zip(path, kinds):
        sample_a = rng.randrange(model.SAMPLES)
        sample_b = rng.randrange(model.SAMPLES)
        constant_a = rng.randint(9, 15)
        constant_b = rng.randint(9, 15)
        threshold = -1024 if right else 1023
        if kind == 0:
            records[node] = model.encode_node(constant_a, constant_b, -1 if right else 0)
        elif kind == 1:
            records[node] = model.encode_node(sample_a, sample_b, threshold)
        elif kind == 2:
            records[node] = model.encode_node(sample_a, constant_b, threshold)
        else:
            records[node] = model.encode_node(constant_a, sample_b, threshold)
        node = 2 * node + 1 + right
    return records


def spread_sum(total):
    """Split a coefficient sum over the nine samples."""
    base, extra = divmod(total, model.SAMPLES)
    return [base + (1 if i < extra else 0) for i in range(model.SAMPLES)]


def build_extremes(rng, num_trees):
    nodes = [band_tree()]
    fixed_leaves = []
    for _ in range(num_trees - 1):
        path = [rng.randrange(2) for _ in range(model.DEPTH)]
        path[0] = 1
        path[1] = 0
        nodes.append(fixed_tree(rng, path))
        fixed_leaves.append(int("".join(map(str, path)), 2))

    # Leaves of the band tree
    band_leaves = []
    probe_leaves = {}
    for band in range(model.LEAVES_PER_TREE):
        flat = (band * 16,) * model.SAMPLES
        probe_leaves[model.walk(nodes[0], flat)] = band * 16
    for leaf in range(model.LEAVES_PER_TREE):
        low = probe_leaves[leaf]
        coefficients = [
            [rng.choice((63, 63, 63, -64, rng.randint(-64, 63))) for _ in range(model.SAMPLES)],
            [rng.choice((-64, -64, -64, 63, rng.randint(-64, 63))) for _ in range(model.SAMPLES)],
            [rng.randint(-64, 63) for _ in range(model.SAMPLES)],
            [rng.randint(-64, 63) for _ in range(model.SAMPLES)],
        ]
        if low in PROBES:
            coefficients[2] = spread_sum(PROBES[low][0])
            coefficients[3] = spread_sum(PROBES[low][1])
        band_leaves.append(model.encode_leaf(coefficients, rng.randrange(16)))
    leaves = [band_leaves]

    # Leaves of the fixed trees
    for leaf_index in fixed_leaves:
        tree = []
        for leaf in range(model.LEAVES_PER_TREE):
            if leaf == leaf_index:
                coefficients = [[63] * 9, [-64] * 9, [0] * 9, [0] * 9]
            else:
                coefficients = random_coefficients(rng, True)
            tree.append(model.encode_leaf(coefficients, rng.randrange(16)))
        leaves.append(tree)
    tables = model.Tables(nodes, leaves)

    # Tiles of 3x3: probes first, then noise with many extreme samples
    width = 36
    lines = 12
    image = [[0] * width for _ in range(lines)]
    tiles = [(tile_x, tile_y) for tile_y in range(lines // 3) for tile_x in range(width // 3)]
    for index, (tile_x, tile_y) in enumerate(tiles):
        for y in range(3):
            for x in range(3):
                if index < len(PROBE_VALUES):
                    value = PROBE_VALUES[index]
                else:
                    value = rng.choice((0, 1023, rng.randrange(1024), rng.randrange(1024)))
                image[3 * tile_y + y][3 * tile_x + x] = value
    second = [[rng.choice((0, 1023, 1, 1022, rng.randrange(1024))) for _ in range(width)]
              for _ in range(lines)]

    builder = StreamBuilder()
    for frame in (image, second):
        builder.begin(lines, 1)
        builder.raster(frame)
    return builder, tables, None


def check_extremes(tables, result):
    """Fail unless the processed blocks reach every boundary that the case is for."""
    num_trees = tables.num_trees
    found = set()
    for block in result.blocks:
        if not block.processed:
            continue
        leaves, summed = model.summed_coefficients(tables, block.patch)
        for k in range(model.OUTPUTS):
            total = sum(summed[k][i] * block.patch[i] for i in range(model.SAMPLES))
            shifted = model.round_shift(total)
            rounded = total + 32
            if shifted > model.DETAIL_MAX:
                found.add("saturate high")
            if shifted < model.DETAIL_MIN:
                found.add("saturate low")
            if shifted in (1023, 1024, -1024, -1025):
                found.add(f"shifted {shifted}")
            if rounded % 64 == 0:
                found.add("multiple " + ("positive" if rounded > 0 else "negative" if rounded < 0 else "zero"))
            if rounded % 64 == 63:
                found.add("one below " + ("positive" if rounded > 0 else "negative"))
            if 63 * num_trees in summed[k]:
                found.add("coefficient max")
            if -64 * num_trees in summed[k]:
                found.add("coefficient min")
        for value in (0, 1023):
            if value in block.patch:
                found.add(f"sample {value}")
        for records in tables.nodes:
            visited, _ = model.walk_nodes(records, block.patch)
            for node in visited:
                feature_a, feature_b, threshold = model.decode_node(records[node])
                if threshold in (-1024, 1023):
                    found.add(f"threshold {threshold}")
                if feature_a >= 9:
                    found.add(f"code a {feature_a}")
                if feature_b >= 9:
                    found.add(f"code b {feature_b}")
    wanted = {"saturate high", "saturate low", "multiple positive", "multiple negative",
              "multiple zero", "one below positive", "one below negative", "coefficient max",
              "coefficient min", "sample 0", "sample 1023", "threshold -1024", "threshold 1023"}
    wanted |= {f"shifted {value}" for value in (1023, 1024, -1024, -1025)}
    wanted |= {f"code {side} {code}" for side in "ab" for code in range(9, 16)}
    missing = sorted(wanted - found)
    assert not missing, f"extremes case misses {missing}"
    print(f"  extremes reached: {len(wanted)} of {len(wanted)} boundaries")


BUILDERS = {
    "workload": build_workload,
    "geometry": build_geometry,
    "malformed": build_malformed,
    "extremes": build_extremes,
}


# Files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(root, case, num_trees):
    seed = SEEDS[case] + num_trees
    rng = random.Random(seed)
    builder, tables, expected_errors = BUILDERS[case](rng, num_trees)
    result = builder.finish(tables)
    if case == "extremes":
        check_extremes(tables, result)
    errors = [frame.errors >> 8 for frame in result.frames]
    if expected_errors is not None:
        assert errors == expected_errors, f"{case}: frame errors {errors}, planned {expected_errors}"
    assert len(result.frames) == len(builder.settings)

    folder = pathlib.Path(root) / case / f"n{num_trees}"
    folder.mkdir(parents=True, exist_ok=True)
    stream = [valid << 12 | sof << 11 | eol << 10 | luma for valid, sof, eol, luma in builder.cycles]
    expected = [block.load_edge << 48 | block.sof << 45 | block.eol << 44 | block.packed
                for block in result.blocks]
    frames = [frame.sof_edge << 32 | frame.lines << 6 | frame.enable << 5 | frame.errors >> 8
              for frame in result.frames]
    info = [len(stream), len(expected), len(frames), result.status, seed, 0, 0, 0]
    write_lines(folder / "info.hex", info, 8)
    write_lines(folder / "nodes.hex", tables.node_lines(), 8)
    write_lines(folder / "leaves.hex", tables.leaf_lines(), 8)
    write_lines(folder / "stream.hex", stream, 4)
    write_lines(folder / "expected.hex", expected, 20)
    write_lines(folder / "frames.hex", frames, 16)

    processed = sum(block.processed for block in result.blocks)
    print(f"  {case}/n{num_trees}: {len(stream)} cycles, {len(expected)} blocks "
          f"({processed} processed), {len(frames)} frames, status 0x{result.status:03x}")


def generate(root, cases=CASES, tree_counts=TREE_COUNTS):
    for case in cases:
        for num_trees in tree_counts:
            print(f"{case} with {num_trees} trees")
            write_case(root, case, num_trees)


def main():
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description="Write the test vectors of every case.")
    parser.add_argument("--output", default=str(default), help="folder that receives the cases")
    parser.add_argument("--case", action="append", choices=CASES, help="write only this case")
    arguments = parser.parse_args()
    generate(arguments.output, arguments.case or CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
