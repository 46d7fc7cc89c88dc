Run 050: the fallback placement ECO on base 1.3
================================================

The fallback, the fast attack placed and routed as new cells on the base's final database
(``make eco-gds ECO_METAL=0 ECO_BUILD=build/eco_placed``), was built on base 1.3's layout
of run 048 in 3 minutes and judged with ``--only frozen,slack,electrical,goals,placement,bench,power,size``
and the own leaf and scan-shift checks. It is not shipped.

::

  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  figures: power_mw=102.46 setup_slack_ns=0.09554 hold_slack_ns=0.060009
           eco_cells_added_or_moved=208 eco_cells_removed=420 eco_cells_resized=0
  PASS fallback leaves: 0 failed

The scan shift check failed::

  14903 scan flops, 14352 on chains
  scan chains: chain 16 after \u_regfile.attack[0]$_DFFE_PP_: net \u_regfile.attack[0] leads to nothing

In the base, ``u_regfile.attack[0]`` feeds the scan input of
``u_regfile.u_status_sync.capture[26]``, the first stage of the acknowledge's
synchronizer. The fallback's final DEF holds no such instance, though the patch report
lists no base register outside the ECO netlist but the 56 spare flops, and the
metal-only revision keeps the flop and passes scan shift. The step that removed it was
not traced, and the fallback stays failing on base 1.3.
