# Stitched netlists with one scan input on the wrong flop

# Writes two netlists from the stitched database for the shift simulation
# to reject. In skipped_flop.v the SI pin of flop 700 of chain 3 takes the
# scan output of flop 698, so that the chain is one flop short. In
# crossed_chains.v it takes the scan output of flop 699 of chain 4, so that
# chain 3 keeps its length but carries chain 4's pattern.
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/stitch.odb
set block [ord::get_db_block]

# Read the flops of every chain
set chains {}
set list_file [open $flow_dir/scan_chains.txt]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> current]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend chains $current [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
}
close $list_file
foreach chain {3 4} {
  if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] < 701
      || "NULL" in [dict get $chains $chain]} {
    error "chain $chain of the chain list does not match the stitched database"
  }
}

# Find the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
file mkdir $flow_dir/bad

# Write each netlist
# The scan output of a flop is the net on the SI pin of the flop after it.
set moved [[lindex [dict get $chains 3] 700] findITerm SI]
set stitched_net [$moved getNet]
foreach {netlist source} [list \
    skipped_flop [[[lindex [dict get $chains 3] 699] findITerm SI] getNet] \
    crossed_chains [[[lindex [dict get $chains 4] 700] findITerm SI] getNet]] {
  $moved disconnect
  $moved connect $source
  write_verilog -remove_cells $physical_only $flow_dir/bad/$netlist.v
  puts "wrote $flow_dir/bad/$netlist.v, SI of [[$moved getInst] getName] on net [$source getName]"
  $moved disconnect
  $moved connect $stitched_net
}
