# Procedures of the ECO stage on the routed database (flow/eco.tcl)
#
# The stage reads the previous stage's routed database and its extracted
# parasitics (ECO_INPUT, ECO_SPEF), makes its edits, legalizes only the new and
# resized cells, and routes globally again the nets whose pins changed or moved
# (eco_grt.odb of the flow variant eco). flow/eco_route.tcl then routes the
# whole block again in detail on those global routes, puts the filler cells
# back and writes 6_1_fill.odb, from which the stock finishing step extracts
# and reports.

# Load the libraries at the three corners and the routed database
proc eco_load {} {
  define_corners slow typical fast
  foreach corner {slow typical fast} list {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
    foreach lib [concat $::env($list) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ECO_INPUT)
  set_thread_count $::env(NUM_CORES)
  source $::env(FASTROUTE_TCL)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::eco_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::eco_block [ord::get_db_block]
  eco_snapshot
}

# Read the constraints and the extracted parasitics
proc eco_read_timing {} {
  set ::clock_tree_built 1
  # The parasitics come first: the SDC sets the port budgets from the mean
  # register clock arrival, which must be the extracted one, as at sign-off.
  # Read the other way round, the budgets came from unextracted clock nets
  # (run 08: the reference about 14 ps off sign-off's).
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_sdc $::env(CHE_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  eco_say [format "constraints and parasitics read: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  # Nets that the round changes are estimated from placement; the others keep
  # their extracted parasitics.
  est::set_parasitics_src placement
  eco_say [format "parasitics of changed nets from placement: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# The terminals of every net and the place and master of every instance, so
# that the nets whose pins changed or moved can be found after the edits
proc eco_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_snapshot {} {
  set ::eco_net_terms [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set ::eco_net_terms [$net getName] [eco_terms $net]
  }
  set ::eco_inst_state [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set ::eco_inst_state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
}

# Report a line to the log and to the round's report
proc eco_say {line} {
  puts "ECO: $line"
  flush stdout
  if {[info exists ::eco_report]} {
    puts $::eco_report $line
  }
}

proc eco_open_report {name} {
  set ::eco_report [open $::env(REPORTS_DIR)/$name w]
}

# Take out the filler cells and start incremental global routing. This comes
# after the edits: timing repair with incremental global routing started
# stopped on GRT-0703, and reading the constraints after it crashed.
proc eco_begin {} {
  set fillers 0
  foreach inst [$::eco_block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fillers
    }
  }
  remove_fillers
  eco_say "removed $fillers filler cells"
  global_route -start_incremental
  eco_say "incremental global routing started"
}

# Legalize only new and resized cells, and route globally again every net whose
# terminals changed or whose cells moved
proc eco_finish {} {
  # Lock the cells that the round left alone, so that only the changed ones move
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_inst_state $name]} {
      continue
    }
    lassign [dict get $::eco_inst_state $name] location master
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose terminals changed, new nets, and nets of moved or resized cells
  set moved 0
  set touched [dict create]
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $::eco_inst_state $name]} {
      lassign [dict get $::eco_inst_state $name] location master orient
      set changed [expr {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName] \
        || $orient ne [$inst getOrient]}]
      incr moved $changed
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_net_terms $name] || [dict get $::eco_net_terms $name] ne [eco_terms $net]} {
      dict set touched $name $net
    }
  }

  # The edits came before incremental global routing started, which made the
  # timing repair stop (GRT-0703): reconnect one terminal of each such net, so
  # that the global router takes it as changed, and take its wires away.
  set destroyed 0
  dict for {name net} $touched {
    set iterms [$net getITerms]
    if {[llength $iterms]} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  eco_say "[dict size $touched] nets to route again ($destroyed had wires), $moved existing cells moved or resized"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Detailed routing runs in a session of its own (flow/eco_route.tcl), without
  # the libraries and parasitics of this one: in one session the round took
  # 40 GB at six threads.
  write_db $::env(RESULTS_DIR)/eco_grt.odb
  if {[info exists ::eco_report]} {
    close $::eco_report
    unset ::eco_report
  }
}

# Helpers: slew at one corner, and a pin's location

proc eco_scene {name} {
  set scene [sta::find_scene $name]
  if {$scene eq "NULL" || $scene eq ""} {
    utl::error FLW 9410 "no corner $name"
  }
  return $scene
}

# The larger of the rise and fall slews at a pin, in ps, at one corner
proc eco_slew_ps {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf [list $scene] max false 12]
      set worst [expr {max($worst, [sta::time_ui_sta $text] * 1e12)}]
    }
  }
  return $worst
}

proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::eco_units}] [expr {double($y) / $::eco_units}]]
}

# ---------------------------------------------------------------------------
# Clock-pin slew
# Sign-off allows 60 ps at every register clock pin at TT. On each clock net
# with a register sink over 50 ps or an SRAM clock pin over 30 ps (the
# specification's SRAM clock slew target at TT), estimated:
# - an ECO clock buffer of an earlier round that drives the net is upsized
#   one step, not given another buffer behind it (run 09: round 2 put a BUFx8
#   behind round 1's BUFx8, and the 3 register pins behind both read 66.3 ps
#   at sign-off);
# - each SRAM clock pin gets a BUFx12f of its own beside the pin: a pin is
#   25 fF, as much as about 40 register clock pins, and in run 09 two of them
#   shared a BUFx8 with three registers, which then read 66.3 ps;
# - a tree buffer on the net gets no clock buffer in front of it, since that
#   would add a level to its whole branch (run 18: one in front of a long-wire
#   buffer made three u_frame_ctl registers the latest clock pins of the
#   block, 432.2 ps at SS, and the unit's skew 73.2 ps);
# - the register loads are grouped by place (within 24 um of the group's first
#   load, at most 16 loads), and each group that holds a sink over the limit
#   gets its own buffer at the group's centre.
# Buffers and nets are named PREFIX_clkbuf_N and PREFIX_clknet_N.
proc eco_is_macro_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

proc eco_clock_slew {prefix} {
  set slew_limit 50.0
  set macro_limit 30.0
  set radius 24.0
  set group_size 16
  set upsize {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set typical [eco_scene typical]
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [eco_slew_ps $pin $typical]
    if {$slew > ([eco_is_macro_pin $pin] ? $macro_limit : $slew_limit)} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set clock_buffers 0
  set upsized 0
  dict for {net_name net} $nets {
    # An earlier round's clock buffer on this net is upsized
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[string match eco*_clkbuf_* [get_full_name $inst]] && [dict exists $upsize $master]} {
        set bigger [dict get $upsize $master]
        replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
        incr upsized
        eco_say [format "clock buffer %s upsized from %s to %s on %s" \
          [get_full_name $inst] $master $bigger $net_name]
        continue
      }
    }
    # Loads of the net, with their place and slew; SRAM clock pins apart
    set loads {}
    set macro_pins {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[eco_is_macro_pin $pin]} {
        lappend macro_pins $pin
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        continue
      } else {
        lappend loads [list $pin {*}[eco_pin_xy $pin] [eco_slew_ps $pin $typical]]
      }
    }
    foreach pin $macro_pins {
      incr clock_buffers
      set name ${prefix}_clkbuf_$clock_buffers
      lassign [eco_pin_xy $pin] x y
      set slew [eco_slew_ps $pin $typical]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name ${prefix}_clknet_$clock_buffers
      eco_say [format "clock buffer %s (BUFx12f_ASAP7_75t_L) on %s at (%.1f, %.1f) um for SRAM clock pin %s, %.0f ps at TT" \
        $name $net_name $x $y [get_full_name $pin] $slew]
    }
    # Greedy groups, from left to right: the leftmost load not yet in a group starts one
    set loads [lsort -real -index 1 $loads]
    set groups {}
    while {[llength $loads]} {
      set seed [lindex $loads 0]
      set group [list $seed]
      set rest {}
      foreach load [lrange $loads 1 end] {
        set distance [expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}]
        if {$distance <= $radius && [llength $group] < $group_size} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      lappend groups $group
      set loads $rest
    }
    foreach group $groups {
      set worst 0.0
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        lassign $load pin px py slew
        set worst [expr {max($worst, $slew)}]
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend pins $pin
      }
      if {$worst <= $slew_limit} {
        continue
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set master [expr {[llength $group] > 8 ? "BUFx12f_ASAP7_75t_L" : ([llength $group] > 2 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L")}]
      incr clock_buffers
      set name ${prefix}_clkbuf_$clock_buffers
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${prefix}_clknet_$clock_buffers
      eco_say [format "clock buffer %s (%s) on %s at (%.1f, %.1f) um for %d loads, worst %.0f ps at TT" \
        $name $master $net_name $x $y [llength $group] $worst]
    }
  }
  eco_say "$clock_buffers clock buffers and $upsized upsized clock buffers on [dict size $nets] clock nets"
}

# Signal input pins over a slew at the slow corner, where slew is largest
proc eco_slew_violators {limit_ps} {
  set pins {}
  foreach pin [get_pins -quiet -filter "direction == input" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[eco_slew_ps $pin slow] > $limit_ps} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Buffer each signal pin over 315 ps of slew (the limit is 320) from the
# middle of its wire, where the wire is long. repair_design left run 08's one
# such pin alone, a clock gate's SE on the scan_en tree, which case analysis
# holds constant in func.
proc eco_slew_repair {tag} {
  set count 0
  foreach name [eco_slew_violators 315.0] {
    set pin [get_pins -quiet $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      eco_say "slew at $name: no driver pin to buffer from"
      continue
    }
    lassign [eco_pin_xy $pin] x y
    lassign [eco_pin_xy $driver] dx dy
    if {abs($x - $dx) + abs($y - $dy) < 20.0} {
      eco_say "slew at $name: within 20 um of its driver, left alone"
      continue
    }
    incr count
    set buffer ${tag}_slewbuf_$count
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]] \
      -buffer_name $buffer -net_name ${tag}_slewnet_$count
    eco_say [format "slew buffer %s for %s at (%.1f, %.1f) um" $buffer $name \
      [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]]
  }
  set left [eco_slew_violators 315.0]
  eco_say "$count slew buffers, [llength $left] signal pins still over 315 ps: [lrange $left 0 4]"
}
