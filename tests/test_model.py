"""Reference and tree cycle models against hand-worked cases."""

import itertools
import random
import sys
from pathlib import Path

import pytest

MODEL_FOLDER = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_FOLDER))

from are_model import (  # noqa: E402
    ERROR_ORDER,
    ERROR_OVERFLOW,
    AreModel,
    EgressBeat,
    IngressBeat,
    ThresholdWrite,
    read_input,
    read_output,
)
import tree_cycle_model  # noqa: E402

CASE_FOLDER = Path(__file__).resolve().parent / "cases"
SATURATING_FOLDER = Path(__file__).resolve().parent / "cases_saturating"
SUM_MAX = 0x7FFFFFFF
SUM_MIN = -0x80000000


def single_chunk_step(lists):
    """One chunk a peer, peers with no list given send an empty list."""
    beats = []
    for peer in range(8):
        entries = lists.get(peer, [])
        if not entries:
            beats.append(IngressBeat.of(peer, [], last=True, eol=True))
        for start in range(0, len(entries), 4):
            last = start + 4 >= len(entries)
            beats.append(IngressBeat.of(peer, entries[start:start + 4], last=last, eol=last))
    return beats


def empty_lists(peers):
    return [IngressBeat.of(peer, [], last=True, eol=True) for peer in peers]


def run(records, threshold=128):
    model = AreModel(threshold)
    return model.run(records), model.registers


def sparse(entries, end=False):
    data = 0
    for lane, (index, value) in enumerate(entries):
        data |= ((index << 32) | value) << (64 * lane)
    return EgressBeat(data, False, 0, len(entries), end)


# Egress

def test_interface_egress_example():
    lists = {0: [(0x105, 3), (0x2A0, 5)], 1: [(0x105, 4), (0x10F, 1)], 2: [(0x110, 2)], 5: [(0x2A4, 3)]}
    beats, registers = run(single_chunk_step(lists), threshold=2)
    assert beats == [
        EgressBeat(7 << 160, True, 0x20, 0, False),
        EgressBeat(1 << 224, True, 0x21, 0, False),
        EgressBeat(2, True, 0x22, 0, False),
        EgressBeat(0x0000_02A4_0000_0003_0000_02A0_0000_0005, False, 0, 2, True),
    ]
    assert (registers.steps, registers.dense, registers.sparse, registers.entries) == (1, 1, 1, 6)


def test_empty_step_sends_one_end_beat():
    beats, registers = run(empty_lists(range(8)))
    assert beats == [EgressBeat(0, False, 0, 0, True)]
    assert (registers.steps, registers.dense, registers.sparse, registers.entries) == (1, 0, 0, 0)


def test_sparse_windows_share_beats():
    lists = {0: [(0x101, 1), (0x150, 2), (0x1FF, 3)], 4: [(0x200, 4), (0x2FF, 5)]}
    beats, registers = run(single_chunk_step(lists))
    assert beats == [sparse([(0x101, 1), (0x150, 2), (0x1FF, 3), (0x200, 4)]), sparse([(0x2FF, 5)], end=True)]
    assert registers.sparse == 2


def test_sparse_beat_is_short_before_dense_window():
    lists = {0: [(0x10, 9), (0x700, 1)], 1: [(0x701, 2)]}
    beats, registers = run(single_chunk_step(lists), threshold=1)
    assert beats == [sparse([(0x10, 9)]), EgressBeat((2 << 32) | 1, True, 0xE0, 0, True)]
    assert (registers.dense, registers.sparse) == (1, 1)


def test_threshold_equal_fill_stays_sparse():
    window = [(0x300 + k, k) for k in range(5)]
    beats, _ = run(single_chunk_step({0: window}), threshold=5)
    assert [beat.dense for beat in beats] == [False, False]
    beats, _ = run(single_chunk_step({0: window}), threshold=4)
    assert beats == [EgressBeat((4 << 128) | (3 << 96) | (2 << 64) | (1 << 32), True, 0x60, 0, True)]


def test_threshold_zero_makes_every_window_dense():
    beats, registers = run(single_chunk_step({3: [(0xABCDEF12, 5)]}), threshold=0)
    assert beats == [EgressBeat(5 << 64, True, 0xABCDEF12 >> 3, 0, True)]
    assert (registers.dense, registers.sparse) == (1, 0)


def test_threshold_256_keeps_full_window_sparse():
    window = [(0x4400 + k, 1) for k in range(256)]
    lists = {peer: window[peer * 32:(peer + 1) * 32] for peer in range(8)}
    beats, registers = run(single_chunk_step(lists), threshold=256)
    assert len(beats) == 64
    assert all(not beat.dense and beat.count == 4 for beat in beats)
    assert [beat.end for beat in beats] == [False] * 63 + [True]
    assert (registers.dense, registers.sparse) == (0, 1)


def test_full_window_dense_at_default_threshold():
    window = [(0x4400 + k, 1) for k in range(256)]
    lists = {peer: window[peer * 32:(peer + 1) * 32] for peer in range(8)}
    beats, _ = run(single_chunk_step(lists))
    ones = sum(1 << (32 * lane) for lane in range(8))
    assert beats == [EgressBeat(ones, True, 0x880 + group, 0, group == 31) for group in range(32)]


def test_sums_wrap_and_zero_sum_is_sent():
    lists = {0: [(0x10, 0x7FFFFFFF), (0x11, 5)], 1: [(0x10, 1), (0x11, 0xFFFFFFFB)]}
    beats, _ = run(single_chunk_step(lists))
    assert beats == [sparse([(0x10, 0x80000000), (0x11, 0)], end=True)]


def test_top_index_is_an_ordinary_index():
    lists = {3: [(0xFFFFFFFF, 7)]}
    beats, _ = run(single_chunk_step(lists))
    assert beats == [sparse([(0xFFFFFFFF, 7)], end=True)]


# Steps

def test_next_step_may_arrive_while_one_drains():
    records = [IngressBeat.of(0, [(5, 1)], eol=True), IngressBeat.of(0, [(6, 2)], eol=True)]
    records += empty_lists(range(1, 8))
    records += [IngressBeat.of(peer, [(6, 3)], eol=True) for peer in range(1, 8)]
    beats, registers = run(records)
    assert beats == [sparse([(5, 1)], end=True), sparse([(6, 23)], end=True)]
    assert registers.steps == 2


def test_list_across_chunks_with_empty_chunk():
    records = [IngressBeat.of(2, [(1, 1), (2, 2), (3, 3), (4, 4)], last=False),
               IngressBeat.of(2, [(5, 5)], last=True),
               IngressBeat.of(2, [], last=True),
               IngressBeat.of(2, [(6, 6)], last=True, eol=True)]
    records += empty_lists([0, 1, 3, 4, 5, 6, 7])
    beats, registers = run(records)
    assert beats == [sparse([(1, 1), (2, 2), (3, 3), (4, 4)]), sparse([(5, 5), (6, 6)], end=True)]
    assert registers.entries == 6


def test_threshold_write_takes_effect_for_later_steps():
    step = single_chunk_step({0: [(0x900, 1), (0x901, 2)]})
    beats, _ = run(step + [ThresholdWrite(1)] + step)
    assert [beat.dense for beat in beats] == [False, True]


def test_threshold_write_inside_a_step_is_refused():
    with pytest.raises(ValueError):
        run([IngressBeat.of(0, [(1, 1)], eol=True), ThresholdWrite(4)])


# Ingress errors

def test_index_order_error_drops_entry():
    records = [IngressBeat.of(0, [(0x20, 1), (0x20, 2), (0x1F, 3), (0x21, 4)], last=False),
               IngressBeat.of(0, [(0x21, 5)], last=True),
               IngressBeat.of(0, [(0x22, 6)], last=True, eol=True)]
    beats, registers = run(records + empty_lists(range(1, 8)))
    assert beats == [sparse([(0x20, 1), (0x21, 4), (0x22, 6)], end=True)]
    assert registers.errors == 0b100
    assert registers.entries == 3


def test_index_order_restarts_each_step():
    records = single_chunk_step({0: [(0x50, 1)]}) + single_chunk_step({0: [(0x10, 2)]})
    beats, registers = run(records)
    assert beats == [sparse([(0x50, 1)], end=True), sparse([(0x10, 2)], end=True)]
    assert registers.errors == 0


def test_short_beat_inside_chunk_is_dropped():
    records = [IngressBeat.of(1, [(1, 1), (2, 1)], last=False),
               IngressBeat.of(1, [(3, 1)], last=True, eol=True)]
    beats, registers = run(records + empty_lists([0, 2, 3, 4, 5, 6, 7]))
    assert beats == [sparse([(3, 1)], end=True)]
    assert registers.errors == 0b10000
    assert registers.entries == 1


def test_illegal_keep_drops_entries_but_ends_chunk_and_list():
    records = [IngressBeat.of(1, [(1, 1), (2, 1), (3, 1)], last=True, eol=True, keep=0b0101)]
    beats, registers = run(records + empty_lists([0, 2, 3, 4, 5, 6, 7]))
    assert beats == [EgressBeat(0, False, 0, 0, True)]
    assert registers.errors == 0b10000


def test_eol_without_last_is_ignored():
    records = [IngressBeat.of(1, [(1, 1), (2, 1), (3, 1), (4, 1)], last=False, eol=True),
               IngressBeat.of(1, [(5, 1)], last=True, eol=False)]
    records += empty_lists([0, 2, 3, 4, 5, 6, 7])
    beats, registers = run(records)
    assert beats == []
    assert registers.errors == 0b10000
    beats, _ = run(records + [IngressBeat.of(1, [(6, 1)], last=True, eol=True)])
    assert beats == [sparse([(5, 1), (6, 1)], end=True)]


def test_chunk_past_256_entries():
    entries = [(k, 1) for k in range(260)]
    records = [IngressBeat.of(6, entries[start:start + 4], last=start == 256, eol=start == 256)
               for start in range(0, 260, 4)]
    beats, registers = run(records + empty_lists([0, 1, 2, 3, 4, 5, 7]), threshold=256)
    assert sum(beat.count for beat in beats) == 256
    assert beats[-1] == sparse(entries[252:256], end=True)
    assert registers.errors == 0b10
    assert registers.entries == 256


def test_credit_overrun_drops_beat_and_next_beat_starts_chunk():
    records = [IngressBeat.of(0, [(1, 1), (2, 2), (3, 3), (4, 4)], last=False, no_credit=True),
               IngressBeat.of(0, [(5, 5)], last=True, eol=True)]
    beats, registers = run(records + empty_lists(range(1, 8)))
    assert beats == [sparse([(5, 5)], end=True)]
    assert registers.errors == 0b1
    assert registers.entries == 1


def test_credit_marker_inside_open_chunk_is_refused():
    records = [IngressBeat.of(0, [(1, 1), (2, 2), (3, 3), (4, 4)], last=False),
               IngressBeat.of(0, [(5, 5)], last=True, no_credit=True)]
    with pytest.raises(ValueError):
        run(records)


# Golden cases

def test_golden_cases_match_model():
    inputs = sorted(CASE_FOLDER.glob("*.in.hex"))
    assert len(inputs) >= 6
    for path in inputs:
        expected, registers = read_output(path.with_name(path.name.replace(".in.hex", ".out.hex")))
        model = AreModel()
        assert model.run(read_input(path)) == expected, path.name
        assert model.registers == registers, path.name


# Saturating combine of the ECO revision

def saturating_step(lists, threshold=128):
    model = AreModel(threshold, saturating=True)
    beats = model.run(single_chunk_step(lists))
    return beats, model


def test_four_value_example_in_every_peer_order():
    values = (SUM_MAX, SUM_MAX, SUM_MIN, -SUM_MAX)
    for peers in itertools.permutations(range(8), 4):
        lists = {peer: [(0x40, value)] for peer, value in zip(peers, values)}
        for saturating in (True, False):
            model = AreModel(saturating=saturating)
            beats = model.run(single_chunk_step(lists))
            assert beats == [sparse([(0x40, 0xFFFFFFFF)], end=True)], (peers, saturating)
            assert model.step_overflows == [{}], peers
            assert model.registers.errors == 0, peers


@pytest.mark.parametrize("values, wrapped, saturated, overflow", [
    ([SUM_MAX], 0x7FFFFFFF, 0x7FFFFFFF, False),
    ([0x40000000, 0x3FFFFFFF], 0x7FFFFFFF, 0x7FFFFFFF, False),
    ([SUM_MAX, 1], 0x80000000, 0x7FFFFFFF, True),
    ([SUM_MAX] * 8, 0xFFFFFFF8, 0x7FFFFFFF, True),
    ([SUM_MIN], 0x80000000, 0x80000000, False),
    ([-0x40000000, -0x40000000], 0x80000000, 0x80000000, False),
    ([SUM_MIN, -1], 0x7FFFFFFF, 0x80000000, True),
    ([SUM_MIN] * 8, 0x00000000, 0x80000000, True),
    ([SUM_MAX] * 4 + [-SUM_MAX] * 3, 0x7FFFFFFF, 0x7FFFFFFF, False),
    ([SUM_MIN] * 4 + [SUM_MAX] * 3 + [3], 0x80000000, 0x80000000, False),
    ([SUM_MAX, SUM_MIN] * 3 + [SUM_MAX, 3], 0x7FFFFFFF, 0x7FFFFFFF, False),
])
def test_sums_at_and_beyond_the_limits(values, wrapped, saturated, overflow):
    lists = {peer: [(0x123, value)] for peer, value in enumerate(values)}
    for order in (lists, {7 - peer: entries for peer, entries in lists.items()}):
        beats, model = saturating_step(order)
        assert beats == [sparse([(0x123, saturated)], end=True)]
        assert model.step_overflows == [{0x1: [0x123]} if overflow else {}]
        assert model.registers.errors == (ERROR_OVERFLOW if overflow else 0)

        wrapping = AreModel()
        assert wrapping.run(single_chunk_step(order)) == [sparse([(0x123, wrapped)], end=True)]
        assert wrapping.step_overflows == [{}]
        assert wrapping.registers.errors == 0


def test_overflow_reported_by_window_dense_and_sparse():
    dense = [((0x1 << 8) | offset, 1) for offset in range(129)]
    lists = {0: dense + [(0x2A0, SUM_MIN), (0x2A1, 5), (0x305, 6)],
             1: [(0x150, SUM_MAX), (0x2A0, SUM_MIN)],
             2: [(0x150, SUM_MAX), (0x305, SUM_MAX - 6)]}
    beats, model = saturating_step(lists)
    assert model.step_overflows == [{0x1: [0x150], 0x2: [0x2A0]}]
    assert model.overflow
    assert model.registers.errors == ERROR_OVERFLOW

    lane_of_0x150 = (beats[10].data >> 0) & 0xFFFFFFFF
    assert (beats[10].dense, beats[10].group) == (True, 0x150 >> 3)
    assert lane_of_0x150 == 0x7FFFFFFF
    assert beats[-1] == sparse([(0x2A0, 0x80000000), (0x2A1, 5), (0x305, 0x7FFFFFFF)], end=True)


def test_overflow_flag_stays_set_through_later_steps():
    model = AreModel(saturating=True)
    model.run(single_chunk_step({0: [(0x10, SUM_MAX)], 1: [(0x10, SUM_MAX)]}))
    model.run(single_chunk_step({0: [(0x10, 1)], 1: [(0x10, 2)]}))
    assert model.step_overflows == [{0x0: [0x10]}, {}]
    assert model.registers.errors == ERROR_OVERFLOW
    assert model.beats[-1] == sparse([(0x10, 3)], end=True)


def test_repeated_index_adds_no_ninth_value():
    records = [IngressBeat.of(0, [(0x30, SUM_MAX), (0x30, SUM_MAX)], last=True, eol=True)]
    records += [IngressBeat.of(peer, [(0x30, 0)], last=True, eol=True) for peer in range(1, 8)]
    model = AreModel(saturating=True)
    assert model.run(records) == [sparse([(0x30, 0x7FFFFFFF)], end=True)]
    assert model.registers.errors == ERROR_ORDER
    assert model.step_overflows == [{}]


def test_saturating_sums_do_not_depend_on_peer_order():
    for seed in range(20):
        generator = random.Random(seed)
        indices = sorted(generator.sample(range(0x200), 60))
        lists = {peer: [] for peer in range(8)}
        for index in indices:
            for peer in generator.sample(range(8), generator.randint(1, 8)):
                value = generator.choice([SUM_MAX, SUM_MIN, -SUM_MAX, generator.randint(SUM_MIN, SUM_MAX)])
                lists[peer].append((index, value))
        exact = {}
        for entries in lists.values():
            for index, value in entries:
                exact[index] = exact.get(index, 0) + value
        clamped = {index: min(max(total, SUM_MIN), SUM_MAX) & 0xFFFFFFFF for index, total in exact.items()}
        flagged = sorted(index for index, total in exact.items() if not SUM_MIN <= total <= SUM_MAX)

        beats, model = saturating_step(lists)
        assert beats == AreModel(saturating=True).run(
            single_chunk_step({peer: [(index, value & 0xFFFFFFFF) for index, value in entries]
                               for peer, entries in lists.items()}))
        sent = {}
        for beat in beats:
            for lane in range(beat.count):
                word = (beat.data >> (64 * lane)) & ((1 << 64) - 1)
                sent[word >> 32] = word & 0xFFFFFFFF
        assert sent == clamped, seed
        assert sorted(sum(model.step_overflows[0].values(), [])) == flagged, seed

        for _ in range(5):
            order = list(range(8))
            generator.shuffle(order)
            permuted_beats, permuted = saturating_step({order[peer]: lists[peer] for peer in range(8)})
            assert permuted_beats == beats, (seed, order)
            assert permuted.step_overflows == model.step_overflows, (seed, order)


def overflow_windows(path):
    """Windows with an overflow by step, as the case file's header gives them."""
    for line in path.read_text().splitlines():
        if line.startswith("// Windows with an overflow: "):
            windows = []
            for step in line.split(": ", 1)[1].split(", "):
                names = step.split()[2:]
                windows.append([] if names == ["none"] else [int(name, 16) for name in names])
            return windows
    raise ValueError(f"{path} has no overflow line")


def test_saturating_golden_cases_match_model():
    inputs = sorted(SATURATING_FOLDER.glob("*.in.hex"))
    assert len(inputs) >= 7
    flagged = 0
    for path in inputs:
        output = path.with_name(path.name.replace(".in.hex", ".out.hex"))
        expected, registers = read_output(output)
        model = AreModel(saturating=True)
        assert model.run(read_input(path)) == expected, path.name
        assert model.registers == registers, path.name
        assert [sorted(windows) for windows in model.step_overflows] == overflow_windows(output), path.name

        # Wrapping and saturating sums differ exactly when a case overflows
        wrapping = AreModel()
        wrapped = wrapping.run(read_input(path))
        assert wrapping.registers.errors == registers.errors & ~ERROR_OVERFLOW, path.name
        if registers.errors & ERROR_OVERFLOW:
            flagged += 1
            assert wrapped != expected, path.name
        else:
            assert wrapped == expected, path.name
    assert flagged >= 4


def test_overflow_across_beats_starts_in_every_root_lane():
    lists = {peer: [] for peer in range(8)}
    finished = set()
    for record in read_input(SATURATING_FOLDER / "overflow_across_beats.in.hex"):
        if isinstance(record, IngressBeat) and record.peer not in finished:
            lists[record.peer] += [record.lane(lane) for lane in range(bin(record.keep).count("1"))]
            if record.eol:
                finished.add(record.peer)
    stream = sorted(index for entries in lists.values() for index, _ in entries)
    eight_value_starts = [position % 4 for position, index in enumerate(stream)
                          if stream.count(index) == 8 and (position == 0 or stream[position - 1] != index)]
    assert sorted(eight_value_starts) == [0, 1, 2, 3]


# Tree cycle model

def test_tree_output_is_sorted_union():
    lists = [[], [0xFFFFFFFF], [0, 5, 9], [5], [1, 2, 3, 4, 5, 6, 7, 8, 9, 10], [], [7, 0xFFFFFFFF], [3]]
    tree = tree_cycle_model.MergeTree(lists, 8, 16)
    _, keys = tree.run()
    assert keys == sorted(key for keys_of_leaf in lists for key in keys_of_leaf)


def test_tree_latency_stage_budget():
    lists = tree_cycle_model.interleaved_lists(64)

    # Leaf 2, L1 heads 3, L1 FIFO tuples 6 and 8, L2 fires 7 and 9, L2 FIFO tuple 11, root fires 12
    _, first_load, tree = tree_cycle_model.measure(lists, 24, 48)
    assert first_load == 13
    assert tree.root.fires[0] == 12

    # L1 fires on the leaf registers in 2, tuples reach the L2 heads 3 cycles after the fire of their last entry
    _, first_load, _ = tree_cycle_model.measure(lists, 24, 48, l1_direct=True, write_through=True)
    assert first_load == 10


def test_tree_interleaved_lists_reach_full_rate():
    rate, _, _ = tree_cycle_model.measure(tree_cycle_model.interleaved_lists(512), 16, 32)
    assert rate == pytest.approx(4.0)


def test_tree_shallow_fifo_loses_rate_on_random_lists():
    lists = tree_cycle_model.random_lists(tree_cycle_model.np.random.default_rng(3), 1024)
    shallow, _, _ = tree_cycle_model.measure(lists, 4, 8)
    deep, _, _ = tree_cycle_model.measure(lists, 32, 64)
    assert shallow < 3.6 < deep < 4.0


class TupleSource:
    def __init__(self, tuples):
        self.tuples = list(tuples)
        self.popped = False

    def peek(self, cycle):
        return self.tuples[0] if self.tuples else None

    def pop(self):
        self.popped = True

    def commit(self):
        if self.popped:
            self.tuples.pop(0)
        self.popped = False


def node_outputs(width, tuples_a, tuples_b, cycles=6):
    sources = (TupleSource(tuples_a), TupleSource(tuples_b))
    node = tree_cycle_model.MergeNode(width, *sources, None)
    outputs = []
    for cycle in range(cycles):
        node.step(cycle)
        for source in sources:
            source.commit()
        node.commit()
        if node.out is not None:
            outputs.append(node.out)
    return outputs, node, sources


def test_merge_node_tie_reloads_input_a():
    outputs, node, sources = node_outputs(1, [(5,), (9,)], [(5,), (7,)], cycles=2)
    assert outputs == [(5,)]
    assert node.heads == [(9,), (5,)]
    assert [len(source.tuples) for source in sources] == [0, 1]


def test_merge_node_end_markers():
    end = tree_cycle_model.END

    # A finished input keeps its end tuple while the other input drains
    outputs, node, _ = node_outputs(2, [(3, end), (end, end)], [(end, end)])
    assert outputs == [(3, end), (end, end)]
    assert node.done

    # Two padded tuples give one data tuple, then exactly one end tuple
    outputs, node, _ = node_outputs(2, [(1, end), (end, end)], [(2, end), (end, end)])
    assert outputs == [(1, 2), (end, end)]
    assert node.done
