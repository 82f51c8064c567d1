# Quoll-SVD timing ECO on the routed database
#
# Repairs on the route's extraction, feeds the rails and moves clock-tree
# cells, and saves eco_repair.odb; eco_route.tcl routes it again.

# Name the functional mode before load.tcl makes the corners (as in
# cts_repair.tcl): OpenSTA drops its unnamed default mode when the first
# mode is named, which is safe only while that mode has no corners yet.
set_mode func
source flow/scripts/load.tcl
source flow/scripts/ports.tcl

# scan shift mode
# Shift is repaired here as at the tree stage, from the flow's own shift
# constraints with scan_en and test_mode free, in two more corners that take
# the slow and fast libraries by name (modes.tcl).
source flow/scripts/modes.tcl
define_shift_scenes
set scenes {slow fast shift_slow shift_fast}

set report_dir $flow_dir/reports
file mkdir $report_dir

# peak resident memory of this session
proc peak_memory_gb {} {
  set status [open /proc/[pid]/status]
  set text [read $status]
  close $status
  regexp {VmHWM:\s+(\d+)} $text -> kilobytes
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

proc report_stage {label} {
  global scenes
  report_scene_slacks "$label ([clock format [clock seconds] -format %H:%M:%S -gmt 1] UTC, peak [peak_memory_gb] GB)" \
    $scenes eco 2
}

# extraction
# The routed database is extracted in an openroad session of its own,
# because the extractor writes its RC network into the block, which this
# stage saves. The rules are those of final.tcl and of sign-off, and on
# run flow-13 this SPEF equals sign-off's after the header.
set extract_script $flow_dir/eco_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $flow_dir/route.odb]
puts $script {define_process_corner -ext_model_index 0 X}
puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $script [list write_spef $flow_dir/route.spef]
close $script
puts "extracting $flow_dir/route.odb"
exec openroad -threads [thread_count] -no_init -no_splash -exit \
  -log $flow_dir/logs/eco_extract.log $extract_script >@ stdout 2>@ stderr

# design, parasitics and constraints
# Never call estimate_parasitics in this session: it would replace the
# extracted parasitics of every net, and after it repair_timing on the
# routed database stopped with EST-0104 in its first pass.
read_db $flow_dir/route.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The SPEF is read before the SDC, whose port budgets count from the
# registers' mean clock arrival, and again after it, because a port load
# set after a SPEF is timed wrongly until the SPEF is read again. Each of
# the four corners takes the one extraction.
proc read_parasitics {} {
  global flow_dir scenes
  foreach scene $scenes {
    read_spef -corner $scene $flow_dir/route.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# shift constraints (modes.tcl)
read_shift_constraints
read_parasitics
report_parasitic_annotation

check_shift_arrivals

report_stage "before the ECO"
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/eco_hold_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/eco_hold_fast_before.rpt
report_checks -path_delay min -scenes shift_slow -group_path_count 5 > $report_dir/eco_hold_shift_before.rpt

# clock skew on the extraction
# Run flow-14's tree read 31.6 ps of skew at the tree stage and 55.0 ps on
# its extraction, against the plan's 50 ps. The drivers of the early and
# late groups swap Vt here (clock_tune.tcl), which keeps every wire, until
# the skew is within 45 ps, 5 ps under the plan's limit for the nets that
# the reroute moves. This comes before the repairs, so that they time the
# tuned tree, and before the cells are recorded, so that a swapped driver
# counts as unchanged and keeps its place and wires.
source flow/scripts/clock_sinks.tcl
source flow/scripts/clock_tune.tcl
lassign [tune_clock_skew 45.0 4] skew_before skew_after clock_swaps
puts [format "ECO: clk skew %.1f ps on the extraction, %.1f ps after %d Vt swaps of clock drivers" \
  $skew_before $skew_after [llength $clock_swaps]]
if {[llength $clock_swaps] > 0} {
  report_stage "after the clock tuning"
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
# The platform's *xp* pattern also bars the four delay cells, which give
# three to four times a BUFx2's delay in the same width. On the tree of run
# flow-13 one hold repair with them took 4,005 buffers to -77 ps, where
# BUFx2 alone took 13,577 to -115 ps (runs/clock_tree.rst).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# record the cells and the nets' pins before the repair
# Fillers come out first, so that new and resized cells find room.
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# extracted wire capacitance of a sample of nets, in fF
# The repair must keep the extraction of every net that it leaves alone.
# Every 500th plainly named signal net with wires is sampled here and compared once the
# changed nets are known.
proc wire_cap {net_name} {
  set net [get_nets $net_name]
  return [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
}
set sampled_caps {}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  # names with bus brackets or escapes would be read as patterns
  if {![regexp {^[A-Za-z0-9_]+$} [$net getName]]} continue
  if {[incr count] % 500 == 0} {
    dict set sampled_caps [$net getName] [wire_cap [$net getName]]
  }
}
puts "sampled the extracted wire capacitance of [dict size $sampled_caps] nets"

# repair
# The repairs give the nets that they change placement parasitics and keep
# the extraction of the rest; estimate_parasitics is never called. In this
# build repair_timing switches the estimator to the routed design whenever
# design_is_routed holds, and the resizer then rebuilds each changed net
# from global routes that it cannot walk: on the route of run flow-14 it
# stopped with RSZ-0074 on net _140965_ (found a route to 1 of 10 pins),
# both on the guides read back from the database and after a fresh global
# route in the same session, while the same rebuffering on placement
# parasitics ran (runs/eco.rst). repair_timing is therefore called with
# that test answering no, and the test is restored at once.
proc repair_timing_on_placement {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {} { return 0 }
  set code [catch {uplevel 1 [list repair_timing {*}$args]} result options]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $result
}
#
# The global router does not follow the repair (no global_route
# -start_incremental): with it following, on the route of run flow-14, the
# setup repair stopped in its first pass with GRT-0703 (no segment of a
# route reaches a pin's position), raised by the router's update of a
# changed net's route as read back from the guides. The design is routed
# globally again after the repair instead.
est::set_parasitics_src placement

# port buffers
# Every data port drives or is driven by a buffer of its own beside the
# pin, as placement gives them (place.tcl). The scan stitching after
# placement joins each scan_in port straight to its chain's first SI, so
# on run flow-14 those ports met a flop with no buffer, and the hold
# repair had no net of its own on which to place a delay cell: scan_in[15]
# reached the SI of axil_rdata[3] 23 ps early in func at the slow corner.
# Each input port that meets any cell other than a buffer gets one here,
# and the stage stops on any port still left without one. The delay cells
# (HB*) that the hold repair on the trees put between some ports and their
# buffers are buffers too.
puts "ECO: [buffer_input_ports] input ports buffered"
check_port_buffers

# electrical and setup repair
# The setup repair keeps a margin for the hold repair's delay cells and for
# the reroute. On run flow-14 the stage ended at +2.0 ps with 5 ps of
# margin, and sign-off read -19.7 ps on the reroute, on paths through nets
# that the repair had not changed but the detailed router reworked: a gap
# of 21.7 ps, so the margin is 22 ps (runs/eco.rst).
set setup_margin 22
repair_design_all -slew_margin 10 -cap_margin 10
report_stage "after repair_design"
repair_timing_on_placement -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
report_stage "after the setup repair"
# One call of the hold repair leaves endpoints that a second call mends
# (-77 to -23 ps on the tree of flow-13), so it is called until the worst
# hold slack over both modes stops improving, at most four times. The
# margin covers the difference between the placement parasitics of the
# changed nets and their routed extraction.
set hold_margin 10
set hold_slack [worst_slack -min]
for {set call 1} {$call <= 4 && $hold_slack < $hold_margin} {incr call} {
  repair_timing_on_placement -hold -hold_margin $hold_margin
  set previous $hold_slack
  set hold_slack [worst_slack -min]
  puts [format "ECO hold repair %d: worst hold slack %.2f ps over both modes" $call $hold_slack]
  if {$hold_slack <= $previous} break
}
report_stage "after the hold repair"
# Endpoints that the hold repair reports and leaves get a delay cell of
# their own (hold_cells.tcl).
source flow/scripts/hold_cells.tcl
set hold_cells [insert_hold_delay_cells $hold_margin $setup_margin]
puts "ECO: [llength $hold_cells] delay cells on endpoints that the hold repair left"
if {[llength $hold_cells]} {
  report_stage "after the delay cells"
  # A delay cell beside its load leaves the old wire to be driven into the
  # cell's input. On run flow-17 the scan_in[4] port buffer drove 33 fF of
  # rerouted wire into eco_hold_cell_012126, whose input sign-off read at
  # 378 ps of slew against 320; the placement estimate of that net gave
  # 295 ps, over the 10% margin. The electrical repair therefore runs
  # again over the design, with a 20% slew margin.
  repair_design_all -slew_margin 20 -cap_margin 10
  report_stage "after the repair of the delay cells' nets"
}
# Setup is repaired once more without removing buffers and with the same
# margin, so that the delay cells stay (the hold repair had taken setup from 0 to -3.9 ps on run
# flow-14).
repair_timing_on_placement -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_passes 10
report_stage "after the second setup repair"
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/eco_setup_after.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/eco_hold_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/eco_hold_fast_after.rpt
report_checks -path_delay min -scenes shift_slow -group_path_count 5 > $report_dir/eco_hold_shift_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt

# rail feeds
# Every M2 rail gets a V2 stack within one strap pitch (5.4 um) of each of
# its points, and clock-tree cells at the one-sided end of a rail beside
# an SRAM's halo move past the rail's first stack (rail_feed.tcl). Since
# grt.tcl does this before routing, the step here finds only what the
# repairs above leave; on the routes of runs flow-18 and flow-19, built
# without it, it added 28 feed shapes and moved 687 cells.
source flow/scripts/rail_feed.tcl
set feed_shapes {}
foreach supply {VDD VSS} {
  set fed [feed_unfed_rails [$block findNet $supply] 5.4]
  lappend feed_shapes {*}$fed
  puts "ECO: [llength $fed] shapes added to feed the $supply rails"
  if {[report_unfed_rails [$block findNet $supply] 5.4]} {
    error "$supply rails are left with points over 5.4 um from a V2"
  }
}
# The bound is 4 um: in trial ir-clock-cells on the tree stage's database,
# 26 clock-tree cells could not pass their stack within 3 um, among them
# the trim and leaf buffers at the column store's east edge, and 3 within
# 4 um; 5 um changed no figure (runs/power_grid.rst).
set rail_moves [move_row_end_clock_cells 0.5 4.0]
puts "ECO: [llength $rail_moves] cells moved to take clock-tree cells off the one-sided ends of rails"

# legalize only new, resized and moved cells
set added_cells 0
set resized_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added_cells
  } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } elseif {[lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells locked, $added_cells added, $resized_cells resized and [llength $rail_moves] moved cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# find the nets whose pins changed or moved
set removed_cells 0
dict for {name item} $before_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set moved_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$master eq [[$inst getMaster] getName]} {
      incr moved_cells
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}

# the sampled nets that the repair left alone keep their extraction
set compared 0
set replaced {}
dict for {name cap} $sampled_caps {
  if {[dict exists $changed_nets $name] || [$block findNet $name] eq "NULL"} continue
  incr compared
  set now [wire_cap $name]
  if {abs($now - $cap) > 1e-4} {
    lappend replaced "$name $cap -> $now fF"
  }
}
puts "ECO: $compared sampled nets left alone, [llength $replaced] with other wire capacitance than extracted"
if {[llength $replaced]} {
  error "the repair replaced the extraction of untouched nets: [join [lrange $replaced 0 9] {, }]"
}

# share of the die that is rerouted
# Every 10 um tile that a changed net's pins span counts as rerouted.
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]
set touched {}
dict for {name net} $changed_nets {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  if {![llength $boxes]} continue
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  for {set column [expr {$x_min / $tile}]} {$column <= $x_max / $tile} {incr column} {
    for {set row [expr {$y_min / $tile}]} {$row <= $y_max / $tile} {incr row} {
      dict set touched $column,$row 1
    }
  }
}
# count the added cells by master
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict incr added_masters "[[$inst getMaster] getName] [regsub {\d+$} $name {}]"
  }
}
dict for {key count} $added_masters {
  lassign $key master prefix
  puts "ECO: added $count $master named $prefix*"
}
set changed_cells [expr {$added_cells + $resized_cells + $moved_cells + $removed_cells}]
puts "ECO: $changed_cells cells changed ($added_cells added, $resized_cells resized, $moved_cells moved, $removed_cells removed)"
puts [format "ECO: %d of %d nets with changed or moved pins (%.2f%%), spanning %d of %d tiles of 10 um (%.1f%% of the die)" \
  [dict size $changed_nets] $nets [expr {100.0 * [dict size $changed_nets] / $nets}] \
  [dict size $touched] [expr {$columns * $rows}] [expr {100.0 * [dict size $touched] / ($columns * $rows)}]]

# The nets whose pins changed or moved lose their wires here, so that a
# routed database that the repairs left as it was is not routed again;
# otherwise eco_route.tcl routes every net again.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_stage eco_repair
