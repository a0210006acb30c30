# ==============================================================================
# abstract.tcl : LEF and Liberty views of the partition
# ==============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
set views  $out/$::env(ABSTRACT_NAME)
file mkdir $views

read_db $out/$source.odb
read_libs $corner
set_parasitics

read_model_constraints $views/tdl_path_model.sdc

# A routed partition is extracted in each corner's own session, since a
# session with several corners gives every view the slow corner's delays.
# Capacitance is scaled as sign-off scales it for the corner.
if { $source != "5_scan" } {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_lef_cut_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale [dict get {slow_1p08V_125C_aged 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale

  # The timer sees extracted parasitics only once they are read from a SPEF.
  # Without this the views held no wire delay at all (0.9 ns of insertion).
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The LEF's obstructions cover each routing layer whole, pins included. The
# top's clock trunk reaches a partition's clock pin at double width and
# double spacing, so a default-width pin in a solid obstruction leaves it
# spacing errors that the router cannot repair (eight on the top's trial
# route). The obstruction on the pin's layer is opened beside each clock
# pin by the rule's width and spacing, from the pin to the edge; the
# partition has no other metal there (its sign-off DRC and the top's
# flat DRC check the layout itself).
proc open_clock_pins { lef ports } {
  set channel [open $lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set tech [ord::get_db_tech]
  set dbu  [$tech getDbUnitsPerMicron]
  set notches {}
  set block [ord::get_db_block]
  foreach port $ports {
    foreach bpin [[$block findBTerm $port] getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set side [expr { 2.0 * [$layer getWidth] / $dbu / 2 + 2.0 * [$layer getSpacing] / $dbu + 0.2 }]
        set die [$block getDieArea]
        set x0 [expr { [$box xMin] / double($dbu) - $side }]
        set x1 [expr { [$box xMax] / double($dbu) + $side }]
        set y0 [expr { [$box yMin] / double($dbu) }]
        set y1 [expr { [$box yMax] / double($dbu) }]
        # The notch runs from the pin to the nearest die edge
        set edges [list [list [expr { $y0 - [$die yMin] / double($dbu) }] bottom] \
                        [list [expr { [$die yMax] / double($dbu) - $y1 }] top]]
        set nearest [lindex [lsort -real -index 0 $edges] 0 1]
        if { $nearest == "top" } {
          set y1 [expr { [$die yMax] / double($dbu) }]
        } else {
          set y0 [expr { [$die yMin] / double($dbu) }]
        }
        lappend notches [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  set result {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
      set layer $name
    } elseif { $in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d] } {
      set pieces [list [list $a $b $c $d]]
      foreach notch $notches {
        lassign $notch notch_layer nx0 ny0 nx1 ny1
        if { $notch_layer != $layer } {
          continue
        }
        set next {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if { $nx1 <= $px0 || $nx0 >= $px1 || $ny1 <= $py0 || $ny0 >= $py1 } {
            lappend next $piece
            continue
          }
          # The rectangle less the notch: left, right, below and above it
          if { $nx0 > $px0 } { lappend next [list $px0 $py0 $nx0 $py1] }
          if { $nx1 < $px1 } { lappend next [list $nx1 $py0 $px1 $py1] }
          set mx0 [expr { max($px0, $nx0) }]
          set mx1 [expr { min($px1, $nx1) }]
          if { $ny0 > $py0 } { lappend next [list $mx0 $py0 $mx1 $ny0] }
          if { $ny1 < $py1 } { lappend next [list $mx0 $ny1 $mx1 $py1] }
          incr cut
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      continue
    }
    lappend result $line
  }
  if { $cut != [llength $notches] } {
    fail "clock pin notches: [llength $notches] asked, $cut cut in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "Obstructions opened beside clock pins: $notches"
}

if { $corner == "slow_1p08V_125C_aged" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  open_clock_pins $views/$design.lef $::env(CLOCK_PORTS)
}
