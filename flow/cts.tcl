# ==========================================================================
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ==========================================================================

source flow/common.tcl
source flow/stitch.tcl
load_stage_corners $build_dir/5_place.odb
read_sdc $::env(SDC)
set_parasitic_model

# The platform's clock wire estimate is the layer average; the trunks run
# on M5, whose resistance is far lower
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own and clock them
# well ahead of their registers. Their pins come off the net here and hang on
# a leaf of the register tree below that net after the build.
set sram_clock_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "flow: cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# --------------------------------------------------------------------------
# Clock roots
# --------------------------------------------------------------------------

# Each clock mux named in clock_root_nets moves beside its functional clock
# pin, so that the port drives no long wire, and takes the x2 drive of its
# cell, since it drives the root buffer of the whole tree
foreach root_name $clock_root_nets {
  set net [[block] findNet $root_name]
  set driver [net_driver $net]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "cts: no clock mux drives $root_name"
  }
  set mux [$driver getInst]
  set pin_box {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {![string match scan* [$bterm getName]]} {
        set pin_box [$bterm getBBox]
      }
    }
  }
  if {$pin_box eq ""} {
    error "cts: the clock mux of $root_name has no functional clock port"
  }
  set stronger [[ord::get_db] findMaster [string map {x1_ x2_} [[$mux getMaster] getName]]]
  if {$stronger ne "NULL"} {
    $mux swapMaster $stronger
  }
  set core [[block] getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts "flow: cts: [$mux getName] ([[$mux getMaster] getName]) drives $root_name from beside its pin"
}
detailed_placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set tree_options {}
if {[info exists clock_ndr]} {
  lappend tree_options -apply_ndr $clock_ndr
}
if {[info exists clock_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis -root_buf [lindex $::env(CLOCK_BUFFERS) end] -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels {*}$tree_options

# Clock buffers in the tree below a net
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $buffers
}

# The net above a leaf that no buffer drives: a clock gate's output, the
# root mux's output or a port
proc leaf_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each SRAM clock pin joins the output of the buffer in its own tree, within
# reach of the pin, whose arrival lies nearest a little ahead of the mean
# register arrival. An early SRAM clock eases hold at its inputs and setup
# from its outputs, and costs only setup into the SRAM.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "flow: cts: mean register clock arrival %.1f ps, SRAM clock target %.1f ps" $mean_arrival $target]

foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set choice {}
  foreach buffer [tree_buffers [[block] findNet $net_name]] {
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_clock_reach * 1000} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    set cost [expr {abs([get_property $output arrival_max_rise] - $target)}]
    if {![llength $best] || $cost < $best} {
      set best $cost
      set choice $buffer
    }
  }
  if {$choice eq ""} {
    error "cts: no clock buffer within reach of [[$iterm getInst] getName]"
  }
  foreach out [$choice getITerms] {
    if {[$out isOutputSignal]} {
      $iterm connect [$out getNet]
    }
  }
}
puts "flow: cts: SRAM clock pins joined to the tree"

# --------------------------------------------------------------------------
# Channel clock trunk
# --------------------------------------------------------------------------

# Clock pins of the registers below a net, through the tree's buffers
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Instance names hold brackets, which a pattern would read as a class, so
# pins are found by their exact name
proc pin_by_name {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "cts: no pin $name"
  }
  return $pin
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [pin_by_name $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Channel between the north and south partition rows, across the die, in
# database units
proc horizontal_channel {} {
  set die [[block] getDieArea]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLACKBOXES)} {
      lappend boxes [$inst getBBox]
    }
  }
  set lowest [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set south [$die yMin]
  set north [$die yMax]
  foreach box $boxes {
    if {[$box yMin] == $lowest} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  return [list [$die xMin] $south [$die xMax] $north]
}

# The tree builder feeds the leaf buffers of the horizontal channel from
# branch buffers at the strip's south edge, about 150 um away round the
# north partitions, whose M7 tracks the transport to the south shards
# fills. After routing the far leaves saw edges of 106 to 348 ps and the
# channel's port registers were clocked up to 160 ps late (runs R16 and R17).
# Those leaves move to a trunk of their own: buffers down the vertical
# channel from the tree's first buffer, a hub where the channels cross, an
# arm buffer each way and one buffer to each group of leaves. Delay buffers
# at the trunk's head then bring the channel's registers to the mean
# register arrival of the tree.
proc remove_empty_branch {net} {
  while {$net ne "NULL"} {
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match clkload* [[$iterm getInst] getName]]} {
        return
      }
      lappend dummies [$iterm getInst]
    }
    foreach inst $dummies {
      odb::dbInst_destroy $inst
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc place_clock_buffer {master name input x y} {
  set inst [odb::dbInst_create [block] $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

if {[info exists channel_clock_trunk]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  lassign [horizontal_channel] - channel_south - channel_north
  lassign [vertical_channel] vertical_west - vertical_east -
  set channel_y [expr {($channel_south + $channel_north) / 2.0}]
  set trunk_x [expr {($vertical_west + $vertical_east) / 2.0}]
  set trunk_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]

  foreach root_name $channel_clock_trunk {
    set root_net [[block] findNet $root_name]

    # Leaf buffers in the channel fed from outside it
    set leaves {}
    foreach buffer [tree_buffers $root_net] {
      lassign [$buffer getLocation] x y
      set output [[$buffer findITerm Y] getNet]
      if {$y < $channel_south || $y > $channel_north || $output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          set drives_registers 1
        }
      }
      set parent [[net_driver [[$buffer findITerm A] getNet]] getInst]
      set parent_y [lindex [$parent getLocation] 1]
      if {$drives_registers && ($parent_y < $channel_south || $parent_y > $channel_north)} {
        lappend leaves $buffer
      }
    }
    if {![llength $leaves]} {
      puts "flow: cts: no leaf of $root_name in the horizontal channel"
      continue
    }

    # The trunk starts below the tree's first buffer
    set head [[lindex $leaves 0] findITerm A]
    set head_net [$head getNet]
    while {1} {
      set driver [[net_driver $head_net] getInst]
      set above [[$driver findITerm A] getNet]
      if {[$above getName] eq $root_name} {
        break
      }
      set head_net $above
    }
    lassign [$driver getLocation] head_x head_y

    # Leaves leave their old branches, which are removed where nothing is left
    set old_nets {}
    foreach buffer $leaves {
      set input [$buffer findITerm A]
      dict set old_nets [[$input getNet] getName] 1
      $input disconnect
    }
    foreach name [dict keys $old_nets] {
      remove_empty_branch [[block] findNet $name]
    }

    # Trunk buffers down the vertical channel, the last one the hub
    set length [expr {abs($head_y - $channel_y) / 1000.0}]
    set stages [expr {max(1, int(ceil($length / $channel_trunk_spacing)))}]
    set net $head_net
    set first_stage {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set y [expr {$head_y + ($channel_y - $head_y) * $stage / double($stages)}]
      set name channel_trunk_${root_name}_$stage
      set net [place_clock_buffer $trunk_master $name $net $trunk_x $y]
      if {$first_stage eq ""} {
        set first_stage [[block] findInst $name]
      }
    }
    set hub_net $net

    # An arm each way, and a buffer to each group of leaves along it
    set group_count 0
    foreach side {west east} {
      set side_leaves {}
      foreach buffer $leaves {
        set x [lindex [$buffer getLocation] 0]
        if {($side eq "west") == ($x < $trunk_x)} {
          lappend side_leaves [list $buffer $x]
        }
      }
      if {![llength $side_leaves]} {
        continue
      }
      set side_leaves [lsort -real -index 1 $side_leaves]
      set groups {}
      for {set index 0} {$index < [llength $side_leaves]} {incr index $channel_trunk_group} {
        lappend groups [lrange $side_leaves $index [expr {$index + $channel_trunk_group - 1}]]
      }
      set group_x [lmap group $groups {
        expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / double([llength $group])}
      }]
      set arm_x [expr {[tcl::mathop::+ {*}$group_x] / double([llength $group_x])}]
      set arm_net [place_clock_buffer $trunk_master channel_arm_${root_name}_$side $hub_net $arm_x $channel_y]
      foreach group $groups x $group_x {
        set group_net [place_clock_buffer $trunk_master channel_group_${root_name}_$group_count $arm_net $x $channel_y]
        incr group_count
        foreach leaf $group {
          [[lindex $leaf 0] findITerm A] connect $group_net
        }
      }
    }

    # Delay at the head to the tree's mean register arrival
    estimate_parasitics -placement
    set channel_pins [register_clock_pins $hub_net]
    set tree_mean [mean_register_arrival]
    set gap [expr {$tree_mean - [mean_arrival $channel_pins]}]
    set count [expr {max(0, int(round($gap / $clock_delay_step)))}]
    set delay_master [[ord::get_db] findMaster $clock_delay_cell]
    set net $head_net
    for {set index 0} {$index < $count} {incr index} {
      set net [place_clock_buffer $delay_master channel_delay_${root_name}_$index $net $trunk_x $head_y]
    }
    if {$count} {
      set input [$first_stage findITerm A]
      $input disconnect
      $input connect $net
    }
    estimate_parasitics -placement
    puts [format "flow: cts: %d leaves of %s in the horizontal channel on a trunk of %d buffers, %d arm and group buffers and %d delay buffers, %d registers %.1f ps from the mean" \
      [llength $leaves] $root_name $stages [expr {$group_count + 2}] $count [llength $channel_pins] \
      [expr {[mean_arrival $channel_pins] - [mean_register_arrival]}]]
  }
}

# --------------------------------------------------------------------------
# Clock root balance
# --------------------------------------------------------------------------

# Registers among others that exchange data with a set of registers, in
# either direction and scan paths included, found a few cells deep through
# the netlist
proc partner_clock_pins {own_pins other_pins} {
  set other [dict create]
  foreach name $other_pins {
    dict set other [string range $name 0 [expr {[string last / $name] - 1}]] $name
  }
  set forward {}
  set backward {}
  foreach name $own_pins {
    set inst [[block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[[$iterm getMTerm] getName] in {D SI}} {
        lappend backward $net
      }
    }
  }
  set partners [dict create]
  foreach direction {forward backward} {
    set nets [set $direction]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$wanted} {
            continue
          }
          if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[dict exists $other [$inst getName]]} {
              dict set partners [dict get $other [$inst getName]] 1
            }
            continue
          }
          foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {($direction eq "forward" && [$pin isOutputSignal]) || ($direction eq "backward" && [$pin isInputSignal])} {
              lappend next $pin_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $partners]
}

# A short tree that shares scan_clk with a deep one is delayed at its root by
# a chain of buffers, so that shift and capture paths between the two need no
# hold buffers. Each pair names the net to delay and the net to match. The
# target is the mean arrival of the registers of the deep tree that exchange
# data with the short one. The APB unit's core-side partners stand in the
# horizontal channel, on a branch 260 ps later than the core tree's mean, and
# matched to the mean the crossings took hold buffers in the shift mode that
# broke their 941 ps limit in the functional mode (run R15).
if {[info exists clock_root_balance]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach {late_name early_name} $clock_root_balance {
    set late_net [[block] findNet $late_name]
    set early_net [[block] findNet $early_name]
    estimate_parasitics -placement
    set late_pins [register_clock_pins $late_net]
    set early_pins [partner_clock_pins $late_pins [register_clock_pins $early_net]]
    if {![llength $early_pins]} {
      set early_pins [register_clock_pins $early_net]
    }
    set gap [expr {[mean_arrival $early_pins] - [mean_arrival $late_pins]}]
    set count [expr {int($gap / $clock_delay_step)}]

    # Loads move to the end of the chain, and the chain sits at the driver
    set loads {}
    foreach iterm [$late_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set location {}
    foreach iterm [$late_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [[$iterm getInst] getLocation]
      }
    }
    set master [[ord::get_db] findMaster $clock_delay_cell]
    set net $late_net
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create [block] $master clock_delay_${late_name}_$index]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create [block] clock_delay_${late_name}_net_$index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "flow: cts: %s delayed by %d buffers for a gap of %.1f ps to %d partner registers, now %.1f ps" \
      $late_name $count $gap [llength $early_pins] [expr {[mean_arrival $early_pins] - [mean_arrival $late_pins]}]]
  }
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------

# Registers behind input ports and ahead of output ports, found a few
# cells deep through the netlist. Scan enable and scan mode reach every
# register and stay out.
proc port_registers {} {
  set registers {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en scan_mode}} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set is_register [string match SDF* [$master getName]]
          if {$direction eq "forward" && [$iterm isInputSignal]} {
            if {$is_register} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set registers [$inst getName] $inst
              }
              continue
            }
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            if {$is_register} {
              dict set registers [$inst getName] $inst
              continue
            }
            foreach in [$inst getITerms] {
              if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
                lappend next [$in getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $registers]
}

# Leaf buffers below a root with their position and output arrival
proc tree_leaves {root} {
  set leaves {}
  foreach buffer [tree_buffers $root] {
    set output [$buffer findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_registers 1
        break
      }
    }
    if {$drives_registers} {
      lassign [$buffer getLocation] x y
      set arrival [get_property [pin_by_name [$buffer getName]/Y] arrival_max_rise]
      lappend leaves [list $net $x $y $arrival]
    }
  }
  return $leaves
}

# Sign-off holds each port register within 5% of the period of the mean
# register arrival. A port register outside the window moves to the leaf of
# its own tree, within reach, whose arrival lies nearest the mean.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_insts [port_registers]
set moved 0
set root_leaves {}
set leaf_loads {}
foreach inst $port_insts {
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [pin_by_name [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival - $mean_arrival) <= $port_clock_window} {
    continue
  }
  set root [leaf_root [$clock_pin getNet]]
  if {![dict exists $root_leaves [$root getName]]} {
    dict set root_leaves [$root getName] [tree_leaves $root]
  }
  # A leaf takes a few port registers at most, and a nearer leaf wins over
  # a slightly better arrival, so that no leaf wire grows long enough to
  # slow the clock edge at its pins
  lassign [$inst getLocation] pin_x pin_y
  set best [expr {abs($arrival - $mean_arrival)}]
  set choice {}
  foreach leaf [dict get $root_leaves [$root getName]] {
    lassign $leaf net x y leaf_arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > $port_clock_reach || ([dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= $port_clock_loads)} {
      continue
    }
    set cost [expr {abs($leaf_arrival - $mean_arrival) + $port_clock_distance_cost * $distance}]
    if {$cost < $best} {
      set best $cost
      set choice $net
    }
  }
  if {$choice ne ""} {
    $clock_pin disconnect
    $clock_pin connect $choice
    dict incr leaf_loads $choice
    incr moved
  }
}
estimate_parasitics -placement
set spread {}
foreach inst $port_insts {
  lappend spread [expr {[get_property [pin_by_name [$inst getName]/CLK] arrival_max_rise] - $mean_arrival}]
}
set spread [lsort -real $spread]
puts [format "flow: cts: %d port registers, %d moved to a leaf nearer the mean, now %.1f to %.1f ps from the mean %.1f ps" \
  [llength $port_insts] $moved [lindex $spread 0] [lindex $spread end] $mean_arrival]

# --------------------------------------------------------------------------
# Registers on a slow clock edge
# --------------------------------------------------------------------------

# The tree builder can hang a register on an upper-level net whose wire
# crosses a partition: in run R16 lane_value[104] hung on a 150 um branch
# from the strip down to the horizontal channel, with a 165 ps edge at TT
# against sign-off's 60 ps. A register whose clock edge is slower than the
# limit at placement estimates moves to the nearest leaf of its own tree
# within reach, at a like arrival.
if {[info exists clock_pin_slew_limit]} {
  estimate_parasitics -placement
  # Flops only: the SRAMs' and partitions' clock pins hang where they must
  set flop_clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend flop_clock_pins $pin
    }
  }
  set slow_pins {}
  foreach pin $flop_clock_pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $clock_pin_slew_limit} {
      lappend slow_pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  set slow_moved 0
  foreach entry $slow_pins {
    lassign $entry pin_name arrival
    set inst [sta::sta_to_db_inst [get_cells -of_objects [pin_by_name $pin_name]]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set root [leaf_root [$clock_pin getNet]]
    if {![dict exists $root_leaves [$root getName]]} {
      dict set root_leaves [$root getName] [tree_leaves $root]
    }
    lassign [$inst getLocation] pin_x pin_y
    set best Inf
    set choice {}
    foreach leaf [dict get $root_leaves [$root getName]] {
      lassign $leaf net x y leaf_arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      if {$net eq [$clock_pin getNet] || $distance > $port_clock_reach ||
          ([dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= $port_clock_loads)} {
        continue
      }
      set cost [expr {abs($leaf_arrival - $arrival) + $port_clock_distance_cost * $distance}]
      if {$cost < $best} {
        set best $cost
        set choice $net
      }
    }
    if {$choice ne ""} {
      $clock_pin disconnect
      $clock_pin connect $choice
      dict incr leaf_loads $choice
      incr slow_moved
    } else {
      puts "flow: cts: no leaf within reach of $pin_name"
    }
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin $flop_clock_pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  puts [format "flow: cts: %d flops over the %.0f ps clock edge limit, %d moved to a near leaf, slowest flop edge now %.1f ps" \
    [llength $slow_pins] $clock_pin_slew_limit $slow_moved $worst]
}

# --------------------------------------------------------------------------
# Scan chains by leaf
# --------------------------------------------------------------------------

# Chains were stitched by location before the tree. Stitched again with the
# flops of each leaf side by side, a shift step between two flops mostly
# stays on one leaf, and hold repair has far fewer scan inputs to pad.
stitch_scan_chains 6_cts
puts "flow: cts: [drop_unloaded_scan_nets] unloaded nets dropped after stitching"

detailed_placement
estimate_parasitics -placement
write_db $build_dir/6_cts.tree.odb

# --------------------------------------------------------------------------
# Port budgets on the built tree
# --------------------------------------------------------------------------

# The SDC measures port delays from the registers' mean clock arrival, so it
# is read again now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/6_cts.skew.txt
report_clock_latency -digits 1 >> $build_dir/6_cts.skew.txt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100

# Hold at the fast corner, with margin for the routed parasitics and for
# the flat timing of the top, which reads a few ps worse than the block
# The platform bars every fractional-drive cell, the hold buffers (HB)
# among them. Each of those gives several plain buffers' delay in one cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold pads go behind a partition pin's own buffer, not between the pin and
# the buffer (layout rule partition_pins; five pins of u_shard2 in trial T8
# of run R22)
set pin_nets {}
foreach net [[block] getNets] {
  if {[string match pin_buffer_*_in [$net getName]]} {
    lappend pin_nets [get_nets [$net getName]]
  }
}
if {[llength $pin_nets]} {
  set_dont_touch $pin_nets
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
if {[llength $pin_nets]} {
  unset_dont_touch $pin_nets
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage_timing 6_cts
report_stage_area 6_cts
write_db $build_dir/6_cts.odb
