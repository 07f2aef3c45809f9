Run 18: ``make signoff`` on the run writer's mends
==================================================

Run 18 is ``make signoff`` in a fresh clone with an empty build folder, started at 16:31 on commit dcc7abd (the
band fields of commit 55d51f8, the busy cut points of commit e6e11dd, the tree's hold session loaded with
placement's SDC). Figures are the logs' own lines; "probe" marks a probe on a copy of the run's database.

.. code-block:: text

    stage                       ended   time       result (ps, SS unless named)
    synthesis                   16:34   2.7 min    112,411 cells
    global placement                    4.1 min
    placement (3_4)             17:30   46.4 min   setup repair 2,457 s from -526.38, ending at -7.86,
                                                   TNS -54.65 (run 17: -434.41; run 15: -1.36)
    tree, setup session         17:42   11.8 min   setup repair 562 s, no violation left; port registers
                                                   -21.6 to +17.6 of the mean late arrival (675.5)
    tree, hold session          17:45   3 min      18 of 173 enables guarded (worst +58.67), 4,518 hold
                                                   buffers, worst hold -28.67 after legalization
    global routing              18:26   40.3 min   no overflow (24.83% used); setup repair 963 s; 13
                                                   enables guarded (worst +30.01), 147 hold buffers
    global routing, hold        18:32   6.4 min    setup +15.60, hold -14.85 (one endpoint); 2,333 hold
                                                   buffers; 322 links between clock taps, worst +7.0
    detailed routing            started 18:33      14 threads; first pass 31.4 min, peak 44.1 GB

Placement and tree
------------------

With both run writer mends, placement's repair ended at -7.86 ps. Probe on ``3_place.odb``: the worst endpoints
are the window reader's ``g_queue[1].row`` bits from ``queue_count[1]`` (-12.3 ps at worst), one merge node and
one ingress path (-7.2 and -6.1 ps); TNS -199.42 ps with both corners. The tree's setup session met setup, and the
pin gate's early registers got their buffer after the gate ("285 behind u_pin_gate arrive 32.8 ps early"). The
guard kept the enables' setup slack positive through every hold repair (+58.67 ps at the tree, +27.94 ps after
global routing's hold session).

Hold
----

The tree's hold repair ended at -39.42 ps on one endpoint, the scan input of
``u_formatter.u_window_writer.input_entry[1][35]``. Its net is the output of
``u_formatter.u_window_reader.g_queue[0].row[261]``, which also feeds logic in the fan-in of a guarded clock gate
enable, so the guard had marked the whole net do-not-touch and no hold buffer could go on it. Both hold repairs
at global routing left the same endpoint at -14.85 ps, the only hold miss there. Commit 7fd5a7f moves each scan
input on a guarded net behind a buffer of its own before the guarded repair; a probe of the tree's hold session
with it on this run's ``4_1_cts_setup.odb`` split 272 scan inputs, and the link read +90.3 ps at SS.

After the tree's hold session, legalization left a scan link between the gated rows of two L1 FIFOs
(``u_merge_tree.g_level1[0].u_fifo.g_group[5].g_row[1].row[16]`` to ``g_level1[1]...g_group[9].g_row[1].row[41]``)
at -28.67 ps at FF; in the probe it read +17.9 ps at FF just before legalization, above the repair's 15 ps margin. Global routing's hold repairs
mended it. The probe shows the launching and capturing clock arrivals both moving by 80 to 130 ps between the
repair's view and the re-estimate after legalization, which is not understood.

Not done
--------

When this record was written, detailed routing was in its second pass. The flavor ECO, fill, GDS, sign-off,
late change and ECO sign-off were still to come, and run 18 carries neither commit 7fd5a7f nor any later change,
so its hold miss at ``input_entry[1][35]`` will reach the routed database unless the flavor ECO's scan hop pass
mends it.
