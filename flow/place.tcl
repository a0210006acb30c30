# ==============================================================================
# place.tcl : global placement, repair and legalization
# ==============================================================================

source flow/common.tcl
load_stage $out/3_pdn.odb
set_cell_rules
set_parasitics
set_routing_rules
read_constraints $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------

# Scan inputs of the replaced flops stay floating until the chains are
# stitched, and a partition's scan outputs have no arc in its model until
# then. Both are counted but not treated as missing constraints.
proc unstitched { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    return [expr { [$pin net] == "NULL" }]
  }
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] && [llength [get_timing_edges -to $driver]] == 0 } {
      return 1
    }
  }
  return 0
}

tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set floating 0
set missing {}
foreach line [split $unconstrained "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "*:*" $name] || [string match "Warning*" $name] } {
    continue
  }
  if { [unstitched $name] } {
    incr floating
  } else {
    lappend missing $name
  }
}
puts "Unstitched scan pins: $floating"
if { [llength $missing] > 0 } {
  puts [join [lrange $missing 0 19] "\n"]
  fail "[llength $missing] unconstrained endpoints"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Scan ports are buffered once the chains are stitched
puts "Port buffers: [buffer_port_nets {*} {scan_*}]"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The fenced column is also the only upright route between the pin channels
# and the band. Its cells are padded so that they spread over the column's
# height instead of packing at its top.
set column [[ord::get_db_block] findGroup column]
set column_cells [expr { $column == "NULL" ? {} : [lmap inst [$column getInsts] {get_cells [$inst getName]}] }]
if { [llength $column_cells] > 0 } {
  set_placement_padding -instances $column_cells -left $::env(COLUMN_PADDING) -right $::env(COLUMN_PADDING)
}
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GPL_ARGS)
if { [llength $column_cells] > 0 } {
  set_placement_padding -instances $column_cells -left 0 -right 0
}

# The timing-driven placer's repair buffers join no fence, so it puts those of
# the column's nets in the band, and each such net crosses into the band and
# back. A buffer whose driver and loads all belong to a fence joins it, and
# legalization brings it home. The SRAMs and their channel flops count as
# column cells here.
proc fence_of { inst } {
  set group [$inst getGroup]
  if { $group != "NULL" } {
    return [$group getName]
  }
  # The SRAMs and the flops fixed in their channels open only to the column
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "FIRM" } {
    return column
  }
  return ""
}
set rehomed 0
for { set pass 0 } { $pass < 10 } { incr pass } {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getGroup] != "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set fences {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend fences ""
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lappend fences [fence_of [$other getInst]]
        }
      }
    }
    set fences [lsort -unique $fences]
    if { [llength $fences] == 1 && [lindex $fences 0] != "" } {
      [[ord::get_db_block] findGroup [lindex $fences 0]] addInst $inst
      incr joined
    }
  }
  incr rehomed $joined
  if { $joined == 0 } {
    break
  }
}

# Each joined buffer moves to the centre of the pins it connects, repeated so
# that chains of them settle inside the fence before repair reads the wires.
set joined_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getGroup] != "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]
       && [$inst getPlacementStatus] == "PLACED" } {
    lappend joined_buffers $inst
  }
}
for { set pass 0 } { $pass < 5 } { incr pass } {
  foreach inst $joined_buffers {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lassign [$other getAvgXY] found other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
    }
  }
}
puts "Placer buffers joined their fence: $rehomed"

# The top's guides have placed their members. They are taken off before
# legalization: with them, check_placement stopped on a range error, since
# the top's rows start far above its core's lower edge.
if { [info exists ::env(GUIDES)] } {
  foreach name $::env(GUIDES) {
    set group [[ord::get_db_block] findGroup $name]
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# The flop rows of the SRAM pin channels were closed to global placement, or
# the dense band spills into them with nets that cross the banks. They open
# again for the repair buffers of the channel nets: each blockage that holds
# a fixed flop goes.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock]
         && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
         && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "Flop row blockages opened: $opened"

# Tie cells are shared, but each may drive no more than the Liberty fanout
# limit. The loads of a tie net are taken in bands of 50 um, west to east and
# back, and every group of eight gets its own tie cell at its centre.
proc split_tie_nets { master_name max_fanout } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set band [expr { 50 * [$block getDbUnitsPerMicron] }]
  set added 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set output $iterm
      }
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm == $output } {
        continue
      }
      set box [$iterm getBBox]
      set row [expr { [$box yCenter] / $band }]
      set along [expr { $row % 2 ? -[$box xCenter] : [$box xCenter] }]
      lappend loads [list $iterm $row $along [$box xCenter] [$box yCenter]]
    }
    if { [llength $loads] <= $max_fanout } {
      continue
    }
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    for { set first $max_fanout } { $first < [llength $loads] } { incr first $max_fanout } {
      set group [lrange $loads $first [expr { $first + $max_fanout - 1 }]]
      set name "[$inst getName]_split$first"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block $name]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $tie_net
        incr x [lindex $load 3]
        incr y [lindex $load 4]
      }
      $tie setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $tie setPlacementStatus PLACED
      incr added
    }
  }
  puts "Added $added $master_name cells"
}

# Own antenna ratio of each input of a macro, from its LEF: on each layer the
# pin's partial metal area over the gate area that the pin reaches up to that
# layer, summed over the layers as the kit's deck sums them. Metal on a layer
# below the pin's first gate counts as unbounded: it has no gate there, and a
# routed wire on that layer adds it to the gate of any pin that it joins.
proc macro_input_ratios { master_name } {
  set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set ratios [dict create]
  foreach lef $::env(MACRO_LEFS) {
    set channel [open $lef r]
    set lines [split [read $channel] "\n"]
    close $channel
    set macro ""
    set pin ""
    foreach line $lines {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> name] } {
        set macro $name
      } elseif { $macro != $master_name } {
        continue
      } elseif { $pin == "" && [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
        set pin $name
        set input 0
        set metal [dict create]
        set gate [dict create]
      } elseif { $pin != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
        if { $input } {
          set ratio 0.0
          set area ""
          foreach layer $order {
            if { [dict exists $gate $layer] } {
              set area [dict get $gate $layer]
            }
            if { [dict exists $metal $layer] } {
              set ratio [expr { $area == "" ? Inf : $ratio + [dict get $metal $layer] / $area }]
            }
          }
          dict set ratios $pin $ratio
        }
        set pin ""
      } elseif { $pin != "" } {
        if { [regexp {^\s*DIRECTION\s+INPUT\M} $line] } {
          set input 1
        } elseif { [regexp {ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> value layer] } {
          dict set metal $layer [expr { $value + ([dict exists $metal $layer] ? [dict get $metal $layer] : 0) }]
        } elseif { [regexp {ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> value layer] } {
          dict set gate $layer $value
        }
      }
    }
  }
  if { [dict size $ratios] == 0 } {
    fail "no input pin of $master_name in MACRO_LEFS"
  }
  return $ratios
}

# A tied macro input whose own ratio is over the limit gets a tie cell of its
# own in the pin channel. Shared ties joined neighbouring pins on Metal2 and
# reached them only through Metal3: in run g09 three BIST address pins of
# bank 0 put their own Metal2 on one gate (224.5 against 200 on the GDS).
# Returns the new tie cells.
proc tie_pins_apart { limit } {
  set block [ord::get_db_block]
  set ties {}
  set ratios [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    if { ![dict exists $ratios [$master getName]] } {
      dict set ratios [$master getName] [macro_input_ratios [$master getName]]
    }
    set pin_ratios [dict get $ratios [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $net == "NULL" || ![$iterm isInputSignal] || ![dict exists $pin_ratios $pin]
           || [dict get $pin_ratios $pin] <= $limit } {
        continue
      }
      set tie_output ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
          set tie_output $other
        }
      }
      if { $tie_output == "" } {
        continue
      }
      set count [expr { [llength $ties] + 1 }]
      set tie [odb::dbInst_create $block [[$tie_output getInst] getMaster] macro_tie_$count]
      set tie_net [odb::dbNet_create $block macro_tie_net_$count]
      $iterm disconnect
      $iterm connect $tie_net
      [$tie findITerm [[$tie_output getMTerm] getName]] connect $tie_net
      lappend ties [list $tie $iterm]
    }
  }
  puts "Tie cells of their own beside macro pins: [llength $ties]"
  return $ties
}

# Each such tie is placed straight across the channel from its pin, with its
# output under the pin's Metal2 track, in the row nearest the macro outside
# the halo where it overlaps no other of these ties, no fixed cell and no
# blockage. Left to the legalizer beside the pin, 20 of 72 were joined to
# their pin only through Metal3 (record a04).
proc place_ties_under_pins { ties halo } {
  set block [ord::get_db_block]
  set halo [expr { round($halo * [$block getDbUnitsPerMicron]) }]
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
      lappend taken [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend taken [$blockage getBBox]
  }
  set rows [$block getRows]
  set placed 0
  foreach entry $ties {
    lassign $entry tie iterm
    set master [$tie getMaster]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set output_x ""
    foreach iterm_of_tie [$tie getITerms] {
      if { [$iterm_of_tie isOutputSignal] } {
        foreach mpin [[$iterm_of_tie getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            if { $output_x == "" || [$shape getDY] > $tallest } {
              set tallest [$shape getDY]
              set output_x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
            }
          }
        }
      }
    }
    set below [expr { [$pin yMin] <= [$macro yMin] }]
    set found 0
    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      if { $below && [$box yMax] <= [$macro yMin] - $halo } {
        lappend candidates [list [expr { [$macro yMin] - [$box yMax] }] $row]
      } elseif { !$below && [$box yMin] >= [$macro yMax] + $halo } {
        lappend candidates [list [expr { [$box yMin] - [$macro yMax] }] $row]
      }
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 7] {
      set row [lindex $candidate 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr { [$box xMin] + round(double($pin_x - $output_x - [$box xMin]) / $site) * $site }]
      set x1 [expr { $x + [$master getWidth] }]
      if { $x < [$box xMin] || $x1 > [$box xMax] } {
        continue
      }
      set free 1
      foreach other $taken {
        if { $x < [$other xMax] && [$other xMin] < $x1 && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
          set free 0
          break
        }
      }
      if { $free } {
        $tie setOrient [$row getOrient]
        $tie setLocation $x [$box yMin]
        lappend taken [$tie getBBox]
        set found 1
        incr placed
        break
      }
    }
    if { !$found } {
      set y [expr { $below ? [$macro yMin] - [$master getHeight] : [$macro yMax] }]
      $tie setLocation [$pin xMin] $y
    }
    $tie setPlacementStatus PLACED
  }
  puts "Tie cells under their macro pins: $placed of [llength $ties], the rest left to the legalizer"
  return $placed
}

set macro_ties {}
if { [info exists ::env(TIE_MACRO_RATIO)] && $::env(TIE_MACRO_RATIO) != "" } {
  set macro_ties [tie_pins_apart $::env(TIE_MACRO_RATIO)]
  place_ties_under_pins $macro_ties $::env(MACRO_HALO)
}
split_tie_nets sg13g2_tielo 8
split_tie_nets sg13g2_tiehi 8
global_connect

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp {*}$::env(REPAIR_TIMING_ARGS)

# The flops fixed beside the SRAM pins may have been resized; they are
# released so that legalization can shift them by a site or two.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# Repair buffers and split tie cells join no group
join_fence_groups

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pin} \
  -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay max -format end -endpoint_path_count 1 -group_path_count 200 \
  > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_cell_usage -file $reports/4_place_cells.rpt
tee -file $reports/4_place_summary.rpt {report_design_area}
tee -append -file $reports/4_place_summary.rpt {report_worst_slack -max -digits 3}
tee -append -file $reports/4_place_summary.rpt {report_tns -max -digits 3}

global_connect
write_db $out/4_place.odb
