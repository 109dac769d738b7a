#!/usr/bin/env tclsh
source [file join [file dirname [file normalize [info script]]] common.tcl]

# cell count of one level
if {[in_session]} {
  read_db $::env(ODB)
  set cells 0
  set slvt 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  puts "COUNT $cells $slvt $unplaced"
  exit 0
}

cd $::root
set options [options [list \
  top [flow_result trig_slice 6_final.odb] \
  partition [flow_result rs_decoder 6_final.odb] \
  limit 35]]

if {[dict get $options self-test]} {
  file mkdir $::scratch/tests
  set bad $::scratch/tests/slvt_bad.odb
  if {[catch {
    build_case slvt_bad.tcl [list ODB [readable [dict get $options partition]] BAD_ODB $bad]
  } message]} {
    cannot_run slvt_share "the bad case could not be built: $message"
  }
  set arguments [dict remove $options self-test]
  set good [good_run $arguments]
  expect_failure "a partition with two cells in five swapped to SLVT" {rs_decoder: SLVT .*slvt_bad.odb} \
    [dict merge $arguments [list partition $bad]] $good
  expect_failure "a missing database" {cannot read .*missing.odb} \
    [dict merge $arguments [list partition $::scratch/tests/missing.odb]] $good
  finish "slvt_share self-test"
}

set limit [dict get $options limit]
set total_cells 0
set total_slvt 0
set counted 0
foreach level {top partition} design {trig_slice rs_decoder} {
  if {[catch {
    set path [readable [dict get $options $level]]
    lassign [lindex [session_values [session openroad [list ODB $path]] COUNT] 0] cells slvt unplaced
    if {![string is integer -strict $cells] || $cells == 0} {
      error "no standard cells counted in $path"
    }
  } message]} {
    result 0 "$design: could not count, $message"
    continue
  }
  result [expr {$unplaced == 0}] "$design: every counted cell placed ($unplaced unplaced)"
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $limit}] [format "%s: SLVT %.1f%% (%d of %d cells), limit %s%%, [file tail $path]" \
    $design $share $slvt $cells $limit]
  incr total_cells $cells
  incr total_slvt $slvt
  incr counted
}
if {$counted == 2} {
  set share [expr {100.0 * $total_slvt / $total_cells}]
  result [expr {$share <= $limit}] [format "both levels: SLVT %.1f%% (%d of %d cells), limit %s%%" \
    $share $total_slvt $total_cells $limit]
}
finish slvt_share
