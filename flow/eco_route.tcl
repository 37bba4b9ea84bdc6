# Detailed routing of an ECO round, in a session of its own
#
# Reads the round's eco_grt.odb (its edits, legalized and globally routed),
# routes in detail the nets whose wires the round took away, puts the filler
# cells back and writes 6_1_fill.odb with the constraints (ECO_SDC), for the
# stock finishing step.

read_db $::env(RESULTS_DIR)/eco_grt.odb
set_thread_count $::env(NUM_CORES)

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: detailed route left $violations violations"
if {$violations > 0} {
  utl::error FLW 9400 "the ECO route left $violations violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 9401 "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
