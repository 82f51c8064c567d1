# Quoll-SVD timing ECO on the routed database

source flow/scripts/load.tcl
load_stage route

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
# The platform's *xp* pattern also bars the four delay cells, which give
# three to four times a BUFx2's delay in the same width. On the tree of run
# flow-13 one hold repair with them took 4,005 buffers to -77 ps, where
# BUFx2 alone took 13,577 to -115 ps (runs/clock_tree.rst).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# parasitics
# The repair runs on placement parasitics, as in the tree stage: with the
# extracted SPEF read, or with global-route parasitics, repair_timing stops
# on the routed database with EST-0104 (inconsistent parasitics state).
# The extracted timing before and after the ECO is final.tcl's.
puts "before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/eco_hold_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/eco_setup_before.rpt

# repair
# Fillers come out first, so that new and resized cells find room. Hold is
# repaired first with the margin of the tree stage, then setup, which keeps
# the hold repair's buffers.
remove_fillers

# cells before the repair, with the nets on their pins
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

estimate_parasitics -placement
global_route -start_incremental
# One call of the hold repair leaves endpoints that a second call mends
# (-77 to -23 ps on the tree of flow-13), so it is called until the worst
# hold slack stops improving, at most four times.
set hold_slack [worst_slack -min]
for {set call 1} {$call <= 4 && $hold_slack < 0} {incr call} {
  repair_timing -hold -hold_margin 10
  set previous $hold_slack
  set hold_slack [worst_slack -min]
  puts [format "ECO hold repair %d: worst hold slack %.2f" $call $hold_slack]
  if {$hold_slack <= $previous} break
}
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement

# wires of every cell that was added, resized, moved or joined to another
# net, which a removed buffer leaves behind
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $nets eq [pin_nets $inst]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
set removed_cells 0
dict for {name item} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "ECO: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $changed_nets] nets to reroute"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# reroute
# The router can stop on a pin next to a moved cell that it finds without
# access (DRT-1231), on a net that the ECO did not touch. That net's wires
# are then removed too and the route is run again, at most five times.
set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} break
  # The error's message is its code alone; the pin is named in the log.
  set pin_name ""
  if {[string match *DRT-1231* $message] && [file exists $flow_dir/logs/eco.log]} {
    set log [open $flow_dir/logs/eco.log]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $log
  }
  if {$attempt >= 5 || $pin_name eq ""} {
    error "ECO detailed route: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO detailed route: $message, and pin $pin_name has no net"
  }
  set net [$iterm getNet]
  puts "ECO: [$net getName] loses its wires after: $message"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}

# filler
# The placer needs fillers of every Vt in the rows, since SLVT cells carry
# an implant of their own.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage eco
