# A metal-only trial on the base with spares: one load of a register output is moved behind two spare inverters in
# series, so that the function stays, and the second inverter is renamed. The frozen check of the result shows how
# it matches cells (by name or by place) and what name a used spare may take.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(BASE_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(PROJECT_FLOW)/layers.tcl
source $::env(PROJECT_FLOW)/global_route.tcl
global_route -start_incremental

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "trial: no cell $name" }
  return $inst
}
# the register and one of its loads
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_regfile.cut_threshold\\\[0\\\]$*} [$inst getName]]} { set register $inst }
}
if {$register eq ""} { error "trial: no register u_regfile.cut_threshold\[0\]" }
set source [[$register findITerm Q] getNet]
set load ""
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { set load $iterm; break }
}
if {$load eq ""} { error "trial: [$register getName] has no functional load" }
set first [find u_regfile.spare_inv_1_0]
set second [find u_regfile.spare_inv_1_1]
set changed [list [$source getName]]
foreach spare [list $first $second] {
  $spare setDoNotTouch 0
  set input [$spare findITerm A]
  lappend changed [[$input getNet] getName]
  $input disconnect
}
set middle [odb::dbNet_create $block trial_middle]
set end [odb::dbNet_create $block trial_end]
[$first findITerm A] connect $source
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $end
puts "trial: [[$load getInst] getName]/[[$load getMTerm] getName] moves from [$source getName] behind two spare inverters"
$load disconnect
$load connect $end
lappend changed trial_middle trial_end
$second rename u_regfile.trial_inverter
puts "trial: u_regfile.spare_inv_1_1 takes the name u_regfile.trial_inverter"

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(TRIAL_DIR)/route_drc.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
write_def $::env(TRIAL_DIR)/trial.def
