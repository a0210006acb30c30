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

# The router's first iteration with at most 100 markers is a "guides tiles"
# iteration: each worker is a global-route guide of a net in a marker, and
# guides of one direction that touch are merged into one box. A guide is a
# whole straight run of the global route, up to 835 um on the partition,
# so markers gathered at a channel mouth gave one worker along the east
# column that ran on one thread for hours (runs g01, g02 and g03). Each
# guide is cut at the gcell lines into pieces one gcell long, which cover
# the same area, so that such a worker holds only the gcells round the
# markers. Returns the number of guides cut.
proc cut_guides_at_gcells { } {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set cut 0
  foreach net [$block getNets] {
    set records {}
    set changed 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set flags [list [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      set layers [list [$guide getLayer] [$guide getViaLayer]]
      if { $x1 - $x0 >= $y1 - $y0 } {
        set lines [lmap x $xs { expr { $x > $x0 && $x < $x1 ? $x : [continue] } }]
        set edges [concat $x0 $lines $x1]
        for { set i 1 } { $i < [llength $edges] } { incr i } {
          lappend records [list {*}$layers [lindex $edges [expr { $i - 1 }]] $y0 [lindex $edges $i] $y1 {*}$flags]
        }
      } else {
        set lines [lmap y $ys { expr { $y > $y0 && $y < $y1 ? $y : [continue] } }]
        set edges [concat $y0 $lines $y1]
        for { set i 1 } { $i < [llength $edges] } { incr i } {
          lappend records [list {*}$layers $x0 [lindex $edges [expr { $i - 1 }]] $x1 [lindex $edges $i] {*}$flags]
        }
      }
      if { [llength $lines] > 0 } {
        set changed 1
        incr cut
      }
    }
    if { !$changed } {
      continue
    }
    $net clearGuides
    foreach record $records {
      lassign $record layer via_layer x0 y0 x1 y1 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  return $cut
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

# A held trunk is given to the router in two forms that it can neither
# rip up nor rewrite: its wire is replaced for the session by a copy that
# the router reads as FIXED, and each segment and via of the wire is also a
# routing blockage. The router skips a
# net whose wire is FIXED when it writes the database, and a blockage is a
# fixed shape. Held as a routed wire without guides (up to run r09), a
# trunk was read back at the layer's default width, and the router rewrote
# the trunks that reached the partitions' clock pins: the wire put back
# after the pass was not the one that the signal nets had been routed
# against, and signal wires lay through a trunk's via stack and Metal5
# segment (run r09). Marking the held trunks special instead crashed the
# router as it wrote access points (signal 11 in dbITerm::setAccessPoint,
# runs r08 and r10). A blockage keeps only the layer's own spacing, so the
# shapes on the layers of the trunk rule are widened by the rule's spacing
# less the layer's minimum, and the other nets keep the rule's spacing from
# the trunk.
proc rule_spacing_bloat { net } {
  set bloat [dict create]
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" } {
    return $bloat
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule == "NULL" } {
      continue
    }
    set extra [expr { [$layer_rule getSpacing] - [$layer getSpacing] }]
    if { $extra > 0 } {
      dict set bloat [$layer getName] $extra
    }
  }
  return $bloat
}

# Segments and vias of a wire, each via as its boxes on three layers. The
# path iterator does not give the router's patch rectangles; they stay in
# the held copy of the wire.
proc wire_boxes { wire } {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [odb::dbWirePathShape_shape_get $shape]
      if { ![$box isVia] } {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getVia]
      }
      set point [odb::dbWirePathShape_point_get $shape]
      set x [$point getX]
      set y [$point getY]
      foreach via_box [$via getBoxes] {
        lappend boxes [list [$via_box getTechLayer] [expr { [$via_box xMin] + $x }] \
          [expr { [$via_box yMin] + $y }] [expr { [$via_box xMax] + $x }] [expr { [$via_box yMax] + $y }]]
      }
    }
  }
  return $boxes
}

# The router reads a net as fixed when the first path of its wire is of
# FIXED type. The copy opens with such a path, a rectangle on the first
# segment of the wire, and goes on with every path of the wire as it is,
# patches included.
proc fixed_copy { net wire first } {
  lassign $first layer x0 y0 x1 y1
  set copy [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
  set cx [expr { ($x0 + $x1) / 2 }]
  set cy [expr { ($y0 + $y1) / 2 }]
  $encoder newPath $layer FIXED
  $encoder addPoint $cx $cy
  $encoder addRect [expr { $x0 - $cx }] [expr { $y0 - $cy }] [expr { $x1 - $cx }] [expr { $y1 - $cy }]
  $encoder end
  $copy append $wire
}

# With bloat 0 the blockages keep the shapes' own size: in a trunk pass the
# nets routed carry the trunk rule, and the router keeps the rule's spacing
# from a blockage by itself. Widened as well, the spacing counted twice, and
# a trunk routed again by the antenna stage of run g13 found no legal access
# to a buffer's input beside the held trunk on its output (two Metal4
# spacing markers against blockages at (627.3, 285.4)).
proc hold_trunks { nets { bloat_blockages 1 } } {
  set block [ord::get_db_block]
  set wires {}
  set blockages {}
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set bloat [expr { $bloat_blockages ? [rule_spacing_bloat $net] : [dict create] }]
    set boxes [wire_boxes $wire]
    if { [llength $boxes] == 0 } {
      fail "trunk [$net getName] has a wire without shapes"
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set extra [expr { [dict exists $bloat [$layer getName]] ? [dict get $bloat [$layer getName]] : 0 }]
      lappend blockages [odb::dbObstruction_create $block $layer [expr { $x0 - $extra }] \
        [expr { $y0 - $extra }] [expr { $x1 + $extra }] [expr { $y1 + $extra }]]
    }
    set first {}
    foreach box $boxes {
      if { [[lindex $box 0] getType] == "ROUTING" } {
        set first $box
        break
      }
    }
    $wire detach
    fixed_copy $net $wire $first
    lappend wires [list $net $wire]
  }
  return [list $wires $blockages]
}

proc release_trunks { hold } {
  lassign $hold wires blockages
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  restore_trunk_wires $wires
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
  set hold [hold_trunks $routed 0]
  puts "Trunk pass: [llength $open] trunk nets to route, [llength $routed] held as blockages,\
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

  release_trunks $hold
  foreach net $held {
    $net clearSpecial
  }
  give_guides $others
  return [llength $open]
}

# Routes every other net with each routed trunk held as blockages of its
# shapes. Returns the router's violations.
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
  set hold [hold_trunks $routed]
  puts "Signal pass: [llength [lindex $hold 0]] trunk nets held as [llength [lindex $hold 1]] blockages"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(CLOCK_ROUTING_LAYERS)
  detailed_route -output_drc ${drc_prefix}.rpt {*}$args
  set violations [drt::detailed_route_num_drvs]
  release_trunks $hold
  give_guides $trunk_guides
  puts "Signal pass violations: $violations"
  return $violations
}
