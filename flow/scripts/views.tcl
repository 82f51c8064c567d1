# Quoll-SVD hand-off views

# One corner is loaded in each session, because with both loaded the fast
# view takes the slow corner's clock-to-output times.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set view_dir $flow_dir/views
file mkdir $view_dir

# libraries of the corner
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}

# routed design
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_spef $flow_dir/final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Take the drivers off the inputs, since the model would otherwise count
# the SDC's driving cell into every arc from an input.
set_drive 0 [all_inputs]

# timing model
write_timing_model -scene $corner -library_name quoll_svd_$corner -cell_name quoll_svd \
  $view_dir/quoll_svd_$corner.lib
puts "wrote $view_dir/quoll_svd_$corner.lib"

# abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/quoll_svd.lef
  file copy -force $flow_dir/final.v $view_dir/quoll_svd.v
  file copy -force $flow_dir/final.spef $view_dir/quoll_svd.spef
  file copy -force $flow_dir/final.gds $view_dir/quoll_svd.gds
  file copy -force $::env(FLOW_SDC) $view_dir/quoll_svd_func.sdc
  file copy -force $::env(FLOW_SHIFT_SDC) $view_dir/quoll_svd_scan_shift.sdc
  puts "wrote $view_dir/quoll_svd.lef and copied the netlist, SPEF, GDS and SDC"
}
