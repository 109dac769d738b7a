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

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a leaf buffer of its own for one SRAM's clock pins, fed from the net that feeds the
# nearest register leaf of the same tree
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_sram_$number]
  set net [odb::dbNet_create $block clknet_sram_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "[$sram getName] on clkbuf_sram_$number beside [$best getName]"
}
