# Port figures shared by the block and timing-model checks

# An input's required time and an output's arrival time are both counted from the clock edge at the block's clock
# port, so they do not depend on the port delays, and the block and the models' test top can be compared directly.
proc port_figures {figures label} {
  foreach port [get_ports {strm_* ahb_* pix_*}] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      if {[llength $ends] == 0} {
        puts $figures "port\t$label\t$name\t$direction\t$side\tnone\t\t"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set points [get_property $end points]
      if {$direction eq "input"} {
        set arrival [get_property [lindex $points 0] arrival]
        set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        set kind required
      } else {
        set value [get_property [lindex $points end] arrival]
        set kind arrival
      }
      puts $figures "port\t$label\t$name\t$direction\t$side\t$kind\t[format %.3f $value]\t[format %.3f $slack]"
    }
  }
}
