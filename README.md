# Sanday-LDE layer decomposition engine

`lde` is the layer decomposition engine of a 4K dual-cell LCD TV timing controller. It
splits each 3840x2160 input frame into a color image for the front panel and a 1920x1080
monochrome image for the back panel, whose level is a blurred, temporally filtered map of
the local peaks of the previous frame. It is one flat block in IHP SG13G2 at 128 MHz,
with four pixel lanes, about 116,000 placed standard cells and 15 single-port SRAMs.

![Routed layout](doc/layout_routed.png)

## Status

The base revision is signed off: the whole sign-off run on the layout of commit `7a04097`
(RTL of commit `eff6a97`) ended with `SIGNOFF PASS lde` (run 013, `runs/013-signoff-pass.rst`).
The RTL is frozen at commit `eff6a97`. A later RTL change needs a reason from a report, a
review or a failing test. The fast-attack ECO revision is not started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns uncertainty | 7.8125 ns | setup slack +0.095 ns (func), hold +0.070 ns (worst, shift at the fast corner) | 013 |
| Ring clock, scan shift | 37.037 ns, 40 ns | met in both modes at the slow and fast corners | 013 |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | 20 clocks, front and back equal | 013 |
| Front pixels per 1,000 valid input clocks | at least 4,000 | 4,000 | 013 |
| Clock insertion delay | at most 3.0 ns, slow corner | 1.780 ns worst of 14,862 clock pins (own check) | 013 |
| Idle standard-cell power | at most 15% of full load | 1.44% with no input, 1.68% with display off (104.9 mW full load, typical corner) | 013 |
| Static IR drop | at most 3% per rail | 0.11% | 013 |
| Outline | 3:2, at most 7 mm2 | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 | 013 |
| Starting utilization | 62% | 62.4% (67.1% after placement, repair and the tree) | 007, 013 |
| Standard cells | about 110,000 | 101,213 synthesized, 116,222 placed | 013 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | 013 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (the kit's extra and density rules not run) | 013 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 86.7% and 95% | 013 |

Full-load power at sign-off is 117.2 mW on the sign-off workload. The SRAMs' share of power
rests on their behavioral models and Liberty tables and is an estimate.

## Open items

- The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as a release of over
  10,000 cells does), nor its density rules, and no metal fill is drawn.
- `make signoff` has not been run as one command from a clean checkout. Its parts were run one
  by one on the layout of run 013.
- Mutants that survive: a bit of the vertical interpolator's slope product that cannot reach
  an output, three lost resets of registers written before use, and a pass setting latched at
  the end of pooling that differs only if the height is loaded at an overrun frame, which the
  reference model does not model.
- The fast-attack ECO revision, its hand-off views and its power figures are not started.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Bit-exact reference model, test-case generator and table checks |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, project tests and CI scripts |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and views |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Run table, run records and the recorded sign-off figures |

## Building

The project needs the tools named in `tools/README.rst`, which also says which tool runs
each step, together with the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Verilator, Yosys and KLayout. Sign-off uses the installed `signoff` command,
which the project needs and does not contain. Build results go to `build/`, which may be a
link to a scratch folder.

| Command | Result |
|---|---|
| `make synth floorplan place cts route final gds` | Each stage's database and DEF in `build/lde/` |
| `make views` | GDS, netlist, SPEF, SDC, abstract LEF and Liberty views in `build/lde/views/` |
| `make picture` | `doc/layout_placed.png` and `doc/layout_routed.png` |
| `make model-check` | Reference tables against gamma 2.2 and the front and back product |
| `make bench` | Lock, design and bench checks of the sign-off command |
| `make scan-shift four-state power equivalence` | Netlist checks: every scan chain, unknowns after reset, idle power, equivalence with the RTL |
| `make signoff` | Every stage to GDS, the whole sign-off run and the project's own checks |
| `make ci` | The test command: everything CI runs |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
