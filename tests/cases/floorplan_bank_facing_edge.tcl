# ==========================================================================
# floorplan_bank_facing_edge.tcl
# Turns one SRAM's pins towards the die edge
# ==========================================================================

# Deliberate fault for the floorplan check: the first SRAM found keeps its
# place but is mirrored, so that its pins face the nearest die edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {R0 MY MY R0 R90 R270 R270 R90} [$inst getOrient]]
    $inst setPlacementStatus $status
    break
  }
}
