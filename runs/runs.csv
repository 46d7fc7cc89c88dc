run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,3e018f0,synth,-1.114,-306.924,,,,3542404,109388,RTL from the working tree ahead of its commit; 14504 flops; the synthesis tool's own estimate
002,3e018f0,place,-1.214,-8.062,-0.401,,,,,same RTL; read-data flops left to the placer; die 2954.07 x 1969.38
003,94afda9,place,-0.592,-19.898,-0.380,,,,,read-data flops fixed at their pins and setup repair after placement; floorplan repair still on and placement timing-driven
004,94afda9,place,-0.259,-6.906,-0.360,,,,,synthesis buffers removed at the floorplan; placement still timing-driven
005,94afda9,place,0.189,0.000,-0.369,,,,,placement without timing drive; flow as committed in 94afda9
006,fac73aa,synth,-1.590,-481.049,,,,3527988,107723,first synthesis of the committed RTL (a80bcd3); 100811 cells without its 6912 buffers; 14423 flops; 15 inferred clock gates; the synthesis tool's own estimate
007,5e9532c,place,0.188,0.000,-0.210,,,3822580,118529,die 2948.40 x 1965.60 sized from run 006; starting utilization 62.4%; 67.2% after placement
008,544ccef,place,0.404,0.000,-0.276,,,3819096,118320,each read-data flop in the row nearest its pin; 67.1% after placement; early sign-off PARTIAL
009,d3f7a93,cts,-2.116,-3.010,0.100,,,,,CTS_BUF_DISTANCE 150 (raised to 151.2): insertion 4.70 to 4.82 ns over 42 to 58 cells; rx_valid to the root gate enable fails; the flow's estimate after repair
010,d3f7a93,grt,,,,68437,,,,tree at 800 um (1.95 to 2.06 ns); grid vias along the Metal5 straps close every vertical track; global routing stopped
011,0603c17,route,-0.038,-0.038,0.010,7,0,3818754,,straps between rails; first routed GDS; sign-off slack and clocks only; 9 scan inputs without a port buffer
012,7b64e1d,route,0.110,0.000,0.050,20,0,3818754,116014,first whole sign-off: FAIL on mutants (bench on the RTL as Yosys reads it) and port buffers of rx_frame_start and 4 scan outputs; DRC and LVS pass; insertion 1.698 ns
013,7a04097,route,0.095,0.000,0.070,9,0,3819511,116222,whole sign-off PASS (extra DRC rules and density not run); every switching port buffered; insertion 1.780 ns
014,9911172,signoff,0.095,0.000,0.070,9,0,3819511,116222,first make signoff from a clean checkout; the same final DEF as run 013; FAIL on one exception without its reason (mended in f074dab)
015,7a04097,drc,,,,,,,,the kit's extra DRC rules on the base GDS: deck LU.a 0 markers; the other five decks stopped unfinished
016,0d7610a,eco,,,,,0,,,ECO patch tries a to d: 193 / 475 / 403 / 236 cells added; equivalence of d under investigation
017,645042a,signoff,0.095,0.000,0.070,9,0,3819511,116222,make signoff-base from a clean checkout with --release: SIGNOFF PASS; every own check passes
018,fa1966f,signoff,,,,,,,,"ECO revision from a clean checkout (236 cells): whole sign-off with --record FAIL on electrical (fanout 36 pins), equiv (12 fast_threshold registers) and gatesim (fast_attack readback on the final netlist); slack and frozen pass"
019,fa0bc18,eco,,,,,,,,ECO patch within the fanout limit (279 cells): frozen PASS; electrical FAIL (17 pins one load over); own checks pass
020,91be718,eco,0.095,0.000,0.070,,,,,"ECO from the proved patch (278 cells added, 0 moved, 52 removed): sign-off with --record: 27 passed and lvs PASS; electrical open (3 ring-clock leaves at 9 sinks); own checks pass; equivalence proved"
021,7a04097,drc,,,,,0,,,the kit's extra DRC rules on the base layout (GDS of run 013): all six decks 0 markers; PASS drc in 14942 s
022,8a71af6,route,0.116,0.000,0.058,,,,,"seven sinks a clock leaf; base layout of ce1911e: slack, electrical and clocks pass (--only); ECO layout of 8a71af6: frozen, electrical, slack and clocks pass (setup +0.087 ns); run 017 fails the new reserve check"
023,8a71af6,signoff,0.086,0.000,0.054,,0,1883013,117106,make signoff from a clean checkout: base SIGNOFF PASS with the release bars (lock compared afterwards: PASS); ECO 30 passed and record failed (285 cells against 278 recorded from run 020); every own check of both passes
024,765793b,signoff,0.087,0.000,0.054,,0,1886987,117339,ECO release sign-off repeated on run 023 layouts with the renewed record: SIGNOFF PASS lde-eco (31 passed)
025,72d23ed,signoff,0.086,0.000,0.054,,0,1883013,117106,"release 1.0: make signoff from a clean clone with the lock beside it, 214 min, exit 0: base SIGNOFF PASS (30 passed), ECO SIGNOFF PASS (31 passed; setup +0.087 ns, 285 cells added, 0 moved), every own check of both passes; the same final DEFs as run 023"
026,6259abb,drc,,,,,0,,,"the kit's extra DRC rules on the ECO release layout (run 023's GDS, equal to run 025's but for header dates): all six decks 0 markers; PASS drc in 19046 s beside run 025; the base release layout not run"
027,ed2f642,synth,,,,,,,266,"the fast-attack RTL synthesized onto the spare types and patched onto release 1.0's base (trial, synthesis script copy ahead of c755e2d): 37 registers, 180 gates, 49 fanout buffers, no XOR2/XNOR2/MUX2; readback in spare types 46 cells; sizes the first pools (508 spares)"
028,199e5df,eco,0.05,,,,0,,,"first base with spares (995c5d1, 508 spares) and first metal-only revision: 37 spare flops and 234 spare gates used, 0 cells added/removed/moved/resized, 524 nets routed again with 0 violations; frozen base_layers PASS (nets_rerouted 698); own checks pass; power 105.487 mW, idle 1.51%/1.74%; the later 1.5x margin test fails 8 types"
029,199e5df,eco,,,,,0,,,"spare trial, frozen only: base_layers PASS with a renamed spare, but the rename counts as 1 cell added and 1 removed; spares keep their names"
030,995c5d1,signoff,,,-0.021,,,,,"sign-off of run 028's base, stopped at 21:00 after a make target rebuilt build/lde under it: hold -0.021 ns at the fast corner into an SRAM data input (func and shift); equiv, structure, electrical pass; no record"
031,245c49e,signoff,0.191,0.000,0.044,,0,1890830,117674,"base 1.1 (575 spares) and its metal-only fast-attack revision built from 3bb8cb4 in an empty build folder; records renewed by signoff run --record --only on the layout and timing checks of each (goals failed without the bench); ECO 0 cells added/moved/removed/resized, 667 nets rerouted, frozen base_layers and clock_tree 0 changes"
032,3bb8cb4,eco,0.191,,0.043,,0,,,"fallback placement ECO on base 1.1: 286 cells added, 53 base gates and 449 unused spares and ties removed, 704 nets rerouted, 0 DRC; frozen (37 excepted sinks), slack and electrical PASS; not shipped"
033,245c49e,signoff,0.191,0.000,0.042,,0,1890830,117674,"release 1.1: make signoff from a clean clone, 112 min, exit 0: base SIGNOFF PASS (30 passed), metal-only fast attack SIGNOFF PASS (31 passed; 0 cells added, moved, removed or resized; base_layers, clock_tree, pins, pin_order, outline unchanged); every own check of both passes; the same final DEFs as run 031"
034,f770f6c,drc,,,,,0,,,"the kit's extra DRC rules on base 1.1's release layout (run 031's GDS, equal to run 033's but for header dates): main deck and all six extra decks 0 markers; PASS drc in 7534 s"
035,f770f6c,drc,,,,,0,,,"the kit's extra DRC rules on the metal-only fast-attack release 1.1 layout (run 031's GDS, equal to run 033's but for header dates): main deck and all six extra decks 0 markers; PASS drc in 9585 s; a first attempt lost its extra0 deck to the out-of-memory killer at 23:20 and was stopped"
036,b708bce,check,,,,,,,,"the spare-pool check on release 1.0's base, rebuilt from 72d23ed (final DEF f39b61b2, release 1.0's): FAIL, 5 failed (no spare cells, each of the four pools empty)"
037,be51503,signoff-partial,0.088,0,0.035,,,,94772,"inferred clock gates behind the reset synchronizers: synthesis times the resets and scan_en as inputs (constraints/lde_synth.sdc) and puts at most 8 registers behind a gate; 428 gates for 3,221 bits; power 103.98 mW (base 1.1 120.05); power, slack, clocks, electrical, gatesim, size, structure, crossings, equiv PASS; equivalence EQUIVALENT; spares still on reference registers' nets, so not a base candidate"
038,be51503,trial,0.088,0,,,,,,"sizing down on run 037's routed database at the slow corner with extracted wires, tapped cones kept out: the power recovery resized 0 cells at margins 0.3 and 0.05 ns; 474 logic cells and 2,499 buffers above the smallest drive hold 1.3 mW; not taken"
039,129aaa1,signoff-partial,0.081,0,0.051,,,,113703,"clock tree sized (eight sinks a leaf, 150 ps, upsizing only where a sink still exceeds it) on run 037's RTL and flow in a scratch worktree at four threads: power 102.50 mW (clock 20.86); 2 leaves upsized; 1886 core leaves; power, slack, clocks, electrical PASS; insertion 2.066 ns; the trace of 1.1's growth from 72d23ed and 245c49e rebuilt to the tree"
040,4b1599b,signoff-partial,0.098,0,0.038,,,,114438,"register enables for the map engine's passes, the SRAM read flops and pooling: power 92.52 mW; bench and coverage PASS, assertions fire on five planted faults; mutants FAIL, 25 of 30 (83.3%); not taken (c845066)"
041,fb3c48c,signoff-partial,0.108,0,0.056,,,,112955,"first base 1.2 candidate (spares on named clock nets): 103.37 mW; power, slack, clocks, electrical, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, ir, corners, parasitics, sdc, constrained, exceptions PASS; spare check fails on a spare under an inferred gate; metal-only 103.39 mW, frozen PASS, spare check FAIL on two types (L9); fallback PASS with its check, which fails on a register moved to a full leaf"
042,4341cbd,signoff-record,0.083,0,0.091,,0,1864800,113659,"base 1.2 whole sign-off with --record: SIGNOFF PASS, 30 passed, 103.46 mW; mutants 26 of 30 and 20 of 20; three failed builds before it (pool sizes, a spare beside a port register, a hold cell 900 um from an SRAM pin)"
043,245c49e,signoff-partial,,,,,,,117689,"release 1.1's base rebuilt from its commit (final DEF d6bc77be, the release's) and --only power: 120.05 mW; power table by class, unit, branch and duty; 4K estimate 125.77 mW"
042,d8d8157,signoff-record,0.083,0,0.091,,0,1864800,113659,"fast attack on base 1.2 in metal, whole sign-off with --record: SIGNOFF PASS, 31 passed, 103.48 mW; 0 cells added, moved, removed, resized; 566 nets rerouted (frozen check); 37 spare flops and 163 spare gates used; own checks PASS, equivalence with the spares' register names"
044,4169c91,release,0.083,0,0.091,,0,1864800,113659,"release 1.2: clean make signoff of both revisions from a fresh clone, 85 minutes, exit 0: base SIGNOFF PASS (31 passed), fast attack SIGNOFF PASS (32 passed), every own check passed; final DEFs e3b0e1df (base) and 57372143 (fast attack), run 042's; CI on the same commit 25 passed in 8 minutes"
045,4169c91,drc,,,,,0,,,"the kit's extra DRC rules on base 1.2's release layout (run 044's clone), alone on the machine: main deck and all six extra decks 0 markers; PASS drc in 5353 s"
046,4169c91,drc,,,,,0,,,"the kit's extra DRC rules on the fast attack's release 1.2 layout (run 044's clone), alone on the machine: main deck and all six extra decks 0 markers; PASS drc"
047,d0b0821,signoff,0.169,0,0.055,,0,1866600,,"mended RTL (five faults), first base build and whole signoff run: SIGNOFF FAIL only in rebuilt (views) and record; power 102.99 mW; 95326 synthesized cells; the metal-only fast attack on it first looped in the netlist patch (mended in 3b55fe6), then failed the spare check on the filter pool's AOI21 (pool resized in 815ccdc)"
048,815ccdc,record,0.095,0,0.060,,0,1856500,,"base 1.3 (mended RTL, filter pool at 6 AOI21) and its metal-only fast attack: every own check passed on both; mutants 26 of 30 and 20 of 20, coverage 100% and 99.7% on the merged bench; runs/signoff.csv renewed by --record runs of the figure checks: base 102.44 mW, fast attack 102.45 mW, 0 cells added, moved, removed or resized, 400 nets routed again; views and pictures committed in fb5b168"
050,fb5b168,eco-placed,0.096,0,0.060,,,1854800,,"the fallback placement ECO on base 1.3: frozen, slack, electrical and leaf checks pass, 208 cells added or moved and 420 removed; scan shift FAILS, chain 16 broken after u_regfile.attack[0] (u_regfile.u_status_sync.capture[26] missing from the layout); not traced, not shipped"
049,3cf5f8e,signoff,0.095,0,0.060,,0,1856500,,"release run of commit 3cf5f8e (clean clone, 198 minutes): base SIGNOFF PASS (31 passed) and every own check passed; fast attack SIGNOFF FAIL on equiv alone (one lane product bit undecided against the spare-type synthesis), every own check passed; equiv passed against the whole-library synthesis of efce894 (115 s)"
052,3cf5f8e,drc,,,,,0,,,"the kit's extra DRC rules on base 1.3's layout (run 049's clone, final DEF as release 1.3's), beside runs 049 and 051: main deck and all six extra decks 0 markers; PASS drc in 13402 s"
051,827e725,signoff,0.095,0,0.060,,0,1856500,,"release run of commit 827e725 (clean clone): base SIGNOFF PASS (31 passed), same DEF and figures as run 049, every own check passed; the fast attack's sign-off found no build/eco/synth.v (size, equiv) and was stopped; make signoff-eco mended in c342be9"
053,c342be9,signoff,0.095,0,0.060,,0,1856500,,"make signoff-eco of c342be9 in run 051's clone (84 minutes): fast attack SIGNOFF PASS (32 passed) on run 051's layout, equiv against the whole-library netlist, every own check passed; with run 051's base, release 1.3"
054,bd22fe9,bench,,,,,,,,"signoff run --only lock,design,bench after a bench task and two comments were renamed (warm-up frames): PASS bench 16 of 16 items in 130 s, 4000 front pixels per 1000 valid clocks, latency 20"
055,efcb29f,signoff,0.095,0,0.060,,0,1856500,,"clean make signoff of efcb29f (212 minutes, beside run 056): base SIGNOFF PASS (31 passed), fast attack SIGNOFF PASS (32 passed), every own check passed; same DEFs and netlists as runs 051 and 053; release 1.3.1"
056,c342be9,drc,,,,,0,,,"the kit's extra DRC rules on release 1.3's fast-attack layout (run 051's clone), beside run 055: 862 rules, 0 markers; PASS drc in 14341 s"
