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
  if {[$macro getOrient] eq "R0"} {
    set first [expr {[$box yMin] - $halo - $row_height}]
    set first [expr {$core_bottom + (($first - $core_bottom) / $row_height) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {[$box yMax] + $halo}]
    set first [expr {$core_bottom + (($first - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  set y $first
  set cursor [$box xMin]
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target pin_x flop
    set width [[$flop getMaster] getWidth]
    set x [expr {max($cursor, $pin_x - $width / 2)}]
    if {$x + $width > [$box xMax]} {
      set y [expr {$y + $step}]
      set x [$box xMin]
    }
    set x [expr {$core_left + (($x - $core_left + $site_width - 1) / $site_width) * $site_width}]
    $flop setOrient [[row_at $block $y] getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    set cursor [expr {$x + $width}]
    incr fixed
  }
}
puts "macro registers: $fixed read-data flops fixed at their SRAM pins"
