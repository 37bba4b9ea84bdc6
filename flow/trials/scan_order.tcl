# Scan chains ordered by clock leaf (a trial, not in the flow)
#
# Placement stitches each chain by location (flow/scan.tcl), before the clock
# tree exists. On run 10's final layout (flow/scan_leaf_report.tcl) the 17
# chains changed leaf 5,647 times between neighbours, where an order by leaf
# leaves 1,013, and 1,815 of the 1,822 buffers and delay cells on the shift
# paths sat between neighbours on two leaves: shift hold was met by repair,
# across the skew between leaves.
#
# This step orders each chain again once the tree is built and balanced,
# ahead of timing repair, when sourced from the global route hook after
# clock_balance.tcl. A chain keeps its flops, its scan_in and scan_out ports
# and its synchronizer pairs (a first stage stays just ahead of its second
# stage, so that no chain ends on a first stage). Its flops are grouped by
# the net on their clock pins, the groups follow one another in the order of
# their mean place in the chain by location, and inside a group the flops
# keep their order by location.
#
# Run 11 (runs/11-clean-build.rst) built it into the flow at commit 67f7773:
# on run 08's placement and tree it cut the leaf changes from 5,638 to 1,011
# and the hook's hold buffers from 1,378 to 991, with setup and hold after
# repair unchanged (+0.8 / +10.0 ps) and 5% more wire. But the chain now runs
# from leaf to leaf, so a flop's QN net, which also drives its functional
# loads, can carry a long wire to the next SI, and nothing repairs slew
# after the hook: after the routed layout's ECO edits, 285 signal pins were
# over the 320 ps slew limit at SS, on SDFHx1 outputs with 2 to 9 loads,
# where run 10 had none. It was taken out of the flow again.
#
# A second trial on run 08's tree (the hook with repair_design after the
# reorder; runs/reports/11-trial-scan-order-repair.txt): placement estimates
# read 8 slew misses before the reorder, 646 after it and 1 after
# repair_design (337 buffers in 123 nets); the hold repair then added 994
# buffers, and setup after the hook's capped repair read -12.2 ps at SS
# (without the reorder: +0.8 ps), hold +8.4 ps at FF. Not routed.
#
# Rewrites REPORTS_DIR/scan_chains.txt, the chain list that the scan flush
# and the floorplan checks read. Stops with an error on a chain that it
# cannot follow from scan_in to scan_out.

namespace eval scan_order {
  proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
  }

  proc leaf {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return ""
    }
    return [[$clock getNet] getName]
  }

  # The next stop of a shift net, through buffers: {iterm SI} of a flop,
  # {bterm scan_out}, or {none ""}
  proc next_stop {net {depth 0}} {
    if {$depth > 40} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list iterm $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_stop [$output getNet] [expr {$depth + 1}]]
          if {[lindex $found 0] ne "none"} {
            return $found
          }
        }
      }
    }
    return [list none ""]
  }

  # The load on a flop's output net that leads on to the next stop: the
  # scan_out bterm, an SI iterm, or the input of the buffer that leads there
  proc link_load {net} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list iterm $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
          && [lindex [next_stop [$output getNet]] 0] ne "none"} {
          return [list iterm $iterm]
        }
      }
    }
    return [list none ""]
  }

  proc changes {flops} {
    set count 0
    set previous ""
    foreach flop $flops {
      set current [leaf $flop]
      if {$previous ne "" && $current ne $previous} {
        incr count
      }
      set previous $current
    }
    return $count
  }

  proc order_chains {report} {
    set block [ord::get_db_block]
    set out [open $report w]
    set before 0
    set after 0
    set chain 0
    while {1} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL"} {
        break
      }
      # The chain as stitched
      set flops {}
      lassign [next_stop [$port getNet]] kind stop
      while {$kind eq "iterm"} {
        set flop [$stop getInst]
        lappend flops $flop
        set output [$flop findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set kind none
          break
        }
        lassign [next_stop [$output getNet]] kind stop
      }
      if {$kind ne "bterm" || ![llength $flops]} {
        close $out
        utl::error FLW 9240 "scan chain $chain could not be followed from scan_in to scan_out"
      }
      set head [[[lindex $flops 0] findITerm SI] getNet]
      lassign [link_load [[[lindex $flops end] findITerm QN] getNet]] tail_kind tail
      if {$tail_kind eq "none"} {
        close $out
        utl::error FLW 9241 "scan chain $chain: no path from its last flop to scan_out"
      }

      # Units: a synchronizer's first stage with the flop after it
      set units {}
      for {set i 0} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        if {[string match *.stage1* [$flop getName]] && $i + 1 < [llength $flops]} {
          lappend units [list [list $flop [lindex $flops [expr {$i + 1}]]] $i]
          incr i
        } else {
          lappend units [list [list $flop] $i]
        }
      }
      # Groups by the first flop's leaf, in the order of their mean place
      set groups [dict create]
      foreach unit $units {
        dict lappend groups [leaf [lindex $unit 0 0]] $unit
      }
      set ranked {}
      dict for {name members} $groups {
        set sum 0.0
        foreach member $members {
          set sum [expr {$sum + [lindex $member 1]}]
        }
        lappend ranked [list $name [expr {$sum / [llength $members]}]]
      }
      set order {}
      foreach entry [lsort -real -index 1 [lsort -index 0 $ranked]] {
        foreach member [dict get $groups [lindex $entry 0]] {
          lappend order {*}[lindex $member 0]
        }
      }
      if {[llength $order] != [llength $flops]} {
        close $out
        utl::error FLW 9242 "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
      }
      incr before [changes $flops]
      incr after [changes $order]

      # Connect scan_in's net, each flop's output to the next one's SI, and
      # the last flop's output to the load that leads to scan_out
      $tail disconnect
      set net $head
      foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_[$flop getName]"]
        }
        set net [$output getNet]
      }
      $tail connect $net
      set domain [expr {$chain == 16 ? "ctl_clk" : "clk"}]
      puts $out "chain $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      incr chain
    }
    close $out
    if {$chain != 17} {
      utl::error FLW 9243 "$chain scan chains found, where the design has 17"
    }

    # Buffers that the old order left without a load
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![is_buffer $inst]} {
          continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
          }
        }
        if {$output eq "" || $output eq "NULL"} {
          continue
        }
        set loads 0
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {!$loads && ![llength [$output getBTerms]]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set again 1
        }
      }
    }
    utl::info FLW 9244 "scan chains ordered by clock leaf: $chain chains, leaf changes $before -> $after,\
 $removed buffers without a load removed"
  }
}

scan_order::order_chains $::env(REPORTS_DIR)/scan_chains.txt
