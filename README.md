# Sanday-LDE layer decomposition engine

`lde` is the layer decomposition engine of a 4K dual-cell LCD TV timing controller. It
splits each 3840x2160 input frame into a color image for the front panel and a 1920x1080
monochrome image for the back panel, whose level is a blurred, temporally filtered map of
the local peaks of the previous frame. It is one flat block in IHP SG13G2 at 128 MHz,
with four pixel lanes, about 117,000 placed standard cells and 15 single-port SRAMs. It
ships in two revisions: the base revision, and the fast-attack revision, which adds fast
attack to the temporal filter as a functional ECO on the base's routed database. Since
release 1.1 the base carries 575 spare cells for that ECO, and the fast-attack revision is
a change of the metal and via layers alone.

![Routed layout](doc/layout_routed.png)

## Status

Every figure in this README comes from release 1.1's runs unless a row names another:
run 033, the clean `make signoff` of commit `245c49e`; runs 034 and 035, the kit's extra
DRC rules (configuration of commit `f770f6c`, unchanged since `6259abb`) on run 031's
layouts, whose final DEFs are run 033's; and CI on commit `f82596d`. Later commits change
documents and run records only.

Closed:

- Release 1.1, commit `245c49e`. One `make signoff` from a clean clone of that commit,
  with `build/` empty and the lock file beside the clone, built both revisions from the
  RTL to GDS, ran `signoff run --release` on each and every own check on each layout, in
  112 minutes (run 033). Both revisions ended in SIGNOFF PASS (base 30 checks passed,
  fast attack 31), and every own check of both passed.
- The fast-attack revision as a change of metal and vias alone: it takes 37 spare flops
  and 236 spare gates of the base and adds, moves, removes and resizes no cell; its frozen
  check against the base, with no exception, finds no change in the base layers, the
  clock tree, the pins, their order or the outline (run 033).
- The kit's extra DRC rules: 0 markers in all six decks on both release 1.1 layouts
  (run 034 base, run 035 fast attack).
- The recorded sign-off figures of both revisions, renewed on base 1.1 (run 031, commit
  `245c49e`); the spare-pool check, seen to fail on release 1.0's base (run 036).
- CI on commit `f82596d`: 25 passed, 0 failed, in 13 minutes.
- The base's RTL is frozen at commit `eff6a97`.

Open (details under Open items):

- Density rules and metal fill: not run and not drawn on either revision.
- Four mutants survive in both revisions (run 033).
- The sign-off's `rtl` check leaves about 1,530 compare points of each revision to random
  cycles (run 033); the own equivalence check proves the whole netlists.
- The bench's recorded figures were not renewed in run 031 (they equal run 033's).

## Base revision

Every figure comes from run 033, the clean `make signoff` of commit `245c49e` (release
1.1), unless the row names another run.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns uncertainty | 7.8125 ns | setup slack +0.191 ns (func), hold +0.044 ns (worst, func and shift at the fast corner) |
| Ring clock, scan shift | 37.037 ns, 40 ns | met in both modes at the slow, typical and fast corners (shift setup +2.819 ns) |
| Port budgets | input and output delays of the specification, from the mean clock arrival | met in both modes at every corner; port register skew 0.093 ns (limit 0.5) |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | 20 clocks, front and back equal |
| Front pixels per 1,000 valid input clocks | at least 4,000 | 4,000 |
| Clock insertion delay | at most 3.0 ns, slow corner | 2.028 ns worst of 14,918 clock pins (own check) |
| Clock slew | at most 150 ps, typical corner | 122.7 ps |
| Clock leaf reserve | one free sink on every leaf | `core_clk` 2,274 leaves, 4,194 free sinks; `ring_clk` 131 leaves, 143 free sinks; fewest on a leaf 1 (own check) |
| Spare cells | the fast-attack change's types, at least 1.5 times its need per pool; ties at most 8 loads | 575 spares in four pools (56 flops, 519 gates, delay cells and diodes), 152 tie cells, most loads on a tie cell 8 (own check) |
| Idle standard-cell power | at most 15% of full load | 1.66% with no input, 1.89% with display off (107.88 mW full load, typical corner, own power check) |
| Static IR drop | at most 3% per rail | 0.11% |
| Outline | 3:2, at most 7 mm2 (5.8 mm2 from RTL freeze) | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 |
| Starting utilization | 62% | 61.9% (67.4% after placement, repair and the tree) |
| Standard cells | about 110,000 | 101,213 synthesized (the sign-off's size check counts 95,090 logic cells of them); 117,674 placed, the 575 spares and 152 spare ties included |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 in all six decks (run 034, commit `f770f6c`, on this layout) |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT |

Full-load power at sign-off is 120.05 mW on the sign-off's workload; the own power check
gives 107.88 mW on the workload case's active part. The SRAMs' share of power rests on
their behavioral models and Liberty tables and is an estimate (1.14 mW at full load). The
spares' cost against release 1.0's base (cell area +0.4%, clock tree, power) is in the
floorplan document ("Spare cells").

## Fast-attack revision

The fast-attack revision is base 1.1 with the ECO made in metal on the base's spares: the
same cells in the same places, with only metal and via layers changed. Every figure below
comes from run 033, the ECO layout that the same `make signoff` of commit `245c49e` built on
the base layout above, unless the row names another run.

| Target | Specification | Measured |
|---|---|---|
| Cell disturbance | at most 300 cells added or moved | 0 added, 0 moved, 0 removed, 0 resized; 667 nets routed again (frozen check) |
| Base layers, clock tree, SRAMs, pins, outline | unchanged | frozen check against the base: `base_layers`, `clock_tree`, `pins`, `pin_order`, `outline` 0 changes, with no exception |
| Spares used | within the pool | 37 of 56 spare flops and 236 of 519 spare gates: 104 of 253 in `u_regfile`, 100 of 189 in `u_map.u_filter`, 49 of 92 in `u_map`, 20 of 41 in `u_shadow`; every type within the 1.5 margin (own check) |
| New registers on existing clock leaves | every one on a leaf of its own branch, no leaf over the fanout limit | 37 of 37 on spare flops that the base clocks from the branch that each needs; the tree against the base: leaves, sinks and free sinks +0; worst fanout 8 (limit 8) |
| Core and ring clocks, every mode and corner | met | setup +0.191 ns (func, slow), hold +0.042 ns (func and shift, fast); shift setup +1.002 ns |
| Clock slew | at most 150 ps, typical corner | 122.7 ps |
| Clock insertion delay | at most 3.0 ns, slow corner | 2.030 ns worst (own check) |
| Idle standard-cell power | at most 15% of full load | 1.67% with no input, 1.90% with display off (107.90 mW full load, typical corner, own power check) |
| Static IR drop | at most 3% per rail | 0.11% |
| Floorplan and scan targets | as in the base | 0 failed; scan shift through 17 chains and 14,888 flops, the 37 used spare flops among them |
| Front pixels per 1,000 valid input clocks, latency | as the base | 4,000; 20 clocks; the bench with the ECO tests passes, on the RTL and on the final netlist |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the ECO RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT; the patch proves each net it takes from the base and each end it reaches |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 in all six decks (run 035, commit `f770f6c`, on this layout) |

The spares that the ECO took (red) and those left (green), between the SRAMs (blue), on the
fast-attack layout, from `make eco-picture`:

![Spares used and unused](doc/eco_spares.png)

The placement ECO of release 1.0 stays buildable on base 1.1 as the fallback (`make eco-gds
ECO_METAL=0 ECO_BUILD=build/eco_placed`): 286 cells added and 0 moved, with its frozen,
slack and electrical checks passing (run 032). It is not shipped.

## Releases

| Release | Commit | `make signoff` run | What it holds | Open |
|---|---|---|---|---|
| 1.0 | `72d23ed` | run 025: clean clone, 214 minutes, base SIGNOFF PASS (30 passed), fast attack SIGNOFF PASS (31 passed), every own check passed | base; fast attack as a placement ECO on the base's routed database (285 cells added, 52 removed) | the kit's extra DRC rules on the base's release layout; density and fill |
| 1.1 | `245c49e` | run 033: clean clone, 112 minutes, base SIGNOFF PASS (30 passed), fast attack SIGNOFF PASS (31 passed), every own check passed | base with 575 spare cells; fast attack in metal only on those spares (0 cells added, moved, removed or resized) | density and fill |

Each release is named by its commit; the repository holds no release tags. Release 1.0's
row is as it was released. Release 1.1's layouts are the same as run 031's (the same
final DEFs, and the same GDS but for the header dates), on which the records were renewed
and the extra rules ran. The two sign-offs run one after the other: one held up to 21.4
GB of the machine's 47 GB in run 025, so two side by side would leave too little margin.

The hand-off views of both revisions (`make views`, `make eco-views`) were built from
release 1.1's layouts in the same clone: GDS, netlist, SDC of each mode, abstract LEF, and
SPEF and Liberty for the slow, typical and fast corners, each Liberty view written in a
session with only its corner loaded. The layout pictures in `doc/` were drawn again from
run 031's layouts, whose final DEFs are release 1.1's. The integration notes in `doc/`
give the power of each revision.

## Open items

- Density rules were not run on either revision and no metal fill is drawn; the chip's
  fill and density check are expected to cover the block (integration notes).
- Mutants that survive in both revisions: a bit of the vertical interpolator's slope
  product that cannot reach an output, and three lost resets of registers written before
  use (`u_map.u_filter.f10_block`, `u_input.in_pixel`, `u_lanes.back_waiting`).
- The ECO patch's proofs cover the nets it takes from the base and the ends it reaches;
  the 46 readback cells of `eco/readback.tcl` are proved only by the sign-off's equiv
  check and the own equivalence check.
- The reference model holds the pass latch at 13 clocks after a frame's last valid input,
  as measured on the RTL; the `overrun` case tests loads 12 and 13 clocks after a frame,
  with stalls off, and a load in the middle of the ECO's filter pass is not exercised.
- The sign-off's `rtl` check leaves 1,524 of 48,449 compare points of the base and 1,537
  of 48,560 of the fast attack to 20,000 random cycles (run 033); the own equivalence
  check proves the whole netlist of each.
- The records of both revisions were renewed with `--record --only` on the layout and
  timing checks (run 031); the bench's recorded figures are older, and equal to run 033's.
- The spare pools hold no XOR2, XNOR2 or MUX2, since the fast-attack change synthesized
  onto the spare types used none; a later change that needs them must build them from
  the NAND, NOR, AOI and OAI spares.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, floorplan, ECO plan, integration notes, design review |
| `rtl/` | SystemVerilog of the base revision, one module a file, frozen |
| `model/` | Bit-exact reference model, test-case generator and table checks |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, project tests and CI scripts |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, spare cells, scan, placement, clock tree, routing and views |
| `eco/` | The fast-attack revision: RTL, model and bench patches, netlist patch, the metal-only stage on the spares and the placement ECO stage (fallback) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of both revisions and the locked limits |
| `runs/` | Run table, run records and the recorded sign-off figures |

## Building

The project needs the tools named in `tools/README.rst`, which also says which tool runs
each step, together with the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Verilator, Yosys and KLayout. The ECO patch proves its netlist edits with
the SAT solvers of the `python-sat` package, which `make eco-patch` installs into a
virtual environment under `build/`. Sign-off uses the installed `signoff` command,
which the project needs and does not contain. Build results go to `build/`, which may be a
link to a scratch folder.

| Command | Result |
|---|---|
| `make synth floorplan place cts grt route route-eco hold-eco final gds` | Each stage's database and DEF of the base revision in `build/lde/`; `route-eco` and `hold-eco` mend the last setup misses (slow corner) and hold misses (fast corner) on the routed database |
| `make eco-source eco-gds` | The ECO sources in `build/eco/src/`, and the fast-attack layout made in metal on the base's spares in `build/eco/` |
| `make eco-gds ECO_METAL=0 ECO_BUILD=build/eco_placed` | The fallback: the fast-attack change as new cells placed and routed on the base's final database (`signoff/lde_eco_placed.toml`) |
| `make spare-trial` | A change of two spares in metal on the base and the sign-off's frozen check of it |
| `make views`, `make eco-views` | GDS, netlist, SDC per mode, abstract LEF, and SPEF and Liberty per corner of each revision |
| `make picture`, `make eco-picture` | `doc/layout_placed.png` and `doc/layout_routed.png`; `doc/eco_spares.png`, the spares used and left on the fast-attack layout (`doc/eco_placed.png` with `ECO_METAL=0`) |
| `make model-check` | Reference tables against gamma 2.2 and the front and back product |
| `make bench`, `make eco-bench` | Lock, design and bench checks of the sign-off command, for each revision |
| `make check-insertion check-reserve check-spares check-floorplan` | Layout checks of the base: insertion delay, free sinks on every clock leaf, the spare pools, floorplan and scan targets |
| `make scan-shift four-state power equivalence` | Netlist checks of the base: every scan chain, unknowns after reset, idle power, equivalence with the RTL |
| `make eco-checks` | The same checks on the ECO layout, with the clock leaves held to the fanout limit and the sinks that the ECO used |
| `make signoff` | Both revisions from the checkout to GDS, the sign-off command with the release bars on each, and every own check (`make signoff-base`, `make signoff-eco` for one) |
| `make ci` | The test command: everything CI runs |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The kit's extra DRC
rules run on their own with `signoff run signoff/lde_extra_rules.toml --only drc` (base)
and `signoff run signoff/lde_eco_extra_rules.toml --only drc` (fast attack), outside CI
and `make signoff`; on release 1.1's layouts they took 2 hours 6 minutes (base, run 034)
and 2 hours 40 minutes (fast attack, run 035) beside other runs, up to 7.4 GB in one
process. Run beside a sign-off's DRC and LVS, they can run the machine out of memory
(run 035's first attempt).
