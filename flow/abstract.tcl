# ==========================================================================
# abstract.tcl
# Partition LEF and one corner's timing view from the placed database
# ==========================================================================

source flow/common.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output
set corner $::env(CORNER)
set source $::env(ABSTRACT_FROM)
if {$source eq "5_place" && $corner ne "SS"} {
  load_stage $build_dir/9_abstract_tree.odb
} else {
  load_stage $build_dir/$source.odb
}
set ::abstract_view 1
read_sdc $::env(SDC)
set_parasitic_model
set_wire_rc -clock -layer M5

# A placed database has no clock tree, and an unbuffered clock net would
# put nanoseconds of insertion delay into the view: the first session
# builds one for the views alone
if {$source eq "5_place" && $corner eq "SS"} {
  clock_tree_synthesis -root_buf [lindex $::env(CLOCK_BUFFERS) end] -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable
  detailed_placement
  write_db $build_dir/9_abstract_tree.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$source eq "5_place"} {
  estimate_parasitics -placement
} else {
  read_spef $build_dir/8_final.spef
}

# Outline less a set of boxes, as rectangles: the outline is cut into
# vertical slabs at every box edge, and each slab keeps the spans between
# the boxes that cross it
proc outline_less_holes {die holes} {
  set xs [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend rects [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
      lappend rects [list $x0 $y $x1 [$die yMax]]
    }
  }
  return $rects
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/9_abstract_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/9_abstract.lef

  # Every signal layer is obstructed over the whole outline, so the top
  # never routes in the partition's margin over its own pin wires. The
  # obstruction leaves two pitches of the pin layer free around each signal
  # pin for access from outside: the router spaces a wire 72 nm from a wide
  # obstruction on M5, and one pitch is 48 nm. The M6 supply patches stay
  # under it, as the kit's SRAMs have their supply bars.
  set die [[block] getDieArea]
  set cutouts [dict create]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [expr {2 * [$layer getPitch]}]
        dict lappend cutouts [$layer getName] [list [expr {max([$box xMin] - $pitch, [$die xMin])}] \
          [expr {max([$box yMin] - $pitch, [$die yMin])}] [expr {min([$box xMax] + $pitch, [$die xMax])}] \
          [expr {min([$box yMax] + $pitch, [$die yMax])}]]
      }
    }
  }

  set handle [open $build_dir/9_abstract.lef]
  set lef [read $handle]
  close $handle
  set obstruction "  OBS\n"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    append obstruction "    LAYER $name ;\n"
    set holes [expr {[dict exists $cutouts $name] ? [dict get $cutouts $name] : {}}]
    foreach rect [outline_less_holes $die $holes] {
      append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / 1000.0}}]]
    }
    if {$name eq $max_signal_layer} {
      break
    }
  }
  regsub -all {    LAYER M[0-9] ;\n(     RECT [^\n]*\n)+} $lef "" lef
  regsub {  OBS\n} $lef $obstruction lef
  set handle [open $build_dir/9_abstract.lef w]
  puts -nonewline $handle $lef
  close $handle
}
puts "flow: abstract: $level view at $corner"
