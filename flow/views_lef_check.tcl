# Abstract and physical netlist read back into OpenROAD
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $platform/asap7_tech_1x_201209.lef
foreach flavor $::env(VIEWS_FLAVORS) {
  read_lef -library $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef -library $platform/fakeram_256x128.lef
read_lef -library $platform/fakeram7_64x28.lef
read_lef -library $::env(VIEWS_LEF)

# Facts from the layout session
set ports {}
set stream [open $::env(VIEWS_BLOCK) r]
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die { set die [lrange $fields 1 end] }
    instances { set instances [lindex $fields 1] }
    port { dict set ports [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $stream

set master [[ord::get_db] findMaster haddock_obr]
if { $master == "NULL" } {
  error "the abstract has no macro haddock_obr"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline
lassign $die x_min y_min x_max y_max
set width [expr { [$master getWidth] / double($units) }]
set height [expr { [$master getHeight] / double($units) }]
if { abs($width - ($x_max - $x_min)) > 0.0005 || abs($height - ($y_max - $y_min)) > 0.0005 } {
  error "abstract outline $width x $height um, die [expr { $x_max - $x_min }] x [expr { $y_max - $y_min }] um"
}
puts "Outline: $width x $height um, equal to the die of the routed database"

# Pins
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
set edges {}
foreach name [dict keys $ports] {
  lassign [dict get $ports $name] direction signal layers
  if { ![dict exists $pins $name] } {
    error "port $name is no pin of the abstract"
  }
  set mterm [dict get $pins $name]
  if { [$mterm getIoType] != $direction || [$mterm getSigType] != $signal } {
    error "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, $direction $signal in the layout"
  }

  # A signal pin must touch the outline.
  set box [$mterm getBBox]
  set touched {}
  if { [$box xMin] == 0 } { lappend touched west }
  if { [$box xMax] == [$master getWidth] } { lappend touched east }
  if { [$box yMin] == 0 } { lappend touched south }
  if { [$box yMax] == [$master getHeight] } { lappend touched north }
  if { $signal in {POWER GROUND} } {
    dict lappend edges "supply $layers" $name
  } elseif { [llength $touched] != 1 } {
    error "pin $name touches the edges {$touched}"
  } else {
    dict incr edges "[lindex $touched 0] $layers"
  }
}
if { [dict size $pins] != [dict size $ports] } {
  error "the abstract has [dict size $pins] pins for [dict size $ports] ports"
}
puts "Pins: [dict size $pins], one for each port of the block"
dict for {edge count} $edges {
  puts "  $edge: $count"
}

# Obstructions
set obstructed {}
foreach obstruction [$master getObstructions] {
  dict set obstructed [[$obstruction getTechLayer] getName] 1
}
puts "Obstructions: [dict keys $obstructed]"

# Physical netlist
read_verilog $::env(VIEWS_NETLIST)
link_design haddock_obr
set linked [llength [[ord::get_db_block] getInsts]]
if { $linked != $instances } {
  error "the physical netlist links $linked instances, the routed database holds $instances"
}
puts "Physical netlist: $linked instances, as in the routed database"
puts "LEF_CHECK PASS"
