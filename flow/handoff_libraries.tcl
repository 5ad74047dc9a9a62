# Liberty files of one corner, as the flow reads them

proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend files asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend files asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend files asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }

  # Port drivers of the sign-off constraints
  lappend files asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz

  # The SRAM macros have a typical view only, which stands in at both corners.
  lappend files fakeram7_256x256.lib fakeregfile_128x64.lib

  return [lmap file $files {file join $lib_dir $file}]
}
