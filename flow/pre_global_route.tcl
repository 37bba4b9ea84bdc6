# Global route pre-hook

# Bar the cells of the dont-use list
# The stock script sets the list only after this hook, and run 06's hold repair
# here chose HB4xp67 delay cells, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Balance the clock branches
source $::env(CHE_FLOW)/clock_balance.tcl
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -corner slow
puts [format "setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair setup and hold against those budgets, then legalize
# Setup repair is capped in passes, because it stops gaining on paths that are
# too deep, and hold must still be repaired after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_iterations 400 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
puts [format "setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
