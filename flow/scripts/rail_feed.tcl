# Rail feeds
#
# A standard cell draws its current from the M1 and M2 rails of its row,
# and the rails take it to the grid through the V2 to V4 stacks under each
# M5 strap of their net, one every 5.4 um. The grid's macro halo trims the
# core straps where they meet an SRAM's halo, and pdngen leaves out a stack
# whose pad would reach into the halo, so a rail that lies on the halo's
# edge can be fed from far away. On run flow-15 the VSS rail at y = 148.5 um,
# on the edge of the halos above the port buffer's banks 1 and 3, had no
# stack from x = 12.2 to 55 um, and sign-off read 8.84 mV (1.26%) on it.
#
# The procedures below find such rails, add the missing stacks by copying
# the next stack of the same strap one rail pitch over and extending the
# strap across the rail, and move large clock buffers that sit at the end
# of a rail fed from one side only next to the rail's last stack.

# The M2 rails of a supply net and the positions of the V2 cuts on them.
# Returns a dict: rails (a list of {y x0 x1} in database units) and vias
# (rail y to the sorted list of V2 centres along it).
proc rail_feed_map {net} {
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {y xs} $vias {
    dict set vias $y [lsort -integer -unique $xs]
  }
  return [dict create rails $rails vias $vias]
}

# The V2 centres that lie on one rail shape.
proc rail_feed_vias {map y x0 x1} {
  set xs {}
  if {[dict exists $map vias $y]} {
    foreach x [dict get $map vias $y] {
      if {$x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
  }
  return $xs
}

# Rails with a point farther than limit_um from any V2 along the rail.
# Returns a list of {y x0 x1 farthest_um} in database units except the
# last.
proc unfed_rails {net limit_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set map [rail_feed_map $net]
  set found {}
  foreach rail [dict get $map rails] {
    lassign $rail y x0 x1
    set xs [rail_feed_vias $map $y $x0 $x1]
    if {![llength $xs]} {
      set farthest [expr {$x1 - $x0}]
    } else {
      set farthest [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set farthest [expr {max($farthest, ($b - $a) / 2)}]
      }
    }
    if {$farthest > $limit_um * $dbu} {
      lappend found [list $y $x0 $x1 [expr {double($farthest) / $dbu}]]
    }
  }
  return $found
}

proc report_unfed_rails {net limit_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found [unfed_rails $net $limit_um]
  foreach rail $found {
    lassign $rail y x0 x1 farthest
    puts [format "rail feed: %s rail at y = %.3f um, x %.2f to %.2f um, has a point %.2f um from its nearest V2" \
      [$net getName] [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $farthest]
  }
  puts "rail feed: [llength $found] [$net getName] rails with a point over $limit_um um from a V2"
  return [llength $found]
}

# Feed each unfed rail from the M5 straps of its net that end just short
# of it. A strap qualifies where it crosses the rail's x range and its end
# lies within one rail pitch (0.54 um) beyond the rail; its stack at the
# nearest rail that it does reach is copied onto this rail, and the strap
# is extended across the rail by the same overhang. Returns the list of
# added shapes as {layer x0 y0 x1 y1} in database units, vias as their
# bounding boxes.
proc feed_unfed_rails {net limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(0.54 * $dbu)}]
  set added {}
  foreach rail [unfed_rails $net $limit_um] {
    lassign $rail y x0 x1
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$cx < $x0 || $cx > $x1} continue
        # the strap ends above the rail (it starts at yMin) or below it
        if {[$box yMin] > $y && [$box yMin] - $y < $pitch} {
          set side 1
          set end [$box yMin]
        } elseif {[$box yMax] < $y && $y - [$box yMax] < $pitch} {
          set side -1
          set end [$box yMax]
        } else {
          continue
        }
        set reached [expr {$y + $side * $pitch}]
        # the stack of this strap at the rail that it reaches
        set stack {}
        foreach other [$swire getWires] {
          if {![$other isVia]} continue
          set vx [expr {([$other xMin] + [$other xMax]) / 2}]
          set vy [expr {([$other yMin] + [$other yMax]) / 2}]
          if {abs($vx - $cx) <= [$box xMax] - $cx && $vy == $reached} {
            lappend stack $other
          }
        }
        if {[llength $stack] == 0} {
          puts "rail feed: the strap at x = [expr {double($cx) / $dbu}] um has no stack at the rail it reaches; left"
          continue
        }
        foreach via_box $stack {
          lassign [$via_box getViaXY] vx vy
          set via [$via_box getBlockVia]
          set copy [odb::dbSBox_create $swire $via $vx [expr {$vy - $side * $pitch}] [$via_box getWireShapeType]]
          lappend added [list [$via getName] [$copy xMin] [$copy yMin] [$copy xMax] [$copy yMax]]
        }
        # extend the strap across the rail by its overhang at the old end
        set overhang [expr {$side * ($reached - $end)}]
        if {$side == 1} {
          set new_y0 [expr {$y - $overhang}]
          set new_y1 [expr {$end + $overhang}]
        } else {
          set new_y0 [expr {$end - $overhang}]
          set new_y1 [expr {$y + $overhang}]
        }
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $new_y0 [$box xMax] $new_y1 [$box getWireShapeType]
        lappend added [list M5 [$box xMin] $new_y0 [$box xMax] $new_y1]
        puts [format "rail feed: %s strap at x = %.3f um extended to the rail at y = %.3f um, %d vias copied" \
          [$net getName] [expr {double($cx) / $dbu}] [expr {double($y) / $dbu}] [llength $stack]]
      }
    }
  }
  return $added
}

# Slide a clock buffer at a one-sided rail end past the rail's first stack
# (direction 1: the stack lies east of it) by shifting the cells between
# them the other way by the buffer's width, each keeping its gaps. Only
# PLACED core cells shift, and the buffer moves at most max_move (database
# units). The row's occupants in the caller's dict follow. Returns the
# moved instances, the buffer first, or an empty list if the slide is not
# possible.
proc slide_past_stack {inst via direction max_move occupants_var} {
  upvar 1 $occupants_var occupants
  set bbox [$inst getBBox]
  set b0 [$bbox xMin]
  set b1 [$bbox xMax]
  set w [expr {$b1 - $b0}]
  set y [$bbox yMin]
  set row_cells [lsort -integer -index 0 [dict get $occupants $y]]
  set shifted {}
  if {$direction == 1} {
    set reach [expr {$via + $w / 2}]
    set X $b1
    foreach entry $row_cells {
      lassign $entry x0 x1 other
      if {$x0 < $b1} continue
      if {$X >= $reach && $x0 >= $X} break
      lappend shifted $other
      set X [expr {max($X, $x1)}]
    }
    if {$X < $reach} { return "" }
    set new_b [expr {$X - $w}]
    set cell_shift [expr {-$w}]
  } else {
    set reach [expr {$via - $w / 2}]
    set X $b0
    foreach entry [lreverse $row_cells] {
      lassign $entry x0 x1 other
      if {$x1 > $b0} continue
      if {$X <= $reach && $x1 <= $X} break
      lappend shifted $other
      set X [expr {min($X, $x0)}]
    }
    if {$X > $reach} { return "" }
    set new_b $X
    set cell_shift $w
  }
  if {abs($new_b - $b0) > $max_move} { return "" }
  foreach other $shifted {
    if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] getType] ne "CORE"} { return "" }
  }
  foreach other $shifted {
    lassign [$other getLocation] ox oy
    $other setLocation [expr {$ox + $cell_shift}] $oy
  }
  lassign [$inst getLocation] ix iy
  $inst setLocation [expr {$ix + $new_b - $b0}] $iy
  # the row's occupants follow
  set updated {}
  foreach entry $row_cells {
    lassign $entry x0 x1 other
    if {$other eq $inst} {
      lappend updated [list $new_b [expr {$new_b + $w}] $inst]
    } elseif {$other in $shifted} {
      lappend updated [list [expr {$x0 + $cell_shift}] [expr {$x1 + $cell_shift}] $other]
    } else {
      lappend updated $entry
    }
  }
  dict set occupants $y $updated
  return [concat [list $inst] $shifted]
}

# The cells of the clock trees: every buffer, inverter and delay cell that
# the clk or cfg_clk port reaches through such cells, and every clock gate
# whose CLK pin it reaches, traced on the database's connectivity. Returns
# a dict of instance name to 1. The tree scripts' own cells (trunk and leaf
# buffers, delay buffers, trim cells, gate copies) are found whatever their
# net's signal type: on trial ir-slide the two leaf buffers beside the hot
# trim cells had been left because their input net was not marked CLOCK.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "rail feed: the clock port $port is missing or unconnected"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Move each clock-tree cell (clock_tree_cells) that sits between a rail's
# end at an SRAM's halo and the rail's first or last stack, farther than
# limit_um from it, into the nearest free gap of its row past that stack,
# if that gap lies within max_move_um. On run flow-16, with no such bound,
# rows beside the column store were full and 129 buffers moved up to
# 141 um, which made one gated branch of clk 240 ps late on the reroute.
# Where no gap lies that near, the buffer slides past the stack and the
# cells between them shift the other way by its width (on flow-15's route,
# where the step took only buffers of drive 12 or more, 123 buffers slid
# and 7 moved into gaps, with 293 cells shifted and no cell moved more than
# 3.24 um; the worst drop then lay at the trim cells and leaf buffers
# beside them, so every clock-tree cell is taken now). The moved
# instances, shifted cells included, are returned.
# Its rails are then fed from both sides. Rails that end at the core's
# edge are left: the drop there is low. On run flow-15 the worst VDD drop,
# 7.54 mV (1.08%), lay at a chain of four BUFx24 delay buffers at the west
# end of a row beside the column store, 2.4 um from the row's first stack.
# The fillers must be out; the moved cells stay PLACED. Returns the moved
# instances.
proc move_row_end_clock_cells {limit_um max_move_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set max_move [expr {round($max_move_um * $dbu)}]
  set core [$block getCoreArea]
  set maps {}
  foreach name {VDD VSS} {
    dict set maps $name [rail_feed_map [$block findNet $name]]
  }
  # the placed cells of each row, by the row's y
  set occupants {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock_cells [clock_tree_cells]
  puts "rail feed: [dict size $clock_cells] clock-tree cells traced from clk and cfg_clk"
  set moved {}
  foreach inst [$block getInsts] {
    if {![dict exists $clock_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    # the stack that the cell must pass, and the direction
    set target ""
    dict for {name map} $maps {
      foreach y [list [$bbox yMin] [$bbox yMax]] {
        foreach rail [dict get $map rails] {
          lassign $rail rail_y x0 x1
          if {$rail_y != $y || $cx < $x0 || $cx > $x1} continue
          set xs [rail_feed_vias $map $y $x0 $x1]
          if {![llength $xs]} continue
          if {$x0 > [$core xMin] + $dbu && $cx < [lindex $xs 0] && [lindex $xs 0] - $cx > $limit} {
            set target [list [lindex $xs 0] 1]
          } elseif {$x1 < [$core xMax] - $dbu && $cx > [lindex $xs end] && $cx - [lindex $xs end] > $limit} {
            set target [list [lindex $xs end] -1]
          }
        }
      }
    }
    if {$target eq ""} continue
    lassign $target via direction
    # the free gaps of the row, nearest past the stack first
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    set row_cells [lsort -integer -index 0 [dict get $occupants [$bbox yMin]]]
    set best ""
    set previous_end [$core xMin]
    foreach entry [concat $row_cells [list [list [$core xMax] [$core xMax] {}]]] {
      # the gap between the cells runs from previous_end to gap_end
      lassign $entry gap_end cell_end other
      if {$direction == 1} {
        set x [expr {max($previous_end, $via - $width / 2)}]
      } else {
        set x [expr {min($gap_end - $width, $via - $width / 2)}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin] + ($direction == 1 ? $site_width - 1 : 0)) / $site_width) * $site_width}]
      if {$x >= $previous_end && $x + $width <= $gap_end && abs($x - [$bbox xMin]) <= $max_move} {
        set distance [expr {abs($x + $width / 2 - $via)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $x $distance]
        }
      }
      set previous_end [expr {max($previous_end, $cell_end)}]
    }
    if {$best eq ""} {
      set slid [slide_past_stack $inst $via $direction $max_move occupants]
      if {$slid eq ""} {
        puts "rail feed: [$inst getName] has no free gap past the stack within $max_move_um um in its row, and cannot slide; left"
        continue
      }
      lappend moved {*}$slid
      puts [format "rail feed: %s (%s) slid past the stack at x = %.2f um, %d cells shifted the other way" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($via) / $dbu}] [expr {[llength $slid] - 1}]]
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set shift [expr {[lindex $best 0] - [$bbox xMin]}]
    $inst setLocation [expr {$old_x + $shift}] $old_y
    # the row's occupants follow the move
    set row_cells [lmap entry $row_cells {expr {[lindex $entry 2] eq $inst ? [continue] : $entry}}]
    lappend row_cells [list [lindex $best 0] [expr {[lindex $best 0] + $width}] $inst]
    dict set occupants [$bbox yMin] $row_cells
    lappend moved $inst
    puts [format "rail feed: %s (%s) moved %.2f um along its row, past the stack at x = %.2f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($shift) / $dbu}] [expr {double($via) / $dbu}]]
  }
  return $moved
}
