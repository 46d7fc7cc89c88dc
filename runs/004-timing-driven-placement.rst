Run 004: timing-driven global placement
=======================================

After run 003 the floorplan no longer added buffers, yet the reset again reached the
read-data flops through chains of ``rebuffer`` cells, now -0.259 ns short. Counting cells
by stage showed where they came from:

.. list-table::
   :header-rows: 1

   * - Database
     - rebuffer cells
     - Instances
   * - 2_1_floorplan
     - 0
     - 112,200
   * - 3_3_place_gp
     - 14,770
     - 126,376
   * - 3_5_place_dp
     - 14,509
     - 120,036

The timing-driven mode of global placement repairs timing in its own iterations (its log
gives ``Total timing-driven delta area: 95466.47 (+5.45%)``), and it does so on the virtual
placement of the moment. The result is a reset tree made of long chains. With
``GPL_TIMING_DRIVEN = 0`` the placer places for wire length, ``repair_design`` then builds
the fanout trees, and setup repair after detailed placement meets the clock.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst reset recovery slack (ns)
   * - 004
     - -0.259
     - -6.906
     - -0.259
   * - 005
     - +0.189
     - 0.000
     - +1.087

The hold figures of these runs are taken with ideal clocks before the clock tree and
say little.
