# ==============================================================================
# common.tcl : views and settings shared by the OpenROAD stages
# ==============================================================================

set_thread_count $::env(THREADS)

set design  $::env(DESIGN_NAME)
set out     $::env(OUT)
set reports $::env(REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Liberty views by corner name, in the order cells, SRAMs, partitions
set corner_libs [dict create \
  slow_1p08V_125C_aged [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(BLOCK_LIBS_SLOW)] \
  typ_1p20V_25C        [concat $::env(STD_LIB_TYP)  $::env(MACRO_LIBS_TYP)  $::env(BLOCK_LIBS_TYP)] \
  fast_1p32V_m40C      [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST) $::env(BLOCK_LIBS_FAST)]]

proc read_lefs { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

proc read_libs { corner } {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
}

proc load_stage { odb } {
  read_db $odb
  read_libs slow_1p08V_125C_aged
}

# The two corners that the stages time, by their sign-off names
set slow slow_1p08V_125C_aged
set fast fast_1p32V_m40C

# A stage's database with the views of the given corners, the cell rules and
# the layer parasitics; the caller reads the constraints
proc load_corner_session { odb corners } {
  global corner_libs
  read_db $odb
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_cell_rules
  set_parasitics
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc set_cell_rules { } {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] > 0 } {
      set_dont_use $cells
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Layer values correlated with the kit's extraction rules; they include the
# coupling and via share that the LEF values leave out.
proc set_parasitics { } {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.0E-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1    -resistance 2.0E-3
  set_layer_rc -via Via2    -resistance 2.0E-3
  set_layer_rc -via Via3    -resistance 2.0E-3
  set_layer_rc -via Via4    -resistance 2.0E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock  -layers {Metal4 Metal5}
}

# Cut resistances as the technology LEF states them. The extraction rules
# hold none, set_parasitics leaves its estimate values in the database, and
# sign-off extracts with the stated ones.
proc set_lef_cut_resistances { } {
  set channel [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $channel] "\n"] {
    regsub {#.*} $line {} line
    if { $layer == "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { $layer != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer ""
    } elseif { $layer != "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if { [$tech_layer getType] == "CUT" } {
        $tech_layer setResistance $ohms
      }
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc set_routing_rules { } {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  set_layer_adjustments
}

proc set_layer_adjustments { } {
  foreach { layer adjustment } $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# New cells join no group, and legalization pushes a cell that lies inside an
# exclusive region out of it, away from its loads. Every new cell inside a
# fence is added to the fence's group before each legalization.
proc join_fence_groups { } {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach fence [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
          continue
        }
        set box [$inst getBBox]
        if { [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
             && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] } {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "Fences: $joined new cells joined their groups"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port but the clocks gets a sg13g2_buf_4 of its own. An input's loads
# move behind the buffer, and an output port moves to the buffer's output.
# buffer_ports is not used because it skips inputs under case analysis.
proc buffer_port_nets { patterns { skip {} } } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added  0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if { $name in $::env(CLOCK_PORTS) || $net == "NULL" || [$net getSigType] in {POWER GROUND}
         || ![string_matches $patterns $name] || [string_matches $skip $name] } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] == $master } {
      continue
    }
    set label  [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master port_buffer_$label]
    if { [$bterm getIoType] == "INPUT" } {
      set inner [odb::dbNet_create $block port_net_$label]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      # The port's own net keeps the port's name, or a Verilog netlist joins
      # the port to both nets.
      set port_net [$net getName]
      $net rename port_net_$label
      set inner [odb::dbNet_create $block $port_net]
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  return $added
}

proc string_matches { patterns name } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Nets across the banks
# ------------------------------------------------------------------------------

# The banks' east edge and the gaps between them. A gap is counted by the
# banks below it: 0 south of the first bank, and the band above the last.
proc bank_layout { } {
  set block [ord::get_db_block]
  set edge 0
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set edge [expr { max($edge, [[$inst getBBox] xMax]) }]
      lappend boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  return [list $edge [lsort -integer -index 0 $boxes]]
}

# A macro pin is counted in the gap that its edge faces
proc bank_gap { iterm boxes } {
  lassign [$iterm getAvgXY] found x y
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set y [expr { $y - 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  }
  set gap 0
  foreach box $boxes {
    if { $y > [lindex $box 0] } {
      incr gap
    }
  }
  return $gap
}

proc in_column { iterm edge } {
  lassign [$iterm getAvgXY] found x y
  return [expr { $x >= $edge }]
}

# A repair buffer that lands in one pin channel and drives pins in another
# leaves a net that no layer can route over the banks. Such a driver moves
# into the column east of the banks, level with the middle of its pins.
# Clock nets are left to the tree stages.
proc mend_bank_crossings { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [bank_layout] edge boxes
  if { $edge == 0 } {
    return 0
  }
  set column [expr { $edge + 10 * $dbu }]
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver ""
    set gaps {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
      if { ![in_column $iterm $edge] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend gaps [bank_gap $iterm $boxes]
        lappend ys [lindex [$iterm getAvgXY] 2]
      }
    }
    if { $driver == "" || [llength [lsort -unique $gaps]] < 2
         || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
         || [$driver getPlacementStatus] != "PLACED" } {
      continue
    }
    set middle [expr { ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 }]
    $driver setLocation $column $middle
    incr moved
  }
  puts "Drivers moved off the banks: $moved"
  return $moved
}

# ------------------------------------------------------------------------------
# Timing-model constraints
# ------------------------------------------------------------------------------

# A timing model is written without the input driver, which would be counted
# into every arc, and without the variation derate, which the level above
# applies to the model itself.
proc read_model_constraints { sdc } {
  set source [open $::env(SDC_FILE) r]
  set target [open $sdc w]
  foreach line [split [read $source] "\n"] {
    if { ![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line] } {
      puts $target $line
    }
  }
  close $source
  close $target
  read_constraints $sdc
}

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

proc fail { message } {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Every command of the SDC must match an object; OpenSTA only warns.
proc read_constraints { sdc } {
  tee -variable sdc_log [list read_sdc $sdc]
  set misses [lsort -unique [regexp -all -line -inline {^.*not found.*$} $sdc_log]]
  if { [llength $misses] > 0 } {
    fail "[llength $misses] SDC objects match nothing in $sdc"
  }
}
