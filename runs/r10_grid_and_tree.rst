Run 10: a grid for the leaf channels, smaller tree buffers and a gap in each SRAM stack
======================================================================================

Run 10 is the whole flow from a clean build folder on the frozen RTL and outline with three changes that sign-off
S8 and S9 of run 8 called for. Its figures are the flow logs' own lines and ``make clock-report``. Stages ran on six
threads beside other work, detailed routing on twelve. It was routed to the end, given the flavor ECO and
fill, streamed to GDS and signed off as S10 (below).

Causes and changes
------------------

Static IR drop. S9 measured 8.35% (VDD) and 7.09% (VSS) at BUFx24 clock buffers in the east leaf channels. With
OpenROAD's ``analyze_power_grid`` fed from the M9 pins, and sign-off's own power per instance, the drop of run 8's
final database came out at sign-off's figures to 0.003 mV for every instance, which made a breakdown possible by
taking the resistance out of one layer group at a time:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD worst
     - VSS worst
   * - M1 and M2 rails between the buffer and its stack
     - 48.4 mV (83%)
     - 41.6 mV (84%)
   * - Stacks from M2 to M7
     - 8.1 mV
     - 7.2 mV
   * - M7 straps
     - 1.5 mV
     - 0.8 mV
   * - M8
     - 0.5 mV
     - 0.0 mV

The rails stop at the macro keep-outs. Where the last M7 strap of a net fell inside a keep-out, a channel's rail
ran up to 14 um past its last stack (VDD at the strap at 463.6 um, which misses the p4 and p5 channel), and 408
BUFx24 sat on a VDD rail end fed from one side only. The grid now has a VDD and VSS strap pair just inside each
rail end, M7 straps at 11.34 um (one and a half times the M9 pitch) instead of 15.12 um, and rail stacks one cut
wide, which blocks fewer M3 and M5 tracks than the old two cuts. On run 8's placement at 200 mW this gave 1.70%
and 1.85%; the old grid gave 9.26% and 7.85% there.

Clock tree. Given no buffer list, the tree builder took BUFx24_ASAP7_75t_L for every clock buffer. Rebuilt from run
8's placement, BUFx8 leaves under BUFx12f (``CTS_ARGS``, ``flow/config_post.mk``) drew 17.1 mW in the clock
group against 25.5 mW, halved the largest clock buffer's current, and cut latency from 626 to 911 ps to 566 to
768 ps, with positive hold after the repair on that placement. The same variant with dummy loads cost 2.7 mW and
gained nothing measured.

SRAM stacks. The router's 8 M4 spacing markers sat at the joint of each leaf's stacked SRAMs, where the upper
SRAM's ``rd_out[0]`` lies 48 nm above the lower one's obstruction. The two now stand 0.96 um apart (20 M4
tracks). ``make check-floorplan`` passes on the new placement.

Slew at global routing. Run 8's repair met 320 ps on global routing's estimate, yet 236 pins reached up to 405 ps
(1.27 times) on the routed wires at SS. Repair at global routing now aims 25% under the slew and capacitance
limits (``flow/grt_pre.tcl``).

Placement
---------

The same flow as run 8 on the new floorplan: 1 hour 46 minutes. The flow's own repair ended at +0.04 ps; the
placement report (slow corner, ``func``, ideal clocks) reads:

.. code-block:: text

    cells 108409, cell area 19625 um2, macros 28010 um2, taps 233 um2
    utilization 54.5% of the 87833 um2 core
    SLVT 8059 of 108409 cells, 7.4%
    worst slack max -13.48
    tns max -155.17

Clock tree
----------

The tree took 35 minutes. After the repair at both corners setup stood at -0.03 ps and the worst hold at -33.85
ps, with 4,580 clock buffers and 10,216 hold buffers. Slow corner, ``func``, placement parasitics
(``make clock-report``):

.. code-block:: text

    clk clock_gate                        172 sinks  min   460.2  mean   547.0  max   608.6  spread  148.3 ps
    clk gated_register                  19528 sinks  min   608.1  mean   650.8  max   700.0  spread   91.9 ps
    clk register                         9223 sinks  min   632.0  mean   668.1  max   719.1  spread   87.1 ps
    clk sram                               18 sinks  min   607.7  mean   633.9  max   666.0  spread   58.3 ps
    clk port registers, all               577 sinks  min   622.8  mean   648.6  max   677.2  spread   54.4 ps
    Mean register arrival for the port budgets: clk 656.3 ps, mgmt_clk 119.4 ps
    Port registers against that mean: -33.5 to +20.9 ps

Latency is 565 to 768 ps (run 8: 626 to 911 ps) and the skew 203 ps (run 8: 284 ps).

Static IR drop on the tree's database, estimated with ``analyze_power_grid`` from the M9 pins, OpenSTA's default
activity scaled to 200 mW with each SRAM at 6 mW as sign-off counts them, and the cells added after the grid step
joined to the supplies in memory:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD worst
     - VSS worst
   * - Run 10, after the tree
     - 7.31 mV (1.04%) at ``clkbuf_4_1__f_clock_tap_net_3_regs``, above stack p4
     - 8.63 mV (1.23%) at ``delaybuf_114_clk``, above stack p1
   * - Run 8, final, same method
     - 57.09 mV (8.16%)
     - 50.12 mV (7.16%)

With the SRAMs at 3 mW and the rest of the power in the logic, run 10 reads 1.47% and 1.70%. The tree's database
has no signal wires and none of global routing's repair buffers, and the power is an estimate, so sign-off's figure
on the routed layout is still to come.

Global routing
--------------

Global routing with its repairs took 85 minutes (run 8: 114). The repair of slew and capacitance, aiming 25% under
the limits, inserted 739 buffers in 383 nets (run 8: 296 in 167 nets). Setup repair took the 1,484 failing endpoints
to +0.033 ps, and hold repair inserted 1,314 buffers for a worst hold of +15.0 ps against the margin of 15 ps
(run 8: 2,092 endpoints under the margin, 872 buffers). No overflow, with 125,674 cells:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              741041        304312           41.07%             0 /  0 /  0
    M3             1420181        542781           38.22%             0 /  0 /  0
    M4             1302272        542510           41.66%             0 /  0 /  0
    M5             1929135        392813           20.36%             0 /  0 /  0
    M6             1838226        504846           27.46%             0 /  0 /  0
    M7             1716388         92743            5.40%             0 /  0 /  0
    Total          8947243       2380005           26.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1638569 um

The denser M7 straps and rail-end pairs cost no overflow: M7's resource fell from 1,780,404 to 1,716,388 (3.6%)
and its use rose from 4.92% to 5.40%, while M2 to M4 carry a little less than in run 8 (42.24%, 40.59% and 43.42%). The congestion
picture in ``doc/images/congestion.png`` is run 10's.

Detailed routing trial
----------------------

``make route ROUTE_END_ITERATION=1`` on twelve threads let the router run its passes 0 and 1 and stop, to see what
the denser grid costs before a full route. Pin access took 5 minutes, pass 0 39 minutes and pass 1 49 minutes, with a
peak of 47.8 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 44618.
    [INFO DRT-0199]   Number of violations = 4495.

Run 8 had 42,574 and 4,650 after the same passes (59 minutes for pass 1). The trial's stamp names its early stop, so
``make route`` routes again to the end.

Detailed routing
----------------

``make route`` on twelve threads routed to the end in the router's eighth pass (stage 3 hours 2 minutes, detailed
routing 2 hours 53 minutes, peak 47.8 GB). Violations after each pass, as the log counts them, with each pass's time:

.. code-block:: text

    pass 0   44618   45 min 43 s
    pass 1    4495   59 min 38 s
    pass 2    2740   35 min 56 s
    pass 3      53   21 min 03 s
    pass 4       7    5 min 05 s
    pass 5       6       48 s
    pass 6       6       50 s
    pass 7       0    3 min 32 s

Passes 0 and 1 gave the trial's counts, since the inputs are the same; they took 7 and 11 minutes longer than in
the trial, with the machine in swap at the peak.

ECO, run 10
-----------

``make eco`` (the flavor swaps alone) on the routed database, with the SPEF read once for each corner (commit
df5214d; before it, one read annotated only the slow corner). Extraction, timing and swaps took 11 minutes:

.. code-block:: text

    ECO before repair: setup worst slack -55.57898608014509 ps over 165 endpoints under zero, hold worst slack -14.756307346163638 ps over 7 endpoints
    ECO setup pass: 166 endpoints under 0 ps, 160 cells one flavor faster
    ECO hold pass: 432 endpoints under 15 ps, 39 cells one flavor slower
    ECO setup pass: 45 endpoints under 0 ps, 41 cells one flavor faster
    ECO hold pass: 420 endpoints under 15 ps, 23 cells one flavor slower
    ECO setup pass: 17 endpoints under 0 ps, 6 cells one flavor faster
    ECO hold pass: 412 endpoints under 15 ps, 4 cells one flavor slower
    ECO setup pass: 12 endpoints under 0 ps, 0 cells one flavor faster
    ECO hold pass: 412 endpoints under 15 ps, 3 cells one flavor slower
    ECO setup pass: 12 endpoints under 0 ps, 0 cells one flavor faster
    ECO hold pass: 411 endpoints under 15 ps, 0 cells one flavor slower
    ECO: 8698 of 125623 cells SL (6.92%)
    ECO after repair: setup worst slack -8.332556900014442 ps over 12 endpoints under zero, hold worst slack -14.756307346163638 ps over 7 endpoints

Routing cost 55.6 ps of setup against the +0.033 ps at global routing. 276 swaps took it to -8.3 ps over 12
endpoints, all in ``u_leaf_reader_p2`` from ``drain_position[0]`` to bits of ``leaf_entry``. A timing session on the
ECO's database (``report_checks`` at the slow corner, the SPEF read for each corner) shows why no swap is left: the
path runs 901 ps from the launching clock pin, through the register's fanout tree of eleven BUFx16f and BUFx24
buffers (fanouts up to 102 pins), a BUFx3 and five logic cells, all SL already, with 65.1 and 76.8 ps on its
two longest wires. The clock costs it little: the launching register's clock arrives at 683.4 ps and the capturing
register's at 611.8 ps, but 70.6 ps of reconvergence pessimism come back, so the two differ by 1.0 ps in effect. The
cause is the fanout of ``drain_position[0]`` across the leaf reader. The hold misses are scan input paths
(``scan_in[5]``, ``scan_in[10]``) and three shift paths at the fast corner, which met the 15 ps margin at global
routing; their cells are R already.

Fill and GDS (``make gds``) took 15 minutes, 12 of them in the stock final report; ``make pictures`` wrote the layout
picture ``doc/images/layout.png`` from this database.

Own checks, run 10
------------------

``scripts/own_checks.sh`` on run 10's final database, beside sign-off: ``SCAN SHIFT PASS`` (16 chains),
``XRESET PASS`` (initial credits complete in cycle 26 after release), ``VT CHECK PASS`` (SLVT 6.92% of 125,674
cells), ``FLOORPLAN CHECK PASS`` (16 chains cover all 28,846 scan registers, one clock each, none ending on a
synchronizer's first stage) and ``BENCH PASS`` (latency), ending ``OWN CHECKS PASS``.

Sign-off S10
------------

``signoff run signoff/sardonyx_are.toml -j 12 -D flow=flow --record`` on run 10's GDS, both modes, every corner, the
checkout at commit df5214d, from 20:02 to 21:00 (58 minutes). The tool's lines, notes and long locations cut:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  crossings    6 of 6 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  grid         7 of 7 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 687 s
    PASS  gatesim      22 of 22 items passed, 701 s
    PASS  macros       7 of 7 items passed, 738 s
    PASS  rtl          6 of 6 items passed, 920 s
    PASS  power        4 of 4 items passed, 1077 s
    FAIL  electrical   13 of 14 items passed, 1107 s
            fail pending/slew/*: nothing fails under the pending row sardonyx_are:electrical:slew/*: remove the row
    PASS  parasitics   3 of 3 items passed, 1109 s
    FAIL  slack        41 of 48 items passed, 1117 s
            fail setup/func/SS: -0.008333 ns (at least 0), u_leaf_reader_p2.drain_position[0]$_SDFFE_PN0P_/QN to u_leaf_reader_p2.leaf_entry[23]$_SDFFCE_PP0P_/D; 12 of 62634 endpoints miss, by 0.05281 ns in all
            fail hold/func/SS: -0.026864 ns (at least 0), scan_in[5] to u_run_writer.channel[0].band_data[138]$_DFF_P_/SI; 4 of 62602 endpoints miss, by 0.06867 ns in all [open: ...]
            fail hold/func/TT: -0.014701 ns (at least 0), scan_in[5] to u_run_writer.channel[0].band_data[138]$_DFF_P_/SI; 4 of 62602 endpoints miss, by 0.04576 ns in all [open: ...]
            fail hold/func/FF: -0.012716 ns (at least 0), scan_in[10] to u_leaf_reader_p0.queue_end[1][4]$_DFFE_PP_/SI; 8 of 62602 endpoints miss, by 0.04497 ns in all [open: ...]
            fail hold/shift/SS, hold/shift/TT, hold/shift/FF: the same figures as in func [open: ...]
    PASS  corners      11 of 11 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1344 s
    FAIL  ir           2 of 3 items passed, 1687 s
            fail pending/drop/*: nothing fails under the pending row sardonyx_are:ir:drop/*: remove the row
    PASS  exceptions   3 of 3 items passed, 2218 s
    PASS  constrained  19 of 19 items passed, 2220 s
    FAIL  clocks       15 of 17 items passed, 2220 s
            fail pending/slew/*: nothing fails under the pending row sardonyx_are:clocks:slew/*: remove the row
            fail port_skew/func/SS/clk: 0.05113 ns (at most 0.047059), u_leaf_reader_p0.queue_end[1][5]$_DFFE_PP_/CLK at 0.663, mean 0.6118; 5 of 601 port registers over [open: ...]
    PASS  sdc          21 of 21 items passed, 2220 s
    FAIL  routing      6 of 7 items passed, 3192 s
            fail pending/rules/*: nothing fails under the pending row sardonyx_are:routing:rules/*: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL sardonyx_are (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items that passed, from ``report.json``:

- ir: worst static drop 1.05% on VDD (7.34 mV at ``clkbuf_4_1__f_clock_tap_net_3_regs``) and 1.23% on VSS (8.63 mV at
  ``delaybuf_114_clk``) against 3% (S9: 8.35% and 7.09%). The estimate on the tree's database was 1.04% and 1.23%.
- routing: 0 rule violations, 0 shorts, 0 of 130,620 nets open; 1,363,784 um of wire and 1,566,807 vias. The SRAM
  stack gap took away S9's 8 M4 markers.
- clocks: clock pin slew at TT at most 47.7 ps (limit 60; S9: 103.6 ps on 2 pins); port skew at TT 30.4 ps and at FF
  19.6 ps; at SS 5 of 601 port registers over 47.06 ps, the worst 51.1 ps (S9: 7, 61.8 ps).
- electrical: no data pin over the 320 ps transition at any corner, the worst 311.6 ps at SS (S9: 236 pins at SS,
  worst 405 ps).
- power: 174.5 mW on the workload at TT (S9: 180.5 mW), of which 108.0 mW in the SRAMs and 15.7 mW in the clock
  tree.

The four stale pending rows (electrical and clock slew, IR, routing) are removed, the setup miss has a row of its
own, and the hold and port skew rows carry S10's figures. With that, every remaining failure of S10 stands on the
pending list.

Physical ECO trial, run 10
--------------------------

``make eco ECO_PHYSICAL=1`` on a copy of run 10's build folder, beside sign-off S10, with the detailed route on eight
threads. The clock moves hung the 9 port registers beyond 44 ps from the mean (656.7 ps; S10's worst,
``u_leaf_reader_p0.queue_end[1][5]``, among them, 52.7 ps in this view) on other leaf nets of their branch, 6.9 to
21.1 ps from the mean by the estimate; no clock pin was slow. The repair found no slew or capacitance violation and
took hold from -14.76 ps over 6 endpoints to +10.14 ps:

.. code-block:: text

    ECO after hold repair: setup worst slack -55.57898608014509 ps over 165 endpoints, hold worst slack 10.13858445696433 ps over 0 endpoints, 0 slew and 0 capacitance violations
    ECO: 98 new or changed cells, 839 cells beside them, 1839 nets to route again

The detailed route did not stop with DRT-1231 this time, but its pass 0 again went over the whole block: 63 minutes,
a peak of 44.6 GB, 6,115 violations at its end. Pass 1 was running when this record was written; the stage has
not reached its end, and the setup that the flavor swaps left (-8.3 ps) is not among what it repairs.

What is open
------------

Setup at SS in func (-8.3 ps, 12 endpoints), hold on the scan inputs at every corner (-26.9 ps at SS) and the port skew
of 5 registers at SS (51.1 ps). The physical ECO (``make eco ECO_PHYSICAL=1``) moves port registers and mends hold with
buffers, but its detailed route has not yet run to the end on any run (on run 10 its first pass took an hour over
the whole block); it does not mend setup.
