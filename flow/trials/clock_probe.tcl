# Clock arrivals at every clk register and SRAM clock pin of a trial's tree,
# at SS and FF, estimated from placement with clock wires on M5, by unit
# (run 08's trials and run 10's). Writes RESULTS_DIR/ctsprobe.txt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max
set out [open $::env(RESULTS_DIR)/ctsprobe.txt w]
foreach corner {slow fast} {
  set vals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set d [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $d clk $corner]} { if {![info exists ::shown]} { set ::shown 1; puts "DICT $d" }; continue }
    lappend vals [list [expr {[dict get $d clk $corner]*1e12}] [get_full_name $pin]]
  }
  set vals [lsort -real -index 0 $vals]
  set n [llength $vals]
  if {!$n} { puts $out "$corner none"; continue }
  set sum 0; foreach v $vals {set sum [expr {$sum + [lindex $v 0]}]}
  puts $out [format "%s n %d min %.1f mean %.1f max %.1f  p1 %.1f p99 %.1f" $corner $n [lindex $vals 0 0] [expr {$sum/$n}] [lindex $vals end 0] [lindex $vals [expr {int(0.01*$n)}] 0] [lindex $vals [expr {int(0.99*$n)}] 0]]
  puts $out "  earliest [lindex $vals 0 1]  latest [lindex $vals end 1]"
  set units {}
  foreach v $vals { lassign $v t p; if {[string match */clk $p] || [string match *u_sram* $p] && ![string match *CLK $p]} { set u "SRAM" } else { regexp {^([^./]+)} $p -> u }; dict lappend units $u $t }
  dict for {u ts} $units { puts $out [format "  %-20s n %5d min %6.1f max %6.1f" $u [llength $ts] [tcl::mathfunc::min {*}$ts] [tcl::mathfunc::max {*}$ts]] }
}
puts $out [format "setup WNS %.1f hold WNS %.1f" [expr {[worst_slack -max -corner slow]}] [expr {[worst_slack -min -corner fast]}]]
close $out
