Run 033: release 1.1, make signoff from a clean clone
====================================================

``make signoff`` in a fresh clone of commit ``245c49e``, with ``build/`` empty, ``HOME`` an
empty folder and the lock beside the clone, started at 22:20:45 and ended at 00:13:00
(``real 112m15s``) with exit 0. It built both revisions from the RTL to GDS, ran ``signoff
run --release -j 4`` on each, one after the other, and every own check of each layout.
Beside it ran the kit's extra DRC rules on the base (run 034) and, from 23:53, on the
fast-attack revision (run 035).

Layouts
-------

The final DEFs are the same as run 031's: base SHA-256 ``d6bc77be...``, fast attack
``369313ca...``; each GDS equals run 031's record for record but for the header dates.
The metal-only stage reported 37 new registers on spare flops, 190 patch cells and 46
readback cells on spare gates, 53 base gates kept with their inputs and 16 output nets
cut, 0 routing violations, and ``metal-only: cells added, removed, moved or resized 0``.

Sign-off
--------

Base::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  placement    3 of 3 items passed, 148 s
  PASS  crossings    8 of 8 items passed, 172 s
  PASS  antenna      1 of 1 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 262 s
  PASS  grid         7 of 7 items passed, 348 s
  PASS  parasitics   3 of 3 items passed, 528 s
  PASS  electrical   19 of 19 items passed, 528 s
  PASS  slack        36 of 36 items passed, 537 s
  PASS  corners      12 of 12 items passed, 539 s
  PASS  bench        16 of 16 items passed, 676 s
  PASS  coverage     4 of 4 items passed, 717 s
  PASS  clocks       16 of 16 items passed, 858 s
  PASS  exceptions   3 of 3 items passed, 858 s
  PASS  sdc          23 of 23 items passed, 859 s
  PASS  constrained  19 of 19 items passed, 859 s
  PASS  rtl          7 of 7 items passed, 1395 s
  PASS  drc          3 of 3 items passed, 1567 s
  PASS  power        4 of 4 items passed, 1635 s
  PASS  lvs          12 of 12 items passed, 1919 s
  PASS  macros       15 of 15 items passed, 2036 s
  PASS  ir           2 of 2 items passed, 2069 s
  PASS  routing      6 of 6 items passed, 2135 s
  PASS  gatesim      24 of 24 items passed, 2208 s
  PASS  mutants      2 of 2 items passed, 2411 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Fast attack, metal-only::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 43 s
  PASS  placement    3 of 3 items passed, 164 s
  PASS  crossings    8 of 8 items passed, 188 s
  PASS  antenna      1 of 1 items passed, 188 s
  PASS  bench        16 of 16 items passed, 299 s
  PASS  equiv        6 of 6 items passed, 310 s
  PASS  grid         7 of 7 items passed, 336 s
  PASS  frozen       5 of 5 items passed, 504 s
  PASS  coverage     4 of 4 items passed, 504 s
  PASS  parasitics   3 of 3 items passed, 772 s
  PASS  electrical   19 of 19 items passed, 773 s
  PASS  slack        36 of 36 items passed, 780 s
  PASS  corners      12 of 12 items passed, 829 s
  PASS  clocks       16 of 16 items passed, 998 s
  PASS  exceptions   3 of 3 items passed, 998 s
  PASS  sdc          23 of 23 items passed, 998 s
  PASS  constrained  19 of 19 items passed, 998 s
  PASS  lvs          12 of 12 items passed, 1424 s
  PASS  power        4 of 4 items passed, 1443 s
  PASS  drc          3 of 3 items passed, 1906 s
  PASS  ir           2 of 2 items passed, 2103 s
  PASS  macros       15 of 15 items passed, 2129 s
  PASS  routing      6 of 6 items passed, 2210 s
  PASS  gatesim      24 of 24 items passed, 2427 s
  PASS  mutants      2 of 2 items passed, 2667 s
  PASS  rtl          7 of 7 items passed, 2995 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lde-eco: 31 passed; not applicable: rebuilt, levels, faults

The fast-attack revision's frozen check against the base's final layout, with no
exception: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` 0 changes
each; cells added, moved, removed and resized 0; nets rerouted 667. Its ``record`` compared
22 figures with the record of commit ``245c49e`` and the base's 18.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Base
     - Fast attack
   * - Setup slack, func, slow corner
     - +0.191 ns
     - +0.191 ns
   * - Setup slack, shift, slow corner
     - +2.819 ns
     - +1.002 ns
   * - Hold slack, worst (func and shift, fast corner)
     - +0.044 ns
     - +0.042 ns
   * - Clock slew (typical), latency, skew
     - 122.7 ps, 1.919 ns, 0.236 ns
     - 122.7 ps, 1.920 ns, 0.237 ns
   * - Port skew
     - 0.093 ns
     - 0.092 ns
   * - Static IR drop
     - 1.29 mV (0.11%)
     - 1.29 mV (0.11%)
   * - Power on the sign-off workload
     - 120.05 mW
     - 120.08 mW
   * - Coverage: lines, branches
     - 100%, 99.70%
     - 100%, 99.70%
   * - Mutants caught: all, control
     - 86.7%, 100%
     - 86.7%, 100%
   * - Cells: synthesized, placed; utilization
     - 101,213, 117,674; 67.4%
     - 117,674 placed (the same cells); 67.4%
   * - DRC (main deck), LVS, antennas
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0

Own checks
----------

Every own check of both layouts passed.

- Insertion delay, slow corner: base ``core_clk`` 2.028 ns, ``ring_clk`` 0.966 ns; fast
  attack 2.030 ns and 0.974 ns; 0 of 14,918 clock pins over 3.0 ns in either.
- Clock reserve: ``core_clk`` 2,274 leaves, 13,998 sinks, 4,194 free; ``ring_clk`` 131
  leaves, 905 sinks, 143 free; fewest free on a leaf 1, no leaf over the limit; the fast
  attack's tree against the base: leaves, sinks and free sinks +0.
- Spare pool: 575 spares and 152 tie cells, most loads on a tie cell 8 (of 4,246 tie
  cells in all); base 0 used; fast attack 273 used (37 flops, 236 gates) and 302 unused:
  ``u_regfile`` 104 of 253, ``u_map.u_filter`` 100 of 189, ``u_map`` 49 of 92, ``u_shadow``
  20 of 41; every type within the 1.5 margin.
- Floorplan and scan targets: 0 failed in both (17 chains, 14,888 flops).
- Scan shift: 17 chains, 14,888 flops, 29,776 flop values checked, in both; the fast
  attack's 37 used spare flops are in these chains.
- Four-state run: 0 unknown control samples and output clocks, in both.
- Power (typical corner, own workload): base 107.879 mW full, 1.793 mW (1.66%) no input,
  2.044 mW (1.89%) display off; fast attack 107.899 mW, 1.798 mW (1.67%), 2.049 mW (1.90%);
  SRAMs 1.143 mW at full load (estimate).
- Equivalence with the RTL: EQUIVALENT for the base (294 s) and for the fast attack
  against the fast-attack RTL (364 s).
