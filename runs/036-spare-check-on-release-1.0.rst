Run 036: the spare-pool check on release 1.0's base
===================================================

The own check of the spare pool must fail on a layout without spares. Release 1.0's
base was built again from its commit: ``make final`` in a fresh clone of ``72d23ed``, with
its own empty build folder, gave the final DEF of release 1.0 (SHA-256 ``f39b61b2...``, the
same as run 023's and run 025's). The check of commit ``b708bce`` (``tests/check_spares.py``,
with the four pools of the current ``make check-spares``) was then run on that DEF::

  tie cells 4090, most loads on one 8 (limit 8); tie cells of the spares 0, most loads 0
  pool u_map: 0 spares, 0 used, 0 unused; region none
  pool u_map.u_filter: 0 spares, 0 used, 0 unused; region none
  pool u_regfile: 0 spares, 0 used, 0 unused; region none
  pool u_shadow: 0 spares, 0 used, 0 unused; region none
  FAIL the layout has no spare cells
  FAIL pool u_map has no spares
  FAIL pool u_map.u_filter has no spares
  FAIL pool u_regfile has no spares
  FAIL pool u_shadow has no spares
  FAIL spare pool: 5 failed

with exit status 1. On release 1.1's base and fast-attack layouts the same check passes
(run 033), and run 028's fast-attack layout failed its margin test on eight types.
