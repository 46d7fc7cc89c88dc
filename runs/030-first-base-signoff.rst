Run 030: sign-off of the first base with spares, stopped
========================================================

``signoff run signoff/lde.toml --record -j 4 --out build/signoff/base11`` on run 028's base
layout (commit ``995c5d1``), started at 20:38. Every check that ended before 20:54 read that
layout:

::

  PASS  lock, design, size, structure, placement, antenna, crossings, grid, equiv,
        parasitics, electrical, corners
  FAIL  slack        34 of 36 items passed, 896 s
          fail hold/func/fast_1p32V_m40C: -0.021088 ns (at least 0),
               u_map.u_hblur.write_word[33]$_DFFE_PP0P_/Q to u_map.u_blur_odd1.g_macro.u_macro/A_DIN[33]
          fail hold/shift/fast_1p32V_m40C: -0.021065 ns, the same path

``equiv`` passed with the 56 spare flops in the netlist, and ``structure`` with the spares'
open outputs. The hold miss is a path from a flop through two slew buffers to an SRAM data
input, whose hold time at the fast corner is 0.373 ns; the flow's hold repair after the
tree works on estimated wires, and its margin of 0.1 ns was used up after routing. Commit
``fab3449`` adds a stage on the routed database that extracts the wires for the fast
corner as the sign-off does and repairs hold misses under 0.03 ns (``make hold-eco``).

At 20:54 a ``make`` target of the ECO's own checks rebuilt ``build/lde`` under the running
sign-off with the grown pools, so the run was stopped at 21:00 and its later checks are not
counted; it wrote no record.
