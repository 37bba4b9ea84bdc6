# Floorplan facts for the floorplan check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(DUMP_STAGE)] ? $::env(DUMP_STAGE) : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(CHE_SDC)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_json {box} {
  global units
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set lines {}
lappend lines "\"die\": [box_json [$block getDieArea]]"
lappend lines "\"core\": [box_json [$block getCoreArea]]"

# Macros
set items {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend items "{\"name\": [quote [$inst getName]], \"master\": [quote [[$inst getMaster] getName]], \"orient\": [quote [$inst getOrient]], \"box\": [box_json [$inst getBBox]]}"
}
lappend lines "\"macros\": \[\n    [join $items ",\n    "]\n  \]"

# Pins
set items {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lappend items "{\"name\": [quote [$bterm getName]], \"use\": [quote [$bterm getSigType]], \"layer\": [quote [[$box getTechLayer] getName]], \"box\": [box_json [[lindex $pins 0] getBBox]]}"
}
lappend lines "\"pins\": \[\n    [join $items ",\n    "]\n  \]"

# Placement blockages
set items {}
foreach blockage [$block getBlockages] {
  lappend items "{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [box_json [$blockage getBBox]]}"
}
lappend lines "\"blockages\": \[[join $items ", "]\]"

# Clock sink centroid
set count 0
set sum_x 0.0
set sum_y 0.0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
lappend lines [format {"clock_sinks": %d, "sink_centroid": [%.3f, %.3f]} $count \
  [expr {$sum_x / max($count, 1) / $units}] [expr {$sum_y / max($count, 1) / $units}]]

# Cells and threshold voltages, without taps, fill and decap
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
lappend lines [format {"stage": %s, "cells": %d, "slvt_cells": %d} [quote $stage] $cells $slvt]

set file [expr {$stage eq "3_3_place_gp" ? "floorplan.json" : "${stage}_layout.json"}]
set out [open $::env(REPORTS_DIR)/$file w]
puts $out "{\n  [join $lines ",\n  "]\n}"
close $out
puts "dump: wrote $::env(REPORTS_DIR)/$file"
