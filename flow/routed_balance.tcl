# ==============================================================================
# routed_balance.tcl : clock balance on globally routed estimates
# ==============================================================================

source flow/clock_tree.tcl

# ------------------------------------------------------------------------------
# Balance on routed estimates
# ------------------------------------------------------------------------------

# The tree builder balances on straight-line wire estimates, but trunks held
# to Metal4 and Metal5 cannot run north or south over an SRAM (its
# obstructions reach Metal4, and Metal5 runs east-west), so trunks into the SRAM pin channels run two to four times their
# bounding box once routed. Globally routed estimates see those detours.
# Here every sink earlier than the latest by more than the window is delayed
# by buffers put in front of it, top down: a buffer goes in front of the
# highest tree pin whose whole subtree is early, one stage a pass, so a
# shared delay serves a whole subtree. An SRAM clock pin counts as SRAM_LEAD
# later than it is, so that it stays ahead of its read capture registers.

# Effective lateness of a sink pin
proc sink_lateness { iterm sram_lead } {
  set time [arrival $iterm]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set time [expr { $time + $sram_lead }]
  }
  return $time
}

# Latest effective sink below each tree load pin, keyed by iterm id
proc subtree_latest { net sram_lead latest_name } {
  upvar 1 $latest_name latest
  set worst -1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_buffer $inst] } {
      set time [subtree_latest [[$inst findITerm X] getNet] $sram_lead latest]
    } elseif { [is_clock_gate $inst] && [[$iterm getMTerm] getName] == "CLK" } {
      set time [subtree_latest [[$inst findITerm GCLK] getNet] $sram_lead latest]
    } elseif { [[$inst getMaster] isBlock] && ![string match {[AB]_CLK} [[$iterm getMTerm] getName]] } {
      continue
    } elseif { [string match "sg13g2_antenna*" [[$inst getMaster] getName]] } {
      continue
    } else {
      set time [sink_lateness $iterm $sram_lead]
    }
    dict set latest [$iterm getId] $time
    set worst [expr { max($worst, $time) }]
  }
  return $worst
}

# Highest tree pins whose subtree is early by the window or more
proc early_pins { net aim window latest_name } {
  upvar 1 $latest_name latest
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![dict exists $latest [$iterm getId]] } {
      continue
    }
    if { $aim - [dict get $latest [$iterm getId]] >= $window } {
      lappend found [list $net $iterm]
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_buffer $inst] } {
      lappend found {*}[early_pins [[$inst findITerm X] getNet] $aim $window latest]
    } elseif { [is_clock_gate $inst] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend found {*}[early_pins [[$inst findITerm GCLK] getNet] $aim $window latest]
    }
  }
  return $found
}

# A buffer in front of some loads of a net, by database edits. The resizer's
# insert_buffer stopped on a division by zero in the placer's macro check
# (SIGFPE in dpl::Opendp::pointOffMacro) for a single load in this stage.
proc put_delay_buffer { net iterms master_name x y } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  while { [$block findInst clkbuf_route_balance_[incr ::route_balance_count]] != "NULL"
          || [$block findNet clknet_route_balance_$::route_balance_count] != "NULL" } {
  }
  set inst [odb::dbInst_create $block $master clkbuf_route_balance_$::route_balance_count]
  set out  [odb::dbNet_create $block clknet_route_balance_$::route_balance_count]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set ::route_balance_count 0

# One pass: returns the number of buffers put in. Registers on one net in
# one gap between banks, or in the east column, share a buffer; a tree
# buffer or clock gate gets its own. One buffer for a net's registers in the
# column and in a channel drove 320 um of leaf in run g10, 156 ps at typical
# against sign-off's 150 ps.
proc balance_pass { port window sram_lead master rule } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set latest [dict create]
  set aim [subtree_latest $root $sram_lead latest]
  lassign [bank_layout] edge boxes
  set groups [dict create]
  foreach entry [early_pins $root $aim $window latest] {
    lassign $entry net iterm
    set inst [$iterm getInst]
    if { [is_clock_buffer $inst] || [is_clock_gate $inst] } {
      dict lappend groups "[$net getName] [$iterm getId]" $iterm
    } elseif { $edge != 0 && [in_column $iterm $edge] } {
      dict lappend groups "[$net getName] sinks column" $iterm
    } else {
      dict lappend groups "[$net getName] sinks [expr { $edge == 0 ? 0 : [bank_gap $iterm $boxes] }]" $iterm
    }
  }
  set count 0
  dict for {key iterms} $groups {
    set net [[lindex $iterms 0] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
      incr x [[$iterm getBBox] xCenter]
      incr y [[$iterm getBBox] yCenter]
    }
    set n [llength $iterms]
    put_delay_buffer $net $iterms $master [expr { $x / $n }] [expr { $y / $n }]
    incr count
  }
  # Nets that now drive tree buffers only are trunks and take the rule
  if { $rule != "" } {
    foreach net [tree_nets $port 1] {
      if { [$net getNonDefaultRule] == "NULL" && [is_trunk $net] } {
        assign_ndr -ndr $rule -net [$net getName]
      }
    }
  }
  puts [format "Routed balance: aim %.3f ns, window %.2f, %d groups delayed" $aim $window $count]
  return $count
}

# Spread of the registers and SRAM clock pins at each scene
proc report_sink_spread { port scenes file } {
  # The timer's path tags are read below, so timing is brought up to date
  sta::worst_slack_cmd max
  set channel [open $file w]
  set sinks {}
  foreach net [tree_nets $port 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [is_clock_buffer $inst] || [is_clock_gate $inst]
           || [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
           || ([[$inst getMaster] isBlock] && ![string match {[AB]_CLK} [[$iterm getMTerm] getName]]) } {
        continue
      }
      lappend sinks $iterm
    }
  }
  foreach scene $scenes {
    set times [lmap iterm $sinks {arrival_at $iterm $scene}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-22s %5d sinks  min %.3f  max %.3f  spread %.3f ns" $scene [llength $sinks] $low $high \
      [expr { $high - $low }]]
    puts $line
    puts $channel $line
  }
  close $channel
}
