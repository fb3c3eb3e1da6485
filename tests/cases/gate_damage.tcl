# ==========================================================================
# gate_damage.tcl
# Opens a supply pin, moves a macro, adds a bare output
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

# A new output port on the first flop's output net has no output delay, so
# its endpoint is unconstrained
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    set port [odb::dbBTerm_create $net gate_probe]
    $port setIoType OUTPUT
    break
  }
}
