Run 051: clean make signoff of commit 827e725, base signed off, fast attack stopped
==================================================================================

``make signoff`` from a clean clone of commit ``827e725`` with ``build/`` an empty link to
a scratch folder and the lock beside the clone, started at 03:55, beside CI on the same
commit for its first 24 minutes and the end of run 052. The base's part ended at 05:45;
the fast attack's sign-off was stopped at 06:02.

Base: the same final DEF and netlist as run 049 (SHA-256 ``1fe45fc6...`` and
``ef421c54...``), and the same figures to the last digit but the bench's simulation time::

  PASS  equiv        6 of 6 items passed, 421 s
  PASS  lvs          12 of 12 items passed, 2969 s
  PASS  drc          3 of 3 items passed, 3018 s
  PASS  rtl          7 of 7 items passed, 4239 s
  PASS  mutants      2 of 2 items passed, 5066 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 31 passed; not applicable: frozen, levels, faults

Own checks of the base, all passed: insertion, clock leaves, spare pool, floorplan and scan
targets, scan shift, four-state, power and equivalence with the RTL (313 s).

Fast attack: the same final DEF as run 049 (``71479148...``). Its sign-off found no
``build/eco/synth.v``::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/eco/synth.v
  ERROR equiv        0 of 1 items passed, 43 s
          error run: files.synth: there is no file build/eco/synth.v

Since ``efce894`` the patch reads ``build/eco/synth_spares.v``, so no step of ``eco-gds``
built the whole-library netlist any more; the scratch check of run 049 had built it by
hand. Lock, rebuilt, design, structure, crossings, bench, antenna, placement, grid and
frozen had passed when the run was stopped, so that the fast attack's sign-off could start
again at once. ``make signoff-eco`` now builds ``eco-synth`` first (``c342be9``), and run
053 runs it in this clone at that commit, on these layouts.

CI on ``827e725`` (``.ci/run`` with an empty home folder): 26 passed, 0 failed, in 24
minutes; CI builds the metal-only layout and checks its spares, not its sign-off.

The kit's extra DRC rules were started on run 049's fast-attack layout at 05:02 and
stopped at 06:03, unfinished, to leave the machine to run 053.
