# Sanday-LDE layer decomposition engine

`lde` is the layer decomposition engine of a 4K dual-cell LCD TV timing controller. It
splits each 3840x2160 input frame into a color image for the front panel and a 1920x1080
monochrome image for the back panel, whose level is a smoothed, temporally filtered map of
the local peaks of the previous frame. It is one flat block in IHP SG13G2 at 128 MHz, with
four pixel lanes, about 108,000 standard cells and 15 single-port SRAMs.

![Placed layout](doc/layout_placed.png)

## Status

The RTL, the reference model and the testbench are complete at full size, and the block
is placed on its designed floorplan. The clock tree, routing, the GDS and the whole
sign-off run are not done yet, so nothing here is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), placed | 7.8125 ns, WNS no worse than -0.39 ns at placement | WNS +0.404 ns, TNS 0 | 008 |
| Standard cells | about 110,000 | 107,723 at synthesis (100,811 without buffers), 118,320 placed | 006, 008 |
| Die | 3:2, at most 7 mm2 | 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500 | 007 |
| Starting utilization | 62% | 62.4% | 007 |
| Latency, pixel in to front and back out | fixed, at most 20 clocks | pending the bench | |
| Front pixels per 1,000 valid input clocks | 4,000 | pending the bench | |
| Clock insertion delay | at most 3.0 ns | not built yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |

The figures come from the runs recorded in `runs/runs.csv`, on the commit that each row
names.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, floorplan, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Bit-exact reference model, test-case generator and table checks |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, project tests and CI scripts |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Floorplan, power grid, scan, placement and later stages |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Run table and records |

## Building

The tools are named in `tools/` (`tools/README.rst` gives versions and which tool runs
each step), together with the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts
under `$FLOW_HOME`, Verilator and KLayout. Sign-off uses the installed `signoff` command,
which the project needs and does not contain. Build results go to `build/`, which should
be a link to a scratch folder.

| Command | Result |
|---|---|
| `make synth floorplan place` | Netlist, floorplan and placement in `build/lde/` |
| `make picture` | `doc/layout_placed.png` |
| `make model-check` | Reference tables against gamma 2.2 and the front and back product |
| `make bench` | Lock, design and bench checks of the sign-off command |
| `make ci` | The test command: everything CI runs |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
