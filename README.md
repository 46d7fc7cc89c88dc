# Sanday-LDE layer decomposition engine

`lde` is the layer decomposition engine of a 4K dual-cell LCD TV timing controller. It
splits each 3840x2160 input frame into a color image for the front panel and a 1920x1080
monochrome image for the back panel, whose level is a blurred, temporally filtered map of
the local peaks of the previous frame. It is one flat block in IHP SG13G2 at 128 MHz,
with four pixel lanes, about 117,000 placed standard cells and 15 single-port SRAMs. It
ships in two revisions: the base revision, and the fast-attack revision, which adds fast
attack to the temporal filter as a functional ECO on the base's routed database.

![Routed layout](doc/layout_routed.png)

## Status

Closed: release 1.0, commit `72d23ed` (tag `release-1.0`). One `make signoff` from a clean
clone of that commit, with `build/` empty and the lock file beside the clone, built both
revisions from the RTL to GDS, ran `signoff run --release` on each and every own check on
each layout (run 025). Both revisions ended in SIGNOFF PASS, and every own check of both
passed. The base's clock tree keeps one free sink on every leaf, and the fast-attack
revision's 37 new registers use 37 of them. The base's RTL is frozen at commit `eff6a97`.

Open: the kit's extra DRC rules on the base's release layout, and density and fill
(Open items). The extra rules found nothing on the fast-attack revision's release layout,
which holds the base's layout outside the ECO's cells (run 026, commit `6259abb`). CI on
commit `2469224`: 22 passed, 0 failed.

## Base revision

Every figure comes from run 025, the clean `make signoff` of commit `72d23ed` (release 1.0).

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns uncertainty | 7.8125 ns | setup slack +0.086 ns (func), hold +0.054 ns (worst, func at the fast corner) |
| Ring clock, scan shift | 37.037 ns, 40 ns | met in both modes at the slow, typical and fast corners (shift setup +2.976 ns) |
| Port budgets | input and output delays of the specification, from the mean clock arrival | met in both modes at every corner; port register skew 0.123 ns (limit 0.5) |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | 20 clocks, front and back equal |
| Front pixels per 1,000 valid input clocks | at least 4,000 | 4,000 |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.871 ns worst of 14,862 clock pins (own check) |
| Clock slew | at most 150 ps, typical corner | 116.9 ps |
| Clock leaf reserve | one free sink on every leaf | `core_clk` 2,064 leaves, 2,552 free sinks; `ring_clk` 127 leaves, 129 free sinks; fewest on a leaf 1 (own check) |
| Idle standard-cell power | at most 15% of full load | 1.48% with no input, 1.71% with display off (106.98 mW full load, typical corner, own power check) |
| Static IR drop | at most 3% per rail | 0.11% |
| Outline | 3:2, at most 7 mm2 (5.8 mm2 from RTL freeze) | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 |
| Starting utilization | 62% | 61.9% (67.3% after placement, repair and the tree) |
| Standard cells | about 110,000 | 101,213 synthesized, 117,106 placed |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck; the extra rules not run on this layout) |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT |

Full-load power at sign-off is 119.0 mW on the sign-off's workload; the own power check
gives 106.98 mW on the workload case's active part. The SRAMs' share of power rests on
their behavioral models and Liberty tables and is an estimate (1.14 mW at full load).

## Fast-attack revision

The fast-attack revision keeps every figure of the base that the ECO does not touch:
outline, pins, SRAM places and orientations, and the clock tree's cells and places (frozen
check). Every figure below comes from run 025, the ECO layout that the same `make signoff`
of commit `72d23ed` built on the base layout above; the extra DRC rules' result comes from
run 026 (commit `6259abb`), on the same layout.

| Target | Specification | Measured |
|---|---|---|
| Cell disturbance | at most 300 cells added or moved | 285 added, 0 moved (52 removed, 0 resized) |
| Clock tree, SRAMs, pins, outline | unchanged | frozen check: 0 changes; the 37 new registers are the only new sinks |
| New registers on existing clock leaves | every one on a leaf of its own domain, no leaf over the fanout limit | 37 of 37, each on a leaf that no other new register joined; used 25 of `core_clk`'s 2,552 and 12 of `ring_clk`'s 129 free sinks; worst fanout 8 (limit 8) |
| Core and ring clocks, every mode and corner | met | setup +0.087 ns (func, slow), hold +0.054 ns (func, fast) |
| Clock slew | at most 150 ps, typical corner | 138.5 ps |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.888 ns worst (own check) |
| Idle standard-cell power | at most 15% of full load | 1.49% with no input, 1.72% with display off (107.05 mW full load, typical corner, own power check) |
| Static IR drop | at most 3% per rail | 0.11% |
| Floorplan and scan targets | as in the base | 0 failed; scan shift through 17 chains |
| Front pixels per 1,000 valid input clocks, latency | as the base | 4,000; 20 clocks; the bench with the ECO tests passes, on the RTL and on the final netlist |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the ECO RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT; the patch proves each net it takes from the base and each end it reaches |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 in all six decks (run 026) |

The ECO's cells on the ECO layout (red), between the SRAMs (blue), from `make eco-picture`:

![ECO cells](doc/eco_placed.png)

## Release

Release 1.0 is commit `72d23ed`, tagged `release-1.0`. Its `make signoff` (run 025, from a
clean clone with `build/` empty, 214 minutes) ended:

```
SIGNOFF PASS lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS lde-eco: 31 passed; not applicable: rebuilt, levels, faults
```

and every own check of both layouts passed (insertion delay, clock reserve, floorplan and
scan targets, scan shift, four-state run, power and equivalence). Its layouts are the same
as run 023's (the same final DEFs, and the same GDS but for the header dates), from which
the figures above first came. The two sign-offs run one after the other: the ECO's held up
to 21.4 GB of the machine's 47 GB, so two side by side would leave too little margin
(run 025).

The hand-off views of both revisions (`make views`, `make eco-views`) were built from the
release layouts in the same clone: GDS, netlist, SDC of each mode, abstract LEF, and SPEF
and Liberty for the slow, typical and fast corners, each Liberty view written in a session
with only its corner loaded. The layout pictures in `doc/` were drawn again from the same
layouts. Integration notes, with the power of each revision, are in `doc/integration.rst`.

## Open items

- The kit's extra DRC rules (`signoff run signoff/lde_extra_rules.toml --only drc`) have
  not run on the base's release layout: they take about four hours and could not run
  beside the release's sign-offs for memory. They last ran on run 017's base layout (run
  021, 0 markers in all six decks). On the fast-attack revision's release layout
  (`signoff/lde_eco_extra_rules.toml`) they found 0 markers in all six decks (run 026);
  that layout is the base's outside the ECO's 285 added and 52 removed cells and their
  wires.
- Density rules were not run on either revision and no metal fill is drawn; the chip's
  fill and density check are expected to cover the block (integration notes).
- Mutants that survive in both revisions: a bit of the vertical interpolator's slope
  product that cannot reach an output, and three lost resets of registers written before
  use (`u_map.u_filter.f10_block`, `u_input.in_pixel`, `u_lanes.back_waiting`).
- The ECO patch's proofs cover the nets it takes from the base and the ends it reaches;
  the 33 readback cells of `eco/readback.tcl` are proved only by the sign-off's equiv
  check and the own equivalence check.
- The reference model holds the pass latch at 13 clocks after a frame's last valid input,
  as measured on the RTL; the `overrun` case tests loads 12 and 13 clocks after a frame,
  with stalls off, and a load in the middle of the ECO's filter pass is not exercised.
- The base's `record` check compares with the figures recorded from run 013's layout
  (`runs/signoff.csv`); every figure of run 025 lies within its 2%.
- The sign-off's `rtl` check leaves 1,522 of 48,449 compare points of each revision to
  20,000 random cycles; the own equivalence check proves the whole netlist of each.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, floorplan, ECO plan, integration notes, design review |
| `rtl/` | SystemVerilog of the base revision, one module a file, frozen |
| `model/` | Bit-exact reference model, test-case generator and table checks |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, project tests and CI scripts |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and views |
| `eco/` | The fast-attack revision: RTL, model and bench patches, netlist patch and ECO layout stage |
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
| `make synth floorplan place cts grt route route-eco final gds` | Each stage's database and DEF of the base revision in `build/lde/`; `route-eco` mends the last setup misses on the routed database |
| `make eco-source eco-gds` | The ECO sources in `build/eco/src/`, and the ECO layout from the base's final database in `build/eco/` |
| `make views`, `make eco-views` | GDS, netlist, SDC per mode, abstract LEF, and SPEF and Liberty per corner of each revision |
| `make picture`, `make eco-picture` | `doc/layout_placed.png` and `doc/layout_routed.png`; `doc/eco_placed.png`, the ECO's cells on the ECO layout |
| `make model-check` | Reference tables against gamma 2.2 and the front and back product |
| `make bench`, `make eco-bench` | Lock, design and bench checks of the sign-off command, for each revision |
| `make check-insertion check-reserve check-floorplan` | Layout checks of the base: insertion delay, free sinks on every clock leaf, floorplan and scan targets |
| `make scan-shift four-state power equivalence` | Netlist checks of the base: every scan chain, unknowns after reset, idle power, equivalence with the RTL |
| `make eco-checks` | The same checks on the ECO layout, with the clock leaves held to the fanout limit and the sinks that the ECO used |
| `make signoff` | Both revisions from the checkout to GDS, the sign-off command with the release bars on each, and every own check (`make signoff-base`, `make signoff-eco` for one) |
| `make ci` | The test command: everything CI runs |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The kit's extra DRC
rules run on their own with `signoff run signoff/lde_extra_rules.toml --only drc` (base)
and `signoff run signoff/lde_eco_extra_rules.toml --only drc` (fast attack), outside CI
and `make signoff`; each takes about four hours.
