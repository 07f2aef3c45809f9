# Sardonyx-ARE

Sardonyx-ARE is the sparse allreduce merge engine of an AI SmartNIC. It takes eight peers' index-sorted gradient
lists on a 256-bit credit-based ingress stream, lands each peer's chunks in a ring of two 64x256 SRAMs, merges the
eight streams in a three-level tree of merge nodes (one, two and four entries wide), adds the values of equal
indices and sends the summed list out on a 256-bit valid/ready stream, one 256-index window at a time, dense or
sparse. It is one flat ASAP7 block with 18 `fakeram7_64x256` macros, closed with OpenROAD-flow-scripts at 1.0625 GHz
(941.18 ps).

![Routed layout of run 8](doc/images/layout.png)

Run 8 after detailed routing, the mended ECO and fill (supply nets hidden; `make pictures`). Routing congestion of run 8 at
global routing (no overflow; darker is fuller, the center column over the formatter channel and the north band are the
fullest):

![Congestion at global routing](doc/images/congestion.png)

## Status

Release 1.0 is not signed off. The RTL is frozen (commit b2c74c1) with the outline
(593.622 x 149.310 um, `die_area_um2` 88,633.7) and the pin order (`doc/pin_order.rst`). The flow runs to GDS
(`make gds`) with a clock trunk, scan chains stitched again on the tree, repair at both corners, global routing
with held-back lower layers, and a timing ECO on the routed database that only swaps cells between Vt flavors, so
that no wire moves (`make eco`, the specification's Timing closure).

Run 8 (the frozen RTL and outline, the current power grid; flow of commit 0ffc10b through global routing, route and
ECO stages of commit 8d2cee0) is the first run routed to the end and streamed to GDS. Detailed routing took 3 hours
16 minutes on twelve threads and its own check left 8 M4 spacing markers, one at the joint of each leaf's two stacked
SRAMs, with no antenna violation. The ECO on extracted wires took setup from -31.68 ps (108 endpoints) to +0.047 ps
with 159 flavor swaps, and left two hold endpoints under zero (-19.36 ps) in the flow's own view.

The whole sign-off run S8 (`signoff run signoff/sardonyx_are.toml -j 12 --record`, both modes, every corner, on
run 8's GDS, with the checkout at commit bfcfb01) took 85 minutes and ended `SIGNOFF FAIL` with 15 checks passed:
lock, size, structure, coverage, design, bench, equiv, crossings, mutants, gatesim, rtl, grid, placement, macros and
goals. Power, parasitics, corners, sdc, constrained and exceptions passed every item of their own and failed only on
their run 5 pending rows, which had nothing left to excuse and are gone. Setup is met at SS, TT and FF in `func` and `shift`. What failed
(figures in `signoff/pending`; the DRC items pass since, in run D8b below):

- slack: one scan input path misses hold (`scan_in[6]`, -24.3 ps at SS, -13.2 ps at FF); its buffers are already of
  the slowest flavor, so only a hold buffer before routing mends it.
- clocks: 7 of 601 port registers lie up to 61.8 ps from the mean register arrival (47.06 ps allowed), and 2 clock
  pins reach 103.6 ps of slew at TT (60 allowed).
- electrical: 236 data pins over the 320 ps transition at SS (worst 405 ps), 33 at TT and 47 at FF.
- ir: static drop 8.35% on VDD and 7.09% on VSS against 3%, worst at clock tree buffers in the east leaf channels.
- drc: on 180 of 900 windows, 54,253 V1.M2.EN.2 markers at signal vias whose M2 landing is only via-sized, 2,845
  M3.S.6, 446 M2.S.6 and a few others; 19 database shapes on M2 are not found in the GDS (also in lvs).
- routing: 39,834 M2 minimum-area markers, 8,000 M3 corner-spacing markers and others (22 items, 5 passed); sign-off
  notes that no wire has a patch.

The DRC and routing markers have one cause found after the run: the ECO stage extracted parasitics in the session
that wrote the database, and OpenROAD's extraction drops the router's patch wires, which hold the via landings to
the minimum area. The ECO now extracts in a session of its own and writes the database from one that never
extracted. Rerun on run 8, it made the same 159 swaps and its database keeps the router's patches (record). On its GDS,
`signoff run --only drc` (run D8b, 180 of 900 windows) passed every rule and found no database shape missing from
the GDS, so the DRC rows are gone; routing, LVS and the rest have not been rerun on it.

Own checks on run 8's final database (`scripts/own_checks.sh`): scan shift through all 16 chains, four-state reset,
SLVT 7.39% of 128,341 cells, floorplan and the latency bench all pass. Run 9 tried scan chains stitched in clock
arrival classes and was taken back out (record `runs/r08_first_detailed_route.rst`, which holds run 8 too).

On run 8's tree the port registers lay -8.8 to +27.8 ps from the mean register arrival (`make clock-report`, midway
between early and late as the mean is taken, placement parasitics); on the routed layout sign-off finds 7 of them
beyond 47.06 ps.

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
| Mutants | 26 of 30 and 14 of 20 caught | PASS with five survivors (6, 21, 26, 96, 108 of this draw); run B3 traced six | sign-off S8; run B3 |
| Cells | about 50,000 (requirement) | 108,532 synthesized, 128,341 after routing | sign-off S8; run 8; open |
| Setup at SS, placed, `func` | WNS no worse than -47 ps at placement | -22.64 ps (TNS -55.16 ps) | run 8, commit 0ffc10b |
| Setup at SS, global routing, `func` | no violation at sign-off | +0.021 ps after repair, hold margin of 15 ps met | run 8, flow's own timing |
| Global routing overflow | none | 0, 26.88% of the resource used | run 8 |
| Setup at SS, TT and FF, routed, `func` and `shift` | no violation | met at every corner in both modes | sign-off S8 on run 8 |
| Hold at SS, TT and FF, routed | no violation | one scan input path: -24.3 ps at SS, -16.2 at TT, -13.2 at FF; open | sign-off S8 on run 8 |
| Detailed routing | no violation | 8 M4 spacing markers in the router's own check; S8's routing check failed on patches the first ECO dropped, DRC passes in D8b | run 8; sign-off S8, run D8b |
| SLVT share | at most 28% of cells | 7.39% of 128,341 cells | run 8 final database, `scripts/check_vt.py` |
| Static IR drop | at most 3% per rail | VDD 8.35%, VSS 7.09%; open | sign-off S8 on run 8 |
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
