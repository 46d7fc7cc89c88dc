Run 041: first base 1.2 candidate, its metal-only build and the fallback
=======================================================================

The first candidate for base 1.2 is release 1.1's RTL with the inferred gates of run 037,
the sized tree of run 039 and the spare flops on named clock nets (commit ``fb3c48c``):
each pool's flops hang on the ungated ring clock, the shadow gate's output or the root
gate's output, whichever covers every load of the register that each will hold. It was
built at eight threads (``make gds``, about two minutes from synthesis to GDS) and judged
with ``--only power,slack,clocks,electrical`` and ``--only
gatesim,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,ir,corners,parasitics,sdc,constrained,exceptions``,
all of which passed, and with the own insertion, leaf and spare checks.

The spare check traced each spare flop's clock back through its buffers to the first gate
or port: 18 flops of ``u_regfile`` from ``ring_clk`` through 6 cells, 18 of ``u_shadow``
from the shadow gate through 8, and the 20 of ``u_map`` and ``u_map.u_filter`` from the
root gate through 9. On a copy of the layout with one ``u_map`` spare flop moved to the
output of an inferred gate (``clockgate$_100``, below the root gate) it failed::

  FAIL u_map.spare_flop_0 is clocked from clock gate clockgate$_100 through 0 buffers and
  inverters, not from clock gate u_root_gate.u_cell
  FAIL spare pool: 1 failed

The metal-only fast attack on this base first broke scan chain 5: the patch's one rewire
moved every load of ``u_map.scene_cut``'s output to a new cone, the chain's next scan input
with them (``chain 5 after u_map.scene_cut: net _000302_ leads to nothing``, own scan-shift
check). The rewire now leaves scan inputs on their net (commit ``17cb5d6``), and the build
passed frozen, electrical, slack, power (103.39 mW) and clocks, with 0 cells added,
moved, removed or resized and hold of +0.055 ns (func) and +0.056 ns (shift) at the fast
corner. The same patch work found that the ECO netlist's clock gates were compared by
name, which fails once synthesis numbers them afresh, and that the register-enable RTL of
run 040 gated 48 filter registers that its base left ungated; both are handled there.

The metal-only build used more than two thirds of two spare types, which the spare check
fails on (the design review's L9)::

  FAIL pool u_regfile holds 8 sg13g2_a21oi_1, under 1.5 times the 6 used
  FAIL pool u_shadow holds 12 sg13g2_inv_1, under 1.5 times the 11 used

No pool used a delay cell or an antenna diode, and at most 3 of each pool's buffers. The
pools are sized again from these uses: 9 AOI21 in ``u_regfile`` and 17 inverters in
``u_shadow`` (run 042).

The fallback placement ECO, built on this base with the spare-flop rule, put its 37 new
registers in the places, leaves and scan links of 37 spare flops, and its own check
passed (no leaf over 8, each register on its spare's leaf and in its chain). The check
failed on a copy with one new register moved to a full leaf::

  FAIL core_clk: clknet_leaf_1000__001156_ drives 9 loads, limit 8
  FAIL u_map.pass_fast_threshold\[0\]$_DFFE_PP1P_ is on leaf clknet_leaf_1000__001156_,
  its spare u_map.spare_flop_0 on clknet_leaf_644__001156_

Frozen (with the removed spare flops and the new registers excepted from the clock tree),
electrical and slack passed, with 213 cells added or moved and 396 removed. Its first build
stopped in the flow's final report, since the base's constraints take
``u_regfile.spare_flop_14`` as the ring clock's mean arrival and the fallback had removed
it; the register in its place now stands in.

.. list-table:: Base 1.2's first candidate
   :header-rows: 1

   * - Figure
     - Run 039 (tree only)
     - Base
     - Metal-only fast attack
   * - Power at sign-off
     - 102.50 mW
     - 103.37 mW
     - 103.39 mW
   * - Clock network, registers, logic, SRAMs
     - 20.86, 63.52, 17.37, 0.75 mW
     - 21.56, 63.71, 17.35, 0.75 mW
     - not split
   * - Setup slack, func slow / shift slow
     - +0.081 / +3.699 ns
     - +0.108 / +3.922 ns
     - +0.108 / +2.864 ns
   * - Hold slack, fast corner, func / shift
     - +0.051 / +0.051 ns
     - +0.056 / +0.056 ns
     - +0.055 / +0.056 ns
   * - Worst insertion, ``core_clk`` / ``ring_clk``
     - 2.066 / 1.378 ns
     - 1.977 / 1.170 ns
     - not run
   * - Clock skew, port register skew, slew
     - 0.303, 0.126 ns, 98.7 ps
     - 0.261, 0.130 ns, 102.0 ps
     - 0.280, 0.130 ns, 102.0 ps
   * - Leaves ``core_clk`` / ``ring_clk``
     - 1,886 / 115
     - 1,844 / 128
     - the base's
