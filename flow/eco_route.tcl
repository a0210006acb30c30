# ==============================================================================
# eco_route.tcl : the ECO's signal route, antenna rounds, fill and extraction
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
source flow/eco_nets.tcl
source flow/extract_corners.tcl

# The Makefile runs this script up to four times. A pass that leaves a
# marker against a held trunk, or gives a trunk a diode, writes the database
# with those trunks' wires taken off (9_eco_reroute.odb) and ends. The trunk
# session then routes the trunks again around the signal nets as they lie,
# and the next pass goes on from its database.
set route_in [expr { [info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "$out/9_eco_trunks.odb" }]
set pass     [expr { [info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1 }]
set passes   [expr { [info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 4 }]
use_nominal_fast_view $fast
load_timing_session $route_in
set block [ord::get_db_block]
puts "Guides cut at gcell lines: [cut_guides_at_gcells]"

# A marker between a signal net and a held trunk: the router cannot rip the
# trunk up, and rerouting the signal nets alone twice put them back on the
# same shorts (two shorts with delaynet_5_clk on Metal5 in run e02). The
# trunks lose their wires, the database is written for the trunk session,
# and this pass ends. The signal nets keep their wires, so the trunks are
# routed round them.
proc hand_back_trunks { trunks tag } {
  global out pass passes
  if { $pass >= $passes } {
    fail "ECO route $tag: markers with held trunks $trunks remain after $passes passes"
  }
  puts "ECO route $tag, pass $pass: trunks routed again in a trunk session: $trunks"
  destroy_wires $trunks
  write_db $out/9_eco_reroute.odb
  exit 0
}

# Markers between signal nets alone: those nets lose their wires and are
# routed again, up to twice.
proc route_again { tag } {
  global reports pass
  for { set try 1 } { $try <= 3 } { incr try } {
    set report $reports/9_eco_drc_${tag}_p${pass}_$try
    # The ECO's routes converged within 20 iterations where they converged
    # at all; beyond that the router only churned on held trunks (run e02).
    set violations [route_signal_pass $report -droute_end_iter 24 -verbose 1]
    if { $violations == 0 } {
      return
    }
    set trunks [marker_trunks $report.rpt]
    if { [llength $trunks] > 0 } {
      hand_back_trunks $trunks $tag
    }
    set nets [marker_nets $report.rpt]
    if { [llength $nets] == 0 } {
      break
    }
    puts "ECO route $tag, try $try: $violations markers, nets routed again: $nets"
    destroy_wires $nets
  }
  fail "ECO route $tag left $violations violations, see $report.rpt"
}

route_again repair

# A diode is a load, and sign-off holds every driver to the fanout limit of
# 8: run g11's ECO gave a diode to a net of eight gates. The antenna repair's
# new diodes on such nets go again (the ECO then buffers the net's driver).
# Returns how many went.
proc withdraw_fanout_diodes { cells_before } {
  set block [ord::get_db_block]
  set withdrawn 0
  foreach inst [$block getInsts] {
    if { [dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] != "sg13g2_antennanp" } {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 8 } {
      odb::dbInst_destroy $inst
      incr withdrawn
    }
  }
  return $withdrawn
}

# Antenna rounds: diodes on the failing nets, then the nets that got a diode
# are routed again. A trunk that breaks the rule goes back to the trunk
# session, so that it stays on the clock layers. The other trunks keep their
# wires and guides out of the repair, whose margin gave diodes to passing
# trunks (run e03).
for { set round 1 } { $round <= 3 } { incr round } {
  set violators [antenna_violators $reports/9_eco_antenna_check_p${pass}_$round.rpt]
  if { [llength $violators] == 0 } {
    break
  }
  set trunks {}
  foreach name $violators {
    if { [[$block findNet $name] getNonDefaultRule] != "NULL" } {
      lappend trunks $name
    }
  }
  if { [llength $trunks] > 0 } {
    hand_back_trunks $trunks antenna_$round
  }

  # A trunk without its wire is judged on its guides, so both are set aside
  set aside {}
  set trunk_guides {}
  foreach net [trunk_route_nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $wire detach
      lappend aside [list $net $wire]
    }
    lappend trunk_guides {*}[take_guides $net]
  }
  set pins_before [net_pins $block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
  restore_trunk_wires $aside
  give_guides $trunk_guides

  puts "Antenna round $round: [withdraw_fanout_diodes $cells_before] diodes withdrawn from nets at the fanout limit"
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [pin_ids $net] } {
      if { [$net getNonDefaultRule] != "NULL" } {
        fail "antenna round $round gave trunk $name a diode"
      }
      lappend changed $name
    }
  }
  puts "Antenna round $round: [destroy_wires $changed] nets routed again"
  route_again antenna_$round
}

# A net that still breaks the rule after the rounds: in run g04's top,
# path_data[26] ran 430 um on Metal3 from a partition pin on Metal4 to a
# buffer's gate, and each round's diode was joined to it through Metal4, so
# that the gate and the Metal3 run stood alone while Metal3 is etched
# (ratio 409.5 through three rounds). Routing it again from fresh global
# routes, in the rounds or after them, did not change that (probes e09 and
# e10). Such a net gets a buffer beside its driver, which then drives only
# the buffer: the long run hangs on the buffer's output, whose diffusion
# joins it from Metal1 up, and the gate at the driver's pin sees a stub.
set left {}
foreach name [antenna_violators $reports/9_eco_antenna_check_p${pass}_left.rpt] {
  if { [[$block findNet $name] getNonDefaultRule] == "NULL" } {
    lappend left $name
  }
}
if { [llength $left] > 0 } {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(CLOCK_ROUTING_LAYERS)
  set_layer_adjustments
  global_route -start_incremental
  set changed {}
  set buffered 0
  foreach name $left {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { $driver == "" || [llength $loads] == 0 } {
      puts "Antenna buffer: $name has no cell driver or no load, left as it is"
      continue
    }
    set xy [$driver getAvgXY]
    set dbu [$block getDbUnitsPerMicron]
    incr buffered
    insert_buffer -buffer_cell $::env(ANTENNA_BUFFER_CELL) -load_pins $loads \
      -buffer_name antenna_buffer_$buffered -net_name antenna_net_$buffered \
      -location [list [expr { [lindex $xy 1] / double($dbu) }] [expr { [lindex $xy 2] / double($dbu) }]]
    lappend changed $name antenna_net_$buffered
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fence_groups
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Antenna buffers beside the drivers of $buffered nets: [destroy_wires $changed] nets routed again"
  global_route -end_incremental
  route_again antenna_buffer
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
tee -file $reports/9_eco_antennas.rpt [list check_antennas -verbose]
# The rounds end after the third; a net that still breaks the rule is
# named here, and sign-off's antenna check fails on it (run g04)
set left [antenna_violators $reports/9_eco_antennas_left.rpt]
if { [llength $left] > 0 } {
  puts "ECO route: [llength $left] nets still break the antenna rule after three rounds: $left"
}

# Split tie cells carry the name of their own net, and a SPEF name map that
# holds one name twice leaves the net unannotated. The cells are renamed.
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename tie_[incr renamed]
  }
}
puts "Cells renamed apart from their nets: $renamed"

# A port buffer takes over an output port, and the net that it reads keeps
# the port's name. A Verilog netlist then joins the port to both nets, which
# readers see as a loop and as fighting drivers. The names are swapped, so
# the port's net carries the port's name.
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net == "NULL" || [$net getName] == $name } {
    continue
  }
  set twin [$block findNet $name]
  if { $twin != "NULL" } {
    $twin rename [$net getName]_source
  }
  $net rename $name
  incr swapped
}
puts "Port nets renamed: $swapped"

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it. The antenna stage reads them and writes 9_final.
write_db $out/9_eco.odb
write_def $out/9_eco.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_corners $out/9_eco $out/9_eco.odb
report_timing_files $reports/9_eco_routed
write_verilog $out/9_eco.v
