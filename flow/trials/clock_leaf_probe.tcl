# Register clock-pin slew on a routed, extracted layout (a diagnostic of run
# 17). ECO_INPUT: the layout's database; ECO_SPEF: its SPEF; CHE_SDC: the
# functional constraints. Reads them as the ECO stage does and prints, at TT:
# - how the register clock pins spread over slew bands;
# - for the clock nets that drive register clock pins, the slew at the
#   driver's output against the worst slew at its loads, to tell the driver's
#   share from the wire's;
# - how many buffers the ECO stage's grouping (within 24 um of a group's
#   first load, at most 16 loads) would add at a threshold of 50 ps (the
#   flow's) and at 40, 30 and 23 ps.
# It changes nothing and writes no database.
source $::env(CHE_FLOW)/eco_common.tcl
eco_load
eco_open_report probe_clock_leaf.txt
eco_read_timing
set typical [eco_scene typical]
set slow [eco_scene slow]

# Register clock pins by net
set nets [dict create]
set bands {20 25 30 35 40 45 50 55 60 1000}
set counts [dict create]
foreach b $bands {
  dict set counts $b 0
}
set pins 0
foreach pin [sta::all_registers -clock_pins] {
  if {[eco_is_macro_pin $pin]} {
    continue
  }
  incr pins
  set slew [eco_slew_ps $pin $typical]
  foreach b $bands {
    if {$slew <= $b} {
      dict incr counts $b
      break
    }
  }
  set net [get_nets -of_objects $pin]
  dict lappend nets [get_full_name $net] [list $pin {*}[eco_pin_xy $pin] $slew]
}
eco_say "PROBE: $pins register clock pins on [dict size $nets] nets"
set low 0
foreach b $bands {
  eco_say [format "PROBE: slew at TT from %3d to %4d ps: %6d pins" $low $b [dict get $counts $b]]
  set low $b
}

# Driver against wire, per net, and the grouping at several thresholds
set rows {}
foreach limit {50.0 40.0 30.0 23.0} {
  dict set groups_over $limit 0
  dict set nets_over $limit 0
}
dict for {name loads} $nets {
  set net [get_nets $name]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set out [eco_slew_ps $driver $typical]
  set worst 0.0
  set xs {}
  set ys {}
  foreach load $loads {
    set worst [expr {max($worst, [lindex $load 3])}]
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend rows [list $name $master [llength $loads] $out $worst $hpwl]
  # The ECO stage's greedy groups, from left to right
  set sorted [lsort -real -index 1 $loads]
  set groups {}
  while {[llength $sorted]} {
    set seed [lindex $sorted 0]
    set group [list $seed]
    set rest {}
    foreach load [lrange $sorted 1 end] {
      set distance [expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}]
      if {$distance <= 24.0 && [llength $group] < 16} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set sorted $rest
  }
  foreach limit {50.0 40.0 30.0 23.0} {
    if {$worst > $limit} {
      dict incr nets_over $limit
    }
    foreach group $groups {
      set gworst 0.0
      foreach load $group {
        set gworst [expr {max($gworst, [lindex $load 3])}]
      }
      if {$gworst > $limit} {
        dict incr groups_over $limit
      }
    }
  }
}
foreach limit {50.0 40.0 30.0 23.0} {
  eco_say [format "PROBE: threshold %4.0f ps at TT: %4d nets with a pin over it, %5d groups to buffer" \
    $limit [dict get $nets_over $limit] [dict get $groups_over $limit]]
}
set rows [lsort -real -decreasing -index 4 $rows]
set driver_share 0
foreach row $rows {
  if {[lindex $row 3] >= [lindex $row 4] - 5.0} {
    incr driver_share
  }
}
eco_say "PROBE: [llength $rows] nets; on $driver_share of them the driver's output slew is within 5 ps of the worst load's"
eco_say "PROBE: the 30 nets with the worst load slew at TT: net, driver, loads, driver output slew, worst load slew (ps), load box half-perimeter (um)"
foreach row [lrange $rows 0 29] {
  lassign $row name master fan out worst hpwl
  eco_say [format "PROBE: %-50s %-22s %3d %6.1f %6.1f %6.1f" $name $master $fan $out $worst $hpwl]
}
# Drivers by master
set masters [dict create]
foreach row $rows {
  dict incr masters [lindex $row 1]
}
dict for {m n} $masters {
  eco_say "PROBE: driver $m on $n nets"
}
close $::eco_report
