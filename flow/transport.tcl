# ==========================================================================
# transport.tcl
# Transport registers and partition pin buffers at the top
# ==========================================================================

proc partition_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLACKBOXES)} {
      lappend found $inst
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

# A transport register drives a partition input pin, directly or through
# buffers and inverters. Most of them also feed their own enable
# multiplexer. The list holds the pin's x, the register and then the
# chain's cells in order towards the pin.
proc transport_chains {partition} {
  set chains {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set cells {}
    while {1} {
      if {[llength [$net getBTerms]]} {
        set cells {}
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        set cells {}
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set cells [linsert $cells 0 $inst]
        break
      }
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        set cells {}
        break
      }
      set cells [linsert $cells 0 $inst]
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $cells]} {
      lappend chains [list $pin_x $cells]
    }
  }
  return $chains
}

# Every partition output that reaches top logic gets a buffer of its own, so
# that the pin sees one gate input and a short wire, as the partition's
# constraints assume, and the run to the loads starts from a cell sized for it
proc buffer_partition_outputs {partition cell} {
  set master [[ord::get_db] findMaster $cell]
  set buffers {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [string map {[ _ ] {}} "pin_buffer_[$partition getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create [block] $master $name]
    set pin_net [odb::dbNet_create [block] "${name}_in"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    lappend buffers [list $pin_x [list $buffer]]
  }
  return $buffers
}

# --------------------------------------------------------------------------
# Packing
# --------------------------------------------------------------------------

# Free spans of the first row_count rows at or above bottom (dbu) that cover
# most of the span from low to high, between fixed cells and blockages. The
# vertical channel's short rows do not count.
proc band_rows {bottom row_count low high} {
  set rows [dict create]
  set cover [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom} {
      dict lappend rows [$box yMin] $row
      set overlap [expr {max(0, min([$box xMax], $high) - max([$box xMin], $low))}]
      dict incr cover [$box yMin] $overlap
    }
  }
  set full {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {[dict get $cover $y] >= ($high - $low) / 2} {
      lappend full $y
    }
  }
  set band {}
  foreach y [lrange $full 0 [expr {$row_count - 1}]] {
    set row_list [dict get $rows $y]
    set first [lindex $row_list 0]
    set site_width [[$first getSite] getWidth]
    set height [[$first getSite] getHeight]
    set taken {}
    foreach inst [[block] getInsts] {
      if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < $y + $height && [$box yMax] > $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    foreach blockage [[block] getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] < $y + $height && [$box yMax] > $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set spans {}
    foreach row $row_list {
      set box [$row getBBox]
      set start [$box xMin]
      foreach span $taken {
        lassign $span x0 x1
        if {$x1 <= $start || $x0 >= [$box xMax]} {
          continue
        }
        if {$x0 > $start} {
          lappend spans [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
      }
      if {$start < [$box xMax]} {
        lappend spans [list $start [$box xMax]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend band [dict create y $y orient [$first getOrient] origin [[$first getBBox] xMin] \
      site $site_width spans $spans cursor 0]
  }
  return $band
}

# Items are {x cells}. In order of x, each item's cells go side by side into
# the row whose first free legal place lies nearest x, and stay FIRM.
proc pack_items {items bottom row_count} {
  set targets [lmap item $items {lindex $item 0}]
  set band [band_rows $bottom $row_count [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets]]
  set placed 0
  set worst 0
  foreach item [lsort -real -index 0 $items] {
    lassign $item target cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set want [expr {round($target) - $width / 2}]
    set best ""
    for {set index 0} {$index < [llength $band]} {incr index} {
      set row [lindex $band $index]
      set site [dict get $row site]
      set origin [dict get $row origin]
      foreach span [dict get $row spans] {
        lassign $span x0 x1
        set x [expr {max($want, $x0, [dict get $row cursor])}]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
        if {$x + $width <= $x1} {
          set cost [expr {abs($x - $want)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "transport: no room for [[lindex $cells 0] getName] in $row_count rows"
    }
    lassign $best cost index x
    set row [lindex $band $index]
    set worst [expr {max($worst, $cost)}]
    foreach inst $cells {
      $inst setOrient [dict get $row orient]
      $inst setLocation $x [dict get $row y]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      incr placed
    }
    dict set row cursor $x
    lset band $index $row
  }
  return [list $placed [expr {$worst / double([[block] getDbUnitsPerMicron])}]]
}

# Registers and macros that start the paths into a register's D input,
# through at most depth levels of logic
proc fanin_start_points {register depth} {
  set found {}
  set seen [dict create]
  set frontier [list $register]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || ($level == 0 && [[$iterm getMTerm] getName] ne "D")} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
          continue
        }
        set inst [$driver getInst]
        if {$inst eq $register || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend found $inst
        } else {
          lappend next $inst
        }
      }
    }
    set frontier $next
  }
  return $found
}

# A transport register of the strip further than the reach from the centre
# of its inputs moves back to the reach, on the line towards its pin. Its
# D cone then stays short and the rest of the run to the pin falls in the
# partition input's budget. Left free, the embedding lanes' data registers
# of shards 1 and 3 stood above their pins, about 100 um from their inputs,
# with 113 um of wire inside the lane select path (trial T6 of run R21).
proc strip_register_target {register pin_x strip_bottom} {
  global transport_fanin_reach
  if {![info exists transport_fanin_reach]} {
    return ""
  }
  set starts [fanin_start_points $register 12]
  if {![llength $starts]} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach inst $starts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $starts]}]
  set centre_y [expr {$sum_y / [llength $starts]}]
  set box [$register getBBox]
  set reach [expr {$transport_fanin_reach * [[block] getDbUnitsPerMicron]}]
  if {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y) <= $reach} {
    return ""
  }
  set length [expr {hypot($pin_x - $centre_x, $strip_bottom - $centre_y)}]
  if {$length <= $reach} {
    return ""
  }
  set x [expr {$centre_x + ($pin_x - $centre_x) * $reach / $length}]
  set y [expr {max($strip_bottom, $centre_y + ($strip_bottom - $centre_y) * $reach / $length)}]
  return [list $x $y]
}

# Row whose bottom lies nearest at or below y (dbu)
proc row_at_or_below {y} {
  set best ""
  foreach row [[block] getRows] {
    set bottom [[$row getBBox] yMin]
    if {$bottom <= $y && ($best eq "" || $bottom > $best)} {
      set best $bottom
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Transport band
# --------------------------------------------------------------------------

# Every partition output gets a buffer in the rows next to its pin: above a
# north partition at the strip's south edge, above a south one in the
# horizontal channel
proc place_partition_pin_buffers {} {
  global pin_buffer_rows pin_buffer_cell
  set partitions [partition_insts]
  set strip_bottom 0
  foreach inst $partitions {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
  set released {}
  set rows [dict create]
  foreach partition $partitions {
    set buffers [buffer_partition_outputs $partition $pin_buffer_cell]
    foreach item $buffers {
      lappend released [lindex $item 1 0]
    }
    dict lappend rows [[$partition getBBox] yMax] {*}$buffers
  }
  dict for {top items} $rows {
    lassign [pack_items $items $top $pin_buffer_rows] placed worst
    puts [format "flow: place: %d partition pin buffers above y %.2f, furthest %.1f um off its pin" \
      $placed [expr {$top / 1000.0}] $worst]
  }
  return $released
}

# A transport register that a first global placement left below the
# strip, in the horizontal channel or a margin, moves into a band at the
# strip's south edge at the same x, so that its wire over a north partition
# lies between the register and its partition pin. Registers already in
# the strip stay out of the band: the embedding lanes' data registers stand
# there, and held down in the band they drew the lane's select, a net of
# fanout 97, about 100 um east to shards 1 and 3 (trial T2 of run R21).
# Those further than the reach from their inputs are held at the reach
# instead (strip_register_target). A register that
# drives pins of several partitions (the reset, the query flag and the
# first end-of-query lane after synthesis merged their copies) stays free
# as well.
proc place_transport_registers {} {
  global transport_rows transport_fanin_reach
  set partitions [partition_insts]
  set strip_bottom 0
  foreach inst $partitions {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
  set owners [dict create]
  set pin_xs [dict create]
  set near_fanin {}
  set chain_cells [dict create]
  foreach partition $partitions {
    foreach chain [transport_chains $partition] {
      lassign $chain pin_x cells
      set register [lindex $cells 0]
      dict set owners $register [$partition getName] 1
      dict set pin_xs $register $pin_x
      dict set chain_cells $register {}
      foreach inst [lrange $cells 1 end] {
        dict set chain_cells $register $inst 1
      }
    }
  }
  set registers {}
  set released {}
  set shared 0
  set in_strip 0
  dict for {register parts} $owners {
    if {[dict size $parts] > 1} {
      incr shared
      continue
    }
    if {[[$register getBBox] yMin] >= $strip_bottom} {
      incr in_strip
      set target [strip_register_target $register [dict get $pin_xs $register] $strip_bottom]
      if {$target ne ""} {
        lappend near_fanin [list $register {*}$target]
      }
      continue
    }
    set cells [concat [list $register] [dict keys [dict get $chain_cells $register]]]
    set box [$register getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
    set released [concat $released [lrange $cells 1 end]]
  }
  puts "flow: place: $in_strip transport registers in the strip and $shared that drive pins of several partitions stay free"
  if {[llength $near_fanin]} {
    set worst 0
    foreach item $near_fanin {
      lassign $item register x y
      lassign [pack_items [list [list $x [list $register]]] [row_at_or_below $y] 2] placed off
      set worst [expr {max($worst, $off)}]
    }
    puts [format "flow: place: %d transport registers of the strip held within %.0f um of their inputs, furthest %.1f um off its place" \
      [llength $near_fanin] $transport_fanin_reach $worst]
  }
  lassign [pack_items $registers $strip_bottom $transport_rows] placed worst
  puts [format "flow: place: %d transport registers, %d cells in the strip's band, furthest %.1f um off its place" \
    [llength $registers] $placed $worst]
  return $released
}

# Chain cells and pin buffers move again for repair and legalization, while
# the registers keep their places
proc release_transport_band {released} {
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Each port's buffer stands at its pin, and repair buffers the run beyond it.
# Left to global placement, the APB port buffers stood beside the APB unit
# in the horizontal channel, 145 um from their pins (run R20).
proc move_port_buffers_to_pins {reach} {
  set reach [expr {round($reach * [[block] getDbUnitsPerMicron])}]
  set core [[block] getCoreArea]
  set moved 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      continue
    }
    set px [expr {min(max($px, [$core xMin]), [$core xMax])}]
    set py [expr {min(max($py, [$core yMin]), [$core yMax])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      if {[llength [$net getITerms]] != 1} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $px) + abs($y - $py) > $reach} {
        $inst setLocation $px $py
        incr moved
      }
    }
  }
  puts "flow: place: $moved port buffers moved to their pins"
}
