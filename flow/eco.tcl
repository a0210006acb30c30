# ==============================================================================
# eco.tcl : timing and antenna repair on the routed level
# ==============================================================================

source flow/timing_session.tcl
load_timing_session $out/8_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
read_spef $out/8_route.spef
report_timing_files $reports/9_eco_before

set block [ord::get_db_block]

# Pins of every net, to find the nets that the repair touches
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# Routed wires load some nets far more than the estimates did, so the
# electrical limits, setup and hold are repaired once more here.
remove_fillers
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move: every other cell is locked while they
# are legalized, so no routed net loses its pins.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
    incr changed
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fence_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Repair: $changed new or resized cells"

# Nets whose pins changed or moved lose their wires and are routed again
set pins_after [net_pins]
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name]
       != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [dict exists $moved $name] || ![dict exists $pins_before $name]
       || [dict get $pins_before $name] != [dict get $pins_after $name] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Nets to route again: $rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# Each diode round needs another pass of the router, as in the route stage's
# own repair after global routing.
proc route_again { } {
  global reports
  detailed_route \
    -output_drc $reports/9_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route_again
for { set round 1 } { $round <= 3 } { incr round } {
  if { ![check_antennas] } {
    break
  }
  repair_antennas -ratio_margin 10
  route_again
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
tee -file $reports/9_eco_antennas.rpt {check_antennas -verbose}

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $out/9_final.odb
write_def $out/9_final.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/9_final.spef
report_timing_files $reports/9_final
write_verilog $out/9_final.v
