Run 013: sign-off passes
========================

Run 013 is the layout of commit 7a04097, built by ``make gds`` from the RTL of commit
eff6a97: the flow of run 012 with a buffer beside every switching port after the clock tree,
all port buffers kept out of repair. ``signoff run signoff/lde.toml --record`` took 56
minutes on 8 cores and ended:

::

  PASS  electrical   19 of 19 items passed, 916 s
  PASS  slack        36 of 36 items passed, 933 s
  PASS  clocks       16 of 16 items passed, 1483 s
  PASS  mutants      2 of 2 items passed, 2889 s
  PASS  drc          3 of 3 items passed, 3025 s
  PASS  lvs          12 of 12 items passed, 3372 s
  SIGNOFF PASS lde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup, func, slow
     - +0.110 ns
     - +0.095 ns
   * - Hold, worst (shift, fast)
     - +0.050 ns
     - +0.070 ns
   * - Hold, func, fast
     - +0.050 ns
     - +0.070 ns
   * - Setup, shift, slow
     - +2.998 ns
     - +2.997 ns
   * - Mean clock arrival of ``core_clk`` / ``ring_clk``, slow
     - 1.692 / 1.390 ns
     - 1.690 / 1.377 ns
   * - Clock skew, port register skew
     - 0.217, 0.102 ns
     - 0.193, 0.106 ns
   * - Clock-pin slew at the typical corner
     - 123.8 ps
     - 126.2 ps
   * - Worst insertion delay, slow corner, own check
     - 1.698 ns
     - 1.780 ns
   * - Power (workload), static IR drop
     - 117.3 mW, 0.11%
     - 117.2 mW, 0.11%
   * - Placed cells, cell area, utilization
     - 116,014, 1,873,239 um2, 67.1%
     - 116,222, 1,873,996 um2, 67.1%
   * - Wire, vias, router violations
     - 6.80 m, 887,109, 0
     - 6.83 m, 902,467, 0
   * - Port buffers
     - 5 ports without
     - all
   * - Verdict
     - FAIL (mutants, electrical, record)
     - PASS

The mutation check passed on this RTL, with five survivors noted. The record check wrote the
run's figures to ``runs/signoff.csv``.

``make check-insertion`` passed (1.780 ns at ``u_input.in_pixel[70]``, 0 of 14,862 clock pins
over 3.0 ns, in both modes), and so did ``make check-route`` (router violations 0, no
unrouted net, no unconnected supply pin, no unconstrained endpoint, setup +0.226 ns and hold
+0.076 ns on the flow's own extraction, 10.5 minutes).

Global routing ended with an overflow of 9 tracks on 8 gcell edges, all horizontal and each
over by one or two tracks: two at (216, 936) to (252, 994) um beside the west line-buffer
SRAMs, two at (2023, 338) to (2030, 353) um at the blur-map SRAM pins, and four at (1836,
1606) to (1865, 1627) um in the channel between the north map banks, where the blur and
bank data buses cross. The router reported that every one of them still had free tracks
(``GRT-9010``), since the overflow counts against the capacity that the layer adjustments
of ``flow/global_route.tcl`` leave, not against the tracks that exist. Detailed routing was
therefore started. Its first pass left 60,700 violations over the whole die, the fifth
iteration none, and its report (``5_route_drc.rpt``) is empty. The places of the first
pass's violations were not compared with the overflow edges.

The root gate stands beside the ``core_clk`` pin, so its clock arrives 0.012 ns after the
port while ``rx_valid``'s 3.1 ns input delay counts from the mean arrival of 1.668 ns. That
path still meets setup at the slow corner with 0.821 ns to spare (timed in OpenROAD on the
final DEF and the flow's parasitics).

The project's gate-level checks of this layout's netlist passed too: ``make scan-shift``
(17 chains, 29,664 flop values), ``make four-state`` (no control sample unknown) and
``make power`` (104.9 mW at full load, idle 1.44% and display off 1.68% of it).

Not checked: the kit's extra DRC rules (``[decks] extra_rules = false``) and the density
rules, which the sign-off left out and noted. ``make signoff`` was not run as one command
from a clean checkout; its stages, the sign-off command and the insertion check were run one
by one on this layout.
