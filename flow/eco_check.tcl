# electrical and timing gate on the ECO's routed result
# The stage's own repair runs before its route, so the routed and extracted result is read
# again here. Any setup or hold miss, or any slew or load violation fails the stage. Fanout is
# left to sign-off, since the fanout count crashes OpenSTA on this design.
define_corners slow fast
foreach corner {slow fast} {
  set file [open $::env([string toupper $corner]_LIBS_FILE)]
  foreach lib [read $file] {
    read_liberty -corner $corner $lib
  }
  close $file
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the same view as the ECO's repair
if {[info exists ::env(ECO_HOLD_TEST)] && [llength [get_ports -quiet scan_en]]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco check: setup %.1f ps, hold %.1f ps, slew violations %d, load violations %d" \
  $setup $hold $slews $loads]

if {$slews + $loads > 0} {
  report_check_types -max_slew -max_capacitance -violators
}
if {$setup < 0 || $hold < 0 || $slews + $loads > 0} {
  error "eco check: the routed result misses its limits"
}
