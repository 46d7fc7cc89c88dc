Run 022: clock leaves with room for the ECO
===========================================

Run 020 showed that the fast-attack ECO could not keep Liberty's fanout limit of 8 on the
base's frozen clock tree. The tree clustered eight sinks to a leaf, the limit itself, so
the ring clock's 112 leaves kept only 9 free sinks for the ECO's 12 ring-domain registers.
The specification now reserves one free sink on every leaf, and the base's clock tree and
everything after it were built again with seven sinks to a leaf. The RTL, floorplan,
placement, SRAM places, pins and scan plan are unchanged. This run is the series of
layouts, built by ``make gds`` and ``make eco-gds`` in this working tree, that got the new
tree through the sign-off's slack, electrical and clocks checks. Each was judged by
``signoff run ... --only slack,electrical,clocks`` (and ``frozen`` on the ECO) with an
``--out`` of its own.

The reserve and its check
-------------------------

``make check-reserve`` (``tests/check_clock_reserve.py``) follows each clock from its
port through buffers, inverters and clock gates on the routed DEF, and counts leaves,
sinks and free sinks under each driver's fanout limit from Liberty. On run 017's layout
it fails, as it should::

  clock core_clk: leaves 1799, sinks 13960, free sinks 432, fewest free on a leaf 0, leaves over the limit 0
    filter: 548 registers on 115 leaves with 14 free sinks
  clock ring_clk: leaves 112, sinks 887, free sinks 9, fewest free on a leaf 0, leaves over the limit 0
    regfile: 844 registers on 110 leaves with 9 free sinks
  FAIL clock reserve: 1645 failed

1,643 leaves have no free sink (1,538 of ``core_clk``, 105 of ``ring_clk``), and both
clocks have fewer free sinks than leaves. With ``CTS_CLUSTER_SIZE = 7`` the same check
passes::

  clock core_clk: leaves 2064, sinks 13960, free sinks 2552, fewest free on a leaf 1, leaves over the limit 0
  clock ring_clk: leaves 127, sinks 887, free sinks 129, fewest free on a leaf 1, leaves over the limit 0
  PASS clock reserve: 0 failed

Timing of the new tree
----------------------

The tree builder's own figures (slow corner) were identical in every layout below, since
the tree is built from the same placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Seven sinks a leaf
   * - ``core_clk`` buffers, leaf buffers
     - 2,166, 1,805
     - 2,452, 2,071
   * - ``core_clk`` latency, skew
     - 1.666 to 1.839 ns, 173 ps
     - 1.751 to 1.922 ns, 171 ps
   * - ``ring_clk`` buffers, leaf buffers
     - 140, 112
     - 161, 127
   * - ``ring_clk`` latency, skew
     - 1.333 to 1.353 ns, 21 ps
     - 1.240 to 1.263 ns, 23 ps
   * - Largest slew at a register
     - 197.4 ps
     - 205.2 ps

The first routed layout missed setup on lane 1's product registers, which stand about
300 um from their logic, and the new tree put 0.19 ns of skew against them. A scripted ECO
stage on the routed database (``flow/route_eco.tcl``) was added to buffer slow long wires
on the paths that miss. Its first versions timed the layout with the router's own
extraction and saw far less than the sign-off did:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, sign-off
     - Hold
     - Other checks
   * - Route ECO on the router's extraction, 2 buffers
     - -0.204 ns, 5 ends
     - +0.036 ns
     - electrical and clocks pass
   * - The same with a margin of 0.25 ns, 14 buffers
     - -0.073 ns, 1 end
     - +0.036 ns
     -
   * - Three passes, 25 buffers
     - -0.019 ns, 1 end
     - +0.036 ns
     - electrical passes
   * - OpenROAD's extraction with the kit's rules, 4 buffers
     - -0.096 ns, 6 ends
     - +0.036 ns
     - electrical passes

The cause was in the sign-off's parasitics: its slow-corner SPEF carries ``*C_UNIT 1.12
PF`` and its fast one ``0.88``, so the slow corner sees 12% more wire capacitance than
every estimate of the flow. The ECO stage now extracts with OpenROAD and the kit's rules
and scales capacitance by 1.12 (``flow/extract.tcl``). On that view the layout stood at
-0.27 to -0.35 ns, and further passes of buffers lost slack (-0.35, -0.08, -0.21, -0.35,
-0.48 ns over four passes), so the stage makes one pass. The repairs after the clock tree
now keep 0.3 ns of setup in hand (``SETUP_SLACK_MARGIN``) instead of 0.1 ns. On that layout
the ECO stage's view gave +0.08 ns and the sign-off +0.077 ns, and no buffer was needed.

Clock slew
----------

That layout failed the clocks check: 7 clock pins at 158.6 ps at the typical corner
against 150, on a ``sg13g2_buf_1`` leaf whose sinks spread over 110 um. The ECO layout on
it reached 180 ps on 15 pins. A tree built with ``CTS_MAX_SLEW = 0.17`` instead raised the
core clock's latency to 2.009 to 2.148 ns and left the ECO stage's view at -0.05 ns after
20 buffers, so it was dropped. ``flow/post_cts.tcl`` now gives each leaf whose sinks see
more than a set slew at the slow corner the next larger buffer, before the timing repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Base, sign-off
     - Fast-attack ECO, sign-off
   * - Leaves over 185 ps strengthened (469), commit ce1911e
     - setup +0.116 ns, hold +0.058 ns, clock slew 135.7 ps: slack, electrical, clocks pass
     - frozen, electrical, slack pass; clocks fail, 205.7 ps at ``u_shadow.cfg[794]``, 8 pins
   * - Leaves over 175 ps strengthened (581), one new register a leaf, commit 8a71af6
     - clock slew 120.6 ps by the router's extraction; the sign-off is run 023
     - frozen, electrical, slack and clocks pass: setup +0.087 ns, hold +0.054 ns, clock
       slew 138.5 ps at ``u_shadow.cfg[79]``

The ECO's failure came from its patch: three new shadow registers (``u_shadow.cfg[792]``
to ``[794]``) took the leaf of the most similar base register, ``u_shadow.cfg[79]``. The
patch now gives each new register a leaf that no other new register has joined, which is
the reserve's one free sink, and the patch report counts any that share one (0 here).

The clean ``make signoff`` of commit 8a71af6 is run 023.

Power
-----

At the typical corner, on the layout with the 0.3 ns margin and no leaf strengthened, clock
power at full load rose from 23.1 mW (run 017) to 24.2 mW, and with no input from 0.70 to 0.77 mW.
Full load was 106.86 mW against 104.86 mW, no input 1.48% against 1.44%, display off 1.71%
against 1.68%. Run 023 gives the figures of the final tree.

Not run here
------------

DRC, LVS and the functional checks were not run on these layouts, only in run 023. The
layout of commit 8a71af6 was judged in this run by the router's extraction alone.
