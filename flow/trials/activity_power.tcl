# Trial: instance powers on a stage database from a workload's activities
#
# Reads a stage database (TRIAL_STAGE, as load.tcl names it) with its
# placement parasitics, annotates each cell output with the transition
# density (per second) and duty of the sign-off power check's workload
# (TRIAL_ACTIVITY, the activity.tcl that sign-off writes under its power
# run), and writes each instance's total power in the layout of sign-off's
# power table (TRIAL_POWER), for ir_check.tcl. Nets that the activity file
# does not name keep the timer's propagated activity. Used by trial
# ir-clock-cells (runs/power_grid.rst); not part of the flow.
source flow/scripts/load.tcl
load_stage $::env(TRIAL_STAGE)
namespace eval ::so {}
source $::env(TRIAL_ACTIVITY)
set annotated 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
    incr annotated
  }
}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set name "[get_full_name [get_cells -of_objects $pin]].[get_property $pin lib_pin_name]"
  if {![info exists ::so::activity($name)]} continue
  lassign $::so::activity($name) density duty
  sta::set_power_pin_activity $pin $density $duty
  incr annotated
}
if {$annotated == 0} {
  error "no pin of the database is named in $::env(TRIAL_ACTIVITY)"
}
puts "activity power: $annotated pins annotated"
set out [open $::env(TRIAL_POWER) w]
puts $out "instance\tmaster\ttotal_w"
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t[lindex $power end]"
}
close $out
report_power -scene [sta::cmd_scene]
