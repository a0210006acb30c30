# ==============================================================================
# eco_nets.tcl : session and net queries shared by the ECO sessions
# ==============================================================================

proc pin_ids { net } {
  return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [pin_ids $net]
  }
  return $pins
}

proc destroy_wires { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# One corner loaded, as sign-off times each corner: the SDC's reference
# pin for the port budgets (at_mean_arrival) is then chosen at that corner
# alone. With both corners loaded it chose a pin 86 ps earlier at slow.
proc load_corner_session { odb corner } {
  global corner_libs
  read_db $odb
  define_corners $corner
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  set_cell_rules
  set_parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
