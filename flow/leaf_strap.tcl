# x centres of the vertical straps of a supply net on one layer that span rows y0 to y1
proc strap_centres {net_name layer y0 y1} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDY] > [$box getDX] && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Each SRAM leaf buffer moves along its row until it straddles the nearest strap of the
# supply net, and is fixed there. On run 32 the leaf of the lane 1 deskew SRAM stood
# between the macro's halo and the first M5 strap, and drew its current through 1.4 um of
# M1 and M2 rail, which set the worst VDD_AON drop (13.42 mV, 1.917%). Moved onto the
# strap, the same layout read 12.31 mV at the macro itself. The buffer is fixed so that
# legalization moves the cells around it instead.
proc sram_leaves_onto_straps {net_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set keep_out [expr {$units}]
  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_sram_* [$buffer getName]]} {
      continue
    }
    set master [$buffer getMaster]
    lassign [$buffer getLocation] x y

    # the rows at the buffer's height, and the macros and fixed cells beside them
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        lappend rows $row
      }
    }
    if {![llength $rows]} {
      error "leaf_strap: no row at the height of [$buffer getName]"
    }
    set y0 [[[lindex $rows 0] getBBox] yMin]
    set y1 [expr {$y0 + [$master getHeight]}]
    set obstacles {}
    foreach inst [$block getInsts] {
      if {$inst eq $buffer} {
        continue
      }
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set margin $keep_out
      } elseif {[$inst isFixed]} {
        set margin 0
      } else {
        continue
      }
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }

    # the nearest strap where the buffer meets no macro, halo included, and no fixed cell
    set best ""
    foreach centre [strap_centres $net_name M5 $y0 $y1] {
      foreach row $rows {
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set sites [expr {round(double($centre - [$master getWidth] / 2 - [$row_box xMin]) / $site_width)}]
        set x0 [expr {[$row_box xMin] + $sites * $site_width}]
        set x1 [expr {$x0 + [$master getWidth]}]
        if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach obstacle $obstacles {
          if {$x0 < [lindex $obstacle 1] && $x1 > [lindex $obstacle 0]} {
            set free 0
            break
          }
        }
        if {$free && ($best eq "" || abs($x0 - $x) < abs([lindex $best 0] - $x))} {
          set best [list $x0 $row]
        }
      }
    }
    if {$best eq ""} {
      error "leaf_strap: no free $net_name strap in the rows of [$buffer getName]"
    }
    lassign $best best row
    $buffer setOrient [$row getOrient]
    $buffer setLocation $best $y0
    $buffer setPlacementStatus FIRM
    puts [format "leaf_strap: [$buffer getName] at %.3f %.3f, %.3f um from its place" \
      [expr {double($best) / $units}] [expr {double($y0) / $units}] [expr {double(abs($best - $x)) / $units}]]
    incr moved
  }
  if {$moved == 0} {
    error "leaf_strap: no SRAM leaf buffer found"
  }
}
