Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made wrong on purpose, to see it fail. The bad copies
were made in the build folder and are not committed. Figures of the good runs come from the run 3 placement
(commit f44f225) and its synthesis.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input and result
     - Bad input
     - Result on the bad input
   * - ``scripts/scan_shift.py``
     - netlist written from the run 3 placement (116,163 instances, 28,833 scan flops): 16 chains, lengths 1,913 to
       1,914 on ``clk`` and 125 on ``mgmt_clk``, ``SCAN SHIFT PASS`` in 130 s
     - one SI cut (chain 5); SI swapped between chains 2 and 9; one chain 3 flop clocked from ``mgmt_clk``; one
       flop's SE tied low (chain 4); a clock gate's SE tied low; a truncated netlist; no netlist
     - ``SCAN SHIFT FAIL`` and exit 1 in each: "has no SI connection" and "700 scan flops on no chain";
       "scan_out[2] leads back to scan_in[9]"; "mixes clocks (1913 on clk rising, 1 on mgmt_clk rising)"; chain 4
       "unknown in 35 of 65 cycles"; chains 0 to 2 unknown or wrong; "ends inside a statement"; "no netlist"
   * - ``scripts/xreset_sim.sh``
     - run 3 synthesis netlist: every judged output 0 or 1 from the first cycle after release, credits complete at
       cycle 26, ``XRESET PASS``
     - the reset input of the gate in front of the ``tx_valid`` register tied to 1; a cell without a model
     - ``tx_valid ... FAIL X or Z from cycle 0`` and ``XRESET FAIL`` (exit 1); ``XRESET FAIL (cannot run)`` (exit 2)
   * - ``scripts/check_vt.py``
     - run 3 placement: LVT 34,887 (32.29%), RVT 65,197 (60.34%), SLVT 7,963 (7.37%) of 108,047 cells,
       ``VT CHECK PASS``
     - the same database with a limit of 5%; a copy with a master of no known Vt added
     - ``FAIL SLVT 7.37% of 108047 cells, limit 5%``; ``FAIL masters with no threshold flavour``, exit 1 in both
   * - ``scripts/check_floorplan.py``
     - run 3 placement: ``FLOORPLAN CHECK PASS``
     - a copy of the flow settings with a planned utilization of 40%
     - ``FAIL utilization at the floorplan 51.28% ... plan 40.0% +- 1.0`` and ``FLOORPLAN CHECK FAIL (1)``
   * - ``scripts/pin_order.py``
     - run 3 placement: 686 pins on the north and south edges, 0.200 um deep
     - a copy of the database with ``mgmt_req`` moved to the west edge
     - ``PIN ORDER FAIL mgmt_req is on no long edge (y 60.024 um)``
   * - ``make pin-order-check``
     - the global placement of the frozen outline (commit of the RTL freeze): the page written from it matches the
       committed pin order page, ``diff`` exits 0
     - a copy of the committed page with ``mgmt_req`` at x 1.000 um in place of 2.844 um
     - ``diff`` shows the changed row, and make stops with ``Error 1``
   * - ``make latency``
     - 9 clock edges against the limit of 10, ``BENCH PASS``
     - ``LATENCY_ARGS=+max_latency=8``
     - ``BENCH FAIL``
   * - ``scripts/check_views.py``, the constraints item (``check_constraints``: each mode's SDC read by OpenSTA on
       the netlist, clocks, ports held by case analysis)
     - the two modes' SDC written by ``write_sdc`` from the constraints of commit 26bfdc2 on run 15's global routing
       database (placement parasitics), with the netlist written from that database; the item alone, called from a
       short Python driver: ``PASS sdc/func`` (clk 941.18 ps, mgmt_clk 4000 ps, ``scan_en`` held at 0) and
       ``PASS sdc/shift`` (both clocks 10000 ps, nothing held)
     - a copy of the shift SDC with ``set_case_analysis 1`` on ``scan_en`` appended
     - ``FAIL sdc/shift ... held {'scan_en': '1'}; 1 faults: scan_en held at 1, expected nothing``
   * - ``scripts/check_views.py``, whole
     - S17's views (18 of 18 items, under the closed block's sign-off in the README)
     - an empty views folder and no final database
     - ``FAIL views: no netlist ...`` and ``VIEWS CHECK FAIL`` (exit 1)

The scan shift check reads the chains from the netlist, so a chain's length and inversion are not constants of the
script. The reset simulation judges ``tx_data`` and ``tx_group`` only on a beat, since the interface leaves them
without reset while ``tx_valid`` is low, and ``scan_out`` only in shift.

The views check's other items (netlist and parasitics, LEF, GDS, timing models) have each not yet been run on a bad
input of their own; only the constraints item and the check's stop on a missing netlist have been seen to fail.
