# ==============================================================================
# eco_nets.tcl : net queries shared by the ECO sessions
# ==============================================================================

proc pin_ids { net } {
  return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [pin_ids $net]
  }
  return $pins
}

proc destroy_wires { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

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

# Trunk nets in the markers of a router report: those named in a marker,
# and, for a marker against a blockage (a held trunk is one in the signal
# pass), those with a shape within 0.5 um of it
proc marker_trunks { report } {
  set block [ord::get_db_block]
  set reach [expr { round(0.5 * [$block getDbUnitsPerMicron]) }]
  set names [dict create]
  set located {}
  set channel [open $report r]
  set sources {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      set sources [lsort -unique $sources]
    }
    if { [regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)} $line -> x0 y0 x1 y1] } {
      foreach source $sources {
        if { [string match "net:*" $source] } {
          set net [$block findNet [string range $source 4 end]]
          if { $net != "NULL" && [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
            dict set names [$net getName] 1
          }
        } elseif { ![string match "inst:*" $source] } {
          lappend located [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * [$block getDbUnitsPerMicron]) } }]
        }
      }
      set sources {}
    }
  }
  close $channel
  if { [llength $located] > 0 } {
    foreach net [trunk_route_nets] {
      if { [$net getWire] == "NULL" || [dict exists $names [$net getName]] } {
        continue
      }
      foreach box [wire_boxes [$net getWire]] {
        lassign $box layer bx0 by0 bx1 by1
        foreach marker $located {
          lassign $marker mx0 my0 mx1 my1
          if { $bx0 <= $mx1 + $reach && $mx0 <= $bx1 + $reach && $by0 <= $my1 + $reach && $my0 <= $by1 + $reach } {
            dict set names [$net getName] 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

# Sign-off times the kit's fast cells at their nominal pin capacitance, early
# and late alike. The capacitance ranges in the kit's fast view put 22 ps
# more skew on the worst hold path of run o05, so the ECO's fast corner
# reads a run-time copy of that view without them.
proc use_nominal_fast_view { fast } {
  global corner_libs out
  set kit_view $::env(STD_LIB_FAST)
  set nominal_view $out/[file rootname [file tail $kit_view]]_nominal.lib
  set source [open $kit_view r]
  set target [open $nominal_view w]
  puts -nonewline $target [regsub -all -line {^\s*(rise|fall)_capacitance_range.*\n} [read $source] {}]
  close $source
  close $target
  set views [dict get $corner_libs $fast]
  set index [lsearch -exact $views $kit_view]
  if { $index < 0 } {
    fail "the fast corner does not read $kit_view"
  }
  dict set corner_libs $fast [lreplace $views $index $index $nominal_view]
}

# repair_design keeps its slew margin to the standard cells' limits but not
# to a macro pin's own limit in its view: it sized the driver of bank 2's
# B_ADDR[4] to 0.5952 ns, the SRAM's limit at slow aged, and the net came
# back at 0.6005 ns once routed again (run o08). The repair sessions read
# run-time copies of the macro views whose pin limits carry the margin.
proc use_margined_macro_views { corners margin } {
  global corner_libs out
  set scale [expr { 1.0 - $margin / 100.0 }]
  foreach corner $corners {
    set views {}
    foreach view [dict get $corner_libs $corner] {
      if { [string match sg13g2_stdcell* [file tail $view]] } {
        lappend views $view
        continue
      }
      set margined $out/[file rootname [file tail $view]]_margined.lib
      set source [open $view r]
      set target [open $margined w]
      set scaled 0
      foreach line [split [read $source] "\n"] {
        if { [regexp {^(\s*max_transition\s*:\s*"?)([0-9.eE+-]+)("?\s*;.*)$} $line -> head value tail] } {
          set line $head[format %.4f [expr { $value * $scale }]]$tail
          incr scaled
        }
        puts $target $line
      }
      close $source
      close $target
      puts "Macro view [file tail $view]: $scaled pin limits at [expr { 100 - $margin }]%"
      lappend views $margined
    }
    dict set corner_libs $corner $views
  }
}
