# Partition timing from the hand-off netlist, SPEF and SDC

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
# The paths of these ports are written out in full in the log.
set reported_ports {ce_tvalid ce_tready rpt_tready rpt_tvalid axil_wvalid axil_rvalid}

# libraries of the corner
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# kit views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}

# netlist, parasitics and the functional SDC
puts "partition: reading $view_dir/quoll_svd.v"
read_verilog $view_dir/quoll_svd.v
link_design quoll_svd
puts "partition: reading $view_dir/quoll_svd_$corner.spef"
read_spef $view_dir/quoll_svd_$corner.spef
report_parasitic_annotation -report_unannotated
set ::clock_tree_built 1
read_sdc $view_dir/quoll_svd_func.sdc
set_propagated_clock [all_clocks]

# Write the slack of each port's worst path from or to each clock, and the
# time at the port: the data arrival for an input, the data arrival at the
# pin for an output. An input's clock is the one that captures it, an
# output's the one that launches it; ce_tready has paths from both. Each
# line also names the clock of the port's own input or output delay, which
# the read-back top gives its port.
#
# Every port but the clocks is read back. The two reset inputs are bounded
# by set_max_delay -ignore_clock_latency in the SDC, so their paths have
# no clock edge to compare, and they are left out (integration notes,
# table of the ports). Ports that the SDC holds by case analysis have no
# path, here or in the model, and the top checks that too.
set reset_ports {rst_n cfg_rst_n}
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $reset_ports} {
    lappend ports $name
  }
}
set result [open $view_dir/readback_partition_$corner.txt w]
set timed_ports 0
set lines 0
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  set found 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach check {max min} {
      if {$direction eq "input"} {
        set path_args [list -from [get_ports $port] -to $clock]
      } else {
        set path_args [list -from $clock -to [get_ports $port]]
      }
      set ends [find_timing_paths {*}$path_args -path_delay $check -sort_by_slack]
      if {[llength $ends] == 0} continue
      incr found
      set end [lindex $ends 0]
      set points [get_property $end points]
      if {$direction eq "input"} {
        set time [get_property [lindex $points 0] arrival]
        set port_clock [get_name [get_property $end startpoint_clock]]
      } else {
        set time [get_property [lindex $points end] arrival]
        set port_clock [get_name [get_property $end endpoint_clock]]
      }
      set slack [get_property $end slack]
      puts $result [list $port $clock_name $check [format %.2f $slack] [format %.2f $time] $port_clock \
        [get_full_name [get_property $end endpoint]]]
      incr lines
      if {$port in $reported_ports} {
        puts "partition: $port $clock_name $check slack [format %.2f $slack] ps, time at the port [format %.2f $time] ps"
        report_checks {*}$path_args -path_delay $check -format full_clock_expanded
      }
    }
  }
  if {$found > 0} {
    incr timed_ports
  }
  if {$direction eq "output"} {
    puts $result [list load $port [format %.4f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]]
  }
}
puts "partition: $timed_ports of [llength $ports] ports timed, $lines paths"
foreach port $reported_ports {
  if {$port ni $ports} {
    error "no port $port"
  }
}
if {$timed_ports == 0} {
  error "no port is timed"
}

# Write the spread from the earliest to the latest arrival at each output,
# which the model's clock-to-output arcs do not carry.
set arrivals {}
foreach check {max min} {
  foreach end [find_timing_paths -to [all_outputs] -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    dict set arrivals $name $check [get_property [lindex [get_property $end points] end] arrival]
  }
}
set widest 0.0
set widest_port ""
dict for {name times} $arrivals {
  if {![dict exists $times max] || ![dict exists $times min]} continue
  set spread [expr {[dict get $times max] - [dict get $times min]}]
  puts $result "spread $name [format %.2f [dict get $times max]] [format %.2f [dict get $times min]] [format %.2f $spread]"
  if {$spread > $widest} {
    set widest $spread
    set widest_port $name
  }
}
puts "partition: [dict size $arrivals] outputs timed, widest spread [format %.2f $widest] ps at $widest_port"
close $result
puts "partition: wrote $view_dir/readback_partition_$corner.txt"
