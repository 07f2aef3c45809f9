Run 20: ``make gds`` from a clean checkout, for the order of ``make signoff``
==========================================================================

``make signoff`` on a clean checkout of commit 7fe93f9 exited 2 on two machines. From its output: the ECO
revision's sign-off (``signoff run signoff/sardonyx_are_eco.toml -D flow=flow_eco``) ended ``SIGNOFF FAIL``,
6 passed and 17 failed, with gatesim finding no ``build/flow_eco/results/asap7/sardonyx_are/base/6_final.odb``
and goals measuring no die area; the last lines before make's own error were ``VIEWS CHECK PASS``.

What 7fe93f9's ``make signoff`` did
-----------------------------------

Read from the ``signoff`` rule of that commit's ``Makefile`` and from ``eco/eco.mk``:

* after GDS, a first make ran ``signoff-closed`` (the closed block's views, sign-off and own checks) and
  ``signoff-late`` (``make late-eco``) side by side, with ``--keep-going -j2``;
* a second make then ran ``eco-views`` and ``eco-signoff-run`` side by side. ``eco-views`` depends on
  ``late-eco``; ``eco-signoff-run`` has no prerequisite.

So whenever the late change had not finished in the first make, the second make started the ECO revision's
sign-off at once on a folder without the ECO revision's final database, while ``eco-views`` ran the late change
again from its last stamp. The output quoted above fits this: the sign-off failed on the missing files, and a
views check that passed came last, which ``eco-views`` prints only after the late change has finished. Why the late
change did not finish in the first make is not in the quoted output. The records give one cause that fits: on run
11's database the late change's window route of long nets took 27.4 GB and the ECO revision's sign-off 23.7 GB
(``runs/e01_late_change.rst``), together more than the 46 GiB that these machines have free, and the first make ran
the late change beside the closed block's sign-off. That cause is not confirmed.

Commit 03ae606 runs, after GDS: the closed block's part; then ``make late-eco`` alone; then, only if the late change
finished, ``make eco-signoff`` (views, then sign-off). A stopped late change is named in the output and ``make
signoff`` exits with an error, with no ECO sign-off on missing files. The rule's shell was run with stub targets in
place of the four parts (all pass; late change fails; closed part fails; ECO part fails): exit 0 in the first case,
and in the three others exit 2 with the message that names the part.

The run
-------

A fresh clone of commit 7fe93f9 with an empty build folder, ``make gds`` started at 03:46; the clone was pulled to
commit 03ae606 (``Makefile`` and ``README.md`` only, which no stage hash reads) at 03:55, and the late change's
synthesis and cone comparison were made then by asking for their stamps (``make late-eco-hashes
build/flow_eco/stamps/late-cones-<hash>``), since they read only the sources and the closed block's synthesized
netlist. Times are the flow logs' elapsed times.

.. code-block:: text

    stage                       time        result (ps, SS unless named)                        run 18 / 19
    synthesis                   6.4 min                                                         2.7 min
    floorplan                   3.4 min
    global placement            10.3 min    (3_1 to 3_3)                                        4.1 min
    placement (3_4, 3_5)        72.6 min    design repair 417 s; setup repair 3,695 s from      46.4 min;
                                            -526.38, ending at -7.857, TNS -54.65               2,457 s, -7.86, -54.65
    tree, setup session         21.8 min    setup repair 1,053 s, no violation left              12.1 min (run 19)
    tree, hold session          about 5 min 18 of 173 enables guarded (worst +58.67); 272 scan        3.1 min (run 19),
                                            inputs split; 4,519 hold buffers; -28.67 after        the same figures
                                            legalization
    global routing              68.3 min    no overflow (24.82% used); repair_design 1,123 s;     44.0 min (run 19),
                                            setup repair 1,662 s; 1 scan input split; 151        the same figures
                                            hold buffers
    global routing, hold        about 14 min from -24.56: 2,354 hold buffers; setup +17.62, hold      6.8 min (run 19),
                                            +1.45; 322 links between clock taps; 126,295 cells    the same figures
    late change, synthesis      8 min       patched RTL through the flow's synthesis (8 threads),
                                            03:55 to 04:03, beside floorplan and global placement,
                                            whose time includes it
    late change, cones          5 min       29,602 boundary cells in the frozen netlist, 29,624 in the patched
                                            one; 314 registers renamed, 5 without partner, 27 new; 220 points
                                            changed, 63,949 proved unchanged; 2,104 cells in the changed cones

Where the last column says "the same figures", each result of the row equals run 19's record; placement's equal
run 18's. So a clean checkout gives run 19's logged figures at least through global routing (run 19 ran its own
stages from the tree on, and took synthesis and placement from run 18). The host is slower: placement's setup
repair, from run 18's start to run 18's end, took 3,695 s against run 18's 2,457 s.

Detailed routing, resumed
-------------------------

On 2026-12-31 the clone was pulled to commit fd7354c (a comment in ``eco/eco.mk`` and records, which no stage hash
reads) and ``make signoff`` was started at 08:14 on the same build folder. Every stage through global routing was
found stamped, and detailed routing started from run 20's global-route database (14 threads). Its passes, from the
router's log:

.. code-block:: text

    pass    violations at its end    elapsed     peak (router's own figure)
    0       48,120                   1 h 15 min  44.0 GB
    1       5,378                    1 h 48 min  44.3 GB
    2       3,657                    1 h 26 min  44.3 GB
    3       53                       48 min      44.3 GB
    4       6                        1.9 min     44.3 GB
    5       6                        0 s         44.3 GB
    6       0                        26 s        44.3 GB

Detailed routing ended at 13:42 with no violation and no antenna violation: 5 h 19 min by the router's count,
5 h 27 min for the step, 45,380,360 KB resident at its peak (``/usr/bin/time -v``). Run 19's router ended its first
pass with the same 48,120 violations; its later passes' counts are not on record, and its whole detailed routing
took 2 h 27 min. ``top`` read 47.6% of CPU time as stolen by the virtual machine's host at 13:03 (``st``), beside
46.4% user time, so the router's 14 threads had about half of the machine. The stage's stamp
(``route-436c2ae1984cb55b``) was written. The flavor ECO began next; the slack that it read before its edits, setup +7.62 ps and hold +0.08 ps,
equals run 19's. It was stopped at 13:55, unfinished, with the rest of ``make signoff``.

Not done
--------

The flavor ECO, fill and GDS did not end, so the closed block's final database of run 20 does not exist yet; the next
``make signoff`` on this build folder starts at the flavor ECO. Detailed routing took 5 h 27 min on this host, and the
chain from global routing to the ECO revision's sign-off (detailed routing, about 30 minutes to GDS, about 1.5 hours
for the closed block's sign-off, about 1.25 hours for the late change and about 1.5 hours for the ECO revision's
views and sign-off, the last four scaled from run 19's or run 11's figures) takes more than 8 hours here. The late change on a clean checkout's database, the closed block's sign-off in the new order and
the ECO revision's views and sign-off did not run; ``make signoff`` in the order of commit 03ae606 has not run to
its end on any database.

