Run 040: register enables in the RTL, not taken
===============================================

Run 037's power table leaves 15.2 mW of clock power in the map engine while its passes are
idle, which they are for all but the vertical blank of a 4K frame: the filter, blur and
interpolator pipelines load every clock, as do the SRAM read-data flops of the map banks
(512 bits) and the blurred map (192 bits) and pooling's stages 5 and 6. Commit ``4b1599b``
folded that activity into register enables, so that the inferred gates stop those clocks
with no new gate level:

- the map engine's ``passes_awake`` (a pass running, a clear, or the eight clocks after
  either) enables the pipelines of the filter, both blurs and the interpolator and the
  scene-cut arithmetic;
- a read flag per SRAM, set in the clock after a read, enables its read-data flops;
- pooling's stages 5 and 6 load only behind a valid stage 4 or stage 5.

Each enable has an assertion in the RTL that it is on whenever a register behind it would
change (``!enable |-> q === next``).

Built with the rest of release 1.2's flow (commit ``fb3c48c`` plus the tree of run 039 and
this RTL, eight threads, ``build/c1_rtl_enables``) and judged with ``--only
power,slack,clocks,electrical`` and ``--only lock,design,bench,coverage,mutants``:

.. list-table:: Run 039's sized tree against the same with register enables
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 040
   * - Inferred gates
     - 428
     - 669
   * - Power at sign-off (clock, registers, logic, SRAMs)
     - 102.50 mW (20.86, 63.52, 17.37, 0.75)
     - 92.52 mW (19.38, 54.62, 17.76, 0.75)
   * - Map engine's clock power while its passes are idle, workload
     - not measured
     - 4.47 mW
   * - Power in a 4K frame (estimate of the power table)
     - not measured
     - 98.48 mW
   * - Worst insertion, mean below the inferred gates
     - 2.066, 1.917 ns
     - 2.005, 1.776 ns
   * - Setup, hold slack (worst)
     - +0.081, +0.051 ns
     - +0.098, +0.038 ns
   * - Bench, coverage (run 039 has release 1.1's RTL, so run 033's figures)
     - pass, 100% and 99.7%
     - pass (16 of 16), pass
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30 (83.3%), 18 of 20: FAIL

The power and timing figures passed, and the locked bench passed on the RTL with no
assertion failure. Planted faults showed that the assertions fire: a settling window of two
clocks (filter stage 9, eleven runs), the map loader's flag in the read's own clock, blur
read flags that miss the vertical blur's reads, stage 6 loaded on stage 4's valid, and
stage 5 loaded only on a merge. The fast-attack patch, rebased on this RTL, passed its 12
bench runs. Its assertion of the filter's stage 9 had to check ``f9_fast`` as well.

The mutant draw follows the RTL's text, and for this RTL it holds five survivors among the
30 mutants drawn over all modules, where 26 must be caught. Three are in the new code:
``f8_rising`` stuck at 0 behind the filter's enable, a lost reset of the map loader's read
data (which the read flag reloads after reset), and in the control draw the vertical
blur's enable stuck at 1 and the settling window always open, which only cost power. The
others, a bit of the interpolator's slope and the lost resets of ``u_input.in_pixel`` and
``u_lanes.back_waiting``, survive in release 1.1 too. Each survivor needs a better test,
and the bench is locked for this release. A further bench counts toward the mutants only
outside a release, so the change would fail release 1.2's sign-off.

Commit ``c845066`` takes the RTL back to release 1.1's. Release 1.2 meets its power goal
without it (run 041). The enables stand in the history for a release with an open bench,
with these weaknesses that the bench does not show and that a new test must reach:

- settling windows of four to seven clocks pass every run, where eight is exactly the
  depth of the filter's chain from ``field_used`` to stage 10 (a directed test of the
  filter fires at seven);
- ``clear`` left out of ``passes_awake`` passes every run;
- read flags of bank macros 1 to 3 and blur macro 1 are never exercised, since the bench's
  maps stay below 256 words;
- the read flags are exact only while the SRAM wrapper never reads during a write and
  BIST stays off.
