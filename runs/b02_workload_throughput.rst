Workload throughput below the goal
==================================

Run B1 (commit 9150e24, ``signoff run signoff/sardonyx_are.toml --only lock,design,bench``) printed::

   PASS  bench        15 of 15 items passed, 27 s
   figures: bench_entries_per_cycle=3.315 bench_peak_entries_per_cycle=3.999

The peak run was at full rate, so every loop and the formatter could run at four entries a cycle, but random lists
reached only 3.3 (3.10 to 3.66 over seeds) against the goal of 3.8.

Cause. A probe on the bench classified every cycle of the measured span (seed 1, 7,203 cycles). Ingress was busy in
80% of cycles and the root in 84%, and in 919 cycles the root was idle because some leaf had no data at all.
Combine and formatter held the tree back in 5 cycles. Each chunk took a whole 256-entry SRAM. A step whose list is
just over 512 entries arrives as 256 + 256 + a short end-of-list chunk, and the short chunk held a buffer that the
next step's first chunk needed. At such step ends every peer's two buffers were full, the sender could send
nothing, and the root stalled for up to 530 cycles (trace: single-beat end-of-list chunks at cycles 3151 to 3158,
then 15 buffer frees in 73 cycles, then a 530-cycle stall).

Fix. Each peer's two SRAMs became one 128-row ring with chunks packed back to back and rows alternating between the
two macros, and a credit now returns whenever 64 rows are free. Packing alone into a contiguous ring gave 3.55 to
3.73, because the writer then streamed rows into the macro being read. Alternating rows gave the same figures as a
dual-port model used as an upper bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (B1)
     - After (B2)
   * - Workload, signoff's run
     - 3.315
     - 3.879
   * - Workload, seeds 1 to 10
     - 3.10 to 3.66
     - 3.838 to 3.956
   * - Ingress busy (seed 1)
     - 80.3%
     - 97.1%
   * - Root valid (seed 1)
     - 83.6%
     - 97.2%
   * - Synthesized cells (quick synthesis)
     - 107,634
     - 109,490

Not checked: the seed sweep used the bench's own seeds, and sign-off's goal reads one run. The formatter's rate on
dense windows just above the threshold (3.55 at 129 survivors) was not changed, since it cost the workload under 1%.
