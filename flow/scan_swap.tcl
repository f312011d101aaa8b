# Plain flops to scan flops, keeping every instance name
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# SDFH and SDFL store !D and drive D on QN when SE is low, exactly like
# DFFHQN and DFFLQN, so CLK, D and QN move across unchanged.
set twins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt] } {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if { $twin == "NULL" } {
        utl::error FLW 920 "No scan twin of $name."
      }
      dict set twins $name $twin
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 921 "Port scan_en drives no net."
}

# swap
# Until the chains are stitched, each SI is tied to the flop's own QN, which
# holds the flop during shift and adds no cell.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $twins $master_name] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [dict exists $twins [[$inst getMaster] getName]] } {
    incr left
  }
}
if { $left > 0 } {
  utl::error FLW 922 "$left plain flops are left after the scan swap."
}
utl::info FLW 923 "Scan swap: $swapped flops replaced by scan flops."

# The constraints are read only now, because an exception drops every
# instance that is replaced under it.
read_sdc $::env(SDC_FILE)
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan.sdc
