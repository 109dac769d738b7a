# SRAM clock pins onto the register tree
# Each pin goes to the leaf net of the nearest clock buffer whose tree starts, through
# buffers alone, at the pin's old net.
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

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set pin_box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || ![drives_registers $leaf]} {
      continue
    }
    if {[tree_root $leaf] ne $root_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] um from its buffer"
}

# port budgets against the built tree, then the timing repair that the stage skipped
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# axi_clk against clk
# The tree builder balances each clock alone. The crossings between the two clocks are
# timed as single-cycle paths, so buffers at the root of the earlier tree bring its
# mean arrival at the registers within 10 ps of the other's at the slow corner.
if {[$block findBTerm axi_clk] ne "NULL"} {
  for {set added 0} {$added < 24} {incr added} {
    set clk_mean [mean_clock_arrival clk slow]
    set axi_mean [mean_clock_arrival axi_clk slow]
    puts [format "post_cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
    if {abs($clk_mean - $axi_mean) <= 10} {
      break
    }
    if {abs($clk_mean - $axi_mean) > 150} {
      error "post_cts: the trees of clk and axi_clk differ by more than 150 ps, which root buffers should not mend"
    }
    set early [expr {$clk_mean < $axi_mean ? "clk" : "axi_clk"}]
    set root [[$block findBTerm $early] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] \
      -buffer_name ${early}_balance_$added -net_name ${early}_balanced_$added
    estimate_parasitics -placement
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
