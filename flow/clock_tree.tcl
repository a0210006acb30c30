# ==============================================================================
# clock_tree.tcl : clock tree queries shared by both tree stages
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
