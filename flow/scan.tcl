# Scan insertion

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock.tcl

# Read placement and constraints
# Scan enable is left free here, so that timing sees the shift paths next to the functional ones.
read_db $build/4_place.odb
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# Replace an instance by one of another master, keeping its name, place and nets
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Add a buffer between two nets at a place in um
proc add_buffer {name cell input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_TAG)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Find the centre of instances in um
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set scale [expr {[llength $insts] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# Swap flops for scan flops
# Every drive strength and flavour of DFFHQN has an SDFH twin with the same QN and D pins.
# Flops of the clock controller stay plain, because they build the slot clocks themselves.
set excluded [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      dict set excluded [$inst getName] 1
    }
  }
}
set flops {}
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    fail "no scan flop for $name"
  }
  lappend flops [replace_instance $inst $master]
  dict incr swapped "$name -> [$master getName]"
}
dict for {swap count} $swapped {
  puts "scan: $count $swap"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![dict exists $excluded [$inst getName]]} {
    fail "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: [dict size $excluded] cells of the clock controller left out"

# Find the point inside the core next to a port, in um
proc port_point {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 2.0)}]
  return [list $x $y]
}

# Sort flops by clock group
set groups [dict create]
foreach inst $flops {
  dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
}
dict for {group members} $groups {
  puts "scan: [llength $members] flops clocked by $group"
}

# Plan chains
# Each chain takes its flops from one clock group. An entry such as slot0:ls adds a second group's
# flops behind the first, after a lockup latch.
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_groups {}
set chain_tails {}
foreach entry $::env(SCAN_CHAIN_GROUPS) {
  lassign [split $entry :] group tail
  lappend chain_groups $group
  lappend chain_tails $tail
}
set chains [llength $chain_groups]
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
}
dict for {group members} $groups {
  if {[lsearch -exact [concat $chain_groups $chain_tails] $group] < 0} {
    fail "no chain is planned for the [llength $members] flops clocked by $group"
  }
}
proc group_members {group} {
  return [expr {[dict exists $::groups $group] ? [dict get $::groups $group] : {}}]
}

# Order flops into chains by location
# Each group's flops are cut into bands across the edge that holds the scan ports, one band a
# chain, so that every chain ends up with the same length once its tail is added. Each chain runs
# away from the edge along one half of its band and back along the other half, so both of its ends
# lie near the ports.
set orders [dict create]
set lockups [dict create]
set links 0
foreach group [lsort -unique $chain_groups] {
  set members [group_members $group]
  set group_chains {}
  set tails {}
  for {set index 0} {$index < $chains} {incr index} {
    if {[lindex $chain_groups $index] eq $group} {
      lappend group_chains [expr {$first_chain + $index}]
      lappend tails [lindex $chain_tails $index]
    }
  }
  set count [llength $group_chains]
  set total [llength $members]
  foreach tail $tails {
    if {$tail ne ""} {
      incr total [llength [group_members $tail]]
    }
  }
  lassign [port_point "scan_in\[[lindex $group_chains 0]\]"] edge_x edge_y
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set across_x [expr {$edge_y < [$core yMin] / double($dbu) + 5.0 || $edge_y > [$core yMax] / double($dbu) - 5.0}]
  set band_index [expr {$across_x ? 1 : 2}]
  set run_index [expr {$across_x ? 2 : 1}]
  set away [expr {$across_x ? ($edge_y < [$core yMin] / double($dbu) + 5.0 ? "-increasing" : "-decreasing")
                            : ($edge_x > [$core xMax] / double($dbu) - 5.0 ? "-decreasing" : "-increasing")}]
  set back [expr {$away eq "-increasing" ? "-decreasing" : "-increasing"}]
  set places {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend places [list $inst $x $y]
  }
  set places [lsort -integer -index $band_index $places]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $group_chains $band]
    set tail [lindex $tails $band]
    set tail_flops [expr {$tail eq "" ? {} : [group_members $tail]}]
    set length [expr {($band + 1) * $total / $count - $band * $total / $count - [llength $tail_flops]}]
    set part [lrange $places $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {[llength $part] / 2}]
    set outward [lsort -integer $away -index $run_index [lrange $part 0 [expr {$half - 1}]]]
    set inward [lsort -integer $back -index $run_index [lrange $part $half end]]
    set order {}
    foreach place [concat $outward $inward] {
      lappend order [lindex $place 0]
    }
    if {[llength $order] == 0} {
      fail "chain $chain of $group has no flops"
    }

    # Add the tail behind a lockup latch
    # The latch is open while the first group's clock is low, so the tail's flops, on another
    # branch of the same slot, take the value half a cycle after the last flop ahead of it changed.
    if {$tail ne ""} {
      set last [lindex $order end]
      lassign [$last getLocation] x y
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_TAG)]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]

      # Walk the tail from the nearest flop onwards
      set left $tail_flops
      set first ""
      while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [[lindex $left $index] getLocation] next_x next_y
          set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign [$inst getLocation] x y
        lappend order $inst
        if {$first eq ""} {
          set first $inst
        }
      }
      dict set lockups $chain [list $latch $first]
      puts "scan: chain $chain adds [llength $tail_flops] flops clocked by $tail behind [$latch getName]"
    }
    if {[llength $order] > 400} {
      fail "chain $chain holds [llength $order] flops, more than 400"
    }

    # Keep a synchronizer's first stage off the chain's end
    # Its output would then reach the scan port with no second stage behind it.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      fail "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set tail_flop [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail_flop]]
    }
    dict set orders $chain $order
  }
}

# Stitch chains
# Each scan input and output gets a buffer at its port. The tie cell that held an output low goes.
dict for {chain order} $orders {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  add_buffer scan_in_buffer_$chain BUFx2 [$block findNet $in_port] $net {*}[port_point $in_port]
  foreach inst $order {
    if {[dict exists $lockups $chain] && $inst eq [lindex [dict get $lockups $chain] 1]} {
      set latch [lindex [dict get $lockups $chain] 0]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_net_$chain]
      [$latch findITerm Q] connect $net
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[incr links]]
      $output connect $net
    }
  }
  set port_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      fail "$out_port is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  add_buffer scan_out_buffer_$chain BUFx2 $net $port_net {*}[port_point $out_port]
}

# Build the scan enable tree
# Each chain's band of flops gets a buffer, and each eighth of a band along its length a leaf
# buffer. Left to repair_design, the enable's loads hung on one string of buffers nearly 1.5 ns long.
set enable_net [odb::dbNet_create $block scan_en_buffered]
add_buffer scan_en_buffer BUFx4 [$block findNet scan_en] $enable_net {*}[port_point scan_en]
set leaves 8
dict for {chain band} $orders {
  set band_net [odb::dbNet_create $block scan_en_band_$chain]
  add_buffer scan_en_band_buffer_$chain BUFx8 $enable_net $band_net {*}[centre $band]
  set xs {}
  set ys {}
  foreach inst $band {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set places {}
  foreach inst $band {
    lappend places [list $inst [lindex [$inst getLocation] $along]]
  }
  set places [lsort -integer -index 1 $places]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group {}
    foreach place [lrange $places [expr {$leaf * [llength $band] / $leaves}] \
        [expr {($leaf + 1) * [llength $band] / $leaves - 1}]] {
      lappend group [lindex $place 0]
    }
    set leaf_net [odb::dbNet_create $block scan_en_leaf_${chain}_$leaf]
    add_buffer scan_en_leaf_buffer_${chain}_$leaf BUFx4 $band_net $leaf_net {*}[centre $group]
    foreach inst $group {
      [$inst findITerm SE] connect $leaf_net
    }
  }
}

# Connect supplies of new cells
global_connect

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Trace a chain back from its output port
# Returns the flops from scan input to scan output and the number of inversions on the way.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set lines {}
  set inversions 0
  while {$net ne $input_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "chain $chain: no driver on net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set lines [linsert $lines 0 "  [$inst getName]"]
      incr inversions
      set input SI
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set input A
    } elseif {[string match DLL* $master]} {
      set lines [linsert $lines 0 "  lockup [$inst getName]"]
      set input D
    } elseif {[string match INV* $master]} {
      incr inversions
      set input A
    } else {
      fail "chain $chain: unexpected cell [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list $flops $inversions $lines]
}

# Check chains and write their description
set reports $build/reports
set file [open $build/scan_chains.txt w]
puts $file "# Scan chains of $::env(DESIGN_TOP), generated by flow/scan.tcl from the scan database."
puts $file "# A chain's slot is own where it shifts on the block's clock pin, which the top gives one slot."
puts $file "# A flop passes its inverted value from QN to the next SI, so a chain inverts when it holds an"
puts $file "# odd number of inverting cells."
puts $file "# chain slot length scan_in scan_out inverts, then the flops from scan_in to scan_out"
set lengths {}
foreach chain [lsort -integer [dict keys $orders]] {
  lassign [trace_chain $chain] traced inversions lines
  if {$traced ne [dict get $orders $chain]} {
    fail "chain $chain does not trace back to its planned order"
  }
  set inverts [expr {$inversions % 2 ? "yes" : "no"}]
  set group [lindex $chain_groups [expr {$chain - $first_chain}]]
  set slot [expr {$group eq "ls" ? 0 : [regsub {^slot} $group {}]}]
  puts $file "chain $chain $slot [llength $traced] scan_in\[$chain\] scan_out\[$chain\] $inverts"
  puts $file [join $lines \n]
  lappend lengths [llength $traced]
}
close $file
puts "scan: $chains chains traced, lengths $lengths"

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/scan_paths.rpt
set file [open $reports/scan_stat.txt w]
puts $file "flops [llength $flops]"
dict for {swap count} $swapped {
  puts $file "swapped $count $swap"
}
puts $file "chains $chains"
puts $file "lengths $lengths"
puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $file "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $file "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $file
puts "scan: [exec cat $reports/scan_stat.txt]"

# Save
write_db $build/5_scan.odb
