Runs 2 and 3, placement
=======================

Run 2 placed the RTL of run 1 on the derived floorplan (core 594.0 x 148.5 um, 52% of cells and macros), with
placement-driven repair at both corners. Its first attempt stopped at once on the scan enable: the flow's own mode
leaves ``scan_en`` free so that shift paths get hold repair, and its 28,000-sink net was timed for setup against the
941 ps clock::

   [INFO RSZ-0094] Found 30986 endpoints with setup violations.
          0* | ... | -4540.326 | ... | u_leaf_reader_p6.g_slot\[0\].row\[66\]$_DFF_P_/SE

Fix. In the flow's mode the SDC sets ``set_false_path -setup -from [get_ports scan_en]``, with the reason beside it.
Sign-off times ``scan_en`` by case analysis in ``func`` and at 10 ns in ``shift``. Timing-driven global placement was
turned off, since it spent over 20 minutes an iteration on the scan enable and reset nets.

The second attempt started repair at -368 ps with 3,792 failing endpoints, worst on the egress pin registers: the
290 bits held by ``tx_ready``, which arrives 420 ps into the cycle, through hold multiplexers. Repair brought it to
-42.0 ps (TNS -1,362 ps), and the placement report read -37.4 ps at SS in ``func``. Worst paths then were the idle
detect into ``u_core_registers.engine_idle`` (-37 ps), the L1 merge decision (-26 ps), the leaf reader's output loop
(-23 ps) and the egress data (-19 ps). The worst combine path, from the continue flag to the output entries, read +36.5 ps.

Fix before run 3. The egress pin registers were put behind a clock gate whose enable is the only logic that
``tx_ready`` reaches (commit ebae4f1), and the leaf storage became a ring for throughput (same commit).

Run 3 placed commit f44f225 (``make place FLOW_WORK=build/flow_lead``, flow scripts as of that commit). Repair
started at -292 ps, now led by the beat builder and the idle detect, and ended at::

   final |  24 | 1383 |  56 |  20 |  29 | +0.0% |  -9.188 | -50044.9 | -50.1 | 14 | u_merge_tree.g_level2\[1\]...

The placement report (slow corner, ``func``, placement parasitics, ideal clock)::

   cells 108047, cell area 19580 um2, macros 28010 um2, taps 236 um2
   utilization 53.8% of the 88924 um2 core
   SLVT 7963 of 108047 cells, 7.4%
   worst slack max -9.99
   tns max -69.31
     u_leaf_reader_p3 -> u_leaf_reader_p3                    1     -10.0
     u_merge_tree -> u_merge_tree                            8      -9.1
     u_rx_ingress -> u_rx_ingress                            3      -9.0
     u_formatter -> u_formatter                              3      -6.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS at SS, ``func`` (ps)
     - -37.4
     - -10.0
   * - TNS (ps)
     - -1,340
     - -69
   * - Placed cells
     - 105,309
     - 108,047
   * - Cell area (um2)
     - 19,211
     - 19,580
   * - SLVT share
     - 9.4%
     - 7.4%
   * - repair_design / repair_timing (min)
     - 30.5 / 42.7
     - 37.5 / 26.0

The combine carry loop (``u_combine.carry_sum`` back to itself: the 32-bit add and the select) read +183.9 ps in
run 3, against the 60 ps that the late change needs::

   697.83   data arrival time
   881.77   data required time
   183.94   slack (MET)

The worst path of run 3 is the leaf reader's drain position select, a register that fans out to the 65-bit output
multiplexer through eleven buffers (about 610 ps of the path). It should be duplicated per lane group in the RTL
before the clock tree, as should the other high-fanout selects in the tree nodes. The early sign-off check on the
run 3 database passed (lock, placement taps, exceptions, constrained, sdc in both modes), and the project's
floorplan check passed (utilization 51.28% at the floorplan, aspect 4.003, pins, orientations, keep-outs, 16 chains
of 1,913 to 1,914 registers on ``clk`` and 125 on ``mgmt_clk``).

Not run: hold repair, clock tree, routing, and any extracted timing. The macro timing rests on a typical-only view,
so every figure that crosses a macro is an estimate.
