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

# leaf nets of the register tree
# A leaf net is driven by a tree buffer and reaches register clock pins.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master_name]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net [clock_head $net] $x $y]
}
puts "[llength $leaves] leaf nets on the register trees"

# SRAMs onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer under the net that the pin was taken from, driven by that leaf
# buffer's input, so that the SRAM is clocked with the leaf's registers.
# The SRAMs lie up to 75 um from the nearest ungated leaf, so the twin is
# a strong buffer that drives the long wire with a sharp edge. Hanging the
# pin on the leaf net itself would load a small leaf buffer with 25 fF.
set twin_index 0
foreach item $macro_clock_pins {
  lassign $item iterm root
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net under $root for [$inst getName]"
  }
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_sram_$twin_index]
  set twin_net [odb::dbNet_create $block clknet_sram_$twin_index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $twin setLocation $leaf_x $leaf_y
  $twin setPlacementStatus PLACED
  incr twin_index
  puts [format "%s %s on a twin of %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement

# constraints with the tree built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# gated branches
# The tree builder balances the branches behind clock gates only coarsely:
# the registers behind one gate arrive within a few ps of each other, but
# the gates' groups spread over about 70 ps. Each group that arrives early
# gets delay buffers in front of its gate, in two rounds, until its mean
# arrival meets the latest group's.

# Give the mean slow-corner arrival (ps) of the registers behind each head
# net of a clock, as a dict of head net to {mean count}. The SDC's own
# clock-arrival library gives each register's arrival.
proc group_arrivals {clock_name} {
  set block [ord::get_db_block]
  set sums {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies $clock_name] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      error "no database net for [get_full_name $pin]"
    }
    set head [$block findNet [clock_head $net]]
    set arrival [expr {[dict get $corners slow] * 1e12}]
    if {[dict exists $sums $head]} {
      set arrival [expr {$arrival + [dict get $sums $head]}]
    }
    dict set sums $head $arrival
    dict incr counts $head
  }
  set result {}
  dict for {head sum} $sums {
    dict set result $head [list [expr {$sum / [dict get $counts $head]}] [dict get $counts $head]]
  }
  return $result
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_index 0
set buffer_delay 22.0
set groups [group_arrivals clk]
for {set round 0} {$round < 2} {incr round} {
  set target 0.0
  set low 1e9
  dict for {head item} $groups {
    set target [expr {max($target, [lindex $item 0])}]
    set low [expr {min($low, [lindex $item 0])}]
  }
  puts [format "round %d: %d groups from %.1f to %.1f ps" $round [dict size $groups] $low $target]
  set added 0
  set changed {}
  dict for {head item} $groups {
    lassign $item mean count
    set count_needed [expr {int(round(($target - $mean) / $buffer_delay))}]
    if {$count_needed < 1} continue
    set gate NULL
    foreach iterm [$head getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count_needed} {incr index} {
      set upstream [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_balance_$balance_index]
      set net [odb::dbNet_create $block clknet_balance_$balance_index]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr balance_index
      incr added
    }
    dict set changed $head [list $mean $count_needed]
  }
  puts "round $round: $added delay buffers in front of [dict size $changed] clock gates"
  if {$added == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set new_groups [group_arrivals clk]
  set moved 0.0
  set buffers 0
  dict for {head item} $changed {
    lassign $item mean count_needed
    set moved [expr {$moved + [lindex [dict get $new_groups $head] 0] - $mean}]
    incr buffers $count_needed
  }
  set buffer_delay [expr {max(8.0, $moved / $buffers)}]
  puts [format "round %d: %.1f ps a delay buffer" $round $buffer_delay]
  set groups $new_groups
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
