# ==========================================================================
# scan.tcl
# Swap every DFFHQN for its SDFH scan twin
# ==========================================================================

source flow/common.tcl
load_stage $build_dir/3_pdn.odb

# SDFH has the same D, CLK and QN as DFFHQN, plus SE and SI. Chains are
# stitched after global placement, so SI stays open here.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [[block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan: $left flops without a scan twin"
}
puts "flow: scan: $swapped flops swapped to SDFH"

global_connect
report_stage_area 4_scan
write_db $build_dir/4_scan.odb
