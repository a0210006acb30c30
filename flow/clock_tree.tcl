# ==============================================================================
# clock_tree.tcl : clock tree queries and steps shared by both tree stages
# ==============================================================================

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_clock_buffer { inst } {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_clock_gate { inst } {
  return [expr { [[$inst getMaster] getName] == "sg13g2_slgcp_1" }]
}

proc is_partition { inst } {
  return [expr { [[$inst getMaster] getName] == $::env(BLOCK_MASTER) }]
}

# Sinks by the clock gate above them
proc branch_name { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return "ungated registers"
    }
    set inst [$driver getInst]
    if { ![is_clock_buffer $inst] } {
      return "behind [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets of one clock's tree from its port down, through buffers and, when
# asked, through clock gates
proc tree_nets { port through_gates } {
  set nets {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [is_clock_buffer $inst] } {
          lappend next [[$inst findITerm X] getNet]
        } elseif { $through_gates && [is_clock_gate $inst] && [[$iterm getMTerm] getName] == "CLK" } {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# A trunk net drives tree buffers and partition clock pins only: it runs from
# the root down to the last buffer level above the leaf clusters, and on to
# each partition, whose own trunk starts at its pin.
proc is_trunk { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_clock_buffer $inst] && ![is_partition $inst] } {
      return 0
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Late arrival of a rising clock at one corner, from the timer's own tags
proc arrival_at { iterm scene } {
  set found ""
  set paths [[lindex [[sta_pin $iterm] vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [lindex [$path tag] 1] == $scene } {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if { $found == "" } {
    fail "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in $scene"
  }
  return $found
}

proc worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [sta_pin $iterm] slew_max]) }]
    }
  }
  return $worst
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Every output of the kit's Liberty has a fanout limit of 8, so leaf
# clusters hold eight sinks at most, within 50 um.
set cluster_size     8
set cluster_diameter 50

# The tree builder's run. Dummy loads are left out because the builder
# finds no LEF master for them with two corners loaded (CTS-0118).
proc build_clock_tree { library } {
  clock_tree_synthesis \
    -root_buf                     sg13g2_buf_8 \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size         $::cluster_size \
    -sink_clustering_max_diameter $::cluster_diameter \
    -distance_between_buffers     150 \
    -dont_use_dummy_load \
    -apply_ndr                    none \
    -library                      $library \
    -repair_clock_nets
}

# sg13g2_slgcp_1 is too weak for the wire from a gate that the builder moved
# to the root of its subtree to the first buffers (0.6 ns of slew at the
# slow corner), so a buffer placed against each gate takes the load. The
# caller legalizes the gates first. Returns the new buffers' names.
proc buffer_clock_gates { } {
  set gate_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_clock_gate $inst] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set name "clkbuf_gate_[string map {\\ {} [ _ ] {} . _} [$inst getName]]"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [list [expr { [um $x] + 5.0 }] [um $y]] \
      -buffer_name $name -net_name ${name}_in
    lappend gate_buffers $name
  }
  puts "Clock gate buffers: [llength $gate_buffers]"
  return $gate_buffers
}

# Trunks cannot run north or south over a bank (its obstructions reach
# Metal4, and Metal5 runs east-west), so a clock net whose pins lie on both
# sides of a bank has no pattern route. The global router then looks for the
# detour through the east column in its overflow iterations, drops the trunk
# rule to do so (GRT-0273), and has crashed there twice (GRT-0183). The loads
# in each far gap move behind a buffer in the column at that gap, so every
# clock net runs along its gap and the column only.
proc gap_span { gap } {
  set block [ord::get_db_block]
  lassign [bank_layout] edge boxes
  set core [$block getCoreArea]
  set floor [expr { $gap == 0 ? [$core yMin] : [lindex $boxes [expr { $gap - 1 }] 1] }]
  set ceiling [expr { $gap == [llength $boxes] ? [$core yMax] : [lindex $boxes $gap 0] }]
  return [list $floor $ceiling]
}

proc bridge_site { gap y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [bank_layout] edge boxes
  lassign [gap_span $gap] floor ceiling
  set margin [expr { 8 * $dbu }]
  set y [expr { min(max($y, $floor + $margin), $ceiling - 2 * $margin) }]
  return [list [expr { $edge + 20 * $dbu }] $y]
}

# The builder strings its delay buffers along the straight line from a
# parent to its subtree, so one can land beyond a bank from both its driver
# and its loads. Such a buffer moves back into their gap, to their centre.
proc rehome_clock_buffers { port } {
  lassign [bank_layout] edge boxes
  if { $edge == 0 } {
    return 0
  }
  set moved 0
  foreach net [tree_nets $port 1] {
    set driver [driver_iterm $net]
    if { $driver == "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set pins [list [driver_iterm $input]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      }
    }
    if { [lindex $pins 0] == "NULL" || [lsearch -exact [lmap pin $pins {in_column $pin $edge}] 1] >= 0 } {
      continue
    }
    set gaps [lsort -unique [lmap pin $pins {bank_gap $pin $boxes}]]
    if { [llength $gaps] != 1 || [bank_gap $driver $boxes] == $gaps } {
      continue
    }
    set x [expr { [tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 1}]] / [llength $pins] }]
    set y [expr { [tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 2}]] / [llength $pins] }]
    lassign [gap_span $gaps] floor ceiling
    set margin [expr { 8 * [[ord::get_db_block] getDbUnitsPerMicron] }]
    $buffer setLocation $x [expr { min(max($y, $floor + $margin), $ceiling - 2 * $margin) }]
    incr moved
  }
  puts "Clock buffers moved back to their gap: $moved"
  return $moved
}

proc bridge_bank_crossings { port master_name } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [bank_layout] edge boxes
  if { $edge == 0 } {
    return 0
  }
  set bridges 0
  foreach net [tree_nets $port 1] {
    set driver [driver_iterm $net]
    if { $driver == "NULL" || [in_column $driver $edge] } {
      continue
    }
    set home [bank_gap $driver $boxes]
    set far [dict create]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![in_column $iterm $edge] && [bank_gap $iterm $boxes] != $home } {
        dict lappend far [bank_gap $iterm $boxes] $iterm
      }
    }
    dict for {gap iterms} $far {
      set y [expr { [tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / [llength $iterms] }]
      while { [$block findInst clkbuf_bridge_[incr ::bridge_count]] != "NULL" } {
      }
      set bridge [odb::dbInst_create $block $master clkbuf_bridge_$::bridge_count]
      set out [odb::dbNet_create $block clknet_bridge_$::bridge_count]
      $out setSigType CLOCK
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      [$bridge findITerm A] connect $net
      [$bridge findITerm X] connect $out
      $bridge setLocation {*}[bridge_site $gap $y]
      $bridge setPlacementStatus PLACED
      incr bridges
    }
  }
  puts "Clock nets bridged through the column: $bridges buffers"
  return $bridges
}
set ::bridge_count 0

# Trunks route at double the kit's minimum width and spacing on Metal4 and
# Metal5. The rule goes on last, since repair on nets that carry one has
# stopped with ODB-0445 and GRT-0183 on this kit.
proc apply_trunk_rule { nets } {
  set tech [ord::get_db_tech]
  set widths   {}
  set spacings {}
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr { 2 * [um [$layer getWidth]] }]
    lappend spacings $name [expr { 2 * [um [$layer getSpacing]] }]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set trunks 0
  foreach net $nets {
    if { [is_trunk $net] } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  puts "Trunk nets under clock_trunk ($widths, spacing $spacings): $trunks"
}

# A stage's skew, latency, limit and path reports at both corners, and the
# opened summary file with each corner's worst slack, which the caller
# completes and closes
proc stage_reports { prefix } {
  global slow fast
  report_clock_skew -scenes $slow -digits 3 > ${prefix}_skew.rpt
  report_clock_skew -scenes $fast -digits 3 >> ${prefix}_skew.rpt
  report_clock_latency -scenes $slow -digits 3 > ${prefix}_latency.rpt
  report_clock_latency -scenes $fast -digits 3 >> ${prefix}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes $fast -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > ${prefix}_hold.rpt
  set summary [open ${prefix}_summary.rpt w]
  foreach { scene side } [list $slow max $fast min] {
    set scene_object [sta::find_scene $scene]
    puts $summary [format "%-22s %-4s WNS %8.3f  TNS %10.3f" $scene $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
  return $summary
}
