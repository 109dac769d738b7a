#!/usr/bin/env tclsh
source [file join [file dirname [file normalize [info script]]] common.tcl]

# M9 straps of the top over the partition, in the partition's coordinates
if {[in_session] && $::env(CHECK_STAGE) eq "top"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set decoder [$block findInst u_dec]
  if {$decoder eq "NULL"} {
    error "no instance u_dec"
  }
  if {[$decoder getOrient] ne "R0"} {
    error "u_dec is placed [$decoder getOrient], R0 expected"
  }
  set box [$decoder getBBox]
  puts "ORIGIN [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]"
  foreach net {VDD_DEC VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} {
          continue
        }
        puts [format "STRAP %s %.4f %.4f" $net \
          [expr {double([$wire xMin] - [$box xMin]) / $units}] [expr {double([$wire xMax] - [$box xMin]) / $units}]]
      }
    }
  }
  exit 0
}

# The partition's grid, rebuilt by its own script, with the top's M9 straps over it.
# The bump points become the only sources, so the drop runs from the bumps through the
# top's M9 straps and the partition's grid down to its cells.
if {[in_session]} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  foreach net {VDD_DEC VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(PDN_SCRIPT)

  # top straps
  # straps that the top's grid trims at the partition's edges are left out
  set straps [split $::env(STRAPS) ";"]
  set counts [dict create]
  foreach strap $straps {
    dict incr counts [format %.4f [expr {[lindex $strap 2] - [lindex $strap 1]}]]
  }
  set width [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set straps [lmap strap $straps {
    expr {abs([lindex $strap 2] - [lindex $strap 1] - $width) < 1e-3 ? $strap : [continue]}
  }]
  set first [dict create]
  foreach strap [lsort -real -index 1 $straps] {
    lassign $strap net low
    if {![dict exists $first $net]} {
      dict set first $net $low
    }
  }
  set vdd [dict get $first VDD_DEC]
  set vss [dict get $first VSS]
  set same_net [lsort -real -index 1 [lsearch -all -inline -index 0 $straps VDD_DEC]]
  set pitch [expr {[lindex $same_net 1 1] - [lindex $same_net 0 1]}]
  set core_west [expr {double([[$block getCoreArea] xMin]) / $units}]
  if {$vdd < $vss} {
    set offset [expr {fmod($vdd + $width / 2 - $core_west + 10 * $pitch, $pitch)}]
    set spacing [expr {$vss - $vdd - $width}]
    set order {VDD_DEC VSS}
  } else {
    set offset [expr {fmod($vss + $width / 2 - $core_west + 10 * $pitch, $pitch)}]
    set spacing [expr {$vdd - $vss - $width}]
    set order {VSS VDD_DEC}
  }
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -nets $order -extend_to_boundary
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  pdngen

  # each of the top's straps must stand in the rebuilt grid
  set built {}
  foreach net {VDD_DEC VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend built [format "%s %.3f %.3f" $net [expr {double([$wire xMin]) / $units}] [expr {double([$wire xMax]) / $units}]]
        }
      }
    }
  }
  # A strap that reaches into the partition's margin is not built by pdngen, which keeps
  # a core grid's straps inside the core. It is left out, which can only raise the drop.
  set core_east [expr {double([[$block getCoreArea] xMax]) / $units}]
  set missing 0
  foreach strap $straps {
    lassign $strap net low high
    if {[format "%s %.3f %.3f" $net $low $high] in $built} {
      continue
    }
    if {$low < $core_west || $high > $core_east} {
      puts "OUTSIDE $net $low $high"
    } else {
      puts "MISSING $net $low $high"
      incr missing
    }
  }
  puts "STRAPS [llength $straps] $missing"

  # resistances of the platform, per square and per cut
  foreach {layer ohms} $::env(RESISTANCES) {
    [$tech findLayer $layer] setResistance $ohms
  }

  # instance power of the partition's workload
  set watts [dict create]
  set handle [open $::env(POWER)]
  set header [split [gets $handle] \t]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
    error "$::env(POWER) has no instance, cell and total_w columns"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields $total_column]
    if {[dict exists $::env(MACRO_MW) [lindex $fields $cell_column]]} {
      set power [expr {$power + 1e-3 * [dict get $::env(MACRO_MW) [lindex $fields $cell_column]]}]
    }
    dict set watts [lindex $fields $name_column] $power
  }
  close $handle
  set given 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      incr given
      set total [expr {$total + [dict get $watts $name]}]
    }
  }
  puts "POWER $given [dict size $watts] $total"

  foreach net {VDD_DEC VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0 : $::env(SUPPLY)}]
  }

  # bump points as the only sources
  foreach net {VDD_DEC VSS} {
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach term [$supply getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set term [lindex [$supply getBTerms] 0]
    if {$term eq ""} {
      set term [odb::dbBTerm_create $supply ${net}_bumps]
    }
    set pin [odb::dbBPin_create $term]
    set points 0
    foreach point [split $::env(SOURCES_$net) ";"] {
      lassign $point x y
      set x [expr {round($x * $units)}]
      set y [expr {round($y * $units)}]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]
      incr points
    }
    $pin setPlacementStatus FIRM
    puts "SOURCES $net $points"
    analyze_power_grid -net $net -voltage_file $::env(OUTPUT)/$net.voltage.csv
    set worst 0.0
    set where -
    set handle [open $::env(OUTPUT)/$net.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      set drop [expr {$net eq "VSS" ? $voltage : $::env(SUPPLY) - $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set where [lindex $fields 0]
      }
    }
    close $handle
    puts "DROP $net $worst $where"
  }
  exit 0
}

cd $::root
set options [options [list \
  top [flow_result trig_slice 6_final.odb] \
  partition [flow_result rs_decoder 6_final.odb] \
  power [signoff_result rs_decoder power/instances.tsv] \
  bumps signoff/trig_slice.bumps.toml \
  supply 0.7 \
  peak-ratio 1.0 \
  limit 3]]

if {[dict get $options self-test]} {
  set arguments [dict remove $options self-test]
  file mkdir $::scratch/tests
  set bad $::scratch/tests/one_point.bumps.toml
  if {[catch {
    set handle [open [readable [dict get $arguments bumps]]]
    set lines [split [read $handle] \n]
    close $handle
    set start [lsearch -regexp $lines {^sources\.VDD_DEC\s*=}]
    set end [lsearch -start $start -exact $lines "\]"]
    if {$start < 0 || $end < $start + 2} {
      error "no sources.VDD_DEC"
    }
    set handle [open $bad w]
    puts -nonewline $handle [join [lreplace $lines [expr {$start + 1}] [expr {$end - 2}]] \n]
    close $handle
  } message]} {
    cannot_run ir_decoder_flat "the bad case could not be built: $message"
  }
  set good [good_run $arguments]
  expect_failure "bumps with one VDD_DEC point" {VDD_DEC flat drop from 1 bump points} \
    [dict merge $arguments [list bumps $bad]] $good
  expect_failure "a missing power file" {cannot read .*/missing.tsv} \
    [dict merge $arguments [list power $::scratch/tests/missing.tsv]] $good
  finish "ir_decoder_flat self-test"
}

# feed points of a net from the bump table, as x y pairs in um
proc bump_points {path net} {
  set handle [open [readable $path]]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -regexp $lines "^sources\\.$net\\s*="]
  if {$start < 0} {
    error "$path has no sources.$net"
  }
  set points {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq "\]"} {
      break
    }
    if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
      error "$path: unread line in sources.$net: $line"
    }
    if {$layer ne "M9"} {
      error "$path: a $net point on $layer, M9 expected"
    }
    lappend points [list $x $y]
  }
  if {![llength $points]} {
    error "$path: no point in sources.$net"
  }
  return $points
}

# sheet resistance from the platform's wire resistance at the layer's minimum width,
# and resistance per cut
proc resistances {} {
  set handle [open [readable $::platform/setRC.tcl]]
  set text [read $handle]
  close $handle
  set handle [open [readable $::platform/lef/asap7_tech_1x_201209.lef]]
  set lef [read $handle]
  close $handle
  set ohms {}
  foreach {all kind name value} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\w+) -resistance ([0-9.Ee+-]+)} $text] {
    if {$kind eq "via"} {
      lappend ohms $name [expr {1e3 * $value}]
      continue
    }
    if {![regexp "LAYER $name\\s.*?\\n\\s*WIDTH (\[0-9.\]+) ;" $lef -> width]} {
      error "no width of $name in the technology LEF"
    }
    dict set ohms $name [expr {1e3 * $value * $width}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $layer]} {
      error "no resistance of $layer in the platform"
    }
  }

  # M8 and M9 have no value in the platform, so they take M7's, which is above the
  # extraction rules' values for both.
  dict set ohms M8 [dict get $ohms M7]
  dict set ohms M9 [dict get $ohms M7]
  return $ohms
}

proc macro_powers {path} {
  set handle [open [readable $path]]
  set text [read $handle]
  close $handle
  set found {}
  foreach {all cell value} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $text] {
    dict set found $cell $value
  }
  return $found
}

if {[catch {
  set top [readable [dict get $options top]]
  set partition [readable [dict get $options partition]]
  set power [readable [dict get $options power]]
  set lines [session openroad [list CHECK_STAGE top ODB $top]]
  lassign [lindex [session_values $lines ORIGIN] 0] origin_x origin_y
  if {$origin_x eq ""} {
    error "the top's session gave no origin of u_dec"
  }
  set straps [lmap strap [session_values $lines STRAP] {join $strap " "}]
  if {![llength $straps]} {
    error "no M9 strap over u_dec in $top"
  }
  set environment [list CHECK_STAGE partition ODB $partition POWER $power \
    PDN_SCRIPT $::root/flow/rs_decoder/pdn.tcl STRAPS [join $straps ";"] \
    RESISTANCES [resistances] MACRO_MW [macro_powers signoff/rs_decoder.limits.toml] \
    SUPPLY [dict get $options supply] OUTPUT [file normalize $::scratch/ir_decoder_flat]]
  file mkdir $::scratch/ir_decoder_flat
  set partition_box [list $origin_x $origin_y]
  foreach net {VDD_DEC VSS} {
    set inside {}
    foreach point [bump_points [dict get $options bumps] $net] {
      lassign $point x y
      if {$x > $origin_x} {
        lappend inside [format "%.4f %.4f" [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
      }
    }
    if {![llength $inside]} {
      error "no $net bump point over the partition"
    }
    dict set environment SOURCES_$net [join $inside ";"]
  }
  set lines [session openroad $environment 4]
} message]} {
  cannot_run ir_decoder_flat $message
}

lassign [lindex [session_values $lines STRAPS] 0] strap_count missing
set absent [lmap strap [session_values $lines MISSING] {format "%s at %s to %s um" {*}$strap}]
set outside [lmap strap [session_values $lines OUTSIDE] {format "%s at %s to %s um" {*}$strap}]
set text "$strap_count M9 straps of the top over u_dec rebuilt in the partition's grid ($missing missing"
if {$missing} {
  append text ": [join $absent {, }]"
}
append text ")"
if {[llength $outside]} {
  append text ", [llength $outside] reaching into its margin left out ([join $outside {, }])"
}
result [expr {$missing == 0 && $strap_count > [llength $outside]}] $text
lassign [lindex [session_values $lines POWER] 0] given listed total
result [expr {$given == $listed && $given > 0}] [format "power on %d of %d listed instances, %.1f mW" $given $listed [expr {1e3 * $total}]]

# Static drop is proportional to current, so the drop at 1.25 times the peak power is
# 1.25 times the peak over the workload's power times the drop measured.
set scale [expr {1.25 * [dict get $options peak-ratio]}]
set limit [dict get $options limit]
set supply [dict get $options supply]
foreach net {VDD_DEC VSS} {
  lassign [lindex [session_values $lines SOURCES] [lsearch -index 0 [session_values $lines SOURCES] $net]] - points
  set found [lsearch -inline -index 0 [session_values $lines DROP] $net]
  if {$found eq ""} {
    result 0 "$net: no drop computed"
    continue
  }
  lassign $found - volts where
  set measured [expr {100.0 * $volts / $supply}]
  result [expr {$scale * $measured <= $limit}] [format "%s flat drop from %d bump points to the partition's cells: %.3f%% (%.2f mV at %s), %.3f%% at %.2f times the workload's power, limit %s%%" \
    $net $points $measured [expr {1e3 * $volts}] $where [expr {$scale * $measured}] $scale $limit]
}
finish ir_decoder_flat
