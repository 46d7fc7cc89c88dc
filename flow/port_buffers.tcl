# Every port that switches meets a buffer of its own beside its pin. The scan ports are wired
# after the ports were buffered, so some meet a flop directly, and setup repair would take out
# an input buffer on a late path. Missing buffers go in here and all are kept from repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {core_clk ring_clk}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc near_pin {bterm core} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
  return [list $x $y]
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads] && $driver eq ""} continue

  if {[$bterm getIoType] eq "OUTPUT"} {
    if {$driver ne "" && [is_buffer $driver] && ![llength $loads]} {
      set_dont_touch [get_cells [$driver getName]]
      incr kept
      continue
    }
    # a new buffer takes the port off the driver's net
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[$net getId]"]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "port_net_[$net getId]"]
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
  } else {
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      set_dont_touch [get_cells [[lindex $loads 0] getName]]
      incr kept
      continue
    }
    # a new buffer takes every load off the port's net
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[$net getId]"]
    set inner_net [odb::dbNet_create $block "port_net_[$net getId]"]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$pin getName]] connect $inner_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  }
  $buffer setLocation {*}[near_pin $bterm $core]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr added
}
puts "port buffers: $added added, $kept kept from repair"
