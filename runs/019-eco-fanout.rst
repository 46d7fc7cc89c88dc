Run 019: the ECO patch within the fanout limit, checked in part
==============================================================

The patch of commit fa0bc18 counts loads (run 018's failure): a new register joins a clock
leaf with room and an anchor whose output feeds the next scan input straight, taken base
nets are chosen among equal ones with room, and a new net over the limit of 8 gets
buffers, never on a clock pin. A first version also buffered clock leaves, which the
frozen check refused (``clock_tree: 3 changes: eco_buf_172 (added) ...``).

``make eco-gds`` on the base layout of run 017 placed 279 cells (246 from the patch, 33
of the readback), and ``signoff run signoff/lde_eco.toml --only electrical,frozen,goals
-j 3`` gave::

  PASS  frozen       5 of 5 items passed, 376 s
  FAIL  electrical   13 of 19 items passed, 735 s
          fail fanout/func/slow_1p08V_125C: 17 pins over; worst _107120_/Y 9 (at most 8),
          _107908_/Y 9 (at most 8)
  figures: eco_cells_added_or_moved=279 eco_cells_removed=52 eco_cells_resized=0

The goals check errs in a run of only these checks, since the locked goals need figures
of other checks; the disturbance goal itself (279, at most 300) holds.

The remaining 17 pins are each one load over. Where every base net with the wanted
signal is full, the fanout pass hangs a buffer on one of them, which is the ninth load;
the readback's gates (``eco/readback.tcl``) are not counted at all. The next step is to
move one of the base net's own loads onto that buffer as well, and to count the
readback's loads.

Own checks on this layout, all passing: insertion delay 1.993 ns worst of 14,899 clock
pins (``u_map.pass_fast_threshold[8]``, whose anchor is a pass register with room on its
leaf), floorplan and scan targets 0 failed, scan shift through 17 chains (29,738 flop
values), four-state run with no unknown control sample, and power 105.860 mW at full
load with 1.44% with no input and 1.68% with the display off. No whole sign-off of this
layout was run.
