Run 018: the ECO revision from a clean checkout, first whole sign-off
====================================================================

``make signoff-eco`` ran from a fresh clone of commit fa1966f with an empty ``build/``:
the base layout again (the same final DEF as run 013), then ``make eco-gds``, then the
sign-off command and the own checks. ``signoff run --release --record`` is refused
("CI and releases compare figures with the record; write it in a run of your own"), so
the sign-off ran as ``signoff run signoff/lde_eco.toml --record -j 4`` on its own.

ECO stage: 236 cells added (203 from the patch, 33 of the readback), 52 removed, largest
displacement 72 um, router 0 violations, 0 antenna violations.

Own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay, slow corner
     - 1.808 ns worst of 14,899 clock pins, at ``u_shadow.cfg[797]`` (``core_clk``); 1.345 ns (``ring_clk``)
   * - Floorplan and scan targets
     - 0 failed; 17 chains, 14,869 flops, 871 to 899 a chain
   * - Scan shift
     - PASS, 29,738 flop values
   * - Four-state run
     - 0 control samples unknown
   * - Power, typical corner
     - full load 104.860 mW, no input 1.45%, display off 1.69%
   * - Equivalence with the ECO RTL
     - INCONCLUSIVE after 1,175 s: "no relation between the registers was found; name the reset"

Sign-off:

::

  PASS  frozen       5 of 5 items passed, 1411 s
          note: clock_tree: frozen.except allows 37 changes
  FAIL  electrical   13 of 19 items passed, 1860 s
          fail fanout/func/slow_1p08V_125C: 36 pins over; worst load_slew16010/X 14 (at most 8),
          clkbuf_leaf_39_ring_clk/Y 13 (at most 8)
  PASS  slack        36 of 36 items passed, 1902 s
  PASS  clocks       16 of 16 items passed, 3082 s
  PASS  power        4 of 4 items passed, 3646 s
  PASS  lvs          12 of 12 items passed, 4549 s
  PASS  routing      6 of 6 items passed, 4673 s
  PASS  ir           2 of 2 items passed, 4868 s
  PASS  macros       15 of 15 items passed, 5006 s
  FAIL  equiv        5 of 6 items passed, 5076 s
          fail registers: 12 of 14870 registers' next states differ from the synthesised netlist:
          u_regfile.fast_threshold[0], u_regfile.fast_threshold[10], ... and 7 more

  FAIL  gatesim      23 of 24 items passed, 5616 s
          fail final/test=fast_attack: fails from seed1, seed2, seed3, ones: BENCH FAIL
          406429.284 ns [fast_attack frame 6] writes before frame 6: register 0025 reads 64,
          expected 2c

Lock, design, size, structure, bench, crossings, placement, coverage, antenna, grid,
parasitics, corners, exceptions, sdc and constrained passed as well. Of the 24 gatesim items
(12 runs on the synthesized and on the final netlist) only the final netlist's
``fast_attack`` run fails, at the readback of the threshold that the faulty write logic
stored. The run was still in drc, mutants and rtl when this
record was written, and their results are not known here.

The electrical check found 36 pins over Liberty's fanout limit of 8. Twelve new register
file flops had joined the clock leaves of ``cut_threshold``, whose buffers already drove
8 sinks (``clkbuf_leaf_39_ring_clk`` 13), and the copied cones added loads to base nets
that were full (``load_slew16010`` 14). The patch now counts loads: a new register joins
a leaf with room, taken base nets are chosen among equal ones with room, and a new net
over the limit gets buffers, never on a clock pin (commit a539929 and its successor).
Run 019 checks that layout.

The sign-off's equivalence proof settles what the project's own checker left open: the
write logic that the patch gave the twelve ``fast_threshold`` registers is wrong. ABC's
counterexample (``equiv/abc.cases``) sets one input bit from an all-zero state, a state
that the patch's 2,048 random patterns, in which every register is 1 in about half of
them, never come near. A cut point of the write enable was taken from a base net that
agrees with the ECO net everywhere but in such sparse states. The next patch must add
sparse patterns (most sources 0, a few 1) to the words, so that such nets part, and be
proved by ``equiv`` before its layout is signed off.

Before this run, the equivalence checker was tried on the ECO layout in four ways. With
the ECO synthesis's hints it reported a difference at ``ring_out_data``; its trace starts
from power-up states in which the two designs' ring-domain registers differ
(``u_regfile.clear`` is 0 in one and 1 in the other after the first edge). With no hints
it ended INCONCLUSIVE. With hints from the base's synthesis it once reported the same
difference and, in this run, ended INCONCLUSIVE. With the resets named it ran 32 minutes
and was stopped. The comparison of both netlists'
next-state functions on 2,048 patterns, with the access address biased to the new
register, shows no register differing. The sign-off's own ``equiv`` and ``rtl`` checks
are in the lines above.
