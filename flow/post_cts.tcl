# Clock tree hook

# Timing is repaired in the global route hook, in a fresh session, because the timing
# graph of this one does not follow the odb edits below.

set block [ord::get_db_block]

# Return the leaf nets of the tree below one clock net: nets that reach register clock pins
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the location of an instance terminal's driver, or of the terminal
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Hang each SRAM clock pin on the nearest leaf of its own clock's register tree
foreach entry $::che_sram_clocks {
  lassign $entry name pin root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $root_name]
  set leaves [clock_leaf_nets $root]
  if {![llength $leaves]} {
    utl::error FLW 9202 "no register leaf below $root_name for $name/$pin"
  }
  set location [$iterm getAvgXY]
  lassign [lrange $location end-1 end] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  utl::info FLW 9203 [format "%s/%s on %s, driver %.1f um away" $name $pin [$best getName] \
    [expr {double($best_distance) / $units}]]
}
