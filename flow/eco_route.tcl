# ==============================================================================
# eco_route.tcl : the ECO's signal route, antenna rounds, fill and extraction
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
source flow/eco_nets.tcl
source flow/extract_corners.tcl
load_timing_session $out/9_eco_trunks.odb
set block [ord::get_db_block]

proc route_again { tag } {
  global reports
  set violations [route_signal_pass $reports/9_eco_drc_$tag -droute_end_iter 64 -verbose 1]
  if { $violations > 0 } {
    fail "ECO route $tag left $violations violations, see $reports/9_eco_drc_$tag.rpt"
  }
}

route_again repair

# Antenna rounds: diodes on the failing nets, then the nets that got a diode
# are routed again. The trunks took their diodes in their own session, so a
# trunk that gets one here is routed with the signal nets, and the trunk
# report shows any segment that leaves the clock layers.
for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
  set pins_before [net_pins $block]
  repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [pin_ids $net] } {
      lappend changed $name
    }
  }
  puts "Antenna round $round: [destroy_wires $changed] nets routed again"
  route_again antenna_$round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
tee -file $reports/9_eco_antennas.rpt [list check_antennas -verbose]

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
# written ahead of it.
write_db $out/9_final.odb
write_def $out/9_final.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_corners $out/9_final $out/9_final.odb
report_timing_files $reports/9_final
write_verilog $out/9_final.v
