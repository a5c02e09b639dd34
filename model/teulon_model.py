#!/usr/bin/env python3
"""Reference model of the Teulon-URPF lookup: table images, walk and verdict."""

import collections
import sys

ROOT_BITS = 12
NODE_WORDS = 4096
NODE_FIRST = 2048
RESULT_WORDS = 1024
LANES = 6
ADJ_BITS = 21
ADJ_MASK = (1 << ADJ_BITS) - 1


class Family:
    def __init__(self, name, width, root_base, levels):
        self.name = name
        self.width = width
        self.root_base = root_base
        self.levels = levels

    def level_of(self, length):
        for index, (depth, stride) in enumerate(self.levels):
            if length < depth + stride:
                return index
        return len(self.levels) - 1


IPV4 = Family("ipv4", 32, 0, ((12, 5), (17, 5), (22, 5), (27, 5)))
IPV6 = Family("ipv6", 64, 1024, tuple((depth, 5) for depth in range(12, 62, 5)) + ((62, 2),))
FAMILIES = (IPV4, IPV6)

WalkResult = collections.namedtuple(
    "WalkResult", "has_result is_default adjacency reads pointers")
Match = collections.namedtuple("Match", "has_result is_default adjacency length")


def bits(value, width, start, count):
    """Bits start to start+count-1 of value, counted from the most significant bit."""
    return (value >> (width - start - count)) & ((1 << count) - 1)


def popcount(value):
    return bin(value).count("1")


def top_bits(value, width, length):
    if length == 0:
        return 0
    return value & (((1 << length) - 1) << (width - length))


# Result pointers

def result_pointer(word, lane):
    return (word << 3) | lane


def result_index(pointer):
    return LANES * (pointer >> 3) + (pointer & 7)


# Word encodings

def root_entry(child=0, has_child=False, result=0, has_result=False, default=False):
    assert child < (1 << 12) and result < (1 << 13)
    return (child
            | int(has_child) << 12
            | result << 13
            | int(has_result) << 26
            | int(default) << 27)


def node_word(internal=0, external=0, child=0, result=0, leaf=0):
    assert internal < (1 << 31) and external < (1 << 32)
    assert child < (1 << 12) and result < (1 << 13) and leaf < (1 << 13)
    return internal | external << 31 | child << 63 | result << 75 | leaf << 88


def decode_node(word):
    return {
        "internal": word & ((1 << 31) - 1),
        "external": (word >> 31) & 0xFFFFFFFF,
        "child": (word >> 63) & 0xFFF,
        "result": (word >> 75) & 0x1FFF,
        "leaf": (word >> 88) & 0x1FFF,
    }


# Trie

class Node:
    def __init__(self, level, depth, stride, leaf, address):
        self.level = level
        self.depth = depth
        self.stride = stride
        self.leaf = leaf
        self.address = address
        self.internal = {}
        self.children = {}
        self.routes = {}
        self.pointer = None
        self.result_word = 0
        self.leaf_word = 0

    def internal_order(self):
        return [self.internal[position] for position in sorted(self.internal)]

    def route_order(self):
        return [self.routes[value] for value in sorted(self.routes)]


class Trie:
    """Tree bitmap of one family, as node objects before placement."""

    def __init__(self, family, prefixes):
        self.family = family
        self.roots = {}
        for (value, length), adjacency in sorted(prefixes.items()):
            if length < ROOT_BITS:
                continue
            node = self.node_for(value, family.level_of(length), create=True)
            relative = length - node.depth
            if relative == node.stride:
                node.routes[bits(value, family.width, node.depth, node.stride)] = adjacency
            else:
                top = bits(value, family.width, node.depth, relative)
                node.internal[(1 << relative) - 1 + top] = adjacency

    def node_for(self, value, level, create=False):
        width = self.family.width
        levels = self.family.levels
        index = bits(value, width, 0, ROOT_BITS)
        node = self.roots.get(index)
        if node is None:
            if not create:
                return None
            node = Node(0, levels[0][0], levels[0][1], len(levels) == 1, index)
            self.roots[index] = node
        for next_level in range(1, level + 1):
            depth, stride = levels[next_level - 1]
            step = bits(value, width, depth, stride)
            child = node.children.get(step)
            if child is None:
                if not create:
                    return None
                child_depth, child_stride = levels[next_level]
                child = Node(next_level, child_depth, child_stride,
                             next_level == len(levels) - 1,
                             (node.address << stride) | step)
                node.children[step] = child
            node = child
        return node

    def nodes(self):
        """Every node, breadth first: depth-12 nodes by root index, then child groups."""
        order = [self.roots[index] for index in sorted(self.roots)]
        position = 0
        while position < len(order):
            node = order[position]
            order.extend(node.children[step] for step in sorted(node.children))
            position += 1
        return order


# Images

class Image:
    def __init__(self):
        self.node = [0] * NODE_WORDS
        self.result = [0] * RESULT_WORDS

    def copy(self):
        image = Image()
        image.node = list(self.node)
        image.result = list(self.result)
        return image

    def adjacency(self, pointer):
        word, lane = pointer >> 3, pointer & 7
        assert lane < LANES and word < RESULT_WORDS, "result pointer %#x" % pointer
        return (self.result[word] >> (ADJ_BITS * lane)) & ADJ_MASK

    def root_word_pointer(self, family, index):
        return family.root_base + (index >> 2)

    def read_root(self, family, index):
        word = self.node[self.root_word_pointer(family, index)]
        return (word >> (32 * (index & 3))) & 0xFFFFFFFF

    def write_root(self, family, index, entry):
        pointer = self.root_word_pointer(family, index)
        shift = 32 * (index & 3)
        self.node[pointer] = (self.node[pointer] & ~(0xFFFFFFFF << shift)) | entry << shift

    def write_adjacency(self, pointer, adjacency):
        word, lane = pointer >> 3, pointer & 7
        shift = ADJ_BITS * lane
        self.result[word] = (self.result[word] & ~(ADJ_MASK << shift)) | adjacency << shift


class Build:
    """Prefix table, its tries and its placed images."""

    def __init__(self, table, align=1):
        self.table = table
        self.tries = {family.name: Trie(family, table[family.name]) for family in FAMILIES}
        self.image = Image()
        self.root_results = {}
        self.place_nodes(align)
        self.place_results()
        self.encode()

    def all_nodes(self):
        for family in FAMILIES:
            for node in self.tries[family.name].nodes():
                yield family, node

    def place_nodes(self, align):
        self.next_pointer = NODE_FIRST

        def take(count):
            start = -(-self.next_pointer // align) * align
            if start + count > NODE_WORDS:
                raise ValueError("node memory full: %d words needed past %d"
                                 % (count, start))
            self.next_pointer = start + count
            return start

        # depth-12 nodes one at a time, then each child group contiguous
        for family in FAMILIES:
            trie = self.tries[family.name]
            for index in sorted(trie.roots):
                trie.roots[index].pointer = take(1)
            for node in trie.nodes():
                if node.children:
                    base = take(len(node.children))
                    for rank, step in enumerate(sorted(node.children)):
                        node.children[step].pointer = base + rank
        self.nodes_used = self.next_pointer - NODE_FIRST

    def place_results(self):
        # Root results are packed by lane. Node groups start at lane 0, internal groups
        # from the bottom up and leaf groups from the top down, so host routes land above
        # result index 4,095 and exercise bit 12 of the result pointer.
        slot = 0
        for family in FAMILIES:
            for key in sorted(self.table[family.name]):
                if key[1] < ROOT_BITS:
                    self.root_results[(family.name, key)] = result_pointer(slot // LANES,
                                                                            slot % LANES)
                    slot += 1
        bottom = -(-slot // LANES)
        top = RESULT_WORDS
        self.root_result_words = bottom
        for family, node in self.all_nodes():
            if node.internal:
                node.result_word = bottom
                bottom += -(-len(node.internal) // LANES)
        for family, node in self.all_nodes():
            if node.routes:
                top -= -(-len(node.routes) // LANES)
                node.leaf_word = top
        if bottom > top:
            raise ValueError("result memory full: %d words needed" % (bottom + RESULT_WORDS - top))
        self.internal_result_words = bottom - self.root_result_words
        self.leaf_result_words = RESULT_WORDS - top
        self.result_words_used = bottom + RESULT_WORDS - top

    def encode(self):
        image = self.image
        for family in FAMILIES:
            trie = self.tries[family.name]
            width = family.width
            short = sorted((key for key in self.table[family.name] if key[1] < ROOT_BITS),
                           key=lambda key: key[1])
            best = [None] * (1 << ROOT_BITS)
            for value, length in short:
                start = bits(value, width, 0, ROOT_BITS) if length else 0
                for index in range(start, start + (1 << (ROOT_BITS - length))):
                    best[index] = (value, length)
            for index in range(1 << ROOT_BITS):
                child = trie.roots.get(index)
                entry = root_entry()
                if child is not None:
                    entry |= root_entry(child=child.pointer, has_child=True)
                if best[index] is not None:
                    pointer = self.root_results[(family.name, best[index])]
                    entry |= root_entry(result=pointer, has_result=True,
                                        default=best[index][1] == 0)
                image.write_root(family, index, entry)

        for key, pointer in self.root_results.items():
            family_name, prefix = key
            image.write_adjacency(pointer, self.table[family_name][prefix])

        for family, node in self.all_nodes():
            internal = sum(1 << position for position in node.internal)
            external = sum(1 << step for step in node.children)
            external |= sum(1 << step for step in node.routes)
            child = min((c.pointer for c in node.children.values()), default=0)
            result = result_pointer(node.result_word, 0) if node.internal else 0
            leaf = result_pointer(node.leaf_word, 0) if node.routes else 0
            image.node[node.pointer] = node_word(internal, external, child, result, leaf)
            for rank, adjacency in enumerate(node.internal_order()):
                image.write_adjacency(
                    result_pointer(node.result_word + rank // LANES, rank % LANES), adjacency)
            for rank, adjacency in enumerate(node.route_order()):
                image.write_adjacency(
                    result_pointer(node.leaf_word + rank // LANES, rank % LANES), adjacency)

    def summary(self, title, out=sys.stdout):
        print("%s" % title, file=out)
        for family in FAMILIES:
            nodes = self.tries[family.name].nodes()
            by_depth = collections.Counter(node.depth for node in nodes)
            print("  %s: %d prefixes, %d nodes (%s)" % (
                family.name, len(self.table[family.name]), len(nodes),
                ", ".join("d%d %d" % item for item in sorted(by_depth.items()))), file=out)
            lengths = collections.Counter(length for _, length in self.table[family.name])
            print("    lengths: %s" % " ".join(
                "/%d:%d" % item for item in sorted(lengths.items())), file=out)
        print("  node words: %d of %d" % (self.nodes_used, NODE_WORDS - NODE_FIRST), file=out)
        print("  result words: %d of %d (root %d, internal %d, leaf %d)" % (
            self.result_words_used, RESULT_WORDS, self.root_result_words,
            self.internal_result_words, self.leaf_result_words), file=out)

    # Table rewrites that only clear bits

    def locate(self, family, prefix):
        value, length = prefix
        if length < ROOT_BITS:
            return "root", None, None
        trie = self.tries[family.name]
        node = trie.node_for(value, family.level_of(length))
        relative = length - node.depth
        if relative == node.stride:
            return "leaf", node, bits(value, family.width, node.depth, node.stride)
        top = bits(value, family.width, node.depth, relative)
        return "internal", node, (1 << relative) - 1 + top

    def result_of(self, family, prefix):
        kind, node, position = self.locate(family, prefix)
        if kind == "root":
            return self.root_results[(family.name, prefix)]
        if kind == "internal":
            rank = sorted(node.internal).index(position)
            return result_pointer(node.result_word + rank // LANES, rank % LANES)
        rank = sorted(node.routes).index(position)
        return result_pointer(node.leaf_word + rank // LANES, rank % LANES)


def change_adjacency(image, build, family, prefix, adjacency):
    pointer = build.result_of(family, prefix)
    assert adjacency & ~image.adjacency(pointer) == 0, "change must only clear bits"
    image.write_adjacency(pointer, adjacency)


def remove_prefix(image, build, family, prefix):
    """Clear the bit of a prefix whose removal shifts no other result."""
    kind, node, position = build.locate(family, prefix)
    if kind == "root":
        value, length = prefix
        start = bits(value, family.width, 0, ROOT_BITS)
        for index in range(start, start + (1 << (ROOT_BITS - length))):
            entry = image.read_root(family, index)
            assert (entry >> 13) & 0x1FFF == build.root_results[(family.name, prefix)]
            image.write_root(family, index, entry & ~(0x3FFF << 13))
        return
    word = image.node[node.pointer]
    fields = decode_node(word)
    bit = position if kind == "internal" else 31 + position
    assert word >> bit & 1
    higher = fields["internal"] if kind == "internal" else fields["external"]
    assert higher >> (position + 1) == 0, "only the last result of a node can go"
    image.node[node.pointer] = word & ~(1 << bit)


def prune_root(image, family, index):
    """Cut the subtree below a root entry, keeping its result."""
    entry = image.read_root(family, index)
    image.write_root(family, index, entry & ~0x1FFF)


# Walk over the images

def walk(image, family, key):
    width = family.width
    index = bits(key, width, 0, ROOT_BITS)
    pointer = image.root_word_pointer(family, index)
    pointers = [pointer]
    entry = image.read_root(family, index)
    best = None
    is_default = False
    if entry >> 26 & 1:
        best = (entry >> 13) & 0x1FFF
        is_default = bool(entry >> 27 & 1)
    more = entry >> 12 & 1
    pointer = entry & 0xFFF

    for level, (depth, stride) in enumerate(family.levels):
        if not more:
            break
        pointers.append(pointer)
        fields = decode_node(image.node[pointer])
        internal = fields["internal"] & ((1 << ((1 << stride) - 1)) - 1)
        external = fields["external"] & ((1 << (1 << stride)) - 1)
        step = bits(key, width, depth, stride)

        # longest internal match first
        for relative in range(stride - 1, -1, -1):
            position = (1 << relative) - 1 + (step >> (stride - relative))
            if internal >> position & 1:
                rank = popcount(internal & ((1 << position) - 1))
                best = result_pointer((fields["result"] >> 3) + rank // LANES, rank % LANES)
                is_default = False
                break

        more = external >> step & 1
        rank = popcount(external & ((1 << step) - 1))
        if level == len(family.levels) - 1:
            if more:
                best = result_pointer((fields["leaf"] >> 3) + rank // LANES, rank % LANES)
                is_default = False
            break
        pointer = (fields["child"] + rank) & 0xFFF

    if best is None:
        return WalkResult(False, False, 0, len(pointers), pointers)
    return WalkResult(True, is_default, image.adjacency(best), len(pointers), pointers)


# Independent match over the prefix list

def longest_match(family, prefixes, key):
    for length in range(family.width, -1, -1):
        prefix = (top_bits(key, family.width, length), length)
        if prefix in prefixes:
            return Match(True, length == 0, prefixes[prefix], length)
    return Match(False, False, 0, None)


def expected_reads(family, prefixes, key):
    """Walk length from the prefix list: a node exists where a longer prefix lies below it."""
    reads = 1
    for depth, stride in family.levels:
        below = any(length >= depth and top_bits(value, family.width, depth)
                    == top_bits(key, family.width, depth)
                    for value, length in prefixes)
        if not below:
            break
        reads += 1
    return reads


# Verdict rules

MODE_OFF, MODE_LOOSE, MODE_LOOSE_DEFAULT = 0, 1, 2
FORWARD, SRC_MISS, SRC_NULL, SRC_DEFAULT, DST_NULL, DST_MISS, REFUSED = range(7)
VERDICT_NAMES = ("forward", "src_miss", "src_null", "src_default", "dst_null", "dst_miss",
                 "refused")


def verdict(mode, source, destination, refused=False):
    """Return (verdict code, adjacency field, default pass)."""
    assert mode in (MODE_OFF, MODE_LOOSE, MODE_LOOSE_DEFAULT)
    destination_adjacency = destination.adjacency if destination.has_result else 0
    default_pass = (mode == MODE_LOOSE_DEFAULT and source.has_result
                    and source.adjacency != 0 and source.is_default)
    if refused:
        return REFUSED, 0, False
    if mode != MODE_OFF:
        if not source.has_result:
            return SRC_MISS, destination_adjacency, False
        if source.adjacency == 0:
            return SRC_NULL, destination_adjacency, False
        if mode == MODE_LOOSE and source.is_default:
            return SRC_DEFAULT, destination_adjacency, False
    if not destination.has_result:
        return DST_MISS, 0, default_pass
    if destination.adjacency == 0:
        return DST_NULL, 0, default_pass
    return FORWARD, destination_adjacency, default_pass


# Revisions
# eco1 lets lookups keep a bank while a write waits, up to its 16th cycle, and
# eco2 adds the DEFAULT_PASS register on top of eco1. Lookups and verdicts are
# the same in every revision.

REVISIONS = ("base", "eco1", "eco2")
WRITE_WAIT_CYCLES = 16
DEFAULT_PASS_ADDRESS = 0x018
DEFAULT_PASS_LIMIT = 255

BASE_REGISTERS = {
    0x000: "ID",
    0x004: "CONFIG",
    0x008: "STATUS",
    0x00C: "REQ_REFUSED",
    0x010: "UPD_REFUSED",
    0x014: "CONTROL",
}


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r, expected one of %s" % (revision, ", ".join(REVISIONS)))


def write_grant_cycle(lookup_asks, revision="base"):
    """Cycle of waiting in which a held write takes its bank.

    The first cycle of waiting is the one after the update's transfer edge.
    lookup_asks[n - 1] is true when a lookup asks for the write's bank in the
    n-th cycle; cycles past the end of the list have no lookup.
    """
    check_revision(revision)
    if revision == "base":
        return 1
    for cycle in range(1, WRITE_WAIT_CYCLES):
        if cycle > len(lookup_asks) or not lookup_asks[cycle - 1]:
            return cycle
    return WRITE_WAIT_CYCLES


def register_map(revision="base"):
    """Register names by byte address, the mode table aside."""
    check_revision(revision)
    registers = dict(BASE_REGISTERS)
    if revision == "eco2":
        registers[DEFAULT_PASS_ADDRESS] = "DEFAULT_PASS"
    return registers


class DefaultPassRegister:
    """DEFAULT_PASS of eco2: a sticky flag in bit 8 and a saturating count in bits 7:0."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.seen = False
        self.count = 0

    def cycle(self, default_pass=False, clear=False):
        """One clk cycle. A pass in the cycle of a clearing write counts after the clear."""
        if clear:
            self.reset()
        if default_pass:
            self.seen = True
            self.count = min(self.count + 1, DEFAULT_PASS_LIMIT)

    def read(self):
        return int(self.seen) << 8 | self.count


def default_pass_reading(passes, revision="base"):
    """DEFAULT_PASS after a run of default-pass terms from a core reset on.

    passes holds one default-pass term for each result, as verdict() returns
    it. Revisions without the register give None, since its address then ends
    with an error.
    """
    check_revision(revision)
    if DEFAULT_PASS_ADDRESS not in register_map(revision):
        return None
    register = DefaultPassRegister()
    for default_pass in passes:
        register.cycle(default_pass)
    return register.read()


# Random-prefix table of the sustained workload

class Random:
    """SplitMix64, so the tables don't depend on the Python version's random module."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return value ^ (value >> 31)

    def below(self, limit):
        assert limit > 0
        mask = (1 << limit.bit_length()) - 1
        while True:
            value = self.next() & mask
            if value < limit:
                return value

    def range(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, count):
        if count == 0:
            return 0
        return self.below(1 << count)

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for last in range(len(items) - 1, 0, -1):
            other = self.below(last + 1)
            items[last], items[other] = items[other], items[last]


WORKLOAD_SEED = 0x7E010A
IPV4_BANDS = ((8, 11, 60), (12, 16, 120), (17, 24, 300), (25, 32, 120))
IPV6_BANDS = ((16, 32, 60), (33, 48, 150), (49, 64, 90))

# Skeleton nodes per level. Prefixes are drawn only under these addresses so that the
# table fits in 2,048 node words and 1,024 result words.
IPV4_SKELETON = (64, 128, 160, 96)
IPV6_SKELETON = (8, 16, 24, 32, 40, 48, 48, 48, 40, 32, 24)


def random_adjacency(rng):
    # about one adjacency in 16 is null
    if rng.below(16) == 0:
        return 0
    return rng.range(1, ADJ_MASK)


def random_table(seed=WORKLOAD_SEED, ipv4_bands=IPV4_BANDS, ipv6_bands=IPV6_BANDS):
    rng = Random(seed)
    table = {}
    for family, bands, skeleton_sizes, first_root, last_root in (
            (IPV4, ipv4_bands, IPV4_SKELETON, 0x010, 0xDFF),
            (IPV6, ipv6_bands, IPV6_SKELETON, 0x200, 0x3FF)):
        width = family.width

        # address skeleton, one list of node addresses (top depth bits) per level
        skeleton = []
        for level, count in enumerate(skeleton_sizes):
            depth = family.levels[level][0]
            chosen = set()
            while len(chosen) < count:
                if level == 0:
                    address = rng.range(first_root, last_root) << (width - ROOT_BITS)
                else:
                    parent = rng.choice(skeleton[level - 1])
                    stride = family.levels[level - 1][1]
                    address = parent | rng.bits(stride) << (width - depth)
                chosen.add(address)
            skeleton.append(sorted(chosen))

        prefixes = {(0, 0): rng.range(1, ADJ_MASK)}
        for low, high, count in bands:
            added = 0
            while added < count:
                length = rng.range(low, high)
                if length < ROOT_BITS:
                    # half of the short prefixes cover a skeleton root
                    if rng.below(2):
                        value = top_bits(rng.choice(skeleton[0]), width, length)
                    else:
                        value = top_bits(rng.range(first_root, last_root)
                                         << (width - ROOT_BITS), width, length)
                else:
                    level = family.level_of(length)
                    depth = family.levels[level][0]
                    base = rng.choice(skeleton[level])
                    value = base | rng.bits(length - depth) << (width - length)
                if (value, length) in prefixes:
                    continue
                prefixes[(value, length)] = random_adjacency(rng)
                added += 1
        table[family.name] = prefixes
    return table


def random_key(rng, family, prefix):
    value, length = prefix
    return value | rng.bits(family.width - length)


def main():
    build = Build(random_table())
    build.summary("sustained workload table, seed %#x" % WORKLOAD_SEED)


if __name__ == "__main__":
    main()
