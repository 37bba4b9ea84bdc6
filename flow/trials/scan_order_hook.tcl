# The global route hook of the second order-by-leaf trial (run 11): the flow's
# hook with the order, slew counts and repair_design added; it exits after
# the repair, before global routing.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(CHE_FLOW)/clock_balance.tcl
estimate_parasitics -placement
puts "TRIAL: before the order: max slew violations [sta::max_slew_violation_count], max cap [sta::max_capacitance_violation_count]"
source $::env(CHE_FLOW)/trials/scan_order.tcl
estimate_parasitics -placement
puts "TRIAL: after the order: max slew violations [sta::max_slew_violation_count], max cap [sta::max_capacitance_violation_count]"
repair_design
estimate_parasitics -placement
puts "TRIAL: after repair_design: max slew violations [sta::max_slew_violation_count], max cap [sta::max_capacitance_violation_count]"
puts [format "TRIAL: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_iterations 400
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
puts "TRIAL: after repair: max slew violations [sta::max_slew_violation_count], max cap [sta::max_capacitance_violation_count]"
puts [format "TRIAL: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
exit
