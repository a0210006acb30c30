# ==============================================================================
# eco.tcl : timing repair on the routed level, touched nets unrouted
# ==============================================================================

source flow/timing_session.tcl
load_timing_session $out/8_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
set_layer_adjustments

source flow/extract_corners.tcl
extract_corners $out/9_eco_before $out/8_route.odb
report_timing_files $reports/9_eco_before

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# Routed wires load some nets far more than the estimates did, so the
# electrical limits, setup and hold are repaired once more here.
remove_fillers
global_route -start_incremental
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

if { [info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) != "" } {
  set_dont_use [get_lib_cells [lmap name $::env(ECO_DONT_USE) {string cat */ $name}]]
}
repair_design -slew_margin 15
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05
mend_bank_crossings

# Only new, resized and moved cells may move: every other cell is locked
# while they are legalized.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [lrange [dict get $cells_before $name] 0 1] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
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
puts "Repair: $changed new, resized or moved cells"

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

# Only the touched nets are routed again: those on new, resized, moved or
# turned cells, and those whose pins changed. Trunks keep their wires unless
# touched; an unrouted trunk is routed alone on the clock layers first.
source flow/eco_nets.tcl

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $now } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [pin_ids $net] } {
    dict set touched $name 1
  }
}
set rerouted [destroy_wires [dict keys $touched]]
puts "Nets routed again: $rerouted of [llength [$block getNets]]"
global_route -end_incremental

# The touched trunks are routed in a session of their own
# (flow/route_trunks.tcl), the other nets in flow/eco_route.tcl.
write_db $out/9_eco_repaired.odb
