Run 19: ``make signoff`` on commit 30c786d, resumed from run 18's stamps
=======================================================================

Run 19 is ``make signoff`` in the clone of run 18 (``runs/r18_release.rst``), pulled to commit 30c786d and
started at 21:05. Synthesis, floorplan and placement were run 18's, reused from their stamps, since commits
7fd5a7f to 30c786d change only the tree's and global routing's hooks and the documents; the tree, global
routing, detailed routing, the flavor ECO, fill, GDS, the views and the closed block's sign-off ran anew.
The late change stopped twice on the new database and was mended (commits 64f2498 and ebc7410, below), and
the closed block's sign-off was run again with the reset crossings of shift mode listed (commit 612e8a0).
Figures are the logs' own lines and sign-off's ``report.json``.

.. code-block:: text

    stage                       ended   time        result (ps, SS unless named)
    synthesis, placement        run 18's stamps     112,411 cells; placement -7.86 (run 18)
    tree, setup session         21:17   12.1 min    setup repair 574 s, no violation left; port registers
                                                    -21.6 to +17.6 of the mean late arrival (675.5)
    tree, hold session          21:20   3.1 min     18 of 173 enables guarded (worst +58.67); 272 scan
                                                    inputs on guarded nets split; 4,519 hold buffers;
                                                    worst hold -28.67 after legalization
    global routing              22:05   44.0 min    no overflow (24.82% used, 1,652,165 um); repair_design
                                                    883 s; setup repair 1,064 s; 1 scan input split;
                                                    151 hold buffers
    global routing, hold        22:11   6.8 min     from -24.56: 2,354 hold buffers; setup +17.62, hold
                                                    +1.45; 126,295 cells; 322 links between clock taps
    detailed routing            00:39   2 h 27 min  14 threads, 0 violations after 5 passes (48,120 in the
                                                    first); peak 45.2 GB (router's own figure 44.1 GB)
    flavor ECO                  00:48   ~9 min      before: setup +7.62, hold +0.08 at FF; 271 launching
                                                    registers of scan hops one flavor slower; after:
                                                    setup +7.62, hold +7.75; SLVT 8.11%
    fill, final report, GDS     00:58   ~10 min
    views, views check          01:16               VIEWS CHECK PASS
    sign-off S20                02:13   55 min      SIGNOFF FAIL, 26 passed, failed crossings (below)
    own checks                  02:18               OWN CHECKS PASS (scan shift, four-state reset, SLVT
                                                    8.11% of 126,295 cells, floorplan, latency)

Sign-off S20
------------

``signoff run signoff/sardonyx_are.toml -D flow=flow --record``, from ``make signoff``. Every check that judged
the layout passed: setup +7.617 ps at SS, +200.9 at TT and +262.2 at FF in ``func``; hold +20.9, +21.3 and
+7.754 ps at SS, TT and FF in both modes; shift setup +5,706 ps at SS; port skew 20.2 ps at SS (0 of 601
over 47.06); clock pin slew 31.4 ps at TT; data slew 316.1 ps at SS (at most 320); static IR drop 1.06%;
power 174.9 mW at TT (SRAMs 108.0 mW); DRC, LVS and routing with no violation; 112,393 cells synthesized,
126,295 placed; bench 15 of 15, coverage 100% of 1,066 lines and 452 branches, mutants 27 of 30 (1 more
proved equivalent) and 18 of 20. It failed crossings on one item:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed, 305 s
        fail unlisted/shift: 6 crossings with no [[crossing]] entry: mgmt_rst_n (asynchronous) to
        u_mgmt_reset_sync.stage_first (mgmt_clk), rst_n (asynchronous) to u_core_reset_mgmt_sync.stage_first
        (mgmt_clk), rst_n (asynchronous) to u_core_reset_sync.stage_first (clk). ...

Since commit 7f0a0f9 the shift mode holds nothing, so sign-off searches its crossings, and the configuration's
reset entry named ``func`` alone. Commit 612e8a0 adds a reset entry for ``shift`` to both configurations; a run
of ``--only crossings,lock`` with its own ``--out`` on this database then passed crossings (9 of 9) and lock.
S20 also read the lock as not applicable, since the clone had no locked limits beside it; the clone was given
them before S21.

scan_en in shift
----------------

Before commit 7f0a0f9 the shift mode held ``scan_en`` at 1, and OpenSTA started no path at it. S20's timing
in ``shift`` reports paths from ``scan_en`` to every ``SE`` pin at each corner. Counted from the slack rows of
sign-off's ``timing/<mode>/<corner>/sta.tsv`` (startpoint ``scan_en``):

.. code-block:: text

    shift SS  setup: 59,100 endpoint rows, worst +5.7060 ns at u_mgmt_port.answer_captured[10]/SE
              hold:  29,550 endpoint rows, worst +0.2729 ns at u_merge_tree.g_level1[1].u_fifo.write_group[10]/SE
    shift TT  setup: worst +6.0166 ns;  hold: worst +0.2081 ns
    shift FF  setup: worst +6.1988 ns;  hold: worst +0.1655 ns at u_leaf_reader_p3.g_slot[0].slot_data[230]/SE
    func      no row starts at scan_en (held at 0)

and ``timing/shift/SS/setup.rpt`` lists it as a startpoint::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_mgmt_port.answer_captured[10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by mgmt_clk)

The shift timing models carry the arc: the views check read 311 inputs with setup and 309 with hold in each
``shift`` model against 310 and 308 in ``func``.

Late change
-----------

The late change (``make late-eco``) on run 19's closed database stopped twice, each time on a case that run
12's database did not have:

* ``register late_change_removed_2 still drives hold13527``: a hold buffer (HB4xp67) sat between a removed
  register's output and the next register's scan input. Commit 64f2498 counts a buffer or delay cell whose
  output reaches only scan inputs as part of the scan link, so that it takes the removed register's scan
  input net (2 such buffers on this database).
* DPL-0036 on the added register ``u_core_registers.error_event[4]``: the fill within 3 um of its first place
  held no gap as wide as the cell. Commit ebc7410 widens the freed square until one row holds a wide enough
  run of fill (1 cell needed it here); legalization then placed all 2,131 new or changed cells.

The late change then ran in a ``make late-eco`` of its own, started by hand beside the closed block's
sign-off. The shell of ``make signoff`` that would next have run ``eco-views`` and ``eco-signoff-run`` was stopped
first, so that it would not start a second late change in the same folder; ``make signoff`` therefore ended with
exit 2.

Sign-off S21
------------

``signoff run signoff/sardonyx_are.toml -D flow=flow --record`` with a folder of its own, on the same database,
configuration of commit 612e8a0, the locked limits beside the clone, 02:13 to 03:20:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 335 s
    PASS  slack        48 of 48 items passed, 1658 s
    PASS  routing      6 of 6 items passed, 3965 s
    SIGNOFF PASS sardonyx_are: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals S20's. Its rows of ``runs/signoff.csv`` are the closed block's; the ECO revision's rows are
still E2's.

Not done
--------

When this record was written the late change on run 19's database was routing its second window (its router
had stopped with DRT-1231 and was run again with the named kept nets unwired, as the script provides); the ECO
revision's views and sign-off had not run.
