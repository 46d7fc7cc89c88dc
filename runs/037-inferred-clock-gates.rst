Run 037: inferred clock gates behind the reset synchronizers
============================================================

Base 1.1 draws 120.05 mW at sign-off on the bench's workload (run 031), and 77.08 mW of it
is in the flip-flops, nearly all of it the clock pins of registers that load every clock.
Synthesis already turned register enables into clock gates (``sg13g2_slgcp_1``, at least
4 and at most 10 registers each), but base 1.1 has only 15 of them, all on the pixel
input's ``rx_valid``::

  Note: [SEQ-011] module lde: 15 clock gates for 120 bits, of which 0 keep a multiplexer;
  no gate for 43 bits in small sets and 0 with a late or untimed enable; 49 register bits are kept

Synthesis gives no gate to a register whose asynchronous clear it cannot time. Every
register's clear comes from a reset synchronizer, whose own clear is a reset port under
the functional mode's ``set_max_delay -ignore_clock_latency`` exception and which
``scan_en`` opens in shift mode. A four-register test block showed it: with its reset
through such a synchronizer and that exception, no enable became a gate; with the reset
port and ``scan_en`` given an input delay and no exception, eight gates were inferred.

Fix (commits ``ebe34bc``, ``be51503``): synthesis reads its own constraints,
``constraints/lde_synth.sdc``, the functional mode with the reset ports and ``scan_en``
timed as inputs of ``core_clk`` in place of the exception. ``scan_en`` stays held at 0 by
case analysis, and layout and sign-off read the functional and shift constraints as
before. At most 8 registers stand behind an inferred gate, Liberty's fanout limit, so
that the gate drives its registers with no tree below it and takes the place of a leaf::

  Note: [SEQ-011] module lde: 428 clock gates for 3221 bits, of which 0 keep a multiplexer;
  no gate for 134 bits in small sets and 0 with a late or untimed enable; 49 register bits are kept
  Note: [FLOW-040] 94772 cells, 14832 of them registers, area 3444118.7; the clock of 7.81 ns
  is met with 0.02 ns to spare

The layout was built from that commit in ``build/p1`` (``make BUILD=build/p1 final``, eight
threads, final DEF SHA-256 ``84b60517...``) with release 1.1's flow otherwise unchanged,
and judged with ``signoff run ... --only power,slack,clocks,electrical`` and ``--only
gatesim,size,equiv,rtl,structure,crossings``, the insertion check and the equivalence
check.

.. list-table:: Base 1.1 against inferred gates
   :header-rows: 1

   * - Figure
     - Base 1.1 (run 031)
     - Run 037
   * - Inferred gates, register bits behind them
     - 15, 120
     - 428, 3,221
   * - Synthesized cells
     - 101,228
     - 94,772
   * - Power at sign-off, workload, typical corner
     - 120.05 mW
     - 103.98 mW
   * - Clock network, registers, logic, SRAMs
     - 25.15, 77.08, 17.07, 0.75 mW
     - 22.32, 63.63, 17.27, 0.75 mW
   * - Setup slack, functional mode, slow corner
     - +0.191 ns
     - +0.088 ns
   * - Hold slack, worst (shift mode, fast corner)
     - +0.044 ns
     - +0.035 ns
   * - Worst insertion delay, ``core_clk``, slow corner
     - 2.028 ns
     - 2.191 ns (behind an inferred gate)
   * - Clock skew, port register skew
     - 0.279, 0.123 ns
     - 0.288, 0.115 ns
   * - Worst clock-pin slew, typical corner
     - 122.7 ps
     - 112.8 ps

Electrical, slack, clocks, power, gatesim, size, structure, crossings and equiv passed,
and the equivalence check found the layout's netlist EQUIVALENT to the RTL, taking each
inferred gate as the enable of its registers. The power table (``tests/power_table.py``
on both sign-off outputs) puts the saving in the map engine's passes (vertical blur 5.1
mW, horizontal blur 3.4 mW), the lanes' table registers (3.1 mW), pooling (1.2 mW) and
smaller units; its estimate for a 4K frame falls from 125.8 to 110.0 mW, so the measure
saves power there as well.

The root gate's enable paths start about 10 ps after the pin, so the later mean arrival
of the registers behind the new gates cost them slack: the repair after the tree began at
-2.08 ns on ``u_root_gate.u_cell/GATE`` and ended at +0.25 ns, and hold repair added 776
buffers, most on SRAM data inputs. The layout's spare flops still take the clock net of
a reference register, which now puts some of them behind an inferred gate; run 037 is
therefore not a candidate for base 1.2 and had no other check.
