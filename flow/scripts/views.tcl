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
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}
define_corners $corner
foreach file $liberty_files {
  read_liberty -corner $corner $file
}

# Two copies of the functional SDC, both without the sign-off command's
# clock-arrival script, so that the port delays count from the ideal clock
# edge and the derate margins below cover the partition's own paths only.
# The model is written from the second, which also leaves out the driving
# cells, because the model would otherwise count the buffer's delay into
# every arc from an input and the top would count it a second time.
set source [open $::env(FLOW_SDC)]
set sdc_lines [split [read $source] "\n"]
close $source
set drive_sdc $flow_dir/views_drive_func.sdc
set model_sdc $flow_dir/views_model_func.sdc
foreach {file_name pattern} [list $drive_sdc {^\s*source\s} $model_sdc {^\s*(set_driving_cell|source)\s}] {
  set target [open $file_name w]
  foreach line $sdc_lines {
    if {![regexp $pattern $line]} {
      puts $target $line
    }
  }
  close $target
}

# input transitions
# The model's setup and hold values are scalars, so they cannot follow the
# transition that the top's driver gives each input, and the partition's
# first cell behind a pin is slower on a slower edge. Each input, the
# clocks included, therefore gets the rising and falling
# transition that the SDC's driving cell gives it on its own load. A
# session of its own, with the driving cells, measures them, since the
# timer keeps a driving cell once set.
set transition_file $flow_dir/views_transitions_$corner.txt
set script_file $flow_dir/views_transitions_$corner.tcl
set script [open $script_file w]
puts $script [list define_corners $corner]
foreach file $liberty_files {
  puts $script [list read_liberty -corner $corner $file]
}
puts $script [list read_db $flow_dir/final.odb]
puts $script {set ::clock_tree_built 1}
puts $script [list read_spef $flow_dir/final.spef]
puts $script [list read_sdc $drive_sdc]
puts $script {set_propagated_clock [all_clocks]}
puts $script [list read_spef $flow_dir/final.spef]
puts $script "set file \[open [list $transition_file] w\]"
puts $script {foreach port [all_inputs] {
  puts $file [list [get_full_name $port] [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall]]
}
close $file}
close $script
exec openroad -threads [thread_count] -no_init -no_splash -exit \
  -log $flow_dir/logs/views_transitions_$corner.log $script_file >@ stdout 2>@ stderr

# routed design
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_spef $flow_dir/final.spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set file [open $transition_file]
set transitions {}
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    dict set transitions {*}$line
  }
}
close $file
set widest 0.0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $transitions $name]} {
    error "no transition of input $name in $transition_file"
  }
  set rise [lindex [dict get $transitions $name] 0]
  set fall [lindex [dict get $transitions $name] 1]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
    error "unreadable transition of input $name in $transition_file: $rise $fall"
  }
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  set widest [expr {max($widest, $rise, $fall)}]
}
puts [format "input transitions of the driving cell set on %d inputs, up to %.2f ps; clk %.2f/%.2f ps" \
  [dict size $transitions] $widest {*}[dict get $transitions clk]]
# A port load set after a SPEF is timed wrongly until the SPEF is read again.
read_spef $flow_dir/final.spef

# The tool writes the model without the SDC's derates. The top derates the
# model's delay arcs itself, but never its setup and hold values, so each
# input's slack to each capturing clock is taken with the derates and
# without them, and the difference is added to the checks of that input
# that relate to that clock below.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach clock [all_clocks] {
      set found 0
      set pair {}
      foreach check {max min} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $check]
        if {[llength $ends]} {
          lappend pair [get_property [lindex $ends 0] slack]
          set found 1
        } else {
          lappend pair ""
        }
      }
      if {$found} {
        dict set slacks [get_full_name $port] [get_name $clock] $pair
      }
    }
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$macro]
}
set nominal [input_slacks]
set derate_margins {}
dict for {name clocks} $derated {
  dict for {clock_name slacks} $clocks {
    set margins {}
    foreach with $slacks without [dict get $nominal $name $clock_name] {
      lappend margins [expr {[string is double -strict $with] && [string is double -strict $without]
        && abs($with) < 1e6 && abs($without) < 1e6 ? $without - $with : 0.0}]
    }
    dict set derate_margins $name $clock_name $margins
  }
}

# The tool's clock-to-output arcs give the latest arrival at each output
# only, and they count the SDC's load twice. Take the latest and earliest
# arrival at each output from each launching clock, and its load, to set
# each clock's arcs of the model and of a second model for the timer's min
# analysis below. An output that both clocks launch (ce_tready) has an arc
# from each, and each arc keeps its own clock's arrival.
set arrivals {}
foreach clock [all_clocks] {
  foreach check {max min} {
    foreach end [find_timing_paths -from $clock -to [all_outputs] -path_delay $check \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      dict set arrivals $name [get_name $clock] $check [get_property [lindex [get_property $end points] end] arrival]
    }
  }
}
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

# timing model
set lib_file $view_dir/quoll_svd_$corner.lib
write_timing_model -scene $corner -library_name quoll_svd_$corner -cell_name quoll_svd $lib_file

# Give the model the outline's area, since the tool writes the cells' area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set file [open $lib_file]
set text [read $file]
close $file
if {[regsub {\n(\s*)area : [0-9.]+} $text "\n\\1area : $die_area ;" text] != 1} {
  error "no area line in $lib_file"
}

# Declare the supplies as power pins, since the tool writes them as inputs.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $lib_file"
}
regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set power_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $power_pin text] != 1} {
    error "no $supply pin in $lib_file"
  }
}

# Add each input's derate margin to its setup and hold values, by the
# clock that each check relates to.
set largest {0.0 0.0}
set pins [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\) \{} $text]
for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -2} {
  lassign [lindex $pins $index] start
  lassign [lindex $pins [expr {$index + 1}]] name_start name_end
  set name [string range $text $name_start $name_end]
  set end [expr {$index + 2 < [llength $pins] ? [lindex $pins [expr {$index + 2}] 0] : [string length $text]}]
  set pin_text [string range $text $start [expr {$end - 1}]]
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $pin_text] {
    if {[regexp {timing_type : setup_} $group]} {
      set side 0
    } elseif {[regexp {timing_type : hold_} $group]} {
      set side 1
    } else {
      continue
    }
    if {![regexp {related_pin : "([^"]+)"} $group -> clock_name]} {
      error "a check of $name in $lib_file has no related pin"
    }
    if {![dict exists $derate_margins $name $clock_name]} {
      error "$name has a check on $clock_name in $lib_file, and no path to that clock"
    }
    set margin [lindex [dict get $derate_margins $name $clock_name] $side]
    lset largest $side [expr {max([lindex $largest $side], $margin)}]
    set new_group $group
    foreach {match value} [regexp -all -inline {values\("(-?[0-9.]+)"\)} $group] {
      set new_group [string map [list $match "values(\"[format %.5f [expr {$value + $margin}]]\")"] $new_group]
    }
    set pin_text [string map [list $group $new_group] $pin_text]
  }
  set text [string replace $text $start [expr {$end - 1}] $pin_text]
}
puts [format "derate margins up to %.2f ps on setup and %.2f ps on hold" {*}$largest]

# Move each output's tables so that at the SDC's load they give the latest
# arrival in the model and the earliest in the min-analysis model.
proc table_at {index values load} {
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set min_text $text
set moves {max {} min {}}
set pins [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\) \{} $text]
for {set index [expr {[llength $pins] - 2}]} {$index >= 0} {incr index -2} {
  lassign [lindex $pins $index] start
  lassign [lindex $pins [expr {$index + 1}]] name_start name_end
  set name [string range $text $name_start $name_end]
  set end [expr {$index + 2 < [llength $pins] ? [lindex $pins [expr {$index + 2}] 0] : [string length $text]}]
  set pin_text [string range $text $start [expr {$end - 1}]]
  if {![dict exists $arrivals $name] && ![regexp {timing_type : rising_edge} $pin_text]} continue
  if {![dict exists $loads $name]} {
    error "$name has clock-to-output arcs in $lib_file and is no output"
  }
  if {![regexp {capacitance : ([0-9.]+);} $pin_text -> pin_load]} {
    error "no capacitance for $name in $lib_file"
  }
  set load [expr {[dict get $loads $name] + $pin_load}]
  set max_text $pin_text
  set min_pin_text $pin_text
  set arc_clocks {}
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $pin_text] {
    if {![regexp {timing_type : rising_edge} $group]} continue
    if {![regexp {related_pin : "([^"]+)"} $group -> clock_name]} {
      error "an arc of $name in $lib_file has no related pin"
    }
    lappend arc_clocks $clock_name
    foreach side {max min} {
      if {![dict exists $arrivals $name $clock_name $side]} {
        error "$name has an arc from $clock_name in $lib_file, and no $side path from that clock"
      }
    }
    set tables [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $group]
    if {[llength $tables] == 0} {
      error "the arc of $name from $clock_name in $lib_file has no delay table"
    }
    set at_load {}
    foreach {match table_index values} $tables {
      lappend at_load [table_at [string map {" " ""} $table_index] $values $load]
    }
    foreach side {max min} {
      set anchor [expr {$side eq "max" ? [tcl::mathfunc::max {*}$at_load] : [tcl::mathfunc::min {*}$at_load]}]
      set move [expr {[dict get $arrivals $name $clock_name $side] - $anchor}]
      dict lappend moves $side $move
      set moved_group $group
      foreach {match table_index values} $tables {
        set moved [join [lmap value [split $values ,] {format %.5f [expr {$value + $move}]}] ,]
        set moved_group [string map [list $match [string map [list "values(\"$values\")" "values(\"$moved\")"] $match]] $moved_group]
      }
      if {$side eq "max"} {
        set max_text [string map [list $group $moved_group] $max_text]
      } else {
        set min_pin_text [string map [list $group $moved_group] $min_pin_text]
      }
    }
  }
  # Each clock that launches a path to the output must have its arc.
  set path_clocks [expr {[dict exists $arrivals $name] ? [lsort [dict keys [dict get $arrivals $name]]] : {}}]
  if {[lsort $arc_clocks] ne $path_clocks} {
    error "$name has arcs from {[lsort $arc_clocks]} in $lib_file and paths from {$path_clocks}"
  }
  set text [string replace $text $start [expr {$end - 1}] $max_text]
  set min_text [string replace $min_text $start [expr {$end - 1}] $min_pin_text]
}
foreach side {max min} {
  set values [dict get $moves $side]
  if {![llength $values]} {
    error "no clock-to-output arc of $lib_file was moved"
  }
  puts [format "%d output arcs of the %s model moved by %.2f to %.2f ps" [llength $values] $side \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Write both models.
regsub {library \(quoll_svd_[a-z]+\)} $min_text "library (quoll_svd_${corner}_min)" min_text
set min_file $view_dir/quoll_svd_${corner}_min.lib
foreach {file_name content} [list $lib_file $text $min_file $min_text] {
  set file [open $file_name w]
  puts -nonewline $file $content
  close $file
  puts "wrote $file_name, area $die_area um2"
}

# parasitics of the corner
# The kit has one set of extraction rules, so both corners carry the same
# parasitics.
file copy -force $flow_dir/final.spef $view_dir/quoll_svd_$corner.spef
puts "copied the parasitics to $view_dir/quoll_svd_$corner.spef"

# netlists, layout and constraints once
if {$corner eq "slow"} {
  file copy -force $flow_dir/final.v $view_dir/quoll_svd.v
  write_verilog -include_pwr_gnd $view_dir/quoll_svd_physical.v
  file copy -force $flow_dir/final.gds $view_dir/quoll_svd.gds
  file copy -force $::env(FLOW_SDC) $view_dir/quoll_svd_func.sdc
  file copy -force $::env(FLOW_SHIFT_SDC) $view_dir/quoll_svd_scan_shift.sdc
  puts "wrote the netlists and copied the GDS and the SDC of both modes to $view_dir"
}
