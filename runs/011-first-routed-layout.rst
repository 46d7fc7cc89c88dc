Run 011: the first routed layout
================================

Run 011 took the placement of run 008 (placed again with the grid of run 010) through the
clock tree, global and detailed routing, fill and the GDS merge, at commits 0603c17 and
d3f7a93. The whole flow from the floorplan to GDS took about five minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock tree
     - ``core_clk`` 1.62 to 1.76 ns at the slow corner by the tree builder, skew 133 ps;
       ``ring_clk`` 0.96 to 0.98 ns
   * - Repair after the tree
     - setup met, hold at +0.100 ns (the flow's margin), 445 hold buffers
   * - Global routing
     - 7 gcell edges over, all within free tracks
   * - Detailed routing
     - 0 violations, 0 antenna violations after 4 diodes, 69 s
   * - Design area
     - 3,818,754 um2, 67% of the core

``signoff run --only slack,clocks,electrical`` on this layout (its own output folder):

::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[14], scan_in[3], ...
  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.038422 ns, u_lanes.g_lane[1].u_lane.u_recip.quotient[6][2]$_DFF_P_/Q
             to u_lanes.g_lane[1].u_lane.lower_product[74]$_DFF_P_/D; 1 of 29866 endpoints miss
  PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup, func, slow / typical / fast
     - -0.038 / +1.934 / +2.738 ns
   * - Hold, func, slow / typical / fast
     - +0.203 / +0.117 / +0.036 ns
   * - Setup, shift, slow
     - +4.033 ns
   * - Hold, shift, slow / typical / fast
     - +0.140 / +0.058 / +0.010 ns
   * - Mean clock arrival of ``core_clk``, slow
     - 1.612 ns
   * - Clock skew, port register skew
     - 0.179 ns, 0.091 ns
   * - Clock-pin slew at the typical corner
     - 126.6 ps (limit 150)

Nine scan inputs reached their chain's first flop directly, since the chains are stitched
after the ports were buffered; the other eight had hold buffers by then. Each scan input now
gets a buffer beside its pin after the tree. The one setup miss is a multiply path of lane 1
that the repairs had closed with no margin on estimated wires. Setup repair after the tree
and after global routing now aims at 0.1 ns. Both changes are in run 012.

Not run here: everything outside slack, clocks and electrical.
