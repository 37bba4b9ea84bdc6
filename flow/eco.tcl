# ECO on the routed database: port buffers, clock-pin slew, sample input hold
# buffers, port register skew, setup and hold
#
# Each fix answers a miss of the first full sign-off (run 06):
# - electrical port_buffers: 17 scan ports met a flop or a hold buffer with no
#   port buffer, because the chains are stitched after the flow buffers the ports;
# - clocks slew at TT: 60 clock pins over 60 ps, on clock nets whose sinks
#   lie far apart (an upper tree level with registers and leaf buffers across
#   the die, SRAM clock pins hung on a leaf 20 to 150 um away);
# - setup at SS on the sample inputs: two HB4 hold buffers on each input, added
#   by the global route hook's hold repair on placement estimates; on the
#   extracted layout one of them is more than the hold check needs;
# - clocks port_skew at SS: a register on a port path clocked more than 5% of
#   the period (42.6 ps, less 6 ps of margin) before the mean register arrival
#   (run 06: u_rst_sync.stage1, 63 ps) gets clock buffers in front of its clock pin;
# - setup at SS (run 06: -33.9 ps in the Givens sequencer, -19.7 ps at a
#   correlator SRAM address) and hold at SS and FF (run 06: -7.9 ps and -4.6 ps
#   on 19 endpoints): timing repair with the flow's dont-use list and a 5 ps margin.
#
# The edits are timed with the extracted parasitics of the routed database and
# placement estimates on the nets that they change; the whole round is routed
# once (flow/eco_route.tcl).

source $::env(CHE_FLOW)/eco_common.tcl

# Name each round's cells apart, so that a second round on the first one's layout adds no duplicate
set eco_round $::env(ECO_ROUND)
set tag [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]

eco_load
eco_open_report eco_round$eco_round.txt
eco_say "ECO round $eco_round on $::env(ECO_INPUT)"
eco_read_timing

# ---------------------------------------------------------------------------
# The sample inputs at revision B's budget
# Revision B gives the sample bus 65% of the period as input delay, and A's
# closure is to leave B at least 10 ps on A's routed layout. On run 10's
# layout the worst sample input read -7.2 ps there (setup at SS, one corner a
# session): its path carries four BUFx2 hold buffers (121 ps at SS) that the
# hold repair added under A's 50% budget, where hold at FF needed at most two
# (that input has +43.0 ps of hold at FF). So this session times the sample
# inputs' setup at B's 65% plus those 10 ps; the setup repair below then
# mends them, and the hold repair after it keeps to that setup budget. A's
# own constraints (50%) are met with room. On run 08's layout (run 10's
# input) this read -15.0 ps on 105 ports before the repair and +22.6 ps
# after it; the setup repair resized 748 cells (run 10: 18), 640 of them to
# a faster threshold voltage, and the other counts (16 buffers in, 3 out,
# 188 hold buffers) and the round's worst slacks at SS stayed as in run 10.
set ::sample_ports [get_ports {smp_data[*] smp_cef_start}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.65 * [get_property [get_clocks clk] period] + 10.0}] $::sample_ports
proc eco_sample_line {when} {
  set worst ""
  set failing 0
  foreach port $::sample_ports {
    set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    utl::error FLW 9413 "no timed path from a sample input"
  }
  eco_say [format "%s: sample inputs at B's 65%% + 10 ps, setup at SS %.1f ps worst, %d failing" $when $worst $failing]
}
eco_sample_line "before the edits"

# ---------------------------------------------------------------------------
# Port buffers
# Every signal port whose net meets anything but a buffer (BUF, or an HB
# delay cell) gets one, placed at the pin: after the port on an input,
# before it on an output, so that the other loads keep their timing.
set port_master BUFx2_ASAP7_75t_R
set port_count 0
foreach port [get_ports *] {
  set bterm [sta::sta_to_db_port $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set bare 0
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match TIE* $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  incr port_count
  set name [get_full_name $port]
  set box [$bterm getBBox]
  set core [$::eco_block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($::eco_units)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($::eco_units)}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_master -net [sta::find_net [$net getName]] -location [list $x $y] \
      -buffer_name ${tag}_port_buf_$port_count -net_name ${tag}_port_net_$port_count
  } else {
    insert_buffer -buffer_cell $port_master -load_pins [list $port] -location [list $x $y] \
      -buffer_name ${tag}_port_buf_$port_count -net_name ${tag}_port_net_$port_count
  }
  eco_say "port buffer ${tag}_port_buf_$port_count ($port_master) at $name ([string tolower [$bterm getIoType]])"
}
eco_say "$port_count port buffers"

# ---------------------------------------------------------------------------
# Clock-pin slew (eco_clock_slew in flow/eco_common.tcl)
eco_clock_slew $tag

# ---------------------------------------------------------------------------
# Sample input hold buffers
# On each sample input, a chain of hold buffers runs from the port to its
# input buffer. Where the input's setup slack at SS is under 25 ps (this
# session's multi-corner reference reads the sample bus about 20 ps better
# than sign-off does), the first buffer is taken out if the hold slack at FF
# and SS, less that buffer's delay at each, stays at 5 ps or more. This comes
# after the clock buffers, which move the sample registers' clocks. The hold
# repair below mends whatever hold miss remains.

# Slack on the worst path through a buffer's output at one corner, and the
# buffer's delay from A to Y on that path
proc eco_through {inst corner side} {
  set output [get_pins $inst/Y]
  set path [lindex [find_timing_paths -through $output -path_delay $side -corner $corner] 0]
  if {$path eq ""} {
    utl::error FLW 9411 "no $side path through $inst/Y at $corner"
  }
  set arrival_a ""
  set arrival_y ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$inst/A"} {
      set arrival_a [get_property $point arrival]
    } elseif {$name eq "$inst/Y"} {
      set arrival_y [get_property $point arrival]
    }
  }
  if {$arrival_a eq "" || $arrival_y eq ""} {
    utl::error FLW 9412 "the $side path at $corner does not pass $inst/A and $inst/Y"
  }
  return [list [get_property $path slack] [expr {$arrival_y - $arrival_a}]]
}

set removed {}
set kept 0
set met 0
foreach port [get_ports {smp_data[*] smp_cef_start}] {
  set net [[sta::sta_to_db_port $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [eco_through [$inst getName] slow max] setup
  if {$setup >= 25} {
    incr met
    continue
  }
  lassign [eco_through [$inst getName] fast min] hold_fast delay_fast
  lassign [eco_through [$inst getName] slow min] hold_slow delay_slow
  if {$hold_fast - $delay_fast >= 5 && $hold_slow - $delay_slow >= 5} {
    lappend removed [$inst getName]
    eco_say [format "hold buffer %s out of %s: setup %.1f ps (SS); hold %.1f - %.1f ps (FF), %.1f - %.1f ps (SS)" \
      [$inst getName] [get_full_name $port] $setup $hold_fast $delay_fast $hold_slow $delay_slow]
  } else {
    incr kept
    eco_say [format "hold buffer %s kept on %s: setup %.1f ps (SS); hold %.1f - %.1f ps (FF), %.1f - %.1f ps (SS)" \
      [$inst getName] [get_full_name $port] $setup $hold_fast $delay_fast $hold_slow $delay_slow]
  }
}
# remove_buffers refuses a buffer on a port's net (RSZ-0097), so each one is
# taken out in odb: its loads move to the port's net, and it and its output
# net are deleted.
foreach name $removed {
  set inst [$::eco_block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
eco_say "sample inputs with hold buffers: [llength $removed] buffers taken out, $kept kept, $met inputs left as they meet setup"

proc eco_report_slack {when} {
  foreach corner {slow typical fast} {
    eco_say [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

eco_report_slack "after the port buffers, clock buffers and sample input changes"

# ---------------------------------------------------------------------------
# Port register skew

# Register clock pins on paths from the input ports or to the output ports of a clock
proc eco_port_registers {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 64 \
    -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set found {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

set period [expr {[get_property [get_clocks clk] period]}]
set allowed [expr {0.05 * $period}]
set target [expr {$allowed - 6.0}]
eco_say [format "port register skew: allowed %.1f ps, aimed within %.1f ps" $allowed $target]

set port_pins [eco_port_registers]
set delayed 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [::clock_arrival::measure clk] name latencies means
  set by_name [dict create]
  dict for {pin corners} $latencies {
    dict set by_name [get_full_name $pin] $corners
  }
  set early {}
  dict for {pin_name clock_pin} $port_pins {
    if {![dict exists $by_name $pin_name]} {
      continue
    }
    set found [dict get $by_name $pin_name]
    # How early the register is at its worst corner, and whether a buffer
    # (about 20, 14 and 10 ps at SS, TT and FF) would make it late anywhere
    set worst 0.0
    set fits 1
    dict for {corner time} $found {
      set offset [expr {([dict get $means $corner] - $time) * 1e12}]
      set worst [expr {max($worst, $offset)}]
      if {-$offset + [dict get {slow 20.0 typical 14.0 fast 10.0} $corner] > $target} {
        set fits 0
      }
    }
    if {$worst > $target && $fits} {
      lappend early [list $clock_pin $worst]
    } elseif {$worst > $target && $round == 1} {
      eco_say [format "%s is %.1f ps early, but a clock buffer would make it late at some corner" \
        [get_full_name $clock_pin] $worst]
    }
  }
  if {![llength $early]} {
    break
  }
  foreach entry $early {
    lassign $entry clock_pin worst
    incr delayed
    set name ${tag}_skewbuf_$delayed
    lassign [lrange [[sta::sta_to_db_pin $clock_pin] getAvgXY] 1 2] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $clock_pin] \
      -location [list [expr {double($x) / $::eco_units}] [expr {double($y) / $::eco_units}]] \
      -buffer_name $name -net_name ${tag}_skewnet_$delayed
    eco_say [format "clock buffer %s before %s, %.1f ps before the mean" $name [get_full_name $clock_pin] $worst]
  }
}
eco_say "$delayed clock buffers for port register skew"

# ---------------------------------------------------------------------------
# Setup and hold
# Run 06 missed setup at SS on the Givens sequencer's issue registers (-33.9 ps,
# behind the lane's issued flags) and on a correlator SRAM address (-19.7 ps),
# besides the sample bus mended above.
# Run 08: -56.6 ps on the sequencer's issue registers, and -13.3 ps hold at FF
# on a Givens SRAM's write data. The stage routes the whole block again
# (flow/eco_route.tcl). In run 09 the slack after routing and extraction
# read 14.6 ps below the round's estimate for setup at SS in round 1 (+10.0
# estimated, -4.6 extracted) and 9.0 ps below in round 2 (+15.1, +6.1), and
# 4.5 ps below for hold at FF (+12.0, +7.5). The margins are therefore 20 ps
# for setup, so that one round can meet, and 12 ps for hold.
#
# Electrical slew first (run 08: 393 ps at the SE pin of a clock gate that the
# flow cloned after scan_en was buffered, 236 um from its driver)
eco_slew_repair $tag
eco_report_slack "after the slew buffers"

# ---------------------------------------------------------------------------
# Fan-out on failing setup paths
# Run 18 missed setup at SS by 20.3 ps on ang_ready's path to the angle output
# registers: the enable's BUFx24 drove 115 loads within 13 by 32 um, and the
# far loads saw 162 ps of slew and 52 ps of wire delay. Two rounds of timing
# repair left it, and each round's estimate read it about 25 ps better than
# extraction did. Each signal net on a failing path at SS with more than 32
# loads is therefore split by place into groups of at most 32 loads, each
# behind a buffer of its own at the group's centre.
proc eco_fanout_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [eco_fanout_groups [lrange $sorted $half end] $size]]
}

set fanout_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 32 && ![llength [get_pins -quiet -of_objects $net -filter "is_clock == 1"]]} {
      dict set fanout_nets [get_full_name $net] $net
    }
  }
}
set fanout_buffers 0
dict for {net_name net} $fanout_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list $pin {*}[eco_pin_xy $pin]]
  }
  set groups [eco_fanout_groups $loads 32]
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    incr fanout_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name ${tag}_fanbuf_$fanout_buffers -net_name ${tag}_fannet_$fanout_buffers
  }
  eco_say [format "net %s: %d loads split into %d groups, each behind a BUFx6f_ASAP7_75t_SL" \
    $net_name [llength $loads] [llength $groups]]
}
eco_say "[dict size $fanout_nets] nets over 32 loads on failing setup paths, $fanout_buffers fan-out buffers"
eco_report_slack "after the fan-out buffers"
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 300 -verbose
eco_report_slack "after setup repair"
repair_timing -hold -hold_margin 12 -verbose
eco_report_slack "after"
eco_sample_line "after"

eco_begin
eco_finish
