# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Routed layout of run 8](doc/images/layout.png)

Run 8 after detailed routing, the mended ECO and fill (supply nets hidden; `make pictures`). Routing congestion of run 10 at
global routing (no overflow; darker is fuller, the center column over the formatter channel and the north band are the
fullest):

![Congestion at global routing](doc/images/congestion.png)

## Status

Release 1.0 is not signed off. The RTL is frozen (commit b2c74c1) with the outline
(593.622 x 149.310 um, `die_area_um2` 88,633.7) and the pin order (`doc/pin_order.rst`). The flow runs to GDS
(`make gds`) with a clock trunk, scan chains stitched again on the tree, repair at both corners, global routing
with held-back lower layers, and a timing ECO on the routed database that swaps cells between Vt flavors, so that no
wire moves (`make eco`, the specification's Timing closure).

The committed flow is run 10's. Against run 8 it has a power grid with M7 straps at 11.34 um and a strap pair at
each rail end in the leaf channels, a clock tree of BUFx8 leaves under BUFx12f instead of BUFx24 throughout, the two
SRAMs of each stack 0.96 um apart, and repair at global routing that aims 25% under the slew limit. The ECO stage
also holds an optional physical repair (`make eco ECO_PHYSICAL=1`: clock moves for port skew and clock slew,
buffers for slew and hold, and a reroute of the changed nets), which has not yet run to the end (below).

Run 10 (flow of commit 2c06373 on the frozen RTL and outline) has reached global routing: no overflow (26.60% of the
resource used), setup +0.033 ps and hold +15.0 ps in the flow's view after repair, 125,674 cells. A detailed
routing trial of the router's first two passes left 44,618 and then 4,495 violations (run 8: 42,574 and 4,650). Placement met the
flow's own setup target (+0.04 ps), and the tree has 565 to 768 ps of latency (run 8: 626 to 911 ps) with its port
registers -33.5 to +20.9 ps from the mean register arrival. On the tree's database, OpenROAD's static analysis
fed from the M9 pins, with default activity scaled to 200 mW, puts the worst drop at 1.04% (VDD) and 1.23% (VSS);
the same method reads 8.16% and 7.16% on run 8's final layout, where sign-off measured 8.35% and 7.09%. These are
estimates until sign-off measures the routed layout (record `runs/r10_grid_and_tree.rst`).

Run 8 (flow of commit 0ffc10b through global routing, route and ECO stages of commit 8d2cee0, the ECO as mended in
fb2236e) is the last run routed to the end. The whole sign-off run S9 (`signoff run signoff/sardonyx_are.toml -j 12
--record`, both modes, every corner, checkout at commit 7492fa6, 61 minutes) ended `SIGNOFF FAIL` with 22 checks
passed; LVS passed every item and failed only on its stale pending row, since removed. Setup is met at SS, TT and FF
in `func` and `shift`, and DRC passes. What stays open (figures in `signoff/pending`):

- routing: 8 M4 spacing markers, one at the joint of each leaf's two stacked SRAMs (run 10 spaces them).
- ir: static drop 8.35% on VDD and 7.09% on VSS against 3%, at BUFx24 clock buffers on rail ends in the leaf
  channels (run 10's grid and tree).
- slack: one scan input path misses hold (`scan_in[6]`, -24.3 ps at SS, -13.2 ps at FF).
- clocks: 7 of 601 port registers lie up to 61.8 ps from the mean register arrival (47.06 ps allowed), and 2 clock
  pins reach 103.6 ps of slew at TT (60 allowed), on registers that placement repair moved far from their leaf
  buffer.
- electrical: 236 data pins over the 320 ps transition at SS (worst 405 ps), 33 at TT and 47 at FF.

The physical ECO was tried on run 8 to mend the last three. In the flow's view on extracted wires it moved the 8
port registers beyond 44 ps (sign-off's 7 among them) and the 2 slow clock pins, left no slew violation (224
buffers) and brought hold to +10.0 ps (46 buffers). The detailed route of the changed nets (620 in the first version, 6,656 with the nets of the cells beside them in the last) stopped every time
with DRT-1231 on a pin that the repair had not touched; taking the wires off that cell's nets got past the stop, but
the router then went over the whole block again (42 GB on ten threads), and the run was stopped to keep memory for
run 10. Record: `runs/r08_first_detailed_route.rst`, which also holds runs 8 and 9 and S8.

Own checks on run 8's final database (`scripts/own_checks.sh`): scan shift through all 16 chains, four-state reset,
SLVT 7.39% of 128,341 cells, floorplan and the latency bench all pass.

Known weaknesses: placement takes 1 hour 45 minutes, global routing's repair about 90 minutes and detailed routing
3 hours 16 minutes on twelve threads; the cell count is about twice the requirement's 50,000 (the specification,
Size). Sign-off counts each SRAM's Liberty power and the 3 mW of the locked limits, about 6 mW each, against the
requirement's 3 mW. The throughput figures meet the locked goals of 3.8 and 3.95 against the requirement's root width
of 4: random lists cannot keep the four L1 nodes, which together supply exactly the root width, from losing a cycle
whenever one waits on a full FIFO, and the peak run shows that nothing else costs a cycle.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.879 | signoff `--only design,bench,coverage`, run B4, commit b2c74c1 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | same run |
| Requirement's root width | 4 entries a cycle | 3.879 and 3.999, see above | same run |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (root_valid in cycle 10) | `make latency` |
| Bench runs on RTL | all pass | 15 of 15 items (11 runs) | same run |
| Line and branch coverage of the RTL | at least 90% | 100% (1,046 lines, 441 branches) | same run |
| Mutants | 26 of 30 and 14 of 20 caught | PASS with five survivors (6, 21, 26, 96, 108 of this draw); run B3 traced six | sign-off S9; run B3 |
| Cells | about 50,000 (requirement) | 108,532 synthesized, 128,341 after routing (run 8), 108,409 placed (run 10) | sign-off S9; runs 8 and 10; open |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -22.64 ps (TNS -55.16 ps); run 10: -13.48 ps (TNS -155.17 ps) | run 8, commit 0ffc10b; run 10, commit 2c06373 |
| Setup at SS, global routing, `func` | no violation at sign-off | +0.021 ps after repair, hold margin of 15 ps met; run 10: +0.033 ps, hold +15.0 ps | runs 8 and 10, flow's own timing |
| Global routing overflow | none | 0, 26.88% of the resource used; run 10: 0, 26.60% | runs 8 and 10 |
| Setup at SS, TT and FF, routed, `func` and `shift` | no violation | met at every corner in both modes | sign-off S9 on run 8 |
| Hold at SS, TT and FF, routed | no violation | one scan input path: -24.3 ps at SS, -16.2 at TT, -13.2 at FF; open | sign-off S9 on run 8 |
| Detailed routing, DRC, LVS | no violation | 8 M4 spacing markers at the SRAM joints; DRC and LVS pass | sign-off S9 on run 8 |
| SLVT share | at most 28% of cells | 7.39% of 128,341 cells | run 8 final database, `scripts/check_vt.py` |
| Static IR drop | at most 3% per rail | VDD 8.35%, VSS 7.09%; open | sign-off S9 on run 8 |
| Static IR drop, estimate | at most 3% per rail | VDD 1.04%, VSS 1.23% at 200 mW, default activity, after the tree | run 10, `analyze_power_grid` |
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
