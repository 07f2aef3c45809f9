Run 12: drain registers kept apart, chain ends within 10 ps, a late branch for early port registers
===================================================================================================

Run 12 is the whole flow from a clean build folder at commit b47f007, with what run 11 and its sign-offs called for:
the keep attribute on the leaf readers' original drain registers (design review F5), chain heads and tails within
10 ps of the mean clock arrival, a buffer after each clock gate whose port registers arrive early, the HB delay
cells for the tree's hold repair and 30 ps of setup margin at global routing (from the correlation in run 11's
record). Stages ran on ten threads, beside sign-off runs S11 to S13 and other work on the same machine, so its
stage times are longer than run 11's on the same settings. Figures are the flow logs' own lines and ``make
place-report``.

Synthesis and placement
-----------------------

Synthesis took 4 minutes and the floorplan 2. Placement took 2 hours 16 minutes (run 11: 1 hour 39 minutes, alone
on the machine for most of it): repair of slew and capacitance 41 minutes (8,198 buffers in 2,222 nets, 2,222 slew
violations) and setup repair of all 4,315 failing endpoints 94 minutes, which ended at +0.05 ps. The placement
report (slow corner, ``func``, ideal clocks, after detailed placement):

.. code-block:: text

    cells 109108, cell area 19769 um2, macros 28010 um2, taps 233 um2
    utilization 54.7% of the 87833 um2 core
    SLVT 8053 of 109108 cells, 7.4%
    worst slack max -10.60
    tns max -97.44
    u_leaf_reader_p4 -> u_leaf_reader_p4                   13     -10.6
    u_formatter -> u_formatter                              3      -5.3
    u_merge_tree -> u_merge_tree                            3      -2.2
    u_leaf_reader_p2 -> u_leaf_reader_p2                    4      -1.4

Clock tree
----------

The tree took 41.6 minutes (run 11: 28.5) at a peak of 3.8 GB, 37 of them in the repair. Chain heads came out
between -9.9 and -0.0 ps of the mean arrival and tails between +0.1 and +9.1 ps. The port registers lie from -21.2
to +31.0 ps of the mean late arrival of 695.5 ps (run 11: -42.0 to +19.8 ps of 661.4 ps), so the early egress
registers of run 11 are gone from the edge. Setup met its 20 ps margin, and hold ended at +9.64 ps, under the 15 ps
margin but above zero (run 11: -22.48 ps), with 5,373 hold cells:

.. code-block:: text

    Hold buffers before logic                      2025
    Hold buffers before register data or enable     301
    Hold buffers before scan input                 2457
    Hold buffers before SRAM pin                    590

Global routing
--------------

Pin access took 6.6 minutes and the first route 5.4, with no overflow (27.23% of the resource used, 1,671,237 um of
wire; run 11: 27.30%). The repair of slew and capacitance then took 22 minutes (1,212 buffers in 634 nets, 690
cells resized), and the incremental route of the nets that it and detailed placement changed ended with three gcells
one track over, which stops the stage (GRT-0116):

.. code-block:: text

    (409.83, 53.01) um  capacity 5, usage 6   leaf_write_data[769], u_leaf_reader_p4.read_data1[101..109]
    (436.05, 53.01) um  capacity 6, usage 7   u_leaf_reader_p4.read_data1[99..107], load_row[147]
    (435.48, 53.01) um  capacity 6, usage 7   u_leaf_reader_p4.read_data1[99..113], load_row[147]

The three lie over peer 4's upper SRAM (x 404.0 to 437.2 um, y 48.3 to 95.1 um), where the macro blocks M1 to M4, on
the read data of that SRAM on its way to leaf reader p4. The same buses led the overflowed gcells in the placement
density trial of run 11's record. Peer 4's stack is mirrored, so its pins face the channel that it shares with peer
5, east of it, while 648 of leaf reader p4's 704 registers sit west of the stack (mean x 374.7 um on the tree's
database), toward the tree, so its read data crosses the macro. Run 11 passed this step with two gcells over elsewhere, so the margin is small either way. Turning the stacks
nearest the center so that their pins face their leaf readers, or widening the channels there, is the change to judge
at global routing next; run 12 has stopped at this stage and resumes from its tree.

Global routing again, with more of M5 to M7
-------------------------------------------

The gcells over capacity lie where M6 is the only horizontal layer, over an SRAM that blocks M1 to M4, while the
first route had used 20.9% of M5, 28.7% of M6 and 5.5% of M7. The global router now holds M5 to M7 back by 0.1
instead of 0.2 (commit d0242c9), which gives each gcell over a macro about one more M6 track, and run 12 resumed from
its tree with that alone (``make global-route``, ten threads, beside other work). The stage passed in 74.6 minutes
at 5.9 GB: pin access 6.9 minutes, the first route 2.6 minutes with no overflow (24.36% of the resource used: M2
40.75%, M3 37.21%, M4 40.75%, M5 17.21%, M6 26.40%, M7 3.73%), the slew repair 14 minutes (886 buffers in 458 nets,
584 cells resized) and its route with no overflow, then the setup and hold repair 48 minutes (1,625 endpoints under
the 30 ps margin, 156 buffers, 1,292 cells resized, 15 cloned; 495 hold endpoints, 626 hold buffers) and its route
with no overflow. ``make grt-report`` on the result, slow corner, ``func``:

.. code-block:: text

    Global routing: 120940 cells without taps and SRAMs, 5999 of them hold cells
    Global routing: setup worst slack 5.297540205469323 ps over 0 endpoints
    Global routing: hold worst slack 14.48363657022616 ps over 0 endpoints

The repair stopped short of its 30 ps margin (RSZ-0062) at +5.3 ps, so by run 11's correlation (routed slack down
to 40 ps below global routing's, 28 ps or more for one endpoint in twenty) some endpoints will need the flavor ECO
after detailed routing, as in run 11.

Detailed routing and the flavor ECO
-----------------------------------

Detailed routing (``make route``, twelve threads, the machine otherwise nearly idle, with small trials of the
window route beside it) took 2 hours 11.6 minutes at 48.9 GB resident (the router's own peak 47.7 GB, about 10 GB of
it in swap at times) and ended with no violation:

.. code-block:: text

    pass      0       1      2      3    4   5   6   7   8
    markers   46,994  4,867  3,246  81   8   14  1   1   0

The flavor ECO (``make eco``, 6.7 minutes at 3.9 GB) started from setup -0.107 ps on one endpoint at SS in the
flow's mode, hold -7.95 ps on 6 endpoints of that mode (whose port paths are held 25 ps beyond the interface), and
no port register beyond 44 ps of the mean arrival. It swapped one cell for setup, 330 launching registers of scan
hops and 9 slew drivers, took back its other hold pass (which would have left a setup miss), and ended at setup
+0.209 ps with hold unchanged, 9,443 of 120,889 cells SL (7.81%). So global routing's 30 ps margin left the routed
database within 0.11 ps of meeting setup before any ECO (run 11: -20.26 ps). ``make gds`` followed, and sign-off S16
(``signoff run signoff/sardonyx_are.toml -D flow=flow --record``, 50 minutes) on it:

.. code-block:: text

    SIGNOFF FAIL sardonyx_are (not signed off): 27 passed; failed: clocks
    fail slew/func/TT: 60.588 ps (at most 60), u_run_writer.leaf_write_data[566]$_DFF_P_/CLK; 1 of 29200 pins over
    (the same in shift)
    setup +0.209 ps at SS; hold +8.544 ps SS, +5.253 ps TT, +1.825 ps FF; port skew 27.1 ps
    routing, DRC, LVS, IR 1.24%, equivalence, gate-level simulation, mutants pass; 120,940 placed cells,
    wire 1,356,885 um, 174.3 mW

The flavor ECO's slew pass looked at data pins at SS only. The pin's register hangs on a branch net of eleven leaf
buffers (``clknet_4_1__leaf_clock_tap_net_3_regs``, 82 um of wire), 42 um from the BUFx12f (L) that drives it; every
other register clock pin read under 35 ps. Timed alone with sign-off's parasitics of S16, the pin read 64.98 ps at SS
and 60.59 ps at TT, and with the driver's master replaced (same session, one corner loaded):

.. code-block:: text

    driver             SS (ps)   TT (ps)   same footprint
    BUFx12f_L (as is)  64.98     60.59     -
    BUFx12f_R          69.74     62.84     yes
    BUFx12f_SL         62.33     59.35     yes
    BUFx16f_L          61.76     58.60     no
    BUFx24_SL          58.37     56.88     no

So the flavor ECO (``flow/eco.tcl``, commit abd1705) got a clock slew pass ahead of its other passes: each register
clock pin over ``ECO_CLOCK_SLEW_PS`` (60 ps) at the slow corner gets its clock buffer one flavor faster. It runs
unguarded, since the buffer also moves the clock of the registers below it and the setup and hold passes after it
mend what that costs. ``make eco`` (only its stage was redone, its hash having changed) swapped that one buffer; setup
stayed at +0.209 ps and the flow's hold figure at -7.95 ps, 9 slew drivers and 330 scan-hop registers as before.
``make gds`` followed (8 minutes), then sign-off S17 (``signoff run signoff/sardonyx_are.toml -D flow=flow --record``,
42.6 minutes at 16.6 GB resident) and the own checks:

.. code-block:: text

    SIGNOFF PASS sardonyx_are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass slew/func/TT: 59.35 ps (at most 60), u_run_writer.leaf_write_data[566]$_DFF_P_/CLK; 0 of 29200 pins over
    setup +0.209 ps SS, +170.774 ps TT, +233.575 ps FF (func); hold +8.544 ps SS, +5.253 ps TT, +1.825 ps FF
    port skew 27.1 ps at SS (0 of 601), data slew 299.7 ps at SS, IR 1.24%, 174.3 mW, 120,940 placed cells,
    wire 1,356,885 um, 0 DRC markers judged, LVS and routing clean
    OWN CHECKS PASS (SLVT 7.81% of 120,940 cells)

The run table (``runs/signoff.csv``) now holds S17's figures. Every stage of run 12 was built by ``make`` from a clean
build folder, but over three sessions and far beyond 6 hours, so this is not the one ``make signoff`` that the
closure asks for.

