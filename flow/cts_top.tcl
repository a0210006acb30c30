# ==============================================================================
# cts_top.tcl : top clock trees balanced against the partitions
# ==============================================================================

source flow/common.tcl

# ------------------------------------------------------------------------------
# Partition clock latency
# ------------------------------------------------------------------------------

# Late arrival from the partition's clk pin to its registers and SRAM clock
# pins: min, mean and max for each corner. A routed view states it in the
# min_ and max_clock_tree_path arcs of its clk pin; a placement view has no
# tree, and the figures of the partition's tree report are given instead.
proc clock_tree_paths { lib } {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp -indices "timing_type\\s*:\\s*$type" $text span]
         || ![regexp -start [lindex $span 0] {values\s*\(\s*"\s*([0-9.eE+-]+)} $text -> value] } {
      fail "no $type arc in $lib"
    }
    dict set found $type $value
  }
  return $found
}

set internal [dict create]
if { $::env(CTS_PARTITION_VIEWS_IDEAL) == 1 } {
  foreach {corner low mean high} $::env(CTS_PARTITION_LATENCY) {
    dict set internal $corner [list $low $mean $high]
  }
} else {
  foreach corner [list $slow $fast] {
    set paths [clock_tree_paths [lindex [dict get $corner_libs $corner] end]]
    set low  [dict get $paths min_clock_tree_path]
    set high [dict get $paths max_clock_tree_path]
    dict set internal $corner [list $low [expr { ($low + $high) / 2 }] $high]
    puts [format "Partition clock latency at %s from its view: %.3f to %.3f ns" $corner $low $high]
  }
}
foreach corner [list $slow $fast] {
  if { ![dict exists $internal $corner] } {
    fail "no partition clock latency for $corner"
  }
}

proc internal_latency { corner which } {
  return [lindex [dict get $::internal $corner] [lsearch {min mean max} $which]]
}

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The tree builder takes a macro's insertion delay from the max_clock_tree_path
# arc of its clock pin, so the run-time copy of each view carries the mean
# latency there. Views written from a partition without its tree also get that
# latency folded into every arc from clk: clock to output is later by it, and
# the pin's setup and hold move with it. Their clk pin shows the whole
# unbuffered clock net as its capacitance, which is replaced by the load of
# the partition's tree at its pin.
proc partition_view { source target latency fold load } {
  set input  [open $source r]
  set output [open $target w]
  set type   ""
  set table  ""
  set inside 0
  set edited 0
  set clock_pin 0
  foreach line [split [read $input] "\n"] {
    if { [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name] } {
      set clock_pin [expr { $name == "clk" }]
    }
    if { [regexp {^\s*timing\s*\(} $line] } {
      set type ""
      set clock_pin 0
    }
    if { $fold && $clock_pin && [regexp {^(\s*capacitance\s*:\s*)[0-9.eE+-]+\s*;} $line -> head] } {
      set line [format "%s%.4f;" $head $load]
      incr edited
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\M} $line -> table
    if { [regexp {^\s*values\s*\(} $line] } {
      set inside 1
    }
    if { $inside } {
      set shift ""
      if { [string match *_clock_tree_path $type] && [string match cell_* $table] } {
        set shift set
      } elseif { $fold && $type == "rising_edge" && [string match cell_* $table] } {
        set shift $latency
      } elseif { $fold && $type == "setup_rising" && [string match *_constraint $table] } {
        set shift [expr { -$latency }]
      } elseif { $fold && $type == "hold_rising" && [string match *_constraint $table] } {
        set shift $latency
      }
      if { $shift != "" } {
        set spans [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line]
        foreach span [lreverse $spans] {
          lassign $span first last
          set value [string range $line $first $last]
          set value [expr { $shift == "set" ? $latency : $value + $shift }]
          set line [string replace $line $first $last [format %.5f $value]]
        }
        incr edited
      }
      if { [string match {*)*;*} $line] } {
        set inside 0
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $edited
}

set fold_views [expr { $::env(CTS_PARTITION_VIEWS_IDEAL) == 1 }]
set views $out/6_cts_views
file mkdir $views
foreach corner [list $slow $fast] {
  set source [lindex [dict get $corner_libs $corner] end]
  set target $views/[file tail $source]
  set edited [partition_view $source $target [internal_latency $corner mean] $fold_views \
    $::env(CTS_PARTITION_CLOCK_LOAD)]
  if { $edited == 0 } {
    fail "no clock tree arc or clocked arc to edit in $source"
  }
  dict set corner_libs $corner [lreplace [dict get $corner_libs $corner] end end $target]
  puts [format "Partition view %s: %d tables edited, mean latency %.3f ns%s" $corner $edited \
    [internal_latency $corner mean] [expr { $fold_views ? ", folded into the clocked arcs" : "" }]]
}

load_corner_session $out/5_scan.odb [list $slow $fast]
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------

source flow/clock_tree.tcl

proc clock_nets { through_gates } {
  return [concat [tree_nets clk $through_gates] [tree_nets pclk $through_gates]]
}

proc partition_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_partition $inst] } {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Core registers of the top: every sink of the clk tree but the partitions
proc core_sinks { } {
  set sinks {}
  foreach net [tree_nets clk 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![is_clock_buffer $inst] && ![is_clock_gate $inst]
           && ![is_partition $inst] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc refresh { } {
  join_fence_groups
  detailed_placement
  estimate_parasitics -placement
}

if { [llength [partition_pins]] != 4 } {
  fail "expected four $::env(BLOCK_MASTER) clock pins, found [llength [partition_pins]]"
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The builder puts the partition pins on a macro tree of their own and the
# registers on a second tree, which it delays by the insertion delay of the
# pins. That delay is trimmed by hand further down.
build_clock_tree sg13g2_stdcell_$slow

report_cts -out_file $reports/6_cts_builder.rpt

# ------------------------------------------------------------------------------
# Clock gate outputs
# ------------------------------------------------------------------------------

refresh
set gate_buffers [buffer_clock_gates]

set_propagated_clock [all_clocks]
refresh

# ------------------------------------------------------------------------------
# Long tree wires
# ------------------------------------------------------------------------------

# Drivers of long branches become sg13g2_buf_16, to hold the 0.4 ns clock
# slew limit with margin on trunks and about 0.19 ns at the slow corner on
# leaf nets, which sign-off holds to 150 ps at the typical corner.
proc strengthen_drivers { } {
  set slew_aim      0.35
  set leaf_slew_aim 0.16
  set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
  set strengthened  0
  foreach net [clock_nets 1] {
    set driver [driver_iterm $net]
    if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]]
         || [[[$driver getInst] getMaster] getName] == "sg13g2_buf_16" } {
      continue
    }
    set aim [expr { [is_trunk $net] ? $slew_aim : $leaf_slew_aim }]
    if { [worst_load_slew $net] > $aim } {
      [$driver getInst] swapMaster $strong_master
      incr strengthened
    }
  }
  puts "Tree drivers strengthened: $strengthened"
  refresh
}

strengthen_drivers

# repair_design passes over nets held by case analysis, so test_mode is
# released for this repair and held again when the SDC is read after the tree.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
refresh

# ------------------------------------------------------------------------------
# Balance against the partitions
# ------------------------------------------------------------------------------

# Nets from the clk port down to one sink
proc upstream_nets { iterm } {
  set nets {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set nets [linsert $nets 0 $net]
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc common_prefix { paths } {
  set prefix [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while { $length < [llength $prefix] && $length < [llength $path]
            && [lindex $prefix $length] == [lindex $path $length] } {
      incr length
    }
    set prefix [lrange $prefix 0 [expr { $length - 1 }]]
  }
  return $prefix
}

# A chain of buffers in front of one load pin, placed at the load
proc delay_chain { iterm count name } {
  lassign [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]] x y
  for { set stage 0 } { $stage < $count } { incr stage } {
    insert_buffer -buffer_cell $::chain_master -load_pins [sta_pin $iterm] \
      -location [list [um $x] [um [expr { $y + 10 * $::dbu }]]] -buffer_name $name
  }
}

# The register tree leaves the partitions' tree at one net. The chain goes in
# front of the driver of the first register-only net below that point, so
# every core register is delayed alike.
proc register_entry { } {
  set register_paths [lmap iterm [core_sinks] {upstream_nets $iterm}]
  set partition_paths [lmap iterm [partition_pins] {upstream_nets $iterm}]
  set shared [common_prefix [concat $register_paths $partition_paths]]
  set registers [common_prefix $register_paths]
  if { [llength $registers] <= [llength $shared] } {
    return "NULL"
  }
  set entry [lindex $registers [llength $shared]]
  return [[[driver_iterm $entry] getInst] findITerm A]
}

# A partition's chain goes in front of a buffer that drives its pin alone,
# so that a strong driver is kept on the wire to the pin. Where the builder
# shares a leaf between two partitions, such a buffer is added at the pin.
proc partition_entry { pin } {
  set driver [driver_iterm [$pin getNet]]
  if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]] || [[$pin getNet] getITermCount] != 2 } {
    lassign [list [[$pin getBBox] xCenter] [[$pin getBBox] yCenter]] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $pin] \
      -location [list [um $x] [um [expr { $y + 10 * $::dbu }]]] \
      -buffer_name clkbuf_[[$pin getInst] getName]_pin
    estimate_parasitics -placement
    set driver [driver_iterm [$pin getNet]]
  }
  return [[$driver getInst] findITerm A]
}

# Takes a buffer out of the tree again: its loads go back to its input net
proc withdraw_buffer { inst } {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "Chain stage $name withdrawn"
}

proc midrange { values } {
  return [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
}

# Every partition pin gets a buffer of its own at the pin, and a tree
# buffer that drives only such pin buffers moves to the middle of them, so
# the four pins see one structure. In run g18 the builder drove the outer
# partitions' pins straight from a buf_16 over 700 um of wire and the inner
# ones through an added buf_8 after 230 um; routed, the inner pins came
# 0.13 ns later, which with the partitions' own 0.58 ns spread left the
# flat skew at 0.717 ns.
proc even_partition_drivers { } {
  set pin_buffers [dict create]
  foreach pin [partition_pins] {
    set entry [partition_entry $pin]
    dict set pin_buffers [[$entry getInst] getName] 1
  }
  set moved {}
  foreach pin [partition_pins] {
    set buffer [[driver_iterm [$pin getNet]] getInst]
    set net [[$buffer findITerm A] getNet]
    set driver [driver_iterm $net]
    if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    set inst [$driver getInst]
    if { [lsearch -exact $moved [$inst getName]] >= 0 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set only_pin_buffers [expr { [llength $loads] >= 2 }]
    set x 0
    foreach iterm $loads {
      if { ![dict exists $pin_buffers [[$iterm getInst] getName]] } {
        set only_pin_buffers 0
      }
      incr x [[$iterm getBBox] xCenter]
    }
    if { !$only_pin_buffers } {
      continue
    }
    set x [expr { $x / [llength $loads] - [[$inst getMaster] getWidth] / 2 }]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $old_y
    lappend moved [$inst getName]
    puts [format "Partition driver %s moved from x %.1f to %.1f um, between %d pin buffers" [$inst getName] \
      [expr { $old_x / double($::dbu) }] [expr { $x / double($::dbu) }] [llength $loads]]
  }
  refresh
  foreach pin [partition_pins] {
    puts [format "Partition clock pin %s: %.3f ns" [[$pin getInst] getName] [arrival $pin]]
  }
}
even_partition_drivers

# Core registers more than 0.25 ns ahead of the latest one get a buffer in
# front of them, placed at their centre.
set balance_window 0.25
set delay_master   sg13g2_buf_4
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set sinks [lmap iterm [core_sinks] {list [$iterm getNet] $iterm [arrival $iterm]}]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  set early [dict create]
  foreach sink $sinks {
    lassign $sink net iterm time
    if { $time < $latest - $balance_window } {
      dict lappend early $net $iterm
    }
  }
  dict for {net iterms} $early {
    set x 0
    set y 0
    foreach iterm $iterms {
      incr x [[$iterm getBBox] xCenter]
      incr y [[$iterm getBBox] yCenter]
    }
    set count [llength $iterms]
    set where [list -location [list [um [expr { $x / $count }]] [um [expr { $y / $count }]]]]
    insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] \
      -load_pins [lmap iterm $iterms {sta_pin $iterm}] {*}$where -buffer_name clkbuf_balance
  }
  puts [format "Early sinks pass %d: latest core register %.3f ns, %d early registers on %d nets" \
    $pass $latest [tcl::mathop::+ 0 {*}[lmap {net iterms} $early {llength $iterms}]] [dict size $early]]
  refresh
}

# The middle of the core registers' range and the middle of each partition's
# flat range are brought together, which gives the least flat spread. The
# side that arrives early is delayed by a chain of small buffers, whose delay
# tracks the partition's own buffered tree across corners better than delay
# cells would. Each chain is sized from the delay of a first trial stage and
# rounded down, because delay can only be added; where even one stage would
# overshoot the aim by more than balance_aim, the trial stage is taken out
# again. A partition is aimed at the registers' middle or at the latest of
# the other partitions' centres, whichever is earlier, so that no chain
# carries one partition past the others. In run g16 a single buf_2 stage,
# kept although it was longer than the gap it closed, took u_path1 from the
# earliest partition to the latest and left the flat spread at 0.723 ns.
strengthen_drivers
set chain_master  sg13g2_buf_2
set balance_aim   0.04
set stage         0.15
set internal_mid  [expr { ([internal_latency $slow min] + [internal_latency $slow max]) / 2 }]
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set registers [midrange [lmap iterm [core_sinks] {arrival $iterm}]]
  set centres   [dict create]
  foreach pin [partition_pins] {
    dict set centres $pin [expr { [arrival $pin] + $internal_mid }]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $centres]]
  set latest   [tcl::mathfunc::max {*}[dict values $centres]]
  set chains {}
  if { $registers < $latest - $balance_aim } {
    set entry [register_entry]
    if { $entry == "NULL" } {
      fail "the core registers share every tree net with the partitions"
    }
    lappend chains $entry [expr { $latest - $registers }] clkbuf_regs_delay
  } else {
    dict for {pin centre} $centres {
      set others {}
      dict for {other time} $centres {
        if { $other != $pin } {
          lappend others $time
        }
      }
      set aim [expr { min($registers, [tcl::mathfunc::max {*}$others]) }]
      if { $centre < $aim - $balance_aim } {
        set entry [partition_entry $pin]
        lappend chains $entry [expr { $aim - [arrival $pin] - $internal_mid }] \
          clkbuf_[[$pin getInst] getName]_delay
      }
    }
  }
  set inserted 0
  set withdrawn 0
  foreach {iterm gap name} $chains {
    if { $gap < $stage / 2 } {
      continue
    }
    set before [arrival $iterm]
    delay_chain $iterm 1 $name
    estimate_parasitics -placement
    set trial [expr { max(0.02, [arrival $iterm] - $before) }]
    set count [expr { int(($gap + $balance_aim) / $trial) }]
    puts [format "Chain %s: gap %.3f ns, trial stage %.3f ns, %d stages" $name $gap $trial $count]
    if { $count == 0 } {
      withdraw_buffer [[driver_iterm [$iterm getNet]] getInst]
      estimate_parasitics -placement
      incr withdrawn
      continue
    }
    set stage $trial
    if { $count > 1 } {
      delay_chain $iterm [expr { $count - 1 }] $name
    }
    incr inserted $count
  }
  puts [format "Balance pass %d: core registers %.3f ns, partition centres %.3f to %.3f ns, %d chain buffers, %d trial stages withdrawn" \
    $pass $registers $earliest $latest $inserted $withdrawn]
  refresh
  if { $inserted == 0 } {
    break
  }
}
global_connect

# ------------------------------------------------------------------------------
# Propagated clock and port budgets
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc spread_columns { times } {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [format "  %7.3f %7.3f %7.3f %7.3f" $low $mean $high [expr { $high - $low }]]
}

# Flat figures of the core clock at one corner: the top's registers against
# each partition pin plus the partition's internal latency
proc flat_figures { scene } {
  sta::worst_slack_cmd max
  set registers [lmap iterm [core_sinks] {arrival_at $iterm $scene}]
  set lows  $registers
  set highs $registers
  foreach pin [partition_pins] {
    set time [arrival_at $pin $scene]
    lappend lows  [expr { $time + [internal_latency $scene min] }]
    lappend highs [expr { $time + [internal_latency $scene max] }]
  }
  set low  [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  return [list $low $high [expr { $high - $low }]]
}

proc report_sinks { file } {
  global slow fast
  sta::worst_slack_cmd max
  set scenes [list $slow $fast]
  set groups [dict create]
  foreach port {clk pclk} {
    foreach net [tree_nets $port 1] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [is_clock_buffer $inst] } {
          continue
        }
        if { [is_clock_gate $inst] } {
          set group "$port clock gates"
        } elseif { [is_partition $inst] } {
          set group "$port partition pins"
        } else {
          set group "$port [branch_name $iterm]"
        }
        foreach scene $scenes {
          dict lappend groups $group $scene [arrival_at $iterm $scene]
        }
      }
    }
  }

  set channel [open $file w]
  puts $channel "Clock latency by sink group, late arrivals (ns)\n"
  puts $channel [format "%-58s %6s   %-31s   %-31s" "" "" $slow $fast]
  puts $channel [format "%-58s %6s   %7s %7s %7s %7s   %7s %7s %7s %7s" "Sink group" Sinks \
    Min Mean Max Spread Min Mean Max Spread]
  dict for {group values} $groups {
    set line [format "%-58s %6d " $group [expr { [llength $values] / 4 }]]
    foreach scene $scenes {
      set times {}
      foreach {name time} $values {
        if { $name == $scene } {
          lappend times $time
        }
      }
      append line [spread_columns $times]
    }
    puts $channel $line
  }

  # Partition registers and SRAM pins seen flat
  set line [format "%-58s %6d " "clk partition sinks, pin plus internal" [llength [partition_pins]]]
  foreach scene $scenes {
    set pins [lmap pin [partition_pins] {arrival_at $pin $scene}]
    set low  [expr { [tcl::mathfunc::min {*}$pins] + [internal_latency $scene min] }]
    set mean [expr { [tcl::mathop::+ {*}$pins] / [llength $pins] + [internal_latency $scene mean] }]
    set high [expr { [tcl::mathfunc::max {*}$pins] + [internal_latency $scene max] }]
    append line [format "  %7.3f %7.3f %7.3f %7.3f" $low $mean $high [expr { $high - $low }]]
  }
  puts $channel $line
  set line [format "%-58s %6s " "clk core registers and partition sinks, flat" ""]
  foreach scene $scenes {
    lassign [flat_figures $scene] low high spread
    append line [format "  %7.3f %7s %7.3f %7.3f" $low "" $high $spread]
  }
  puts $channel $line

  puts $channel "\nPartition clock pins against the core registers (ns)\n"
  puts $channel [format "%-10s %-22s %8s %8s %8s %8s %8s %8s" Partition Corner Pin Internal \
    "Flat min" "Flat max" Registers Offset]
  foreach pin [partition_pins] {
    foreach scene $scenes {
      set time      [arrival_at $pin $scene]
      set registers [expr { [tcl::mathop::+ {*}[lmap iterm [core_sinks] {arrival_at $iterm $scene}]]
                            / [llength [core_sinks]] }]
      set centre    [expr { $time + [internal_latency $scene mean] }]
      puts $channel [format "%-10s %-22s %8.3f %8.3f %8.3f %8.3f %8.3f %+8.3f" [[$pin getInst] getName] \
        $scene $time [internal_latency $scene mean] [expr { $time + [internal_latency $scene min] }] \
        [expr { $time + [internal_latency $scene max] }] $registers [expr { $registers - $centre }]]
    }
  }

  # Clock slew over every pin of both trees
  set worst 0.0
  set where ""
  set sink_worst 0.0
  set buffers 0
  set trunks 0
  foreach net [clock_nets 1] {
    if { [is_trunk $net] } {
      incr trunks
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [is_clock_buffer $inst] } {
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
      if { [$iterm isInputSignal] && ![is_clock_buffer $inst] } {
        set sink_worst [expr { max($sink_worst, $slew) }]
      }
    }
  }
  puts $channel [format "\nWorst slew at a clock sink:      %.3f ns" $sink_worst]
  puts $channel [format "Worst slew in the clock network: %.3f ns at %s" $worst $where]
  puts $channel [format "Tree buffers:                    %d" $buffers]
  puts $channel [format "Trunk nets:                      %d" $trunks]
  close $channel
}

proc report_stage { stage } {
  global reports slow fast
  set prefix $reports/6_cts_$stage
  report_sinks ${prefix}_sinks.rpt
  set summary [stage_reports $prefix]
  report_clock_skew -scenes $slow -include_internal_latency -digits 3 >> ${prefix}_skew.rpt
  foreach scene [list $slow $fast] {
    lassign [flat_figures $scene] low high spread
    puts $summary [format "%-22s flat clk sinks %.3f to %.3f ns, spread %.3f" $scene $low $high $spread]
  }
  close $summary
}

report_stage tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired against the aged slow corner and hold against the fast
# one, with 0.05 ns of hold margin for sign-off extraction.
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05
join_fence_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Monitor keep-out
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set limit [expr { int($::env(KEEPOUT_SIZE) * $dbu) }]
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMax] > [$die xMax] - $limit && [$box yMax] > [$die yMax] - $limit } {
    lappend intruders [$inst getName]
  }
}
if { [llength $intruders] > 0 } {
  fail "[llength $intruders] cells inside the monitor keep-out: [lrange $intruders 0 9]"
}
puts "Monitor keep-out: no cell inside"

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

apply_trunk_rule [clock_nets 1]

report_stage repaired
write_db $out/6_cts.odb
