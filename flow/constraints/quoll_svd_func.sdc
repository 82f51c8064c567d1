# Quoll-SVD functional mode

# Times are in ps and loads in fF, the units of the kit's standard-cell Liberty.

# clk
set clk_period 889
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk
# The SoC divides cfg_clk from the source of clk, so its rising edges fall on
# every other clk edge. The two clocks are timed together, with no exception.
create_clock -name cfg_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports cfg_clk]

# uncertainty
set setup_uncertainty 27
set hold_uncertainty 10
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Add the integration limit on skew between the clk and cfg_clk ports
# (15 ps, the specification's) to the paths that cross between them.
set port_skew 15
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM macros
# The kit gives the SRAMs a typical view only, so they carry 10% of derate.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# test controls
# Hold scan_en low, because functional mode never shifts. The scan_shift
# mode times the other value.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because functional mode never bypasses the reset
# synchronizers. The scan_shift mode times the other value.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports ce_tready]
set_load 10 [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_load 10 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_load 4 [get_ports {scan_out[*]}]

# clock references
# Port budgets count from the mean clock arrival at the registers. Before the
# tree is built this is the ideal clock edge.
set clk_reference [list -clock clk]
set cfg_clk_reference [list -clock cfg_clk]
if {[file exists /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
}
if {[llength [info commands at_mean_arrival]] > 0} {
  set clk_reference [at_mean_arrival clk]
  set cfg_clk_reference [at_mean_arrival cfg_clk]
}

# channel estimates (clk)
set ce_inputs [get_ports {ce_tvalid ce_tdata[*] ce_tuser[*] ce_tlast}]
set_input_delay {*}$clk_reference -max 360 $ce_inputs
set_input_delay {*}$clk_reference -min 0 $ce_inputs
set_output_delay {*}$clk_reference -max 360 [get_ports ce_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports ce_tready]

# reports (clk)
set_input_delay {*}$clk_reference -max 480 [get_ports rpt_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports rpt_tready]
set rpt_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set_output_delay {*}$clk_reference -max 480 $rpt_outputs
set_output_delay {*}$clk_reference -min 0 $rpt_outputs

# configuration (cfg_clk)
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$cfg_clk_reference -max 890 $axil_inputs
set_input_delay {*}$cfg_clk_reference -min 0 $axil_inputs
set_output_delay {*}$cfg_clk_reference -max 890 $axil_outputs
set_output_delay {*}$cfg_clk_reference -min 0 $axil_outputs

# resets
# Both resets are asynchronous at the pins and reach only the clear pins of
# their synchronizer's first two flops, since test_mode is held low. The
# path is bounded to one period of its own clock, and has no hold check
# because the synchronizer releases the reset on a later edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# Shift is off in this mode, so these only keep the scan pins constrained.
# Half a clk period is given to the outside.
set_input_delay {*}$clk_reference -max [expr {$clk_period / 2}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_reference -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$clk_reference -max [expr {$clk_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]
