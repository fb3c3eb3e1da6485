# ==========================================================================
# gate_damage.tcl
# Opens one supply pin and pushes a macro off the core
# ==========================================================================

# Deliberate faults for the flow gate: the first standard cell loses its
# power pin, and the first macro moves half its width past the core edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set width [[$inst getMaster] getWidth]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMin] - $width / 2}] [lindex [$inst getLocation] 1]
    break
  }
}
