# readback of FAST_THRESHOLD, joined to the ring node's data register by an OR
# synthesis rebuilds the whole register-file read multiplexer around the two new addresses, and its cone would
# take some 200 cells; the base reads 0 at 0x0025 and 0x0026, so the new bits can be ORed in after that multiplexer

set block [ord::get_db_block]

# registers by their name without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set split [string first "\$" $name]
  if {$split > 0 && [$inst findITerm Q] ne "NULL"} {
    dict set registers [string range $name 0 [expr {$split - 1}]] $inst
  }
}

# in the metal-only revision a new register is the spare flop that the patch gave it
if {[info exists eco_spare_flops]} {
  foreach {register spare} $eco_spare_flops {
    set name [string map {\\ {}} $register]
    dict set registers [string range $name 0 [expr {[string first "\$" $name] - 1}]] [$block findInst $spare]
  }
}

proc register_output {register} {
  if {![dict exists $::registers $register]} {
    error "no register $register"
  }
  return [string map {\\ {}} [[[[dict get $::registers $register] findITerm Q] getNet] getName]]
}

proc register_input {register} {
  if {![dict exists $::registers $register]} {
    error "no register $register"
  }
  set inst [dict get $::registers $register]
  return [list [string map {\\ {}} [$inst getName]] [string map {\\ {}} [[[$inst findITerm D] getNet] getName]]]
}

# a cell takes its name with _cell, so that no cell and net share a name in the netlist
proc gate {name master connections} {
  make_instance ${name}_cell $master
  foreach {pin net} $connections {
    if {[string match eco_readback_* $net] && [[ord::get_db_block] findNet $net] eq "NULL"} {
      make_net $net
    }
    connect_pin $net ${name}_cell/$pin
  }
  lappend ::eco_nets {*}[dict values $connections]
}

# the frame input after its port buffer
set frame {}
foreach iterm [[$block findNet ring_in_frame] getITerms] {
  set buffer [$iterm getInst]
  foreach output [$buffer getITerms] {
    if {[$output isOutputSignal]} {
      set frame [[$output getNet] getName]
    }
  }
}
if {$frame eq {}} {
  error "ring_in_frame has no port buffer"
}

for {set bit 0} {$bit < 16} {incr bit} {
  set address($bit) [register_output "u_ring_node.access_address\[$bit\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set threshold($bit) [register_output "u_regfile.fast_threshold\[$bit\]"]
}

# the metal-only revision draws on the spares' types (NAND2, NOR2, inverter, AOI); the placement ECO keeps the
# wider gates of release 1.0, which take fewer cells
if {[info exists eco_spare_flops] && [llength $eco_spare_flops]} {
  # page 0, offsets 0x24 to 0x27, in the spare cells' types (NAND2, NOR2, inverter, AOI): the address's decode, low
  # when the access names one of the four
  gate eco_readback_page_high_a sg13g2_nor2_1 [list A $address(15) B $address(14) Y eco_readback_page_high_a]
  gate eco_readback_page_high_b sg13g2_nor2_1 [list A $address(13) B $address(12) Y eco_readback_page_high_b]
  gate eco_readback_page_high sg13g2_nand2_1 [list A eco_readback_page_high_a B eco_readback_page_high_b Y eco_readback_page_high_n]
  gate eco_readback_page_low_a sg13g2_nor2_1 [list A $address(11) B $address(10) Y eco_readback_page_low_a]
  gate eco_readback_page_low_b sg13g2_nor2_1 [list A $address(9) B $address(8) Y eco_readback_page_low_b]
  gate eco_readback_page_low sg13g2_nand2_1 [list A eco_readback_page_low_a B eco_readback_page_low_b Y eco_readback_page_low_n]
  gate eco_readback_offset_zero_a sg13g2_nor2_1 [list A $address(7) B $address(6) Y eco_readback_offset_zero_a]
  gate eco_readback_offset_zero_b sg13g2_nor2_1 [list A $address(4) B $address(3) Y eco_readback_offset_zero_b]
  gate eco_readback_offset_zero sg13g2_nand2_1 [list A eco_readback_offset_zero_a B eco_readback_offset_zero_b \
    Y eco_readback_offset_zero_n]
  gate eco_readback_offset_one sg13g2_nand2_1 [list A $address(5) B $address(2) Y eco_readback_offset_one_n]
  gate eco_readback_page sg13g2_nor2_1 [list A eco_readback_page_high_n B eco_readback_page_low_n Y eco_readback_page]
  gate eco_readback_offset sg13g2_nor2_1 [list A eco_readback_offset_zero_n B eco_readback_offset_one_n Y eco_readback_offset]
  gate eco_readback_address sg13g2_nand2_1 [list A eco_readback_page B eco_readback_offset Y eco_readback_address_n]

  # a served read's data byte, outside a frame: in_packet, byte_index 3, serve, no write, no frame
  gate eco_readback_byte_a sg13g2_nand2_1 [list A [register_output u_ring_node.in_packet] \
    B [register_output "u_ring_node.byte_index\[1\]"] Y eco_readback_byte_a_n]
  gate eco_readback_byte_b sg13g2_nand2_1 [list A [register_output "u_ring_node.byte_index\[0\]"] \
    B [register_output u_ring_node.serve] Y eco_readback_byte_b_n]
  gate eco_readback_byte sg13g2_nor2_1 [list A eco_readback_byte_a_n B eco_readback_byte_b_n Y eco_readback_byte]
  gate eco_readback_read sg13g2_nor2_1 [list A [register_output u_ring_node.write] B $frame Y eco_readback_read]
  gate eco_readback_served sg13g2_nand2_1 [list A eco_readback_byte B eco_readback_read Y eco_readback_served_n]
  gate eco_readback_select sg13g2_nor2_1 [list A eco_readback_served_n B eco_readback_address_n Y eco_readback_select]
  gate eco_readback_select_n sg13g2_inv_1 [list A eco_readback_select Y eco_readback_select_n]

  # 0x0025 holds bits 7:0 and 0x0026 bits 11:8
  gate eco_readback_address_n_0 sg13g2_inv_1 [list A $address(0) Y eco_readback_address_n_0]
  gate eco_readback_address_n_1 sg13g2_inv_1 [list A $address(1) Y eco_readback_address_n_1]
  gate eco_readback_low_select sg13g2_nand2_1 [list A $address(0) B eco_readback_address_n_1 Y eco_readback_low_address_n]
  gate eco_readback_high_select sg13g2_nand2_1 [list A $address(1) B eco_readback_address_n_0 Y eco_readback_high_address_n]
  gate eco_readback_low sg13g2_nor2_1 [list A eco_readback_select_n B eco_readback_low_address_n Y eco_readback_low]
  gate eco_readback_high sg13g2_nor2_1 [list A eco_readback_select_n B eco_readback_high_address_n Y eco_readback_high]

  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [register_input "u_ring_node.ring_out_data\[$bit\]"] flop data
    if {$bit < 4} {
      gate eco_readback_term_$bit sg13g2_a22oi_1 [list A1 eco_readback_low A2 $threshold($bit) B1 eco_readback_high \
        B2 $threshold([expr {$bit + 8}]) Y eco_readback_term_n_$bit]
      gate eco_readback_data_n_$bit sg13g2_inv_1 [list A $data Y eco_readback_data_n_$bit]
      gate eco_readback_join_$bit sg13g2_nand2_1 [list A eco_readback_data_n_$bit B eco_readback_term_n_$bit \
        Y eco_readback_next_$bit]
    } else {
      gate eco_readback_join_$bit sg13g2_a21oi_1 [list A1 eco_readback_low A2 $threshold($bit) B1 $data \
        Y eco_readback_next_n_$bit]
      gate eco_readback_next_$bit sg13g2_inv_1 [list A eco_readback_next_n_$bit Y eco_readback_next_$bit]
    }
    disconnect_pin $data $flop/D
    connect_pin eco_readback_next_$bit $flop/D
    lappend eco_nets $data eco_readback_next_$bit
  }
} else {
  # page 0, offsets 0x24 to 0x27
  gate eco_readback_page_high sg13g2_nor4_1 [list A $address(15) B $address(14) C $address(13) D $address(12) Y eco_readback_page_high]
  gate eco_readback_page_low sg13g2_nor4_1 [list A $address(11) B $address(10) C $address(9) D $address(8) Y eco_readback_page_low]
  gate eco_readback_offset_zero sg13g2_nor4_1 [list A $address(7) B $address(6) C $address(4) D $address(3) Y eco_readback_offset_zero]
  gate eco_readback_offset_one sg13g2_and2_1 [list A $address(5) B $address(2) X eco_readback_offset_one]
  gate eco_readback_address sg13g2_and4_1 [list A eco_readback_page_high B eco_readback_page_low C eco_readback_offset_zero \
    D eco_readback_offset_one X eco_readback_address]

  # the data byte of a served read
  gate eco_readback_byte sg13g2_and3_1 [list A [register_output u_ring_node.in_packet] B [register_output "u_ring_node.byte_index\[1\]"] \
    C [register_output "u_ring_node.byte_index\[0\]"] X eco_readback_byte]
  gate eco_readback_read sg13g2_nor2b_1 [list A [register_output u_ring_node.write] B_N [register_output u_ring_node.serve] \
    Y eco_readback_read]
  gate eco_readback_select sg13g2_and4_1 [list A eco_readback_byte B eco_readback_read C eco_readback_address D eco_readback_frame_n \
    X eco_readback_select]
  gate eco_readback_frame sg13g2_inv_1 [list A $frame Y eco_readback_frame_n]

  # 0x0025 holds bits 7:0 and 0x0026 bits 11:8
  gate eco_readback_low_select sg13g2_nor2b_1 [list A $address(1) B_N $address(0) Y eco_readback_low_address]
  gate eco_readback_high_select sg13g2_nor2b_1 [list A $address(0) B_N $address(1) Y eco_readback_high_address]
  gate eco_readback_low sg13g2_and2_1 [list A eco_readback_select B eco_readback_low_address X eco_readback_low]
  gate eco_readback_high sg13g2_and2_1 [list A eco_readback_select B eco_readback_high_address X eco_readback_high]

  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [register_input "u_ring_node.ring_out_data\[$bit\]"] flop data
    if {$bit < 4} {
      gate eco_readback_term_$bit sg13g2_a22oi_1 [list A1 eco_readback_low A2 $threshold($bit) B1 eco_readback_high \
        B2 $threshold([expr {$bit + 8}]) Y eco_readback_term_n_$bit]
      gate eco_readback_data_n_$bit sg13g2_inv_1 [list A $data Y eco_readback_data_n_$bit]
      gate eco_readback_join_$bit sg13g2_nand2_1 [list A eco_readback_data_n_$bit B eco_readback_term_n_$bit \
        Y eco_readback_next_$bit]
    } else {
      gate eco_readback_term_$bit sg13g2_and2_1 [list A eco_readback_low B $threshold($bit) X eco_readback_term_$bit]
      gate eco_readback_join_$bit sg13g2_or2_1 [list A $data B eco_readback_term_$bit X eco_readback_next_$bit]
    }
    disconnect_pin $data $flop/D
    connect_pin eco_readback_next_$bit $flop/D
    lappend eco_nets $data eco_readback_next_$bit
  }
}
