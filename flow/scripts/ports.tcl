# Port buffers and the repair of nets held constant by case analysis

# Find the ports without a buffer of their own
# A data port drives or is driven by a buffer (or, after a hold repair, a
# delay cell) beside its pin. Supply and clock ports, and ports tied to a
# constant cell, are left out.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk cfg_clk}} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -regexp $masters {^TIE}] >= 0} continue
    foreach master $masters {
      if {![regexp {^(BUF|HB)} $master]} {
        lappend unbuffered $bterm
        break
      }
    }
  }
  return $unbuffered
}

# Give every input port that lacks one a buffer beside its pin
# buffer_ports skips inputs under case analysis and nets already repaired,
# so the buffer is inserted on the port's net, for all its loads. Returns
# the number of buffers.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set suffix [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    unset_dont_touch [get_nets [$port_net getName]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$port_net getName] -load_pins $loads \
      -buffer_name port_buffer_$suffix -net_name ${suffix}_buffered \
      -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
        [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
    incr count
  }
  return $count
}

# Stop on any port still without a buffer
proc check_port_buffers {} {
  set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
  if {[llength $unbuffered] > 0} {
    error "[llength $unbuffered] ports meet logic with no buffer: [lrange $unbuffered 0 9]"
  }
  puts "every data port has a buffer of its own"
}

# repair_design over every net
# repair_design leaves alone the nets that case analysis holds constant,
# although the timer reports their slew, and sign-off judges it. On run
# flow-14 the test enables of the copied clock gates so kept 383 pins over
# the slew limit, up to 1.9 ns (runs/test_enable_slew.rst). The case
# analysis on scan_en and test_mode, which both modes' constraints set, is
# lifted for the repair and set again to the functional mode's values.
proc repair_design_all {args} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}
