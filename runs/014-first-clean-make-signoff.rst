Run 014: first make signoff from a clean checkout
=================================================

``make signoff`` ran once from a fresh clone of commit 9911172 with an empty ``build/``,
every stage to GDS, the sign-off command with the release bars, then the project's own
checks. It took 80 minutes (``real 79m31.813s``).

The layout repeats run 013 exactly: the final DEF's SHA-256 equals that of run 013's
(``7b511b31...``). The GDS differs only in the BGNLIB and BGNSTR time stamps (1,974
bytes, all of them dates). Synthesis, the flow and the router run on a fixed thread count
of 8, and no input is left uncommitted, so nothing had to change for the build to repeat.

::

  FAIL  exceptions   2 of 3 items passed, 1875 s
          fail reasons: 1 of 22 exceptions have no reason (a comment of three words or more
          right above or after it, or -comment): set_case_analysis at constraints/lde_func.sdc:17
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL lde (not signed off): 29 passed; failed: exceptions; not applicable: frozen,
  rebuilt, levels, faults

The only failure came from the change that took ``SCAN_EN_FREE`` out of the functional
SDC. The case analysis on ``scan_en`` lost the comment that gave its reason, which had
stood inside the removed condition. Commit f074dab gives it back. It changes no constraint,
so the layout and every figure stay as they were.

Every figure equals run 013's (record check 18 of 18), and so do the own checks on this
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay, slow corner
     - 1.780 ns worst of 14,862 clock pins (``core_clk``), 1.343 ns (``ring_clk``)
   * - Floorplan and scan targets
     - 0 failed
   * - Scan shift
     - PASS, 17 chains
   * - Four-state run
     - 0 control samples unknown
   * - Power, typical corner
     - full load 104.860 mW, no input 1.44%, display off 1.68%
   * - Equivalence with the RTL
     - EQUIVALENT
