# ==========================================================================
# gate.tcl
# Stops the flow on bad constraints, macros or supplies
# ==========================================================================

# Run by OpenROAD on a placed level, once for each SDC in GATE_SDC. The
# session fails when a constraint matches nothing, an endpoint is left
# unconstrained, a macro is placed illegally or a supply pin is open.
# GATE_MUTATION names a script that damages the database first, and
# GATE_EXTRA_SDC a constraint file read after the level's, so that a test
# can show that each rule is caught.

source flow/common.tcl
load_stage $build_dir/5_place.odb

set failures 0
proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL %-22s %s" $rule $detail]
    incr failures
  }
}

if {[info exists ::env(GATE_MUTATION)] && $::env(GATE_MUTATION) ne ""} {
  source $::env(GATE_MUTATION)
}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Every object query of the SDC is counted. An empty answer without -quiet
# is a constraint that matches nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set sdc_files $::env(GATE_SDC)
if {[info exists ::env(GATE_EXTRA_SDC)] && $::env(GATE_EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(GATE_EXTRA_SDC)
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
verdict sdc_objects [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries without a match in $sdc_files"
foreach query $unmatched {
  puts "  matches nothing: $query"
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# check_setup returns 1 when clean and lists each endpoint otherwise
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
verdict constrained $clean "check_setup on the placed netlist"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core [[block] getCoreArea]
set grid 1
set legal_orients {R0 MY MX R180}
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend macro_faults "$name not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$inst getOrient] ni $legal_orients} {
    lappend macro_faults "$name turned [$inst getOrient]"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    lappend macro_faults "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && \
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] "[llength $macros] macros, [llength $macro_faults] faults"
foreach fault $macro_faults {
  puts "  $fault"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins off their net"
foreach pin [lrange $open_supplies 0 9] {
  puts "  open: $pin"
}

foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
    verdict grid_[$net getName] $ok "check_power_grid"
  }
}

if {$failures} {
  puts "GATE FAIL: $failures rules broken"
  exit 1
}
puts "GATE PASS"
