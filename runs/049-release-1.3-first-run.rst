Run 049: clean make signoff of commit 3cf5f8e, base signed off, fast attack failed equiv
=====================================================================================

``make signoff`` from a clean clone of commit ``3cf5f8e`` with ``build/`` an empty link to
a scratch folder and the lock beside the clone, started at 00:35: both revisions from the
RTL to GDS and views, ``signoff run ... --release -j 4`` on each, and every own check on
each layout. CI ran on the same commit beside it for its first 21 minutes, and the kit's
extra DRC rules on the base's layout from 00:57 (run 052). It ended with exit 2 after 198
minutes.

The final DEFs are run 048's (base SHA-256 ``1fe45fc6...``, fast attack ``71479148...``).

Base::

  PASS  equiv        6 of 6 items passed, 278 s
  PASS  drc          3 of 3 items passed, 2721 s
  PASS  lvs          12 of 12 items passed, 3360 s
  PASS  rtl          7 of 7 items passed, 4291 s
  PASS  mutants      2 of 2 items passed, 4434 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 31 passed; not applicable: frozen, levels, faults

Own checks of the base, all passed: insertion (1.922 ns worst), clock leaves, spare pool
(604 spares, 0 used), floorplan and scan targets (17 chains, 14,903 flops), scan shift,
four-state, power (95.667 mW full load, 1.74% and 2.01% idle) and equivalence with the
RTL.

Fast attack::

  ERROR equiv        5 of 6 items passed, 962 s
          error registers: 1 of 14885 registers' next states are undecided: u_lanes.g_lane[0].u_lane.upper_product[68]
  PASS  frozen       5 of 5 items passed, 487 s
  PASS  rtl          7 of 7 items passed, 2660 s
  PASS  mutants      2 of 2 items passed, 5460 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL lde-eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Own checks of the fast attack, all passed: insertion, clock leaves, spare pool (37 flops
and 163 gates used), floorplan and scan targets, scan shift, four-state, power and
equivalence with the ECO RTL (338 s).

The fast attack's equivalence check compares the layout with the ECO RTL synthesized onto
the spare types alone (106,103 cells), in which every multiplier of the unchanged lanes
has another structure than the base's; one product bit stayed undecided within the check's
conflict budget. Run 048 had judged the fast attack with ``--only`` runs that left the
check out, so this was its first run on base 1.3. Commit ``efce894`` proves the layout
against the ECO RTL synthesized onto the whole library instead (95,451 cells), and keeps
the spare-type synthesis as the patch's source. The check of this run's fast-attack
layout against that netlist passed::

  signoff run signoff/lde_eco.toml -D eco=SCRATCH --only equiv,size -j 4
  PASS  size         2 of 2 items passed, 18 s
  PASS  equiv        6 of 6 items passed, 115 s
  figures: synth_cells=95451

``runs/signoff.csv`` took the new synthesized cell count by ``--record --only size``
(``827e725``), and run 051 is the release run of that commit.

Checksums of this run's files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/lde/final.gds``
     - ``229b7f629172e64fe1c698ec9ca37d7fad94427e71002a5540c81988ba95cd3d``
   * - ``build/lde/views/lde.v``
     - ``ef421c54593a8fa85c28894b7a3383b0db4e2fb15d6c9212695bf185f3f633d7``
   * - ``build/lde/final.def``
     - ``1fe45fc6d8f2a31375c9856b1a1ada22487572155d77f5a4a3c193a6078ede8e``
   * - ``build/eco/final.gds``
     - ``ccd468e3cb48258ffd869137ce1e470d1215504ad7c81a1548a3657c2c06a169``
   * - ``build/eco/views/lde.v``
     - ``e8e661eb4bd18ba121d8da987128f7d3cfcff3f306d23f76a7cc872c0740634c``
   * - ``build/eco/final.def``
     - ``714791484ccae525b5876e0cd79ae1fa74389b2accbd84a0044f17689fc30e45``

CI on ``3cf5f8e`` (``.ci/run`` with an empty home folder): 26 passed, 0 failed, in 21
minutes.
