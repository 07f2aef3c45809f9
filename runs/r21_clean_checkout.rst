Run 21: ``make signoff`` on a clean checkout of commit 3fdc231
================================================================

Run 20's build folder was gone when this run began, so ``make signoff`` started again from a fresh clone of commit
3fdc231 with an empty build folder, at 22:22 on 2026-12-31. Times are the flow logs' elapsed times or their files'
dates; figures are the logs' own lines. ``top`` read no CPU time stolen by the virtual machine's host on this
machine (``st`` 0.0 to 0.6 in five-minute readings), unlike run 20's.

.. code-block:: text

    stage                       ended   time        result (ps, SS unless named)                     run 19 / 20
    synthesis                   22:26   3.5 min     stamp synth-227462c07686375e                      run 20's stamp
    floorplan                   22:28   1.6 min
    global placement            22:33   5.1 min
    placement (3_4, 3_5)        23:27   53.0 min    repair_design 292 s; setup repair 2,760 s;        run 18: 2,457 s
                                                    worst -7.86, TNS -54.65
    tree, setup session         23:39   11.9 min    setup repair 559 s                                12.1 min
    tree, hold session          23:42   about 3 min 18 of 173 enables guarded (worst +58.67); 272 scan
                                                    inputs split; 4,519 hold buffers; -28.67 after
                                                    legalization
    global routing              00:27   45.0 min    no overflow (24.82% used, 1,652,165 um); pin access  44.0 min
                                                    376 s; repair_design 940 s; setup repair 1,017 s;
                                                    151 hold buffers
    global routing, hold        00:34   about 7 min 2,354 hold buffers; setup +17.62, hold +1.45;         6.8 min
                                                    13 of 173 enables guarded; stamp
                                                    global-route-468da0756ebf8dd0                     run 20's stamp
    detailed routing            02:43   2 h 8.7 min 14 threads; violations after each pass 48,120 /    2 h 27 min;
                                                    5,378 / 3,657 / 53 / 6 / 6 / 0; peak 45,176,376 KB  5 h 27 min
                                                    (router's own figure 44.1 GB); stamp
                                                    route-436c2ae1984cb55b                            run 20's stamp
    flavor ECO                  02:51   about 8 min before: setup +7.62, hold +0.08 at FF; after: setup
                                                    +7.62, hold +7.75; 10,242 of 126,244 cells SL
                                                    (8.11%)
    fill, final report, GDS     03:02   about 10 min stamp gds-90f13f7813efa85d

Every result equals run 19's record, and every stamp that run 20 wrote has the same hash here. From the clone to
GDS took 4 hours 40 minutes on this machine.

The late change's synthesis and cone comparison were made beside synthesis and floorplan by asking for their stamps
(``make late-eco-hashes build/flow_eco/stamps/late-synth-415edbcb98a3c1a4``, then the cones' stamp once the closed
block's synthesis had written its netlist), since they read only the sources and that netlist. The cones: 29,602
boundary cells in the frozen netlist and 29,624 in the patched one; 314 registers renamed, 5 without partner, 27
new; 220 points changed, 63,949 proved unchanged; 2,104 cells in the changed cones, as in run 20.

After GDS
---------

The closed block's part of ``make signoff`` (views, sign-off, own checks) takes about 1 hour 30 minutes (run 19:
views 18 minutes, sign-off S21 67 minutes, own checks 5 minutes), and the session that ran this had less than that
left before its results had to be written down. Sign-off leaves no stamp, so a sign-off stopped before its end
gives nothing to the next run. ``make signoff`` was therefore stopped at 03:02, right after the GDS stamp, and two
parts that leave their results in the build folder were started by hand on it: ``make late-eco`` (each step and each
routed window leaves a stamp) and ``make views-files`` (the closed block's hand-off views, files that make rebuilds
only when the GDS stamp is newer). The next ``make signoff`` on this build folder finds what they finished.

What they gave, from their logs (the times are the logs' file dates):

.. code-block:: text

    part                          ended   result
    closed block's views          03:18   14 files (GDS, netlist, LEF, SPEF at SS, TT and FF, SDC of both modes,
                                          Liberty of both modes at each corner), make views-files exit 0;
                                          make views-files-check then printed VIEWS CHECK PASS, 18 of 18 items
    late change, start            03:03   parasitics of the closed database for the kept nets
    late change, edit             03:09   2,131 cells added, 782 removed, 12,993 fill cells; 2,131 new or changed
                                          cells legalized; 3,023 nets to route again; setup +7.62 and hold +23.96
                                          at SS, hold +7.75 at FF on the flow's estimate; carry loop +67.29
    window route, group 0         03:13   37 short nets, 1 try; markers 65 / 2 / 1 / 0; 0 markers left
    window route, group 1         03:46   2,978 short nets, 3 tries: the first two stopped on a pin of a kept
                                          net with no access point (scan_enable_tree_l0_311_net, then
                                          scan_enable_tree_l0_533_net), and each try after took that net's
                                          wire off in the window; markers of the third 4,152 / 673 / 426 / 83 /
                                          13 / 0; 0 markers left; 148 kept nets routed again beside the new ones
    window route, group 2         -       8 long nets; the first try stopped on a pin of kept net
                                          scan_enable_tree_l0_89_net, the second (that net unwired) was routing
                                          when the session's time ran out

Each routed group left its stamp (``late-group-b616c423edefae60-0`` and ``-1``). The three stops were of the kind that
``make late-eco`` answers by itself (a pin of a kept net with no access point, logged by ``eco/late_route.tcl``); the
edit before them, with the mends of run 19's two stops, ran without a stop.

Not done
--------

``make signoff`` on a clean checkout has not run to its end, and no sign-off ran on run 21. On this build folder the
next ``make signoff`` finds every stage through GDS, the closed block's views and the late change through its second
window group; what remains is the closed block's clock report, pictures, pin order check, views check, sign-off and
own checks (about 1.5 hours, run 19), the late change's third window group, its flavor repair, fill and GDS, and the
ECO revision's views and sign-off (about 1.5 hours). From a clean checkout the whole chain takes about 4 hours 40
minutes to GDS, about 1.5 hours for the closed block's part, about 1 hour 15 minutes for the late change and about
1.5 hours for the ECO revision's part: near 9 hours on this machine, more than one session allows, so it is carried
by the stage stamps from one run to the next.
