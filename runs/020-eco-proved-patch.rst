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
