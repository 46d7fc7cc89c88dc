Run 028: the first base with spares and the first metal-only revision
=====================================================================

The base built with the first pools (commit ``995c5d1``: 508 spares and 142 tie cells), and
the fast-attack revision made on it in metal alone by the stage of commit ``199e5df``
(``make eco-gds``). The base's last setup stage ended at +0.05 ns (its own extraction).
No spare lies in an SRAM keep-out after the third round of moves out of them.

The patch gave the 37 new registers 37 spare flops, each on the branch of the base
registers beside which synthesis put it, and made 188 gates; the readback made 46. The
stage mapped all 234 onto spares of their types in one round (89 INV, 52 AOI22, 37 NAND2,
22 OAI21, 22 NOR2, 6 AOI21, 6 BUF2), kept 53 base gates that the change no longer needs
with their inputs and cut 16 output nets, and routed 524 nets again with 0 violations and
0 antenna violations. It found no cell added, removed, moved or resized.

``signoff run signoff/lde_eco.toml --only frozen,lock,design`` (``build/signoff/eco11_frozen``)
passed: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` 0 changes; cells
added, removed, resized and moved 0; nets rerouted 698.

Own checks of this revision (``make eco-checks``): insertion delay, clock reserve, the spare
pool (before its margin test existed), floorplan and scan targets (17 chains, 14,888 flops),
scan shift, the four-state run and power passed. Power at the typical corner: full load
105.487 mW, no input 1.594 mW (1.51%), display off 1.836 mW (1.74%), SRAMs 1.143 mW
(estimate). The equivalence check was stopped before it ended, with run 030.

What the mapping took from each pool was more than run 027's estimate in some types, since a
new cell takes the nearest spare of its type and the cells of one region draw on the pool
beside them. The margin test added to ``make check-spares`` afterwards (commit ``3defaf3``:
each pool at least 1.5 times what a change used of each type) fails on this layout for
eight types: AOI22 in ``u_map`` (18 for 14 used) and ``u_regfile`` (15 for 15), INV in
``u_map.u_filter`` (32 for 26) and ``u_regfile`` (45 for 41), and AOI21, NAND2, NOR2 and
OAI21 in ``u_map.u_filter``. The pools were grown to 1.5 times these uses (commit
``fab3449``, 575 spares).
