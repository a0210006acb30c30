# ==============================================================================
# cts.tcl : core clock tree, trunk rule and post-tree repair
# ==============================================================================

source flow/common.tcl

load_corner_session $out/5_scan.odb [list $slow $fast]
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------

source flow/clock_tree.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which it
# clocks well ahead of the registers. The SRAM pins are taken off the clock
# net here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins set aside: [llength $sram_pins]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

build_clock_tree sg13g2_stdcell_$slow

# ------------------------------------------------------------------------------
# Clock gate outputs
# ------------------------------------------------------------------------------

# Gates that the builder moved over an SRAM are legalized before each gets
# its buffer, so that the buffer goes beside the gate's final site.
join_fence_groups
detailed_placement
set gate_buffers [buffer_clock_gates]

join_fence_groups

# ------------------------------------------------------------------------------
# Bank crossings
# ------------------------------------------------------------------------------

rehome_clock_buffers clk
bridge_bank_crossings clk sg13g2_buf_8
global_connect
join_fence_groups
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Long tree wires
# ------------------------------------------------------------------------------

# Where a branch crosses the SRAM column the builder can place no buffer over
# the macros, and a sg13g2_buf_8 then drives up to 700 um. Such drivers become
# sg13g2_buf_16, to hold the 0.4 ns clock slew limit with some margin. Leaf
# nets get a tighter aim, because sign-off holds clock pins to 150 ps at the
# typical corner, which is about 0.19 ns here at the slow one.
set slew_aim      0.35
set leaf_slew_aim 0.16
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set strengthened  0
foreach net [tree_nets clk 1] {
  set driver [driver_iterm $net]
  if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]] } {
    continue
  }
  set aim [expr { [is_trunk $net] ? $slew_aim : $leaf_slew_aim }]
  if { [worst_load_slew $net] > $aim } {
    [$driver getInst] swapMaster $strong_master
    incr strengthened
  }
}
puts "Tree drivers strengthened: $strengthened"
join_fence_groups
detailed_placement
estimate_parasitics -placement

# The moved clock gates leave long enable and test_mode nets behind.
# repair_design passes over nets held by case analysis, so test_mode is
# released for this repair and held again when the SDC is read after the
# tree. The slew margin clears SRAM address pins sitting at their 0.6 ns limit.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
mend_bank_crossings
join_fence_groups
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------------------

# Behind a clock gate the builder can hang registers of both SRAM pin
# channels on one leaf, which then runs over a millimetre along the banks.
# Such a leaf is cut into groups no wider than the cluster diameter, each
# behind a buffer at its centre, so the original net drives buffers only.
set leaf_span_limit 200.0
set split_leaves 0
foreach net [tree_nets clk 1] {
  set sinks {}
  set trunk 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_clock_buffer [$iterm getInst]] } {
      set trunk 1
      break
    }
    lappend sinks [list [um [[$iterm getBBox] xCenter]] [um [[$iterm getBBox] yCenter]] $iterm]
  }
  if { $trunk || [llength $sinks] < 2 } {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span <= $leaf_span_limit } {
    continue
  }
  set groups {}
  foreach sink [lsort -real -index 0 [lsort -real -index 1 $sinks]] {
    lassign $sink x y iterm
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index 0] first_x first_y
      if { abs($x - $first_x) + abs($y - $first_y) <= $cluster_diameter } {
        lset groups $index end+1 $sink
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -load_pins [lmap sink $group {sta_pin [lindex $sink 2]}] \
      -location [list $x $y] -buffer_name clkbuf_leaf -net_name clknet_leaf_split
  }
  incr split_leaves
  puts [format "Leaf %s: %d sinks over %.0f um cut into %d groups" [$net getName] \
    [llength $sinks] $span [llength $groups]]
}
puts "Long leaves cut: $split_leaves"
if { $split_leaves > 0 } {
  join_fence_groups
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Early sinks
# ------------------------------------------------------------------------------

# The builder hangs some registers straight on upper tree nets, and a few
# leaf clusters sit close to the root. Registers more than 0.25 ns ahead of
# the 95th percentile of the arrivals get a buffer in front of them, placed at
# their centre. The percentile keeps a few late leaves from setting the aim
# for every other register.
set balance_window 0.25
set delay_master   sg13g2_buf_4
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set latest 0.0
  set sinks {}
  foreach net [tree_nets clk 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![is_clock_buffer $inst] && ![is_clock_gate $inst]
           && ![[$inst getMaster] isBlock] } {
        set time [arrival $iterm]
        set latest [expr { max($latest, $time) }]
        lappend sinks [list $net $iterm $time]
      }
    }
  }
  set times [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set latest [lindex $times [expr { int(0.95 * ([llength $times] - 1)) }]]
  set early [dict create]
  foreach sink $sinks {
    lassign $sink net iterm time
    if { $time < $latest - $balance_window } {
      dict lappend early $net $iterm
    }
  }
  set inserted 0
  dict for {net iterms} $early {
    set x 0
    set y 0
    foreach iterm $iterms {
      incr x [[$iterm getBBox] xCenter]
      incr y [[$iterm getBBox] yCenter]
    }
    set count [llength $iterms]
    set where [list -location [list [um [expr { $x / $count }]] [um [expr { $y / $count }]]]]
    if { $count == 1 } {
      insert_buffer -buffer_cell $delay_master -load_pins [sta_pin [lindex $iterms 0]] \
        {*}$where -buffer_name clkbuf_balance
    } else {
      insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $iterms {sta_pin $iterm}] {*}$where -buffer_name clkbuf_balance
    }
    incr inserted
  }
  puts [format "Balance pass %d: aim %.3f ns, %d early sinks, %d buffers" \
    $pass $latest [tcl::mathop::+ 0 {*}[lmap {net iterms} $early {llength $iterms}]] $inserted]
  join_fence_groups
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM is clocked inside the window that its read capture registers
# allow: never after any of them, and no more than 0.3 ns before the last.
# The aim is the middle of that window, at the slow corner.
set lead_limit   0.3
set sram_delay   0.28
set sram_reach   800.0
set sram_tries   5
set sram_master  [[ord::get_db] findMaster sg13g2_buf_8]
set sram_windows [dict create]
set ungated_nets [tree_nets clk 0]

# The head goes beside its tree net's driver, or into the column at the
# tail's gap where the driver lies in another gap
proc head_site { driver tail x y } {
  lassign [bank_layout] edge boxes
  set gap [bank_gap [$tail findITerm A] $boxes]
  if { ![in_column $driver $edge] && [bank_gap $driver $boxes] != $gap } {
    return [bridge_site $gap $y]
  }
  set box [$driver getBBox]
  set step [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  return [list [expr { [$box xCenter] + ($x > [$box xCenter] ? $step : -$step) }] \
               [expr { [$box yCenter] + ($y > [$box yCenter] ? $step : -$step) }]]
}
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set captures {}
  set capture_pins {}
  foreach iterm [$inst getITerms] {
    if { ![string match "B_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { [$load isInputSignal] && $register != $inst && [[$register getMaster] isSequential] } {
        lappend captures [arrival [$register findITerm CLK]]
        lappend capture_pins [$register findITerm CLK]
      }
    }
  }
  if { [llength $captures] == 0 } {
    fail "no read capture registers found for [$inst getName]"
  }
  set earliest [tcl::mathfunc::min {*}$captures]
  set latest   [tcl::mathfunc::max {*}$captures]
  set target   [expr { ($earliest + $latest - $lead_limit) / 2 }]
  set pins     [lmap name {A_CLK B_CLK} {$inst findITerm $name}]
  set x        [[[lindex $pins 1] getBBox] xCenter]
  set y        [[[lindex $pins 1] getBBox] yCenter]

  # Tree nets with room under the fanout limit, nearest the aim first
  set candidates {}
  foreach net $ungated_nets {
    set driver [driver_iterm $net]
    if { $driver == "NULL" || [$net getITermCount] > $cluster_size } {
      continue
    }
    set box [$driver getBBox]
    set distance [um [expr { abs([$box xCenter] - $x) + abs([$box yCenter] - $y) }]]
    if { $distance > $sram_reach } {
      continue
    }
    set estimate [expr { [arrival $driver] + $sram_delay + 0.0003 * $distance }]
    lappend candidates [list [expr { abs($estimate - $target) }] $net $driver]
  }
  if { [llength $candidates] == 0 } {
    fail "no tree net within $sram_reach um with room for the clock of [$inst getName]"
  }

  # A tail buffer just outside the macro edge drives both clock pins, and a
  # head buffer by the chosen tree net's driver carries the long wire to it.
  # Each candidate net is tried and timed, and the one nearest the aim kept.
  set prefix "clkbuf_sram_[string map {. _} [$inst getName]]"
  set head   [odb::dbInst_create $block $sram_master ${prefix}_head]
  set tail   [odb::dbInst_create $block $sram_master ${prefix}_tail]
  set link   [odb::dbNet_create $block ${prefix}_link]
  set leaf   [odb::dbNet_create $block ${prefix}_clk]
  $link setSigType CLOCK
  $leaf setSigType CLOCK
  [$head findITerm X] connect $link
  [$tail findITerm A] connect $link
  [$tail findITerm X] connect $leaf
  foreach pin $pins {
    $pin connect $leaf
  }
  set macro [$inst getBBox]
  set away  [expr { 8 * $dbu }]
  $tail setLocation $x [expr { $y - [$macro yMin] < [$macro yMax] - $y ? $y - $away - 4 * $dbu : $y + $away }]
  $tail setPlacementStatus PLACED
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr { $sram_tries - 1 }]] {
    lassign $candidate miss parent driver
    $head setLocation {*}[head_site $driver $tail $x $y]
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $parent
    estimate_parasitics -placement
    set clock [arrival [lindex $pins 1]]
    if { $best == {} || abs($clock - $target) < [lindex $best 0] } {
      set best [list [expr { abs($clock - $target) }] $parent $driver]
    }
    [$head findITerm A] disconnect
  }
  lassign $best miss parent driver
  $head setLocation {*}[head_site $driver $tail $x $y]
  [$head findITerm A] connect $parent
  estimate_parasitics -placement
  dict set sram_windows [$inst getName] $capture_pins
  puts [format "%-16s captures %.3f to %.3f ns, aim %.3f, clocked at %.3f from %s" \
    [$inst getName] $earliest $latest $target [arrival [lindex $pins 1]] [$parent getName]]
}
bridge_bank_crossings clk sg13g2_buf_8
global_connect
join_fence_groups
detailed_placement

# ------------------------------------------------------------------------------
# Propagated clock and port budgets
# ------------------------------------------------------------------------------

# The SDC's port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_sinks { file } {
  global sram_windows lead_limit slow fast
  sta::worst_slack_cmd max
  set groups [dict create]
  set slews {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      if { ![string match {[AB]_CLK} [[$iterm getMTerm] getName]] } {
        continue
      }
      set group "SRAM clock pins"
    } elseif { [is_clock_gate [$iterm getInst]] } {
      set group "clock gates"
    } else {
      set group [branch_name $iterm]
    }
    foreach scene [list $slow $fast] {
      dict lappend groups $group $scene [arrival_at $iterm $scene]
    }
    lappend slews [get_property $pin slew_max]
  }

  set channel [open $file w]
  puts $channel "Clock latency by sink group, late arrivals (ns)\n"
  puts $channel [format "%-36s %6s   %-31s   %-31s" "" "" "slow_1p08V_125C_aged" "fast_1p32V_m40C"]
  puts $channel [format "%-36s %6s   %7s %7s %7s %7s   %7s %7s %7s %7s" "Sink group" Sinks \
    Min Mean Max Spread Min Mean Max Spread]
  set all [dict create]
  dict for {group values} $groups {
    set line [format "%-36s %6d " $group [expr { [llength $values] / 4 }]]
    foreach scene [list $slow $fast] {
      set times {}
      foreach {name time} $values {
        if { $name == $scene } {
          lappend times $time
        }
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      append line [format "  %7.3f %7.3f %7.3f %7.3f" $low $mean $high [expr { $high - $low }]]
      if { $group != "clock gates" } {
        dict lappend all $scene {*}$times
      }
    }
    puts $channel $line
  }
  set line [format "%-36s %6d " "registers and SRAM pins" [llength [dict get $all $slow]]]
  foreach scene [list $slow $fast] {
    set low  [tcl::mathfunc::min {*}[dict get $all $scene]]
    set high [tcl::mathfunc::max {*}[dict get $all $scene]]
    append line [format "  %7.3f %7s %7.3f %7.3f" $low "" $high [expr { $high - $low }]]
  }
  puts $channel $line

  # Clock slew over every pin of the tree
  set worst 0.0
  set where ""
  set buffers 0
  set trunks 0
  foreach net [tree_nets clk 1] {
    if { [is_trunk $net] } {
      incr trunks
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]] } {
        incr buffers
      }
      set pin [sta_pin $iterm]
      if { $pin == "NULL" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts $channel [format "\nWorst slew at a clock sink:      %.3f ns" [tcl::mathfunc::max {*}$slews]]
  puts $channel [format "Worst slew in the clock network: %.3f ns at %s" $worst $where]
  puts $channel [format "Tree buffers:                    %d" $buffers]
  puts $channel [format "Trunk nets:                      %d" $trunks]

  puts $channel "\nSRAM clock against its read capture registers (ns)\n"
  puts $channel [format "%-16s %-22s %8s %8s %8s %8s %8s" SRAM Corner B_CLK First Last Lead Check]
  dict for {name capture_pins} $sram_windows {
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm B_CLK]
    foreach scene [list $slow $fast] {
      set captures [lmap iterm $capture_pins {arrival_at $iterm $scene}]
      set earliest [tcl::mathfunc::min {*}$captures]
      set latest   [tcl::mathfunc::max {*}$captures]
      set clock    [arrival_at $clock_pin $scene]
      set lead     [expr { $latest - $clock }]
      set verdict  [expr { $clock <= $earliest && $lead <= $lead_limit ? "inside" : "OUTSIDE" }]
      puts $channel [format "%-16s %-22s %8.3f %8.3f %8.3f %8.3f %8s" $name $scene $clock $earliest $latest \
        $lead $verdict]
    }
  }
  close $channel
}

proc report_stage { stage } {
  global reports slow fast
  set prefix $reports/6_cts_$stage
  report_sinks ${prefix}_sinks.rpt
  set summary [stage_reports $prefix]
  close $summary
}

report_stage tree
report_cts -out_file $reports/6_cts_builder.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired against the aged slow corner and hold against the fast
# one. A hold margin of 0.03 ns was used up by sign-off extraction on this
# kit, so 0.05 ns is kept.
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05
mend_bank_crossings
join_fence_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

apply_trunk_rule [tree_nets clk 1]

report_stage repaired
write_db $out/6_cts.odb
