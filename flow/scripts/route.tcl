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
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# checkpoint of the routed wires before the checks and the filler
save_stage route_unfilled
if {![design_is_routed]} {
  error "nets are left unrouted"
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
