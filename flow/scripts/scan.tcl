# Quoll-SVD scan flops

source flow/scripts/load.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# reset synchronizers
# Synthesis lists the flops of every reset_sync. They stay plain flops and
# out of the chains, and each listed name must exist.
set synchronizer_flops {}
set list_file [open $flow_dir/synchronizer_flops.txt]
foreach line [split [read $list_file] "\n"] {
  if {$line ne ""} {
    dict set synchronizer_flops [regsub {^quoll_svd/} $line {}] 1
  }
}
close $list_file
foreach name [dict keys $synchronizer_flops] {
  if {[$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    error "synchronizer flop $name is not in the netlist"
  }
}
puts "[dict size $synchronizer_flops] synchronizer flops stay out of scan"

# scan flops
# The kit has no scan_replace mapping, so each DFFHQN is replaced by the
# SDFH of the same drive and Vt. Both have QN only. Until the chains are
# stitched, SI takes the flop's own QN, which loads each QN with one SI pin
# as a chain will and leaves no open input or unconstrained endpoint.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {[dict exists $synchronizer_flops [string map {\\ {}} $name]]} {
    incr plain
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "$swapped flops swapped to scan flops, $plain kept plain"

# clock-gate test enables
# Yosys ties SE of the gates that it infers to a tie cell. Move every SE
# to scan_en and remove tie cells that are left without loads.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    lappend tie_nets $net
    $enable disconnect
  }
  $enable connect $scan_enable
}
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      puts "removed unloaded tie cell [$driver getName]"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
puts "$gates clock gates with SE on scan_en"

global_connect
save_stage scan
