# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own, fed from the same net as the nearest leaf
# buffer whose tree starts, through buffers alone, at the SRAM's old clock net. Its
# clock then arrives with the registers' without loading their leaf.
source $::env(FLOW_SCRIPTS)/sram_clock.tcl
set block [ord::get_db_block]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend sram_pins [[$iterm getInst] getName]|$root_name $iterm
}
set count 0
dict for {key iterms} $sram_pins {
  lassign [split $key |] sram_name root_name
  own_leaf [$block findInst $sram_name] $iterms $root_name $count
  incr count
}

# partition clock gates onto the clock port's net
foreach entry $::early_clock_pins {
  lassign $entry iterm net_name
  $iterm connect [$block findNet $net_name]
  puts "post_cts: [[$iterm getInst] getName] on $net_name"

  # An ICGx1 drove the partition's clock pin with 319 ps of slew at SS on run 13, which
  # made its clock-to-output 432 ps and left a scan output 3 ps short. ICGx4 gives about
  # 90 ps, and an estimate on run 13 improved setup and hold across the boundary at
  # both corners.
  set gate [$iterm getInst]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  puts "post_cts: [$gate getName] now [[$gate getMaster] getName]"
}

# leaf buffers next to their registers
# The H-tree leaves a gated tree's leaf buffers at its branch points, up to 30 um from
# their registers. On run 13 such a leaf wire gave 77 ps of clock slew at TT against
# 60 ps. Each leaf buffer that drives registers and stands farther than LEAF_PULL_UM
# from their centre is moved to it, and legalized with the rest below.
if {[info exists ::env(LEAF_PULL_UM)]} {
  set units [$block getDbUnitsPerMicron]
  set pull [expr {$::env(LEAF_PULL_UM) * $units}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![drives_registers $net]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    if {abs($x - $centre_x) + abs($y - $centre_y) > $pull} {
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  puts "post_cts: $moved leaf buffers moved to their registers"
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
    if {abs($clk_mean - $axi_mean) > 250} {
      error "post_cts: the trees of clk and axi_clk differ by more than 250 ps, which root buffers should not mend"
    }
    set early [expr {$clk_mean < $axi_mean ? "clk" : "axi_clk"}]
    set root [[$block findBTerm $early] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] \
      -buffer_name ${early}_balance_$added -net_name ${early}_balanced_$added
    estimate_parasitics -placement
  }
}

# hold delay cells
# The platform bars every xp cell, the delay cells among them. Hold repair takes them
# here, because the fast corner's misses at SRAM inputs and test ports would otherwise
# need several plain buffers each, more than the stock limit of buffers allows.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
