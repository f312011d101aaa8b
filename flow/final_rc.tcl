# Sheet resistance of the power mesh layers

# The platform gives M8 and M9 no resistance, and the grid analysis of the
# final report stops on that (PSM-0021). The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# net names
# A Verilog netlist can't hold a net named like an instance. The tree scripts
# name their buffers and nets apart, and should any step still make such a
# pair, the net gets a suffix here and the count shows in the log.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 961 "$renamed nets renamed that had an instance's name."
