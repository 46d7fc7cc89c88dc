Run 025: release 1.0, one clean make signoff of both revisions
==============================================================

``make signoff`` ran once from a fresh clone of commit 72d23ed with an empty ``build/`` and
the lock file beside the clone: synthesis and every layout stage of the base, ``signoff run
signoff/lde.toml --release -j 4``, the own checks on the base layout, the ECO stage on the
base's routed database, ``signoff run signoff/lde_eco.toml --release -j 4`` and the own
checks on the ECO layout. It started at 10:55 and ended at 14:29 (``real 214m03s``), with exit
status 0.

Both sign-offs ran one after the other, as the ``signoff`` target runs them. Beside them
ran the kit's extra DRC rules on the ECO layout (run 026). The machine's used memory peaked
at 40.7 GB of its 47 GB during the base's sign-off with the extra rules running beside it
(sampled every minute); the ECO's sign-off held up to 21.4 GB and the extra rules up to
20.7 GB (resident memory of each ``signoff run`` and its tools, sampled every 30 seconds).
Two sign-offs side by side would thus need some 43 GB, if the base's needs what the ECO's
does, too little margin for a release
run on this machine, which has ended runs for memory before (runs 015 and 017).

The base layout's final DEF equals run 023's (SHA-256 ``f39b61b2...``), and so does the ECO
layout's (``18fa1a34...``). The GDS files equal run 023's record for record, except for the
creation dates in their library and structure headers.

Base revision
-------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    6 of 6 items passed, 80 s
  PASS  crossings    8 of 8 items passed, 342 s
  PASS  grid         7 of 7 items passed, 556 s
  PASS  equiv        6 of 6 items passed, 710 s
  PASS  placement    3 of 3 items passed, 796 s
  PASS  antenna      1 of 1 items passed, 949 s
  PASS  parasitics   3 of 3 items passed, 1286 s
  PASS  electrical   19 of 19 items passed, 1292 s
  PASS  slack        36 of 36 items passed, 1337 s
  PASS  corners      12 of 12 items passed, 1343 s
  PASS  bench        16 of 16 items passed, 1418 s
  PASS  coverage     4 of 4 items passed, 1477 s
  PASS  exceptions   3 of 3 items passed, 1655 s
  PASS  clocks       16 of 16 items passed, 1656 s
  PASS  sdc          23 of 23 items passed, 1656 s
  PASS  constrained  19 of 19 items passed, 1658 s
  PASS  power        4 of 4 items passed, 1812 s
  PASS  ir           2 of 2 items passed, 2892 s
  PASS  lvs          12 of 12 items passed, 3194 s
  PASS  drc          3 of 3 items passed, 3636 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 3978 s
  PASS  macros       15 of 15 items passed, 3978 s
  PASS  gatesim      24 of 24 items passed, 4329 s
  PASS  rtl          7 of 7 items passed, 4510 s
  PASS  mutants      2 of 2 items passed, 4648 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the report equals run 023's: setup +0.086 ns and hold +0.054 ns, clock-pin
slew 116.9 ps at the typical corner, clock skew 0.279 ns, port register skew 0.123 ns, IR
drop 0.11%, power 118.96 mW on the sign-off's workload, 117,106 placed cells (101,213
synthesized), cell area 1,883,013 um2, utilization 67.3%, lines and branches 100% and 99.7%,
mutants 86.7% and control mutants 100%. The ``rtl`` check notes that 1,522 of its 48,449
compare points rest on 20,000 random cycles rather than a proof; the own equivalence check
below proves the whole netlist. Four mutants survive, each with its reason in the design
review: a bit of the vertical interpolator's slope product, and the lost resets of
``u_map.u_filter.f10_block``, ``u_input.in_pixel`` and ``u_lanes.back_waiting``.

.. list-table:: Slack at each corner (ns), sign-off extraction
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.086
     - +0.235
   * - func, typical
     - +1.948
     - +0.140
   * - func, fast
     - +2.762
     - +0.054
   * - shift, slow
     - +2.976
     - +0.235
   * - shift, typical
     - +4.918
     - +0.135
   * - shift, fast
     - +6.003
     - +0.054

Own checks of the base layout, all passed:

- insertion delay 1.871 ns (``core_clk``, at ``u_shadow.cfg[160]``) and 1.251 ns
  (``ring_clk``), 0 of 14,862 clock pins over 3.0 ns, in both modes;
- clock reserve: ``core_clk`` 2,064 leaves, 13,960 sinks, 2,552 free sinks (shadow 330 on
  140 leaves, filter 138 on 124), ``ring_clk`` 127 leaves, 887 sinks, 129 free (register
  file 127 on 125 leaves); fewest free on a leaf 1, no leaf over the limit;
- floorplan and scan targets, 0 failed; scan shift through 17 chains (14,832 flops, 29,664
  flop values checked);
- the four-state run: 192 front and 192 back output clocks, 511 vector words and 8 ring
  packets, 0 control samples unknown, 0 output clocks with unknown pixel data;
- power at the typical corner: full load 106.977 mW, no input 1.579 mW (1.48%), display
  off 1.829 mW (1.71%), SRAMs 1.143 mW at full load (estimate);
- EQUIVALENT (491 s).

Fast-attack revision
--------------------

The ECO stage wrote the same netlist patch as run 023: 37 new registers, 252 cells added by
the patch and 33 by the readback, 52 removed, none resized, and 49 base loads moved onto
new buffers to keep the fanout limit. No new register joined a leaf that another new
register joined, and none a full leaf.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 39 s
  PASS  structure    6 of 6 items passed, 97 s
  PASS  placement    3 of 3 items passed, 376 s
  PASS  crossings    8 of 8 items passed, 471 s
  PASS  antenna      1 of 1 items passed, 485 s
  PASS  grid         7 of 7 items passed, 530 s
  PASS  bench        16 of 16 items passed, 663 s
  PASS  equiv        6 of 6 items passed, 666 s
  PASS  coverage     4 of 4 items passed, 875 s
  PASS  frozen       5 of 5 items passed, 1279 s
          note: clock_tree: frozen.except allows 37 changes
  PASS  parasitics   3 of 3 items passed, 2046 s
  PASS  electrical   19 of 19 items passed, 2047 s
  PASS  slack        36 of 36 items passed, 2059 s
  PASS  corners      12 of 12 items passed, 2060 s
  PASS  rtl          7 of 7 items passed, 3127 s
  PASS  macros       15 of 15 items passed, 3283 s
  PASS  power        4 of 4 items passed, 3770 s
  PASS  exceptions   3 of 3 items passed, 4160 s
  PASS  clocks       16 of 16 items passed, 4161 s
  PASS  sdc          23 of 23 items passed, 4162 s
  PASS  constrained  19 of 19 items passed, 4164 s
  PASS  drc          3 of 3 items passed, 4463 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 4968 s
  PASS  gatesim      24 of 24 items passed, 5100 s
  PASS  ir           2 of 2 items passed, 5150 s
  PASS  lvs          12 of 12 items passed, 5406 s
  PASS  mutants      2 of 2 items passed, 5532 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS lde-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the report equals run 023's: 285 cells added and 0 moved (limit 300), 52
removed, 0 resized; setup +0.087 ns and hold +0.054 ns; clock-pin slew 138.5 ps at
``u_shadow.cfg[79]``, clock skew 0.279 ns, port register skew 0.122 ns; IR drop 0.11%;
power 119.07 mW on the sign-off's workload; 117,339 placed cells (101,527 synthesized);
lines and branches 100% and 99.7%; mutants 86.7% and control mutants 100%, with the base's
four survivors. The ``rtl`` check leaves 1,519 of its 48,560 compare points to 20,000
random cycles.

.. list-table:: Slack at each corner (ns), sign-off extraction
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.087
     - +0.234
   * - func, typical
     - +1.946
     - +0.140
   * - func, fast
     - +2.762
     - +0.054
   * - shift, slow
     - +2.706
     - +0.234
   * - shift, typical
     - +4.760
     - +0.136
   * - shift, fast
     - +5.903
     - +0.054

Own checks of the ECO layout, all passed:

- insertion delay 1.888 ns (``core_clk``, at ``u_shadow.cfg[79]``) and 1.255 ns
  (``ring_clk``), 0 of 14,899 clock pins over 3.0 ns;
- clock reserve against the base: ``core_clk`` 2,064 leaves (+0), 13,985 sinks (+25),
  2,527 free sinks (-25); ``ring_clk`` 127 leaves (+0), 899 sinks (+12), 117 free (-12);
  no leaf over the limit;
- floorplan and scan targets, 0 failed (17 chains, 14,869 flops); scan shift (29,738 flop
  values checked);
- the four-state run, with the same counts as the base;
- power at the typical corner: full load 107.054 mW, no input 1.590 mW (1.49%), display
  off 1.839 mW (1.72%), SRAMs 1.143 mW at full load (estimate);
- EQUIVALENT with the ECO RTL (841 s).

Views and pictures
------------------

``make views eco-views picture eco-picture`` then ran in the same clone, on the release
layouts (11 minutes): GDS, netlist, SDC of each mode, abstract LEF, and SPEF and Liberty
for the slow, typical and fast corners of each revision, each Liberty view in a session
with only its corner loaded. The three pictures it drew are pixel for pixel the pictures
drawn before from run 023's layouts, and differ from them only in the PNG's date fields;
they are committed as drawn here.

Not run
-------

``make signoff`` leaves out the kit's extra DRC rules. Run 026 ran them on the ECO layout
beside this run; on the base layout they last ran in run 021 (run 017's layout). Density
was not checked, and the layouts have no metal fill.
