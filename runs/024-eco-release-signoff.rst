Run 024: the fast-attack revision's release sign-off with the renewed record
============================================================================

Run 023's ECO sign-off failed on ``record`` alone, whose cell disturbance was still run
020's. Commit 765793b renews that figure (285). This run repeated ``signoff run
signoff/lde_eco.toml --release -j 4 --out build/signoff/lde-eco-release`` in run 023's
clone, checked out at 765793b, on run 023's build: the same base and ECO layouts and the
same ECO sources. The lock stood beside the clone. It took 78 minutes.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 679 s
  PASS  frozen       5 of 5 items passed, 988 s
  PASS  electrical   19 of 19 items passed, 1409 s
  PASS  slack        36 of 36 items passed, 1436 s
  PASS  clocks       16 of 16 items passed, 2319 s
  PASS  lvs          12 of 12 items passed, 3221 s
  PASS  drc          3 of 3 items passed, 3837 s
  PASS  gatesim      24 of 24 items passed, 4385 s
  PASS  mutants      2 of 2 items passed, 4634 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS lde-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals run 023's. With run 023's base result, both revisions' layouts are
signed off with the release bars, but not from one clean ``make signoff``: that run is
still to be made on 765793b or later for release 1.0. The own checks of the ECO layout are
run 023's.
