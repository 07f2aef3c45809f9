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
