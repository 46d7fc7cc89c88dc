Run 002: read-data flops left to the placer
===========================================

The first placement of the full RTL missed the clock by 1.21 ns. Besides the lanes'
multiplier, the map side failed on the SRAM read path. The flop that takes a 512x64's
read data had been pulled about a millimetre towards the logic that it feeds, and two
repair buffers drove the wire back.

::

  u_map.u_bank0_2.g_macro.u_macro/A_DOUT[57]        6.767    6.767 ^
  load_slew32125/X (sg13g2_buf_4)                    0.279    7.046 ^
  load_slew32126/X (sg13g2_buf_4)                    0.578    7.624 ^
  u_map.bank_pin_data[185]$_DFF_PP0_/D               0.352    7.976 ^
  library setup time                                -0.530
  slack (VIOLATED)                                            -0.924

The macro's clock-to-output is 6.43 ns, 6.77 ns with the 5% derate, and the scan flop's
setup takes another 0.53 ns, so only about 0.3 ns remain for the wire. Timing-driven
placement does not hold the flop there on its own.

The fix is ``flow/macro_registers.tcl``, run before global placement. It finds every flop
whose D pin the macro's ``A_DOUT`` drives, through buffers only, and fixes it in a row just
outside the macro's pin edge, in the channel. The same change added setup repair after
detailed placement (``flow/place.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst read-path slack (ns)
     - WNS (ns)
   * - 002
     - -0.924
     - -1.214
   * - 005
     - +0.189
     - +0.189

Runs 003 and 004 in between failed on the reset tree instead (see run 003).
