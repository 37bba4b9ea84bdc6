# ECO timing check on the extracted layout

# One corner and one mode a session, as sign-off reads them, because several
# corners in one session read the sample bus about 20 ps better than sign-off.
set corner $::env(ECO_CHECK_CORNER)
set mode $::env(ECO_CHECK_MODE)
set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# Read the parasitics ahead of the SDC, whose port budgets count from the
# mean register clock arrival measured as it is read
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc [expr {$mode eq "func" ? $::env(CHE_SDC) : "$::env(CHE_FLOW)/che_shift.sdc"}]

# Report the worst slacks and the failing endpoints
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]]
set hold_count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]]

# Slew at the register clock pins (SRAM clock pins apart), which sign-off
# limits to 60 ps at TT; the larger of rise and fall, in ps
set scene [lindex [sta::scenes] 0]
set clock_slew 0.0
set clock_worst ""
set clock_over 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf [list $scene] max false 12]
      set slew [expr {max($slew, [sta::time_ui_sta $text] * 1e12)}]
    }
  }
  if {$slew > 60.0} {
    incr clock_over
  }
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_worst [get_full_name $pin]
  }
}
puts "ECO check: worst register clock pin slew $clock_slew ps at $clock_worst"

set line [format "%s %s setup %.1f ps (%d failing) hold %.1f ps (%d failing) clock slew %.1f ps (%d over 60)" \
  $mode $corner $setup $setup_count $hold $hold_count $clock_slew $clock_over]
puts "ECO check: $line"
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
set out [open $::env(REPORTS_DIR)/eco_check_${mode}_${corner}.txt w]
puts $out $line
close $out
