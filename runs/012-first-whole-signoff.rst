Run 012: the first whole sign-off
=================================

Run 012 is the layout of commit 7b64e1d: the flow of run 011 with a buffer on each scan input
and setup repair aiming at 0.1 ns after the tree and after global routing. It was synthesized
from the RTL before commit eff6a97. ``signoff run signoff/lde.toml`` took 56 minutes on 8
cores, with the kit's extra DRC rules left out (``[decks] extra_rules = false``).

::

  FAIL  electrical   18 of 19 items passed, 908 s
        fail port_buffers: 5 ports meet logic with no buffer or pad between: rx_frame_start,
             scan_out[10], scan_out[7], scan_out[8], scan_out[9]
  ERROR mutants      0 of 1 items passed, 217 s
        error run: with no mutant on, run test=workload of lde_tb does not pass on the RTL as
             Yosys reads it: BENCH FAIL 29763.720 ns [workload frame 2] front word 2640
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lde: run once with --record, and commit it
  SIGNOFF FAIL lde (not signed off): 27 passed; failed: mutants, electrical, record

Every layout check passed: placement, macros, grid, antenna, routing (0 violations), IR drop,
DRC (main rules) and LVS, and so did slack, clocks, constraints, crossings, equivalence and
the RTL comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow / typical / fast
     - +0.110 / +1.978 / +2.574 ns
   * - Hold, func, slow / typical / fast
     - +0.248 / +0.123 / +0.050 ns
   * - Setup and hold, shift, slow
     - +2.998 ns, +0.248 ns
   * - Hold, shift, fast
     - +0.050 ns
   * - Mean clock arrival at the slow corner
     - ``core_clk`` 1.692 ns, ``ring_clk`` 1.390 ns
   * - Clock skew, port register skew
     - 0.217 ns, 0.102 ns
   * - Clock-pin slew at the typical corner
     - 123.8 ps
   * - Power (workload), static IR drop
     - 117.3 mW, 1.36 mV (0.11%)
   * - Cell area, utilization
     - 1,873,239 um2, 67.1%
   * - Wire, vias
     - 6.80 m, 887,109

The mutation check's bench run failed on the RTL as Yosys reads it, a fault that commit
eff6a97 addresses in the filter and blur RTL. The setup repair had removed
``rx_frame_start``'s input buffer on the late frame-start path to the gate enables, and the
chains of four scan outputs end at a flop that drives other loads too. The flow now gives
every switching port a buffer after the tree and keeps all port buffers out of repair. On
that layout (build ``lde_next``, commit 7a04097) ``--only slack,clocks,electrical,constrained,sdc``
passed all five groups, with setup +0.095 ns and hold +0.070 ns.

The insertion-delay check measured the routed tree at every register and SRAM clock pin at
the slow corner, with the 5% late derate:

::

  func   core_clk  worst insertion 1.698 ns at u_shadow.cfg[527]$_DFF_PP0_/CLK
  func   ring_clk  worst insertion 0.940 ns at u_regfile.back_knot[89]$_DFFE_PP_/CLK
  func   0 of 14453 clock pins over 3.00 ns

Run on the layout of a tree built with 151 um between cells (run 009's setting, routed in a
separate build), it fails:

::

  func   core_clk  worst insertion 4.790 ns at u_map.bank_pin_data[107]$_DFF_PP0_/CLK
  func   ring_clk  worst insertion 2.264 ns at u_regfile.back_knot[100]$_DFFE_PP_/CLK
  func   13975 of 14862 clock pins over 3.00 ns
  FAIL clock insertion delay

``make check-route`` passed on the layout of commit 7a04097 (router violations 0, no unrouted
net, no unconnected supply pin, no unconstrained endpoint, setup +0.226 and hold +0.076 ns
on the flow's own extraction). On a copy of its DEF with the wiring of ``rx_pixel[0]``
taken out it fails:

::

  macros: 15, unconnected supply pins: 0, unrouted nets: 1
  FAIL func: unrouted_net rx_pixel[0]
  FAIL unrouted_nets: 1
  check-route: FAIL

Its first version also failed the good layout on 17 unconstrained endpoints, the scan inputs
of each chain's first flop, which functional mode holds off with ``scan_en`` at 0. The check
now leaves out a scan input whose flop's scan enable is held at 0, as the sign-off's own
constraint check does.

The SDC sets no maximum transition on clock paths, so there is no clock-slew check of the
project's own. Not run: the kit's extra DRC rules and the density rules.
