# Vt mix of a placed or routed database: SLVT cells may be at most 25% of the instances

set database $::env(FLOW_DB)
set limit_pct 25.0

read_db $database

set instances 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$instances == 0} {
  puts "FAIL  no instances in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $instances}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s  SLVT %d of %d instances, %.1f%% (at most %.0f%%)" $verdict $slvt $instances $share $limit_pct]
if {$verdict != "PASS"} {
  exit 1
}
