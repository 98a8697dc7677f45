# Clock tree procedures

# Return the timing pin of a database pin
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Name the slot root that drives a clock net
# The walk goes back through buffers, inverters, gates and the tree builder's clones to the root mux
# of a slot (slot0 to slot3) or of the link status clock (ls). A net fed from a port gives own.
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return own
    }
    set name [$driver getName]
    if {[regexp {gen_slot\\?\[([0-9]+)\\?\]\.u_root_mux} $name -> slot]} {
      return slot$slot
    }
    if {[string match *u_ls_root_mux* $name]} {
      return ls
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  fail "no clock root found above net [$net getName]"
}

# Return the nets of the clock network
# The walk starts at the clocks' ports and at every input named as a clock, and follows every cell that is neither sequential nor a block
# or macro, so it takes in the root muxes and the tree's buffers, and stops at clock pins.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set queue {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $sources $name] < 0 && ![regexp {clk$} $name]} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

# Tell whether a point in dbu lies on a block or a macro, halo included
proc on_block {x y} {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Return points every step along an L-shaped path, the last one at the end
proc path_points {x0 y0 x1 y1 count horizontal_first} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set d [expr {double($length) * $k / $count}]
    if {$horizontal_first} {
      set first [expr {abs($x1 - $x0)}]
      if {$d <= $first} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $d}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $first)}]
      }
    } else {
      set first [expr {abs($y1 - $y0)}]
      if {$d <= $first} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $d}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($d - $first)}]
        set y $y1
      }
    }
    lappend points [expr {round($x)}] [expr {round($y)}]
  }
  return $points
}

# Repeat long clock wires
# The nets are the clock network's and those of the instances that the pattern names, such as the
# clock controller's, whose root muxes take the test clock and their selects over long wires.
# Every load of such a net that lies more than the given distance from its driver goes, with the
# loads near it, behind a line of buffers that runs along the arms to them, one buffer for each
# such distance, the last one among the loads. Of the two L-shaped paths the line takes the one
# with fewer buffers on a block or macro.
proc repeat_clock_wires {distance_um buffer_cell extra_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {round($distance_um * $dbu)}]
  set master [[ord::get_db] findMaster $buffer_cell]
  set ::block_boxes {}
  set halo [expr {round(1.08 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set lines 0
  set buffers 0
  set nets [clock_network_nets]
  if {$extra_pattern ne ""} {
    set names [dict create]
    foreach net $nets {
      dict set names [$net getName] 1
    }
    foreach inst [$block getInsts] {
      if {![string match $extra_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $names [$net getName]]} {
          dict set names [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        continue
      }
      lassign [[lindex $bterms 0] getFirstPinLocation] found driver_x driver_y
      if {!$found} {
        continue
      }
    }
    # Group the far loads around the farthest one left
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$d > $distance} {
        lappend far [list $d $x $y $iterm]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] d seed_x seed_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load d x y iterm
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $distance / 2} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set end_x [expr {round($sum_x / [llength $group])}]
      set end_y [expr {round($sum_y / [llength $group])}]
      set length [expr {abs($end_x - $driver_x) + abs($end_y - $driver_y)}]
      set count [expr {max(1, int(ceil(double($length) / $distance)))}]
      set best {}
      set best_blocked -1
      foreach order {1 0} {
        set points [path_points $driver_x $driver_y $end_x $end_y $count $order]
        set blocked 0
        foreach {x y} $points {
          incr blocked [on_block $x $y]
        }
        if {$best_blocked < 0 || $blocked < $best_blocked} {
          set best $points
          set best_blocked $blocked
        }
      }
      # Build the line
      set input $net
      foreach {x y} $best {
        set buffer [odb::dbInst_create $block $master clock_repeater_${::repeater_index}]
        set output [odb::dbNet_create $block clock_repeater_net_${::repeater_index}]
        incr ::repeater_index
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr buffers
      }
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $input
      }
      incr lines
      puts "cts: [llength $group] loads of [$net getName] behind [expr {[llength $best] / 2}] repeaters over\
        [format %.1f [expr {double($length) / $dbu}]] um"
    }
  }
  puts "cts: $lines clock wires repeated with $buffers buffers"
}
set ::repeater_index 0
