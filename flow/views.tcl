# abstract and timing views of the partition, one session a corner
# A session with several corners gives every view the slow clock-to-output, so each
# corner's Liberty is written alone.
if {![info exists ::env(VIEW_CORNER)]} {
  foreach corner {slow typical fast} {
    set ::env(VIEW_CORNER) $corner
    exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr
  }
  exit
}

set corner $::env(VIEW_CORNER)
set file [open $::env([string toupper $corner]_LIBS_FILE)]
set libs [read $file]
close $file
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)

# On the routed database the clocks are propagated, so that every arc of the views
# carries the partition's own insertion delay.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEWS) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rs_decoder_$corner -cell_name rs_decoder \
  $::env(VIEWS)/rs_decoder_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/rs_decoder.lef
}
