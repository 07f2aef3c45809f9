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

Own checks, run 8
-----------------

``scripts/own_checks.sh`` on run 8's final database, beside sign-off: ``SCAN SHIFT PASS`` (16 chains, 1,903 to 1,931
registers on ``clk`` and 125 on ``mgmt_clk``, 229 s), ``XRESET PASS`` (initial credits complete in cycle 26 after
release), ``VT CHECK PASS`` (SLVT 7.39% of 128,341 cells), ``FLOORPLAN CHECK PASS`` (16 chains cover all 28,846
scan registers, one clock each, none ending on a synchronizer's first stage; utilization at the floorplan 51.97%) and
``BENCH PASS`` (latency), ending ``OWN CHECKS PASS``.

Sign-off S8
-----------

``signoff run signoff/sardonyx_are.toml -j 12 -D flow=flow --record`` on run 8's GDS, both modes, every corner, the
checkout at commit bfcfb01 (the RTL of b2c74c1). The tool's lines, notes and long locations cut:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  crossings    6 of 6 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 349 s
    PASS  gatesim      22 of 22 items passed, 868 s
    PASS  rtl          6 of 6 items passed, 979 s
    FAIL  power        4 of 5 items passed, 1333 s
            fail pending/*: nothing fails under the pending row sardonyx_are:power: remove the row
    OPEN  lvs          6 of 7 items passed, 1437 s
            fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 320.334 2.115 um, ...
    OPEN  drc          2 of 9 items passed, 1438 s
            fail gds/wires: (the same 19)
            fail rule/M2.S.2: 2 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...
            fail rule/M2.S.6: 446 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 2845 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/V1.M2.EN.2: 54253 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 37 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    PASS  grid         7 of 7 items passed, 1451 s
    PASS  placement    4 of 4 items passed, 1462 s
    PASS  macros       7 of 7 items passed, 1462 s
    OPEN  electrical   7 of 13 items passed, 1792 s
            fail slew/func/SS: 236 pins over; worst _110308_/A 0.4054 ns (at most 0.32), ...
            fail slew/func/TT: 33 pins over; worst _116240_/A1 0.3421 ns (at most 0.32), ...
            fail slew/func/FF: 47 pins over; worst _116240_/A1 0.3681 ns (at most 0.32), ...
            (shift: the same three)
    FAIL  parasitics   3 of 4 items passed, 1796 s
            fail pending/*: nothing fails under the pending row sardonyx_are:parasitics: remove the row
    OPEN  slack        42 of 48 items passed, 1805 s
            fail hold/func/SS: -0.024323 ns (at least 0), scan_in[6] to u_run_writer.channel[0].band_data[176]$_DFF_P_/SI; 1 of 62602 endpoints miss
            fail hold/func/TT: -0.016161 ns (at least 0), scan_in[6] to ...; 1 of 62602 endpoints miss
            fail hold/func/FF: -0.013187 ns (at least 0), scan_in[6] to ...; 3 of 62602 endpoints miss, by 0.01483 ns in all
            (shift: the same three)
    FAIL  corners      11 of 12 items passed, 1805 s
            fail pending/*: nothing fails under the pending row sardonyx_are:corners: remove the row
    FAIL  exceptions   3 of 4 items passed, 3150 s
            fail pending/*: nothing fails under the pending row sardonyx_are:exceptions: remove the row
    OPEN  clocks       13 of 16 items passed, 3152 s
            fail port_skew/func/SS/clk: 0.061836 ns (at most 0.047059), u_merge_tree.g_level1[0].u_node.out_tuple[25]$_SDFFCE_PP0P_/CLK at 0.7654, mean 0.7035; 7 of 601 port registers over
            fail slew/func/TT: 103.57 ps (at most 60), u_leaf_reader_p4.g_slot[0].slot_data[50]$_DFF_P_/CLK; 2 of 28880 pins over
            (shift: the same slew)
    FAIL  constrained  19 of 20 items passed, 3152 s
            fail pending/*: nothing fails under the pending row sardonyx_are:constrained: remove the row
    FAIL  sdc          21 of 22 items passed, 3153 s
            fail pending/*: nothing fails under the pending row sardonyx_are:sdc: remove the row
    OPEN  ir           0 of 2 items passed, 3548 s
            fail drop/VSS: 7.0883 % (at most 3), 49.6 mV at clkbuf_0_clock_tap_net_4_regs (534.708, 71.82)
            fail drop/VDD: 8.3509 % (at most 3), 58.5 mV at clkbuf_2_3_0_clock_tap_net_3_regs (462.294, 85.59)
    OPEN  routing      5 of 22 items passed, 5095 s
            fail rules/Corner_Spacing/M2: 936 ...    M3: 8000    M4: 4670    M5: 1393    M6: 41    M7: 4
            fail rules/Min_Area/M2: 39834 ...        M3: 2606    M4: 3463    M5: 2414    M6: 183
            fail rules/Lef58EolKeepOut/M3: 9, M4: 18; rules/Lef58SpacingEndOfLine/M3: 3, M4: 6
            fail rules/Metal_Spacing/M3: 3; M4: 9 (among them the eight SRAM joints)
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_entries_per_cycle=3.879 bench_peak_entries_per_cycle=3.999 synth_cells=1.0853e+05 die_area_um2=88634 core_area_um2=87833 cell_area_um2=22444 wire_length_um=1.3881e+06 power_mw=180.46 period_ns=0.94118 setup_slack_ns=4.7e-05 hold_slack_ns=-0.024323 timed_endpoints=1.2603e+05 exceptions=10 excepted_endpoints=216 max_delays_ns=14.941
    SIGNOFF FAIL sardonyx_are (not signed off): 15 passed; failed: power, corners, parasitics, sdc, constrained, exceptions; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 85 minutes. The mutant survivors of this draw are 6, 21, 26, 96 and 108 (the draw's numbers differ
from run B3's).

Setup is met at every corner in both modes. Six checks failed only on their pending rows from run 5, which had
nothing left to excuse; those rows are removed. What the misses say, as read from the reports:

- Hold: the one path starts at ``scan_in[6]``, whose input delay counts from a register near the mean arrival
  (654 ps early at SS), and passes two BUFx2 of the R flavor (``hold14382``, ``scan_in_buffer_6``) to the scan input
  of a register at the west tap, clocked at 769 ps. Both buffers are of the slowest flavor, so the flavor ECO had
  nothing to swap; a hold buffer before routing is needed.
- Slew: the pins over 320 ps lie on data nets whose real wires load their drivers more than the estimate that repair
  used before routing. The flavor ECO does not look at slew yet; a faster flavor of each driver is a candidate.
- IR: the worst points are clock tree buffers (BUFx24, switching every cycle) in the east leaf channels, where the
  M1 and M2 rails reach the nearest M7 strap through a long run; the grid was sized for 160 mW spread evenly.
- DRC: the V1.M2.EN.2 markers are 18 x 18 nm cuts on the M2 track positions, at stacks of a V1 and a V2 over the
  cells' pins whose M2 is a landing of 28 x 18 nm (checked on one window's GDS); that landing is also under M2's
  minimum area of 0.000666 um2 in the technology LEF. The router's own check reported none of these, and sign-off's
  routing check names the cause: no wire has a patch. The ECO stage extracted parasitics in the session that then
  wrote ``5_2_route.odb``, and OpenROAD's extraction drops the router's patch wires, which extend such landings to
  the minimum area. The minimum-area, corner-spacing and end-of-line markers of the DRC and routing checks follow
  from that. The ECO now extracts in a session of its own (``flow/eco_extract.tcl``) and the swapping session reads
  the written parasitics without extracting; that has not yet been rerun through sign-off.
- gds/wires: at the first of the 19 places, the GDS has the M2 wire starting 3 nm to the right of the database's
  point, beside a scan flop's own M2; the other 18 were not looked at.

ECO stage mended, run 8
-----------------------

``make eco`` ran again on the same router's database with the extraction in a session of its own
(``flow/eco_extract.tcl``). It made the same 159 swaps with the same figures (setup +0.047 ps, two hold endpoints at
-19.36 ps in the flow's view). A count of the patch records (``dbWireDecoder`` RECT) on the first 20,001 nets, taken
with a one-off odb script that is not kept, found 42,636 in the router's database, none in the database the first
ECO wrote, and 42,636 in the new ECO's database after fill.

Run D8b: ``signoff run signoff/sardonyx_are.toml --only drc -j 12 -D flow=flow --out build/signoff_drc`` on the GDS
of the mended ECO, checkout at commit fb2236e:

.. code-block:: text

    FAIL  drc          3 of 5 items passed, 787 s
            fail pending/rule/*: nothing fails under the pending row sardonyx_are:drc:rule/*: remove the row
            fail pending/gds/wires: nothing fails under the pending row sardonyx_are:drc:gds/wires: remove the row
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 99720 markers lie in 19 rules that stock blocks break too, and are not judged

Every rule item and the comparison of database and GDS passed; the check failed only on the two pending rows,
which are removed. Routing, LVS and the timing checks have not been rerun on this GDS.

Sign-off S9
-----------

``signoff run signoff/sardonyx_are.toml -j 12 -D flow=flow --record`` on the mended ECO's database and GDS,
checkout at commit 7492fa6, in 61 minutes:

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 544 s
            fail pending/gds/wires: nothing fails under the pending row sardonyx_are:lvs:gds/wires: remove the row
    OPEN  routing      5 of 6 items passed, 3654 s
            fail rules/Metal_Spacing/M4: 8 in /var/cache/sardonyx/build/signoff/sardonyx_are/routing/violations.txt: inst:u_leaf_sram_p0_b0.u_macro and u_leaf_reader_p0.read_data1[0] at 69.790 47.400 um, inst:u_leaf_sram_p1_b0.u_macro and u_leaf_reader_p1.read_data1[0] at 97.866 47.400 um, inst:u_leaf_sram_p2_b0.u_macro and u_leaf_reader_p2.read_data1[0] at 164.344 47.400 um and 5 more
    PASS  drc          3 of 3 items passed, 1492 s
    SIGNOFF FAIL sardonyx_are (not signed off): 22 passed; failed: lvs; open: routing, ir, slack, clocks, electrical

With the router's patches kept, the routing check's minimum-area and corner-spacing markers are gone and only the 8
M4 markers at the SRAM joints remain. LVS passed every item, so its pending row is removed. Slack, clocks,
electrical and IR gave S8's figures to the digit, as the layout's wires and cells are the same.

Physical ECO trial on run 8
---------------------------

The flavor ECO cannot mend S9's hold, slew, port skew or clock slew misses, so a physical repair was written for the
ECO stage (``ECO_PHYSICAL = 1``, ``flow/eco_clock.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_route.tcl``) and tried
on run 8's router database at commit 01e1d34 and after. The clock moves and the repair ran to the end, in the flow's
view on extracted wires:

.. code-block:: text

    ECO before clock moves: setup worst slack -31.67710550978536 ps over 108 endpoints, hold worst slack -19.356238911322237 ps over 2 endpoints
    ECO: 601 port registers, mean register arrival 751.8 ps, 8 beyond 44.0 ps, 8 moved
    ECO: 2 registers moved to a nearer leaf net
    [INFO RSZ-0038] Inserted 224 buffers in 126 nets.
    ECO after slew repair: setup worst slack -52.915450011123916 ps over 113 endpoints, hold worst slack -40.16129111999386 ps over 8 endpoints, 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 46 hold buffers.
    ECO after hold repair: setup worst slack -52.915450011123916 ps over 113 endpoints, hold worst slack 10.026979286967933 ps over 0 endpoints, 0 slew and 0 capacitance violations
    ECO: 362 new or changed cells, 3156 cells beside them, 6656 nets to route again

The 601 port registers it finds are sign-off's 601, and the 8 it moved include S9's worst
(``u_merge_tree.g_level1[0].u_node.out_tuple[25]``, 62.4 ps late in this view). The first version, which moved a
clock gate as well, put a gated branch of 256 registers 133 ps late and broke hold on them (-32.5 ps), so clock gates
now stay. Four problems were met and handled on the way: OpenSTA has no ``all_fanout`` (the port registers are now
traced through the netlist), ``get_property`` on a pin crashed before the first timing update, and the resizer
refused parasitics changed under it in the same session (EST-0104), so the clock moves have a session of their own.

The detailed route did not finish. Every attempt stopped with ``[ERROR DRT-1231] Pin
u_merge_tree.g_level1\[1\].u_fifo.g_group\[7\].g_row\[0\].row\[11\]$_DFF_P_/D does not have access point``, a
pin whose net the repair had not touched and whose cell had not moved, at 8, 10 and 12 threads, in the repair's own
session and in a fresh one, with and without the neighbors' nets taken off. ``pin_access`` alone gave every one of
the 470,600 pins a preferred access point. Taking the wires off every net of that pin's cell and starting again got
past the stop, but the router's first pass then went over the whole block again, at 42 GB on ten threads and 30% after
13 minutes, and it was stopped to keep memory for run 10. ``flow/eco_route.tcl`` repeats that step for each such stop.
The physical repair is therefore off by default, and run 8's figures stay those of the flavor ECO.

What is open
------------

The misses of sign-off S9 (signoff/pending): hold on one scan input, port register skew, clock and data slew,
static IR drop and the 8 M4 markers at the SRAM joints. The next full run takes
the fixes that need a new layout: a gap between each leaf's stacked SRAMs, straps or spread clock buffers in the leaf
channels, and hold margin on the scan inputs; the ECO may gain a slew pass.
