# Signal pins over the slew limit at SS on an ECO round's database, read as the
# round reads it (a diagnostic of run 11). ECO_INPUT: the round's eco_grt.odb;
# ECO_SPEF: the routed layout's SPEF that the round read. Lists the first 40
# pins over 315 ps with their drivers and load counts.
source $::env(CHE_FLOW)/eco_common.tcl
eco_load
eco_open_report probe_slew.txt
eco_read_timing
foreach limit {320.0 315.0} {
  set v [eco_slew_violators $limit]
  puts "PROBE: [llength $v] signal pins over $limit ps at SS"
}
foreach name [lrange [eco_slew_violators 315.0] 0 40] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set cell [get_full_name [get_cells -of_objects $driver]]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set fan [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  puts [format "PROBE: %s %.1f ps, net %s, driver %s (%s), %d loads" $name [eco_slew_ps $pin slow] [get_full_name $net] $cell $master $fan]
}
