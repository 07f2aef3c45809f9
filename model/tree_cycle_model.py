"""Cycle model of the Sardonyx-ARE merge tree, for FIFO depths and leaf-to-root latency."""

import argparse
from collections import deque

import numpy as np

END = 1 << 32
LEAF_PIPELINE = 2
DEPTHS = [(16, 32), (24, 48), (32, 64)]
THROUGHPUT_BAR = 3.8
MARGIN = 0.01


class Leaf:
    """Leaf reader output register, one entry a cycle from ready_cycle on."""

    def __init__(self, keys, ready_cycle):
        self.keys = keys
        self.position = 0
        self.ready_cycle = ready_cycle
        self.popped = False

    def peek(self, cycle):
        if cycle < self.ready_cycle or self.position > len(self.keys):
            return None
        if self.position == len(self.keys):
            return (END,)
        return (self.keys[self.position],)

    def pop(self):
        self.popped = True

    def commit(self):
        if self.popped:
            self.position += 1
        self.popped = False


class MergeFifo:
    """Packs a child's tuples into tuples twice as wide, with a registered room flag."""

    def __init__(self, child, depth, write_through):
        self.child = child
        self.child_width = child.width
        self.depth = depth
        self.write_through = write_through
        self.head = None
        self.rows = deque()
        self.partial = None
        self.room = True
        self.popped = False

    def peek(self, cycle):
        if self.head is not None or not self.write_through or self.rows:
            return self.head
        completed, _ = self.pack(self.child.out)
        return completed[0] if completed else None

    def pop(self):
        self.popped = True

    def pack(self, incoming):
        """Tuples completed by a child's tuple, and the partial tuple left over."""
        width = self.child_width
        if incoming is None:
            return [], self.partial
        if incoming[0] == END:
            completed = [self.partial + (END,) * width] if self.partial is not None else []
            return completed + [(END,) * (2 * width)], None
        if self.partial is None:
            return [], incoming
        return [self.partial + incoming], None

    def update(self, incoming):
        width = self.child_width
        completed, self.partial = self.pack(incoming)

        # A pop takes the output register, or with write-through an empty FIFO's arriving tuple
        if self.popped:
            if self.head is not None:
                self.head = None
            else:
                completed.pop(0)
        self.popped = False
        self.rows.extend(completed)

        # Bypass into the output register when empty
        if self.head is None and self.rows:
            self.head = self.rows.popleft()

        # The end tuple is held as a flag, not in a row
        tuples = list(self.rows) + ([self.head] if self.head is not None else [])
        occupancy = sum(2 * width for row in tuples if row[0] != END)
        occupancy += width if self.partial is not None else 0
        if occupancy > self.depth:
            raise AssertionError(f"FIFO overflow, {occupancy} entries in {self.depth}")

        # Room covers the child's tuple in flight and the one it may fire next
        self.room = occupancy + 2 * width <= self.depth


class MergeNode:
    def __init__(self, width, input_a, input_b, output):
        self.width = width
        self.inputs = (input_a, input_b)
        self.output = output
        self.heads = [None, None]
        self.finished = [False, False]
        self.out = None
        self.done = False
        self.pending = None
        self.fires = []

    def step(self, cycle):
        heads = list(self.heads)
        finished = list(self.finished)
        reload = [heads[0] is None, heads[1] is None]
        out = None
        done = self.done
        room = self.output.room if self.output is not None else True

        # Fire
        if not done and heads[0] is not None and heads[1] is not None and room:
            self.fires.append(cycle)
            if finished[0] and finished[1]:
                out = (END,) * self.width
                heads = [None, None]
                finished = [False, False]
                reload = [False, False]
                done = True
            else:
                merged = sorted(heads[0] + heads[1])
                out = tuple(merged[:self.width])
                upper = tuple(merged[self.width:])

                # A finished input never reloads, otherwise the smaller last key reloads with ties to A
                if finished[0] != finished[1]:
                    side = 1 if finished[0] else 0
                else:
                    side = 0 if heads[0][-1] <= heads[1][-1] else 1
                kept = 1 - side
                heads[side] = None
                reload[side] = True
                heads[kept] = upper

                # Padding alone is dropped so the kept input's end tuple can load
                if upper[0] == END and not finished[kept]:
                    heads[kept] = None
                    reload[kept] = True

        # Reload
        for side in (0, 1):
            if reload[side] and not done:
                incoming = self.inputs[side].peek(cycle)
                if incoming is not None:
                    heads[side] = incoming
                    finished[side] = incoming[0] == END
                    self.inputs[side].pop()

        self.pending = (heads, finished, out, done)

    def commit(self):
        self.heads, self.finished, self.out, self.done = self.pending


class MergeTree:
    """Leaves read their SRAMs in cycle 0. With l1_direct the L1 nodes fire on the leaf output registers
    themselves, which for one-entry heads is the same as one cycle less of leaf pipeline."""

    def __init__(self, lists, l1_depth, l2_depth, l1_direct=False, write_through=False):
        ready_cycle = LEAF_PIPELINE - 1 if l1_direct else LEAF_PIPELINE
        self.leaves = [Leaf(keys, ready_cycle) for keys in lists]
        self.l1_nodes = [MergeNode(1, self.leaves[2 * n], self.leaves[2 * n + 1], None) for n in range(4)]
        self.l1_fifos = [MergeFifo(node, l1_depth, write_through) for node in self.l1_nodes]
        self.l2_nodes = [MergeNode(2, self.l1_fifos[2 * n], self.l1_fifos[2 * n + 1], None) for n in range(2)]
        self.l2_fifos = [MergeFifo(node, l2_depth, write_through) for node in self.l2_nodes]
        self.root = MergeNode(4, self.l2_fifos[0], self.l2_fifos[1], None)
        for node, fifo in zip(self.l1_nodes + self.l2_nodes, self.l1_fifos + self.l2_fifos):
            node.output = fifo
        self.nodes = self.l1_nodes + self.l2_nodes + [self.root]
        self.links = [(fifo, fifo.child) for fifo in self.l1_fifos + self.l2_fifos]

    def run(self, cycle_limit=1_000_000):
        """Returns the root output register's data entries per cycle and its output keys."""
        per_cycle = []
        keys = []
        for cycle in range(cycle_limit):
            for node in self.nodes:
                node.step(cycle)
            for fifo, child in self.links:
                fifo.update(child.out)
            for leaf in self.leaves:
                leaf.commit()
            for node in self.nodes:
                node.commit()

            # Root output register as loaded at the end of this cycle
            data = [key for key in self.root.out or () if key != END]
            per_cycle.append(len(data))
            keys.extend(data)
            if self.root.done:
                return per_cycle, keys
        raise AssertionError("tree did not finish, probably a deadlock")


def random_lists(generator, length):
    lists = []
    for _ in range(8):
        keys = set()
        while len(keys) < length:
            keys.update(int(key) for key in generator.integers(0, 1 << 32, size=length - len(keys)))
        lists.append(sorted(keys))
    return lists


def interleaved_lists(length):
    return [[peer + 8 * k for k in range(length)] for peer in range(8)]


def measure(lists, l1_depth, l2_depth, **rules):
    """Entries a cycle between the first and last quarter of the entries, the cycle in which the root
    output register first holds a tuple, and the tree."""
    tree = MergeTree(lists, l1_depth, l2_depth, **rules)
    per_cycle, keys = tree.run()
    expected = sorted(key for keys_of_leaf in lists for key in keys_of_leaf)
    if keys != expected:
        raise AssertionError("root output is not the sorted union of the leaves")

    # Entry i of per_cycle is the register loaded at the end of cycle i, so it is seen in cycle i + 1
    total = len(keys)
    cumulative = np.cumsum(per_cycle)
    first_quarter = int(np.searchsorted(cumulative, total / 4))
    last_quarter = int(np.searchsorted(cumulative, 3 * total / 4))
    rate = (cumulative[last_quarter] - cumulative[first_quarter]) / max(last_quarter - first_quarter, 1)
    first_load = 1 + next(cycle for cycle, count in enumerate(per_cycle) if count)
    return float(rate), first_load, tree


def print_stages(tree, first_load):
    first_l1 = min(node.fires[0] for node in tree.l1_nodes)
    l2_fires = sorted(tree.l2_nodes[0].fires[:2] + tree.l2_nodes[1].fires[:2])
    stages = [
        ("leaf SRAM read", 0),
        ("L1 node first fires", first_l1),
        ("L2 node first fires", l2_fires[0]),
        ("L2 node second fires", max(node.fires[1] for node in tree.l2_nodes)),
        ("root node first fires", tree.root.fires[0]),
        ("root output register valid", first_load),
    ]
    for name, cycle in stages:
        print(f"    cycle {cycle:>2}  {name}")


def main():
    parser = argparse.ArgumentParser(description="Merge tree throughput and latency")
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--length", type=int, default=4096, help="entries a leaf")
    parser.add_argument("--latency-trials", type=int, default=20)
    arguments = parser.parse_args()

    # Throughput
    bar = THROUGHPUT_BAR * (1 + MARGIN)
    print(f"Entries a cycle at the root, {arguments.seeds} seeds of random lists and one of interleaved lists, "
          f"{arguments.length} entries a leaf")
    print(f"{'L1':>4} {'L2':>4} {'random min':>11} {'mean':>6} {'max':>6} {'interleaved':>12}")
    chosen = None
    for l1_depth, l2_depth in DEPTHS:
        rates = []
        for seed in range(arguments.seeds):
            lists = random_lists(np.random.default_rng(seed), arguments.length)
            rates.append(measure(lists, l1_depth, l2_depth)[0])
        interleaved = measure(interleaved_lists(arguments.length), l1_depth, l2_depth)[0]
        print(f"{l1_depth:>4} {l2_depth:>4} {min(rates):>11.3f} {np.mean(rates):>6.3f} {max(rates):>6.3f} "
              f"{interleaved:>12.3f}")
        if chosen is None and min(rates) >= bar:
            chosen = (l1_depth, l2_depth)
    if chosen is None:
        print(f"No depth gives {bar:.3f} on every seed")
        chosen = DEPTHS[-1]
    else:
        print(f"Chosen: L1 {chosen[0]}, L2 {chosen[1]}, the first whose lowest seed reaches {bar:.3f}")

    # Latency
    print(f"Leaf SRAM read in cycle 0, leaf output register {LEAF_PIPELINE} cycles later, depths {chosen}")
    rule_sets = [
        ("planned rule", {}),
        ("L1 on leaf registers, write-through bypass", {"l1_direct": True, "write_through": True}),
    ]
    for name, rules in rule_sets:
        generator = np.random.default_rng(1000)
        loads = []
        for _ in range(arguments.latency_trials):
            lengths = generator.integers(1, 513, size=8)
            lists = [random_lists(generator, int(length))[0] for length in lengths]
            loads.append(measure(lists, *chosen, **rules)[1])
        _, first_load, tree = measure(interleaved_lists(64), *chosen, **rules)
        print(f"  {name}: root_valid in cycle {first_load} on interleaved lists, "
              f"{min(loads)} to {max(loads)} over {arguments.latency_trials} random trials")
        print_stages(tree, first_load)


if __name__ == "__main__":
    main()
