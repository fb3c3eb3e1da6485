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

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/9_abstract_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/9_abstract.lef

  # Unrouted, the block occupies only implant layers, while M1 to M6 are its
  # own: obstruct them over the core, which leaves the signal pins in the
  # north margin free and the M6 supply patches under the obstruction, as
  # the kit's SRAMs have their supply bars
  set core [[block] getCoreArea]
  set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
  set handle [open $build_dir/9_abstract.lef]
  set lef [read $handle]
  close $handle
  set obstruction "  OBS\n"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    append obstruction "    LAYER [$layer getName] ;\n     $rect\n"
    if {[$layer getName] eq $max_signal_layer} {
      break
    }
  }
  regsub -all {    LAYER M[0-9] ;\n     RECT [^\n]*\n(?=(    LAYER|  END))} $lef "" lef
  regsub {  OBS\n} $lef $obstruction lef
  set handle [open $build_dir/9_abstract.lef w]
  puts -nonewline $handle $lef
  close $handle
}
puts "flow: abstract: $level view at $corner"
