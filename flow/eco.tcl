# ECO on the routed database
# Setup, hold and slew misses left after routing are repaired against the extracted
# parasitics of both corners. Only the nets whose pins changed or moved are routed again.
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

# The flow leaves scan_en free, which gives the partition clock gate's SE pin a setup miss
# that no sign-off mode times. Holding the test controls keeps repair off that tree.
if {[info exists ::env(ECO_HOLD_TEST)] && [llength [get_ports -quiet scan_en]]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, slew violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
report_slack before

# pins of every net before the edits
set block [ord::get_db_block]
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [net_pins $block]

# masters of the placed cells before the edits
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# SRAMs on a register leaf get a leaf buffer of their own, since their clock pins slow
# that leaf's edges
source $::env(FLOW_SCRIPTS)/sram_clock.tcl
set number 0
while {[$block findInst clkbuf_sram_$number] ne "NULL"} {
  incr number
}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set shared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk} && [drives_registers $net]} {
      lappend shared $iterm
      set root [tree_root $net]
    }
  }
  if {[llength $shared]} {
    foreach iterm $shared {
      $iterm disconnect
    }
    own_leaf $inst $shared $root $number
    incr number
  }
}
# loads of wide nets split by position
# On run 19 repair_design gave an 86-load net of the syndrome unit a buffer beside its
# driver, which left every load on one net, and the routed slew rose from 330 ps to 381 ps.
# A net with more than ECO_GROUP loads and a routed slew above 80% of the limit therefore
# has its loads halved along the longer side of their box until each group holds at most
# ECO_GROUP, and each group gets its own buffer at its centre.
set group_size 24
if {[info exists ::env(ECO_GROUP)]} {
  set group_size $::env(ECO_GROUP)
}
set slew_limit 320.0

proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $group_size + 1} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $pin $x $y]
  }
  if {$worst > 0.8 * $slew_limit} {
    lappend wide_nets [list [$net getName] $worst $loads]
  }
}

set split 0
foreach entry $wide_nets {
  lassign $entry name worst loads
  set groups [split_groups $loads $group_size]
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $units}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $units}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_$split
    incr split
  }
  puts [format "eco: %s, %d loads at up to %.1f ps, split into %d groups" $name [llength $loads] $worst [llength $groups]]
}

# Routed slews at SS came out up to 15 ps above what the flow's repair aimed at, so the
# ECO repairs 20% below the limits as well.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalizing moved untouched cells up to 7.9 um on run 15. Cells that kept their master
# are locked, so that only new and resized cells move and untouched nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets lose their wires
set touched 0
dict for {name places} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental

# The route runs in sessions of its own (flow/eco_route.tcl), from this database.
write_db $::env(OUT_ODB)
