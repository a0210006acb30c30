# ==============================================================================
# antenna_repair.tcl : diodes beside the gates that the GDS count flags
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
source flow/eco_nets.tcl
source flow/extract_corners.tcl

set round  $::env(ANTENNA_ROUND)
set output $out/9_antenna_$round
use_nominal_fast_view $fast
load_timing_session $::env(ANTENNA_IN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flagged pins
# ------------------------------------------------------------------------------

# One line a pin: instance, pin and ratio (scripts/antenna_gates.py)
set flagged {}
set channel [open $::env(ANTENNA_GATES) r]
foreach line [split [string trim [read $channel]] "\n"] {
  if { [llength $line] != 3 || ![string is double [lindex $line 2]] } {
    fail "unread line in $::env(ANTENNA_GATES): $line"
  }
  lassign $line inst_name pin_name ratio
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    fail "no instance $inst_name in $::env(ANTENNA_IN)"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" || ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
    fail "$inst_name has no connected input $pin_name"
  }
  set net [$iterm getNet]
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    fail "$inst_name/$pin_name is on [$net getSigType] net [$net getName]"
  }
  lappend flagged [list $iterm $net $ratio]
}
close $channel
if { [llength $flagged] == 0 } {
  fail "no flagged pin in $::env(ANTENNA_GATES)"
}

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

# The flagged gate is the one that lacks diffusion on its own side of the
# net, where the long run lies, so the diode goes beside the gate rather than
# a buffer: a buffer there would hang the same run on its own input. Beside
# a macro the diode sits outside the macro on the pin's edge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
set_layer_adjustments
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes 0
set changed {}
foreach entry $flagged {
  lassign $entry iterm net ratio
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [[$inst getBBox] yMin]
  if { [[$inst getMaster] isBlock] } {
    set macro [$inst getBBox]
    set y [expr { [$box yMin] <= [$macro yMin] ? [$macro yMin] - [$diode_master getHeight] : [$macro yMax] }]
  }
  set diode [odb::dbInst_create $block $diode_master gds_antenna_${round}_[incr diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend changed [$net getName]
  puts "Antenna diode [$diode getName] beside [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] (ratio $ratio)"
}
global_connect
join_fence_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Antenna round $round: $diodes diodes, [destroy_wires [lsort -unique $changed]] nets routed again"
global_route -end_incremental
puts "Guides cut at gcell lines: [cut_guides_at_gcells]"

# A trunk whose gate was flagged (in run g11 a routed-balance buffer's input
# at 200.4, its driver joined only above Metal4) keeps to its clock layers:
# it is routed again alone, with the other nets held, before the signal pass.
set trunks {}
foreach name [lsort -unique $changed] {
  if { [[$block findNet $name] getNonDefaultRule] != "NULL" } {
    lappend trunks $name
  }
}
if { [llength $trunks] > 0 } {
  puts "Antenna round $round: trunks routed again alone: $trunks"
  route_trunk_pass $reports/9_antenna_trunks_$round -droute_end_iter 64 -verbose 1
}

# ------------------------------------------------------------------------------
# Route the touched nets
# ------------------------------------------------------------------------------

# Markers between signal nets: those nets lose their wires and are routed
# again, up to twice. A marker against a held trunk stops the stage, which
# runs no trunk session.
for { set try 1 } { $try <= 3 } { incr try } {
  set report $reports/9_antenna_drc_${round}_$try
  set violations [route_signal_pass $report -droute_end_iter 24 -verbose 1]
  if { $violations == 0 } {
    break
  }
  set trunks [marker_trunks $report.rpt]
  if { [llength $trunks] > 0 } {
    fail "antenna round $round left markers against trunks $trunks, see $report.rpt"
  }
  set nets [marker_nets $report.rpt]
  if { [llength $nets] == 0 } {
    break
  }
  puts "Antenna round $round, try $try: $violations markers, nets routed again: $nets"
  destroy_wires $nets
}
if { $violations > 0 } {
  fail "antenna round $round left $violations violations, see $report.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set left [antenna_violators $reports/9_antenna_check_$round.rpt]
if { [llength $left] > 0 } {
  fail "antenna round $round: the router's check finds [llength $left] nets over the rule: $left"
}

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $output.odb
write_def $output.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_corners $output $output.odb
report_timing_files $reports/9_antenna_$round
write_verilog $output.v
