Run 055: clean make signoff of commit efcb29f, release 1.3.1
============================================================

``make signoff`` from a clean clone of commit ``efcb29f`` with ``build/`` an empty link to
a scratch folder and the lock beside the clone, started at 09:31 beside run 056 and ended
with exit 0 at 13:04 (212 minutes). ``efcb29f`` holds release 1.3's RTL, flow and
sign-off targets; it differs from ``c342be9`` in the README, run records, the
specification's text on the idle clock and one renamed bench task.

Both revisions were built from the RTL to GDS and views in this one run::

  SIGNOFF PASS lde: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS lde-eco: 32 passed; not applicable: levels, faults
          note: not a full proof: 1538 of 48605 compare points rest on 20000 random cycles

Every own check of both revisions passed (insertion, clock leaves, spare pool, floorplan
and scan targets, scan shift, four-state, power, equivalence with the RTL: 349 s for the
base, 326 s for the fast attack).

.. list-table::
   :header-rows: 1

   * - File
     - Run 051 (release 1.3)
     - Run 055
   * - Base ``final.def``
     - ``1fe45fc6...``
     - ``1fe45fc6...``
   * - Base netlist view
     - ``ef421c54...``
     - ``ef421c54...``
   * - Base ``final.gds``
     - ``2bc7f3cd...``
     - ``26f6e391...``
   * - Fast attack ``final.def``
     - ``71479148...``
     - ``71479148...``
   * - Fast attack netlist view
     - ``e8e661eb...``
     - ``e8e661eb...``
   * - Fast attack ``final.gds``
     - ``793f16af...``
     - ``bd2c4415...``

The GDS files differ in their writing date only as far as was compared (see the README's
open items). Every figure of both sign-off reports is run 051's and 053's to the last
digit but the RTL simulation time (10.5 s and 10.8 s against 9.8 s and 8.8 s): power 102.44 mW,
setup +0.095 ns, hold +0.060 ns, shift setup +4.118 ns, clock slew 101.2 ps, port skew
0.107 ns, 95,326 synthesized and 112,291 placed cells, 66.8% utilization, coverage 100%
and 99.7%, mutants 26 of 30 and 20 of 20. The layout stages took six minutes, against
about an hour in run 051; the tools' reuse of unchanged results was not examined.
