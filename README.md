# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Placed layout](doc/images/placement.png)

Routing congestion of run 8 at global routing (no overflow; darker is fuller, the center column over the formatter
channel and the north band are the fullest):

![Congestion at global routing](doc/images/congestion.png)

## Status

Release 1.0 is not signed off. The RTL is frozen (commit b2c74c1) with the outline
(593.622 x 149.310 um, `die_area_um2` 88,633.7) and the pin order (`doc/pin_order.rst`). The flow runs to GDS
(`make gds`) with a clock trunk, scan chains stitched again on the tree, repair at both corners, global routing
with held-back lower layers, and a timing ECO on the routed database that only swaps cells between Vt flavors, so
that no wire moves (`make eco`, the specification's Timing closure).

Run 8 (the frozen RTL and outline, the current power grid) reached global routing with no overflow, setup met
(+0.021 ps) and the 15 ps hold margin met at the flow's own global-routing timing, with 128,341 cells. Its detailed
routing, a trial that stops after two passes, left 42,574 violations after the first pass (run 5: 60,451); its second pass was stopped
at 20% since it could not end in the session: no run has a routed layout yet, so every timing check of sign-off, routing, LVS and DRC on routed wires are still
open. The latest whole sign-off run is S5b on run 5 (no signal wires): it passed 14 checks, among them gatesim,
equiv, rtl, crossings, grid, macros and mutants, and failed routing, LVS and every timing check for want of routed
nets and DRC on the power grid's via stacks to M9, whose grid has been replaced since. The rows in `signoff/pending`
still carry run 5's figures. Run 9 tried scan chains stitched in clock arrival classes: hold at the tree was met, but
the longer scan links overflowed global routing after repair, so it was taken back out (record
`runs/r08_first_detailed_route.rst`).

On run 8's tree the port registers lie -8.8 to +27.8 ps from the mean register arrival
(`make clock-report`, arrivals midway between early and late as the mean is taken, placement parasitics).

Known weaknesses: placement takes 1 hour 45 minutes and global routing's repair 94 minutes; the cell count is about
twice the requirement's 50,000 (the specification, Size). The throughput figures meet the locked goals of 3.8 and
3.95 against the requirement's root width of 4: random lists cannot keep the four L1 nodes, which together supply
exactly the root width, from losing a cycle whenever one waits on a full FIFO, and the peak run shows that nothing
else costs a cycle.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Workload throughput, random lists | at least 3.8 entries a cycle (locked goal) | 3.879 | signoff `--only design,bench,coverage`, run B4, commit b2c74c1 |
| Peak throughput, evenly split lists | at least 3.95 entries a cycle (locked goal) | 3.999 | same run |
| Requirement's root width | 4 entries a cycle | 3.879 and 3.999, see above | same run |
| Leaf SRAM read to root output | at most 10 cycles | 9 clock edges (root_valid in cycle 10) | `make latency` |
| Bench runs on RTL | all pass | 15 of 15 items (11 runs) | same run |
| Line and branch coverage of the RTL | at least 90% | 100% (1,046 lines, 441 branches) | same run |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20, six survivors traced in the run B3 record | signoff mutants, run B3 |
| Cells | about 50,000 (requirement) | 108,076 synthesized, 128,341 at global routing | sign-off S5b; run 8, commit 0ffc10b; open |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -22.64 ps (TNS -55.16 ps) | run 8, commit 0ffc10b |
| Setup at SS, global routing, `func` | no violation at sign-off | +0.021 ps after repair, hold margin of 15 ps met | run 8, flow's own timing |
| Global routing overflow | none | 0, 26.88% of the resource used | run 8 |
| Setup and hold at SS and FF, routed | no violation | not reached: no run is routed to the end | runs 5 and 8 |
| SLVT share | at most 28% of cells | 7.25% of 122,964 cells | run 5, `scripts/check_vt.py` |
| Static IR drop | at most 3% per rail | not reached (sign-off S5b stopped for want of routed nets), 13.5 mV estimated | |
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
`make cts`, `make global-route`, `make route`, `make eco` (the flavor-swap timing ECO on the routed database),
`make final` and `make gds`. `make latency` and `make bench` run the
benches, and `make check-placed` holds the legalized placement to the floorplan plan. A stage is redone when the
content of its inputs changes.

`make signoff` rebuilds every stage from a clean checkout to GDS, writes the clock tree figures, the layout picture
and the pin order page, runs the whole `signoff run` and then the own checks (`scripts/own_checks.sh`: scan shift through every
chain, the four-state reset simulation, the Vt share, the floorplan check on the final layout and the latency
bench). It takes hours and runs outside CI. Its `signoff run --record` writes `runs/signoff.csv`, which the next
whole run compares against, and `make pictures` writes the pictures in `doc/images/`.

Build products go to `build/`.
