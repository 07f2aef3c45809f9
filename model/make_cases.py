"""Writes the golden cases of both revisions from the reference model."""

import argparse
import itertools
import random
from pathlib import Path

from are_model import (
    AreModel,
    IngressBeat,
    ThresholdWrite,
    write_input,
    write_output,
)

TOP = 0xFFFFFFFF
SUM_MAX = 0x7FFFFFFF
SUM_MIN = -0x80000000
CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
SATURATING_FOLDER = CASE_FOLDER.parent / "cases_saturating"


def chunk_beats(peer, entries, eol):
    """Beats of one chunk, four entries a beat and the remainder in the last."""
    if not entries:
        return [IngressBeat.of(peer, [], last=True, eol=eol)]
    beats = []
    for start in range(0, len(entries), 4):
        last = start + 4 >= len(entries)
        beats.append(IngressBeat.of(peer, entries[start:start + 4], last=last, eol=eol and last))
    return beats


def list_beats(peer, chunks):
    """Beats of one peer's list given as chunks of (index, value) entries."""
    beats = []
    for number, entries in enumerate(chunks):
        beats += chunk_beats(peer, entries, eol=number == len(chunks) - 1)
    return beats


def split(entries, sizes):
    """Cuts a list into chunks of the given sizes, the rest going into a last chunk."""
    chunks = []
    start = 0
    for size in sizes:
        chunks.append(entries[start:start + size])
        start += size
    if start < len(entries) or not chunks:
        chunks.append(entries[start:])
    return chunks


def interleave(sequences):
    """Round robin, one beat at a time, over the sequences that still have beats."""
    sequences = [list(sequence) for sequence in sequences]
    beats = []
    while any(sequences):
        for sequence in sequences:
            if sequence:
                beats.append(sequence.pop(0))
    return beats


def step_beats(lists, sizes=None):
    """Beats of one step, every peer's list cut by sizes and all peers interleaved."""
    sizes = sizes or {}
    return interleave(list_beats(peer, split(entries, sizes.get(peer, [256])))
                      for peer, entries in enumerate(lists))


def check_credit_order(records):
    """A sender that replays the records in order never waits on a later record for a credit when no
    peer has more than its two chunk buffers in use beyond the steps already complete."""
    open_chunk = [False] * 8
    lists_done = [0] * 8
    chunks_started = [[] for _ in range(8)]
    for record in records:
        if isinstance(record, ThresholdWrite):
            continue
        peer = record.peer
        if not open_chunk[peer]:
            chunks_started[peer].append(lists_done[peer])
            in_use = sum(1 for step in chunks_started[peer] if step >= min(lists_done))
            if in_use > 2:
                raise ValueError(f"peer {peer} needs a third chunk buffer before its earlier step completes")
            open_chunk[peer] = True
        if record.last:
            open_chunk[peer] = False
            if record.eol:
                lists_done[peer] += 1


def window_entries(generator, window, count, first=0):
    """Count distinct indices of one window from offset first, with random values."""
    offsets = sorted(generator.sample(range(first, 256), count))
    return [((window << 8) | offset, generator.getrandbits(32)) for offset in offsets]


def spread(generator, entries, peers=8, copies=(1, 3)):
    """Gives each entry to one or more random peers, so some indices are summed."""
    lists = [[] for _ in range(peers)]
    for index, value in entries:
        for peer in generator.sample(range(peers), generator.randint(*copies)):
            lists[peer].append((index, value ^ peer))
    return lists


def case_r2_top_index(generator):
    records = [ThresholdWrite(128)]

    # Step 1: one peer alone sends the top index
    lists = [[] for _ in range(8)]
    lists[3] = [(TOP, 7)]
    records += step_beats(lists)

    # Steps 2 and 3: every peer ends on the top index, and half the peers send step 3 before step 2 completes
    step2 = [[(peer * 0x1000, peer), (TOP - 1 - peer, 0x10 + peer), (TOP, 0x20000000 * (peer + 1))]
             for peer in range(8)]
    step3 = [[(peer, 1), (TOP, 0x7FFFFFFF if peer == 0 else 0)] for peer in range(8)]
    first_half = interleave(list_beats(peer, [step2[peer]]) + list_beats(peer, [step3[peer]]) for peer in range(4))
    second_half = interleave(list_beats(peer, [step2[peer]]) + list_beats(peer, [step3[peer]])
                             for peer in range(4, 8))
    records += first_half + second_half
    return records


def case_r3_empty_step(generator):
    records = [ThresholdWrite(128)]
    records += step_beats([[] for _ in range(8)])
    normal = spread(generator, window_entries(generator, 0x4A, 9) + window_entries(generator, 0x4B, 2))
    records += step_beats(normal)
    records += step_beats([[] for _ in range(8)])
    return records


def case_dense_sparse_mix(generator):
    records = [ThresholdWrite(128)]

    # Step 1: full dense window, window at the threshold, one just above it, then sparse windows sharing beats
    entries = [((0x10 << 8) | offset, generator.getrandbits(32)) for offset in range(256)]
    entries += window_entries(generator, 0x11, 128)
    entries += [((0x12 << 8) | offset, generator.getrandbits(32)) for offset in range(129)]
    entries += window_entries(generator, 0x13, 3)
    entries += window_entries(generator, 0x20, 2)
    entries += window_entries(generator, 0x21, 1)
    lists = spread(generator, entries)
    records += step_beats(lists, {peer: [64] for peer in range(8)})

    # Step 2: sparse run cut short by a dense window with gaps, an empty chunk inside a list, sums that wrap
    entries = window_entries(generator, 0x300, 6)
    entries += [((0x301 << 8) | offset, generator.getrandbits(32)) for offset in range(0, 256, 2)]
    entries += [((0x301 << 8) | 0xFF, generator.getrandbits(32))]
    entries += window_entries(generator, 0xFFFFFF, 5)
    lists = spread(generator, entries)
    lists[0].append((0xFFFFFFF0, 0x7FFFFFFF))
    lists[1].append((0xFFFFFFF0, 0x00000001))
    lists[2].append((0xFFFFFFF1, 0xFFFFFFFF))
    lists[3].append((0xFFFFFFF1, 0x00000001))
    for peer in range(4):
        lists[peer].sort()
    records += interleave([list_beats(0, [[], lists[0]])]
                          + [list_beats(peer, split(lists[peer], [30])) for peer in range(1, 8)])
    return records


def case_threshold_0(generator):
    records = [ThresholdWrite(0)]
    entries = window_entries(generator, 0x7, 1) + window_entries(generator, 0x8, 2) + window_entries(generator, 0x9, 5)
    records += step_beats(spread(generator, entries))
    records += step_beats([[] for _ in range(8)])
    return records


def case_threshold_256(generator):
    records = [ThresholdWrite(256)]
    entries = [((0x55 << 8) | offset, generator.getrandbits(32)) for offset in range(256)]
    entries += window_entries(generator, 0x56, 255)
    entries += window_entries(generator, 0x57, 2)
    records += step_beats(spread(generator, entries))
    return records


def case_ingress_errors(generator):
    records = [ThresholdWrite(128)]
    lists = spread(generator, window_entries(generator, 0x9, 40), copies=(1, 2))
    normal = [list_beats(peer, [lists[peer]]) for peer in range(8)]

    # Peer 0: a repeated and a decreasing index inside one beat, and a repeat across chunks
    normal[0] = [IngressBeat.of(0, [(0x100, 1), (0x100, 2), (0x0FF, 3), (0x101, 4)], last=False),
                 IngressBeat.of(0, [(0x102, 5)], last=True)]
    normal[0] += chunk_beats(0, [(0x102, 6), (0x103, 7)] + lists[0], eol=True)

    # Peer 1: a short beat inside a chunk, eol without last, an illegal keep on a last beat
    normal[1] = [IngressBeat.of(1, [(0x10, 1), (0x11, 1), (0x12, 1), (0x13, 1)], last=False),
                 IngressBeat.of(1, [(0x14, 1), (0x15, 1)], last=False),
                 IngressBeat.of(1, [(0x16, 1), (0x17, 1), (0x18, 1), (0x19, 1)], last=False, eol=True),
                 IngressBeat.of(1, [(0x1A, 1), (0x1B, 1), (0x1C, 1)], last=True, keep=0b0101)]
    normal[1] += chunk_beats(1, [(0x1D, 1)] + lists[1], eol=True)

    # Peer 2: a chunk of 260 entries, whose 65th beat is dropped but still ends the list
    long_chunk = [(0x20000 + k, k) for k in range(260)]
    normal[2] = chunk_beats(2, long_chunk, eol=True)
    records += interleave(normal)

    # Step 2 shows that every peer's state starts afresh
    records += step_beats(spread(generator, window_entries(generator, 0x9, 10)))
    return records


# Saturating cases

FOUR_VALUES = (SUM_MAX, SUM_MAX, SUM_MIN, -SUM_MAX)


def sum_lists(sums):
    """Peer lists from (index, [(peer, value), ...]) in increasing index order."""
    lists = [[] for _ in range(8)]
    for index, contributions in sums:
        for peer, value in contributions:
            lists[peer].append((index, value))
    return lists


def split_sum(generator, target, count):
    """Count random signed 32-bit values on distinct random peers whose exact sum is target."""
    peers = sorted(generator.sample(range(8), count))
    while True:
        values = [generator.randint(SUM_MIN, SUM_MAX) for _ in range(count - 1)]
        last = target - sum(values)
        if SUM_MIN <= last <= SUM_MAX:
            return list(zip(peers, values + [last]))


def overflowing_sum(generator, positive):
    """Two to eight values on distinct peers whose exact sum lies beyond one limit."""
    while True:
        count = generator.randint(2, 8)
        if positive:
            values = [generator.randint(-(1 << 29), SUM_MAX) for _ in range(count)]
        else:
            values = [generator.randint(SUM_MIN, 1 << 29) for _ in range(count)]
        total = sum(values)
        if total > SUM_MAX or total < SUM_MIN:
            return list(zip(sorted(generator.sample(range(8), count)), values))


def in_range_sums(generator, window, count, first=0):
    """Count random in-range sums in one window, most with partial sums beyond the limits."""
    sums = []
    for offset in sorted(generator.sample(range(first, 256), count)):
        target = generator.randint(SUM_MIN, SUM_MAX)
        sums.append(((window << 8) | offset, split_sum(generator, target, generator.randint(1, 8))))
    return sums


def case_saturate_at_limits(generator):
    records = [ThresholdWrite(128)]

    # Step 1: sums that end exactly on a limit, some after partial sums far beyond it
    sums = [
        (0x100, [(0, SUM_MAX)]),
        (0x101, [(5, SUM_MIN)]),
        (0x102, [(1, 0x40000000), (6, 0x3FFFFFFF)]),
        (0x103, [(2, -0x40000000), (3, -0x40000000)]),
        (0x104, [(0, SUM_MAX), (1, SUM_MAX), (2, SUM_MAX), (3, SUM_MAX), (4, -SUM_MAX), (5, -SUM_MAX),
                 (6, -SUM_MAX)]),
        (0x105, [(0, -SUM_MAX), (1, -SUM_MAX), (2, -SUM_MAX), (3, SUM_MAX), (4, SUM_MAX), (5, SUM_MAX),
                 (6, SUM_MAX)]),
        (0x106, [(0, SUM_MIN), (1, SUM_MIN), (2, SUM_MIN), (3, SUM_MIN), (4, SUM_MAX), (5, SUM_MAX),
                 (6, SUM_MAX), (7, 3)]),
        (0x107, [(peer, SUM_MAX if peer % 2 == 0 else SUM_MIN) for peer in range(7)] + [(7, 3)]),
        (0x108, [(0, SUM_MAX), (1, 1), (2, -1)]),
        (0x109, [(0, SUM_MIN), (1, -1), (2, 1)]),
        (0x10A, [(0, -1), (1, SUM_MAX), (2, 1)]),
    ]
    lists = sum_lists(sums)
    records += step_beats(lists)

    # Step 2: a dense window of limit sums split at random, then sparse in-range sums with wide partial sums
    sums = [((0x2 << 8) | offset, split_sum(generator, SUM_MAX if offset % 2 else SUM_MIN, generator.randint(2, 8)))
            for offset in sorted(generator.sample(range(256), 200))]
    sums += in_range_sums(generator, 0x3, 40)
    records += step_beats(sum_lists(sums), {peer: [64, 100] for peer in range(8)})
    return records


def case_saturate_four_value_orders(generator):
    records = [ThresholdWrite(128)]

    # Every placement of the four values on four of the eight peers, one index each
    placements = sorted({tuple(sorted(zip(peers, FOUR_VALUES)))
                         for peers in itertools.permutations(range(8), 4)})
    sums = [(0x5000 + number, list(placement)) for number, placement in enumerate(placements)]
    records += step_beats(sum_lists(sums))
    return records


def case_saturate_both_limits(generator):
    records = [ThresholdWrite(128)]

    # Step 1: one past each limit, eight at each limit, in several peer orders, beside exact limits
    sums = [
        (0x700, [(0, SUM_MAX), (1, 1)]),
        (0x701, [(0, 1), (7, SUM_MAX)]),
        (0x702, [(3, SUM_MIN), (4, -1)]),
        (0x703, [(2, -1), (6, SUM_MIN)]),
        (0x704, [(peer, SUM_MAX) for peer in range(8)]),
        (0x705, [(peer, SUM_MIN) for peer in range(8)]),
        (0x706, [(0, SUM_MAX)]),
        (0x707, [(0, SUM_MIN)]),
        (0x708, [(0, SUM_MIN), (1, SUM_MAX), (2, SUM_MAX), (3, 2)]),
        (0x709, [(0, SUM_MAX), (1, SUM_MIN), (2, SUM_MIN), (3, -1)]),
    ]
    sums += [((0x8 << 8) | offset, overflowing_sum(generator, offset % 2 == 0))
             for offset in sorted(generator.sample(range(256), 30))]
    records += step_beats(sum_lists(sums))
    return records


def case_overflow_dense_window(generator):
    records = [ThresholdWrite(128)]

    # Dense window 0x60 holds one overflow, dense 0x62 and sparse 0x61 hold none
    sums = in_range_sums(generator, 0x60, 200)
    position = generator.randrange(len(sums))
    sums[position] = (sums[position][0], overflowing_sum(generator, True))
    sums += in_range_sums(generator, 0x61, 20)
    sums += in_range_sums(generator, 0x62, 180)
    records += step_beats(sum_lists(sums))
    return records


def case_overflow_sparse_window(generator):
    records = [ThresholdWrite(128)]

    # Step 1 has no overflow, step 2 one in a sparse window between sparse windows, step 3 none again
    records += step_beats(sum_lists(in_range_sums(generator, 0x70, 30)))
    sums = in_range_sums(generator, 0x70, 10)
    sums += [((0x71 << 8) | 0x33, overflowing_sum(generator, False))]
    sums += in_range_sums(generator, 0x71, 5, first=0x34)
    sums += in_range_sums(generator, 0x72, 10)
    records += step_beats(sum_lists(sums))
    records += step_beats(sum_lists(in_range_sums(generator, 0x73, 30)))
    return records


def case_overflow_across_beats(generator):
    records = [ThresholdWrite(128)]

    # Eight-value overflows starting in each root lane, so their carry crosses two or three root tuples
    sums = []
    position = 0
    index = 0x9000
    for lane in range(4):
        while position % 4 != lane:
            sums.append((index, [(generator.randrange(8), generator.randint(-100, 100))]))
            position += 1
            index += 1
        sums.append((index, [(peer, SUM_MAX if lane % 2 == 0 else SUM_MIN) for peer in range(8)]))
        position += 8
        index += 1

    # Five values from lane 3, in range only as an exact sum, then the step's last index overflowing
    while position % 4 != 3:
        sums.append((index, [(0, 1)]))
        position += 1
        index += 1
    sums.append((index, [(1, SUM_MAX), (2, SUM_MAX), (3, SUM_MIN), (4, SUM_MIN), (5, SUM_MAX)]))
    sums.append((index + 1, [(0, SUM_MIN), (7, -2)]))
    records += step_beats(sum_lists(sums), {peer: [3, 5] for peer in range(8)})

    # Next step: index 0xFFFFFFFF overflows on every peer
    records += step_beats([[(0xFFFFFFFE, peer), (TOP, SUM_MIN)] for peer in range(8)])
    return records


def case_saturate_repeat_dropped(generator):
    records = [ThresholdWrite(128)]

    # A repeated index is dropped, so a peer adds one value and the sum stays at the limit
    normal = [list_beats(peer, [[(0xA00, 0), (0xA01, 0)]]) for peer in range(8)]
    normal[0] = [IngressBeat.of(0, [(0xA00, SUM_MAX), (0xA00, SUM_MAX), (0xA01, SUM_MIN)], last=True)]
    normal[0] += chunk_beats(0, [(0xA01, SUM_MIN)], eol=True)
    records += interleave(normal)
    return records


SATURATING_CASES = {
    "saturate_at_limits": case_saturate_at_limits,
    "saturate_four_value_orders": case_saturate_four_value_orders,
    "saturate_both_limits": case_saturate_both_limits,
    "overflow_dense_window": case_overflow_dense_window,
    "overflow_sparse_window": case_overflow_sparse_window,
    "overflow_across_beats": case_overflow_across_beats,
    "saturate_repeat_dropped": case_saturate_repeat_dropped,
}


CASES = {
    "r2_top_index": case_r2_top_index,
    "r3_empty_step": case_r3_empty_step,
    "dense_sparse_mix": case_dense_sparse_mix,
    "threshold_0": case_threshold_0,
    "threshold_256": case_threshold_256,
    "ingress_errors": case_ingress_errors,
}


def overflow_line(model):
    steps = []
    for number, windows in enumerate(model.step_overflows, start=1):
        names = " ".join(f"0x{window:06X}" for window in sorted(windows)) or "none"
        steps.append(f"step {number} {names}")
    return "Windows with an overflow: " + ", ".join(steps)


def write_cases(folder, cases, saturating):
    folder.mkdir(parents=True, exist_ok=True)
    for seed, (name, build) in enumerate(cases.items()):
        records = build(random.Random(seed))
        check_credit_order(records)
        model = AreModel(saturating=saturating)
        beats = model.run(records)
        if any(peer.list_started or peer.finished_lists or peer.chunk_open for peer in model.peers):
            raise ValueError(f"{name} ends inside a step")

        input_header = ["Record: kind[271:268] flags[267:264] peer[263:260] keep[259:256] data[255:0]"]
        output_header = ["Record: kind[299:296] flags[295:292] count[291:288] group[287:256] data[255:0]"]
        if saturating:
            header = (f"Generated by python3 model/make_cases.py from the saturating reference model (ECO revision), "
                      f"case {name}. Do not edit.")
            output_header.append(overflow_line(model))
        else:
            header = f"Generated by model/make_cases.py from the reference model, case {name}. Do not edit."
        write_input(folder / f"{name}.in.hex", records, [header] + input_header)
        write_output(folder / f"{name}.out.hex", beats, model.registers, [header] + output_header)
        registers = model.registers
        print(f"{name}: {len(records)} records, {len(beats)} beats, steps {registers.steps}, "
              f"dense {registers.dense}, sparse {registers.sparse}, entries {registers.entries}, "
              f"errors {registers.errors:#x}")


def main():
    parser = argparse.ArgumentParser(description="Write the golden cases")
    parser.add_argument("--folder", type=Path, default=CASE_FOLDER, help="release 1.0 cases, wrapping sums")
    parser.add_argument("--saturating-folder", type=Path, default=SATURATING_FOLDER,
                        help="ECO revision cases, saturating sums")
    arguments = parser.parse_args()

    write_cases(arguments.folder, CASES, saturating=False)
    write_cases(arguments.saturating_folder, SATURATING_CASES, saturating=True)


if __name__ == "__main__":
    main()
