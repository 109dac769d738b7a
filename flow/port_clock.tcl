# Port registers are those that an input port feeds or that feed an output port, as the
# clock check counts them. The clocks, the core reset and the test ports have no budget.
# The AXI reset is left out as well, because it also gates the slave's write and so
# reaches every configuration register, which would then leave the free tree.
proc port_registers {} {
  set names {}
  foreach port [all_inputs] {
    if {[regexp {^(clk|axi_clk|rst_n|axi_aresetn|scan_en|test_mode|scan_in\[[0-9]+\])$} [get_name $port]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# the net of a clock pin and the nets above it, up to the first driver that is not a buffer
proc nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# Splits {register x y} items at the median of their longer side until each part holds
# at most size registers within reach (half perimeter, database units).
proc split_registers {items size reach} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ([llength $items] <= $size && $width + $height <= $reach)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_registers [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [split_registers [lrange $sorted $half end] $size $reach]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc clock_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc hang_registers {items net} {
  foreach item $items {
    set clock_pin [[lindex $item 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# a point part of the way from the driver of a net to x y
proc toward {net x y fraction} {
  lassign [[net_driver $net] getLocation] from_x from_y
  return [list [expr {round($from_x + ($x - $from_x) * $fraction)}] [expr {round($from_y + ($y - $from_y) * $fraction)}]]
}

# Each clock's port registers get a subtree of three levels under the net four levels
# above their leaves: a root for every 12 branches at their centre, a branch for every 24
# registers within 40 um, placed most of the way to them, and a leaf for every eight
# within 20 um. The tree builder's path below that net has four levels, so the port
# registers arrive about one level ahead of the rest, and the net takes a single load.
proc port_register_tree {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set taps {}
  foreach register [port_registers] {
    set nets [nets_above [$register findITerm CLK]]
    if {[llength $nets] < 5 || [net_driver [lindex $nets 4]] eq ""} {
      continue
    }
    lassign [$register getLocation] x y
    dict lappend taps [[lindex $nets 4] getName] [list $register $x $y]
  }
  set roots 0
  set branches 0
  set leaves 0
  dict for {tap_name items} $taps {
    set tap [$block findNet $tap_name]
    set parts {}
    foreach part [split_registers $items 24 [expr {40 * $units}]] {
      lappend parts [list $part {*}[centre $part]]
    }

    # Run 32's clk root drove 16 branches over 130 um from beside the tap net's driver,
    # and its far branches got a 99 ps edge and arrived 25 ps after the near ones at SS.
    # A root now serves at most 12 branches, split by place, and stands at their centre.
    # On run 32's placement this took the spread of the clk port registers on a global
    # route from 29.9 to 17.7 ps.
    foreach group [split_registers $parts 12 [expr {1000 * $units}]] {
      set root [clock_buffer BUFx16f_ASAP7_75t_SL port_root_$roots $tap {*}[centre $group]]
      incr roots
      foreach entry $group {
        set part [lindex $entry 0]
        set branch [clock_buffer BUFx16f_ASAP7_75t_SL port_branch_$branches $root {*}[toward $root {*}[centre $part] 0.7]]
        incr branches
        foreach cluster [split_registers $part 8 [expr {20 * $units}]] {
          hang_registers $cluster [clock_buffer BUFx8_ASAP7_75t_SL port_leaf_$leaves $branch {*}[centre $cluster]]
          incr leaves
        }
      }
    }
  }
  set removed [remove_idle_clock_buffers]
  puts "port_clock: $roots port register trees, $branches branches, $leaves leaves, $removed idle clock buffers removed"
}

proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}
