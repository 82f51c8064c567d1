# Quoll-SVD clock trees

source flow/scripts/load.tcl
load_stage stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# clock pins of the SRAMs
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins come off the clock net here and
# are hung on the register tree once it is built.
set macro_clock_pins {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] [[$iterm getMTerm] getName] has no clock net"
      }
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clock_pins] SRAM clock pins taken off the clock nets"

# tree
# Clock wires are estimated on M5, the layer that carries the trunks, rather
# than with the platform's average of 51 ohm/um. The SLVT buffers keep the
# insertion delay of about 21,000 sinks within the plan's 320 ps.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Find the net at the head of a buffered clock net: the one driven by the
# clock port or by a clock gate.
proc clock_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no head for clock net [$net getName]"
}

# ungated tree nets
# Every net that a tree buffer drives under the clock port's own branch can
# take an SRAM: the leaves to the registers, the nets to the clock gates and
# the trunks. Each sink of such a net is a point where the net's wire lies.
set tree_points {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set head [clock_head $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend tree_points [list $net $head $x $y]
  }
}
puts "[llength $tree_points] sinks on the ungated tree nets"

# SRAMs onto the register tree
# Each SRAM clock pin gets a strong buffer of its own beside the pin, driven
# from the ungated tree net that passes nearest. The SRAM clock pin alone is
# about 25 fF, which a tree net could not carry over a long wire.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set twin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set twins {}
set twin_index 0
foreach item $macro_clock_pins {
  lassign $item iterm root
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach point $tree_points {
    lassign $point net head x y
    if {$head ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree net under $root for [$inst getName]"
  }
  set twin [odb::dbInst_create $block $twin_master clkbuf_sram_$twin_index]
  set twin_net [odb::dbNet_create $block clknet_sram_$twin_index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $best
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  set twin_x [expr {[$box xMin] - 2 * $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set twin_x [expr {[$box xMax] + 2 * $dbu}]
  }
  $twin setLocation $twin_x $pin_y
  $twin setPlacementStatus PLACED
  lappend twins [list $twin $iterm]
  incr twin_index
  puts [format "%s %s on a twin on %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM clock arrival
# A twin that arrives more than 15 ps after the registers' mean takes its
# input one tree level higher, at most three times, so that the SRAM
# inputs keep their hold margin without hold buffers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  set target [mean_clock_arrival clk slow]
  set moved 0
  foreach item $twins {
    lassign $item twin iterm
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}]
    set tap [[$twin findITerm A] getNet]
    puts [format "round %d: %s at %.1f ps, mean %.1f ps, tap %s" $round [$twin getName] $arrival $target [$tap getName]]
    if {$round == 3 || $arrival - $target <= 15.0} continue
    set driver [net_driver $tap]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [$driver getName]]} continue
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Give the earliest and latest clock arrival of a clock at a corner, in ps,
# from the timer's latency report.
proc tree_latency {clock_name scene} {
  global report_dir
  set file_name $report_dir/cts_latency_$clock_name.$scene.rpt
  report_clock_latency -clocks $clock_name -scenes $scene -digits 1 > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no latency line for $clock_name at $scene:\n$text"
}

# insertion delay of cfg_clk
# The SoC matches the two clock pins, so cfg_clk must reach its registers
# within 30 ps of clk. Its tree is far smaller, so delay buffers go between
# the cfg_clk port and its root buffer until the means agree.
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delay_buffers 0
set buffer_delay 24.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
for {set round 0} {$round < 6 && $gap > 12.0} {incr round} {
  set count [expr {max(1, int(round($gap / $buffer_delay)))}]
  puts [format "cfg_clk mean arrival %.1f ps behind clk, adding %d delay buffers" $gap $count]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$cfg_port_net getName] -buffer_name cfg_clk_delay_$delay_buffers \
      -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2.0}]]
    incr delay_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  set previous_gap $gap
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
  set buffer_delay [expr {max(5.0, ($previous_gap - $gap) / $count)}]
}
puts [format "cfg_clk mean arrival %.1f ps behind clk after %d delay buffers" $gap $delay_buffers]
if {$gap > 30.0 || $gap < -30.0} {
  error [format "cfg_clk arrives %.1f ps from clk after %d delay buffers" $gap $delay_buffers]
}

# tree report
# The plan allows 320 ps of insertion and 30 ps of skew at the slow corner.
set tree_report [open $report_dir/cts_trees.rpt w]
puts $tree_report [format "%-8s %-5s %9s %9s %9s %9s" clock corner early_ps mean_ps late_ps skew_ps]
foreach scene {slow fast} {
  foreach clock_name {clk cfg_clk} {
    lassign [tree_latency $clock_name $scene] early late
    set mean [mean_clock_arrival $clock_name $scene]
    puts $tree_report [format "%-8s %-5s %9.1f %9.1f %9.1f %9.1f" $clock_name $scene $early $mean $late [expr {$late - $early}]]
  }
}
puts $tree_report "cfg_clk delay buffers: $delay_buffers"
close $tree_report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $report_dir/cts_trees.rpt
  report_clock_skew -setup -scenes $scene -digits 1 >> $report_dir/cts_trees.rpt
}

# checkpoint of the tree before the repairs
save_stage cts_tree

# timing repair with the tree
# Hold is repaired at the fast corner with a margin for the SRAM inputs,
# whose typical-only views carry the larger derate.
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage cts

# reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/cts_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $report_dir/cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
