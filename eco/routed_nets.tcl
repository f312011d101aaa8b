# Net names of the routed database, which the new cones may reuse
read_db $::env(ECO_START_ODB)
set stream [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  puts $stream [$net getName]
}
close $stream
