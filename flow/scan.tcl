# Registers left out of the chains: the isolation registers, whose shifting would open
# or close the clamps, and the first stage of every synchronizer.
set ::scan_excluded {*isolation_hold* *first_stage*}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old
  }
  $iterm connect $net
}

# A tie or buffer left without loads after rewiring goes, with its net.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# swap to scan flip-flops
# DFFHQNx* becomes SDFHx* of the same drive and threshold, under the same name. The
# scan input loops back to the register's own output until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavor for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, [llength $kept] kept out of the chains"
  foreach name $kept {
    puts "scan: kept $name"
  }

  # every clock gate's test enable on scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      connect_pin $inst SE $scan_enable
      incr gates
    }
  }
  puts "scan: $gates clock gates enabled by scan_en"
}

# The port that clocks a register, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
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

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Serpentine order: columns of the given width from west to east, north then south
# in alternate columns.
proc serpentine {cells column_width} {
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The reset port's net and every net that buffers, inverters or the registers of a reset
# pipeline drive from it.
proc reset_nets {port} {
  set nets [list [port_net $port]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pipeline [expr {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "D"}]
      if {![$iterm isInputSignal] || !([regexp {^(BUF|INV|HB)} $master] || $pipeline)} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A register that the reset clears, seen as a reset net on the gate that drives its D pin
# or on one of that gate's own drivers.
proc reset_register {inst resets} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            if {[$input getNet] in $resets} {
              return 1
            }
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# The chain ends on the last register that the reset clears, so that its scan output is
# known from reset on in functional mode. A register's kind does not tell: a synchronous
# clear may be a datapath start rather than the reset.
proc end_on_reset {chain} {
  if {![info exists ::env(SCAN_RESET)]} {
    return $chain
  }
  set resets [reset_nets $::env(SCAN_RESET)]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {[reset_register $inst $resets]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: no register in the chain is cleared by $::env(SCAN_RESET)"
}

# stitch the chains
# SCAN_CHAINS lists clock:index pairs. The registers of each clock are split by
# position into its chains, each in serpentine order from scan_in[index] to
# scan_out[index].
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set chains_of {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    dict lappend chains_of $clock $index
  }

  set domains {}
  foreach inst [scan_cells] {
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }

  dict for {clock indices} $chains_of {
    if {![dict exists $domains $clock]} {
      error "scan: no scan register on $clock"
    }
    set cells [dict get $domains $clock]
    set count [llength $indices]
    set keyed {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      lappend keyed [list $x $inst]
    }
    set by_x {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend by_x [lindex $entry 1]
    }
    set length [expr {int(ceil([llength $by_x] / double($count)))}]
    set start 0
    foreach index $indices {
      set part [lrange $by_x $start [expr {$start + $length - 1}]]
      incr start $length
      set chain [end_on_reset [serpentine $part [expr {10 * $units}]]]
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        connect_pin $inst SI $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      $out disconnect
      if {$old ne "NULL"} {
        remove_dead_driver $old
      }
      $out connect $previous
      puts "scan: chain $index on $clock, [llength $chain] registers, ending on [[lindex $chain end] getName]"
    }
  }
}
