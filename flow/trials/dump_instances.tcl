# Every instance of a database, one a line: name, master, x, y (DBU),
# orientation and placement status. Reads DB, writes OUT. A diagnostic.
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
close $out
