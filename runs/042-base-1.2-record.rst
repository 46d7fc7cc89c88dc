Run 042: base 1.2 and its metal-only fast attack, whole sign-off with --record
===============================================================================

Base 1.2 is release 1.1's RTL with the inferred clock gates of run 037, the sized tree of
run 039, the spare flops on named clock nets of run 041, the pools sized again from the
metal-only builds, no spare in a port register's row, and a hold stage that removes the
fillers before its repair. Its first three builds after run 041 each failed one check and
were mended before the next:

- the pass registers' pool of AOI22 and the shadow gate's pool of inverters ran over two
  thirds in the metal-only builds (15, 17 and 20 of 24 to 27 AOI22; 11 to 14 of 12 to 21
  inverters), since the mapping takes the nearest spare of a type and those pools took
  more of their neighbours' share as they grew; they now hold 38 and 24;
- one spare inverter stood 1.4 um from the port register ``u_ring_node.ring_out_data[1]``,
  inside the row that the specification keeps free, and spares now move out of the rows
  of port registers as out of the SRAMs' keep-outs;
- the hold stage's repair placed a delay cell for ``u_map.u_bank1_1``'s ``A_DIN[17]`` and
  ``A_ADDR[8]`` about 900 um from the pins, which took their slew to 1.148 ns at the slow
  corner against 0.595 ns (``electrical``); with the fillers removed before the repair the
  cells stand beside the SRAM and the electrical check passes.

The layouts were built at eight threads from the files of commit ``4341cbd``, and both
revisions were judged with ``signoff run ... --record -j 4``, one after the other (the base
at ``4341cbd``, the fast attack at ``d8d8157``, whose changes are the own equivalence
check's), which renewed ``runs/signoff.csv`` with every figure, the bench's included.
Base::

  PASS  mutants      2 of 2 items passed, 1857 s
  PASS  gatesim      24 of 24 items passed, 1708 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=103.46 period_ns=7.8125 setup_slack_ns=0.08334 hold_slack_ns=0.091028 ...
  SIGNOFF PASS lde: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Base 1.1 against base 1.2 at sign-off
   :header-rows: 1

   * - Figure
     - Base 1.1 (run 033)
     - Base 1.2
   * - Power, workload (clock, registers, logic, SRAMs)
     - 120.05 mW (25.15, 77.08, 17.07, 0.75)
     - 103.46 mW (21.75, 63.70, 17.25, 0.75)
   * - Power in a 4K frame (estimate of the power table)
     - 125.77 mW
     - 109.47 mW
   * - Internal, switching, leakage
     - 89.92, 30.10, 0.028 mW
     - 75.71, 27.72, 0.028 mW
   * - Setup slack, func slow / typical / fast
     - +0.191 ns, not kept, not kept
     - +0.083, +1.992, +2.812 ns
   * - Setup slack, shift slow
     - +2.819 ns
     - +3.497 ns
   * - Hold slack, fast corner, func / shift
     - +0.044 / +0.044 ns
     - +0.091 / +0.091 ns
   * - Worst insertion, ``core_clk`` / ``ring_clk`` (own check)
     - 2.028 / 0.966 ns
     - 2.167 / 1.382 ns
   * - Mean clock arrival at the sign-off, slow corner, ``core_clk`` / ``ring_clk``
     - not kept
     - 1.962 / 1.394 ns
   * - Clock skew, port register skew, clock slew
     - 0.279, 0.093 ns, 122.7 ps
     - 0.377, 0.120 ns, 101.7 ps
   * - Synthesized cells, placed cells, utilization
     - 101,228, 117,674, 67.4%
     - 94,757, 113,659, 67.0%
   * - Mutants, coverage
     - 26 of 30, 20 of 20; 100% and 99.7%
     - 26 of 30, 20 of 20; 100% and 99.7%

The root gate's enable is clocked 13 ps from the pin and the shadow gate's at 0.505 ns,
and setup and hold pass at both gates in both modes at every corner. Clock power by
branch: 19.56 mW in the root gate's tree (1,797 buffers and inverters, 9,902 sinks), 0.40
mW in the ring clock's, 1.48 mW in the trees below the 428 inferred gates and 0.31 mW
before any gate.

Base 1.2's power by unit against base 1.1, from the power table of each run (the
floorplan document's "Power" gives the whole table):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base 1.1
     - Base 1.2
     - Cause
   * - four lanes
     - 73.13 mW
     - 72.81 mW
     - the tree
   * - lanes' shared registers
     - 6.35 mW
     - 3.19 mW
     - inferred gates of the tables
   * - map engine's own registers
     - 8.65 mW
     - 7.69 mW
     - inferred gates of the pass settings
   * - filter, blurs, interpolator
     - 18.05 mW
     - 8.16 mW
     - inferred gates of the window and coefficient registers
   * - pooling
     - 4.14 mW
     - 2.93 mW
     - inferred gates of the stage registers

Each saving also holds for a 4K frame, where the map engine's passes are idle for all
but the vertical blank.

The fast attack, made in metal on this base (``make eco-gds``): 37 spare flops and 163 spare gates used, 0
cells added, moved, removed or resized, and the frozen check against the base with no
exception passed (``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``).
The frozen check counts 566 nets routed again, the metal-only stage 374: the stage counts
the nets whose pins it changed, and the check also counts the nets whose wires the router
moved beside them, as release 1.1's counts were reconciled (the ECO document's
"Disturbance counts"); release 1.2's were not traced net by net::

  PASS  frozen       5 of 5 items passed, 312 s
  PASS  mutants      2 of 2 items passed, 1964 s
  figures: ... power_mw=103.48 ... setup_slack_ns=0.083337 hold_slack_ns=0.091027 ...
    eco_cells_added_or_moved=0 eco_cells_removed=0 eco_cells_resized=0 eco_nets_rerouted=566
  SIGNOFF PASS lde-eco: 31 passed; not applicable: levels, faults, record

.. list-table:: The fast attack on base 1.1 and on base 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 033)
     - On base 1.2
   * - Power at sign-off, workload
     - 120.08 mW
     - 103.48 mW
   * - Setup slack, func slow / shift slow
     - +0.191 / +1.002 ns
     - +0.083 / +2.138 ns
   * - Hold slack, fast corner, func / shift
     - +0.042 / +0.042 ns
     - +0.091 / +0.091 ns
   * - Clock slew, skew, port register skew
     - 122.7 ps, not kept, not kept
     - 100.5 ps, 0.372, 0.121 ns
   * - Spare cells used
     - 37 flops, 236 gates
     - 37 flops, 163 gates
   * - Mutants, coverage
     - 26 of 30, 20 of 20; 100% and 99.7%
     - 26 of 30, 20 of 20; 100% and 99.7%

The own checks on this layout passed: spare pool (at most two thirds of each type used;
the pass registers' pool 12 of 38 AOI22, the shadow gate's 12 of 24 inverters), scan shift
through all 17 chains, four-state, power (96.70 mW full load, 1.67% with no input, 1.92%
with the display off) and equivalence with the ECO RTL (221 s, after the checker had ended
undecided three times without the spares' register names). The fallback placement ECO on
this base put its 37 registers in the places, leaves and scan links of 37 spare flops,
with 208 cells added or moved and 406 removed; its frozen, slack and electrical checks,
its own leaf check and scan shift passed.
