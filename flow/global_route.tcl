# ==============================================================================
# global_route.tcl : partition diodes, global route, repair, antennas, fill
# ==============================================================================

source flow/timing_session.tcl
load_timing_session $::env(GLOBAL_ROUTE_INPUT)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Clock nets that drive no sink (the trunks) are held to Metal4 and Metal5.
# Leaf nets take the signal layers down to their pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
set_layer_adjustments

# ------------------------------------------------------------------------------
# Antenna cells at partition and SRAM pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

# A diode cell beside a pin, outside the macro on the side where the pin lies
proc diode_beside { iterm net } {
  global block diode_master diodes
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [$box xMin]
  set y [$box yMax]
  if { [$box yMax] >= [$macro yMax] } {
    set y [$macro yMax]
  } elseif { [$box yMin] <= [$macro yMin] } {
    set y [expr { [$macro yMin] - [$diode_master getHeight] }]
  }
  set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Partition pins, by the antenna figures of the partition LEF. The router's
# antenna check and sign-off's take a partition pin's gate area and
# diffusion from the LEF but leave out its own metal, the whole net inside
# the partition (ANTENNAPARTIALMETALAREA, records a02 and a03). The
# diffusion that the LEF gives joins the pin by the pin's own layer, where
# the check starts to credit it, so such a pin needs no diode. An input
# without diffusion gets a diode beside it where its own metal gives its gate
# a cumulative ratio above own_ratio_limit, and an output without diffusion
# one beside each gate that it drives. A LEF without figures (the placement
# views) leaves every pin unprotected as far as the check can see, so every
# pin gets them.
#
# The limit is 10% of the kit's 200. With no diode at any partition pin
# (probe a03) the top's own wire gave a partition gate up to 176 without
# diffusion, which the check passes, and the GDS count found eight input
# nets over 200, whose pins have an own ratio of 47.5 to 151.3. Below
# 0.16 um2 of diffusion the kit's cumulative limit stays at 200.
set own_ratio_limit 20
set diffusion_knee  0.16

if { $::env(BLOCK_MASTER) != "" } {
  set figures [dict create]
  foreach lef $::env(BLOCK_LEFS) {
    set channel [open $lef r]
    set macro ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> name] } {
        set macro $name
      } elseif { $macro == $::env(BLOCK_MASTER) && [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
        set pin $name
        dict set figures $pin [dict create gate 0.0 diff 0.0 metal 0.0]
      } elseif { $pin != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
        set pin ""
      } elseif { $pin != "" && [regexp {^\s*ANTENNA(GATE|DIFF|PARTIALMETAL)AREA\s+(\S+)} $line -> kind area] } {
        set key [dict get {GATE gate DIFF diff PARTIALMETAL metal} $kind]
        dict set figures $pin $key [expr { [dict get $figures $pin $key] + $area }]
      }
    }
    close $channel
  }
  set figured 0
  dict for { pin values } $figures {
    if { [dict get $values gate] > 0 || [dict get $values diff] > 0 } {
      set figured 1
    }
  }

  set protected 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(BLOCK_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set values [dict get $figures [[$iterm getMTerm] getName]]
      dict with values {}
      if { $figured && $diff >= $diffusion_knee } {
        incr protected
      } elseif { [$iterm isInputSignal] } {
        if { !$figured || ($gate > 0 && $metal / $gate > $own_ratio_limit) } {
          diode_beside $iterm $net
        }
      } else {
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
            diode_beside $load $net
          }
        }
      }
    }
  }
  if { !$figured } {
    puts "The partition LEF carries no antenna figures: a diode beside every partition pin"
  }
  puts "Antenna cells beside partition pins: $diodes ($protected pins with diffusion of their own)"
}

# The router's antenna check, and sign-off's, leave out the metal inside a
# macro behind its pin (the LEF's ANTENNAPARTIALMETALAREA). The SRAM's
# address pins carry 14 to 16 um2 of Metal2 each on a gate of 0.2 um2, a
# ratio of 44 to 81 before any routed wire; run g04's partition had two
# address nets at 211.5 and 223.6 against 200 with it counted (the GDS
# check antenna-strict read 212.8 and 224.8), which both checks passed.
# Each net into a pin that DIODE_MACRO_PINS names gets a diode beside it.
if { $::env(DIODE_MACRO_PINS) != "" } {
  set before $diodes
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach pattern $::env(DIODE_MACRO_PINS) {
        if { [string match $pattern $pin] } {
          diode_beside $iterm $net
          break
        }
      }
    }
  }
  puts "Antenna cells beside SRAM pins: [expr { $diodes - $before }]"
}

# The level's input ports: a chip's wire reaches each of them unseen, and
# the net inside can already be long. Run g06's top had one input net at a
# ratio of 202.0 on the GDS (record a02): its port buffer lay 99 um of
# Metal4 below the pin. With DIODE_INPUT_PORTS set, each input but the
# clocks gets a diode cell beside its pin, inside the core.
if { $::env(DIODE_INPUT_PORTS) == 1 } {
  set before $diodes
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getIoType] != "INPUT"
         || [$bterm getName] in $::env(CLOCK_PORTS) } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth]) }]
    set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight]) }]
    set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  puts "Antenna cells beside input ports: [expr { $diodes - $before }]"
}

if { $diodes > 0 } {
  global_connect
  join_fence_groups
  detailed_placement
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# Clock nets over the kit's fanout limit of 8 (the tree builder leaves some
# behind clock gates) hand all their sinks, in groups of eight taken west to
# east, to copies of their driver placed at each group's centre. The
# original driver then drives the copies alone.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if { $driver == "" || [llength $sinks] <= 8 } {
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  for { set first 0 } { $first < [llength $sinks] } { incr first 8 } {
    set pins {}
    set x 0
    set y 0
    set group [lrange $sinks $first [expr { $first + 7 }]]
    foreach sink $group {
      set iterm [lindex $sink 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set xy [$iterm getAvgXY]
      set x [expr { $x + [lindex $xy 1] }]
      set y [expr { $y + [lindex $xy 2] }]
    }
    set count [llength $group]
    incr split
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins \
      -buffer_name clock_split_$split -net_name clock_split_net_$split \
      -location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]]
  }
}
puts "Clock nets split for fanout: $split"
if { $split > 0 } {
  join_fence_groups
  detailed_placement
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

tee -file $reports/7_global_route.log \
  [list global_route -congestion_iterations 100 -verbose \
     -congestion_report_file $reports/7_global_route_congestion.rpt]
estimate_parasitics -global_routing
report_timing_files $reports/7_global_route

# Global-route parasitics read close to sign-off's slow corner, which takes
# 1.12 times the extracted capacitance, so setup is repaired here as well.
# The slew margin covers routed loads above the estimates.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin 0.05
mend_bank_crossings
join_fence_groups
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_global_route_repaired_congestion.rpt
estimate_parasitics -global_routing
report_timing_files $reports/7_global_route_repaired

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so the router sees it. The list
# holds filler cells only, no decap.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $out/7_global_route.odb
