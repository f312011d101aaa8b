# One timing corner of a haddock_obr database, for the project's own reports

# An empty setting counts as unset, so that make can pass its variables as
# they are.
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# We time one corner a session, as sign-off does. With both corners loaded,
# OpenSTA's pin arrivals are the worst over the corners.
set corner [setting CHECK_CORNER ""]
if { $corner ni {slow fast} } {
  error "CHECK_CORNER must be slow or fast"
}
if { [setting CHECK_ODB ""] == "" } {
  error "CHECK_ODB names no database"
}
set database [file normalize $::env(CHECK_ODB)]
set project [file dirname [file dirname [file normalize [info script]]]]
set constraints [file normalize [setting CHECK_SDC $project/constraints/haddock_obr_func.sdc]]
set parasitics [setting CHECK_SPEF ""]
if { $parasitics != "" } {
  set parasitics [file normalize $parasitics]
}
set caller_dir [pwd]

# The SDC sources its shared part by a path from the project's root.
cd $project

# Liberty
# Liberty has to be read before the database, so we look for the flavors'
# master names in the database file itself. A view without a LEF master
# would only fill the log.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors [setting CHECK_VTS ""]
if { $flavors == "" } {
  set stream [open $database rb]
  set content [read $stream]
  close $stream
  set flavors {}
  foreach vt {L R SL} {
    if { [string first "_ASAP7_75t_$vt" $content] >= 0 } {
      lappend flavors $vt
    }
  }
  unset content
}
set libraries [setting CHECK_LIBS ""]
if { $libraries == "" } {
  set libraries {}
  foreach vt $flavors {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] group date
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  }
  lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x28.lib
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

read_db $database

# Every logic cell and macro must have a timing view, or its paths vanish.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
dict for {master type} $masters {
  if { $type in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} && [llength [get_lib_cells -quiet */$master]] == 0 } {
    error "no Liberty view of $master"
  }
}

# clock tree
# A source net with few loads means that a tree was built. Before the tree,
# a propagated clock would be one huge net, so the clocks stay ideal.
set clock_tree_built 1
foreach port {core_clk cfg_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  set bterm [$block findBTerm $port]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" && [[$bterm getNet] getITermCount] > 16 } {
    set clock_tree_built 0
  }
}
set ::clock_tree_built $clock_tree_built

read_sdc $constraints

# parasitics
if { $parasitics != "" } {
  read_spef $parasitics
  set parasitics_source "SPEF [file tail $parasitics]"
} elseif { [setting CHECK_GLOBAL_ROUTE 0] } {
  source [setting CHECK_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  estimate_parasitics -global_routing
  set parasitics_source "global-route estimate"
} else {
  source [setting CHECK_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
  set parasitics_source "placement estimate"
}

puts "Database $database, $corner corner, $parasitics_source, clock tree [expr { $clock_tree_built ? {built} : {not built} }]"
