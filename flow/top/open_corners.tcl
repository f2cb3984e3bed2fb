source flow/settings.tcl
source flow/top/settings.tcl
source flow/checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/$views_subdir
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# the SRAMs have a typical view only, which every corner reads; each corner
# reads the slice view written for it alone
proc load_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $::corner_libs $corner]
    foreach lib [concat [stdcell_libs $tag $::vt_tags] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::views_dir/${::slice_name}_$tag.lib
  }
  set ::loaded_corners $corners
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $::layer_resistance($layer)
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# slice insertion delay at each loaded corner, in ps, against the edge at
# the slice's clock pin, as measured on the slice database that the views
# came from
proc slice_insertion {} {
  set found {}
  foreach corner $::loaded_corners {
    set file $::views_dir/insertion_[dict get $::corner_libs $corner].txt
    if {![file exists $file]} {
      error "no slice insertion delay $file"
    }
    set handle [open $file]
    set rows [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
    close $handle
    if {[llength $rows] < 2 || [llength [lindex $rows 0]] != 2} {
      error "slice insertion table $file is not a list of edges and delays"
    }
    dict set found $corner $rows
  }
  return $found
}

# insertion at one edge, straight between the measured edges and held at
# the ends
proc insertion_at {table edge} {
  lassign [lindex $table 0] low_edge low_delay
  if {$edge <= $low_edge} {
    return $low_delay
  }
  foreach row [lrange $table 1 end] {
    lassign $row high_edge high_delay
    if {$edge <= $high_edge} {
      return [expr {$low_delay + ($high_delay - $low_delay) * ($edge - $low_edge) / ($high_edge - $low_edge)}]
    }
    lassign $row low_edge low_delay
  }
  return $low_delay
}

# edge at a pin in ps, the slower of rise and fall
proc pin_edge {name} {
  get_property [sta::find_pin $name] slew_max
}

# clock arrival at a pin for each corner, in ps, midway between early and late
proc pin_arrival {name clock} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "no $clock arrival at $name"
  }
  dict map {corner time} [dict get $times $clock] {expr {1e12 * $time}}
}

proc slice_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_name} {
      lappend names [$inst getName]/$::slice_clock_pin
    }
  }
  lsort -dictionary $names
}

# offset of each slice's registers from the top's own mean, per corner, in ps
proc slice_offsets {} {
  set insertion [slice_insertion]
  set offsets {}
  foreach corner $::loaded_corners {
    set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure clk] 2] $corner]}]
    foreach pin [slice_clock_pins] {
      set arrival [dict get [pin_arrival $pin clk] $corner]
      set delay [insertion_at [dict get $insertion $corner] [pin_edge $pin]]
      dict set offsets $corner $pin [expr {$arrival + $delay - $mean}]
    }
  }
  return $offsets
}

# registers that capture an input or launch an output
proc port_registers {} {
  set registers {}
  foreach side {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path [dict get {-from endpoint -to startpoint} $side]]
      if {![$pin is_top_level_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $registers]
}

# insertion, skew and port skew of the top's own registers at each corner,
# the SRAMs against that mean, the slices' registers against it, and the
# slowest edge on any clock net
proc report_clock_tree {file} {
  set ports [port_registers]
  set macros [::clock_arrival::macros]
  set handle [open $file w]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner $::loaded_corners {
      set arrivals {}
      set at_ports {}
      set at_macros {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [expr {1e12 * [dict get $corners $corner]}]
        set cell [get_name [[$pin instance] cell]]
        if {$cell eq $::slice_name} continue
        if {$cell in $macros} {
          lappend at_macros $time
          continue
        }
        lappend arrivals $time
        if {[get_full_name [$pin instance]] in $ports} {
          lappend at_ports [list $time [get_full_name $pin]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set worst {0 none}
      foreach entry $at_ports {
        set offset [expr {abs([lindex $entry 0] - $mean)}]
        if {$offset > [lindex $worst 0]} {
          set worst [list $offset [lindex $entry 1]]
        }
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $handle [format "%s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
        $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
      puts $handle [format "%s %s: %d port registers, port skew %.1f ps at %s" $clock $corner [llength $at_ports] {*}$worst]
      if {[llength $at_macros]} {
        puts $handle [format "%s %s: %d SRAM clock pins, from %.1f to %.1f ps against the mean" $clock $corner \
          [llength $at_macros] [expr {[tcl::mathfunc::min {*}$at_macros] - $mean}] [expr {[tcl::mathfunc::max {*}$at_macros] - $mean}]]
      }
    }
  }
  set insertion [slice_insertion]
  dict for {corner pins} [slice_offsets] {
    dict for {pin offset} $pins {
      set edge [pin_edge $pin]
      puts $handle [format "clk %s: %s at %.1f ps, edge %.1f ps, slice insertion %.1f ps, registers %+.1f ps against the top's mean" \
        $corner $pin [dict get [pin_arrival $pin clk] $corner] $edge [insertion_at [dict get $insertion $corner] $edge] $offset]
    }
  }

  set worst {0 none}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  puts $handle [format "clock pins: %d, slowest edge %.1f ps at %s" $count {*}$worst]
  close $handle
  puts [exec cat $file]
}

# worst setup and hold slack at each corner
proc report_slacks {file} {
  set handle [open $file w]
  foreach corner $::loaded_corners {
    foreach side {max min} {
      set path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
      set slack [expr {[llength $path] ? [tcl::mathfunc::min {*}[lmap p $path {get_property $p slack}]] : "none"}]
      puts $handle [format "%s %s slack %s ps" $corner [dict get {max setup min hold} $side] $slack]
    }
  }
  close $handle
  puts [exec cat $file]
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $file
}
