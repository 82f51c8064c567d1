# Quoll-SVD electrical repair on the full reroute's extraction
#
# eco_route.tcl routes every net again, so the slew, capacitance and fanout
# that sign-off reads are those of that route, and the repairs in eco.tcl
# were made on the extraction of an earlier one. This stage extracts the
# rerouted database, repairs slew, capacitance and fanout there in both
# modes at both corners, places the new and resized cells in the gaps that
# the filler held, with every other cell locked, and routes only the nets
# whose pins changed or moved. Every other net keeps its wires.

set_mode func
source flow/scripts/load.tcl
source flow/scripts/ports.tcl
source flow/scripts/modes.tcl
source flow/scripts/drt_windows.tcl
define_shift_scenes
set scenes {slow fast shift_slow shift_fast}

set report_dir $flow_dir/reports
file mkdir $report_dir
set drc_report $report_dir/eco_slew_drc.rpt

proc peak_memory_gb {} {
  set status [open /proc/[pid]/status]
  set text [read $status]
  close $status
  regexp {VmHWM:\s+(\d+)} $text -> kilobytes
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

proc stage_note {label} {
  puts "ECO slew: $label ([clock format [clock seconds] -format %H:%M:%S -gmt 1] UTC, peak [peak_memory_gb] GB)"
}

# extraction
# In an openroad session of its own, as in eco.tcl, because the extractor
# writes its RC network into the block, which this stage saves.
set extract_script $flow_dir/eco_slew_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $flow_dir/eco.odb]
puts $script {define_process_corner -ext_model_index 0 X}
puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $script [list write_spef $flow_dir/eco.spef]
close $script
puts "extracting $flow_dir/eco.odb"
exec openroad -threads [thread_count] -no_init -no_splash -exit \
  -log $flow_dir/logs/eco_slew_extract.log $extract_script >@ stdout 2>@ stderr

# design, parasitics and constraints, read as in eco.tcl
read_db $flow_dir/eco.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
proc read_parasitics {} {
  global flow_dir scenes
  foreach scene $scenes {
    read_spef -corner $scene $flow_dir/eco.spef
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

# Pins over their slew and capacitance limits and drivers over their
# fanout limit, in every scene, with each mode's case analysis in place, as
# sign-off judges them. The report is written and its violators counted.
proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {\(VIOLATED\)} $text]
}
set before [electrical_violations $report_dir/eco_slew_electrical_before.rpt]
puts "ECO slew: $before electrical violations on the reroute's extraction"
report_scene_slacks "on the reroute's extraction" $scenes eco_slew 2

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# record the cells and the nets' pins before the repair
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

# repair
# The nets that the repair changes get placement parasitics, and every
# other net keeps its extraction; estimate_parasitics is never called (see
# eco.tcl). The slew margin of 20% is that of eco.tcl's second repair,
# which covers the difference between a changed net's placement estimate
# and its routed extraction.
est::set_parasitics_src placement
repair_design_all -slew_margin 20 -cap_margin 10
set after_repair [electrical_violations $report_dir/eco_slew_electrical_repaired.rpt]
puts "ECO slew: $after_repair electrical violations after the repair, the changed nets estimated"
report_scene_slacks "after the repair" $scenes eco_slew 2

# legalize only new and resized cells
set added_cells 0
set resized_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added_cells
  } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO slew: [llength $locked] cells locked, $added_cells added and $resized_cells resized cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets whose pins changed or moved
set changed_nets {}
set moved_cells 0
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
if {$moved_cells > 0} {
  error "$moved_cells locked cells moved in the legalization"
}
set removed_cells 0
dict for {name item} $before_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict incr added_masters [[$inst getMaster] getName]
  }
}
dict for {master count} $added_masters {
  puts "ECO slew: added $count $master"
}
puts "ECO slew: $added_cells cells added, $resized_cells resized, $removed_cells removed; [dict size $changed_nets] nets changed"
if {[dict size $changed_nets] == 0} {
  puts "ECO slew: the repair changed no net"
}

# incremental route
# The changed nets lose their wires and are routed globally, beside the
# wires of every other net, with the layers and the reduction of grt.tcl;
# the global router routes only nets without wires. The detailed router
# then routes them. Nets that it leaves in a violation lose their wires
# and are routed again once more; a pin without access
# (DRT-1231) costs its net's wires likewise, at most three times. Each
# detailed route passes over the whole die, in windows of 15 gcells in its
# first three passes (drt_windows.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The nets named as sources of the violations in the router's report.
proc violation_nets {report} {
  global block
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc violation_count {report output} {
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    return [regexp -all {violation type:} $text]
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "the detailed route wrote no DRC report and no violation count"
  }
  return [lindex $counts end]
}

set to_route [dict values $changed_nets]
set round 0
set access_retries 0
set violations 0
while {[llength $to_route] > 0} {
  incr round
  set removed [destroy_wires $to_route]
  puts "ECO slew: route round $round, wires of $removed nets removed, [llength $to_route] nets to route"
  global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $report_dir/eco_slew_congestion_$round.rpt
  stage_note "global route of round $round done"
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {route_in_windows 15 64 -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pin_name ""
    if {[string match *DRT-1231* $message]} {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
    }
    if {[incr access_retries] > 3 || $pin_name eq ""} {
      error "ECO slew detailed route: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO slew detailed route: $message, and pin $pin_name has no net"
    }
    puts "ECO slew: [[$iterm getNet] getName] loses its wires after: $message"
    set to_route [list [$iterm getNet]]
    continue
  }
  set violations [violation_count $drc_report $output]
  stage_note "detailed route of round $round ends with $violations violations"
  # checkpoint of each round's wires, before the filler
  save_stage eco_slew_round$round
  if {$violations == 0 || $round >= 2} break
  set to_route [violation_nets $drc_report]
  if {![llength $to_route]} break
}
if {![design_is_routed]} {
  error "nets are left unrouted after the slew ECO"
}
if {$violations > 0} {
  puts "ECO slew: $violations routing violations are left ($drc_report)"
}

# filler
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage eco_slew
