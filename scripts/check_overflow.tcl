# Central-network overflow

# The requirement is zero global-route overflow across the central network,
# the region from the west edge of the column store to 82% of the width
# (as in flow/scripts/regions.tcl). The router's last congestion table gives
# the total overflow. Where it is not zero, the router's congestion report
# locates each overflowing tile, and those that touch the central network
# are counted.
set log_name $::env(CHECK_LOG)
set report_name $::env(CHECK_CONGESTION)
puts "overflow check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# central network
set stack_x0 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_column_store* [$inst getName]]} {
    set stack_x0 [expr {min($stack_x0, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
if {$stack_x0 == 1e9} {
  error "no column-store macro in the database"
}
set central_x0 $stack_x0
set central_x1 [expr {0.82 * $width}]
puts [format "overflow check: central network from x %.1f to %.1f um" $central_x0 $central_x1]

# total overflow from the last congestion table in the log
set file [open $log_name]
set lines [split [read $file] "\n"]
close $file
set total ""
set in_table 0
foreach line $lines {
  if {[string match {*GRT-0096*} $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [regexp {^Total\s+} $line]} {
    if {![regexp {(\d+)\s*$} $line -> total]} {
      error "unreadable total line in $log_name: $line"
    }
    set in_table 0
  }
}
if {$total eq ""} {
  error "no final congestion table (GRT-0096) in $log_name"
}
puts "overflow check: total overflow $total"

# overflowing tiles in the central network
# The report of the last routing pass lists every congested tile. It is
# read whenever it exists, since an incremental pass prints no table.
set central 0
set tiles 0
if {[file exists $report_name]} {
  set categories [list [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $report_name]]
  while {[llength $categories] > 0} {
    set category [lindex $categories 0]
    set categories [concat [lrange $categories 1 end] [$category getMarkerCategories]]
    foreach marker [$category getMarkers] {
      incr tiles
      set box [$marker getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      if {$x1 >= $central_x0 && $x0 <= $central_x1} {
        incr central
      }
    }
  }
} elseif {$total > 0} {
  error "total overflow $total but no congestion report $report_name"
}
if {$total > 0 && $tiles == 0} {
  error "total overflow $total but the congestion report lists no tile"
}
puts "overflow check: $tiles congested tiles, $central in the central network"
if {$central > 0} {
  puts "FAIL central_overflow: $central congested tiles in the central network (total overflow $total)"
  exit 1
}
puts "PASS central_overflow: no overflow in the central network (total overflow $total)"
