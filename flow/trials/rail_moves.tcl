# Trial: the ECO's rail feeds and clock-cell moves on a stage database
#
# Applies feed_unfed_rails to both supplies and, with TRIAL_MOVE = 1,
# move_row_end_clock_cells with a bound of TRIAL_MAX_MOVE um, legalizes
# only the moved cells, and writes TRIAL_OUT for ir_check.tcl. Used by
# trial ir-clock-cells (runs/power_grid.rst); not part of the flow.
source flow/scripts/load.tcl
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
source flow/scripts/rail_feed.tcl
foreach supply {VDD VSS} {
  set fed [feed_unfed_rails [$block findNet $supply] 5.4]
  puts "trial: [llength $fed] shapes on $supply"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
if {$::env(TRIAL_MOVE)} {
  set moves [move_row_end_clock_cells 0.5 $::env(TRIAL_MAX_MOVE)]
  puts "trial: [llength $moves] cells moved"
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set largest 0
  foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set largest [expr {max($largest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  puts "trial: largest displacement [expr {double($largest) / [$block getDbUnitsPerMicron]}] um"
}
write_db $::env(TRIAL_OUT)
