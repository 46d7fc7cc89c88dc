Run 008: the committed RTL placed
=================================

Run 008 placed the RTL of commit a80bcd3, synthesized in run 006, at flow commit 544ccef.
Timing is the slow corner (1.08 V, 125 C) in functional mode, with ideal clocks, 5% OCV
derates, 0.23 ns of setup uncertainty, scan flops and clock gates, and wires estimated from
the placement. It meets the 7.8125 ns period with 0.404 ns to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS
     - +0.404 ns, 0.000 ns
   * - Worst hold, ideal clocks
     - -0.276 ns (left to the clock tree and hold repair)
   * - Instances
     - 118,320, of which 15 SRAMs
   * - Area of cells and SRAMs
     - 3,819,096 um2
   * - Utilization
     - 62.4% at the start, 67.1% after placement
   * - Scan
     - 14,423 flops in 17 chains of 846 to 887
   * - Early sign-off
     - SIGNOFF PARTIAL: lock, exceptions, sdc and constrained passed
   * - Crossings on the placed netlist
     - 8 of 8 items passed, with the entries of ``signoff/lde.toml`` and this DEF as the
       layout

The worst path into each top-level unit, as ``flow/timing.tcl`` reports it in
``build/lde/place_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Path
   * - ``u_lanes``
     - +0.404
     - ``u_recip.quotient[6]`` to ``lower_product`` in lane 3: the scaling multiply, 37 cells
   * - ``u_map``
     - +0.489
     - SRAM read of ``u_bank0_3`` into ``bank_pin_data``
   * - ``u_update``
     - +0.988
     - port ``rx_valid`` to ``display_off``, through the frame-start load decision
   * - ``u_input``
     - +1.317
     - core reset release to ``in_pixel`` (recovery)
   * - ``u_shadow_gate``
     - +1.901
     - port ``rx_valid`` to the shadow clock gate's enable
   * - ``u_shadow``
     - +2.078
     - core reset release to ``cfg`` (recovery)
   * - top
     - +2.153
     - ``back_valid`` to its port (4.3 ns output budget)
   * - ``u_idle``
     - +2.245
     - port ``rx_valid`` to ``accepting``
   * - ``u_root_gate``
     - +2.531
     - port ``rx_valid`` to the root clock gate's enable

The synthesis estimate of run 006 saw the lanes' multiply 1.59 ns short; after placement
and repair it has 0.404 ns. It is the first path to watch once the clock tree adds skew and
the wires are extracted. Four of the paths start at ``rx_valid`` with its 3.1 ns input
delay, since the update and idle logic take the frame start from the port.

The crossings check first failed on two entries: the idle flag now has its own register
(``u_idle.idle``), and a shift-mode reset entry matched nothing, since the check searches
functional mode only. Both entries were mended.

Not checked in this run: the clock tree, hold, routing, extraction and every sign-off check
beyond the early ones and crossings.
