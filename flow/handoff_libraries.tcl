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

# Liberty files of one corner as sign-off times with them
# The kit's ICG views make the clock arc conditional on ENA or SE, so a gate with either held at 1 (every gate in
# scan shift) passes no clock edge in OpenSTA, and its registers drop out of timing and out of the mean arrival that
# sets the port budgets. The sequential files are therefore copied into folder without that condition.
proc timing_libraries {corner folder} {
  file mkdir $folder
  set files {}
  foreach library [corner_libraries $corner] {
    if {[string match *_SEQ_* $library]} {
      set file [open $library]
      set text [read $file]
      close $file
      set unconditional [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
      if {$unconditional eq $text} {
        error "timing_libraries: no ICG clock condition found in $library"
      }
      # Sessions of the same corner run side by side, so each writes its own file and renames it into place.
      set library [file join $folder [file tail $library]]
      set file [open $library.[pid] w]
      puts -nonewline $file $unconditional
      close $file
      file rename -force $library.[pid] $library
    }
    lappend files $library
  }
  return $files
}
