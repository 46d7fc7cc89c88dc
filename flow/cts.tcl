# The datapath's root gate and the shadow gate are the first cells of core_clk, so they stand
# beside its pin, and the tree below them is built from there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc gate_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "cts: [llength $found] clock gates match $pattern, one expected" }
  return [lindex $found 0]
}

set port [$block findBTerm core_clk]
if {$port eq "NULL"} { error "cts: no core_clk port" }
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# nearest row to the pin, then the gates side by side across the pin's x
set core [$block getCoreArea]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $row] }
}
if {$nearest eq ""} { error "cts: no row crosses the core_clk pin" }
set row [lindex $nearest 1]
set site_width [[$row getSite] getWidth]
set origin [[$row getBBox] xMin]

set x $pin_x
foreach pattern {*u_root_gate* *u_shadow_gate*} {
  set gate [gate_named $block $pattern]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [[$row getBBox] yMin]
  $gate setPlacementStatus FIRM
  puts "cts: [$gate getName] at [expr {$x / double($micron)}] [expr {[[$row getBBox] yMin] / double($micron)}]"
  set x [expr {$x + [[$gate getMaster] getWidth] + 2 * $site_width}]
}
