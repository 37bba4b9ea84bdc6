# Trial: revision B's detailed route done incrementally
#
# flow/eco_route.tcl takes up the wires of every signal net and routes the
# whole block again (70 minutes in run 15), because run 08's incremental
# route of A's ECO stage stopped on DRT-1231 at a pin of a cell next to the
# stage's moved and inserted cells. Revision B's edits move no cell: they
# move the 66 angle pins and take up the wires of their nets only. This
# trial reads B's eco_grt.odb, keeps every other wire, and runs the flow's
# detailed_route with the flow's arguments, which then routes the nets
# without wires and repairs what the new wires break. The rest is as in
# flow/eco_route.tcl: antenna repair, fillers, the same checks, and
# 6_1_fill.odb with B's constraints (ECO_SDC) for the stock finishing step.
# It is run by hand in a flow variant of its own, not by make (see the
# trial's record in runs/).

read_db $::env(RESULTS_DIR)/eco_grt.odb
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set routed 0
set bare {}
set no_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend bare [$net getName]
  }
  if {![llength [$net getGuides]]} {
    incr no_guides
  }
}
puts "TRIAL: $routed nets keep their wires, [llength $bare] nets have none"
puts "TRIAL: nets without wires: [lrange [lsort -dictionary $bare] 0 9] ..."
if {$no_guides} {
  utl::error FLW 9403 "$no_guides nets have no global route to follow"
}

set start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "TRIAL: detailed route and $antenna_rounds rounds of antenna repair in [expr {[clock seconds] - $start}] s"
set violations [detailed_route_num_drvs]
puts "TRIAL: detailed route left $violations violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
if {$violations > 0} {
  file delete $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::error FLW 9400 "the incremental route left $violations violations"
}
if {![design_is_routed -verbose]} {
  file delete $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::error FLW 9401 "the incremental route left unrouted nets"
}
