set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# wires are extracted by OpenROAD with the kit's rules and the slow corner's extra capacitance, as the
# sign-off extracts them; the router's own extraction at nominal gave the lane product paths about 10% less
# capacitance and up to 0.22 ns more slack
proc extract_wires {} {
  set def $::env(WORK)/route_eco.def
  write_def $def
  exec env DEF=$def SPEF=$::env(WORK)/route_eco.spef openroad -exit -no_init $::env(PROJECT_FLOW)/extract.tcl \
    > $::env(WORK)/route_eco_extract.log 2>@1
  read_spef $::env(WORK)/route_eco.spef
  report_worst_slack -max
  report_tns
}
extract_wires

# the last setup misses lie on long wires from small cells, so each path under the margin gets a buffer beside
# the driver of its slowest long data wire; every other cell stays where it is, and only the new buffers and
# their nets are placed and routed again
proc wire_reach {net driver} {
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $reach
}
source $::env(PROJECT_FLOW)/layers.tcl
source $::env(PROJECT_FLOW)/global_route.tcl
set setup_margin 0.03
set least_reach 50
set least_slew 0.3
set least_reach_dbu [ord::microns_to_dbu $least_reach]

proc buffer_slow_wires {margin least_reach least_slew} {
  set buffered {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 10] {
    set slowest {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set reach [wire_reach [$iterm getNet] $iterm]
      set slew [get_property $pin slew_max]
      if {$reach >= $least_reach && $slew >= $least_slew && ($slowest eq {} || $slew > [lindex $slowest 0])} {
        set slowest [list $slew $iterm $reach]
      }
    }
    set end "[get_full_name [$path_end pin]] slack [format %.3f [sta::time_sta_ui [$path_end slack]]]"
    if {$slowest eq {}} {
      puts "route ECO: $end, no slow wire, left as it is"
      continue
    }
    set net [[lindex $slowest 1] getNet]
    if {[dict exists $buffered [$net getName]]} {
      continue
    }
    lassign [[[lindex $slowest 1] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name route_eco_buf \
                  -net_name route_eco_net
    dict set buffered [$net getName] 1
    puts "route ECO: $end, [$net getName] of [ord::dbu_to_microns [lindex $slowest 2]] um\
          and [format %.3f [lindex $slowest 0]] ns slew buffered"
  }
  return [dict size $buffered]
}

# one pass buffers, places, routes and extracts again; further passes put buffers on wires that needed none
# and lost slack
for {set pass 1} {$pass <= 1} {incr pass} {
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  buffer_slow_wires $setup_margin $least_reach_dbu $least_slew
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  puts "route ECO: pass $pass, [dict size $added] buffers added"
  if {[dict size $added] == 0} {
    global_route -end_incremental
    break
  }

  # fillers beside each new buffer make room for it
  set bin [ord::microns_to_dbu 10.0]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend fillers "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
    }
  }
  set nets {}
  dict for {name inst} $added {
    lassign [$inst getLocation] x y
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
        if {[dict exists $fillers $key]} {
          foreach filler [dict get $fillers $key] {
            odb::dbInst_destroy $filler
          }
          dict unset fillers $key
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    $inst setPlacementStatus PLACED
  }

  # every other cell holds its place while the buffers are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  check_placement

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route ECO: pass $pass, [dict size $nets] nets rerouted"
  global_route -end_incremental
  global_connect
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_placement
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)
  }
  check_antennas
  check_placement

  extract_wires
}

write_db $::env(OUT_ODB)
