# Quoll-SVD ECO reroute
#
# Routes the nets whose wires eco.tcl removed (its changed nets and the
# untouched nets that cross a changed area), on the database that it
# saved, and places the filler. Split from the repairs so that the reroute
# can run again without them.

source flow/scripts/load.tcl
source flow/scripts/eco_wires.tcl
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

# The nets named in the report and the nets whose wires cross a violation's
# box within 1 um on any layer: their wires are removed for another route.
proc nets_at_violations {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $dbu
  set file [open $drc_report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets $name $net
  }
  set regions {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend regions [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] 1 9]
  }
  set crossing [nets_crossing_regions $regions $nets]
  puts "ECO reroute: [dict size $nets] nets named at [llength $regions] violations, [dict size $crossing] more crossing them"
  return [dict merge $nets $crossing]
}

if {[design_is_routed]} {
  puts "ECO reroute: every net has its wires, nothing to reroute"
} else {
  # The whole design is routed globally again, with the layers and the
  # reduction of grt.tcl, so that every net, new ones included, has guides;
  # the nets that keep their wires keep them, and the detailed router
  # routes those without.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $report_dir/eco_congestion.rpt
  stage_note "global reroute done"

  # On run flow-18 the reroute reached 673 violations in five passes and
  # then kept them for 60, so each route stops after 20 passes. Violations
  # left then lose the wires of their nets and of the nets crossing them,
  # and the route runs again, at most twice.
  #
  # The router can also stop on a pin next to a moved cell that it finds
  # without access (DRT-1231), on a net that the ECO did not touch. The
  # error's message is its code alone, and the pin is named only in the
  # router's output, which is copied into a string as it goes (on run
  # flow-18 the log file did not yet hold the message when the stage read
  # it). That net's wires are then removed too and the route is run again,
  # at most five times.
  set access_retries 0
  set cleanups 0
  while {1} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set pin_name ""
      if {[string match *DRT-1231* $message]} {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
      }
      if {[incr access_retries] > 5 || $pin_name eq ""} {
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
      continue
    }
    set violations [routing_violations $drc_report $output]
    stage_note "detailed route $cleanups ends with $violations violations"
    if {$violations == 0 || $cleanups >= 2} break
    incr cleanups
    set nets [nets_at_violations $drc_report]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # The nets keep the guides of the global reroute.
  }
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  if {$violations > 0} {
    puts "ECO reroute: $violations routing violations are left ($drc_report)"
  }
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
