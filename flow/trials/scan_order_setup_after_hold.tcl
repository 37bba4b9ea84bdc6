# Third order-by-leaf trial (run 12), second step: on the database that
# scan_order_hook3.tcl wrote after the hook's repair (setup -12.2 ps at SS,
# hold +8.4 ps at FF), a setup repair on every failing endpoint after the
# hold repair, then hold again, to see whether the order costs setup for
# good or only the order of the two repairs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/trial3_repaired.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc trial_line {what} {
  puts [format "TRIAL: %s: max slew violations %d, max cap %d; setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $what [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
trial_line "read back"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_iterations 400
trial_line "after the setup repair after hold"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
trial_line "after hold again and legalization"
report_checks -path_delay max -corner slow -digits 1
write_db $::env(RESULTS_DIR)/trial3_setup_after_hold.odb
