# Synthesized-netlist timing

# Times the synthesized netlist at the slow corner with the functional SDC
# and no wires, and lists the worst endpoints with their units and depth.
# Placement adds wire and buffering, so judge a change by the margin that
# it leaves here, not by the sign.
source flow/scripts/load.tcl
load_stage synth
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# buffer high-fanout nets
# With no placement there are no wires, so this only splits the loads of
# nets that would otherwise give every path through them a huge slew.
repair_design

report_worst_slack -max
report_tns -max

# worst endpoint of each unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] < 0} {
    return port
  }
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}
set count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 200}]
set worst {}
set report [open $report_dir/synth_long_paths.rpt w]
puts $report [format "%9s %5s  %-16s %s" slack_ps depth end_unit "startpoint -> endpoint"]
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -scenes slow] {
  lappend ends [list [expr {[$path_end slack] * 1e12}] $path_end]
}
foreach item [lsort -real -index 0 $ends] {
  lassign $item slack path_end
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set depth [expr {[llength [get_property $path_end points]] / 2}]
  set unit [unit_of [get_full_name $end_pin]]
  puts $report [format "%9.1f %5d  %-16s %s -> %s" $slack $depth $unit [get_full_name $start_pin] [get_full_name $end_pin]]
  if {![dict exists $worst $unit]} {
    dict set worst $unit $slack
  }
}
close $report
puts "worst slack of each unit (ps, no wires):"
dict for {unit slack} $worst {
  puts [format "  %-16s %8.1f" $unit $slack]
}
