Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) in ``func`` with 5% derates and 28 ps setup uncertainty, with placement parasitics and an ideal clock until
the clock tree exists. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Hold buffers
     - Stage times, peak memory
   * - 1
     - before cc9b1ba
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 105,366
     - 15,140
     - n/a
     - not recorded
   * - 2
     - before cc9b1ba
     - placement, after timing repair
     - -37.4
     - -1,340
     - not run
     - not run
     - not run
     - 105,309
     - 19,211
     - not run
     - not recorded
   * - 3
     - f44f225
     - placement, after timing repair
     - -10.0
     - -69
     - not run
     - not run
     - not run
     - 108,047
     - 19,580
     - not run
     - not recorded
   * - 4
     - f44f225 placement, 285fd17 tree
     - clock tree and global routing; hold repair at global routing stopped by hand
     - +0.011
     - 0
     - -53.3 at 10 ps margin, 6,996 endpoints under it
     - 0
     - not run
     - about 134,000
     - not read
     - not read
     - not recorded
   * - 5
     - f44f225 placement, b634c79 tree and routing
     - tree, global routing, detailed routing stopped after its first pass (60,451 violations), GDS without signal
       wires
     - +0.104 at global routing
     - 0
     - 15 ps margin met at global routing
     - 0
     - not routed
     - 122,964
     - 21,991
     - not read
     - not recorded
   * - 6
     - b2c74c1 RTL, flow of 17d222e with the route stage and layer adjustments of 0ffc10b
     - placement, tree, global routing; stopped in the hold repair of global routing when the machine stopped
     - +0.082 at global routing; -1.02 at the tree
     - n/a
     - -45.9 at the tree; -21.5 (TNS -639) when stopped
     - 0
     - not routed
     - 123,838 at the tree
     - 22,068 at the tree
     - not read
     - not recorded
   * - 7
     - 0ffc10b (frozen outline, power grid of ce63d0f)
     - placement and tree; stopped in the hold repair of global routing when the machine stopped
     - -22.6 placed, -19.9 at the tree
     - -55 placed, -39 at the tree
     - -85.4 at the tree (143 scan inputs under zero); -15.6 (TNS -3,371) when stopped
     - not read
     - not routed
     - 108,345 placed
     - 19,597 placed
     - not read
     - not recorded

   * - 8
     - 8d2cee0 (flow of 0ffc10b through global routing; route stage and ECO of 8d2cee0)
     - GDS: detailed routing to the end, flavor ECO, fill; sign-off S8
     - met at SS, TT and FF in sign-off S8; +0.047 after the ECO in the flow's view; +0.021 at global routing
     - 0 in sign-off S8
     - -24.3 at SS on one scan input in sign-off S8; -19.36 in the flow's view after the ECO
     - 0
     - 8 M4 markers in the router's check; sign-off S8 DRC fails (V1.M2.EN.2 and others)
     - 128,341 at global routing
     - 22,444 at global routing
     - 10,287 at the tree
     - not recorded
   * - 9
     - run 8's placement, the tree with scan chains in clock arrival classes (e619f36, reverted in edea1e9)
     - tree; global routing stopped on congestion after the repair of slew (GRT-0116)
     - -425.2 at the tree, on two scan inputs
     - -641 at the tree
     - +12.0 at the tree, with 10,580 hold buffers
     - overflow after repair
     - not routed
     - n/a
     - n/a
     - 10,580 at the tree
     - not recorded
   * - 10
     - b2c74c1 (flow of 2c06373: grid with rail-end straps, BUFx8 and BUFx12f tree, SRAM stack gap, slew margin at global routing; ECO of df5214d)
     - GDS: detailed routing to the end, flavor ECO, fill; sign-off S10
     - -8.3 at SS in sign-off S10 (12 endpoints, func); -8.33 after the ECO and -55.58 before it in the flow's view; +0.033 at global routing; -13.48 placed (the flow's own repair: +0.04)
     - -52.8 in sign-off S10; 0 at global routing
     - -26.9 at SS on scan inputs in sign-off S10; -14.76 in the flow's view after the ECO; +15.0 at global routing (1,314 buffers); -33.85 at the tree (10,216 buffers)
     - 0, 26.60% of the resource used
     - 0 after the router's pass 7; sign-off S10 DRC and routing pass
     - 108,409 placed; 125,674 at global routing and final
     - 19,625 placed; 21,669 final (sign-off S10)
     - 10,216 at the tree, 11,529 at global routing
     - placement 1 h 46 min, tree 35 min, global routing 85 min, detailed routing 2 h 53 min (47.8 GB, in swap), sign-off 58 min
   * - 11
     - e6ff558 (leaf reader select copies), flow of af0faf6 (chain ends by clock arrival, port hold margin 25 ps, setup margin 20 ps, HB delay cells at the tree)
     - detailed routing to the end (HB variant); a BUFx2 variant on the same placement stopped in its hold repair at global routing
     - -16.12 placed; 0 at the tree (20 ps margin); -20.56 at global routing (8 endpoints); -20.26 routed before the ECO; +0.18 at SS in sign-off S13
     - -127.57 placed; -53.19 at global routing
     - -22.48 at the tree (HB variant; BUFx2 variant -26.23); +14.35 at global routing; +1.05 at SS and +1.54 at FF in sign-off S13
     - 0 at the first route, 27.30% of the resource used; two gcells one track over after the repairs
     - 0 after the router's pass 6 (45,766 after pass 0); after the flavor ECO, sign-off S13 leaves one M4 corner spacing marker
     - 109,298 placed; 121,586 at global routing
     - 19,771 placed
     - 5,262 at the tree (BUFx2 variant 10,068); 5,958 at global routing
     - synthesis 2 min, floorplan 1 min, placement 1 h 39 min (2.0 GB), tree 28.5 min (3.8 GB), global routing 72.7 min (6.0 GB, five threads); detailed routing 2 h 34 min (stage 2 h 41 min, 47.7 GB); flavor ECO about 15 min with its extraction; sign-off 65 to 75 min
   * - 12
     - b47f007 (drain registers kept apart, chain ends within 10 ps, buffer after early clock gates, setup margin 30 ps at global routing); global routing again at d0242c9 (M5 to M7 held back by 0.1)
     - placement and tree; global routing stopped (GRT-0116) with three gcells one track over after its slew repair, over peer 4's upper SRAM; resumed from the tree with M5 to M7 at 0.1, it passed
     - -10.60 placed (TNS -97.44); 0 at the tree (20 ps margin); +5.30 at global routing (30 ps margin not reached); -0.107 routed (1 endpoint), +0.209 after the flavor ECO
     - -97.44 placed
     - +9.64 at the tree; +14.48 at global routing
     - first try: 0 at the first route (27.23% used), 3 gcells one track over after the slew repair; second: 0 at every route (24.36% used)
     - 0 after pass 8 (46,994 after pass 0), 2 h 11.6 min at 48.9 GB
     - 109,108 placed; 120,940 at global routing; 120,889 after the ECO
     - 19,769 placed
     - 5,373 at the tree (logic 2,025, register 301, scan input 2,457, SRAM 590); 5,999 at global routing
     - synthesis 4 min, floorplan 2 min, placement 2 h 16 min (1.6 GB), tree 41.6 min (3.8 GB), on ten threads beside sign-off runs; global routing 74.6 min (5.9 GB)
   * - 13
     - e6d86ab stages (RTL as run 12; scan-enable buffer tree before design repair, placement's repairs on the slow corner, detailed routing on fourteen threads with jemalloc)
     - GDS (``make place``, ``cts``, ``global-route``, ``route``, ``eco``, ``final``, ``gds``, each started by hand); sign-off S19 on it failed hold on one scan hop (-7.2 ps at SS)
     - -8.16 placed (TNS -73.87); +20.08 at the tree; +21.73 at global routing; +11.37 routed before the ECO
     - -73.87 placed
     - +6.84 at the tree; +14.47 at global routing
     - 0 at every route (24.51% used)
     - 0 after pass 7 (47,023 after pass 0), 1 h 48.5 min at 44.4 GB
     - 109,954 placed; 121,592 at global routing; 121,541 after the ECO
     - 19,684 placed
     - 5,217 at the tree (logic 2,018, register 300, scan input 2,399, SRAM 500); 5,793 at global routing
     - synthesis 2 min, placement 47.2 min to its end (2.0 GB), tree 22.4 min (3.9 GB), global routing 52.4 min (6.0 GB), detailed routing 1 h 48.5 min (44.4 GB), ECO to GDS about 20 min; ten threads, probes beside each stage (``runs/r13_run_time.rst``)
   * - 14
     - af025fb, resumed at global routing on e0c6218 (RTL as run 12; cross-tap scan links held 30 ps more at global routing's hold repair, global routing's legalization reaching 100 um)
     - detailed routing, cut off by the end of the session in its passes; the build folder was lost with the machine, so no GDS and no sign-off
     - +15.76 at global routing
     - not read
     - +14.61 at global routing
     - 0 at global routing (24.50% used)
     - 47,670 after pass 0; run ended in the passes
     - not read
     - not read
     - 992 in global routing's hold session (838 endpoints)
     - synthesis 2.7 min, floorplan 1.3 min, global placement 4.1 min, placement 39.1 min (1.6 GB), tree 14.3 min (2.9 GB), global routing 35.6 min (4.9 GB), detailed routing over 31 min and up to 42 GB before the end (``runs/r14_release.rst``)
   * - 15
     - 7f0a0f9 stages (32-entry decision queue, shift mode with scan_en free; flow as run 14)
     - detailed routing, stopped at 30% of its first pass so that the session's work could land; no GDS and no sign-off
     - -1.36 placed; -54.47 at the tree; -34.74 at global routing, -39.67 after its hold session
     - -3.17 placed; -1377.84 at the tree; -703.64 at global routing
     - +14.67 at the tree; -3.80 at global routing
     - 0 at global routing (25.85% used)
     - 35,098 at 30% of pass 0
     - 112,711 synthesized
     - not read
     - 5,086 at the tree; 35 at global routing
     - synthesis 4.9 min, global placement 13.9 min, placement 66 min, tree 35 min, global routing 90 min (5.0 GB) (``runs/r15_release.rst``)
   * - 16
     - 889e27b stages to placement (threshold copy, scan_en's budgets), ff70412 stages from the tree (clock gate enable guard)
     - global routing, when the session ended; the machine was then replaced, and no database or log is left
     - -70.08 placed (-91.13 in the report, both corners); -61.28 at the tree
     - -341.0 at the tree
     - -12.27 at the tree
     - not read
     - not run
     - 111,853 synthesized
     - not read
     - 4,709 hold endpoints repaired at the tree
     - placement repair 2,772 s (``runs/r16_release.rst``)
   * - 17
     - 55d51f8 (band control fields kept apart)
     - tree's hold session, which crashed (ORD-2018: the project SDC read over one with reference pins)
     - -434.41 placed, one endpoint (the run writer's busy flag); -382.61 at the tree
     - -514.60 placed; -382.61 at the tree
     - not run
     - not run
     - not run
     - not read
     - not read
     - not run
     - synthesis 2.5 min, global placement 3.9 min, placement 60.3 min, tree setup 15.9 min (``runs/r17_release.rst``)
   * - 18
     - dcc7abd (band fields, busy cut points, tree hold session on placement's SDC)
     - detailed routing, in its second pass when this row was written
     - -7.86 placed; met at the tree's setup session; +15.60 at global routing after its hold session
     - -54.65 placed; 0 at global routing
     - -28.67 after the tree's hold session; -14.85 at global routing (one scan input on a guarded net)
     - 0 at global routing (24.83% used)
     - 47,621 after pass 0
     - 112,411 synthesized
     - not read
     - 4,518 at the tree; 147 and 2,333 at global routing
     - synthesis 2.7 min, global placement 4.1 min, placement 46.4 min, tree 14.8 min, global routing 46.7 min, detailed routing's first pass 31.4 min at 44.1 GB (``runs/r18_release.rst``)
   * - 19
     - 30c786d (run 18's synthesis and placement from their stamps; scan inputs of guarded nets split)
     - GDS, sign-off S20 and S21, late change
     - +17.62 at global routing after its hold session; +7.617 routed after the flavor ECO (sign-off)
     - 0 at global routing
     - +1.45 at global routing; +7.754 at FF routed (sign-off)
     - 0 at global routing (24.82% used)
     - 0 after 5 passes
     - 112,393 synthesized, 126,295 placed
     - 21,968
     - 4,519 at the tree; 151 and 2,354 at global routing
     - tree 15.2 min, global routing 50.8 min, detailed routing 2 h 27 min at 45.2 GB, flavor ECO about 9 min, fill to GDS about 10 min (``runs/r19_release.rst``)
   * - 20
     - 7fe93f9, pulled to 03ae606 and to fd7354c (clean checkout, empty build folder)
     - detailed routing (0 violations); the flavor ECO was stopped unfinished
     - -7.857 placed (TNS -54.65); +17.62 at global routing after its hold session
     - 0 at global routing
     - -28.67 at the tree after legalization; +1.45 at global routing
     - 0 at global routing (24.82% used)
     - 0 in detailed routing (the router's count); sign-off's not run
     - 126,295 placed
     - not read
     - 4,519 at the tree; 151 and 2,354 at global routing
     - synthesis 6.4 min, global placement 10.3 min, placement 72.6 min (setup repair 3,695 s, run 18's 2,457 s), tree about 27 min, global routing 68.3 min and its hold session about 14 min; detailed routing 5 h 27 min at 45.4 GB (started again; run 19's took 2 h 27 min), with about half the CPU time stolen by the host (``runs/r20_clean_checkout.rst``)
   * - 21
     - 3fdc231 (clean checkout, empty build folder)
     - GDS; then, by hand on its build folder, the closed block's views (VIEWS CHECK PASS) and the late change through two of its three window groups
     - -7.86 placed (TNS -54.65); +17.62 at global routing after its hold session; +7.62 after the flavor ECO (its own reading)
     - 0 at global routing
     - -28.67 at the tree after legalization; +1.45 at global routing; +7.75 at FF after the flavor ECO (its own reading)
     - 0 at global routing (24.82% used)
     - 0 in detailed routing (the router's count); sign-off's not run
     - 126,295 placed; 126,244 after the flavor ECO
     - not read
     - 4,519 at the tree; 151 and 2,354 at global routing
     - synthesis 3.5 min, placement 53.0 min (setup repair 2,760 s), tree about 15 min, global routing 45.0 min and its hold session about 7 min, detailed routing 2 h 8.7 min at 45.2 GB, flavor ECO to GDS about 18 min: 4 h 40 min from the clone to GDS (``runs/r21_clean_checkout.rst``)

Runs 6 and 7 left no database: the machine that ran them was replaced. Their figures are the flow logs' lines as read
during the runs. Run 6 showed the layer adjustments of global routing at work (M2 42.07%, M3 41.05%, M4 43.71%, M5
21.85%, M6 25.80%, M7 5.48% used, 27.35% in all, no overflow). Run 7 showed that hold at the tree is worst on scan
links from a gated branch of a tap (427 ps) to the ungated registers of the same tap (600 ps).

Bench and sign-off runs on the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
     - Workload (entries a cycle)
     - Peak
   * - B1
     - 9150e24
     - lock, design, bench
     - PASS, 15 of 15 bench items
     - 3.315
     - 3.999
   * - B2
     - ebae4f1
     - lock, design, bench
     - PASS, 15 of 15 bench items
     - 3.879
     - 3.999
   * - B3
     - 8521d7c
     - mutants
     - PASS, 27 of 30 and 17 of 20, six survivors
     - n/a
     - n/a
   * - S5a
     - 0b09052, RTL of f9ca60e
     - whole sign-off of run 5
     - FAIL, 10 passed, the final netlist unreadable (shared names)
     - 3.879
     - 3.999
   * - S5b
     - 0b09052, RTL of f9ca60e
     - whole sign-off of run 5 with corrected net names
     - FAIL, 14 passed, no routed net for routing, LVS and timing, power grid vias in DRC, 25 unread inputs
     - 3.879
     - 3.999
   * - B4
     - b2c74c1
     - design, bench, coverage
     - PASS, 15 of 15 bench items (11 runs and 4 figures), 1,046 of 1,046 lines and 441 of 441 branches
     - 3.879
     - 3.999
   * - S8
     - bfcfb01
     - whole sign-off of run 8, both modes, every corner
     - FAIL, 15 passed; setup met everywhere, hold on one scan input, port skew, slew, IR, DRC and routing open; six checks failed only on stale pending rows
     - 3.879
     - 3.999
   * - D8b
     - fb2236e
     - drc on run 8 with the mended ECO
     - drc items all pass (180 of 900 windows); failed only on two stale pending rows, since removed
     - n/a
     - n/a
   * - S9
     - 7492fa6
     - whole sign-off of run 8 with the mended ECO, both modes, every corner
     - FAIL, 22 passed; LVS passed every item and failed only on its stale pending row, since removed; routing open on 8 M4 markers at the SRAM joints; hold, port skew, slew and IR open with S8's figures
     - 3.879
     - 3.999
   * - S10
     - df5214d
     - whole sign-off of run 10, both modes, every corner
     - FAIL, 23 passed; DRC, routing, LVS, IR (1.05% and 1.23%), slews and clock slew pass; setup at SS in func (-8.3 ps, 12 endpoints), hold on scan inputs (-26.9 ps at SS) and port skew at SS (5 registers, 51.1 ps) open; four checks failed only on stale pending rows, since removed
     - 3.879
     - 3.999
   * - S11
     - 43bff89, run 11 with its first flavor ECO
     - whole sign-off, both modes, every corner
     - FAIL, 24 passed; setup at SS +0.181 ps, scan input hold, DRC, LVS, IR (0.90% and 0.91%) pass; hold -1.76 ps at FF on one scan hop, 2 pins at 342 and 344 ps slew at SS, port skew 48.04 ps on 2 of 601 registers, one M4 corner spacing marker; the pending setup row failed as stale, since removed
     - 3.879
     - 3.999
   * - S12
     - 43bff89 with the ECO's port skew, scan hop and slew passes (before 40327d1's name fix), run 11
     - whole sign-off, both modes, every corner
     - FAIL, 26 passed; clocks (port skew) and electrical (slew) pass; hold -1.76 ps at FF on the same scan hop; routing open on the pending corner spacing marker
     - 3.879
     - 3.999
   * - S13
     - 40327d1, run 11 with the flavor ECO of that commit
     - whole sign-off, both modes, every corner
     - OPEN, 27 passed; setup +0.181 ps and hold +1.049 ps at SS, hold +1.537 ps at FF, port skew 43.3 ps, slew 298.5 ps, IR 0.90% and 0.91%, DRC, LVS, equivalence, gate-level simulation and mutants pass; routing open on one pending M4 corner spacing marker
     - 3.879
     - 3.999
   * - S14
     - 293ee80, S13's database with the marker's two nets routed again in a window
     - whole sign-off, both modes, every corner
     - FAIL, 27 passed; the marker is gone, and routing failed only on its pending row (nothing fails under it); every figure as S13's
     - 3.879
     - 3.999
   * - S15
     - 293ee80, S14's database, with the corner spacing row taken out of ``signoff/pending``
     - whole sign-off, both modes, every corner
     - PASS, 28 passed; setup +0.181 ps and hold +1.049 ps at SS, hold +1.537 ps at FF, port skew 43.3 ps, slew 298.5 ps, clock slew 53.2 ps, IR 0.91%, power 174.8 mW, DRC, LVS, equivalence, gate-level simulation and mutants (27 of 30, 19 of 20) pass
     - 3.879
     - 3.999
   * - S16
     - 9c80fce's tree, run 12 through make route, make eco and make gds
     - whole sign-off, both modes, every corner
     - FAIL, 27 passed; one clock pin at 60.588 ps slew at TT (at most 60); setup +0.209 ps, hold +8.544 ps SS and +1.825 ps FF, port skew 27.1 ps, routing, DRC, LVS, IR 1.24% pass
     - 3.879
     - 3.999
   * - S17
     - abd1705, run 12 with make eco and make gds again (the flavor ECO's clock slew pass)
     - whole sign-off, both modes, every corner, --record
     - PASS, 28 passed; clock slew 59.35 ps at TT; setup +0.209 ps at SS, +170.8 ps TT, +233.6 ps FF; hold +8.544 ps SS, +5.253 ps TT, +1.825 ps FF; port skew 27.1 ps, slew 299.7 ps, IR 1.24%, power 174.3 mW, DRC, LVS, routing, equivalence, gate-level simulation and mutants (27 of 30, 19 of 20) pass; 43 minutes at 16.6 GB
     - 3.879
     - 3.999
   * - E1
     - 93148ea, the late change on S17's database (make late-eco), signoff/sardonyx_are_eco.toml
     - whole sign-off of the ECO revision, both modes, every corner, frozen against S17's database
     - FAIL, 29 passed; only record failed (no sardonyx_are_eco rows in runs/signoff.csv yet); setup +1.584 ps at SS, hold +9.428 ps SS, +5.965 ps TT, +1.670 ps FF, port skew 26.7 ps, clock slew 59.35 ps, IR 1.15%, 175.0 mW, frozen pins, pin order and outline unchanged, DRC, LVS, routing, equivalence against the patched RTL's synthesis, gate-level simulation and mutants pass; 51.6 minutes with the ECO's views
     - 3.879
     - 3.999
   * - E2
     - the same database and commit, make eco-signoff with --record
     - the same
     - PASS, 29 passed, record not applicable (its 15 figures written to runs/signoff.csv as sardonyx_are_eco rows); every figure as E1; 39.3 minutes at 23.7 GB with the ECO's views check
     - 3.879
     - 3.999
   * - S18 and E3
     - e43bfaf, make signoff on the build folder of run 12 and the late change, every stage already stamped
     - make signoff: clock report, pictures, pin order and views checks, both sign-offs with --record, own checks
     - both PASS (28 and 29 passed), OWN CHECKS PASS, both views checks 18 of 18, exit 0 in 1 hour 23 minutes; runs/signoff.csv unchanged, every figure as S17 and E2
     - 3.879
     - 3.999
   * - S19
     - run 13 (stages of e6d86ab), 6_final.odb of build/flow13
     - signoff run signoff/sardonyx_are.toml -D flow=flow13 --record, 43.6 minutes at 14.7 GB
     - FAIL, 27 passed, slack failed: hold -7.2 ps at SS, -7.7 at TT, -5.5 at FF on one scan hop between clock taps 152 ps apart (both modes); its rows in runs/signoff.csv not kept
     - not read
     - not read
   * - S20
     - run 19, 6_final.odb of make signoff (commit 30c786d)
     - signoff run signoff/sardonyx_are.toml -D flow=flow --record, from make signoff, 55 minutes
     - FAIL, 26 passed: crossings, six reset crossings of shift mode with no entry; lock not applicable (the clone had no locked limits beside it); own checks and views check PASS
     - 3.873
     - 3.999
   * - S21
     - the same database, configuration of commit 612e8a0
     - signoff run signoff/sardonyx_are.toml -D flow=flow --record --out (a folder of its own), 1 hour 8 minutes
     - PASS, 28 passed; setup +7.617 ps at SS, hold +7.754 ps at FF; runs/signoff.csv rows of sardonyx_are written
     - 3.873
     - 3.999
   * - B5
     - 55d51f8
     - lock, design, bench, coverage, mutants; ECO revision: design, bench, coverage, mutants
     - PASS, 15 of 15 bench items, coverage 3 of 3, mutants 27 of 30 (1 more proved equivalent) and 18 of 20; ECO revision 16 of 16, mutants 27 of 30 and 18 of 20; its parent commit's bench gives the same 3.873 and 3.999
     - 3.873
     - 3.999
   * - B6
     - e6e11dd
     - lock, design, bench, coverage, mutants
     - PASS, 15 of 15 bench items, coverage 3 of 3, mutants 27 of 30 (1 more proved equivalent) and 18 of 20
     - 3.873
     - 3.999

Records: ``r01_first_synthesis.rst`` (run 1), ``r02_first_placement.rst`` (runs 2 and 3), ``r04_first_tree.rst``
(run 4), ``r08_first_detailed_route.rst`` (runs 8 and 9, sign-off runs S8 and S9), ``r05_tree_to_gds.rst`` (run 5 and sign-off runs S5a and S5b), ``o01_own_checks.rst`` (own checks on bad inputs),
``r10_grid_and_tree.rst`` (run 10 and sign-off run S10), ``r11_closure.rst`` (run 11, sign-off runs S11 to S15, the
placement density trial), ``r12_closure.rst`` (run 12), ``r13_run_time.rst`` (run 13), ``r14_release.rst`` (run 14), ``r15_release.rst`` (run 15), ``r16_release.rst`` (run 16), ``r17_release.rst`` (run 17), ``r18_release.rst`` (run 18), ``r19_release.rst`` (run 19, sign-off runs S20 and S21), ``r20_clean_checkout.rst`` (run 20), ``r21_clean_checkout.rst`` (run 21), ``e01_late_change.rst`` (the late change on runs 11 and 12, sign-off runs E1 and E2), ``b02_workload_throughput.rst`` (runs B1 and B2), ``b03_mutants.rst`` (run B3).
