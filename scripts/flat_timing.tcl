# ==========================================================================
# flat_timing.tcl
# Flat timing of the top with every partition copy
# ==========================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set report   $::env(FLAT_REPORT)
set estimate [expr {$::env(FLAT_TOP_SPEF) eq ""}]

set stream [open $report w]
puts $stream "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
puts $stream "Netlists: $::env(FLAT_NETLISTS)"
if {$estimate} {
  puts $stream "Estimate: no parasitics, ideal clocks"
} else {
  puts $stream "Parasitics: $::env(FLAT_TOP_SPEF) and, on each partition copy, $::env(FLAT_PARTITION_SPEF)"
}
puts $stream ""
close $stream

set failures 0
proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-14s %s" $rule $detail]
  } else {
    puts [format "FAIL %-14s %s" $rule $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "FLAT FAIL: $failures rules broken"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# Output pins with timing groups in the kit's Liberty, harmless
suppress_msg 1212

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    verdict link 0 "$netlist: $message"
    finish
  }
}

# A missing module becomes a black box (warning 198), which times nothing,
# and a pin that its module lacks is dropped with a warning. Every other
# warning fails the link, and only the kit's physical cells may be black boxes.
sta::redirect_string_begin
set failed [catch {link_design $::env(FLAT_TOP)} message]
set linking [sta::redirect_string_end]
puts -nonewline $linking
if {$failed} {
  verdict link 0 $message
  finish
}
set faults [regexp -all -inline -line {^Warning (?!198:).*$} $linking]

set physical {TAPCELL_* FILLER* DECAP*}
foreach instance [sta::network_leaf_instances] {
  set cell [[$instance cell] name]
  if {[$instance liberty_cell] eq "NULL"} {
    set allowed 0
    foreach pattern $physical {
      if {[string match $pattern $cell]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend faults "no view: [get_full_name $instance] ($cell)"
    }
  }
}

set partition $::env(FLAT_PARTITION)
set copies [get_cells -quiet -filter "ref_name == $partition" *]
verdict link [expr {[llength $faults] == 0 && [llength $copies] > 0}] \
  "$::env(FLAT_TOP) with [llength $copies] copies of $partition, [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] || ![llength $copies]} {
  finish
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

proc read_parasitics {} {
  global copies
  set failed [catch {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
    }
  } message]
  if {$failed} {
    verdict parasitics 0 $message
    finish
  }
}

# The SDC takes port budgets from the clock tree's mean arrival, so the
# parasitics must be in before it is read
if {!$estimate} {
  read_parasitics
  set ::clock_tree_built 1
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

foreach sdc $::env(FLAT_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    verdict sdc 0 "$sdc: $message"
    finish
  }
}

# The top's SDC derates only its own SRAMs. Those inside the partitions also
# have a typical view only, so they take their own SDC's 10%.
foreach name $::env(FLAT_PARTITION_SRAMS) {
  set sram_cells [get_lib_cells */$name]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Clocks stay ideal on the placed netlists, which have no tree yet
if {!$estimate} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# The reduced nets kept from the SDC's arrival query miss its later loads, so
# the parasitics are read once more
if {!$estimate} {
  read_parasitics
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

if {$estimate} {
  puts "SKIP annotation     no parasitics read, estimate only"
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # A driver without a load has no net to extract, so it is only counted.
  # A name that cannot be found again counts as missing, and so does every
  # partly annotated driver.
  set whole [regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
    $annotation -> bare_count bare_text partial_count]
  set missing {}
  set unloaded 0
  set listed 0
  if {$whole} {
    foreach line [split $bare_text \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      incr listed
      set name [string trim $line]
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        foreach vertex [$pin vertices] {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
              incr loads
            }
          }
          $edges finish
        }
      }
      if {$pin ne "NULL" && $loads == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  set annotated [expr {$whole && $listed == $bare_count && $partial_count == 0 && [llength $missing] == 0}]
  if {$whole} {
    set detail "[llength $missing] loaded and $partial_count partly annotated drivers, $unloaded unloaded drivers left out"
  } else {
    set detail "report_parasitic_annotation could not be read"
  }
  verdict annotation $annotated $detail
  foreach name [lrange $missing 0 19] {
    puts "  unannotated: $name"
  }
  set stream [open $report a]
  puts $stream $annotation
  close $stream
}

# --------------------------------------------------------------------------
# Constraint coverage
# --------------------------------------------------------------------------

# Unconstrained endpoints and unclocked registers fail. The other checks are
# reported only: in shift mode pclk reaches nothing but a deselected mux leg,
# yet counts as an input without a delay.
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock >> $report]
verdict constrained $constrained "check_setup: unconstrained endpoints and unclocked registers"

foreach check {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} {
  if {![check_setup -verbose $check >> $report]} {
    puts "NOTE check_setup    [string range $check 1 end] reported, see $report"
  }
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

proc ns {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}

set endpoints [sta::endpoint_count]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  puts "flat: $check worst [ns $worst] tns [ns $total] failing $violations endpoints $endpoints"
  verdict $check [expr {$violations == 0 && $worst >= 0.0}] \
    "worst [ns $worst] ns, tns [ns $total] ns, $violations of $endpoints endpoints failing"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_wns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $report

finish
