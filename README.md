# Sanday-LDE layer decomposition engine

`lde` is the layer decomposition engine of a 4K dual-cell LCD TV timing controller. It
splits each 3840x2160 input frame into a color image for the front panel and a 1920x1080
monochrome image for the back panel, whose level is a blurred, temporally filtered map of
the local peaks of the previous frame. It is one flat block in IHP SG13G2 at 128 MHz,
with four pixel lanes, about 112,000 placed standard cells and 15 single-port SRAMs. It
ships in two revisions: the base revision, and the fast-attack revision, which adds fast
attack to the temporal filter as a functional ECO on the base's routed database. Since
release 1.1 the base carries spare cells for that ECO (604 in release 1.3), and the
fast-attack revision is a change of the metal and via layers alone.

![Routed layout](doc/layout_routed.png)

## Status

The release is 1.3.1, commit `efcb29f`, built and signed off in both revisions by one
clean `make signoff` of that commit (run 055), whose figures, final DEFs and netlists are
the same to the last digit as those of release 1.3's runs, but the simulator's run time. Every figure in this README
comes from those runs unless a row names another: run 051, the clean `make signoff` of
commit `827e725`, which signed off the base, and CI on the same commit; run 053, `make
signoff-eco` of commit `c342be9` in run 051's clone, which signed off the fast attack;
run 049, the clean `make signoff` of `3cf5f8e`, whose layouts are the same; run 048, the
own checks, mutants, coverage and recorded figures of those layouts; and run 047, the
tests of the RTL's five mends on release 1.2's RTL. Between `c342be9` and `efcb29f`,
commits change the README and run records, rename one bench task and two of its comments
without a change of behaviour (`signoff run --only lock,design,bench` passed on it, 16 of
16 items, run 054), and give the clock in which idle is declared in the specification's
"Idle". Later commits change the README and run records only. CI was last run on
`a828c05`, which holds the same files as `efcb29f` but the specification and README.

Closed:

- Release 1.3.1, commit `efcb29f`, built and signed off in one `make signoff` from a clean
  clone with `build/` empty and the lock beside it (run 055, 212 minutes): base SIGNOFF
  PASS (31 passed), fast attack SIGNOFF PASS (32 passed), every own check of both passed.
  Its RTL, flow and layouts are release 1.3's, with the same final DEFs and netlists.
- The kit's extra DRC rules: 0 markers on release 1.3's base layout (run 052) and on its
  fast-attack layout (run 056), whose DEFs are release 1.3.1's.
- Release 1.3, commit `c342be9`, signed off in both revisions. The base: one `make
  signoff` from a clean clone of `827e725`, with `build/` empty and the lock beside the
  clone, built both revisions from the RTL to GDS and views and ended the base in SIGNOFF
  PASS (31 checks passed; run 051), the record and the committed views compared, and every
  own check of the base passed; after it, `c342be9` changes only the fast attack's
  sign-off target, the README and run records. The fast attack: `make signoff-eco` of `c342be9` in that clone,
  on the same layouts, ended in SIGNOFF PASS (32 checks passed) and every own check of
  the fast attack passed, in 84 minutes (run 053). The whole run of `3cf5f8e` (run 049)
  had signed off the base on the same layout and failed the fast attack's equivalence check
  alone, on one lane product bit left undecided against the ECO RTL synthesized onto the
  spare types; the check now reads the ECO RTL synthesized onto the whole library, and the
  patch still comes from the spare types (`efce894`). Run 051's fast-attack sign-off then
  found no such netlist, which `make signoff-eco` now builds first (`c342be9`).
- Five faults of release 1.2's RTL mended, each with a test in the testbench that fails
  on release 1.2's RTL and passes on release 1.3's (run 047): the register file held after
  both resets when the ring was released after the core (`reset_late_ring`), a frame lost
  when it started as the block went idle (`idle_edge`), the frame after a cut-short
  overrun frame not safe (`cut_overrun`), map entries that no pass wrote after a geometry
  change (`geometry_change`), and each reset reaching the other domain's enables between
  its edges (`reset_cross`, with assertions in the RTL that fail on release 1.2's in
  three bench runs).
- The mends went into a new run of the base, and the fast attack was made again in metal
  on its spares, so no fix ECO or metal change of release 1.2's layout exists.
- Power at sign-off within the goal of 108 mW: 102.44 mW for the base and 102.45 mW for the
  fast attack on the bench's workload (release 1.2: 103.46 and 103.48 mW); about 108.4 mW
  in a 4K frame (the floorplan document's "Power").
- The fast-attack revision as a change of metal and vias alone on base 1.3: 37 spare flops
  and 163 spare gates, no cell added, moved, removed or resized, and a frozen check against
  the base with no exception.
- The clock tree sized for what it carries: up to eight sinks a leaf, two leaves upsized
  after the tree, and the rule that the placement ECO takes the place, leaf and scan link
  of an unused spare flop (own check on the fallback's layout, seen to fail on a bad copy).
- Spare flops on named clock nets, traced by the spare check; the filter's pool holds six
  AOI21 after the first build on base 1.3 took three of four.
- The hand-off views of both revisions committed in `views/`, compared with the views
  built from the layout by the sign-off's `rebuilt` check.
- The recorded sign-off figures of both revisions, renewed by `--record` runs of the
  checks that give them on release 1.3's layouts (run 048), and the fast attack's
  synthesized cells from its whole-library synthesis (95,451, commit `827e725`).
- CI on commit `827e725`: 26 passed, 0 failed, in 24 minutes, beside the release run;
  `c342be9` changes nothing that CI runs.
- The base's RTL is frozen at commit `c9e5499`.

Open (details under Open items):

- Density rules and metal fill: not run and not drawn on either revision.
- The register enables for the map engine's idle passes (run 040), which would save about
  10 mW more, are not in the release; their mutant survivors need better tests first.
- Four mutants survive in both revisions.
- The RTL's enable assertions see a change in the second half of a clock only; the check
  at every time step runs from a second top in CI, not in the sign-off's bench.
- The own ECO equivalence check pairs the used spare flops by the names of their registers;
  without them the checker ended undecided on base 1.2.
- The spare pools' use moves between base builds; a later base build may need them sized
  again.
- The fallback placement ECO on base 1.3 fails its scan shift check (one chain broken);
  it is not shipped.

## Base revision

Every figure comes from run 051, the clean `make signoff` of commit `827e725`, which signed
off release 1.3's base, unless the row names another run; runs 048 and 049 judged the same
layout. Run 055, the clean `make signoff` of commit `efcb29f` that signed off release
1.3.1, rebuilt the same final DEF and netlist and gave every sign-off figure below to the
last digit.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns uncertainty | 7.8125 ns | setup slack +0.095 ns (func), hold +0.060 ns (worst, func and shift at the fast corner) |
| Ring clock, scan shift | 37.037 ns, 40 ns | met in both modes at the slow, typical and fast corners (shift setup +4.118 ns) |
| Port budgets | input and output delays of the specification, from the mean clock arrival | met in both modes at every corner; port register skew 0.107 ns (limit 0.5) |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | 20 clocks, front and back equal |
| Front pixels per 1,000 valid input clocks | at least 4,000 | 4,000 |
| Power at sign-off | at most 108 mW on the bench's workload, typical corner, 128 MHz | 102.44 mW (clock network 20.97, registers 63.58, logic 17.13, SRAMs 0.76) |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.922 ns worst of 14,933 clock pins, behind an inferred gate (own check, run 048) |
| Clock slew | at most 150 ps, typical corner | 101.2 ps |
| Clock leaves | at most 8 sinks, Liberty's fanout limit | `core_clk` 1,851 leaves, 1,470 with 8 sinks; `ring_clk` 114 leaves; none over the limit (own check, run 048) |
| Spare cells | the fast-attack change's types, at least 1.5 times its need per pool; flops on named clock nets; ties at most 8 loads | 604 spares in four pools (56 flops, 548 gates, delay cells and diodes), 164 tie cells, most loads on a tie cell 8; each spare flop traced to its pool's named net (own check) |
| Idle standard-cell power | at most 15% of full load | 1.74% with no input, 2.01% with display off (95.67 mW full load, typical corner, own power check, run 048) |
| Static IR drop | at most 3% per rail | 0.07% |
| Outline | 3:2, at most 7 mm2 (5.8 mm2 from RTL freeze) | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 |
| Starting utilization | 62% | 61.9% (66.8% after placement, repair and the tree) |
| Standard cells | about 110,000 | 95,326 synthesized (synthesis reports 95,341 with the 15 SRAMs); the sign-off's size check counts 89,952 logic cells, these less 5,374 buffers and ties; 112,291 placed, with the 604 spares, 164 spare ties, the repair buffers, the clock tree and the tie cells |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 in all six decks (run 052, on this layout) |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT |

The own power check gives 95.67 mW on the workload case's active part. The SRAMs' share of
power rests on their behavioral models and Liberty tables and is an estimate (1.14 mW at
full load). The power by class, unit and clock branch, and the 4K-frame estimate, are in
the floorplan document ("Power"); the clock tree and the insertion budget of each gate
level in its "Clock tree".

## Fast-attack revision

The fast-attack revision is base 1.3 with the ECO made in metal on the base's spares: the
same cells in the same places, with only metal and via layers changed. Every figure below
comes from run 053, the sign-off of the ECO layout that run 051's `make signoff` built
on the base layout above, unless the row names another run. Run 055 rebuilt the same final
DEF and netlist from commit `efcb29f` and gave every sign-off figure below to the last
digit.

| Target | Specification | Measured |
|---|---|---|
| Cell disturbance | at most 300 cells added or moved | 0 added, 0 moved, 0 removed, 0 resized; 400 nets routed again (frozen check) |
| Base layers, clock tree, SRAMs, pins, outline | unchanged | frozen check against the base: `base_layers`, `clock_tree`, `pins`, `pin_order`, `outline` 0 changes, with no exception |
| Spares used | within the pool, at most two thirds of each type | 37 of 56 spare flops and 163 of 548 spare gates: 111 of 254 in `u_regfile`, 25 of 191 in `u_map.u_filter`, 37 of 106 in `u_map`, 27 of 53 in `u_shadow`; every type within the 1.5 margin (own check) |
| New registers on existing clock leaves | every one on a leaf of its own branch, no leaf over the fanout limit | 37 of 37 on spare flops that the base clocks from the named net of each pool; the tree against the base: leaves and sinks +0; worst fanout 8 (limit 8) |
| Core and ring clocks, every mode and corner | met | setup +0.095 ns (func, slow), hold +0.060 ns (func and shift, fast); shift setup +3.322 ns |
| Power at sign-off | at most 108 mW | 102.45 mW |
| Clock slew | at most 150 ps, typical corner | 101.3 ps |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.922 ns worst of 14,933 clock pins, the base's (own check) |
| Idle standard-cell power | at most 15% of full load | 1.74% with no input, 2.01% with display off (95.68 mW full load, typical corner, own power check, run 053) |
| Static IR drop | at most 3% per rail | 0.07% |
| Floorplan and scan targets | as in the base | 0 failed; scan shift through 17 chains and 14,903 flops, the 37 used spare flops among them |
| Front pixels per 1,000 valid input clocks, latency | as the base | 4,000; 20 clocks; the bench with the ECO tests passes, on the RTL and on the final netlist |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 100% |
| Equivalence with the ECO RTL | proved | sign-off's equiv and rtl pass; own check EQUIVALENT, with each used spare flop named after the register that it holds; the patch proves each net it takes from the base and each end it reaches |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (main rule deck); the kit's extra rules: 0 (run 056, on this layout) |

The spares that the ECO took (red) and those left (green), between the SRAMs (blue), on the
fast-attack layout, from `make eco-picture`:

![Spares used and unused](doc/eco_spares.png)

The placement ECO stays buildable on base 1.3 as the fallback (`make eco-gds ECO_METAL=0
ECO_BUILD=build/eco_placed`): its 37 new registers take the places, clock leaves and scan
links of 37 spare flops, with 208 cells added or moved and 420 removed, and its frozen,
slack, electrical and leaf checks pass (run 050), but its scan shift fails: the
fallback's layout lost `u_regfile.u_status_sync.capture[26]`, so chain 16 ends after
`u_regfile.attack[0]` (Open items). It is not shipped.

## Releases

| Release | Commit | `make signoff` run | What it holds | Open |
|---|---|---|---|---|
| 1.0 | `72d23ed` | run 025: clean clone, 214 minutes, base SIGNOFF PASS (30 passed), fast attack SIGNOFF PASS (31 passed), every own check passed | base; fast attack as a placement ECO on the base's routed database (285 cells added, 52 removed) | the kit's extra DRC rules on the base's release layout; density and fill |
| 1.1 | `245c49e` | run 033: clean clone, 112 minutes, base SIGNOFF PASS (30 passed), fast attack SIGNOFF PASS (31 passed), every own check passed | base with 575 spare cells; fast attack in metal only on those spares (0 cells added, moved, removed or resized) | density and fill |
| 1.2 | `4169c91` | run 044: clean clone, 85 minutes, base SIGNOFF PASS (31 passed), fast attack SIGNOFF PASS (32 passed), every own check passed | base at 103.46 mW with inferred clock gates, a tree sized for its sinks, 602 spares on named clock nets; fast attack in metal only on those spares at 103.48 mW; committed views | density and fill |
| 1.3 | `c342be9` | run 051 of `827e725`: clean clone, base SIGNOFF PASS (31 passed), every own check of the base passed; run 053: `make signoff-eco` of `c342be9` in that clone, 84 minutes, fast attack SIGNOFF PASS (32 passed), every own check passed | release 1.2 with five RTL faults mended in a new run of the base (resets carried through synchronizers, the first load after a core reset, frame starts at the idle boundary, the frame after a cut-short overrun frame, a scene cut on a geometry change), at 102.44 mW; fast attack in metal only on its spares at 102.45 mW | density and fill; the kit's extra DRC rules on the fast attack |
| 1.3.1 | `efcb29f` | run 055: clean clone, 212 minutes, base SIGNOFF PASS (31 passed), fast attack SIGNOFF PASS (32 passed), every own check passed | release 1.3's RTL, flow and layouts (same final DEFs and netlists), with the specification's idle clock stated; the kit's extra DRC rules clean on both layouts (runs 052 and 056) | density and fill |

Each release is named by its commit; the repository holds no release tags. Release 1.3's
base was signed off at `827e725`, whose base inputs `c342be9` leaves as they are. The rows of
releases 1.0 to 1.2 are as they were released; release 1.1 stays buildable from its
commit and was signed off against the limits of its commit, before the power goal (its
base rebuilt from that commit in run 043 has the same final DEF). The two sign-offs run
one after the other: one held up to 21.4 GB of the machine's 47 GB in run 025, so two side
by side would leave too little margin.

Release 1.3's layouts, from run 051 (the fast attack's signed off in run 053):

| Revision | File | SHA-256 |
|---|---|---|
| Base | `build/lde/final.gds` | `2bc7f3cdf074a84f6a6962b983f3666486d7c49c313b96a6e1e7908c17feff26` |
| Base | `build/lde/views/lde.v` (netlist) | `ef421c54593a8fa85c28894b7a3383b0db4e2fb15d6c9212695bf185f3f633d7` |
| Base | `build/lde/final.def` | `1fe45fc6d8f2a31375c9856b1a1ada22487572155d77f5a4a3c193a6078ede8e` |
| Fast attack | `build/eco/final.gds` | `793f16af663ef9ab3dde5612cf626efbf69762ad11d9d3ef99e7ea5304fafcf7` |
| Fast attack | `build/eco/views/lde.v` (netlist) | `e8e661eb4bd18ba121d8da987128f7d3cfcff3f306d23f76a7cc872c0740634c` |
| Fast attack | `build/eco/final.def` | `714791484ccae525b5876e0cd79ae1fa74389b2accbd84a0044f17689fc30e45` |

Run 055 (release 1.3.1) gave the same DEFs and netlists, and GDS files that differ in
their writing date: base `26f6e391b5bd994f115bba668f3f1496bb364e3dea9f4f2e3aaf6172aa74a1b7`, fast attack `bd2c4415eea4a7f35a87d6bf008a485d90970a1b9687382c6854c1ff6ae3c0a1`.

The hand-off views of both revisions are built by `make views` and `make eco-views`: GDS,
netlist, SDC of each mode, abstract LEF, and SPEF and Liberty for the slow, typical and
fast corners, each Liberty view written in a session with only its corner loaded. The
LEF, Liberty and SDC views of release 1.3 are committed in `views/base/` and
`views/fast_attack/`, and the sign-off's `rebuilt` check compares them with the views of
each build. The layout pictures in `doc/` were drawn from run 048's layouts, whose final
DEFs are release 1.3's. The integration notes in `doc/` give the power of each revision.

## Open items

- The GDS holds its writing date, so a rebuild gives another GDS checksum from the same
  DEF: the GDS files of runs 042 and 044 first differ at byte 18, in the header, and were
  not compared further.
- Density rules were not run on either revision and no metal fill is drawn; the chip's
  fill and density check are expected to cover the block (integration notes).
- The kit's extra DRC rules (`signoff/lde_extra_rules.toml`, `signoff/lde_eco_extra_rules.toml`)
  found nothing on base 1.3's layout (run 052, 3 hours 43 minutes beside other runs) or
  on its fast-attack layout (run 056, 3 hours 59 minutes beside run 055); on release
  1.2's they found nothing on both (runs 045 and 046), each taking about 90 minutes alone
  on the machine. They are not part of `make signoff`.
- The register enables for the map engine's idle passes, the SRAM read-data flops and
  pooling (run 040, commit `4b1599b`) were taken back out (commit `c845066`): they saved
  10 mW on the workload and about 11 mW in a 4K frame, with every assertion, the bench and
  coverage passing, but the mutant draw of that RTL caught 25 of 30 (the bar is 26).
  Release 1.3 holds the RTL's five mends alone. Run 040 lists the weaknesses that a new
  test must reach (settling windows of four to seven clocks, `clear` left out of the
  window, the read flags of the upper bank macros).
- Mutants that survive in both revisions: a bit of the vertical interpolator's slope
  product that cannot reach an output, and three lost resets of registers written before
  use (`u_map.u_filter.f10_block`, `u_input.in_pixel`, `u_lanes.back_waiting`).
- The RTL's assertions that the register file's hold and write enables and the load's
  ring term move only at their own clock's edges sample at both edges, so they see a
  change in the second half of a clock only; `reset_cross` asserts each reset there.
  `tests/crossing_tb.sv` checks the enables at every time step from a second top over
  every bench run, in CI (`tests/run_crossing.sh`), and not in the sign-off's bench, which
  may not reach inside the design. Its checks were seen to fire on release 1.2's RTL in
  `reset_cross` and `reset_min` (run 047).
- The frame-level safe-frame check that runs in every bench run judges a frame after one
  that gave fewer front clocks than the smallest geometry written since power-on; after a
  tiny geometry it judges nothing, and a stale map that is uniform over the frame passes
  it once the tables have changed (run 047). `idle_edge` finds the idle clock from a
  calibration round and allows one clock either side of the normal/safe boundary.
- The own equivalence check of the metal-only revision names each used spare flop after
  the register that it holds, from the patch report; without the names the checker ended
  undecided three times on base 1.2 (run 042). A wrong pairing would make the proof fail,
  not pass, and the sign-off's equiv and rtl checks prove the layout without the names.
- The ECO patch's proofs cover the nets it takes from the base and the ends it reaches;
  the 46 readback cells of `eco/readback.tcl` are proved only by the sign-off's equiv
  check and the own equivalence check.
- The reference model holds the pass latch at 14 clocks after the clock that carries a
  frame's last valid pixel, as measured on the RTL; the `overrun` case tests loads 13 and
  14 clocks after that clock, with stalls off, and a load in the middle of the ECO's
  filter pass is not exercised.
- The sign-off's `rtl` check leaves part of each revision's compare points to 20,000
  random cycles (1,533 of 48,494 for the base, run 051; 1,538 of 48,605 for the fast
  attack, run 053); the own equivalence check proves the whole netlist
  of each.
- The spare pools hold no XOR2, XNOR2 or MUX2, since the fast-attack change synthesized
  onto the spare types used none; a later change that needs them must build them from
  the NAND, NOR, AOI and OAI spares.
- The spare pools' use moves between builds of the base (the pass registers' pool took
  15, 17 and 20 AOI22 in three builds on base 1.2, and the filter's pool ran short of
  AOI21 on base 1.3's first build), since the patch maps each cell onto the nearest spare
  of its type; a later base build can need the pools sized again.
- The shift-mode setup of the fast attack is +3.322 ns against the base's +4.118 ns, on a
  path from `ring_in_data[6]` into the ring node's output register through the readback,
  whose spares are placed by distance, not by timing; the path was traced on release 1.1
  (+1.002 ns), not on release 1.3.
- The fallback placement ECO on base 1.3 breaks scan chain 16: its layout has no
  `u_regfile.u_status_sync.capture[26]`, the first stage of the acknowledge's
  synchronizer, which the patch does not remove, so the chain ends at
  `u_regfile.attack[0]` (`chain 16 after u_regfile.attack[0]: net u_regfile.attack[0]
  leads to nothing`, own scan shift check, run 050). The cause was not traced; the metal-only
  revision, which ships, keeps the flop and passes scan shift.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, floorplan, ECO plan, integration notes, design review |
| `rtl/` | SystemVerilog of the base revision, one module a file, frozen |
| `model/` | Bit-exact reference model, test-case generator and table checks |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, project tests, the power table and CI scripts |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, spare cells, scan, placement, clock tree, routing and views |
| `eco/` | The fast-attack revision: RTL, model and bench patches, netlist patch, the metal-only stage on the spares and the placement ECO stage (fallback) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of both revisions and the locked limits |
| `views/` | The committed LEF, Liberty and SDC views of each revision's release layout |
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
| `make eco-source eco-gds` | The ECO sources in `build/eco/src/`; the ECO RTL synthesized onto the whole library (`synth.v`, the netlist that the sign-off proves the layout equal to) and onto the spare types (`synth_spares.v`, the patch's source); and the fast-attack layout made in metal on the base's spares in `build/eco/` |
| `make eco-gds ECO_METAL=0 ECO_BUILD=build/eco_placed` | The fallback: the fast-attack change as new cells placed and routed on the base's final database (`signoff/lde_eco_placed.toml`) |
| `make spare-trial` | A change of two spares in metal on the base and the sign-off's frozen check of it |
| `make views`, `make eco-views` | GDS, netlist, SDC per mode, abstract LEF, and SPEF and Liberty per corner of each revision; the LEF, Liberty and SDC of the release are committed in `views/` |
| `make picture`, `make eco-picture` | `doc/layout_placed.png` and `doc/layout_routed.png`; `doc/eco_spares.png`, the spares used and left on the fast-attack layout (`doc/eco_placed.png` with `ECO_METAL=0`) |
| `python3 tests/power_table.py build/signoff/lde build/lde/final.def` | The power of a sign-off run by class, unit and clock branch, each unit's duty in the workload and in a 4K frame, and the 4K-frame estimate |
| `make model-check` | Reference tables against gamma 2.2 and the front and back product |
| `bash tests/run_crossing.sh` | Every bench run on a second top that checks the register file's and the load's enables against their clocks at every time step |
| `make bench`, `make eco-bench` | Lock, design and bench checks of the sign-off command, for each revision |
| `make check-insertion check-reserve check-spares check-floorplan` | Layout checks of the base: insertion delay by gate level, sinks on every clock leaf against the fanout limit, the spare pools and the named nets of their flops, floorplan and scan targets |
| `make scan-shift four-state power equivalence` | Netlist checks of the base: every scan chain, unknowns after reset, idle power, equivalence with the RTL |
| `make eco-checks` | The same checks on the ECO layout, with the tree against the base's; with `ECO_METAL=0` also `eco-check-fallback`, each new register in the place, leaf and scan link of a spare flop |
| `make signoff` | Both revisions from the checkout to GDS and views, the sign-off command with the release bars on each, and every own check (`make signoff-base`, `make signoff-eco` for one) |
| `make ci` | The test command: everything CI runs |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The kit's extra DRC
rules run on their own with `signoff run signoff/lde_extra_rules.toml --only drc` (base)
and `signoff run signoff/lde_eco_extra_rules.toml --only drc` (fast attack), outside CI
and `make signoff`; on release 1.1's layouts they took 2 hours 6 minutes (base, run 034)
and 2 hours 40 minutes (fast attack, run 035) beside other runs, up to 7.4 GB in one
process. Run beside a sign-off's DRC and LVS, they can run the machine out of memory
(run 035's first attempt).
