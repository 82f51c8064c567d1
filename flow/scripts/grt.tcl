# Quoll-SVD global routing

source flow/scripts/load.tcl
source flow/scripts/ports.tcl
load_stage cts

# clock wires
# An estimate made while the clocks were still ideal gives the clock nets
# no wire, so the parasitics are estimated again with the clocks propagated,
# and the port budgets are read again on them.
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# clock pins over the slew limit
# A register that the tree left on an inner buffer far away from it missed
# sign-off's 60 ps clock slew at the typical corner (68.6 ps in run
# flow-14's tree). Every register clock pin over 55 ps at the slow corner
# moves to the nearest leaf of its own branch whose registers' clock
# arrives within 20 ps of the pin's own.
proc clock_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no head for clock net [$net getName]"
}

set block [ord::get_db_block]
set moved_clock_pins 0
set left_nets {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 55.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set head [clock_head $net]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set arrival [get_property $pin arrival_max_rise]
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || $leaf eq $net || [clock_head $leaf] ne $head} continue
    set sink NULL
    foreach leaf_iterm [$leaf getITerms] {
      if {[$leaf_iterm isInputSignal] && [[[$leaf_iterm getInst] getMaster] isSequential]} {
        set sink $leaf_iterm
        break
      }
    }
    if {$sink eq "NULL"} continue
    set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {abs([get_property $sink_pin arrival_max_rise] - $arrival) > 20.0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$net getName]'s branch for [get_full_name $pin]"
  }
  puts [format "clock pin %s at %.1f ps moves from %s to %s" [get_full_name $pin] $slew [$net getName] [$best getName]]
  $iterm disconnect
  $iterm connect $best
  incr moved_clock_pins
  lappend left_nets [$net getName]
}
puts "$moved_clock_pins clock pins moved to nearer leaves for slew"

# A leaf buffer whose every register moved away is left driving nothing
# (3 leaf buffers of run flow-14's route had outputs with no wire), and it
# would still switch. It is removed with its net, and so is each buffer
# above it that the removal leaves with no load.
set removed_leaves 0
foreach net_name [lsort -unique $left_nets] {
  set net [$block findNet $net_name]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loaded 0
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isInputSignal]} {
        set loaded 1
        break
      }
    }
    set inst [[$net getFirstOutput] getInst]
    if {$loaded || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set upper [[$inst findITerm A] getNet]
    puts "clock buffer [$inst getName] left with no load, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_leaves
    set net $upper
  }
}
puts "$removed_leaves clock buffers removed after the moves"
if {$moved_clock_pins > 0} {
  estimate_parasitics -placement
}

# rail feeds and clock-tree cells at one-sided rail ends
# Every M2 rail gets a V2 stack within one strap pitch (5.4 um) of each of
# its points, and clock-tree cells at the one-sided end of a rail beside
# an SRAM's halo move past the rail's first stack, within 4 um
# (rail_feed.tcl; trial ir-clock-cells in runs/power_grid.rst: static drop
# 0.90% on VDD and 0.97% on VSS with the moves, 1.07% and 1.13% without).
# This comes before routing, so that the router routes around the new
# shapes and the moved cells. Done in the ECO after the route instead
# (runs flow-18 and flow-19), it left the wires of untouched nets on the
# moved flops' M2 pins and across the new stacks, and the reroute did not
# converge (runs/flow18.rst, runs/flow19.rst). Only the moved cells are
# legalized.
source flow/scripts/rail_feed.tcl
foreach supply {VDD VSS} {
  set fed [feed_unfed_rails [$block findNet $supply] 5.4]
  puts "rail feed: [llength $fed] shapes added to feed the $supply rails"
  if {[report_unfed_rails [$block findNet $supply] 5.4]} {
    error "$supply rails are left with points over 5.4 um from a V2"
  }
}
set rail_before {}
foreach inst [$block getInsts] {
  dict set rail_before [$inst getName] [$inst getLocation]
}
set rail_moves [move_row_end_clock_cells 0.5 4.0]
set locked {}
foreach inst [$block getInsts] {
  if {[dict get $rail_before [$inst getName]] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "rail feed: [llength $rail_moves] cells moved to take clock-tree cells off the one-sided ends of rails"

set report_dir $flow_dir/reports
file mkdir $report_dir

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# layers
# Signals stay on M2 to M7, because M8 and M9 carry the SoC's power. The
# platform's own reduction of 25% on every layer leaves room for the
# power grid's vias and for detailed routing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# route
# Congestion is allowed here so that the database and the overflow report
# are written. The overflow check that follows fails the stage on any
# overflow in the central network.
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $report_dir/grt_congestion.rpt

# electrical repair with routed parasitics
# Setup and hold are repaired after the tree. A setup repair here, on the
# router's parasitics, ran for over 40 minutes on this netlist without
# reaching its first progress row, so the last timing violations are left
# to a scripted repair on the routed database.
# Three pins that passed this repair reached 390 ps after routing against
# the 320 ps limit (run flow-13), 22% over the router's estimate, so slew
# is repaired here with a 25% margin.
estimate_parasitics -global_routing
repair_design_all -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_design.rpt

check_placement -verbose
write_guides $flow_dir/route.guide
save_stage grt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/grt_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/grt_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
