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

Release 1.0 is not signed off. The RTL is frozen (commit b2c74c1) with the outline
(593.622 x 149.310 um, `die_area_um2` 88,633.7) and the pin order (`doc/pin_order.rst`). The flow runs to GDS
(`make gds`) with a clock trunk, scan chains stitched again on the tree, repair at both corners, global routing
with held-back lower layers, and a timing ECO on the routed database that swaps cells between Vt flavors, so that no
wire moves (`make eco`, the specification's Timing closure). The ECO stage also holds an optional physical repair
(`make eco ECO_PHYSICAL=1`: clock moves for port skew and clock slew, buffers for slew and hold, and a reroute of
the changed nets), which has not yet run to the end on any run.

Run 10 (flow of commit 2c06373 on the frozen RTL and outline, the ECO of commit df5214d) is the last run, routed to
the end: a power grid with M7 straps at 11.34 um and a strap pair at each rail end in the leaf channels, a clock
tree of BUFx8 leaves under BUFx12f, the two SRAMs of each stack 0.96 um apart, and repair at global routing that aims
25% under the slew limit. Detailed routing took 2 hours 53 minutes on twelve threads and ended with 0 violations.
The whole sign-off run S10 (`signoff run signoff/sardonyx_are.toml -j 12 --record`, both modes, every corner,
checkout at commit df5214d, 58 minutes) ended `SIGNOFF FAIL` with 23 checks passed: DRC, routing, LVS, IR drop
(1.05% on VDD and 1.23% on VSS against 3%), data and clock pin slews, power (174.5 mW), equivalence, gate-level
simulation and the rest pass. Four checks failed only on pending rows that nothing failed under any more (routing,
IR, slews), since removed. What stays open (figures in `signoff/pending`):

- slack: setup at SS in `func`, -8.3 ps on 12 endpoints, all from `u_leaf_reader_p2.drain_position[0]` through its
  fanout tree of eleven large buffers to `leaf_entry` bits; the flavor ECO found nothing left to swap. TT, FF and
  `shift` meet setup.
- slack: hold on scan input paths in both modes, -26.9 ps at SS and -14.7 ps at TT (`scan_in[5]`), -12.7 ps at FF
  (`scan_in[10]`); they met the 15 ps margin at global routing.
- clocks: 5 of 601 port registers lie up to 51.1 ps from the mean register arrival at SS (47.06 ps allowed).
- the cell count: 125,674 against the requirement's about 50,000.

Against run 8's sign-off S9, run 10 took away the 8 M4 markers at the SRAM joints, the IR drop (8.35% and 7.09%), the
236 slew violations at SS and the 2 slow clock pins, and brought the port skew from 7 registers at 61.8 ps to 5 at
51.1 ps; setup, met in S9, now misses by 8.3 ps. Records: `runs/r10_grid_and_tree.rst` (run 10 and S10) and
`runs/r08_first_detailed_route.rst` (runs 8 and 9, S8 and S9).

Own checks on run 10's final database (`scripts/own_checks.sh`): scan shift through all 16 chains, four-state reset,
SLVT 6.92% of 125,674 cells, floorplan and the latency bench all pass.

Known weaknesses: placement takes 1 hour 45 minutes, global routing's repair about 90 minutes and detailed routing
about 3 hours on twelve threads at a peak of 48 GB; the cell count is about two and a half times the requirement's
50,000 (the specification, Size). Sign-off counts each SRAM's Liberty power and the 3 mW of the locked limits, about
6 mW each, against the requirement's 3 mW. The throughput figures meet the locked goals of 3.8 and 3.95 against the
requirement's root width of 4: random lists cannot keep the four L1 nodes, which together supply exactly the root
width, from losing a cycle whenever one waits on a full FIFO, and the peak run shows that nothing else costs a cycle.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.879 | signoff `--only design,bench,coverage`, run B4, commit b2c74c1 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | same run |
| Requirement's root width | 4 entries a cycle | 3.879 and 3.999, see above | same run |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (root_valid in cycle 10) | `make latency` |
| Bench runs on RTL | all pass | 15 of 15 items (11 runs) | same run |
| Line and branch coverage of the RTL | at least 90% | 100% (1,046 lines, 441 branches) | same run |
| Mutants | 26 of 30 and 14 of 20 caught | PASS, 27 of 30 and 18 of 20, with five survivors (6, 21, 26, 96, 108 of this draw); run B3 traced six | sign-off S10; run B3 |
| Cells | about 50,000 (requirement) | 108,532 synthesized; run 10: 108,409 placed, 125,674 routed | sign-off S10; run 10; open |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -22.64 ps (TNS -55.16 ps); run 10: -13.48 ps (TNS -155.17 ps) | run 8, commit 0ffc10b; run 10, commit 2c06373 |
| Setup at SS, global routing, `func` | no violation at sign-off | +0.021 ps after repair, hold margin of 15 ps met; run 10: +0.033 ps, hold +15.0 ps | runs 8 and 10, flow's own timing |
| Global routing overflow | none | 0, 26.88% of the resource used; run 10: 0, 26.60% | runs 8 and 10 |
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
`make final` and `make gds`. `make latency` and `make bench` run the
benches, and `make check-placed` holds the legalized placement to the floorplan plan. A stage is redone when the
content of its inputs changes.

`make signoff` rebuilds every stage from a clean checkout to GDS, writes the clock tree figures, the layout picture
and the pin order page, runs the whole `signoff run` and then the own checks (`scripts/own_checks.sh`: scan shift through every
chain, the four-state reset simulation, the Vt share, the floorplan check on the final layout and the latency
bench). It takes hours and runs outside CI. Its `signoff run --record` writes `runs/signoff.csv`, which the next
whole run compares against, and `make pictures` writes the pictures in `doc/images/`.

Build products go to `build/`.
