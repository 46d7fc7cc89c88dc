namespace eval scan {
  variable twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  variable gate_master sg13g2_slgcp_1
  variable core_chains 16
  # first stages of the synchronizer wrappers, which must not end a chain
  variable first_stage_pattern {*.capture*}
}

proc scan::enable_net {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan: no scan_en net" }
  return [$port getNet]
}

proc scan::is_flop {inst} {
  variable twins
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $twins $master] || [lsearch -exact [dict values $twins] $master] >= 0}]
}

# every flop becomes its scan twin under the same name, with the enable on scan_en
proc scan::swap_flops {} {
  variable twins
  variable gate_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [enable_net $block]
  set swapped 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
      lappend flops $inst
    } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL" && $master ne $gate_master && ![is_flop $inst]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }

  # inferred clock gates come with their test enable tied off
  set gates 0
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} { lappend found $inst }
  }
  foreach inst $found {
    set test [$inst findITerm SCE]
    set net [$test getNet]
    if {$net ne "NULL" && $net eq $enable} continue
    if {$net ne "NULL" && ![is_tied $net]} continue
    $test disconnect
    $test connect $enable
    remove_unused_tie $net
    incr gates
  }
  puts "scan: $swapped flops swapped to scan twins, $gates clock gates joined to scan_en"
}

proc scan::is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc scan::remove_unused_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne ""} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# port that clocks a pin, through buffers, inverters and clock gates
proc scan::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up one half of the strip and down the other, so that a chain starts and ends near the south pins
proc scan::order_strip {flops} {
  set points [lmap inst $flops { list {*}[center $inst] $inst }]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach point $points {
    if {[lindex $point 0] < $middle} { lappend up $point } else { lappend down $point }
  }
  set order [lsort -integer -index 1 $up]
  lappend order {*}[lsort -integer -decreasing -index 1 $down]
  return [lmap point $order { lindex $point 2 }]
}

proc scan::split_strips {flops count} {
  set points [lsort -integer -index 0 [lmap inst $flops { list {*}[center $inst] $inst }]]
  set strips {}
  set total [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend strips [lmap point [lrange $points $first $last] { lindex $point 2 }]
  }
  return $strips
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::stitch {block chain flops} {
  variable first_stage_pattern
  # the chain must not end on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match $first_stage_pattern [[lindex $flops $last] getName]]} { incr last -1 }
  set end [lindex $flops $last]
  set flops [lreplace $flops $last $last]
  lappend flops $end

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unused_tie $old
  }
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation {*}[center [lindex $flops end]]
    $buffer setPlacementStatus PLACED
  }
  $port connect $previous
  return [llength $flops]
}

# chains by clock and place: 16 strips of the core domain, one chain for the ring domain
proc scan::stitch_chains {} {
  variable core_chains
  set block [ord::get_db_block]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [$inst findITerm SCD] eq "NULL"} continue
    switch [clock_port [$inst findITerm CLK]] {
      core_clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan: [$inst getName] is clocked from neither core_clk nor ring_clk" }
    }
  }
  set chain 0
  foreach strip [split_strips $core $core_chains] {
    set length [stitch $block $chain [order_strip $strip]]
    puts "scan: chain $chain holds $length flops"
    incr chain
  }
  set length [stitch $block $chain [order_strip $ring]]
  puts "scan: chain $chain holds $length flops of the ring domain"
}
