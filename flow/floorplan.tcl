set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set site_width 0.48
set row_height 3.78
set grid [list $core_left $core_bottom $site_width $row_height]

# sizes in um
set halo 15.0
set channel 150.0
set neighbour_gap 20.0
set inner_gap 160.0
set buffer_channel 60.0
set south_pin_span 300.0

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

proc macros_named {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: [llength $found] instances of $master match $pattern, $count expected"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

proc place_at {inst x y orientation grid} {
  lassign $grid left bottom site_width row_height
  set x [snap $x $left $site_width down]
  set y [snap $y $bottom $row_height down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# macros
set map_master RM_IHPSG13_1P_512x64_c2_bm_bist
lassign [master_size $map_master] map_width map_height
set bank0 [macros_named $map_master *u_bank0_* 4]
set bank1 [macros_named $map_master *u_bank1_* 4]
set blur_even [macros_named $map_master *u_blur_even* 2]
set blur_odd [macros_named $map_master *u_blur_odd* 2]
set vectors [macros_named RM_IHPSG13_1P_512x16_c2_bm_bist *u_mv_mem* 1]
lassign [master_size RM_IHPSG13_1P_512x16_c2_bm_bist] vector_width
set line_buffers [macros_named RM_IHPSG13_1P_256x32_c2_bm_bist * 2]
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] buffer_width buffer_height

# the kit's SRAMs have every pin on the bottom edge in R0, so MX turns them to face north
set north_outer_y [snap [expr {$core_top - $map_height}] $core_bottom $row_height down]
set north_inner_y [snap [expr {$north_outer_y - $channel - $map_height}] $core_bottom $row_height down]
set south_outer_y $core_bottom
set south_inner_y [snap [expr {$core_bottom + $map_height + $channel}] $core_bottom $row_height up]
set east_x [expr {$core_right - $map_width}]
set second_x [expr {$core_left + $map_width + $neighbour_gap}]

# north sandwich: map bank 0, even rows of the blurred map and the vector memory
place_at [lindex $bank0 0] $core_left $north_outer_y R0 $grid
place_at [lindex $bank0 1] $second_x $north_outer_y R0 $grid
place_at [lindex $vectors 0] [expr {$east_x - $neighbour_gap - $vector_width}] $north_outer_y R0 $grid
place_at [lindex $bank0 2] $east_x $north_outer_y R0 $grid

set inner_width [expr {3 * $map_width + 2 * $inner_gap}]
set inner_left [expr {($core_left + $core_right - $inner_width) / 2}]
set inner_step [expr {$map_width + $inner_gap}]
foreach inst [list [lindex $bank0 3] {*}$blur_even] index {0 1 2} {
  place_at $inst [expr {$inner_left + $index * $inner_step}] $north_inner_y MX $grid
}

# south sandwich: map bank 1 and odd rows of the blurred map
place_at [lindex $bank1 0] $core_left $south_outer_y MX $grid
place_at [lindex $bank1 1] $second_x $south_outer_y MX $grid
place_at [lindex $bank1 2] $east_x $south_outer_y MX $grid
foreach inst [list [lindex $bank1 3] {*}$blur_odd] index {0 1 2} {
  place_at $inst [expr {$inner_left + $index * $inner_step}] $south_inner_y R0 $grid
}

# line buffers face each other across a short channel at the middle of the die
set middle_x [expr {($core_left + $core_right - $buffer_width) / 2}]
set middle_y [expr {($south_inner_y + $map_height + $north_inner_y) / 2}]
place_at [lindex $line_buffers 0] $middle_x [expr {$middle_y + $buffer_channel / 2}] R0 $grid
place_at [lindex $line_buffers 1] $middle_x [expr {$middle_y - $buffer_channel / 2 - $buffer_height}] MX $grid

# halos
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $micron)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# pins
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

set band_bottom [expr {$south_inner_y + $map_height + $halo}]
set band_top [expr {$north_inner_y - $halo}]
set north_gap_left [expr {$second_x + $map_width + $halo}]
set north_gap_right [expr {$east_x - 2 * $neighbour_gap - $vector_width}]
set pin_groups [list \
  [list left:$band_bottom-$band_top rx_*] \
  [list right:$band_bottom-$band_top front_* back_*] \
  [list top:$north_gap_left-$north_gap_right mv_* ring_*] \
  [list bottom:$north_gap_left-[expr {$north_gap_left + $south_pin_span}] core_clk core_rst_n scan_*]]
set placed {}
foreach group $pin_groups {
  set names [port_names {*}[lrange $group 1 end]]
  set_io_pin_constraint -pin_names $names -region [lindex $group 0]
  lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers Metal3 -ver_layers Metal2

