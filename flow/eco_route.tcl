# detailed route of the ECO database, in a session of its own
# Every signal wire goes and the level is routed again on the guides that the ECO's global
# route kept. Routing a routed database in place lost the access point of an untouched
# pin (DRT-1231) on runs 15 and 16, in a session of its own too.
read_db $::env(ODB)
set block [ord::get_db_block]

# An ECO that changed no net leaves every wire in place, and the level is not routed again.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  puts "eco route: no net lost its wires, the route is kept"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(OUT_ODB)
  exit
}
puts "eco route: $unrouted nets without wires"

set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco route: wires of $destroyed nets removed"

set report $::env(REPORTS)/eco_route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco route: $violations violations left"
if {$violations > 0} {
  error "eco route: $violations violations left in $report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUT_ODB)
