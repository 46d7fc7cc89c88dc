# The read data of every SRAM is registered right at its pins. The flops that take it are fixed in
# rows just outside the pin edge, since the 512x64's clock-to-output leaves only about 0.3 ns for
# the wire and the scan flop's setup, and the placer would pull them towards the logic they feed.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round(15.0 * $micron)}]

proc readers {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[readers [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { return $row }
  }
  error "macro registers: no row at y [expr {$y / double([$block getDbUnitsPerMicron])}]"
}

set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    foreach flop [readers [$iterm getNet]] {
      lappend targets [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
    }
  }
  if {![llength $targets]} continue

  # rows step away from the pin edge, which faces south in R0 and north in MX
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_bottom [[$block getCoreArea] yMin]
  set core_left [[$block getCoreArea] xMin]
  set core_right [[$block getCoreArea] xMax]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {[$box yMin] - $halo - $row_height}]
    set first [expr {$core_bottom + (($first - $core_bottom) / $row_height) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {[$box yMax] + $halo}]
    set first [expr {$core_bottom + (($first - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  # each flop takes the row, of the nearest few, where it lands closest to its pin
  set cursors {}
  for {set row 0} {$row < 4} {incr row} {
    lappend cursors [$box xMin]
  }
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target pin_x flop
    set width [[$flop getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best ""
    for {set row 0} {$row < 4} {incr row} {
      set x [expr {max([lindex $cursors $row], $wanted)}]
      set x [expr {$core_left + (($x - $core_left + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $core_right} continue
      set cost [expr {abs($x - $wanted) + $row * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
    }
    if {$best eq ""} { error "macro registers: no room beside [$macro getName] for [$flop getName]" }
    lassign $best cost row x
    set y [expr {$first + $row * $step}]
    $flop setOrient [[row_at $block $y] getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lset cursors $row [expr {$x + $width}]
    incr fixed
  }
}
puts "macro registers: $fixed read-data flops fixed at their SRAM pins"
