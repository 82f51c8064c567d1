# Synthesis copy of the RTL without immediate assertions

# Yosys's Verilog reader cannot parse an immediate assertion with an else
# branch ("assert (x) else $error(...);"). The slang reader drops them, but
# it read an earlier rotator_angles differently from simulation, so the
# flow keeps Yosys's own reader and reads copies of the RTL in which each
# assertion statement, up to its semicolon, is replaced by an empty
# statement. Newlines are kept, so line numbers stay those of the RTL.
# Run with tclsh:
#   tclsh flow/scripts/strip_assertions.tcl OUTPUT_DIR FILE...
set output_dir [lindex $argv 0]
file mkdir $output_dir
set removed 0
foreach source [lrange $argv 1 end] {
  set file [open $source]
  set text [read $file]
  close $file
  set result ""
  while {[regexp -indices {\massert\s*\([^;]*;} $text span]} {
    lassign $span first last
    set statement [string range $text $first $last]
    append result [string range $text 0 [expr {$first - 1}]]
    append result ";[string repeat "\n" [regexp -all {\n} $statement]]"
    set text [string range $text [expr {$last + 1}] end]
    incr removed
  }
  append result $text
  set file [open [file join $output_dir [file tail $source]] w]
  puts -nonewline $file $result
  close $file
}
puts "strip_assertions: [llength [lrange $argv 1 end]] files, $removed assertions removed"
