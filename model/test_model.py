#!/usr/bin/env python3
"""Tests of the reference model and of tests/cases. Runs under pytest or on its own."""

import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases as mc
import teulon_model as tm

_sets = None


def sets():
    global _sets
    if _sets is None:
        _sets = mc.build_sets()
    return _sets


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source.read().split()]


def read_image(folder, suffix=""):
    image = tm.Image()
    image.node = read_hex(folder / ("node%s.hex" % suffix))
    image.result = read_hex(folder / ("result%s.hex" % suffix))
    assert len(image.node) == tm.NODE_WORDS and len(image.result) == tm.RESULT_WORDS
    return image


# Encodings, worked by hand

def test_root_entry_encoding():
    # child 0x805, result word 2 lane 3 (pointer 0x13), in lane 2 of its word
    entry = tm.root_entry(child=0x805, has_child=True, result=tm.result_pointer(2, 3),
                          has_result=True)
    assert entry == 0x04027805
    assert "%032x" % (entry << 64) == "00000000040278050000000000000000"
    assert tm.root_entry(has_result=True, default=True) == 0x0C000000


def test_node_word_encoding():
    # internal bits 0 and 30, external bits 2 and 31, child 0x9A0, result word 7,
    # leaf word 1000
    word = tm.node_word(internal=0x40000001, external=0x80000004, child=0x9A0,
                        result=tm.result_pointer(7, 0), leaf=tm.result_pointer(1000, 0))
    assert "%032x" % word == "0000001f4001c4d04000000240000001"
    assert tm.decode_node(word)["leaf"] >> 3 == 1000


def test_internal_positions():
    # 10.1.0.0/16 in the node at depth 12: relative length 4, top bits 0001
    trie = tm.Trie(tm.IPV4, {mc.parse_prefix("10.1.0.0/16")[1]: 5})
    node = trie.roots[0x0A0]
    assert list(node.internal) == [16]
    trie = tm.Trie(tm.IPV6, {mc.parse_prefix("2001:db8:1:6::/63")[1]: 5})
    node = trie.node_for(mc.parse_prefix("2001:db8:1:6::/63")[1][0], 10)
    assert node.depth == 62 and node.stride == 2 and list(node.internal) == [2]


def test_result_crosses_word():
    # nine internal results in one node: the eighth is lane 1 of the second word
    build = sets()["directed"]["build"]
    family, prefix = mc.parse_prefix("10.3.0.0/16")
    pointer = build.result_of(family, prefix)
    kind, node, position = build.locate(family, prefix)
    assert kind == "internal" and len(node.internal) == 9
    assert pointer == tm.result_pointer(node.result_word + 1, 1)
    family, key = mc.parse_key("10.3.9.9")
    assert tm.walk(build.image, family, key).adjacency == 0x0A0316


def test_host_results_above_4095():
    build = sets()["directed"]["build"]
    for text in ("10.1.2.3/32", "14.1.2.3/32", "2001:db8:1:5::/64", "2801:db8:1:5::/64"):
        family, prefix = mc.parse_prefix(text)
        assert tm.result_index(build.result_of(family, prefix)) > 4095, text


# Records against the images and the prefix list

def check_records(folder, file_name, image, table):
    records = read_hex(folder / (file_name + ".hex"))
    checked = 0
    for record in records:
        fields = mc.unpack_record(record)
        family = fields["family"]
        prefixes = table[family.name]
        assert fields["low_bits"] == 0 and fields["key_pad"] == 0
        for side in ("source", "destination"):
            key = fields[side + "_key"]
            written = fields[side]
            walked = tm.walk(image, family, key)
            match = tm.longest_match(family, prefixes, key)
            assert written.has_result == walked.has_result == match.has_result, (file_name, key)
            assert written.adjacency == walked.adjacency == match.adjacency, (file_name, key)
            assert written.reads == walked.reads == tm.expected_reads(family, prefixes, key)
            if side == "source":
                assert written.is_default == walked.is_default == match.is_default
        checked += 1
    return records, checked


def test_records_match_longest_prefix():
    for name, files in mc.LOOKUP_FILES.items():
        case = sets()[name]
        folder = mc.CASES / name
        counts = read_hex(folder / "count.hex")
        assert len(counts) == len(files)
        for file_name, count in zip(files, counts):
            if file_name == "lookups_after":
                image = read_image(folder, "_after")
                table = case["after_table"]
            else:
                image = read_image(folder)
                table = case["build"].table
            records, checked = check_records(folder, file_name, image, table)
            assert checked == count == len(records) > 0


def test_mode_tables():
    for name in mc.LOOKUP_FILES:
        modes = read_hex(mc.CASES / name / "mode.hex")
        assert len(modes) == 256 and set(modes) == {0, 1, 2}


def test_workload_sizes():
    build = sets()["workload"]["build"]
    for family, bands in ((tm.IPV4, tm.IPV4_BANDS), (tm.IPV6, tm.IPV6_BANDS)):
        prefixes = build.table[family.name]
        assert (0, 0) in prefixes
        for low, high, count in bands:
            assert sum(low <= length <= high for _, length in prefixes) == count
    folder = mc.CASES / "workload"
    assert read_hex(folder / "count.hex")[:2] == [2000, 1000]


def test_latency_pairs():
    folder = mc.CASES / "workload"
    image = read_image(folder)
    for file_name, longest in (("lookups_latency_ipv4", 5), ("lookups_latency_ipv6", 12)):
        per_length = {}
        for record in read_hex(folder / (file_name + ".hex")):
            fields = mc.unpack_record(record)
            source = tm.walk(image, fields["family"], fields["source_key"])
            destination = tm.walk(image, fields["family"], fields["destination_key"])
            assert source.reads == destination.reads
            for first, second in zip(source.pointers, destination.pointers):
                assert first & 15 != second & 15
            per_length[source.reads] = per_length.get(source.reads, 0) + 1
        assert sorted(per_length) == list(range(1, longest + 1))
        assert min(per_length.values()) >= 3


def test_shared_bank_pairs():
    folder = mc.CASES / "directed"
    image = read_image(folder)
    shared = 0
    for record in read_hex(folder / "lookups_directed.hex"):
        fields = mc.unpack_record(record)
        source = tm.walk(image, fields["family"], fields["source_key"])
        destination = tm.walk(image, fields["family"], fields["destination_key"])
        if (fields["source_key"] != fields["destination_key"]
                and source.reads == destination.reads
                and all(a & 15 == b & 15 for a, b in zip(source.pointers, destination.pointers))):
            shared += 1
    assert shared >= 2


def test_dense_group():
    # one full node in every bank, and every bank ranked at every /21 position
    folder = mc.CASES / "directed"
    image = read_image(folder)
    covered = {}
    for record in read_hex(folder / "lookups_directed.hex"):
        fields = mc.unpack_record(record)
        for side in ("source", "destination"):
            key = fields[side + "_key"]
            if key >> 20 != 0xAC1:
                continue
            walked = tm.walk(image, fields["family"], key)
            pointer = walked.pointers[-1]
            assert walked.reads == 3
            assert tm.decode_node(image.node[pointer])["internal"] == (1 << 31) - 1
            position = 15 + (tm.bits(key, 32, 17, 5) >> 1)
            assert walked.adjacency == mc.dense_adjacency(pointer & 15, position)
            covered.setdefault(pointer & 15, set()).add((position, side))
    assert sorted(covered) == list(range(16))
    for bank, seen in covered.items():
        assert sorted(position for position, _ in seen) == list(range(15, 31)), bank
        for side in ("source", "destination"):
            assert {mc.dense_adjacency(bank, p) == 0 for p, s in seen if s == side} == {
                True, False}, (bank, side)


def group_sides(folder, top):
    """Walk and key of every record side under a /12, from the committed directed set."""
    image = read_image(folder)
    for record in read_hex(folder / "lookups_directed.hex"):
        fields = mc.unpack_record(record)
        for side in ("source", "destination"):
            key = fields[side + "_key"]
            if key >> 20 == top:
                # the interface's mode checks the source
                assert mc.DIRECTED_MODES[fields["ingress"]] != 0
                yield side, key, tm.walk(image, fields["family"], key), image, fields


def test_fanout_group():
    # a full external bitmap in every bank, and every bank ranked at every value
    folder = mc.CASES / "directed"
    covered = {}
    for side, key, walked, image, fields in group_sides(folder, 0xAC2):
        parent = walked.pointers[2]
        assert walked.reads == 4
        assert tm.decode_node(image.node[parent])["external"] == (1 << 32) - 1
        value = tm.bits(key, 32, 17, 5)
        assert walked.pointers[3] == tm.decode_node(image.node[parent])["child"] + value
        assert walked.adjacency == mc.fanout_adjacency(parent & 15, value)
        covered.setdefault(parent & 15, set()).add((value, side))
    assert sorted(covered) == list(range(16))
    for bank, seen in covered.items():
        assert sorted(value for value, _ in seen) == list(range(32)), bank
        for side in ("source", "destination"):
            assert {value % 2 for value, s in seen if s == side} == {0, 1}, (bank, side)


def test_shallow_group():
    # every longest match a /20, and every bank ranked at every /20 position
    folder = mc.CASES / "directed"
    covered = {}
    for side, key, walked, image, fields in group_sides(folder, 0xAC3):
        pointer = walked.pointers[-1]
        assert walked.reads == 3
        assert tm.decode_node(image.node[pointer])["internal"] == (1 << 15) - 1
        position = 7 + (tm.bits(key, 32, 17, 5) >> 2)
        assert walked.adjacency == mc.shallow_adjacency(pointer & 15, position)
        covered.setdefault(pointer & 15, set()).add((position, side))
    assert sorted(covered) == list(range(16))
    for bank, seen in covered.items():
        assert sorted(position for position, _ in seen) == list(range(7, 15)), bank


def test_sparse_group():
    # two leaf nodes in every bank, each key at the highest value without a route
    folder = mc.CASES / "directed"
    covered = {}
    for side, key, walked, image, fields in group_sides(folder, 0xAC4):
        pointer = walked.pointers[-1]
        external = tm.decode_node(image.node[pointer])["external"]
        value = key & 31
        assert walked.reads == 5
        assert external >> value in (0, 2) and walked.adjacency != 0
        covered.setdefault(pointer & 15, set()).add(external)
    assert sorted(covered) == list(range(16))
    for bank, seen in covered.items():
        assert seen == {0x55555555, 0xAAAAAAAA}, bank


def test_rewrite_clears_bits():
    folder = mc.CASES / "rewrite"
    before = read_image(folder)
    after = read_image(folder, "_after")
    nodes, results = mc.changed_words(before, after)
    assert nodes and results
    for pointer in nodes:
        assert after.node[pointer] & ~before.node[pointer] == 0
    for word in results:
        assert after.result[word] & ~before.result[word] == 0
    listed = set()
    with open(mc.CASES / "README.rst") as readme:
        for line in readme:
            found = re.match(r"\s*(node|result)\s+(\d+)\s", line)
            if found:
                listed.add((found.group(1), int(found.group(2))))
    assert listed == {("node", p) for p in nodes} | {("result", w) for w in results}


def test_verdict_rules():
    hit = tm.WalkResult(True, False, 0x1234, 2, None)
    null = tm.WalkResult(True, False, 0, 2, None)
    default = tm.WalkResult(True, True, 0x77, 1, None)
    miss = tm.WalkResult(False, False, 0, 1, None)
    assert tm.verdict(1, miss, hit)[:2] == (tm.SRC_MISS, 0x1234)
    assert tm.verdict(0, miss, hit)[:2] == (tm.FORWARD, 0x1234)
    assert tm.verdict(2, null, miss)[:2] == (tm.SRC_NULL, 0)
    assert tm.verdict(1, default, hit)[:2] == (tm.SRC_DEFAULT, 0x1234)
    assert tm.verdict(2, default, hit) == (tm.FORWARD, 0x1234, True)
    assert tm.verdict(1, hit, miss)[:2] == (tm.DST_MISS, 0)
    assert tm.verdict(1, hit, null)[:2] == (tm.DST_NULL, 0)
    assert tm.verdict(1, hit, hit, refused=True)[:2] == (tm.REFUSED, 0)


# Revisions

def test_write_grant_cycle():
    busy = [True] * 40
    assert tm.write_grant_cycle(busy) == 1
    assert tm.write_grant_cycle(busy, "eco1") == 16
    assert tm.write_grant_cycle(busy, "eco2") == 16
    assert tm.write_grant_cycle([], "eco1") == 1
    assert tm.write_grant_cycle([True, True, False, True], "eco1") == 3
    assert tm.write_grant_cycle([True] * 14 + [False], "eco1") == 15
    assert tm.write_grant_cycle([True] * 15, "eco1") == 16


def test_register_maps():
    assert tm.DEFAULT_PASS_ADDRESS not in tm.register_map()
    assert tm.register_map("eco1") == tm.register_map()
    assert tm.register_map("eco2")[0x018] == "DEFAULT_PASS"
    try:
        tm.register_map("eco3")
    except ValueError:
        pass
    else:
        raise AssertionError("unknown revision accepted")


def test_default_pass_register():
    default = tm.WalkResult(True, True, 0x77, 1, None)
    hit = tm.WalkResult(True, False, 0x1234, 2, None)
    passes = [tm.verdict(mode, default, hit)[2] for mode in (0, 1, 2, 2)]
    assert passes == [False, False, True, True]
    assert tm.default_pass_reading(passes) is None
    assert tm.default_pass_reading(passes, "eco2") == 0x102
    assert tm.default_pass_reading([True] * 300, "eco2") == 0x1FF
    register = tm.DefaultPassRegister()
    register.cycle(default_pass=True)
    register.cycle(default_pass=True, clear=True)
    assert register.read() == 0x101
    register.cycle(clear=True)
    assert register.read() == 0


# Committed files against the generator

def test_files_match_generator():
    with tempfile.TemporaryDirectory() as scratch:
        mc.write_all(scratch, sets())
        assert mc.compare(scratch, mc.CASES) == []


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
