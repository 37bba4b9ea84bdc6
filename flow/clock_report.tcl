# Clock tree report: insertion delay and skew at the port registers

define_corners slow typical fast
foreach corner {slow typical fast} list {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($list) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)

# Read the extracted parasitics, or estimate them from the global routes
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set source "extracted ($stage.spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement"
}

# Return {clock {corner seconds}} for each register clock pin of a list
proc pin_latencies {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner time} $corners {
        dict lappend found "$clock $corner" $time
      }
    }
  }
  return $found
}

# Return the clock pins of the registers that a list of ports reaches or comes from
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    # Take many paths an endpoint, because the reset mask starts the worst one at every output
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 64 \
      -unique_paths_to_endpoint]
  }
  set pins {}
  foreach path $paths {
    if {$direction eq "in"} {
      set pin [get_property $path endpoint]
    } else {
      set pin [get_property $path startpoint]
    }
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

set out [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
say "clock report of $stage, parasitics $source"

# Insertion delay over every register
sta::worst_slack_cmd max
set groups [list "all registers" [sta::all_registers -clock_pins] \
  "sample inputs" [port_registers [get_ports {smp_data[*] smp_cef_start}] in] \
  "angle outputs" [port_registers [get_ports {ang_data[*] ang_valid}] out] \
  "angle ready" [port_registers [get_ports ang_ready] in] \
  "register inputs" [port_registers [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] in] \
  "register outputs" [port_registers [get_ports {reg_rdata[*] reg_ack reg_irq}] out]]

say [format "%-18s %-8s %-8s %6s %9s %9s %9s %8s" group clock corner pins min_ps mean_ps max_ps skew_ps]
foreach {group pins} $groups {
  set latencies [pin_latencies $pins]
  if {![dict size $latencies]} {
    utl::error FLW 9300 "no register clock pins in group $group"
  }
  foreach key [lsort [dict keys $latencies]] {
    lassign $key clock corner
    set values [dict get $latencies $key]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%-18s %-8s %-8s %6d %9.1f %9.1f %9.1f %8.1f" $group $clock $corner [llength $values] \
      [expr {$minimum * 1e12}] [expr {$mean * 1e12}] [expr {$maximum * 1e12}] [expr {($maximum - $minimum) * 1e12}]]
  }
}
close $out
