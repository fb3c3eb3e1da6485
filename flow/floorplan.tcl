# ==========================================================================
# floorplan.tcl
# Die, rows, macros, pins and taps
# ==========================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)
apply_dont_use
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Die and core from the synthesized area
# --------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [level_core_size $cell_area $macro_area] core_width core_height
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "flow: floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

place_level_macros

# A soft blockage beyond the halo at each SRAM's pin edge keeps global
# placement out, so that the hold buffers of a later stage find room there
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set near [expr {round($macro_halo * 1000)}]
  set far [expr {round(($macro_halo + $pin_strip_width) * 1000)}]
  switch [$inst getOrient] {
    R0 {
      set blockage [odb::dbBlockage_create [block] [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]
    }
    MY {
      set blockage [odb::dbBlockage_create [block] [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]
    }
    R90 {
      set blockage [odb::dbBlockage_create [block] [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]]
    }
    default {
      set blockage [odb::dbBlockage_create [block] [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]]
    }
  }
  $blockage setSoft
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

place_level_pins

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage_area 2_floorplan
write_db $build_dir/2_floorplan.odb
