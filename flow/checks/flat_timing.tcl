#!/usr/bin/env tclsh
source [file join [file dirname [file normalize [info script]]] common.tcl]

# netlist and placement parasitics of one level's database
if {[in_session] && $::env(CHECK_SESSION) eq "export"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  source $::platform/setRC.tcl
  write_verilog $::env(NETLIST)
  estimate_parasitics -placement -spef_file $::env(SPEF)
  exit 0
}

# one mode at one corner, flat
# Only the top's constraints are read. The partition's ports are internal here, so its
# own port budgets do not apply, and the top's port budgets count from the mean clock
# arrival at every register of clk, those of the partition included.
if {[in_session]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design trig_slice
  set partition [get_cells u_dec]
  if {![get_property $partition is_hierarchical]} {
    error "u_dec is not linked to the partition's netlist"
  }
  set inside [llength [get_cells u_dec/*]]
  puts "CELLS [sta::network_leaf_instance_count] $inside"

  read_spef $::env(TOP_SPEF)
  read_spef -path u_dec $::env(PARTITION_SPEF)

  set ::env(SIGNOFF_MODE) $::env(MODE)
  if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Every driver with a load must carry whole parasitics. An unused input port drives
  # nothing and needs none.
  report_parasitic_annotation -report_unannotated > $::env(ANNOTATION)
  set handle [open $::env(ANNOTATION)]
  set text [read $handle]
  close $handle
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    error "no annotation summary in $::env(ANNOTATION)"
  }
  set unannotated {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend unannotated $name
    }
  }
  puts [list UNANNOTATED [llength $unannotated] [lrange $unannotated 0 4]]

  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set from -
    set to -
    if {$path ne ""} {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
    puts [list SLACK $check $worst $total $from $to]
  }
  exit 0
}

# inputs of each level
# Given a database instead of final files, a level's netlist and placement parasitics
# are written from it first, and serve both corners.
proc prepare_inputs {options} {
  set inputs {}
  set folder $::scratch/flat/odb
  foreach level {top partition} {
    if {[dict get $options $level-odb] eq ""} {
      dict set inputs $level netlist [readable [dict get $options $level-netlist]]
      foreach corner [dict get $options corners] {
        dict set inputs $level $corner [readable [string map [list CORNER [corner_code $corner]] [dict get $options $level-spef]]]
      }
      continue
    }
    file mkdir $folder
    set odb [readable [dict get $options $level-odb]]
    set libs [libraries slow]
    if {$level eq "top"} {
      lappend libs [readable [dict get $options partition-view]]
    }
    session openroad [list CHECK_SESSION export ODB $odb LIBS $libs \
      NETLIST $folder/$level.v SPEF $folder/$level.spef] 2
    dict set inputs $level netlist [readable $folder/$level.v]
    foreach corner [dict get $options corners] {
      dict set inputs $level $corner [readable $folder/$level.spef]
    }
  }
  return $inputs
}

# A copy of a file, changed line by line.
proc doctor {input_path output_path change} {
  set input [open $input_path]
  set output [open $output_path w]
  while {[gets $input line] >= 0} {
    puts $output [apply $change $line]
  }
  close $input
  close $output
}

cd $::root
set options [options [list \
  top-netlist [signoff_result trig_slice layout/final.v] \
  partition-netlist [signoff_result rs_decoder layout/final.v] \
  top-spef [signoff_result trig_slice parasitics/CORNER.spef] \
  partition-spef [signoff_result rs_decoder parasitics/CORNER.spef] \
  top-odb "" \
  partition-odb "" \
  partition-view build/flow/rs_decoder/views/rs_decoder_slow.lib \
  modes {dec_on dec_off shift capture} \
  corners {slow fast} \
  clocks propagated \
  jobs 2]]

# bad inputs
# The partition's netlist with its module renamed leaves u_dec unlinked, and a top
# SPEF with twenty times every capacitance must miss setup.
if {[dict get $options self-test]} {
  file mkdir $::scratch/tests
  set arguments [dict remove $options self-test top-odb partition-odb]
  dict set arguments modes dec_on
  dict set arguments corners slow
  if {[catch {
    set inputs [prepare_inputs [dict merge $options {corners slow}]]
    dict set arguments top-netlist [dict get $inputs top netlist]
    dict set arguments partition-netlist [dict get $inputs partition netlist]
    dict set arguments top-spef [dict get $inputs top slow]
    dict set arguments partition-spef [dict get $inputs partition slow]

    set bad_netlist $::scratch/tests/flat_partition_renamed.v
    doctor [dict get $inputs partition netlist] $bad_netlist {{line} {
      regsub {^module rs_decoder\M} $line {module rs_decoder_renamed}
    }}

    set bad_spef $::scratch/tests/flat_top_heavy.spef
    set ::section ""
    doctor [dict get $inputs top slow] $bad_spef {{line} {
      if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> ::section]} {
        if {$::section eq "D_NET" && [regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
          return "$head[expr {20 * $value}]$tail"
        }
      } elseif {$::section eq "CAP" && [regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
        return "$head[expr {20 * $value}]"
      }
      return $line
    }}
  } message]} {
    cannot_run flat_timing "the bad cases could not be built: $message"
  }
  set good [good_run $arguments]
  expect_failure "a partition netlist without the module rs_decoder" {dec_on slow: could not run} \
    [dict merge $arguments [list partition-netlist $bad_netlist]] $good
  expect_failure "a top SPEF with twenty times every capacitance" {setup dec_on slow: WNS -} \
    [dict merge $arguments [list top-spef $bad_spef]] $good
  expect_failure "a missing SPEF" {cannot read .*missing.spef} \
    [dict merge $arguments [list partition-spef $::scratch/tests/missing.spef]] $good
  finish "flat_timing self-test"
}

if {[catch {
  set inputs [prepare_inputs $options]
  set sdc [readable flow/trig_slice.sdc]
  file mkdir $::scratch/flat
  set jobs {}
  foreach mode [dict get $options modes] {
    foreach corner [dict get $options corners] {
      lappend jobs [list "$mode $corner" sta [list \
        MODE $mode CLOCKS [dict get $options clocks] LIBS [libraries $corner] SDC $sdc \
        TOP_NETLIST [dict get $inputs top netlist] PARTITION_NETLIST [dict get $inputs partition netlist] \
        TOP_SPEF [dict get $inputs top $corner] PARTITION_SPEF [dict get $inputs partition $corner] \
        ANNOTATION $::scratch/flat/annotation_${mode}_$corner.txt]]
    }
  }
} message]} {
  cannot_run flat_timing $message
}

puts "flat_timing: [dict get $inputs top netlist] with u_dec from [dict get $inputs partition netlist], [dict get $options clocks] clocks"
set results [sessions $jobs [dict get $options jobs]]
foreach job $jobs {
  set label [lindex $job 0]
  lassign $label mode corner
  lassign [dict get $results $label] status lines
  set log $::scratch/flat/session_${mode}_$corner.log
  set handle [open $log w]
  puts $handle [join $lines \n]
  close $handle
  set slacks [session_values $lines SLACK]
  lassign [lindex [session_values $lines UNANNOTATED] 0] unannotated unannotated_names
  if {$status || [llength $slacks] != 2 || ![string is integer -strict $unannotated]} {
    set reason [lindex [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}] 0]
    result 0 "$mode $corner: could not run, $reason (see $log)"
    continue
  }
  lassign [lindex [session_values $lines CELLS] 0] cells inside
  set named [expr {$unannotated ? " ([join $unannotated_names {, }])" : ""}]
  result [expr {$unannotated == 0}] "$mode $corner: $unannotated loaded nets without parasitics$named, $cells cells, $inside in u_dec"
  foreach entry $slacks {
    lassign $entry check worst total from to
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      result 0 "$check $mode $corner: no slack found (see $log)"
      continue
    }
    result [expr {$worst >= 0 && $total >= 0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, limit 0, worst from %s to %s" \
      $check $mode $corner $worst $total $from $to]
  }
}
finish flat_timing
