# ==============================================================================
# eco.tcl : timing and antenna repair on the routed level
# ==============================================================================

source flow/timing_session.tcl
load_timing_session $out/8_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so each corner reads its own copy.
proc extract_corners { prefix } {
  global slow fast
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_$slow.spef
  adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef ${prefix}_$fast.spef
  read_spef -corner $slow ${prefix}_$slow.spef
  read_spef -corner $fast ${prefix}_$fast.spef
}

extract_corners $out/9_eco_before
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
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin 15
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move: every other cell is locked while they
# are legalized.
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

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

# Nets whose cells changed or moved lose their wires, and so does every net
# under the trunk rule. Routing only the touched nets left 45 trunk nets in
# pieces, since the router rips up neighbouring wires and did not join the
# trunks that came from the database under their rule again.
global_route -end_incremental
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
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [dict exists $moved [$net getName]] || [$net getNonDefaultRule] != "NULL" } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Nets to route again: $rerouted"

proc route_again { } {
  global reports
  detailed_route \
    -output_drc $reports/9_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route_again

# Antenna rounds: diodes on the failing nets, then the trunks and the new
# diode pins are routed again
for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
  repair_antennas -ratio_margin 10
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_again
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
tee -file $reports/9_eco_antennas.rpt {check_antennas -verbose}

# Split tie cells carry the name of their own net, and a SPEF name map that
# holds one name twice leaves the net unannotated. The cells are renamed.
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename tie_[incr renamed]
  }
}
puts "Cells renamed apart from their nets: $renamed"

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $out/9_final.odb
write_def $out/9_final.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_corners $out/9_final
report_timing_files $reports/9_final
write_verilog $out/9_final.v
