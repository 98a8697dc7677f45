# Cell area map in square tiles
# Prints the share of each tile's area that standard cells cover (taps and fill left out, macros and
# blocks left out) over a window of a placed database, and counts the tiles at or over a limit. It
# measures; it judges nothing.
#
#   env DB=build/fls/4_place.odb WINDOW="182 126 216 162" TILE_UM=2 \
#     openroad -exit -no_init scripts/tile_density.tcl
#
# WINDOW is x0 y0 x1 y1 in um; the default is the top's clock controller box with 11 um round it.

# Read the database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "tile_density: no database given in DB"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {[info exists ::env(TILE_UM)] ? double($::env(TILE_UM)) : 2.0}]
set limit [expr {[info exists ::env(TILE_LIMIT)] ? $::env(TILE_LIMIT) : 85}]
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : "182 126 216 162"}]
lassign $window xa ya xb yb
set nx [expr {int(($xb - $xa) / $tile)}]
set ny [expr {int(($yb - $ya) / $tile)}]

# Add each cell's overlap with each tile
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *TAP* [$master getName]] || [string match *FILL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$x1 < $xa || $x0 > $xb || $y1 < $ya || $y0 > $yb} {
    continue
  }
  for {set i [expr {max(0, int(($x0 - $xa) / $tile))}]} {$i <= min($nx - 1, int(($x1 - $xa) / $tile))} {incr i} {
    for {set j [expr {max(0, int(($y0 - $ya) / $tile))}]} {$j <= min($ny - 1, int(($y1 - $ya) / $tile))} {incr j} {
      set dx [expr {min($x1, $xa + ($i + 1) * $tile) - max($x0, $xa + $i * $tile)}]
      set dy [expr {min($y1, $ya + ($j + 1) * $tile) - max($y0, $ya + $j * $tile)}]
      if {$dx > 0 && $dy > 0} {
        set area($i,$j) [expr {[info exists area($i,$j)] ? $area($i,$j) + $dx * $dy : $dx * $dy}]
      }
    }
  }
}

# Print the map, north at the top, each tile's lower left corner on the axes
puts -nonewline [format "%6s" "y\\x"]
for {set i 0} {$i < $nx} {incr i} {
  puts -nonewline [format "%4d" [expr {int($xa + $i * $tile)}]]
}
puts ""
set over 0
set worst 0
for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
  puts -nonewline [format "%6.0f" [expr {$ya + $j * $tile}]]
  for {set i 0} {$i < $nx} {incr i} {
    set share [expr {round(100 * ([info exists area($i,$j)] ? $area($i,$j) : 0) / ($tile * $tile))}]
    if {$share >= $limit} {
      incr over
    }
    set worst [expr {max($worst, $share)}]
    puts -nonewline [format "%4d" $share]
  }
  puts ""
}
puts "tile_density: $over tiles at $limit% or more, worst $worst%, $tile um tiles over $window um"
