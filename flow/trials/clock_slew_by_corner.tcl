# Trial of run 17: the ECO stage's clock-pin slew step with the
# specification's register clock-pin slew targets by corner (40 / 30 / 23 ps
# at SS / TT / FF) in place of the flow's one threshold of 50 ps at TT. It is
# flow/eco_common.tcl's eco_clock_slew with three changes: a register pin
# counts as over when its slew at any corner is over that corner's target;
# a group of loads is buffered when one of its pins is over; an SRAM clock
# pin keeps the flow's 30 ps at TT. flow/trials/clock_slew_trial.sh sources
# this file after flow/eco_common.tcl in a scratch clone, so that it replaces
# the flow's procedure there; the flow itself is unchanged.

# 1 when a clock pin's slew is over its target at any corner
proc trial_pin_over {pin corner_limits macro_limit} {
  if {[eco_is_macro_pin $pin]} {
    return [expr {[eco_slew_ps $pin [eco_scene typical]] > $macro_limit}]
  }
  dict for {corner limit} $corner_limits {
    if {[eco_slew_ps $pin [eco_scene $corner]] > $limit} {
      return 1
    }
  }
  return 0
}

proc eco_clock_slew {prefix} {
  # The specification's register clock-pin slew targets by corner, in ps
  set corner_limits {slow 40.0 typical 30.0 fast 23.0}
  set macro_limit 30.0
  set radius 24.0
  set group_size 16
  set upsize {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set typical [eco_scene typical]
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[trial_pin_over $pin $corner_limits $macro_limit]} {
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
      if {[eco_is_macro_pin $pin]} {
        lappend macro_pins $pin
      } else {
        lappend loads [list $pin {*}[eco_pin_xy $pin] [eco_slew_ps $pin $typical] [trial_pin_over $pin $corner_limits $macro_limit]]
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
      set over 0
      foreach load $group {
        lassign $load pin px py slew pin_over
        set worst [expr {max($worst, $slew)}]
        set over [expr {$over || $pin_over}]
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend pins $pin
      }
      if {!$over} {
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
