# Region density

# The regions follow the floorplan from west to east: ingest up to the east
# edge of the port buffers (with the rows above and below them), loader up
# to the column store, the central network from the column store to 82% of
# the width, and selection. For each region the report gives its row area,
# its start density and the density of the placed cells whose centres lie
# in it.
#
# The start area of a region is its units' share of the hierarchical trial
# (flops grown by 25% to their scan twins) applied to the cell area of the
# start database. The trial cannot optimize across units, so its split is
# used and not its total.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(REGIONS_START)
set start_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
}
set start_area [expr {$start_area / 1e6}]

read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc extent {hierarchy} {
  set x0 1e9
  set x1 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $hierarchy [$inst getName]] >= 0} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($::dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($::dbu))}]
    }
  }
  if {$x1 == 0} {
    error "no macro under $hierarchy"
  }
  return [list $x0 $x1]
}

lassign [extent u_port_buffer] buffers_x0 buffers_x1
lassign [extent u_column_store] stack_x0 stack_x1
set regions [list \
  ingest [expr {[$core xMin] / double($dbu)}] $buffers_x1 {ingest} \
  loader $buffers_x1 $stack_x0 {loader} \
  central $stack_x0 [expr {0.82 * $width}] {crossbar pair_engine angle_unit scheduler} \
  selection [expr {0.82 * $width}] [expr {[$core xMax] / double($dbu)}] {selection csr}]

# unit areas of the trial
set unit_area {}
set trial_total 0.0
set file [open $::env(REGIONS_UNITS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+([0-9]+)\s+[0-9]+\s+([0-9.]+)\s+([0-9.]+)} $line -> unit number area flops]} {
    dict set unit_area $unit [expr {$number * ($area + 0.25 * $flops)}]
    set trial_total [expr {$trial_total + $number * ($area + 0.25 * $flops)}]
  }
}
close $file
set scale [expr {$start_area / $trial_total}]
puts [format "start cell area %.0f um2, trial %.0f um2 with scan flops, scale %.3f" $start_area $trial_total $scale]

set report [open $::env(REGIONS_REPORT) w]
puts $report [format "%-10s %8s %8s %10s %10s %9s %10s %9s" region x0_um x1_um rows_um2 start_um2 start placed_um2 placed]
foreach {region x0 x1 units} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max($x0, [$box xMin] / double($dbu))}]
    set right [expr {min($x1, [$box xMax] / double($dbu))}]
    if {$right > $left} {
      set row_area [expr {$row_area + ($right - $left) * [$box dy] / double($dbu)}]
    }
  }
  set trial 0.0
  foreach unit $units {
    set trial [expr {$trial + $scale * [dict get $unit_area $unit]}]
  }
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1} {
      set placed [expr {$placed + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  puts $report [format "%-10s %8.1f %8.1f %10.0f %10.0f %8.1f%% %10.0f %8.1f%%" $region $x0 $x1 $row_area \
    $trial [expr {100.0 * $trial / $row_area}] $placed [expr {100.0 * $placed / $row_area}]]
}
close $report
puts [exec cat $::env(REGIONS_REPORT)]
