# Quoll-SVD ECO: the routed nets whose wires cross a changed area
#
# After the ECO's moves, new cells and rail feeds, the wires of nets that
# the ECO did not touch can lie on a cell's new pins or obstructions or on
# a new feed shape. The detailed router does not rip those wires up: on
# run flow-18 its reroute stayed at 673 violations for 60 passes, nearly
# all of them between a rerouted net and an untouched one (a short or an
# end-of-line keep-out on M2 to M4) beside a moved cell or a feed stack.
# These procedures find the untouched nets whose wires cross such an area,
# so that the ECO removes their wires too and the router routes them anew.

# A region is {x_min y_min x_max y_max level_min level_max} in database
# units and routing levels (M1 = 1). The index maps each tile of tile_size
# that a region covers to the regions' numbers.
proc wire_region_index {regions tile_size} {
  set index {}
  set number 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile_size}]} {$tx <= $x1 / $tile_size} {incr tx} {
      for {set ty [expr {$y0 / $tile_size}]} {$ty <= $y1 / $tile_size} {incr ty} {
        dict lappend index $tx,$ty $number
      }
    }
    incr number
  }
  return $index
}

# Whether the box {x0 y0 x1 y1} on the levels lo to hi meets a region.
proc wire_box_hits {regions index tile_size x0 y0 x1 y1 lo hi} {
  for {set tx [expr {$x0 / $tile_size}]} {$tx <= $x1 / $tile_size} {incr tx} {
    for {set ty [expr {$y0 / $tile_size}]} {$ty <= $y1 / $tile_size} {incr ty} {
      if {![dict exists $index $tx,$ty]} continue
      foreach number [dict get $index $tx,$ty] {
        lassign [lindex $regions $number] rx0 ry0 rx1 ry1 rlo rhi
        if {$x0 <= $rx1 && $x1 >= $rx0 && $y0 <= $ry1 && $y1 >= $ry0 && $lo <= $rhi && $hi >= $rlo} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether a net's wire has a segment, point or via in a region. The
# wire is decoded path by path: a segment joins two successive points of
# a path on the path's layer, and a via sits at the last point and spans
# its two routing levels. A junction starts a branch at an earlier point,
# which the decoder returns as its point.
proc wire_hits_regions {net regions index tile_size} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set have_point 0
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set level [[$decoder getLayer] getRoutingLevel]
      set have_point 0
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set level [[$decoder getLayer] getRoutingLevel]
      lassign [$decoder getPoint] px py
      set have_point 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {!$have_point} {
        set px $x
        set py $y
      }
      set hit [wire_box_hits $regions $index $tile_size \
        [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}] $level $level]
      set px $x
      set py $y
      set have_point 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set lo [[$via getBottomLayer] getRoutingLevel]
      set hi [[$via getTopLayer] getRoutingLevel]
      if {$have_point} {
        set hit [wire_box_hits $regions $index $tile_size $px $py $px $py $lo $hi]
      }
      set level [[$decoder getLayer] getRoutingLevel]
    }
  }
  return $hit
}

# The signal and clock nets with wires, outside the dict skip (name -> net),
# whose wires cross a region. Returns a dict name -> net.
proc nets_crossing_regions {regions skip} {
  set block [ord::get_db_block]
  set tile_size [expr {2 * [$block getDbUnitsPerMicron]}]
  set index [wire_region_index $regions $tile_size]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $skip [$net getName]]} continue
    if {[wire_hits_regions $net $regions $index $tile_size]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}
