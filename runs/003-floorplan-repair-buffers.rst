Run 003: buffer chains on the reset
===================================

With the read-data flops fixed, the worst path became the recovery check of a flop at an
SRAM pin, fed by the core reset. The reset ran through 63 buffers in a row, about 0.1 ns
each, before it fanned out.

::

  u_core_reset.released$_DFF_PP0_/Q                          0.313 ^
  rebuffer27444/X (sg13g2_buf_2)                             0.561 ^
  ... 60 more rebuffer and load_slew cells ...
  fanout33093/X (sg13g2_buf_16)                              7.963 ^
  u_map.bank_pin_data[173]$_DFF_PP0_/RESET_B                 7.964 ^
  library recovery time                             -0.211
  slack (VIOLATED)                                            -0.592

The ``rebuffer`` cells came from the flow's floorplan step, which repairs timing on the
synthesized netlist before anything is placed when ``REMOVE_ABC_BUFFERS`` is 0. It inserted
3,575 buffers there, and placement kept them. With ``REMOVE_ABC_BUFFERS = 1`` the floorplan
removes the synthesis buffers instead and leaves buffering to placement (run 004).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst reset recovery slack (ns)
     - WNS (ns)
     - TNS (ns)
   * - 003
     - -0.592
     - -0.592
     - -19.898
   * - 004
     - -0.259
     - -0.259
     - -6.906

Run 004 still failed on the same kind of chain, for another reason (run 004).
