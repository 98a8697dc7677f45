# Top level floorplan

# Find partitions and multicast macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fls_part {
      dict set partitions $name $inst
    }
    fakeram7_256x256 {
      if {![regexp {\[([0-9]+)\]} $name -> index] && ![regexp {([0-9]+)} $name -> index]} {
        fail "no macro index in $name"
      }
      if {[dict exists $macros $index]} {
        fail "multicast macro $index found twice: $name and [[dict get $macros $index] getName]"
      }
      dict set macros $index $inst
    }
  }
}
if {[lsort [dict keys $partitions]] ne {u_part0 u_part1 u_part2 u_part3}} {
  fail "expected partitions u_part0 to u_part3, found [lsort [dict keys $partitions]]"
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3}} {
  fail "expected multicast macros 0 to 3, found [lsort -integer [dict keys $macros]]"
}

# Snap one coordinate to the row grid and the pins' tracks
# Candidates lie on the row or site grid; each constraint is a pitch and the residue that puts a
# pin layer on its tracks. The rule keeps the result at or below, at or above, or nearest the ideal.
proc snap_coordinate {ideal start step constraints rule} {
  set base [expr {round(double($ideal - $start) / $step)}]
  for {set distance 0} {$distance <= 100} {incr distance} {
    foreach k [list [expr {$base - $distance}] [expr {$base + $distance}]] {
      set value [expr {$start + $k * $step}]
      if {($rule eq "below" && $value > $ideal) || ($rule eq "above" && $value < $ideal)} {
        continue
      }
      set on_track 1
      foreach {pitch residue} $constraints {
        if {($value - $residue) % $pitch != 0} {
          set on_track 0
        }
      }
      if {$on_track} {
        return $value
      }
    }
  }
  return {}
}

# Find the legal origin nearest an ideal one
# A pin on a vertical layer ties the origin's x to that layer's tracks, one on a horizontal layer
# its y. Where no row position puts a layer on track, the macro keeps the row grid and its pins
# on that layer are reported off track.
proc legal_origin {inst orientation x y x_rule y_rule} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set master [$inst getMaster]
  set x_constraints [dict create]
  set y_constraints [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation in {MY R180}} {
          set center_x [expr {[$master getWidth] - $center_x}]
        }
        if {$orientation in {MX R180}} {
          set center_y [expr {[$master getHeight] - $center_y}]
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count pitch
          dict set x_constraints "[$layer getName] $pitch [expr {($origin - $center_x) % $pitch}]" 1
        } else {
          lassign [$grid getGridPatternY 0] origin count pitch
          dict set y_constraints "[$layer getName] $pitch [expr {($origin - $center_y) % $pitch}]" 1
        }
      }
    }
  }
  set result {}
  foreach {ideal start step constraints rule} [list $x $row_x $site_width $x_constraints $x_rule \
                                                      $y $row_y $row_height $y_constraints $y_rule] {
    set pairs {}
    foreach key [dict keys $constraints] {
      lappend pairs [lindex $key 1] [lindex $key 2]
    }
    set value [snap_coordinate $ideal $start $step $pairs $rule]
    if {$value eq ""} {
      set layers [lsort -unique [lmap key [dict keys $constraints] {lindex $key 0}]]
      puts "floorplan: warning: [$inst getName] in $orientation cannot put its $layers pins on\
        track from the row grid"
      set value [snap_coordinate $ideal $start $step {} $rule]
    }
    lappend result $value
  }
  return $result
}

# Count the pins whose GCell is not their block edge's
# The global router blocks a partly covered GCell on the far side of a block's obstruction for
# wires that run along the layer's direction, so the pins must lie in the GCell that holds the
# block's edge. Run T13's west partitions ended 0.024 um into the next GCell column, their pins'
# column lay wholly over the obstruction with three tracks a GCell for its three pins, and it
# overflowed at 6 to 8 GCells in every global route from T13 to T17; the east partitions, whose
# edge GCell holds their pins, never did. Returns the misses along x (pins at the west and east
# edges on horizontal layers) and along y (pins at the south and north edges on vertical layers).
# A pin also misses where less than ROUTE_EDGE_FREE_UM of its edge GCell lies outside the block:
# the detailed router keeps a pin's wire and vias inside the pin's GCell, and where the block's
# obstruction covers most of it they land on the obstruction. Run T30's west partitions left
# 0.114 um of that GCell free and had 46 shorts with their obstructions there; the east ones left
# 0.204 um and had none.
proc edge_gcell_misses {inst orientation x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round($::env(ROUTE_GCELL_UM) * $dbu)}]
  set die [$block getDieArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set near [expr {round(1.0 * $dbu)}]
  set min_free [expr {round($::env(ROUTE_EDGE_FREE_UM) * $dbu)}]
  # Free part of the GCells that hold each edge, outside the block
  set west [expr {$x - [$die xMin]}]
  set east [expr {$x + $width - [$die xMin]}]
  set south [expr {$y - [$die yMin]}]
  set north [expr {$y + $height - [$die yMin]}]
  set free_west [expr {$west % $gcell}]
  set free_east [expr {($gcell - $east % $gcell) % $gcell}]
  set free_south [expr {$south % $gcell}]
  set free_north [expr {($gcell - $north % $gcell) % $gcell}]
  set x_misses 0
  set y_misses 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation in {MY R180}} {
          set center_x [expr {$width - $center_x}]
        }
        if {$orientation in {MX R180}} {
          set center_y [expr {$height - $center_y}]
        }
        set pin_x [expr {($x + $center_x - [$die xMin]) / $gcell}]
        set pin_y [expr {($y + $center_y - [$die yMin]) / $gcell}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          if {$center_x < $near && ($pin_x != $west / $gcell || $free_west < $min_free)} {
            incr x_misses
          } elseif {$center_x > $width - $near && ($pin_x != ($east - 1) / $gcell || $free_east < $min_free)} {
            incr x_misses
          }
        } else {
          if {$center_y < $near && ($pin_y != $south / $gcell || $free_south < $min_free)} {
            incr y_misses
          } elseif {$center_y > $height - $near && ($pin_y != ($north - 1) / $gcell || $free_north < $min_free)} {
            incr y_misses
          }
        }
      }
    }
  }
  return [list $x_misses $y_misses]
}

# Place one block at a legal origin near the ideal one
# The origin steps a site or a row at a time from the ideal, within the rule, until the block's
# edge pins share their edge's GCells.
proc place_block {inst orientation x y x_rule y_rule} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row [lindex [[ord::get_db_block] getRows] 0]
  set steps [list [[$row getSite] getWidth] [[$row getSite] getHeight]]
  set ideal [list $x $y]
  set rules [list $x_rule $y_rule]
  lassign [legal_origin $inst $orientation $x $y $x_rule $y_rule] x y
  for {set axis 0} {$axis < 2} {incr axis} {
    set found 0
    for {set k 0} {$k <= 40 && !$found} {incr k} {
      foreach sign {1 -1} {
        if {($k == 0 && $sign < 0) || ([lindex $rules $axis] eq "below" && $sign > 0 && $k > 0) ||
            ([lindex $rules $axis] eq "above" && $sign < 0)} {
          continue
        }
        set try $ideal
        lset try $axis [expr {[lindex $ideal $axis] + $sign * $k * [lindex $steps $axis]}]
        set origin [legal_origin $inst $orientation {*}$try $x_rule $y_rule]
        set candidate [list $x $y]
        lset candidate $axis [lindex $origin $axis]
        if {[lindex [edge_gcell_misses $inst $orientation {*}$candidate] $axis] == 0} {
          lassign $candidate x y
          set found 1
          break
        }
      }
    }
    if {!$found} {
      puts "floorplan: warning: [$inst getName] keeps pins outside its edge's GCells along\
        [lindex {x y} $axis]"
    }
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "floorplan: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation"
}

# Size the cross
# The arms are what the die leaves between the partitions inside the edge margins.
set edge_margin [expr {round(5.0 * $dbu)}]
set die [$block getDieArea]
set part_master [[dict get $partitions u_part0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set vertical_arm [expr {[$die dx] - 2 * $edge_margin - 2 * $part_width}]
set horizontal_arm [expr {[$die dy] - 2 * $edge_margin - 2 * $part_height}]
puts "floorplan: partitions [expr {double($part_width) / $dbu}] x [expr {double($part_height) / $dbu}] um,\
  vertical arm [expr {double($vertical_arm) / $dbu}] um, horizontal arm [expr {double($horizontal_arm) / $dbu}] um"
if {$vertical_arm <= 0 || $horizontal_arm <= 0} {
  fail "die [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um is too small for four partitions"
}

# Place partitions
# Partitions 0 and 2 sit west in R0, 1 and 3 east in MY, so every inner edge faces the vertical
# arm. The northern pair goes as high as it can without widening the horizontal arm. The western
# pair keeps at least the edge margin from the die's edge.
set west_x [expr {[$die xMin] + $edge_margin}]
set east_x [expr {[$die xMax] - $edge_margin - $part_width}]
set south_y [expr {[$die yMin] + $edge_margin}]
place_block [dict get $partitions u_part2] R0 $west_x $south_y above nearest
place_block [dict get $partitions u_part3] MY $east_x $south_y nearest nearest
set south_top [[[dict get $partitions u_part2] getBBox] yMax]
set north_y [expr {$south_top + $horizontal_arm}]
place_block [dict get $partitions u_part0] R0 $west_x $north_y above below
place_block [dict get $partitions u_part1] MY $east_x $north_y nearest below

# Place multicast macros
# Macro k serves partition k, so it stands in the west column for even k and north of the
# horizontal arm for k below 2. West macros are MY and east ones R0, so both columns face their
# pins into the channel between them. The gaps to the partitions take what the arm leaves.
# The channel between the columns is 20 um, twice the plan's first estimate, since the scheduler
# and the macros' 1,024 read data pins fill it; the gaps take the rest of the 120 um arm.
set channel [expr {round(20.0 * $dbu)}]
set arm_west [[[dict get $partitions u_part0] getBBox] xMax]
set arm_east [[[dict get $partitions u_part1] getBBox] xMin]
set arm_south $south_top
set arm_north [[[dict get $partitions u_part0] getBBox] yMin]
puts "floorplan: as placed, vertical arm [expr {double($arm_east - $arm_west) / $dbu}] um,\
  horizontal arm [expr {double($arm_north - $arm_south) / $dbu}] um"
set macro_master [[dict get $macros 0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set gap [expr {($arm_east - $arm_west - 2 * $macro_width - $channel) / 2}]
puts "floorplan: macro columns [expr {double($gap) / $dbu}] um from the partitions,\
  [expr {double($channel) / $dbu}] um apart"
if {$gap <= 0} {
  fail "vertical arm [expr {double($arm_east - $arm_west) / $dbu}] um cannot hold two macro columns"
}
# Keep the macro rows 10.8 um clear of the horizontal arm
# With the macros flush with the arm, the lanes and the scheduler met in an 11 um band between the
# macro rows, and their horizontal nets spilled over the macros on M4 and M6 (221 of run T11's 872
# global overflows, and 90 more in the channel). With the rows 10.8 um apart from the arm, a global
# route of a new placement left 18 overflows outside the northern partitions, against 185.
set row_clearance [expr {round(10.8 * $dbu)}]
dict for {index inst} $macros {
  if {$index % 2 == 0} {
    set x [expr {$arm_west + $gap}]
    set orientation MY
  } else {
    set x [expr {$arm_east - $gap - $macro_width}]
    set orientation R0
  }
  if {$index < 2} {
    place_block $inst $orientation $x [expr {$arm_north + $row_clearance}] nearest above
  } else {
    place_block $inst $orientation $x [expr {$arm_south - $macro_height - $row_clearance}] nearest below
  }
}

# Block placement over partitions
dict for {name inst} $partitions {
  set box [$inst getBBox]
  create_blockage -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}

# Keep the first M7 track beside each partition's side edges free
# A via down from an M7 wire on the first track outside a side edge puts its M6 enclosure within
# spacing of the partition's M6 obstruction. Both router violations of run T38 and every one that
# its ECO routes added were of this kind, so an M7 obstruction one track pitch wide lines each side
# edge and takes the tracks that lie within spacing of it.
set m7 [[ord::get_db_tech] findLayer M7]
set strip [expr {round(0.064 * $dbu)}]
dict for {name inst} $partitions {
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $strip}]] {
    odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]
  }
}
puts "floorplan: M7 kept free for [expr {double($strip) / $dbu}] um beside the partitions' side edges"

# Keep the global placer out of the horizontal arm's outer reaches
# The arm between the northern and southern partitions is 10.8 um high, and every net of a cell
# placed there reaches the vertical arm through it. Run T41's placement put 1,225 cells in its
# eastern reach and 1,199 in its western one, and its first global route overflowed 47 times, all
# at the eastern reach's mouth beside partitions 1 and 3. A soft blockage keeps the global placer's
# cells out beyond 10 um from the vertical arm; repair buffers for the partitions' header pins may
# still go there.
set mouth [expr {round(10.0 * $dbu)}]
set die [$block getDieArea]
foreach {x0 x1} [list [$die xMin] [expr {$arm_west - $mouth}] [expr {$arm_east + $mouth}] [$die xMax]] {
  set region [lmap value [list $x0 $arm_south $x1 $arm_north] {expr {double($value) / $dbu}}]
  create_blockage -region $region -soft
  puts "floorplan: soft blockage in the horizontal arm, $region um"
}

# Keep the channel's mouths free of cells
# Where the channel between the macro columns opens into the horizontal arm, the macros' read data
# and the configuration buffers' nets turn round the macros' corners, and the global route of run
# T17's tree overflowed there by one track at 14 GCells. A soft blockage across each mouth, the
# settings' depth to either side of the macros' inner edge, keeps the global placer's cells out;
# repair and tree buffers may still go there.
if {[info exists ::env(CHANNEL_MOUTH_UM)] && $::env(CHANNEL_MOUTH_UM) > 0} {
  set depth [expr {round($::env(CHANNEL_MOUTH_UM) * $dbu)}]
  set west_box [[dict get $macros 2] getBBox]
  set east_box [[dict get $macros 3] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  foreach edge [list [$west_box yMax] [[[dict get $macros 0] getBBox] yMin]] {
    set region [lmap value [list $x0 [expr {$edge - $depth}] $x1 [expr {$edge + $depth}]] \
      {expr {double($value) / $dbu}}]
    create_blockage -region $region -soft
    puts "floorplan: soft blockage at the channel's mouth, $region um"
  }
}

# Keep the side margins beside the partitions free of cells
# A cell in the edge margin beside a partition reaches the rest of the die only along that margin,
# since the partitions leave no horizontal layer over them. Run T32's placement put 39 buffers
# there; one of them (x 395.8 um, y 94.6 um), on a net to link 24's dequeue register in the
# vertical arm, was routed straight across partition 3 on M6, and its 234 overflows made the
# global route stage route again with 20 iterations, which moved about 140 header wires of the
# southern partitions off M7 onto M3 and M5 detours down the margins and the arm (run T34: 216
# such wires after that route, 77 after the first). Each row beside a partition, outside the band
# where the side pins gather (pins.tcl: the horizontal arm and one arm height either side of it),
# therefore spans only the partitions' columns, so the side margins there hold no site, endcap or
# tap. A hard placement blockage there left the endcaps outside the rows' legal sites.
set south_box [[dict get $partitions u_part2] getBBox]
set north_box [[dict get $partitions u_part0] getBBox]
set east_box [[dict get $partitions u_part1] getBBox]
set side_arm [expr {[$north_box yMin] - [$south_box yMax]}]
set band_low [expr {[$south_box yMax] - $side_arm}]
set band_high [expr {[$north_box yMin] + $side_arm}]
set west_edge [$south_box xMin]
set east_edge [$east_box xMax]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$south_box yMin] || [$box yMin] >= [$north_box yMax] ||
      ([$box yMin] >= $band_low && [$box yMax] <= $band_high)} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set low [expr {max($x, $west_edge)}]
  set high [expr {min($x + [$row getSiteCount] * $width, $east_edge)}]
  if {($low - $x) % $width != 0 || ($high - $low) % $width != 0} {
    fail "row [$row getName] does not meet the partitions' edges on its sites"
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $low $y $orient $direction [expr {($high - $low) / $width}] $width
  incr cut
}
puts "floorplan: $cut rows beside the partitions cut back to the partitions' columns"
