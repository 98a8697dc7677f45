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

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) \
  -buf_list BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG) -sink_clustering_enable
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

# Hang each macro clock pin on a register leaf
# A buffer of its own clocked a bank about 90 ps after the flops, which cost thousands of hold
# buffers on its inputs. Each macro takes the nearest leaf of its own clock root that no other
# macro has taken.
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

# Clock each hardened block ahead of the top's flops
# A block's flops lie its own insertion delay behind its clock pin. Each block pin gets a line of
# buffers from the root of its slot. Then every block's line and every slot's tree roots are
# delayed by strings of buffers until the block's flops and the mean of the slot's top flops match
# the latest block's flops. The tree builder may clone a root mux, so a slot can have more than
# one tree root.
if {[llength $block_pins] > 0} {
  set file [open $::env(BLOCK_CLOCK)]
  if {![regexp -line {^arrival_mean_ps (\S+)} [read $file] -> inside]} {
    fail "no arrival_mean_ps in $::env(BLOCK_CLOCK)"
  }
  close $file
  puts "cts: block flops lie [format %.1f $inside] ps behind their clock pin"

  # Find the tree roots and flops of each slot
  set slot_roots [dict create]
  set slot_sinks [dict create]
  set root_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set group [clock_root $net]
    if {![dict exists $slot_roots $group] || [lsearch -exact [dict get $slot_roots $group] $net] < 0} {
      dict lappend slot_roots $group $net
    }
    dict lappend slot_sinks $group $pin
    dict incr root_sinks $net
  }

  # Clock the blocks
  set ::clock_tree_built 1
  source [file dirname [info script]]/timing.tcl
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_TAG)]
  set block_index 0
  set block_lines {}
  foreach {iterm root} $block_pins {
    set name [$iterm getInst]
    set name [$name getName]
    set group [clock_root $root]
    if {![dict exists $slot_roots $group]} {
      fail "no top flops share the clock root $group of $name"
    }
    set roots [dict get $slot_roots $group]
    set sinks [dict get $slot_sinks $group]
    set root_loads [dict create]
    foreach net $roots {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      dict set root_loads $net $loads
    }

    # Run a line of buffers from the root to the block pin
    # The line starts at the slot's busiest tree root. The tree builder may have cloned the root
    # mux, and the original then drives only a few sinks from wherever the placer left it. One
    # buffer stands about every 60 um, the last one beside the pin.
    set root [lindex $roots 0]
    foreach net $roots {
      if {[dict get $root_sinks $net] > [dict get $root_sinks $root]} {
        set root $net
      }
    }
    lassign [$iterm getAvgXY] found x y
    lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
    set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double([$block getDbUnitsPerMicron])}]
    set count [expr {max(1, int(ceil($length / 60.0)))}]
    set net $root
    set line_input ""
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [odb::dbInst_create $block $master clkbuf_block_${block_index}_$step]
      set output [odb::dbNet_create $block clknet_block_${block_index}_$step]
      $output setSigType CLOCK
      $buffer setLocation [expr {round($root_x + ($x - $root_x) * $step / double($count))}] \
        [expr {round($root_y + ($y - $root_y) * $step / double($count))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      if {$line_input eq ""} {
        set line_input [$buffer findITerm A]
      }
      set net $output
    }
    $iterm connect $net
    lappend block_lines [list $name $group $iterm $line_input $roots $root_loads $sinks $root_x $root_y]
    incr block_index
  }

  # Find the latest block
  # Every slot's flops, the top's and the block's, are brought to the latest block's flops, so
  # that paths between slots see no more skew than paths inside one.
  estimate_parasitics -placement
  set target 0.0
  foreach line $block_lines {
    lassign $line name group iterm
    set pin_arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    puts "cts: $name clock pin at [format %.1f $pin_arrival] ps, its flops near\
      [format %.1f [expr {$pin_arrival + $inside}]] ps"
    set target [expr {max($target, $pin_arrival + $inside)}]
  }
  puts "cts: every slot's flops go to [format %.1f $target] ps"

  set block_index 0
  foreach line $block_lines {
    lassign $line name group iterm line_input roots root_loads sinks root_x root_y

    # Delay the block's line
    set stage 0
    set pin_arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    while {$pin_arrival + $inside < $target - 8.0} {
      if {$stage == 24} {
        fail "$name: 24 delay stages leave its clock pin at [format %.1f $pin_arrival] ps"
      }
      insert_stage [$line_input getNet] [list $line_input] clkdelay_block_${block_index}_$stage \
        $root_x $root_y
      incr stage
      estimate_parasitics -placement
      set pin_arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    }
    puts "cts: $stage delay stages put $name's clock pin at [format %.1f $pin_arrival] ps"

    # Delay the top's flops of this slot
    set arrival [mean_arrival $sinks]
    set stage 0
    while {$arrival < $target - 8.0} {
      if {$stage == 24} {
        fail "$name: 24 delay stages leave the top's flops at [format %.1f $arrival] ps"
      }
      foreach net $roots {
        lassign [[[$net getFirstOutput] getInst] getLocation] root_x root_y
        set loads [dict get $root_loads $net]
        set top_net [[lindex $loads 0] getNet]
        insert_stage $top_net $loads clkdelay_${block_index}_[lsearch $roots $net]_$stage $root_x $root_y
      }
      incr stage
      estimate_parasitics -placement
      set arrival [mean_arrival $sinks]
    }
    puts "cts: $stage delay stages put the top's flops of $group at [format %.1f $arrival] ps"
    incr block_index
  }

  # Delay early leaves
  # Repeaters on the long branches put some leaves well behind the rest of their slot, so the
  # slot's mean can meet the target while leaves near its root are clocked up to 175 ps early,
  # which set the worst setup path of run T8. Each leaf more than 20 ps ahead of the target gets
  # a buffer at its driver per round until it is not.
  # A net that also feeds a tree buffer or a clock gate is no leaf, since a buffer there would
  # delay the branches behind it as well. The tree builder's dummy loads (clkload) count as leaves.
  set leaf_pins [dict create]
  set slot_groups {}
  foreach line $block_lines {
    lappend slot_groups [lindex $line 1]
  }
  dict for {group pins} $slot_sinks {
    if {$group ni $slot_groups} {
      continue
    }
    foreach pin $pins {
      dict lappend leaf_pins [[sta::sta_to_db_pin $pin] getNet] $pin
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
      if {[mean_arrival $pins] < $target - 20.0} {
        lappend early $net
      }
    }
    puts "cts: round $round, [llength $early] of [dict size $leaf_pins] leaves more than 20 ps early"
    if {[llength $early] == 0} {
      break
    }
    foreach net $early {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set output [insert_stage $net $loads clkdelay_leaf_$padded $driver_x $driver_y]
      set pins [dict get $leaf_pins $net]
      dict unset leaf_pins $net
      dict set leaf_pins $output $pins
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
