Run 023: release 1.0, one clean make signoff of both revisions
==============================================================

``make signoff`` ran once from a fresh clone of commit 8a71af6 with an empty ``build/``:
synthesis and every layout stage of the base, ``signoff run signoff/lde.toml --release -j
4``, the own checks on the base layout, the ECO stage on the base's routed database,
``signoff run signoff/lde_eco.toml --release -j 4`` and the own checks on the ECO layout.
It started at 05:29 and ended at 08:44 (``real 194m44s``), with exit status 2, because the
ECO's sign-off failed its ``record`` check alone.

The clone had no lock file beside it when the base's sign-off ran, so that run reported
``lock`` as not applicable; the lock file was put in place before the ECO's sign-off, and
``signoff run signoff/lde.toml --only lock`` on the same checkout passed (2 of 2
items). Every other check of both configurations ran.

The base layout's final DEF equals the one that run 022 built from this commit in the
working tree (SHA-256 ``f39b61b2...``), and so does the ECO layout's (``18fa1a34...``).

Base revision
-------------

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  bench        16 of 16 items passed, 356 s
  PASS  electrical   19 of 19 items passed, 1368 s
  PASS  coverage     4 of 4 items passed, 1388 s
  PASS  slack        36 of 36 items passed, 1389 s
  PASS  rtl          7 of 7 items passed, 2634 s
  PASS  lvs          12 of 12 items passed, 2649 s
  PASS  clocks       16 of 16 items passed, 3317 s
  PASS  drc          3 of 3 items passed, 3621 s
  PASS  gatesim      24 of 24 items passed, 4375 s
  PASS  mutants      2 of 2 items passed, 4680 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Slack at each corner (ns), sign-off extraction:

.. list-table::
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

The worst setup path runs from ``u_lanes.g_lane[1].u_lane.linear_wait[4][32]`` to
``lower_product[74]`` of the same lane, the path that the new tree first left short (run
022). The ECO stage on the routed database found no path under its margin and added no
buffer.

The own checks all passed: insertion delay 1.871 ns (``core_clk``) and 1.251 ns
(``ring_clk``), the clock reserve (2,552 and 129 free sinks, at least one on every leaf),
floorplan and scan targets 0 failed, scan shift through 17 chains, no unknown control
sample in the four-state run, power, and EQUIVALENT (430 s).

Fast-attack revision
--------------------

The ECO stage added 285 cells (252 from the patch, 33 of the readback) and removed 52,
moved no base cell and resized none. Each of the 37 new registers took a clock leaf that
no other new register joined (0 shared, 0 on a full leaf). The patch proved 118 matches,
refuted 2, and proved 1,602 ends; 49 base loads moved onto new buffers to keep the fanout
limit. The legalizer moved one cell, ``eco_17``, 47 um (more than 12 rows).

::

  PASS  equiv        6 of 6 items passed, 640 s
  PASS  frozen       5 of 5 items passed, 999 s
  PASS  electrical   19 of 19 items passed, 1356 s
  PASS  slack        36 of 36 items passed, 1388 s
  PASS  clocks       16 of 16 items passed, 1817 s
  PASS  lvs          12 of 12 items passed, 2868 s
  PASS  rtl          7 of 7 items passed, 3250 s
  PASS  drc          3 of 3 items passed, 4228 s
  PASS  gatesim      24 of 24 items passed, 4378 s
  PASS  mutants      2 of 2 items passed, 4867 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       20 of 21 items passed, 0 s
          fail eco_cells_added_or_moved: 285, recorded as 278 (within 5.56)
  SIGNOFF FAIL lde-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the layout passed. ``record`` compares the main figures with
``runs/signoff.csv``, which still held run 020's 278 cells, from the ECO on the old base.
Commit 765793b renews that figure from this run's layouts (``signoff run
signoff/lde_eco.toml --only frozen,goals --record``: 285), and run 024 repeats the ECO's
release sign-off on the same checkout and layouts.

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

Clock-pin slew at the typical corner is 138.5 ps at ``u_shadow.cfg[79]`` (limit 150), on
the leaf that the new ``u_shadow.cfg[792]`` joined; the worst fanout is 8 (limit 8). The
own checks all passed: insertion delay 1.888 ns (``core_clk``) and 1.255 ns
(``ring_clk``), the clock reserve with no leaf over the limit (the ECO used 25 of
``core_clk``'s 2,552 free sinks and 12 of ``ring_clk``'s 129), floorplan and scan targets
0 failed (17 chains, 14,869 flops), scan shift, the four-state run, power, and EQUIVALENT
(365 s).

Clock tree before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (eight sinks a leaf)
     - Run 023 (seven, 581 leaves strengthened)
   * - ``core_clk`` leaves with sinks, all buffers
     - 1,799, 2,166
     - 2,064, 2,452
   * - ``ring_clk`` leaves with sinks, all buffers
     - 112, 140
     - 127, 161
   * - Free sinks ``core_clk`` / ``ring_clk``
     - 432 / 9
     - 2,552 / 129
   * - Worst insertion, slow, ``core_clk`` / ``ring_clk``
     - 1.780 / 1.343 ns
     - 1.871 / 1.251 ns
   * - Clock skew, port register skew, slow (sign-off)
     - 0.193, 0.106 ns
     - 0.279, 0.123 ns
   * - Clock-pin slew, typical (sign-off)
     - 126.2 ps
     - 116.9 ps
   * - Clock power, typical, full load / no input
     - 23.14 / 0.698 mW
     - 24.69 / 0.763 mW

Power
-----

The own power check printed its report at three digits in this run (106.860 mW full load
for both revisions), which rounds full load to whole milliwatts; commit d836697 prints six.
Rerun on the same final DEFs: base 106.977 mW, no input 1.579 mW (1.48%), display off
1.829 mW (1.71%); fast attack 107.054 mW, 1.590 mW (1.49%), 1.839 mW (1.72%). The
sign-off's power check gave 118.96 and 119.07 mW on its own workload.

Not run
-------

The kit's extra DRC rules did not run on these layouts (``make signoff`` leaves them out,
and they take about four hours). Density was not checked.
