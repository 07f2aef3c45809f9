Runs 8 and 9: the frozen RTL and outline through global routing
================================================================

Run 8 is the whole flow from a clean build folder on the frozen RTL (commit b2c74c1), the frozen outline and the
power grid of commit ce63d0f, with the flow of commit 0ffc10b through global routing. Its figures are the flow
logs' own lines (``build/flow/logs``) and the clock figures of ``make clock-report``. Run 9 took run 8's placement
through a tree whose scan chains were stitched in clock arrival classes (commit e619f36, reverted in edea1e9).
Both ran on six threads each, side by side.

Placement
---------

The same placement as run 7, to the picosecond, since the inputs are the same: global placement in 5 minutes,
``repair_design`` in 30 minutes (8,282 buffers in 2,150 nets), then setup repair from -635.3 ps over 3,462 endpoints
to -22.64 ps (TNS -55.16 ps) in 74 minutes. The placement stage took 1 hour 45 minutes, most of the run's time
before routing.

Clock tree, run 8
-----------------

The tree took 30 minutes, 26 of them in repair at both corners. Before repair 1,177 endpoints failed setup, and
5,064 failed hold at the fast corner. Repair left setup at -19.91 ps (TNS -39.05 ps) and the worst hold at
-85.41 ps, with 1,799 hold buffers (the flow's count). Slow corner, ``func``, placement parasitics with the tree's
wires on M5 (``make clock-report``):

.. code-block:: text

    clk clock_gate                        172 sinks  min   567.9  mean   654.4  max   713.7  spread  145.8 ps
    clk gated_register                  19528 sinks  min   728.8  mean   779.7  max   827.1  spread   98.4 ps
    clk register                         9223 sinks  min   768.6  mean   806.9  max   910.8  spread  142.3 ps
    clk sram                               18 sinks  min   713.1  mean   752.8  max   809.3  spread   96.2 ps
    mgmt_clk register                      97 sinks  min   152.6  mean   154.3  max   155.8  spread    3.2 ps
    clk port registers, all               577 sinks  min   779.1  mean   784.7  max   817.4  spread   38.4 ps
    Mean register arrival for the port budgets: clk 739.0 ps, mgmt_clk 146.9 ps

These arrivals are late ones, with the 5% late derate, while the mean register arrival for the port budgets lies
midway between early and late. Compared so, the port registers seemed 40 to 78 ps late, more than the 47 ps (5% of
the period) that sign-off allows. ``make clock-report`` now takes every arrival midway between early and late, as the
mean is taken, and on the same database it reads:

.. code-block:: text

    clk gated_register                  19528 sinks  min   683.8  mean   730.5  max   775.5  spread   91.7 ps
    clk register                         9223 sinks  min   720.8  mean   756.9  max   855.4  spread  134.6 ps
    clk sram                               18 sinks  min   669.7  mean   708.3  max   762.4  spread   92.7 ps
    clk port registers, all               577 sinks  min   730.2  mean   735.2  max   766.7  spread   36.6 ps
    Mean register arrival for the port budgets: clk 739.0 ps, mgmt_clk 146.9 ps
    Port registers against that mean: -8.8 to +27.8 ps

So the port registers lie within 30 ps of the mean on the tree's database with placement parasitics. Sign-off's
clocks check has not judged it yet on a routed layout. The tree's hold repair inserted 1,799 buffers by its own count
(RSZ-0032), while 10,287 instances carry a name starting with ``hold`` after it; run 9's 10,580 is the flow's count
as well, where both figures agree.

Clock tree, run 9
-----------------

The chains were stitched again on the tree with the leaves of each band taken in classes of 40 ps of clock
arrival, latest first, each class swept out and back along the band. The stitching printed, per chain, the links
from one leaf to a later-clocked one by more than 20 ps: 0 to 11 links a chain, the worst 35.6 ps, where one sweep
would have had 0 to 26, the worst 137.8 ps. Repair then met hold everywhere at the tree (worst +12.03 ps against
run 8's -85.41 ps) but inserted 10,580 hold buffers against run 8's 1,799, and two scan inputs stayed 425 ps short
of setup at the functional clock (TNS -640.8 ps): the class sweeps added long links across the band. Global routing
itself had no overflow (27.35% used), but after the repair of 257 slew violations (477 buffers) the incremental
global route stopped with congestion (GRT-0116). The class sweep was taken back out. Bounding the links' length,
for example classes within each tap's column, is the next thing to try.

Global routing, run 8
---------------------

No overflow on any layer, 26.88% of the routing resource used (M2 42.24%, M3 40.59%, M4 43.42%, M5 21.04%, M6
25.82%, M7 4.92%), 1,684,696 um of wire. The layer adjustments of ``flow/grt_pre.tcl`` moved wire from M2 to M4 up
to M5 and M6 against run 5 (M2 30.5%, M3 34.6%, M4 27.8%, M5 15.2%, M6 14.0%, M7 3.3% at the flat 0.25).

The repair of slew inserted 296 buffers in 167 nets. Setup repair on the global routing parasitics took 1,389
failing endpoints to none (+0.021 ps). Hold repair found 2,092 endpoints under its 15 ps margin and met the margin
everywhere (the worst at 15.001 ps) with 872 hold buffers; for its first 1,200 moves the worst stayed at -7.05 ps on
``u_run_writer.leaf_write_data[791]``'s scan input. Repair took 94 of the stage's 114 minutes. The database has
128,341 cells besides taps and 22,444 um2 of cell area, 52% of the core with the macros at global placement.

Detailed routing, run 8
-----------------------

Detailed routing ran on twelve threads as a trial with an early stop (``ROUTE_END_ITERATION=1``, which lets the
router run its passes 0 and 1). Pin access took about 10 minutes. The first pass took 38 minutes 51 seconds, peaked
at 47.1 GB, and ended with 42,574 violations (run 5: 60,451), by layer and kind:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    540      0    412      0    154      0     40      0
    EOL                  0      0   1307      0    205      0    287      0     53      0     21      0      4
    Metal Spacing      594      0    710      0    666      0    807      0    514      0    790      0     12
    Recheck             51      0   9114      0   6356      0   2226      0    495      0     76      0     16
    Short                0      2   1908     86    862     25    488     69    331      7    314      1      5
    eolKeepOut           0      0  10308      0    763      0   1328      0    409      0    206      0     12

    Total wire length = 1392342 um (M2 170078, M3 343295, M4 329469, M5 225710, M6 272884, M7 50902)

M2 still holds half of the violations, most of them end-of-line keep-outs and rechecks next to the cells' pins.
The second pass reached 20% of its windows in 11 minutes 40 seconds, with the count at 32,154, and was stopped
there, since it could not end in this session. No routed database, ECO or sign-off of run 8 exists.

ECO stage
---------

The flavor-swap ECO (``make eco``) ran on the flow's small test block, where it reads its own paths again after
each pass (a first version that swapped while holding the found paths crashed OpenSTA) and made 34 swaps. On run 8's
global routing database, with placement parasitics in place of the extraction that needs routed wires, it ran as a
trial of its size (128,290 cells, about 15 minutes, 4 GB). Under those parasitics the database read -35.5 ps of setup
over 44 endpoints and -85.3 ps of hold over 1,675 endpoints, far from the flow's own global-routing view, so the
figures judge the stage, not the layout. Setup passes took the setup misses from 44 endpoints to one (the worst
path has no cell left to speed up within the guards). Hold passes made 1,088 cells one flavor slower but left the
worst hold where it was: the worst paths are scan links whose hold buffers are already of the slowest flavor. Hold
endpoints under zero rose from 1,675 to 1,757, which the guards should have prevented, so each pass is now taken
back whole when it leaves the other check worse (commit 9a8ad07). The ECO cannot add a hold buffer: misses that
flavors cannot mend need the repair before routing.

Detailed routing to the end, run 8
----------------------------------

The same global routing database was then routed to the end (``make route``, twelve threads, the router's default
of passes), from 02:57 to 06:13 (3 hours 15 minutes 45 seconds, peak 47.8 GB). Passes 0 to 3 took 39, 59, 40 and
19 minutes; the rest took seconds to three minutes each. Violations after each pass, as the log counts them:

.. code-block:: text

    pass 0: 42,574    pass 1: 4,650    pass 2: 2,684    pass 3: 48    passes 4 and 5: 11    later: 8 to 10, last 8

    [INFO DRT-0199]   Number of violations = 8.
    Viol/Layer          M4
    Metal Spacing        8
    Total wire length = 1388077 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The eight markers left (``5_route_drc.rpt``) are one in each leaf's first SRAM (``u_leaf_sram_pN_b0``), each
between the macro and the wire on its ``read_data1[0]`` pin, all at y = 47.376 um on M4: the same pin of the same
master in the same orientation, so a matter of that pin's access rather than of congestion. The floorplan stacks
each leaf's second SRAM right on its first (``flow/macros.tcl``: y = south + bank x height), and y = 47.376 um is the
joint: the second SRAM's ``rd_out[0]`` pin lies 48 nm above its lower edge, beside the first SRAM's M4 obstruction,
which reaches that edge. A gap between the two SRAMs of a leaf, or another orientation of the upper one, should take
the markers away; it changes the floorplan, so it waits for the next full run. Sign-off's DRC decides whether the
markers are real.

ECO, run 8
----------

``make eco`` read the router's database, extracted it with the platform's OpenRCX rules (131,385 nets) and timed it at
the slow and fast corners in one session. It took about 7 minutes.

.. code-block:: text

    ECO before repair: setup worst slack -31.68 ps over 108 endpoints under zero, hold worst slack -19.36 ps over 2 endpoints
    ECO setup pass: 108 endpoints under 0 ps, 103 cells one flavor faster
    ECO hold pass: 3045 endpoints under 15 ps, 16 cells one flavor slower
    ECO setup pass: 51 endpoints under 0 ps, 51 cells one flavor faster
    ECO hold pass: 3041 endpoints under 15 ps, 2 cells one flavor slower
    ECO setup pass: 5 endpoints under 0 ps, 5 cells one flavor faster
    ECO hold pass: 3039 endpoints under 15 ps, 0 cells one flavor slower
    ECO setup pass: 0 endpoints under 0 ps, 0 cells one flavor faster
    ECO: 9488 of 128290 cells SL (7.40%)
    ECO after repair: setup worst slack 0.047 ps over 0 endpoints under zero, hold worst slack -19.36 ps over 2 endpoints

No pass was taken back. Setup at the flow's own view met after 159 flavor swaps; the two hold endpoints under zero
(worst -19.36 ps) found no cell on their paths with the setup slack the guard asks for, and stay. These are the
flow's figures with several corners in one session; sign-off's timing is the judge.

What is open
------------

The GDS and the whole sign-off with the own checks on the routed layout, and the signoff/pending rows, which still
describe run 5.
