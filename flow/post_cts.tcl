# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed one level above the
# nearest register leaf whose tree starts, through buffers alone, at the SRAM's old clock
# net. Its clock then arrives with the registers' without loading their leaf.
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

# SRAM leaf buffers onto a strap of the supply that a level names
if {[info exists ::env(SRAM_LEAF_STRAP)]} {
  source $::env(FLOW_SCRIPTS)/leaf_strap.tcl
  sram_leaves_onto_straps $::env(SRAM_LEAF_STRAP)
}

# root buffer at each clock port
# The ports sit at a corner of each level, up to 150 um of wire from the tree's root.
# Driven straight from the port, that wire took 80 ps and gave the root buffers a
# 170 ps edge at SS. A BUFx24 beside the port now drives it. Partition clock gates stay
# on the port's own net below, ahead of this buffer.
foreach port_name {clk axi_clk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    continue
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 3000)}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_port_$port_name]
  set net [odb::dbNet_create $block clknet_port_$port_name]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: clkbuf_port_$port_name beside $port_name"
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

# port registers on a subtree of their own
# The insertion delay at the port registers is held to 270 ps at every corner
# (specification, section Clocks). On run 28's tree step they arrived with the other
# registers of their clocks, up to 302 ps on a global route at SS. The subtree of
# flow/port_clock.tcl takes one buffer level off their path, which keeps them within
# the 44.4 ps around the mean of clk that sign-off allows.
if {[info exists ::env(PORT_REGISTER_TREE)]} {
  source $::env(FLOW_SCRIPTS)/port_clock.tcl
  port_register_tree
}

# port budgets against the built tree, then the timing repair that the stage skipped
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# sink arrivals at SS, grouped by clock and by the clock gate or SRAM leaf above them
# A register under no clock gate belongs to its clock's free tree.
proc clock_groups {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set arrivals [string map {\\ ""} [get_full_name $pin]] [list $clock [get_property $pin arrival_max_rise]]
  }
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach clock_pin [clock_pins $inst] {
      set name "[string map {\\ ""} [$inst getName]]/[[$clock_pin getMTerm] getName]"
      if {![dict exists $arrivals $name]} {
        continue
      }
      lassign [dict get $arrivals $name] clock arrival
      set root [tree_driver [$clock_pin getNet]]
      set leaf [net_driver [$clock_pin getNet]]
      # Port registers run ahead of their clock by design, so they stay out of the free
      # tree's mean that the gates are balanced to.
      if {$leaf ne "" && [string match clkbuf_port_leaf_* [$leaf getName]]} {
        continue
      }
      if {$leaf ne "" && [string match clkbuf_sram_* [$leaf getName]]} {
        set root $leaf
      } elseif {$root eq "" || ![string match ICG* [[$root getMaster] getName]]} {
        set root free
      }
      dict lappend groups [list $clock $root] $arrival
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# whether a clock buffer drives clock gates and SRAM leaves alone
proc drives_gates_only {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match ICG* [[$load getMaster] getName]] && ![string match clkbuf_sram_* [$load getName]]} {
      return 0
    }
  }
  return 1
}

# a buffer ahead of one clock input, placed beside it
proc buffer_ahead {input master name} {
  set block [ord::get_db_block]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  lassign [[$input getInst] getLocation] x y
  $buffer setLocation [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
}

# clock gates and SRAM leaves balanced against the free tree
# The tree builder balances gated branches coarsely. On the top's placement of run 20 the
# registers behind each gate arrived together, but the gates' means spread from 29 ps
# before to 18 ps after the mean of their clock's free tree. A gate or SRAM leaf buffer
# whose sinks arrive more than CLOCK_GATE_EARLY_PS early gets a buffer ahead of its clock
# input, where that brings it nearer. One more than CLOCK_GATE_LATE_PS late becomes SLVT
# if it is an RVT gate, and otherwise has the buffer that feeds it upsized a step, where
# that buffer feeds only gates and SRAM leaves. On run 27's tree step the SLVT twins of its
# 20 late gates took the spread of all sinks from 47.2 to 33.8 ps on a global route.
# Feeding a late gate one level higher, as run 25 did, loaded the net above, made its
# other gates late in turn, and on run 26 left 27 gates over 23 ps late.
# Placement parasitics put four u_lane_front gates of run 25 14 ps late, and routing
# left them 37 ps late. Global routing saw them 25 to 33 ps late, so each round reads
# arrivals from a global route, and the rounds after the first reroute only the nets
# that changed, since a second full route in one session routes over the first.
# A round that leaves the gates wider apart than before is taken back, and the step ends.
if {[info exists ::env(CLOCK_GATE_EARLY_PS)]} {
  set sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  global_route -allow_congestion
  set undo {}
  set last_spread ""
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set groups [clock_groups]
    set targets {}
    dict for {key latencies} $groups {
      lassign $key clock root
      if {$root eq "free"} {
        dict set targets $clock [mean $latencies]
      }
    }
    set moves {}
    set gates 0
    set offsets {0}
    dict for {key latencies} $groups {
      lassign $key clock gate
      if {$gate eq "free" || ![dict exists $targets $clock]} {
        continue
      }
      incr gates
      set offset [expr {[mean $latencies] - [dict get $targets $clock]}]
      lappend offsets $offset
      set gate_clock [lindex [clock_input $gate] 0]
      if {$offset < -$::env(CLOCK_GATE_EARLY_PS) && abs($offset + 30) < abs($offset)} {
        lappend moves [list delay $gate_clock]
      } elseif {$offset > $::env(CLOCK_GATE_LATE_PS)} {
        set master [[$gate getMaster] getName]
        if {[regexp {^(ICG.*_ASAP7_75t_)R$} $master -> stem]} {
          lappend moves [list swap $gate ${stem}SL]
          continue
        }
        set driver [net_driver [$gate_clock getNet]]
        if {$driver eq ""} {
          continue
        }
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$size >= 0 && [drives_gates_only $driver] && $size < [llength $sizes] - 1 && [lsearch -exact [lmap move $moves {lindex $move 1}] $driver] < 0} {
          lappend moves [list swap $driver [lindex $sizes [expr {$size + 1}]]]
        }
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    set means [join [lmap {clock mean} $targets {format "%s %.1f ps" $clock $mean}] ", "]
    puts [format "post_cts: free tree means %s, gates and SRAM leaves %.1f to %.1f ps from them" \
      $means [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

    global_route -start_incremental
    if {$last_spread ne "" && $spread >= $last_spread} {
      foreach action [lreverse $undo] {
        lassign $action kind gate_clock old_net buffer net
        if {$kind eq "swap"} {
          $gate_clock swapMaster [[ord::get_db] findMaster $old_net]
          continue
        }
        $gate_clock disconnect
        $gate_clock connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      global_route -end_incremental
      puts "post_cts: [llength $undo] moves of the last round taken back"
      break
    }
    set last_spread $spread
    set undo {}
    foreach move $moves {
      lassign $move kind gate_clock
      if {$kind eq "delay"} {
        set old_net [$gate_clock getNet]
        set name gate_${round}_[llength $undo]
        buffer_ahead $gate_clock BUFx2_ASAP7_75t_SL $name
        lappend undo [list delay $gate_clock $old_net [$block findInst clkbuf_$name] [$block findNet clknet_$name]]
      } else {
        set inst $gate_clock
        lappend undo [list swap $inst [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $move 2]]
      }
    }
    global_route -end_incremental
    puts "post_cts: [llength $moves] of $gates moved"
    if {![llength $moves]} {
      break
    }
  }
  grt::clear_route_guides
  estimate_parasitics -placement
}

# axi_clk against clk
# The tree builder balances each clock alone. The crossings between the two clocks are
# timed as single-cycle paths, so buffers at the root of the earlier tree bring its
# mean arrival at the registers within 10 ps of the other's at the slow corner. A
# BUFx4 there adds about 24 ps, so one step can overshoot the window. On run 38's tree
# step axi_clk overshot by 11.4 ps, a buffer at the root of clk then made every clk
# register 12.8 ps later, and the axi_clk port registers came within 0.5 ps of their
# 270 ps at SS. Each step therefore takes the flavour of BUFx4 (L, R or SL) that leaves
# the smaller gap, and the loop ends when no flavour narrows it.
proc clock_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}

if {[$block findBTerm axi_clk] ne "NULL"} {
  set flavours {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
  for {set added 0} {$added < 24} {incr added} {
    set gap [clock_gap]
    puts [format "post_cts: mean arrival clk %.1f ps, axi_clk %.1f ps" \
      [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
    if {abs($gap) <= 10} {
      break
    }
    if {abs($gap) > 250} {
      error "post_cts: the trees of clk and axi_clk differ by more than 250 ps, which root buffers should not mend"
    }
    set early [expr {$gap < 0 ? "clk" : "axi_clk"}]
    set root [[$block findBTerm $early] getNet]
    insert_buffer -buffer_cell [lindex $flavours 0] -net [$root getName] \
      -buffer_name ${early}_balance_$added -net_name ${early}_balanced_$added
    estimate_parasitics -placement

    # insert_buffer appends a number to the name that it is given
    set buffer ""
    foreach iterm [$root getITerms] {
      if {[string match ${early}_balance_${added}* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    set best ""
    foreach flavour $flavours {
      $buffer swapMaster [[ord::get_db] findMaster $flavour]
      estimate_parasitics -placement
      set remaining [expr {abs([clock_gap])}]
      if {$best eq "" || $remaining < [lindex $best 1]} {
        set best [list $flavour $remaining]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement

    # take the buffer back if no flavour narrowed the gap
    if {[lindex $best 1] >= abs($gap)} {
      set balanced [[$buffer findITerm Y] getNet]
      foreach iterm [$balanced getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $root
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $balanced
      estimate_parasitics -placement
      puts [format "post_cts: no flavour narrows the gap of %.1f ps" $gap]
      break
    }
  }
}

# port-register subtrees between their two bounds
# Sign-off holds each clock's port registers within 5% of its period of the mean arrival
# of its registers at SS, and the project holds them to 270 ps (specification, section
# Clocks). On run 38 the clk port registers led the mean by 46.5 ps after routing, and
# the latest stood at 264.1 ps. The roots and branches of each clock's subtrees take the
# flavours (SL, L or R) that leave the larger of the two smaller margins at SS.
# This step sees the placement estimate with clock wires on M5. On run 38 routing put
# the clk port registers 33.5 to 36.7 ps later than that estimate and the clock's mean
# 3.2 ps earlier, so the margins are judged with the port registers 35 ps later and the
# mean 3 ps earlier than estimated.
set ::port_routing_offset 35.0
set ::mean_routing_offset -3.0
proc port_tree {roots} {
  set branches {}
  set names {}
  foreach root $roots {
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set branch [$iterm getInst]
      lappend branches $branch
      foreach leaf_iterm [[[$branch findITerm Y] getNet] getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          continue
        }
        foreach register_iterm [[[[$leaf_iterm getInst] findITerm Y] getNet] getITerms] {
          if {![$register_iterm isOutputSignal]} {
            dict set names "[[$register_iterm getInst] getName]/[[$register_iterm getMTerm] getName]" 1
          }
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $names [string map {\\ ""} [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  return [list $branches $pins]
}

proc port_margins {clock pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set mean [expr {[mean_clock_arrival $clock slow] + $::mean_routing_offset}]
  set earliest [expr {[tcl::mathfunc::min {*}$arrivals] + $::port_routing_offset}]
  set latest [expr {[tcl::mathfunc::max {*}$arrivals] + $::port_routing_offset}]
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  return [list [expr {$limit - ($mean - $earliest)}] [expr {270.0 - $latest}]]
}

set port_roots {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_port_root_* [$inst getName]]} {
    lassign [port_tree [list $inst]] branches pins
    if {![llength $pins]} {
      error "post_cts: [$inst getName] reaches no register"
    }
    dict lappend port_roots [get_name [lindex [get_property [lindex $pins 0] clocks] 0]] $inst
  }
}
dict for {clock roots} $port_roots {
  lassign [port_tree $roots] branches pins
  set best ""
  foreach root_flavour {SL L R} {
    foreach branch_flavour {SL L R} {
      foreach root $roots {
        $root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$root_flavour]
      }
      foreach branch $branches {
        $branch swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$branch_flavour]
      }
      estimate_parasitics -placement
      lassign [port_margins $clock $pins] lead_margin late_margin
      set margin [expr {min($lead_margin, $late_margin)}]
      puts [format "post_cts: %s port subtrees with %s roots and %s branches would leave %.1f ps inside the port skew and %.1f ps inside 270 ps" \
        $clock $root_flavour $branch_flavour $lead_margin $late_margin]
      if {$best eq "" || $margin > [lindex $best 2]} {
        set best [list $root_flavour $branch_flavour $margin $lead_margin $late_margin]
      }
    }
  }
  lassign $best root_flavour branch_flavour margin lead_margin late_margin
  foreach root $roots {
    $root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$root_flavour]
  }
  foreach branch $branches {
    $branch swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$branch_flavour]
  }
  estimate_parasitics -placement
  puts [format "post_cts: %s port subtrees with %s roots and %s branches, %.1f ps inside the port skew and %.1f ps inside 270 ps" \
    $clock $root_flavour $branch_flavour $lead_margin $late_margin]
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
