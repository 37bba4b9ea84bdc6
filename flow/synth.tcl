# Synthesis with a shorter ABC script

# The stock speed script ends in ABC's downsizing, which slowed every cone to the
# depth of the slowest one in the block. This script maps for delay with area
# recovery, then buffers and upsizes, and leaves the rest of the sizing to the
# placement's repair.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index >= 0} {
    set script "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c"
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $script]
  }
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
