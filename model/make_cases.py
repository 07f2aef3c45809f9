"""Writes the golden cases in tests/cases from the reference model."""

import argparse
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
CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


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


CASES = {
    "r2_top_index": case_r2_top_index,
    "r3_empty_step": case_r3_empty_step,
    "dense_sparse_mix": case_dense_sparse_mix,
    "threshold_0": case_threshold_0,
    "threshold_256": case_threshold_256,
    "ingress_errors": case_ingress_errors,
}


def main():
    parser = argparse.ArgumentParser(description="Write the golden cases")
    parser.add_argument("--folder", type=Path, default=CASE_FOLDER)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    for seed, (name, build) in enumerate(CASES.items()):
        records = build(random.Random(seed))
        check_credit_order(records)
        model = AreModel()
        beats = model.run(records)
        if any(peer.list_started or peer.finished_lists or peer.chunk_open for peer in model.peers):
            raise ValueError(f"{name} ends inside a step")

        header = f"Generated by model/make_cases.py from the reference model, case {name}. Do not edit."
        write_input(arguments.folder / f"{name}.in.hex", records,
                    [header, "Record: kind[271:268] flags[267:264] peer[263:260] keep[259:256] data[255:0]"])
        write_output(arguments.folder / f"{name}.out.hex", beats, model.registers,
                     [header, "Record: kind[299:296] flags[295:292] count[291:288] group[287:256] data[255:0]"])
        registers = model.registers
        print(f"{name}: {len(records)} records, {len(beats)} beats, steps {registers.steps}, "
              f"dense {registers.dense}, sparse {registers.sparse}, entries {registers.entries}, "
              f"errors {registers.errors:#x}")


if __name__ == "__main__":
    main()
