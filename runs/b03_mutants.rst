Mutants on the RTL
==================

``signoff run signoff/sardonyx_are.toml --only mutants`` on commit 8521d7c, and again after the bench change below::

   PASS  mutants      2 of 2 items passed, 229 s
     note: survivor 7 (all): rtl/core_registers.sv:99: u_core_registers.captured_write stuck at 0 ...
     note: survivor 21 (all): rtl/window_reader.sv:112: bit 0 of a constant inverted in 'decision_lane[j] < 2'(e)' ...
     note: survivor 26 (all): rtl/window_reader.sv:122: '!ended_before[e][j]' stuck at 1 ...
     note: survivor 97 (control): rtl/combine.sv:119: u_combine.skid_valid stuck at 1 in 'skid_valid | root_valid' ...
     note: survivor 108 (control): rtl/reset_sync.sv:11: u_ingress_reset_sync.stage_second is never reset
     note: survivor 109 (control): rtl/window_writer.sv:310: ... stuck at 0 in 'flush_pending & (...)' ...

The bench caught 27 of 30 in the general draw (bar 26) and 17 of 20 in control logic (bar 14). Each survivor was
traced on the mutated netlist with a probe copy of the bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
   * - 7
     - The core's answer register is also loaded on a write. The register port takes that register only on a read,
       every read reloads it first, and ``mgmt_rdata`` is zero on a write, which the bench checks. Nothing changes at
       the ports.
   * - 21
     - Changes only the compare of lane 2 against the fourth window at the head of the decision queue, which matters
       only if four windows end at lanes 0 to 2. That cannot happen.
   * - 26
     - Matters only if the first two windows of a row both end at lane 0, which cannot happen.
   * - 97
     - The combine's room flag with the combine stalled and nothing waiting. It occurred 0 to 3 cycles a run, and
       egress transfers matched the correct design cycle for cycle in 8 runs and four rate experiments.
   * - 108
     - The ingress enters reset one edge late, so at power-up ``rx_credit`` can show a random value for one cycle
       while ``rst_n`` is low. The interface allows ``rx_credit`` to be undefined until the second edge after
       ``rst_n`` falls, so the bench, written from it, cannot fail.
   * - 109
     - A step end never needs two rows, since the combine's step-end transfer carries at most one entry beside a
       tail of at most three, so the flush that waits on a full row queue is never set.

A better test was added for 21 and 26: ``+test=window_edges`` now runs steps of 150 windows at thresholds 1 and 2,
mostly of 1 to 3 survivors, so rows hold two to four windows with different decisions. It catches 8 other mutants
that the old run let through (other runs caught them as well) and leaves 21 and 26 alive, which fits the analysis.
The survivors stay listed here. Tightening the interface so that ``rx_credit`` is low from the first edge after
``rst_n`` falls, which the per-unit reset synchronizers now give, would let the bench catch 108, and is not done yet.

Draw of commit e6ff558
----------------------

The leaf readers' select copies (commit e6ff558) changed the RTL and so the draw. ``signoff run --only mutants``
on that commit passed, 27 of 30 and 18 of 20, and its five survivors sit on the lines above: 6 (as 7), 22 (as
21), 28 (as 26), 96 (as 97) and 109. Each was applied by hand to a copy of the RTL and run through the 11 bench
runs: all pass. For 6, 22, 28 and 109 the register reads and egress beats matched the correct design line for line
(27,635 lines compared), and counters in copies of the RTL showed that the changed term is never true in any run.
For 96 a directed trial that held egress low with the tree idle and tiny windows reached the case in 28 cycles, and
from then on the beats left one cycle late with the same contents. The interface gives no cycle-exact egress
timing to hold that against, so 96 stays a survivor, and a change that loses the skid register's timing would not
be caught by the block's bench. The two-row flush of the window writer (109) and the two redundant window-end terms
(22, 28) are logic that never acts in this block; the RTL is frozen and keeps them.
