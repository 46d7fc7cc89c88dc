Run 018: the ECO revision from a clean checkout, first whole sign-off
====================================================================

``make signoff-eco`` ran from a fresh clone of commit fa1966f with an empty ``build/``:
the base layout again (the same final DEF as run 013), then ``make eco-gds``, then the
sign-off command and the own checks. ``signoff run --release --record`` is refused
("CI and releases compare figures with the record; write it in a run of your own"), so
the sign-off ran as ``signoff run signoff/lde_eco.toml --record -j 4`` on its own.

ECO stage: 236 cells added (203 from the patch, 33 of the readback), 52 removed, largest
displacement 72 um, router 0 violations, 0 antenna violations.

Own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay, slow corner
     - 1.808 ns worst of 14,899 clock pins, at ``u_shadow.cfg[797]`` (``core_clk``); 1.345 ns (``ring_clk``)
   * - Floorplan and scan targets
     - 0 failed; 17 chains, 14,869 flops, 871 to 899 a chain
   * - Scan shift
     - PASS, 29,738 flop values
   * - Four-state run
     - 0 control samples unknown
   * - Power, typical corner
     - full load 104.860 mW, no input 1.45%, display off 1.69%
   * - Equivalence with the ECO RTL
     - INCONCLUSIVE after 1,175 s: "no relation between the registers was found; name the reset"

Sign-off:

::

@SIGNOFF_LINES@

The electrical check found 36 pins over Liberty's fanout limit of 8. Twelve new register
file flops had joined the clock leaves of ``cut_threshold``, whose buffers already drove
8 sinks (``clkbuf_leaf_39_ring_clk`` 13), and the copied cones added loads to base nets
that were full (``load_slew16010`` 14). The patch now counts loads: a new register joins
a leaf with room, taken base nets are chosen among equal ones with room, and a new net
over the limit gets buffers, never on a clock pin (commit a539929 and its successor).
Run 019 checks that layout.

Before this run, the equivalence checker was tried on the ECO layout in four ways. With
the ECO synthesis's hints it reported a difference at ``ring_out_data``; its trace starts
from power-up states in which the two designs' ring-domain registers differ
(``u_regfile.clear`` is 0 in one and 1 in the other after the first edge). With no hints
it ended INCONCLUSIVE. With hints from the base's synthesis it once reported the same
difference and, in this run, ended INCONCLUSIVE. With the resets named it ran 32 minutes
and was stopped. The comparison of both netlists'
next-state functions on 2,048 patterns, with the access address biased to the new
register, shows no register differing. The sign-off's own ``equiv`` and ``rtl`` checks
are in the lines above.
