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

# ------------------------------------------------------------------------------
# Landing on a partition's clock pin
# ------------------------------------------------------------------------------
#
# The detailed router narrows a wire of a non-default rule to the layer's
# minimum width near the pins it connects (its auto-taper, which the
# installed OpenROAD does not let a script turn off). Every other trunk pin
# is a cell pin on Metal1, so the narrow pieces are the via stack at the
# pin. A partition's clock pin lies on Metal4, so at the top the trunk that
# feeds it reached the pin with a few um of Metal4 at 0.20 um: a jog from
# the pin's access point to the next track and a piece up to where the
# rule's width begins (run p1). The landing below replaces those narrow
# paths, which lead the wire, with the rule's width from the partition's
# edge over the pin along the pin layer's direction, then across to the
# first point of the rule. Its wide metal reaches half the rule's width
# into the pin and no further: inside the partition the partition's own
# trunk comes up to the pin at the rule's width and ends 0.3 um into it, and
# a landing drawn from the access point (0.13 um from the edge) left a notch
# of 0.17 um between the two, under the layer's 0.21 um space or notch rule
# (M4.b; 8 markers in the top's sign-off DRC of probe p2, two at each pin).
# From the edge the notch is 0.3 um. The partition's abstract keeps its
# Metal4 obstruction 0.8 um from the pin's sides and below the pin, so the
# rule's spacing holds; the landing checks that and the spacing to the other
# trunks' shapes, and leaves the wire as routed, with a warning, where either
# fails or the wire has another form. The trunk report then names the net.

# A wire as a list of paths: layer, wire type, rule (or NULL) and items, each
# item a point {P x y ext}, a via {V via}, a tech via {T via} or a patch
# {R dx1 dy1 dx2 dy2}. Returns {} for a wire with junctions, shorts, virtual
# wires or terminal items, which the landing does not rewrite.
proc wire_paths { wire } {
  # Patch deltas are read from the raw stream: the decoder's accessor takes
  # output arguments that Tcl cannot pass. Raw opcode 14 is a patch, and
  # its four deltas are the entry's data and the next three.
  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend patches [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
    }
  }
  set paths {}
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH } {
      if { $path != {} } {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      lset path 2 [$decoder getRule]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lassign [$decoder getPoint] x y
      lset path 3 end+1 [list P $x $y {}]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y ext
      lset path 3 end+1 [list P $x $y $ext]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lset path 3 end+1 [list V [$decoder getVia]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lset path 3 end+1 [list T [$decoder getTechVia]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      if { [llength $patches] == 0 } {
        return {}
      }
      lset path 3 end+1 [concat R [lindex $patches 0]]
      set patches [lrange $patches 1 end]
    } else {
      return {}
    }
  }
  if { $path != {} } {
    lappend paths $path
  }
  if { [llength $patches] > 0 } {
    return {}
  }
  return $paths
}

proc encode_paths { wire paths } {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule items
    if { $rule == "NULL" } {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      switch [lindex $item 0] {
        P {
          lassign $item - x y ext
          if { $ext == {} } {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        V { $encoder addVia [lindex $item 1] }
        T { $encoder addTechVia [lindex $item 1] }
        R { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# Shortest distance between two boxes {x0 y0 x1 y1}, 0 when they touch
proc box_gap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { max(0, max($bx0 - $ax1, $ax0 - $bx1)) }]
  set dy [expr { max(0, max($by0 - $ay1, $ay0 - $by1)) }]
  return [expr { sqrt($dx * $dx + $dy * $dy) }]
}

# Rewrites the narrow lead of each trunk that feeds a partition's clock pin.
# Returns the number of trunks landed.
proc land_partition_pins { } {
  if { ![info exists ::env(BLOCK_MASTER)] || $::env(BLOCK_MASTER) == "" } {
    return 0
  }
  set block  [ord::get_db_block]
  set trunks [trunk_route_nets]
  set landed 0
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == $::env(BLOCK_MASTER) } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    set paths [expr { $wire == "NULL" ? {} : [wire_paths $wire] }]
    if { [llength $pins] != 1 || [llength $paths] == 0 } {
      puts "WARNING: landing of $name left as routed: [llength $pins] partition pins, a wire the landing does not read"
      continue
    }
    set pin [lindex $pins 0]
    set pin_box [$pin getBBox]
    set pin_layer {}
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_layer [$geometry getTechLayer]
      }
    }
    set rule [$net getNonDefaultRule]
    set layer_rule [$rule getLayerRule $pin_layer]
    if { $layer_rule == "NULL" } {
      puts "WARNING: landing of $name left as routed: the rule has no [$pin_layer getName] entry"
      continue
    }
    set width   [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    set half    [expr { $width / 2 }]

    # The narrow lead: the paths before the first one of the rule
    set lead 0
    while { $lead < [llength $paths] && [lindex $paths $lead 2] == "NULL" } {
      incr lead
    }
    if { $lead == 0 } {
      continue
    }
    set access [lindex $paths 0 3 0]
    set start  [lindex $paths $lead 3 0]
    set fits [expr { $lead < [llength $paths] && [lindex $access 0] == "P" && [lindex $start 0] == "P"
                     && [lindex $paths $lead 0] == $pin_layer }]
    foreach path [lrange $paths 0 [expr { $lead - 1 }]] {
      if { [lindex $path 0] != $pin_layer } {
        set fits 0
      }
      foreach item [lindex $path 3] {
        if { [lindex $item 0] != "P" } {
          set fits 0
        }
      }
    }
    if { !$fits } {
      puts "WARNING: landing of $name left as routed: its narrow lead is not a planar run from the pin"
      continue
    }
    # The lead joins the rule's paths at its last point
    set join [lindex $paths [expr { $lead - 1 }] 3 end]
    set joined 0
    foreach path [lrange $paths $lead end] {
      foreach item [lindex $path 3] {
        if { [lindex $item 0] == "P" && [lrange $item 1 2] == [lrange $join 1 2] && [lindex $path 0] == $pin_layer } {
          set joined 1
        }
      }
    }
    if { !$joined } {
      puts "WARNING: landing of $name left as routed: its narrow lead does not end on the rule's paths"
      continue
    }
    lassign [lrange $access 1 2] ax ay
    lassign [lrange $join 1 2] sx sy
    if { $ax < [$pin_box xMin] || $ax > [$pin_box xMax] || $ay < [$pin_box yMin] || $ay > [$pin_box yMax] } {
      puts "WARNING: landing of $name left as routed: the wire does not start on the pin"
      continue
    }
    # From the partition's edge over the pin, along the layer's direction
    # first, then across
    set inst_box [[$pin getInst] getBBox]
    if { [$pin_layer getDirection] == "VERTICAL" && [$pin_box yMax] == [$inst_box yMax] } {
      set ay [$pin_box yMax]
    } elseif { [$pin_layer getDirection] == "VERTICAL" && [$pin_box yMin] == [$inst_box yMin] } {
      set ay [$pin_box yMin]
    } elseif { [$pin_layer getDirection] == "HORIZONTAL" && [$pin_box xMax] == [$inst_box xMax] } {
      set ax [$pin_box xMax]
    } elseif { [$pin_layer getDirection] == "HORIZONTAL" && [$pin_box xMin] == [$inst_box xMin] } {
      set ax [$pin_box xMin]
    } else {
      puts "WARNING: landing of $name left as routed: its pin does not end on the partition's edge along the layer's direction"
      continue
    }
    if { [$pin_layer getDirection] == "VERTICAL" } {
      set corner [list $ax $sy]
    } else {
      set corner [list $sx $ay]
    }
    set points [list [list $ax $ay]]
    foreach point [list $corner [list $sx $sy]] {
      if { $point != [lindex $points end] } {
        lappend points $point
      }
    }
    set shapes {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a x0 y0
      lassign $b x1 y1
      lappend shapes [list [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] \
        [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]
    }

    # Spacing to the partition's obstructions and pins on the layer, other
    # than the pin itself, and to the other trunks' shapes
    set others {}
    set inst [$pin getInst]
    if { [$inst getOrient] != "R0" } {
      puts "WARNING: landing of $name left as routed: [$inst getName] is not placed R0"
      continue
    }
    lassign [$inst getOrigin] ox oy
    foreach obstruction [[$inst getMaster] getObstructions] {
      if { [$obstruction getTechLayer] == $pin_layer } {
        lappend others [list "[$inst getName] obstruction" [expr { [$obstruction xMin] + $ox }] \
          [expr { [$obstruction yMin] + $oy }] [expr { [$obstruction xMax] + $ox }] [expr { [$obstruction yMax] + $oy }]]
      }
    }
    foreach iterm [$inst getITerms] {
      if { $iterm == $pin } {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] == $pin_layer } {
            lappend others [list "pin [[$iterm getMTerm] getName]" [expr { [$geometry xMin] + $ox }] \
              [expr { [$geometry yMin] + $oy }] [expr { [$geometry xMax] + $ox }] [expr { [$geometry yMax] + $oy }]]
          }
        }
      }
    }
    foreach other $trunks {
      if { $other == $net || [$other getWire] == "NULL" } {
        continue
      }
      foreach box [wire_boxes [$other getWire]] {
        if { [lindex $box 0] == $pin_layer } {
          lappend others [concat [list "trunk [$other getName]"] [lrange $box 1 4]]
        }
      }
    }
    set clear 1
    foreach shape $shapes {
      foreach other $others {
        set gap [box_gap $shape [lrange $other 1 4]]
        if { $gap < $spacing } {
          puts "WARNING: landing of $name left as routed: [format %.3f [expr { $gap / 1000.0 }]] um from [lindex $other 0]"
          set clear 0
          break
        }
      }
      if { !$clear } {
        break
      }
    }
    if { !$clear } {
      continue
    }

    # One straight path per segment, as the router writes them: the
    # router's reader takes a path's points pairwise (DRT-1010 on a path
    # that turned, probe p1)
    set landing {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lappend landing [list $pin_layer ROUTED $layer_rule [list [list P {*}$a $half] [list P {*}$b $half]]]
    }
    odb::dbWire_destroy $wire
    encode_paths [odb::dbWire_create $net] [concat $landing [lrange $paths $lead end]]
    puts [format "Landing of %s: %d narrow paths replaced at %.2f um from the partition's edge at (%.2f, %.2f)" $name $lead \
      [expr { $width / 1000.0 }] [expr { $ax / 1000.0 }] [expr { $ay / 1000.0 }]]
    incr landed
  }
  return $landed
}

# ------------------------------------------------------------------------------
# Partition pin rows
# ------------------------------------------------------------------------------
#
# Every signal pin of a partition lies on Metal4 along its north edge, and
# the trunks are routed before the signal nets. In run g22 a top trunk ran
# on Metal5 0.72 um above u_path1's edge for 153 um and dropped to it on
# Metal4 0.18 um beside two of its pins, so those pins had no access left:
# the signal session ended with 4 markers at them (two of them shorts with
# the partition) through 20 iterations. During a trunk pass each partition's
# edge therefore carries routing blockages on the trunk layers, from the
# edge to PIN_ROW_KEEPOUT um above it, open only over the partition's clock
# pin, where its trunk lands. They are removed when the pass ends.
set PIN_ROW_KEEPOUT 3.0
set PIN_ROW_CLOCK_GAP 3.0

proc pin_row_blockages { } {
  if { ![info exists ::env(BLOCK_MASTER)] || $::env(BLOCK_MASTER) == "" } {
    return {}
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set depth [expr { round($::PIN_ROW_KEEPOUT * $dbu) }]
  set gap   [expr { round($::PIN_ROW_CLOCK_GAP * $dbu) }]
  lassign [split $::env(CLOCK_ROUTING_LAYERS) -] low high
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    if { [$layer getName] == $low } {
      set inside 1
    }
    if { $inside } {
      lappend layers $layer
    }
    if { [$layer getName] == $high } {
      break
    }
  }
  set blockages {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(BLOCK_MASTER) } {
      continue
    }
    set box [$inst getBBox]
    set top [$box yMax]
    set clock [[$inst findITerm clk] getBBox]
    set centre [expr { ([$clock xMin] + [$clock xMax]) / 2 }]
    set spans [list [list [$box xMin] [expr { $centre - $gap }]] [list [expr { $centre + $gap }] [$box xMax]]]
    foreach layer $layers {
      foreach span $spans {
        lassign $span x0 x1
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $top $x1 [expr { $top + $depth }]]
      }
    }
  }
  return $blockages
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
  set pin_rows [pin_row_blockages]
  puts "Trunk pass: [llength $open] trunk nets to route, [llength $routed] held as blockages,\
    [llength $held] other nets held, [llength $pin_rows] pin row blockages"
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
  foreach blockage $pin_rows {
    odb::dbObstruction_destroy $blockage
  }
  puts "Trunk pass: [land_partition_pins] trunks landed on partition clock pins at the rule's width"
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
