# Read-back top on the abstract and the timing model

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set failures 0

# kit views, the abstract and the model
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
puts "top: reading $view_dir/quoll_svd.lef"
read_lef $view_dir/quoll_svd.lef
foreach vt {LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
}
puts "top: reading $view_dir/quoll_svd_$corner.lib and $view_dir/quoll_svd_${corner}_min.lib"
read_liberty -max $view_dir/quoll_svd_$corner.lib
read_liberty -min $view_dir/quoll_svd_${corner}_min.lib

# The read-back top holds the partition alone, with each of its ports on a
# top port of the same name. It is written from the netlist's ports.
set netlist_ports {}
set file [open $view_dir/quoll_svd.v]
set text [read $file]
close $file
set declarations [string range $text 0 [string first "\n wire " $text]]
foreach {match direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $declarations] {
  if {$range eq ""} {
    dict set netlist_ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $netlist_ports] == 0} {
  puts "FAIL pins: no port in $view_dir/quoll_svd.v"
  exit 1
}
set names {}
set lines {}
foreach {match direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $declarations] {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
set top_file $view_dir/readback_top.v
set file [open $top_file w]
puts $file "// Read-back top, written by tests/cases/views_readback/top.tcl from the netlist's ports"
puts $file "module quoll_svd_readback ([join $names {, }]);"
puts $file [join $lines "\n"]
puts $file "  quoll_svd u_quoll_svd ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
puts "top: wrote $top_file with [llength $names] ports"
read_verilog $top_file
link_design quoll_svd_readback

# abstract against the model and the netlist
# The three must have the same ports with the same directions, and the
# abstract the two supplies besides.
set master [[ord::get_db] findMaster quoll_svd]
set lef_pins {}
foreach term [$master getMTerms] {
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
set model_cell [get_lib_cells quoll_svd_$corner/quoll_svd]
set model_pins {}
set model_names [lmap pin [get_lib_pins -of_objects $model_cell] {get_property $pin name}]
foreach pin [get_lib_pins -of_objects $model_cell] {
  set name [get_property $pin name]
  if {[lsearch -glob $model_names "$name\\\[*"] < 0} {
    dict set model_pins $name [get_property $pin direction]
  }
}
set mismatches {}
dict for {name direction} $netlist_ports {
  foreach {view pins} [list LEF $lef_pins model $model_pins] {
    if {![dict exists $pins $name]} {
      lappend mismatches "$name missing in the $view"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend mismatches "$name is [dict get $pins $name] in the $view"
    }
  }
}
foreach {view pins extra} [list LEF $lef_pins {VDD VSS} model $model_pins {}] {
  dict for {name direction} $pins {
    if {![dict exists $netlist_ports $name] && $name ni $extra} {
      lappend mismatches "$name of the $view is no port of the netlist"
    }
  }
  foreach name $extra {
    if {![dict exists $pins $name]} {
      lappend mismatches "$name missing in the $view"
    }
  }
}
puts "top: [dict size $netlist_ports] netlist ports, [dict size $lef_pins] LEF pins, [dict size $model_pins] model pins"
if {[dict size $netlist_ports] == 0 || [llength $mismatches] > 0} {
  puts "FAIL pins: [dict size $netlist_ports] ports read, [llength $mismatches] mismatches: [lrange $mismatches 0 9]"
  incr failures
} else {
  puts "PASS pins: the netlist, the LEF and the model have the same ports with the same directions"
}

# outline and area
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set area [get_property $model_cell area]
if {abs($width - 289.602) < 0.0005 && abs($height - 231.660) < 0.0005 && abs($area - $width * $height) < 0.01} {
  puts [format "PASS outline: %.3f x %.3f um, model area %.3f um2" $width $height $area]
} else {
  puts [format "FAIL outline: %.3f x %.3f um, model area %.3f um2 (289.602 x 231.660 frozen)" $width $height $area]
  incr failures
}

# constraints of the functional mode
# The port delays are 0 at the top's ports, so that the time at each
# partition pin can be compared with the partition's own timing.
set clk_period 889
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -setup 42 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 25 -from [get_clocks $launch] -to [get_clocks $capture]
}
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# paths through every port
# Each port gets the load and the clock of its input or output delay that
# the partition's SDC gives it, as the partition's own timing reports them.
set partition_file $view_dir/readback_partition_$corner.txt
if {![file exists $partition_file]} {
  puts "FAIL inputs: no $partition_file from the partition's own timing"
  exit 1
}
set file [open $partition_file]
set partition {}
set port_clocks {}
set ports {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "load" && [llength $line] == 3} {
    set_load [lindex $line 2] [get_ports [lindex $line 1]]
  } elseif {[llength $line] == 7} {
    lassign $line port clock_name check slack time port_clock
    dict set partition $port,$clock_name,$check [list $slack $time]
    dict set port_clocks $port $port_clock 1
  }
}
close $file
if {[dict size $partition] == 0} {
  puts "FAIL inputs: no path in $partition_file"
  exit 1
}
dict for {port clocks} $port_clocks {
  set first 1
  foreach clock_name [dict keys $clocks] {
    set add [expr {$first ? {} : {-add_delay}}]
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay -clock $clock_name 0 {*}$add [get_ports $port]
    } else {
      set_output_delay -clock $clock_name 0 {*}$add [get_ports $port]
    }
    set first 0
  }
}
# Every port but the clocks and the two resets is compared, as in the
# partition's own timing. A port without a path there gets delays on both
# clocks here, so that any arc of the model on it shows as a path.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {rst_n cfg_rst_n}} continue
  lappend ports $name
  if {![dict exists $port_clocks $name]} {
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command -clock clk 0 $port
    $command -clock cfg_clk 0 -add_delay $port
  }
}

# The integration notes ask for 15 ps of margin on the models, so a model
# that shows more margin than the partition has by more than that fails.
# Each port is compared clock by clock: an input with the clock that
# captures it, an output with the clock that launches it, so that an
# output launched from both clocks (ce_tready) is compared path for path.
set optimism_limit 15.0
set compared 0
set worst_optimism -1e9
set worst_path ""
set table [open $view_dir/readback_$corner.txt w]
puts $table [format "%-12s %-8s %-5s %10s %10s %10s %10s %8s" port clock check slack_part time_part slack_top time_top diff]
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach check {max min} {
      if {$direction eq "input"} {
        set path_args [list -from [get_ports $port] -to $clock]
      } else {
        set path_args [list -from $clock -to [get_ports $port]]
      }
      set ends [find_timing_paths {*}$path_args -path_delay $check]
      set in_partition [dict exists $partition $port,$clock_name,$check]
      if {!$in_partition && [llength $ends] == 0} continue
      if {!$in_partition} {
        puts "FAIL $port $clock_name $check: the model has a path that the partition's own timing lacks"
        incr failures
        continue
      }
      if {[llength $ends] == 0} {
        puts "FAIL $port $clock_name $check: no path through the model"
        incr failures
        continue
      }
      lassign [dict get $partition $port,$clock_name,$check] partition_slack partition_time
      set end [lindex $ends 0]
      set points [get_property $end points]
      set slack [get_property $end slack]
      if {$port in {ce_tvalid ce_tready rpt_tready rpt_tvalid axil_wvalid axil_rvalid}} {
        report_checks {*}$path_args -path_delay $check -format full_clock_expanded
      }

      # Compare the margin behind an input pin (slack plus the arrival for
      # setup, slack less the arrival for hold) and the arrival at an output.
      # The arrival at an input counts the driving cell's delay on both
      # sides, on a delay of 0 at the top's port.
      if {$direction eq "input"} {
        set time [get_property [lindex $points 0] arrival]
        if {$check eq "max"} {
          set difference [expr {($partition_slack + $partition_time) - ($slack + $time)}]
        } else {
          set difference [expr {($partition_slack - $partition_time) - ($slack - $time)}]
        }
      } else {
        set time [get_property [lindex $points end] arrival]
        set difference [expr {$partition_time - $time}]
      }
      incr compared
      puts $table [format "%-12s %-8s %-5s %10.2f %10.2f %10.2f %10.2f %8.2f" $port $clock_name $check \
        $partition_slack $partition_time $slack $time $difference]
      set optimism [expr {$direction eq "output" && $check eq "max" ? $difference : -$difference}]
      if {$optimism > $worst_optimism} {
        set worst_optimism $optimism
        set worst_path "$port $clock_name $check"
      }
      if {$optimism > $optimism_limit} {
        puts [format "FAIL %s %s %s: the model shows %.2f ps more margin than the partition has" $port $clock_name $check $optimism]
        incr failures
      }
    }
  }
}
puts [format "top: %d paths compared, the model's largest optimism %.2f ps (%s)" $compared $worst_optimism $worst_path]
if {$compared != [dict size $partition]} {
  puts "FAIL inputs: [dict size $partition] paths in $partition_file, $compared compared"
  incr failures
}
close $table
puts "top: wrote $view_dir/readback_$corner.txt"

if {$failures > 0} {
  puts "READBACK FAIL $corner: $failures failures"
  exit 1
}
puts "READBACK PASS $corner"
