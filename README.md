# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Routed layout of run 10](doc/images/layout.png)

Run 10 after detailed routing, the flavor ECO and fill (supply nets hidden; `make pictures`). Routing congestion of
run 10 at global routing (no overflow; darker is fuller, the center column over the formatter channel and the north
band are the fullest):

![Congestion at global routing](doc/images/congestion.png)

## Status

Release 1.0 is not signed off: no whole sign-off has ended `SIGNOFF PASS`. The RTL was frozen at commit b2c74c1 with
the outline (593.622 x 149.310 um, `die_area_um2` 88,633.7, held by the locked limits) and the pin order
(`doc/pin_order.rst`). Two later RTL changes, each with its reason in the design review (F5), give each leaf reader
one copy of its drain selects for each group of eight entry bits and keep the original registers apart from the
copies. The flow runs to GDS (`make gds`), with a timing ECO on the routed database that swaps cells between Vt
flavors (`make eco`) and an optional physical repair (`make eco ECO_PHYSICAL=1`) that has not yet run to the end.

The last whole sign-off is S10 on run 10 (`signoff run signoff/sardonyx_are.toml -j 12 --record`, both modes, every
corner, checkout at commit df5214d): `SIGNOFF FAIL` with 23 checks passed. DRC, routing, LVS, IR drop (1.05% on VDD
and 1.23% on VSS against 3%), data and clock pin slews, power (174.5 mW), equivalence, gate-level simulation and
mutants pass there. What it left open stands in `signoff/pending`:

- setup at SS in `func`, -8.3 ps on 12 endpoints, all from `u_leaf_reader_p2.drain_position[0]` through a fanout
  tree of eleven large buffers to `leaf_entry` bits;
- hold on scan input paths in both modes, -26.9 ps at SS, -14.7 ps at TT and -12.7 ps at FF;
- port skew at SS, 5 of 601 port registers up to 51.1 ps from the mean register arrival (47.06 ps allowed).

Run 11 (this machine's first, from a clean build folder, RTL of commit e6ff558 and the flow of commit af0faf6 with
the HB delay cells of the tree's hold repair) answers those with the leaf reader's select copies, scan chain ends
chosen by clock arrival, 25 ps of extra hold margin on port paths in the flow's own constraints, 20 ps of setup margin
at the tree and global routing, and HB delay cells for hold. Its figures so far (`runs/r11_closure.rst`):

- placement: -16.12 ps (TNS -127.57 ps), 109,298 cells, no `leaf_entry` path among the failing ones;
- tree: hold buffers 5,262 with the HB cells against 10,068 with BUFx2 alone on the same placement (run 10:
  10,216), 601 port registers from -41.9 to +19.6 ps of the mean late arrival, scan chain ends within 20 ps of it;
- global routing: no overflow at the first route, setup -20.56 ps on 8 endpoints (TNS -53.19 ps), hold +14.35 ps,
  121,586 cells. The setup misses come from synthesis merging the original drain registers into the first group's
  copies, which then drove the whole fanout again; the RTL now keeps them apart, for the next run.

Run 11's detailed routing ended with 0 violations after 2 hours 34 minutes on twelve threads (run 10: 2 hours 53),
at a peak of 47.7 GB, over the 40 GB that a step may take. On its extracted wires the worst setup slack at SS is
-20.26 ps before any ECO (global routing's estimate: -20.56 ps). Neither its ECO nor a sign-off has run, so S10 stays the source of every sign-off figure below. The next run
also gets a buffer after the egress pin registers' clock gate, which brought the port registers from -41.9 to
-24.9 ps of the mean in a trial on run 11's tree.

The late change (the specification, Late change) is specified, modelled and written as patches in `eco/` that
`make eco-sources` applies to a copy: the saturating combine's bench passes on the patched RTL (16 of 16 items, 12
runs, both throughput figures at 3.879 and 3.999) and mutants pass there. The ECO script on the closed database,
its `[frozen]` sign-off and the hand-off views of a routed database have not run yet; `make views` and `make
views-check` exist and were tried only on a placed database.

Known weaknesses: placement takes 1 hour 39 minutes (slew repair 36, setup repair 57), the tree 29 minutes, global
routing 73 and detailed routing about 3 hours at up to 48 GB, so `make signoff` is far from the 6 hours that it must
fit in. The cell count is about two and a half times the requirement's estimate of 50,000 (the specification,
Size): 109,377 synthesized, 109,298 placed and 121,586 at run 11's global routing, of which 5,958 hold cells, against
the locked planned size of 100,000 for synthesized cells (at most 1.5 times). Sign-off counts each SRAM's Liberty
power and the 3 mW of the locked limits, about 6 mW each, against the requirement's 3 mW. The throughput figures meet
the locked goals of 3.8 and 3.95 against the requirement's root width of 4: random lists cannot keep the four L1
nodes, which together supply exactly the root width, from losing a cycle whenever one waits on a full FIFO. Five
mutants survive the bench; four are equivalent and one (96) only shifts egress by a cycle (`runs/b03_mutants.rst`).

| Target | Bar | Measured | Source |
|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.879 | signoff `--only design,bench,coverage`, run B4, commit b2c74c1 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | same run |
| Requirement's root width | 4 entries a cycle | 3.879 and 3.999, see above | same run |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (root_valid in cycle 10) | `make latency` |
| Bench runs on RTL | all pass | 15 of 15 items (11 runs) | same run |
| Line and branch coverage of the RTL | at least 90% | 100% (1,046 lines, 441 branches) | same run |
| Mutants | 26 of 30 and 14 of 20 caught | PASS, 27 of 30 and 18 of 20, with five survivors (6, 21, 26, 96, 108 of this draw); run B3 traced six | sign-off S10; run B3 |
| Cells | about 50,000 (requirement's estimate); synthesized at most 1.5 times the planned 100,000 (locked) | 109,377 synthesized, 109,298 placed, 121,586 at global routing with 5,958 hold cells; run 10: 125,674 routed | run 11, flow logs and `make grt-report`; sign-off S10 |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -16.12 ps (TNS -127.57 ps); run 10: -13.48 ps | run 11, `make place-report`; run 10 |
| Setup at SS, global routing, `func` | no violation at sign-off | -20.56 ps on 8 endpoints, hold +14.35 ps; run 10: +0.033 ps, hold +15.0 ps | run 11, `make grt-report`; run 10 |
| Global routing overflow | none | 0 at the first route, 27.30% of the resource used, two gcells one track over after the repairs; run 10: 0, 26.60% | run 11; run 10 |
| Setup at SS, TT and FF, routed, `func` and `shift` | no violation | -8.3 ps at SS in `func` (12 endpoints); met at TT and FF and in `shift`; open | sign-off S10 on run 10 |
| Hold at SS, TT and FF, routed | no violation | scan input paths: -26.9 ps at SS, -14.7 at TT, -12.7 at FF; open | sign-off S10 on run 10 |
| Detailed routing, DRC, LVS | no violation | routing, DRC and LVS pass | sign-off S10 on run 10 |
| SLVT share | at most 28% of cells | 6.92% of 125,674 cells | run 10 final database, `scripts/check_vt.py` |
| Static IR drop | at most 3% per rail | VDD 1.05%, VSS 1.23% | sign-off S10 on run 10 |
| Port register skew at SS | at most 47.06 ps from the mean | 5 of 601 over, worst 51.1 ps; open | sign-off S10 on run 10 |
| Clock pin slew at TT | at most 60 ps | 47.7 ps | sign-off S10 on run 10 |
| Data pin slew | at most 320 ps | 311.6 ps at SS, no pin over | sign-off S10 on run 10 |
| Combine carry loop slack at SS | at least 60 ps | +183.9 ps at placement | run 3 |

Open items stand in `signoff/pending` with their figures.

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
Verilator, Icarus Verilog, OpenSTA, KLayout, ImageMagick (for the pictures) and Python 3 with pytest and NumPy. Only SIGNOFF PASS from `signoff` counts as signed
off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the leaf-to-root latency bench, `signoff run signoff/sardonyx_are.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database
and the floorplan check. Single stages are `make synth`, `make floorplan`, `make global-place`, `make place`,
`make cts`, `make global-route`, `make route`, `make eco` (the flavor-swap timing ECO on the routed database, with
`ECO_PHYSICAL=1` the physical repair first),
`make final` and `make gds`. `make grt-report` gives timing and cells on global routing's parasitics, `make views`
and `make views-check` write and read back the hand-off views, and `make eco-sources` and `make eco-bench` build
and check the late change's patched copy. `make latency` and `make bench` run the
benches, and `make check-placed` holds the legalized placement to the floorplan plan. A stage is redone when the
content of its inputs changes.

`make signoff` rebuilds every stage from a clean checkout to GDS, writes the clock tree figures, the layout picture
and the pin order page, runs the whole `signoff run` and then the own checks (`scripts/own_checks.sh`: scan shift through every
chain, the four-state reset simulation, the Vt share, the floorplan check on the final layout and the latency
bench). It takes hours and runs outside CI. Its `signoff run --record` writes `runs/signoff.csv`, which the next
whole run compares against, and `make pictures` writes the pictures in `doc/images/`.

Build products go to `build/`.
