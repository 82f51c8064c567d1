# Quoll-SVD detailed routing

source flow/scripts/load.tcl
load_stage grt

set report_dir $flow_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

# route
# ASAP7's technology LEF has no antenna rules, so no diodes are inserted.
#
# This route gives the ECO stage its extraction and nothing more: the ECO
# repairs on it and then routes every net again (eco_route.tcl), so the
# wires of this route do not reach the GDS. The router's first pass routes
# every net, and its later passes only mend spacing and shorts in small
# windows, so this stage stops early. The last pass given is 1, which
# runs passes 0 and 1. Both route every net in windows of 15 gcells, which
# keeps the router's memory within a 48 GB machine (drt_windows.tcl).
source flow/scripts/drt_windows.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
route_in_windows 15 1 \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# checkpoint of the routed wires before the checks and the filler
save_stage route_unfilled

# Every net with two or more pins needs wires for the extraction. Nets
# without them are counted and named; the ECO's reroute must route them.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route: [llength $unrouted] nets without wires after passes 0 and 1"
if {[llength $unrouted]} {
  puts "route: first nets without wires: [lrange $unrouted 0 19]"
}

# filler
# Decap cells go in first, then fillers close every gap in the rows.
# The placer needs fillers of every Vt in the rows, since SLVT cells carry
# an implant of their own.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

save_stage route
