Run 044: release 1.2, clean make signoff
========================================

``make signoff`` from a clean clone of commit ``4169c91`` with ``build/`` an empty link to a
scratch folder and the lock beside the clone, started at 07:09: both revisions from the RTL
to GDS and views, ``signoff run ... --release -j 4`` on each, and every own check on each
layout, one revision after the other. It ended with exit 0 after 85 minutes.

The final DEFs are run 042's (base SHA-256 ``e3b0e1df...``, fast attack ``57372143...``),
so run 042's records, pictures and power tables are those of these layouts.

Base::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 1936 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 31 passed; not applicable: frozen, levels, faults

Own checks of the base, all passed: insertion (2.167 ns worst, no clock pin over 3.0 ns),
clock leaves (none over 8), spare pool (602 spares, every flop on its named net), floorplan
and scan targets (17 chains, 14,888 flops), scan shift, four-state, power (96.684 mW full
load, 1.67% and 1.92% idle) and equivalence with the RTL (234 s).

Fast attack::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  frozen       5 of 5 items passed, 294 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lde-eco: 32 passed; not applicable: levels, faults

Own checks of the fast attack, all passed: insertion (2.167 ns worst), clock leaves
(against the base: leaves and sinks +0), spare pool (37 flops and 163 gates used, every
type under two thirds), floorplan and scan targets, scan shift, four-state, power (96.703
mW full load, 1.67% and 1.92% idle) and equivalence with the ECO RTL (217 s), with the used
spare flops named after their registers.

The sign-off's ``rtl`` check left 1,527 of 48,449 compare points of the base and 1,530 of
48,560 of the fast attack to 20,000 random cycles; the own equivalence check proved each
whole netlist.

Checksums of the release files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/lde/final.gds``
     - ``af794abf187191b832a6d135b26b6a7f7457beb55388406dc87e995df5ca72b3``
   * - ``build/lde/views/lde.v``
     - ``f7e00271a3f3737f27f6e3231a783b4a214c71c34aa515c477772fffded77dcd``
   * - ``build/eco/final.gds``
     - ``4b3af037c5c67867a7d7f619a7f1333ad24856cbfee68a1ec375fa12bb2f4b70``
   * - ``build/eco/views/lde.v``
     - ``d43d45f91a76f08c8890ec2bf1251c56fa88f30e836978ed3008cc954a546493``

CI ran on the same commit in another clean clone beside the release run's base sign-off
(``.ci/run`` with an empty home folder): 25 passed, 0 failed, in 8 minutes.

The kit's extra DRC rules were started on the base's release layout in the release clone
after this run ended (run 045).
