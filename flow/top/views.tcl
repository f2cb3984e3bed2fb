source flow/settings.tcl
source flow/top/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# one corner in this session, or the fast view gets the slow clock-to-output
read_db $::env(TOP_DB)
foreach lib [concat [stdcell_libs $corner $vt_tags] $macro_libs] {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEWS)/${slice_name}_$corner.lib

# the model would carry each input's driving cell in every arc, so the top
# constraints are read with set_driving_cell skipped
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  puts "views: set_driving_cell skipped"
}

# the parasitics are read again after the constraints, whose output loads
# would otherwise be timed wrongly
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(TOP_SPEF)

# the chip applies its own on-chip variation to the model's arcs, so only
# the SRAMs keep their derate, which stands for their typical-only views
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib

# each layer's obstruction in the abstract spans the die, notch included, so
# the notch is cut out of every rectangle to leave it to the chip's own cells
# and wires
proc cut_notch {rect notch} {
  lassign $rect x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  if {$x2 <= $nx1 || $x1 >= $nx2 || $y2 <= $ny1 || $y1 >= $ny2} {
    return [list $rect]
  }
  set pieces {}
  if {$y1 < $ny1} { lappend pieces [list $x1 $y1 $x2 $ny1] }
  if {$y2 > $ny2} { lappend pieces [list $x1 $ny2 $x2 $y2] }
  set low [expr {max($y1, $ny1)}]
  set high [expr {min($y2, $ny2)}]
  if {$x1 < $nx1} { lappend pieces [list $x1 $low $nx1 $high] }
  if {$x2 > $nx2} { lappend pieces [list $nx2 $low $x2 $high] }
  return $pieces
}

# abstract, from the first corner's session
if {$corner eq [lindex $view_corners 0]} {
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {![llength $notch]} {
    error "views: no notch blockage at the northeast corner of the die"
  }

  set handle [open $lef]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set in_obstruction 0
  set cut 0
  set handle [open $lef w]
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstruction 1
    } elseif {$line eq "  END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
      set pieces [cut_notch [list $x1 $y1 $x2 $y2] $notch]
      if {[llength $pieces] != 1} {
        incr cut
      }
      foreach piece $pieces {
        puts $handle "${indent}RECT  [join $piece] ;"
      }
      continue
    }
    puts $handle $line
  }
  close $handle
  puts "views: notch $notch cut out of $cut obstruction rectangles"
}
