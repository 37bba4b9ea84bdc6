# Clock tree trial (run 10), as the pre-CTS hook of a scratch flow variant:
# every clock gate becomes TRIAL_ICG (a larger, faster ICG), and a gate with
# TRIAL_CLONE_MIN sinks or more is cloned so that each copy drives about
# TRIAL_PER_CLONE sinks, grouped by place (k-means, 20 rounds) and placed at
# its group's centroid. Run by flow/trials/clock_gate_trial.sh; not part of
# the flow.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set icg_master [$db findMaster $::env(TRIAL_ICG)]
set clone_min $::env(TRIAL_CLONE_MIN)
set per_clone $::env(TRIAL_PER_CLONE)
proc sink_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0] == 0} { return [[$iterm getInst] getLocation] }
  return [lrange $xy 1 2]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  if {$icg_master ne "NULL"} { $inst swapMaster $icg_master }
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getIoType] eq "INPUT"} {
      if {[$iterm getInst] eq $inst} continue
      lappend sinks [list $iterm {*}[sink_xy $iterm]]
    }
  }
  set n [llength $sinks]
  set k [expr {$n >= $clone_min ? int(ceil(double($n) / $per_clone)) : 1}]
  # k-means on place, 20 rounds, seeded along x
  set sorted [lsort -integer -index 1 $sinks]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set s [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
    lappend centres [list [lindex $s 1] [lindex $s 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach s $sinks {
      set best 0; set bd 1e18
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $s 1]-$cx) + abs([lindex $s 2]-$cy)}]
        if {$d < $bd} { set bd $d; set best $i }
      }
      lset groups $best [concat [lindex $groups $best] [list $s]]
    }
    set centres {}
    foreach g $groups {
      if {![llength $g]} { lappend centres {0 0}; continue }
      set sx 0.0; set sy 0.0
      foreach s $g { set sx [expr {$sx + [lindex $s 1]}]; set sy [expr {$sy + [lindex $s 2]}] }
      lappend centres [list [expr {int($sx / [llength $g])}] [expr {int($sy / [llength $g])}]]
    }
  }
  set clk_net [[$inst findITerm CLK] getNet]
  set ena_net [[$inst findITerm ENA] getNet]
  set se_net [[$inst findITerm SE] getNet]
  for {set i 0} {$i < $k} {incr i} {
    set g [lindex $groups $i]
    if {![llength $g]} continue
    lassign [lindex $centres $i] cx cy
    if {$i == 0} {
      set gate $inst
      set gnet $net
    } else {
      set name "[$inst getName]_clone$i"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      set gnet [odb::dbNet_create $block "${name}_gclk"]
      $gnet setSigType CLOCK
      [$gate findITerm CLK] connect $clk_net
      [$gate findITerm ENA] connect $ena_net
      [$gate findITerm SE] connect $se_net
      [$gate findITerm GCLK] connect $gnet
      foreach s $g {
        set it [lindex $s 0]
        $it disconnect
        $it connect $gnet
      }
    }
    $gate setLocation $cx $cy
    $gate setPlacementStatus PLACED
    utl::info FLW 9211 [format "%s: %d sinks at (%.1f, %.1f)" [$gate getName] [llength $g] [expr {$cx/1000.0}] [expr {$cy/1000.0}]]
  }
}
detailed_placement
