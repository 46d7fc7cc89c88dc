Run 007: read-data flops far from their pins
============================================

Run 007 is the first placement of the committed RTL, in the die sized from run 006. It met
the clock with 0.188 ns, and the worst path was again an SRAM read.

::

  u_map.u_blur_even0.g_macro.u_macro/A_DOUT[63]     6.803    6.803 ^
  rebuffer25793/Y (sg13g2_inv_8)                     0.085    6.888 v
  rebuffer25794/Y (sg13g2_inv_8)                     0.130    7.018 ^
  u_map.blur_pin_data[63]$_DFF_PP0_/D                0.029    7.047 ^
  library setup time                                -0.347
  slack (MET)                                                  0.188

Sixty-four scan flops of 16.8 um do not fit in one row beside a 784 um macro. The first
version of ``flow/macro_registers.tcl`` filled the first row from west to east and then
wrapped to the second, so the flops of the easternmost pins landed at the western end,
some 700 um from their pins. Each flop now takes the row, of the four nearest the pin edge,
where it lands closest to its own pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst read-path slack (ns)
     - WNS (ns)
   * - 007
     - +0.188
     - +0.188
   * - 008
     - +0.489
     - +0.404
