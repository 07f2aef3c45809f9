"""Functional reference model of Sardonyx-ARE as seen at its ports and registers."""

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1
CHUNK_LIMIT = 256
LANES = 4
DEFAULT_THRESHOLD = 128
LEGAL_KEEP = {0b0000: 0, 0b0001: 1, 0b0011: 2, 0b0111: 3, 0b1111: 4}

ERROR_CREDIT = 1 << 0
ERROR_LENGTH = 1 << 1
ERROR_ORDER = 1 << 2
ERROR_OVERFLOW = 1 << 3
ERROR_FORMAT = 1 << 4

# Case file record kinds
KIND_BEAT = 0x0
KIND_THRESHOLD = 0x1
KIND_REGISTERS = 0x2
KIND_END = 0xF

INPUT_DIGITS = 68
OUTPUT_DIGITS = 75


@dataclass
class IngressBeat:
    peer: int
    keep: int
    last: bool
    eol: bool
    data: int = 0
    no_credit: bool = False

    @classmethod
    def of(cls, peer, entries, last=True, eol=False, keep=None, no_credit=False):
        """Beat holding (index, value) pairs from lane 0, keep derived unless given."""
        data = 0
        for lane, (index, value) in enumerate(entries):
            data |= pack_entry(index, value) << (64 * lane)
        if keep is None:
            keep = (1 << len(entries)) - 1
        return cls(peer, keep, last, eol, data, no_credit)

    def lane(self, lane):
        word = (self.data >> (64 * lane)) & ((1 << 64) - 1)
        return word >> 32, word & MASK32


@dataclass
class ThresholdWrite:
    value: int


@dataclass(frozen=True)
class EgressBeat:
    data: int
    dense: bool
    group: int
    count: int
    end: bool


@dataclass
class Registers:
    errors: int = 0
    steps: int = 0
    dense: int = 0
    sparse: int = 0
    entries: int = 0


@dataclass
class PeerState:
    chunk_open: bool = False
    chunk_stored: int = 0
    list_started: bool = False
    last_index: int | None = None
    current: list = field(default_factory=list)
    finished_lists: list = field(default_factory=list)


def pack_entry(index, value):
    return ((index & MASK32) << 32) | (value & MASK32)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def combine_step(lists, saturating=False):
    """Sums of one step by index, and the indices whose exact sum left the signed 32-bit range.

    Release 1.0 wraps each sum modulo 2^32 and reports no overflow. The ECO revision clamps the exact sum once.
    """
    exact = {}
    for entries in lists:
        for index, value in entries:
            exact[index] = exact.get(index, 0) + signed32(value)

    sums = {}
    overflows = []
    for index, total in exact.items():
        if saturating:
            clamped = min(max(total, SUM_MIN), SUM_MAX)
            if clamped != total:
                overflows.append(index)
            total = clamped
        sums[index] = total & MASK32
    return sums, sorted(overflows)


class AreModel:
    """Release 1.0 by default, the ECO revision's saturating combine with saturating set.

    step_overflows holds, for each completed step, the windows (index bits 31 to 8) in which a sum overflowed,
    each with its overflowing indices. It stays empty per step in release 1.0.
    """

    def __init__(self, threshold=DEFAULT_THRESHOLD, saturating=False):
        self.threshold = threshold
        self.saturating = saturating
        self.peers = [PeerState() for _ in range(8)]
        self.registers = Registers()
        self.beats = []
        self.step_outputs = []
        self.step_overflows = []

    @property
    def overflow(self):
        return any(self.step_overflows)

    def run(self, records):
        for record in records:
            if isinstance(record, ThresholdWrite):
                self.set_threshold(record.value)
            else:
                self.ingress(record)
        return self.beats

    def set_threshold(self, value):
        if not 0 <= value <= 511:
            raise ValueError(f"threshold {value} does not fit in 9 bits")

        # Windows of a step open only after the step completes, so a write is exact only between steps
        at_boundary = all(not peer.list_started and not peer.chunk_open for peer in self.peers)
        if not at_boundary or any(peer.finished_lists for peer in self.peers):
            raise ValueError("threshold write inside a step")
        self.threshold = value

    def ingress(self, beat):
        peer = self.peers[beat.peer]

        # Credit overrun
        if beat.no_credit:
            if peer.chunk_open:
                raise ValueError(f"no-credit marker inside an open chunk of peer {beat.peer}")
            self.registers.errors |= ERROR_CREDIT
            return
        if not peer.chunk_open:
            peer.chunk_open = True
            peer.chunk_stored = 0
        peer.list_started = True

        # Beat format
        count = LEGAL_KEEP.get(beat.keep)
        eol = beat.eol and beat.last
        if count is None or (not beat.last and count != LANES) or (beat.eol and not beat.last):
            self.registers.errors |= ERROR_FORMAT
            count = 0

        # Chunk length
        if count and peer.chunk_stored + count > CHUNK_LIMIT:
            self.registers.errors |= ERROR_LENGTH
            count = 0
        peer.chunk_stored += count

        # Index order
        for lane in range(count):
            index, value = beat.lane(lane)
            if peer.last_index is not None and index <= peer.last_index:
                self.registers.errors |= ERROR_ORDER
                continue
            peer.current.append((index, value))
            peer.last_index = index
            self.registers.entries = (self.registers.entries + 1) & MASK32

        # Chunk and list end
        if beat.last:
            peer.chunk_open = False
        if eol:
            peer.finished_lists.append(peer.current)
            peer.current = []
            peer.last_index = None
            peer.list_started = False
            self.complete_steps()

    def complete_steps(self):
        while all(peer.finished_lists for peer in self.peers):
            lists = [peer.finished_lists.pop(0) for peer in self.peers]
            sums, overflows = combine_step(lists, self.saturating)
            windows = {}
            for index in overflows:
                windows.setdefault(index >> 8, []).append(index)
            self.step_overflows.append(windows)
            if overflows:
                self.registers.errors |= ERROR_OVERFLOW

            beats, dense_windows, sparse_windows = egress_beats(sums, self.threshold)
            self.beats.extend(beats)
            self.step_outputs.append(beats)
            self.registers.steps = (self.registers.steps + 1) & MASK32
            self.registers.dense = (self.registers.dense + dense_windows) & MASK32
            self.registers.sparse = (self.registers.sparse + sparse_windows) & MASK32


def egress_beats(sums, threshold):
    """Beats of one step from its index sums. Returns (beats, dense windows, sparse windows)."""
    if not sums:
        return [EgressBeat(0, False, 0, 0, True)], 0, 0

    # Windows
    windows = {}
    for index in sorted(sums):
        windows.setdefault(index >> 8, []).append(index)

    beats = []
    pending = []
    dense_windows = 0
    sparse_windows = 0
    for window in windows.values():
        if len(window) > threshold:
            dense_windows += 1
            beats.extend(sparse_beats(pending, sums))
            pending = []
            groups = {}
            for index in window:
                groups.setdefault(index >> 3, []).append(index)
            for group, indices in groups.items():
                data = 0
                for index in indices:
                    data |= sums[index] << (32 * (index & 7))
                beats.append(EgressBeat(data, True, group, 0, False))
        else:
            sparse_windows += 1
            pending.extend(window)
            full = len(pending) - len(pending) % LANES
            beats.extend(sparse_beats(pending[:full], sums))
            pending = pending[full:]
    beats.extend(sparse_beats(pending, sums))

    last = beats[-1]
    beats[-1] = EgressBeat(last.data, last.dense, last.group, last.count, True)
    return beats, dense_windows, sparse_windows


def sparse_beats(indices, sums):
    beats = []
    for start in range(0, len(indices), LANES):
        lanes = indices[start:start + LANES]
        data = 0
        for lane, index in enumerate(lanes):
            data |= pack_entry(index, sums[index]) << (64 * lane)
        beats.append(EgressBeat(data, False, 0, len(lanes), False))
    return beats


# Case files

def hex_lines(path):
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                yield text


def encode_input(record):
    if isinstance(record, ThresholdWrite):
        word = (KIND_THRESHOLD << 268) | record.value
    else:
        flags = int(record.last) | (int(record.eol) << 1) | (int(record.no_credit) << 2)
        word = (KIND_BEAT << 268) | (flags << 264) | (record.peer << 260) | (record.keep << 256) | record.data
    return f"{word:0{INPUT_DIGITS}x}"


def decode_input(text):
    word = int(text, 16)
    kind = word >> 268
    if kind == KIND_THRESHOLD:
        return ThresholdWrite(word & 0x1FF)
    if kind == KIND_BEAT:
        flags = (word >> 264) & 0xF
        return IngressBeat(peer=(word >> 260) & 0x7, keep=(word >> 256) & 0xF, last=bool(flags & 1),
                           eol=bool(flags & 2), data=word & ((1 << 256) - 1), no_credit=bool(flags & 4))
    if kind == KIND_END:
        return None
    raise ValueError(f"unknown input record kind {kind:#x}")


def encode_output(beat):
    flags = int(beat.dense) | (int(beat.end) << 1)
    word = (KIND_BEAT << 296) | (flags << 292) | (beat.count << 288) | (beat.group << 256) | beat.data
    return f"{word:0{OUTPUT_DIGITS}x}"


def encode_registers(registers):
    data = registers.errors | (registers.steps << 32) | (registers.dense << 64)
    data |= (registers.sparse << 96) | (registers.entries << 128)
    return f"{(KIND_REGISTERS << 296) | data:0{OUTPUT_DIGITS}x}"


def decode_output(text):
    word = int(text, 16)
    kind = word >> 296
    data = word & ((1 << 256) - 1)
    if kind == KIND_BEAT:
        flags = (word >> 292) & 0xF
        return EgressBeat(data, bool(flags & 1), (word >> 256) & ((1 << 29) - 1), (word >> 288) & 0x7,
                          bool(flags & 2))
    if kind == KIND_REGISTERS:
        fields = [(data >> (32 * slot)) & MASK32 for slot in range(5)]
        return Registers(*fields)
    if kind == KIND_END:
        return None
    raise ValueError(f"unknown output record kind {kind:#x}")


def read_input(path):
    records = []
    for text in hex_lines(path):
        record = decode_input(text)
        if record is None:
            return records
        records.append(record)
    raise ValueError(f"{path} has no end record")


def read_output(path):
    beats = []
    registers = None
    for text in hex_lines(path):
        record = decode_output(text)
        if record is None:
            return beats, registers
        if isinstance(record, Registers):
            registers = record
        else:
            beats.append(record)
    raise ValueError(f"{path} has no end record")


def write_input(path, records, header):
    lines = [f"// {line}" for line in header]
    lines += [encode_input(record) for record in records]
    lines.append(f"{KIND_END << 268:0{INPUT_DIGITS}x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_output(path, beats, registers, header):
    lines = [f"// {line}" for line in header]
    lines += [encode_output(beat) for beat in beats]
    lines.append(encode_registers(registers))
    lines.append(f"{KIND_END << 296:0{OUTPUT_DIGITS}x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Expected egress beats of a Sardonyx-ARE case file")
    parser.add_argument("case", help="input case file (.in.hex)")
    parser.add_argument("-o", "--output", help="expected beats file, standard output if left out")
    parser.add_argument("--saturating", action="store_true", help="the ECO revision's saturating combine")
    arguments = parser.parse_args()

    model = AreModel(saturating=arguments.saturating)
    beats = model.run(read_input(arguments.case))
    if any(peer.list_started or peer.finished_lists for peer in model.peers):
        print("warning: the case ends inside a step, whose beats are left out", file=sys.stderr)

    header = [f"Expected egress of {arguments.case}, generated by model/are_model.py"]
    if arguments.saturating:
        header[0] += " --saturating"
    if arguments.output:
        write_output(arguments.output, beats, model.registers, header)
    else:
        print("\n".join(f"// {line}" for line in header))
        for beat in beats:
            print(encode_output(beat))
        print(encode_registers(model.registers))
        print(f"{KIND_END << 296:0{OUTPUT_DIGITS}x}")


if __name__ == "__main__":
    main()
