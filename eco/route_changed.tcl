# Routing of the ECO's nets, with every other net held
#
# Each net that kept its wire becomes a special net with its shapes as
# special wires, so the router can neither move nor rip it up. On the
# frozen database itself the detailed router ripped up untouched nets near
# its violations and stopped on their pins (DRT-1231), and it walked the
# whole die in every pass. The session starts from the edited design's DEF,
# since the conversion crashes on a database read from .odb.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
set block [ord::get_db_block]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# held nets
set held 0
set changed 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr changed
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set layer [odb::dbWirePathShape_layer_get $path_shape]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 970 "ECO routing: $held nets held, $changed nets to route."

# route
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 954 "The ECO left nets unrouted."
}
set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  utl::error FLW 973 "The ECO's routing left $violations violations (eco_route_drc.rpt)."
}

# Diodes would be new cells, which the splice does not carry, so an antenna
# violation stops the ECO.
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0 } {
  utl::error FLW 959 "The ECO's nets break the antenna rule."
}

write_def $::env(ECO_ROUTED_DEF)
