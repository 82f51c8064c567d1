# Clock-tree targets

# Reads the final database with its extracted parasitics and holds both
# trees to the plan at each corner: insertion delay (mean register arrival)
# of 320 ps or less and skew of 30 ps or less at the slow corner, and the
# mean arrivals of clk and cfg_clk within 30 ps of each other at both
# corners. The figures at the fast corner are reported only.
source flow/scripts/load.tcl
load_stage final
read_spef $flow_dir/final.spef
set report_dir $flow_dir/reports
file mkdir $report_dir

set failures 0
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Give the earliest and latest register arrival of a clock from the
# timer's latency report.
proc latency_range {clock_name scene} {
  global report_dir
  set file_name $report_dir/clock_latency_$clock_name.$scene.rpt
  report_clock_latency -clocks $clock_name -scenes $scene -digits 1 > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no latency line for $clock_name at $scene in $file_name"
}

set table [open $report_dir/clock_trees.rpt w]
puts $table [format "%-8s %-5s %9s %9s %9s %9s" clock corner early_ps mean_ps late_ps skew_ps]
foreach scene {slow fast} {
  set means {}
  foreach clock_name {clk cfg_clk} {
    lassign [latency_range $clock_name $scene] early late
    set mean [mean_clock_arrival $clock_name $scene]
    dict set means $clock_name $mean
    set skew [expr {$late - $early}]
    puts $table [format "%-8s %-5s %9.1f %9.1f %9.1f %9.1f" $clock_name $scene $early $mean $late $skew]
    if {$scene eq "slow"} {
      result [expr {$mean <= 320.0}] insertion_$clock_name [format "%.1f ps mean arrival at the slow corner (320 ps at most)" $mean]
      result [expr {$skew <= 30.0}] skew_$clock_name [format "%.1f ps from %.1f to %.1f ps at the slow corner (30 ps at most)" $skew $early $late]
    }
  }
  set gap [expr {[dict get $means cfg_clk] - [dict get $means clk]}]
  result [expr {abs($gap) <= 30.0}] match_$scene [format "cfg_clk mean arrival %+.1f ps from clk's at the %s corner (30 ps at most)" $gap $scene]
}
close $table

if {$failures > 0} {
  puts "check_clock_trees: $failures targets failed"
  exit 1
}
puts "check_clock_trees: all targets met"
