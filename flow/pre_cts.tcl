# Clock tree pre-hook

# Estimate clock wires on M5, the middle of the clock's routing layers (M4 to M7).
# The platform's default clock resistance is about 2.7 times that of M5.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets
# The tree builder puts macros on a tree of their own, which clocked the SRAMs well
# before their registers. They are hung on the register tree after it is built.
set ::che_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 9200 "[$inst getName]/$pin has no clock net"
    }
    lappend ::che_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 9201 "took [llength $::che_sram_clocks] SRAM clock pins off the clock nets"
