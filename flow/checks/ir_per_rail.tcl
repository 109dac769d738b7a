#!/usr/bin/env tclsh
source [file join [file dirname [file normalize [info script]]] common.tcl]

cd $::root
set options [options [list \
  top [signoff_result trig_slice ir] \
  partition [signoff_result rs_decoder ir] \
  corner typical \
  supply 0.7 \
  peak-ratio 1.0 \
  limit 3 \
  top-share 1.9 \
  partition-share 0.5]]

if {[dict get $options self-test]} {
  set arguments [dict remove $options self-test]
  set cases flow/checks/cases/ir_per_rail
  set good [good_run $arguments]
  expect_failure "a partition whose VDD_DEC drop exceeds its share" {VDD_DEC partition share} \
    [dict merge $arguments [list top $cases/trig_slice/ir partition $cases/rs_decoder/ir]] $good
  expect_failure "a missing voltage file" {cannot read .*/missing/} \
    [dict merge $arguments [list top $cases/trig_slice/ir partition $cases/missing]] $good
  finish "ir_per_rail self-test"
}

# the corner's supply, as its libraries state it
proc nominal_voltage {path} {
  set handle [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set found ""
  while {[gets $handle line] >= 0} {
    if {[regexp {nom_voltage\s*:\s*"?([0-9.]+)} $line -> found]} {
      break
    }
  }
  close $handle
  if {$found eq ""} {
    error "no nom_voltage in $path"
  }
  return $found
}

# worst drop on one net of one level, as {volts instance}, split by where the current
# goes: rows of u_dec and rows of other instances
proc drops {folder net supply} {
  set path [readable $folder/$net.voltage.csv]
  set handle [open $path]
  set header [split [gets $handle] ,]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $handle
    error "$path has no Instance and Voltage columns"
  }
  set worst [dict create partition {0.0 -} cells {0.0 -}]
  set rows 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set instance [string map {\\ {}} [lindex $fields $instance_column]]
    set voltage [lindex $fields $voltage_column]
    if {![string is double -strict $voltage]} {
      close $handle
      error "$path: no voltage in the line '$line'"
    }
    if {[string match VSS* $net]} {
      set drop $voltage
    } else {
      set drop [expr {$supply - $voltage}]
    }
    if {$drop < -1e-6} {
      close $handle
      error "$path: $instance at $voltage V lies beyond the supply of $supply V"
    }
    set part [expr {$instance eq "u_dec" ? "partition" : "cells"}]
    if {$drop > [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $drop $instance]
    }
    dict incr counts $part
    incr rows
  }
  close $handle
  if {$rows == 0} {
    error "$path holds no instance"
  }
  dict set worst counts $counts
  return $worst
}

if {[catch {
  set corner [dict get $options corner]
  set voltages [lsort -unique [lmap path [libraries $corner] {nominal_voltage $path}]]
  if {[llength $voltages] != 1} {
    error "the $corner libraries state several supplies: $voltages"
  }
  set supply [lindex $voltages 0]
  set top_folder [dict get $options top]
  set partition_folder [dict get $options partition]
  foreach net {VDD_AON VSS VDD_DEC} {
    dict set top $net [drops $top_folder $net $supply]
  }
  foreach net {VDD_DEC VSS} {
    dict set partition $net [drops $partition_folder $net $supply]
  }
} message]} {
  cannot_run ir_per_rail $message
}

set expected [dict get $options supply]
result [expr {abs($supply - $expected) < 1e-6}] "supply of the $corner corner $supply V, $expected V expected"

# Static drop is proportional to current, so the drop at 1.25 times the peak power is
# 1.25 times the peak over the workload's power times the drop measured.
set scale [expr {1.25 * [dict get $options peak-ratio]}]
set limit [dict get $options limit]
set top_share [dict get $options top-share]
set partition_share [dict get $options partition-share]

proc percent {volts} {
  return [expr {100.0 * $volts / $::supply}]
}

result [expr {[dict exists $top VDD_DEC counts cells] == 0}] \
  "VDD_DEC at the top feeds u_dec alone ([expr {[dict exists $top VDD_DEC counts cells] ? [dict get $top VDD_DEC counts cells] : 0}] other instances)"

# always-on rails, the top's share alone
foreach net {VDD_AON VSS} {
  lassign [dict get $top $net cells] volts instance
  set measured [percent $volts]
  result [expr {$measured <= $top_share}] [format "%s top share: %.3f%% (%.2f mV at %s), limit %s%% at the workload's power" \
    $net $measured [expr {1e3 * $volts}] $instance $top_share]
  result [expr {$scale * $measured <= $limit}] [format "%s always-on path: %.3f%% at %.2f times the workload's power, limit %s%%" \
    $net [expr {$scale * $measured}] $scale $limit]
}

# decoder rails, the top's share up to u_dec and the partition's share below its pins
foreach net {VDD_DEC VSS} {
  lassign [dict get $top $net partition] top_volts top_instance
  lassign [dict get $partition $net cells] partition_volts partition_instance
  if {$top_instance eq "-"} {
    result 0 "$net: no drop at u_dec in the top's voltage file"
    continue
  }
  set upper [percent $top_volts]
  set lower [percent $partition_volts]
  result [expr {$upper <= $top_share}] [format "%s top share up to u_dec: %.3f%% (%.2f mV), limit %s%% at the workload's power" \
    $net $upper [expr {1e3 * $top_volts}] $top_share]
  result [expr {$lower <= $partition_share}] [format "%s partition share: %.3f%% (%.2f mV at %s), limit %s%% at the workload's power" \
    $net $lower [expr {1e3 * $partition_volts}] $partition_instance $partition_share]
  result [expr {$scale * ($upper + $lower) <= $limit}] [format "%s decoder path: %.3f%% at %.2f times the workload's power, limit %s%%" \
    $net [expr {$scale * ($upper + $lower)}] $scale $limit]
}
finish ir_per_rail
