# The fast-attack revision as a metal-only change of the base: the netlist patch is made on the base's routed
# database, each cell that it makes is mapped onto an unused spare of the same type, and only the nets whose pins
# changed are routed again. No cell is added, moved, removed or resized: a new register is a spare flop that the
# patch chose on its clock branch, and a base gate that the change no longer needs keeps its inputs.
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

# the base's cells, by name, master and place, to show at the end that none changed
proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [cell_table]
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

source $::env(PROJECT_FLOW)/layers.tcl
source $::env(PROJECT_FLOW)/global_route.tcl
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

# unused spares by master: every input on a spare tie net and every output open
proc tie_net {net} {
  return [expr {$net ne "NULL" && [string match *.spare_tie_net_* [$net getName]]}]
}
proc unused_spare {inst} {
  if {![string match *.spare_* [plain [$inst getName]]] || [string match *.spare_tie_* [plain [$inst getName]]]} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set free {}
foreach inst [$block getInsts] {
  if {[unused_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# the netlist patch (eco_nets names the nets whose pins it changes) and the readback, as new cells for now
source $::env(EDITS)
source $::env(PROJECT_ECO)/readback.tcl

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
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

# each new cell takes the unused spare of its type nearest the mean place of the placed cells that it joins;
# cells that join only new cells wait for a later round
set rerouted {}
set used {}
set round 0
while {[llength $new_cells]} {
  incr round
  if {$round > 16} {
    error "metal-only: [llength $new_cells] cells have no placed neighbour after 16 rounds"
  }
  set waiting {}
  set mapped 0
  foreach inst $new_cells {
    set place [mean_place $inst]
    if {$place eq {}} {
      lappend waiting $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      error "metal-only: no unused spare $master for [plain [$inst getName]]"
    }
    lassign $place x y
    set best ""
    set best_distance 0
    foreach spare [dict get $free $master] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    # the spare's pins leave their tie nets and take the new cell's nets
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    # the spares are held against repair in the base; the hold is lifted while their pins move
    $best setDoNotTouch 0
    foreach {pin net} $pins {
      set spare_pin [$best findITerm $pin]
      set old [$spare_pin getNet]
      if {$old ne "NULL"} {
        lappend rerouted [$old getName]
        $spare_pin disconnect
      }
      [$inst findITerm $pin] disconnect
      $spare_pin connect $net
      lappend rerouted [$net getName]
    }
    $best setDoNotTouch 1
    lappend used [list [plain [$inst getName]] [plain [$best getName]] $master [expr {$best_distance / 1000.0}]]
    odb::dbInst_destroy $inst
    incr mapped
  }
  puts "metal-only: round $round mapped $mapped cells onto spares, [llength $waiting] wait"
  if {!$mapped && [llength $waiting]} {
    error "metal-only: [llength $waiting] cells have no placed neighbour"
  }
  set new_cells $waiting
}

set report [open $::env(ECO_BUILD)/spares_used.rpt w]
puts $report "# new cell, spare that it takes, type, distance from the mean place of the cells it joins (um)"
foreach line $used {
  puts $report [join $line " "]
}
close $report
set by_type {}
foreach line $used {
  dict incr by_type [lindex $line 2]
}
dict for {master count} $by_type {
  puts "metal-only: spares used $master $count"
}
puts "metal-only: spare cells used [llength $used]"

# wires of every net whose pins changed: the patch's, the spares' new nets and the tie nets that they left
set nets {}
foreach name [concat $eco_nets $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    continue
  }
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted [dict size $nets]"
global_route -end_incremental
global_connect

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_BUILD)/route_drc.rpt
puts "antenna violations [check_antennas]"

# no cell added, removed, moved or resized
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
set after [cell_table]
set changed 0
dict for {name entry} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
    puts "metal-only: cell $name changed"
    incr changed
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    puts "metal-only: cell $name added"
    incr changed
  }
}
puts "metal-only: cells added, removed, moved or resized $changed"
if {$changed} {
  error "metal-only: the change is not in metal alone"
}

write_db $::env(OUT_ODB)
