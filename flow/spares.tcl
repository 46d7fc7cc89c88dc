# Spare cells for the fast-attack change, so that the fast-attack revision can be made in metal alone.
#
# Each pool serves one unit of the change and is named inside it. Its counts are at least 1.5 times the larger of
# two needs in its region: the change synthesized onto the spare types with the buffers that the placement ECO's
# routed layout needed there, and the most that a metal-only build took from the pool. The mapping takes the nearest
# spare of a type, so a pool whose use grew with its size holds 1.5 times what it and its neighbouring pool took
# together. Four delay cells and four antenna diodes are kept for repair by metal (the floorplan document, "Spare
# cells", gives the derivation). Spare flops are clocked sinks of a named clock net whose enable covers every load
# of the register that each will hold, with the reset of their domain and scan_en, their D input tied low; scan
# stitching puts them in the chains of their domain like every other register. Every input of a combinational spare
# is tied low and its output is open.
#
# spares::add runs after the floorplan and before global placement, so that the placer counts the spares' area;
# spares::place runs after global placement and sets each spare beside the registers of the change's unit
# (anchors), from where detailed placement makes them legal; spares::hold then fixes the combinational spares and
# their tie cells, which no repair may size, buffer or remove.

namespace eval spares {
  variable tie_master sg13g2_tielo
  variable tie_loads 8
  variable flop_master sg13g2_sdfrbpq_1
  variable gate_master sg13g2_slgcp_1
  # no spare in an SRAM's halo, nor in the four rows of read-data registers beyond the halo at its pin edge, south
  # of an SRAM in R0 and north of one in MX
  variable halo 15.0
  variable rows 15.12
  # unit, register whose reset the spare flops share, clock port or clock gate instance of the RTL that clocks
  # them, anchor registers (glob patterns), then master and count pairs
  # a spare flop never takes a reference register's clock net: an inferred gate on that register can have an
  # enable narrower than the loads of the register that the spare will hold, and the tree is frozen in metal
  variable pools {
    {u_regfile {u_regfile.cut_threshold[0]} ring_clk {{u_regfile.cut_threshold\[*\]} {u_ring_node.access_address\[*\]}} {
      sg13g2_sdfrbpq_1 18 sg13g2_inv_1 66 sg13g2_nand2_1 33 sg13g2_nor2_1 26 sg13g2_a21oi_1 9 sg13g2_a22oi_1 26
      sg13g2_o21ai_1 12 sg13g2_buf_2 53 sg13g2_buf_4 3 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 4}}
    {u_shadow {u_shadow.cfg[732]} u_shadow_gate {{u_shadow.cfg\[73[2-9]\]} {u_shadow.cfg\[74[0-3]\]}} {
      sg13g2_sdfrbpq_1 18 sg13g2_inv_1 24 sg13g2_buf_2 3 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 4}}
    {u_map {u_map.pass_threshold[0]} u_root_gate {{u_map.pass_threshold\[*\]}} {
      sg13g2_sdfrbpq_1 18 sg13g2_inv_1 36 sg13g2_a22oi_1 38 sg13g2_buf_2 6 sg13g2_dlygate4sd3_1 4
      sg13g2_antennanp 4}}
    {u_map.u_filter {u_map.u_filter.f9_attack} u_root_gate {{u_map.u_filter.f9_pooled\[*\]}} {
      sg13g2_sdfrbpq_1 2 sg13g2_inv_1 42 sg13g2_nand2_1 32 sg13g2_nor2_1 12 sg13g2_a21oi_1 6 sg13g2_a22oi_1 40
      sg13g2_o21ai_1 32 sg13g2_buf_2 17 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 4}}
  }
}

# registers by their name without the synthesis suffix
proc spares::registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set split [string first "\$" $name]
    if {$split > 0 && [$inst findITerm CLK] ne "NULL"} {
      dict set found [string range $name 0 [expr {$split - 1}]] $inst
    }
  }
  return $found
}

proc spares::anchors {registers patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [dict keys $registers]] {
      if {[string match $pattern $name]} { lappend found [dict get $registers $name] }
    }
  }
  if {![llength $found]} { error "spares: no anchor register matches $patterns" }
  return $found
}

# the clock net of a port, or the output of the clock gate cell inside an RTL instance
proc spares::clock_net {source} {
  variable gate_master
  set block [ord::get_db_block]
  set port [$block findBTerm $source]
  if {$port ne "NULL"} { return [$port getNet] }
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$source." $name] == 0 && [[$inst getMaster] getName] eq $gate_master} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "spares: [llength $found] clock gates in $source, not one" }
  set net [[[lindex $found 0] findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "spares: the clock gate of $source drives no net" }
  return $net
}

proc spares::is_spare {inst} {
  return [string match *.spare_* [string map {\\ {}} [$inst getName]]]
}

proc spares::add {} {
  variable pools
  variable tie_master
  variable tie_loads
  variable flop_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set registers [registers]
  set enable [[$block findBTerm scan_en] getNet]
  set total 0
  set ties 0
  foreach pool $pools {
    lassign $pool unit reset_register clock_source anchor_patterns counts
    if {![dict exists $registers $reset_register]} { error "spares: no register $reset_register" }
    set reset [[[dict get $registers $reset_register] findITerm RESET_B] getNet]
    set clock [clock_net $clock_source]
    puts "spares: $unit flops on [$clock getName], from $clock_source"
    set anchors [anchors $registers $anchor_patterns]
    # spares go round the anchors in turn, so that each anchor gets a like mix of types; a group's inputs share
    # tie cells of at most eight loads
    set groups {}
    set index 0
    foreach {master count} $counts {
      set kind [string map {sg13g2_ {}} $master]
      if {$master eq $flop_master} { set kind flop }
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "$unit.spare_${kind}_$number"]
        if {$inst eq "NULL"} { error "spares: cannot make $unit.spare_${kind}_$number" }
        dict lappend groups [expr {$index % [llength $anchors]}] $inst
        incr index
        incr total
      }
    }
    dict for {group members} $groups {
      set pins {}
      foreach inst $members {
        if {[$inst findITerm CLK] ne "NULL"} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm RESET_B] connect $reset
          [$inst findITerm SCE] connect $enable
          lappend pins [$inst findITerm D]
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
          }
        }
      }
      set number 0
      for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "$unit.spare_tie_${group}_$number"]
        set net [odb::dbNet_create $block "$unit.spare_tie_net_${group}_$number"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
        incr number
        incr ties
      }
    }
  }
  puts "spares: $total spare cells and $ties tie cells added"
}

proc spares::by_name {left right} {
  return [string compare [[$left getInst] getName] [[$right getInst] getName]]
}

proc spares::by_net_name {left right} {
  return [string compare [$left getName] [$right getName]]
}

proc spares::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM keep-outs, as boxes in database units
proc spares::keep_outs {} {
  variable halo
  variable rows
  set boxes {}
  set side [ord::microns_to_dbu $halo]
  set end [ord::microns_to_dbu [expr {$halo + $rows}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south [expr {[$inst getOrient] eq "R0" ? $end : $side}]
    set north [expr {[$inst getOrient] eq "R0" ? $side : $end}]
    lappend boxes [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] [expr {[$box xMax] + $side}] \
      [expr {[$box yMax] + $north}]]
  }
  return $boxes
}

# a place in a keep-out moves north or south out of it, to the nearer edge and margin beyond it
proc spares::outside {x y height boxes {margin 0}} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y + $height > $bottom && $y < $top} {
      if {$y - $bottom < $top - $y} {
        set y [expr {$bottom - $height - $margin}]
      } else {
        set y [expr {$top + $margin}]
      }
    }
  }
  return $y
}

# each group of spares, with its tie cells, in a block of rows beside its anchor
proc spares::place {} {
  variable pools
  set block [ord::get_db_block]
  set boxes [keep_outs]
  set registers [registers]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pitch [ord::microns_to_dbu 6.0]
  set core [$block getCoreArea]
  set placed 0
  foreach pool $pools {
    lassign $pool unit reset_register clock_source anchor_patterns counts
    set anchors [anchors $registers $anchor_patterns]
    # a group is the cells that the tie cells of one anchor hold; its number is in the tie nets' names
    set prefix "$unit.spare_tie_net_"
    set members {}
    set seen {}
    foreach net [lsort -command spares::by_net_name [$block getNets]] {
      set name [string map {\\ {}} [$net getName]]
      if {[string first $prefix $name] != 0} continue
      set group [lindex [split [string range $name [string length $prefix] end] _] 0]
      set anchor [lindex $anchors [expr {$group % [llength $anchors]}]]
      foreach iterm [lsort -command spares::by_name [$net getITerms]] {
        # a cell whose inputs two tie cells hold goes with the first
        if {[dict exists $seen [$iterm getInst]]} continue
        dict set seen [$iterm getInst] 1
        lappend members [list [$iterm getInst] $anchor]
      }
    }
    set slot {}
    foreach member $members {
      lassign $member inst anchor
      set key [$anchor getName]
      set count [expr {[dict exists $slot $key] ? [dict get $slot $key] : 0}]
      dict set slot $key [expr {$count + 1}]
      lassign [center $anchor] x y
      # six to a row, the rows stepping north and south of the anchor in turn
      set column [expr {$count % 6 - 2}]
      set row [expr {$count / 6}]
      set row [expr {$row % 2 ? -($row + 1) / 2 : $row / 2 + 1}]
      set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x + $column * $pitch))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y + $row * $row_height))}]
      set y [outside $x $y $row_height $boxes [expr {2 * $row_height}]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
      incr placed
    }
  }
  puts "spares: $placed spare and tie cells set beside their anchors"
}

# a row around each register whose data input or output is joined to a functional port, straight or through one
# buffer or inverter, since no spare takes a port register's place or the site beside it
proc spares::port_boxes {} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 3.8]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_|core_clk|ring_clk|core_rst|ring_rst)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pins [$inst getITerms]
      set signals {}
      foreach pin $pins {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} { lappend signals $pin }
      }
      if {[llength $signals] == 2 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        foreach pin $signals { lappend nets [$pin getNet] }
      }
    }
    foreach joined $nets {
      foreach iterm [$joined getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL" &&
            [[$iterm getMTerm] getName] in {D Q}} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  set boxes {}
  dict for {name inst} $found {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# a spare that legalization put in a keep-out moves out of it, and is made legal again; then the combinational
# spares and tie cells stay where they are
proc spares::hold {} {
  set block [ord::get_db_block]
  set boxes [concat [keep_outs] [port_boxes]]
  # legalization may push a spare back in, so it moves further out each round
  for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![is_spare $inst]} continue
      lassign [$inst getLocation] x y
      set height [[$inst getMaster] getHeight]
      set out [outside $x $y $height $boxes [expr {2 * $round * $height}]]
      if {$out != $y} {
        $inst setLocation $x $out
        incr moved
      }
    }
    puts "spares: round $round moved $moved spares out of the SRAM keep-outs and the port registers' rows"
    if {!$moved} break
    detailed_placement
  }
  if {$moved} {
    error "spares: $moved spares are still in the SRAM keep-outs or beside port registers"
  }
  set held 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [$inst findITerm CLK] eq "NULL"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held combinational spare and tie cells held in place"
}
