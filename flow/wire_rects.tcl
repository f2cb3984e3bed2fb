# metal rectangles of a routed net, each as {layer ruled x1 y1 x2 y2} in
# database units, ruled where its path carries a non-default rule. A patch
# is stored as four deltas from the path's last point, which the decoder
# cannot return to Tcl, so they are read from the wire's own data at the
# decoder's index. A patch that cannot be placed stops the caller.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule 0
        set last ""
      }
      11 {
        set rule 1
      }
      4 - 5 {
        set ext [expr {[$layer getWidth] / 2}]
        if {$op == 5} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
        }
        if {$last ne ""} {
          lassign $last last_x last_y last_ext
          set half [expr {[$layer getWidth] / 2}]
          if {$last_x == $x} {
            lassign [expr {$last_y < $y ? [list $last_y $last_ext $y $ext] : [list $y $ext $last_y $last_ext]}] low low_ext high high_ext
            lappend rects [list [$layer getName] $rule [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
          } else {
            lassign [expr {$last_x < $x ? [list $last_x $last_ext $x $ext] : [list $x $ext $last_x $last_ext]}] low low_ext high high_ext
            lappend rects [list [$layer getName] $rule [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
          }
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          lappend rects [list [[$box getTechLayer] getName] $rule [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set last [list $x $y [expr {[$layer getWidth] / 2}]]
      }
      8 {
        # the patch's opcode, then three operands, in this release's encoding
        set index [$decoder getJunctionId]
        set codes [lmap offset {0 1 2 3} {expr {$index + $offset < [$wire length] ? [$wire getOpcode [expr {$index + $offset}]] & 0x1f : -1}}]
        if {$last eq "" || $codes ne {14 11 11 11}} {
          error "wire_rects: patch of [$net getName] at index $index cannot be placed (opcodes $codes)"
        }
        lassign $last x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
        if {$dx1 >= $dx2 || $dy1 >= $dy2} {
          error "wire_rects: patch of [$net getName] at index $index is empty ($dx1 $dy1 $dx2 $dy2)"
        }
        lappend rects [list [$layer getName] $rule [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr ::wire_patches
      }
    }
  }
  return $rects
}
set ::wire_patches 0

# a clock net's wire is held for the router as a one-point fixed path in
# front of the same wire, because the router takes a net's wiring type from
# its first path, and the whole wire waits in the net's global wire
proc hold_wire {net} {
  set wire [$net getWire]
  set backup [odb::dbWire_create $net 1]
  $backup append $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] ni {4 5}} {
    if {$op == 0} {
      set layer [$decoder getLayer]
    }
  }
  set point [lrange [$decoder getPoint] 0 1]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer FIXED
  $encoder addPoint {*}$point
  $encoder end
  $wire append $backup
}

# the held wire back as it was
proc release_wire {net} {
  set backup [$net getGlobalWire]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append $backup
  odb::dbWire_destroy $backup
}
