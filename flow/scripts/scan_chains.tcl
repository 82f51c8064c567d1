# Quoll-SVD scan chains

source flow/scripts/load.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read the reset synchronizers
set synchronizer_flops {}
set list_file [open $flow_dir/synchronizer_flops.txt]
foreach line [split [read $list_file] "\n"] {
  if {$line ne ""} {
    dict set synchronizer_flops [regsub {^quoll_svd/} $line {}] 1
  }
}
close $list_file

# Check that they are still plain flops
foreach name [dict keys $synchronizer_flops] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "synchronizer flop $name is not in the netlist"
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    error "synchronizer flop $name is a scan flop"
  }
}
puts "[dict size $synchronizer_flops] synchronizer flops stay out of the chains"

# Check the scan ports
set chain_count 16
foreach port {scan_in scan_out} {
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "$port\[$index\]"]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      error "port $port\[$index\] is missing or has no pin"
    }
  }
}

# clock domains
# A flop's domain is the clock port that its CLK net reaches back through
# buffers and clock gates. Anything else on the way stops the stage, since
# an inverter or a generated clock would need a chain of its own.
set clock_root {}
proc clock_domain {net} {
  global clock_root
  set path {}
  while {![dict exists $clock_root $net]} {
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_root $net [$bterm getName]
      }
    }
    if {[dict exists $clock_root $net]} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock net [[lindex $path 0] getName] passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "clock input of [$inst getName] is unconnected"
    }
  }
  set root [dict get $clock_root $net]
  foreach visited $path {
    dict set clock_root $visited $root
  }
  return $root
}

# scan outputs
# The scan stage tied each SI to its own flop's QN, and the timing repairs
# of placement have since put buffers between some of them. The net at the
# SI is taken as the flop's scan output, so that the next SI stays off a QN
# net that repair has isolated. A walk back from a scan net passes buffers
# only and ends at a scan flop's QN or at an input port, so each flop
# inverts once.
proc scan_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} {
      return [list none [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]]
    }
  }
}

# Collect the scan flops by domain
# Each entry is the instance name, its centre in um, the instance and its
# scan output.
set domain_flops {}
set flop_domain {}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop $name has no clock"
  }
  set domain [clock_domain $clock_net]
  if {$domain ni {clk cfg_clk}} {
    error "scan flop $name is clocked from $domain"
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL" || [scan_driver $scan_net] ne [list flop $inst]} {
    error "SI of scan flop $name does not follow its own QN"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domain_flops $domain [list $name $x $y $inst $scan_net]
  dict set flop_domain $name $domain
  incr scan_flop_count
}
dict for {domain flops} $domain_flops {
  puts "domain $domain: [llength $flops] scan flops"
}

# Share out the chains
# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are then longest.
set domain_chains {}
foreach domain [dict keys $domain_flops] {
  dict set domain_chains $domain 1
}
if {[dict size $domain_chains] > $chain_count} {
  error "more clock domains than chains"
}
for {set spare [expr {$chain_count - [dict size $domain_chains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length -1
  dict for {domain chains} $domain_chains {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / $chains}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr domain_chains $longest
}
dict for {domain chains} $domain_chains {
  puts "domain $domain: $chains chains"
}

# regions
# A domain's flops are cut in two along the longer side of their bounding
# box, again and again, until there is one region for each chain. The cuts
# follow the chain lengths, which differ by one flop at most.
proc bounding_box {flops} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach flop $flops {
    lassign $flop name x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc cut_regions {flops lengths} {
  if {[llength $lengths] == 1} {
    return [list $flops]
  }
  lassign [bounding_box $flops] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set half [expr {[llength $lengths] / 2}]
  set first_lengths [lrange $lengths 0 $half-1]
  set cut [tcl::mathop::+ {*}$first_lengths]
  return [concat \
    [cut_regions [lrange $sorted 0 $cut-1] $first_lengths] \
    [cut_regions [lrange $sorted $cut end] [lrange $lengths $half end]]]
}

set regions {}
dict for {domain chains} $domain_chains {
  set flops [dict get $domain_flops $domain]
  set lengths {}
  for {set index 0} {$index < $chains} {incr index} {
    lappend lengths [expr {[llength $flops] / $chains + ($index < [llength $flops] % $chains)}]
  }
  foreach region [cut_regions $flops $lengths] {
    lassign [bounding_box $region] x0 y0 x1 y1
    lappend regions [list $domain [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $region]
  }
}

# Give each region a port pair
# Regions from west to east take the pairs in the order of their scan_in
# pins from west to east.
proc pin_centre {port} {
  global block dbu
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set port_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend port_order [list $index {*}[pin_centre "scan_in\[$index\]"]]
}
set port_order [lsort -real -index 1 $port_order]
set regions [lsort -real -index 1 [lsort -real -index 2 $regions]]

# serpentine order
# The region is walked in strips along its longer side, alternately forward
# and back. With n flops in a box of sides long and short, s strips cost
# about s * long + n * short / (3 * s) of wire, least at
# s = sqrt(n * short / (3 * long)). Of the four corners to start from, the
# walk takes the one that is nearest its two ports.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc serpentine {flops start_far forward_first} {
  lassign [bounding_box $flops] x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    lassign [list 1 2 [expr {$x1 - $x0}] [expr {$y1 - $y0}] $y0] along across long short low
  } else {
    lassign [list 2 1 [expr {$y1 - $y0}] [expr {$x1 - $x0}] $x0] along across long short low
  }
  set strips 1
  if {$long > 0 && $short > 0} {
    set strips [expr {max(1, round(sqrt([llength $flops] * $short / (3.0 * $long))))}]
  }
  set pitch [expr {$short > 0 ? $short / $strips : 1.0}]
  set members {}
  foreach flop $flops {
    set strip [expr {min($strips - 1, int(([lindex $flop $across] - $low) / $pitch))}]
    if {$start_far} {
      set strip [expr {$strips - 1 - $strip}]
    }
    dict lappend members $strip $flop
  }
  set order {}
  set forward $forward_first
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {[dict exists $members $strip]} {
      set direction [expr {$forward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -real $direction -index $along [dict get $members $strip]]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc chain_wire {in_pin flops out_pin} {
  set total [distance $in_pin [lrange [lindex $flops 0] 1 2]]
  set previous [lrange [lindex $flops 0] 1 2]
  foreach flop [lrange $flops 1 end] {
    set here [lrange $flop 1 2]
    set total [expr {$total + [distance $previous $here]}]
    set previous $here
  }
  return [expr {$total + [distance $previous $out_pin]}]
}

# Order each chain
set chains {}
foreach region $regions port $port_order {
  lassign $region domain x y flops
  set index [lindex $port 0]
  set in_pin [pin_centre "scan_in\[$index\]"]
  set out_pin [pin_centre "scan_out\[$index\]"]
  set best {}
  set best_wire 1e12
  foreach start_far {0 1} {
    foreach forward_first {0 1} {
      set order [serpentine $flops $start_far $forward_first]
      set wire [chain_wire $in_pin $order $out_pin]
      if {$wire < $best_wire} {
        set best $order
        set best_wire $wire
      }
    }
  }
  dict set chains $index [list $domain $best $best_wire]
  puts [format "chain %2d: %-7s %5d flops, %8.1f um estimated" $index $domain [llength $best] $best_wire]
}

# stitching
# The first flop's SI takes scan_in and every other SI the scan output of
# the flop before it. A buffer carries the last scan output to scan_out, so
# that the port's load stays off the functional net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set removed_cells 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chains $index] domain flops

  # Connect scan_in to the first SI
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous_net $in_net
  foreach flop $flops {
    set inst [lindex $flop 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [lindex $flop 4]
  }

  # Find the constant behind scan_out
  # Synthesis drives each scan_out through a buffer from a tie cell.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_term connect $out_net
  }
  if {[llength [$out_net getBTerms]] != 1} {
    error "scan_out\[$index\] shares its net with another port"
  }
  set constant_cells {}
  set net $out_net
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend constant_cells $driver
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "scan_out\[$index\] is driven through [$driver getName] ($master), not from a tie cell"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $constant_cells] > 0 && ![string match TIE* [[[lindex $constant_cells end] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven from a tie cell"
  }

  # Take scan_out off its constant
  # Cells from the port back to the tie cell go when nothing else loads them.
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
  }
  foreach cell $constant_cells {
    set loaded 0
    set output_nets {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lappend output_nets $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
    if {$loaded} break
    puts "removed [$cell getName] ([[$cell getMaster] getName]) from scan_out\[$index\]"
    odb::dbInst_destroy $cell
    foreach net $output_nets {
      odb::dbNet_destroy $net
    }
    incr removed_cells
  }

  # Drive scan_out from the last scan output
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  set last [[lindex $flops end 3] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
}
puts "stitched $chain_count chains, removed $removed_cells buffers and tie cells"

# Buffer the long chain nets
# A chain's first flop can lie 330 um from its scan_in pin. The database
# keeps no dont-use list, so the placement stage's list is given again.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
estimate_parasitics -placement
repair_design

# Legalize the new cells
# Detailed placement resets the orientation of every cell, so the mirroring
# of the placement stage is done again.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# chain check
# Walk each chain back from its scan_out port through the database and
# compare it with the planned order, its domain and its length.
set stitched {}
set domain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chains $index] domain flops
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set walked {}
  while {1} {
    lassign [scan_driver $net] kind flop
    if {$kind eq "port"} {
      if {$flop ne "scan_in\[$index\]"} {
        error "chain $index reaches $flop instead of scan_in\[$index\]"
      }
      break
    }
    if {$kind ne "flop"} {
      error "chain $index stops at $flop, which is no scan flop"
    }
    set name [$flop getName]
    if {[dict exists $stitched $name]} {
      error "scan flop $name is in two chains or twice in chain $index"
    }
    dict set stitched $name $index
    if {[dict get $flop_domain $name] ne $domain} {
      error "chain $index of domain $domain holds $name of domain [dict get $flop_domain $name]"
    }
    lappend walked $name
    set net [[$flop findITerm SI] getNet]
  }
  set walked [lreverse $walked]
  set planned {}
  foreach flop $flops {
    lappend planned [lindex $flop 0]
  }
  if {$walked ne $planned} {
    error "chain $index in the database differs from its planned order"
  }
  dict lappend domain_lengths $domain [llength $walked]
}

# Check that every scan flop is in a chain
set left_out 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    puts "scan flop [$inst getName] is in no chain"
    incr left_out
  }
}
if {$left_out > 0 || [dict size $stitched] != $scan_flop_count} {
  error "$left_out scan flops are in no chain"
}

# Check the balance within each domain
set balance_limit 2
dict for {domain lengths} $domain_lengths {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > $balance_limit} {
    error "chains of domain $domain run from $shortest to $longest flops"
  }
  puts "domain $domain: [llength $lengths] chains of $shortest to $longest flops"
}
puts "chain check: $scan_flop_count scan flops in $chain_count chains, one domain each"

# chain list
# Each chain is a header line and then its flops from scan_in to scan_out.
# Every flop inverts, and the buffers do not.
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of quoll_svd, written by flow/scripts/scan_chains.tcl"
puts $chain_file "# chain INDEX DOMAIN SCAN_IN SCAN_OUT length FLOPS inversions INVERSIONS"
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chains $index] domain flops
  set length [llength $flops]
  puts $chain_file "chain $index $domain scan_in\[$index\] scan_out\[$index\] length $length inversions $length"
  foreach flop $flops {
    puts $chain_file "  [string map {\\ {}} [lindex $flop 0]]"
  }
}
close $chain_file

# Write the chain report
set report [open $report_dir/scan_chains.rpt w]
puts $report "Scan chains of quoll_svd"
puts $report ""
puts $report "Wire is the Manhattan distance from the scan_in pin through the flop"
puts $report "centres to the scan_out pin, as placed before legalization."
puts $report ""
puts $report [format "%5s  %-7s  %-12s  %-13s  %6s  %9s" chain domain scan_in scan_out flops wire_um]
set total_wire 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chains $index] domain flops wire
  set total_wire [expr {$total_wire + $wire}]
  puts $report [format "%5d  %-7s  %-12s  %-13s  %6d  %9.1f" $index $domain "scan_in\[$index\]" \
    "scan_out\[$index\]" [llength $flops] $wire]
}
puts $report [format "%5s  %-7s  %-12s  %-13s  %6d  %9.1f" total "" "" "" $scan_flop_count $total_wire]
close $report
puts "wrote $flow_dir/scan_chains.txt and $report_dir/scan_chains.rpt"

# Write the netlist for the shift simulation
# Physical-only cells have no Liberty view and no function.
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/stitch.v
puts "wrote $flow_dir/stitch.v"

# Report timing at the slow corner
# The chain nets add wire to the scan outputs, and no repair follows here.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/stitch_electrical.rpt

save_stage stitch
