# The last hold misses at the fast corner, mended on the routed database after the setup stage. The wires are
# extracted with the kit's rules and 12% less capacitance, as the sign-off takes the fast corner, in a session
# with only the fast corner's libraries loaded. Paths under the margin get delay from the repair's hold buffers;
# every other cell holds its place, and only the new cells' nets are routed again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# fast corner
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

proc extract_wires {} {
  set def $::env(WORK)/hold_eco.def
  write_def $def
  exec env DEF=$def SPEF=$::env(WORK)/hold_eco.spef VIEW_CORNER=fast CAPACITANCE=0.88 openroad -exit -no_init \
    $::env(PROJECT_FLOW)/view_spef.tcl > $::env(WORK)/hold_eco_extract.log 2>@1
  read_spef $::env(WORK)/hold_eco.spef
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "hold ECO: worst hold slack [format %.3f $worst] ns at the fast corner"
  return $worst
}

# the sign-off's margin is 0; the stage keeps 30 ps in hand for the difference between its extraction and the
# sign-off's
set hold_margin 0.03
set worst [extract_wires]
if {$worst < $hold_margin} {
  source $::env(PROJECT_FLOW)/layers.tcl
  source $::env(PROJECT_FLOW)/global_route.tcl
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 \
                      -endpoint_path_count 1] {
    puts "hold ECO: [get_full_name [$path_end pin]] slack [format %.3f [sta::time_sta_ui [$path_end slack]]]"
  }
  # the fillers go first, since the repair places its cells where the rows are free and took a delay cell for an
  # SRAM pin several hundred microns away
  remove_fillers
  repair_timing -hold -hold_margin [expr {$hold_margin + 0.02}] -skip_pin_swap
  # resized cells are legalized and routed again with the new ones
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set added $name $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set added $name $inst
      incr resized
    }
  }
  puts "hold ECO: [expr {[dict size $added] - $resized}] cells added, $resized resized"

  set nets {}
  dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    $inst setPlacementStatus PLACED
  }

  # every other cell holds its place while the new cells are legalized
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
  set far 0
  dict for {name inst} $added {
    lassign [$inst getLocation] x y
    set load_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set box [$load getBBox]
            lappend load_x [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
          }
        }
      }
    }
    if {[llength $load_x] && [tcl::mathfunc::min {*}$load_x] > [ord::microns_to_dbu 200.0]} { incr far }
  }
  puts "hold ECO: $far new or resized cells more than 200 um from every cell that they drive"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  check_placement

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold ECO: [dict size $nets] nets rerouted"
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
} else {
  puts "hold ECO: 0 cells added"
}

write_db $::env(OUT_ODB)
