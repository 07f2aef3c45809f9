Run 17: ``make signoff`` with the run writer's band fields kept apart
=====================================================================

Run 17 is ``make signoff`` in a fresh clone with an empty build folder on a replaced machine, started at 14:41 on
commit 55d51f8 (the run writer's band control fields held at zero outside their channel, design review F12). It
stopped by itself at 16:10 in the tree's hold session, and was not resumed. Figures are the logs' own lines.

.. code-block:: text

    stage                      time          result
    synthesis                  2.5 min
    global placement           3.9 min
    placement, 3_4 repair      60.3 min      setup repair 3,320 s from -832.1 ps; ended at -434.41 ps, TNS -514.60 ps
    tree, setup session        15.9 min      -382.61 ps (TNS the same: one endpoint); port registers -9.5 to
                                             +56.9 ps of the mean late arrival (693.9 ps)
    tree, hold session         crashed       ORD-2018 in the first timing update

Placement
---------

Placement's repair left one large miss, at ``busy_flags[11]``, the top's register of the run writer's busy flag;
the rest of its TNS (-514.60 ps) is about 80 ps. Among the six worst endpoints of ``clk`` in a probe on ``3_place.odb`` (placement parasitics,
slow corner), none is reached from the band registers that commit 55d51f8 kept apart. The probe read -428.7 ps on the busy path:

.. code-block:: text

    u_run_writer.channel[2].fill_entries[0][2]/QN        64.0
    wire7869, AND4 _187368_ (447 ps slew at its input)   330.7
    four wire buffers, AND5 _187369_                     542.7
    wire3040, AND4 _187370_                              744.5
    four wire buffers, AND4, AND4                        975.0
    three wire buffers, AND5, wire2101, AND4, INV        1317.7 arrival
    busy_flags[11]/D, required                           888.9
    slack                                                -428.7

Synthesis had built the busy reduction of all four channels (band valid, write enables, chunk valids and the two
fill counters being non-zero) as one chain of seven AND gates, and the chain's stages lay beside the channels that
fed them, so the path crossed the die back and forth. The next worst endpoints were leaf reader p3's drain position
copies at -11.7 ps, which placement's repair usually closes. Commit e6e11dd puts a keep attribute on the run
writer's ``channel_busy``, which makes each channel's flag a cut point for synthesis: in a synthesis of that commit
each channel's flag is five levels of its own channel's logic and one OR4 joins the four. The bench, coverage and
mutants pass unchanged on it (run table, B6).

The tree's hold session
-----------------------

The hold session (``flow/cts_hold.tcl``) stopped in its first timing update with ``[ERROR ORD-2018] Pin is not
ITerm or BTerm or modITerm`` from a timing thread. Probes on the run's ``4_1_cts_setup.odb`` found the cause: the
database loaded with the tree session's ``4_cts.sdc`` times without fault, and reading the project SDC over it
(as the session does, to take the port budgets with both corners) ends in a segmentation fault in OpenSTA's
``enqueueRefPinInputDelays``. ``4_cts.sdc`` gives every port budget a reference pin, and OpenSTA can't replace an
input delay that has one; run 16 passed the same step by chance. Loaded with placement's SDC, which has no
reference pins, the same database and SDC timed without fault (-382.39 ps). Commit dcc7abd loads the hold
session's database so. No other stage reads the project SDC over a written one.

Not done
--------

Run 17 gave no tree, routing, GDS, ECO or sign-off. Run 18 (commit dcc7abd) is the next ``make signoff``.
