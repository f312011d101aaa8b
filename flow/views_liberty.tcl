# Liberty of one corner, for the flavors that the block uses
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $::env(VIEWS_CORNER)]
suppress_message STA 1212
foreach flavor $::env(VIEWS_FLAVORS) {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $family _] group date
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib
