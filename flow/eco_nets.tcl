# ==============================================================================
# eco_nets.tcl : net queries shared by the ECO sessions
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
