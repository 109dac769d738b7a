# Holds a placed level to its floorplan and scan targets. Exits 1 on any miss, and on
# anything that it cannot read.
set ::failures 0

proc result {ok what} {
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# flow settings, as make sees them
proc setting {name} {
  set root [file dirname [file dirname [file normalize [info script]]]]
  foreach file [list $root/flow/$::env(DESIGN)/config.mk $root/flow/settings.mk] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export $name\\s*\[:?\]?=\\s*(.*)$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "check_floorplan: no setting $name"
}
set ::script [info script]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# boxes as lists of x1 y1 x2 y2 in database units
proc bounds {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {max($x1, min($ax2, $bx2))}]
  set y2 [expr {max($y1, min($ay2, $by2))}]
  return [list $x1 $y1 $x2 $y2]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      return inside
    }
  }
  return unplaced
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc expected_edge {design name} {
  if {$design eq "rs_decoder"} {
    return west
  }
  switch -glob -- $name {
    lane_* - clk - rst_n { return north }
    trig_* { return south }
    axi_* - scan_* - test_mode { return west }
    dec_* { return east }
  }
  return unknown
}

# clock port of a register, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The port that drives a pin through buffers.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# The scan registers and port that a net feeds, through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list cell $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return $found
}

# utilization at the start, from the floorplan
proc check_start {} {
  set design $::env(DESIGN)
  set tolerance [setting FLOORPLAN_CHECK_TOLERANCE]
  set target [setting TARGET_UTILIZATION]
  read_db $::env(FLOORPLAN_ODB)
  set block [ord::get_db_block]
  set core [bounds [$block getCoreArea]]
  if {$design eq "rs_decoder"} {
    set macro_area 0.0
    foreach inst [macros] { set macro_area [expr {$macro_area + [box_area [bounds [$inst getBBox]]]}] }
    set utilization [expr {([cell_area] + $macro_area) / [box_area $core]}]
    result [expr {abs($utilization - $target) <= $tolerance}] \
      [format "partition utilization %.3f at the start, target %.2f" $utilization $target]
  } else {
    set macro_area 0.0
    set partition_area 0.0
    foreach inst [macros] {
      set area [box_area [bounds [$inst getBBox]]]
      if {[[$inst getMaster] getName] eq "rs_decoder"} {
        set partition_area [box_area [intersection $core [bounds [$inst getBBox]]]]
      } else {
        set macro_area [expr {$macro_area + $area}]
      }
    }
    set utilization [expr {([cell_area] + $macro_area) / ([box_area $core] - $partition_area)}]
    result [expr {abs($utilization - $target) <= $tolerance}] \
      [format "always-on utilization %.3f at the start, target %.2f" $utilization $target]
  }
}

proc check {} {
  set design $::env(DESIGN)
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # outline
  if {$design eq "trig_slice"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    # The strip is lengthened by up to one 5.4 um step where the always-on content needs it.
    set longest [expr {[setting STRIP_ASPECT] + 5.4 / [um [$die dy]] + 0.01}]
    result [expr {$aspect > [setting STRIP_ASPECT] - 0.01 && $aspect < $longest}] [format "outline %.3f by %.3f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  }
  set band [setting EAST_BAND_UM]
  set height [setting DIE_HEIGHT_UM]
  if {$design eq "rs_decoder"} {
    set height [expr {$height - 2 * [setting CORE_MARGIN_UM] - $band - 0.048}]
  }
  result [expr {abs([um [$die dy]] - $height) < 0.001}] [format "die height %.3f um, %.3f expected" [um [$die dy]] $height]

  # macros: orientation, keep-outs, pins facing logic
  set channel 4.0
  set all [macros]
  foreach inst $all {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    result [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}] "$name inside the die"
    foreach other $all {
      if {$other ne $inst && [overlap [bounds $box] [bounds [$other getBBox]]]} {
        result 0 "$name overlaps [$other getName]"
      }
    }
    if {$master eq "rs_decoder"} {
      # place_macro puts the partition's pins on the routing tracks, which may move it
      # up by a track (48 nm) from the core's edge
      set snap 50
      set band_bottom [expr {[$core yMax] - round($band * [$block getDbUnitsPerMicron])}]
      result [expr {[$box xMax] == [$die xMax] && abs([$box yMin] - [$core yMin]) <= $snap && [$box yMax] <= $band_bottom && [$box yMax] >= $band_bottom - 2 * $snap}] \
        [format "%s flush with the east edge, from the core's south edge to %.3f um below its north edge" $name [um [expr {[$core yMax] - [$box yMax]}]]]
      set inside {}
      foreach cell [$block getInsts] {
        if {$cell ne $inst && [$cell isPlaced] && [overlap [bounds $box] [bounds [$cell getBBox]]]} {
          lappend inside [$cell getName]
        }
      }
      result [expr {[llength $inside] == 0}] "no always-on cell inside $name [lrange $inside 0 5]"

      # rows of the band across the partition's width
      set rows 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
          incr rows
        }
      }
      set wanted [expr {int(floor($band / 0.27 + 1e-6))}]
      result [expr {$rows >= $wanted}] "$rows always-on rows over $name, $wanted wanted"
      continue
    }
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] "$name orientation $orient"

    # The kit's SRAMs have every pin on their west edge: R0 faces west, MY east.
    set step [expr {round($channel * [$block getDbUnitsPerMicron])}]
    if {$orient eq "R0"} {
      set front [list [expr {[$box xMin] - $step}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
    }
    set free [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
    foreach other $all {
      if {$other ne $inst && [overlap $front [bounds [$other getBBox]]]} { set free 0 }
    }
    result $free "$name pins face $channel um of core"

    foreach cell [$block getInsts] {
      if {!$::legalized || [[$cell getMaster] isBlock] || ![$cell isPlaced]} { continue }
      if {[overlap [bounds $box] [bounds [$cell getBBox]]]} {
        result 0 "[$cell getName] inside $name"
        break
      }
    }
  }

  # macro rows of the top: deskew along the north edge, capture along the south
  # edge, never in one x range
  if {$design eq "trig_slice"} {
    set deskew {}
    set capture {}
    foreach inst $all {
      switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend deskew $inst }
        fakeram7_256x34 { lappend capture $inst }
      }
    }
    result [expr {[llength $deskew] == 4 && [llength $capture] == 4}] "four deskew and four capture macros"
    foreach inst $deskew {
      result [expr {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] < 2.0}] "[$inst getName] on the north edge"
    }
    foreach inst $capture {
      result [expr {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] < 2.0}] "[$inst getName] on the south edge"
      foreach other $deskew {
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
          result 0 "[$inst getName] shares an x range with [$other getName]"
        }
      }
    }
  } else {
    foreach inst $all {
      set offset [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
      result [expr {$offset < 20.0}] [format "%s on the west edge, %.1f um in" [$inst getName] $offset]
    }
  }

  # pins
  # The top's east inputs come in on M6 inside the band of always-on rows.
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set edge [edge_of $bterm]
    if {$edge ne [expected_edge $design $name]} {
      lappend misplaced "$name $edge"
      continue
    }
    if {$design eq "trig_slice" && $edge eq "east"} {
      if {[pin_layer $bterm] ne "M6"} {
        lappend misplaced "$name [pin_layer $bterm]"
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[um [expr {[$core yMax] - [$box yMax]}]] > $band || [$box yMax] > [$core yMax]} { lappend misplaced "$name outside the band" }
        }
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] "every signal pin on its edge [lrange $misplaced 0 5]"

  # supplies: every cell's supply pins connected, every supply net's shapes joined
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {[llength $floating] == 0}] "[llength $floating] supply pins unconnected [lrange $floating 0 5]"
  read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_*.lib*] 0]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

  # Before legalization the cells are off their rows, so the grid is judged without them.
  set floorplanning [expr {$::legalized ? {} : {-floorplanning}}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set connected [expr {![catch {check_power_grid -net [$net getName] {*}$floorplanning}]}]
    result $connected "[$net getName] grid joined"
  }

  # layers: signals on M1 to M7, supplies on M8 and M9
  result [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] "signal routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    set level [[$tech findLayer [pin_layer $bterm]] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$level <= $top_level} { lappend high "[$bterm getName] [pin_layer $bterm]" }
    } elseif {$level > $top_level} {
      lappend high "[$bterm getName] [pin_layer $bterm]"
    }
  }
  result [expr {[llength $high] == 0}] "signal pins up to M7, supply pins above it [lrange $high 0 5]"
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set wanted [expr {$design eq "rs_decoder" ? {M8} : {M8 M9}}]
  foreach layer $wanted {
    result [dict exists $supply_layers $layer] "supply straps on $layer"
  }

  # scan
  set chains {}
  foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] clock index
    dict set chains $index $clock
  }
  set gated 0
  set ungated {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[source_port [$inst findITerm SE]] ne "scan_en"} {
        lappend ungated [$inst getName]
      }
      incr gated
    }
    if {[string match DFF* $master] && ![regexp {isolation_hold|first_stage} [$inst getName]]} {
      lappend ungated "[$inst getName] not a scan cell"
    }
    if {[string match SDFH* $master] && [regexp {isolation_hold|first_stage} [$inst getName]]} {
      lappend ungated "[$inst getName] excluded, yet a scan cell"
    }
  }
  result [expr {[llength $ungated] == 0}] "$gated clock gates on scan_en, every other register a scan cell [lrange $ungated 0 5]"

  set on_chains 0
  set found 0
  dict for {index clock} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $length < 100000} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads on [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind thing
      if {$kind eq "port"} {
        set end $thing
        break
      }
      incr length
      dict set clocks [clock_root [$thing findITerm CLK]] 1
      set net [[$thing findITerm QN] getNet]
    }
    set ok [expr {$end eq "scan_out\[$index\]" && [dict keys $clocks] eq [list $clock] && $length > 0}]
    if {$ok} { incr found }
    incr on_chains $length
    result $ok "chain $index: $length registers on [dict keys $clocks], ends at $end"
  }
  result [expr {$found == [dict size $chains]}] "$found of [dict size $chains] chains"
  set scan_cells 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_cells }
  }
  result [expr {$scan_cells == $on_chains}] "$on_chains of $scan_cells scan registers on a chain"
}

# A database from global placement, before legalization, is judged without the cells'
# own positions.
set ::legalized [expr {![info exists ::env(PLACEMENT)] || $::env(PLACEMENT) ne "global"}]

set part check
if {[info exists ::env(CHECK_PART)]} {
  set part $::env(CHECK_PART)
} else {
  # the floorplan in a session of its own
  set ::env(CHECK_PART) check_start
  if {[catch {exec openroad -exit -no_init -threads 1 $::script 2>@ stderr} output]} {
    incr ::failures
  }
  puts [string trim [join [lsearch -all -inline -regexp [split $output \n] {^(ok|FAIL)}] \n]]
  unset ::env(CHECK_PART)
}
if {[catch $part message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
if {$::failures} {
  puts "floorplan check: $::failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
