source flow/top/open.tcl
read_db $build_dir/pdn.odb
read_constraints $sdc_file
set_layer_parasitics
set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]

# one tie cell per load, and a buffer at every port
repair_tie_fanout -separation $tie_separation [lindex $tie_cells 0]/L
repair_tie_fanout -separation $tie_separation [lindex $tie_cells 1]/H
buffer_ports

# buffer_ports leaves out inputs under case analysis
insert_buffer -buffer_cell $scan_out_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# pins where the first placement wants them, then the placement itself. The
# edges come from the port table alone, cut out of the interface document.
set interface_doc $build_dir/top_ports.rst
global_placement -skip_io -density $place_density
place_pins {*}[constrain_pins]
global_placement -timing_driven -density $place_density

# spares beside the stall register, inputs tied low
set stall [$block findInst $stall_register]
if {$stall eq "NULL"} {
  error "no stall register $stall_register"
}
lassign [$stall getLocation] stall_x stall_y
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[[lindex [instances_of [dict get $scan_twins DFFHQNx1]_ASAP7_75t_$synth_flop_tag] 0] findITerm SE] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_cells 0]] spare_stall_tie]
set tie_net [odb::dbNet_create $block spare_stall_low]
[$tie findITerm L] connect $tie_net
set spares [list $tie]
set spare_gates {}
foreach {cell count} $spare_cells {
  for {set k 0} {$k < $count} {incr k} {
    set name "spare_stall_[string tolower [lindex [split $cell _] 0]]_$k"
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[string match SDFH* $cell]} {
      [$spare findITerm CLK] connect $clock_net
      [$spare findITerm SE] connect $scan_enable
      [$spare findITerm SI] disconnect
    } else {
      lappend spare_gates $spare
    }
    lappend spares $spare
  }
}
foreach spare $spares {
  $spare setLocation $stall_x $stall_y
  $spare setPlacementStatus PLACED
}

# scan chains by location, then the pins again with the chains in place
source flow/scan_stitch.tcl
place_pins {*}[constrain_pins]

# dont_touch also stops global_connect, so it comes after the supplies
connect_supplies
foreach spare $spare_gates {
  $spare setDoNotTouch 1
}

check_endpoints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/gpl.odb
