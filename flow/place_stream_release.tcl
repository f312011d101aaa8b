# Stream output flops free again after global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 992 "$released held flops released for legalization."
