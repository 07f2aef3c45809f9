Late change trial on run 11's final database
============================================

``make late-eco`` was tried on run 11's final database (with the flavor ECO of commit 43bff89), in a work folder of
its own, up to the route. Run 11 predates the keep attribute on the leaf readers' original drain registers, so the
trial's patched copy took the leaf reader of that time, and run 11's own synthesized netlist stood for release 1.0's.

Changed logic
-------------

``eco/late_cones.py`` matched the registers of the two netlists by name and by function, simulated both with random
words to find the points that differ, and proved every other point unchanged with ABC's ``&cec`` on a miter of 304,000
AND gates (5 seconds; the whole step 4 minutes at 2.9 GB):

.. code-block:: text

    points changed              220
    points proved unchanged     63,447
    registers without a partner 5 in release 1.0, 27 new (22 more flops in all)
    registers renamed           302 (stage3_index as slot_index, the 35-bit lanes' partial and total sums)

``carry_sum[31:0]`` came out unchanged, as the specification's wider sum leaves the low 32 bits as they were. The
flow's synthesis gives 22 more flops where the specification counts 19, and 59 points of the lane 2 totals are
marked changed only because their registers could not be paired, so more cells are replaced than the change needs.

Edit of the database
--------------------

``eco/late_change.tcl`` took about 15 minutes at about 5 GB:

.. code-block:: text

    cells removed           757 (5 registers among them), each feeding only changed cones
    cells added             2,003: 1,974 cone cells, 27 scan flops, 2 buffers of the slew repair
    start cells resized     0
    start cells moved       0
    fill cells removed      12,834, around the new cells
    nets to route again     2,921

Each new flop takes the clock leaf and scan enable net of the nearest register on the same clock root and goes into
the nearest ``clk`` chain, so the chain count and the scan ports stay. Timing after the edit, with the start's
extracted parasitics on untouched nets and global routing's estimate on the changed ones, in the flow's mode:

.. code-block:: text

                              start            after the edit
    setup at SS               +0.18 ps         +0.18 ps
    hold at SS                -15.94 ps (5)    -15.94 ps (5)
    hold at FF                -8.04 ps         -8.04 ps
    carry loop setup at SS    98.7 ps          97.4 ps (35-bit add)

The hold figures are the flow mode's port paths, held 25 ps beyond the interface, the same endpoints as in the
start. ``signoff run signoff/sardonyx_are_eco.toml --only equiv,frozen`` on the edited database, copied as the final
database of the trial folder before any route, passed both checks (``SIGNOFF PARTIAL``; equivalence over 29,182
registers, 332 outputs and 4,770 macro inputs against the patched RTL's synthesis). Sign-off counted 2,183 cells
added, 940 removed, 122 moved and 1,678 nets rerouted, since it matches cells by name and the renamed registers count
as removed and added. An earlier try of the equivalence check failed on a buffer that took its own output as its
source, which the script then mended.

Route
-----

The changed nets were not routed. A route over the whole die needs about 40 GB. A window route (the die and its
gcell grid cut down to a window, routed in groups and the wires copied back, which reproduced 18,452 sampled nets
exactly) still reached 7.2 GB at 20% of the router's first pass on a 155 x 54 um window on two threads, and was
stopped. The ECO revision therefore has no routed database, GDS, views or sign-off yet.

On S15's database
-----------------

``make late-eco`` then ran on S15's database (``ECO_START_DB=build/flow_s14/.../6_final.odb``, ``ECO_WORK=
build/flow_eco14``), with a design file naming the patched copy of run 11's RTL (commit e6ff558 with the two patches),
since S15's database predates the kept drain registers. Synthesis, the cone comparison and the edit gave the same
figures as on run 11 above: 757 cells removed, 1,974 cone cells and 27 scan flops added, 12,834 fill cells taken
away around them, none of the start's cells resized or moved, 2,921 nets to route, setup +0.18 ps at SS, carry loop
97.42 ps at SS (128.40 ps before the repair, which held every start cell).

The window route changed between tries; the scripts of the commits named, called by ``make late-eco``:

.. code-block:: text

    try  script                              windows        result
    1    every kept net without guides,      11, eight of   group 0 (39 nets, 155 x 59 um): 14 minutes, 7.9 GB,
         passes 0 to 10 (293ee80)            them one long  no marker on its nets; stopped by hand in group 1
                                             net each       to merge the long nets
    2    long nets merged, passes 0 to 10    4              group 1 (3 nets) stopped in pass 7 (DRT-1231, a
         (as in 990a3bc)                                    kept scan enable pin without access point)
    3    the same, passes 0 to 3, eight      4              groups 0 and 1 routed, no marker on their nets;
         threads                                            group 2 (2,871 nets, 130 x 64 um, 13.3 GB): 1,424
                                                            markers after 19.5 minutes, 283 on its nets
    4    the same, passes 0 to 12 (990a3bc)  group 2 again  1,162 markers, 51 on its nets: 48 shorts on M2
                                                            between new and kept wires near x 311 to 338 um,
                                                            y 74 to 76 um, and 3 end-of-line markers
    5    kept nets inside the window keep    group 2 again  stopped in pass 1 (DRT-0206, checkConnectivity) on
         their guides (6e43554, and once                    net7358, which leaves the window and whose far
         before it without the retry)                       pin lies outside it, twice

The router's checker found markers of the cut itself before any route (226 in the corner spacing window, mostly
minimum area on M1 pins that the new die clips), and in its later passes it rips up nets beside markers it cannot
clear, kept nets too, with or without guides; that is what stopped tries 2 and 5 and the marker window's first
tries. With every kept net standing, the late change's dense window was not routed without shorts in 13 passes;
with kept nets free to move, a net cut by the window's edge was moved and then failed the router's connectivity
check.

Three ways of keeping the router off the standing nets (those that leave the window, and those whose guides reach
its edge) were then tried on the corner spacing window of S13's database, each judged by the router's checker
(``drt::check_drc``) on a box of the merged whole database against the same box of S14's database, which sign-off
passed (30 markers of that checker there, none of them found by sign-off):

.. code-block:: text

    standing nets' wires turned into               route in the window         merged database, new markers
    special wiring of the same regular net         35 markers, then 0          22, shorts of the two new nets
                                                                               with standing nets: the router
                                                                               does not see that wiring
    special wiring, the net made special           58, 3, 3, then 0            none written: the router crashed
                                                                               writing its access points (SIGSEGV)
    the same, with the net's pins disconnected     67, 3, 3, then 0; 49 kept   10 corner spacing markers on M3
                                                   nets moved beside the two

A fourth way, each standing net's wire written again in the copy with every path of the FIXED wire type, routed
the two nets with 52 markers after the first pass and none after the second, moved no kept net, and left the
router's checker with the same 30 markers on the merged box as S14's database; ``eco/late_route.tcl`` now does so,
and checks after the route that no standing net's shapes changed. On the late change's 2,871-net window (groups 0
and 1 taken as routed by try 3, through stamps made by hand) it did not help: with 4,984 standing nets as fixed
wiring, the route stopped again after its first pass (4,674 markers) on net7358 (DRT-0206, one pin not visited),
and again with that net listed. net7358 runs from a buffer inside the window to a pin outside it, and its wire
reaches past the copy's die; the router checks its connectivity although it is fixed wiring. The late change
therefore still has no routed
database, GDS, views or sign-off. In tries 4 and 5 the first two windows were taken as routed by try 3 through
stamps made by hand, which the make rules would otherwise have routed again.


The dense window routed once the copy's die held every kept cell whole (commit aa70d3f): net7358's far pin lay on a
cell that the old die cut at x 368.22 um, so its wire ended outside the die. On S15's database (groups 0 and 1 taken
as routed by the earlier hashes, through stamps made by hand) the 2,871-net window's die grew to 237.12-369.93 x
29.07-94.05 um and the route ended with no marker in the window (4,852, 831, ... 88, 28, 23, 23, then 0 over passes
0 to 12; 4,800 standing nets as fixed wiring; 3,023 nets written, 152 of them kept nets that the router moved). Its
long-net window (8 nets over 277 x 113 um) then reached 20.9 GB at a fifth of its first pass on eight threads, and
was stopped so as not to crowd sign-off S17, which ran beside it. A try with every kept net of the long window
standing took as much memory (21.8 GB at the same point) and stopped at once on a scan enable pin without access
point (DRT-1231), so it was dropped.

On run 12's closed database (S17)
---------------------------------

``make late-eco`` then ran on run 12's final database (``ECO_START_DB`` and ``ECO_WORK`` at their defaults, the
patched copy of today's RTL). The edit stopped first because none of the 400 registers nearest the new ERRORS bit was
on ``clk`` without a clock gate; the search now goes on over all registers (commit aa70d3f), and the nearest lay 21.7
um away. The edit then gave:

.. code-block:: text

    cells removed           768 in the final count (the edit's log first names 771), each feeding only changed cones
    cells added             2,083, 27 scan flops among them
    start cells resized     0
    start cells moved       0
    fill cells removed      12,933, around the new cells
    nets to route again     3,012
    setup at SS             +0.209 ps (as the start), flow mode's hold -7.95 ps (as the start)
    carry loop setup at SS  177.68 ps after the edit, 58.40 ps after the hold repair (flow's estimate)

The window route took three groups:

.. code-block:: text

    group  nets   window (um)                         tries  result
    0      63     32.9-216.0 x 86.4-155.0             1      0 markers (186, 10, 15, 0), 2 kept nets moved, 6 min, 11.4 GB
    1      2,943  227.6-362.4 x 31.0-92.9             3      stopped in pass 2 on net8764's pin (DRT-1231), with the
                                                             net free and again with it standing; with its wire taken
                                                             off in the window (commit 593b85c), 0 markers (3,998,
                                                             659, 461, 141, 31, 4, 0), 134 kept nets moved, 8 min,
                                                             13.6 GB
    2      6      59.1-345.9 x 50.5-149.9 (long nets)  1      0 markers (144, 4, 0), no kept net moved, 17 min, 27.4 GB

The second group's second try was started by hand with net8764 in the group's list of standing nets, and its third
with the net in the list of nets whose wires are taken off, as ``eco/eco.mk`` now writes them itself after such a stop;
its first group was stamped by hand as routed under the newer script's hash, since the script changed only in how
it stops. The three routes took about 31 minutes in all, above the 20 minutes that the closure asks for, and the long
group's 27.4 GB is most of the machine. Fill, the final report and the GDS followed. On the
final wires the flow's report read setup -2.24 ps at SS on one endpoint and hold -0.53 ps at SS in the flow's mode,
with the carry loop at +64.06 ps. So the flow's flavor ECO now runs on the routed ECO database too, as a step of its
own between the route and the GDS (commit 93148ea).

The flavor repair (``make late-eco`` again; the route, stamped, was not redone, and its merged database was copied as
``5_2_late_routed.odb`` by hand once, as the route's rule now does itself) read setup -2.24 ps at SS on one endpoint
and the flow mode's hold -7.43 ps on 6 endpoints (its port paths, as in the start), swapped one cell
(``_105855_``, AO21x1 R to L) and ended at setup +1.58 ps at SS; its clock slew pass found the one clock pin over 60 ps
at SS that the closed block's ECO had already mended at TT (its buffer already SL), and its hold passes were taken
back. The final report on the ECO's wires: setup +1.58 ps at SS and +232.02 ps at FF, carry loop +64.06 ps at SS, no
setup endpoint under zero; the change list (``late_change_report.txt``) gives 2,083 cells added, 768 removed, 12,933
fill cells removed, 310 registers renamed, none of the start's cells resized or moved by the edit, one swapped in
flavor after the route, and 3,012 nets routed again (with 136 kept nets that the window route moved beside them).

Sign-off of the ECO revision
----------------------------

``make eco-signoff`` built the ECO revision's hand-off views from its own GDS and final database and read them back
(18 of 18 items), then ran ``signoff run signoff/sardonyx_are_eco.toml -D flow=flow_eco -D
start=build/flow/results/asap7/sardonyx_are/base/6_final.odb`` (E1, 51.6 minutes with the views). Every check passed
but ``record``, which asks for the revision's own rows in ``runs/signoff.csv``; ``eco-signoff`` now records, and its
second run (E2, 39.3 minutes at 23.7 GB) gave:

.. code-block:: text

    SIGNOFF PASS sardonyx_are_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    frozen: pins, pin order and outline 0 changes against S17's database
    equivalence against the patched RTL's synthesis (scan_en = 0), bench 16 of 16 items (saturation among them),
    coverage 100% of 1,079 lines and 450 branches, mutants 27 of 30 (1 more equivalent) and 19 of 20
    setup +1.584 ps SS, +170.889 ps TT, +232.986 ps FF; hold +9.428 ps SS, +5.965 ps TT, +1.670 ps FF
    port skew 26.7 ps, clock slew 59.35 ps at TT, data slew 299.7 ps at SS, IR 1.15%, 175.0 mW
    122,252 placed cells, 109,921 synthesized, wire 1,369,804 um, DRC, LVS and routing clean

The scan chain flush (``scripts/scan_shift.py``) and the X-reset simulation (``scripts/xreset_sim.sh``) pass on the
ECO revision's netlist, with chains of 1,931 to 1,951 registers on ``clk``; ``scripts/check_vt.py`` reads 8.06% SL
cells. The mutant survivors are the same four as in the closed block's draw (numbered 7, 23, 29 and 97 in this one).
The macros' placement is not a key of sign-off's frozen check; the edit moved no start cell, SRAMs included, and the
window route moved no cell. Placement as a whole is not frozen, since the edit removes start cells (the reason in
``signoff/sardonyx_are_eco.toml``).
