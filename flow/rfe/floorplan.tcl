# ==========================================================================
# floorplan.tcl
# Top outline, partitions, macros, pins and keep-out
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The partitions set the die: two by two with channels between them, and a
# north strip for the query buffers and most of the top's own logic
set utilization    0.53
set channel_max    12.0
set query_channel  34.0

# Room for the FIFO's pin wires between its pin strip and the east query
# buffer's halo (um)
set fifo_slot      4.0

# The query buffers stand east of the die's centre line by this much (um),
# which widens the strip's west end, the densest region (runs R12 to R14)
set query_offset   5.0

# At the die-area goal the strip is 68 um, and after the SRAMs, the
# keep-out and the channels its rows and the horizontal channel's hold the
# top's cells at about 80%. Global placement diverged or overflowed there
# (runs R12 to R14). At 84 um the result FIFO fits below the keep-out, the
# rows hold the cells at about 55% and placement met timing, while the die
# exceeds the goal by about 4%, a miss that stays listed (run R15).
set strip_least    84.0
set core_margin    {2.16 2.16}
set tap_distance   25
set macro_halo     2.0

# Free strip beyond the halo at each SRAM pin edge for about five hold
# buffers an input
set pin_strip_width 2.0

# Keep-out of the chip's thermal sensor and process monitor: no cells, no
# routing on M1 to M7 and no bump
set keepout_size   30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Pin side by name pattern, first match wins
set pin_sides {
  post*    west
  emb*     west
  res_*    east
  clk      north
  rst_n    north
  scan*    north
  pclk     south
  presetn  south
  p*       south
}

# --------------------------------------------------------------------------
# Top strap grid
# --------------------------------------------------------------------------

# Partitions repeat at a whole number of M7 strap pitches, so that one strap
# grid lands on the supply patches of every copy
set top_strap_pitch 10.8

# --------------------------------------------------------------------------
# Die size
# --------------------------------------------------------------------------

# Partitions repeat at a whole number of M7 strap pitches, so that one strap
# grid lands on the supply patches of every copy, R0 or MY. The channel is
# the widest that this allows up to the requirement's 12 um.
proc partition_channel {} {
  global channel_max top_strap_pitch
  set width [expr {[[partition_master] getWidth] / 1000.0}]
  set pitch [expr {floor(($width + $channel_max) / $top_strap_pitch + 1e-6) * $top_strap_pitch}]
  return [expr {round(($pitch - $width) * 1000) / 1000.0}]
}

proc partition_master {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] eq "rfe_shard"} {
        return $master
      }
    }
  }
  error "floorplan: no rfe_shard view"
}

# Width: two partitions and the channel. Height: two partitions, the channel
# and the north strip, whose height brings the top's cells and SRAMs to the
# target share of the core that the partitions leave free. The channels and
# the keep-out count as free core, as in the floorplan check.
proc level_core_size {cell_area macro_area} {
  global utilization macro_halo strip_least
  set partition_channel [partition_channel]
  set master [partition_master]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set partitions [expr {4 * $width * $height}]
  set own_area [expr {$cell_area + $macro_area - $partitions}]

  set core_width [expr {ceil((2 * $width + $partition_channel) / 0.054 - 1e-6) * 0.054}]
  set core_width [expr {round($core_width * 1000) / 1000.0}]
  set lower [expr {2 * $height + $partition_channel}]
  set strip [expr {max($strip_least, ($own_area / $utilization + $partitions) / $core_width - $lower)}]

  # The query buffers stand against the north edge with a halo below
  set tallest 0.0
  foreach inst [[block] getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
      set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / 1000.0)}]
    }
  }
  if {$strip < $tallest + 2 * $macro_halo} {
    error "floorplan: a strip of $strip um cannot hold the query buffers"
  }
  set core_height [expr {round(ceil(($lower + $strip) / 0.27 - 1e-6) * 270) / 1000.0}]
  puts [format "flow: floorplan: north strip %.2f um for %.1f um2 of top cells and SRAMs" \
    [expr {$core_height - $lower}] $own_area]
  return [list $core_width $core_height]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Partition s sits at row s / 2 (north first) and column s % 2 (west first).
# The east column is mirrored, so that every clock pin faces the vertical
# channel. Query buffers stand in the middle of the north strip against the
# north edge, and the result FIFO at its east end beside the keep-out.
proc place_level_macros {} {
  global macro_halo keepout_size query_channel query_offset pin_strip_width fifo_slot
  set partition_channel [partition_channel]
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set x0 [expr {[$core xMin] / 1000.0}]
  set y0 [expr {[$core yMin] / 1000.0}]
  set x1 [expr {[$core xMax] / 1000.0}]
  set y1 [expr {[$core yMax] / 1000.0}]

  set partitions {}
  set queries {}
  set fifos {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rfe_shard"} {
      lappend partitions $inst
    } elseif {[string match fakeram7_* $master]} {
      lappend queries $inst
    } elseif {[string match fakeram_* $master]} {
      lappend fifos $inst
    }
  }

  set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 1000.0}]
  set height [expr {[[[lindex $partitions 0] getMaster] getHeight] / 1000.0}]
  foreach inst [sort_by_name $partitions] {
    regexp {([0-9]+)$} [$inst getName] -> index
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$x0 + $column * ($width + $partition_channel)}]
    set y [expr {$y0 + (1 - $row) * ($height + $partition_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [expr {$column ? "MY" : "R0"}]
  }

  # The vertical channel keeps its rows, so that the grid draws their rails
  # and taps. Placement keeps logic out of them (flow/place.tcl), and the
  # clock tree stage opens them to its own and the repairs' buffers.
  set strip_bottom 0
  foreach inst $partitions {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }

  # The result FIFO stands against the east edge just below the keep-out,
  # its pins facing west. The query buffers then reach as far east as the
  # keep-out allows.
  set keepout_west [expr {[$die xMax] / 1000.0 - $keepout_size - $macro_halo}]
  set keepout_south [expr {[$die yMax] / 1000.0 - $keepout_size}]
  set fifo_left $keepout_west
  foreach inst $fifos {
    set ram_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set ram_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set fifo_bottom [expr {$keepout_south - $ram_height}]
    if {$fifo_bottom - $macro_halo < $strip_bottom / 1000.0} {
      error "floorplan: the strip is too low for the result FIFO below the keep-out"
    }
    set fifo_left [expr {$x1 - $ram_width}]
    place_macro_facing $inst $fifo_left $fifo_bottom west
  }

  # The two query buffers face each other across a channel for the logic
  # that feeds both, so that neither is a strip's length from it. The pair
  # moves west as far as it must to leave, ahead of the FIFO's pins, both
  # halos, the FIFO's pin strip and a slot for its wires.
  set ram_width [expr {[[[lindex $queries 0] getMaster] getWidth] / 1000.0}]
  set fifo_gap [expr {2 * $macro_halo + $pin_strip_width + $fifo_slot}]
  set middle [expr {min(($x0 + $x1) / 2.0 + $query_offset, \
    min($fifo_left - $fifo_gap, $keepout_west) - $ram_width - $query_channel / 2)}]
  set side east
  foreach inst [sort_by_name $queries] {
    set ram_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    if {$side eq "east"} {
      place_macro_facing $inst [expr {$middle - $query_channel / 2 - $ram_width}] [expr {$y1 - $ram_height}] east
      set side west
    } else {
      place_macro_facing $inst [expr {$middle + $query_channel / 2}] [expr {$y1 - $ram_height}] west
    }
  }

  add_keepout
}

# Placement blockage and M1 to M7 routing blockage in the die's NE corner
proc add_keepout {} {
  global keepout_size keepout_layers
  set die [[block] getDieArea]
  set size [expr {round($keepout_size * 1000)}]
  set kx0 [expr {[$die xMax] - $size}]
  set ky0 [expr {[$die yMax] - $size}]
  odb::dbBlockage_create [block] $kx0 $ky0 [$die xMax] [$die yMax]
  set tech [[ord::get_db] getTech]
  foreach layer $keepout_layers {
    odb::dbObstruction_create [block] [$tech findLayer $layer] $kx0 $ky0 [$die xMax] [$die yMax]
  }

  # Rows stop short of the keep-out, so that no tap lands inside it
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 || [$box xMax] <= $kx0} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($kx0 - $row_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create [block] $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Stream pins stand at even spacing over the strip's west edge in name
# order from the north (embedding streams, then posting streams), on M4 and
# M6 in turn. The pin placer packed all 792 of them onto every M4 and M6
# track of the strip's lowest 28 um, next to the cells that they feed, and
# global routing overflowed there (run R14).
proc place_spread_pins {names bottom top} {
  set tech [[ord::get_db] getTech]
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set used {}
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set pitch [expr {[[$tech findLayer $layer] getPitch] / 1000.0}]
    set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
    set y [expr {$top - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    while {[lsearch -exact $used $layer:$y] >= 0} {
      set y [expr {$y - $pitch}]
    }
    lappend used $layer:$y
    set depth [expr {$layer eq "M4" ? 0.084 : 0.069}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2}] $y] \
      -pin_size [list $depth $width]
    incr index
  }
}

# Streams enter on the west edge beside the north strip, results leave on
# the east edge beside it (below the FIFO), APB on the south edge in the
# vertical channel, clocks, resets and scan on the north edge west of the
# keep-out.
proc place_level_pins {} {
  global pin_layer_horizontal pin_layer_vertical pin_sides keepout_size
  set partition_channel [partition_channel]
  set die [[block] getDieArea]
  set dx1 [expr {[$die xMax] / 1000.0}]
  set dy1 [expr {[$die yMax] / 1000.0}]
  set core [[block] getCoreArea]
  set strip_bottom 0.0
  set channel_left 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_shard"} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / 1000.0)}]
      if {[$inst getOrient] eq "R0"} {
        set channel_left [expr {[[$inst getBBox] xMax] / 1000.0}]
      }
    }
  }
  set channel_right [expr {$channel_left + $partition_channel}]
  # Result pins stay below the FIFO, which stands under the keep-out
  set below_keepout [expr {$dy1 - $keepout_size - 1.0}]
  foreach inst [[block] getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
      set below_keepout [expr {min($below_keepout, [[$inst getBBox] yMin] / 1000.0 - 1.0)}]
    }
  }
  set west_of_keepout [expr {$dx1 - $keepout_size - 1.0}]

  foreach side {west east south north} {
    set names($side) {}
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        lappend names($side) $name
        break
      }
    }
  }
  place_spread_pins $names(west) [expr {$strip_bottom + 1.0}] [expr {$dy1 - 1.0}]
  set_io_pin_constraint -pin_names $names(east) -region right:$strip_bottom-$below_keepout
  set_io_pin_constraint -pin_names $names(south) -region bottom:$channel_left-$channel_right
  set_io_pin_constraint -pin_names $names(north) -region top:0-$west_of_keepout
  place_pins -hor_layers "$pin_layer_horizontal M6" -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
}
