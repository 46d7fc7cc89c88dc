# usage: the layout tool with -exit -no_init tests/check_insertion.tcl, with DEF, SDC (modes as name=file, space
# separated), LIMIT in ns and, where parasitics are not to be extracted from the DEF, SPEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set limit $::env(LIMIT)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[catch {read_def $::env(DEF)} message]} { fail "cannot read $::env(DEF): $message" }

# wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 slow
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    fail "extraction: $message"
  }
}

# an unrouted or partly extracted layout would read as fast; drivers of unread SRAM outputs have no wire
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} { fail "no parasitic annotation report" }
set unannotated 0
foreach line [split $text "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} { fail "$unannotated loaded drivers have no parasitics" }

# clock pins of every register and SRAM
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -quiet "[$inst getName]/A_CLK"]
  if {$pin eq ""} { fail "[$inst getName] has no A_CLK pin" }
  lappend sram_clocks $pin
}
if {[llength $sram_clocks] != 15} { fail "[llength $sram_clocks] SRAM clock pins found, 15 expected" }

set failed 0
foreach entry $::env(SDC) {
  lassign [split $entry =] mode sdc
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} { fail "$mode: cannot read $sdc: $message" }
  set_propagated_clock [all_clocks]
  set pins [concat [all_registers -edge_triggered -clock_pins] $sram_clocks]
  if {[llength $pins] < 14000} { fail "$mode: only [llength $pins] clock pins found" }

  set worst {}
  set over 0
  set untimed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr untimed
      continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $worst $clock] || $arrival > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $arrival [get_full_name $pin]]
    }
    if {$arrival > $limit} { incr over }
  }
  if {$untimed} {
    puts "FAIL $mode: $untimed clock pins have no clock arrival"
    set failed 1
  }
  dict for {clock found} $worst {
    lassign $found arrival pin
    puts [format "%-6s %-9s worst insertion %.3f ns at %s" $mode $clock $arrival $pin]
  }
  puts [format "%-6s %d of %d clock pins over %.2f ns" $mode $over [llength $pins] $limit]
  if {$over} { set failed 1 }
  if {![dict size $worst]} {
    puts "FAIL $mode: no clock reaches a register"
    set failed 1
  }

  # insertion by gate level: the clock gates above each pin, through buffers and inverters
  set levels {}
  set gate_pins {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} continue
    set path {}
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        lappend path "port $net"
        break
      }
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
      }
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set gate [$inst getName]
        lappend path [expr {[string match *u_root_gate* $gate] || [string match *u_shadow_gate* $gate] ? $gate : "inferred"}]
        dict set gate_pins $gate [list [get_property [get_pins $gate/CLK] arrival_max_rise] \
          [get_property [get_pins $gate/GCLK] arrival_max_rise] [lindex $path end]]
        set net [[$inst findITerm CLK] getNet]
      } elseif {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
      } else {
        lappend path "cell [$inst getName]"
        break
      }
      if {$net eq "NULL"} {
        lappend path open
        break
      }
      set net [$net getName]
    }
    set level [join [lreverse $path] " / "]
    if {![dict exists $levels $level]} { dict set levels $level {0 0.0 0.0} }
    lassign [dict get $levels $level] count sum most
    dict set levels $level [list [incr count] [expr {$sum + $arrival}] [expr {max($most, $arrival)}]]
  }
  dict for {level found} $levels {
    lassign $found count sum most
    puts [format "%-6s level %-40s %5d pins, mean %.3f ns, worst %.3f ns" $mode $level $count [expr {$sum / $count}] $most]
  }
  set gate_levels {}
  dict for {gate found} $gate_pins {
    lassign $found input output kind
    if {![dict exists $gate_levels $kind]} { dict set gate_levels $kind {} }
    dict lappend gate_levels $kind [list $input [expr {$output - $input}]]
  }
  dict for {kind found} $gate_levels {
    set inputs [lmap entry $found { lindex $entry 0 }]
    set delays [lmap entry $found { lindex $entry 1 }]
    puts [format "%-6s gates %-20s %4d, clock pin %.3f to %.3f ns (mean %.3f), gate delay %.3f to %.3f ns" $mode $kind \
      [llength $found] [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] \
      [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}

if {$failed} {
  puts "FAIL clock insertion delay"
  exit 1
}
puts "PASS clock insertion delay at most $limit ns at the slow corner"
