# Quoll-SVD ECO reroute
#
# Routes the database that eco.tcl saved again, every net, and places the
# filler. Split from the repairs so that the route can run again without
# them. This is the design's only complete detailed route: the route stage
# runs the router's passes 0 and 1 alone, for the ECO's extraction.
#
# Why every net: at this size the detailed router's first pass goes over
# the whole die whatever the number of nets to route, so an incremental
# reroute costs about as much as a full one, and it did not finish here.
# On run flow-18 the reroute of the 2,859 changed nets stayed at 673
# violations for 59 passes, nearly all against the kept wires of untouched
# nets beside moved cells and across new feed stacks. On run flow-19,
# with those untouched nets rerouted too (16,376 nets), each route passed
# over the die twice (37 and 42 min) and then stopped with DRT-1231 on the
# M2 scan pin of an untouched SDFHx1 flop, twice, so that the stage was
# stopped after three hours (runs/flow19.rst). The first route of the same
# netlist reached 0 violations in seven passes and 1 h 39 min (run
# flow-18), without DRT-1231.

source flow/scripts/load.tcl
source flow/scripts/drt_windows.tcl
load_stage eco_repair

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set drc_report $report_dir/eco_drc.rpt

# peak resident memory of this session
proc peak_memory_gb {} {
  set status [open /proc/[pid]/status]
  set text [read $status]
  close $status
  regexp {VmHWM:\s+(\d+)} $text -> kilobytes
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

proc stage_note {label} {
  puts "ECO reroute: $label ([clock format [clock seconds] -format %H:%M:%S -gmt 1] UTC, peak [peak_memory_gb] GB)"
}

# The violations of the last detailed route: the report's entries, or the
# router's last count when it wrote no report. Neither found is an error.
proc routing_violations {drc_report output} {
  if {[file exists $drc_report]} {
    set file [open $drc_report]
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

# The route stage stops after the router's pass 1 (route.tcl), so its
# wires carry violations whatever the repairs changed, and every net is
# routed again here.
# global route with the layers and the reduction of grt.tcl, then every
# signal and clock wire is removed and the detailed router routes all
# The detailed route follows this global route, so its congestion table and
# report are the ones that the overflow check reads.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $report_dir/eco_congestion.rpt
stage_note "global reroute done"
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO reroute: wires of $removed nets removed, every net is routed again"

# The router routes every net in windows of 15 gcells (drt_windows.tcl).
# A pin that the router finds without access (DRT-1231) costs its net's
# wires, and the route is run again, at most three times. The error's
# message is its code alone, and the pin is named only in the router's
# output, which is copied into a string as it goes (on run flow-18 the
# log file did not yet hold the message when the stage read it).
set access_retries 0
while {1} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {route_in_windows 15 64 -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pin_name ""
  if {[string match *DRT-1231* $message]} {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
  }
  if {[incr access_retries] > 3 || $pin_name eq ""} {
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
  puts "ECO reroute: [$net getName] loses its wires after: $message"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [routing_violations $drc_report $output]
stage_note "detailed route ends with $violations violations"
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
if {$violations > 0} {
  puts "ECO reroute: $violations routing violations are left ($drc_report)"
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
