# Aurichalcite-SR reference model

from dataclasses import dataclass, field

LATENCY = 16
MIN_WIDTH = 8
MAX_WIDTH = 6144
FLUSH_MARGIN = 8
DEPTH = 6
NODES_PER_TREE = 63
LEAVES_PER_TREE = 64
WORDS_PER_LEAF = 8
SAMPLES = 9
OUTPUTS = 4

ERR_LENGTH = 1 << 8
ERR_WIDTH = 1 << 9
ERR_FRAME = 1 << 10

DETAIL_MIN = -1024
DETAIL_MAX = 1023


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Node records

def encode_node(feature_a, feature_b, threshold):
    assert 0 <= feature_a < 16 and 0 <= feature_b < 16
    assert DETAIL_MIN <= threshold <= DETAIL_MAX
    return feature_a | feature_b << 4 | (threshold & 0x7FF) << 8


def decode_node(record):
    return record & 0xF, (record >> 4) & 0xF, to_signed(record >> 8, 11)


def feature_value(patch, code):
    if code < SAMPLES:
        return patch[code]
    return 0


class _DecodedRecords:
    def __init__(self, records):
        self.records = records

    def __getitem__(self, node):
        return decode_node(self.records[node])


def walk_nodes(records, patch):
    """Return the nodes visited by one tree and the leaf index it reaches."""
    return walk_fields(_DecodedRecords(records), patch)


def walk_fields(fields, patch):
    node = 0
    leaf = 0
    visited = []
    for _ in range(DEPTH):
        visited.append(node)
        feature_a, feature_b, threshold = fields[node]
        right = int(feature_value(patch, feature_a) - feature_value(patch, feature_b) > threshold)
        leaf = leaf << 1 | right
        node = 2 * node + 1 + right
    return visited, leaf


def walk(records, patch):
    return walk_nodes(records, patch)[1]


# Leaf words

def join_words(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return value


def split_words(value):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(WORDS_PER_LEAF)]


def encode_leaf(coefficients, spare=0):
    value = 0
    for k in range(OUTPUTS):
        for i in range(SAMPLES):
            coefficient = coefficients[k][i]
            assert -64 <= coefficient <= 63
            value |= (coefficient & 0x7F) << (7 * (SAMPLES * k + i))
    value |= (spare & 0xF) << 252
    return split_words(value)


def decode_leaf(words):
    value = join_words(words)
    return tuple(
        tuple(to_signed(value >> (7 * (SAMPLES * k + i)), 7) for i in range(SAMPLES))
        for k in range(OUTPUTS)
    )


class Tables:
    """Node records and leaf words of every tree, as written over APB."""

    def __init__(self, nodes, leaves):
        assert len(nodes) == len(leaves)
        assert all(len(tree) == NODES_PER_TREE for tree in nodes)
        assert all(len(tree) == LEAVES_PER_TREE for tree in leaves)
        assert all(len(words) == WORDS_PER_LEAF for tree in leaves for words in tree)
        self.nodes = [list(tree) for tree in nodes]
        self.leaves = [[list(words) for words in tree] for tree in leaves]
        self.fields = [[decode_node(record) for record in tree] for tree in self.nodes]
        self.coefficients = [[decode_leaf(words) for words in tree] for tree in self.leaves]

    @property
    def num_trees(self):
        return len(self.nodes)

    def node_lines(self):
        return [record for tree in self.nodes for record in tree]

    def leaf_lines(self):
        return [word for tree in self.leaves for words in tree for word in words]

    @classmethod
    def from_lines(cls, node_lines, leaf_lines, num_trees):
        nodes = [node_lines[NODES_PER_TREE * t:NODES_PER_TREE * (t + 1)] for t in range(num_trees)]
        leaves = []
        for t in range(num_trees):
            tree = []
            for leaf in range(LEAVES_PER_TREE):
                start = (LEAVES_PER_TREE * t + leaf) * WORDS_PER_LEAF
                tree.append(leaf_lines[start:start + WORDS_PER_LEAF])
            leaves.append(tree)
        return cls(nodes, leaves)


# Regressor

def summed_coefficients(tables, patch):
    """Return the leaf of each tree and the coefficients C[k][i] summed over the trees."""
    leaves = [walk_fields(fields, patch)[1] for fields in tables.fields]
    summed = [[0] * SAMPLES for _ in range(OUTPUTS)]
    for tree, leaf in zip(tables.coefficients, leaves):
        for k in range(OUTPUTS):
            row = tree[leaf][k]
            for i in range(SAMPLES):
                summed[k][i] += row[i]
    return leaves, summed


def block_sums(tables, patch):
    _, summed = summed_coefficients(tables, patch)
    return [sum(summed[k][i] * patch[i] for i in range(SAMPLES)) for k in range(OUTPUTS)]


def round_shift(total):
    return (total + 32) >> 6


def saturate(value):
    return max(DETAIL_MIN, min(DETAIL_MAX, value))


def pack_detail(values):
    packed = 0
    for k, value in enumerate(values):
        packed |= (value & 0x7FF) << (11 * k)
    return packed


def unpack_detail(packed):
    return [to_signed(packed >> (11 * k), 11) for k in range(OUTPUTS)]


def block_detail(tables, patch):
    return [saturate(round_shift(total)) for total in block_sums(tables, patch)]


# Patches with edge replication

def patch_at(rows, width, lines, x, row):
    patch = []
    for dy in (-1, 0, 1):
        line = rows[min(max(row + dy, 0), lines - 1)]
        for dx in (-1, 0, 1):
            patch.append(line[min(max(x + dx, 0), width - 1)])
    return tuple(patch)


def image_patches(image):
    width = len(image[0])
    lines = len(image)
    return [patch_at(image, width, lines, x, row) for row in range(lines) for x in range(width)]


# Stream simulation

@dataclass
class Block:
    slot: int
    kind: str
    frame: int
    x: int
    row: int
    sof: bool
    eol: bool
    processed: bool
    patch: tuple
    detail: list

    @property
    def load_edge(self):
        return self.slot + LATENCY

    @property
    def packed(self):
        return pack_detail(self.detail)


@dataclass
class Frame:
    """One vin_sof sample, whether or not it started a frame."""
    sof_edge: int
    lines: int
    enable: bool
    started: bool
    width: int = 0
    errors: int = 0


@dataclass
class Result:
    blocks: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    frames: list = field(default_factory=list)

    @property
    def status(self):
        bits = 0
        for _, error in self.errors:
            bits |= error
        return bits


class _OpenFrame:
    def __init__(self, index, sof_edge, lines, processed):
        self.index = index
        self.sof_edge = sof_edge
        self.lines = lines
        self.processed = processed
        self.width = 0
        self.line = 0
        self.column = 0
        self.rows = [[]]


def simulate(stream, tables, settings, stops=()):
    """Run the block over a stream, one (valid, sof, eol, luma) tuple per edge.

    settings holds (FRAME_LINES, ENABLE) for each valid vin_sof sample in stream
    order. stops lists the edges at which ENABLE is written to 0, and every
    patch whose slot is later than such an edge, within a frame whose vin_sof
    came before it, is not processed.
    """
    result = Result()
    scheduled = {}
    frame = None
    window_end = -1
    stops = sorted(stops)

    def processed(state, slot):
        if not state.processed:
            return False
        return not any(state.sof_edge < stop < slot for stop in stops)

    def issue(state, slot, kind, x, row):
        patch = patch_at(state.rows, state.width, state.lines, x, row)
        done = processed(state, slot)
        detail = block_detail(tables, patch) if done else [0] * OUTPUTS
        block = Block(slot, kind, state.index, x, row, x == 0 and row == 0,
                      x == state.width - 1, done, patch, detail)
        assert slot not in scheduled
        scheduled[slot] = block

    def fault(edge, bits):
        result.errors.append((edge, bits))
        result.frames[-1].errors |= bits

    for edge, (valid, sof, eol, luma) in enumerate(stream):
        if not valid:
            continue

        # Flush window: every valid sample is an error and is ignored
        if edge <= window_end:
            if sof:
                lines, enable = settings[len(result.frames)]
                result.frames.append(Frame(edge, lines, bool(enable), False))
            fault(edge, ERR_FRAME)
            continue

        # Frame start
        if sof:
            lines, enable = settings[len(result.frames)]
            opened = frame is not None
            result.frames.append(Frame(edge, lines, bool(enable), not opened))
            if opened:
                frame = None
                fault(edge, ERR_FRAME)
                continue
            frame = _OpenFrame(len(result.frames) - 1, edge, lines, bool(enable))
        elif frame is None:
            continue

        # Line length checks
        x = frame.column
        y = frame.line
        bits = 0
        if (eol and x < MIN_WIDTH - 1) or x == MAX_WIDTH:
            bits |= ERR_LENGTH
        if y > 0 and ((eol and x != frame.width - 1) or x == frame.width):
            bits |= ERR_WIDTH
        if bits:
            frame = None
            fault(edge, bits)
            continue

        # Real slot
        frame.rows[y].append(luma)
        if y > 0 and x > 0:
            issue(frame, edge, "real", x - 1, y - 1)
        if not eol:
            frame.column += 1
            continue

        # Trailing slot and flush line
        if y == 0:
            frame.width = x + 1
            result.frames[frame.index].width = frame.width
        if y > 0:
            issue(frame, edge + 1, "trailing", frame.width - 1, y - 1)
        if y == frame.lines - 1:
            for column in range(frame.width):
                issue(frame, edge + 2 + column, "flush", column, y)
            window_end = edge + frame.width + FLUSH_MARGIN
            frame = None
        else:
            frame.line += 1
            frame.column = 0
            frame.rows.append([])

    # Only slots that the stream reaches are issued
    result.blocks = [scheduled[slot] for slot in sorted(scheduled) if slot < len(stream)]
    return result
