Run 053: make signoff-eco of commit c342be9, the fast attack of release 1.3
===========================================================================

``make signoff-eco`` in the clone of run 051, checked out at commit ``c342be9``, started at
06:02 with nothing else running: ``eco-synth`` built the ECO RTL's whole-library netlist
(95,451 cells, the same file as run 049's scratch check), ``eco-gds`` and ``eco-views``
found run 051's fast-attack layout and views up to date, then ``signoff run
signoff/lde_eco.toml --release -j 4`` and every own check of the fast attack. It ended
with exit 0 after 84 minutes.

The layout is run 051's (final DEF SHA-256 ``71479148...``, GDS ``793f16af...``), the same
DEF as runs 048 and 049::

  PASS  size         2 of 2 items passed, 18 s
  PASS  equiv        6 of 6 items passed, 1584 s
  PASS  frozen       5 of 5 items passed, 955 s
  PASS  drc          3 of 3 items passed, 2248 s
  PASS  rtl          7 of 7 items passed, 4198 s
          note: not a full proof: 1538 of 48605 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 4397 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lde-eco: 32 passed; not applicable: levels, faults

Every figure equals run 049's but the cell counts of the whole-library netlist
(``synth_cells`` 95,451 for 106,103, ``logic_cells`` 90,009 for 98,898) and the bench's
simulation time: power 102.45 mW, setup +0.095 ns, hold +0.060 ns, clock slew 101.3 ps,
port skew 0.106 ns, IR drop 0.07%, coverage 100% and 99.7%, mutants 26 of 30 and 20 of 20
(the base's four survivors).

Own checks of the fast attack, all passed: insertion, clock leaves against the base, spare
pool, floorplan and scan targets, scan shift through 14,903 flops, four-state, power
(95.677 mW full load, 1.74% and 2.01% idle) and equivalence with the ECO RTL (304 s).

With run 051's base sign-off of ``827e725``, whose base inputs ``c342be9`` leaves as they
are, this signs off release 1.3 in both revisions at ``c342be9``. The base was built and
signed off in one clean ``make signoff``; the fast attack's sign-off ran again in the same
clone after the mend, not from a clean clone of ``c342be9``.
