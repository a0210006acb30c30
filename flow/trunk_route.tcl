# ==============================================================================
# trunk_route.tcl : clock trunks detail-routed in a pass of their own
# ==============================================================================
#
# The detailed router takes one layer range for every net: the clock range of
# set_routing_layers acts on global routing only, and a guide is a cost, not a
# wall. Routed with the signal nets, trunk pins under the TopMetal1 straps
# took Metal2 and Metal3 jogs (run x01). The trunks are therefore routed first
# and alone on the clock layers, then every other net around them.

# Trunk nets: the nets that carry the tree's non-default rule
proc trunk_route_nets { } {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" && ![$net isSpecial] } {
      lappend trunks $net
    }
  }
  return $trunks
}

proc take_guides { net } {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend records [list $net [$guide getLayer] [$guide getViaLayer] [$box ll] [$box ur] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  return $records
}

proc give_guides { records } {
  foreach record $records {
    lassign $record net layer via_layer low high congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$low {*}$high] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# The global router drops the rule of a congested trunk (GRT-0273) and then
# guides it on Metal2 and Metal3 alone. Such a trunk gets every guide box on
# each layer from Metal2 to the top clock layer as well, so the trunk pass can
# route it on the clock layers.
proc lift_dropped_guides { trunks } {
  set tech [ord::get_db_tech]
  lassign [split $::env(CLOCK_ROUTING_LAYERS) -] bottom top
  set clock_layers {}
  set stack {}
  set inside 0
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    if { [$layer getName] == "Metal2" } {
      set inside 1
    }
    if { $inside } {
      lappend stack $layer
    }
    if { [$layer getName] == $bottom } {
      set clock_low [llength $stack]
    }
    if { [$layer getName] == $top } {
      break
    }
  }
  set lifted 0
  foreach net $trunks {
    set reaches 0
    foreach guide [$net getGuides] {
      if { [lsearch -exact [lrange $stack [expr { $clock_low - 1 }] end] [$guide getLayer]] >= 0 } {
        set reaches 1
        break
      }
    }
    if { $reaches } {
      continue
    }
    set boxes [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach box [dict keys $boxes] {
      for { set i 0 } { $i < [llength $stack] } { incr i } {
        set layer [lindex $stack $i]
        set above [lindex $stack [expr { min($i + 1, [llength $stack] - 1) }]]
        odb::dbGuide_create $net $layer $above [odb::new_Rect {*}$box] 0
      }
    }
    puts "Trunk guides lifted to the clock layers: [$net getName]"
    incr lifted
  }
  return $lifted
}

# A new router session reads a routed wire at the layer's width and ignores
# the rule on its paths, so wide trunk segments come back narrow and meet in
# spacing errors the router cannot repair. Each trunk carries a copy of its
# wire with a patch over every Metal4 and Metal5 segment instead, and the
# routed wire is put back once the other nets are done.
proc outline_trunk_wires { nets } {
  set saved {}
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    $wire detach
    set copy [odb::dbWire_create $net]
    $copy append $wire
    set encoder [odb::dbWireEncoder]
    $encoder append $copy
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set box [odb::dbWirePathShape_shape_get $shape]
        if { [$box isVia] } {
          continue
        }
        set layer [$box getTechLayer]
        if { [$layer getName] ni {Metal4 Metal5} } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr { [$box xMin] - $x }] [expr { [$box yMin] - $y }] \
                         [expr { [$box xMax] - $x }] [expr { [$box yMax] - $y }]
      }
    }
    $encoder end
    lappend saved [list $net $wire]
  }
  return $saved
}

proc restore_trunk_wires { saved } {
  foreach entry $saved {
    lassign $entry net wire
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# Names of the nets that break the antenna rule, from check_antennas' report
proc antenna_violators { report } {
  tee -file $report {check_antennas -verbose}
  set names {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^Net:\s+(\S+)\s*$} $line -> name] } {
      lappend names $name
    }
  }
  close $channel
  if { [llength $names] == 0 && [check_antennas] > 0 } {
    fail "check_antennas counts violations that $report does not name"
  }
  return $names
}

# Trunk nets that carry no wire
proc open_trunk_nets { } {
  set open {}
  foreach net [trunk_route_nets] {
    if { [$net getWire] == "NULL" } {
      lappend open $net
    }
  }
  return $open
}

# Routes the unrouted trunks alone on the clock layers, with every other net
# held: routed nets stay as obstacles, unrouted ones are marked special for
# the session. Diodes go on trunks that break the antenna rule, and those
# trunks are routed again. Meant for a session of its own: a later router
# call in the same session misread the nets that had been held
# (DRT-0218 on the top). Returns the number of trunks routed.
proc route_trunk_pass { drc_prefix args } {
  set block  [ord::get_db_block]
  set trunks [trunk_route_nets]
  set open   [open_trunk_nets]
  if { [llength $open] == 0 } {
    puts "Trunk pass: every trunk is routed"
    return 0
  }
  lift_dropped_guides $open
  set others {}
  set held   {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $open $net] >= 0 } {
      continue
    }
    lappend others {*}[take_guides $net]
    if { [$net getWire] == "NULL" } {
      $net setSpecial
      lappend held $net
    }
  }
  set routed {}
  foreach net $trunks {
    if { [$net getWire] != "NULL" } {
      lappend routed $net
    }
  }
  set saved [outline_trunk_wires $routed]
  puts "Trunk pass: [llength $open] trunk nets to route, [llength $routed] held as routed,\
    [llength $held] other nets held"
  set_routing_layers -signal $::env(CLOCK_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  detailed_route -output_drc ${drc_prefix}.rpt {*}$args
  set violations [drt::detailed_route_num_drvs]
  if { $violations > 0 } {
    fail "trunk pass left $violations violations, see ${drc_prefix}.rpt"
  }

  # Diodes go on the trunks routed here. Other nets that break the rule (the
  # ECO's signal nets, routed before their own antenna rounds) keep their
  # wires out of the repair, so that it gives them no diode that they would
  # not be routed to.
  set open_names [lmap net $open {$net getName}]
  for { set round 1 } { $round <= 3 } { incr round } {
    set violators [antenna_violators ${drc_prefix}_antenna_check_$round.rpt]
    set trunk_violators {}
    set aside {}
    foreach name $violators {
      set net [$block findNet $name]
      if { $name in $open_names } {
        lappend trunk_violators $name
      } elseif { $net != "NULL" && [$net getWire] != "NULL" } {
        set wire [$net getWire]
        $wire detach
        lappend aside [list $net $wire]
      }
    }
    if { [llength $trunk_violators] == 0 } {
      restore_trunk_wires $aside
      break
    }
    remove_fillers
    set before [dict create]
    foreach net [$block getNets] {
      dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
    restore_trunk_wires $aside
    set again 0
    foreach net [$block getNets] {
      set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
      if { [dict exists $before [$net getName]] && $now == [dict get $before [$net getName]] } {
        continue
      }
      if { [$net getName] ni $open_names } {
        fail "trunk antenna round $round gave a diode to [$net getName], which is not routed in this session"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr again
    }
    puts "Trunk antenna round $round: [llength $trunk_violators] trunks break the rule,\
      $again routed again, [llength $aside] other nets set aside"
    detailed_route -output_drc ${drc_prefix}_antenna_$round.rpt {*}$args
    set violations [drt::detailed_route_num_drvs]
    if { $violations > 0 } {
      fail "trunk antenna round $round left $violations violations"
    }
    filler_placement $::env(FILL_CELLS)
  }
  tee -file ${drc_prefix}_antennas.rpt {check_antennas -verbose}

  restore_trunk_wires $saved
  foreach net $held {
    $net clearSpecial
  }
  give_guides $others
  return [llength $open]
}

# Routes every other net with each routed trunk held as it is. A routed net
# without guides is never ripped up, so the trunks keep their wires. Returns
# the router's violations.
proc route_signal_pass { drc_prefix args } {
  set trunks [trunk_route_nets]
  set open [open_trunk_nets]
  if { [llength $open] > 0 } {
    puts "Signal pass: [llength $open] trunks without wire are routed with the signal nets:\
      [lmap net $open {$net getName}]"
  }
  set trunk_guides {}
  set routed {}
  foreach net $trunks {
    if { [$net getWire] != "NULL" } {
      lappend trunk_guides {*}[take_guides $net]
      lappend routed $net
    }
  }
  set saved [outline_trunk_wires $routed]
  puts "Signal pass: [llength $saved] trunk nets held as routed"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(CLOCK_ROUTING_LAYERS)
  detailed_route -output_drc ${drc_prefix}.rpt {*}$args
  set violations [drt::detailed_route_num_drvs]
  restore_trunk_wires $saved
  give_guides $trunk_guides
  set artefacts [outline_artefacts ${drc_prefix}.rpt $routed]
  puts "Signal pass violations: $violations, of which $artefacts between outlined trunk shapes alone"
  return [expr { $violations - $artefacts }]
}

# A held trunk is read back at the layer's default width with its outline
# patches over it, and where the wire ends on a partition's clock pin the two
# leave a step that the router reports as a spacing error of the trunk with
# itself (one at the top's clock pin of u_path2). The trunk's own wire, put
# back after the pass, has no such step, and the router cannot touch a held
# trunk, so such a marker, whose only source is one held trunk net, is
# counted apart here if it lies on Metal4 or Metal5, where the patches are.
# A Recheck marker is not: it is a region that the router left unfinished
# when its iterations ran out. Fourteen of them on held trunks and one
# Metal2 marker, all counted apart in run r07, were where the top's layout
# had four shorts. Every other marker stands, and sign-off's DRC judges the
# layout.
proc outline_artefacts { report held } {
  set names [dict create]
  foreach net $held {
    dict set names "net:[$net getName]" 1
  }
  if { ![file exists $report] } {
    fail "no router report $report"
  }
  set channel [open $report r]
  set count 0
  set type ""
  set sources {}
  foreach line [split [read $channel] "\n"] {
    regexp {^\s*violation type:\s*(\S+)} $line -> type
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      set sources [lsort -unique $sources]
    }
    if { [regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]
         && $type != "Recheck" && $layer in {Metal4 Metal5}
         && [llength $sources] == 1 && [dict exists $names [lindex $sources 0]] } {
      incr count
      puts "Outline marker on held trunk [lindex $sources 0] on $layer"
    }
  }
  close $channel
  return $count
}
