Run 020: the ECO patch proved, its registers placed beside their clock leaves
============================================================================

Runs 018 and 019 showed the patch method's fault: it took a base net for the threshold
register's write enable because their simulation words agreed on all 2,048 patterns,
while the two differ in a sparse state. This run is the series of ECO layouts that fixed
it, each on the base layout of run 017 (the same final DEF), each made by ``make eco-gds``
in this working tree, and each checked with ``signoff run signoff/lde_eco.toml --only``
before the next step.

Patch of commit eb5caf5 (SAT proofs, fanout pass)
-------------------------------------------------

``eco/netlist_patch.py`` takes a base net only when a SAT solver (``eco/cone_proof.py``)
proves it equal to the ECO net, and proves every register, memory input and port that its
edits reach. On the base layout: 121 matches proved, 1 refuted (the candidate for the
write enable), 2,285 ends proved, 8 left to the readback script. The fanout pass counts
the readback's loads and moved 41 base loads (scan inputs first) onto the buffers of
full nets.

``--only equiv,gatesim,electrical,frozen,slack``: equiv PASS, gatesim PASS (both failed in
run 018), frozen PASS, slack PASS (36 of 36), electrical open with 3 pins, all ring-clock
leaves (``clkbuf_leaf_39/40/41_ring_clk``, 9 sinks each). The own equivalence check
proved the layout equal to the ECO RTL (EQUIVALENT, 549 s), where run 018 ended
INCONCLUSIVE. The own scan shift check then failed on chain 16 from
``u_regfile.fast_threshold[6]`` on: a constant 1 of the ECO netlist had been proved equal
to an inverted ``scan_en`` with ``scan_en`` held at 0, and new registers took it as their
reset, so shifting held them in reset.

Patch of commit 9b512d6 (matches proved in every mode)
------------------------------------------------------

Matches are now proved with ``scan_en`` free, and only the registers' next states with it
held at 0 (121 proved, 4 refuted, 2,234 ends proved). Scan shift passed through all 17
chains. A whole sign-off with ``--record`` (all checks but drc and lvs) was started and
stopped at 47 minutes, once ``clocks`` had failed::

  FAIL  clocks       14 of 16 items passed, 2765 s
          fail slew/func/typ_1p20V_25C: 334.13 ps (at most 150), u_map.pass_fast_threshold[8]$_DFFE_PP1P_/CLK;
          24 of 14869 pins over

The legalizer had pushed ``u_map.pass_fast_threshold[7]`` and ``[8]`` 494 and 421 um
away from their anchors, whose clock leaves they join: smaller new cells started on top
of them, and the rows beside their anchors hold only gaps of one or two filler cells (the
nearest stretch that holds a scan flop lies 34 to 41 um away).

Patch and layout of commit 91be718 (registers placed by the patch)
------------------------------------------------------------------

The patch finds, from the base DEF's fillers, the nearest free stretch that holds each
new register, and the layout sets it there in the row's orientation and holds it through
legalization; fillers go within 50 um of each new cell. No new register starts over 50 um
from its anchor. The name check against these places is now made on unescaped names, so
the mean-place rounds no longer move the new registers whose names hold a bit index (in
runs 018 and 019 they had).

ECO stage: 278 cells placed (245 from the patch, 33 of the readback), 52 removed, 610
nets rerouted, router 0 violations after 4 passes, 0 antenna violations. The legalizer
moved 4 logic cells more than 12 rows, the farthest ``eco_28`` by 166 um. The same inputs
gave the same final DEF twice (``cmp``).

``--only clocks,slack,electrical,frozen`` on this layout::

  PASS  frozen       5 of 5 items passed, 340 s
  OPEN  electrical   13 of 19 items passed, 564 s
  PASS  slack        36 of 36 items passed, 566 s
  PASS  clocks       16 of 16 items passed, 1143 s
  figures: period_ns=7.8125 setup_slack_ns=0.094686 hold_slack_ns=0.06975

Slack before and after: the base layout has setup +0.095 ns and hold +0.070 ns (run 017);
the ECO layout has the same.

Sign-off with ``--record`` on this layout, every check but drc and lvs
(``signoff run signoff/lde_eco.toml --record -j 3 --only ...``, 64 minutes beside the
extra DRC rules of run 021), then lvs on its own (``--only lvs``, 28 minutes)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  placement    3 of 3 items passed, 304 s
  PASS  crossings    8 of 8 items passed, 313 s
  PASS  frozen       5 of 5 items passed, 442 s
  PASS  antenna      1 of 1 items passed, 966 s
  PASS  power        4 of 4 items passed, 1286 s
  PASS  coverage     4 of 4 items passed, 1365 s
  PASS  grid         7 of 7 items passed, 1371 s
  PASS  parasitics   3 of 3 items passed, 1555 s
  OPEN  electrical   13 of 19 items passed, 1555 s
  PASS  slack        36 of 36 items passed, 1566 s
  PASS  corners      12 of 12 items passed, 1567 s
  PASS  ir           2 of 2 items passed, 1780 s
  PASS  rtl          7 of 7 items passed, 1886 s
  PASS  clocks       16 of 16 items passed, 2369 s
  PASS  exceptions   3 of 3 items passed, 2369 s
  PASS  sdc          23 of 23 items passed, 2370 s
  PASS  constrained  19 of 19 items passed, 2370 s
  PASS  bench        16 of 16 items passed, 2773 s
  PASS  macros       15 of 15 items passed, 2774 s
  PASS  routing      6 of 6 items passed, 3144 s
  PASS  gatesim      24 of 24 items passed, 3403 s
  PASS  mutants      2 of 2 items passed, 3848 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=117.31 period_ns=7.8125 setup_slack_ns=0.094686 hold_slack_ns=0.06975
    timed_endpoints=67766 ... eco_cells_added_or_moved=278 eco_cells_removed=52 eco_cells_resized=0
  SIGNOFF PARTIAL lde-eco (not signed off): 27 passed; open: electrical; not applicable: rebuilt,
    levels, faults, record; not run: drc, lvs

  PASS  lvs          12 of 12 items passed, 1676 s

The electrical check's only misses are the three ring-clock leaves (fanout 9 of 8, in
both modes at every corner). IR drop 0.11% (VDD) and 0.09% (VSS); coverage 100% of lines
and 99.7% of branches; mutants 86.7% (26 of 30) and 95% of control (19 of 20), with the
base's survivors. The 19 figures went to ``runs/signoff.csv`` as the ECO revision's
record. The DRC check follows at the end of this record.

Own checks on this layout, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay, slow corner
     - 1.785 ns worst, at ``u_shadow.cfg[791]`` (``core_clk``); 1.343 ns (``ring_clk``)
   * - Floorplan and scan targets
     - 0 failed
   * - Scan shift
     - PASS through 17 chains
   * - Four-state run
     - 0 control samples unknown
   * - Power, typical corner
     - full load 104.860 mW, no input 1.45%, display off 1.69%
   * - Equivalence with the ECO RTL (``make eco-equivalence``)
     - EQUIVALENT, 402 s

The open fanout
---------------

The ring clock's frozen tree has 112 leaves, 105 of them with 8 sinks, 5 with 7 and 2 with
6: 9 free sinks under Liberty's fanout limit of 8. The ECO adds 12 ring-domain registers
(the threshold register), which the requirements put on existing clock leaves of the
frozen tree. Three of them therefore join full leaves, which then drive 9 sinks. Either
the limit or the frozen tree gives way; ``signoff/pending`` lists it as open.

DRC
---

``signoff run signoff/lde_eco.toml --only drc -j 4`` on the same layout (44 minutes, after
the record run had ended)::

  PASS  drc          3 of 3 items passed, 2636 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked

With it, every check of the ECO configuration has run on this layout: 29 pass, and
``electrical`` is open with the reason above. No ``--release`` run was made, since the
open fanout fails it.
