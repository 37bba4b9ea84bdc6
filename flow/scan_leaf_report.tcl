# Scan chains against the clock tree's leaves, on a layout with its tree
#
# A report, not a check: it judges nothing. For each chain it walks from the
# scan_in port through the shift path (buffers, hold buffers and delay cells)
# flop by flop, and counts the neighbours whose clock pins hang on the same
# leaf net, the leaf changes along the chain, the fewest leaf changes that an
# order by leaf would leave (the chain's distinct leaves less one), and the
# cells on the shift path between flops. Reads REPORT_DB; writes
# REPORTS_DIR/<stage>_scan_leaves.txt. It stops with an error on a chain that
# it cannot walk to its scan_out port.

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(REPORT_DB)]]

# The sinks of a net's driver output: the input iterms
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a shift net forward through one-input cells (buffers, delay cells)
# to the next scan input (a flop's SI) or the scan_out port. Returns the
# iterm or bterm reached and the count of cells passed.
proc next_scan_stop {net} {
  set cells 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm $cells]
      }
    }
    set forward ""
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list iterm $iterm $cells]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
    # A shift net may also feed functional logic; exactly one buffered
    # branch has to lead on, else the walk is ambiguous.
    set leads {}
    foreach candidate $forward {
      if {[scan_reaches $candidate 0]} {
        lappend leads $candidate
      }
    }
    if {[llength $leads] != 1} {
      return [list none "" $cells]
    }
    set net [lindex $leads 0]
    incr cells
  }
}

# Whether a net leads through buffers to a scan input or scan_out
proc scan_reaches {net depth} {
  if {$depth > 40} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_reaches [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The clock leaf of a flop: the net on its clock pin
proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

set out [open $::env(REPORTS_DIR)/${stage}_scan_leaves.txt w]
proc say {line} {
  puts "scan leaves: $line"
  puts $::out $line
}
say "$stage: scan chains against clock leaves (flow/scan_leaf_report.tcl)"
say [format "%-6s %6s %6s %8s %8s %8s %8s %8s %8s" chain flops leaves same changes fewest cells "on same" "on chg"]

set totals {flops 0 same 0 changes 0 fewest 0 cells 0 cells_same 0 cells_changes 0}
set chain 0
while {1} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set net [$port getNet]
  set flops 0
  set same 0
  set changes 0
  set cells 0
  set cells_same 0
  set cells_changes 0
  set leaves {}
  set previous ""
  # The cells between scan_in and the first flop are the port's, not the chain's
  lassign [next_scan_stop $net] kind stop passed
  while {$kind eq "iterm"} {
    set inst [$stop getInst]
    incr flops
    set leaf [leaf_of $inst]
    dict set leaves $leaf 1
    if {$previous ne ""} {
      incr cells $passed
      if {$leaf eq $previous} {
        incr same
        incr cells_same $passed
      } else {
        incr changes
        incr cells_changes $passed
      }
    }
    set previous $leaf
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set kind none
      break
    }
    lassign [next_scan_stop [$output getNet]] kind stop passed
  }
  if {$kind ne "bterm"} {
    close $out
    utl::error FLW 9501 "chain $chain: the shift path from flop $flops could not be followed to scan_out"
  }
  set fewest [expr {[dict size $leaves] - 1}]
  say [format "%-6d %6d %6d %8d %8d %8d %8d %8d %8d" $chain $flops [dict size $leaves] $same $changes $fewest $cells \
    $cells_same $cells_changes]
  foreach key {flops same changes fewest cells cells_same cells_changes} {
    dict incr totals $key [set $key]
  }
  incr chain
}
if {$chain == 0} {
  close $out
  utl::error FLW 9502 "no scan_in port found"
}
say [format "%-6s %6d %6s %8d %8d %8d %8d %8d %8d" all [dict get $totals flops] "" [dict get $totals same] \
  [dict get $totals changes] [dict get $totals fewest] [dict get $totals cells] [dict get $totals cells_same] \
  [dict get $totals cells_changes]]
say "same: neighbours on one leaf; changes: neighbours on two leaves; fewest: changes left by an order by leaf;\
 cells: buffers and delay cells on the shift paths between flops, in all, between neighbours on one leaf and between neighbours on two"
close $out
