# ==========================================================================
# pdn.tcl
# Top strap and bump settings
# ==========================================================================

# M7 straps land on the partitions' M6 patches: VDD on each partition's
# vertical centre line and every pitch from it, VSS half a pitch away
set top_strap_width 0.544

# Bumps on M9: each rail on a 50 um lattice, the VDD lattice offset from
# the VSS lattice by 25 um in x and y, together centred on the die with
# every pad inside the core and none reaching over the keep-out. VSS takes
# the points nearest the die's south and west edges, since its drop was the
# larger in every trial of run R16.
set bump_pitch 50.0
set bump_pad   16.0

# The M9 straps alternate VDD and VSS every bump_pitch / 18, so that each
# rail has three straps under every pad of its own. M9 is thin (0.4 ohm a
# square), and one strap under each bump column left 5% of drop at the
# strip's west end (run R16).
set bump_strap_pitch [expr {$bump_pitch / 9}]
set bump_strap_width 1.7
set power_strap_width 1.7
set power_strap_pitch 5.4

# Bump lattice as a list of net, x and y in um
proc bump_lattice {die_width die_height core_margin} {
  global bump_pitch bump_pad keepout_size
  set step [expr {$bump_pitch / 2}]
  set edge [expr {$core_margin + $bump_pad / 2}]
  set columns [expr {int(floor(($die_width - 2 * $edge) / $step)) + 1}]
  set rows [expr {int(floor(($die_height - 2 * $edge) / $step)) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $step) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $step) / 2}]
  set keepout_x [expr {$die_width - $keepout_size - $bump_pad / 2}]
  set keepout_y [expr {$die_height - $keepout_size - $bump_pad / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {$row % 2 ? "VDD" : "VSS"}]
    set y [expr {$y0 + $row * $step}]
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
      set x [expr {$x0 + $column * $step}]
      if {$x <= $keepout_x || $y <= $keepout_y} {
        lappend points $net [format %.3f $x] [format %.3f $y]
      }
    }
  }
  return $points
}
