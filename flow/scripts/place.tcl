# Quoll-SVD placement

source flow/scripts/load.tcl
source flow/scripts/ports.tcl
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# cells kept out of optimization
# These follow the platform's list. DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# constraints check
# Unconstrained endpoints, missing output delays, clocks and loops stop the
# flow. Missing input delays are left to sign-off's own check, because the
# reset pins are bounded by set_max_delay as asynchronous inputs, which
# check_setup counts as missing.
set setup_checks {-unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {![check_setup -verbose {*}$setup_checks]} {
  error "check_setup reports problems in the constraints"
}

# scan enable
# scan_en reaches every scan flop and clock gate, and both modes hold it
# constant. Rebuffering a net of that fanout stalls the timing-driven
# placer, so the net is left alone until the timing repairs are done and is
# then buffered for slew and load only.
set scan_enable [get_nets scan_en]
set_dont_touch $scan_enable

# tie cells
# Synthesis leaves one tie cell for each value, shared by the whole design,
# and repair_design leaves constant nets alone. Give every load a tie cell
# of its own, which the placer then puts beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# global placement
# The placement is wirelength driven. The timing-driven placer's virtual
# repair made no progress row in 30 minutes on this netlist, so the timing
# repairs follow the placement instead.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.60
estimate_parasitics -placement

# port buffers
# Every data port drives or is driven by a buffer of its own beside the
# pin. buffer_ports skips inputs under case analysis (scan_en, test_mode),
# so those get theirs from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  unset_dont_touch [get_nets [$port_net getName]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$port_net getName] -load_pins $loads \
    -buffer_name port_buffer_$port -net_name ${port}_buffered \
    -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
      [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
}
set scan_enable [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_nets scan_en]] -filter "direction == output"]]
set_dont_touch $scan_enable

# ports without a buffer
check_port_buffers

# electrical and setup repair
repair_design
repair_timing -setup -repair_tns 100
unset_dont_touch $scan_enable

# buffer the scan enable
# repair_design leaves a net under case analysis alone, so the case is
# lifted while scan_en gets its buffer tree.
repair_design_all
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing at the slow corner
# Clocks are ideal until the tree is built, so hold is only indicative.
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

# long paths
# The worst setup endpoints at the slow corner, with the unit (top-level
# instance) at each end and the number of cells between the two registers.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first / $name] < 0} {
    return port
  }
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -scenes slow] {
  lappend ends [list [expr {[$path_end slack] * 1e12}] $path_end]
}
set long_paths [open $report_dir/place_long_paths.rpt w]
puts $long_paths [format "%9s %5s  %-16s %-16s %s" slack_ps depth start_unit end_unit "startpoint -> endpoint"]
foreach item [lrange [lsort -real -index 0 $ends] 0 29] {
  lassign $item slack path_end
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set ends_at [list [get_full_name [$start_pin instance]] [get_full_name [$end_pin instance]]]
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_full_name [[get_property $point pin] instance]]
    if {$cell ni $ends_at} {
      lappend cells $cell
    }
  }
  set depth [llength [lsort -unique $cells]]
  puts $long_paths [format "%9.1f %5d  %-16s %-16s %s -> %s" $slack $depth [unit_of $start] [unit_of $end] $start $end]
}
close $long_paths

if {![check_setup -verbose {*}$setup_checks]} {
  error "check_setup reports problems after repair"
}

save_stage place

# congestion
# A global route of the placed design gives the overflow. It is not kept.
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
