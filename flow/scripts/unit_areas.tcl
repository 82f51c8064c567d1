# Unit areas from the hierarchical trial

# The trial keeps each module that the top instantiates and flattens
# everything inside it, so the local area of such a module is the area of
# one instance of the unit. SRAM macros are left out. Run with tclsh:
#   tclsh flow/scripts/unit_areas.tcl STAT_FILE TOP OUTPUT
lassign $argv stat_file top output
set file [open $stat_file]
set lines [split [read $file] "\n"]
close $file

# Module names lose Yosys's parameter decoration: "$paramod\angle_unit\..."
# and "$paramod$<hash>\pair_engine" both become the module's own name.
proc module_name {name} {
  set name [string trimleft $name \\]
  if {[string match {$paramod*} $name]} {
    set name [lindex [split $name \\] 1]
  }
  return $name
}

set area {}
set cells {}
set flops {}
set instances {}
set module ""
foreach line $lines {
  if {[string match "=== design hierarchy ===*" $line]} {
    break
  }
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [module_name $name]
    set count 0
    set macro_area 0.0
    set macro_count 0
  } elseif {[regexp {^\s+([0-9]+)\s+\S+ cells$} $line -> number]} {
    set count $number
  } elseif {[regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+(fakeram_256x64|fakeregfile_64x64)$} $line -> number size]} {
    set macro_area [expr {$macro_area + $size}]
    incr macro_count $number
  } elseif {$module eq $top && [regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> number name]} {
    dict set instances [module_name $name] $number
  } elseif {[regexp {Chip area for module .*: ([0-9.]+)$} $line -> local_area]} {
    dict set area $module [expr {$local_area - $macro_area}]
    dict set cells $module [expr {$count - $macro_count}]
  } elseif {[regexp {of which used for sequential elements: ([0-9.]+)} $line -> local_flops]} {
    dict set flops $module $local_flops
  }
}
if {[dict size $instances] == 0} {
  error "no units of $top in $stat_file"
}

set out [open $output w]
puts $out [format "%-14s %9s %8s %10s %10s %10s" unit instances cells area_um2 flops_um2 total_um2]
set total 0.0
foreach unit [lsort [dict keys $instances]] {
  if {![dict exists $area $unit]} {
    continue
  }
  set number [dict get $instances $unit]
  set unit_total [expr {$number * [dict get $area $unit]}]
  set total [expr {$total + $unit_total}]
  puts $out [format "%-14s %9d %8d %10.1f %10.1f %10.1f" $unit $number [dict get $cells $unit] \
    [dict get $area $unit] [dict get $flops $unit] $unit_total]
}
puts $out [format "%-14s %9s %8s %10s %10s %10.1f" total "" "" "" "" $total]
close $out
puts [exec cat $output]
