# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Routed layout of run 12](doc/images/layout.png)

Run 12 after detailed routing, the flavor ECO and fill, as signed off in S17 (supply nets hidden; `make pictures`).
Routing congestion of run 12 at global routing (no overflow; darker is fuller):

![Congestion at global routing](doc/images/congestion.png)

## Status

**The current design is not signed off.** Commit 7f0a0f9 deepened the formatter's decision queue from 16 to 32
entries, so that windows of one survivor keep the root at full rate (3.989 entries a cycle in the bench's
`window_rates` run, against 2.398 before), and let the shift mode leave `scan_en` free, so that sign-off times its
paths to every scan mux and clock gate at 10 ns for setup and hold. Commit 26bfdc2 gives `scan_en` a second input
budget against `mgmt_clk` for its loads there, and commit a65d652 starts the dense flag's path at a copy of the
threshold beside the window writer. Two later RTL changes mend misses that runs 16 and 17 found in the run writer,
each with its reason in the design review (F12, F13): each channel's band control fields are held at zero unless the
beat is for that channel (commit 55d51f8), so that synthesis keeps one copy per channel, and each channel's busy flag
is a synthesis cut point (commit e6e11dd), so that the busy reduction no longer crosses the die seven times. The flow
keeps hold repair off the fan-in of clock gate enables with little setup slack (commit 0b7149d) and loads the tree's
hold session with placement's SDC (commit dcc7abd). The bench passes on the current RTL (run B6 on commit e6e11dd: 15
of 15 items, coverage 100%, mutants 27 of 30 and 18 of 20, 3.873 and 3.999 entries a cycle; the ECO revision's 16 of
16 items, coverage 100%, mutants 27 of 30 and 18 of 20 on commit 55d51f8, run B5). Run 18, `make signoff` from a clean
clone on commit dcc7abd, was in detailed routing when this status was written (`runs/r18_release.rst`): placement
ended at -7.86 ps, the tree met setup, and global routing ended with no overflow (24.83% used), setup +15.60 ps and
one hold miss, -14.85 ps on the scan input of `u_formatter.u_window_writer.input_entry[1][35]`, whose net the clock
gate enable guard had kept from hold buffers. Commit 7fd5a7f gives such scan inputs a buffer and a net of their own
before each guarded hold repair (a probe on run 18's tree read +90.3 ps on that link with it); no full run has had
that change yet, so the next `make signoff` redoes the tree and global routing. Runs 16 and 17 gave no routed database
(`runs/r16_release.rst`, `runs/r17_release.rst`). So no layout of the current RTL has been routed or signed off.
Everything below about S17 and E2 describes the RTL before commit 7f0a0f9 (16-entry queue) under the earlier shift
mode, which held `scan_en` at 1 and so timed none of its paths; those databases are no longer the design's.

**Closed block: `SIGNOFF PASS` in sign-off S17** (`signoff run signoff/sardonyx_are.toml -D flow=flow --record`,
both modes, every corner, 28 checks passed, nothing pending). It ran on run 12, whose every stage, synthesis to GDS,
`make` built from a clean build folder (RTL and flow of commit b47f007, global routing's layer adjustment of commit
d0242c9, the flavor ECO of commit abd1705 with its clock slew pass), over three sessions with the stages resumed from
their stamps (`runs/r12_closure.rst`). The own checks pass on that database (`OWN CHECKS PASS`), `make clock-report
pictures pin-order-check views-check` ran on it (its hand-off views read back, 18 of 18 items), and the figures below
name S17 unless they say otherwise. S15 (run 11, stages
after detailed routing called by hand) had passed before it.

Release 1.0 is not declared. S17 does not come from one `make signoff` on a clean checkout within 6 hours: the run
took about nine hours of stages (placement about 2 hours, tree 35 minutes, global routing 75 minutes, detailed
routing 2 hours 12 minutes at 48.9 GB, above the 40 GiB allowed for a step) and sign-off another 43 minutes; the
late change and its sign-off (E2, below, also `SIGNOFF PASS`) add about two more hours. Both levels are signed off
on databases that `make` built, and `make signoff` on that build folder, with every stage stamped, passed both
again (S18 and E3, 1 hour 23 minutes), but not one `make signoff` from a clean checkout, which release 1.0 needs.
The flow has since been made shorter stage by stage (run 13 and the probes in `runs/r13_run_time.rst`, under Known
weaknesses below); no sign-off has run on those stages yet, so S17 and E2 stay the signed-off databases. The RTL was frozen at commit b2c74c1 with the outline (593.622 x
149.310 um, `die_area_um2` 88,633.7, held by the locked limits) and the pin order (`doc/pin_order.rst`); two later RTL
changes, each with its reason in the design review (F5), give each leaf reader one copy of its drain selects for
each group of eight entry bits and keep the original registers apart from the copies.

| Sign-off | Database | Verdict | Misses |
|---|---|---|---|
| S10 | run 10, commit df5214d | FAIL, 23 passed | setup -8.3 ps at SS (12 endpoints), hold on scan inputs -26.9 ps at SS, port skew 51.1 ps |
| S11 | run 11, ECO of commit 43bff89 | FAIL, 24 passed | hold -1.76 ps at FF on one scan hop, 2 pins at 342 and 344 ps slew at SS, port skew 48.04 ps on 2 of 601 registers, one corner spacing marker on M4 |
| S12 | run 11, ECO of commit 40327d1 less its fix of bracketed names | FAIL, 26 passed, routing open | hold -1.76 ps at FF on the same scan hop |
| S13 | run 11, ECO of commit 40327d1 | OPEN, 27 passed | one M4 corner spacing marker (pending) |
| S14 | S13's database with the marker's two nets routed again in a window (commit 293ee80) | FAIL, 27 passed | none: routing failed only on the stale pending row |
| S15 | S14's database, pending row taken out | **PASS, 28 passed** | none |
| S16 | run 12 through `make route`, `make eco` and `make gds` (commit 9c80fce's tree) | FAIL, 27 passed | one clock pin at 60.588 ps slew at TT (at most 60) |
| S17 | run 12, `make eco` and `make gds` again with the clock slew pass (commit abd1705) | **PASS, 28 passed** | none |
| E1 | ECO revision on S17's database, `make late-eco` (commit 93148ea), `signoff/sardonyx_are_eco.toml` | FAIL, 29 passed | record only: no rows for the ECO revision in the run table yet |
| E2 | the same database, with `--record` (`make eco-signoff`) | **PASS, 29 passed** | none; record not applicable (its first rows written) |
| S19 | run 13 (stages of commit e6d86ab: scan-enable tree, slow-corner repair at placement, router with jemalloc) | FAIL, 27 passed | hold -7.2 ps at SS, -7.7 at TT, -5.5 at FF on one scan hop; its rows not kept |

Run 12 (RTL with the drain registers kept apart, chain ends within 10 ps of the mean clock arrival, a buffer after
clock gates whose port registers arrive early, 30 ps of setup margin at global routing from the correlation of run
11) was started from a clean build folder (`runs/r12_closure.rst`). Its placement ended at -10.60 ps (109,108 cells)
and its tree with hold at +9.64 ps, 5,373 hold cells and the port registers from -21.2 to +31.0 ps of the mean late
arrival (run 11: -42.0 to +19.8 ps). Its first global routing stopped with three gcells one track over on M6 above
peer 4's upper SRAM; with M5 to M7 held back by 0.1 instead of 0.2 (commit d0242c9) it passed with no overflow, setup
+5.3 ps, hold +14.5 ps and 5,999 hold cells (74.6 minutes). Its detailed routing needs about 47 GB, the whole
machine; run after S15, it ended with no violation in 2 hours 12 minutes at 48.9 GB, at setup -0.107 ps on one
endpoint at SS before any ECO (run 11: -20.26 ps), and the flavor ECO took it to +0.209 ps. Its first sign-off (S16)
failed only on one register clock pin at 60.588 ps of slew at TT (limit 60, `u_run_writer.leaf_write_data[566]`, which
the tree hung on a branch net of eleven leaf buffers, 42 um from its BUFx12f). The flavor ECO's new clock slew pass
(commit abd1705) swaps such a pin's clock buffer one flavor faster where the pin reads over 60 ps at SS; it moved
that one buffer to SL, and S17 read 59.35 ps there, with setup +0.209 ps, hold +8.5, +5.3 and +1.8 ps at SS, TT and
FF, port skew 27.1 ps and IR 1.24%, all as in S16.

The late change (the specification, Late change) is specified, modelled and written as patches in `eco/` that
`make eco-sources` applies to a copy. **ECO revision: `SIGNOFF PASS` in sign-off E2** (`make eco-signoff`, that is
`signoff run signoff/sardonyx_are_eco.toml -D flow=flow_eco -D start=build/flow/.../6_final.odb --record`, 29 checks
passed, frozen among them, and the record check not applicable since this run wrote the ECO revision's first rows). `make late-eco` took S17's database through the patched RTL's synthesis, found the
changed logic cones, put the patched cones into the database (768 cells removed, 2,083 added with 27 scan flops in
the nearest chains, 12,933 fill cells removed, no start cell resized or moved), routed the 3,012 changed nets in three
windows of the database with no marker left (about 31 minutes, up to 27.4 GB; 136 kept nets moved beside them),
swapped one cell's flavor on the routed wires (setup -2.24 to +1.58 ps at SS), filled and streamed the GDS, all
through `make` on commits aa70d3f to 93148ea with a few stamps and lists made by hand between tries
(`runs/e01_late_change.rst`). Its hand-off views were built by `make eco-views` and read back (18 of 18 items), and
the scan chain flush and X-reset own checks pass on its netlist. E1, the same run without `--record`, failed only on
the record check, since the run table had no rows for the ECO revision yet.

Known weaknesses: run time. A whole `make signoff` from a clean checkout still takes more than six hours: run 18
(`runs/r18_release.rst`) reached detailed routing in 2 hours (placement 46 minutes, tree 15, global routing 47), and
detailed routing takes about 110 minutes at 44 GB, the flavor ECO about 18, fill and GDS about 14, and the two
sign-offs with the late change about 1 hour 40 minutes, so a run spans sessions and resumes from its stage stamps. In
a probe of run 18's tree hold session, one scan link read +17.9 ps of hold at FF in the repair's own view and -28.67
ps after legalization and a new estimate, which is not understood; global routing's hold repairs mended it. The flavor
ECO's guarded hold repair (`flow/eco_repair.tcl`) does not give scan inputs on guarded nets a net of their own, as the
tree and global routing now do. Run 12's stages took about nine hours; run 13 (`runs/r13_run_time.rst`), the same
design from a clean build folder on commit e6d86ab's stages, took 47 minutes from synthesis to placement (run 12:
2 hours 31 minutes; the scan enable's 29,339 loads now get a buffer tree by location before design repair, and
placement's repairs see the slow corner alone), 22 minutes for the tree, 52 for global routing (setup +21.7 ps,
hold +14.5 ps, no overflow) and 1 hour 48.5 minutes for detailed routing (no violation, setup +11.4 ps at SS before
any ECO), 4 hours 10 minutes of stages from synthesis to GDS. Its sign-off S19 (`signoff run signoff/sardonyx_are.toml
-D flow=flow13 --record`, 43.6 minutes) ended SIGNOFF FAIL, 27 passed, failed only on slack, for one scan hop,
`u_formatter.u_window_writer.g_row[2].row[12]` to the scan input of `u_leaf_reader_p1.g_slot[1].slot_data[133]`:
hold -7.2 ps at SS, -7.7 at TT and -5.5 at FF in both modes. The hop links registers on two clock taps 152 ps
apart, and on the flow's own extraction it lay above the flavor ECO's 15 ps hold margin, so the ECO never saw it. Its record rows are not kept, so `runs/signoff.csv` still holds S17's figures
(`runs/r13_run_time.rst`). Later commits split the tree and global
routing as placement is split (setup with the slow corner, hold in a session of its own with both corners), which on
run 12's databases took the tree from 32 to 19 minutes and global routing from 75 to 41 (four-thread probes), and
run the closed block's sign-off beside the late change in `make signoff`; no run has had those stages yet. Detailed
routing took run 12 2 hours 12 minutes at 48.9 GB and run 13, with jemalloc on fourteen threads, 1 hour 48.5 minutes
at 44.4 GB, still above the 40 GiB (42.9 GB) allowed for one step. With jemalloc the router's memory falls between its
batches of up to 1,024 tiles and rises within them, peaking in the first pass; tiles of 5 gcells in the passes that
rip up everything (`make route ROUTE_TILE_GCELLS=5`, `flow/route.tcl`) brought the first pass's peak to 39.4 GB
but left 65,125 markers against 47,023 and ran about a fifth slower, so the router's own tiles stay. In a
window of the database cut down to 8,300 to 9,100 um2 the router took 7.9 to 13.3 GB, and 27.4 GB in the late
change's window of long nets (287 x 99 um). The late change's route took about 31 minutes in three windows, over the
20 minutes that the closure asks for an ECO route; a schedule of one sweep followed by the router's marker passes
took longer in its second window (12.4 against 8.9 minutes, and 918 kept nets moved against 134), so the router's
own schedule stays. Synthesis, the cone search and the edit took about 15 minutes before the route, the flavor
repair, fill and GDS about 16 after it. The cell count is about two and a half times the requirement's estimate of 50,000 (the specification,
Size): 109,097 synthesized and 120,940 placed in S17's database (run 11: 109,359 and 121,586), against the locked planned size of 100,000 for
synthesized cells (at most 1.5 times). Sign-off counts each SRAM's Liberty power and the 3 mW of the locked limits,
about 6 mW each, against the requirement's 3 mW. The throughput figures meet the locked goals of 3.8 and 3.95
against the requirement's root width of 4: random lists cannot keep the four L1 nodes, which together supply exactly
the root width, from losing a cycle whenever one waits on a full FIFO. Four mutants survive the bench in S17's draw, as in S15's;
three are equivalent and one (97, the skid register's valid held high) only shifts egress by a cycle
(`runs/b03_mutants.rst`).

| Target | Bar | Closed block (S17, RTL before 7f0a0f9) | ECO revision (E2, RTL before 7f0a0f9) | Source |
|---|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.879 | 3.879 | closed: run B4, commit b2c74c1, and S17; ECO: sign-off E2 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | 3.999 | same runs |
| Requirement's root width | 4 entries a cycle | 3.879 and 3.999, see above | 3.879 and 3.999 | same runs |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (root_valid in cycle 10) | not measured; the changed cones lie after the root | `make latency` (own checks of S17) |
| Windows of one survivor, and of one or two, at threshold 128 | at least 3.95 entries a cycle | current RTL: 3.989 and 3.991 (RTL before 7f0a0f9: 2.398 and 3.025) | current RTL: bench passes (16 of 16 items) | `window_rates` bench run, `signoff run --only lock,design,bench` on commits fc203df and 7f0a0f9~1 |
| Bench runs | all pass | 15 of 15 items (11 runs) | 16 of 16 items (12 runs, saturation among them) | sign-off S17; sign-off E2 |
| Line and branch coverage of the RTL | at least 90% | 100% (1,046 lines, 441 branches) | 100% (1,079 lines, 450 branches) | sign-off S17; sign-off E2 |
| Mutants | 26 of 30 and 14 of 20 caught | PASS, 27 of 30 (2 more proved equivalent) and 19 of 20, survivors 6, 22, 28 and 97 of this draw, traced in run B3 | PASS, 27 of 30 (1 more proved equivalent) and 19 of 20, survivors 7, 23, 29 and 97 of its draw, the same four mutants as S17's | sign-off S17; run B3; sign-off E2 |
| Cells | about 50,000 (requirement's estimate); synthesized at most 1.5 times the planned 100,000 (locked) | 109,097 synthesized, 120,940 placed after the tree, repair and ECO (run 11: 109,359 and 121,586) | 109,921 synthesized, 122,252 placed | sign-off S17, commit abd1705; sign-off E2 |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | run 12: -10.60 ps (TNS -97.44 ps); run 11: -16.12 ps | not placed anew | run 12 and run 11, `make place-report` |
| Setup at SS, global routing, `func` | no violation at sign-off | run 12: +5.30 ps, hold +14.48 ps; routed before the ECO -0.107 ps (run 11: -20.56 and -20.26 ps) | not routed anew | run 12, `make grt-report`; run 11, `make correlate` |
| Global routing overflow | none | run 12 with M5 to M7 at 0.1: 0 at every route (24.36%) | no global route of its own beyond the changed nets' guides | run 12, commit d0242c9 |
| Setup at SS, TT and FF, routed, `func` and `shift` | no violation | +0.209 ps at SS in `func`, +170.8 ps at TT, +233.6 ps at FF | +1.584 ps at SS, +170.9 ps at TT, +233.0 ps at FF | sign-off S17, commit abd1705; sign-off E2 |
| Hold at SS, TT and FF, routed | no violation | +8.54 ps at SS, +5.25 ps at TT, +1.83 ps at FF, both modes | +9.43 ps at SS, +5.97 ps at TT, +1.67 ps at FF | sign-off S17; sign-off E2 |
| Detailed routing, DRC, LVS | no violation | DRC, LVS and routing pass, 0 router violations | DRC, LVS and routing pass, 0 router violations | sign-off S17; sign-off E2 |
| Frozen outline, pins, pin order | unchanged by the late change | - | 0 changes each | sign-off E2 |
| SLVT share | at most 28% of cells | 7.81% of 120,940 cells | 8.06% of 122,252 cells | `scripts/check_vt.py` on each database |
| Power, workload run at TT | reported; 3 mW per SRAM in the locked limits | 174.3 mW, SRAMs at their Liberty power (108.0 mW) | 175.0 mW | sign-off S17; sign-off E2 |
| Static IR drop | at most 3% per rail | 1.24% at worst | 1.15% at worst | sign-off S17; sign-off E2 |
| Port register skew at SS | at most 47.06 ps from the mean | 27.1 ps, 0 of 601 over | 26.7 ps | sign-off S17; sign-off E2 |
| Clock pin slew at TT | at most 60 ps | 59.35 ps | 59.35 ps | sign-off S17; sign-off E2 |
| Data pin slew | at most 320 ps | 299.7 ps at SS, no pin over | 299.7 ps at SS, no pin over | sign-off S17; sign-off E2 |
| Combine carry loop slack at SS | at least 60 ps | +183.9 ps at placement (run 3) | +64.06 ps on the final wires (35-bit add) | run 3; the ECO's change list (`late_change_report.txt`) |

`signoff/pending` is empty: S17 left nothing open on the closed block of the earlier RTL, and no sign-off has yet run on the current one, so it lists nothing for it either.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sardonyx_are` |
| `tb/` | Top-level testbench (`sardonyx_are_tb`), latency bench, macro and clock gate models, unit benches in `tb/unit/` |
| `model/` | Python reference model, tree cycle model and golden case generator |
| `tests/` | Model tests and the golden cases in `tests/cases/` |
| `constraints/` | The SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts |
| `scripts/` | The project's own checks: floorplan and scan plan, scan shift, four-state reset, Vt share, pin order |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off tool, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA, KLayout, ImageMagick (for the pictures), Python 3 with pytest and NumPy, and
jemalloc (Debian's `libjemalloc2`), which detailed routing and the late change's window routes load in place of the
C library's allocator (`make route` stops if it is missing). Only SIGNOFF PASS from `signoff` counts as signed
off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the leaf-to-root latency bench, `signoff run signoff/sardonyx_are.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database
and the floorplan check. Single stages are `make synth`, `make floorplan`, `make global-place`, `make place`,
`make cts`, `make global-route`, `make route`, `make eco` (the flavor-swap timing ECO on the routed database, with
`ECO_PHYSICAL=1` the physical repair first),
`make final` and `make gds`. `make grt-report` gives timing and cells on global routing's parasitics, `make
correlate` compares global routing's setup slack with the extracted wires' at the worst endpoints, `make views`
and `make views-check` write and read back the hand-off views, `make eco-sources` and `make eco-bench` build
and check the late change's patched copy, and `make late-eco` puts the late change into a closed database
(`ECO_START_DB`, by default the flow's final database), `make eco-views` and `make eco-signoff` build the ECO
revision's views and run its sign-off (`signoff/sardonyx_are_eco.toml`), and `make late-eco-hashes` prints the late
change's stage stamps. `make -n` on these targets runs the recipes that call `make`, so it is no dry run. `make latency` and `make bench` run the
benches, and `make check-placed` holds the legalized placement to the floorplan plan. A stage is redone when the
content of its inputs changes.

`make signoff` rebuilds every stage from a clean checkout to GDS. Then two branches run side by side: the closed
block's clock tree figures, layout picture, pin order check, hand-off views (built and read back), the whole
`signoff run` and the own checks (`scripts/own_checks.sh`: scan shift through every chain, the four-state reset
simulation, the Vt share, the floorplan check on the final layout and the latency bench); and the late change on
the closed database (`make late-eco`, in `FLOW_WORK` with `_eco` appended). The ECO revision's sign-off follows,
beside its views. It takes hours and runs outside CI. Its `signoff run --record` writes `runs/signoff.csv`, which the next
whole run compares against, and `make pictures` writes the pictures in `doc/images/`.

Build products go to `build/`.
