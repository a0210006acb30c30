# ==============================================================================
# eco.tcl : timing repair on the routed level, touched nets unrouted
# ==============================================================================
#
# Two sessions. ECO_STEP setup loads the slow corner alone, as sign-off times
# it, and repairs the electrical limits and setup on 8_route.odb. ECO_STEP
# hold repairs hold and then the electrical limits again with both corners
# loaded, so that no hold buffer breaks setup at slow: with the fast corner
# alone, the hold session put a delay cell of 0.82 ns at slow on the top's
# tick input to mend 23 ps of hold margin, and setup fell to -0.781 ns (run
# r07). Each session reads parasitics extracted from the written database as
# sign-off extracts them. The nets that either step touched lose their wires
# at the end of the hold step.

source flow/timing_session.tcl
source flow/extract_corners.tcl
source flow/eco_nets.tcl

# Slew margin of the electrical repair, in percent of each limit
set slew_margin 25

set step $::env(ECO_STEP)
if { $step == "setup" } {
  set corners [list $slow]
  set input  $out/8_route.odb
  set output $out/9_eco_setup.odb
} else {
  set corners [list $fast $slow]
  set input  $out/9_eco_setup.odb
  set output $out/9_eco_repaired.odb
}
if { $fast in $corners } {
  use_nominal_fast_view $fast
}
use_margined_macro_views $corners $slew_margin
load_timing_session $input $corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
set_layer_adjustments

extract_corners $out/9_eco_${step}_before $input $corners

# The port budgets take their reference pin when the SDC is read. Read
# before the parasitics, it was a register 34 ps earlier than sign-off's.
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set side [expr { $step == "setup" ? "max" : "min" }]
proc step_report { tag } {
  global reports step side corners
  set channel [open $reports/9_eco_${step}_${tag}_summary.rpt w]
  puts $channel [format "%-22s %-4s WNS %8.3f  TNS %10.3f" [join $corners +] $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  close $channel
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/9_eco_${step}_${tag}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/9_eco_${step}_${tag}_drv.rpt
}
step_report before

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# repair_design passes over nets that case analysis holds, such as the scan
# enable and test mode trees, but sign-off judges their slew in shift mode.
# The holds are lifted for the electrical repair and put back after it.
#
# With buf_1 and buf_2 barred, repair_design took the delay cell
# sg13g2_dlygate4sd3_1 as a fanout buffer: repaired at fast, five loads over
# 430 um then saw 1.08 ns at slow aged (run o06). Delay cells are left to
# hold repair. Rerouted nets and their diodes also came back slower than
# the repair's estimate, so the margin is 25%.
proc repair_electrical { } {
  global slew_margin
  set held [get_ports -quiet {scan_en test_mode}]
  foreach port $held {
    unset_case_analysis $port
  }
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set_dont_use $delay_cells
  repair_design -slew_margin $slew_margin
  unset_dont_use $delay_cells
  foreach port $held {
    set_case_analysis 0 $port
  }
}

# A tie cell that the placer left far from its loads drives their wire
# alone: bank 2's byte mask saw 0.62 ns at typical against the SRAM's limit
# of 0.476 ns, from a tie 600 um away (run o06). Each tie cell further than
# 20 um from the centre of its loads moves there. A tie that drives one macro
# pin alone stays where placement put it, beside the pin: that pin's centre
# lies on the macro's edge.
proc centre_tie_cells { } {
  set block [ord::get_db_block]
  set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
      continue
    }
    set x 0
    set y 0
    set loads 0
    set macro_loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { $load != $iterm } {
          set box [$load getBBox]
          incr x [$box xCenter]
          incr y [$box yCenter]
          incr loads
          incr macro_loads [[[$load getInst] getMaster] isBlock]
        }
      }
    }
    if { $loads == 0 || ($loads == 1 && $macro_loads == 1) } {
      continue
    }
    set x [expr { $x / $loads }]
    set y [expr { $y / $loads }]
    set box [$inst getBBox]
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($centre_x - $x) + abs($centre_y - $y) > $reach } {
      $inst setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
      incr moved
    }
  }
  puts "Tie cells moved to their loads: $moved"
}

if { $step == "setup" } {
  remove_fillers
}
global_route -start_incremental
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

if { [info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) != "" } {
  set_dont_use [get_lib_cells [lmap name $::env(ECO_DONT_USE) {string cat */ $name}]]
}
if { $step == "setup" } {
  centre_tie_cells
  repair_electrical
  repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
} else {
  # With both corners loaded, the SDC takes one reference pin for the port
  # budgets at both, up to 86 ps from the one sign-off takes at slow alone
  # (run o05); the setup margin covers it.
  # The top works to a larger margin where its level sets one: the flat
  # check reads paths from a partition into the top about 55 ps tighter
  # than the top's session, which times the partition through its view
  # (runs g16 and g18).
  set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05 }]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.1
  repair_electrical
}

# The mouths of the SRAM pin channels, where the channel's held clock trunks
# fan out into the east column, leave the ECO's reroute too little room: in
# run g01 the ECO put four new or resized buffers (two sg13g2_buf_8) east of
# the macros' edge at the bank2/bank3 channel, its signal pass gathered its
# last 100 markers round them, and one router worker did not end. A cell
# that the repair added, resized or moved within a mouth moves to the
# mouth's nearest edge other than the macros', and the mouths are blocked
# while the cells are legalized. ECO_MOUTH gives the mouth's depth east of
# the macros and its reach north and south of the channel, in um (the
# level's settings derive them). Returns the blockages, which the caller
# removes after legalization.
proc clear_channel_mouths { cells_before } {
  set blockages {}
  if { ![info exists ::env(ECO_MOUTH)] } {
    return $blockages
  }
  set block [ord::get_db_block]
  lassign $::env(ECO_MOUTH) depth reach
  set depth [expr { round($depth * [$block getDbUnitsPerMicron]) }]
  set reach [expr { round($reach * [$block getDbUnitsPerMicron]) }]
  # The SRAMs from south to north; each pair faces across a pin channel
  set srams [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } \
    [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]]
  foreach { lower upper } $srams {
    set edge [expr { max([[$lower getBBox] xMax], [[$upper getBBox] xMax]) }]
    set box [list $edge [expr { [[$lower getBBox] yMax] - $reach }] [expr { $edge + $depth }] \
      [expr { [[$upper getBBox] yMin] + $reach }]]
    puts "ECO mouth keep-out: $box"
    lappend blockages [odb::dbBlockage_create $block {*}$box]
    lassign $box mx0 my0 mx1 my1
    set moved_out 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $cells_before $name]
           && [lrange [dict get $cells_before $name] 0 1] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell xMax] <= $mx0 || [$cell xMin] >= $mx1 || [$cell yMax] <= $my0 || [$cell yMin] >= $my1 } {
        continue
      }
      set to_east  [expr { $mx1 - [$cell xMin] }]
      set to_north [expr { $my1 - [$cell yMin] }]
      set to_south [expr { [$cell yMax] - $my0 }]
      lassign [$inst getLocation] x y
      if { $to_east <= $to_north && $to_east <= $to_south } {
        $inst setLocation $mx1 $y
      } elseif { $to_north <= $to_south } {
        $inst setLocation $x $my1
      } else {
        $inst setLocation $x [expr { $my0 - [$cell getDY] }]
      }
      incr moved_out
    }
    puts "ECO cells moved out of the mouth: $moved_out"
  }
  return $blockages
}

# A buffer moved off the banks can leave a long net into it, which the
# repair did not see: a buf_1 drove the moved place9716 over 780 um at
# 1.18 ns (run o07). A weaker buffer that now drives a moved cell more than
# 300 um away becomes sg13g2_buf_8. Any other driver gets a sg13g2_buf_8
# beside it for that cell: a scan flip-flop drove the moved place9821 over
# 470 um at 0.909 ns in run g10.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
mend_bank_crossings
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set reach [expr { 300 * [$block getDbUnitsPerMicron] }]
set raised 0
foreach inst [$block getInsts] {
  if { ![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] == [$inst getLocation] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] } {
        continue
      }
      set source [$pin getInst]
      lassign [$source getLocation] source_x source_y
      if { abs($source_x - $x) + abs($source_y - $y) <= $reach } {
        continue
      }
      if { [regexp {^sg13g2_buf_[124]$} [[$source getMaster] getName]] } {
        $source swapMaster $strong
        incr raised
      } elseif { ![string match sg13g2_buf_* [[$source getMaster] getName]] && ![[$source getMaster] isBlock] } {
        set dbu [$block getDbUnitsPerMicron]
        lassign [$pin getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell sg13g2_buf_8 \
          -load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
          -location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
          -buffer_name eco_reach
        incr raised
      }
    }
  }
}
puts "Drivers raised or buffered for moved buffers: $raised"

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
set mouth_blockages [clear_channel_mouths $cells_before]
join_fence_groups
detailed_placement
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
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
# The setup step hands its touched nets to the hold step, which unroutes
# the nets of both.
set list_file $out/9_eco_touched.txt
if { $step == "hold" } {
  set channel [open $list_file r]
  foreach name [split [string trim [read $channel]] "\n"] {
    if { $name != "" } {
      dict set touched $name 1
    }
  }
  close $channel
}
if { $step == "setup" } {
  set channel [open $list_file w]
  puts $channel [join [dict keys $touched] "\n"]
  close $channel
  puts "Nets touched at setup: [dict size $touched]"
} else {
  set rerouted [destroy_wires [dict keys $touched]]
  puts "Nets routed again: $rerouted of [llength [$block getNets]]"
}
global_route -end_incremental
write_db $output
