Run 010: global routing blocked by the power grid's vias
========================================================

Run 010 took the tree of run 009 (at 800 um) to global routing. It ended with overflow on
68,437 gcell edges and the router's verdict that detailed routing could not close:

::

  Metal2          281211        154433           54.92%             0 / 14 / 27991
  Metal4          803792        200206           24.91%             0 / 12 / 33512
  Total          2968448       1037606           34.95%            19 / 26 / 68437
  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 279%

Nearly all of it was on the two vertical layers, while the whole die used 35% of its tracks.
Less derating (0.3 on Metal2 and Metal3, 0.1 above, then 0.15 and 0.05) left 61,366 and a
similar figure, and a longer search changed nothing, so the shortage was not in the
settings. A map of the overflow in 100 um squares showed it spread over the whole centre
band, not only in the gaps between the SRAMs.

The power grid's Metal5 straps lay right over Metal1 rails, and the grid joined Metal1 to
Metal5. Where a strap covers a rail of its own net, the grid generator stacks vias from
Metal1 to Metal5 along the whole overlap:

::

  via1_2_2928000_440_1_7141_410_410    30 (and the same on Via2 to Via4)

Each such row, 2,928 um long, closes every Metal2 and Metal4 track that would cross it, so
no vertical wire could pass a strap. With those vias removed from the run's database alone,
global routing ended with one gcell edge over by one track.

The Metal5 straps now lie between two rails, a pair within one row (offset 16.9 um, so the
strap edges clear the rails by 0.56 um). The rails rise to TopMetal1 through its crossings.
Two rows of 15 um in the gaps between the outer SRAMs, under the keep-outs, then had no strap
at all and stopped the grid generator (PDN-0179), so they are no longer made.

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflowing gcell edges
     - Detailed routing
   * - straps over rails (run 010)
     - 68,437
     - not started
   * - straps between rails (run 011)
     - 7, all within free tracks
     - 0 violations
