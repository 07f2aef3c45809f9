Run 13: where the hours went, and the stages made shorter
==========================================================

Run 12 took about nine hours of stages and the late change and both sign-offs about three more, against the six
hours in which one ``make signoff`` from a clean checkout must end (closure class 5). This record holds the probes
that found where the time goes, what changed in the flow because of them, and run 13, the whole flow again from a
clean build folder (``build/flow13``) on commit e6d86ab's stages, to measure the result. Figures are the logs' own
lines; probes ran on copies of run 12's databases in folders of their own.

Placement
---------

Run 12's placement stage (``3_4_place_resized``) took 2 hours 16 minutes: design repair 2,470 s (8,198 buffers in
2,222 nets) and setup repair 5,627 s (3,300 iterations from -522.4 ps). Its CPU time showed 6,554 s in the kernel.

* Design repair with one and with four threads reached each row of its progress table at the same second, and both
  stood for over five minutes near row 94,000 of 105,754 nets. It works one net at a time, and the slow nets are the
  large ones: the scan enable (``net360`` after the port buffer) has 29,340 pins, the next largest 844.
* ``flow/fanout_tree.tcl`` builds a tree for that net before design repair: the loads are split by location, halving
  the longer side of their box, into groups of at most 32 under a BUFx4f, and those in groups of at most 12 under a
  BUFx8, four levels and 1,170 buffers in all, in one second. On run 12's global placement design repair then took
  274 s (two threads; 7,675 buffers) and setup slack after it was the same -522.44 ps. The scan enable's setup is a
  false path in the flow and sign-off holds it constant in both modes, so the tree is judged by slew, capacitance and
  hold alone, like the rest.
* Setup repair on that result, iterations 0 to 300: 34 a minute on two threads and 44 on ten. With the slow corner
  alone (the flow reads the slow and fast corners in every stage), iterations 100 to 200 took 2.3 minutes against
  4.2 with both. Neither repair at placement looks at hold, so the placement stage now reads the slow corner only
  (``PLACE_REPAIR_CORNERS``); the tree and global routing see both again.

Run 13's placement, with both changes (``make place``, ten threads):

.. code-block:: text

    stage                    run 12      run 13
    synthesis                4.0 min     2.0 min
    floorplan                2.1 min     1.0 min
    global placement         6.0 min     4.2 min
    3_4 design repair        2,470 s     169 s     (7,851 buffers in 2,222 nets)
    3_4 setup repair         5,627 s     2,106 s   (3,300 iterations each; +0.05 and +0.03 ps)
    3_4 in all               2 h 16 min  38.3 min
    detailed placement       1.9 min     1.1 min
    synthesis to placement   2 h 31 min  47.2 min

``make place-report`` (both corners, ideal clocks): 109,954 cells, utilization 54.6%, SLVT 7.2%, worst slack
-8.16 ps and TNS -73.87 ps (run 12: -10.60 and -97.44 ps), the misses on leaf reader p4's queue registers (12
endpoints), two leaf reader p3 to tree paths, five in the tree and two in leaf reader p2.

Detailed routing's memory
-------------------------

Run 12's detailed routing peaked at 48.9 GB (the router's own 47.7 GB), above the 40 GiB allowed for one step. Its
memory rose with the routed share of the die through the first pass: 17.0 GB at 10%, 33.8 GB at 20%, 37.8 GB at
50%, 41.8 GB at the end of the pass. Two probes on run 12's global routing, twelve threads, each stopped in its first
pass:

* Tiles of 5 gcells instead of 7 in the passes that rip up everything (the router's single-step mode with its own
  schedule otherwise): 20.4 GB at 10%, 33.0 GB at 30%, 37.9 GB at 50%, as with 7. The router keeps up to 1,024
  tiles' work before committing it, so smaller tiles were expected to lower the peak; they did not.
* jemalloc in place of the C library's allocator (``LD_PRELOAD``): 14.8 GB at 10% of the first pass against 17.0
  GB; the probe was stopped there.

The router now runs with jemalloc, on fourteen threads since it runs alone (``flow/flow.mk``); run 13's detailed
routing is its first full measure.

Clock tree
----------

Run 13's tree stage (``make cts``, ten threads, with a probe beside it) took 22.4 minutes at 3.9 GB (run 12: 41.6
minutes beside other work): repair 1,176 s, setup ending at +20.08 ps (its margin met; run 12 +2.60 ps) and hold at
+6.84 ps under its 15 ps margin, with 5,217 hold cells (run 12: 5,373):

.. code-block:: text

    Hold buffers before logic                      2018
    Hold buffers before register data or enable     300
    Hold buffers before scan input                 2399
    Hold buffers before SRAM pin                    500
    Port registers after repair: 601 port registers from -20.6 to +36.1 ps of the mean late arrival 706.5 ps

Two probes on run 12's placement, four threads each, beside run 13, timed the tree's repair. As the flow ran it, the
stage took 32 minutes, of which setup repair took 26 (ending at +2.60 ps, as in run 12) and hold repair 2.6, with
run 12's 5,373 hold cells, hold +9.64 ps and port registers from -21.2 to +31.0 ps of the mean arrival, so the probe
repeated run 12 exactly. With the tree and its setup repair in a session with the slow corner alone and hold
repaired in a session of its own with both corners (``flow/cts_hold.tcl``), the first session took 13.3 minutes
(setup repair 663 s, ending at +20.08 ps) and the second 5.8, with the same 5,373 hold cells, hold +9.64 ps and
port registers. The flow now builds the tree so (commit 99f9fa2), from run 14 on.

Global routing
--------------

Run 13's global routing (``make global-route``, ten threads, with a probe beside it) took 52.4 minutes at 6.0 GB
(run 12: 74.6 minutes beside other work): pin access 5.1 minutes, the first route 1.8 minutes, slew repair 546 s
(896 buffers in 460 nets), setup and hold repair 2,088 s (1,683 endpoints under the 30 ps margin, 159 buffers, 1,177
cells resized; 543 hold endpoints, 110 hold buffers). No overflow at any route (24.51% of the resource used,
1,629,937 um of wire). ``make grt-report``, slow corner, ``func``:

.. code-block:: text

    Global routing: 121592 cells without taps and SRAMs, 5793 of them hold cells
    Global routing: setup worst slack 21.734614195328998 ps over 0 endpoints
    Global routing: hold worst slack 14.474949075023755 ps over 0 endpoints

So run 13 reaches detailed routing 16 ps better in setup than run 12 (+5.30 ps), with 206 fewer hold cells.

A probe on run 12's tree (four threads, beside run 13) split the stage as the tree's was split: the stage with the
slow corner alone took 37.8 minutes (pin access 10.9 minutes on four threads, slew repair 512 s, setup repair
913 s from 1,610 endpoints, hold at the slow corner 14 endpoints and 30 buffers) and the hold session with both
corners 3.6 minutes (``flow/grt_hold.tcl``: the global routes read back from the database, 497 hold endpoints, 608
hold buffers, the changed nets routed incrementally). It ended at setup +6.13 ps and hold +12.74 ps, against run
12's +5.30 and +14.48 ps in 74.6 minutes. The flow routes so from run 14 on (commit ff3e83f).

Detailed routing
----------------

Run 13's detailed routing (``make route``, fourteen threads, jemalloc, the machine otherwise nearly idle) took 1 hour
48.5 minutes at 44.4 GB resident (the router's own peak 43.3 GB; run 12: 2 hours 11.5 minutes at 48.9 and 47.7 GB
on twelve threads) and ended with no violation:

.. code-block:: text

    pass        0       1      2      3    4   5   6   7
    markers     47,023  4,693  2,845  64   4   2   2   0
    minutes     25.6    35.9   21.5   11.3 3.4 1.3 1.3 4.2
    (run 12)    35.0    45.7   25.2   12.7 2.2 1.1 ...

With jemalloc the router's memory falls between its batches of tiles and rises within them: 16.6 GB at 10% of the
first pass, 8.3 GB at 20%, 31.5 GB at 40%, 9.6 GB at 70%, 38.2 GB at 90% and 8.9 GB at its end, so the peak is the
work of one batch of up to 1,024 tiles, not a growth over the run. Its peak came in the first pass; the second,
which had raised run 12 to 47.7 GB, stayed under it. The step is still 1.4 GB above the 40 GiB (42.9 GB) allowed.

Flavor ECO, fill, final report and GDS
--------------------------------------

The routed database read setup +11.37 ps at SS in ``func`` on its extracted wires before any ECO (run 12: -0.107
ps), and hold -9.87 ps on 4 endpoints in the flow's mode, whose port paths are held 25 ps beyond the interface (run
12: -7.95 ps on 6, which sign-off read at +8.5 ps). ``make eco`` (about 6 minutes) swapped no cell for setup and 223
launching registers of scan hops one flavor slower, took back its other hold pass (which would have left a setup
miss), and left 8,955 of 121,541 cells SL (7.37%). ``make final`` and ``make gds`` followed (about 14 minutes),
finished at 05:58, 4 hours 21 minutes after synthesis started at 01:37, with probes beside every stage and each
stage started by hand after the one before.

Stage times of run 13, each from its own log (``Elapsed time``) or the make log:

.. code-block:: text

    stage                      run 13                    run 12
    synthesis to placement     47.2 min, 2.0 GB          2 h 31 min
    tree                       22.4 min, 3.9 GB          41.6 min
    global routing             52.4 min, 6.0 GB          74.6 min
    detailed routing           1 h 48.5 min, 44.4 GB     2 h 11.5 min, 48.9 GB
    flavor ECO                 about 6 min               6.7 min
    fill, final report, GDS    about 14 min              about 14 min
    synthesis to GDS           4 h 10 min of stages      about 7 h of stages

Sign-off S19
------------

``signoff run signoff/sardonyx_are.toml -D flow=flow13 --record`` ran on run 13's database from 05:59 to 06:42 (43.6
minutes at 14.7 GB resident, beside the last quarter of a routing probe) and ended ``SIGNOFF FAIL sardonyx_are (not
signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record``. DRC,
LVS, routing, IR, clocks and the constraint checks passed; slack failed on one scan hop in both modes:

.. code-block:: text

    fail hold/func/SS: -0.007163 ns (at least 0), u_formatter.u_window_writer.g_row[2].row[12]$_DFF_P_/QN
         to u_leaf_reader_p1.g_slot[1].slot_data[133]$_DFF_P_/SI; 1 of the endpoints
    fail hold/func/TT: -0.007713 ns    fail hold/func/FF: -0.005514 ns    (the same in shift)

The hop is a long one between clock taps: the launching register hangs on tap 2's branch behind its row gate
(clock at 561 ps at SS), the capturing one on tap 0's behind its slot gate (713 ps), and the link runs through two
BUFx12f repeaters, so 152 ps of skew meets 146 ps of data path. The flavor ECO had seen it: in a session
loaded as the ECO's (both corners, the routed database's own extraction, global routing's SDC) the hop read
-7.16 ps at the slow corner and -5.51 ps at the fast one, and the flow's final SPEF equals sign-off's but for its
date line. It still got no swap, since its two repeaters were at the slowest flavor already and the ECO's hold
pass never found its launching register: a timing path's pins run from the endpoint back to the clock source,
and the pass took a register as the launching one only if no swappable cell came before it in that order. (An
earlier version of this record said that the hop lay above the ECO's 15 ps margin on the flow's own extraction;
that was wrong.) A probe of the flavor ECO with its passes tried again swap by swap (commit d8d407b) kept 46 of 47,
12 of 13 and 6 of 7 swaps of the later hold passes, but could not reach the hop either.

Routing moves such links more than others. Over all 29,166 scan inputs of run 13, hold slack moved from global
routing (``5_1_grt.odb`` on global routing's parasitics) to the routed database (``6_final.odb`` with its SPEF) by
-0.3 ps at the median, -17.7 ps at the 5th percentile, -30.4 ps at the 1st and -37.0 ps at worst on the 459 links
whose registers hang on different clock taps, against -0.6, -2.0 and -4.3 ps (worst -24.5) on the 28,707 links
within one tap. Commit af025fb mends both causes: global routing's hold repair holds each link between taps to
30 ps more than its hold check (``flow/cross_tap_hold.tcl``, minimum delays from the launching clock pin to the
scan input that are taken off before the SDC is written), and the ECO takes a path's launching register from its
startpoint. On run 13's global routing the first added 614 hold buffers (310 endpoints) with setup unchanged at
+21.73 ps; a clock uncertainty on the capturing clock pins, tried first, also held the registers' functional inputs
and took setup to +3.20 ps. The flavor ECO of commit af025fb on run 13's routed database (probe, four threads)
slowed 349 launching registers of scan hops (355 proposed), the S19 hop's among them, which then read +20.54 ps at
the slow corner and +4.12 ps at the fast one in the ECO's own session; setup stayed at +11.37 ps. The stage took
18.0 minutes against about 6 before, since each hold pass after the first proposed one swap that breaks setup
(``u_merge_tree.u_root.g_headed.head_b[247]``), was taken back and tried again swap by swap. The three hold misses
left in that session (-9.87 ps at worst) are scan input ports, which the flow times 25 ps tighter than the
interface. The rows that
the run wrote to ``runs/signoff.csv`` are not kept: the run table still holds S17's figures. Run 13 is a measure of the
shorter flow, not a release candidate.
