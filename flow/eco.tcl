# Timing ECO on the routed layout

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_notes.tcl

# Read routing, parasitics and constraints
# With other modes to repair, their sessions (eco_mode.tcl) noted the routed layout and wrote it
# with their hold buffers. Placement estimates stand in for the nets that the repair makes or
# changes. Every other net keeps its extracted parasitics, read afterwards for each corner.
set other_modes [expr {[info exists ::env(ECO_MODE_SDC_FILES)] && $::env(ECO_REPAIR) ?
  $::env(ECO_MODE_SDC_FILES) : ""}]
set reports $build/reports
if {$other_modes ne ""} {
  read_db $build/7_eco_modes.odb
  source $build/eco_notes.tcl
} else {
  read_db $build/7_route.odb
  note_layout
}
set block [ord::get_db_block]
set start [clock seconds]
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set mode_nets [dict keys [touched_nets $cells_before $nets_before]]
read_routed_parasitics $build/7_route.spef $mode_nets

# Time port hold against sign-off's reference registers
# The hold figures that this stage reports include the shift of the ports' minimum input delays.
source [file dirname [info script]]/port_hold.tcl
set port_shifts [add_port_hold_margin $build]

# Name a mode after its constraints' file
proc mode_name {sdc} {
  return [lindex [split [file rootname [file tail $sdc]] _] end]
}

# Read the router's violations on the routed layout
# Each net that the router left in a violation is rerouted with the changed nets.
set route_violations 0
set violation_nets {}
if {![file exists $reports/route_drc.rpt]} {
  fail "no router report $reports/route_drc.rpt"
}
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr route_violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $name ni $violation_nets} {
          lappend violation_nets $name
        }
      }
    }
  }
}
close $file
puts "eco: $route_violations router violations on the routed layout, on nets $violation_nets"

# Add the nets that the level names
# Sign-off's own rule check may find a net in a violation that the router did not report. The
# database escapes a bus bit's brackets, as the router's report does.
set named_nets {}
foreach bus_name $::env(ECO_REROUTE_NETS) {
  set name [string map {[ \\[ ] \\]} $bus_name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    fail "ECO_REROUTE_NETS names $name, which is no signal net"
  }
  if {$name ni $violation_nets} {
    lappend violation_nets $name
    lappend named_nets $name
  }
}
if {$named_nets ne ""} {
  puts "eco: [llength $named_nets] more nets to reroute that the level names: $named_nets"
}

# Report slack and slew on extracted wires
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
# Hold is judged at sign-off's reference registers (reference_hold_wns), without the ports' shift.
set before {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [reference_hold_wns $corner $port_shifts]
  lappend before ${corner}_wns_ps $setup ${corner}_hold_wns_ps $hold
  puts "eco: $corner worst setup [format %.1f $setup] ps, hold [format %.1f $hold] ps at the reference,\
    [format %.1f [sta::worst_slack -corner $corner -min]] ps with the ports' shift, before the ECO"
}
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $slew_misses slew and load misses before the ECO"

# Find what needs repair
set repairs {}
if {$slew_misses > 0 && $::env(ECO_SLEW_REPAIR)} {
  lappend repairs slew
}
if {[sta::worst_slack -max] < $setup_margin && $::env(ECO_SETUP_REPAIR)} {
  lappend repairs setup
}
if {[sta::worst_slack -min] < $hold_margin} {
  lappend repairs hold
}
if {$mode_nets ne ""} {
  lappend repairs "hold in [join [lmap sdc $other_modes {mode_name $sdc}] {, }]"
}
if {$route_violations > 0 || $named_nets ne ""} {
  lappend repairs route
}

# Pass the routed layout through when there is nothing to repair
set skip ""
if {!$::env(ECO_REPAIR)} {
  set skip "ECO_REPAIR is 0"
} elseif {$repairs eq ""} {
  set skip "nothing to repair: no slew or load miss to repair, setup over $setup_margin ps, hold\
    over $hold_margin ps in every mode, no router violation"
}

# Copy the routed layout and date the copy
# A copied file keeps its source's date, which make would take for a stage still to run.
if {$skip ne ""} {
  file copy -force $build/7_route.odb $build/7_eco.odb
  file copy -force $build/7_route.spef $build/7_eco.spef
  file mtime $build/7_eco.odb [clock seconds]
  set file [open $reports/eco_stat.txt w]
  puts $file "skipped 1"
  puts $file "reason $skip"
  write_slacks $file
  close $file
  puts "eco: skipped, $skip"
  exit
}
puts "eco: repairing [join $repairs {, }]"

# Set routing layers as the routing stage does
set top_layer $::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
set_global_routing_layers

# Repair slew, setup and hold on extracted wires
global_route -start_incremental
if {"slew" in $repairs} {
  repair_design -slew_margin 10
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $setup_margin {*}$::env(REPAIR_TIMING_ARGS) {*}$::env(ECO_SETUP_REPAIR_ARGS)
}
if {"hold" in $repairs} {
  repair_hold_locked $hold_margin
}

# Legalize the changed cells only
# Every other cell is locked, so that its routing stays valid. Mirroring is left out for the same
# reason: on run P9 it flipped 1,781 routed cells, and the router then rerouted the whole layout.
set changed [changed_cells $cells_before]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Match each new cell to an unchanged cell of its master and orientation
# A new cell without such a twin has no old master to go back to, and pin access would then run
# over every cell and move the points of the clock nets' pins: on run P16 one slew buffer
# (wire6984, BUFx4f_ASAP7_75t_L in MX) left 12 spacing violations at them. Such a cell takes the
# other orientation of its row where an unchanged cell of its master stands so, or else the
# buffer master nearest in width, and no wider, that an unchanged cell has in either orientation
# of the row. Its nets are not routed yet, so the change moves no wire.
set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]]} {
    dict set placed [list [[$inst getMaster] getName] [$inst getOrient]] 1
  }
}
set row_flip {R0 MY MY R0 MX R180 R180 MX}
set turned {}
set swapped {}
dict for {name inst} $changed {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {[dict exists $cells_before $name] || [dict exists $placed [list [$master getName] $orient]]
      || ![dict exists $row_flip $orient]} {
    continue
  }
  set flip [dict get $row_flip $orient]
  if {[dict exists $placed [list [$master getName] $flip]]} {
    $inst setLocationOrient $flip
    lappend turned $name
    continue
  }
  set library_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
    continue
  }
  set vt [lindex [split [$master getName] _] end]
  set candidates {}
  foreach key [dict keys $placed] {
    lassign $key other other_orient
    set other_master [[ord::get_db] findMaster $other]
    set other_cell [lindex [get_lib_cells -quiet */$other] 0]
    if {$other_orient ni [list $orient $flip] || $other_cell eq "" || ![get_property $other_cell is_buffer]
        || [get_property $other_cell dont_use] || [$other_master getWidth] > [$master getWidth]} {
      continue
    }
    set other_vt [lindex [split $other _] end]
    lappend candidates [list $other $other_orient [$other_master getWidth] [expr {$other_vt eq $vt}] \
      [expr {$other_orient eq $orient}]]
  }
  if {$candidates eq ""} {
    continue
  }
  set candidates [lsort -integer -decreasing -index 4 $candidates]
  set candidates [lsort -integer -decreasing -index 3 $candidates]
  lassign [lindex [lsort -integer -decreasing -index 2 $candidates] 0] other other_orient
  $inst swapMaster [[ord::get_db] findMaster $other]
  $inst setLocationOrient $other_orient
  lappend swapped "$name $other $other_orient"
}
puts "eco: [llength $turned] new cells turned to a twin's orientation [lrange $turned 0 9],\
  [llength $swapped] swapped to a twin's master [lrange $swapped 0 9]"

# Check the placement and connect the new cells
check_placement -verbose
global_connect

# Find the nets to reroute
# A net is rerouted when it is new, when its pins changed or when it reaches a new, resized or
# moved cell, and when the router left it in a violation on the routed layout.
set changed [changed_cells $cells_before]
set new_cells 0
foreach name [dict keys $changed] {
  if {![dict exists $cells_before $name]} {
    incr new_cells
  }
}
set nets [touched_nets $cells_before $nets_before]
set touched [dict size $nets]
foreach name $violation_nets {
  dict set nets $name [$block findNet $name]
}
puts "eco: $touched nets touched by the repair, [expr {[dict size $nets] - $touched}] more in a router\
  violation"

# Return the shapes of a wire
# Each is a list of kind, layer and corners: a wire, a patch or a box of a via. A via also gives
# one entry of kind via with the via and its place. The decoder gives no patch rectangle to Tcl, so
# a patch is read from the wire's data, where its four offsets follow the patch's opcode.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  $::decoder begin $wire
  set shapes {}
  set point {}
  set rule ""
  while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set point {}
      set rule ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$::decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$::decoder getLayer]
      set width [expr {$rule ne "" ? [$rule getWidth] : [$layer getWidth]}]
      set half [expr {$width / 2}]
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$::decoder getPoint] x y
        set ext $half
      } else {
        lassign [$::decoder getPoint_ext] x y ext
      }
      if {$point ne ""} {
        lassign $point x0 y0 ext0
        if {$y0 == $y} {
          lassign [expr {$x0 <= $x ? [list $x0 $ext0 $x $ext] : [list $x $ext $x0 $ext0]}] low low_ext high high_ext
          lappend shapes [list wire $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
            [expr {$high + $high_ext}] [expr {$y - $half + $width}]]
        } else {
          lassign [expr {$y0 <= $y ? [list $y0 $ext0 $y $ext] : [list $y $ext $y0 $ext0]}] low low_ext high high_ext
          lappend shapes [list wire $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
            [expr {$x - $half + $width}] [expr {$high + $high_ext}]]
        }
      }
      set point [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
      lassign $point x y
      lappend shapes [list via $via $x $y $x $y]
      foreach box [$via getBoxes] {
        lappend shapes [list viabox [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      set index [$::decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      lappend shapes [list patch [$::decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  return $shapes
}

# Mark the squares of a grid that boxes cover
proc mark_squares {array_name boxes margin size} {
  upvar $array_name squares
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {($x1 - $margin) / $size}]} {$x <= ($x2 + $margin) / $size} {incr x} {
      for {set y [expr {($y1 - $margin) / $size}]} {$y <= ($y2 + $margin) / $size} {incr y} {
        set squares($x,$y) 1
      }
    }
  }
}
proc on_squares {array_name shape size} {
  upvar $array_name squares
  lassign $shape kind layer x1 y1 x2 y2
  for {set x [expr {$x1 / $size}]} {$x <= $x2 / $size} {incr x} {
    for {set y [expr {$y1 / $size}]} {$y <= $y2 / $size} {incr y} {
      if {[info exists squares($x,$y)]} {
        return 1
      }
    }
  }
  return 0
}

# Read the wires of the other nets
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    dict set shapes [$net getName] [wire_shapes [$net getWire]]
  }
}

# Leave the nets over the changed cells free to move
# A net with a shape on M2 or below over a changed cell is rerouted on its guides with the changed
# nets, so that the router may move it where they need room. On this stage's trial on P10,
# held M2 wires over new hold buffers left 12 shorts that the router could not mend, and free nets
# without their guides still left 18.
set grid [$block getDbUnitsPerMicron]
array set footprints {}
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[lindex $box 0] / $grid}]} {$x <= [lindex $box 2] / $grid} {incr x} {
    for {set y [expr {[lindex $box 1] / $grid}]} {$y <= [lindex $box 3] / $grid} {incr y} {
      lappend footprints($x,$y) $box
    }
  }
}
proc near_footprint {shape} {
  global footprints grid low_layers
  lassign $shape kind layer x1 y1 x2 y2
  if {$kind eq "via" || $layer ni $low_layers} {
    return 0
  }
  for {set x [expr {$x1 / $grid}]} {$x <= $x2 / $grid} {incr x} {
    for {set y [expr {$y1 / $grid}]} {$y <= $y2 / $grid} {incr y} {
      if {![info exists footprints($x,$y)]} {
        continue
      }
      foreach box $footprints($x,$y) {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}
set low_layers [lmap name {M1 V1 M2} {$tech findLayer $name}]
set free [dict create]
dict for {name list} $shapes {
  foreach shape $list {
    if {[near_footprint $shape]} {
      dict set free $name [lsort $list]
      dict unset shapes $name
      break
    }
  }
}

# Leave the nets beside rerouted block pins free to move
# A rerouted net that ends at a partition pin reaches it at the partition's edge, between the held
# wires of the next pins. On run T33 the route left 4 shorts of such a net (net21782 at u_part0's
# east edge, with the partition's obstruction and with part_level[88], the held net of the next
# pin) from its 8th to its 20th iteration. A net with a shape on M4 to M6 within 1 um of such a
# pin keeps its wire and its guides as a free net, so the router may move it.
array set pin_squares {}
foreach net [dict values $nets] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      mark_squares pin_squares [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $grid $grid
    }
  }
}
set edge_layers [lmap name {M4 M5 M6} {$tech findLayer $name}]
set edge_free 0
dict for {name list} $shapes {
  foreach shape $list {
    if {[lindex $shape 0] ne "via" && [lindex $shape 1] in $edge_layers && [on_squares pin_squares $shape $grid]} {
      dict set free $name [lsort $list]
      dict unset shapes $name
      incr edge_free
      break
    }
  }
}
puts "eco: $edge_free nets beside rerouted block pins left free"

# Remove the wires of the nets to reroute
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set repair_seconds [expr {[clock seconds] - $start}]
puts "eco: [dict size $changed] cells new, resized or moved ($new_cells new),\
  [dict size $nets] nets to reroute, [dict size $free] free nets over them, after\
  $repair_seconds s"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Reroute the nets whose wires the global router took
# The incremental global route reroutes every net that the repair touched, and removes the wire of
# one that this stage had not counted as changed. On run T32 such a net stopped the stage where it
# held the other nets. Such a net is rerouted with the changed ones, on its new guides.
set unwired {}
foreach name [dict keys $shapes] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    dict set nets $name $net
    dict unset shapes $name
    lappend unwired $name
  }
}
foreach name [dict keys $free] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    dict set nets $name $net
    dict unset free $name
    lappend unwired $name
  }
}
puts "eco: [llength $unwired] more nets to reroute, whose wires the global route removed\
  [lrange $unwired 0 9]"

# Reroute the free nets on their guides
# Run T43's ECO route stopped twice on DRT-1231, at the scan enable pin of an unchanged flop on a
# net that kept its wire, after a third of its first pass. A net whose wire is removed is routed
# afresh on its guides, which avoids the error.
foreach name [dict keys $free] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  dict set nets $name $net
  dict unset free $name
}
puts "eco: [dict size $nets] nets to reroute with the free ones"

# Mark the squares within 5 um of the new guides
array set region {}
foreach net [dict values $nets] {
  mark_squares region [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }] [expr {5 * $grid}] $grid
}

# Keep guides only on the nets to reroute and the free nets
# The other nets are held for the route, which must not read their guides.
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && ![dict exists $free [$net getName]]} {
    $net clearGuides
  }
}

# Give each changed cell the access points of an unchanged twin
# The router's own pin access covers every cell (eight minutes on four threads), so a changed cell
# takes the access pattern of an unchanged cell of its master and orientation that stands at the
# same offsets to the preferred tracks of its pin layers and the two above, which the router's pin
# access would put in the same class. Cells without such a twin leave it to the router.
proc access_key {inst patterns} {
  set master [$inst getMaster]
  lassign [$inst getOrigin] x y
  set key [list [$master getName] [$inst getOrient]]
  set box [$inst getBBox]
  foreach pattern [dict get $patterns [$master getName]] {
    lassign $pattern vertical origin count step
    set low $origin
    set high [expr {$origin + $step * ($count - 1)}]
    if {$vertical && $low <= [$box xMax] && $high >= [$box xMin]} {
      lappend key [expr {$x % $step}]
    } elseif {!$vertical && $low <= [$box yMax] && $high >= [$box yMin]} {
      lappend key [expr {$y % $step}]
    } else {
      lappend key $step
    }
  }
  return $key
}
proc track_patterns {block} {
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set list {}
    if {$vertical} {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend list [list 1 {*}[$grid getGridPatternX $i]]
      }
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend list [list 0 {*}[$grid getGridPatternY $i]]
      }
    }
    dict set tracks [$layer getRoutingLevel] $list
  }
  set patterns [dict create]
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set levels {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            lappend levels [$layer getRoutingLevel]
          }
        }
      }
    }
    set list {}
    if {$levels ne ""} {
      set levels [lsort -integer $levels]
      for {set level [lindex $levels 0]} {$level <= [lindex $levels end] + 1} {incr level} {
        if {[dict exists $tracks $level]} {
          lappend list {*}[dict get $tracks $level]
        }
      }
    }
    dict set patterns [$master getName] $list
  }
  return $patterns
}
set patterns [track_patterns $block]
set twins [dict create]
set near_twins [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set key [access_key $inst $patterns]
    if {![dict exists $twins $key]} {
      dict set twins $key $inst
    }
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $near_twins $key]} {
      dict set near_twins $key $inst
    }
  }
}
# A changed cell without a twin takes the points of an unchanged cell of its master and
# orientation at other offsets to the tracks. Pin access as a step of its own, on the routed
# layout, moves the points of pins that their own routed vias block: on run T33 it was run for 7
# cells without a twin, and about 200 violations at the pins of clock nets (M1 and M2 spacing to
# the supply rails, 27 nm from a VDD rail) stayed in every attempt, held or routed, with or without
# their rule. Only a cell whose master and orientation no unchanged cell has leaves it to pin access.
set near {}
set orphans {}
set twin_of [dict create]
dict for {name inst} $changed {
  if {[dict exists $twins [access_key $inst $patterns]]} {
    dict set twin_of $name [dict get $twins [access_key $inst $patterns]]
  } elseif {[dict exists $near_twins [list [[$inst getMaster] getName] [$inst getOrient]]]} {
    dict set twin_of $name [dict get $near_twins [list [[$inst getMaster] getName] [$inst getOrient]]]
    lappend near $name
  } else {
    lappend orphans $name
  }
}
# Put a resized cell whose master and orientation no unchanged cell has back to its master
# On run T33 two resized cells had such a master, a gate and a placement buffer. The old master is
# kept only where it is no wider than the new one, so that it fits where the new one was placed.
set reverted {}
foreach name $orphans {
  set inst [dict get $changed $name]
  if {![dict exists $cells_before $name]} {
    continue
  }
  set old [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {$old eq "NULL" || [$old getWidth] > [[$inst getMaster] getWidth]} {
    continue
  }
  $inst swapMaster $old
  set key [access_key $inst $patterns]
  set near_key [list [$old getName] [$inst getOrient]]
  if {[dict exists $twins $key]} {
    dict set twin_of $name [dict get $twins $key]
  } elseif {[dict exists $near_twins $near_key]} {
    dict set twin_of $name [dict get $near_twins $near_key]
    lappend near $name
  } else {
    continue
  }
  lappend reverted $name
}
set orphans [lmap name $orphans {expr {$name in $reverted ? [continue] : $name}}]
puts "eco: [llength $reverted] resized cells put back to their master [lrange $reverted 0 9]"
# Give a cell still without a twin the flavour and row orientation that have one
# Run T43's ECO swapped _57188_ to a Vt that no unchanged cell of its orientation had, and the pin
# access that then covered every cell left a held scan enable pin without an access point, so the
# route stopped on DRT-1231. The Vt flavours of one cell share its footprint, and all of the cell's
# nets are rerouted, so it may also take the other orientation of its row. Faster flavours come
# first.
set flavoured {}
foreach name $orphans {
  set inst [dict get $changed $name]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || ![dict exists $row_flip $orient]} {
    continue
  }
  foreach other {SL L R} {
    set candidate [[ord::get_db] findMaster $stem$other]
    set library_cell [lindex [get_lib_cells -quiet */$stem$other] 0]
    if {$candidate eq "NULL" || $library_cell eq "" || [get_property $library_cell dont_use]
        || [$candidate getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    foreach turn [list $orient [dict get $row_flip $orient]] {
      $inst swapMaster $candidate
      $inst setLocationOrient $turn
      set key [access_key $inst $patterns]
      set near_key [list $stem$other $turn]
      if {[dict exists $twins $key]} {
        dict set twin_of $name [dict get $twins $key]
        break
      } elseif {[dict exists $near_twins $near_key]} {
        dict set twin_of $name [dict get $near_twins $near_key]
        lappend near $name
        break
      }
    }
    if {[dict exists $twin_of $name]} {
      lappend flavoured "$name $stem$other $turn"
      break
    }
  }
  if {![dict exists $twin_of $name]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocationOrient $orient
  }
}
set orphans [lmap name $orphans {expr {[dict exists $twin_of $name] ? [continue] : $name}}]
puts "eco: [llength $flavoured] cells given a flavour and orientation with a twin [lrange $flavoured 0 9]"
# Copy the twins' access points, or find every cell's where a changed cell has no twin
# The router's own pin access inside detailed_route, run with the other nets held as special nets,
# crashed as it wrote the access points back (dbITerm::setAccessPoint, on run T30's ECO with 8
# cells without a twin, with and without the twins' points copied). Pin access as a step of its
# own, before the nets are held, ran clean on T30's routed top in 4 minutes on four threads.
if {$orphans eq ""} {
  dict for {name inst} $changed {
    set twin [dict get $twin_of $name]
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
  }
  puts "eco: [dict size $changed] changed cells take a twin's access points, [llength $near] of them\
    from a cell at other track offsets [lrange $near 0 9]"
} else {
  puts "eco: [llength $orphans] changed cells have no cell of their master and orientation\
    [lrange $orphans 0 9], so pin access covers every cell"
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  pin_access
}

# Hold the other nets
# The router's first pass covers every tile of the die and takes up every routed net there, so
# with the other nets routed beside the changed ones the pass had covered half the die after 9
# minutes (trial on P10). Each other net therefore becomes a special net for the route, and its
# wire is detached, so that the router neither moves nor deletes it. Its shapes within 5 um of the
# new guides stand in as special wires, which the router keeps clear of. A patch whose sides are
# both odd grows by one unit, since the router reads a special wire as a path. The router does not
# check a held wire against the rules that a new neighbour sets off at its line end. On the trial
# the router's own DRC check of the result found no marker that the routed layout lacked.
# A held net with a non-default rule leaves its rule for the route. Its held shapes beside a pin
# stand at the default spacing, as the route stage left them, and were judged against the rule's
# double spacing: on run T33's first ECO route, 194 of the 204 violations left after iteration 4
# were such spacings of clock nets with a rule (90 of the 211) to a supply rail or a neighbour on
# M1 and M2, and 202 of 468 after iteration 1 again when those nets were left routed rather than
# held. The rule comes back with the wire.
set start [clock seconds]
set held [dict create]
set held_rules [dict create]
set held_shapes 0
dict for {name list} $shapes {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name lost its wire after the global route, with no guides left to route it"
  }
  $wire detach
  $net setSpecial
  dict set held $name $wire
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set held_rules $name [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $list {
    if {![on_squares region $shape $grid]} {
      continue
    }
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $layer $x1 $y1 STRIPE
    } elseif {$kind ne "viabox"} {
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr x2
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    } else {
      continue
    }
    incr held_shapes
  }
}
puts "eco: [dict size $held] other nets held ([dict size $held_rules] with a non-default rule left for\
  the route), $held_shapes of their shapes as special wires, after\
  [expr {[clock seconds] - $start}] s"

# Route the changed nets in detail
# The nets over the changed cells stay in place in the router's first passes and may move in its
# repair passes. ECO_ROUTE_END_ITER bounds a route that cannot end clean. The router writes its
# violations after each iteration.
set start [clock seconds]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER) -no_pin_access} message]} {
  # Name the net of a pin without an access point, whether held or rerouted, before stopping
  set log ""
  if {[file exists $build/logs/7_eco.log]} {
    set file [open $build/logs/7_eco.log]
    set log [read $file]
    close $file
  }
  if {[regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
    foreach inst [$block getInsts] {
      if {[$inst getName] eq $inst_name || [string map {\\ ""} [$inst getName]] eq [string map {\\ ""} $inst_name]} {
        set net [[$inst findITerm $pin_name] getNet]
        set name [$net getName]
        puts "eco: the pin's net $name is [expr {[dict exists $nets $name] ? "rerouted" :
          [dict exists $held $name] ? "held" : "neither rerouted nor held"}]"
      }
    }
  }
  fail $message
}
set route_seconds [expr {[clock seconds] - $start}]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Give the other nets their wires back
set restored 0
dict for {name wire} $held {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  if {[$net getWire] eq $wire} {
    incr restored
  }
  if {[dict exists $held_rules $name]} {
    $net setNonDefaultRule [dict get $held_rules $name]
  }
}
set moved {}
dict for {name list} $free {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [lsort [wire_shapes $wire]] ne $list} {
    lappend moved $name
  }
}
set unrouted 0
foreach net [dict values $nets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: detailed route in $route_seconds s, $violations violations, $unrouted rerouted nets without\
  wire, [llength $moved] of [dict size $free] free nets moved, $restored of\
  [dict size $held] held nets with their own wires"
if {$restored != [dict size $held] || $unrouted > 0} {
  fail "the ECO's routing lost wires"
}

# Save
write_db $build/7_eco.odb

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
report_paths eco

# Report the figures after the ECO
# Hold in the other modes is not timed again here; sign-off's timing check judges it.
set after [dict create]
foreach corner {slow fast} {
  dict set after ${corner}_wns_ps [sta::worst_slack -corner $corner -max]
  dict set after ${corner}_hold_wns_ps [reference_hold_wns $corner $port_shifts]
}
set slew_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set file [open $reports/eco_func_slacks.txt w]
write_slacks $file
write_hold_buffers $file
close $file

# Keep the routed layout where the ECO made it worse
# The repair estimates the nets it changes from placement, and the routed nets can read several ps
# off. A figure that ends below zero and more than 2 ps below its value before the ECO, more slew
# misses or more router violations than the routed layout had send the routed layout on
# unchanged. The 2 ps let a slack that the stage does not repair move by the coupling of the nets
# that it reroutes. Hold is read at sign-off's reference registers: on run T46 the port ls_up[22]
# read -26.8 ps of fast hold after the route with the ports' shift of 30.7 ps, +3.9 ps without it,
# and the stage had kept the routed layout for that alone.
set worse {}
foreach {key value} $before {
  set figure [dict get $after $key]
  if {$figure < 0 && $figure < $value - 2.0} {
    lappend worse "$key [format %.1f $figure]"
  }
}
if {$slew_after > $slew_misses} {
  lappend worse "slew and load misses $slew_after"
}
if {$violations > $route_violations} {
  lappend worse "router violations $violations against $route_violations"
}
set file [open $reports/eco_stat.txt w]
puts $file "skipped 0"
puts $file "repaired [join $repairs ,]"
puts $file "reverted [expr {$worse ne ""}]"
if {$worse ne ""} {
  puts $file "reason worse than before: [join $worse {, }]"
}
foreach {key value} $before {
  puts $file "before_$key [format %.1f $value]"
}
puts $file "before_slew_misses $slew_misses"
puts $file "before_drc_violations $route_violations"
puts $file "changed_cells [dict size $changed]"
puts $file "new_cells $new_cells"
puts $file "rerouted_nets [dict size $nets]"
puts $file "free_nets [dict size $free]"
puts $file "free_nets_moved [llength $moved]"
puts $file "held_nets [dict size $held]"
puts $file "held_nets_rule_left [dict size $held_rules]"
puts $file "drc_violations $violations"
puts $file "repair_s $repair_seconds"
puts $file "detailed_route_s $route_seconds"
puts $file "slew_misses $slew_after"
puts $file [exec cat $reports/eco_func_slacks.txt]
if {$other_modes ne ""} {
  puts $file [exec cat $reports/eco_modes.txt]
}
close $file
if {$worse ne ""} {
  # The stage's own result stays beside the routed layout for inspection.
  file copy -force $build/7_eco.odb $build/7_eco_unkept.odb
  file copy -force $build/7_eco.spef $build/7_eco_unkept.spef
  file copy -force $build/7_route.odb $build/7_eco.odb
  file copy -force $build/7_route.spef $build/7_eco.spef
  file mtime $build/7_eco.odb [clock seconds]
  puts "eco: reverted to the routed layout, worse than before: [join $worse {, }]"
}
puts "eco: [exec cat $reports/eco_stat.txt]"
