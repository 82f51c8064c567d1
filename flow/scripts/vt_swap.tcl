# Setup repair by threshold-voltage swaps on a routed database
#
# An LVT cell and its SLVT twin have the same outline and pins, so a swap
# keeps every wire and needs no reroute. Each round takes the setup paths
# under the target, swaps every LVT combinational cell on them to SLVT,
# and stops when the worst setup slack reaches the target, when a round
# finds nothing left to swap, or after the given number of rounds. Clock
# network cells and clock gates are left alone, so the trees keep their
# delays, and so are registers, which swap_vt_of_registers_for_setup below
# takes one at a time. A round whose swaps take the worst hold slack
# over every corner under the hold floor is taken back, and the swaps stop
# there. Returns {setup_before setup_after swaps}, where swaps lists
# {instance old_master new_master}.
proc swap_vt_for_setup {target_ps hold_floor_ps rounds {paths_per_round 500}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  set setup_before [worst_slack -max]
  for {set round 1} {$round <= $rounds} {incr round} {
    set setup [worst_slack -max]
    if {$setup >= $target_ps} break
    set hold_before [worst_slack -min]
    set chosen {}
    foreach path [find_timing_paths -path_delay max -slack_max $target_ps \
                    -group_path_count $paths_per_round -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        dict set chosen [$inst getName] [list $inst $master ${base}_ASAP7_75t_SL]
      }
    }
    if {[dict size $chosen] == 0} {
      puts "vt swap round $round: no LVT cell left on the paths under $target_ps ps"
      break
    }
    set done {}
    dict for {name item} $chosen {
      lassign $item inst master twin
      if {![$inst swapMaster [$db findMaster $twin]]} {
        error "cannot swap $name to $twin"
      }
      lappend done [list $name $master $twin]
    }
    set hold [worst_slack -min]
    set after [worst_slack -max]
    if {$hold < $hold_floor_ps && $hold < $hold_before} {
      foreach item $done {
        lassign $item name master twin
        if {![[$block findInst $name] swapMaster [$db findMaster $master]]} {
          error "cannot swap $name back to $master"
        }
      }
      puts [format "vt swap round %d: %d swaps took hold to %.2f ps (floor %.2f); taken back" \
        $round [llength $done] $hold $hold_floor_ps]
      break
    }
    lappend swaps {*}$done
    puts [format "vt swap round %d: %d cells to SLVT, setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
      $round [llength $done] $setup $after $hold_before $hold]
  }
  set setup_after [worst_slack -max]
  return [list $setup_before $setup_after $swaps]
}

# Setup repair by threshold-voltage swaps of the registers at the ends of
# the setup paths. Where every combinational cell on a path is SLVT
# already, its launch register's clock-to-output (about 10 to 15 ps less
# at SS for SDFHx1) and its capture register's setup time (about 4 ps
# less) are what a swap can still gain. The candidates are the LVT
# registers that start or end a setup path under the target, worst path
# first; clock gates and latches are left alone. A register's swap speeds
# every path that it launches, so each swap is judged alone: it is taken
# back when it takes the worst hold slack over every corner under the hold
# floor, or when it lowers the worst setup slack, whose paths it may end.
# The swaps stop at the target or when the candidates run out. Returns
# {setup_before setup_after swaps}, where swaps lists
# {instance old_master new_master}.
proc swap_vt_of_registers_for_setup {target_ps hold_floor_ps {paths 500}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  set setup_before [worst_slack -max]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $target_ps \
                  -group_path_count $paths -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^((SDF|DFF)[A-Za-z0-9]*)_ASAP7_75t_L$} $master -> base]} continue
      if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
      if {[lsearch -exact $candidates [$inst getName]] < 0} {
        lappend candidates [$inst getName]
      }
    }
  }
  puts "register vt swap: [llength $candidates] LVT registers at the ends of the paths under $target_ps ps"
  foreach name $candidates {
    set setup [worst_slack -max]
    if {$setup >= $target_ps} break
    set hold [worst_slack -min]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin
    if {![$inst swapMaster [$db findMaster $twin]]} {
      error "cannot swap $name to $twin"
    }
    set hold_after [worst_slack -min]
    set setup_after [worst_slack -max]
    if {($hold_after < $hold_floor_ps && $hold_after < $hold) || $setup_after < $setup} {
      if {![$inst swapMaster [$db findMaster $master]]} {
        error "cannot swap $name back to $master"
      }
      puts [format "  %s to SLVT: setup %.2f -> %.2f ps, hold %.2f -> %.2f ps; taken back" \
        $name $setup $setup_after $hold $hold_after]
      continue
    }
    lappend swaps [list $name $master $twin]
    puts [format "  %s to SLVT: setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
      $name $setup $setup_after $hold $hold_after]
  }
  set setup_after [worst_slack -max]
  return [list $setup_before $setup_after $swaps]
}
