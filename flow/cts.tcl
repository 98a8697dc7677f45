# Clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock.tcl

# Read scan placement and constraints
read_db $build/5_scan.odb
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take macro clock pins off the clock
# The tree builder gives macros a tree of their own, which clocks them well before the flops.
# Each gets a leaf of the register tree once it is built.
set macro_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$inst getMaster] getName] in $::env(MACROS)} {
      lappend macro_pins $iterm [$iterm getNet]
    } else {
      lappend block_pins $iterm [$iterm getNet]
    }
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro and [expr {[llength $block_pins] / 2}] block\
  clock pins set aside"

# Return the mean slow arrival at pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Put a buffer between a net and the given loads, at a place in dbu
proc insert_stage {net loads name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_TAG)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Return the input loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Speed up the clock controller's clock cells
# The root muxes, the test clock ORs and the gates come from the RTL in RVT. In LVT the root mux
# takes about 12 ps less of the partitions' insertion delay.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(CLOCK_CONTROL_CELLS) [$inst getName]] &&
      [regexp {^(AO22x2|OR2x2|ICGx1)_ASAP7_75t_R$} $master -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_TAG)]
  }
}

# Distribute the clock from the slot roots
# Each slot root, at the centre of the cross, drives a strong buffer beside it. The top's
# registers of each slot are split into square tiles, and each tile's registers hang on a tap
# buffer at their centre, fed by a line of repeaters along the channels from the root buffer.
# The tree builder then builds only the small trees below the taps, and the taps are delayed
# later, so that every tile meets the partitions' flops. The partitions' lines start at the root
# mux itself, since the partitions' flops come latest.
set dbu [$block getDbUnitsPerMicron]
set tap_um [expr {[info exists ::env(CLOCK_TAP_UM)] ? $::env(CLOCK_TAP_UM) : ""}]
set taps {}
set tap_nets {}
if {$tap_um ne ""} {
  # Double spacing at the minimum width: doubled widths (0.048 um on M5, 0.064 um on M6 and M7)
  # are not in the kit's width tables, and run T30's router and DRC deck flagged them on M5 and M6.
  create_ndr -name clock_line -spacing {M4:M7 *2}
  set ::clock_line_cell BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG)
  find_block_boxes
  set tile [expr {round($tap_um * $dbu)}]
  set line_distance [expr {round($::env(CLOCK_LINE_UM) * $dbu)}]
  set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::env(PRIMARY_TAG)]
  set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG)]
  set root_index 0
  foreach mux [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_CELLS) [$mux getName]]} {
      continue
    }
    set root_net ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
      }
    }
    lassign [$mux getLocation] root_x root_y

    # Buffer the root
    set loads [net_loads $root_net]
    set net [insert_stage $root_net $loads clock_root_$root_index $root_x $root_y]
    set buffer [$block findInst clock_root_$root_index]
    $buffer swapMaster $root_master

    # Group the root's loads by tile
    set tiles [dict create]
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $load
    }

    # Tap each tile
    dict for {key tile_loads} $tiles {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $tile_loads {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[[[$load getInst] getMaster] isSequential]} {
          lappend pins [iterm_pin $load]
        }
      }
      set tap_x [expr {round($sum_x / [llength $tile_loads])}]
      set tap_y [expr {round($sum_y / [llength $tile_loads])}]
      set index [llength $taps]
      set tap_net [insert_stage $net $tile_loads clock_tap_$index $tap_x $tap_y]
      set tap [$block findInst clock_tap_$index]
      $tap swapMaster $tap_master
      lappend tap_nets [$tap_net getName]

      # Run a line to a far tap
      set distance [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
      if {$distance > $tile / 2} {
        clock_line $net [list [$tap findITerm A]] $tap_x $tap_y $line_distance clock_line_$index
      }
      lappend taps [list $tap [clock_root $root_net] $pins]
    }
    puts "cts: root [$mux getName] buffered, [dict size $tiles] tiles of [llength $loads] loads"
    incr root_index
  }
  puts "cts: [llength $taps] clock taps"
}

# Build the tree
# With taps, the tree builder takes only the taps' nets, so the lines stay as built.
set tree_options {}
if {[llength $tap_nets] > 0} {
  set tree_options [list -clk_nets $tap_nets]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) \
  -buf_list BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]

# Repeat long clock wires
# The tree builder branches at the centres of a slot's bounding box, which at the top lie in the
# middle of the cross, and left single nets from a branch buffer to leaf buffers up to 160 um away,
# whose inputs read up to 531 ps of slew at the slow corner after the tree (run T7). The clock
# inputs and the root muxes' test clock and select inputs came from the south-west corner unbuffered
# (up to 718 ps). A level that gives a repeater distance gets a buffer about every such distance
# on those wires, before the macros and blocks are hung on the tree.
if {[info exists ::env(CLOCK_REPEATER_UM)] && $::env(CLOCK_REPEATER_UM) ne ""} {
  repeat_clock_wires $::env(CLOCK_REPEATER_UM) BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) \
    $::env(CLOCK_REPEATER_PATTERN)
  detailed_placement
}

# Find the leaves of the register tree
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}

# Hang each macro clock pin on a register leaf or tap
# A buffer of its own clocked a bank about 90 ps after the flops, which cost thousands of hold
# buffers on its inputs. Each macro takes the nearest leaf of its own clock root that no other
# macro has taken. Where the level has taps, a multicast macro takes a tap instead: on a leaf with
# the buffer halfway along it came about 98 ps after the flops that write it at the fast corner,
# 84 ps short of hold before repair (run T12), and a tap comes about 50 ps ahead of its leaves.
if {[llength $tap_nets] > 0} {
  set leaves [lmap name $tap_nets {$block findNet $name}]
}
set leaf_roots [dict create]
foreach net $leaves {
  dict set leaf_roots $net [clock_root $net]
}
set taken {}
set index 0
foreach {iterm clock_net} $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set root [clock_root $clock_net]
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    if {[lsearch -exact $taken $net] >= 0 || [dict get $leaf_roots $net] ne $root} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "no free register leaf of $root for [[$iterm getInst] getName]"
  }
  lappend taken $nearest
  $iterm connect $nearest
  puts "cts: [[$iterm getInst] getName] on leaf [$nearest getName],\
    [format %.1f [expr {$nearest_distance / 1000.0}]] um from its driver"
  incr index
}

# Buffer long macro branches
# A macro far from its leaf's buffer put a long wire on that leaf, which broke the clock slew limit
# at the leaf's flops and gave the partition its worst supply drop at the leaf buffer (run P9). A
# buffer halfway along drives the macro's part of the wire.
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$::env(PRIMARY_TAG)]
set index 0
foreach {iterm clock_net} $macro_pins {
  set net [$iterm getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance < 25 * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block $branch_master macro_clock_buffer_$index]
  set branch [odb::dbNet_create $block macro_clock_net_$index]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clock pin buffered halfway along\
    [format %.1f [expr {double($distance) / $dbu}]] um from its leaf buffer"
  incr index
}

# Clock each hardened block and balance the taps
# A block's flops lie its own insertion delay behind its clock pin. Each block pin gets a line of
# repeaters from its slot's root buffer. The latest of the blocks' flops and the slot taps' mean
# arrivals sets the target, and every block line and every tap is delayed by buffers until it
# meets the target. The link status taps are delayed too, but don't set the target, since their
# clock is asynchronous in functional mode.
if {[llength $block_pins] > 0} {
  set file [open $::env(BLOCK_CLOCK)]
  if {![regexp -line {^arrival_mean_ps (\S+)} [read $file] -> inside]} {
    fail "no arrival_mean_ps in $::env(BLOCK_CLOCK)"
  }
  close $file
  puts "cts: block flops lie [format %.1f $inside] ps behind their clock pin"

  # Run the block lines
  set ::clock_line_cell BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG)
  find_block_boxes
  set line_distance [expr {round($::env(CLOCK_LINE_UM) * $dbu)}]
  set block_lines {}
  set block_index 0
  foreach {iterm root} $block_pins {
    set name [[$iterm getInst] getName]
    set net $root
    lassign [$iterm getAvgXY] found x y
    lassign [clock_line $net {} $x $y $line_distance clock_block_$block_index] line_input line_end
    $iterm connect $line_end
    lassign [[[$net getFirstOutput] getInst] getLocation] root_x root_y
    lappend block_lines [list $name $iterm $line_input $root_x $root_y]
    incr block_index
  }

  # Reread constraints with the tree
  set ::clock_tree_built 1
  source [file dirname [info script]]/timing.tcl
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Find the target
  set target 0.0
  foreach line $block_lines {
    lassign $line name iterm
    set pin_arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    puts "cts: $name clock pin at [format %.1f $pin_arrival] ps, its flops near\
      [format %.1f [expr {$pin_arrival + $inside}]] ps"
    set target [expr {max($target, $pin_arrival + $inside)}]
  }
  foreach entry $taps {
    lassign $entry tap group pins
    if {$group ne "ls" && [llength $pins] > 0} {
      set target [expr {max($target, [mean_arrival $pins])}]
    }
  }
  puts "cts: every block's flops and every tap go to [format %.1f $target] ps"

  # Aim the taps a little early
  # A tap's leaves spread about 35 ps above its mean and a partition's flops about 20 ps above
  # theirs (run T12), so the taps aim 10 ps ahead of the target to end level with the partitions.
  set aim [expr {$target - 10.0}]

  # Aim the link status taps by their root
  # In shift the link status root takes test_clk from the same trunk and gates as the slot roots,
  # while in func ls_clk reaches it on a shorter trunk. Aimed by their func arrival, the link
  # status flops came about 100 ps after the slot flops in shift (run T13, flat timing). They aim
  # as far behind their root as the slot taps do behind theirs.
  set slot_roots {}
  set ls_root ""
  foreach mux [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_CELLS) [$mux getName]]} {
      continue
    }
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
      }
    }
    if {[string match *ls_root* [$mux getName]]} {
      set ls_root $arrival
    } else {
      lappend slot_roots $arrival
    }
  }
  set ls_aim $aim
  if {$ls_root ne "" && [llength $slot_roots] > 0} {
    set slot_root [expr {[tcl::mathop::+ {*}$slot_roots] / [llength $slot_roots]}]
    set ls_aim [expr {$aim - ($slot_root - $ls_root)}]
    puts "cts: slot roots at [format %.1f $slot_root] ps, link status root at [format %.1f $ls_root] ps,\
      link status taps aim at [format %.1f $ls_aim] ps"
  }

  # Delay the block lines and the taps
  # Each round reads every arrival before it adds a buffer, since each change retimes the design.
  for {set round 0} {$round < 24} {incr round} {
    set late_lines {}
    foreach line $block_lines {
      lassign $line name iterm line_input root_x root_y
      if {[get_property [iterm_pin $iterm] arrival_max_rise] + $inside < $target - 8.0} {
        lappend late_lines $line
      }
    }
    set late_taps {}
    foreach entry $taps {
      lassign $entry tap group pins
      set tap_aim [expr {$group eq "ls" ? $ls_aim : $aim}]
      if {[llength $pins] > 0 && [mean_arrival $pins] < $tap_aim - 8.0} {
        lappend late_taps $tap
      }
    }
    puts "cts: round $round, [llength $late_lines] block lines and [llength $late_taps] taps early"
    if {[llength $late_lines] + [llength $late_taps] == 0} {
      break
    }
    foreach line $late_lines {
      lassign $line name iterm line_input root_x root_y
      insert_stage [$line_input getNet] [list $line_input] clock_delay_${name}_$round $root_x $root_y
    }
    foreach tap $late_taps {
      set input [$tap findITerm A]
      lassign [$tap getLocation] x y
      insert_stage [$input getNet] [list $input] clock_delay_[$tap getName]_$round $x $y
    }
    estimate_parasitics -placement
  }
  foreach line $block_lines {
    lassign $line name iterm
    puts "cts: $name clock pin at [format %.1f [get_property [iterm_pin $iterm] arrival_max_rise]] ps"
  }

  # Delay early leaves
  # A leaf of a tap's tree more than 20 ps ahead of the aim gets a buffer at its driver per
  # round until it is not. A net that also feeds a tree buffer or a clock gate is no leaf, since a
  # buffer there would delay the branches behind it as well. The tree builder's dummy loads
  # (clkload) count as leaves.
  set leaf_pins [dict create]
  set leaf_aims [dict create]
  foreach entry $taps {
    lassign $entry tap group pins
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaf_pins $net $pin
      dict set leaf_aims $net [expr {$group eq "ls" ? $ls_aim : $aim}]
    }
  }
  dict for {net pins} $leaf_pins {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
          ![string match macro_clock_buffer_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
        dict unset leaf_pins $net
        break
      }
    }
  }
  set padded 0
  for {set round 0} {$round < 12} {incr round} {
    set early {}
    dict for {net pins} $leaf_pins {
      if {[mean_arrival $pins] < [dict get $leaf_aims $net] - 20.0} {
        lappend early $net
      }
    }
    puts "cts: round $round, [llength $early] of [dict size $leaf_pins] leaves more than 20 ps early"
    if {[llength $early] == 0} {
      break
    }
    foreach net $early {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set output [insert_stage $net [net_loads $net] clock_delay_leaf_$padded $driver_x $driver_y]
      set pins [dict get $leaf_pins $net]
      dict unset leaf_pins $net
      dict set leaf_pins $output $pins
      dict set leaf_aims $output [dict get $leaf_aims $net]
      incr padded
    }
    estimate_parasitics -placement
  }
  puts "cts: $padded leaf delay buffers"
  detailed_placement
}

# Reread constraints against the built tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Save the tree before repair
write_db $build/6_1_tree.odb

# Report slack before repair
report_paths cts_tree
foreach corner {slow fast} {
  puts "cts: $corner worst setup [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    hold [format %.1f [sta::worst_slack -corner $corner -min]] ps before repair"
}

# Repair setup and hold at both corners
# The hold margin covers the change from estimated to routed wires, which took up to 12 ps, and
# the level's own allowance (settings.mk). A bound on setup repair must not cut hold repair short,
# so hold has a call of its own: at the top, one bounded call left hold at -110 ps (run T5).
repair_timing -setup {*}$::env(REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect supplies of new cells
global_connect

# Report timing at each corner
estimate_parasitics -placement
set reports $build/reports
report_paths cts
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
  report_clock_skew -corner $corner -setup -digits 1 >> $reports/cts_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

# Measure the tree at flop clock pins
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
set file [open $reports/cts_stat.txt w]
puts $file "clock_buffers $buffers"
write_hold_buffers $file
write_arrivals $file
write_slacks $file
close $file
puts "cts: [exec cat $reports/cts_stat.txt]"

# Save
write_db $build/6_cts.odb
