#!/usr/bin/env tclsh
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow checks common.tcl]

# Every port's slack from the timing model must follow the flat slack of both final
# netlists within this tolerance. The model lumps an output's outside load at its driver,
# where the flat netlist has it at the end of the port's wire. The wire's resistance
# times the load is at most 9.4 ps, on scan_out[5] (2.36 kohm) with the SDC's 4 fF.
set ::tolerance_ps 10.0

# abstract against the routed top
if {[in_session] && $::env(CHECK_SESSION) eq "layout"} {
  read_db $::env(ODB)
  read_lef -lib $::env(LEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster trig_slice]
  proc check {ok text} {
    puts "CHECK [expr {$ok ? 1 : 0}] $text"
  }
  if {$master eq "NULL" || ![$master isBlock]} {
    check 0 "the LEF holds no block trig_slice"
    exit 0
  }
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  check [expr {[$master getWidth] == $width && [$master getHeight] == $height && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "LEF outline %.3f by %.3f um, routed die %.3f by %.3f um" \
      [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
      [expr {double($width) / $units}] [expr {double($height) / $units}]]

  proc edge {box width height} {
    lassign $box layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    return [join $edges ,]
  }

  # signal pins: name, direction, layer, rectangle and edge
  set routed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend routed [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set directions [$bterm getName] [$bterm getIoType]
  }
  set abstract {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] $boxes
      continue
    }
    dict set abstract [$mterm getName] $boxes
    dict set abstract_directions [$mterm getName] [$mterm getIoType]
  }
  set missing [lmap name [dict keys $routed] {expr {[dict exists $abstract $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $abstract] {expr {[dict exists $routed $name] ? [continue] : $name}}]
  check [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $abstract] signal pins in the LEF, [dict size $routed] in the routed top[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]"
  set moved {}
  set edges {}
  dict for {name boxes} $routed {
    if {![dict exists $abstract $name]} {
      continue
    }
    set lef_boxes [dict get $abstract $name]
    if {[lsort $boxes] ne [lsort $lef_boxes] || [dict get $directions $name] ne [dict get $abstract_directions $name]} {
      lappend moved "$name ([lindex $lef_boxes 0 0] [edge [lindex $lef_boxes 0] $width $height] in the LEF,\
        [lindex $boxes 0 0] [edge [lindex $boxes 0] $width $height] routed)"
    }
    dict incr edges "[edge [lindex $lef_boxes 0] $width $height] [lindex $lef_boxes 0 0]"
  }
  check [expr {![llength $moved]}] "signal pins on the routed shape, layer and direction[expr {[llength $moved] ? ", not [join [lrange $moved 0 2] {; }]" : ""}]"
  puts "EDGES $edges"

  # supply pins on their own net's M9 straps under that net's bumps
  set file [open $::env(BUMPS)]
  gets $file
  set pads {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] bump net x y
    dict lappend pads $net [list $bump [expr {round(($x - 8) * $units)}] [expr {round(($y - 8) * $units)}] \
      [expr {round(($x + 8) * $units)}] [expr {round(($y + 8) * $units)}]]
  }
  close $file
  foreach net {VDD_AON VDD_DEC VSS} {
    if {![dict exists $supplies $net]} {
      check 0 "no supply pin $net in the LEF"
      continue
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set stray 0
    set fed {}
    foreach box [dict get $supplies $net] {
      lassign $box layer x0 y0 x1 y1
      set on_strap 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
          set on_strap 1
        }
      }
      set pad_found ""
      foreach pad [dict get $pads $net] {
        lassign $pad bump px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          set pad_found $bump
        }
      }
      if {$layer ne "M9" || !$on_strap || $pad_found eq ""} {
        incr stray
      } else {
        dict set fed $pad_found 1
      }
    }
    set bumps [lmap pad [dict get $pads $net] {lindex $pad 0}]
    set unfed [lmap bump $bumps {expr {[dict exists $fed $bump] ? [continue] : $bump}}]
    set without [join $unfed {, }]
    if {$without eq ""} {
      set without none
    }
    check [expr {!$stray && ![llength $unfed]}] \
      "$net: [llength [dict get $supplies $net]] M9 shapes under [llength $bumps] bumps, $stray off its straps or pads, bumps without a shape: $without"
  }

  # obstructions over the whole outline on every routing layer
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {expr {$layer in $covered ? [continue] : $layer}}]
  check [expr {![llength $open_layers]}] "obstructions over the outline on M1 to M9[expr {[llength $open_layers] ? ", not on $open_layers" : ""}]"
  exit 0
}

# slack at every port, flat on both final netlists or with the timing model in a wrapper
# Both read the same budgets without outside drivers or derates, as the model was
# written. The flat run also gives each output's hold from its latest arrival, which is
# the only clock-to-output arc that the model has, and its slacks with the derates.
if {[in_session]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {$::env(CHECK_SESSION) eq "flat"} {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
    link_design trig_slice
    read_spef $::env(TOP_SPEF)
    read_spef -path u_dec $::env(PARTITION_SPEF)

    # Every driver with a load must carry parasitics. Unused inputs and the tree
    # builder's dummy loads drive nothing.
    report_parasitic_annotation -report_unannotated > $::env(ANNOTATION)
    set handle [open $::env(ANNOTATION)]
    set text [read $handle]
    close $handle
    if {![regexp {Found \d+ unannotated drivers} $text]} {
      error "no annotation summary in $::env(ANNOTATION)"
    }
    set unannotated {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
      }
    }
    puts [list UNANNOTATED [llength $unannotated] [lrange $unannotated 0 4]]
  } else {
    read_verilog $::env(WRAPPER)
    link_design trig_slice_check
  }
  read_sdc $::env(SDC)

  proc slacks {kind} {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      set net [get_nets -quiet $name]
      if {$direction eq "input" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        set setup INF
        set hold INF
      }
      set late_hold INF
      if {$kind eq "nominal" && $direction eq "output"} {
        # A search frees the paths that the one before it found.
        foreach edge {-rise_to -fall_to} {
          set early [find_timing_paths -path_delay min $edge $port]
          if {$early eq ""} {
            continue
          }
          set early_arrival [get_property [lindex [get_property $early points] end] arrival]
          set early_slack [get_property $early slack]
          set late [find_timing_paths -path_delay max $edge $port]
          if {$late ne ""} {
            set late_arrival [get_property [lindex [get_property $late points] end] arrival]
            set late_hold [expr {min($late_hold, $late_arrival - $early_arrival + $early_slack)}]
          }
        }
      }
      puts [list PORT $kind $name $direction $setup $hold $late_hold]
    }
  }
  if {$::env(CHECK_SESSION) eq "flat"} {
    slacks derated
  }
  unset_timing_derate
  slacks nominal
  exit 0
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
  handoff build/handoff \
  lef "" \
  gds "" \
  slow-lib "" \
  fast-lib "" \
  odb [flow_result trig_slice 6_final.odb] \
  upf "" \
  parts {layout gds upf timing} \
  corners {slow fast} \
  jobs 4]]
set handoff [file normalize [dict get $options handoff]]
foreach {name file} {lef trig_slice.lef gds trig_slice.gds upf trig_slice.upf slow-lib trig_slice_slow.lib fast-lib trig_slice_fast.lib} {
  if {[dict get $options $name] eq ""} {
    dict set options $name $handoff/$file
  }
}
set ::scratch $handoff/check
file mkdir $::scratch

# bad inputs
# A slow model with one clock-to-output arc 20 ps later, a LEF with one lane pin on the
# south edge and a GDS of the partition alone must each be refused.
if {[dict get $options self-test]} {
  set bad $::scratch/bad
  file mkdir $bad
  set arguments [dict remove $options self-test]
  dict set arguments corners slow
  if {[catch {
    set ::inside 0
    set ::table 0
    set ::shifted 0
    doctor [readable [dict get $options slow-lib]] $bad/trig_slice_slow.lib {{line} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set ::inside [expr {$name eq "trig_strobe"}]
      }
      if {$::inside && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head list tail] && $::table} {
        incr ::shifted
        return "$head[join [lmap value [split $list ,] {format %.5f [expr {[string trim $value] + 20.0}]}] ,]$tail"
      }
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
        set ::table [string match cell_* $kind]
      }
      return $line
    }}
    if {$::shifted != 2} {
      error "trig_strobe's clock-to-output tables not found ($::shifted)"
    }

    set ::inside 0
    set ::moved 0
    doctor [readable [dict get $options lef]] $bad/trig_slice.lef {{line} {
      if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set ::inside [expr {$name eq "lane_valid\[0\]"}]
      }
      if {$::inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        incr ::moved
        return "$head$x0 0 $x1 [format %.3f [expr {$y1 - $y0}]]$tail"
      }
      return $line
    }}
    if {$::moved != 1} {
      error "lane_valid\[0\] has $::moved rectangles in the LEF"
    }

    foreach {case from to} {
      element {-elements {u_dec}} {-elements {u_decoder}}
      port {create_supply_port VDD_DEC} {create_supply_port VDD_CORE}
      option {create_power_domain PD_DEC} {create_power_domain PD_DEC -boundary 1}
    } {
      set text [read [set file [open [readable [dict get $options upf]]]]]
      close $file
      if {[string first $from $text] < 0} {
        error "no '$from' in [dict get $options upf]"
      }
      set file [open $bad/$case.upf w]
      puts -nonewline $file [string map [list $from $to] $text]
      close $file
    }
  } message]} {
    cannot_run views "the bad cases could not be built: $message"
  }
  set good [good_run $arguments]
  expect_failure "a slow model with trig_strobe's clock-to-output 20 ps later" {trig_strobe .*slow} \
    [dict merge $arguments [list parts timing slow-lib $bad/trig_slice_slow.lib]] $good
  expect_failure "a LEF with lane_valid\[0\] on the south edge" {lane_valid\[0\] \(M5 south in the LEF} \
    [dict merge $arguments [list parts layout lef $bad/trig_slice.lef]] $good
  expect_failure "the partition's GDS in place of the top's" {GDS top cells rs_decoder against} \
    [dict merge $arguments [list parts gds gds [flow_result rs_decoder 6_final.gds]]] $good
  expect_failure "a UPF with the domain of u_decoder" {upf: .*u_decoder} \
    [dict merge $arguments [list parts upf upf $bad/element.upf]] $good
  expect_failure "a UPF with a supply port VDD_CORE" {upf: .*VDD_CORE} \
    [dict merge $arguments [list parts upf upf $bad/port.upf]] $good
  expect_failure "a UPF with an option that UPF lacks" {upf: .*-boundary} \
    [dict merge $arguments [list parts upf upf $bad/option.upf]] $good
  finish "views self-test"
}

# earliest and latest rising clock arrival that a model gives for a clock pin
proc clock_arrivals {model clock} {
  set file [open $model]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in $model"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$next < 0 ? "end" : $next}]]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $block -> value]} {
      error "no $type of $clock in $model"
    }
    lappend arrivals $value
  }
  return $arrivals
}

# The hand-off constraints of dec_on without outside drivers, with each port delay
# counted from the model's mean clock arrival instead of an inner register, so that the
# wrapper and the flat netlist read the same budgets.
proc check_constraints {source target arrivals} {
  set input [open $source]
  set output [open $target w]
  set converted 0
  while {[gets $input line] >= 0} {
    if {[string match "current_design *" $line] || [string match "set_driving_cell *" $line]} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
        $line -> command kind delay clock middle tail]} {
      set arrival [dict get $arrivals $clock]
      set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $delay $clock $middle $tail]
      incr converted
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      error "$source: port delay without a reference pin: $line"
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$converted} {
    error "$source has no port delays"
  }
}

# a top module with the ports of the final netlist and one instance of the model
proc wrapper {netlist target} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set end [string first "endmodule" $text]
  set declarations {}
  set names {}
  foreach line [split [string range $text 0 $end] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no port declarations in $netlist"
  }
  set file [open $target w]
  puts $file "module trig_slice_check ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  trig_slice u_slice ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  return [llength $names]
}

proc port_slacks {lines kind} {
  set found {}
  foreach entry [session_values $lines PORT] {
    lassign $entry entry_kind name direction setup hold late_hold
    if {$entry_kind eq $kind} {
      set values {}
      foreach value [list $setup $hold $late_hold] {
        if {![string is double -strict $value] || abs($value) >= 1e20} {
          set value INF
        }
        lappend values $value
      }
      dict set found $name [list $direction {*}$values]
    }
  }
  return $found
}

# layout
if {"layout" in [dict get $options parts]} {
  if {[catch {
    set lines [session openroad [list CHECK_SESSION layout ODB [readable [dict get $options odb]] \
      LEF [readable [dict get $options lef]] BUMPS [readable $handoff/bumps.csv]]]
  } message]} {
    result 0 "layout: could not run, $message"
  } else {
    set checks [session_values $lines CHECK]
    result [expr {[llength $checks] >= 6}] "layout: [llength $checks] comparisons of the LEF with the routed top"
    foreach entry $checks {
      result [lindex $entry 0] "layout: [join [lrange $entry 1 end]]"
    }
    puts "pins by edge and layer: [lindex [session_values $lines EDGES] 0]"
  }
}

# GDS
if {"gds" in [dict get $options parts]} {
  if {[catch {
    exec timeout $::time_limit klayout -b -r $::root/tests/views/gds.py \
      -rd gds=[readable [dict get $options gds]] -rd lef=[readable [dict get $options lef]] 2>@1
  } output]} {
    result 0 "gds: could not run, [lindex [split $output \n] end]"
  } else {
    set checks [session_values [split $output \n] CHECK]
    result [expr {[llength $checks] >= 1}] "gds: [llength $checks] comparisons of the GDS with the LEF"
    foreach entry $checks {
      result [lindex $entry 0] "gds: [join [lrange $entry 1 end]]"
    }
  }
}

# power intent, read again by the hand-off's own reader
if {"upf" in [dict get $options parts]} {
  set saved [set_environment [list UPF [readable [dict get $options upf]] NETLIST [readable $handoff/trig_slice.v] \
    LEF [readable [dict get $options lef]] PARTITION_LEF [readable build/flow/rs_decoder/views/rs_decoder.lef] \
    PLATFORM_DIR $::platform LIBS_FILE [readable $handoff/inputs/libs_slow.txt] OUT $::scratch/read_back.upf]]
  set status [catch {exec timeout $::time_limit openroad -exit -no_init -threads 1 $::root/flow/handoff/upf.tcl 2>@1} output]
  restore_environment $saved
  set lines [split $output \n]
  if {$status} {
    set reason [lindex [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}] end]
    result 0 "upf: not read, [string map {\n " "} $reason]"
  } else {
    set summary [lsearch -all -inline $lines {upf: supplies *}]
    result [llength $summary] "upf: read by OpenROAD on the final netlist, [string range [lindex $summary 0] 5 end]"
  }
}

# timing
if {"timing" in [dict get $options parts]} {
  if {[catch {
    set jobs {}
    set ports [wrapper [readable $handoff/trig_slice.v] $::scratch/wrapper.v]
    foreach corner [dict get $options corners] {
      set model [readable [dict get $options $corner-lib]]
      set arrivals {}
      foreach clock {clk axi_clk} {
        lassign [clock_arrivals $model $clock] earliest latest
        dict set arrivals $clock [expr {($earliest + $latest) / 2}]
        puts [format "%s %s: clock arrival %.1f to %.1f ps in the model, budgets from %.1f ps" \
          $corner $clock $earliest $latest [dict get $arrivals $clock]]
      }
      check_constraints [readable $handoff/trig_slice_dec_on.sdc] $::scratch/dec_on_$corner.sdc $arrivals
      lappend jobs [list "flat $corner" sta [list CHECK_SESSION flat LIBS [libraries $corner] \
        TOP_NETLIST [readable $handoff/trig_slice.v] PARTITION_NETLIST [readable $handoff/rs_decoder.v] \
        TOP_SPEF [readable $handoff/trig_slice.spef] PARTITION_SPEF [readable $handoff/rs_decoder.spef] \
        SDC $::scratch/dec_on_$corner.sdc ANNOTATION $::scratch/annotation_$corner.txt]]
      lappend jobs [list "model $corner" sta [list CHECK_SESSION model LIBS [concat [libraries $corner] $model] \
        WRAPPER $::scratch/wrapper.v SDC $::scratch/dec_on_$corner.sdc]]
    }
  } message]} {
    cannot_run views $message
  }

  set results [sessions $jobs [dict get $options jobs]]
  set outputs {}
  foreach job $jobs {
    set label [lindex $job 0]
    lassign [dict get $results $label] status lines
    set handle [open $::scratch/[string map {" " _} $label].log w]
    puts $handle [join $lines \n]
    close $handle
    if {$status || ![llength [session_values $lines PORT]]} {
      set reason [lindex [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}] 0]
      result 0 "$label: could not run, $reason (see $::scratch/[string map {" " _} $label].log)"
      continue
    }
    dict set outputs $label $lines
  }

  foreach corner [dict get $options corners] {
    if {![dict exists $outputs "flat $corner"] || ![dict exists $outputs "model $corner"]} {
      continue
    }
    set flat_lines [dict get $outputs "flat $corner"]
    lassign [lindex [session_values $flat_lines UNANNOTATED] 0] unannotated names
    if {$unannotated eq ""} {
      result 0 "flat $corner: no annotation count"
    } else {
      result [expr {$unannotated == 0}] "flat $corner: $unannotated loaded drivers without parasitics[expr {$unannotated ? " ([join $names {, }])" : ""}]"
    }
    set derated [port_slacks $flat_lines derated]
    set nominal [port_slacks $flat_lines nominal]
    set modelled [port_slacks [dict get $outputs "model $corner"] nominal]

    # An output's hold is compared with the flat hold from its latest arrival.
    set misses {}
    set compared 0
    set worst {setup 0.0 hold 0.0}
    set left_out {input,setup 0.0 input,hold 0.0 output,hold 0.0}
    dict for {name entry} $nominal {
      lassign $entry direction setup hold late_hold
      # rst_n is bounded by a maximum delay that ignores the clock, which the model
      # turns into a setup arc against clk, so it is not compared.
      if {$name in {clk axi_clk rst_n}} {
        continue
      }
      if {![dict exists $modelled $name]} {
        lappend misses "$name: not a port of the model"
        continue
      }
      set reference [list $setup $hold]
      if {$direction eq "output"} {
        set reference [list $setup $late_hold]
      }
      foreach check {setup hold} flat $reference model [lrange [dict get $modelled $name] 1 2] {
        if {$flat eq "INF" && $model eq "INF"} {
          continue
        }
        if {$flat eq "INF" || $model eq "INF"} {
          lappend misses "$name $check $corner: model $model, flat $flat"
          continue
        }
        incr compared
        set difference [expr {$model - $flat}]
        if {abs($difference) > abs([dict get $worst $check])} {
          dict set worst $check $difference
        }
        if {abs($difference) > $::tolerance_ps} {
          lappend misses [format "%s %s %s: model %.1f ps, flat %.1f ps, %+.1f ps" $name $check $corner $model $flat $difference]
        }
      }

      # what the model leaves out: the derate inside at an input, the earliest arrival
      # at an output
      set derated_entry [dict get $derated $name]
      if {$direction eq "input"} {
        foreach check {setup hold} index {1 2} {
          if {[lindex $entry $index] ne "INF" && [lindex $derated_entry $index] ne "INF"} {
            set share [expr {[lindex $entry $index] - [lindex $derated_entry $index]}]
            dict set left_out input,$check [expr {max([dict get $left_out input,$check], $share)}]
          }
        }
      } elseif {$hold ne "INF" && $late_hold ne "INF"} {
        dict set left_out output,hold [expr {max([dict get $left_out output,hold], $late_hold - $hold)}]
      }
    }
    result [expr {$compared > 0 && ![llength $misses]}] [format \
      "model %s: %d port slacks within %.1f ps of flat timing, worst %+.1f ps in setup and %+.1f ps in hold" \
      $corner $compared $::tolerance_ps [dict get $worst setup] [dict get $worst hold]]
    foreach miss [lrange $misses 0 9] {
      result 0 "model $miss"
    }
    if {[llength $misses] > 10} {
      puts "  and [expr {[llength $misses] - 10}] more"
    }
    puts [format "%s: the model leaves out up to %.1f ps of setup and %.1f ps of hold at an input (derates inside)\
      and %.1f ps of hold at an output (earliest arrival)" $corner [dict get $left_out input,setup] \
      [dict get $left_out input,hold] [dict get $left_out output,hold]]
  }
}

finish views
