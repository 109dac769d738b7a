# late port registers by the flavour of their clock buffers
# The tree step places the port registers from its estimate of routing, which fell short
# by 13 ps on run 41 and left lane_data_q[58] at 271.5 ps at SS against the project's
# 270 ps. The nearest clock buffer above each port register later than the target that is
# not yet SLVT takes its SLVT flavour, which keeps its footprint and every wire, so no
# routing follows. The buffers above the earliest port register of each clock are left
# alone, since the port skew counts from that register.
set file [open $::env(SLOW_LIBS_FILE)]
foreach lib [read $file] {
  read_liberty $lib
}
close $file
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) dec_on
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set target $::env(PORT_INSERTION_TARGET)

# port registers, as the clock check finds them
set port_registers {}
foreach port [all_inputs] {
  if {[regexp {^(clk|axi_clk|rst_n|axi_aresetn|scan_en|test_mode|scan_in\[[0-9]+\])$} [get_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# arrivals midway between early and late, so that the derate does not count
proc arrivals {} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rs_decoder"} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set port [dict exists $::port_registers [get_full_name $cell]]
    lappend result [list $clock $port $pin $arrival]
  }
  return $result
}

proc summary {label sinks} {
  foreach clock {clk axi_clk} {
    set all [lmap sink $sinks {expr {[lindex $sink 0] eq $clock ? [lindex $sink 3] : [continue]}}]
    set ports [lmap sink $sinks {expr {[lindex $sink 0] eq $clock && [lindex $sink 1] ? [lindex $sink 3] : [continue]}}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set least [tcl::mathfunc::min {*}$ports]
    puts [format "port_swap: %s %s port registers %.1f to %.1f ps, mean of all registers %.1f ps, port skew %.1f ps" \
      $label $clock $least [tcl::mathfunc::max {*}$ports] $mean [expr {$mean - $least}]]
  }
}

proc driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver_pin [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver_pin]
  }
  return ""
}

# clock buffers from a register's clock pin up to the clock port
proc ancestors {pin} {
  set chain {}
  set cell [driver $pin]
  while {$cell ne "" && [llength $chain] < 12} {
    lappend chain [get_full_name $cell]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set cell [driver $input]
  }
  return $chain
}

set block [ord::get_db_block]
set sinks [arrivals]
summary before $sinks

# buffers above the earliest port register of each clock
set kept {}
foreach clock {clk axi_clk} {
  set earliest {}
  foreach sink $sinks {
    lassign $sink sink_clock port pin arrival
    if {$sink_clock eq $clock && $port && ($earliest eq "" || $arrival < [lindex $earliest 1])} {
      set earliest [list $pin $arrival]
    }
  }
  foreach name [ancestors [lindex $earliest 0]] {
    dict set kept $name 1
  }
}

set swapped {}
foreach sink $sinks {
  lassign $sink clock port pin arrival
  if {!$port || $arrival <= $target} {
    continue
  }
  foreach name [ancestors $pin] {
    if {[dict exists $kept $name]} {
      break
    }
    if {[dict exists $swapped $name]} {
      break
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      puts [format "port_swap: %s %s to %s for %s at %.1f ps" $name $master $faster [get_full_name $pin] $arrival]
      dict set swapped $name 1
      break
    }
  }
}

set sinks [arrivals]
summary after $sinks
set late 0
foreach sink $sinks {
  lassign $sink clock port pin arrival
  if {$port && $arrival > $target} {
    puts [format "port_swap: %s still at %.1f ps" [get_full_name $pin] $arrival]
    incr late
  }
}
if {$late} {
  error "port_swap: $late port registers later than $target ps"
}
puts "port_swap: [dict size $swapped] buffers swapped, every port register within $target ps"
if {[info exists ::env(OUT_ODB)]} {
  write_db $::env(OUT_ODB)
}
