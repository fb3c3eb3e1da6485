# ==========================================================================
# stitch.tcl
# Scan chains stitched by flop location
# ==========================================================================

# --------------------------------------------------------------------------
# Clock roots
# --------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk up from a clock pin through clock gates and buffers to the net that
# no such cell drives: the root mux output or a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

proc flop_order {a b} {
  lassign $a band_a x_a
  lassign $b band_b x_b
  if {$band_a != $band_b} {
    return [expr {$band_b - $band_a}]
  }
  if {$band_a % 2} {
    return [expr {$x_b - $x_a}]
  }
  return [expr {$x_a - $x_b}]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The level's own chains are the scan inputs that drive nothing yet; at the
# top the others already feed the partitions
proc own_scan_bits {} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# Chains that the level stitched itself end in an output buffer of its own
proc stitched_scan_bits {} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] && \
        [[block] findInst "scan_chain${bit}_out_buffer"] ne "NULL"} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$y / $band_height}] $x $inst]
  }
  set ordered {}
  foreach item [lsort -command flop_order $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc serpentine_by_leaf {flops band_height} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [list [expr {$sum_y / $count / $band_height}] [expr {$sum_x / $count}] $leaf]
  }
  set ordered {}
  foreach item [lsort -command flop_order $keyed] {
    lappend ordered {*}[serpentine [dict get $leaves [lindex $item 2]] $band_height]
  }
  return $ordered
}

# After a second stitch, nets that drive nothing go, and with them the
# buffers that placement put on the old scan connections
proc drop_unloaded_scan_nets {} {
  set dropped 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [[block] getNets] {
      if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
          set changed 1
        } else {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  return $dropped
}

proc stitch_scan_chains {{stage 5_place}} {
  global scan_chain_max sync_first_stage build_dir
  if {$stage eq "5_place"} {
    set bits [own_scan_bits]
  } else {
    set bits [stitched_scan_bits]
  }
  set scan_chains [llength $bits]
  if {!$scan_chains} {
    error "stitch: no free scan input"
  }

  # Flops by clock root
  set roots {}
  set total 0
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend roots [clock_root [$inst findITerm CLK]] $inst
    incr total
  }

  # Chains per root in proportion to its flops, one at least
  set shares {}
  set given 0
  dict for {root flops} $roots {
    set share [expr {max(1, int(floor(double($scan_chains) * [llength $flops] / $total)))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given < $scan_chains} {
    set worst ""
    set worst_load 0
    dict for {root flops} $roots {
      set load [expr {double([llength $flops]) / [dict get $shares $root]}]
      if {$load > $worst_load} {
        set worst $root
        set worst_load $load
      }
    }
    dict incr shares $worst
    incr given
  }
  if {$given > $scan_chains} {
    error "stitch: [dict size $roots] clock roots need more than $scan_chains chains"
  }

  # Serpentine through 5 um bands from the north edge, cut into equal chains.
  # Once the tree exists, flops of one leaf net stay together, and the leaves
  # follow the serpentine by their centre.
  set band_height 5000
  set report [open $build_dir/$stage.scan.txt w]
  puts $report [format "%-6s %-8s %-32s %s" chain flops root ends]
  set index 0
  dict for {root flops} $roots {
    if {$stage eq "5_place"} {
      set ordered [serpentine $flops $band_height]
    } else {
      set ordered [serpentine_by_leaf $flops $band_height]
    }

    set parts [dict get $shares $root]
    set length [expr {int(ceil(double([llength $ordered]) / $parts))}]
    # Chains stay stitched when too long, so that the check reports it
    if {$length > $scan_chain_max} {
      puts "flow: stitch: WARNING $root needs chains of $length flops, over $scan_chain_max"
    }
    for {set part 0} {$part < $parts} {incr part} {
      set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

      # A synchronizer's first stage must not drive the scan output
      set last [expr {[llength $members] - 1}]
      for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $sync_first_stage [[lindex $members $k] getName]]} {
          break
        }
      }
      if {$k < 0} {
        error "stitch: a chain of $root holds synchronizer first stages only"
      }
      if {$k != $last} {
        set keep [lindex $members $k]
        set members [lreplace $members $k $k]
        lappend members $keep
      }

      set chain [lindex $bits $index]
      stitch_chain $chain $members $stage
      puts $report [format "%-6d %-8d %-32s %s .. %s" $chain [llength $members] $root \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr index
    }
  }
  close $report
  puts "flow: stitch: $total flops in $index chains on scan_in\[[lindex $bits 0]:[lindex $bits end]\] over [dict size $roots] clock roots"
}

proc stitch_chain {chain members stage} {
  set previous [port_net "scan_in\[$chain\]"]

  # A second stitch starts behind the port buffer that placement put on the
  # scan input, so that the port keeps it
  if {$stage ne "5_place"} {
    foreach iterm [$previous getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set previous [$out getNet]
          }
        }
      }
    }
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # A second stitch keeps the output buffer and its net
  set buffer [[block] findInst "scan_chain${chain}_out_buffer"]
  if {$stage ne "5_place" && $buffer ne "NULL"} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return
  }

  # The RTL ties the scan output low: drop that tie, drive it from the chain
  set bterm [[block] findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    drop_dangling_tie $old_net
  }
  set out_net [odb::dbNet_create [block] "scan_chain${chain}_out"]
  $bterm connect $out_net

  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] \
    "scan_chain${chain}_out_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc drop_dangling_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
