# ==============================================================================
# flat_sta.tcl : flat timing and clock arrival across the hierarchy
# ==============================================================================
#
# sta -no_init -no_splash -exit scripts/flat_sta.tcl   (settings in FLAT_* variables)

proc stop { message } {
  puts "FLAT-ERROR: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    stop "missing or empty file $path"
  }
}

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

set mode     [setting FLAT_MODE]
set corner   [setting FLAT_CORNER]
set analysis [setting FLAT_ANALYSIS]
if { $analysis ni {setup hold} } {
  stop "FLAT_ANALYSIS must be setup or hold, not $analysis"
}
set delay [expr { $analysis == "setup" ? "max" : "min" }]

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] {
  need_file $lib
  read_liberty $lib
}

set top           [setting FLAT_TOP]
set top_netlist   [setting FLAT_TOP_NETLIST]
set block_netlist [setting FLAT_BLOCK_NETLIST]
need_file $top_netlist
need_file $block_netlist
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

# A module that is not found becomes a black box with only a warning, and its
# paths would vanish from the report.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] == "NULL" } {
    lappend unlinked [get_full_name $cell]
  }
}
if { [llength $unlinked] > 0 } {
  stop "[llength $unlinked] unlinked instances: [lrange $unlinked 0 4]"
}

set block     [setting FLAT_BLOCK]
set instances [setting FLAT_BLOCK_INSTANCES]
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 || [get_property $cell ref_name] != $block } {
    stop "$top has no $block instance $instance"
  }
}
set found [llength [get_cells -quiet -filter "ref_name == $block" *]]
if { $found != [llength $instances] } {
  stop "$top has $found $block instances, expected [llength $instances]"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# FLAT_PARASITICS=none times every wire as zero. It serves work on a placed
# netlist only, and the report says so in its header.
set parasitics [expr { [info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef" }]
if { $parasitics == "spef" } {
  set top_spef   [setting FLAT_TOP_SPEF]
  set block_spef [setting FLAT_BLOCK_SPEF]
  need_file $top_spef
  need_file $block_spef
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $block_spef
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found \d+ unannotated drivers} $annotation]
       || ![regexp {Found \d+ partially unannotated drivers} $annotation] } {
    stop "no parasitic annotation summary"
  }

  # Ports that write_verilog joins by an assign share one flat net, and
  # OpenSTA takes only one level's network for it. Their drivers are counted
  # as partly annotated in the report.
  set joined {}
  foreach netlist [list $block_netlist $top_netlist] {
    set file [open $netlist]
    set text [read $file]
    close $file
    foreach {match left right} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
      lappend joined $left $right
    }
  }

  # Drivers without loads and tie cells are left out. A split tie net keeps
  # its cell's name, so the reader takes the net's nodes for pins of that cell.
  set partly {}
  set missing {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr { [llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name] }]
    if { [llength $net] == 1 } {
      if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
        continue
      }
      set local [get_full_name $net]
      foreach instance $instances {
        set local [string map [list "$instance/" ""] $local]
      }
      if { $local in $joined } {
        lappend partly $name
        continue
      }
    }
    set cell [get_cells -quiet [file dirname $name]]
    if { [llength $cell] == 1 && [string match sg13g2_tie* [get_property $cell ref_name]] } {
      continue
    }
    lappend missing $name
  }
  if { [llength $missing] > 0 } {
    stop "[llength $missing] drivers without full parasitics: [lrange $missing 0 4]"
  }
  set wires "$top_spef, and $block_spef on [join $instances {, }]"
  if { [llength $partly] > 0 } {
    append wires "\n            [llength $partly] drivers of joined ports partly annotated"
  }
} elseif { $parasitics == "none" } {
  set wires "none (zero wire load, not a sign-off figure)"
} else {
  stop "FLAT_PARASITICS must be spef or none, not $parasitics"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The layout has a built tree, so the port budgets of the SDC count from the
# mean register arrival and every clock is propagated.
set ::clock_tree_built 1
set sdc [setting FLAT_SDC]
need_file $sdc
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if { $failed } {
  stop "$sdc: $error"
}
if { [regexp -line {^.*not found.*$} $sdc_log miss] } {
  stop "SDC object matches nothing: $miss"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------

set groups {}
set group_rows {}
set figure_lines [list "parasitics $parasitics"]
set session_wns ""
set session_tns 0.0
set session_violators 0
foreach group [lsort [sta::path_group_names]] {
  set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
  if { [llength $worst] == 0 } {
    continue
  }
  lappend groups $group
  set wns [get_property [lindex $worst 0] slack]
  set violators [find_timing_paths -path_delay $delay -path_group [list $group] \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $violators {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set key [string map {" " _} $group]
  lappend group_rows [format "%-16s %10.3f %10.3f %10d" $key $wns $tns [llength $violators]]
  lappend figure_lines "group $key wns $wns tns $tns violators [llength $violators]"
  if { $session_wns == "" || $wns < $session_wns } {
    set session_wns $wns
  }
  set session_tns [expr { $session_tns + $tns }]
  incr session_violators [llength $violators]
}
if { [llength $groups] == 0 } {
  stop "no constrained paths in any group"
}

# ------------------------------------------------------------------------------
# Clock arrival at the sinks
# ------------------------------------------------------------------------------

# Earliest and latest arrival of the rising source edge at a pin, in seconds,
# whatever the sense of the clock path in front of it
proc rising_arrival { pin clock } {
  set early ""
  set late  ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge]
               || $source != $clock || $edge != "^" } {
            continue
          }
          set time [$path arrival]
          if { $side == "min" && ($early == "" || $time < $early) } {
            set early $time
          }
          if { $side == "max" && ($late == "" || $time > $late) } {
            set late $time
          }
        }
        $paths finish
      }
    }
  }
  return [list $early $late]
}

# The path iterators read only arrivals that a search has already made, so a
# slack query runs the search first.
sta::worst_slack_cmd max

# all_registers leaves out macro clock pins, so the SRAM ports join the core
# clock's sinks through their master.
set core_clock  clk
set sram_master [setting FLAT_SRAM_MASTER]
set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
  lappend sram_pins {*}[get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}

set clock_rows {}
set extreme_rows {}
foreach clock [lsort $clock_names] {
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  if { $clock == $core_clock } {
    lappend sinks {*}$sram_pins
  }
  set pin_of [dict create]
  foreach pin $sinks {
    dict set pin_of [get_full_name $pin] $pin
  }
  set names [lsort [dict keys $pin_of]]
  if { [llength $names] == 0 } {
    stop "empty clock pin list for $clock"
  }

  set clock_time [[sta::find_clock $clock] time rise]
  set arrivals {}
  foreach name $names {
    lassign [rising_arrival [dict get $pin_of $name] $clock] early late
    if { $early == "" || $late == "" } {
      stop "no propagated arrival of $clock at $name"
    }
    lappend arrivals [list $name [expr { $early - $clock_time }] [expr { $late - $clock_time }]]
  }

  # The late arrival stands for each sink; the early minimum is shown beside it
  set by_late [lsort -real -index 2 $arrivals]
  set low  [lindex $by_late 0 2]
  set high [lindex $by_late end 2]
  set early_low [lindex [lsort -real -index 1 $arrivals] 0 1]
  set spread [expr { $high - $low }]
  lappend clock_rows [format "%-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $names] \
                        [ns $low] [ns $high] [ns $spread] [ns $early_low]]
  foreach entry [concat [lrange $by_late 0 2] [lrange $by_late end-2 end]] {
    lappend extreme_rows [format "%-6s %9.3f  %s" $clock [ns [lindex $entry 2]] [lindex $entry 0]]
  }

  lappend figure_lines "clock $clock pins [llength $names]"
  lappend figure_lines "clock $clock sram_pins [expr { $clock == $core_clock ? [llength $sram_pins] : 0 }]"
  foreach instance $instances {
    set inside 0
    foreach name $names {
      if { [string match "$instance/*" $name] } {
        incr inside
      }
    }
    lappend figure_lines "clock $clock pins_$instance $inside"
  }
  lappend figure_lines "clock $clock min [ns $low]"
  lappend figure_lines "clock $clock max [ns $high]"
  lappend figure_lines "clock $clock spread [ns $spread]"
  lappend figure_lines "clock $clock early_min [ns $early_low]"
  if { $clock == $core_clock } {
    set core_summary "$clock skew [ns $spread] ns, insertion [ns $high] ns"
  }
}
if { ![info exists core_summary] } {
  stop "no clock named $core_clock"
}

# ------------------------------------------------------------------------------
# Port budget reference
# ------------------------------------------------------------------------------

# The SDC's budgets of the core clock count from the register nearest the
# mean arrival of the registers that a session sees. The top's own session
# sees only the top's registers, so its reference pin, read from its
# sign-off SDC, is timed here beside this session's own.
proc midway_arrival { pin clock } {
  lassign [rising_arrival $pin $clock] early late
  return [expr { ($early + $late) / 2 - [[sta::find_clock $clock] time rise] }]
}

set top_sdc [setting FLAT_TOP_REFERENCE_SDC]
need_file $top_sdc
set top_reference ""
set channel [open $top_sdc r]
foreach line [split [read $channel] "\n"] {
  if { [string match "*-clock \\\[get_clocks {$core_clock}\\\]*" $line]
       && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> top_reference] } {
    break
  }
}
close $channel
if { $top_reference == "" } {
  stop "no reference pin of $core_clock in $top_sdc"
}
set top_pin [sta::find_pin $top_reference]
if { $top_pin == "NULL" || $top_pin == "" } {
  stop "reference pin $top_reference of $top_sdc not found"
}
set flat_pin [lindex [at_mean_arrival $core_clock] end]
set flat_reference [get_full_name $flat_pin]
set top_time  [midway_arrival $top_pin $core_clock]
set flat_time [midway_arrival $flat_pin $core_clock]
set reference_rows [list \
  [format "%-6s %-5s %9.3f  %s" $core_clock top  [ns $top_time]  $top_reference] \
  [format "%-6s %-5s %9.3f  %s" $core_clock flat [ns $flat_time] $flat_reference]]
lappend figure_lines "clock $core_clock reference_top [ns $top_time]"
lappend figure_lines "clock $core_clock reference_flat [ns $flat_time]"
lappend figure_lines "clock $core_clock reference_shift [ns [expr { $flat_time - $top_time }]]"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rule  [string repeat = 80]
set title [string repeat - 80]
set report [setting FLAT_REPORT]
set file [open $report w]
puts $file $rule
puts $file "Flat $analysis timing of $top, mode $mode, corner $corner"
puts $file $rule
puts $file "netlists    $top_netlist, $block_netlist"
puts $file "parasitics  $wires"
puts $file "constraints $sdc, clocks propagated"
puts $file ""
puts $file "Slack by path group ($analysis, ns)"
puts $file [format "%-16s %10s %10s %10s" group WNS TNS violators]
puts $file [join $group_rows "\n"]
puts $file ""
puts $file "Rising clock edge at the sinks (late arrival, ns; early minimum beside it)"
puts $file [format "%-6s %7s %9s %9s %9s %9s" clock pins min max spread early_min]
puts $file [join $clock_rows "\n"]
puts $file ""
puts $file "Earliest and latest sinks (late arrival, ns)"
puts $file [join $extreme_rows "\n"]
puts $file ""
puts $file "Port budget reference pins (midway arrival, ns): the top's own session and this one"
puts $file [join $reference_rows "\n"]
close $file

foreach group $groups {
  set file [open $report a]
  puts $file "\n$title\nWorst $analysis path, group $group\n$title"
  close $file
  report_checks -path_delay $delay -path_group [list $group] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

set file [open [setting FLAT_FIGURES] w]
puts $file [join $figure_lines "\n"]
close $file

puts [format "flat %s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints; %s%s" \
        $mode $corner $analysis $session_wns $session_tns $session_violators $core_summary \
        [expr { $parasitics == "none" ? " (no parasitics)" : "" }]]
