# run by tests/check_route.py, which reads its RESULT lines; DEF, SPEF, MODE, SDC and LAYOUT come from it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc result {args} { puts "RESULT [join $args]" }

# both corners, macros by their own views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the layout checks run in the first mode's session only
if {$::env(LAYOUT)} {

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { result macro_unfixed $name [$inst getPlacementStatus] }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    result macro_outside $name
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { result macro_off_grid $name }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      result macro_overlap $name $other
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macros [expr {[llength $boxes] / 2}]

# supplies: every supply pin on a supply net, and each net a connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr loose
      if {$loose <= 20} { result supply_unconnected [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
}
result supply_pins_unconnected $loose
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { result supply_grid_broken $net [string map {"\n" " "} $message] }
}

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { result unrouted_net [$net getName] }
  }
}
result unrouted_nets $unrouted
}

# the router's own extraction, for both corners
read_spef $::env(SPEF)
# drivers of unread SRAM outputs have no wire and need none
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers} $text]} {
  set unannotated 0
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  result unannotated_drivers $unannotated
}

# constraints as the mode reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# In shift mode scan_en holds every functional input of the flops, so only the main mode counts.
# There a scan input is no endpoint while its flop's scan enable is held at 0.
if {$::env(MODE) eq "func"} {
  with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
  set count 0
  set held 0
  set bounded 0
  foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} continue
    if {[regexp {^(.*)/SCD$} $name -> flop]} {
      set enable [get_pins -quiet $flop/SCE]
      if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
        incr held
        continue
      }
    }
    # the timer lists a data pin that only an unclocked input reaches, such as the first stage of a reset's
    # synchronizer in the other domain, though a set_max_delay times it; such a pin counts when that path is met
    if {[regexp {/D$} $name]} {
      with_output_to_variable path { report_checks -to [get_pins $name] -format full }
      if {[regexp {\mmax_delay\M} $path] && [string match "*(MET)*" $path]} {
        incr bounded
        continue
      }
    }
    incr count
    if {$count <= 20} { result unconstrained $name }
  }
  result unconstrained_endpoints $count
  result held_scan_inputs $held
  result max_delay_endpoints $bounded
}

# slack by corner
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  result slack $::env(MODE) $corner [format %.3f $setup] [format %.3f $hold] [format %.3f $tns]
}
