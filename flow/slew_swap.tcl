# slew repair on the routed top by flavour
# Routing can leave a few nets over the fast corner's slew limit, where the SLVT cells'
# 320 ps is the tightest. On run 39 one BUFx24_L feeding 168 loads in the lane front
# gave 327 ps at FF. The driver of each net over 95% of that limit takes its SLVT flavour,
# which keeps its footprint and every wire, so no routing follows.
set file [open $::env(FAST_LIBS_FILE)]
foreach lib [read $file] {
  read_liberty $lib
}
close $file
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_max_transition [expr {0.95 * 320}] [current_design]

proc slew_drivers {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set block [ord::get_db_block]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin_name [string map {\\ ""} $pin_name]
    set split_at [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
      error "slew_swap: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]]
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        dict set drivers [[$net_iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

set block [ord::get_db_block]
set swapped 0
foreach name [slew_drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    error "slew_swap: $name ($master) has no faster flavour"
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts "slew_swap: $name $master to $faster"
  incr swapped
}

set left [slew_drivers]
if {[llength $left]} {
  report_check_types -max_slew -violators
  error "slew_swap: [llength $left] drivers still over 95% of the slew limit at FF"
}
puts "slew_swap: $swapped drivers swapped, none left over 95% of the slew limit at FF"
write_db $::env(OUT_ODB)
