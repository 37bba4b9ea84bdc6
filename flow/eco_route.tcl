# Detailed routing of the ECO stage, in a session of its own
#
# Reads the stage's eco_grt.odb (its edits, legalized and globally routed),
# gives global routes to the nets that still have none, takes up every signal
# wire and routes the whole block again in detail, puts the filler cells back
# and writes 6_1_fill.odb with the constraints (ECO_SDC), for the stock
# finishing step.

read_db $::env(RESULTS_DIR)/eco_grt.odb
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

# Nets that the ECO created before incremental global routing started (the
# repair's new buffers) got no global route from it: the router takes only
# nets that it saw created or changed. Each such net is made again here, with
# incremental routing started, and keeps its name.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms >= 2 && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    lappend unrouted $net
  }
}
puts "ECO: [llength $unrouted] nets without a global route"
if {[llength $unrouted]} {
  global_route -start_incremental
  foreach net $unrouted {
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}__eco"]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_new_nets.rpt
  set left 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]] \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getSigType] ni {POWER GROUND}} {
      incr left
    }
  }
  puts "ECO: $left nets still without a global route"
  if {$left} {
    utl::error FLW 9402 "$left nets have no global route"
  }
}

# The whole block is routed again in detail, on its global routes. Routed
# incrementally, run 08's ECO stopped twice in the router's 2nd optimization
# iteration on a pin of a cell that the round had not touched (DRT-1231,
# "_144807_/B does not have access point"), also with every neighbour's nets
# taken up, and that incremental route took as long as a full one (22 minutes
# for its 0th iteration alone). The full route is the one that the flow's
# own routing step passed.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets taken up for a full detailed route"
set no_guides 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    incr no_guides
  }
}
if {$no_guides} {
  utl::error FLW 9403 "$no_guides nets have no global route to follow"
}

# The arguments of the flow's own routing step
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
# Antenna repair as in the flow's routing step
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "ECO: $antenna_rounds rounds of antenna repair"
set violations [detailed_route_num_drvs]
puts "ECO: detailed route left $violations violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written before the checks below, so that a failing database can be read
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
if {$violations > 0} {
  file delete $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::error FLW 9400 "the ECO route left $violations violations"
}
if {![design_is_routed -verbose]} {
  file delete $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::error FLW 9401 "the ECO left unrouted nets"
}
