# Revision B bus budgets on revision A's layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(CHE_FLOW)/setup.tcl
source $::env(CHE_ROOT)/eco/revision_b_procs.tcl

# A routed layout (REPORT_DB, REPORT_SPEF) is read at one corner a session,
# as sign-off reads it: setup at SS, hold at FF. The placed design of the
# flow is read at the flow's corners, before the clock tree.
set routed [info exists ::env(REPORT_SPEF)]
if {$routed} {
  set corner $::env(REPORT_CORNER)
  set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(REPORT_DB)
  read_spef $::env(REPORT_SPEF)
  set stage [file rootname [file tail $::env(REPORT_DB)]]
  set scene {}
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup at SS" : "hold at FF"}]
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
  read_db $::env(RESULTS_DIR)/$stage.odb
  set corner slow
  set scene {-corner slow}
  set side max
  set check "setup at SS, placed"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read revision B's constraints after the parasitics, so that the budgets
# count from the extracted mean register arrival
set ::clock_tree_built $routed
read_sdc $::env(CHE_FLOW)/che_func_b.sdc
if {!$routed} {
  estimate_parasitics -placement
}

set sample_ports [get_ports {smp_data[*] smp_cef_start}]
set angle_ports [get_ports {ang_data[*] ang_valid}]
set ready_port [get_ports ang_ready]

# Worst slack, failing ports and the worst path of a group of ports
proc bus_line {label ports direction side scene} {
  set worst ""
  set failing 0
  set total 0.0
  set worst_path ""
  foreach port $ports {
    set path [lindex [find_timing_paths -$direction $port -path_delay $side {*}$scene] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      set ::worst_port $port
    }
  }
  if {$worst eq ""} {
    return "$label: no path"
  }
  return [format "%s: worst slack %.1f ps, %d of %d ports failing (%.1f ps in all), %s" \
    $label $worst $failing [llength $ports] $total $worst_path]
}

set report [open $::env(REPORTS_DIR)/${stage}_revision_b[expr {$routed ? "_$corner" : ""}].txt w]
proc say {line} {
  puts "revision B: $line"
  puts $::report $line
}
say "$stage, $check, revision B budgets"

# Pins where revision A has them
say [bus_line "sample bus at 65%" $sample_ports from $side $scene]
# The worst sample path in full, with both clock paths, so that its budget
# can be taken apart: the reference (the mean register arrival), the sample
# register's own clock arrival, the on-chip variation on each, and the data
# path with its hold buffers
if {$routed} {
  set path_file $::env(REPORTS_DIR)/${stage}_revision_b_${corner}_sample_path.txt
  report_checks -from $::worst_port -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $path_file
  say "worst sample path in full: [file tail $path_file]"
}
say [bus_line "angle bus at 55%, east edge" $angle_ports to $side $scene]
say [bus_line "angle ready at 45%, east edge" $ready_port from $side $scene]

# Move the angle pins to the north edge
# This is a scratch change that is never written. The moved nets are
# estimated from placement, from the output flops and port buffers to the
# new pin positions.
if {$routed} {
  est::set_parasitics_src placement
}
lassign [revb_move_angle_pins] angle_pins line
say $line
if {!$routed} {
  estimate_parasitics -placement
}
say [bus_line "angle bus at 55%, north edge" $angle_ports to $side $scene]
say [bus_line "angle ready at 45%, north edge" $ready_port from $side $scene]
close $report
