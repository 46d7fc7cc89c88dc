Run 032: the placement ECO (fallback) on base 1.1
=================================================

``make eco-gds ECO_METAL=0 ECO_BUILD=build/eco_placed`` (commit ``3bb8cb4``; the same flow
at ``245c49e``) on run 031's base layout: the fast-attack change synthesized with the whole
library and release 1.0's readback, placed and routed as new cells on the base's final
database, as release 1.0 shipped it (final DEF SHA-256 ``70b608e1...``).

The stage made 286 cells (253 of the patch, 33 of the readback), removed 53 base gates
that the change no longer needs, 32,712 fillers in the 50 um squares around the new cells,
and 449 unused combinational spares and tie cells in the 30 um squares around them, and
routed 704 nets again with 0 violations and 0 antenna violations.

``signoff run signoff/lde_eco_placed.toml --only frozen,slack,electrical -j 4 --out
build/signoff/eco_placed``, against the base's final DEF::

  PASS  frozen       5 of 5 items passed, 135 s
          note: clock_tree: frozen.except allows 37 changes
  PASS  electrical   19 of 19 items passed, 254 s
  PASS  slack        36 of 36 items passed, 255 s
  figures: period_ns=7.8125 setup_slack_ns=0.19119 hold_slack_ns=0.04338
  SIGNOFF PARTIAL lde-eco-placed (not signed off): 3 passed; not run: ...

The frozen check counted 286 cells added, 0 moved, 495 removed and 0 resized, and 962
nets rerouted; the clock tree changed only by the 37 new registers on existing leaves,
which its exception names. The electrical check (slew, capacitance and fanout, clock
leaves included) passed. The fallback thus stays within the specification's 300 cells
added or moved on the base with spares; the metal-only revision met every target (runs
031 and 033), so the fallback is not shipped and had no other check.
