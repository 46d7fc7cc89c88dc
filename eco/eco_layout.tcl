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
# a new register takes the free stretch of a row nearest the register whose clock leaf and scan chain it joins,
# which the patch chose (eco_places); it is set in the row's orientation and held there while the other new cells
# are legalized around it, since a smaller cell that starts on it would otherwise push it far away
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row starts at y $y"
}
dict for {name place} $eco_places {
  set inst [$block findInst $name]
  # the orientation first, since the location is the corner of the placed outline
  $inst setOrient [row_orient [lindex $place 1]]
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
}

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
