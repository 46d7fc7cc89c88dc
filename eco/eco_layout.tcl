set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(BASE_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# every base cell keeps its place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    error "[$inst getName] is locked in the base database"
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

source $::env(PROJECT_FLOW)/layers.tcl
source $::env(PROJECT_FLOW)/global_route.tcl
global_route -start_incremental

# scan inputs and the inputs of one-input cells before the patch, so that the chain links that it gives new
# registers can be taken back
set inputs_before {}
foreach inst [$block getInsts] {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  foreach iterm $inputs {
    set pin [[$iterm getMTerm] getName]
    if {[llength $inputs] == 1 || $pin eq "SCD"} {
      dict set inputs_before "[$inst getName]/$pin" [[$iterm getNet] getName]
    }
  }
}

# the netlist patch, which also names the nets whose pins it changes (eco_nets)
source $::env(EDITS)
source $::env(PROJECT_ECO)/readback.tcl

# new cells start at the mean place of the cells that they connect to
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
proc mean_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# a new register takes the place, clock leaf and scan link of an unused spare flop on its clock branch, so that
# no leaf gains a sink and no chain gains a link; the patch's own leaf and link for it are taken back first
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "undriven [$net getName]" }
    set inst [$driver getInst]
    # gates that share an enable net on one clock are one branch, since synthesis splits a large enable group
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set enable [[$inst findITerm GATE] getNet]
      set enable [expr {$enable eq "NULL" ? [$inst getName] : [$enable getName]}]
      return "$enable, [clock_source [[$inst findITerm CLK] getNet]]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "cell [$inst getName]" }
    set net [[lindex $inputs 0] getNet]
  }
  return "deep [$net getName]"
}

set new_registers [lsort [dict keys $eco_places]]
set chain_roots {}
foreach name $new_registers {
  set net [[[$block findInst $name] findITerm SCD] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $eco_places [string map {\\ {}} [[$driver getInst] getName]]]} break
    set net [[[$driver getInst] findITerm SCD] getNet]
  }
  dict set chain_roots $name $net
}
# the nets that a chain's root reaches through buffers and inverters, such as a hold buffer that drives the next
# scan input and logic as well, where the patch moved only the scan input
proc chain_nets {net} {
  set found [list [$net getName]]
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 64} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { incr inputs }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
      }
      if {$inputs == 1 && $output ne "NULL" && [lsearch -exact $found [$output getName]] < 0} {
        lappend found [$output getName]
        lappend pending $output
      }
    }
  }
  return $found
}

foreach name $new_registers {
  set inst [$block findInst $name]
  set root [dict get $chain_roots $name]
  set links [chain_nets $root]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $inputs_before $key] && [lsearch -exact $links [dict get $inputs_before $key]] >= 0} {
      set before [$block findNet [dict get $inputs_before $key]]
      $iterm disconnect
      $iterm connect $before
      lappend eco_nets [$before getName]
    }
  }
  [$inst findITerm SCD] disconnect
  lappend eco_nets [$root getName]
}

# spare flops whose data input is still tied, by clock branch as the layout has it
set spare_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *.spare_flop_* $name] || [$inst findITerm CLK] eq "NULL"} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![string match *spare_tie_net* [$data getName]]} continue
  dict set spare_flops $name [list $inst [clock_source [[$inst findITerm CLK] getNet]]]
}

# the spare of the register's own unit first, then the one nearest the place that the patch chose
set spare_ties {}
foreach name $new_registers {
  set inst [$block findInst $name]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set unit [regsub {\.[^.]*$} $name {}]
  lassign [dict get $eco_places $name] want_x want_y
  set best {}
  dict for {spare entry} $spare_flops {
    lassign $entry candidate candidate_source
    if {$candidate_source ne $source} continue
    lassign [$candidate getLocation] x y
    set cost [list [expr {[string first "$unit.spare_flop_" $spare] != 0}] \
      [expr {abs($x - $want_x) + abs($y - $want_y)}] $spare]
    if {$best eq {} || [lindex $cost 0] < [lindex $best 0] ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best $cost
    }
  }
  if {$best eq {}} { error "eco: no unused spare flop on the clock branch of $source for $name" }
  set spare [lindex $best 2]
  set spare_inst [lindex [dict get $spare_flops $spare] 0]
  dict unset spare_flops $spare

  foreach pin {CLK SCE SCD} {
    set net [[$spare_inst findITerm $pin] getNet]
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend eco_nets [[[$inst findITerm $pin] getNet] getName]
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm $pin] connect $net
    lappend eco_nets [$net getName]
  }
  set output [[$inst findITerm Q] getNet]
  set spare_output [[$spare_inst findITerm Q] getNet]
  if {$spare_output ne "NULL"} {
    foreach iterm [$spare_output getITerms] {
      if {[$iterm getInst] eq $spare_inst} continue
      $iterm disconnect
      $iterm connect $output
    }
    foreach bterm [$spare_output getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
  }
  lappend eco_nets [$output getName]
  lappend spare_ties [[$spare_inst findITerm D] getNet]

  set place [$spare_inst getLocation]
  set orient [$spare_inst getOrient]
  odb::dbInst_destroy $spare_inst
  if {$spare_output ne "NULL"} { odb::dbNet_destroy $spare_output }
  # the orientation first, since the location is the corner of the placed outline
  $inst setOrient $orient
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
  puts "fallback: $name takes $spare on [[[$inst findITerm CLK] getNet] getName] ($source)"
}
puts "fallback: [llength $new_registers] new registers on spare flops"

# cells whose inputs are new cells too take two rounds to settle
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $eco_places [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set place [mean_place $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "ECO cell [$inst getName] has no placed neighbour"
  }
}

# room: fillers near each new cell go, and the gaps are filled again after placement
set bin [ord::microns_to_dbu 10.0]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fillers "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }
}
set removed_fillers 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  for {set dx -5} {$dx <= 5} {incr dx} {
    for {set dy -5} {$dy <= 5} {incr dy} {
      set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
      if {![dict exists $fillers $key]} {
        continue
      }
      foreach filler [dict get $fillers $key] {
        odb::dbInst_destroy $filler
        incr removed_fillers
      }
      dict unset fillers $key
    }
  }
}
# unused combinational spares near the new cells give up their places too, with a tie cell that holds nothing more
set removed_spares 0
set spare_bin {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *.spare_* $name] || [string match *.spare_tie_* $name] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match *.spare_tie_net_* [$net getName]])} { set unused 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set unused 0 }
  }
  if {$unused} {
    lassign [$inst getLocation] x y
    dict lappend spare_bin "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }
}
set tie_nets {}
foreach net $spare_ties {
  dict set tie_nets [$net getName] $net
}
# only in the 30 um square around each new cell, so that the pool's other spares stay
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
      if {![dict exists $spare_bin $key]} {
        continue
      }
      foreach spare [dict get $spare_bin $key] {
        foreach iterm [$spare getITerms] {
          if {[$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] [$iterm getNet] }
        }
        $spare setDoNotTouch 0
        odb::dbInst_destroy $spare
        incr removed_spares
      }
      dict unset spare_bin $key
    }
  }
}
dict for {name net} $tie_nets {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && $tie ne ""} {
    $tie setDoNotTouch 0
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed_spares
  } else {
    # a tie net that lost a load is routed again
    lappend eco_nets $name
  }
}
puts "ECO cells [llength $new_cells], fillers removed $removed_fillers, unused spares and their tie cells removed $removed_spares"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

# wires of every net whose pins changed
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted [llength $eco_nets]"
global_route -end_incremental
global_connect

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_BUILD)/route_drc.rpt

# rerouted wires can break antenna rules again
if {[check_antennas] > 0} {
  repair_antennas
  detailed_placement
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_BUILD)/route_drc.rpt
}
check_antennas
check_placement

write_db $::env(OUT_ODB)
