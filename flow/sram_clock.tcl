proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# first driver above a net that is not a buffer, or "" at a port
proc tree_driver {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# clock pins of a register or an SRAM
proc clock_pins {inst} {
  if {[is_register $inst]} {
    return [list [$inst findITerm CLK]]
  }
  if {![string match fake* [[$inst getMaster] getName]]} {
    return {}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the clock input of a clock gate or a buffer
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a leaf buffer of its own for one SRAM's clock pins, beside the pins and fed one level
# above the nearest register leaf of the same tree
# Fed from the leaf's own input net and placed at the leaf, the buffer of run 19 drove
# two macro clock pins of 25 fF each through a long wire and clocked the SRAM about 45 ps
# after the latest register. One level higher, its own delay takes the place of the
# leaf's.
proc own_leaf {sram iterms root_name number} {
  set block [ord::get_db_block]
  set sram_box [$sram getBBox]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || ![drives_registers $leaf] || [tree_root $leaf] ne $root_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$sram_box xMin]) + abs($y - ([$sram_box yMin] + [$sram_box yMax]) / 2)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name near [$sram getName]"
  }

  # one level up
  set feed [[$best findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # west of the clock pins
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set master [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)]
  set x [expr {$sum_x / [llength $iterms] - [$master getWidth] - 500}]
  set y [expr {$sum_y / [llength $iterms]}]

  # away from the core's edges
  # At the top the deskew SRAMs' clock pins lie near the north edge, in 8 um channels
  # whose rails the grid feeds worst. A leaf buffer 2.7 um from that edge took VDD_AON
  # to 1.93% on run 25, so the buffer is held SRAM_LEAF_EDGE_UM inside the core.
  set core [$block getCoreArea]
  set margin [expr {round($::env(SRAM_LEAF_EDGE_UM) * [$block getDbUnitsPerMicron])}]
  if {$margin > 0} {
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
  }

  set buffer [odb::dbInst_create $block $master clkbuf_sram_$number]
  set net [odb::dbNet_create $block clknet_sram_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "[$sram getName] on clkbuf_sram_$number, fed from [$feed getName]"
}
