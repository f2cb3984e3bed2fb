source flow/settings.tcl
source flow/top/settings.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set report $::env(FLAT_OUT)/flat_${mode}_${corner}_timing.txt
file delete $report
if {$mode ni {func shift} || ![dict exists $corner_libs $corner]} {
  error "flat timing: no mode $mode or corner $corner"
}

# a missing file stops the check, so that it never passes on less
set tag [dict get $corner_libs $corner]
set libs [concat [stdcell_libs $tag $vt_tags] $macro_libs]
set netlists [list $slice_dir/final.v $top_dir/final.v]
set top_spef $top_dir/final.spef
set slice_spef $slice_dir/final.spef
foreach file [concat $libs $netlists $top_spef $slice_spef $sdc_file] {
  if {![file exists $file]} {
    error "flat timing: no $file"
  }
}

# the kit's clock gates put a condition on ENA and SE on the fall arc to the
# gated clock. With scan_en held at 1 the timer then passes no rising edge
# through a gate, so every register behind one would go unclocked in shift.
# A copy of the sequential views without that condition is read instead.
set lib_dir $::env(FLAT_OUT)/lib_${mode}_${corner}
file mkdir $lib_dir
proc without_gate_condition {lib} {
  set in [open $lib]
  set text [read $in]
  close $in
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "flat timing: no clock gate condition found in $lib"
  }
  set copy $::lib_dir/[file tail $lib]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# a warning while reading counts as a problem, because each one seen so far
# came from a file that did not match the others
set problems {}
proc reading {body} {
  sta::redirect_string_begin
  catch {uplevel 1 $body} result options
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[string match Warning* $line]} {
      lappend ::problems $line
    }
  }
  return -options $options $result
}

suppress_msg 1212
reading {
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [without_gate_condition $lib]
    }
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
}

# each slice copy reads the slice's own parasitics under its instance
set slices [lsort -dictionary [lmap inst [get_cells *] {expr {[get_property $inst ref_name] eq $slice_name ? [get_full_name $inst] : [continue]}}]]
if {[llength $slices] != 4} {
  error "flat timing: expected four $slice_name instances, found [llength $slices]"
}
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}

# the constraints are the top's alone, read after the parasitics and the
# parasitics again, because the output loads would be timed wrongly otherwise
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
reading {
  read_parasitics
  read_sdc $sdc_file
  read_parasitics
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {![llength $found]} {
    error "flat timing: $name is neither a pin nor a port"
  }
  return $found
}

# every driver of a loaded net has parasitics. Spare cells drive no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [pin_or_port $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated <= 10} {
      lappend problems "no parasitics on the net of $name"
    }
  }
}
if {$unannotated} {
  lappend problems "$unannotated loaded nets without parasitics"
}

# unclocked registers, unconstrained endpoints, loops and the like
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  lappend problems {*}[split $setup_report \n]
}

# worst path of each kind: inside one slice, in the top alone with its
# ports, and across the levels
proc partition {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set summary {}
foreach side {max min} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [partition [get_property $path_end startpoint]]
    set end [partition [get_property $path_end endpoint]]
    dict incr endpoints $end
    if {$start eq $end} {
      set kind [expr {$end eq "top" ? "top" : "inside a slice"}]
    } else {
      set kind "across levels"
    }
    set slack [get_property $path_end slack]
    if {![dict exists $summary $side $kind] || $slack < [lindex [dict get $summary $side $kind] 0]} {
      dict set summary $side $kind [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  foreach slice $slices {
    if {![dict exists $endpoints $slice]} {
      lappend problems "no $side path ends in $slice"
    }
  }
}

# clock arrival at the registers of each level, from the helper that places
# the port budgets
set arrivals {}
if {![catch {::clock_arrival::measure clk} measured]} {
  lassign $measured name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {analysis time} $corners {
      dict lappend times [partition $pin] $time
    }
  }
  dict for {level values} $times {
    lappend arrivals [format "%s %.1f ps" $level [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# clock at each slice's first clock cells, and the slice's own insertion
# from there to the mean of its registers, as seen in this flat setup
set slice_clocks {}
foreach level [lsort [dict keys $times]] {
  if {$level eq "top"} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $level/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" || [partition $pin] ne $level} continue
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    lappend loads [expr {1e12 * [tcl::mathop::+ {*}[dict values $corners]] / [dict size $corners]}]
  }
  if {![llength $loads]} {
    error "flat: no clock load inside $level"
  }
  set pin_arrival [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
  set values [dict get $times $level]
  set level_mean [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend slice_clocks [format "%s %.1f ps at its clock cells, insertion %.1f ps" $level $pin_arrival [expr {$level_mean - $pin_arrival}]]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $report w]
puts $handle [format "%s %s setup slack %.1f ps" $mode $corner $setup]
puts $handle [format "%s %s hold slack %.1f ps" $mode $corner $hold]
foreach side {max min} {
  dict for {kind worst} [dict get $summary $side] {
    lassign $worst slack from to
    puts $handle [format "%s %-14s %8.1f ps from %s to %s" [dict get {max setup min hold} $side] $kind $slack $from $to]
  }
}
puts $handle "mean clk arrival at the registers: [expr {[llength $arrivals] ? [join $arrivals {, }] : {not measured}}]"
puts $handle "slice clock: [join $slice_clocks {, }]"
foreach problem [lrange $problems 0 19] {
  puts $handle "problem: $problem"
}
if {[llength $problems] > 20} {
  puts $handle "problem: [expr {[llength $problems] - 20}] more"
}
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
foreach side {max min} {
  dict for {kind worst} [dict get $summary $side] {
    lassign $worst slack from to
    report_checks -path_delay $side -from [pin_or_port $from] -to [pin_or_port $to] \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
puts [exec head -n 12 $report]

if {[llength $problems]} {
  error "flat timing: $mode at $corner has [llength $problems] problems, see $report"
}
if {$setup < 0 || $hold < 0} {
  error [format "flat timing: %s at %s misses, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
