# Quoll-SVD setup margin by threshold-voltage swaps on the routed database
#
# The repairs before it time the nets that they change on placement
# parasitics, and sign-off then reads the extraction of the route. This
# stage extracts the slew repair's database (eco_slew.tcl), times both
# modes at both corners on that extraction, and swaps LVT cells on the
# setup paths under the target to their SLVT twins (vt_swap.tcl): first
# the combinational cells, then the registers that launch or capture the
# paths still under it, then the combinational cells of the paths that
# are left. A swap keeps every wire.

set_mode func
source flow/scripts/load.tcl
source flow/scripts/modes.tcl
source flow/scripts/vt_swap.tcl
define_shift_scenes
set scenes {slow fast shift_slow shift_fast}

set report_dir $flow_dir/reports
file mkdir $report_dir

# extraction
# In an openroad session of its own, as in eco.tcl, because the extractor
# writes its RC network into the block, which this stage saves.
set extract_script $flow_dir/eco_vt_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $flow_dir/eco_slew.odb]
puts $script {define_process_corner -ext_model_index 0 X}
puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $script [list write_spef $flow_dir/eco_slew.spef]
close $script
puts "extracting $flow_dir/eco_slew.odb"
exec openroad -threads [thread_count] -no_init -no_splash -exit \
  -log $flow_dir/logs/eco_vt_extract.log $extract_script >@ stdout 2>@ stderr

# design, parasitics and constraints, read as in eco.tcl
read_db $flow_dir/eco_slew.odb
source $platform_dir/setRC.tcl
proc read_parasitics {} {
  global flow_dir scenes
  foreach scene $scenes {
    read_spef -corner $scene $flow_dir/eco_slew.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_shift_constraints
read_parasitics
report_parasitic_annotation
check_shift_arrivals

report_scene_slacks "on the slew repair's extraction" $scenes eco_vt 2
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_vt_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/eco_vt_setup_before.rpt

# swaps
# The target keeps 10 ps over sign-off's reading for the closing margin;
# a swap that takes the worst hold slack of any corner under 5 ps is
# taken back, since sign-off read hold about 1 ps worse than the flow on
# run flow-15's final extraction (-9.4 against -8.26 ps). Each pass of
# combinational swaps stops at the target, when a round finds no LVT cell
# left on the paths, or after eight rounds.
set target 10.0
set hold_floor 5.0
set rounds 8
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
lassign [swap_vt_for_setup $target $hold_floor $rounds] setup_before setup_after swaps
puts [format "ECO Vt: setup %.2f -> %.2f ps at the worst corner with %d swaps of combinational cells" \
  $setup_before $setup_after [llength $swaps]]
if {$setup_after < $target} {
  lassign [swap_vt_of_registers_for_setup $target $hold_floor] before after register_swaps
  puts [format "ECO Vt: setup %.2f -> %.2f ps with %d swaps of registers" \
    $before $after [llength $register_swaps]]
  lappend swaps {*}$register_swaps
  if {[llength $register_swaps] > 0 && $after < $target} {
    lassign [swap_vt_for_setup $target $hold_floor $rounds] before after more_swaps
    puts [format "ECO Vt: setup %.2f -> %.2f ps with %d more swaps of combinational cells" \
      $before $after [llength $more_swaps]]
    lappend swaps {*}$more_swaps
  }
}
puts [format "ECO Vt: setup %.2f -> %.2f ps at the worst corner with %d swaps to SLVT in all" \
  $setup_before [worst_slack -max] [llength $swaps]]
report_scene_slacks "after the swaps" $scenes eco_vt 2
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/eco_vt_setup_after.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/eco_vt_hold_after.rpt

# Nothing but masters may change: same cells, same places, and each
# changed master the SLVT twin of the old one.
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "cell $name appeared in the Vt stage"
  }
  set old [dict get $masters_before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[regsub {_ASAP7_75t_L$} $old {_ASAP7_75t_SL}] ne $new} {
      error "cell $name went from $old to $new"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the Vt stage changed the cell count"
}
puts "ECO Vt: $changed cells changed master, no cell added, removed or moved"

save_stage eco_vt
