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

Closed: the base revision is signed off with the release bars. `make signoff-base` from a
clean checkout of commit `645042a`, with `build/` empty, rebuilt every stage to GDS, ran
`signoff run signoff/lde.toml --release` to SIGNOFF PASS, and every own check passed on
that layout (run 017). Its layout equals run 013's exactly (the same final DEF), and its
sign-off figures equal run 013's record. The RTL is frozen at commit `eff6a97`. The kit's
extra DRC rules found 0 markers in all six decks on the same layout (run 021, on the GDS of
layout commit `7a04097`, whose final DEF equals run 017's).

Open: the fast-attack revision is built, proved equal to its RTL and recorded, but not
signed off. On its layout of commit `91be718` (run 020) the sign-off with `--record`
passes 27 checks (all but DRC and LVS), DRC and LVS pass in runs of their own, and
`electrical` stays open: three ring-clock leaves drive 9 sinks
against Liberty's fanout limit of 8. The ring clock's frozen tree has 9 free sinks and the
ECO adds 12 ring-domain registers, which the requirements put on existing leaves, so the
limit and the frozen tree cannot both hold (Open items). Run 020's layout was built in
this working tree from run 017's base layout, not from a clean checkout. The release run
of the ECO, the clean `make signoff` of both revisions and release 1.0 wait on it.
`signoff/pending` lists what fails.

## Base revision

Every figure comes from run 017, the clean checkout of commit `645042a`, unless its row
names another run. Runs 015 and 021 ran on the GDS of run 013 (layout commit `7a04097`), whose
layout equals run 017's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns uncertainty | 7.8125 ns | setup slack +0.095 ns (func), hold +0.070 ns (worst, shift at the fast corner) | 017 |
| Ring clock, scan shift | 37.037 ns, 40 ns | met in both modes at the slow and fast corners | 017 |
| Port budgets | input and output delays of the specification, from the mean clock arrival | every interface met in both modes at both corners; worst setup 0.644 ns (`rx_*`, func, slow), worst hold 0.094 ns (`front_*`, func, fast), per interface in the run record; port register skew 0.106 ns | 017 |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | 20 clocks, front and back equal | 017 |
| Front pixels per 1,000 valid input clocks | at least 4,000 | 4,000 | 017 |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.780 ns worst of 14,862 clock pins (own check) | 017 |
| Idle standard-cell power | at most 15% of full load | 1.44% with no input, 1.68% with display off (104.9 mW full load, typical corner) | 017 |
| Static IR drop | at most 3% per rail | 0.11% | 017 |
| Outline | 3:2, at most 7 mm2 (5.8 mm2 from RTL freeze) | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 | 017 |
| Starting utilization | 62% | 61.9% (67.1% after placement, repair and the tree) | 017 |
| Standard cells | about 110,000 | 101,213 synthesized, 116,222 placed | 017 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | 017 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 in all six decks | 017, 021 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 95% | 017 |
| Equivalence with the RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT | 017 |

Full-load power at sign-off is 117.2 mW on the sign-off workload (run 017). The SRAMs'
share of power rests on their behavioral models and Liberty tables and is an estimate.

## Fast-attack revision

The fast-attack revision keeps every figure of the base that the ECO does not touch:
outline, pins, SRAM places and orientations, and the clock tree's cells and places (frozen
check). Every figure below comes from run 020, the ECO layout of commit `91be718` built in
this working tree from the base layout of run 017 (the same final DEF).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cell disturbance | at most 300 cells added or moved | 278 added, 0 moved (52 removed, 0 resized) | 020 |
| Clock tree, SRAMs, pins, outline | unchanged | frozen check passes; the 37 new registers are the only new sinks | 020 |
| New registers on existing clock leaves and scan chains | all | 37 of 37, each within 50 um of its anchor; scan shift through 17 chains | 020 |
| Fanout, slew and capacitance | Liberty's limits | open: 3 ring-clock leaves drive 9 sinks (limit 8); every other pin within fanout, slew and capacitance | 020 |
| Core and ring clocks, every mode and corner | met | setup +0.095 ns, hold +0.070 ns, as the base | 020 |
| Clock slew | at most 150 ps | met (clocks check passes) | 020 |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.785 ns worst (own check) | 020 |
| Idle standard-cell power | at most 15% of full load | 1.45% with no input, 1.69% with display off (104.9 mW full load, typical corner) | 020 |
| Static IR drop | at most 3% per rail | 0.11% | 020 |
| Floorplan and scan targets | SRAM places and orientations as in the base | 0 failed | 020 |
| Front pixels per 1,000 valid input clocks, latency | as the base | 4,000; 20 clocks; the bench with the ECO tests passes, on the RTL and on the final netlist | 020 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 95% | 020 |
| Equivalence with the ECO RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT; the patch proves each net it takes from the base and each end it reaches | 020 |
| LVS, antennas, router | clean | clean, 0, 0 | 020 |
| DRC | clean | clean (main rule deck) | 020 |

The ECO's cells on the ECO layout (red), between the SRAMs (blue), from `make eco-picture`:

![ECO cells](doc/eco_placed.png)

## Release

Release 1.0 is both revisions signed off with the release bars from one clean `make
signoff`. It is not made: the base revision meets the release bars (run 017, commit
`645042a`), and the fast-attack revision fails its fanout limit on three ring-clock leaves,
which no patch can mend while the tree stays frozen. The ECO's release run and the clean
`make signoff` of both revisions have therefore not been run. Until then the hand-off
views of both revisions (`make views`, `make eco-views`) serve integration trials only.

## Open items

`signoff/pending` lists what fails now, each with its figure.

- Three ring-clock leaves of the fast-attack revision drive 9 sinks against Liberty's
  fanout limit of 8 (run 020). The frozen tree's 112 ring-clock leaves have 9 free sinks,
  and the ECO adds 12 ring-domain registers (the threshold register), which the
  requirements put on existing clock leaves. A new leaf buffer would change the frozen
  tree; the choice between the two is the customer's.
- The ECO revision's release run and release 1.0 wait on the item above.
- Density rules were not run on either revision and no metal fill is drawn; the kit's
  extra DRC rules ran on the base layout only (run 021, 0 markers).
- Mutants that survive: a bit of the vertical interpolator's slope product that cannot reach
  an output, three lost resets of registers written before use, and a pass setting latched at
  the end of pooling that differs only if the height is loaded at an overrun frame, which the
  reference model does not model. The ECO bench leaves the same five, and no drawn mutant
  falls in the ECO logic; the ECO's copy of the threshold in the filter pass is not
  tested apart from its shadow, for the same reason as the pass height.
- No run writes `STATUS` or 0x0025 during a hold (design review row A1).
- The ECO patch's proofs cover the nets it takes from the base and the ends it reaches;
  the 33 readback cells of `eco/readback.tcl` are proved only by the sign-off's equiv
  check and the own equivalence check, which both pass on run 020's layout.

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
rules run on their own with `signoff run signoff/lde_extra_rules.toml --only drc`, outside
CI and `make signoff`.
