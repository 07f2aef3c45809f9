Run 11: drain select copies, chain ends by clock arrival, port hold margin and delay cells for hold
===================================================================================================

Run 11 is the whole flow from a clean build folder (the machine had been replaced, so no earlier database was left)
with the changes that sign-off S10 of run 10 called for. Its figures are the flow logs' own lines, ``make
place-report`` and ``make clock-report``. Stages ran on ten threads, the tree and global routing of the delay cell
variant on five beside them.

Causes and changes
------------------

Setup at SS. S10's 12 failing endpoints all ran from ``u_leaf_reader_p2.drain_position[0]`` through eleven BUFx16f
and BUFx24 to ``leaf_entry`` bits. Each leaf reader now keeps one copy of the drain position and slot select for
each group of eight entry bits (design review F5), and synthesis keeps them apart: 109,377 cells against 108,532.
Setup is also repaired with 20 ps of margin at the tree and at global routing, since run 10 read +0.033 ps at global
routing and -55.6 ps on the routed wires. That margin is a first figure from run 10's worst path, not yet a
correlation of global routing against extraction.

Hold on scan inputs and port skew. S10's misses were chain heads (``scan_in[5]``, ``scan_in[10]``) and port
registers up to 51.1 ps from the mean arrival, several of them chain ends, which the flow's own clock report did
not count among the port registers. The tree now takes each chain's head among the registers clocked up to 20 ps
before the mean arrival and its tail among those up to 20 ps after it, each the nearest to its pin, and the flow's
reports count the chain ends (601 port registers, as sign-off counts them). The flow's own constraint mode repairs
every data port's path against minimum delays 25 ps under the interface's, since routing moved those paths by up to
about 40 ps in run 10. Sign-off's modes keep the interface's delays.

Hold buffers. The tree's report now counts hold buffers by the pin that they delay. The platform bars every xp67
cell, the HB delay cells among them, so hold repair strings BUFx2 cells. ``HOLD_DELAY_CELLS`` frees the HB cells for
the tree's repair, and the tree was run both ways on the same placement.

Synthesis and placement
-----------------------

Synthesis took 2 minutes and the floorplan 1. Placement took 1 hour 39 minutes (run 10: 1 hour 46), nearly all in
the step that buffers and repairs: repair of slew and capacitance 36 minutes (8,284 buffers in 2,251 nets, 2,250
slew violations) and setup repair of all 3,751 failing endpoints 57 minutes. Stage times and peak memory from the
logs (``genElapsedTime.py``):

.. code-block:: text

    1_2_yosys                        129 s     689 MB
    2_1 to 2_4 floorplan              67 s    1357 MB
    3_3_place_gp                     257 s    1995 MB
    3_4_place_resized               5680 s    1603 MB
    3_5_place_dp                      87 s    1611 MB
    4_1_cts                         1713 s    3750 MB

The placement report (slow corner, ``func``, ideal clocks):

.. code-block:: text

    cells 109298, cell area 19771 um2, macros 28010 um2, taps 233 um2
    utilization 54.7% of the 87833 um2 core
    SLVT 9049 of 109298 cells, 8.3%
    worst slack max -16.12
    tns max -127.57
    u_leaf_reader_p4 -> u_leaf_reader_p4                    6     -16.1
    u_merge_tree -> u_merge_tree                            8     -12.0
    u_formatter -> u_formatter                              2     -11.1
    u_rx_ingress -> u_rx_ingress                            9      -1.9

No ``leaf_entry`` path is among the failing ones. The worst runs from ``ring_row[0]`` of a leaf reader through its
credit arithmetic to ``free_rows[7]``, and the tree nodes' worst from a level 1 FIFO's count through a select
buffered by five BUFx12f to a level 2 head.

In the placement picture the north band is empty at both ends and the west end is nearly empty, while the center
and the band around the inner leaf columns are full. On global placement, registers of leaf reader p3 sat beside
window SRAM 0, in the formatter channel, not beside their own stack.

Clock tree
----------

The tree took 28.5 minutes (run 10: 35), 24 of them in the repair. Scan chain ends came out between -19.6 and +19.8
ps of the mean arrival. Repair met setup with its 20 ps margin, and hold ended at -26.23 ps (run 10: -33.85) after
2,286 insertions. The hold buffers, by the pin that they delay:

.. list-table::
   :header-rows: 1

   * - Hold buffers before
     - BUFx2 only
     - HB delay cells freed
   * - combinational logic
     - 4,398
     - 2,218
   * - register data or enable
     - 902
     - 302
   * - scan input
     - 3,145
     - 2,241
   * - SRAM pin
     - 1,623
     - 501
   * - all
     - 10,068
     - 5,262
   * - worst hold after repair
     - -26.23 ps
     - -22.48 ps

Freeing the HB cells halves the hold buffers, with setup repair the same on both. The scan inputs still take 2,241
of them. Clock figures at the slow corner in ``func`` (``make clock-report``, BUFx2 variant):

.. code-block:: text

    clk clock_gate                        172 sinks  min   441.9  mean   508.4  max   581.9  spread  140.0 ps
    clk gated_register                  19528 sinks  min   569.2  mean   611.5  max   653.3  spread   84.1 ps
    clk register                         9503 sinks  min   602.1  mean   630.1  max   691.9  spread   89.8 ps
    clk sram                               18 sinks  min   565.1  mean   602.0  max   645.4  spread   80.3 ps
    clk egress output registers           291 sinks  min   579.3  mean   586.9  max   613.6  spread   34.3 ps
    clk port registers, all               577 sinks  min   579.3  mean   603.2  max   623.4  spread   44.1 ps
    Mean register arrival for the port budgets: clk 617.6 ps, mgmt_clk 119.0 ps
    Port registers against that mean: -38.3 to +5.8 ps

Latency is 526 to 739 ps (run 10: 565 to 768 ps). The egress output registers, behind the clock gate of the pin
registers, arrive earliest, up to 38.3 ps before the mean midway between early and late (41.9 ps in late arrival).
That is inside 47.06 ps here with about 9 ps to spare, and the routed figure is still to come. A later arrival for
that branch is the next step if routing takes it over.

Trials of the tree's hooks
--------------------------

The tree's hooks were tried first on run 11's global placement with the repair left out. Three things came out of
the trials. The drivers check of the chains' stitch searched each net at each of its loads and took about 20 minutes;
drivers are now taken once per net (26 seconds for the whole stitch). Moving port registers to other nets of their
branch moved 38 of 55 registers beyond 20 ps and left the range as it was (-25.4 to -25.1 ps), since the nets of a
branch arrive together, so the tree does not move them. After the stitch and detailed placement, the clock skew
report stopped twice on a stale clock pin (signal 11 in ``ClkSkews::reportClkSkew``), with and without the moves, so
the tree reports skew only before its repair. Rebuilding the timing graph with ``sta::network_changed`` dropped the
clocks (STA-0351, after which repair found nothing to do), and was taken out again.

The delay cell variant was taken on to global routing and detailed routing, and the HB cells are the default from
here on (``HOLD_DELAY_CELLS`` in the tree's settings). Its stamps were renamed to the hashes of those settings, since
the variant had run with exactly them given on make's command line.

Global routing
--------------

Both variants went through global routing side by side, the BUFx2 variant on ten threads and the HB variant on five.
The first global route left no overflow in either (27.51% and 27.30% of the resource used, 1,690,689 and 1,675,385
um of wire; run 10: 26.60% after its repairs). Pin access took 10.6 minutes, the route 4.5, the repair of slew and
capacitance 18 (1,180 buffers in 623 nets, aiming 25% under the limits) and the setup and hold repair 37 (707 hold
insertions). The HB variant's stage took 72.7 minutes at a peak of 6.0 GB. The BUFx2 variant was stopped in its
hold repair, where its worst hold had stayed at -23.45 ps for 600 iterations on ``head_a[27]`` of a level 2 node
(SI), while the HB variant met the margin. After the repairs, the congestion report lists two gcells at the west
edge of a level 1 FIFO (x 204 um, y 101 um) one track over.

``make grt-report`` on the HB variant's database (global routing parasitics, both corners, ``flow`` mode):

.. code-block:: text

    Global routing: 121586 cells without taps and SRAMs, 5958 of them hold cells
    Global routing: setup worst slack -20.56 ps over 8 endpoints
    Global routing: hold worst slack 14.35 ps over 0 endpoints
    tns max -53.19

Setup does not meet at global routing, unlike run 10 (+0.033 ps). The worst paths run from
``u_leaf_reader_p5.g_drain[0].slot_copy`` through the leaf reader's take and last-item logic (a QN fanout of 10 and
two BUFx6f, then an AOI21 with 220 ps of slew) to a register's D (-20.6 ps) and to that copy's own D (-8.4 ps), and a
gating check of the window reader's row gate (-8.8 ps). The synthesized netlist shows why: ``drain_position`` and
``drain_slot`` are gone, merged into group 0's copies, whose next state is the same. Group 0's copy therefore drives
the whole fanout that the original registers had, and the take logic besides. The copies were kept apart from each
other by their keep attribute, but the original registers had none. With a keep attribute on the slot state's
process too, flow synthesis keeps all four registers in each leaf reader (702 registers in ``u_leaf_reader_p5``
against 698). That change is in the RTL for the next run; run 11 carries on with the merged netlist.

Detailed routing
----------------

``make route`` on twelve threads started at 02:41 on the HB variant. Pin access took 4 minutes and pass 0 38.7
minutes, ending with 45,766 violations at a peak of 45.6 GB (run 10: 44,618 in 45.7 minutes at 47.8 GB, on the
same thread count). That is over the 40 GB that a step may take, so the thread count or the router's load must come
down in the next run. Pass 0's violations by kind and layer:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    509      0    515      0    168      0     68      0
    EOL                  0   1419      0    162      0    349      0     83      0     42      0      8
    Metal Spacing      531    695      0    721      0    926      0    703      0   1931      0     34
    Recheck             36   9397      0   6349      0   2266      0    664      0    111      0      7
    Short                0   1989     98    463     12    585     94    386     26    420      1     26
    eolKeepOut           0  10737      0    734      0   1726      0    440      0    308      0     27

The route ended with 0 violations after the router's pass 6, 2 hours 34 minutes of routing and 2 hours 41 minutes
for the stage (run 10: 2 hours 53 and 3 hours 2), at a peak of 47.7 GB, with 1,398,787 um of wire. Violations after
each pass, as the log counts them, with each pass's time:

.. code-block:: text

    pass 0   45766   38 min 40 s
    pass 1    4883   57 min 16 s
    pass 2    2981   34 min 58 s
    pass 3      39   17 min 38 s
    pass 4       2    1 min 40 s
    pass 5       2    0 min 00 s
    pass 6       0    3 min 54 s

On the router's database, extracted with OpenRCX in a session of its own and timed at the slow corner alone in the
flow's mode, the worst setup slack is -20.26 ps before any ECO, against -20.56 ps on global routing's estimate:
unlike run 10 (+0.033 ps at global routing, -55.6 ps routed), global routing's estimate held on the worst path. The
endpoint-by-endpoint comparison follows below.

For the next run
----------------

Besides the keep attribute on the drain registers, the tree now puts a BUFx4f after each clock gate whose port
registers arrive more than 15 ps early on average (at least 8 of them). On run 11's tree database the egress pin
gate's 285 registers were 34.1 ps early on average, and with the buffer all 601 port registers came to -24.9 to
+19.3 ps of the mean late arrival (from -41.9 to +19.6 ps), in a trial session that only inserted the buffer and
legalized.

The physical ECO's route (``flow/eco_route.tcl``) now takes the clock nets' nondefault rule off the wires it keeps
for the route and puts it back afterwards, and lists any kept net that the router rerouted. On ORFS's gcd design,
with five buffers, two resizes and a clock pin move, the router without this saw spacing violations at clock sinks on
kept clock wires, whose rule tapering it does not read, and rerouted five untouched nets in a fourth pass (21.1 s).
With the rule off it routed only the nets without wires, in two passes (11.2 s), and every untouched net came back
identical. Each pass still visits the whole die, so the time on this block is still to be measured.

What was not done: placement was not changed for congestion, so the center column and the north band are as full as
in run 10 and the band's ends as empty (congestion picture of this run's global routing). No correlation of global
routing against extraction has been made, since no routed database of this run existed yet.

Global routing against extraction
---------------------------------

``make correlate`` timed global routing's 293 worst setup endpoints (slack under 30 ps) on global routing's estimate
and again on the router's extracted wires, at the slow corner alone in the flow's mode. Routed minus estimated slack:

.. code-block:: text

    endpoints 293
    mean +11.3 ps, from -39.9 to +84.9 ps
    1st percentile -38.0 ps, 5th -28.4 ps, 10th -15.3 ps, median +13.1 ps
    23 endpoints lose more than 20 ps, 48 more than 10 ps
    data arrival -89.0 ps on average (-174.9 to -25.1), capture clock arrival -72.4 ps (-88.5 to -48.5)

Both the data and the clock arrive 70 to 90 ps earlier on the extracted wires than on global routing's estimate, so
most endpoints gain a little, while the tail loses up to 40 ps. The worst losers are the B heads of the first level 2
node (``head_b[50]`` to ``head_b[63]``, +20 to +29 ps on the estimate, -5 to -19 ps routed) and the window writer's
``tail_entry`` bits. Global routing's repair now keeps 30 ps of setup margin (it was 20), which covers all but one
endpoint in twenty, and leaves that tail to the flavor ECO.

The stages after detailed routing
---------------------------------

Run 11 went on from its routed database with the ECO and final steps called directly, not through ``make``: the
stage hashes had moved on with later commits to the tree and global routing hooks, and ``make`` would have built
those stages again. The figures below belong to run 11's database with the ECO of the commit named.

The first flavor ECO (commit 43bff89) took setup from -20.26 to +0.18 ps in 62 swaps, and left hold at -15.94 ps on 5
endpoints of the flow's own mode, which holds port paths to 25 ps more than the interface. Sign-off S11 then ran on
that database (``signoff run signoff/sardonyx_are.toml -D flow=flow_hb --record``):

.. code-block:: text

    SIGNOFF FAIL sardonyx_are (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks
    setup/func/SS      +0.181 ps  u_run_writer.channel[0].band_valid to busy_flags[11]
    hold/func/FF       -1.764 ps  u_leaf_reader_p2.g_slot[0].slot_data[208] QN to u_leaf_reader_p1...slot_data[174] SI,
                                  1 of 63,162 endpoints (the same in shift)
    hold/func/SS, TT   +1.049 ps, +2.294 ps
    slew/func/SS       2 pins over 320 ps: a scan input fed by hold12630 (HB4xp67_R), 343.5 and 342.1 ps
    port_skew/SS/clk   48.04 ps (at most 47.06), u_merge_tree.g_level1[0].u_fifo.g_group[0].g_row[0].row[48],
                       2 of 601 port registers over; TT 25.8 ps and FF 25.3 ps pass
    routing            1 corner spacing on M4 between nets _054945_ and net8747 at (539.145, 102.756) um
    power 174.8 mW, IR drop 0.91% (VSS) and 0.90% (VDD), wire 1,398,790 um, DRC, LVS, equivalence,
    gate-level simulation and mutants pass

Setup at SS in ``func`` passes for the first time, as do the scan input paths' hold at every corner. Each miss left
has one cause:

- The hold miss is a scan hop with no cell between the two registers, so the ECO had no cell to slow.
- The slew miss is an HB4 delay cell driving a scan input's wire.
- The late port register is a scan chain tail that the tree chose at +19.8 ps of the mean arrival, and that routing
  moved to +48.0 ps. Four other tails chosen at +18 to +20 ps came out near the limit too.
- The router's own check passed the corner spacing marker.

The flavor ECO (``flow/eco.tcl``) now also slows the launching register of a hold path that has no other cell,
swaps a driver one flavor faster where a pin's slew lies within 20 ps of the limit at the slow corner, and swaps the
clock buffer of a port register lying more than 44 ps (late arrival) from the mean one flavor faster or slower, each
pass guarded so that it is taken back if setup or hold gets worse. On run 11's routed database it swapped the
clock buffers of 6 port registers (+44.3 to +51.8 ps late arrival) to SL, 1 scan hop's launching register from L to
R, and the HB4 delay cell from R to L, and ended with setup +0.18 ps in the flow's mode. The tree now takes chain
heads and tails within 10 ps of the mean (commit b47f007), for the next run.

Sign-off S12 on that database: ``SIGNOFF FAIL``, 26 passed, with the clocks (port skew) and electrical (slew) checks
passing, routing open on its pending row, and hold still -1.764 ps at FF on the same scan hop. The scan hop pass had
swapped another register: the ECO looked cells up by the timer's full names, whose brackets are bare while the
database escapes them, so no register with brackets in its name was ever found. With cells taken by their database
pins (commit 40327d1) the pass slowed 144 launching registers of scan hops, S11's among them (setup slack 560.5 ps at its output),
and setup stayed at +0.18 ps. Sign-off S13 ran on that database (fill, final and GDS in a folder of their own,
``flow_s13``):

.. code-block:: text

    SIGNOFF OPEN sardonyx_are (not signed off): 27 passed; open: routing
    setup/func/SS      +0.181 ps  u_run_writer.channel[0].band_valid to busy_flags[11]
    setup/func/TT, FF  +160.2 ps, +233.1 ps
    hold/func/SS       +1.049 ps  (TT +5.062 ps, FF +1.537 ps; the same in shift)
    port_skew/SS/clk   43.3 ps of 47.06, 0 of 601 port registers over (TT 23.4 ps, FF 25.3 ps)
    slew/func/SS       298.5 ps worst, no pin over 320 ps
    routing            the corner spacing marker on M4 of S11, on its pending row
    power 174.8 mW, IR drop 0.90% (VDD) and 0.91% (VSS), DRC, LVS, equivalence, gate-level simulation and
    mutants (27 of 30 and 19 of 20) pass; own checks pass on the same database

Routing the corner spacing marker's two nets again was first tried on S13's database with ``flow/eco_route.tcl`` on eight
threads, beside S13 and run 12's global routing. Pin access over the whole die took 10 minutes, and the router's
first pass stood at 20.7 GB after 1 minute 47 seconds (10%, with the two nets still to route), after which the
machine ran out of memory and the route was stopped at 10:00. A route of two nets thus costs what a route of the
whole block costs in memory, and more than the time left in the session, and the marker stayed in ``signoff/pending`` for S13.


The marker's two nets routed in a window: S14 and S15
-----------------------------------------------------

The two nets of the marker were then routed again in a window (``eco/late_route.tcl`` and ``eco/late_merge.tcl`` of
commit 293ee80, called by hand): their wires were taken off S13's ECO database and new guides given by an
incremental global route, and a copy of the database cut down to a window of 32.2 x 35.7 um around them (521.8 to
554.0 um in x, 79.6 to 115.3 um in y) kept the 3,495 routed nets and the cells that reach into it, took 123,035 nets
and 126,487 cells away, and shrank the die and the gcell grid to the window. Every kept net lost its guides, so that
the router routed only the two nets. The session took 5 minutes 46 seconds at 3.35 GB on four threads; the router's
checker left 201 markers in the window, none of them on the two nets, all of them the cut's own (minimum area of the
pins that the new die clips, end-of-line and spacing markers on kept wires, which the router's checker found on the
cut copy before any route). The merge put the two new wires into the whole database in about a minute. Two earlier
tries stopped: the router's track assignment on a kept guide that the new die clipped to a sliver on its edge
(DRT-0406), and, with the kept nets' guides cleared only where they reached the edge, the router's 18th pass on a
kept net that it had ripped up beside the cut's markers and could not route again (DRT-0255). The route now ends
after its first passes and clears every kept net's guides.

Fill, the final report and the GDS then ran in a folder of their own (``flow_s14``, 12 minutes on four threads).
Sign-off S14 on it (``signoff run signoff/sardonyx_are.toml -D flow=flow_s14 --record``, 59.5 minutes, 19.6 GB at
its peak) failed only on the pending row, whose marker was gone:

.. code-block:: text

    FAIL  routing      6 of 7 items passed, 3540 s
            fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row
            sardonyx_are:routing:rules/Corner_Spacing/M4: remove the row
    SIGNOFF FAIL sardonyx_are (not signed off): 27 passed; failed: routing

With the row taken out of ``signoff/pending``, sign-off S15 ran on the same database (``--out`` of its own):

.. code-block:: text

    SIGNOFF PASS sardonyx_are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS      +0.181 ps   (TT +160.2 ps, FF +233.1 ps; shift +6.50 ns at SS)
    hold/func/SS       +1.049 ps   (TT +5.062 ps, FF +1.537 ps; the same in shift)
    port_skew/SS/clk   43.3 ps of 47.06 allowed
    clock slew 53.2 ps at TT, DRC 0, router violations 0, IR drop 0.91%, power 174.8 mW
    wire 1,398,791 um, 1,558,504 vias, 121,586 placed cells, utilization 56.8%
    mutants 27 of 30 and 19 of 20 caught

The own checks (``scripts/own_checks.sh``) pass on the same database, and the hand-off views built from it
(``make views-files-check FLOW_WORK=build/flow_s14`` with its GDS named as the stamp) were read back, 18 of 18 items
passing. S15 is the block's first ``SIGNOFF PASS``. It is not the closure that the flow must give: run 11 predates
the leaf readers' kept drain registers, its stages after detailed routing were called by hand, and the marker's two
nets were routed by hand in a window, none of it from one ``make signoff`` on a clean checkout.


Placement density trial
-----------------------

Run 10's and run 11's placement pictures show the cells packed in the center and the north band's ends nearly
empty, with a density target of 0.62 against a standard cell share of the area outside the macros of about a
third. The trial placed run 11's floorplan at three targets and routed each global placement alone (high-fanout
nets left out, since they are not yet buffered, and the flow's layer adjustments):

.. code-block:: text

    target  wire (GRT)    M2      M3      M4      M6      overflow
    0.45    1,397,415    39.05%  35.72%  42.66%  21.91%  3
    0.52    1,344,436    35.38%  33.30%  40.12%  21.96%  6
    0.62    1,291,370    32.10%  30.79%  36.71%  22.82%  1

A lower target spreads the cells into the empty band but lengthens the wires by 4 to 8% and fills the lower
layers more, so the target stays at 0.62. With a flat layer adjustment of 0.5 in a first try of the same trial, the
gcells over capacity lay in the SRAM channels of peers 3, 4 and 0, on the SRAM data buses (``read_data1`` of leaf
reader p4, ``leaf_write_data``) and the formatter's ``beat_data``, which points at the channels' width and the
stacks' pin sides rather than at the cells' density. No floorplan change was tried.
