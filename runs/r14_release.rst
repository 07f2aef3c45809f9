Run 14: ``make signoff`` from a clean checkout
==============================================

Run 14 is the release attempt: ``make signoff`` in a fresh clone of the repository with an empty build folder,
on fifteen cores and 48 GiB, which builds the closed block to GDS, its reports, views, sign-off and own checks, the
late change on the closed database, and the ECO revision's views and sign-off. It carries the two fixes for sign-off
S19's miss (commit af025fb): global routing's hold repair holds each scan link between clock taps to 30 ps more
than its hold check, and the flavor ECO takes a path's launching register from its startpoint (``runs/r13_run_time.rst``,
design review F10). Figures are the logs' own lines.

Stop and restart
----------------

The run started at 07:29:52 on commit af025fb and stopped at 08:46:45 in global routing's stage: after
``repair_design`` (895 buffers in 459 nets), the stock legalization failed on one repair buffer:

.. code-block:: text

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:          1
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire14930
    [ERROR DPL-0036] Detailed placement failed.

The stock search reaches 27 um each way, and a repeater on a net over an SRAM stack (each macro 33.25 x 46.8 um)
can lie farther from any free row. Commit e0c6218 lets global routing's legalization reach 100 um; it still takes
the nearest free place first. The clone was brought to e0c6218 and ``make signoff`` started again at 09:36:10 in the
same build folder. The stamps of synthesis, floorplan, global placement, placement and the tree carry their
inputs' content hashes, which the new commit leaves equal (``SYNTH_HASH`` faf243183993fc3f to ``CTS_HASH``
b22e381901bc31e7), so the run resumed at global routing. So this run is one ``make signoff`` from a clean build
folder resumed once from its last finished stage, not one uninterrupted run on one commit.

Stages
------

.. code-block:: text

    stage                          ended      time        peak memory
    synthesis                      07:32:32    2.7 min     0.97 GB
    floorplan                      07:33:51    1.3 min     1.4 GB
    global placement               07:37:57    4.1 min     2.0 GB
    placement (3_4 repair 37.8 min) 08:17:04  39.1 min     1.6 GB
    tree (setup, then hold)        08:31:24   14.3 min     2.9 GB
    global routing, first try      08:46:45   15.3 min     stopped (DPL-0036)
    global routing                 10:11:44   35.6 min     4.9 GB

Global routing: no overflow (24.50% of the resource), setup +15.76 ps and hold +14.61 ps at the end of its hold
session, whose repair found 838 endpoints and inserted 992 hold buffers with the 443 cross-tap scan links (of
29,166) held to 30 ps more; the worst of those links read +6.5 ps with the extra margin, so +36.5 ps without it.
Legalization after the repairs moved cells up to 35.3 and 36.1 um under the wider reach.

Detailed routing and the end
----------------------------

Detailed routing started at about 10:12 and left 47,670 violations after its first pass. The machine's resident
memory rose to about 42 GB during the passes, and the router reported 38.1 GB at its second pass about 31 minutes
in. The run was still in detailed routing when the session ended, and the machine was replaced before the next
session, so its build folder, logs and database were lost. Run 14 therefore gave no routed database, GDS or
sign-off, and the figures above are the last that were read from its logs.

Run 15 takes the release attempt up again from a clean build folder on a later commit, with the formatter's
32-entry decision queue and the shift mode that times ``scan_en``.
