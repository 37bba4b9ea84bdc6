# Clock tree report against the targets

# Read the corners of this session
# Sign-off reads one corner a session. On run 07's layout, one session with all
# three corners gave the same arrivals and slews as one session a corner.
set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "slow typical fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CHE_SDC)

# Read the extracted parasitics, or estimate them from the placement
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set source "extracted ($stage.spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement"
}

# Read the targets
set targets_file [expr {[info exists ::env(CLOCK_TARGETS)] ? $::env(CLOCK_TARGETS) : "$::env(CHE_FLOW)/clock_targets.tcl"}]
source $targets_file

# Read the open targets: each row names a target that the layout of record
# misses, with its best figure and cause. A miss on a row reads OPEN; a miss
# without a row, and a row whose target is met or never judged, fail.
set pending_file [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "$::env(CHE_FLOW)/clock_pending.tcl"}]
set clock_pending {}
if {$pending_file ne "none"} {
  source $pending_file
}

if {[info exists ::env(CLOCK_REPORT)]} {
  set report_name $::env(CLOCK_REPORT)
} elseif {[info exists ::env(CLOCK_CORNERS)]} {
  set report_name "${stage}_clock_[join $corners _].txt"
} else {
  set report_name "${stage}_clock.txt"
}
set out [open $::env(REPORTS_DIR)/$report_name w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
say "clock report of $stage, corners $corners, parasitics $source, targets [file tail $targets_file], open targets [file tail $pending_file]"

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
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

# Collect the SRAM clock pins
set sram_pins {}
foreach pattern {fakeram* fakeregfile*} {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        lappend sram_pins $pin
      }
    }
  }
}
if {![llength $sram_pins]} {
  utl::error FLW 9301 "no SRAM clock pins found"
}

# Measure the arrival at every register and SRAM clock pin
# Clock gates drive the clock on and are left out. An SRAM write clock has no
# clock-to-output arc, so its rising edge is taken.
sta::worst_slack_cmd max
set arrivals {}
set clock_pins [concat [sta::all_registers -clock_pins] $sram_pins]
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    if {$pin ni $sram_pins} {
      continue
    }
    set edge rise
  }
  dict set arrivals [get_full_name $pin] [::clock_arrival::at_vertex $vertex $edge]
}

# Group the pins by unit, from the instance name's first part
set unit_pins {}
foreach name [dict keys $arrivals] {
  if {![regexp {^(u_[^./]+)[./]} $name -> unit]} {
    set unit "top level"
  }
  dict lappend unit_pins $unit $name
}

# Take the sign-off's mean register arrival of each clock, SRAMs left out
set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  dict set means $name $clock_means
}

# Return {"clock corner" {seconds ...}} for a list of pin names
proc group_times {names} {
  global arrivals
  set found {}
  foreach name $names {
    dict for {clock corners} [dict get $arrivals $name] {
      dict for {corner time} $corners {
        dict lappend found "$clock $corner" $time
      }
    }
  }
  return $found
}

# Record one figure against its target, if the targets give one
set verdicts {}
set misses {}
set opens {}
set judged {}
proc judge {figure corner what value {limit ""}} {
  global clock_targets clock_pending verdicts misses opens judged
  if {$limit eq ""} {
    if {![dict exists $clock_targets $corner $figure]} {
      return
    }
    set limit [dict get $clock_targets $corner $figure]
  }
  set key "$figure $corner $what"
  lappend judged $key
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  set note ""
  if {[dict exists $clock_pending $key]} {
    if {$verdict eq "FAIL"} {
      set verdict OPEN
      lappend opens $key
      set note " (open: [dict get $clock_pending $key])"
    } else {
      set verdict FAIL
      lappend misses "$key is met, but stands as an open target: remove its row"
    }
  } elseif {$verdict eq "FAIL"} {
    lappend misses $key
  }
  lappend verdicts [format "%-4s %-15s %-8s %-38s %8.2f ps, target %6.1f%s" $verdict $figure $corner $what $value $limit $note]
}

# Insertion delay and skew over every register and SRAM clock pin, then by unit
set groups [list "all" [dict keys $arrivals]]
foreach unit [lsort [dict keys $unit_pins]] {
  lappend groups $unit [dict get $unit_pins $unit]
}
say ""
say [format "%-18s %-8s %-8s %6s %9s %9s %9s %8s" group clock corner pins min_ps mean_ps max_ps skew_ps]
foreach {group names} $groups {
  set times [group_times $names]
  if {![dict size $times]} {
    utl::error FLW 9300 "no register clock pins in group $group"
  }
  foreach key [lsort [dict keys $times]] {
    lassign $key clock corner
    set values [dict get $times $key]
    set minimum [expr {[tcl::mathfunc::min {*}$values] * 1e12}]
    set maximum [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    say [format "%-18s %-8s %-8s %6d %9.1f %9.1f %9.1f %8.1f" $group $clock $corner [llength $values] \
      $minimum $mean $maximum [expr {$maximum - $minimum}]]
    if {$group eq "all"} {
      judge insertion_ps $corner "$clock latest arrival" $maximum
      judge skew_ps $corner "$clock skew" [expr {$maximum - $minimum}]
    } else {
      judge group_skew_ps $corner "$clock skew in $group" [expr {$maximum - $minimum}]
    }
  }
}

# Port registers against the mean register arrival
set port_groups [list \
  "sample inputs" [port_registers [get_ports {smp_data[*] smp_cef_start}] in] \
  "angle outputs" [port_registers [get_ports {ang_data[*] ang_valid}] out] \
  "angle ready" [port_registers [get_ports ang_ready] in] \
  "register inputs" [port_registers [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] in] \
  "register outputs" [port_registers [get_ports {reg_rdata[*] reg_ack reg_irq}] out]]
say ""
say [format "%-18s %-8s %-8s %6s %9s %11s %11s" "port registers" clock corner pins mean_ps earliest_ps latest_ps]
foreach {group names} $port_groups {
  set names [lmap name $names {expr {[dict exists $arrivals $name] ? $name : [continue]}}]
  set times [group_times $names]
  if {![dict size $times]} {
    utl::error FLW 9302 "no register clock pins in port group $group"
  }
  foreach key [lsort [dict keys $times]] {
    lassign $key clock corner
    set values [dict get $times $key]
    set mean [expr {[dict get $means $clock $corner] * 1e12}]
    set earliest [expr {[tcl::mathfunc::min {*}$values] * 1e12 - $mean}]
    set latest [expr {[tcl::mathfunc::max {*}$values] * 1e12 - $mean}]
    say [format "%-18s %-8s %-8s %6d %9.1f %+11.1f %+11.1f" $group $clock $corner [llength $values] $mean $earliest $latest]
    if {[dict exists $clock_targets $corner port_offset_pct]} {
      set period [get_property [get_clocks $clock] period]
      set limit [expr {[dict get $clock_targets $corner port_offset_pct] / 100.0 * $period}]
      judge port_offset_pct $corner "$clock $group from the mean" [expr {max(-$earliest, $latest)}] $limit
    }
  }
}

# Slew at every register and SRAM clock pin
# Clock gates are shown but not judged: a gate's input is a tree pin at the end
# of a long branch, and its slew sets only the gate's own delay.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"]
set gate_pins [lmap pin $gate_pins {expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]}}]
set register_pins [lmap pin [sta::all_registers -clock_pins] {expr {$pin in $sram_pins || $pin in $gate_pins ? [continue] : $pin}}]
say ""
say [format "%-8s %-10s %6s %12s  %s" corner pins count max_slew_ps "worst pin"]
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  foreach {kind pins} [list register $register_pins SRAM $sram_pins "clock gate" $gate_pins] {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    say [format "%-8s %-10s %6d %12.1f  %s" $corner $kind [llength $pins] $worst $worst_pin]
    if {$kind ne "clock gate"} {
      judge pin_slew_ps $corner "slew at $kind clock pins" $worst
    }
  }
}

# Verdicts, then fail on any miss
say ""
foreach line $verdicts {
  say $line
}
# An open target that this session never judged is a stale row, unless its
# corner was not read
dict for {key reason} $clock_pending {
  if {[lsearch -exact $judged $key] < 0 && [lindex $key 1] in $corners} {
    lappend misses "$key stands as an open target but was not judged: remove or mend its row"
  }
}
say "[llength $verdicts] targets checked, [llength $opens] open, [llength $misses] missed"
close $out
if {![llength $verdicts]} {
  utl::error FLW 9303 "no clock target applies to the corners $corners"
}
if {[llength $misses]} {
  utl::error FLW 9304 "clock targets missed: [join $misses {; }]"
}
