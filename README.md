# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Routed layout of run 19](doc/images/layout.png)

Run 19 after detailed routing, the flavor ECO and fill, as signed off in S21 (supply nets hidden; `make pictures`).
Routing congestion of run 19 at global routing (no overflow, 24.82% used; darker is fuller):

![Congestion at global routing](doc/images/congestion.png)

## Status

**Closed block: `SIGNOFF PASS` in sign-off S21** (`signoff run signoff/sardonyx_are.toml -D flow=flow --record`,
both modes, every corner, nothing pending), on run 19 (`runs/r19_release.rst`): the RTL of commit e6e11dd, the
flow of commit 30c786d and the sign-off configuration of commit 612e8a0. This RTL has the 32-entry decision queue,
so that windows of one survivor keep the root at full rate (3.989 entries a cycle in the bench's `window_rates`
run, which fails below 3.95), and the shift mode leaves `scan_en` free, so that sign-off times its paths to every
scan mux and clock gate at the 10 ns shift clock for setup and hold at every corner (worst +5,706 ps setup at SS
and +165.5 ps hold at FF), and the shift timing models carry its arcs. The own checks pass on the same database
(`OWN CHECKS PASS`: scan shift through every chain, four-state reset, SLVT share, floorplan, latency), and its
hand-off views were built and read back (`VIEWS CHECK PASS`).

Run 19 is `make signoff` in run 18's clone, pulled to commit 30c786d: synthesis, floorplan and placement came from
run 18's stamps (commit dcc7abd, the same RTL and placement hooks), and the tree, global routing, detailed routing,
the flavor ECO, fill, GDS, views and sign-off ran anew. S20, its first sign-off, failed only crossings, on the reset
crossings of shift mode, which the configuration then listed (commit 612e8a0); S21 ran on the same database.

**ECO revision: not signed off on the current design.** The late change (the specification, Late change) is
specified, modelled and written as patches in `eco/` that `make eco-sources` applies to a copy, and `make late-eco`
puts it into a closed database. No routed ECO database of the current design is on record, and the ECO revision's
views and sign-off have not run on one. The last ECO revision that was laid out and signed off is E2 (`SIGNOFF
PASS`, 29 passed): the late change on run 12's database (sign-off S17, RTL before commit 7f0a0f9), run at commit
93148ea (`runs/e01_late_change.rst`).

**`make signoff` on a clean checkout: not passed.** The last one to run to its end, on a clean checkout of commit
7fe93f9 on two machines, exited 2: the ECO revision's sign-off found no final database in `build/flow_eco`
(`SIGNOFF FAIL sardonyx_are_eco`, 6 passed, 17 failed, among them gatesim on the missing `6_final.odb` and goals on
the die area that could not be measured). `make signoff` now runs the closed block's part, the late change and the
ECO revision's views and sign-off one after the other, the last only once the late change has finished (Building
and testing, below), and in that order it has not yet run to its end. Run 21 (`runs/r21_clean_checkout.rst`),
`make signoff` on a clean checkout of commit 3fdc231, reached GDS in 4 hours 40 minutes with run 19's figures at
every stage (placed -7.86 ps, no overflow, 0 violations after detailed routing in 2 hours 9 minutes, setup
+7.62 ps and hold +7.75 ps at FF after the flavor ECO, 8.11% SLVT); it was then stopped, and the late change and the
closed block's views were started by hand on its build folder, since a sign-off cut short leaves nothing behind.
The closed block's views were built and read back (`VIEWS CHECK PASS`, 18 of 18), and the late change
routed two of its three window groups with no marker left (its edit of 2,131 cells and the mends of run 19's two
stops ran without a stop). What remains of `make signoff` on that folder: the closed block's views check, sign-off
and own checks (about 1.5 hours), the late change's third window group, flavor repair and GDS, and the ECO
revision's views and sign-off (about 1.5 hours). No sign-off
has run on run 21, so no miss of it stands in `signoff/pending`.

The last finished layouts: of the closed block, run 19 with sign-off S21 (RTL of commit e6e11dd, flow of commit
30c786d, sign-off configuration of commit 612e8a0, above); of the ECO revision, E2 on run 12's database at commit
93148ea.

Release 1.0 is not declared: S21 does not come from one `make signoff` on a clean checkout within 6 hours. Run 21
took 4 hours 40 minutes from the clone to GDS (2 hours 9 minutes of it detailed routing, at 45.2 GB, above the
40 GiB allowed for one step); the closed block's views, sign-off and own checks take about 1.5 hours more (run 19),
and the late change and the ECO revision's views and sign-off come after them, so a run is resumed from its stage
stamps.

| Sign-off | Database | Verdict | Misses |
|---|---|---|---|
| S17 | run 12 (RTL before commit 7f0a0f9, shift mode with `scan_en` held at 1) | **PASS, 28 passed** | none; no longer the design's database |
| E2 | the late change on S17's database | **PASS, 29 passed** | none; no longer the design's database |
| S19 | run 13 (stages of commit e6d86ab) | FAIL, 27 passed | hold -7.2 ps at SS on one scan hop |
| S20 | run 19, `make signoff` | FAIL, 26 passed | crossings: six reset crossings of shift mode with no entry; lock read as not applicable (no locked limits beside the clone) |
| S21 | run 19, the same database, configuration of commit 612e8a0 | **PASS, 28 passed** | none |

Earlier sign-offs (S5 to S18, E1 to E3) are in `runs/runs.rst` with their records.

| Target | Bar | Closed block (S21, run 19) | Source |
|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.873 | bench in sign-off S21 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | same runs |
| Requirement's root width | 4 entries a cycle | 3.873 and 3.999, see Known weaknesses | same runs |
| Windows of one survivor, and of one or two, at threshold 128 | at least 3.95 entries a cycle | 3.989 and 3.991; the `window_rates` bench run fails below 3.95 and passes in S21's bench | bench runs on commits fc203df and 7f0a0f9~1 (figures); S21 |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (40 random trials, worst 9) | `make latency` in run 19's own checks |
| Bench runs | all pass | 15 of 15 items | S21 |
| Line and branch coverage of the RTL | at least 90% | 100% (1,066 lines, 452 branches) | S21 |
| Mutants | at least 85% and 70% caught | 27 of 30 (1 more proved equivalent) and 18 of 20; survivors listed in sign-off's mutants report | S21 |
| Cells | about 50,000 (requirement's estimate); at most 1.5 times the planned 100,000 (locked) | 112,393 synthesized (102,891 without buffers and ties), 126,295 placed | S21 |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -7.86 ps (TNS -54.65 ps) | run 18 |
| Setup and hold at SS, global routing | no violation at sign-off | setup +17.62 ps, hold +1.45 ps | run 19 |
| Global routing overflow | none | 0 (24.82% used) | run 19 |
| Setup, routed, `func` | no violation | +7.617 ps at SS, +200.9 ps at TT, +262.2 ps at FF | S21 |
| Setup, routed, `shift` (10 ns), `scan_en` among the startpoints | no violation | +5,706 ps at SS, +6,017 at TT, +6,199 at FF, each from `scan_en` | S21 |
| Hold, routed, both modes | no violation | +20.9 ps at SS, +21.3 ps at TT, +7.754 ps at FF; from `scan_en` +272.9, +208.1 and +165.5 ps | S21 |
| Detailed routing, DRC, LVS | no violation | DRC, LVS and routing pass, 0 router violations | S21 |
| SLVT share | at most 28% of cells | 8.11% of 126,295 cells | `scripts/check_vt.py` in the own checks |
| Power, workload run at TT | reported; 3 mW per SRAM in the locked limits | 174.9 mW, SRAMs at their Liberty power (108.0 mW) | S21 |
| Static IR drop | at most 3% per rail | 1.06% at worst (VSS) | S21 |
| Port register skew at SS | at most 47.06 ps from the mean | 20.2 ps, 0 of 601 over | S21 |
| Clock pin slew at TT | at most 60 ps | 31.4 ps | S21 |
| Data pin slew | at most 320 ps | 316.1 ps at SS, no pin over | S21 |
| Combine carry loop slack at SS | at least 60 ps | +183.9 ps at placement (run 3) | run 3 |

`signoff/pending` is empty: S21 left nothing open on the closed block. `runs/signoff.csv` holds S21's figures for the
closed block and still E2's for the ECO revision.

Known weaknesses. Run time and memory, above. The cell count is about two and a half times the requirement's
estimate of 50,000 (the specification, Size), within the locked bar. Sign-off counts each SRAM's Liberty power and
the 3 mW of the locked limits, about 6 mW each, against the requirement's 3 mW. The throughput figures meet the locked
goals of 3.8 and 3.95 against the requirement's root width of 4: random lists cannot keep the four L1 nodes, which
together supply exactly the root width, from losing a cycle whenever one waits on a full FIFO. Routed hold at FF is
+7.754 ps on one merge node link, with the flavor ECO's 15 ps hold margin unmet on a few endpoints. In run 19's tree
hold session one scan link read +17.9 ps of hold at FF in the repair's own view and -28.67 ps after legalization and
a new estimate, which is not understood; global routing's hold repairs mended it. The flavor ECO's guarded hold
repair (`flow/eco_repair.tcl`) does not give scan inputs on guarded nets a net of their own, as the tree and global
routing do. Sign-off's equivalence and RTL checks compare the netlist with `scan_en` at 0 only; the scan chains are
checked by the own scan shift check.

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

`make signoff` rebuilds every stage from a clean checkout to GDS. Then three parts run one after the other: the
closed block's clock tree figures, layout picture, pin order check, hand-off views (built and read back), the whole
`signoff run` and the own checks (`scripts/own_checks.sh`: scan shift through every chain, the four-state reset
simulation, the Vt share, the floorplan check on the final layout and the latency bench); the late change on the
closed database (`make late-eco`, in `FLOW_WORK` with `_eco` appended); and, only when the late change has finished,
the ECO revision's views and sign-off (`make eco-signoff`). No two parts run side by side, since a sign-off and the
late change's window route together need more memory than the 46 GiB that the machine has free (23.7 GB and
27.4 GB on run 11's database, `runs/e01_late_change.rst`). When the late change stops, `make signoff` says so, runs neither the ECO
revision's views nor its sign-off (they would only fail on the missing database), and exits with an error. It
takes hours and runs outside CI. Each `signoff run --record` writes its rows of `runs/signoff.csv`, which the next
whole run compares against, and `make pictures` writes the pictures in `doc/images/`.

Build products go to `build/`.
