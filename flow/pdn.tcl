# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows in the narrow gaps between outer SRAMs lie under the keep-outs and hold no cell. Their
# rails would cross no strap, so the rows go.
set block [ord::get_db_block]
set narrow [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $narrow} { odb::dbRow_destroy $row }
}

# core grid, with the TopMetal1 straps as the block's supply pins
# The Metal5 straps lie between rails, a pair within one row. A strap over a rail would be
# joined to it by vias along its whole length, and that row of vias shuts every vertical track
# on Metal2 and Metal4 across the die. The rails rise to TopMetal1 where its straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -offset 16.9 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their supply pins run upright on Metal4 and stop short of the array supply, so the
# Metal5 straps are close enough to cross both parts of every pin
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
