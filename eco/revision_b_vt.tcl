# Revision B threshold-voltage swaps on the routed layout

source $::env(CHE_FLOW)/eco_common.tcl

eco_load
eco_open_report revision_b_vt.txt
eco_say "revision B Vt swaps on $::env(ECO_INPUT) with $::env(CHE_SDC)"
eco_read_timing

# A cell and its SLVT twin share a footprint and pins, so a swap leaves every
# wire as it is and needs no routing. Flops and clock cells stay as they are.
proc revb_vt_candidate {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> stem]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return ${stem}_ASAP7_75t_SL
}

# Setup at SS is mended to 6 ps on the failing paths, cell by cell from the
# path's slowest stage, while hold at FF stays at 5 ps or more.
set margin 6.0
set hold_floor 5.0
set swapped [dict create]
set hold_before [worst_slack -min -corner fast]
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # Read every path before the first swap, which makes the path objects stale
  set path_stages {}
  foreach path $paths {
    set stages {}
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend stages [list [expr {$arrival - $previous}] [[sta::sta_to_db_pin $pin] getInst]]
      }
      set previous $arrival
    }
    lappend path_stages $stages
  }
  set changed 0
  foreach stages $path_stages {
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set inst [lindex $stage 1]
      set twin [revb_vt_candidate $inst]
      if {$twin eq "" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set old [[$inst getMaster] getName]
      replace_cell [$inst getName] $twin
      if {[worst_slack -min -corner fast] < min($hold_floor, $hold_before)} {
        replace_cell [$inst getName] $old
        continue
      }
      dict set swapped [$inst getName] [list $old $twin]
      eco_say [format "%s from %s to %s (pass %d, stage %.1f ps)" [$inst getName] $old $twin $pass [lindex $stage 0]]
      incr changed
      break
    }
  }
  eco_say [format "pass %d: %d cells swapped, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    $pass $changed [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  if {!$changed} {
    break
  }
}
eco_say "[dict size $swapped] cells swapped to SLVT"
foreach corner {slow typical fast} {
  eco_say [format "after the swaps: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {[info exists ::eco_report]} {
  close $::eco_report
}
if {[worst_slack -max -corner slow] < 0} {
  utl::error FLW 9521 [format "revision B still misses setup at SS by %.1f ps after the swaps" \
    [expr {-[worst_slack -max -corner slow]}]]
}
