# ==============================================================================
# eco_route.tcl : the ECO's signal route, antenna rounds, fill and extraction
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
source flow/eco_nets.tcl
source flow/extract_corners.tcl
load_timing_session $out/9_eco_trunks.odb
set block [ord::get_db_block]

# Nets of the signal pass's remaining markers, trunks left out
proc marker_nets { report } {
  set names [dict create]
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match "net:*" $source] } {
          set net [[ord::get_db_block] findNet [string range $source 4 end]]
          if { $net != "NULL" && [$net getNonDefaultRule] == "NULL" } {
            dict set names [$net getName] 1
          }
        }
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# Where the router leaves markers against a held trunk, the signal nets in
# them lose their wires and are routed again, up to twice: a trunk cannot be
# ripped up in the signal pass, so the router's own retries stay on the same
# path (two shorts with delaynet_5_clk on Metal5 in run o06).
proc route_again { tag } {
  global reports
  for { set try 1 } { $try <= 3 } { incr try } {
    set report $reports/9_eco_drc_${tag}_$try
    # The ECO's routes converged within 20 iterations where they converged
    # at all; beyond that the router only churned on held trunks (run o06).
    set violations [route_signal_pass $report -droute_end_iter 24 -verbose 1]
    if { $violations == 0 } {
      return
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
