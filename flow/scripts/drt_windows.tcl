# Quoll-SVD detailed routing in wide windows
#
# The detailed router cuts the die into square windows of gcells and gives
# each window a worker. In a pass it runs the workers of every second
# window in x and in y (a quarter of the die) in batches of up to 1,024,
# and a worker keeps its design-rule checker, built over its window and a
# halo of 2 um on every side, until the whole batch has ended. Its own
# window is 7 gcells (about 4 um), so the halo is three times the window,
# and in the passes that route every net the workers of one quarter of the
# die held about 25 GB (runs/route_memory.rst). With that, a route needed
# about 47 GB, more than a 48 GB machine leaves to one process.
#
# A wider window gives fewer workers with the same halo: at 15 gcells a
# quarter of the die has about 240 workers, and their windows and halos
# cover 57% of the area that the 7-gcell workers' cover. route_in_windows
# runs the router's own schedule of passes (the strategy table of FlexDR
# in the OpenROAD source, with its shape cost of 8 and marker cost of 32)
# one pass at a time, and gives the passes that route every net in
# 7-gcell windows the window asked for, with their offsets scaled to it.
# The passes that mend violations keep their 7-gcell windows, since they
# build workers only where violations are. Two things of the router's own
# loop are not repeated: it widens the mending windows after a pass in
# which a worker reported congestion, and this schedule does not.
#
# detailed_route -single_step_dr runs pin access, track assignment and
# the router's set-up; each pass is then one drt::step_dr, and
# drt::step_end writes the wires to the database. As in the router's
# loop, a route of a database that already holds wires routes only the
# nets without wires in its first three passes (mode INCR), and the
# passes stop once no violation is left or after pass end_iter.

proc route_in_windows {window end_iter args} {
  if {![string is integer -strict $window] || $window < 7} {
    error "route_in_windows: window $window is not a whole number of 7 gcells or more"
  }
  set s 8
  set m 32
  # size offset maze_iterations drc_cost marker_cost fixed_shape_cost
  # marker_decay mode follow_guide
  set schedule {}
  foreach row [list \
      {7  0  3  1 0  1 0.950 ALL     1} \
      {7 -2  3  1 1  1 0.950 ALL     1} \
      {7 -5  3  1 1  1 0.950 ALL     1} \
      {7  0  8  1 1  2 0.950 DRC     0} \
      {7 -1  8  1 1  2 0.950 DRC     0} \
      {7 -2  8  1 1  2 0.950 DRC     0} \
      {7 -3  8  1 1  2 0.950 DRC     0} \
      {7 -4  8  1 1  2 0.950 DRC     0} \
      {7 -5  8  1 1  2 0.950 DRC     0} \
      {7 -6  8  1 1  2 0.950 DRC     0} \
      {7  0  8  2 1  3 0.950 DRC     0} \
      {7 -1  8  2 1  3 0.950 DRC     0} \
      {7 -2  8  2 1  3 0.950 DRC     0} \
      {7 -3  8  2 1  3 0.950 DRC     0} \
      {7 -4  8  2 1  3 0.950 DRC     0} \
      {7 -5  8  2 1  4 0.950 DRC     0} \
      {7 -6  8  2 1  4 0.950 DRC     0} \
      {7 -3  8  1 1  4 0.950 ALL     0} \
      {7  0  8  4 1  4 0.950 DRC     0} \
      {7 -1  8  4 1  4 0.950 DRC     0} \
      {7 -2  8  4 1 10 0.950 DRC     0} \
      {7 -3  8  4 1 10 0.950 DRC     0} \
      {7 -4  8  4 1 10 0.950 DRC     0} \
      {7 -5  8  1 1 10 0.950 NEARDRC 0} \
      {7 -6  8  4 1 10 0.950 DRC     0} \
      {5 -2  8  1 1 10 0.950 ALL     0} \
      {7  0  8  8 2 10 0.950 DRC     0} \
      {7 -1  8  8 2 10 0.950 DRC     0} \
      {7 -2  8  8 2 10 0.950 DRC     0} \
      {7 -3  8  8 2 10 0.950 DRC     0} \
      {7 -4  8  1 1 50 0.950 NEARDRC 0} \
      {7 -5  8  8 2 50 0.950 DRC     0} \
      {7 -6  8  8 2 50 0.950 DRC     0} \
      {3 -1  8  1 1 50 0.950 ALL     0} \
      {7  0  8 16 4 50 0.950 DRC     0} \
      {7 -1  8 16 4 50 0.950 DRC     0} \
      {7 -2  8 16 4 50 0.950 DRC     0} \
      {7 -3  8  1 1 50 0.950 NEARDRC 0} \
      {7 -4  8 16 4 50 0.950 DRC     0} \
      {7 -5  8 16 4 50 0.950 DRC     0} \
      {7 -6  8 16 4 100 0.990 DRC    0} \
      {3 -2  8  1 1 100 0.990 ALL    0} \
      {7  0 16 16 4 100 0.990 DRC    0} \
      {7 -1 16 16 4 100 0.990 DRC    0} \
      {7 -2 16  1 1 100 0.990 NEARDRC 0} \
      {7 -3 16 16 4 100 0.990 DRC    0} \
      {7 -4 16 16 4 100 0.990 DRC    0} \
      {7 -5 16 16 4 100 0.990 DRC    0} \
      {7 -6 16 16 4 100 0.990 DRC    0} \
      {3  0  8  1 1 100 0.990 ALL    0} \
      {7  0 32 32 8 100 0.999 DRC    0} \
      {7 -1 32  1 1 100 0.999 NEARDRC 0} \
      {7 -2 32 32 8 100 0.999 DRC    0} \
      {7 -3 32 32 8 100 0.999 DRC    0} \
      {7 -4 32 32 8 100 0.999 DRC    0} \
      {7 -5 32 32 8 100 0.999 DRC    0} \
      {7 -6 32 32 8 100 0.999 DRC    0} \
      {3 -1  8  1 1 100 0.999 ALL    0} \
      {7  0 64  1 1 100 0.999 NEARDRC 0} \
      {7 -1 64 64 16 100 0.999 DRC   0} \
      {7 -2 64 64 16 100 0.999 DRC   0} \
      {7 -3 64 64 16 100 0.999 DRC   0} \
      {7 -4 64 64 16 100 0.999 DRC   0} \
      {7 -5 64 64 16 100 0.999 DRC   0} \
      {7 -6 64 64 16 100 0.999 DRC   0}] {
    # costs are given as multiples of the shape cost and the marker cost
    lassign $row size offset maze drc marker fixed decay mode guide
    lappend schedule [list $size $offset $maze [expr {$drc * $s}] [expr {$marker * $m}] \
      [expr {$fixed * $s}] $decay $mode $guide]
  }
  if {[llength $schedule] != 65} {
    error "route_in_windows: the schedule has [llength $schedule] passes, not 65"
  }

  # A database that holds wires is routed incrementally, and fixed wires
  # make every pass that routes all nets incremental, as in the router.
  set incremental 0
  set fixed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      set incremental 1
    }
    if {[$net getWireType] eq "FIXED"} {
      set fixed 1
    }
  }

  detailed_route -single_step_dr {*}$args
  set mode_codes {DRC 0 ALL 1 NEARDRC 2 INCR 3}
  set pass 0
  foreach row $schedule {
    if {$pass > $end_iter} break
    lassign $row size offset maze drc marker fixed_cost decay mode guide
    if {$mode eq "ALL" && $size == 7} {
      set offset [expr {int(round(double($offset) * $window / 7))}]
      set size $window
    }
    if {$mode eq "ALL" && ($fixed || ($incremental && $pass <= 2))} {
      set mode INCR
    }
    puts "route_in_windows: pass $pass, window $size, offset $offset, mode $mode"
    drt::step_dr $size $offset $maze $drc $marker $fixed_cost $decay \
      [dict get $mode_codes $mode] $guide
    incr pass
    if {[drt::detailed_route_num_drvs] == 0} break
  }
  drt::step_end
  return $pass
}
