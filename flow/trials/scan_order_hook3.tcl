# The global route hook of the third order-by-leaf trial (run 12): the
# second trial's hook (scan_order_hook.tcl: the flow's hook with the order,
# slew counts and repair_design added), with the setup repair run again on
# every failing endpoint once the flow's capped pass is done. In the second
# trial the capped pass took 1 of 36 failing endpoints (5%) and left -12.2 ps
# at SS. It writes the database after the hook's repair with the worst
# setup path at SS, and exits before global routing.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(CHE_FLOW)/clock_balance.tcl
estimate_parasitics -placement
proc trial_line {what} {
  puts [format "TRIAL: %s: max slew violations %d, max cap %d; setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $what [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
trial_line "before the order"
source $::env(CHE_FLOW)/trials/scan_order.tcl
estimate_parasitics -placement
trial_line "after the order"
repair_design
estimate_parasitics -placement
trial_line "after repair_design"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_iterations 400
trial_line "after the capped setup repair"
if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 400
  trial_line "after the setup repair on every failing endpoint"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
trial_line "after repair"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
write_db $::env(RESULTS_DIR)/trial3_repaired.odb
exit
