# Clock controller's fence
# The placement stage sources this file at a level whose settings name CLOCK_CONTROL_BOX. The box
# holds the controller's root muxes, gates and capture flops, which must stand together where the
# level's settings put the slot roots. Left free, the placer kept them beside the clock ports in a
# corner and the tree builder then moved the muxes alone, away from their gates. The global placer
# diverged with the fence in place (GPL-0304), so the cells move into it after global placement and
# the detailed placer keeps them there and every other cell out.

# Keep the box and a ring round it free of the global placer's cells
# With the box open to the global placer, the cells that it left there were pushed into the rows
# just outside the box once the controller moved in, which then held 90 to 108% cell area in 2 um
# tiles; the detailed router left most of its last violations within 5 um of the fence (run T29).
# A soft blockage over the box and the level's ring (CLOCK_CONTROL_RING_UM) keeps the global
# placer's cells out of both; the detailed placer, repair and the tree may still use them.
proc keep_clock_control_box_free {block} {
  set ring [expr {[info exists ::env(CLOCK_CONTROL_RING_UM)] && $::env(CLOCK_CONTROL_RING_UM) ne "" ?
    $::env(CLOCK_CONTROL_RING_UM) : 0}]
  lassign $::env(CLOCK_CONTROL_BOX) x0 y0 x1 y1
  set region [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
  create_blockage -region $region -soft
  puts "place: soft blockage over the clock controller's box and a $ring um ring, $region um"
}

# Order two instances by their location along one axis (0 for x, 1 for y)
proc compare_location {axis a b} {
  return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}

# Move the controller's cells into an exclusive fence over the box
# Moved all to the box's centre, the 48 cells of run T30's first placement stood in two 2 um tiles
# at 80 and 93% cell area. Each cell takes the place in the box that its rank among the cells'
# global positions gives, in x and in y, so connected cells stay near each other.
proc fence_clock_control {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(CLOCK_CONTROL_BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block clock_control]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region clock_control]
  set fenced {}
  foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_CONTROL_CELLS) [$inst getName]]} {
      $group addInst $inst
      lappend fenced $inst
    }
  }
  set count [llength $fenced]
  if {$count == 0} {
    fail "no cell matches $::env(CLOCK_CONTROL_CELLS) for the clock controller's fence"
  }

  # Rank the cells in x and in y
  foreach axis {0 1} {
    set rank 0
    foreach inst [lsort -command [list compare_location $axis] $fenced] {
      set order($axis,[$inst getName]) $rank
      incr rank
    }
  }

  # Place each cell at its ranks' share of the box
  foreach inst $fenced {
    set master [$inst getMaster]
    set fx [expr {$count > 1 ? double($order(0,[$inst getName])) / ($count - 1) : 0.5}]
    set fy [expr {$count > 1 ? double($order(1,[$inst getName])) / ($count - 1) : 0.5}]
    $inst setLocation [expr {$x0 + round($fx * ($x1 - $x0 - [$master getWidth]))}] \
      [expr {$y0 + round($fy * ($y1 - $y0 - [$master getHeight]))}]
  }
  puts "place: $count clock controller cells spread over their fence, $::env(CLOCK_CONTROL_BOX) um"
}
