# Second trial of run 17: as flow/trials/clock_slew_by_corner.tcl (the
# specification's register clock-pin slew targets by corner), but a group of
# register loads with a pin over its target is split off its clock net and
# driven by a copy of the net's driving buffer, placed at the group's centre
# and fed from the driver's input net, in place of a buffer inserted behind
# the driver. The first trial's inserted buffers added a level, about 20 ps,
# to the loads behind them, and the skew in u_bin_transform grew from 48.8 to
# 70.1 ps at SS; a copy of the driver keeps the number of levels. The
# targets are taken with 2 ps to spare (38 / 28 / 21 ps at SS / TT / FF),
# since the first trial's worst pin at FF read 25.8 ps after routing. A net
# whose driver is not a one-input cell keeps the inserted buffer. SRAM clock
# pins are handled as in the flow. When every group of a net has a pin
# over, the group nearest the driver stays on it. flow/trials/clock_slew_trial.sh
# sources this file after flow/eco_common.tcl in a scratch clone.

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

# Split PINS off the clock net NET_NAME onto a new net NEW_NET, driven by a
# copy NAME of the net's driver at (X, Y) um, fed from the driver's input
# net. Returns 0, and changes nothing, when the driver is not a one-input cell.
proc trial_clone_driver {net_name pins x y name new_net} {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set inst [get_cells -of_objects $driver]
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return 0
  }
  set input_net [get_nets -quiet -of_objects $inputs]
  if {[llength $input_net] != 1} {
    return 0
  }
  set master [get_property $inst ref_name]
  set in_port [get_property $inputs lib_pin_name]
  set out_port [get_property $driver lib_pin_name]
  make_instance $name $master
  make_net $new_net
  connect_pin [get_full_name $input_net] $name/$in_port
  connect_pin $new_net $name/$out_port
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    disconnect_pin $net_name $pin_name
    connect_pin $new_net $pin_name
  }
  set db_net [[ord::get_db_block] findNet $new_net]
  if {$db_net ne "NULL" && $db_net ne ""} {
    $db_net setSigType CLOCK
  }
  place_inst -name $name -location [list $x $y] -status PLACED
  eco_say [format "clock driver copy %s (%s) of %s on %s at (%.1f, %.1f) um for %d loads" \
    $name $master [get_full_name $inst] [get_full_name $input_net] $x $y [llength $pins]]
  return 1
}

proc eco_clock_slew {prefix} {
  # The specification's register clock-pin slew targets by corner less 2 ps, in ps
  set corner_limits {slow 38.0 typical 28.0 fast 21.0}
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
    # When every group has a pin over its target, the group nearest the
    # driver stays on it: split off them all, the driver would drive nothing
    # (DRT-0222 in the trial's first attempt)
    set keep -1
    set all_over 1
    set nearest 1e9
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    lassign [expr {[llength $driver_pin] == 1 ? [eco_pin_xy $driver_pin] : {0 0}}] dx dy
    set index 0
    foreach group $groups {
      set group_over 0
      foreach load $group {
        set group_over [expr {$group_over || [lindex $load 4]}]
        set distance [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set keep $index
        }
      }
      set all_over [expr {$all_over && $group_over}]
      incr index
    }
    if {!$all_over} {
      set keep -1
    }
    set index -1
    foreach group $groups {
      incr index
      if {$index == $keep} {
        eco_say "group of [llength $group] loads nearest the driver of $net_name stays on it"
        continue
      }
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
      incr clock_buffers
      if {[trial_clone_driver $net_name $pins $x $y ${prefix}_clkcopy_$clock_buffers ${prefix}_clknet_$clock_buffers]} {
        continue
      }
      set master [expr {[llength $group] > 8 ? "BUFx12f_ASAP7_75t_L" : ([llength $group] > 2 ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L")}]
      set name ${prefix}_clkbuf_$clock_buffers
      insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${prefix}_clknet_$clock_buffers
      eco_say [format "clock buffer %s (%s) on %s at (%.1f, %.1f) um for %d loads, worst %.0f ps at TT" \
        $name $master $net_name $x $y [llength $group] $worst]
    }
  }
  eco_say "$clock_buffers clock buffers and $upsized upsized clock buffers on [dict size $nets] clock nets"
}
