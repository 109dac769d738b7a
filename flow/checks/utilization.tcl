#!/usr/bin/env tclsh
source [file join [file dirname [file normalize [info script]]] common.tcl]

# areas of one level's region
# The top's always-on region is its core less the partition's footprint, and the
# partition's region is its own core.
if {[in_session]} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set partition_area 0.0
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master getName] eq "rs_decoder"} {
      set box [$inst getBBox]
      set width [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))}]
      set height [expr {max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
      set partition_area [expr {$partition_area + $width / $units * $height / $units}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[counted_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  puts "AREA $core_area $partition_area $cell_area $macro_area $cells $unplaced"
  exit 0
}

cd $::root
set options [options [list \
  top-start [flow_result trig_slice 2_floorplan.odb] \
  top [flow_result trig_slice 6_final.odb] \
  partition-start [flow_result rs_decoder 2_floorplan.odb] \
  partition [flow_result rs_decoder 6_final.odb] \
  target 53 \
  tolerance 1]]

if {[dict get $options self-test]} {
  file mkdir $::scratch/tests
  set bad $::scratch/tests/utilization_bad.odb
  if {[catch {
    build_case utilization_bad.tcl [list ODB [readable [dict get $options partition-start]] BAD_ODB $bad]
  } message]} {
    cannot_run utilization "the bad case could not be built: $message"
  }
  set arguments [dict remove $options self-test]
  set good [good_run $arguments]
  expect_failure "a partition floorplan with every other cell removed" {partition start: .*utilization_bad.odb} \
    [dict merge $arguments [list partition-start $bad]] $good
  expect_failure "a missing final database" {cannot read .*missing.odb} \
    [dict merge $arguments [list top $::scratch/tests/missing.odb]] $good
  finish "utilization self-test"
}

set target [dict get $options target]
set tolerance [dict get $options tolerance]
foreach {region design start final} {
  always-on trig_slice top-start top
  partition rs_decoder partition-start partition
} {
  set figures {}
  foreach stage {start final} key [list $start $final] {
    if {[catch {
      set path [readable [dict get $options $key]]
      lassign [lindex [session_values [session openroad [list ODB $path]] AREA] 0] core_area partition_area cell_area macro_area cells unplaced
      if {![string is double -strict $core_area] || $cells == 0} {
        error "no core or no cells in $path"
      }
      if {$design eq "trig_slice" && $partition_area == 0} {
        error "no rs_decoder instance inside the core of $path"
      }
    } message]} {
      result 0 "$region $stage: could not run, $message"
      continue
    }
    set free [expr {$core_area - $partition_area}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
    dict set figures $stage $utilization
    set detail [format "%.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core, [file tail $path]" \
      $cell_area $macro_area $free]
    if {$stage eq "start"} {
      result [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%s start: %.1f%%, target %s%% within %s point, %s" $region $utilization $target $tolerance $detail]
    } else {
      result [expr {$unplaced == 0}] "$region final: every counted cell placed ($unplaced unplaced)"
      result 1 [format "%s final: %.1f%%, %+.1f points from the start, no limit in the requirements, %s" \
        $region $utilization [expr {$utilization - [dict get $figures start]}] $detail]
    }
  }
}
finish utilization
